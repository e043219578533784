// Capture buffer: the product words go into a 512-word ring of two SRAMs, even
// words in one and odd words in the other, and come back out as the correlator's
// window words. We also schedule the passes here, because a pass may start only
// once its own words are written, and the last word of a burst sets its offsets.
//
// Read schedule: a pass at offset o of a burst whose first word is F starts from
// base word B = F + o/8 and sees the window words B+t .. B+t+WINDOW_WORDS-1 in its
// cycle t. The first WINDOW_WORDS words (the head) are read ahead into the
// correlator's head registers on whichever SRAM the running pass leaves free, and
// each later cycle of the pass reads one body word, so the body reads alternate
// between the SRAMs. Writes take the slots that neither read uses. The next
// burst's head is fetched the same way during the last pass of a burst, so the
// passes run back to back across a burst boundary.
module cse_capbuf #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         prod_valid,
  output logic         prod_ready,
  input  logic [127:0] prod_data,
  input  logic [3:0]   prod_count,
  input  logic         prod_first,
  input  logic         prod_last,
  input  logic [38:0]  prod_desc,

  output logic         run_start,
  output logic [2:0]   run_shift,
  output logic [4:0]   run_lanes,
  output logic [14:0]  run_offset,
  output logic         run_last,
  output logic [15:0]  run_offsets,
  output logic [38:0]  run_desc,
  input  logic         run_allow,
  input  logic         run_allow_first,
  output logic         cap_busy,

  output logic         head_valid,
  output logic [1:0]   head_slot,
  output logic [127:0] head_word,
  output logic         body_valid,
  output logic [127:0] body_word
);

  localparam int WINDOW_WORDS = (LANES + 13) / 8 + 1;
  localparam logic [15:0] FULL_SPAN = 16'(LANES + 256);

  logic       body_go;
  logic [9:0] body_addr;
  logic       head_go;
  logic [9:0] head_ptr;
  logic       write_go;
  logic [9:0] write_ptr;
  logic [9:0] keep_word;

  // Burst table
  logic [2:0]  alloc_ptr;
  logic [2:0]  fill_ptr;
  logic [2:0]  fetch_ptr;
  logic [38:0] burst_desc [4];
  logic [14:0] burst_products [4];
  logic [3:0]  burst_done;
  logic        table_full;

  assign table_full = (alloc_ptr[2] != fetch_ptr[2]) && (alloc_ptr[1:0] == fetch_ptr[1:0]);

  // Write queue, two words. Entry 0 drives the write data of both SRAMs, so a
  // word stays in it until its write is done.
  logic [127:0] queue_data [2];
  logic [3:0]   queue_count [2];
  logic [1:0]   queue_last;
  logic [1:0]   queue_fill;
  logic         take;
  logic         pop;
  logic         queue_load [2];
  logic         write_busy;
  logic         write_skip;
  logic         write_want;
  logic         write_space;

  assign prod_ready = queue_fill != 2'd2 && !table_full;
  assign take       = prod_valid && prod_ready;

  assign queue_load[0] = (take && (queue_fill == 2'd0 || (pop && queue_fill == 2'd1)))
                       || (pop && queue_fill == 2'd2);
  assign queue_load[1] = take && queue_fill == 2'd1 && !pop;

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic         entry_clk;
    logic [127:0] entry_data;
    logic [3:0]   entry_count;
    logic         entry_last;

    cse_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (queue_load[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    // Entry 0 also takes entry 1 when the queue moves up
    always_ff @(posedge entry_clk) begin
      if (e == 0 && queue_fill == 2'd2) begin
        entry_data  <= queue_data[1];
        entry_count <= queue_count[1];
        entry_last  <= queue_last[1];
      end else begin
        entry_data  <= prod_data;
        entry_count <= prod_count;
        entry_last  <= prod_last;
      end
    end

    assign queue_data[e]  = entry_data;
    assign queue_count[e] = entry_count;
    assign queue_last[e]  = entry_last;
  end

  always_ff @(posedge clk) begin
    if (rst)
      queue_fill <= 2'd0;
    else
      queue_fill <= queue_fill + 2'(take) - 2'(pop);
  end

  // Writes, one at a time. An empty last word leaves without a write and only
  // closes its burst. Words from keep_word on, the base word of the latest pass,
  // may still be read, so the ring is full at 512 words past it.
  assign write_space = 10'(write_ptr - keep_word) < 10'd512;
  assign write_skip  = queue_fill != 2'd0 && !write_busy && queue_count[0] == 4'd0;
  assign write_want  = queue_fill != 2'd0 && !write_busy && queue_count[0] != 4'd0
                     && write_space;
  assign write_go    = write_want
                     && !(body_go && body_addr[0] == write_ptr[0])
                     && !(head_go && head_ptr[0] == write_ptr[0]);
  assign pop         = write_busy || write_skip;

  logic write_ptr_clk;

  cse_clock_gate u_write_ptr_gate (
    .clk        (clk),
    .enable     (write_go || rst),
    .test_enable(scan_en),
    .gated_clk  (write_ptr_clk)
  );

  always_ff @(posedge write_ptr_clk) begin
    if (rst)
      write_ptr <= 10'd0;
    else
      write_ptr <= write_ptr + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_busy <= 1'b0;
    else
      write_busy <= write_go;
  end

  // Burst table entries
  for (genvar e = 0; e < 4; e++) begin : g_burst
    logic alloc_here;
    logic fill_here;
    logic desc_clk;
    logic count_clk;

    assign alloc_here = take && prod_first && alloc_ptr[1:0] == 2'(e);
    assign fill_here  = pop && fill_ptr[1:0] == 2'(e);

    cse_clock_gate u_desc_gate (
      .clk        (clk),
      .enable     (alloc_here),
      .test_enable(scan_en),
      .gated_clk  (desc_clk)
    );

    cse_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (alloc_here || fill_here),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    logic [38:0] entry_desc;
    logic [14:0] entry_products;

    always_ff @(posedge desc_clk) begin
      entry_desc <= prod_desc;
    end

    always_ff @(posedge count_clk) begin
      if (fill_here)
        entry_products <= entry_products + 15'(queue_count[0]);
      else
        entry_products <= 15'd0;
    end

    assign burst_desc[e]     = entry_desc;
    assign burst_products[e] = entry_products;

    always_ff @(posedge clk) begin
      if (rst)
        burst_done[e] <= 1'b0;
      else if (fill_here && queue_last[0])
        burst_done[e] <= 1'b1;
      else if (alloc_here)
        burst_done[e] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= 3'd0;
      fill_ptr  <= 3'd0;
    end else begin
      alloc_ptr <= alloc_ptr + 3'(take && prod_first);
      fill_ptr  <= fill_ptr + 3'(pop && queue_last[0]);
    end
  end

  // What is written of the burst of the next pass
  logic        seen_valid;
  logic        seen_done;
  logic [14:0] seen_products;
  logic [15:0] seen_available;
  logic [9:0]  seen_words;
  logic [14:0] fetch_offset;
  logic [15:0] fetch_count;

  assign fetch_count = {1'b0, burst_products[fetch_ptr[1:0]]};

  always_ff @(posedge clk) begin
    seen_valid    <= fetch_ptr != alloc_ptr;
    seen_done     <= burst_done[fetch_ptr[1:0]];
    seen_products <= fetch_count[14:0];
    seen_available <= fetch_count - {1'b0, fetch_offset};
    seen_words    <= 10'((fetch_count + 16'd7) >> 3);
  end

  // Pass sequence
  typedef enum logic [2:0] {
    SETTLE,
    WAIT,
    HEAD,
    DRAIN,
    READY
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [9:0]   fetch_base;
  logic [9:0]   fetch_word;
  logic [1:0]   head_count;
  logic         start_go;
  logic         full_span;
  logic         running;
  logic [4:0]   run_count;
  logic [9:0]   body_ptr;

  assign full_span = seen_available >= FULL_SPAN;
  assign start_go  = fetch_state == READY && !running && run_allow
                   && (fetch_offset != 15'd0 || run_allow_first);
  assign head_go   = fetch_state == HEAD && !(body_go && body_addr[0] == head_ptr[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= SETTLE;
    end else begin
      case (fetch_state)
        // The seen_* registers take a cycle to follow a new position
        SETTLE:
          fetch_state <= WAIT;
        WAIT:
          if (seen_valid && (seen_done || full_span))
            fetch_state <= HEAD;
        HEAD:
          if (head_go && head_count == 2'(WINDOW_WORDS - 1))
            fetch_state <= DRAIN;
        // The last head word is still on its way to the correlator's head
        // registers, so a start waits one more cycle.
        DRAIN:
          fetch_state <= READY;
        READY:
          if (start_go)
            fetch_state <= SETTLE;
        default:
          fetch_state <= SETTLE;
      endcase
    end
  end

  // Position of the next pass
  logic fetch_clk;

  cse_clock_gate u_fetch_gate (
    .clk        (clk),
    .enable     (start_go || rst),
    .test_enable(scan_en),
    .gated_clk  (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetch_ptr    <= 3'd0;
      fetch_offset <= 15'd0;
      fetch_base   <= 10'd0;
      keep_word    <= 10'd0;
    end else begin
      keep_word <= fetch_word;
      if (full_span) begin
        fetch_offset <= fetch_offset + 15'(LANES);
      end else begin
        fetch_ptr    <= fetch_ptr + 3'd1;
        fetch_offset <= 15'd0;
        fetch_base   <= fetch_base + seen_words;
      end
    end
  end

  // Head reads
  logic head_clk;

  cse_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (fetch_state == SETTLE || head_go),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (fetch_state == SETTLE) begin
      fetch_word <= fetch_base + 10'(fetch_offset[14:3]);
      head_ptr   <= fetch_base + 10'(fetch_offset[14:3]);
      head_count <= 2'd0;
    end else begin
      head_ptr   <= head_ptr + 10'd1;
      head_count <= head_count + 2'd1;
    end
  end

  // Body reads, one a cycle for 31 cycles from the start
  assign body_go   = start_go || (running && run_count != 5'd31);
  assign body_addr = start_go ? head_ptr : body_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      running   <= 1'b0;
      run_count <= 5'd0;
    end else if (start_go) begin
      running   <= 1'b1;
      run_count <= 5'd1;
    end else if (running) begin
      running   <= run_count != 5'd31;
      run_count <= run_count + 5'd1;
    end
  end

  logic body_ptr_clk;

  cse_clock_gate u_body_ptr_gate (
    .clk        (clk),
    .enable     (body_go),
    .test_enable(scan_en),
    .gated_clk  (body_ptr_clk)
  );

  always_ff @(posedge body_ptr_clk) begin
    body_ptr <= body_addr + 10'd1;
  end

  // Pass settings, held until the next start
  logic run_clk;

  cse_clock_gate u_run_gate (
    .clk        (clk),
    .enable     (start_go),
    .test_enable(scan_en),
    .gated_clk  (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_shift   <= fetch_offset[2:0];
    run_offset  <= fetch_offset;
    run_desc    <= burst_desc[fetch_ptr[1:0]];
    run_last    <= !full_span;
    run_offsets <= seen_products >= 15'd256 ? 16'(seen_products) - 16'd255 : 16'd0;
    if (full_span)
      run_lanes <= 5'(LANES);
    else if (seen_available < 16'd256)
      run_lanes <= 5'd0;
    else
      run_lanes <= seen_available[4:0] + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      run_start <= 1'b0;
    else
      run_start <= start_go;
  end

  assign cap_busy = fetch_ptr != alloc_ptr || running;

  // SRAM ports
  logic         sram_ce [2];
  logic         sram_we [2];
  logic [7:0]   sram_addr [2];
  logic [127:0] sram_rdata [2];

  for (genvar i = 0; i < 2; i++) begin : g_sram
    logic body_here;
    logic head_here;
    logic write_here;

    assign body_here  = body_go && body_addr[0] == 1'(i);
    assign head_here  = head_go && head_ptr[0] == 1'(i);
    assign write_here = write_go && write_ptr[0] == 1'(i);

    always_ff @(posedge clk) begin
      if (rst) begin
        sram_ce[i] <= 1'b0;
        sram_we[i] <= 1'b0;
      end else begin
        sram_ce[i] <= body_here || head_here || write_here;
        sram_we[i] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (body_here)
        sram_addr[i] <= body_addr[8:1];
      else if (head_here)
        sram_addr[i] <= head_ptr[8:1];
      else
        sram_addr[i] <= write_ptr[8:1];
    end

    cse_sram_256x128 u_ring (
      .clk  (clk),
      .ce   (sram_ce[i]),
      .we   (sram_we[i]),
      .addr (sram_addr[i]),
      .wdata(queue_data[0]),
      .rdata(sram_rdata[i])
    );
  end

  // Read data into the correlator's window and head
  logic       body_read;
  logic       body_read_odd;
  logic       body_due;
  logic       body_due_odd;
  logic       head_read;
  logic       head_read_odd;
  logic [1:0] head_read_slot;
  logic       head_due;
  logic       head_due_odd;
  logic [1:0] head_due_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      body_read  <= 1'b0;
      body_due   <= 1'b0;
      body_valid <= 1'b0;
      head_read  <= 1'b0;
      head_due   <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      body_read  <= body_go;
      body_due   <= body_read;
      body_valid <= body_due;
      head_read  <= head_go;
      head_due   <= head_read;
      head_valid <= head_due;
    end
  end

  always_ff @(posedge clk) begin
    body_read_odd  <= body_addr[0];
    body_due_odd   <= body_read_odd;
    head_read_odd  <= head_ptr[0];
    head_read_slot <= head_count;
    head_due_odd   <= head_read_odd;
    head_due_slot  <= head_read_slot;
    head_slot      <= head_due_slot;
  end

  logic body_word_clk;
  logic head_word_clk;

  cse_clock_gate u_body_word_gate (
    .clk        (clk),
    .enable     (body_due),
    .test_enable(scan_en),
    .gated_clk  (body_word_clk)
  );

  cse_clock_gate u_head_word_gate (
    .clk        (clk),
    .enable     (head_due),
    .test_enable(scan_en),
    .gated_clk  (head_word_clk)
  );

  always_ff @(posedge body_word_clk) begin
    body_word <= body_due_odd ? sram_rdata[1] : sram_rdata[0];
  end

  always_ff @(posedge head_word_clk) begin
    head_word <= head_due_odd ? sram_rdata[1] : sram_rdata[0];
  end

endmodule
