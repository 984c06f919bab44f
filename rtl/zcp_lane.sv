// Placement lane that carries one payload packet from dispatch to its final word.
module zcp_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         h_tick,
  input  logic         rst_h_n,

  // GEOMETRY, STREAM 1 IN THE HIGH HALF
  input  logic [47:0]  cfg_stride,
  input  logic [27:0]  cfg_payload_size,
  input  logic [35:0]  cfg_line_bytes,
  input  logic [63:0]  cfg_image_bytes,

  // DISPATCH AND BEATS
  input  logic         dsp_valid,
  input  logic         dsp_stream,
  input  logic [1:0]   dsp_ctx,
  input  logic [12:0]  dsp_pid,
  input  logic [3:0]   dsp_offset,
  input  logic [30:0]  dsp_buffer_base,
  input  logic [30:0]  dsp_chunk_base,
  input  logic         bt_valid,
  output logic         bt_ready,
  input  logic [127:0] bt_data,
  input  logic [15:0]  bt_keep,
  input  logic         bt_last,
  input  logic         bt_bad,
  output logic         busy,

  // HOLE MAP
  input  logic         chk_valid,
  input  logic         chk_dup,

  // TRANSLATION
  output logic         xl_req_valid,
  input  logic         xl_req_ready,
  output logic         xl_req_stream,
  output logic [18:0]  xl_req_vpn,
  output logic [1:0]   xl_req_epoch,
  input  logic         xl_rsp_valid,
  input  logic [1:0]   xl_rsp_epoch,
  input  logic [51:0]  xl_rsp_ppn,
  input  logic         xl_rsp_fault,

  // STAGING
  output logic         sa_valid,
  input  logic         sa_ready,
  input  logic [3:0]   sa_slot,
  output logic         sf_valid,
  input  logic         sf_ready,
  output logic [3:0]   sf_slot,
  output logic         sw_valid,
  input  logic         sw_ready,
  output logic [7:0]   sw_addr,
  output logic [255:0] sw_data,
  output logic [31:0]  sw_mask,

  // COMMIT
  output logic         cm_valid,
  input  logic         cm_ready,
  output logic [3:0]   cm_slot,
  output logic [3:0]   cm_len,
  output logic [58:0]  cm_addr,
  output logic [31:0]  cm_first_mask,
  output logic [31:0]  cm_last_mask,
  output logic [2:0]   cm_ctx,

  // FINAL WORD
  output logic         hs_valid,
  input  logic         hs_ready,
  output logic [2:0]   hs_ctx,
  output logic [12:0]  hs_pid,
  output logic [3:0]   hs_reason
);

  localparam int RECORDS = 4;
  localparam int PAGES = 2;

  // PACKET STATE
  logic        stream_q;
  logic [1:0]  ctx_q;
  logic [12:0] pid_q;
  logic [3:0]  offset_q;
  logic [30:0] buffer_base_q;
  logic [30:0] chunk_base_q;
  logic        start_q;
  logic        abandon;
  logic        finish;
  logic        final_load;
  logic        word_end;
  logic        packet_end;
  logic        ended;
  logic        tail_write;               // last word of an ended packet not yet in staging
  logic        tail_fill;
  logic        hs_wait;                  // final word held until the last commit is taken
  logic        last_received;
  logic        first_beat;
  logic        first_burst;
  logic        data_done;
  logic        dropping;
  logic        bad_received;
  logic        fault_seen;
  logic        too_long_seen;
  logic [2:0]  hs_code;                  // the lane's own codes fit three bits
  logic        chk_done;
  logic        chk_is_dup;

  // CLOCK GATE
  logic gclk;
  logic sink;
  logic gate_enable;

  assign gate_enable = dsp_valid || busy || sink || ended || hs_valid || hs_wait;

  zcp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // GEOMETRY OF THE PACKET'S STREAM
  logic [23:0] stride;
  logic [13:0] payload_size;
  logic [17:0] line_bytes;
  logic [31:0] image_bytes;

  // The stream's half is copied at dispatch, so that the address and burst
  // arithmetic starts from flip-flops. The copy stays equal to the bank
  // because the parser writes the geometry only while every lane is idle.
  logic dispatch_clk;

  zcp_clock_gate u_dispatch_gate (
    .clk     (clk),
    .enable  (dsp_valid),
    .scan_en (scan_en),
    .gclk    (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk or negedge rst_n) begin
    if (!rst_n) begin
      stride <= '0;
      payload_size <= '0;
      line_bytes <= '0;
      image_bytes <= '0;
    end else begin
      stride <= dsp_stream ? cfg_stride[47:24] : cfg_stride[23:0];
      payload_size <= dsp_stream ? cfg_payload_size[27:14] : cfg_payload_size[13:0];
      line_bytes <= dsp_stream ? cfg_line_bytes[35:18] : cfg_line_bytes[17:0];
      image_bytes <= dsp_stream ? cfg_image_bytes[63:32] : cfg_image_bytes[31:0];
    end
  end

  // HANDSHAKES ON CLK_H EDGES
  logic hs_done;
  logic sa_accept;
  logic sf_accept;
  logic sw_accept;
  logic cm_accept;
  logic xl_accept;
  logic chk_hit;

  assign hs_done = h_tick && hs_valid && hs_ready;
  assign sa_accept = h_tick && sa_valid && sa_ready;
  assign sf_accept = h_tick && sf_valid && sf_ready;
  assign sw_accept = h_tick && sw_valid && sw_ready;
  assign cm_accept = h_tick && cm_valid && cm_ready;
  assign xl_accept = h_tick && xl_req_valid && xl_req_ready;
  assign chk_hit = h_tick && chk_valid && busy;

  // A host reset ends the packet at once and without a final word. A packet
  // otherwise ends when its final word is loaded, and the word then waits in
  // its own register while the lane takes the next packet. busy falls on that
  // edge, but the packet state is cleared one cycle later to keep the end
  // decision off the wide clear. No dispatch can come before then.
  assign abandon = busy && !rst_h_n;
  assign finish = abandon || ended;

  // DISPATCH
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      start_q <= 1'b0;
    end else begin
      start_q <= dsp_valid;
      if (dsp_valid) begin
        busy <= 1'b1;
      end else if (abandon || packet_end) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge dispatch_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_q <= 1'b0;
      ctx_q <= '0;
      pid_q <= '0;
      offset_q <= '0;
      buffer_base_q <= '0;
      chunk_base_q <= '0;
    end else begin
      stream_q <= dsp_stream;
      ctx_q <= dsp_ctx;
      pid_q <= dsp_pid;
      offset_q <= dsp_offset;
      buffer_base_q <= dsp_buffer_base;
      chunk_base_q <= dsp_chunk_base;
    end
  end

  // BEAT INPUT
  logic receiving;
  logic beat_accept;
  logic fifo_push;
  logic fifo_full;

  assign receiving = dsp_valid || (busy && !last_received) || sink;
  assign bt_ready = !fifo_full;
  assign beat_accept = bt_valid && bt_ready && receiving;
  assign fifo_push = beat_accept && !sink && !dropping && !abandon;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_received <= 1'b0;
      bad_received <= 1'b0;
      sink <= 1'b0;
    end else if (dsp_valid) begin
      // A beat taken while the lane still sinks an abandoned packet belongs to that
      // packet, and the sink goes on until its last beat, across a new dispatch.
      last_received <= beat_accept && bt_last && !sink;
      bad_received <= beat_accept && bt_last && bt_bad && !sink;
      sink <= sink && !(beat_accept && bt_last);
    end else if (abandon) begin
      last_received <= 1'b0;
      bad_received <= 1'b0;
      sink <= !last_received && !(beat_accept && bt_last);
    end else if (ended) begin
      last_received <= 1'b0;
      bad_received <= 1'b0;
    end else if (beat_accept && bt_last) begin
      last_received <= !sink;
      bad_received <= bt_bad && !sink;
      sink <= 1'b0;
    end
  end

  // BEAT BUFFER
  logic         fifo_flush;
  logic         fifo_pop;
  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_last;
  logic         head_bad;

  assign fifo_flush = finish || dropping;

  // The beat buffer's entry gates hang on clk beside this lane's gate, which
  // is only right while every push finds that gate open.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!fifo_push || gate_enable);
    end
  end

  zcp_lane_fifo u_fifo (
    .clk         (gclk),
    .ungated_clk (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .flush       (fifo_flush),
    .push        (fifo_push),
    .push_data   (bt_data),
    .push_keep   (bt_keep),
    .push_last   (bt_last),
    .push_bad    (bt_bad),
    .full        (fifo_full),
    .pop         (fifo_pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_keep   (head_keep),
    .head_last   (head_last),
    .head_bad    (head_bad)
  );

  // ADDRESS OF THE FIRST BYTE
  logic        place_done;
  logic [30:0] place_vaddr;
  logic        place_chunk;
  logic [17:0] place_line_rem;
  logic [13:0] place_image_rem;

  zcp_address_gen u_address_gen (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clear        (finish),
    .start        (start_q),
    .packet_id    (pid_q),
    .payload_size (payload_size),
    .line_bytes   (line_bytes),
    .image_bytes  (image_bytes),
    .stride       (stride),
    .buffer_base  (buffer_base_q),
    .chunk_base   (chunk_base_q),
    .done         (place_done),
    .vaddr        (place_vaddr),
    .chunk        (place_chunk),
    .line_rem     (place_line_rem),
    .image_rem    (place_image_rem)
  );

  // BURST PLAN
  logic        plan_clear;
  logic        plan_start;
  logic        desc_valid;
  logic        desc_ready;
  logic [30:0] desc_vaddr;
  logic [9:0]  desc_len;
  logic        plan_done;

  assign plan_clear = finish || dropping;
  assign plan_start = place_done && busy && !dropping;

  zcp_splitter u_splitter (
    .clk             (gclk),
    .rst_n           (rst_n),
    .clear           (plan_clear),
    .start           (plan_start),
    .start_vaddr     (place_vaddr),
    .start_chunk     (place_chunk),
    .start_line_rem  (place_line_rem),
    .start_image_rem (place_image_rem),
    .payload_size    (payload_size),
    .line_bytes      (line_bytes),
    .stride          (stride),
    .chunk_base      (chunk_base_q),
    .burst_valid     (desc_valid),
    .burst_ready     (desc_ready),
    .burst_vaddr     (desc_vaddr),
    .burst_len       (desc_len),
    .done            (plan_done)
  );

  // HEAD BEAT
  logic         head_hold;
  logic [127:0] hold_data;
  logic [4:0]   hold_end;
  logic         hold_last;
  logic         hold_bad;
  logic [4:0]   lane_pos;
  logic [4:0]   head_end;
  logic         hold_pop;
  logic         hold_load;

  always_comb begin
    head_end = '0;
    for (int lane = 0; lane < 16; lane++) begin
      if (head_keep[lane]) begin
        head_end = 5'(lane + 1);
      end
    end
  end

  assign hold_load = head_valid && (!head_hold || hold_pop) && busy && !dropping;
  assign fifo_pop = hold_load;

  // BURST RECORDS
  // A record is opened with the burst, given its slot and length when its
  // last word reaches the staging register, and committed in order.
  logic [6:0] rec_word [RECORDS];
  logic [4:0] rec_first [RECORDS];
  logic [4:0] rec_last [RECORDS];
  logic       rec_new_page [RECORDS];
  logic [3:0] rec_slot [RECORDS];
  logic [3:0] rec_len [RECORDS];
  logic       rec_written [RECORDS];
  logic [2:0] rec_open_ptr;             // record being filled by the passes
  logic [2:0] rec_word_ptr;             // record whose words go to staging
  logic [2:0] rec_commit_ptr;           // next record to commit
  logic [2:0] rec_in_use;
  logic [1:0] open_index;
  logic [1:0] word_index;
  logic [1:0] commit_index;

  assign rec_in_use = rec_open_ptr - rec_commit_ptr;
  assign open_index = rec_open_ptr[1:0];
  assign word_index = rec_word_ptr[1:0];
  assign commit_index = rec_commit_ptr[1:0];

  // PAGES TO TRANSLATE
  logic [18:0] page_vpn [PAGES];
  logic [PAGES-1:0][51:0] page_ppn;       // packed, since each page loads under its own gate
  logic [1:0]  page_push_ptr;
  logic [1:0]  page_xl_ptr;
  logic [1:0]  page_pop_ptr;
  logic [18:0] last_vpn;
  logic        page_space;

  assign page_space = (page_push_ptr - page_pop_ptr) != 2'd2;

  // PASSES
  logic        burst_open;
  logic [9:0]  burst_rem;
  logic [4:0]  dest_lane;
  logic [3:0]  rotate;
  logic [4:0]  last_offset;
  logic        has_bytes;
  logic [4:0]  avail;
  logic        fits;
  logic [4:0]  pass_count;
  logic        pass_close;
  logic        pass_pop;
  logic        pass_valid;
  logic        pass_ready;
  logic        pass_issue;
  logic        empty_pop;
  logic        new_page;
  logic        open_burst;
  logic        chain_open;
  logic        seam_ready;
  logic        seam_pass;
  logic        seam;
  logic        opening;
  logic [1:0]  opening_index;
  logic [3:0]  next_lane;
  logic        too_long;
  logic        bad_flag;
  logic [4:0]  pass_end_offset;
  logic [4:0]  close_offset;

  assign fits = (burst_rem <= {5'b0, avail});
  assign pass_count = (fits && !seam_ready) ? burst_rem[4:0] : avail;
  assign pass_close = fits || hold_last;
  assign pass_pop = (burst_rem >= {5'b0, avail});
  assign pass_end_offset = dest_lane + pass_count - 1'b1;
  assign close_offset = (pass_count != '0) ? pass_end_offset : last_offset;

  assign pass_valid = busy && !dropping && head_hold && burst_open && (has_bytes || hold_last);
  assign pass_issue = pass_valid && pass_ready;
  assign empty_pop = busy && !dropping && head_hold && !has_bytes && !(burst_open && hold_last);

  // A burst that ends inside the beat hands over to the next one in the same
  // cycle. One that ends with the beat waits until the next beat shows data,
  // so that no burst is opened for bytes that never come.
  assign new_page = first_burst || (desc_vaddr[30:12] != last_vpn);
  assign open_burst = busy && !dropping && has_bytes && !burst_open && desc_valid && (rec_in_use != 3'd4) && (!new_page || page_space);
  assign chain_open = pass_issue && pass_close && !pass_pop && !seam_pass && desc_valid && (rec_in_use != 3'd3) && (!new_page || page_space);

  // When a burst ends on a word edge and the next one starts on one, the
  // rotation is unchanged and the rest of the beat goes through in the same
  // pass. The next burst then holds at least the 16 bytes of a beat.
  assign seam_ready = desc_valid && (desc_vaddr[4:0] == '0) && (burst_rem == 10'd32 - {5'b0, dest_lane}) && (desc_len >= 10'd16) && !hold_last && (rec_in_use != 3'd3) && (!new_page || page_space);
  assign seam_pass = fits && !pass_pop && seam_ready;
  assign seam = pass_issue && seam_pass;
  assign opening = open_burst || chain_open || seam;
  assign opening_index = (chain_open || seam) ? open_index + 1'b1 : open_index;
  assign next_lane = chain_open ? lane_pos[3:0] + pass_count[3:0] : lane_pos[3:0];
  assign desc_ready = opening;
  assign too_long = busy && !dropping && has_bytes && !burst_open && !desc_valid && plan_done;

  assign hold_pop = (pass_issue && (pass_pop || seam_pass)) || empty_pop;
  assign bad_flag = hold_pop && hold_last && hold_bad;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_hold <= 1'b0;
      lane_pos <= '0;
      first_beat <= 1'b0;
      data_done <= 1'b0;
    end else if (dsp_valid) begin
      first_beat <= 1'b1;
      data_done <= 1'b0;
    end else if (finish || dropping) begin
      head_hold <= 1'b0;
      lane_pos <= '0;
      first_beat <= 1'b0;
    end else begin
      if (hold_load) begin
        head_hold <= 1'b1;
        lane_pos <= first_beat ? {1'b0, offset_q} : 5'd0;
        first_beat <= 1'b0;
      end else if (hold_pop) begin
        head_hold <= 1'b0;
      end else if (pass_issue) begin
        lane_pos <= lane_pos + pass_count;
      end
      if (hold_pop && hold_last) begin
        data_done <= 1'b1;
      end
    end
  end

  // REST OF THE HELD BEAT
  // avail (hold_end - lane_pos, modulo 32) and has_bytes are registered and
  // kept in step with lane_pos and hold_end, to keep the subtraction out of
  // the pass decision. On a load the start lane is taken off before the keep
  // bits select, which leaves no adder behind the FIFO read.
  logic [4:0] load_pos;
  logic [4:0] load_avail;
  logic       load_has_bytes;
  logic [4:0] kept_avail;
  logic       kept_has_bytes;
  logic [4:0] short_pos;
  logic       short_pass;
  logic [4:0] avail_left;

  // {has_bytes, avail} of the head beat with the next byte at lane pos
  function automatic logic [5:0] head_rest(input logic [15:0] keep, input logic [4:0] pos);
    logic [4:0] rest;
    logic       has;
    rest = 5'd0 - pos;
    has = 1'b0;
    for (int lane = 0; lane < 16; lane++) begin
      if (keep[lane]) begin
        rest = 5'(lane + 1) - pos;
      end
      if (keep[lane] && (5'(lane) >= pos)) begin
        has = 1'b1;
      end
    end
    return {has, rest};
  endfunction

  assign load_pos = first_beat ? {1'b0, offset_q} : 5'd0;
  assign {load_has_bytes, load_avail} = head_rest(head_keep, load_pos);
  assign {kept_has_bytes, kept_avail} = head_rest(head_keep, lane_pos);

  assign short_pos = lane_pos + burst_rem[4:0];
  assign short_pass = fits && !seam_ready;

  // When a pass ends the burst inside the beat, burst_rem is at most avail
  // and avail_left bytes stay. A seam starts the next burst with them.
  assign avail_left = avail - burst_rem[4:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      avail <= '0;
      has_bytes <= 1'b0;
    end else if (dsp_valid) begin
      if (hold_load) begin
        avail <= kept_avail;
        has_bytes <= head_hold && kept_has_bytes;
      end
    end else if (finish || dropping) begin
      avail <= hold_load ? head_end : hold_end;
      has_bytes <= 1'b0;
    end else if (hold_load) begin
      avail <= load_avail;
      has_bytes <= load_has_bytes;
    end else if (hold_pop) begin
      has_bytes <= 1'b0;
    end else if (pass_issue) begin
      avail <= short_pass ? avail_left : 5'd0;
      has_bytes <= short_pass && (short_pos < hold_end);
    end
  end

  logic hold_clk;

  zcp_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= head_data;
    hold_end <= head_end;
    hold_last <= head_last;
    hold_bad <= head_bad;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      burst_rem <= '0;
      dest_lane <= '0;
      rotate <= '0;
      last_offset <= '0;
      first_burst <= 1'b0;
      last_vpn <= '0;
    end else if (dsp_valid) begin
      burst_open <= 1'b0;
      first_burst <= 1'b1;
    end else if (finish || dropping) begin
      burst_open <= 1'b0;
    end else if (seam) begin
      burst_rem <= desc_len - {5'b0, avail_left};
      dest_lane <= dest_lane + avail;
      last_offset <= pass_end_offset;
      first_burst <= 1'b0;
      last_vpn <= desc_vaddr[30:12];
    end else if (opening) begin
      burst_open <= 1'b1;
      burst_rem <= desc_len;
      dest_lane <= desc_vaddr[4:0];
      rotate <= desc_vaddr[3:0] - next_lane;
      first_burst <= 1'b0;
      last_vpn <= desc_vaddr[30:12];
    end else if (pass_issue) begin
      burst_rem <= burst_rem - {5'b0, pass_count};
      dest_lane <= dest_lane + pass_count;
      last_offset <= close_offset;
      if (pass_close) begin
        burst_open <= 1'b0;
      end
    end
  end

  // BYTE SHIFTER
  logic         shift_flush;
  logic         word_valid;
  logic         word_take;
  logic [255:0] word_data;
  logic [31:0]  word_mask;
  logic         word_last;
  logic         word_empty;

  assign shift_flush = finish || dropping;

  zcp_byte_shifter u_byte_shifter (
    .clk       (gclk),
    .rst_n     (rst_n),
    .flush     (shift_flush),
    .in_valid  (pass_valid),
    .in_ready  (pass_ready),
    .in_data   (hold_data),
    .in_rotate (rotate),
    .in_start  (dest_lane),
    .in_count  (pass_count),
    .in_close  (pass_close && !seam_pass),
    .in_seam   (seam_pass),
    .out_valid (word_valid),
    .out_ready (word_take),
    .out_data  (word_data),
    .out_mask  (word_mask),
    .out_last  (word_last),
    .out_empty (word_empty)
  );

  // STAGING SLOTS
  logic        spare_valid;
  logic [3:0]  spare_slot;
  logic [15:0] owned;
  logic [15:0] owned_set;
  logic [15:0] owned_clear;
  logic [15:0] owned_next;
  logic [2:0]  rec_pending;
  logic        unslotted;
  logic        need_spare;
  logic        spare_unneeded;
  logic        cleanup;
  logic        sf_start;
  logic [3:0]  lowest_owned;

  logic        o_has_slot;
  logic [3:0]  o_slot;
  logic [3:0]  o_index;
  logic        o_last;
  logic [1:0]  o_rec;
  logic        o_free;
  logic        o_slot_ok;
  logic [3:0]  slot_pick;
  logic [3:0]  index_pick;

  // One spare slot is held while a burst without a slot is known, so that the
  // first word of the next burst does not wait for a grant. A dropped packet
  // gives its slots back only after its last staging write and commit, so
  // staging never sees a write to a freed slot.
  assign rec_pending = rec_open_ptr - rec_word_ptr + {2'b0, burst_open};
  assign unslotted = (rec_pending > {2'b0, o_has_slot});
  assign need_spare = busy && !dropping && !spare_valid && !sa_valid && (unslotted || ((desc_valid || first_burst) && !data_done));
  assign spare_unneeded = spare_valid && data_done && !unslotted;
  assign cleanup = dropping && !sw_valid && !cm_valid && !sa_valid && (owned != '0);
  assign sf_start = h_tick && busy && !sf_valid && (cleanup || (!dropping && spare_unneeded));

  always_comb begin
    lowest_owned = '0;
    for (int slot = 15; slot >= 0; slot--) begin
      if (owned[slot]) begin
        lowest_owned = 4'(slot);
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sa_valid <= 1'b0;
      spare_valid <= 1'b0;
      spare_slot <= '0;
      sf_valid <= 1'b0;
      sf_slot <= '0;
    end else if (finish) begin
      sa_valid <= 1'b0;
      spare_valid <= 1'b0;
      sf_valid <= 1'b0;
    end else begin
      if (h_tick && need_spare) begin
        sa_valid <= 1'b1;
      end else if (sa_accept) begin
        sa_valid <= 1'b0;
      end

      if (sa_accept) begin
        spare_valid <= 1'b1;
        spare_slot <= sa_slot;
      end else if (dropping || sf_start || word_take && !word_empty && !o_has_slot) begin
        spare_valid <= 1'b0;
      end

      if (sf_start) begin
        sf_valid <= 1'b1;
        sf_slot <= dropping ? lowest_owned : spare_slot;
      end else if (sf_accept) begin
        sf_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    owned_set = '0;
    owned_clear = '0;
    if (sa_accept) begin
      owned_set[sa_slot] = 1'b1;
    end
    if (cm_accept) begin
      owned_clear[cm_slot] = 1'b1;
    end
    if (sf_accept) begin
      owned_clear[sf_slot] = 1'b1;
    end
  end

  assign owned_next = (owned | owned_set) & ~owned_clear;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= '0;
    end else if (finish) begin
      owned <= '0;
    end else begin
      owned <= owned_next;
    end
  end

  // STAGING WRITES
  // A word moves to the staging register only on a clk_h edge.
  assign o_free = !sw_valid || sw_ready;
  assign o_slot_ok = word_empty || o_has_slot || spare_valid;
  assign word_take = h_tick && busy && !dropping && word_valid && o_free && o_slot_ok;
  assign slot_pick = o_has_slot ? o_slot : spare_slot;
  assign index_pick = o_has_slot ? o_index + 1'b1 : 4'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sw_valid <= 1'b0;
      o_has_slot <= 1'b0;
      o_slot <= '0;
      o_index <= '0;
      o_last <= 1'b0;
      o_rec <= '0;
    end else if (!rst_h_n) begin
      sw_valid <= 1'b0;
      o_has_slot <= 1'b0;
    end else begin
      if (word_take && !word_empty) begin
        sw_valid <= 1'b1;
        o_slot <= slot_pick;
        o_index <= index_pick;
        o_has_slot <= !word_last;
        o_last <= word_last;
        o_rec <= rec_word_ptr[1:0];
      end else if (word_take) begin
        sw_valid <= sw_valid && !sw_ready;
        o_has_slot <= 1'b0;
      end else if (sw_accept) begin
        sw_valid <= 1'b0;
      end
      if (dropping || ended) begin
        o_has_slot <= 1'b0;
      end

      // The word left behind by an ended packet must not mark a record of
      // the next one when staging takes it.
      if (ended) begin
        o_last <= 1'b0;
      end
    end
  end

  logic staging_clk;

  zcp_clock_gate u_staging_gate (
    .clk     (clk),
    .enable  (word_take && !word_empty),
    .scan_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    sw_data <= word_data;
    sw_mask <= word_mask;
    sw_addr <= {slot_pick, index_pick};
  end

  // RECORD QUEUE
  logic       commit_written;
  logic       commit_ready;
  logic       cm_load;

  // The commit may go out on the clk_h edge that writes the burst's last word.
  assign commit_written = rec_written[commit_index] || (sw_accept && o_last && (o_rec == commit_index));
  assign commit_ready = (rec_commit_ptr != rec_word_ptr) && commit_written && (!rec_new_page[commit_index] || (page_pop_ptr != page_xl_ptr));
  assign cm_load = h_tick && busy && !dropping && !cm_valid && commit_ready && chk_done && !chk_is_dup;

  always_ff @(posedge gclk) begin
    if (opening) begin
      rec_word[opening_index] <= desc_vaddr[11:5];
      rec_first[opening_index] <= desc_vaddr[4:0];
      rec_new_page[opening_index] <= new_page;
    end
  end

  always_ff @(posedge gclk) begin
    if (pass_issue && pass_close) begin
      rec_last[open_index] <= seam_pass ? 5'd31 : close_offset;
    end
    if (word_take && word_last) begin
      rec_slot[word_index] <= word_empty ? o_slot : slot_pick;
      rec_len[word_index] <= word_empty ? o_index : index_pick;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int rec = 0; rec < RECORDS; rec++) begin
        rec_written[rec] <= 1'b0;
      end
    end else begin
      for (int rec = 0; rec < RECORDS; rec++) begin
        if (opening && (opening_index == 2'(rec))) begin
          rec_written[rec] <= 1'b0;
        end else if (word_take && word_empty && (word_index == 2'(rec))) begin
          rec_written[rec] <= 1'b1;
        end else if (sw_accept && o_last && (o_rec == 2'(rec))) begin
          rec_written[rec] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rec_open_ptr <= '0;
      rec_word_ptr <= '0;
      rec_commit_ptr <= '0;
    end else if (finish || dropping) begin
      rec_open_ptr <= '0;
      rec_word_ptr <= '0;
      rec_commit_ptr <= '0;
    end else begin
      if (pass_issue && pass_close) begin
        rec_open_ptr <= rec_open_ptr + 1'b1;
      end
      if (word_take && word_last) begin
        rec_word_ptr <= rec_word_ptr + 1'b1;
      end
      if (cm_load) begin
        rec_commit_ptr <= rec_commit_ptr + 1'b1;
      end
    end
  end

  // COMMIT
  logic [51:0] cm_ppn;
  logic [6:0]  cm_word;
  logic [4:0]  cm_first_offset;
  logic [4:0]  cm_last_offset;

  logic commit_enable;
  logic ppn_enable;
  logic commit_clk;
  logic ppn_clk;

  assign commit_enable = rst_h_n && (cm_load || tail_fill);
  assign ppn_enable = commit_enable && rec_new_page[commit_index];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cm_valid <= 1'b0;
    end else if (!rst_h_n) begin
      cm_valid <= 1'b0;
    end else if (cm_load || (tail_write && sw_accept)) begin
      cm_valid <= 1'b1;
    end else if (cm_accept) begin
      cm_valid <= 1'b0;
    end
  end

  zcp_clock_gate u_commit_gate (
    .clk     (clk),
    .enable  (commit_enable),
    .scan_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_slot <= '0;
      cm_len <= '0;
      cm_word <= '0;
      cm_first_offset <= '0;
      cm_last_offset <= '0;
      cm_ctx <= '0;
    end else begin
      cm_slot <= rec_slot[commit_index];
      cm_len <= rec_len[commit_index];
      cm_word <= rec_word[commit_index];
      cm_first_offset <= rec_first[commit_index];
      cm_last_offset <= rec_last[commit_index];
      cm_ctx <= {stream_q, ctx_q};
    end
  end

  zcp_clock_gate u_ppn_gate (
    .clk     (clk),
    .enable  (ppn_enable),
    .scan_en (scan_en),
    .gclk    (ppn_clk)
  );

  always_ff @(posedge ppn_clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_ppn <= '0;
    end else begin
      cm_ppn <= page_ppn[page_pop_ptr[0]];
    end
  end

  assign cm_addr = {cm_ppn, cm_word};

  // The write master strobes a one-word burst with the last mask alone, so
  // both masks hold the first and the last offset for such a burst.
  logic [31:0] from_first;
  logic [31:0] to_last;
  logic        cm_single;

  assign cm_single = (cm_len == '0);

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      from_first[lane] = (5'(lane) >= cm_first_offset);
      to_last[lane] = (5'(lane) <= cm_last_offset);
      cm_first_mask[lane] = from_first[lane] && (to_last[lane] || !cm_single);
      cm_last_mask[lane] = to_last[lane] && (from_first[lane] || !cm_single);
    end
  end

  // TRANSLATION
  // A fault outranks the bad flag and a packet that is too long, so after
  // those drops every page already queued is still translated.
  logic xl_open;
  logic xl_pending;
  logic xl_wanted;
  logic xl_start;
  logic xl_answer;
  logic xl_fault;

  assign xl_pending = (page_xl_ptr != page_push_ptr);
  assign xl_wanted = xl_pending && !fault_seen && !chk_is_dup;
  assign xl_start = h_tick && busy && !xl_req_valid && !xl_open && xl_wanted;
  assign xl_answer = h_tick && xl_rsp_valid && (xl_open || xl_accept) && (xl_rsp_epoch == xl_req_epoch);
  assign xl_fault = xl_answer && xl_rsp_fault;
  assign xl_req_stream = stream_q;

  logic request_enable;
  logic request_clk;

  assign request_enable = xl_start && !finish;

  zcp_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (request_enable),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      xl_req_vpn <= '0;
      xl_req_epoch <= '0;
    end else begin
      xl_req_vpn <= page_vpn[page_xl_ptr[0]];
      xl_req_epoch <= xl_req_epoch + 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      xl_req_valid <= 1'b0;
      xl_open <= 1'b0;
    end else if (finish) begin
      xl_req_valid <= 1'b0;
      xl_open <= 1'b0;
    end else begin
      if (xl_start) begin
        xl_req_valid <= 1'b1;
      end else if (xl_accept) begin
        xl_req_valid <= 1'b0;
      end
      if (xl_answer) begin
        xl_open <= 1'b0;
      end else if (xl_accept) begin
        xl_open <= 1'b1;
      end
    end
  end

  logic [PAGES-1:0] ppn_store_enable;

  always_ff @(posedge gclk) begin
    if (opening && new_page) begin
      page_vpn[page_push_ptr[0]] <= desc_vaddr[30:12];
    end
  end

  for (genvar page = 0; page < PAGES; page++) begin : g_page
    logic ppn_store_clk;

    assign ppn_store_enable[page] = xl_answer && !xl_rsp_fault && (page_xl_ptr[0] == 1'(page));

    zcp_clock_gate u_ppn_store_gate (
      .clk     (clk),
      .enable  (ppn_store_enable[page]),
      .scan_en (scan_en),
      .gclk    (ppn_store_clk)
    );

    always_ff @(posedge ppn_store_clk) begin
      page_ppn[page] <= xl_rsp_ppn;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      page_push_ptr <= '0;
      page_xl_ptr <= '0;
      page_pop_ptr <= '0;
    end else if (finish || dsp_valid) begin
      page_push_ptr <= '0;
      page_xl_ptr <= '0;
      page_pop_ptr <= '0;
    end else begin
      if (opening && new_page) begin
        page_push_ptr <= page_push_ptr + 1'b1;
      end
      if (xl_answer && !xl_rsp_fault) begin
        page_xl_ptr <= page_xl_ptr + 1'b1;
      end
      if (cm_load && rec_new_page[commit_index]) begin
        page_pop_ptr <= page_pop_ptr + 1'b1;
      end
    end
  end

  // CHECK ANSWER AND DROPS
  // The reason is settled at the final word: duplicate, fault, bad flag,
  // then too long.
  logic       drop_now;
  logic [2:0] drop_code;

  assign drop_now = (chk_hit && chk_dup) || too_long || bad_flag || xl_fault;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      chk_done <= 1'b0;
      chk_is_dup <= 1'b0;
      dropping <= 1'b0;
      fault_seen <= 1'b0;
      too_long_seen <= 1'b0;
    end else if (finish || dsp_valid) begin
      chk_done <= 1'b0;
      chk_is_dup <= 1'b0;
      dropping <= 1'b0;
      fault_seen <= 1'b0;
      too_long_seen <= 1'b0;
    end else begin
      if (chk_hit) begin
        chk_done <= 1'b1;
        chk_is_dup <= chk_dup;
      end
      if (drop_now) begin
        dropping <= 1'b1;
      end
      if (xl_fault) begin
        fault_seen <= 1'b1;
      end
      if (too_long) begin
        too_long_seen <= 1'b1;
      end
    end
  end

  always_comb begin
    if (chk_is_dup) begin
      drop_code = 3'(zcp_pkg::DROP_DUPLICATE);
    end else if (fault_seen) begin
      drop_code = 3'(zcp_pkg::DROP_FAULT);
    end else if (bad_received) begin
      drop_code = 3'(zcp_pkg::DROP_BAD_FLAG);
    end else if (too_long_seen) begin
      drop_code = 3'(zcp_pkg::DROP_BAD_ID);
    end else begin
      drop_code = 3'(zcp_pkg::DROP_NONE);
    end
  end

  // FINAL WORD
  logic cm_idle;
  logic records_empty;
  logic requests_idle;
  logic good_end;
  logic drop_end;

  // Judged on the state after this clk_h edge, so the final word can follow
  // the last commit or slot release on the same edge.
  assign cm_idle = !cm_valid || cm_accept;
  assign records_empty = (rec_commit_ptr == rec_open_ptr) && !burst_open && cm_idle;
  assign requests_idle = !sa_valid && (!sf_valid || sf_accept) && (owned_next == '0) && !xl_req_valid && !xl_open && (!sw_valid || sw_accept);
  assign good_end = !dropping && data_done && records_empty && requests_idle && chk_done && !chk_is_dup;
  assign drop_end = dropping && last_received && chk_done && cm_idle && requests_idle && !xl_wanted;

  assign final_load = h_tick && busy && rst_h_n && !hs_valid && !hs_wait && (good_end || drop_end);

  // EARLY END AT THE LAST WORD
  // A good packet whose last burst is the only one left also ends when that
  // burst's last word goes to the staging register. The word, its commit and
  // the final word then follow on the same edges as before, from their own
  // registers, while the lane already takes the next packet.
  logic tail_ready;

  assign tail_ready = data_done && !burst_open && (rec_open_ptr == rec_word_ptr + 1'b1) && (rec_commit_ptr == rec_word_ptr)
                      && !cm_valid && chk_done && !chk_is_dup && (page_xl_ptr == page_push_ptr) && !xl_req_valid && !xl_open
                      && !sa_valid && !sf_valid && (!spare_valid || !o_has_slot);
  assign word_end = word_take && word_last && !word_empty && tail_ready && rst_h_n && !hs_valid && !hs_wait;
  assign packet_end = final_load || word_end;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ended <= 1'b0;
    end else begin
      ended <= packet_end;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tail_write <= 1'b0;
      tail_fill <= 1'b0;
      hs_wait <= 1'b0;
    end else if (!rst_h_n) begin
      tail_write <= 1'b0;
      tail_fill <= 1'b0;
      hs_wait <= 1'b0;
    end else begin
      tail_fill <= word_end;
      if (word_end) begin
        tail_write <= 1'b1;
      end else if (sw_accept) begin
        tail_write <= 1'b0;
      end
      if (word_end) begin
        hs_wait <= 1'b1;
      end else if (cm_accept) begin
        hs_wait <= 1'b0;
      end
    end
  end

  logic final_enable;
  logic final_clk;

  assign final_enable = rst_h_n && packet_end;

  zcp_clock_gate u_final_gate (
    .clk     (clk),
    .enable  (final_enable),
    .scan_en (scan_en),
    .gclk    (final_clk)
  );

  always_ff @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_code <= 3'(zcp_pkg::DROP_NONE);
      hs_ctx <= '0;
      hs_pid <= '0;
    end else begin
      hs_code <= drop_code;
      hs_ctx <= {stream_q, ctx_q};
      hs_pid <= pid_q;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hs_valid <= 1'b0;
    end else if (!rst_h_n) begin
      hs_valid <= 1'b0;
    end else if (packet_end) begin
      hs_valid <= final_load;
    end else if (hs_wait && cm_accept) begin
      hs_valid <= 1'b1;
    end else if (hs_done) begin
      hs_valid <= 1'b0;
    end
  end

  assign hs_reason = {1'b0, hs_code};

  // GATES BESIDE THE LANE GATE
  // These gates hang on clk rather than behind gclk, so each enable must
  // imply the lane gate's.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!dsp_valid || gate_enable);
      assert (!hold_load || gate_enable);
      assert (!(word_take && !word_empty) || gate_enable);
      assert (!commit_enable || gate_enable);
      assert (!request_enable || gate_enable);
      assert (!(|ppn_store_enable) || gate_enable);
      assert (!final_enable || gate_enable);
    end
  end

endmodule
