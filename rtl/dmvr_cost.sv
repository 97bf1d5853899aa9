// Cost engine

module dmvr_cost
  import dmvr_pkg::*;
#(
  parameter int COLUMNS = 32
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  row_op_t                      op_s,
  input  logic [1:0][3:0]              mean_shift,
  input  logic [33:0][SAMPLE_BITS-1:0] lanes0,
  input  logic [33:0][SAMPLE_BITS-1:0] lanes1,
  input  logic [15:0][SAMPLE_BITS-1:0] template_lanes,
  output logic                         cost_valid,
  output logic [COST_BITS-1:0]         cost0,
  output logic [COST_BITS-1:0]         cost1,
  output row_op_t                      cost_op
);

  localparam int HALF = 16;
  localparam int HALVES = COLUMNS / HALF;
  localparam int MEAN_BITS = 11;
  localparam int ABS_BITS = SAMPLE_BITS + 1;
  localparam int DIFFERENCE_BITS = SAMPLE_BITS + 1;
  localparam int SUM_BITS = 20;
  localparam int PARTIAL_BITS = ABS_BITS + 3;
  localparam int GROUP_BITS = SAMPLE_BITS + 4;
  localparam int ROW_SUM_BITS = SAMPLE_BITS + 6;
  localparam int EDGE_BITS = SAMPLE_BITS + 1;

  // Half 1 starts at lane 17 of the aligned rows, whose halves are 17 lanes wide
  localparam int HALF_LANES_OFFSET = 17;

  // Segment accumulator of each direction (center, left, right, up, down) and the
  // direction whose L1 segment a bilateral candidate pairs with its L0 segment
  localparam int SEGMENT [5] = '{2, 1, 3, 0, 4};
  localparam int MIRROR [5] = '{0, 2, 1, 4, 3};

  // The sweeps are scheduled for one or two halves of 16 lanes
  property lane_count;
    @(posedge clk) COLUMNS == 16 || COLUMNS == 32;
  endproperty

  assert property (lane_count)
    else $error("COLUMNS = %0d is not built, only 16 and 32 lanes are", COLUMNS);

  typedef logic signed [MEAN_BITS-1:0] mean_t;
  typedef logic [SUM_BITS-1:0] sum_t;

  // Row operation down the stages
  row_op_t op_d_q;
  row_op_t op_m_q;
  row_op_t op_t1_q;
  row_op_t op_t2_q;
  row_op_t op_c_q;
  row_op_t cost_op_q;

  // Mean table: slot (L0 or bilateral, L1), template part, direction
  mean_t mean_q [2][2][5];
  mean_t lane_mean_q [2];

  // Lane halves
  logic [1:0]                       half_enable;
  logic [1:0]                       half_clk;
  logic [1:0][PARTIAL_BITS-1:0]     partial [2];
  logic [COST_BITS-1:0]             accumulator_q [2];

  // Segment sums of each reference and of the template
  logic [4:0][GROUP_BITS-1:0]       group_q [2];
  logic [2:0][EDGE_BITS-1:0]        edge_pair_q [2];
  logic [2:0][GROUP_BITS-1:0]       template_group_q;
  logic [2:0][ROW_SUM_BITS-1:0]     row_sum_q [2];
  logic [ROW_SUM_BITS-1:0]          template_row_sum_q;
  sum_t                             segment_q [2][5];
  sum_t                             template_sum_q;
  logic signed [SUM_BITS+1:0]       mean_difference_q [2][5];

  logic                             cost_valid_q;
  logic [COST_BITS-1:0]             cost0_q;
  logic [COST_BITS-1:0]             cost1_q;

  // Lanes a row of this width fills in each half
  function automatic logic [HALF-1:0] lane_mask(logic [1:0] width);
    logic [HALF-1:0] mask;
    for (int j = 0; j < HALF; j++) begin
      mask[j] = j < 4 || (j < 8 && width != WIDTH_4) || width[1];
    end
    return mask;
  endfunction

  // Carry the row operation along
  always_ff @(posedge clk) begin
    if (reset) begin
      op_d_q <= '0;
      op_m_q <= '0;
      op_t1_q <= '0;
      op_t2_q <= '0;
      op_c_q <= '0;
    end else begin
      op_d_q <= op_s;
      op_m_q <= op_d_q;
      op_t1_q <= op_m_q;
      op_t2_q <= op_t1_q;
      op_c_q <= op_t2_q;
    end
  end

  // Select the means of the row's candidates
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic [2:0] direction;
      logic       slot;
      direction = h == 0 ? op_d_q.direction0 : op_d_q.direction1;
      slot = op_d_q.template_mode && h == 1;

      // Give both lane groups of a 16-lane half the mean of its one candidate, except
      // on a left template row, which carries L0 in lanes 0-7 and L1 in lanes 8-15
      if (COLUMNS == 16) begin
        if (!(op_d_q.template_mode && op_d_q.part)) begin
          direction = op_d_q.half_active[1] ? op_d_q.direction1 : op_d_q.direction0;
          slot = op_d_q.template_mode && op_d_q.half_active[1];
        end
      end

      if (!op_d_q.mean || op_d_q.sum) begin
        lane_mean_q[h] <= '0;
      end else begin
        case (direction)
          DIRECTION_LEFT: lane_mean_q[h] <= mean_q[slot][op_d_q.part][1];
          DIRECTION_RIGHT: lane_mean_q[h] <= mean_q[slot][op_d_q.part][2];
          DIRECTION_UP: lane_mean_q[h] <= mean_q[slot][op_d_q.part][3];
          DIRECTION_DOWN: lane_mean_q[h] <= mean_q[slot][op_d_q.part][4];
          default: lane_mean_q[h] <= mean_q[slot][op_d_q.part][0];
        endcase
      end
    end
  end

  // Gate each lane half while it carries no candidate. At 16 lanes the single half
  // carries the candidates of both half_active bits.
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    assign half_enable[h] = reset
                         || (op_d_q.valid && !op_d_q.sum && (COLUMNS == 16 ? |op_d_q.half_active : op_d_q.half_active[h]))
                         || (op_m_q.valid && !op_m_q.sum && (COLUMNS == 16 ? |op_m_q.half_active : op_m_q.half_active[h]))
                         || (op_t1_q.valid && !op_t1_q.sum && (COLUMNS == 16 ? |op_t1_q.half_active : op_t1_q.half_active[h]));

    dmvr_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_enable[h]),
      .test_enable (scan_en),
      .gated_clk   (half_clk[h])
    );

    logic [HALF-1:0][DIFFERENCE_BITS-1:0] difference_q;
    logic [HALF-1:0]                      lane_used_q;
    logic [HALF-1:0][ABS_BITS-1:0]        absolute_q;
    logic [1:0][PARTIAL_BITS-1:0]         partial_q;

    // Take the lane differences; a lane past the row's width gives zero
    always_ff @(posedge half_clk[h]) begin
      logic [HALF-1:0] mask;
      mask = lane_mask(op_d_q.width);
      for (int j = 0; j < HALF; j++) begin
        logic [SAMPLE_BITS-1:0] first;
        logic [SAMPLE_BITS-1:0] second;
        if (op_d_q.template_mode) begin
          first = template_lanes[j];
          second = h == 0 ? lanes0[j] : lanes1[HALF_LANES_OFFSET + j];

          // Place the two walks of a 4-wide left row side by side at 16 lanes
          if (COLUMNS == 16) begin
            if (op_d_q.part) begin
              first = template_lanes[j % 8];
              second = j < 8 ? lanes0[j] : lanes1[j - 8];
            end else begin
              second = op_d_q.half_active[1] ? lanes1[j] : lanes0[j];
            end
          end
        end else begin
          first = h == 0 ? lanes0[j] : lanes0[HALF_LANES_OFFSET + j];
          second = h == 0 ? lanes1[j] : lanes1[HALF_LANES_OFFSET + j];
        end
        difference_q[j] <= {1'b0, first} - {1'b0, second};
        lane_used_q[j] <= mask[j];
        if (COLUMNS == 16) begin
          lane_used_q[j] <= op_d_q.template_mode && op_d_q.part ? mask[j % 8] : mask[j];
        end
      end
    end

    // Remove the mean and fold to the absolute value
    always_ff @(posedge half_clk[h]) begin
      for (int j = 0; j < HALF; j++) begin
        logic signed [ABS_BITS+1:0] positive;
        logic signed [ABS_BITS+1:0] negative;
        positive = (ABS_BITS + 2)'($signed(difference_q[j])) - (ABS_BITS + 2)'(lane_mean_q[COLUMNS == 16 ? j / 8 : h]);
        negative = (ABS_BITS + 2)'(lane_mean_q[COLUMNS == 16 ? j / 8 : h]) - (ABS_BITS + 2)'($signed(difference_q[j]));
        if (!lane_used_q[j]) begin
          absolute_q[j] <= '0;
        end else if (positive[ABS_BITS+1]) begin
          absolute_q[j] <= negative[ABS_BITS-1:0];
        end else begin
          absolute_q[j] <= positive[ABS_BITS-1:0];
        end
      end
    end

    // Add each group of eight lanes
    always_ff @(posedge half_clk[h]) begin
      for (int p = 0; p < 2; p++) begin
        logic [PARTIAL_BITS-1:0] total;
        total = '0;
        for (int j = 0; j < HALF / 2; j++) begin
          total = total + PARTIAL_BITS'(absolute_q[p * HALF / 2 + j]);
        end
        partial_q[p] <= total;
      end
    end

    assign partial[h] = partial_q;
  end

  // Accumulate the rows of a candidate. Each partial sum is masked on its own, because
  // a mask on their total would end that total in a carry chain of its own. At 16 lanes
  // accumulator h still belongs to half_active bit h, and a left template row splits
  // the half between them.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (op_t2_q.valid && !op_t2_q.sum) begin
        if (COLUMNS == 16) begin
          logic left;
          left = op_t2_q.template_mode && op_t2_q.part;
          accumulator_q[h] <= (op_t2_q.first ? '0 : accumulator_q[h])
                            + (op_t2_q.half_active[h] && (!left || h == 0) ? COST_BITS'(partial[0][0]) : '0)
                            + (op_t2_q.half_active[h] && (!left || h == 1) ? COST_BITS'(partial[0][1]) : '0);
        end else begin
          accumulator_q[h] <= (op_t2_q.first ? '0 : accumulator_q[h])
                            + (op_t2_q.half_active[h] ? COST_BITS'(partial[h][0]) : '0)
                            + (op_t2_q.half_active[h] ? COST_BITS'(partial[h][1]) : '0);
        end
      end
    end
  end

  // Register the candidate costs after the last row
  always_ff @(posedge clk) begin
    if (reset) begin
      cost_valid_q <= 1'b0;
      cost_op_q <= '0;
    end else begin
      cost_valid_q <= op_c_q.valid && !op_c_q.sum && op_c_q.last;
      cost_op_q <= op_c_q;
    end
  end

  always_ff @(posedge clk) begin
    if (op_c_q.valid && !op_c_q.sum && op_c_q.last) begin
      if (COLUMNS == 16) begin
        cost0_q <= accumulator_q[0];
        cost1_q <= accumulator_q[1];
      end else begin
        cost0_q <= op_c_q.merge ? accumulator_q[0] + accumulator_q[1] : accumulator_q[0];
        cost1_q <= accumulator_q[1];
      end
    end
  end

  // Begin the segment sums: groups of lanes and the sums of adjacent edge samples
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      logic [33:0][SAMPLE_BITS-1:0] lanes;
      logic [1:0] width;
      lanes = r == 0 ? lanes0 : lanes1;
      width = op_d_q.width;

      // Sum a 32-wide row at 16 lanes as two rows of 16
      if (COLUMNS == 16) begin
        width = op_d_q.width == WIDTH_32 ? WIDTH_16 : op_d_q.width;
      end

      group_q[r][0] <= GROUP_BITS'(lanes[2]) + GROUP_BITS'(lanes[3]);
      group_q[r][1] <= width == WIDTH_4 ? '0
                     : GROUP_BITS'(lanes[4]) + GROUP_BITS'(lanes[5]) + GROUP_BITS'(lanes[6]) + GROUP_BITS'(lanes[7]);
      begin
        logic [GROUP_BITS-1:0] middle;
        logic [GROUP_BITS-1:0] upper;
        logic [GROUP_BITS-1:0] top;
        middle = '0;
        upper = '0;
        top = '0;
        for (int j = 8; j < 16; j++) begin
          middle = middle + GROUP_BITS'(lanes[j]);
          upper = upper + GROUP_BITS'(lanes[j + 8]);
          top = top + GROUP_BITS'(lanes[j + 16]);
        end
        group_q[r][2] <= width[1] ? middle : '0;
        group_q[r][3] <= width == WIDTH_32 ? upper : '0;
        group_q[r][4] <= width == WIDTH_32 ? top : '0;
      end
      begin
        logic [SAMPLE_BITS-1:0] next;
        logic [SAMPLE_BITS-1:0] after;
        case (width)
          WIDTH_4: begin
            next = lanes[4];
            after = lanes[5];
          end
          WIDTH_8: begin
            next = lanes[8];
            after = lanes[9];
          end
          WIDTH_16: begin
            next = lanes[16];
            after = lanes[17];
          end
          default: begin
            next = lanes[32];
            after = lanes[33];
          end
        endcase
        edge_pair_q[r][0] <= EDGE_BITS'(lanes[0]) + EDGE_BITS'(lanes[1]);
        edge_pair_q[r][1] <= EDGE_BITS'(lanes[1]) + EDGE_BITS'(next);
        edge_pair_q[r][2] <= EDGE_BITS'(next) + EDGE_BITS'(after);
      end
    end
  end

  // Group the template lanes of a mean sweep row
  always_ff @(posedge clk) begin
    logic [15:0] mask;
    logic [2:0][GROUP_BITS-1:0] total;
    mask = lane_mask(op_d_q.width);
    total = '0;
    for (int j = 0; j < 16; j++) begin
      if (mask[j] && op_d_q.template_mode && op_d_q.middle) begin
        total[j < 4 ? 0 : (j < 8 ? 1 : 2)] = total[j < 4 ? 0 : (j < 8 ? 1 : 2)] + GROUP_BITS'(template_lanes[j]);
      end
    end
    template_group_q <= total;
  end

  // Finish the row sums at the three column offsets. Each is written as one sum of
  // its own terms, because a shared sum of the groups would end in its own carry chain.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 3; k++) begin
        row_sum_q[r][k] <= ROW_SUM_BITS'(edge_pair_q[r][k]) + ROW_SUM_BITS'(group_q[r][0]) + ROW_SUM_BITS'(group_q[r][1])
                         + ROW_SUM_BITS'(group_q[r][2]) + ROW_SUM_BITS'(group_q[r][3]) + ROW_SUM_BITS'(group_q[r][4]);
      end
    end
    template_row_sum_q <= ROW_SUM_BITS'(template_group_q[0]) + ROW_SUM_BITS'(template_group_q[1])
                        + ROW_SUM_BITS'(template_group_q[2]);
  end

  // Accumulate the segment sums over the row ranges of the five candidates:
  // one row up, the center row at offsets -1, 0 and +1, and one row down
  always_ff @(posedge clk) begin
    if (op_t1_q.valid && op_t1_q.sum) begin
      for (int r = 0; r < 2; r++) begin
        logic [4:0] take;
        sum_t       value [5];
        take = {op_t1_q.late, {3{op_t1_q.middle}}, op_t1_q.early};
        value[0] = SUM_BITS'(row_sum_q[r][1]);
        value[1] = SUM_BITS'(row_sum_q[r][0]);
        value[2] = SUM_BITS'(row_sum_q[r][1]);
        value[3] = SUM_BITS'(row_sum_q[r][2]);
        value[4] = SUM_BITS'(row_sum_q[r][1]);
        for (int k = 0; k < 5; k++) begin
          segment_q[r][k] <= (op_t1_q.first ? '0 : segment_q[r][k]) + (take[k] ? value[k] : '0);
        end
      end
      template_sum_q <= (op_t1_q.first ? '0 : template_sum_q) + SUM_BITS'(template_row_sum_q);
    end
  end

  // Form the rounded sum differences of each candidate after the last row of a part
  always_ff @(posedge clk) begin
    if (op_t2_q.valid && op_t2_q.sum && op_t2_q.last) begin
      logic [SUM_BITS+1:0] rounding;
      rounding = (SUM_BITS + 2)'(1) << mean_shift[op_t2_q.part];
      rounding = rounding >> 1;
      for (int k = 0; k < 5; k++) begin
        if (op_t2_q.template_mode) begin
          mean_difference_q[0][k] <= $signed({2'b00, template_sum_q}) - $signed({2'b00, segment_q[0][SEGMENT[k]]})
                              + $signed(rounding);
          mean_difference_q[1][k] <= $signed({2'b00, template_sum_q}) - $signed({2'b00, segment_q[1][SEGMENT[k]]})
                              + $signed(rounding);
        end else begin
          mean_difference_q[0][k] <= $signed({2'b00, segment_q[0][SEGMENT[k]]})
                              - $signed({2'b00, segment_q[1][SEGMENT[MIRROR[k]]]}) + $signed(rounding);
          mean_difference_q[1][k] <= '0;
        end
      end
    end
  end

  // Shift the differences into the mean table
  always_ff @(posedge clk) begin
    if (op_c_q.valid && op_c_q.sum && op_c_q.last) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 5; k++) begin
          logic signed [SUM_BITS+1:0] shifted;
          shifted = mean_difference_q[s][k] >>> mean_shift[op_c_q.part];
          mean_q[s][op_c_q.part][k] <= shifted[MEAN_BITS-1:0];
        end
      end
    end
  end

  assign cost_valid = cost_valid_q;
  assign cost0 = cost0_q;
  assign cost1 = cost1_q;
  assign cost_op = cost_op_q;

endmodule
