`timescale 1ns/1ps

// Self-checking top-level testbench of ubedal_cse
module ubedal_cse_tb;

  localparam int RING_BITS = 397;
  localparam int RESPONSE_BEATS = 254;
  localparam int CAP_DEPTH = 65536;
  localparam int FFT_DEPTH = 65536;
  localparam int WORD_DEPTH = 2048;
  localparam int BURST_DEPTH = 64;
  localparam int IMAGE_DEPTH = 16;
  localparam int NO_IMAGE = -1;
  localparam int OTHER_IMAGE = -2;
  localparam real RING_NS = 10.0;
  localparam real BOOT_RING_NS = 0.9;
  localparam real FAST_RING_NS = 1.1;
  localparam real SWEEP_RING_NS = 3.0;
  localparam real SHIFT_SWEEP_RING_NS = 0.5;
  localparam real MIN_RESET_NS = 80.0;
  localparam int LATENCY_BOUND = 1000;
  localparam int TRANSFORM_BOUND = 240;
  localparam int PASS_CYCLES = 32;
  localparam int PORT_SLACK = 1000;
  localparam int MAX_FAILURES = 40;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [95:0]  cap_tdata = '0;
  logic [8:0]   cap_tuser = '0;
  logic [2:0]   cap_tid = '0;
  logic         cap_tlast = 1'b0;
  logic         cap_tvalid = 1'b0;
  logic         cap_tready;
  logic [255:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic [29:0]  cand_data;
  logic         cand_valid;
  logic         cand_ready = 1'b0;
  logic [127:0] fft_data = '0;
  logic [1:0]   fft_tag = '0;
  logic         fft_last = 1'b0;
  logic         fft_valid = 1'b0;
  logic         fft_ready;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic         ring_si = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_so;
  logic         ring_busy;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ubedal_cse dut (.*);

  // Failures and end of run
  int failures = 0;
  string test_name = "";
  bit trace = 0;

  task automatic fail(input string message);
    failures++;
    $error("%s", message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic finish_run();
    if (flags_read > 0)
      $display("saturated read in %0d captures: %0d set, %0d with a clamp in the capture's window", flags_read,
               flags_set, flags_either);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Clocks
  real core_period_ns = 0.741;
  real ring_period_ns = RING_NS;
  realtime last_core_rise = 0.0;
  realtime last_ring_rise = 0.0;
  int core_cycle = 0;

  initial begin
    real high_ns;
    real low_ns;

    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.741;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    low_ns = core_period_ns - high_ns;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // The ring clock starts off the core clock's phase and may change its period between runs' steps.
  initial begin
    #(0.123);
    forever begin
      #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    last_core_rise = $realtime;
  end

  always @(posedge clk_ring) begin
    last_ring_rise = $realtime;
  end

  // Watchdog
  int cycle_limit = 200000;

  always @(posedge clk_core) begin
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d clk_core cycles without finishing test %s", core_cycle, test_name));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Test data
  string case_root = "tests/cases";
  logic [31:0]  meta_mem [0:3+4*BURST_DEPTH-1];
  logic [399:0] cfg_mem [0:IMAGE_DEPTH-1];
  logic [71:0]  ref_mem [0:127];
  logic [111:0] cap_mem [0:CAP_DEPTH-1];
  logic [31:0]  req_mem [0:WORD_DEPTH-1];
  logic [127:0] fft_mem [0:FFT_DEPTH-1];
  logic [63:0]  res_mem [0:WORD_DEPTH-1];

  int burst_count = 0;
  int image_count = 0;
  int ref_count = 0;
  int burst_beats [BURST_DEPTH];
  int burst_reqs [BURST_DEPTH];
  int burst_words [BURST_DEPTH];
  int burst_image [BURST_DEPTH];
  int effective_image [BURST_DEPTH];
  int beat_base [BURST_DEPTH];
  int req_base [BURST_DEPTH];
  int word_base [BURST_DEPTH];
  int burst_first_beat [BURST_DEPTH];
  int burst_first_request [BURST_DEPTH];

  logic [63:0] ref_word [0:127];
  bit ref_known [0:127];

  function automatic bit file_readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    string names [7];
    int total_beats;
    int total_reqs;
    int total_words;
    int last_image;

    dir = {case_root, "/", name, "/"};
    names = '{"meta.hex", "cfg.hex", "ref.hex", "cap.hex", "req.hex", "fft.hex", "res.hex"};
    foreach (names[i]) begin
      if (!file_readable({dir, names[i]})) begin
        fail($sformatf("case file %s%s cannot be read", dir, names[i]));
        finish_run();
      end
    end

    // Fill with markers so that a short file shows
    foreach (meta_mem[i])
      meta_mem[i] = '1;
    for (int i = 0; i < CAP_DEPTH; i++) begin
      cap_mem[i] = '1;
      beat_due[i] = 0;
    end
    for (int i = 0; i < FFT_DEPTH; i++)
      fft_mem[i] = '1;
    foreach (req_mem[i])
      req_mem[i] = '1;
    foreach (res_mem[i])
      res_mem[i] = '1;
    foreach (cfg_mem[i])
      cfg_mem[i] = '1;
    foreach (ref_mem[i])
      ref_mem[i] = '1;

    $readmemh({dir, "meta.hex"}, meta_mem);
    $readmemh({dir, "cfg.hex"}, cfg_mem);
    $readmemh({dir, "ref.hex"}, ref_mem);
    $readmemh({dir, "cap.hex"}, cap_mem);
    $readmemh({dir, "req.hex"}, req_mem);
    $readmemh({dir, "fft.hex"}, fft_mem);
    $readmemh({dir, "res.hex"}, res_mem);

    // Layout
    burst_count = meta_mem[0];
    image_count = meta_mem[1];
    ref_count = meta_mem[2];
    if (burst_count < 1 || burst_count > BURST_DEPTH || image_count > IMAGE_DEPTH || ref_count > 128) begin
      fail($sformatf("case %s: meta.hex gives %0d bursts, %0d images, %0d reference words", name,
                     burst_count, image_count, ref_count));
      finish_run();
    end

    total_beats = 0;
    total_reqs = 0;
    total_words = 0;
    last_image = NO_IMAGE;
    for (int b = 0; b < burst_count; b++) begin
      burst_beats[b] = meta_mem[3 + 4 * b];
      burst_reqs[b] = meta_mem[4 + 4 * b];
      burst_words[b] = meta_mem[5 + 4 * b];
      burst_image[b] = (meta_mem[6 + 4 * b] == 32'hffffffff) ? NO_IMAGE : int'(meta_mem[6 + 4 * b]);
      if (burst_image[b] != NO_IMAGE)
        last_image = burst_image[b];
      effective_image[b] = last_image;
      burst_first_beat[b] = -1;
      burst_first_request[b] = -1;
      beat_base[b] = total_beats;
      req_base[b] = total_reqs;
      word_base[b] = total_words;
      total_beats += burst_beats[b];
      total_reqs += burst_reqs[b];
      total_words += burst_words[b];
      if (burst_beats[b] < 1 || burst_words[b] != burst_reqs[b] + 1 || burst_image[b] >= image_count)
        fail($sformatf("case %s: burst %0d has a bad meta.hex entry", name, b));
    end

    if (total_beats > CAP_DEPTH || total_reqs * RESPONSE_BEATS > FFT_DEPTH || total_words > WORD_DEPTH) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_run();
    end

    // Line counts against meta.hex
    if (&cap_mem[total_beats - 1] || (total_beats < CAP_DEPTH && !(&cap_mem[total_beats])))
      fail($sformatf("case %s: cap.hex does not hold %0d beats", name, total_beats));
    if (total_reqs > 0 && (&req_mem[total_reqs - 1] || !(&req_mem[total_reqs])))
      fail($sformatf("case %s: req.hex does not hold %0d requests", name, total_reqs));
    if (total_reqs > 0 && (&fft_mem[total_reqs * RESPONSE_BEATS - 1]
                           || (total_reqs * RESPONSE_BEATS < FFT_DEPTH && !(&fft_mem[total_reqs * RESPONSE_BEATS]))))
      fail($sformatf("case %s: fft.hex does not hold %0d responses", name, total_reqs));
    if (&res_mem[total_words - 1] || !(&res_mem[total_words]))
      fail($sformatf("case %s: res.hex does not hold %0d words", name, total_words));
    if (image_count > 0 && &cfg_mem[image_count - 1])
      fail($sformatf("case %s: cfg.hex does not hold %0d images", name, image_count));
    if (ref_count > 0 && &ref_mem[ref_count - 1])
      fail($sformatf("case %s: ref.hex does not hold %0d words", name, ref_count));
    for (int i = 0; i < image_count; i++) begin
      if (cfg_mem[i][325])
        fail($sformatf("case %s: image %0d has the reference write bit set", name, i));
    end

    foreach (ref_known[a])
      ref_known[a] = 0;
    for (int i = 0; i < ref_count; i++) begin
      ref_word[ref_mem[i][70:64]] = ref_mem[i][63:0];
      ref_known[ref_mem[i][70:64]] = 1;
    end
  endtask

  // Engine state seen from the ports
  int core_generation = 0;
  int exp_req[$];
  int exp_res[$];
  int latency_start[$];
  int open_bursts = 0;
  int closed_since_reset = 0;
  bit flush_requested = 0;
  bit flush_answered = 0;
  bit [1:0] slot_busy = '0;
  bit next_slot = 0;
  int beats_since_release = 0;
  int live_beats_since_release = 0;
  int flush_beats_since_release = 0;
  int candidates_since_reset = 0;
  int applied_image = NO_IMAGE;
  int preshifted_image = NO_IMAGE;
  bit preshift_running = 0;
  bit armed = 0;

  // Called at the time rst_core_n falls: all in flight is lost.
  task automatic core_reset_begin();
    core_generation++;
    exp_req.delete();
    exp_res.delete();
    latency_start.delete();
    open_bursts = 0;
    closed_since_reset = 0;
    flush_requested = 0;
    flush_answered = 0;
    slot_busy = '0;
    next_slot = 0;
    beats_since_release = 0;
    live_beats_since_release = 0;
    flush_beats_since_release = 0;
    candidates_since_reset = 0;
    applied_image = NO_IMAGE;
  endtask

  task automatic open_burst(input int b);
    for (int i = 0; i < burst_reqs[b]; i++)
      exp_req.push_back(req_base[b] + i);
    for (int i = 0; i < burst_words[b]; i++)
      exp_res.push_back(word_base[b] + i);
    open_bursts++;
  endtask

  // Pass-through: random data every cycle, output checked against the input two cycles earlier
  logic [255:0] pt_history_data [0:2];
  logic         pt_history_valid [0:2];
  int pt_cycles = 0;
  int pt_checked = 0;

  always @(posedge clk_core) begin
    logic [255:0] next_data;

    if (pt_cycles >= 3) begin
      if (pt_out_data !== pt_history_data[2] || pt_out_valid !== pt_history_valid[2])
        fail($sformatf("pass-through: output %h/%b, input two cycles earlier %h/%b", pt_out_data,
                       pt_out_valid, pt_history_data[2], pt_history_valid[2]));
      pt_checked++;
    end

    for (int w = 0; w < 8; w++)
      next_data[32 * w +: 32] = $urandom;
    pt_history_data[2] = pt_history_data[1];
    pt_history_valid[2] = pt_history_valid[1];
    pt_history_data[1] = pt_history_data[0];
    pt_history_valid[1] = pt_history_valid[0];
    pt_history_data[0] = next_data;
    pt_history_valid[0] = $urandom_range(1) != 0;
    pt_in_data <= pt_history_data[0];
    pt_in_valid <= pt_history_valid[0];
    pt_cycles++;
  end

  // Capture source
  typedef struct {
    int burst;
    int first;
  } segment_t;

  segment_t segments[$];
  bit src_active = 0;
  bit src_presenting = 0;
  int src_burst = 0;
  int src_beat = 0;
  int src_gap = 0;
  int src_mode = 0;
  bit src_alternate = 0;
  int segments_done = 0;
  int last_cap_transfer = 0;

  // Earliest cycle in which a beat may be presented, for beats timed by a run
  int beat_due [CAP_DEPTH];

  localparam int SOURCE_FULL = 0;
  localparam int SOURCE_RATE25 = 1;
  localparam int SOURCE_RANDOM = 2;

  function automatic int source_gap();
    if (src_mode == SOURCE_RATE25) begin
      src_alternate = !src_alternate;
      return src_alternate ? 1 : 2;
    end
    if (src_mode == SOURCE_RANDOM)
      return ($urandom_range(3) == 0) ? $urandom_range(1, 6) : 0;
    return 0;
  endfunction

  always @(posedge clk_core) begin
    logic [111:0] beat;

    if (cap_tvalid && cap_tready === 1'b1) begin
      if (src_beat == 0 && rst_core_n) begin
        if (open_bursts >= 4)
          fail($sformatf("capture: first beat of burst %0d taken with four bursts in the engine", src_burst));
        open_burst(src_burst);
        burst_first_beat[src_burst] = core_cycle;
      end
      src_beat++;
      src_presenting = 0;
      last_cap_transfer = core_cycle;
      if (src_beat == burst_beats[src_burst]) begin
        src_active = 0;
        segments_done++;
      end
      src_gap = source_gap();
    end

    if (!src_presenting) begin
      if (!src_active && segments.size() > 0) begin
        segment_t segment;
        segment = segments.pop_front();
        src_burst = segment.burst;
        src_beat = segment.first;
        src_active = 1;
      end
      if (src_active && src_gap == 0 && core_cycle >= beat_due[beat_base[src_burst] + src_beat]) begin
        beat = cap_mem[beat_base[src_burst] + src_beat];
        cap_tdata <= beat[95:0];
        cap_tlast <= beat[96];
        cap_tid <= beat[99:97];
        cap_tuser <= beat[108:100];
        cap_tvalid <= 1'b1;
        src_presenting = 1;
      end else begin
        cap_tdata <= {$urandom, $urandom, $urandom};
        cap_tuser <= 9'($urandom);
        cap_tid <= 3'($urandom);
        cap_tlast <= 1'($urandom);
        cap_tvalid <= 1'b0;
        if (src_gap > 0)
          src_gap--;
      end
    end
  end

  function automatic bit source_idle();
    return !src_active && segments.size() == 0;
  endfunction

  // Returns when the source has sent everything or has had no transfer for the given cycles.
  task automatic wait_source_stuck(input int quiet, input int limit);
    int start;
    start = core_cycle;
    forever begin
      if (source_idle())
        break;
      if (core_cycle - start > quiet && core_cycle - last_cap_transfer > quiet)
        break;
      if (core_cycle - start > limit) begin
        fail("capture source neither finished nor blocked");
        finish_run();
      end
      core_wait(1);
    end
  endtask

  // Candidate sink and FFT
  typedef struct {
    int kind;
    logic [1:0] tag;
    int index;
    int generation;
    int beats;
  } job_t;

  localparam int JOB_CANDIDATE = 0;
  localparam int JOB_FLUSH = 1;
  localparam int JOB_UNSOLICITED = 2;
  localparam int JOB_STRAY = 3;

  job_t jobs[$];
  job_t fft_job;
  bit fft_active = 0;
  bit fft_presenting = 0;
  int fft_beat = 0;
  int fft_wait = 0;
  int fft_latency_min = 1;
  int fft_latency_max = 3;
  int fft_gap_percent = 0;
  int flush_delay = 0;
  int cand_ready_percent = 100;
  bit cand_hold = 0;
  bit fft_one_request = 0;
  int requests_taken = 0;
  int last_request = 0;
  bit cand_pending = 0;
  logic [29:0] cand_pending_data;
  bit cand_pending_pin = 0;

  // Beats of another tag put in before beat stray_beat of the response to request stray_index
  int stray_index = -1;
  int stray_beat = 0;
  int stray_count = 0;
  logic [1:0] stray_tag = 2'b11;
  bit stray_last = 0;
  bit stray_presenting = 0;

  // Responses cut short, by request index, and the result words that they leave undefined
  int short_beats[int];
  bit loose_word[int];

  function automatic bit job_live(input job_t job);
    return job.kind == JOB_CANDIDATE && job.generation == core_generation;
  endfunction

  task automatic take_request(input logic [29:0] data, input bit pin_high);
    job_t job;

    job.tag = data[29:28];
    job.index = -1;
    job.beats = (data[29:28] == 2'b10) ? 1 : RESPONSE_BEATS;
    job.kind = (data[29:28] == 2'b10) ? JOB_FLUSH : JOB_CANDIDATE;
    job.generation = pin_high ? core_generation : -1;
    if (trace)
      $display("%t request %h%s", $realtime, data, pin_high ? "" : " (reset)");

    if (pin_high) begin
      if (data[29:28] == 2'b10) begin
        if (data[27:0] != 0)
          fail($sformatf("flush request %h carries nonzero bits", data));
        if (flush_requested)
          fail("second flush request without a core reset");
        flush_requested = 1;
      end else if (data[29:28] == 2'b11) begin
        fail($sformatf("request %h has the reserved tag 11", data));
      end else begin
        if (!flush_requested || !flush_answered)
          fail($sformatf("candidate request %h before the flush response", data));
        if (data[28] != next_slot)
          fail($sformatf("candidate request %h in slot %0d, slot %0d is next", data, data[28], next_slot));
        if (slot_busy[data[28]])
          fail($sformatf("candidate request %h reuses slot %0d before its response", data, data[28]));
        slot_busy[data[28]] = 1'b1;
        next_slot = !data[28];
        if (exp_req.size() == 0) begin
          fail($sformatf("unexpected candidate request %h", data));
        end else begin
          job.index = exp_req.pop_front();
          for (int b = 0; b < burst_count; b++) begin
            if (job.index == req_base[b] && burst_reqs[b] > 0)
              burst_first_request[b] = core_cycle;
          end
          if (short_beats.exists(job.index))
            job.beats = short_beats[job.index];
          if (data[27:0] !== req_mem[job.index][27:0])
            fail($sformatf("candidate request %0d: got %h, expected %h (bits 27:0)", job.index, data,
                           req_mem[job.index][29:0]));
        end
        requests_taken++;
        candidates_since_reset++;
        last_request = core_cycle;
      end
    end
    jobs.push_back(job);
  endtask

  always @(posedge clk_core) begin
    // requests
    if (cand_pending && cand_pending_pin && rst_core_n) begin
      if (cand_valid !== 1'b1)
        fail("cand_valid withdrawn before the transfer");
      else if (cand_data !== cand_pending_data)
        fail($sformatf("cand_data changed from %h to %h before the transfer", cand_pending_data, cand_data));
    end
    if (cand_valid === 1'b1 && cand_ready) begin
      take_request(cand_data, rst_core_n);
      cand_pending = 0;
    end else begin
      cand_pending = (cand_valid === 1'b1);
    end
    cand_pending_data = cand_data;
    cand_pending_pin = rst_core_n;
    cand_ready <= !cand_hold && !(fft_one_request && !fft_idle()) && ($urandom_range(99) < cand_ready_percent);

    // responses
    if (fft_valid && fft_ready === 1'b1) begin
      if (rst_core_n) begin
        beats_since_release++;
        if (job_live(fft_job) && !stray_presenting)
          live_beats_since_release++;
        if (fft_tag == 2'b10) begin
          flush_beats_since_release++;
          flush_answered = 1;
        end
      end
      if (stray_presenting)
        stray_count--;
      else
        fft_beat++;
      stray_presenting = 0;
      fft_presenting = 0;
      if (fft_beat == fft_job.beats) begin
        fft_active = 0;
        if (trace)
          $display("%t response %0d done, tag %b, %0d beats%s", $realtime, fft_job.index, fft_job.tag, fft_job.beats,
                   job_live(fft_job) ? "" : " (not awaited)");
        if (job_live(fft_job)) begin
          latency_start.push_back(core_cycle);
          slot_busy[fft_job.tag[0]] = 1'b0;
        end
      end
      fft_wait = ($urandom_range(99) < fft_gap_percent) ? $urandom_range(1, 3) : 0;
    end else if (fft_valid && fft_beat > 0 && job_live(fft_job) && rst_core_n && fft_ready !== 1'b1) begin
      fail($sformatf("fft_ready low at beat %0d of a candidate response", fft_beat));
    end

    if (!fft_presenting) begin
      if (!fft_active && jobs.size() > 0) begin
        fft_job = jobs.pop_front();
        fft_active = 1;
        fft_beat = 0;
        fft_wait = $urandom_range(fft_latency_min, fft_latency_max);
        if (fft_job.kind == JOB_FLUSH)
          fft_wait += flush_delay;
      end
      if (fft_active && fft_wait == 0) begin
        stray_presenting = job_live(fft_job) && fft_job.index == stray_index && fft_beat == stray_beat
                           && stray_count > 0;
        if (fft_job.kind == JOB_CANDIDATE && fft_job.index >= 0 && !stray_presenting)
          fft_data <= fft_mem[fft_job.index * RESPONSE_BEATS + fft_beat];
        else
          fft_data <= {$urandom, $urandom, $urandom, $urandom};
        fft_tag <= stray_presenting ? stray_tag : fft_job.tag;
        fft_last <= stray_presenting ? stray_last : fft_beat == fft_job.beats - 1 && fft_job.kind != JOB_STRAY;
        fft_valid <= 1'b1;
        fft_presenting = 1;
      end else begin
        fft_data <= {$urandom, $urandom, $urandom, $urandom};
        fft_tag <= 2'($urandom);
        fft_last <= 1'($urandom);
        fft_valid <= 1'b0;
        if (fft_wait > 0)
          fft_wait--;
      end
    end
  end

  // An answer that no request asked for. A stray one has fft_last low on every beat.
  task automatic inject_response(input logic [1:0] tag, input int beats, input bit stray = 0);
    job_t job;
    job.kind = stray ? JOB_STRAY : JOB_UNSOLICITED;
    job.tag = tag;
    job.index = -1;
    job.generation = -1;
    job.beats = beats;
    jobs.push_back(job);
  endtask

  // Returns once no candidate request has been taken for the given cycles.
  task automatic wait_requests_stalled(input int quiet, input int limit);
    int start;
    start = core_cycle;
    while (core_cycle - last_request <= quiet) begin
      if (core_cycle - start > limit) begin
        fail("candidate requests went on while the results were held");
        finish_run();
      end
      core_wait(1);
    end
  endtask

  function automatic bit fft_idle();
    return !fft_active && jobs.size() == 0;
  endfunction

  // Result sink
  int res_ready_percent = 100;
  bit res_hold = 0;
  bit latency_bound_on = 1;
  bit res_pending = 0;
  logic [63:0] res_pending_data;
  bit res_pending_pin = 0;
  int latency_worst = 0;
  logic [63:0] latency_worst_word = '0;
  int latency_count = 0;
  int results_seen = 0;

  task automatic check_word(input logic [63:0] word);
    int index;

    if (trace)
      $display("%t result %h", $realtime, word);
    if (exp_res.size() == 0) begin
      fail($sformatf("unexpected result word %h", word));
      return;
    end
    index = exp_res.pop_front();
    if (loose_word.exists(index)) begin
      if (word[63])
        fail($sformatf("result word %0d: got the closing word %h after a short response", index, word));
    end else if (word !== res_mem[index]) begin
      fail($sformatf("result word %0d: got %h, expected %h", index, word, res_mem[index]));
    end
    if (res_mem[index][63]) begin
      closed_since_reset++;
      open_bursts--;
    end else begin
      results_seen++;
    end
  endtask

  always @(posedge clk_core) begin
    int latency;

    if (res_pending && res_pending_pin && rst_core_n) begin
      if (res_valid !== 1'b1)
        fail("res_valid withdrawn before the transfer");
      else if (res_data !== res_pending_data)
        fail($sformatf("res_data changed from %h to %h before the transfer", res_pending_data, res_data));
    end

    // Latency counts from the cycle that takes a response's last beat to the first cycle that its
    // result word is presented.
    if (res_valid === 1'b1 && !res_pending && rst_core_n && res_data[63] == 1'b0) begin
      if (latency_start.size() == 0) begin
        fail($sformatf("result %h presented before its response ended", res_data));
      end else begin
        latency = core_cycle - latency_start.pop_front();
        latency_count++;
        if (latency > latency_worst) begin
          latency_worst = latency;
          latency_worst_word = res_data;
        end
        if (latency_bound_on && latency > LATENCY_BOUND)
          fail($sformatf("result %h presented %0d cycles after its last FFT beat", res_data, latency));
      end
    end

    if (res_valid === 1'b1 && res_ready) begin
      if (rst_core_n)
        check_word(res_data);
      res_pending = 0;
    end else begin
      res_pending = (res_valid === 1'b1);
    end
    res_pending_data = res_data;
    res_pending_pin = rst_core_n;
    res_ready <= !res_hold && ($urandom_range(99) < res_ready_percent);
  end

  // Pass and transform timing of our own. The RTL build of the bench script binds
  // tb/cse_tb_probes.sv, which sets probes_bound and drives probe_strobes from the design's internal
  // strobes. Sign-off and netlist builds have no probes, so they print the status registers' figures.
  bit probes_bound = 1'b0;
  logic [4:0] probe_strobes;

  int probe_passes = 0;
  int probe_first_pass = 0;
  int probe_last_pass = 0;
  int probe_gap_min = 0;
  int probe_gap_max = 0;
  int probe_read_cycle[$];
  int probe_transforms = 0;
  int probe_transform_max = 0;
  bit probe_writing = 0;
  bit probe_reading = 0;

  // The probes' counts at the last status freeze, as the status fields must show them
  bit frozen_seen = 0;
  int frozen_passes = 0;
  int frozen_first_pass = 0;
  int frozen_last_pass = 0;
  int frozen_transform_max = 0;

  always @(posedge clk_core) begin
    int gap;
    int length;

    if (probes_bound && probe_strobes[0] === 1'b1) begin
      probe_passes = 0;
      probe_read_cycle.delete();
      probe_transform_max = 0;
      probe_writing = 0;
      probe_reading = 0;
    end else if (probes_bound) begin
      // A capture freezes the counters as they stand before this edge. transform_max takes a
      // transform two cycles after its last write, and the probe sees that write end one cycle
      // late, so the two agree here too.
      if (probe_strobes[4] === 1'b1) begin
        frozen_seen = 1;
        frozen_passes = probe_passes;
        frozen_first_pass = probe_first_pass;
        frozen_last_pass = probe_last_pass;
        frozen_transform_max = probe_transform_max;
      end

      if (probe_strobes[1] === 1'b1) begin
        if (probe_passes == 0) begin
          probe_first_pass = core_cycle;
        end else begin
          gap = core_cycle - probe_last_pass;
          if (gap < PASS_CYCLES)
            fail($sformatf("pass started %0d cycles after the previous one", gap));
          if (probe_passes == 1 || gap < probe_gap_min)
            probe_gap_min = gap;
          if (probe_passes == 1 || gap > probe_gap_max)
            probe_gap_max = gap;
        end
        probe_last_pass = core_cycle;
        probe_passes++;
      end

      if (probe_strobes[2] === 1'b1 && !probe_reading)
        probe_read_cycle.push_back(core_cycle);
      probe_reading = probe_strobes[2] === 1'b1;

      if (probe_strobes[3] !== 1'b1 && probe_writing) begin
        if (probe_read_cycle.size() == 0) begin
          fail("transform wrote its last outputs without a first read");
        end else begin
          length = core_cycle - probe_read_cycle.pop_front();
          probe_transforms++;
          if (length > probe_transform_max)
            probe_transform_max = length;
          if (length > TRANSFORM_BOUND)
            fail($sformatf("transform of %0d cycles, first read to last write", length));
        end
      end
      probe_writing = probe_strobes[3] === 1'b1;
    end
  end

  // Starts of ring operations in the core, by edge, and whether each was a capture. The start
  // strobe comes from tb/cse_tb_start_probe.sv, which only the bench script's RTL build compiles.
  bit start_probe_bound = 1'b0;
  logic start_strobe;
  int probe_start_cycles[$];
  bit probe_start_captures[$];

  always @(posedge clk_core) begin
    if (start_probe_bound && start_strobe === 1'b1) begin
      probe_start_cycles.push_back(core_cycle);
      probe_start_captures.push_back(probes_bound && probe_strobes[4] === 1'b1);
    end
  end

  // Port rules around core resets, and no unknowns once the bench is armed
  int core_low_edges = 0;
  int core_high_edges = 100;
  bit ready_seen = 1;
  bit cap_transfer_before = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      ready_seen = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 100)
        core_high_edges++;
    end

    // Transfers may still happen in the first three cycles after the pin falls.
    if (core_low_edges >= 5) begin
      if (cap_tready !== 1'b0 || fft_ready !== 1'b0 || cand_valid !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("core reset: cap_tready %b fft_ready %b cand_valid %b res_valid %b, all must be low",
                       cap_tready, fft_ready, cand_valid, res_valid));
    end

    // cap_tready must come up within four cycles of the release
    if (rst_core_n && core_high_edges <= 5 && cap_tready === 1'b1)
      ready_seen = 1;
    if (armed && rst_core_n && core_high_edges == 5 && !ready_seen)
      fail("cap_tready still low four cycles after rst_core_n rose");

    if (cap_transfer_before && cap_tready !== 1'b0)
      fail("cap_tready high in the cycle after a capture transfer");
    cap_transfer_before = cap_tvalid && cap_tready === 1'b1;

    if (armed) begin
      if ($isunknown({cap_tready, fft_ready, cand_valid, res_valid, pt_out_valid}))
        fail($sformatf("unknown control output: cap_tready %b fft_ready %b cand_valid %b res_valid %b pt_out_valid %b",
                       cap_tready, fft_ready, cand_valid, res_valid, pt_out_valid));
      if (cand_valid === 1'b1 && $isunknown(cand_data))
        fail($sformatf("unknown bits in cand_data %h", cand_data));
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail($sformatf("unknown bits in res_data %h", res_data));
    end
  end

  // ring_busy must be high once three ring cycles have passed since either reset pin fell. With the
  // ring clock faster than its 10 ns, the core's own three-cycle synchronizer is allowed on top.
  int ring_core_low_edges = 0;
  int ring_ring_low_edges = 0;
  realtime core_pin_fall = 0.0;

  always @(posedge clk_ring) begin
    if (rst_core_n)
      ring_core_low_edges = 0;
    else if (ring_period_ns >= RING_NS || $realtime - core_pin_fall > 4 * core_period_ns)
      ring_core_low_edges++;
    ring_ring_low_edges = rst_ring_n ? 0 : ring_ring_low_edges + 1;
    if ((ring_core_low_edges >= 5 || ring_ring_low_edges >= 5) && ring_busy !== 1'b1)
      fail($sformatf("ring_busy %b while a reset pin has been low for %0d and %0d ring edges", ring_busy,
                     ring_core_low_edges, ring_ring_low_edges));
    if (armed && $isunknown({ring_busy, ring_so}))
      fail($sformatf("unknown ring output: ring_busy %b ring_so %b", ring_busy, ring_so));
  end

  // Saturation flag (image bit 86) from the ports. Every accepted beat of a burst is multiplied
  // out here, and every capture that is shifted out as far as bit 86 is checked against the
  // clamps noted since the previous capture. Without the probes, the capture's clk_core edge is
  // known only to a window, so a clamp in that window may go to either capture, but to one only.

  // Ingest arithmetic of one product part
  function automatic bit part_clamps(input longint value, input int shift);
    longint magnitude;
    longint rounded;
    magnitude = (value < 0) ? -value : value;
    rounded = (shift == 0) ? magnitude : (magnitude + (longint'(1) << (shift - 1))) >> shift;
    return (value < 0) ? rounded > 128 : rounded > 127;
  endfunction

  function automatic longint sample_part(input logic [95:0] data, input int antenna, input bit quadrature);
    logic [11:0] field;
    field = data[24 * antenna + 12 * quadrature +: 12];
    return longint'($signed(field));
  endfunction

  // r1 * conj(r0), summed over the antennas
  task automatic product_parts(input logic [95:0] r0, input logic [95:0] r1, output longint re, output longint im);
    longint i0;
    longint q0;
    longint i1;
    longint q1;
    re = 0;
    im = 0;
    for (int a = 0; a < 4; a++) begin
      i0 = sample_part(r0, a, 0);
      q0 = sample_part(r0, a, 1);
      i1 = sample_part(r1, a, 0);
      q1 = sample_part(r1, a, 1);
      re += i1 * i0 + q1 * q0;
      im += q1 * i0 - i1 * q0;
    end
  endtask

  // Settings as the ports set them, from a copy of the chain
  logic [RING_BITS-1:0] shadow_chain = '0;
  logic [RING_BITS-1:0] shadow_known = '1;
  logic [228:0] model_settings = '0;
  bit model_settings_known = 1;
  bit update_running = 0;
  bit update_cut = 0;
  logic [RING_BITS-1:0] update_chain;
  logic [RING_BITS-1:0] update_known;

  function automatic int settings_shift(input logic [228:0] settings, input int context_id);
    return int'(settings[28 * context_id +: 5]);
  endfunction

  // An update cut by a reset may or may not have been applied; a core reset then also leaves
  // either the settings as reset or the new ones.
  task automatic update_done();
    logic [228:0] settings;
    bit known;

    update_running = 0;
    if (update_known[325] !== 1'b1) begin
      model_settings_known = 0;
      return;
    end
    if (update_chain[325])
      return;
    settings = update_chain[324:96];
    known = &update_known[324:96];
    if (!update_cut) begin
      model_settings = settings;
      model_settings_known = known;
    end else if (!(known && model_settings_known && settings == model_settings)) begin
      model_settings_known = 0;
    end
  endtask

  // Clamps by the clk_core edge that notes them, core resets by their first edge with the pin
  // low and the first with it high again (-1 while low)
  typedef struct {
    int cycle;
    bit maybe;
  } clamp_t;

  clamp_t clamps[$];
  int reset_low[$];
  int reset_high[$];
  bit core_low = 0;
  bit model_in_burst = 0;
  int model_sample = 0;
  logic [95:0] model_previous;
  int burst_shift [2];
  bit burst_shift_known = 0;
  int last_clamp_cycle = -1;
  int model_cycle = 0;
  realtime model_cycle_time = 0.0;
  int freeze_cycles[$];

  // A part clamps for sure if it does at every shift that the burst may have taken.
  task automatic note_part(input int cycle, input longint value);
    bit first;
    bit second;

    if (!burst_shift_known) begin
      if (part_clamps(value, 0))
        clamps.push_back('{cycle, 1'b1});
      return;
    end
    first = part_clamps(value, burst_shift[0]);
    second = part_clamps(value, burst_shift[1]);
    if (first || second) begin
      clamps.push_back('{cycle, !(first && second)});
      last_clamp_cycle = cycle;
    end
  endtask

  // Capture on the ring: 0 none, 1 running, 2 loaded in the chain, 3 cut by a ring reset
  int capture_state = 0;
  realtime capture_start = 0.0;
  int capture_first = 0;
  int capture_low = 0;
  int capture_high = 0;
  realtime capture_high_time = 0.0;
  bit capture_core_cut = 0;
  bit capture_reset_at_start = 0;
  int capture_freeze = -1;
  int read_count = 0;
  bit read_pending = 0;
  int read_after[$];
  int read_cycles[$];
  int flag_after[$] = '{0};
  realtime ring_pin_fall = 0.0;
  int flags_read = 0;
  int flags_set = 0;
  int flags_either = 0;
  int last_flag_outcomes = 0;

  always @(negedge rst_ring_n) begin
    ring_pin_fall = $realtime;
  end

  always @(posedge clk_core) begin
    longint re;
    longint im;

    model_cycle = core_cycle;
    model_cycle_time = $realtime;
    if (probes_bound && probe_strobes[4] === 1'b1)
      freeze_cycles.push_back(core_cycle);

    if (rst_core_n !== 1'b1) begin
      if (!core_low) begin
        reset_low.push_back(core_cycle);
        reset_high.push_back(-1);
      end
      core_low = 1;
      model_in_burst = 0;
      model_settings = '0;
      model_settings_known = 1;
      if (update_running)
        update_cut = 1;
      if (capture_state == 1)
        capture_core_cut = 1;
    end else begin
      if (core_low)
        reset_high[reset_high.size() - 1] = core_cycle;
      core_low = 0;

      // Products of each burst's samples 0 to 32,767; beats outside a burst are dropped.
      if (cap_tvalid === 1'b1 && cap_tready === 1'b1) begin
        if (!model_in_burst) begin
          if (cap_tuser[0]) begin
            model_in_burst = !cap_tlast;
            model_sample = 0;
            model_previous = cap_tdata;
            burst_shift_known = model_settings_known;
            burst_shift[0] = settings_shift(model_settings, int'(cap_tid));
            burst_shift[1] = burst_shift[0];

            // An update in progress at the first beat may or may not apply to the burst.
            if (update_running) begin
              if (update_known[325] !== 1'b1 || update_cut)
                burst_shift_known = 0;
              else if (!update_chain[325] && !(&update_known[324:96]))
                burst_shift_known = 0;
              else if (!update_chain[325])
                burst_shift[1] = settings_shift(update_chain[324:96], int'(cap_tid));
            end
          end
        end else begin
          model_sample++;
          if (model_sample < 32768) begin
            product_parts(model_previous, cap_tdata, re, im);
            note_part(core_cycle + 8, re);
            note_part(core_cycle + 9, im);
          end
          model_previous = cap_tdata;
          if (cap_tlast)
            model_in_burst = 0;
        end
      end
    end
  end

  // Outcomes of a capture at edge 'at' after one at edge 'after': bit 0 set if it may read 0,
  // bit 1 if it may read 1. A core reset clears the flag from its fifth edge on; a capture in
  // the edges before that may still see the clamps before the reset.
  function automatic int flag_outcomes(input int after, input int at);
    bit sure;
    bit maybe;
    int cut;
    int t;

    sure = 0;
    maybe = 0;
    foreach (clamps[i]) begin
      t = clamps[i].cycle;
      if (t < after || t >= at)
        continue;
      cut = 0;
      foreach (reset_low[r]) begin
        if (reset_high[r] >= 0 && t >= reset_high[r])
          continue;
        if (at > reset_low[r] + 5)
          cut = 2;
        else if (at > reset_low[r] && cut == 0)
          cut = 1;
      end
      if (cut == 2)
        continue;
      if (cut == 1 || clamps[i].maybe)
        maybe = 1;
      else
        sure = 1;
    end
    if (sure)
      return 2;
    if (maybe)
      return 3;
    return 1;
  endfunction

  function automatic string cycle_list(input int cycles[$]);
    string text;
    int first;
    int last;

    if (cycles.size() == 0)
      return "none";
    first = cycles[0];
    last = cycles[0];
    foreach (cycles[i]) begin
      if (cycles[i] < first)
        first = cycles[i];
      if (cycles[i] > last)
        last = cycles[i];
    end
    if (first == last)
      return $sformatf("%0d", first);
    return $sformatf("%0d to %0d", first, last);
  endfunction

  task automatic add_cycle(inout int cycles[$], input int cycle);
    foreach (cycles[i]) begin
      if (cycles[i] == cycle)
        return;
    end
    cycles.push_back(cycle);
  endtask

  // Drop what no later capture can report any more
  task automatic prune_clamps();
    int oldest;
    int kept_low[$];
    int kept_high[$];

    if (flag_after.size() == 0)
      return;
    oldest = flag_after[0];
    foreach (flag_after[i]) begin
      if (flag_after[i] < oldest)
        oldest = flag_after[i];
    end
    while (clamps.size() > 0 && clamps[0].cycle < oldest)
      void'(clamps.pop_front());
    foreach (reset_low[r]) begin
      if (reset_high[r] < 0 || reset_high[r] > oldest) begin
        kept_low.push_back(reset_low[r]);
        kept_high.push_back(reset_high[r]);
      end
    end
    reset_low = kept_low;
    reset_high = kept_high;
  endtask

  task automatic flag_read(input logic value);
    int outcomes;
    int outcome;
    int kept[$];
    string clamp_text;
    string expected_text;
    int shown;

    if (!read_pending)
      return;
    read_pending = 0;
    outcomes = 0;
    foreach (read_after[i]) begin
      foreach (read_cycles[j]) begin
        outcome = flag_outcomes(read_after[i], read_cycles[j]);
        outcomes |= outcome;
        if ((value === 1'b1 && outcome[1]) || (value === 1'b0 && outcome[0]))
          add_cycle(kept, read_cycles[j]);
      end
    end
    flags_read++;
    if (value === 1'b1)
      flags_set++;
    if (outcomes == 3)
      flags_either++;
    last_flag_outcomes = outcomes;

    if (kept.size() == 0) begin
      clamp_text = "";
      shown = 0;
      foreach (clamps[i]) begin
        if (shown < 12) begin
          clamp_text = {clamp_text, $sformatf(" %0d", clamps[i].cycle)};
          if (clamps[i].maybe)
            clamp_text = {clamp_text, "?"};
        end
        shown++;
      end
      if (shown > 12)
        clamp_text = {clamp_text, $sformatf(" and %0d more", shown - 12)};
      if (clamp_text == "")
        clamp_text = " none";
      if (outcomes == 1)
        expected_text = "0";
      else if (outcomes == 2)
        expected_text = "1";
      else
        expected_text = "0 or 1";
      fail($sformatf("saturated reads %b, expected %s: capture at edge %s, previous capture at %s, clamps noted at%s",
                     value, expected_text, cycle_list(read_cycles), cycle_list(read_after), clamp_text));
      flag_after = read_cycles;
    end else begin
      flag_after = kept;
    end
    prune_clamps();
  endtask

  // The capture's edge is the second clk_core edge after the first one that samples the request.
  // The request may leave the ring at the starting edge or one ring cycle later, and a sample may
  // fall either side of an edge, which gives the window from capture_low to capture_high.
  task automatic capture_begin(input bit cut_by_ring);
    int edges;

    capture_state = cut_by_ring ? 3 : 1;
    capture_start = $realtime;
    capture_core_cut = rst_core_n !== 1'b1 || $realtime - core_pin_fall < 6.0 * core_period_ns;
    capture_reset_at_start = rst_core_n !== 1'b1 && $realtime - core_pin_fall >= 5.0 * core_period_ns;
    capture_first = (model_cycle_time > $realtime - 0.0005) ? model_cycle : model_cycle + 1;
    edges = int'($floor(($realtime + ring_period_ns + 0.0005 - model_cycle_time) / core_period_ns)) + 1;
    capture_low = capture_first + 2;
    capture_high = model_cycle + edges + 3;
    capture_high_time = model_cycle_time + (capture_high - model_cycle) * core_period_ns;
    capture_freeze = -1;
    read_pending = 0;
  endtask

  function automatic int last_freeze();
    int found;
    found = -1;
    foreach (freeze_cycles[i]) begin
      if (freeze_cycles[i] >= capture_first)
        found = freeze_cycles[i];
    end
    return found;
  endfunction

  // Edges after a core reset that overlapped the capture
  task automatic add_cycles_after_reset(inout int cycles[$]);
    for (int r = 0; r < reset_low.size(); r++) begin
      if (reset_high[r] >= capture_first) begin
        for (int c = reset_high[r]; c <= model_cycle; c++)
          add_cycle(cycles, c);
      end
    end
  endtask

  task automatic capture_done();
    int cycles[$];
    int top;

    capture_state = 2;
    read_count = 0;
    shadow_chain[325:96] = {1'b0, model_settings};
    shadow_known[325:96] = {1'b1, {229{model_settings_known}}};
    shadow_known[95:0] = '0;
    shadow_known[RING_BITS-1:326] = '0;

    if (probes_bound) begin
      capture_freeze = last_freeze();
      if (capture_freeze < 0)
        fail("the probes saw no status freeze during a capture");
      else
        cycles.push_back(capture_freeze);
      if (!capture_core_cut && capture_freeze >= 0 && (capture_freeze < capture_low || capture_freeze > capture_high))
        fail($sformatf("capture started at %0.3f ns took the status at edge %0d, outside edges %0d to %0d",
                       capture_start, capture_freeze, capture_low, capture_high));
    end else begin
      top = (capture_high < model_cycle) ? capture_high : model_cycle;
      if (!capture_reset_at_start) begin
        for (int c = capture_low; c <= top; c++)
          cycles.push_back(c);
      end
      if (capture_core_cut)
        add_cycles_after_reset(cycles);
    end
    freeze_cycles.delete();
    if (cycles.size() == 0)
      cycles.push_back(capture_low);
    read_after = flag_after;
    read_cycles = cycles;
    flag_after = cycles;
    read_pending = 1;
  endtask

  // A capture cut by a ring reset took the flag if its edge had passed before the pin fell, and
  // else may or may not have. Its image is lost with the chain.
  task automatic capture_cut_done();
    int cycles[$];
    int freeze;

    capture_state = 0;
    read_pending = 0;
    if (probes_bound) begin
      freeze = last_freeze();
      if (freeze >= 0)
        flag_after = '{freeze};
    end else begin
      for (int c = capture_low; c <= capture_high; c++)
        cycles.push_back(c);
      if (capture_core_cut)
        add_cycles_after_reset(cycles);
      if (ring_pin_fall > capture_high_time + 0.01 && !capture_core_cut) begin
        flag_after = cycles;
      end else begin
        foreach (cycles[i])
          add_cycle(flag_after, cycles[i]);
      end
    end
    freeze_cycles.delete();
  endtask

  // ring_busy is seen low half a ring cycle after it falls, before the host can start a burst
  // on the new settings.
  always @(negedge clk_ring) begin
    if (update_running && ring_busy === 1'b0 && rst_ring_n === 1'b1)
      update_done();
  end

  // The ring's inputs and outputs as they stand before each edge
  always @(posedge clk_ring) begin
    bit shifting;
    bit starting;

    shifting = ring_shift === 1'b1 && ring_busy === 1'b0 && rst_ring_n === 1'b1;
    starting = ring_busy === 1'b0 && (ring_update === 1'b1 || ring_capture === 1'b1);

    if (rst_ring_n !== 1'b1) begin
      // An operation taken while the ring's own reset is still on its way is abandoned.
      if (starting && ring_update === 1'b1) begin
        update_running = 1;
        update_cut = 1;
        update_chain = shadow_chain;
        update_known = shadow_known;
      end else if (starting) begin
        capture_begin(1);
      end
      shadow_chain = '0;
      shadow_known = '1;
      if (capture_state == 1)
        capture_state = 3;
      else if (capture_state == 2)
        capture_state = 0;
      read_pending = 0;
      if (update_running)
        update_cut = 1;
    end else begin
      if (ring_busy === 1'b0) begin
        if (capture_state == 1)
          capture_done();
        else if (capture_state == 3)
          capture_cut_done();
      end

      if (capture_state == 2 && shifting) begin
        if (read_count == 86)
          flag_read(ring_so);
        else if (read_count > 86 && read_count < 96 && ring_so !== 1'b0)
          fail($sformatf("image bit %0d reads %b, bits 95:87 must read 0", read_count, ring_so));
        read_count++;
      end

      if (shifting) begin
        shadow_chain = {ring_si, shadow_chain[RING_BITS-1:1]};
        shadow_known = {1'b1, shadow_known[RING_BITS-1:1]};
      end

      if (starting) begin
        if (capture_state == 2)
          capture_state = 0;
        read_pending = 0;
        if (ring_update === 1'b1) begin
          update_running = 1;
          update_cut = 0;
          update_chain = shadow_chain;
          update_known = shadow_known;
        end else begin
          capture_begin(0);
        end
      end
    end
  end

  // Run steps
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(0.05);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  // Step off both clocks' edges, so that a pin never changes in the time step of an edge.
  task automatic clear_of_edges();
    realtime now;
    realtime distance;
    bit near;

    forever begin
      now = $realtime;
      near = 0;
      distance = now - last_core_rise;
      if (distance < 0.03 || core_period_ns - distance < 0.03)
        near = 1;
      distance = now - last_ring_rise;
      if (distance < 0.03 || ring_period_ns - distance < 0.03)
        near = 1;
      if (!near)
        break;
      #(0.05);
    end
  endtask

  function automatic real reset_hold_ns();
    return (8.0 * ring_period_ns > MIN_RESET_NS) ? 8.0 * ring_period_ns : MIN_RESET_NS;
  endfunction

  task automatic pins_down(input bit core, input bit ring);
    clear_of_edges();
    if (core) begin
      rst_core_n = 1'b0;
      core_pin_fall = $realtime;
      core_reset_begin();
    end
    if (ring) begin
      rst_ring_n = 1'b0;
      preshifted_image = NO_IMAGE;
    end
  endtask

  task automatic pins_up(input bit core, input bit ring);
    clear_of_edges();
    if (core)
      rst_core_n = 1'b1;
    if (ring)
      rst_ring_n = 1'b1;
  endtask

  // Both pins are low for the minimum length: eight ring cycles, 80 ns at the ring's own period.
  task automatic pulse_reset(input bit core, input bit ring);
    pins_down(core, ring);
    #(reset_hold_ns());
    pins_up(core, ring);
  endtask

  task automatic wait_source_idle(input int limit);
    int start;
    start = core_cycle;
    while (!source_idle()) begin
      if (core_cycle - start > limit) begin
        fail($sformatf("capture source still busy after %0d cycles", limit));
        finish_run();
      end
      core_wait(1);
    end
  endtask

  // Everything sent has come back
  task automatic wait_drained(input int limit);
    int start;
    start = core_cycle;
    while (!source_idle() || exp_res.size() > 0 || !fft_idle() || res_valid === 1'b1) begin
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d result words and %0d requests still expected after %0d cycles", exp_res.size(),
                       exp_req.size(), limit));
        finish_run();
      end
      core_wait(1);
    end
    core_wait(20);
  endtask

  // Register ring host. It samples ring_busy and ring_so and drives the ring inputs at the falling
  // edge of clk_ring, so each decision holds for the rising edge that follows.
  int handshake_edges = 0;

  // Shifts while ring_busy is low; an edge with ring_busy high moves nothing and is not counted.
  task automatic ring_transfer(input logic [RING_BITS-1:0] bits_in, input int count,
                               output logic [RING_BITS-1:0] bits_out);
    int done;
    int idle_edges;

    bits_out = '0;
    done = 0;
    idle_edges = 0;
    forever begin
      @(negedge clk_ring);
      if (done == count) begin
        ring_shift = 1'b0;
        break;
      end
      ring_si = bits_in[done];
      ring_shift = 1'b1;
      if (ring_busy === 1'b0) begin
        bits_out[done] = ring_so;
        done++;
        idle_edges = 0;
      end else begin
        idle_edges++;
        if (idle_edges > 5000) begin
          fail("ring_busy stayed high for 5000 ring cycles during a shift");
          finish_run();
        end
      end
    end
  endtask

  task automatic ring_shift_in(input logic [RING_BITS-1:0] bits_in, input int count);
    logic [RING_BITS-1:0] ignored;
    ring_transfer(bits_in, count, ignored);
  endtask

  // Raises update or capture, waits for a ring edge that starts it, then for ring_busy to fall.
  task automatic ring_operation(input bit update, input bit check_rise);
    raise_operation(update);
    ring_start_and_finish(check_rise);
  endtask

  task automatic raise_operation(input bit update);
    @(negedge clk_ring);
    if (update)
      ring_update = 1'b1;
    else
      ring_capture = 1'b1;
  endtask

  // With busy_noise set, the host also shifts and raises both operations while ring_busy is high,
  // all of which the ring must ignore.
  bit busy_noise = 0;

  // Returns once the rising edge that starts the raised operation has passed.
  task automatic ring_wait_start();
    int edges;

    edges = 0;
    while (ring_busy !== 1'b0) begin
      if (busy_noise) begin
        ring_shift = 1'b1;
        ring_si = 1'($urandom);
      end
      @(negedge clk_ring);
      ring_shift = 1'b0;
      edges++;
      if (edges > 5000) begin
        fail("ring_busy stayed high for 5000 ring cycles before an operation");
        finish_run();
      end
    end
    @(negedge clk_ring);
    ring_update = 1'b0;
    ring_capture = 1'b0;
  endtask

  task automatic ring_start_and_finish(input bit check_rise);
    int edges;

    ring_wait_start();
    if (check_rise && ring_busy !== 1'b1)
      fail("ring_busy did not rise at the edge after an update or capture started");
    edges = 1;
    while (ring_busy !== 1'b0) begin
      if (busy_noise) begin
        ring_shift = 1'b1;
        ring_si = 1'($urandom);
        ring_update = 1'($urandom);
        ring_capture = 1'($urandom);
      end
      @(negedge clk_ring);
      ring_shift = 1'b0;
      ring_update = 1'b0;
      ring_capture = 1'b0;
      edges++;
      if (edges > 5000) begin
        fail("ring_busy stayed high for 5000 ring cycles after an operation started");
        finish_run();
      end
    end
    handshake_edges = edges;
  endtask

  // Starts an update and returns at the rising edge that started it.
  task automatic start_update(output realtime start_time);
    raise_operation(1);
    while (ring_busy !== 1'b0)
      @(negedge clk_ring);
    @(posedge clk_ring);
    start_time = $realtime;
    fork
      begin
        @(negedge clk_ring);
        ring_update = 1'b0;
      end
    join_none
  endtask

  task automatic wait_ring_idle();
    int edges;
    edges = 0;
    do begin
      @(negedge clk_ring);
      edges++;
      if (edges > 5000) begin
        fail("ring_busy stayed high for 5000 ring cycles");
        finish_run();
      end
    end while (ring_busy !== 1'b0);
  endtask

  task automatic apply_bits(input logic [RING_BITS-1:0] image);
    ring_shift_in(image, RING_BITS);
    ring_operation(1, 1);
  endtask

  task automatic apply_image(input int image);
    apply_bits(cfg_mem[image][RING_BITS-1:0]);
    applied_image = image;
    preshifted_image = NO_IMAGE;
  endtask

  // Capture, then shift the captured chain out while the next image goes in.
  task automatic read_ring(input int count, input logic [RING_BITS-1:0] next_in,
                           output logic [RING_BITS-1:0] captured);
    preshifted_image = NO_IMAGE;
    ring_operation(0, 1);
    ring_transfer(next_in, count, captured);
  endtask

  // Reference words: 72 shifts put address, data and the write bit at the far end of the chain.
  task automatic write_reference(input int address, input logic [63:0] word);
    logic [RING_BITS-1:0] image;
    image = '0;
    image[325] = 1'b1;
    image[332:326] = 7'(address);
    image[396:333] = word;
    ring_shift_in(image >> 325, 72);
    ring_operation(1, 1);
    ref_word[address] = word;
    ref_known[address] = 1;
  endtask

  task automatic load_references();
    for (int i = 0; i < ref_count; i++)
      write_reference(int'(ref_mem[i][70:64]), ref_mem[i][63:0]);
  endtask

  task automatic start_preshift(input int image);
    preshift_running = 1;
    preshifted_image = NO_IMAGE;
    fork
      begin
        automatic int shifted = image;
        ring_shift_in(cfg_mem[shifted][RING_BITS-1:0], RING_BITS);
        preshifted_image = shifted;
        preshift_running = 0;
      end
    join_none
  endtask

  function automatic int image_needed(input int b);
    if (burst_image[b] != NO_IMAGE)
      return burst_image[b];
    if (effective_image[b] != applied_image)
      return effective_image[b];
    return NO_IMAGE;
  endfunction

  // The update goes in right after the previous burst's last beat, while that burst is still scored.
  task automatic play(input int b);
    int image;

    image = image_needed(b);
    if (image != NO_IMAGE) begin
      wait_source_idle(400000);
      while (preshift_running)
        ring_wait(1);
      if (preshifted_image == image) begin
        ring_operation(1, 1);
        applied_image = image;
        preshifted_image = NO_IMAGE;
      end else begin
        apply_image(image);
      end
    end
    segments.push_back('{b, 0});
  endtask

  task automatic play_range(input int first, input int last);
    int next_image;

    for (int b = first; b <= last; b++) begin
      play(b);
      if (b < last) begin
        next_image = image_needed(b + 1);
        if (next_image != NO_IMAGE)
          start_preshift(next_image);
      end
    end
  endtask

  // Status
  typedef struct {
    int bursts_closed;
    int fft_dropped;
    int transform_max;
    int pass_count;
    longint pass_span;
    bit idle;
    bit flushed;
  } status_t;

  function automatic status_t decode_status(input logic [RING_BITS-1:0] chain);
    status_t status;
    status.bursts_closed = int'(chain[15:0]);
    status.fft_dropped = int'(chain[23:16]);
    status.transform_max = int'(chain[31:24]);
    status.pass_count = int'(chain[51:32]);
    status.pass_span = longint'(chain[83:52]);
    status.idle = chain[84];
    status.flushed = chain[85];
    return status;
  endfunction

  function automatic int saturate(input int value, input int top);
    return (value > top) ? top : value;
  endfunction

  // Configuration fields and the reference word as a capture must show them
  function automatic bit readback_matches(input logic [RING_BITS-1:0] chain, input logic [RING_BITS-1:0] image);
    logic [RING_BITS-1:0] expected;
    expected = image;
    expected[325] = 1'b0;
    if (chain[332:96] !== expected[332:96])
      return 0;
    if (ref_known[image[332:326]] && chain[396:333] !== ref_word[image[332:326]])
      return 0;
    return 1;
  endfunction

  function automatic logic [RING_BITS-1:0] current_image();
    if (applied_image >= 0)
      return cfg_mem[applied_image][RING_BITS-1:0];
    return '0;
  endfunction

  // The pass and transform fields must equal the probes' own counts at the freeze: pass_count the
  // pass starts since the core reset (wrapping at 2^20), pass_span the cycles from the first of them
  // to the last, and transform_max the longest transform from first read to last write, both counted,
  // stopping at 255.
  task automatic check_status_timing(input status_t status);
    longint span;

    if (!frozen_seen) begin
      fail("the probes saw no status freeze during the capture");
      return;
    end
    span = (frozen_passes > 0) ? longint'(frozen_last_pass - frozen_first_pass) : 0;
    if (status.pass_count != frozen_passes % (1 << 20))
      fail($sformatf("status pass_count %0d, the probes counted %0d pass starts", status.pass_count, frozen_passes));
    if (status.pass_span != span)
      fail($sformatf("status pass_span %0d, the probes timed %0d cycles from the first pass start to the last",
                     status.pass_span, span));
    if (status.transform_max != saturate(frozen_transform_max, 255))
      fail($sformatf("status transform_max %0d, the probes timed %0d cycles for the longest transform",
                     status.transform_max, frozen_transform_max));
  endtask

  // End-of-run status: counters against what the ports saw
  task automatic check_status(output status_t status);
    logic [RING_BITS-1:0] chain;
    int dropped;

    frozen_seen = 0;
    read_ring(RING_BITS, '0, chain);
    status = decode_status(chain);
    if (probes_bound)
      check_status_timing(status);
    dropped = beats_since_release - live_beats_since_release - (flush_beats_since_release > 0 ? 1 : 0);
    if (trace)
      $display("%t status: closed %0d dropped %0d (ports %0d) transform %0d passes %0d span %0d idle %b flushed %b",
               $realtime, status.bursts_closed, status.fft_dropped, dropped, status.transform_max, status.pass_count,
               status.pass_span, status.idle, status.flushed);

    if (status.bursts_closed != closed_since_reset % 65536)
      fail($sformatf("status bursts_closed %0d, %0d closing words seen", status.bursts_closed, closed_since_reset));
    if (status.fft_dropped != saturate(dropped, 255) && status.fft_dropped != saturate(dropped + 1, 255))
      fail($sformatf("status fft_dropped %0d, %0d beats dropped at the ports", status.fft_dropped, dropped));
    if (!status.idle)
      fail("status idle is 0 with every burst closed");
    if (!status.flushed)
      fail("status flushed is 0 after the flush response");
    if (status.transform_max > TRANSFORM_BOUND)
      fail($sformatf("status transform_max %0d cycles", status.transform_max));
    if (candidates_since_reset > 0 && status.transform_max == 0)
      fail("status transform_max is 0 after decoded candidates");
    if (status.pass_count > 1 && status.pass_span < PASS_CYCLES * longint'(status.pass_count - 1))
      fail($sformatf("status pass_span %0d is shorter than %0d passes of %0d cycles", status.pass_span,
                     status.pass_count - 1, PASS_CYCLES));
    if (applied_image != OTHER_IMAGE && !readback_matches(chain, current_image()))
      fail($sformatf("configuration read back %h, expected %h", chain[396:96], current_image() >> 96));
  endtask

  function automatic int lanes_for_passes(input int passes);
    int total;
    for (int lanes = 4; lanes <= 16; lanes++) begin
      total = 0;
      for (int b = 0; b < burst_count; b++)
        total += (burst_beats[b] > 256) ? (burst_beats[b] - 256 + lanes - 1) / lanes : 0;
      if (total == passes)
        return lanes;
    end
    return 0;
  endfunction

  task automatic print_figures(input string suffix, input status_t status, input bit bounded_by_ingest);
    real lane_offset;
    real bound;
    int lanes;
    int passes;
    longint span;
    int transform;
    int last;
    longint window;

    // Our own figures where the probes are bound, else the status registers'
    if (probes_bound) begin
      passes = probe_passes;
      span = longint'(probe_last_pass - probe_first_pass);
      transform = probe_transform_max;
      $display("figures from the bench's probes: %0d passes %0d to %0d cycles apart, %0d transforms",
               passes, probe_gap_min, probe_gap_max, probe_transforms);
    end else begin
      passes = status.pass_count;
      span = status.pass_span;
      transform = status.transform_max;
      $display("figures from the status registers: no RTL probes in this build");
    end

    if (passes < 2) begin
      fail($sformatf("%0d passes are too few for a rate", passes));
      return;
    end
    lane_offset = real'(span) / real'(passes - 1);
    if (trace)
      $display("%t lane offset %0.6f cycles over %0d passes", $realtime, lane_offset, passes);
    lane_offset = $floor(lane_offset * 1000.0 + 0.5) / 1000.0;
    $display("FIGURE lane_offset_cycles%s %0.3f", suffix, lane_offset);
    $display("FIGURE candidate_latency_cycles%s %0d", suffix, latency_worst);
    $display("FIGURE transform_cycles%s %0d", suffix, transform);
    $display("worst candidate: cell %0d, context %0d, offset %0d, result word %h after %0d cycles",
             latency_worst_word[62:53], latency_worst_word[52:50], latency_worst_word[49:35], latency_worst_word,
             latency_worst);

    // At one beat every 2.5 cycles more than 12 lanes wait for ingest, so the bound follows the lane
    // count, with 0.2% for the burst's start.
    bound = real'(PASS_CYCLES);
    if (bounded_by_ingest) begin
      lanes = 0;
      for (int b = 0; b < burst_count; b++)
        lanes += (burst_beats[b] > 256) ? burst_beats[b] - 256 : 0;
      lanes = (lanes + passes / 2) / passes;
      if (2.5 * lanes > bound)
        bound = 2.5 * lanes * 1.002;
    end
    if (lane_offset > bound)
      fail($sformatf("lane_offset_cycles%s %0.3f above %0.1f", suffix, lane_offset, bound));

    // At full rate nothing stalls the correlator, so the passes follow each other exactly and
    // their count must fit one lane count.
    if (!bounded_by_ingest) begin
      if (status.pass_span != PASS_CYCLES * longint'(status.pass_count - 1))
        fail($sformatf("status pass_span %0d, expected %0d for %0d passes", status.pass_span,
                       PASS_CYCLES * longint'(status.pass_count - 1), status.pass_count));
      if (lanes_for_passes(status.pass_count) == 0)
        fail($sformatf("status pass_count %0d fits no lane count from 4 to 16", status.pass_count));
      if (probes_bound && probe_gap_max != PASS_CYCLES)
        fail($sformatf("passes up to %0d cycles apart at full rate", probe_gap_max));
    end

    // The same span at the ports. The last burst's first request follows its last pass by at least
    // the 32 cycles of that pass, and the first pass waits for 256 products, 512 cycles of beats at
    // the full rate. At most PORT_SLACK cycles go to the first pass's start and the last request.
    last = burst_count - 1;
    if (burst_reqs[last] == 0 || burst_first_request[last] < 0 || burst_first_beat[0] < 0) begin
      fail("no first beat or no request of the last burst to time the passes at the ports");
    end else begin
      window = longint'(burst_first_request[last] - burst_first_beat[0]);
      if (trace)
        $display("%t ports: %0d cycles from the first beat to the last burst's first request, span %0d",
                 $realtime, window, span);
      if (window < span + PASS_CYCLES + 512 || window > span + PORT_SLACK)
        fail($sformatf("%0d cycles from the first beat to the last burst's first request, for a pass span of %0d",
                       window, span));
    end

    if (latency_count == 0)
      fail("no candidate latency was measured");
    if (latency_count != results_seen)
      fail($sformatf("latency measured for %0d of %0d candidates", latency_count, results_seen));
    if (latency_worst > LATENCY_BOUND)
      fail($sformatf("candidate_latency_cycles%s %0d above %0d", suffix, latency_worst, LATENCY_BOUND));
    if (transform > TRANSFORM_BOUND)
      fail($sformatf("transform_cycles%s %0d above %0d", suffix, transform, TRANSFORM_BOUND));
  endtask

  // Start of every run: both resets and the references with a fast ring clock, then the run's own.
  // Runs that do not time the ring keep it fast, because every ring operation costs hundreds of its cycles.
  task automatic boot(input real run_ring_ns);
    ring_period_ns = BOOT_RING_NS;
    core_reset_begin();
    #(reset_hold_ns());
    pins_up(1, 1);
    core_wait(8);
    armed = 1;
    load_references();
    ring_period_ns = run_ring_ns;
    ring_wait(2);
  endtask

  task automatic run_case(input string name, input int limit);
    cycle_limit = limit;
    load_case(name);
  endtask

  // Runs

  task automatic test_workload(input string suffix, input int mode, input real run_ring_ns, input int bursts);
    status_t status;

    run_case("workload", 600000);
    burst_count = bursts;
    src_mode = mode;
    fft_latency_min = 2;
    fft_latency_max = 2;
    boot(run_ring_ns);
    play_range(0, burst_count - 1);
    wait_drained(300000);
    check_status(status);
    print_figures(suffix, status, mode == SOURCE_RATE25);
  endtask

  task automatic test_plain(input string name, input bit random_pressure, input int limit);
    status_t status;

    run_case(name, limit);
    if (random_pressure) begin
      src_mode = SOURCE_RANDOM;
      cand_ready_percent = 60;
      res_ready_percent = 60;
      fft_gap_percent = 25;
      fft_latency_min = 0;
      fft_latency_max = 40;
      latency_bound_on = 0;
    end
    boot(FAST_RING_NS);
    play_range(0, burst_count - 1);
    wait_drained(limit);
    check_status(status);
  endtask

  // The extreme case, then the long one: a burst of 33,268 beats, of which only the first 32,768 may
  // be scored, and two bursts that must decode normally after it.
  task automatic test_extreme();
    status_t status;
    logic [RING_BITS-1:0] chain;
    int start;

    test_plain("extreme", 0, 100000);
    run_case("long", core_cycle + 200000);
    applied_image = NO_IMAGE;
    load_references();

    // Beats past the 32,768th give no products, so their clamps must not count: a capture as the
    // long burst passes its 32,768th beat, and one after its last beat, which reads 0. The first
    // capture waits for the burst's passes, which is why the ring runs at 10 ns for it.
    play(0);
    start = core_cycle;
    while (!(src_active && src_burst == 0 && src_beat >= 32768)) begin
      if (core_cycle - start > 150000) begin
        fail("the long burst did not reach its 32,768th beat");
        finish_run();
      end
      core_wait(1);
    end
    ring_period_ns = RING_NS;
    ring_wait(1);
    ring_operation(0, 1);
    ring_period_ns = FAST_RING_NS;
    ring_wait(2);
    ring_transfer('0, 96, chain);
    wait_source_idle(20000);
    core_wait(20);
    expect_flag("capture after the beats past the 32,768th", 0);
    play_range(1, burst_count - 1);
    wait_drained(160000);
    check_status(status);
  endtask

  // Bursts of the short case used where a run needs traffic or a normal burst
  localparam int SHORT_SMALL = 4;
  localparam int SHORT_TWELVE = 8;
  localparam int SHORT_MIDDLE = 10;
  localparam int SHORT_QUIET = 11;
  localparam int SHORT_LONG = 12;

  // Waits until the source is inside burst b with at least the given beats and a candidate response is on the FFT port.
  task automatic wait_mid_traffic(input int b, input int beats, input bit with_response);
    int start;
    start = core_cycle;
    forever begin
      if (src_active && src_burst == b && src_beat >= beats
          && (!with_response || (fft_presenting && job_live(fft_job) && fft_beat > 0)))
        break;
      if (core_cycle - start > 40000) begin
        fail($sformatf("no point with burst %0d in the source and a response on the FFT port", b));
        finish_run();
      end
      core_wait(1);
    end
  endtask

  task automatic test_fft_reset();
    status_t status;
    int start;
    int first_request;

    run_case("short", 260000);
    fft_latency_min = 2;
    fft_latency_max = 4;
    boot(FAST_RING_NS);

    // Core reset in the middle of the second candidate response, with no other request outstanding,
    // so that the dropped beats stay below the counter's top
    play(SHORT_TWELVE);
    first_request = requests_taken;
    start = core_cycle;
    while (!(fft_presenting && job_live(fft_job) && fft_job.index == req_base[SHORT_TWELVE] + 1 && fft_beat >= 150)) begin
      if (requests_taken - first_request >= 2)
        cand_hold = 1;
      if (core_cycle - start > 30000) begin
        fail("the second candidate response did not reach its 150th beat");
        finish_run();
      end
      core_wait(1);
    end
    pulse_reset(1, 0);
    cand_hold = 0;

    // An answer with no request outstanding, and a flush response that nobody awaits
    start = core_cycle;
    while (!(flush_requested && flush_answered && fft_idle())) begin
      if (core_cycle - start > 5000) begin
        fail("no flush handshake after the core reset");
        finish_run();
      end
      core_wait(1);
    end
    check_status(status);
    inject_response(2'b01, RESPONSE_BEATS);
    inject_response(2'b10, 1);
    inject_response(2'b00, 17);
    wait_drained(5000);
    check_status(status);

    // Two core resets in quick succession with a stale response in flight
    play(SHORT_MIDDLE);
    fft_latency_min = 300;
    fft_latency_max = 300;
    start = core_cycle;
    while (!(fft_active && job_live(fft_job))) begin
      if (core_cycle - start > 30000) begin
        fail("no candidate request reached the FFT");
        finish_run();
      end
      core_wait(1);
    end
    core_wait(100);
    pulse_reset(1, 0);
    start = core_cycle;
    while (!flush_requested && core_cycle - start < 40)
      core_wait(1);
    core_wait(3);
    flush_delay = 9000;
    pulse_reset(1, 0);
    fft_latency_min = 2;
    fft_latency_max = 4;

    // Normal traffic decodes exactly; its requests wait for the late flush response.
    play(SHORT_SMALL);
    play(SHORT_MIDDLE);
    wait_drained(60000);
    flush_delay = 0;
    check_status(status);
  endtask

  // The burst of twelve candidates twice, with stray FFT beats that must be dropped and counted.
  // The FFT takes a request only with none in hand and answers within 0 to 2 cycles, so every
  // response after the first comes while the decoder still reads the one before it.
  // It follows the FFT reset sweeps in the same run, since sign-off takes twelve runs at most, and
  // starts from a core reset so that fft_dropped counts its own beats alone.
  task automatic fft_stray_beats();
    logic [1:0] tags [3];
    status_t status;
    int strays;
    int index;
    int start;
    int first_result;
    int first_timed;

    cycle_limit = core_cycle + 60000;
    fft_latency_min = 0;
    fft_latency_max = 2;
    fft_one_request = 1;
    pulse_reset(1, 0);
    start = core_cycle;
    while (!(flush_requested && flush_answered && fft_idle())) begin
      if (core_cycle - start > 5000) begin
        fail("no flush handshake after the core reset");
        finish_run();
      end
      core_wait(1);
    end
    first_result = results_seen;
    first_timed = latency_count;
    strays = 0;

    for (int round = 0; round < 2; round++) begin
      play(SHORT_TWELVE);
      for (int i = 0; i < burst_reqs[SHORT_TWELVE]; i++) begin
        index = req_base[SHORT_TWELVE] + i;
        start = core_cycle;
        while (!(fft_active && job_live(fft_job) && fft_job.index == index)) begin
          if (core_cycle - start > 5000) begin
            fail($sformatf("candidate request %0d did not reach the FFT", index));
            finish_run();
          end
          core_wait(1);
        end
        if (stray_count != 0)
          fail($sformatf("bench: %0d stray beats were not sent", stray_count));
        tags = '{2'b11, 2'b10, {1'b0, ~fft_job.tag[0]}};

        // First round: one beat with fft_last low after each response. Second round: one or two
        // beats inside the response, then one with fft_last high and one with it low.
        if (round == 0) begin
          inject_response(tags[i % 3], 1, 1);
          strays++;
        end else begin
          stray_index = index;
          stray_beat = (i % 4 == 0) ? 127 : $urandom_range(1, RESPONSE_BEATS - 1);
          stray_count = 1 + i % 2;
          stray_tag = tags[i % 3];
          stray_last = i % 4 >= 2;
          inject_response(tags[(i + 1) % 3], 1);
          inject_response(tags[(i + 2) % 3], 1, 1);
          strays += stray_count + 2;
        end
      end
      wait_drained(30000);
    end

    check_status(status);
    if (status.fft_dropped != strays)
      fail($sformatf("status fft_dropped %0d after %0d stray beats", status.fft_dropped, strays));
    if (results_seen - first_result != 2 * burst_reqs[SHORT_TWELVE] || latency_count - first_timed != results_seen - first_result)
      fail($sformatf("%0d result words checked and %0d timed, for %0d candidates", results_seen - first_result,
                     latency_count - first_timed, 2 * burst_reqs[SHORT_TWELVE]));
    fft_one_request = 0;
  endtask

  // Random configuration with a loaded reference address
  function automatic logic [RING_BITS-1:0] random_image();
    logic [415:0] bits;
    logic [RING_BITS-1:0] image;
    int address;
    for (int w = 0; w < 13; w++)
      bits[32 * w +: 32] = $urandom;
    image = bits[RING_BITS-1:0];
    image[325] = 1'b0;
    address = $urandom_range(127);
    while (!ref_known[address])
      address = $urandom_range(127);
    image[332:326] = 7'(address);
    return image;
  endfunction

  function automatic logic [RING_BITS-1:0] without_flag(input logic [RING_BITS-1:0] chain);
    logic [RING_BITS-1:0] masked;
    masked = chain;
    masked[86] = 1'b0;
    return masked;
  endfunction

  task automatic expect_readback(input string what, input logic [RING_BITS-1:0] chain,
                                 input logic [RING_BITS-1:0] image);
    if (!readback_matches(chain, image))
      fail($sformatf("%s: read back %h, expected %h", what, chain[396:96], image[396:96]));
  endtask

  task automatic test_ring_reset();
    logic [RING_BITS-1:0] reference;
    logic [RING_BITS-1:0] mask;
    int capture_edges;
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] next_image;
    logic [RING_BITS-1:0] chain;
    logic [RING_BITS-1:0] zero_image;
    int update_edges;
    realtime start_time;
    realtime fall_time;
    realtime low_time;
    real delay_ns;
    bit strict;
    status_t status;

    run_case("short", 400000);
    boot(SWEEP_RING_NS);
    busy_noise = 1;
    zero_image = '0;

    // Plain update and capture, and the handshake length
    image = random_image();
    apply_bits(image);
    update_edges = handshake_edges;
    if (trace)
      $display("%t update handshake of %0d ring cycles", $realtime, update_edges);
    next_image = random_image();
    read_ring(RING_BITS, next_image, chain);
    expect_readback("plain update", chain, image);
    applied_image = OTHER_IMAGE;

    // Update raised during a core reset
    image = next_image;
    pins_down(1, 0);
    ring_wait(5);
    raise_operation(1);
    #(reset_hold_ns());
    pins_up(1, 0);
    ring_start_and_finish(0);
    next_image = random_image();
    read_ring(RING_BITS, next_image, chain);
    expect_readback("update during a core reset", chain, image);

    // Capture raised during a core reset shows the registers as reset
    pins_down(1, 0);
    ring_wait(5);
    raise_operation(0);
    #(reset_hold_ns());
    pins_up(1, 0);
    ring_start_and_finish(0);
    ring_transfer(next_image, RING_BITS, chain);
    expect_readback("capture during a core reset", chain, zero_image);
    if (chain[84] !== 1'b1 || chain[15:0] !== 16'h0 || chain[51:32] !== 20'h0)
      fail($sformatf("capture during a core reset: status %h is not the reset state", chain[95:0]));

    // Update raised during a ring reset copies the cleared chain
    image = next_image;
    apply_bits(random_image());
    ring_shift_in(image, RING_BITS);
    pins_down(0, 1);
    ring_wait(5);
    raise_operation(1);
    #(reset_hold_ns());
    pins_up(0, 1);
    ring_start_and_finish(0);
    next_image = random_image();
    read_ring(RING_BITS, next_image, chain);
    expect_readback("update during a ring reset", chain, zero_image);

    // Capture raised during a ring reset
    image = next_image;
    ring_operation(1, 1);
    pins_down(0, 1);
    ring_wait(5);
    raise_operation(0);
    #(reset_hold_ns());
    pins_up(0, 1);
    ring_start_and_finish(0);
    next_image = random_image();
    ring_transfer(next_image, RING_BITS, chain);
    expect_readback("capture during a ring reset", chain, image);

    // Core reset in each ring cycle of an update handshake
    for (int k = 0; k <= update_edges + 1; k++) begin
      image = next_image;
      start_update(start_time);
      delay_ns = k * ring_period_ns + 0.37 + (k * 3.7 - $floor(k * 3.7 / ring_period_ns) * ring_period_ns);
      low_time = 0.0;
      fork
        begin
          #(start_time + delay_ns - $realtime);
          pins_down(1, 0);
          fall_time = $realtime;
          #(reset_hold_ns());
          pins_up(1, 0);
        end
        begin
          do
            @(negedge clk_ring);
          while (ring_busy !== 1'b0);
          low_time = $realtime;
        end
      join
      wait_ring_idle();
      next_image = random_image();
      read_ring(RING_BITS, next_image, chain);
      // The ring sees a core reset through two synchronizers, up to about four of its cycles late.
      strict = fall_time - start_time <= (update_edges - 5) * ring_period_ns;
      if (low_time < fall_time) begin
        expect_readback($sformatf("core reset %0.2f ns after a finished update", fall_time - start_time), chain,
                        zero_image);
      end else if (strict) begin
        expect_readback($sformatf("core reset %0.2f ns into an update", fall_time - start_time), chain, image);
      end else if (!readback_matches(chain, image) && !readback_matches(chain, zero_image)) begin
        fail($sformatf("core reset %0.2f ns into an update: read back %h, neither the image nor the reset state",
                       fall_time - start_time, chain[396:96]));
      end
    end

    // Ring reset in each ring cycle of an update handshake, and a capture from the first cycle after it
    for (int k = 0; k < update_edges; k++) begin
      image = next_image;
      start_update(start_time);
      delay_ns = k * ring_period_ns + 0.37 + (k * 3.7 - $floor(k * 3.7 / ring_period_ns) * ring_period_ns);
      #(start_time + delay_ns - $realtime);
      pulse_reset(0, 1);
      ring_capture = 1'b1;
      ring_start_and_finish(0);
      next_image = random_image();
      ring_transfer(next_image, RING_BITS, chain);
      expect_readback($sformatf("ring reset %0.2f ns into an update", delay_ns), chain, image);
    end

    // Normal burst with the case's own settings
    applied_image = OTHER_IMAGE;
    play(SHORT_SMALL);
    wait_drained(30000);
    check_status(status);

    // The burst leaves bursts_closed at 1, so bit 0 of every capture is set and a chain that was
    // not loaded shows at once. The ring runs faster than the core here, because the sweep below
    // shifts about 79,000 bits.
    ring_period_ns = SHIFT_SWEEP_RING_NS;
    ring_wait(2);
    read_ring(RING_BITS, '0, reference);
    if (reference[0] !== 1'b1)
      fail("capture before the ring reset sweep: bit 0 is not set");
    ring_operation(0, 1);
    capture_edges = handshake_edges;
    ring_transfer('0, RING_BITS, chain);
    if (without_flag(chain) !== without_flag(reference))
      fail($sformatf("second capture read %h, the first %h", chain, reference));

    // Ring reset in each ring cycle of a capture handshake, then a capture from the first cycle after it
    for (int k = 0; k <= capture_edges + 1; k++) begin
      raise_operation(0);
      while (ring_busy !== 1'b0)
        @(negedge clk_ring);
      @(posedge clk_ring);
      start_time = $realtime;
      fork
        begin
          @(negedge clk_ring);
          ring_capture = 1'b0;
        end
      join_none
      delay_ns = k * ring_period_ns + cycle_phase(k);
      #(start_time + delay_ns - $realtime);
      ring_reset_and_capture($sformatf("ring reset %0.2f ns into a capture", delay_ns));
      ring_transfer('0, RING_BITS, chain);
      if (without_flag(chain) !== without_flag(reference))
        fail($sformatf("capture after a ring reset %0.2f ns into a capture: read %h, expected %h", delay_ns,
                       chain, reference));
    end

    // Ring reset in each ring cycle of a shift-out, from the first shift to the last. Each capture
    // after a reset is read by the next step as far as that step shifts, and the last one in full.
    // The steps shift about 79,000 bits together, which is why the ring runs fast here.
    for (int j = 0; j < RING_BITS; j++) begin
      ring_transfer('0, j, chain);
      mask = (j == 0) ? '0 : ({RING_BITS{1'b1}} >> (RING_BITS - j));
      mask[86] = 1'b0;
      if (((chain ^ reference) & mask) != '0)
        fail($sformatf("capture after a ring reset, %0d bits shifted out: read %h, expected %h", j, chain & mask,
                       reference & mask));
      ring_shift = 1'b1;
      #(cycle_phase(j));
      ring_reset_and_capture($sformatf("ring reset at bit %0d of a shift-out", j));
    end
    ring_transfer('0, RING_BITS, chain);
    if (without_flag(chain) !== without_flag(reference))
      fail($sformatf("capture after the last ring reset of the sweep: read %h, expected %h", chain, reference));
    check_status(status);
  endtask

  // A point inside one ring cycle, at least 0.05 ns from either end, that moves from step to step
  function automatic real cycle_phase(input int step);
    real span;
    span = ring_period_ns - 0.1;
    return 0.05 + (step * 0.37 - $floor(step * 0.37 / span) * span);
  endfunction

  // Ring reset of the minimum length. The chain must read as cleared before the capture that is
  // raised from the first cycle after it.
  task automatic ring_reset_and_capture(input string what);
    pins_down(0, 1);
    #(reset_hold_ns());
    pins_up(0, 1);
    ring_shift = 1'b0;
    if (ring_so !== 1'b0)
      fail($sformatf("%s: ring_so %b, the chain is not cleared", what, ring_so));
    ring_capture = 1'b1;
    ring_start_and_finish(0);
  endtask

  task automatic test_cand_stall();
    status_t status;
    int first_done;

    run_case("short", 200000);
    boot(FAST_RING_NS);

    // Candidate requests held across bursts until the source is blocked
    cand_hold = 1;
    first_done = segments_done;
    play_range(SHORT_SMALL, SHORT_TWELVE);
    wait_source_stuck(3000, 60000);
    if (segments_done - first_done < 3)
      fail($sformatf("only %0d bursts finished while cand_ready was low", segments_done - first_done));
    if (trace)
      $display("%t cand_ready released: %0d bursts sent, source %s", $realtime, segments_done - first_done,
               source_idle() ? "idle" : "blocked");
    if (requests_taken != 0)
      fail("candidate request taken while cand_ready was low");
    cand_hold = 0;
    wait_drained(100000);

    // Result words held across bursts. The burst with twelve results goes first: four of them fill
    // the output, so the fifth waits in the decoder while the sixth is decoded behind it. Its ninth
    // response is cut to 100 beats and arrives while the decoder is still busy.
    res_hold = 1;
    latency_bound_on = 0;
    first_done = segments_done;
    short_beats[req_base[SHORT_TWELVE] + 8] = 100;
    loose_word[word_base[SHORT_TWELVE] + 8] = 1;
    play(SHORT_TWELVE);
    play_range(SHORT_TWELVE - 3, SHORT_TWELVE - 1);
    wait_source_stuck(3000, 60000);
    if (segments_done - first_done < 3)
      fail($sformatf("only %0d bursts finished while res_ready was low", segments_done - first_done));
    wait_requests_stalled(3000, 60000);
    if (trace)
      $display("%t res_ready released: %0d bursts sent, source %s", $realtime, segments_done - first_done,
               source_idle() ? "idle" : "blocked");
    res_hold = 0;
    wait_drained(100000);
    check_status(status);
  endtask

  task automatic test_resets();
    status_t status;
    logic [RING_BITS-1:0] chain;
    realtime ring_fall;
    realtime core_fall;

    run_case("short", 300000);
    fft_latency_min = 2;
    fft_latency_max = 6;
    boot(RING_NS);
    busy_noise = 1;

    // Core reset alone in mid-traffic; the tail goes on from the first cycle after it
    play(SHORT_MIDDLE);
    play(SHORT_LONG);
    wait_mid_traffic(SHORT_LONG, 300, 1);
    pulse_reset(1, 0);
    play(SHORT_MIDDLE);
    wait_drained(60000);

    // Ring reset alone in mid-traffic while a capture waits for the passes, then an update of the
    // cleared chain from the first cycle after it. The cut capture must not answer the update,
    // which zeroes the settings; traffic must not notice.
    play(SHORT_MIDDLE);
    play(SHORT_QUIET);
    wait_mid_traffic(SHORT_QUIET, 300, 1);
    raise_operation(0);
    ring_wait_start();
    ring_wait(3);
    pulse_reset(0, 1);
    ring_update = 1'b1;
    ring_start_and_finish(0);
    read_ring(RING_BITS, '0, chain);
    expect_readback("update after a ring reset that cut a capture", chain, '0);
    applied_image = NO_IMAGE;
    play(SHORT_MIDDLE);
    wait_drained(60000);

    // Both resets together in mid-traffic, a capture raised from the first cycle after them
    play(SHORT_MIDDLE);
    play(SHORT_LONG);
    wait_mid_traffic(SHORT_LONG, 300, 1);
    pulse_reset(1, 1);
    ring_capture = 1'b1;
    ring_start_and_finish(0);
    ring_transfer('0, RING_BITS, chain);
    expect_readback("after both resets", chain, '0);
    play(SHORT_MIDDLE);
    wait_drained(60000);

    // Overlapping resets, the ring's first
    play(SHORT_LONG);
    wait_mid_traffic(SHORT_LONG, 1000, 0);
    pins_down(0, 1);
    ring_fall = $realtime;
    ring_wait(3);
    pins_down(1, 0);
    core_fall = $realtime;
    #(ring_fall + reset_hold_ns() - $realtime);
    pins_up(0, 1);
    #(core_fall + reset_hold_ns() - $realtime);
    pins_up(1, 0);
    play(SHORT_MIDDLE);
    wait_drained(60000);
    check_status(status);
    cycle_limit = core_cycle + 150000;
    if (trace)
      $display("%t cycle %0d: saturation flag and resets", $realtime, core_cycle);
    test_saturation_resets();
    cycle_limit = core_cycle + 100000;
    if (trace)
      $display("%t cycle %0d: ring resets at delayed starts", $realtime, core_cycle);
    ring_delayed_start();
    if (trace)
      $display("%t cycle %0d: done", $realtime, core_cycle);
  endtask

  task automatic test_reset_tail();
    status_t status;
    int start;

    run_case("reset_tail", 150000);
    boot(FAST_RING_NS);
    play(0);
    start = core_cycle;
    while (!(src_active && src_burst == 0 && src_beat >= burst_beats[0] / 2)) begin
      if (core_cycle - start > 20000) begin
        fail("burst 0 did not reach its middle");
        finish_run();
      end
      core_wait(1);
    end
    pulse_reset(1, 0);
    play_range(1, burst_count - 1);
    wait_drained(100000);
    check_status(status);
  endtask

  // Ring resets at a start that waits. A capture cut by a ring reset still finishes its reference
  // read in the core, so a request raised after that reset starts only behind it, and a request
  // pending across a core reset starts a few core edges after the core leaves it. The ring's
  // request, operation and chain must not change under such a start, so the ring reset is put at
  // each core cycle around it.
  // Burst 7 of the short case (269 beats, context 7, no candidates), its last eight beats one every
  // 25 cycles so that its passes wait for them
  localparam int WAIT_BURST = 7;
  localparam int WAIT_TAIL = 8;
  localparam int WAIT_TAIL_GAP = 25;

  // The core acknowledges a capture at the edge that ends its reference read, and a capture waiting
  // behind a cut one starts at the next edge. ring_busy falls five ring cycles after the first ring
  // edge that sees the acknowledge, and the host sees it half a cycle later: 55 to 65 ns after the
  // acknowledge with the ring at 10 ns. The sweep covers that with 1.5 ns to spare either side,
  // and the edge after it.
  localparam real WAIT_LEAD_MIN_NS = 53.5;
  localparam real WAIT_LEAD_MAX_NS = 66.5;

  // Ring reset offsets from a core reset's release
  localparam int RELEASE_FIRST = -1;
  localparam int RELEASE_LAST = 9;

  // A ring edge from 'after' on that keeps clear of the core edges, and the number of core edges
  // from the last one to the first one after it. With some core periods every ring edge falls at
  // the same point of the core cycle, so the search stops at the best of 64.
  task automatic pick_ring_edge(input realtime after, output realtime ring_edge, output int core_edges);
    realtime candidate;
    real position;
    real distance;
    real best;

    candidate = last_ring_rise;
    while (candidate < after)
      candidate += ring_period_ns;
    best = -1.0;
    for (int i = 0; i < 64 && best < 0.1; i++) begin
      position = (candidate - last_core_rise) / core_period_ns;
      distance = position - $floor(position);
      if (distance > 0.5)
        distance = 1.0 - distance;
      if (distance > best) begin
        best = distance;
        ring_edge = candidate;
        core_edges = int'($floor(position)) + 1;
      end
      candidate += ring_period_ns;
    end
  endtask

  // The ring's reset acts three ring edges after its pin falls, and the ring's flops clear at the
  // next one, so the pin falls in the middle of the cycle three and a half cycles before that edge.
  task automatic ring_reset_at(input realtime ring_edge);
    #(ring_edge - 3.5 * ring_period_ns - $realtime);
    pulse_reset(0, 1);
  endtask

  // Configuration fields in which a read-back differs from the image
  function automatic string config_differences(input logic [RING_BITS-1:0] chain,
                                                input logic [RING_BITS-1:0] image);
    string shifts;
    string thresholds;
    string sets;
    string text;

    shifts = "";
    thresholds = "";
    sets = "";
    for (int c = 0; c < 8; c++) begin
      if (chain[96 + 28 * c +: 5] !== image[96 + 28 * c +: 5])
        shifts = {shifts, $sformatf(" %0d", c)};
      if (chain[101 + 28 * c +: 21] !== image[101 + 28 * c +: 21])
        thresholds = {thresholds, $sformatf(" %0d", c)};
      if (chain[122 + 28 * c +: 2] !== image[122 + 28 * c +: 2])
        sets = {sets, $sformatf(" %0d", c)};
    end
    text = "";
    if (shifts != "")
      text = {text, ", cap_shift of contexts", shifts};
    if (thresholds != "")
      text = {text, ", threshold of contexts", thresholds};
    if (sets != "")
      text = {text, ", ref_set of contexts", sets};
    if (chain[324:320] !== image[324:320])
      text = {text, ", soft_shift"};
    if (chain[325] !== 1'b0)
      text = {text, ", ref_write"};
    if (chain[332:326] !== image[332:326])
      text = {text, ", ref_addr"};
    else if (ref_known[image[332:326]] && chain[396:333] !== ref_word[image[332:326]])
      text = {text, ", the reference word"};
    if (text == "")
      return "no field";
    return text.substr(2, text.len() - 1);
  endfunction

  // Starts seen by the probes from entry 'first' on: bit 0 an update, bit 1 a capture, bit 2 one
  // at edge 'window' or the edge after it
  function automatic int starts_since(input int first, input int after, input int window);
    int found;
    found = 0;
    for (int i = first; i < probe_start_cycles.size(); i++) begin
      if (probe_start_cycles[i] <= after)
        continue;
      found |= probe_start_captures[i] ? 2 : 1;
      if (probe_start_cycles[i] == window || probe_start_cycles[i] == window + 1)
        found |= 4;
    end
    return found;
  endfunction

  task automatic ring_delayed_start();
    status_t status;
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] chain;
    logic [RING_BITS-1:0] expected;
    realtime ring_edge;
    realtime core_fall;
    realtime core_rise;
    int edges;
    int base;
    int tail;
    int last_due;
    int first_after;
    int first_offset;
    real busy_ns;
    int positions;
    realtime last_time;
    int release_edge;
    int first_start;
    int starts;
    int hits;
    int update_hits;
    int capture_hits;
    int start;
    bit update;
    int offset;
    string what;

    applied_image = OTHER_IMAGE;

    // Case image 1 with every field nonzero: contexts 4 and 6, which the burst does not use, get a
    // reference set, and the address register a loaded word.
    image = cfg_mem[1][RING_BITS-1:0];
    image[96 + 28 * 4 + 26 +: 2] = 2'd2;
    image[96 + 28 * 6 + 26 +: 2] = 2'd1;
    image[332:326] = 7'd101;
    if (!ref_known[101])
      fail("bench: reference word 101 is not loaded");
    ring_period_ns = SHIFT_SWEEP_RING_NS;
    ring_wait(2);
    apply_bits(image);

    // Second ring reset at each core cycle around the start of a capture that waits behind a cut
    // one. A first round with a plain capture finds the end of the reference read from the ports,
    // since ring_busy falls some ring cycles after the core's acknowledge.
    base = beat_base[WAIT_BURST];
    tail = burst_beats[WAIT_BURST] - WAIT_TAIL;
    hits = 0;
    first_offset = 0;
    positions = 0;
    for (int position = -1; position < positions; position++) begin
      // The first round has no second ring reset, and its offset only times the tail.
      offset = (position < 0) ? 100 : first_offset + position;
      ring_period_ns = RING_NS;
      ring_wait(2);

      // The burst up to its tail, so that its first pass is due
      for (int i = tail; i < burst_beats[WAIT_BURST]; i++)
        beat_due[base + i] = 32'h7fffffff;
      segments.push_back('{WAIT_BURST, 0});
      start = core_cycle;
      while (!(src_active && src_burst == WAIT_BURST && src_beat >= tail)) begin
        if (core_cycle - start > 5000) begin
          fail("the burst did not reach its tail");
          finish_run();
        end
        core_wait(1);
      end

      // A capture that waits for the pass, a ring reset 20 to 200 cycles later, and a second capture
      raise_operation(0);
      ring_wait_start();
      if (position >= 0) begin
        core_wait(20 + (offset * 37) % 181);
        if (ring_busy !== 1'b1)
          fail("capture with a pass due: ring_busy fell before the burst's last beat");
        pulse_reset(0, 1);
        wait_ring_idle();
        raise_operation(0);
        ring_wait_start();
        if (ring_busy !== 1'b1)
          fail("capture after a ring reset: ring_busy did not rise");
      end

      // The tail, one beat every 25 cycles, timed so that the ring edge that clears the request
      // comes 'offset' core edges after the edge that takes the last beat
      core_wait(1);
      pick_ring_edge($realtime + (WAIT_TAIL * WAIT_TAIL_GAP + offset + 10) * core_period_ns
                     + 4.0 * ring_period_ns, ring_edge, edges);
      last_due = core_cycle - 2 + edges - offset;
      last_time = last_core_rise + (edges - offset) * core_period_ns;
      first_after = core_cycle - 1 + edges;
      for (int i = 0; i < WAIT_TAIL; i++)
        beat_due[base + tail + i] = last_due - (WAIT_TAIL - 1 - i) * WAIT_TAIL_GAP;
      first_start = probe_start_cycles.size();
      if (position >= 0)
        ring_reset_at(ring_edge);
      wait_ring_idle();
      busy_ns = $realtime - last_time;
      if (last_cap_transfer != last_due + 1)
        fail($sformatf("bench: the last beat went at edge %0d, not %0d", last_cap_transfer, last_due + 1));
      starts = starts_since(first_start, last_due + 1, first_after);

      // The first round reads the capture's own image. In the others the second capture was cut
      // and no update asked for, and a new capture must show the image as written.
      ring_period_ns = SHIFT_SWEEP_RING_NS;
      ring_wait(2);
      if (position < 0) begin
        if (busy_ns <= 0.0) begin
          fail("capture with a pass due: ring_busy fell before the burst's last beat");
          finish_run();
        end
        first_offset = int'($ceil((busy_ns - WAIT_LEAD_MAX_NS) / core_period_ns));
        positions = int'($floor((busy_ns - WAIT_LEAD_MIN_NS) / core_period_ns)) + 2 - first_offset;
        if (trace)
          $display("%t ring_busy seen low %0.3f ns after the last beat", $realtime, busy_ns);
        ring_transfer('0, RING_BITS, chain);
        what = "capture with a pass due";
      end else begin
        if (starts[2])
          hits++;
        if (trace)
          $display("%t ring edge %0d core edges after the last beat: starts %b", $realtime, offset, starts);
        read_ring(RING_BITS, '0, chain);
        what = $sformatf("ring reset %0d core cycles after the last beat, at a capture waiting behind a cut one",
                         offset);
      end
      if (!readback_matches(chain, image)) begin
        fail($sformatf("%s: read back %h, written %h (%s differ)", what, chain[396:96], image[396:96],
                       config_differences(chain, image)));
        apply_bits(image);
      end
    end
    if (start_probe_bound && hits == 0)
      fail("bench: no ring reset of the sweep came in the two core cycles before the waiting capture's start");

    // Ring reset at each core cycle around a core reset's release, with an update or a capture
    // pending. The request starts at the ring edge after the core's pin falls, when the core is
    // already in reset. The core then applies an update in full or not at all, and a capture
    // changes nothing, so the settings read back are the image or the reset state. With the probes
    // the bench also knows whether the core started the request.
    update_hits = 0;
    capture_hits = 0;
    ring_shift_in(image, RING_BITS);
    for (int step = 0; step < 2 * (RELEASE_LAST - RELEASE_FIRST + 1); step++) begin
      update = step <= RELEASE_LAST - RELEASE_FIRST;
      offset = RELEASE_FIRST + step % (RELEASE_LAST - RELEASE_FIRST + 1);
      what = $sformatf("ring reset %0d core cycles after a core reset's release, with %s pending", offset,
                       update ? "an update" : "a capture");
      ring_period_ns = RING_NS;
      ring_wait(2);
      raise_operation(update);
      pins_down(1, 0);
      core_fall = $realtime;
      @(negedge clk_ring);
      ring_update = 1'b0;
      ring_capture = 1'b0;
      if (update ? !update_running : capture_state != 1)
        fail($sformatf("bench: %s: the request did not start before the core reset", what));

      // The core's pin rises in the middle of the core cycle before the edge that the offset
      // counts from.
      core_wait(1);
      pick_ring_edge(core_fall + reset_hold_ns() + (offset + 2) * core_period_ns + 3.5 * ring_period_ns,
                     ring_edge, edges);
      core_rise = last_core_rise + (edges - offset - 0.5) * core_period_ns;
      release_edge = core_cycle - 1 + edges - offset;
      first_after = core_cycle - 1 + edges;
      first_start = probe_start_cycles.size();
      fork
        begin
          #(core_rise - $realtime);
          pins_up(1, 0);
        end
        ring_reset_at(ring_edge);
      join
      wait_ring_idle();
      starts = starts_since(first_start, release_edge - 1, first_after);
      if (starts[2] && update)
        update_hits++;
      else if (starts[2])
        capture_hits++;
      if (trace)
        $display("%t %s: starts %b", $realtime, what, starts);

      ring_period_ns = SHIFT_SWEEP_RING_NS;
      ring_wait(2);
      read_ring(RING_BITS, image, chain);
      if (!update) begin
        if (starts[0])
          fail($sformatf("%s: the core took it as an update", what));
        if (!readback_matches(chain, '0))
          fail($sformatf("%s: read back %h, not the reset state (%s differ)", what, chain[396:96],
                         config_differences(chain, '0)));
      end else if (start_probe_bound || offset < 0) begin
        // A request cleared before the core's pin rose cannot have been seen.
        expected = starts[0] ? image : '0;
        if (starts[1])
          fail($sformatf("%s: the core took it as a capture", what));
        if (!readback_matches(chain, expected))
          fail($sformatf("%s: read back %h, expected %s %h (%s differ)", what, chain[396:96],
                         starts[0] ? "the update, started by the core," : "the reset state", expected[396:96],
                         config_differences(chain, expected)));
      end else if (!readback_matches(chain, image) && !readback_matches(chain, '0)) begin
        fail($sformatf("%s: read back %h, neither the update %h nor the reset state", what, chain[396:96],
                       image[396:96]));
      end
    end
    if (start_probe_bound && (update_hits == 0 || capture_hits == 0))
      fail($sformatf("bench: %0d updates and %0d captures had the ring reset in the two core cycles before their start",
                     update_hits, capture_hits));
    wait_drained(20000);
    check_status(status);
  endtask

  // The first ten bursts of the random case hold its stray first-beat flag and every image.
  localparam int RANDOM_BURSTS = 10;

  task automatic test_random();
    status_t status;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    run_case("random", 400000);
    src_mode = SOURCE_RANDOM;
    cand_ready_percent = 50 + $urandom_range(40);
    res_ready_percent = 50 + $urandom_range(40);
    fft_gap_percent = $urandom_range(30);
    fft_latency_min = 0;
    fft_latency_max = 100;
    latency_bound_on = 0;
    boot(FAST_RING_NS);
    play_range(0, RANDOM_BURSTS - 1);
    wait_drained(300000);
    check_status(status);
  endtask

  // Saturation flag runs. Their bursts are built here: 256 samples or fewer, so each gives
  // only its closing word.
  int sat_number = 64;

  task automatic add_burst(input int context_id, input logic [95:0] samples [$], output int b);
    int first_beat;
    int first_request;
    int first_word;

    b = burst_count;
    first_beat = beat_base[b - 1] + burst_beats[b - 1];
    first_request = req_base[b - 1] + burst_reqs[b - 1];
    first_word = word_base[b - 1] + burst_words[b - 1];
    if (b >= BURST_DEPTH || first_beat + samples.size() > CAP_DEPTH || first_word >= WORD_DEPTH) begin
      fail("the bench holds no more bursts");
      finish_run();
    end
    foreach (samples[i]) begin
      cap_mem[first_beat + i] = {3'b000, 8'(sat_number), i == 0, 3'(context_id), i == samples.size() - 1,
                                 samples[i]};
      beat_due[first_beat + i] = 0;
    end
    res_mem[first_word] = {1'b1, 3'(context_id), 8'(sat_number), 4'd0, 16'd0, 32'd0};
    burst_beats[b] = samples.size();
    burst_reqs[b] = 0;
    burst_words[b] = 1;
    burst_image[b] = NO_IMAGE;
    effective_image[b] = applied_image;
    beat_base[b] = first_beat;
    req_base[b] = first_request;
    word_base[b] = first_word;
    burst_first_beat[b] = -1;
    burst_first_request[b] = -1;
    burst_count++;
    sat_number = (sat_number + 1) % 256;
  endtask

  function automatic logic [95:0] set_antenna(input logic [95:0] sample, input int antenna, input longint i,
                                              input longint q);
    logic [95:0] result;
    result = sample;
    result[24 * antenna +: 12] = 12'(i);
    result[24 * antenna + 12 +: 12] = 12'(q);
    return result;
  endfunction

  // Two samples whose product has the given parts. Three antennas carry 2047 (or -2047, on I or
  // on Q) in the first sample and so add multiples of 2047 to both parts; the fourth carries 1
  // and adds the remainders. Parts up to about 12.5 million can be reached.
  task automatic product_samples(input longint re, input longint im, output logic [95:0] r0, output logic [95:0] r1);
    longint big_re;
    longint big_im;
    longint share_re [4];
    longint share_im [4];
    longint scale;
    longint check_re;
    longint check_im;
    int unit;
    int big;

    big_re = (re + ((re >= 0) ? 1023 : -1023)) / 2047;
    big_im = (im + ((im >= 0) ? 1023 : -1023)) / 2047;
    unit = $urandom_range(3);
    big = 0;
    for (int a = 0; a < 4; a++) begin
      if (a == unit) begin
        share_re[a] = re - 2047 * big_re;
        share_im[a] = im - 2047 * big_im;
      end else begin
        share_re[a] = (big == 0) ? big_re / 3 : ((big == 1) ? (big_re - big_re / 3) / 2 : big_re - big_re / 3 - (big_re - big_re / 3) / 2);
        share_im[a] = (big == 0) ? big_im / 3 : ((big == 1) ? (big_im - big_im / 3) / 2 : big_im - big_im / 3 - (big_im - big_im / 3) / 2);
        big++;
      end
    end

    r0 = '0;
    r1 = '0;
    for (int a = 0; a < 4; a++) begin
      scale = (a == unit) ? 1 : 2047;
      if ($urandom_range(1) == 1)
        scale = -scale;
      // first sample (scale, 0): re += scale * I1, im += scale * Q1
      // first sample (0, scale): re += scale * Q1, im -= scale * I1
      if ($urandom_range(1) == 0) begin
        r0 = set_antenna(r0, a, scale, 0);
        r1 = set_antenna(r1, a, (scale > 0) ? share_re[a] : -share_re[a], (scale > 0) ? share_im[a] : -share_im[a]);
      end else begin
        r0 = set_antenna(r0, a, 0, scale);
        r1 = set_antenna(r1, a, (scale > 0) ? -share_im[a] : share_im[a], (scale > 0) ? share_re[a] : -share_re[a]);
      end
    end

    product_parts(r0, r1, check_re, check_im);
    if (check_re != re || check_im != im)
      fail($sformatf("bench: samples %h and %h give (%0d, %0d), not (%0d, %0d)", r0, r1, check_re, check_im, re, im));
  endtask

  // The largest part that still rounds into -128 to 127 at the shift, or the smallest past it
  function automatic longint bound_value(input int shift, input bit negative, input bit past);
    longint top;
    longint magnitude;
    top = negative ? 128 : 127;
    if (shift == 0)
      magnitude = top + past;
    else
      magnitude = (top << shift) + (longint'(1) << (shift - 1)) - 1 + past;
    return negative ? -magnitude : magnitude;
  endfunction

  // Capture and shift out the status fields. The flag model checks bit 86 on the way; a directed
  // step also names the value it must have (-1 leaves it to the model).
  task automatic expect_flag(input string what, input int expected);
    logic [RING_BITS-1:0] chain;
    read_ring(96, '0, chain);
    check_flag(what, chain, expected);
  endtask

  task automatic check_flag(input string what, input logic [RING_BITS-1:0] chain, input int expected);
    if (expected < 0)
      return;
    if (chain[86] !== 1'(expected))
      fail($sformatf("%s: saturated reads %b, expected %0d", what, chain[86], expected));
    else if (last_flag_outcomes != ((expected != 0) ? 2 : 1))
      fail($sformatf("%s: the flag model allows %0d, not only %0d", what, last_flag_outcomes, expected));
  endtask

  task automatic play_and_drain(input int b);
    play(b);
    wait_drained(20000);
  endtask

  task automatic pair_burst(input int context_id, input longint re, input longint im, output int b);
    logic [95:0] samples[$];
    logic [95:0] r0;
    logic [95:0] r1;
    product_samples(re, im, r0, r1);
    samples.push_back(r0);
    samples.push_back(r1);
    add_burst(context_id, samples, b);
  endtask

  // Every part at a bound of -128 to 127 and none past it, then each part past each bound alone
  localparam int SAT_CONTEXTS = 8;
  int sat_shifts [SAT_CONTEXTS] = '{0, 1, 4, 9, 14, 18, 31, 6};

  task automatic test_saturation_arithmetic();
    logic [RING_BITS-1:0] image;
    logic [95:0] samples[$];
    logic [95:0] r0;
    logic [95:0] r1;
    longint fit_high;
    longint fit_low;
    longint past;
    longint other;
    longint re;
    longint im;
    int shift;
    int b;
    int expected;

    image = random_image();
    for (int c = 0; c < SAT_CONTEXTS; c++)
      image[96 + 28 * c +: 5] = 5'(sat_shifts[c]);
    cfg_mem[image_count] = {3'b000, image};
    apply_image(image_count);
    image_count++;
    expect_flag("capture before the directed bursts", -1);

    for (int c = 0; c < 5; c++) begin
      shift = sat_shifts[c];
      fit_high = bound_value(shift, 0, 0);
      fit_low = bound_value(shift, 1, 0);
      if (part_clamps(fit_high, shift) || part_clamps(fit_low, shift) || !part_clamps(bound_value(shift, 0, 1), shift)
          || !part_clamps(bound_value(shift, 1, 1), shift))
        fail($sformatf("bench: bounds %0d and %0d at shift %0d", fit_low, fit_high, shift));

      // Zero samples between the pairs keep the products between them at zero.
      samples.delete();
      for (int k = 0; k < 4; k++) begin
        product_samples(k[0] ? fit_low : fit_high, k[1] ? fit_low : fit_high, r0, r1);
        if (k > 0)
          samples.push_back('0);
        samples.push_back(r0);
        samples.push_back(r1);
      end
      add_burst(c, samples, b);
      play_and_drain(b);
      expect_flag($sformatf("parts of %0d and %0d at shift %0d", fit_low, fit_high, shift), 0);

      for (int k = 0; k < 4; k++) begin
        past = bound_value(shift, k[0], 1);
        other = ($urandom_range(1) == 1) ? fit_high : fit_low;
        re = k[1] ? other : past;
        im = k[1] ? past : other;
        pair_burst(c, re, im, b);
        play_and_drain(b);
        expect_flag($sformatf("product (%0d, %0d) at shift %0d", re, im, shift), 1);
      end
      expect_flag($sformatf("second capture after the clamps at shift %0d", shift), 0);
    end

    // The largest products: shift 18 still clamps the top of each part, but not the bottom of
    // the real part; shift 31 clamps nothing.
    for (int k = 0; k < 6; k++) begin
      logic [11:0] first_i;
      logic [11:0] first_q;
      logic [11:0] second_i;
      logic [11:0] second_q;
      first_i = 12'h800;
      first_q = 12'h800;
      second_i = (k % 3 == 0) ? 12'h800 : 12'h7ff;
      second_q = (k % 3 == 2) ? 12'h7ff : 12'h800;
      samples.delete();
      samples.push_back({4{first_q, first_i}});
      samples.push_back({4{second_q, second_i}});
      product_parts(samples[0], samples[1], re, im);
      shift = sat_shifts[(k < 3) ? 5 : 6];
      expected = int'(part_clamps(re, shift) || part_clamps(im, shift));
      add_burst((k < 3) ? 5 : 6, samples, b);
      play_and_drain(b);
      expect_flag($sformatf("product (%0d, %0d) at shift %0d", re, im, shift), expected);
    end
    expect_flag("capture after the largest products", 0);
  endtask

  // One clamping product, its part noted at a chosen edge around the edge of capture A, then
  // capture B: exactly one of them must report it. Offsets count from the earliest edge that the
  // capture can have.
  int window_trials = 0;
  int window_first = 0;
  int window_second = 0;
  int window_offset_min = 1000;
  int window_offset_max = -1000;
  int window_misses = 0;

  // The capture runs with the ring at the given period, the shifts with the fast ring.
  task automatic window_trial(input int b, input bit imaginary, input int offset, input real capture_ns);
    logic [RING_BITS-1:0] chain;
    realtime start_time;
    int lead;
    int first_edge;
    int noted;
    int accept;
    int reference_edge;
    bit first;
    bit second;

    ring_period_ns = capture_ns;
    ring_wait(2);
    wait_ring_idle();
    @(negedge clk_ring);
    lead = int'($ceil(24.0 * core_period_ns / ring_period_ns));
    start_time = $realtime + ring_period_ns / 2.0 + lead * ring_period_ns;
    first_edge = model_cycle + int'($ceil((start_time - 0.0005 - model_cycle_time) / core_period_ns));
    noted = first_edge + 2 + offset;
    accept = noted - (imaginary ? 9 : 8);
    beat_due[beat_base[b]] = accept - 4;
    beat_due[beat_base[b] + 1] = accept - 1;
    last_clamp_cycle = -1;
    play(b);

    repeat (lead)
      @(negedge clk_ring);
    if (ring_busy !== 1'b0)
      fail("ring_busy high before a timed capture");
    ring_capture = 1'b1;
    @(negedge clk_ring);
    ring_capture = 1'b0;
    while (ring_busy !== 1'b0)
      @(negedge clk_ring);
    if (capture_start < start_time - 0.001 || capture_start > start_time + 0.001)
      fail($sformatf("bench: the timed capture started at %0.3f ns, not %0.3f ns", capture_start, start_time));
    ring_period_ns = FAST_RING_NS;
    ring_wait(1);
    ring_transfer('0, 96, chain);
    reference_edge = probes_bound ? capture_freeze : capture_low;
    first = chain[86];
    read_ring(96, '0, chain);
    second = chain[86];

    if (last_clamp_cycle != noted)
      window_misses++;
    if (first === second)
      fail($sformatf("clamp at edge %0d, %0d edges from the capture at %0d: the two captures read %b and %b",
                     last_clamp_cycle, last_clamp_cycle - reference_edge, reference_edge, first, second));
    window_trials++;
    if (first === 1'b1)
      window_first++;
    else
      window_second++;
    if (last_clamp_cycle - reference_edge < window_offset_min)
      window_offset_min = last_clamp_cycle - reference_edge;
    if (last_clamp_cycle - reference_edge > window_offset_max)
      window_offset_max = last_clamp_cycle - reference_edge;
  endtask

  task automatic test_saturation_window();
    int b [2];
    real saved_ring_ns;
    string reference;
    string misses;

    pair_burst(0, 300, -20, b[0]);
    pair_burst(0, 20, -300, b[1]);
    saved_ring_ns = ring_period_ns;
    for (int offset = -4; offset <= 6; offset++) begin
      window_trial(b[0], 0, offset, FAST_RING_NS);
      window_trial(b[1], 1, offset, FAST_RING_NS);
    end
    for (int offset = -3; offset <= 8; offset++)
      window_trial(b[offset & 1], offset[0], offset, SWEEP_RING_NS);
    for (int offset = -3; offset <= 17; offset += 2)
      window_trial(b[(offset >> 1) & 1], offset[1], offset, RING_NS);
    ring_period_ns = saved_ring_ns;
    ring_wait(2);
    wait_drained(20000);

    reference = "earliest edge of the capture";
    if (probes_bound)
      reference = "capture's edge";
    misses = "";
    if (window_misses > 0)
      misses = $sformatf(", %0d beats off their edge", window_misses);
    $display("capture window: %0d trials, clamps %0d to %0d edges from the %s, %0d reported by the first capture, %0d by the second%s",
             window_trials, window_offset_min, window_offset_max, reference, window_first, window_second, misses);
    if (window_first == 0 || window_second == 0)
      fail("the capture window sweep saw only one outcome");
    if (probes_bound && (window_offset_min >= 0 || window_offset_max < 0))
      fail("the capture window sweep did not reach both sides of the capture's edge");
  endtask

  task automatic test_cfg2();
    status_t status;

    test_plain("cfg2", 0, 100000);
    cycle_limit = core_cycle + 150000;
    if (trace)
      $display("%t cycle %0d: directed bursts", $realtime, core_cycle);
    test_saturation_arithmetic();
    if (trace)
      $display("%t cycle %0d: capture window", $realtime, core_cycle);
    test_saturation_window();
    if (trace)
      $display("%t cycle %0d: done", $realtime, core_cycle);
    wait_drained(20000);
    check_status(status);
  endtask

  // Flag against both resets, from zero settings after a core reset: every context has
  // cap_shift 0, so any part beyond -128 to 127 clamps. The two cuts of a capture run with the
  // ring at 10 ns, where the core's side of a handshake is short against one ring cycle; the
  // rest runs with the fast ring.
  task automatic test_saturation_resets();
    status_t status;
    logic [RING_BITS-1:0] chain;
    logic [RING_BITS-1:0] image;
    logic [95:0] samples[$];
    realtime start_time;
    realtime delay_ns;
    int clamp_burst;
    int long_burst;
    int capture_edges;
    int start;

    pulse_reset(1, 0);
    core_wait(20);
    pair_burst(0, 300, 0, clamp_burst);
    for (int k = 0; k < 48; k++)
      samples.push_back(96'(100 + k));
    add_burst(1, samples, long_burst);

    // Capture that a core reset interrupts: the pin falls just before the ring edge that takes
    // the capture, so the core is in reset when the request arrives.
    play_and_drain(clamp_burst);
    @(negedge clk_ring);
    ring_capture = 1'b1;
    pins_down(1, 0);
    start_time = $realtime;
    @(negedge clk_ring);
    ring_capture = 1'b0;
    if (capture_start < start_time)
      fail("bench: the capture did not start before ring_busy rose for the core reset");
    #(start_time + reset_hold_ns() - $realtime);
    pins_up(1, 0);
    wait_ring_idle();
    ring_period_ns = FAST_RING_NS;
    ring_wait(2);
    ring_transfer('0, 96, chain);
    check_flag("capture interrupted by a core reset", chain, 0);
    expect_flag("capture after an interrupted capture", 0);

    // Ring reset during a capture, once its clk_core edge has passed: the flag went with the
    // chain, which reads all zeros.
    play_and_drain(clamp_burst);
    ring_period_ns = RING_NS;
    ring_wait(2);
    raise_operation(0);
    @(posedge clk_ring);
    @(negedge clk_ring);
    ring_capture = 1'b0;
    if (capture_state != 1)
      fail("bench: no capture running for the ring reset");
    #(capture_high_time - $realtime + 0.2);
    if (ring_busy !== 1'b1)
      fail("bench: the capture ended before its ring reset");
    pulse_reset(0, 1);
    ring_period_ns = FAST_RING_NS;
    ring_wait(2);
    wait_ring_idle();
    ring_transfer('0, RING_BITS, chain);
    if (chain !== '0)
      fail($sformatf("chain after a ring reset during a capture reads %h, not zeros", chain));
    expect_flag("capture after a ring reset during a capture", 0);
    play_and_drain(clamp_burst);
    expect_flag("capture after a new clamp", 1);

    // Core reset in mid-burst with the flag set. The tail is taken and dropped, so its clamps
    // must not count; a capture from the first cycle after the reset reads 0.
    play(long_burst);
    start = core_cycle;
    while (!(src_active && src_burst == long_burst && src_beat >= 24)) begin
      if (core_cycle - start > 20000) begin
        fail("the clamping burst did not reach its middle");
        finish_run();
      end
      core_wait(1);
    end
    pulse_reset(1, 0);
    ring_capture = 1'b1;
    ring_start_and_finish(0);
    ring_transfer('0, 96, chain);
    check_flag("capture from the first cycle after a core reset in mid-burst", chain, 0);
    wait_drained(20000);
    expect_flag("capture after the dropped tail", 0);

    // Ring reset alone with the flag set, a capture from the first cycle after it
    play_and_drain(clamp_burst);
    pulse_reset(0, 1);
    ring_capture = 1'b1;
    ring_start_and_finish(0);
    ring_transfer('0, 96, chain);
    check_flag("capture from the first cycle after a ring reset", chain, 1);
    expect_flag("second capture after a ring reset", 0);

    // Update from the first cycle after a ring reset with the flag set: the flag stays.
    play_and_drain(clamp_burst);
    pulse_reset(0, 1);
    ring_update = 1'b1;
    ring_start_and_finish(0);
    expect_flag("capture after an update from the first cycle after a ring reset", 1);

    // An update ignores the status bits, the flag among them.
    image = '0;
    image[95:0] = '1;
    apply_bits(image);
    read_ring(RING_BITS, '0, chain);
    check_flag("capture after an update with the status bits set", chain, 0);
    expect_readback("update with the status bits set", chain, image);

    // Update from the first cycle after a core reset with the flag set
    play_and_drain(clamp_burst);
    pulse_reset(1, 0);
    ring_update = 1'b1;
    ring_start_and_finish(0);
    expect_flag("capture after an update from the first cycle after a core reset", 0);

    // Each reset in each ring cycle of a capture handshake with the flag set. The flag model
    // judges each capture that follows.
    ring_operation(0, 1);
    capture_edges = handshake_edges;
    for (int k = 0; k < 2 * (capture_edges + 2); k++) begin
      play_and_drain(clamp_burst);
      raise_operation(0);
      while (ring_busy !== 1'b0)
        @(negedge clk_ring);
      @(posedge clk_ring);
      start_time = $realtime;
      fork
        begin
          @(negedge clk_ring);
          ring_capture = 1'b0;
        end
      join_none
      delay_ns = (k / 2) * ring_period_ns + cycle_phase(k);
      #(start_time + delay_ns - $realtime);
      pulse_reset(k % 2 == 0, k % 2 == 1);
      wait_ring_idle();

      // The core completes a capture that a core reset cuts, but a ring reset empties the chain.
      if (k % 2 == 0) begin
        ring_transfer('0, 96, chain);
        expect_flag($sformatf("capture after a core reset %0.2f ns into a capture", delay_ns), 0);
      end else begin
        expect_flag($sformatf("capture after a ring reset %0.2f ns into a capture", delay_ns), -1);
      end
    end
    applied_image = NO_IMAGE;
    wait_drained(20000);
    check_status(status);
    ring_period_ns = RING_NS;
    ring_wait(2);
  endtask

  // Run selection
  initial begin
    trace = $test$plusargs("trace");
    if ($value$plusargs("cases=%s", case_root))
      ;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
    end
    #(0.01);

    case (test_name)
      "workload":
        test_workload("", SOURCE_FULL, RING_NS, 3);
      "rate25":
        test_workload("_rate25", SOURCE_RATE25, FAST_RING_NS, 1);
      "short":
        test_plain("short", 1, 120000);
      "extreme":
        test_extreme();
      "cfg2":
        test_cfg2();
      "fft_reset": begin
        test_fft_reset();
        fft_stray_beats();
      end
      "ring_reset":
        test_ring_reset();
      "cand_stall":
        test_cand_stall();
      "resets":
        test_resets();
      "reset_tail":
        test_reset_tail();
      "random":
        test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if (pt_checked == 0)
      fail("pass-through was never checked");
    finish_run();
  end

endmodule
