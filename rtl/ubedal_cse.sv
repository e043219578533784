// Ubedal-CSE top level
module ubedal_cse #(
  parameter int LANES = 12
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic [95:0]  cap_tdata,
  input  logic [8:0]   cap_tuser,
  input  logic [2:0]   cap_tid,
  input  logic         cap_tlast,
  input  logic         cap_tvalid,
  output logic         cap_tready,

  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,

  output logic [29:0]  cand_data,
  output logic         cand_valid,
  input  logic         cand_ready,

  input  logic [127:0] fft_data,
  input  logic [1:0]   fft_tag,
  input  logic         fft_last,
  input  logic         fft_valid,
  output logic         fft_ready,

  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,

  input  logic         ring_si,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  output logic         ring_so,
  output logic         ring_busy,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
