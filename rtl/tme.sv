// Host-resident MPI tag-matching engine.
module tme #(
  parameter int WALK_CONTEXTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         arr_valid,
  output logic         arr_ready,
  input  logic [127:0] arr_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [63:0]  m_axi_araddr,
  output logic [4:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [4:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [63:0]  m_axi_awaddr,
  output logic [4:0]   m_axi_awid,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [4:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp
);

  localparam int CTX_BITS = $clog2(WALK_CONTEXTS);

  // RESETS
  logic core_rst;
  logic core_ports_open;
  logic core_drained;
  logic host_in_reset;

  // HOST SIDE
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [4:0]   rd_req_tag;
  logic [56:0]  rd_req_addr;
  logic         rd_done_valid;
  logic         rd_done_ready;
  logic [4:0]   rd_done_tag;
  logic         rd_done_error;
  logic         rf_re;
  logic [5:0]   rf_raddr;
  logic [511:0] rf_rdata;
  logic         wr_req_valid;
  logic         wr_req_ready;
  logic [56:0]  wr_req_addr;
  logic [63:0]  wr_req_link;
  logic         wr_rsp_valid;
  logic         wr_rsp_ready;
  logic         wr_rsp_error;

  // INGRESS
  logic                start_valid;
  logic [WALK_CONTEXTS-1:0] start_open_select;
  logic [CTX_BITS-1:0] start_ctx;
  logic [4:0]          start_ticket;
  logic [8:0]          start_list;
  logic [111:0]        start_key;
  logic [127:0]        start_row;
  logic                start_failed;
  logic                start_enabled;
  logic                start_head_valid;
  logic                start_empty;
  logic                start_at_tail;
  logic                ls_wr_valid;
  logic                ls_wr_ready;
  logic [8:0]          ls_wr_list;
  logic [127:0]        ls_wr_row;
  logic                done_valid;
  logic [CTX_BITS-1:0] done_ctx;
  logic                cf_rec_valid;
  logic                cf_rec_ready;
  logic [127:0]        cf_rec_cpl;
  logic                cf_rec_wr;
  logic [56:0]         cf_rec_wr_addr;
  logic [63:0]         cf_rec_wr_link;
  logic [8:0]          cf_rec_wr_list;
  logic                clear_valid;
  logic [8:0]          clear_list;

  // UNLINK
  logic         wk_rec_valid;
  logic         wk_rec_ready;
  logic         wk_rec_room;
  logic [127:0] wk_rec_cpl;
  logic         wk_rec_wr;
  logic [56:0]  wk_rec_wr_addr;
  logic [63:0]  wk_rec_wr_link;
  logic [7:0]   wk_rec_wr_slot;
  logic [8:0]   wk_rec_wr_list;
  logic         unpin_valid;
  logic [7:0]   unpin_slot;
  logic         fail_valid;
  logic [8:0]   fail_list;
  logic [56:0]  hazard_addr;
  logic         hazard;
  logic         record_write;
  logic         accept_valid;
  logic         accept_blocked;
  logic         write_hold;

  // SLOT PORT
  logic          launch_valid;
  logic          launch_again;
  logic          port_read;
  logic          launch_head;
  logic [7:0]    launch_head_slot;
  logic [7:0]    launch_ready_slot;
  logic [111:0]  launch_key;
  logic          e7_grant;
  logic [7:0]    e7_slot;
  logic [63:0]   e7_link;
  logic [7:0]    e7_next_slot;
  logic          e7_next_valid;
  logic          fill_req;
  logic          fill_ready;
  logic          fill_grant;
  logic          fill_link;
  logic          unfill_valid;
  logic [7:0]    unfill_slot;
  logic [1023:0] fill_data;
  logic [8:0]    fill_list;
  logic [56:0]   fill_addr;
  logic          fill_pred_valid;
  logic [7:0]    fill_pred_slot;
  logic          victim_valid;
  logic [7:0]    victim_slot;
  logic          fill_wait;

  // STEP PIPELINE
  logic [8:0]   a_list;
  logic [56:0]  a_addr;
  logic         a_at_tail;
  logic [3:0]   a_mask;
  logic         a_emptied;
  logic [711:0] compare_fields;
  logic         b_valid;
  logic [7:0]   b_slot;
  logic         b_owner_ok;
  logic         b_next_nonzero;
  logic         b_linked_on;
  logic         b_any_match;
  logic [3:0]   b_mask;
  logic [7:0]   b_next_slot;
  logic         b_next_valid;
  logic [56:0]  b_next_addr;
  logic [183:0] b_handles;
  logic [3:0]   b_match;
  logic         b_prev_valid;
  logic [7:0]   b_prev_slot;

  // SLOT UPDATES
  logic                       upd_hit;
  logic                       upd_mask_valid;
  logic [3:0]                 upd_mask;
  logic                       upd_free;
  logic                       upd_emptied;
  logic                       upd_join;
  logic [CTX_BITS-1:0]        upd_ctx;
  logic                       join_missed;
  logic                       upd_pin_valid;
  logic [7:0]                 upd_pin_slot;
  logic                       upd_relink_valid;
  logic [7:0]                 upd_relink_slot;
  logic [WALK_CONTEXTS-1:0]   hold_cur_valid;
  logic [WALK_CONTEXTS*8-1:0] hold_cur_slot;
  logic [WALK_CONTEXTS-1:0]   hold_prev_valid;
  logic [WALK_CONTEXTS*8-1:0] hold_prev_slot;

  // READS
  logic                miss_valid;
  logic                miss_ready;
  logic [CTX_BITS-1:0] miss_ctx;
  logic [8:0]          miss_list;
  logic [56:0]         miss_addr;
  logic                miss_pred_valid;
  logic [7:0]          miss_pred_slot;
  logic                ahead_valid;
  logic [8:0]          ahead_list;
  logic [56:0]         ahead_addr;
  logic [7:0]          ahead_pred_slot;
  logic [WALK_CONTEXTS-1:0] wake_select;
  logic [1:0]          wake_kind;
  logic [7:0]          wake_slot;
  logic [8:0]          running_list;
  logic                running;

  // SCAN
  // The chains are stitched after placement and drive these ports then.
  logic [15:0] unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  // HOST SIDE
  tme_host u_host (
    .clk             (clk),
    .aclk            (aclk),
    .rst_n           (rst_n),
    .aresetn         (aresetn),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .core_rst        (core_rst),
    .core_ports_open (core_ports_open),
    .core_drained    (core_drained),
    .host_in_reset   (host_in_reset),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_tag      (rd_req_tag),
    .rd_req_addr     (rd_req_addr),
    .rd_done_valid   (rd_done_valid),
    .rd_done_ready   (rd_done_ready),
    .rd_done_tag     (rd_done_tag),
    .rd_done_error   (rd_done_error),
    .rf_re           (rf_re),
    .rf_raddr        (rf_raddr),
    .rf_rdata        (rf_rdata),
    .wr_req_valid    (wr_req_valid),
    .wr_req_ready    (wr_req_ready),
    .wr_req_addr     (wr_req_addr),
    .wr_req_link     (wr_req_link),
    .wr_rsp_valid    (wr_rsp_valid),
    .wr_rsp_ready    (wr_rsp_ready),
    .wr_rsp_error    (wr_rsp_error),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arid      (m_axi_arid),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp)
  );

  // INGRESS
  tme_ingress #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_ingress (
    .clk             (clk),
    .core_rst        (core_rst),
    .core_ports_open (core_ports_open),
    .core_drained    (core_drained),
    .host_in_reset   (host_in_reset),
    .scan_en         (scan_en),
    .arr_valid       (arr_valid),
    .arr_ready       (arr_ready),
    .arr_data        (arr_data),
    .start_valid     (start_valid),
    .start_open_select (start_open_select),
    .start_ctx       (start_ctx),
    .start_ticket    (start_ticket),
    .start_list      (start_list),
    .start_key       (start_key),
    .start_row       (start_row),
    .start_failed    (start_failed),
    .start_enabled   (start_enabled),
    .start_head_valid (start_head_valid),
    .start_empty     (start_empty),
    .start_at_tail   (start_at_tail),
    .ls_wr_valid     (ls_wr_valid),
    .ls_wr_ready     (ls_wr_ready),
    .ls_wr_list      (ls_wr_list),
    .ls_wr_row       (ls_wr_row),
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .cf_rec_valid    (cf_rec_valid),
    .cf_rec_ready    (cf_rec_ready),
    .cf_rec_cpl      (cf_rec_cpl),
    .cf_rec_wr       (cf_rec_wr),
    .cf_rec_wr_addr  (cf_rec_wr_addr),
    .cf_rec_wr_link  (cf_rec_wr_link),
    .cf_rec_wr_list  (cf_rec_wr_list),
    .fail_valid      (fail_valid),
    .fail_list       (fail_list),
    .clear_valid     (clear_valid),
    .clear_list      (clear_list)
  );

  // WALK CONTEXTS
  tme_walk #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_walk (
    .clk               (clk),
    .core_rst          (core_rst),
    .host_in_reset     (host_in_reset),
    .scan_en           (scan_en),
    .start_valid       (start_valid),
    .start_open_select (start_open_select),
    .start_ctx         (start_ctx),
    .start_ticket      (start_ticket),
    .start_list        (start_list),
    .start_key         (start_key),
    .start_row         (start_row),
    .start_failed      (start_failed),
    .start_enabled     (start_enabled),
    .start_head_valid  (start_head_valid),
    .start_empty       (start_empty),
    .start_at_tail     (start_at_tail),
    .ls_wr_valid       (ls_wr_valid),
    .ls_wr_ready       (ls_wr_ready),
    .ls_wr_list        (ls_wr_list),
    .ls_wr_row         (ls_wr_row),
    .done_valid        (done_valid),
    .done_ctx          (done_ctx),
    .wk_rec_valid      (wk_rec_valid),
    .wk_rec_ready      (wk_rec_ready),
    .wk_rec_room       (wk_rec_room),
    .wk_rec_cpl        (wk_rec_cpl),
    .wk_rec_wr         (wk_rec_wr),
    .wk_rec_wr_addr    (wk_rec_wr_addr),
    .wk_rec_wr_link    (wk_rec_wr_link),
    .wk_rec_wr_slot    (wk_rec_wr_slot),
    .wk_rec_wr_list    (wk_rec_wr_list),
    .launch_valid      (launch_valid),
    .port_read         (port_read),
    .launch_again      (launch_again),
    .launch_head       (launch_head),
    .launch_head_slot  (launch_head_slot),
    .launch_ready_slot (launch_ready_slot),
    .launch_key        (launch_key),
    .e7_grant          (e7_grant),
    .e7_slot           (e7_slot),
    .e7_link           (e7_link),
    .e7_next_slot      (e7_next_slot),
    .e7_next_valid     (e7_next_valid),
    .fill_req          (fill_req),
    .victim_valid      (victim_valid),
    .fill_wait         (fill_wait),
    .fill_grant        (fill_grant),
    .a_list            (a_list),
    .a_addr            (a_addr),
    .a_at_tail         (a_at_tail),
    .a_emptied         (a_emptied),
    .b_valid           (b_valid),
    .b_slot            (b_slot),
    .b_owner_ok        (b_owner_ok),
    .b_next_nonzero    (b_next_nonzero),
    .b_linked_on       (b_linked_on),
    .b_mask            (b_mask),
    .b_next_slot       (b_next_slot),
    .b_next_valid      (b_next_valid),
    .b_next_addr       (b_next_addr),
    .b_handles         (b_handles),
    .b_match           (b_match),
    .b_any_match       (b_any_match),
    .b_prev_valid      (b_prev_valid),
    .b_prev_slot       (b_prev_slot),
    .upd_hit           (upd_hit),
    .upd_mask_valid    (upd_mask_valid),
    .upd_mask          (upd_mask),
    .upd_free          (upd_free),
    .upd_emptied       (upd_emptied),
    .upd_join          (upd_join),
    .upd_ctx           (upd_ctx),
    .join_missed       (join_missed),
    .upd_pin_valid     (upd_pin_valid),
    .upd_pin_slot      (upd_pin_slot),
    .upd_relink_valid  (upd_relink_valid),
    .upd_relink_slot   (upd_relink_slot),
    .hold_cur_valid    (hold_cur_valid),
    .hold_cur_slot     (hold_cur_slot),
    .hold_prev_valid   (hold_prev_valid),
    .hold_prev_slot    (hold_prev_slot),
    .miss_valid        (miss_valid),
    .miss_ready        (miss_ready),
    .miss_ctx          (miss_ctx),
    .miss_list         (miss_list),
    .miss_addr         (miss_addr),
    .miss_pred_valid   (miss_pred_valid),
    .miss_pred_slot    (miss_pred_slot),
    .ahead_valid       (ahead_valid),
    .ahead_list        (ahead_list),
    .ahead_addr        (ahead_addr),
    .ahead_pred_slot   (ahead_pred_slot),
    .wake_select       (wake_select),
    .wake_kind         (wake_kind),
    .wake_slot         (wake_slot),
    .running_list      (running_list),
    .running           (running),
    .fail_valid        (fail_valid),
    .fail_list         (fail_list)
  );

  // SEGMENT CACHE
  tme_cache #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_cache (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .launch_valid    (launch_valid),
    .port_read       (port_read),
    .launch_again    (launch_again),
    .launch_head     (launch_head),
    .head_slot       (launch_head_slot),
    .ready_slot      (launch_ready_slot),
    .e7_grant        (e7_grant),
    .e7_slot         (e7_slot),
    .e7_link         (e7_link),
    .e7_next_slot    (e7_next_slot),
    .e7_next_valid   (e7_next_valid),
    .fill_grant      (fill_grant),
    .fill_ready      (fill_ready),
    .fill_link       (fill_link),
    .fill_data       (fill_data),
    .fill_list       (fill_list),
    .fill_addr       (fill_addr),
    .fill_pred_valid (fill_pred_valid),
    .fill_pred_slot  (fill_pred_slot),
    .unfill_valid    (unfill_valid),
    .unfill_slot     (unfill_slot),
    .victim_valid    (victim_valid),
    .victim_slot     (victim_slot),
    .fill_wait       (fill_wait),
    .a_list          (a_list),
    .a_addr          (a_addr),
    .a_at_tail       (a_at_tail),
    .a_mask          (a_mask),
    .a_emptied       (a_emptied),
    .compare_fields  (compare_fields),
    .b_valid         (b_valid),
    .b_slot          (b_slot),
    .b_owner_ok      (b_owner_ok),
    .b_next_nonzero  (b_next_nonzero),
    .b_linked_on     (b_linked_on),
    .b_mask          (b_mask),
    .b_next_slot     (b_next_slot),
    .b_next_valid    (b_next_valid),
    .b_next_addr     (b_next_addr),
    .b_handles       (b_handles),
    .upd_hit         (upd_hit),
    .upd_mask_valid  (upd_mask_valid),
    .upd_mask        (upd_mask),
    .upd_free        (upd_free),
    .upd_pin_valid   (upd_pin_valid),
    .upd_pin_slot    (upd_pin_slot),
    .unpin_valid     (unpin_valid),
    .unpin_slot      (unpin_slot),
    .hold_cur_valid  (hold_cur_valid),
    .hold_cur_slot   (hold_cur_slot),
    .hold_prev_valid (hold_prev_valid),
    .hold_prev_slot  (hold_prev_slot)
  );

  // COMPARE ARRAY
  tme_compare u_compare (
    .clk          (clk),
    .scan_en      (scan_en),
    .launch_valid (launch_valid),
    .launch_again (launch_again),
    .launch_key   (launch_key),
    .fields       (compare_fields),
    .mask         (a_mask),
    .match_q      (b_match),
    .any_q        (b_any_match)
  );

  // READ ENGINE
  tme_readeng #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_readeng (
    .clk              (clk),
    .core_rst         (core_rst),
    .host_in_reset    (host_in_reset),
    .scan_en          (scan_en),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_ctx         (miss_ctx),
    .miss_list        (miss_list),
    .miss_addr        (miss_addr),
    .miss_pred_valid  (miss_pred_valid),
    .miss_pred_slot   (miss_pred_slot),
    .ahead_valid      (ahead_valid),
    .ahead_list       (ahead_list),
    .ahead_addr       (ahead_addr),
    .ahead_pred_slot  (ahead_pred_slot),
    .clear_valid      (clear_valid),
    .clear_list       (clear_list),
    .fail_valid       (fail_valid),
    .fail_list        (fail_list),
    .wake_select      (wake_select),
    .wake_kind        (wake_kind),
    .wake_slot        (wake_slot),
    .running_list     (running_list),
    .running          (running),
    .b_valid          (b_valid),
    .b_slot           (b_slot),
    .b_owner_ok       (b_owner_ok),
    .b_prev_valid     (b_prev_valid),
    .b_prev_slot      (b_prev_slot),
    .upd_free         (upd_free),
    .upd_emptied      (upd_emptied),
    .upd_join         (upd_join),
    .upd_ctx          (upd_ctx),
    .join_missed      (join_missed),
    .upd_relink_valid (upd_relink_valid),
    .upd_relink_slot  (upd_relink_slot),
    .fill_req         (fill_req),
    .fill_ready       (fill_ready),
    .fill_grant       (fill_grant),
    .fill_link        (fill_link),
    .fill_data        (fill_data),
    .fill_list        (fill_list),
    .fill_addr        (fill_addr),
    .fill_pred_valid  (fill_pred_valid),
    .fill_pred_slot   (fill_pred_slot),
    .unfill_valid     (unfill_valid),
    .unfill_slot      (unfill_slot),
    .victim_slot      (victim_slot),
    .hazard_addr      (hazard_addr),
    .hazard           (hazard),
    .record_write     (record_write),
    .wk_rec_wr        (wk_rec_wr),
    .wk_rec_wr_addr   (wk_rec_wr_addr),
    .cf_rec_wr_addr   (cf_rec_wr_addr),
    .accept_valid     (accept_valid),
    .accept_blocked   (accept_blocked),
    .write_hold       (write_hold),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_tag       (rd_req_tag),
    .rd_req_addr      (rd_req_addr),
    .rd_done_valid    (rd_done_valid),
    .rd_done_ready    (rd_done_ready),
    .rd_done_tag      (rd_done_tag),
    .rd_done_error    (rd_done_error),
    .rf_re            (rf_re),
    .rf_raddr         (rf_raddr),
    .rf_rdata         (rf_rdata)
  );

  // UNLINK
  tme_unlink u_unlink (
    .clk             (clk),
    .core_rst        (core_rst),
    .core_ports_open (core_ports_open),
    .host_in_reset   (host_in_reset),
    .scan_en         (scan_en),
    .wk_rec_valid    (wk_rec_valid),
    .wk_rec_ready    (wk_rec_ready),
    .wk_rec_room     (wk_rec_room),
    .wk_rec_cpl      (wk_rec_cpl),
    .wk_rec_wr       (wk_rec_wr),
    .wk_rec_wr_addr  (wk_rec_wr_addr),
    .wk_rec_wr_link  (wk_rec_wr_link),
    .wk_rec_wr_slot  (wk_rec_wr_slot),
    .wk_rec_wr_list  (wk_rec_wr_list),
    .cf_rec_valid    (cf_rec_valid),
    .cf_rec_ready    (cf_rec_ready),
    .cf_rec_cpl      (cf_rec_cpl),
    .cf_rec_wr       (cf_rec_wr),
    .cf_rec_wr_addr  (cf_rec_wr_addr),
    .cf_rec_wr_link  (cf_rec_wr_link),
    .cf_rec_wr_list  (cf_rec_wr_list),
    .unpin_valid     (unpin_valid),
    .unpin_slot      (unpin_slot),
    .fail_valid      (fail_valid),
    .fail_list       (fail_list),
    .hazard_addr     (hazard_addr),
    .hazard          (hazard),
    .record_write    (record_write),
    .accept_valid    (accept_valid),
    .accept_blocked  (accept_blocked),
    .write_hold      (write_hold),
    .wr_req_valid    (wr_req_valid),
    .wr_req_ready    (wr_req_ready),
    .wr_req_addr     (wr_req_addr),
    .wr_req_link     (wr_req_link),
    .wr_rsp_valid    (wr_rsp_valid),
    .wr_rsp_ready    (wr_rsp_ready),
    .wr_rsp_error    (wr_rsp_error),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data)
  );

endmodule
