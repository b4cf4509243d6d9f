// Field header decoder for one offset of the parser window.
module psr_parser_lane (
  input  logic [623:0] window,          // 78 bytes, byte 0 in bits [7:0]
  input  logic [5:0]   offset,          // for the varint ends and the wire type
  input  logic [5:0]   data_offset,     // the same offset from its own register, for the payload
  output logic [2:0]   tag_length,
  output logic         tag_over,        // tag varint longer than 5 bytes
  output logic [2:0]   wire_type,
  output logic [34:0]  tag_bits,        // tag payload of five bytes, unmasked
  output logic [2:0]   length_length,
  output logic         length_over,     // length varint longer than 5 bytes
  output logic [34:0]  length_bits,     // length payload of five bytes, unmasked
  output logic [3:0]   value_length,
  output logic         value_over,      // value varint longer than 10 bytes
  output logic [3:0]   header_length,
  output logic [15:1]  step             // one-hot: bytes to the next header, or into the body for wire type 2
);

  logic [77:0]  window_more;
  logic [191:0] window_wire;
  logic [510:0] window_payload;
  logic [14:0]  more;
  logic [69:0]  payload;                // seven payload bits of bytes 0 to 9
  logic [5:1]   tag_hot;
  logic [5:1]   length_hot [1:5];       // per tag length, length varint of 1 to 5 bytes
  logic [10:1]  value_hot [1:5];        // per tag length, value varint of 1 to 10 bytes
  logic [5:1]   length_pick;
  logic [10:1]  value_pick;
  logic [34:0]  length_at [1:5];        // length payload for each tag length

  // BYTE SELECT
  // The varint ends and the wire type decide the next offset in the same cycle. They are selected
  // apart from the payload, which only goes to the decoded header register, so the offset bits that
  // close the loop drive few loads.
  for (genvar k = 0; k < 78; k++) begin : g_more
    assign window_more[k] = window[8*k+7];
  end

  for (genvar k = 0; k < 64; k++) begin : g_wire
    assign window_wire[3*k +: 3] = window[8*k +: 3];
  end

  for (genvar k = 0; k < 73; k++) begin : g_payload_in
    assign window_payload[7*k +: 7] = window[8*k +: 7];
  end

  psr_parser_select #(.WIDTH(1), .BYTES(15)) u_more (
    .data     (window_more),
    .offset   (offset),
    .selected (more)
  );

  psr_parser_select #(.WIDTH(3), .BYTES(1)) u_wire (
    .data     (window_wire),
    .offset   (offset),
    .selected (wire_type)
  );

  psr_parser_select #(.WIDTH(7), .BYTES(10)) u_payload (
    .data     (window_payload),
    .offset   (data_offset),
    .selected (payload)
  );

  assign tag_bits = payload[34:0];

  // VARINT ENDS
  // Every varint end is found as a one-hot term, for every possible tag length at once, so that
  // the step is a sum of products of the continuation bits and needs no adder.
  assign tag_hot[1] = !more[0];

  for (genvar k = 2; k <= 5; k++) begin : g_tag_end
    assign tag_hot[k] = !more[k-1] && &more[k-2:0];
  end

  for (genvar t = 1; t <= 5; t++) begin : g_after_tag
    assign length_hot[t][1] = !more[t];
    assign value_hot[t][1]  = !more[t];
    for (genvar j = 2; j <= 5; j++) begin : g_length_end
      assign length_hot[t][j] = !more[t+j-1] && &more[t+j-2:t];
    end
    for (genvar j = 2; j <= 10; j++) begin : g_value_end
      assign value_hot[t][j] = !more[t+j-1] && &more[t+j-2:t];
    end
  end

  always_comb begin
    length_pick = 5'd0;
    value_pick  = 10'd0;
    for (int t = 1; t <= 5; t++) begin
      length_pick = length_pick | (length_hot[t] & {5{tag_hot[t]}});
      value_pick  = value_pick | (value_hot[t] & {10{tag_hot[t]}});
    end
  end

  // STEP
  always_comb begin
    step = 15'd0;
    for (int t = 1; t <= 5; t++) begin
      case (wire_type)
        3'd0: begin
          for (int j = 1; j <= 10; j++) step[t+j] = step[t+j] | (tag_hot[t] && value_hot[t][j]);
        end
        3'd1: step[t+8] = step[t+8] | tag_hot[t];
        3'd2: begin
          for (int j = 1; j <= 5; j++) step[t+j] = step[t+j] | (tag_hot[t] && length_hot[t][j]);
        end
        3'd5: step[t+4] = step[t+4] | tag_hot[t];
        default: step[t] = step[t] | tag_hot[t];
      endcase
    end
  end

  // BINARY LENGTHS
  always_comb begin
    tag_length    = 3'd5;
    length_length = 3'd5;
    value_length  = 4'd10;
    for (int k = 1; k <= 5; k++) begin
      if (tag_hot[k]) tag_length = 3'(k);
      if (length_pick[k]) length_length = 3'(k);
    end
    for (int k = 1; k <= 10; k++) begin
      if (value_pick[k]) value_length = 4'(k);
    end
  end

  assign tag_over    = ~|tag_hot;
  assign length_over = ~|length_pick;
  assign value_over  = ~|value_pick;

  for (genvar t = 1; t <= 5; t++) begin : g_length_bytes
    assign length_at[t] = payload[7*t +: 35];
  end

  always_comb begin
    length_bits = length_at[1];
    for (int t = 2; t <= 5; t++) begin
      if (tag_hot[t]) length_bits = length_at[t];
    end
  end

  assign header_length = wire_type == 3'd2 ? {1'b0, tag_length} + {1'b0, length_length} : {1'b0, tag_length};

endmodule
