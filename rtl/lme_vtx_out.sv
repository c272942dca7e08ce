module lme_vtx_out (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_enable,
  input  logic        port_enable,
  input  logic        vertex_valid,
  input  logic [15:0] vertex_x,
  input  logic [15:0] vertex_y,
  input  logic [6:0]  vertex_median_x,
  input  logic [6:0]  vertex_median_y,
  input  logic [5:0]  frame_vertex_cols,
  input  logic [4:0]  frame_vertex_rows,
  input  logic [5:0]  frame_iterations_m1,
  input  logic        frame_parity,
  output logic        vertex_taken,
  output logic [63:0] m_axis_vtx_tdata,
  output logic        m_axis_vtx_tvalid,
  output logic        m_axis_vtx_tlast,
  output logic        m_axis_vtx_tuser,
  input  logic        m_axis_vtx_tready,
  output logic        frame_done
);

  localparam int DEPTH = 16;

  typedef struct packed {
    logic        last;
    logic        user;
    logic [63:0] data;
  } beat_t;

  logic [5:0] column;
  logic [4:0] row;
  beat_t      incoming;
  beat_t      fifo [DEPTH];
  logic [3:0] fifo_write;
  logic [DEPTH-1:0] read_select;
  beat_t      head;
  logic [4:0] fifo_count;
  logic [4:0] count_kept;
  logic [4:0] count_popped;
  logic       load;
  logic       out_valid;
  beat_t      out_beat;
  logic       out_clk;

  // beat assembly
  assign incoming.data = {frame_parity, frame_iterations_m1, row, column, vertex_median_y, vertex_median_x,
                          vertex_y, vertex_x};
  assign incoming.user = column == 6'd0 && row == 5'd0;
  assign incoming.last = column == frame_vertex_cols - 6'd1 && row == frame_vertex_rows - 5'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      column <= '0;
      row <= '0;
    end else if (vertex_valid) begin
      if (column == frame_vertex_cols - 6'd1) begin
        column <= '0;
        row <= incoming.last ? 5'd0 : row + 5'd1;
      end else begin
        column <= column + 6'd1;
      end
    end
  end

  // skid FIFO, never full because the solver holds one credit per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_fifo
    logic  entry_clk;
    beat_t stored;

    lme_clock_gate u_gate (
      .clk         (clk),
      .enable      (vertex_valid && fifo_write == 4'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign fifo[entry] = stored;
  end

  assign load = fifo_count != 5'd0 && (!out_valid || m_axis_vtx_tready);

  // both counts are ready before tready arrives, which only selects one
  assign count_kept = fifo_count + 5'(vertex_valid);
  assign count_popped = fifo_count - 5'(!vertex_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fifo_write <= '0;
      read_select <= DEPTH'(1);
      fifo_count <= '0;
      out_valid <= 1'b0;
      vertex_taken <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      fifo_write <= fifo_write + 4'(vertex_valid);
      if (load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fifo_count <= load ? count_popped : count_kept;
      out_valid <= load || (out_valid && !m_axis_vtx_tready);
      vertex_taken <= load;
      frame_done <= out_valid && m_axis_vtx_tready && out_beat.last;
    end
  end

  // head of the FIFO by a one-hot select, so that no pointer decode stands
  // in front of the output register
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | ({$bits(beat_t){read_select[entry]}} & fifo[entry]);
    end
  end

  // output register
  lme_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load || core_reset),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (core_reset) begin
      out_beat <= '0;
    end else begin
      out_beat <= head;
    end
  end

  // no beat is offered from the edge where the core reset starts
  assign m_axis_vtx_tvalid = out_valid && port_enable;
  assign m_axis_vtx_tdata = out_beat.data;
  assign m_axis_vtx_tlast = out_beat.last;
  assign m_axis_vtx_tuser = out_beat.user;

endmodule
