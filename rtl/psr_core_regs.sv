// Core-domain registers reached from AHB-Lite: control, message types, counters, BIST results and the schema table.
module psr_core_regs (
  input  logic          clk,
  input  logic          rst_n,
  // request from the hclk side
  input  logic          register_request,      // synchronized
  input  logic          register_write,        // hclk domain, held
  input  logic [9:0]    register_address,      // hclk domain, held
  input  logic [31:0]   register_wdata,        // hclk domain, held
  output logic          register_acknowledge,
  output logic [31:0]   register_rdata,
  // schema table port, ahead of the parser
  output logic          schema_ce,
  output logic          schema_we,
  output logic [7:0]    schema_address,
  output logic [31:0]   schema_wdata,
  input  logic [31:0]   schema_rdata,
  input  logic          schema_blocked,        // BIST owns the table
  // register fields
  output logic          run,
  output logic [16*8-1:0] type_base,
  output logic [16*4-1:0] type_size_log2,
  // events
  input  logic          message_sent,
  input  logic          message_error,
  input  logic [4:0]    message_edits,
  input  logic          bist_finished,
  input  logic [10:0]   bist_pass,
  input  logic [10:0]   bist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SCHEMA,
    DONE
  } state_t;

  state_t      state;
  logic        armed;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_data;
  logic        access_schema;
  logic        access_type;
  logic [3:0]  access_index;
  logic [31:0] read_value;
  logic [31:0] message_count;
  logic [31:0] error_count;
  logic [31:0] edit_count;

  assign access_schema = access_word[9:8] == 2'b01;
  assign access_type = access_word[9:4] == 6'd1;
  assign access_index = access_word[3:0];

  // READ MUX
  always_comb begin
    read_value = 32'd0;
    if (access_type) begin
      read_value = {20'd0, type_size_log2[4*access_index +: 4], type_base[8*access_index +: 8]};
    end else begin
      case (access_word)
        10'd2:   read_value = {31'd0, run};
        10'd3:   read_value = {21'd0, bist_pass};
        10'd4:   read_value = {21'd0, bist_fail};
        10'd5:   read_value = message_count;
        10'd6:   read_value = error_count;
        10'd7:   read_value = edit_count;
        default: read_value = 32'd0;
      endcase
    end
  end

  // HANDSHAKE
  // After a core reset a request is served only once it has been seen low, so a request that the
  // hclk side has already given up is never executed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      register_acknowledge <= 1'b0;
      register_rdata <= 32'd0;
      schema_ce <= 1'b0;
      schema_we <= 1'b0;
    end else begin
      if (!register_request) begin
        armed <= 1'b1;
      end
      schema_ce <= 1'b0;
      schema_we <= 1'b0;
      case (state)
        IDLE: begin
          if (register_request && armed) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (access_schema) begin
            if (!schema_blocked) begin
              state <= SCHEMA;
              schema_ce <= 1'b1;
              schema_we <= access_write;
            end
          end else begin
            state <= DONE;
            register_acknowledge <= 1'b1;
            register_rdata <= read_value;
          end
        end

        // The table is accessed in this cycle and its data is read in the next.
        SCHEMA: begin
          if (!schema_ce) begin
            state <= DONE;
            register_acknowledge <= 1'b1;
            register_rdata <= schema_rdata;
          end
        end

        DONE: begin
          if (!register_request) begin
            state <= IDLE;
            register_acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The held hclk fields are taken only after the synchronized request is seen.
  always_ff @(posedge clk) begin
    if (state == IDLE && register_request) begin
      access_write <= register_write;
      access_word <= register_address;
      access_data <= register_wdata;
    end
  end

  always_ff @(posedge clk) begin
    schema_address <= access_word[7:0];
    schema_wdata <= access_data;
  end

  // CONTROL AND TYPES
  // The end of a BIST run wins over a write of run in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      type_base <= '0;
      type_size_log2 <= '0;
    end else begin
      if (bist_finished) begin
        run <= 1'b0;
      end else if (state == DECODE && access_write && access_word == 10'd2) begin
        run <= access_data[0];
      end
      // Constant slices keep the register file a plain decode in synthesis.
      for (int t = 0; t < 16; t++) begin
        if (state == DECODE && access_write && access_type && access_index == 4'(t)) begin
          type_base[8*t +: 8] <= access_data[7:0];
          type_size_log2[4*t +: 4] <= access_data[11:8];
        end
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_count <= 32'd0;
      error_count <= 32'd0;
      edit_count <= 32'd0;
    end else if (message_sent) begin
      message_count <= message_count + 32'd1;
      error_count <= error_count + {31'd0, message_error};
      edit_count <= edit_count + {27'd0, message_edits};
    end
  end

endmodule
