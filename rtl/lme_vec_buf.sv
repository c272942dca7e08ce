module lme_vec_buf
  import lme_pkg::*;
(
  input  logic          clk,
  input  logic          core_reset,
  input  logic          test_enable,
  input  logic          result_valid,
  input  block_result_t result,
  output logic          credit_return,
  output logic          frame_valid,
  output frame_record_t frame_record,
  input  logic          frame_take,
  output logic [6:0]    rows_written,
  input  logic [6:0]    rows_needed,
  input  logic          read_request,
  input  logic [2:0]    read_slot,
  input  logic [5:0]    read_word,
  output logic          read_grant,
  output logic [63:0]   read_data
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    block_vector_t vector;
    logic          first;
    frame_record_t record;
  } queued_result_t;

  queued_result_t queue [QUEUE_DEPTH];
  logic [1:0]     queue_write;
  logic [1:0]     queue_read;
  logic [2:0]     queue_count;
  queued_result_t head;
  logic [6:0]     column;
  logic           row_end;
  logic [6:0]     rows_ahead;
  logic           take;
  logic           store;
  block_vector_t  even_vector;
  logic           pair_clk;
  logic           write_valid;
  logic           write_bank;
  logic [7:0]     write_address;
  logic [39:0]    write_pair;
  logic           write_clk;
  logic           record_clk;
  logic           read_bank;
  logic [7:0]     read_address;
  logic [63:0]    bank0_data;
  logic [63:0]    bank1_data;

  // result queue
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic          entry_clk;
    block_vector_t stored_vector;
    logic          stored_first;
    frame_record_t stored_record;

    lme_clock_gate u_gate (
      .clk         (clk),
      .enable      ((result_valid && queue_write == 2'(entry)) || core_reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (core_reset) begin
        stored_record <= '0;
      end else begin
        stored_record <= result.record;
      end
    end

    // no reset, because take reads an entry only while queue_count shows it is filled
    always_ff @(posedge entry_clk) begin
      stored_vector <= result.vector;
      stored_first <= result.first;
    end

    assign queue[entry] = '{vector: stored_vector, first: stored_first, record: stored_record};
  end

  // ring admission
  // a row may overwrite the ring slot of the row eight back only once the
  // median no longer needs it, and a new frame waits for the record register
  assign head = queue[queue_read];
  assign row_end = column == head.record.config_fields.block_cols - 7'd1;
  assign rows_ahead = rows_written - rows_needed;
  assign take = queue_count != 3'd0 && rows_ahead < 7'd8 && !(head.first && frame_valid);
  assign store = take && (column[0] || row_end);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      column <= '0;
      rows_written <= '0;
      credit_return <= 1'b0;
      write_valid <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      queue_write <= queue_write + 2'(result_valid);
      queue_read <= queue_read + 2'(take);
      queue_count <= queue_count + 3'(result_valid) - 3'(take);
      credit_return <= take;
      write_valid <= store;
      if (take) begin
        column <= row_end ? 7'd0 : column + 7'd1;
      end
      if (take && row_end) begin
        rows_written <= rows_written + 7'd1;
      end
      if (take && head.first) begin
        frame_valid <= 1'b1;
      end else if (frame_take) begin
        frame_valid <= 1'b0;
      end
    end
  end

  // the median reads read_data only in the cycle after a grant
  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_bank <= read_slot[0];
    end
  end

  // even vector of a pair
  lme_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (take && !column[0]),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  // no reset, because column resets even and an odd column always follows its
  // even neighbour
  always_ff @(posedge pair_clk) begin
    even_vector <= head.vector;
  end

  // ring write
  lme_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // write_valid masks every use of these
  always_ff @(posedge write_clk) begin
    write_bank <= rows_written[0];
    write_address <= {rows_written[2:1], column[6:1]};
    write_pair <= column[0] ? {head.vector, even_vector} : {20'd0, head.vector};
  end

  // next frame record
  lme_clock_gate u_record_gate (
    .clk         (clk),
    .enable      ((take && head.first) || core_reset),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (core_reset) begin
      frame_record <= '0;
    end else begin
      frame_record <= head.record;
    end
  end

  // ring macros, writes first
  assign read_grant = read_request && !write_valid;
  assign read_address = {read_slot[2:1], read_word};

  lme_ram_256x64 u_bank0 (
    .clk          (clk),
    .enable       ((write_valid && !write_bank) || (read_grant && !read_slot[0])),
    .write_enable (write_valid && !write_bank),
    .address      (write_valid ? write_address : read_address),
    .write_data   ({12'd0, write_pair[39:20], 12'd0, write_pair[19:0]}),
    .read_data    (bank0_data)
  );

  lme_ram_256x64 u_bank1 (
    .clk          (clk),
    .enable       ((write_valid && write_bank) || (read_grant && read_slot[0])),
    .write_enable (write_valid && write_bank),
    .address      (write_valid ? write_address : read_address),
    .write_data   ({12'd0, write_pair[39:20], 12'd0, write_pair[19:0]}),
    .read_data    (bank1_data)
  );

  assign read_data = read_bank ? bank1_data : bank0_data;

endmodule
