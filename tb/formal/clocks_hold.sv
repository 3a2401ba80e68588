// Clock unit with and without the hold stages' input stuck high, on the same rst_n.
module clocks_hold #(
  parameter int MIN_PULSE = 16,  // shortest rst_n pulse, clk_fast cycles
  parameter int QUIET     = 10   // cycles after rst_n rises from which the copies agree
) (
  input logic clk_fast,
  input logic rst_n,
  input logic scan_mode,
  input logic clk_cap,
  input logic cap_rst_n
);

  logic       rst_fast [2];
  logic       rst_half [2];
  logic       rst_quarter [2];
  logic [1:0] div_count [2];

  // COPIES
  clocks_original u_original (
    .clk_fast, .rst_n, .scan_mode, .clk_cap, .cap_rst_n,
    .clk_fast_gated (), .clk_half (), .clk_quarter (), .clk_capture (),
    .rst_fast (rst_fast[0]), .rst_half (rst_half[0]), .rst_quarter (rst_quarter[0]),
    .rst_cap (), .div_count (div_count[0])
  );

  clocks_mutant u_mutant (
    .clk_fast, .rst_n, .scan_mode, .clk_cap, .cap_rst_n,
    .clk_fast_gated (), .clk_half (), .clk_quarter (), .clk_capture (),
    .rst_fast (rst_fast[1]), .rst_half (rst_half[1]), .rst_quarter (rst_quarter[1]),
    .rst_cap (), .div_count (div_count[1])
  );

  // RESET PULSES
  // rst_n is taken as sampled at clk_fast edges, and both copies see the
  // same samples. Power-up is a pulse like any other.
  logic [4:0] low_count = 5'd0;
  logic [4:0] high_count = 5'd0;
  logic       rst_n_before = 1'b0;
  logic       settled = 1'b0;  // the power-up pulse is over

  always_ff @(posedge clk_fast) begin
    low_count <= rst_n ? 5'd0 : (low_count == 5'd31) ? low_count : low_count + 5'd1;
    high_count <= !rst_n ? 5'd0 : (high_count == 5'd31) ? high_count : high_count + 5'd1;
    rst_n_before <= rst_n;
    settled <= settled || rst_n;
  end

  always_comb begin
    assume (!scan_mode);
    if (rst_n && !rst_n_before) begin
      assume (low_count >= MIN_PULSE);
    end
  end

  // RESET EDGES OF THE DIVIDED DOMAINS
  // Edges that each copy gives clk_half and clk_quarter with its reset high,
  // counted from the rise of rst_n, up to three.
  logic [1:0] half_edges [2];
  logic [1:0] quarter_edges [2];

  for (genvar c = 0; c < 2; c++) begin : gen_count
    always_ff @(posedge clk_fast) begin
      if (!rst_n) begin
        half_edges[c] <= 2'd0;
        quarter_edges[c] <= 2'd0;
      end else begin
        if (div_count[c][0] && rst_half[c] && half_edges[c] != 2'd3) begin
          half_edges[c] <= half_edges[c] + 2'd1;
        end
        if (div_count[c] == 2'd3 && rst_quarter[c] && quarter_edges[c] != 2'd3) begin
          quarter_edges[c] <= quarter_edges[c] + 2'd1;
        end
      end
    end
  end

  // CHECKS
  always_comb begin
    if (settled) begin
      assert (rst_fast[0] == rst_fast[1]);
      assert (u_original.fast_enable == u_mutant.fast_enable);
    end
    if (settled && rst_n && high_count >= QUIET) begin
      assert (div_count[0] == div_count[1]);
      assert (rst_half[0] == rst_half[1]);
      assert (rst_quarter[0] == rst_quarter[1]);
    end
  end

  // The domain resets fall at the same edge in both copies, after at least
  // three reset edges of clk_half and one of clk_quarter since rst_n rose.
  logic rst_half_before [2];
  logic rst_quarter_before [2];

  for (genvar c = 0; c < 2; c++) begin : gen_release
    always_ff @(posedge clk_fast) begin
      rst_half_before[c] <= rst_half[c];
      rst_quarter_before[c] <= rst_quarter[c];
    end

    always_comb begin
      if (settled && rst_n && rst_half_before[c] && !rst_half[c]) begin
        assert (half_edges[c] == 2'd3);
        assert (rst_half_before[0] == rst_half_before[1] && rst_half[0] == rst_half[1]);
      end
      if (settled && rst_n && rst_quarter_before[c] && !rst_quarter[c]) begin
        assert (quarter_edges[c] != 2'd0);
      end
    end
  end

endmodule
