// Front half input: ingress with its beat queue, and the field header parser.
module psr_ingest #(
  parameter int PARSER_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  // input stream
  input  logic [255:0] s_tdata,
  input  logic [31:0]  s_tkeep,
  input  logic [3:0]   s_tuser,
  input  logic         s_tlast,
  input  logic         beat_take,
  output logic         beat_room,
  // front slot
  input  logic         front_free,
  // message buffer write
  output logic         buf_we,
  output logic [7:0]   buf_addr,
  output logic [255:0] buf_wdata,
  // schema table read
  output logic         sch_req,
  output logic [7:0]   sch_addr,
  input  logic         sch_gnt,
  input  logic [31:0]  sch_rdata,
  // message type registers
  input  logic [16*8-1:0] type_base,
  input  logic [16*4-1:0] type_size_log2,
  // parser events
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [1:0]   ev_kind,
  output logic [12:0]  ev_offset,
  output logic [3:0]   ev_header_length,
  output logic [2:0]   ev_tag_length,
  output logic [12:0]  ev_body_length,
  output logic [3:0]   ev_depth,
  output logic [7:0]   ev_path_code,
  output logic         ev_known,
  output logic         ev_descend,
  output logic         ev_error,
  output logic [13:0]  ev_message_length,
  output logic [3:0]   ev_message_type,
  output logic         busy
);

  logic [3:0]    queue_valid;
  logic [1023:0] queue_data;
  logic          queue_pop;
  logic          message_open;
  logic [3:0]    message_type;
  logic          message_done;
  logic [13:0]   message_length;
  logic          message_oversize;
  logic          message_retire;
  logic          ingress_active;
  logic          parser_active;

  // Only the third lane reads a fourth beat.
  psr_ingress #(
    .DEPTH (PARSER_LANES >= 3 ? 4 : 3)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_tdata          (s_tdata),
    .s_tkeep          (s_tkeep),
    .s_tuser          (s_tuser),
    .s_tlast          (s_tlast),
    .beat_take        (beat_take),
    .beat_room        (beat_room),
    .front_free       (front_free),
    .buf_we           (buf_we),
    .buf_addr         (buf_addr),
    .buf_wdata        (buf_wdata),
    .queue_valid      (queue_valid),
    .queue_data       (queue_data),
    .queue_pop        (queue_pop),
    .message_open     (message_open),
    .message_type     (message_type),
    .message_done     (message_done),
    .message_length   (message_length),
    .message_oversize (message_oversize),
    .message_retire   (message_retire),
    .active           (ingress_active)
  );

  psr_parser #(
    .PARSER_LANES (PARSER_LANES)
  ) u_parser (
    .clk               (clk),
    .rst_n             (rst_n),
    .queue_valid       (queue_valid),
    .queue_data        (queue_data),
    .queue_pop         (queue_pop),
    .message_open      (message_open),
    .message_type      (message_type),
    .message_done      (message_done),
    .message_length    (message_length),
    .message_oversize  (message_oversize),
    .message_retire    (message_retire),
    .type_base         (type_base),
    .type_size_log2    (type_size_log2),
    .sch_req           (sch_req),
    .sch_addr          (sch_addr),
    .sch_gnt           (sch_gnt),
    .sch_rdata         (sch_rdata),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev_kind           (ev_kind),
    .ev_offset         (ev_offset),
    .ev_header_length  (ev_header_length),
    .ev_tag_length     (ev_tag_length),
    .ev_body_length    (ev_body_length),
    .ev_depth          (ev_depth),
    .ev_path_code      (ev_path_code),
    .ev_known          (ev_known),
    .ev_descend        (ev_descend),
    .ev_error          (ev_error),
    .ev_message_length (ev_message_length),
    .ev_message_type   (ev_message_type),
    .active            (parser_active)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) busy <= 1'b0;
    else busy <= ingress_active || parser_active;
  end

endmodule
