// DMVR top-level testbench

module dmvr_tb;

  // Case storage
  localparam int COMMAND_DEPTH = 1024;
  localparam int REFERENCE_DEPTH = 8192;
  localparam int NEIGHBOR_DEPTH = 1024;
  localparam int RECORD_DEPTH = 1024;
  localparam int BLOCK_DEPTH = 1024;

  // Limits
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 300;
  localparam int BLOCK_CYCLE_LIMIT = 3500;
  localparam int LATE_NEIGHBOR_DELAY = 400;
  localparam int MAX_DETAILED_MISMATCHES = 4;
  localparam int MAX_ERRORS = 40;

  logic [63:0] command_words [COMMAND_DEPTH];
  logic [159:0] reference_beats [REFERENCE_DEPTH];
  logic [159:0] neighbor_beats [NEIGHBOR_DEPTH];
  logic [95:0] expected_records [RECORD_DEPTH];
  logic [31:0] case_counts [4];
  logic [31:0] case_blocks [BLOCK_DEPTH];

  int command_count;
  int reference_count;
  int neighbor_count;
  int record_count;

  // Legal blocks decoded from the command words
  int block_count;
  int block_width [BLOCK_DEPTH];
  int block_height [BLOCK_DEPTH];
  int block_tag [BLOCK_DEPTH];
  int block_second_word [BLOCK_DEPTH];
  int block_first_record [BLOCK_DEPTH];
  int block_records [BLOCK_DEPTH];
  logic [2:0] block_passes [BLOCK_DEPTH];
  logic block_top [BLOCK_DEPTH];
  logic block_left [BLOCK_DEPTH];
  int block_end_cycle [BLOCK_DEPTH];
  int neighbor_release [BLOCK_DEPTH];
  int reference_end [BLOCK_DEPTH];
  int neighbor_end [BLOCK_DEPTH];
  int reference_block [REFERENCE_DEPTH];
  int neighbor_block [NEIGHBOR_DEPTH];

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         ref_valid;
  logic         ref_ready;
  logic [159:0] ref_data;
  logic         nbr_valid;
  logic         nbr_ready;
  logic [159:0] nbr_data;
  logic         mv_valid;
  logic         mv_ready;
  logic [95:0]  mv_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  dmvr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .nbr_valid (nbr_valid),
    .nbr_ready (nbr_ready),
    .nbr_data  (nbr_data),
    .mv_valid  (mv_valid),
    .mv_ready  (mv_ready),
    .mv_data   (mv_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run options
  string test_name;
  string case_name;
  string case_dir;
  int seed;
  real period_ns;
  logic input_gaps;
  logic output_stalls;
  logic late_neighbors;

  // Bench state
  int cycle = 0;
  int error_count = 0;
  int mismatch_count = 0;
  int idle_cycles = 0;
  logic bench_done = 1'b0;
  logic finished = 1'b0;
  logic reset_seen = 1'b0;
  logic in_reset = 1'b1;
  int edges_out_of_reset = 0;
  int reset_release_cycle = 0;
  int first_command_cycle = -1;
  int reset_request = 0;
  int driver_delay = 0;
  int command_limit = COMMAND_DEPTH;
  logic output_hold = 1'b0;

  int command_index;
  int command_offered;
  int reference_index;
  int reference_offered;
  int neighbor_index;
  int neighbor_offered;
  int record_index;
  int blocks_commanded;
  int blocks_finished;
  int output_stall_left;
  int long_stalls;
  int stalled_records;
  int input_gap_left [3];
  logic [31:0] random_state [4];

  // Print an error and count it
  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
  endfunction

  // Draw from a per-stream xorshift generator
  function automatic logic [31:0] random_next(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_next(stream) % limit);
  endfunction

  function automatic int size_of(logic [1:0] code);
    return code == 2'd0 ? 8 : (code == 2'd1 ? 16 : 32);
  endfunction

  // Decode the command stream by the interface's rules
  function automatic void decode_commands();
    logic pending;
    logic [63:0] first;
    logic [63:0] word;
    logic [2:0] pass_enable;
    logic [2:0] first_pass_enable;
    int width;
    int height;
    int references;
    int neighbors;
    int records;
    int reference_total;
    int neighbor_total;
    int record_total;
    logic template_present;

    pending = 1'b0;
    first = '0;
    pass_enable = 3'b111;
    first_pass_enable = 3'b111;
    block_count = 0;
    reference_total = 0;
    neighbor_total = 0;
    record_total = 0;
    for (int i = 0; i < command_count; i++) begin
      word = command_words[i];
      case (word[63:62])
        2'b01: begin
          pending = 1'b1;
          first = word;
          first_pass_enable = pass_enable;
        end
        2'b10: begin
          if (pending) begin
            pending = 1'b0;
            width = size_of(first[61:60]);
            height = size_of(first[59:58]);
            if (first[61:60] != 2'd3 && first[59:58] != 2'd3 && width * height >= 128) begin
              if (block_count >= BLOCK_DEPTH) begin
                fail("case has more blocks than the bench holds");
                return;
              end
              template_present = first_pass_enable[2] && (first[57] || first[56]);
              references = 2 * (height + 17) * ((width + 17 + 15) / 16);
              neighbors = 0;
              if (template_present && first[57]) begin
                neighbors += 4 * ((width + 15) / 16);
              end
              if (template_present && first[56]) begin
                neighbors += height / 4;
              end
              records = (width / (width < 16 ? width : 16)) * (height / (height < 16 ? height : 16));
              block_width[block_count] = width;
              block_height[block_count] = height;
              block_tag[block_count] = int'(first[55:40]);
              block_second_word[block_count] = i;
              block_first_record[block_count] = record_total;
              block_records[block_count] = records;
              block_passes[block_count] = first_pass_enable;
              block_top[block_count] = template_present && first[57];
              block_left[block_count] = template_present && first[56];
              if (case_blocks[block_count] !== {16'(references), 16'(neighbors)}) begin
                fail($sformatf("block %0d (%0dx%0d): blocks.hex gives %08h, the interface gives %0d reference and %0d neighbor beats",
                               block_count, width, height, case_blocks[block_count], references, neighbors));
              end
              for (int j = 0; j < references && reference_total + j < REFERENCE_DEPTH; j++) begin
                reference_block[reference_total + j] = block_count;
              end
              for (int j = 0; j < neighbors && neighbor_total + j < NEIGHBOR_DEPTH; j++) begin
                neighbor_block[neighbor_total + j] = block_count;
              end
              reference_total += references;
              neighbor_total += neighbors;
              reference_end[block_count] = reference_total;
              neighbor_end[block_count] = neighbor_total;
              record_total += records;
              block_count++;
            end
          end
        end
        2'b11: begin
          pass_enable = word[2:0];
        end
        default: begin
        end
      endcase
    end

    // Cross-check the case against the decoded blocks
    if (reference_total != reference_count || neighbor_total != neighbor_count || record_total != record_count) begin
      fail($sformatf("counts.hex gives %0d/%0d/%0d reference/neighbor/record items, the commands imply %0d/%0d/%0d",
                     reference_count, neighbor_count, record_count, reference_total, neighbor_total, record_total));
    end
    for (int b = 0; b < block_count; b++) begin
      int columns;
      columns = block_width[b] / (block_width[b] < 16 ? block_width[b] : 16);
      for (int s = 0; s < block_records[b] && block_first_record[b] + s < RECORD_DEPTH; s++) begin
        logic [95:0] record;
        logic [2:0] applied;
        record = expected_records[block_first_record[b] + s];
        applied = {(block_top[b] && s < columns) || (block_left[b] && s % columns == 0), block_passes[b][1:0]};
        if (int'(record[23:8]) != block_tag[b] || int'(record[7:6]) != s || record[5] != (s == block_records[b] - 1) ||
            record[4:2] != applied || record[1:0] != 2'b00) begin
          fail($sformatf("rec.hex record %0d does not fit block %0d (tag %04h, subblock %0d of %0d)",
                         block_first_record[b] + s, b, block_tag[b], s, block_records[b]));
          $display("  expected tag %04h, subblock %0d, last %0d, applied %03b", block_tag[b], s,
                   s == block_records[b] - 1, applied);
        end
      end
    end
  endfunction

  // Read one case from its folder
  task automatic load_case(string name);
    string folder;
    int errors_before;
    errors_before = error_count;
    folder = {case_dir, "/", name};
    foreach (case_counts[i]) begin
      case_counts[i] = '1;
    end
    foreach (case_blocks[i]) begin
      case_blocks[i] = '1;
    end
    $readmemh({folder, "/counts.hex"}, case_counts);
    command_count = int'(case_counts[0]);
    reference_count = int'(case_counts[1]);
    neighbor_count = int'(case_counts[2]);
    record_count = int'(case_counts[3]);
    if (case_counts[0] > COMMAND_DEPTH || case_counts[1] > REFERENCE_DEPTH || case_counts[2] > NEIGHBOR_DEPTH ||
        case_counts[3] > RECORD_DEPTH || command_count == 0 || record_count == 0) begin
      fail($sformatf("case %s: counts.hex is missing or out of range (%0h %0h %0h %0h)",
                     name, case_counts[0], case_counts[1], case_counts[2], case_counts[3]));
      finish_run();
      return;
    end
    $readmemh({folder, "/cmd.hex"}, command_words);
    $readmemh({folder, "/ref.hex"}, reference_beats);
    if (neighbor_count > 0) begin
      $readmemh({folder, "/nbr.hex"}, neighbor_beats);
    end
    $readmemh({folder, "/rec.hex"}, expected_records);
    $readmemh({folder, "/blocks.hex"}, case_blocks);
    decode_commands();
    $display("case %s: %0d command words, %0d blocks, %0d reference beats, %0d neighbor beats, %0d records",
             name, command_count, block_count, reference_count, neighbor_count, record_count);
    if (error_count > errors_before) begin
      finish_run();
    end
  endtask

  // Put an extra word ahead of the loaded command stream
  function automatic void prepend_command(logic [63:0] word);
    for (int i = command_count; i > 0; i--) begin
      command_words[i] = command_words[i - 1];
    end
    command_words[0] = word;
    command_count++;
    for (int b = 0; b < block_count; b++) begin
      block_second_word[b]++;
    end
  endfunction

  // Report the result and stop
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("summary: %0d of %0d records, %0d of %0d command words, %0d of %0d reference beats, %0d of %0d neighbor beats, %0d cycles",
             record_index, record_count, command_index, command_count, reference_index, reference_count,
             neighbor_index, neighbor_count, cycle);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Print a record mismatch field by field
  function automatic void report_mismatch(logic [95:0] received, logic [95:0] expected);
    string names [9];
    int high [9];
    int low [9];
    logic [95:0] difference;
    names = '{"mv0_x", "mv0_y", "mv1_x", "mv1_y", "tag", "subblock", "last", "applied", "reserved"};
    high = '{95, 77, 59, 41, 23, 7, 5, 4, 1};
    low = '{78, 60, 42, 24, 8, 6, 5, 2, 0};
    mismatch_count++;
    fail($sformatf("record %0d (block %0d) differs: received %024h, expected %024h", record_index, blocks_finished,
                   received, expected));
    if (mismatch_count > MAX_DETAILED_MISMATCHES) begin
      return;
    end
    difference = received ^ expected;
    for (int f = 0; f < 9; f++) begin
      logic [95:0] mask;
      mask = ((96'd1 << (high[f] - low[f] + 1)) - 96'd1) << low[f];
      $display("  %-9s received %6h expected %6h%s", names[f], (received & mask) >> low[f], (expected & mask) >> low[f],
               (difference & mask) != 0 ? "  <- differs" : "");
    end
  endfunction

  // Clock
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end

    // Split the period in whole picoseconds so that it does not drift
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk = 1'b0;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // Transfer bookkeeping at the sampling edge
  always @(posedge clk) begin
    logic command_taken;
    logic reference_taken;
    logic neighbor_taken;
    logic record_taken;

    // Count no transfer at an edge that samples rst_n low, where the unit and its neighbors are reset
    cycle++;
    command_taken = rst_n && cmd_valid && cmd_ready;
    reference_taken = rst_n && ref_valid && ref_ready;
    neighbor_taken = rst_n && nbr_valid && nbr_ready;
    record_taken = rst_n && mv_valid && mv_ready;
    if (rst_n && mv_valid && !mv_ready) begin
      stalled_records++;
    end

    // Check that a sample port is ready only for a block already commanded
    if (ref_ready && rst_n && reference_index >= (blocks_commanded > 0 ? reference_end[blocks_commanded - 1] : 0)) begin
      fail("ref_ready is high with no commanded block waiting for reference beats");
    end
    if (nbr_ready && rst_n && neighbor_index >= (blocks_commanded > 0 ? neighbor_end[blocks_commanded - 1] : 0)) begin
      fail("nbr_ready is high with no commanded block waiting for neighbor beats");
    end

    // Check beats against their commands
    if (reference_taken) begin
      if (reference_index >= reference_count) begin
        fail("reference beat taken beyond the stream");
      end else if (reference_block[reference_index] >= blocks_commanded) begin
        fail($sformatf("reference beat %0d taken before its block's command", reference_index));
      end
      reference_index++;
    end
    if (neighbor_taken) begin
      if (neighbor_index >= neighbor_count) begin
        fail("neighbor beat taken beyond the stream");
      end else if (neighbor_block[neighbor_index] >= blocks_commanded) begin
        fail($sformatf("neighbor beat %0d taken before its block's command", neighbor_index));
      end
      neighbor_index++;
    end
    if (command_taken) begin
      if (command_index == 0) begin
        first_command_cycle = cycle;
      end
      if (blocks_commanded < block_count && block_second_word[blocks_commanded] == command_index) begin
        blocks_commanded++;
      end
      command_index++;
    end

    // Compare records in order
    if (record_taken) begin
      if (record_index >= record_count) begin
        fail($sformatf("extra record %024h after all %0d expected records", mv_data, record_count));
      end else begin
        if (mv_data !== expected_records[record_index]) begin
          report_mismatch(mv_data, expected_records[record_index]);
        end
        if (mv_data[5] && blocks_finished < block_count) begin
          block_end_cycle[blocks_finished] = cycle;
          if (blocks_finished + 1 < BLOCK_DEPTH) begin
            neighbor_release[blocks_finished + 1] = cycle + LATE_NEIGHBOR_DELAY;
          end
          $display("cycle %0d: block %0d done (%0dx%0d, tag %04h), %0d records", cycle, blocks_finished,
                   block_width[blocks_finished], block_height[blocks_finished], block_tag[blocks_finished],
                   record_index + 1);
          blocks_finished++;
        end
      end
      record_index++;
    end

    // Watch for progress
    if (command_taken || reference_taken || neighbor_taken || record_taken || !rst_n) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles >= WATCHDOG_CYCLES) begin
      fail($sformatf("no transfer for %0d cycles with %0d records missing", WATCHDOG_CYCLES, record_count - record_index));
      finish_run();
    end
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end

    // Restart the streams while the unit is in reset
    if (!rst_n) begin
      in_reset = 1'b1;
      reset_seen = 1'b1;
      edges_out_of_reset = 0;
      command_index = 0;
      reference_index = 0;
      neighbor_index = 0;
      record_index = 0;
      blocks_commanded = 0;
      blocks_finished = 0;
      first_command_cycle = -1;
    end else begin
      if (in_reset) begin
        reset_release_cycle = cycle;
        foreach (neighbor_release[b]) begin
          neighbor_release[b] = b == 0 ? cycle + LATE_NEIGHBOR_DELAY : 32'h7fff_ffff;
        end
      end
      in_reset = 1'b0;
      edges_out_of_reset++;
    end
  end

  // Drivers, away from the sampling edge
  always @(negedge clk) begin
    // Hold everything until the first rising edge, since the clock can start high from a random state
    if (!reset_seen) begin
      rst_n <= 1'b0;
      cmd_valid <= 1'b0;
      ref_valid <= 1'b0;
      nbr_valid <= 1'b0;
      mv_ready <= 1'b0;
    end else begin
      drive_inputs();
    end
  end

  // Step the reset pin and offer the next items
  task automatic drive_inputs();
    logic drive_off;

    // Step the reset pin
    drive_off = in_reset || edges_out_of_reset <= driver_delay;
    if (reset_request > 0) begin
      rst_n <= 1'b0;
      reset_request--;
    end else begin
      rst_n <= 1'b1;
    end

    // Offer command words
    if (input_gaps && input_gap_left[0] > 0) begin
      input_gap_left[0]--;
    end
    if (drive_off) begin
      cmd_valid <= in_reset ? 1'b0 : cmd_valid;
    end else if (cmd_valid && command_offered == command_index) begin
      cmd_valid <= 1'b1;
    end else if (command_index < command_count && command_index < command_limit && input_gap_left[0] == 0) begin
      cmd_valid <= 1'b1;
      cmd_data <= command_words[command_index];
      command_offered = command_index;
      if (input_gaps) begin
        input_gap_left[0] = pick_gap(0);
      end
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= input_gaps ? {random_next(0), random_next(0)} : '0;
    end

    // Offer reference beats
    if (input_gaps && input_gap_left[1] > 0) begin
      input_gap_left[1]--;
    end
    if (drive_off) begin
      ref_valid <= in_reset ? 1'b0 : ref_valid;
    end else if (ref_valid && reference_offered == reference_index) begin
      ref_valid <= 1'b1;
    end else if (reference_index < reference_count && input_gap_left[1] == 0) begin
      ref_valid <= 1'b1;
      ref_data <= reference_beats[reference_index];
      reference_offered = reference_index;
      if (input_gaps) begin
        input_gap_left[1] = pick_gap(1);
      end
    end else begin
      ref_valid <= 1'b0;
      ref_data <= input_gaps ? {5{random_next(1)}} : '0;
    end

    // Offer neighbor beats
    if (input_gaps && input_gap_left[2] > 0) begin
      input_gap_left[2]--;
    end
    if (drive_off) begin
      nbr_valid <= in_reset ? 1'b0 : nbr_valid;
    end else if (nbr_valid && neighbor_offered == neighbor_index) begin
      nbr_valid <= 1'b1;
    end else if (neighbor_index < neighbor_count && input_gap_left[2] == 0 &&
                 (!late_neighbors || cycle >= neighbor_release[neighbor_block[neighbor_index]])) begin
      nbr_valid <= 1'b1;
      nbr_data <= neighbor_beats[neighbor_index];
      neighbor_offered = neighbor_index;
      if (input_gaps) begin
        input_gap_left[2] = pick_gap(2);
      end
    end else begin
      nbr_valid <= 1'b0;
      nbr_data <= input_gaps ? {5{random_next(2)}} : '0;
    end

    // Back-pressure the records
    if (output_hold) begin
      mv_ready <= 1'b0;
    end else if (!output_stalls || bench_done) begin
      mv_ready <= 1'b1;
    end else if (output_stall_left > 0) begin
      output_stall_left--;
      mv_ready <= 1'b0;
    end else if (random_below(3, 3000) == 0) begin
      output_stall_left = 200 + random_below(3, 2800);
      long_stalls++;
      mv_ready <= 1'b0;
    end else begin
      mv_ready <= random_below(3, 100) < 60;
    end
  endtask

  // Choose the idle cycles after an offer
  function automatic int pick_gap(int stream);
    int draw;
    draw = random_below(stream, 1000);
    if (draw < 4) begin
      return 50 + random_below(stream, 400);
    end else if (draw < 300) begin
      return 1 + random_below(stream, 4);
    end
    return 0;
  endfunction

  // Handshake rules
  a_command_held: assert property (@(posedge clk) disable iff (!rst_n)
    cmd_valid && !cmd_ready |=> cmd_valid && $stable(cmd_data))
    else fail("cmd_valid or cmd_data changed before the transfer");
  a_reference_held: assert property (@(posedge clk) disable iff (!rst_n)
    ref_valid && !ref_ready |=> ref_valid && $stable(ref_data))
    else fail("ref_valid or ref_data changed before the transfer");
  a_neighbor_held: assert property (@(posedge clk) disable iff (!rst_n)
    nbr_valid && !nbr_ready |=> nbr_valid && $stable(nbr_data))
    else fail("nbr_valid or nbr_data changed before the transfer");
  a_record_held: assert property (@(posedge clk) disable iff (!rst_n)
    mv_valid && !mv_ready |=> mv_valid && $stable(mv_data))
    else fail("mv_valid fell or mv_data changed while mv_ready was low");

  // Reset rules
  a_reset_quiet: assert property (@(posedge clk)
    reset_seen && !rst_n |=> !cmd_ready && !ref_ready && !nbr_ready && !mv_valid)
    else fail("a ready output or mv_valid is high in the cycle after rst_n was sampled low");
  a_exit_first: assert property (@(posedge clk)
    cycle > 4 && $past(rst_n) && !$past(rst_n, 2) |-> !cmd_ready && !ref_ready && !nbr_ready && !mv_valid)
    else fail("a ready output or mv_valid is high in the first cycle after reset");
  a_exit_second: assert property (@(posedge clk)
    cycle > 4 && $past(rst_n) && $past(rst_n, 2) && !$past(rst_n, 3) |-> !cmd_ready && !ref_ready && !nbr_ready && !mv_valid)
    else fail("a ready output or mv_valid is high in the second cycle after reset");
  a_exit_third: assert property (@(posedge clk)
    cycle > 4 && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && !$past(rst_n, 4) |-> cmd_ready)
    else fail("cmd_ready is not high in the third cycle after reset");

  // Check for unknown handshake outputs after reset
  always @(posedge clk) begin
    if (reset_seen && $isunknown({cmd_ready, ref_ready, nbr_ready, mv_valid})) begin
      fail("unknown value on a ready output or mv_valid");
    end
  end

  // Check that ready and mv_valid change only at the clock edge
  realtime last_edge;
  always @(posedge clk) begin
    last_edge = $realtime;
  end
  always @(cmd_ready or ref_ready or nbr_ready or mv_valid) begin
    if (reset_seen && $realtime != last_edge) begin
      fail("a ready output or mv_valid changed away from the clock edge");
    end
  end

  // Wait for every stream and record, then for stray records
  task automatic wait_for_completion();
    while (record_index < record_count || command_index < command_count || reference_index < reference_count ||
           neighbor_index < neighbor_count) begin
      @(posedge clk);
    end
    bench_done = 1'b1;
    repeat (DRAIN_CYCLES) begin
      @(posedge clk);
    end
  endtask

  // Pulse rst_n low, load the next traffic while it is low and wait for the release
  task automatic pulse_reset(int cycles, int delay, string next_case, logic stray_word, int next_limit);
    @(negedge clk);
    $display("cycle %0d: rst_n low for %0d cycles after %0d records, %0d command words, %0d reference and %0d neighbor beats",
             cycle, cycles, record_index, command_index, reference_index, neighbor_index);
    if (mv_valid && !mv_ready) begin
      $display("cycle %0d: a record is waiting at mv_valid", cycle);
    end
    @(posedge clk);
    reset_request = cycles;
    driver_delay = delay;
    wait (in_reset);
    if (next_case != "") begin
      load_case(next_case);
    end
    if (stray_word) begin
      prepend_command({2'b10, 62'h0000_0012_3400_5678});
    end
    command_limit = next_limit;
    output_hold = 1'b0;
    wait (!in_reset);
  endtask

  // Mean interval between the last records of consecutive 32x32 blocks
  function automatic int block_interval();
    longint total;
    int intervals;
    total = 0;
    intervals = 0;
    for (int b = 1; b < blocks_finished; b++) begin
      if (block_width[b] == 32 && block_height[b] == 32 && block_width[b - 1] == 32 && block_height[b - 1] == 32) begin
        total += block_end_cycle[b] - block_end_cycle[b - 1];
        intervals++;
      end
    end
    if (intervals == 0) begin
      fail("no pair of consecutive 32x32 blocks to measure");
      return -1;
    end
    return int'((total + intervals / 2) / intervals);
  endfunction

  // Print a block figure and hold it to the limit
  function automatic void report_figure(string name, int value);
    $display("FIGURE %s %0d", name, value);
    if (value > BLOCK_CYCLE_LIMIT) begin
      fail($sformatf("%s is above %0d", name, BLOCK_CYCLE_LIMIT));
    end
  endfunction

  // Run the case with prompt neighbors, then again with late ones
  task automatic run_late_neighbors();
    int baseline;
    int late;

    $display("prompt neighbors");
    wait_for_completion();
    baseline = block_interval();
    $display("baseline block interval %0d cycles", baseline);

    $display("neighbors %0d cycles after the previous block's last record", LATE_NEIGHBOR_DELAY);
    bench_done = 1'b0;
    pulse_reset(4, 0, case_name, 1'b0, COMMAND_DEPTH);
    late_neighbors = 1'b1;
    wait_for_completion();
    late = block_interval();
    report_figure("late_block_cycles", late);

    // A search that held passes 1 and 2 for the template would lose about the delay on every block
    if (late > baseline + LATE_NEIGHBOR_DELAY / 2) begin
      fail($sformatf("late neighbors lengthen the block interval from %0d to %0d cycles", baseline, late));
    end
  endtask

  // Run the case with prompt neighbors, then again with late neighbors and held records
  task automatic run_avail();
    $display("prompt neighbors");
    wait_for_completion();

    // Blocks without a template sit between template blocks here, so their neighbors follow the command late
    $display("neighbors %0d cycles after the previous block's last record, records back-pressured", LATE_NEIGHBOR_DELAY);
    bench_done = 1'b0;
    pulse_reset(4, 0, case_name, 1'b0, COMMAND_DEPTH);
    late_neighbors = 1'b1;
    output_stalls = 1'b1;
    wait_for_completion();
  endtask

  // Interrupt reset_pre traffic with rst_n and finish with reset_post
  task automatic run_reset();
    int target;

    // Interrupt the reference stream of the first block
    $display("reset 1: mid reference stream");
    wait (reference_index >= 100);
    pulse_reset(4, 0, "", 1'b0, COMMAND_DEPTH);
    check_restart();

    // Interrupt the neighbor stream of the third block with a single-cycle pulse
    $display("reset 2: mid neighbor stream");
    target = 0;
    while (target < neighbor_count - 1 && neighbor_block[target] < 2) begin
      target++;
    end
    target = target + 4 < neighbor_count ? target + 4 : neighbor_count - 1;
    wait (neighbor_index >= target);
    pulse_reset(1, 2, "", 1'b0, block_second_word[1]);
    check_restart();

    // Interrupt between the two words of the second block, then start with a lone second word
    $display("reset 3: between the two words of a block command");
    wait (command_index == command_limit);
    repeat (20) @(posedge clk);
    pulse_reset(3, 0, "reset_pre", 1'b1, COMMAND_DEPTH);
    check_restart();

    // Interrupt while records are waiting
    $display("reset 4: records waiting at mv_valid");
    wait (record_index >= 1);
    output_hold = 1'b1;
    wait (mv_valid && !mv_ready);
    repeat (50) @(posedge clk);
    pulse_reset(5, 0, "reset_post", 1'b0, COMMAND_DEPTH);
    check_restart();

    $display("traffic after the last reset");
    wait_for_completion();
  endtask

  // Sweep short resets through the search of each sweep case, then run the last case to its end
  task automatic run_reset_sweep();
    string cases [3];
    int reference_cycle;
    int search_cycles;
    int resets;

    cases = '{"sweep_pass1", "sweep_pass2", "sweep_pass3"};
    resets = 0;
    for (int stage = 0; stage < 3; stage++) begin
      // Time the search from the last reference beat to the last record
      wait (reference_index == reference_count);
      reference_cycle = cycle;
      wait (record_index == record_count);
      search_cycles = cycle - reference_cycle;
      $display("cycle %0d: %s: last record %0d cycles after the last reference beat", cycle, cases[stage],
               search_cycles);
      pulse_reset(4, 0, "", 1'b0, COMMAND_DEPTH);
      check_restart();

      // Reset at each edge of the search, the last reset loading the next case
      for (int length = 1; length <= 3; length++) begin
        $display("cycle %0d: %s: rst_n low for %0d cycles from each edge 1 to %0d after the last reference beat",
                 cycle, cases[stage], length, search_cycles);
        for (int moment = 1; moment <= search_cycles; moment++) begin
          sweep_reset(length, moment, stage < 2 && length == 3 && moment == search_cycles ? cases[stage + 1] : "");
          resets++;
        end
      end
    end

    $display("cycle %0d: %0d resets swept, traffic after the last reset", cycle, resets);
    wait_for_completion();
  endtask

  // Hold rst_n low for length edges, the first of them moment edges after the last reference beat
  task automatic sweep_reset(int length, int moment, string next_case);
    int first_edge;

    // Request the reset one edge ahead, since the driver steps rst_n at the falling edge
    wait (reference_index == reference_count);
    first_edge = cycle + moment;
    wait (cycle == first_edge - 1);
    reset_request = length;

    // Check the reset's edges and restart the case
    wait (in_reset);
    if (cycle != first_edge) begin
      fail($sformatf("rst_n first sampled low at edge %0d, expected %0d", cycle, first_edge));
    end
    if (next_case != "") begin
      load_case(next_case);
    end
    wait (!in_reset);
    if (reset_release_cycle != first_edge + length) begin
      fail($sformatf("rst_n low for %0d edges, expected %0d", reset_release_cycle - first_edge, length));
    end
    check_restart();
  endtask

  // Check that the first command word after reset is taken in the first cycle that allows it
  task automatic check_restart();
    repeat (8) @(posedge clk);
    if (first_command_cycle != reset_release_cycle + 3) begin
      fail($sformatf("first command word after reset taken in cycle %0d after rst_n was sampled high, expected 3",
                     first_command_cycle - reset_release_cycle));
    end
  endtask

  // Run
  initial begin
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    ref_valid = 1'b0;
    ref_data = '0;
    nbr_valid = 1'b0;
    nbr_data = '0;
    mv_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    error_count = 0;
    mismatch_count = 0;
    idle_cycles = 0;
    bench_done = 1'b0;
    finished = 1'b0;
    reset_seen = 1'b0;
    in_reset = 1'b1;
    edges_out_of_reset = 0;
    reset_release_cycle = 0;
    driver_delay = 0;
    command_limit = COMMAND_DEPTH;
    output_hold = 1'b0;
    command_index = 0;
    command_offered = -1;
    reference_index = 0;
    reference_offered = -1;
    neighbor_index = 0;
    neighbor_offered = -1;
    record_index = 0;
    blocks_commanded = 0;
    blocks_finished = 0;
    output_stall_left = 0;
    long_stalls = 0;
    stalled_records = 0;
    input_gap_left = '{0, 0, 0};
    first_command_cycle = -1;

    // Read the options
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (stream + 1);
      if (random_state[stream] == 0) begin
        random_state[stream] = 32'h1;
      end
      void'(random_next(stream));
    end
    input_gaps = test_name == "stalls";
    output_stalls = test_name == "stalls";
    late_neighbors = 1'b0;
    $display("dmvr_tb: test %s, case %s, seed %0d, period %0.3f ns", test_name,
             test_name == "reset" ? "reset_pre, reset_post" :
             test_name == "reset_sweep" ? "sweep_pass1, sweep_pass2, sweep_pass3" : case_name, seed, period_ns);

    // Reject unknown tests
    if (!(test_name inside {"workload", "shapes", "config", "clip", "review", "avail", "malformed", "random", "stalls",
                            "reset", "late_neighbors", "reset_sweep"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end

    // Load the traffic and hold reset for six cycles
    load_case(test_name == "reset" ? "reset_pre" : test_name == "reset_sweep" ? "sweep_pass1" : case_name);
    reset_request = 6;
    wait (reset_seen && !in_reset);

    if (test_name == "reset") begin
      run_reset();
    end else if (test_name == "late_neighbors") begin
      run_late_neighbors();
    end else if (test_name == "avail") begin
      run_avail();
    end else if (test_name == "reset_sweep") begin
      run_reset_sweep();
    end else begin
      wait_for_completion();
    end

    // Final checks
    if (output_stalls) begin
      $display("back-pressure: %0d cycles with a record held, %0d long stalls", stalled_records, long_stalls);
    end
    if (test_name == "workload") begin
      report_figure("block_cycles", block_interval());
    end
    finish_run();
  end

endmodule
