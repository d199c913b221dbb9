// A netlist whose shift link carries a chain of two hold cells, and whose
// functional path carries one; the hold-cell count must refuse it at a limit of 1
module rdm_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1, n2, n3, n4, n5;
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(n1));
  HB1xp67_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
  HB1xp67_ASAP7_75t_R hold2 (.A(n2), .Y(n3));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(n5), .SE(1'b0), .SI(n3), .QN(n4));
  HB1xp67_ASAP7_75t_R hold3 (.A(n4), .Y(q));
  INVx1_ASAP7_75t_R inv (.A(n1), .Y(n5));
endmodule
