// Adaptation error, smoothed MSE and fourth-power phase estimate of the x and y outputs.
module beq_error (
  input  logic        clk_half,
  input  logic        rst_half,
  input  logic        scan_en,
  input  logic [19:0] zx,
  input  logic [19:0] zy,
  input  logic        z_valid,
  input  logic        z_counted,
  input  logic        z_first,
  input  logic        z_last,
  input  logic [1:0]  pass_mode,
  input  logic [11:0] cfg_modulus,
  input  logic [7:0]  cfg_amplitude,
  input  logic [3:0]  cfg_mse_shift,
  input  logic        load_toggle,
  input  logic        load_toggle_next,  // load_toggle after the next clk_quarter edge
  input  logic        quarter_phase,     // div_count[1]
  output logic [19:0] ex,
  output logic [19:0] ey,
  output logic        e_valid,
  output logic        pass_done_toggle,
  output logic [15:0] mse_x,
  output logic [15:0] mse_y
);

  localparam logic [1:0] MODE_DECISION = 2'd2;

  // CONTROL
  logic       clk_error;
  logic       error_enable;
  logic       load_toggle_half;  // load_toggle as clk_half sees it
  logic       load_seen;
  logic       load_changed;
  logic       valid_decide;    // edge 5
  logic       counted_decide;
  logic       last_decide;
  logic       last_sum;        // edge 6, fourth-power sums final
  logic       mse_load;        // edge 7
  logic [3:0] cordic_phase;    // steps 0-1, 2-3, 4-5, 6-7
  logic [1:0] settle;          // table and candidates follow a new index
  logic       start_pass;

  // The toggle comes from clk_quarter and reaches the gate enable, so it is
  // registered on clk_half beside the gate first. At a clk_half edge that is
  // also a clk_quarter edge the register takes the toggle's next value, so it
  // equals load_toggle in every clk_half cycle.
  always_ff @(posedge clk_half) begin
    load_toggle_half <= quarter_phase ? load_toggle_next : load_toggle;
  end

  assign load_changed = load_toggle_half ^ load_seen;
  assign start_pass = z_valid & z_first;

  // The gate stays open while outputs are in the pipeline, while the phase
  // estimate runs and for two cycles after the phase index changes, so that
  // the reference table and the decision candidates never hold a stale index.
  assign error_enable = rst_half | load_changed | z_valid | valid_decide | e_valid | mse_load | last_sum | (|cordic_phase) | (|settle);

  beq_clock_gate u_gate (
    .clk         (clk_half),
    .enable      (error_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_error)
  );

  always_ff @(posedge clk_error) begin
    if (rst_half) begin
      load_seen <= 1'b0;
      valid_decide <= 1'b0;
      counted_decide <= 1'b0;
      last_decide <= 1'b0;
      e_valid <= 1'b0;
      last_sum <= 1'b0;
      mse_load <= 1'b0;
      cordic_phase <= '0;
      settle <= '0;
      pass_done_toggle <= 1'b0;
    end else begin
      load_seen <= load_toggle_half;
      valid_decide <= z_valid;
      counted_decide <= z_valid & z_counted;
      last_decide <= z_valid & z_last;
      e_valid <= valid_decide & counted_decide;
      last_sum <= valid_decide & last_decide;
      mse_load <= e_valid;
      cordic_phase <= load_changed ? 4'd0 : {cordic_phase[2:0], last_sum};
      settle <= {settle[0], cordic_phase[3] | load_changed};

      // Done goes out with the last MSE and the last update, ahead of the
      // phase estimate, which is only needed at the first counted decision
      // of the next pass. A tap load stops an estimate still in progress.
      if (cordic_phase[0]) begin
        pass_done_toggle <= ~pass_done_toggle;
      end
    end
  end

  // MSE SHIFT
  logic [3:0] mse_shift;

  assign mse_shift = (cfg_mse_shift == 4'd0) ? 4'd1 : cfg_mse_shift;

  // OUTPUTS
  for (genvar p = 0; p < 2; p++) begin : gen_output
    logic signed [9:0] z_real;
    logic signed [9:0] z_imag;

    assign z_real = (p == 0) ? zx[9:0] : zy[9:0];
    assign z_imag = (p == 0) ? zx[19:10] : zy[19:10];

    // PHASE REFERENCE
    logic signed [4:0] phase_index;
    logic [4:0]        index_magnitude;
    logic [6:0]        cosine_value;
    logic [6:0]        sine_magnitude;
    logic signed [7:0] cosine;         // registered table entry
    logic signed [7:0] sine;

    assign index_magnitude = phase_index[4] ? -phase_index : phase_index;

    always_comb begin
      case (index_magnitude)
        5'd0: {cosine_value, sine_magnitude} = {7'd127, 7'd0};
        5'd1: {cosine_value, sine_magnitude} = {7'd127, 7'd6};
        5'd2: {cosine_value, sine_magnitude} = {7'd127, 7'd13};
        5'd3: {cosine_value, sine_magnitude} = {7'd127, 7'd19};
        5'd4: {cosine_value, sine_magnitude} = {7'd126, 7'd25};
        5'd5: {cosine_value, sine_magnitude} = {7'd124, 7'd31};
        5'd6: {cosine_value, sine_magnitude} = {7'd122, 7'd37};
        5'd7: {cosine_value, sine_magnitude} = {7'd121, 7'd43};
        5'd8: {cosine_value, sine_magnitude} = {7'd118, 7'd49};
        5'd9: {cosine_value, sine_magnitude} = {7'd116, 7'd55};
        5'd10: {cosine_value, sine_magnitude} = {7'd113, 7'd60};
        5'd11: {cosine_value, sine_magnitude} = {7'd110, 7'd66};
        5'd12: {cosine_value, sine_magnitude} = {7'd106, 7'd71};
        5'd13: {cosine_value, sine_magnitude} = {7'd103, 7'd76};
        5'd14: {cosine_value, sine_magnitude} = {7'd99, 7'd81};
        5'd15: {cosine_value, sine_magnitude} = {7'd95, 7'd86};
        default: {cosine_value, sine_magnitude} = {7'd91, 7'd91};
      endcase
    end

    // DECISION CANDIDATES
    // The decided symbol rotated back by r takes one of four values per part,
    // A*(c+s) and A*(c-s) with either sign, so they are formed ahead and the
    // decision only selects. c+s and c-s are registered with the table entry
    // to keep an adder off the multiply.
    logic [7:0]  sum_value;               // C+S of the table row
    logic [7:0]  difference_value;        // C-S
    logic [7:0]  cosine_plus_sine;
    logic [7:0]  cosine_minus_sine;
    logic [15:0] product_plus;
    logic [15:0] product_minus;
    logic [8:0]  floor_plus;
    logic [8:0]  floor_minus;
    logic        exact_plus;              // A*(c+s) is a multiple of 128
    logic        exact_minus;
    logic signed [9:0] plus_positive;
    logic signed [9:0] plus_negative;
    logic signed [9:0] minus_positive;
    logic signed [9:0] minus_negative;

    assign sum_value = {1'b0, cosine_value} + {1'b0, sine_magnitude};
    assign difference_value = {1'b0, cosine_value} - {1'b0, sine_magnitude};

    always_ff @(posedge clk_error) begin
      cosine <= {1'b0, cosine_value};
      sine <= phase_index[4] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
      cosine_plus_sine <= phase_index[4] ? difference_value : sum_value;
      cosine_minus_sine <= phase_index[4] ? sum_value : difference_value;
    end

    assign product_plus = cfg_amplitude * cosine_plus_sine;
    assign product_minus = cfg_amplitude * cosine_minus_sine;
    assign floor_plus = product_plus[15:7];
    assign floor_minus = product_minus[15:7];
    assign exact_plus = product_plus[6:0] == 7'd0;
    assign exact_minus = product_minus[6:0] == 7'd0;

    // floor(-x / 128) = ~floor(x / 128) + 1 when 128 divides x, else ~floor(x / 128).
    always_ff @(posedge clk_error) begin
      plus_positive <= {1'b0, floor_plus};
      plus_negative <= ~{1'b0, floor_plus} + {9'd0, exact_plus};
      minus_positive <= {1'b0, floor_minus};
      minus_negative <= ~{1'b0, floor_minus} + {9'd0, exact_minus};
    end

    // EDGE 5: MODULUS TERM AND DECISION
    logic signed [20:0] power;
    logic signed [13:0] modulus_term;
    logic signed [9:0]  modulus_error;
    logic               decision_real;  // 1: -1
    logic               decision_imag;
    logic signed [9:0]  z_real_decide;
    logic signed [9:0]  z_imag_decide;

    assign power = z_real * z_real + z_imag * z_imag;
    assign modulus_term = 14'(power >>> 7) - $signed({2'b00, cfg_modulus});

    always_ff @(posedge clk_error) begin
      z_real_decide <= z_real;
      z_imag_decide <= z_imag;
      modulus_error <= saturate(16'(modulus_term));
      decision_real <= $signed(19'(z_real * cosine + z_imag * sine)) < 19'sd0;
      decision_imag <= $signed(19'(z_imag * cosine - z_real * sine)) < 19'sd0;
    end

    // EDGE 6: ERRORS
    logic signed [19:0] cma_real_product;
    logic signed [19:0] cma_imag_product;
    logic signed [9:0]  cma_real;
    logic signed [9:0]  cma_imag;
    logic signed [9:0]  decided_real;
    logic signed [9:0]  decided_imag;
    logic signed [10:0] decision_real_error;
    logic signed [10:0] decision_imag_error;
    logic signed [9:0]  decision_error_real;
    logic signed [9:0]  decision_error_imag;

    assign cma_real_product = z_real_decide * modulus_error;
    assign cma_imag_product = z_imag_decide * modulus_error;
    assign cma_real = saturate(16'(cma_real_product >>> 7));
    assign cma_imag = saturate(16'(cma_imag_product >>> 7));

    always_comb begin
      case ({decision_real, decision_imag})
        2'b00: {decided_real, decided_imag} = {minus_positive, plus_positive};
        2'b01: {decided_real, decided_imag} = {plus_positive, minus_negative};
        2'b10: {decided_real, decided_imag} = {plus_negative, minus_positive};
        default: {decided_real, decided_imag} = {minus_negative, plus_negative};
      endcase
    end

    assign decision_real_error = z_real_decide - decided_real;
    assign decision_imag_error = z_imag_decide - decided_imag;
    assign decision_error_real = saturate(16'(decision_real_error));
    assign decision_error_imag = saturate(16'(decision_imag_error));

    logic [19:0]       error;          // adaptation error
    logic signed [9:0] error_real;     // decision error for the MSE
    logic signed [9:0] error_imag;

    always_ff @(posedge clk_error) begin
      if (pass_mode == MODE_DECISION) begin
        error <= {decision_error_imag, decision_error_real};
      end else begin
        error <= {cma_imag, cma_real};
      end
      error_real <= decision_error_real;
      error_imag <= decision_error_imag;
    end

    // MSE
    logic [15:0] instant;
    logic [15:0] mse;
    logic signed [16:0] mse_difference;
    logic signed [16:0] mse_step;

    // The squared error is at most 2^19, so the limit of 65535 on the
    // instantaneous value is never reached.
    always_ff @(posedge clk_error) begin
      instant <= 16'((20'(error_real * error_real) + 20'(error_imag * error_imag)) >> 4);
    end

    assign mse_difference = $signed({1'b0, instant}) - $signed({1'b0, mse});
    assign mse_step = mse_difference >>> mse_shift;

    always_ff @(posedge clk_error) begin
      if (rst_half || start_pass) begin
        mse <= 16'hffff;
      end else if (mse_load) begin
        mse <= 16'(mse + mse_step);
      end
    end

    // FOURTH-POWER SUMS
    logic signed [5:0]  quarter_real;
    logic signed [5:0]  quarter_imag;
    logic signed [11:0] square_real;
    logic signed [12:0] square_imag;
    logic signed [7:0]  second_real;
    logic signed [8:0]  second_imag;
    logic signed [15:0] fourth_real;
    logic signed [15:0] fourth_imag;
    logic signed [24:0] sum_real;
    logic signed [24:0] sum_imag;

    assign quarter_real = z_real[9:4];
    assign quarter_imag = z_imag[9:4];
    assign square_real = quarter_real * quarter_real - quarter_imag * quarter_imag;
    assign square_imag = 13'(quarter_real * quarter_imag) <<< 1;

    always_ff @(posedge clk_error) begin
      second_real <= 8'(square_real >>> 4);
      second_imag <= 9'(square_imag >>> 4);
    end

    assign fourth_real = second_real * second_real - second_imag * second_imag;
    assign fourth_imag = 16'(second_real * second_imag) <<< 1;

    always_ff @(posedge clk_error) begin
      if (start_pass) begin
        sum_real <= '0;
        sum_imag <= '0;
      end else if (valid_decide && counted_decide) begin
        sum_real <= sum_real + 25'(fourth_real);
        sum_imag <= sum_imag + 25'(fourth_imag);
      end
    end

    // PHASE ESTIMATE
    // Vectoring on v = -F. A v in the left half-plane is first turned by pi.
    logic signed [27:0] vector_real;
    logic signed [27:0] vector_imag;
    logic signed [27:0] cordic_x;
    logic signed [27:0] cordic_y;
    logic [8:0]         angle;        // units of 2*pi/512, wrapped
    logic signed [27:0] step_x;
    logic signed [27:0] step_y;
    logic [8:0]         step_angle;
    logic               final_y_negative;
    logic [8:0]         final_angle;

    assign vector_real = -28'(sum_real);
    assign vector_imag = -28'(sum_imag);

    // Two steps a cycle: i = 2j and 2j+1 in phase j.
    always_comb begin
      logic signed [27:0] x_first;
      logic signed [27:0] y_first;
      logic [8:0]         angle_first;
      int                 shift;
      shift = cordic_phase[1] ? 2 : cordic_phase[2] ? 4 : 0;
      if (!cordic_y[27]) begin
        x_first = cordic_x + (cordic_y >>> shift);
        y_first = cordic_y - (cordic_x >>> shift);
        angle_first = angle + arctangent(shift);
      end else begin
        x_first = cordic_x - (cordic_y >>> shift);
        y_first = cordic_y + (cordic_x >>> shift);
        angle_first = angle - arctangent(shift);
      end
      if (!y_first[27]) begin
        step_x = x_first + (y_first >>> (shift + 1));
        step_y = y_first - (x_first >>> (shift + 1));
        step_angle = angle_first + arctangent(shift + 1);
      end else begin
        step_x = x_first - (y_first >>> (shift + 1));
        step_y = y_first + (x_first >>> (shift + 1));
        step_angle = angle_first - arctangent(shift + 1);
      end
    end

    // Steps 6 and 7 only need the angle.
    assign final_y_negative = (cordic_y[27] ? cordic_y + (cordic_x >>> 6) : cordic_y - (cordic_x >>> 6)) < 28'sd0;
    assign final_angle = angle + (cordic_y[27] ? -9'd1 : 9'd1) + (final_y_negative ? -9'd1 : 9'd1);

    always_ff @(posedge clk_error) begin
      if (last_sum) begin
        if (vector_real[27]) begin
          cordic_x <= -vector_real;
          cordic_y <= -vector_imag;
          angle <= 9'd256;
        end else begin
          cordic_x <= vector_real;
          cordic_y <= vector_imag;
          angle <= 9'd0;
        end
      end else if (|cordic_phase[2:0]) begin
        cordic_x <= step_x;
        cordic_y <= step_y;
        angle <= step_angle;
      end
    end

    always_ff @(posedge clk_error) begin
      if (rst_half || load_changed) begin
        phase_index <= '0;
      end else if (cordic_phase[3]) begin
        phase_index <= 5'((final_angle + 9'd8) >> 4);
      end
    end
  end

  assign ex = gen_output[0].error;
  assign ey = gen_output[1].error;
  assign mse_x = gen_output[0].mse;
  assign mse_y = gen_output[1].mse;

  // HELPERS
  function automatic logic [9:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd511) begin
      return 10'h1ff;
    end
    if (value < -16'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  function automatic logic [8:0] arctangent(input int step);
    case (step)
      0: return 9'd64;
      1: return 9'd38;
      2: return 9'd20;
      3: return 9'd10;
      4: return 9'd5;
      5: return 9'd3;
      default: return 9'd1;
    endcase
  endfunction

endmodule
