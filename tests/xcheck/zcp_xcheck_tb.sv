// Four-state check that no control output is unknown after reset.
module zcp_xcheck_tb;

  logic         clk = 1'b0;
  logic         por_n = 1'b1;
  logic [15:0]  scan_out;
  logic         clk_h_out;
  logic         clk_q_out;
  logic         s_axis_tready;
  logic         m_axi_wr_awvalid;
  logic [63:0]  m_axi_wr_awaddr;
  logic [7:0]   m_axi_wr_awlen;
  logic [2:0]   m_axi_wr_awsize;
  logic [1:0]   m_axi_wr_awburst;
  logic         m_axi_wr_wvalid;
  logic [255:0] m_axi_wr_wdata;
  logic [31:0]  m_axi_wr_wstrb;
  logic         m_axi_wr_wlast;
  logic         m_axi_wr_bready;
  logic         m_axi_rd_arvalid;
  logic [2:0]   m_axi_rd_arid;
  logic [63:0]  m_axi_rd_araddr;
  logic [7:0]   m_axi_rd_arlen;
  logic [2:0]   m_axi_rd_arsize;
  logic [1:0]   m_axi_rd_arburst;
  logic         m_axi_rd_rready;
  logic         evt_valid;
  logic [31:0]  evt_data;
  int           errors = 0;

  oswego_zcp dut (
    .clk              (clk),
    .por_n            (por_n),
    .mac_rst_n        (1'b1),
    .pcie_rst_n       (1'b1),
    .mgmt_rst_n       (1'b1),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .clk_h_out        (clk_h_out),
    .clk_q_out        (clk_q_out),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (128'd0),
    .s_axis_tkeep     (16'd0),
    .s_axis_tlast     (1'b0),
    .s_axis_tuser     (2'd0),
    .m_axi_wr_awvalid (m_axi_wr_awvalid),
    .m_axi_wr_awready (1'b1),
    .m_axi_wr_awaddr  (m_axi_wr_awaddr),
    .m_axi_wr_awlen   (m_axi_wr_awlen),
    .m_axi_wr_awsize  (m_axi_wr_awsize),
    .m_axi_wr_awburst (m_axi_wr_awburst),
    .m_axi_wr_wvalid  (m_axi_wr_wvalid),
    .m_axi_wr_wready  (1'b1),
    .m_axi_wr_wdata   (m_axi_wr_wdata),
    .m_axi_wr_wstrb   (m_axi_wr_wstrb),
    .m_axi_wr_wlast   (m_axi_wr_wlast),
    .m_axi_wr_bvalid  (1'b0),
    .m_axi_wr_bready  (m_axi_wr_bready),
    .m_axi_wr_bresp   (2'd0),
    .m_axi_rd_arvalid (m_axi_rd_arvalid),
    .m_axi_rd_arready (1'b1),
    .m_axi_rd_arid    (m_axi_rd_arid),
    .m_axi_rd_araddr  (m_axi_rd_araddr),
    .m_axi_rd_arlen   (m_axi_rd_arlen),
    .m_axi_rd_arsize  (m_axi_rd_arsize),
    .m_axi_rd_arburst (m_axi_rd_arburst),
    .m_axi_rd_rvalid  (1'b0),
    .m_axi_rd_rready  (m_axi_rd_rready),
    .m_axi_rd_rid     (3'd0),
    .m_axi_rd_rdata   (64'd0),
    .m_axi_rd_rresp   (2'd0),
    .m_axi_rd_rlast   (1'b0),
    .evt_valid        (evt_valid),
    .evt_ready        (1'b1),
    .evt_data         (evt_data)
  );

  always #4.464 clk = !clk;

  // CONTROL OUTPUTS
  wire [27:0] control = {
    s_axis_tready, m_axi_wr_awvalid, m_axi_wr_wvalid, m_axi_wr_bready,
    m_axi_rd_arvalid, m_axi_rd_rready, evt_valid, clk_h_out, clk_q_out,
    scan_out, m_axi_wr_awburst, m_axi_wr_awsize[2]
  };

  // Unknowns are judged from the 40th clk edge after reset, once every domain has left reset.
  // The pin falls after time zero, so every asynchronous clear sees its edge even
  // where its clock does not run during the reset.
  initial begin
    #1 por_n = 1'b0;
    repeat (5) @(posedge clk);
    por_n = 1'b1;
    repeat (40) @(posedge clk);
    repeat (400) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        errors++;
        if (errors < 5) $display("XCHECK unknown control output at %0t: %b", $time, control);
      end
    end
    if (errors == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL %0d samples", errors);
    $finish;
  end

endmodule
