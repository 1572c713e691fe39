module fcib_ckmux (
  input  logic a,
  input  logic b,
  input  logic sel,
  output logic y
);

  logic sel_n;

  // the kit has no mux cell, so y = a & ~sel | b & sel is one AO22 whose
  // output pin carries the generated clock
  INVx1_ASAP7_75t_SL u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (a),
    .A2 (sel_n),
    .B1 (b),
    .B2 (sel),
    .Y  (y)
  );

endmodule
