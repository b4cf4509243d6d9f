// Jihlava-PSR Protocol Buffers patch serializer, top level.
module jihlava_psr #(
  parameter int PARSER_LANES = 1   // sizing parameter, set from the first synthesis counts
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hclk,
  input  logic         hresetn,
  // input stream
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic [3:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  // edit stream
  input  logic [63:0]  edit_data,
  input  logic         edit_last,
  input  logic         edit_valid,
  output logic         edit_ready,
  // output stream
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [4:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  // test access port
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // Gated core clock and reset
  logic clk;
  logic rst_n;

  // Input ports
  logic beat_take;
  logic beat_room;
  logic word_take;
  logic word_room;

  // Slots
  logic        front_slot_edit;
  logic        front_slot_buffer;
  logic        front_slot_index;
  logic        front_slot_patch;
  logic        front_free;
  logic        swap;
  logic        front_done;
  logic [13:0] front_message_length;
  logic [3:0]  front_message_type;
  logic        front_error;
  logic [8:0]  front_entry_count;
  logic [4:0]  front_edits_applied;
  logic        back_start;
  logic [13:0] back_message_length;
  logic [3:0]  back_message_type;
  logic        back_error;
  logic [8:0]  back_entry_count;
  logic        back_done;
  logic        message_sent;
  logic        message_error;
  logic [4:0]  message_edits;
  logic        drained;
  logic        message_blocked;
  logic        packet_blocked;

  // Activity
  logic ingest_busy;
  logic edit_busy;
  logic emit_busy;
  logic slot_busy;

  // Parser events
  logic        ev_valid;
  logic        ev_ready;
  logic [1:0]  ev_kind;
  logic [12:0] ev_offset;
  logic [3:0]  ev_header_length;
  logic [2:0]  ev_tag_length;
  logic [12:0] ev_body_length;
  logic [3:0]  ev_depth;
  logic [7:0]  ev_path_code;
  logic        ev_known;
  logic        ev_descend;
  logic        ev_error;
  logic [13:0] ev_message_length;
  logic [3:0]  ev_message_type;

  // Back slot edit table
  logic [16*2-1:0]  back_op;
  logic [16*3-1:0]  back_wire_type;
  logic [16*16-1:0] back_field_number;
  logic [16*12-1:0] back_value_length;
  logic [16*6-1:0]  back_value_row;
  logic [16-1:0]    back_applied;
  logic [16*2-1:0]  back_action;
  logic [16*8-1:0]  back_entry;

  // Unit memory ports
  logic         buf_we;
  logic [7:0]   buf_write_address;
  logic [255:0] buf_wdata;
  logic         buf_re;
  logic [7:0]   buf_read_address;
  logic [255:0] buf_rdata;
  logic         idx0_we;
  logic [6:0]   idx0_write_address;
  logic [63:0]  idx0_wdata;
  logic         idx1_we;
  logic [6:0]   idx1_write_address;
  logic [63:0]  idx1_wdata;
  logic         idx_re;
  logic [6:0]   idx0_read_address;
  logic [6:0]   idx1_read_address;
  logic [63:0]  idx0_rdata;
  logic [63:0]  idx1_rdata;
  logic         pv_we;
  logic [5:0]   pv_write_address;
  logic [255:0] pv_wdata;
  logic         pv_re;
  logic [5:0]   pv_read_address;
  logic [255:0] pv_rdata;
  logic         sch_req;
  logic [7:0]   sch_addr;
  logic         sch_gnt;

  // Macro ports
  logic [3:0]       buffer_ce;
  logic [3:0]       buffer_we;
  logic [4*8-1:0]   buffer_address;
  logic [4*128-1:0] buffer_wdata;
  logic [4*128-1:0] buffer_rdata;
  logic [3:0]       index_ce;
  logic [3:0]       index_we;
  logic [4*7-1:0]   index_address;
  logic [4*64-1:0]  index_wdata;
  logic [4*64-1:0]  index_rdata;
  logic [1:0]       patch_ce;
  logic [1:0]       patch_we;
  logic [2*6-1:0]   patch_address;
  logic [2*256-1:0] patch_wdata;
  logic [2*256-1:0] patch_rdata;
  logic             schema_ce;
  logic             schema_we;
  logic [7:0]       schema_address;
  logic [31:0]      schema_wdata;
  logic [31:0]      schema_rdata;

  // Registers
  logic             run;
  logic [16*8-1:0]  type_base;
  logic [16*4-1:0]  type_size_log2;
  logic             register_request;
  logic             register_request_sync;
  logic             register_write;
  logic [9:0]       register_address;
  logic [31:0]      register_wdata;
  logic             register_acknowledge;
  logic [31:0]      register_rdata;
  logic             register_schema_ce;
  logic             register_schema_we;
  logic [7:0]       register_schema_address;
  logic [31:0]      register_schema_wdata;
  logic             core_in_reset;
  logic             core_idle;

  // BIST
  logic        bist_request;
  logic        bist_request_sync;
  logic        bist_request_seen;
  logic        bist_hold;
  logic        bist_select;
  logic        bist_enable;
  logic        bist_write;
  logic        bist_value;
  logic        bist_data;
  logic [7:0]  bist_address;
  logic        bist_clear;
  logic [10:0] bist_macro_fail;
  logic [10:0] bist_pass;
  logic [10:0] bist_fail;
  logic        bist_done;
  logic        bist_any_fail;
  logic        bist_finished;

  // CLOCK ISLAND
  psr_clock_island u_clock_island (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .clk                   (clk),
    .rst_n                 (rst_n),
    .register_request      (register_request),
    .register_request_sync (register_request_sync),
    .bist_request          (bist_request),
    .bist_request_sync     (bist_request_sync),
    .ingest_busy           (ingest_busy),
    .edit_busy             (edit_busy),
    .emit_busy             (emit_busy),
    .slot_busy             (slot_busy),
    .register_acknowledge  (register_acknowledge),
    .bist_request_seen     (bist_request_seen),
    .bist_hold             (bist_hold),
    .s_axis_tvalid         (s_axis_tvalid),
    .edit_valid            (edit_valid),
    .beat_room             (beat_room),
    .word_room             (word_room),
    .run                   (run),
    .message_blocked       (message_blocked),
    .packet_blocked        (packet_blocked),
    .s_axis_tready         (s_axis_tready),
    .edit_ready            (edit_ready),
    .core_in_reset         (core_in_reset),
    .core_idle             (core_idle)
  );

  assign beat_take = s_axis_tvalid & s_axis_tready;
  assign word_take = edit_valid & edit_ready;

  // FRONT HALF
  psr_ingest #(
    .PARSER_LANES (PARSER_LANES)
  ) u_ingest (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_tdata           (s_axis_tdata),
    .s_tkeep           (s_axis_tkeep),
    .s_tuser           (s_axis_tuser),
    .s_tlast           (s_axis_tlast),
    .beat_take         (beat_take),
    .beat_room         (beat_room),
    .front_free        (front_free),
    .buf_we            (buf_we),
    .buf_addr          (buf_write_address),
    .buf_wdata         (buf_wdata),
    .sch_req           (sch_req),
    .sch_addr          (sch_addr),
    .sch_gnt           (sch_gnt),
    .sch_rdata         (schema_rdata),
    .type_base         (type_base),
    .type_size_log2    (type_size_log2),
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
    .busy              (ingest_busy)
  );

  psr_edit_path u_edit_path (
    .clk                  (clk),
    .rst_n                (rst_n),
    .edit_data            (edit_data),
    .edit_last            (edit_last),
    .word_take            (word_take),
    .word_room            (word_room),
    .front_slot           (front_slot_edit),
    .swap                 (swap),
    .pv_we                (pv_we),
    .pv_addr              (pv_write_address),
    .pv_wdata             (pv_wdata),
    .ev_valid             (ev_valid),
    .ev_ready             (ev_ready),
    .ev_kind              (ev_kind),
    .ev_offset            (ev_offset),
    .ev_header_length     (ev_header_length),
    .ev_tag_length        (ev_tag_length),
    .ev_body_length       (ev_body_length),
    .ev_depth             (ev_depth),
    .ev_path_code         (ev_path_code),
    .ev_known             (ev_known),
    .ev_descend           (ev_descend),
    .ev_error             (ev_error),
    .ev_message_length    (ev_message_length),
    .ev_message_type      (ev_message_type),
    .idx0_we              (idx0_we),
    .idx0_addr            (idx0_write_address),
    .idx0_wdata           (idx0_wdata),
    .idx1_we              (idx1_we),
    .idx1_addr            (idx1_write_address),
    .idx1_wdata           (idx1_wdata),
    .front_done           (front_done),
    .front_message_length (front_message_length),
    .front_message_type   (front_message_type),
    .front_error          (front_error),
    .front_entry_count    (front_entry_count),
    .front_edits_applied  (front_edits_applied),
    .back_op              (back_op),
    .back_wire_type       (back_wire_type),
    .back_field_number    (back_field_number),
    .back_value_length    (back_value_length),
    .back_value_row       (back_value_row),
    .back_applied         (back_applied),
    .back_action          (back_action),
    .back_entry           (back_entry),
    .busy                 (edit_busy)
  );

  // BACK HALF
  psr_emit u_emit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .back_start          (back_start),
    .back_message_length (back_message_length),
    .back_message_type   (back_message_type),
    .back_error          (back_error),
    .back_entry_count    (back_entry_count),
    .back_op             (back_op),
    .back_wire_type      (back_wire_type),
    .back_field_number   (back_field_number),
    .back_value_length   (back_value_length),
    .back_value_row      (back_value_row),
    .back_applied        (back_applied),
    .back_action         (back_action),
    .back_entry          (back_entry),
    .back_done           (back_done),
    .buf_re              (buf_re),
    .buf_addr            (buf_read_address),
    .buf_rdata           (buf_rdata),
    .idx_re              (idx_re),
    .idx0_addr           (idx0_read_address),
    .idx1_addr           (idx1_read_address),
    .idx0_rdata          (idx0_rdata),
    .idx1_rdata          (idx1_rdata),
    .pv_re               (pv_re),
    .pv_addr             (pv_read_address),
    .pv_rdata            (pv_rdata),
    .m_tdata             (m_axis_tdata),
    .m_tkeep             (m_axis_tkeep),
    .m_tuser             (m_axis_tuser),
    .m_tlast             (m_axis_tlast),
    .m_tvalid            (m_axis_tvalid),
    .m_tready            (m_axis_tready),
    .busy                (emit_busy)
  );

  // SLOTS
  psr_slot_control u_slot_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .beat_take            (beat_take),
    .beat_last            (s_axis_tlast),
    .word_take            (word_take),
    .word_last            (edit_last),
    .front_slot_edit      (front_slot_edit),
    .front_slot_buffer    (front_slot_buffer),
    .front_slot_index     (front_slot_index),
    .front_slot_patch     (front_slot_patch),
    .front_free           (front_free),
    .swap                 (swap),
    .front_done           (front_done),
    .front_message_length (front_message_length),
    .front_message_type   (front_message_type),
    .front_error          (front_error),
    .front_entry_count    (front_entry_count),
    .front_edits_applied  (front_edits_applied),
    .back_start           (back_start),
    .back_message_length  (back_message_length),
    .back_message_type    (back_message_type),
    .back_error           (back_error),
    .back_entry_count     (back_entry_count),
    .back_done            (back_done),
    .message_sent         (message_sent),
    .message_error        (message_error),
    .message_edits        (message_edits),
    .bist_hold            (bist_hold),
    .ingest_busy          (ingest_busy),
    .edit_busy            (edit_busy),
    .emit_busy            (emit_busy),
    .drained              (drained),
    .message_blocked      (message_blocked),
    .packet_blocked       (packet_blocked),
    .busy                 (slot_busy)
  );

  psr_memory_steer u_memory_steer (
    .front_slot_buffer  (front_slot_buffer),
    .front_slot_index   (front_slot_index),
    .front_slot_patch   (front_slot_patch),
    .bist_select        (bist_select),
    .buf_we             (buf_we),
    .buf_write_address  (buf_write_address),
    .buf_wdata          (buf_wdata),
    .buf_re             (buf_re),
    .buf_read_address   (buf_read_address),
    .buf_rdata          (buf_rdata),
    .idx0_we            (idx0_we),
    .idx0_write_address (idx0_write_address),
    .idx0_wdata         (idx0_wdata),
    .idx1_we            (idx1_we),
    .idx1_write_address (idx1_write_address),
    .idx1_wdata         (idx1_wdata),
    .idx_re             (idx_re),
    .idx0_read_address  (idx0_read_address),
    .idx1_read_address  (idx1_read_address),
    .idx0_rdata         (idx0_rdata),
    .idx1_rdata         (idx1_rdata),
    .pv_we              (pv_we),
    .pv_write_address   (pv_write_address),
    .pv_wdata           (pv_wdata),
    .pv_re              (pv_re),
    .pv_read_address    (pv_read_address),
    .pv_rdata           (pv_rdata),
    .sch_req            (sch_req),
    .sch_addr           (sch_addr),
    .sch_gnt            (sch_gnt),
    .register_ce        (register_schema_ce),
    .register_we        (register_schema_we),
    .register_address   (register_schema_address),
    .register_wdata     (register_schema_wdata),
    .buffer_ce          (buffer_ce),
    .buffer_we          (buffer_we),
    .buffer_address     (buffer_address),
    .buffer_wdata       (buffer_wdata),
    .buffer_rdata       (buffer_rdata),
    .index_ce           (index_ce),
    .index_we           (index_we),
    .index_address      (index_address),
    .index_wdata        (index_wdata),
    .index_rdata        (index_rdata),
    .patch_ce           (patch_ce),
    .patch_we           (patch_we),
    .patch_address      (patch_address),
    .patch_wdata        (patch_wdata),
    .patch_rdata        (patch_rdata),
    .schema_ce          (schema_ce),
    .schema_we          (schema_we),
    .schema_address     (schema_address),
    .schema_wdata       (schema_wdata)
  );

  // MEMORIES
  // Instance names follow the macro numbers of the BIST registers.
  psr_sram_256x128 u_mem00 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (buffer_ce[0]),
    .we           (buffer_we[0]),
    .address      (buffer_address[0*8 +: 8]),
    .wdata        (buffer_wdata[0*128 +: 128]),
    .rdata        (buffer_rdata[0*128 +: 128]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_value   (bist_value),
    .bist_data    (bist_data),
    .bist_address (bist_address),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[0])
  );

  psr_sram_256x128 u_mem01 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (buffer_ce[1]),
    .we           (buffer_we[1]),
    .address      (buffer_address[1*8 +: 8]),
    .wdata        (buffer_wdata[1*128 +: 128]),
    .rdata        (buffer_rdata[1*128 +: 128]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_value   (bist_value),
    .bist_data    (bist_data),
    .bist_address (bist_address),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[1])
  );

  psr_sram_256x128 u_mem02 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (buffer_ce[2]),
    .we           (buffer_we[2]),
    .address      (buffer_address[2*8 +: 8]),
    .wdata        (buffer_wdata[2*128 +: 128]),
    .rdata        (buffer_rdata[2*128 +: 128]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_value   (bist_value),
    .bist_data    (bist_data),
    .bist_address (bist_address),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[2])
  );

  psr_sram_256x128 u_mem03 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (buffer_ce[3]),
    .we           (buffer_we[3]),
    .address      (buffer_address[3*8 +: 8]),
    .wdata        (buffer_wdata[3*128 +: 128]),
    .rdata        (buffer_rdata[3*128 +: 128]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_value   (bist_value),
    .bist_data    (bist_data),
    .bist_address (bist_address),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[3])
  );

  psr_sram_128x64 u_mem04 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (index_ce[0]),
    .we           (index_we[0]),
    .address      (index_address[0*7 +: 7]),
    .wdata        (index_wdata[0*64 +: 64]),
    .rdata        (index_rdata[0*64 +: 64]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_value   (bist_value),
    .bist_data    (bist_data),
    .bist_address (bist_address),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[4])
  );

  psr_sram_128x64 u_mem05 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (index_ce[1]),
    .we           (index_we[1]),
    .address      (index_address[1*7 +: 7]),
    .wdata        (index_wdata[1*64 +: 64]),
    .rdata        (index_rdata[1*64 +: 64]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_value   (bist_value),
    .bist_data    (bist_data),
    .bist_address (bist_address),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[5])
  );

  psr_sram_128x64 u_mem06 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (index_ce[2]),
    .we           (index_we[2]),
    .address      (index_address[2*7 +: 7]),
    .wdata        (index_wdata[2*64 +: 64]),
    .rdata        (index_rdata[2*64 +: 64]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_value   (bist_value),
    .bist_data    (bist_data),
    .bist_address (bist_address),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[6])
  );

  psr_sram_128x64 u_mem07 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (index_ce[3]),
    .we           (index_we[3]),
    .address      (index_address[3*7 +: 7]),
    .wdata        (index_wdata[3*64 +: 64]),
    .rdata        (index_rdata[3*64 +: 64]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_value   (bist_value),
    .bist_data    (bist_data),
    .bist_address (bist_address),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[7])
  );

  psr_sram_64x256 u_mem08 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (patch_ce[0]),
    .we           (patch_we[0]),
    .address      (patch_address[0*6 +: 6]),
    .wdata        (patch_wdata[0*256 +: 256]),
    .rdata        (patch_rdata[0*256 +: 256]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_value   (bist_value),
    .bist_data    (bist_data),
    .bist_address (bist_address),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[8])
  );

  psr_sram_64x256 u_mem09 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (patch_ce[1]),
    .we           (patch_we[1]),
    .address      (patch_address[1*6 +: 6]),
    .wdata        (patch_wdata[1*256 +: 256]),
    .rdata        (patch_rdata[1*256 +: 256]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_value   (bist_value),
    .bist_data    (bist_data),
    .bist_address (bist_address),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[9])
  );

  psr_sram_256x32 u_mem10 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (schema_ce),
    .we           (schema_we),
    .address      (schema_address),
    .wdata        (schema_wdata),
    .rdata        (schema_rdata),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_value   (bist_value),
    .bist_data    (bist_data),
    .bist_address (bist_address),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[10])
  );

  // REGISTERS
  psr_ahb_regs u_ahb_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .register_request     (register_request),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_wdata       (register_wdata),
    .register_acknowledge (register_acknowledge),
    .register_rdata       (register_rdata),
    .core_in_reset        (core_in_reset),
    .core_idle            (core_idle),
    .bist_busy            (bist_hold),
    .bist_done            (bist_done),
    .bist_any_fail        (bist_any_fail),
    .run                  (run)
  );

  psr_core_regs u_core_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .register_request     (register_request_sync),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_wdata       (register_wdata),
    .register_acknowledge (register_acknowledge),
    .register_rdata       (register_rdata),
    .schema_ce            (register_schema_ce),
    .schema_we            (register_schema_we),
    .schema_address       (register_schema_address),
    .schema_wdata         (register_schema_wdata),
    .schema_rdata         (schema_rdata),
    .schema_blocked       (bist_select),
    .run                  (run),
    .type_base            (type_base),
    .type_size_log2       (type_size_log2),
    .message_sent         (message_sent),
    .message_error        (message_error),
    .message_edits        (message_edits),
    .bist_finished        (bist_finished),
    .bist_pass            (bist_pass),
    .bist_fail            (bist_fail)
  );

  // TEST
  psr_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_request      (bist_request),
    .bist_request_seen (bist_request_seen),
    .bist_pass         (bist_pass),
    .bist_fail         (bist_fail),
    .bist_done         (bist_done),
    .bist_busy         (bist_hold)
  );

  psr_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (bist_request_sync),
    .request_seen (bist_request_seen),
    .drained      (drained),
    .hold         (bist_hold),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_value   (bist_value),
    .bist_data    (bist_data),
    .bist_address (bist_address),
    .bist_clear   (bist_clear),
    .macro_fail   (bist_macro_fail),
    .result_pass  (bist_pass),
    .result_fail  (bist_fail),
    .done         (bist_done),
    .any_fail     (bist_any_fail),
    .finished     (bist_finished)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 32'd0;

endmodule
