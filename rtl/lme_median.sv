module lme_median
  import lme_pkg::*;
(
  input  logic          clk,
  input  logic          core_reset,
  input  logic          test_enable,
  input  logic          frame_valid,
  input  frame_record_t frame_record,
  output logic          frame_take,
  input  logic [6:0]    rows_written,
  output logic [6:0]    rows_needed,
  output logic          read_request,
  output logic [2:0]    read_slot,
  output logic [5:0]    read_word,
  input  logic          read_grant,
  input  logic [63:0]   read_data,
  output logic          term_write,
  output logic [7:0]    term_write_address,
  output logic [127:0]  term_write_data,
  output logic          init_write,
  output logic [1:0]    init_bank,
  output logic [7:0]    init_address,
  output logic [63:0]   init_data,
  output logic          terms_ready,
  output logic [5:0]    terms_vertex_cols,
  output logic [4:0]    terms_vertex_rows,
  output logic [5:0]    terms_iterations_m1,
  output logic          terms_parity,
  input  logic          solver_release
);

  typedef enum logic [2:0] {
    IDLE,
    ROW_WAIT,
    GATHER,
    DIVIDE,
    STORE
  } median_state_t;

  median_state_t     state;
  logic [6:0]        block_cols;
  logic [6:0]        block_rows;
  logic [7:0]        lambda;
  logic              record_clk;
  logic [6:0]        base;
  logic              grids_free;
  logic              start_frame;
  logic [4:0]        row;
  logic [5:0]        column;
  logic signed [7:0] row_first;
  logic signed [7:0] column_first;
  logic [1:0]        row_bank;
  logic [2:0]        row_group;
  logic              row_end;
  logic              last_row;
  logic [6:0]        row_low;
  logic [6:0]        row_high;
  logic [6:0]        rows_available;
  logic [6:0]        gather_row;
  logic [6:0]        gather_column;
  logic              gather_half;
  logic              address_ready;
  logic [4:0]        issued;
  logic              arrival;
  logic              arrival_half;
  block_vector_t     arrival_vector;
  logic signed [5:0] sort_x [16];
  logic signed [5:0] sort_y [16];
  logic [15:0]       above_x;
  logic [15:0]       above_y;
  logic [11:0]       confidence_sum;
  logic              sort_clear;
  logic              sort_clk;
  logic signed [6:0] median_x;
  logic signed [6:0] median_y;
  logic [2:0]        neighbours;
  logic              divide_start;
  logic              divide_done;
  logic [17:0]       blend;
  logic [31:0]       term_entry;
  logic [1:0]        term_slot;
  logic [7:0]        term_address;
  logic [31:0]       term_held [3];
  logic              term_clk;
  logic [31:0]       vertex_state;
  logic [13:0]       even_medians;
  logic [31:0]       even_state;
  logic              even_clk;

  function automatic logic [6:0] clamp(logic signed [7:0] index, logic [6:0] size);
    if (index[7]) begin
      return 7'd0;
    end else if (index[6:0] >= size) begin
      return size - 7'd1;
    end
    return index[6:0];
  endfunction

  function automatic logic [15:0] scaled(logic signed [6:0] median);
    return {{2{median[6]}}, median, 7'd0};
  endfunction

  // frame record
  assign start_frame = state == IDLE && frame_valid && grids_free;
  assign frame_take = start_frame;

  lme_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (start_frame || core_reset),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (core_reset) begin
      block_cols <= '0;
      block_rows <= '0;
      lambda <= '0;
      terms_vertex_cols <= '0;
      terms_vertex_rows <= '0;
      terms_iterations_m1 <= '0;
      terms_parity <= 1'b0;
    end else begin
      block_cols <= frame_record.config_fields.block_cols;
      block_rows <= frame_record.config_fields.block_rows;
      lambda <= frame_record.config_fields.lambda;
      terms_vertex_cols <= frame_record.config_fields.vertex_cols;
      terms_vertex_rows <= frame_record.config_fields.vertex_rows;
      terms_iterations_m1 <= frame_record.config_fields.iterations_m1;
      terms_parity <= frame_record.parity;
    end
  end

  // vertex position
  assign row_end = column == terms_vertex_cols - 6'd1;
  assign last_row = row == terms_vertex_rows - 5'd1;
  assign rows_available = rows_written - base;

  // registered gather address
  assign gather_row = clamp(row_first + 8'(issued[3:2]), block_rows);
  assign gather_column = clamp(column_first + 8'(issued[1:0]), block_cols);
  assign read_request = state == GATHER && !issued[4] && address_ready;

  // control
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      base <= '0;
      grids_free <= 1'b1;
      row <= '0;
      column <= '0;
      row_first <= '0;
      column_first <= '0;
      row_bank <= '0;
      row_group <= '0;
      row_low <= '0;
      row_high <= '0;
      issued <= '0;
      address_ready <= 1'b0;
      arrival <= 1'b0;
      term_write <= 1'b0;
      init_write <= 1'b0;
      term_slot <= '0;
      term_address <= '0;
      terms_ready <= 1'b0;
      rows_needed <= '0;
    end else begin
      terms_ready <= 1'b0;
      case (state)
        IDLE: begin
          if (start_frame) begin
            state <= ROW_WAIT;
            row <= '0;
            column <= '0;
            row_first <= -8'sd2;
            column_first <= -8'sd2;
            row_low <= 7'd0;
            row_high <= 7'd1;
            row_bank <= '0;
            row_group <= '0;
            term_slot <= '0;
            term_address <= '0;
          end
        end
        ROW_WAIT: begin
          if (rows_available > row_high) begin
            state <= GATHER;
          end
        end
        GATHER: begin
          if (divide_start) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (divide_done) begin
            state <= STORE;
            term_write <= term_slot == 2'd3 || (row_end && last_row);
            init_write <= column[0] || row_end;
          end
        end
        // store
        default: begin
          term_write <= 1'b0;
          init_write <= 1'b0;
          term_slot <= term_slot + 2'd1;
          if (term_slot == 2'd3) begin
            term_address <= term_address + 8'd1;
          end
          if (!row_end) begin
            state <= GATHER;
            column <= column + 6'd1;
            column_first <= column_first + 8'sd3;
          end else if (!last_row) begin
            state <= ROW_WAIT;
            column <= '0;
            column_first <= -8'sd2;
            row <= row + 5'd1;
            row_first <= row_first + 8'sd3;
            row_low <= clamp(row_first + 8'sd3, block_rows);
            row_high <= clamp(row_first + 8'sd6, block_rows);
            row_bank <= row_bank == 2'd2 ? 2'd0 : row_bank + 2'd1;
            if (row_bank == 2'd2) begin
              row_group <= row_group + 3'd1;
            end
          end else begin
            state <= IDLE;
            terms_ready <= 1'b1;
            grids_free <= 1'b0;
            base <= base + block_rows;
          end
        end
      endcase

      if (solver_release) begin
        grids_free <= 1'b1;
      end

      if (state != GATHER) begin
        issued <= '0;
      end else if (read_grant) begin
        issued <= issued + 5'd1;
      end
      address_ready <= state == GATHER && !read_grant;
      arrival <= read_grant;

      // ring rows below this one may be overwritten
      rows_needed <= base + (state == IDLE ? 7'd0 : row_low);
    end
  end

  // gather address and the half of the word that arrives
  always_ff @(posedge clk) begin
    read_slot <= 3'(base + gather_row);
    read_word <= gather_column[6:1];
    gather_half <= gather_column[0];
    if (read_grant) begin
      arrival_half <= gather_half;
    end
  end

  // insertion sort of both components, entries at +31 count as empty
  assign arrival_vector = arrival_half ? read_data[51:32] : read_data[19:0];
  assign sort_clear = state == STORE;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      above_x[k] = sort_x[k] > arrival_vector.dx;
      above_y[k] = sort_y[k] > arrival_vector.dy;
    end
  end

  lme_clock_gate u_sort_gate (
    .clk         (clk),
    .enable      (arrival || sort_clear || core_reset),
    .test_enable (test_enable),
    .gated_clk   (sort_clk)
  );

  always_ff @(posedge sort_clk) begin
    if (core_reset || sort_clear) begin
      for (int k = 0; k < 16; k++) begin
        sort_x[k] <= 6'sd31;
        sort_y[k] <= 6'sd31;
      end
      confidence_sum <= '0;
    end else begin
      sort_x[0] <= above_x[0] ? arrival_vector.dx : sort_x[0];
      sort_y[0] <= above_y[0] ? arrival_vector.dy : sort_y[0];
      for (int k = 1; k < 16; k++) begin
        if (above_x[k - 1]) begin
          sort_x[k] <= sort_x[k - 1];
        end else if (above_x[k]) begin
          sort_x[k] <= arrival_vector.dx;
        end
        if (above_y[k - 1]) begin
          sort_y[k] <= sort_y[k - 1];
        end else if (above_y[k]) begin
          sort_y[k] <= arrival_vector.dy;
        end
      end
      confidence_sum <= confidence_sum + 12'(arrival_vector.confidence);
    end
  end

  // medians, weight and blend factor
  assign median_x = sort_x[7] + sort_x[8];
  assign median_y = sort_y[7] + sort_y[8];
  assign neighbours = 3'd4 - 3'(column == 6'd0) - 3'(row_end) - 3'(row == 5'd0) - 3'(last_row);
  assign divide_start = state == GATHER && issued[4] && !arrival;

  lme_recip u_recip (
    .clk         (clk),
    .core_reset  (core_reset),
    .test_enable (test_enable),
    .start       (divide_start),
    .weight      (confidence_sum[11:4]),
    .lambda      (lambda),
    .neighbours  (neighbours),
    .done        (divide_done),
    .blend       (blend)
  );

  // data-term words
  assign term_entry = {blend, median_y, median_x};
  assign term_write_address = term_address;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (slot == int'(term_slot)) begin
        term_write_data[32 * slot +: 32] = term_entry;
      end else if (slot < int'(term_slot)) begin
        term_write_data[32 * slot +: 32] = term_held[slot];
      end else begin
        term_write_data[32 * slot +: 32] = '0;
      end
    end
  end

  lme_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (state == STORE && term_slot != 2'd3),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_held[term_slot] <= term_entry;
  end

  // initial states into grid A
  assign vertex_state = {scaled(median_y), scaled(median_x)};
  assign even_state = {scaled(even_medians[13:7]), scaled(even_medians[6:0])};
  assign init_bank = row_bank;
  assign init_address = 8'(row_group) * 8'd21 + 8'(column[5:1]);
  assign init_data = column[0] ? {vertex_state, even_state} : {32'd0, vertex_state};

  lme_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (state == STORE && !column[0]),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_medians <= {median_y, median_x};
  end

endmodule
