// Simulation model of the kit's 128x64 register file
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] stored;
  bit unread [128];
  realtime read_edge = 0.0;
  realtime write_edge = 0.0;

  // write with bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // read, with the bench's stuck-at fault applied to this instance only
  always_comb begin
    stored = memory[raddr_in];
    if (rru_fault_pkg::fault_bit >= 0 && rru_fault_pkg::selected($sformatf("%m"))) begin
      stored[rru_fault_pkg::fault_bit[5:0]] = rru_fault_pkg::fault_value;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stored;
    end
  end

  // Check that every word is written again before it is read again. Each payload word holds one
  // flit of one response and each queue word one request, so a second read of a word means a read
  // for another flit or request, whose data no port may use.
  always @(posedge wclk) begin
    if (wen_in) begin
      unread[waddr_in] = 1'b1;
      write_edge = $realtime;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      assert (unread[raddr_in])
      else $error("%m read word %0d again without writing it", raddr_in);
      unread[raddr_in] = 1'b0;
    end
  end

  // Check that writes are taken on rising edges of the read clock. The wrapper ties both ports to
  // one clock, and a write between two read clock edges would meet the write inputs half a cycle
  // after they were launched.
  always @(posedge rclk) begin
    assert (!(write_edge > read_edge && write_edge < $realtime))
    else $error("%m took a write at %0.3f ns, between read clock edges at %0.3f and %0.3f ns", write_edge,
                read_edge, $realtime);
    read_edge = $realtime;
  end

endmodule
