// Domain reset from the power-on reset and one local reset.
module zcp_reset_sync #(
  parameter int STRETCH = 8             // cycles a local reset is held
) (
  input  logic clk,
  input  logic por_n,
  input  logic local_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic por_meta;
  logic por_sync;
  logic local_meta;
  logic local_sync;
  logic [3:0] hold;
  logic rst_reg;
  logic chain_rst_n;

  // POWER-ON RESET, ASYNCHRONOUS ASSERTION
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      por_meta <= 1'b0;
      por_sync <= 1'b0;
    end else begin
      por_meta <= 1'b1;
      por_sync <= por_meta;
    end
  end

  // LOCAL RESET, BOTH EDGES SYNCHRONIZED
  // Everything but the first chain is cleared by its output, which falls with
  // por_n at once, so the raw pin reaches that chain alone. In scan shift the
  // chain's output is itself shifted, so the pin clears them instead. The local
  // chain starts high, since the power-on reset and the stretch already hold
  // the domain, so that it adds no delay after por_n.
  assign chain_rst_n = test_mode ? por_n : por_sync;

  always_ff @(posedge clk or negedge chain_rst_n) begin
    if (!chain_rst_n) begin
      local_meta <= 1'b1;
      local_sync <= 1'b1;
    end else begin
      local_meta <= local_rst_n;
      local_sync <= local_meta;
    end
  end

  // Stretch the local reset so that every partner domain sees it.
  always_ff @(posedge clk or negedge chain_rst_n) begin
    if (!chain_rst_n) begin
      hold <= 4'(STRETCH);
    end else if (!local_sync) begin
      hold <= 4'(STRETCH);
    end else if (hold != 4'd0) begin
      hold <= hold - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge chain_rst_n) begin
    if (!chain_rst_n) begin
      rst_reg <= 1'b0;
    end else begin
      rst_reg <= local_sync && (hold == 4'd0);
    end
  end

  // Scan shifts with the reset pin alone, so no chain flop resets the others.
  zcp_reset_mux u_bypass (
    .rst0_n (rst_reg),
    .rst1_n (por_n),
    .sel    (test_mode),
    .rst_n  (rst_n)
  );

endmodule
