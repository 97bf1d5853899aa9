// Vector output

module dmvr_vector_out
  import dmvr_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              port_reset,
  input  logic              record_valid,
  output logic              record_ready,
  input  descriptor_t       record_descriptor,
  input  logic [1:0]        record_subblock,
  input  logic              record_last,
  input  logic [2:0]        record_applied,
  input  logic signed [7:0] record_offset0_x,
  input  logic signed [7:0] record_offset0_y,
  input  logic signed [7:0] record_offset1_x,
  input  logic signed [7:0] record_offset1_y,
  output logic              mv_valid,
  input  logic              mv_ready,
  output logic [95:0]       mv_data
);

  // Record as it arrives from the search
  typedef struct packed {
    logic [MV_BITS-1:0]  mv0_x;
    logic [MV_BITS-1:0]  mv0_y;
    logic [MV_BITS-1:0]  mv1_x;
    logic [MV_BITS-1:0]  mv1_y;
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          subblock;
    logic                last;
    logic [2:0]          applied;
    logic signed [7:0]   offset0_x;
    logic signed [7:0]   offset0_y;
    logic signed [7:0]   offset1_x;
    logic signed [7:0]   offset1_y;
  } held_t;

  // Record without its reserved bits 1:0
  typedef struct packed {
    logic [MV_BITS-1:0]  mv0_x;
    logic [MV_BITS-1:0]  mv0_y;
    logic [MV_BITS-1:0]  mv1_x;
    logic [MV_BITS-1:0]  mv1_y;
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          subblock;
    logic                last;
    logic [2:0]          applied;
  } record_t;

  logic    port_reset_q;
  logic    ready_q;
  logic    held_valid_q;
  held_t   held_q;
  logic    out_valid_q;
  record_t out_q;
  record_t record;
  logic    take;
  logic    out_free;
  logic    move;
  logic    held_valid_next;

  // Hold the pin reset one more cycle so that a single-cycle pulse on rst_n still
  // keeps mv_valid and record_ready low until the unit reset has arrived.
  always_ff @(posedge clk) begin
    port_reset_q <= port_reset;
  end

  // Advance the holding and output registers
  assign take = record_valid && ready_q;
  assign out_free = !out_valid_q || mv_ready;
  assign move = held_valid_q && out_free;
  assign held_valid_next = take || (held_valid_q && !move);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= held_valid_next;
    end
  end

  // Take a record only into an empty holding register, because ready is registered
  always_ff @(posedge clk) begin
    out_valid_q <= !port_reset && !port_reset_q && !reset && (out_free ? held_valid_q : 1'b1);
    ready_q <= !port_reset && !port_reset_q && !reset && !held_valid_next;
  end

  // Register the record as it arrives, so that the sums start from registers
  always_ff @(posedge clk) begin
    if (take) begin
      held_q.mv0_x <= record_descriptor.mv0_x;
      held_q.mv0_y <= record_descriptor.mv0_y;
      held_q.mv1_x <= record_descriptor.mv1_x;
      held_q.mv1_y <= record_descriptor.mv1_y;
      held_q.tag <= record_descriptor.tag;
      held_q.subblock <= record_subblock;
      held_q.last <= record_last;
      held_q.applied <= record_applied;
      held_q.offset0_x <= record_offset0_x;
      held_q.offset0_y <= record_offset0_y;
      held_q.offset1_x <= record_offset1_x;
      held_q.offset1_y <= record_offset1_y;
    end
  end

  // Add the offsets modulo 2^18
  assign record.mv0_x = held_q.mv0_x + MV_BITS'(held_q.offset0_x);
  assign record.mv0_y = held_q.mv0_y + MV_BITS'(held_q.offset0_y);
  assign record.mv1_x = held_q.mv1_x + MV_BITS'(held_q.offset1_x);
  assign record.mv1_y = held_q.mv1_y + MV_BITS'(held_q.offset1_y);
  assign record.tag = held_q.tag;
  assign record.subblock = held_q.subblock;
  assign record.last = held_q.last;
  assign record.applied = held_q.applied;

  always_ff @(posedge clk) begin
    if (move) begin
      out_q <= record;
    end
  end

  assign record_ready = ready_q;
  assign mv_valid = out_valid_q;
  assign mv_data = {out_q, 2'b00};

endmodule
