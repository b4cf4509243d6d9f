// Four-state reset check: no control output of the block is unknown after every reset.
`timescale 1ns/1ps
module psr_fourstate_tb;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b1;

  always #0.5 clk_core = ~clk_core;
  always #1.25 hclk = ~hclk;
  always #20 tck = ~tck;

  // INPUTS HELD IDLE
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic [3:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [63:0]  edit_data = '0;
  logic         edit_last = 1'b0;
  logic         edit_valid = 1'b0;
  logic         m_axis_tready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;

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

  // CONTROL OUTPUTS AFTER RESET
  integer unknown = 0;
  integer cycle;

  // trst_n needs a falling edge for the asynchronously reset TAP flops.
  initial #1 trst_n = 1'b0;

  initial begin
    repeat (16) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;

    // Synchronizer, reset pending and the gate latch settle within eight core cycles.
    repeat (8) @(posedge clk_core);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk_core);
      if ((^{s_axis_tready, edit_ready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        if (unknown < 10)
          $display("unknown control output at %0t: s_axis_tready=%b edit_ready=%b m_axis_tvalid=%b m_axis_tlast=%b ahb_hreadyout=%b ahb_hresp=%b",
                   $time, s_axis_tready, edit_ready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp);
        unknown = unknown + 1;
      end
      if (cycle % 40 == 39 && tdo === 1'bx) begin
        $display("unknown tdo at %0t", $time);
        unknown = unknown + 1;
      end
    end

    if (unknown == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d unknown samples", unknown);
    $finish;
  end
endmodule
