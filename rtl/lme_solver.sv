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
  output logic             write_grid,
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

  // stages from issue to the state registers
  localparam int DEPTH = 10;

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    RUN,
    FLUSH
  } solver_phase_t;

  // an update and the flags that travel with it
  typedef struct packed {
    logic       odd;
    logic       first_column;
    logic       last_column;
    logic       three;
    logic       four;
    logic       writes;
    logic       last;
    logic       grid;
    logic [1:0] bank;
    logic [7:0] address;
    logic [9:0] term;
  } update_t;

  // a grid word
  typedef struct packed {
    logic       grid;
    logic [1:0] bank;
    logic [7:0] address;
  } word_t;

  // which of a pair's reads take place
  typedef struct packed {
    logic up;
    logic down;
    logic middle;
  } reads_t;

  // where the visit stands
  typedef struct packed {
    logic [5:0] iteration;
    logic [4:0] row;
    logic [1:0] row_bank;
    logic [7:0] middle_base;
    logic [7:0] up_base;
    logic [7:0] down_base;
    logic [4:0] pair;
  } position_t;

  // a pair's flags and reads, registered ahead of its first slot
  typedef struct packed {
    logic       last_iteration;
    logic       first_row;
    logic       last_row;
    logic       first_pair;
    logic       last_pair;
    logic       odd_real;
    logic       read_grid;
    logic [1:0] row_bank;
    logic [7:0] address;
    word_t      up;
    word_t      down;
    word_t      middle;
  } plan_t;

  typedef struct packed {
    logic middle;
    logic side;
    logic up;
    logic down;
  } capture_t;

  typedef struct packed {
    logic [1:0] middle;
    logic [1:0] row;
  } capture_bank_t;

  solver_phase_t      phase;
  logic               record_clk;
  position_t          position;
  position_t          position_next;
  plan_t              plan_next;
  plan_t              plan;
  reads_t             plan_valid;
  logic               second;
  logic [9:0]         term_next;
  logic [1:0]         pair_vertices;
  logic [4:0]         credits;
  logic               pending;
  logic               hold;
  logic               start;
  logic               fill;
  logic               issued_valid;
  update_t            issued;
  logic               stage_valid [1:DEPTH];
  update_t            stage [1:DEPTH];
  logic               busy;
  capture_t           issue_capture;
  capture_bank_t      issue_bank;
  capture_t           capture1;
  capture_t           capture2;
  capture_bank_t      capture1_bank;
  capture_bank_t      capture2_bank;
  logic [63:0]        middle_newest;
  logic [63:0]        middle_previous;
  logic [63:0]        up_word;
  logic [63:0]        down_word;
  logic               middle_clk;
  logic               side_clk;
  logic [31:0]        left_state;
  logic [31:0]        right_state;
  logic [31:0]        up_state;
  logic [31:0]        down_state;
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
  logic               commit;
  logic               keep_even;
  logic [31:0]        held_state;
  logic               held_clk;

  function automatic logic [1:0] bank_before(logic [1:0] bank);
    return bank == 2'd0 ? 2'd2 : bank - 2'd1;
  endfunction

  function automatic logic [1:0] bank_after(logic [1:0] bank);
    return bank == 2'd2 ? 2'd0 : bank + 2'd1;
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

  // a write to the word on or after the read's edge
  function automatic logic write_to(logic update_valid, update_t update, logic word_valid, word_t word);
    return update_valid && update.writes && !update.last && word_valid
        && {update.grid, update.bank, update.address} == {word.grid, word.bank, word.address};
  endfunction

  // a write to the word's bank on the read's edge
  function automatic logic bank_busy(logic update_valid, update_t update, logic word_valid, word_t word);
    return update_valid && update.writes && !update.last && word_valid
        && {update.grid, update.bank} == {word.grid, word.bank};
  endfunction

  function automatic plan_t pair_plan(position_t at, logic [5:0] cols, logic [4:0] rows, logic [5:0] last_index);
    plan_t result;
    result.last_iteration = at.iteration == last_index;
    result.first_row = at.row == 5'd0;
    result.last_row = at.row == rows - 5'd1;
    result.first_pair = at.pair == 5'd0;
    result.last_pair = {at.pair, 1'b0} + 6'd2 >= cols;
    result.odd_real = {at.pair, 1'b1} < cols;
    result.read_grid = at.iteration[0];
    result.row_bank = at.row_bank;
    result.address = at.middle_base + 8'(at.pair);
    result.up = '{grid: at.iteration[0], bank: bank_before(at.row_bank), address: at.up_base + 8'(at.pair)};
    result.down = '{grid: at.iteration[0], bank: bank_after(at.row_bank), address: at.down_base + 8'(at.pair)};
    if (!result.last_pair) begin
      result.middle = '{grid: at.iteration[0], bank: at.row_bank, address: result.address + 8'd1};
    end else if (!result.last_row) begin
      result.middle = '{grid: at.iteration[0], bank: bank_after(at.row_bank), address: at.down_base};
    end else begin
      result.middle = '{grid: !at.iteration[0], bank: 2'd0, address: 8'd0};
    end
    return result;
  endfunction

  // the frame's last pair reads ahead into the next iteration, except in the last one
  function automatic reads_t pair_reads(plan_t plan);
    return '{up: !plan.first_row, down: !plan.last_row,
             middle: !(plan.last_pair && plan.last_row && plan.last_iteration)};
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

  // next position: pair after pair, row after row, iteration after iteration
  always_comb begin
    position_next = position;
    if (phase == IDLE) begin
      position_next = '0;
    end else if (phase == RUN && second) begin
      position_next.pair = plan.last_pair ? 5'd0 : position.pair + 5'd1;
      if (plan.last_pair && plan.last_row) begin
        position_next.iteration = position.iteration + 6'(!plan.last_iteration);
        position_next.row = '0;
        position_next.row_bank = '0;
        position_next.middle_base = '0;
        position_next.down_base = '0;
      end else if (plan.last_pair) begin
        position_next.row = position.row + 5'd1;
        position_next.row_bank = bank_after(position.row_bank);
        position_next.middle_base = position.down_base;
        position_next.up_base = position.middle_base;
        if (bank_after(position.row_bank) == 2'd2) begin
          position_next.down_base = position.down_base + 8'd21;
        end
      end
    end
  end

  assign pair_vertices = plan.odd_real ? 2'd2 : 2'd1;

  // hold: side reads meet writes on the next edge, the middle read one edge later
  always_comb begin
    pending = bank_busy(stage_valid[DEPTH - 1], stage[DEPTH - 1], plan_valid.up, plan.up)
           || bank_busy(stage_valid[DEPTH - 1], stage[DEPTH - 1], plan_valid.down, plan.down)
           || bank_busy(stage_valid[DEPTH - 2], stage[DEPTH - 2], plan_valid.middle, plan.middle);
    for (int index = 1; index < DEPTH; index++) begin
      pending |= write_to(stage_valid[index], stage[index], plan_valid.up, plan.up)
              || write_to(stage_valid[index], stage[index], plan_valid.down, plan.down);
    end
    for (int index = 1; index < DEPTH - 1; index++) begin
      pending |= write_to(stage_valid[index], stage[index], plan_valid.middle, plan.middle);
    end
  end
  assign hold = pending || (plan.last_iteration && credits < 5'(pair_vertices));
  assign start = phase == RUN && !second && !hold;
  assign fill = phase == FILL;

  assign plan_next = pair_plan(position_next, frame_vertex_cols, frame_vertex_rows, frame_iterations_m1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= IDLE;
      position <= '0;
      plan_valid <= '0;
      second <= 1'b0;
      term_next <= '0;
      credits <= OUTPUT_CREDITS;
      solver_release <= 1'b0;
    end else begin
      position <= position_next;
      plan_valid <= pair_reads(plan_next);
      solver_release <= 1'b0;
      case (phase)
        IDLE: begin
          second <= 1'b0;
          term_next <= '0;
          if (terms_ready) begin
            phase <= FILL;
          end
        end
        FILL: begin
          phase <= RUN;
        end
        RUN: begin
          second <= start;
          if (issued_valid) begin
            term_next <= term_next + 10'd1;
          end
          if (second && plan.last_pair && plan.last_row) begin
            term_next <= '0;
            if (plan.last_iteration) begin
              phase <= FLUSH;
            end
          end
        end
        default: begin
          if (!busy) begin
            phase <= IDLE;
            solver_release <= 1'b1;
          end
        end
      endcase
      credits <= credits - (start && plan.last_iteration ? 5'(pair_vertices) : 5'd0) + 5'(vertex_taken);
    end
  end

  always_ff @(posedge clk) begin
    plan <= plan_next;
  end

  assign solver_busy = phase != IDLE;

  // grid reads
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_enable <= '0;
    end else begin
      read_enable <= '0;
      if (fill) begin
        read_enable[0] <= 1'b1;
      end else if (start) begin
        read_enable[plan.up.bank] <= plan_valid.up;
        read_enable[plan.down.bank] <= plan_valid.down;
      end else if (second) begin
        read_enable[plan.middle.bank] <= plan_valid.middle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      read_address[0] <= '0;
      read_grid <= 1'b0;
    end else if (start) begin
      read_address[plan.up.bank] <= plan.up.address;
      read_address[plan.down.bank] <= plan.down.address;
      read_grid <= plan.up.grid;
    end else if (second) begin
      read_address[plan.middle.bank] <= plan.middle.address;
      read_grid <= plan.middle.grid;
    end
  end

  // issued update
  assign issued_valid = start || (second && plan.odd_real);

  always_comb begin
    issued = '0;
    issued.odd = second;
    issued.first_column = !second && plan.first_pair;
    issued.last_column = plan.last_pair && (second || !plan.odd_real);
    issued.writes = second || !plan.odd_real;
    issued.last = plan.last_iteration;
    issued.grid = !plan.read_grid;
    issued.bank = plan.row_bank;
    issued.address = plan.address;
    issued.term = term_next;
    issued.three = 3'd4 - 3'(issued.first_column) - 3'(issued.last_column) - 3'(plan.first_row)
                 - 3'(plan.last_row) == 3'd3;
    issued.four = !issued.first_column && !issued.last_column && !plan.first_row && !plan.last_row;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int index = 1; index <= DEPTH; index++) begin
        stage_valid[index] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issued_valid;
      for (int index = 2; index <= DEPTH; index++) begin
        stage_valid[index] <= stage_valid[index - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= issued;
    for (int index = 2; index <= DEPTH; index++) begin
      stage[index] <= stage[index - 1];
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int index = 1; index <= DEPTH; index++) begin
      busy |= stage_valid[index];
    end
  end

  assign sum_valid = stage_valid[4];
  assign third_valid = stage_valid[5];
  assign mean_valid = stage_valid[6];
  assign delta_valid = stage_valid[7];
  assign product_valid = stage_valid[8];
  assign partial_valid = stage_valid[9];
  assign state_valid = stage_valid[10];

  // neighbour window
  // the middle lane shifts in every second slot, also where the frame's last pair reads nothing, so that an
  // odd last vertex finds its left neighbour
  assign issue_capture = '{middle: fill || second, side: start, up: start && plan_valid.up,
                           down: start && plan_valid.down};
  assign issue_bank = '{middle: fill ? 2'd0 : plan.middle.bank, row: plan.row_bank};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture1 <= '0;
      capture2 <= '0;
    end else begin
      capture1 <= issue_capture;
      capture2 <= capture1;
    end
  end

  always_ff @(posedge clk) begin
    capture1_bank <= issue_bank;
    capture2_bank <= capture1_bank;
  end

  lme_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (capture2.middle || core_reset),
    .test_enable (test_enable),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    if (core_reset) begin
      middle_newest <= '0;
      middle_previous <= '0;
    end else begin
      middle_newest <= bank_word(read_data, capture2_bank.middle);
      middle_previous <= middle_newest;
    end
  end

  lme_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (capture2.side),
    .test_enable (test_enable),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    up_word <= capture2.up ? bank_word(read_data, bank_before(capture2_bank.row)) : '0;
    down_word <= capture2.down ? bank_word(read_data, bank_after(capture2_bank.row)) : '0;
  end

  // neighbour sum; missing neighbours enter as zero
  assign left_state = stage[3].first_column ? '0 : stage[3].odd ? middle_previous[31:0] : middle_previous[63:32];
  assign right_state = stage[3].last_column ? '0 : stage[3].odd ? middle_newest[31:0] : middle_newest[63:32];
  assign up_state = stage[3].odd ? up_word[63:32] : up_word[31:0];
  assign down_state = stage[3].odd ? down_word[63:32] : down_word[31:0];

  lme_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_x <= neighbour_sum(left_state[15:0], right_state[15:0], up_state[15:0], down_state[15:0]);
    sum_y <= neighbour_sum(left_state[31:16], right_state[31:16], up_state[31:16], down_state[31:16]);
    sum_three <= stage[3].three;
    sum_four <= stage[3].four;
  end

  // mean of three neighbours as sum * 21846 / 2^16, with 21846 = 85 * 257 + 1
  lme_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_offset_x <= 19'(sum_x) + 19'sd32768;
    third_offset_y <= 19'(sum_y) + 19'sd32768;
    third_other_x <= other_mean(sum_x, sum_four);
    third_other_y <= other_mean(sum_y, sum_four);
    third_x <= 25'(sum_x) + (25'(sum_x) <<< 2) + (25'(sum_x) <<< 4) + (25'(sum_x) <<< 6);
    third_y <= 25'(sum_y) + (25'(sum_y) <<< 2) + (25'(sum_y) <<< 4) + (25'(sum_y) <<< 6);
    third_three <= sum_three;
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
    .enable      (third_valid),
    .test_enable (test_enable),
    .gated_clk   (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    mean_x <= mean(third_offset_x, third_x, third_other_x, third_three);
    mean_y <= mean(third_offset_y, third_y, third_other_y, third_three);
  end

  // data-term read, as the update leaves the sum stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      term_read <= 1'b0;
    end else begin
      term_read <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_read_address <= stage[4].term[9:2];
    term_slot <= stage[4].term[1:0];
    term_select <= term_slot;
  end

  // difference to the scaled median, at most 12,032 in magnitude because
  // every state stays between -6,144 and 5,888
  assign term_entry = term_read_data[32 * term_select +: 32];

  lme_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (mean_valid),
    .test_enable (test_enable),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_x <= 15'({{2{term_entry[6]}}, term_entry[6:0], 7'd0} - mean_x);
    delta_y <= 15'({{2{term_entry[13]}}, term_entry[13:7], 7'd0} - mean_y);
    delta_mean_x <= mean_x;
    delta_mean_y <= mean_y;
    delta_blend <= term_entry[31:14];
    delta_medians <= term_entry[13:0];
  end

  // blend multiply, 3-bit slices of b
  // six narrow products fit the stage where three 6-bit ones did not
  lme_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (delta_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int part = 0; part < 6; part++) begin
      product_x[part] <= 18'($signed({1'b0, delta_blend[3 * part +: 3]}) * delta_x);
      product_y[part] <= 18'($signed({1'b0, delta_blend[3 * part +: 3]}) * delta_y);
    end
    product_mean_x <= delta_mean_x;
    product_mean_y <= delta_mean_y;
    product_medians <= delta_medians;
  end

  // the six products are summed in two halves of nine bits of b each
  function automatic logic signed [23:0] half_product(logic signed [17:0] low, logic signed [17:0] middle,
                                                     logic signed [17:0] high);
    return 24'(low) + (24'(middle) <<< 3) + (24'(high) <<< 6);
  endfunction

  lme_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low_x <= half_product(product_x[0], product_x[1], product_x[2]);
    partial_low_y <= half_product(product_y[0], product_y[1], product_y[2]);
    partial_high_x <= half_product(product_x[3], product_x[4], product_x[5]);
    partial_high_y <= half_product(product_y[3], product_y[4], product_y[5]);
    partial_mean_x <= product_mean_x;
    partial_mean_y <= product_mean_y;
    partial_medians <= product_medians;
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
    .enable      (partial_valid),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    update_x <= blended(partial_low_x, partial_high_x, partial_mean_x);
    update_y <= blended(partial_low_y, partial_high_y, partial_mean_y);
    state_medians <= partial_medians;
  end

  assign vertex_x = update_x;
  assign vertex_y = update_y;
  assign vertex_median_x = state_medians[6:0];
  assign vertex_median_y = state_medians[13:7];

  assign vertex_valid = state_valid && stage[DEPTH].last;

  // pair write-back
  // the pair goes to the bank straight from the state registers, which
  // keeps the loop within ten cycles
  assign commit = state_valid && !stage[DEPTH].last;
  assign keep_even = commit && !stage[DEPTH].writes;
  assign write_grid = stage[DEPTH].grid;
  assign write_address = stage[DEPTH].address;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      write_enable[bank] = commit && stage[DEPTH].writes && stage[DEPTH].bank == 2'(bank);
    end
  end

  lme_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (keep_even || core_reset),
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

  assign write_data = stage[DEPTH].odd ? {vertex_y, vertex_x, held_state} : {32'd0, vertex_y, vertex_x};

endmodule
