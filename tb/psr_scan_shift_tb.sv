// Scan shift of a gate-level netlist: a pattern file goes into every chain and scan_out is recorded each cycle.
`timescale 1ns/1ps
module psr_scan_shift_tb;
  localparam int PATTERN_LIMIT = 8192;

  // TESTER CLOCK
  // One 10 ns clock drives all three clock ports, low for the first half of each cycle.
  logic         tester_clock = 1'b0;
  wire          clk_core = tester_clock;
  wire          hclk = tester_clock;
  wire          tck = tester_clock;

  logic         rst_core_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         trst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [31:0]  scan_in = '0;

  // FUNCTIONAL INPUTS HELD IDLE
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic [3:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [63:0]  edit_data = '0;
  logic         edit_last = 1'b0;
  logic         edit_valid = 1'b0;
  logic         m_axis_tready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;

  wire          s_axis_tready;
  wire          edit_ready;
  wire [255:0]  m_axis_tdata;
  wire [31:0]   m_axis_tkeep;
  wire [4:0]    m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;
  wire          tdo;
  wire [31:0]   scan_out;

  jihlava_psr dut (.*);

  // SHIFT
  logic [31:0]  pattern [PATTERN_LIMIT];
  string        pattern_file;
  string        result_file;
  int           cycles;
  int           result;

  task automatic tester_cycle(input logic [31:0] value);
    scan_in = value;
    #5 tester_clock = 1'b1;
    #4 $fwrite(result, "%b\n", scan_out);
    #1 tester_clock = 1'b0;
  endtask

  // trst_n needs a falling edge for the asynchronously reset TAP flops.
  initial #1 trst_n = 1'b0;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("result=%s", result_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "usage: +patterns=FILE +result=FILE +cycles=N");
    if (cycles < 1 || cycles > PATTERN_LIMIT)
      $fatal(1, "cycles must be 1 to %0d", PATTERN_LIMIT);
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    result = $fopen(result_file, "w");
    if (result == 0)
      $fatal(1, "cannot write %s", result_file);

    // Resets are pulsed with scan_en high, then released for the shift.
    #2;
    repeat (4) begin
      scan_in = '0;
      #5 tester_clock = 1'b1;
      #5 tester_clock = 1'b0;
    end
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++)
      tester_cycle(pattern[cycle]);

    $fclose(result);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end
endmodule
