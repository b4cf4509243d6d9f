// Cyclic byte rotation of one 32-byte row toward higher lanes.
module psr_emit_rotator (
  input  logic [255:0] data,
  input  logic [4:0]   amount,
  output logic [255:0] rotated
);

  logic [255:0] stage [6];

  assign stage[0] = data;

  for (genvar level = 0; level < 5; level++) begin : g_level
    localparam int SHIFT = 8 << level;
    assign stage[level + 1] = amount[level]
                            ? {stage[level][255 - SHIFT:0], stage[level][255:256 - SHIFT]}
                            : stage[level];
  end

  assign rotated = stage[5];

endmodule
