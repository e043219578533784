// Working set of the Hadamard transform: 128 entries of 17 bits in four banks.
// Bank p holds the entries v with {^v, ^(v & 7'h55)} == p at local address
// v[6:2], so the four entries of any butterfly pair of pairs fall in four
// different banks and each port needs only a 32-entry mux. Every cycle reads
// one entry per bank, and a write-back request writes the same four entries
// again in the next cycle with the butterfly results.
module cse_fht_regfile (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [19:0] rd_addr,
  output logic [67:0] rd_data,

  input  logic        wb_request,
  input  logic [67:0] wb_data
);

  logic        wb_pending_q;
  logic [19:0] wb_addr_q;

  // Write-back address
  always_ff @(posedge clk) begin
    if (rst)
      wb_pending_q <= 1'b0;
    else
      wb_pending_q <= wb_request;
  end

  always_ff @(posedge clk) begin
    wb_addr_q <= rd_addr;
  end

  // Banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [16:0] entry [32];

    for (genvar index = 0; index < 32; index++) begin : g_entry
      logic        entry_clk;
      logic [16:0] entry_q;

      cse_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (wb_pending_q && wb_addr_q[5*bank +: 5] == 5'(index)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= wb_data[17*bank +: 17];
      end

      assign entry[index] = entry_q;
    end

    assign rd_data[17*bank +: 17] = entry[rd_addr[5*bank +: 5]];
  end

endmodule
