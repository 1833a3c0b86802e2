// Bottrop-RRU top level
module rru_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_clk_top,
  input  logic         scan_clk_l0,
  input  logic         scan_clk_l1,
  input  logic         scan_clk_l2,
  input  logic         scan_clk_l3,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [127:0] fab_req_data,

  output logic         link0_req_valid,
  input  logic         link0_req_ready,
  output logic [127:0] link0_req_data,
  input  logic         link0_rsp_valid,
  output logic         link0_rsp_ready,
  input  logic [127:0] link0_rsp_data,
  output logic         cli0_rsp_valid,
  input  logic         cli0_rsp_ready,
  output logic [127:0] cli0_rsp_data,
  output logic         cli0_rsp_last,
  output logic [10:0]  cli0_rsp_info,
  output logic         link1_req_valid,
  input  logic         link1_req_ready,
  output logic [127:0] link1_req_data,
  input  logic         link1_rsp_valid,
  output logic         link1_rsp_ready,
  input  logic [127:0] link1_rsp_data,
  output logic         cli1_rsp_valid,
  input  logic         cli1_rsp_ready,
  output logic [127:0] cli1_rsp_data,
  output logic         cli1_rsp_last,
  output logic [10:0]  cli1_rsp_info,
  output logic         link2_req_valid,
  input  logic         link2_req_ready,
  output logic [127:0] link2_req_data,
  input  logic         link2_rsp_valid,
  output logic         link2_rsp_ready,
  input  logic [127:0] link2_rsp_data,
  output logic         cli2_rsp_valid,
  input  logic         cli2_rsp_ready,
  output logic [127:0] cli2_rsp_data,
  output logic         cli2_rsp_last,
  output logic [10:0]  cli2_rsp_info,
  output logic         link3_req_valid,
  input  logic         link3_req_ready,
  output logic [127:0] link3_req_data,
  input  logic         link3_rsp_valid,
  output logic         link3_rsp_ready,
  input  logic [127:0] link3_rsp_data,
  output logic         cli3_rsp_valid,
  input  logic         cli3_rsp_ready,
  output logic [127:0] cli3_rsp_data,
  output logic         cli3_rsp_last,
  output logic [10:0]  cli3_rsp_info,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  logic                top_clk;
  logic                top_ring_clk;
  logic [3:0]          link_clk;
  logic                core_rst_n;
  logic                ring_sync_rst_n;

  logic                fabric_valid;
  logic                fabric_ready;
  logic [127:0]        fabric_data;
  logic                fabric_empty;
  logic                misaligned;
  logic                misaligned_accepted;
  logic [15:0]         misaligned_gray;

  logic                head_valid;
  logic [127:0]        head_data;
  logic [127:0]        next_data;
  logic                queue_empty;
  logic                queue_write_enable;
  logic [6:0]          queue_write_address;
  logic [127:0]        queue_write_data;
  logic                queue_read_enable;
  logic [6:0]          queue_read_address;
  logic [127:0]        queue_read_data;

  logic                match;
  logic                slots_full;
  logic [6:0]          free_slot;
  logic                slots_empty;
  logic                pop;
  logic                advance;
  logic                allocate;
  logic                dispatch_empty;
  logic [3:0]          alloc_valid;
  logic [3:0]          alloc_ready;
  logic [3:0][134:0]   alloc_data;
  logic [3:0]          done_valid;
  logic [3:0][6:0]     done_slot;

  logic                bist_enable;
  logic                bist_enable_core;
  logic                idle;
  logic                close_ports;
  logic                bist_active;
  logic                bist_busy;
  logic                bist_done;
  logic                bist_fail;
  logic                bist_refused;
  logic [1:0]          bist_fail_map;
  logic                bist_write_enable;
  logic [6:0]          bist_write_address;
  logic [63:0]         bist_write_data;
  logic                bist_read_enable;
  logic [6:0]          bist_read_address;
  logic                macro_write_enable;
  logic [6:0]          macro_write_address;
  logic [127:0]        macro_write_data;
  logic                macro_read_enable;
  logic [6:0]          macro_read_address;

  logic [4:0][15:0]    scan_chain;
  logic [4:0]          ring_valid;
  logic [4:0][7:0]     ring_data;
  logic                reg_write;
  logic [7:0]          reg_address;
  logic [15:0]         reg_write_data;
  logic [15:0]         reg_read_data;

  // clocks
  rru_clock_mux u_clock_mux_top (
    .functional_clk (clk),
    .test_clk       (scan_clk_top),
    .select_test    (test_mode),
    .clk_out        (top_clk)
  );

  rru_clock_mux u_clock_mux_link0 (
    .functional_clk (clk),
    .test_clk       (scan_clk_l0),
    .select_test    (test_mode),
    .clk_out        (link_clk[0])
  );

  rru_clock_mux u_clock_mux_link1 (
    .functional_clk (clk),
    .test_clk       (scan_clk_l1),
    .select_test    (test_mode),
    .clk_out        (link_clk[1])
  );

  rru_clock_mux u_clock_mux_link2 (
    .functional_clk (clk),
    .test_clk       (scan_clk_l2),
    .select_test    (test_mode),
    .clk_out        (link_clk[2])
  );

  rru_clock_mux u_clock_mux_link3 (
    .functional_clk (clk),
    .test_clk       (scan_clk_l3),
    .select_test    (test_mode),
    .clk_out        (link_clk[3])
  );

  rru_clock_mux u_clock_mux_ring (
    .functional_clk (ring_clk),
    .test_clk       (scan_clk_top),
    .select_test    (test_mode),
    .clk_out        (top_ring_clk)
  );

  // resets
  rru_reset_sync u_reset_sync_core (
    .clk       (top_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  rru_reset_sync u_reset_sync_ring (
    .clk       (top_ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_sync_rst_n)
  );

  // fabric request port
  rru_port_in #(
    .WIDTH (128),
    .DEPTH (4)
  ) u_fabric_port (
    .clk       (top_clk),
    .rst_n     (core_rst_n),
    .hold_off  (close_ports),
    .in_valid  (fab_req_valid),
    .in_ready  (fab_req_ready),
    .in_data   (fab_req_data),
    .out_valid (fabric_valid),
    .out_ready (fabric_ready),
    .out_data  (fabric_data),
    .empty     (fabric_empty)
  );

  // Count a request that starts off a flit boundary or leaves its 64-byte block. The count is
  // taken one cycle after the request enters the queue, to keep the check off the counter's path.
  assign misaligned = (|fabric_data[9:6]) | (3'(fabric_data[11:10]) + 3'(fabric_data[5:4]) > 3'd3);

  always_ff @(posedge top_clk) begin
    if (!core_rst_n) begin
      misaligned_accepted <= 1'b0;
    end else begin
      misaligned_accepted <= fabric_valid & fabric_ready & misaligned;
    end
  end

  rru_gray_counter #(
    .WIDTH (16)
  ) u_misaligned_count (
    .clk       (top_clk),
    .rst_n     (core_rst_n),
    .increment (misaligned_accepted),
    .gray      (misaligned_gray)
  );

  // request queue
  rru_request_queue u_request_queue (
    .clk               (top_clk),
    .rst_n             (core_rst_n),
    .write_valid       (fabric_valid),
    .write_ready       (fabric_ready),
    .write_data        (fabric_data),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .pop               (pop),
    .next_data         (next_data),
    .empty             (queue_empty),
    .mem_write_enable  (queue_write_enable),
    .mem_write_address (queue_write_address),
    .mem_write_data    (queue_write_data),
    .mem_read_enable   (queue_read_enable),
    .mem_read_address  (queue_read_address),
    .mem_read_data     (queue_read_data)
  );

  // queue macros, given to the BIST engine while it runs
  assign macro_write_enable = bist_active ? bist_write_enable : queue_write_enable;
  assign macro_write_address = bist_active ? bist_write_address : queue_write_address;
  assign macro_write_data = bist_active ? {2{bist_write_data}} : queue_write_data;
  assign macro_read_enable = bist_active ? bist_read_enable : queue_read_enable;
  assign macro_read_address = bist_active ? bist_read_address : queue_read_address;

  rru_sram_128x64 u_queue_low (
    .clk           (top_clk),
    .write_enable  (macro_write_enable),
    .write_address (macro_write_address),
    .write_data    (macro_write_data[63:0]),
    .read_enable   (macro_read_enable),
    .read_address  (macro_read_address),
    .read_data     (queue_read_data[63:0])
  );

  rru_sram_128x64 u_queue_high (
    .clk           (top_clk),
    .write_enable  (macro_write_enable),
    .write_address (macro_write_address),
    .write_data    (macro_write_data[127:64]),
    .read_enable   (macro_read_enable),
    .read_address  (macro_read_address),
    .read_data     (queue_read_data[127:64])
  );

  // hazard match and atomic slots
  rru_hazard u_hazard (
    .clk        (top_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .head_block (head_data[rru_pkg::REQ_ADDRESS_LSB + 6 +: rru_pkg::BLOCK_BITS]),
    .next_block (next_data[rru_pkg::REQ_ADDRESS_LSB + 6 +: rru_pkg::BLOCK_BITS]),
    .advance    (advance),
    .allocate   (allocate),
    .done_valid (done_valid),
    .done_slot  (done_slot),
    .match      (match),
    .full       (slots_full),
    .free_slot  (free_slot),
    .empty      (slots_empty)
  );

  // dispatch toward the partitions
  rru_dispatch u_dispatch (
    .clk         (top_clk),
    .rst_n       (core_rst_n),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .next_data   (next_data),
    .match       (match),
    .full        (slots_full),
    .free_slot   (free_slot),
    .pop         (pop),
    .advance     (advance),
    .allocate    (allocate),
    .empty       (dispatch_empty),
    .alloc_valid (alloc_valid),
    .alloc_ready (alloc_ready),
    .alloc_data  (alloc_data)
  );

  // memory BIST
  always_ff @(posedge top_clk) begin
    if (!core_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= fabric_empty & queue_empty & slots_empty & dispatch_empty;
    end
  end

  rru_sync u_bist_enable_sync (
    .clk      (top_clk),
    .async_in (bist_enable),
    .sync_out (bist_enable_core)
  );

  rru_bist #(
    .MACROS (2)
  ) u_bist (
    .clk               (top_clk),
    .rst_n             (core_rst_n),
    .enable            (bist_enable_core),
    .idle              (idle),
    .close_ports       (close_ports),
    .active            (bist_active),
    .busy              (bist_busy),
    .done              (bist_done),
    .fail              (bist_fail),
    .refused           (bist_refused),
    .fail_map          (bist_fail_map),
    .mem_write_enable  (bist_write_enable),
    .mem_write_address (bist_write_address),
    .mem_write_data    (bist_write_data),
    .mem_read_enable   (bist_read_enable),
    .mem_read_address  (bist_read_address),
    .mem_read_data     (queue_read_data)
  );

  // register ring, node 0
  rru_ring_node u_ring_node (
    .clk            (top_ring_clk),
    .rst_n          (ring_sync_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  rru_top_regs u_regs (
    .clk             (top_ring_clk),
    .rst_n           (ring_sync_rst_n),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .bist_enable     (bist_enable),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_refused    (bist_refused),
    .bist_fail_map   (bist_fail_map),
    .idle            (idle),
    .misaligned_gray (misaligned_gray)
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data = ring_data[4];

  // Chain the partitions' scan ports. The top's own chains follow u_link3 when the scan
  // flip-flops are stitched in the layout.
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[4];

  // partitions
  rru_link u_link0 (
    .clk            (link_clk[0]),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .alloc_valid    (alloc_valid[0]),
    .alloc_ready    (alloc_ready[0]),
    .alloc_data     (alloc_data[0]),
    .done_valid     (done_valid[0]),
    .done_slot      (done_slot[0]),
    .link_req_valid (link0_req_valid),
    .link_req_ready (link0_req_ready),
    .link_req_data  (link0_req_data),
    .link_rsp_valid (link0_rsp_valid),
    .link_rsp_ready (link0_rsp_ready),
    .link_rsp_data  (link0_rsp_data),
    .cli_rsp_valid  (cli0_rsp_valid),
    .cli_rsp_ready  (cli0_rsp_ready),
    .cli_rsp_data   (cli0_rsp_data),
    .cli_rsp_last   (cli0_rsp_last),
    .cli_rsp_info   (cli0_rsp_info),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  rru_link u_link1 (
    .clk            (link_clk[1]),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .alloc_valid    (alloc_valid[1]),
    .alloc_ready    (alloc_ready[1]),
    .alloc_data     (alloc_data[1]),
    .done_valid     (done_valid[1]),
    .done_slot      (done_slot[1]),
    .link_req_valid (link1_req_valid),
    .link_req_ready (link1_req_ready),
    .link_req_data  (link1_req_data),
    .link_rsp_valid (link1_rsp_valid),
    .link_rsp_ready (link1_rsp_ready),
    .link_rsp_data  (link1_rsp_data),
    .cli_rsp_valid  (cli1_rsp_valid),
    .cli_rsp_ready  (cli1_rsp_ready),
    .cli_rsp_data   (cli1_rsp_data),
    .cli_rsp_last   (cli1_rsp_last),
    .cli_rsp_info   (cli1_rsp_info),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  rru_link u_link2 (
    .clk            (link_clk[2]),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .alloc_valid    (alloc_valid[2]),
    .alloc_ready    (alloc_ready[2]),
    .alloc_data     (alloc_data[2]),
    .done_valid     (done_valid[2]),
    .done_slot      (done_slot[2]),
    .link_req_valid (link2_req_valid),
    .link_req_ready (link2_req_ready),
    .link_req_data  (link2_req_data),
    .link_rsp_valid (link2_rsp_valid),
    .link_rsp_ready (link2_rsp_ready),
    .link_rsp_data  (link2_rsp_data),
    .cli_rsp_valid  (cli2_rsp_valid),
    .cli_rsp_ready  (cli2_rsp_ready),
    .cli_rsp_data   (cli2_rsp_data),
    .cli_rsp_last   (cli2_rsp_last),
    .cli_rsp_info   (cli2_rsp_info),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  rru_link u_link3 (
    .clk            (link_clk[3]),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .alloc_valid    (alloc_valid[3]),
    .alloc_ready    (alloc_ready[3]),
    .alloc_data     (alloc_data[3]),
    .done_valid     (done_valid[3]),
    .done_slot      (done_slot[3]),
    .link_req_valid (link3_req_valid),
    .link_req_ready (link3_req_ready),
    .link_req_data  (link3_req_data),
    .link_rsp_valid (link3_rsp_valid),
    .link_rsp_ready (link3_rsp_ready),
    .link_rsp_data  (link3_rsp_data),
    .cli_rsp_valid  (cli3_rsp_valid),
    .cli_rsp_ready  (cli3_rsp_ready),
    .cli_rsp_data   (cli3_rsp_data),
    .cli_rsp_last   (cli3_rsp_last),
    .cli_rsp_info   (cli3_rsp_info),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4])
  );

endmodule
