// Clock dividers, scan bypass, capture clock select and reset sequencing.
module beq_clocks (
  input  logic       clk_fast,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       clk_cap,
  input  logic       cap_rst_n,
  output logic       clk_fast_gated,
  output logic       clk_half,
  output logic       clk_quarter,
  output logic       clk_capture,
  output logic       rst_fast,        // active high, on clk_fast_gated
  output logic       rst_half,        // active high, on clk_half
  output logic       rst_quarter,     // active high, on clk_quarter
  output logic       rst_cap,         // active high, on clk_capture
  output logic [1:0] div_count
);

  localparam int HOLD_STAGES = 9;

  logic                   released;        // rst_n high, seen on the root
  logic [HOLD_STAGES-1:0] hold_delay;
  logic                   divider_reset;
  logic                   divider_started;
  logic                   reset_request;
  logic                   fast_enable;
  logic                   fast_gate_enable;
  logic                   quarter_enable;
  logic                   cap_released;

  // ROOT RESET SYNCHRONIZER
  beq_sync #(
    .WIDTH (1)
  ) u_sync_rst (
    .clk (clk_fast),
    .rst (1'b0),
    .d   (rst_n),
    .q   (released)
  );

  // DIVIDER COUNTER
  // The counter is stopped only after rst_n has been low for HOLD_STAGES
  // cycles, so the divided domains have taken their reset on running clocks
  // before their clocks stop. It restarts as soon as rst_n is released.
  always_ff @(posedge clk_fast) begin
    hold_delay <= {hold_delay[HOLD_STAGES-2:0], ~released};
  end

  assign divider_reset = hold_delay[HOLD_STAGES-1] & ~released;

  always_ff @(posedge clk_fast) begin
    if (divider_reset) begin
      div_count <= 2'd0;
    end else begin
      div_count <= div_count + 2'd1;
    end
  end

  // DOMAIN RESET RELEASE
  // The request drops at the edge where div_count becomes 3 on the second
  // lap after the counter starts, so rst_fast, rst_half and rst_quarter all
  // fall at the next edge, a common rising edge of the three clocks. The
  // second lap gives the divided domains two edges of reset on known clocks.
  always_ff @(posedge clk_fast) begin
    divider_started <= released & (divider_started | (div_count == 2'd3));
  end

  always_ff @(posedge clk_fast) begin
    reset_request <= ~released | (reset_request & ~(divider_started & (div_count == 2'd2)));
  end

  // FAST BRANCH ENABLE
  // A register rather than a tie, so the timer passes clock edges through
  // the fast gate. It has no reset and powers up in either state, so the
  // gate is also enabled straight from rst_n: while rst_n is low the fast
  // branch, and the port registers on it, take every clk_fast edge from the
  // first. The register is set by the first edge with rst_n low and holds
  // the gate open after the release.
  always_ff @(posedge clk_fast) begin
    if (!rst_n | !released) begin
      fast_enable <= 1'b1;
    end
  end

  assign fast_gate_enable = fast_enable | ~rst_n;

  // DIVIDER GATES
  assign quarter_enable = (div_count == 2'd3);

  beq_clock_gate u_gate_fast (
    .clk         (clk_fast),
    .enable      (fast_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_fast_gated)
  );

  beq_clock_gate u_gate_half (
    .clk         (clk_fast),
    .enable      (div_count[0]),
    .test_enable (scan_mode),
    .gated_clk   (clk_half)
  );

  beq_clock_gate u_gate_quarter (
    .clk         (clk_fast),
    .enable      (quarter_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_quarter)
  );

  // DOMAIN RESETS
  always_ff @(posedge clk_fast_gated) begin
    rst_fast <= reset_request;
  end

  always_ff @(posedge clk_half) begin
    rst_half <= reset_request;
  end

  always_ff @(posedge clk_quarter) begin
    rst_quarter <= reset_request;
  end

  // CAPTURE CLOCK AND RESET
  beq_clock_mux u_cap_mux (
    .clk0   (clk_cap),
    .clk1   (clk_fast),
    .select (scan_mode),
    .clk    (clk_capture)
  );

  beq_sync #(
    .WIDTH (1)
  ) u_sync_cap_rst (
    .clk (clk_capture),
    .rst (1'b0),
    .d   (cap_rst_n),
    .q   (cap_released)
  );

  always_ff @(posedge clk_capture) begin
    rst_cap <= ~cap_released;
  end

endmodule
