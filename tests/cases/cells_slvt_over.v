module slvt_pair (a, y);
  input a;
  output y;
  wire mid;
  INVx2_ASAP7_75t_SL u_first (.A(a), .Y(mid));
  BUFx4_ASAP7_75t_SL u_second (.A(mid), .Y(y));
endmodule

module slvt_over (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire [4:0] n;
  INVx1_ASAP7_75t_R u_inv_0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_R u_inv_1 (.A(n[0]), .Y(n[1]));
  NAND2xp5_ASAP7_75t_R u_nand_0 (.A(n[1]), .B(b), .Y(n[2]));
  NAND2xp5_ASAP7_75t_R u_nand_1 (.A(n[2]), .B(b), .Y(n[3]));
  BUFx2_ASAP7_75t_R u_buf (.A(n[3]), .Y(n[4]));
  slvt_pair u_pair_0 (.a(n[4]), .y(y));
  slvt_pair u_pair_1 (.a(n[0]), .y(z));
endmodule
