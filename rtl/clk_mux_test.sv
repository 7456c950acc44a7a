// Static test clock mux for the ring domain
module clk_mux_test
  import lumbyn_pkg::*;
(
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_mode;

  assign func_mode = !test_mode;

  // An AO22 forms the mux because the kit has no 2:1 mux cell. test_mode is
  // static, and a change while either clock runs can cut a pulse short.
  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (func_mode),
    .Y  (clk_out)
  );

endmodule
