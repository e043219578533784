// Candidate dispatcher. After every reset it sends a flush request and waits
// until the receiver has seen the flush response. It then walks each finished
// peak list entry by entry, sends one FFT request per valid entry into a free
// receiver slot and queues the matching result entry, and closes the list with
// the burst's closing word before releasing it.
module cse_dispatch (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        list_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [38:0] list_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] list_offsets,
  output logic        list_rd_en,
  output logic [3:0]  list_rd_idx,
  input  logic [36:0] list_rd_data,
  output logic        list_release,

  output logic [29:0] cand_data,
  output logic        cand_valid,
  input  logic        cand_ready,

  output logic        req_issue,
  output logic        req_slot,
  output logic [1:0]  req_nid2,
  output logic [4:0]  req_soft_shift,
  output logic        flush_issue,
  input  logic [1:0]  slot_free,
  input  logic        flushed,

  output logic        ord_valid,
  input  logic        ord_ready,
  output logic        ord_closing,
  output logic [63:0] ord_word
);

  typedef enum logic [3:0] {
    FLUSH,
    WAIT_FLUSH,
    IDLE,
    READ,
    READ_WAIT,
    CAPTURE,
    CHECK,
    SEND,
    NEXT,
    CLOSE
  } state_t;

  state_t      state_q;
  logic [3:0]  index_q;
  logic [3:0]  count_q;
  logic        cand_valid_q;
  logic [29:0] cand_data_q;
  logic        ord_valid_q;
  logic        ord_closing_q;
  logic [36:0] entry_q;

  // Descriptor and entry fields
  logic [2:0]  context_id;
  logic [7:0]  burst_number;
  logic        entry_valid;
  logic [20:0] entry_metric;
  logic [14:0] entry_offset;

  assign context_id     = list_desc[38:36];
  assign burst_number   = list_desc[35:28];
  assign req_soft_shift = list_desc[4:0];
  assign entry_valid    = entry_q[36];
  assign entry_metric   = entry_q[35:15];
  assign entry_offset   = entry_q[14:0];

  // Handshakes
  logic next_slot_q;
  logic cand_transfer;
  logic ord_transfer;
  logic send_request;
  logic load_flush;

  // rst masks the valid flop in the first cycle of a reset, before it clears
  assign cand_valid    = cand_valid_q & ~rst;
  assign cand_transfer = cand_valid & cand_ready;
  assign flush_issue   = cand_transfer & (state_q == FLUSH);
  assign req_issue     = cand_transfer & (state_q == SEND);
  assign req_slot      = cand_data_q[28];
  assign req_nid2      = cand_data_q[16:15];
  assign ord_transfer  = ord_valid_q & ord_ready;
  assign send_request  = (state_q == CHECK) & entry_valid & slot_free[next_slot_q];
  assign load_flush    = (state_q == FLUSH) & ~cand_valid_q;

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= FLUSH;
      index_q <= '0;
      count_q <= '0;
    end else begin
      case (state_q)
        FLUSH:
          if (cand_transfer)
            state_q <= WAIT_FLUSH;
        WAIT_FLUSH:
          if (flushed)
            state_q <= IDLE;
        IDLE:
          if (list_valid) begin
            index_q <= '0;
            count_q <= '0;
            state_q <= READ;
          end
        READ:
          state_q <= READ_WAIT;
        READ_WAIT:
          state_q <= CAPTURE;
        CAPTURE:
          state_q <= CHECK;
        CHECK:
          if (send_request)
            state_q <= SEND;
          else if (!entry_valid)
            state_q <= NEXT;
        SEND:
          if (cand_transfer) begin
            count_q <= count_q + 4'd1;
            state_q <= NEXT;
          end
        NEXT:
          if (!ord_valid_q) begin
            if (index_q == 4'd11) begin
              state_q <= CLOSE;
            end else begin
              index_q <= index_q + 4'd1;
              state_q <= READ;
            end
          end
        CLOSE:
          if (ord_transfer)
            state_q <= IDLE;
        default:
          state_q <= FLUSH;
      endcase
    end
  end

  // Peak list access
  // Entry i is hypothesis i/4 at rank i mod 4, so reading 0 to 11 in turn
  // gives the request order directly.
  logic entry_clk;

  assign list_rd_en   = state_q == READ;
  assign list_rd_idx  = index_q;
  assign list_release = (state_q == CLOSE) & ord_transfer;

  cse_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (state_q == CAPTURE),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_q <= list_rd_data;
  end

  // Slot order
  // Slots are used alternately from slot 0 after each reset, so that the FFT
  // and the host see one fixed order.
  always_ff @(posedge clk) begin
    if (rst)
      next_slot_q <= 1'b0;
    else if (req_issue)
      next_slot_q <= ~next_slot_q;
  end

  // Request register
  logic cand_clk;

  always_ff @(posedge clk) begin
    if (rst)
      cand_valid_q <= 1'b0;
    else if (load_flush || send_request)
      cand_valid_q <= 1'b1;
    else if (cand_transfer)
      cand_valid_q <= 1'b0;
  end

  cse_clock_gate u_cand_gate (
    .clk        (clk),
    .enable     (load_flush | send_request),
    .test_enable(scan_en),
    .gated_clk  (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    if (load_flush)
      cand_data_q <= {2'b10, 28'd0};
    else
      cand_data_q <= {1'b0, next_slot_q, burst_number, context_id, index_q[3:2], entry_offset};
  end

  assign cand_data = cand_data_q;

  // Result order
  // The word is built from the held entry and descriptor, so the sequencer
  // waits for each word to leave before it reads the next entry or releases
  // the list.
  always_ff @(posedge clk) begin
    if (rst) begin
      ord_valid_q   <= 1'b0;
      ord_closing_q <= 1'b0;
    end else if (req_issue) begin
      ord_valid_q   <= 1'b1;
      ord_closing_q <= 1'b0;
    end else if (state_q == NEXT && !ord_valid_q && index_q == 4'd11) begin
      ord_valid_q   <= 1'b1;
      ord_closing_q <= 1'b1;
    end else if (ord_transfer) begin
      ord_valid_q   <= 1'b0;
    end
  end

  assign ord_valid   = ord_valid_q;
  assign ord_closing = ord_closing_q;
  assign ord_word    = ord_closing_q
                     ? {1'b1, context_id, burst_number, count_q, list_offsets, 32'd0}
                     : {11'd0, context_id, entry_offset, entry_metric, 14'd0};

endmodule
