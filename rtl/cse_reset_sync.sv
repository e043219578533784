// Reset synchronizer: asynchronous active-low pin in, synchronous active-high reset out
module cse_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic rst_q;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
    rst_q  <= ~stage2;
  end

  assign rst = rst_q;

endmodule
