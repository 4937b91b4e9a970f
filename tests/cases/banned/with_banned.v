// Written for the banned-cell count: one removed cell among kept ones, so the count must fail.
module with_banned (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  NAND2xp33_ASAP7_75t_R u_banned (.A(a), .B(b), .Y(y));
  NAND2x1_ASAP7_75t_R u_kept (.A(a), .B(b), .Y(z));
endmodule
