// GVSP zero-copy placement engine for one camera port.
module oswego_zcp #(
  parameter int NUM_LANES = 2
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

  localparam int NL = NUM_LANES;

  // CLOCKS AND RESETS
  logic clk_h;
  logic clk_q;
  logic rst_n;
  logic rst_h_n;
  logic rst_q_n;
  logic h_tick;
  logic q_tick;
  logic hq_tick;

  zcp_clock_reset u_clock_reset (
    .clk        (clk),
    .por_n      (por_n),
    .mac_rst_n  (mac_rst_n),
    .pcie_rst_n (pcie_rst_n),
    .mgmt_rst_n (mgmt_rst_n),
    .test_mode  (test_mode),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .clk_h_out  (clk_h_out),
    .clk_q_out  (clk_q_out),
    .rst_n      (rst_n),
    .rst_h_n    (rst_h_n),
    .rst_q_n    (rst_q_n),
    .h_tick     (h_tick),
    .q_tick     (q_tick),
    .hq_tick    (hq_tick)
  );

  // Chains are stitched in the layout.
  assign scan_out = 16'd0;

  // INGRESS
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic [1:0]   in_user;

  zcp_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_last       (in_last),
    .in_user       (in_user)
  );

  // REGISTER BANK
  logic         rw_valid;
  logic [15:0]  rw_addr;
  logic [63:0]  rw_data;
  logic         cfg_busy;
  logic [1:0]   cfg_enable;
  logic [23:0]  cfg_resend_timeout;
  logic [31:0]  cfg_width;               // per stream, stream 1 in the high half
  logic [31:0]  cfg_height;
  logic [5:0]   cfg_bpp;
  logic [47:0]  cfg_stride;
  logic [27:0]  cfg_payload_size;
  logic [25:0]  cfg_packet_count;
  logic [61:0]  cfg_buffer_base;
  logic [61:0]  cfg_chunk_base;
  logic [121:0] cfg_pt_base;             // address bits 63:3
  logic [39:0]  cfg_pt_length;
  logic [35:0]  cfg_line_bytes;          // WIDTH x BYTES_PER_PIXEL
  logic [63:0]  cfg_image_bytes;         // line bytes x HEIGHT
  logic [7:0]   cfg_xlate_gen;           // bumped by each invalidating write

  zcp_config u_config (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rw_valid           (rw_valid),
    .rw_addr            (rw_addr),
    .rw_data            (rw_data),
    .cfg_busy           (cfg_busy),
    .cfg_enable         (cfg_enable),
    .cfg_resend_timeout (cfg_resend_timeout),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_bpp            (cfg_bpp),
    .cfg_stride         (cfg_stride),
    .cfg_payload_size   (cfg_payload_size),
    .cfg_packet_count   (cfg_packet_count),
    .cfg_buffer_base    (cfg_buffer_base),
    .cfg_chunk_base     (cfg_chunk_base),
    .cfg_pt_base        (cfg_pt_base),
    .cfg_pt_length      (cfg_pt_length),
    .cfg_line_bytes     (cfg_line_bytes),
    .cfg_image_bytes    (cfg_image_bytes),
    .cfg_xlate_gen      (cfg_xlate_gen)
  );

  // PARSER
  logic [NL-1:0] lane_busy;
  logic          xlate_idle;
  logic [NL-1:0] dsp_valid;
  logic          dsp_stream;
  logic [1:0]    dsp_ctx;
  logic [12:0]   dsp_pid;
  logic [3:0]    dsp_offset;
  logic [30:0]   dsp_buffer_base;
  logic [30:0]   dsp_chunk_base;
  logic [NL-1:0] bt_valid;
  logic [NL-1:0] bt_ready;
  logic [127:0]  bt_data;
  logic [15:0]   bt_keep;
  logic          bt_last;
  logic          bt_bad;
  logic          pk_valid;
  logic          pk_ready;
  logic [2:0]    pk_op;
  logic [2:0]    pk_ctx;
  logic [12:0]   pk_pid;
  logic [2:0]    pk_lane;
  logic [3:0]    pk_reason;
  logic [15:0]   pk_block;
  logic [12:0]   pk_count;
  logic          pk_valid_c;                  // parser side, before the phase register
  logic [2:0]    pk_op_c;
  logic [2:0]    pk_ctx_c;
  logic [12:0]   pk_pid_c;
  logic [2:0]    pk_lane_c;
  logic [3:0]    pk_reason_c;
  logic [15:0]   pk_block_c;
  logic [12:0]   pk_count_c;
  logic [7:0]    ctx_live;
  logic [7:0]    ctx_free;
  logic [7:0]    ctx_bound;

  zcp_parser #(.NUM_LANES(NL)) u_parser (
    .clk              (clk),
    .rst_n            (rst_n),
    .h_tick           (h_tick),
    .rst_h_n          (rst_h_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_keep          (in_keep),
    .in_last          (in_last),
    .in_user          (in_user),
    .cfg_busy         (cfg_busy),
    .cfg_enable       (cfg_enable),
    .cfg_payload_size (cfg_payload_size),
    .cfg_packet_count (cfg_packet_count),
    .cfg_buffer_base  (cfg_buffer_base),
    .cfg_chunk_base   (cfg_chunk_base),
    .rw_valid         (rw_valid),
    .rw_addr          (rw_addr),
    .rw_data          (rw_data),
    .lane_busy        (lane_busy),
    .xlate_idle       (xlate_idle),
    .dsp_valid        (dsp_valid),
    .dsp_stream       (dsp_stream),
    .dsp_ctx          (dsp_ctx),
    .dsp_pid          (dsp_pid),
    .dsp_offset       (dsp_offset),
    .dsp_buffer_base  (dsp_buffer_base),
    .dsp_chunk_base   (dsp_chunk_base),
    .bt_valid         (bt_valid),
    .bt_ready         (bt_ready),
    .bt_data          (bt_data),
    .bt_keep          (bt_keep),
    .bt_last          (bt_last),
    .bt_bad           (bt_bad),
    .pk_valid         (pk_valid_c),
    .pk_ready         (pk_ready),
    .pk_op            (pk_op_c),
    .pk_ctx           (pk_ctx_c),
    .pk_pid           (pk_pid_c),
    .pk_lane          (pk_lane_c),
    .pk_reason        (pk_reason_c),
    .pk_block         (pk_block_c),
    .pk_count         (pk_count_c),
    .ctx_live         (ctx_live),
    .ctx_free         (ctx_free),
    .ctx_bound        (ctx_bound)
  );

  zcp_phase_reg #(.WIDTH(56)) u_pk_phase (
    .clk    (clk),
    .rst_n  (rst_n),
    .h_tick (h_tick),
    .d      ({pk_valid_c, pk_op_c, pk_ctx_c, pk_pid_c, pk_lane_c, pk_reason_c, pk_block_c, pk_count_c}),
    .q      ({pk_valid, pk_op, pk_ctx, pk_pid, pk_lane, pk_reason, pk_block, pk_count})
  );

  // PLACEMENT LANES
  logic [NL-1:0]       chk_valid;
  logic                chk_dup;
  logic [NL-1:0]       xl_req_valid;
  logic [NL-1:0]       xl_req_ready;
  logic [NL-1:0]       xl_req_stream;
  logic [NL*19-1:0]    xl_req_vpn;
  logic [NL*2-1:0]     xl_req_epoch;
  logic [NL-1:0]       xl_rsp_valid;
  logic [1:0]          xl_rsp_epoch;
  logic [51:0]         xl_rsp_ppn;
  logic                xl_rsp_fault;
  logic [NL-1:0]       sa_valid;
  logic [NL-1:0]       sa_ready;
  logic [3:0]          sa_slot;
  logic [NL-1:0]       sf_valid;
  logic [NL-1:0]       sf_ready;
  logic [NL*4-1:0]     sf_slot;
  logic [NL-1:0]       sw_valid;
  logic [NL-1:0]       sw_ready;
  logic [NL*8-1:0]     sw_addr;
  logic [NL*256-1:0]   sw_data;
  logic [NL*32-1:0]    sw_mask;
  logic [NL-1:0]       cm_valid;
  logic [NL-1:0]       cm_ready;
  logic [NL*4-1:0]     cm_slot;
  logic [NL*4-1:0]     cm_len;
  logic [NL*59-1:0]    cm_addr;
  logic [NL*32-1:0]    cm_first_mask;
  logic [NL*32-1:0]    cm_last_mask;
  logic [NL*3-1:0]     cm_ctx;
  logic [NL-1:0]       hs_valid;
  logic [NL-1:0]       hs_ready;
  logic [NL*3-1:0]     hs_ctx;
  logic [NL*13-1:0]    hs_pid;
  logic [NL*4-1:0]     hs_reason;

  // lane side, before the phase registers
  logic [NL-1:0]         xl_req_valid_c;
  logic [NL-1:0]         xl_req_stream_c;
  logic [NL*19-1:0]      xl_req_vpn_c;
  logic [NL*2-1:0]       xl_req_epoch_c;
  logic [NL-1:0]         sa_valid_c;
  logic [NL-1:0]         sf_valid_c;
  logic [NL*4-1:0]       sf_slot_c;
  logic [NL-1:0]         sw_valid_c;
  logic [NL*8-1:0]       sw_addr_c;
  logic [NL*256-1:0]     sw_data_c;
  logic [NL*32-1:0]      sw_mask_c;
  logic [NL-1:0]         cm_valid_c;
  logic [NL*4-1:0]       cm_slot_c;
  logic [NL*4-1:0]       cm_len_c;
  logic [NL*59-1:0]      cm_addr_c;
  logic [NL*32-1:0]      cm_first_mask_c;
  logic [NL*32-1:0]      cm_last_mask_c;
  logic [NL*3-1:0]       cm_ctx_c;
  logic [NL-1:0]         hs_valid_c;
  logic [NL*3-1:0]       hs_ctx_c;
  logic [NL*13-1:0]      hs_pid_c;
  logic [NL*4-1:0]       hs_reason_c;

  for (genvar lane = 0; lane < NL; lane++) begin : g_lane
    zcp_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .h_tick          (h_tick),
      .rst_h_n         (rst_h_n),
      .cfg_stride      (cfg_stride),
      .cfg_payload_size(cfg_payload_size),
      .cfg_line_bytes  (cfg_line_bytes),
      .cfg_image_bytes (cfg_image_bytes),
      .dsp_valid       (dsp_valid[lane]),
      .dsp_stream      (dsp_stream),
      .dsp_ctx         (dsp_ctx),
      .dsp_pid         (dsp_pid),
      .dsp_offset      (dsp_offset),
      .dsp_buffer_base (dsp_buffer_base),
      .dsp_chunk_base  (dsp_chunk_base),
      .bt_valid        (bt_valid[lane]),
      .bt_ready        (bt_ready[lane]),
      .bt_data         (bt_data),
      .bt_keep         (bt_keep),
      .bt_last         (bt_last),
      .bt_bad          (bt_bad),
      .busy            (lane_busy[lane]),
      .chk_valid       (chk_valid[lane]),
      .chk_dup         (chk_dup),
      .xl_req_valid    (xl_req_valid_c[lane]),
      .xl_req_ready    (xl_req_ready[lane]),
      .xl_req_stream   (xl_req_stream_c[lane]),
      .xl_req_vpn      (xl_req_vpn_c[lane*19 +: 19]),
      .xl_req_epoch    (xl_req_epoch_c[lane*2 +: 2]),
      .xl_rsp_valid    (xl_rsp_valid[lane]),
      .xl_rsp_epoch    (xl_rsp_epoch),
      .xl_rsp_ppn      (xl_rsp_ppn),
      .xl_rsp_fault    (xl_rsp_fault),
      .sa_valid        (sa_valid_c[lane]),
      .sa_ready        (sa_ready[lane]),
      .sa_slot         (sa_slot),
      .sf_valid        (sf_valid_c[lane]),
      .sf_ready        (sf_ready[lane]),
      .sf_slot         (sf_slot_c[lane*4 +: 4]),
      .sw_valid        (sw_valid_c[lane]),
      .sw_ready        (sw_ready[lane]),
      .sw_addr         (sw_addr_c[lane*8 +: 8]),
      .sw_data         (sw_data_c[lane*256 +: 256]),
      .sw_mask         (sw_mask_c[lane*32 +: 32]),
      .cm_valid        (cm_valid_c[lane]),
      .cm_ready        (cm_ready[lane]),
      .cm_slot         (cm_slot_c[lane*4 +: 4]),
      .cm_len          (cm_len_c[lane*4 +: 4]),
      .cm_addr         (cm_addr_c[lane*59 +: 59]),
      .cm_first_mask   (cm_first_mask_c[lane*32 +: 32]),
      .cm_last_mask    (cm_last_mask_c[lane*32 +: 32]),
      .cm_ctx          (cm_ctx_c[lane*3 +: 3]),
      .hs_valid        (hs_valid_c[lane]),
      .hs_ready        (hs_ready[lane]),
      .hs_ctx          (hs_ctx_c[lane*3 +: 3]),
      .hs_pid          (hs_pid_c[lane*13 +: 13]),
      .hs_reason       (hs_reason_c[lane*4 +: 4])
    );

    zcp_phase_reg #(.WIDTH(482)) u_lane_phase (
      .clk    (clk),
      .rst_n  (rst_n),
      .h_tick (h_tick),
      .d      ({xl_req_valid_c[lane],
                 xl_req_stream_c[lane],
                 xl_req_vpn_c[lane*19 +: 19],
                 xl_req_epoch_c[lane*2 +: 2],
                 sa_valid_c[lane],
                 sf_valid_c[lane],
                 sf_slot_c[lane*4 +: 4],
                 sw_valid_c[lane],
                 sw_addr_c[lane*8 +: 8],
                 sw_data_c[lane*256 +: 256],
                 sw_mask_c[lane*32 +: 32],
                 cm_valid_c[lane],
                 cm_slot_c[lane*4 +: 4],
                 cm_len_c[lane*4 +: 4],
                 cm_addr_c[lane*59 +: 59],
                 cm_first_mask_c[lane*32 +: 32],
                 cm_last_mask_c[lane*32 +: 32],
                 cm_ctx_c[lane*3 +: 3],
                 hs_valid_c[lane],
                 hs_ctx_c[lane*3 +: 3],
                 hs_pid_c[lane*13 +: 13],
                 hs_reason_c[lane*4 +: 4]}),
      .q      ({xl_req_valid[lane],
                 xl_req_stream[lane],
                 xl_req_vpn[lane*19 +: 19],
                 xl_req_epoch[lane*2 +: 2],
                 sa_valid[lane],
                 sf_valid[lane],
                 sf_slot[lane*4 +: 4],
                 sw_valid[lane],
                 sw_addr[lane*8 +: 8],
                 sw_data[lane*256 +: 256],
                 sw_mask[lane*32 +: 32],
                 cm_valid[lane],
                 cm_slot[lane*4 +: 4],
                 cm_len[lane*4 +: 4],
                 cm_addr[lane*59 +: 59],
                 cm_first_mask[lane*32 +: 32],
                 cm_last_mask[lane*32 +: 32],
                 cm_ctx[lane*3 +: 3],
                 hs_valid[lane],
                 hs_ctx[lane*3 +: 3],
                 hs_pid[lane*13 +: 13],
                 hs_reason[lane*4 +: 4]})
    );
  end

  // CLK DOMAIN RESET SEEN FROM CLK_H
  // Thousands of clk_h registers read the clk domain's reset as data. One clk_h
  // register takes it first, so its fan-out gets a clk_h period. It leaves its
  // own reset high, so that the first clk_h cycle after pcie_rst_n ends serves
  // the lanes normally.
  logic rst_c_h_n;

  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      rst_c_h_n <= 1'b1;
    end else begin
      rst_c_h_n <= rst_n;
    end
  end

  // TRANSLATION SETTINGS SEEN FROM CLK_H
  // The page-table base, length, stride and invalidation count pass one clk_h
  // register together, so the cache's address arithmetic gets a clk_h period
  // and a new base never arrives ahead of its invalidation.
  logic [121:0] cfg_h_pt_base;
  logic [39:0]  cfg_h_pt_length;
  logic [47:0]  cfg_h_stride;
  logic [7:0]   cfg_h_xlate_gen;

  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      cfg_h_pt_base <= '0;
      cfg_h_pt_length <= '0;
      cfg_h_stride <= '0;
      cfg_h_xlate_gen <= '0;
    end else begin
      cfg_h_pt_base <= cfg_pt_base;
      cfg_h_pt_length <= cfg_pt_length;
      cfg_h_stride <= cfg_stride;
      cfg_h_xlate_gen <= cfg_xlate_gen;
    end
  end

  // STAGING BUFFER
  logic         take_valid;
  logic [3:0]   take_slot;
  logic         rel_valid;
  logic [3:0]   rel_slot;
  logic         rd_en;
  logic [7:0]   rd_addr;
  logic [255:0] rd_data;

  zcp_staging #(.NUM_LANES(NL)) u_staging (
    .clk        (clk_h),
    .rst_n      (rst_h_n),
    .rst_c_n    (rst_c_h_n),
    .sa_valid   (sa_valid),
    .sa_ready   (sa_ready),
    .sa_slot    (sa_slot),
    .sf_valid   (sf_valid),
    .sf_ready   (sf_ready),
    .sf_slot    (sf_slot),
    .sw_valid   (sw_valid),
    .sw_ready   (sw_ready),
    .sw_addr    (sw_addr),
    .sw_data    (sw_data),
    .sw_mask    (sw_mask),
    .take_valid (take_valid),
    .take_slot  (take_slot),
    .rel_valid  (rel_valid),
    .rel_slot   (rel_slot),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data)
  );

  // WRITE MASTER
  logic [7:0] ctx_idle;
  logic [7:0] ctx_failed;
  logic [7:0] ctx_clear;

  zcp_write_master #(.NUM_LANES(NL)) u_write_master (
    .clk              (clk_h),
    .rst_n            (rst_h_n),
    .cm_valid         (cm_valid),
    .cm_ready         (cm_ready),
    .cm_slot          (cm_slot),
    .cm_len           (cm_len),
    .cm_addr          (cm_addr),
    .cm_first_mask    (cm_first_mask),
    .cm_last_mask     (cm_last_mask),
    .cm_ctx           (cm_ctx),
    .take_valid       (take_valid),
    .take_slot        (take_slot),
    .rel_valid        (rel_valid),
    .rel_slot         (rel_slot),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .ctx_idle         (ctx_idle),
    .ctx_failed       (ctx_failed),
    .ctx_clear        (ctx_clear),
    .m_axi_wr_awvalid (m_axi_wr_awvalid),
    .m_axi_wr_awready (m_axi_wr_awready),
    .m_axi_wr_awaddr  (m_axi_wr_awaddr),
    .m_axi_wr_awlen   (m_axi_wr_awlen),
    .m_axi_wr_awsize  (m_axi_wr_awsize),
    .m_axi_wr_awburst (m_axi_wr_awburst),
    .m_axi_wr_wvalid  (m_axi_wr_wvalid),
    .m_axi_wr_wready  (m_axi_wr_wready),
    .m_axi_wr_wdata   (m_axi_wr_wdata),
    .m_axi_wr_wstrb   (m_axi_wr_wstrb),
    .m_axi_wr_wlast   (m_axi_wr_wlast),
    .m_axi_wr_bvalid  (m_axi_wr_bvalid),
    .m_axi_wr_bready  (m_axi_wr_bready),
    .m_axi_wr_bresp   (m_axi_wr_bresp)
  );

  // TRANSLATION CACHE AND MISS HANDLER
  zcp_xlate_cache #(.NUM_LANES(NL)) u_xlate_cache (
    .clk              (clk_h),
    .rst_n            (rst_h_n),
    .rst_c_n          (rst_c_h_n),
    .cfg_stride       (cfg_h_stride),
    .cfg_pt_base      (cfg_h_pt_base),
    .cfg_pt_length    (cfg_h_pt_length),
    .cfg_xlate_gen    (cfg_h_xlate_gen),
    .idle             (xlate_idle),
    .xl_req_valid     (xl_req_valid),
    .xl_req_ready     (xl_req_ready),
    .xl_req_stream    (xl_req_stream),
    .xl_req_vpn       (xl_req_vpn),
    .xl_req_epoch     (xl_req_epoch),
    .xl_rsp_valid     (xl_rsp_valid),
    .xl_rsp_epoch     (xl_rsp_epoch),
    .xl_rsp_ppn       (xl_rsp_ppn),
    .xl_rsp_fault     (xl_rsp_fault),
    .m_axi_rd_arvalid (m_axi_rd_arvalid),
    .m_axi_rd_arready (m_axi_rd_arready),
    .m_axi_rd_arid    (m_axi_rd_arid),
    .m_axi_rd_araddr  (m_axi_rd_araddr),
    .m_axi_rd_arlen   (m_axi_rd_arlen),
    .m_axi_rd_arsize  (m_axi_rd_arsize),
    .m_axi_rd_arburst (m_axi_rd_arburst),
    .m_axi_rd_rvalid  (m_axi_rd_rvalid),
    .m_axi_rd_rready  (m_axi_rd_rready),
    .m_axi_rd_rid     (m_axi_rd_rid),
    .m_axi_rd_rdata   (m_axi_rd_rdata),
    .m_axi_rd_rresp   (m_axi_rd_rresp),
    .m_axi_rd_rlast   (m_axi_rd_rlast)
  );

  // HOLE MAP
  logic         ev_valid;
  logic         ev_ready;
  logic [31:0]  ev_data;
  logic [7:0]   ctx_kick;
  logic [7:0]   ctx_timeout;

  zcp_hole_map #(.NUM_LANES(NL)) u_hole_map (
    .clk         (clk_h),
    .rst_n       (rst_h_n),
    .rst_c_n     (rst_c_h_n),
    .rst_q_n     (rst_q_n),
    .scan_en     (scan_en),
    .hq_tick     (hq_tick),
    .pk_valid    (pk_valid),
    .pk_ready    (pk_ready),
    .pk_op       (pk_op),
    .pk_ctx      (pk_ctx),
    .pk_pid      (pk_pid),
    .pk_lane     (pk_lane),
    .pk_reason   (pk_reason),
    .pk_block    (pk_block),
    .pk_count    (pk_count),
    .chk_valid   (chk_valid),
    .chk_dup     (chk_dup),
    .hs_valid    (hs_valid),
    .hs_ready    (hs_ready),
    .hs_ctx      (hs_ctx),
    .hs_pid      (hs_pid),
    .hs_reason   (hs_reason),
    .ctx_live    (ctx_live),
    .ctx_free    (ctx_free),
    .ctx_bound   (ctx_bound),
    .ctx_idle    (ctx_idle),
    .ctx_failed  (ctx_failed),
    .ctx_clear   (ctx_clear),
    .ctx_kick    (ctx_kick),
    .ctx_timeout (ctx_timeout),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_data     (ev_data)
  );

  // EVENT PORT AND RESEND TIMERS
  zcp_event_port u_event_port (
    .clk                (clk_q),
    .rst_n              (rst_q_n),
    .cfg_resend_timeout (cfg_resend_timeout),
    .ctx_live           (ctx_live),
    .ctx_kick           (ctx_kick),
    .ctx_timeout        (ctx_timeout),
    .ev_valid           (ev_valid),
    .ev_ready           (ev_ready),
    .ev_data            (ev_data),
    .evt_valid          (evt_valid),
    .evt_ready          (evt_ready),
    .evt_data           (evt_data)
  );

endmodule
