`timescale 1ns / 1ps

module zcp_tb;

  // FILE LIMITS
  localparam int STIM_MAX = 65536;
  localparam int MEM_MAX = 32768;
  localparam int EVT_MAX = 2048;
  localparam int PT_MAX = 4096;
  localparam int BURST_MAX = 8192;
  localparam int CFG_WORDS = 64;

  // STIMULUS OPERATIONS
  localparam int OP_BEAT = 0;
  localparam int OP_IDLE = 1;
  localparam int OP_QUIET = 2;
  localparam int OP_RESET = 3;
  localparam int OP_WAIT_RESET = 4;
  localparam int OP_MARK = 5;
  localparam int OP_EVENT_STALL = 6;
  localparam int OP_PT_WRITE = 7;
  localparam int OP_B_ERROR = 8;
  localparam int OP_KNOB = 9;
  localparam int OP_CAPACITY = 10;
  localparam int OP_EVENT_FENCE = 11;

  // KNOBS
  localparam int KNOB_AW_READY = 0;
  localparam int KNOB_W_READY = 1;
  localparam int KNOB_B_DELAY = 2;
  localparam int KNOB_AR_READY = 3;
  localparam int KNOB_R_VALID = 4;
  localparam int KNOB_READ_LATENCY = 5;
  localparam int KNOB_READ_JITTER = 6;
  localparam int KNOB_EVENT_READY = 7;
  localparam int KNOB_INGRESS_GAP = 8;
  localparam int KNOB_READ_REORDER = 9;
  localparam int KNOB_WRITE_STALL = 10;   // clk_h cycles with AW and W ready low, counts down
  localparam int KNOB_COUNT = 11;

  // CASE FLAGS
  localparam int FLAG_DUPLICATE_READS = 1;
  localparam int FLAG_RATE_REQUIRED = 2;
  localparam int FLAG_EXACT_BURSTS = 4;
  localparam int FLAG_MISALIGNED_FIGURE = 8;
  localparam int FLAG_BURST_ORDER = 16;
  localparam int FLAG_TEST_MODE = 32;

  localparam int RESET_POR = 0;
  localparam int RESET_MAC = 1;
  localparam int RESET_PCIE = 2;
  localparam int RESET_MGMT = 3;

  localparam int NO_KEY = 8'hFF;
  localparam int NO_PREDECESSOR = 16'hFFFF;
  localparam logic [31:0] CONTEXT_BITS = 32'h0600_0000;
  localparam int FIRST_CLOCK_EDGE = 4;   // clk edge of the first clk_h and clk_q rise after por_n

  // Ports of a domain in reset are judged only after this many clk cycles,
  // because the assertion passes through the domain's synchronizer.
  localparam int RESET_GRACE_CYCLES = 16;
  localparam int FORCED_READY_CYCLES = 400;
  localparam int MISS_WAIT_CYCLES = 4000;
  localparam int TEST_MODE_CYCLES = 16;   // inside the first power-on reset

  // DUT PORTS
  logic         clk;
  logic         por_n;
  logic         mac_rst_n;
  logic         pcie_rst_n;
  logic         mgmt_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         clk_h_out;
  logic         clk_q_out;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [1:0]   s_axis_tuser;
  logic         m_axi_wr_awvalid;
  logic         m_axi_wr_awready;
  logic [63:0]  m_axi_wr_awaddr;
  logic [7:0]   m_axi_wr_awlen;
  logic [2:0]   m_axi_wr_awsize;
  logic [1:0]   m_axi_wr_awburst;
  logic         m_axi_wr_wvalid;
  logic         m_axi_wr_wready;
  logic [255:0] m_axi_wr_wdata;
  logic [31:0]  m_axi_wr_wstrb;
  logic         m_axi_wr_wlast;
  logic         m_axi_wr_bvalid;
  logic         m_axi_wr_bready;
  logic [1:0]   m_axi_wr_bresp;
  logic         m_axi_rd_arvalid;
  logic         m_axi_rd_arready;
  logic [2:0]   m_axi_rd_arid;
  logic [63:0]  m_axi_rd_araddr;
  logic [7:0]   m_axi_rd_arlen;
  logic [2:0]   m_axi_rd_arsize;
  logic [1:0]   m_axi_rd_arburst;
  logic         m_axi_rd_rvalid;
  logic         m_axi_rd_rready;
  logic [2:0]   m_axi_rd_rid;
  logic [63:0]  m_axi_rd_rdata;
  logic [1:0]   m_axi_rd_rresp;
  logic         m_axi_rd_rlast;
  logic         evt_valid;
  logic         evt_ready;
  logic [31:0]  evt_data;

  oswego_zcp dut (
    .clk              (clk),
    .por_n            (por_n),
    .mac_rst_n        (mac_rst_n),
    .pcie_rst_n       (pcie_rst_n),
    .mgmt_rst_n       (mgmt_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .clk_h_out        (clk_h_out),
    .clk_q_out        (clk_q_out),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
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
    .m_axi_wr_bresp   (m_axi_wr_bresp),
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
    .m_axi_rd_rlast   (m_axi_rd_rlast),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready),
    .evt_data         (evt_data)
  );

  // CASE FILES
  logic [63:0]  cfg_file   [0:CFG_WORDS-1];
  logic [159:0] stim_file  [0:STIM_MAX-1];
  logic [415:0] mem_file   [0:MEM_MAX-1];
  logic [191:0] evt_file   [0:EVT_MAX-1];
  logic [159:0] pt_file    [0:PT_MAX-1];
  logic [159:0] burst_file [0:BURST_MAX-1];

  string  test_name;
  real    period_ns;
  int     seed;
  int     stim_count;
  int     mem_count;
  int     evt_count;
  int     pt_count;
  int     burst_count;
  longint watchdog_cycles;
  int     end_quiet_cycles;
  int     case_flags;
  int     lossy_total;
  int     lossy_kept;
  int     region_count;
  longint region_low  [0:15];
  longint region_high [0:15];
  int     knob [0:KNOB_COUNT-1];

  // RUN STATE
  longint cycle;
  longint h_cycle;
  int     error_count;
  int     error_print_limit;
  bit     trace_events;
  bit     finished;
  bit     x_check_armed;

  // CLOCK
  initial begin
    period_ns = 8.928;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ERROR REPORTING
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    if (error_count == error_print_limit)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic string event_text(input logic [31:0] word);
    case (word[31:28])
      4'd1: return $sformatf("FRAME_START stream %0d context %0d block %04h", word[27], word[26:25], word[15:0]);
      4'd2: return $sformatf("FRAME_DONE stream %0d context %0d failed %0d incomplete %0d block %04h",
                             word[27], word[26:25], word[24], word[23], word[15:0]);
      4'd3: return $sformatf("RESEND stream %0d context %0d first %0d length %0d",
                             word[27], word[26:25], word[24:12], word[11:0]);
      4'd4: return $sformatf("DROP stream %0d context %0d reason %0d packet %0d",
                             word[27], word[26:25], word[24:21], word[12:0]);
      4'd7: return $sformatf("LOST count %0d", word[15:0]);
      default: return $sformatf("unknown event %08h", word);
    endcase
  endfunction

  // CAPACITY AND RESET FENCES
  // A capacity probe holds the write master stalled and counts the ingress
  // beats taken meanwhile. A fence retires the events and host pages of the
  // traffic before a PCIe reset once the reset is released.
  localparam int CAPACITY_SETTLED_CYCLES = 400;

  bit     capacity_active;
  longint capacity_expected;
  longint capacity_count;
  longint capacity_blocked;
  int     evt_fence;
  bit     fenced_pages [longint];

  initial begin
    capacity_active = 1'b0;
    evt_fence = 0;
  end

  function automatic void start_capacity(input logic [127:0] data);
    capacity_active = 1'b1;
    capacity_expected = longint'(data[63:32]);
    capacity_count = 0;
    capacity_blocked = 0;
    knob[KNOB_WRITE_STALL] = int'(data[31:0]);
  endfunction

  function automatic void step_capacity(input bit offered, input bit accepted);
    if (!capacity_active)
      return;
    if (accepted)
      capacity_count++;
    capacity_blocked = (offered && !accepted) ? capacity_blocked + 1 : 0;
  endfunction

  // Called on each clk_h edge, after the stall count has moved.
  function automatic void check_capacity();
    if (!capacity_active || knob[KNOB_WRITE_STALL] != 0)
      return;
    capacity_active = 1'b0;
    $display("NOTE %0t: %0d ingress beats taken with writes stalled, %0d expected", $realtime, capacity_count,
             capacity_expected);
    if (capacity_blocked < CAPACITY_SETTLED_CYCLES)
      fail($sformatf("ingress not held for %0d clk cycles at the end of the write stall", CAPACITY_SETTLED_CYCLES));
    else if (capacity_count != capacity_expected)
      fail($sformatf("%0d ingress beats taken with writes stalled, expected %0d", capacity_count,
                     capacity_expected));
  endfunction

  function automatic void set_fence(input logic [127:0] data);
    evt_fence = int'(data[15:0]);
    if (data[127:64] != '0)
      fenced_pages[longint'(data[127:76])] = 1'b1;
  endfunction

  function automatic void check_fenced_page(input logic [63:0] address);
    if (fenced_pages.exists(longint'(address[63:12])))
      fail($sformatf("burst at %016h writes the page of a packet cut by a PCIe reset after the release",
                     address));
  endfunction

  // HOST MEMORY AND ITS EXPECTATION
  logic [255:0] host_data    [longint];
  logic [31:0]  host_written [longint];
  bit           host_acked   [longint];
  int           mem_first    [longint];
  int           mem_layers   [longint];

  // REFERENCE BURSTS
  // Entries with one key are chained in the model's order and taken from the head.
  int           burst_head     [string];
  int           burst_tail     [string];
  int           burst_link     [0:BURST_MAX-1];
  int           burst_packet   [0:BURST_MAX-1];   // placed packet, numbered by the model
  int           burst_position [0:BURST_MAX-1];   // burst number inside its packet
  int           packet_next_burst [int];

  function automatic bit byte_allowed(input longint word, input int lane, input logic [7:0] value,
                                      output bit segment_start);
    int first;
    int layers;
    logic [415:0] entry;
    bit allowed;
    segment_start = 1'b0;
    allowed = 1'b0;
    if (!mem_first.exists(word))
      return 1'b0;
    first = mem_first[word];
    layers = mem_layers[word];
    for (int layer = 0; layer < layers; layer++) begin
      entry = mem_file[first + layer];
      if (entry[320 + lane])
        segment_start = 1'b1;
      if (entry[256 + lane] && entry[8 * lane +: 8] == value)
        allowed = 1'b1;
    end
    return allowed;
  endfunction

  // WRITE SLAVE
  typedef struct packed {
    logic [63:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
  } aw_beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } w_beat_t;

  typedef struct packed {
    longint      due;
    logic [1:0]  resp;
    logic [63:0] addr;
    logic [7:0]  len;
  } b_beat_t;

  aw_beat_t aw_queue [$];
  w_beat_t  w_queue  [$];
  b_beat_t  b_queue  [$];
  int       b_error_count [longint];
  longint   bursts_written;
  longint   bursts_unmatched;
  longint   bursts_ordered;

  // The bursts of one packet must leave in address order. A burst that is
  // never issued is left to the end-of-run check, so only a step back fails.
  function automatic void check_burst_order(input logic [63:0] address, input int entry);
    int packet;
    int due;
    packet = burst_packet[entry];
    due = packet_next_burst.exists(packet) ? packet_next_burst[packet] : 0;
    if (burst_position[entry] < due)
      fail($sformatf("burst at %016h is burst %0d of its packet but follows burst %0d", address,
                     burst_position[entry], due - 1));
    else
      packet_next_burst[packet] = burst_position[entry] + 1;
    bursts_ordered++;
  endfunction

  function automatic void check_burst(input aw_beat_t aw, input w_beat_t beats [$]);
    longint word;
    longint byte_address;
    longint previous;
    bit first_byte;
    bit segment_start;
    logic [7:0] value;
    string key;
    int last_index;
    int entry;

    // PROTOCOL
    if (aw.addr[4:0] != 5'd0)
      fail($sformatf("awaddr %016h is not a multiple of 32", aw.addr));
    if (aw.size != 3'd5)
      fail($sformatf("awsize %0d at %016h, expected 5", aw.size, aw.addr));
    if (aw.burst != 2'd1)
      fail($sformatf("awburst %0d at %016h, expected INCR", aw.burst, aw.addr));
    if (aw.len > 8'd15)
      fail($sformatf("awlen %0d at %016h exceeds 15", aw.len, aw.addr));
    if ({52'd0, aw.addr[11:0]} + 64'd32 * (aw.len + 1) > 64'd4096)
      fail($sformatf("burst at %016h with awlen %0d crosses a 4 KB boundary", aw.addr, aw.len));
    last_index = beats.size() - 1;
    for (int beat = 0; beat <= last_index; beat++)
      if (beats[beat].last != (beat == last_index))
        fail($sformatf("wlast %0d on beat %0d of the burst at %016h with awlen %0d",
                       beats[beat].last, beat, aw.addr, aw.len));

    check_fenced_page(aw.addr);

    // BYTES
    first_byte = 1'b1;
    previous = 0;
    for (int beat = 0; beat <= last_index; beat++) begin
      word = longint'(aw.addr >> 5) + beat;
      if (!host_data.exists(word)) begin
        host_data[word] = '0;
        host_written[word] = '0;
      end
      for (int lane = 0; lane < 32; lane++) begin
        if (!beats[beat].strb[lane])
          continue;
        byte_address = word * 32 + lane;
        value = beats[beat].data[8 * lane +: 8];
        if (!byte_allowed(word, lane, value, segment_start))
          fail($sformatf("write of %02h to %016h: the byte is outside the packet's data or has the wrong value",
                         value, byte_address));
        if (!first_byte && byte_address != previous + 1)
          fail($sformatf("burst at %016h: strobes not contiguous at %016h", aw.addr, byte_address));
        if (!first_byte && segment_start)
          fail($sformatf("burst at %016h crosses a line end, the image end or a packet start at %016h",
                         aw.addr, byte_address));
        host_data[word][8 * lane +: 8] = value;
        host_written[word][lane] = 1'b1;
        previous = byte_address;
        first_byte = 1'b0;
      end
    end
    if (first_byte)
      fail($sformatf("burst at %016h carries no strobe", aw.addr));

    // REFERENCE BURSTS
    if (case_flags & (FLAG_EXACT_BURSTS | FLAG_BURST_ORDER)) begin
      key = $sformatf("%016h_%02h_%08h_%08h", aw.addr, aw.len, beats[0].strb, beats[last_index].strb);
      if (burst_head.exists(key) && burst_head[key] >= 0) begin
        entry = burst_head[key];
        burst_head[key] = burst_link[entry];
        check_burst_order(aw.addr, entry);
      end else if (case_flags & FLAG_EXACT_BURSTS) begin
        bursts_unmatched++;
        fail($sformatf("burst %s is not one of the reference bursts", key));
      end
    end
    bursts_written++;
  endfunction

  function automatic logic [1:0] burst_response(input aw_beat_t aw);
    longint page;
    page = longint'(aw.addr >> 12);
    if (b_error_count.exists(page) && b_error_count[page] > 0) begin
      b_error_count[page]--;
      $display("NOTE %0t: SLVERR on the write burst at %016h", $realtime, aw.addr);
      return 2'b10;
    end
    return 2'b00;
  endfunction

  function automatic void write_slave_collect();
    aw_beat_t aw;
    w_beat_t beats [$];
    int needed;
    b_beat_t response;
    while (aw_queue.size() > 0) begin
      aw = aw_queue[0];
      needed = aw.len + 1;
      if (w_queue.size() < needed)
        break;
      beats = {};
      for (int beat = 0; beat < needed; beat++)
        beats.push_back(w_queue.pop_front());
      void'(aw_queue.pop_front());
      check_burst(aw, beats);
      response.due = h_cycle + 1 + $urandom_range(knob[KNOB_B_DELAY], 0);
      response.resp = burst_response(aw);
      response.addr = aw.addr;
      response.len = aw.len;
      b_queue.push_back(response);
    end
  endfunction

  // READ SLAVE
  typedef struct packed {
    longint      due;
    logic [2:0]  id;
    logic [63:0] addr;
    logic [63:0] data;
    logic [1:0]  resp;
  } read_t;

  logic [63:0] pt_memory [longint];
  int          pt_errors [longint];
  int          pt_delay  [longint];
  read_t       reads     [$];
  bit          id_busy   [0:7];
  int          r_pending_index;
  longint      reads_issued;

  function automatic bit in_table_region(input logic [63:0] address);
    for (int region = 0; region < region_count; region++)
      if (address >= region_low[region] && address < region_high[region])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void accept_read(input logic [2:0] id, input logic [63:0] address, input logic [7:0] len,
                                      input logic [2:0] size, input logic [1:0] burst);
    read_t read;
    longint key;
    key = longint'(address);
    if (len != 8'd0 || size != 3'd3 || burst != 2'd1)
      fail($sformatf("page-table read at %016h has arlen %0d arsize %0d arburst %0d", address, len, size, burst));
    if (address[2:0] != 3'd0)
      fail($sformatf("page-table read at %016h is not 8-byte aligned", address));
    if (id_busy[id])
      fail($sformatf("arid %0d reused while its read is outstanding", id));
    if (!in_table_region(address))
      fail($sformatf("page-table read at %016h lies outside every configured table", address));
    if (!(case_flags & FLAG_DUPLICATE_READS))
      foreach (reads[index])
        if (reads[index].addr == address)
          fail($sformatf("second read of %016h while the first is in flight", address));
    check_table_read(address);
    id_busy[id] = 1'b1;
    read.id = id;
    read.addr = address;
    read.data = pt_memory.exists(key) ? pt_memory[key] : 64'd0;
    read.resp = 2'b00;
    if (pt_errors.exists(key) && pt_errors[key] > 0) begin
      pt_errors[key]--;
      read.resp = 2'b10;
      $display("NOTE %0t: SLVERR on the page-table read at %016h", $realtime, address);
    end
    read.due = h_cycle + knob[KNOB_READ_LATENCY] + $urandom_range(knob[KNOB_READ_JITTER], 0)
               + (pt_delay.exists(key) ? pt_delay[key] : 0);
    reads.push_back(read);
    reads_issued++;
  endfunction

  function automatic int pick_read();
    int chosen;
    int candidates [$];
    chosen = -1;
    foreach (reads[index])
      if (reads[index].due <= h_cycle)
        candidates.push_back(index);
    if (candidates.size() == 0)
      return -1;
    if (knob[KNOB_READ_REORDER] != 0)
      return candidates[$urandom_range(candidates.size() - 1, 0)];
    chosen = candidates[0];
    foreach (candidates[index])
      if (reads[candidates[index]].due < reads[chosen].due)
        chosen = candidates[index];
    return chosen;
  endfunction

  // PREDICTED PAGE-TABLE READS
  // A read takes the first line of its address that still needs one, else the
  // first with room, so that an optional read does not take the place of a
  // later certain read of the same entry. A read that comes too early is
  // counted once it has failed, to keep one error from failing its followers.
  localparam int TABLE_READ_MAX = 4096;

  logic [95:0] table_read_file [0:TABLE_READ_MAX-1];
  int          table_read_count;
  int          table_read_hits [0:TABLE_READ_MAX-1];
  longint      table_reads_matched;

  function automatic bit table_read_released(input int index);
    int after;
    after = int'(table_read_file[index][79:64]);
    return after == NO_PREDECESSOR || table_read_file[after][87:80] == 8'd0 || table_read_hits[after] > 0;
  endfunction

  function automatic void check_table_read(input logic [63:0] address);
    int matched;
    int held;
    int limit;
    matched = -1;
    held = -1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < table_read_count; index++) begin
        limit = pass == 0 ? int'(table_read_file[index][87:80]) : int'(table_read_file[index][95:88]);
        if (table_read_file[index][63:0] != address || table_read_hits[index] >= limit)
          continue;
        if (!table_read_released(index)) begin
          if (held < 0)
            held = index;
          continue;
        end
        matched = index;
        break;
      end
      if (matched >= 0)
        break;
    end
    if (matched >= 0) begin
      table_read_hits[matched]++;
      table_reads_matched++;
    end else if (held >= 0) begin
      fail($sformatf("page-table read at %016h comes before the read at %016h that leads to it", address,
                     table_read_file[int'(table_read_file[held][79:64])][63:0]));
      table_read_hits[held]++;
    end else begin
      fail($sformatf("page-table read at %016h is not one of the predicted reads", address));
    end
  endfunction

  function automatic void check_table_reads_done();
    int missing;
    int optional;
    missing = 0;
    optional = 0;
    for (int index = 0; index < table_read_count; index++) begin
      if (table_read_file[index][87:80] == 8'd0)
        optional++;
      if (table_read_hits[index] < int'(table_read_file[index][87:80])) begin
        missing++;
        if (missing <= 8)
          fail($sformatf("predicted page-table read at %016h (line %0d) was never issued",
                         table_read_file[index][63:0], index));
      end
    end
    if (missing > 8)
      fail($sformatf("%0d predicted page-table reads were never issued in all", missing));
    $display("NOTE %0d page-table reads matched %0d predicted, %0d of them optional", table_reads_matched,
             table_read_count, optional);
  endfunction

  // EVENT CHECKER
  logic [31:0] evt_word  [0:EVT_MAX-1];
  logic [31:0] evt_mask  [0:EVT_MAX-1];
  int          evt_key   [0:EVT_MAX-1];
  int          evt_min   [0:EVT_MAX-1];
  int          evt_max   [0:EVT_MAX-1];
  int          evt_pred  [0:EVT_MAX-1];
  bit          evt_lossy [0:EVT_MAX-1];
  bit          evt_ranged [0:EVT_MAX-1];   // packet-ID field from evt_low up to the word's own
  logic [12:0] evt_low   [0:EVT_MAX-1];
  longint      evt_check [0:EVT_MAX-1];
  int          evt_hits  [0:EVT_MAX-1];
  int          key_context [0:255];
  int          live_key [0:1][0:3];
  int          lossy_hits;
  int          lost_sum;
  longint      events_received;

  function automatic void forget_live_contexts();
    for (int stream = 0; stream < 2; stream++)
      for (int number = 0; number < 4; number++)
        live_key[stream][number] = -1;
  endfunction

  function automatic void receive_event(input logic [31:0] word);
    int matched;
    int key;
    int context_number;
    int stream;
    logic [31:0] compare_mask;
    bit context_checked;
    events_received++;
    if (trace_events)
      $display("EVENT %0t %08h %s", $realtime, word, event_text(word));
    matched = -1;
    context_number = word[26:25];
    stream = word[27];
    for (int index = 0; index < evt_count; index++) begin
      if (evt_hits[index] >= evt_max[index] || index < evt_fence)
        continue;
      key = evt_key[index];
      context_checked = (key != NO_KEY) && ((evt_mask[index] & CONTEXT_BITS) != 0);
      compare_mask = evt_mask[index];
      if (key != NO_KEY)
        compare_mask = compare_mask & ~CONTEXT_BITS;
      if ((word & compare_mask) != (evt_word[index] & compare_mask))
        continue;
      if (evt_ranged[index] && (word[12:0] < evt_low[index] || word[12:0] > evt_word[index][12:0]))
        continue;
      if (evt_pred[index] != NO_PREDECESSOR && evt_min[evt_pred[index]] > 0 && evt_hits[evt_pred[index]] == 0)
        continue;
      if (context_checked && key_context[key] >= 0 && key_context[key] != context_number)
        continue;
      matched = index;
      break;
    end
    if (matched < 0) begin
      fail($sformatf("unexpected event %08h: %s", word, event_text(word)));
      return;
    end
    evt_hits[matched]++;
    key = evt_key[matched];
    if (key != NO_KEY && ((evt_mask[matched] & CONTEXT_BITS) != 0) && key_context[key] < 0)
      key_context[key] = context_number;
    if (word[31:28] == 4'd1) begin
      if (live_key[stream][context_number] >= 0 && live_key[stream][context_number] != key)
        fail($sformatf("%s binds a context that is still live", event_text(word)));
      live_key[stream][context_number] = key;
    end
    if (word[31:28] == 4'd2) begin
      live_key[stream][context_number] = -1;
      if (evt_check[matched] != 0 && !host_acked.exists(evt_check[matched] >> 5))
        fail($sformatf("%s came before the B response of its last write at %016h",
                       event_text(word), evt_check[matched]));
    end
    if (evt_lossy[matched])
      lossy_hits++;
    if (word[31:28] == 4'd7)
      lost_sum += word[15:0];
  endfunction

  // INGRESS DRIVER STATE
  int     stim_index;
  bit     beat_presented;
  longint wait_cycles;
  int     wait_kind;
  longint quiet_cycles;
  bit     window_active;
  bit     window_seen;
  longint window_cycles;
  longint window_offered;
  longint window_accepted;
  realtime window_start_ns;
  realtime window_end_ns;
  longint beats_accepted;

  localparam int WAIT_NONE = 0;
  localparam int WAIT_IDLE = 1;
  localparam int WAIT_QUIET = 2;
  localparam int WAIT_MISS = 3;
  localparam int WAIT_RESET_END = 4;

  // RESET STATE
  int     reset_kind;
  longint reset_remaining;
  longint reset_elapsed;
  bit     reset_active;
  longint reset_settle;
  longint forced_ready;
  bit     pending_reset;
  int     pending_kind;
  longint pending_duration;
  bit     ingress_reset_seen;
  bit     event_stalled;
  longint por_edges;
  longint first_h_edge;
  bit     phase_reported;

  // SNAPSHOTS AT THE RISING EDGE
  // DUT outputs are sampled at the root clock edge, before any register of the
  // divided domains can update at it.
  logic         snap_clk_h;
  logic         snap_clk_q;
  logic         snap_tready;
  logic         snap_awvalid;
  logic [63:0]  snap_awaddr;
  logic [7:0]   snap_awlen;
  logic [2:0]   snap_awsize;
  logic [1:0]   snap_awburst;
  logic         snap_wvalid;
  logic [255:0] snap_wdata;
  logic [31:0]  snap_wstrb;
  logic         snap_wlast;
  logic         snap_bready;
  logic         snap_arvalid;
  logic [2:0]   snap_arid;
  logic [63:0]  snap_araddr;
  logic [7:0]   snap_arlen;
  logic [2:0]   snap_arsize;
  logic [1:0]   snap_arburst;
  logic         snap_rready;
  logic         snap_evt_valid;
  logic [31:0]  snap_evt_data;

  always @(posedge clk) begin
    snap_clk_h = clk_h_out;
    snap_clk_q = clk_q_out;
    snap_tready = s_axis_tready;
    snap_awvalid = m_axi_wr_awvalid;
    snap_awaddr = m_axi_wr_awaddr;
    snap_awlen = m_axi_wr_awlen;
    snap_awsize = m_axi_wr_awsize;
    snap_awburst = m_axi_wr_awburst;
    snap_wvalid = m_axi_wr_wvalid;
    snap_wdata = m_axi_wr_wdata;
    snap_wstrb = m_axi_wr_wstrb;
    snap_wlast = m_axi_wr_wlast;
    snap_bready = m_axi_wr_bready;
    snap_arvalid = m_axi_rd_arvalid;
    snap_arid = m_axi_rd_arid;
    snap_araddr = m_axi_rd_araddr;
    snap_arlen = m_axi_rd_arlen;
    snap_arsize = m_axi_rd_arsize;
    snap_arburst = m_axi_rd_arburst;
    snap_rready = m_axi_rd_rready;
    snap_evt_valid = evt_valid;
    snap_evt_data = evt_data;
  end

  // SETUP
  initial begin
    string directory;
    logic [159:0] line;
    logic [191:0] event_line;
    longint word;

    $timeformat(-9, 1, " ns", 12);
    error_print_limit = 30;
    void'($value$plusargs("error_limit=%d", error_print_limit));
    trace_events = $test$plusargs("trace_events");
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    directory = {"tests/cases/", test_name, "/"};

    for (int index = 0; index < CFG_WORDS; index++)
      cfg_file[index] = '0;
    $readmemh({directory, "cfg.hex"}, cfg_file);
    stim_count = int'(cfg_file[0]);
    mem_count = int'(cfg_file[1]);
    evt_count = int'(cfg_file[2]);
    pt_count = int'(cfg_file[3]);
    burst_count = int'(cfg_file[4]);
    watchdog_cycles = longint'(cfg_file[5]);
    end_quiet_cycles = int'(cfg_file[6]);
    case_flags = int'(cfg_file[7]);
    lossy_total = int'(cfg_file[8]);
    lossy_kept = int'(cfg_file[9]);
    region_count = int'(cfg_file[10]);
    for (int index = 0; index < KNOB_COUNT; index++)
      knob[index] = int'(cfg_file[16 + index]);
    for (int index = 0; index < 16; index++) begin
      region_low[index] = longint'(cfg_file[32 + 2 * index]);
      region_high[index] = longint'(cfg_file[33 + 2 * index]);
    end
    if (stim_count == 0 || stim_count > STIM_MAX || mem_count > MEM_MAX || evt_count > EVT_MAX
        || pt_count > PT_MAX || burst_count > BURST_MAX) begin
      $display("BENCH FAIL: case %s is missing or too large", test_name);
      $fatal(1, "case files");
    end
    $readmemh({directory, "stim.hex"}, stim_file, 0, stim_count - 1);
    if (mem_count > 0)
      $readmemh({directory, "mem.hex"}, mem_file, 0, mem_count - 1);
    if (evt_count > 0)
      $readmemh({directory, "evt.hex"}, evt_file, 0, evt_count - 1);
    if (pt_count > 0)
      $readmemh({directory, "pt.hex"}, pt_file, 0, pt_count - 1);
    if (burst_count > 0)
      $readmemh({directory, "burst.hex"}, burst_file, 0, burst_count - 1);
    table_read_count = int'(cfg_file[11]);
    if (table_read_count > TABLE_READ_MAX) begin
      $display("BENCH FAIL: case %s predicts too many page-table reads", test_name);
      $fatal(1, "case files");
    end
    if (table_read_count > 0)
      $readmemh({directory, "ar.hex"}, table_read_file, 0, table_read_count - 1);
    for (int index = 0; index < table_read_count; index++)
      table_read_hits[index] = 0;
    table_reads_matched = 0;

    // EXPECTED MEMORY INDEX
    for (int index = 0; index < mem_count; index++) begin
      word = longint'(mem_file[index][415:352] >> 5);
      if (!mem_first.exists(word)) begin
        mem_first[word] = index;
        mem_layers[word] = 0;
      end
      mem_layers[word] = mem_layers[word] + 1;
    end

    // EXPECTED EVENTS
    for (int index = 0; index < evt_count; index++) begin
      event_line = evt_file[index];
      evt_word[index] = event_line[31:0];
      evt_mask[index] = event_line[63:32];
      evt_max[index] = int'(event_line[87:80]);
      evt_min[index] = int'(event_line[95:88]);
      evt_key[index] = int'(event_line[103:96]);
      evt_pred[index] = int'(event_line[119:104]);
      evt_lossy[index] = event_line[120];
      evt_ranged[index] = event_line[77];
      evt_low[index] = event_line[76:64];
      evt_check[index] = longint'(event_line[191:128]);
      evt_hits[index] = 0;
    end
    for (int index = 0; index < 256; index++)
      key_context[index] = -1;
    forget_live_contexts();

    // PAGE TABLES
    for (int index = 0; index < pt_count; index++) begin
      line = pt_file[index];
      word = longint'(line[127:64]);
      pt_memory[word] = line[63:0];
      if (line[159:152] != 0)
        pt_errors[word] = int'(line[159:152]);
      if (line[151:128] != 0)
        pt_delay[word] = int'(line[151:128]);
    end

    // REFERENCE BURSTS
    for (int index = 0; index < burst_count; index++) begin
      string key;
      line = burst_file[index];
      key = $sformatf("%016h_%02h_%08h_%08h", line[159:96], line[71:64], line[63:32], line[31:0]);
      burst_packet[index] = int'(line[95:80]);
      burst_position[index] = int'(line[79:72]);
      burst_link[index] = -1;
      if (burst_head.exists(key) && burst_head[key] >= 0)
        burst_link[burst_tail[key]] = index;
      else
        burst_head[key] = index;
      burst_tail[key] = index;
    end

    $display("NOTE case %s: %0d stimulus lines, %0d memory entries, %0d events, %0d table words",
             test_name, stim_count, mem_count, evt_count, pt_count);
  end

  // RUN STATE INITIAL VALUES
  initial begin
    por_n = 1'b0;
    mac_rst_n = 1'b0;
    pcie_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axi_wr_awready = 1'b0;
    m_axi_wr_wready = 1'b0;
    m_axi_wr_bvalid = 1'b0;
    m_axi_wr_bresp = 2'b00;
    m_axi_rd_arready = 1'b0;
    m_axi_rd_rvalid = 1'b0;
    m_axi_rd_rid = '0;
    m_axi_rd_rdata = '0;
    m_axi_rd_rresp = 2'b00;
    m_axi_rd_rlast = 1'b1;
    evt_ready = 1'b0;
    cycle = 0;
    h_cycle = 0;
    error_count = 0;
    finished = 1'b0;
    x_check_armed = 1'b0;
    stim_index = 0;
    beat_presented = 1'b0;
    wait_cycles = 0;
    wait_kind = WAIT_NONE;
    quiet_cycles = 0;
    window_active = 1'b0;
    window_seen = 1'b0;
    window_cycles = 0;
    window_offered = 0;
    window_accepted = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    beats_accepted = 0;
    reset_kind = RESET_POR;
    reset_remaining = 24;
    reset_elapsed = 0;
    reset_active = 1'b1;
    reset_settle = 0;
    forced_ready = FORCED_READY_CYCLES;
    pending_reset = 1'b0;
    pending_kind = 0;
    pending_duration = 0;
    ingress_reset_seen = 1'b0;
    event_stalled = 1'b0;
    por_edges = -1;
    first_h_edge = -1;
    phase_reported = 1'b0;
    r_pending_index = -1;
    reads_issued = 0;
    bursts_written = 0;
    bursts_unmatched = 0;
    bursts_ordered = 0;
    lossy_hits = 0;
    lost_sum = 0;
    events_received = 0;
    for (int id = 0; id < 8; id++)
      id_busy[id] = 1'b0;
  end

  // RESETS
  function automatic void drive_reset_pins();
    por_n = !(reset_active && reset_kind == RESET_POR);
    mac_rst_n = !(reset_active && reset_kind == RESET_MAC);
    pcie_rst_n = !(reset_active && reset_kind == RESET_PCIE);
    mgmt_rst_n = !(reset_active && reset_kind == RESET_MGMT);
  endfunction

  function automatic void flush_host_ports();
    aw_queue = {};
    w_queue = {};
    b_queue = {};
    reads = {};
    r_pending_index = -1;
    for (int id = 0; id < 8; id++)
      id_busy[id] = 1'b0;
    m_axi_wr_bvalid = 1'b0;
    m_axi_rd_rvalid = 1'b0;
  endfunction

  function automatic void start_reset(input int kind, input longint duration);
    string names [4];
    names = '{"por_n", "mac_rst_n", "pcie_rst_n", "mgmt_rst_n"};
    reset_kind = kind;
    reset_remaining = duration;
    reset_elapsed = 0;
    reset_active = 1'b1;
    $display("NOTE %0t: %s asserted for %0d clk cycles, %0d page-table reads outstanding",
             $realtime, names[kind], duration, reads.size());
    if (kind == RESET_POR || kind == RESET_PCIE)
      flush_host_ports();
    if (kind == RESET_POR)
      por_edges = -1;
    if (kind != RESET_MAC)
      forget_live_contexts();
    forced_ready = duration + FORCED_READY_CYCLES;
    drive_reset_pins();
  endfunction

  function automatic void step_reset();
    if (!reset_active)
      return;
    reset_elapsed++;
    if (reset_remaining > 0)
      reset_remaining--;
    if (reset_remaining == 0) begin
      reset_active = 1'b0;
      drive_reset_pins();

      // Transfers can still pass while the assertion crosses the synchronizer,
      // so the host forgets them again once the domain has been held in reset.
      if (reset_kind == RESET_POR || reset_kind == RESET_PCIE)
        flush_host_ports();
      if (reset_kind == RESET_POR)
        por_edges = 0;
      if (reset_kind == RESET_POR || reset_kind == RESET_MAC)
        ingress_reset_seen = 1'b1;
      $display("NOTE %0t: reset released", $realtime);
    end
  endfunction

  // The partner on a port shares the domain's reset pin, so it offers nothing
  // while the pin is low.
  function automatic bit partner_in_reset(input int domain);
    return reset_active && (reset_kind == RESET_POR || reset_kind == domain);
  endfunction

  function automatic bit domain_in_reset(input int domain);
    if (!reset_active || reset_elapsed < RESET_GRACE_CYCLES)
      return 1'b0;
    return reset_kind == RESET_POR || reset_kind == domain;
  endfunction

  // PORTS HELD IN RESET
  function automatic void check_ports_in_reset(input bit h_edge, input bit q_edge);
    if (domain_in_reset(RESET_MAC) && snap_tready)
      fail("s_axis_tready is high while the clk domain is in reset");
    if (domain_in_reset(RESET_PCIE) && h_edge
        && (snap_awvalid || snap_wvalid || snap_bready || snap_arvalid || snap_rready))
      fail("a write or read master signal is high while the clk_h domain is in reset");
    if (domain_in_reset(RESET_MGMT) && q_edge && snap_evt_valid)
      fail("evt_valid is high while the clk_q domain is in reset");
  endfunction

  // CLOCK PHASES
  // After por_n is released, clk_h and clk_q first rise together with clk edge
  // FIRST_CLOCK_EDGE, then clk_h rises every second clk edge and clk_q every
  // fourth. A wrong phase is reported once for each release.
  function automatic void check_clock_phase(input bit h_edge, input bit q_edge);
    bit expect_h;
    bit expect_q;
    if (por_edges < 0)
      return;
    por_edges++;
    if (por_edges == 1) begin
      first_h_edge = -1;
      phase_reported = 1'b0;
    end
    if (h_edge && first_h_edge < 0) begin
      first_h_edge = por_edges;
      if (first_h_edge != FIRST_CLOCK_EDGE || !q_edge) begin
        fail($sformatf("first clk_h_out rise at clk edge %0d after por_n release, clk_q_out rising with it: %0d, expected edge %0d for both",
                       first_h_edge, q_edge, FIRST_CLOCK_EDGE));
        phase_reported = 1'b1;
      end
    end
    if (first_h_edge < 0 || phase_reported)
      return;
    expect_h = (por_edges - first_h_edge) % 2 == 0;
    expect_q = (por_edges - first_h_edge) % 4 == 0;
    if (h_edge != expect_h || q_edge != expect_q) begin
      fail($sformatf("clk_h_out or clk_q_out rose out of phase at clk edge %0d after por_n release", por_edges));
      phase_reported = 1'b1;
    end
  endfunction

  // TEST MODE
  // Test mode bypasses the dividers, so both forwarded clocks must follow clk.
  // They are compared a quarter period after each clk edge.
  always @(clk) begin
    if (test_mode === 1'b1) begin
      #(period_ns / 4.0);
      if (clk_h_out !== clk || clk_q_out !== clk)
        fail($sformatf("clk_h_out %b and clk_q_out %b do not follow clk %b in test mode", clk_h_out, clk_q_out,
                       clk));
    end
  end

  // UNKNOWN OUTPUTS
  always @(posedge clk) begin
    if (x_check_armed) begin
      if ($isunknown({s_axis_tready, m_axi_wr_awvalid, m_axi_wr_wvalid, m_axi_wr_bready, m_axi_rd_arvalid,
                      m_axi_rd_rready, evt_valid, clk_h_out, clk_q_out}))
        fail("a valid, ready or clock output is unknown");
      if (m_axi_wr_awvalid === 1'b1 && $isunknown({m_axi_wr_awaddr, m_axi_wr_awlen, m_axi_wr_awsize,
                                                   m_axi_wr_awburst}))
        fail("the AW payload is unknown while awvalid is high");
      if (m_axi_wr_wvalid === 1'b1 && $isunknown({m_axi_wr_wstrb, m_axi_wr_wlast}))
        fail("wstrb or wlast is unknown while wvalid is high");
      if (m_axi_wr_wvalid === 1'b1)
        for (int lane = 0; lane < 32; lane++)
          if (m_axi_wr_wstrb[lane] === 1'b1 && $isunknown(m_axi_wr_wdata[8 * lane +: 8]))
            fail($sformatf("wdata byte %0d is unknown under its strobe", lane));
      if (m_axi_rd_arvalid === 1'b1 && $isunknown({m_axi_rd_arid, m_axi_rd_araddr, m_axi_rd_arlen,
                                                   m_axi_rd_arsize, m_axi_rd_arburst}))
        fail("the AR payload is unknown while arvalid is high");
      if (evt_valid === 1'b1 && $isunknown(evt_data))
        fail("evt_data is unknown while evt_valid is high");
    end
  end

  // INGRESS DRIVER
  function automatic void present_beat(input logic [159:0] line);
    s_axis_tdata = line[127:0];
    s_axis_tkeep = line[143:128];
    s_axis_tuser = line[145:144];
    s_axis_tlast = line[146];
    s_axis_tvalid = 1'b1;
    beat_presented = 1'b1;
  endfunction

  function automatic bit host_busy();
    return aw_queue.size() != 0 || w_queue.size() != 0 || b_queue.size() != 0 || reads.size() != 0
           || m_axi_wr_bvalid || m_axi_rd_rvalid;
  endfunction

  // Runs the stimulus up to the next beat or the next operation that waits.
  function automatic void advance_stimulus();
    logic [159:0] line;
    int op;
    logic [27:0] argument;
    longint address;
    while (!beat_presented && wait_kind == WAIT_NONE && stim_index < stim_count) begin
      line = stim_file[stim_index];
      op = int'(line[159:156]);
      argument = line[155:128];
      case (op)
        OP_BEAT: begin
          if (partner_in_reset(RESET_MAC))
            return;
          if (knob[KNOB_INGRESS_GAP] != 0 && chance(knob[KNOB_INGRESS_GAP]))
            return;
          present_beat(line);
          stim_index++;
        end
        OP_IDLE: begin
          wait_kind = WAIT_IDLE;
          wait_cycles = longint'(argument);
          stim_index++;
        end
        OP_QUIET: begin
          wait_kind = WAIT_QUIET;
          wait_cycles = longint'(argument);
          stim_index++;
        end
        OP_RESET: begin
          pending_kind = int'(argument[3:0]);
          pending_duration = longint'(argument[27:8]);
          stim_index++;
          if (argument[4]) begin
            wait_kind = WAIT_MISS;
            wait_cycles = 0;
          end else begin
            start_reset(pending_kind, pending_duration);
          end
        end
        OP_WAIT_RESET: begin
          wait_kind = WAIT_RESET_END;
          reset_settle = longint'(argument);
          stim_index++;
        end
        OP_MARK: begin
          if (argument[0] == 1'b0) begin
            window_active = 1'b1;
            window_seen = 1'b1;
            window_start_ns = $realtime;
          end else begin
            window_active = 1'b0;
            window_end_ns = $realtime;
          end
          stim_index++;
        end
        OP_EVENT_STALL: begin
          event_stalled = argument[0];
          stim_index++;
        end
        OP_PT_WRITE: begin
          address = longint'(line[127:64]);
          pt_memory[address] = line[63:0];
          if (argument[7:0] != 0)
            pt_errors[address] = int'(argument[7:0]);
          if (argument[27:8] != 0)
            pt_delay[address] = int'(argument[27:8]);
          stim_index++;
        end
        OP_B_ERROR: begin
          address = longint'(line[63:0] >> 12);
          b_error_count[address] = int'(argument);
          stim_index++;
        end
        OP_KNOB: begin
          knob[int'(argument[27:24])] = int'(argument[23:0]);
          stim_index++;
        end
        OP_CAPACITY: begin
          start_capacity(line[127:0]);
          stim_index++;
        end
        OP_EVENT_FENCE: begin
          set_fence(line[127:0]);
          stim_index++;
        end
        default: begin
          fail($sformatf("unknown stimulus operation %0d at line %0d", op, stim_index));
          stim_index++;
        end
      endcase
    end
  endfunction

  function automatic void step_waits();
    case (wait_kind)
      WAIT_IDLE: begin
        if (wait_cycles > 0)
          wait_cycles--;
        if (wait_cycles == 0)
          wait_kind = WAIT_NONE;
      end
      WAIT_QUIET: begin
        if (quiet_cycles >= wait_cycles)
          wait_kind = WAIT_NONE;
      end
      WAIT_MISS: begin
        wait_cycles++;
        if (reads.size() > 0 || wait_cycles > MISS_WAIT_CYCLES) begin
          if (reads.size() == 0)
            fail("no page-table read was outstanding when the reset was due");
          wait_kind = WAIT_NONE;
          start_reset(pending_kind, pending_duration);
        end
      end
      WAIT_RESET_END: begin
        if (!reset_active) begin
          if (reset_settle > 0)
            reset_settle--;
          if (reset_settle == 0)
            wait_kind = WAIT_NONE;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void ingress_step();
    bit offered;
    bit accepted;
    offered = s_axis_tvalid;
    accepted = s_axis_tvalid && snap_tready;
    step_capacity(offered, accepted);
    if (window_active) begin
      window_cycles++;
      if (offered)
        window_offered++;
      if (accepted)
        window_accepted++;
    end
    if (accepted) begin
      beats_accepted++;
      beat_presented = 1'b0;
      s_axis_tvalid = 1'b0;
      if (ingress_reset_seen) begin
        $display("NOTE %0t: first beat after the reset accepted", $realtime);
        ingress_reset_seen = 1'b0;
      end
    end
    step_waits();
    advance_stimulus();

    // A beat withdrawn at a MAC reset is offered again once the pin is high.
    if (partner_in_reset(RESET_MAC))
      s_axis_tvalid = 1'b0;
    else if (beat_presented)
      s_axis_tvalid = 1'b1;
  endfunction

  // WRITE AND READ SLAVES, ONE CLK_H EDGE
  function automatic void host_step();
    aw_beat_t aw;
    w_beat_t w;
    read_t read;
    b_beat_t response;
    bit force_ready;
    bit write_open;
    bit host_taking;
    h_cycle++;
    force_ready = forced_ready > 0;

    // HANDSHAKES AT THIS EDGE
    // Nothing is taken while the power-on reset is low: the outputs mean nothing
    // until the reset has acted. A host held by pcie_rst_n records nothing
    // either, because a W beat taken after the flush at the fall would be
    // paired with the wrong AW.
    host_taking = !partner_in_reset(RESET_PCIE);
    if (snap_awvalid && m_axi_wr_awready && host_taking) begin
      aw.addr = snap_awaddr;
      aw.len = snap_awlen;
      aw.size = snap_awsize;
      aw.burst = snap_awburst;
      aw_queue.push_back(aw);
    end
    if (snap_wvalid && m_axi_wr_wready && host_taking) begin
      w.data = snap_wdata;
      w.strb = snap_wstrb;
      w.last = snap_wlast;
      w_queue.push_back(w);
    end
    if (m_axi_wr_bvalid && snap_bready) begin
      response = b_queue.pop_front();
      for (int beat = 0; beat <= response.len; beat++)
        host_acked[longint'(response.addr >> 5) + beat] = 1'b1;
      m_axi_wr_bvalid = 1'b0;
    end
    if (snap_arvalid && m_axi_rd_arready && host_taking)
      accept_read(snap_arid, snap_araddr, snap_arlen, snap_arsize, snap_arburst);
    if (m_axi_rd_rvalid && snap_rready) begin
      read = reads[r_pending_index];
      id_busy[read.id] = 1'b0;
      reads.delete(r_pending_index);
      r_pending_index = -1;
      m_axi_rd_rvalid = 1'b0;
    end
    write_slave_collect();

    // NEXT OUTPUTS
    write_open = knob[KNOB_WRITE_STALL] == 0;
    if (!write_open)
      knob[KNOB_WRITE_STALL]--;
    check_capacity();
    m_axi_wr_awready = por_n && write_open && (force_ready || chance(knob[KNOB_AW_READY]));
    m_axi_wr_wready = por_n && write_open && (force_ready || chance(knob[KNOB_W_READY]));
    m_axi_rd_arready = por_n && (force_ready || chance(knob[KNOB_AR_READY]));
    if (partner_in_reset(RESET_PCIE)) begin
      m_axi_wr_bvalid = 1'b0;
      m_axi_rd_rvalid = 1'b0;
      r_pending_index = -1;
    end else if (!m_axi_wr_bvalid && b_queue.size() > 0 && b_queue[0].due <= h_cycle) begin
      m_axi_wr_bvalid = 1'b1;
      m_axi_wr_bresp = b_queue[0].resp;
    end
    if (!m_axi_rd_rvalid && !partner_in_reset(RESET_PCIE) && (force_ready || chance(knob[KNOB_R_VALID]))) begin
      r_pending_index = pick_read();
      if (r_pending_index >= 0) begin
        read = reads[r_pending_index];
        m_axi_rd_rvalid = 1'b1;
        m_axi_rd_rid = read.id;
        m_axi_rd_rdata = read.data;
        m_axi_rd_rresp = read.resp;
        m_axi_rd_rlast = 1'b1;
      end
    end
  endfunction

  // EVENT SINK, ONE CLK_Q EDGE
  function automatic void event_step();
    if (snap_evt_valid && evt_ready)
      receive_event(snap_evt_data);
    if (!por_n)
      evt_ready = 1'b0;
    else if (reset_active || forced_ready > 0)
      evt_ready = !event_stalled;
    else
      evt_ready = !event_stalled && chance(knob[KNOB_EVENT_READY]);
  endfunction

  // FINAL CHECKS
  function automatic void check_memory();
    logic [415:0] entry;
    longint word;
    int missing;
    missing = 0;
    for (int index = 0; index < mem_count; index++) begin
      entry = mem_file[index];
      word = longint'(entry[415:352] >> 5);
      for (int lane = 0; lane < 32; lane++) begin
        if (!entry[288 + lane])
          continue;
        if (!host_written.exists(word) || !host_written[word][lane]) begin
          missing++;
          if (missing <= 8)
            fail($sformatf("byte %016h was never written", word * 32 + lane));
        end else if (host_data[word][8 * lane +: 8] != entry[8 * lane +: 8]) begin
          fail($sformatf("byte %016h holds %02h, expected %02h", word * 32 + lane,
                         host_data[word][8 * lane +: 8], entry[8 * lane +: 8]));
        end
      end
    end
    if (missing > 8)
      fail($sformatf("%0d expected bytes were never written in all", missing));
  endfunction

  function automatic void check_events();
    for (int index = 0; index < evt_count; index++)
      if (evt_hits[index] < evt_min[index]) begin
        if (evt_ranged[index])
          fail($sformatf("missing event %08h: %s, packet field %0d to %0d", evt_word[index],
                         event_text(evt_word[index]), evt_low[index], evt_word[index][12:0]));
        else
          fail($sformatf("missing event %08h: %s", evt_word[index], event_text(evt_word[index])));
      end
    if (lossy_total > 0) begin
      $display("NOTE event overflow: %0d kept, %0d counted lost, %0d raised", lossy_hits, lost_sum, lossy_total);
      if (lossy_hits != lossy_kept)
        fail($sformatf("the event port kept %0d events while stalled, expected %0d", lossy_hits, lossy_kept));
      if (lossy_hits + lost_sum != lossy_total)
        fail($sformatf("%0d events kept and %0d lost, but %0d were raised", lossy_hits, lost_sum, lossy_total));
    end
  endfunction

  function automatic void check_bursts();
    int left;
    left = 0;
    if (!(case_flags & FLAG_EXACT_BURSTS))
      return;
    foreach (burst_head[key])
      for (int entry = burst_head[key]; entry >= 0; entry = burst_link[entry]) begin
        left++;
        if (left <= 4)
          fail($sformatf("reference burst %s was never written", key));
      end
    if (left > 4)
      fail($sformatf("%0d reference bursts were never written in all", left));
  endfunction

  function automatic void report_rate();
    real rate;
    if (!(case_flags & (FLAG_RATE_REQUIRED | FLAG_MISALIGNED_FIGURE)))
      return;
    if (!window_seen || window_offered == 0) begin
      fail("the steady-state window was never measured");
      return;
    end
    rate = 100.0 * real'(window_accepted) / real'(window_offered);
    $display("NOTE window: %0d clk cycles, %0d offered, %0d accepted", window_cycles, window_offered,
             window_accepted);
    if (case_flags & FLAG_MISALIGNED_FIGURE)
      $display("FIGURE misaligned_rate_pct %0.2f", rate);
    else
      $display("FIGURE ingress_rate_pct %0.2f", rate);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    if ((case_flags & FLAG_RATE_REQUIRED) && window_accepted < window_offered)
      fail($sformatf("ingress rate %0.2f%% is below 100%%", rate));
  endfunction

  function automatic void finish_run(input string reason);
    finished = 1'b1;
    if (reason != "")
      fail(reason);
    check_memory();
    check_events();
    check_bursts();
    check_table_reads_done();
    report_rate();
    $display("NOTE %0d beats accepted, %0d bursts written, %0d page-table reads, %0d events",
             beats_accepted, bursts_written, reads_issued, events_received);
    if (case_flags & (FLAG_EXACT_BURSTS | FLAG_BURST_ORDER))
      $display("NOTE %0d of %0d reference bursts matched and checked for order", bursts_ordered, burst_count);
    $display("FIGURE cycles %0d", cycle);
  endfunction

  // MAIN LOOP
  // All bench outputs change at the falling edge of clk, half a clk period away
  // from every edge at which the DUT samples them.
  always @(negedge clk) begin
    bit h_edge;
    bit q_edge;
    if (!finished) begin
      h_edge = (snap_clk_h === 1'b0) && (clk_h_out === 1'b1);
      q_edge = (snap_clk_q === 1'b0) && (clk_q_out === 1'b1);
      cycle++;
      if (cycle == 4)
        x_check_armed = 1'b1;
      test_mode = (case_flags & FLAG_TEST_MODE) != 0 && cycle < TEST_MODE_CYCLES;

      check_clock_phase(h_edge, q_edge);
      check_ports_in_reset(h_edge, q_edge);

      ingress_step();
      if (h_edge)
        host_step();
      if (q_edge)
        event_step();
      step_reset();
      if (forced_ready > 0 && !reset_active)
        forced_ready--;

      if (s_axis_tvalid || host_busy() || reset_active)
        quiet_cycles = 0;
      else
        quiet_cycles++;

      if (stim_index >= stim_count && !beat_presented && wait_kind == WAIT_NONE
          && quiet_cycles >= end_quiet_cycles) begin
        finish_run("");
      end else if (cycle >= watchdog_cycles) begin
        $display("NOTE stimulus line %0d of %0d, wait %0d, %0d bursts and %0d reads open", stim_index,
                 stim_count, wait_kind, aw_queue.size(), reads.size());
        finish_run("watchdog: the run did not finish in time");
      end

      if (finished) begin
        if (error_count == 0) begin
          $display("BENCH PASS");
          $finish;
        end else begin
          $display("NOTE %0d errors", error_count);
          $display("BENCH FAIL");
          $fatal(1, "bench failed");
        end
      end
    end
  end

endmodule
