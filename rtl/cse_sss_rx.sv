// SSS receiver. FFT responses are written into four 256x64 SRAMs, PSS beats
// into SRAMs 0 and 1 and SSS beats into SRAMs 2 and 3, at the slot's half of
// the address range. Only beats that carry the tag of the oldest outstanding
// request are kept, and everything before the flush response is dropped. A
// finished response is offered to the decoder, which reads the slot back and
// releases it, and a new response is admitted only while no slot is waiting
// for the decoder or being read by it.
module cse_sss_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] fft_data,
  input  logic [1:0]   fft_tag,
  input  logic         fft_last,
  input  logic         fft_valid,
  output logic         fft_ready,

  input  logic         req_issue,
  input  logic         req_slot,
  input  logic [1:0]   req_nid2,
  input  logic [4:0]   req_soft_shift,
  input  logic         flush_issue,
  output logic [1:0]   slot_free,
  output logic         flushed,

  output logic         rx_cand_valid,
  output logic         rx_cand_slot,
  output logic [1:0]   rx_cand_nid2,
  output logic [4:0]   rx_cand_soft_shift,
  input  logic         dec_take,

  input  logic         sss_rd_en,
  input  logic [7:0]   sss_rd_addr,
  output logic [255:0] sss_rd_data,

  input  logic         slot_release,
  input  logic         slot_release_id,
  input  logic         dec_admit,

  output logic         st_fft_drop
);

  localparam logic [1:0] SLOT_FREE      = 2'd0;
  localparam logic [1:0] SLOT_REQUESTED = 2'd1;
  localparam logic [1:0] SLOT_COMPLETE  = 2'd2;
  localparam logic [1:0] SLOT_TAKEN     = 2'd3;

  localparam logic [1:0] FLUSH_TAG = 2'b10;

  logic [1:0][1:0] slot_state_q;
  logic [1:0][1:0] slot_state_d;
  logic            oldest_q;
  logic            flushed_q;
  logic            flush_awaited_q;
  logic            in_response_q;
  logic            fft_ready_q;
  logic            sss_phase_q;
  logic [6:0]      beat_index_q;

  // Beat classification
  // A flush response counts only after our own flush request was taken, so
  // one that arrives earlier is dropped like any other stale beat.
  logic beat;
  logic flush_response;
  logic store;
  logic complete;

  assign beat           = fft_valid & fft_ready;
  assign flush_response = beat & ~flushed_q & (flush_awaited_q | flush_issue)
                          & (fft_tag == FLUSH_TAG) & fft_last;
  assign store          = beat & (slot_state_q[oldest_q] == SLOT_REQUESTED)
                          & (fft_tag == {1'b0, oldest_q});
  assign complete       = store & fft_last;

  // Slot states
  logic [1:0] requested_d;
  logic [1:0] busy_d;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_state_d[s] = slot_state_q[s];
      case (slot_state_q[s])
        SLOT_FREE:
          if (req_issue && req_slot == s[0])
            slot_state_d[s] = SLOT_REQUESTED;
        SLOT_REQUESTED:
          if (complete && oldest_q == s[0])
            slot_state_d[s] = SLOT_COMPLETE;
        SLOT_COMPLETE:
          if (dec_take)
            slot_state_d[s] = SLOT_TAKEN;
        default:
          if (slot_release && slot_release_id == s[0])
            slot_state_d[s] = SLOT_FREE;
      endcase
      requested_d[s] = slot_state_d[s] == SLOT_REQUESTED;
      busy_d[s]      = slot_state_d[s][1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state_q <= {SLOT_FREE, SLOT_FREE};
      oldest_q     <= 1'b0;
    end else begin
      slot_state_q <= slot_state_d;
      oldest_q     <= requested_d[oldest_q] ? oldest_q : requested_d[1];
    end
  end

  assign slot_free[0] = slot_state_q[0] == SLOT_FREE;
  assign slot_free[1] = slot_state_q[1] == SLOT_FREE;

  // Flush and drop status
  always_ff @(posedge clk) begin
    if (rst) begin
      flushed_q       <= 1'b0;
      flush_awaited_q <= 1'b0;
      st_fft_drop     <= 1'b0;
    end else begin
      flushed_q       <= flushed_q | flush_response;
      flush_awaited_q <= flush_awaited_q | flush_issue;
      st_fft_drop     <= beat & ~store & ~flush_response;
    end
  end

  assign flushed = flushed_q;

  // Admission
  // The first stored beat of a response waits while a candidate is
  // outstanding and the decoder is not ready for it, and so does every beat
  // outside a response, a dropped one included. Only stored beats start or end
  // a response. The slot states are checked here as well as dec_admit,
  // because dec_admit can only follow a completion a cycle or two later.
  logic in_response_d;

  assign in_response_d = store ? ~fft_last : in_response_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_response_q <= 1'b0;
      fft_ready_q   <= 1'b0;
    end else begin
      in_response_q <= in_response_d;
      fft_ready_q   <= in_response_d | ~(|requested_d) | (dec_admit & ~(|busy_d));
    end
  end

  // The ready flop clears only at the first edge of a reset, so rst masks it
  // in that first cycle.
  assign fft_ready = fft_ready_q & ~rst;

  // Beat position within the response
  // A response longer than 254 beats wraps within its own SSS rows. Its
  // result is undefined anyway, and the other slot is never touched.
  always_ff @(posedge clk) begin
    if (rst || complete) begin
      sss_phase_q  <= 1'b0;
      beat_index_q <= '0;
    end else if (store) begin
      if (beat_index_q == 7'd126) begin
        beat_index_q <= '0;
        sss_phase_q  <= 1'b1;
      end else begin
        beat_index_q <= beat_index_q + 7'd1;
      end
    end
  end

  // Candidate settings per slot
  logic [1:0][1:0] slot_nid2_q;
  logic [1:0][4:0] slot_soft_shift_q;

  always_ff @(posedge clk) begin
    if (req_issue) begin
      slot_nid2_q[req_slot]       <= req_nid2;
      slot_soft_shift_q[req_slot] <= req_soft_shift;
    end
  end

  // Offer to the decoder
  assign rx_cand_slot       = slot_state_q[1] == SLOT_COMPLETE;
  assign rx_cand_valid      = (slot_state_q[0] == SLOT_COMPLETE) | rx_cand_slot;
  assign rx_cand_nid2       = slot_nid2_q[rx_cand_slot];
  assign rx_cand_soft_shift = slot_soft_shift_q[rx_cand_slot];

  // SRAM input registers
  logic         ce_pss_q;
  logic         ce_sss_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         addr_clk;
  logic         wdata_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_pss_q <= 1'b0;
      ce_sss_q <= 1'b0;
      we_q     <= 1'b0;
    end else begin
      ce_pss_q <= sss_rd_en | (store & ~sss_phase_q);
      ce_sss_q <= sss_rd_en | (store & sss_phase_q);
      we_q     <= store;
    end
  end

  cse_clock_gate u_addr_gate (
    .clk        (clk),
    .enable     (sss_rd_en | store),
    .test_enable(scan_en),
    .gated_clk  (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_q <= sss_rd_en ? sss_rd_addr : {oldest_q, beat_index_q};
  end

  cse_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (store),
    .test_enable(scan_en),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= fft_data;
  end

  // Subcarrier SRAMs
  // Read data leave unregistered, valid only in the cycle two after
  // sss_rd_en, and the decoder takes them straight into its flip-flops.
  cse_sram_256x64 u_sram0 (
    .clk  (clk),
    .ce   (ce_pss_q),
    .we   (we_q),
    .addr (addr_q),
    .wdata(wdata_q[63:0]),
    .rdata(sss_rd_data[63:0])
  );

  cse_sram_256x64 u_sram1 (
    .clk  (clk),
    .ce   (ce_pss_q),
    .we   (we_q),
    .addr (addr_q),
    .wdata(wdata_q[127:64]),
    .rdata(sss_rd_data[127:64])
  );

  cse_sram_256x64 u_sram2 (
    .clk  (clk),
    .ce   (ce_sss_q),
    .we   (we_q),
    .addr (addr_q),
    .wdata(wdata_q[63:0]),
    .rdata(sss_rd_data[191:128])
  );

  cse_sram_256x64 u_sram3 (
    .clk  (clk),
    .ce   (ce_sss_q),
    .we   (we_q),
    .addr (addr_q),
    .wdata(wdata_q[127:64]),
    .rdata(sss_rd_data[255:192])
  );

  // Reads and writes never share a cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sss_rd_en && store));

endmodule
