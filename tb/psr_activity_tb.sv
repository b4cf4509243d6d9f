// Runs the testbench on a netlist and dumps the design's activity from the phase that holds the measured window.
module psr_activity_tb;

  jihlava_psr_tb bench ();

  string test = "sustained";
  string dump_file = "activity.vcd";
  string dump_phase;
  bit dumping = 1'b0;

  // TEST PINS
  always @(posedge bench.clk_core)
    if (dumping && (bench.test_mode !== 1'b0 || bench.scan_en !== 1'b0))
      $display("ACTIVITY FAIL test_mode %b scan_en %b at %0.1f ns", bench.test_mode, bench.scan_en,
               $realtime / 1ns);

  // ROOT GATE HELD OPEN
  // The idle ratio script defines ROOT_GATE_ENABLE as the enable inside the netlist's root gate cell,
  // so that a run can show what the ratio is when the core clock never stops.
`ifdef ROOT_GATE_ENABLE
  initial
    if ($test$plusargs("force_clock_on")) begin
      force `ROOT_GATE_ENABLE = 1'b1;
      $display("ACTIVITY root clock gate forced open");
    end
`endif

  // DUMP
  // The phase is polled on the core clock, because the simulator cannot wait on a string compare.
  // The dump runs on to the end of the test, and the script cuts the bench's window out of it.
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("dump=%s", dump_file));

    case (test)
      "idle": dump_phase = "idle";
      "sustained": dump_phase = "sustained traffic";
      "peak": dump_phase = "traffic";
      default: begin
        $display("ACTIVITY FAIL no dump phase for test %s", test);
        dump_phase = "";
      end
    endcase

    if (dump_phase != "") begin
      while (bench.phase != dump_phase)
        @(negedge bench.clk_core);
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
      dumping = 1'b1;
      $display("ACTIVITY dump from %0.1f ns", $realtime / 1ns);
    end
  end

endmodule
