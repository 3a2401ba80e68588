// Butterfly FIR that computes the x output and then the y output of each symbol on clk_fast.
module beq_fir_array #(
  parameter int TAPS = 7
) (
  input  logic                 clk_fast,      // root branch
  input  logic                 clk_half,
  input  logic                 rst_fast,
  input  logic                 rst_half,
  input  logic                 scan_en,
  input  logic                 half_phase,    // div_count[0]
  input  logic [16*TAPS-1:0]   line_x,
  input  logic [16*TAPS-1:0]   line_y,
  input  logic                 line_valid,
  input  logic                 line_valid_next,
  input  logic                 line_counted,
  input  logic                 line_first,
  input  logic                 line_last,
  input  logic [80*TAPS-1:0]   taps,
  output logic [19:0]          zx,
  output logic [19:0]          zy,
  output logic                 z_valid,
  output logic                 z_counted,
  output logic                 z_first,
  output logic                 z_last
);

  localparam int PRODUCTS = 4 * TAPS;
  localparam int SUM_WIDTH = $clog2(PRODUCTS) + 17;
  localparam int SHIFTED_WIDTH = SUM_WIDTH - 8;

  // FLAG PIPELINE
  logic [3:0] flags_line;
  logic [3:0] flags_second;
  logic [3:0] flags_third;

  assign flags_line = {line_last, line_first, line_counted, line_valid};

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      flags_second <= '0;
      flags_third <= '0;
      {z_last, z_first, z_counted, z_valid} <= '0;
    end else begin
      flags_second <= flags_line;
      flags_third <= flags_second;
      {z_last, z_first, z_counted, z_valid} <= flags_third;
    end
  end

  // LANE CLOCK
  // Open from the clk_fast cycle after a symbol enters the delay line until
  // its y sum is in the last stage. The window comes from clk_half flags, so
  // it is registered on clk_fast beside the gate and no crossing ends at the
  // gate. At an edge that is also a clk_half edge the register takes the
  // flags' next values, so the window keeps its clk_fast edges exactly.
  logic lanes_now;
  logic lanes_next;
  logic lanes_open;
  logic lanes_enable;
  logic clk_lanes;

  assign lanes_now = line_valid | flags_second[0] | flags_third[0];
  assign lanes_next = line_valid_next | ((line_valid | flags_second[0]) & ~rst_half);

  always_ff @(posedge clk_fast) begin
    lanes_open <= half_phase ? lanes_next : lanes_now;
  end

  assign lanes_enable = lanes_open | rst_fast;

  beq_clock_gate u_gate (
    .clk         (clk_fast),
    .enable      (lanes_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lanes)
  );

  // BOOTH DIGITS
  // Digit d of an 8-bit sample is {neg, two, one} from bits 2d+1, 2d and 2d-1.
  function automatic logic [11:0] booth_digits(input logic [7:0] sample);
    logic [8:0] extended;
    logic [11:0] digits;
    extended = {sample, 1'b0};
    for (int d = 0; d < 4; d++) begin
      digits[3*d] = extended[2*d+1] ^ extended[2*d];
      digits[3*d+1] = (extended[2*d+2] ^ extended[2*d+1]) & ~(extended[2*d+1] ^ extended[2*d]);
      digits[3*d+2] = extended[2*d+2];
    end
    return digits;
  endfunction

  // One row of d times a 10-bit tap, before the carry-in of a negative digit.
  function automatic logic [10:0] booth_row(input logic [1:0] magnitude, input logic [9:0] tap, input logic invert);
    logic [10:0] single;
    logic [10:0] double;
    single = {tap[9], tap};
    double = {tap, 1'b0};
    return ((single & {11{magnitude[0]}}) | (double & {11{magnitude[1]}})) ^ {11{invert}};
  endfunction

  // LANES
  logic [44*PRODUCTS-1:0] partial_real;
  logic [4*PRODUCTS-1:0]  negate_real;
  logic [44*PRODUCTS-1:0] partial_imag;
  logic [4*PRODUCTS-1:0]  negate_imag;

  for (genvar k = 0; k < TAPS; k++) begin : gen_lane
    logic        select_y;        // y taps in this clk_fast cycle
    logic [19:0] tap_x_input;     // xx or yx
    logic [19:0] tap_y_input;     // xy or yy
    logic [19:0] operand_x_input;
    logic [19:0] operand_y_input;
    logic [11:0] digits_x_real;
    logic [11:0] digits_x_imag;
    logic [11:0] digits_y_real;
    logic [11:0] digits_y_imag;

    // TAP SELECT
    // Runs on the ungated branch so that it follows div_count whatever edge
    // the lane gate last closed on.
    always_ff @(posedge clk_fast) begin
      select_y <= ~half_phase;
    end

    // OPERANDS
    assign tap_x_input = select_y ? taps[20*(2*TAPS+k) +: 20] : taps[20*k +: 20];
    assign tap_y_input = select_y ? taps[20*(3*TAPS+k) +: 20] : taps[20*(TAPS+k) +: 20];

    always_ff @(posedge clk_lanes) begin
      operand_x_input <= tap_x_input;
      operand_y_input <= tap_y_input;
      digits_x_real <= booth_digits(line_x[16*k +: 8]);
      digits_x_imag <= booth_digits(line_x[16*k+8 +: 8]);
      digits_y_real <= booth_digits(line_y[16*k +: 8]);
      digits_y_imag <= booth_digits(line_y[16*k+8 +: 8]);
    end

    // PARTIAL PRODUCTS
    // Real part: dxI*wI - dxQ*wQ + dyI*vI - dyQ*vQ, the subtracted products
    // taking every digit with its sign flipped.
    // Imaginary part: dxI*wQ + dxQ*wI + dyI*vQ + dyQ*vI.
    for (genvar d = 0; d < 4; d++) begin : gen_digit
      localparam int ROW = d * PRODUCTS + 4 * k;

      logic [2:0] digit_x_real;
      logic [2:0] digit_x_imag;
      logic [2:0] digit_y_real;
      logic [2:0] digit_y_imag;

      assign digit_x_real = digits_x_real[3*d +: 3];
      assign digit_x_imag = digits_x_imag[3*d +: 3];
      assign digit_y_real = digits_y_real[3*d +: 3];
      assign digit_y_imag = digits_y_imag[3*d +: 3];

      assign partial_real[11*ROW +: 11] = booth_row(digit_x_real[1:0], operand_x_input[9:0], digit_x_real[2]);
      assign partial_real[11*(ROW+1) +: 11] = booth_row(digit_x_imag[1:0], operand_x_input[19:10], ~digit_x_imag[2]);
      assign partial_real[11*(ROW+2) +: 11] = booth_row(digit_y_real[1:0], operand_y_input[9:0], digit_y_real[2]);
      assign partial_real[11*(ROW+3) +: 11] = booth_row(digit_y_imag[1:0], operand_y_input[19:10], ~digit_y_imag[2]);
      assign negate_real[ROW] = digit_x_real[2];
      assign negate_real[ROW+1] = ~digit_x_imag[2];
      assign negate_real[ROW+2] = digit_y_real[2];
      assign negate_real[ROW+3] = ~digit_y_imag[2];

      assign partial_imag[11*ROW +: 11] = booth_row(digit_x_real[1:0], operand_x_input[19:10], digit_x_real[2]);
      assign partial_imag[11*(ROW+1) +: 11] = booth_row(digit_x_imag[1:0], operand_x_input[9:0], digit_x_imag[2]);
      assign partial_imag[11*(ROW+2) +: 11] = booth_row(digit_y_real[1:0], operand_y_input[19:10], digit_y_real[2]);
      assign partial_imag[11*(ROW+3) +: 11] = booth_row(digit_y_imag[1:0], operand_y_input[9:0], digit_y_imag[2]);
      assign negate_imag[ROW] = digit_x_real[2];
      assign negate_imag[ROW+1] = digit_x_imag[2];
      assign negate_imag[ROW+2] = digit_y_real[2];
      assign negate_imag[ROW+3] = digit_y_imag[2];
    end
  end

  // TREES
  logic [SHIFTED_WIDTH-1:0] sum_real;
  logic [SHIFTED_WIDTH-1:0] sum_imag;

  beq_csa_tree #(
    .PRODUCTS  (PRODUCTS),
    .SUM_WIDTH (SUM_WIDTH),
    .DROP      (8)
  ) u_tree_real (
    .clk     (clk_lanes),
    .partial (partial_real),
    .negate  (negate_real),
    .sum     (sum_real)
  );

  beq_csa_tree #(
    .PRODUCTS  (PRODUCTS),
    .SUM_WIDTH (SUM_WIDTH),
    .DROP      (8)
  ) u_tree_imag (
    .clk     (clk_lanes),
    .partial (partial_imag),
    .negate  (negate_imag),
    .sum     (sum_imag)
  );

  // SATURATION
  function automatic logic [9:0] saturate(input logic [SHIFTED_WIDTH-1:0] value);
    if (value[SHIFTED_WIDTH-1:9] == '0 || value[SHIFTED_WIDTH-1:9] == '1) begin
      return value[9:0];
    end
    return value[SHIFTED_WIDTH-1] ? 10'h200 : 10'h1ff;
  endfunction

  logic [19:0] z_saturated;
  logic [19:0] z_held;

  assign z_saturated = {saturate(sum_imag), saturate(sum_real)};

  // The x result leaves the last stage when the y result enters it, so it
  // waits one clk_fast cycle here.
  always_ff @(posedge clk_lanes) begin
    z_held <= z_saturated;
  end

  // OUTPUT
  always_ff @(posedge clk_half) begin
    zx <= z_held;
    zy <= z_saturated;
  end

endmodule
