module slvt_over (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire ab;
  wire abc;
  wire q_n;
  wire q;
  wire fast_1;
  wire fast_2;
  wire fast_3;
  wire slow;

  // three SLVT cells of ten, above the 28% limit
  AND2x2_ASAP7_75t_R and_ab (.A(a), .B(b), .Y(ab));
  OR2x2_ASAP7_75t_R or_abc (.A(ab), .B(c), .Y(abc));
  DFFHQNx1_ASAP7_75t_R register (.QN(q_n), .D(abc), .CLK(clk));
  INVx1_ASAP7_75t_R inverter (.A(q_n), .Y(q));
  BUFx2_ASAP7_75t_SL fast_buffer_1 (.A(q), .Y(fast_1));
  BUFx2_ASAP7_75t_SL fast_buffer_2 (.A(fast_1), .Y(fast_2));
  BUFx2_ASAP7_75t_SL fast_buffer_3 (.A(fast_2), .Y(fast_3));
  BUFx2_ASAP7_75t_R slow_buffer (.A(fast_3), .Y(slow));
  BUFx2_ASAP7_75t_L output_buffer (.A(slow), .Y(y));
  TAPCELL_ASAP7_75t_R tap ();
  DECAPx1_ASAP7_75t_R decap ();
  TIELOx1_ASAP7_75t_R tie (.L());
endmodule
