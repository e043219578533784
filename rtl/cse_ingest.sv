// Ingest turns the capture stream into lag-one products, sums the four antennas,
// scales each part to 8 bits and packs eight products to a 128-bit word. A beat
// passes eight shared 12x12 multipliers in two cycles, the real part first, and
// the pipeline behind the capture register never stalls. We open cap_tready only
// when the output queue has room for every word that the beats in flight can make.
module cse_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [95:0]  cap_tdata,
  input  logic [8:0]   cap_tuser,
  input  logic [2:0]   cap_tid,
  input  logic         cap_tlast,
  input  logic         cap_tvalid,
  output logic         cap_tready,

  input  logic [39:0]  cfg_cap_shift,
  input  logic [167:0] cfg_threshold,
  input  logic [15:0]  cfg_ref_set,
  input  logic [4:0]   cfg_soft_shift,
  input  logic         burst_closed,

  output logic         prod_valid,
  input  logic         prod_ready,
  output logic [127:0] prod_data,
  output logic [3:0]   prod_count,
  output logic         prod_first,
  output logic         prod_last,
  output logic [38:0]  prod_desc,

  output logic         st_idle,
  output logic         st_clamp
);

  // Capture register
  logic        cap_transfer;
  logic        beat_clk;
  logic [95:0] beat_data;
  logic        beat_first;
  logic [7:0]  beat_number;
  logic [2:0]  beat_context;
  logic        beat_last;
  logic        beat_fresh;

  assign cap_transfer = cap_tvalid & cap_tready;

  cse_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (cap_transfer),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data    <= cap_tdata;
    beat_first   <= cap_tuser[0];
    beat_number  <= cap_tuser[8:1];
    beat_context <= cap_tid;
    beat_last    <= cap_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst)
      beat_fresh <= 1'b0;
    else
      beat_fresh <= cap_transfer;
  end

  // Beat classification
  logic        in_burst;
  logic [15:0] sample_count;
  logic        opening;
  logic        in_sample;
  logic        keep;
  logic        closing;
  logic        word_made;
  logic        imag_pending;
  logic        imag_close;

  assign opening   = beat_fresh & ~in_burst & beat_first;
  assign in_sample = beat_fresh & in_burst;
  assign keep      = in_sample & ~sample_count[15];
  assign closing   = (opening | in_sample) & beat_last;
  assign word_made = closing | (keep & (sample_count[2:0] == 3'd0));

  always_ff @(posedge clk) begin
    if (rst)
      in_burst <= 1'b0;
    else if (opening)
      in_burst <= ~beat_last;
    else if (closing)
      in_burst <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      imag_pending <= 1'b0;
      imag_close   <= 1'b0;
    end else begin
      imag_pending <= keep;
      imag_close   <= keep & beat_last;
    end
  end

  // Samples taken in this burst, which stops at 32,768
  logic count_clk;

  cse_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (opening | keep),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (opening)
      sample_count <= 16'd1;
    else
      sample_count <= sample_count + 16'd1;
  end

  // Burst settings
  logic [4:0]  context_shift;
  logic [4:0]  burst_shift;
  logic [38:0] opening_desc;

  assign context_shift = cfg_cap_shift[5 * beat_context +: 5];
  assign opening_desc  = {beat_context,
                          beat_number,
                          cfg_threshold[21 * beat_context +: 21],
                          cfg_ref_set[2 * beat_context +: 2],
                          cfg_soft_shift};

  // Every shift above 26 gives 0 for every sum (at most 2^25 in magnitude), so
  // we clamp it to 27 and keep the rounding add within 28 bits.
  always_ff @(posedge clk) begin
    if (opening)
      burst_shift <= (context_shift > 5'd27) ? 5'd27 : context_shift;
  end

  // Slot into the multipliers
  logic slot_real;
  logic slot_imag;
  logic slot_open;
  logic slot_close;
  logic slot_product;

  assign slot_real    = keep;
  assign slot_imag    = imag_pending;
  assign slot_open    = opening;
  assign slot_close   = (closing & ~keep) | imag_close;
  assign slot_product = slot_real | slot_imag;

  // Previous sample
  logic        prev_clk;
  logic [95:0] prev_data;

  cse_clock_gate u_prev_gate (
    .clk        (clk),
    .enable     (opening | imag_pending),
    .test_enable(scan_en),
    .gated_clk  (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    prev_data <= beat_data;
  end

  // Multiplier stage 1: four 6x6 partial products per multiplier. A 12x12
  // product is hh*4096 + (hl + lh)*64 + ll, with the high halves signed.
  logic               mult1_clk;
  logic signed [11:0] mult1_part [8][4];
  logic [4:0]         mult1_shift;
  logic               mult1_real;
  logic               mult1_imag;
  logic               mult1_open;
  logic               mult1_close;

  cse_clock_gate u_mult1_gate (
    .clk        (clk),
    .enable     (slot_product),
    .test_enable(scan_en),
    .gated_clk  (mult1_clk)
  );

  // Real part I1*I0 + Q1*Q0, then imaginary part Q1*I0 - I1*Q0. Multiplier
  // 2a takes the old I of antenna a, multiplier 2a+1 the old Q.
  for (genvar m = 0; m < 8; m++) begin : g_mult1
    localparam int ANTENNA = m / 2;
    logic [11:0]        new_i;
    logic [11:0]        new_q;
    logic [11:0]        operand;
    logic [11:0]        old_value;
    logic signed [11:0] operand_high;
    logic signed [11:0] operand_low;
    logic signed [11:0] old_high;
    logic signed [11:0] old_low;

    assign new_i     = beat_data[24 * ANTENNA +: 12];
    assign new_q     = beat_data[24 * ANTENNA + 12 +: 12];
    assign old_value = prev_data[24 * ANTENNA + 12 * (m % 2) +: 12];

    if (m % 2 == 0) begin : g_x
      assign operand = imag_pending ? new_q : new_i;
    end else begin : g_y
      assign operand = imag_pending ? new_i : new_q;
    end

    assign operand_high = 12'($signed(operand[11:6]));
    assign operand_low  = 12'($signed({1'b0, operand[5:0]}));
    assign old_high     = 12'($signed(old_value[11:6]));
    assign old_low      = 12'($signed({1'b0, old_value[5:0]}));

    always_ff @(posedge mult1_clk) begin
      mult1_part[m][0] <= operand_high * old_high;
      mult1_part[m][1] <= operand_high * old_low;
      mult1_part[m][2] <= operand_low * old_high;
      mult1_part[m][3] <= operand_low * old_low;
    end
  end

  always_ff @(posedge mult1_clk) begin
    mult1_shift <= burst_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mult1_real  <= 1'b0;
      mult1_imag  <= 1'b0;
      mult1_open  <= 1'b0;
      mult1_close <= 1'b0;
    end else begin
      mult1_real  <= slot_real;
      mult1_imag  <= slot_imag;
      mult1_open  <= slot_open;
      mult1_close <= slot_close;
    end
  end

  // Multiplier stage 2: full products
  logic               mult2_clk;
  logic signed [23:0] mult2_product [8];
  logic [4:0]         mult2_shift;
  logic               mult2_real;
  logic               mult2_imag;
  logic               mult2_open;
  logic               mult2_close;

  cse_clock_gate u_mult2_gate (
    .clk        (clk),
    .enable     (mult1_real | mult1_imag),
    .test_enable(scan_en),
    .gated_clk  (mult2_clk)
  );

  for (genvar m = 0; m < 8; m++) begin : g_mult2
    logic [11:0]        low_low;
    logic signed [17:0] upper;

    assign low_low = mult1_part[m][3];
    assign upper   = $signed({mult1_part[m][0], low_low[11:6]})
                   + 18'(mult1_part[m][1])
                   + 18'(mult1_part[m][2]);

    always_ff @(posedge mult2_clk) begin
      mult2_product[m] <= {upper, low_low[5:0]};
    end
  end

  always_ff @(posedge mult2_clk) begin
    mult2_shift <= mult1_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mult2_real  <= 1'b0;
      mult2_imag  <= 1'b0;
      mult2_open  <= 1'b0;
      mult2_close <= 1'b0;
    end else begin
      mult2_real  <= mult1_real;
      mult2_imag  <= mult1_imag;
      mult2_open  <= mult1_open;
      mult2_close <= mult1_close;
    end
  end

  // Antenna sum, first level: X + Y or X - Y per antenna
  logic               sum1_clk;
  logic signed [24:0] sum1_pair [4];
  logic [4:0]         sum1_shift;
  logic               sum1_real;
  logic               sum1_imag;
  logic               sum1_open;
  logic               sum1_close;

  cse_clock_gate u_sum1_gate (
    .clk        (clk),
    .enable     (mult2_real | mult2_imag),
    .test_enable(scan_en),
    .gated_clk  (sum1_clk)
  );

  for (genvar a = 0; a < 4; a++) begin : g_sum1
    logic signed [24:0] x_wide;
    logic signed [24:0] y_flipped;

    assign x_wide    = 25'(mult2_product[2 * a]);
    assign y_flipped = 25'(mult2_product[2 * a + 1]) ^ {25{mult2_imag}};

    always_ff @(posedge sum1_clk) begin
      sum1_pair[a] <= x_wide + y_flipped + 25'(mult2_imag);
    end
  end

  always_ff @(posedge sum1_clk) begin
    sum1_shift <= mult2_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum1_real  <= 1'b0;
      sum1_imag  <= 1'b0;
      sum1_open  <= 1'b0;
      sum1_close <= 1'b0;
    end else begin
      sum1_real  <= mult2_real;
      sum1_imag  <= mult2_imag;
      sum1_open  <= mult2_open;
      sum1_close <= mult2_close;
    end
  end

  // Antenna sum, second level
  logic               sum2_clk;
  logic signed [25:0] sum2_half [2];
  logic [4:0]         sum2_shift;
  logic               sum2_real;
  logic               sum2_imag;
  logic               sum2_open;
  logic               sum2_close;

  cse_clock_gate u_sum2_gate (
    .clk        (clk),
    .enable     (sum1_real | sum1_imag),
    .test_enable(scan_en),
    .gated_clk  (sum2_clk)
  );

  always_ff @(posedge sum2_clk) begin
    sum2_half[0] <= 26'(sum1_pair[0]) + 26'(sum1_pair[1]);
    sum2_half[1] <= 26'(sum1_pair[2]) + 26'(sum1_pair[3]);
    sum2_shift   <= sum1_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum2_real  <= 1'b0;
      sum2_imag  <= 1'b0;
      sum2_open  <= 1'b0;
      sum2_close <= 1'b0;
    end else begin
      sum2_real  <= sum1_real;
      sum2_imag  <= sum1_imag;
      sum2_open  <= sum1_open;
      sum2_close <= sum1_close;
    end
  end

  // Antenna sum, last level, and the rounding mask
  logic               sum3_clk;
  logic signed [26:0] sum3_total;
  logic [25:0]        sum3_mask;
  logic               sum3_round;
  logic [4:0]         sum3_shift;
  logic               sum3_real;
  logic               sum3_imag;
  logic               sum3_open;
  logic               sum3_close;
  logic [25:0]        round_mask;

  always_comb begin
    for (int i = 0; i < 26; i++)
      round_mask[i] = sum2_shift > 5'(i + 1);
  end

  cse_clock_gate u_sum3_gate (
    .clk        (clk),
    .enable     (sum2_real | sum2_imag),
    .test_enable(scan_en),
    .gated_clk  (sum3_clk)
  );

  always_ff @(posedge sum3_clk) begin
    sum3_total <= 27'(sum2_half[0]) + 27'(sum2_half[1]);
    sum3_mask  <= round_mask;
    sum3_round <= sum2_shift != 5'd0;
    sum3_shift <= sum2_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum3_real  <= 1'b0;
      sum3_imag  <= 1'b0;
      sum3_open  <= 1'b0;
      sum3_close <= 1'b0;
    end else begin
      sum3_real  <= sum2_real;
      sum3_imag  <= sum2_imag;
      sum3_open  <= sum2_open;
      sum3_close <= sum2_close;
    end
  end

  // Rounding: add 2^(s-1), less one for a negative sum, so that the
  // arithmetic shift rounds ties away from zero.
  logic        round_clk;
  logic [27:0] round_sum;
  logic [4:0]  round_shift;
  logic        round_real;
  logic        round_imag;
  logic        round_open;
  logic        round_close;
  logic        round_carry;

  assign round_carry = sum3_round & ~sum3_total[26];

  cse_clock_gate u_round_gate (
    .clk        (clk),
    .enable     (sum3_real | sum3_imag),
    .test_enable(scan_en),
    .gated_clk  (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_sum   <= 28'(sum3_total) + 28'(sum3_mask) + 28'(round_carry);
    round_shift <= sum3_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_real  <= 1'b0;
      round_imag  <= 1'b0;
      round_open  <= 1'b0;
      round_close <= 1'b0;
    end else begin
      round_real  <= sum3_real;
      round_imag  <= sum3_imag;
      round_open  <= sum3_open;
      round_close <= sum3_close;
    end
  end

  // Shift and saturation
  logic signed [27:0] scaled;
  logic               scaled_fits;
  logic               part_clk;
  logic [7:0]         part;
  logic               part_real;
  logic               part_imag;
  logic               part_open;
  logic               part_close;
  logic               part_clamp;

  assign scaled      = $signed(round_sum) >>> round_shift;
  assign scaled_fits = scaled[27:7] == {21{scaled[27]}};

  cse_clock_gate u_part_gate (
    .clk        (clk),
    .enable     (round_real | round_imag),
    .test_enable(scan_en),
    .gated_clk  (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part <= scaled_fits ? scaled[7:0] : (scaled[27] ? 8'h80 : 8'h7f);
  end

  // A clamp is noted in a register of its own, on the free clock, so that the
  // late range check does not also cross the die to the status registers.
  always_ff @(posedge clk) begin
    part_clamp <= (round_real | round_imag) & ~scaled_fits;
  end

  assign st_clamp = part_clamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_real  <= 1'b0;
      part_imag  <= 1'b0;
      part_open  <= 1'b0;
      part_close <= 1'b0;
    end else begin
      part_real  <= round_real;
      part_imag  <= round_imag;
      part_open  <= round_open;
      part_close <= round_close;
    end
  end

  // Word assembly: I of product k in byte 2k, Q in byte 2k+1
  logic [2:0]   pack_index;
  logic [127:0] pack_word;
  logic         word_first;
  logic         done_valid;
  logic [3:0]   done_count;
  logic         done_last;

  for (genvar k = 0; k < 8; k++) begin : g_pack
    logic       i_clk;
    logic       q_clk;
    logic [7:0] i_part;
    logic [7:0] q_part;

    cse_clock_gate u_i_gate (
      .clk        (clk),
      .enable     (part_real & (pack_index == 3'(k))),
      .test_enable(scan_en),
      .gated_clk  (i_clk)
    );

    cse_clock_gate u_q_gate (
      .clk        (clk),
      .enable     (part_imag & (pack_index == 3'(k))),
      .test_enable(scan_en),
      .gated_clk  (q_clk)
    );

    always_ff @(posedge i_clk) begin
      i_part <= part;
    end

    always_ff @(posedge q_clk) begin
      q_part <= part;
    end

    assign pack_word[16 * k +: 16] = {q_part, i_part};
  end

  always_ff @(posedge clk) begin
    if (part_open)
      pack_index <= 3'd0;
    else if (part_imag)
      pack_index <= pack_index + 3'd1;
  end

  // A word leaves after its eighth product, or at the close of its burst. A
  // close without a product of its own rides the beat's real slot.
  always_ff @(posedge clk) begin
    if (rst)
      done_valid <= 1'b0;
    else
      done_valid <= (part_imag & ((pack_index == 3'd7) | part_close))
                  | (part_close & ~part_imag);
  end

  always_ff @(posedge clk) begin
    if (part_imag)
      done_count <= {1'b0, pack_index} + 4'd1;
    else if (part_open)
      done_count <= 4'd0;
    else
      done_count <= {1'b0, pack_index};
    done_last <= part_close;
  end

  always_ff @(posedge clk) begin
    if (part_open)
      word_first <= 1'b1;
    else if (done_valid)
      word_first <= 1'b0;
  end

  // Output queue, two words
  logic [133:0] queue_entry [2];
  logic         queue_write;
  logic         queue_read;
  logic [1:0]   queue_count;
  logic         queue_wr_ptr;
  logic         queue_rd_ptr;
  logic [133:0] queue_head;

  assign queue_write = done_valid;
  assign queue_read  = prod_valid & prod_ready;

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic         entry_clk;
    logic [133:0] entry;

    cse_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (queue_write & (queue_wr_ptr == 1'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {word_first, done_last, done_count, pack_word};
    end

    assign queue_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count  <= 2'd0;
      queue_wr_ptr <= 1'b0;
      queue_rd_ptr <= 1'b0;
    end else begin
      queue_count  <= queue_count + 2'(queue_write) - 2'(queue_read);
      queue_wr_ptr <= queue_wr_ptr ^ queue_write;
      queue_rd_ptr <= queue_rd_ptr ^ queue_read;
    end
  end

  assign queue_head = queue_entry[queue_rd_ptr];
  assign prod_valid = queue_count != 2'd0;
  assign prod_first = queue_head[133];
  assign prod_last  = queue_head[132];
  assign prod_count = queue_head[131:128];
  assign prod_data  = queue_head[127:0];

  // Descriptors of open bursts whose first word has not left yet
  logic [38:0] desc_entry [4];
  logic [1:0]  desc_wr_ptr;
  logic [1:0]  desc_rd_ptr;

  for (genvar e = 0; e < 4; e++) begin : g_desc
    logic        entry_clk;
    logic [38:0] entry;

    cse_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (opening & (desc_wr_ptr == 2'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= opening_desc;
    end

    assign desc_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_wr_ptr <= 2'd0;
      desc_rd_ptr <= 2'd0;
    end else begin
      desc_wr_ptr <= desc_wr_ptr + 2'(opening);
      desc_rd_ptr <= desc_rd_ptr + 2'(queue_read & prod_first);
    end
  end

  assign prod_desc = desc_entry[desc_rd_ptr];

  // Words decided at classification and not yet queued
  logic [1:0] word_pending;

  always_ff @(posedge clk) begin
    if (rst)
      word_pending <= 2'd0;
    else
      word_pending <= word_pending + 2'(word_made) - 2'(done_valid);
  end

  // Open bursts, from the first beat to the closing word. A beat is classified
  // a cycle after its transfer, but in_burst is already settled at the transfer.
  logic       open_accepted;
  logic [2:0] open_count;
  logic [2:0] open_next;

  assign open_accepted = cap_transfer & cap_tuser[0] & ~in_burst;
  assign open_next     = open_count + 3'(open_accepted) - 3'(burst_closed);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count <= 3'd0;
      st_idle    <= 1'b1;
    end else begin
      open_count <= open_next;
      st_idle    <= open_next == 3'd0;
    end
  end

  // Ready: a gap after every transfer, room for one more word, fewer than four
  // bursts open. Queue reads are left out to keep this path short.
  logic [2:0] words_held;

  assign words_held = 3'(queue_count) + 3'(word_pending) + 3'(word_made);

  always_ff @(posedge clk) begin
    if (rst)
      cap_tready <= 1'b0;
    else
      cap_tready <= ~cap_transfer & (words_held < 3'd2) & (open_next < 3'd4);
  end

  // Checks
  // They wait for a known reset, because the first edges of a four-state run
  // come before the reset synchronizer has settled.
  queue_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !queue_write || queue_count < 2'd2 || queue_read);
  open_limit : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    open_count <= 3'd4);

endmodule
