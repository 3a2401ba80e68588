`timescale 1ps / 1fs

module beq_xcheck_tb;

  localparam real FAST_HALF    = 470.588;
  localparam real CAP_HALF     = 640.0;
  localparam int  RESET_CYCLES = 32;
  localparam int  RUN_CYCLES   = 7000;     // one burst of eight passes with margin
  localparam int  AFTER_RESULT = 64;

  logic         clk_fast = 1'b0;
  logic         clk_cap = 1'b0;
  logic         rst_n;
  logic         cap_rst_n;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic [255:0] cap_data;
  logic         cap_valid;
  logic         cap_start;
  logic [63:0]  mac_data;
  logic         mac_valid;
  wire          mac_ready;
  wire  [179:0] tap_data;
  wire          tap_valid;

  dogfish_beq dut (
    .clk_fast  (clk_fast),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .clk_cap   (clk_cap),
    .cap_rst_n (cap_rst_n),
    .cap_data  (cap_data),
    .cap_valid (cap_valid),
    .cap_start (cap_start),
    .mac_data  (mac_data),
    .mac_valid (mac_valid),
    .mac_ready (mac_ready),
    .tap_data  (tap_data),
    .tap_valid (tap_valid)
  );

  always #(FAST_HALF) clk_fast = ~clk_fast;
  always #(CAP_HALF) clk_cap = ~clk_cap;

  // CHECKS
  // Registers and memories start unknown. From the release of reset on, the
  // control outputs must be known in every cycle, and the taps in every word.
  bit checking = 1'b0;
  int results = 0;
  int errors = 0;

  always @(negedge clk_fast) begin
    if (checking) begin
      if ($isunknown(mac_ready) || $isunknown(tap_valid)) begin
        $error("mac_ready %b, tap_valid %b after reset", mac_ready, tap_valid);
        errors++;
      end else if (tap_valid && $isunknown(tap_data)) begin
        $error("tap_data unknown: %h", tap_data);
        errors++;
      end
      if (errors >= 4)
        $fatal(1, "four-state check failed");
    end
  end

  // DURING RESET
  // While rst_n is low, mac_ready is low and no result is sent. The first
  // pulse starts with every register unknown and lasts RESET_CYCLES; both
  // outputs must be known and low from its first rising clk_fast edge on.
  int reset_cycle = 0;

  always @(negedge clk_fast) begin
    if (!checking && rst_n === 1'b0) begin
      reset_cycle++;
      if (mac_ready !== 1'b0 || tap_valid !== 1'b0) begin
        $error("mac_ready %b, tap_valid %b in cycle %0d of reset", mac_ready, tap_valid, reset_cycle);
        errors++;
      end
      if (errors >= 4)
        $fatal(1, "four-state check failed");
    end
  end

  logic valid_before = 1'b0;
  always @(negedge clk_fast) begin
    if (checking && tap_valid === 1'b1 && !valid_before)
      results++;
    valid_before = (tap_valid === 1'b1);
  end

  // MAC PORT
  task automatic send_packet(input logic [63:0] packet);
    @(negedge clk_fast);
    mac_data = packet;
    mac_valid = 1'b1;
    do
      @(negedge clk_fast);
    while (mac_ready !== 1'b1);
    // taken at the next rising edge
    @(negedge clk_fast);
    mac_valid = 1'b0;
  endtask

  // CAPTURE PORT
  // A QPSK-like pattern of +-40 on every sample, from a 16-bit LFSR.
  task automatic send_preamble();
    logic [15:0] lfsr = 16'hace1;
    for (int beat = 0; beat < 64; beat++) begin
      @(negedge clk_cap);
      for (int sample = 0; sample < 32; sample++) begin
        cap_data[8*sample +: 8] = lfsr[0] ? 8'd40 : -8'sd40;
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
      cap_valid = 1'b1;
      cap_start = (beat == 0);
    end
    @(negedge clk_cap);
    cap_valid = 1'b0;
    cap_start = 1'b0;
  endtask

  initial begin
    mac_data = '0;
    mac_valid = 1'b0;
    cap_data = '0;
    cap_valid = 1'b0;
    cap_start = 1'b0;
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      cap_rst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      cap_rst_n = 1'b0;
    end
    repeat (RESET_CYCLES) @(negedge clk_fast);
    rst_n = 1'b1;
    cap_rst_n = 1'b1;
    checking = 1'b1;

    // widest window, so the burst pairs wherever the time base stands
    send_packet(64'h2005_0000_0000_ffff);
    send_packet(64'h3000_0000_0000_0000);
    send_packet(64'h1005_0000_0000_0010);
    repeat (16) @(negedge clk_cap);
    send_preamble();

    fork
      wait (results > 0);
      repeat (RUN_CYCLES) @(negedge clk_fast);
    join_any
    repeat (AFTER_RESULT) @(negedge clk_fast);
    if (results == 0)
      $error("no result within %0d cycles", RUN_CYCLES);
    else if (errors == 0)
      $display("reset check passed: %0d result, mac_ready and tap_valid low from the first edge of reset and known after it", results);
    $finish;
  end

endmodule
