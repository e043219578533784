// Sample bus from the front end to the demodulator, two clk_core stages
module cse_passthrough (
  input  logic         clk,
  // The stages are never reset or gated, so the stream runs through a core reset.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rst,
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid
);

  logic [255:0] stage1_data;
  logic         stage1_valid;
  logic [255:0] stage2_data;
  logic         stage2_valid;

  always_ff @(posedge clk) begin
    stage1_data  <= pt_in_data;
    stage1_valid <= pt_in_valid;
    stage2_data  <= stage1_data;
    stage2_valid <= stage1_valid;
  end

  assign pt_out_data  = stage2_data;
  assign pt_out_valid = stage2_valid;

endmodule
