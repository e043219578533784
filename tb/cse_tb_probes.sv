`timescale 1ns/1ps

// RTL probes for the testbench's own pass and transform timing and ring operation starts
module cse_tb_probes (
  input  logic       reset,
  input  logic       pass_start,
  input  logic       first_read,
  input  logic       last_write,
  input  logic       status_freeze,
  input  logic       config_start,
  output logic [5:0] strobes
);

  // Set after time 0 so that the bench's own initial value cannot overwrite it.
  initial #(1.0) ubedal_cse_tb.probes_bound = 1'b1;

  assign strobes = {config_start, status_freeze, last_write, first_read, pass_start, reset};

endmodule

// Only the bench script's RTL build compiles this file. Sign-off and netlist builds leave it out,
// because these names exist only in the RTL.
bind ubedal_cse_tb cse_tb_probes u_probes (
  .reset        (dut.rst_core),
  .pass_start   (dut.st_pass_start),
  .first_read   (dut.u_fht.r_valid & dut.u_fht.r_load),
  .last_write   (dut.u_fht.b_valid & dut.u_fht.b_peak),
  .status_freeze(dut.u_config.start_capture),
  .config_start (dut.u_config.start),
  .strobes      (probe_strobes)
);
