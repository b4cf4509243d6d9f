// Captures the front slot's edit packet into descriptors, match fields and patch value rows.
module psr_edit_capture (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [63:0]          edit_data,
  input  logic                 edit_last,
  input  logic                 word_take,
  output logic                 word_room,
  input  logic                 swap,
  output logic                 pv_we,
  output logic [5:0]           pv_addr,
  output logic [255:0]         pv_wdata,
  output logic                 table_we,
  output logic [3:0]           table_edit,
  output logic [1:0]           table_op,
  output logic [2:0]           table_wire_type,
  output logic [15:0]          table_field_number,
  output logic [11:0]          table_value_length,
  output logic [5:0]           table_value_row,
  output logic [15:0]          edit_valid,
  output logic [15:0][1:0]     edit_op,
  output logic [15:0][3:0]     edit_path_length,
  output logic [15:0][7:0]     edit_parent_ordinal,
  output logic [15:0][7:0]     edit_field_ordinal,
  output logic [15:0][55:0]    edit_ancestor_codes,   // codes 0 to 6, zero past the path
  output logic [15:0][7:0]     edit_parent_code,
  output logic [15:0][7:0]     edit_field_code,
  output logic [15:0]          edit_superseded,
  output logic [15:0][11:0]    edit_size,             // bytes of the encoded field
  output logic                 descriptors_ready,
  output logic                 packet_complete,
  output logic                 packet_error,
  output logic                 active
);

  typedef enum logic [2:0] {
    HEADER,
    DESCRIPTOR_A,
    DESCRIPTOR_B,
    VALUE,
    DRAIN,
    COMPLETE
  } capture_state_t;

  capture_state_t state;
  logic        word_valid;
  logic [63:0] word;
  logic        word_last;
  logic [4:0]  edit_count;
  logic [4:0]  edit_index;
  logic [6:0]  row_total;
  logic [8:0]  value_words;
  logic [15:0] edit_loaded;
  logic        error_flag;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_take;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      word <= edit_data;
      word_last <= edit_last;
    end
  end

  // Room falls in the cycle after edit_last is taken and stays low until the swap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_room <= 1'b1;
    end else if (swap) begin
      word_room <= 1'b1;
    end else if (word_take && edit_last) begin
      word_room <= 1'b0;
    end
  end

  // HEADER DECODE
  logic [4:0] header_count;
  logic       header_too_many;

  assign header_count = word[4:0];
  assign header_too_many = header_count > 5'd16;

  // DESCRIPTOR FIRST WORD
  logic [1:0]  descriptor_op;
  logic [3:0]  descriptor_path_length;
  logic [2:0]  descriptor_wire_type;
  logic [15:0] descriptor_field_number;
  logic [11:0] descriptor_value_length;
  logic [7:0]  descriptor_rows;
  logic [8:0]  descriptor_row_sum;
  logic        descriptor_bad;
  logic [1:0]  tag_length;
  logic [1:0]  prefix_length;

  assign descriptor_op = word[1:0];
  assign descriptor_path_length = word[5:2];
  assign descriptor_wire_type = word[8:6];
  assign descriptor_field_number = word[24:9];
  assign descriptor_value_length = word[36:25];
  assign descriptor_rows = {1'b0, descriptor_value_length[11:5]} + {7'd0, |descriptor_value_length[4:0]};
  assign descriptor_row_sum = {2'b00, row_total} + {1'b0, descriptor_rows};

  assign descriptor_bad = (descriptor_op == 2'd3)
                        | (descriptor_path_length == 4'd0)
                        | (descriptor_path_length > 4'd9)
                        | (descriptor_row_sum > 9'd64);

  always_comb begin
    if (descriptor_field_number[15:4] == 12'd0) begin
      tag_length = 2'd1;
    end else if (descriptor_field_number[15:11] == 5'd0) begin
      tag_length = 2'd2;
    end else begin
      tag_length = 2'd3;
    end
  end

  always_comb begin
    if (descriptor_wire_type != 3'd2) begin
      prefix_length = 2'd0;
    end else if (descriptor_value_length[11:7] == 5'd0) begin
      prefix_length = 2'd1;
    end else begin
      prefix_length = 2'd2;
    end
  end

  // First-word fields wait here for the path codes of the second word.
  logic [1:0]  held_op;
  logic [3:0]  held_path_length;
  logic [7:0]  held_parent_ordinal;
  logic [7:0]  held_field_ordinal;
  logic [7:0]  held_last_code;
  logic [11:0] held_size;
  logic [8:0]  held_length_select;     // one-hot, bit i for path length i + 1
  logic [6:0]  held_code_keep;         // bit i set when code i is on the path

  always_ff @(posedge clk) begin
    if (word_valid && state == DESCRIPTOR_A) begin
      held_op <= descriptor_op;
      held_path_length <= descriptor_path_length;
      held_parent_ordinal <= (descriptor_path_length == 4'd1) ? 8'd0 : word[44:37];
      held_field_ordinal <= word[52:45];
      held_last_code <= word[60:53];
      held_size <= descriptor_value_length + {10'd0, tag_length} + {10'd0, prefix_length};
      for (int i = 0; i < 9; i++) begin
        held_length_select[i] <= descriptor_path_length == 4'(i + 1);
      end
      for (int i = 0; i < 7; i++) begin
        held_code_keep[i] <= descriptor_path_length > 4'(i);
      end
    end
  end

  // DESCRIPTOR SECOND WORD
  logic [8:0][7:0] path_code;
  logic [55:0]     ancestor_codes;
  logic [7:0]      parent_code;
  logic [7:0]      field_code;
  logic [15:0]     same_address;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      path_code[i] = word[8*i +: 8];
    end
    path_code[8] = held_last_code;
    field_code = 8'd0;
    parent_code = 8'd0;
    for (int i = 0; i < 9; i++) begin
      field_code = field_code | (path_code[i] & {8{held_length_select[i]}});
    end
    for (int i = 1; i < 9; i++) begin
      parent_code = parent_code | (path_code[i - 1] & {8{held_length_select[i]}});
    end
    for (int i = 0; i < 7; i++) begin
      ancestor_codes[8*i +: 8] = path_code[i] & {8{held_code_keep[i]}};
    end
  end

  // A later edit with the same address supersedes every earlier one.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      same_address[j] = edit_loaded[j]
                      & (edit_path_length[j] == held_path_length)
                      & (edit_parent_ordinal[j] == held_parent_ordinal)
                      & (edit_field_ordinal[j] == held_field_ordinal)
                      & (edit_ancestor_codes[j] == ancestor_codes)
                      & (edit_parent_code[j] == parent_code)
                      & (edit_field_code[j] == field_code);
    end
  end

  // VALUE WORDS
  logic       value_take;
  logic       value_final;

  assign value_take = word_valid && state == VALUE;
  assign value_final = (value_words + 9'd1) == {row_total, 2'b00};

  // STATE MACHINE
  logic descriptor_b_take;
  logic last_descriptor;

  assign descriptor_b_take = word_valid && state == DESCRIPTOR_B;
  assign last_descriptor = (edit_index + 5'd1) == edit_count;

  always_ff @(posedge clk) begin
    if (!rst_n || swap) begin
      state <= HEADER;
      edit_count <= 5'd0;
      edit_index <= 5'd0;
      row_total <= 7'd0;
      value_words <= 9'd0;
      error_flag <= 1'b0;
    end else if (word_valid) begin
      case (state)
        HEADER: begin
          edit_count <= header_count;
          if (header_too_many || (header_count == 5'd0) == !word_last) begin
            error_flag <= 1'b1;
          end
          if (word_last) begin
            state <= COMPLETE;
          end else if (header_too_many || header_count == 5'd0) begin
            state <= DRAIN;
          end else begin
            state <= DESCRIPTOR_A;
          end
        end
        DESCRIPTOR_A: begin
          if (descriptor_bad || word_last) begin
            error_flag <= 1'b1;
          end else begin
            row_total <= descriptor_row_sum[6:0];
          end
          if (word_last) begin
            state <= COMPLETE;
          end else if (descriptor_bad) begin
            state <= DRAIN;
          end else begin
            state <= DESCRIPTOR_B;
          end
        end
        DESCRIPTOR_B: begin
          edit_index <= edit_index + 5'd1;
          if (!last_descriptor) begin
            if (word_last) begin
              error_flag <= 1'b1;
              state <= COMPLETE;
            end else begin
              state <= DESCRIPTOR_A;
            end
          end else if (word_last) begin
            error_flag <= error_flag | (row_total != 7'd0);
            state <= COMPLETE;
          end else if (row_total == 7'd0) begin
            error_flag <= 1'b1;
            state <= DRAIN;
          end else begin
            state <= VALUE;
          end
        end
        VALUE: begin
          value_words <= value_words + 9'd1;
          if (word_last != value_final) begin
            error_flag <= 1'b1;
          end
          if (word_last) begin
            state <= COMPLETE;
          end else if (value_final) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (word_last) begin
            state <= COMPLETE;
          end
        end
      endcase
    end
  end

  // MATCH FIELDS
  always_ff @(posedge clk) begin
    if (!rst_n || swap) begin
      edit_loaded <= 16'd0;
      edit_superseded <= 16'd0;
    end else if (descriptor_b_take) begin
      edit_loaded[edit_index[3:0]] <= 1'b1;
      edit_superseded <= edit_superseded | same_address;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_b_take) begin
      edit_op[edit_index[3:0]] <= held_op;
      edit_path_length[edit_index[3:0]] <= held_path_length;
      edit_parent_ordinal[edit_index[3:0]] <= held_parent_ordinal;
      edit_field_ordinal[edit_index[3:0]] <= held_field_ordinal;
      edit_ancestor_codes[edit_index[3:0]] <= ancestor_codes;
      edit_parent_code[edit_index[3:0]] <= parent_code;
      edit_field_code[edit_index[3:0]] <= field_code;
      edit_size[edit_index[3:0]] <= held_size;
    end
  end

  assign edit_valid = edit_loaded & {16{!error_flag}};

  // TABLE WRITE
  assign table_we = word_valid && state == DESCRIPTOR_A;
  assign table_edit = edit_index[3:0];
  assign table_op = descriptor_op;
  assign table_wire_type = descriptor_wire_type;
  assign table_field_number = descriptor_field_number;
  assign table_value_length = descriptor_value_length;
  assign table_value_row = row_total[5:0];

  // PATCH VALUE ROW
  // Three words wait in the row buffer and the fourth goes out from the input register.
  logic [191:0] row_buffer;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (value_take && value_words[1:0] == 2'(slot)) begin
        row_buffer[64*slot +: 64] <= word;
      end
    end
  end

  assign pv_we = value_take && value_words[1:0] == 2'd3;
  assign pv_addr = value_words[7:2];
  assign pv_wdata = {word, row_buffer};

  // STATUS
  assign descriptors_ready = (state == VALUE) || (state == DRAIN) || (state == COMPLETE);
  assign packet_complete = state == COMPLETE;
  assign packet_error = error_flag;
  assign active = word_valid || (state != HEADER && state != COMPLETE);

endmodule
