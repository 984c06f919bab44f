// Test bypass of a domain reset on one kept kit cell.
module zcp_reset_mux (
  input  logic rst0_n,
  input  logic rst1_n,
  input  logic sel,
  output logic rst_n
);

  // Synthesis may fold a plain mux into the logic that reads the reset, and the
  // reset tree is built from this cell's output.
  sky130_fd_sc_hd__mux2_4 u_mux (
    .A0 (rst0_n),
    .A1 (rst1_n),
    .S  (sel),
    .X  (rst_n)
  );

endmodule
