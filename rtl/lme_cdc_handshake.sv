module lme_cdc_handshake #(
  parameter int REQUEST_WIDTH = 8,
  parameter int RESPONSE_WIDTH = 0,
  localparam int RESPONSE_BITS = (RESPONSE_WIDTH > 0) ? RESPONSE_WIDTH : 1
) (
  input  logic                     test_enable,

  input  logic                     source_clk,
  input  logic                     source_reset,
  input  logic                     source_reset_n,
  input  logic                     source_start,
  input  logic                     source_abort,
  input  logic [REQUEST_WIDTH-1:0] source_request,
  output logic                     source_busy,
  output logic                     source_done,
  output logic [RESPONSE_BITS-1:0] source_response,

  input  logic                     destination_clk,
  input  logic                     destination_reset,
  input  logic                     destination_reset_n,
  output logic                     destination_valid,
  output logic [REQUEST_WIDTH-1:0] destination_request,
  input  logic [RESPONSE_BITS-1:0] destination_response
);

  logic request;
  logic request_seen;
  logic request_synced;
  logic acknowledge;
  logic acknowledge_synced;
  logic launch;
  logic capture;
  logic source_gated_clk;
  logic capture_gated_clk;
  logic [REQUEST_WIDTH-1:0] request_data;

  // source side
  assign source_busy = request | acknowledge_synced;
  assign source_done = request & acknowledge_synced;
  assign launch = source_start & ~source_busy & ~source_abort;

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      request <= 1'b0;
    end else if (source_abort | source_done) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end
  end

  lme_clock_gate u_source_gate (
    .clk         (source_clk),
    .enable      (launch | source_reset),
    .test_enable (test_enable),
    .gated_clk   (source_gated_clk)
  );

  always_ff @(posedge source_gated_clk) begin
    if (source_reset) begin
      request_data <= '0;
    end else begin
      request_data <= source_request;
    end
  end

  lme_sync u_acknowledge_sync (
    .clk      (source_clk),
    .reset_n  (source_reset_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  // destination side
  lme_sync u_request_sync (
    .clk      (destination_clk),
    .reset_n  (destination_reset_n),
    .async_in (request),
    .sync_out (request_synced)
  );

  // request_seen resets high, so a request that is already up when this
  // side leaves reset is ignored until it falls. the source drops such a
  // request once it sees the reset, and a payload that may be changing is
  // never captured.
  assign capture = request_synced & ~request_seen;

  always_ff @(posedge destination_clk) begin
    if (destination_reset) begin
      request_seen <= 1'b1;
      destination_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_synced;
      destination_valid <= capture;
      acknowledge <= request_synced & (destination_valid | acknowledge);
    end
  end

  lme_clock_gate u_capture_gate (
    .clk         (destination_clk),
    .enable      (capture | destination_reset),
    .test_enable (test_enable),
    .gated_clk   (capture_gated_clk)
  );

  always_ff @(posedge capture_gated_clk) begin
    if (destination_reset) begin
      destination_request <= '0;
    end else begin
      destination_request <= request_data;
    end
  end

  // response, held while the acknowledge is up and after it. No reset: a
  // destination reset during an access clears the acknowledge, while the
  // source side may still take the response of an acknowledge that it has
  // seen, so the response keeps its value until the next capture. That needs
  // a new request, which the source raises only after this access ends
  if (RESPONSE_WIDTH > 0) begin : g_response
    logic response_gated_clk;
    logic [RESPONSE_WIDTH-1:0] response_data;

    lme_clock_gate u_response_gate (
      .clk         (destination_clk),
      .enable      (destination_valid),
      .test_enable (test_enable),
      .gated_clk   (response_gated_clk)
    );

    always_ff @(posedge response_gated_clk) begin
      response_data <= destination_response;
    end

    assign source_response = response_data;
  end else begin : g_no_response
    logic unused_response;

    assign unused_response = ^destination_response;
    assign source_response = 1'b0;
  end

endmodule
