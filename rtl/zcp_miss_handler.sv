// Page-table reads, merging and prefetch for the translation cache.
module zcp_miss_handler #(
  parameter int NUM_LANES = 4,
  parameter int LANE_W = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_c_n,
  input  logic [47:0]          cfg_stride,
  input  logic [121:0]         cfg_pt_base,
  input  logic [1:0]           invalidate,

  // MISSES AND FIRST USE OF PREFETCHED PAGES
  input  logic                 miss_valid,
  input  logic                 miss_probe,
  input  logic [LANE_W-1:0]    miss_lane,
  input  logic                 miss_stream,
  input  logic [18:0]          miss_vpn,
  input  logic                 used_valid,
  input  logic                 used_stream,
  input  logic [18:0]          used_vpn,
  output logic [NUM_LANES-1:0] replay,
  output logic                 entry_free,

  // PROBES INTO THE LOOKUP
  output logic                 probe_valid,
  input  logic                 probe_ready,
  output logic                 probe_stream,
  output logic [18:0]          probe_vpn,

  // FILLS AND ANSWERS
  output logic                 fill_valid,
  output logic                 fill_stream,
  output logic [18:0]          fill_vpn,
  output logic [51:0]          fill_ppn,
  output logic                 fill_prefetched,
  output logic                 answer_valid,
  input  logic                 answer_ready,
  output logic [LANE_W-1:0]    answer_lane,
  output logic                 answer_fault,

  // READ MASTER
  output logic                 m_axi_rd_arvalid,
  input  logic                 m_axi_rd_arready,
  output logic [2:0]           m_axi_rd_arid,
  output logic [63:0]          m_axi_rd_araddr,
  output logic [7:0]           m_axi_rd_arlen,
  output logic [2:0]           m_axi_rd_arsize,
  output logic [1:0]           m_axi_rd_arburst,
  input  logic                 m_axi_rd_rvalid,
  output logic                 m_axi_rd_rready,
  input  logic [2:0]           m_axi_rd_rid,
  input  logic [63:0]          m_axi_rd_rdata,
  input  logic [1:0]           m_axi_rd_rresp,
  input  logic                 m_axi_rd_rlast
);

  localparam int NL = NUM_LANES;
  localparam int ENTRIES = 8;           // one per AXI ID
  localparam int PROBE_DEPTH = 4;
  localparam int PROBE_W = $clog2(PROBE_DEPTH);

  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // ENTRIES
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_pending;    // AR not yet loaded
  logic [ENTRIES-1:0] entry_cancel;     // invalidated while in flight
  logic [ENTRIES-1:0] entry_prefetch;
  logic [ENTRIES-1:0] entry_used;
  logic [ENTRIES-1:0] entry_stream;
  logic [18:0]        entry_vpn [ENTRIES];
  logic [NL-1:0]      entry_waiters [ENTRIES];

  // MISS LOOKUP
  logic [ENTRIES-1:0] match;
  logic               match_any;
  logic [2:0]         match_id;
  logic               free_any;
  logic [2:0]         free_id;

  always_comb begin
    match_any = 1'b0;
    match_id = 3'd0;
    free_any = 1'b0;
    free_id = 3'd0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      match[k] = entry_valid[k] && !entry_cancel[k] && (entry_stream[k] == miss_stream)
                 && (entry_vpn[k] == miss_vpn);
      if (match[k]) begin
        match_any = 1'b1;
        match_id = 3'(k);
      end
      if (!entry_valid[k]) begin
        free_any = 1'b1;
        free_id = 3'(k);
      end
    end
  end

  // Registered to keep the lane ports short. A replay that still finds no
  // room is replayed again. The clear is synchronous, because clk logic reads
  // this through xl_req_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free <= 1'b0;
    end else begin
      entry_free <= free_any;
    end
  end

  logic miss_lane_op;
  logic merge;
  logic allocate;
  logic no_room;

  assign miss_lane_op = miss_valid && !miss_probe;
  assign merge = miss_lane_op && match_any;
  assign allocate = miss_valid && rst_c_n && !match_any && free_any;
  assign no_room = miss_valid && !match_any && !free_any;

  logic [NL-1:0] room_replay;
  logic [NL-1:0] cancel_replay;

  always_comb begin
    room_replay = '0;
    if (miss_lane_op && no_room) begin
      room_replay[miss_lane] = 1'b1;
    end
  end

  assign replay = room_replay | cancel_replay;

  // PROBE CANDIDATES
  // A demand miss probes the next page and, for strides of 4 KB or more, the
  // page one stride on. The first use of a prefetched page probes the same
  // two pages from it. A probe that found no free entry is queued again.
  logic [11:0] stride_pages;
  logic [11:0] stride_pages_0;
  logic [11:0] stride_pages_1;
  logic [23:0] unused_stride;
  logic [19:0] used_next;
  logic [19:0] miss_next;
  logic        far_stream;
  logic [18:0] far_vpn;
  logic [19:0] far_page;
  logic        probe_push [3];
  logic        probe_push_stream [3];
  logic [18:0] probe_push_vpn [3];

  // Page strides are kept in clk_h registers to take the clk domain crossing
  // off the adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stride_pages_0 <= 12'd0;
      stride_pages_1 <= 12'd0;
    end else begin
      stride_pages_0 <= cfg_stride[23:12];
      stride_pages_1 <= cfg_stride[47:36];
    end
  end

  // A first use and a miss never come in the same cycle, so they share the
  // stride candidate.
  assign far_stream = used_valid ? used_stream : miss_stream;
  assign far_vpn = used_valid ? used_vpn : miss_vpn;
  assign stride_pages = far_stream ? stride_pages_1 : stride_pages_0;
  assign unused_stride = {cfg_stride[35:24], cfg_stride[11:0]};
  assign used_next = {1'b0, used_vpn} + 20'd1;
  assign miss_next = {1'b0, miss_vpn} + 20'd1;
  assign far_page = {1'b0, far_vpn} + {8'd0, stride_pages};

  always_comb begin
    probe_push[0] = used_valid && !used_next[19];
    probe_push_stream[0] = used_stream;
    probe_push_vpn[0] = used_next[18:0];
    probe_push[1] = (miss_lane_op && !no_room && !miss_next[19]) || (miss_valid && miss_probe && no_room);
    probe_push_stream[1] = miss_stream;
    probe_push_vpn[1] = miss_probe ? miss_vpn : miss_next[18:0];
    probe_push[2] = ((miss_lane_op && !no_room) || used_valid) && (stride_pages > 12'd1) && !far_page[19];
    probe_push_stream[2] = far_stream;
    probe_push_vpn[2] = far_page[18:0];
  end

  // Candidates are registered before they are queued, to keep the page
  // adders and the queue pointers in separate cycles.
  logic        candidate [3];
  logic        candidate_stream [3];
  logic [18:0] candidate_vpn [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        candidate[p] <= 1'b0;
        candidate_stream[p] <= 1'b0;
        candidate_vpn[p] <= 19'd0;
      end
    end else begin
      for (int p = 0; p < 3; p++) begin
        candidate[p] <= probe_push[p] && rst_c_n;
        candidate_stream[p] <= probe_push_stream[p];
        candidate_vpn[p] <= probe_push_vpn[p];
      end
    end
  end

  // PROBE QUEUE
  // Probes are hints, so those that find the queue full are dropped. A reset
  // of the clk domain empties the queue, because its pages were judged
  // against a PT_LENGTH that the reset clears.
  logic              queue_stream [PROBE_DEPTH];
  logic [18:0]       queue_vpn [PROBE_DEPTH];
  logic [PROBE_W:0]  queue_write;
  logic [PROBE_W:0]  queue_read;
  logic [PROBE_W:0]  queue_count;
  logic              queue_pop;

  assign queue_count = queue_write - queue_read;
  assign probe_valid = (queue_count != '0) && free_any;
  assign probe_stream = queue_stream[queue_read[PROBE_W-1:0]];
  assign probe_vpn = queue_vpn[queue_read[PROBE_W-1:0]];
  assign queue_pop = probe_valid && probe_ready;

  logic [PROBE_W:0] push_ptr [4];
  logic             push_fit [3];

  always_comb begin
    push_ptr[0] = queue_write;
    for (int p = 0; p < 3; p++) begin
      push_fit[p] = candidate[p] && ((push_ptr[p] - queue_read) < (PROBE_W + 1)'(PROBE_DEPTH));
      push_ptr[p + 1] = push_ptr[p] + (PROBE_W + 1)'(push_fit[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else if (!rst_c_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_write <= push_ptr[3];
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (push_fit[p]) begin
        queue_stream[push_ptr[p][PROBE_W-1:0]] <= candidate_stream[p];
        queue_vpn[push_ptr[p][PROBE_W-1:0]] <= candidate_vpn[p];
      end
    end
  end

  // AR CHANNEL
  // The entry address takes three stages: the entry is picked, the low 20
  // bits of the base (copied into clk_h registers) are summed with the page,
  // and the carry goes into bits 39:20 and 60:40 of the base as two short
  // increments, the upper one gated by an all-ones flag of the middle bits.
  // A reset of the clk domain clears PT_BASE in the clk_h cycle in which
  // rst_c_n falls. No sum is formed while rst_c_n is low, and reads not yet
  // summed are dropped with their entries. A read already summed still
  // leaves, because its address and its range check both predate the reset.
  logic        pick_valid;
  logic [2:0]  pick_id;
  logic        entry_load;
  logic        sum_load;
  logic        ar_send;
  logic [19:0] base_low_0;
  logic [19:0] base_low_1;

  always_comb begin
    pick_valid = 1'b0;
    pick_id = 3'd0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (entry_valid[k] && entry_pending[k]) begin
        pick_valid = 1'b1;
        pick_id = 3'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_low_0 <= 20'd0;
      base_low_1 <= 20'd0;
    end else begin
      base_low_0 <= cfg_pt_base[19:0];
      base_low_1 <= cfg_pt_base[80:61];
    end
  end

  // Picked entry
  logic        ar_entry_valid;
  logic [2:0]  ar_entry_id;
  logic        ar_entry_stream;
  logic [18:0] ar_entry_vpn;

  // Low sum
  logic        ar_sum_valid;
  logic [2:0]  ar_sum_id;
  logic [20:0] ar_sum_low;
  logic [19:0] ar_sum_middle;
  logic        ar_sum_ones;
  logic [20:0] ar_sum_high;
  logic [19:0] entry_middle;
  logic [20:0] entry_high;

  assign ar_send = ar_sum_valid && (!m_axi_rd_arvalid || m_axi_rd_arready);
  assign sum_load = ar_entry_valid && rst_c_n && (!ar_sum_valid || ar_send);
  assign entry_load = pick_valid && (!ar_entry_valid || sum_load);
  assign entry_middle = ar_entry_stream ? cfg_pt_base[100:81] : cfg_pt_base[39:20];
  assign entry_high = ar_entry_stream ? cfg_pt_base[121:101] : cfg_pt_base[60:40];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_entry_valid <= 1'b0;
      ar_entry_id <= 3'd0;
      ar_entry_stream <= 1'b0;
      ar_entry_vpn <= 19'd0;
    end else if (!rst_c_n) begin
      ar_entry_valid <= 1'b0;
    end else if (entry_load) begin
      ar_entry_valid <= 1'b1;
      ar_entry_id <= pick_id;
      ar_entry_stream <= entry_stream[pick_id];
      ar_entry_vpn <= entry_vpn[pick_id];
    end else if (sum_load) begin
      ar_entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_sum_valid <= 1'b0;
      ar_sum_id <= 3'd0;
      ar_sum_low <= 21'd0;
      ar_sum_middle <= 20'd0;
      ar_sum_ones <= 1'b0;
      ar_sum_high <= 21'd0;
    end else if (sum_load) begin
      ar_sum_valid <= 1'b1;
      ar_sum_id <= ar_entry_id;
      ar_sum_low <= {1'b0, ar_entry_stream ? base_low_1 : base_low_0} + {2'd0, ar_entry_vpn};
      ar_sum_middle <= entry_middle;
      ar_sum_ones <= &entry_middle;
      ar_sum_high <= entry_high;
    end else if (ar_send) begin
      ar_sum_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rd_arvalid <= 1'b0;
      m_axi_rd_arid <= 3'd0;
    end else if (ar_send) begin
      m_axi_rd_arvalid <= 1'b1;
      m_axi_rd_arid <= ar_sum_id;
    end else if (m_axi_rd_arready) begin
      m_axi_rd_arvalid <= 1'b0;
    end
  end

  // Cleared synchronously, because its clear reaches clk flops through the
  // scan chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rd_araddr <= 64'd0;
    end else if (ar_send) begin
      m_axi_rd_araddr[63:43] <= ar_sum_high + 21'(ar_sum_low[20] && ar_sum_ones);
      m_axi_rd_araddr[42:23] <= ar_sum_middle + 20'(ar_sum_low[20]);
      m_axi_rd_araddr[22:0] <= {ar_sum_low[19:0], 3'd0};
    end
  end

  assign m_axi_rd_arlen = 8'd0;
  assign m_axi_rd_arsize = 3'd3;
  assign m_axi_rd_arburst = 2'b01;

  // R CAPTURE
  // One read is worked at a time. Its entry stays matchable for a cycle
  // after the install, so that a lookup that read the set just before the
  // install merges here instead of reading the page again.
  logic        read_valid;
  logic        read_first;
  logic [2:0]  read_id;
  logic [51:0] read_ppn;
  logic        read_ok;
  logic        read_install;
  logic        read_stream;
  logic [18:0] read_vpn;
  logic        read_take;
  logic        unused_r;

  assign m_axi_rd_rready = running && !read_valid;
  assign read_take = m_axi_rd_rvalid && m_axi_rd_rready;
  assign unused_r = m_axi_rd_rlast ^ (^m_axi_rd_rdata[11:1]);

  // WAITER ANSWERS
  logic [NL-1:0]     waiters_now;
  logic [NL-1:0]     waiters_left;
  logic [LANE_W-1:0] first_waiter;
  logic              answer_take;
  logic              read_done;
  logic              merge_here;

  assign waiters_now = entry_waiters[read_id];

  always_comb begin
    first_waiter = '0;
    for (int lane = NL - 1; lane >= 0; lane--) begin
      if (waiters_now[lane]) begin
        first_waiter = LANE_W'(lane);
      end
    end
  end

  assign answer_valid = read_valid && !entry_cancel[read_id] && rst_c_n && (waiters_now != '0);
  assign answer_lane = first_waiter;
  assign answer_fault = !read_ok;
  assign answer_take = answer_valid && answer_ready;

  always_comb begin
    waiters_left = waiters_now;
    if (answer_take) begin
      waiters_left[first_waiter] = 1'b0;
    end
    if (entry_cancel[read_id]) begin
      waiters_left = '0;
    end
  end

  assign merge_here = merge && (match_id == read_id);
  assign read_done = read_valid && !read_first && (waiters_left == '0) && !merge_here;

  // Waiters of a cancelled read look up again under the new table.
  assign cancel_replay = (read_valid && entry_cancel[read_id] && rst_c_n) ? waiters_now : '0;

  // These make the fill that stalls the lookup, and clk logic reads that
  // stall through xl_req_ready. Their clear is synchronous for that reason.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_install <= 1'b0;
      read_vpn <= 19'd0;
    end else if (read_take) begin
      read_valid <= 1'b1;
      read_first <= 1'b1;
      read_install <= (m_axi_rd_rresp == 2'b00) && m_axi_rd_rdata[0] && !entry_cancel[m_axi_rd_rid]
                      && !invalidate[entry_stream[m_axi_rd_rid]];
      read_vpn <= entry_vpn[m_axi_rd_rid];
    end else begin
      read_first <= 1'b0;
      if (read_done) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_id <= 3'd0;
      read_ppn <= 52'd0;
      read_ok <= 1'b0;
      read_stream <= 1'b0;
    end else if (read_take) begin
      read_id <= m_axi_rd_rid;
      read_ppn <= m_axi_rd_rdata[63:12];
      read_ok <= (m_axi_rd_rresp == 2'b00) && m_axi_rd_rdata[0];
      read_stream <= entry_stream[m_axi_rd_rid];
    end
  end

  // FILL
  // An invalidation in the install cycle itself is handled by the cache,
  // where it wins over the fill.
  assign fill_valid = read_valid && read_first && read_install;
  assign fill_stream = read_stream;
  assign fill_vpn = read_vpn;
  assign fill_ppn = read_ppn;
  assign fill_prefetched = entry_prefetch[read_id] && !entry_used[read_id] && (waiters_now == '0);

  // ENTRY UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_pending <= '0;
      entry_cancel <= '0;
      entry_prefetch <= '0;
      entry_used <= '0;
      entry_stream <= '0;
      for (int k = 0; k < ENTRIES; k++) begin
        entry_vpn[k] <= 19'd0;
        entry_waiters[k] <= '0;
      end
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (read_done && (read_id == 3'(k))) begin
          entry_valid[k] <= 1'b0;
        end
        if (entry_load && (pick_id == 3'(k))) begin
          entry_pending[k] <= 1'b0;
        end
        if (read_valid && (read_id == 3'(k))) begin
          entry_waiters[k] <= waiters_left;
        end
        if (merge && (match_id == 3'(k))) begin
          entry_waiters[k][miss_lane] <= 1'b1;
          entry_used[k] <= 1'b1;
        end
        if (entry_valid[k] && invalidate[entry_stream[k]]) begin
          entry_cancel[k] <= 1'b1;
        end
        if (allocate && (free_id == 3'(k))) begin
          entry_valid[k] <= 1'b1;
          entry_pending[k] <= 1'b1;
          entry_cancel[k] <= invalidate[miss_stream];
          entry_prefetch[k] <= miss_probe;
          entry_used[k] <= !miss_probe;
          entry_stream[k] <= miss_stream;
          entry_vpn[k] <= miss_vpn;
          entry_waiters[k] <= '0;
          if (!miss_probe) begin
            entry_waiters[k][miss_lane] <= 1'b1;
          end
        end
        if (!rst_c_n) begin
          entry_waiters[k] <= '0;
          if (entry_pending[k] || (ar_entry_valid && (ar_entry_id == 3'(k)))) begin
            entry_valid[k] <= 1'b0;
            entry_pending[k] <= 1'b0;
          end
        end
      end
    end
  end

  // READ CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && read_take) begin
      assert (entry_valid[m_axi_rd_rid] && !entry_pending[m_axi_rd_rid]);
    end
  end

endmodule
