// Top with an unreset event valid, a bad input for the unknown-output check.
module oswego_zcp #(
  parameter int NUM_LANES = 4
) (
  input  logic         clk,
  input  logic         por_n,
  input  logic         mac_rst_n,
  input  logic         pcie_rst_n,
  input  logic         mgmt_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic         clk_h_out,
  output logic         clk_q_out,

  // INGRESS STREAM
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,

  // WRITE MASTER
  output logic         m_axi_wr_awvalid,
  input  logic         m_axi_wr_awready,
  output logic [63:0]  m_axi_wr_awaddr,
  output logic [7:0]   m_axi_wr_awlen,
  output logic [2:0]   m_axi_wr_awsize,
  output logic [1:0]   m_axi_wr_awburst,
  output logic         m_axi_wr_wvalid,
  input  logic         m_axi_wr_wready,
  output logic [255:0] m_axi_wr_wdata,
  output logic [31:0]  m_axi_wr_wstrb,
  output logic         m_axi_wr_wlast,
  input  logic         m_axi_wr_bvalid,
  output logic         m_axi_wr_bready,
  input  logic [1:0]   m_axi_wr_bresp,

  // READ MASTER
  output logic         m_axi_rd_arvalid,
  input  logic         m_axi_rd_arready,
  output logic [2:0]   m_axi_rd_arid,
  output logic [63:0]  m_axi_rd_araddr,
  output logic [7:0]   m_axi_rd_arlen,
  output logic [2:0]   m_axi_rd_arsize,
  output logic [1:0]   m_axi_rd_arburst,
  input  logic         m_axi_rd_rvalid,
  output logic         m_axi_rd_rready,
  input  logic [2:0]   m_axi_rd_rid,
  input  logic [63:0]  m_axi_rd_rdata,
  input  logic [1:0]   m_axi_rd_rresp,
  input  logic         m_axi_rd_rlast,

  // EVENT PORT
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [31:0]  evt_data
);

  logic held;

  // No reset on this register, so the check must report evt_valid.
  always_ff @(posedge clk) begin
    held <= held;
  end

  assign scan_out = 16'd0;
  assign clk_h_out = clk;
  assign clk_q_out = clk;
  assign s_axis_tready = por_n;
  assign m_axi_wr_awvalid = 1'b0;
  assign m_axi_wr_awaddr = 64'd0;
  assign m_axi_wr_awlen = 8'd0;
  assign m_axi_wr_awsize = 3'd5;
  assign m_axi_wr_awburst = 2'd1;
  assign m_axi_wr_wvalid = 1'b0;
  assign m_axi_wr_wdata = 256'd0;
  assign m_axi_wr_wstrb = 32'd0;
  assign m_axi_wr_wlast = 1'b0;
  assign m_axi_wr_bready = por_n;
  assign m_axi_rd_arvalid = 1'b0;
  assign m_axi_rd_arid = 3'd0;
  assign m_axi_rd_araddr = 64'd0;
  assign m_axi_rd_arlen = 8'd0;
  assign m_axi_rd_arsize = 3'd3;
  assign m_axi_rd_arburst = 2'd1;
  assign m_axi_rd_rready = por_n;
  assign evt_valid = held;
  assign evt_data = 32'd0;

endmodule
