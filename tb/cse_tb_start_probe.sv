`timescale 1ns/1ps

// Ring operation starts in the core, for the bench's ring reset sweeps
module cse_tb_start_probe (
  input  logic start,
  output logic strobe
);

  // Set after time 0 so that the bench's own initial value cannot overwrite it.
  initial #(1.0) ubedal_cse_tb.start_probe_bound = 1'b1;

  assign strobe = start;

endmodule

// Only the bench script's RTL build compiles this file, as it does tb/cse_tb_probes.sv.
bind ubedal_cse_tb cse_tb_start_probe u_start_probe (
  .start (dut.u_config.start),
  .strobe(start_strobe)
);
