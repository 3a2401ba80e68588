// Tap accumulators with sign-data update, step shift, saturation and constrained mirror.
module beq_tap_update #(
  parameter int TAPS = 7
) (
  input  logic                 clk_half,
  input  logic                 rst_half,
  input  logic                 scan_en,
  input  logic [16*TAPS-1:0]   line_x,
  input  logic [16*TAPS-1:0]   line_y,
  input  logic [19:0]          ex,
  input  logic [19:0]          ey,
  input  logic                 e_valid,
  input  logic [1:0]           pass_mode,
  input  logic [3:0]           pass_step,
  input  logic                 load_toggle,
  input  logic                 load_toggle_next,  // load_toggle after the next clk_quarter edge
  input  logic                 quarter_phase,     // div_count[1]
  input  logic                 load_init,
  input  logic [80*TAPS-1:0]   load_taps,
  output logic [80*TAPS-1:0]   taps
);

  localparam int CENTER = (TAPS - 1) / 2;
  localparam int SIGN_DELAY = 6;            // edges 2 to 7
  localparam logic [19:0] ONE = 20'h40000;  // 1.0 as a tap, shifted by 10

  // EDGE 7 ERROR
  logic        load_toggle_half;  // load_toggle as clk_half sees it
  logic        load_seen;
  logic        load_now;
  logic        update_valid;
  logic [19:0] error_x;
  logic [19:0] error_y;
  logic        lanes_enable;

  // Registered on clk_half first, as in the error unit, because it reaches
  // the lane gates.
  always_ff @(posedge clk_half) begin
    load_toggle_half <= quarter_phase ? load_toggle_next : load_toggle;
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      load_seen <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      load_seen <= load_toggle_half;
      update_valid <= e_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    error_x <= ex;
    error_y <= ey;
  end

  assign load_now = load_toggle_half ^ load_seen;
  assign lanes_enable = update_valid | load_now | rst_half;

  // LANE RESULTS SHARED WITH THE MIRROR LANE
  logic [23:0] gradient_yx [TAPS];    // {Q, I}
  logic [23:0] gradient_yy [TAPS];
  logic [19:0] negated_xx_imag [TAPS];
  logic [19:0] negated_xy_real [TAPS];
  logic [39:0] loaded_xx [TAPS];
  logic [39:0] loaded_xy [TAPS];

  // LANES
  for (genvar k = 0; k < TAPS; k++) begin : gen_lane
    localparam int MIRROR = TAPS - 1 - k;

    logic               clk_lane;
    logic [3:0]         sign_delay [SIGN_DELAY];
    logic signed [19:0] acc_xx_real;
    logic signed [19:0] acc_xx_imag;
    logic signed [19:0] acc_xy_real;
    logic signed [19:0] acc_xy_imag;
    logic signed [19:0] acc_yx_real;
    logic signed [19:0] acc_yx_imag;
    logic signed [19:0] acc_yy_real;
    logic signed [19:0] acc_yy_imag;

    // PASS SETTINGS
    // Each lane keeps its own copy so that the shifter and mode selects are
    // buffered inside the lane. The sequencer changes them by the first line
    // of a pass, at least eight cycles before its first update.
    logic [3:0] step;
    logic       constrained;

    always_ff @(posedge clk_half) begin
      step <= pass_step;
      constrained <= pass_mode == 2'd0;
    end

    // SAMPLE SIGNS
    always_ff @(posedge clk_half) begin
      sign_delay[0] <= {line_y[16*k+15], line_y[16*k+7], line_x[16*k+15], line_x[16*k+7]};
      for (int stage = 1; stage < SIGN_DELAY; stage++) begin
        sign_delay[stage] <= sign_delay[stage-1];
      end
    end

    // SIGN-DATA PRODUCTS
    // e * conj(sgn(d)) for each filter. In constrained passes conj(ey) * sy
    // and conj(ey) * sx of the mirror lane are the conjugates of that lane's
    // yy and yx products, which are not used for its own update then.
    logic               x_real_negative;
    logic               x_imag_negative;
    logic               y_real_negative;
    logic               y_imag_negative;
    logic signed [11:0] own_xx_real;
    logic signed [11:0] own_xx_imag;
    logic signed [11:0] own_xy_real;
    logic signed [11:0] own_xy_imag;
    logic signed [11:0] mirror_yx_real;
    logic signed [11:0] mirror_yx_imag;
    logic signed [11:0] mirror_yy_real;
    logic signed [11:0] mirror_yy_imag;
    logic signed [12:0] gradient_xx_real;
    logic signed [12:0] gradient_xx_imag;
    logic signed [12:0] gradient_xy_real;
    logic signed [12:0] gradient_xy_imag;

    assign {y_imag_negative, y_real_negative, x_imag_negative, x_real_negative} = sign_delay[SIGN_DELAY-1];

    assign own_xx_real = term(error_x[9:0], x_real_negative) + term(error_x[19:10], x_imag_negative);
    assign own_xx_imag = term(error_x[19:10], x_real_negative) + term(error_x[9:0], ~x_imag_negative);
    assign own_xy_real = term(error_x[9:0], y_real_negative) + term(error_x[19:10], y_imag_negative);
    assign own_xy_imag = term(error_x[19:10], y_real_negative) + term(error_x[9:0], ~y_imag_negative);
    assign gradient_yx[k][11:0] = term(error_y[9:0], x_real_negative) + term(error_y[19:10], x_imag_negative);
    assign gradient_yx[k][23:12] = term(error_y[19:10], x_real_negative) + term(error_y[9:0], ~x_imag_negative);
    assign gradient_yy[k][11:0] = term(error_y[9:0], y_real_negative) + term(error_y[19:10], y_imag_negative);
    assign gradient_yy[k][23:12] = term(error_y[19:10], y_real_negative) + term(error_y[9:0], ~y_imag_negative);

    assign mirror_yx_real = constrained ? gradient_yx[MIRROR][11:0] : '0;
    assign mirror_yx_imag = constrained ? gradient_yx[MIRROR][23:12] : '0;
    assign mirror_yy_real = constrained ? gradient_yy[MIRROR][11:0] : '0;
    assign mirror_yy_imag = constrained ? gradient_yy[MIRROR][23:12] : '0;

    assign gradient_xx_real = 13'(own_xx_real) + 13'(mirror_yy_real);
    assign gradient_xx_imag = 13'(own_xx_imag) - 13'(mirror_yy_imag);
    assign gradient_xy_real = 13'(own_xy_real) - 13'(mirror_yx_real);
    assign gradient_xy_imag = 13'(own_xy_imag) + 13'(mirror_yx_imag);

    // ACCUMULATE
    logic signed [19:0] next_xx_real;
    logic signed [19:0] next_xx_imag;
    logic signed [19:0] next_xy_real;
    logic signed [19:0] next_xy_imag;
    logic signed [19:0] next_yx_real;
    logic signed [19:0] next_yx_imag;
    logic signed [19:0] next_yy_real;
    logic signed [19:0] next_yy_imag;

    assign next_xx_real = accumulate(acc_xx_real, gradient_xx_real, step);
    assign next_xx_imag = accumulate(acc_xx_imag, gradient_xx_imag, step);
    assign next_xy_real = accumulate(acc_xy_real, gradient_xy_real, step);
    assign next_xy_imag = accumulate(acc_xy_imag, gradient_xy_imag, step);
    assign next_yx_real = accumulate(acc_yx_real, 13'($signed(gradient_yx[k][11:0])), step);
    assign next_yx_imag = accumulate(acc_yx_imag, 13'($signed(gradient_yx[k][23:12])), step);
    assign next_yy_real = accumulate(acc_yy_real, 13'($signed(gradient_yy[k][11:0])), step);
    assign next_yy_imag = accumulate(acc_yy_imag, 13'($signed(gradient_yy[k][23:12])), step);

    // The mirror lane takes -xx.Q and -xy.I. They come from a subtraction of
    // their own beside the update, to keep a negation out of the update path.
    assign negated_xx_imag[k] = accumulate_negated(acc_xx_imag, gradient_xx_imag, step);
    assign negated_xy_real[k] = accumulate_negated(acc_xy_real, gradient_xy_real, step);

    // LOAD
    logic [19:0] stored_xx;
    logic [19:0] stored_xy;

    assign stored_xx = load_taps[20*k +: 20];
    assign stored_xy = load_taps[20*(TAPS+k) +: 20];

    assign loaded_xx[k] = load_init ? ((k == CENTER) ? {20'd0, ONE} : '0) : {stored_xx[19:10], 10'd0, stored_xx[9:0], 10'd0};
    assign loaded_xy[k] = load_init ? '0 : {stored_xy[19:10], 10'd0, stored_xy[9:0], 10'd0};

    // MIRROR INPUTS
    // yy[k] = conj(xx[TAPS-1-k]) and yx[k] = -conj(xy[TAPS-1-k]), from the
    // mirror lane's values of this same edge.
    logic [39:0] mirror_update_yy;
    logic [39:0] mirror_update_yx;
    logic [39:0] mirror_load_yy;
    logic [39:0] mirror_load_yx;

    assign mirror_update_yy = {negated_xx_imag[MIRROR], gen_lane[MIRROR].next_xx_real};
    assign mirror_update_yx = {gen_lane[MIRROR].next_xy_imag, negated_xy_real[MIRROR]};
    assign mirror_load_yy = {negate_saturate(loaded_xx[MIRROR][39:20]), loaded_xx[MIRROR][19:0]};
    assign mirror_load_yx = {loaded_xy[MIRROR][39:20], negate_saturate(loaded_xy[MIRROR][19:0])};

    // ACCUMULATORS
    // The lane gate opens only for reset, a load or an update, so the
    // registers hold through it and need no hold path.
    beq_clock_gate u_gate (
      .clk         (clk_half),
      .enable      (lanes_enable),
      .test_enable (scan_en),
      .gated_clk   (clk_lane)
    );

    always_ff @(posedge clk_lane) begin
      if (rst_half) begin
        {acc_xx_imag, acc_xx_real} <= '0;
        {acc_xy_imag, acc_xy_real} <= '0;
        {acc_yx_imag, acc_yx_real} <= '0;
        {acc_yy_imag, acc_yy_real} <= '0;
      end else if (load_now) begin
        {acc_xx_imag, acc_xx_real} <= loaded_xx[k];
        {acc_xy_imag, acc_xy_real} <= loaded_xy[k];
        {acc_yx_imag, acc_yx_real} <= mirror_load_yx;
        {acc_yy_imag, acc_yy_real} <= mirror_load_yy;
      end else if (constrained) begin
        {acc_xx_imag, acc_xx_real} <= {next_xx_imag, next_xx_real};
        {acc_xy_imag, acc_xy_real} <= {next_xy_imag, next_xy_real};
        {acc_yx_imag, acc_yx_real} <= mirror_update_yx;
        {acc_yy_imag, acc_yy_real} <= mirror_update_yy;
      end else begin
        {acc_xx_imag, acc_xx_real} <= {next_xx_imag, next_xx_real};
        {acc_xy_imag, acc_xy_real} <= {next_xy_imag, next_xy_real};
        {acc_yx_imag, acc_yx_real} <= {next_yx_imag, next_yx_real};
        {acc_yy_imag, acc_yy_real} <= {next_yy_imag, next_yy_real};
      end
    end

    // TAPS
    assign taps[20*k +: 20] = {acc_xx_imag[19:10], acc_xx_real[19:10]};
    assign taps[20*(TAPS+k) +: 20] = {acc_xy_imag[19:10], acc_xy_real[19:10]};
    assign taps[20*(2*TAPS+k) +: 20] = {acc_yx_imag[19:10], acc_yx_real[19:10]};
    assign taps[20*(3*TAPS+k) +: 20] = {acc_yy_imag[19:10], acc_yy_real[19:10]};
  end

  // HELPERS
  // One part of the error with the sign of a sample applied.
  function automatic logic signed [11:0] term(input logic signed [9:0] value, input logic negative);
    return negative ? -12'(value) : 12'(value);
  endfunction

  // (D << 11) >>> step
  function automatic logic signed [23:0] scale(input logic signed [12:0] gradient, input logic [3:0] step);
    logic signed [23:0] scaled;
    scaled = {gradient, 11'd0};
    return scaled >>> step;
  endfunction

  // acc - ((D << 11) >>> step), saturated to 20 bits.
  function automatic logic signed [19:0] accumulate(input logic signed [19:0] acc, input logic signed [12:0] gradient, input logic [3:0] step);
    logic signed [24:0] difference;
    difference = 25'(acc) - 25'(scale(gradient, step));
    if (difference > 25'sd524287) begin
      return 20'h7ffff;
    end
    if (difference < -25'sd524288) begin
      return 20'h80000;
    end
    return difference[19:0];
  endfunction

  // The negated update, saturated to +-(2^19 - 1) as the negation of the
  // saturated update would be.
  function automatic logic signed [19:0] accumulate_negated(input logic signed [19:0] acc, input logic signed [12:0] gradient, input logic [3:0] step);
    logic signed [24:0] difference;
    difference = 25'(scale(gradient, step)) - 25'(acc);
    if (difference > 25'sd524287) begin
      return 20'h7ffff;
    end
    if (difference < -25'sd524287) begin
      return 20'h80001;
    end
    return difference[19:0];
  endfunction

  function automatic logic [19:0] negate_saturate(input logic [19:0] value);
    if (value == 20'h80000) begin
      return 20'h7ffff;
    end
    return -value;
  endfunction

endmodule
