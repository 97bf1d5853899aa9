// Search controller

module dmvr_search
  import dmvr_pkg::*;
#(
  parameter int COLUMNS = 32
) (
  input  logic                 clk,
  input  logic                 reset,
  input  descriptor_t [1:0]    entries,
  input  logic [1:0]           entry_valid,
  input  logic [1:0]           window_full,
  input  logic                 template_ready,
  output logic                 block_done,
  output logic                 read_enable,
  output logic                 read_bank,
  output logic [5:0]           read_row0,
  output logic [5:0]           read_row1,
  output logic                 template_read_enable,
  output logic [4:0]           template_read_row,
  output logic                 pass3_active,
  output row_op_t              op_s,
  output logic [1:0][3:0]      mean_shift,
  input  logic                 cost_valid,
  input  logic [COST_BITS-1:0] cost0,
  input  logic [COST_BITS-1:0] cost1,
  input  row_op_t              cost_op,
  output logic                 record_valid,
  input  logic                 record_ready,
  output descriptor_t          record_descriptor,
  output logic [1:0]           record_subblock,
  output logic                 record_last,
  output logic [2:0]           record_applied,
  output logic signed [7:0]    record_offset0_x,
  output logic signed [7:0]    record_offset0_y,
  output logic signed [7:0]    record_offset1_x,
  output logic signed [7:0]    record_offset1_y
);

  typedef logic signed [3:0] offset_t;
  typedef logic signed [4:0] fraction_t;
  typedef logic [COST_BITS-1:0] cost_t;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_PASS,
    STATE_TEMPLATE_WAIT,
    STATE_SUM,
    STATE_GAP,
    STATE_SAD,
    STATE_WAIT,
    STATE_FIT_START,
    STATE_FIT_WAIT,
    STATE_RECORD
  } state_t;

  // Block
  state_t      state_q;
  logic        bank_q;
  descriptor_t block_q;
  logic [1:0]  pass_q;
  logic [1:0]  subblock_q;
  logic        pass3_active_q;

  // Region of the walk
  logic        template_mode_q;
  logic        merge_q;
  logic        mean_q;
  logic [1:0]  width_q;
  logic [5:0]  rows_q;
  logic        has_top_q;
  logic        has_left_q;
  logic [5:0]  row_base_q;
  logic [5:0]  column_base_q;
  logic [4:0]  template_base_q;
  logic        template_column_q;
  logic [2:0]  cap_q;
  logic [1:0][3:0] mean_shift_q;

  // Walks: the bilateral walk or L0 is walk 0, L1 is walk 1
  logic [1:0]  active_q;
  logic [1:0]  final_round_q;
  logic [1:0]  rotate_q;
  offset_t     center_x_q [2];
  offset_t     center_y_q [2];
  logic [2:0]  moves_q [2];
  logic [2:0]  move_direction_q [2];
  cost_t       cost_q [2][5];
  logic [4:0]  cost_known_q [2];
  cost_t       best_cost_q [2];
  logic [2:0]  best_direction_q [2];
  logic [1:0]  best_known_q;
  logic [4:0]  remaining_q [2];

  // Sweep issue
  logic        issue_q;
  logic        issue_sum_q;
  logic [5:0]  counter_q;
  logic        part_q;
  logic        sweep_open_q;
  logic [2:0]  sweep_direction_q [2];
  logic [1:0]  sweep_active_q;
  logic        sweep_round_last_q;
  logic [2:0]  gap_q;

  // Rows that take two cycles at 16 lanes
  logic        split;
  logic        column_q;
  logic        row_done;

  // Row operation in stages A, R and S
  row_op_t     op;
  row_op_t     op_a_q;
  row_op_t     op_r_q;
  row_op_t     op_s_q;

  // Fit
  logic        fit_walk_q;
  logic        fit_start;
  logic        fit_x_done;
  logic        fit_y_done;
  logic        fit_done;
  fraction_t   fit_x_fraction;
  fraction_t   fit_y_fraction;
  fraction_t   fraction_x_q;
  fraction_t   fraction_y_q;

  // Results per subblock
  offset_t     bilateral_x_q [4];
  offset_t     bilateral_y_q [4];
  fraction_t   bilateral_fx_q [4];
  fraction_t   bilateral_fy_q [4];
  offset_t     template_x_q [2][4];
  offset_t     template_y_q [2][4];
  fraction_t   template_fx_q [2][4];
  fraction_t   template_fy_q [2][4];
  logic [3:0]  template_done_q;

  logic        record_valid_q;

  // Block geometry
  logic        wide;
  logic        tall;
  logic [1:0]  last_subblock;
  logic        has_template;
  logic        subblock_x;
  logic        subblock_y;
  logic        subblock_top;
  logic        subblock_left;
  logic        last_pass_two;

  assign wide = block_q.width_code == 2'd2;
  assign tall = block_q.height_code == 2'd2;
  assign last_subblock = {wide && tall, wide || tall};
  assign has_template = block_q.settings.pass_enable[2] && (block_q.top_available || block_q.left_available);
  assign subblock_x = wide && subblock_q[0];
  assign subblock_y = wide ? subblock_q[1] : subblock_q[0];
  assign subblock_top = !subblock_y && block_q.top_available;
  assign subblock_left = !subblock_x && block_q.left_available;
  assign last_pass_two = !has_template && block_q.settings.pass_enable[1];

  // Direction helpers
  function automatic logic signed [2:0] step_x(logic [2:0] direction);
    return direction == DIRECTION_LEFT ? -3'sd1 : (direction == DIRECTION_RIGHT ? 3'sd1 : 3'sd0);
  endfunction

  function automatic logic signed [2:0] step_y(logic [2:0] direction);
    return direction == DIRECTION_UP ? -3'sd1 : (direction == DIRECTION_DOWN ? 3'sd1 : 3'sd0);
  endfunction

  // Step a row or column by -1, 0 or +1, the other way on a mirrored L1 row. Both
  // neighbors are formed before the step is known.
  function automatic logic [5:0] stepped(logic [5:0] position, logic signed [2:0] step, logic mirror);
    logic [5:0] lower;
    logic [5:0] upper;
    lower = position - 6'd1;
    upper = position + 6'd1;
    if (step == 3'sd0) begin
      return position;
    end
    return (step < 3'sd0) != mirror ? lower : upper;
  endfunction

  function automatic logic [2:0] opposite(logic [2:0] direction);
    case (direction)
      DIRECTION_LEFT: return DIRECTION_RIGHT;
      DIRECTION_RIGHT: return DIRECTION_LEFT;
      DIRECTION_UP: return DIRECTION_DOWN;
      default: return DIRECTION_UP;
    endcase
  endfunction

  function automatic logic [2:0] first_set(logic [4:0] mask);
    for (int k = 0; k < 5; k++) begin
      if (mask[k]) begin
        return 3'(k);
      end
    end
    return 3'd0;
  endfunction

  // Neighbors of a center that lie within the search range
  function automatic logic [4:0] in_range(offset_t x, offset_t y);
    return {y < 4'sd6, y > -4'sd6, x < 4'sd6, x > -4'sd6, 1'b1};
  endfunction

  // A beats B on a lower cost, or on an equal cost earlier in the tie order
  function automatic logic beats(logic a_known, cost_t a_cost, logic [2:0] a_direction,
                                 logic b_known, cost_t b_cost, logic [2:0] b_direction);
    return a_known && (!b_known || a_cost < b_cost || (a_cost == b_cost && a_direction < b_direction));
  endfunction

  // Pick the candidates of the next sweep
  logic [2:0] pick_direction [2];
  logic [1:0] pick_active;
  logic [4:0] pick_remaining [2];

  always_comb begin
    logic [4:0] horizontal;
    horizontal = remaining_q[0] & 5'b00111;
    pick_direction[0] = first_set(remaining_q[0]);
    pick_direction[1] = first_set(remaining_q[1]);
    pick_active = {|remaining_q[1], |remaining_q[0]};
    if (!template_mode_q && merge_q) begin
      pick_direction[1] = pick_direction[0];
      pick_active = 2'b11;
    end else if (!template_mode_q) begin
      if (horizontal != 5'b0) begin
        pick_direction[0] = first_set(horizontal);
        horizontal = horizontal & ~(5'b00001 << pick_direction[0]);
        pick_direction[1] = first_set(horizontal);
        pick_active = {horizontal != 5'b0, 1'b1};
      end else begin
        pick_active = 2'b01;
      end
    end

    // Take one bilateral candidate a sweep at 16 lanes. Pass 3 pairs the walks only
    // where a left part follows, and otherwise takes the L0 walk's candidates first.
    if (COLUMNS == 16) begin
      if (!template_mode_q) begin
        pick_direction[0] = first_set(remaining_q[0]);
        pick_active = 2'b01;
      end else if (!has_left_q) begin
        pick_active = remaining_q[0] == 5'b0 ? {|remaining_q[1], 1'b0} : 2'b01;
      end
    end

    pick_remaining[0] = remaining_q[0] & ~({4'b0000, pick_active[0]} << pick_direction[0]);
    pick_remaining[1] = remaining_q[1];
    if (template_mode_q) begin
      pick_remaining[1] = remaining_q[1] & ~({4'b0000, pick_active[1]} << pick_direction[1]);
    end else begin
      pick_remaining[0] = pick_remaining[0] & ~({4'b0000, pick_active[1]} << pick_direction[1]);
    end
  end

  // Form the row to issue
  logic [5:0]  part_rows;
  logic        part_last_row;
  logic        first_part;
  logic        last_part;
  logic [2:0]  direction [2];
  logic [1:0]  halves;
  logic        round_last;
  logic [5:0]  row [2];

  assign first_part = template_mode_q && !has_top_q;
  assign last_part = template_mode_q && has_left_q;

  always_comb begin
    if (template_mode_q && !part_q) begin
      part_rows = issue_sum_q ? 6'd6 : 6'd4;
    end else begin
      part_rows = issue_sum_q ? rows_q + 6'd2 : rows_q;
    end
  end

  assign part_last_row = COLUMNS == 16 ? counter_q == part_rows - 6'd1 && row_done : counter_q == part_rows - 6'd1;

  always_comb begin
    if (sweep_open_q) begin
      direction[0] = pick_direction[0];
      direction[1] = pick_direction[1];
      halves = pick_active;
      round_last = pick_remaining[0] == 5'b0 && pick_remaining[1] == 5'b0;
    end else begin
      direction[0] = sweep_direction_q[0];
      direction[1] = sweep_direction_q[1];
      halves = sweep_active_q;
      round_last = sweep_round_last_q;
    end
  end

  always_comb begin
    logic [5:0] row_base;
    logic [5:0] column_base;
    logic       walk;
    logic       mirror;
    logic signed [7:0] center_x;
    logic signed [7:0] center_y;
    logic [5:0] row_center;
    logic [5:0] column_sum;
    logic [5:0] column_center;
    logic [2:0] row_direction;
    logic [2:0] column_direction;
    walk = 1'b0;
    mirror = 1'b0;
    center_x = '0;
    center_y = '0;
    row_center = '0;
    column_sum = '0;
    column_center = '0;
    row_direction = '0;
    column_direction = '0;
    row_base = template_mode_q && !part_q ? 6'd6 : row_base_q;
    column_base = template_mode_q && part_q ? 6'd6 : column_base_q;

    op = '0;
    op.valid = issue_q;
    op.sum = issue_sum_q;
    op.template_mode = template_mode_q;
    op.mean = mean_q;
    op.part = part_q;
    op.merge = merge_q;
    op.width = template_mode_q && part_q ? WIDTH_4 : width_q;
    op.template_column = template_column_q;
    op.template_row = issue_sum_q ? 2'(counter_q - 6'd1) : counter_q[1:0];
    if (issue_sum_q) begin
      op.first = counter_q == 6'd0;
      op.last = part_last_row;
      op.early = counter_q < part_rows - 6'd2;
      op.middle = counter_q != 6'd0 && counter_q < part_rows - 6'd1;
      op.late = counter_q >= 6'd2;
      op.half_active = 2'b11;
    end else begin
      op.first = counter_q == 6'd0 && part_q == first_part;
      op.last = part_last_row && part_q == last_part;
      op.round_last = round_last && part_last_row && part_q == last_part;
      op.half_active = halves;
      op.direction0 = direction[0];
      op.direction1 = direction[1];
    end

    // Mark the two cycles of a split row
    if (COLUMNS == 16) begin
      op.first = op.first && !column_q;
      if (split && template_mode_q) begin
        op.half_active = column_q ? 2'b10 : 2'b01;
      end
    end

    // Rows and column offsets of each reference; a bilateral L1 row mirrors the candidate.
    // The center's row and column come from registers alone, and the candidate's step
    // only selects among them and their neighbors, because the step waits for the pick.
    for (int r = 0; r < 2; r++) begin
      walk = template_mode_q && r == 1;
      mirror = !template_mode_q && r == 1;
      center_x = 8'(center_x_q[walk]);
      center_y = 8'(center_y_q[walk]);
      row_center = row_base + 6'(mirror ? -center_y : center_y) + counter_q;
      column_sum = column_base + 6'(mirror ? -center_x : center_x);
      if (COLUMNS == 16) begin
        column_sum = column_sum + {1'b0, column_q && merge_q, 4'b0000};
      end
      column_center = column_sum + 6'd1;
      if (issue_sum_q) begin
        row[r] = row_center - 6'd1;
        op.shift[2 * r] = column_sum;
        op.shift[2 * r + 1] = column_sum + 6'd17;
      end else begin
        row_direction = template_mode_q ? direction[r] : direction[0];
        row[r] = stepped(row_center, step_y(row_direction), mirror);
        for (int h = 0; h < 2; h++) begin
          column_direction = template_mode_q ? direction[r] : direction[h];
          op.shift[2 * r + h] = stepped(column_center, step_x(column_direction), mirror);
        end
        if (merge_q) begin
          column_direction = template_mode_q ? direction[r] : direction[0];
          op.shift[2 * r + 1] = stepped(column_center + 6'd16, step_x(column_direction), mirror);
        end
      end
    end
  end

  assign read_enable = issue_q;
  assign read_bank = bank_q;
  assign read_row0 = row[0];
  assign read_row1 = row[1];
  assign template_read_enable = issue_q && template_mode_q && part_q && (!issue_sum_q || op.middle);
  assign template_read_row = template_base_q + (issue_sum_q ? 5'(counter_q - 6'd1) : counter_q[4:0]);

  // Carry the row to the macro outputs and the shifters
  always_ff @(posedge clk) begin
    if (reset) begin
      op_a_q <= '0;
      op_r_q <= '0;
      op_s_q <= '0;
    end else begin
      op_a_q <= op;
      op_r_q <= op_a_q;
      op_s_q <= op_r_q;
    end
  end

  assign op_s = op_s_q;
  assign mean_shift = mean_shift_q;

  // Costs arriving for each walk
  logic [1:0] arrive_a;
  logic [1:0] arrive_b;
  logic [2:0] arrive_a_direction [2];
  logic [2:0] arrive_b_direction [2];
  cost_t      arrive_a_cost [2];
  cost_t      arrive_b_cost [2];
  logic       round_end;

  assign round_end = cost_valid && cost_op.round_last;

  always_comb begin
    arrive_a[0] = cost_valid && cost_op.half_active[0];
    arrive_a_direction[0] = cost_op.direction0;
    arrive_a_cost[0] = cost0;
    arrive_b[0] = cost_valid && !cost_op.template_mode && !cost_op.merge && cost_op.half_active[1];
    arrive_b_direction[0] = cost_op.direction1;
    arrive_b_cost[0] = cost1;
    arrive_a[1] = cost_valid && cost_op.template_mode && cost_op.half_active[1];
    arrive_a_direction[1] = cost_op.direction1;
    arrive_a_cost[1] = cost1;
    arrive_b[1] = 1'b0;
    arrive_b_direction[1] = cost_op.direction1;
    arrive_b_cost[1] = cost1;
  end

  // Compare the arriving neighbors with the best so far and the center
  logic [1:0] winner_known;
  logic [2:0] winner_direction [2];
  cost_t      winner_cost [2];
  logic [1:0] move;
  logic [1:0] continues;
  offset_t    next_x [2];
  offset_t    next_y [2];
  logic [4:0] next_remaining [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic a_neighbor;
      logic b_neighbor;
      logic a_over_b;
      logic a_over_best;
      logic b_over_best;
      logic a_below_center;
      logic b_below_center;
      logic best_below_center;
      a_neighbor = arrive_a[w] && arrive_a_direction[w] != DIRECTION_CENTER;
      b_neighbor = arrive_b[w] && arrive_b_direction[w] != DIRECTION_CENTER;
      a_over_b = beats(a_neighbor, arrive_a_cost[w], arrive_a_direction[w],
                       b_neighbor, arrive_b_cost[w], arrive_b_direction[w]);
      a_over_best = beats(a_neighbor, arrive_a_cost[w], arrive_a_direction[w],
                          best_known_q[w], best_cost_q[w], best_direction_q[w]);
      b_over_best = beats(b_neighbor, arrive_b_cost[w], arrive_b_direction[w],
                          best_known_q[w], best_cost_q[w], best_direction_q[w]);
      a_below_center = arrive_a_cost[w] < cost_q[w][DIRECTION_CENTER];
      b_below_center = arrive_b_cost[w] < cost_q[w][DIRECTION_CENTER];
      best_below_center = best_cost_q[w] < cost_q[w][DIRECTION_CENTER];
      if (a_over_b && a_over_best) begin
        winner_known[w] = 1'b1;
        winner_direction[w] = arrive_a_direction[w];
        winner_cost[w] = arrive_a_cost[w];
        move[w] = a_below_center;
      end else if (b_neighbor && !a_over_b && b_over_best) begin
        winner_known[w] = 1'b1;
        winner_direction[w] = arrive_b_direction[w];
        winner_cost[w] = arrive_b_cost[w];
        move[w] = b_below_center;
      end else begin
        winner_known[w] = best_known_q[w];
        winner_direction[w] = best_direction_q[w];
        winner_cost[w] = best_cost_q[w];
        move[w] = best_known_q[w] && best_below_center;
      end
      continues[w] = active_q[w] && !final_round_q[w] && move[w];
    end
  end

  // Prepare the center and the missing neighbors of each possible move ahead of the compare
  offset_t    moved_x [2][8];
  offset_t    moved_y [2][8];
  logic [4:0] moved_remaining [2][8];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int d = 0; d < 8; d++) begin
        moved_x[w][d] = center_x_q[w] + offset_t'(step_x(3'(d)));
        moved_y[w][d] = center_y_q[w] + offset_t'(step_y(3'(d)));
        moved_remaining[w][d] = in_range(moved_x[w][d], moved_y[w][d]) & ~5'b00001 & ~(5'b00001 << opposite(3'(d)));
      end
      next_x[w] = moved_x[w][winner_direction[w]];
      next_y[w] = moved_y[w][winner_direction[w]];
      next_remaining[w] = moved_remaining[w][winner_direction[w]];
    end
  end

  // Error-surface fit of the walk's final center, one instance per axis
  dmvr_error_surface u_fit_x (
    .clk           (clk),
    .reset         (reset),
    .start         (fit_start),
    .fit_enable    (cost_known_q[fit_walk_q][DIRECTION_LEFT] && cost_known_q[fit_walk_q][DIRECTION_RIGHT]),
    .cost_center   (cost_q[fit_walk_q][DIRECTION_CENTER]),
    .cost_negative (cost_q[fit_walk_q][DIRECTION_LEFT]),
    .cost_positive (cost_q[fit_walk_q][DIRECTION_RIGHT]),
    .done          (fit_x_done),
    .fraction      (fit_x_fraction)
  );

  dmvr_error_surface u_fit_y (
    .clk           (clk),
    .reset         (reset),
    .start         (fit_start),
    .fit_enable    (cost_known_q[fit_walk_q][DIRECTION_UP] && cost_known_q[fit_walk_q][DIRECTION_DOWN]),
    .cost_center   (cost_q[fit_walk_q][DIRECTION_CENTER]),
    .cost_negative (cost_q[fit_walk_q][DIRECTION_UP]),
    .cost_positive (cost_q[fit_walk_q][DIRECTION_DOWN]),
    .done          (fit_y_done),
    .fraction      (fit_y_fraction)
  );

  assign fit_start = state_q == STATE_FIT_START;
  assign fit_done = fit_x_done && fit_y_done;

  // Start of a walk: center, cap and region of the current pass and subblock
  logic       start_walk;
  offset_t    start_x;
  offset_t    start_y;

  assign start_x = bilateral_x_q[subblock_q];
  assign start_y = bilateral_y_q[subblock_q];

  always_comb begin
    start_walk = 1'b0;
    if (state_q == STATE_PASS) begin
      case (pass_q)
        2'd1: start_walk = block_q.settings.pass_enable[0];
        2'd2: start_walk = block_q.settings.pass_enable[1];
        default: start_walk = pass3_active_q && (subblock_top || subblock_left);
      endcase
    end
  end

  // Walk registers
  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      logic [2:0] v;
      v = move_direction_q[w];

      if (reset) begin
        active_q[w] <= 1'b0;
        rotate_q[w] <= 1'b0;
        best_known_q[w] <= 1'b0;
        cost_known_q[w] <= '0;
      end else if (start_walk) begin
        active_q[w] <= w == 0 || pass_q == 2'd3;
        rotate_q[w] <= 1'b0;
        best_known_q[w] <= 1'b0;
        cost_known_q[w] <= '0;
      end else begin
        // Take the arriving costs
        if (arrive_a[w]) begin
          cost_known_q[w][arrive_a_direction[w]] <= 1'b1;
        end
        if (arrive_b[w]) begin
          cost_known_q[w][arrive_b_direction[w]] <= 1'b1;
        end
        if (arrive_a[w] || arrive_b[w]) begin
          best_known_q[w] <= winner_known[w];
        end

        // Decide at the end of the round
        rotate_q[w] <= 1'b0;
        if (round_end && active_q[w]) begin
          active_q[w] <= continues[w];
          rotate_q[w] <= continues[w];
        end

        // Recenter the cost table on the new center, whose old center is its first known neighbor
        if (rotate_q[w]) begin
          cost_known_q[w] <= 5'b00001 | (5'b00001 << opposite(v));
          best_known_q[w] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (start_walk) begin
        center_x_q[w] <= w == 0 ? start_x : -start_x;
        center_y_q[w] <= w == 0 ? start_y : -start_y;
        moves_q[w] <= '0;
        final_round_q[w] <= cap_for_pass() == 3'd0;
      end else if (round_end && continues[w]) begin
        center_x_q[w] <= next_x[w];
        center_y_q[w] <= next_y[w];
        moves_q[w] <= moves_q[w] + 3'd1;
        final_round_q[w] <= moves_q[w] + 3'd1 == cap_q;
        move_direction_q[w] <= winner_direction[w];
      end
    end
  end

  // Costs and best neighbor; stale values of a new walk are never read, since
  // its known flags start clear
  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      logic [2:0] v;
      v = move_direction_q[w];
      if (arrive_a[w]) begin
        cost_q[w][arrive_a_direction[w]] <= arrive_a_cost[w];
      end
      if (arrive_b[w]) begin
        cost_q[w][arrive_b_direction[w]] <= arrive_b_cost[w];
      end
      if (arrive_a[w] || arrive_b[w]) begin
        best_cost_q[w] <= winner_cost[w];
        best_direction_q[w] <= winner_direction[w];
      end
      if (rotate_q[w]) begin
        cost_q[w][DIRECTION_CENTER] <= neighbor_cost(1'(w), v);
        cost_q[w][opposite(v)] <= cost_q[w][DIRECTION_CENTER];
        best_cost_q[w] <= cost_q[w][DIRECTION_CENTER];
        best_direction_q[w] <= opposite(v);
      end
    end
  end

  // Cost of a neighbor of a walk's center
  function automatic cost_t neighbor_cost(logic walk, logic [2:0] toward);
    case (toward)
      DIRECTION_LEFT: return cost_q[walk][DIRECTION_LEFT];
      DIRECTION_RIGHT: return cost_q[walk][DIRECTION_RIGHT];
      DIRECTION_UP: return cost_q[walk][DIRECTION_UP];
      default: return cost_q[walk][DIRECTION_DOWN];
    endcase
  endfunction

  // Mean removal of the pass about to start
  logic pass_mean;

  always_comb begin
    case (pass_q)
      2'd1: pass_mean = block_q.settings.mean_removed[0];
      2'd2: pass_mean = block_q.settings.mean_removed[1];
      default: pass_mean = block_q.settings.mean_removed[2];
    endcase
  end

  // Step cap of the pass about to start
  function automatic logic [2:0] cap_for_pass();
    case (pass_q)
      2'd1: return block_q.settings.cap1;
      2'd2: return {1'b0, block_q.settings.cap2};
      default: return {1'b0, block_q.settings.cap3};
    endcase
  endfunction

  // Candidates still to issue in the round
  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (start_walk) begin
        remaining_q[w] <= w == 0 || pass_q == 2'd3 ? in_range(w == 0 ? start_x : -start_x,
                                                                w == 0 ? start_y : -start_y) : 5'b0;
      end else if (round_end) begin
        remaining_q[w] <= continues[w] ? next_remaining[w] : 5'b0;
      end else if (state_q == STATE_SAD && sweep_open_q) begin
        remaining_q[w] <= pick_remaining[w];
      end
    end
  end

  // Region of the walk
  always_ff @(posedge clk) begin
    if (start_walk) begin
      logic [1:0] width_code;
      logic [1:0] height_code;
      width_code = block_q.width_code;
      height_code = block_q.height_code;
      if (pass_q != 2'd1) begin
        width_code = wide ? 2'd1 : width_code;
        height_code = tall ? 2'd1 : height_code;
      end
      template_mode_q <= pass_q == 2'd3;
      merge_q <= pass_q == 2'd1 && wide;
      mean_q <= pass_mean;
      width_q <= width_code + 2'd1;
      rows_q <= 6'd8 << height_code;
      has_top_q <= subblock_top;
      has_left_q <= subblock_left;
      row_base_q <= pass_q == 2'd1 ? 6'd10 : (subblock_y ? 6'd26 : 6'd10);
      column_base_q <= pass_q == 2'd1 ? 6'd10 : (subblock_x ? 6'd26 : 6'd10);
      template_base_q <= subblock_y ? 5'd16 : 5'd0;
      template_column_q <= subblock_x;
      cap_q <= cap_for_pass();
      if (pass_q == 2'd3) begin
        mean_shift_q[0] <= 4'd5 + {2'b0, width_code};
        mean_shift_q[1] <= 4'd5 + {2'b0, height_code};
      end else begin
        mean_shift_q[0] <= 4'd6 + {2'b0, width_code} + {2'b0, height_code};
        mean_shift_q[1] <= 4'd6 + {2'b0, width_code} + {2'b0, height_code};
      end
    end
  end

  // Sequence the sweeps of each round. The issue states are also decoded from the
  // next state into registers, because their decode fans out into the macro addresses.
  always_ff @(posedge clk) begin
    state_t next_state;
    next_state = state_q;
    if (reset) begin
      state_q <= STATE_IDLE;
      issue_q <= 1'b0;
      issue_sum_q <= 1'b0;
      bank_q <= 1'b0;
      pass3_active_q <= 1'b0;
      record_valid_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (entry_valid[bank_q] && window_full[bank_q]) begin
            block_q <= entries[bank_q];
            pass_q <= 2'd1;
            subblock_q <= 2'd0;
            next_state = STATE_PASS;
          end
        end

        STATE_PASS: begin
          if (start_walk) begin
            counter_q <= '0;
            part_q <= pass_q == 2'd3 && !subblock_top;
            sweep_open_q <= 1'b1;
            next_state = pass_mean ? STATE_SUM : STATE_SAD;
          end else begin
            case (pass_q)
              2'd1: pass_q <= 2'd2;
              2'd2: begin
                pass_q <= 2'd3;
                subblock_q <= 2'd0;
              end
              default: begin
                if (has_template && !pass3_active_q) begin
                  next_state = STATE_TEMPLATE_WAIT;
                end else begin
                  record_valid_q <= 1'b1;
                  next_state = STATE_RECORD;
                end
              end
            endcase
          end
        end

        // Hold template writes off one cycle before the first pass-3 read
        STATE_TEMPLATE_WAIT: begin
          if (template_ready) begin
            pass3_active_q <= 1'b1;
            next_state = STATE_PASS;
          end
        end

        STATE_SUM: begin
          counter_q <= counter_q + 6'd1;
          if (COLUMNS == 16) begin
            counter_q <= counter_q + 6'(row_done);
          end
          if (part_last_row) begin
            counter_q <= '0;
            if (template_mode_q && !part_q && has_left_q) begin
              part_q <= 1'b1;
            end else begin
              part_q <= first_part;
              gap_q <= 3'd3;
              next_state = STATE_GAP;
            end
          end
        end

        // Wait for the means to reach the mean table
        STATE_GAP: begin
          gap_q <= gap_q - 3'd1;
          if (gap_q == 3'd0) begin
            next_state = STATE_SAD;
          end
        end

        STATE_SAD: begin
          counter_q <= counter_q + 6'd1;
          if (COLUMNS == 16) begin
            counter_q <= counter_q + 6'(row_done);
          end
          if (sweep_open_q) begin
            sweep_direction_q[0] <= pick_direction[0];
            sweep_direction_q[1] <= pick_direction[1];
            sweep_active_q <= pick_active;
            sweep_round_last_q <= round_last;
            sweep_open_q <= 1'b0;
          end
          if (part_last_row) begin
            counter_q <= '0;
            if (template_mode_q && !part_q && has_left_q) begin
              part_q <= 1'b1;
            end else begin
              part_q <= first_part;
              sweep_open_q <= 1'b1;
              if (round_last) begin
                next_state = STATE_WAIT;
              end
            end
          end
        end

        STATE_WAIT: begin
          if (round_end) begin
            if (continues != 2'b00) begin
              next_state = mean_q ? STATE_SUM : STATE_SAD;
            end else begin
              fit_walk_q <= 1'b0;
              next_state = STATE_FIT_START;
            end
          end
        end

        STATE_FIT_START: begin
          next_state = STATE_FIT_WAIT;
        end

        STATE_FIT_WAIT: begin
          if (fit_done) begin
            if (template_mode_q && !fit_walk_q) begin
              fit_walk_q <= 1'b1;
              next_state = STATE_FIT_START;
            end else begin
              case (pass_q)
                2'd1: begin
                  pass_q <= 2'd2;
                  next_state = STATE_PASS;
                end
                2'd2: begin
                  if (last_pass_two) begin
                    record_valid_q <= 1'b1;
                    next_state = STATE_RECORD;
                  end else if (subblock_q == last_subblock) begin
                    pass_q <= 2'd3;
                    subblock_q <= 2'd0;
                    next_state = STATE_PASS;
                  end else begin
                    subblock_q <= subblock_q + 2'd1;
                    next_state = STATE_PASS;
                  end
                end
                default: begin
                  record_valid_q <= 1'b1;
                  next_state = STATE_RECORD;
                end
              endcase
            end
          end
        end

        // Hand over the record of the subblock, or of every subblock when the block ends without pass 2 or 3
        STATE_RECORD: begin
          if (record_ready) begin
            if (subblock_q == last_subblock) begin
              record_valid_q <= 1'b0;
              pass3_active_q <= 1'b0;
              bank_q <= !bank_q;
              next_state = STATE_IDLE;
            end else begin
              subblock_q <= subblock_q + 2'd1;
              if (pass_q == 2'd3 && has_template || pass_q == 2'd2) begin
                record_valid_q <= 1'b0;
                next_state = STATE_PASS;
              end
            end
          end
        end

        default: begin
          next_state = STATE_IDLE;
        end
      endcase
      state_q <= next_state;
      issue_q <= next_state == STATE_SUM || next_state == STATE_SAD;
      issue_sum_q <= next_state == STATE_SUM;
    end
  end

  // Split a row at 16 lanes where it needs 32. A row of a 32-wide walk takes columns
  // 0-15 and then 16-31, or as a mean sweep row the 18-column sums at offsets 0 and 16.
  // A top template row of a sweep that pairs the walks takes L0 and then L1.
  if (COLUMNS == 16) begin : g_split
    assign split = merge_q || (template_mode_q && !issue_sum_q && !part_q && halves == 2'b11);
    assign row_done = !split || column_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        column_q <= 1'b0;
      end else if (issue_q && split) begin
        column_q <= !column_q;
      end
    end
  end

  // Keep the L0 fractions until the L1 walk is fitted
  always_ff @(posedge clk) begin
    if (state_q == STATE_FIT_WAIT && fit_done && !fit_walk_q) begin
      fraction_x_q <= fit_x_fraction;
      fraction_y_q <= fit_y_fraction;
    end
  end

  // Store the result of each walk
  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE) begin
      for (int s = 0; s < 4; s++) begin
        bilateral_x_q[s] <= '0;
        bilateral_y_q[s] <= '0;
        bilateral_fx_q[s] <= '0;
        bilateral_fy_q[s] <= '0;
      end
      template_done_q <= '0;
    end else if (state_q == STATE_FIT_WAIT && fit_done && !(template_mode_q && !fit_walk_q)) begin
      case (pass_q)
        2'd1: begin
          for (int s = 0; s < 4; s++) begin
            bilateral_x_q[s] <= center_x_q[0];
            bilateral_y_q[s] <= center_y_q[0];
            bilateral_fx_q[s] <= fit_x_fraction;
            bilateral_fy_q[s] <= fit_y_fraction;
          end
        end
        2'd2: begin
          bilateral_x_q[subblock_q] <= center_x_q[0];
          bilateral_y_q[subblock_q] <= center_y_q[0];
          bilateral_fx_q[subblock_q] <= fit_x_fraction;
          bilateral_fy_q[subblock_q] <= fit_y_fraction;
        end
        default: begin
          for (int w = 0; w < 2; w++) begin
            template_x_q[w][subblock_q] <= center_x_q[w];
            template_y_q[w][subblock_q] <= center_y_q[w];
          end
          template_fx_q[0][subblock_q] <= fraction_x_q;
          template_fy_q[0][subblock_q] <= fraction_y_q;
          template_fx_q[1][subblock_q] <= fit_x_fraction;
          template_fy_q[1][subblock_q] <= fit_y_fraction;
          template_done_q[subblock_q] <= 1'b1;
        end
      endcase
    end
  end

  // Record of the current subblock
  logic signed [7:0] bilateral_offset_x;
  logic signed [7:0] bilateral_offset_y;

  assign bilateral_offset_x = {bilateral_x_q[subblock_q], 4'b0000} + 8'(bilateral_fx_q[subblock_q]);
  assign bilateral_offset_y = {bilateral_y_q[subblock_q], 4'b0000} + 8'(bilateral_fy_q[subblock_q]);

  always_comb begin
    if (template_done_q[subblock_q]) begin
      record_offset0_x = {template_x_q[0][subblock_q], 4'b0000} + 8'(template_fx_q[0][subblock_q]);
      record_offset0_y = {template_y_q[0][subblock_q], 4'b0000} + 8'(template_fy_q[0][subblock_q]);
      record_offset1_x = {template_x_q[1][subblock_q], 4'b0000} + 8'(template_fx_q[1][subblock_q]);
      record_offset1_y = {template_y_q[1][subblock_q], 4'b0000} + 8'(template_fy_q[1][subblock_q]);
    end else begin
      record_offset0_x = bilateral_offset_x;
      record_offset0_y = bilateral_offset_y;
      record_offset1_x = -bilateral_offset_x;
      record_offset1_y = -bilateral_offset_y;
    end
  end

  assign record_valid = record_valid_q;
  assign record_descriptor = block_q;
  assign record_subblock = subblock_q;
  assign record_last = subblock_q == last_subblock;
  assign record_applied = {template_done_q[subblock_q], block_q.settings.pass_enable[1:0]};
  assign block_done = record_valid_q && record_ready && record_last;
  assign pass3_active = pass3_active_q;

  // Search loop: the round's last cost is in the cost register, and three cycles
  // later the next round's first row leaves the macros. A reset sampled at any of
  // those three edges cancels the round, so the check asks for all three free of reset.
  logic loop_start;

  assign loop_start = state_q == STATE_WAIT && round_end && continues != 2'b00;

  property search_loop;
    @(posedge clk) disable iff (reset !== 1'b0)
      $past(loop_start, 3) && $past(reset, 3) === 1'b0 && $past(reset, 2) === 1'b0 && $past(reset, 1) === 1'b0
        |-> op_r_q.valid;
  endproperty

  assert property (search_loop);

  // The registered issue decodes follow the state. The assertions wait while reset is unknown too,
  // because the unit's state is unknown until its first reset edge in four-state simulation.
  property issue_decode;
    @(posedge clk) disable iff (reset !== 1'b0)
      issue_q == (state_q == STATE_SUM || state_q == STATE_SAD) && issue_sum_q == (state_q == STATE_SUM);
  endproperty

  assert property (issue_decode);

  // The center cost of a round always arrives before the round's last cost
  property center_before_round_end;
    @(posedge clk) disable iff (reset !== 1'b0)
      round_end |-> !(cost_op.half_active[0] && cost_op.direction0 == DIRECTION_CENTER)
                 && !(cost_op.half_active[1] && cost_op.direction1 == DIRECTION_CENTER);
  endproperty

  assert property (center_before_round_end);

endmodule
