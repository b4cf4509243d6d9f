// Edit table of one slot, holding descriptors for the encoder and the matcher's results.
module psr_edit_table (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               write_enable,
  input  logic [3:0]         write_edit,
  input  logic [1:0]         write_op,
  input  logic [2:0]         write_wire_type,
  input  logic [15:0]        write_field_number,
  input  logic [11:0]        write_value_length,
  input  logic [5:0]         write_value_row,
  input  logic [15:0]        mark_select,
  input  logic [1:0]         mark_action,
  input  logic [7:0]         mark_entry,
  input  logic               clear_applied,
  output logic [15:0][1:0]   op,
  output logic [15:0][2:0]   wire_type,
  output logic [15:0][15:0]  field_number,
  output logic [15:0][11:0]  value_length,
  output logic [15:0][5:0]   value_row,
  output logic [15:0]        applied,
  output logic [15:0][1:0]   action,
  output logic [15:0][7:0]   entry
);

  // DESCRIPTORS
  always_ff @(posedge clk) begin
    if (write_enable) begin
      op[write_edit] <= write_op;
      wire_type[write_edit] <= write_wire_type;
      field_number[write_edit] <= write_field_number;
      value_length[write_edit] <= write_value_length;
      value_row[write_edit] <= write_value_row;
    end
  end

  // MATCH RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n || clear_applied) begin
      applied <= 16'd0;
    end else begin
      applied <= applied | mark_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (mark_select[k]) begin
        action[k] <= mark_action;
        entry[k] <= mark_entry;
      end
    end
  end

endmodule
