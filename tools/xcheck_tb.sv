// Control outputs of ubedal_cse after reset, in four states (simulator testbench)
`timescale 1ns/1ps
module xcheck_tb;

  localparam int CHECKED_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic in_reset = 1'b1;
  int   core_cycles = 0;
  int   unknown = 0;

  always #0.3705 clk_core = ~clk_core;
  always #5.0 clk_ring = ~clk_ring;

  logic        cap_tready;
  logic [255:0] pt_out_data;
  logic        pt_out_valid;
  logic [29:0] cand_data;
  logic        cand_valid;
  logic        fft_ready;
  logic [63:0] res_data;
  logic        res_valid;
  logic        ring_so;
  logic        ring_busy;
  logic [15:0] scan_out;

  // Every input is driven to a known idle value from time 0.
  ubedal_cse dut (
    .clk_core(clk_core), .clk_ring(clk_ring), .rst_core_n(rst_core_n), .rst_ring_n(rst_ring_n),
    .cap_tdata('0), .cap_tuser('0), .cap_tid('0), .cap_tlast(1'b0), .cap_tvalid(1'b0), .cap_tready(cap_tready),
    .pt_in_data('0), .pt_in_valid(1'b0), .pt_out_data(pt_out_data), .pt_out_valid(pt_out_valid),
    .cand_data(cand_data), .cand_valid(cand_valid), .cand_ready(1'b0),
    .fft_data('0), .fft_tag('0), .fft_last(1'b0), .fft_valid(1'b0), .fft_ready(fft_ready),
    .res_data(res_data), .res_valid(res_valid), .res_ready(1'b0),
    .ring_si(1'b0), .ring_shift(1'b0), .ring_update(1'b0), .ring_capture(1'b0),
    .ring_so(ring_so), .ring_busy(ring_busy),
    .scan_en(1'b0), .scan_in('0), .scan_out(scan_out));

  // Both resets for the minimum length of 8 clk_ring cycles
  initial begin
    repeat (8) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    in_reset = 1'b0;
  end

  // The pass-through has no reset, so its valid is checked from its third cycle on.
  always @(negedge clk_core) begin
    core_cycles++;
    if (core_cycles > 2 && $isunknown(pt_out_valid)) begin
      unknown++;
      $error("pt_out_valid unknown in cycle %0d", core_cycles);
    end
  end

  initial begin
    wait (!in_reset);
    repeat (CHECKED_CYCLES) begin
      @(negedge clk_core);
      if ($isunknown({cap_tready, fft_ready, cand_valid, res_valid, ring_busy})) begin
        unknown++;
        $error("unknown control output after reset: cap_tready %b fft_ready %b cand_valid %b res_valid %b ring_busy %b",
               cap_tready, fft_ready, cand_valid, res_valid, ring_busy);
      end
    end
    if (unknown == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
