// A netlist that is not flat: two modules
module bad_leaf (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
endmodule

module bad_top (a, y);
  input a;
  output y;
  bad_leaf u_leaf (.a(a), .y(y));
endmodule
