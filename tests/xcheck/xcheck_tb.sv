// Reset X testbench

module xcheck_tb;

  localparam int COMMAND_DEPTH = 256;
  localparam int REFERENCE_DEPTH = 4096;
  localparam int NEIGHBOR_DEPTH = 256;
  localparam int RECORD_DEPTH = 256;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 50;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_REPORTED = 8;

  logic [63:0]  command_words [COMMAND_DEPTH];
  logic [159:0] reference_beats [REFERENCE_DEPTH];
  logic [159:0] neighbor_beats [NEIGHBOR_DEPTH];
  logic [95:0]  expected_records [RECORD_DEPTH];
  logic [31:0]  case_counts [4];

  // Inputs are known from the start; every register of the unit starts at X
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         ref_valid = 1'b0;
  logic         ref_ready;
  logic [159:0] ref_data = '0;
  logic         nbr_valid = 1'b0;
  logic         nbr_ready;
  logic [159:0] nbr_data = '0;
  logic         mv_valid;
  logic         mv_ready = 1'b1;
  logic [95:0]  mv_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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

  int period_ps;
  real period_ns;
  string case_dir;
  bit gates;
  int idle_cycles;
  int command_count;
  int reference_count;
  int neighbor_count;
  int record_count;
  int failures = 0;
  int edges_checked = 0;

  // Report an unknown output, a few times each
  task automatic unknown(string name, int edge_number, string value);
    failures++;
    if (failures <= MAX_REPORTED) begin
      $display("xcheck:   edge %0d: %s is %s", edge_number, name, value);
    end
  endtask

  // Clock
  initial begin
    if (!$value$plusargs("period_ps=%d", period_ps)) begin
      period_ps = 943;
    end
    period_ns = period_ps / 1000.0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    int command_index;
    int reference_index;
    int neighbor_index;
    int record_index;
    int idle;
    int drain;
    int edge_number;
    logic progress;

    // In a netlist, scan_out is the last register of each chain, whose data need no reset in functional mode
    gates = $test$plusargs("gates");

    // The streams may start a number of edges after rst_n is released, so that registers that only hold
    // their value while no transfer comes are seen without their reset
    if (!$value$plusargs("idle=%d", idle_cycles)) begin
      idle_cycles = 0;
    end

    // Read the case
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "xcheck: FAIL: no +case=FOLDER");
    end
    foreach (case_counts[i]) begin
      case_counts[i] = '1;
    end
    $readmemh({case_dir, "/counts.hex"}, case_counts);
    command_count = int'(case_counts[0]);
    reference_count = int'(case_counts[1]);
    neighbor_count = int'(case_counts[2]);
    record_count = int'(case_counts[3]);
    if (case_counts[0] > COMMAND_DEPTH || case_counts[1] > REFERENCE_DEPTH || case_counts[2] > NEIGHBOR_DEPTH ||
        case_counts[3] > RECORD_DEPTH || command_count == 0 || record_count == 0) begin
      $fatal(1, "xcheck: FAIL: %s/counts.hex is missing or out of range", case_dir);
    end
    $readmemh({case_dir, "/cmd.hex"}, command_words);
    $readmemh({case_dir, "/ref.hex"}, reference_beats);
    if (neighbor_count > 0) begin
      $readmemh({case_dir, "/nbr.hex"}, neighbor_beats);
    end
    $readmemh({case_dir, "/rec.hex"}, expected_records);
    $display("xcheck: case %s, %0d commands, %0d reference and %0d neighbor beats, %0d records", case_dir,
             command_count, reference_count, neighbor_count, record_count);

    command_index = 0;
    reference_index = 0;
    neighbor_index = 0;
    record_index = 0;
    idle = 0;
    drain = 0;
    edge_number = 0;
    while (drain < DRAIN_CYCLES) begin
      @(posedge clk);
      edge_number++;

      // Show the start state, then check the control outputs from the edge after the first one
      // that samples rst_n low
      if (edge_number == 1) begin
        $display("xcheck: edge 1: cmd_ready %b, ref_ready %b, nbr_ready %b, mv_valid %b, scan_out %h", cmd_ready,
                 ref_ready, nbr_ready, mv_valid, scan_out);
      end else begin
        edges_checked++;
        if ($isunknown(cmd_ready)) begin
          unknown("cmd_ready", edge_number, $sformatf("%b", cmd_ready));
        end
        if ($isunknown(ref_ready)) begin
          unknown("ref_ready", edge_number, $sformatf("%b", ref_ready));
        end
        if ($isunknown(nbr_ready)) begin
          unknown("nbr_ready", edge_number, $sformatf("%b", nbr_ready));
        end
        if ($isunknown(mv_valid)) begin
          unknown("mv_valid", edge_number, $sformatf("%b", mv_valid));
        end
        if (!gates && $isunknown(scan_out)) begin
          unknown("scan_out", edge_number, $sformatf("%b", scan_out));
        end
        if (mv_valid === 1'b1 && $isunknown(mv_data)) begin
          unknown("mv_data of a valid record", edge_number, $sformatf("%h", mv_data));
        end
      end

      // Count the transfers of this edge
      progress = 1'b0;
      if (rst_n) begin
        if (cmd_valid && cmd_ready === 1'b1) begin
          command_index++;
          progress = 1'b1;
        end
        if (ref_valid && ref_ready === 1'b1) begin
          reference_index++;
          progress = 1'b1;
        end
        if (nbr_valid && nbr_ready === 1'b1) begin
          neighbor_index++;
          progress = 1'b1;
        end
        if (mv_valid === 1'b1 && mv_ready) begin
          if (record_index >= record_count) begin
            failures++;
            $display("xcheck:   edge %0d: extra record %h", edge_number, mv_data);
          end else if (mv_data !== expected_records[record_index]) begin
            failures++;
            $display("xcheck:   edge %0d: record %0d is %h, expected %h", edge_number, record_index, mv_data,
                     expected_records[record_index]);
          end else begin
            $display("xcheck: record %0d at edge %0d", record_index, edge_number);
          end
          record_index++;
          progress = 1'b1;
        end
      end
      idle = progress ? 0 : idle + 1;
      if (idle >= WATCHDOG_CYCLES) begin
        $display("xcheck: FAIL: no transfer for %0d cycles, %0d of %0d records", idle, record_index, record_count);
        $fatal(1, "xcheck: FAIL");
      end
      if (record_index >= record_count) begin
        drain++;
      end

      // Drive the next beats on the falling edge, after rst_n has been low for a few edges
      @(negedge clk);
      if (edge_number == RESET_CYCLES) begin
        rst_n = 1'b1;
        $display("xcheck: rst_n released after %0d edges", RESET_CYCLES);
      end
      cmd_valid = rst_n && edge_number >= RESET_CYCLES + idle_cycles && command_index < command_count;
      cmd_data = cmd_valid ? command_words[command_index] : '0;
      ref_valid = rst_n && edge_number >= RESET_CYCLES + idle_cycles && reference_index < reference_count;
      ref_data = ref_valid ? reference_beats[reference_index] : '0;
      nbr_valid = rst_n && edge_number >= RESET_CYCLES + idle_cycles && neighbor_index < neighbor_count;
      nbr_data = nbr_valid ? neighbor_beats[neighbor_index] : '0;
    end

    // Judge the run
    if (reference_index != reference_count || neighbor_index != neighbor_count || command_index != command_count) begin
      failures++;
      $display("xcheck:   %0d of %0d commands, %0d of %0d reference and %0d of %0d neighbor beats taken",
               command_index, command_count, reference_index, reference_count, neighbor_index, neighbor_count);
    end
    $display("xcheck: %0d edges checked, %0d records, %0d failures", edges_checked, record_index, failures);
    if (failures != 0) begin
      $fatal(1, "xcheck: FAIL");
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
