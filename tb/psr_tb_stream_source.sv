module psr_tb_stream_source (
  input  logic         clk,
  input  logic         ready,
  output logic         valid,
  output logic [295:0] payload
);

  localparam int DEPTH = 16384;
  localparam int MAX_PACKETS = 2048;

  // VECTORS
  logic [295:0] words [DEPTH];
  int word_count = 0;
  int last_bit = 0;
  int packet_start [MAX_PACKETS + 1];
  int packet_count = 0;
  string name = "source";

  // CONTROL
  bit enable = 0;
  bit abort = 0;
  int offer_index = 0;
  int stop_at = 0;              // words from this index on are held back
  int gap_percent = 0;
  int gap_longest = 1;
  bit junk_when_idle = 0;
  int unsigned random_state = 32'h1234_5678;

  // PROGRESS
  int taken = 0;
  int packets_taken = 0;
  int offer_packet = 0;
  int gap_left = 0;
  longint cycle = 0;
  realtime first_take_time [MAX_PACKETS];
  int errors = 0;

  initial begin
    valid = 1'b0;
    payload = '0;
  end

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

  function automatic logic [295:0] junk();
    logic [295:0] value;
    for (int i = 0; i < 10; i++)
      value[i*32 +: 32] = draw();
    return value;
  endfunction

  // LOAD
  // Each entry is filled with ones first, so a short file or a missing one shows up as a
  // word with its pad bits set, because $readmemh only warns about either.
  task automatic load(input string path, input int count, input int last_position);
    logic [295:0] pad_mask;
    word_count = count;
    last_bit = last_position;
    packet_count = 0;
    if (count < 1 || count >= DEPTH) begin
      fail($sformatf("%s: word count %0d outside 1 to %0d", path, count, DEPTH - 1));
      word_count = 0;
      return;
    end
    foreach (words[i])
      words[i] = '1;
    $readmemh(path, words);
    pad_mask = '1;
    pad_mask = pad_mask << (last_position + 1);
    for (int i = 0; i < count; i++) begin
      if ((words[i] & pad_mask) != '0) begin
        fail($sformatf("%s: line %0d is missing or has pad bits set", path, i + 1));
        word_count = 0;
        return;
      end
    end
    if (words[count] != '1)
      fail($sformatf("%s: more than the %0d lines that meta.hex gives", path, count));
    if (!words[count - 1][last_position])
      fail($sformatf("%s: the last line does not end a packet", path));

    packet_start[0] = 0;
    for (int i = 0; i < count; i++) begin
      if (words[i][last_position]) begin
        if (packet_count == MAX_PACKETS) begin
          fail($sformatf("%s: more than %0d packets", path, MAX_PACKETS));
          return;
        end
        packet_count++;
        packet_start[packet_count] = i + 1;
      end
    end
    rewind(0);
  endtask

  // APPENDED PACKETS
  // Packets that the bench builds itself follow those of the case file.
  function automatic void append(input logic [295:0] word);
    if (word_count >= DEPTH - 1 || packet_count == MAX_PACKETS) begin
      fail($sformatf("no room for an appended word after %0d words", word_count));
      return;
    end
    words[word_count] = word;
    word_count++;
    if (word[last_bit]) begin
      packet_count++;
      packet_start[packet_count] = word_count;
    end
  endfunction

  // REWIND
  // Callers hold enable or abort so that no word is offered while the pointer moves.
  function automatic void rewind(input int packet);
    offer_index = packet_start[packet];
    offer_packet = packet;
    packets_taken = packet;
    stop_at = packet_start[packet];
    gap_left = 0;
  endfunction

  function automatic void release_all();
    stop_at = word_count;
    enable = 1;
  endfunction

  function automatic void release_through(input int packet);
    stop_at = packet_start[packet + 1];
    enable = 1;
  endfunction

  function automatic bit all_taken();
    return offer_index >= word_count;
  endfunction

  // DRIVER
  // Outputs change a short time after the edge that samples them, so that no clock gate
  // or derived clock in the design can see them change on that same edge.
  realtime hold = 100ps;
  bit next_valid = 0;
  logic [295:0] next_payload = '0;

  always @(posedge clk) begin
    cycle++;

    if (valid && ready) begin
      if (offer_index == packet_start[offer_packet]) begin
        first_take_time[offer_packet] = $realtime;
      end
      if (words[offer_index][last_bit]) begin
        offer_packet++;
        packets_taken++;
      end
      offer_index++;
      taken++;
      if (gap_percent > 0 && (draw() % 100) < gap_percent)
        gap_left = 1 + int'(draw() % gap_longest);
    end

    next_payload = payload;
    if (abort) begin
      next_valid = 0;
    end else if (valid && !ready) begin
      next_valid = 1;
    end else if (gap_left > 0) begin
      gap_left--;
      next_valid = 0;
      if (junk_when_idle)
        next_payload = junk();
    end else if (enable && offer_index < stop_at) begin
      next_valid = 1;
      next_payload = words[offer_index];
    end else begin
      next_valid = 0;
      if (junk_when_idle)
        next_payload = junk();
    end

    #(hold);
    valid = next_valid;
    payload = next_payload;
  end

endmodule
