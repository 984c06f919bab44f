// Staging buffer of 16 burst slots between the lanes and the write master.
module zcp_staging #(
  parameter int NUM_LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_c_n,
  output logic [NUM_LANES-1:0]   sa_ready,
  input  logic [NUM_LANES-1:0]   sa_valid,
  output logic [3:0]             sa_slot,
  input  logic [NUM_LANES-1:0]   sf_valid,
  output logic [NUM_LANES-1:0]   sf_ready,
  input  logic [NUM_LANES*4-1:0] sf_slot,
  input  logic [NUM_LANES-1:0]   sw_valid,
  output logic [NUM_LANES-1:0]   sw_ready,
  input  logic [NUM_LANES*8-1:0] sw_addr,
  input  logic [NUM_LANES*256-1:0] sw_data,
  input  logic [NUM_LANES*32-1:0] sw_mask,
  input  logic                   take_valid,
  input  logic [3:0]             take_slot,
  input  logic                   rel_valid,
  input  logic [3:0]             rel_slot,
  input  logic                   rd_en,
  input  logic [7:0]             rd_addr,
  output logic [255:0]           rd_data
);

  localparam int NL = NUM_LANES;
  localparam int LANE_W = (NL > 1) ? $clog2(NL) : 1;

  typedef enum logic [1:0] {
    OWNER_FREE   = 2'd0,
    OWNER_LANE   = 2'd1,
    OWNER_MASTER = 2'd2
  } owner_t;

  logic running;

  // Cleared synchronously, because the lanes of another reset domain read it
  // through sf_ready and sw_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // One flat vector each, slot s at [2*s +: 2] and [LANE_W*s +: LANE_W], so
  // that every reader names the state bits alike (an unpacked array of an
  // enum is flattened in element order by one reader and kept by another).
  logic [31:0]          owner;
  logic [16*LANE_W-1:0] owner_lane;
  logic [15:0]       slot_free;

  // SLOT STATE VIEWS
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      slot_free[s] = (owner[2*s +: 2] == OWNER_FREE);
    end
  end

  // SLOT OFFER
  // A slot is offered to one asking lane at a time and held until taken,
  // because sa_slot is shared by every lane. Requests are registered first to
  // keep the lane ports off the owner table.
  logic [NL-1:0]     offer_valid;
  logic [3:0]        offer_slot;
  logic [LANE_W-1:0] offer_pointer;
  logic [NL-1:0]     offer_taken;
  logic [NL-1:0]     asking;
  logic              offer_pick_valid;
  logic [LANE_W-1:0] offer_pick_lane;
  logic [2*NL-1:0]   asking_twice;
  logic [NL-1:0]     asking_rotated;
  logic [LANE_W-1:0] offer_pick_offset;
  logic [LANE_W:0]   offer_pick_sum;
  logic              free_pick_valid;
  logic [3:0]        free_pick_slot;
  logic              offer_make;

  // The ready goes through a gate of its own (offer_valid is never set while
  // running is low), so that the offer register is not named after a lane's
  // port when the design is read flat.
  assign sa_ready = offer_valid & {NL{running}};
  assign sa_slot = offer_slot;
  assign offer_taken = offer_valid & sa_valid;

  always_comb begin
    free_pick_valid = 1'b0;
    free_pick_slot = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_pick_valid = 1'b1;
        free_pick_slot = 4'(s);
      end
    end
  end

  // Round robin from offer_pointer: bit k of asking_rotated is lane
  // offer_pointer + k (mod NL), the lowest such bit wins, and the lane is
  // offer_pointer plus its offset, wrapped once.
  assign asking_twice = {asking, asking};
  assign asking_rotated = asking_twice[offer_pointer +: NL];
  assign offer_pick_valid = asking_rotated != '0;

  always_comb begin
    offer_pick_offset = '0;
    for (int k = NL - 1; k >= 0; k--) begin
      if (asking_rotated[k]) begin
        offer_pick_offset = LANE_W'(k);
      end
    end
  end

  assign offer_pick_sum = {1'b0, offer_pointer} + {1'b0, offer_pick_offset};
  assign offer_pick_lane = (offer_pick_sum >= (LANE_W + 1)'(NL))
                         ? LANE_W'(offer_pick_sum - (LANE_W + 1)'(NL))
                         : LANE_W'(offer_pick_sum);

  assign offer_make = rst_c_n && (offer_valid == '0) && offer_pick_valid && free_pick_valid;

  // A lane that takes a slot is not asking in the same cycle, so that its
  // next request is seen fresh before it is offered another.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asking <= '0;
    end else begin
      asking <= (rst_c_n && running) ? (sa_valid & ~offer_taken & ~offer_valid) : '0;
    end
  end

  // Cleared synchronously, because the lanes read the offer through sa_ready
  // and sa_slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= '0;
      offer_slot <= 4'd0;
      offer_pointer <= '0;
    end else if (!rst_c_n) begin
      offer_valid <= '0;
    end else if (offer_make) begin
      offer_valid <= NL'(1) << offer_pick_lane;
      offer_slot <= free_pick_slot;
      offer_pointer <= (offer_pick_lane == LANE_W'(NL - 1)) ? '0 : offer_pick_lane + 1'b1;
    end else if (offer_taken != '0) begin
      offer_valid <= '0;
    end
  end

  // SLOT FREES FROM LANES
  assign sf_ready = running ? {NL{1'b1}} : '0;

  // OWNER TABLE
  // A take wins over the lane flush, because a committed burst is written
  // even when its lane is reset before the take arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++) begin
        owner[2*s +: 2] <= OWNER_FREE;
        owner_lane[LANE_W*s +: LANE_W] <= '0;
      end
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (take_valid && (take_slot == 4'(s))) begin
          owner[2*s +: 2] <= OWNER_MASTER;
        end else if (rel_valid && (rel_slot == 4'(s))) begin
          owner[2*s +: 2] <= OWNER_FREE;
        end else if (!rst_c_n && (owner[2*s +: 2] == OWNER_LANE)) begin
          owner[2*s +: 2] <= OWNER_FREE;
        end else if (offer_make && (free_pick_slot == 4'(s))) begin
          owner[2*s +: 2] <= OWNER_LANE;
          owner_lane[LANE_W*s +: LANE_W] <= offer_pick_lane;
        end else begin
          for (int lane = 0; lane < NL; lane++) begin
            if (running && rst_c_n && sf_valid[lane] && (sf_slot[lane*4 +: 4] == 4'(s))
                && (owner[2*s +: 2] == OWNER_LANE) && (owner_lane[LANE_W*s +: LANE_W] == LANE_W'(lane))) begin
              owner[2*s +: 2] <= OWNER_FREE;
            end
          end
        end
      end
    end
  end

  // WORD WRITE ARBITER
  // Round robin: the lowest lane after the last grant, else the lowest.
  logic [NL-1:0]     write_after;
  logic [NL-1:0]     write_late;
  logic              write_pick_valid;
  logic [LANE_W-1:0] write_pick_lane;

  assign write_late = sw_valid & write_after;

  always_comb begin
    write_pick_valid = sw_valid != '0;
    write_pick_lane = '0;
    for (int lane = NL - 1; lane >= 0; lane--) begin
      if (sw_valid[lane]) begin
        write_pick_lane = LANE_W'(lane);
      end
    end
    if (write_late != '0) begin
      for (int lane = NL - 1; lane >= 0; lane--) begin
        if (write_late[lane]) begin
          write_pick_lane = LANE_W'(lane);
        end
      end
    end
  end

  always_comb begin
    sw_ready = '0;
    if (running && write_pick_valid) begin
      sw_ready[write_pick_lane] = 1'b1;
    end
  end

  // Cleared synchronously, because the lanes read it through sw_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_after <= '0;
    end else if (running && write_pick_valid) begin
      write_after <= ~((NL'(2) << write_pick_lane) - NL'(1));
    end
  end

  // WORD WRITE REGISTER
  // The chosen word is registered beside the macros, so the long lane bus
  // has a full clk period and the macro pins see a local flop.
  logic         word_valid;
  logic [7:0]   word_addr;
  logic [255:0] word_data;
  logic [31:0]  word_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= running && rst_c_n && write_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pick_valid) begin
      word_addr <= sw_addr[write_pick_lane*8 +: 8];
      word_data <= sw_data[write_pick_lane*256 +: 256];
      word_mask <= sw_mask[write_pick_lane*32 +: 32];
    end
  end

  // MACROS
  for (genvar m = 0; m < 8; m++) begin : g_macro
    zcp_sram_256x32 u_sram (
      .clk    (clk),
      .rst_n  (rst_n),
      .w_en   (word_valid && (word_mask[m*4 +: 4] != 4'd0)),
      .w_mask (word_mask[m*4 +: 4]),
      .w_addr (word_addr),
      .w_data (word_data[m*32 +: 32]),
      .r_en   (rd_en),
      .r_addr (rd_addr),
      .r_data (rd_data[m*32 +: 32])
    );
  end

  // OWNERSHIP CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && rst_c_n) begin
      if (take_valid) begin
        assert (owner[2*take_slot +: 2] == OWNER_LANE);
      end
      if (rel_valid) begin
        assert (owner[2*rel_slot +: 2] == OWNER_MASTER);
      end
      if (word_valid) begin
        assert (owner[2*word_addr[7:4] +: 2] != OWNER_FREE);
      end
    end
  end

endmodule
