// Clock divider, clock muxes, forwarded clocks and domain resets.
module zcp_clock_reset (
  input  logic clk,
  input  logic por_n,
  input  logic mac_rst_n,
  input  logic pcie_rst_n,
  input  logic mgmt_rst_n,
  input  logic test_mode,
  output logic clk_h,
  output logic clk_q,
  output logic clk_h_out,
  output logic clk_q_out,
  output logic rst_n,
  output logic rst_h_n,
  output logic rst_q_n,
  output logic h_tick,
  output logic q_tick,
  output logic hq_tick
);

  logic div_rst_n;
  logic div_h;
  logic div_q;
  logic phase_h;
  logic phase_q;

  // DIVIDER RESET
  zcp_reset_sync #(.STRETCH(0)) u_div_reset (
    .clk         (clk),
    .por_n       (por_n),
    .local_rst_n (1'b1),
    .test_mode   (test_mode),
    .rst_n       (div_rst_n)
  );

  // DIVIDER
  // clk_q toggles only where clk_h rises, so every clk_q edge is a clk_h edge.
  always_ff @(posedge clk or negedge div_rst_n) begin
    if (!div_rst_n) begin
      div_h <= 1'b0;
      div_q <= 1'b0;
    end else begin
      div_h <= !div_h;
      if (!div_h) begin
        div_q <= !div_q;
      end
    end
  end

  // PHASE COPIES FOR DATA
  // Separate flops keep data loads off the clock generating flops.
  always_ff @(posedge clk or negedge div_rst_n) begin
    if (!div_rst_n) begin
      phase_h <= 1'b0;
      phase_q <= 1'b0;
    end else begin
      phase_h <= !phase_h;
      if (!phase_h) begin
        phase_q <= !phase_q;
      end
    end
  end

  assign h_tick = test_mode || !phase_h;
  assign q_tick = test_mode || (!phase_h && !phase_q);

  // The clk_h phase flag lives on clk_h itself. A clk copy would change on the
  // very edges that clk_h logic samples it, and simulation would see the new
  // value there.
  logic phase_hq;

  always_ff @(posedge clk_h or negedge div_rst_n) begin
    if (!div_rst_n) begin
      phase_hq <= 1'b0;
    end else begin
      phase_hq <= !phase_hq;
    end
  end

  assign hq_tick = test_mode || !phase_hq;

  // CLOCK MUXES
  zcp_clock_mux u_clk_h_mux (
    .clk0    (div_h),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (clk_h)
  );

  zcp_clock_mux u_clk_q_mux (
    .clk0    (div_q),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (clk_q)
  );

  // FORWARDED CLOCKS
  assign clk_h_out = clk_h;
  assign clk_q_out = clk_q;

  // DOMAIN RESETS
  zcp_reset_sync #(.STRETCH(8)) u_reset_c (
    .clk         (clk),
    .por_n       (por_n),
    .local_rst_n (mac_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  zcp_reset_sync #(.STRETCH(4)) u_reset_h (
    .clk         (clk_h),
    .por_n       (por_n),
    .local_rst_n (pcie_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_h_n)
  );

  zcp_reset_sync #(.STRETCH(2)) u_reset_q (
    .clk         (clk_q),
    .por_n       (por_n),
    .local_rst_n (mgmt_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_q_n)
  );

endmodule
