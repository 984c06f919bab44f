// GVSP header decoder, frame binder and packet dispatcher.
module zcp_parser
  import zcp_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 h_tick,
  input  logic                 rst_h_n,
  input  logic                 scan_en,

  // INGRESS
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [127:0]         in_data,
  input  logic [15:0]          in_keep,
  input  logic                 in_last,
  input  logic [1:0]           in_user,

  // REGISTER BANK
  input  logic                 cfg_busy,
  input  logic [1:0]           cfg_enable,
  input  logic [27:0]          cfg_payload_size,
  input  logic [25:0]          cfg_packet_count,
  input  logic [61:0]          cfg_buffer_base,
  input  logic [61:0]          cfg_chunk_base,
  output logic                 rw_valid,
  output logic [15:0]          rw_addr,
  output logic [63:0]          rw_data,

  // LANES
  input  logic [NUM_LANES-1:0] lane_busy,
  input  logic                 xlate_idle,
  output logic [NUM_LANES-1:0] dsp_valid,
  output logic                 dsp_stream,
  output logic [1:0]           dsp_ctx,
  output logic [12:0]          dsp_pid,
  output logic [3:0]           dsp_offset,
  output logic [30:0]          dsp_buffer_base,
  output logic [30:0]          dsp_chunk_base,
  output logic [NUM_LANES-1:0] bt_valid,
  input  logic [NUM_LANES-1:0] bt_ready,
  output logic [127:0]         bt_data,
  output logic [15:0]          bt_keep,
  output logic                 bt_last,
  output logic                 bt_bad,

  // HOLE MAP
  output logic                 pk_valid,
  input  logic                 pk_ready,
  output logic [2:0]           pk_op,
  output logic [2:0]           pk_ctx,
  output logic [12:0]          pk_pid,
  output logic [2:0]           pk_lane,
  output logic [3:0]           pk_reason,
  output logic [15:0]          pk_block,
  output logic [12:0]          pk_count,
  input  logic [7:0]           ctx_live,
  input  logic [7:0]           ctx_free,
  input  logic [7:0]           ctx_bound
);

  localparam int NL = NUM_LANES;
  localparam int PK_DEPTH = 4;
  localparam int PK_W = 3 + 3 + 13 + 3 + 4 + 16 + 13;
  localparam logic [1:0] NO_CONTEXT = 2'd3;

  // Payload length is checked in the lanes, which see every beat.
  logic unused_payload_size;
  assign unused_payload_size = ^cfg_payload_size;

  // DOMAIN VIEWS
  logic       host_down;                // clk_h domain in reset
  logic       xlate_idle_seen;
  logic [7:0] live_seen;
  logic [7:0] free_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_down <= 1'b0;
      xlate_idle_seen <= 1'b0;
      live_seen <= 8'd0;
      free_seen <= 8'd0;
    end else if (h_tick) begin
      host_down <= !rst_h_n;
      xlate_idle_seen <= xlate_idle;
      live_seen <= ctx_live & 8'h77;
      free_seen <= ctx_free & 8'h77;
    end
  end

  // PER-STREAM COPIES OF THE TRAILER ID
  logic [13:0] config_trailer_id [2];

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      config_trailer_id[stream] <= {1'b0, cfg_packet_count[stream*13 +: 13]} + 14'd1;
    end
  end

  // FRAME SLOTS, TWO PER STREAM, INDEX {stream, slot}
  logic        slot_valid [4];
  // The slots load under gates of their own, one per slot. Packed arrays keep
  // them registers; unpacked, they read as memories with a write port per clock.
  logic [3:0][63:0] slot_block;
  logic [3:0]       slot_short;             // block ID fits in 16 bits
  logic [3:0][1:0]  slot_context;
  logic [3:0][12:0] slot_count;
  logic [3:0][13:0] slot_trailer_id;
  logic [3:0][30:0] slot_buffer;
  logic [3:0][30:0] slot_chunk;
  logic        slot_newest [2];
  logic        slot_live [4];

  // CONTEXT GUARDS
  // A context counts as live from its BIND decision until the hole map reports
  // the BIND applied on ctx_bound, and from then on as ctx_live shows it. A
  // BIND can wait in the hole map's queue without bound, so no fixed count of
  // cycles can replace the report.
  logic [7:0]  bind_pending;
  logic [7:0]  alive;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      alive[c] = bind_pending[c] || live_seen[c];
    end
    for (int index = 0; index < 4; index++) begin
      slot_live[index] = alive[{index[1], slot_context[index]}];
    end
  end

  // BEAT POSITION
  logic at_first;                       // ingress beat is beat 0 of a packet
  logic at_second;                      // ingress beat is beat 1 of an extended packet
  logic accept;

  assign accept = in_valid && in_ready;

  // HEADER FIELDS OF THE INGRESS BEAT
  logic        head_extended;
  logic [3:0]  head_format;
  logic [63:0] head_block;
  logic [15:0] standard_block;
  logic [63:0] extended_block;
  logic [23:0] standard_pid;
  logic [31:0] extended_pid;
  logic        head_leader;
  logic        head_trailer;
  logic        head_payload;
  logic        head_write;
  logic        head_other;

  assign head_extended = in_data[39];
  assign head_format = in_data[35:32];
  assign standard_pid = {in_data[47:40], in_data[55:48], in_data[63:56]};
  assign extended_pid = {in_data[7:0], in_data[15:8], in_data[23:16], in_data[31:24]};

  assign standard_block = {in_data[23:16], in_data[31:24]};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      extended_block[63 - 8*k -: 8] = in_data[64 + 8*k +: 8];
    end
  end

  assign head_block = head_extended ? extended_block : {48'd0, standard_block};

  assign head_leader = (head_format == 4'd1);
  assign head_trailer = (head_format == 4'd2);
  assign head_payload = (head_format == 4'd3);
  assign head_write = (head_format == 4'd15) && !head_extended;
  assign head_other = !head_leader && !head_trailer && !head_payload && !head_write;

  // EXTENDED HEADER, BEAT 0 HELD FOR BEAT 1
  logic        pending_stream;
  logic        pending_leader;
  logic        pending_payload;
  logic        pending_other;
  logic [1:0]  pending_match;
  logic        pending_fresh;           // beat 0 names the block bound last
  logic [63:0] pending_block;

  // COMPARES AGAINST THE SLOTS
  // Every slot of both streams is compared and the stream picks among the
  // results, which keeps the stream select off the wide compares.
  logic        beat_stream;
  logic [12:0] pid_low;
  logic        pid_high_zero;
  logic        standard_high_zero;
  logic        extended_high_zero;
  logic        standard_low_zero;
  logic        extended_low_zero;
  logic [3:0]  block_equal;
  logic [3:0]  pid_not_above;
  logic [3:0]  pid_is_trailer;
  logic [1:0]  block_match;
  logic [1:0]  pid_in_range;
  logic [1:0]  pid_trailer;

  // Each packet ID field is reduced on its own and the results selected.
  assign standard_high_zero = (standard_pid[23:13] == 11'd0);
  assign extended_high_zero = (extended_pid[31:13] == 19'd0);
  assign standard_low_zero = (standard_pid[12:0] == 13'd0);
  assign extended_low_zero = (extended_pid[12:0] == 13'd0);
  assign beat_stream = at_second ? pending_stream : in_user[0];
  assign pid_low = at_second ? extended_pid[12:0] : standard_pid[12:0];
  assign pid_high_zero = at_second ? extended_high_zero : standard_high_zero;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      block_equal[index] = slot_valid[index] && (head_extended ? (extended_block == slot_block[index]) : (slot_short[index] && (standard_block == slot_block[index][15:0])));
      pid_not_above[index] = (pid_low <= slot_count[index]);
      pid_is_trailer[index] = ({1'b0, pid_low} == slot_trailer_id[index]);
    end
  end

  assign block_match = beat_stream ? block_equal[3:2] : block_equal[1:0];
  assign pid_in_range = beat_stream ? pid_not_above[3:2] : pid_not_above[1:0];
  assign pid_trailer = (beat_stream ? pid_is_trailer[3:2] : pid_is_trailer[1:0]) & {2{pid_high_zero}};

  // ID CHECKS
  // A payload ID must lie in 1 to the count, a leader ID is 0 and a trailer
  // ID is the count plus one.
  logic       next_leader;
  logic       next_payload;
  logic       pid_zero;
  logic [1:0] id_bad_slot;

  assign next_leader = at_second ? pending_leader : head_leader;
  assign next_payload = at_second ? pending_payload : head_payload;
  assign pid_zero = at_second ? (extended_high_zero && extended_low_zero) : (standard_high_zero && standard_low_zero);

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (next_payload) begin
        id_bad_slot[slot] = pid_zero || !pid_high_zero || !pid_in_range[slot];
      end else if (next_leader) begin
        id_bad_slot[slot] = !pid_zero;
      end else begin
        id_bad_slot[slot] = !pid_trailer[slot];
      end
    end
  end

  // ID CHECK OF BEAT 1 AGAINST A SLOT BEING FILLED
  logic [12:0] second_count;
  logic        id_bad_second;

  assign second_count = pending_stream ? cfg_packet_count[25:13] : cfg_packet_count[12:0];

  always_comb begin
    if (pending_payload) begin
      id_bad_second = (extended_high_zero && extended_low_zero) || !extended_high_zero || (extended_pid[12:0] > second_count);
    end else if (pending_leader) begin
      id_bad_second = !(extended_high_zero && extended_low_zero);
    end else begin
      id_bad_second = !(extended_high_zero && ({1'b0, extended_pid[12:0]} == config_trailer_id[pending_stream]));
    end
  end

  // DECODE STAGE REGISTERS
  logic         b_valid;
  logic [127:0] b_data;
  logic [15:0]  b_keep;
  logic         b_last;
  logic         b_bad;
  logic         b_decision;             // header complete, packet is decided here
  logic         b_skip;                 // beat 0 of an extended packet
  logic         rec_stream;
  logic         rec_extended;
  logic         rec_payload;
  logic         rec_write;
  logic         rec_format;
  logic [63:0]  rec_block;
  logic [12:0]  rec_pid;
  logic         rec_hit_slot;           // slot 1 holds the block
  logic         rec_early_drop;         // unknown format or stream disabled
  logic         rec_miss;               // no slot holds the block
  logic         rec_hit_live;           // the slot that holds it is live
  logic         rec_hit_id_bad;         // the ID fails against that slot
  logic         rec_newer;              // the block is newer than the stream's newest
  logic         rec_leader;
  logic         rec_fresh;              // the header named the block bound last
  logic         rec_loaded;             // taken in the previous cycle
  logic         rec_pid_zero;
  logic         rec_pid_high_zero;
  logic         b_leave;

  // COMPARE AGAINST THE BLOCK IN THE DECODE STAGE
  // A slot is filled a cycle after its bind, so a header taken in the bind
  // cycle misses it. This compare stands in for that slot until the fill.
  logic fresh_equal;

  assign fresh_equal = (in_user[0] == rec_stream)
                       && (head_extended ? (extended_block == rec_block) : ((rec_block[63:16] == 48'd0) && (standard_block == rec_block[15:0])));

  // NEWEST BLOCK OF EACH STREAM
  // A block that misses both slots binds only if it is newer than the block
  // of the stream's latest bind, so that a late packet of an older block is
  // dropped. Standard IDs wrap from 65,535 to 1, so they are compared as
  // 16-bit serial numbers. Extended IDs are compared as unsigned numbers.

  // A plain > becomes a carry chain too slow for the cycle, so the compare is
  // a tree of bit pairs.
  function automatic logic greater(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] above;
    logic [63:0] same;
    above = a & ~b;
    same = ~(a ^ b);
    for (int span = 1; span < 64; span = span * 2) begin
      for (int low = 0; low < 64; low = low + 2 * span) begin
        above[low] = above[low + span] || (same[low + span] && above[low]);
        same[low] = same[low + span] && same[low];
      end
    end
    return above[0];
  endfunction

  // a - b modulo 65,536 lies in 1 to 32,767
  function automatic logic serial_newer(input logic [15:0] a, input logic [15:0] b);
    logic borrow;
    borrow = greater({49'd0, b[14:0]}, {49'd0, a[14:0]});
    return (a != b) && !(a[15] ^ b[15] ^ borrow);
  endfunction

  logic [1:0]       newest_valid;       // the stream has bound since its slots were cleared
  logic [1:0][63:0] newest_block;       // packed, as the slots
  logic [1:0]       standard_newer;
  logic [63:0]      check_block;
  logic             check_stream;
  logic             check_extended;
  logic [1:0]       check_newer;
  logic             next_newer;

  // At beat 1 of an extended header the block checked is the copy of beat 0.
  // Otherwise it is the block in the decode stage, compared again every
  // cycle because a bind taken while its header waited changes the newest.
  assign check_block = at_second ? pending_block : rec_block;
  assign check_stream = at_second ? pending_stream : rec_stream;
  assign check_extended = at_second || rec_extended;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      newest_valid[s] = slot_valid[{s[0], slot_newest[s]}];
      standard_newer[s] = !newest_valid[s] || serial_newer(standard_block, newest_block[s][15:0]);
      check_newer[s] = !newest_valid[s] || (check_extended ? greater(check_block, newest_block[s])
                                                           : serial_newer(check_block[15:0], newest_block[s][15:0]));
    end
  end

  assign next_newer = (accept && at_first) ? standard_newer[in_user[0]] : check_newer[check_stream];

  // OUTPUT STAGE STATE
  logic            c_valid;
  logic            c_free;
  logic            skid_valid;
  logic            out_valid;

  // ROUTE OF THE CURRENT PACKET
  logic            route_lane;
  logic [NL-1:0]   route_lane_pick;
  logic            route_write;
  logic            route_mark;
  logic [2:0]      mark_context;
  logic [12:0]     mark_pid;
  logic            mark_bad_id;         // the last beat drops the packet as BAD_ID

  // HOLE MAP QUEUE STATE
  logic            pk_room;
  logic            host_any;
  logic            host_push;
  logic            pk_ok;

  // BINDING PLAN PER STREAM
  // The slot to fill, the context to take and the context to retire are
  // worked out a cycle ahead from registered state. A retire or a bind
  // changes the slots, so the decision rests for one cycle after either
  // while the plan catches up.
  logic       plan_both_live [2];
  logic       plan_older [2];
  logic [1:0] plan_older_context [2];
  logic       plan_replace [2];
  logic       plan_any_candidate [2];
  logic [1:0] plan_new_context [2];
  logic       plan_stale;
  logic       plan_settle;              // fill in the last cycle, plan not yet updated
  logic       fill_valid;
  logic [1:0] fill_index;
  logic [1:0] fill_context;
  logic [63:0] fill_block;
  logic       slot_live_seen [4];

  for (genvar s = 0; s < 2; s++) begin : g_plan
    logic       valid0;
    logic       valid1;
    logic       live0;
    logic       live1;
    logic [1:0] context0;
    logic [1:0] context1;
    logic       older;
    logic       older_live;
    logic       replace;
    logic       kept_valid;
    logic [1:0] kept_context;
    logic [2:0] candidate;

    assign valid0 = slot_valid[2*s];
    assign valid1 = slot_valid[2*s + 1];
    assign live0 = slot_live[2*s];
    assign live1 = slot_live[2*s + 1];
    assign context0 = slot_context[2*s];
    assign context1 = slot_context[2*s + 1];
    assign older = !slot_newest[s];
    assign older_live = older ? live1 : live0;

    // Fill an empty slot first, then an ended one, the older if both ended.
    always_comb begin
      if (!valid0) begin
        replace = 1'b0;
      end else if (!valid1) begin
        replace = 1'b1;
      end else if (!older_live) begin
        replace = older;
      end else begin
        replace = !older;
      end
    end

    assign kept_valid = replace ? valid0 : valid1;
    assign kept_context = replace ? context0 : context1;

    always_comb begin
      for (int c = 0; c < 3; c++) begin
        candidate[c] = free_seen[4*s + c] && !bind_pending[4*s + c] && !(kept_valid && (kept_context == c[1:0]));
      end
    end

    always_ff @(posedge clk) begin
      plan_both_live[s] <= valid0 && live0 && valid1 && live1;
      plan_older[s] <= older;
      plan_older_context[s] <= older ? context1 : context0;
      plan_replace[s] <= replace;
      plan_any_candidate[s] <= |candidate;
      plan_new_context[s] <= candidate[0] ? 2'd0 : (candidate[1] ? 2'd1 : 2'd2);
    end
  end

  // DECISION INPUTS
  logic        stream;
  logic        older;
  logic [1:0]  older_context;
  logic        miss;
  logic        both_live;
  logic        hit_slot;
  logic        hit_live;
  logic [1:0]  hit_context;
  logic [1:0]  own_context;
  logic        replace;
  logic        any_candidate;
  logic [1:0]  new_context;
  logic        barrier_clear;
  logic [NL-1:0] lane_free;
  logic [NL-1:0] lane_pick;
  logic [2:0]    lane_number;
  logic          lane_any;

  assign stream = rec_stream;
  assign older = plan_older[stream];
  assign older_context = plan_older_context[stream];
  assign both_live = plan_both_live[stream];
  assign replace = plan_replace[stream];
  assign any_candidate = plan_any_candidate[stream];
  assign new_context = plan_new_context[stream];
  assign miss = rec_miss;
  assign hit_slot = rec_hit_slot;
  assign hit_live = rec_hit_live;
  assign hit_context = slot_context[{stream, hit_slot}];
  assign own_context = miss ? new_context : hit_context;  // a miss goes out only through a bind

  // LOWEST FREE LANE
  assign lane_free = ~lane_busy & ~dsp_valid;

  always_comb begin
    lane_pick = '0;
    lane_number = 3'd0;
    for (int lane = NL - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        lane_pick = '0;
        lane_pick[lane] = 1'b1;
        lane_number = 3'(lane);
      end
    end
  end

  assign lane_any = |lane_free;

  assign barrier_clear = !(|lane_busy) && !(|dsp_valid) && !c_valid && !out_valid && xlate_idle_seen && !cfg_busy && !rw_valid;

  // PACKET DECISION
  logic        decide_push;
  logic [2:0]  decide_op;
  logic [1:0]  decide_context;
  logic [3:0]  decide_reason;
  logic        decide_done;
  logic        decide_retire;
  logic        decide_bind;
  logic        decide_dispatch;
  logic        decide_host_drop;
  logic        decide_mark_later;
  logic        decide_write;
  logic        bind_fast;
  logic        own_push;

  // ID CHECK AGAINST A SLOT BOUND NOW
  // Only a bind needs this check, and it is taken from the decode stage
  // registers, off the path of the ingress compares.
  logic [12:0] bind_count;
  logic        id_bad_bound;

  assign bind_count = stream ? cfg_packet_count[25:13] : cfg_packet_count[12:0];

  always_comb begin
    if (rec_payload) begin
      id_bad_bound = rec_pid_zero || !rec_pid_high_zero || (rec_pid > bind_count);
    end else if (rec_leader) begin
      id_bad_bound = !rec_pid_zero;
    end else begin
      id_bad_bound = !(rec_pid_high_zero && ({1'b0, rec_pid} == config_trailer_id[stream]));
    end
  end

  // One class per packet, from registered state, so that the done flag
  // stays a flat sum of terms.
  logic frame_packet;
  logic class_write;
  logic class_host;
  logic class_early;
  logic class_retire;
  logic class_bind;
  logic class_ended;
  logic class_bad_now;
  logic class_bad_later;
  logic class_payload;
  logic class_mark_now;
  logic class_mark_later;
  logic dispatch_ready;
  logic pk_two_room;
  logic bind_whole;

  assign frame_packet = !plan_stale && !rec_write && !host_down && !rec_early_drop;
  assign class_write = !plan_stale && rec_write;
  assign class_host = !plan_stale && !rec_write && host_down;
  assign class_early = !plan_stale && !rec_write && !host_down && rec_early_drop;
  assign class_retire = frame_packet && miss && rec_newer && both_live && !plan_settle;
  assign class_bind = frame_packet && miss && rec_newer && !both_live && !plan_settle;
  assign class_ended = frame_packet && (miss ? (!rec_newer && !plan_settle) : !hit_live);
  // A packet that fails its ID check is dropped at its last beat, where the
  // bad flag is known, because BAD_FLAG is reported ahead of BAD_ID.
  assign class_bad_now = frame_packet && !miss && hit_live && rec_hit_id_bad && b_last;
  assign class_bad_later = frame_packet && !miss && hit_live && rec_hit_id_bad && !b_last;
  assign class_payload = frame_packet && !miss && hit_live && !rec_hit_id_bad && rec_payload;
  assign class_mark_now = frame_packet && !miss && hit_live && !rec_hit_id_bad && !rec_payload && b_last;
  assign class_mark_later = frame_packet && !miss && hit_live && !rec_hit_id_bad && !rec_payload && !b_last;
  assign dispatch_ready = lane_any && c_free && !cfg_busy;

  // A bind with room for a second word also settles the packet itself. Its
  // own word is queued in the next cycle, which the bind keeps free of other
  // decisions, and its checks are made against the context just taken.
  assign bind_whole = class_bind && any_candidate && pk_two_room;
  assign bind_fast = bind_whole && pk_ok && (!rec_payload || dispatch_ready);

  assign decide_done = (class_write && barrier_clear) || class_host || class_mark_later || class_bad_later
                       || ((class_early || class_ended || class_bad_now || class_mark_now || (bind_whole && !rec_payload)) && pk_ok)
                       || ((class_payload || (bind_whole && rec_payload)) && dispatch_ready && pk_ok);
  assign decide_push = class_early || class_retire || (class_bind && any_candidate) || class_ended
                       || class_bad_now || class_mark_now || (class_payload && dispatch_ready);
  assign decide_retire = class_retire && pk_ok;
  assign decide_bind = class_bind && any_candidate && pk_ok;
  assign decide_dispatch = (class_payload && dispatch_ready && pk_ok) || (bind_fast && rec_payload && !id_bad_bound);
  assign decide_host_drop = class_host;
  assign decide_mark_later = class_mark_later || class_bad_later || (bind_fast && !b_last && (!rec_payload || id_bad_bound));
  assign own_push = bind_fast && (b_last || (rec_payload && !id_bad_bound));
  assign decide_write = class_write;

  always_comb begin
    if (class_retire) begin
      decide_op = OP_RETIRE;
      decide_context = older_context;
    end else if (class_bind) begin
      decide_op = OP_BIND;
      decide_context = new_context;
    end else if (class_payload) begin
      decide_op = OP_CHECK;
      decide_context = hit_context;
    end else if (class_mark_now && !b_bad) begin
      decide_op = OP_MARK;
      decide_context = hit_context;
    end else begin
      decide_op = OP_DROP;
      decide_context = (class_early || class_ended) ? NO_CONTEXT : hit_context;
    end
  end

  always_comb begin
    if (class_early) begin
      decide_reason = rec_format ? DROP_FORMAT : DROP_NO_CONTEXT;
    end else if (class_ended) begin
      decide_reason = DROP_NO_CONTEXT;
    end else if ((class_bad_now || class_mark_now) && b_bad) begin
      decide_reason = DROP_BAD_FLAG;
    end else if (class_bad_now) begin
      decide_reason = DROP_BAD_ID;
    end else begin
      decide_reason = DROP_NONE;
    end
  end

  // STAGE HANDSHAKES
  logic b_decide;
  logic b_follow;
  logic follow_push;
  logic follow_leave;
  logic to_c;
  logic write_fire;

  assign b_decide = b_valid && b_decision;
  assign b_follow = b_valid && !b_decision && !b_skip;
  assign follow_push = b_follow && route_mark && b_last && !host_down;

  always_comb begin
    if (route_lane) begin
      follow_leave = c_free;
    end else if (route_write) begin
      follow_leave = !rw_valid && !cfg_busy && (!h_tick || !b_keep[15]);
    end else if (follow_push) begin
      follow_leave = pk_ok;
    end else begin
      follow_leave = 1'b1;
    end
  end

  always_comb begin
    if (b_decision) begin
      b_leave = decide_done;
    end else if (b_skip) begin
      b_leave = 1'b1;
    end else begin
      b_leave = follow_leave;
    end
  end

  // Nothing enters the decode stage beside or behind a register write until
  // the bank has settled, so a header never samples the registers early. A
  // header also waits out a slot fill, which its compare would not see.
  assign in_ready = (!b_valid || (b_leave && !(b_follow && route_write))) && !rw_valid && !cfg_busy && !(fill_valid && at_first);

  assign to_c = (b_decide && decide_dispatch) || (b_follow && route_lane && c_free);

  // A write goes out in a cycle that ends on a mid edge, so the bank, which
  // applies it a cycle later, changes the registers read by the clk_h and
  // clk_q units only between their edges.
  assign write_fire = b_follow && route_write && !rw_valid && !cfg_busy && !h_tick && b_keep[15];

  // DECODE STAGE LOAD
  // The gate follows accept, which carries the decision through in_ready, so
  // its enable is one of the longer paths into a gate.
  logic decode_clk;

  zcp_clock_gate u_decode_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    b_data <= in_data;
    b_keep <= in_keep;
    b_last <= in_last;
    b_bad <= in_user[1];
    rec_stream <= beat_stream;
    rec_extended <= at_second;
    rec_pid <= pid_low;
    rec_leader <= next_leader;
    rec_pid_zero <= pid_zero;
    rec_pid_high_zero <= pid_high_zero;
    rec_payload <= next_payload;
    rec_fresh <= fresh_equal;
    // An extended header must reach byte 19, which is keep bit 3 of beat 1.
    if (at_second) begin
      rec_write <= 1'b0;
      rec_format <= pending_other || !in_keep[3];
      rec_early_drop <= pending_other || !in_keep[3] || !cfg_enable[beat_stream];
      rec_block <= pending_block;
    end else begin
      rec_write <= head_write;
      rec_format <= head_other || (head_extended && in_last);
      rec_early_drop <= head_other || (head_extended && in_last) || !cfg_enable[beat_stream];
      rec_block <= head_block;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_decision <= 1'b0;
      b_skip <= 1'b0;
      at_first <= 1'b1;
      at_second <= 1'b0;
    end else begin
      if (accept) begin
        b_valid <= 1'b1;
        b_decision <= (at_first && !(head_extended && !in_last)) || at_second;
        b_skip <= at_first && head_extended && !in_last;
        at_first <= in_last;
        at_second <= at_first && head_extended && !in_last;
      end else if (b_leave) begin
        b_valid <= 1'b0;
      end
    end
  end

  // MATCH REGISTERS
  // The match, the liveness of the matching slot and the ID check against
  // it are held as registers for the decision, and a bind rewrites them for
  // the slot it fills. Liveness is refreshed every cycle and lags by one, as
  // the hole map's own view does.
  logic [1:0] next_match;
  logic [1:0] pending_now;
  logic       pending_filled;
  logic       second_fresh;
  logic       fill_stream_here;
  logic       fill_fresh;
  logic       fill_lost;

  // The slot being filled holds the block of beat 0 only if beat 0 named the
  // bound block, whatever it held before.
  assign pending_filled = fill_valid && (pending_stream == fill_index[1]);

  always_comb begin
    pending_now = pending_match;
    if (pending_filled) begin
      pending_now[fill_index[0]] = pending_fresh;
    end
  end

  assign second_fresh = at_second && pending_filled && pending_fresh;
  assign next_match = at_second ? pending_now : block_match;

  // The header taken in the bind cycle is corrected in the fill cycle.
  assign fill_stream_here = fill_valid && rec_loaded && (rec_stream == fill_index[1]);
  assign fill_fresh = fill_stream_here && rec_fresh;
  assign fill_lost = fill_stream_here && !rec_fresh && !rec_miss && (rec_hit_slot == fill_index[0]);

  always_ff @(posedge clk) begin
    rec_newer <= next_newer;
    if (accept) begin
      rec_hit_id_bad <= second_fresh ? id_bad_second : ((next_match[1] && id_bad_slot[1]) || (next_match[0] && id_bad_slot[0]));
      rec_hit_live <= (next_match[1] && slot_live_seen[{beat_stream, 1'b1}]) || (next_match[0] && slot_live_seen[{beat_stream, 1'b0}]);
    end else if ((b_decide && decide_bind) || fill_fresh) begin
      rec_hit_id_bad <= id_bad_bound;
      rec_hit_live <= 1'b1;
    end else begin
      rec_hit_live <= slot_live_seen[{stream, hit_slot}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_hit_slot <= 1'b0;
      rec_miss <= 1'b1;
      pending_match <= 2'd0;
    end else begin
      if (host_down) begin
        rec_miss <= 1'b1;
      end else if (accept) begin
        rec_hit_slot <= next_match[1];
        rec_miss <= !(|next_match);
      end else if (b_decide && decide_bind) begin
        rec_hit_slot <= replace;
        rec_miss <= 1'b0;
      end else if (fill_fresh) begin
        rec_hit_slot <= fill_index[0];
        rec_miss <= 1'b0;
      end else if (fill_lost) begin
        rec_miss <= 1'b1;
      end
      if (host_down) begin
        pending_match <= 2'd0;
      end else if (at_first) begin
        pending_match <= block_match;
      end else begin
        pending_match <= pending_now;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_loaded <= 1'b0;
    end else begin
      rec_loaded <= accept;
    end
  end

  // Beat 0 is copied whenever it waits at the ingress, since it stays
  // there until accepted and the copy is read only at beat 1.
  logic pending_clk;

  zcp_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (at_first),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_stream <= in_user[0];
    pending_leader <= head_leader;
    pending_payload <= head_payload;
    pending_other <= head_other;
    pending_fresh <= fresh_equal;
    pending_block <= head_block;
  end

  // SLOT UPDATES
  // A bind fills its slot in the next cycle from registered copies, which
  // keeps the decision off the slot enables. The decision rests for that
  // cycle, so no reader sees the slot half written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_index <= 2'd0;
      fill_context <= 2'd0;
    end else begin
      fill_valid <= b_decide && decide_bind;
      fill_index <= {stream, replace};
      fill_context <= new_context;
    end
  end

  always_ff @(posedge clk) begin
    fill_block <= rec_block;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        slot_valid[index] <= 1'b0;
      end
      slot_newest[0] <= 1'b0;
      slot_newest[1] <= 1'b0;
    end else if (host_down) begin
      for (int index = 0; index < 4; index++) begin
        slot_valid[index] <= 1'b0;
      end
    end else if (b_decide && decide_retire) begin
      slot_valid[{stream, older}] <= 1'b0;
    end else if (fill_valid) begin
      slot_valid[fill_index] <= 1'b1;
      slot_newest[fill_index[1]] <= fill_index[0];
    end
  end

  // A bound slot counts as live at once, ahead of its guard. The plan reads
  // the slots a cycle late, so a miss also waits out the cycle after a fill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_stale <= 1'b0;
      plan_settle <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        slot_live_seen[index] <= 1'b0;
      end
    end else begin
      plan_stale <= b_decide && (decide_retire || decide_bind);
      plan_settle <= fill_valid;
      for (int index = 0; index < 4; index++) begin
        if (b_decide && decide_bind && ({stream, replace} == 2'(index))) begin
          slot_live_seen[index] <= 1'b1;
        end else if (fill_valid && (fill_index == 2'(index))) begin
          slot_live_seen[index] <= 1'b1;
        end else begin
          slot_live_seen[index] <= slot_live[index];
        end
      end
    end
  end

  // The slot filled last holds the same block. A copy of its own keeps the
  // slot select out of the compares.
  for (genvar s = 0; s < 2; s++) begin : g_newest
    logic newest_clk;

    zcp_clock_gate u_newest_gate (
      .clk     (clk),
      .enable  (fill_valid && (fill_index[1] == 1'(s))),
      .scan_en (scan_en),
      .gclk    (newest_clk)
    );

    always_ff @(posedge newest_clk) begin
      newest_block[s] <= fill_block;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_slot
    logic slot_clk;

    zcp_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (fill_valid && (fill_index == 2'(index))),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_block[index] <= fill_block;
      slot_short[index] <= (fill_block[63:16] == 48'd0);
      slot_context[index] <= fill_context;
      slot_count[index] <= (index >= 2) ? cfg_packet_count[25:13] : cfg_packet_count[12:0];
      slot_trailer_id[index] <= config_trailer_id[index / 2];
      slot_buffer[index] <= (index >= 2) ? cfg_buffer_base[61:31] : cfg_buffer_base[30:0];
      slot_chunk[index] <= (index >= 2) ? cfg_chunk_base[61:31] : cfg_chunk_base[30:0];
    end
  end

  // ROUTE UPDATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_lane <= 1'b0;
      route_lane_pick <= '0;
      route_write <= 1'b0;
      route_mark <= 1'b0;
      mark_context <= 3'd0;
      mark_pid <= 13'd0;
      mark_bad_id <= 1'b0;
    end else if (b_decide && decide_done) begin
      route_lane <= decide_dispatch;
      route_lane_pick <= lane_pick;
      route_write <= decide_write;
      route_mark <= decide_mark_later;
      mark_context <= {stream, own_context};
      mark_pid <= rec_pid;
      mark_bad_id <= miss ? id_bad_bound : rec_hit_id_bad;
    end
  end

  // DISPATCH TO A LANE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_valid <= '0;
    end else if (b_decide && decide_dispatch) begin
      dsp_valid <= lane_pick;
    end else begin
      dsp_valid <= '0;
    end
  end

  // The fields follow the decode stage every cycle and count only with
  // dsp_valid, so the decision stays off their enables.
  always_ff @(posedge clk) begin
    dsp_stream <= stream;
    dsp_ctx <= own_context;
    dsp_pid <= rec_pid;
    dsp_offset <= rec_extended ? 4'd4 : 4'd8;
    if (miss) begin
      dsp_buffer_base <= stream ? cfg_buffer_base[61:31] : cfg_buffer_base[30:0];
      dsp_chunk_base <= stream ? cfg_chunk_base[61:31] : cfg_chunk_base[30:0];
    end else begin
      dsp_buffer_base <= slot_buffer[{stream, hit_slot}];
      dsp_chunk_base <= slot_chunk[{stream, hit_slot}];
    end
  end

  // REGISTER WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rw_valid <= 1'b0;
    end else begin
      rw_valid <= write_fire;
    end
  end

  logic write_clk;

  zcp_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_fire),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    rw_addr <= {b_data[7:0], b_data[15:8]};
    for (int k = 0; k < 8; k++) begin
      rw_data[63 - 8*k -: 8] <= b_data[64 + 8*k +: 8];
    end
  end

  // HOST RESET DROP COUNT
  logic [12:0] host_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_count <= 13'd0;
      host_any <= 1'b0;
    end else if (host_push) begin
      host_count <= 13'd0;
      host_any <= 1'b0;
    end else if (b_decide && decide_host_drop) begin
      host_count <= host_count + 13'd1;
      host_any <= 1'b1;
    end
  end

  assign host_push = host_any && !host_down && pk_room;
  assign pk_ok = pk_room && !(host_any && !host_down);

  // HOLE MAP QUEUE
  // A pushed word passes a register on its way into the store. The level
  // takes it in at once, so the room seen by the decision is exact.
  logic [PK_DEPTH-1:0][PK_W-1:0] pk_store;  // packed, as the slots
  logic [1:0]          pk_write_index;
  logic [1:0]          pk_read_index;
  logic [PK_DEPTH-1:0] pk_level;            // words staged or stored, as a thermometer
  logic [2:0]          pk_stored;           // words in the store
  logic                pk_push;
  logic                pk_pop;
  logic [PK_W-1:0]     pk_word;
  logic                stage_valid;
  logic [PK_W-1:0]     stage_word;

  // OWN WORD OF A BOUND PACKET
  logic            own_valid;
  logic [PK_W-1:0] own_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= b_decide && own_push;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_payload && !id_bad_bound) begin
      own_word <= {OP_CHECK, stream, new_context, rec_pid, lane_number, DROP_NONE, rec_block[15:0], bind_count};
    end else if (b_bad) begin
      own_word <= {OP_DROP, stream, new_context, rec_pid, lane_number, DROP_BAD_FLAG, rec_block[15:0], bind_count};
    end else if (id_bad_bound) begin
      own_word <= {OP_DROP, stream, new_context, rec_pid, lane_number, DROP_BAD_ID, rec_block[15:0], bind_count};
    end else begin
      own_word <= {OP_MARK, stream, new_context, rec_pid, lane_number, DROP_NONE, rec_block[15:0], bind_count};
    end
  end

  assign pk_room = !pk_level[PK_DEPTH-1];
  assign pk_two_room = !pk_level[PK_DEPTH-2];
  assign pk_push = host_push || (own_valid && !host_down) || (b_decide && decide_push && pk_ok) || (follow_push && pk_ok);
  assign pk_pop = h_tick && !host_down && (!pk_valid || pk_ready) && (pk_stored != 3'd0);

  always_comb begin
    if (host_push) begin
      pk_word = {OP_DROP, 3'b011, host_count, 3'd0, DROP_HOST_RESET, 16'd0, 13'd0};
    end else if (own_valid) begin
      pk_word = own_word;
    end else if (b_decide) begin
      pk_word = {decide_op, stream, decide_context, rec_pid, lane_number, decide_reason, rec_block[15:0], stream ? cfg_packet_count[25:13] : cfg_packet_count[12:0]};
    end else begin
      pk_word = {(b_bad || mark_bad_id) ? OP_DROP : OP_MARK, mark_context, mark_pid, 3'd0,
                 b_bad ? DROP_BAD_FLAG : (mark_bad_id ? DROP_BAD_ID : DROP_NONE), 16'd0, 13'd0};
    end
  end

  always_ff @(posedge clk) begin
    stage_word <= pk_word;
  end

  for (genvar index = 0; index < PK_DEPTH; index++) begin : g_pk_store
    logic store_clk;

    zcp_clock_gate u_store_gate (
      .clk     (clk),
      .enable  (stage_valid && (pk_write_index == 2'(index))),
      .scan_en (scan_en),
      .gclk    (store_clk)
    );

    always_ff @(posedge store_clk) begin
      pk_store[index] <= stage_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      pk_write_index <= 2'd0;
      pk_read_index <= 2'd0;
      pk_level <= '0;
      pk_stored <= 3'd0;
    end else if (host_down) begin
      stage_valid <= 1'b0;
      pk_write_index <= 2'd0;
      pk_read_index <= 2'd0;
      pk_level <= '0;
      pk_stored <= 3'd0;
    end else begin
      stage_valid <= pk_push;
      if (stage_valid) begin
        pk_write_index <= pk_write_index + 2'd1;
      end
      if (pk_pop) begin
        pk_read_index <= pk_read_index + 2'd1;
      end
      case ({pk_push, pk_pop})
        2'b10: pk_level <= {pk_level[PK_DEPTH-2:0], 1'b1};
        2'b01: pk_level <= {1'b0, pk_level[PK_DEPTH-1:1]};
        default: ;
      endcase
      case ({stage_valid, pk_pop})
        2'b10: pk_stored <= pk_stored + 3'd1;
        2'b01: pk_stored <= pk_stored - 3'd1;
        default: ;
      endcase
    end
  end

  // HOLE MAP CHANNEL, CHANGED ONLY ON CLK_H EDGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
    end else if (h_tick) begin
      if (host_down) begin
        pk_valid <= 1'b0;
      end else if (!pk_valid || pk_ready) begin
        pk_valid <= (pk_stored != 3'd0);
      end
    end
  end

  // The word registers follow the queue head whenever they may change, full
  // or not, which keeps the fill count off their enables.
  logic pk_clk;

  zcp_clock_gate u_pk_gate (
    .clk     (clk),
    .enable  (h_tick && (!pk_valid || pk_ready)),
    .scan_en (scan_en),
    .gclk    (pk_clk)
  );

  always_ff @(posedge pk_clk) begin
    {pk_op, pk_ctx, pk_pid, pk_lane, pk_reason, pk_block, pk_count} <= pk_store[pk_read_index];
  end

  // GUARD UPDATES
  // The report is taken at the clk_h edge that also loads live_seen, so the
  // guard hands over to ctx_live without a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bind_pending <= 8'd0;
    end else if (host_down) begin
      bind_pending <= 8'd0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (b_decide && decide_bind && ({stream, new_context} == 3'(c))) begin
          bind_pending[c] <= 1'b1;
        end else if (h_tick && ctx_bound[c]) begin
          bind_pending[c] <= 1'b0;
        end
      end
    end
  end

  // OUTPUT PIPELINE TO THE LANES
  // One stage holds the first beat back a cycle so that the beats follow
  // dsp_valid, and a skid register keeps bt_ready off the decode stage.
  logic [127:0]  c_data;
  logic [15:0]   c_keep;
  logic          c_last;
  logic          c_bad;
  logic [NL-1:0] c_lane;
  logic          c_move;
  logic [127:0]  skid_data;
  logic [15:0]   skid_keep;
  logic          skid_last;
  logic          skid_bad;
  logic [NL-1:0] skid_lane;
  logic          out_accept;
  logic          out_load;

  assign c_move = c_valid && !skid_valid;
  assign c_free = !c_valid || c_move;
  assign out_valid = |bt_valid;
  assign out_accept = |(bt_valid & bt_ready);
  assign out_load = !out_valid || out_accept;

  // The stage takes the decode beat whenever it is free, so that only its
  // valid flag waits for the decision.
  logic c_clk;

  zcp_clock_gate u_c_gate (
    .clk     (clk),
    .enable  (c_free),
    .scan_en (scan_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_data <= b_data;
    c_last <= b_last;
    c_bad <= b_last && b_bad;
    if (b_decision) begin
      c_keep <= b_keep & (rec_extended ? 16'hFFF0 : 16'hFF00);
      c_lane <= lane_pick;
    end else begin
      c_keep <= b_keep;
      c_lane <= route_lane_pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (to_c) begin
      c_valid <= 1'b1;
    end else if (c_move) begin
      c_valid <= 1'b0;
    end
  end

  logic skid_clk;

  zcp_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (c_move && !out_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= c_data;
    skid_keep <= c_keep;
    skid_last <= c_last;
    skid_bad <= c_bad;
    skid_lane <= c_lane;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid && out_load) begin
      skid_valid <= 1'b0;
    end else if (c_move && !out_load) begin
      skid_valid <= 1'b1;
    end
  end

  logic out_clk;

  zcp_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      bt_data <= skid_data;
      bt_keep <= skid_keep;
      bt_last <= skid_last;
      bt_bad <= skid_bad;
    end else begin
      bt_data <= c_data;
      bt_keep <= c_keep;
      bt_last <= c_last;
      bt_bad <= c_bad;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bt_valid <= '0;
    end else if (out_load) begin
      if (skid_valid) begin
        bt_valid <= skid_lane;
      end else if (c_move) begin
        bt_valid <= c_lane;
      end else begin
        bt_valid <= '0;
      end
    end
  end

endmodule
