// Distance to an event time, stepped down with the corrected counter.
module engine_countdown #(
  parameter int WIDTH = 19,
  parameter int MAX_STEP = 2,                    // 2, or 4 where a load takes off an owed step
  parameter bit USE_FLOOR = 1'b0,
  parameter logic signed [WIDTH-1:0] FLOOR = '0  // lowest value held, with USE_FLOOR
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    load,          // value before this cycle's step
  input  logic signed [WIDTH-1:0] load_value,
  input  logic [2:0]              step,          // counter increment of this cycle, plus any owed step
  output logic signed [WIDTH-1:0] count
);

  logic signed [WIDTH-1:0] base;
  logic signed [WIDTH-1:0] candidate [MAX_STEP + 1];
  logic signed [WIDTH-1:0] next;
  logic                    at_floor;

  assign at_floor = count < FLOOR + WIDTH'(MAX_STEP);

  // Every decrement is formed ahead of the step select, which arrives late.
  assign base = load ? load_value : count;

  for (genvar k = 0; k <= MAX_STEP; k++) begin : g_candidate
    assign candidate[k] = base - WIDTH'(k);
  end

  always_comb begin
    next = candidate[0];
    for (int k = 1; k <= MAX_STEP; k++) begin
      if (step == 3'(k)) begin
        next = candidate[k];
      end
    end
    if (USE_FLOOR && !load && at_floor) begin
      next = count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= USE_FLOOR ? FLOOR : '0;
    end else begin
      count <= next;
    end
  end

endmodule
