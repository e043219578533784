// The register ring is a 397-bit shift chain on clk_ring that the host fills and empties
// through ring_si and ring_so. An update or capture raises ring_req towards the core and
// holds the chain still until the core has raised and dropped its acknowledge again. A
// capture loads the chain from the core's image when the acknowledge arrives, and a core
// reset seen before the handshake ends makes us ask again once the core is back.
module cse_ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ring_si,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  output logic         ring_so,
  output logic         ring_busy,

  output logic         ring_req,
  output logic         ring_req_capture,
  output logic [300:0] ring_image,
  input  logic         cfg_ack,
  input  logic         cfg_ready,
  input  logic [396:0] cfg_image
);

  localparam int RING_BITS = 397;

  // core handshake into clk_ring
  logic ack_sync;
  logic ready_sync;

  cse_sync u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d  (cfg_ack),
    .q  (ack_sync)
  );

  cse_sync u_ready_sync (
    .clk(clk),
    .rst(rst),
    .d  (cfg_ready),
    .q  (ready_sync)
  );

  // handshake state
  logic active;
  logic request;
  logic closing;
  logic capture_op;
  logic start;
  logic acked;

  assign start = (ring_update | ring_capture) & ~ring_busy;
  assign acked = request & ack_sync & ready_sync;

  // A core reset seen in the closing cycle sends the request out again, because the
  // core's registers and image went back to reset after it acknowledged. The closing
  // cycle is the first one in which the host can see busy low, so a handshake that the
  // host never saw finish is never lost to a core reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      request    <= 1'b0;
      closing    <= 1'b0;
      // The operation stays until the request has been low for a ring cycle, as the
      // chain does: the core can still start on the request until its synchronizer
      // has seen it fall.
      if (!request)
        capture_op <= 1'b0;
    end else begin
      closing <= 1'b0;
      if (start) begin
        active     <= 1'b1;
        request    <= 1'b1;
        capture_op <= ~ring_update;
      end else if (closing & ~ready_sync) begin
        active  <= 1'b1;
        request <= 1'b1;
      end else if (acked) begin
        request <= 1'b0;
      end else if (active & ~request & ~ack_sync) begin
        active  <= 1'b0;
        closing <= 1'b1;
      end
    end
  end

  // The resets reach busy without a register of their own, so busy rises within three
  // ring cycles of either reset pin falling. Every term is a clk_ring flop.
  assign ring_busy = active | rst | ~ready_sync;

  assign ring_req         = request;
  assign ring_req_capture = capture_op;

  // chain
  logic [RING_BITS-1:0] chain;
  logic [RING_BITS-1:0] chain_next;
  logic                 shift_now;
  logic                 load_image;
  logic                 chain_clear;
  logic                 chain_enable;
  logic                 chain_clk;

  assign shift_now  = ring_shift & ~ring_busy;
  assign load_image = acked & capture_op;

  // The ring reset clears the chain one ring cycle after the request has fallen, and the
  // chain is otherwise still while the ring is busy. The core starts an operation only
  // while its synchronized request is high, which ends within three core cycles of the
  // request falling, so the image and the operation it reads at a start are still, also
  // at a start that waits behind a reference access or a core reset.
  assign chain_clear  = rst & ~request;
  assign chain_enable = chain_clear | (~rst & (shift_now | load_image));

  always_comb begin
    if (rst)
      chain_next = '0;
    else if (load_image)
      chain_next = cfg_image;
    else
      chain_next = {ring_si, chain[RING_BITS-1:1]};
  end

  cse_clock_gate u_chain_gate (
    .clk        (clk),
    .enable     (chain_enable),
    .test_enable(scan_en),
    .gated_clk  (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain <= chain_next;
  end

  assign ring_so    = chain[0];
  assign ring_image = chain[RING_BITS-1:96];

endmodule
