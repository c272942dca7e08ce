module lme_state_mem (
  input  logic             clk,
  input  logic             init_write,
  input  logic [1:0]       init_bank,
  input  logic [7:0]       init_address,
  input  logic [63:0]      init_data,
  input  logic             read_grid,
  input  logic [2:0]       read_enable,
  input  logic [2:0][7:0]  read_address,
  output logic [2:0][63:0] read_data,
  input  logic             write_grid,
  input  logic [2:0]       write_enable,
  input  logic [7:0]       write_address,
  input  logic [63:0]      write_data
);

  logic [2:0]       grid_a_enable;
  logic [2:0]       grid_a_write;
  logic [2:0][7:0]  grid_a_address;
  logic [63:0]      grid_a_data;
  logic [2:0][63:0] grid_a_read;
  logic [2:0]       grid_b_enable;
  logic [2:0]       grid_b_write;
  logic [2:0][7:0]  grid_b_address;
  logic [2:0][63:0] grid_b_read;
  logic             data_grid;

  // bank enables and addresses
  // a write takes the bank's address; the solver never reads a bank that it writes in the same cycle
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      grid_a_write[bank] = (init_write && init_bank == 2'(bank)) || (!write_grid && write_enable[bank]);
      grid_a_enable[bank] = grid_a_write[bank] || (!read_grid && read_enable[bank]);
      grid_b_write[bank] = write_grid && write_enable[bank];
      grid_b_enable[bank] = grid_b_write[bank] || (read_grid && read_enable[bank]);

      if (init_write) begin
        grid_a_address[bank] = init_address;
      end else if (grid_a_write[bank]) begin
        grid_a_address[bank] = write_address;
      end else begin
        grid_a_address[bank] = read_address[bank];
      end
      grid_b_address[bank] = grid_b_write[bank] ? write_address : read_address[bank];
    end
  end

  assign grid_a_data = init_write ? init_data : write_data;

  lme_ram_256x64 u_grid_a_bank0 (
    .clk          (clk),
    .enable       (grid_a_enable[0]),
    .write_enable (grid_a_write[0]),
    .address      (grid_a_address[0]),
    .write_data   (grid_a_data),
    .read_data    (grid_a_read[0])
  );

  lme_ram_256x64 u_grid_a_bank1 (
    .clk          (clk),
    .enable       (grid_a_enable[1]),
    .write_enable (grid_a_write[1]),
    .address      (grid_a_address[1]),
    .write_data   (grid_a_data),
    .read_data    (grid_a_read[1])
  );

  lme_ram_256x64 u_grid_a_bank2 (
    .clk          (clk),
    .enable       (grid_a_enable[2]),
    .write_enable (grid_a_write[2]),
    .address      (grid_a_address[2]),
    .write_data   (grid_a_data),
    .read_data    (grid_a_read[2])
  );

  lme_ram_256x64 u_grid_b_bank0 (
    .clk          (clk),
    .enable       (grid_b_enable[0]),
    .write_enable (grid_b_write[0]),
    .address      (grid_b_address[0]),
    .write_data   (write_data),
    .read_data    (grid_b_read[0])
  );

  lme_ram_256x64 u_grid_b_bank1 (
    .clk          (clk),
    .enable       (grid_b_enable[1]),
    .write_enable (grid_b_write[1]),
    .address      (grid_b_address[1]),
    .write_data   (write_data),
    .read_data    (grid_b_read[1])
  );

  lme_ram_256x64 u_grid_b_bank2 (
    .clk          (clk),
    .enable       (grid_b_enable[2]),
    .write_enable (grid_b_write[2]),
    .address      (grid_b_address[2]),
    .write_data   (write_data),
    .read_data    (grid_b_read[2])
  );

  // read data of the grid read in the previous cycle
  always_ff @(posedge clk) begin
    data_grid <= read_grid;
  end

  assign read_data = data_grid ? grid_b_read : grid_a_read;

endmodule
