// Error unit with and without the settle term of its gate enable, with the datapath followed as stale marks.
module error_stale #(
  parameter bit FIRST_UNCOUNTED = 1  // the first output after a gap is output 0 of a pass
) (
  input logic        clk_half,
  input logic        rst_half,
  input logic        scan_en,
  input logic [19:0] zx,
  input logic [19:0] zy,
  input logic        z_valid,
  input logic        z_counted,
  input logic        z_first,
  input logic        z_last,
  input logic [1:0]  pass_mode,
  input logic [11:0] cfg_modulus,
  input logic [7:0]  cfg_amplitude,
  input logic [3:0]  cfg_mse_shift,
  input logic        load_toggle,
  input logic        load_toggle_next,
  input logic        quarter_phase
);

  logic e_valid [2];
  logic pass_done_toggle [2];

  // COPIES
  error_original u_original (
    .clk_half, .rst_half, .scan_en, .zx, .zy, .z_valid, .z_counted, .z_first, .z_last,
    .pass_mode, .cfg_modulus, .cfg_amplitude, .cfg_mse_shift,
    .load_toggle, .load_toggle_next, .quarter_phase,
    .ex (), .ey (), .e_valid (e_valid[0]), .pass_done_toggle (pass_done_toggle[0]),
    .mse_x (), .mse_y ()
  );

  error_mutant u_mutant (
    .clk_half, .rst_half, .scan_en, .zx, .zy, .z_valid, .z_counted, .z_first, .z_last,
    .pass_mode, .cfg_modulus, .cfg_amplitude, .cfg_mse_shift,
    .load_toggle, .load_toggle_next, .quarter_phase,
    .ex (), .ey (), .e_valid (e_valid[1]), .pass_done_toggle (pass_done_toggle[1]),
    .mse_x (), .mse_y ()
  );

  // STIMULUS
  // Both copies power up in states of their own and take three reset edges,
  // as the clock unit gives them. A reset counts as a gap in the outputs,
  // because it clears the flag pipeline of the FIR array and the replay.
  logic [1:0] reset_edges = 2'd0;
  logic       started;
  logic       valid_before = 1'b0;  // an output at the last edge, after no reset

  assign started = (reset_edges == 2'd3);

  always_ff @(posedge clk_half) begin
    if (!started) begin
      reset_edges <= reset_edges + 2'd1;
    end
    valid_before <= z_valid && !rst_half;
  end

  always_comb begin
    if (!started) begin
      assume (rst_half);
    end
    if (FIRST_UNCOUNTED && z_valid && !valid_before) begin
      assume (z_first && !z_counted);
    end
  end

  // STALE MARKS
  // A mark is clear only where the two copies' registers of that group hold
  // the same value, for both outputs. At an edge where both gates open, a
  // group takes the marks of the registers that its next value is formed
  // from, since both copies form it from the same inputs. Where only the
  // original's gate opens, a group that loads becomes stale.
  logic both_open;
  logic original_only;
  logic start_pass;
  logic sum_add;

  assign both_open = (u_original.error_enable | scan_en) & (u_mutant.error_enable | scan_en);
  assign original_only = (u_original.error_enable | scan_en) & ~(u_mutant.error_enable | scan_en);
  assign start_pass = z_valid & z_first;
  assign sum_add = u_original.valid_decide & u_original.counted_decide;

  logic stale_table = 1'b1;       // cosine, sine, c+s, c-s
  logic stale_candidates = 1'b1;  // plus_positive .. minus_negative
  logic stale_decide = 1'b1;      // z_real_decide, z_imag_decide, modulus_error
  logic stale_decision = 1'b1;    // decision_real, decision_imag
  logic stale_error = 1'b1;       // error, error_real, error_imag
  logic stale_instant = 1'b1;
  logic stale_mse = 1'b1;
  logic stale_second = 1'b1;      // second_real, second_imag
  logic stale_sum = 1'b1;
  logic stale_cordic = 1'b1;      // cordic_x, cordic_y, angle
  logic stale_phase = 1'b1;       // phase_index

  always_ff @(posedge clk_half) begin
    if (both_open) begin
      stale_table <= stale_phase;
      stale_candidates <= stale_table;
      stale_decide <= 1'b0;
      stale_decision <= stale_table;
      stale_error <= stale_decide | stale_decision | stale_candidates;
      stale_instant <= stale_error;
      stale_second <= 1'b0;
      if (rst_half || start_pass) begin
        stale_mse <= 1'b0;
      end else if (u_original.mse_load) begin
        stale_mse <= stale_mse | stale_instant;
      end
      if (start_pass) begin
        stale_sum <= 1'b0;
      end else if (sum_add) begin
        stale_sum <= stale_sum | stale_second;
      end
      if (u_original.last_sum) begin
        stale_cordic <= stale_sum;
      end
      if (rst_half || u_original.load_changed) begin
        stale_phase <= 1'b0;
      end else if (u_original.cordic_phase[3]) begin
        stale_phase <= stale_cordic;
      end
    end else if (original_only) begin
      stale_table <= 1'b1;
      stale_candidates <= 1'b1;
      stale_decide <= 1'b1;
      stale_decision <= 1'b1;
      stale_error <= 1'b1;
      stale_instant <= 1'b1;
      stale_second <= 1'b1;
      if (rst_half || start_pass || u_original.mse_load) begin
        stale_mse <= 1'b1;
      end
      if (start_pass || sum_add) begin
        stale_sum <= 1'b1;
      end
      if (u_original.last_sum || u_original.cordic_phase != 4'd0) begin
        stale_cordic <= 1'b1;
      end
      if (rst_half || u_original.load_changed || u_original.cordic_phase[3]) begin
        stale_phase <= 1'b1;
      end
    end
  end

  // CONTROL
  // The copies' control registers agree, apart from the settle marks, which
  // only the original's gate reads, and the decide flags behind a low
  // valid_decide, which nothing reads.
  always_comb begin
    if (started) begin
      assert (!(u_mutant.error_enable | scan_en) || (u_original.error_enable | scan_en));
      assert (u_original.load_toggle_half == u_mutant.load_toggle_half);
      assert (u_original.load_seen == u_mutant.load_seen);
      assert (u_original.valid_decide == u_mutant.valid_decide);
      assert (u_original.valid_decide || !u_original.counted_decide && !u_mutant.counted_decide);
      assert (u_original.valid_decide || !u_original.last_decide && !u_mutant.last_decide);
      assert (u_original.counted_decide == u_mutant.counted_decide || !u_original.valid_decide);
      assert (u_original.last_decide == u_mutant.last_decide || !u_original.valid_decide);
      assert (u_original.last_sum == u_mutant.last_sum);
      assert (u_original.mse_load == u_mutant.mse_load);
      assert (u_original.cordic_phase == u_mutant.cordic_phase);
    end
  end

  // PORTS
  // ex and ey are read only with e_valid: the tap update registers them on
  // every edge and uses them only at the edge after e_valid.
  always_comb begin
    if (started) begin
      assert (e_valid[0] == e_valid[1]);
      assert (pass_done_toggle[0] == pass_done_toggle[1]);
      assert (!stale_mse);
      if (e_valid[0]) begin
        assert (!stale_error);
      end
    end
  end

endmodule
