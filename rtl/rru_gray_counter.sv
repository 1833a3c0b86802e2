// Gray-coded event counter
module rru_gray_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  // Decode the count from the Gray register. No binary copy is kept, because
  // synthesis merges its top bit with the Gray register's, and the synchroniser
  // must read the register that it names.
  always_comb begin
    count = gray;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      count = count ^ (count >> shift);
    end
  end

  assign count_next = count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gray <= '0;
    end else if (increment) begin
      gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
