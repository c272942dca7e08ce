module lme_core_regs
  import lme_pkg::*;
(
  input  logic          clk,
  input  logic          core_reset,
  input  logic          test_enable,

  input  logic          error_event,
  input  logic          frame_done,
  input  logic          frame_open,
  input  logic          search_busy,
  input  logic          solver_busy,

  input  logic          snapshot_valid,
  input  logic [43:0]   snapshot,

  input  logic          access_valid,
  input  logic [5:0]    access_request,
  output logic [15:0]   access_response,

  output logic          config_valid,
  output logic          core_enable,
  output frame_config_t core_config,
  output logic          irq
);

  logic        access_write;
  logic [2:0]  access_index;
  logic [1:0]  access_data;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  status_clear;
  logic [7:0]  error_low;
  logic [7:0]  error_high;
  logic [7:0]  frame_low;
  logic [7:0]  frame_high;
  logic [15:0] error_count;
  logic [15:0] frame_count;
  logic        count_error;
  logic        count_error_high;
  logic        count_frame_high;
  logic        error_low_gated_clk;
  logic        error_high_gated_clk;
  logic        frame_low_gated_clk;
  logic        frame_high_gated_clk;

  // configuration copy, held in the crossing's capture register
  assign core_enable = snapshot[43];
  assign core_config = snapshot[42:0];

  assign access_write = access_request[5];
  assign access_index = access_request[4:2];
  assign access_data = access_request[1:0];

  // interrupt state
  assign status_clear = (access_valid & access_write & (access_index == 3'd0)) ? access_data : 2'b00;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_valid <= 1'b0;
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq <= 1'b0;
    end else begin
      config_valid <= config_valid | snapshot_valid;
      irq_status <= {frame_done, error_event} | (irq_status & ~status_clear);
      if (access_valid & access_write & (access_index == 3'd1)) begin
        irq_enable <= access_data;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // event counters, a byte at a time so that no carry runs through all 16 bits
  assign count_error = error_event & ~&error_count;
  assign count_error_high = count_error & (&error_low);
  assign count_frame_high = frame_done & (&frame_low);

  lme_clock_gate u_error_low_gate (
    .clk         (clk),
    .enable      (count_error | core_reset),
    .test_enable (test_enable),
    .gated_clk   (error_low_gated_clk)
  );

  lme_clock_gate u_error_high_gate (
    .clk         (clk),
    .enable      (count_error_high | core_reset),
    .test_enable (test_enable),
    .gated_clk   (error_high_gated_clk)
  );

  always_ff @(posedge error_low_gated_clk) begin
    if (core_reset) begin
      error_low <= '0;
    end else begin
      error_low <= error_low + 8'd1;
    end
  end

  always_ff @(posedge error_high_gated_clk) begin
    if (core_reset) begin
      error_high <= '0;
    end else begin
      error_high <= error_high + 8'd1;
    end
  end

  lme_clock_gate u_frame_low_gate (
    .clk         (clk),
    .enable      (frame_done | core_reset),
    .test_enable (test_enable),
    .gated_clk   (frame_low_gated_clk)
  );

  lme_clock_gate u_frame_high_gate (
    .clk         (clk),
    .enable      (count_frame_high | core_reset),
    .test_enable (test_enable),
    .gated_clk   (frame_high_gated_clk)
  );

  always_ff @(posedge frame_low_gated_clk) begin
    if (core_reset) begin
      frame_low <= '0;
    end else begin
      frame_low <= frame_low + 8'd1;
    end
  end

  always_ff @(posedge frame_high_gated_clk) begin
    if (core_reset) begin
      frame_high <= '0;
    end else begin
      frame_high <= frame_high + 8'd1;
    end
  end

  assign error_count = {error_high, error_low};
  assign frame_count = {frame_high, frame_low};

  // read response
  always_comb begin
    access_response = '0;
    case (access_index)
      3'd0: access_response[1:0] = irq_status;
      3'd1: access_response[1:0] = irq_enable;
      3'd2: access_response = error_count;
      3'd3: access_response = frame_count;
      3'd4: access_response[3:0] = {solver_busy, search_busy, frame_open, config_valid};
      default: ;
    endcase
  end

endmodule
