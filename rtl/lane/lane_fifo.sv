module lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   space,
  output logic                   out_valid,
  output logic [WIDTH-1:0]       out_data,
  output logic [COUNT_WIDTH-1:0] count
);

  // entry 0 is the output register; entries move down on a pop
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] push_here;
  logic             popped;

  assign out_valid = entry_valid[0];
  assign out_data = entry_data[0];
  assign popped = pop && entry_valid[0];
  assign space = !entry_valid[DEPTH-1] || popped;

  always_comb begin
    count = '0;
    for (int index = 0; index < DEPTH; index++) begin
      count = count + COUNT_WIDTH'(entry_valid[index]);
    end
    shifted_valid = popped ? (entry_valid >> 1) : entry_valid;
    for (int index = 0; index < DEPTH; index++) begin
      if (index == 0) begin
        push_here[index] = push && !shifted_valid[index];
      end else begin
        push_here[index] = push && !shifted_valid[index] && shifted_valid[index - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | push_here;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        entry_data[index] <= '0;
      end
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (push_here[index]) begin
          entry_data[index] <= push_data;
        end else if (popped && index + 1 < DEPTH) begin
          entry_data[index] <= entry_data[(index + 1) % DEPTH];
        end
      end
    end
  end

endmodule
