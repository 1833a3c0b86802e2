// Bottrop-RRU top-level testbench
module rru_tb;
  import rru_tb_pkg::*;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic dut_clk;
  logic dut_ring_clk;
  logic free_clk;
  logic free_ring_clk;
  bit scan_clocking;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  wire scan_clk_top;
  wire [LINKS-1:0] scan_clk_link;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic fab_req_valid;
  logic fab_req_ready;
  logic [127:0] fab_req_data;
  logic [LINKS-1:0] link_req_valid;
  logic [LINKS-1:0] link_req_ready;
  logic [127:0] link_req_data [LINKS];
  logic [LINKS-1:0] link_rsp_valid;
  logic [LINKS-1:0] link_rsp_ready;
  logic [127:0] link_rsp_data [LINKS];
  logic [LINKS-1:0] cli_rsp_valid;
  logic [LINKS-1:0] cli_rsp_ready;
  logic [127:0] cli_rsp_data [LINKS];
  logic [LINKS-1:0] cli_rsp_last;
  logic [10:0] cli_rsp_info [LINKS];
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  rru_top dut (
    .clk              (dut_clk),
    .rst_n            (rst_n),
    .ring_clk         (dut_ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_clk_top     (scan_clk_top),
    .scan_clk_l0      (scan_clk_link[0]),
    .scan_clk_l1      (scan_clk_link[1]),
    .scan_clk_l2      (scan_clk_link[2]),
    .scan_clk_l3      (scan_clk_link[3]),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fab_req_valid    (fab_req_valid),
    .fab_req_ready    (fab_req_ready),
    .fab_req_data     (fab_req_data),
    .link0_req_valid  (link_req_valid[0]),
    .link0_req_ready  (link_req_ready[0]),
    .link0_req_data   (link_req_data[0]),
    .link0_rsp_valid  (link_rsp_valid[0]),
    .link0_rsp_ready  (link_rsp_ready[0]),
    .link0_rsp_data   (link_rsp_data[0]),
    .link1_req_valid  (link_req_valid[1]),
    .link1_req_ready  (link_req_ready[1]),
    .link1_req_data   (link_req_data[1]),
    .link1_rsp_valid  (link_rsp_valid[1]),
    .link1_rsp_ready  (link_rsp_ready[1]),
    .link1_rsp_data   (link_rsp_data[1]),
    .link2_req_valid  (link_req_valid[2]),
    .link2_req_ready  (link_req_ready[2]),
    .link2_req_data   (link_req_data[2]),
    .link2_rsp_valid  (link_rsp_valid[2]),
    .link2_rsp_ready  (link_rsp_ready[2]),
    .link2_rsp_data   (link_rsp_data[2]),
    .link3_req_valid  (link_req_valid[3]),
    .link3_req_ready  (link_req_ready[3]),
    .link3_req_data   (link_req_data[3]),
    .link3_rsp_valid  (link_rsp_valid[3]),
    .link3_rsp_ready  (link_rsp_ready[3]),
    .link3_rsp_data   (link_rsp_data[3]),
    .cli0_rsp_valid   (cli_rsp_valid[0]),
    .cli0_rsp_ready   (cli_rsp_ready[0]),
    .cli0_rsp_data    (cli_rsp_data[0]),
    .cli0_rsp_last    (cli_rsp_last[0]),
    .cli0_rsp_info    (cli_rsp_info[0]),
    .cli1_rsp_valid   (cli_rsp_valid[1]),
    .cli1_rsp_ready   (cli_rsp_ready[1]),
    .cli1_rsp_data    (cli_rsp_data[1]),
    .cli1_rsp_last    (cli_rsp_last[1]),
    .cli1_rsp_info    (cli_rsp_info[1]),
    .cli2_rsp_valid   (cli_rsp_valid[2]),
    .cli2_rsp_ready   (cli_rsp_ready[2]),
    .cli2_rsp_data    (cli_rsp_data[2]),
    .cli2_rsp_last    (cli_rsp_last[2]),
    .cli2_rsp_info    (cli_rsp_info[2]),
    .cli3_rsp_valid   (cli_rsp_valid[3]),
    .cli3_rsp_ready   (cli_rsp_ready[3]),
    .cli3_rsp_data    (cli_rsp_data[3]),
    .cli3_rsp_last    (cli_rsp_last[3]),
    .cli3_rsp_info    (cli_rsp_info[3]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    rru_tb_link #(.LINK(link)) u_link (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_valid (link_req_valid[link]),
      .req_ready (link_req_ready[link]),
      .req_data  (link_req_data[link]),
      .rsp_valid (link_rsp_valid[link]),
      .rsp_ready (link_rsp_ready[link]),
      .rsp_data  (link_rsp_data[link])
    );

    rru_tb_client #(.LINK(link)) u_client (
      .clk   (clk),
      .valid (cli_rsp_valid[link]),
      .ready (cli_rsp_ready[link]),
      .data  (cli_rsp_data[link]),
      .last  (cli_rsp_last[link]),
      .info  (cli_rsp_info[link])
    );
  end

  rru_tb_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  // fabric driver
  typedef enum int {
    DRIVER_NEXT,
    DRIVER_GAP,
    DRIVER_OFFER,
    DRIVER_DRAIN,
    DRIVER_HOLD,
    DRIVER_DONE
  } driver_state_t;

  driver_state_t driver_state;
  int position;
  int gap_left;
  bit resume;
  bit stop_at_barriers;
  bit reset_handled;
  bit first_after_reset;
  bit reset_last;
  longint drain_start;
  int accepted_total;
  longint first_accept_after_reset;
  logic [31:0] driver_random;

  initial begin
    driver_state = DRIVER_HOLD;
    position = -1;
    gap_left = 0;
    resume = 0;
    stop_at_barriers = 0;
    reset_handled = 0;
    first_after_reset = 0;
    reset_last = 0;
    drain_start = 0;
    accepted_total = 0;
    first_accept_after_reset = -1;
    fab_req_valid = 1'b0;
    fab_req_data = '0;
  end

  function automatic void report_missing();
    int id;
    for (int link = 0; link < LINKS; link++) begin
      if (released[link] < link_order[link].size()) begin
        id = link_order[link][released[link]];
        fail($sformatf("cli%0d still owes %0d responses; the next is %s, %s, %s", link,
                       link_order[link].size() - released[link], describe(id),
                       header_edge.exists(id) ? $sformatf("dispatched at cycle %0d", header_edge[id]) : "never dispatched",
                       done_edge.exists(id) ? $sformatf("answered at cycle %0d", done_edge[id]) : "not answered"));
      end
      if (stale_pending[link] != 0) begin
        fail($sformatf("link %0d still has %0d stale responses to send", link, stale_pending[link]));
      end
    end
  endfunction

  // Move past the rest of the epoch that a core reset ended.
  function automatic void skip_epoch();
    while (position < items.size() && items[position].kind != RECORD_EPOCH_END) begin
      position++;
    end
    position++;
  endfunction

  always @(posedge clk) begin
    longint now;
    int id;
    now = cycle;

    // reset edges, as seen at this edge
    if (!rst_n && reset_last) begin
      core_fall = now - 1;
    end
    if (rst_n && !reset_last) begin
      core_rise = now - 1;
    end
    reset_last = rst_n;
    if (now == core_fall + 4) begin
      clear_scoreboard();
    end

    if (core_quiet(now) && fab_req_ready) begin
      fail("fab_req_ready is high in reset");
    end
    if (expect_closed && fab_req_ready) begin
      fail("fab_req_ready is high while BIST holds the top");
    end

    // accepted request
    if (fab_req_valid && fab_req_ready && !core_quiet(now)) begin
      id = int'(items[position].request);
      link_order[entries[id].meta.link].push_back(id);
      accepted_total++;
      if (first_after_reset) begin
        first_accept_after_reset = now;
        first_after_reset = 0;
      end
      position++;
      driver_state = DRIVER_NEXT;
    end

    // Offer the next epoch's first request from the third edge of a core reset on.
    if (!rst_n && position >= 0 && driver_state != DRIVER_DONE) begin
      if (!reset_handled) begin
        reset_handled = 1;
        skip_epoch();
        resume = 0;
        first_after_reset = 1;
      end
      driver_state = now >= core_fall + 3 && position < items.size() ? DRIVER_NEXT : DRIVER_HOLD;
    end else if (rst_n) begin
      reset_handled = 0;
    end

    while (driver_state == DRIVER_NEXT) begin
      if (position >= items.size()) begin
        driver_state = DRIVER_DONE;
      end else begin
        case (items[position].kind)
          RECORD_REQUEST: begin
            gap_left = first_after_reset ? 0 : int'(entries[items[position].request].meta.gap);
            if (!first_after_reset && fabric_idle_percent != 0 && random_percent(driver_random, fabric_idle_percent)) begin
              gap_left += random_range(driver_random, 1, 3);
            end
            driver_state = gap_left != 0 ? DRIVER_GAP : DRIVER_OFFER;
          end
          RECORD_BARRIER, RECORD_COUNTERS, RECORD_EPOCH_END: begin
            driver_state = DRIVER_DRAIN;
            drain_start = now;
          end
          default: driver_state = DRIVER_HOLD;
        endcase
      end
    end

    case (driver_state)
      DRIVER_GAP: begin
        gap_left--;
        if (gap_left == 0) begin
          driver_state = DRIVER_OFFER;
        end
      end
      DRIVER_DRAIN: begin
        if (drained()) begin
          driver_state = DRIVER_HOLD;
          if (items[position].kind == RECORD_BARRIER && !stop_at_barriers) begin
            position++;
            driver_state = DRIVER_NEXT;
          end
        end else if (now - drain_start > 20000) begin
          report_missing();
          driver_state = DRIVER_HOLD;
        end
      end
      DRIVER_HOLD: begin
        if (resume && rst_n) begin
          resume = 0;
          position++;
          driver_state = DRIVER_NEXT;
        end
      end
      default: begin
      end
    endcase

    fab_req_valid <= #(drive_skew_ns) driver_state == DRIVER_OFFER;
    if (driver_state == DRIVER_OFFER) begin
      fab_req_data <= #(drive_skew_ns) entries[items[position].request].data;
    end
    cycle <= cycle + 1;
  end

  // A level that is asked for BIST closes its ports and waits eight cycles before it decides, so
  // while closure_check is set every closed interval of fab_req_ready and link<i>_rsp_ready must
  // last at least eight cycles.
  bit closure_check;
  int closed_cycles [NODES];
  int closures [NODES];

  initial begin
    closure_check = 0;
  end

  always @(posedge clk) begin
    bit open [NODES];
    open[0] = fab_req_ready;
    for (int link = 0; link < LINKS; link++) begin
      open[link + 1] = link_rsp_ready[link];
    end
    for (int node = 0; node < NODES; node++) begin
      if (!closure_check || core_disturbed(cycle)) begin
        closed_cycles[node] = 0;
      end else if (!open[node]) begin
        closed_cycles[node]++;
      end else if (closed_cycles[node] != 0) begin
        closures[node]++;
        if (closed_cycles[node] < 8) begin
          fail($sformatf("node %0d closed its port for only %0d cycles", node, closed_cycles[node]));
        end
        closed_cycles[node] = 0;
      end
    end
  end

  task automatic start_closure_check();
    for (int node = 0; node < NODES; node++) begin
      closures[node] = 0;
    end
    closure_check = 1;
  endtask

  task automatic finish_closure_check(input string what);
    for (int wait_cycle = 0; wait_cycle < 400 && !(fab_req_ready && &link_rsp_ready); wait_cycle++) begin
      @(posedge clk);
    end
    @(posedge clk);
    closure_check = 0;
    for (int node = 0; node < NODES; node++) begin
      if (closures[node] == 0) begin
        fail($sformatf("node %0d never closed and reopened its port %s", node, what));
      end
    end
  endtask

  // The test_mode run clocks the design and the bench from the five scan clocks, all alike, while
  // clk and ring_clk run on their own and must be ignored.
  assign dut_clk = scan_clocking ? free_clk : clk;
  assign dut_ring_clk = scan_clocking ? free_ring_clk : ring_clk;
  assign scan_clk_top = scan_clocking & clk;
  assign scan_clk_link = {LINKS{scan_clocking & clk}};

  // clocks
  real ring_phase_ns;
  real core_period_ns;
  longint watchdog_cycles;
  logic [31:0] sequence_random;
  string fault_instance;

  task automatic run_clocks();
    fork
      forever begin
        #(core_period_ns / 2.0) free_clk = 1'b1;
        #(core_period_ns - core_period_ns / 2.0) free_clk = 1'b0;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #5.0 free_ring_clk = 1'b1;
          #5.0 free_ring_clk = 1'b0;
        end
      end
      forever begin
        if (scan_clocking) begin
          #5.0 clk = 1'b1;
          ring_clk = 1'b1;
          #5.0 clk = 1'b0;
          ring_clk = 1'b0;
        end else begin
          @(free_clk or free_ring_clk);
          clk = free_clk;
          ring_clk = free_ring_clk;
        end
      end
    join_none
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // register ring access
  task automatic ring_frame(input logic [31:0] frame, output logic [31:0] reply, output bit ok);
    u_ring.send(frame);
    u_ring.receive(ok, reply);
  endtask

  task automatic check_reply(input logic [31:0] frame, input logic [31:0] reply, input bit ok, input int node);
    if (!ok) begin
      fail($sformatf("ring frame %h to node %0d was lost", frame, node));
    end else if (reply[31:16] != {RING_REPLY, 2'b00, 4'd0, frame[23:16]}) begin
      fail($sformatf("ring frame %h to node %0d came back as %h", frame, node, reply));
    end else if (frame[31:30] == RING_WRITE && reply[15:0] != frame[15:0]) begin
      fail($sformatf("ring write %h to node %0d came back as %h", frame, node, reply));
    end
  endtask

  task automatic register_read(input int node, input logic [7:0] address, output logic [15:0] value);
    logic [31:0] frame;
    logic [31:0] reply;
    bit ok;
    frame = {RING_READ, 2'b00, 4'(node), address, 16'h0000};
    ring_frame(frame, reply, ok);
    check_reply(frame, reply, ok, node);
    value = reply[15:0];
  endtask

  task automatic register_write(input int node, input logic [7:0] address, input logic [15:0] value);
    logic [31:0] frame;
    logic [31:0] reply;
    bit ok;
    frame = {RING_WRITE, 2'b00, 4'(node), address, value};
    ring_frame(frame, reply, ok);
    check_reply(frame, reply, ok, node);
  endtask

  task automatic expect_register(input int node, input logic [7:0] address, input logic [15:0] expected,
                                 input logic [15:0] mask, input string what);
    logic [15:0] value;
    register_read(node, address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: node %0d register %h reads %h, expected %h under mask %h", what, node, address, value,
                     expected, mask));
    end
  endtask

  function automatic logic [31:0] node_frame(input logic [1:0] command, input int node, input logic [7:0] address,
                                             input logic [15:0] value);
    return {command, 2'b00, 4'(node), address, value};
  endfunction

  // Queue one frame for every node, back to back.
  task automatic ring_send_all(input logic [1:0] command, input logic [7:0] address, input logic [15:0] value);
    for (int node = 0; node < NODES; node++) begin
      u_ring.send(node_frame(command, node, address, value));
    end
  endtask

  task automatic ring_receive_all(input logic [1:0] command, input logic [7:0] address, input logic [15:0] value,
                                  output logic [15:0] values [NODES]);
    logic [31:0] reply;
    bit ok;
    for (int node = 0; node < NODES; node++) begin
      u_ring.receive(ok, reply);
      check_reply(node_frame(command, node, address, value), reply, ok, node);
      values[node] = reply[15:0];
    end
  endtask

  // Send one frame to every node back to back and collect the replies in order.
  task automatic ring_all(input logic [1:0] command, input logic [7:0] address, input logic [15:0] value,
                          output logic [15:0] values [NODES]);
    ring_send_all(command, address, value);
    ring_receive_all(command, address, value, values);
  endtask

  // Wait until the first of the queued frames enters the ring, and return that ring edge. Node n
  // takes the last byte of the n-th frame of a back-to-back group on edge first + 6n + 3.
  task automatic first_frame_edge(input int bytes_before, output longint edge_number);
    do begin
      @(posedge ring_clk);
      #(0.01);
    end while (u_ring.bytes_sent == bytes_before);
    edge_number = u_ring.last_frame_edge;
  endtask

  // Read one register of every node and compare each under a mask.
  task automatic expect_all(input logic [7:0] address, input logic [15:0] expected [NODES], input logic [15:0] mask,
                            input string what);
    logic [15:0] values [NODES];
    ring_all(RING_READ, address, 16'h0000, values);
    for (int node = 0; node < NODES; node++) begin
      if (((values[node] ^ expected[node]) & mask) != 16'h0000) begin
        fail($sformatf("%s: node %0d register %h reads %h, expected %h under mask %h", what, node, address,
                       values[node], expected[node], mask));
      end
    end
  endtask

  localparam logic [15:0] IDS [NODES] = '{16'h52A0, 16'h52A1, 16'h52A1, 16'h52A1, 16'h52A1};
  localparam logic [15:0] ZEROS [NODES] = '{default: 16'h0000};
  localparam logic [15:0] IDLE [NODES] = '{default: 16'h0010};
  localparam logic [15:0] REFUSED [NODES] = '{default: 16'h0008};

  task automatic check_counters(input item_t item);
    logic [15:0] expected [NODES];
    wait_ring_cycles(8);
    expected[0] = item.first[15:0];
    for (int link = 0; link < LINKS; link++) begin
      expected[link + 1] = item.first[16 + 16 * link +: 16] + 16'(stale_extra[link]);
    end
    expect_all(REGISTER_COUNT_A, expected, 16'hFFFF, "MISALIGNED_COUNT and STALE_COUNT");
    expected[0] = 16'h0000;
    for (int link = 0; link < LINKS; link++) begin
      expected[link + 1] = item.second[16 * link +: 16];
    end
    expect_all(REGISTER_COUNT_B, expected, 16'hFFFF, "LENGTH_ERROR_COUNT");
    $display("cycle %0d: counters match the model (misaligned %0d)", cycle, item.first[15:0]);
  endtask

  task automatic expect_zero_counters();
    expect_all(REGISTER_COUNT_A, ZEROS, 16'hFFFF, "counts after a core reset");
    expect_all(REGISTER_COUNT_B, ZEROS, 16'hFFFF, "counts after a core reset");
  endtask

  // stream control
  task automatic wait_hold();
    while (driver_state != DRIVER_HOLD && driver_state != DRIVER_DONE) begin
      @(posedge clk);
    end
  endtask

  function automatic logic [3:0] held_kind();
    if (driver_state == DRIVER_DONE) begin
      return RECORD_FILE_END;
    end
    if (position < 0) begin
      return RECORD_HEADER;
    end
    return items[position].kind;
  endfunction

  task automatic resume_driver();
    resume = 1;
    while (resume) begin
      @(posedge clk);
    end
  endtask

  // Serve counter checks and epoch ends, and hand every pause to `pause_hook`.

  task automatic serve_stream(input bit stop_at_pause);
    logic [3:0] kind;
    forever begin
      wait_hold();
      kind = held_kind();
      case (kind)
        RECORD_FILE_END: return;
        RECORD_COUNTERS: begin
          check_counters(items[position]);
          resume_driver();
        end
        RECORD_PAUSE: begin
          if (stop_at_pause) begin
            return;
          end
          resume_driver();
        end
        default: resume_driver();
      endcase
    end
  endtask

  // Pulse rst_n for `length` cycles from the clock edge that the caller waits for.
  task automatic core_reset(input int length);
    rst_n <= #(drive_skew_ns) 1'b0;
    wait_cycles(length);
    rst_n <= #(drive_skew_ns) 1'b1;
    @(posedge clk);
  endtask

  task automatic ring_reset(input real length_ns);
    #(drive_skew_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // Wait until the ring takes a frame again after a ring reset.
  task automatic wait_ring_usable();
    while (!u_ring.usable(ring_cycle)) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic configure_links(input int minimum [LINKS], input int maximum [LINKS]);
    for (int link = 0; link < LINKS; link++) begin
      delay_min[link] = minimum[link];
      delay_max[link] = maximum[link];
    end
  endtask

  // workload
  bit window_done;

  task automatic measure_window();
    int lowest;
    real gbps;
    longint start;
    start = cycle;
    while (backlog_due[0] < 16 || backlog_due[1] < 16 || backlog_due[2] < 16 || backlog_due[3] < 16) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail("the link models never built a backlog of 16 due responses");
        return;
      end
    end
    window_start = cycle + 1;
    window_end = window_start + 2200;
    $display("cycle %0d: throughput window opens for 2200 cycles", window_start);
    while (cycle <= window_end) begin
      @(posedge clk);
    end
    if (driver_state == DRIVER_DONE || held_kind() != RECORD_REQUEST) begin
      fail("the workload stream ran out inside the throughput window");
    end
    lowest = window_flits[0];
    for (int link = 0; link < LINKS; link++) begin
      $display("link %0d: %0d flits accepted, a flit offered in %0d of 2200 cycles", link, window_flits[link],
               window_offered[link]);
      if (window_flits[link] < lowest) begin
        lowest = window_flits[link];
      end
    end
    gbps = 128.0 * lowest / (2200.0 * period_ns);
    $display("FIGURE window_start_ns %0.1f", window_start * period_ns);
    $display("FIGURE window_end_ns %0.1f", window_end * period_ns);
    $display("FIGURE link_gbps %0.1f", gbps);
    window_done = 1;
  endtask

  task automatic run_workload();
    configure_links('{20, 24, 28, 32}, '{40, 56, 72, 88});
    window_done = 0;
    fork
      measure_window();
    join_none
    serve_stream(0);
    while (!window_done) begin
      @(posedge clk);
    end
  endtask

  task automatic run_random();
    configure_links('{4, 8, 2, 16}, '{40, 90, 16, 140});
    gap_percent = 10;
    client_ready_mode = READY_RANDOM;
    client_ready_percent = 75;
    link_ready_mode = READY_RANDOM;
    link_ready_percent = 80;
    fabric_idle_percent = 15;
    serve_stream(0);
  endtask

  task automatic run_backpressure();
    configure_links('{3, 5, 7, 9}, '{20, 30, 40, 50});
    client_ready_mode = READY_TOGGLE;
    link_ready_mode = READY_TOGGLE;
    serve_stream(1);
    $display("cycle %0d: ready held high from now on", cycle);
    client_ready_mode = READY_ALWAYS;
    link_ready_mode = READY_ALWAYS;
    resume_driver();
    serve_stream(0);
  endtask

  // Drive every STALE_COUNT past bit 13 with two-flit responses to free tags.
  task automatic flood_stale(input int count);
    for (int link = 0; link < LINKS; link++) begin
      stale_flood[link] = count;
      stale_pending[link] += count;
      stale_extra[link] += count;
    end
    while (!drained()) begin
      @(posedge clk);
    end
    $display("cycle %0d: %0d stale responses sent on every link", cycle, count);
  endtask

  task automatic run_errors();
    configure_links('{5, 5, 5, 5}, '{30, 30, 30, 30});
    serve_stream(1);
    flood_stale(8192);
    resume_driver();
    serve_stream(0);
    for (int id = 0; id < entries.size(); id++) begin
      if (answer_seen.exists(id)) begin
        $display("free order: %s returned answer %0d of %0d", describe(id), answer_seen[id], answer_count(id));
      end
    end
  endtask

  // reset_core
  task automatic ring_during_core_reset();
    for (int round = 0; round < 2; round++) begin
      expect_all(REGISTER_ID, IDS, 16'hFFFF, "ID while the core resets");
    end
  endtask

  task automatic run_reset_core();
    int accepted_before;
    configure_links('{4, 6, 8, 10}, '{40, 50, 60, 70});
    client_ready_mode = READY_RANDOM;
    client_ready_percent = 85;
    link_ready_mode = READY_RANDOM;
    link_ready_percent = 90;
    serve_stream(1);
    accepted_before = accepted_total;
    resume = 1;
    while (accepted_total < accepted_before + 150) begin
      @(posedge clk);
    end
    $display("cycle %0d: core reset for 16 cycles with %0d requests open", cycle,
             link_order[0].size() + link_order[1].size() + link_order[2].size() + link_order[3].size()
             - released[0] - released[1] - released[2] - released[3]);
    fork
      ring_during_core_reset();
      begin
        wait_ring_cycles(6);
        @(posedge clk);
        core_reset(16);
      end
    join
    wait_hold();
    if (held_kind() != RECORD_PAUSE || first_accept_after_reset < 0) begin
      fail("the first request after the core reset was not taken");
    end
    $display("cycle %0d: first request after the core reset taken %0d edges after rst_n rose", cycle,
             first_accept_after_reset - core_rise);
    wait_ring_cycles(6);
    expect_zero_counters();
    $display("cycle %0d: counters read 0 after the core reset", cycle);
    resume_driver();
    serve_stream(0);
  endtask

  // reset_ring
  task automatic run_reset_ring();
    logic [31:0] frame;
    logic [31:0] reply;
    bit ok;
    configure_links('{4, 8, 2, 16}, '{40, 90, 16, 140});
    client_ready_mode = READY_RANDOM;
    client_ready_percent = 80;
    link_ready_mode = READY_RANDOM;
    link_ready_percent = 85;
    serve_stream(1);
    resume = 1;
    register_write(0, REGISTER_CONTROL, 16'h0001);
    frame = {RING_READ, 2'b00, 4'd4, REGISTER_STATUS, 16'h0000};
    u_ring.send(frame);
    wait_ring_cycles(5);
    $display("cycle %0d: ring reset for 40 ns with a frame on the ring", cycle);
    fork
      u_ring.receive(ok, reply);
      begin
        #(1.3);
        ring_reset(40.0);
      end
    join
    if (ok) begin
      fail($sformatf("frame %h came back as %h across a ring reset", frame, reply));
    end
    wait_ring_usable();
    expect_register(0, REGISTER_CONTROL, 16'h0000, 16'hFFFF, "CONTROL right after the ring reset");
    expect_register(4, REGISTER_ID, 16'h52A1, 16'hFFFF, "ID after the ring reset");
    wait_ring_cycles(6);
    expect_register(0, REGISTER_STATUS, 16'h0000, 16'h000F, "STATUS after the ring reset");
    $display("cycle %0d: ring usable after its reset, CONTROL cleared", cycle);
    serve_stream(0);
  endtask

  // reset_both
  task automatic run_reset_both();
    int node;
    logic [31:0] frame;
    longint target;
    longint latest_first_accept;
    configure_links('{4, 6, 8, 10}, '{30, 40, 50, 60});
    client_ready_mode = READY_RANDOM;
    client_ready_percent = 85;
    link_ready_mode = READY_RANDOM;
    link_ready_percent = 90;
    resume_driver();
    for (int sweep = 0; sweep < 66; sweep++) begin
      wait_cycles(random_range(sequence_random, 20, 140));
      node = sweep % NODES;
      bist_window = 1;
      frame = {RING_WRITE, 2'b00, 4'(node), REGISTER_CONTROL, 16'h0001};
      u_ring.send(frame);
      @(posedge ring_clk);
      @(posedge ring_clk);
      target = u_ring.last_frame_edge + 2 * node + 1;
      while (ring_cycle < target) begin
        @(posedge ring_clk);
      end
      @(posedge clk);
      wait_cycles(sweep);
      fork
        core_reset(16);
        ring_reset(40.0);
      join
      wait_ring_usable();
      u_ring.clear();
      expect_register(node, REGISTER_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after both resets");
      wait_ring_cycles(6);
      expect_register(node, REGISTER_STATUS, 16'h0000, 16'h000F, "STATUS after both resets");
      bist_window = 0;
      if (first_accept_after_reset < 0) begin
        fail($sformatf("sweep %0d: the first request after both resets was not taken", sweep));
      end
      latest_first_accept = first_accept_after_reset - core_rise;
      first_accept_after_reset = -1;
    end
    $display("cycle %0d: 66 resets swept across a CONTROL write, the last first request taken %0d edges after rst_n rose",
             cycle, latest_first_accept);
    serve_stream(0);
  endtask

  // bist
  localparam string LATE_MACROS [NODES] = '{
    "rru_tb.dut.u_queue_high.u_macro",
    "rru_tb.dut.u_link0.u_payload.u_pair0_low.u_macro",
    "rru_tb.dut.u_link1.u_payload.u_pair1_high.u_macro",
    "rru_tb.dut.u_link2.u_payload.u_pair2_low.u_macro",
    "rru_tb.dut.u_link3.u_payload.u_pair3_high.u_macro"
  };
  localparam logic [15:0] LATE_MAPS [NODES] = '{16'h0002, 16'h0001, 16'h0008, 16'h0010, 16'h0080};

  // March C- takes one operation per cycle: w0 over the 128 words, four elements of two operations,
  // then r0. An engine starts about 44 cycles after its node's write edge (ring node, synchronizer
  // and the eight-cycle wait), so its final r0 element runs from about 1,196 to 1,324 cycles after
  // that edge. The fault is held for 40 cycles in the middle of it. The element before reads 1, so a
  // stuck-at-1 there is found only by an engine that reads every word in the final element.
  localparam int ENABLE_CYCLES = 44;
  localparam int FINAL_ELEMENT_CYCLES = 1152;

  task automatic late_fault(input int node, input longint first_edge);
    while (ring_cycle < first_edge + 6 * node + 3) begin
      @(posedge ring_clk);
    end
    wait_cycles(ENABLE_CYCLES + FINAL_ELEMENT_CYCLES + 32);
    rru_fault_pkg::fault_instance = LATE_MACROS[node];
    rru_fault_pkg::fault_bit = 40 + node;
    rru_fault_pkg::fault_value = 1'b1;
    wait_cycles(40);
    rru_fault_pkg::fault_bit = -1;
  endtask

  task automatic run_bist_once(input int failing_node, input bit late_faults);
    logic [15:0] values [NODES];
    logic [15:0] maps [NODES];
    bit busy_seen [NODES];
    bit finished;
    bit failing;
    int bytes_before;
    longint first_edge;
    bist_window = 1;
    bytes_before = u_ring.bytes_sent;
    ring_send_all(RING_WRITE, REGISTER_CONTROL, 16'h0001);
    first_frame_edge(bytes_before, first_edge);
    if (late_faults) begin
      for (int node = 0; node < NODES; node++) begin
        automatic int faulty = node;
        fork
          late_fault(faulty, first_edge);
        join_none
      end
    end
    ring_receive_all(RING_WRITE, REGISTER_CONTROL, 16'h0001, values);
    for (int node = 0; node < NODES; node++) begin
      busy_seen[node] = 0;
    end
    finished = 0;
    for (int poll = 0; poll < 60 && !finished; poll++) begin
      ring_all(RING_READ, REGISTER_STATUS, 16'h0000, values);
      finished = 1;
      for (int node = 0; node < NODES; node++) begin
        busy_seen[node] |= values[node][0];
        finished &= values[node][1];
        if (values[node][3]) begin
          fail($sformatf("node %0d refused BIST from idle", node));
        end
      end
      if (!expect_closed) begin
        expect_closed = 1;
        for (int node = 0; node < NODES; node++) begin
          expect_closed &= values[node][0] | values[node][1];
        end
        for (int link = 0; link < LINKS; link++) begin
          inject_stale[link] = expect_closed;
        end
      end
    end
    if (!finished) begin
      fail("BIST did not finish within 60 status polls");
    end
    ring_all(RING_READ, REGISTER_FAIL_MAP, 16'h0000, maps);
    for (int node = 0; node < NODES; node++) begin
      if (!busy_seen[node]) begin
        fail($sformatf("node %0d never showed bist_busy", node));
      end
      failing = late_faults || node == failing_node;
      if (values[node][2:0] != {failing, 2'b10}) begin
        fail($sformatf("node %0d STATUS after BIST is %h", node, values[node]));
      end
      if (late_faults && maps[node] != LATE_MAPS[node]) begin
        fail($sformatf("node %0d BIST_FAIL_MAP is %h after a late fault, expected %h", node, maps[node],
                       LATE_MAPS[node]));
      end
      if (!late_faults && (node == failing_node ? !$onehot(maps[node]) : maps[node] != 16'h0000)) begin
        fail($sformatf("node %0d BIST_FAIL_MAP is %h", node, maps[node]));
      end
      if (maps[node] >= (node == 0 ? 16'h0004 : 16'h0100)) begin
        fail($sformatf("node %0d BIST_FAIL_MAP %h names a macro it does not have", node, maps[node]));
      end
    end
    $display("cycle %0d: BIST done, fail maps %h %h %h %h %h", cycle, maps[0], maps[1], maps[2], maps[3], maps[4]);
    expect_closed = 0;
    ring_all(RING_WRITE, REGISTER_CONTROL, 16'h0000, values);
    while (!drained()) begin
      @(posedge clk);
    end
    wait_ring_cycles(6);
    expect_all(REGISTER_STATUS, IDLE, 16'hFFFF, "STATUS after bist_enable cleared");
    expect_all(REGISTER_FAIL_MAP, ZEROS, 16'hFFFF, "BIST_FAIL_MAP after bist_enable cleared");
    bist_window = 0;
  endtask

  // Each node's held responses are answered at an offset in core cycles from the ring edge on which
  // the node takes its CONTROL write. The top turns idle when its atomic's done report arrives, a
  // partition when its read has left the client port. A level asked for BIST closes its ports and
  // decides eight cycles later, so it must run when it was answered long before its request and
  // refuse when it was answered long after, since a closed partition takes no response and the
  // top's done report cannot precede its answer. The first two repeats check both ends, and the
  // others halve the interval between them for each node, so that its level turns idle ever
  // closer to the cycle in which it decides, wherever that cycle lies. The STATUS read and the
  // CONTROL clear follow in the same group of frames, 20 and 40 ring cycles after each write.
  localparam int SWEEP_EARLY = -16;
  localparam int SWEEP_LATE = 48;

  task automatic drain_sweep_step(input int offsets [NODES], output bit ran [NODES]);
    logic [15:0] values [NODES];
    logic [15:0] cleared [NODES];
    int bytes_before;
    longint first_edge;
    realtime first_ns;
    int answered;
    bytes_before = u_ring.bytes_sent;
    ring_send_all(RING_WRITE, REGISTER_CONTROL, 16'h0001);
    ring_send_all(RING_READ, REGISTER_STATUS, 16'h0000);
    ring_send_all(RING_WRITE, REGISTER_CONTROL, 16'h0000);
    first_frame_edge(bytes_before, first_edge);

    // Take the time of the edge that first_frame_edge names, one ring cycle after the present one.
    first_ns = $realtime - 0.01 + 10.0;
    answered = 0;

    // Answer each node at its own offset, which may lie before its write edge.
    for (int node = 0; node < NODES; node++) begin
      automatic int late = node;
      automatic realtime answer_ns = first_ns + 10.0 * (6 * late + 3) + offsets[late] * period_ns;
      fork
        begin
          if (answer_ns > $realtime) begin
            #(answer_ns - $realtime);
          end
          @(posedge clk);
          link_allow[late == 0 ? 0 : late - 1]++;
          answered++;
        end
      join_none
    end
    ring_receive_all(RING_WRITE, REGISTER_CONTROL, 16'h0001, values);
    ring_receive_all(RING_READ, REGISTER_STATUS, 16'h0000, values);
    ring_receive_all(RING_WRITE, REGISTER_CONTROL, 16'h0000, cleared);

    // A level either runs or refuses, never both.
    for (int node = 0; node < NODES; node++) begin
      ran[node] = 0;
      if (values[node][3:0] == 4'b0001 || values[node][3:0] == 4'b0010) begin
        ran[node] = 1;
      end else if (values[node][3:0] != 4'b1000) begin
        fail($sformatf("node %0d STATUS is %h after a BIST request at drain offset %0d", node, values[node],
                       offsets[node]));
      end
    end
    while (answered < NODES || !drained()) begin
      @(posedge clk);
    end
  endtask

  task automatic run_drain_sweep();
    int early [NODES];
    int late [NODES];
    int offsets [NODES];
    bit ran [NODES];
    string outcome;
    for (int node = 0; node < NODES; node++) begin
      early[node] = SWEEP_EARLY;
      late[node] = SWEEP_LATE;
    end
    for (int link = 0; link < LINKS; link++) begin
      link_hold[link] = 1;
    end
    bist_window = 1;
    for (int repeat_index = 0; items[position + 1].kind == RECORD_REQUEST; repeat_index++) begin
      resume_driver();
      serve_stream(1);
      while (headers[0] + headers[1] + headers[2] + headers[3]
             != link_order[0].size() + link_order[1].size() + link_order[2].size() + link_order[3].size()) begin
        @(posedge clk);
      end

      // Pick the offsets: both ends first, then the middle of each node's interval.
      for (int node = 0; node < NODES; node++) begin
        offsets[node] = repeat_index == 0 ? SWEEP_EARLY
                      : repeat_index == 1 ? SWEEP_LATE
                      : early[node] + (late[node] - early[node]) / 2;
      end
      start_closure_check();
      drain_sweep_step(offsets, ran);
      finish_closure_check("in the drain sweep");

      // Check the ends and narrow each node's interval.
      outcome = "";
      for (int node = 0; node < NODES; node++) begin
        outcome = {outcome, $sformatf(" %0d:%0d %s", node, offsets[node], ran[node] ? "ran" : "refused")};
        if (repeat_index == 0 && !ran[node]) begin
          fail($sformatf("node %0d refused BIST although its level was answered %0d cycles before the request",
                         node, -SWEEP_EARLY));
        end else if (repeat_index == 1 && ran[node]) begin
          fail($sformatf("node %0d ran BIST although its level was answered %0d cycles after the request", node,
                         SWEEP_LATE));
        end else if (repeat_index > 1 && ran[node]) begin
          early[node] = offsets[node];
        end else if (repeat_index > 1) begin
          late[node] = offsets[node];
        end
      end
      $display("cycle %0d: drain sweep %0d, node:offset outcome%s", cycle, repeat_index, outcome);
    end
    for (int link = 0; link < LINKS; link++) begin
      link_hold[link] = 0;
    end
    outcome = "";
    for (int node = 0; node < NODES; node++) begin
      outcome = {outcome, $sformatf(" node %0d ran at %0d and refused at %0d", node, early[node], late[node])};
    end
    $display("cycle %0d: BIST requested while draining,%s", cycle, outcome);
    wait_ring_cycles(6);
    expect_all(REGISTER_STATUS, IDLE, 16'hFFFF, "STATUS after the drain sweep");
    bist_window = 0;
  endtask

  // Send a frame that no node answers and compare what leaves the ring.
  task automatic expect_passed(input logic [31:0] frame, input logic [31:0] expected, input string what);
    logic [31:0] reply;
    bit ok;
    ring_frame(frame, reply, ok);
    if (!ok || reply != expected) begin
      fail($sformatf("%s %h came back as %h, expected %h", what, frame, reply, expected));
    end
  endtask

  task automatic check_ring_rules();
    logic [15:0] values [NODES];
    expect_all(REGISTER_ID, IDS, 16'hFFFF, "ID");
    expect_all(REGISTER_STATUS, IDLE, 16'hFFFF, "STATUS when idle");
    for (int address = 0; address < 8; address++) begin
      if (address != REGISTER_CONTROL) begin
        ring_all(RING_WRITE, address == 7 ? 8'h7F : 8'(address), 16'hFFFF, values);
      end
    end
    expect_all(REGISTER_ID, IDS, 16'hFFFF, "ID after writes to read-only registers");
    expect_all(8'h7F, ZEROS, 16'hFFFF, "an unmapped register after a write");
    expect_all(REGISTER_CONTROL, ZEROS, 16'hFFFF, "CONTROL after writes to other registers");
    expect_all(REGISTER_COUNT_A, ZEROS, 16'hFFFF, "counts after writes to them");
    expect_all(REGISTER_FAIL_MAP, ZEROS, 16'hFFFF, "BIST_FAIL_MAP after writes to it");
    expect_passed({RING_READ, 2'b00, 4'd5, REGISTER_ID, 16'h0000}, {RING_READ, 2'b00, 4'd0, REGISTER_ID, 16'h0000},
                  "a read for node 5");
    expect_passed({RING_WRITE, 2'b00, 4'd9, REGISTER_CONTROL, 16'h0001},
                  {RING_WRITE, 2'b00, 4'd4, REGISTER_CONTROL, 16'h0001}, "a write for node 9");
    expect_passed({RING_EMPTY, 2'b00, 4'd0, 8'h5A, 16'hC3A5}, {RING_EMPTY, 2'b00, 4'd0, 8'h5A, 16'hC3A5},
                  "an empty frame");
    expect_passed({RING_REPLY, 2'b00, 4'd2, 8'h11, 16'h2233}, {RING_REPLY, 2'b00, 4'd2, 8'h11, 16'h2233},
                  "a reply frame");
    $display("cycle %0d: ring frames and registers behave", cycle);
  endtask

  task automatic run_bist();
    logic [15:0] values [NODES];
    configure_links('{4, 6, 8, 10}, '{30, 30, 30, 30});
    serve_stream(1);
    check_ring_rules();
    run_bist_once(-1, 0);
    rru_fault_pkg::fault_instance = fault_instance;
    rru_fault_pkg::fault_bit = 17;
    rru_fault_pkg::fault_value = 1'b1;
    $display("cycle %0d: bit 17 of %s stuck at 1", cycle, fault_instance);
    run_bist_once(3, 0);
    rru_fault_pkg::fault_bit = -1;
    resume_driver();

    // Hold every link's responses so that every level holds traffic.
    serve_stream(1);
    for (int link = 0; link < LINKS; link++) begin
      link_hold[link] = 1;
    end
    resume_driver();
    serve_stream(1);
    wait_cycles(200);
    bist_window = 1;
    start_closure_check();
    ring_all(RING_WRITE, REGISTER_CONTROL, 16'h0001, values);
    wait_ring_cycles(8);
    expect_all(REGISTER_STATUS, REFUSED, 16'h000F, "STATUS with traffic held");
    finish_closure_check("for a refused BIST request");
    $display("cycle %0d: BIST refused at every node while traffic is held", cycle);

    // The ports must be open again, so the traffic completes with bist_enable still set.
    bist_window = 0;
    for (int link = 0; link < LINKS; link++) begin
      link_hold[link] = 0;
    end
    resume_driver();
    serve_stream(1);
    expect_all(REGISTER_STATUS, REFUSED, 16'h000F, "STATUS after the held traffic completed");
    ring_all(RING_WRITE, REGISTER_CONTROL, 16'h0000, values);
    wait_ring_cycles(6);
    expect_all(REGISTER_STATUS, IDLE, 16'hFFFF, "STATUS after the refused run is cleared");

    run_drain_sweep();
    run_bist_once(-1, 1);
    resume_driver();
    serve_stream(0);
  endtask

  // atomic_rate
  localparam int RATE_SKIP = 2 * ATOMIC_SLOTS;

  // Every request must reach its link after the one before it in fabric order, so that no read
  // passes an atomic that waits for a slot. With every link_req_ready high the partitions' equal
  // pipelines keep the dispatch order at the link ports.
  task automatic check_dispatch_order(output int atomics [$]);
    for (int id = 0; id < entries.size(); id++) begin
      if (!header_edge.exists(id)) begin
        fail($sformatf("%s never reached its link", describe(id)));
        return;
      end
      if (id > 0 && header_edge[id] <= header_edge[id - 1]) begin
        fail($sformatf("%s reached its link at cycle %0d, not after the older %s at cycle %0d", describe(id),
                       header_edge[id], describe(id - 1), header_edge[id - 1]));
      end
      if (is_atomic(id)) begin
        atomics.push_back(id);
      end
    end
  endtask

  // Find how long a slot stays held inside the unit, as seen at the link ports: the largest H for
  // which no atomic reached its link while ATOMIC_SLOTS older ones had taken their last flit less
  // than H cycles earlier or not at all.
  function automatic int slot_hold(int atomics [$], int first, int last);
    int worst;
    for (int hold = 0; hold <= 40; hold++) begin
      worst = 0;
      for (int index = first; index < last; index++) begin
        int held;
        held = 1;
        for (int older = index - 2 * ATOMIC_SLOTS; older < index; older++) begin
          if (older >= 0 && done_edge[atomics[older]] > header_edge[atomics[index]] - hold) begin
            held++;
          end
        end
        worst = held > worst ? held : worst;
      end
      if (worst > ATOMIC_SLOTS) begin
        return hold - 1;
      end
    end
    return 40;
  endfunction

  // Measure the atomics' rate between the headers of two atomics away from the stream's ends, and
  // their mean round trip at the link ports.
  task automatic check_atomic_rate();
    int atomics [$];
    int first;
    int last;
    int counted;
    int reads;
    int hold;
    longint cycles;
    real rate;
    real read_rate;
    real round_trip;
    real deviation;
    if (!rate_check) begin
      fail("the vectors hold no rate check");
      return;
    end
    check_dispatch_order(atomics);
    if (atomics.size() < 4 * RATE_SKIP) begin
      fail($sformatf("only %0d atomics reached their links", atomics.size()));
      return;
    end
    first = atomics[RATE_SKIP];
    last = atomics[atomics.size() - RATE_SKIP];
    counted = atomics.size() - 2 * RATE_SKIP;
    cycles = header_edge[last] - header_edge[first];
    rate = real'(counted) / real'(cycles);
    round_trip = 0.0;
    for (int index = RATE_SKIP; index < atomics.size() - RATE_SKIP; index++) begin
      round_trip += real'(done_edge[atomics[index]] - header_edge[atomics[index]]);
    end
    round_trip /= real'(counted);
    reads = 0;
    for (int id = first; id < last; id++) begin
      reads += is_atomic(id) ? 0 : 1;
    end
    read_rate = real'(reads) / real'(cycles);
    hold = slot_hold(atomics, RATE_SKIP, atomics.size() - RATE_SKIP);
    $display("cycle %0d: %0d atomics and %0d reads reached their links in %0d cycles", cycle, counted, reads,
             cycles);
    $display("FIGURE atomic_rate %0.4f", rate);
    $display("FIGURE atomic_read_rate %0.4f", read_rate);
    $display("FIGURE atomic_round_trip_cycles %0.2f", round_trip);
    $display("FIGURE atomic_hold_cycles %0d", hold);

    // Compare with the model, whose round trip the link models must have kept.
    if (round_trip < real'(rate_round_trip) - 1.0 || round_trip > real'(rate_round_trip) + 1.0) begin
      fail($sformatf("the atomics' round trip was %0.2f cycles, not the model's %0d", round_trip, rate_round_trip));
    end
    if (hold != rate_hold_cycles) begin
      fail($sformatf("a slot stays held %0d cycles inside the unit, the model says %0d", hold, rate_hold_cycles));
    end
    deviation = 100.0 * (rate - rate_expected) / rate_expected;
    $display("atomic rate %0.4f a cycle against the model's %0.4f (%0d slots / (%0d + %0d)), %0.2f%% off, within %0.1f%%",
             rate, rate_expected, rate_slots, rate_hold_cycles, rate_round_trip, deviation, rate_tolerance_percent);
    if (deviation > rate_tolerance_percent || deviation < -rate_tolerance_percent) begin
      fail($sformatf("atomic rate %0.4f a cycle is %0.2f%% off the model's %0.4f", rate, deviation, rate_expected));
    end
  endtask

  task automatic run_atomic_rate();
    serve_stream(0);
    check_atomic_rate();
  endtask

  // test_mode
  task automatic run_test_mode();
    configure_links('{2, 3, 4, 5}, '{12, 16, 20, 24});
    client_ready_mode = READY_RANDOM;
    client_ready_percent = 80;
    serve_stream(1);
    expect_all(REGISTER_ID, IDS, 16'hFFFF, "ID on the scan clocks");
    $display("cycle %0d: the ring runs on the scan clocks", cycle);
    resume_driver();
    serve_stream(0);
  endtask

  // main sequence
  initial begin
    int seed;
    real watchdog_ns;
    string vectors_path;

    // Hold the design's assertions off until the first reset has acted. A
    // gate-level run starts the registers at random, so a partition simulated
    // as RTL sees random state before the top's reset reaches it.
    $assertoff;
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    free_clk = 1'b0;
    free_ring_clk = 1'b0;
    scan_in = '0;
    for (int link = 0; link < LINKS; link++) begin
      link_hold[link] = 0;
      link_allow[link] = 0;
      inject_stale[link] = 0;
      stale_flood[link] = 0;
      window_flits[link] = 0;
      window_offered[link] = 0;
      backlog_due[link] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.909;
    end
    scan_clocking = test_name == "test_mode";
    test_mode = scan_clocking;
    period_ns = scan_clocking ? 10.0 : core_period_ns;
    if (!$value$plusargs("fault_instance=%s", fault_instance)) begin
      fault_instance = "rru_tb.dut.u_link2.u_payload.u_pair1_high.u_macro";
    end
    drive_skew_ns = period_ns / 5.0;
    sequence_random = 32'hC0FFEE ^ 32'(seed) * 32'h9E3779B9;
    driver_random = 32'hFAB0 ^ 32'(seed) * 32'h85EBCA6B;
    for (int index = 0; index < test_name.len(); index++) begin
      sequence_random ^= 32'(test_name[index]) << (index % 24);
    end
    ring_phase_ns = 0.001 * random_range(sequence_random, 0, 9999);
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk 10 ns from %0.3f ns", test_name, seed, core_period_ns,
             ring_phase_ns);

    if (!$value$plusargs("vectors=%s", vectors_path)) begin
      vectors_path = {"tests/cases/", test_name, ".hex"};
    end
    parse_vectors(vectors_path);
    watchdog_cycles = 40 * entries.size() + 60000;
    if (test_name == "reset_both") begin
      watchdog_cycles += 120000;
    end
    watchdog_ns = watchdog_cycles * period_ns;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
        report_missing();
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    run_clocks();

    // Hold both resets for longer than their minimum lengths while both clocks run.
    wait_cycles(24);
    wait_ring_cycles(5);
    ring_rst_n = 1'b1;
    @(posedge clk);
    rst_n <= #(drive_skew_ns) 1'b1;
    wait_cycles(4);
    $asserton;

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "bist": run_bist();
      "test_mode": run_test_mode();
      "atomic_rate": run_atomic_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (driver_state != DRIVER_DONE) begin
      fail($sformatf("the stream stopped at item %0d of %0d", position, items.size()));
    end
    if (!drained()) begin
      report_missing();
    end
    if (test_name == "workload" && latency_checks == 0) begin
      fail("no response was checked against the eight-edge bound");
    end
    $display("%0d responses checked, %0d ordering checks, %0d latency checks, %0d responses with a free order",
             responses_checked, ordering_checks, latency_checks, free_answers);
    $display("at most %0d atomics were in flight at once", atomics_peak);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
