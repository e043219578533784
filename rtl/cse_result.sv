// Result unit. Entries from the dispatcher arrive in request order and wait in
// the order queue. A closing entry goes to the output queue as it is, and a
// candidate entry waits for the decoder's next result, which fills in the cell
// ID and the SSS peak. The output queue sits at the west edge and drives res_*
// straight from its head entry.
module cse_result (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ord_valid,
  output logic        ord_ready,
  input  logic        ord_closing,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ord_word,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        dec_res_valid,
  output logic        dec_res_ready,
  input  logic [9:0]  dec_res_cell,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] dec_res_peak,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  output logic        burst_closed
);

  // Order queue
  // Only the fields that are not zero are kept: the context and either
  // offset and metric, or burst number, result count and offset count.
  logic [39:0] order_in;
  logic [39:0] order_head;
  logic        order_valid;
  logic        order_pop;

  assign order_in = ord_closing
                  ? {1'b1, ord_word[62:60], 8'd0, ord_word[59:32]}
                  : {1'b0, ord_word[52:50], ord_word[49:14]};

  cse_shift_queue #(
    .WIDTH(40),
    .DEPTH(4)
  ) u_order (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (ord_valid & ord_ready),
    .push_data (order_in),
    .push_ready(ord_ready),
    .pop       (order_pop),
    .head_valid(order_valid),
    .head_data (order_head)
  );

  // Word assembly
  logic        order_closing;
  logic [2:0]  order_context;
  logic        out_ready;
  logic        out_push;
  logic [63:0] out_word;

  assign order_closing = order_head[39];
  assign order_context = order_head[38:36];
  assign dec_res_ready = order_valid & ~order_closing & out_ready;
  assign out_push      = order_valid & out_ready & (order_closing | dec_res_valid);
  assign order_pop     = out_push;
  assign out_word      = order_closing
                       ? {1'b1, order_context, order_head[27:0], 32'd0}
                       : {1'b0, dec_res_cell, order_context, order_head[35:0], dec_res_peak[16:3]};

  // Output queue
  logic out_valid;

  cse_shift_queue #(
    .WIDTH(64),
    .DEPTH(4)
  ) u_output (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (out_push),
    .push_data (out_word),
    .push_ready(out_ready),
    .pop       (res_valid & res_ready),
    .head_valid(out_valid),
    .head_data (res_data)
  );

  // rst masks the head valid in the first cycle of a reset, before it clears
  assign res_valid = out_valid & ~rst;

  always_ff @(posedge clk) begin
    if (rst)
      burst_closed <= 1'b0;
    else
      burst_closed <= res_valid & res_ready & res_data[63];
  end

endmodule
