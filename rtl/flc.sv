// Flush coalescer top level
module flc #(
  parameter int INFLIGHT_ENTRIES = flc_pkg::INFLIGHT_ENTRIES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // West edge, DRAM cache
  input  logic         dirty_valid,
  output logic         dirty_ready,
  input  logic [63:0]  dirty_event,
  input  logic         inval_valid,
  output logic         inval_ready,
  input  logic [63:0]  inval_event,
  output logic         notice_valid,
  input  logic         notice_ready,
  output logic [63:0]  notice_data,

  // East edge, flash back-end
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,
  output logic         desc_last,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [31:0]  cpl_data,

  // South edge, APB
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // South edge, test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         shift_clk0,
  input  logic         shift_clk1,
  input  logic         shift_clk2,
  input  logic         shift_clk3,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  import flc_pkg::*;

  // Chains are stitched in layout, after the floorplan
  assign scan_out = '0;

  // Core reset and the APB clock in test mode
  logic rst;
  logic apb_clock;

  flc_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (rst)
  );

  flc_clock_mux u_apb_clock_mux (
    .clk_in    (apb_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clock)
  );

  // Intake
  logic                match_valid;
  logic                match_inval;
  logic [KEY_W-1:0]    match_key;
  logic [PAGE_W-1:0]   match_page;
  logic [SEQ_W-1:0]    match_seq;
  logic                ev_valid;
  logic                ev_ready;
  logic                ev_inval;
  logic [KEY_W-1:0]    ev_key;
  logic [RECORD_W-1:0] ev_record;
  logic [SEQ_W-1:0]    ev_seq;
  logic                applied_valid;
  logic [SEQ_W-1:0]    applied_seq;
  logic                event_accepted;
  logic                mbist_active;
  logic                mbist_clear;

  flc_intake u_intake (
    .clk            (core_clk),
    .rst            (rst),
    .hold           (mbist_active),
    .dirty_valid    (dirty_valid),
    .dirty_ready    (dirty_ready),
    .dirty_event    (dirty_event),
    .inval_valid    (inval_valid),
    .inval_ready    (inval_ready),
    .inval_event    (inval_event),
    .match_valid    (match_valid),
    .match_inval    (match_inval),
    .match_key      (match_key),
    .match_page     (match_page),
    .match_seq      (match_seq),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_inval       (ev_inval),
    .ev_key         (ev_key),
    .ev_record      (ev_record),
    .ev_seq         (ev_seq),
    .applied_valid  (applied_valid),
    .applied_seq    (applied_seq),
    .event_accepted (event_accepted)
  );

  // Directory and pipeline control
  logic                  cfg_flush;
  logic                  cfg_age_enable;
  logic [15:0]           cfg_age_period;
  logic                  directory_flush_busy;
  logic                  issue_flush_busy;
  logic                  flush_busy;
  logic                  snap_busy;
  logic                  snap_waiting;
  logic                  row_read;
  logic [ROW_ID_W-1:0]   row_read_id;
  logic                  row_write;
  logic [ROW_ID_W-1:0]   row_write_id;
  logic                  stage_valid;
  logic                  stage_event;
  logic [1:0]            stage_op;
  logic [KEY_W-1:0]      stage_key;
  logic [RECORD_W-1:0]   stage_record;
  logic [SEQ_W-1:0]      stage_seq;
  logic                  stage_forward_row;
  logic                  stage_forward_count;
  logic [COUNT_W-1:0]    stage_count;
  logic [RECORDS-1:0]    stage_mask;
  logic                  stage_issue;
  logic [KEY_W-1:0]      stage_snap_key;
  logic [COUNT_W-1:0]    stage_snap_count;
  logic [RECORDS-1:0]    stage_snap_mask;
  logic [1:0]            stage_snap_reason;
  logic [SEQ_W-1:0]      stage_snap_seq;
  logic [COUNT_W-1:0]    insert_count;
  logic                  b128_sel;
  logic                  b128_ce;
  logic                  b128_we;
  logic [SET_W-1:0]      b128_addr;
  logic [DIR_ROW_W-1:0]  b128_wdata;
  logic [DIR_ROW_W-1:0]  b128_rdata;

  flc_directory u_directory (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .ev_valid            (ev_valid),
    .ev_ready            (ev_ready),
    .ev_inval            (ev_inval),
    .ev_key              (ev_key),
    .ev_record           (ev_record),
    .ev_seq              (ev_seq),
    .match_valid         (match_valid),
    .match_seq           (match_seq),
    .cfg_flush           (cfg_flush),
    .cfg_age_enable      (cfg_age_enable),
    .cfg_age_period      (cfg_age_period),
    .flush_busy          (directory_flush_busy),
    .mbist_active        (mbist_active),
    .mbist_clear         (mbist_clear),
    .snap_busy           (snap_busy),
    .snap_waiting        (snap_waiting),
    .row_read            (row_read),
    .row_read_id         (row_read_id),
    .row_write           (row_write),
    .row_write_id        (row_write_id),
    .stage_valid         (stage_valid),
    .stage_event         (stage_event),
    .stage_op            (stage_op),
    .stage_key           (stage_key),
    .stage_record        (stage_record),
    .stage_seq           (stage_seq),
    .stage_forward_row   (stage_forward_row),
    .stage_forward_count (stage_forward_count),
    .stage_count         (stage_count),
    .stage_mask          (stage_mask),
    .stage_issue         (stage_issue),
    .stage_snap_key      (stage_snap_key),
    .stage_snap_count    (stage_snap_count),
    .stage_snap_mask     (stage_snap_mask),
    .stage_snap_reason   (stage_snap_reason),
    .stage_snap_seq      (stage_snap_seq),
    .insert_count        (insert_count),
    .bist_sel            (b128_sel),
    .bist_ce             (b128_ce),
    .bist_we             (b128_we),
    .bist_addr           (b128_addr),
    .bist_wdata          (b128_wdata),
    .bist_rdata          (b128_rdata)
  );

  assign flush_busy = directory_flush_busy | issue_flush_busy;

  // Bucket store
  logic [ROW_W-1:0]      read_row;
  logic [ROW_W-1:0]      write_row;
  logic                  b256_sel;
  logic                  b256_ce;
  logic                  b256_we;
  logic [ROW_ADDR_W-1:0] b256_addr;
  logic [SLICE_W-1:0]    b256_wdata;
  logic [2*ROW_W-1:0]    b256_rdata;

  flc_bucket_store u_bucket_store (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .read       (row_read),
    .read_id    (row_read_id),
    .write      (row_write),
    .write_id   (row_write_id),
    .write_row  (write_row),
    .read_row   (read_row),
    .bist_sel   (b256_sel),
    .bist_ce    (b256_ce),
    .bist_we    (b256_we),
    .bist_addr  (b256_addr),
    .bist_wdata (b256_wdata),
    .bist_rdata (b256_rdata)
  );

  // Insert network
  logic                snap_capture;
  logic                snap_load;
  logic [KEY_W-1:0]    load_key;
  logic [COUNT_W-1:0]  load_count;
  logic [1:0]          load_reason;
  logic [SEQ_W-1:0]    load_seq;
  logic [ROW_W-1:0]    load_records;
  logic                repeat_absorbed;

  flc_insert_net u_insert_net (
    .clk                 (core_clk),
    .rst                 (rst),
    .stage_valid         (stage_valid),
    .stage_event         (stage_event),
    .stage_op            (stage_op),
    .stage_key           (stage_key),
    .stage_record        (stage_record),
    .stage_seq           (stage_seq),
    .stage_forward_row   (stage_forward_row),
    .stage_forward_count (stage_forward_count),
    .stage_count         (stage_count),
    .stage_mask          (stage_mask),
    .stage_issue         (stage_issue),
    .stage_snap_key      (stage_snap_key),
    .stage_snap_count    (stage_snap_count),
    .stage_snap_mask     (stage_snap_mask),
    .stage_snap_reason   (stage_snap_reason),
    .stage_snap_seq      (stage_snap_seq),
    .insert_count        (insert_count),
    .read_row            (read_row),
    .write_row           (write_row),
    .snap_capture        (snap_capture),
    .snap_load           (snap_load),
    .snap_key            (load_key),
    .snap_count          (load_count),
    .snap_reason         (load_reason),
    .snap_seq            (load_seq),
    .snap_records        (load_records),
    .applied_valid       (applied_valid),
    .applied_seq         (applied_seq),
    .repeat_absorbed     (repeat_absorbed)
  );

  // Stripe issue
  logic                    free_valid;
  logic [STRIPE_TAG_W-1:0] free_tag;
  logic                    snap_valid;
  logic                    snap_ready;
  logic [KEY_W-1:0]        snap_key;
  logic [COUNT_W-1:0]      snap_count;
  logic [ROW_W-1:0]        snap_records;
  logic [SEQ_W-1:0]        snap_seq;
  logic                    stripe_sent;

  flc_stripe_issue u_stripe_issue (
    .clk          (core_clk),
    .rst          (rst),
    .capture      (snap_capture),
    .load         (snap_load),
    .load_key     (load_key),
    .load_count   (load_count),
    .load_reason  (load_reason),
    .load_seq     (load_seq),
    .load_records (load_records),
    .busy         (snap_busy),
    .waiting      (snap_waiting),
    .flush_busy   (issue_flush_busy),
    .stripe_sent  (stripe_sent),
    .free_tag     (free_tag),
    .snap_valid   (snap_valid),
    .snap_ready   (snap_ready),
    .snap_key     (snap_key),
    .snap_count   (snap_count),
    .snap_records (snap_records),
    .snap_seq     (snap_seq),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .desc_last    (desc_last)
  );

  // In-flight store
  logic [6:0]   inflight_count;
  logic         cpl_dropped;
  logic         notice_sent;
  logic         b64_sel;
  logic         b64_ce;
  logic         b64_we;
  logic [5:0]   b64_addr;
  logic [255:0] b64_wdata;
  logic [511:0] b64_rdata;

  flc_inflight #(
    .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES)
  ) u_inflight (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .match_valid    (match_valid),
    .match_inval    (match_inval),
    .match_key      (match_key),
    .match_page     (match_page),
    .match_seq      (match_seq),
    .applied_valid  (applied_valid),
    .applied_seq    (applied_seq),
    .free_valid     (free_valid),
    .free_tag       (free_tag),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .snap_key       (snap_key),
    .snap_count     (snap_count),
    .snap_records   (snap_records),
    .snap_seq       (snap_seq),
    .inflight_count (inflight_count),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .notice_valid   (notice_valid),
    .notice_ready   (notice_ready),
    .notice_data    (notice_data),
    .cpl_dropped    (cpl_dropped),
    .notice_sent    (notice_sent),
    .mbist_active   (mbist_active),
    .bist_sel       (b64_sel),
    .bist_ce        (b64_ce),
    .bist_we        (b64_we),
    .bist_addr      (b64_addr),
    .bist_wdata     (b64_wdata),
    .bist_rdata     (b64_rdata)
  );

  // Registers
  flc_apb_regs u_apb_regs (
    .apb_clk         (apb_clock),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (core_clk),
    .rst             (rst),
    .cfg_flush       (cfg_flush),
    .cfg_age_enable  (cfg_age_enable),
    .cfg_age_period  (cfg_age_period),
    .inflight_count  (inflight_count),
    .flush_busy      (flush_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .event_accepted  (event_accepted),
    .stripe_sent     (stripe_sent),
    .cpl_dropped     (cpl_dropped),
    .notice_sent     (notice_sent),
    .repeat_absorbed (repeat_absorbed)
  );

  // Memory BIST
  flc_mbist u_mbist (
    .clk          (core_clk),
    .rst          (rst),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_active (mbist_active),
    .mbist_clear  (mbist_clear),
    .b256_sel     (b256_sel),
    .b256_ce      (b256_ce),
    .b256_we      (b256_we),
    .b256_addr    (b256_addr),
    .b256_wdata   (b256_wdata),
    .b256_rdata   (b256_rdata),
    .b64_sel      (b64_sel),
    .b64_ce       (b64_ce),
    .b64_we       (b64_we),
    .b64_addr     (b64_addr),
    .b64_wdata    (b64_wdata),
    .b64_rdata    (b64_rdata),
    .b128_sel     (b128_sel),
    .b128_ce      (b128_ce),
    .b128_we      (b128_we),
    .b128_addr    (b128_addr),
    .b128_wdata   (b128_wdata),
    .b128_rdata   (b128_rdata)
  );

endmodule
