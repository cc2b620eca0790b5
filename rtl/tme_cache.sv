// Segment cache with its slot macros, slot state and replacement hand.
module tme_cache #(
  parameter int WALK_CONTEXTS = 16
) (
  input  logic                       clk,
  input  logic                       core_rst,
  input  logic                       scan_en,
  input  logic                       launch_valid,
  input  logic                       port_read,       // a launch may come, so the macros read
  input  logic                       launch_again,    // to b_next_slot
  input  logic                       launch_head,
  input  logic [7:0]                 head_slot,
  input  logic [7:0]                 ready_slot,      // round-robin pick of the ready contexts
  input  logic                       e7_grant,
  input  logic [7:0]                 e7_slot,
  input  logic [63:0]                e7_link,
  input  logic [7:0]                 e7_next_slot,
  input  logic                       e7_next_valid,
  input  logic                       fill_grant,
  input  logic                       fill_ready,      // equal to fill_req, for the macros' enables
  input  logic                       fill_link,       // block is live, else its slot is left free
  input  logic [1023:0]              fill_data,
  input  logic [8:0]                 fill_list,
  input  logic [56:0]                fill_addr,
  input  logic                       fill_pred_valid,
  input  logic [7:0]                 fill_pred_slot,
  input  logic                       unfill_valid,
  input  logic [7:0]                 unfill_slot,
  output logic                       victim_valid,
  output logic [7:0]                 victim_slot,
  output logic                       fill_wait,       // the fill's predecessor is the slot in cycle B
  input  logic [8:0]                 a_list,
  input  logic [56:0]                a_addr,
  input  logic                       a_at_tail,
  output logic [3:0]                 a_mask,
  output logic                       a_emptied,       // the slot has one valid entry
  output logic [711:0]               compare_fields,
  output logic                       b_valid,
  output logic [7:0]                 b_slot,
  output logic                       b_owner_ok,      // slot valid, owning list and block address as expected
  output logic                       b_next_nonzero,
  output logic                       b_linked_on,     // next block cached, and not the tail
  output logic [3:0]                 b_mask,
  output logic [7:0]                 b_next_slot,
  output logic                       b_next_valid,
  output logic [56:0]                b_next_addr,
  output logic [183:0]               b_handles,
  input  logic                       upd_hit,
  input  logic                       upd_mask_valid,
  input  logic [3:0]                 upd_mask,
  input  logic                       upd_free,
  input  logic                       upd_pin_valid,
  input  logic [7:0]                 upd_pin_slot,
  input  logic                       unpin_valid,
  input  logic [7:0]                 unpin_slot,
  input  logic [WALK_CONTEXTS-1:0]   hold_cur_valid,
  input  logic [WALK_CONTEXTS*8-1:0] hold_cur_slot,
  input  logic [WALK_CONTEXTS-1:0]   hold_prev_valid,
  input  logic [WALK_CONTEXTS*8-1:0] hold_prev_slot
);

  // SLOT STATE
  logic [255:0] slot_valid;
  logic [255:0] pinned;
  logic [255:0] referenced;
  logic [3:0]   valid_mask [256];
  logic [7:0]   next_slot [256];
  logic [255:0] next_valid;

  // SLOT MACROS
  logic          fill_write;
  logic          fill_linked;
  logic          entry_ce;
  logic          entry_7_ce;
  logic          entry_7_we;
  logic          macro_fill;
  logic          fixed_use;
  logic [7:0]    fixed_addr;
  logic [7:0]    early_addr;
  logic [7:0]    launch_slot;
  logic [7:0]    port_addr;
  logic [127:0]  entry_7_wdata;
  logic [127:0]  entry_rdata [8];
  logic [127:0]  link_rdata;
  logic [1023:0] row;
  logic [61:0]   unused_link_rdata;
  logic [70:0]   unused_row_tail;

  // CYCLE A
  logic       a_valid;
  logic [7:0] a_slot;
  logic [7:0] a_slot_inverse;   // for the emptied select alone
  logic [255:0] slot_last;
  logic       a_owner_ok;
  logic       a_relinked;
  logic       a_next_nonzero;
  logic       a_next_valid;
  logic       result_clk;
  logic       relink;
  logic [7:0] relink_slot;

  // REPLACEMENT
  logic [7:0]   hand;
  logic [3:0]   hand_group;
  logic [15:0]  window_held;
  logic [15:0]  window_candidate;
  logic [15:0]  window_eligible;
  logic [15:0]  window_passed;
  logic [3:0]   first_eligible;
  logic         found;
  logic [255:0] reference_clear;

  // SLOT MACROS
  // A granted fill always writes the macros, so that their enables do not wait for the link
  // decision. A dropped block leaves its victim slot free. The macros read whenever a launch
  // may come, because the launch itself is decided late, and cycle A looks only at launches.
  // The macros' fill grant is formed here again from the read engine's second copy of the
  // request, so that it does not wait on the grant's fan-out to the slot state.
  assign fill_write = fill_grant;
  assign fill_linked = fill_grant & fill_link;
  assign macro_fill = fill_ready & victim_valid & !launch_head & !e7_grant & !fill_wait;
  assign entry_ce = port_read | macro_fill;
  assign entry_7_ce = entry_ce | e7_grant;
  assign entry_7_we = macro_fill | e7_grant;
  assign entry_7_wdata = e7_grant ? {e7_link, 64'd0} : fill_data[1023:896];

  // Head launches, entry macro 7 writes and fills are granted from registers, so their
  // address is put together first. The round-robin pick and the deciding walk's own step
  // are the late arrivals here, so they take the last two mux stages.
  assign fixed_use = launch_head | e7_grant | macro_fill;
  assign fixed_addr = launch_head ? head_slot : (e7_grant ? e7_slot : victim_slot);
  assign early_addr = fixed_use ? fixed_addr : ready_slot;
  assign port_addr = launch_again ? b_next_slot : early_addr;
  assign launch_slot = launch_head ? head_slot : ready_slot;

  tme_sram_256x128 u_entry_0 (
    .clk   (clk),
    .ce    (entry_ce),
    .we    (macro_fill),
    .addr  (port_addr),
    .wdata (fill_data[127:0]),
    .rdata (entry_rdata[0])
  );

  tme_sram_256x128 u_entry_1 (
    .clk   (clk),
    .ce    (entry_ce),
    .we    (macro_fill),
    .addr  (port_addr),
    .wdata (fill_data[255:128]),
    .rdata (entry_rdata[1])
  );

  tme_sram_256x128 u_entry_2 (
    .clk   (clk),
    .ce    (entry_ce),
    .we    (macro_fill),
    .addr  (port_addr),
    .wdata (fill_data[383:256]),
    .rdata (entry_rdata[2])
  );

  tme_sram_256x128 u_entry_3 (
    .clk   (clk),
    .ce    (entry_ce),
    .we    (macro_fill),
    .addr  (port_addr),
    .wdata (fill_data[511:384]),
    .rdata (entry_rdata[3])
  );

  tme_sram_256x128 u_entry_4 (
    .clk   (clk),
    .ce    (entry_ce),
    .we    (macro_fill),
    .addr  (port_addr),
    .wdata (fill_data[639:512]),
    .rdata (entry_rdata[4])
  );

  tme_sram_256x128 u_entry_5 (
    .clk   (clk),
    .ce    (entry_ce),
    .we    (macro_fill),
    .addr  (port_addr),
    .wdata (fill_data[767:640]),
    .rdata (entry_rdata[5])
  );

  tme_sram_256x128 u_entry_6 (
    .clk   (clk),
    .ce    (entry_ce),
    .we    (macro_fill),
    .addr  (port_addr),
    .wdata (fill_data[895:768]),
    .rdata (entry_rdata[6])
  );

  tme_sram_256x128 u_entry_7 (
    .clk   (clk),
    .ce    (entry_7_ce),
    .we    (entry_7_we),
    .addr  (port_addr),
    .wdata (entry_7_wdata),
    .rdata (entry_rdata[7])
  );

  tme_sram_256x128 u_link (
    .clk   (clk),
    .ce    (entry_ce),
    .we    (macro_fill),
    .addr  (port_addr),
    .wdata ({62'd0, fill_list, fill_addr}),
    .rdata (link_rdata)
  );

  assign row = {entry_rdata[7], entry_rdata[6], entry_rdata[5], entry_rdata[4],
                entry_rdata[3], entry_rdata[2], entry_rdata[1], entry_rdata[0]};
  assign unused_link_rdata = link_rdata[127:66];
  assign unused_row_tail = row[966:896];

  for (genvar k = 0; k < 4; k++) begin : g_fields
    assign compare_fields[178*k +: 178] = row[224*k +: 178];
  end

  // CYCLE A
  always_ff @(posedge clk) begin
    if (core_rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_slot <= launch_again ? b_next_slot : launch_slot;
  end

  // The inverted copy gets a fan-out tree of its own, because the emptied flag goes far,
  // and synthesis cannot merge it with a_slot.
  always_ff @(posedge clk) begin
    a_slot_inverse <= ~(launch_again ? b_next_slot : launch_slot);
  end

  assign a_owner_ok = slot_valid[a_slot] & (link_rdata[65:57] == a_list) & (link_rdata[56:0] == a_addr);

  // A fill that links behind the slot in cycle A is passed straight to the result. Whether
  // the walk can step on to a cached next block is put together here, so that cycle B
  // starts the relaunch from one register.
  assign a_relinked = fill_linked & fill_pred_valid & (fill_pred_slot == a_slot);
  assign a_next_nonzero = row[1023:967] != 57'd0;
  assign a_next_valid = a_relinked | next_valid[a_slot];
  assign a_mask = valid_mask[a_slot];

  // Whether a consume empties the block is known for every slot ahead of the select.
  always_comb begin
    for (int s = 0; s < 256; s++) begin
      slot_last[s] = (valid_mask[s] != 4'd0) & ((valid_mask[s] & (valid_mask[s] - 4'd1)) == 4'd0);
    end
  end

  assign a_emptied = slot_last[~a_slot_inverse];

  tme_icg u_result_icg (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    b_slot <= a_slot;
    b_owner_ok <= a_owner_ok;
    b_next_nonzero <= a_next_nonzero;
    b_linked_on <= a_next_nonzero & !a_at_tail & a_next_valid;
    b_mask <= a_mask;
    b_next_slot <= a_relinked ? victim_slot : next_slot[a_slot];
    b_next_valid <= a_next_valid;
    b_next_addr <= row[1023:967];
    for (int k = 0; k < 4; k++) begin
      b_handles[46*k +: 46] <= row[224*k + 178 +: 46];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // A fill behind the slot of the walk in cycle B waits a cycle, because that walk may free the
  // slot, join the read or ask for it again. The compare is made in cycle A, so that the grant
  // takes one more register. A relink in cycle A can move the fill behind that slot after the
  // compare, and then the relink's entry macro 7 write holds the fill instead.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fill_wait <= 1'b0;
    end else begin
      fill_wait <= a_valid & fill_pred_valid & (fill_pred_slot == a_slot);
    end
  end

`ifndef SYNTHESIS
  fill_wait_check: assert property (@(posedge clk) disable iff (core_rst)
    fill_ready && b_valid && fill_pred_valid && fill_pred_slot == b_slot |-> !fill_grant && !macro_fill);
`endif

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_valid <= '0;
      pinned <= '0;
      referenced <= '0;
    end else begin
      if (upd_free) begin
        slot_valid[b_slot] <= 1'b0;
      end
      if (fill_write) begin
        slot_valid[victim_slot] <= fill_link;
      end
      if (unfill_valid) begin
        slot_valid[unfill_slot] <= 1'b0;
      end
      if (unpin_valid) begin
        pinned[unpin_slot] <= 1'b0;
      end
      if (upd_pin_valid) begin
        pinned[upd_pin_slot] <= 1'b1;
      end
      referenced <= referenced & ~reference_clear;
      if (fill_write) begin
        referenced[victim_slot] <= 1'b0;
      end
      if (upd_hit) begin
        referenced[b_slot] <= 1'b1;
      end
    end
  end

  // Masks and links are guarded by slot_valid and written by every fill, so they take no reset.
  // A predecessor is relinked with its entry macro 7 write, which never shares a cycle with
  // a fill, so the links need one write port.
  assign relink = e7_grant | (fill_linked & fill_pred_valid);
  assign relink_slot = e7_grant ? e7_slot : fill_pred_slot;

  always_ff @(posedge clk) begin
    if (upd_mask_valid) begin
      valid_mask[b_slot] <= upd_mask;
    end
    if (fill_write) begin
      valid_mask[victim_slot] <= fill_data[963:960];
      next_valid[victim_slot] <= 1'b0;
    end
    if (relink) begin
      next_slot[relink_slot] <= e7_grant ? e7_next_slot : victim_slot;
      next_valid[relink_slot] <= e7_grant ? e7_next_valid : 1'b1;
    end
  end

  // REPLACEMENT
  // The hand looks at the rest of its group of 16 slots each cycle. The slot that a
  // deciding walk may step onto counts as held, because it only becomes a context's
  // current slot at the end of the cycle.
  assign hand_group = hand[7:4];

  always_comb begin
    window_held = '0;
    if (b_valid && b_next_valid && b_next_slot[7:4] == hand_group) begin
      window_held[b_next_slot[3:0]] = 1'b1;
    end
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      if (hold_cur_valid[c] && hold_cur_slot[8*c+4 +: 4] == hand_group) begin
        window_held[hold_cur_slot[8*c +: 4]] = 1'b1;
      end
      if (hold_prev_valid[c] && hold_prev_slot[8*c+4 +: 4] == hand_group) begin
        window_held[hold_prev_slot[8*c +: 4]] = 1'b1;
      end
    end
    for (int i = 0; i < 16; i++) begin
      window_candidate[i] = (4'(i) >= hand[3:0]) & !window_held[i] & !pinned[{hand_group, 4'(i)}];
      window_eligible[i] = window_candidate[i] & (!slot_valid[{hand_group, 4'(i)}] | !referenced[{hand_group, 4'(i)}]);
    end
  end

  always_comb begin
    found = 1'b0;
    first_eligible = '0;
    for (int i = 15; i >= 0; i--) begin
      if (window_eligible[i]) begin
        found = 1'b1;
        first_eligible = 4'(i);
      end
    end
  end

  // Second chance for referenced candidates that the hand passes. A candidate is passed when
  // no slot up to it is eligible, the same rule as a compare with the victim, without its encoder.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      window_passed[i] = window_candidate[i] & referenced[{hand_group, 4'(i)}]
                       & !(|(window_eligible & ((16'(1) << (i + 1)) - 16'(1))));
    end
    reference_clear = '0;
    for (int g = 0; g < 16; g++) begin
      if (hand_group == 4'(g)) begin
        reference_clear[16*g +: 16] = window_passed;
      end
    end
  end

`ifndef SYNTHESIS
  function automatic logic [15:0] passed_plain();
    for (int i = 0; i < 16; i++) begin
      passed_plain[i] = window_candidate[i] & referenced[{hand_group, 4'(i)}] & (!found | (4'(i) < first_eligible));
    end
  endfunction

  second_chance_check: assert property (@(posedge clk) disable iff (core_rst) window_passed == passed_plain());
`endif

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hand <= '0;
      victim_valid <= 1'b0;
    end else if (fill_grant) begin
      hand <= victim_slot + 8'd1;
      victim_valid <= 1'b0;
    end else if (found) begin
      victim_valid <= 1'b1;
    end else begin
      hand <= {hand_group + 4'd1, 4'd0};
      victim_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    victim_slot <= {hand_group, first_eligible};
  end

endmodule
