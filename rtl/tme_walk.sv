// Walk contexts with the step decision and the slot-port arbiter.
module tme_walk #(
  parameter int WALK_CONTEXTS = 16,
  localparam int CTX_BITS = $clog2(WALK_CONTEXTS)
) (
  input  logic                       clk,
  input  logic                       core_rst,
  input  logic                       host_in_reset,
  input  logic                       scan_en,
  input  logic                       start_valid,
  input  logic [WALK_CONTEXTS-1:0]   start_open_select,  // start_ctx one-hot, for any item
  input  logic [CTX_BITS-1:0]        start_ctx,
  input  logic [4:0]                 start_ticket,
  input  logic [8:0]                 start_list,
  input  logic [111:0]               start_key,
  input  logic [127:0]               start_row,
  input  logic                       start_failed,
  input  logic                       start_enabled,
  input  logic                       start_head_valid,
  input  logic                       start_empty,
  input  logic                       start_at_tail,
  output logic                       ls_wr_valid,
  input  logic                       ls_wr_ready,
  output logic [8:0]                 ls_wr_list,
  output logic [127:0]               ls_wr_row,
  output logic                       done_valid,
  output logic [CTX_BITS-1:0]        done_ctx,
  output logic                       wk_rec_valid,
  input  logic                       wk_rec_ready,
  input  logic                       wk_rec_room,     // copy of wk_rec_ready for the arbiter and the step commit
  output logic [127:0]               wk_rec_cpl,
  output logic                       wk_rec_wr,
  output logic [56:0]                wk_rec_wr_addr,
  output logic [63:0]                wk_rec_wr_link,
  output logic [7:0]                 wk_rec_wr_slot,
  output logic [8:0]                 wk_rec_wr_list,
  output logic                       launch_valid,
  output logic                       port_read,       // a launch may come in this cycle
  output logic                       launch_again,    // the deciding walk steps on to b_next_slot with its own key
  output logic                       launch_head,
  output logic [7:0]                 launch_head_slot,
  output logic [7:0]                 launch_ready_slot,
  output logic [111:0]               launch_key,
  output logic                       e7_grant,
  output logic [7:0]                 e7_slot,
  output logic [63:0]                e7_link,
  output logic [7:0]                 e7_next_slot,
  output logic                       e7_next_valid,
  input  logic                       fill_req,
  input  logic                       victim_valid,
  input  logic                       fill_wait,
  output logic                       fill_grant,
  output logic [8:0]                 a_list,
  output logic [56:0]                a_addr,
  output logic                       a_at_tail,
  input  logic                       a_emptied,
  input  logic                       b_valid,
  input  logic [7:0]                 b_slot,
  input  logic                       b_owner_ok,
  input  logic                       b_next_nonzero,
  input  logic                       b_linked_on,     // next block cached, and not the tail
  input  logic [3:0]                 b_mask,
  input  logic [7:0]                 b_next_slot,
  input  logic                       b_next_valid,
  input  logic [56:0]                b_next_addr,
  input  logic [183:0]               b_handles,
  input  logic [3:0]                 b_match,
  input  logic                       b_any_match,     // b_match under b_mask
  output logic                       b_prev_valid,
  output logic [7:0]                 b_prev_slot,
  output logic                       upd_hit,
  output logic                       upd_mask_valid,
  output logic [3:0]                 upd_mask,
  output logic                       upd_free,
  output logic                       upd_emptied,     // the freed block leaves its list
  output logic                       upd_join,        // the walk joins the read behind b_slot
  output logic [CTX_BITS-1:0]        upd_ctx,
  input  logic                       join_missed,     // no read joined in the cycle before
  output logic                       upd_pin_valid,
  output logic [7:0]                 upd_pin_slot,
  output logic                       upd_relink_valid,
  output logic [7:0]                 upd_relink_slot,
  output logic [WALK_CONTEXTS-1:0]   hold_cur_valid,
  output logic [WALK_CONTEXTS*8-1:0] hold_cur_slot,
  output logic [WALK_CONTEXTS-1:0]   hold_prev_valid,
  output logic [WALK_CONTEXTS*8-1:0] hold_prev_slot,
  output logic                       miss_valid,
  input  logic                       miss_ready,
  output logic [CTX_BITS-1:0]        miss_ctx,
  output logic [8:0]                 miss_list,
  output logic [56:0]                miss_addr,
  output logic                       miss_pred_valid,
  output logic [7:0]                 miss_pred_slot,
  output logic                       ahead_valid,
  output logic [8:0]                 ahead_list,
  output logic [56:0]                ahead_addr,
  output logic [7:0]                 ahead_pred_slot,
  input  logic [WALK_CONTEXTS-1:0]   wake_select,
  input  logic [1:0]                 wake_kind,
  input  logic [7:0]                 wake_slot,
  input  logic [8:0]                 running_list,
  output logic                       running,         // for running_list as it stood a cycle before
  input  logic                       fail_valid,
  input  logic [8:0]                 fail_list
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] READY = 3'd1;        // waits for the slot port
  localparam logic [2:0] STEP = 3'd2;         // launched, in cycle A or B
  localparam logic [2:0] MISS = 3'd3;         // read request not yet taken
  localparam logic [2:0] WAIT = 3'd4;         // read outstanding
  localparam logic [2:0] REPORT = 3'd5;       // ends without a step result
  localparam logic [2:0] STATE_WRITE = 3'd6;
  localparam logic [2:0] DONE = 3'd7;

  localparam logic [1:0] STATUS_MATCH = 2'd0;
  localparam logic [1:0] STATUS_NO_MATCH = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] WAKE_LINK = 2'd0;
  localparam int MISS_BITS = CTX_BITS + 75;    // context, list, address, predecessor
  localparam int OWNER_BITS = 67;              // list, expected address, at-tail
  localparam logic [1:0] WAKE_DROP = 2'd1;

  // CONTEXTS
  logic [2:0]   ctx_state [WALK_CONTEXTS];
  logic [WALK_CONTEXTS-1:0] ctx_ready;
  logic [WALK_CONTEXTS-1:0] ctx_plain;         // ready and not waiting for record room
  logic [WALK_CONTEXTS-1:0] ctx_upper;         // ready, at or above the pointer
  logic [WALK_CONTEXTS-1:0] ctx_upper_plain;
  logic [WALK_CONTEXTS-1:0] ctx_reporting;
  logic [WALK_CONTEXTS-1:0] ctx_missing;
  logic [WALK_CONTEXTS-1:0] report_next;
  logic [WALK_CONTEXTS-1:0] ctx_writing;
  logic [WALK_CONTEXTS-1:0] ctx_owner_ready;   // copies of the four ready flags for the owner pool
  logic [WALK_CONTEXTS-1:0] ctx_owner_plain;
  logic [WALK_CONTEXTS-1:0] ctx_owner_upper;
  logic [WALK_CONTEXTS-1:0] ctx_owner_upper_plain;
  logic [111:0] ctx_key [WALK_CONTEXTS];
  logic [8:0]   ctx_list [WALK_CONTEXTS];
  logic [4:0]   ctx_ticket [WALK_CONTEXTS];
  logic [56:0]  ctx_expected [WALK_CONTEXTS];
  logic         ctx_prev_valid [WALK_CONTEXTS];
  logic [7:0]   ctx_prev_slot [WALK_CONTEXTS];
  logic [56:0]  ctx_head [WALK_CONTEXTS];
  logic [56:0]  ctx_tail [WALK_CONTEXTS];
  logic         ctx_at_tail [WALK_CONTEXTS];   // expected block is the tail
  logic [3:0]   ctx_tail_mask [WALK_CONTEXTS];
  logic [7:0]   ctx_head_slot [WALK_CONTEXTS];
  logic         ctx_head_valid [WALK_CONTEXTS];
  logic         ctx_head_linked [WALK_CONTEXTS];  // the new head was filled while the walk waited
  logic [7:0]   ctx_cur_slot [WALK_CONTEXTS];
  logic [1:0]   ctx_report_status [WALK_CONTEXTS];
  logic [1:0]   ctx_report_code [WALK_CONTEXTS];
  logic         ctx_failed [WALK_CONTEXTS];    // list marked failed while the walk runs
  logic         ctx_empty [WALK_CONTEXTS];     // list had no blocks at the start

  // START
  logic [2:0] start_state;
  logic       start_launch;
  logic       head_launch;                    // cycle 4 of a hit
  logic [CTX_BITS-1:0] head_launch_ctx;
  logic [7:0] head_launch_slot;

  // CYCLE B DECISION
  logic [CTX_BITS-1:0] a_ctx;
  logic [CTX_BITS-1:0] b_ctx;
  logic         a_valid;
  logic [WALK_CONTEXTS-1:0] a_select;  // one-hot copy of a_ctx for the field select
  logic [WALK_CONTEXTS-1:0] b_select;  // one-hot of the context in cycle B, none without a step
  logic [335:0] ctx_bundle [WALK_CONTEXTS];
  logic [335:0] a_bundle;
  logic         decide_clk;
  logic [8:0]   decide_list;
  logic [4:0]   decide_ticket;
  logic [63:0]  decide_match_bits;
  logic [56:0]  decide_expected;
  logic         decide_prev_valid;
  logic [7:0]   decide_prev_slot;
  logic [56:0]  decide_prev_addr;
  logic         decide_emptied;
  logic         decide_kept;   // inverse of decide_emptied, for the write address select
  logic [3:0]   decide_prev_mask;
  logic [56:0]  decide_head;
  logic [56:0]  decide_tail;
  logic [3:0]   decide_tail_mask;
  logic [7:0]   decide_head_slot;
  logic         decide_head_valid;
  logic         decide_dirty;
  logic         decide_refreshed;
  logic         decide_failed;
  logic         b_is_tail;
  logic         next_is_tail;
  logic         hit;
  logic         refresh;
  logic         refresh_failed;
  logic [3:0]   live_match;
  logic         any_match;
  logic [1:0]   match_index;
  logic [3:0]   new_mask;
  logic         emptied;
  logic         on_head;
  logic         consume;
  logic         ends;
  logic         move_cached;
  logic         move_read;
  logic         needs_e7;
  logic         head_wait;     // empties the head, whose successor is not cached yet
  logic         read_join;     // moves on to a block that is not cached yet
  logic         needs_write;
  logic         e7_busy;
  logic         b_record;
  logic         cancel;
  logic         commit;
  logic         step_kept;     // the step in cycle B is not cancelled
  logic         relaunch;
  logic [56:0]  row_head;
  logic [56:0]  row_tail;
  logic [3:0]   row_tail_mask;
  logic [7:0]   row_head_slot;
  logic         row_head_valid;
  logic         row_dirty;
  logic [2:0]   decided_state;
  logic         moving;
  logic [56:0]  step_expected;
  logic         step_prev_valid;
  logic [7:0]   step_prev_slot;
  logic [56:0]  step_prev_addr;
  logic [3:0]   step_prev_mask;

  // ARBITER
  logic [WALK_CONTEXTS-1:0] ready_all;
  logic [WALK_CONTEXTS-1:0] ready_plain;       // without the contexts that wait for record room
  logic [WALK_CONTEXTS-1:0] select_all;
  logic [WALK_CONTEXTS-1:0] select_plain;
  logic [WALK_CONTEXTS-1:0] upper_all;
  logic [WALK_CONTEXTS-1:0] upper_plain;
  logic [7:0]               slot_all;
  logic [7:0]               slot_plain;
  logic                     any_ready;
  logic [CTX_BITS-1:0]      ready_pick;
  logic [WALK_CONTEXTS-1:0] ready_select;
  logic [WALK_CONTEXTS-1:0] other_select;
  logic [7:0]               ready_slot;
  logic [CTX_BITS-1:0]      pointer;
  logic [CTX_BITS-1:0]      pointer_next;
  logic [WALK_CONTEXTS-1:0] from_pointer_next;
  logic [WALK_CONTEXTS-1:0] ahead_of_deciding;
  logic                     deciding_first;
  logic                     use_deciding;
  logic                     step_free;
  logic                     grant_deciding;
  logic                     grant_ready;
  logic [CTX_BITS-1:0]      other_ctx;
  logic [CTX_BITS-1:0]      launch_ctx;

  // CYCLE A FIELDS
  logic [WALK_CONTEXTS*OWNER_BITS-1:0] owner_fields;
  logic [WALK_CONTEXTS-1:0] pool_all;
  logic [WALK_CONTEXTS-1:0] pool_plain;
  logic [WALK_CONTEXTS-1:0] launch_pool;      // the launched context is its lowest member
  logic [OWNER_BITS-1:0]    launch_owner;
  logic                     owner_clk;
  logic [OWNER_BITS-1:0]    picked_owner;     // fields of a head launch or round-robin pick
  logic                     again_clk;
  logic [OWNER_BITS-1:0]    again_owner;      // fields of the walk in cycle B after its step
  logic                     a_again;          // the walk in cycle A was launched again

  // ENTRY MACRO 7 WRITE
  logic                e7_valid;
  logic [CTX_BITS-1:0] e7_ctx;

  // ENDING
  logic [WALK_CONTEXTS-1:0] reporting;
  logic                     report_any;
  logic [WALK_CONTEXTS-1:0] report_select;
  logic [1:0]               report_status_pick;
  logic [1:0]               report_code_pick;
  logic [4:0]               report_ticket_pick;
  logic [8:0]               report_list_pick;
  logic [63:0]              report_match_pick;
  logic                     report_accept;
  logic [1:0]               record_status;
  logic [45:0]              record_handle;
  logic [1:0]               record_low;
  logic [WALK_CONTEXTS-1:0] writing;
  logic                     any_writing;
  logic [WALK_CONTEXTS-1:0] write_pick;
  logic [8:0]               pick_list;
  logic [127:0]             pick_row;
  logic [WALK_CONTEXTS-1:0] finishing;
  logic [CTX_BITS-1:0]      done_pick;
  logic [WALK_CONTEXTS-1:0] missing;
  logic [WALK_CONTEXTS-1:0] miss_select;
  logic [WALK_CONTEXTS*MISS_BITS-1:0] miss_fields;
  logic [CTX_BITS-1:0]      miss_pick;
  logic [8:0]               miss_list_pick;
  logic [56:0]              miss_addr_pick;
  logic                     miss_pred_valid_pick;
  logic [7:0]               miss_pred_slot_pick;
  logic                     miss_load;
  logic                     miss_clk;
  logic [WALK_CONTEXTS-1:0] write_owner;     // one-hot context of the row in ls_wr_row
  logic                     write_free;
  logic                     write_open;       // registered superset of the load
  logic                     write_direct;
  logic                     write_clk;
  logic                     start_runs;
  logic [WALK_CONTEXTS-1:0] run_next;

  function automatic logic [CTX_BITS-1:0] successor(input logic [CTX_BITS-1:0] index);
    successor = (index == CTX_BITS'(WALK_CONTEXTS - 1)) ? '0 : index + CTX_BITS'(1);
  endfunction

  // START
  // Launch straight from the list-state row, so a cached head is read in cycle 4.
  assign start_launch = !start_failed & start_enabled & start_head_valid;

  // An empty list passes through MISS for a cycle, so that the head address compare is
  // kept off the path from the list-state macros to the context states.
  always_comb begin
    if (start_failed || !start_enabled) begin
      start_state = REPORT;
    end else if (start_head_valid) begin
      start_state = STEP;
    end else begin
      start_state = MISS;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_launch <= 1'b0;
    end else begin
      head_launch <= start_valid & start_launch;
    end
  end

  always_ff @(posedge clk) begin
    head_launch_ctx <= start_ctx;
    head_launch_slot <= start_row[121:114];
  end

  // CYCLE B DECISION
  always_ff @(posedge clk) begin
    a_ctx <= launch_ctx;
    a_select <= launch_again ? (WALK_CONTEXTS'(1) << b_ctx) : other_select;
    b_ctx <= a_ctx;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      a_valid <= 1'b0;
      b_select <= '0;
    end else begin
      a_valid <= launch_valid;
      b_select <= {WALK_CONTEXTS{a_valid}} & a_select;
    end
  end

  // The deciding context's fields are copied in cycle A, so that cycle B and the record to
  // unlink start from registers. Nothing else changes a context while it is launched.
  tme_icg u_decide_icg (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_comb begin
    a_bundle = '0;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      a_bundle = a_bundle | ({336{a_select[c]}} & ctx_bundle[c]);
    end
  end

  always_ff @(posedge decide_clk) begin
    {decide_list, decide_ticket, decide_match_bits, decide_expected, decide_prev_valid, decide_prev_slot,
     decide_prev_addr, decide_prev_mask, decide_head, decide_tail, decide_tail_mask, decide_head_slot,
     decide_head_valid, decide_dirty, decide_refreshed, decide_failed, b_is_tail} <= a_bundle;
  end

  // With a match, the block empties exactly when it had one valid entry. The cache's flag is
  // registered in cycle A, so that the record's write address is selected from registers. The
  // select takes an inverted copy, which is placed by the address registers rather than by the
  // other users of the flag. The inversion keeps synthesis from merging the two.
  always_ff @(posedge decide_clk) begin
    decide_emptied <= a_emptied;
    decide_kept <= !a_emptied;
  end

  assign hit = b_owner_ok & (b_next_nonzero | b_is_tail);
  assign refresh = b_owner_ok & !b_next_nonzero & !b_is_tail;

  // A block read again for a refresh is newer than every write accepted before the walk
  // started. If it still ends the chain short of the tail, the append's write has failed,
  // and reading it once more would only loop, so the walk ends with the failed-list code.
  assign refresh_failed = refresh & decide_refreshed;
  assign live_match = b_match & b_mask;
  assign any_match = b_any_match;

  always_comb begin
    match_index = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (live_match[k]) begin
        match_index = 2'(k);
      end
    end
  end

  // Every use of emptied goes with a match.
  assign new_mask = b_mask & ~(4'b0001 << match_index);
  assign emptied = decide_emptied;
  assign on_head = !decide_prev_valid;
  assign consume = hit & any_match;
  assign ends = hit & (any_match | b_is_tail);
  assign move_cached = b_owner_ok & b_linked_on & !any_match;
  assign move_read = hit & !any_match & !b_is_tail & !b_next_valid;
  assign needs_e7 = consume & emptied & !on_head;
  assign head_wait = consume & emptied & on_head & !b_is_tail & !b_next_valid & !decide_failed;
  assign read_join = move_read & !decide_failed;
  assign needs_write = consume & !(emptied & on_head);
  assign e7_busy = e7_valid & !e7_grant;

  // An ending step with no room for its record is dropped. The context steps again once
  // the unlink unit has room, and meanwhile leaves the slot port to others. The room is taken
  // from the arbiter's copy of ready, which stands by the walks, because the commit reaches
  // the step fields of every context.
  assign b_record = b_valid & ends & !(needs_e7 & e7_busy);
  assign cancel = b_valid & ends & !(b_record & wk_rec_room);
  assign step_kept = !(ends & ((needs_e7 & e7_busy) | !wk_rec_room));
  assign commit = b_valid & step_kept;
  assign relaunch = b_valid & move_cached;

  // List-state row after the step. A dropped step leaves it as it was, because the step gate
  // of the context in cycle B opens whether or not the step is kept. The other step fields
  // do not move on an ending step.
  always_comb begin
    row_head = decide_head;
    row_tail = decide_tail;
    row_tail_mask = decide_tail_mask;
    row_head_slot = decide_head_slot;
    row_head_valid = decide_head_valid;
    row_dirty = decide_dirty;
    if (hit && on_head && step_kept) begin
      row_head_slot = b_slot;
      row_head_valid = 1'b1;
      row_dirty = row_dirty | !decide_head_valid | (decide_head_slot != b_slot);
    end
    if (consume && step_kept) begin
      if (!emptied) begin
        if (b_is_tail) begin
          row_tail_mask = new_mask;
          row_dirty = 1'b1;
        end
      end else if (on_head) begin
        row_dirty = 1'b1;
        if (b_is_tail) begin
          row_head = '0;
          row_tail = '0;
          row_tail_mask = '0;
          row_head_slot = '0;
          row_head_valid = 1'b0;
        end else begin
          row_head = b_next_addr;
          row_head_slot = b_next_slot;
          row_head_valid = b_next_valid;
        end
      end else if (b_is_tail) begin
        row_tail = decide_prev_addr;
        row_tail_mask = decide_prev_mask;
        row_dirty = 1'b1;
      end
    end
  end

  always_comb begin
    if (cancel) begin
      decided_state = READY;
    end else if (move_cached) begin
      decided_state = grant_deciding ? STEP : READY;
    end else if (ends) begin
      if (head_wait) begin
        decided_state = WAIT;
      end else begin
        decided_state = row_dirty ? STATE_WRITE : DONE;
      end
    end else if (refresh_failed) begin
      decided_state = REPORT;
    end else if (read_join) begin
      decided_state = WAIT;
    end else begin
      decided_state = MISS;
    end
  end

  // Fields of the deciding context after the step. A miss or refresh keeps them for its read.
  assign moving = move_cached | move_read;
  assign step_expected = moving ? b_next_addr : decide_expected;
  assign step_prev_valid = moving | decide_prev_valid;
  assign step_prev_slot = moving ? b_slot : decide_prev_slot;
  assign step_prev_addr = moving ? decide_expected : decide_prev_addr;
  assign step_prev_mask = moving ? b_mask : decide_prev_mask;
  assign next_is_tail = b_next_addr == decide_tail;

  assign b_prev_valid = decide_prev_valid;
  assign b_prev_slot = decide_prev_slot;

  // SLOT UPDATES
  assign upd_hit = b_valid & hit;
  assign upd_mask_valid = commit & consume & !emptied;
  assign upd_mask = new_mask;
  assign upd_free = commit & ((consume & emptied) | refresh);
  assign upd_emptied = commit & consume & emptied;
  assign upd_join = commit & (head_wait | read_join);
  assign upd_ctx = b_ctx;
  assign upd_pin_valid = commit & needs_write;
  assign upd_pin_slot = wk_rec_wr_slot;
  assign upd_relink_valid = commit & needs_e7;
  assign upd_relink_slot = decide_prev_slot;

  // READ-AHEAD
  // A walk on a list that is being marked failed starts no read-ahead. The marks of this cycle
  // and of cycle A are checked in the read engine, by its request register.
  assign ahead_valid = commit & consume & !emptied & b_next_nonzero & !b_next_valid & !b_is_tail
                     & !decide_failed;
  assign ahead_list = decide_list;
  assign ahead_addr = b_next_addr;
  assign ahead_pred_slot = b_slot;

  // ARBITER
  // Head launches, entry macro 7 writes and fills come from registers. The round-robin pick
  // is made with and without the contexts that wait for record room, and the unlink unit's
  // ready, which comes late from the far side of the block, chooses between them. Only the
  // deciding context joins later still, so its launch is the last mux stage.
  // Lowest request at or above the pointer, else the lowest, one-hot
  function automatic logic [WALK_CONTEXTS-1:0] round_robin(input logic [WALK_CONTEXTS-1:0] request,
                                                           input logic [WALK_CONTEXTS-1:0] upper);
    logic [WALK_CONTEXTS-1:0] pool;
    pool = (|upper) ? upper : request;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      round_robin[c] = pool[c] & !(|(pool & ((WALK_CONTEXTS'(1) << c) - WALK_CONTEXTS'(1))));
    end
  endfunction

  // Slot of the lowest request, any slot with none, because no launch then follows. A tree
  // of two-way selects keeps the slot four selects from the requests, where the one-hot pick
  // took eight levels more, and the slots themselves are not masked, so that each level waits
  // only for its own select.
  function automatic logic [7:0] first_slot(input logic [WALK_CONTEXTS-1:0] request,
                                            input logic [WALK_CONTEXTS*8-1:0] slots);
    logic [WALK_CONTEXTS-1:0]   valid;
    logic [WALK_CONTEXTS*8-1:0] slot;
    valid = request;
    slot = slots;
    for (int level = 1; level <= CTX_BITS; level++) begin
      for (int c = 0; c < (WALK_CONTEXTS >> level); c++) begin
        slot[8*c +: 8] = valid[2*c] ? slot[16*c +: 8] : slot[16*c + 8 +: 8];
        valid[c] = valid[2*c] | valid[2*c + 1];
      end
    end
    first_slot = slot[7:0];
  endfunction

  function automatic logic [CTX_BITS-1:0] encode(input logic [WALK_CONTEXTS-1:0] select);
    encode = '0;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      encode = encode | ({CTX_BITS{select[c]}} & CTX_BITS'(c));
    end
  endfunction

  // Contexts ahead of a given one in round-robin order from the pointer
  function automatic logic [WALK_CONTEXTS-1:0] ahead(input logic [CTX_BITS-1:0] from,
                                                     input logic [CTX_BITS-1:0] index);
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      if (from <= index) begin
        ahead[c] = (CTX_BITS'(c) >= from) & (CTX_BITS'(c) < index);
      end else begin
        ahead[c] = (CTX_BITS'(c) >= from) | (CTX_BITS'(c) < index);
      end
    end
  endfunction

  // The ready contexts at or above the pointer have flags of their own, and the contexts
  // ahead of the deciding one are worked out a cycle early from the context in cycle A, so
  // that the picks start from flops.
  assign ready_all = ctx_ready;
  assign ready_plain = ctx_plain;
  assign upper_all = ctx_upper;
  assign upper_plain = ctx_upper_plain;

  assign select_all = round_robin(ready_all, upper_all);
  assign select_plain = round_robin(ready_plain, upper_plain);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ahead_of_deciding <= ahead('0, a_ctx);
    end else begin
      ahead_of_deciding <= ahead(pointer_next, a_ctx);
    end
  end

  always_comb begin
    if (wk_rec_room) begin
      ready_select = select_all;
      any_ready = |ready_all;
      deciding_first = !(|(ready_all & ahead_of_deciding));
    end else begin
      ready_select = select_plain;
      any_ready = |ready_plain;
      deciding_first = !(|(ready_plain & ahead_of_deciding));
    end
  end

  assign ready_pick = encode(ready_select);

  // The launched slot takes the same pick without the one-hot select.
  assign slot_all = (|upper_all) ? first_slot(upper_all, hold_cur_slot) : first_slot(ready_all, hold_cur_slot);
  assign slot_plain = (|upper_plain) ? first_slot(upper_plain, hold_cur_slot) : first_slot(ready_plain, hold_cur_slot);
  assign ready_slot = wk_rec_room ? slot_all : slot_plain;

  assign use_deciding = relaunch & deciding_first;

  assign e7_grant = e7_valid & !head_launch;
  assign fill_grant = fill_req & victim_valid & !head_launch & !e7_valid & !fill_wait;
  assign step_free = !head_launch & !e7_valid & !(fill_req & victim_valid);
  assign grant_deciding = step_free & use_deciding;
  assign grant_ready = step_free & any_ready & !use_deciding;

  // The same as any grant, written so that the round-robin compare stays off the macro enables.
  // The macros themselves are read whenever a launch may come, from registers alone, and a
  // read that no launch follows is ignored.
  assign launch_valid = head_launch | (step_free & (relaunch | any_ready));
  assign port_read = head_launch | (step_free & (b_valid | (|ready_all)));
  assign launch_again = grant_deciding;

  assign other_ctx = head_launch ? head_launch_ctx : ready_pick;
  assign other_select = head_launch ? (WALK_CONTEXTS'(1) << head_launch_ctx) : ready_select;
  assign launch_ctx = launch_again ? b_ctx : other_ctx;

  always_comb begin
    launch_key = '0;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      launch_key = launch_key | ({112{other_select[c]}} & ctx_key[c]);
    end
  end

  assign launch_head = head_launch;
  assign launch_head_slot = head_launch_slot;
  assign launch_ready_slot = ready_slot;

  // The contexts at or above the pointer go into the ready flags.
  always_comb begin
    pointer_next = pointer;
    if (grant_deciding) begin
      pointer_next = successor(b_ctx);
    end else if (grant_ready) begin
      pointer_next = successor(ready_pick);
    end
  end

  assign from_pointer_next = '1 << pointer_next;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pointer <= '0;
    end else begin
      pointer <= pointer_next;
    end
  end

  // CYCLE A FIELDS
  // The owner check compares the link macro with flops by the cache, loaded at the launch edge.
  // The one-hot pick comes too late to cross the context array in the launch cycle, so the fields
  // take a tree of two-way selects on the pool that the pick is made from, as the launched slot does.
  function automatic logic [OWNER_BITS-1:0] first_owner(input logic [WALK_CONTEXTS-1:0] request,
                                                        input logic [WALK_CONTEXTS*OWNER_BITS-1:0] fields);
    logic [WALK_CONTEXTS-1:0]            valid;
    logic [WALK_CONTEXTS*OWNER_BITS-1:0] field;
    valid = request;
    field = fields;
    for (int level = 1; level <= CTX_BITS; level++) begin
      for (int c = 0; c < (WALK_CONTEXTS >> level); c++) begin
        field[OWNER_BITS*c +: OWNER_BITS] = valid[2*c] ? field[2*OWNER_BITS*c +: OWNER_BITS]
                                                       : field[2*OWNER_BITS*c + OWNER_BITS +: OWNER_BITS];
        valid[c] = valid[2*c] | valid[2*c + 1];
      end
    end
    first_owner = field[OWNER_BITS-1:0];
  endfunction

  always_comb begin
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      owner_fields[OWNER_BITS*c +: OWNER_BITS] = {ctx_list[c], ctx_expected[c], ctx_at_tail[c]};
    end
  end

  // The pool starts from copies of the ready flags. Its loads lie across the context array, and
  // on the arbiter's own flags they pulled the round-robin pick away from the slot port and the
  // compare key. The copies are inverted, so that synthesis does not merge them with the flags.
  assign pool_all = (|ctx_owner_upper) ? ctx_owner_upper : ctx_owner_ready;
  assign pool_plain = (|ctx_owner_upper_plain) ? ctx_owner_upper_plain : ctx_owner_plain;
  assign launch_pool = head_launch ? (WALK_CONTEXTS'(1) << head_launch_ctx) : (wk_rec_room ? pool_all : pool_plain);
  assign launch_owner = first_owner(launch_pool, owner_fields);

  // Loaded whenever a launch may come, and used only after one.
  tme_icg u_owner_icg (
    .clk         (clk),
    .enable      (port_read),
    .test_enable (scan_en),
    .gated_clk   (owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    picked_owner <= launch_owner;
  end

  // A walk launched again takes its fields as its step writes them at the same edge. They are
  // registered in every cycle B and chosen in cycle A by a flop, which keeps the late
  // launch_again off these fields.
  tme_icg u_again_icg (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (again_clk)
  );

  always_ff @(posedge again_clk) begin
    again_owner <= {decide_list, b_next_addr, next_is_tail};
  end

  always_ff @(posedge clk) begin
    a_again <= launch_again;
  end

  assign {a_list, a_addr, a_at_tail} = a_again ? again_owner : picked_owner;

`ifndef SYNTHESIS
  function automatic logic [OWNER_BITS-1:0] owner_plain(input logic [WALK_CONTEXTS-1:0] select);
    owner_plain = '0;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      owner_plain = owner_plain | ({OWNER_BITS{select[c]}} & owner_fields[OWNER_BITS*c +: OWNER_BITS]);
    end
  endfunction

  owner_flags_check: assert property (@(posedge clk) disable iff (core_rst)
    port_read |-> {ctx_owner_ready, ctx_owner_plain, ctx_owner_upper, ctx_owner_upper_plain}
    == {ctx_ready, ctx_plain, ctx_upper, ctx_upper_plain});

  launch_owner_check: assert property (@(posedge clk) disable iff (core_rst)
    launch_valid && !launch_again |-> launch_owner == owner_plain(other_select));

  owner_fields_check: assert property (@(posedge clk) disable iff (core_rst)
    a_valid |-> {a_list, a_addr, a_at_tail} == owner_plain(a_select));
`endif

  // ENTRY MACRO 7 WRITE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      e7_valid <= 1'b0;
    end else begin
      e7_valid <= upd_relink_valid | (e7_valid & !e7_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (upd_relink_valid) begin
      e7_slot <= decide_prev_slot;
      e7_link <= {b_next_addr, 3'd0, decide_prev_mask};
      e7_next_slot <= b_next_slot;
      e7_next_valid <= b_next_valid;
      e7_ctx <= b_ctx;
    end
  end

  // RECORDS
  always_comb begin
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      reporting[c] = ctx_reporting[c];
      writing[c] = ctx_writing[c] & !(ls_wr_valid & write_owner[c]);
      finishing[c] = (ctx_state[c] == DONE) & !(e7_valid & (e7_ctx == CTX_BITS'(c)));
      missing[c] = ctx_missing[c] & !ctx_failed[c] & !ctx_empty[c];
    end
  end

  always_comb begin
    done_pick = '0;
    for (int c = WALK_CONTEXTS - 1; c >= 0; c--) begin
      if (finishing[c]) begin
        done_pick = CTX_BITS'(c);
      end
    end
  end

  // One-hot report pick for the record fields
  always_comb begin
    report_status_pick = '0;
    report_code_pick = '0;
    report_ticket_pick = '0;
    report_list_pick = '0;
    report_match_pick = '0;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      report_select[c] = reporting[c] & !(|(reporting & ((WALK_CONTEXTS'(1) << c) - WALK_CONTEXTS'(1))));
      report_status_pick = report_status_pick | ({2{report_select[c]}} & ctx_report_status[c]);
      report_code_pick = report_code_pick | ({2{report_select[c]}} & ctx_report_code[c]);
      report_ticket_pick = report_ticket_pick | ({5{report_select[c]}} & ctx_ticket[c]);
      report_list_pick = report_list_pick | ({9{report_select[c]}} & ctx_list[c]);
      report_match_pick = report_match_pick | ({64{report_select[c]}} & ctx_key[c][63:0]);
    end
  end

  // Miss pick, the lowest missing context. The request fields take a tree of two-way
  // selects as the launched slot does, and the one-hot select only moves the states.
  function automatic logic [MISS_BITS-1:0] first_miss(input logic [WALK_CONTEXTS-1:0] request,
                                                      input logic [WALK_CONTEXTS*MISS_BITS-1:0] fields);
    logic [WALK_CONTEXTS-1:0]           valid;
    logic [WALK_CONTEXTS*MISS_BITS-1:0] field;
    valid = request;
    field = fields;
    for (int level = 1; level <= CTX_BITS; level++) begin
      for (int c = 0; c < (WALK_CONTEXTS >> level); c++) begin
        field[MISS_BITS*c +: MISS_BITS] = valid[2*c] ? field[2*MISS_BITS*c +: MISS_BITS]
                                                     : field[2*MISS_BITS*c + MISS_BITS +: MISS_BITS];
        valid[c] = valid[2*c] | valid[2*c + 1];
      end
    end
    first_miss = field[MISS_BITS-1:0];
  endfunction

  always_comb begin
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      miss_select[c] = missing[c] & !(|(missing & ((WALK_CONTEXTS'(1) << c) - WALK_CONTEXTS'(1))));
      miss_fields[MISS_BITS*c +: MISS_BITS] = {CTX_BITS'(c), ctx_list[c], ctx_expected[c], ctx_prev_valid[c],
                                               ctx_prev_slot[c]};
    end
  end

  assign {miss_pick, miss_list_pick, miss_addr_pick, miss_pred_valid_pick, miss_pred_slot_pick} =
    first_miss(missing, miss_fields);

  // Whether any context reports is registered as well, because the unlink unit takes the
  // record by wk_rec_valid far away.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      report_any <= 1'b0;
    end else begin
      report_any <= |report_next;
    end
  end

  assign wk_rec_valid = b_record | report_any;
  assign report_accept = !b_record & report_any & wk_rec_ready;

  always_comb begin
    if (b_record) begin
      record_status = consume ? STATUS_MATCH : STATUS_NO_MATCH;
      record_handle = consume ? b_handles[46*match_index +: 46] : '0;
      record_low = consume ? match_index : 2'd0;
    end else begin
      record_status = report_status_pick;
      record_handle = '0;
      record_low = report_code_pick;
    end
  end

  always_comb begin
    if (b_record) begin
      wk_rec_cpl = {record_status, decide_ticket, decide_list, record_handle, record_low, decide_match_bits};
    end else begin
      wk_rec_cpl = {record_status, report_ticket_pick, report_list_pick, record_handle, record_low, report_match_pick};
    end
  end

  assign wk_rec_wr = b_record & needs_write;
  assign wk_rec_wr_addr = decide_kept ? decide_expected : decide_prev_addr;
  assign wk_rec_wr_link = {b_next_addr, 3'd0, emptied ? decide_prev_mask : new_mask};
  assign wk_rec_wr_slot = emptied ? decide_prev_slot : b_slot;
  assign wk_rec_wr_list = decide_list;

`ifndef SYNTHESIS
  write_address_check: assert property (@(posedge clk) disable iff (core_rst)
    b_valid |-> wk_rec_wr_addr == (decide_emptied ? decide_prev_addr : decide_expected));
`endif

  // LIST-STATE WRITE AND DONE
  // The row goes out from a register, because the list-state banks lie far away. A step
  // that ends with a row to write loads it straight from cycle B when nothing else waits.
  // Waiting rows take the register first.
  assign any_writing = |writing;
  assign write_free = !ls_wr_valid | ls_wr_ready;
  assign write_direct = commit & ends & row_dirty & !head_wait & !any_writing & write_free;
  assign write_open = any_writing | b_valid;

  always_comb begin
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      write_pick[c] = writing[c] & !(|(writing & ((WALK_CONTEXTS'(1) << c) - WALK_CONTEXTS'(1))));
    end
    pick_list = '0;
    pick_row = '0;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      pick_list = pick_list | ({9{write_pick[c]}} & ctx_list[c]);
      pick_row = pick_row | ({128{write_pick[c]}} & {ctx_tail_mask[c], 1'b1, ctx_head_valid[c] | ctx_head_linked[c],
                                                       ctx_head_linked[c] ? ctx_cur_slot[c] : ctx_head_slot[c],
                                                       ctx_tail[c], ctx_head[c]});
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ls_wr_valid <= 1'b0;
    end else if (!ls_wr_valid || ls_wr_ready) begin
      ls_wr_valid <= any_writing | write_direct;
    end
  end

  // The cycle-B outcome and ls_wr_ready come too late for a gate enable. The gate opens for
  // any waiting row or step in cycle B, and a free register takes the fields whether or not
  // a row is written, because its contents count only with ls_wr_valid (ls_wr_ready and the
  // owner's state change both include it).
  tme_icg u_write_icg (
    .clk         (clk),
    .enable      (write_open),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // The picked fields are zero when no row waits, so they are ORed with the direct ones.
  always_ff @(posedge write_clk) begin
    if (write_free) begin
      write_owner <= write_pick | ({WALK_CONTEXTS{!any_writing}} & (WALK_CONTEXTS'(1) << b_ctx));
      ls_wr_list <= pick_list | ({9{!any_writing}} & decide_list);
      ls_wr_row <= pick_row | ({128{!any_writing}} & {row_tail_mask, 1'b1, row_head_valid, row_head_slot, row_tail, row_head});
    end
  end

  assign done_valid = |finishing;
  assign done_ctx = done_pick;

  // READ REQUESTS
  // Request register
  assign miss_load = (|missing) & (!miss_valid | miss_ready) & !host_in_reset;

  always_ff @(posedge clk) begin
    if (core_rst || host_in_reset) begin
      miss_valid <= 1'b0;
    end else if (!miss_valid || miss_ready) begin
      miss_valid <= |missing;
    end
  end

  tme_icg u_miss_icg (
    .clk         (clk),
    .enable      (miss_load),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_ctx <= miss_pick;
    miss_list <= miss_list_pick;
    miss_addr <= miss_addr_pick;
    miss_pred_valid <= miss_pred_valid_pick;
    miss_pred_slot <= miss_pred_slot_pick;
  end

  // The read engine looks at running only while its staged list has stood for a cycle, so
  // the list compare is made a cycle early, on the next state of each context.
  assign start_runs = start_list == running_list;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      running <= 1'b0;
    end else begin
      running <= |run_next;
    end
  end

`ifndef SYNTHESIS
  function automatic logic running_plain();
    running_plain = 1'b0;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      running_plain = running_plain | ((ctx_state[c] != IDLE) & !ctx_failed[c] & (ctx_list[c] == running_list));
    end
  endfunction

  running_check: assert property (@(posedge clk) disable iff (core_rst)
    fill_req |-> running == running_plain());
`endif

  // CONTEXT STORAGE
  // Each context has two clock gates, one for the fields loaded at the start and one for
  // the fields that a step changes, so that no field needs a hold mux. A context is loaded
  // only while idle and steps only while launched, so the step fields take the start row
  // by the idle state, which is known early, rather than by the start itself.
  for (genvar c = 0; c < WALK_CONTEXTS; c++) begin : g_ctx
    logic         load;
    logic         load_open;
    logic         step_done;
    logic         woken;
    logic         aborted;
    logic         start_clk;
    logic         step_clk;
    logic [2:0]   state;
    logic [111:0] key;
    logic [8:0]   list;
    logic [4:0]   ticket;
    logic [56:0]  expected;
    logic [7:0]   cur_slot;
    logic         prev_valid;
    logic [7:0]   prev_slot;
    logic [56:0]  prev_addr;
    logic [3:0]   prev_mask;
    logic [56:0]  head;
    logic [56:0]  tail;
    logic         at_tail;
    logic [3:0]   tail_mask;
    logic [7:0]   head_slot;
    logic         head_valid;
    logic         dirty;
    logic         report_error;
    logic [1:0]   report_code;
    logic         retry;         // step to be taken again for want of record room
    logic         refreshed;
    logic         failed;
    logic         empty;
    logic         head_waiting;  // ended, and waits only to learn the new head's slot
    logic         join_entered;  // asked in the cycle before to join a read
    logic         head_linked;
    logic         idle;
    logic         leaving;
    logic         failed_next;
    logic [2:0]   state_next;
    logic         retry_next;
    logic         ready_flag;
    logic         plain_flag;
    logic         upper_flag;
    logic         upper_plain_flag;
    logic         report_flag;
    logic         miss_flag;
    logic         write_flag;
    logic         owner_ready_inverse;
    logic         owner_plain_inverse;
    logic         owner_upper_inverse;
    logic         owner_upper_plain_inverse;

    assign load = start_valid & start_open_select[c];
    assign idle = state == IDLE;

    // The gates open on the registered start, whose kind comes late from the park macro. An
    // idle context that takes the fields of a configuration packet ignores them.
    assign load_open = start_open_select[c] & idle;
    assign step_done = b_select[c] & step_kept;
    assign woken = wake_select[c];
    assign aborted = host_in_reset & (((state == MISS) & !empty) | (state == WAIT)) & !woken;

    always_comb begin
      state_next = state;
      case (state)
        IDLE: begin
          if (load) begin
            state_next = start_state;
          end
        end
        READY: begin
          if (grant_ready && ready_select[c]) begin
            state_next = STEP;
          end
        end
        STEP: begin
          if (b_valid && b_ctx == CTX_BITS'(c)) begin
            state_next = decided_state;
          end
        end
        MISS: begin
          if (host_in_reset || failed || empty) begin
            state_next = REPORT;
          end else if (miss_load && miss_select[c]) begin
            state_next = WAIT;
          end
        end
        WAIT: begin
          if (head_waiting) begin
            if (woken || host_in_reset || (join_entered && join_missed)) begin
              state_next = STATE_WRITE;
            end
          end else if (join_entered && join_missed) begin
            state_next = MISS;
          end else if (woken) begin
            if (failed) begin
              state_next = REPORT;
            end else if (wake_kind == WAKE_LINK) begin
              state_next = READY;
            end else if (wake_kind == WAKE_DROP) begin
              state_next = MISS;
            end else begin
              state_next = REPORT;
            end
          end else if (host_in_reset) begin
            state_next = REPORT;
          end
        end
        REPORT: begin
          if (report_accept && report_select[c]) begin
            state_next = dirty ? STATE_WRITE : DONE;
          end
        end
        STATE_WRITE: begin
          if (ls_wr_ready && write_owner[c]) begin
            state_next = DONE;
          end
        end
        default: begin
          if (finishing[c] && done_pick == CTX_BITS'(c)) begin
            state_next = IDLE;
          end
        end
      endcase
    end

    assign retry_next = (cancel & (b_ctx == CTX_BITS'(c))) | (retry & !(grant_ready & ready_select[c]));
    assign report_next[c] = state_next == REPORT;

    // State flags are kept as flops of their own, because the picks over all contexts
    // start from them.
    always_ff @(posedge clk) begin
      if (core_rst) begin
        state <= IDLE;
        ready_flag <= 1'b0;
        plain_flag <= 1'b0;
        upper_flag <= 1'b0;
        upper_plain_flag <= 1'b0;
        report_flag <= 1'b0;
        miss_flag <= 1'b0;
        write_flag <= 1'b0;
        owner_ready_inverse <= 1'b1;
        owner_plain_inverse <= 1'b1;
        owner_upper_inverse <= 1'b1;
        owner_upper_plain_inverse <= 1'b1;
        retry <= 1'b0;
      end else begin
        state <= state_next;
        ready_flag <= state_next == READY;
        plain_flag <= (state_next == READY) & !retry_next;
        upper_flag <= (state_next == READY) & from_pointer_next[c];
        upper_plain_flag <= (state_next == READY) & !retry_next & from_pointer_next[c];
        report_flag <= report_next[c];
        miss_flag <= state_next == MISS;
        write_flag <= state_next == STATE_WRITE;
        owner_ready_inverse <= state_next != READY;
        owner_plain_inverse <= !((state_next == READY) & !retry_next);
        owner_upper_inverse <= !((state_next == READY) & from_pointer_next[c]);
        owner_upper_plain_inverse <= !((state_next == READY) & !retry_next & from_pointer_next[c]);
        retry <= retry_next;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        cur_slot <= start_row[121:114];
        report_error <= start_failed | !start_enabled;
        report_code <= {1'b0, start_failed};
        refreshed <= 1'b0;
      end else if (step_done) begin
        cur_slot <= b_next_slot;
        if (hit) begin
          refreshed <= 1'b0;
        end else if (refresh) begin
          refreshed <= 1'b1;
        end
        if (refresh_failed) begin
          report_error <= 1'b1;
          report_code <= 2'd1;
        end
      end else if (woken) begin
        cur_slot <= wake_slot;
        report_error <= 1'b1;
        report_code <= failed ? 2'd1 : 2'd2;
      end else if (aborted) begin
        report_error <= 1'b1;
        report_code <= 2'd3;
      end else if (state == MISS && failed) begin
        report_error <= 1'b1;
        report_code <= 2'd1;
      end
    end

    // A walk whose list is marked failed while it runs goes on over cached blocks, but
    // ends with the failed-list code instead of taking a block from host memory, whose
    // copy may predate the failed write.
    assign failed_next = load ? (fail_valid & (fail_list == start_list)) : (failed | (fail_valid & (fail_list == list)));

    always_ff @(posedge clk) begin
      failed <= failed_next;
    end

    // HEAD WAIT
    // A walk that empties the head while the read of its successor is out has sent its record,
    // and waits for that read before its list-state write, so that the row can name the filled
    // slot. A drop, an error, a host reset or no read to join leaves the head slot not valid.
    always_ff @(posedge clk) begin
      if (core_rst) begin
        head_waiting <= 1'b0;
        join_entered <= 1'b0;
      end else begin
        head_waiting <= (state_next == WAIT) & (step_done ? head_wait : head_waiting);
        join_entered <= step_done & (head_wait | read_join);
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst || load) begin
        head_linked <= 1'b0;
      end else if (woken && head_waiting) begin
        head_linked <= (wake_kind == WAKE_LINK) & !failed;
      end
    end

    // RUNNING
    assign leaving = finishing[c] & (done_pick == CTX_BITS'(c));
    assign run_next[c] = idle ? (load & !failed_next & start_runs) : (!leaving & !failed_next & (list == running_list));

    // START FIELDS
    tme_icg u_start_icg (
      .clk         (clk),
      .enable      (load_open),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      key <= start_key;
      list <= start_list;
      ticket <= start_ticket;
      empty <= start_empty;
    end

    // STEP FIELDS
    // The copies of each step gate spread over the whole context array, so the gate opens on
    // registered terms alone, the one-hot context in cycle B among them, and not on the commit.
    tme_icg u_step_icg (
      .clk         (clk),
      .enable      (load_open | b_select[c]),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    // Only a moving step changes the tail flag. A step keeps the tail unless it consumes,
    // and then the walk ends.
    always_ff @(posedge step_clk) begin
      expected <= idle ? start_row[56:0] : step_expected;
      prev_valid <= !idle & step_prev_valid;
      prev_slot <= step_prev_slot;
      prev_addr <= step_prev_addr;
      prev_mask <= step_prev_mask;
      head <= idle ? start_row[56:0] : row_head;
      tail <= idle ? start_row[113:57] : row_tail;
      tail_mask <= idle ? start_row[127:124] : row_tail_mask;
      head_slot <= idle ? start_row[121:114] : row_head_slot;
      head_valid <= idle ? start_row[122] : row_head_valid;
      dirty <= !idle & row_dirty;
      if (idle) begin
        at_tail <= start_at_tail;
      end else begin
        at_tail <= moving ? next_is_tail : b_is_tail;
      end
    end

`ifndef SYNTHESIS
    // A dropped step still opens the gate, and must write back what the fields hold.
    step_hold_check: assert property (@(posedge clk) disable iff (core_rst)
      b_select[c] && !step_kept
      |-> {step_expected, step_prev_valid, step_prev_slot, step_prev_addr, step_prev_mask, row_head, row_tail,
           row_tail_mask, row_head_slot, row_head_valid, row_dirty, moving ? next_is_tail : b_is_tail}
          == {expected, prev_valid, prev_slot, prev_addr, prev_mask, head, tail, tail_mask, head_slot, head_valid,
              dirty, at_tail});
`endif

    assign ctx_state[c] = state;
    assign ctx_ready[c] = ready_flag;
    assign ctx_plain[c] = plain_flag;
    assign ctx_upper[c] = upper_flag;
    assign ctx_upper_plain[c] = upper_plain_flag;
    assign ctx_reporting[c] = report_flag;
    assign ctx_missing[c] = miss_flag;
    assign ctx_writing[c] = write_flag;
    assign ctx_owner_ready[c] = !owner_ready_inverse;
    assign ctx_owner_plain[c] = !owner_plain_inverse;
    assign ctx_owner_upper[c] = !owner_upper_inverse;
    assign ctx_owner_upper_plain[c] = !owner_upper_plain_inverse;
    assign ctx_key[c] = key;
    assign ctx_list[c] = list;
    assign ctx_ticket[c] = ticket;
    assign ctx_expected[c] = expected;
    assign ctx_prev_valid[c] = prev_valid;
    assign ctx_prev_slot[c] = prev_slot;
    assign ctx_head[c] = head;
    assign ctx_tail[c] = tail;
    assign ctx_at_tail[c] = at_tail;
    assign ctx_tail_mask[c] = tail_mask;
    assign ctx_head_slot[c] = head_slot;
    assign ctx_head_valid[c] = head_valid;
    assign ctx_head_linked[c] = head_linked;
    assign ctx_cur_slot[c] = cur_slot;
    assign ctx_report_status[c] = report_error ? STATUS_ERROR : STATUS_NO_MATCH;
    assign ctx_report_code[c] = report_code;
    assign ctx_failed[c] = failed;
    assign ctx_empty[c] = empty;
    assign ctx_bundle[c] = {list, ticket, key[63:0], expected, prev_valid, prev_slot, prev_addr, prev_mask, head, tail,
                            tail_mask, head_slot, head_valid, dirty, refreshed, failed, at_tail};

    // HELD SLOTS
    assign hold_cur_valid[c] = (state == READY) | (state == STEP);
    assign hold_cur_slot[8*c +: 8] = cur_slot;
    assign hold_prev_valid[c] = prev_valid & ((state == READY) | (state == STEP) | (state == MISS) | (state == WAIT));
    assign hold_prev_slot[8*c +: 8] = prev_slot;
  end

endmodule
