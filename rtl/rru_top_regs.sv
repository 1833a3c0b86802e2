// Top register block, ring clock
module rru_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,

  output logic        bist_enable,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_refused,
  input  logic [1:0]  bist_fail_map,
  input  logic        idle,
  input  logic [15:0] misaligned_gray
);

  logic [22:0] core_values;
  logic [22:0] ring_values;
  logic [4:0]  status;
  logic [1:0]  fail_map;
  logic [15:0] count_gray;
  logic [15:0] count;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
    end else if (reg_write && reg_address == rru_pkg::REG_CONTROL) begin
      bist_enable <= reg_write_data[0];
    end
  end

  // Bring the core status into the ring domain bit by bit. The count is Gray coded, so a read
  // while it counts gives the old or the new value; a read while a core reset clears it is undefined.
  assign core_values = {misaligned_gray, bist_fail_map, idle, bist_refused, bist_fail, bist_done, bist_busy};

  for (genvar b = 0; b < 23; b++) begin : g_sync
    rru_sync u_sync (
      .clk      (clk),
      .async_in (core_values[b]),
      .sync_out (ring_values[b])
    );
  end

  assign status = ring_values[4:0];
  assign fail_map = ring_values[6:5];
  assign count_gray = ring_values[22:7];

  // misaligned count in binary
  for (genvar b = 0; b < 16; b++) begin : g_count_binary
    assign count[b] = ^count_gray[15:b];
  end

  // read
  always_comb begin
    case (reg_address)
      rru_pkg::REG_ID: reg_read_data = rru_pkg::ID_TOP;
      rru_pkg::REG_CONTROL: reg_read_data = {15'd0, bist_enable};
      rru_pkg::REG_STATUS: reg_read_data = {11'd0, status};
      rru_pkg::REG_BIST_FAIL_MAP: reg_read_data = {14'd0, fail_map};
      rru_pkg::REG_COUNT_A: reg_read_data = count;
      default: reg_read_data = 16'd0;
    endcase
  end

endmodule
