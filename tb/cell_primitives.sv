// Two-state stand-ins for the sequential primitives of the ASAP7 cell models, for gate-level runs in Verilator.

// A sequential UDP updates at once in this simulator, so a flop two clock gates down the tree would see
// the new value of a flop one gate down. These modules take the kit's place (its definitions are skipped through
// their include guards) and update with nonblocking assignments, as the RTL does.

module altos_dff (
  output logic q,
  input  logic v,
  input  logic clk,
  input  logic d,
  input  logic xcr
);

  always @(posedge clk)
    q <= d;

endmodule

module altos_dff_err (
  output logic q,
  input  logic clk,
  input  logic d
);

  assign q = 1'b0;

endmodule

// Reset wins over set, as in the kit's table.
module altos_dff_sr_0 (
  output logic q,
  input  logic v,
  input  logic clk,
  input  logic d,
  input  logic s,
  input  logic r,
  input  logic xcr
);

  always @(posedge clk or posedge s or posedge r)
    if (r)
      q <= 1'b0;
    else if (s)
      q <= 1'b1;
    else
      q <= d;

endmodule

module altos_dff_sr_err (
  output logic q,
  input  logic clk,
  input  logic d,
  input  logic s,
  input  logic r
);

  assign q = 1'b0;

endmodule

// Transparent while clk is high. In a clock gate it opens on the falling edge, where no flop samples.
module altos_latch (
  output logic q,
  input  logic v,
  input  logic clk,
  input  logic d
);

  always_latch
    if (clk)
      q = d;

endmodule
