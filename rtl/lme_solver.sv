module lme_solver (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             test_enable,
  input  logic             terms_ready,
  input  logic [5:0]       terms_vertex_cols,
  input  logic [4:0]       terms_vertex_rows,
  input  logic [5:0]       terms_iterations_m1,
  input  logic             terms_parity,
  output logic             solver_release,
  output logic             solver_busy,
  output logic             term_read,
  output logic [7:0]       term_read_address,
  input  logic [127:0]     term_read_data,
  output logic             read_grid,
  output logic [2:0]       read_enable,
  output logic [2:0][7:0]  read_address,
  input  logic [2:0][63:0] read_data,
  output logic [2:0]       write_enable,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data,
  output logic             vertex_valid,
  output logic [15:0]      vertex_x,
  output logic [15:0]      vertex_y,
  output logic [6:0]       vertex_median_x,
  output logic [6:0]       vertex_median_y,
  output logic [5:0]       frame_vertex_cols,
  output logic [4:0]       frame_vertex_rows,
  output logic [5:0]       frame_iterations_m1,
  output logic             frame_parity,
  input  logic             vertex_taken
);

  // entries of the vertex output FIFO
  localparam logic [4:0] OUTPUT_CREDITS = 5'd16;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } solver_phase_t;

  typedef struct packed {
    logic valid;
    logic odd;
    logic three;
    logic four;
  } token_t;

  typedef struct packed {
    logic       mid_shift;
    logic       mid_read;
    logic       side_capture;
    logic       up_read;
    logic       down_read;
    logic [1:0] mid_bank;
  } capture_t;

  solver_phase_t      phase;
  logic               record_clk;
  logic [5:0]         iteration;
  logic               last_iteration;
  logic               iteration_start;
  logic [4:0]         row;
  logic [1:0]         row_bank;
  logic [2:0]         row_group;
  logic [5:0]         slot;
  logic [5:0]         padded_cols;
  logic [5:0]         vertex;
  logic [4:0]         word;
  logic               pair_slot;
  logic               even_slot;
  logic               real_vertex;
  logic               row_done;
  logic               last_row;
  logic [4:0]         credits;
  logic               stall;
  logic               advance;
  logic               busy;
  logic               side_read;
  logic               mid_read;
  logic               up_read;
  logic               down_read;
  logic [7:0]         mid_address;
  logic [7:0]         up_address;
  logic [7:0]         down_address;
  token_t             issue_token;
  token_t             token1;
  token_t             token2;
  token_t             token3;
  capture_t           issue_capture;
  capture_t           capture1;
  capture_t           capture2;
  logic [63:0]        mid_newest;
  logic [63:0]        mid_previous;
  logic [31:0]        mid_oldest;
  logic [63:0]        up_word;
  logic [63:0]        down_word;
  logic               mid_clk;
  logic               side_clk;
  logic [31:0]        left_state;
  logic [31:0]        right_state;
  logic [31:0]        up_state;
  logic [31:0]        down_state;
  logic [2:0]         neighbour_count;
  logic               sum_valid;
  logic signed [17:0] sum_x;
  logic signed [17:0] sum_y;
  logic               sum_three;
  logic               sum_four;
  logic               sum_clk;
  logic               third_valid;
  logic signed [18:0] third_offset_x;
  logic signed [18:0] third_offset_y;
  logic signed [15:0] third_other_x;
  logic signed [15:0] third_other_y;
  logic signed [24:0] third_x;
  logic signed [24:0] third_y;
  logic               third_three;
  logic               third_clk;
  logic [9:0]         term_vertex;
  logic [1:0]         term_slot;
  logic [1:0]         term_select;
  logic               mean_valid;
  logic signed [15:0] mean_x;
  logic signed [15:0] mean_y;
  logic               mean_clk;
  logic [31:0]        term_entry;
  logic               delta_valid;
  logic signed [14:0] delta_x;
  logic signed [14:0] delta_y;
  logic signed [15:0] delta_mean_x;
  logic signed [15:0] delta_mean_y;
  logic [17:0]        delta_blend;
  logic [13:0]        delta_medians;
  logic               delta_clk;
  logic               product_valid;
  logic signed [17:0] product_x [6];
  logic signed [17:0] product_y [6];
  logic signed [15:0] product_mean_x;
  logic signed [15:0] product_mean_y;
  logic [13:0]        product_medians;
  logic               partial_valid;
  logic signed [23:0] partial_low_x;
  logic signed [23:0] partial_low_y;
  logic signed [23:0] partial_high_x;
  logic signed [23:0] partial_high_y;
  logic signed [15:0] partial_mean_x;
  logic signed [15:0] partial_mean_y;
  logic [13:0]        partial_medians;
  logic               partial_clk;
  logic               product_clk;
  logic               state_valid;
  logic signed [15:0] update_x;
  logic signed [15:0] update_y;
  logic [13:0]        state_medians;
  logic               state_clk;
  logic [5:0]         write_column;
  logic [1:0]         write_bank;
  logic [2:0]         write_group;
  logic               write_row_end;
  logic               commit;
  logic               pair_write;
  logic [31:0]        held_state;
  logic               held_clk;

  function automatic logic [1:0] bank_before(logic [1:0] bank);
    return bank == 2'd0 ? 2'd2 : bank - 2'd1;
  endfunction

  function automatic logic [1:0] bank_after(logic [1:0] bank);
    return bank == 2'd2 ? 2'd0 : bank + 2'd1;
  endfunction

  function automatic logic [7:0] grid_address(logic [2:0] group, logic [4:0] column_word);
    return 8'(group) * 8'd21 + 8'(column_word);
  endfunction

  function automatic logic [63:0] bank_word(logic [2:0][63:0] data, logic [1:0] bank);
    case (bank)
      2'd0: return data[0];
      2'd1: return data[1];
      default: return data[2];
    endcase
  endfunction

  function automatic logic signed [17:0] neighbour_sum(logic [15:0] left, logic [15:0] right, logic [15:0] up,
                                                      logic [15:0] down);
    return 18'($signed(left)) + 18'($signed(right)) + 18'($signed(up)) + 18'($signed(down));
  endfunction

  // frame record
  lme_clock_gate u_record_gate (
    .clk         (clk),
    .enable      ((phase == IDLE && terms_ready) || core_reset),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (core_reset) begin
      frame_vertex_cols <= '0;
      frame_vertex_rows <= '0;
      frame_iterations_m1 <= '0;
      frame_parity <= 1'b0;
    end else begin
      frame_vertex_cols <= terms_vertex_cols;
      frame_vertex_rows <= terms_vertex_rows;
      frame_iterations_m1 <= terms_iterations_m1;
      frame_parity <= terms_parity;
    end
  end

  // slot sequence of a row: preamble read of word 0, an idle slot so that no
  // bank is read in two consecutive cycles, then one slot per vertex of the
  // row padded to an even count
  assign last_iteration = iteration == frame_iterations_m1;
  assign padded_cols = frame_vertex_cols + 6'(frame_vertex_cols[0]);
  assign vertex = slot - 6'd2;
  assign word = vertex[5:1];
  assign pair_slot = slot[5:1] != 5'd0;
  assign even_slot = pair_slot && !vertex[0];
  assign real_vertex = pair_slot && vertex < frame_vertex_cols;
  assign row_done = slot == padded_cols + 6'd1;
  assign last_row = row == frame_vertex_rows - 5'd1;

  // in the last iteration a vertex is issued only with room at the output
  assign stall = real_vertex && last_iteration && credits == 5'd0;
  assign advance = phase == RUN && !stall;

  assign busy = token1.valid || token2.valid || token3.valid || sum_valid || third_valid
             || mean_valid || delta_valid || product_valid || partial_valid || state_valid;
  assign iteration_start = (phase == IDLE && terms_ready) || (phase == DRAIN && !busy && !last_iteration);
  assign solver_busy = phase != IDLE;
  assign read_grid = iteration[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= IDLE;
      iteration <= '0;
      row <= '0;
      row_bank <= '0;
      row_group <= '0;
      slot <= '0;
      credits <= OUTPUT_CREDITS;
      solver_release <= 1'b0;
    end else begin
      solver_release <= 1'b0;
      case (phase)
        IDLE: begin
          if (terms_ready) begin
            phase <= RUN;
            iteration <= '0;
          end
        end
        RUN: begin
          if (advance) begin
            slot <= row_done ? 6'd0 : slot + 6'd1;
          end
          if (advance && row_done) begin
            row <= last_row ? 5'd0 : row + 5'd1;
            row_bank <= last_row ? 2'd0 : bank_after(row_bank);
            if (last_row) begin
              row_group <= '0;
            end else if (row_bank == 2'd2) begin
              row_group <= row_group + 3'd1;
            end
            if (last_row) begin
              phase <= DRAIN;
            end
          end
        end
        default: begin
          if (!busy) begin
            phase <= last_iteration ? IDLE : RUN;
            solver_release <= last_iteration;
            iteration <= iteration + 6'(!last_iteration);
          end
        end
      endcase
      credits <= credits - 5'(advance && real_vertex && last_iteration) + 5'(vertex_taken);
    end
  end

  // grid reads: word p + 1 of the row and word p of its neighbour rows at
  // the even vertex 2p, word 0 of the row in the preamble
  assign side_read = advance && even_slot;
  assign mid_read = advance && (slot == 6'd0 || (even_slot && vertex + 6'd2 < frame_vertex_cols));
  assign up_read = side_read && row != 5'd0;
  assign down_read = side_read && !last_row;
  assign mid_address = grid_address(row_group, slot == 6'd0 ? 5'd0 : word + 5'd1);
  assign up_address = grid_address(row_bank == 2'd0 ? row_group - 3'd1 : row_group, word);
  assign down_address = grid_address(row_bank == 2'd2 ? row_group + 3'd1 : row_group, word);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_enable <= '0;
      read_address <= '0;
    end else begin
      for (int bank = 0; bank < 3; bank++) begin
        read_enable[bank] <= (mid_read && row_bank == 2'(bank))
                          || (up_read && bank_before(row_bank) == 2'(bank))
                          || (down_read && bank_after(row_bank) == 2'(bank));
        if (row_bank == 2'(bank)) begin
          read_address[bank] <= mid_address;
        end else if (bank_before(row_bank) == 2'(bank)) begin
          read_address[bank] <= up_address;
        end else begin
          read_address[bank] <= down_address;
        end
      end
    end
  end

  // vertex tokens
  assign neighbour_count = 3'd4 - 3'(vertex == 6'd0) - 3'(vertex == frame_vertex_cols - 6'd1)
                         - 3'(row == 5'd0) - 3'(last_row);
  assign issue_token.valid = advance && real_vertex;
  assign issue_token.odd = vertex[0];
  assign issue_token.three = neighbour_count == 3'd3;
  assign issue_token.four = neighbour_count == 3'd4;
  assign issue_capture.mid_shift = advance && (slot == 6'd0 || even_slot);
  assign issue_capture.mid_read = mid_read;
  assign issue_capture.side_capture = side_read;
  assign issue_capture.up_read = up_read;
  assign issue_capture.down_read = down_read;
  assign issue_capture.mid_bank = row_bank;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      token1 <= '0;
      token2 <= '0;
      token3 <= '0;
      capture1 <= '0;
      capture2 <= '0;
    end else begin
      token1 <= issue_token;
      token2 <= token1;
      token3 <= token2;
      capture1 <= issue_capture;
      capture2 <= capture1;
    end
  end

  // neighbour window
  // missing neighbours enter as zero and need no mask in the sum. the row
  // lane also shifts at its last even slot, where no word is read, and the
  // zero it takes in there clears the left neighbour of the next row.
  lme_clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (capture2.mid_shift || core_reset),
    .test_enable (test_enable),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    if (core_reset) begin
      mid_newest <= '0;
      mid_previous <= '0;
      mid_oldest <= '0;
    end else begin
      mid_newest <= capture2.mid_read ? bank_word(read_data, capture2.mid_bank) : '0;
      mid_previous <= mid_newest;
      mid_oldest <= mid_previous[63:32];
    end
  end

  lme_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (capture2.side_capture || core_reset),
    .test_enable (test_enable),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    if (core_reset) begin
      up_word <= '0;
      down_word <= '0;
    end else begin
      up_word <= capture2.up_read ? bank_word(read_data, bank_before(capture2.mid_bank)) : '0;
      down_word <= capture2.down_read ? bank_word(read_data, bank_after(capture2.mid_bank)) : '0;
    end
  end

  // neighbour sum
  assign left_state = token3.odd ? mid_previous[31:0] : mid_oldest;
  assign right_state = token3.odd ? mid_newest[31:0] : mid_previous[63:32];
  assign up_state = token3.odd ? up_word[63:32] : up_word[31:0];
  assign down_state = token3.odd ? down_word[63:32] : down_word[31:0];

  lme_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (token3.valid || core_reset),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (core_reset) begin
      sum_x <= '0;
      sum_y <= '0;
      sum_three <= 1'b0;
      sum_four <= 1'b0;
    end else begin
      sum_x <= neighbour_sum(left_state[15:0], right_state[15:0], up_state[15:0], down_state[15:0]);
      sum_y <= neighbour_sum(left_state[31:16], right_state[31:16], up_state[31:16], down_state[31:16]);
      sum_three <= token3.three;
      sum_four <= token3.four;
    end
  end

  // mean of three neighbours as sum * 21846 / 2^16, with 21846 = 85 * 257 + 1
  lme_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (sum_valid || core_reset),
    .test_enable (test_enable),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge third_clk) begin
    if (core_reset) begin
      third_offset_x <= '0;
      third_offset_y <= '0;
      third_other_x <= '0;
      third_other_y <= '0;
      third_x <= '0;
      third_y <= '0;
      third_three <= 1'b0;
    end else begin
      third_offset_x <= 19'(sum_x) + 19'sd32768;
      third_offset_y <= 19'(sum_y) + 19'sd32768;
      third_other_x <= other_mean(sum_x, sum_four);
      third_other_y <= other_mean(sum_y, sum_four);
      third_x <= 25'(sum_x) + (25'(sum_x) <<< 2) + (25'(sum_x) <<< 4) + (25'(sum_x) <<< 6);
      third_y <= 25'(sum_y) + (25'(sum_y) <<< 2) + (25'(sum_y) <<< 4) + (25'(sum_y) <<< 6);
      third_three <= sum_three;
    end
  end

  // the means of two and four neighbours and the offset of the three-way
  // mean are formed a stage early, so the mean stage adds three terms only
  function automatic logic signed [15:0] other_mean(logic signed [17:0] sum, logic four);
    logic signed [18:0] rounded;
    rounded = 19'(sum) + (four ? 19'sd2 : 19'sd1);
    return four ? rounded[17:2] : rounded[16:1];
  endfunction

  function automatic logic signed [15:0] mean(logic signed [18:0] offset, logic signed [24:0] third,
                                               logic signed [15:0] other, logic three);
    logic signed [33:0] scaled;
    scaled = 34'(third) + (34'(third) <<< 8) + 34'(offset);
    return three ? scaled[31:16] : other;
  endfunction

  lme_clock_gate u_mean_gate (
    .clk         (clk),
    .enable      (third_valid || core_reset),
    .test_enable (test_enable),
    .gated_clk   (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    if (core_reset) begin
      mean_x <= '0;
      mean_y <= '0;
    end else begin
      mean_x <= mean(third_offset_x, third_x, third_other_x, third_three);
      mean_y <= mean(third_offset_y, third_y, third_other_y, third_three);
    end
  end

  // data-term read per vertex
  always_ff @(posedge clk) begin
    if (core_reset) begin
      term_vertex <= '0;
      term_read <= 1'b0;
      term_read_address <= '0;
      term_slot <= '0;
      term_select <= '0;
    end else begin
      if (iteration_start) begin
        term_vertex <= '0;
      end else if (sum_valid) begin
        term_vertex <= term_vertex + 10'd1;
      end
      term_read <= sum_valid;
      term_read_address <= term_vertex[9:2];
      term_slot <= term_vertex[1:0];
      term_select <= term_slot;
    end
  end

  // difference to the scaled median, at most 12,032 in magnitude because
  // every state stays between -6,144 and 5,888
  assign term_entry = term_read_data[32 * term_select +: 32];

  lme_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (mean_valid || core_reset),
    .test_enable (test_enable),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    if (core_reset) begin
      delta_x <= '0;
      delta_y <= '0;
      delta_mean_x <= '0;
      delta_mean_y <= '0;
      delta_blend <= '0;
      delta_medians <= '0;
    end else begin
      delta_x <= 15'({{2{term_entry[6]}}, term_entry[6:0], 7'd0} - mean_x);
      delta_y <= 15'({{2{term_entry[13]}}, term_entry[13:7], 7'd0} - mean_y);
      delta_mean_x <= mean_x;
      delta_mean_y <= mean_y;
      delta_blend <= term_entry[31:14];
      delta_medians <= term_entry[13:0];
    end
  end

  // blend multiply, 3-bit slices of b
  // six narrow products fit the stage where three 6-bit ones did not
  lme_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (delta_valid || core_reset),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (core_reset) begin
      for (int part = 0; part < 6; part++) begin
        product_x[part] <= '0;
        product_y[part] <= '0;
      end
      product_mean_x <= '0;
      product_mean_y <= '0;
      product_medians <= '0;
    end else begin
      for (int part = 0; part < 6; part++) begin
        product_x[part] <= 18'($signed({1'b0, delta_blend[3 * part +: 3]}) * delta_x);
        product_y[part] <= 18'($signed({1'b0, delta_blend[3 * part +: 3]}) * delta_y);
      end
      product_mean_x <= delta_mean_x;
      product_mean_y <= delta_mean_y;
      product_medians <= delta_medians;
    end
  end

  // the six products are summed in two halves of nine bits of b each
  function automatic logic signed [23:0] half_product(logic signed [17:0] low, logic signed [17:0] middle,
                                                     logic signed [17:0] high);
    return 24'(low) + (24'(middle) <<< 3) + (24'(high) <<< 6);
  endfunction

  lme_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (product_valid || core_reset),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (core_reset) begin
      partial_low_x <= '0;
      partial_low_y <= '0;
      partial_high_x <= '0;
      partial_high_y <= '0;
      partial_mean_x <= '0;
      partial_mean_y <= '0;
      partial_medians <= '0;
    end else begin
      partial_low_x <= half_product(product_x[0], product_x[1], product_x[2]);
      partial_low_y <= half_product(product_y[0], product_y[1], product_y[2]);
      partial_high_x <= half_product(product_x[3], product_x[4], product_x[5]);
      partial_high_y <= half_product(product_y[3], product_y[4], product_y[5]);
      partial_mean_x <= product_mean_x;
      partial_mean_y <= product_mean_y;
      partial_medians <= product_medians;
    end
  end

  // new = a + ((b * d + 2^16) >>> 17), with a folded in above bit 16
  function automatic logic signed [15:0] blended(logic signed [23:0] low, logic signed [23:0] high,
                                                 logic signed [15:0] average);
    logic signed [32:0] total;
    total = 33'(low) + (33'(high) <<< 9) + (33'(average) <<< 17) + 33'sd65536;
    return total[32:17];
  endfunction

  lme_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (partial_valid || core_reset),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (core_reset) begin
      update_x <= '0;
      update_y <= '0;
      state_medians <= '0;
    end else begin
      update_x <= blended(partial_low_x, partial_high_x, partial_mean_x);
      update_y <= blended(partial_low_y, partial_high_y, partial_mean_y);
      state_medians <= partial_medians;
    end
  end

  assign vertex_x = update_x;
  assign vertex_y = update_y;
  assign vertex_median_x = state_medians[6:0];
  assign vertex_median_y = state_medians[13:7];
  assign vertex_valid = state_valid && last_iteration;

  // stage valids
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sum_valid <= 1'b0;
      third_valid <= 1'b0;
      mean_valid <= 1'b0;
      delta_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      state_valid <= 1'b0;
    end else begin
      sum_valid <= token3.valid;
      third_valid <= sum_valid;
      mean_valid <= third_valid;
      delta_valid <= mean_valid;
      product_valid <= delta_valid;
      partial_valid <= product_valid;
      state_valid <= partial_valid;
    end
  end

  // pair write-back
  assign commit = state_valid && !last_iteration;
  assign write_row_end = write_column == frame_vertex_cols - 6'd1;
  assign pair_write = commit && (write_column[0] || write_row_end);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_column <= '0;
      write_bank <= '0;
      write_group <= '0;
    end else begin
      if (iteration_start) begin
        write_column <= '0;
        write_bank <= '0;
        write_group <= '0;
      end else if (commit) begin
        write_column <= write_row_end ? 6'd0 : write_column + 6'd1;
        if (write_row_end) begin
          write_bank <= bank_after(write_bank);
        end
        if (write_row_end && write_bank == 2'd2) begin
          write_group <= write_group + 3'd1;
        end
      end
    end
  end

  // the pair goes to the bank straight from the state registers, which
  // keeps the loop within ten cycles with the extra product stage
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      write_enable[bank] = pair_write && write_bank == 2'(bank);
    end
  end

  lme_clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((commit && !write_column[0] && !write_row_end) || core_reset),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (core_reset) begin
      held_state <= '0;
    end else begin
      held_state <= {vertex_y, vertex_x};
    end
  end

  assign write_address = grid_address(write_group, write_column[5:1]);
  assign write_data = write_column[0] ? {vertex_y, vertex_x, held_state} : {32'd0, vertex_y, vertex_x};

endmodule
