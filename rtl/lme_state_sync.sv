module lme_state_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;
  logic hold1;
  logic hold2;

  // the clear is asynchronous, so that a clear pulse shorter than a clock
  // period is still seen, and it reaches these two stages only
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  // two more stages without the clear, so that the output changes only on a
  // clock edge and every register that reads it sees one value at each edge
  always_ff @(posedge clk) begin
    hold1 <= stage2;
    hold2 <= hold1;
  end

  assign sync_out = hold2;

endmodule
