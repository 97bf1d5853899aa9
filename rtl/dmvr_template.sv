// Template path

module dmvr_template
  import dmvr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         port_reset,
  input  logic                         scan_en,
  input  logic                         nbr_valid,
  output logic                         nbr_ready,
  input  logic [159:0]                 nbr_data,
  input  descriptor_t [1:0]            entries,
  input  logic [1:0]                   entry_valid,
  input  logic                         block_done,
  output logic [1:0]                   template_full,
  output logic                         template_ready,
  input  logic                         pass3_active,
  input  logic                         read_enable,
  input  logic [4:0]                   read_row,
  input  row_op_t                      op_s,
  output logic [15:0][SAMPLE_BITS-1:0] lanes
);

  localparam int WORD_BITS = 4 * SAMPLE_BITS;

  typedef logic [WORD_BITS-1:0] word_t;

  // Block being written and the oldest block, whose template the search reads
  logic       write_pointer_q;
  logic       oldest_q;
  logic [1:0] full_q;
  logic [1:0] taken_q;
  logic       taking_q;
  logic [4:0] beats_left_q;
  logic [3:0] number_q;
  logic [3:0] top_beats_q;
  logic       wide_q;

  // Beat waiting to be written, four words
  logic         held_busy_q;
  logic [1:0]   held_word_q;
  logic [159:0] held_data_q;
  logic         held_bank_q;
  logic [3:0]   held_number_q;
  logic [3:0]   held_top_beats_q;
  logic         held_wide_q;
  logic         held_last_q;
  logic         held_clk;

  // Top template buffer load
  logic       loaded_q;
  logic       loading_q;
  logic [4:0] load_index_q;
  logic [2:0] load_valid_q;
  logic [4:0] load_pipe_q [3];
  logic [31:0] word_clk;
  word_t      top_q [32];

  // Macro port and read data
  logic       enable_q;
  logic       write_q;
  logic [6:0] address_q;
  word_t      write_data_q;
  word_t      read_data;
  word_t      read_q;

  // Lanes towards the cost engine
  logic       lanes_clk;
  logic [15:0][SAMPLE_BITS-1:0] lanes_q;

  logic       ready_q;
  logic       port_reset_q;
  logic       accept;
  logic       load_issue;
  logic       write_now;
  logic       start;
  logic [4:0] block_beats;
  logic [3:0] block_top_beats;
  logic [3:0] block_left_beats;
  logic       needs_top;
  logic       load_begin;
  logic [4:0] load_end;
  logic [6:0] held_address;

  // Beats of the block in the write entry
  always_comb begin
    descriptor_t block;
    logic        has_template;
    block = entries[write_pointer_q];
    has_template = block.settings.pass_enable[2] && (block.top_available || block.left_available);
    block_top_beats = has_template && block.top_available ? (block.width_code == 2'd2 ? 4'd8 : 4'd4) : 4'd0;
    block_left_beats = has_template && block.left_available ? 4'd2 << block.height_code : 4'd0;
    block_beats = {1'b0, block_top_beats} + {1'b0, block_left_beats};
  end

  // Hold the pin reset one more cycle so that a single-cycle pulse on rst_n still
  // keeps nbr_ready low until the unit reset has arrived.
  always_ff @(posedge clk) begin
    port_reset_q <= port_reset;
  end

  assign start = !taking_q && entry_valid[write_pointer_q] && !taken_q[write_pointer_q];
  assign accept = nbr_valid && ready_q;

  // Pass-3 reads take the port first, then the buffer load, then the writes
  assign load_issue = loading_q && !read_enable;
  assign write_now = held_busy_q && !read_enable && !loading_q;

  // Frame the neighbor beats by count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 1'b0;
      full_q <= 2'b00;
      taken_q <= 2'b00;
      taking_q <= 1'b0;
      held_busy_q <= 1'b0;
    end else begin
      if (start) begin
        taken_q[write_pointer_q] <= 1'b1;
        if (block_beats == 5'd0) begin
          full_q[write_pointer_q] <= 1'b1;
          write_pointer_q <= !write_pointer_q;
        end else begin
          taking_q <= 1'b1;
        end
      end

      if (write_now) begin
        held_word_q <= held_word_q + 2'd1;
        if (held_word_q == 2'd3) begin
          held_busy_q <= 1'b0;
          if (held_last_q) begin
            full_q[held_bank_q] <= 1'b1;
          end
        end
      end

      if (accept) begin
        held_busy_q <= 1'b1;
        held_word_q <= 2'd0;
        if (beats_left_q == 5'd1) begin
          taking_q <= 1'b0;
          write_pointer_q <= !write_pointer_q;
        end
      end

      if (block_done) begin
        full_q[oldest_q] <= 1'b0;
        taken_q[oldest_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beats_left_q <= block_beats;
      number_q <= '0;
      top_beats_q <= block_top_beats;
      wide_q <= entries[write_pointer_q].width_code == 2'd2;
    end else if (accept) begin
      beats_left_q <= beats_left_q - 5'd1;
      number_q <= number_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_bank_q <= write_pointer_q;
      held_number_q <= number_q;
      held_top_beats_q <= top_beats_q;
      held_wide_q <= wide_q;
      held_last_q <= beats_left_q == 5'd1;
    end
  end

  dmvr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (reset || accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data_q <= nbr_data;
  end

  // Take a beat only when the held one is written by the end of the next cycle.
  // Pass-3 reads begin at least a cycle after pass3_active rises, so with it low
  // the port is free for the last word.
  always_ff @(posedge clk) begin
    logic       taking_next;
    logic [4:0] beats_left_next;
    logic       busy_next;
    logic [1:0] word_next;
    logic       loading_next;
    taking_next = taking_q || (start && block_beats != 5'd0);
    beats_left_next = start ? block_beats : beats_left_q - 5'(accept);
    if (accept && beats_left_q == 5'd1) begin
      taking_next = 1'b0;
    end
    busy_next = accept || (held_busy_q && !(write_now && held_word_q == 2'd3));
    word_next = accept ? 2'd0 : held_word_q + 2'(write_now);
    loading_next = loading_q ? !(load_issue && load_index_q == load_end) : load_begin;
    ready_q <= !port_reset && !port_reset_q && !reset && taking_next && beats_left_next != 5'd0 && !pass3_active && !loading_next
            && (!busy_next || word_next == 2'd3);
  end

  // Macro address of the held word
  always_comb begin
    logic [3:0] left_number;
    left_number = held_number_q - held_top_beats_q;
    if (held_number_q >= held_top_beats_q) begin
      held_address = {held_bank_q, 1'b1, left_number[2:0], held_word_q};
    end else if (held_wide_q) begin
      held_address = {held_bank_q, 1'b0, held_number_q[2:1], held_number_q[0], held_word_q};
    end else begin
      held_address = {held_bank_q, 1'b0, held_number_q[1:0], 1'b0, held_word_q};
    end
  end

  // Load the top template of the oldest block into the buffer before its pass 3
  assign needs_top = entries[oldest_q].settings.pass_enable[2] && entries[oldest_q].top_available;

  assign load_begin = !loaded_q && !loading_q && entry_valid[oldest_q] && full_q[oldest_q] && needs_top;
  assign load_end = entries[oldest_q].width_code == 2'd2 ? 5'd31 : 5'd27;

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_q <= 1'b0;
      loaded_q <= 1'b0;
      loading_q <= 1'b0;
      load_valid_q <= '0;
    end else begin
      if (load_begin) begin
        loading_q <= 1'b1;
      end else if (load_issue && load_index_q == load_end) begin
        loading_q <= 1'b0;
      end

      if (!loaded_q && !loading_q && entry_valid[oldest_q] && full_q[oldest_q] && !needs_top) begin
        loaded_q <= 1'b1;
      end else if (load_valid_q[2] && load_pipe_q[2] == load_end) begin
        loaded_q <= 1'b1;
      end

      load_valid_q <= {load_valid_q[1:0], load_issue};

      if (block_done) begin
        oldest_q <= !oldest_q;
        loaded_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_begin) begin
      load_index_q <= '0;
    end else if (load_issue) begin
      if (entries[oldest_q].width_code != 2'd2 && load_index_q[1:0] == 2'd3) begin
        load_index_q <= load_index_q + 5'd5;
      end else begin
        load_index_q <= load_index_q + 5'd1;
      end
    end
    load_pipe_q[0] <= load_index_q;
    load_pipe_q[1] <= load_pipe_q[0];
    load_pipe_q[2] <= load_pipe_q[1];
  end

  // Register the port at the macro inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= read_enable || load_issue || write_now;
      write_q <= !read_enable && !load_issue && write_now;
    end
    if (read_enable) begin
      address_q <= {oldest_q, 1'b1, read_row};
    end else if (load_issue) begin
      address_q <= {oldest_q, 1'b0, load_index_q};
    end else begin
      address_q <= held_address;
    end
    write_data_q <= held_data_q[WORD_BITS * held_word_q +: WORD_BITS];
  end

  dmvr_template_ram u_ram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (write_data_q),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    read_q <= read_data;
  end

  // Fill the top template buffer one word at a time
  for (genvar w = 0; w < 32; w++) begin : g_top
    dmvr_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (load_valid_q[2] && load_pipe_q[2] == 5'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );

    word_t word_q;

    always_ff @(posedge word_clk[w]) begin
      word_q <= read_q;
    end

    assign top_q[w] = word_q;
  end

  // Present the template samples of each row to the cost engine
  dmvr_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (reset || (op_s.valid && op_s.template_mode)),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    if (op_s.part) begin
      lanes_q <= {120'b0, read_q};
    end else begin
      lanes_q <= {top_q[{op_s.template_row, op_s.template_column, 2'd3}], top_q[{op_s.template_row, op_s.template_column, 2'd2}],
                  top_q[{op_s.template_row, op_s.template_column, 2'd1}], top_q[{op_s.template_row, op_s.template_column, 2'd0}]};
    end
  end

  // A beat never replaces a held one before its last word is written
  property held_beat_written;
    @(posedge clk) disable iff (reset !== 1'b0)
      accept && held_busy_q |-> write_now && held_word_q == 2'd3;
  endproperty

  assert property (held_beat_written);

  // Pass-3 reads follow a cycle in which pass3_active was already high
  property reads_announced;
    @(posedge clk) disable iff (reset !== 1'b0)
      read_enable |-> $past(pass3_active);
  endproperty

  assert property (reads_announced);

  assign nbr_ready = ready_q;
  assign template_full = full_q;
  assign template_ready = full_q[oldest_q] && loaded_q;
  assign lanes = lanes_q;

endmodule
