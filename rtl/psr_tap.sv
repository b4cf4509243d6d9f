// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST registers.
module psr_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  // BIST start handshake toward the core
  output logic        bist_request,
  input  logic        bist_request_seen,     // core domain
  // BIST results, core domain
  input  logic [10:0] bist_pass,
  input  logic [10:0] bist_fail,
  input  logic        bist_done,
  input  logic        bist_busy
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  localparam logic [3:0] IDCODE      = 4'h1;
  localparam logic [3:0] BIST_START  = 4'h8;
  localparam logic [3:0] BIST_STATUS = 4'h9;

  localparam logic [31:0] IDCODE_VALUE = 32'h0505_2001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        acknowledge;
  logic [23:0] status;
  logic        shift_out;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // Controller, instruction and BIST request reset without tck, so trst_n works with the clock stopped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // CORE TO TCK
  psr_sync u_acknowledge_sync (
    .clk (tck),
    .d   (bist_request_seen),
    .q   (acknowledge)
  );

  // The results only move while BIST runs, so bits are synchronized one by one.
  psr_sync #(
    .WIDTH (24)
  ) u_status_sync (
    .clk (tck),
    .d   ({bist_busy, bist_done, bist_fail, bist_pass}),
    .q   (status)
  );

  // DATA REGISTERS
  // One shift register serves every instruction, entered at the bit that matches the register's length.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      data_shift <= IDCODE_VALUE;
        BIST_STATUS: data_shift <= {8'h00, status};
        default:     data_shift <= 32'h0000_0000;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:      data_shift <= {tdi, data_shift[31:1]};
        BIST_STATUS: data_shift <= {8'h00, tdi, data_shift[23:1]};
        default:     data_shift <= {31'h0000_0000, tdi};
      endcase
    end
  end

  // BIST REQUEST
  // The level stays up until the core echoes it, and a new request waits for the echo to fall.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (acknowledge) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_START && data_shift[0]) begin
      bist_request <= 1'b1;
    end
  end

  // TEST DATA OUT
  always_comb begin
    if (state == SHIFT_IR) begin
      shift_out = instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      shift_out = data_shift[0];
    end else begin
      shift_out = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= shift_out;
    end
  end

endmodule
