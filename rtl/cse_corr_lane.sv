// One correlator lane: one timing offset against the three PSS hypotheses.
// Each cycle the lane takes the sum s = I + Q and difference d = I - Q of eight
// products and one reference word, and for each hypothesis and part picks s or d
// and its sign. We add the picked values as one's complements and let the
// accumulator add the count of negated terms, which is common to all lanes.
module cse_corr_lane (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         sum_enable,
  input  logic         acc_enable,
  input  logic         acc_clear,
  input  logic [143:0] spread,
  input  logic [47:0]  ref_word,
  input  logic [23:0]  neg_count,

  output logic [71:0]  score
);

  // Picked terms, summed in halves of four positions
  logic [10:0] half_next [3][2][2];

  always_comb begin
    for (int h = 0; h < 3; h++) begin
      for (int part = 0; part < 2; part++) begin
        for (int half = 0; half < 2; half++) begin
          logic [10:0] term [4];

          for (int k = 0; k < 4; k++) begin
            int         pos;
            logic [8:0] sum;
            logic [8:0] diff;
            logic       sign_i;
            logic       sign_q;
            logic [8:0] picked;

            pos    = 4 * half + k;
            sum    = spread[18*pos +: 9];
            diff   = spread[18*pos+9 +: 9];
            sign_i = ref_word[6*pos+2*h];
            sign_q = ref_word[6*pos+2*h+1];
            if (part == 0)
              picked = ((sign_i ^ sign_q) ? diff : sum) ^ {9{sign_i}};
            else
              picked = ((sign_i ^ sign_q) ? sum : diff) ^ {9{~sign_q}};
            term[k] = {{2{picked[8]}}, picked};
          end
          half_next[h][part][half] = (term[0] + term[1]) + (term[2] + term[3]);
        end
      end
    end
  end

  logic sum_clk;

  cse_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_enable),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  logic [10:0] half_sum [3][2][2];

  always_ff @(posedge sum_clk) begin
    half_sum <= half_next;
  end

  // Accumulators
  logic acc_clk;

  cse_clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (acc_enable),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  logic [17:0] acc [3][2];

  always_ff @(posedge acc_clk) begin
    for (int h = 0; h < 3; h++) begin
      for (int part = 0; part < 2; part++) begin
        acc[h][part] <= (acc_clear ? 18'd0 : acc[h][part])
                      + {{7{half_sum[h][part][0][10]}}, half_sum[h][part][0]}
                      + {{7{half_sum[h][part][1][10]}}, half_sum[h][part][1]}
                      + {14'd0, neg_count[8*h+4*part +: 4]};
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 3; h++) begin
      for (int part = 0; part < 2; part++) begin
        score[24*h+12*part +: 12] = acc[h][part][17:6];
      end
    end
  end

endmodule
