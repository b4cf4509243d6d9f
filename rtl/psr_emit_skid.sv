// Output skid buffer whose head register drives the output stream.
module psr_emit_skid #(
  parameter int SLOTS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_count,
  input  logic         in_last,
  output logic [2:0]   held,
  output logic [255:0] m_tdata,
  output logic [31:0]  m_tkeep,
  output logic         m_tlast,
  output logic         m_tvalid,
  input  logic         m_tready
);

  localparam int RING = SLOTS - 1;
  localparam int POINTER = $clog2(RING);

  // RING BEHIND THE HEAD
  logic [255:0] ring_data [RING];
  logic [5:0]   ring_count_bytes [RING];
  logic         ring_last [RING];
  logic [2:0]   ring_fill;
  logic [POINTER-1:0] read_slot;
  logic [POINTER-1:0] write_slot;

  logic pop;
  logic head_free;
  logic ring_empty;
  logic take_ring;
  logic take_input;
  logic keep_input;

  assign pop = m_tvalid && m_tready;
  assign head_free = !m_tvalid || pop;
  assign ring_empty = (ring_fill == 3'd0);
  assign take_ring = head_free && !ring_empty;
  assign take_input = head_free && ring_empty && in_valid;
  assign keep_input = in_valid && !take_input;

  // The ring slot is written whenever the head is or may stay occupied, so the
  // write enable does not wait for m_tready. Only the pointer update does.
  always_ff @(posedge clk) begin
    if (in_valid && (m_tvalid || !ring_empty)) begin
      ring_data[write_slot] <= in_data;
      ring_count_bytes[write_slot] <= in_count;
      ring_last[write_slot] <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_fill <= 3'd0;
      read_slot <= '0;
      write_slot <= '0;
    end else begin
      ring_fill <= ring_fill + {2'b00, keep_input} - {2'b00, take_ring};
      if (take_ring) begin
        read_slot <= (read_slot == POINTER'(RING - 1)) ? '0 : read_slot + 1'b1;
      end
      if (keep_input) begin
        write_slot <= (write_slot == POINTER'(RING - 1)) ? '0 : write_slot + 1'b1;
      end
    end
  end

  // HEAD
  // The next head is chosen from registered state alone, so m_tready only
  // enables the load.
  logic [255:0] next_data;
  logic [5:0]   next_count;
  logic         next_last;
  logic         next_valid;
  logic [31:0]  next_keep;

  assign next_data = ring_empty ? in_data : ring_data[read_slot];
  assign next_count = ring_empty ? in_count : ring_count_bytes[read_slot];
  assign next_last = ring_empty ? in_last : ring_last[read_slot];
  assign next_valid = !ring_empty || in_valid;

  always_comb begin
    next_keep = 32'd0;
    for (int lane = 0; lane < 32; lane++) begin
      next_keep[lane] = (6'(lane) < next_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_tvalid <= 1'b0;
      m_tkeep <= 32'd0;
      m_tlast <= 1'b0;
    end else if (head_free) begin
      m_tvalid <= next_valid;
      if (next_valid) begin
        m_tkeep <= next_keep;
        m_tlast <= next_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && next_valid) begin
      m_tdata <= next_data;
    end
  end

  assign held = {2'b00, m_tvalid} + ring_fill;

endmodule
