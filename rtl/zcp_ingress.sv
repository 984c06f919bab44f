// Two-entry skid buffer between the ingress stream and the parser.
module zcp_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // INGRESS STREAM
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,

  // TO PARSER
  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_data,
  output logic [15:0]  in_keep,
  output logic         in_last,
  output logic [1:0]   in_user
);

  localparam int BEAT_W = 128 + 16 + 1 + 2;

  logic [BEAT_W-1:0] port_beat;
  logic [1:0][BEAT_W-1:0] entry;          // packed, since each entry loads under its own gate
  logic [1:0]        entry_valid;
  logic              write_pointer;
  logic              read_pointer;
  logic              take;
  logic              give;
  logic [1:0]        valid_next;

  assign port_beat = {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  assign take = s_axis_tvalid && s_axis_tready;
  assign give = in_valid && in_ready;

  // ENTRIES
  // A free entry loads the port every cycle, so neither tvalid nor in_ready
  // reaches the entry gates.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic entry_clk;

    zcp_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (!entry_valid[index]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[index] <= port_beat;
    end
  end

  always_comb begin
    valid_next = entry_valid;
    if (take) begin
      valid_next[write_pointer] = 1'b1;
    end
    if (give) begin
      valid_next[read_pointer] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      if (take) begin
        write_pointer <= !write_pointer;
      end
      if (give) begin
        read_pointer <= !read_pointer;
      end
      s_axis_tready <= !(&valid_next);
    end
  end

  // OUTPUT
  logic [BEAT_W-1:0] head;

  assign head = read_pointer ? entry[1] : entry[0];
  assign in_valid = entry_valid[read_pointer];
  assign in_data = head[127:0];
  assign in_keep = head[143:128];
  assign in_last = head[144];
  assign in_user = head[146:145];

endmodule
