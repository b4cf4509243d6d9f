// Back half of the serializer, from the index walk to the output stream.
module psr_emit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         back_start,
  input  logic [13:0]  back_message_length,
  input  logic [3:0]   back_message_type,
  input  logic         back_error,
  input  logic [8:0]   back_entry_count,
  input  logic [16*2-1:0]  back_op,
  input  logic [16*3-1:0]  back_wire_type,
  input  logic [16*16-1:0] back_field_number,
  input  logic [16*12-1:0] back_value_length,
  input  logic [16*6-1:0]  back_value_row,
  input  logic [16-1:0]    back_applied,
  input  logic [16*2-1:0]  back_action,
  input  logic [16*8-1:0]  back_entry,
  output logic         back_done,
  // message buffer read, back slot
  output logic         buf_re,
  output logic [7:0]   buf_addr,
  input  logic [255:0] buf_rdata,
  // index read, back slot
  output logic         idx_re,
  output logic [6:0]   idx0_addr,
  output logic [6:0]   idx1_addr,
  input  logic [63:0]  idx0_rdata,
  input  logic [63:0]  idx1_rdata,
  // patch value read, back slot
  output logic         pv_re,
  output logic [5:0]   pv_addr,
  input  logic [255:0] pv_rdata,
  // output stream
  output logic [255:0] m_tdata,
  output logic [31:0]  m_tkeep,
  output logic [4:0]   m_tuser,
  output logic         m_tlast,
  output logic         m_tvalid,
  input  logic         m_tready,
  output logic         busy
);

  localparam int RECORD_SLOTS = 6;
  localparam int OUTPUT_SLOTS = 6;

  // WALKER
  logic        rec_push;
  logic        rec_copy;
  logic [13:0] rec_copy_start;
  logic [13:0] rec_copy_span;
  logic        rec_tag;
  logic [2:0]  rec_tag_max;
  logic        rec_enc;
  logic [39:0] rec_enc_bytes;
  logic [2:0]  rec_enc_count;
  logic        rec_value;
  logic [5:0]  rec_value_row;
  logic [11:0] rec_value_length;
  logic        rec_last;
  logic        rec_may_push;
  logic [2:0]  rec_held;

  psr_emit_walker #(
    .RECORD_SLOTS (RECORD_SLOTS)
  ) u_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (back_start),
    .message_length    (back_message_length),
    .error             (back_error),
    .entry_count       (back_entry_count),
    .edit_wire_type    (back_wire_type),
    .edit_field_number (back_field_number),
    .edit_value_length (back_value_length),
    .edit_value_row    (back_value_row),
    .edit_applied      (back_applied),
    .edit_action       (back_action),
    .edit_entry        (back_entry),
    .idx_re            (idx_re),
    .idx0_addr         (idx0_addr),
    .idx1_addr         (idx1_addr),
    .idx0_rdata        (idx0_rdata),
    .idx1_rdata        (idx1_rdata),
    .rec_push          (rec_push),
    .rec_copy          (rec_copy),
    .rec_copy_start    (rec_copy_start),
    .rec_copy_span     (rec_copy_span),
    .rec_tag           (rec_tag),
    .rec_tag_max       (rec_tag_max),
    .rec_enc           (rec_enc),
    .rec_enc_bytes     (rec_enc_bytes),
    .rec_enc_count     (rec_enc_count),
    .rec_value         (rec_value),
    .rec_value_row     (rec_value_row),
    .rec_value_length  (rec_value_length),
    .rec_last          (rec_last),
    .rec_may_push      (rec_may_push),
    .rec_held          (rec_held)
  );

  // MERGER
  psr_emit_merger #(
    .RECORD_SLOTS (RECORD_SLOTS),
    .OUTPUT_SLOTS (OUTPUT_SLOTS)
  ) u_merger (
    .clk              (clk),
    .rst_n            (rst_n),
    .rec_push         (rec_push),
    .rec_copy         (rec_copy),
    .rec_copy_start   (rec_copy_start),
    .rec_copy_span    (rec_copy_span),
    .rec_tag          (rec_tag),
    .rec_tag_max      (rec_tag_max),
    .rec_enc          (rec_enc),
    .rec_enc_bytes    (rec_enc_bytes),
    .rec_enc_count    (rec_enc_count),
    .rec_value        (rec_value),
    .rec_value_row    (rec_value_row),
    .rec_value_length (rec_value_length),
    .rec_last         (rec_last),
    .rec_may_push     (rec_may_push),
    .rec_held         (rec_held),
    .buf_re           (buf_re),
    .buf_addr         (buf_addr),
    .buf_rdata        (buf_rdata),
    .pv_re            (pv_re),
    .pv_addr          (pv_addr),
    .pv_rdata         (pv_rdata),
    .m_tdata          (m_tdata),
    .m_tkeep          (m_tkeep),
    .m_tlast          (m_tlast),
    .m_tvalid         (m_tvalid),
    .m_tready         (m_tready)
  );

  // MESSAGE STATUS
  logic last_taken;

  assign last_taken = m_tvalid && m_tready && m_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_tuser <= 5'd0;
    end else if (back_start) begin
      m_tuser <= {back_error, back_message_type};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      back_done <= 1'b0;
    end else begin
      busy <= back_start || (busy && !last_taken);
      back_done <= last_taken;
    end
  end

endmodule
