module lme_best
  import lme_pkg::*;
#(
  parameter int COLUMNS = 24
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     test_enable,
  input  logic                     job_taken,
  input  search_job_t              job,
  input  logic                     candidate_valid,
  input  logic [COLUMNS-1:0][15:0] candidate_sad,
  output logic                     result_valid,
  output block_result_t            result
);

  localparam int PASSES = 48 / COLUMNS;
  localparam int LEVELS = $clog2(COLUMNS);
  localparam int QUEUE_DEPTH = 4;

  // best of the node's columns by (SAD, code), with the second smallest SAD
  typedef struct packed {
    logic [15:0] sad;
    logic [5:0]  code;
    logic [15:0] second;
  } node_t;

  typedef struct packed {
    logic          placeholder;
    logic          first;
    logic          last;
    frame_record_t record;
  } entry_t;

  function automatic int level_nodes(int level);
    return (COLUMNS + (1 << level) - 1) >> level;
  endfunction

  // code 2 |dx - 24| + (dx > 24) orders the candidates of one offset as the
  // ranking does, and gives dx back
  function automatic logic [5:0] tie_code(int dx);
    if (dx <= 24) begin
      return 6'(2 * (24 - dx));
    end
    return 6'(2 * (dx - 24) + 1);
  endfunction

  function automatic node_t merge(node_t left, node_t right);
    node_t winner;
    if ({left.sad, left.code} < {right.sad, right.code}) begin
      winner = left;
      winner.second = (left.second < right.sad) ? left.second : right.sad;
    end else begin
      winner = right;
      winner.second = (right.second < left.sad) ? right.second : left.sad;
    end
    return winner;
  endfunction

  logic [1:0] pass_count;
  logic       stage_valid [LEVELS+1];

  // pass of the candidates on offer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass_count <= '0;
    end else if (candidate_valid) begin
      pass_count <= (pass_count == 2'(PASSES - 1)) ? 2'd0 : pass_count + 2'd1;
    end
  end

  assign stage_valid[0] = candidate_valid;

  // cross-column minimum, level 0 holding the columns
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    node_t node [level_nodes(level)];

    if (level == 0) begin : g_leaves
      // no leaf has a second candidate yet, and all ones is above any SAD
      for (genvar c = 0; c < COLUMNS; c++) begin : g_leaf
        logic [5:0] code;

        always_comb begin
          code = tie_code(PASSES * c);
          for (int p = 1; p < PASSES; p++) begin
            if (pass_count == 2'(p)) begin
              code = tie_code(PASSES * c + p);
            end
          end
        end

        assign node[c] = '{sad: candidate_sad[c], code: code, second: 16'hffff};
      end
    end else begin : g_merge
      node_t merged [level_nodes(level)];

      for (genvar n = 0; n < level_nodes(level); n++) begin : g_node
        if (2 * n + 1 < level_nodes(level - 1)) begin : g_pair
          assign merged[n] = merge(g_level[level-1].node[2*n], g_level[level-1].node[2*n+1]);
        end else begin : g_single
          assign merged[n] = g_level[level-1].node[2*n];
        end
      end

      // one compare level per stage
      logic  level_clk;
      logic  valid;
      node_t held [level_nodes(level)];

      lme_clock_gate u_level_gate (
        .clk         (clk),
        .enable      (stage_valid[level-1]),
        .test_enable (test_enable),
        .gated_clk   (level_clk)
      );

      always_ff @(posedge level_clk) begin
        for (int n = 0; n < level_nodes(level); n++) begin
          held[n] <= merged[n];
        end
      end

      always_ff @(posedge clk) begin
        if (core_reset) begin
          valid <= 1'b0;
        end else begin
          valid <= stage_valid[level-1];
        end
      end

      assign stage_valid[level] = valid;
      assign node = held;
    end
  end

  // running best and runner-up of the block
  // between candidates of equal SAD, distance and dy, |dx - 24| is equal too, so
  // the low code bit orders dx and dx itself is formed only for the result
  node_t      pass_best;
  logic       pass_valid;
  logic [1:0] merge_pass;
  logic [5:0] merge_offset;
  logic [4:0] offset_distance;
  logic       first_pass;
  logic       last_pass;
  logic [5:0] pass_distance;
  logic       pass_wins;

  logic [15:0] best_sad;
  logic [5:0]  best_distance;
  logic [5:0]  best_offset;
  logic [5:0]  best_code;
  logic [15:0] best_second;
  logic        best_clk;
  logic        block_done;

  assign pass_best = g_level[LEVELS].node[0];
  assign pass_valid = stage_valid[LEVELS];

  // pass and offset of the tree output, counted apart from those of the leaves
  always_ff @(posedge clk) begin
    if (core_reset) begin
      merge_pass <= '0;
      merge_offset <= '0;
    end else if (pass_valid) begin
      if (merge_pass != 2'(PASSES - 1)) begin
        merge_pass <= merge_pass + 2'd1;
      end else begin
        merge_pass <= '0;
        merge_offset <= last_pass ? 6'd0 : merge_offset + 6'd1;
      end
    end
  end

  assign first_pass = (merge_pass == 2'd0) & (merge_offset == 6'd0);
  assign last_pass = (merge_pass == 2'(PASSES - 1)) & (merge_offset == 6'd47);
  assign offset_distance = (merge_offset >= 6'd24) ? 5'(merge_offset - 6'd24) : 5'(6'd24 - merge_offset);

  assign pass_distance = 6'(pass_best.code[5:1]) + 6'(offset_distance);
  assign pass_wins = first_pass
                   | ({pass_best.sad, pass_distance, merge_offset, pass_best.code[0]}
                      < {best_sad, best_distance, best_offset, best_code[0]});

  lme_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (pass_valid),
    .test_enable (test_enable),
    .gated_clk   (best_clk)
  );

  // no reset, because the first pass of every block wins and loads all five
  always_ff @(posedge best_clk) begin
    if (pass_wins) begin
      best_sad <= pass_best.sad;
      best_distance <= pass_distance;
      best_offset <= merge_offset;
      best_code <= pass_best.code;
      if (first_pass || pass_best.second < best_sad) begin
        best_second <= pass_best.second;
      end else begin
        best_second <= best_sad;
      end
    end else if (pass_best.sad < best_second) begin
      best_second <= pass_best.sad;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      block_done <= 1'b0;
    end else begin
      block_done <= pass_valid & last_pass;
    end
  end

  // block outcome, waiting for its job at the head of the queue
  logic [15:0]       block_difference;
  logic signed [5:0] block_dx;
  logic signed [5:0] block_dy;
  logic              block_pending;
  logic              block_clk;
  logic              poor_match;

  lme_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_done),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_difference <= best_second - best_sad;
    block_dx <= best_code[0] ? 6'(best_code[5:1]) : -6'(best_code[5:1]);
    block_dy <= best_offset - 6'd24;
    // a best SAD of 4,096 or more, a mean difference of 16 a pixel, is a poor match
    poor_match <= |best_sad[15:12];
  end

  // jobs in order of take
  // four entries cannot overflow, because the search control takes a job only
  // with one of its four credits and a credit returns after the result
  entry_t     queue [QUEUE_DEPTH];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  entry_t     head;
  logic       emit;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic          slot_clk;
    logic          entry_placeholder;
    logic          entry_first;
    logic          entry_last;
    frame_record_t entry_record;

    lme_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((job_taken & (queue_tail[1:0] == 2'(slot))) | core_reset),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (core_reset) begin
        entry_record <= '0;
      end else begin
        entry_record <= job.record;
      end
    end

    // the flags have no reset, because only entries between head and tail are read
    always_ff @(posedge slot_clk) begin
      entry_placeholder <= job.placeholder;
      entry_first <= job.first;
      entry_last <= job.last;
    end

    assign queue[slot] = '{placeholder: entry_placeholder, first: entry_first, last: entry_last,
                           record: entry_record};
  end

  assign head = queue[queue_head[1:0]];
  assign emit = (queue_head != queue_tail) & (head.placeholder | block_pending);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      block_pending <= 1'b0;
    end else begin
      if (job_taken) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (emit) begin
        queue_head <= queue_head + 3'd1;
      end
      if (block_done) begin
        block_pending <= 1'b1;
      end else if (emit && !head.placeholder) begin
        block_pending <= 1'b0;
      end
    end
  end

  // block result
  logic [15:0]   shifted;
  logic [7:0]    confidence;
  logic          on_edge;
  block_vector_t vector;
  logic          result_clk;
  block_vector_t result_vector;
  logic          result_first;
  logic          result_last;
  frame_record_t result_record;

  assign shifted = block_difference >> head.record.config_fields.conf_shift;
  assign confidence = (shifted[15:8] != 8'd0) ? 8'hff : shifted[7:0];

  // a best vector on the edge of the range may stand for a minimum outside the
  // window, so it keeps its vector with confidence 0, as a poor match does
  always_comb begin
    on_edge = (block_dx == -6'sd24) | (block_dx == 6'sd23) | (block_dy == -6'sd24) | (block_dy == 6'sd23);
    if (head.placeholder) begin
      vector = '0;
    end else begin
      vector = '{dx: block_dx, dy: block_dy, confidence: (on_edge | poor_match) ? 8'd0 : confidence};
    end
  end

  lme_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (emit | core_reset),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (core_reset) begin
      result_record <= '0;
    end else begin
      result_record <= head.record;
    end
  end

  // no reset, because the vector buffer takes these only with result_valid
  always_ff @(posedge result_clk) begin
    result_vector <= vector;
    result_first <= head.first;
    result_last <= head.last;
  end

  assign result = '{vector: result_vector, first: result_first, last: result_last, record: result_record};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= emit;
    end
  end

endmodule
