// Input beat register, message buffer write and the beat queue that feeds the parser window.
module psr_ingress #(
  parameter int DEPTH = 4                  // beats held for the parser window, 3 or 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [255:0]  s_tdata,
  input  logic [31:0]   s_tkeep,
  input  logic [3:0]    s_tuser,
  input  logic          s_tlast,
  input  logic          beat_take,
  output logic          beat_room,
  input  logic          front_free,
  output logic          buf_we,
  output logic [7:0]    buf_addr,
  output logic [255:0]  buf_wdata,
  output logic [3:0]    queue_valid,       // entry 0 is the oldest beat
  output logic [1023:0] queue_data,
  input  logic          queue_pop,
  output logic          message_open,      // first beat is in the queue
  output logic [3:0]    message_type,
  output logic          message_done,      // every beat is in, length is valid
  output logic [13:0]   message_length,    // min(length, 8192)
  output logic          message_oversize,
  input  logic          message_retire,
  output logic          active
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RECEIVE = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;

  logic [1:0]   state, state_next;
  logic         seen_not_free;
  logic [8:0]   beat_count;               // saturates, only its range matters past 256

  logic         in_valid;
  logic [255:0] in_data;
  logic         in_last;
  logic [5:0]   in_bytes;
  logic [8:0]   in_index;
  logic [3:0]   in_type;

  logic [255:0] entry [0:3];
  logic [2:0]   count, count_next;
  logic         push, pop;
  logic [2:0]   write_slot;
  logic [14:0]  total_length;
  logic [31:0]  keep_tail;
  logic [31:0]  in_keep;
  logic [255:0] queue_in;

  function automatic logic [5:0] keep_bytes(input logic [31:0] keep);
    keep_bytes = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (keep[i]) keep_bytes = 6'(i + 1);
    end
  endfunction

  // ACCEPT CONTROL
  // After its last beat a message holds the slot until the parser has retired it and front_free
  // has been seen low and then high again, so the next message never lands in the same slot.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (beat_take) state_next = s_tlast ? HOLD : RECEIVE;
      end
      RECEIVE: begin
        if (beat_take && s_tlast) state_next = HOLD;
      end
      HOLD: begin
        if (seen_not_free && front_free && !in_valid && !message_open) state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      seen_not_free <= 1'b0;
      beat_count    <= 9'd0;
      beat_room     <= 1'b0;
    end else begin
      state <= state_next;
      if (beat_take && beat_count == 9'd0) seen_not_free <= 1'b0;
      else if (!front_free) seen_not_free <= 1'b1;
      if (beat_take) begin
        if (s_tlast) beat_count <= 9'd0;
        else if (beat_count != 9'h1FF) beat_count <= beat_count + 9'd1;
      end
      beat_room <= (state_next == RECEIVE || (state_next == IDLE && front_free))
                   && ({1'b0, count_next} + {3'd0, beat_take} <= 4'(DEPTH - 1));
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_take;
    end
  end

  // The beat is captured in every cycle and qualified by in_valid, so beat_take drives no wide enable.
  always_ff @(posedge clk) begin
    in_data  <= s_tdata;
    in_keep  <= s_tkeep;
    in_last  <= s_tlast;
    in_index <= beat_count;
    in_type  <= s_tuser;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) keep_tail[i] = !in_last || |(in_keep >> i);
  end

  assign in_bytes = in_last ? keep_bytes(in_keep) : 6'd32;

  // Bytes past the end of a last beat enter the queue as zero, so nothing undriven reaches the
  // decode lanes, which read up to 14 bytes past a header.
  always_comb begin
    for (int i = 0; i < 32; i++) queue_in[8*i +: 8] = in_data[8*i +: 8] & {8{keep_tail[i]}};
  end

  // MESSAGE BUFFER WRITE
  assign buf_we    = in_valid && !in_index[8];
  assign buf_addr  = in_index[7:0];
  assign buf_wdata = in_data;

  // BEAT QUEUE
  assign push       = in_valid && !in_index[8];
  assign pop        = queue_pop && queue_valid[0];
  assign count_next = count + {2'd0, push} - {2'd0, pop};
  assign write_slot = count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 3'd0;
      queue_valid <= 4'd0;
    end else begin
      count <= count_next;
      for (int i = 0; i < 4; i++) queue_valid[i] <= i < DEPTH && 3'(i) < count_next;
    end
  end

  // Entries are reset because the lanes read past the end of the data that is in. Whatever such a
  // read finds is overruled by the sequencer's checks, but it must not be unknown.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) entry[i] <= 256'd0;
      else if (push && write_slot == 3'(i)) entry[i] <= queue_in;
      else if (pop && i < DEPTH - 1) entry[i] <= entry[i < 3 ? i + 1 : 3];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) queue_data[256*i +: 256] = i < DEPTH ? entry[i] : 256'd0;
  end

  // MESSAGE STATUS
  assign total_length = {in_index, 5'd0} + {9'd0, in_bytes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_open     <= 1'b0;
      message_done     <= 1'b0;
      message_type     <= 4'd0;
      message_length   <= 14'd0;
      message_oversize <= 1'b0;
    end else if (message_retire) begin
      message_open <= 1'b0;
      message_done <= 1'b0;
    end else if (in_valid) begin
      if (in_index == 9'd0) begin
        message_open <= 1'b1;
        message_type <= in_type;
      end
      if (in_last) begin
        message_done     <= 1'b1;
        message_oversize <= total_length > 15'd8192;
        message_length   <= total_length > 15'd8192 ? 14'd8192 : total_length[13:0];
      end
    end
  end

  assign active = beat_take || in_valid || state == RECEIVE || message_open || count != 3'd0;

endmodule
