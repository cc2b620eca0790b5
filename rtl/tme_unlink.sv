// Link-word writes to the host, their responses and the completion queue.
module tme_unlink (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         core_ports_open,
  input  logic         host_in_reset,
  input  logic         scan_en,
  input  logic         wk_rec_valid,
  output logic         wk_rec_ready,
  output logic         wk_rec_room,     // equal to wk_rec_ready, for the walks' arbiter and step commit
  input  logic [127:0] wk_rec_cpl,
  input  logic         wk_rec_wr,
  input  logic [56:0]  wk_rec_wr_addr,
  input  logic [63:0]  wk_rec_wr_link,
  input  logic [7:0]   wk_rec_wr_slot,
  input  logic [8:0]   wk_rec_wr_list,
  input  logic         cf_rec_valid,
  output logic         cf_rec_ready,
  input  logic [127:0] cf_rec_cpl,
  input  logic         cf_rec_wr,
  input  logic [56:0]  cf_rec_wr_addr,
  input  logic [63:0]  cf_rec_wr_link,
  input  logic [8:0]   cf_rec_wr_list,
  output logic         unpin_valid,
  output logic [7:0]   unpin_slot,
  output logic         fail_valid,
  output logic [8:0]   fail_list,
  input  logic [56:0]  hazard_addr,
  output logic         hazard,
  output logic         record_write,    // a record with a write is taken
  output logic         accept_valid,
  input  logic         accept_blocked,  // a read of the block in the accept registers a cycle ago was out
  input  logic         write_hold,      // such reads are still out
  output logic         wr_req_valid,
  input  logic         wr_req_ready,
  output logic [56:0]  wr_req_addr,
  output logic [63:0]  wr_req_link,
  input  logic         wr_rsp_valid,
  output logic         wr_rsp_ready,
  input  logic         wr_rsp_error,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data
);

  localparam int ROWS = 32;
  localparam int LINKS = 4;
  localparam int SPARES = 6;     // completion entries behind the two output registers
  localparam logic [1:0] STATUS_DONE = 2'd3;

  // RECORD INTAKE
  logic         record_ready;
  logic         record_full;      // inverted copy of record_ready
  logic         take_walk;
  logic         take_config;
  logic         take;
  logic         take_write;
  logic         take_pin;
  logic [127:0] in_cpl;
  logic [8:0]   in_list;
  logic [6:0]   in_fence;

  // WRITE TABLE
  logic [6:0]      tail;
  logic [6:0]      oldest;
  logic [6:0]      issue;
  logic [6:0]      drain_end;       // rows from oldest up to here were caught by a host reset
  logic [6:0]      tail_next;
  logic [6:0]      oldest_next;
  logic [6:0]      issue_next;
  logic [6:0]      rows_kept;       // rows and unissued links after this cycle if no write is taken
  logic [6:0]      unissued_kept;
  logic            room_kept;
  logic            room_taken;
  logic [ROWS-1:0] row_valid;
  logic [ROWS-1:0] row_pin;
  logic [ROWS-1:0] row_hold;
  logic [56:0]     accept_addr;
  logic [56:0]     accept_walk_addr;
  logic [56:0]     accept_config_addr;
  logic [4:0]      accept_row;
  logic [63:0]     accept_link;
  logic [63:0]     accept_walk_link;
  logic [63:0]     accept_config_link;
  logic            accept_config;   // the accept registers hold a configuration record
  logic [8:0]      accept_list;
  logic [7:0]      accept_slot;
  logic            accept_pin;
  logic [ROWS-1:0] accept_select;   // row written from the accept registers in this cycle
  logic            checked_valid;   // accept registers of the cycle before, which accept_blocked answers
  logic [4:0]      checked_row;
  logic            checked_blocked;
  logic            oldest_fresh;
  logic            issue_fresh;
  logic [8:0]      row_list [ROWS];
  logic [7:0]      row_slot [ROWS];
  logic [56:0]     row_addr [ROWS];
  logic [63:0]     link_store [LINKS];
  logic [4:0]      oldest_row;

  // RESPONSES AND DRAIN
  logic       draining;
  logic       drain_step;
  logic       response;
  logic       retire;
  logic [7:0] retire_slot;
  logic       retired;
  logic       retired_pin;
  logic [7:0] retired_slot;
  logic       slot_reused;

  // WRITE REQUEST
  logic request_valid;
  logic request_hold;
  logic request_fresh;     // loaded from the accept registers, so its check is still on the way
  logic request_held;
  logic request_sent;
  logic request_free;
  logic request_open;      // registered superset of request_load
  logic request_load;
  logic request_clk;
  logic accept_clk;

  // COMPLETION QUEUE
  logic [1:0]   head_valid;       // per output register
  logic         head_show;
  logic         front;            // output register at the front of the queue
  logic         port_front;       // copy of front for the port's select alone
  logic         front_valid;
  logic         back_valid;
  logic [127:0] head_data [2];
  logic [6:0]   head_fence [2];
  logic [1:0]   head_done;
  logic         front_wait;
  logic         back_wait;
  logic [1:0]   target;           // free output register that the next completion goes to
  logic         pop;
  logic         spare_empty;
  logic         spare_take;
  logic         spare_push;
  logic         fill;
  logic [127:0] fill_data;
  logic [6:0]   fill_fence;
  logic         fill_done;
  logic         in_done;
  logic         spare_wait;
  logic         record_ahead_written;  // fence check of this cycle's record, for both outcomes of its write
  logic         record_ahead_kept;
  logic         record_show;
  logic         show_after_pop;
  logic         show_after_stay;
  logic [127:0] spare_data [SPARES];
  logic [6:0]   spare_fence [SPARES];
  logic [SPARES-1:0] spare_done;
  logic [2:0]   spare_read;
  logic [2:0]   spare_write;
  logic [2:0]   spare_count;
  logic [3:0]   queue_count;
  logic         queue_full;
  logic         queue_last;
  logic         record_room_next;

  // RECORD INTAKE
  assign wk_rec_ready = record_ready;
  assign wk_rec_room = !record_full;
  assign cf_rec_ready = record_ready & !wk_rec_valid;
  assign take_walk = wk_rec_valid & record_ready;
  assign take_config = cf_rec_valid & cf_rec_ready;
  assign take = take_walk | take_config;
  assign take_write = take_walk ? wk_rec_wr : (take_config & cf_rec_wr);
  assign take_pin = take_walk & wk_rec_wr;
  assign in_cpl = wk_rec_valid ? wk_rec_cpl : cf_rec_cpl;
  assign in_list = wk_rec_valid ? wk_rec_wr_list : cf_rec_wr_list;
  assign record_write = take_write;

  // A record's fence counts its own write, so a done completion waits for it too.
  assign in_fence = tail_next;

  // WRITE TABLE
  // A row is counted from the cycle its record is taken, but its fields and link word are
  // written a cycle later from the accept registers, because the record arrives late from
  // the walks. Every read of a row in that cycle takes the accept registers instead.
  assign tail_next = tail + 7'(take_write);
  assign oldest_row = oldest[4:0];
  assign accept_select = {ROWS{accept_valid}} & (ROWS'(1) << accept_row);
  assign oldest_fresh = accept_valid & (accept_row == oldest_row);
  assign issue_fresh = accept_valid & (accept_row == issue[4:0]);

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic        row_clk;
    logic        pin;
    logic [8:0]  list;
    logic [7:0]  slot;
    logic [56:0] address;

    tme_icg u_icg (
      .clk         (clk),
      .enable      (accept_select[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      pin <= accept_pin;
      list <= accept_list;
      slot <= accept_slot;
      address <= accept_addr;
    end

    assign row_pin[row] = pin;
    assign row_list[row] = list;
    assign row_slot[row] = slot;
    assign row_addr[row] = address;
  end

  for (genvar entry = 0; entry < LINKS; entry++) begin : g_link
    logic        link_clk;
    logic [63:0] link;

    tme_icg u_icg (
      .clk         (clk),
      .enable      (accept_valid & (accept_row[1:0] == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link <= accept_link;
    end

    assign link_store[entry] = link;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      row_valid <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        if (retire && oldest_row == 5'(row)) begin
          row_valid[row] <= 1'b0;
        end
        if (take_write && tail[4:0] == 5'(row)) begin
          row_valid[row] <= 1'b1;
        end
      end
    end
  end

  // HAZARD CAM
  // The row in the accept registers is compared in the read engine, against its own copy of
  // the accept address, so that the accept select stays off this path.
  always_comb begin
    hazard = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      if (row_valid[row] && !accept_select[row] && row_addr[row] == hazard_addr) begin
        hazard = 1'b1;
      end
    end
  end

  // RESPONSES AND DRAIN
  // While the host side is in reset every row is dead, and rows accepted during it are
  // drained as well. Responses wait until the drain has passed the dead rows.
  assign draining = host_in_reset | (oldest != drain_end);
  assign drain_step = host_in_reset ? (oldest != tail) : (oldest != drain_end);
  assign wr_rsp_ready = !draining;
  assign response = wr_rsp_valid & !draining;
  assign retire = response | drain_step;
  assign oldest_next = oldest + 7'(retire);
  assign retire_slot = oldest_fresh ? accept_slot : row_slot[oldest_row];

  // The slot of a retired row is checked against the rows in the next cycle, when the row
  // itself has left the table. A record taken in that cycle pins the slot again at once.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      retired <= 1'b0;
    end else begin
      retired <= retire;
    end
  end

  always_ff @(posedge clk) begin
    retired_pin <= oldest_fresh ? accept_pin : row_pin[oldest_row];
    retired_slot <= retire_slot;
  end

  always_comb begin
    slot_reused = (take_pin & (wk_rec_wr_slot == retired_slot)) | (accept_valid & accept_pin & (accept_slot == retired_slot));
    for (int row = 0; row < ROWS; row++) begin
      if (row_valid[row] && !accept_select[row] && row_pin[row] && row_slot[row] == retired_slot) begin
        slot_reused = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      unpin_valid <= 1'b0;
      fail_valid <= 1'b0;
    end else begin
      unpin_valid <= retired & retired_pin & !slot_reused;
      fail_valid <= drain_step | (response & wr_rsp_error);
    end
  end

  always_ff @(posedge clk) begin
    unpin_slot <= retired_slot;
    fail_list <= oldest_fresh ? accept_list : row_list[oldest_row];
  end

  // ACCEPTED WRITES
  // The read engine compares each accepted block with its reads one cycle later.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= take_write;
    end
  end

  tme_icg u_accept_icg (
    .clk         (clk),
    .enable      (take_write),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  // Both records' address and link word are registered and picked after the registers,
  // because wk_rec_valid comes late and the accept registers stand far from the walks.
  always_ff @(posedge accept_clk) begin
    accept_walk_addr <= wk_rec_wr_addr;
    accept_config_addr <= cf_rec_wr_addr;
    accept_walk_link <= wk_rec_wr_link;
    accept_config_link <= cf_rec_wr_link;
    accept_config <= !wk_rec_valid;
    accept_row <= tail[4:0];
    accept_list <= in_list;
    accept_slot <= wk_rec_wr_slot;
    accept_pin <= take_pin;
  end

  assign accept_addr = accept_config ? accept_config_addr : accept_walk_addr;
  assign accept_link = accept_config ? accept_config_link : accept_walk_link;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= accept_valid;
    end
  end

  always_ff @(posedge clk) begin
    checked_row <= accept_row;
  end

  assign checked_blocked = checked_valid & accept_blocked;

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (take_write && tail[4:0] == 5'(row)) begin
        row_hold[row] <= 1'b0;
      end else if (checked_blocked && checked_row == 5'(row)) begin
        row_hold[row] <= 1'b1;
      end
    end
  end

  // WRITE REQUEST
  // A write whose block had a read out when it was accepted is held back until the read
  // engine has no such read left, so that a read and a write of one block never overlap
  // on the host bus. The row's flag is bypassed when the row is loaded in the cycle the flag
  // is set, and a request loaded straight from the accept registers takes the check a cycle
  // later, before it can be sent.
  assign request_held = request_hold | (request_fresh & accept_blocked);
  assign wr_req_valid = request_valid & !(request_held & write_hold);
  assign request_sent = wr_req_valid & wr_req_ready;
  assign request_free = !request_valid | request_sent;
  assign request_open = (issue != tail) & !host_in_reset;
  assign request_load = request_free & request_open;
  assign issue_next = host_in_reset ? tail_next : (request_load ? issue + 7'd1 : issue);

  // The send comes late from the read engine's hold and the host side, so the gate opens on
  // the registered terms and the send picks the new row in the data path.
  tme_icg u_request_icg (
    .clk         (clk),
    .enable      (request_open),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (request_free) begin
      wr_req_addr <= issue_fresh ? accept_addr : row_addr[issue[4:0]];
      wr_req_link <= issue_fresh ? accept_link : link_store[issue[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_fresh <= 1'b0;
    end else begin
      request_fresh <= request_load & issue_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_hold <= row_hold[issue[4:0]] | (checked_blocked & (checked_row == issue[4:0]));
    end else begin
      request_hold <= request_held;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || host_in_reset) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= 1'b1;
    end else if (request_sent) begin
      request_valid <= 1'b0;
    end
  end

  // TABLE POINTERS
  // The room in the table and the link store is worked out for both outcomes of the
  // record's write, which arrives late from the walks, and of the request load, which
  // arrives late behind the read engine's hold.
  assign rows_kept = tail - oldest_next;
  assign unissued_kept = tail - issue;
  assign room_kept = (rows_kept != 7'(ROWS)) & (host_in_reset | (request_load ? (unissued_kept != 7'(LINKS + 1)) : (unissued_kept != 7'(LINKS))));
  assign room_taken = (rows_kept != 7'(ROWS - 1)) & (host_in_reset | (request_load ? (unissued_kept != 7'(LINKS)) : (unissued_kept != 7'(LINKS - 1))));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tail <= '0;
      oldest <= '0;
      issue <= '0;
      drain_end <= '0;
    end else begin
      tail <= tail_next;
      oldest <= oldest_next;
      issue <= issue_next;
      if (host_in_reset) begin
        drain_end <= tail_next;
      end else if (!draining) begin
        drain_end <= oldest_next;
      end
    end
  end

  // COMPLETION QUEUE
  // Two output registers take turns at the port. A popped register is refilled in the next
  // cycle, while the other one is shown, so cpl_ready moves only the flags and never selects
  // data. A register or spare entry is loaded whenever it is free, because its contents count
  // only with its valid flag or the spare count.
  assign cpl_valid = head_show & core_ports_open;
  assign cpl_data = port_front ? head_data[1] : head_data[0];
  assign pop = cpl_valid & cpl_ready;
  assign front_valid = front ? head_valid[1] : head_valid[0];
  assign back_valid = front ? head_valid[0] : head_valid[1];
  assign target[0] = !head_valid[0] & (!front | head_valid[1]);
  assign target[1] = !head_valid[1] & (front | head_valid[0]);
  assign spare_empty = spare_count == 3'd0;
  assign spare_take = (|target) & !spare_empty;
  assign spare_push = take & (!spare_empty | !(|target));
  assign fill = (|target) & (!spare_empty | take);
  assign fill_data = spare_empty ? in_cpl : spare_data[spare_read];
  assign fill_fence = spare_empty ? in_fence : spare_fence[spare_read];
  assign in_done = in_cpl[127:126] == STATUS_DONE;
  assign fill_done = spare_empty ? in_done : spare_done[spare_read];

  // A done completion is held until the oldest row has passed its fence. The fence is checked
  // against the registered oldest row, so a response is seen a cycle late, and the queue
  // control takes nothing from the responses of this cycle. The next front is worked out for
  // both outcomes of cpl_ready, which arrives late and picks one. The record taken in this
  // cycle, its write and its status come late from the walks, so they join just before
  // cpl_ready.
  function automatic logic fence_ahead(input logic [6:0] fence);
    logic [6:0] distance;
    distance = fence - oldest;
    fence_ahead = !distance[6] & (distance != 7'd0);
  endfunction

  assign front_wait = front ? (head_done[1] & fence_ahead(head_fence[1])) : (head_done[0] & fence_ahead(head_fence[0]));
  assign back_wait = front ? (head_done[0] & fence_ahead(head_fence[0])) : (head_done[1] & fence_ahead(head_fence[1]));
  assign spare_wait = spare_done[spare_read] & fence_ahead(spare_fence[spare_read]);
  assign record_ahead_written = fence_ahead(tail + 7'd1);
  assign record_ahead_kept = fence_ahead(tail);
  assign record_show = take & !(in_done & (take_write ? record_ahead_written : record_ahead_kept));
  assign show_after_stay = front_valid ? !front_wait : (spare_empty ? record_show : !spare_wait);
  assign show_after_pop = back_valid ? !back_wait : (spare_empty ? record_show : !spare_wait);

  // The port's bits and port_front feed nothing else, so that the selects can stand by the
  // pins. The status is kept apart for the fence check. port_front toggles on its own, because
  // a register loaded from front's input would be merged with front.
  for (genvar entry = 0; entry < 2; entry++) begin : g_head
    logic         head_clk;
    logic [127:0] data;
    logic [6:0]   fence;
    logic         done;

    tme_icg u_icg (
      .clk         (clk),
      .enable      (target[entry] & (!spare_empty | record_ready)),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      data <= fill_data;
      fence <= fill_fence;
      done <= fill_done;
    end

    assign head_data[entry] = data;
    assign head_fence[entry] = fence;
    assign head_done[entry] = done;
  end

  // The entry at spare_write is free whenever record_ready is high, or it is the one moved
  // to an output register in the same cycle.
  for (genvar entry = 0; entry < SPARES; entry++) begin : g_spare
    logic         spare_clk;
    logic [127:0] data;
    logic [6:0]   fence;
    logic         done;

    tme_icg u_icg (
      .clk         (clk),
      .enable      (record_ready & (spare_write == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      data <= in_cpl;
      fence <= in_fence;
      done <= in_done;
    end

    assign spare_data[entry] = data;
    assign spare_fence[entry] = fence;
    assign spare_done[entry] = done;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_valid <= '0;
      head_show <= 1'b0;
      front <= 1'b0;
      port_front <= 1'b0;
      spare_read <= '0;
      spare_write <= '0;
      spare_count <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        head_valid[entry] <= (head_valid[entry] & !(pop & (front == 1'(entry)))) | (fill & target[entry]);
      end
      head_show <= pop ? show_after_pop : show_after_stay;
      front <= front ^ pop;
      port_front <= port_front ^ pop;
      spare_count <= spare_count + 3'(spare_push) - 3'(spare_take);
      if (spare_take) begin
        spare_read <= (spare_read == 3'(SPARES - 1)) ? 3'd0 : spare_read + 3'd1;
      end
      if (spare_push) begin
        spare_write <= (spare_write == 3'(SPARES - 1)) ? 3'd0 : spare_write + 3'd1;
      end
    end
  end

  // RECORD READY
  // Ready is registered, so it promises one free place in the queue, the table and the link store.
  // The queue never holds more than it promised. A pop of this cycle is not counted, because
  // cpl_ready comes from the far side of the block, so ready falls a cycle early when the queue
  // fills. The record taken in this cycle comes late, so it joins last.
  assign queue_count = 4'(head_valid[0]) + 4'(head_valid[1]) + 4'(spare_count);
  assign queue_full = queue_count == 4'(SPARES + 2);
  assign queue_last = queue_count == 4'(SPARES + 1);

  assign record_room_next = (take_write ? room_taken : room_kept) & !(queue_full | (queue_last & take));

  // The walks' arbiter takes a copy of its own, which stands by the arbiter rather than by
  // the queue. It is inverted, so that synthesis cannot merge it with record_ready.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      record_ready <= 1'b0;
      record_full <= 1'b1;
    end else begin
      record_ready <= record_room_next;
      record_full <= !record_room_next;
    end
  end

endmodule
