module lme_term_mem (
  input  logic         clk,
  input  logic         term_write,
  input  logic [7:0]   term_write_address,
  input  logic [127:0] term_write_data,
  input  logic         term_read,
  input  logic [7:0]   term_read_address,
  output logic [127:0] term_read_data
);

  // median writes and solver reads never share a cycle
  lme_ram_256x128 u_bank0 (
    .clk          (clk),
    .enable       (term_write || term_read),
    .write_enable (term_write),
    .address      (term_write ? term_write_address : term_read_address),
    .write_data   (term_write_data),
    .read_data    (term_read_data)
  );

endmodule
