module lme_search_ctrl
  import lme_pkg::*;
#(
  parameter int COLUMNS = 24
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_enable,
  input  logic        job_valid,
  input  search_job_t job,
  output logic        job_ready,
  output logic        buffer_release,
  output logic        release_buffer,
  input  logic        credit_return,
  output logic        search_busy,
  output logic        read_enable,
  output logic        read_buffer,
  output logic [5:0]  read_window_row,
  output logic [3:0]  read_block_row,
  output logic [1:0]  read_pass,
  output logic        read_first,
  output logic        read_last
);

  localparam int PASSES = 48 / COLUMNS;
  localparam int CREDITS = 4;

  logic       reading;
  logic       buffer;
  logic       final_read;
  logic [2:0] credits;
  logic       start;
  logic       counter_clk;

  logic [3:0] row;
  logic [1:0] pass;
  logic [5:0] offset;
  logic [5:0] window_row;

  logic row_wrap;
  logic pass_wrap;

  // job take
  // a search starts only when its first read can follow the last read of
  // the previous one, while placeholders pass at any time
  assign job_ready = ~core_reset & job_valid & (credits != 3'd0)
                   & (job.placeholder | ~reading | final_read);
  assign start = job_ready & ~job.placeholder;

  // credits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= 3'(CREDITS);
    end else if (job_ready != credit_return) begin
      if (job_ready) begin
        credits <= credits - 3'd1;
      end else begin
        credits <= credits + 3'd1;
      end
    end
  end

  // search state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reading <= 1'b0;
      buffer <= 1'b0;
      final_read <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        buffer <= job.buffer;
      end else if (final_read) begin
        reading <= 1'b0;
      end
      final_read <= reading & (row == 4'd14) & pass_wrap & (offset == 6'd47);
    end
  end

  // offset, pass and row counters
  assign row_wrap = (row == 4'd15);
  assign pass_wrap = (pass == 2'(PASSES - 1));

  lme_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (reading | core_reset),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (core_reset || final_read) begin
      row <= '0;
      pass <= '0;
      offset <= '0;
      window_row <= '0;
    end else begin
      row <= row + 4'd1;
      if (!row_wrap) begin
        window_row <= window_row + 6'd1;
      end else if (!pass_wrap) begin
        pass <= pass + 2'd1;
        window_row <= offset;
      end else begin
        pass <= '0;
        offset <= offset + 6'd1;
        window_row <= offset + 6'd1;
      end
    end
  end

  // memory reads and array control
  assign read_enable = reading;
  assign read_buffer = buffer;
  assign read_window_row = window_row;
  assign read_block_row = row;
  assign read_pass = pass;
  assign read_first = (row == 4'd0);
  assign read_last = row_wrap;

  assign buffer_release = final_read;
  assign release_buffer = buffer;
  assign search_busy = reading;

endmodule
