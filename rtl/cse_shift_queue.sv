// Small queue whose head is always entry 0, so its outputs come straight from flip-flops
module cse_shift_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0][WIDTH-1:0] data_q;

  // Neighbour views
  logic [DEPTH-1:0]            valid_above;
  logic [DEPTH-1:0]            valid_below;
  logic [DEPTH-1:0][WIDTH-1:0] data_above;

  assign valid_above = {1'b0, valid_q[DEPTH-1:1]};
  assign valid_below = {valid_q[DEPTH-2:0], 1'b1};
  assign data_above  = {push_data, data_q[DEPTH-1:1]};

  // Entry updates
  // On a pop every entry moves down one place, and a push lands in the
  // lowest entry that is free afterwards.
  logic [DEPTH-1:0] take_above;
  logic [DEPTH-1:0] take_push;
  logic [DEPTH-1:0] entry_clk;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign take_above[k] = pop & valid_above[k];
    assign take_push[k]  = push & (pop ? (valid_q[k] & ~valid_above[k])
                                       : (~valid_q[k] & valid_below[k]));

    cse_clock_gate u_gate (
      .clk        (clk),
      .enable     (take_above[k] | take_push[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[k])
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk[k]) begin
      entry_q <= take_above[k] ? data_above[k] : push_data;
    end

    assign data_q[k] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= '0;
    else if (pop)
      valid_q <= valid_above | take_push;
    else
      valid_q <= valid_q | take_push;
  end

  assign push_ready = ~valid_q[DEPTH-1];
  assign head_valid = valid_q[0];
  assign head_data  = data_q[0];

endmodule
