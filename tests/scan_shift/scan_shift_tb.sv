// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_STEPS = 16384;
  localparam int SEGMENT = 64;
  localparam int MAX_REPORTED = 4;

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
  logic         mv_ready = 1'b0;
  logic [95:0]  mv_data;
  logic         scan_en = 1'b1;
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

  logic [31:0] chain_length [CHAINS];
  logic [MAX_STEPS-1:0] observed [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int longest;
  int margin;
  int flush_steps;
  int fill_steps;
  int total_steps;
  int period_ps;
  real period_ns;
  string chain_file;

  // Input bit of a chain: zeros, then alternating and walking-one segments, then zeros
  function automatic logic stimulus(int chain, int step);
    int position;
    if (step < flush_steps || step >= flush_steps + fill_steps) begin
      return 1'b0;
    end
    position = step - flush_steps;
    if ((position / SEGMENT) % 2 == 0) begin
      return 1'((position + chain) % 2);
    end
    return 1'((position % SEGMENT) == SEGMENT / CHAINS * chain);
  endfunction

  // Expected scan output: the input one chain length earlier, inverted by an odd chain
  function automatic logic expected(int chain, int step, int length, logic inverts);
    return stimulus(chain, step - length) ^ inverts;
  endfunction

  // Find a length and polarity that explain a failed chain's output
  task automatic diagnose(int chain);
    for (int length = 1; length < flush_steps; length++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        int step;
        step = length;
        while (step < total_steps && observed[chain][step] === expected(chain, step, length, 1'(inverts))) begin
          step++;
        end
        if (step == total_steps) begin
          $display("scan_shift:   chain %0d behaves as %0d %s flops", chain, length,
                   inverts ? "inverting" : "non-inverting");
          return;
        end
      end
    end
    $display("scan_shift:   chain %0d matches no chain of any length", chain);
  endtask

  // Clock
  initial begin
    if (!$value$plusargs("period_ps=%d", period_ps)) begin
      period_ps = 10000;
    end
    period_ns = period_ps / 1000.0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    int failed;
    logic level;
    logic inverts;

    // Read the chain lengths
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan_shift: FAIL: no +chains=FILE");
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 16;
    end
    foreach (chain_length[chain]) begin
      chain_length[chain] = '0;
    end
    $readmemh(chain_file, chain_length);
    longest = 0;
    foreach (chain_length[chain]) begin
      if (chain_length[chain] == 0 || chain_length[chain] >= MAX_STEPS / 3 - margin) begin
        $fatal(1, "scan_shift: FAIL: chain %0d has length %0d in %s", chain, chain_length[chain], chain_file);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    flush_steps = longest + margin;
    fill_steps = longest + margin;
    total_steps = flush_steps + fill_steps + longest + margin;
    $display("scan_shift: %0d chains, longest %0d flops, shifting %0d steps at %.1f ns", CHAINS, longest,
             total_steps, period_ns);

    // Shift: sample each output and drive each input on the falling edge
    for (int step = 0; step < total_steps; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = chain_length[chain];
        inverts = length % 2 == 1;
        observed[chain][step] = scan_out[chain];
        if (step >= length) begin
          checked[chain]++;
          if (scan_out[chain] !== expected(chain, step, length, inverts)) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTED) begin
              $display("scan_shift:   chain %0d step %0d: scan_out %b, expected %b", chain, step, scan_out[chain],
                       expected(chain, step, length, inverts));
            end
          end
        end
        scan_in[chain] = stimulus(chain, step);
      end

      // Report the flushed level, which gives each chain's polarity
      if (step == flush_steps) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          level = observed[chain][step];
          inverts = chain_length[chain] % 2 == 1;
          $display("scan_shift: chain %2d, %0d flops, flushed with 0, scan_out %b, %s", chain, chain_length[chain],
                   level, level === inverts ? (inverts ? "inverting as an odd chain must" :
                   "non-inverting as an even chain must") : "polarity WRONG");
        end
        $display("scan_shift: pattern of %0d bits going in", fill_steps);
      end
      if (step == flush_steps + fill_steps) begin
        $display("scan_shift: pattern in, draining %0d steps", total_steps - step);
      end
    end

    // Judge each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan_shift: pass  chain %2d, %0d flops, %0d bits checked", chain, chain_length[chain],
                 checked[chain]);
      end else begin
        failed++;
        $display("scan_shift: FAIL  chain %2d, %0d flops, %0d of %0d bits wrong", chain, chain_length[chain],
                 mismatches[chain], checked[chain]);
        diagnose(chain);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan_shift: FAIL");
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
