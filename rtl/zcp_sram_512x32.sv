// 512 x 32 two-port SRAM: writes on port 0, reads on port 1.
module zcp_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,            // domain reset, read by the check only
  input  logic        w_en,
  input  logic [3:0]  w_mask,
  input  logic [8:0]  w_addr,
  input  logic [31:0] w_data,
  input  logic        r_en,
  input  logic [8:0]  r_addr,
  output logic [31:0] r_data
);

  logic [31:0] unused_dout0;

  // Read data follows the falling edge, so capture it on the next rising edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!w_en),
    .web0   (1'b0),
    .wmask0 (w_mask),
    .addr0  (w_addr),
    .din0   (w_data),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (!r_en),
    .addr1  (r_addr),
    .dout1  (r_data)
  );

  // CHECKS
  // No macro may see a read and a write of one address in one cycle. The
  // enables are judged only once the domain is out of reset, because they
  // start unknown until the reset reaches their registers.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!$isunknown({w_en, r_en}));
      assert (!(w_en && r_en && (w_addr == r_addr)));
    end
  end

endmodule
