module lme_pix_in
  import lme_pkg::*;
(
  input  logic          clk,
  input  logic          core_reset,
  input  logic          test_enable,
  input  logic          port_enable,

  input  logic [127:0]  s_axis_pix_tdata,
  input  logic          s_axis_pix_tvalid,
  input  logic          s_axis_pix_tlast,
  input  logic          s_axis_pix_tuser,
  output logic          s_axis_pix_tready,

  input  logic          config_valid,
  input  logic          snapshot_valid,
  input  logic          core_enable,
  input  frame_config_t core_config,

  output logic          window_write,
  output logic          window_buffer,
  output logic [5:0]    window_row,
  output logic [1:0]    window_beat,
  output logic [127:0]  window_data,
  output logic          block_write,
  output logic          block_buffer,
  output logic [3:0]    block_row,
  output logic [127:0]  block_data,

  output logic          job_valid,
  output search_job_t   job,
  input  logic          job_ready,
  input  logic          buffer_release,
  input  logic          release_buffer,

  output logic          error_event,
  output logic          frame_open
);

  localparam logic [8:0] LAST_BEAT = 9'(PACKET_BEATS - 1);
  localparam logic [8:0] OVERRUN_BEAT = 9'(PACKET_BEATS);
  localparam logic [8:0] DROP_BEAT = 9'(PACKET_BEATS + 1);

  logic          ready;
  logic          held_valid;
  logic          handle_beat;
  logic          held_user;
  logic          held_last;
  logic [127:0]  held_data;
  logic          closing;
  logic          replay;
  logic          parity;
  logic [8:0]    beat;
  logic [6:0]    block_x;
  logic [6:0]    block_y;
  logic          write_buffer;
  logic [1:0]    buffer_busy;
  logic          job_placeholder;
  logic          job_buffer;
  logic          job_first;
  logic          job_last;
  frame_record_t record;
  logic          admit_enable;
  frame_config_t admit_config;
  logic          held_enable;
  frame_config_t held_config;

  logic          accept;
  logic          held_valid_next;
  logic          open_enable;
  frame_config_t open_config;
  logic          open_now;
  logic          close_now;
  logic          packet_beat;
  logic          packet_end;
  logic          good_end;
  logic          short_end;
  logic          overrun;
  logic          push_close;
  logic          push;
  logic          row_end;
  logic          at_first;
  logic          at_last;
  logic          frame_open_next;
  logic          closing_next;
  logic          replay_next;
  logic          job_valid_next;
  logic          write_buffer_next;
  logic [1:0]    buffer_busy_next;
  logic [1:0]    released;
  logic          data_gated_clk;
  logic          record_gated_clk;
  logic          admit_gated_clk;
  logic          copy_gated_clk;

  // input register
  assign accept = s_axis_pix_tvalid & s_axis_pix_tready;

  lme_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (data_gated_clk)
  );

  // the copy that sets ready. The ready of a cycle is registered from the
  // copy of the cycle before, and this register holds that copy through the
  // cycle, since the copy changes only on the edge before a snapshot_valid
  lme_clock_gate u_admit_gate (
    .clk         (clk),
    .enable      (snapshot_valid | core_reset),
    .test_enable (test_enable),
    .gated_clk   (admit_gated_clk)
  );

  always_ff @(posedge admit_gated_clk) begin
    if (core_reset) begin
      admit_enable <= 1'b0;
      admit_config <= '0;
    end else begin
      admit_enable <= core_enable;
      admit_config <= core_config;
    end
  end

  // no reset, because handle_beat qualifies every read and rises only after an accept
  always_ff @(posedge data_gated_clk) begin
    held_user <= s_axis_pix_tuser;
    held_last <= s_axis_pix_tlast;
    held_data <= s_axis_pix_tdata;
  end

  // each beat carries the copy that admitted it, so that a tuser beat opens
  // its frame, at once or after a closing frame, with the enable and
  // configuration that set ready for it
  lme_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (accept | core_reset),
    .test_enable (test_enable),
    .gated_clk   (copy_gated_clk)
  );

  always_ff @(posedge copy_gated_clk) begin
    if (core_reset) begin
      held_enable <= 1'b0;
      held_config <= '0;
    end else begin
      held_enable <= admit_enable;
      held_config <= admit_config;
    end
  end

  // beat classification, from registers only
  assign open_enable = held_enable;
  assign open_config = held_config;
  assign close_now = handle_beat & frame_open & held_user;
  assign open_now = handle_beat & ~frame_open & held_user & open_enable;
  assign packet_beat = open_now | (handle_beat & frame_open & ~held_user);

  assign packet_end = packet_beat & held_last;
  assign good_end = packet_end & (beat == LAST_BEAT);
  assign short_end = packet_end & (beat < LAST_BEAT);
  assign overrun = packet_beat & (beat == OVERRUN_BEAT);

  // job position in the frame
  assign row_end = (block_x + 7'd1 == record.config_fields.block_cols);
  assign at_first = (block_x == 7'd0) & (block_y == 7'd0);
  assign at_last = row_end & (block_y + 7'd1 == record.config_fields.block_rows);
  assign push_close = closing & (~job_valid | job_ready);
  assign push = packet_end | push_close;

  // next state
  assign frame_open_next = open_now | (frame_open & ~(push & at_last));
  assign closing_next = close_now | (closing & ~(push_close & at_last));
  assign replay_next = close_now | (replay & ~handle_beat);
  assign held_valid_next = accept | (held_valid & ~handle_beat) | close_now;
  assign job_valid_next = push | (job_valid & ~job_ready);
  assign write_buffer_next = write_buffer ^ good_end;
  assign released[0] = buffer_release & ~release_buffer;
  assign released[1] = buffer_release & release_buffer;
  assign buffer_busy_next[0] = (buffer_busy[0] & ~released[0]) | (good_end & ~write_buffer);
  assign buffer_busy_next[1] = (buffer_busy[1] & ~released[1]) | (good_end & write_buffer);

  // frame and packet state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= 1'b0;
      held_valid <= 1'b0;
      handle_beat <= 1'b0;
      frame_open <= 1'b0;
      closing <= 1'b0;
      replay <= 1'b0;
      parity <= 1'b0;
      beat <= '0;
      write_buffer <= 1'b0;
      buffer_busy <= 2'b00;
      error_event <= 1'b0;
    end else begin
      // a tuser or tlast beat is taken alone, because its effect on the
      // next ready is known only once it has been classified
      ready <= config_valid & ~closing_next & ~replay_next & ~job_valid_next
               & ~buffer_busy_next[write_buffer_next] & (frame_open_next | core_enable)
               & ~(accept & (s_axis_pix_tuser | s_axis_pix_tlast));
      held_valid <= held_valid_next;
      handle_beat <= held_valid_next & ~closing_next & ~(replay_next & job_valid_next);
      frame_open <= frame_open_next;
      closing <= closing_next;
      replay <= replay_next;
      if (open_now) begin
        parity <= ~parity;
      end
      if (close_now | packet_end) begin
        beat <= '0;
      end else if (packet_beat & (beat != DROP_BEAT)) begin
        beat <= beat + 9'd1;
      end
      write_buffer <= write_buffer_next;
      buffer_busy <= buffer_busy_next;
      error_event <= close_now | short_end | overrun;
    end
  end

  assign s_axis_pix_tready = ready & port_enable;

  // job register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      block_x <= '0;
      block_y <= '0;
      job_valid <= 1'b0;
    end else begin
      job_valid <= job_valid_next;
      if (push) begin
        if (at_last) begin
          block_x <= '0;
          block_y <= '0;
        end else if (row_end) begin
          block_x <= '0;
          block_y <= block_y + 7'd1;
        end else begin
          block_x <= block_x + 7'd1;
        end
      end
    end
  end

  // job fields without reset, read only through job_ready, which needs job_valid
  always_ff @(posedge clk) begin
    if (push) begin
      job_placeholder <= ~good_end;
      job_buffer <= write_buffer;
      job_first <= at_first;
      job_last <= at_last;
    end
  end

  // the record register changes only while the job register is empty, so
  // the job carries it without a copy of its own
  assign job = {job_placeholder, job_buffer, job_first, job_last, record};

  // frame record
  lme_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (open_now | core_reset),
    .test_enable (test_enable),
    .gated_clk   (record_gated_clk)
  );

  always_ff @(posedge record_gated_clk) begin
    if (core_reset) begin
      record <= '0;
    end else begin
      record <= {open_config, parity};
    end
  end

  // memory writes
  assign window_write = packet_beat & ~beat[8];
  assign block_write = packet_beat & beat[8] & (beat[7:4] == 4'd0);
  assign window_buffer = write_buffer;
  assign window_row = beat[7:2];
  assign window_beat = beat[1:0];
  assign window_data = held_data;
  assign block_buffer = write_buffer;
  assign block_row = beat[3:0];
  assign block_data = held_data;

endmodule
