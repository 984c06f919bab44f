// Beat buffer of one placement lane, held in flip-flops.
module zcp_lane_fifo #(
  parameter int DEPTH = 48
) (
  input  logic         clk,
  input  logic         ungated_clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [15:0]  push_keep,
  input  logic         push_last,
  input  logic         push_bad,
  output logic         full,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [15:0]  head_keep,
  output logic         head_last,
  output logic         head_bad
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int ENTRY_W = 146;
  localparam int GROUPS = DEPTH / 4;
  localparam int BANKS = GROUPS / 4;
  localparam logic [PTR_W-1:0] LAST_PTR = PTR_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(DEPTH);

  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic               do_push;
  logic               do_pop;

  assign full = (count == FULL_COUNT);
  assign head_valid = (count != '0);
  assign do_push = push && !full;
  assign do_pop = pop && head_valid;

  // STORAGE
  // Each quarter of an entry has its own clock gate on the lane's ungated clock,
  // beside the lane's gate rather than behind it, so the entry registers see one
  // gate delay. A quarter rather than a whole entry, because placement spreads an
  // entry's bits across the read mux, and a whole entry's gated tree reached 4.8 ns
  // of insertion at ss. A push needs the lane's gate open, so the entries load
  // exactly as they would behind it. Entries have no reset because only counted
  // entries are read.
  localparam int SLICES = 4;

  logic [ENTRY_W-1:0] push_word;

  assign push_word = {push_bad, push_last, push_keep, push_data};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    for (genvar part = 0; part < SLICES; part++) begin : g_slice
      localparam int LOW = part * ENTRY_W / SLICES;
      localparam int HIGH = (part + 1) * ENTRY_W / SLICES - 1;

      logic slice_clk;

      zcp_clock_gate u_gate (
        .clk     (ungated_clk),
        .enable  (do_push && (write_ptr == PTR_W'(slot))),
        .scan_en (scan_en),
        .gclk    (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        entry[slot][HIGH:LOW] <= push_word[HIGH:LOW];
      end
    end
  end

  // READ MUX
  // Built as a tree of four-way selects. Pointers past the last entry never
  // occur and are folded onto the last bank.
  logic [GROUPS-1:0][ENTRY_W-1:0] group_pick;
  logic [BANKS-1:0][ENTRY_W-1:0]  bank_pick;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      case (read_ptr[1:0])
        2'd0: group_pick[group] = entry[4*group];
        2'd1: group_pick[group] = entry[4*group + 1];
        2'd2: group_pick[group] = entry[4*group + 2];
        default: group_pick[group] = entry[4*group + 3];
      endcase
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      case (read_ptr[3:2])
        2'd0: bank_pick[bank] = group_pick[4*bank];
        2'd1: bank_pick[bank] = group_pick[4*bank + 1];
        2'd2: bank_pick[bank] = group_pick[4*bank + 2];
        default: bank_pick[bank] = group_pick[4*bank + 3];
      endcase
    end
    if (read_ptr[5:4] < 2'(BANKS)) begin
      {head_bad, head_last, head_keep, head_data} = bank_pick[read_ptr[5:4]];
    end else begin
      {head_bad, head_last, head_keep, head_data} = bank_pick[BANKS-1];
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= (write_ptr == LAST_PTR) ? '0 : write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= (read_ptr == LAST_PTR) ? '0 : read_ptr + 1'b1;
      end
      if (do_push && !do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop && !do_push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
