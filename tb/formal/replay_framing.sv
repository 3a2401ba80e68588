// Output framing of the replay and the FIR array's flag pipeline, as the error unit sees it.
module replay_framing #(
  parameter int TAPS = 7,
  parameter bit AFTER_RESET = 1  // the flags are looked at once a reset has been taken
) (
  input logic                 clk_half,
  input logic                 rst_half,
  input logic                 rst_cap,
  input logic [1:0]           publish_gray,
  input logic [7:0]           lost_gray,
  input logic [1:0]           release_count,
  input logic                 pass_go_toggle,
  input logic                 pass_bank,
  input logic                 pass_first,
  input logic                 pass_more,
  input logic                 pass_done_toggle,
  input logic [255:0]         read_data,
  input logic [80*TAPS-1:0]   taps
);

  logic [16*TAPS-1:0] line_x;
  logic [16*TAPS-1:0] line_y;
  logic               line_valid;
  logic               line_valid_next;
  logic               line_counted;
  logic               line_first;
  logic               line_last;
  logic               z_valid;
  logic               z_counted;
  logic               z_first;
  logic               z_last;

  beq_replay #(.TAPS (TAPS)) u_replay (
    .clk (clk_half), .rst (rst_half), .cap_reset (rst_cap),
    .publish_gray, .lost_gray, .release_count,
    .release_gray (), .publish_count (), .lost_count (), .cap_reset_seen (),
    .pass_go_toggle, .pass_bank, .pass_first, .pass_more, .pass_done_toggle,
    .read_enable (), .read_address (), .read_data,
    .line_x, .line_y, .line_valid, .line_valid_next, .line_counted, .line_first, .line_last
  );

  // Only the flag pipeline of the array is looked at, which runs on clk_half.
  beq_fir_array #(.TAPS (TAPS)) u_fir (
    .clk_fast (clk_half), .clk_half, .rst_fast (rst_half), .rst_half, .scan_en (1'b0),
    .half_phase (1'b0), .line_x, .line_y, .line_valid, .line_valid_next,
    .line_counted, .line_first, .line_last, .taps,
    .zx (), .zy (), .z_valid, .z_counted, .z_first, .z_last
  );

  logic reset_seen = 1'b0;
  logic valid_before = 1'b0;

  always_ff @(posedge clk_half) begin
    reset_seen <= reset_seen || rst_half;
    valid_before <= z_valid && !rst_half;
  end

  // The first output after a gap or a reset is output 0 of a pass.
  always_comb begin
    if ((reset_seen || !AFTER_RESET) && z_valid && !valid_before) begin
      assert (z_first && !z_counted);
    end
  end

endmodule
