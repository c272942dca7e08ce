module lme_window_mem (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         window_write,
  input  logic         window_buffer,
  input  logic [5:0]   window_row,
  input  logic [1:0]   window_beat,
  input  logic [127:0] window_data,
  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [5:0]   read_row,
  output logic [511:0] read_data
);

  logic       bank_read;
  logic [6:0] read_address;
  logic [6:0] write_address;
  logic [3:0] beat_write;

  // no macro access while the core is in reset
  assign bank_read = read_enable & ~core_reset;
  assign read_address = {read_buffer, read_row};
  assign write_address = {window_buffer, window_row};

  // beat b carries pixels 16b to 16b+15, held by macros 2b and 2b+1
  always_comb begin
    for (int beat = 0; beat < 4; beat++) begin
      beat_write[beat] = window_write & ~core_reset & (window_beat == 2'(beat));
    end
  end

  lme_rf_128x64 u_bank0 (
    .clk           (clk),
    .read_enable   (bank_read),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (beat_write[0]),
    .write_address (write_address),
    .write_data    (window_data[63:0])
  );

  lme_rf_128x64 u_bank1 (
    .clk           (clk),
    .read_enable   (bank_read),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (beat_write[0]),
    .write_address (write_address),
    .write_data    (window_data[127:64])
  );

  lme_rf_128x64 u_bank2 (
    .clk           (clk),
    .read_enable   (bank_read),
    .read_address  (read_address),
    .read_data     (read_data[191:128]),
    .write_enable  (beat_write[1]),
    .write_address (write_address),
    .write_data    (window_data[63:0])
  );

  lme_rf_128x64 u_bank3 (
    .clk           (clk),
    .read_enable   (bank_read),
    .read_address  (read_address),
    .read_data     (read_data[255:192]),
    .write_enable  (beat_write[1]),
    .write_address (write_address),
    .write_data    (window_data[127:64])
  );

  lme_rf_128x64 u_bank4 (
    .clk           (clk),
    .read_enable   (bank_read),
    .read_address  (read_address),
    .read_data     (read_data[319:256]),
    .write_enable  (beat_write[2]),
    .write_address (write_address),
    .write_data    (window_data[63:0])
  );

  lme_rf_128x64 u_bank5 (
    .clk           (clk),
    .read_enable   (bank_read),
    .read_address  (read_address),
    .read_data     (read_data[383:320]),
    .write_enable  (beat_write[2]),
    .write_address (write_address),
    .write_data    (window_data[127:64])
  );

  lme_rf_128x64 u_bank6 (
    .clk           (clk),
    .read_enable   (bank_read),
    .read_address  (read_address),
    .read_data     (read_data[447:384]),
    .write_enable  (beat_write[3]),
    .write_address (write_address),
    .write_data    (window_data[63:0])
  );

  lme_rf_128x64 u_bank7 (
    .clk           (clk),
    .read_enable   (bank_read),
    .read_address  (read_address),
    .read_data     (read_data[511:448]),
    .write_enable  (beat_write[3]),
    .write_address (write_address),
    .write_data    (window_data[127:64])
  );

endmodule
