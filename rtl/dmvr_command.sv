// Command decoder

module dmvr_command
  import dmvr_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              port_reset,
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [63:0]       cmd_data,
  output descriptor_t [1:0] entries,
  output logic [1:0]        entry_valid,
  input  logic              block_done
);

  // Command word without its reserved bits 39:36
  typedef struct packed {
    logic [1:0]           kind;
    logic [1:0]           width_code;
    logic [1:0]           height_code;
    logic                 top_available;
    logic                 left_available;
    logic [TAG_BITS-1:0]  tag;
    logic [MV_BITS-1:0]   mv_x;
    logic [MV_BITS-1:0]   mv_y;
  } word_t;

  // Input and skid registers
  logic  ready_q;
  logic  port_reset_q;
  logic  word_valid_q;
  word_t word_q;
  logic  skid_valid_q;
  word_t skid_q;
  word_t port_word;

  // Pending first word
  logic                      pending_valid_q;
  logic                      pending_legal_q;
  logic [1:0]                pending_width_q;
  logic [1:0]                pending_height_q;
  logic                      pending_top_q;
  logic                      pending_left_q;
  logic [TAG_BITS-1:0]       pending_tag_q;
  logic signed [MV_BITS-1:0] pending_mv0_x_q;
  logic signed [MV_BITS-1:0] pending_mv0_y_q;
  config_t                   pending_settings_q;

  // Configuration and queue
  config_t           config_q;
  descriptor_t [1:0] entries_q;
  logic [1:0]        entry_valid_q;
  logic              write_pointer_q;
  logic              done_pointer_q;

  logic        accept;
  logic        consume;
  logic        word_free;
  logic        skid_valid_next;
  logic        is_first;
  logic        is_second;
  logic        is_config;
  logic        queue_write;
  logic        stall;
  logic        first_legal;
  config_t     config_word;
  descriptor_t block;

  // Hold the pin reset one more cycle so that a single-cycle pulse on rst_n still
  // keeps cmd_ready low until the unit reset has arrived.
  always_ff @(posedge clk) begin
    port_reset_q <= port_reset;
  end

  // Decode the word in the input register
  assign is_first = word_valid_q && word_q.kind == WORD_BLOCK_FIRST;
  assign is_second = word_valid_q && word_q.kind == WORD_BLOCK_SECOND;
  assign is_config = word_valid_q && word_q.kind == WORD_CONFIG;

  // Hold a legal second word while its queue entry is still in use
  assign queue_write = is_second && pending_valid_q && pending_legal_q;
  assign stall = queue_write && entry_valid_q[write_pointer_q];
  assign consume = word_valid_q && !stall;

  // Move words through the input and skid registers
  assign accept = cmd_valid && ready_q;
  assign word_free = !word_valid_q || consume;
  assign skid_valid_next = word_free ? 1'b0 : (skid_valid_q || accept);
  assign port_word = {cmd_data[63:40], cmd_data[35:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      word_valid_q <= word_free ? (skid_valid_q || accept) : 1'b1;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= !port_reset && !port_reset_q && !reset && !skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (word_free) begin
      word_q <= skid_valid_q ? skid_q : port_word;
    end
    if (!skid_valid_q) begin
      skid_q <= port_word;
    end
  end

  assign cmd_ready = ready_q;

  // Check the block shape
  assign first_legal = word_q.width_code != 2'd3 && word_q.height_code != 2'd3 && {word_q.width_code, word_q.height_code} != 4'b0000;

  // Keep the first word with the configuration in force
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid_q <= 1'b0;
    end else if (is_first) begin
      pending_valid_q <= 1'b1;
    end else if (is_second && consume) begin
      pending_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (is_first) begin
      pending_legal_q <= first_legal;
      pending_width_q <= word_q.width_code;
      pending_height_q <= word_q.height_code;
      pending_top_q <= word_q.top_available;
      pending_left_q <= word_q.left_available;
      pending_tag_q <= word_q.tag;
      pending_mv0_x_q <= word_q.mv_x;
      pending_mv0_y_q <= word_q.mv_y;
      pending_settings_q <= config_q;
    end
  end

  // Clamp the step caps of a configuration packet
  assign config_word.pass_enable = word_q.mv_y[2:0];
  assign config_word.cap1 = word_q.mv_y[5:3] > 3'd4 ? 3'd4 : word_q.mv_y[5:3];
  assign config_word.cap2 = word_q.mv_y[7:6] == 2'd3 ? 2'd2 : word_q.mv_y[7:6];
  assign config_word.cap3 = word_q.mv_y[9:8] == 2'd3 ? 2'd2 : word_q.mv_y[9:8];
  assign config_word.mean_removed = word_q.mv_y[12:10];

  always_ff @(posedge clk) begin
    if (reset) begin
      config_q.pass_enable <= 3'b111;
      config_q.cap1 <= 3'd4;
      config_q.cap2 <= 2'd2;
      config_q.cap3 <= 2'd2;
      config_q.mean_removed <= 3'b111;
    end else if (is_config) begin
      config_q <= config_word;
    end
  end

  // Complete the block with the second word
  assign block.width_code = pending_width_q;
  assign block.height_code = pending_height_q;
  assign block.top_available = pending_top_q;
  assign block.left_available = pending_left_q;
  assign block.tag = pending_tag_q;
  assign block.mv0_x = pending_mv0_x_q;
  assign block.mv0_y = pending_mv0_y_q;
  assign block.mv1_x = word_q.mv_x;
  assign block.mv1_y = word_q.mv_y;
  assign block.settings = pending_settings_q;

  always_ff @(posedge clk) begin
    if (queue_write && !stall) begin
      entries_q[write_pointer_q] <= block;
    end
  end

  // Set entries in command order and free them oldest first
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= 2'b00;
      write_pointer_q <= 1'b0;
      done_pointer_q <= 1'b0;
    end else begin
      if (queue_write && !stall) begin
        entry_valid_q[write_pointer_q] <= 1'b1;
        write_pointer_q <= !write_pointer_q;
      end
      if (block_done) begin
        entry_valid_q[done_pointer_q] <= 1'b0;
        done_pointer_q <= !done_pointer_q;
      end
    end
  end

  assign entries = entries_q;
  assign entry_valid = entry_valid_q;

endmodule
