// Order of the tap load against every reader of the taps, in the sequencer.
module sequencer_load #(
  parameter bit AFTER_RESET = 1  // the order is looked at once a reset has been taken
) (
  input logic        clk,
  input logic        rst,
  input logic        descriptor_command,
  input logic        time_command,
  input logic        invalidate_command,
  input logic        invalidate_all_command,
  input logic [5:0]  command_onu,
  input logic [23:0] command_time,
  input logic [11:0] config_modulus,
  input logic [7:0]  config_amplitude,
  input logic [15:0] config_mse_threshold,
  input logic [3:0]  config_passes,
  input logic [3:0]  config_dd_passes,
  input logic [3:0]  config_mse_shift,
  input logic [15:0] config_window,
  input logic [7:0]  config_capture_latency,
  input logic [15:0] config_step_codes,
  input logic [23:0] config_gap_limit0,
  input logic [23:0] config_gap_limit1,
  input logic [23:0] config_gap_limit2,
  input logic        cap_reset_seen,
  input logic [1:0]  publish_count,
  input logic [23:0] stored_time,
  input logic        pass_done_toggle,
  input logic [15:0] mse_x,
  input logic [15:0] mse_y
);

  logic [2:0]  queue_count;
  logic [1:0]  release_count;
  logic        store_enable;
  logic        store_write;
  logic [5:0]  store_address;
  logic [23:0] store_time;
  logic [15:0] store_mse;
  logic [1:0]  pass_mode;
  logic [3:0]  pass_step;
  logic [11:0] cfg_modulus;
  logic [7:0]  cfg_amplitude;
  logic [3:0]  cfg_mse_shift;
  logic        load_toggle;
  logic        load_toggle_next;
  logic        load_init;
  logic        pass_go_toggle;
  logic        pass_bank;
  logic        pass_first;
  logic        pass_more;
  logic        result_toggle;
  logic [79:0] result_header;
  logic [7:0]  missed_count;
  logic [7:0]  unmatched_count;

  beq_sequencer u_sequencer (.*);

  // LOADS AND READS SINCE RESET
  logic reset_seen = 1'b0;
  logic load_before;
  logic result_before;
  logic loaded;
  logic loaded_now;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || rst;
    load_before <= rst ? 1'b0 : load_toggle;
    result_before <= rst ? 1'b0 : result_toggle;
    loaded <= !rst && loaded_now;
  end

  assign loaded_now = loaded || (load_toggle != load_before);

  // The first pass starts with the load, and the tap store and the east port
  // take the taps only after it.
  always_comb begin
    if ((reset_seen || !AFTER_RESET) && !rst) begin
      assert (pass_go_toggle == load_toggle);
      assert (!store_write || loaded_now);
      assert (result_toggle == result_before || loaded_now);
    end
  end

endmodule
