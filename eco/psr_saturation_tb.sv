// Counter limits: ERROR_COUNT stops at all ones while MESSAGE_COUNT and EDIT_COUNT wrap.
`timescale 1ns/1ps
module psr_saturation_tb;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS            = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS        = 12'h004;
  localparam logic [11:0] CONTROL_ADDRESS       = 12'h008;
  localparam logic [11:0] MESSAGE_COUNT_ADDRESS = 12'h014;
  localparam logic [11:0] ERROR_COUNT_ADDRESS   = 12'h018;
  localparam logic [11:0] EDIT_COUNT_ADDRESS    = 12'h01c;
  localparam logic [11:0] TYPE_ADDRESS          = 12'h040;
  localparam logic [11:0] SCHEMA_ADDRESS        = 12'h400;
  localparam logic [31:0] ID_VALUE              = 32'h5053_5201;
  localparam int STATUS_IN_RESET = 0;
  localparam int STATUS_IDLE     = 1;
  localparam int STATUS_RUN      = 5;

  // RESETS
  localparam int CORE_RESET_CYCLES = 16;
  localparam int HCLK_RESET_CYCLES = 2;
  localparam realtime TRST_LENGTH = 20ns;
  localparam int READY_FALL_EDGES = 6;
  localparam realtime HOLD = 100ps;

  // PRESETS AND TRAFFIC
  // The first messages of the malformed case alternate between a flagged message and a good one
  // whose single edit is applied.
  localparam logic [31:0] MESSAGE_PRESET = 32'hffff_fffe;
  localparam logic [31:0] ERROR_PRESET   = 32'hffff_fffd;
  localparam logic [31:0] EDIT_PRESET    = 32'hffff_fffc;
  localparam logic [31:0] COUNTER_TOP    = 32'hffff_ffff;
  localparam int MESSAGES = 10;
  localparam int EDITS_PER_GOOD_MESSAGE = 1;
  localparam int LEAST_FLAGGED = 3;       // two reach the top, the third would wrap
  localparam int FLAGGED_MESSAGE = 0;     // one beat, resent for each single-bit preset
  localparam longint WATCHDOG_CYCLES = 40000;

  // CLOCKS
  realtime core_half = 0.5ns;
  realtime hclk_half = 1.251ns;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;

  initial forever #(core_half) clk_core = ~clk_core;

  initial begin
    #0.7ns;
    forever begin
      hclk = 1'b1;
      #(hclk_half);
      hclk = 1'b0;
      #(hclk_half);
    end
  end

  // PORTS
  logic         rst_core_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         trst_n = 1'b0;

  logic [295:0] input_payload;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic [3:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;

  logic [295:0] edit_payload;
  logic [63:0]  edit_data;
  logic         edit_last;
  logic         edit_valid;
  logic         edit_ready;

  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic [4:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  assign s_axis_tdata = input_payload[255:0];
  assign s_axis_tkeep = input_payload[287:256];
  assign s_axis_tuser = input_payload[291:288];
  assign s_axis_tlast = input_payload[292];
  assign edit_data = edit_payload[63:0];
  assign edit_last = edit_payload[64];

  // DESIGN
  jihlava_psr dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .edit_data     (edit_data),
    .edit_last     (edit_last),
    .edit_valid    (edit_valid),
    .edit_ready    (edit_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // DRIVERS AND CHECKERS
  logic core_armed = 1'b0;

  psr_tb_stream_source input_source (
    .clk     (clk_core),
    .ready   (s_axis_tready),
    .valid   (s_axis_tvalid),
    .payload (input_payload)
  );

  psr_tb_stream_source edit_source (
    .clk     (clk_core),
    .ready   (edit_ready),
    .valid   (edit_valid),
    .payload (edit_payload)
  );

  psr_tb_stream_sink output_sink (
    .clk        (clk_core),
    .armed      (core_armed),
    .core_reset (!rst_core_n),
    .tdata      (m_axis_tdata),
    .tkeep      (m_axis_tkeep),
    .tuser      (m_axis_tuser),
    .tlast      (m_axis_tlast),
    .tvalid     (m_axis_tvalid),
    .tready     (m_axis_tready)
  );

  psr_tb_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  psr_tb_tap_master tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // FAILURES
  int errors = 0;
  bit finished = 0;
  string phase = "reset";
  int missed_bits [$];

  function automatic void fail(input string message);
    errors++;
    $display("SATURATION FAIL: %s: %s (at %0t)", phase, message, $realtime);
  endfunction

  function automatic int total_errors();
    return errors + input_source.errors + edit_source.errors + output_sink.errors + ahb.errors;
  endfunction

  task automatic finish();
    int total = total_errors();
    string bits = "";
    if (finished)
      return;
    finished = 1;
    $display("%0d output bytes checked in %0d messages", output_sink.bytes_checked, output_sink.messages_checked);
    foreach (missed_bits[i])
      bits = {bits, $sformatf(" %0d", missed_bits[i])};
    if (total == 0)
      $display("SATURATION PASS");
    else if (missed_bits.size() > 0)
      $display("SATURATION FAIL: %0d errors, ERROR_COUNT did not count with a single bit clear, bits%s", total, bits);
    else
      $display("SATURATION FAIL: %0d errors", total);
    $finish;
  endtask

  // WATCHDOG
  longint core_cycle = 0;
  int core_low_edges = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      if (core_low_edges < 1000)
        core_low_edges++;
    end else begin
      core_low_edges = 0;
    end
    if (core_low_edges >= READY_FALL_EDGES)
      core_armed <= 1'b1;

    if (core_cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog after %0d core cycles: input beat %0d, output message %0d",
                     core_cycle, input_source.offer_index, output_sink.messages_done));
      finish();
    end
  end

  // CASE FILES
  logic [31:0] meta [8];
  logic [31:0] schema [256];
  logic [31:0] types [16];

  task automatic load_case();
    string folder = "tests/cases/malformed/";
    foreach (meta[i]) meta[i] = '1;
    foreach (schema[i]) schema[i] = '1;
    foreach (types[i]) types[i] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "schema.hex"}, schema);
    $readmemh({folder, "types.hex"}, types);
    if (meta[4] != 32'd256 || meta[3] < MESSAGES || schema[255] == '1 || types[15] == '1) begin
      fail($sformatf("%s is missing or short", folder));
      return;
    end

    input_source.name = "input stream";
    edit_source.name = "edit stream";
    input_source.load({folder, "beats.hex"}, int'(meta[0]), 292);
    edit_source.load({folder, "edits.hex"}, int'(meta[1]), 64);
    output_sink.load({folder, "expect.hex"}, int'(meta[2]));
    if (!output_sink.message_error[FLAGGED_MESSAGE])
      fail($sformatf("message %0d of %s is not flagged", FLAGGED_MESSAGE, folder));
  endtask

  // AHB-LITE ACCESS
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    ahb.push(1'b0, address, '0);
    ahb.run();
    value = ahb.op_rdata[0];
    if (ahb.aborted || ahb.op_error[0])
      fail($sformatf("read of %h did not complete with OKAY", address));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                            output bit matched);
    logic [31:0] value;
    ahb_read(address, value);
    matched = value === expected;
    if (!matched)
      fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h", what, value, expected));
    else
      $display("%s reads %h", what, value);
  endtask

  task automatic wait_status(input int position, input bit level, input int polls, input string what);
    logic [31:0] value;
    for (int i = 0; i < polls; i++) begin
      ahb_read(STATUS_ADDRESS, value);
      if (value[position] === level)
        return;
    end
    fail($sformatf("STATUS[%0d] did not reach %0d: %s", position, level, what));
  endtask

  // BRING-UP
  task automatic bring_up();
    phase = "power-on reset";
    fork
      begin
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        #(HOLD);
        hresetn = 1'b1;
      end
      begin
        #(TRST_LENGTH);
        trst_n = 1'b1;
      end
    join_none
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(HOLD);
    rst_core_n = 1'b1;
    while (!(hresetn && trst_n))
      @(negedge clk_core);
    repeat (8) @(posedge clk_core);
    wait_status(STATUS_IN_RESET, 1'b0, 100, "core reset does not end");
    ahb_check(ID_ADDRESS, ID_VALUE, '1, "ID");
    tap.steps(1'b0, 1);

    phase = "schema load";
    for (int a = 0; a < 256; a++)
      ahb.push(1'b1, SCHEMA_ADDRESS + 12'(4 * a), schema[a]);
    ahb.run();
    for (int a = 0; a < 256; a++)
      if (ahb.op_error[a])
        fail($sformatf("schema write %0d got ERROR", a));
    for (int t = 0; t < 16; t++)
      ahb.push(1'b1, TYPE_ADDRESS + 12'(4 * t), types[t]);
    ahb.run();
    for (int t = 0; t < 16; t++)
      if (ahb.op_error[t])
        fail($sformatf("TYPE_%0d write got ERROR", t));
    ahb.push(1'b1, CONTROL_ADDRESS, 32'h1);
    ahb.run();
    wait_status(STATUS_RUN, 1'b1, 10, "STATUS.run after CONTROL.run is set");
  endtask

  // COUNTER PRESET
  // The counters have no write port, so the bench forces them while the core is idle. The RTL takes
  // the force on the register variables. In a netlist the force is on each flop's D pin, held over
  // core clock edges and then released, after which the hold path keeps the value.
  logic        counter_clock;
  int          counter_edges = 0;
  logic [31:0] message_preset = MESSAGE_PRESET;
  logic [31:0] error_preset = ERROR_PRESET;
  logic [31:0] edit_preset = EDIT_PRESET;

`ifdef NETLIST
  `include "counter_flops.svh"
`else
  assign counter_clock = dut.u_core_regs.clk;

  task force_counters();
    force dut.u_core_regs.message_count = message_preset;
    force dut.u_core_regs.error_count = error_preset;
    force dut.u_core_regs.edit_count = edit_preset;
  endtask

  task release_counters();
    release dut.u_core_regs.message_count;
    release dut.u_core_regs.error_count;
    release dut.u_core_regs.edit_count;
  endtask
`endif

  always @(posedge counter_clock)
    counter_edges++;

  // The core clock is gated off while idle. A counter read wakes it, so the forced values are taken
  // in over the edges of that read.
  task automatic preset_counters(input logic [31:0] message_value, input logic [31:0] error_value,
                                 input logic [31:0] edit_value, input bit quiet);
    logic [31:0] unused;
    int edges_before;
    bit matched;

    message_preset = message_value;
    error_preset = error_value;
    edit_preset = edit_value;
    wait_status(STATUS_IDLE, 1'b1, 20, "core idle before the preset");
    edges_before = counter_edges;
    force_counters();
    ahb_read(MESSAGE_COUNT_ADDRESS, unused);
    repeat (2) @(posedge hclk);
    if (counter_edges - edges_before < 2)
      fail($sformatf("%0d counter clock edges while the preset was forced, expected at least 2",
                     counter_edges - edges_before));
    @(negedge clk_core);
    release_counters();

    // Several reads, so that the hold path has had edges of its own after the release.
    for (int i = 0; i < 2; i++)
      ahb_read(ERROR_COUNT_ADDRESS, unused);
    if (quiet) begin
      ahb_expect(MESSAGE_COUNT_ADDRESS, message_value, "MESSAGE_COUNT after the preset", matched);
      ahb_expect(ERROR_COUNT_ADDRESS, error_value, "ERROR_COUNT after the preset", matched);
      ahb_expect(EDIT_COUNT_ADDRESS, edit_value, "EDIT_COUNT after the preset", matched);
    end else begin
      ahb_check(MESSAGE_COUNT_ADDRESS, message_value, '1, "MESSAGE_COUNT after the preset");
      ahb_check(ERROR_COUNT_ADDRESS, error_value, '1, "ERROR_COUNT after the preset");
      ahb_check(EDIT_COUNT_ADDRESS, edit_value, '1, "EDIT_COUNT after the preset");
    end
  endtask

  // TRAFFIC
  // Both sources are idle between runs, so they are moved back without an abort.
  task automatic rewind_traffic(input int message);
    @(negedge clk_core);
    input_source.rewind(message);
    edit_source.rewind(message);
    output_sink.restart(message);
  endtask

  task automatic send_flagged();
    rewind_traffic(FLAGGED_MESSAGE);
    input_source.release_through(FLAGGED_MESSAGE);
    edit_source.release_through(FLAGGED_MESSAGE);
    while (!(output_sink.messages_done > FLAGGED_MESSAGE && input_source.offer_index == input_source.stop_at
             && edit_source.offer_index == edit_source.stop_at) && !finished)
      @(negedge clk_core);
    wait_status(STATUS_IDLE, 1'b1, 20, "core idle after the message");
  endtask

  task automatic send_messages();
    phase = "flagged and good messages";
    rewind_traffic(0);
    input_source.release_through(MESSAGES - 1);
    edit_source.release_through(MESSAGES - 1);
    while (output_sink.messages_done < MESSAGES && !finished)
      @(negedge clk_core);
    repeat (64) @(negedge clk_core);
    if (input_source.offer_index != input_source.packet_start[MESSAGES])
      fail($sformatf("input stream stopped at beat %0d, expected %0d", input_source.offer_index,
                     input_source.packet_start[MESSAGES]));
  endtask

  // COUNTER CHECK
  task automatic check_counters();
    int flagged = output_sink.errors_from(0) - output_sink.errors_from(MESSAGES);
    logic [31:0] message_expected = MESSAGE_PRESET + 32'(MESSAGES);
    logic [31:0] error_expected = COUNTER_TOP;
    logic [31:0] edit_expected = EDIT_PRESET + 32'((MESSAGES - flagged) * EDITS_PER_GOOD_MESSAGE);

    phase = "counters after traffic";
    $display("%0d messages sent, %0d flagged", MESSAGES, flagged);
    if (flagged < LEAST_FLAGGED || message_expected >= MESSAGE_PRESET || edit_expected >= EDIT_PRESET)
      fail($sformatf("%0d flagged of %0d messages do not carry every counter past its top", flagged, MESSAGES));
    ahb_check(MESSAGE_COUNT_ADDRESS, message_expected, '1, "MESSAGE_COUNT");
    ahb_check(ERROR_COUNT_ADDRESS, error_expected, '1, "ERROR_COUNT");
    ahb_check(EDIT_COUNT_ADDRESS, edit_expected, '1, "EDIT_COUNT");

    // One more flagged message
    phase = "flagged message at the top";
    send_flagged();
    ahb_check(MESSAGE_COUNT_ADDRESS, message_expected + 32'd1, '1, "MESSAGE_COUNT after one more");
    ahb_check(ERROR_COUNT_ADDRESS, error_expected, '1, "ERROR_COUNT after one more");
    ahb_check(EDIT_COUNT_ADDRESS, edit_expected, '1, "EDIT_COUNT after one more");
  endtask

  // SINGLE-BIT PRESETS
  // ERROR_COUNT starts with one bit clear, so a detect that leaves out that bit holds the count.
  task automatic check_single_bits();
    logic [31:0] start;
    bit matched;

    for (int k = 0; k < 32; k++) begin
      start = ~(32'd1 << k);
      phase = $sformatf("ERROR_COUNT preset with bit %0d clear", k);
      preset_counters(MESSAGE_PRESET, start, EDIT_PRESET, 1'b1);
      send_flagged();
      ahb_expect(MESSAGE_COUNT_ADDRESS, MESSAGE_PRESET + 32'd1, "MESSAGE_COUNT", matched);
      ahb_expect(ERROR_COUNT_ADDRESS, start + 32'd1, "ERROR_COUNT", matched);
      if (!matched)
        missed_bits.push_back(k);
      if (finished)
        return;
    end
    $display("ERROR_COUNT counted from %0d of 32 single-bit presets", 32 - missed_bits.size());
  endtask

  // CORE RESET
  task automatic check_core_reset();
    phase = "core reset";
    @(posedge clk_core);
    #(HOLD);
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(HOLD);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);
    wait_status(STATUS_IN_RESET, 1'b0, 100, "core reset does not end");
    ahb_check(MESSAGE_COUNT_ADDRESS, '0, '1, "MESSAGE_COUNT after core reset");
    ahb_check(ERROR_COUNT_ADDRESS, '0, '1, "ERROR_COUNT after core reset");
    ahb_check(EDIT_COUNT_ADDRESS, '0, '1, "EDIT_COUNT after core reset");
  endtask

  // MAIN
  initial begin
    load_case();
    if (total_errors() != 0)
      finish();
    bring_up();
    check_single_bits();
    phase = "counter preset";
    preset_counters(MESSAGE_PRESET, ERROR_PRESET, EDIT_PRESET, 1'b0);
    send_messages();
    check_counters();
    check_core_reset();
    finish();
  end

endmodule
