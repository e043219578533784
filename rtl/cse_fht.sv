// SSS transform and peak search. For each first-sequence shift q the soft
// values are read from the soft buffer with the x0 signs stripped, and seven
// radix-2 stages of a 128-point Hadamard transform run in place in the
// register file, four entries a cycle on two butterflies. The buffer holds
// y(n) at the x1 state of n, so output u of the last stage is the correlation
// with the x1 shift m1 whose linear form is u, and those outputs go straight
// into a running maximum over the three transforms of a candidate.
module cse_fht (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        soft_full,
  input  logic [1:0]  soft_nid2,
  output logic [4:0]  soft_rd_word,
  input  logic [39:0] soft_rd_data,
  output logic        soft_release,
  output logic        soft_release_due,

  output logic        dec_res_valid,
  input  logic        dec_res_ready,
  output logic [9:0]  dec_res_cell,
  output logic [16:0] dec_res_peak,

  output logic        st_transform_done,
  output logic [7:0]  st_transform_cycles
);

  // Admission lead
  // The buffer is reported as due for release from this step of the second
  // transform on. A response of 254 beats admitted then cannot be complete
  // before the release, and a later step only delays the next candidate.
  localparam logic [7:0] DUE_STEP = 8'd8;

  // Sequence tables of TS 38.211, section 7.4.2.3
  function automatic logic [126:0] x0_sequence();
    logic [126:0] x;
    x = '0;
    x[0] = 1'b1;
    for (int i = 0; i < 120; i++)
      x[i+7] = x[i+4] ^ x[i];
    return x;
  endfunction

  // Row {q, N_ID2}: x0((n + m0) mod 127) at the x1 state of n. Rows with q
  // or N_ID2 of 3 are never read and stay zero.
  function automatic logic [15:0][127:0] strip_tables();
    logic [15:0][127:0] rows;
    logic [126:0]      x0;
    logic [6:0]        state;
    int                m0;
    x0   = x0_sequence();
    rows = '0;
    for (int q = 0; q < 3; q++) begin
      for (int nid2 = 0; nid2 < 3; nid2++) begin
        m0    = 15*q + 5*nid2;
        state = 7'd1;
        for (int n = 0; n < 127; n++) begin
          rows[4*q + nid2][state] = x0[(n + m0) % 127];
          state = {state[1] ^ state[0], state[6:1]};
        end
      end
    end
    return rows;
  endfunction

  // Output index u to {valid, m1}: x1(n + m1) = <a(m1), state(n)>, with
  // a(k) = e(k) for k < 7 and a(k+7) = a(k+1) ^ a(k)
  function automatic logic [127:0][7:0] m1_table();
    logic [126:0][6:0] form;
    logic [127:0][7:0] table_out;
    for (int k = 0; k < 7; k++)
      form[k] = 7'(1 << k);
    for (int k = 0; k < 120; k++)
      form[k+7] = form[k+1] ^ form[k];
    table_out = '0;
    for (int m1 = 0; m1 < 112; m1++)
      table_out[form[m1]] = {1'b1, 7'(m1)};
    return table_out;
  endfunction

  localparam logic [15:0][127:0] STRIP = strip_tables();
  localparam logic [127:0][7:0] M1_OF = m1_table();

  function automatic logic [1:0] bank_of(input logic [6:0] v);
    return {^v, ^(v & 7'h55)};
  endfunction

  // Candidate sequencing
  logic       running_q;
  logic [1:0] q_q;
  logic [7:0] step_q;
  logic [1:0] nid2_q;
  logic       final_pending_q;
  logic       candidate_end;
  logic       launch;

  assign candidate_end = running_q && q_q == 2'd2 && step_q == 8'd223;

  // A new candidate starts only with the result register empty, so that the
  // previous winner can always move out before this one's search begins.
  assign launch = soft_full && !final_pending_q && !dec_res_valid
                  && (!running_q || candidate_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      q_q       <= 2'd0;
      step_q    <= 8'd0;
    end else if (launch) begin
      running_q <= 1'b1;
      q_q       <= 2'd0;
      step_q    <= 8'd0;
    end else if (running_q) begin
      if (step_q == 8'd223) begin
        running_q <= q_q != 2'd2;
        q_q       <= q_q + 2'd1;
        step_q    <= 8'd0;
      end else begin
        step_q <= step_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch)
      nid2_q <= soft_nid2;
  end

  // Buffer release
  always_ff @(posedge clk) begin
    if (rst) begin
      soft_release     <= 1'b0;
      soft_release_due <= 1'b0;
    end else begin
      soft_release     <= running_q && q_q == 2'd2 && step_q == 8'd31;
      soft_release_due <= running_q && ((q_q == 2'd1 && step_q >= DUE_STEP)
                                        || (q_q == 2'd2 && step_q < 8'd31));
    end
  end

  // Butterfly schedule
  // Stage s pairs bit s, and the two butterflies of a cycle differ in bit t
  // (s+1, or 5 for the last stage). The other five bits count up in order,
  // so the last pairs of one stage are among the last read by the next and
  // no read waits for a write.
  logic [2:0]      stage;
  logic [4:0]      pair;
  logic [6:0]      base;
  logic [6:0]      bit_s;
  logic [6:0]      bit_t;
  logic [3:0][6:0] index;
  logic [3:0][1:0] index_bank;
  logic [19:0]     rd_addr_d;
  logic [7:0]      slot_bank_d;
  logic [7:0]      bank_slot_d;

  assign stage = step_q[7:5];
  assign pair  = step_q[4:0];

  always_comb begin
    case (stage)
      3'd0:    base = {pair, 2'b00};
      3'd1:    base = {pair[4:1], 2'b00, pair[0]};
      3'd2:    base = {pair[4:2], 2'b00, pair[1:0]};
      3'd3:    base = {pair[4:3], 2'b00, pair[2:0]};
      3'd4:    base = {pair[4], 2'b00, pair[3:0]};
      default: base = {2'b00, pair};
    endcase
    bit_s = 7'd1 << stage;
    bit_t = stage == 3'd6 ? 7'd32 : 7'd2 << stage;

    index[0] = base;
    index[1] = base | bit_s;
    index[2] = base | bit_t;
    index[3] = base | bit_s | bit_t;

    for (int j = 0; j < 4; j++)
      index_bank[j] = bank_of(index[j]);

    // Written with constant part-selects on the left: the equivalence tools
    // read a part-select whose place depends on a signal here as place 0.
    rd_addr_d   = '0;
    slot_bank_d = '0;
    bank_slot_d = '0;
    for (int j = 0; j < 4; j++)
      slot_bank_d[2*j +: 2] = index_bank[j];
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 4; j++) begin
        if (index_bank[j] == 2'(b)) begin
          rd_addr_d[5*b +: 5]   = index[j][6:2];
          bank_slot_d[2*b +: 2] = 2'(j);
        end
      end
    end
  end

  // Read cycle registers
  logic        r_valid;
  logic [19:0] r_rd_addr;
  logic [7:0]  r_slot_bank;
  logic [7:0]  r_bank_slot;
  logic [3:0]  r_strip;
  logic        r_load;
  logic        r_peak;
  logic [1:0]  r_q;
  logic [1:0]  r_nid2;
  logic        r_first;
  logic        r_last;
  logic        r_end;
  logic [127:0] strip_row;

  assign strip_row = STRIP[{q_q, nid2_q}];

  always_ff @(posedge clk) begin
    if (rst)
      r_valid <= 1'b0;
    else
      r_valid <= running_q;
  end

  always_ff @(posedge clk) begin
    r_rd_addr    <= rd_addr_d;
    r_slot_bank  <= slot_bank_d;
    r_bank_slot  <= bank_slot_d;
    r_strip      <= strip_row[4*pair +: 4];
    r_load       <= stage == 3'd0;
    r_peak       <= stage == 3'd6;
    soft_rd_word <= pair;
    r_q          <= q_q;
    r_nid2       <= nid2_q;
    r_first      <= step_q == 8'd0;
    r_last       <= step_q == 8'd223;
    r_end        <= candidate_end;
  end

  // Operands
  // Stage 1 takes the soft values with their x0 signs, the others the
  // register file through the bank-to-slot crossbar.
  logic [67:0]      rf_rd_data;
  logic [67:0]      wb_data;
  logic [3:0][16:0] operand;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (r_load)
        operand[j] = r_strip[j] ? -17'(signed'(soft_rd_data[10*j +: 10]))
                                :  17'(signed'(soft_rd_data[10*j +: 10]));
      else
        operand[j] = rf_rd_data[17*r_slot_bank[2*j +: 2] +: 17];
    end
  end

  cse_fht_regfile u_regfile (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .rd_addr   (r_rd_addr),
    .rd_data   (rf_rd_data),
    .wb_request(r_valid && !r_peak),
    .wb_data   (wb_data)
  );

  // Butterflies
  logic [1:0]       butterfly_valid;
  logic             b_valid;
  logic [3:0][16:0] result;

  cse_butterfly u_butterfly0 (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (r_valid),
    .in_a     (operand[0]),
    .in_b     (operand[1]),
    .out_valid(butterfly_valid[0]),
    .out_sum  (result[0]),
    .out_diff (result[1])
  );

  cse_butterfly u_butterfly1 (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (r_valid),
    .in_a     (operand[2]),
    .in_b     (operand[3]),
    .out_valid(butterfly_valid[1]),
    .out_sum  (result[2]),
    .out_diff (result[3])
  );

  assign b_valid = &butterfly_valid;

  // Write-back cycle registers
  logic [7:0] b_bank_slot;
  logic       b_peak;
  logic [4:0] b_pair;
  logic [1:0] b_q;
  logic [1:0] b_nid2;
  logic       b_last;
  logic       b_end;

  always_ff @(posedge clk) begin
    b_bank_slot <= r_bank_slot;
    b_peak      <= r_peak;
    b_pair      <= soft_rd_word;
    b_q         <= r_q;
    b_nid2      <= r_nid2;
    b_last      <= r_last;
    b_end       <= r_end;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_write_back
    assign wb_data[17*bank +: 17] = result[b_bank_slot[2*bank +: 2]];
  end

  // Peak search, last stage outputs
  logic             p0_valid;
  logic             p0_clk;
  logic [3:0][16:0] p0_value;
  logic [4:0]       p0_pair;
  logic [1:0]       p0_q;
  logic [1:0]       p0_nid2;
  logic             p0_end;

  always_ff @(posedge clk) begin
    if (rst)
      p0_valid <= 1'b0;
    else
      p0_valid <= b_valid && b_peak;
  end

  cse_clock_gate u_p0_gate (
    .clk        (clk),
    .enable     (b_valid && b_peak),
    .test_enable(scan_en),
    .gated_clk  (p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    p0_value <= result;
    p0_pair  <= b_pair;
    p0_q     <= b_q;
    p0_nid2  <= b_nid2;
    p0_end   <= b_end;
  end

  // Peak search, winner of each butterfly
  // Slot j of the last stage is output u = {j[0], j[1], pair}. Among equal
  // values of one transform the smaller m1 wins, and outputs with no valid
  // m1 never win.
  logic             p1_valid;
  logic             p1_clk;
  logic [1:0]       p1_ok;
  logic [1:0][16:0] p1_value;
  logic [1:0][6:0]  p1_m1;
  logic [1:0]       p1_q;
  logic [1:0]       p1_nid2;
  logic             p1_end;
  logic [3:0][7:0]  p0_entry;
  logic [1:0]       p1_ok_d;
  logic [1:0][16:0] p1_value_d;
  logic [1:0][6:0]  p1_m1_d;

  always_comb begin
    for (int j = 0; j < 4; j++)
      p0_entry[j] = M1_OF[{j[0], j[1], p0_pair}];
    for (int h = 0; h < 2; h++) begin
      if (p0_entry[2*h][7]
          && (!p0_entry[2*h+1][7]
              || $signed(p0_value[2*h]) > $signed(p0_value[2*h+1])
              || (p0_value[2*h] == p0_value[2*h+1]
                  && p0_entry[2*h][6:0] < p0_entry[2*h+1][6:0]))) begin
        p1_ok_d[h]    = 1'b1;
        p1_value_d[h] = p0_value[2*h];
        p1_m1_d[h]    = p0_entry[2*h][6:0];
      end else begin
        p1_ok_d[h]    = p0_entry[2*h+1][7];
        p1_value_d[h] = p0_value[2*h+1];
        p1_m1_d[h]    = p0_entry[2*h+1][6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      p1_valid <= 1'b0;
    else
      p1_valid <= p0_valid;
  end

  cse_clock_gate u_p1_gate (
    .clk        (clk),
    .enable     (p0_valid),
    .test_enable(scan_en),
    .gated_clk  (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_ok    <= p1_ok_d;
    p1_value <= p1_value_d;
    p1_m1    <= p1_m1_d;
    p1_q     <= p0_q;
    p1_nid2  <= p0_nid2;
    p1_end   <= p0_end;
  end

  // Peak search, winner of the cycle
  logic        p2_valid;
  logic        p2_clk;
  logic        p2_ok;
  logic [16:0] p2_value;
  logic [6:0]  p2_m1;
  logic [1:0]  p2_q;
  logic [1:0]  p2_nid2;
  logic        p2_end;
  logic        p1_first_wins;

  assign p1_first_wins = p1_ok[0]
                         && (!p1_ok[1]
                             || $signed(p1_value[0]) > $signed(p1_value[1])
                             || (p1_value[0] == p1_value[1] && p1_m1[0] < p1_m1[1]));

  always_ff @(posedge clk) begin
    if (rst)
      p2_valid <= 1'b0;
    else
      p2_valid <= p1_valid;
  end

  cse_clock_gate u_p2_gate (
    .clk        (clk),
    .enable     (p1_valid),
    .test_enable(scan_en),
    .gated_clk  (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_ok    <= p1_first_wins || p1_ok[1];
    p2_value <= p1_first_wins ? p1_value[0] : p1_value[1];
    p2_m1    <= p1_first_wins ? p1_m1[0] : p1_m1[1];
    p2_q     <= p1_q;
    p2_nid2  <= p1_nid2;
    p2_end   <= p1_end;
  end

  // Running maximum over the candidate
  // Transforms arrive in rising q, so comparing {q, m1} orders by N_ID1.
  logic        best_valid;
  logic        best_clk;
  logic [16:0] best_value;
  logic [1:0]  best_q;
  logic [6:0]  best_m1;
  logic [1:0]  best_nid2;
  logic        best_update;
  logic        move;

  assign best_update = p2_valid && p2_ok
                       && (!best_valid
                           || $signed(p2_value) > $signed(best_value)
                           || (p2_value == best_value && {p2_q, p2_m1} < {best_q, best_m1}));

  assign move = final_pending_q && (!dec_res_valid || dec_res_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid      <= 1'b0;
      final_pending_q <= 1'b0;
    end else begin
      best_valid      <= best_update || (best_valid && !move);
      final_pending_q <= (p2_valid && p2_end) || (final_pending_q && !move);
    end
  end

  cse_clock_gate u_best_gate (
    .clk        (clk),
    .enable     (best_update),
    .test_enable(scan_en),
    .gated_clk  (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_value <= p2_value;
    best_q     <= p2_q;
    best_m1    <= p2_m1;
    best_nid2  <= p2_nid2;
  end

  // Result
  logic result_clk;

  always_ff @(posedge clk) begin
    if (rst)
      dec_res_valid <= 1'b0;
    else
      dec_res_valid <= move || (dec_res_valid && !dec_res_ready);
  end

  cse_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (move),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  // Cell ID 3 N_ID1 + N_ID2 with N_ID1 = 112q + m1
  always_ff @(posedge result_clk) begin
    dec_res_cell <= 10'd336 * 10'(best_q) + 10'd3 * 10'(best_m1) + 10'(best_nid2);
    dec_res_peak <= best_value;
  end

  // Transform length, first read to last write
  logic       span_clk;
  logic [7:0] span_q;
  logic       span_start;
  logic       transform_last;

  assign span_start     = r_valid && r_first;
  assign transform_last = b_valid && b_last;

  cse_clock_gate u_span_gate (
    .clk        (clk),
    .enable     (rst || span_start || span_q != 8'd255),
    .test_enable(scan_en),
    .gated_clk  (span_clk)
  );

  always_ff @(posedge span_clk) begin
    if (rst)
      span_q <= 8'd255;
    else if (span_start)
      span_q <= 8'd1;
    else
      span_q <= span_q + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      st_transform_done <= 1'b0;
    else
      st_transform_done <= transform_last;
  end

  logic status_clk;

  cse_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (transform_last),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    st_transform_cycles <= span_q == 8'd255 ? 8'd255 : span_q + 8'd1;
  end

  // A winner moves out long before the next candidate's first output
  // The check waits for a known reset, because the first edges of a four-state
  // run come before the reset synchronizer has settled.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(move && p2_valid));

endmodule
