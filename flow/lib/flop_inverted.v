// A flop that stores the complement of its input: the inverter moves to D, where ABC
// merges it into the logic in front, and QN carries the register's value.
module \$_DFF_P_ (
  input  wire D,
  input  wire C,
  output wire Q
);

  wire inverted;

  \$_NOT_ u_invert (
    .A(D),
    .Y(inverted)
  );

  DFFHQNx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK(C),
    .D(inverted),
    .QN(Q)
  );

endmodule
