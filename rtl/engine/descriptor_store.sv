module descriptor_store (
  input  logic                  clk,

  input  logic                  completion_read,
  input  logic [9:0]            completion_index,
  input  logic                  register_access,
  input  logic                  register_write,
  input  logic [9:0]            register_index,
  input  logic [127:0]          register_write_data,

  output logic [3:0][69:0]      completion_data,
  output logic [3:0][127:0]     read_data,

  input  logic                  bist_mode,
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic [7:0]            bist_address,
  input  logic [127:0]          bist_write_data
);

  logic [9:0]   index;
  logic         access;
  logic [3:0]   macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;

  // the register interface takes the port in the cycles it asks for, and completions wait then
  assign index = register_access ? register_index : completion_index;
  assign access = register_access || completion_read;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      if (bist_mode) begin
        macro_enable[macro] = bist_enable;
      end else begin
        macro_enable[macro] = access && (index[9:8] == 2'(macro));
      end
    end
  end

  assign macro_write = bist_mode ? bist_write : (register_access && register_write);
  assign macro_address = bist_mode ? bist_address : index[7:0];
  assign macro_write_data = bist_mode ? bist_write_data : register_write_data;

  sram_256x128 u_desc0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data[0])
  );

  sram_256x128 u_desc1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data[1])
  );

  sram_256x128 u_desc2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data[2])
  );

  sram_256x128 u_desc3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data[3])
  );

  for (genvar macro = 0; macro < 4; macro++) begin : g_completion
    assign completion_data[macro] = read_data[macro][69:0];
  end

endmodule
