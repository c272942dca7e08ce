module lme
  import lme_pkg::*;
#(
  parameter int COLUMNS = 24
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  input  logic         s_axis_pix_tlast,
  input  logic         s_axis_pix_tuser,
  output logic         s_axis_pix_tready,

  output logic [63:0]  m_axis_vtx_tdata,
  output logic         m_axis_vtx_tvalid,
  output logic         m_axis_vtx_tlast,
  output logic         m_axis_vtx_tuser,
  input  logic         m_axis_vtx_tready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         irq,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // nets between units
  logic          frame_done;
  logic          search_busy;
  logic          solver_busy;
  logic          window_write;
  logic          window_buffer;
  logic [5:0]    window_row;
  logic [1:0]    window_beat;
  logic [127:0]  window_data;
  logic          block_write;
  logic          block_buffer;
  logic [3:0]    block_row;
  logic [127:0]  block_data;
  logic          job_valid;
  search_job_t   job;
  logic          job_ready;
  logic          buffer_release;
  logic          release_buffer;

  // resets
  logic core_reset;
  logic core_port_enable;
  logic apb_reset;
  logic apb_port_enable;

  lme_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .sync_reset  (core_reset),
    .port_enable (core_port_enable)
  );

  lme_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_pin_n (presetn),
    .sync_reset  (apb_reset),
    .port_enable (apb_port_enable)
  );

  // core reset state in pclk. The core reset pin clears the synchronizer's
  // first two stages at once, so that a short pulse is seen, and two more
  // stages without the clear bring the state to the pclk registers on a pclk
  // edge, two pclk edges after those stages fall
  logic core_running;

  lme_state_sync u_core_state_sync (
    .clk      (pclk),
    .clear_n  (rst_n),
    .async_in (core_port_enable),
    .sync_out (core_running)
  );

  // configuration snapshot, pclk to clk
  logic [43:0]   snapshot;
  logic [43:0]   core_snapshot;
  logic          snapshot_valid;

  lme_cdc_handshake #(
    .REQUEST_WIDTH  (44),
    .RESPONSE_WIDTH (0)
  ) u_config_crossing (
    .test_enable          (scan_en),
    .source_clk           (pclk),
    .source_reset         (apb_reset),
    .source_reset_n       (presetn),
    .source_start         (1'b1),
    .source_abort         (~core_running),
    .source_request       (snapshot),
    .source_busy          (),
    .source_done          (),
    .source_response      (),
    .destination_clk      (clk),
    .destination_reset    (core_reset),
    .destination_reset_n  (rst_n),
    .destination_valid    (snapshot_valid),
    .destination_request  (core_snapshot),
    .destination_response (1'b0)
  );

  // core register access, pclk to clk and back
  logic          access_start;
  logic          access_abort;
  logic          access_busy;
  logic          access_done;
  logic [5:0]    access_request;
  logic [15:0]   access_response;
  logic          core_access_valid;
  logic [5:0]    core_access_request;
  logic [15:0]   core_access_response;

  lme_cdc_handshake #(
    .REQUEST_WIDTH  (6),
    .RESPONSE_WIDTH (16)
  ) u_access_crossing (
    .test_enable          (scan_en),
    .source_clk           (pclk),
    .source_reset         (apb_reset),
    .source_reset_n       (presetn),
    .source_start         (access_start),
    .source_abort         (access_abort),
    .source_request       (access_request),
    .source_busy          (access_busy),
    .source_done          (access_done),
    .source_response      (access_response),
    .destination_clk      (clk),
    .destination_reset    (core_reset),
    .destination_reset_n  (rst_n),
    .destination_valid    (core_access_valid),
    .destination_request  (core_access_request),
    .destination_response (core_access_response)
  );

  // registers
  lme_apb_regs u_apb_regs (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .test_enable     (scan_en),
    .port_enable     (apb_port_enable),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_running    (core_running),
    .snapshot        (snapshot),
    .access_start    (access_start),
    .access_abort    (access_abort),
    .access_request  (access_request),
    .access_busy     (access_busy),
    .access_done     (access_done),
    .access_response (access_response)
  );

  logic          config_valid;
  logic          core_enable;
  frame_config_t core_config;
  logic          error_event;
  logic          frame_open;

  lme_core_regs u_core_regs (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_enable     (scan_en),
    .error_event     (error_event),
    .frame_done      (frame_done),
    .frame_open      (frame_open),
    .search_busy     (search_busy),
    .solver_busy     (solver_busy),
    .snapshot_valid  (snapshot_valid),
    .snapshot        (core_snapshot),
    .access_valid    (core_access_valid),
    .access_request  (core_access_request),
    .access_response (core_access_response),
    .config_valid    (config_valid),
    .core_enable     (core_enable),
    .core_config     (core_config),
    .irq             (irq)
  );

  // pixel input
  lme_pix_in u_pix_in (
    .clk               (clk),
    .core_reset        (core_reset),
    .test_enable       (scan_en),
    .port_enable       (core_port_enable),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tready (s_axis_pix_tready),
    .config_valid      (config_valid),
    .snapshot_valid    (snapshot_valid),
    .core_enable       (core_enable),
    .core_config       (core_config),
    .window_write      (window_write),
    .window_buffer     (window_buffer),
    .window_row        (window_row),
    .window_beat       (window_beat),
    .window_data       (window_data),
    .block_write       (block_write),
    .block_buffer      (block_buffer),
    .block_row         (block_row),
    .block_data        (block_data),
    .job_valid         (job_valid),
    .job               (job),
    .job_ready         (job_ready),
    .buffer_release    (buffer_release),
    .release_buffer    (release_buffer),
    .error_event       (error_event),
    .frame_open        (frame_open)
  );

  // search control
  logic          credit_return;
  logic          read_enable;
  logic          read_buffer;
  logic [5:0]    read_window_row;
  logic [3:0]    read_block_row;
  logic [1:0]    read_pass;
  logic          read_first;
  logic          read_last;

  lme_search_ctrl #(
    .COLUMNS (COLUMNS)
  ) u_search_ctrl (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_enable     (scan_en),
    .job_valid       (job_valid),
    .job             (job),
    .job_ready       (job_ready),
    .buffer_release  (buffer_release),
    .release_buffer  (release_buffer),
    .credit_return   (credit_return),
    .search_busy     (search_busy),
    .read_enable     (read_enable),
    .read_buffer     (read_buffer),
    .read_window_row (read_window_row),
    .read_block_row  (read_block_row),
    .read_pass       (read_pass),
    .read_first      (read_first),
    .read_last       (read_last)
  );

  // window and block memories
  logic [511:0]  window_read_data;
  logic [127:0]  block_read_data;

  lme_window_mem u_window_mem (
    .clk           (clk),
    .core_reset    (core_reset),
    .window_write  (window_write),
    .window_buffer (window_buffer),
    .window_row    (window_row),
    .window_beat   (window_beat),
    .window_data   (window_data),
    .read_enable   (read_enable),
    .read_buffer   (read_buffer),
    .read_row      (read_window_row),
    .read_data     (window_read_data)
  );

  lme_block_mem u_block_mem (
    .clk          (clk),
    .core_reset   (core_reset),
    .block_write  (block_write),
    .block_buffer (block_buffer),
    .block_row    (block_row),
    .block_data   (block_data),
    .read_enable  (read_enable),
    .read_buffer  (read_buffer),
    .read_row     (read_block_row),
    .read_data    (block_read_data)
  );

  // matching array and best tracker
  logic                     candidate_valid;
  logic [COLUMNS-1:0][15:0] candidate_sad;
  logic                     result_valid;
  block_result_t            result;

  lme_match_array #(
    .COLUMNS (COLUMNS)
  ) u_match_array (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_enable     (scan_en),
    .read_enable     (read_enable),
    .read_pass       (read_pass),
    .read_first      (read_first),
    .read_last       (read_last),
    .window_row      (window_read_data),
    .block_row       (block_read_data),
    .candidate_valid (candidate_valid),
    .candidate_sad   (candidate_sad)
  );

  lme_best #(
    .COLUMNS (COLUMNS)
  ) u_best (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_enable     (scan_en),
    .job_taken       (job_ready),
    .job             (job),
    .candidate_valid (candidate_valid),
    .candidate_sad   (candidate_sad),
    .result_valid    (result_valid),
    .result          (result)
  );

  // vector buffer
  logic          vectors_frame_valid;
  frame_record_t vectors_frame_record;
  logic          vectors_frame_take;
  logic [6:0]    rows_written;
  logic [6:0]    rows_needed;
  logic          vector_read_request;
  logic [2:0]    vector_read_slot;
  logic [5:0]    vector_read_word;
  logic          vector_read_grant;
  logic [63:0]   vector_read_data;

  lme_vec_buf u_vec_buf (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_enable   (scan_en),
    .result_valid  (result_valid),
    .result        (result),
    .credit_return (credit_return),
    .frame_valid   (vectors_frame_valid),
    .frame_record  (vectors_frame_record),
    .frame_take    (vectors_frame_take),
    .rows_written  (rows_written),
    .rows_needed   (rows_needed),
    .read_request  (vector_read_request),
    .read_slot     (vector_read_slot),
    .read_word     (vector_read_word),
    .read_grant    (vector_read_grant),
    .read_data     (vector_read_data)
  );

  // median, data terms and initial state
  logic          term_write;
  logic [7:0]    term_write_address;
  logic [127:0]  term_write_data;
  logic          init_write;
  logic [1:0]    init_bank;
  logic [7:0]    init_address;
  logic [63:0]   init_data;
  logic          terms_ready;
  logic [5:0]    terms_vertex_cols;
  logic [4:0]    terms_vertex_rows;
  logic [5:0]    terms_iterations_m1;
  logic          terms_parity;
  logic          solver_release;

  lme_median u_median (
    .clk                 (clk),
    .core_reset          (core_reset),
    .test_enable         (scan_en),
    .frame_valid         (vectors_frame_valid),
    .frame_record        (vectors_frame_record),
    .frame_take          (vectors_frame_take),
    .rows_written        (rows_written),
    .rows_needed         (rows_needed),
    .read_request        (vector_read_request),
    .read_slot           (vector_read_slot),
    .read_word           (vector_read_word),
    .read_grant          (vector_read_grant),
    .read_data           (vector_read_data),
    .term_write          (term_write),
    .term_write_address  (term_write_address),
    .term_write_data     (term_write_data),
    .init_write          (init_write),
    .init_bank           (init_bank),
    .init_address        (init_address),
    .init_data           (init_data),
    .terms_ready         (terms_ready),
    .terms_vertex_cols   (terms_vertex_cols),
    .terms_vertex_rows   (terms_vertex_rows),
    .terms_iterations_m1 (terms_iterations_m1),
    .terms_parity        (terms_parity),
    .solver_release      (solver_release)
  );

  logic          term_read;
  logic [7:0]    term_read_address;
  logic [127:0]  term_read_data;

  lme_term_mem u_term_mem (
    .clk                (clk),
    .term_write         (term_write),
    .term_write_address (term_write_address),
    .term_write_data    (term_write_data),
    .term_read          (term_read),
    .term_read_address  (term_read_address),
    .term_read_data     (term_read_data)
  );

  // solver and state grids
  logic             state_read_grid;
  logic [2:0]       state_read_enable;
  logic [2:0][7:0]  state_read_address;
  logic [2:0][63:0] state_read_data;
  logic             state_write_grid;
  logic [2:0]       state_write_enable;
  logic [7:0]       state_write_address;
  logic [63:0]      state_write_data;
  logic             vertex_valid;
  logic [15:0]      vertex_x;
  logic [15:0]      vertex_y;
  logic [6:0]       vertex_median_x;
  logic [6:0]       vertex_median_y;
  logic [5:0]       frame_vertex_cols;
  logic [4:0]       frame_vertex_rows;
  logic [5:0]       frame_iterations_m1;
  logic             frame_parity;
  logic             vertex_taken;

  lme_solver u_solver (
    .clk                 (clk),
    .core_reset          (core_reset),
    .test_enable         (scan_en),
    .terms_ready         (terms_ready),
    .terms_vertex_cols   (terms_vertex_cols),
    .terms_vertex_rows   (terms_vertex_rows),
    .terms_iterations_m1 (terms_iterations_m1),
    .terms_parity        (terms_parity),
    .solver_release      (solver_release),
    .solver_busy         (solver_busy),
    .term_read           (term_read),
    .term_read_address   (term_read_address),
    .term_read_data      (term_read_data),
    .read_grid           (state_read_grid),
    .read_enable         (state_read_enable),
    .read_address        (state_read_address),
    .read_data           (state_read_data),
    .write_grid          (state_write_grid),
    .write_enable        (state_write_enable),
    .write_address       (state_write_address),
    .write_data          (state_write_data),
    .vertex_valid        (vertex_valid),
    .vertex_x            (vertex_x),
    .vertex_y            (vertex_y),
    .vertex_median_x     (vertex_median_x),
    .vertex_median_y     (vertex_median_y),
    .frame_vertex_cols   (frame_vertex_cols),
    .frame_vertex_rows   (frame_vertex_rows),
    .frame_iterations_m1 (frame_iterations_m1),
    .frame_parity        (frame_parity),
    .vertex_taken        (vertex_taken)
  );

  lme_state_mem u_state_mem (
    .clk           (clk),
    .init_write    (init_write),
    .init_bank     (init_bank),
    .init_address  (init_address),
    .init_data     (init_data),
    .read_grid     (state_read_grid),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_data     (state_read_data),
    .write_grid    (state_write_grid),
    .write_enable  (state_write_enable),
    .write_address (state_write_address),
    .write_data    (state_write_data)
  );

  // vertex output
  lme_vtx_out u_vtx_out (
    .clk                 (clk),
    .core_reset          (core_reset),
    .test_enable         (scan_en),
    .port_enable         (core_port_enable),
    .vertex_valid        (vertex_valid),
    .vertex_x            (vertex_x),
    .vertex_y            (vertex_y),
    .vertex_median_x     (vertex_median_x),
    .vertex_median_y     (vertex_median_y),
    .frame_vertex_cols   (frame_vertex_cols),
    .frame_vertex_rows   (frame_vertex_rows),
    .frame_iterations_m1 (frame_iterations_m1),
    .frame_parity        (frame_parity),
    .vertex_taken        (vertex_taken),
    .m_axis_vtx_tdata    (m_axis_vtx_tdata),
    .m_axis_vtx_tvalid   (m_axis_vtx_tvalid),
    .m_axis_vtx_tlast    (m_axis_vtx_tlast),
    .m_axis_vtx_tuser    (m_axis_vtx_tuser),
    .m_axis_vtx_tready   (m_axis_vtx_tready),
    .frame_done          (frame_done)
  );

endmodule
