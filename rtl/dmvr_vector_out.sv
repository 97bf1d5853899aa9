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
  logic    out_valid_q;
  record_t out_q;
  logic    skid_valid_q;
  record_t skid_q;
  record_t record;
  logic    take;
  logic    out_free;
  logic    out_valid_next;
  logic    skid_valid_next;

  // Add the offsets modulo 2^18
  assign record.mv0_x = record_descriptor.mv0_x + MV_BITS'(record_offset0_x);
  assign record.mv0_y = record_descriptor.mv0_y + MV_BITS'(record_offset0_y);
  assign record.mv1_x = record_descriptor.mv1_x + MV_BITS'(record_offset1_x);
  assign record.mv1_y = record_descriptor.mv1_y + MV_BITS'(record_offset1_y);
  assign record.tag = record_descriptor.tag;
  assign record.subblock = record_subblock;
  assign record.last = record_last;
  assign record.applied = record_applied;

  // Hold the pin reset one more cycle so that a single-cycle pulse on rst_n still
  // keeps mv_valid and record_ready low until the unit reset has arrived.
  always_ff @(posedge clk) begin
    port_reset_q <= port_reset;
  end

  // Advance the output and skid registers
  assign take = record_valid && ready_q;
  assign out_free = !out_valid_q || mv_ready;
  assign out_valid_next = out_free ? (skid_valid_q || take) : 1'b1;
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid_q || take);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    out_valid_q <= !port_reset && !port_reset_q && !reset && out_valid_next;
    ready_q <= !port_reset && !port_reset_q && !reset && !skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_q <= skid_valid_q ? skid_q : record;
    end
    if (!skid_valid_q) begin
      skid_q <= record;
    end
  end

  assign record_ready = ready_q;
  assign mv_valid = out_valid_q;
  assign mv_data = {out_q, 2'b00};

endmodule
