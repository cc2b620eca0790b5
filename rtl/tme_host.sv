// Host side of the engine with the AXI master, the reorder buffer and every clock-domain crossing.
module tme_host (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         scan_mode,
  input  logic         scan_en,
  output logic         core_rst,        // clk-domain reset for the whole core
  output logic         core_ports_open, // not in core reset, for arr_ready and cpl_valid
  output logic         core_drained,    // core reset handshake complete
  output logic         host_in_reset,   // host side in reset or its handshake not complete
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [4:0]   rd_req_tag,
  input  logic [56:0]  rd_req_addr,
  output logic         rd_done_valid,
  input  logic         rd_done_ready,
  output logic [4:0]   rd_done_tag,
  output logic         rd_done_error,
  input  logic         rf_re,
  input  logic [5:0]   rf_raddr,        // row = {tag, beat}
  output logic [511:0] rf_rdata,        // the cycle after rf_re
  input  logic         wr_req_valid,
  output logic         wr_req_ready,
  input  logic [56:0]  wr_req_addr,
  input  logic [63:0]  wr_req_link,
  output logic         wr_rsp_valid,
  input  logic         wr_rsp_ready,
  output logic         wr_rsp_error,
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   m_axi_bid,       // every write uses ID 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_bresp
);

  localparam int RETURN_QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    RESPOND_IDLE,
    RESPOND_DRAIN,
    RESPOND_RESET,
    RESPOND_ACKNOWLEDGE
  } respond_state_t;

  // RESET BRIDGES

  logic host_rst;
  logic host_ports_open;

  tme_reset_bridge u_core_reset_bridge (
    .clk        (clk),
    .reset_n    (rst_n),
    .scan_mode  (scan_mode),
    .rst        (core_rst),
    .ports_open (core_ports_open)
  );

  tme_reset_bridge u_host_reset_bridge (
    .clk        (aclk),
    .reset_n    (aresetn),
    .scan_mode  (scan_mode),
    .rst        (host_rst),
    .ports_open (host_ports_open)
  );

  // HANDSHAKE SYNCHRONISERS

  logic core_reset_request;                  // clk
  logic core_reset_request_synced;           // aclk
  logic core_reset_acknowledge;              // aclk
  logic core_reset_acknowledge_synced;       // clk
  logic host_reset_request;                  // aclk
  logic host_reset_request_synced;           // clk
  logic host_reset_acknowledge;              // clk
  logic host_reset_acknowledge_synced;       // aclk

  // These synchronisers carry the handshake through either reset, so they
  // are never cleared. They settle two edges after their source does.
  tme_sync u_core_request_sync (
    .clk (aclk),
    .rst (1'b0),
    .d   (core_reset_request),
    .q   (core_reset_request_synced)
  );

  tme_sync u_core_acknowledge_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_reset_acknowledge),
    .q   (core_reset_acknowledge_synced)
  );

  tme_sync u_host_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (host_reset_request),
    .q   (host_reset_request_synced)
  );

  tme_sync u_host_acknowledge_sync (
    .clk (aclk),
    .rst (1'b0),
    .d   (host_reset_acknowledge),
    .q   (host_reset_acknowledge_synced)
  );

  // CORE SIDE OF THE HANDSHAKE

  logic core_crossing_reset;    // resets the core FIFO ends
  logic host_reset_seen;        // host request taken, core ends going into reset
  logic [5:0] cleanup_count;
  logic cleanup_done;
  logic core_side_open;

  // Core request: raised in reset, dropped once the acknowledge has reset the
  // core ends and the reset is released. It is raised again only after the
  // acknowledge of the previous request has fallen.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      if (!core_reset_acknowledge_synced) begin
        core_reset_request <= 1'b1;
      end
    end else if (core_reset_acknowledge_synced && core_crossing_reset) begin
      core_reset_request <= 1'b0;
    end
  end

  // Host request answered: core ends reset first, then acknowledge
  always_ff @(posedge clk) begin
    if (core_rst) begin
      host_reset_seen <= 1'b0;
      host_reset_acknowledge <= 1'b0;
    end else begin
      host_reset_seen <= host_reset_request_synced;
      host_reset_acknowledge <= host_reset_request_synced & host_reset_seen & core_crossing_reset & cleanup_done;
    end
  end

  // The acknowledge waits 64 cycles so that the unlink unit, which marks the
  // list of each outstanding write failed one per cycle (32 at most), ends its
  // sweep while host_in_reset is still high.
  always_ff @(posedge clk) begin
    if (core_rst || !host_reset_seen) begin
      cleanup_count <= 6'd0;
    end else if (!cleanup_done) begin
      cleanup_count <= cleanup_count + 6'd1;
    end
  end

  assign cleanup_done = cleanup_count == 6'd63;

  always_ff @(posedge clk) begin
    core_crossing_reset <= core_reset_acknowledge_synced | (!core_rst & host_reset_request_synced);
  end

  always_ff @(posedge clk) begin
    core_drained <= !core_rst & !core_reset_request & !core_reset_acknowledge_synced;
  end

  assign host_in_reset = host_reset_request_synced | host_reset_seen;

  // The synchronised host request closes the core ends in the same cycle. The
  // host resets its ends two aclk edges after raising it, so no torn pointer
  // copy can be seen before the request.
  assign core_side_open = !core_rst
                        & !core_crossing_reset
                        & !core_reset_request
                        & !core_reset_acknowledge_synced
                        & !host_in_reset;

  // HOST SIDE OF THE HANDSHAKE

  respond_state_t core_reset_state;
  respond_state_t core_reset_state_next;
  logic           host_crossing_reset;    // resets the host FIFO ends
  logic           host_side_open;
  logic           draining;
  logic           transfers_idle;

  // Host request, built as the core request
  always_ff @(posedge aclk) begin
    if (host_rst) begin
      if (!host_reset_acknowledge_synced) begin
        host_reset_request <= 1'b1;
      end
    end else if (host_reset_acknowledge_synced && host_crossing_reset) begin
      host_reset_request <= 1'b0;
    end
  end

  // Core request answered: drain, reset host ends, acknowledge
  always_comb begin
    core_reset_state_next = core_reset_state;
    case (core_reset_state)
      RESPOND_IDLE: begin
        if (core_reset_request_synced) begin
          core_reset_state_next = RESPOND_DRAIN;
        end
      end
      RESPOND_DRAIN: begin
        if (!core_reset_request_synced) begin
          core_reset_state_next = RESPOND_IDLE;
        end else if (transfers_idle) begin
          core_reset_state_next = RESPOND_RESET;
        end
      end
      RESPOND_RESET: begin
        if (!core_reset_request_synced) begin
          core_reset_state_next = RESPOND_IDLE;
        end else if (host_crossing_reset) begin
          core_reset_state_next = RESPOND_ACKNOWLEDGE;
        end
      end
      default: begin
        if (!core_reset_request_synced) begin
          core_reset_state_next = RESPOND_IDLE;
        end
      end
    endcase
    if (host_rst) begin
      core_reset_state_next = RESPOND_IDLE;
    end
  end

  always_ff @(posedge aclk) begin
    core_reset_state <= core_reset_state_next;
    core_reset_acknowledge <= core_reset_state_next == RESPOND_ACKNOWLEDGE;
  end

  // Host ends go into reset one aclk edge after the host request rises, which
  // gives the core two aclk periods to see the request first. Under host_rst
  // ends already in reset stay there until the request takes over.
  always_ff @(posedge aclk) begin
    host_crossing_reset <= host_reset_request
                         | (host_rst & host_crossing_reset)
                         | core_reset_state_next == RESPOND_RESET
                         | core_reset_state_next == RESPOND_ACKNOWLEDGE;
  end

  assign draining = core_reset_state != RESPOND_IDLE;

  assign host_side_open = !host_rst
                        & !host_crossing_reset
                        & !host_reset_request
                        & !host_reset_acknowledge_synced
                        & !draining;

  // CROSSING FIFOS

  logic         read_request_full;
  logic         read_request_empty;
  logic         read_request_pop;
  logic [61:0]  read_request_data;
  logic         read_done_push;
  logic         read_done_full;
  logic         read_done_empty;
  logic [5:0]   read_done_data;
  logic [5:0]   read_done_word;
  logic         write_request_full;
  logic         write_request_empty;
  logic         write_request_pop;
  logic [120:0] write_request_data;
  logic         write_response_push;
  logic         write_response_full;
  logic         write_response_empty;
  logic         write_response_word;
  logic         write_response_data;

  assign rd_req_ready = core_side_open & !read_request_full;
  assign rd_done_valid = core_side_open & !read_done_empty;
  assign rd_done_tag = read_done_data[5:1];
  assign rd_done_error = read_done_data[0];
  assign wr_req_ready = core_side_open & !write_request_full;
  assign wr_rsp_valid = core_side_open & !write_response_empty;
  assign wr_rsp_error = write_response_data;

  tme_gray_fifo #(.WIDTH(62), .DEPTH(8)) u_read_request_fifo (
    .wclk  (clk),
    .wrst  (core_crossing_reset),
    .push  (rd_req_valid & rd_req_ready),
    .wdata ({rd_req_tag, rd_req_addr}),
    .full  (read_request_full),
    .rclk  (aclk),
    .rrst  (host_crossing_reset),
    .pop   (read_request_pop),
    .rdata (read_request_data),
    .empty (read_request_empty)
  );

  tme_gray_fifo #(.WIDTH(6), .DEPTH(8)) u_read_done_fifo (
    .wclk  (aclk),
    .wrst  (host_crossing_reset),
    .push  (read_done_push),
    .wdata (read_done_word),
    .full  (read_done_full),
    .rclk  (clk),
    .rrst  (core_crossing_reset),
    .pop   (rd_done_valid & rd_done_ready),
    .rdata (read_done_data),
    .empty (read_done_empty)
  );

  tme_gray_fifo #(.WIDTH(121), .DEPTH(8)) u_write_request_fifo (
    .wclk  (clk),
    .wrst  (core_crossing_reset),
    .push  (wr_req_valid & wr_req_ready),
    .wdata ({wr_req_addr, wr_req_link}),
    .full  (write_request_full),
    .rclk  (aclk),
    .rrst  (host_crossing_reset),
    .pop   (write_request_pop),
    .rdata (write_request_data),
    .empty (write_request_empty)
  );

  tme_gray_fifo #(.WIDTH(1), .DEPTH(8)) u_write_response_fifo (
    .wclk  (aclk),
    .wrst  (host_crossing_reset),
    .push  (write_response_push),
    .wdata (write_response_word),
    .full  (write_response_full),
    .rclk  (clk),
    .rrst  (core_crossing_reset),
    .pop   (wr_rsp_valid & wr_rsp_ready),
    .rdata (write_response_data),
    .empty (write_response_empty)
  );

  // AR CHANNEL

  logic        read_address_clk;
  logic        read_address_valid;
  logic        read_address_accepted;
  logic [4:0]  read_address_tag;
  logic [56:0] read_address;

  // One address every two cycles matches the two beats of each read.
  assign read_request_pop = host_side_open & !read_request_empty & !read_address_valid;

  tme_icg u_read_address_gate (
    .clk         (aclk),
    .enable      (read_request_pop),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address_tag <= read_request_data[61:57];
    read_address <= read_request_data[56:0];
  end

  always_ff @(posedge aclk) begin
    if (host_rst) begin
      read_address_valid <= 1'b0;
      read_address_accepted <= 1'b0;
    end else begin
      if (read_request_pop) begin
        read_address_valid <= 1'b1;
      end else if (m_axi_arready) begin
        read_address_valid <= 1'b0;
      end
      read_address_accepted <= m_axi_arvalid & m_axi_arready;
    end
  end

  assign m_axi_arvalid = read_address_valid & host_ports_open;
  assign m_axi_araddr = {read_address, 7'd0};
  assign m_axi_arid = read_address_tag;
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'b01;

  // R CHANNEL

  logic                          read_data_clk;
  logic                          read_ready;
  logic                          read_accept;
  logic                          read_beat_valid;
  logic [4:0]                    read_beat_tag;
  logic                          read_beat_error;
  logic                          read_beat_last;
  logic [511:0]                  read_beat_data;
  logic [31:0]                   beat_seen;      // first beat of the tag written
  logic [31:0]                   error_seen;     // error on the first beat of the tag
  logic                          beat_index;
  logic                          block_error;
  logic                          reorder_write;
  logic [5:0]                    reorder_row;
  logic [5:0]                    done_queue [RETURN_QUEUE_DEPTH];
  logic [1:0]                    done_head;
  logic [1:0]                    done_tail;
  logic [2:0]                    done_count;
  logic                          done_enqueue;

  assign read_accept = m_axi_rvalid & m_axi_rready;

  tme_icg u_read_data_gate (
    .clk         (aclk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_beat_tag <= m_axi_rid;
    read_beat_error <= m_axi_rresp != 2'b00;
    read_beat_last <= m_axi_rlast;
    read_beat_data <= m_axi_rdata;
  end

  always_ff @(posedge aclk) begin
    if (host_rst) begin
      read_beat_valid <= 1'b0;
    end else begin
      read_beat_valid <= read_accept;
    end
  end

  // Beat tracking per tag
  assign beat_index = beat_seen[read_beat_tag];
  assign block_error = error_seen[read_beat_tag] | read_beat_error;
  assign reorder_write = read_beat_valid & !draining;
  assign reorder_row = {read_beat_tag, beat_index};

  always_ff @(posedge aclk) begin
    if (host_rst) begin
      beat_seen <= '0;
      error_seen <= '0;
    end else if (read_beat_valid) begin
      beat_seen[read_beat_tag] <= !read_beat_last;
      error_seen[read_beat_tag] <= block_error & !read_beat_last;
    end
  end

  // Done queue in front of the read-done FIFO. It takes the last beats that
  // are already in the pipeline when ready falls, so ready stays high until
  // the FIFO is full and two more blocks wait.
  assign done_enqueue = read_beat_valid & read_beat_last & !draining;
  assign read_done_push = host_side_open & (done_count != 3'd0) & !read_done_full;
  assign read_done_word = done_queue[done_head];

  always_ff @(posedge aclk) begin
    if (done_enqueue) begin
      done_queue[done_tail] <= {read_beat_tag, block_error};
    end
  end

  always_ff @(posedge aclk) begin
    if (host_rst || host_crossing_reset) begin
      done_head <= 2'd0;
      done_tail <= 2'd0;
      done_count <= 3'd0;
    end else begin
      if (done_enqueue) begin
        done_tail <= done_tail + 2'd1;
      end
      if (read_done_push) begin
        done_head <= done_head + 2'd1;
      end
      done_count <= done_count + 3'(done_enqueue) - 3'(read_done_push);
    end
  end

  always_ff @(posedge aclk) begin
    if (host_rst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= draining | (done_count + 3'(read_beat_valid & read_beat_last) <= 3'(RETURN_QUEUE_DEPTH - 2));
    end
  end

  assign m_axi_rready = read_ready & host_ports_open;

  // REORDER BUFFER

  tme_rf_64x64 u_reorder_0 (
    .wclk  (aclk),
    .we    (reorder_write),
    .waddr (reorder_row),
    .wdata (read_beat_data[63:0]),
    .rclk  (clk),
    .re    (rf_re),
    .raddr (rf_raddr),
    .rdata (rf_rdata[63:0])
  );

  tme_rf_64x64 u_reorder_1 (
    .wclk  (aclk),
    .we    (reorder_write),
    .waddr (reorder_row),
    .wdata (read_beat_data[127:64]),
    .rclk  (clk),
    .re    (rf_re),
    .raddr (rf_raddr),
    .rdata (rf_rdata[127:64])
  );

  tme_rf_64x64 u_reorder_2 (
    .wclk  (aclk),
    .we    (reorder_write),
    .waddr (reorder_row),
    .wdata (read_beat_data[191:128]),
    .rclk  (clk),
    .re    (rf_re),
    .raddr (rf_raddr),
    .rdata (rf_rdata[191:128])
  );

  tme_rf_64x64 u_reorder_3 (
    .wclk  (aclk),
    .we    (reorder_write),
    .waddr (reorder_row),
    .wdata (read_beat_data[255:192]),
    .rclk  (clk),
    .re    (rf_re),
    .raddr (rf_raddr),
    .rdata (rf_rdata[255:192])
  );

  tme_rf_64x64 u_reorder_4 (
    .wclk  (aclk),
    .we    (reorder_write),
    .waddr (reorder_row),
    .wdata (read_beat_data[319:256]),
    .rclk  (clk),
    .re    (rf_re),
    .raddr (rf_raddr),
    .rdata (rf_rdata[319:256])
  );

  tme_rf_64x64 u_reorder_5 (
    .wclk  (aclk),
    .we    (reorder_write),
    .waddr (reorder_row),
    .wdata (read_beat_data[383:320]),
    .rclk  (clk),
    .re    (rf_re),
    .raddr (rf_raddr),
    .rdata (rf_rdata[383:320])
  );

  tme_rf_64x64 u_reorder_6 (
    .wclk  (aclk),
    .we    (reorder_write),
    .waddr (reorder_row),
    .wdata (read_beat_data[447:384]),
    .rclk  (clk),
    .re    (rf_re),
    .raddr (rf_raddr),
    .rdata (rf_rdata[447:384])
  );

  tme_rf_64x64 u_reorder_7 (
    .wclk  (aclk),
    .we    (reorder_write),
    .waddr (reorder_row),
    .wdata (read_beat_data[511:448]),
    .rclk  (clk),
    .re    (rf_re),
    .raddr (rf_raddr),
    .rdata (rf_rdata[511:448])
  );

  // AW AND W CHANNELS

  logic        write_clk;
  logic        write_address_valid;
  logic        write_data_valid;
  logic        write_address_accepted;
  logic [56:0] write_address;
  logic [63:0] write_link;

  assign write_request_pop = host_side_open & !write_request_empty & !write_address_valid & !write_data_valid;

  tme_icg u_write_gate (
    .clk         (aclk),
    .enable      (write_request_pop),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= write_request_data[120:64];
    write_link <= write_request_data[63:0];
  end

  always_ff @(posedge aclk) begin
    if (host_rst) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
      write_address_accepted <= 1'b0;
    end else begin
      if (write_request_pop) begin
        write_address_valid <= 1'b1;
      end else if (m_axi_awready) begin
        write_address_valid <= 1'b0;
      end
      if (write_request_pop) begin
        write_data_valid <= 1'b1;
      end else if (m_axi_wready) begin
        write_data_valid <= 1'b0;
      end
      write_address_accepted <= m_axi_awvalid & m_axi_awready;
    end
  end

  // The link word sits at byte 120 of the block, which is lane 7 of the bus.
  assign m_axi_awvalid = write_address_valid & host_ports_open;
  assign m_axi_awaddr = {write_address, 7'd120};
  assign m_axi_awid = 5'd0;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd3;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wvalid = write_data_valid & host_ports_open;
  assign m_axi_wdata = {8{write_link}};
  assign m_axi_wstrb = {8'hff, 56'd0};
  assign m_axi_wlast = 1'b1;

  // B CHANNEL

  logic       write_ready;
  logic       response_accept;
  logic       response_valid;
  logic       response_error;
  logic       response_queue [RETURN_QUEUE_DEPTH];
  logic [1:0] response_head;
  logic [1:0] response_tail;
  logic [2:0] response_count;
  logic       response_enqueue;

  assign response_accept = m_axi_bvalid & m_axi_bready;

  always_ff @(posedge aclk) begin
    if (host_rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_accept;
    end
    if (response_accept) begin
      response_error <= m_axi_bresp != 2'b00;
    end
  end

  // Response queue, sized as the done queue
  assign response_enqueue = response_valid & !draining;
  assign write_response_push = host_side_open & (response_count != 3'd0) & !write_response_full;
  assign write_response_word = response_queue[response_head];

  always_ff @(posedge aclk) begin
    if (response_enqueue) begin
      response_queue[response_tail] <= response_error;
    end
  end

  always_ff @(posedge aclk) begin
    if (host_rst || host_crossing_reset) begin
      response_head <= 2'd0;
      response_tail <= 2'd0;
      response_count <= 3'd0;
    end else begin
      if (response_enqueue) begin
        response_tail <= response_tail + 2'd1;
      end
      if (write_response_push) begin
        response_head <= response_head + 2'd1;
      end
      response_count <= response_count + 3'(response_enqueue) - 3'(write_response_push);
    end
  end

  always_ff @(posedge aclk) begin
    if (host_rst) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= draining | (response_count + 3'(response_valid) <= 3'(RETURN_QUEUE_DEPTH - 2));
    end
  end

  assign m_axi_bready = write_ready & host_ports_open;

  // OUTSTANDING TRANSFERS

  logic [5:0] read_count;
  logic [5:0] write_count;

  always_ff @(posedge aclk) begin
    if (host_rst) begin
      read_count <= 6'd0;
      write_count <= 6'd0;
    end else begin
      read_count <= read_count + 6'(read_address_accepted) - 6'(read_beat_valid & read_beat_last);
      write_count <= write_count + 6'(write_address_accepted) - 6'(response_valid);
    end
  end

  // Nothing in flight on any channel, for the drain after a core reset
  assign transfers_idle = read_count == 6'd0
                        & write_count == 6'd0
                        & !read_address_valid
                        & !read_address_accepted
                        & !read_beat_valid
                        & !write_address_valid
                        & !write_data_valid
                        & !write_address_accepted
                        & !response_valid;

endmodule
