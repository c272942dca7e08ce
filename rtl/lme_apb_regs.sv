module lme_apb_regs
  import lme_pkg::*;
(
  input  logic          pclk,
  input  logic          apb_reset,
  input  logic          test_enable,
  input  logic          port_enable,

  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          core_running,

  output logic [43:0]   snapshot,

  output logic          access_start,
  output logic          access_abort,
  output logic [5:0]    access_request,
  input  logic          access_busy,
  input  logic          access_done,
  input  logic [15:0]   access_response
);

  localparam logic [31:0] ID_VALUE = 32'h4C4D4501;

  logic        enable;
  logic [6:0]  width_blocks;
  logic [10:0] height;
  logic [7:0]  lambda;
  logic [5:0]  iterations_m1;
  logic [3:0]  conf_shift;

  logic        ready;
  logic        error;
  logic        waiting;
  logic [31:0] read_data;
  logic [31:0] local_read;
  logic        new_access;
  logic        local_select;
  logic        core_select;
  logic        local_write;
  logic        respond;
  logic        register_gated_clk;
  logic        read_gated_clk;
  logic [6:0]  width_clamped;
  logic [10:0] height_clamped;
  logic [5:0]  iterations_clamped;
  logic [6:0]  iterations_read;
  logic [6:0]  vertex_row_blocks;
  frame_config_t snapshot_config;

  // exact for every 7-bit value
  function automatic logic [5:0] divide_by_three(input logic [6:0] value);
    return 6'((13'(value) * 13'd43) >> 7);
  endfunction

  // address decode
  assign local_select = (apb_paddr[11:5] == 7'd0);
  assign core_select = (apb_paddr[11:5] == 7'd1) & (~apb_paddr[4] | (apb_paddr[3:2] == 2'd0));
  assign new_access = apb_psel & ~ready & ~waiting;
  assign local_write = ready & apb_psel & apb_penable & apb_pwrite & local_select;

  // core register access
  assign access_request = {apb_pwrite, apb_paddr[4:2], apb_pwdata[1:0]};
  assign access_start = new_access & core_select & core_running & ~access_busy;
  assign access_abort = ~core_running;

  // write clamping
  always_comb begin
    if (apb_pwdata < 32'd64) begin
      width_clamped = 7'd4;
    end else if (apb_pwdata > 32'd1920) begin
      width_clamped = 7'd120;
    end else begin
      width_clamped = apb_pwdata[10:4];
    end

    if (apb_pwdata < 32'd48) begin
      height_clamped = 11'd48;
    end else if (apb_pwdata > 32'd1080) begin
      height_clamped = 11'd1080;
    end else begin
      height_clamped = apb_pwdata[10:0];
    end

    if (apb_pwdata == 32'd0) begin
      iterations_clamped = 6'd0;
    end else if (apb_pwdata > 32'd64) begin
      iterations_clamped = 6'd63;
    end else begin
      iterations_clamped = 6'(apb_pwdata[6:0] - 7'd1);
    end
  end

  // configuration registers
  lme_clock_gate u_register_gate (
    .clk         (pclk),
    .enable      (local_write | apb_reset),
    .test_enable (test_enable),
    .gated_clk   (register_gated_clk)
  );

  always_ff @(posedge register_gated_clk) begin
    if (apb_reset) begin
      enable <= 1'b0;
      width_blocks <= 7'd120;
      height <= 11'd1080;
      lambda <= 8'd8;
      iterations_m1 <= 6'd31;
      conf_shift <= 4'd4;
    end else begin
      case (apb_paddr[4:2])
        3'd0: enable <= apb_pwdata[0];
        3'd1: width_blocks <= width_clamped;
        3'd2: height <= height_clamped;
        3'd3: lambda <= apb_pwdata[7:0];
        3'd4: iterations_m1 <= iterations_clamped;
        3'd5: conf_shift <= apb_pwdata[3:0];
        default: ;
      endcase
    end
  end

  // local read
  assign iterations_read = {1'b0, iterations_m1} + 7'd1;

  always_comb begin
    local_read = '0;
    case (apb_paddr[4:2])
      3'd0: local_read[0] = enable;
      3'd1: local_read[10:4] = width_blocks;
      3'd2: local_read[10:0] = height;
      3'd3: local_read[7:0] = lambda;
      3'd4: local_read[6:0] = iterations_read;
      3'd5: local_read[3:0] = conf_shift;
      3'd7: local_read = ID_VALUE;
      default: ;
    endcase
  end

  // response to the bus
  always_comb begin
    respond = 1'b0;
    read_data = '0;
    if (waiting) begin
      respond = ~core_running | access_done;
      if (core_running) begin
        read_data[15:0] = access_response;
      end
    end else if (new_access) begin
      respond = ~core_select | ~core_running;
      if (local_select) begin
        read_data = local_read;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      ready <= 1'b0;
      waiting <= 1'b0;
      error <= 1'b0;
    end else begin
      ready <= respond;
      waiting <= access_start | (waiting & ~respond);
      if (respond) begin
        error <= (waiting | core_select) & ~core_running;
      end
    end
  end

  lme_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (respond | apb_reset),
    .test_enable (test_enable),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    if (apb_reset) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= read_data;
    end
  end

  assign apb_pready = ready & port_enable;
  assign apb_pslverr = error;

  // derived frame geometry
  assign vertex_row_blocks = 7'((height + 11'd95) >> 4);

  assign snapshot = {enable, snapshot_config};
  assign snapshot_config.block_cols = width_blocks;
  assign snapshot_config.block_rows = 7'((height + 11'd15) >> 4);
  assign snapshot_config.vertex_cols = divide_by_three(width_blocks + 7'd5);
  assign snapshot_config.vertex_rows = 5'(divide_by_three(vertex_row_blocks));
  assign snapshot_config.conf_shift = conf_shift;
  assign snapshot_config.lambda = lambda;
  assign snapshot_config.iterations_m1 = iterations_m1;

endmodule
