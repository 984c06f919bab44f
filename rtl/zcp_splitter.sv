// Burst planner that cuts a packet's bytes at line ends, the image end and pages.
module zcp_splitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [30:0] start_vaddr,
  input  logic        start_chunk,
  input  logic [17:0] start_line_rem,
  input  logic [13:0] start_image_rem,
  input  logic [13:0] payload_size,
  input  logic [17:0] line_bytes,
  input  logic [23:0] stride,
  input  logic [30:0] chunk_base,
  output logic        burst_valid,
  input  logic        burst_ready,
  output logic [30:0] burst_vaddr,
  output logic [9:0]  burst_len,        // bytes, 1 to 512
  output logic        done              // every burst was handed out
);

  typedef enum logic [2:0] {
    IDLE,
    PLAN,
    ADVANCE,
    MOVE,
    FINISHED
  } state_t;

  state_t      state;

  logic [11:0] page_offset;
  logic [18:0] page_number;
  logic        in_chunk;
  logic [17:0] line_rem;
  logic [13:0] image_rem;
  logic [13:0] payload_rem;
  logic [9:0]  length;

  logic [12:0] gap_low;
  logic [11:0] gap_high;

  logic [11:0] limit_offset;
  logic        limit_chunk;
  logic [17:0] limit_line_rem;
  logic [13:0] limit_payload_rem;
  logic [9:0]  page_limit;
  logic [9:0]  line_limit;
  logic [9:0]  payload_limit;
  logic [9:0]  page_room;
  logic [9:0]  rem_room;
  logic [9:0]  plan_length;

  logic [12:0] next_offset;
  logic [13:0] gap_offset;
  logic        line_end;
  logic        image_end;
  logic        last_burst;

  // LINE GAP
  // Stride minus line length is kept in two registered halves. This is safe
  // because the geometry holds still for the whole packet.
  always_ff @(posedge clk) begin
    gap_low <= {1'b0, stride[11:0]} - {1'b0, line_bytes[11:0]};
    gap_high <= stride[23:12] - {6'b0, line_bytes[17:12]} - {11'b0, gap_low[12]};
  end

  // BURST LENGTH
  // The limits are found from the position that IDLE or MOVE loads, one
  // cycle before PLAN, which then takes only the smaller of two. Only the
  // last 512 bytes of a page can put the page end nearer than the 16-word
  // limit.
  always_comb begin
    if (state == IDLE) begin
      limit_offset = start_vaddr[11:0];
      limit_chunk = start_chunk;
      limit_line_rem = start_line_rem;
      limit_payload_rem = payload_size;
    end else begin
      limit_offset = image_end ? chunk_base[11:0] : (line_end ? gap_offset[11:0] : next_offset[11:0]);
      limit_chunk = in_chunk || image_end;
      limit_line_rem = (line_end && !image_end) ? line_bytes : line_rem;
      limit_payload_rem = payload_rem;
    end
  end

  assign page_limit = (limit_offset[11:9] == 3'b111) ? (10'd512 - {1'b0, limit_offset[8:0]}) : (10'd512 - {5'b0, limit_offset[4:0]});
  assign line_limit = (limit_chunk || (limit_line_rem[17:9] != '0) || (limit_line_rem == '0)) ? 10'd512 : limit_line_rem[9:0];
  assign payload_limit = (limit_payload_rem[13:9] != '0) ? 10'd512 : limit_payload_rem[9:0];

  always_ff @(posedge clk) begin
    if ((state == IDLE) || (state == MOVE)) begin
      page_room <= page_limit;
      rem_room <= (payload_limit < line_limit) ? payload_limit : line_limit;
    end
  end

  assign plan_length = (page_room < rem_room) ? page_room : rem_room;

  // PLANNER
  assign done = (state == FINISHED) && !burst_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      burst_valid <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      burst_valid <= 1'b0;
    end else begin
      if (burst_valid && burst_ready) begin
        burst_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= (payload_size == '0) ? FINISHED : PLAN;
          end
        end
        PLAN: begin
          if (!burst_valid || burst_ready) begin
            burst_valid <= 1'b1;
            state <= ADVANCE;
          end
        end
        ADVANCE: begin
          state <= last_burst ? FINISHED : MOVE;
        end
        MOVE: begin
          state <= PLAN;
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  assign last_burst = (payload_rem == {4'b0, length});

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      page_offset <= start_vaddr[11:0];
      page_number <= start_vaddr[30:12];
      in_chunk <= start_chunk;
      line_rem <= start_line_rem;
      image_rem <= start_image_rem;
      payload_rem <= payload_size;
    end

    if ((state == PLAN) && (!burst_valid || burst_ready)) begin
      burst_vaddr <= {page_number, page_offset};
      burst_len <= plan_length;
      length <= plan_length;
    end

    if (state == ADVANCE) begin
      next_offset <= {1'b0, page_offset} + {3'b0, length};
      gap_offset <= {2'b0, page_offset} + {4'b0, length} + {2'b0, gap_low[11:0]};
      line_end <= !in_chunk && (line_rem == {8'b0, length});
      image_end <= !in_chunk && (line_rem == {8'b0, length}) && (image_rem == {4'b0, length});
      line_rem <= line_rem - {8'b0, length};
      image_rem <= image_rem - {4'b0, length};
      payload_rem <= payload_rem - {4'b0, length};
    end

    if (state == MOVE) begin
      if (image_end) begin
        page_offset <= chunk_base[11:0];
        page_number <= chunk_base[30:12];
        in_chunk <= 1'b1;
      end else if (line_end) begin
        page_offset <= gap_offset[11:0];
        page_number <= page_number + {7'b0, gap_high} + {17'b0, gap_offset[13:12]};
        line_rem <= line_bytes;
      end else begin
        page_offset <= next_offset[11:0];
        page_number <= page_number + {18'b0, next_offset[12]};
      end
    end
  end

endmodule
