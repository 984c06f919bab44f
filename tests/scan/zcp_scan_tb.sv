`timescale 1ns / 1ps

module zcp_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1 << 16;
  localparam realtime PERIOD = 40.0;

  // CHAIN LIST
  // The trace gives one word for each chain, with bit 31 set where the chain inverts and the
  // length in the low bits.
  logic [31:0] chain_words [CHAINS];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          longest;
  int          extra_bits;
  int          seed;
  string       chain_file;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        por_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  oswego_zcp dut (
    .clk              (clk),
    .por_n            (por_n),
    .mac_rst_n        (1'b1),
    .pcie_rst_n       (1'b1),
    .mgmt_rst_n       (1'b1),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .clk_h_out        (),
    .clk_q_out        (),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (),
    .s_axis_tdata     (128'd0),
    .s_axis_tkeep     (16'd0),
    .s_axis_tlast     (1'b0),
    .s_axis_tuser     (2'd0),
    .m_axi_wr_awvalid (),
    .m_axi_wr_awready (1'b0),
    .m_axi_wr_awaddr  (),
    .m_axi_wr_awlen   (),
    .m_axi_wr_awsize  (),
    .m_axi_wr_awburst (),
    .m_axi_wr_wvalid  (),
    .m_axi_wr_wready  (1'b0),
    .m_axi_wr_wdata   (),
    .m_axi_wr_wstrb   (),
    .m_axi_wr_wlast   (),
    .m_axi_wr_bvalid  (1'b0),
    .m_axi_wr_bready  (),
    .m_axi_wr_bresp   (2'd0),
    .m_axi_rd_arvalid (),
    .m_axi_rd_arready (1'b0),
    .m_axi_rd_arid    (),
    .m_axi_rd_araddr  (),
    .m_axi_rd_arlen   (),
    .m_axi_rd_arsize  (),
    .m_axi_rd_arburst (),
    .m_axi_rd_rvalid  (1'b0),
    .m_axi_rd_rready  (),
    .m_axi_rd_rid     (3'd0),
    .m_axi_rd_rdata   (64'd0),
    .m_axi_rd_rresp   (2'd0),
    .m_axi_rd_rlast   (1'b0),
    .evt_valid        (),
    .evt_ready        (1'b0),
    .evt_data         ()
  );

  // CLOCK
  always #(PERIOD / 2) clk = ~clk;

  // PATTERN
  // One random bit for each chain and cycle, enough to fill and empty the longest chain.
  bit [CHAINS-1:0] pattern [];

  // SHIFT AND COMPARE
  // scan_out is sampled and scan_in changed on the falling edge, half a period from either
  // rising edge.
  int errors [CHAINS];
  int compared [CHAINS];
  int total_errors;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("extra=%d", extra_bits)) extra_bits = 64;
    chain_words = '{default: 32'hffff_ffff};
    $readmemh(chain_file, chain_words);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_words[chain][23:0];
      inverted[chain] = chain_words[chain][31];
      if (chain_words[chain] === 32'hffff_ffff || length[chain] == 0 || length[chain] >= MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d has no usable length in %s", chain, chain_file);
      end
      if (length[chain] > longest) longest = length[chain];
    end

    pattern = new[2 * longest + extra_bits];
    void'($urandom(seed));
    foreach (pattern[cycle]) pattern[cycle] = CHAINS'($urandom());
    $display("scan sim: %0d chains, longest %0d, %0d shift cycles at %0.1f ns, seed %0d",
             CHAINS, longest, pattern.size(), PERIOD, seed);

    scan_in = pattern[0];
    for (int cycle = 1; cycle < pattern.size(); cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[cycle - length[chain]][chain] ^ inverted[chain])) begin
            if (errors[chain] < 4) begin
              $display("scan sim: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[cycle - length[chain]][chain] ^ inverted[chain]);
            end
            errors[chain]++;
          end
        end
      end
      scan_in = pattern[cycle];
    end

    // VERDICT
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan sim: chain %2d length %5d compared %5d errors %5d", chain, length[chain],
               compared[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors != 0) begin
      $error("SCAN FAIL: %0d bits differ", total_errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
