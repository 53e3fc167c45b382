// A mapped netlist with a cell that no Liberty of the kit holds
module bad_top (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  NOSUCHx1_ASAP7_75t_R u_bad (.A(n1), .Y(y));
endmodule
