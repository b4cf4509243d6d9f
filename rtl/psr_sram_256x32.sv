// Schema table macro, 256 entries of 32 bits, with its BIST mux and comparator.
module psr_sram_256x32 (
  input  logic           clk,
  input  logic           rst_n,
  // functional port
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     address,
  input  logic [31:0]    wdata,
  output logic [31:0]    rdata,
  // BIST
  input  logic           bist_select,
  input  logic           bist_enable,
  input  logic           bist_write,
  input  logic           bist_value,
  input  logic           bist_data,
  input  logic [7:0]     bist_address,
  input  logic           bist_clear,
  output logic           bist_fail
);

  logic           test_enable;
  logic           test_write;
  logic           test_value;
  logic           test_data;
  logic [7:0]     test_address;
  logic           check_pending;
  logic           check_value;
  logic           macro_ce;
  logic           macro_we;
  logic [7:0]     macro_address;
  logic [31:0]    macro_wdata;
  logic [31:0]    macro_rdata;
  logic           mismatch;

  // BIST STAGE
  // The sequencer sits far from most macros, so its operation is registered here once more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_enable <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      test_enable <= bist_enable;
      check_pending <= test_enable & ~test_write;
    end
  end

  always_ff @(posedge clk) begin
    test_write <= bist_write;
    test_value <= bist_value;
    test_data <= bist_data;
    test_address <= bist_address[7:0];
    check_value <= test_value;
  end

  // MACRO PORT
  assign macro_ce = bist_select ? test_enable : ce;
  assign macro_we = bist_select ? test_write : we;
  assign macro_address = bist_select ? test_address : address;
  assign macro_wdata = bist_select ? {32{test_data}} : wdata;

  fakeram7_256x32 u_ram (
    .rd_out  (macro_rdata),
    .addr_in (macro_address),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  assign rdata = macro_rdata;

  // COMPARE
  // Read data is checked in the cycle after the read, against the background that was read.
  assign mismatch = macro_rdata != {32{check_value}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_pending & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
