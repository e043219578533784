// Configuration registers, status counters and the core side of the ring handshakes.
// We take a new ring request at one edge: a plain update copies the ring image into the
// settings there and then, while a reference write or a capture first goes through the
// correlator's reference port. A capture freezes the status fields, reads the reference
// word and raises the acknowledge with the capture image held still until the ring lets go.
module cse_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ring_req,
  input  logic         ring_req_capture,
  input  logic [300:0] ring_image,
  output logic         cfg_ack,
  output logic         cfg_ready,
  output logic [396:0] cfg_image,

  output logic [39:0]  cfg_cap_shift,
  output logic [167:0] cfg_threshold,
  output logic [15:0]  cfg_ref_set,
  output logic [4:0]   cfg_soft_shift,

  output logic         ref_req,
  output logic         ref_we,
  output logic [6:0]   ref_addr,
  output logic [63:0]  ref_wdata,
  input  logic         ref_ack,
  input  logic [63:0]  ref_rdata,

  input  logic         burst_closed,
  input  logic         st_fft_drop,
  input  logic         st_transform_done,
  input  logic [7:0]   st_transform_cycles,
  input  logic         st_pass_start,
  input  logic         st_idle,
  input  logic         st_clamp,
  input  logic         flushed
);

  localparam int CONTEXTS      = 8;
  localparam int SETTINGS_BITS = 229;

  // ring image fields, chain bit 96 at index 0
  logic [SETTINGS_BITS-1:0] image_settings;
  logic                     image_write;
  logic [6:0]               image_addr;
  logic [63:0]              image_word;

  assign image_settings = ring_image[228:0];
  assign image_write    = ring_image[229];
  assign image_addr     = ring_image[236:230];
  assign image_word     = ring_image[300:237];

  // reset state for the ring
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q   <= rst;
    cfg_ready <= ~reset_q;
  end

  // request from clk_ring
  logic req_sync;

  cse_sync u_req_sync (
    .clk(clk),
    .rst(reset_q),
    .d  (ring_req),
    .q  (req_sync)
  );

  // handshake
  logic access;
  logic ack;
  logic abandon;
  logic start;
  logic start_update;
  logic start_write;
  logic start_capture;
  logic access_done;

  assign start         = req_sync & ~access & ~ack;
  assign start_capture = start & ring_req_capture;
  assign start_write   = start & ~ring_req_capture & image_write;
  assign start_update  = start & ~ring_req_capture & ~image_write;
  assign access_done   = access & ref_ack;

  // A request that falls while the reference access is pending was abandoned by a ring
  // reset. The access still completes, but no acknowledge follows, because a new request
  // may already be waiting behind it.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      access  <= 1'b0;
      ack     <= 1'b0;
      abandon <= 1'b0;
    end else if (start) begin
      access  <= ~start_update;
      ack     <= start_update;
      abandon <= 1'b0;
    end else if (access) begin
      if (ref_ack) begin
        access <= 1'b0;
        ack    <= req_sync & ~abandon;
      end
      abandon <= abandon | ~req_sync;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      ref_we <= ~ring_req_capture;
  end

  assign cfg_ack = ack;
  assign ref_req = access;

  // settings
  logic [SETTINGS_BITS-1:0] settings;
  logic                     settings_clk;

  cse_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (reset_q | start_update),
    .test_enable(scan_en),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (reset_q)
      settings <= '0;
    else
      settings <= image_settings;
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    assign cfg_cap_shift[5*c +: 5]  = settings[28*c +: 5];
    assign cfg_threshold[21*c +: 21] = settings[28*c+5 +: 21];
    assign cfg_ref_set[2*c +: 2]    = settings[28*c+26 +: 2];
  end

  assign cfg_soft_shift = settings[228:224];

  // reference address and word
  always_ff @(posedge clk) begin
    if (reset_q)
      ref_addr <= '0;
    else if (start_update | start_write)
      ref_addr <= image_addr;
  end

  logic [63:0] ref_word;
  logic        ref_word_clk;

  cse_clock_gate u_ref_word_gate (
    .clk        (clk),
    .enable     (start_write | (access_done & ~ref_we)),
    .test_enable(scan_en),
    .gated_clk  (ref_word_clk)
  );

  always_ff @(posedge ref_word_clk) begin
    ref_word <= access ? ref_rdata : image_word;
  end

  assign ref_wdata = ref_word;

  // status counters
  logic [15:0] bursts_closed;
  logic [7:0]  fft_dropped;
  logic [7:0]  transform_max;
  logic [19:0] pass_count;
  logic [31:0] span_timer;
  logic [31:0] pass_span;
  logic        span_running;

  logic closed_clk;
  logic dropped_clk;
  logic transform_clk;
  logic pass_clk;
  logic timer_clk;
  logic timer_enable;

  cse_clock_gate u_closed_gate (
    .clk        (clk),
    .enable     (reset_q | burst_closed),
    .test_enable(scan_en),
    .gated_clk  (closed_clk)
  );

  always_ff @(posedge closed_clk) begin
    if (reset_q)
      bursts_closed <= '0;
    else
      bursts_closed <= bursts_closed + 16'd1;
  end

  cse_clock_gate u_dropped_gate (
    .clk        (clk),
    .enable     (reset_q | (st_fft_drop & ~&fft_dropped)),
    .test_enable(scan_en),
    .gated_clk  (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (reset_q)
      fft_dropped <= '0;
    else
      fft_dropped <= fft_dropped + 8'd1;
  end

  cse_clock_gate u_transform_gate (
    .clk        (clk),
    .enable     (reset_q | (st_transform_done & (st_transform_cycles > transform_max))),
    .test_enable(scan_en),
    .gated_clk  (transform_clk)
  );

  always_ff @(posedge transform_clk) begin
    if (reset_q)
      transform_max <= '0;
    else
      transform_max <= st_transform_cycles;
  end

  // pass count and span
  cse_clock_gate u_pass_gate (
    .clk        (clk),
    .enable     (reset_q | st_pass_start),
    .test_enable(scan_en),
    .gated_clk  (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (reset_q) begin
      pass_count <= '0;
      pass_span  <= '0;
    end else begin
      pass_count <= pass_count + 20'd1;
      pass_span  <= span_timer;
    end
  end

  // The timer counts cycles since the first pass start, so it reads 0 in that cycle and
  // pass_span takes it at every pass start.
  always_ff @(posedge clk) begin
    if (reset_q)
      span_running <= 1'b0;
    else if (st_pass_start)
      span_running <= 1'b1;
  end

  assign timer_enable = reset_q | ((span_running | st_pass_start) & ~&span_timer);

  cse_clock_gate u_timer_gate (
    .clk        (clk),
    .enable     (timer_enable),
    .test_enable(scan_en),
    .gated_clk  (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (reset_q)
      span_timer <= '0;
    else
      span_timer <= span_timer + 32'd1;
  end

  // saturation flag
  // A capture clears the flag at the edge at which it takes it, and a clamp
  // noted at that edge goes into the cleared flag for the next capture.
  logic saturated;

  always_ff @(posedge clk) begin
    if (reset_q)
      saturated <= 1'b0;
    else
      saturated <= st_clamp | (saturated & ~start_capture);
  end

  // capture image
  logic [85:0] status;
  logic [85:0] status_frozen;
  logic        saturated_frozen;
  logic        status_clk;

  assign status = {flushed, st_idle, pass_span, pass_count, transform_max, fft_dropped,
                   bursts_closed};

  cse_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (start_capture),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_frozen    <= status;
    saturated_frozen <= saturated;
  end

  assign cfg_image = {ref_word, ref_addr, 1'b0, settings, 9'd0, saturated_frozen, status_frozen};

endmodule
