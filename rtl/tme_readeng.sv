// Read engine with the read tags, outstanding reads, read-ahead and fill staging.
module tme_readeng #(
  parameter int WALK_CONTEXTS = 16,
  localparam int CTX_BITS = $clog2(WALK_CONTEXTS)
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                host_in_reset,
  input  logic                scan_en,
  input  logic                miss_valid,
  output logic                miss_ready,
  input  logic [CTX_BITS-1:0] miss_ctx,
  input  logic [8:0]          miss_list,
  input  logic [56:0]         miss_addr,
  input  logic                miss_pred_valid,
  input  logic [7:0]          miss_pred_slot,
  input  logic                ahead_valid,
  input  logic [8:0]          ahead_list,
  input  logic [56:0]         ahead_addr,
  input  logic [7:0]          ahead_pred_slot,
  input  logic                clear_valid,
  input  logic [8:0]          clear_list,
  input  logic                fail_valid,
  input  logic [8:0]          fail_list,
  output logic [WALK_CONTEXTS-1:0] wake_select,  // one-hot, for the contexts
  output logic [1:0]          wake_kind,
  output logic [7:0]          wake_slot,
  output logic [8:0]          running_list,
  input  logic                running,
  input  logic                b_valid,
  input  logic [7:0]          b_slot,
  input  logic                b_owner_ok,
  input  logic                b_prev_valid,
  input  logic [7:0]          b_prev_slot,
  input  logic                upd_free,
  input  logic                upd_emptied,     // the freed block leaves its list
  input  logic                upd_join,
  input  logic [CTX_BITS-1:0] upd_ctx,
  output logic                join_missed,
  input  logic                upd_relink_valid,
  input  logic [7:0]          upd_relink_slot,
  output logic                fill_req,
  output logic                fill_ready,      // equal to fill_req, for the slot macros' enables
  input  logic                fill_grant,
  output logic                fill_link,
  output logic [1023:0]       fill_data,
  output logic [8:0]          fill_list,
  output logic [56:0]         fill_addr,
  output logic                fill_pred_valid,
  output logic [7:0]          fill_pred_slot,
  output logic                unfill_valid,    // a block linked a cycle ago turned out to predate a write
  output logic [7:0]          unfill_slot,
  input  logic [7:0]          victim_slot,
  output logic [56:0]         hazard_addr,
  input  logic                hazard,
  input  logic                record_write,    // the unlink unit takes a record with a write
  input  logic                wk_rec_wr,
  input  logic [56:0]         wk_rec_wr_addr,
  input  logic [56:0]         cf_rec_wr_addr,
  input  logic                accept_valid,
  output logic                accept_blocked,  // a read of the block in the accept registers a cycle ago was out
  output logic                write_hold,
  output logic                rd_req_valid,
  input  logic                rd_req_ready,
  output logic [4:0]          rd_req_tag,
  output logic [56:0]         rd_req_addr,
  input  logic                rd_done_valid,
  output logic                rd_done_ready,
  input  logic [4:0]          rd_done_tag,
  input  logic                rd_done_error,
  output logic                rf_re,
  output logic [5:0]          rf_raddr,
  input  logic [511:0]        rf_rdata
);

  localparam int TAGS = 32;
  localparam int AHEAD_RESERVE = 4;
  localparam logic [2:0] MAX_DEPTH = 3'd4;
  localparam logic [1:0] WAKE_LINK = 2'd0;
  localparam logic [1:0] WAKE_DROP = 2'd1;
  localparam logic [1:0] WAKE_ERROR = 2'd2;
  localparam logic [1:0] STAGE_IDLE = 2'd0;
  localparam logic [1:0] STAGE_FIRST = 2'd1;
  localparam logic [1:0] STAGE_SECOND = 2'd2;
  localparam logic [1:0] STAGE_FULL = 2'd3;

  // OUTSTANDING-READ TABLE
  logic [TAGS-1:0]     row_valid;
  logic [TAGS-1:0]     row_issued;
  logic [TAGS-1:0]     row_link_allowed;
  logic [TAGS-1:0]     row_waiting;
  logic [TAGS-1:0]     row_blocking;     // issued before a write of its block was accepted
  logic [CTX_BITS-1:0] row_waiter [TAGS];
  logic [8:0]          row_list [TAGS];
  logic [56:0]         row_addr [TAGS];
  logic [7:0]          row_pred_slot [TAGS];
  logic [TAGS-1:0]     row_pred_valid;
  logic [2:0]          row_depth [TAGS];

  // OWN READ REQUESTS
  logic                own_valid;
  logic [CTX_BITS-1:0] own_ctx;
  logic [8:0]          own_list;
  logic [56:0]         own_addr;
  logic                own_pred_valid;
  logic [7:0]          own_pred_slot;
  logic                own_load;
  logic                own_clk;

  // READ-AHEAD REQUESTS
  logic       forward_valid;  // from a walk step
  logic [8:0] forward_list;
  logic [56:0] forward_addr;
  logic [7:0] forward_pred_slot;
  logic       chase_valid;    // behind a filled block
  logic [8:0] chase_list;
  logic [56:0] chase_addr;
  logic [7:0] chase_pred_slot;
  logic [2:0] chase_depth;
  logic       chase_load;
  logic       forward_load;
  logic       fail_before;       // list marked failed in the cycle before
  logic [8:0] fail_list_before;
  logic       chase_linked;   // a block is linked behind the predecessor
  logic       forward_linked;
  logic       forward_clk;
  logic       chase_clk;

  // SEARCH
  logic                take_chase;
  logic                take_forward;
  logic                search_valid;
  logic [8:0]          search_list;
  logic [56:0]         search_addr;
  logic                search_pred_valid;
  logic [7:0]          search_pred_slot;
  logic [2:0]          search_depth;
  logic                pick_own;
  logic                pick_chase;
  logic                pick_forward;
  logic [TAGS-1:0]     own_found;
  logic [TAGS-1:0]     chase_found;
  logic [TAGS-1:0]     forward_found;
  logic [TAGS-1:0]     search_found;
  logic                search_same;

  // DECISION
  logic                decide_valid;
  logic                decide_own;
  logic [CTX_BITS-1:0] decide_ctx;
  logic [8:0]          decide_list;
  logic [56:0]         decide_addr;
  logic                decide_pred_valid;
  logic [7:0]          decide_pred_slot;
  logic [2:0]          decide_depth;
  logic                decide_allowed;   // no change of the predecessor or the list since the search
  logic [TAGS-1:0]     decide_found;
  logic [TAGS-1:0]     decide_fresh;     // the row allocated in the search cycle, if it holds the block
  logic                decide_clk;
  logic                decide_load;
  logic                decide_free;
  logic                decide_leave;
  logic [TAGS-1:0]     live;
  logic                hit_any;
  logic                hit_waited;
  logic [4:0]          hit_row;
  logic                allowed_now;
  logic                own_join;
  logic                own_merge;
  logic                allocate;
  logic                free_any;
  logic [4:0]          free_row;
  logic [TAGS-1:0]     free_select;      // one-hot of free_row, zero without one
  logic [5:0]          tags_used;
  logic [TAGS-1:0]     pred_changed;
  logic [TAGS-1:0]     behind;           // predecessor is the slot in cycle B
  logic [TAGS-1:0]     moved;            // goes behind the emptied block's predecessor
  logic [TAGS-1:0]     joinable;
  logic [TAGS-1:0]     joined;           // the walk in cycle B waits for it, one-hot
  logic [7:0]          next_pred_slot [TAGS];
  logic [TAGS-1:0]     next_pred_valid;
  logic [TAGS-1:0]     row_open;         // row gate, a superset of its allocation
  logic [TAGS-1:0]     written;
  logic [56:0]         accept_addr;      // copy of the unlink unit's accept register
  logic                written_now;

  // ISSUE
  logic       candidate_valid;
  logic       candidate_checked;
  logic       candidate_hazard;
  logic       accept_same;      // the accept registers hold the candidate's block
  logic [4:0] candidate_row;
  logic [4:0] issue_pointer;
  logic       issue_take;
  logic       issue_skip;
  logic       pending_above;
  logic       pending_any;
  logic [4:0] pending_pick;

  // READ RETURNS
  logic            returned_valid;
  logic [4:0]      returned_tag;
  logic [TAGS-1:0] returned_select;
  logic            returned_error;
  logic            returned_clk;

  // FILL STAGING
  logic [1:0]      stage;
  logic            fill_idle;        // inverted copy of stage == STAGE_FULL for the slot-port arbiter
  logic [4:0]      stage_row;
  logic [TAGS-1:0] stage_select;
  logic [56:0]     stage_addr;
  logic [8:0]      stage_list;
  logic            stage_pred_valid;
  logic [7:0]      stage_pred_slot;
  logic [2:0]      stage_depth;
  logic            stage_clk_row;
  logic            stage_allowed;
  logic            stage_waiting;
  logic            take_done;
  logic            done_drop;
  logic            fill_written;
  logic            finish;
  logic            drop_finish;
  logic            drop_waiting;
  logic [WALK_CONTEXTS-1:0] wake_staged;  // waiter of the staged row, one-hot
  logic [WALK_CONTEXTS-1:0] wake_merge;
  logic [WALK_CONTEXTS-1:0] wake_drop;
  logic            stage_clk_low;
  logic            stage_clk_high;
  logic [511:0]    stage_low;        // beat 0, bytes 0 to 63
  logic [511:0]    stage_high;

  function automatic logic slot_rewritten(input logic [7:0] slot);
    slot_rewritten = (upd_relink_valid & (upd_relink_slot == slot)) | (fill_grant & (victim_slot == slot))
                   | (unfill_valid & (unfill_slot == slot));
  endfunction

  function automatic logic slot_changed(input logic [7:0] slot);
    slot_changed = (upd_free & (b_slot == slot)) | slot_rewritten(slot);
  endfunction

  function automatic logic list_cleared(input logic [8:0] list);
    list_cleared = (clear_valid & (clear_list == list)) | (fail_valid & (fail_list == list));
  endfunction

  function automatic logic [TAGS-1:0] table_found(input logic [56:0] addr);
    for (int r = 0; r < TAGS; r++) begin
      table_found[r] = row_valid[r] & (row_addr[r] == addr);
    end
  endfunction

  function automatic logic finish_row_match(input logic [4:0] row);
    finish_row_match = (stage == STAGE_FULL) ? (stage_row == row) : (returned_tag == row);
  endfunction

  // OWN READ REQUESTS
  // The walks' request register stands among the contexts, so a walk's own read is registered
  // again here before the search.
  assign miss_ready = !own_valid | decide_free;
  assign own_load = miss_valid & miss_ready & !host_in_reset;

  always_ff @(posedge clk) begin
    if (core_rst || host_in_reset) begin
      own_valid <= 1'b0;
    end else if (miss_ready) begin
      own_valid <= miss_valid;
    end
  end

  tme_icg u_own_icg (
    .clk         (clk),
    .enable      (own_load),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_ctx <= miss_ctx;
    own_list <= miss_list;
    own_addr <= miss_addr;
    own_pred_valid <= miss_pred_valid;
    own_pred_slot <= miss_pred_slot;
  end

  // READ-AHEAD REQUESTS
  // A waiting read-ahead is dropped when its predecessor or its list changes, and when a
  // block is linked behind its predecessor. That block is the one it would read, and its row
  // leaves the table with the fill, so the search would not find it.
  assign forward_linked = fill_written & fill_pred_valid & (fill_pred_slot == forward_pred_slot);
  assign chase_linked = fill_written & fill_pred_valid & (fill_pred_slot == chase_pred_slot);

  always_ff @(posedge clk) begin
    if (core_rst || host_in_reset) begin
      forward_valid <= 1'b0;
      chase_valid <= 1'b0;
    end else begin
      if (forward_load) begin
        forward_valid <= 1'b1;
      end else if (take_forward || forward_linked || slot_changed(forward_pred_slot)
                   || list_cleared(forward_list)) begin
        forward_valid <= 1'b0;
      end
      if (chase_load) begin
        chase_valid <= 1'b1;
      end else if (take_chase || chase_linked || slot_changed(chase_pred_slot)
                   || list_cleared(chase_list)) begin
        chase_valid <= 1'b0;
      end
    end
  end

  // The walk's request leaves out a list marked failed in this cycle, so that the compare is
  // made here, by the gate, rather than in the walks. A mark in the walk's cycle A reaches its
  // flag after the decision has copied it, so the mark of the cycle before is compared too.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fail_before <= 1'b0;
    end else begin
      fail_before <= fail_valid;
    end
    fail_list_before <= fail_list;
  end

  assign forward_load = ahead_valid & !(fail_valid & (fail_list == ahead_list))
                      & !(fail_before & (fail_list_before == ahead_list)) & (!forward_valid | take_forward);

  tme_icg u_forward_icg (
    .clk         (clk),
    .enable      (forward_load),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_list <= ahead_list;
    forward_addr <= ahead_addr;
    forward_pred_slot <= ahead_pred_slot;
  end

  tme_icg u_chase_icg (
    .clk         (clk),
    .enable      (chase_load),
    .test_enable (scan_en),
    .gated_clk   (chase_clk)
  );

  always_ff @(posedge chase_clk) begin
    chase_list <= stage_list;
    chase_addr <= fill_data[1023:967];
    chase_pred_slot <= victim_slot;
    chase_depth <= stage_depth + 3'd1;
  end

  // SEARCH
  // Block address alone, a walk's own read first
  assign search_valid = own_valid | chase_valid | forward_valid;
  assign take_chase = chase_valid & !own_valid & decide_free;
  assign take_forward = forward_valid & !own_valid & !chase_valid & decide_free;

  always_comb begin
    if (own_valid) begin
      search_list = own_list;
      search_addr = own_addr;
      search_pred_valid = own_pred_valid;
      search_pred_slot = own_pred_slot;
      search_depth = 3'd0;
    end else if (chase_valid) begin
      search_list = chase_list;
      search_addr = chase_addr;
      search_pred_valid = 1'b1;
      search_pred_slot = chase_pred_slot;
      search_depth = chase_depth;
    end else begin
      search_list = forward_list;
      search_addr = forward_addr;
      search_pred_valid = 1'b1;
      search_pred_slot = forward_pred_slot;
      search_depth = 3'd1;
    end
  end

  // Each request register is compared with the table by itself, so that the request pick
  // comes after the compares. The picks are written as and-or terms, because synthesis
  // shares comparators that feed a mux and would put the mux back in front of them. The
  // row allocated in this cycle is not in the table yet, so its compare is registered
  // apart and joins the result in the decision.
  assign pick_own = own_valid;
  assign pick_chase = !own_valid & chase_valid;
  assign pick_forward = !own_valid & !chase_valid;
  assign own_found = table_found(own_addr);
  assign chase_found = table_found(chase_addr);
  assign forward_found = table_found(forward_addr);
  assign search_found = ({TAGS{pick_own}} & own_found) | ({TAGS{pick_chase}} & chase_found)
                      | ({TAGS{pick_forward}} & forward_found);
  assign search_same = (pick_own & (decide_addr == own_addr)) | (pick_chase & (decide_addr == chase_addr))
                     | (pick_forward & (decide_addr == forward_addr));

  // DECISION
  assign decide_load = search_valid & decide_free & !host_in_reset;

  always_ff @(posedge clk) begin
    if (core_rst || host_in_reset) begin
      decide_valid <= 1'b0;
    end else if (decide_free) begin
      decide_valid <= search_valid;
    end
  end

  tme_icg u_decide_icg (
    .clk         (clk),
    .enable      (decide_load),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_own <= own_valid;
    decide_ctx <= own_ctx;
    decide_list <= search_list;
    decide_addr <= search_addr;
    decide_pred_valid <= search_pred_valid;
    decide_pred_slot <= search_pred_slot;
    decide_depth <= search_depth;
  end

  // The search result and the link-allowed flag follow the table while a request waits.
  // A read-ahead whose block is linked in the search cycle has found the row, which is gone
  // in the decision, so the link clears its flag. A walk's own read keeps the flag, because
  // the walk waits for it and then steps onto the newer copy.
  always_ff @(posedge clk) begin
    if (decide_load) begin
      decide_found <= search_found;
      decide_fresh <= {TAGS{allocate & search_same}} & free_select;
      decide_allowed <= !(search_pred_valid & slot_changed(search_pred_slot)) & !list_cleared(search_list)
                      & !(pick_chase & chase_linked) & !(pick_forward & forward_linked);
    end else begin
      decide_allowed <= allowed_now;
    end
  end

  assign allowed_now = decide_allowed & !(decide_pred_valid & slot_changed(decide_pred_slot)) & !list_cleared(decide_list);
  assign live = (decide_found | decide_fresh) & row_valid;
  assign hit_any = |live;
  assign hit_waited = |(live & row_waiting);

  always_comb begin
    hit_row = '0;
    for (int r = 0; r < TAGS; r++) begin
      if (live[r]) begin
        hit_row = hit_row | 5'(r);
      end
    end
  end

  always_comb begin
    free_any = 1'b0;
    free_row = '0;
    for (int r = TAGS - 1; r >= 0; r--) begin
      if (!row_valid[r]) begin
        free_any = 1'b1;
        free_row = 5'(r);
      end
    end
  end

  // The decision keeps the fresh row one-hot, so that its hit is not held up by a decoder.
  always_comb begin
    for (int r = 0; r < TAGS; r++) begin
      free_select[r] = !row_valid[r] & (&(row_valid | ~((TAGS'(1) << r) - TAGS'(1))));
    end
  end

`ifndef SYNTHESIS
  free_select_check: assert property (@(posedge clk) disable iff (core_rst)
    free_select == ({TAGS{free_any}} & (TAGS'(1) << free_row)));
`endif

  // An own read waits here while no tag is free, or while another walk already waits for
  // its block. A read-ahead leaves in any case, and is dropped when it cannot be issued.
  assign own_join = decide_valid & decide_own & hit_any & !hit_waited;
  assign own_merge = own_join & finish & finish_row_match(hit_row);
  assign allocate = decide_valid & !host_in_reset & !hit_any
                  & (decide_own ? free_any : (allowed_now & (tags_used < 6'(TAGS - AHEAD_RESERVE))));
  assign decide_leave = decide_valid & (!decide_own | own_join | (!hit_any & free_any));
  assign decide_free = !decide_valid | decide_leave;

  // OUTSTANDING-READ TABLE
  always_ff @(posedge clk) begin
    if (core_rst || host_in_reset) begin
      tags_used <= '0;
    end else begin
      tags_used <= tags_used + 6'(allocate) - 6'(finish);
    end
  end

  // JOINS IN CYCLE B
  // A walk that moves on to a block that is not cached, or that empties the head ahead of
  // such a block, joins in its cycle B the read that is out behind its slot, if that read can
  // still link. A request through the request register could find the row gone, when the block
  // is filled before the search, and read it a second time. The lowest such row is joined, and
  // the walk learns a cycle later whether it joined any.
  //
  // A block that a walk empties leaves its list with its successor unchanged, so the read
  // behind it is kept. Behind an emptied middle block it moves to the predecessor, whose entry
  // macro 7 write in the same cycle clears only the rows that were behind it before. Behind an
  // emptied head it loses its predecessor. Every other row behind a freed slot is dropped, and
  // so is a request that has not reached the table.
  always_comb begin
    for (int r = 0; r < TAGS; r++) begin
      behind[r] = row_valid[r] & row_pred_valid[r] & (row_pred_slot[r] == b_slot);
      moved[r] = behind[r] & upd_emptied & upd_relink_valid;
      joinable[r] = behind[r] & upd_join & row_link_allowed[r] & !row_blocking[r] & !row_waiting[r]
                  & !list_cleared(row_list[r]) & !(finish && finish_row_match(5'(r)))
                  & !(own_join && hit_row == 5'(r));
    end
  end

  assign joined = joinable & ~(joinable - TAGS'(1));

  always_comb begin
    for (int r = 0; r < TAGS; r++) begin
      pred_changed[r] = (row_pred_valid[r] & slot_rewritten(row_pred_slot[r]))
                      | (behind[r] & upd_free & !moved[r] & !joined[r]) | list_cleared(row_list[r]);
      next_pred_slot[r] = moved[r] ? upd_relink_slot : row_pred_slot[r];
      next_pred_valid[r] = row_pred_valid[r] & !(joined[r] & upd_free);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      join_missed <= 1'b0;
    end else begin
      join_missed <= upd_join & (!(|joinable) | host_in_reset);
    end
  end

  // WRITE HAZARDS
  // A read that was issued before a write of its block was accepted may bring back the old
  // link word. Its row is marked blocking, so its data is dropped, and the write is held
  // back until the read has finished on the host bus. A read issued in the very cycle of
  // the comparison counts as issued. Reads not yet issued wait for the write instead.
  // The write table lies far away, so the block of each record with a write is registered
  // here as well, valid with accept_valid, and the result goes back from a register. The
  // address is selected by the walk's write flag, which equals the unlink unit's select
  // whenever a write is taken, so synthesis keeps this select apart and it is placed here.
  always_ff @(posedge clk) begin
    if (record_write) begin
      accept_addr <= wk_rec_wr ? wk_rec_wr_addr : cf_rec_wr_addr;
    end
  end

  always_comb begin
    for (int r = 0; r < TAGS; r++) begin
      written[r] = accept_valid & row_valid[r] & row_issued[r] & (row_addr[r] == accept_addr);
    end
  end

  assign written_now = accept_same & issue_take;
  assign write_hold = |(row_valid & row_blocking);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      accept_blocked <= 1'b0;
    end else begin
      accept_blocked <= (|written) | written_now;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || host_in_reset) begin
      row_valid <= '0;
    end else begin
      for (int r = 0; r < TAGS; r++) begin
        if (finish && finish_row_match(5'(r))) begin
          row_valid[r] <= 1'b0;
        end
        if (allocate && free_row == 5'(r)) begin
          row_valid[r] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < TAGS; r++) begin
      if (pred_changed[r]) begin
        row_link_allowed[r] <= 1'b0;
      end
      if (written[r] || (written_now && candidate_row == 5'(r))) begin
        row_blocking[r] <= 1'b1;
      end
      if (issue_take && candidate_row == 5'(r)) begin
        row_issued[r] <= 1'b1;
      end
      if (own_join && !own_merge && hit_row == 5'(r)) begin
        row_waiting[r] <= 1'b1;
        row_waiter[r] <= decide_ctx;
      end
      if (joined[r]) begin
        row_waiting[r] <= 1'b1;
        row_waiter[r] <= upd_ctx;
      end
      if (allocate && free_row == 5'(r)) begin
        row_issued[r] <= 1'b0;
        row_blocking[r] <= 1'b0;
        row_link_allowed[r] <= allowed_now;
        row_waiting[r] <= decide_own;
        row_waiter[r] <= decide_ctx;
      end
    end
  end

  // The allocation waits for the walks' cycle B, too late for a gate enable. A row gate
  // opens for the lowest free row while a decision waits, and the row takes the decision's
  // fields whether or not it is allocated, because they count only while it is valid.
  always_comb begin
    for (int r = 0; r < TAGS; r++) begin
      row_open[r] = decide_valid & !row_valid[r] & (&(row_valid | ~((TAGS'(1) << r) - TAGS'(1))));
    end
  end

`ifndef SYNTHESIS
  row_open_check: assert property (@(posedge clk) disable iff (core_rst) allocate |-> row_open[free_row]);
  row_keep_check: assert property (@(posedge clk) disable iff (core_rst) (row_open & row_valid) == '0);
`endif

  for (genvar r = 0; r < TAGS; r++) begin : g_row
    logic        row_clk;
    logic [8:0]  list;
    logic [56:0] addr;
    logic [7:0]  pred_slot;
    logic        pred_valid;
    logic [2:0]  depth;

    // The predecessor changes while the row is valid, so it stays outside the row gate.
    always_ff @(posedge clk) begin
      if (row_open[r]) begin
        pred_slot <= decide_pred_slot;
        pred_valid <= decide_pred_valid;
      end else begin
        pred_slot <= next_pred_slot[r];
        pred_valid <= next_pred_valid[r];
      end
    end

    tme_icg u_icg (
      .clk         (clk),
      .enable      (row_open[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      list <= decide_list;
      addr <= decide_addr;
      depth <= decide_depth;
    end

    assign row_list[r] = list;
    assign row_addr[r] = addr;
    assign row_pred_slot[r] = pred_slot;
    assign row_pred_valid[r] = pred_valid;
    assign row_depth[r] = depth;
  end

  // ISSUE
  // The write compare of the unlink unit is registered before a request goes out. Later
  // writes set the hazard while the candidate waits, or mark its read blocking once it is out.
  always_comb begin
    pending_any = 1'b0;
    pending_above = 1'b0;
    pending_pick = '0;
    for (int r = TAGS - 1; r >= 0; r--) begin
      if (row_valid[r] && !row_issued[r]) begin
        pending_any = 1'b1;
        pending_pick = 5'(r);
      end
    end
    for (int r = TAGS - 1; r >= 0; r--) begin
      if (row_valid[r] && !row_issued[r] && 5'(r) >= issue_pointer) begin
        pending_above = 1'b1;
      end
    end
    if (pending_above) begin
      for (int r = TAGS - 1; r >= 0; r--) begin
        if (row_valid[r] && !row_issued[r] && 5'(r) >= issue_pointer) begin
          pending_pick = 5'(r);
        end
      end
    end
  end

  assign rd_req_valid = candidate_checked & !candidate_hazard;
  assign rd_req_tag = candidate_row;
  assign hazard_addr = rd_req_addr;
  assign issue_take = rd_req_valid & rd_req_ready;
  assign issue_skip = candidate_checked & candidate_hazard;

  always_ff @(posedge clk) begin
    if (core_rst || host_in_reset) begin
      candidate_valid <= 1'b0;
      candidate_checked <= 1'b0;
      issue_pointer <= '0;
    end else if (candidate_valid) begin
      candidate_checked <= !(issue_take | issue_skip);
      if (issue_take || issue_skip) begin
        candidate_valid <= 1'b0;
        issue_pointer <= candidate_row + 5'd1;
      end
    end else begin
      candidate_valid <= pending_any | allocate;
    end
  end

  // The unlink unit compares its table rows, and the row in its accept registers is compared
  // here against the copy of the accept address.
  assign accept_same = accept_valid & (accept_addr == rd_req_addr);

  always_ff @(posedge clk) begin
    if (!candidate_checked) begin
      candidate_hazard <= hazard | accept_same;
    end else if (accept_same) begin
      candidate_hazard <= 1'b1;
    end
  end

  // With nothing pending, a row being allocated becomes the candidate at once.
  always_ff @(posedge clk) begin
    if (!candidate_valid) begin
      if (pending_any) begin
        candidate_row <= pending_pick;
        rd_req_addr <= row_addr[pending_pick];
      end else begin
        candidate_row <= free_row;
        rd_req_addr <= decide_addr;
      end
    end
  end

  // READ RETURNS
  // A returned tag is registered before the table is looked at, because the crossing FIFO's
  // output comes from the far side of the block.
  assign take_done = returned_valid & (stage == STAGE_IDLE) & !host_in_reset;
  assign rd_done_ready = (!returned_valid | take_done) & !host_in_reset;

  always_ff @(posedge clk) begin
    if (core_rst || host_in_reset) begin
      returned_valid <= 1'b0;
    end else if (rd_done_ready) begin
      returned_valid <= rd_done_valid;
    end
  end

  // rd_done_valid is too late for a gate enable, so it holds the register in the data path.
  tme_icg u_returned_icg (
    .clk         (clk),
    .enable      (rd_done_ready),
    .test_enable (scan_en),
    .gated_clk   (returned_clk)
  );

  always_ff @(posedge returned_clk) begin
    if (rd_done_valid) begin
      returned_tag <= rd_done_tag;
      returned_select <= TAGS'(1) << rd_done_tag;
      returned_error <= rd_done_error;
    end
  end

  // FILL STAGING
  // Both beats are read from the reorder buffer before the tag is freed.
  assign done_drop = returned_error | (|(returned_select & (row_blocking | ~row_link_allowed)));
  assign rf_re = (take_done & !done_drop) | (stage == STAGE_FIRST);
  assign rf_raddr = (stage == STAGE_FIRST) ? {stage_row, 1'b1} : {returned_tag, 1'b0};

  // The fill request goes to the slot-port arbiter from a flop of its own, which stands by the
  // arbiter rather than by the staging register. It is inverted, so that synthesis cannot merge
  // it with the state flop of the recoded staging machine.
  always_ff @(posedge clk) begin
    if (core_rst || host_in_reset) begin
      fill_idle <= 1'b1;
    end else begin
      fill_idle <= !((stage == STAGE_SECOND) | ((stage == STAGE_FULL) & !fill_grant));
    end
  end

  // The slot macros' write enables take a second copy, so that they hang on a net of their own
  // rather than on the grant's fan-out to the slot state. It is not inverted, which keeps it
  // apart from fill_idle.
  always_ff @(posedge clk) begin
    if (core_rst || host_in_reset) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= (stage == STAGE_SECOND) | ((stage == STAGE_FULL) & !fill_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || host_in_reset) begin
      stage <= STAGE_IDLE;
    end else begin
      case (stage)
        STAGE_IDLE: begin
          if (take_done && !done_drop) begin
            stage <= STAGE_FIRST;
          end
        end
        STAGE_FIRST: begin
          stage <= STAGE_SECOND;
        end
        STAGE_SECOND: begin
          stage <= STAGE_FULL;
        end
        default: begin
          if (fill_grant) begin
            stage <= STAGE_IDLE;
          end
        end
      endcase
    end
  end

  // Staged row fields and one-hot select
  tme_icg u_stage_row_icg (
    .clk         (clk),
    .enable      (take_done),
    .test_enable (scan_en),
    .gated_clk   (stage_clk_row)
  );

  always_ff @(posedge stage_clk_row) begin
    stage_row <= returned_tag;
    stage_select <= returned_select;
    stage_addr <= row_addr[returned_tag];
    stage_list <= row_list[returned_tag];
    stage_depth <= row_depth[returned_tag];
  end

  // The staged predecessor follows its row, which a walk may move or join while the block waits.
  always_ff @(posedge clk) begin
    if (take_done) begin
      stage_pred_valid <= next_pred_valid[returned_tag];
      stage_pred_slot <= next_pred_slot[returned_tag];
    end else begin
      stage_pred_valid <= |(stage_select & next_pred_valid);
      if (|(stage_select & moved)) begin
        stage_pred_slot <= upd_relink_slot;
      end
    end
  end

  tme_icg u_stage_icg_low (
    .clk         (clk),
    .enable      (stage == STAGE_FIRST),
    .test_enable (scan_en),
    .gated_clk   (stage_clk_low)
  );

  tme_icg u_stage_icg_high (
    .clk         (clk),
    .enable      (stage == STAGE_SECOND),
    .test_enable (scan_en),
    .gated_clk   (stage_clk_high)
  );

  always_ff @(posedge stage_clk_low) begin
    stage_low <= rf_rdata;
  end

  always_ff @(posedge stage_clk_high) begin
    stage_high <= rf_rdata;
  end

  assign fill_data = {stage_high, stage_low};

  // FILL
  // A fill behind the previous slot of the walk in cycle B is dropped, because the decision
  // may relink that slot. A fill behind the walk's own slot is never granted in that cycle,
  // because fill_wait or the entry macro 7 write of the relink that moved it there holds it
  // off the slot port, so its guard here decides no grant. The request comes from a register
  // alone, so that the host reset stays off the slot-port arbiter. A block staged when the
  // host side enters reset is still filled in that first cycle, because its data has already
  // left the reorder buffer.
  assign fill_req = !fill_idle;
  assign fill_list = stage_list;
  assign fill_addr = stage_addr;
  assign fill_pred_valid = stage_pred_valid;
  assign fill_pred_slot = stage_pred_slot;
  assign stage_allowed = |(stage_select & row_link_allowed & ~row_blocking);
  assign stage_waiting = |(stage_select & row_waiting);
  assign fill_link = stage_allowed & !list_cleared(stage_list)
                   & (!fill_pred_valid
                      | ((fill_pred_slot != victim_slot)
                         & !(b_valid & ((b_owner_ok & (fill_pred_slot == b_slot))
                                        | (b_prev_valid & (fill_pred_slot == b_prev_slot))))));
  assign fill_written = fill_grant & fill_link;

  // A write of the block accepted a cycle before the fill has not marked the row yet. The
  // block is linked anyway and its slot freed in the next cycle, before a walk can reach it.
  // This holds for a fill in the first cycle of a host reset as well.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      unfill_valid <= 1'b0;
    end else begin
      unfill_valid <= fill_written & accept_valid & (stage_addr == accept_addr);
    end
  end

  always_ff @(posedge clk) begin
    unfill_slot <= victim_slot;
  end
  assign running_list = stage_list;

  // A read-ahead chases the next block only while a walk on its list still runs.
  assign chase_load = fill_written & (stage_depth < MAX_DEPTH) & (fill_data[1023:967] != 57'd0) & running
                    & (!chase_valid | take_chase);

  // WAKE
  // A walk that joins a read in the cycle it finishes is woken in its place. The fill grant and
  // the full stage come from beside the contexts, far from the table, so a fill's wake is
  // selected without the stage, and the grant joins last. The staged row's waiter is kept as a
  // one-hot register for this, loaded in the second read cycle and followed while the block
  // waits for its slot. A grant comes only with a full stage, and a return that is not staged
  // only with an idle one.
  assign finish = (take_done & done_drop) | ((stage == STAGE_FULL) & fill_grant);

  always_ff @(posedge clk) begin
    if (own_join && !own_merge && hit_row == stage_row) begin
      wake_staged <= WALK_CONTEXTS'(1) << decide_ctx;
    end else if (|(joined & stage_select)) begin
      wake_staged <= WALK_CONTEXTS'(1) << upd_ctx;
    end else if (stage == STAGE_SECOND) begin
      wake_staged <= {WALK_CONTEXTS{stage_waiting}} & (WALK_CONTEXTS'(1) << row_waiter[stage_row]);
    end
  end

  assign wake_merge = {WALK_CONTEXTS{own_join & !stage_waiting & (hit_row == stage_row)}}
                    & (WALK_CONTEXTS'(1) << decide_ctx);

  assign drop_finish = take_done & done_drop;
  assign drop_waiting = |(returned_select & row_waiting);

  always_comb begin
    if (drop_waiting) begin
      wake_drop = {WALK_CONTEXTS{drop_finish}} & (WALK_CONTEXTS'(1) << row_waiter[returned_tag]);
    end else begin
      wake_drop = {WALK_CONTEXTS{drop_finish & own_join & (hit_row == returned_tag)}}
                & (WALK_CONTEXTS'(1) << decide_ctx);
    end
  end

  assign wake_select = ({WALK_CONTEXTS{fill_grant}} & (wake_staged | wake_merge)) | wake_drop;
  assign wake_slot = victim_slot;

  always_comb begin
    if (fill_grant) begin
      wake_kind = fill_link ? WAKE_LINK : WAKE_DROP;
    end else begin
      wake_kind = returned_error ? WAKE_ERROR : WAKE_DROP;
    end
  end

`ifndef SYNTHESIS
  function automatic logic [WALK_CONTEXTS-1:0] wake_plain();
    logic                finish_waiting;
    logic [CTX_BITS-1:0] finish_waiter;
    finish_waiting = (stage == STAGE_FULL) ? stage_waiting : (|(returned_select & row_waiting));
    finish_waiter = (stage == STAGE_FULL) ? row_waiter[stage_row] : row_waiter[returned_tag];
    wake_plain = {WALK_CONTEXTS{finish & (finish_waiting | own_merge)}}
               & (WALK_CONTEXTS'(1) << (finish_waiting ? finish_waiter : decide_ctx));
  endfunction

  function automatic logic [1:0] kind_plain();
    if (stage == STAGE_FULL) begin
      kind_plain = fill_link ? WAKE_LINK : WAKE_DROP;
    end else begin
      kind_plain = returned_error ? WAKE_ERROR : WAKE_DROP;
    end
  endfunction

  stage_pred_check: assert property (@(posedge clk) disable iff (core_rst)
    stage != STAGE_IDLE
    |-> stage_pred_valid == row_pred_valid[stage_row]
        && (!stage_pred_valid || stage_pred_slot == row_pred_slot[stage_row]));
  staged_waiter_check: assert property (@(posedge clk) disable iff (core_rst)
    stage == STAGE_FULL
    |-> wake_staged == ({WALK_CONTEXTS{stage_waiting}} & (WALK_CONTEXTS'(1) << row_waiter[stage_row])));
  wake_select_check: assert property (@(posedge clk) disable iff (core_rst) wake_select == wake_plain());
  wake_kind_check: assert property (@(posedge clk) disable iff (core_rst)
    wake_select != '0 |-> wake_kind == kind_plain());
`endif

endmodule
