package lme_pkg;

  // frame geometry
  localparam int PIXELS_PER_BEAT = 16;
  localparam int WINDOW_ROWS = 64;
  localparam int BLOCK_ROWS = 16;
  localparam int SEARCH_RANGE = 48;
  localparam int PACKET_BEATS = 272;
  localparam int MAX_VERTEX_COLS = 41;
  localparam int MAX_VERTEX_ROWS = 24;

  // configuration mirrored from the register block, captured per frame
  typedef struct packed {
    logic [6:0] block_cols;
    logic [6:0] block_rows;
    logic [5:0] vertex_cols;
    logic [4:0] vertex_rows;
    logic [3:0] conf_shift;
    logic [7:0] lambda;
    logic [5:0] iterations_m1;
  } frame_config_t;

  typedef struct packed {
    frame_config_t config_fields;
    logic parity;
  } frame_record_t;

  // one block result: vector in pixels, offset removed
  typedef struct packed {
    logic signed [5:0] dx;
    logic signed [5:0] dy;
    logic [7:0] confidence;
  } block_vector_t;

  // pixel input to search control
  typedef struct packed {
    logic placeholder;
    logic buffer;
    logic first;
    logic last;
    frame_record_t record;
  } search_job_t;

  // best tracker to vector buffer
  typedef struct packed {
    block_vector_t vector;
    logic first;
    logic last;
    frame_record_t record;
  } block_result_t;

endpackage
