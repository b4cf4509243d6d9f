// Index writer for field entries and the new lengths of closing messages.
module psr_index_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         swap,
  input  logic         op_valid,
  input  logic [1:0]   op_kind,
  input  logic [3:0]   op_depth,
  input  logic [12:0]  op_offset,
  input  logic [3:0]   op_header_length,
  input  logic [2:0]   op_tag_length,
  input  logic [12:0]  op_body_length,
  input  logic [7:0]   op_code,
  input  logic         op_descend,
  input  logic         op_matched,
  input  logic         op_remove,
  input  logic [11:0]  op_value_length,
  input  logic [7:0]   op_index,
  input  logic         op_write,
  input  logic [13:0]  close_length,
  output logic [3:0]   closing_header_length,
  output logic [2:0]   closing_tag_length,
  output logic [12:0]  closing_body_length,
  output logic         closing_matched,
  output logic         idx0_we,
  output logic [6:0]   idx0_addr,
  output logic [63:0]  idx0_wdata,
  output logic         idx1_we,
  output logic [6:0]   idx1_addr,
  output logic [63:0]  idx1_wdata,
  output logic         index_done,
  output logic         active
);

  localparam logic [1:0] OP_FIELD = 2'd0;
  localparam logic [1:0] OP_CLOSE = 2'd1;
  localparam logic [1:0] OP_END = 2'd2;
  localparam logic [1:0] OP_APPEND = 2'd3;

  // OPEN PARENTS
  logic [7:0][12:0] parent_offset;
  logic [7:0][3:0]  parent_header_length;
  logic [7:0][2:0]  parent_tag_length;
  logic [7:0][12:0] parent_body_length;
  logic [7:0][7:0]  parent_code;
  logic [7:0][7:0]  parent_index;
  logic [7:0]       parent_matched;

  always_ff @(posedge clk) begin
    if (op_valid && op_kind == OP_FIELD && op_descend) begin
      parent_offset[op_depth[2:0]] <= op_offset;
      parent_header_length[op_depth[2:0]] <= op_header_length;
      parent_tag_length[op_depth[2:0]] <= op_tag_length;
      parent_body_length[op_depth[2:0]] <= op_body_length;
      parent_code[op_depth[2:0]] <= op_code;
      parent_index[op_depth[2:0]] <= op_index;
      parent_matched[op_depth[2:0]] <= op_matched;
    end
  end

  // NEW ENTRY
  logic [2:0]  up_level;
  logic [7:0]  enclosing_index;
  logic [12:0] enclosing_end;
  logic [12:0] entry_offset;
  logic [13:0] entry_new_length;
  logic [63:0] entry;
  logic        entry_write;

  assign up_level = op_depth[2:0] - 3'd1;
  assign enclosing_index = (op_depth == 4'd0) ? 8'd0 : parent_index[up_level];

  // Appended fields sit at their parent's body end, which wraps to 0 for a parent ending at byte 8192.
  assign enclosing_end = parent_offset[up_level] + {9'd0, parent_header_length[up_level]}
                       + parent_body_length[up_level];

  always_comb begin
    if (op_kind == OP_APPEND && op_depth != 4'd0) begin
      entry_offset = enclosing_end;
    end else begin
      entry_offset = op_offset;
    end
    if (!op_matched) begin
      entry_new_length = {1'b0, op_body_length};
    end else if (op_remove) begin
      entry_new_length = 14'd0;
    end else begin
      entry_new_length = {2'b00, op_value_length};
    end
  end

  assign entry = {entry_new_length, enclosing_index, op_depth, op_code, op_body_length,
                  op_header_length, entry_offset};
  assign entry_write = op_valid && op_write && (op_kind == OP_FIELD || op_kind == OP_APPEND);

  // WRITE-BACK OF A CLOSING MESSAGE
  // The new length comes from the sizing pass one cycle after the close.
  logic        writeback_pending;
  logic [7:0]  writeback_index;
  logic [7:0]  writeback_parent;
  logic [3:0]  writeback_depth;
  logic [7:0]  writeback_code;
  logic [12:0] writeback_offset;
  logic [2:0]  close_level;

  assign close_level = op_depth[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n || swap) begin
      writeback_pending <= 1'b0;
    end else begin
      writeback_pending <= op_valid && op_kind == OP_CLOSE && !parent_matched[close_level];
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid && op_kind == OP_CLOSE) begin
      writeback_index <= parent_index[close_level];
      writeback_parent <= enclosing_index;
      writeback_depth <= op_depth;
      writeback_code <= parent_code[close_level];
      writeback_offset <= parent_offset[close_level];
      closing_header_length <= parent_header_length[close_level];
      closing_tag_length <= parent_tag_length[close_level];
      closing_body_length <= parent_body_length[close_level];
      closing_matched <= parent_matched[close_level];
    end
  end

  // BANK PORTS
  // The matcher's empty cycle after a close keeps a write-back and a new entry out of one cycle.
  logic [6:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx0_we <= 1'b0;
      idx1_we <= 1'b0;
    end else if (writeback_pending) begin
      idx0_we <= !writeback_index[0];
      idx1_we <= writeback_index[0];
    end else begin
      idx0_we <= entry_write && !op_index[0];
      idx1_we <= entry_write && op_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_pending) begin
      write_address <= writeback_index[7:1];
      write_data <= {close_length, writeback_parent, writeback_depth, writeback_code,
                     closing_body_length, closing_header_length, writeback_offset};
    end else if (entry_write) begin
      write_address <= op_index[7:1];
      write_data <= entry;
    end
  end

  assign idx0_addr = write_address;
  assign idx0_wdata = write_data;
  assign idx1_addr = write_address;
  assign idx1_wdata = write_data;

  // END OF MESSAGE
  always_ff @(posedge clk) begin
    if (!rst_n || swap) begin
      index_done <= 1'b0;
    end else if (op_valid && op_kind == OP_END) begin
      index_done <= 1'b1;
    end
  end

  assign active = writeback_pending || idx0_we || idx1_we;

endmodule
