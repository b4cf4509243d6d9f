module psr_tb_tap_master (
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  realtime half_period = 20ns;
  realtime first_rise = 13ns;
  bit running = 1;

  // CLOCK
  // tck stops low, and restarts on its own grid of edges.
  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    #(first_rise);
    forever begin
      if (running)
        tck = 1'b1;
      #(half_period);
      tck = 1'b0;
      #(half_period);
    end
  end

  task automatic stop_clock();
    @(negedge tck);
    running = 0;
  endtask

  task automatic start_clock();
    running = 1;
  endtask

  // One tck cycle: inputs change on the falling edge and tdo is read on the rising edge.
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic steps(input bit tms_value, input int count);
    bit unused;
    for (int i = 0; i < count; i++)
      step(tms_value, 1'b0, unused);
  endtask

  // STATE MOVES
  task automatic reset_by_tms();
    steps(1'b1, 5);
    steps(1'b0, 1);
  endtask

  // Shifts from the Shift state, leaving through Exit1, Update and Run-Test/Idle. With
  // pause_after above zero the scan rests in Pause after that many bits and comes back
  // through Exit2.
  task automatic shift(input int length, input logic [31:0] data_in, output logic [31:0] data_out,
                       input int pause_after = 0);
    bit bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_after - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_after - 1 && i != length - 1) begin
        steps(1'b0, 2);
        steps(1'b1, 1);
        steps(1'b0, 1);
      end
    end
    steps(1'b1, 1);
    steps(1'b0, 1);
  endtask

  // From Run-Test/Idle
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured,
                          input int pause_after = 0);
    logic [31:0] data_out;
    steps(1'b1, 2);
    steps(1'b0, 2);
    shift(4, {28'h0, instruction}, data_out, pause_after);
    captured = data_out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out,
                          input int pause_after = 0);
    steps(1'b1, 1);
    steps(1'b0, 2);
    shift(length, data_in, data_out, pause_after);
  endtask

  // Run-Test/Idle through Capture-DR, Exit1-DR and Update-DR with no bit shifted, twice,
  // the second time straight from Update-DR, and back to Run-Test/Idle.
  task automatic skip_dr();
    bit [8:0] path = 9'b0_1101_1101;    // first move in bit 0
    for (int i = 0; i < 9; i++)
      steps(path[i], 1);
  endtask

  // Run-Test/Idle to Pause-DR, with one bit shifted on the way.
  task automatic park_in_pause_dr();
    steps(1'b1, 1);
    steps(1'b0, 2);
    steps(1'b1, 1);
    steps(1'b0, 1);
  endtask

endmodule
