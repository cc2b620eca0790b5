`timescale 1ns/1ps

module tme_tb;

  import tme_model::*;
  import tme_axi_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns;
  real  aclk_period_ns;
  real  aclk_phase_ns;
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic scan_mode;

  // PORTS
  logic         arr_valid;
  logic         arr_ready;
  logic [127:0] arr_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [127:0] cpl_data;
  logic [15:0]  scan_out;

  logic         m_axi_arvalid;
  logic [63:0]  m_axi_araddr;
  logic [4:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rready;
  logic         m_axi_awvalid;
  logic [63:0]  m_axi_awaddr;
  logic [4:0]   m_axi_awid;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;

  master_t master;
  slave_t  slave_drive;

  assign master = {m_axi_arvalid, m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst,
                   m_axi_rready, m_axi_awvalid, m_axi_awaddr, m_axi_awid, m_axi_awlen, m_axi_awsize,
                   m_axi_awburst, m_axi_wvalid, m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_bready};

  // The memory is reset with the interface, so its valids fall with aresetn.
  tme dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (16'b0),
    .scan_out      (scan_out),
    .arr_valid     (arr_valid),
    .arr_ready     (arr_ready),
    .arr_data      (arr_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (slave_drive.arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (slave_drive.rvalid & aresetn),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (slave_drive.rdata),
    .m_axi_rid     (slave_drive.rid),
    .m_axi_rresp   (slave_drive.rresp),
    .m_axi_rlast   (slave_drive.rlast),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (slave_drive.awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (slave_drive.wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (slave_drive.bvalid & aresetn),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (slave_drive.bid),
    .m_axi_bresp   (slave_drive.bresp)
  );

  // BENCH STATE
  typedef struct {
    word_t data;
    int    require_status;
    int    require_code;
    int    gap;
    bit    probe;
  } send_t;

  typedef struct {
    logic [63:0] match_bits;
    logic [63:0] ignore;
    logic [31:0] source;
    logic [15:0] context_id;
    bit          any_source;
    bit          any_context;
  } key_t;

  localparam int STYLE_UNIQUE = 0;
  localparam int STYLE_RANDOM = 1;

  localparam int MAX_ERRORS = 10;
  localparam int POOL_BLOCKS = 6144;

  class claim_block;
    block_t block;
    key_t   keys[$];
  endclass

  reference   model;
  block_store actual;
  axi_memory  memory;

  string  test;
  int     seed;
  bit     trace = 0;
  int     errors = 0;
  bit     started = 0;
  bit     finished = 0;

  longint clk_cycle;
  longint aclk_cycle;
  int     core_reset_edges;
  int     host_reset_edges;
  int     core_release_edges;
  bit     core_waiting_ready;
  bit     core_recovering;
  bit     first_cycle_pending;
  int     first_cycle_accepts;
  int     core_resets;
  int     host_resets;
  bit     core_armed = 0;
  int     forbid_countdown;

  send_t  send_queue[$];
  send_t  presented;
  bit     presenting;
  int     queued [LISTS];
  int     arr_gap_percent;

  int     cpl_ready_percent;
  int     cpl_stall_permille;
  int     cpl_stall_min;
  int     cpl_stall_max;
  int     cpl_stall_left;
  bit     cpl_held;
  bit     cpl_last_waiting;
  word_t  cpl_last_data;
  real    cpl_presented_time;

  longint arrivals_accepted;
  longint items_accepted;
  longint completions;
  bit     record_arrivals;
  longint arrival_cycles[$];
  int     rate_list;
  longint completion_cycles[$];
  longint last_accept_cycle [LISTS];
  int     same_list_gap [8];
  int     probe_list;
  longint probe_accept_cycle;
  int     probe_latency[$];
  int     most_outstanding;
  int     watch_list;
  bit     count_handles;
  int     handle_returns [logic [45:0]];  // matches per handle while count_handles is set

  // Software view of host memory
  block_t      pool[$];
  block_t      all_blocks[$];
  logic [45:0] handle_next;
  key_t        keys [LISTS][$];
  claim_block  claims [LISTS][$];
  bit          sw_enabled [LISTS];
  logic [4:0]  tickets [LISTS];
  key_t        made_keys[4];
  logic [63:0] value_pool [LISTS][6];
  key_t        busy_keys [LISTS];
  block_t      busy_heads [LISTS];

  // FUNCTIONS
  // The functions are static methods of a class, which the simulator compiles once each. Verilator copies
  // a module's functions and tasks into every call, and that made the main process several hundred
  // thousand lines of C++ that took most of an hour to compile. The tasks stay in the module, because a
  // task of a class resumes from an event control only after the module's always blocks have run.
  class bench;

    // REPORTING
    static function void fail(string text);
      if (finished) return;
      errors++;
      $display("BENCH ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, clk_cycle, text);
      if (errors >= MAX_ERRORS && !finished) begin
        finished = 1;
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void drain_messages();
      while (model.messages.size() != 0) fail(model.messages.pop_front());
      while (memory.messages.size() != 0) fail(memory.messages.pop_front());
    endfunction

    // Reports every handle matched more than once since the last call, and clears the tally.
    static function void check_handles(string where);
      foreach (handle_returns[handle])
        if (handle_returns[handle] > 1)
          fail($sformatf("%s: handle %h returned in %0d matches", where, handle, handle_returns[handle]));
      handle_returns.delete();
    endfunction

    // SOFTWARE
    static function logic [4:0] next_ticket(int list);
      logic [4:0] ticket;
      ticket = tickets[list];
      tickets[list] = tickets[list] + 5'd1;
      return ticket;
    endfunction

    static function void push(word_t data, int require_status = -1, int require_code = -1, int gap = 0,
                              bit probe = 0);
      send_t item;
      item.data = data;
      item.require_status = require_status;
      item.require_code = require_code;
      item.gap = gap;
      item.probe = probe;
      send_queue.push_back(item);
      queued[item_list(data)]++;
    endfunction

    static function void clear_queue();
      foreach (send_queue[i]) queued[item_list(send_queue[i].data)]--;
      send_queue.delete();
    endfunction

    static function void harvest();
      while (model.reusable.size() != 0) begin
        block_t block;
        block = model.reusable.pop_front();
        if (percent() < 50) pool.push_front(block);
        else pool.push_back(block);
      end
    endfunction

    // Moves a free block to the front of the pool, so that the next block written reuses it.
    static function void prefer_block(block_t block);
      int found;
      harvest();
      found = -1;
      foreach (pool[i]) if (pool[i] == block) found = i;
      if (found < 0) begin
        fail($sformatf("block %h is not free for reuse", block));
        return;
      end
      pool.delete(found);
      pool.push_front(block);
    endfunction

    // Moves a free block to the back of the pool, so that only a later prefer_block reuses it.
    static function void defer_block(block_t block);
      prefer_block(block);
      void'(pool.pop_front());
      pool.push_back(block);
    endfunction

    // Moves a free block with the given address bit set to the front of the pool.
    static function void prefer_address_bit(int position);
      harvest();
      foreach (pool[i])
        if (pool[i][position]) begin
          block_t block;
          block = pool[i];
          pool.delete(i);
          pool.push_front(block);
          return;
        end
      fail($sformatf("no free block with address bit %0d set", position));
    endfunction

    static function block_t allocate();
      harvest();
      if (pool.size() == 0) begin
        fail("block pool empty");
        return all_blocks[0];
      end
      return pool.pop_front();
    endfunction

    // After a core reset every block is free again, except one still waiting on the arrival port.
    static function void rebuild_pool();
      block_t keep;
      bit hold;
      hold = presenting && item_kind(presented.data) != KIND_ARRIVAL && item_block(presented.data) != '0;
      keep = item_block(presented.data);
      pool.delete();
      model.reusable.delete();
      foreach (all_blocks[i]) if (!(hold && all_blocks[i] == keep)) pool.push_back(all_blocks[i]);
      pool.shuffle();
      for (int l = 0; l < LISTS; l++) begin
        sw_enabled[l] = 0;
        keys[l].delete();
        claims[l].delete();
      end
    endfunction

    static function key_t make_key(int list, int style);
      key_t key;
      if (style == STYLE_UNIQUE) begin
        key.match_bits = {$urandom, $urandom};
        key.ignore = '0;
        key.source = $urandom;
        key.context_id = 16'($urandom);
        key.any_source = 0;
        key.any_context = 0;
      end else begin
        key.match_bits = value_pool[list][$urandom_range(5, 0)];
        key.ignore = percent() < 30 ? 64'({$urandom} & 32'h0000_0f0f) : 64'b0;
        key.source = 32'($urandom_range(3, 1));
        key.context_id = 16'($urandom_range(2, 1));
        key.any_source = percent() < 15;
        key.any_context = percent() < 15;
      end
      return key;
    endfunction

    // Writes a new block to host memory and returns it. Its keys are left in made_keys.
    static function block_t write_block(int list, logic [3:0] mask, int style);
      block_t block;
      image_t data;
      block = allocate();
      data = '0;
      for (int k = 0; k < 4; k++) begin
        key_t key;
        entry_t entry;
        key = make_key(list, style);
        entry = make_entry(key.match_bits, key.ignore, key.source, key.context_id, key.any_source,
                           key.any_context, handle_next);
        handle_next = handle_next + 46'd1;
        data[k*224 +: 224] = entry;
        made_keys[k] = key;
        if (mask[k]) begin
          keys[list].push_back(key);
          if (keys[list].size() > 40) void'(keys[list].pop_front());
        end
      end
      data[1023:960] = link_word('0, mask);
      if (trace) $display("%0.3f block %h for list %0d, mask %b, handles from %h", $realtime, block, list, mask,
                          handle_next - 46'd4);
      actual.put(block, data);
      model.software_write(block, data, list);
      return block;
    endfunction

    static function void add_claims(int list, block_t block, logic [3:0] mask);
      claim_block claim;
      claim = new();
      claim.block = block;
      for (int k = 0; k < 4; k++) if (mask[k]) claim.keys.push_back(made_keys[k]);
      claims[list].push_back(claim);
    endfunction

    // Gives every entry of the block the same key, keeping its handles.
    static function void give_key(int list, block_t block, key_t key);
      for (int k = 0; k < 4; k++) give_entry_key(list, block, k, key);
    endfunction

    static function void give_entry_key(int list, block_t block, int entry, key_t key);
      image_t data;
      data = actual.get(block);
      data[entry*224 +: 224] = make_entry(key.match_bits, key.ignore, key.source, key.context_id, key.any_source,
                                          key.any_context, entry_handle(data[entry*224 +: 224]));
      actual.put(block, data);
      model.software_write(block, data, list);
    endfunction

    static function key_t take_claim(int list, int position);
      key_t key;
      int pick;
      claim_block claim;
      claim = claims[list][position];
      pick = $urandom_range(claim.keys.size() - 1, 0);
      key = claim.keys[pick];
      claim.keys.delete(pick);
      if (claim.keys.size() == 0) claims[list].delete(position);
      return key;
    endfunction

    static function void send_setup(int list, block_t block, logic [3:0] mask, int gap = 0);
      push(config_word(KIND_SETUP, next_ticket(list), list, block == '0 ? 4'b0 : mask, block), -1, -1, gap);
      sw_enabled[list] = 1;
    endfunction

    static function void send_append(int list, block_t block, logic [3:0] mask, int gap = 0,
                                     int require_status = -1, int require_code = -1);
      push(config_word(KIND_APPEND, next_ticket(list), list, mask, block), require_status, require_code, gap);
    endfunction

    static function void send_flush(int list, int gap = 0);
      push(config_word(KIND_FLUSH, next_ticket(list), list, 4'b0, '0), -1, -1, gap);
      sw_enabled[list] = 0;
    endfunction

    static function void send_key(int list, key_t key, int gap = 0, int require_status = -1,
                                  int require_code = -1, bit probe = 0);
      logic [63:0] match_bits;
      logic [31:0] source;
      logic [15:0] context_id;
      match_bits = key.match_bits ^ ({$urandom, $urandom} & key.ignore);
      source = key.any_source ? 32'($urandom_range(3, 0)) : key.source;
      context_id = key.any_context ? 16'($urandom_range(2, 0)) : key.context_id;
      push(arrival_word(next_ticket(list), list, context_id, source, match_bits), require_status, require_code,
           gap, probe);
    endfunction

    static function key_t miss_key();
      key_t key;
      key.match_bits = {$urandom, $urandom};
      key.ignore = '0;
      key.source = $urandom;
      key.context_id = 16'($urandom);
      key.any_source = 0;
      key.any_context = 0;
      return key;
    endfunction

    // Builds a list of unique-key blocks, every block claimable.
    static function void build_list(int list, int count, logic [3:0] mask = 4'hf, int style = STYLE_UNIQUE,
                                    bit claimable = 1);
      for (int b = 0; b < count; b++) begin
        block_t block;
        block = write_block(list, mask, style);
        if (claimable) add_claims(list, block, mask);
        if (b == 0) send_setup(list, block, mask);
        else send_append(list, block, mask);
      end
    endfunction

    // QUIET POINTS
    // Runs every cycle of a quiet wait, so the scans over all lists come last. The bench's own count of
    // open items is never above the model's, so a nonzero count settles the answer without a scan.
    static function bit idle();
      if (send_queue.size() != 0 || presenting || memory.outstanding() != 0) return 0;
      if (items_accepted - completions - model.dropped > 0) return 0;
      if (model.outstanding_total() != 0) return 0;
      foreach (model.lists[l]) if (!model.lists[l].sync_lost && model.lists[l].expected.size() != 0) return 0;
      return 1;
    endfunction

    // RESETS
    // Mostly close together, and sometimes far enough apart that one reset lands inside the other's handshake.
    static function real reset_skew();
      int roll;
      roll = percent();
      if (roll < 30) return 0.0;
      if (roll < 65) return real'($urandom_range(40, 0)) - 20.0;
      return real'($urandom_range(800, 0)) - 400.0;
    endfunction

    // RANDOM TRAFFIC
    static function void random_item(int first_list, int list_count);
      int list;
      int roll;
      list = first_list + $urandom_range(list_count - 1, 0);
      roll = percent();
      if (!sw_enabled[list] && roll < 70) roll = 0;
      if (roll < 4) begin
        if (percent() < 6) send_setup(list, '0, 4'b0, $urandom_range(1, 0));
        else begin
          logic [3:0] mask;
          block_t block;
          mask = percent() < 60 ? 4'hf : 4'($urandom_range(15, 1));
          block = write_block(list, mask, STYLE_RANDOM);
          send_setup(list, block, mask, $urandom_range(1, 0));
        end
      end else if (roll < 6) begin
        send_flush(list, $urandom_range(1, 0));
      end else if (roll < 20 && model.lists[list].blocks.size() + queued[list] < 5) begin
        logic [3:0] mask;
        block_t block;
        mask = percent() < 60 ? 4'hf : (percent() < 5 ? 4'h0 : 4'($urandom_range(15, 1)));
        block = write_block(list, mask, STYLE_RANDOM);
        send_append(list, block, mask, $urandom_range(1, 0));
      end else begin
        key_t key;
        if (keys[list].size() != 0 && percent() < 85) key = keys[list][$urandom_range(keys[list].size() - 1, 0)];
        else begin
          key = make_key(list, STYLE_RANDOM);
          key.any_source = 0;
          key.any_context = 0;
        end
        send_key(list, key, percent() < 70 ? 0 : $urandom_range(3, 1));
      end
    endfunction

    // HOST MEMORY SETTINGS
    static function void memory_defaults();
      memory.read_latency_min = 4;
      memory.read_latency_max = 30;
      memory.write_latency_min = 2;
      memory.write_latency_max = 20;
      memory.ar_ready_percent = 100;
      memory.aw_ready_percent = 100;
      memory.w_ready_percent = 100;
      memory.r_gap_percent = 0;
      memory.b_gap_percent = 0;
      memory.interleave = 0;
      memory.in_order = 0;
      memory.read_error_permille = 0;
      memory.write_error_permille = 0;
      memory.issue_copy_for.delete();
      memory.read_latency_of.delete();
      memory.write_latency_of.delete();
      memory.read_errors_for.delete();
      memory.write_errors_for.delete();
      memory.write_latency_queue.delete();
    endfunction

    static function void memory_rough();
      memory.read_latency_min = 1;
      memory.read_latency_max = 90;
      memory.write_latency_min = 1;
      memory.write_latency_max = 60;
      memory.ar_ready_percent = 60;
      memory.aw_ready_percent = 60;
      memory.w_ready_percent = 60;
      memory.r_gap_percent = 25;
      memory.b_gap_percent = 25;
      memory.interleave = 1;
    endfunction

    // RATES
    static function real rate(int first, int count);
      if (arrival_cycles.size() <= first + count) begin
        fail($sformatf("only %0d arrivals recorded for a rate over %0d", arrival_cycles.size(), first + count));
        return 0.0;
      end
      return real'(arrival_cycles[first + count] - arrival_cycles[first]) / real'(count);
    endfunction

    // BUSY BITS
    static function void busy_list(int list);
      block_t next;
      busy_heads[list] = write_block(list, 4'b0001, STYLE_UNIQUE);
      busy_keys[list] = made_keys[0];
      next = write_block(list, 4'hf, STYLE_UNIQUE);
      give_entry_key(list, next, 2, busy_keys[list]);
      memory.read_latency_of[busy_heads[list]] = 120;
      send_setup(list, busy_heads[list], 4'b0001);
      send_append(list, next, 4'hf);
    endfunction
  endclass

  // CLOCKS
  task automatic run_clk();
    real high, low;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  endtask

  task automatic run_aclk();
    #(aclk_phase_ns);
    forever begin
      aclk = 1'b1;
      #(aclk_period_ns / 2.0) aclk = 1'b0;
      #(aclk_period_ns / 2.0);
    end
  endtask

  // CORE SIDE MONITOR AND DRIVER
  always @(posedge clk) begin : core_side
    real now;
    bit  handshake;
    bit  cpl_new;
    now = $realtime;
    clk_cycle++;

    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
    end

    // Reset levels
    if (core_reset_edges >= 3 && (arr_ready !== 1'b0 || cpl_valid !== 1'b0))
      bench::fail($sformatf("arr_ready %b cpl_valid %b at clk edge %0d of the core reset", arr_ready, cpl_valid,
                            core_reset_edges));
    if (core_reset_edges == 3) begin
      if (trace) $display("%0.3f core reset", now);
      if (started) begin
        model.core_reset(now);
        core_resets++;
        forbid_countdown = 10;
      end
      core_armed = 1;
      core_waiting_ready = 1;
      for (int l = 0; l < LISTS; l++) last_accept_cycle[l] = -100;
    end
    // The host side sees the core reset a few aclk cycles later, and then starts no new request.
    if (forbid_countdown > 0) forbid_countdown--;
    if (forbid_countdown == 0) begin
      memory.forbid_requests = 1;
      forbid_countdown = -1;
    end

    // Arrival stream
    if (core_waiting_ready && rst_n && arr_ready === 1'b1) begin
      core_waiting_ready = 0;
      if (core_release_edges < 256)
        bench::fail($sformatf("arr_ready high %0d cycles after the core reset, before the list-state sweep",
                              core_release_edges));
      if (memory.outstanding() != 0)
        bench::fail($sformatf("arr_ready high with %0d AXI transactions outstanding after the core reset",
                              memory.outstanding()));
      if (started) begin
        if (first_cycle_pending) begin
          if (!(arr_valid && presenting)) bench::fail("no item waiting in the first cycle with arr_ready high");
          else first_cycle_accepts++;
          first_cycle_pending = 0;
        end
      end
    end
    handshake = core_armed && arr_valid && arr_ready === 1'b1;
    if (handshake) begin
      int list;
      if (!presenting) bench::fail("arrival handshake with no item presented");
      list = item_list(presented.data);
      if (trace) $display("%0.3f accept %s", now, describe_item(presented.data));
      model.accept(presented.data, now, presented.require_status, presented.require_code);
      items_accepted++;
      queued[list]--;
      if (item_kind(presented.data) == KIND_ARRIVAL) begin
        arrivals_accepted++;
        if (record_arrivals) arrival_cycles.push_back(clk_cycle);
      end
      if (clk_cycle - last_accept_cycle[list] < 8) same_list_gap[int'(clk_cycle - last_accept_cycle[list])]++;
      last_accept_cycle[list] = clk_cycle;
      if (presented.probe) probe_accept_cycle = clk_cycle;
      memory.forbid_requests = 0;
      forbid_countdown = -1;
      presenting = 0;
    end
    if (watch_list >= 0 && model.outstanding(watch_list) > most_outstanding)
      most_outstanding = model.outstanding(watch_list);

    // Completion stream
    if (core_armed && cpl_last_waiting && core_reset_edges < 3) begin
      if (cpl_valid !== 1'b1 || cpl_data !== cpl_last_data)
        bench::fail("cpl_valid dropped or cpl_data changed while cpl_ready was low");
    end
    cpl_new = core_armed && cpl_valid === 1'b1 && !cpl_held;
    if (cpl_new) begin
      cpl_presented_time = now - period_ns;
      if (probe_list >= 0 && int'(cpl_data[120:112]) == probe_list && probe_accept_cycle >= 0) begin
        probe_latency.push_back(int'(clk_cycle - probe_accept_cycle));
        probe_accept_cycle = -1;
      end
    end
    if (core_armed && cpl_valid === 1'b1 && cpl_ready) begin
      if (trace) $display("%0.3f complete %s", now, describe_completion(cpl_data));
      model.complete(cpl_data, now, cpl_presented_time);
      completions++;
      if (int'(cpl_data[120:112]) == rate_list) completion_cycles.push_back(clk_cycle);
      if (count_handles && cpl_data[127:126] == STATUS_MATCH) handle_returns[cpl_data[111:66]]++;
    end
    cpl_last_waiting = cpl_valid === 1'b1 && !cpl_ready;
    cpl_last_data = cpl_data;
    cpl_held = cpl_last_waiting;

    // Drive
    if (!presenting && send_queue.size() != 0) begin
      if (send_queue[0].gap > 0) send_queue[0].gap--;
      else if (percent() >= arr_gap_percent) begin
        presented = send_queue.pop_front();
        presenting = 1;
      end
    end
    arr_valid <= presenting;
    arr_data <= presenting ? presented.data : 128'b0;

    if (cpl_stall_left > 0) begin
      cpl_stall_left--;
      cpl_ready <= 1'b0;
    end else if ($urandom_range(999, 0) < cpl_stall_permille) begin
      cpl_stall_left = $urandom_range(cpl_stall_max, cpl_stall_min);
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= percent() < cpl_ready_percent;
    end

    bench::drain_messages();
  end

  // HOST SIDE MEMORY
  // The drive is the value that the memory returns, because Verilator may move a plain read of memory.out
  // ahead of the call that updates it, which delays every AXI input of the block by one cycle.
  always @(posedge aclk) begin : host_side
    real    now;
    slave_t next_drive;
    now = $realtime;
    aclk_cycle++;
    if (!aresetn) begin
      host_reset_edges++;
      next_drive = memory.reset_edge(master, host_reset_edges, now);
    end else begin
      host_reset_edges = 0;
      next_drive = memory.edge_sample(master, now);
    end
    slave_drive <= next_drive;
    bench::drain_messages();
  end

  real clk_edge_time;

  always @(posedge clk) clk_edge_time = $realtime;

  // Clk cycle of each read's return by ID. It is taken two aclk edges after the last beat, where the tag enters
  // the crossing, so that it does not depend on the phase between the clocks.
  longint return_cycle [32];
  int     return_tags [2] = '{-1, -1};

  always @(posedge aclk) begin
    if (return_tags[1] >= 0) return_cycle[return_tags[1]] = clk_cycle;
    return_tags[1] = return_tags[0];
    return_tags[0] = -1;
    if (aresetn && slave_drive.rvalid && slave_drive.rlast && m_axi_rready) return_tags[0] = int'(slave_drive.rid);
  end

  always @(negedge aresetn) begin
    if (started) begin
      if (trace) $display("%0.3f host reset", $realtime);
      model.host_reset_start($realtime);
      memory.clear();
      host_resets++;
    end
  end

  always @(posedge aresetn) begin
    if (started) model.host_reset_end($realtime);
  end

  // WAITING
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(int limit = 200000);
    int waited;
    waited = 0;
    while (send_queue.size() != 0 || presenting) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench::fail($sformatf("arrival stream stuck: %0d items waiting, arr_ready %b", send_queue.size(), arr_ready));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    int steady;
    waited = 0;
    steady = 0;
    while (steady < 24) begin
      @(posedge clk);
      waited++;
      if (rst_n && aresetn && !core_waiting_ready && bench::idle()) steady++;
      else steady = 0;
      // A block that stops making progress leaves nothing useful to check, so the run ends here.
      if (waited > limit) begin
        bench::fail($sformatf(
            "no quiet point after %0d cycles: %0d items queued, %0d outstanding, %0d AXI transactions", limit,
            send_queue.size() + presenting, model.outstanding_total(), memory.outstanding()));
        foreach (model.lists[l])
          if (!model.lists[l].sync_lost && model.lists[l].expected.size() != 0)
            bench::fail($sformatf("list %0d: write of block %h link %h never issued", l,
                                  model.lists[l].expected[0].block, model.lists[l].expected[0].link));
        foreach (model.lists[l])
          if (model.lists[l].items.size() != 0)
            bench::fail($sformatf("list %0d: %0d items without completion, the oldest %s accepted at %0.3f ns", l,
                                  model.lists[l].items.size(), describe_item(model.lists[l].items[0].data),
                                  model.lists[l].items[0].accepted));
        if (!finished) $display("BENCH FAIL");
        finished = 1;
        $finish;
      end
    end
  endtask

  int quiet_points;
  int lists_compared;
  int blocks_compared;

  task automatic quiet_check(int limit = 20000);
    int lists_checked, blocks_checked;
    wait_idle(limit);
    model.quiet_check(actual, lists_checked, blocks_checked);
    quiet_points++;
    lists_compared += lists_checked;
    blocks_compared += blocks_checked;
    bench::drain_messages();
  endtask

  task automatic wait_read_issued(block_t block, int limit = 2000);
    int waited;
    waited = 0;
    while (!memory.read_pending(block)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench::fail($sformatf("no read of block %h within %0d cycles", block, limit));
        return;
      end
    end
  endtask

  // Returns just after an aclk edge that falls 0.3 to 0.44 ns after a clk edge. The next few aclk edges then
  // keep clear of the clk edges, so that a sweep in clk cycles from here moves a port event across the
  // clock crossings one cycle at a time.
  task automatic aclk_in_phase();
    forever begin
      @(posedge aclk);
      if ($realtime - clk_edge_time >= 0.3 && $realtime - clk_edge_time < 0.44) break;
    end
    #(0.05);
  endtask

  task automatic wait_list_done(int list, int limit = 20000);
    int waited;
    waited = 0;
    while (queued[list] != 0 || model.outstanding(list) != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench::fail($sformatf("list %0d: %0d items still open after %0d cycles", list, model.outstanding(list),
                              limit));
        return;
      end
    end
  endtask

  task automatic wait_accepted(output longint cycle_seen);
    while (send_queue.size() != 0 || presenting) @(posedge clk);
    cycle_seen = clk_cycle;
  endtask

  // RESETS
  task automatic core_reset(int length, bit present_first = 1);
    real phase;
    phase = 0.05 + ($urandom_range(900, 0) / 1000.0) * period_ns;
    @(posedge clk);
    #(phase);
    core_recovering = 1;
    rst_n = 1'b0;
    bench::clear_queue();
    #(length * period_ns);
    rst_n = 1'b1;
    // An item waits on the port so that it is taken in the first cycle of arr_ready.
    if (present_first) begin
      int list;
      list = $urandom_range(LISTS - 1, 0);
      if (!presenting) begin
        if (percent() < 50) bench::send_key(list, bench::miss_key());
        else bench::send_setup(list, '0, 4'b0);
      end
      first_cycle_pending = 1;
    end
    wait_ready();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(rst_n && !core_waiting_ready)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        bench::fail("arr_ready never rose after the core reset");
        break;
      end
    end
    bench::rebuild_pool();
    core_recovering = 0;
  endtask

  task automatic host_reset(int length);
    real phase;
    phase = 0.05 + ($urandom_range(900, 0) / 1000.0) * aclk_period_ns;
    @(posedge aclk);
    #(phase);
    aresetn = 1'b0;
    #(length * aclk_period_ns);
    aresetn = 1'b1;
  endtask

  task automatic both_reset(int core_length, int host_length, real skew);
    fork
      begin
        if (skew > 0.0) #(skew);
        host_reset(host_length);
      end
      begin
        if (skew < 0.0) #(-skew);
        core_reset(core_length);
      end
    join
  endtask

  // RANDOM TRAFFIC
  task automatic random_traffic(int count, int first_list, int list_count, int depth = 6);
    for (int i = 0; i < count; i++) begin
      while (core_recovering || send_queue.size() >= depth) @(posedge clk);
      bench::random_item(first_list, list_count);
    end
  endtask

  // WORKLOAD
  // Sixty-four lists, matches evenly in the first and second cached block. The list length and the host
  // read latency can be set for the rate table (make rates).
  task automatic test_workload();
    int order[64];
    int warm, measured;
    int blocks;
    int latency_min, latency_max;
    real rate;
    if (!$value$plusargs("list_blocks=%d", blocks)) blocks = 16;
    if (!$value$plusargs("read_latency_min=%d", latency_min)) latency_min = 20;
    if (!$value$plusargs("read_latency_max=%d", latency_max)) latency_max = 60;
    memory.read_latency_min = latency_min;
    memory.read_latency_max = latency_max;
    memory.write_latency_min = 10;
    memory.write_latency_max = 40;

    // Lists of fewer than 14 blocks cannot serve the full run, which is then cut to leave about one block of
    // each list.
    warm = 256;
    measured = 3000;
    if (64 * 4 * (blocks - 1) < warm + measured + 1) measured = 64 * 4 * (blocks - 1) - warm - 1;
    if (measured < 256) begin
      bench::fail($sformatf("lists of %0d blocks leave %0d arrivals to measure, at least 256 are needed", blocks,
                            measured));
      return;
    end

    // Every append's completion waits for its link-word write, so long lists take longer to build.
    for (int l = 0; l < 64; l++) bench::build_list(l, blocks);
    quiet_check(20000 + 1000 * blocks);

    foreach (order[i]) order[i] = i;
    order.shuffle();
    record_arrivals = 1;
    arrival_cycles.delete();
    for (int i = 0; i <= warm + measured; i++) begin
      int list;
      int position;
      list = order[i % 64];
      position = claims[list].size() > 1 && percent() < 50 ? 1 : 0;
      bench::send_key(list, bench::take_claim(list, position));
    end
    wait_sent();
    record_arrivals = 0;
    quiet_check();
    rate = bench::rate(warm, measured);
    $display("workload over lists of %0d blocks, host read latency %0d to %0d aclk, %0d arrivals measured", blocks,
             latency_min, latency_max, measured);
    $display("FIGURE cycles_per_arrival %0.3f", rate);
    // The goal of 2.0 plus 15%, which also covers the spread over seeds (2.005 to 2.134 over seeds 1 to 320). A design that reads
    // a slot again every few steps runs at more than twice the goal. Other lengths and latencies are
    // figures for the rate table only, so the ceiling holds at the bench's own settings.
    if (rate > 2.3 && blocks == 16 && latency_min == 20 && latency_max == 60)
      bench::fail($sformatf("workload at %0.3f cycles per arrival, the ceiling is 2.3", rate));
  endtask

  // LATENCY AND LIMITS
  bit background_on;
  bit background_hold;
  int background_depth;
  int background_running;

  task automatic stop_background();
    background_on = 0;
    while (background_running != 0) @(posedge clk);
  endtask

  task automatic background();
    background_running++;
    while (background_on) begin
      if (!background_hold)
        for (int l = 0; l < 12; l++)
          if (model.outstanding(l) + queued[l] < background_depth && send_queue.size() < 4)
            bench::send_key(l, bench::miss_key());
      @(posedge clk);
    end
    background_running--;
  endtask

  // An empty skid buffer takes two items on consecutive edges, whichever of its entries is next.
  task automatic arrival_pairs();
    for (int l = 460; l < 462; l++) begin
      bench::build_list(l, 1, 4'hf, STYLE_UNIQUE, 0);
      bench::send_key(l, bench::miss_key());
    end
    quiet_check();
    for (int round = 0; round < 4; round++) begin
      bench::send_key(460, bench::miss_key());
      quiet_check();
      record_arrivals = 1;
      arrival_cycles.delete();
      bench::send_key(460, bench::miss_key());
      bench::send_key(461, bench::miss_key());
      wait_sent();
      record_arrivals = 0;
      if (arrival_cycles.size() != 2)
        bench::fail($sformatf("%0d arrivals recorded, expected 2", arrival_cycles.size()));
      else if (arrival_cycles[1] - arrival_cycles[0] != 1)
        bench::fail($sformatf("two items offered back to back to an empty skid buffer were taken %0d cycles apart",
                              arrival_cycles[1] - arrival_cycles[0]));
      quiet_check();
    end
  endtask

  // Walks over uncached lists of twenty blocks, where each fill reads its successor ahead. Every other walk
  // runs while a read-ahead of another list is held at the host, which costs a tag and nothing else, so
  // those walks must be as fast. The held block is also the last one that a consuming walk asked to read
  // ahead, so a search that takes in the wrong request register finds it.
  task automatic read_ahead_beside_held_read();
    int alone, beside;
    bench::memory_defaults();
    memory.read_latency_min = 4;
    memory.read_latency_max = 4;
    for (int l = 240; l < 246; l++) bench::build_list(l, 20, 4'hf, STYLE_UNIQUE, 0);
    quiet_check();

    alone = 0;
    beside = 0;
    for (int round = 0; round < 6; round++) begin
      int list;
      int reads_before [20];
      block_t held;
      list = 240 + round;
      if (round % 2 == 1) begin
        hold_read_ahead(250 + round, held);
        wait_list_done(250 + round);
      end

      foreach (reads_before[b]) reads_before[b] = memory.times_read(model.lists[list].blocks[b]);
      probe_list = list;
      probe_accept_cycle = -1;
      probe_latency.delete();
      bench::send_key(list, bench::miss_key(), 0, STATUS_NO_MATCH, -1, 1);
      wait_list_done(list);
      if (probe_latency.size() != 1) bench::fail($sformatf("list %0d: no walk latency recorded", list));
      else if (round % 2 == 1) beside += probe_latency[0];
      else alone += probe_latency[0];

      // The walk waits for every block before it steps onto it, so no fill is dropped under it, and a
      // read-ahead never reads a block that is already cached behind its predecessor.
      foreach (reads_before[b])
        if (memory.times_read(model.lists[list].blocks[b]) != reads_before[b] + 1)
          bench::fail($sformatf("list %0d: block %0d read %0d times by one walk over the list", list, b,
                                memory.times_read(model.lists[list].blocks[b]) - reads_before[b]));

      if (round % 2 == 1) begin
        memory.release_read(held, 1);
        memory.read_latency_of.delete(held);
        bench::send_flush(250 + round);
        quiet_check();
      end
    end
    probe_list = -1;

    $display("walks over 20 uncached blocks: %0d cycles alone, %0d beside a held read, three walks each", alone,
             beside);
    // Twenty cycles over three walks cover the phase of the clock crossings.
    if (beside > alone + 20)
      bench::fail($sformatf("walks over uncached lists took %0d cycles beside a held read of another list, %0d alone",
                            beside, alone));
    bench::memory_defaults();
  endtask

  // One uncached list of fifty blocks, every arrival matching in the current head block, on the fastest host.
  // Completions of one list leave in order, so their spacing gives the list's rate, while acceptance runs
  // ahead into the park store.
  task automatic single_list_stream();
    int list;
    block_t blocks [$];
    int reads_before [$];
    int reads;
    int walked;
    int twice;
    real rate;
    core_reset(4, 0);
    bench::memory_defaults();
    memory.read_latency_min = 1;
    memory.read_latency_max = 1;
    memory.write_latency_min = 1;
    memory.write_latency_max = 3;
    list = 232;
    bench::build_list(list, 50);
    quiet_check();
    blocks = model.lists[list].blocks;
    foreach (blocks[b]) reads_before.push_back(memory.times_read(blocks[b]));

    rate_list = list;
    completion_cycles.delete();
    for (int i = 0; i < 180; i++) bench::send_key(list, bench::take_claim(list, 0), 0, STATUS_MATCH);
    wait_list_done(list);
    rate_list = -1;

    reads = 0;
    twice = 0;
    foreach (blocks[b]) begin
      int count;
      count = memory.times_read(blocks[b]) - reads_before[b];
      reads += count;
      if (count > 1) twice++;
    end
    walked = blocks.size() - model.lists[list].blocks.size();
    $display("one uncached list: %0d blocks emptied, %0d host reads, %0d blocks read more than once", walked, reads,
             twice);
    if (twice != 0) bench::fail($sformatf("one uncached list: %0d blocks read more than once", twice));
    if (completion_cycles.size() != 180) begin
      bench::fail($sformatf("one uncached list: %0d completions recorded, expected 180", completion_cycles.size()));
    end else begin
      rate = real'(completion_cycles[162] - completion_cycles[18]) / 144.0;
      $display("FIGURE single_list_stream_cycles_per_arrival %0.3f", rate);
      // The specification's one arrival every six or seven cycles
      if (rate > 7.0)
        bench::fail($sformatf("one uncached list at %0.3f cycles per arrival, the ceiling is 7", rate));
    end
    quiet_check();
    bench::memory_defaults();
  endtask

  task automatic test_latency();
    int worst;
    int loaded;
    int cached_reads;
    real rate;
    memory.read_latency_min = 20;
    memory.read_latency_max = 60;

    // Hit latency under load
    for (int l = 0; l < 12; l++) bench::build_list(l, 8, 4'hf, STYLE_UNIQUE, 0);
    for (int l = 16; l < 40; l++) bench::build_list(l, 1);
    quiet_check();
    for (int l = 0; l < 12; l++) bench::send_key(l, bench::miss_key());
    for (int l = 16; l < 40; l++) bench::send_key(l, bench::take_claim(l, 0));
    quiet_check();
    cached_reads = memory.reads_done;

    // Twelve walks of eight cached blocks each run while the probe goes in alone.
    background_on = 1;
    background_hold = 0;
    background_depth = 1;
    fork
      background();
    join_none
    cycles(300);
    loaded = 0;
    for (int round = 0; round < 2; round++)
      for (int l = 16; l < 40; l++) begin
        background_hold = 1;
        wait_sent();
        cycles(6);
        probe_list = l;
        probe_accept_cycle = -1;
        for (int b = 0; b < 12; b++) loaded += model.outstanding(b);
        bench::send_key(l, bench::take_claim(l, 0), 0, STATUS_MATCH, -1, 1);
        wait_sent();
        background_hold = 0;
        while (model.outstanding(l) != 0) @(posedge clk);
        cycles($urandom_range(20, 3));
      end
    worst = 0;
    foreach (probe_latency[i]) if (probe_latency[i] > worst) worst = probe_latency[i];
    $display("hit latency over %0d probes, %0.1f walks in flight on average, %0d cycles at most",
             probe_latency.size(), real'(loaded) / 48.0, worst);
    if (probe_latency.size() != 48)
      bench::fail($sformatf("%0d probe latencies recorded, expected 48", probe_latency.size()));

    // The same with items queued at the arrival port and parked behind the walks
    background_depth = 2;
    probe_latency.delete();
    for (int l = 16; l < 40; l++) begin
      probe_list = l;
      probe_accept_cycle = -1;
      bench::send_key(l, bench::take_claim(l, 0), 0, STATUS_MATCH, -1, 1);
      wait_sent();
      while (model.outstanding(l) != 0) @(posedge clk);
      cycles($urandom_range(20, 3));
    end
    stop_background();
    probe_list = -1;
    quiet_check();

    // The 120 blocks fit the cache, which nothing else has used since reset, so every step is a hit.
    if (memory.reads_done != cached_reads)
      bench::fail($sformatf("%0d host reads while every block of the hit-latency lists was cached",
                            memory.reads_done - cached_reads));
    begin
      int busy;
      busy = 0;
      foreach (probe_latency[i]) if (probe_latency[i] > busy) busy = probe_latency[i];
      $display("hit latency with a busy arrival port: %0d cycles at most over %0d probes", busy,
               probe_latency.size());
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 8) bench::fail($sformatf("hit latency %0d cycles, the limit is 8", worst));

    // Every match in the second block
    for (int l = 64; l < 128; l++) begin
      block_t head;
      head = bench::write_block(l, 4'hf, STYLE_UNIQUE);
      bench::send_setup(l, head, 4'hf);
      for (int b = 0; b < 7; b++) begin
        block_t block;
        block = bench::write_block(l, 4'hf, STYLE_UNIQUE);
        bench::add_claims(l, block, 4'hf);
        bench::send_append(l, block, 4'hf);
      end
    end
    quiet_check();
    begin
      int order[64];
      foreach (order[i]) order[i] = 64 + i;
      order.shuffle();
      record_arrivals = 1;
      arrival_cycles.delete();
      for (int i = 0; i <= 1280; i++) bench::send_key(order[i % 64], bench::take_claim(order[i % 64], 0));
      wait_sent();
      record_arrivals = 0;
      quiet_check();
      rate = bench::rate(256, 1024);
      // Judged against the specification's 2.5 by the sign-off goals, not here
      $display("FIGURE second_slot_cycles_per_arrival %0.3f", rate);
    end

    // One list of cached blocks, which also fills the park store
    bench::build_list(200, 84);
    bench::send_key(200, bench::miss_key());
    quiet_check();
    cached_reads = memory.reads_done;
    watch_list = 200;
    most_outstanding = 0;
    record_arrivals = 1;
    arrival_cycles.delete();
    for (int i = 0; i < 320; i++) bench::send_key(200, bench::take_claim(200, 0));
    wait_sent();
    record_arrivals = 0;
    quiet_check();
    watch_list = -1;
    $display("single list: %0d items outstanding at most, %0d host reads", most_outstanding,
             memory.reads_done - cached_reads);
    if (most_outstanding < 64)
      bench::fail($sformatf("single-list run held %0d items, the park store holds 64", most_outstanding));
    // The list's 84 blocks were filled last and nothing has replaced them.
    if (memory.reads_done != cached_reads)
      bench::fail($sformatf("%0d host reads while every block of the single list was cached",
                            memory.reads_done - cached_reads));
    rate = bench::rate(100, 200);
    $display("FIGURE single_list_cycles_per_arrival %0.3f", rate);
    // The specification's one arrival every six or seven cycles
    if (rate > 7.0) bench::fail($sformatf("single-list rate %0.3f cycles per arrival, the ceiling is 7", rate));

    arrival_pairs();
    read_ahead_beside_held_read();
    single_list_stream();
  endtask

  // DIRECTED HAZARDS
  task automatic same_list_spacing();
    // Two and three items on one list, offered back to back and a few cycles apart.
    for (int round = 0; round < 16; round++) begin
      int list;
      key_t shared;
      block_t first, second;
      image_t data;
      list = 50 + round;
      shared = bench::miss_key();
      first = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      second = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      // Every entry of both blocks carries the same key.
      for (int b = 0; b < 2; b++) begin
        block_t block;
        block = b == 0 ? first : second;
        data = actual.get(block);
        for (int k = 0; k < 4; k++) begin
          entry_t entry;
          entry = make_entry(shared.match_bits, '0, shared.source, shared.context_id, 0, 0,
                             entry_handle(data[k*224 +: 224]));
          data[k*224 +: 224] = entry;
        end
        actual.put(block, data);
        model.software_write(block, data, list);
      end
      bench::send_setup(list, first, 4'hf);
      bench::send_append(list, second, 4'hf);
      quiet_check();
      if (round % 2 == 1) begin
        bench::send_key(list, bench::miss_key());
        quiet_check();
      end
      bench::send_key(list, shared);
      bench::send_key(list, shared, round % 4);
      if (round >= 8) bench::send_key(list, shared, (round / 2) % 3);
      if (round % 3 == 0) begin
        block_t block;
        block = bench::write_block(list, 4'hf, STYLE_UNIQUE);
        bench::send_append(list, block, 4'hf);
        bench::send_key(list, made_keys[2]);
      end
      for (int k = 0; k < 8; k++) bench::send_key(list, shared, k % 2);
      quiet_check();
    end
    $display("same-list acceptance gaps: 1 cycle %0d, 2 cycles %0d, 3 cycles %0d",
             same_list_gap[1], same_list_gap[2], same_list_gap[3]);
  endtask

  task automatic replacement();
    // Idle lists lose their slots to a flood of fills, then walk again.
    for (int round = 0; round < 4; round++) begin
      int flood;
      key_t deep[$];
      flood = round + 1;
      for (int l = 40; l < 44; l++) begin
        bench::build_list(l, 3);
        bench::send_key(l, bench::miss_key());
      end
      quiet_check();
      for (int l = 300; l < 364; l++) begin
        bench::build_list(l, flood, 4'hf, STYLE_UNIQUE, 0);
        bench::send_key(l, bench::miss_key());
      end
      quiet_check();
      for (int l = 40; l < 44; l++) begin
        bench::send_key(l, bench::take_claim(l, claims[l].size() - 1));
        bench::send_key(l, bench::take_claim(l, 1));
        bench::send_key(l, bench::take_claim(l, 0));
        bench::send_key(l, bench::miss_key());
      end
      quiet_check();
      for (int l = 40; l < 44; l++) bench::send_flush(l);
      for (int l = 300; l < 364; l++) bench::send_flush(l);
      quiet_check();
      for (int l = 40; l < 44; l++) claims[l].delete();
    end
  endtask

  task automatic tail_unlink_append();
    for (int round = 0; round < 8; round++) begin
      int list;
      block_t head, tail, added;
      key_t tail_key, added_key, head_key;
      list = 70 + round;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      head_key = made_keys[2];
      tail = bench::write_block(list, 4'b0100, STYLE_UNIQUE);
      tail_key = made_keys[2];
      bench::send_setup(list, head, 4'hf);
      bench::send_append(list, tail, 4'b0100);
      if (round % 2 == 0) bench::send_key(list, bench::miss_key());
      quiet_check();
      added = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      added_key = made_keys[1];
      bench::send_key(list, tail_key);
      bench::send_append(list, added, 4'hf, round / 2);
      bench::send_key(list, added_key);
      bench::send_key(list, head_key);
      bench::send_key(list, tail_key);
      quiet_check();
    end
  endtask

  task automatic middle_unlink();
    for (int round = 0; round < 8; round++) begin
      int list;
      int only;
      block_t first, middle, last;
      key_t middle_key, last_key, first_key;
      logic [3:0] mask;
      list = 80 + round;
      only = round % 4;
      mask = 4'b1 << only;
      first = bench::write_block(list, round >= 4 ? mask : 4'hf, STYLE_UNIQUE);
      first_key = made_keys[only];
      middle = bench::write_block(list, mask, STYLE_UNIQUE);
      middle_key = made_keys[only];
      last = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      last_key = made_keys[3 - only];
      bench::send_setup(list, first, round >= 4 ? mask : 4'hf);
      bench::send_append(list, middle, mask);
      bench::send_append(list, last, 4'hf);
      bench::send_key(list, bench::miss_key());
      quiet_check();
      bench::send_key(list, middle_key);
      bench::send_key(list, middle_key, round % 3);
      bench::send_key(list, last_key);
      bench::send_key(list, middle_key);
      bench::send_key(list, first_key);
      bench::send_key(list, last_key);
      quiet_check();
    end
  endtask

  task automatic late_read_ahead();
    for (int round = 0; round < 6; round++) begin
      int list;
      block_t head, next, after;
      key_t head_key, next_key, after_key;
      logic [3:0] head_mask;
      list = 90 + round;
      head_mask = round % 2 == 0 ? 4'hf : 4'b0001;
      head = bench::write_block(list, head_mask, STYLE_UNIQUE);
      head_key = made_keys[0];
      next = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      next_key = made_keys[1];
      after = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      after_key = made_keys[2];
      memory.read_latency_of[next] = 300 + 60 * round;
      memory.read_latency_of[after] = 150;
      bench::send_setup(list, head, head_mask);
      bench::send_append(list, next, 4'hf);
      bench::send_append(list, after, 4'hf);
      quiet_check();
      bench::send_key(list, head_key);
      // Other lists take over the contexts while the read of the next block is out.
      for (int l = 0; l < 24; l++) begin
        block_t block;
        block = bench::write_block(110 + l, 4'hf, STYLE_UNIQUE);
        bench::send_setup(110 + l, block, 4'hf);
        bench::send_key(110 + l, made_keys[$urandom_range(3, 0)]);
      end
      cycles(40 * round);
      bench::send_key(list, next_key);
      bench::send_key(list, after_key);
      bench::send_key(list, bench::miss_key());
      quiet_check();
      memory.read_latency_of.delete();
      for (int l = 0; l < 24; l++) bench::send_flush(110 + l);
      quiet_check();
    end

    // Read-ahead four deep behind a slow host
    memory.read_latency_min = 150;
    memory.read_latency_max = 300;
    for (int l = 140; l < 148; l++) bench::build_list(l, 8);
    quiet_check();
    for (int l = 140; l < 148; l++) bench::send_key(l, bench::take_claim(l, 0));
    cycles(100);
    for (int l = 140; l < 148; l++) bench::send_key(l, bench::take_claim(l, claims[l].size() - 1));
    for (int l = 140; l < 148; l++) bench::send_key(l, bench::take_claim(l, 2));
    quiet_check();
    bench::memory_defaults();
  endtask

  task automatic cached_tail_append();
    for (int round = 0; round < 8; round++) begin
      int list;
      block_t added;
      key_t added_key;
      list = 150 + round;
      bench::build_list(list, 1 + round % 3);
      bench::send_key(list, bench::miss_key());
      quiet_check();
      added = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      added_key = made_keys[round % 4];
      bench::send_append(list, added, 4'hf, round % 2);
      if (round >= 4) bench::send_key(list, bench::miss_key());
      bench::send_key(list, added_key);
      bench::send_key(list, bench::take_claim(list, 0));
      quiet_check();
    end
  endtask

  task automatic write_error_race();
    for (int round = 0; round < 12; round++) begin
      int list;
      block_t head, next;
      key_t keys_head[4];
      key_t next_key;
      list = 160 + round;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      foreach (keys_head[k]) keys_head[k] = made_keys[k];
      next = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      next_key = made_keys[0];
      bench::send_setup(list, head, 4'hf);
      bench::send_append(list, next, 4'hf);
      bench::send_key(list, bench::miss_key());
      quiet_check();
      memory.write_errors_for[head] = 1;
      memory.write_latency_of[head] = 4 + 5 * round;
      bench::send_key(list, keys_head[0]);
      for (int k = 1; k < 4; k++) bench::send_key(list, keys_head[k], round % 3);
      bench::send_key(list, next_key);
      bench::send_key(list, bench::miss_key());
      wait_idle();
      cycles(150);
      bench::send_key(list, bench::miss_key(), 0, STATUS_ERROR, ERROR_FAILED);
      bench::send_append(list, bench::write_block(list, 4'hf, STYLE_UNIQUE), 4'hf, 0, STATUS_ERROR, ERROR_FAILED);
      begin
        block_t fresh;
        fresh = bench::write_block(list, 4'hf, STYLE_UNIQUE);
        bench::send_setup(list, fresh, 4'hf);
        bench::send_key(list, made_keys[1], 0, STATUS_MATCH, 1);
      end
      quiet_check();
      memory.write_latency_of.delete();
    end
  endtask

  // An append whose write fails while a walk heads for the new block.
  task automatic append_write_error();
    for (int round = 0; round < 4; round++) begin
      int list;
      block_t tail, added;
      key_t added_key;
      list = 176 + round;
      bench::build_list(list, 1 + round % 2, 4'hf, STYLE_UNIQUE, 0);
      bench::send_key(list, bench::miss_key());
      quiet_check();
      tail = model.lists[list].blocks[model.lists[list].blocks.size() - 1];
      memory.write_errors_for[tail] = 1;
      memory.write_latency_of[tail] = 40 + 60 * round;
      added = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      added_key = made_keys[1];
      bench::send_append(list, added, 4'hf);
      bench::send_key(list, added_key, round / 2);
      bench::send_key(list, bench::miss_key());
      wait_idle();
      cycles(150);
      bench::send_key(list, added_key, 0, STATUS_ERROR, ERROR_FAILED);
      quiet_check();
      memory.write_latency_of.delete();
    end
  endtask

  task automatic park_full();
    bench::build_list(210, 40);
    quiet_check();
    watch_list = 210;
    most_outstanding = 0;
    cpl_ready_percent = 0;
    for (int i = 0; i < 120; i++) bench::send_key(210, bench::take_claim(210, 0));
    cycles(600);
    if (arr_ready !== 1'b0)
      bench::fail("arr_ready still high with the completion port stalled and the park store full");
    cpl_ready_percent = 100;
    wait_sent();
    quiet_check();
    watch_list = -1;
    $display("park store: %0d items outstanding on one list at most", most_outstanding);
    if (most_outstanding < 64)
      bench::fail($sformatf("park run held %0d items, the park store holds 64", most_outstanding));
  endtask

  task automatic head_block_reuse();
    // The same head block set up again, after a core reset and after it was emptied.
    for (int round = 0; round < 4; round++) begin
      int list;
      block_t head;
      image_t data;
      list = 180 + round;
      head = bench::write_block(list, round % 2 == 0 ? 4'hf : 4'b0001, STYLE_UNIQUE);
      bench::send_setup(list, head, round % 2 == 0 ? 4'hf : 4'b0001);
      bench::send_key(list, bench::miss_key());
      quiet_check();
      if (round % 2 == 0) begin
        core_reset(4);
        if (round == 2) bench::send_setup(list, '0, 4'b0);
      end else begin
        bench::send_key(list, made_keys[0]);
        bench::send_flush(list);
        bench::send_setup(list, '0, 4'b0);
        quiet_check();
      end
      bench::prefer_block(head);
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      if (round < 2) bench::send_setup(list, head, 4'hf);
      else bench::send_append(list, head, 4'hf);
      bench::send_key(list, made_keys[1], 0, round == 3 ? STATUS_MATCH : -1);
      bench::send_key(list, made_keys[2], 0, round == 3 ? STATUS_MATCH : -1);
      quiet_check();
    end
  endtask

  // A read-ahead still out when its list is flushed, and its block set up again on another list.
  task automatic read_ahead_across_flush();
    for (int round = 0; round < 4; round++) begin
      int first, second;
      block_t head, next;
      key_t head_key;
      first = 190 + 2 * round;
      second = 191 + 2 * round;
      head = bench::write_block(first, 4'hf, STYLE_UNIQUE);
      head_key = made_keys[round];
      next = bench::write_block(first, 4'hf, STYLE_UNIQUE);
      bench::send_setup(first, head, 4'hf);
      bench::send_append(first, next, 4'hf);
      quiet_check();

      // The flush and the new set-up take about 30 aclk cycles.
      memory.read_latency_of[next] = 300;
      if (round % 2 == 1) memory.issue_copy_for[next] = 1;
      bench::send_key(first, head_key, 0, STATUS_MATCH, round);
      wait_read_issued(next);
      bench::send_flush(first);
      wait_list_done(first);
      if (!memory.read_pending(next))
        bench::fail($sformatf("read-ahead of block %h returned before the flush was done", next));

      bench::prefer_block(next);
      next = bench::write_block(second, 4'hf, STYLE_UNIQUE);
      bench::send_setup(second, next, 4'hf);
      bench::send_key(second, made_keys[1], 0, STATUS_MATCH, 1);
      if (round >= 2) bench::send_key(first, head_key, 0, STATUS_ERROR, ERROR_NOT_SET_UP);
      quiet_check();
      bench::memory_defaults();
    end
  endtask

  // The same, with the block rewritten and set up again on its own list, so the stale copy is what returns.
  task automatic read_ahead_after_setup();
    for (int round = 0; round < 4; round++) begin
      int list;
      block_t head, next;
      key_t head_key, old_key;
      list = 198 + round;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      head_key = made_keys[3 - round];
      next = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      old_key = made_keys[round];
      bench::send_setup(list, head, 4'hf);
      bench::send_append(list, next, 4'hf);
      quiet_check();

      memory.read_latency_of[next] = 300;
      memory.issue_copy_for[next] = 1;
      bench::send_key(list, head_key, 0, STATUS_MATCH, 3 - round);
      wait_read_issued(next);
      bench::send_flush(list);
      wait_list_done(list);
      if (!memory.read_pending(next))
        bench::fail($sformatf("read-ahead of block %h returned before the flush was done", next));

      bench::prefer_block(next);
      next = bench::write_block(list, 4'b0011, STYLE_UNIQUE);
      bench::send_setup(list, next, 4'b0011);
      if (round >= 2) bench::send_key(list, old_key, 0, STATUS_NO_MATCH);
      bench::send_key(list, made_keys[round % 2], 0, STATUS_MATCH, round % 2);
      bench::send_key(list, made_keys[1 - round % 2], 0, STATUS_MATCH, 1 - round % 2);
      quiet_check();
      bench::memory_defaults();
    end
  endtask

  // A second item on a list reaches decode around the cycle in which the first walk releases the list.
  task automatic release_race();
    int seen [16];
    foreach (seen[i]) seen[i] = 0;
    for (int variant = 0; variant < 3; variant++)
      for (int gap = 0; gap <= 12; gap++) begin
        int list;
        block_t head, tail;
        key_t first_key, second_key;
        int second_entry;
        longint first_cycle, second_cycle;
        list = 400 + 16 * variant + gap;

        // 0: no list-state write, 1: the head is emptied, 2: the tail mask changes
        head = bench::write_block(list, variant == 1 ? 4'b0001 : 4'hf, STYLE_UNIQUE);
        first_key = made_keys[0];
        second_key = made_keys[1];
        second_entry = 1;
        bench::send_setup(list, head, variant == 1 ? 4'b0001 : 4'hf);
        if (variant != 2) begin
          tail = bench::write_block(list, 4'hf, STYLE_UNIQUE);
          second_key = made_keys[2];
          second_entry = 2;
          bench::send_append(list, tail, 4'hf);
        end
        bench::send_key(list, bench::miss_key());
        quiet_check();

        bench::send_key(list, first_key, 0, STATUS_MATCH, 0);
        wait_sent();
        first_cycle = last_accept_cycle[list];
        bench::send_key(list, second_key, gap, STATUS_MATCH, second_entry);
        wait_sent();
        second_cycle = last_accept_cycle[list];
        if (second_cycle - first_cycle < 16) seen[int'(second_cycle - first_cycle)]++;
        quiet_check();
      end
    $display("release race: acceptance gaps 1 to 15: %p", seen);
    for (int g = 2; g <= 10; g++)
      if (seen[g] == 0) bench::fail($sformatf("release race never accepted two items %0d cycles apart", g));
  endtask

  // Walks launch back to back on cached heads in the order in which they were filled, while one walk down
  // a long uncached list streams fills more slowly, so the registered victim keeps landing on the slot
  // that is being launched.
  task automatic victim_race();
    int rereads [2];
    for (int round = 0; round < 2; round++) begin
      int reads_before;
      core_reset(4, 0);
      bench::memory_defaults();
      memory.in_order = 1;
      memory.read_latency_min = 8;
      memory.read_latency_max = 8;
      memory.write_latency_min = 2;
      memory.write_latency_max = 4;

      // One cached head per slot
      bench::build_list(0, 64, 4'b0111, STYLE_UNIQUE, 0);
      for (int l = 256; l < 512; l++) begin
        block_t head;
        head = bench::write_block(l, 4'hf, STYLE_UNIQUE);
        bench::add_claims(l, head, 4'hf);
        bench::send_setup(l, head, 4'hf);
      end
      for (int l = 256; l < 512; l++) bench::send_key(l, bench::miss_key());
      quiet_check();

      memory.read_latency_min = 16 + 8 * round;
      memory.read_latency_max = 16 + 8 * round;
      reads_before = memory.reads_done;
      bench::send_key(0, bench::miss_key());
      for (int l = 256; l < 512; l++) begin
        bench::send_key(l, bench::take_claim(l, 0), 0, STATUS_MATCH);
        while (send_queue.size() > 8) @(posedge clk);
      end
      quiet_check();
      rereads[round] = memory.reads_done - reads_before - 64;
    end
    $display("victim race: heads read again after their slots were taken %p", rereads);
    bench::memory_defaults();
  endtask

  // The hand rests on the cached head of an idle list while a new walk launches onto it, and a fill of a
  // streaming walk is released at an offset swept over the launch. Every entry of the streaming list
  // holds the streaming key and none is valid, so a fill that took the slot under the walk, and with it
  // the walk's mask update, shows as a match.
  task automatic victim_recheck();
    int list_at [256];
    block_t stream[$];
    key_t stream_key;
    int slot;
    int refilled;
    int reads_before;
    core_reset(4, 0);
    bench::memory_defaults();
    memory.in_order = 1;
    memory.read_latency_min = 8;
    memory.read_latency_max = 8;
    memory.write_latency_min = 2;
    memory.write_latency_max = 4;

    stream_key = bench::miss_key();
    for (int b = 0; b < 40; b++) begin
      block_t block;
      block = bench::write_block(0, 4'b0000, STYLE_UNIQUE);
      bench::give_key(0, block, stream_key);
      stream.push_back(block);
      if (b == 0) bench::send_setup(0, block, 4'b0000);
      else bench::send_append(0, block, 4'b0000);
    end
    for (int l = 256; l < 512; l++) begin
      block_t head;
      head = bench::write_block(l, 4'hf, STYLE_UNIQUE);
      bench::add_claims(l, head, 4'hf);
      bench::send_setup(l, head, 4'hf);
    end
    quiet_check();

    // One head per slot, in the order of their reads
    memory.read_log.delete();
    memory.log_reads = 1;
    for (int l = 256; l < 512; l++) bench::send_key(l, bench::miss_key());
    quiet_check();
    memory.log_reads = 0;
    if (memory.read_log.size() != 256) bench::fail($sformatf("%0d head reads, expected 256", memory.read_log.size()));
    foreach (list_at[i]) list_at[i] = i < memory.read_log.size() ? model.owner[memory.read_log[i]] : 256;

    // A fresh cache keeps all 256 heads, so a second pass reads nothing.
    reads_before = memory.reads_done;
    for (int l = 256; l < 512; l++) bench::send_key(l, bench::take_claim(l, 0), 0, STATUS_MATCH);
    quiet_check();
    if (memory.reads_done != reads_before)
      bench::fail($sformatf("%0d heads read again with one cached head in every slot",
                            memory.reads_done - reads_before));

    foreach (stream[b]) memory.read_latency_of[stream[b]] = 1000000;
    memory.reads_of.delete();
    bench::send_key(0, stream_key, 0, STATUS_NO_MATCH);
    slot = 0;
    refilled = 0;
    for (int step = 0; step < 32; step++) begin
      int list;
      wait_read_issued(stream[step]);
      list = list_at[slot];
      // The walk's write pins the head slot, so the next fill passes it whatever the timing.
      memory.write_latency_of[claims[list][0].block] = 200;
      @(posedge aclk);
      memory.release_read(stream[step], 1);
      cycles(step % 16);
      bench::send_key(list, bench::take_claim(list, 0), 0, STATUS_MATCH);
      wait_list_done(list);
      if (memory.times_read(model.lists[list].blocks[0]) != 0) refilled++;
      slot += 2;
    end
    memory.read_latency_of.delete();
    foreach (stream[b]) memory.release_read(stream[b], 1);
    quiet_check();
    $display("victim recheck: %0d of 32 launches found their head slot refilled first", refilled);
    bench::memory_defaults();
  endtask

  // A match in the head block starts a read-ahead of the next block, whose first read, started by the walk before,
  // is released so that its fill falls around that match. A fill behind the match's slot in its cycle B waits a
  // cycle, and a fill in any other cycle goes ahead, so the read-ahead finds the block's row or the cached block
  // and the block is read once in every round. A second read would leave a copy on its way while the block is
  // cached, and a copy filled after a walk consumes in the first one brings the consumed receive back. An arrival
  // on another list, taken two cycles after the match, asks for its head block in the cycle after the match's
  // cycle B, so the read-ahead waits a cycle in its register: a fill one cycle after cycle B falls while it waits,
  // and a fill two cycles after falls in its search.
  // The next block holds one receive. It is taken after each round and then asked for again, which must find no
  // match. The fill's cycle is told from the clk cycle of the read's return, counted from the match's acceptance.
  // Each round starts from an aclk edge in phase, so that round r gives a count of 21 - r whatever ran before. The
  // match's cycle B is at count -1, in round 22, with three rounds on either side.
  task automatic refill_under_write();
    string counts;
    core_reset(4, 0);
    bench::memory_defaults();
    memory.in_order = 1;
    memory.read_latency_min = 8;
    memory.read_latency_max = 8;
    memory.write_latency_min = 4;
    memory.write_latency_max = 4;
    count_handles = 1;
    counts = "";
    for (int round = 17; round < 26; round++) begin
      int list;
      int tag;
      int count;
      int reads_before;
      int reads;
      bit held;
      longint returned;
      block_t head, next, other;
      key_t head_keys [4];
      key_t next_key;
      key_t other_key;
      list = round;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      foreach (head_keys[k]) head_keys[k] = made_keys[k];
      next = bench::write_block(list, 4'b0001, STYLE_UNIQUE);
      next_key = made_keys[0];
      other = bench::write_block(list + 32, 4'hf, STYLE_UNIQUE);
      other_key = made_keys[0];
      reads_before = memory.times_read(next);
      memory.read_latency_of[next] = 1000000;
      bench::send_setup(list, head, 4'hf);
      bench::send_append(list, next, 4'b0001);
      bench::send_setup(list + 32, other, 4'hf);
      bench::send_key(list, head_keys[0], 0, STATUS_MATCH, 0);
      wait_read_issued(next);
      wait_list_done(list);

      // First read returned 16 aclk cycles after an edge in phase, next match sent round clk cycles after it
      tag = memory.read_tag(next);
      aclk_in_phase();
      memory.release_read(next, 16);
      cycles(round);
      bench::send_key(list, head_keys[1], 0, STATUS_MATCH, 1);
      bench::send_key(list + 32, other_key, 0, STATUS_MATCH, 0);
      while (memory.read_pending(next)) @(posedge aclk);
      repeat (3) @(posedge aclk);
      returned = return_cycle[tag];
      wait_list_done(list);
      wait_list_done(list + 32);
      count = int'(returned - last_accept_cycle[list]);
      if (count != 21 - round)
        bench::fail($sformatf("round %0d: the next block returned %0d cycles after the match, expected %0d", round,
                              count, 21 - round));
      cycles(30);

      // Next block read once, and its receive taken once
      reads = memory.times_read(next) - reads_before;
      held = memory.read_pending(next);
      counts = {counts, $sformatf(" %0d:%0d", count, reads)};
      if (reads != 1)
        bench::fail($sformatf("list %0d: next block %h read %0d times with its fill at count %0d%s", list, next,
                              reads, count, held ? ", one still out" : ""));
      memory.read_latency_of.delete(next);
      bench::send_key(list, next_key, 0, STATUS_MATCH, 0);
      if (held) memory.release_read(next, 1);
      bench::send_key(list, next_key, 0, STATUS_NO_MATCH);
      wait_list_done(list);
      bench::check_handles($sformatf("refill under write, count %0d", count));

      bench::send_flush(list);
      bench::send_flush(list + 32);
      wait_list_done(list);
      wait_list_done(list + 32);
    end
    quiet_check();
    bench::check_handles("refill under write");
    count_handles = 0;
    $display("refill under write: reads of the next block by return count:%s", counts);
    bench::memory_defaults();
  endtask

  // EMPTIED BLOCKS UNDER READ-AHEAD
  // Four arrivals back to back empty an uncached head X, and a fifth takes entry 1 of its successor Y. The
  // fill of X reads Y ahead, and each host latency moves the emptying of X to another point of Y's read,
  // staging and fill. Y must then be read once, and the fifth walk reads neither X nor Y. From 3 aclk the
  // walk that empties X waits for Y's fill and writes Y's slot into the list state, and the contexts keep
  // that slot apart. The second sweep therefore repeats 3 to 8 aclk on every walk context, with walks held
  // at the host on other lists taking the lower contexts.
  task automatic emptied_head();
    string summary;
    string context_summary;
    string misses;
    core_reset(4, 0);
    bench::memory_defaults();
    memory.write_latency_min = 1;
    memory.write_latency_max = 3;
    summary = "";
    context_summary = "";
    misses = "";
    for (int round = 0; round < 24; round++) begin
      int list;
      int held;
      int latency;
      string place;
      block_t holders [$];
      block_t blocks [3];
      key_t head_keys [4];
      key_t next_key;
      int reads [3];
      int logged;
      int fifth_reads;
      held = round < 8 ? 0 : round - 8;
      latency = round < 8 ? round + 1 : 3 + held % 6;
      place = round < 8 ? "" : $sformatf(" on context %0d", held);
      list = 221 + round % 8;
      memory.read_latency_min = latency;
      memory.read_latency_max = latency;

      // Lower contexts held
      for (int h = 0; h < held; h++) begin
        holders.push_back(bench::write_block(200 + h, 4'hf, STYLE_UNIQUE));
        memory.read_latency_of[holders[h]] = 1000000;
        bench::send_setup(200 + h, holders[h], 4'hf);
        bench::send_key(200 + h, bench::miss_key(), 0, STATUS_NO_MATCH);
      end
      foreach (holders[h]) wait_read_issued(holders[h]);

      blocks[0] = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      foreach (head_keys[k]) head_keys[k] = made_keys[k];
      blocks[1] = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      next_key = made_keys[1];
      blocks[2] = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      bench::send_setup(list, blocks[0], 4'hf);
      bench::send_append(list, blocks[1], 4'hf);
      bench::send_append(list, blocks[2], 4'hf);
      wait_list_done(list);
      foreach (reads[b]) reads[b] = memory.times_read(blocks[b]);

      foreach (head_keys[k]) bench::send_key(list, head_keys[k], 0, STATUS_MATCH, k);
      bench::send_key(list, next_key, 0, STATUS_MATCH, 1);
      while (queued[list] != 0 || model.outstanding(list) > 1) @(posedge clk);
      memory.log_reads = 1;
      logged = memory.read_log.size();
      wait_list_done(list);
      memory.log_reads = 0;
      foreach (holders[h]) begin
        memory.read_latency_of.delete(holders[h]);
        memory.release_read(holders[h], 1);
      end
      quiet_check();

      // Reads of the round
      fifth_reads = 0;
      for (int i = logged; i < memory.read_log.size(); i++)
        if (memory.read_log[i] == blocks[0] || memory.read_log[i] == blocks[1]) fifth_reads++;
      foreach (reads[b]) reads[b] = memory.times_read(blocks[b]) - reads[b];
      if (round < 8) summary = {summary, $sformatf(" %0d/%0d/%0d", reads[0], reads[1], reads[2])};
      else context_summary = {context_summary, $sformatf(" %0d/%0d/%0d", reads[0], reads[1], reads[2])};
      if (reads[0] != 1 || reads[1] != 1 || reads[2] > 1 || fifth_reads != 0)
        misses = {misses, $sformatf(" %0d aclk%s (%0d, %0d, %0d, fifth walk %0d)", latency, place, reads[0],
                                    reads[1], reads[2], fifth_reads)};
      bench::send_flush(list);
      for (int h = 0; h < held; h++) bench::send_flush(200 + h);
      quiet_check();
    end
    memory.read_log.delete();
    $display("emptied head, reads of X/Y/Z at read latencies of 1 to 8 aclk:%s", summary);
    $display("emptied head, reads of X/Y/Z on contexts 0 to 15:%s", context_summary);
    if (misses != "")
      bench::fail($sformatf("emptied head: reads of X, Y and Z, and of X or Y by the fifth walk, at latency%s", misses));
    bench::memory_defaults();
  endtask

  // An arrival empties a middle block Y while the read-ahead of its successor Z is out at the host or
  // staged, and a later walk matches in Z. The walks pass one or two blocks with valid entries before Y. On
  // a cold list the fill of Y chases Z two or three deep. After an append the walk refreshes Y, and that
  // fill chases Z one deep. Z is held at the host until Y is emptied, or returned after 2 to 36 aclk, which
  // moves its return, staging and fill across the emptying step.
  task automatic emptied_middle();
    int once;
    int out_at_empty;
    string misses;
    bench::memory_defaults();
    memory.read_latency_min = 4;
    memory.read_latency_max = 4;
    memory.write_latency_min = 1;
    memory.write_latency_max = 3;
    once = 0;
    out_at_empty = 0;
    misses = "";
    for (int round = 0; round < 24; round++) begin
      int list;
      int kind;
      bit hold;
      bit behind;
      int latency;
      string shape;
      string timing;
      block_t blocks [$];
      block_t middle, next;
      key_t middle_keys [2];
      key_t next_key;
      int reads_before [$];
      int reads [$];
      bit out;
      bit repeated;
      string counts;
      list = 232 + round;
      kind = round % 3;
      hold = round < 6;
      behind = round % 2 == 0;
      latency = hold ? 1000000 : 2 + 2 * (round - 6);
      shape = kind == 2 ? "refresh" : (kind == 1 ? "two ahead" : "one ahead");
      timing = hold ? "held" : $sformatf("at %0d aclk", latency);

      // Blocks ahead of Y, Y with two valid entries, Z and its successor
      blocks.push_back(bench::write_block(list, 4'hf, STYLE_UNIQUE));
      if (kind == 1) blocks.push_back(bench::write_block(list, 4'hf, STYLE_UNIQUE));
      middle = bench::write_block(list, 4'b0011, STYLE_UNIQUE);
      middle_keys[0] = made_keys[0];
      middle_keys[1] = made_keys[1];
      blocks.push_back(middle);
      bench::send_setup(list, blocks[0], 4'hf);
      for (int b = 1; b < blocks.size(); b++)
        bench::send_append(list, blocks[b], blocks[b] == middle ? 4'b0011 : 4'hf);
      if (kind == 2) begin
        bench::send_key(list, bench::miss_key(), 0, STATUS_NO_MATCH);
        wait_list_done(list);
      end
      next = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      next_key = made_keys[2];
      blocks.push_back(next);
      blocks.push_back(bench::write_block(list, 4'hf, STYLE_UNIQUE));
      bench::send_append(list, next, 4'hf);
      bench::send_append(list, blocks[blocks.size() - 1], 4'hf);
      wait_list_done(list);
      memory.read_latency_of[next] = latency;
      foreach (blocks[b]) reads_before.push_back(memory.times_read(blocks[b]));

      // Y emptied while Z is read
      bench::send_key(list, middle_keys[0], 0, STATUS_MATCH, 0);
      wait_read_issued(next);
      bench::send_key(list, middle_keys[1], 0, STATUS_MATCH, 1);
      if (behind) bench::send_key(list, next_key, 0, STATUS_MATCH, 2);
      while (queued[list] != 0 || model.outstanding(list) > int'(behind)) @(posedge clk);
      out = memory.read_pending(next);
      if (out) out_at_empty++;
      if (hold) begin
        if (!out) bench::fail($sformatf("list %0d: the read of Z returned before Y was emptied", list));
        memory.release_read(next, 1);
      end
      memory.read_latency_of.delete(next);
      quiet_check();
      if (!behind) begin
        bench::send_key(list, next_key, 0, STATUS_MATCH, 2);
        quiet_check();
      end

      // Z once, no block twice
      repeated = 0;
      counts = "";
      foreach (blocks[b]) begin
        reads.push_back(memory.times_read(blocks[b]) - reads_before[b]);
        counts = {counts, $sformatf(" %0d", reads[b])};
        if (reads[b] > 1) repeated = 1;
      end
      if (reads[blocks.size() - 2] == 1 && !repeated) once++;
      else misses = {misses, $sformatf(", %s with Z %s (%s)", shape, timing, counts.substr(1, counts.len() - 1))};
      bench::send_flush(list);
      quiet_check();
    end
    $display("emptied middle block: Z read once in %0d of 24 rounds, out at the host when Y was emptied in %0d",
             once, out_at_empty);
    if (misses != "")
      bench::fail($sformatf("emptied middle block: Z not read once or a block read twice (reads in list order)%s",
                            misses));
    bench::memory_defaults();
  endtask

  task automatic test_hazards();
    same_list_spacing();
    replacement();
    tail_unlink_append();
    middle_unlink();
    late_read_ahead();
    cached_tail_append();
    write_error_race();
    park_full();
    head_block_reuse();
    append_write_error();
    release_race();
    victim_race();
    victim_recheck();
    read_ahead_across_flush();
    read_ahead_after_setup();
    refill_under_write();
    emptied_head();
    emptied_middle();
  endtask

  // AXI ERRORS AND ORDER
  // Write errors on the lists of odd parity, so that a failed flag set for a neighbouring list shows.
  task automatic failed_flag_sweep();
    key_t kept [LISTS];
    bench::memory_defaults();
    memory.write_latency_min = 2;
    memory.write_latency_max = 6;
    for (int l = 0; l < LISTS; l++) begin
      block_t head;
      head = bench::write_block(l, 4'hf, STYLE_UNIQUE);
      kept[l] = made_keys[1];
      if ($countones(l) % 2 == 1) memory.write_errors_for[head] = 1;
      bench::send_setup(l, head, 4'hf);
      bench::send_key(l, made_keys[0], 0, STATUS_MATCH, 0);
      while (send_queue.size() > 8) @(posedge clk);
    end
    quiet_check();
    cycles(150);
    for (int l = 0; l < LISTS; l++) begin
      if ($countones(l) % 2 == 1) bench::send_key(l, kept[l], 0, STATUS_ERROR, ERROR_FAILED);
      else bench::send_key(l, kept[l], 0, STATUS_MATCH, 1);
      while (send_queue.size() > 8) @(posedge clk);
    end
    quiet_check();
    for (int l = 0; l < LISTS; l++) begin
      bench::send_flush(l);
      claims[l].delete();
      keys[l].delete();
    end
    quiet_check();
  endtask

  // Misses pile up behind a stalled read address channel and fill the request crossing.
  task automatic read_address_stall();
    bench::memory_defaults();
    for (int round = 0; round < 4; round++) begin
      for (int l = 288; l < 312; l++) bench::build_list(l, 3);
      quiet_check();
      memory.ar_ready_percent = 0;
      for (int l = 288; l < 312; l++) bench::send_key(l, bench::take_claim(l, claims[l].size() - 1), 0, STATUS_MATCH);
      cycles(150 + 100 * round);
      memory.ar_ready_percent = round % 2 == 0 ? 100 : 20;
      for (int l = 288; l < 312; l++) bench::send_key(l, bench::take_claim(l, 0), 0, STATUS_MATCH);
      quiet_check();
      memory.ar_ready_percent = 100;
      for (int l = 288; l < 312; l++) begin
        bench::send_flush(l);
        claims[l].delete();
      end
      quiet_check();
    end
  endtask

  // Read-aheads held at the host while other walks wait for them and appends rewrite their blocks. In the
  // later rounds every list takes an append, and the appends go in as one run of writes, so that with the
  // extra misses the held writes and the waits reach every write row and read tag.
  task automatic slow_read_ahead();
    bench::memory_defaults();
    for (int round = 0; round < 4; round++) begin
      key_t tail_keys [28];
      key_t added_keys [28];
      for (int i = 0; i < 28; i++) begin
        int list;
        block_t head, tail;
        list = 320 + i;
        head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
        bench::add_claims(list, head, 4'hf);
        tail = bench::write_block(list, 4'hf, STYLE_UNIQUE);
        tail_keys[i] = made_keys[(i + round) % 4];
        memory.read_latency_of[tail] = 250 + 4 * i;
        bench::send_setup(list, head, 4'hf);
        bench::send_append(list, tail, 4'hf);
      end
      for (int l = 348; l < 356; l++) bench::build_list(l, 1);
      quiet_check();

      for (int i = 0; i < 28; i++) bench::send_key(320 + i, bench::take_claim(320 + i, 0), 0, STATUS_MATCH);
      wait_sent();
      cycles(60);
      for (int l = 348; l < 356; l++) bench::send_key(l, bench::take_claim(l, 0), 0, STATUS_MATCH);
      for (int i = 0; i < 28; i++) begin
        int list;
        bit wait_only;
        list = 320 + i;
        wait_only = round < 2 && (i + round) % 2 == 0;
        if (wait_only) bench::send_key(list, tail_keys[i], 0, STATUS_MATCH, (i + round) % 4);
        else begin
          block_t added;
          added = bench::write_block(list, 4'hf, STYLE_UNIQUE);
          added_keys[i] = made_keys[3];
          bench::send_append(list, added, 4'hf);
          if (round < 2) begin
            bench::send_key(list, added_keys[i], 0, STATUS_MATCH, 3);
            bench::send_key(list, tail_keys[i], 0, STATUS_MATCH, (i + round) % 4);
          end
        end
      end
      if (round >= 2)
        for (int i = 0; i < 28; i++) begin
          bench::send_key(320 + i, added_keys[i], 0, STATUS_MATCH, 3);
          bench::send_key(320 + i, tail_keys[i], 0, STATUS_MATCH, (i + round) % 4);
        end
      quiet_check();
      bench::memory_defaults();
      for (int l = 320; l < 356; l++) begin
        bench::send_flush(l);
        claims[l].delete();
      end
      quiet_check();
    end
  endtask

  // A list is marked failed while a walk on it runs. The walk ends with error 1 when it next needs host
  // data, whether it is waiting for a read at that point or later reaches a block that it must read again.
  task automatic failed_during_walk();
    bench::memory_defaults();

    // Waiting for the read-ahead of the second block
    for (int round = 0; round < 4; round++) begin
      int list;
      block_t head, next;
      key_t head_key, next_key;
      list = 360 + round;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      head_key = made_keys[round];
      next = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      next_key = made_keys[3 - round];
      bench::send_setup(list, head, 4'hf);
      bench::send_append(list, next, 4'hf);
      quiet_check();
      memory.write_errors_for[head] = 1;
      memory.write_latency_of[head] = 150 + 40 * round;
      memory.read_latency_of[next] = 700;
      bench::send_key(list, head_key, 0, STATUS_MATCH, round);
      bench::send_key(list, next_key, 0, STATUS_ERROR, ERROR_FAILED);
      quiet_check();
      bench::send_key(list, next_key, 0, STATUS_ERROR, ERROR_FAILED);
      quiet_check();
      bench::memory_defaults();
    end

    // Walking a long cached stretch towards an old tail that an append has left stale
    for (int round = 0; round < 4; round++) begin
      int list;
      int tail_reads;
      block_t head, tail, added;
      key_t added_key;
      list = 364 + round;
      bench::build_list(list, 60);
      bench::send_key(list, bench::miss_key());
      quiet_check();
      head = model.lists[list].blocks[0];
      tail = model.lists[list].blocks[59];
      added = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      added_key = made_keys[2];
      bench::send_append(list, added, 4'hf);
      quiet_check();
      memory.write_errors_for[head] = 1;
      memory.write_latency_of[head] = 20 + 20 * round;
      tail_reads = memory.times_read(tail);
      bench::send_key(list, bench::take_claim(list, 0), 0, STATUS_MATCH);
      bench::send_key(list, added_key, 0, STATUS_ERROR, ERROR_FAILED);
      quiet_check();
      // In the early rounds the failure lands well before the walk reaches the old tail.
      if (round < 2 && memory.times_read(tail) != tail_reads)
        bench::fail($sformatf("list %0d: block %h read again after its list was marked failed", list, tail));
      bench::memory_defaults();
    end
  endtask

  // A read waits for room in the request crossing when a write of its block's link word is accepted,
  // after the check made when the read was picked. Nine filler reads fill the crossing and the address
  // register behind the stalled channel. The block has address bit 19 set in the first rounds.
  task automatic stalled_read_hazard();
    bench::memory_defaults();
    for (int round = 0; round < 4; round++) begin
      int list;
      int first;
      block_t head, tail, added;
      key_t head_key, added_key;
      list = 370 + round;
      first = 380 + 9 * round;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      head_key = made_keys[round];
      if (round < 2) bench::prefer_address_bit(19);
      tail = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      bench::send_setup(list, head, 4'hf);
      bench::send_append(list, tail, 4'hf);
      memory.read_errors_for[tail] = 1;
      bench::send_key(list, bench::miss_key(), 0, STATUS_ERROR, ERROR_READ);
      for (int l = first; l < first + 9; l++) bench::build_list(l, 1);
      quiet_check();

      memory.ar_ready_percent = 0;
      for (int l = first; l < first + 9; l++) bench::send_key(l, bench::take_claim(l, 0), 0, STATUS_MATCH);
      wait_sent();
      cycles(60);
      bench::send_key(list, head_key, 0, STATUS_MATCH, round);
      added = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      added_key = made_keys[1];
      memory.write_latency_of[tail] = 600;
      bench::send_append(list, added, 4'hf, 20);
      cycles(150);
      memory.ar_ready_percent = 100;
      bench::send_key(list, added_key, 0, STATUS_MATCH, 1);
      quiet_check();
      bench::memory_defaults();
    end
  endtask

  // Link-word writes queue behind a stalled write address channel, and the last of them rewrites a block
  // whose read-ahead is still out. When the channel opens, that write must still wait for the read. Each
  // round adds thirteen writes, so over 32 rounds the held write takes every row of the write table.
  task automatic held_write_queue();
    bench::memory_defaults();
    for (int pad = 0; pad < 32; pad++) begin
      bench::build_list(pad, 4);
      bench::send_key(pad, bench::miss_key());
    end
    quiet_check();
    for (int round = 0; round < 32; round++) begin
      int list;
      block_t head, tail, added;
      key_t head_key;
      list = 440 + round;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      head_key = made_keys[round % 4];
      tail = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      bench::send_setup(list, head, 4'hf);
      bench::send_append(list, tail, 4'hf);
      quiet_check();

      // Ten writes fill the crossing and the request register. Three consumes per block leave every pad
      // block with an entry, so each consume writes its link word.
      memory.aw_ready_percent = 0;
      memory.read_latency_of[tail] = 150;
      for (int i = 0; i < 10; i++) bench::send_key(round, bench::take_claim(round, i / 3), 0, STATUS_MATCH);
      wait_list_done(round);
      bench::send_key(list, head_key, 0, STATUS_MATCH, round % 4);
      wait_read_issued(tail);
      added = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      bench::send_append(list, added, 4'hf);
      cycles(30);
      memory.aw_ready_percent = 100;
      quiet_check();
      bench::memory_defaults();
    end
  endtask

  // Every read tag in use at once: twenty-eight read-aheads held at the host, each issued after its own
  // head read, and four head reads behind them. The lists have their top four bits set, and the two
  // rounds give each row of the read table every low list bit both ways. A block filled under a wrong
  // list would be read a second time.
  // Twenty-eight read-aheads held at the host fill the rows that read-ahead may take, and four walks then
  // take the last four rows with their own reads. In the first round these are head reads. In the second
  // each walk reads its cached head and then its uncached second block, so the four rows hold reads with a
  // predecessor, which the fill must link behind the head. Every block is read once over both passes of
  // walks.
  task automatic read_table_rows();
    for (int round = 0; round < 2; round++) begin
      int lists [32];
      block_t heads [32];
      block_t tails [28];
      block_t seconds [32];
      int second_tags [32];
      core_reset(4, 0);
      bench::memory_defaults();
      memory.read_latency_min = 8;
      memory.read_latency_max = 8;
      for (int r = 0; r < 32; r++) begin
        lists[r] = round == 0 ? 511 - r : 480 + r;
        heads[r] = bench::write_block(lists[r], 4'hf, STYLE_UNIQUE);
        bench::add_claims(lists[r], heads[r], 4'hf);
        bench::send_setup(lists[r], heads[r], 4'hf);
        if (r < 28) begin
          tails[r] = bench::write_block(lists[r], 4'hf, STYLE_UNIQUE);
          bench::add_claims(lists[r], tails[r], 4'hf);
          bench::send_append(lists[r], tails[r], 4'hf);
          memory.read_latency_of[tails[r]] = 1600;
        end else if (round == 0) begin
          memory.read_latency_of[heads[r]] = 400;
        end else begin
          seconds[r] = bench::write_block(lists[r], 4'hf, STYLE_UNIQUE);
          bench::add_claims(lists[r], seconds[r], 4'hf);
          bench::send_append(lists[r], seconds[r], 4'hf);
          memory.read_latency_of[seconds[r]] = 400;
        end
      end
      quiet_check();
      memory.reads_of.delete();

      // Rows 0 to 27 by read-ahead
      for (int r = 0; r < 28; r++) begin
        bench::send_key(lists[r], bench::take_claim(lists[r], 0), 0, STATUS_MATCH);
        wait_read_issued(tails[r]);
      end

      // Rows 28 to 31 by own reads, one list at a time in the second round
      for (int r = 28; r < 32; r++) begin
        bench::send_key(lists[r], bench::take_claim(lists[r], round), 0, STATUS_MATCH);
        if (round == 1) begin
          wait_read_issued(seconds[r]);
          second_tags[r] = memory.read_tag(seconds[r]);
        end
      end
      for (int r = 28; r < 32; r++) wait_read_issued(round == 0 ? heads[r] : seconds[r]);
      if (memory.reads.size() != 32)
        bench::fail($sformatf("%0d reads outstanding, expected every read tag in use", memory.reads.size()));
      quiet_check();

      for (int r = 0; r < 32; r++)
        bench::send_key(lists[r], bench::take_claim(lists[r], r < 28 ? 1 : round), 0, STATUS_MATCH);
      quiet_check();
      for (int r = 0; r < 32; r++) begin
        if (memory.times_read(heads[r]) != 1)
          bench::fail($sformatf("list %0d: head %h read %0d times", lists[r], heads[r], memory.times_read(heads[r])));
        if (r < 28 && memory.times_read(tails[r]) != 1)
          bench::fail($sformatf("list %0d: block %h read %0d times", lists[r], tails[r],
                                memory.times_read(tails[r])));
        if (r >= 28 && round == 1 && memory.times_read(seconds[r]) != 1)
          bench::fail($sformatf("list %0d: second block %h read %0d times after an own read in tag %0d", lists[r],
                                seconds[r], memory.times_read(seconds[r]), second_tags[r]));
      end
      bench::memory_defaults();
    end
  endtask

  // A read-ahead meets an outstanding read of its block in every read tag. Each block is read ahead for one
  // list and held at the host, that list is flushed, and the block is appended behind a fresh head on
  // another list. The fill of the fresh head chases the block while the old read is still out, so the
  // chase must find that read and issue none of its own. Read-aheads leave four tags free, so the block
  // in tag 27 is chased after the block in tag 0 has returned.
  task automatic hold_read_ahead(int list, output block_t block);
    block_t head;
    key_t   head_key;
    head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
    head_key = made_keys[0];
    block = bench::write_block(list, 4'hf, STYLE_UNIQUE);
    memory.read_latency_of[block] = 1000000;
    bench::send_setup(list, head, 4'hf);
    bench::send_append(list, block, 4'hf);
    bench::send_key(list, head_key, 0, STATUS_MATCH, 0);
    wait_read_issued(block);
  endtask

  task automatic chase_held(int list, block_t block, output key_t key);
    block_t head;
    key_t   head_key;
    block_t reused;
    head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
    head_key = made_keys[0];
    bench::prefer_block(block);
    reused = bench::write_block(list, 4'hf, STYLE_UNIQUE);
    key = made_keys[1];
    if (reused != block) bench::fail($sformatf("block %h was not reused", block));
    bench::send_setup(list, head, 4'hf);
    bench::send_append(list, block, 4'hf);
    bench::send_key(list, head_key, 0, STATUS_MATCH, 0);
    wait_list_done(list);
  endtask

  task automatic chase_meets_read();
    block_t held [28];
    key_t   reused_keys [28];
    int     tags [$];
    core_reset(4, 0);
    bench::memory_defaults();
    memory.read_latency_min = 8;
    memory.read_latency_max = 8;

    // Flushed blocks with reads still out go to the back of the pool, so that no other block reuses them.
    for (int r = 0; r < 27; r++) hold_read_ahead(128 + r, held[r]);
    for (int r = 0; r < 27; r++) bench::send_flush(128 + r);
    for (int r = 0; r < 27; r++) wait_list_done(128 + r);
    for (int r = 0; r < 27; r++) begin
      tags.push_back(memory.read_tag(held[r]));
      bench::defer_block(held[r]);
    end
    for (int r = 0; r < 27; r++) chase_held(160 + r, held[r], reused_keys[r]);

    hold_read_ahead(155, held[27]);
    bench::send_flush(155);
    wait_list_done(155);
    tags.push_back(memory.read_tag(held[27]));
    bench::defer_block(held[27]);
    memory.release_read(held[0], 1);
    while (memory.read_pending(held[0])) @(posedge aclk);
    cycles(40);
    chase_held(187, held[27], reused_keys[27]);
    $display("chases met held reads in tags %p", tags);

    // Every old read comes back stale and is dropped, and each block is read again when a walk needs it.
    memory.read_latency_of.delete();
    foreach (held[r]) memory.release_read(held[r], 1);
    for (int r = 0; r < 28; r++) bench::send_key(r < 27 ? 160 + r : 187, reused_keys[r], 0, STATUS_MATCH, 1);
    quiet_check();
    bench::memory_defaults();
  endtask

  // A read-ahead chased behind a fill waits in its register while every read tag is taken, and the walk
  // that steps onto the fill asks for the same block itself. That read is filled behind the chase's
  // predecessor while the chase still waits, so the chase must be dropped. Walks that join held reads then
  // keep the search busy while five tags come free, so that a chase kept past the fill would now be given
  // a tag and read the cached block a second time.
  task automatic chase_behind_full_table();
    block_t held [28];
    block_t heads [47];
    block_t walk_head, next;
    int     due;
    int     next_reads;
    core_reset(4, 0);
    bench::memory_defaults();
    memory.in_order = 1;
    memory.read_latency_min = 8;
    memory.read_latency_max = 8;

    // Twenty-eight read-aheads held at the host, five of them on flushed lists
    for (int r = 0; r < 28; r++) hold_read_ahead(r, held[r]);
    for (int r = 2; r < 7; r++) bench::send_flush(r);
    for (int r = 2; r < 7; r++) wait_list_done(r);
    for (int r = 2; r < 7; r++) bench::defer_block(held[r]);

    walk_head = bench::write_block(40, 4'hf, STYLE_UNIQUE);
    next = bench::write_block(40, 4'hf, STYLE_UNIQUE);
    next_reads = memory.times_read(next);
    memory.read_latency_of[walk_head] = 1000000;
    bench::send_setup(40, walk_head, 4'hf);
    bench::send_append(40, next, 4'hf);
    for (int l = 41; l < 47; l++) begin
      heads[l] = bench::write_block(l, 4'hf, STYLE_UNIQUE);
      memory.read_latency_of[heads[l]] = 1000000;
      bench::send_setup(l, heads[l], 4'hf);
    end
    for (int l = 40; l < 47; l++) wait_list_done(l);

    // Head reads on the last four tags
    for (int l = 40; l < 44; l++) bench::send_key(l, bench::miss_key(), 0, STATUS_NO_MATCH);
    wait_read_issued(walk_head);
    for (int l = 41; l < 44; l++) wait_read_issued(heads[l]);
    if (memory.reads.size() != 32)
      bench::fail($sformatf("%0d reads outstanding, expected every read tag in use", memory.reads.size()));

    // Two walks waiting for a tag, in the search and in the request register
    bench::send_key(44, bench::miss_key(), 0, STATUS_NO_MATCH);
    cycles(30);
    bench::send_key(45, bench::miss_key(), 0, STATUS_NO_MATCH);
    cycles(30);

    // The fill of the walk's head chases the next block, and the walk then asks for it behind them.
    memory.release_read(walk_head, 1);
    while (memory.read_pending(walk_head)) @(posedge aclk);
    cycles(40);
    bench::send_key(46, bench::miss_key(), 0, STATUS_NO_MATCH);
    cycles(30);
    for (int l = 7; l < 16; l++) bench::send_key(l, bench::miss_key(), 0, STATUS_NO_MATCH);
    wait_sent();
    cycles(60);

    // One tag for each waiting walk in turn, the second for the walk's read of the next block
    memory.release_read(held[0], 1);
    wait_read_issued(heads[45]);
    memory.release_read(held[1], 1);
    wait_read_issued(next);
    foreach (memory.reads[i]) if (memory.reads[i].block == next) due = int'(memory.reads[i].due - memory.cycle);
    for (int r = 2; r < 7; r++) memory.release_read(held[r], due + 1);
    cycles(200);
    if (memory.times_read(next) != next_reads + 1)
      bench::fail($sformatf("block %h read %0d times behind a chased read-ahead", next,
                            memory.times_read(next) - next_reads));

    memory.read_latency_of.delete();
    foreach (held[r]) memory.release_read(held[r], 1);
    for (int l = 41; l < 47; l++) memory.release_read(heads[l], 1);
    quiet_check();
    bench::memory_defaults();
  endtask

  // A walk's own read waits in the decision while every tag is taken, and the read-ahead register, idle by
  // then, still holds the block of the last read-ahead, whose read is held at the host. The walk's key matches
  // an entry of that block and none of its own head. Once a tag comes free, the walk must read its own head,
  // once, and end with no match.
  task automatic own_read_without_tag();
    block_t held [28];
    key_t   held_key;
    block_t heads [47];
    core_reset(4, 0);
    bench::memory_defaults();
    memory.read_latency_min = 8;
    memory.read_latency_max = 8;
    memory.reads_of.delete();

    // Twenty-eight read-aheads and four head reads held at the host
    for (int r = 0; r < 28; r++) hold_read_ahead(r, held[r]);
    held_key = made_keys[1];
    for (int l = 40; l < 44; l++) begin
      heads[l] = bench::write_block(l, 4'hf, STYLE_UNIQUE);
      memory.read_latency_of[heads[l]] = 1000000;
      bench::send_setup(l, heads[l], 4'hf);
    end
    heads[46] = bench::write_block(46, 4'hf, STYLE_UNIQUE);
    bench::send_setup(46, heads[46], 4'hf);
    for (int l = 40; l < 44; l++) wait_list_done(l);
    wait_list_done(46);
    for (int l = 40; l < 44; l++) bench::send_key(l, bench::miss_key(), 0, STATUS_NO_MATCH);
    for (int l = 40; l < 44; l++) wait_read_issued(heads[l]);
    if (memory.reads.size() != 32)
      bench::fail($sformatf("%0d reads outstanding, expected every read tag in use", memory.reads.size()));

    // The walk waits for a tag, and the fill of the head on list 40 frees one.
    bench::send_key(46, held_key, 0, STATUS_NO_MATCH);
    cycles(60);
    memory.release_read(heads[40], 1);
    wait_read_issued(heads[46], 400);

    memory.read_latency_of.delete();
    foreach (held[r]) memory.release_read(held[r], 1);
    for (int l = 41; l < 44; l++) memory.release_read(heads[l], 1);
    quiet_check();
    if (memory.times_read(heads[46]) != 1)
      bench::fail($sformatf("head %h of the walk that waited for a tag read %0d times", heads[46],
                            memory.times_read(heads[46])));
    if (memory.times_read(held[27]) != 1)
      bench::fail($sformatf("held block %h read %0d times", held[27], memory.times_read(held[27])));
    bench::memory_defaults();
  endtask

  // As in chase_behind_full_table, a chase waits in its register while every tag is taken, and the walk that
  // steps onto the chase's predecessor reads the chased block itself. Here that read is held as well. Three
  // walks then wait for a tag, each freed by the fill of a held read-ahead, and eight walks that join held
  // read-aheads keep the search busy after the last of them, while four read-aheads of flushed lists are
  // dropped. That leaves 27 tags in use after the fill, so that a chase that got past it would be given one. The
  // walk's read is released a swept number of aclk cycles after the others, so that its fill falls before the
  // search is free (offsets 13 and 14), in the cycle in which the chase is picked (15), or after the chase
  // has found the read in the table (16 and 17). The block must be read once in every case.
  task automatic chase_picked_at_fill();
    for (int offset = 13; offset < 18; offset++) begin
      block_t held [28];
      block_t heads [49];
      block_t walk_head, next;
      int next_reads;
      core_reset(4, 0);
      bench::memory_defaults();
      memory.in_order = 1;
      memory.read_latency_min = 8;
      memory.read_latency_max = 8;

      // Twenty-eight read-aheads held, those of lists 3 to 6 on flushed lists
      for (int r = 0; r < 28; r++) hold_read_ahead(r, held[r]);
      for (int r = 3; r < 7; r++) bench::send_flush(r);
      for (int r = 3; r < 7; r++) wait_list_done(r);
      for (int r = 3; r < 7; r++) bench::defer_block(held[r]);

      walk_head = bench::write_block(40, 4'hf, STYLE_UNIQUE);
      next = bench::write_block(40, 4'hf, STYLE_UNIQUE);
      next_reads = memory.times_read(next);
      memory.read_latency_of[walk_head] = 1000000;
      memory.read_latency_of[next] = 1000000;
      bench::send_setup(40, walk_head, 4'hf);
      bench::send_append(40, next, 4'hf);
      for (int l = 41; l < 49; l++) begin
        heads[l] = bench::write_block(l, 4'hf, STYLE_UNIQUE);
        memory.read_latency_of[heads[l]] = 1000000;
        bench::send_setup(l, heads[l], 4'hf);
      end
      for (int l = 40; l < 49; l++) wait_list_done(l);

      // Head reads on the last four tags, and two walks waiting for a tag
      for (int l = 40; l < 44; l++) bench::send_key(l, bench::miss_key(), 0, STATUS_NO_MATCH);
      wait_read_issued(walk_head);
      for (int l = 41; l < 44; l++) wait_read_issued(heads[l]);
      bench::send_key(44, bench::miss_key(), 0, STATUS_NO_MATCH);
      cycles(30);
      bench::send_key(45, bench::miss_key(), 0, STATUS_NO_MATCH);
      cycles(30);

      // The fill of the walk's head chases the next block, and the walk then asks for it behind them.
      memory.release_read(walk_head, 1);
      while (memory.read_pending(walk_head)) @(posedge aclk);
      cycles(40);

      // Walks that wait for a tag, then walks that join, queued behind the walk's read. Ingress gives each walk
      // the lowest free context and the read engine takes the lowest missing one first, so the waiting walks
      // must be sent first, and only after list 41 has freed a context below the others.
      memory.release_read(heads[41], 1);
      wait_read_issued(heads[45]);
      wait_list_done(41);
      for (int l = 46; l < 49; l++) bench::send_key(l, bench::miss_key(), 0, STATUS_NO_MATCH);
      for (int l = 7; l < 15; l++) bench::send_key(l, bench::miss_key(), 0, STATUS_NO_MATCH);
      wait_sent();
      cycles(60);
      memory.release_read(heads[42], 1);
      wait_read_issued(next);

      // Three fills and four drops from an aclk edge in phase, then the next block
      aclk_in_phase();
      for (int r = 0; r < 7; r++) memory.release_read(held[r], 16);
      memory.release_read(next, 16 + offset);
      cycles(200);
      if (memory.times_read(next) != next_reads + 1)
        bench::fail($sformatf("block %h read %0d times behind a chase picked near its fill, offset %0d", next,
                              memory.times_read(next) - next_reads, offset));

      memory.read_latency_of.delete();
      foreach (held[r]) memory.release_read(held[r], 1);
      for (int l = 43; l < 49; l++) memory.release_read(heads[l], 1);
      memory.release_read(next, 1);
      quiet_check();
    end
    bench::memory_defaults();
  endtask

  // An append rewrites the link word of a tail whose read-ahead waits behind ten reads at a stalled read
  // address channel. The append is sent a swept number of cycles after the channel opens, so that the unlink
  // unit takes its write around the cycle in which the tail's read is picked as the next request. The
  // read must wait for the write's response, which is held long enough to show an overlap.
  task automatic accept_on_first_check();
    bit read_first [int];
    int first_read;
    bench::memory_defaults();
    memory.in_order = 1;
    memory.read_latency_min = 8;
    memory.read_latency_max = 8;
    memory.write_latency_min = 4;
    memory.write_latency_max = 4;
    for (int round = 8; round < 15; round++) begin
      int list;
      int tail_reads;
      int writes;
      block_t head, tail;
      key_t head_key;
      list = 60 + round;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      head_key = made_keys[0];
      tail = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      bench::send_setup(list, head, 4'hf);
      bench::send_append(list, tail, 4'hf);
      for (int f = 0; f < 10; f++)
        bench::send_setup(100 + f, bench::write_block(100 + f, 4'hf, STYLE_UNIQUE), 4'hf);
      quiet_check();

      // Tail chased behind ten stalled reads
      memory.read_latency_of[head] = 60;
      bench::send_key(list, head_key, 0, STATUS_MATCH, 0);
      wait_read_issued(head);
      memory.ar_ready_percent = 0;
      for (int f = 0; f < 10; f++) bench::send_key(100 + f, bench::miss_key(), 0, STATUS_NO_MATCH);
      wait_list_done(list);
      cycles(20);

      // The channel opens eight aclk cycles after an edge in phase, nine clk cycles later in the same phase.
      memory.write_latency_of[tail] = 150;
      tail_reads = memory.times_read(tail);
      writes = memory.writes_issued;
      aclk_in_phase();
      fork
        begin
          repeat (8) @(posedge aclk);
          #(0.05);
          memory.ar_ready_percent = 100;
        end
      join_none
      cycles(round);
      bench::send_append(list, bench::write_block(list, 4'hf, STYLE_UNIQUE), 4'hf);
      while (memory.writes_issued == writes) @(posedge clk);
      read_first[round] = memory.times_read(tail) != tail_reads;
      quiet_check();
      memory.read_latency_of.delete(head);
      memory.write_latency_of.delete(tail);
    end

    // From some cycle on, the write is taken as the read goes out and waits for the read instead. Either
    // way reads and writes of the block never overlap at the host.
    $display("append beside the tail's read: read first by append cycle %p", read_first);
    first_read = -1;
    foreach (read_first[round])
      if (read_first[round] && first_read < 0) first_read = round;
      else if (!read_first[round] && first_read >= 0)
        bench::fail($sformatf("the tail was read ahead of an append sent %0d cycles earlier, and not of this one",
                              round - first_read));
    if (first_read < 0 || !read_first.exists(first_read - 1))
      bench::fail("the appends did not straddle the cycle in which the tail's read is picked");
    bench::memory_defaults();
  endtask

  // A link-word write of a list fails around the cycle in which a walk on the list consumes in a cached
  // block whose successor is not cached, so that the walk's read-ahead and the failed mark reach the read
  // engine together. The first walk's fill of the middle block comes after that walk has ended, so it
  // chases nothing. The failed write is answered 16 aclk cycles after an aclk edge in phase, and the walk is
  // sent a swept number of clk cycles after that edge.
  task automatic fail_beside_read_ahead();
    bit read_ahead [int];
    int first_dropped;
    bench::memory_defaults();
    memory.in_order = 1;
    memory.read_latency_min = 8;
    memory.read_latency_max = 8;
    memory.write_latency_min = 4;
    memory.write_latency_max = 4;
    for (int round = 11; round < 20; round++) begin
      int list;
      int tail_reads;
      bit write_held;
      block_t head, middle, tail;
      key_t head_key, middle_key;
      list = 80 + round;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      head_key = made_keys[0];
      middle = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      middle_key = made_keys[1];
      tail = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      bench::send_setup(list, head, 4'hf);
      bench::send_append(list, middle, 4'hf);
      bench::send_append(list, tail, 4'hf);
      quiet_check();

      memory.read_latency_of[middle] = 40;
      memory.write_errors_for[head] = 1;
      memory.write_latency_of[head] = 1000000;
      bench::send_key(list, head_key, 0, STATUS_MATCH, 0);
      write_held = 0;
      while (!write_held) begin
        @(posedge clk);
        foreach (memory.responses[i]) if (memory.responses[i].block == head) write_held = 1;
      end
      while (memory.times_read(middle) == 0 || memory.read_pending(middle)) @(posedge clk);
      cycles(20);

      tail_reads = memory.times_read(tail);
      aclk_in_phase();
      memory.release_write(head, 16);
      cycles(round);
      bench::send_key(list, middle_key);
      wait_list_done(list);
      cycles(40);
      read_ahead[round] = memory.times_read(tail) != tail_reads;
      bench::send_flush(list);
      quiet_check();
      memory.write_latency_of.delete(head);
      memory.read_latency_of.delete(middle);
    end

    // Later rounds send the walk nearer to the mark. A read-ahead that has not reached the read table by then
    // is dropped, and a walk already marked starts none, so once one round reads nothing, no later round may.
    $display("failed mark beside a read-ahead: tail read by walk cycle %p", read_ahead);
    first_dropped = -1;
    foreach (read_ahead[round])
      if (!read_ahead[round] && first_dropped < 0) first_dropped = round;
      else if (read_ahead[round] && first_dropped >= 0)
        bench::fail($sformatf("list %0d: tail read ahead after the list was marked failed, walk cycle %0d",
                              80 + round, round));
    // The walk that meets the mark in its cycle B is sent two cycles after the first one that reads nothing.
    if (first_dropped < 0 || !read_ahead.exists(first_dropped - 1) || !read_ahead.exists(first_dropped + 2))
      bench::fail("the walks did not straddle the mark with a read-ahead that reached the read table");
    bench::memory_defaults();
  endtask

  // An append rewrites the link word of a tail whose read-ahead is held at the host. The read is released
  // at a fixed aclk edge and the append is sent a swept number of clk cycles later, so that the tail's fill
  // falls around the cycle in which the unlink unit takes the write. A fill before that cycle is linked with
  // next pointer zero and refreshed by the next walk, a fill in the cycle after it is linked and freed again,
  // and a later one is dropped. Either way the walk sent behind the append reads the old tail once more and
  // matches in the appended block. The fill one cycle after the write is taken comes with a return two
  // cycles before the append's acceptance, in round 23.
  task automatic append_beside_tail_fill();
    int write_after [int];
    int returned [int];
    int fewest;
    string counts;
    bench::memory_defaults();
    memory.in_order = 1;
    memory.read_latency_min = 8;
    memory.read_latency_max = 8;
    memory.write_latency_min = 4;
    memory.write_latency_max = 4;
    for (int round = 16; round < 29; round++) begin
      int list;
      int tag;
      int tail_reads;
      int writes;
      longint accepted;
      block_t head, tail, added;
      key_t head_key, added_key;
      list = 160 + round;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      head_key = made_keys[0];
      tail = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      bench::send_setup(list, head, 4'hf);
      bench::send_append(list, tail, 4'hf);
      quiet_check();

      // Tail chased behind the head's fill and held
      memory.read_latency_of[tail] = 1000000;
      bench::send_key(list, head_key, 0, STATUS_MATCH, 0);
      wait_read_issued(tail);
      wait_list_done(list);
      cycles(20);

      // Tail returned 16 aclk cycles after an edge in phase, append sent round clk cycles after it
      added = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      added_key = made_keys[1];
      tag = memory.read_tag(tail);
      tail_reads = memory.times_read(tail);
      writes = memory.writes_issued;
      aclk_in_phase();
      memory.release_read(tail, 16);
      memory.read_latency_of.delete(tail);
      cycles(round);
      bench::send_append(list, added, 4'hf);
      wait_accepted(accepted);
      bench::send_key(list, added_key, 0, STATUS_MATCH, 1);
      while (memory.writes_issued == writes) @(posedge clk);
      write_after[round] = int'(clk_cycle - accepted);
      while (memory.read_pending(tail)) @(posedge aclk);
      repeat (3) @(posedge aclk);
      returned[round] = int'(return_cycle[tag] - accepted);
      wait_list_done(list);
      if (memory.times_read(tail) != tail_reads + 1)
        bench::fail($sformatf("list %0d: old tail %h read %0d times after the append", list, tail,
                              memory.times_read(tail) - tail_reads));
      bench::send_flush(list);
      quiet_check();
    end

    // The write waits for the tail's read in the first rounds and goes out on its own in the last ones.
    fewest = write_after[16];
    foreach (write_after[round]) if (write_after[round] < fewest) fewest = write_after[round];
    counts = "";
    foreach (write_after[round])
      counts = {counts, $sformatf(" %0d:%0d", returned[round], write_after[round])};
    $display("append beside the tail's fill: return and write cycles after the append by round%s", counts);
    if (write_after[16] < fewest + 2 || write_after[17] < fewest + 2 || write_after[26] > fewest + 1
        || write_after[27] > fewest + 1 || write_after[28] > fewest + 1)
      bench::fail("the appends did not straddle the tail's return with the write held and then not");
    foreach (returned[round])
      if (returned[round] != 21 - round)
        bench::fail($sformatf("round %0d: the tail returned %0d cycles after the append, expected %0d", round,
                              returned[round], 21 - round));
    bench::memory_defaults();
  endtask

  // A walk moves on to its next block while the block's read-ahead is out, staged or waiting for the slot
  // port. Walks on eight lists with a cached head follow it, so that a head launch holds the fill off in the
  // cycle of the walk's cycle B (phase 0), or takes the cycle before it and cycle B falls in the fill's own
  // cycle (phase 1). The read is returned at a fixed aclk edge and the walk is sent a swept number of clk
  // cycles later, so that the earlier walks join the read while it is out and the later ones join the staged
  // row in their own cycle B. The block must be read once at every delay, and the walk must be woken and take
  // its receive once. Delay d gives a return 21 - d cycles after the walk's acceptance. The join compares
  // every row apart, so delays 19 to 22 are repeated with the read in tags 19 and 25, with read-aheads held
  // at the host in the tags below.
  task automatic join_beside_held_fill();
    int read_times [3][2][int];
    int returned [3][2][int];
    int tags [3];
    string counts;
    core_reset(4, 0);
    bench::memory_defaults();
    memory.in_order = 1;
    memory.read_latency_min = 8;
    memory.read_latency_max = 8;

    // Lists whose heads stay cached
    for (int l = 200; l < 208; l++) begin
      bench::send_setup(l, bench::write_block(l, 4'hf, STYLE_UNIQUE), 4'hf);
      bench::send_key(l, bench::miss_key(), 0, STATUS_NO_MATCH);
    end
    quiet_check();

    count_handles = 1;
    tags = '{0, 19, 25};
    for (int place = 0; place < 3; place++) begin
      block_t held [$];

      // Tags below the join's read
      for (int h = 0; h < tags[place]; h++) begin
        block_t block;
        hold_read_ahead(300 + h, block);
        held.push_back(block);
      end
      foreach (held[h]) wait_list_done(300 + h);

      for (int delay = place == 0 ? 15 : 19; delay < 23; delay++) begin
        for (int phase = 0; phase < 2; phase++) begin
          int list;
          int tag;
          int reads_before;
          block_t head, next;
          key_t head_key, next_key;
          list = 100 + 2 * delay + phase;
          head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
          head_key = made_keys[0];
          next = bench::write_block(list, 4'hf, STYLE_UNIQUE);
          next_key = made_keys[2];
          reads_before = memory.times_read(next);
          bench::send_setup(list, head, 4'hf);
          bench::send_append(list, next, 4'hf);

          // Next block read ahead behind the first walk and held
          memory.read_latency_of[next] = 1000000;
          bench::send_key(list, head_key, 0, STATUS_MATCH, 0);
          wait_read_issued(next);
          wait_list_done(list);
          cycles(20);

          // Read returned 16 aclk cycles after an edge in phase, walk sent delay clk cycles after it
          tag = memory.read_tag(next);
          if (tag != tags[place])
            bench::fail($sformatf("join beside a held fill: next block read in tag %0d, expected %0d", tag,
                                  tags[place]));
          aclk_in_phase();
          memory.release_read(next, 16);
          memory.read_latency_of.delete(next);
          cycles(delay);
          bench::send_key(list, next_key, 0, STATUS_MATCH, 2);
          for (int b = 0; b < 8; b++)
            bench::send_key(200 + b, bench::miss_key(), b == 0 ? 2 * phase : 0, STATUS_NO_MATCH);

          // A second read may reuse the tag, so the return is taken before one can be issued.
          while (memory.read_pending(next) && memory.times_read(next) == reads_before + 1) @(posedge aclk);
          repeat (3) @(posedge aclk);
          returned[place][phase][delay] = int'(return_cycle[tag] - last_accept_cycle[list]);
          wait_list_done(list);
          for (int l = 200; l < 208; l++) wait_list_done(l);
          read_times[place][phase][delay] = memory.times_read(next) - reads_before;

          // Receive taken once
          bench::send_key(list, next_key, 0, STATUS_NO_MATCH);
          wait_list_done(list);
          bench::check_handles($sformatf("join beside a held fill, tag %0d, phase %0d, delay %0d", tags[place],
                                         phase, delay));
          bench::send_flush(list);
          wait_list_done(list);
        end
      end

      // Held read-aheads dropped
      foreach (held[h]) bench::send_flush(300 + h);
      foreach (held[h]) wait_list_done(300 + h);
      memory.read_latency_of.delete();
      foreach (held[h]) memory.release_read(held[h], 1);
    end
    quiet_check();
    count_handles = 0;

    // Next block read once in every round, its return at a fixed count
    for (int place = 0; place < 3; place++) begin
      counts = "";
      for (int phase = 0; phase < 2; phase++) begin
        counts = {counts, $sformatf(", phase %0d:", phase)};
        foreach (read_times[place][phase][delay]) begin
          counts = {counts, $sformatf(" %0d:%0d", returned[place][phase][delay], read_times[place][phase][delay])};
          if (read_times[place][phase][delay] != 1)
            bench::fail($sformatf("tag %0d, phase %0d: next block read %0d times with the walk sent at delay %0d",
                                  tags[place], phase, read_times[place][phase][delay], delay));
          if (returned[place][phase][delay] != 21 - delay)
            bench::fail($sformatf(
                "tag %0d, phase %0d, delay %0d: next block returned %0d cycles after the walk, expected %0d",
                tags[place], phase, delay, returned[place][phase][delay], 21 - delay));
        end
      end
      $display("join beside a held fill: reads of the next block in tag %0d for delays %0d to 22%s", tags[place],
               place == 0 ? 15 : 19, counts);
    end
    bench::memory_defaults();
  endtask

  // A walk waits for the read-ahead of its next block while the first walk's write of the head's link word is
  // held at the host. The read is returned at a fixed aclk edge and the write's error response a swept number
  // of aclk cycles after that edge. The list is then marked failed before the block is staged, while it is
  // staged, which drops the fill at the slot port, or after the fill. The walk ends with error 1 in the first
  // two cases and matches in the block in the last. The three rounds that end failed before the first match
  // drop the fill at the port, and the walk must be woken there.
  task automatic fail_beside_staged_fill();
    bit ended_failed [int];
    int first_matched;
    string counts;
    core_reset(4, 0);
    bench::memory_defaults();
    memory.in_order = 1;
    memory.read_latency_min = 8;
    memory.read_latency_max = 8;
    for (int delay = 14; delay < 23; delay++) begin
      int list;
      int failed_before;
      bit write_held;
      block_t head, next;
      key_t head_key, next_key;
      list = 100 + delay;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      head_key = made_keys[0];
      next = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      next_key = made_keys[1];
      bench::send_setup(list, head, 4'hf);
      bench::send_append(list, next, 4'hf);
      wait_list_done(list);

      // Head's link-word write and the next block's read-ahead, both held
      memory.read_latency_of[next] = 1000000;
      memory.write_errors_for[head] = 1;
      memory.write_latency_of[head] = 1000000;
      bench::send_key(list, head_key, 0, STATUS_MATCH, 0);
      wait_read_issued(next);
      write_held = 0;
      while (!write_held) begin
        @(posedge clk);
        foreach (memory.responses[i]) if (memory.responses[i].block == head) write_held = 1;
      end
      wait_list_done(list);
      bench::send_key(list, next_key);
      wait_sent();
      cycles(40);

      // Read returned 16 aclk cycles after an edge in phase, error response delay aclk cycles after it
      failed_before = model.choices[CHOICE_FAILED];
      aclk_in_phase();
      memory.release_read(next, 16);
      memory.release_write(head, delay);
      wait_list_done(list);
      ended_failed[delay] = model.choices[CHOICE_FAILED] != failed_before;
      memory.read_latency_of.delete(next);
      memory.write_latency_of.delete(head);
      bench::send_flush(list);
      wait_list_done(list);
    end
    quiet_check();

    // The walks end failed up to some delay and match from the next one on, with three rounds before it.
    first_matched = -1;
    counts = "";
    foreach (ended_failed[delay]) begin
      counts = {counts, ended_failed[delay] ? " 1" : " 0"};
      if (!ended_failed[delay] && first_matched < 0) first_matched = delay;
      else if (ended_failed[delay] && first_matched >= 0)
        bench::fail($sformatf("list %0d: walk ended failed at delay %0d, after a match at delay %0d", 100 + delay,
                              delay, first_matched));
    end
    if (first_matched < 17 || first_matched > 21)
      bench::fail($sformatf("first walk that matched beside the failed mark at delay %0d, expected 17 to 21",
                            first_matched));
    $display("fail beside a staged fill: walks ended failed for delays 14 to 22:%s", counts);
    bench::memory_defaults();
  endtask

  task automatic test_axi();
    bench::memory_rough();

    // Head read error
    for (int round = 0; round < 6; round++) begin
      int list;
      block_t head;
      list = 220 + round;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      memory.read_errors_for[head] = 1;
      bench::send_setup(list, head, 4'hf);
      bench::send_key(list, made_keys[0], 0, STATUS_ERROR, ERROR_READ);
      bench::send_key(list, made_keys[0], 0, STATUS_MATCH, 0);
      quiet_check();
    end

    // Second block read error, met by a read-ahead or by the walk itself
    for (int round = 0; round < 8; round++) begin
      int list;
      block_t second;
      list = 230 + round;
      bench::build_list(list, 1, 4'hf, STYLE_UNIQUE, 0);
      second = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      memory.read_errors_for[second] = 1 + round % 2;
      bench::send_append(list, second, 4'hf);
      bench::send_key(list, made_keys[3]);
      bench::send_key(list, made_keys[2]);
      bench::send_key(list, made_keys[3]);
      bench::send_key(list, made_keys[1]);
      quiet_check();
    end

    // Write error marks the list failed until its next set-up
    for (int round = 0; round < 6; round++) begin
      int list;
      block_t head;
      list = 240 + round;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      bench::send_setup(list, head, 4'hf);
      bench::send_key(list, made_keys[1], 0, STATUS_MATCH, 1);
      quiet_check();
      memory.write_errors_for[head] = 1;
      bench::send_key(list, made_keys[2], 0, STATUS_MATCH, 2);
      quiet_check();
      cycles(200);
      bench::send_key(list, made_keys[3], 0, STATUS_ERROR, ERROR_FAILED);
      bench::send_append(list, bench::write_block(list, 4'hf, STYLE_UNIQUE), 4'hf, 0, STATUS_ERROR, ERROR_FAILED);
      if (round % 2 == 0) begin
        bench::send_flush(list);
        bench::send_key(list, made_keys[3], 0, STATUS_ERROR, -1);
      end
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      bench::send_setup(list, head, 4'hf);
      bench::send_key(list, made_keys[0], 0, STATUS_MATCH, 0);
      quiet_check();
    end

    // A read-ahead of the tail waits at the port while an append rewrites the tail's link word.
    bench::memory_defaults();
    for (int round = 0; round < 4; round++) begin
      int list;
      int taken;
      block_t head, tail, added;
      key_t head_key;
      list = 250 + round;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      head_key = made_keys[round];
      tail = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      bench::send_setup(list, head, 4'hf);
      bench::send_append(list, tail, 4'hf);
      quiet_check();
      taken = memory.reads_done + memory.reads.size();
      bench::send_key(list, head_key, 0, STATUS_MATCH, round);
      added = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      bench::send_append(list, added, 4'hf);
      while (memory.reads_done + memory.reads.size() == taken) @(posedge aclk);
      memory.ar_ready_percent = 0;
      cycles(100 + 50 * round);
      memory.ar_ready_percent = 100;
      bench::send_key(list, made_keys[2]);
      quiet_check();
    end
    bench::memory_rough();

    // Random traffic with errors on both channels
    memory.read_error_permille = 30;
    memory.write_error_permille = 15;
    for (int chunk = 0; chunk < 6; chunk++) begin
      random_traffic(500, 256, 32);
      quiet_check();
    end
    memory.read_error_permille = 0;
    memory.write_error_permille = 0;
    $display("AXI: %0d reads, %0d returned ahead of older ones, %0d interleaved, %0d read errors, %0d write errors",
             memory.reads_done, memory.reordered, memory.interleaved, memory.read_errors, memory.write_errors);
    if (memory.reordered == 0 || memory.read_errors == 0 || memory.write_errors == 0)
      bench::fail("the AXI run saw no reordering or no errors");

    read_address_stall();
    slow_read_ahead();
    failed_during_walk();
    stalled_read_hazard();
    held_write_queue();
    read_table_rows();
    chase_meets_read();
    chase_behind_full_table();
    own_read_without_tag();
    chase_picked_at_fill();
    accept_on_first_check();
    fail_beside_read_ahead();
    append_beside_tail_fill();
    join_beside_held_fill();
    fail_beside_staged_fill();
    failed_flag_sweep();
  endtask

  // BACK-PRESSURE
  // With the completion queue full, walks that end wait for record room on contexts 0 to 13, and a walk
  // on context 14 follows a list whose blocks come in by read-ahead. Every fill wakes it with the
  // round-robin pointer on context 15, so its launch takes the slot from the plain pick below the pointer.
  task automatic woken_walk_without_room();
    block_t blocks[$];
    for (int l = 300; l < 322; l++) begin
      bench::build_list(l, 1, 4'hf, STYLE_UNIQUE, 0);
      bench::send_key(l, bench::miss_key());
    end
    for (int b = 0; b < 6; b++) begin
      block_t block;
      block = bench::write_block(330, 4'hf, STYLE_UNIQUE);
      if (b == 0) bench::send_setup(330, block, 4'hf);
      else bench::send_append(330, block, 4'hf);
      memory.read_latency_of[block] = 40;
      blocks.push_back(block);
    end
    quiet_check();

    // Eight completions fill the queue, then fourteen walks take contexts 0 to 13 and wait.
    cpl_ready_percent = 0;
    for (int l = 300; l < 308; l++) bench::send_key(l, bench::miss_key());
    wait_sent();
    cycles(40);
    for (int l = 308; l < 322; l++) bench::send_key(l, bench::miss_key());
    wait_sent();
    cycles(40);
    bench::send_key(330, bench::miss_key());
    wait_sent();
    cycles(600);

    // The walk waits for each read-ahead and steps onto its fill, so no block is read twice.
    foreach (blocks[i])
      if (memory.times_read(blocks[i]) != 1)
        bench::fail($sformatf("block %0d of the woken walk's list read %0d times with the completion queue full",
                              i, memory.times_read(blocks[i])));
    cpl_ready_percent = 100;
    quiet_check();
    foreach (blocks[i]) memory.read_latency_of.delete(blocks[i]);
  endtask

  task automatic test_backpressure();
    woken_walk_without_room();
    bench::memory_rough();
    arr_gap_percent = 30;
    cpl_ready_percent = 50;
    cpl_stall_permille = 3;
    // A stall fills the park store within a few hundred cycles, and a longer one only holds it full.
    cpl_stall_min = 100;
    cpl_stall_max = 600;
    for (int chunk = 0; chunk < 5; chunk++) begin
      random_traffic(500, 0, 24, 12);
      quiet_check();
    end
    cpl_stall_permille = 0;
    cpl_ready_percent = 0;
    for (int l = 0; l < 24; l++) if (!sw_enabled[l]) bench::build_list(l, 2, 4'hf, STYLE_RANDOM, 0);
    random_traffic(200, 0, 24, 200);
    // The port stops taking items about 50 cycles in.
    cycles(1000);
    if (arr_ready !== 1'b0) bench::fail("arr_ready high after 1000 cycles with cpl_ready low");
    cpl_ready_percent = 100;
    arr_gap_percent = 0;
    quiet_check();
  endtask

  // RESET RUNS
  task automatic traffic_with_resets(int count, int kind, int gaps_min, int gaps_max);
    for (int r = 0; r < count; r++) begin
      int length;
      background_on = 1;
      fork
        begin
          background_running++;
          while (background_on) begin
            random_traffic(1, 0, 20, 8);
            @(posedge clk);
          end
          background_running--;
        end
      join_none
      cycles($urandom_range(gaps_max, gaps_min));
      length = percent() < 50 ? 4 : $urandom_range(40, 5);
      case (kind < 0 ? $urandom_range(2, 0) : kind)
        0: core_reset(length);
        1: host_reset(length);
        default: both_reset(length, percent() < 50 ? 4 : $urandom_range(40, 5), bench::reset_skew());
      endcase
      cycles($urandom_range(400, 50));
      stop_background();
      wait_sent();
      for (int l = 0; l < 20; l++) if (sw_enabled[l] || percent() < 50) bench::send_key(l, bench::miss_key());
      quiet_check();

      // Software sets up again the lists that came back failed.
      for (int l = 0; l < 20; l++)
        if (model.lists[l].failed) begin
          block_t block;
          block = bench::write_block(l, 4'hf, STYLE_RANDOM);
          bench::send_setup(l, block, 4'hf);
        end
      quiet_check();
    end
  endtask

  // Host resets with one link-word write outstanding on each list of odd parity, 32 lists at a time.
  task automatic failed_flag_host_sweep();
    bench::memory_defaults();
    for (int batch = 0; batch < 8; batch++) begin
      key_t kept [64];
      key_t first_keys [64];
      int base;
      int waited;
      base = 64 * batch;
      for (int i = 0; i < 64; i++) begin
        block_t head;
        bit odd;
        odd = $countones(base + i) % 2 == 1;
        head = bench::write_block(base + i, 4'hf, STYLE_UNIQUE);
        kept[i] = made_keys[1];
        if (odd) memory.write_latency_of[head] = 1000000;
        bench::send_setup(base + i, head, 4'hf);
        first_keys[i] = made_keys[0];
      end
      quiet_check();

      // Done completions would wait behind the held writes, so only arrivals go in now.
      for (int i = 0; i < 64; i++)
        if ($countones(base + i) % 2 == 1) bench::send_key(base + i, first_keys[i], 0, STATUS_MATCH, 0);
      wait_sent();
      waited = 0;
      while (memory.writes_outstanding() < 32 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (memory.writes_outstanding() != 32)
        bench::fail($sformatf("%0d link-word writes outstanding before the host reset, expected 32",
                              memory.writes_outstanding()));
      host_reset(4);
      memory.write_latency_of.delete();
      cycles(300);

      for (int i = 0; i < 64; i++)
        if ($countones(base + i) % 2 == 1) bench::send_key(base + i, kept[i], 0, STATUS_ERROR, ERROR_FAILED);
        else bench::send_key(base + i, kept[i], 0, STATUS_MATCH, 1);
      quiet_check();
      for (int i = 0; i < 64; i++) begin
        bench::send_flush(base + i);
        keys[base + i].delete();
      end
      quiet_check();
    end
    bench::memory_defaults();
  endtask

  // Two link-word writes of one block pin its slot, and the later one takes the last write row. The
  // earlier response must leave the slot pinned while a flood of fills takes the hand twice round the
  // cache, so the block stays cached and is never read again.
  task automatic pinned_flood();
    int written;
    int pad;
    int answered;
    block_t block;
    core_reset(4, 0);
    bench::memory_defaults();
    written = memory.writes_issued;
    for (int l = 0; l < 22; l++) bench::build_list(100 + l, 14, 4'hf, STYLE_UNIQUE, 0);
    bench::build_list(130, 1, 4'hf, STYLE_UNIQUE, 0);
    block = bench::write_block(131, 4'hf, STYLE_UNIQUE);
    bench::add_claims(131, block, 4'hf);
    bench::send_setup(131, block, 4'hf);
    quiet_check();
    bench::send_key(131, bench::miss_key());
    quiet_check();

    // Write rows are taken in turn from the core reset on.
    pad = ((30 - (memory.writes_issued - written)) % 32 + 32) % 32;
    for (int i = 0; i < pad; i++) bench::send_append(130, bench::write_block(130, 4'hf, STYLE_UNIQUE), 4'hf);
    quiet_check();
    if ((memory.writes_issued - written) % 32 != 30)
      bench::fail($sformatf("%0d writes since the core reset, expected 30 modulo 32",
                            memory.writes_issued - written));

    memory.reads_of.delete();
    memory.write_latency_queue[block] = '{40, 2500};
    answered = memory.writes_done;
    bench::send_key(131, bench::take_claim(131, 0), 0, STATUS_MATCH);
    bench::send_key(131, bench::take_claim(131, 0), 0, STATUS_MATCH);
    for (int waited = 0; memory.writes_done == answered; waited++) begin
      if (waited > 3000) begin
        bench::fail("the first write of the pinned block was never answered");
        break;
      end
      @(posedge clk);
    end
    for (int l = 0; l < 22; l++) bench::send_key(100 + l, bench::miss_key());
    for (int l = 0; l < 22; l++) wait_list_done(100 + l);
    if (memory.writes_done != answered + 1)
      bench::fail("the second write of the pinned block returned before the flood was over");
    bench::send_key(131, bench::take_claim(131, 0), 0, STATUS_MATCH);
    quiet_check();
    if (memory.times_read(block) != 0)
      bench::fail($sformatf("block %h read again while a write of its link word kept its slot pinned", block));
    bench::memory_defaults();
  endtask

  task automatic test_reset(int kind);
    memory.read_latency_min = 5;
    memory.read_latency_max = 60;
    memory.write_latency_min = 20;
    memory.write_latency_max = 120;
    memory.b_gap_percent = 20;
    memory.ar_ready_percent = 50;
    memory.aw_ready_percent = 50;
    memory.w_ready_percent = 50;
    traffic_with_resets(kind == 2 ? 8 : 10, kind, 100, 1200);
    if (kind == 0) pinned_flood();
    if (kind == 1) failed_flag_host_sweep();
    $display("resets: %0d core, %0d host, %0d first-cycle accepts", core_resets, host_resets, first_cycle_accepts);
    if (memory.first_transfer.size() > 1) begin
      int fastest;
      fastest = 1000000;
      for (int i = 1; i < memory.first_transfer.size(); i++)
        if (memory.first_transfer[i] < fastest) fastest = memory.first_transfer[i];
      $display("first AXI request after a host reset: %0d aclk cycles after release at the earliest", fastest);
    end
  endtask

  // One transaction, with the reset moved across it one cycle at a time.
  task automatic sweep(int kind, int offsets);
    bench::memory_defaults();
    memory.read_latency_min = 6;
    memory.read_latency_max = 6;
    memory.write_latency_min = 4;
    memory.write_latency_max = 4;
    for (int offset = 0; offset < offsets; offset++) begin
      int list;
      block_t head;
      key_t first_key, second_key;
      longint accepted;
      list = 300 + offset % 64;
      head = bench::write_block(list, 4'hf, STYLE_UNIQUE);
      first_key = made_keys[0];
      second_key = made_keys[1];
      bench::send_setup(list, head, 4'hf);
      quiet_check();
      bench::send_key(list, first_key);
      wait_accepted(accepted);
      case (kind)
        0: begin
          cycles(offset);
          core_reset(4);
        end
        1: begin
          repeat (offset) @(posedge aclk);
          host_reset(4);
        end
        default: begin
          cycles(offset);
          both_reset(4, 4, 0.0);
        end
      endcase
      // The second item waits for the model's host reset window to close, so that it has one outcome.
      while (model.host_window_open($realtime)) @(posedge clk);
      bench::send_key(list, second_key);
      quiet_check();
    end
  endtask

  // In scan mode the bridges pass the reset ports straight through, so arr_ready falls with rst_n.
  task automatic scan_mode_reset();
    quiet_check();
    @(posedge clk);
    #(0.2);
    scan_mode = 1'b1;
    #(0.1);
    core_recovering = 1;
    bench::clear_queue();
    rst_n = 1'b0;
    aresetn = 1'b0;
    #(0.05);
    if (arr_ready !== 1'b0) bench::fail("arr_ready still high after rst_n fell in scan mode");
    #(8 * period_ns);
    scan_mode = 1'b0;
    #(8 * period_ns);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_ready();
    for (int l = 0; l < 8; l++) bench::build_list(300 + l, 2);
    for (int l = 0; l < 8; l++) bench::send_key(300 + l, bench::take_claim(300 + l, 1), 0, STATUS_MATCH);
    quiet_check();
  endtask

  // BUSY BITS

  task automatic busy_round(int first, int last, int releaser);
    for (int l = first; l < last; l++) bench::send_key(l, busy_keys[l], 0, STATUS_MATCH, 0);
    for (int l = first; l < last; l++) wait_read_issued(busy_heads[l]);
    bench::send_key(releaser, bench::miss_key(), 0, STATUS_NO_MATCH);
    wait_list_done(releaser);
    for (int l = first; l < last; l++) bench::send_key(l, busy_keys[l], 0, STATUS_MATCH, 2);
    quiet_check();
  endtask

  // Every list waits for its head while a walk on another list ends. Its busy bit must stay set, so its
  // next item parks behind the first and then finds the head consumed. Walks on list 511 release the
  // contexts while the other lists wait, and list 510 does the same for list 511 at the end.
  task automatic busy_sweep();
    bench::memory_defaults();
    bench::build_list(LISTS - 1, 1, 4'hf, STYLE_UNIQUE, 0);
    bench::send_key(LISTS - 1, bench::miss_key());
    for (int l = 0; l < LISTS - 1; l++) begin
      bench::busy_list(l);
      while (send_queue.size() > 8) @(posedge clk);
    end
    quiet_check();
    for (int first = 0; first < LISTS - 1; first += 14)
      busy_round(first, first + 14 < LISTS - 1 ? first + 14 : LISTS - 1, LISTS - 1);
    bench::busy_list(LISTS - 1);
    quiet_check();
    busy_round(LISTS - 1, LISTS, LISTS - 2);
    bench::memory_defaults();
  endtask

  task automatic test_sweep();
    // The write response comes about 45 clk cycles (40 aclk cycles) after the item is taken, so the last ten
    // or more offsets of the core and host sweeps reset an idle block.
    sweep(0, 56);
    sweep(1, 52);
    sweep(2, 24);
    scan_mode_reset();
    busy_sweep();
    $display("sweep: %0d core, %0d host resets, %0d first-cycle accepts, %0d host reset completions",
             core_resets, host_resets, first_cycle_accepts, model.choices[CHOICE_HOST]);
  endtask

  task automatic test_random();
    if (percent() < 50) bench::memory_rough();
    memory.read_error_permille = $urandom_range(20, 0);
    memory.write_error_permille = $urandom_range(10, 0);
    cpl_ready_percent = $urandom_range(100, 40);
    cpl_stall_permille = $urandom_range(2, 0);
    cpl_stall_min = 20;
    cpl_stall_max = 600;
    arr_gap_percent = $urandom_range(40, 0);
    for (int chunk = 0; chunk < 4; chunk++) begin
      random_traffic(600, 0, 48, $urandom_range(16, 2));
      quiet_check();
      traffic_with_resets(1, -1, 50, 2000);
    end
    $display("random: %0d core, %0d host resets", core_resets, host_resets);
  endtask

  // MAIN
  initial begin : main
    real limit_ns;
    clk = 1'b0;
    aclk = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_mode = 1'b0;
    arr_valid = 1'b0;
    arr_data = '0;
    cpl_ready = 1'b0;
    slave_drive = '0;
    errors = 0;
    started = 0;
    finished = 0;
    clk_cycle = 0;
    aclk_cycle = 0;
    core_reset_edges = 0;
    host_reset_edges = 0;
    core_release_edges = 0;
    core_waiting_ready = 1;
    core_recovering = 0;
    first_cycle_pending = 0;
    first_cycle_accepts = 0;
    core_resets = 0;
    host_resets = 0;
    core_armed = 0;
    forbid_countdown = -1;
    presenting = 0;
    presented = '{data: '0, require_status: -1, require_code: -1, gap: 0, probe: 0};
    arr_gap_percent = 0;
    cpl_ready_percent = 100;
    cpl_stall_permille = 0;
    cpl_stall_min = 0;
    cpl_stall_max = 0;
    cpl_stall_left = 0;
    cpl_held = 0;
    cpl_last_waiting = 0;
    cpl_last_data = '0;
    cpl_presented_time = 0.0;
    arrivals_accepted = 0;
    items_accepted = 0;
    completions = 0;
    record_arrivals = 0;
    rate_list = -1;
    probe_list = -1;
    probe_accept_cycle = -1;
    most_outstanding = 0;
    watch_list = -1;
    count_handles = 0;
    quiet_points = 0;
    lists_compared = 0;
    blocks_compared = 0;
    background_on = 0;
    background_hold = 0;
    background_depth = 2;
    background_running = 0;
    foreach (same_list_gap[i]) same_list_gap[i] = 0;
    for (int l = 0; l < LISTS; l++) begin
      queued[l] = 0;
      last_accept_cycle[l] = -100;
      sw_enabled[l] = 0;
      tickets[l] = '0;
    end

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    void'($urandom(seed));
    aclk_period_ns = 1.25;
    aclk_phase_ns = 0.123 + $urandom_range(700, 0) / 1000.0;
    $display("test %s seed %0d clk %0.3f ns aclk %0.3f ns phase %0.3f ns", test, seed, period_ns, aclk_period_ns,
             aclk_phase_ns);

    model = new();
    actual = new();
    memory = new(actual, model);
    memory.trace = trace;
    handle_next = {14'($urandom), 32'h0};
    for (int l = 0; l < LISTS; l++)
      for (int v = 0; v < 6; v++) value_pool[l][v] = {$urandom, $urandom};
    begin
      bit taken [block_t];
      while (all_blocks.size() < POOL_BLOCKS) begin
        block_t block;
        block = 57'({$urandom, $urandom});
        if (percent() < 50) block[56:20] = '0;
        if (block == '0 || taken.exists(block)) continue;
        taken[block] = 1;
        all_blocks.push_back(block);
      end
    end
    pool = all_blocks;

    case (test)
      "workload":    limit_ns = 200000.0;
      "latency":     limit_ns = 200000.0;
      "hazards":     limit_ns = 400000.0;
      "axi":         limit_ns = 400000.0;
      "backpressure": limit_ns = 400000.0;
      "sweep":       limit_ns = 400000.0;
      default:       limit_ns = 400000.0;
    endcase

    fork
      run_clk();
      run_aclk();
      begin
        #(limit_ns);
        bench::fail($sformatf("watchdog: test %s still running after %0.0f ns", test, limit_ns));
        finished = 1;
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Power-on reset of both domains
    repeat (12) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
    #(0.77);
    aresetn = 1'b1;
    wait_ready();
    started = 1;

    case (test)
      "workload":     test_workload();
      "latency":      test_latency();
      "hazards":      test_hazards();
      "axi":          test_axi();
      "backpressure": test_backpressure();
      "reset_core":   test_reset(0);
      "reset_host":   test_reset(1);
      "reset_both":   test_reset(2);
      "sweep":        test_sweep();
      "random":       test_random();
      default:        bench::fail($sformatf("unknown test %s", test));
    endcase

    quiet_check();
    bench::drain_messages();
    $display("items %0d (arrivals %0d), completions %0d, dropped by core resets %0d",
             items_accepted, arrivals_accepted, completions, model.dropped);
    $display("outcomes: normal %0d, failed flag %0d, read error %0d, host reset %0d",
             model.choices[CHOICE_NORMAL], model.choices[CHOICE_FAILED], model.choices[CHOICE_READ],
             model.choices[CHOICE_HOST]);
    $display("statuses: match %0d, no match %0d, error %0d (codes %0d %0d %0d %0d), done %0d",
             model.statuses[0], model.statuses[1], model.statuses[2], model.error_codes[0], model.error_codes[1],
             model.error_codes[2], model.error_codes[3], model.statuses[3]);
    $display("writes checked %0d, quiet points %0d, lists compared %0d, blocks compared %0d",
             model.writes_matched, quiet_points, lists_compared, blocks_compared);
    finished = 1;
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
