// Index walk of the back slot, turning entries into emit records.
module psr_emit_walker #(
  parameter int RECORD_SLOTS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [13:0]      message_length,
  input  logic             error,
  input  logic [8:0]       entry_count,
  input  logic [16*3-1:0]  edit_wire_type,
  input  logic [16*16-1:0] edit_field_number,
  input  logic [16*12-1:0] edit_value_length,
  input  logic [16*6-1:0]  edit_value_row,
  input  logic [16-1:0]    edit_applied,
  input  logic [16*2-1:0]  edit_action,
  input  logic [16*8-1:0]  edit_entry,
  // index read
  output logic             idx_re,
  output logic [6:0]       idx0_addr,
  output logic [6:0]       idx1_addr,
  input  logic [63:0]      idx0_rdata,
  input  logic [63:0]      idx1_rdata,
  // records toward the merger
  output logic             rec_push,
  output logic             rec_copy,
  output logic [13:0]      rec_copy_start,
  output logic [13:0]      rec_copy_span,
  output logic             rec_tag,
  output logic [2:0]       rec_tag_max,
  output logic             rec_enc,
  output logic [39:0]      rec_enc_bytes,
  output logic [2:0]       rec_enc_count,
  output logic             rec_value,
  output logic [5:0]       rec_value_row,
  output logic [11:0]      rec_value_length,
  output logic             rec_last,
  output logic             rec_may_push,
  input  logic [2:0]       rec_held
);

  localparam logic [1:0] STEP_ENTRY = 2'd0;
  localparam logic [1:0] STEP_FLAGGED = 2'd1;
  localparam logic [1:0] STEP_END = 2'd2;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_COPY = 3'd1;
  localparam logic [2:0] OP_TAG = 3'd2;
  localparam logic [2:0] OP_EDIT = 3'd3;
  localparam logic [2:0] OP_END = 3'd4;

  localparam logic [1:0] ACTION_REMOVE = 2'd1;

  // WALK CONTROL
  logic        walking;
  logic        flagged;
  logic        flagged_sent;
  logic [8:0]  entry_index;
  logic [8:0]  entry_total;
  logic [13:0] flagged_length;

  logic        step1_valid;
  logic [1:0]  step1_kind;
  logic        step1_odd;
  logic        step1_next_valid;
  logic        step2_valid;
  logic        op_valid;

  logic [2:0]  in_flight;
  logic        room;
  logic        entries_left;
  logic        step_fire;

  // Every step can push one record, so a step starts only when the merger has
  // a record slot for it and for every step still in the pipeline.
  assign in_flight = {2'b00, step1_valid} + {2'b00, step2_valid} + {2'b00, op_valid};
  assign room = ({1'b0, rec_held} + {1'b0, in_flight}) < 4'(RECORD_SLOTS);
  assign entries_left = entry_index < entry_total;
  assign step_fire = walking && room;

  assign idx_re = step_fire && !flagged && entries_left;
  assign idx1_addr = entry_index[7:1];
  assign idx0_addr = entry_index[7:1] + {6'd0, entry_index[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      step1_valid <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
      step1_valid <= 1'b0;
    end else begin
      step1_valid <= step_fire;
      if (step_fire && (flagged ? flagged_sent : !entries_left)) begin
        walking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      flagged <= error;
      flagged_sent <= 1'b0;
      entry_index <= 9'd0;
      entry_total <= entry_count;
      flagged_length <= (message_length > 14'd8192) ? 14'd8192 : message_length;
    end else if (step_fire) begin
      if (flagged) begin
        flagged_sent <= 1'b1;
      end else if (entries_left) begin
        entry_index <= entry_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_fire) begin
      if (flagged) begin
        step1_kind <= flagged_sent ? STEP_END : STEP_FLAGGED;
      end else begin
        step1_kind <= entries_left ? STEP_ENTRY : STEP_END;
      end
      step1_odd <= entry_index[0];
      step1_next_valid <= (entry_index + 9'd1) < entry_total;
    end
  end

  // EDIT MATCH
  // The highest applied edit that names the entry wins. The match is taken
  // from the walk counter, one cycle ahead of the entry data.
  logic        match_hit;
  logic [3:0]  match_edit;
  logic        step1_hit;
  logic [3:0]  step1_edit;

  always_comb begin
    match_hit = 1'b0;
    match_edit = 4'd0;
    for (int edit = 0; edit < 16; edit++) begin
      if (edit_applied[edit] && edit_entry[8*edit +: 8] == entry_index[7:0]) begin
        match_hit = 1'b1;
        match_edit = 4'(edit);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_fire) begin
      step1_hit <= match_hit && !flagged && entries_left;
      step1_edit <= match_edit;
    end
  end

  logic [1:0]  step2_kind;
  logic        step2_matched;
  logic [1:0]  step2_action;
  logic [15:0] step2_field_number;
  logic [2:0]  step2_wire_type;
  logic [11:0] step2_value_length;
  logic [5:0]  step2_value_row;
  logic [63:0] entry_word;
  logic [12:0] entry_offset;
  logic [3:0]  entry_header_length;
  logic [12:0] entry_body_length;
  logic [3:0]  entry_depth;
  logic [13:0] entry_new_length;
  logic [3:0]  step2_next_depth;
  logic        step2_next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      step2_valid <= 1'b0;
    end else begin
      step2_valid <= step1_valid;
    end
  end

  // Entry i is in bank i & 1 and entry i + 1 in the other bank.
  assign entry_word = step1_odd ? idx1_rdata : idx0_rdata;

  always_ff @(posedge clk) begin
    if (step1_valid) begin
      step2_kind <= step1_kind;
      step2_matched <= step1_hit;
      step2_action <= edit_action[2*step1_edit +: 2];
      step2_field_number <= edit_field_number[16*step1_edit +: 16];
      step2_wire_type <= edit_wire_type[3*step1_edit +: 3];
      step2_value_length <= edit_value_length[12*step1_edit +: 12];
      step2_value_row <= edit_value_row[6*step1_edit +: 6];
      entry_offset <= entry_word[12:0];
      entry_header_length <= entry_word[16:13];
      entry_body_length <= entry_word[29:17];
      entry_depth <= entry_word[41:38];
      entry_new_length <= entry_word[63:50];
      step2_next_depth <= step1_odd ? idx0_rdata[41:38] : idx1_rdata[41:38];
      step2_next_valid <= step1_next_valid;
    end
  end

  // ENTRY DECISION
  logic [13:0] header_end;
  logic [13:0] field_end;
  logic        skip_active;
  logic [3:0]  skip_depth;
  logic        skipped;
  logic        descended;
  logic        resized;
  logic [2:0]  tag_max;

  assign header_end = {1'b0, entry_offset} + {10'd0, entry_header_length};
  assign field_end = header_end + {1'b0, entry_body_length};
  assign skipped = skip_active && entry_depth > skip_depth;
  assign descended = step2_next_valid && step2_next_depth > entry_depth;
  assign resized = entry_new_length != {1'b0, entry_body_length};

  // The tag is at most 5 bytes and leaves at least one byte for the length.
  always_comb begin
    if (entry_header_length > 4'd5) begin
      tag_max = 3'd5;
    end else if (entry_header_length < 4'd2) begin
      tag_max = 3'd1;
    end else begin
      tag_max = 3'(entry_header_length - 4'd1);
    end
  end

  logic [39:0] encoded_bytes;
  logic [2:0]  encoded_count;

  psr_field_encoder u_encoder (
    .with_tag     (step2_matched),
    .with_length  (!step2_matched || step2_wire_type == 3'd2),
    .field_number (step2_field_number),
    .wire_type    (step2_wire_type),
    .length       (step2_matched ? {2'b00, step2_value_length} : entry_new_length),
    .bytes        (encoded_bytes),
    .count        (encoded_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      skip_active <= 1'b0;
      skip_depth <= 4'd0;
    end else if (step2_valid && step2_kind == STEP_ENTRY && !skipped) begin
      skip_active <= step2_matched;
      skip_depth <= entry_depth;
    end
  end

  logic [2:0]  op_kind;
  logic [13:0] op_start;
  logic [13:0] op_end;
  logic [2:0]  op_tag_max;
  logic [39:0] op_enc_bytes;
  logic [2:0]  op_enc_count;
  logic [5:0]  op_value_row;
  logic [11:0] op_value_length;
  logic [2:0]  next_kind;
  logic [13:0] next_end;

  always_comb begin
    next_kind = OP_NONE;
    next_end = field_end;
    case (step2_kind)
      STEP_ENTRY: begin
        if (skipped) begin
          next_kind = OP_NONE;
        end else if (step2_matched) begin
          next_kind = (step2_action == ACTION_REMOVE) ? OP_NONE : OP_EDIT;
        end else if (descended && resized) begin
          next_kind = OP_TAG;
          next_end = {1'b0, entry_offset};
        end else begin
          next_kind = OP_COPY;
          next_end = descended ? header_end : field_end;
        end
      end
      STEP_FLAGGED: begin
        next_kind = (flagged_length == 14'd0) ? OP_NONE : OP_COPY;
        next_end = flagged_length;
      end
      default: begin
        next_kind = OP_END;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= step2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step2_valid) begin
      op_kind <= next_kind;
      op_start <= (step2_kind == STEP_FLAGGED) ? 14'd0 : {1'b0, entry_offset};
      op_end <= next_end;
      op_tag_max <= tag_max;
      op_enc_bytes <= encoded_bytes;
      op_enc_count <= encoded_count;
      op_value_row <= step2_value_row;
      op_value_length <= step2_value_length;
    end
  end

  // PENDING RECORD
  // Adjacent copies grow the pending record. It is pushed when something
  // else follows, and a long copy is pushed early up to its last row so the
  // merger does not wait for the whole span.
  logic        pending_copy;
  logic [13:0] pending_start;
  logic [13:0] pending_end;
  logic [8:0]  pending_last_row;
  logic        pending_tag;
  logic [2:0]  pending_tag_max;
  logic        pending_enc;
  logic [39:0] pending_enc_bytes;
  logic [2:0]  pending_enc_count;
  logic        pending_value;
  logic [5:0]  pending_value_row;
  logic [11:0] pending_value_length;

  logic        copy_only;
  logic        pending_empty;
  logic        adjacent;
  logic        op_push;
  logic [13:0] last_row_start;
  logic        split;
  logic        op_copy;
  logic        op_tag;
  logic        op_edit;
  logic        op_end_step;

  assign op_copy = op_valid && op_kind == OP_COPY;
  assign op_tag = op_valid && op_kind == OP_TAG;
  assign op_edit = op_valid && op_kind == OP_EDIT;
  assign op_end_step = op_valid && op_kind == OP_END;

  assign copy_only = pending_copy && !pending_enc && !pending_value;
  assign pending_empty = !pending_copy && !pending_enc && !pending_value;
  assign adjacent = copy_only && pending_end == op_start;

  assign op_push = ((op_copy || op_tag) && !adjacent && !pending_empty)
                 || (op_edit && !copy_only && !pending_empty)
                 || op_end_step;

  assign last_row_start = {pending_last_row, 5'd0};
  assign split = !op_push && copy_only && rec_held <= 3'd1 && pending_last_row > pending_start[13:5];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pending_copy <= 1'b0;
      pending_tag <= 1'b0;
      pending_enc <= 1'b0;
      pending_value <= 1'b0;
    end else if (op_end_step) begin
      pending_copy <= 1'b0;
      pending_tag <= 1'b0;
      pending_enc <= 1'b0;
      pending_value <= 1'b0;
    end else if (op_copy || op_tag) begin
      pending_copy <= 1'b1;
      pending_tag <= op_tag;
      pending_enc <= op_tag;
      pending_value <= 1'b0;
    end else if (op_edit) begin
      if (!copy_only && !pending_empty) begin
        pending_copy <= 1'b0;
        pending_tag <= 1'b0;
      end
      pending_enc <= 1'b1;
      pending_value <= op_value_length != 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (split) begin
      pending_start <= last_row_start;
    end
    if ((op_copy || op_tag) && !adjacent) begin
      pending_start <= op_start;
    end
    if (op_copy || op_tag) begin
      pending_end <= op_end;
      pending_last_row <= op_end[13:5] - {8'd0, op_end[4:0] == 5'd0};
    end
    if (op_tag) begin
      pending_tag_max <= op_tag_max;
    end
    if (op_tag || op_edit) begin
      pending_enc_bytes <= op_enc_bytes;
      pending_enc_count <= op_enc_count;
    end
    if (op_edit) begin
      pending_value_row <= op_value_row;
      pending_value_length <= op_value_length;
    end
  end

  // RECORD OUT
  // The copy is handed over as its start and its end counted from the start
  // of the first row, which keeps a subtraction out of the merger's loop.
  logic [13:0] span_to_end;
  logic [13:0] span_to_split;

  assign span_to_end = pending_end - {pending_start[13:5], 5'd0};
  assign span_to_split = {pending_last_row - pending_start[13:5], 5'd0};

  assign rec_push = op_push || split;
  assign rec_may_push = op_valid || copy_only;
  assign rec_copy = pending_copy;
  assign rec_copy_start = pending_start;
  assign rec_copy_span = split ? span_to_split : span_to_end;
  assign rec_tag = pending_tag;
  assign rec_tag_max = pending_tag_max;
  assign rec_enc = pending_enc;
  assign rec_enc_bytes = pending_enc_bytes;
  assign rec_enc_count = pending_enc_count;
  assign rec_value = pending_value;
  assign rec_value_row = pending_value_row;
  assign rec_value_length = pending_value_length;
  assign rec_last = op_end_step;

endmodule
