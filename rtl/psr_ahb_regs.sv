// AHB-Lite slave on hclk: ID and STATUS locally, every other register through a handshake to the core.
module psr_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  // request to the core, held while register_request is high
  output logic        register_request,
  output logic        register_write,
  output logic [9:0]  register_address,      // word address, haddr[11:2]
  output logic [31:0] register_wdata,
  input  logic        register_acknowledge,  // core domain
  input  logic [31:0] register_rdata,        // core domain, held while acknowledged
  // status, core domain
  input  logic        core_in_reset,
  input  logic        core_idle,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_any_fail,
  input  logic        run
);

  localparam logic [31:0] ID_VALUE = 32'h5053_5201;

  // An acknowledge raised by the core for a request that a reset or an abort took away can arrive
  // up to about five hclk cycles after the request falls. A new request waits this long.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  logic        acknowledge;
  logic [5:0]  status;
  logic        reset_seen;
  logic        address_phase;
  logic [9:0]  word;
  logic        size_ok;
  logic        core_register;
  logic [31:0] local_rdata;
  logic        waiting;
  logic        error_first;
  logic [2:0]  settle;

  // CORE TO HCLK
  psr_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (register_acknowledge),
    .q   (acknowledge)
  );

  psr_sync #(
    .WIDTH (6)
  ) u_status_sync (
    .clk (hclk),
    .d   ({run, bist_any_fail, bist_done, bist_busy, core_idle, core_in_reset}),
    .q   (status)
  );

  assign reset_seen = status[0];

  // ADDRESS DECODE
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[11:2];
  assign size_ok = ahb_hsize == 3'b010;

  // CONTROL to EDIT_COUNT, TYPE_t and SCHEMA_a live in the core
  assign core_register = (word >= 10'd2 && word <= 10'd7)
                       || word[9:4] == 6'd1
                       || word[9:8] == 2'b01;

  always_comb begin
    case (word)
      10'd0:   local_rdata = ID_VALUE;
      10'd1:   local_rdata = {26'd0, status};
      default: local_rdata = 32'd0;
    endcase
  end

  // TRANSFERS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      waiting <= 1'b0;
      error_first <= 1'b0;
      register_request <= 1'b0;
      register_write <= 1'b0;
      register_address <= 10'd0;
      settle <= SETTLE_CYCLES;
    end else begin
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end

      if (waiting) begin
        // Data phase of a core register, with wait states
        if (reset_seen) begin
          waiting <= 1'b0;
          error_first <= 1'b1;
          ahb_hresp <= 1'b1;
          register_request <= 1'b0;
          settle <= SETTLE_CYCLES;
        end else if (register_request && acknowledge) begin
          waiting <= 1'b0;
          ahb_hreadyout <= 1'b1;
          register_request <= 1'b0;
          if (!register_write) begin
            ahb_hrdata <= register_rdata;
          end
        end else if (!register_request && !acknowledge && settle == 3'd0) begin
          register_request <= 1'b1;
        end
      end else if (error_first) begin
        // Second cycle of the ERROR response
        error_first <= 1'b0;
        ahb_hreadyout <= 1'b1;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
        if (address_phase) begin
          if (!size_ok || (core_register && reset_seen)) begin
            error_first <= 1'b1;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (core_register) begin
            waiting <= 1'b1;
            ahb_hreadyout <= 1'b0;
            register_write <= ahb_hwrite;
            register_address <= word;
          end else if (!ahb_hwrite) begin
            ahb_hrdata <= local_rdata;
          end
        end
      end
    end
  end

  // Write data is taken in the data phase, where the master holds it through the wait states.
  always_ff @(posedge hclk) begin
    if (waiting && !register_request) begin
      register_wdata <= ahb_hwdata;
    end
  end

endmodule
