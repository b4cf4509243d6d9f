// Byte-granular select of BYTES bytes at an offset of 0 to 63 from a parser window.
module psr_parser_select #(
  parameter int WIDTH = 8,               // bits kept of every byte
  parameter int BYTES = 15
) (
  input  logic [(BYTES+63)*WIDTH-1:0] data,
  input  logic [5:0]                  offset,
  output logic [BYTES*WIDTH-1:0]      selected
);

  // Largest step first, so every stage only carries the bytes that the later steps can still reach.
  logic [(BYTES+31)*WIDTH-1:0] step32;
  logic [(BYTES+15)*WIDTH-1:0] step16;
  logic [(BYTES+7)*WIDTH-1:0]  step8;
  logic [(BYTES+3)*WIDTH-1:0]  step4;
  logic [(BYTES+1)*WIDTH-1:0]  step2;

  assign step32   = offset[5] ? data[32*WIDTH +: (BYTES+31)*WIDTH] : data[0 +: (BYTES+31)*WIDTH];
  assign step16   = offset[4] ? step32[16*WIDTH +: (BYTES+15)*WIDTH] : step32[0 +: (BYTES+15)*WIDTH];
  assign step8    = offset[3] ? step16[8*WIDTH +: (BYTES+7)*WIDTH] : step16[0 +: (BYTES+7)*WIDTH];
  assign step4    = offset[2] ? step8[4*WIDTH +: (BYTES+3)*WIDTH] : step8[0 +: (BYTES+3)*WIDTH];
  assign step2    = offset[1] ? step4[2*WIDTH +: (BYTES+1)*WIDTH] : step4[0 +: (BYTES+1)*WIDTH];
  assign selected = offset[0] ? step2[WIDTH +: BYTES*WIDTH] : step2[0 +: BYTES*WIDTH];

endmodule
