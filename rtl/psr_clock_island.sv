// Ungated core clock island: reset synchronizer, root clock gate, crossings into the core and the ready outputs.
module psr_clock_island (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk,                      // gated core clock
  output logic rst_n,                    // core reset, synchronous
  // crossings into the core
  input  logic register_request,         // hclk domain
  output logic register_request_sync,
  input  logic bist_request,             // tck domain
  output logic bist_request_sync,
  // registered activity flags of the core
  input  logic ingest_busy,
  input  logic edit_busy,
  input  logic emit_busy,
  input  logic slot_busy,
  input  logic register_acknowledge,
  input  logic bist_request_seen,
  input  logic bist_hold,
  // input streams
  input  logic s_axis_tvalid,
  input  logic edit_valid,
  input  logic beat_room,
  input  logic word_room,
  input  logic run,
  input  logic message_blocked,
  input  logic packet_blocked,
  output logic s_axis_tready,
  output logic edit_ready,
  // status
  output logic core_in_reset,
  output logic core_idle
);

  logic reset_released;
  logic core_released;
  logic core_live;
  logic wake;
  logic gate_enable;

  // CORE RESET
  // Both edges of rst_core_n pass the synchronizer. The readies look at its output, which leads the
  // core reset by one cycle, so they are already low when the core enters reset.
  psr_sync u_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (reset_released)
  );

  always_ff @(posedge clk_core) begin
    core_released <= reset_released;
  end

  // The tester drives the core reset directly in scan test.
  assign rst_n = test_mode ? rst_core_n : core_released;
  assign core_live = reset_released & core_released;

  // CROSSINGS INTO THE CORE
  psr_sync u_register_request_sync (
    .clk (clk_core),
    .d   (register_request),
    .q   (register_request_sync)
  );

  psr_sync u_bist_request_sync (
    .clk (clk_core),
    .d   (bist_request),
    .q   (bist_request_sync)
  );

  // ROOT CLOCK GATE
  // Every term is a register or an input valid, so the enable is a shallow OR. The gate is held open
  // while the reset is pending or asserted, so every synchronously reset flop sees edges in reset.
  assign wake = ~reset_released
              | ~core_released
              | ingest_busy
              | edit_busy
              | emit_busy
              | slot_busy
              | bist_hold
              | (register_request_sync ^ register_acknowledge)
              | (bist_request_sync ^ bist_request_seen)
              | s_axis_tvalid
              | edit_valid;

  always_ff @(posedge clk_core) begin
    gate_enable <= wake;
  end

  psr_icg u_root_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // READIES
  // The gate passes the edge that ends a cycle in which gate_enable is high, so a word taken at that
  // edge is seen by the gated logic. Room flags are registered and stay valid while the clock is stopped.
  assign s_axis_tready = gate_enable & core_live & run & ~message_blocked & beat_room;
  assign edit_ready = gate_enable & core_live & ~packet_blocked & word_room;

  // STATUS
  always_ff @(posedge clk_core) begin
    core_in_reset <= ~core_live;
    core_idle <= ~(ingest_busy | edit_busy | emit_busy | slot_busy | bist_hold | s_axis_tvalid | edit_valid);
  end

endmodule
