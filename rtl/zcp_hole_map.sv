// Packet bitmaps, frame contexts, resend scan and frame events of both streams.
module zcp_hole_map
  import zcp_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_c_n,
  input  logic                     rst_q_n,
  input  logic                     scan_en,
  input  logic                     hq_tick,

  // PARSER OPERATIONS
  input  logic                     pk_valid,
  output logic                     pk_ready,
  input  logic [2:0]               pk_op,
  input  logic [2:0]               pk_ctx,
  input  logic [12:0]              pk_pid,
  input  logic [2:0]               pk_lane,
  input  logic [3:0]               pk_reason,
  input  logic [15:0]              pk_block,
  input  logic [12:0]              pk_count,

  // LANES
  output logic [NUM_LANES-1:0]     chk_valid,
  output logic                     chk_dup,
  input  logic [NUM_LANES-1:0]     hs_valid,
  output logic [NUM_LANES-1:0]     hs_ready,
  input  logic [NUM_LANES*3-1:0]   hs_ctx,
  input  logic [NUM_LANES*13-1:0]  hs_pid,
  input  logic [NUM_LANES*4-1:0]   hs_reason,

  // CONTEXTS
  output logic [7:0]               ctx_live,
  output logic [7:0]               ctx_free,
  output logic [7:0]               ctx_bound,
  input  logic [7:0]               ctx_idle,
  input  logic [7:0]               ctx_failed,
  output logic [7:0]               ctx_clear,
  output logic [7:0]               ctx_kick,
  input  logic [7:0]               ctx_timeout,

  // EVENTS
  output logic                     ev_valid,
  input  logic                     ev_ready,
  output logic [31:0]              ev_data
);

  localparam int NL = NUM_LANES;
  localparam int NUM_REQ = NL + 1;      // parser first, then the lanes
  localparam int REQ_W = $clog2(NUM_REQ);
  localparam int EV_DEPTH = 4;
  localparam logic [7:0] CTX_USED = 8'b0111_0111;

  localparam logic [1:0] ST_FREE = 2'd0;
  localparam logic [1:0] ST_LIVE = 2'd1;
  localparam logic [1:0] ST_RETIRING = 2'd2;

  localparam logic [1:0] K_SET = 2'd0;
  localparam logic [1:0] K_CHECK = 2'd1;
  localparam logic [1:0] K_SCAN = 2'd2;

  typedef struct packed {
    logic [2:0]  op;
    logic [2:0]  ctx;
    logic [12:0] pid;
    logic [2:0]  lane;
    logic [3:0]  reason;
    logic [15:0] block;
    logic [12:0] count;
  } pk_entry_t;

  // PARSER QUEUE
  pk_entry_t pk_store [2];
  logic      pk_head;
  logic      pk_tail;
  logic [1:0] pk_fill;
  logic      pk_push;
  logic      pk_pop;
  pk_entry_t pk_entry;
  logic [1:0] pk_fill_next;

  assign pk_push = pk_valid && pk_ready;
  assign pk_entry = pk_store[pk_head];
  assign pk_fill_next = pk_fill + 2'(pk_push) - 2'(pk_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_head <= 1'b0;
      pk_tail <= 1'b0;
      pk_fill <= 2'd0;
    end else begin
      if (pk_push) begin
        pk_tail <= !pk_tail;
      end
      if (pk_pop) begin
        pk_head <= !pk_head;
      end
      pk_fill <= pk_fill_next;
    end
  end

  // The parser reads pk_ready on clk, so its clear waits for a clk_h edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_ready <= 1'b0;
    end else begin
      pk_ready <= (pk_fill_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (pk_push) begin
      pk_store[pk_tail] <= '{op: pk_op, ctx: pk_ctx, pid: pk_pid, lane: pk_lane,
                             reason: pk_reason, block: pk_block, count: pk_count};
    end
  end

  // LANE WORDS
  logic [NL-1:0] hs_full;
  logic [2:0]    hs_held_ctx [NL];
  logic [12:0]   hs_held_pid [NL];
  logic [3:0]    hs_held_reason [NL];
  logic [NL-1:0] hs_pop;

  for (genvar lane = 0; lane < NL; lane++) begin : g_hs
    logic push;

    assign push = hs_valid[lane] && hs_ready[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hs_full[lane] <= 1'b0;
      end else begin
        hs_full[lane] <= push || (hs_full[lane] && !hs_pop[lane]);
      end
    end

    // The lane reads hs_ready on clk, so its clear waits for a clk_h edge.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hs_ready[lane] <= 1'b0;
      end else begin
        hs_ready[lane] <= !(push || (hs_full[lane] && !hs_pop[lane]));
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        hs_held_ctx[lane] <= hs_ctx[lane*3 +: 3];
        hs_held_pid[lane] <= hs_pid[lane*13 +: 13];
        hs_held_reason[lane] <= hs_reason[lane*4 +: 4];
      end
    end
  end

  // CONTEXT STATE
  logic [1:0]  state [8];
  logic [15:0] block [8];
  logic [12:0] last_pid [8];            // packet count plus one
  logic [7:0]  slot;
  logic [7:0]  generation;
  logic [7:0]  full;
  logic [7:0]  live;
  logic [7:0]  done_ready;

  for (genvar c = 0; c < 8; c++) begin : g_live
    assign live[c] = (state[c] == ST_LIVE);
  end

  // EVENT QUEUE
  logic [31:0] ev_store [EV_DEPTH];
  logic [1:0]  ev_head;
  logic [1:0]  ev_tail;
  logic [2:0]  ev_fill;
  logic        ev_full;
  logic        ev_push;
  logic [31:0] ev_push_data;
  logic        ev_pop;

  assign ev_full = (ev_fill == 3'(EV_DEPTH));

  // PIPELINE STAGES
  logic        a_valid;
  logic [2:0]  a_ctx;
  logic        b_valid;
  logic [2:0]  b_ctx;
  logic        c_valid;
  logic [2:0]  c_ctx;

  // ISSUE
  logic [NUM_REQ-1:0] request;
  logic [REQ_W-1:0]   rr_next;
  logic [NUM_REQ-1:0] grant;
  logic               pk_event_op;
  logic               pk_ctx_busy;
  logic               event_wanted;
  logic               pk_ctx_valid;
  logic               scan_request;
  logic               scan_grant;
  logic               hs_drop [NL];

  assign pk_event_op = (pk_entry.op == OP_BIND) || (pk_entry.op == OP_DROP);

  // A retire waits for the sets of its context in the pipeline, so that its
  // full flag counts every packet reported before it.
  assign pk_ctx_busy = (a_valid && (a_ctx == pk_entry.ctx)) || (b_valid && (b_ctx == pk_entry.ctx))
                    || (c_valid && (c_ctx == pk_entry.ctx));
  assign request[0] = (pk_fill != 2'd0) && !(pk_event_op && ev_full)
                   && !((pk_entry.op == OP_RETIRE) && pk_ctx_busy);

  for (genvar lane = 0; lane < NL; lane++) begin : g_request
    assign hs_drop[lane] = (hs_held_reason[lane] != DROP_NONE);
    assign request[lane + 1] = hs_full[lane] && !(hs_drop[lane] && ev_full);
  end

  // Round robin from the requester after the last one served.
  always_comb begin
    logic [NUM_REQ-1:0] upper;
    logic [NUM_REQ-1:0] pick;
    upper = request & ~((NUM_REQ'(1) << rr_next) - NUM_REQ'(1));
    pick = (upper != '0) ? upper : request;
    grant = pick & (~pick + NUM_REQ'(1));
  end

  // Frame and resend words yield to any requester that raises an event, so
  // that their grant does not wait for the round robin.
  always_comb begin
    event_wanted = (pk_fill != 2'd0) && pk_event_op;
    for (int lane = 0; lane < NL; lane++) begin
      if (hs_full[lane] && hs_drop[lane]) begin
        event_wanted = 1'b1;
      end
    end
  end

  // A scan read also waits for a parser entry, because a retire that waits
  // for its context in the pipeline would otherwise stall behind the scan.
  assign scan_grant = scan_request && (request == '0) && (pk_fill == 2'd0);
  assign pk_pop = grant[0];
  assign hs_pop = grant[NUM_REQ-1:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_next <= '0;
    end else begin
      for (int index = 0; index < NUM_REQ; index++) begin
        if (grant[index]) begin
          rr_next <= (index == NUM_REQ - 1) ? '0 : REQ_W'(index + 1);
        end
      end
    end
  end

  // DECODE
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic        issue_read;
  logic [2:0]  issue_ctx;
  logic [12:0] issue_pid;
  logic [2:0]  issue_lane;
  logic [7:0]  bind_now;
  logic [7:0]  retire_now;
  logic [7:0]  check_now;
  logic [7:0]  hs_now;
  logic [7:0]  kick_now;
  logic        op_event;
  logic [31:0] op_event_data;
  logic        bind_slot;
  logic [2:0]  scan_ctx;
  logic [7:0]  scan_word_addr;
  logic [2:0]  drop_ctx;
  logic [12:0] drop_pid;
  logic [3:0]  drop_reason;

  assign pk_ctx_valid = CTX_USED[pk_entry.ctx];

  // The free slot of the binding stream is the one that no live context holds.
  always_comb begin
    bind_slot = 1'b0;
    for (int c = 0; c < 8; c++) begin
      if (live[c] && (c[2] == pk_entry.ctx[2]) && !slot[c]) begin
        bind_slot = 1'b1;
      end
    end
  end

  always_comb begin
    issue_valid = 1'b0;
    issue_kind = K_SET;
    issue_read = 1'b0;
    issue_ctx = pk_entry.ctx;
    issue_pid = pk_entry.pid;
    issue_lane = pk_entry.lane;
    bind_now = '0;
    retire_now = '0;
    check_now = '0;
    hs_now = '0;
    kick_now = '0;
    op_event = 1'b0;
    drop_ctx = pk_entry.ctx;
    drop_pid = pk_entry.pid;
    drop_reason = pk_entry.reason;

    if (grant[0]) begin
      case (pk_entry.op)
        OP_BIND: begin
          bind_now[pk_entry.ctx] = pk_ctx_valid;
          op_event = 1'b1;
        end
        OP_RETIRE: begin
          retire_now[pk_entry.ctx] = pk_ctx_valid;
        end
        OP_CHECK: begin
          issue_valid = pk_ctx_valid;
          issue_kind = K_CHECK;
          issue_read = live[pk_entry.ctx];
          check_now[pk_entry.ctx] = pk_ctx_valid;
          kick_now[pk_entry.ctx] = live[pk_entry.ctx];
        end
        OP_MARK: begin
          issue_valid = live[pk_entry.ctx];
          issue_kind = K_SET;
          issue_read = 1'b1;
          kick_now[pk_entry.ctx] = live[pk_entry.ctx];
        end
        OP_DROP: begin
          op_event = 1'b1;
        end
        default: begin
        end
      endcase
    end

    for (int lane = 0; lane < NL; lane++) begin
      if (grant[lane + 1]) begin
        issue_ctx = hs_held_ctx[lane];
        issue_pid = hs_held_pid[lane];
        issue_lane = 3'(lane);
        hs_now[hs_held_ctx[lane]] = 1'b1;
        drop_ctx = hs_held_ctx[lane];
        drop_pid = hs_held_pid[lane];
        drop_reason = hs_held_reason[lane];
        if (hs_drop[lane]) begin
          op_event = 1'b1;
        end else begin
          issue_valid = live[hs_held_ctx[lane]];
          issue_kind = K_SET;
          issue_read = 1'b1;
        end
      end
    end

    if (scan_grant) begin
      issue_valid = 1'b1;
      issue_kind = K_SCAN;
      issue_read = 1'b1;
      issue_ctx = scan_ctx;
      issue_pid = {scan_word_addr, 5'd0};
    end
  end

  always_comb begin
    if (grant[0] && (pk_entry.op == OP_BIND)) begin
      op_event_data = {EVT_FRAME_START, pk_entry.ctx, 9'd0, pk_entry.block};
    end else begin
      op_event_data = {EVT_DROP, drop_ctx, drop_reason, 8'd0, drop_pid};
    end
  end

  // PIPELINE
  // Stage A drives the read and the macro reads after the falling edge of
  // stage B. Stage C merges the captured word with both writes in flight and
  // writes it back.
  logic [1:0]  a_kind;
  logic        a_read;
  logic        a_stream;
  logic [8:0]  a_addr;
  logic [4:0]  a_bit;
  logic        a_gen;
  logic [2:0]  a_lane;

  logic [1:0]  b_kind;
  logic        b_read;
  logic        b_word_valid;
  logic        b_stream;
  logic [8:0]  b_addr;
  logic [4:0]  b_bit;
  logic        b_gen;
  logic [2:0]  b_lane;

  logic [1:0]  c_kind;
  logic        c_read;
  logic        c_word_valid;
  logic        c_stream;
  logic [8:0]  c_addr;
  logic [4:0]  c_bit;
  logic        c_gen;
  logic [2:0]  c_lane;
  logic [31:0] c_data;

  logic        write_1;
  logic        write_1_stream;
  logic [8:0]  write_1_addr;
  logic [31:0] write_1_data;
  logic        write_2;
  logic        write_2_stream;
  logic [8:0]  write_2_addr;
  logic [31:0] write_2_data;

  logic [511:0] word_valid [2];
  logic [31:0]  read_data [2];
  logic         a_word_valid;
  logic         a_read_en;
  logic [31:0]  merged;
  logic         old_bit;
  logic         c_live;
  logic         c_write;
  logic [31:0]  c_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      a_valid <= issue_valid;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_kind <= issue_kind;
    a_read <= issue_read;
    a_stream <= issue_ctx[2];
    a_addr <= {slot[issue_ctx], issue_pid[12:5]};
    a_bit <= issue_pid[4:0];
    a_ctx <= issue_ctx;
    a_gen <= generation[issue_ctx];
    a_lane <= issue_lane;

    b_kind <= a_kind;
    b_read <= a_read_en;
    b_word_valid <= a_word_valid;
    b_stream <= a_stream;
    b_addr <= a_addr;
    b_bit <= a_bit;
    b_ctx <= a_ctx;
    b_gen <= a_gen;
    b_lane <= a_lane;

    c_kind <= b_kind;
    c_read <= b_read;
    c_word_valid <= b_word_valid;
    c_stream <= b_stream;
    c_addr <= b_addr;
    c_bit <= b_bit;
    c_ctx <= b_ctx;
    c_gen <= b_gen;
    c_lane <= b_lane;
    c_data <= read_data[b_stream];
  end

  // The read is skipped when the merge stage writes its word in this cycle,
  // because the macro must not see both. The merge stage then takes the word
  // from the second write in flight.
  assign a_word_valid = word_valid[a_stream][a_addr];
  assign a_read_en = a_valid && a_read && !(c_write && (c_stream == a_stream) && (c_addr == a_addr));

  // MERGE
  always_comb begin
    merged = (c_read && c_word_valid) ? c_data : 32'd0;
    if (write_2 && (write_2_stream == c_stream) && (write_2_addr == c_addr)) begin
      merged = write_2_data;
    end
    if (write_1 && (write_1_stream == c_stream) && (write_1_addr == c_addr)) begin
      merged = write_1_data;
    end
  end

  assign old_bit = merged[c_bit];
  assign c_live = live[c_ctx] && (generation[c_ctx] == c_gen);
  assign c_write = c_valid && (c_kind == K_SET) && c_live;
  assign c_write_data = merged | (32'd1 << c_bit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_1 <= 1'b0;
      write_2 <= 1'b0;
    end else begin
      write_1 <= c_write;
      write_2 <= write_1;
    end
  end

  always_ff @(posedge clk) begin
    write_1_stream <= c_stream;
    write_1_addr <= c_addr;
    write_1_data <= c_write_data;
    write_2_stream <= write_1_stream;
    write_2_addr <= write_1_addr;
    write_2_data <= write_1_data;
  end

  // BITMAP MACROS
  for (genvar stream = 0; stream < 2; stream++) begin : g_bitmap
    logic write_en;
    logic read_en;

    assign write_en = c_write && (c_stream == 1'(stream));
    assign read_en = a_read_en && (a_stream == 1'(stream));

    zcp_sram_512x32 u_bitmap (
      .clk    (clk),
      .rst_n  (rst_n),
      .w_en   (write_en),
      .w_mask (4'hf),
      .w_addr (c_addr),
      .w_data (c_write_data),
      .r_en   (read_en),
      .r_addr (a_addr),
      .r_data (read_data[stream])
    );

    // A bind clears its slot at once. A set of the slot's old frame never
    // reaches here, because the merge stage drops it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_valid[stream] <= '0;
      end else begin
        if (write_en) begin
          word_valid[stream][c_addr] <= 1'b1;
        end
        for (int c = 0; c < 8; c++) begin
          if (bind_now[c] && (c[2] == stream)) begin
            if (bind_slot) begin
              word_valid[stream][511:256] <= '0;
            end else begin
              word_valid[stream][255:0] <= '0;
            end
          end
        end
      end
    end
  end

  // DUPLICATE ANSWER
  // The lanes read the answer on clk, so its clear waits for a clk_h edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_valid <= '0;
      chk_dup <= 1'b0;
    end else begin
      for (int lane = 0; lane < NL; lane++) begin
        chk_valid[lane] <= c_valid && (c_kind == K_CHECK) && (c_lane == 3'(lane));
      end
      chk_dup <= !c_live || old_bit;
    end
  end

  // CONTEXTS
  logic [7:0] done_now;
  logic [2:0] done_ctx;
  logic       done_request;
  logic       done_push;
  logic [31:0] done_data;

  for (genvar c = 0; c < 8; c++) begin : g_ctx
    if (CTX_USED[c]) begin : g_used
      logic [1:0]  state_q;
      logic [15:0] block_q;
      logic [12:0] last_q;
      logic [13:0] present_q;
      logic [2:0]  lanes_q;
      logic        slot_q;
      logic        generation_q;
      logic        full_q;
      logic        ready_q;
      logic        set_new;
      logic        complete;

      assign set_new = c_write && (c_ctx == 3'(c)) && !old_bit;
      assign complete = (state_q == ST_LIVE) && (present_q == {1'b0, last_q} + 14'd1);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          state_q <= ST_FREE;
          full_q <= 1'b0;
        end else if (done_now[c]) begin
          state_q <= ST_FREE;
        end else if (bind_now[c]) begin
          state_q <= ST_LIVE;
          full_q <= 1'b0;
        end else if ((state_q == ST_LIVE) && (retire_now[c] || !rst_c_n)) begin
          state_q <= ST_RETIRING;
          full_q <= complete;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          block_q <= '0;
          last_q <= '0;
          present_q <= '0;
          slot_q <= 1'b0;
          generation_q <= 1'b0;
        end else if (bind_now[c]) begin
          block_q <= pk_entry.block;
          last_q <= pk_entry.count + 13'd1;
          present_q <= '0;
          slot_q <= bind_slot;
          generation_q <= !generation_q;
        end else if (set_new) begin
          present_q <= present_q + 14'd1;
        end
      end

      // Packets in the lanes are lost without a word when the clk domain resets.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          lanes_q <= '0;
        end else if (!rst_c_n) begin
          lanes_q <= '0;
        end else if (check_now[c]) begin
          lanes_q <= lanes_q + 3'd1;
        end else if (hs_now[c] && (lanes_q != 3'd0)) begin
          lanes_q <= lanes_q - 3'd1;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ready_q <= 1'b0;
        end else begin
          ready_q <= (complete || (state_q == ST_RETIRING)) && (lanes_q == 3'd0) && ctx_idle[c] && !done_now[c];
        end
      end

      assign state[c] = state_q;
      assign block[c] = block_q;
      assign last_pid[c] = last_q;
      assign slot[c] = slot_q;
      assign generation[c] = generation_q;
      assign full[c] = full_q;
      assign done_ready[c] = ready_q;
    end else begin : g_unused
      logic unused;

      assign unused = ^{retire_now[c], check_now[c], hs_now[c], done_now[c], ctx_idle[c], ctx_failed[c], ctx_timeout[c]};
      assign state[c] = ST_FREE;
      assign block[c] = '0;
      assign last_pid[c] = '0;
      assign slot[c] = 1'b0;
      assign generation[c] = 1'b0;
      assign full[c] = 1'b0;
      assign done_ready[c] = 1'b0;
    end
  end

  // FRAME_DONE
  always_comb begin
    done_request = 1'b0;
    done_ctx = '0;
    for (int c = 7; c >= 0; c--) begin
      if (done_ready[c] && (state[c] != ST_FREE)) begin
        done_request = 1'b1;
        done_ctx = 3'(c);
      end
    end
  end

  assign done_push = done_request && !event_wanted && !ev_full;
  assign done_data = {EVT_FRAME_DONE, done_ctx, ctx_failed[done_ctx],
                      (state[done_ctx] == ST_RETIRING) && !full[done_ctx], 7'd0, block[done_ctx]};

  always_comb begin
    done_now = '0;
    if (done_push) begin
      done_now[done_ctx] = 1'b1;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_status
    assign ctx_live[c] = live[c];
    assign ctx_free[c] = CTX_USED[c] && (state[c] == ST_FREE);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_clear <= '0;
    end else begin
      ctx_clear <= bind_now;
    end
  end

  // The parser keeps its own view of a new context until this pulse.
  assign ctx_bound = ctx_clear;

  // RESEND TIMER CROSSING
  // Kicks are gathered and shown for one clk_q cycle, and timeouts are taken
  // only at edges that clk_q shares.
  logic [7:0] kick_pending;
  logic [7:0] scan_pending;
  logic [7:0] scan_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_pending <= '0;
      ctx_kick <= '0;
      scan_pending <= '0;
    end else begin
      if (hq_tick) begin
        ctx_kick <= kick_pending | kick_now;
        kick_pending <= '0;
      end else begin
        kick_pending <= kick_pending | kick_now;
      end
      for (int c = 0; c < 8; c++) begin
        if (!live[c] || scan_start[c]) begin
          scan_pending[c] <= 1'b0;
        end else if (hq_tick && ctx_timeout[c]) begin
          scan_pending[c] <= 1'b1;
        end
      end
    end
  end

  // HOLE SCAN
  // Words are read in order into a small buffer, turned into a vector of run
  // edges when the walker loads them, and the walker takes one edge a cycle.
  // Runs pass through two registers on their way to the event queue, one for
  // the length and one for the split at 4,095.
  // A word holds its place for five cycles from the read to the walker, so
  // six places keep the reads back to back.
  localparam int SCAN_DEPTH = 6;

  logic        scan_clk;
  logic        scan_busy;
  logic        scan_gen;
  logic [12:0] scan_last;
  logic [13:0] scan_end;                // first ID past the frame
  logic [7:0]  scan_read_word;
  logic        scan_read_all;
  logic [2:0]  scan_used;               // words read and not yet walked
  logic        scan_in_flight;
  logic        scan_any;
  logic [2:0]  scan_pick;
  logic        scan_begin;
  logic        scan_abort;
  logic        scan_done;
  logic        scan_word_in;
  logic        scan_word_valid;
  logic [31:0] scan_word;

  logic [31:0] buffer_word [SCAN_DEPTH];
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [2:0]  buffer_count;

  logic [32:0] walk_edges;              // bit 32 closes a run at the end of the frame
  logic [7:0]  walk_index;
  logic [7:0]  walk_next;
  logic        walk_carry;
  logic        walk_final;
  logic        walk_empty;              // no edges left in walk_edges
  logic        walk_pop;
  logic        walk_take;
  logic [32:0] walk_below;
  logic [5:0]  edge_position;
  logic [13:0] edge_pid;
  logic        load_last;
  logic [31:0] load_missing;
  logic [32:0] load_edges;

  logic        run_open;
  logic [12:0] run_first;
  logic        end_valid;
  logic [12:0] end_first;
  logic [13:0] end_pid;
  logic [13:0] end_length;
  logic        end_move;
  logic        emit_valid;
  logic [12:0] emit_first;
  logic [13:0] emit_length;
  logic        emit_long;
  logic        emit_free;
  logic        emit_request;
  logic        emit_grant;
  logic [31:0] emit_data;

  assign scan_in_flight = (a_valid && (a_kind == K_SCAN)) || (b_valid && (b_kind == K_SCAN))
                       || (c_valid && (c_kind == K_SCAN));

  always_comb begin
    scan_any = 1'b0;
    scan_pick = '0;
    for (int c = 7; c >= 0; c--) begin
      if (scan_pending[c]) begin
        scan_any = 1'b1;
        scan_pick = 3'(c);
      end
    end
  end

  assign scan_begin = !scan_busy && scan_any && !scan_in_flight;

  always_comb begin
    scan_start = '0;
    if (scan_begin) begin
      scan_start[scan_pick] = 1'b1;
    end
  end

  zcp_clock_gate u_scan_gate (
    .clk     (clk),
    .enable  (scan_busy || scan_begin),
    .scan_en (scan_en),
    .gclk    (scan_clk)
  );

  assign scan_abort = !live[scan_ctx] || (generation[scan_ctx] != scan_gen);
  assign scan_end = {1'b0, scan_last} + 14'd1;
  assign scan_word_in = c_valid && (c_kind == K_SCAN);

  // READS
  assign scan_word_addr = scan_read_word;
  assign scan_request = scan_busy && !scan_abort && !scan_read_all && (scan_used != 3'(SCAN_DEPTH));

  // LOAD
  assign walk_pop = scan_busy && walk_empty && (buffer_count != 3'd0);
  assign load_last = (walk_next == scan_last[12:5]);

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      load_missing[b] = !buffer_word[buffer_read][b] && (!load_last || (5'(b) <= scan_last[4:0]));
    end
    load_edges = {load_last && load_missing[31], load_missing ^ {load_missing[30:0], walk_carry}};
  end

  // The buffer has six words, so a 3-bit read index could pass its end.
  always_ff @(posedge clk) begin
    if (rst_n && walk_pop) begin
      assert (buffer_read < 3'(SCAN_DEPTH));
    end
  end

  // LOWEST EDGE
  always_comb begin
    walk_below = walk_edges << 1;
    for (int step = 1; step < 32; step = step * 2) begin
      walk_below = walk_below | (walk_below << step);
    end
  end

  always_comb begin
    edge_position = '0;
    for (int b = 0; b < 33; b++) begin
      if (walk_edges[b] && !walk_below[b]) begin
        edge_position = edge_position | 6'(b);
      end
    end
  end

  assign edge_pid = edge_position[5] ? scan_end : {1'b0, walk_index, edge_position[4:0]};
  assign walk_take = !walk_empty && (!run_open || !end_valid || end_move);

  // RUN OUTPUT
  assign end_length = end_pid - {1'b0, end_first};
  assign emit_free = !emit_valid || (emit_grant && !emit_long);
  assign end_move = end_valid && emit_free;
  assign scan_done = walk_final && walk_empty && !end_valid && !emit_valid;
  assign emit_request = scan_busy && !scan_abort && emit_valid;
  assign emit_grant = emit_request && !event_wanted && !done_request && !ev_full;
  assign emit_data = {EVT_RESEND, scan_ctx, emit_first, emit_long ? 12'hfff : emit_length[11:0]};

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_busy <= 1'b0;
      scan_ctx <= '0;
      scan_gen <= 1'b0;
      scan_last <= '0;
      scan_read_word <= '0;
      scan_read_all <= 1'b0;
      scan_used <= '0;
      scan_word_valid <= 1'b0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      walk_edges <= '0;
      walk_empty <= 1'b1;
      walk_index <= '0;
      walk_next <= '0;
      walk_carry <= 1'b0;
      walk_final <= 1'b0;
      run_open <= 1'b0;
      run_first <= '0;
      end_valid <= 1'b0;
      end_first <= '0;
      end_pid <= '0;
      emit_valid <= 1'b0;
      emit_first <= '0;
      emit_length <= '0;
      emit_long <= 1'b0;
    end else if (!scan_busy) begin
      scan_busy <= 1'b1;
      scan_ctx <= scan_pick;
      scan_gen <= generation[scan_pick];
      scan_last <= last_pid[scan_pick];
      scan_read_word <= '0;
      scan_read_all <= 1'b0;
      scan_used <= '0;
      scan_word_valid <= 1'b0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      walk_edges <= '0;
      walk_empty <= 1'b1;
      walk_next <= '0;
      walk_carry <= 1'b0;
      walk_final <= 1'b0;
      run_open <= 1'b0;
      end_valid <= 1'b0;
      emit_valid <= 1'b0;
    end else if (scan_abort || scan_done) begin
      scan_busy <= 1'b0;
    end else begin
      if (scan_grant) begin
        scan_read_word <= scan_read_word + 8'd1;
        scan_read_all <= (scan_read_word == scan_last[12:5]);
      end
      scan_used <= scan_used + 3'(scan_grant) - 3'(walk_pop);

      scan_word_valid <= scan_word_in;
      if (scan_word_valid) begin
        buffer_write <= (buffer_write == 3'(SCAN_DEPTH - 1)) ? '0 : buffer_write + 3'd1;
      end
      if (walk_pop) begin
        buffer_read <= (buffer_read == 3'(SCAN_DEPTH - 1)) ? '0 : buffer_read + 3'd1;
      end
      buffer_count <= buffer_count + 3'(scan_word_valid) - 3'(walk_pop);

      // Edges alternate between the start and the end of a run. The empty flag
      // is kept in a flop because the zero test of the edges is slow.
      if (walk_pop) begin
        walk_edges <= load_edges;
        walk_empty <= (load_edges == '0);
        walk_index <= walk_next;
        walk_next <= walk_next + 8'd1;
        walk_carry <= load_missing[31];
        walk_final <= load_last;
      end else if (walk_take) begin
        walk_edges <= walk_edges & walk_below;
        walk_empty <= ((walk_edges & walk_below) == '0);
        run_open <= !run_open;
        if (!run_open) begin
          run_first <= edge_pid[12:0];
        end
      end

      if (walk_take && run_open) begin
        end_valid <= 1'b1;
        end_first <= run_first;
        end_pid <= edge_pid;
      end else if (end_move) begin
        end_valid <= 1'b0;
      end

      if (end_move) begin
        emit_valid <= 1'b1;
        emit_first <= end_first;
        emit_length <= end_length;
        emit_long <= (end_length > 14'd4095);
      end else if (emit_grant && emit_long) begin
        emit_first <= emit_first + 13'd4095;
        emit_length <= emit_length - 14'd4095;
        emit_long <= (emit_length > 14'd8190);
      end else if (emit_grant) begin
        emit_valid <= 1'b0;
      end
    end
  end

  // The word is taken into one register first to keep the load on the merge
  // path as it was.
  always_ff @(posedge scan_clk) begin
    if (scan_busy && scan_word_in) begin
      scan_word <= merged;
    end
    if (scan_busy && scan_word_valid) begin
      buffer_word[buffer_write] <= scan_word;
    end
  end

  // EVENT QUEUE WRITE
  always_comb begin
    ev_push = 1'b1;
    ev_push_data = op_event_data;
    if (op_event) begin
      ev_push = 1'b1;
    end else if (done_push) begin
      ev_push_data = done_data;
    end else if (emit_grant) begin
      ev_push_data = emit_data;
    end else begin
      ev_push = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_push) begin
      ev_store[ev_tail] <= ev_push_data;
    end
  end

  // EVENT QUEUE READ
  // The port changes only at edges shared with clk_q. While the clk_q domain
  // is in reset, words are dropped so that nothing waits on it.
  always_comb begin
    ev_pop = 1'b0;
    if (ev_fill != 3'd0) begin
      if (!rst_q_n) begin
        ev_pop = 1'b1;
      end else if (hq_tick && (!ev_valid || ev_ready)) begin
        ev_pop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_head <= '0;
      ev_tail <= '0;
      ev_fill <= '0;
      ev_valid <= 1'b0;
      ev_data <= '0;
    end else begin
      if (ev_push) begin
        ev_tail <= ev_tail + 2'd1;
      end
      if (ev_pop) begin
        ev_head <= ev_head + 2'd1;
      end
      ev_fill <= ev_fill + 3'(ev_push) - 3'(ev_pop);
      if (!rst_q_n) begin
        ev_valid <= 1'b0;
      end else if (hq_tick && (!ev_valid || ev_ready)) begin
        ev_valid <= ev_pop;
        if (ev_pop) begin
          ev_data <= ev_store[ev_head];
        end
      end
    end
  end

endmodule
