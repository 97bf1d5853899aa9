// Window loader

module dmvr_loader
  import dmvr_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              port_reset,
  input  logic              scan_en,
  input  logic              ref_valid,
  output logic              ref_ready,
  input  logic [159:0]      ref_data,
  input  descriptor_t [1:0] entries,
  input  logic [1:0]        entry_valid,
  input  logic              block_done,
  output logic [1:0]        window_full,
  output logic              write_enable,
  output logic              write_bank,
  output logic              write_ref,
  output logic [5:0]        write_row,
  output logic [479:0]      write_data
);

  localparam int LANES = 16;
  localparam int GROUPS = 3;
  localparam int FILTERED_BITS = SAMPLE_BITS + 4;

  typedef logic [LANES-1:0][SAMPLE_BITS-1:0] beat_t;
  typedef logic [LANES-1:0][FILTERED_BITS-1:0] filtered_t;

  // Framing and handshake, on the free clock
  logic       port_reset_q;
  logic       ready_q;
  logic       loading_q;
  logic       load_bank_q;
  logic [1:0] beat_q;
  logic [5:0] row_q;
  logic       ref_q;
  logic       done_bank_q;
  logic [1:0] window_full_q;

  // Stage valid bits, on the free clock
  logic input_valid_q;
  logic flush_q;
  logic pair_valid_q;
  logic horizontal_valid_q;
  logic vertical_valid_q;
  logic write_enable_q;

  // Input beat
  beat_t      input_data_q;
  logic [1:0] input_beat_q;
  logic [5:0] input_row_q;
  logic       input_ref_q;
  logic       input_bank_q;
  logic       input_tail_q;

  // Previous beat
  beat_t      previous_data_q;
  logic [1:0] previous_beat_q;
  logic [5:0] previous_row_q;
  logic       previous_ref_q;
  logic       previous_bank_q;

  // Horizontal sample pairs
  logic [SAMPLE_BITS-1:0]        pair_base_q [LANES];
  logic signed [SAMPLE_BITS:0]   pair_step_q [LANES];
  logic [3:0]                    pair_fraction_q [LANES];
  logic [1:0]                    pair_group_q;
  logic [5:0]                    pair_row_q;
  logic                          pair_ref_q;
  logic                          pair_bank_q;

  // Horizontally filtered group
  filtered_t  horizontal_q;
  logic [3:0] horizontal_fraction_q;
  logic [1:0] horizontal_group_q;
  logic [1:0] horizontal_select_q [LANES];
  logic [5:0] horizontal_row_q;
  logic       horizontal_ref_q;
  logic       horizontal_bank_q;

  // Vertical sample pairs
  logic [FILTERED_BITS-1:0]        vertical_base_q [LANES];
  logic signed [FILTERED_BITS:0]   vertical_step_q [LANES];
  logic [3:0]                      vertical_fraction_q [LANES];
  logic [1:0]                      vertical_group_q;
  logic [5:0]                      vertical_row_q;
  logic                            vertical_ref_q;
  logic                            vertical_bank_q;
  logic                            vertical_row_end_q;
  logic                            vertical_block_end_q;

  // Row buffer and window row, whose groups are registers of g_row_group
  filtered_t [GROUPS-1:0] row_buffer_q;
  beat_t [GROUPS-1:0]     window_row;
  logic [5:0]             write_row_q;
  logic                   write_ref_q;
  logic                   write_bank_q;
  logic                   write_block_end_q;

  logic        datapath_clk;
  logic        datapath_enable;
  logic [GROUPS-1:0] row_group_clk;
  logic [1:0]  load_width;
  logic [1:0]  load_height;
  logic        accept;
  logic        row_end;
  logic        last_row;
  logic        block_end;
  logic        start_here;
  logic        start_other;
  logic        loading_next;
  beat_t       right_sample;
  filtered_t   horizontal_next;
  filtered_t   row_above;
  logic [3:0]  pair_fraction;
  beat_t       window_next;

  logic signed [FILTERED_BITS:0]   horizontal_sum [LANES];
  logic signed [FILTERED_BITS+4:0] vertical_sum [LANES];

  // Hold the pin reset one more cycle so that a single-cycle pulse on rst_n still
  // keeps ref_ready low until the unit reset has arrived.
  always_ff @(posedge clk) begin
    port_reset_q <= port_reset;
  end

  // Gate the datapath registers while nothing moves through them
  assign datapath_enable = reset || ready_q || input_valid_q || flush_q || pair_valid_q || horizontal_valid_q || vertical_valid_q;

  dmvr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Frame the reference beats of the block being loaded
  assign load_width = entries[load_bank_q].width_code;
  assign load_height = entries[load_bank_q].height_code;
  assign accept = ref_valid && ready_q;
  assign row_end = beat_q == load_width + 2'd1;
  assign last_row = row_q == last_row_index(load_height);
  assign block_end = row_end && last_row && ref_q;

  // Take the next block once its entry is valid and its bank is free
  assign start_here = entry_valid[load_bank_q] && !window_full_q[load_bank_q];
  assign start_other = entry_valid[!load_bank_q] && !window_full_q[!load_bank_q];

  always_comb begin
    loading_next = loading_q;
    if (!loading_q) begin
      loading_next = start_here;
    end else if (accept && block_end) begin
      loading_next = start_other;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loading_q <= 1'b0;
      load_bank_q <= 1'b0;
      beat_q <= '0;
      row_q <= '0;
      ref_q <= 1'b0;
    end else begin
      loading_q <= loading_next;
      if (accept) begin
        if (!row_end) begin
          beat_q <= beat_q + 2'd1;
        end else begin
          beat_q <= '0;
          if (!last_row) begin
            row_q <= row_q + 6'd1;
          end else begin
            row_q <= '0;
            ref_q <= !ref_q;
            if (ref_q) begin
              load_bank_q <= !load_bank_q;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= !port_reset && !port_reset_q && !reset && loading_next;
  end

  assign ref_ready = ready_q;

  // Register the beat with its place in the block
  always_ff @(posedge clk) begin
    input_valid_q <= !reset && accept;
  end

  always_ff @(posedge datapath_clk) begin
    input_data_q <= ref_data;
    input_beat_q <= beat_q;
    input_row_q <= row_q;
    input_ref_q <= ref_q;
    input_bank_q <= load_bank_q;
    input_tail_q <= row_end && load_width == 2'd0;
  end

  // Keep the previous beat, whose lanes pair with their right neighbors
  always_ff @(posedge datapath_clk) begin
    if (input_valid_q) begin
      previous_data_q <= input_data_q;
      previous_beat_q <= input_beat_q;
      previous_row_q <= input_row_q;
      previous_ref_q <= input_ref_q;
      previous_bank_q <= input_bank_q;
    end
  end

  // Filter the previous beat when the next beat of its row arrives. The second
  // group of an 8-wide block ends inside its own beat, so it is filtered in the
  // cycle after that beat without waiting for the next one.
  always_ff @(posedge clk) begin
    flush_q <= !reset && input_valid_q && input_tail_q;
    pair_valid_q <= !reset && ((input_valid_q && input_beat_q != 2'd0) || flush_q);
  end

  always_comb begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      right_sample[lane] = previous_data_q[lane + 1];
    end
    right_sample[LANES-1] = input_data_q[0];
  end

  // Give each lane its own copy of the fraction, so that no register drives the
  // multipliers of all sixteen lanes.
  assign pair_fraction = previous_ref_q ? entries[previous_bank_q].mv1_x[3:0] : entries[previous_bank_q].mv0_x[3:0];

  always_ff @(posedge datapath_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      pair_base_q[lane] <= previous_data_q[lane];
      pair_step_q[lane] <= $signed({1'b0, right_sample[lane]}) - $signed({1'b0, previous_data_q[lane]});
      pair_fraction_q[lane] <= pair_fraction;
    end
    pair_group_q <= previous_beat_q;
    pair_row_q <= previous_row_q;
    pair_ref_q <= previous_ref_q;
    pair_bank_q <= previous_bank_q;
  end

  // Filter horizontally as 16 I(x) + fx (I(x+1) - I(x))
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      horizontal_sum[lane] = $signed({1'b0, pair_base_q[lane], 4'b0000}) + $signed({1'b0, pair_fraction_q[lane]}) * pair_step_q[lane];
      horizontal_next[lane] = horizontal_sum[lane][FILTERED_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    horizontal_valid_q <= !reset && pair_valid_q;
  end

  always_ff @(posedge datapath_clk) begin
    horizontal_q <= horizontal_next;
    horizontal_fraction_q <= pair_ref_q ? entries[pair_bank_q].mv1_y[3:0] : entries[pair_bank_q].mv0_y[3:0];
    horizontal_group_q <= pair_group_q;
    for (int lane = 0; lane < LANES; lane++) begin
      horizontal_select_q[lane] <= pair_group_q;
    end
    horizontal_row_q <= pair_row_q;
    horizontal_ref_q <= pair_ref_q;
    horizontal_bank_q <= pair_bank_q;
  end

  // Pair each group with the same group of the row above, by a copy of the group for each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_above[lane] = horizontal_select_q[lane][1] ? row_buffer_q[2][lane] : row_buffer_q[horizontal_select_q[lane][0]][lane];
    end
  end

  always_ff @(posedge clk) begin
    vertical_valid_q <= !reset && horizontal_valid_q && horizontal_row_q != 6'd0;
  end

  always_ff @(posedge datapath_clk) begin
    if (horizontal_valid_q) begin
      row_buffer_q[horizontal_group_q] <= horizontal_q;
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      vertical_base_q[lane] <= row_above[lane];
      vertical_step_q[lane] <= $signed({1'b0, horizontal_q[lane]}) - $signed({1'b0, row_above[lane]});
      vertical_fraction_q[lane] <= horizontal_fraction_q;
    end
    vertical_group_q <= horizontal_group_q;
    vertical_row_q <= horizontal_row_q - 6'd1;
    vertical_ref_q <= horizontal_ref_q;
    vertical_bank_q <= horizontal_bank_q;
    vertical_row_end_q <= horizontal_group_q == (entries[horizontal_bank_q].width_code == 2'd2 ? 2'd2 : 2'd1);
    vertical_block_end_q <= horizontal_ref_q && horizontal_row_q == last_row_index(entries[horizontal_bank_q].height_code);
  end

  // Filter vertically as (16 h(y) + fy (h(y+1) - h(y)) + 128) >> 8
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      vertical_sum[lane] = $signed({1'b0, vertical_base_q[lane], 4'b0000}) + $signed({1'b0, vertical_fraction_q[lane]}) * vertical_step_q[lane]
                         + $signed(19'd128);
      window_next[lane] = vertical_sum[lane][FILTERED_BITS+3:8];
    end
  end

  // Assemble the window row on a clock for each group, which runs only when that group
  // arrives, so that no select follows the vertical filter
  for (genvar g = 0; g < GROUPS; g++) begin : g_row_group
    dmvr_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (vertical_valid_q && vertical_group_q == 2'(g))),
      .test_enable (scan_en),
      .gated_clk   (row_group_clk[g])
    );

    beat_t window_row_q;

    always_ff @(posedge row_group_clk[g]) begin
      window_row_q <= window_next;
    end

    assign window_row[g] = window_row_q;
  end

  // Write the row once its last group is in
  always_ff @(posedge datapath_clk) begin
    write_row_q <= vertical_row_q;
    write_ref_q <= vertical_ref_q;
    write_bank_q <= vertical_bank_q;
    write_block_end_q <= vertical_block_end_q;
  end

  always_ff @(posedge clk) begin
    write_enable_q <= !reset && vertical_valid_q && vertical_row_end_q;
  end

  assign write_enable = write_enable_q;
  assign write_bank = write_bank_q;
  assign write_ref = write_ref_q;
  assign write_row = write_row_q;
  assign write_data = window_row;

  // Mark the bank full after the last row and free it when its block is done
  always_ff @(posedge clk) begin
    if (reset) begin
      window_full_q <= 2'b00;
      done_bank_q <= 1'b0;
    end else begin
      if (write_enable_q && write_block_end_q) begin
        window_full_q[write_bank_q] <= 1'b1;
      end
      if (block_done) begin
        window_full_q[done_bank_q] <= 1'b0;
        done_bank_q <= !done_bank_q;
      end
    end
  end

  assign window_full = window_full_q;

  // Index of the last reference row, H + 16
  function automatic logic [5:0] last_row_index(input logic [1:0] height_code);
    case (height_code)
      2'd0: last_row_index = 6'd24;
      2'd1: last_row_index = 6'd32;
      default: last_row_index = 6'd48;
    endcase
  endfunction

endmodule
