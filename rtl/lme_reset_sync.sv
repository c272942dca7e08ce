module lme_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic sync_reset,
  output logic port_enable
);

  logic stage1;
  logic stage2;
  logic hold1;
  logic hold2;
  logic port_hold;

  // asynchronous assertion into the synchronizer only
  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // two more stages without reset, so that the domain and its port
  // handshakes leave and enter reset on a clock edge
  // port_hold copies hold2 so that the port gating has a short net of its
  // own, away from the reset fan-out
  always_ff @(posedge clk) begin
    hold1 <= stage2;
    hold2 <= hold1;
    port_hold <= hold1;
  end

  assign sync_reset = ~hold2;
  assign port_enable = port_hold;

endmodule
