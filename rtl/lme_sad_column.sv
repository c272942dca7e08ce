module lme_sad_column #(
  parameter int PASSES = 2
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     test_enable,
  input  logic [PASSES-1:0]        pass_select,
  input  logic [8*(PASSES+15)-1:0] window_pixels,
  input  logic [127:0]             block_pixels,
  input  logic                     operand_enable,
  input  logic                     difference_enable,
  input  logic                     partial_enable,
  input  logic                     row_enable,
  input  logic                     accumulate_enable,
  input  logic                     first_row,
  input  logic                     last_row,
  output logic [15:0]              candidate_sad
);

  logic [PASSES-1:0] select;
  logic [15:0][7:0]  operand_next;
  logic [15:0][7:0]  operand;
  logic [15:0][7:0]  difference;
  logic [3:0][9:0]   partial_sum;
  logic [1:0][10:0]  row_pair;
  logic              row_first;
  logic              row_last;
  logic [15:0]       accumulator;
  logic [15:0]       accumulator_next;

  logic operand_clk;
  logic difference_clk;
  logic partial_clk;
  logic row_clk;
  logic accumulate_clk;
  logic candidate_clk;

  // pass of the read in flight, one-hot
  // every column keeps its own copy so that the select lines stay short
  always_ff @(posedge clk) begin
    select <= pass_select;
  end

  // operand select
  // operand k takes pixel k + p in pass p. Nothing else may stand between the
  // window macros and the operand registers, because this is the read path.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      operand_next[k] = '0;
      for (int p = 0; p < PASSES; p++) begin
        operand_next[k] = operand_next[k] | ({8{select[p]}} & window_pixels[8*(k+p) +: 8]);
      end
    end
  end

  lme_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= operand_next;
  end

  // absolute differences
  lme_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_enable),
    .test_enable (test_enable),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    for (int k = 0; k < 16; k++) begin
      if (operand[k] > block_pixels[8*k +: 8]) begin
        difference[k] <= operand[k] - block_pixels[8*k +: 8];
      end else begin
        difference[k] <= block_pixels[8*k +: 8] - operand[k];
      end
    end
  end

  // adder tree, 16 to 4
  lme_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int group = 0; group < 4; group++) begin
      partial_sum[group] <= 10'(difference[4*group])
                          + 10'(difference[4*group+1])
                          + 10'(difference[4*group+2])
                          + 10'(difference[4*group+3]);
    end
  end

  // adder tree, 4 to 2
  // the last level of the tree is folded into the accumulator, whose
  // three-input add is shorter than a 4-to-1 sum after a register.
  // the row flags are registered here so that the accumulator sees a local copy
  lme_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_pair[0] <= 11'(partial_sum[0]) + 11'(partial_sum[1]);
    row_pair[1] <= 11'(partial_sum[2]) + 11'(partial_sum[3]);
    row_first <= first_row;
    row_last <= last_row;
  end

  // row accumulator
  // it keeps its reset, because the only mask on its old value is row_first,
  // which has none
  assign accumulator_next = (row_first ? 16'd0 : accumulator) + 16'(row_pair[0]) + 16'(row_pair[1]);

  lme_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable | core_reset),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (core_reset) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_next;
    end
  end

  // candidate SAD
  // it is held through the next pass, so the first compare level of the
  // tracker switches once a pass and not every cycle
  lme_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (accumulate_enable & row_last),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_sad <= accumulator_next;
  end

endmodule
