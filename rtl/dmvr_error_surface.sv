// Error-surface fit of one axis

module dmvr_error_surface
  import dmvr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 start,
  input  logic                 fit_enable,
  input  logic [COST_BITS-1:0] cost_center,
  input  logic [COST_BITS-1:0] cost_negative,
  input  logic [COST_BITS-1:0] cost_positive,
  output logic                 done,
  output logic signed [4:0]    fraction
);

  // The quotient has four bits because the strict minimum keeps it at 8 or below.
  localparam int DIVIDEND_BITS = COST_BITS + 5;

  // Sequence, one bit per cycle after start
  logic [6:0] phase_q;
  logic       done_q;

  // Operands
  logic                 enable_q;
  logic [COST_BITS-1:0] center_q;
  logic [COST_BITS-1:0] negative_q;
  logic [COST_BITS-1:0] positive_q;

  // Numerator and denominator
  logic                 fit_q;
  logic                 num_negative_q;
  logic [COST_BITS-1:0] num_magnitude_q;
  logic [COST_BITS:0]   neighbor_sum_q;
  logic [COST_BITS:0]   den_q;

  // Restoring division
  logic [DIVIDEND_BITS-1:0] remainder_q;
  logic [DIVIDEND_BITS-1:0] divisor_q;
  logic [2:0]               quotient_q;
  logic signed [4:0]        fraction_q;

  logic [COST_BITS:0]       negative_minus_positive;
  logic [COST_BITS-1:0]     positive_minus_negative;
  logic [DIVIDEND_BITS:0]   difference;
  logic                     quotient_bit;
  logic [3:0]               quotient;
  logic [3:0]               magnitude;

  // Step the sequence; a new start abandons a fit in progress
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= '0;
      done_q <= 1'b0;
    end else begin
      phase_q <= start ? 7'b0000001 : {phase_q[5:0], 1'b0};
      done_q <= phase_q[6] && !start;
    end
  end

  // Register the operands
  always_ff @(posedge clk) begin
    if (start) begin
      enable_q <= fit_enable;
      center_q <= cost_center;
      negative_q <= cost_negative;
      positive_q <= cost_positive;
    end
  end

  // Form the numerator, the strict-minimum test and the neighbor sum
  assign negative_minus_positive = {1'b0, negative_q} - {1'b0, positive_q};
  assign positive_minus_negative = positive_q - negative_q;

  always_ff @(posedge clk) begin
    if (phase_q[0]) begin
      fit_q <= enable_q && center_q < negative_q && center_q < positive_q;
      num_negative_q <= negative_minus_positive[COST_BITS];
      num_magnitude_q <= negative_minus_positive[COST_BITS] ? positive_minus_negative : negative_minus_positive[COST_BITS-1:0];
      neighbor_sum_q <= {1'b0, negative_q} + {1'b0, positive_q};
    end
  end

  // Form the denominator a cycle later, so that no phase adds three words
  always_ff @(posedge clk) begin
    if (phase_q[1]) begin
      den_q <= neighbor_sum_q - {center_q, 1'b0};
    end
  end

  // Load 16 |num| + den against 2 den aligned to the top quotient bit
  always_ff @(posedge clk) begin
    if (phase_q[2]) begin
      remainder_q <= {num_magnitude_q, 4'b0000} + DIVIDEND_BITS'(den_q);
      divisor_q <= {den_q, 4'b0000};
    end else if (|phase_q[6:3]) begin
      remainder_q <= quotient_bit ? difference[DIVIDEND_BITS-1:0] : remainder_q;
      divisor_q <= divisor_q >> 1;
    end
  end

  // Subtract the divisor when it fits
  assign difference = {1'b0, remainder_q} - {1'b0, divisor_q};
  assign quotient_bit = !difference[DIVIDEND_BITS];
  assign quotient = {quotient_q, quotient_bit};

  always_ff @(posedge clk) begin
    if (|phase_q[5:3]) begin
      quotient_q <= quotient[2:0];
    end
  end

  // Saturate, apply the sign and hold the result
  assign magnitude = (quotient[3] && quotient[2:0] != 3'b000) ? 4'd8 : quotient;

  always_ff @(posedge clk) begin
    if (reset) begin
      fraction_q <= '0;
    end else if (phase_q[6] && !start) begin
      if (!fit_q) begin
        fraction_q <= '0;
      end else if (num_negative_q) begin
        fraction_q <= -$signed({1'b0, magnitude});
      end else begin
        fraction_q <= $signed({1'b0, magnitude});
      end
    end
  end

  assign done = done_q;
  assign fraction = fraction_q;

endmodule
