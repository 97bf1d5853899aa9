// DMVR unit

module dmvr
  import dmvr_pkg::*;
#(
  parameter int COLUMNS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [159:0] ref_data,
  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic [159:0] nbr_data,
  output logic         mv_valid,
  input  logic         mv_ready,
  output logic [95:0]  mv_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset tree: one register at the pin, one more in front of each unit
  logic reset_q;
  logic command_reset_q;
  logic loader_reset_q;
  logic template_reset_q;
  logic search_reset_q;
  logic vector_out_reset_q;
  logic port_reset;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  always_ff @(posedge clk) begin
    command_reset_q <= reset_q;
    loader_reset_q <= reset_q;
    template_reset_q <= reset_q;
    search_reset_q <= reset_q;
    vector_out_reset_q <= reset_q;
  end

  // Ready and valid registers fall in the cycle after rst_n is sampled low
  assign port_reset = !rst_n;

  // Queue and banks
  descriptor_t [1:0] entries;
  logic [1:0]        entry_valid;
  logic              block_done;
  logic [1:0]        window_full;
  logic [1:0]        template_full;
  logic              template_ready;

  // Window writes
  logic         write_enable;
  logic         write_bank;
  logic         write_ref;
  logic [5:0]   write_row;
  logic [479:0] write_data;

  // Search rows
  logic            read_enable;
  logic            read_bank;
  logic [5:0]      read_row0;
  logic [5:0]      read_row1;
  logic            template_read_enable;
  logic [4:0]      template_read_row;
  logic            pass3_active;
  row_op_t         op_s;
  logic [1:0][3:0] mean_shift;
  logic [33:0][SAMPLE_BITS-1:0] lanes0;
  logic [33:0][SAMPLE_BITS-1:0] lanes1;
  logic [15:0][SAMPLE_BITS-1:0] template_lanes;

  // Costs
  logic                 cost_valid;
  logic [COST_BITS-1:0] cost0;
  logic [COST_BITS-1:0] cost1;
  row_op_t              cost_op;

  // Records
  logic              record_valid;
  logic              record_ready;
  descriptor_t       record_descriptor;
  logic [1:0]        record_subblock;
  logic              record_last;
  logic [2:0]        record_applied;
  logic signed [7:0] record_offset0_x;
  logic signed [7:0] record_offset0_y;
  logic signed [7:0] record_offset1_x;
  logic signed [7:0] record_offset1_y;

  dmvr_command u_command (
    .clk         (clk),
    .reset       (command_reset_q),
    .port_reset  (port_reset),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .entries     (entries),
    .entry_valid (entry_valid),
    .block_done  (block_done)
  );

  dmvr_loader u_loader (
    .clk          (clk),
    .reset        (loader_reset_q),
    .port_reset   (port_reset),
    .scan_en      (scan_en),
    .ref_valid    (ref_valid),
    .ref_ready    (ref_ready),
    .ref_data     (ref_data),
    .entries      (entries),
    .entry_valid  (entry_valid),
    .block_done   (block_done),
    .window_full  (window_full),
    .write_enable (write_enable),
    .write_bank   (write_bank),
    .write_ref    (write_ref),
    .write_row    (write_row),
    .write_data   (write_data)
  );

  dmvr_window u_window (
    .clk          (clk),
    .reset        (search_reset_q),
    .write_enable (write_enable),
    .write_bank   (write_bank),
    .write_ref    (write_ref),
    .write_row    (write_row),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_bank    (read_bank),
    .read_row0    (read_row0),
    .read_row1    (read_row1),
    .shift        (op_s.shift),
    .lanes0       (lanes0),
    .lanes1       (lanes1)
  );

  dmvr_cost #(
    .COLUMNS (COLUMNS)
  ) u_cost (
    .clk            (clk),
    .reset          (search_reset_q),
    .scan_en        (scan_en),
    .op_s           (op_s),
    .mean_shift     (mean_shift),
    .lanes0         (lanes0),
    .lanes1         (lanes1),
    .template_lanes (template_lanes),
    .cost_valid     (cost_valid),
    .cost0          (cost0),
    .cost1          (cost1),
    .cost_op        (cost_op)
  );

  dmvr_search #(
    .COLUMNS (COLUMNS)
  ) u_search (
    .clk                  (clk),
    .reset                (search_reset_q),
    .entries              (entries),
    .entry_valid          (entry_valid),
    .window_full          (window_full),
    .template_ready       (template_ready),
    .block_done           (block_done),
    .read_enable          (read_enable),
    .read_bank            (read_bank),
    .read_row0            (read_row0),
    .read_row1            (read_row1),
    .template_read_enable (template_read_enable),
    .template_read_row    (template_read_row),
    .pass3_active         (pass3_active),
    .op_s                 (op_s),
    .mean_shift           (mean_shift),
    .cost_valid           (cost_valid),
    .cost0                (cost0),
    .cost1                (cost1),
    .cost_op              (cost_op),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_descriptor    (record_descriptor),
    .record_subblock      (record_subblock),
    .record_last          (record_last),
    .record_applied       (record_applied),
    .record_offset0_x     (record_offset0_x),
    .record_offset0_y     (record_offset0_y),
    .record_offset1_x     (record_offset1_x),
    .record_offset1_y     (record_offset1_y)
  );

  dmvr_template u_template (
    .clk            (clk),
    .reset          (template_reset_q),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .nbr_valid      (nbr_valid),
    .nbr_ready      (nbr_ready),
    .nbr_data       (nbr_data),
    .entries        (entries),
    .entry_valid    (entry_valid),
    .block_done     (block_done),
    .template_full  (template_full),
    .template_ready (template_ready),
    .pass3_active   (pass3_active),
    .read_enable    (template_read_enable),
    .read_row       (template_read_row),
    .op_s           (op_s),
    .lanes          (template_lanes)
  );

  dmvr_vector_out u_vector_out (
    .clk               (clk),
    .reset             (vector_out_reset_q),
    .port_reset        (port_reset),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_descriptor (record_descriptor),
    .record_subblock   (record_subblock),
    .record_last       (record_last),
    .record_applied    (record_applied),
    .record_offset0_x  (record_offset0_x),
    .record_offset0_y  (record_offset0_y),
    .record_offset1_x  (record_offset1_x),
    .record_offset1_y  (record_offset1_y),
    .mv_valid          (mv_valid),
    .mv_ready          (mv_ready),
    .mv_data           (mv_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
