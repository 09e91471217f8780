// Test input of tests/eco_cones/run.sh: the start netlist. count[0] toggles while en is
// high; other takes count[0] AND b. _1_ feeds both cones, _2_ only count[0]'s.
module top(clk, en, b, q, p);
  input clk;
  wire clk;
  input en;
  wire en;
  input b;
  wire b;
  output q;
  wire q;
  output p;
  wire p;
  wire _0_;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  INVx1_ASAP7_75t_R _5_ (
    .A(_0_),
    .Y(_1_)
  );
  XOR2xp5_ASAP7_75t_R _6_ (
    .A(_1_),
    .B(en),
    .Y(_2_)
  );
  AND2x2_ASAP7_75t_R _7_ (
    .A(_1_),
    .B(b),
    .Y(_3_)
  );
  (* src = "test" *)
  DFFHQNx1_ASAP7_75t_L \u_c.count[0]$_DFF_P_  (
    .CLK(clk),
    .D(_2_),
    .QN(_0_)
  );
  DFFHQNx1_ASAP7_75t_L \u_c.other$_DFF_P_  (
    .CLK(clk),
    .D(_3_),
    .QN(_4_)
  );
  INVx1_ASAP7_75t_R _8_ (
    .A(_0_),
    .Y(q)
  );
  INVx1_ASAP7_75t_R _9_ (
    .A(_4_),
    .Y(p)
  );
endmodule
