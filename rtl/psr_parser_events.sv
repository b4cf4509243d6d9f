// Parser record queue: schema lookups in field order and the event stream to the edit units.
module psr_parser_events (
  input  logic         clk,
  input  logic         rst_n,
  // record write
  input  logic         write,
  input  logic         write_end,        // end of message record
  input  logic [12:0]  write_offset,
  input  logic [3:0]   write_header_length,
  input  logic [2:0]   write_tag_length,
  input  logic [12:0]  write_body_length,
  input  logic [3:0]   write_depth,
  input  logic         write_lookup,     // the field needs a schema lookup
  input  logic [15:0]  write_field_number,
  input  logic [7:0]   write_address,    // home address of the lookup
  input  logic [3:0]   write_close_count,
  input  logic [3:0]   write_close_depth,
  input  logic         write_error,
  input  logic [13:0]  write_message_length,
  input  logic [3:0]   write_message_type,
  output logic [1:0]   write_slot,
  output logic         room,
  // close count of a length-delimited field, set when its lookup completes
  input  logic         patch,
  input  logic [1:0]   patch_slot,
  input  logic         patch_descend,
  input  logic [3:0]   patch_close_count,
  input  logic [3:0]   patch_close_depth,
  // lookup result, valid in the cycle the read data arrives
  output logic         found,            // a lookup completed in this cycle
  output logic [1:0]   found_slot,
  output logic         found_hit,
  // schema table
  output logic         sch_req,
  output logic [7:0]   sch_addr,
  input  logic         sch_gnt,
  input  logic [31:0]  sch_rdata,
  // events
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [1:0]   ev_kind,
  output logic [12:0]  ev_offset,
  output logic [3:0]   ev_header_length,
  output logic [2:0]   ev_tag_length,
  output logic [12:0]  ev_body_length,
  output logic [3:0]   ev_depth,
  output logic [7:0]   ev_path_code,
  output logic         ev_known,
  output logic         ev_descend,
  output logic         ev_error,
  output logic [13:0]  ev_message_length,
  output logic [3:0]   ev_message_type,
  output logic         active
);

  localparam int DEPTH = 4;
  localparam logic [7:0] HOP_LIMIT = 8'd255;

  localparam logic [1:0] KIND_FIELD = 2'd0;
  localparam logic [1:0] KIND_CLOSE = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // RECORD QUEUE
  logic        entry_end          [0:DEPTH-1];
  logic [12:0] entry_offset       [0:DEPTH-1];
  logic [3:0]  entry_header_length[0:DEPTH-1];
  logic [2:0]  entry_tag_length   [0:DEPTH-1];
  logic [12:0] entry_body_length  [0:DEPTH-1];
  logic [3:0]  entry_depth        [0:DEPTH-1];
  logic        entry_lookup       [0:DEPTH-1];
  logic [15:0] entry_field_number [0:DEPTH-1];
  logic [7:0]  entry_address      [0:DEPTH-1];
  logic [3:0]  entry_close_count  [0:DEPTH-1];
  logic [3:0]  entry_close_depth  [0:DEPTH-1];
  logic        entry_done         [0:DEPTH-1];
  logic        entry_known        [0:DEPTH-1];
  logic [7:0]  entry_path_code    [0:DEPTH-1];
  logic        entry_descend      [0:DEPTH-1];
  logic        entry_error        [0:DEPTH-1];
  logic [13:0] entry_message_length [0:DEPTH-1];
  logic [3:0]  entry_message_type [0:DEPTH-1];

  logic [2:0]  write_pointer, issue_pointer, output_pointer;   // one wrap bit above the slot
  logic [2:0]  count;
  logic        pop;

  // LOOKUP PIPELINE
  logic        pending;                 // written records not yet issued
  logic [2:0]  candidate_pointer;
  logic [1:0]  issue_slot;
  logic        candidate;
  logic        candidate_lookup;
  logic [15:0] candidate_field_number;
  logic [7:0]  candidate_address;
  logic        advance;
  logic        issue;

  logic        read_valid;              // read data for read_pointer arrives in this cycle
  logic [2:0]  read_pointer;
  logic [1:0]  read_slot;
  logic [15:0] read_field_number;
  logic [7:0]  read_address;
  logic        hop_pending;
  logic [7:0]  hop_address;
  logic [7:0]  hop_count;
  logic        hit, hop;

  // EVENT OUTPUT
  logic        closing;
  logic [3:0]  closes_left;
  logic [3:0]  close_depth;
  logic [1:0]  head;
  logic        head_ready;
  logic        load;

  assign count      = write_pointer - output_pointer;
  assign room       = count < 3'(DEPTH);
  assign write_slot = write_pointer[1:0];

  // ISSUE
  // A record written in this cycle is issued straight from the write port when nothing older waits,
  // which puts the read of a length-delimited field in the cycle after its decode.
  assign pending        = issue_pointer != write_pointer;
  assign candidate_pointer = pending ? issue_pointer : write_pointer;
  assign candidate         = pending || write;
  assign read_slot         = read_pointer[1:0];
  assign issue_slot        = issue_pointer[1:0];

  always_comb begin
    if (pending) begin
      candidate_lookup       = entry_lookup[issue_slot] && !entry_done[issue_slot];
      candidate_field_number = entry_field_number[issue_slot];
      candidate_address      = entry_address[issue_slot];
    end else begin
      candidate_lookup       = write_lookup && !write_end;
      candidate_field_number = write_field_number;
      candidate_address      = write_address;
    end
    if (hop_pending) candidate_address = hop_address;
  end

  assign sch_req  = candidate && candidate_lookup;
  assign sch_addr = candidate_address;
  assign issue    = sch_req && sch_gnt;
  assign advance  = candidate && (!candidate_lookup || sch_gnt);

  // READ DATA
  // A miss that links elsewhere sends the lookup back to the same record. The read issued beside
  // it in this cycle belongs to a younger record and is dropped, so results stay in field order.
  assign hit = read_valid && sch_rdata[0] && sch_rdata[16:1] == read_field_number;
  assign hop = read_valid && !hit && sch_rdata[0] && sch_rdata[31:24] != 8'd0 && hop_count != HOP_LIMIT;

  assign found      = read_valid && !hop;
  assign found_slot = read_slot;
  assign found_hit  = hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= 3'd0;
      read_valid    <= 1'b0;
      hop_pending   <= 1'b0;
      hop_count     <= 8'd0;
    end else begin
      if (hop) begin
        issue_pointer <= read_pointer;
        read_valid    <= 1'b0;
        hop_pending   <= 1'b1;
        hop_count     <= hop_count + 8'd1;
      end else begin
        if (advance) issue_pointer <= issue_pointer + 3'd1;
        read_valid <= issue;
        if (issue) begin
          hop_pending <= 1'b0;
          if (!hop_pending) hop_count <= 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hop) begin
      hop_address <= sch_rdata[31:24];
    end
    if (issue && !hop) begin
      read_pointer      <= candidate_pointer;
      read_field_number <= candidate_field_number;
      read_address      <= candidate_address;
    end
  end

  // QUEUE WRITE, LOOKUP RESULT AND PATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      for (int i = 0; i < DEPTH; i++) entry_done[i] <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
        entry_done[write_pointer[1:0]] <= write_end || !write_lookup;
      end
      if (found) entry_done[read_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entry_end[write_pointer[1:0]]            <= write_end;
      entry_offset[write_pointer[1:0]]         <= write_offset;
      entry_header_length[write_pointer[1:0]]  <= write_header_length;
      entry_tag_length[write_pointer[1:0]]     <= write_tag_length;
      entry_body_length[write_pointer[1:0]]    <= write_body_length;
      entry_depth[write_pointer[1:0]]          <= write_depth;
      entry_lookup[write_pointer[1:0]]         <= write_lookup;
      entry_field_number[write_pointer[1:0]]   <= write_field_number;
      entry_address[write_pointer[1:0]]        <= write_address;
      entry_close_count[write_pointer[1:0]]    <= write_close_count;
      entry_close_depth[write_pointer[1:0]]    <= write_close_depth;
      entry_known[write_pointer[1:0]]          <= 1'b0;
      entry_path_code[write_pointer[1:0]]      <= 8'd0;
      entry_descend[write_pointer[1:0]]        <= 1'b0;
      entry_error[write_pointer[1:0]]          <= write_error;
      entry_message_length[write_pointer[1:0]] <= write_message_length;
      entry_message_type[write_pointer[1:0]]   <= write_message_type;
    end
    if (found) begin
      entry_known[read_slot]     <= hit;
      entry_path_code[read_slot] <= hit ? read_address : 8'd0;
    end
    if (patch) begin
      entry_descend[patch_slot]     <= patch_descend;
      entry_close_count[patch_slot] <= patch_close_count;
      entry_close_depth[patch_slot] <= patch_close_depth;
    end
  end

  // EVENT OUTPUT
  // A field record carries the closes that follow it. They leave one a cycle after the field,
  // innermost first, before the record is popped.
  assign head       = output_pointer[1:0];
  assign head_ready = count != 3'd0 && entry_done[head];
  assign load       = !ev_valid || ev_ready;
  assign pop        = load && (closing ? closes_left == 4'd1
                                       : head_ready && (entry_end[head] || entry_close_count[head] == 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_pointer <= 3'd0;
      ev_valid       <= 1'b0;
      closing        <= 1'b0;
      closes_left    <= 4'd0;
      close_depth    <= 4'd0;
    end else begin
      if (pop) output_pointer <= output_pointer + 3'd1;
      if (load) begin
        if (closing) begin
          ev_valid    <= 1'b1;
          closes_left <= closes_left - 4'd1;
          close_depth <= close_depth - 4'd1;
          if (closes_left == 4'd1) closing <= 1'b0;
        end else if (head_ready) begin
          ev_valid <= 1'b1;
          if (!entry_end[head] && entry_close_count[head] != 4'd0) begin
            closing     <= 1'b1;
            closes_left <= entry_close_count[head];
            close_depth <= entry_close_depth[head];
          end
        end else begin
          ev_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (closing) begin
        ev_kind           <= KIND_CLOSE;
        ev_offset         <= 13'd0;
        ev_header_length  <= 4'd0;
        ev_tag_length     <= 3'd0;
        ev_body_length    <= 13'd0;
        ev_depth          <= close_depth;
        ev_path_code      <= 8'd0;
        ev_known          <= 1'b0;
        ev_descend        <= 1'b0;
        ev_error          <= 1'b0;
        ev_message_length <= 14'd0;
      end else if (entry_end[head]) begin
        ev_kind           <= KIND_END;
        ev_offset         <= 13'd0;
        ev_header_length  <= 4'd0;
        ev_tag_length     <= 3'd0;
        ev_body_length    <= 13'd0;
        ev_depth          <= 4'd0;
        ev_path_code      <= 8'd0;
        ev_known          <= 1'b0;
        ev_descend        <= 1'b0;
        ev_error          <= entry_error[head];
        ev_message_length <= entry_message_length[head];
        ev_message_type   <= entry_message_type[head];
      end else begin
        ev_kind           <= KIND_FIELD;
        ev_offset         <= entry_offset[head];
        ev_header_length  <= entry_header_length[head];
        ev_tag_length     <= entry_tag_length[head];
        ev_body_length    <= entry_body_length[head];
        ev_depth          <= entry_depth[head];
        ev_path_code      <= entry_path_code[head];
        ev_known          <= entry_known[head];
        ev_descend        <= entry_descend[head];
        ev_error          <= 1'b0;
        ev_message_length <= 14'd0;
        ev_message_type   <= entry_message_type[head];
      end
    end
  end

  assign active = count != 3'd0 || ev_valid || read_valid;

endmodule
