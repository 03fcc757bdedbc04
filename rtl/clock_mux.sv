// Test clock select in front of a clock tree
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic func_n;
  logic test_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  // Each clock passes a NAND2x1 and then one input of u_gate_out, which keeps
  // their delays within a few picoseconds of each other. select is static and
  // the switch needs no glitch protection.
  NAND2x1_ASAP7_75t_R u_gate_func (
    .A (clk_func),
    .B (select_n),
    .Y (func_n)
  );

  NAND2x1_ASAP7_75t_R u_gate_test (
    .A (clk_test),
    .B (select),
    .Y (test_n)
  );

  NAND2x2_ASAP7_75t_R u_gate_out (
    .A (func_n),
    .B (test_n),
    .Y (clk_out)
  );

endmodule
