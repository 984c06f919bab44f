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
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      local_meta <= 1'b0;
      local_sync <= 1'b0;
    end else begin
      local_meta <= local_rst_n;
      local_sync <= local_meta;
    end
  end

  // Stretch the local reset so that every partner domain sees it.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      hold <= 4'(STRETCH);
    end else if (!local_sync) begin
      hold <= 4'(STRETCH);
    end else if (hold != 4'd0) begin
      hold <= hold - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      rst_reg <= 1'b0;
    end else begin
      rst_reg <= por_sync && local_sync && (hold == 4'd0);
    end
  end

  // Scan shifts with the reset pin alone, so no chain flop resets the others.
  assign rst_n = test_mode ? por_n : rst_reg;

endmodule
