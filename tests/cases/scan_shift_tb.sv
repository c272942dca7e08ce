`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam realtime PERIOD = 10ns;

  logic         clk = 1'b1;
  logic         pclk = 1'b1;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  logic [127:0] s_axis_pix_tdata = 'x;
  logic         s_axis_pix_tvalid = 1'bx;
  logic         s_axis_pix_tlast = 1'bx;
  logic         s_axis_pix_tuser = 1'bx;
  logic         s_axis_pix_tready;
  logic [63:0]  m_axis_vtx_tdata;
  logic         m_axis_vtx_tvalid;
  logic         m_axis_vtx_tlast;
  logic         m_axis_vtx_tuser;
  logic         m_axis_vtx_tready = 1'bx;
  logic [11:0]  apb_paddr = 'x;
  logic         apb_psel = 1'bx;
  logic         apb_penable = 1'bx;
  logic         apb_pwrite = 1'bx;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  // both clocks in phase at the shift period, resets inactive, functional inputs unknown
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  lme dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tready (s_axis_pix_tready),
    .m_axis_vtx_tdata  (m_axis_vtx_tdata),
    .m_axis_vtx_tvalid (m_axis_vtx_tvalid),
    .m_axis_vtx_tlast  (m_axis_vtx_tlast),
    .m_axis_vtx_tuser  (m_axis_vtx_tuser),
    .m_axis_vtx_tready (m_axis_vtx_tready),
    .pclk              (pclk),
    .presetn           (1'b1),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // chain lengths and output polarity from the stitching lists
  int length [CHAINS];
  bit inverted [CHAINS];
  int pattern_bits;
  int cycles;

  initial begin
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      pattern_bits = 256;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value))
        $fatal(1, "scan: no polarity for chain %0d", chain);
      inverted[chain] = value != 0;
      if (length[chain] + pattern_bits > cycles)
        cycles = length[chain] + pattern_bits;
    end
  end

  // pattern: one xorshift stream a chain, applied at the falling edge
  bit sent [CHAINS][$];
  bit [31:0] state [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e3779b9 * (chain + 1);
  end

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] ^= state[chain] << 13;
      state[chain] ^= state[chain] >> 17;
      state[chain] ^= state[chain] << 5;
      scan_in[chain] <= state[chain][0];
      sent[chain].push_back(state[chain][0]);
    end
  end

  // after edge t, scan_out must show the bit applied before edge t - length + 1
  int edges = 0;
  int checked [CHAINS];
  int wrong [CHAINS];

  always @(posedge clk) edges++;

  always @(negedge clk) begin
    if (edges > 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index = edges - length[chain];
        if (index >= 0 && index < pattern_bits) begin
          bit expected = sent[chain][index] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("scan: chain %0d bit %0d is %b after %0d cycles, expected %b",
                       chain, index, scan_out[chain], edges, expected);
          end
        end
      end
    end
  end

  // verdict
  initial begin
    #1;
    wait (edges == cycles);
    @(negedge clk);
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d %s, %0d of %0d bits wrong", chain, length[chain],
               inverted[chain] ? "inverted" : "true", wrong[chain], checked[chain]);
    end
    if (wrong.sum() != 0 || checked.sum() != CHAINS * pattern_bits)
      $error("scan: FAIL, %0d of %0d bits wrong", wrong.sum(), checked.sum());
    else
      $display("scan: PASS, %0d chains shifted %0d bits each", CHAINS, pattern_bits);
    $finish;
  end

endmodule
