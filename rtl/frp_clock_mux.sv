// ============================================================================
// frp_clock_mux.sv
// Functional or scan clock select
// ============================================================================

module frp_clock_mux (
  input  logic clock_functional,
  input  logic clock_scan,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_select_gate (
    .A1 (clock_functional),
    .A2 (select_n),
    .B1 (clock_scan),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
