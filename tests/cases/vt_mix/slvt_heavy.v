module leaf (a, y);
  input a;
  output y;
  wire n1;
  INVx2_ASAP7_75t_SL u_first (
    .A(a),
    .Y(n1)
  );
  BUFx2_ASAP7_75t_SL u_second (
    .A(n1),
    .Y(y)
  );
endmodule

module slvt_heavy (a, y);
  input a;
  output [1:0] y;
  wire n1;
  wire n2;
  leaf u_leaf0 (
    .a(a),
    .y(n1)
  );
  leaf u_leaf1 (
    .a(a),
    .y(n2)
  );
  INVx1_ASAP7_75t_L u_drive0 (
    .A(n1),
    .Y(y[0])
  );
  INVx1_ASAP7_75t_L u_drive1 (
    .A(n2),
    .Y(y[1])
  );
  NAND2xp5_ASAP7_75t_L u_spare (
    .A(n1),
    .B(n2),
    .Y()
  );
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
