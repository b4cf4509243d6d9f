// March C- sequencer that tests all eleven macros at once.
module psr_mbist (
  input  logic        clk,
  input  logic        rst_n,
  // start handshake from the TAP
  input  logic        request,               // synchronized
  output logic        request_seen,
  input  logic        drained,               // both slots empty, every unit idle
  output logic        hold,                  // pending or running: readies stay low
  // common operation to every wrapper
  output logic        bist_select,
  output logic        bist_enable,
  output logic        bist_write,
  output logic        bist_value,            // read background of the element
  output logic        bist_data,             // write value of the element
  output logic [7:0]  bist_address,
  output logic        bist_clear,
  input  logic [10:0] macro_fail,
  // results
  output logic [10:0] result_pass,
  output logic [10:0] result_fail,
  output logic        done,
  output logic        any_fail,
  output logic        finished               // one cycle at the end of a run
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_DRAIN,
    MARCH,
    FLUSH
  } state_t;

  state_t      state;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic [1:0]  flush_count;
  logic        accept;
  logic        two_ops;
  logic        descending;
  logic        write_op;
  logic        read_value;
  logic        write_value;
  logic        last_address;
  logic        last_op;

  // START HANDSHAKE
  // The echo also follows the request during reset, so a request held across a core reset starts nothing.
  always_ff @(posedge clk) begin
    request_seen <= request;
  end

  assign accept = request & ~request_seen;

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign write_op = element == 3'd0 || second_op;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign last_op = last_address && (second_op || !two_ops);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
      flush_count <= 2'd0;
      hold <= 1'b0;
      bist_select <= 1'b0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_value <= 1'b0;
      bist_data <= 1'b0;
      bist_address <= 8'd0;
      bist_clear <= 1'b0;
      result_pass <= 11'd0;
      result_fail <= 11'd0;
      done <= 1'b0;
      any_fail <= 1'b0;
      finished <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      finished <= 1'b0;
      case (state)
        IDLE: begin
          // Hold ends one cycle after the run, once CONTROL.run is already clear, to avoid a one-cycle ready.
          if (finished)
            hold <= 1'b0;
          if (accept) begin
            state <= WAIT_DRAIN;
            hold <= 1'b1;
            result_pass <= 11'd0;
            result_fail <= 11'd0;
            done <= 1'b0;
            any_fail <= 1'b0;
          end
        end

        WAIT_DRAIN: begin
          if (drained) begin
            state <= MARCH;
            bist_select <= 1'b1;
            bist_clear <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
            second_op <= 1'b0;
          end
        end

        MARCH: begin
          bist_enable <= 1'b1;
          bist_write <= write_op;
          // Both values follow the element, not the operation, so the macros' data pins and the
          // comparators change only between elements and not on every cycle of r0 w1 and r1 w0.
          bist_value <= read_value;
          bist_data <= write_value;
          bist_address <= address;
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (last_address) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
          if (element == 3'd5 && last_op) begin
            state <= FLUSH;
            flush_count <= 2'd0;
          end
        end

        // Wrapper stage, macro access and compare of the last read
        FLUSH: begin
          bist_enable <= 1'b0;
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'd3) begin
            state <= IDLE;
            bist_select <= 1'b0;
            result_pass <= ~macro_fail;
            result_fail <= macro_fail;
            any_fail <= |macro_fail;
            done <= 1'b1;
            finished <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
