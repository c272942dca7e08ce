`timescale 1ps / 100fs

module xprop_tb;

  localparam realtime CLK_PERIOD = 869ps;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int FIRST_CHECKED_EDGE = 1;
  localparam int CHECKED_CLK_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic [127:0] s_axis_pix_tdata = 'x;
  logic         s_axis_pix_tvalid = 1'b0;
  logic         s_axis_pix_tlast = 1'bx;
  logic         s_axis_pix_tuser = 1'bx;
  logic         s_axis_pix_tready;

  logic [63:0]  m_axis_vtx_tdata;
  logic         m_axis_vtx_tvalid;
  logic         m_axis_vtx_tlast;
  logic         m_axis_vtx_tuser;
  logic         m_axis_vtx_tready = 1'bx;

  logic [11:0]  apb_paddr = 'x;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         irq;

  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = 'x;
  logic [11:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  lme dut (.*);

  // reset pulse
  int clk_edges = 0;
  int pclk_edges = 0;
  bit released = 1'b0;

  initial begin
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 4);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
  end

  always @(posedge clk) if (released) clk_edges++;
  always @(posedge pclk) if (released) pclk_edges++;

  // checks at mid-period, from the stated edge after release
  int failures = 0;
  int clk_checks = 0;
  int pclk_checks = 0;

  task automatic expect_known(string name, logic value, string clock, int edge_count);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10)
        $display("xprop: %s is %b at %s edge %0d after reset release (%0t)", name, value, clock, edge_count, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (clk_edges >= FIRST_CHECKED_EDGE) begin
      expect_known("s_axis_pix_tready", s_axis_pix_tready, "clk", clk_edges);
      expect_known("m_axis_vtx_tvalid", m_axis_vtx_tvalid, "clk", clk_edges);
      expect_known("m_axis_vtx_tlast", m_axis_vtx_tlast, "clk", clk_edges);
      expect_known("m_axis_vtx_tuser", m_axis_vtx_tuser, "clk", clk_edges);
      expect_known("irq", irq, "clk", clk_edges);
      clk_checks++;
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges >= FIRST_CHECKED_EDGE) begin
      expect_known("apb_pready", apb_pready, "pclk", pclk_edges);
      expect_known("apb_pslverr", apb_pslverr, "pclk", pclk_edges);
      pclk_checks++;
    end
  end

  // verdict
  initial begin
    wait (clk_edges == FIRST_CHECKED_EDGE + CHECKED_CLK_CYCLES);
    @(negedge clk);
    if (failures != 0 || clk_checks < CHECKED_CLK_CYCLES || pclk_checks == 0) begin
      $error("xprop: FAIL, %0d unknown control outputs in %0d clk and %0d pclk checks", failures, clk_checks, pclk_checks);
    end else begin
      $display("xprop: PASS, control outputs known in %0d clk and %0d pclk cycles from edge %0d after reset release",
               clk_checks, pclk_checks, FIRST_CHECKED_EDGE);
    end
    $finish;
  end

endmodule
