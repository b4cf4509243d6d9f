// Sizing pass that keeps the new body length of every open level, one field a cycle.
module psr_sizing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         swap,
  input  logic         op_valid,
  input  logic [1:0]   op_kind,
  input  logic [2:0]   op_depth,
  input  logic [3:0]   op_header_length,
  input  logic [12:0]  op_body_length,
  input  logic         op_descend,
  input  logic         op_matched,
  input  logic         op_remove,
  input  logic [11:0]  op_size,
  // closing message, from the index writer's open parents, the cycle after a close
  input  logic [3:0]   closing_header_length,
  input  logic [2:0]   closing_tag_length,
  input  logic [12:0]  closing_body_length,
  input  logic         closing_matched,
  output logic [13:0]  close_length,     // new body of the closing message
  output logic         active
);

  localparam logic [1:0] OP_FIELD = 2'd0;
  localparam logic [1:0] OP_CLOSE = 2'd1;
  localparam logic [1:0] OP_APPEND = 2'd3;

  // CONTRIBUTION STAGE
  // Each field's size is registered before the accumulator, so the add and select is alone in its cycle.
  logic        step_add;
  logic        step_push;
  logic        step_pop;
  logic [13:0] step_value;
  logic [2:0]  step_depth;
  logic        op_field;
  logic [13:0] field_size;

  assign op_field = op_valid && op_kind == OP_FIELD;

  always_comb begin
    if (op_kind == OP_APPEND) begin
      field_size = {2'b00, op_size};
    end else if (op_matched) begin
      field_size = op_remove ? 14'd0 : {2'b00, op_size};
    end else if (op_descend) begin
      field_size = 14'd0;
    end else begin
      field_size = {1'b0, op_body_length} + {10'd0, op_header_length};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || swap) begin
      step_add <= 1'b0;
      step_push <= 1'b0;
      step_pop <= 1'b0;
    end else begin
      step_add <= (op_field && !op_descend) || (op_valid && op_kind == OP_APPEND);
      step_push <= op_field && op_descend;
      step_pop <= op_valid && op_kind == OP_CLOSE;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      step_value <= field_size;
      step_depth <= op_depth;
    end
  end

  // LEVEL STACK
  // A rewritten or removed message adds its size to the parent when it opens.
  logic [13:0]       current;
  logic [7:0][13:0]  saved_length;
  logic [13:0]       sum;

  assign sum = current + step_value;

  always_ff @(posedge clk) begin
    if (step_push) begin
      saved_length[step_depth] <= sum;
    end
  end

  // FOLD A CLOSING LEVEL
  // A message keeps its header when its body length is unchanged, else it gets a minimal length prefix.
  logic [13:0] closing_size;
  logic        fold_pending;
  logic [13:0] fold_parent_length;
  logic [13:0] fold_size;

  always_comb begin
    if (closing_matched) begin
      closing_size = 14'd0;
    end else if (current == {1'b0, closing_body_length}) begin
      closing_size = {1'b0, closing_body_length} + {10'd0, closing_header_length};
    end else if (current[13:7] == 7'd0) begin
      closing_size = current + {11'd0, closing_tag_length} + 14'd1;
    end else begin
      closing_size = current + {11'd0, closing_tag_length} + 14'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || swap) begin
      fold_pending <= 1'b0;
    end else begin
      fold_pending <= step_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (step_pop) begin
      fold_size <= closing_size;
      fold_parent_length <= saved_length[step_depth];
    end
  end

  // ACCUMULATOR
  // The matcher leaves an empty cycle after every close, which the fold uses.
  always_ff @(posedge clk) begin
    if (!rst_n || swap) begin
      current <= 14'd0;
    end else if (fold_pending) begin
      current <= fold_parent_length + fold_size;
    end else if (step_push) begin
      current <= 14'd0;
    end else if (step_add) begin
      current <= sum;
    end
  end

  assign close_length = current;
  assign active = step_add || step_push || step_pop || fold_pending;

endmodule
