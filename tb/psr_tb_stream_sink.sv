module psr_tb_stream_sink (
  input  logic         clk,
  input  logic         armed,
  input  logic         core_reset,     // rst_core_n low at this edge
  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic [4:0]   tuser,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready
);

  localparam int DEPTH = 262144;
  localparam int MAX_MESSAGES = 2048;

  // EXPECTED BYTES
  logic [15:0] lines [DEPTH];
  int line_count = 0;
  int message_count = 0;
  int message_start [MAX_MESSAGES + 1];
  bit message_error [MAX_MESSAGES];
  string name = "output";

  // READY CONTROL
  bit stall = 0;
  int ready_percent = 100;
  int stall_per_mille = 0;
  int stall_longest = 1;
  int stall_left = 0;
  int unsigned random_state = 32'h8765_4321;

  // PROGRESS
  int pointer = 0;
  int messages_done = 0;
  int beats = 0;
  longint cycle = 0;
  longint start_cycle [MAX_MESSAGES];
  longint end_cycle [MAX_MESSAGES];
  realtime end_time [MAX_MESSAGES];
  bit in_message = 0;
  int bytes_checked = 0;
  int messages_checked = 0;
  int errors = 0;

  // BEAT LOG
  // Every beat from a chosen message on is logged with its message, its cycle and its first
  // byte in the message.
  localparam int LOG_DEPTH = 1024;
  int log_from = -1;
  int log_count = 0;
  int log_message [LOG_DEPTH];
  longint log_cycle [LOG_DEPTH];
  int log_first [LOG_DEPTH];
  int log_bytes [LOG_DEPTH];
  bit log_last [LOG_DEPTH];

  // STABILITY
  bit held = 0;
  logic [293:0] held_beat = '0;

  initial tready = 1'b1;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (at %0t)", name, message, $realtime);
  endfunction

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // LOAD
  task automatic load(input string path, input int count);
    logic [15:0] line;
    line_count = count;
    message_count = 0;
    if (count < 1 || count >= DEPTH) begin
      fail($sformatf("%s: line count %0d outside 1 to %0d", path, count, DEPTH - 1));
      line_count = 0;
      return;
    end
    foreach (lines[i])
      lines[i] = 16'hffff;
    $readmemh(path, lines);
    if (lines[count] != 16'hffff)
      fail($sformatf("%s: more than the %0d lines that meta.hex gives", path, count));

    message_start[0] = 0;
    for (int i = 0; i < count; i++) begin
      line = lines[i];
      if (line[8] || (line[9] && !line[10]) || (line[9] && line[7:0] != 8'h00)) begin
        fail($sformatf("%s: line %0d is missing or malformed (%h)", path, i + 1, line));
        line_count = 0;
        return;
      end
      if (line[9] && i != message_start[message_count]) begin
        fail($sformatf("%s: line %0d marks an empty message inside another", path, i + 1));
        line_count = 0;
        return;
      end
      if (line[10]) begin
        if (message_count == MAX_MESSAGES) begin
          fail($sformatf("%s: more than %0d messages", path, MAX_MESSAGES));
          return;
        end
        message_error[message_count] = line[11];
        message_count++;
        message_start[message_count] = i + 1;
      end
    end
    if (!lines[count - 1][10])
      fail($sformatf("%s: the last line does not end a message", path));
    restart(0);
  endtask

  // Expected bytes of a message that the bench builds itself, one byte at a time.
  function automatic void expect_byte(input logic [7:0] value, input logic [3:0] kind, input bit error,
                                      input bit last);
    if (line_count >= DEPTH - 1 || message_count == MAX_MESSAGES) begin
      fail($sformatf("no room for an expected byte after %0d lines", line_count));
      return;
    end
    lines[line_count] = {kind, error, last, 2'b00, value};
    line_count++;
    if (last) begin
      message_error[message_count] = error;
      message_count++;
      message_start[message_count] = line_count;
    end
  endfunction

  // Messages from this one on are expected again, from their first byte.
  function automatic void restart(input int message);
    messages_done = message;
    pointer = message_start[message];
    in_message = 0;
    held = 0;
  endfunction

  function automatic bit all_done();
    return messages_done >= message_count;
  endfunction

  function automatic int errors_from(input int first);
    int count = 0;
    for (int i = first; i < message_count; i++)
      count += int'(message_error[i]);
    return count;
  endfunction

  // BEAT CHECK
  function automatic void check_beat();
    int bytes = 0;
    int first_line = pointer;
    logic [15:0] line;
    bit ends = 0;
    string where;

    while (bytes < 32 && tkeep[bytes])
      bytes++;
    where = $sformatf("message %0d beat %0d", messages_done, beats);
    if (tkeep != ((33'd1 << bytes) - 33'd1))
      fail($sformatf("%s: tkeep %h is not contiguous from byte 0", where, tkeep));

    if (messages_done >= message_count || pointer >= line_count) begin
      fail($sformatf("beat after the last expected message (tkeep %h, tlast %0d)", tkeep, tlast));
      return;
    end

    if (!in_message) begin
      start_cycle[messages_done] = cycle;
      in_message = 1;
    end

    if (bytes == 0) begin
      line = lines[pointer];
      if (!tlast)
        fail($sformatf("%s: a beat with tkeep zero and no tlast", where));
      else if (!line[9])
        fail($sformatf("%s: empty beat with tlast, expected byte %h", where, line[7:0]));
      else if (tuser != {line[11], line[15:12]})
        fail($sformatf("%s: tuser %h, expected %h", where, tuser, {line[11], line[15:12]}));
      else
        ends = 1;
      pointer++;
    end else begin
      for (int i = 0; i < bytes; i++) begin
        line = lines[pointer];
        if (line[9]) begin
          fail($sformatf("%s: %0d bytes sent for an empty message", where, bytes));
          break;
        end
        if (tdata[8*i +: 8] != line[7:0]) begin
          fail($sformatf("%s byte %0d (stream byte %0d of the message): %h, expected %h",
                         where, i, pointer - message_start[messages_done], tdata[8*i +: 8], line[7:0]));
          break;
        end
        if (tuser != {line[11], line[15:12]}) begin
          fail($sformatf("%s: tuser %h, expected %h", where, tuser, {line[11], line[15:12]}));
          break;
        end
        pointer++;
        bytes_checked++;
        if (line[10]) begin
          ends = 1;
          if (i != bytes - 1)
            fail($sformatf("%s: the message ends at byte %0d of a %0d-byte beat", where, i, bytes));
          break;
        end
      end
    end

    if (ends && !tlast)
      fail($sformatf("%s: the last byte of the message came without tlast", where));
    if (tlast && !ends)
      fail($sformatf("%s: tlast before the last byte of the message (%0d of %0d bytes sent)",
                     where, pointer - message_start[messages_done],
                     message_start[messages_done + 1] - message_start[messages_done]));
    if (pointer < first_line + bytes && !ends && !tlast)
      pointer = first_line + bytes;

    if (log_from >= 0 && messages_done >= log_from && log_count < LOG_DEPTH) begin
      log_message[log_count] = messages_done;
      log_cycle[log_count] = cycle;
      log_first[log_count] = first_line - message_start[messages_done];
      log_bytes[log_count] = bytes;
      log_last[log_count] = tlast;
      log_count++;
    end

    // Resynchronise on tlast, so that one fault gives one report.
    if (tlast) begin
      messages_checked++;
      end_cycle[messages_done] = cycle;
      end_time[messages_done] = $realtime;
      messages_done++;
      pointer = message_start[messages_done];
      in_message = 0;
      beats = 0;
    end else begin
      beats++;
    end
  endfunction

  // MONITOR
  // tready changes a short time after the edge that samples it.
  realtime hold = 100ps;
  bit next_ready = 1;

  always @(posedge clk) begin
    cycle++;

    if (core_reset) begin
      held = 0;
    end else if (armed) begin
      if (held) begin
        if (!tvalid)
          fail("tvalid fell before the beat was taken");
        else if ({tlast, tuser, tkeep, tdata} != held_beat)
          fail("the beat changed while tvalid was high and tready low");
      end
      if (tvalid && tready)
        check_beat();
      held = tvalid && !tready;
      held_beat = {tlast, tuser, tkeep, tdata};
    end

    if (stall) begin
      next_ready = 0;
    end else if (stall_left > 0) begin
      stall_left--;
      next_ready = 0;
    end else if (stall_per_mille > 0 && (draw() % 1000) < stall_per_mille) begin
      stall_left = 1 + int'(draw() % stall_longest);
      next_ready = 0;
    end else begin
      next_ready = (draw() % 100) < ready_percent;
    end

    #(hold);
    tready = next_ready;
  end

endmodule
