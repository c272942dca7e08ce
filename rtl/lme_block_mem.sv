module lme_block_mem (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         block_write,
  input  logic         block_buffer,
  input  logic [3:0]   block_row,
  input  logic [127:0] block_data,
  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [3:0]   read_row,
  output logic [127:0] read_data
);

  logic       bank_read;
  logic       bank_write;
  logic [5:0] read_address;
  logic [5:0] write_address;

  // no macro access while the core is in reset
  assign bank_read = read_enable & ~core_reset;
  assign bank_write = block_write & ~core_reset;

  // the upper half of each macro stays unused
  assign read_address = {1'b0, read_buffer, read_row};
  assign write_address = {1'b0, block_buffer, block_row};

  lme_rf_64x64 u_bank0 (
    .clk           (clk),
    .read_enable   (bank_read),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (bank_write),
    .write_address (write_address),
    .write_data    (block_data[63:0])
  );

  lme_rf_64x64 u_bank1 (
    .clk           (clk),
    .read_enable   (bank_read),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (bank_write),
    .write_address (write_address),
    .write_data    (block_data[127:64])
  );

endmodule
