// Ubedal-CSE top level
module ubedal_cse #(
  parameter int LANES = 10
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets
  logic rst_core;
  logic rst_ring;

  cse_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n_async(rst_core_n),
    .rst        (rst_core)
  );

  cse_reset_sync u_rst_ring (
    .clk        (clk_ring),
    .rst_n_async(rst_ring_n),
    .rst        (rst_ring)
  );

  // settings and status
  logic [39:0]  cfg_cap_shift;
  logic [167:0] cfg_threshold;
  logic [15:0]  cfg_ref_set;
  logic [4:0]   cfg_soft_shift;
  logic         burst_closed;
  logic         st_idle;
  logic         st_clamp;
  logic         st_pass_start;
  logic         st_fft_drop;
  logic         st_transform_done;
  logic [7:0]   st_transform_cycles;

  // ingest to capture buffer
  logic         prod_valid;
  logic         prod_ready;
  logic [127:0] prod_data;
  logic [3:0]   prod_count;
  logic         prod_first;
  logic         prod_last;
  logic [38:0]  prod_desc;

  cse_ingest u_ingest (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .cap_tdata     (cap_tdata),
    .cap_tuser     (cap_tuser),
    .cap_tid       (cap_tid),
    .cap_tlast     (cap_tlast),
    .cap_tvalid    (cap_tvalid),
    .cap_tready    (cap_tready),
    .cfg_cap_shift (cfg_cap_shift),
    .cfg_threshold (cfg_threshold),
    .cfg_ref_set   (cfg_ref_set),
    .cfg_soft_shift(cfg_soft_shift),
    .burst_closed  (burst_closed),
    .prod_valid    (prod_valid),
    .prod_ready    (prod_ready),
    .prod_data     (prod_data),
    .prod_count    (prod_count),
    .prod_first    (prod_first),
    .prod_last     (prod_last),
    .prod_desc     (prod_desc),
    .st_idle       (st_idle),
    .st_clamp      (st_clamp)
  );

  // capture buffer to correlator
  logic         run_start;
  logic [2:0]   run_shift;
  logic [4:0]   run_lanes;
  logic [14:0]  run_offset;
  logic         run_last;
  logic [15:0]  run_offsets;
  logic [38:0]  run_desc;
  logic         run_allow;
  logic         run_allow_first;
  logic         cap_busy;
  logic         head_valid;
  logic [1:0]   head_slot;
  logic [127:0] head_word;
  logic         body_valid;
  logic [127:0] body_word;

  cse_capbuf #(
    .LANES(LANES)
  ) u_capbuf (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .prod_valid     (prod_valid),
    .prod_ready     (prod_ready),
    .prod_data      (prod_data),
    .prod_count     (prod_count),
    .prod_first     (prod_first),
    .prod_last      (prod_last),
    .prod_desc      (prod_desc),
    .run_start      (run_start),
    .run_shift      (run_shift),
    .run_lanes      (run_lanes),
    .run_offset     (run_offset),
    .run_last       (run_last),
    .run_offsets    (run_offsets),
    .run_desc       (run_desc),
    .run_allow      (run_allow),
    .run_allow_first(run_allow_first),
    .cap_busy       (cap_busy),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_word      (head_word),
    .body_valid     (body_valid),
    .body_word      (body_word)
  );

  // correlator to peak unit, reference port
  logic                pass_valid;
  logic [72*LANES-1:0] pass_acc;
  logic [LANES-1:0]    pass_lane_valid;
  logic [14:0]         pass_offset;
  logic                pass_last;
  logic [38:0]         pass_desc;
  logic [15:0]         pass_offsets;
  logic                peak_free;
  logic                ref_req;
  logic                ref_we;
  logic [6:0]          ref_addr;
  logic [63:0]         ref_wdata;
  logic                ref_ack;
  logic [63:0]         ref_rdata;

  cse_correlator #(
    .LANES(LANES)
  ) u_correlator (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .run_start      (run_start),
    .run_shift      (run_shift),
    .run_lanes      (run_lanes),
    .run_offset     (run_offset),
    .run_last       (run_last),
    .run_offsets    (run_offsets),
    .run_desc       (run_desc),
    .run_allow      (run_allow),
    .run_allow_first(run_allow_first),
    .cap_busy       (cap_busy),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_word      (head_word),
    .body_valid     (body_valid),
    .body_word      (body_word),
    .pass_valid     (pass_valid),
    .pass_acc       (pass_acc),
    .pass_lane_valid(pass_lane_valid),
    .pass_offset    (pass_offset),
    .pass_last      (pass_last),
    .pass_desc      (pass_desc),
    .pass_offsets   (pass_offsets),
    .peak_free      (peak_free),
    .ref_req        (ref_req),
    .ref_we         (ref_we),
    .ref_addr       (ref_addr),
    .ref_wdata      (ref_wdata),
    .ref_ack        (ref_ack),
    .ref_rdata      (ref_rdata),
    .st_pass_start  (st_pass_start)
  );

  // peak unit to dispatcher
  logic        list_valid;
  logic [38:0] list_desc;
  logic [15:0] list_offsets;
  logic        list_rd_en;
  logic [3:0]  list_rd_idx;
  logic [36:0] list_rd_data;
  logic        list_release;

  cse_peak #(
    .LANES(LANES)
  ) u_peak (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .pass_valid     (pass_valid),
    .pass_acc       (pass_acc),
    .pass_lane_valid(pass_lane_valid),
    .pass_offset    (pass_offset),
    .pass_last      (pass_last),
    .pass_desc      (pass_desc),
    .pass_offsets   (pass_offsets),
    .peak_free      (peak_free),
    .list_valid     (list_valid),
    .list_desc      (list_desc),
    .list_offsets   (list_offsets),
    .list_rd_en     (list_rd_en),
    .list_rd_idx    (list_rd_idx),
    .list_rd_data   (list_rd_data),
    .list_release   (list_release)
  );

  // dispatcher, receiver and results
  logic        req_issue;
  logic        req_slot;
  logic [1:0]  req_nid2;
  logic [4:0]  req_soft_shift;
  logic        flush_issue;
  logic [1:0]  slot_free;
  logic        flushed;
  logic        ord_valid;
  logic        ord_ready;
  logic        ord_closing;
  logic [63:0] ord_word;

  cse_dispatch u_dispatch (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .list_valid    (list_valid),
    .list_desc     (list_desc),
    .list_offsets  (list_offsets),
    .list_rd_en    (list_rd_en),
    .list_rd_idx   (list_rd_idx),
    .list_rd_data  (list_rd_data),
    .list_release  (list_release),
    .cand_data     (cand_data),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .req_issue     (req_issue),
    .req_slot      (req_slot),
    .req_nid2      (req_nid2),
    .req_soft_shift(req_soft_shift),
    .flush_issue   (flush_issue),
    .slot_free     (slot_free),
    .flushed       (flushed),
    .ord_valid     (ord_valid),
    .ord_ready     (ord_ready),
    .ord_closing   (ord_closing),
    .ord_word      (ord_word)
  );

  // receiver to decoder
  logic         rx_cand_valid;
  logic         rx_cand_slot;
  logic [1:0]   rx_cand_nid2;
  logic [4:0]   rx_cand_soft_shift;
  logic         dec_take;
  logic         sss_rd_en;
  logic [7:0]   sss_rd_addr;
  logic [255:0] sss_rd_data;
  logic         slot_release;
  logic         slot_release_id;
  logic         dec_admit;

  cse_sss_rx u_sss_rx (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .fft_data          (fft_data),
    .fft_tag           (fft_tag),
    .fft_last          (fft_last),
    .fft_valid         (fft_valid),
    .fft_ready         (fft_ready),
    .req_issue         (req_issue),
    .req_slot          (req_slot),
    .req_nid2          (req_nid2),
    .req_soft_shift    (req_soft_shift),
    .flush_issue       (flush_issue),
    .slot_free         (slot_free),
    .flushed           (flushed),
    .rx_cand_valid     (rx_cand_valid),
    .rx_cand_slot      (rx_cand_slot),
    .rx_cand_nid2      (rx_cand_nid2),
    .rx_cand_soft_shift(rx_cand_soft_shift),
    .dec_take          (dec_take),
    .sss_rd_en         (sss_rd_en),
    .sss_rd_addr       (sss_rd_addr),
    .sss_rd_data       (sss_rd_data),
    .slot_release      (slot_release),
    .slot_release_id   (slot_release_id),
    .dec_admit         (dec_admit),
    .st_fft_drop       (st_fft_drop)
  );

  // soft values to transform
  logic        soft_full;
  logic [1:0]  soft_nid2;
  logic [4:0]  soft_rd_word;
  logic [39:0] soft_rd_data;
  logic        soft_release;
  logic        soft_release_due;

  cse_sss_soft u_sss_soft (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .rx_cand_valid     (rx_cand_valid),
    .rx_cand_slot      (rx_cand_slot),
    .rx_cand_nid2      (rx_cand_nid2),
    .rx_cand_soft_shift(rx_cand_soft_shift),
    .dec_take          (dec_take),
    .sss_rd_en         (sss_rd_en),
    .sss_rd_addr       (sss_rd_addr),
    .sss_rd_data       (sss_rd_data),
    .slot_release      (slot_release),
    .slot_release_id   (slot_release_id),
    .dec_admit         (dec_admit),
    .soft_full         (soft_full),
    .soft_nid2         (soft_nid2),
    .soft_rd_word      (soft_rd_word),
    .soft_rd_data      (soft_rd_data),
    .soft_release      (soft_release),
    .soft_release_due  (soft_release_due)
  );

  // transform to results
  logic        dec_res_valid;
  logic        dec_res_ready;
  logic [9:0]  dec_res_cell;
  logic [16:0] dec_res_peak;

  cse_fht u_fht (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .soft_full          (soft_full),
    .soft_nid2          (soft_nid2),
    .soft_rd_word       (soft_rd_word),
    .soft_rd_data       (soft_rd_data),
    .soft_release       (soft_release),
    .soft_release_due   (soft_release_due),
    .dec_res_valid      (dec_res_valid),
    .dec_res_ready      (dec_res_ready),
    .dec_res_cell       (dec_res_cell),
    .dec_res_peak       (dec_res_peak),
    .st_transform_done  (st_transform_done),
    .st_transform_cycles(st_transform_cycles)
  );

  cse_result u_result (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .ord_valid    (ord_valid),
    .ord_ready    (ord_ready),
    .ord_closing  (ord_closing),
    .ord_word     (ord_word),
    .dec_res_valid(dec_res_valid),
    .dec_res_ready(dec_res_ready),
    .dec_res_cell (dec_res_cell),
    .dec_res_peak (dec_res_peak),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .burst_closed (burst_closed)
  );

  // register ring and configuration
  logic         ring_req;
  logic         ring_req_capture;
  logic [300:0] ring_image;
  logic         cfg_ack;
  logic         cfg_ready;
  logic [396:0] cfg_image;

  cse_ring u_ring (
    .clk             (clk_ring),
    .rst             (rst_ring),
    .scan_en         (scan_en),
    .ring_si         (ring_si),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_capture    (ring_capture),
    .ring_so         (ring_so),
    .ring_busy       (ring_busy),
    .ring_req        (ring_req),
    .ring_req_capture(ring_req_capture),
    .ring_image      (ring_image),
    .cfg_ack         (cfg_ack),
    .cfg_ready       (cfg_ready),
    .cfg_image       (cfg_image)
  );

  cse_config u_config (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .ring_req           (ring_req),
    .ring_req_capture   (ring_req_capture),
    .ring_image         (ring_image),
    .cfg_ack            (cfg_ack),
    .cfg_ready          (cfg_ready),
    .cfg_image          (cfg_image),
    .cfg_cap_shift      (cfg_cap_shift),
    .cfg_threshold      (cfg_threshold),
    .cfg_ref_set        (cfg_ref_set),
    .cfg_soft_shift     (cfg_soft_shift),
    .ref_req            (ref_req),
    .ref_we             (ref_we),
    .ref_addr           (ref_addr),
    .ref_wdata          (ref_wdata),
    .ref_ack            (ref_ack),
    .ref_rdata          (ref_rdata),
    .burst_closed       (burst_closed),
    .st_fft_drop        (st_fft_drop),
    .st_transform_done  (st_transform_done),
    .st_transform_cycles(st_transform_cycles),
    .st_pass_start      (st_pass_start),
    .st_idle            (st_idle),
    .st_clamp           (st_clamp),
    .flushed            (flushed)
  );

  // pass-through
  cse_passthrough u_passthrough (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .pt_in_data  (pt_in_data),
    .pt_in_valid (pt_in_valid),
    .pt_out_data (pt_out_data),
    .pt_out_valid(pt_out_valid)
  );

  // Scan chains are stitched after synthesis, which replaces this tie and reads scan_in.
  assign scan_out = '0;

endmodule
