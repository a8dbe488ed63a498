// Netlist with one fractional-drive cell (NAND2xp5), which the approved-list check must reject
module banned_cell (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  NAND2xp5_ASAP7_75t_R u_nand (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx1_ASAP7_75t_R u_inv (
    .A(n1),
    .Y(y)
  );
endmodule
