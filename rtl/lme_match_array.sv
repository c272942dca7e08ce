module lme_match_array #(
  parameter int COLUMNS = 24
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     test_enable,
  input  logic                     read_enable,
  input  logic [1:0]               read_pass,
  input  logic                     read_first,
  input  logic                     read_last,
  input  logic [511:0]             window_row,
  input  logic [127:0]             block_row,
  output logic                     candidate_valid,
  output logic [COLUMNS-1:0][15:0] candidate_sad
);

  localparam int PASSES = 48 / COLUMNS;
  localparam int GROUP_COLUMNS = 6;
  localparam int GROUPS = (COLUMNS + GROUP_COLUMNS - 1) / GROUP_COLUMNS;

  // stage 1 follows the macro read, stage 5 feeds the accumulators
  logic [5:1] stage_valid;
  logic [4:1] stage_first;
  logic [4:1] stage_last;
  logic       candidate_last;

  logic [PASSES-1:0]       pass_select;
  logic [GROUPS-1:0][127:0] block_copy;

  // control pipeline
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
      candidate_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:1], read_enable};
      candidate_valid <= stage_valid[5] & candidate_last;
    end
  end

  // the row tags have no reset and must stay on the free-running clock, so
  // that a tag beside a set stage_valid bit always belongs to that read
  always_ff @(posedge clk) begin
    stage_first <= {stage_first[3:1], read_first};
    stage_last <= {stage_last[3:1], read_last};
    candidate_last <= stage_last[4];
  end

  always_comb begin
    for (int p = 0; p < PASSES; p++) begin
      pass_select[p] = (read_pass == 2'(p));
    end
  end

  // block row copies, one beside each group of columns
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic         copy_clk;
    logic [127:0] copy;

    lme_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (stage_valid[1]),
      .test_enable (test_enable),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy <= block_row;
    end

    assign block_copy[group] = copy;
  end

  // column c evaluates dx = PASSES * c + p and reads pixels PASSES * c onwards
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    lme_sad_column #(
      .PASSES (PASSES)
    ) u_column (
      .clk               (clk),
      .core_reset        (core_reset),
      .test_enable       (test_enable),
      .pass_select       (pass_select),
      .window_pixels     (window_row[8*PASSES*c +: 8*(PASSES+15)]),
      .block_pixels      (block_copy[c / GROUP_COLUMNS]),
      .operand_enable    (stage_valid[1]),
      .difference_enable (stage_valid[2]),
      .partial_enable    (stage_valid[3]),
      .row_enable        (stage_valid[4]),
      .accumulate_enable (stage_valid[5]),
      .first_row         (stage_first[4]),
      .last_row          (stage_last[4]),
      .candidate_sad     (candidate_sad[c])
    );
  end

endmodule
