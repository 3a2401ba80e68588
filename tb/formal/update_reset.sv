// Tap update with the reset value of lane 1's yy imaginary accumulator changed, on the same inputs.
module update_reset #(
  parameter int TAPS = 7,
  parameter bit AFTER_LOAD = 1  // 0: compare the taps themselves from the reset on
) (
  input logic                 clk_half,
  input logic                 rst_half,
  input logic                 scan_en,
  input logic [16*TAPS-1:0]   line_x,
  input logic [16*TAPS-1:0]   line_y,
  input logic [19:0]          ex,
  input logic [19:0]          ey,
  input logic                 e_valid,
  input logic [1:0]           pass_mode,
  input logic [3:0]           pass_step,
  input logic                 load_toggle,
  input logic                 load_toggle_next,
  input logic                 quarter_phase,
  input logic                 load_init,
  input logic [80*TAPS-1:0]   load_taps
);

  logic [80*TAPS-1:0] taps [2];

  // COPIES
  update_original #(.TAPS (TAPS)) u_original (
    .clk_half, .rst_half, .scan_en, .line_x, .line_y, .ex, .ey, .e_valid,
    .pass_mode, .pass_step, .load_toggle, .load_toggle_next, .quarter_phase,
    .load_init, .load_taps, .taps (taps[0])
  );

  update_mutant #(.TAPS (TAPS)) u_mutant (
    .clk_half, .rst_half, .scan_en, .line_x, .line_y, .ex, .ey, .e_valid,
    .pass_mode, .pass_step, .load_toggle, .load_toggle_next, .quarter_phase,
    .load_init, .load_taps, .taps (taps[1])
  );

  // LOAD SINCE RESET
  // The load is followed as the unit follows it, from the toggle.
  logic       started = 1'b0;
  logic [2:0] age = 3'd0;  // edges since power-up, up to 7
  logic       toggle_half;
  logic       toggle_seen;
  logic       loaded;

  always_ff @(posedge clk_half) begin
    started <= 1'b1;
    age <= (age == 3'd7) ? age : age + 3'd1;
    toggle_half <= quarter_phase ? load_toggle_next : load_toggle;
    toggle_seen <= rst_half ? 1'b0 : toggle_half;
    loaded <= !rst_half && (loaded || (toggle_half ^ toggle_seen));
  end

  // The sample signs have no reset and take six edges to fill, so no error
  // is given before that. The first error follows a pass that starts after
  // the reset, many edges later.
  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (rst_half);
    end
    if (age != 3'd7) begin
      assume (!e_valid);
    end
  end

  // STALE MARKS
  // A mark is clear only where the two copies' registers of that group hold
  // the same value. The copies differ only in a reset value, so a register
  // that both copies load takes the marks of what its next value is formed
  // from, and the reset leaves the accumulators stale.
  logic                stale_error = 1'b1;            // error_x, error_y
  logic                stale_pass = 1'b1;             // step, constrained
  logic [5:0]          stale_signs = 6'b111111;       // sign_delay, by stage
  logic                stale_taps = 1'b1;             // every accumulator
  logic                lanes_open;

  assign lanes_open = u_original.lanes_enable | scan_en;

  always_ff @(posedge clk_half) begin
    stale_error <= 1'b0;
    stale_pass <= 1'b0;
    stale_signs <= {stale_signs[4:0], 1'b0};
    if (lanes_open) begin
      if (rst_half) begin
        stale_taps <= 1'b1;
      end else if (u_original.load_now) begin
        stale_taps <= 1'b0;
      end else begin
        stale_taps <= stale_taps | stale_error | stale_pass | stale_signs[5];
      end
    end
  end

  // CONTROL
  always_comb begin
    if (started) begin
      assert (u_original.load_toggle_half == u_mutant.load_toggle_half);
      assert (u_original.load_seen == u_mutant.load_seen);
      assert (u_original.update_valid == u_mutant.update_valid);
      assert (u_original.lanes_enable == u_mutant.lanes_enable);
      assert (u_original.load_now == (toggle_half ^ toggle_seen));
    end
  end

  // TAPS
  // The marks take a load as clearing every accumulator, so the taps right
  // after a load are also compared as they are.
  logic just_loaded = 1'b0;

  always_ff @(posedge clk_half) begin
    just_loaded <= lanes_open && !rst_half && u_original.load_now;
  end

  always_comb begin
    if (started && loaded) begin
      assert (!stale_taps);
    end
    if (started && just_loaded) begin
      assert (taps[0] == taps[1]);
    end
  end

  // The taps themselves, from the reset on, for the case that must fail.
  if (!AFTER_LOAD) begin : gen_taps
    always_comb begin
      if (started) begin
        assert (taps[0] == taps[1]);
      end
    end
  end

endmodule
