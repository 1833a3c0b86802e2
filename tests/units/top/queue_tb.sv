// Request queue unit test
module queue_tb;

  import top_unit_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         write_valid = 1'b0;
  logic         write_ready;
  logic [127:0] write_data = '0;
  logic         head_valid;
  logic [127:0] head_data;
  logic         pop = 1'b0;
  logic [127:0] next_data;
  logic         empty;
  logic         mem_write_enable;
  logic [6:0]   mem_write_address;
  logic [127:0] mem_write_data;
  logic         mem_read_enable;
  logic [6:0]   mem_read_address;
  logic [127:0] mem_read_data;

  int           write_percent = 0;
  int           pop_percent = 0;
  int           accepted = 0;
  int           popped = 0;
  int           sequence_number = 0;
  logic         advanced = 1'b0;
  logic [127:0] expected_head;
  logic [127:0] model [$];

  always #0.5 clk = ~clk;

  rru_unit_watchdog #(
    .TIMEOUT_NS (400000)
  ) u_watchdog ();

  rru_request_queue dut (.*);

  rru_sram_128x64 u_low (
    .clk           (clk),
    .write_enable  (mem_write_enable),
    .write_address (mem_write_address),
    .write_data    (mem_write_data[63:0]),
    .read_enable   (mem_read_enable),
    .read_address  (mem_read_address),
    .read_data     (mem_read_data[63:0])
  );

  rru_sram_128x64 u_high (
    .clk           (clk),
    .write_enable  (mem_write_enable),
    .write_address (mem_write_address),
    .write_data    (mem_write_data[127:64]),
    .read_enable   (mem_read_enable),
    .read_address  (mem_read_address),
    .read_data     (mem_read_data[127:64])
  );

  // check against a queue model on every edge
  always @(posedge clk) begin
    if (rst_n) begin
      check(empty == (model.size() == 0), $sformatf("empty %b with %0d entries", empty, model.size()));
      check(!advanced || !head_valid || head_data == expected_head, "head differs from the entry offered before");
      if (pop) begin
        check(head_valid && model.size() > 0 && head_data == model[0], "popped a wrong head");
        if (model.size() != 0) begin
          void'(model.pop_front());
        end
        popped++;
      end
      if (write_valid && write_ready) begin
        model.push_back(write_data);
        accepted++;
      end
      advanced <= pop | ~head_valid;
      expected_head <= next_data;
    end
  end

  // drive on the falling edge
  always @(negedge clk) begin
    if (!write_valid || write_ready) begin
      write_valid <= ($urandom_range(99) < write_percent);
      write_data <= {$urandom, $urandom, $urandom, 32'(sequence_number)};
      sequence_number++;
    end
    pop <= head_valid && ($urandom_range(99) < pop_percent);
  end

  task automatic drain();
    write_percent = 0;
    pop_percent = 100;
    repeat (400) @(posedge clk);
    check(model.size() == 0 && empty, $sformatf("%0d entries left after draining", model.size()));
  endtask

  // Hold the macro model's checks off until the reset has acted, because the queue reads the
  // macros from its unknown start state until then.
  initial begin
    $assertoff;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    $asserton;

    $display("fill without pops");
    write_percent = 100;
    repeat (300) @(posedge clk);
    check(accepted == 132 && !write_ready, $sformatf("accepted %0d, ready %b; expected 132 in the macros and the head entries", accepted, write_ready));
    drain();
    finish_case("fill");

    $display("random writes and pops");
    write_percent = 50;
    pop_percent = 50;
    repeat (3000) @(posedge clk);
    write_percent = 90;
    pop_percent = 30;
    repeat (1000) @(posedge clk);
    write_percent = 30;
    pop_percent = 90;
    repeat (1000) @(posedge clk);
    drain();
    finish_case("random");

    $display("one pop per cycle while streaming");
    write_percent = 100;
    pop_percent = 100;
    repeat (20) @(posedge clk);
    popped = 0;
    repeat (1000) @(posedge clk);
    check(popped == 1000, $sformatf("%0d pops in 1000 cycles", popped));
    drain();
    finish_case("stream");

    $display("reset with entries held");
    write_percent = 100;
    pop_percent = 20;
    repeat (100) @(posedge clk);
    rst_n = 1'b0;
    model.delete();
    write_percent = 0;
    pop_percent = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    check(empty && !head_valid && write_ready, $sformatf("after reset: empty %b head %b ready %b", empty, head_valid, write_ready));
    write_percent = 60;
    pop_percent = 60;
    repeat (500) @(posedge clk);
    drain();
    finish_case("reset");

    rru_unit_pkg::summary();
    $finish;
  end

endmodule
