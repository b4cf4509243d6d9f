// Minimal tag and length varints for rewritten fields and resized messages.
module psr_field_encoder (
  input  logic        with_tag,
  input  logic        with_length,
  input  logic [15:0] field_number,
  input  logic [2:0]  wire_type,
  input  logic [13:0] length,
  output logic [39:0] bytes,
  output logic [2:0]  count
);

  // TAG VARINT
  logic [18:0] tag;
  logic [23:0] tag_bytes;
  logic [2:0]  tag_count;

  assign tag = {field_number, wire_type};
  assign tag_bytes[7:0] = {|tag[18:7], tag[6:0]};
  assign tag_bytes[15:8] = {|tag[18:14], tag[13:7]};
  assign tag_bytes[23:16] = {3'b000, tag[18:14]};

  always_comb begin
    if (|tag[18:14]) begin
      tag_count = 3'd3;
    end else if (|tag[13:7]) begin
      tag_count = 3'd2;
    end else begin
      tag_count = 3'd1;
    end
  end

  // LENGTH VARINT
  logic [15:0] length_bytes;
  logic [2:0]  length_count;

  assign length_bytes[7:0] = {|length[13:7], length[6:0]};
  assign length_bytes[15:8] = {1'b0, length[13:7]};
  assign length_count = (|length[13:7]) ? 3'd2 : 3'd1;

  // CONCATENATION
  always_comb begin
    bytes = 40'd0;
    count = 3'd0;
    if (!with_tag) begin
      bytes[15:0] = length_bytes;
      count = with_length ? length_count : 3'd0;
    end else begin
      bytes[23:0] = tag_bytes;
      if (with_length) begin
        case (tag_count)
          3'd1: bytes[23:8] = length_bytes;
          3'd2: bytes[31:16] = length_bytes;
          default: bytes[39:24] = length_bytes;
        endcase
        count = tag_count + length_count;
      end else begin
        count = tag_count;
      end
    end
  end

endmodule
