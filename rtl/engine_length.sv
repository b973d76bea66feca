// Burst length on the line in core cycles, by radix-4 division by K and radix-8 division by 7.
module engine_length (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [19:0] fs_words,        // W below 2^20 - 256, valid from the cycle after start to done
  input  logic [7:0]  info_words,      // K, likewise
  input  logic [4:0]  extra_puncture,  // X, likewise
  input  logic [7:0]  preamble_count,  // likewise
  output logic        busy,
  output logic        done,
  output logic [19:0] line_cycles      // saturates at all ones
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    CODEWORDS,
    WORDS,
    CADENCE,
    RESULT
  } step_t;

  step_t       step;
  logic [3:0]  iteration;
  logic [7:0]  divisor;
  logic [9:0]  divisor_triple;
  logic [5:0]  multiplier;
  logic [6:0]  multiplier_triple;
  logic [7:0]  remainder;
  logic [19:0] quotient;
  logic [23:0] parity_words;     // digits so far times (42 - X)
  logic [19:0] total_words;
  logic        saturated;

  logic [7:0]  divisor_next;
  logic [5:0]  multiplier_next;
  logic [9:0]  shifted;
  logic [10:0] trial_single;
  logic [10:0] trial_double;
  logic [10:0] trial_triple;
  logic [1:0]  codeword_digit;
  logic [7:0]  codeword_remainder;
  logic [6:0]  parity_step;
  logic [26:0] line_words;
  logic [3:0]  cadence_trial;
  logic [2:0]  cadence_digit;
  logic [2:0]  cadence_remainder;
  logic [20:0] cycles_sum;

  // OPERANDS
  // K = 0 is taken as 1.
  assign divisor_next = (info_words == 8'd0) ? 8'd1 : info_words;
  assign multiplier_next = 6'd42 - {1'b0, extra_puncture};

  // RADIX-4 STEP BY K
  assign shifted = {remainder, quotient[19:18]};
  assign trial_single = {1'b0, shifted} - {3'b000, divisor};
  assign trial_double = {1'b0, shifted} - {2'b00, divisor, 1'b0};
  assign trial_triple = {1'b0, shifted} - {1'b0, divisor_triple};

  always_comb begin
    if (!trial_triple[10]) begin
      codeword_digit = 2'd3;
      codeword_remainder = trial_triple[7:0];
    end else if (!trial_double[10]) begin
      codeword_digit = 2'd2;
      codeword_remainder = trial_double[7:0];
    end else if (!trial_single[10]) begin
      codeword_digit = 2'd1;
      codeword_remainder = trial_single[7:0];
    end else begin
      codeword_digit = 2'd0;
      codeword_remainder = shifted[7:0];
    end
  end

  // PARITY MULTIPLE
  // The product takes the digit of the step before, so it runs one step behind the division.
  always_comb begin
    case (quotient[1:0])
      2'd0: parity_step = 7'd0;
      2'd1: parity_step = {1'b0, multiplier};
      2'd2: parity_step = {multiplier, 1'b0};
      default: parity_step = multiplier_triple;
    endcase
  end

  // LINE WORDS
  assign line_words = {19'd0, preamble_count} + 27'd1 + {7'd0, fs_words} + {1'b0, parity_words, 2'b00}
                    + {20'd0, parity_step};

  // RADIX-8 STEP BY 7
  always_comb begin
    cadence_remainder = remainder[2:0];
    for (int position = 2; position >= 0; position--) begin
      cadence_trial = {cadence_remainder, quotient[17 + position]};
      cadence_digit[position] = cadence_trial >= 4'd7;
      cadence_remainder = cadence_digit[position] ? 3'(cadence_trial - 4'd7) : cadence_trial[2:0];
    end
  end

  // 9 x floor(M / 7) + r as M + 2 x floor(M / 7)
  assign cycles_sum = {1'b0, total_words} + {2'b00, quotient[17:0], 1'b0} + {20'd0, remainder[2:0] > 3'd4};

  // STEPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (step)
        IDLE: begin
          if (start) begin
            step <= PREPARE;
          end
        end
        PREPARE: begin
          step <= CODEWORDS;
        end
        CODEWORDS: begin
          if (iteration == 4'd9) begin
            step <= WORDS;
          end
        end
        WORDS: begin
          step <= CADENCE;
        end
        CADENCE: begin
          if (iteration == 4'd5) begin
            step <= RESULT;
          end
        end
        default: begin
          step <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // DATAPATH
  // Clocked only while a computation runs; the result holds in between.
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (step != IDLE),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    case (step)
      IDLE: begin
      end
      PREPARE: begin
        // ceil(W / K) as floor((W + K - 1) / K)
        iteration <= '0;
        divisor <= divisor_next;
        divisor_triple <= {1'b0, divisor_next, 1'b0} + {2'b00, divisor_next};
        multiplier <= multiplier_next;
        multiplier_triple <= {multiplier_next, 1'b0} + {1'b0, multiplier_next};
        remainder <= '0;
        quotient <= fs_words + {12'd0, divisor_next} - 20'd1;
      end
      CODEWORDS: begin
        iteration <= iteration + 4'd1;
        remainder <= codeword_remainder;
        quotient <= {quotient[17:0], codeword_digit};
        if (iteration == 4'd0) begin
          parity_words <= '0;
        end else begin
          parity_words <= {parity_words[21:0], 2'b00} + {17'd0, parity_step};
        end
      end
      WORDS: begin
        // M / 7 starts with M[19:18] as the remainder, because it is below 7.
        iteration <= '0;
        saturated <= line_words[26:20] != '0;
        total_words <= line_words[19:0];
        remainder <= {6'd0, line_words[19:18]};
        quotient <= {line_words[17:0], 2'b00};
      end
      CADENCE: begin
        iteration <= iteration + 4'd1;
        remainder <= {5'd0, cadence_remainder};
        quotient <= {quotient[16:0], cadence_digit};
      end
      default: begin
        if (saturated || cycles_sum[20]) begin
          line_cycles <= '1;
        end else begin
          line_cycles <= cycles_sum[19:0];
        end
      end
    endcase
  end

  assign busy = step != IDLE;

endmodule
