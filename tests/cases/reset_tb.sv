module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lme_model_pkg::*;

  localparam real CLK_PERIOD = 0.869;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_PHASE = 3.217;
  localparam real SETTLE_NS = 400.0;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam longint CYCLES_PER_BLOCK = 170000;
  localparam int APB_TIMEOUT = 300;
  localparam int READY_PCLK_CYCLES = 12;
  localparam int QUIET_CYCLES = 40;
  localparam int FILL_BITS = 256;
  localparam int MACROS = 19;
  localparam int FIRST_GRID_MACRO = 13;
  localparam int GROUP_WORDS = 21;
  localparam int RING_ROWS = 8;
  localparam int GRID_BANKS = 3;

  typedef struct packed {
    logic user;
    logic last;
    logic [127:0] data;
  } beat_t;

  typedef enum int {
    FILL_ZEROS,
    FILL_ONES,
    FILL_RANDOM,
    FILL_X
  } fill_t;

  // outcome of an APB access to a core register
  typedef enum int {
    OUTCOME_RESULT,
    OUTCOME_ERROR,
    OUTCOME_EITHER
  } outcome_t;

  class random_source;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h6A09_E667;
      if (state == 0) begin
        state = 1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction
  endclass

  logic         clk;
  logic         rst_n;
  logic [127:0] s_axis_pix_tdata;
  logic         s_axis_pix_tvalid;
  logic         s_axis_pix_tlast;
  logic         s_axis_pix_tuser;
  logic         s_axis_pix_tready;
  logic [63:0]  m_axis_vtx_tdata;
  logic         m_axis_vtx_tvalid;
  logic         m_axis_vtx_tlast;
  logic         m_axis_vtx_tuser;
  logic         m_axis_vtx_tready;
  logic         pclk;
  logic         presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  lme dut (.*);

  // run state
  int seed;
  fill_t fill;
  string fill_name;
  longint cycle;
  longint progress_cycle;
  longint last_event_cycle;
  int failures;
  string first_failure;
  bit finished;
  random_source stimulus;
  random_source traffic;
  random_source filler;
  pixel_input_model model;

  // frame geometry
  int frame_width;
  int frame_height;
  int block_cols;
  int block_rows;
  int frame_blocks;
  int vertex_cols;
  int vertex_rows;
  int frame_vertices;
  bit large_frame;
  longint cycle_limit;

  // counts for the verdict
  int resets_seen;
  int loads_done;
  int registers_loaded;
  int vertices_compared;
  int accesses_compared;
  int frames_compared;

  // configuration as written, and when the core copy can be trusted
  settings_t settings;
  realtime quiet_from;

  // core register expectations
  bit [1:0] irq_status_expected;
  bit [1:0] irq_enable_expected;
  bit irq_low_expected;
  int frames_done;

  // pixel driver
  beat_t beats[$];
  bit pixel_valid;
  beat_t pixel_beat;
  bit pixel_hold;
  int gap_percent;
  int packets_accepted;
  byte unsigned window [64][64];
  byte unsigned block [16][16];
  int motion_x;
  int motion_y;

  // vertex sink
  bit vertex_ready;
  bit vertex_hold;
  int ready_percent;
  bit vertex_valid_before;
  bit vertex_ready_before;
  logic [63:0] vertex_data_before;
  logic vertex_last_before;
  logic vertex_user_before;

  // output samples at the falling edge
  logic pixel_ready_seen;
  logic vertex_valid_seen;
  logic vertex_last_seen;
  logic vertex_user_seen;
  logic [63:0] vertex_data_seen;
  logic irq_seen;

  // reset windows
  int core_low_edges;
  int core_high_edges;
  int rise_edges;
  logic core_reset_before;
  realtime pclk_rise_time;
  realtime released_time;
  bit ready_pending;

  // APB master
  bit apb_busy;
  bit apb_request;
  int apb_phase;
  bit apb_write;
  logic [11:0] apb_address;
  logic [31:0] apb_data;
  logic [31:0] apb_read_data;
  logic apb_error;
  int apb_waits;
  realtime apb_setup_time;
  logic apb_ready_seen;
  logic apb_error_seen;
  logic [31:0] apb_data_seen;
  event apb_done;
  event apb_idle;

  // memory ports after each core reset
  string macro_names[MACROS];
  longint port_cycles[MACROS];
  longint port_reads[MACROS];
  longint port_writes[MACROS];
  longint ports_checked;
  int port_failures;

  // vector buffer rows of the current frame, and grid words beyond the first row group
  int ring_row;
  int ring_wraps;
  longint grid_upper;
  longint grid_upper_reads;

  // bad input for the memory port check
  string inject;
  bit injected;
  bit inject_released;

  // what the last core reset met
  bit pixel_waiting_at_reset;
  bit vertex_waiting_at_reset;
  bit packet_open_at_reset;
  bit frame_open_at_reset;
  bit idle_at_reset;
  int vertices_pending_at_reset;
  bit median_at_reset;
  bit solver_at_reset;
  bit closing_at_reset;
  int ring_row_at_reset;
  longint grid_upper_reads_at_reset;
  bit offered_at_rise;
  beat_t beat_at_rise;
  int accepted_since_reset;
  beat_t first_beat_after_reset;

  // register loads
  logic [FILL_BITS-1:0] load_value;
  logic [FILL_BITS-1:0] load_readback;

  // registers that keep their reset
  logic [FILL_BITS-1:0] kept_power_on[$];
  int kept_position;
  bit kept_recording;
  bit kept_comparing;
  string kept_reset;
  string kept_name;
  int kept_dimensions;
  int kept_bits;
  bit kept_register_wrong;
  logic [FILL_BITS-1:0] kept_value;
  logic [FILL_BITS-1:0] kept_expected;
  int kept_registers;
  int kept_wrong;
  string kept_first_wrong;
  int core_kept_checks;
  int apb_kept_checks;
  logic apb_reset_before;

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
    end
    if (failures <= 20) begin
      $display("reset: error at cycle %0d (%0t): %s", cycle, $realtime, message);
    end
  endfunction

  // register loads after the last edge of a core reset

  function automatic logic [FILL_BITS-1:0] fill_value();
    logic [FILL_BITS-1:0] value;
    case (fill)
      FILL_ZEROS: value = '0;
      FILL_ONES: value = '1;
      FILL_X: value = 'x;
      default: begin
        for (int word = 0; word < FILL_BITS / 32; word++) begin
          value[32 * word +: 32] = filler.next();
        end
      end
    endcase
    return value;
  endfunction

  // a signed register reads back sign-extended, so only its own bits are compared
  function automatic void check_load(string name, int width);
    logic [FILL_BITS-1:0] mask;
    if (width > FILL_BITS) begin
      fail($sformatf("%s has %0d bits, more than the %0d of a load", name, width, FILL_BITS));
      return;
    end
    mask = width == FILL_BITS ? '1 : ~({FILL_BITS{1'b1}} << width);
    if (fill == FILL_X) begin
      if ($countbits(load_readback & mask, 1'bx) != width) begin
        fail($sformatf("%s reads %h after an unknown load", name, load_readback & mask));
      end
    end else if (((load_readback ^ load_value) & mask) != '0) begin
      fail($sformatf("%s reads %h after a load of %h", name, load_readback & mask, load_value & mask));
    end
    registers_loaded++;
  endfunction

`include "reset_loads.svh"

  // registers that keep their reset, at the end of a reset

  function automatic void kept_wrong_register(string name, logic [FILL_BITS-1:0] value,
                                              logic [FILL_BITS-1:0] expected);
    kept_wrong++;
    if (kept_wrong == 1) begin
      kept_first_wrong = name;
    end
    if (kept_comparing) begin
      $display("reset: %s is %0h at the end of %s, %0h at the end of the power-on reset", name, value, kept_reset,
               expected);
    end else begin
      $display("reset: %s is %0h at the end of %s", name, value, kept_reset);
    end
  endfunction

  // the power-on reset records every value, and each later core reset compares in the same order.
  // A value that was unknown at power-on has failed there already, so it is not compared again.
  function automatic bit kept_differs(logic [FILL_BITS-1:0] value, output logic [FILL_BITS-1:0] expected);
    expected = value;
    if (kept_recording) begin
      kept_power_on.push_back(value);
    end
    if (!kept_comparing) begin
      return $isunknown(value);
    end
    if (kept_position >= kept_power_on.size()) begin
      fail($sformatf("%s has no value from the power-on reset", kept_name));
      return 0;
    end
    expected = kept_power_on[kept_position];
    kept_position++;
    return !$isunknown(expected) && value !== expected;
  endfunction

  function automatic logic [FILL_BITS-1:0] kept_mask(string name, logic [FILL_BITS-1:0] value, int width);
    if (width > FILL_BITS) begin
      fail($sformatf("%s has %0d bits, more than the %0d of a check", name, width, FILL_BITS));
      return value;
    end
    return width == FILL_BITS ? value : value & ~({FILL_BITS{1'b1}} << width);
  endfunction

  function automatic void kept_scalar(string name, logic [FILL_BITS-1:0] value, int width);
    logic [FILL_BITS-1:0] expected;
    kept_name = name;
    value = kept_mask(name, value, width);
    if (kept_differs(value, expected)) begin
      kept_wrong_register(name, value, expected);
    end
    kept_registers++;
  endfunction

  function automatic void kept_start(string name, int dimensions);
    kept_name = name;
    kept_dimensions = dimensions;
    kept_bits = 0;
    kept_register_wrong = 0;
    kept_value = '0;
    kept_expected = '0;
  endfunction

  // an element of an unpacked array is named on its own, and the bits of a vector are put together
  function automatic void kept_part(int index, logic [FILL_BITS-1:0] value, int width);
    logic [FILL_BITS-1:0] expected;
    bit differs;
    value = kept_mask(kept_name, value, width);
    differs = kept_differs(value, expected);
    if (kept_dimensions > 0) begin
      if (differs) begin
        kept_wrong_register($sformatf("%s[%0d]", kept_name, index), value, expected);
      end
    end else if (kept_bits < FILL_BITS) begin
      kept_value[kept_bits] = value[0];
      kept_expected[kept_bits] = expected[0];
      kept_register_wrong |= differs;
    end
    kept_bits++;
  endfunction

  function automatic void kept_end();
    if (kept_dimensions == 0) begin
      if (kept_bits > FILL_BITS) begin
        fail($sformatf("%s has %0d bits, more than the %0d of a check", kept_name, kept_bits, FILL_BITS));
      end
      if (kept_register_wrong) begin
        kept_wrong_register(kept_name, kept_value, kept_expected);
      end
    end
    kept_registers++;
  endfunction

`include "reset_kept.svh"

  function automatic void check_kept(string clock, string reset);
    int listed;
    kept_reset = reset;
    kept_position = 0;
    kept_registers = 0;
    kept_wrong = 0;
    kept_recording = clock == "clk" && core_kept_checks == 0;
    kept_comparing = clock == "clk" && core_kept_checks > 0;
    if (clock == "clk") begin
      check_kept_clk();
      listed = KEPT_CLK_REGISTERS;
      core_kept_checks++;
    end else begin
      check_kept_pclk();
      listed = KEPT_PCLK_REGISTERS;
      apb_kept_checks++;
    end
    if (kept_registers != listed) begin
      fail($sformatf("%0d of the %0d registers on %s that keep their reset checked", kept_registers, listed, clock));
    end
    if (kept_wrong > 0) begin
      fail($sformatf("%s%s of the %0d registers on %s that keep their reset %s at the end of %s", kept_first_wrong,
                     kept_wrong > 1 ? $sformatf(" and %0d more", kept_wrong - 1) : "", listed, clock,
                     kept_comparing ? "differ from the power-on reset" : "are unknown", reset));
    end
  endfunction

  // memory macro pins, sampled at the rising edge at which the macro takes them

  function automatic void port_fail(int macro, string message);
    port_failures++;
    fail($sformatf("memory port: %s %s", macro_names[macro], message));
  endfunction

  // the register files have a read port and a write port with a mask
  function automatic void check_regfile(int macro, logic read_enable, logic [6:0] read_address,
                                        logic write_enable, logic [6:0] write_address, logic [63:0] write_data,
                                        logic [63:0] write_mask);
    port_cycles[macro]++;
    if ($isunknown(read_enable)) begin
      port_fail(macro, $sformatf("read enable is %b", read_enable));
    end else if (read_enable) begin
      port_reads[macro]++;
      if ($isunknown(read_address)) begin
        port_fail(macro, $sformatf("read address is %h in an enabled read", read_address));
      end
    end
    if ($isunknown(write_enable)) begin
      port_fail(macro, $sformatf("write enable is %b", write_enable));
    end else if (write_enable) begin
      port_writes[macro]++;
      if ($isunknown(write_address)) begin
        port_fail(macro, $sformatf("write address is %h in an enabled write", write_address));
      end
      if ($isunknown(write_data)) begin
        port_fail(macro, $sformatf("write data is %h in an enabled write to %h", write_data, write_address));
      end
      if ($isunknown(write_mask)) begin
        port_fail(macro, $sformatf("write mask is %h in an enabled write to %h", write_mask, write_address));
      end
    end
  endfunction

  // the single-port macros read or write at one address while enabled
  function automatic void check_ram(int macro, logic enable, logic write_enable, logic [7:0] address,
                                    logic [127:0] write_data);
    port_cycles[macro]++;
    if ($isunknown(enable)) begin
      port_fail(macro, $sformatf("chip enable is %b", enable));
    end
    if ($isunknown(write_enable)) begin
      port_fail(macro, $sformatf("write enable is %b", write_enable));
    end
    if (enable !== 1'b1 || $isunknown(write_enable)) begin
      return;
    end
    if ($isunknown(address)) begin
      port_fail(macro, $sformatf("address is %h in an enabled %s", address, write_enable ? "write" : "read"));
    end else if (macro >= FIRST_GRID_MACRO && address >= GROUP_WORDS) begin
      grid_upper++;
      grid_upper_reads += !write_enable;
    end
    if (write_enable) begin
      port_writes[macro]++;
      if ($isunknown(write_data)) begin
        port_fail(macro, $sformatf("write data is %0h in an enabled write to %h", write_data, address));
      end
    end else begin
      port_reads[macro]++;
    end
  endfunction

  function automatic void check_ports();
    ports_checked++;
    check_regfile(0, dut.u_window_mem.u_bank0.u_macro.ren_in, dut.u_window_mem.u_bank0.u_macro.raddr_in,
                  dut.u_window_mem.u_bank0.u_macro.wen_in, dut.u_window_mem.u_bank0.u_macro.waddr_in,
                  dut.u_window_mem.u_bank0.u_macro.wdata_in, dut.u_window_mem.u_bank0.u_macro.wmask_in);
    check_regfile(1, dut.u_window_mem.u_bank1.u_macro.ren_in, dut.u_window_mem.u_bank1.u_macro.raddr_in,
                  dut.u_window_mem.u_bank1.u_macro.wen_in, dut.u_window_mem.u_bank1.u_macro.waddr_in,
                  dut.u_window_mem.u_bank1.u_macro.wdata_in, dut.u_window_mem.u_bank1.u_macro.wmask_in);
    check_regfile(2, dut.u_window_mem.u_bank2.u_macro.ren_in, dut.u_window_mem.u_bank2.u_macro.raddr_in,
                  dut.u_window_mem.u_bank2.u_macro.wen_in, dut.u_window_mem.u_bank2.u_macro.waddr_in,
                  dut.u_window_mem.u_bank2.u_macro.wdata_in, dut.u_window_mem.u_bank2.u_macro.wmask_in);
    check_regfile(3, dut.u_window_mem.u_bank3.u_macro.ren_in, dut.u_window_mem.u_bank3.u_macro.raddr_in,
                  dut.u_window_mem.u_bank3.u_macro.wen_in, dut.u_window_mem.u_bank3.u_macro.waddr_in,
                  dut.u_window_mem.u_bank3.u_macro.wdata_in, dut.u_window_mem.u_bank3.u_macro.wmask_in);
    check_regfile(4, dut.u_window_mem.u_bank4.u_macro.ren_in, dut.u_window_mem.u_bank4.u_macro.raddr_in,
                  dut.u_window_mem.u_bank4.u_macro.wen_in, dut.u_window_mem.u_bank4.u_macro.waddr_in,
                  dut.u_window_mem.u_bank4.u_macro.wdata_in, dut.u_window_mem.u_bank4.u_macro.wmask_in);
    check_regfile(5, dut.u_window_mem.u_bank5.u_macro.ren_in, dut.u_window_mem.u_bank5.u_macro.raddr_in,
                  dut.u_window_mem.u_bank5.u_macro.wen_in, dut.u_window_mem.u_bank5.u_macro.waddr_in,
                  dut.u_window_mem.u_bank5.u_macro.wdata_in, dut.u_window_mem.u_bank5.u_macro.wmask_in);
    check_regfile(6, dut.u_window_mem.u_bank6.u_macro.ren_in, dut.u_window_mem.u_bank6.u_macro.raddr_in,
                  dut.u_window_mem.u_bank6.u_macro.wen_in, dut.u_window_mem.u_bank6.u_macro.waddr_in,
                  dut.u_window_mem.u_bank6.u_macro.wdata_in, dut.u_window_mem.u_bank6.u_macro.wmask_in);
    check_regfile(7, dut.u_window_mem.u_bank7.u_macro.ren_in, dut.u_window_mem.u_bank7.u_macro.raddr_in,
                  dut.u_window_mem.u_bank7.u_macro.wen_in, dut.u_window_mem.u_bank7.u_macro.waddr_in,
                  dut.u_window_mem.u_bank7.u_macro.wdata_in, dut.u_window_mem.u_bank7.u_macro.wmask_in);
    check_regfile(8, dut.u_block_mem.u_bank0.u_macro.ren_in, 7'(dut.u_block_mem.u_bank0.u_macro.raddr_in),
                  dut.u_block_mem.u_bank0.u_macro.wen_in, 7'(dut.u_block_mem.u_bank0.u_macro.waddr_in),
                  dut.u_block_mem.u_bank0.u_macro.wdata_in, dut.u_block_mem.u_bank0.u_macro.wmask_in);
    check_regfile(9, dut.u_block_mem.u_bank1.u_macro.ren_in, 7'(dut.u_block_mem.u_bank1.u_macro.raddr_in),
                  dut.u_block_mem.u_bank1.u_macro.wen_in, 7'(dut.u_block_mem.u_bank1.u_macro.waddr_in),
                  dut.u_block_mem.u_bank1.u_macro.wdata_in, dut.u_block_mem.u_bank1.u_macro.wmask_in);
    check_ram(10, dut.u_vec_buf.u_bank0.u_macro.ce_in, dut.u_vec_buf.u_bank0.u_macro.we_in,
              dut.u_vec_buf.u_bank0.u_macro.addr_in, 128'(dut.u_vec_buf.u_bank0.u_macro.wd_in));
    check_ram(11, dut.u_vec_buf.u_bank1.u_macro.ce_in, dut.u_vec_buf.u_bank1.u_macro.we_in,
              dut.u_vec_buf.u_bank1.u_macro.addr_in, 128'(dut.u_vec_buf.u_bank1.u_macro.wd_in));
    check_ram(12, dut.u_term_mem.u_bank0.u_macro.ce_in, dut.u_term_mem.u_bank0.u_macro.we_in,
              dut.u_term_mem.u_bank0.u_macro.addr_in, dut.u_term_mem.u_bank0.u_macro.wd_in);
    check_ram(13, dut.u_state_mem.u_grid_a_bank0.u_macro.ce_in, dut.u_state_mem.u_grid_a_bank0.u_macro.we_in,
              dut.u_state_mem.u_grid_a_bank0.u_macro.addr_in, 128'(dut.u_state_mem.u_grid_a_bank0.u_macro.wd_in));
    check_ram(14, dut.u_state_mem.u_grid_a_bank1.u_macro.ce_in, dut.u_state_mem.u_grid_a_bank1.u_macro.we_in,
              dut.u_state_mem.u_grid_a_bank1.u_macro.addr_in, 128'(dut.u_state_mem.u_grid_a_bank1.u_macro.wd_in));
    check_ram(15, dut.u_state_mem.u_grid_a_bank2.u_macro.ce_in, dut.u_state_mem.u_grid_a_bank2.u_macro.we_in,
              dut.u_state_mem.u_grid_a_bank2.u_macro.addr_in, 128'(dut.u_state_mem.u_grid_a_bank2.u_macro.wd_in));
    check_ram(16, dut.u_state_mem.u_grid_b_bank0.u_macro.ce_in, dut.u_state_mem.u_grid_b_bank0.u_macro.we_in,
              dut.u_state_mem.u_grid_b_bank0.u_macro.addr_in, 128'(dut.u_state_mem.u_grid_b_bank0.u_macro.wd_in));
    check_ram(17, dut.u_state_mem.u_grid_b_bank1.u_macro.ce_in, dut.u_state_mem.u_grid_b_bank1.u_macro.we_in,
              dut.u_state_mem.u_grid_b_bank1.u_macro.addr_in, 128'(dut.u_state_mem.u_grid_b_bank1.u_macro.wd_in));
    check_ram(18, dut.u_state_mem.u_grid_b_bank2.u_macro.ce_in, dut.u_state_mem.u_grid_b_bank2.u_macro.we_in,
              dut.u_state_mem.u_grid_b_bank2.u_macro.addr_in, 128'(dut.u_state_mem.u_grid_b_bank2.u_macro.wd_in));
  endfunction

  function automatic void name_macros();
    for (int bank = 0; bank < 8; bank++) begin
      macro_names[bank] = $sformatf("u_window_mem.u_bank%0d", bank);
    end
    macro_names[8] = "u_block_mem.u_bank0";
    macro_names[9] = "u_block_mem.u_bank1";
    macro_names[10] = "u_vec_buf.u_bank0";
    macro_names[11] = "u_vec_buf.u_bank1";
    macro_names[12] = "u_term_mem.u_bank0";
    for (int bank = 0; bank < GRID_BANKS; bank++) begin
      macro_names[FIRST_GRID_MACRO + bank] = $sformatf("u_state_mem.u_grid_a_bank%0d", bank);
      macro_names[FIRST_GRID_MACRO + GRID_BANKS + bank] = $sformatf("u_state_mem.u_grid_b_bank%0d", bank);
    end
  endfunction

  // a grid bank holds the vertex rows of its own row mod 3, so a mesh of fewer rows leaves it unused
  function automatic bit macro_used(int macro);
    return macro < FIRST_GRID_MACRO || (macro - FIRST_GRID_MACRO) % GRID_BANKS < vertex_rows;
  endfunction

  function automatic string port_summary();
    longint reads;
    longint writes;
    if (fill != FILL_X) begin
      return "";
    end
    reads = 0;
    writes = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("reset: memory %s: %0d cycles checked, %0d reads, %0d writes", macro_names[macro],
               port_cycles[macro], port_reads[macro], port_writes[macro]);
      reads += port_reads[macro];
      writes += port_writes[macro];
      if (macro_used(macro) && (port_reads[macro] == 0 || port_writes[macro] == 0)) begin
        fail($sformatf("memory port: %s had %0d reads and %0d writes in the checked cycles", macro_names[macro],
                       port_reads[macro], port_writes[macro]));
      end
    end
    if (ports_checked == 0) begin
      fail("memory port: no cycle was checked");
    end
    return $sformatf(", memory ports of %0d macros checked in %0d cycles with %0d reads and %0d writes, %0d unknown",
                     MACROS, ports_checked, reads, writes, port_failures);
  endfunction

  function automatic void finish_run(string reason);
    string ports;
    if (finished) begin
      return;
    end
    finished = 1;
    if (reason != "") begin
      fail(reason);
    end
    if (vertices_compared == 0) begin
      fail("no vertex beat was compared");
    end
    if (accesses_compared == 0) begin
      fail("no APB access was compared");
    end
    if (loads_done == 0 || registers_loaded != loads_done * UNRESET_REGISTERS) begin
      fail($sformatf("%0d register loads at %0d reset ends, with %0d registers listed", registers_loaded, loads_done,
                     UNRESET_REGISTERS));
    end
    if (inject != "" && !injected) begin
      fail($sformatf("bench: %s was never forced", inject));
    end
    if (core_kept_checks != loads_done || apb_kept_checks != 1) begin
      fail($sformatf("registers that keep their reset checked at %0d of %0d core reset ends and %0d APB reset ends",
                     core_kept_checks, loads_done, apb_kept_checks));
    end
    if (large_frame && (ring_wraps == 0 || grid_upper == 0)) begin
      fail($sformatf("large frame: %0d vector buffer rows past the eighth and %0d grid accesses beyond the first row group",
                     ring_wraps, grid_upper));
    end
    ports = port_summary();
    $display("reset: %s, fill %s, seed %0d, frame %0dx%0d: %0d core resets, %0d registers loaded and %0d that keep their reset checked at each of %0d reset ends, %0d on pclk after the APB reset, %0d vertex beats in %0d frames and %0d APB accesses compared%s, %0d vector buffer rows past the eighth, %0d grid accesses beyond the first row group, %0d cycles%s",
             failures == 0 ? "PASS" : "FAIL", fill_name, seed, frame_width, frame_height, resets_seen,
             UNRESET_REGISTERS, KEPT_CLK_REGISTERS, loads_done, KEPT_PCLK_REGISTERS, vertices_compared,
             frames_compared, accesses_compared, ports, ring_wraps, grid_upper, cycle,
             failures == 0 ? "" : $sformatf(", %0d failures, first: %s", failures, first_failure));
    // a failed run ends with a nonzero exit status of its own
    if (failures > 0) begin
      $fatal(1, "reset: run failed");
    end
    $finish;
  endfunction

  // clocks

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      #(CLK_PERIOD - CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // pclk starts at an odd phase so that its edges drift against clk
  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever begin
      pclk_rise_time = $realtime;
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // model side of a core reset, at the third rising edge after rst_n falls

  function automatic void core_reset_model();
    model.reset();
    frames_done = 0;
    irq_status_expected = '0;
    irq_enable_expected = '0;
    irq_low_expected = 1;
    resets_seen++;
  endfunction

  // falling edge: loads, samples and the reset rules at the ports

  always @(negedge clk) begin
    if (core_reset_before === 1'b1 && dut.core_reset === 1'b0) begin
      if (rise_edges != 4) begin
        fail($sformatf("core reset ended at rising edge %0d after rst_n rose, not the fourth", rise_edges));
      end
      check_kept("clk", loads_done == 0 ? "the power-on reset" : $sformatf("core reset %0d", resets_seen));
      load_registers();
      loads_done++;
    end
    core_reset_before = dut.core_reset;

    pixel_ready_seen = s_axis_pix_tready;
    vertex_valid_seen = m_axis_vtx_tvalid;
    vertex_last_seen = m_axis_vtx_tlast;
    vertex_user_seen = m_axis_vtx_tuser;
    vertex_data_seen = m_axis_vtx_tdata;
    irq_seen = irq;

    if (rst_n === 1'b0 && core_low_edges >= 2 || rst_n === 1'b1 && core_high_edges <= 3) begin
      if (s_axis_pix_tready !== 1'b0 || m_axis_vtx_tvalid !== 1'b0) begin
        fail($sformatf("tready %b and tvalid %b at rising edge %0d after rst_n %s", s_axis_pix_tready,
                       m_axis_vtx_tvalid, (rst_n ? core_high_edges : core_low_edges) + 1, rst_n ? "rose" : "fell"));
      end
    end
    if (rst_n === 1'b1 && core_high_edges > 3) begin
      if ($isunknown({s_axis_pix_tready, m_axis_vtx_tvalid, irq})) begin
        fail($sformatf("unknown core output after reset: tready %b, tvalid %b, irq %b", s_axis_pix_tready,
                       m_axis_vtx_tvalid, irq));
      end
    end
    if (irq_low_expected && irq !== 1'b0) begin
      fail($sformatf("irq is %b after a core reset with IRQ_ENABLE cleared", irq));
    end
    if (s_axis_pix_tready === 1'b1 && dut.u_core_regs.config_valid !== 1'b1) begin
      fail("s_axis_pix_tready is high before the first configuration snapshot");
    end
    if (ready_pending && s_axis_pix_tready === 1'b1) begin
      ready_pending = 0;
      if ($realtime - released_time > READY_PCLK_CYCLES * 2.0 * PCLK_HALF) begin
        fail($sformatf("s_axis_pix_tready rose %0.1f ns after rst_n rose", $realtime - released_time));
      end
    end
  end

  // memory ports and the vector buffer's rows, in every cycle outside a core reset once the power-on reset has
  // ended. The pins are read before the edge updates any register, as the macros take them. Two states cannot
  // hold an unknown, so the two-state runs leave the ports out, which keeps them fast, unless a large frame
  // needs the grid counts.
  always @(posedge clk) begin
    if (dut.core_reset !== 1'b0) begin
      ring_row = 0;
      grid_upper_reads = 0;
    end else if (loads_done > 0) begin
      if (dut.u_median.start_frame === 1'b1) begin
        grid_upper_reads = 0;
      end
      if (fill == FILL_X || large_frame) begin
        check_ports();
      end
      if (dut.u_vec_buf.take === 1'b1) begin
        if (dut.u_vec_buf.head.first === 1'b1) begin
          ring_row = 0;
        end
        if (dut.u_vec_buf.row_end === 1'b1) begin
          if (ring_row >= RING_ROWS) begin
            ring_wraps++;
          end
          ring_row++;
        end
      end
    end
  end

  // bad input: unknown pixel data in an enabled window write after core reset 2
  always @(negedge clk) begin
    if (inject == "held_data") begin
      if (injected && !inject_released) begin
        release dut.u_pix_in.held_data;
        inject_released = 1;
      end else if (!injected && loads_done >= 2 && dut.core_reset === 1'b0 && dut.u_pix_in.window_write === 1'b1) begin
        force dut.u_pix_in.held_data = 'x;
        injected = 1;
        $display("reset: held_data of the pixel input forced unknown at cycle %0d, in a window write", cycle);
      end
    end
  end

  // pixel beat taken by the core

  function automatic void pixel_accepted(beat_t beat);
    int raised;
    if (beat.user && $realtime < quiet_from) begin
      fail("bench: a frame start was accepted while a configuration write was in transit");
    end
    raised = model.accept(beat.data, beat.last, beat.user, settings);
    if (raised > 0) begin
      irq_status_expected[0] = 1'b1;
    end
    if (beat.last) begin
      packets_accepted++;
    end
    if (accepted_since_reset == 0) begin
      first_beat_after_reset = beat;
    end
    accepted_since_reset++;
    last_event_cycle = cycle;
    progress_cycle = cycle;
  endfunction

  // vertex beat taken from the core

  function automatic string vertex_fields(logic [63:0] data);
    return $sformatf("(%0d, %0d) x %0d y %0d median %0d %0d iterations %0d parity %0d", data[51:46],
                     data[56:52], $signed(data[15:0]), $signed(data[31:16]), $signed(data[38:32]),
                     $signed(data[45:39]), int'(data[62:57]) + 1, data[63]);
  endfunction

  function automatic void vertex_accepted();
    vertex_beat_t expected;
    if (model.vertices.size() == 0) begin
      fail($sformatf("vertex beat taken with no frame pending: %h %s", vertex_data_seen,
                     vertex_fields(vertex_data_seen)));
    end else begin
      expected = model.vertices.pop_front();
      if (vertex_data_seen !== expected.data || vertex_user_seen !== expected.first ||
          vertex_last_seen !== expected.last) begin
        fail($sformatf("vertex beat: expected %h %s tuser %0d tlast %0d, got %h %s tuser %b tlast %b",
                       expected.data, vertex_fields(expected.data), expected.first, expected.last,
                       vertex_data_seen, vertex_fields(vertex_data_seen), vertex_user_seen, vertex_last_seen));
      end
    end
    vertices_compared++;
    if (vertex_last_seen === 1'b1) begin
      frames_done++;
      frames_compared++;
      irq_status_expected[1] = 1'b1;
    end
    last_event_cycle = cycle;
    progress_cycle = cycle;
  endfunction

  // rising edge: both streams and the watchdog

  always @(posedge clk) begin
    cycle++;
    rise_edges++;
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) begin
        core_high_edges++;
      end
    end

    // pixel stream
    if (pixel_valid && pixel_ready_seen === 1'b1) begin
      pixel_accepted(pixel_beat);
      pixel_valid = 0;
    end
    if (core_low_edges == 3) begin
      core_reset_model();
    end
    if (!pixel_valid && !pixel_hold && beats.size() > 0) begin
      if (gap_percent > 0 && traffic.percent(gap_percent)) begin
        // no beat this cycle
      end else if (!beats[0].user || $realtime >= quiet_from) begin
        pixel_beat = beats.pop_front();
        pixel_valid = 1;
      end
    end
    s_axis_pix_tvalid <= pixel_valid;
    s_axis_pix_tdata <= pixel_beat.data;
    s_axis_pix_tlast <= pixel_beat.last;
    s_axis_pix_tuser <= pixel_beat.user;

    // vertex stream
    if (rst_n === 1'b1 && core_high_edges > 4) begin
      if (vertex_valid_seen === 1'b1 && model.vertices.size() == 0) begin
        fail($sformatf("vertex beat offered with no frame pending: %h %s", vertex_data_seen,
                       vertex_fields(vertex_data_seen)));
      end
      if (vertex_valid_before && !vertex_ready_before &&
          (vertex_valid_seen !== 1'b1 || vertex_data_seen !== vertex_data_before ||
           vertex_last_seen !== vertex_last_before || vertex_user_seen !== vertex_user_before)) begin
        fail($sformatf("vertex beat changed before it was taken: %h became %h (tvalid %b)", vertex_data_before,
                       vertex_data_seen, vertex_valid_seen));
      end
    end
    if (vertex_ready && vertex_valid_seen === 1'b1 && resets_seen > 0) begin
      vertex_accepted();
    end
    vertex_valid_before = vertex_valid_seen === 1'b1 && rst_n === 1'b1;
    vertex_ready_before = vertex_ready;
    vertex_data_before = vertex_data_seen;
    vertex_last_before = vertex_last_seen;
    vertex_user_before = vertex_user_seen;
    if (vertex_hold) begin
      vertex_ready = 0;
    end else if (ready_percent >= 100) begin
      vertex_ready = 1;
    end else begin
      vertex_ready = traffic.percent(ready_percent);
    end
    m_axis_vtx_tready <= vertex_ready;

    if (!finished && cycle - progress_cycle > WATCHDOG_CYCLES) begin
      finish_run($sformatf("watchdog: nothing moved for %0d cycles (beats queued %0d, %0d vertices expected)",
                           WATCHDOG_CYCLES, beats.size(), model.vertices.size()));
    end
    if (!finished && cycle > cycle_limit) begin
      finish_run($sformatf("run still going after %0d cycles", cycle_limit));
    end
  end

  // stimulus

  function automatic void new_motion();
    motion_x = stimulus.range(-20, 19);
    motion_y = stimulus.range(-20, 19);
  endfunction

  // a random window with the block cut from it at a planted offset, plus noise
  function automatic void good_packet(bit user);
    int vector_x;
    int vector_y;
    int value;
    bit [31:0] bits;
    beat_t beat;
    if (stimulus.percent(15)) begin
      vector_x = stimulus.range(-24, 23);
      vector_y = stimulus.range(-24, 23);
    end else begin
      vector_x = clamp(motion_x + stimulus.range(-2, 2), -24, 23);
      vector_y = clamp(motion_y + stimulus.range(-2, 2), -24, 23);
    end
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x += 4) begin
        bits = stimulus.next();
        for (int n = 0; n < 4; n++) begin
          window[y][x + n] = bits[8 * n +: 8];
        end
      end
    end
    for (int r = 0; r < 16; r++) begin
      for (int k = 0; k < 16; k++) begin
        value = int'(window[vector_y + 24 + r][vector_x + 24 + k]);
        value += stimulus.range(-3, 3);
        block[r][k] = byte'(clamp(value, 0, 255));
      end
    end
    for (int index = 0; index < PACKET_BEATS; index++) begin
      for (int n = 0; n < 16; n++) begin
        if (index < 256) begin
          beat.data[8 * n +: 8] = window[index / 4][16 * (index % 4) + n];
        end else begin
          beat.data[8 * n +: 8] = block[index - 256][n];
        end
      end
      beat.user = user && index == 0;
      beat.last = index == PACKET_BEATS - 1;
      beats.push_back(beat);
    end
  endfunction

  function automatic void one_beat_packet(bit user);
    beat_t beat;
    for (int word = 0; word < 4; word++) begin
      beat.data[32 * word +: 32] = stimulus.next();
    end
    beat.user = user;
    beat.last = 1'b1;
    beats.push_back(beat);
  endfunction

  // blocks first_good to last_good are whole packets, the others one beat long
  // the first packets of a frame that a tuser will cut
  function automatic void cut_frame(int packets);
    new_motion();
    for (int index = 0; index < packets; index++) begin
      good_packet(index == 0);
    end
  endfunction

  function automatic void frame(int first_good = 0, int last_good = -1);
    new_motion();
    if (last_good < 0) begin
      last_good = frame_blocks - 1;
    end
    for (int index = 0; index < frame_blocks; index++) begin
      if (index >= first_good && index <= last_good) begin
        good_packet(index == 0);
      end else begin
        one_beat_packet(index == 0);
      end
    end
  endfunction

  // APB master

  function automatic logic [31:0] expected_register(logic [11:0] address);
    case ({address[11:2], 2'b00})
      IRQ_STATUS: return 32'(irq_status_expected);
      IRQ_ENABLE: return 32'(irq_enable_expected);
      ERROR_COUNT: return model.error_events > 65535 ? 32'hFFFF : 32'(model.error_events);
      FRAME_COUNT: return 32'(frames_done[15:0]);
      STATUS: return 32'h1;
      default: return setting_value(settings, address);
    endcase
  endfunction

  function automatic string access_name(bit write, logic [11:0] address);
    return $sformatf("%s of 0x%03h", write ? "write" : "read", address);
  endfunction

  // one process drives the bus, and callers hand it a request and wait for
  // its event rather than for pclk edges. Simulators differ in the order in
  // which they resume the processes woken by one edge, and a caller that
  // waited for pclk itself saw its access phase start a cycle early in one of
  // them. A request starts on the first pclk edge after it is handed over.
  always @(negedge pclk) begin
    apb_ready_seen = apb_pready;
    apb_error_seen = apb_pslverr;
    apb_data_seen = apb_prdata;
  end

  // presetn is low only at power-on
  always @(negedge pclk) begin
    if (apb_reset_before === 1'b1 && dut.apb_reset === 1'b0) begin
      check_kept("pclk", "the APB reset");
    end
    apb_reset_before = dut.apb_reset;
  end

  always @(posedge pclk) begin
    case (apb_phase)
      0: begin
        if (apb_request) begin
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_write;
          apb_paddr <= apb_address;
          apb_pwdata <= apb_data;
          apb_waits = 0;
          apb_setup_time = $realtime;
          apb_phase = 1;
        end
      end
      1: begin
        apb_penable <= 1'b1;
        apb_phase = 2;
      end
      default: begin
        if (apb_ready_seen === 1'b1 || apb_waits > APB_TIMEOUT) begin
          apb_read_data = apb_data_seen;
          apb_error = apb_error_seen;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_pwrite <= 1'b0;
          apb_request = 0;
          apb_phase = 0;
          -> apb_done;
        end else begin
          apb_waits++;
        end
      end
    endcase
  end

  // a core register answers with its value, or at once with pslverr and 0 while the core is in reset.
  // Local and unmapped addresses answer without wait states in any core state. An access that a core reset
  // meets may end with any value that the register held while it was in flight, up to the edge that resets
  // the core.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, outcome_t outcome,
                            string when = "");
    logic [31:0] expected;
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    bit core;
    bit took_error;
    bit held_value;
    logic [31:0] held[$];
    while (apb_busy) begin
      @(apb_idle);
    end
    apb_busy = 1;
    expected = expected_register(address);
    core = is_core_register(address);
    apb_write = write;
    apb_address = address;
    apb_data = data;
    apb_request = 1;
    if (outcome == OUTCOME_EITHER && !write) begin
      fork
        // sampled between edges, until the edge that resets the core
        forever begin
          if ((rst_n === 1'b1 || core_low_edges < 3) &&
              (held.size() == 0 || held[$] !== expected_register(address))) begin
            held.push_back(expected_register(address));
          end
          @(negedge clk);
        end
      join_none
    end
    while (apb_request) begin
      @(apb_done);
    end
    if (outcome == OUTCOME_EITHER && !write) begin
      disable fork;
    end
    read_data = apb_read_data;
    slave_error = apb_error;
    waits = apb_waits;
    if (waits > APB_TIMEOUT) begin
      fail($sformatf("%s %s did not complete", access_name(write, address), when));
    end
    apb_busy = 0;
    -> apb_idle;
    progress_cycle = cycle;

    if (!write && outcome == OUTCOME_RESULT) begin
      expected = expected_register(address);
    end
    took_error = slave_error === 1'b1 && read_data === 32'h0;
    if (!core || outcome == OUTCOME_RESULT) begin
      if (slave_error !== 1'b0 || (!write && read_data !== expected) ||
          (core ? waits < 3 || waits > 4 : waits != 0)) begin
        fail($sformatf("%s %s: pslverr %b, prdata %h, %0d wait states, expected %h without error after %s",
                       access_name(write, address), when, slave_error, read_data, waits,
                       write ? 32'h0 : expected, core ? "3 or 4 wait states" : "none"));
      end
    end else if (outcome == OUTCOME_ERROR) begin
      if (!took_error || waits != 0) begin
        fail($sformatf("%s %s: pslverr %b, prdata %h, %0d wait states, expected pslverr and 0 at once",
                       access_name(write, address), when, slave_error, read_data, waits));
      end
    end else begin
      held_value = write || read_data === expected;
      foreach (held[index]) begin
        held_value |= read_data === held[index];
      end
      // the model gives only bit 0 of STATUS, and the busy bits of a frame in flight can be set
      if ({address[11:2], 2'b00} == STATUS) begin
        held_value |= read_data[31:4] === 28'h0 && read_data[0] === 1'b1;
      end
      if (!took_error && (slave_error !== 1'b0 || !held_value)) begin
        fail($sformatf("%s %s: pslverr %b, prdata %h, expected %h, a value held during the access or pslverr with 0",
                       access_name(write, address), when, slave_error, read_data, expected));
      end
    end
    accesses_compared++;

    // what the write left behind
    if (write && !core) begin
      write_setting(settings, address, data);
      if ({address[11:2], 2'b00} != ID) begin
        quiet_from = $realtime + SETTLE_NS;
      end
    end else if (write && outcome == OUTCOME_RESULT) begin
      case ({address[11:2], 2'b00})
        IRQ_STATUS: irq_status_expected = irq_status_expected & ~data[1:0];
        IRQ_ENABLE: irq_enable_expected = data[1:0];
        default: ;
      endcase
    end
  endtask

  task automatic read_register(logic [11:0] address, string when = "");
    apb_access(1'b0, address, 32'h0, OUTCOME_RESULT, when);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    if ({address[11:2], 2'b00} == IRQ_ENABLE && data[1:0] != 2'b00) begin
      irq_low_expected = 0;
    end
    apb_access(1'b1, address, data, OUTCOME_RESULT);
  endtask

  // run tasks

  task automatic pclk_cycles(int count);
    repeat (count) begin
      @(posedge pclk);
    end
  endtask

  task automatic clk_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_bus_idle();
    while (apb_busy) begin
      @(apb_idle);
    end
  endtask

  task automatic wait_quiet();
    while (cycle - last_event_cycle < QUIET_CYCLES) begin
      @(posedge clk);
    end
  endtask

  task automatic check_irq(string when);
    bit expected;
    clk_cycles(8);
    expected = |(irq_status_expected & irq_enable_expected);
    if (irq_seen !== expected) begin
      fail($sformatf("irq %s: expected %0d, got %b (status %b, enable %b)", when, expected, irq_seen,
                     irq_status_expected, irq_enable_expected));
    end
  endtask

  task automatic configure(int lambda, int iterations, int conf_shift);
    write_register(WIDTH, 32'(frame_width));
    write_register(HEIGHT, 32'(frame_height));
    write_register(LAMBDA, 32'(lambda));
    write_register(ITERATIONS, 32'(iterations));
    write_register(CONF_SHIFT, 32'(conf_shift));
  endtask

  task automatic drain();
    while (beats.size() > 0 || pixel_valid) begin
      @(posedge clk);
    end
    while (model.frame_open || model.vertices.size() > 0) begin
      @(posedge clk);
    end
    clk_cycles(40);
  endtask

  task automatic check_idle(string when);
    wait_quiet();
    read_register(IRQ_STATUS, when);
    read_register(IRQ_ENABLE, when);
    read_register(ERROR_COUNT, when);
    read_register(FRAME_COUNT, when);
    read_register(STATUS, when);
    check_irq(when);
  endtask

  task automatic wait_packets(int count);
    int target;
    target = packets_accepted + count;
    while (packets_accepted < target) begin
      @(posedge clk);
    end
  endtask

  // a core register chosen for an access around a reset
  function automatic logic [11:0] core_register();
    logic [11:0] addresses[5] = '{IRQ_STATUS, IRQ_ENABLE, ERROR_COUNT, FRAME_COUNT, STATUS};
    return addresses[traffic.range(0, 4)];
  endfunction

  // core reset

  task automatic core_reset_fall(string state);
    @(posedge clk);
    #(CLK_PERIOD * 0.35);
    rst_n = 1'b0;
    pixel_waiting_at_reset = pixel_valid && pixel_ready_seen === 1'b0;
    vertex_waiting_at_reset = vertex_valid_seen === 1'b1 && !vertex_ready;
    packet_open_at_reset = model.frame_open && model.beat_count > 0;
    frame_open_at_reset = model.frame_open;
    idle_at_reset = !model.frame_open && model.vertices.size() == 0 && dut.search_busy === 1'b0 &&
                    dut.u_median.state == 0 && dut.solver_busy === 1'b0;
    vertices_pending_at_reset = model.vertices.size();
    median_at_reset = dut.u_median.state != 0;
    solver_at_reset = dut.solver_busy === 1'b1;
    closing_at_reset = dut.u_pix_in.closing === 1'b1;
    ring_row_at_reset = ring_row;
    grid_upper_reads_at_reset = grid_upper_reads;
    $display("reset: core reset %0d %s at cycle %0d: frame open %0d with %0d jobs, beat %0d, search %b, median %0d, solver %b, closing %b, pixel beat waiting %0d, vertex beat waiting %0d, %0d vertices pending, %0d block rows in the vector buffer, %0d grid reads beyond the first row group",
             resets_seen + 1, state, cycle, model.frame_open, model.jobs, model.beat_count, dut.search_busy,
             dut.u_median.state, dut.solver_busy, dut.u_pix_in.closing, pixel_waiting_at_reset,
             vertex_waiting_at_reset, model.vertices.size(), ring_row_at_reset, grid_upper_reads_at_reset);
  endtask

  function automatic void expect_state(bit met, string state);
    if (!met) begin
      fail($sformatf("bench: the core reset %s did not meet that state", state));
    end
  endfunction

  // rst_n rises at least 1.5 ns before the next pclk edge, so that an access
  // started now has its setup phase on the first pclk edge after the rise
  task automatic core_reset_rise();
    do begin
      @(posedge clk);
    end while ($realtime - pclk_rise_time < 0.2 || $realtime - pclk_rise_time + CLK_PERIOD * 0.6 > 8.5);
    #(CLK_PERIOD * 0.6);
    rst_n = 1'b1;
    rise_edges = 0;
    offered_at_rise = pixel_valid;
    beat_at_rise = pixel_beat;
    accepted_since_reset = 0;
    released_time = $realtime;
    ready_pending = settings.enable;
  endtask

  // a core register access may be in flight as rst_n falls, and then ends
  // either way. Accesses that start inside the reset, and the one that starts
  // on the first pclk edge after it, must end with pslverr. Local registers
  // answer as always. The stream is paused after the reset until the register
  // checks are done, so that no event races them.
  task automatic core_reset(string state, int low_cycles, bit in_flight = 1, bit accesses = 0,
                            bit first_write = 0, bit offer_inside = 0);
    bit hold;
    string when;
    when = $sformatf("in the core reset %s", state);
    hold = pixel_hold;
    if (in_flight) begin
      wait_bus_idle();
      fork
        apb_access(1'b0, core_register(), 32'h0, OUTCOME_EITHER, $sformatf("met by the core reset %s", state));
      join_none
      while (!(apb_psel === 1'b1 && apb_penable === 1'b1)) begin
        @(posedge clk);
      end
      clk_cycles(traffic.range(0, 24));
    end
    core_reset_fall(state);
    if (offer_inside) begin
      while (core_low_edges < 3) begin
        @(posedge clk);
      end
      pixel_hold = 0;
    end
    if (accesses) begin
      wait_bus_idle();
      // the pclk copy of the core state falls on the second or third pclk edge after rst_n
      repeat (3) begin
        @(posedge pclk);
      end
      apb_access(1'b0, IRQ_STATUS, 32'h0, OUTCOME_ERROR, when);
      apb_access(1'b1, IRQ_ENABLE, 32'h3, OUTCOME_ERROR, when);
      apb_access(1'b0, FRAME_COUNT, 32'h0, OUTCOME_ERROR, when);
      read_register(ITERATIONS, when);
      read_register(12'h034, when);
      read_register(ID, when);
    end
    clk_cycles(low_cycles);
    wait_bus_idle();
    core_reset_rise();
    pixel_hold = 1;
    if (first_write) begin
      apb_access(1'b1, IRQ_ENABLE, 32'h3, OUTCOME_ERROR, $sformatf("on the first pclk edge after the reset %s", state));
    end else begin
      apb_access(1'b0, core_register(), 32'h0, OUTCOME_ERROR,
                 $sformatf("on the first pclk edge after the reset %s", state));
    end
    check_first_access(state);
    after_reset(state);
    pixel_hold = offer_inside ? 1'b0 : hold;
  endtask

  function automatic void check_first_access(string state);
    if (apb_setup_time < released_time || apb_setup_time - released_time > 2.0 * PCLK_HALF) begin
      fail($sformatf("bench: the access after the reset %s started %0.1f ns after rst_n rose", state,
                     apb_setup_time - released_time));
    end
  endfunction

  task automatic after_reset(string state);
    string when;
    when = $sformatf("after the core reset %s", state);
    pclk_cycles(READY_PCLK_CYCLES);
    if (ready_pending) begin
      fail($sformatf("s_axis_pix_tready still low %0d pclk cycles %s", READY_PCLK_CYCLES, when));
      ready_pending = 0;
    end
    wait_quiet();
    read_register(IRQ_ENABLE, when);
    read_register(IRQ_STATUS, when);
    read_register(ERROR_COUNT, when);
    read_register(FRAME_COUNT, when);
    read_register(LAMBDA, when);
    check_irq(when);
  endtask

  task automatic flush_stream();
    beats.delete();
  endtask

  // runs

  task automatic run();
    int count;

    configure(20, 4, 2);
    write_register(IRQ_ENABLE, 32'h3);
    write_register(CTRL, 32'h1);
    for (int address = 0; address <= 'h1C; address += 4) begin
      read_register(12'(address), "after configuration");
    end

    // a whole frame from the first reset
    frame();
    drain();
    check_idle("after the first frame");

    // idle core, then a one-beat packet with tuser and tlast offered from the
    // first cycle after the reset, and the rest of its frame
    pixel_hold = 1;
    frame(1);
    core_reset("when idle", 40, 1, 1, 0, 1);
    expect_state(idle_at_reset && offered_at_rise && beat_at_rise.user && beat_at_rise.last &&
                 accepted_since_reset > 0 && first_beat_after_reset == beat_at_rise, "when idle");
    drain();
    check_idle("after the frame of a one-beat first packet");

    // mid-block: the rest of the cut frame is dropped, up to the next tuser
    write_register(IRQ_ENABLE, 32'h2);
    frame();
    wait_packets(2);
    while (model.beat_count < 40) begin
      @(posedge clk);
    end
    clk_cycles(traffic.range(0, 150));
    core_reset("in mid-block", traffic.range(4, 12), 0);
    expect_state(packet_open_at_reset, "in mid-block");
    frame();
    drain();
    check_idle("after the frame that followed a cut block");

    // mid-frame, with a beat waiting at the pixel input
    frame();
    wait_packets(4);
    count = 0;
    while (count < 8) begin
      @(posedge clk);
      count = pixel_valid && pixel_ready_seen === 1'b0 ? count + 1 : 0;
    end
    core_reset("with a pixel beat waiting", traffic.range(4, 30));
    expect_state(pixel_waiting_at_reset, "with a pixel beat waiting");
    frame();
    drain();

    // mid-frame, with the stream cut off at the reset. A frame of more block
    // rows than the vector buffer holds is cut once a row has wrapped.
    frame();
    if (block_rows > RING_ROWS) begin
      wait_packets(RING_ROWS * block_cols);
      while (ring_row <= RING_ROWS) begin
        @(posedge clk);
      end
    end else begin
      wait_packets(7);
    end
    clk_cycles(traffic.range(0, 1500));
    pixel_hold = 1;
    core_reset("in mid-frame", traffic.range(4, 30), 1, 1);
    expect_state(frame_open_at_reset && (!large_frame || ring_row_at_reset > RING_ROWS), "in mid-frame");
    flush_stream();
    pixel_hold = 0;
    frame(0, 7);
    drain();
    check_idle("after the frame that followed a cut frame");

    // mid-gather of the median
    write_register(IRQ_ENABLE, 32'h3);
    frame();
    while (dut.u_median.arrival !== 1'b1) begin
      @(posedge clk);
    end
    clk_cycles(traffic.range(0, 20));
    pixel_hold = 1;
    core_reset("while the median gathers", traffic.range(4, 30), 0, 1, 1);
    expect_state(median_at_reset, "while the median gathers");
    flush_stream();
    pixel_hold = 0;
    frame();
    drain();

    // mid-solve, 64 iterations. On a mesh of more than three rows the reset
    // comes after the solver has read a row beyond the first row group.
    configure(40, 64, 3);
    frame();
    while (dut.solver_busy !== 1'b1 || (vertex_rows > GRID_BANKS && grid_upper_reads == 0)) begin
      @(posedge clk);
    end
    clk_cycles(traffic.range(20, 600));
    core_reset("in mid-solve", traffic.range(4, 30));
    expect_state(solver_at_reset && vertices_pending_at_reset == frame_vertices &&
                 (!large_frame || grid_upper_reads_at_reset > 0), "in mid-solve");
    configure(10, 5, 1);
    frame();
    drain();
    check_idle("after the frame that followed a cut solve");

    // during vertex output, with tready toggling
    ready_percent = 25;
    frame();
    count = vertices_compared;
    while (vertices_compared < count + 2) begin
      @(posedge clk);
    end
    clk_cycles(traffic.range(0, 3));
    core_reset("during vertex output", traffic.range(4, 30), 0);
    expect_state(vertices_pending_at_reset > 0 && vertices_pending_at_reset < frame_vertices - 1,
                 "during vertex output");
    ready_percent = 100;
    frame();
    drain();

    // a vertex beat waiting with tready low
    vertex_hold = 1;
    frame();
    count = 0;
    while (count < 20) begin
      @(posedge clk);
      count = vertex_valid_seen === 1'b1 ? count + 1 : 0;
    end
    core_reset("with a vertex beat waiting", traffic.range(4, 30));
    expect_state(vertex_waiting_at_reset, "with a vertex beat waiting");
    vertex_hold = 0;
    frame();
    drain();

    // while a frame closed early by a tuser emits its placeholders
    write_register(IRQ_ENABLE, 32'h1);
    cut_frame(3);
    frame();
    while (dut.u_pix_in.closing !== 1'b1) begin
      @(posedge clk);
    end
    clk_cycles(traffic.range(0, 3));
    core_reset("while a closed frame emits placeholders", traffic.range(4, 30), 0);
    expect_state(closing_at_reset, "while a closed frame emits placeholders");
    frame();
    drain();

    // two resets, the second before the first configuration snapshot, with
    // the access of the first pclk edge after the first one running into it
    frame();
    wait_packets(1);
    wait_bus_idle();
    core_reset_fall("before another");
    clk_cycles(traffic.range(4, 10));
    core_reset_rise();
    fork
      apb_access(1'b0, core_register(), 32'h0, OUTCOME_ERROR, "on the first pclk edge after a reset cut short");
    join_none
    clk_cycles(traffic.range(2, 12));
    ready_pending = 0;
    core_reset("right after another", traffic.range(4, 30), 0);
    frame();
    drain();
    check_idle("after two resets");

    // configuration written inside a reset reaches the next frame
    wait_bus_idle();
    pixel_hold = 1;
    core_reset_fall("with a configuration written in it");
    configure(90, 3, 0);
    read_register(ITERATIONS, "written in a core reset");
    clk_cycles(traffic.range(4, 30));
    core_reset_rise();
    apb_access(1'b0, ERROR_COUNT, 32'h0, OUTCOME_ERROR, "on the first pclk edge after a configuring reset");
    check_first_access("with a configuration written in it");
    after_reset("with a configuration written in it");
    pixel_hold = 0;
    frame();
    drain();
    check_idle("at the end");
  endtask

  // main sequence

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    fill_name = "random";
    void'($value$plusargs("fill=%s", fill_name));
    frame_width = 64;
    frame_height = 48;
    void'($value$plusargs("width=%d", frame_width));
    void'($value$plusargs("height=%d", frame_height));
    large_frame = $test$plusargs("large");
    inject = "";
    void'($value$plusargs("inject=%s", inject));
    block_cols = frame_width / 16;
    block_rows = (frame_height + 15) / 16;
    frame_blocks = block_cols * block_rows;
    vertex_cols = (frame_width + 47) / 48 + 1;
    vertex_rows = (frame_height + 47) / 48 + 1;
    frame_vertices = vertex_cols * vertex_rows;
    cycle_limit = CYCLES_PER_BLOCK * frame_blocks;
    name_macros();

    cycle = 0;
    progress_cycle = 0;
    last_event_cycle = 0;
    failures = 0;
    first_failure = "";
    finished = 0;
    resets_seen = 0;
    loads_done = 0;
    registers_loaded = 0;
    vertices_compared = 0;
    accesses_compared = 0;
    frames_compared = 0;
    settings = default_settings();
    quiet_from = 0.0;
    irq_status_expected = '0;
    irq_enable_expected = '0;
    irq_low_expected = 0;
    frames_done = 0;
    pixel_valid = 0;
    pixel_beat = '0;
    pixel_hold = 0;
    gap_percent = 0;
    packets_accepted = 0;
    vertex_ready = 0;
    vertex_hold = 0;
    ready_percent = 100;
    vertex_valid_before = 0;
    vertex_ready_before = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    rise_edges = 0;
    core_reset_before = 1'bx;
    apb_reset_before = 1'bx;
    core_kept_checks = 0;
    apb_kept_checks = 0;
    released_time = 0.0;
    ready_pending = 0;
    offered_at_rise = 0;
    accepted_since_reset = 0;
    apb_busy = 0;
    apb_request = 0;
    apb_phase = 0;
    ports_checked = 0;
    port_failures = 0;
    ring_row = 0;
    ring_wraps = 0;
    grid_upper = 0;
    grid_upper_reads = 0;
    injected = 0;
    inject_released = 0;
    model = new();
    stimulus = new(seed);
    traffic = new(seed * 7919 + 13);
    filler = new(seed * 104729 + 7);

    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tdata = '0;
    s_axis_pix_tlast = 1'b0;
    s_axis_pix_tuser = 1'b0;
    m_axis_vtx_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    case (fill_name)
      "zeros": fill = FILL_ZEROS;
      "ones": fill = FILL_ONES;
      "random": fill = FILL_RANDOM;
      "x": fill = FILL_X;
      default: finish_run($sformatf("unknown fill %s", fill_name));
    endcase
    if (frame_width % 16 != 0 || frame_width < 64 || frame_width > 1920 || frame_height < 48 ||
        frame_height > 1080) begin
      finish_run($sformatf("frame %0dx%0d is not a size that WIDTH and HEIGHT store", frame_width, frame_height));
    end
    if (inject != "" && inject != "held_data") begin
      finish_run($sformatf("unknown inject %s", inject));
    end

    // an unknown load is only meaningful where a variable can hold X
    load_value = 'x;
    if (fill == FILL_X && !$isunknown(load_value)) begin
      finish_run("fill x needs a four-state simulator");
    end
    if (self_test() != 0) begin
      fail("model self-test failed");
    end

    // both resets, released apart
    gap_percent = 10;
    #(63.3);
    presetn = 1'b1;
    #(21.1);
    rst_n = 1'b1;
    rise_edges = 0;
    pclk_cycles(4);

    run();
    finish_run("");
  end

endmodule
