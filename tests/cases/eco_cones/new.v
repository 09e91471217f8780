// Test input of tests/eco_cones/run.sh: the new netlist. count[0] now sets and stays set
// while en is high; other is unchanged but mapped with other cell names.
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
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  wire _15_;
  INVx1_ASAP7_75t_R _20_ (
    .A(_10_),
    .Y(_11_)
  );
  OR2x2_ASAP7_75t_R _21_ (
    .A(_11_),
    .B(en),
    .Y(_12_)
  );
  DFFHQNx1_ASAP7_75t_L \u_c.count[0]$_DFF_P_  (
    .CLK(clk),
    .D(_12_),
    .QN(_10_)
  );
  INVx1_ASAP7_75t_R _22_ (
    .A(_10_),
    .Y(_13_)
  );
  AND2x2_ASAP7_75t_R _23_ (
    .A(b),
    .B(_13_),
    .Y(_14_)
  );
  DFFHQNx1_ASAP7_75t_L \u_c.other$_DFF_P_  (
    .CLK(clk),
    .D(_14_),
    .QN(_15_)
  );
  INVx1_ASAP7_75t_R _24_ (
    .A(_10_),
    .Y(q)
  );
  INVx1_ASAP7_75t_R _25_ (
    .A(_15_),
    .Y(p)
  );
endmodule
