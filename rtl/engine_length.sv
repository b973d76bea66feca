// Sequential computation of a burst's length on the line in core cycles.
module engine_length (
  input  logic        clk,
  input  logic        rst_n,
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
    PARITY,
    WORDS,
    CADENCE,
    RESULT
  } step_t;

  step_t       step;
  logic [4:0]  iteration;
  logic [7:0]  remainder;
  logic [19:0] quotient;
  logic [5:0]  multiplier;
  logic [25:0] parity_words;
  logic [26:0] total_words;
  logic        saturated;

  logic [7:0]  divisor;
  logic [8:0]  shifted;
  logic [9:0]  trial;
  logic        fits;
  logic [21:0] cycles_sum;

  // RESTORING DIVISION STEP
  // K = 0 is taken as 1.
  always_comb begin
    if (step == CADENCE) begin
      divisor = 8'd7;
    end else if (info_words == 8'd0) begin
      divisor = 8'd1;
    end else begin
      divisor = info_words;
    end
  end

  assign shifted = {remainder, quotient[19]};
  assign trial = {1'b0, shifted} - {2'b00, divisor};
  assign fits = !trial[9];

  assign cycles_sum = {2'b00, total_words[19:0]} + {1'b0, quotient[19:0], 1'b0}
                    + {21'd0, remainder[2:0] > 3'd4};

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
          if (iteration == 5'd19) begin
            step <= PARITY;
          end
        end
        PARITY: begin
          if (iteration == 5'd5) begin
            step <= WORDS;
          end
        end
        WORDS: begin
          step <= CADENCE;
        end
        CADENCE: begin
          if (iteration == 5'd20 || (iteration != 5'd0 && saturated)) begin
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

  always_ff @(posedge clk) begin
    case (step)
      IDLE: begin
      end
      PREPARE: begin
        // ceil(W / K) as floor((W + K - 1) / K)
        iteration <= '0;
        remainder <= '0;
        quotient <= fs_words + {12'd0, divisor} - 20'd1;
        multiplier <= 6'd42 - {1'b0, extra_puncture};
        parity_words <= '0;
      end
      CODEWORDS: begin
        iteration <= (iteration == 5'd19) ? 5'd0 : iteration + 5'd1;
        remainder <= fits ? trial[7:0] : shifted[7:0];
        quotient <= {quotient[18:0], fits};
      end
      PARITY: begin
        // n * (42 - X), multiplier bits from the top
        iteration <= iteration + 5'd1;
        multiplier <= {multiplier[4:0], 1'b0};
        parity_words <= {parity_words[24:0], 1'b0} + (multiplier[5] ? {6'd0, quotient} : 26'd0);
      end
      WORDS: begin
        total_words <= {19'd0, preamble_count} + 27'd1 + {7'd0, fs_words} + {1'b0, parity_words};
        iteration <= '0;
        remainder <= '0;
      end
      CADENCE: begin
        // M / 7 with the quotient in place of the dividend
        if (iteration == 5'd0) begin
          saturated <= total_words[26:20] != '0;
          quotient <= total_words[19:0];
          iteration <= 5'd1;
        end else begin
          iteration <= iteration + 5'd1;
          remainder <= fits ? trial[7:0] : shifted[7:0];
          quotient <= {quotient[18:0], fits};
        end
      end
      default: begin
        if (saturated || cycles_sum[21:20] != '0) begin
          line_cycles <= '1;
        end else begin
          line_cycles <= cycles_sum[19:0];
        end
      end
    endcase
  end

  assign busy = step != IDLE;

endmodule
