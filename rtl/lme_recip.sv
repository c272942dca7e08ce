module lme_recip (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_enable,
  input  logic        start,
  input  logic [7:0]  weight,
  input  logic [7:0]  lambda,
  input  logic [2:0]  neighbours,
  output logic        done,
  output logic [17:0] blend
);

  logic        busy;
  logic [4:0]  step;
  logic        weight_zero;
  logic [10:0] divisor;
  logic [11:0] remainder;
  logic [12:0] difference;
  logic        quotient_bit;
  logic        divide_clk;

  // restoring division, 2^17 down to 2^0
  assign difference = {1'b0, remainder} - {2'b00, divisor};
  assign quotient_bit = !difference[12] && !weight_zero;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 5'd0;
      if (start) begin
        busy <= 1'b1;
        step <= 5'd17;
      end else if (busy) begin
        busy <= step != 5'd0;
        step <= step - 5'd1;
      end
    end
  end

  lme_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (test_enable),
    .gated_clk   (divide_clk)
  );

  // weight 0 forces a zero factor, also where lambda 0 leaves a zero divisor
  always_ff @(posedge divide_clk) begin
    if (start) begin
      weight_zero <= weight == 8'd0;
      divisor <= 11'(weight) + 11'(lambda) * 11'(neighbours);
      remainder <= 12'(weight);
      blend <= '0;
    end else begin
      remainder <= {quotient_bit ? difference[10:0] : remainder[10:0], 1'b0};
      blend <= {blend[16:0], quotient_bit};
    end
  end

endmodule
