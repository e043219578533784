// The peak unit keeps the four largest metrics per hypothesis of a burst. A pass
// is captured whole at pass_valid, and three metric pipelines then take one lane
// a cycle into sorted lists. At the burst's end the twelve entries go to the free
// one of two list SRAMs, which the dispatcher reads oldest first. peak_free lets
// the correlator start a burst only when its list is sure to find a free SRAM.
module cse_peak #(
  parameter int LANES = 12
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  pass_valid,
  input  logic [72*LANES-1:0]   pass_acc,
  input  logic [LANES-1:0]      pass_lane_valid,
  input  logic [14:0]           pass_offset,
  input  logic                  pass_last,
  input  logic [38:0]           pass_desc,
  input  logic [15:0]           pass_offsets,
  output logic                  peak_free,

  output logic                  list_valid,
  output logic [38:0]           list_desc,
  output logic [15:0]           list_offsets,
  input  logic                  list_rd_en,
  input  logic [3:0]            list_rd_idx,
  output logic [36:0]           list_rd_data,
  input  logic                  list_release
);

  localparam int LANE_BITS = $clog2(LANES);

  // Pass capture
  logic                  capture_clk;
  logic [72*LANES-1:0]   held_acc;
  logic [LANES-1:0]      held_lane_valid;
  logic [14:0]           held_offset;
  logic                  held_last;
  logic [38:0]           held_desc;
  logic [15:0]           held_offsets;
  logic                  burst_open;

  cse_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (pass_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_acc        <= pass_acc;
    held_lane_valid <= pass_lane_valid;
    held_offset     <= pass_offset;
    held_last       <= pass_last;
    held_desc       <= pass_desc;
    held_offsets    <= pass_offsets;
  end

  always_ff @(posedge clk) begin
    if (rst)
      burst_open <= 1'b0;
    else if (pass_valid)
      burst_open <= ~pass_last;
  end

  // Lane sequencer
  logic                 held;
  logic [LANE_BITS-1:0] lane;
  logic                 issue_last;

  assign issue_last = held & (lane == LANE_BITS'(LANES - 1));

  always_ff @(posedge clk) begin
    if (rst)
      held <= 1'b0;
    else if (pass_valid)
      held <= 1'b1;
    else if (issue_last)
      held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      lane <= '0;
    else if (issue_last)
      lane <= '0;
    else if (held)
      lane <= lane + LANE_BITS'(1);
  end

  // Threshold of the burst in progress
  logic        threshold_clk;
  logic [20:0] threshold;

  cse_clock_gate u_threshold_gate (
    .clk        (clk),
    .enable     (held & (lane == '0)),
    .test_enable(scan_en),
    .gated_clk  (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold <= held_desc[27:7];
  end

  // Metric stage 0: lane select
  logic               select_clk;
  logic [71:0]        lane_tops;
  logic               lane_scored;
  logic signed [11:0] select_re [3];
  logic signed [11:0] select_im [3];
  logic [14:0]        select_offset;
  logic               select_valid;
  logic               select_end;
  logic               lane_valid;

  always_comb begin
    lane_tops   = '0;
    lane_scored = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane == LANE_BITS'(l)) begin
        lane_tops   = held_acc[72 * l +: 72];
        lane_scored = held_lane_valid[l];
      end
    end
  end

  assign lane_valid = held & lane_scored;

  cse_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (lane_valid),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int h = 0; h < 3; h++) begin
      select_re[h] <= lane_tops[24 * h +: 12];
      select_im[h] <= lane_tops[24 * h + 12 +: 12];
    end
    select_offset <= held_offset + 15'(lane);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_end   <= 1'b0;
    end else begin
      select_valid <= lane_valid;
      select_end   <= issue_last & held_last;
    end
  end

  // Metric stage 1: 6x6 partial products. With t = 64*th + tl and th signed,
  // t^2 is th^2*4096 + th*tl*128 + tl^2.
  logic               partial_clk;
  logic signed [11:0] partial_high [3][2];
  logic signed [11:0] partial_cross [3][2];
  logic [11:0]        partial_low [3][2];
  logic [14:0]        partial_offset;
  logic               partial_valid;
  logic               partial_end;

  cse_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (select_valid),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  for (genvar h = 0; h < 3; h++) begin : g_partial
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic [11:0]        top;
      logic signed [11:0] top_high;
      logic signed [11:0] top_low;

      assign top      = (p == 0) ? select_re[h] : select_im[h];
      assign top_high = 12'($signed(top[11:6]));
      assign top_low  = 12'($signed({1'b0, top[5:0]}));

      always_ff @(posedge partial_clk) begin
        partial_high[h][p]  <= top_high * top_high;
        partial_cross[h][p] <= top_high * top_low;
        partial_low[h][p]   <= 12'(top[5:0]) * 12'(top[5:0]);
      end
    end
  end

  always_ff @(posedge partial_clk) begin
    partial_offset <= select_offset;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      partial_end   <= 1'b0;
    end else begin
      partial_valid <= select_valid;
      partial_end   <= select_end;
    end
  end

  // Metric stage 2: squares. The two tops of a hypothesis never exceed 1025 in
  // |t_re| + |t_im|, so each square and the metric fit 21 bits.
  logic        square_clk;
  logic [20:0] square [3][2];
  logic [14:0] square_offset;
  logic        square_valid;
  logic        square_end;

  cse_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (partial_valid),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  for (genvar h = 0; h < 3; h++) begin : g_square
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic [11:0] low;
      logic [14:0] upper;

      assign low   = partial_low[h][p];
      assign upper = 15'({partial_high[h][p], low[11:6]})
                   + 15'($signed({partial_cross[h][p], 1'b0}));

      always_ff @(posedge square_clk) begin
        square[h][p] <= {upper, low[5:0]};
      end
    end
  end

  always_ff @(posedge square_clk) begin
    square_offset <= partial_offset;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_end   <= 1'b0;
    end else begin
      square_valid <= partial_valid;
      square_end   <= partial_end;
    end
  end

  // Metric stage 3: sum
  logic        metric_clk;
  logic [20:0] metric [3];
  logic [14:0] metric_offset;
  logic        metric_valid;
  logic        metric_end;

  cse_clock_gate u_metric_gate (
    .clk        (clk),
    .enable     (square_valid),
    .test_enable(scan_en),
    .gated_clk  (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    for (int h = 0; h < 3; h++)
      metric[h] <= square[h][0] + square[h][1];
    metric_offset <= square_offset;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      metric_valid <= 1'b0;
      metric_end   <= 1'b0;
    end else begin
      metric_valid <= square_valid;
      metric_end   <= square_end;
    end
  end

  // Sorted lists, entry 4h+r for hypothesis h and rank r. Offsets arrive in
  // rising order, so a new metric goes below every equal one already listed.
  logic [36:0] entry_word [12];
  logic        write_clear;

  for (genvar h = 0; h < 3; h++) begin : g_list
    logic        above;
    logic [3:0]  beats;
    logic        take;
    logic [3:0]  entry_valid;
    logic [20:0] entry_metric [4];
    logic [14:0] entry_offset [4];

    assign above = metric_valid & (metric[h] > threshold);
    assign take  = above & beats[3];

    for (genvar r = 0; r < 4; r++) begin : g_rank
      logic        load;
      logic        fresh;
      logic        shifted_valid;
      logic        entry_clk;
      logic [20:0] stored_metric;
      logic [14:0] stored_offset;

      assign beats[r] = ~entry_valid[r] | (metric[h] > entry_metric[r]);
      assign load     = take & beats[r];

      if (r == 0) begin : g_top
        assign fresh         = 1'b1;
        assign shifted_valid = 1'b0;
      end else begin : g_below
        assign fresh         = ~beats[r - 1];
        assign shifted_valid = entry_valid[r - 1];
      end

      cse_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      if (r == 0) begin : g_top_entry
        always_ff @(posedge entry_clk) begin
          stored_metric <= metric[h];
          stored_offset <= metric_offset;
        end
      end else begin : g_shift_entry
        always_ff @(posedge entry_clk) begin
          stored_metric <= fresh ? metric[h] : entry_metric[r - 1];
          stored_offset <= fresh ? metric_offset : entry_offset[r - 1];
        end
      end

      assign entry_metric[r] = stored_metric;
      assign entry_offset[r] = stored_offset;

      always_ff @(posedge clk) begin
        if (rst | write_clear)
          entry_valid[r] <= 1'b0;
        else if (load)
          entry_valid[r] <= fresh | shifted_valid;
      end

      assign entry_word[4 * h + r] = {entry_valid[r], entry_metric[r], entry_offset[r]};
    end
  end

  // List write-out, one entry a cycle into the free SRAM
  logic        list_done;
  logic        write_done;
  logic        writing;
  logic [3:0]  write_index;
  logic        write_sel;
  logic        write_start;
  logic [1:0]  full;
  logic        burst_pending;
  logic        read_sel;
  logic        release_list;

  assign write_start  = list_done & ~writing & ~full[write_sel];
  assign write_done   = writing & (write_index == 4'd11);
  assign write_clear  = write_done;
  assign release_list = list_release & list_valid;

  always_ff @(posedge clk) begin
    if (rst)
      list_done <= 1'b0;
    else if (metric_end)
      list_done <= 1'b1;
    else if (write_start)
      list_done <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writing     <= 1'b0;
      write_index <= 4'd0;
      write_sel   <= 1'b0;
    end else if (write_start) begin
      writing     <= 1'b1;
      write_index <= 4'd0;
    end else if (write_done) begin
      writing     <= 1'b0;
      write_sel   <= ~write_sel;
    end else if (writing) begin
      write_index <= write_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full     <= 2'b00;
      read_sel <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (write_done && write_sel == 1'(s))
          full[s] <= 1'b1;
        else if (release_list && read_sel == 1'(s))
          full[s] <= 1'b0;
      end
      read_sel <= read_sel ^ release_list;
    end
  end

  // A burst counts from its first pass until its write-out starts
  always_ff @(posedge clk) begin
    if (rst)
      burst_pending <= 1'b0;
    else if (pass_valid & ~burst_open)
      burst_pending <= 1'b1;
    else if (write_start)
      burst_pending <= 1'b0;
  end

  // Free SRAMs against bursts that will need one. A first pass arriving now
  // counts at once, because the correlator may start the next burst in the
  // cycle that presents this one's only pass.
  logic [1:0] vacant;
  logic       first_arriving;
  logic [1:0] free_count;
  logic [1:0] need_count;

  assign vacant[0]      = ~full[0] & ~(writing & ~write_sel);
  assign vacant[1]      = ~full[1] & ~(writing & write_sel);
  assign first_arriving = pass_valid & ~burst_open;
  assign free_count     = 2'(vacant[0]) + 2'(vacant[1]);
  assign need_count     = 2'(burst_pending) + 2'(first_arriving);
  assign peak_free      = ~rst & (free_count > need_count);

  // SRAM inputs, all from flip-flops
  logic        wdata_clk;
  logic [36:0] write_data;
  logic [1:0]  sram_ce;
  logic [1:0]  sram_we;
  logic [4:0]  sram_addr [2];
  logic [45:0] sram_rdata [2];
  logic        read_sel_access;
  logic        read_sel_data;
  logic [38:0] stored_desc [2];
  logic [15:0] stored_offsets [2];

  cse_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (writing),
    .test_enable(scan_en),
    .gated_clk  (wdata_clk)
  );

  logic [36:0] write_entry;

  always_comb begin
    write_entry = '0;
    for (int i = 0; i < 12; i++) begin
      if (write_index == 4'(i))
        write_entry = entry_word[i];
    end
  end

  always_ff @(posedge wdata_clk) begin
    write_data <= write_entry;
  end

  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic        write_here;
    logic        read_here;
    logic        desc_clk;
    logic [38:0] desc;
    logic [15:0] offsets;

    assign write_here = writing & (write_sel == 1'(s));
    assign read_here  = list_rd_en & list_valid & (read_sel == 1'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        sram_ce[s] <= 1'b0;
        sram_we[s] <= 1'b0;
      end else begin
        sram_ce[s] <= write_here | read_here;
        sram_we[s] <= write_here;
      end
      sram_addr[s] <= {1'b0, write_here ? write_index : list_rd_idx};
    end

    cse_sram_32x46 u_list_sram (
      .clk  (clk),
      .ce   (sram_ce[s]),
      .we   (sram_we[s]),
      .addr (sram_addr[s]),
      .wdata({9'd0, write_data}),
      .rdata(sram_rdata[s])
    );

    // Descriptor and offset count beside the list
    cse_clock_gate u_desc_gate (
      .clk        (clk),
      .enable     (write_start & (write_sel == 1'(s))),
      .test_enable(scan_en),
      .gated_clk  (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc    <= held_desc;
      offsets <= held_offsets;
    end

    assign stored_desc[s]    = desc;
    assign stored_offsets[s] = offsets;
  end

  // Read port: list_rd_data comes straight from the macro, two cycles after
  // list_rd_en, and the dispatcher takes it into flip-flops.
  always_ff @(posedge clk) begin
    read_sel_access <= read_sel;
    read_sel_data   <= read_sel_access;
  end

  assign list_valid   = full[read_sel];
  assign list_desc    = stored_desc[read_sel];
  assign list_offsets = stored_offsets[read_sel];
  assign list_rd_data = read_sel_data ? sram_rdata[1][36:0] : sram_rdata[0][36:0];

  // Checks
  // They wait for a known reset, because the first edges of a four-state run
  // come before the reset synchronizer has settled.
  pass_overrun : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !pass_valid || !held || issue_last);
  list_overwrite : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !pass_valid || !(list_done || select_end || partial_end || square_end || metric_end || (held && held_last)));
  insert_during_write : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !metric_valid || !(writing || list_done));

endmodule
