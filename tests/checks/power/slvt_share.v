module prstx (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  INVx1_ASAP7_75t_R u_inverter (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  NOR2xp33_ASAP7_75t_SL u_nor (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_L u_buffer (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_output (.A(n4), .Y(y));
endmodule
