// Dogfish-BEQ burst-mode blind equalizer acquirer.
module dogfish_beq #(
  parameter int TAPS = 7
) (
  input  logic         clk_fast,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         clk_cap,
  input  logic         cap_rst_n,
  input  logic [255:0] cap_data,
  input  logic         cap_valid,
  input  logic         cap_start,
  input  logic [63:0]  mac_data,
  input  logic         mac_valid,
  output logic         mac_ready,
  output logic [179:0] tap_data,
  output logic         tap_valid
);

  // CLOCKS AND RESETS
  logic       clk_fast_gated;
  logic       clk_half;
  logic       clk_quarter;
  logic       clk_capture;
  logic       rst_fast;
  logic       rst_half;
  logic       rst_quarter;
  logic       rst_cap;
  logic [1:0] div_count;

  // BURST BUFFER
  logic [1:0]   publish_gray;
  logic [7:0]   lost_gray;
  logic [1:0]   release_gray;
  logic [1:0]   publish_count;
  logic [1:0]   release_count;
  logic [7:0]   lost_count;
  logic         cap_reset_seen;
  logic         buffer_write_enable;
  logic [6:0]   buffer_write_address;
  logic [255:0] buffer_write_data;
  logic [3:0]   buffer_read_enable;
  logic [6:0]   buffer_read_address;
  logic [255:0] buffer_read_data;

  // PACKETS AND CONFIGURATION
  logic [2:0]  queue_count;
  logic        descriptor_command;
  logic        time_command;
  logic        invalidate_command;
  logic        invalidate_all_command;
  logic [5:0]  command_onu;
  logic [23:0] command_time;
  logic [11:0] config_modulus;
  logic [7:0]  config_amplitude;
  logic [15:0] config_mse_threshold;
  logic [3:0]  config_passes;
  logic [3:0]  config_dd_passes;
  logic [3:0]  config_mse_shift;
  logic [15:0] config_window;
  logic [7:0]  config_capture_latency;
  logic [15:0] config_step_codes;
  logic [23:0] config_gap_limit0;
  logic [23:0] config_gap_limit1;
  logic [23:0] config_gap_limit2;

  // TAP STORE
  logic               store_enable;
  logic               store_write;
  logic [5:0]         store_address;
  logic [23:0]        store_time;
  logic [15:0]        store_mse;
  logic [23:0]        stored_time;

  // ENGINE INTERFACE
  logic [16*TAPS-1:0] line_x;
  logic [16*TAPS-1:0] line_y;
  logic               line_valid;
  logic               line_valid_next;
  logic               line_counted;
  logic               line_first;
  logic               line_last;
  logic [19:0]        zx;
  logic [19:0]        zy;
  logic               z_valid;
  logic               z_counted;
  logic               z_first;
  logic               z_last;
  logic [19:0]        ex;
  logic [19:0]        ey;
  logic               e_valid;
  logic [80*TAPS-1:0] taps;
  logic [1:0]         pass_mode;
  logic [3:0]         pass_step;
  logic [11:0]        cfg_modulus;
  logic [7:0]         cfg_amplitude;
  logic [3:0]         cfg_mse_shift;
  logic               load_toggle;
  logic               load_toggle_next;
  logic               load_init;
  logic [80*TAPS-1:0] load_taps;
  logic               pass_go_toggle;
  logic               pass_bank;
  logic               pass_first;
  logic               pass_more;
  logic               pass_done_toggle;
  logic [15:0]        mse_x;
  logic [15:0]        mse_y;

  // RESULT
  logic        result_toggle;
  logic [79:0] result_header;
  logic [7:0]  missed_count;
  logic [7:0]  unmatched_count;

  // Scan chains are stitched in layout.
  assign scan_out = 16'd0;

  // CLOCKS
  beq_clocks u_clocks (
    .clk_fast       (clk_fast),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .clk_cap        (clk_cap),
    .cap_rst_n      (cap_rst_n),
    .clk_fast_gated (clk_fast_gated),
    .clk_half       (clk_half),
    .clk_quarter    (clk_quarter),
    .clk_capture    (clk_capture),
    .rst_fast       (rst_fast),
    .rst_half       (rst_half),
    .rst_quarter    (rst_quarter),
    .rst_cap        (rst_cap),
    .div_count      (div_count)
  );

  // CAPTURE
  beq_capture u_capture (
    .clk           (clk_capture),
    .rst           (rst_cap),
    .cap_rst_n     (cap_rst_n),
    .scan_en       (scan_en),
    .read_reset    (rst_half),
    .cap_data      (cap_data),
    .cap_valid     (cap_valid),
    .cap_start     (cap_start),
    .release_gray  (release_gray),
    .publish_gray  (publish_gray),
    .lost_gray     (lost_gray),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data)
  );

  // BURST BUFFER
  beq_buffer_ram u_buf0 (
    .write_clk     (clk_capture),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[63:0]),
    .read_clk      (clk_half),
    .read_enable   (buffer_read_enable[0]),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[63:0])
  );

  beq_buffer_ram u_buf1 (
    .write_clk     (clk_capture),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[127:64]),
    .read_clk      (clk_half),
    .read_enable   (buffer_read_enable[1]),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[127:64])
  );

  beq_buffer_ram u_buf2 (
    .write_clk     (clk_capture),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[191:128]),
    .read_clk      (clk_half),
    .read_enable   (buffer_read_enable[2]),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[191:128])
  );

  beq_buffer_ram u_buf3 (
    .write_clk     (clk_capture),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[255:192]),
    .read_clk      (clk_half),
    .read_enable   (buffer_read_enable[3]),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[255:192])
  );

  // REPLAY
  beq_replay #(
    .TAPS (TAPS)
  ) u_replay (
    .clk              (clk_half),
    .rst              (rst_half),
    .cap_reset        (rst_cap),
    .publish_gray     (publish_gray),
    .lost_gray        (lost_gray),
    .release_count    (release_count),
    .release_gray     (release_gray),
    .publish_count    (publish_count),
    .lost_count       (lost_count),
    .cap_reset_seen   (cap_reset_seen),
    .pass_go_toggle   (pass_go_toggle),
    .pass_bank        (pass_bank),
    .pass_first       (pass_first),
    .pass_more        (pass_more),
    .pass_done_toggle (pass_done_toggle),
    .read_enable      (buffer_read_enable),
    .read_address     (buffer_read_address),
    .read_data        (buffer_read_data),
    .line_x           (line_x),
    .line_y           (line_y),
    .line_valid       (line_valid),
    .line_valid_next  (line_valid_next),
    .line_counted     (line_counted),
    .line_first       (line_first),
    .line_last        (line_last)
  );

  // FIR ARRAY
  beq_fir_array #(
    .TAPS (TAPS)
  ) u_fir (
    .clk_fast     (clk_fast_gated),
    .clk_half     (clk_half),
    .rst_fast     (rst_fast),
    .rst_half     (rst_half),
    .scan_en      (scan_en),
    .half_phase   (div_count[0]),
    .line_x       (line_x),
    .line_y       (line_y),
    .line_valid      (line_valid),
    .line_valid_next (line_valid_next),
    .line_counted    (line_counted),
    .line_first   (line_first),
    .line_last    (line_last),
    .taps         (taps),
    .zx           (zx),
    .zy           (zy),
    .z_valid      (z_valid),
    .z_counted    (z_counted),
    .z_first      (z_first),
    .z_last       (z_last)
  );

  // ERROR
  beq_error u_error (
    .clk_half         (clk_half),
    .rst_half         (rst_half),
    .scan_en          (scan_en),
    .zx               (zx),
    .zy               (zy),
    .z_valid          (z_valid),
    .z_counted        (z_counted),
    .z_first          (z_first),
    .z_last           (z_last),
    .pass_mode        (pass_mode),
    .cfg_modulus      (cfg_modulus),
    .cfg_amplitude    (cfg_amplitude),
    .cfg_mse_shift    (cfg_mse_shift),
    .load_toggle      (load_toggle),
    .load_toggle_next (load_toggle_next),
    .quarter_phase    (div_count[1]),
    .ex               (ex),
    .ey               (ey),
    .e_valid          (e_valid),
    .pass_done_toggle (pass_done_toggle),
    .mse_x            (mse_x),
    .mse_y            (mse_y)
  );

  // TAP UPDATE
  beq_tap_update #(
    .TAPS (TAPS)
  ) u_update (
    .clk_half     (clk_half),
    .rst_half     (rst_half),
    .scan_en      (scan_en),
    .line_x       (line_x),
    .line_y       (line_y),
    .ex           (ex),
    .ey           (ey),
    .e_valid      (e_valid),
    .pass_mode    (pass_mode),
    .pass_step    (pass_step),
    .load_toggle      (load_toggle),
    .load_toggle_next (load_toggle_next),
    .quarter_phase    (div_count[1]),
    .load_init    (load_init),
    .load_taps    (load_taps),
    .taps         (taps)
  );

  // SEQUENCER
  beq_sequencer u_sequencer (
    .clk                    (clk_quarter),
    .rst                    (rst_quarter),
    .descriptor_command     (descriptor_command),
    .time_command           (time_command),
    .invalidate_command     (invalidate_command),
    .invalidate_all_command (invalidate_all_command),
    .command_onu            (command_onu),
    .command_time           (command_time),
    .queue_count            (queue_count),
    .config_modulus         (config_modulus),
    .config_amplitude       (config_amplitude),
    .config_mse_threshold   (config_mse_threshold),
    .config_passes          (config_passes),
    .config_dd_passes       (config_dd_passes),
    .config_mse_shift       (config_mse_shift),
    .config_window          (config_window),
    .config_capture_latency (config_capture_latency),
    .config_step_codes      (config_step_codes),
    .config_gap_limit0      (config_gap_limit0),
    .config_gap_limit1      (config_gap_limit1),
    .config_gap_limit2      (config_gap_limit2),
    .cap_reset_seen         (cap_reset_seen),
    .publish_count          (publish_count),
    .release_count          (release_count),
    .store_enable           (store_enable),
    .store_write            (store_write),
    .store_address          (store_address),
    .store_time             (store_time),
    .store_mse              (store_mse),
    .stored_time            (stored_time),
    .pass_mode              (pass_mode),
    .pass_step              (pass_step),
    .cfg_modulus            (cfg_modulus),
    .cfg_amplitude          (cfg_amplitude),
    .cfg_mse_shift          (cfg_mse_shift),
    .load_toggle            (load_toggle),
    .load_toggle_next       (load_toggle_next),
    .load_init              (load_init),
    .pass_go_toggle         (pass_go_toggle),
    .pass_bank              (pass_bank),
    .pass_first             (pass_first),
    .pass_more              (pass_more),
    .pass_done_toggle       (pass_done_toggle),
    .mse_x                  (mse_x),
    .mse_y                  (mse_y),
    .result_toggle          (result_toggle),
    .result_header          (result_header),
    .missed_count           (missed_count),
    .unmatched_count        (unmatched_count)
  );

  // TAP STORE
  beq_tap_store #(
    .TAPS (TAPS)
  ) u_store (
    .clk        (clk_quarter),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_taps (taps),
    .write_time (store_time),
    .write_mse  (store_mse),
    .read_taps  (load_taps),
    .read_time  (stored_time)
  );

  // PARSER
  beq_parser u_parser (
    .clk_fast               (clk_fast_gated),
    .rst_fast               (rst_fast),
    .rst_n                  (rst_n),
    .clk_quarter            (clk_quarter),
    .rst_quarter            (rst_quarter),
    .mac_data               (mac_data),
    .mac_valid              (mac_valid),
    .mac_ready              (mac_ready),
    .queue_count            (queue_count),
    .descriptor_command     (descriptor_command),
    .time_command           (time_command),
    .invalidate_command     (invalidate_command),
    .invalidate_all_command (invalidate_all_command),
    .command_onu            (command_onu),
    .command_time           (command_time),
    .config_modulus         (config_modulus),
    .config_amplitude       (config_amplitude),
    .config_mse_threshold   (config_mse_threshold),
    .config_passes          (config_passes),
    .config_dd_passes       (config_dd_passes),
    .config_mse_shift       (config_mse_shift),
    .config_window          (config_window),
    .config_capture_latency (config_capture_latency),
    .config_step_codes      (config_step_codes),
    .config_gap_limit0      (config_gap_limit0),
    .config_gap_limit1      (config_gap_limit1),
    .config_gap_limit2      (config_gap_limit2)
  );

  // TAP OUTPUT
  beq_tap_out #(
    .TAPS (TAPS)
  ) u_tap_out (
    .clk             (clk_fast_gated),
    .rst             (rst_fast),
    .rst_n           (rst_n),
    .result_toggle   (result_toggle),
    .result_header   (result_header),
    .lost_count      (lost_count),
    .missed_count    (missed_count),
    .unmatched_count (unmatched_count),
    .taps            (taps),
    .tap_data        (tap_data),
    .tap_valid       (tap_valid)
  );

endmodule
