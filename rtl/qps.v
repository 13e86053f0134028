// Send-queue scheduler and completion engine of one RoCE port.
module qps #(
  parameter NUM_LOCK_SLOTS = 6
) (
  input  wire         clk,
  input  wire         tmr_clk,
  input  wire         rst_n,
  input  wire         tmr_rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [29:0]  scan_in,                   // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [29:0]  scan_out,

  // DOORBELLS AND CONFIGURATION
  input  wire         db_valid,
  output wire         db_ready,
  input  wire         db_last,
  input  wire [63:0]  db_data,

  // HOST READ REQUEST
  output wire         rr_valid,
  input  wire         rr_ready,
  output wire [63:0]  rr_addr,
  output wire [6:0]   rr_tag,
  output wire         rr_len,

  // HOST READ DATA
  input  wire         rd_valid,
  output wire         rd_ready,
  input  wire [6:0]   rd_tag,
  input  wire [255:0] rd_data,

  // HOST WRITE
  output wire         hw_valid,
  input  wire         hw_ready,
  output wire [63:0]  hw_addr,
  output wire [255:0] hw_data,

  // WQE ISSUE
  output wire         wqe_valid,
  input  wire         wqe_ready,
  output wire         wqe_last,
  output wire [13:0]  wqe_qpn,
  output wire [23:0]  wqe_psn,
  output wire [255:0] wqe_data,

  // COMPLETIONS
  input  wire         cmp_valid,
  output wire         cmp_ready,
  input  wire [127:0] cmp_data
);

  // RESETS AND TEST
  wire rst;
  wire port_rst;
  wire tmr_rst;
  wire test_hold;
  wire ports_open;
  wire tree_sweep_done;
  wire ctx_sweep_done;
  wire cmp_sweep_done;

  qps_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .port_rst  (port_rst),
    .rst       (rst)
  );

  // The timer domain has no port, so its second stage drives nothing.
  /* verilator lint_off PINCONNECTEMPTY */
  qps_reset_sync u_tmr_reset_sync (
    .clk       (tmr_clk),
    .rst_n_pin (tmr_rst_n),
    .port_rst  (),
    .rst       (tmr_rst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign test_hold = scan_en | test_mode;
  assign ports_open = tree_sweep_done & ctx_sweep_done & cmp_sweep_done;
  assign scan_out = 30'd0;

  // DOORBELL MERGE
  wire         sqdb_valid;
  wire         sqdb_ready;
  wire [13:0]  sqdb_qpn;
  wire         sqdb_seen_valid;
  wire [13:0]  sqdb_seen_qpn;
  wire         arm_valid;
  wire         arm_ready;
  wire [8:0]   arm_cqn;
  wire [15:0]  arm_ci;
  wire         arm_solicited;
  wire         pkt_valid;
  wire         pkt_ready;
  wire [63:0]  pkt_header;
  wire [63:0]  pkt_payload;
  wire         pkt_framing_error;

  qps_db_merge u_db_merge (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .ports_open        (ports_open),
    .scan_en           (scan_en),
    .db_valid          (db_valid),
    .db_ready          (db_ready),
    .db_last           (db_last),
    .db_data           (db_data),
    .sqdb_valid        (sqdb_valid),
    .sqdb_ready        (sqdb_ready),
    .sqdb_qpn          (sqdb_qpn),
    .sqdb_seen_valid   (sqdb_seen_valid),
    .sqdb_seen_qpn     (sqdb_seen_qpn),
    .arm_valid         (arm_valid),
    .arm_ready         (arm_ready),
    .arm_cqn           (arm_cqn),
    .arm_ci            (arm_ci),
    .arm_solicited     (arm_solicited),
    .pkt_valid         (pkt_valid),
    .pkt_ready         (pkt_ready),
    .pkt_header        (pkt_header),
    .pkt_payload       (pkt_payload),
    .pkt_framing_error (pkt_framing_error)
  );

  // READY TREE
  wire         rt_set_valid;
  wire [13:0]  rt_set_qpn;
  wire         rt_clr_valid;
  wire [13:0]  rt_clr_qpn;
  wire         st_clr_valid;
  wire [13:0]  st_clr_qpn;
  wire         pick_valid;
  wire         pick_ready;
  wire [13:0]  pick_qpn;

  qps_ready_tree u_ready_tree (
    .clk          (clk),
    .rst          (rst),
    .test_hold    (test_hold),
    .sweep_done   (tree_sweep_done),
    .sqdb_valid   (sqdb_valid),
    .sqdb_ready   (sqdb_ready),
    .sqdb_qpn     (sqdb_qpn),
    .rt_set_valid (rt_set_valid),
    .rt_set_qpn   (rt_set_qpn),
    .rt_clr_valid (rt_clr_valid),
    .rt_clr_qpn   (rt_clr_qpn),
    .st_clr_valid (st_clr_valid),
    .st_clr_qpn   (st_clr_qpn),
    .pick_valid   (pick_valid),
    .pick_ready   (pick_ready),
    .pick_qpn     (pick_qpn)
  );

  // CONFIGURATION DECODER
  wire [63:0]  cfg_ctx_base;
  wire [63:0]  cfg_cq_base;
  wire [3:0]   cfg_cq_log;
  wire [63:0]  cfg_eq_base;
  wire [3:0]   cfg_eq_log;
  wire         tmr_ready;
  wire         qpcfg_valid;
  wire         qpcfg_ready;
  wire [1:0]   qpcfg_op;
  wire [13:0]  qpcfg_qpn;
  wire [63:0]  qpcfg_data;
  wire         qpcfg_done;
  wire         cqcfg_valid;
  wire         cqcfg_ready;
  wire         cqcfg_is_eq;
  wire [8:0]   cqcfg_index;
  wire [63:0]  cqcfg_data;
  wire         rep_valid;
  wire         rep_ready;
  wire [63:0]  rep_addr;
  wire [255:0] rep_data;

  qps_cfg_decode u_cfg_decode (
    .clk               (clk),
    .rst               (rst),
    .pkt_valid         (pkt_valid),
    .pkt_ready         (pkt_ready),
    .pkt_header        (pkt_header),
    .pkt_payload       (pkt_payload),
    .pkt_framing_error (pkt_framing_error),
    .cfg_ctx_base      (cfg_ctx_base),
    .cfg_cq_base       (cfg_cq_base),
    .cfg_cq_log        (cfg_cq_log),
    .cfg_eq_base       (cfg_eq_base),
    .cfg_eq_log        (cfg_eq_log),
    .tmr_ready         (tmr_ready),
    .qpcfg_valid       (qpcfg_valid),
    .qpcfg_ready       (qpcfg_ready),
    .qpcfg_op          (qpcfg_op),
    .qpcfg_qpn         (qpcfg_qpn),
    .qpcfg_data        (qpcfg_data),
    .qpcfg_done        (qpcfg_done),
    .cqcfg_valid       (cqcfg_valid),
    .cqcfg_ready       (cqcfg_ready),
    .cqcfg_is_eq       (cqcfg_is_eq),
    .cqcfg_index       (cqcfg_index),
    .cqcfg_data        (cqcfg_data),
    .rep_valid         (rep_valid),
    .rep_ready         (rep_ready),
    .rep_addr          (rep_addr),
    .rep_data          (rep_data)
  );

  // CONTEXT CACHE
  wire         ftc_valid;
  wire [13:0]  ftc_qpn;
  wire [15:0]  ftc_index;
  wire [23:0]  ftc_psn;
  wire [63:0]  ftc_addr;
  wire         ftc_owner;
  wire         ftc_space;
  wire         fill_req_valid;
  wire         fill_req_ready;
  wire [63:0]  fill_req_addr;
  wire [6:0]   fill_req_tag;
  wire         fill_valid;
  wire [6:0]   fill_tag;
  wire [255:0] fill_data;
  wire         wb_valid;
  wire         wb_ready;
  wire [63:0]  wb_addr;
  wire [255:0] wb_data;
  wire         wb_done;
  wire         rew_valid;
  wire         rew_ready;
  wire [13:0]  rew_qpn;
  wire [15:0]  rew_index;
  wire [23:0]  rew_psn;
  wire         rew_doorbell;
  wire         rew_pending;
  wire         rew_done;

  qps_ctx_cache #(
    .NUM_LOCK_SLOTS (NUM_LOCK_SLOTS)
  ) u_ctx_cache (
    .clk            (clk),
    .rst            (rst),
    .test_hold      (test_hold),
    .scan_en        (scan_en),
    .sweep_done     (ctx_sweep_done),
    .cfg_ctx_base   (cfg_ctx_base),
    .pick_valid     (pick_valid),
    .pick_ready     (pick_ready),
    .pick_qpn       (pick_qpn),
    .ftc_valid      (ftc_valid),
    .ftc_qpn        (ftc_qpn),
    .ftc_index      (ftc_index),
    .ftc_psn        (ftc_psn),
    .ftc_addr       (ftc_addr),
    .ftc_owner      (ftc_owner),
    .ftc_space      (ftc_space),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_tag   (fill_req_tag),
    .fill_valid     (fill_valid),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_addr        (wb_addr),
    .wb_data        (wb_data),
    .wb_done        (wb_done),
    .qpcfg_valid    (qpcfg_valid),
    .qpcfg_ready    (qpcfg_ready),
    .qpcfg_op       (qpcfg_op),
    .qpcfg_qpn      (qpcfg_qpn),
    .qpcfg_data     (qpcfg_data),
    .qpcfg_done     (qpcfg_done),
    .rt_set_valid   (rt_set_valid),
    .rt_set_qpn     (rt_set_qpn),
    .rt_clr_valid   (rt_clr_valid),
    .rt_clr_qpn     (rt_clr_qpn),
    .rew_valid      (rew_valid),
    .rew_ready      (rew_ready),
    .rew_qpn        (rew_qpn),
    .rew_index      (rew_index),
    .rew_psn        (rew_psn),
    .rew_doorbell   (rew_doorbell),
    .rew_pending    (rew_pending),
    .rew_done       (rew_done)
  );

  // WQE FETCH
  wire         stg_wr_valid;
  wire [5:0]   stg_wr_tag;
  wire         stg_wr_beat;
  wire [255:0] stg_wr_data;
  wire         stg_free_valid;

  qps_wqe_fetch #(
    .NUM_LOCK_SLOTS (NUM_LOCK_SLOTS)
  ) u_wqe_fetch (
    .clk            (clk),
    .rst            (rst),
    .port_rst       (port_rst),
    .ports_open     (ports_open),
    .scan_en        (scan_en),
    .rr_valid       (rr_valid),
    .rr_ready       (rr_ready),
    .rr_addr        (rr_addr),
    .rr_tag         (rr_tag),
    .rr_len         (rr_len),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_tag         (rd_tag),
    .rd_data        (rd_data),
    .ftc_valid      (ftc_valid),
    .ftc_addr       (ftc_addr),
    .ftc_space      (ftc_space),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_tag   (fill_req_tag),
    .fill_valid     (fill_valid),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .stg_wr_valid   (stg_wr_valid),
    .stg_wr_tag     (stg_wr_tag),
    .stg_wr_beat    (stg_wr_beat),
    .stg_wr_data    (stg_wr_data),
    .stg_free_valid (stg_free_valid)
  );

  // WQE STAGING AND ISSUE
  qps_wqe_stage u_wqe_stage (
    .clk             (clk),
    .rst             (rst),
    .port_rst        (port_rst),
    .test_hold       (test_hold),
    .scan_en         (scan_en),
    .ftc_valid       (ftc_valid),
    .ftc_qpn         (ftc_qpn),
    .ftc_index       (ftc_index),
    .ftc_psn         (ftc_psn),
    .ftc_owner       (ftc_owner),
    .stg_wr_valid    (stg_wr_valid),
    .stg_wr_tag      (stg_wr_tag),
    .stg_wr_beat     (stg_wr_beat),
    .stg_wr_data     (stg_wr_data),
    .stg_free_valid  (stg_free_valid),
    .sqdb_seen_valid (sqdb_seen_valid),
    .sqdb_seen_qpn   (sqdb_seen_qpn),
    .rew_valid       (rew_valid),
    .rew_ready       (rew_ready),
    .rew_qpn         (rew_qpn),
    .rew_index       (rew_index),
    .rew_psn         (rew_psn),
    .rew_doorbell    (rew_doorbell),
    .rew_pending     (rew_pending),
    .rew_done        (rew_done),
    .st_clr_valid    (st_clr_valid),
    .st_clr_qpn      (st_clr_qpn),
    .wqe_valid       (wqe_valid),
    .wqe_ready       (wqe_ready),
    .wqe_last        (wqe_last),
    .wqe_qpn         (wqe_qpn),
    .wqe_psn         (wqe_psn),
    .wqe_data        (wqe_data)
  );

  // COMPLETION ENGINE
  wire         cqe_valid;
  wire         cqe_ready;
  wire [63:0]  cqe_addr;
  wire [255:0] cqe_data;
  wire         eqe_valid;
  wire         eqe_ready;
  wire [63:0]  eqe_addr;
  wire [255:0] eqe_data;
  wire         cqe_in_transport;
  wire         cqe_left;

  wire         tmr_period_req;
  wire [3:0]   tmr_period_eqn;
  wire [15:0]  tmr_period_value;
  wire         tmr_period_ack;
  wire [15:0]  tmr_expiry;
  wire         tmr_alive;

  qps_cmp_engine u_cmp_engine (
    .clk              (clk),
    .rst              (rst),
    .port_rst         (port_rst),
    .ports_open       (ports_open),
    .test_hold        (test_hold),
    .scan_en          (scan_en),
    .sweep_done       (cmp_sweep_done),
    .cmp_valid        (cmp_valid),
    .cmp_ready        (cmp_ready),
    .cmp_data         (cmp_data),
    .arm_valid        (arm_valid),
    .arm_ready        (arm_ready),
    .arm_cqn          (arm_cqn),
    .arm_ci           (arm_ci),
    .arm_solicited    (arm_solicited),
    .cqcfg_valid      (cqcfg_valid),
    .cqcfg_ready      (cqcfg_ready),
    .cqcfg_is_eq      (cqcfg_is_eq),
    .cqcfg_index      (cqcfg_index),
    .cqcfg_data       (cqcfg_data),
    .cfg_cq_base      (cfg_cq_base),
    .cfg_cq_log       (cfg_cq_log),
    .cfg_eq_base      (cfg_eq_base),
    .cfg_eq_log       (cfg_eq_log),
    .tmr_ready        (tmr_ready),
    .cqe_valid        (cqe_valid),
    .cqe_ready        (cqe_ready),
    .cqe_addr         (cqe_addr),
    .cqe_data         (cqe_data),
    .eqe_valid        (eqe_valid),
    .eqe_ready        (eqe_ready),
    .eqe_addr         (eqe_addr),
    .eqe_data         (eqe_data),
    .cqe_in_transport (cqe_in_transport),
    .cqe_left         (cqe_left),
    .tmr_period_req   (tmr_period_req),
    .tmr_period_eqn   (tmr_period_eqn),
    .tmr_period_value (tmr_period_value),
    .tmr_period_ack   (tmr_period_ack),
    .tmr_expiry       (tmr_expiry),
    .tmr_alive        (tmr_alive)
  );

  // EVENT TIMERS
  qps_evt_timer u_evt_timer (
    .tmr_clk          (tmr_clk),
    .tmr_rst          (tmr_rst),
    .tmr_period_req   (tmr_period_req),
    .tmr_period_eqn   (tmr_period_eqn),
    .tmr_period_value (tmr_period_value),
    .tmr_period_ack   (tmr_period_ack),
    .tmr_expiry       (tmr_expiry),
    .tmr_alive        (tmr_alive)
  );

  // HOST WRITE
  qps_host_write u_host_write (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .scan_en      (scan_en),
    .hw_valid     (hw_valid),
    .hw_ready     (hw_ready),
    .hw_addr      (hw_addr),
    .hw_data      (hw_data),
    .cqe_valid    (cqe_valid),
    .cqe_ready    (cqe_ready),
    .cqe_addr     (cqe_addr),
    .cqe_data     (cqe_data),
    .eqe_valid    (eqe_valid),
    .eqe_ready    (eqe_ready),
    .eqe_addr     (eqe_addr),
    .eqe_data     (eqe_data),
    .cqe_in_transport (cqe_in_transport),
    .cqe_left         (cqe_left),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_addr      (wb_addr),
    .wb_data      (wb_data),
    .wb_done      (wb_done),
    .rep_valid    (rep_valid),
    .rep_ready    (rep_ready),
    .rep_addr     (rep_addr),
    .rep_data     (rep_data)
  );

endmodule
