// Correlator: LANES lanes score the offsets o .. o+LANES-1 of one burst in a
// 32-cycle pass, each against the three references of the burst's set. The
// window is loaded from the head registers at a pass start and then shifts in one
// body word a cycle. We shift it by the offset within a word, form the sum and
// difference of I and Q for the LANES+7 products that the lanes need, and send
// them with the reference word through one register copy per group of four lanes.
module cse_correlator #(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                run_start,
  input  logic [2:0]          run_shift,
  input  logic [4:0]          run_lanes,
  input  logic [14:0]         run_offset,
  input  logic                run_last,
  input  logic [15:0]         run_offsets,
  input  logic [38:0]         run_desc,
  output logic                run_allow,
  output logic                run_allow_first,
  input  logic                cap_busy,

  input  logic                head_valid,
  input  logic [1:0]          head_slot,
  input  logic [127:0]        head_word,
  input  logic                body_valid,
  input  logic [127:0]        body_word,

  output logic                pass_valid,
  output logic [72*LANES-1:0] pass_acc,
  output logic [LANES-1:0]    pass_lane_valid,
  output logic [14:0]         pass_offset,
  output logic                pass_last,
  output logic [38:0]         pass_desc,
  output logic [15:0]         pass_offsets,
  input  logic                peak_free,

  input  logic                ref_req,
  input  logic                ref_we,
  input  logic [6:0]          ref_addr,
  input  logic [63:0]         ref_wdata,
  output logic                ref_ack,
  output logic [63:0]         ref_rdata,

  output logic                st_pass_start
);

  localparam int WINDOW_WORDS = (LANES + 13) / 8 + 1;
  localparam int POSITIONS    = LANES + 7;
  localparam int GROUPS       = (LANES + 3) / 4;

  // Head registers, filled ahead of each pass
  logic [127:0] head [WINDOW_WORDS];

  for (genvar i = 0; i < WINDOW_WORDS; i++) begin : g_head
    logic         slot_clk;
    logic [127:0] slot_word;

    cse_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (head_valid && head_slot == 2'(i)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= head_word;
    end

    assign head[i] = slot_word;
  end

  // Pass control
  logic       start_load;
  logic       window_run;
  logic [4:0] window_count;
  logic [2:0] shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_load   <= 1'b0;
      window_run   <= 1'b0;
      window_count <= 5'd0;
    end else begin
      start_load   <= run_start;
      if (start_load) begin
        window_run   <= 1'b1;
        window_count <= 5'd0;
      end else if (window_run) begin
        window_run   <= window_count != 5'd31;
        window_count <= window_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_load)
      shift <= run_shift;
  end

  assign st_pass_start = start_load;

  // Window
  logic                        window_clk;
  logic [128*WINDOW_WORDS-1:0] window;
  logic [128*WINDOW_WORDS-1:0] head_all;

  always_comb begin
    for (int i = 0; i < WINDOW_WORDS; i++)
      head_all[128*i +: 128] = head[i];
  end

  cse_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (start_load || body_valid),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (start_load)
      window <= head_all;
    else
      window <= {body_word, window[128*WINDOW_WORDS-1:128]};
  end

  // Alignment, sum and difference
  logic [128*WINDOW_WORDS-1:0] shifted;
  logic [18*POSITIONS-1:0]     spread_next;

  assign shifted = window >> (16 * shift);

  always_comb begin
    for (int q = 0; q < POSITIONS; q++) begin
      logic [8:0] prod_i;
      logic [8:0] prod_q;

      prod_i = {shifted[16*q+7], shifted[16*q +: 8]};
      prod_q = {shifted[16*q+15], shifted[16*q+8 +: 8]};
      spread_next[18*q +: 9]   = prod_i + prod_q;
      spread_next[18*q+9 +: 9] = prod_i - prod_q;
    end
  end

  logic                    spread_clk;
  logic [18*POSITIONS-1:0] spread;
  logic                    spread_run;
  logic                    spread_first;
  logic                    spread_last;

  cse_clock_gate u_spread_gate (
    .clk        (clk),
    .enable     (window_run),
    .test_enable(scan_en),
    .gated_clk  (spread_clk)
  );

  always_ff @(posedge spread_clk) begin
    spread <= spread_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spread_run   <= 1'b0;
      spread_first <= 1'b0;
      spread_last  <= 1'b0;
    end else begin
      spread_run   <= window_run;
      spread_first <= window_run && window_count == 5'd0;
      spread_last  <= window_run && window_count == 5'd31;
    end
  end

  // Reference memory, one word a pass cycle or one configuration access
  typedef enum logic [1:0] {
    REF_IDLE,
    REF_ACCESS,
    REF_DATA,
    REF_ACK
  } ref_state_t;

  ref_state_t  ref_state;
  logic        ref_ce;
  logic        ref_write;
  logic        ref_pass;
  logic [6:0]  ref_word_addr;
  logic [63:0] ref_write_data;
  logic [63:0] ref_read_data;
  logic        ref_due;
  logic [63:0] ref_q;
  logic        grant;
  logic        ref_hold;
  logic        pass_busy;
  logic        wdata_clk;
  logic        ref_q_clk;

  assign grant    = ref_state == REF_IDLE && ref_req && !cap_busy && !pass_busy;
  assign ref_hold = grant || ref_state == REF_ACCESS || ref_state == REF_DATA;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_state <= REF_IDLE;
    end else begin
      case (ref_state)
        REF_IDLE:   if (grant) ref_state <= REF_ACCESS;
        REF_ACCESS: ref_state <= REF_DATA;
        REF_DATA:   ref_state <= REF_ACK;
        default:    ref_state <= REF_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_ce          <= 1'b0;
      ref_write       <= 1'b0;
      ref_pass        <= 1'b0;
      run_allow       <= 1'b0;
      run_allow_first <= 1'b0;
      ref_due         <= 1'b0;
    end else begin
      // Pass cycle t reads its word one cycle before the window reaches t, so
      // that the word arrives together with the spread of t.
      if (run_start) begin
        ref_ce        <= 1'b1;
        ref_write     <= 1'b0;
        ref_pass      <= 1'b1;
        ref_word_addr <= {run_desc[6:5], 5'd0};
      end else if (ref_pass && ref_word_addr[4:0] != 5'd31) begin
        ref_ce        <= 1'b1;
        ref_word_addr <= ref_word_addr + 7'd1;
      end else if (grant) begin
        ref_ce        <= 1'b1;
        ref_write     <= ref_we;
        ref_pass      <= 1'b0;
        ref_word_addr <= ref_addr;
      end else begin
        ref_ce        <= 1'b0;
        ref_write     <= 1'b0;
        ref_pass      <= 1'b0;
      end
      run_allow       <= !ref_hold;
      run_allow_first <= !ref_hold && peak_free;
      ref_due         <= ref_ce;
    end
  end

  cse_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (grant),
    .test_enable(scan_en),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ref_write_data <= ref_wdata;
  end

  cse_sram_128x64 u_ref (
    .clk  (clk),
    .ce   (ref_ce),
    .we   (ref_write),
    .addr (ref_word_addr),
    .wdata(ref_write_data),
    .rdata(ref_read_data)
  );

  cse_clock_gate u_ref_q_gate (
    .clk        (clk),
    .enable     (ref_due),
    .test_enable(scan_en),
    .gated_clk  (ref_q_clk)
  );

  always_ff @(posedge ref_q_clk) begin
    ref_q <= ref_read_data;
  end

  assign ref_ack   = ref_state == REF_ACK;
  assign ref_rdata = ref_q;

  // Negated terms per hypothesis and part, the same for every lane
  logic [23:0] neg_count_next;
  logic [23:0] neg_count;
  logic        neg_clk;

  always_comb begin
    for (int h = 0; h < 3; h++) begin
      logic [3:0] count_i;
      logic [3:0] count_q;

      count_i = '0;
      count_q = '0;
      for (int p = 0; p < 8; p++) begin
        count_i = count_i + 4'(ref_q[6*p+2*h]);
        count_q = count_q + 4'(!ref_q[6*p+2*h+1]);
      end
      neg_count_next[8*h +: 4]   = count_i;
      neg_count_next[8*h+4 +: 4] = count_q;
    end
  end

  cse_clock_gate u_neg_gate (
    .clk        (clk),
    .enable     (spread_run),
    .test_enable(scan_en),
    .gated_clk  (neg_clk)
  );

  always_ff @(posedge neg_clk) begin
    neg_count <= neg_count_next;
  end

  // Lane groups, each with its own copy of the broadcast
  logic [GROUPS-1:0] group_run;
  logic [GROUPS-1:0] group_first;
  logic [GROUPS-1:0] sum_run;
  logic [GROUPS-1:0] sum_first;
  logic              group_last;
  logic              sum_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_last <= 1'b0;
      sum_last   <= 1'b0;
    end else begin
      group_last <= spread_last;
      sum_last   <= group_last;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int MEMBERS = (LANES - 4 * g) < 4 ? LANES - 4 * g : 4;
    localparam int WIDTH   = 18 * (MEMBERS + 7);

    logic             copy_clk;
    logic             count_clk;
    logic [WIDTH-1:0] copy_spread;
    logic [47:0]      copy_ref;
    logic [23:0]      copy_count;

    always_ff @(posedge clk) begin
      if (rst) begin
        group_run[g]   <= 1'b0;
        group_first[g] <= 1'b0;
        sum_run[g]     <= 1'b0;
        sum_first[g]   <= 1'b0;
      end else begin
        group_run[g]   <= spread_run;
        group_first[g] <= spread_first;
        sum_run[g]     <= group_run[g];
        sum_first[g]   <= group_first[g];
      end
    end

    cse_clock_gate u_copy_gate (
      .clk        (clk),
      .enable     (spread_run),
      .test_enable(scan_en),
      .gated_clk  (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_spread <= spread[18*4*g +: WIDTH];
      copy_ref    <= ref_q[47:0];
    end

    cse_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (group_run[g]),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk) begin
      copy_count <= neg_count;
    end

    for (genvar j = 0; j < MEMBERS; j++) begin : g_lane
      cse_corr_lane u_lane (
        .clk       (clk),
        .scan_en   (scan_en),
        .sum_enable(group_run[g]),
        .acc_enable(sum_run[g]),
        .acc_clear (sum_first[g]),
        .spread    (copy_spread[18*j +: 144]),
        .ref_word  (copy_ref),
        .neg_count (copy_count),
        .score     (pass_acc[72*(4*g+j) +: 72])
      );
    end
  end

  // Pass results
  logic out_clk;

  always_ff @(posedge clk) begin
    if (rst)
      pass_valid <= 1'b0;
    else
      pass_valid <= sum_last;
  end

  cse_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (sum_run[0] && sum_first[0]),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pass_offset  <= run_offset;
    pass_last    <= run_last;
    pass_desc    <= run_desc;
    pass_offsets <= run_offsets;
    for (int l = 0; l < LANES; l++)
      pass_lane_valid[l] <= 5'(l) < run_lanes;
  end

  assign pass_busy = run_start || start_load || window_run || spread_run || (|group_run)
                   || (|sum_run) || pass_valid || ref_pass;

endmodule
