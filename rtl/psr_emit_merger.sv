// Emit merger that packs copied, encoded and value bytes into output beats.
module psr_emit_merger #(
  parameter int RECORD_SLOTS = 6,
  parameter int OUTPUT_SLOTS = 6,
  parameter int COPY_LATENCY = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  // records from the walker
  input  logic         rec_push,
  input  logic         rec_copy,
  input  logic [13:0]  rec_copy_start,
  input  logic [13:0]  rec_copy_span,
  input  logic         rec_tag,
  input  logic [2:0]   rec_tag_max,
  input  logic         rec_enc,
  input  logic [39:0]  rec_enc_bytes,
  input  logic [2:0]   rec_enc_count,
  input  logic         rec_value,
  input  logic [5:0]   rec_value_row,
  input  logic [11:0]  rec_value_length,
  input  logic         rec_last,
  input  logic         rec_may_push,
  output logic [2:0]   rec_held,
  // message buffer and patch value reads
  output logic         buf_re,
  output logic [7:0]   buf_addr,
  input  logic [255:0] buf_rdata,
  output logic         pv_re,
  output logic [5:0]   pv_addr,
  input  logic [255:0] pv_rdata,
  // output beats
  output logic [255:0] m_tdata,
  output logic [31:0]  m_tkeep,
  output logic         m_tlast,
  output logic         m_tvalid,
  input  logic         m_tready
);

  // A beat leaves at the earliest four cycles after its read: read, data
  // register, rotation and merge. The rest of the copy latency is the time a
  // partial beat may wait for more bytes.
  localparam int AGE_LIMIT = COPY_LATENCY - 4;

  localparam int RECORD_RING = RECORD_SLOTS - 1;
  localparam int RING_POINTER = $clog2(RECORD_RING);

  localparam logic [2:0] PHASE_COPY = 3'd0;
  localparam logic [2:0] PHASE_TAIL = 3'd1;
  localparam logic [2:0] PHASE_ENC = 3'd2;
  localparam logic [2:0] PHASE_VALUE = 3'd3;
  localparam logic [2:0] PHASE_EMPTY = 3'd4;

  localparam logic [1:0] SOURCE_BUFFER = 2'd0;
  localparam logic [1:0] SOURCE_VALUE = 2'd1;
  localparam logic [1:0] SOURCE_ENC = 2'd2;
  localparam logic [1:0] SOURCE_NONE = 2'd3;

  // RECORD QUEUE
  typedef struct packed {
    logic        copy;
    logic [13:0] copy_start;
    logic [13:0] copy_span;
    logic        tag;
    logic [2:0]  tag_max;
    logic        enc;
    logic [39:0] enc_bytes;
    logic [2:0]  enc_count;
    logic        value;
    logic [5:0]  value_row;
    logic [11:0] value_length;
    logic        last;
  } record_t;

  record_t     push_record;
  record_t     record_ring [RECORD_RING];
  record_t     load_record;
  logic [2:0]  ring_fill;
  logic [RING_POINTER-1:0] ring_read;
  logic [RING_POINTER-1:0] ring_write;
  logic        head_valid;
  logic        head_load;
  logic        load_from_ring;
  logic        push_to_ring;
  logic        record_done;
  logic        fire;

  assign push_record = {rec_copy, rec_copy_start, rec_copy_span, rec_tag, rec_tag_max, rec_enc,
                        rec_enc_bytes, rec_enc_count, rec_value, rec_value_row,
                        rec_value_length, rec_last};

  // Records always pass through the ring, so the walker's decision logic and
  // the head load are never in one cycle.
  assign head_load = !head_valid || (fire && record_done);
  assign load_from_ring = head_load && ring_fill != 3'd0;
  assign push_to_ring = rec_push;
  assign load_record = record_ring[ring_read];
  assign rec_held = {2'b00, head_valid} + ring_fill;

  // The free slot is written whenever the walker may push, which keeps its
  // late push decision off the enables of the ring flops.
  always_ff @(posedge clk) begin
    if (rec_may_push && ring_fill != 3'(RECORD_RING)) begin
      record_ring[ring_write] <= push_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_fill <= 3'd0;
      ring_read <= '0;
      ring_write <= '0;
      head_valid <= 1'b0;
    end else begin
      ring_fill <= ring_fill + {2'b00, push_to_ring} - {2'b00, load_from_ring};
      if (load_from_ring) begin
        ring_read <= (ring_read == RING_POINTER'(RECORD_RING - 1)) ? '0 : ring_read + 1'b1;
      end
      if (push_to_ring) begin
        ring_write <= (ring_write == RING_POINTER'(RECORD_RING - 1)) ? '0 : ring_write + 1'b1;
      end
      if (head_load) begin
        head_valid <= load_from_ring;
      end
    end
  end

  // HEAD RECORD AND CURSORS
  // The copy end is kept relative to the start of the current row, so the
  // last row of a copy is found without a subtraction.
  logic        copy_tag;
  logic [2:0]  copy_tag_max;
  logic        has_enc;
  logic [39:0] enc_bytes;
  logic [2:0]  enc_count;
  logic        has_value;
  logic        record_last;
  logic [2:0]  phase;
  logic [4:0]  lane;
  logic [7:0]  row;
  logic [13:0] row_end;
  logic [5:0]  value_row;
  logic [11:0] value_left;
  logic [2:0]  tail_max;

  logic [2:0]  next_phase;
  logic        go_tail;
  logic [2:0]  next_tail_max;

  always_ff @(posedge clk) begin
    if (head_load) begin
      copy_tag <= load_record.tag;
      copy_tag_max <= load_record.tag_max;
      has_enc <= load_record.enc;
      enc_bytes <= load_record.enc_bytes;
      enc_count <= load_record.enc_count;
      has_value <= load_record.value;
      record_last <= load_record.last;
      lane <= load_record.copy_start[4:0];
      row <= load_record.copy_start[12:5];
      row_end <= load_record.copy_span;
      value_row <= load_record.value_row;
      value_left <= load_record.value_length;
      if (load_record.copy) begin
        phase <= PHASE_COPY;
      end else if (load_record.enc) begin
        phase <= PHASE_ENC;
      end else if (load_record.value) begin
        phase <= PHASE_VALUE;
      end else begin
        phase <= PHASE_EMPTY;
      end
    end else if (fire) begin
      phase <= next_phase;
      tail_max <= next_tail_max;
      if (phase == PHASE_COPY) begin
        lane <= 5'd0;
        row <= row + 8'd1;
        row_end <= row_end - 14'd32;
      end
      if (phase == PHASE_VALUE) begin
        value_row <= value_row + 6'd1;
        value_left <= value_left - 12'd32;
      end
    end
  end

  // CHUNK SELECTION
  // One chunk a cycle: the part of one buffer row, one value row or the
  // encoded bytes. A changed message copies its tag, whose end is found in
  // the data, so the chunk carries a search window instead of a fixed count.
  logic        copy_fits;
  logic        copy_inside;
  logic [5:0]  tag_room;
  logic [5:0]  row_room;

  assign copy_fits = row_end[13:6] == 8'd0 && !(row_end[5] && row_end[4:0] != 5'd0);
  assign copy_inside = row_end[13:5] == 9'd0;
  assign tag_room = 6'd32 - {1'b0, row_end[4:0]};
  assign row_room = 6'd32 - {1'b0, lane};

  logic [1:0]  chunk_source;
  logic [4:0]  chunk_lane;
  logic [5:0]  chunk_fixed;
  logic        chunk_search;
  logic [4:0]  chunk_tag_lane;
  logic [2:0]  chunk_tag_max;
  logic        chunk_tail;
  logic        part_done;

  always_comb begin
    chunk_source = SOURCE_NONE;
    chunk_lane = 5'd0;
    chunk_fixed = 6'd0;
    chunk_search = 1'b0;
    chunk_tag_lane = 5'd0;
    chunk_tag_max = 3'd0;
    chunk_tail = 1'b0;
    part_done = 1'b0;
    go_tail = 1'b0;
    next_tail_max = tail_max;
    case (phase)
      PHASE_COPY: begin
        chunk_source = SOURCE_BUFFER;
        chunk_lane = lane;
        if (!copy_tag) begin
          chunk_fixed = copy_fits ? row_end[5:0] - {1'b0, lane} : row_room;
          part_done = copy_fits;
        end else if (copy_inside) begin
          chunk_fixed = {1'b0, row_end[4:0] - lane};
          chunk_search = 1'b1;
          chunk_tag_lane = row_end[4:0];
          if ({3'd0, copy_tag_max} > tag_room) begin
            chunk_tag_max = tag_room[2:0];
            go_tail = 1'b1;
            next_tail_max = copy_tag_max - tag_room[2:0];
          end else begin
            chunk_tag_max = copy_tag_max;
            part_done = 1'b1;
          end
        end else begin
          chunk_fixed = row_room;
        end
      end
      PHASE_TAIL: begin
        chunk_source = SOURCE_BUFFER;
        chunk_search = 1'b1;
        chunk_tail = 1'b1;
        chunk_tag_max = tail_max;
        part_done = 1'b1;
      end
      PHASE_ENC: begin
        chunk_source = SOURCE_ENC;
        chunk_fixed = {3'd0, enc_count};
        part_done = 1'b1;
      end
      PHASE_VALUE: begin
        chunk_source = SOURCE_VALUE;
        chunk_fixed = (value_left > 12'd32) ? 6'd32 : value_left[5:0];
        part_done = value_left <= 12'd32;
      end
      default: begin
        part_done = 1'b1;
      end
    endcase
  end

  always_comb begin
    next_phase = phase;
    record_done = 1'b0;
    if (go_tail) begin
      next_phase = PHASE_TAIL;
    end else if (part_done) begin
      if ((phase == PHASE_COPY || phase == PHASE_TAIL) && has_enc) begin
        next_phase = PHASE_ENC;
      end else if ((phase == PHASE_COPY || phase == PHASE_ENC) && has_value) begin
        next_phase = PHASE_VALUE;
      end else begin
        record_done = 1'b1;
      end
    end
  end

  // OUTPUT CREDIT
  // Every chunk in flight and the partial beat may each still produce one
  // beat, and the skid buffer must hold all of them while m_tready is low.
  logic [2:0] output_held;
  logic       chunk1_valid;
  logic       chunk2_valid;
  logic       merge_emit;
  logic [4:0] fill;
  logic [3:0] committed;

  assign committed = {1'b0, output_held} + {3'd0, chunk1_valid} + {3'd0, chunk2_valid}
                   + {3'd0, merge_emit} + {3'd0, fill != 5'd0};
  assign fire = head_valid && committed < 4'(OUTPUT_SLOTS);

  assign buf_re = fire && (phase == PHASE_COPY || phase == PHASE_TAIL);
  assign buf_addr = row;
  assign pv_re = fire && phase == PHASE_VALUE;
  assign pv_addr = value_row;

  // READ STAGE
  logic [1:0]  chunk1_source;
  logic [4:0]  chunk1_lane;
  logic [5:0]  chunk1_fixed;
  logic        chunk1_search;
  logic [4:0]  chunk1_tag_lane;
  logic [2:0]  chunk1_tag_max;
  logic        chunk1_tail;
  logic        chunk1_last;
  logic [39:0] chunk1_enc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk1_valid <= 1'b0;
    end else begin
      chunk1_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      chunk1_source <= chunk_source;
      chunk1_lane <= chunk_lane;
      chunk1_fixed <= chunk_fixed;
      chunk1_search <= chunk_search;
      chunk1_tag_lane <= chunk_tag_lane;
      chunk1_tag_max <= chunk_tag_max;
      chunk1_tail <= chunk_tail;
      chunk1_last <= record_last && record_done;
      chunk1_enc <= enc_bytes;
    end
  end

  // DATA REGISTER
  logic [255:0] data;
  logic [4:0]   chunk2_lane;
  logic [5:0]   chunk2_fixed;
  logic         chunk2_search;
  logic [4:0]   chunk2_tag_lane;
  logic [2:0]   chunk2_tag_max;
  logic         chunk2_tail;
  logic         chunk2_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk2_valid <= 1'b0;
    end else begin
      chunk2_valid <= chunk1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk1_valid) begin
      data[255:40] <= (chunk1_source == SOURCE_VALUE) ? pv_rdata[255:40] : buf_rdata[255:40];
      case (chunk1_source)
        SOURCE_VALUE: data[39:0] <= pv_rdata[39:0];
        SOURCE_ENC: data[39:0] <= chunk1_enc;
        default: data[39:0] <= buf_rdata[39:0];
      endcase
      chunk2_lane <= chunk1_lane;
      chunk2_fixed <= chunk1_fixed;
      chunk2_search <= chunk1_search;
      chunk2_tag_lane <= chunk1_tag_lane;
      chunk2_tag_max <= chunk1_tag_max;
      chunk2_tail <= chunk1_tail;
      chunk2_last <= chunk1_last;
    end
  end

  // TAG END SEARCH
  // A tag ends at its first byte with bit 7 clear.
  logic [31:0] continued;
  logic [31:0] continued_from_tag;
  logic [4:0]  tag_clear;
  logic        tag_found;
  logic [2:0]  tag_bytes;
  logic        tag_done;

  for (genvar byte_lane = 0; byte_lane < 32; byte_lane++) begin : g_bit7
    assign continued[byte_lane] = data[8*byte_lane + 7];
  end

  assign continued_from_tag = continued >> chunk2_tag_lane;

  always_comb begin
    for (int position = 0; position < 5; position++) begin
      tag_clear[position] = !continued_from_tag[position] && 3'(position) < chunk2_tag_max;
    end
    tag_found = |tag_clear;
    if (tag_clear[0]) begin
      tag_bytes = 3'd1;
    end else if (tag_clear[1]) begin
      tag_bytes = 3'd2;
    end else if (tag_clear[2]) begin
      tag_bytes = 3'd3;
    end else if (tag_clear[3]) begin
      tag_bytes = 3'd4;
    end else if (tag_clear[4]) begin
      tag_bytes = 3'd5;
    end else begin
      tag_bytes = chunk2_tag_max;
    end
  end

  // BEAT PACKING
  logic [2:0]   age;
  logic         final_pending;
  logic [5:0]   placed;
  logic [5:0]   fill_plus_fixed;
  logic         bytes_held;
  logic         aged;
  logic         overflows;
  logic         fills_beat;

  logic         pack_emit;
  logic [5:0]   pack_keep;
  logic         pack_last;
  logic [4:0]   pack_start;
  logic [5:0]   pack_end;
  logic [4:0]   next_fill;
  logic [2:0]   next_age;
  logic         next_final_pending;

  // The fixed part is added while the tag search runs.
  assign fill_plus_fixed = {1'b0, fill} + chunk2_fixed;
  assign placed = (chunk2_search && !(chunk2_tail && tag_done))
                ? fill_plus_fixed + {3'd0, tag_bytes}
                : fill_plus_fixed;
  assign bytes_held = fill != 5'd0;
  assign aged = bytes_held && age >= 3'(AGE_LIMIT);
  assign overflows = placed > 6'd32;
  assign fills_beat = placed >= 6'd32;

  always_comb begin
    pack_emit = 1'b0;
    pack_keep = placed;
    pack_last = 1'b0;
    pack_start = fill;
    pack_end = fills_beat ? 6'd32 : placed;
    next_fill = fill;
    next_age = bytes_held ? age + 3'd1 : 3'd1;
    next_final_pending = final_pending;
    if (chunk2_valid) begin
      if (chunk2_last) begin
        pack_emit = 1'b1;
        pack_keep = fills_beat ? 6'd32 : placed;
        pack_last = !overflows;
        next_fill = overflows ? 5'(placed - 6'd32) : 5'd0;
        next_final_pending = overflows;
        next_age = 3'd1;
      end else if (fills_beat) begin
        pack_emit = 1'b1;
        pack_keep = 6'd32;
        next_fill = 5'(placed - 6'd32);
        next_age = 3'd1;
      end else if (aged) begin
        pack_emit = 1'b1;
        next_fill = 5'd0;
      end else begin
        next_fill = placed[4:0];
      end
    end else begin
      pack_start = 5'd0;
      pack_end = 6'd0;
      pack_keep = {1'b0, fill};
      if (final_pending) begin
        pack_emit = 1'b1;
        pack_last = 1'b1;
        next_fill = 5'd0;
        next_final_pending = 1'b0;
      end else if (aged) begin
        pack_emit = 1'b1;
        next_fill = 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 5'd0;
      age <= 3'd0;
      final_pending <= 1'b0;
      tag_done <= 1'b0;
    end else begin
      fill <= next_fill;
      age <= next_age;
      final_pending <= next_final_pending;
      if (chunk2_valid && chunk2_search) begin
        tag_done <= tag_found || (chunk2_tail && tag_done);
      end
    end
  end

  // ROTATION
  logic [4:0]   rotation;
  logic [255:0] rotated;

  assign rotation = fill - chunk2_lane;

  psr_emit_rotator u_rotator (
    .data    (data),
    .amount  (rotation),
    .rotated (rotated)
  );

  logic [255:0] aligned;
  logic [4:0]   merge_start;
  logic [5:0]   merge_end;
  logic [5:0]   merge_keep;
  logic         merge_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_emit <= 1'b0;
      merge_start <= 5'd0;
      merge_end <= 6'd0;
    end else begin
      merge_emit <= pack_emit;
      merge_start <= pack_start;
      merge_end <= chunk2_valid ? pack_end : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk2_valid) begin
      aligned <= rotated;
    end
    merge_keep <= pack_keep;
    merge_last <= pack_last;
  end

  // MERGE
  logic [255:0] partial;
  logic [255:0] beat;
  logic [31:0]  new_lanes;

  always_comb begin
    for (int byte_lane = 0; byte_lane < 32; byte_lane++) begin
      new_lanes[byte_lane] = 5'(byte_lane) >= merge_start && 6'(byte_lane) < merge_end;
    end
  end

  for (genvar byte_lane = 0; byte_lane < 32; byte_lane++) begin : g_merge
    assign beat[8*byte_lane +: 8] = new_lanes[byte_lane] ? aligned[8*byte_lane +: 8]
                                                         : partial[8*byte_lane +: 8];

    always_ff @(posedge clk) begin
      if (merge_emit || new_lanes[byte_lane]) begin
        partial[8*byte_lane +: 8] <= aligned[8*byte_lane +: 8];
      end
    end
  end

  // SKID BUFFER
  psr_emit_skid #(
    .SLOTS (OUTPUT_SLOTS)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (merge_emit),
    .in_data  (beat),
    .in_count (merge_keep),
    .in_last  (merge_last),
    .held     (output_held),
    .m_tdata  (m_tdata),
    .m_tkeep  (m_tkeep),
    .m_tlast  (m_tlast),
    .m_tvalid (m_tvalid),
    .m_tready (m_tready)
  );

endmodule
