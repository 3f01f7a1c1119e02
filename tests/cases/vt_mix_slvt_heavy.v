module vt_mix_slvt_heavy (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 NAND2xp5_ASAP7_75t_SL u_0 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_1 (.A(n1), .Y(n2));
 NOR2xp33_ASAP7_75t_SL u_2 (.A(n2), .B(a), .Y(n3));
 BUFx2_ASAP7_75t_SL u_3 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L u_4 (.A(n4), .Y(n5));
 AND2x2_ASAP7_75t_L u_5 (.A(n5), .B(b), .Y(n6));
 OR2x2_ASAP7_75t_L u_6 (.A(n6), .B(a), .Y(n7));
 INVx1_ASAP7_75t_R u_7 (.A(n7), .Y(n8));
 BUFx2_ASAP7_75t_R u_8 (.A(n8), .Y(n9));
 BUFx2_ASAP7_75t_R u_9 (.A(n9), .Y(y));
endmodule
