// Soft values of the SSS decoder. A complete response is read back one
// subcarrier a cycle, and for each subcarrier n the SSS is correlated with the
// PSS over the four antennas, signed by d_PSS(n), shifted with rounding and
// saturated to 10 bits. The values land in a flop buffer at the x1 state of n
// (Hadamard order), where the transform reads them until it releases the
// buffer for the next candidate.
module cse_sss_soft (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rx_cand_valid,
  input  logic         rx_cand_slot,
  input  logic [1:0]   rx_cand_nid2,
  input  logic [4:0]   rx_cand_soft_shift,
  output logic         dec_take,

  output logic         sss_rd_en,
  output logic [7:0]   sss_rd_addr,
  input  logic [255:0] sss_rd_data,

  output logic         slot_release,
  output logic         slot_release_id,
  output logic         dec_admit,

  output logic         soft_full,
  output logic [1:0]   soft_nid2,
  input  logic [4:0]   soft_rd_word,
  output logic [39:0]  soft_rd_data,
  input  logic         soft_release,
  input  logic         soft_release_due
);

  // PSS state {x(n+6), ..., x(n)} of TS 38.211, section 7.4.2.2
  function automatic logic [6:0] pss_state(input int steps);
    logic [6:0] state;
    state = 7'b1110110;
    for (int i = 0; i < steps; i++)
      state = {state[4] ^ state[0], state[6:1]};
    return state;
  endfunction

  // N_ID2 = 3 does not occur, and its entry only rounds the table to four
  localparam logic [3:0][6:0] PSS_START = {7'd0, pss_state(86), pss_state(43), pss_state(0)};

  localparam logic [1:0] BUFFER_FREE    = 2'd0;
  localparam logic [1:0] BUFFER_FILLING = 2'd1;
  localparam logic [1:0] BUFFER_FULL    = 2'd2;

  logic [1:0] buffer_q;
  logic [1:0] buffer_d;
  logic       admit_q;
  logic       take;
  logic       write_valid;
  logic       write_last;

  // Buffer ownership
  assign take     = rx_cand_valid && buffer_q == BUFFER_FREE;
  assign dec_take = take;

  always_comb begin
    buffer_d = buffer_q;
    case (buffer_q)
      BUFFER_FREE:
        if (take)
          buffer_d = BUFFER_FILLING;
      BUFFER_FILLING:
        if (write_valid && write_last)
          buffer_d = BUFFER_FULL;
      default:
        if (soft_release)
          buffer_d = BUFFER_FREE;
    endcase
  end

  // Admission
  // A response may start when the buffer will be free by the time its last
  // beat is in. Never while a slot is read or a complete one waits, because
  // the receiver would then write the SRAMs in the middle of a read.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_q <= BUFFER_FREE;
      admit_q  <= 1'b0;
    end else begin
      buffer_q <= buffer_d;
      admit_q  <= buffer_d == BUFFER_FREE || (buffer_d == BUFFER_FULL && soft_release_due);
    end
  end

  assign dec_admit = admit_q && !rx_cand_valid;
  assign soft_full = buffer_q == BUFFER_FULL;

  // Candidate settings
  logic       settings_clk;
  logic       slot_q;
  logic [1:0] nid2_q;
  logic [4:0] shift_q;

  cse_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    slot_q  <= rx_cand_slot;
    nid2_q  <= rx_cand_nid2;
    shift_q <= rx_cand_soft_shift;
  end

  assign soft_nid2       = nid2_q;
  assign slot_release_id = slot_q;

  // Subcarrier reads
  logic address_clk;
  logic read_last;

  assign read_last = sss_rd_addr[6:0] == 7'd126;

  always_ff @(posedge clk) begin
    if (rst) begin
      sss_rd_en    <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      sss_rd_en    <= take || (sss_rd_en && !read_last);
      slot_release <= sss_rd_en && read_last;
    end
  end

  cse_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (take || sss_rd_en),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (take)
      sss_rd_addr <= {rx_cand_slot, 7'd0};
    else
      sss_rd_addr[6:0] <= sss_rd_addr[6:0] + 7'd1;
  end

  // Pipeline valids
  // Bit i is set when the subcarrier read i+1 cycles ago is in flight. Read
  // data arrive at bit 1, and the soft value is written at bit 7.
  logic [7:0] valid_q;
  logic [7:0] last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      last_q  <= '0;
    end else begin
      valid_q <= {valid_q[6:0], sss_rd_en};
      last_q  <= {last_q[6:0], sss_rd_en && read_last};
    end
  end

  assign write_valid = valid_q[7];
  assign write_last  = last_q[7];

  // Read data capture
  logic         capture_clk;
  logic [255:0] subcarrier_q;

  cse_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (valid_q[1]),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    subcarrier_q <= sss_rd_data;
  end

  // Partial products
  // Each 16x16 product is split on the PSS operand into a signed high byte
  // and an unsigned low byte, and the halves are added in the next stage.
  logic             partial_clk;
  logic [7:0][23:0] high_q;
  logic [7:0][24:0] low_q;

  cse_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (valid_q[2]),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  for (genvar m = 0; m < 8; m++) begin : g_multiplier
    logic signed [15:0] sss_part;
    logic signed [15:0] pss_part;

    assign sss_part = subcarrier_q[128 + 16*m +: 16];
    assign pss_part = subcarrier_q[16*m +: 16];

    always_ff @(posedge partial_clk) begin
      high_q[m] <= sss_part * $signed(pss_part[15:8]);
      low_q[m]  <= sss_part * $signed({1'b0, pss_part[7:0]});
    end
  end

  // Carry-save sum of four terms and one carry-propagate add
  function automatic logic [34:0] sum4(input logic [34:0] a, input logic [34:0] b,
                                       input logic [34:0] c, input logic [34:0] d);
    logic [34:0] sum1;
    logic [34:0] carry1;
    logic [34:0] sum2;
    logic [34:0] carry2;
    sum1   = a ^ b ^ c;
    carry1 = {(a[33:0] & b[33:0]) | (a[33:0] & c[33:0]) | (b[33:0] & c[33:0]), 1'b0};
    sum2   = sum1 ^ carry1 ^ d;
    carry2 = {(sum1[33:0] & carry1[33:0]) | (sum1[33:0] & d[33:0]) | (carry1[33:0] & d[33:0]), 1'b0};
    return sum2 + carry2;
  endfunction

  // Antenna sums, I and Q products of one antenna
  logic             antenna_clk;
  logic [3:0][32:0] antenna_q;

  cse_clock_gate u_antenna_gate (
    .clk        (clk),
    .enable     (valid_q[3]),
    .test_enable(scan_en),
    .gated_clk  (antenna_clk)
  );

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    always_ff @(posedge antenna_clk) begin
      antenna_q[a] <= 33'(sum4({{3{high_q[2*a][23]}}, high_q[2*a], 8'd0},
                               {{10{low_q[2*a][24]}}, low_q[2*a]},
                               {{3{high_q[2*a+1][23]}}, high_q[2*a+1], 8'd0},
                               {{10{low_q[2*a+1][24]}}, low_q[2*a+1]}));
    end
  end

  // Sum over the antennas
  logic        total_clk;
  logic [34:0] total_q;

  cse_clock_gate u_total_gate (
    .clk        (clk),
    .enable     (valid_q[4]),
    .test_enable(scan_en),
    .gated_clk  (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_q <= sum4({{2{antenna_q[0][32]}}, antenna_q[0]},
                    {{2{antenna_q[1][32]}}, antenna_q[1]},
                    {{2{antenna_q[2][32]}}, antenna_q[2]},
                    {{2{antenna_q[3][32]}}, antenna_q[3]});
  end

  // Rounding
  // The sign of d_PSS is applied after saturation, which gives the same
  // value because rounding and saturation are symmetric about zero. A
  // negative total gets half an LSB less, so that ties round away from zero.
  logic        rounded_clk;
  logic [34:0] rounded_q;
  logic [34:0] half;
  logic [34:0] round_term;

  assign half       = shift_q == 5'd0 ? 35'd0 : 35'd1 << (shift_q - 5'd1);
  assign round_term = total_q[34] && shift_q != 5'd0 ? half - 35'd1 : half;

  cse_clock_gate u_rounded_gate (
    .clk        (clk),
    .enable     (valid_q[5]),
    .test_enable(scan_en),
    .gated_clk  (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded_q <= total_q + round_term;
  end

  // Shift
  logic        shifted_clk;
  logic [34:0] shifted_q;

  cse_clock_gate u_shifted_gate (
    .clk        (clk),
    .enable     (valid_q[6]),
    .test_enable(scan_en),
    .gated_clk  (shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    shifted_q <= $signed(rounded_q) >>> shift_q;
  end

  // Saturation to -511 to 511 and the PSS sign
  logic       positive_over;
  logic       negative_over;
  logic [9:0] clamped;
  logic [9:0] soft_value;
  logic [6:0] pss_q;
  logic [6:0] position_q;

  assign positive_over = !shifted_q[34] && |shifted_q[33:9];
  assign negative_over = shifted_q[34] && !(&shifted_q[33:9] && |shifted_q[8:0]);

  always_comb begin
    if (positive_over)
      clamped = 10'sd511;
    else if (negative_over)
      clamped = -10'sd511;
    else
      clamped = shifted_q[9:0];
  end

  assign soft_value = pss_q[0] ? -clamped : clamped;

  // Sequence states
  // pss_q steps x of the PSS from n + 43 N_ID2, and position_q steps the x1
  // state of the SSS from n = 0, which is the buffer entry of subcarrier n.
  always_ff @(posedge clk) begin
    if (take) begin
      pss_q      <= PSS_START[rx_cand_nid2];
      position_q <= 7'd1;
    end else if (write_valid) begin
      pss_q      <= {pss_q[4] ^ pss_q[0], pss_q[6:1]};
      position_q <= {position_q[1] ^ position_q[0], position_q[6:1]};
    end
  end

  // Soft buffer
  // Entry 0 is no state of x1 and stays zero.
  logic [9:0] soft_entry [128];

  assign soft_entry[0] = '0;

  for (genvar v = 1; v < 128; v++) begin : g_entry
    logic       entry_clk;
    logic [9:0] entry_q;

    cse_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (write_valid && position_q == 7'(v)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= soft_value;
    end

    assign soft_entry[v] = entry_q;
  end

  for (genvar j = 0; j < 4; j++) begin : g_read
    assign soft_rd_data[10*j +: 10] = soft_entry[{soft_rd_word, 2'(j)}];
  end

endmodule
