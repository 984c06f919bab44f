// Register that passes clk data to clk_h logic on the mid clk edge.
module zcp_phase_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             h_tick,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else if (!h_tick) begin
      q <= d;
    end
  end

endmodule
