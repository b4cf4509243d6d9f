// Field header parser: window position, decode lanes, nesting stack and field sequencing.
module psr_parser #(
  parameter int PARSER_LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  // beat queue
  input  logic [3:0]    queue_valid,
  input  logic [1023:0] queue_data,
  output logic          queue_pop,
  input  logic          message_open,
  input  logic [3:0]    message_type,
  input  logic          message_done,
  input  logic [13:0]   message_length,
  input  logic          message_oversize,
  output logic          message_retire,
  // message type registers
  input  logic [16*8-1:0] type_base,
  input  logic [16*4-1:0] type_size_log2,
  // schema table
  output logic          sch_req,
  output logic [7:0]    sch_addr,
  input  logic          sch_gnt,
  input  logic [31:0]   sch_rdata,
  // events
  output logic          ev_valid,
  input  logic          ev_ready,
  output logic [1:0]    ev_kind,
  output logic [12:0]   ev_offset,
  output logic [3:0]    ev_header_length,
  output logic [2:0]    ev_tag_length,
  output logic [12:0]   ev_body_length,
  output logic [3:0]    ev_depth,
  output logic [7:0]    ev_path_code,
  output logic          ev_known,
  output logic          ev_descend,
  output logic          ev_error,
  output logic [13:0]   ev_message_length,
  output logic [3:0]    ev_message_type,
  output logic          active
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] RUN = 3'd1;       // decode at loc, one header a cycle
  localparam logic [2:0] WAIT = 3'd2;      // a length-delimited field is in the sequencer
  localparam logic [2:0] RESOLVE = 3'd3;   // lanes hold both next headers until the lookup returns
  localparam logic [2:0] DRAIN = 3'd4;     // message ended or flagged, remaining beats are dropped

  localparam logic [2:0] WIRE_VARINT = 3'd0;
  localparam logic [2:0] WIRE_FIXED64 = 3'd1;
  localparam logic [2:0] WIRE_LENGTH = 3'd2;
  localparam logic [2:0] WIRE_START_GROUP = 3'd3;
  localparam logic [2:0] WIRE_END_GROUP = 3'd4;
  localparam logic [2:0] WIRE_FIXED32 = 3'd5;

  localparam logic [2:0] KIND_MESSAGE = 3'd2;

  localparam int LANES = 3;

  // POSITION
  logic [2:0]   state, state_next;
  logic [14:0]  loc, loc_next;                     // header offset from queue entry 0, in RESOLVE the offset after the field
  logic [6:0]   loc_in, loc_in_next;     // offset inside a length-delimited field
  logic [5:0]   loc_copy_n, loc_in_copy_n;
  logic [8:0]   beat;                    // beat number of queue entry 0
  logic [8:0]   beat_next;
  logic         length_known;            // message length seen for a full cycle
  logic [7:0]   limit;                   // message bytes from queue entry 0 on, saturated
  logic [15:0]  limit_full;
  logic [15:0]  position_near, position_in;
  logic [7:0]   bytes_present;
  logic         near_ok, in_ok, far_ok;
  logic         near_shift, in_shift;
  logic         head_valid;
  logic [14:0]  loc_shifted;
  logic [6:0]   base_near;

  // DECODE LANES
  logic [623:0] near_window, far_window;
  logic [LANES-1:0][5:0]  lane_offset;
  logic [LANES-1:0][5:0]  lane_data_offset;
  logic [LANES-1:0][2:0]  lane_tag_length;
  logic [LANES-1:0]       lane_tag_over;
  logic [LANES-1:0][2:0]  lane_wire_type;
  logic [LANES-1:0][34:0] lane_tag_bits;
  logic [LANES-1:0][2:0]  lane_length_length;
  logic [LANES-1:0]       lane_length_over;
  logic [LANES-1:0][34:0] lane_length_bits;
  logic [LANES-1:0][3:0]  lane_value_length;
  logic [LANES-1:0]       lane_value_over;
  logic [LANES-1:0][3:0]  lane_header_length;
  logic [LANES-1:0][15:1] lane_step;
  logic         near_delimited, in_delimited, far_delimited;
  logic [6:0]   next_near, next_in, next_far;

  // DECODED HEADER, DECODE TO SEQUENCER
  logic         r_valid;
  logic [13:0]  r_position;
  logic [2:0]   r_tag_length;
  logic         r_tag_over;
  logic [2:0]   r_wire_type;
  logic [34:0]  r_tag_bits;
  logic [2:0]   r_length_length;
  logic         r_length_over;
  logic [34:0]  r_length_bits;
  logic [3:0]   r_value_length;
  logic         r_value_over;
  logic [3:0]   r_header_length;
  logic [34:0]  tag, length_full;
  logic [15:0]  field_number;
  logic         field_big, field_zero;
  logic [13:0]  length;
  logic         length_big;

  logic [1:0]   after_lane;
  logic [13:0]  after_position;
  logic [2:0]   after_tag_length;
  logic         after_tag_over;
  logic [2:0]   after_wire_type;
  logic [34:0]  after_tag_bits;
  logic [2:0]   after_length_length;
  logic         after_length_over;
  logic [34:0]  after_length_bits;
  logic [3:0]   after_value_length;
  logic         after_value_over;
  logic [3:0]   after_header_length;

  // NESTING STACK
  logic [3:0]   depth;
  logic [13:0]  level_end   [0:8];
  logic [3:0]   level_chain [0:8];       // levels that end together here, this one included
  logic [7:0]   level_base  [0:8];       // schema base and mask of the level's message type
  logic [7:0]   level_mask  [0:8];
  logic [13:0]  current_end;
  logic [3:0]   current_chain;
  logic [7:0]   current_base;
  logic [7:0]   current_mask;
  logic         push_store;
  logic [3:0]   pop_to;

  // SEQUENCER
  logic [8:0]   field_count;
  logic         error;
  logic         group_active;
  logic [13:0]  group_position;
  logic [2:0]   group_tag_length;
  logic [12:0]  group_depth;
  logic         pending;                 // a length-delimited field waits for its decision
  logic         pending_lookup;
  logic [1:0]   pending_slot;
  logic [13:0]  pending_end;
  logic         pending_equal;
  logic         pending_empty;

  logic         take, live;
  logic [15:0]  body, header_end, field_end;
  logic         at_level_end, overrun, counted, malformed;
  logic         is_lookup;
  logic [3:0]   closes_here;
  logic         pop_here;
  logic         write_field, write_group;

  // RECORD QUEUE PORTS
  logic         room;
  logic [1:0]   write_slot;
  logic         found, found_hit;
  logic [1:0]   found_slot;
  logic         write;
  logic [12:0]  write_offset;
  logic [3:0]   write_header_length;
  logic [2:0]   write_tag_length;
  logic [12:0]  write_body_length;
  logic [3:0]   write_close_count;
  logic [7:0]   write_address;
  logic         finish;
  logic         events_active;

  // DECISION
  logic         decided, decided_lookup;
  logic         descend, push, ninth;
  logic [3:0]   closes_decided;
  logic [3:0]   child_type;
  logic         took;
  logic         choose_in;
  logic         after_near, after_far;
  logic [6:0]   after_next;
  logic [2:0]   after_state, in_state;
  logic [14:0]  after_loc, in_loc;
  logic [6:0]   after_loc_in, in_loc_in;
  logic         run_decode, run_check, normal_end;
  logic         wait_shift;
  logic         error_set;
  logic         start;

  function automatic logic [7:0] size_mask(input logic [3:0] size_log2);
    size_mask = size_log2 >= 4'd8 ? 8'hFF : 8'((9'd1 << size_log2) - 9'd1);
  endfunction

  // The step is one-hot, so the next offset is a select among sums prepared from the registered
  // base rather than an adder behind the decode.
  function automatic logic [6:0] advance(input logic [6:0] base, input logic [15:1] step);
    advance = 7'd0;
    for (int s = 1; s <= 15; s++) begin
      advance = advance | ({7{step[s]}} & (base + 7'(s)));
    end
  endfunction

  // WINDOW AND LANES
  // Lanes 0 and 1 read queue entries 0 and 1 and the first bytes of entry 2. Lane 2 reads one beat
  // further on, so a field that ends in the next beat but one is still decoded while its lookup runs.
  assign near_window = {queue_data[512 +: 112], queue_data[511:0]};
  assign far_window  = {queue_data[768 +: 112], queue_data[767:256]};

  assign lane_offset[0] = loc[5:0];
  assign lane_offset[1] = loc_in[5:0];
  assign lane_offset[2] = {1'b1, loc[4:0]};

  assign lane_data_offset[0] = ~loc_copy_n;
  assign lane_data_offset[1] = ~loc_in_copy_n;
  assign lane_data_offset[2] = {1'b1, ~loc_copy_n[4:0]};

  psr_parser_lane u_lane0 (
    .window        (near_window),
    .offset        (lane_offset[0]),
    .data_offset   (lane_data_offset[0]),
    .tag_length    (lane_tag_length[0]),
    .tag_over      (lane_tag_over[0]),
    .wire_type     (lane_wire_type[0]),
    .tag_bits      (lane_tag_bits[0]),
    .length_length (lane_length_length[0]),
    .length_over   (lane_length_over[0]),
    .length_bits   (lane_length_bits[0]),
    .value_length  (lane_value_length[0]),
    .value_over    (lane_value_over[0]),
    .header_length (lane_header_length[0]),
    .step          (lane_step[0])
  );

  if (PARSER_LANES >= 2) begin : g_lane1
    psr_parser_lane u_lane (
      .window        (near_window),
      .offset        (lane_offset[1]),
      .data_offset   (lane_data_offset[1]),
      .tag_length    (lane_tag_length[1]),
      .tag_over      (lane_tag_over[1]),
      .wire_type     (lane_wire_type[1]),
      .tag_bits      (lane_tag_bits[1]),
      .length_length (lane_length_length[1]),
      .length_over   (lane_length_over[1]),
      .length_bits   (lane_length_bits[1]),
      .value_length  (lane_value_length[1]),
      .value_over    (lane_value_over[1]),
      .header_length (lane_header_length[1]),
      .step          (lane_step[1])
    );
  end else begin : g_no_lane1
    assign lane_tag_length[1]    = 3'd0;
    assign lane_tag_over[1]      = 1'b0;
    assign lane_wire_type[1]     = 3'd0;
    assign lane_tag_bits[1]      = 35'd0;
    assign lane_length_length[1] = 3'd0;
    assign lane_length_over[1]   = 1'b0;
    assign lane_length_bits[1]   = 35'd0;
    assign lane_value_length[1]  = 4'd0;
    assign lane_value_over[1]    = 1'b0;
    assign lane_header_length[1] = 4'd0;
    assign lane_step[1]          = 15'd0;
  end

  if (PARSER_LANES >= 3) begin : g_lane2
    psr_parser_lane u_lane (
      .window        (far_window),
      .offset        (lane_offset[2]),
      .data_offset   (lane_data_offset[2]),
      .tag_length    (lane_tag_length[2]),
      .tag_over      (lane_tag_over[2]),
      .wire_type     (lane_wire_type[2]),
      .tag_bits      (lane_tag_bits[2]),
      .length_length (lane_length_length[2]),
      .length_over   (lane_length_over[2]),
      .length_bits   (lane_length_bits[2]),
      .value_length  (lane_value_length[2]),
      .value_over    (lane_value_over[2]),
      .header_length (lane_header_length[2]),
      .step          (lane_step[2])
    );
  end else begin : g_no_lane2
    assign lane_tag_length[2]    = 3'd0;
    assign lane_tag_over[2]      = 1'b0;
    assign lane_wire_type[2]     = 3'd0;
    assign lane_tag_bits[2]      = 35'd0;
    assign lane_length_length[2] = 3'd0;
    assign lane_length_over[2]   = 1'b0;
    assign lane_length_bits[2]   = 35'd0;
    assign lane_value_length[2]  = 4'd0;
    assign lane_value_over[2]    = 1'b0;
    assign lane_header_length[2] = 4'd0;
    assign lane_step[2]          = 15'd0;
  end

  // WHAT THE WINDOW HOLDS
  // Once every beat is in, a header may be decoded past the message end: the sequencer then finds
  // that it overruns the message and flags it, whatever the stale bytes hold.
  assign head_valid = queue_valid[0];

  always_comb begin
    case (queue_valid)
      4'b0001: bytes_present = 8'd32;
      4'b0011: bytes_present = 8'd64;
      4'b0111: bytes_present = 8'd96;
      4'b1111: bytes_present = 8'd128;
      default: bytes_present = 8'd0;
    endcase
  end

  assign beat_next  = start ? 9'd0 : beat + {8'd0, queue_pop};
  assign limit_full = {2'd0, message_length} - {2'd0, beat_next, 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_known <= 1'b0;
      limit        <= 8'd0;
    end else begin
      length_known <= message_done && !message_retire;
      if (limit_full[15]) limit <= 8'd0;
      else if (limit_full[14:8] != 7'd0) limit <= 8'hFF;
      else limit <= limit_full[7:0];
    end
  end

  assign position_near = {2'd0, beat, 5'd0} + {1'd0, loc};
  assign position_in   = {2'd0, beat, 5'd0} + {9'd0, loc_in};

  // Bytes present means whole beats, so a header is decoded from present bytes only before the
  // last beat is in, and against the limit from the cycle after.
  assign near_ok = loc < 15'd64
                   && (length_known || !message_done && {1'b0, loc[7:0]} + 9'd15 <= {1'b0, bytes_present})
                   && (!length_known || loc[7:0] < limit);
  assign in_ok   = PARSER_LANES >= 2 && loc_in < 7'd64
                   && (length_known || !message_done && {2'b0, loc_in} + 9'd15 <= {1'b0, bytes_present})
                   && (!length_known || {1'b0, loc_in} < limit);
  assign far_ok  = PARSER_LANES >= 3 && loc >= 15'd64 && loc < 15'd96
                   && (length_known || !message_done && {1'b0, loc[7:0]} + 9'd15 <= {1'b0, bytes_present})
                   && (!length_known || loc[7:0] < limit);

  assign near_delimited = lane_wire_type[0] == WIRE_LENGTH;
  assign in_delimited   = lane_wire_type[1] == WIRE_LENGTH;
  assign far_delimited  = lane_wire_type[2] == WIRE_LENGTH;

  // NEXT OFFSETS
  // The window moves only in RUN and WAIT, on registered offsets. A header taken by a lane in
  // RESOLVE keeps the window as it is, and RUN moves it on in the next cycle.
  assign near_shift  = loc >= 15'd32 && head_valid;
  assign in_shift    = loc_in >= 7'd32 && head_valid;
  assign loc_shifted = near_shift ? loc - 15'd32 : loc;
  assign base_near   = state == RUN ? loc_shifted[6:0] : loc[6:0];
  assign next_near   = advance(base_near, lane_step[0]);
  assign next_in     = advance(loc_in, lane_step[1]);
  assign next_far    = advance(loc[6:0], lane_step[2]);

  // SEQUENCER CHECKS
  // A record is acted on before its checks are known. A malformed one flags the message in the
  // same cycle, and whatever it left in the stack or the record queue no longer counts.
  assign take = r_valid && (state == DRAIN || room);
  assign live = take && state != DRAIN;

  always_comb begin
    tag         = r_tag_bits;
    length_full = r_length_bits;
    for (int k = 1; k < 5; k++) begin
      if (r_tag_length <= 3'(k)) tag[7*k +: 7] = 7'd0;
      if (r_length_length <= 3'(k)) length_full[7*k +: 7] = 7'd0;
    end
  end

  assign field_number = tag[18:3];
  assign field_big    = |tag[34:19];
  assign field_zero   = ~|tag[34:3];
  assign length       = length_full[13:0];
  assign length_big   = |length_full[34:14];

  always_comb begin
    case (r_wire_type)
      WIRE_VARINT:  body = {12'd0, r_value_length};
      WIRE_FIXED64: body = 16'd8;
      WIRE_LENGTH:  body = {2'd0, length};
      WIRE_FIXED32: body = 16'd4;
      default:      body = 16'd0;
    endcase
  end

  assign header_end   = {2'd0, r_position} + {12'd0, r_header_length};
  assign field_end    = header_end + body;
  assign at_level_end = depth != 4'd0 && field_end == {2'd0, current_end};
  assign overrun      = (depth != 4'd0 && field_end > {2'd0, current_end})
                        || (message_done && field_end > {2'd0, message_length})
                        || field_end > 16'd8192;
  assign counted      = !group_active && r_wire_type != WIRE_END_GROUP;
  assign malformed    = r_tag_over || field_zero || r_wire_type[2:1] == 2'b11
                        || (r_wire_type == WIRE_LENGTH && (r_length_over || length_big))
                        || (r_wire_type == WIRE_VARINT && r_value_over)
                        || (r_wire_type == WIRE_END_GROUP && !group_active)
                        || overrun
                        || (counted && field_count[8]);
  assign is_lookup    = !field_big;
  assign closes_here  = at_level_end ? current_chain : 4'd0;

  assign write_field = live && !group_active && r_wire_type != WIRE_START_GROUP;
  assign write_group = live && group_active && r_wire_type == WIRE_END_GROUP && group_depth == 13'd0;
  assign pop_here    = write_group || (write_field && !(r_wire_type == WIRE_LENGTH && is_lookup));

  // DECISION ON A LENGTH-DELIMITED FIELD
  assign decided_lookup = pending && pending_lookup && found && found_slot == pending_slot;
  assign decided        = state == RESOLVE && (decided_lookup || (pending && !pending_lookup));
  assign child_type     = sch_rdata[23:20];
  assign descend        = decided_lookup && found_hit && sch_rdata[19:17] == KIND_MESSAGE;
  assign push           = descend && !pending_empty;
  assign ninth          = descend && depth == 4'd8;
  assign closes_decided = (descend && pending_empty ? 4'd1 : 4'd0)
                          + (!push && pending_equal ? current_chain : 4'd0);

  assign choose_in = decided_lookup && push;
  assign took      = decided && (choose_in ? in_ok : near_ok || far_ok);

  // Both outcomes are prepared from registered state, and the lookup result only picks one at the
  // end, because the schema read data arrives late in the cycle.
  assign after_near    = near_ok;
  assign after_far     = !near_ok && far_ok;
  assign after_next    = after_near ? next_near : next_far;
  assign after_state   = !(after_near || after_far) ? RUN : (after_near ? near_delimited : far_delimited) ? WAIT : RUN;
  assign after_loc     = (after_near || after_far) && !(after_near ? near_delimited : far_delimited) ? {8'd0, after_next} : loc;
  assign after_loc_in  = (after_near || after_far) && (after_near ? near_delimited : far_delimited) ? after_next : loc_in;
  assign in_state      = in_ok && in_delimited ? WAIT : RUN;
  assign in_loc        = !in_ok ? {8'd0, loc_in} : in_delimited ? loc : {8'd0, next_in};
  assign in_loc_in     = in_ok && in_delimited ? next_in : loc_in;

  // RUN CONTROL
  assign run_decode = state == RUN && near_ok && (!r_valid || take);
  assign run_check  = state == RUN && !r_valid && length_known
                      && position_near >= {2'd0, message_length};
  assign normal_end = depth == 4'd0 && !group_active && position_near == {2'd0, message_length};
  assign wait_shift = state == WAIT && take && in_shift;
  assign start      = state == IDLE && message_open;
  assign finish     = state == DRAIN && message_done && !head_valid && !r_valid && room;

  assign error_set = (live && malformed)
                     || (decided && ninth)
                     || (run_check && !normal_end)
                     || (message_done && message_oversize && (state == RUN || state == WAIT || state == RESOLVE));

  always_comb begin
    case (state)
      RUN:     queue_pop = near_shift;
      WAIT:    queue_pop = wait_shift;
      DRAIN:   queue_pop = head_valid;
      default: queue_pop = 1'b0;
    endcase
  end

  assign message_retire = finish;

  // POSITION AND STATE
  always_comb begin
    state_next  = state;
    loc_next    = loc;
    loc_in_next = loc_in;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = RUN;
          loc_next   = 15'd0;
        end
      end
      RUN: begin
        if (run_decode && near_delimited) begin
          loc_in_next = next_near;
          state_next  = WAIT;
        end else if (run_decode) begin
          loc_next = {8'd0, next_near};
        end else begin
          loc_next = loc_shifted;
        end
        if (error_set || (run_check && normal_end)) state_next = DRAIN;
      end
      WAIT: begin
        if (take) begin
          loc_in_next = wait_shift ? loc_in - 7'd32 : loc_in;
          loc_next    = (wait_shift ? {8'd0, loc_in} - 15'd32 : {8'd0, loc_in}) + {1'b0, length};
          state_next  = RESOLVE;
        end
        if (error_set) state_next = DRAIN;
      end
      RESOLVE: begin
        if (decided) begin
          state_next  = choose_in ? in_state : after_state;
          loc_next    = choose_in ? in_loc : after_loc;
          loc_in_next = choose_in ? in_loc_in : after_loc_in;
        end
        if (error_set) state_next = DRAIN;
      end
      DRAIN: begin
        if (finish) state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  // The lanes take the payload offset from inverted copies of loc and loc_in. The copies carry the
  // payload selects, so the registers that close the decode loop drive only the loop, and being
  // inverted they are not merged back into loc by synthesis.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      loc           <= 15'd0;
      loc_in        <= 7'd0;
      loc_copy_n    <= 6'h3F;
      loc_in_copy_n <= 6'h3F;
      beat          <= 9'd0;
    end else begin
      state         <= state_next;
      loc           <= loc_next;
      loc_in        <= loc_in_next;
      loc_copy_n    <= ~loc_next[5:0];
      loc_in_copy_n <= ~loc_in_next[5:0];
      beat          <= beat_next;
    end
  end

  // DECODED HEADER REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= run_decode || took || (r_valid && !take);
    end
  end

  // The lane whose header is kept is picked from early signals first, the inside lane last.
  assign after_lane          = state == RESOLVE && after_far ? 2'd2 : 2'd0;
  assign after_position      = position_near[13:0];
  assign after_tag_length    = lane_tag_length[after_lane];
  assign after_tag_over      = lane_tag_over[after_lane];
  assign after_wire_type     = lane_wire_type[after_lane];
  assign after_tag_bits      = lane_tag_bits[after_lane];
  assign after_length_length = lane_length_length[after_lane];
  assign after_length_over   = lane_length_over[after_lane];
  assign after_length_bits   = lane_length_bits[after_lane];
  assign after_value_length  = lane_value_length[after_lane];
  assign after_value_over    = lane_value_over[after_lane];
  assign after_header_length = lane_header_length[after_lane];

  always_ff @(posedge clk) begin
    if (run_decode || took) begin
      if (state == RESOLVE && choose_in) begin
        r_position      <= position_in[13:0];
        r_tag_length    <= lane_tag_length[1];
        r_tag_over      <= lane_tag_over[1];
        r_wire_type     <= lane_wire_type[1];
        r_tag_bits      <= lane_tag_bits[1];
        r_length_length <= lane_length_length[1];
        r_length_over   <= lane_length_over[1];
        r_length_bits   <= lane_length_bits[1];
        r_value_length  <= lane_value_length[1];
        r_value_over    <= lane_value_over[1];
        r_header_length <= lane_header_length[1];
      end else begin
        r_position      <= after_position;
        r_tag_length    <= after_tag_length;
        r_tag_over      <= after_tag_over;
        r_wire_type     <= after_wire_type;
        r_tag_bits      <= after_tag_bits;
        r_length_length <= after_length_length;
        r_length_over   <= after_length_over;
        r_length_bits   <= after_length_bits;
        r_value_length  <= after_value_length;
        r_value_over    <= after_value_over;
        r_header_length <= after_header_length;
      end
    end
  end

  // SEQUENCER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error          <= 1'b0;
      field_count    <= 9'd0;
      group_active   <= 1'b0;
      group_depth    <= 13'd0;
      pending        <= 1'b0;
      pending_lookup <= 1'b0;
    end else if (start) begin
      error        <= 1'b0;
      field_count  <= 9'd0;
      group_active <= 1'b0;
      pending      <= 1'b0;
    end else begin
      if (error_set) error <= 1'b1;
      if (live && counted) field_count <= field_count + 9'd1;
      if (live && !group_active && r_wire_type == WIRE_START_GROUP) begin
        group_active <= 1'b1;
        group_depth  <= 13'd0;
      end
      if (live && group_active && r_wire_type == WIRE_START_GROUP) group_depth <= group_depth + 13'd1;
      if (live && group_active && r_wire_type == WIRE_END_GROUP) begin
        if (group_depth == 13'd0) group_active <= 1'b0;
        else group_depth <= group_depth - 13'd1;
      end
      if (live && r_wire_type == WIRE_LENGTH) begin
        pending        <= 1'b1;
        pending_lookup <= !group_active && is_lookup;
      end
      if (decided || state == DRAIN) pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (live && !group_active && r_wire_type == WIRE_START_GROUP) begin
      group_position   <= r_position;
      group_tag_length <= r_tag_length;
    end
    if (live && r_wire_type == WIRE_LENGTH) begin
      pending_slot  <= write_slot;
      pending_end   <= field_end[13:0];
      pending_equal <= at_level_end;
      pending_empty <= length == 14'd0;
    end
  end

  // NESTING STACK
  // The current level is kept in its own registers beside the stack, so the sequencer compares
  // against it without a nine-way select. A pushed level is copied into the stack one cycle later,
  // which keeps the lookup data away from the stack write enables. Nothing reads that level from the
  // stack before a deeper level has been pushed and closed again.
  assign pop_to = depth - current_chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth      <= 4'd0;
      push_store <= 1'b0;
    end else if (start) begin
      depth          <= 4'd0;
      push_store     <= 1'b0;
      level_end[0]   <= 14'd0;
      level_chain[0] <= 4'd0;
      level_base[0]  <= type_base[message_type*8 +: 8];
      level_mask[0]  <= size_mask(type_size_log2[message_type*4 +: 4]);
      current_end    <= 14'd0;
      current_chain  <= 4'd0;
      current_base   <= type_base[message_type*8 +: 8];
      current_mask   <= size_mask(type_size_log2[message_type*4 +: 4]);
    end else begin
      push_store <= 1'b0;
      if (push_store) begin
        level_end[depth]   <= current_end;
        level_chain[depth] <= current_chain;
        level_base[depth]  <= current_base;
        level_mask[depth]  <= current_mask;
      end
      if (state != DRAIN) begin
        if (decided_lookup && push && !ninth) begin
          depth         <= depth + 4'd1;
          push_store    <= 1'b1;
          current_end   <= pending_end;
          current_chain <= pending_equal ? current_chain + 4'd1 : 4'd1;
          current_base  <= type_base[child_type*8 +: 8];
          current_mask  <= size_mask(type_size_log2[child_type*4 +: 4]);
        end else if ((decided_lookup && pending_equal) || (pop_here && at_level_end)) begin
          depth         <= pop_to;
          current_end   <= level_end[pop_to];
          current_chain <= level_chain[pop_to];
          current_base  <= level_base[pop_to];
          current_mask  <= level_mask[pop_to];
        end
      end
    end
  end

  // RECORD QUEUE
  assign write               = write_field || write_group || finish;
  assign write_offset        = write_group ? group_position[12:0] : r_position[12:0];
  assign write_header_length = write_group ? {1'b0, group_tag_length} : r_header_length;
  assign write_tag_length    = write_group ? group_tag_length : r_tag_length;
  assign write_body_length   = write_group ? 13'(field_end - {2'd0, group_position} - {13'd0, group_tag_length})
                                           : body[12:0];
  assign write_close_count   = write_field && r_wire_type == WIRE_LENGTH && is_lookup ? 4'd0 : closes_here;
  assign write_address       = current_base + (field_number[7:0] & current_mask);

  psr_parser_events u_events (
    .clk                  (clk),
    .rst_n                (rst_n),
    .write                (write),
    .write_end            (finish),
    .write_offset         (write_offset),
    .write_header_length  (write_header_length),
    .write_tag_length     (write_tag_length),
    .write_body_length    (write_body_length),
    .write_depth          (depth),
    .write_lookup         (write_field && is_lookup),
    .write_field_number   (field_number),
    .write_address        (write_address),
    .write_close_count    (write_close_count),
    .write_close_depth    (depth - 4'd1),
    .write_error          (error),
    .write_message_length (message_length),
    .write_message_type   (message_type),
    .write_slot           (write_slot),
    .room                 (room),
    .patch                (decided_lookup),
    .patch_slot           (pending_slot),
    .patch_descend        (descend),
    .patch_close_count    (closes_decided),
    .patch_close_depth    (descend ? depth : depth - 4'd1),
    .found                (found),
    .found_slot           (found_slot),
    .found_hit            (found_hit),
    .sch_req              (sch_req),
    .sch_addr             (sch_addr),
    .sch_gnt              (sch_gnt),
    .sch_rdata            (sch_rdata),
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
    .active               (events_active)
  );

  assign active = state != IDLE || r_valid || events_active;

endmodule
