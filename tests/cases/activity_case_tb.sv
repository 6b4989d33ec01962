module activity_case_tb;
  logic clk = 0;
  logic in_a = 0;
  logic in_b = 0;
  wire out_y;
  wire out_q;

  activity_case dut (.clk, .in_a, .in_b, .out_y, .out_q);

  always #0.5 clk = ~clk;

  initial begin
    repeat (40) begin
      @(negedge clk);
      {in_a, in_b} = {in_a, in_b} + 1;
    end
    $finish;
  end
endmodule
