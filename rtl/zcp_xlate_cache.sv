// Two-way translation cache of 512 pages with its miss handler.
module zcp_xlate_cache #(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_c_n,
  input  logic [47:0]             cfg_stride,
  input  logic [121:0]            cfg_pt_base,
  input  logic [39:0]             cfg_pt_length,
  input  logic [7:0]              cfg_xlate_gen,
  output logic                    idle,
  input  logic [NUM_LANES-1:0]    xl_req_valid,
  output logic [NUM_LANES-1:0]    xl_req_ready,
  input  logic [NUM_LANES-1:0]    xl_req_stream,
  input  logic [NUM_LANES*19-1:0] xl_req_vpn,
  input  logic [NUM_LANES*2-1:0]  xl_req_epoch,
  output logic [NUM_LANES-1:0]    xl_rsp_valid,
  output logic [1:0]              xl_rsp_epoch,
  output logic [51:0]             xl_rsp_ppn,
  output logic                    xl_rsp_fault,
  output logic                    m_axi_rd_arvalid,
  input  logic                    m_axi_rd_arready,
  output logic [2:0]              m_axi_rd_arid,
  output logic [63:0]             m_axi_rd_araddr,
  output logic [7:0]              m_axi_rd_arlen,
  output logic [2:0]              m_axi_rd_arsize,
  output logic [1:0]              m_axi_rd_arburst,
  input  logic                    m_axi_rd_rvalid,
  output logic                    m_axi_rd_rready,
  input  logic [2:0]              m_axi_rd_rid,
  input  logic [63:0]             m_axi_rd_rdata,
  input  logic [1:0]              m_axi_rd_rresp,
  input  logic                    m_axi_rd_rlast
);

  localparam int NL = NUM_LANES;
  localparam int LANE_W = (NL > 1) ? $clog2(NL) : 1;

  logic running;

  // Cleared synchronously, because clk logic reads it through xl_req_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // INVALIDATION
  logic [7:0] gen_seen;
  logic [1:0] invalidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_seen <= 8'd0;
      invalidate <= 2'b00;
    end else begin
      gen_seen <= cfg_xlate_gen;
      invalidate[0] <= cfg_xlate_gen[3:0] != gen_seen[3:0];
      invalidate[1] <= cfg_xlate_gen[7:4] != gen_seen[7:4];
    end
  end

  // MISS HANDLER SIGNALS
  logic              miss_valid;
  logic              miss_probe;
  logic [LANE_W-1:0] miss_lane;
  logic              miss_stream;
  logic [18:0]       miss_vpn;
  logic              used_valid;
  logic              used_stream;
  logic [18:0]       used_vpn;
  logic [NL-1:0]     replay_set;
  logic              entry_free;
  logic              probe_valid;
  logic              probe_ready;
  logic              probe_stream;
  logic [18:0]       probe_vpn;
  logic              fill_valid;
  logic              fill_stream;
  logic [18:0]       fill_vpn;
  logic [51:0]       fill_ppn;
  logic              fill_prefetched;
  logic              answer_valid;
  logic              answer_ready;
  logic [LANE_W-1:0] answer_lane;
  logic              answer_fault;

  // LANE REQUESTS
  logic [NL-1:0] open;                  // accepted, not yet answered
  logic [NL-1:0] replay;                // looks up again
  logic          lane_stream [NL];
  logic [18:0]   lane_vpn [NL];
  logic [1:0]    lane_epoch [NL];

  assign idle = open == '0;

  // ARBITER
  logic [NL-1:0]     want;
  logic [NL-1:0]     want_late;
  logic [NL-1:0]     lane_after;          // lanes after the last grant
  logic              lane_pick_valid;
  logic [LANE_W-1:0] lane_pick;
  logic              lookup_valid;
  logic              lookup_probe;
  logic              lookup_stream;
  logic [18:0]       lookup_vpn;
  logic              lookup_stall;
  logic              lookup_free;
  logic              grant_lane;

  always_comb begin
    for (int lane = 0; lane < NL; lane++) begin
      want[lane] = running && ((xl_req_valid[lane] && !open[lane]) || (replay[lane] && entry_free));
    end
  end

  // Round robin: the lowest lane after the last grant, else the lowest.
  assign want_late = want & lane_after;

  always_comb begin
    lane_pick_valid = want != '0;
    lane_pick = '0;
    for (int lane = NL - 1; lane >= 0; lane--) begin
      if (want[lane]) begin
        lane_pick = LANE_W'(lane);
      end
    end
    if (want_late != '0) begin
      for (int lane = NL - 1; lane >= 0; lane--) begin
        if (want_late[lane]) begin
          lane_pick = LANE_W'(lane);
        end
      end
    end
  end

  assign lookup_free = !lookup_valid || !lookup_stall;
  assign grant_lane = lookup_free && lane_pick_valid;
  assign probe_ready = lookup_free && !lane_pick_valid;

  always_comb begin
    xl_req_ready = '0;
    if (grant_lane && !open[lane_pick]) begin
      xl_req_ready[lane_pick] = 1'b1;
    end
  end

  // LOOKUP REGISTER
  // A fill to the same set in this cycle holds the lookup, because a read and
  // a write of one macro address may not meet.
  logic [LANE_W-1:0] lookup_lane;

  assign lookup_stall = fill_valid && (fill_vpn[7:0] == lookup_vpn[7:0]);

  // The valid, page and round-robin mask reach xl_req_ready, which clk logic
  // reads, so their clear is synchronous.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_vpn <= 19'd0;
      lane_after <= '0;
    end else if (grant_lane) begin
      lookup_valid <= 1'b1;
      lookup_vpn <= open[lane_pick] ? lane_vpn[lane_pick] : xl_req_vpn[lane_pick*19 +: 19];
      lane_after <= ~((NL'(2) << lane_pick) - NL'(1));
    end else if (probe_ready && probe_valid) begin
      lookup_valid <= 1'b1;
      lookup_vpn <= probe_vpn;
    end else if (lookup_free || (!rst_c_n && !lookup_probe)) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_probe <= 1'b0;
      lookup_lane <= '0;
      lookup_stream <= 1'b0;
    end else if (grant_lane) begin
      lookup_probe <= 1'b0;
      lookup_lane <= lane_pick;
      lookup_stream <= open[lane_pick] ? lane_stream[lane_pick] : xl_req_stream[lane_pick];
    end else if (probe_ready && probe_valid) begin
      lookup_probe <= 1'b1;
      lookup_stream <= probe_stream;
    end
  end

  // REQUEST TABLE
  logic [NL-1:0] answered;

  // Cleared synchronously, because clk logic reads both through xl_req_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      replay <= '0;
    end else if (!rst_c_n) begin
      open <= '0;
      replay <= '0;
    end else begin
      for (int lane = 0; lane < NL; lane++) begin
        if (xl_req_ready[lane]) begin
          open[lane] <= 1'b1;
        end
        if (grant_lane && (lane_pick == LANE_W'(lane))) begin
          replay[lane] <= 1'b0;
        end
        if (replay_set[lane]) begin
          replay[lane] <= 1'b1;
        end
        if (answered[lane]) begin
          open[lane] <= 1'b0;
          replay[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < NL; lane++) begin
        lane_stream[lane] <= 1'b0;
        lane_vpn[lane] <= 19'd0;
        lane_epoch[lane] <= 2'd0;
      end
    end else if (rst_c_n) begin
      for (int lane = 0; lane < NL; lane++) begin
        if (!open[lane]) begin
          lane_stream[lane] <= xl_req_stream[lane];
          lane_vpn[lane] <= xl_req_vpn[lane*19 +: 19];
          lane_epoch[lane] <= xl_req_epoch[lane*2 +: 2];
        end
      end
    end
  end

  // MACROS
  logic [31:0] tag_word [2];
  logic [31:0] data_word [2];
  logic        victim;
  logic [31:0] fill_tag;

  assign fill_tag = {fill_stream, fill_vpn[18:8], fill_ppn[51:32]};

  for (genvar way = 0; way < 2; way++) begin : g_way
    zcp_sram_256x32 u_tag (
      .clk    (clk),
      .rst_n  (rst_n),
      .w_en   (fill_valid && (victim == 1'(way))),
      .w_mask (4'hf),
      .w_addr (fill_vpn[7:0]),
      .w_data (fill_tag),
      .r_en   (lookup_valid && !lookup_stall),
      .r_addr (lookup_vpn[7:0]),
      .r_data (tag_word[way])
    );

    zcp_sram_256x32 u_data (
      .clk    (clk),
      .rst_n  (rst_n),
      .w_en   (fill_valid && (victim == 1'(way))),
      .w_mask (4'hf),
      .w_addr (fill_vpn[7:0]),
      .w_data (fill_ppn[31:0]),
      .r_en   (lookup_valid && !lookup_stall),
      .r_addr (lookup_vpn[7:0]),
      .r_data (data_word[way])
    );
  end

  // ENTRY STATE
  logic [255:0] entry_valid [2];
  logic [255:0] entry_stream [2];       // for invalidation by stream
  logic [255:0] entry_prefetched [2];   // prefetched, not yet used
  logic [255:0] lru;                    // way to replace next

  // COMPARE REGISTER
  logic              compare_valid;
  logic              compare_probe;
  logic [LANE_W-1:0] compare_lane;
  logic              compare_stream;
  logic [18:0]       compare_vpn;
  logic              compare_range;     // page beyond the table
  logic [19:0]       lookup_length;

  assign lookup_length = lookup_stream ? cfg_pt_length[39:20] : cfg_pt_length[19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_probe <= 1'b0;
      compare_lane <= '0;
      compare_stream <= 1'b0;
      compare_vpn <= 19'd0;
      compare_range <= 1'b0;
    end else begin
      compare_valid <= lookup_valid && !lookup_stall && (lookup_probe || rst_c_n);
      compare_probe <= lookup_probe;
      compare_lane <= lookup_lane;
      compare_stream <= lookup_stream;
      compare_vpn <= lookup_vpn;
      compare_range <= {1'b0, lookup_vpn} >= lookup_length;
    end
  end

  // TAG COMPARE AND WAY SELECT
  // This runs in the half cycle after the falling edge, when the macros'
  // read data arrives.
  logic [7:0]  compare_set;
  logic [1:0]  way_hit;
  logic        hit;
  logic [51:0] hit_ppn;
  logic        hit_prefetched;
  logic        lane_op;
  logic        lane_answer;

  assign compare_set = compare_vpn[7:0];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_hit[way] = entry_valid[way][compare_set] && (tag_word[way][31] == compare_stream)
                     && (tag_word[way][30:20] == compare_vpn[18:8]);
    end
  end

  assign hit = way_hit != 2'b00;
  assign hit_ppn = way_hit[0] ? {tag_word[0][19:0], data_word[0]} : {tag_word[1][19:0], data_word[1]};
  assign hit_prefetched = way_hit[0] ? entry_prefetched[0][compare_set] : entry_prefetched[1][compare_set];
  assign lane_op = compare_valid && !compare_probe && rst_c_n;
  assign lane_answer = lane_op && (compare_range || hit);
  assign answer_ready = !(compare_valid && !compare_probe);

  // ANSWER REGISTER
  logic [LANE_W-1:0] answer_to;
  logic              answer_now;

  assign answer_now = lane_answer || (answer_valid && answer_ready);
  assign answer_to = lane_answer ? compare_lane : answer_lane;

  always_comb begin
    answered = '0;
    if (answer_now) begin
      answered[answer_to] = 1'b1;
    end
  end

  // The lanes read the answer directly, so it is cleared synchronously.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xl_rsp_valid <= '0;
      xl_rsp_epoch <= 2'd0;
      xl_rsp_ppn <= 52'd0;
      xl_rsp_fault <= 1'b0;
    end else begin
      xl_rsp_valid <= answered;
      if (answer_now) begin
        xl_rsp_epoch <= lane_epoch[answer_to];
      end
      if (lane_answer) begin
        xl_rsp_ppn <= compare_range ? 52'd0 : hit_ppn;
        xl_rsp_fault <= compare_range;
      end else if (answer_now) begin
        xl_rsp_ppn <= fill_ppn;
        xl_rsp_fault <= answer_fault;
      end
    end
  end

  // MISS AND FIRST-USE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_probe <= 1'b0;
      miss_lane <= '0;
      miss_stream <= 1'b0;
      miss_vpn <= 19'd0;
      used_valid <= 1'b0;
      used_stream <= 1'b0;
      used_vpn <= 19'd0;
    end else begin
      miss_valid <= compare_valid && !compare_range && !hit && (compare_probe || rst_c_n);
      miss_probe <= compare_probe;
      miss_lane <= compare_lane;
      miss_stream <= compare_stream;
      miss_vpn <= compare_vpn;
      used_valid <= lane_op && !compare_range && hit && hit_prefetched;
      used_stream <= compare_stream;
      used_vpn <= compare_vpn;
    end
  end

  // VICTIM
  logic [7:0] fill_set;

  assign fill_set = fill_vpn[7:0];

  always_comb begin
    if (!entry_valid[0][fill_set]) begin
      victim = 1'b0;
    end else if (!entry_valid[1][fill_set]) begin
      victim = 1'b1;
    end else begin
      victim = lru[fill_set];
    end
  end

  // ENTRY STATE UPDATE
  // A fill wins over a hit of the same set, and an invalidation wins over a
  // fill in the same cycle, so a fill that races an invalidation leaves
  // nothing behind.
  logic hit_update;

  assign hit_update = lane_op && !compare_range && hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid[0] <= '0;
      entry_valid[1] <= '0;
      lru <= '0;
    end else begin
      for (int set = 0; set < 256; set++) begin
        if (fill_valid && (fill_set == 8'(set))) begin
          lru[set] <= !victim;
        end else if (hit_update && (compare_set == 8'(set))) begin
          lru[set] <= way_hit[0];
        end
        for (int way = 0; way < 2; way++) begin
          if (invalidate[entry_stream[way][set]]) begin
            entry_valid[way][set] <= 1'b0;
          end else if (fill_valid && (fill_set == 8'(set)) && (victim == 1'(way))) begin
            entry_valid[way][set] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 2; way++) begin
        if (fill_valid && (fill_set == 8'(set)) && (victim == 1'(way))) begin
          entry_stream[way][set] <= fill_stream;
          entry_prefetched[way][set] <= fill_prefetched;
        end else if (hit_update && (compare_set == 8'(set)) && way_hit[way]) begin
          entry_prefetched[way][set] <= 1'b0;
        end
      end
    end
  end

  // MISS HANDLER
  zcp_miss_handler #(
    .NUM_LANES (NL),
    .LANE_W    (LANE_W)
  ) u_miss_handler (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_c_n          (rst_c_n),
    .cfg_stride       (cfg_stride),
    .cfg_pt_base      (cfg_pt_base),
    .invalidate       (invalidate),
    .miss_valid       (miss_valid),
    .miss_probe       (miss_probe),
    .miss_lane        (miss_lane),
    .miss_stream      (miss_stream),
    .miss_vpn         (miss_vpn),
    .used_valid       (used_valid),
    .used_stream      (used_stream),
    .used_vpn         (used_vpn),
    .replay           (replay_set),
    .entry_free       (entry_free),
    .probe_valid      (probe_valid),
    .probe_ready      (probe_ready),
    .probe_stream     (probe_stream),
    .probe_vpn        (probe_vpn),
    .fill_valid       (fill_valid),
    .fill_stream      (fill_stream),
    .fill_vpn         (fill_vpn),
    .fill_ppn         (fill_ppn),
    .fill_prefetched  (fill_prefetched),
    .answer_valid     (answer_valid),
    .answer_ready     (answer_ready),
    .answer_lane      (answer_lane),
    .answer_fault     (answer_fault),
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

  // HIT LATENCY CHECK
  // A lane that was granted at once and hit must see its answer within
  // HIT_LIMIT clk_h cycles of the edge that raised its request. The answer is
  // seen one edge after it is registered.
`ifndef SYNTHESIS
  localparam int HIT_LIMIT = 5;         // clk_h cycles from request to answer
  logic [7:0]    request_age [NL];
  logic [NL-1:0] contended;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contended <= '0;
      for (int lane = 0; lane < NL; lane++) begin
        request_age[lane] <= 8'd0;
      end
    end else begin
      for (int lane = 0; lane < NL; lane++) begin
        if (open[lane] || xl_req_valid[lane]) begin
          request_age[lane] <= request_age[lane] + 8'd1;
        end else begin
          request_age[lane] <= 8'd0;
          contended[lane] <= 1'b0;
        end
        if ((xl_req_valid[lane] && !open[lane] && !xl_req_ready[lane]) || replay[lane]) begin
          contended[lane] <= 1'b1;
        end
        if (answered[lane] && !(xl_req_valid[lane] && !open[lane])) begin
          request_age[lane] <= 8'd0;
          contended[lane] <= 1'b0;
        end
      end
      if (lane_answer && hit && !compare_range && !contended[compare_lane]) begin
        assert (request_age[compare_lane] + 8'd2 <= 8'(HIT_LIMIT));
      end
    end
  end
`endif

endmodule
