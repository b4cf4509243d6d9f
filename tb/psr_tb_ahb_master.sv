module psr_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,       // interconnect HREADY, fed back to the slave
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int QUEUE_DEPTH = 1024;
  localparam int OWNER_NONE = 0;
  localparam int OWNER_DUT = 1;
  localparam int OWNER_OTHER = 2;
  localparam int LONGEST_WAIT = 400;

  string name = "ahb";
  realtime hold = 100ps;        // inputs change this long after the hclk edge that samples them
  int errors = 0;

  // QUEUE
  bit          op_write [QUEUE_DEPTH];
  logic [11:0] op_address [QUEUE_DEPTH];
  logic [31:0] op_wdata [QUEUE_DEPTH];
  logic [2:0]  op_size [QUEUE_DEPTH];
  bit          op_other [QUEUE_DEPTH];     // addressed to another slave, hsel low
  bit          op_idle [QUEUE_DEPTH];      // IDLE transfer with hsel high
  logic [31:0] op_rdata [QUEUE_DEPTH];
  bit          op_error [QUEUE_DEPTH];
  int queue_length = 0;
  bit running = 0;
  bit aborted = 0;

  // INTERCONNECT
  int data_owner = OWNER_NONE;
  bit address_other = 0;
  int other_waits = 3;
  int other_left = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (at %0t)", name, message, $realtime);
  endfunction

  // A second slave with a fixed number of wait states shares the bus, so that address
  // phases to this slave also meet HREADY low.
  always_comb begin
    case (data_owner)
      OWNER_DUT:   hready = hreadyout;
      OWNER_OTHER: hready = (other_left == 0);
      default:     hready = 1'b1;
    endcase
  end

  int next_owner = OWNER_NONE;
  int next_left = 0;

  always @(posedge hclk) begin
    next_owner = data_owner;
    next_left = other_left;
    if (!hresetn) begin
      next_owner = OWNER_NONE;
      next_left = 0;
    end else if (hready) begin
      if (hsel)
        next_owner = OWNER_DUT;
      else if (address_other && htrans[1])
        next_owner = OWNER_OTHER;
      else
        next_owner = OWNER_NONE;
      next_left = other_waits;
    end else if (data_owner == OWNER_OTHER && other_left > 0) begin
      next_left = other_left - 1;
    end
    #(hold);
    data_owner = next_owner;
    other_left = next_left;
  end

  // QUEUE ENTRY
  function automatic void push(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               input logic [2:0] size = 3'd2, input bit other = 0, input bit idle = 0);
    if (queue_length == QUEUE_DEPTH) begin
      fail("transfer queue overflow");
      return;
    end
    op_write[queue_length] = write;
    op_address[queue_length] = address;
    op_wdata[queue_length] = wdata;
    op_size[queue_length] = size;
    op_other[queue_length] = other;
    op_idle[queue_length] = idle;
    op_rdata[queue_length] = '0;
    op_error[queue_length] = 0;
    queue_length++;
  endfunction

  task automatic drive_address(input int op);
    if (op < 0) begin
      hsel = 1'b0;
      htrans = 2'b00;
      address_other = 1'b0;
    end else begin
      hsel = !op_other[op];
      address_other = op_other[op];
      htrans = op_idle[op] ? 2'b00 : 2'b10;
      haddr = op_address[op];
      hwrite = op_write[op];
      hsize = op_size[op];
    end
  endtask

  // PIPELINED TRANSFERS
  // Runs the queue with each address phase in the data phase of the one before. With
  // now set, the first address phase is driven at once, in the cycle that the caller is in.
  task automatic run(input bit now = 0);
    int issued = 0;
    int address_op = -1;
    int data_op = -1;
    int data_owner_op = OWNER_NONE;
    int waits = 0;
    running = 1;
    aborted = 0;
    if (!now) begin
      @(posedge hclk);
      #(hold);
    end
    if (queue_length > 0) begin
      address_op = 0;
      issued = 1;
    end
    drive_address(address_op);

    while (address_op >= 0 || data_op >= 0) begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1;
        #(hold);
        drive_address(-1);
        break;
      end
      if (hready) begin
        if (data_op >= 0) begin
          op_error[data_op] = (data_owner_op == OWNER_DUT) ? hresp : 1'b0;
          op_rdata[data_op] = (data_owner_op == OWNER_DUT) ? hrdata : 32'h0;
        end
        data_op = -1;
        #(hold);
        if (address_op >= 0 && !op_idle[address_op]) begin
          data_op = address_op;
          data_owner_op = op_other[data_op] ? OWNER_OTHER : OWNER_DUT;
          hwdata = op_wdata[data_op];
        end
        address_op = -1;
        if (issued < queue_length) begin
          address_op = issued;
          issued++;
        end
        drive_address(address_op);
        waits = 0;
      end else begin
        waits++;
        if (waits > LONGEST_WAIT) begin
          fail($sformatf("data phase to %h still waiting after %0d cycles", op_address[data_op], waits));
          #(hold);
          drive_address(-1);
          break;
        end
      end
    end

    queue_length = 0;
    running = 0;
  endtask

  // PROTOCOL MONITOR
  bit reset_seen = 0;
  bit armed = 0;
  bit error_first = 0;
  int dut_waits = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (reset_seen && !hreadyout)
        fail("HREADYOUT low during reset");
      reset_seen = 1;
      armed = 1;
      error_first = 0;
      dut_waits = 0;
    end else if (armed) begin
      reset_seen = 0;
      if (data_owner == OWNER_DUT) begin
        if (hresp && !hreadyout) begin
          if (error_first)
            fail("ERROR response holds HREADYOUT low for more than one cycle");
          error_first = 1;
        end else if (hresp && hreadyout) begin
          if (!error_first)
            fail("ERROR response without its first cycle");
          error_first = 0;
        end else begin
          if (error_first)
            fail("ERROR response not completed in its second cycle");
          error_first = 0;
        end
        if (!hreadyout) begin
          dut_waits++;
          if (dut_waits == LONGEST_WAIT)
            fail($sformatf("slave holds HREADYOUT low for %0d cycles", LONGEST_WAIT));
        end else begin
          dut_waits = 0;
        end
      end
    end
  end

  // An IDLE transfer to this slave must get a zero-wait OKAY response.
  bit idle_data = 0;
  always @(posedge hclk) begin
    if (!hresetn) begin
      idle_data <= 1'b0;
    end else begin
      if (armed && idle_data && (!hreadyout || hresp))
        fail("IDLE transfer did not get a zero-wait OKAY response");
      if (hready)
        idle_data <= hsel && !htrans[1];
    end
  end

endmodule
