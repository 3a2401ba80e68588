`timescale 1ns / 1ps

module beq_scan_tb;

  localparam real PERIOD     = 10.0;      // scan_clk on clk_fast
  localparam real DRIVE_AT   = 6.0;       // after the falling edge
  localparam real SAMPLE_AT  = 1.0;       // after the rising edge
  localparam int  PHASES     = 7;
  localparam int  MAX_REPORT = 10;

  // PORTS
  logic         clk_fast;
  logic         clk_cap;
  logic         rst_n;
  logic         cap_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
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
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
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

  // CHAIN LIST
  // Lengths, polarities and one check_register call per register, generated
  // from the chain list of the netlist under test.
  `include "scan_chains.svh"

  localparam int SHIFTS = PHASES * LONGEST;

  bit history [CHAINS][SHIFTS];           // bit driven on scan_in before each shift
  int out_errors;
  int register_errors;
  int out_checks;
  int register_checks;
  bit [31:0] lfsr;

  task automatic check_register(input int chain, input int position, input bit invert, input logic qn,
                                input int shifts, input string name);
    logic expected;

    expected = ~(history[chain][shifts - 1 - position] ^ invert);
    register_checks++;
    if (qn !== expected) begin
      register_errors++;
      if (register_errors <= MAX_REPORT)
        $display("chain %0d position %0d (%s): QN %b after %0d shifts, expected %b", chain, position, name,
                 qn, shifts, expected);
    end
  endtask

  function automatic bit pattern(input int phase, input int chain, input int shift);
    case (phase)
      0: return 1'b0;
      1: return 1'b1;
      2: return 1'(shift + chain);
      3: return 1'((shift / 2) + chain);
      default: begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        return lfsr[0];
      end
    endcase
  endfunction

  // CLOCK
  initial begin
    clk_fast = 1'b0;
    forever begin
      #(PERIOD / 2) clk_fast = 1'b1;
      #(PERIOD / 2) clk_fast = 1'b0;
    end
  end

  // CAPTURE PORTS
  // scan_en holds every flop on SI, so new values at every edge of the shift
  // clock, the rising one included, must never reach a register.
  bit capture_toggle;

  always @(clk_fast) begin
    if (capture_toggle) begin
      for (int word = 0; word < 8; word++)
        cap_data[32 * word +: 32] = $urandom;
      cap_valid = $urandom;
      cap_start = $urandom;
    end
  end

  // SHIFT
  // Every register sits on the root in shift mode, so one clock moves all
  // chains. A register at position p holds the bit driven p + 1 shifts ago,
  // inverted where the chain list says so, and scan_out shows the bit driven
  // LENGTH shifts ago.
  initial begin
    int shifts;

    clk_cap = 1'b0;
    rst_n = 1'b0;
    cap_rst_n = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    cap_data = '0;
    cap_valid = 1'b0;
    cap_start = 1'b0;
    mac_data = '0;
    mac_valid = 1'b0;
    lfsr = 32'h1d87_2b41;
    void'($urandom(32'h5ca9));
    capture_toggle = 1'b1;
    out_errors = 0;
    register_errors = 0;
    out_checks = 0;
    register_checks = 0;
    shifts = 0;

    $display("%0d chains, %0d registers, longest %0d", CHAINS, REGISTERS, LONGEST);
    #(PERIOD / 2 + DRIVE_AT);
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int n = 0; n < LONGEST; n++) begin
        for (int c = 0; c < CHAINS; c++) begin
          history[c][shifts] = pattern(phase, c, shifts);
          scan_in[c] = history[c][shifts];
        end
        @(posedge clk_fast);
        shifts++;
        #(SAMPLE_AT);
        for (int c = 0; c < CHAINS; c++) begin
          if (shifts >= LENGTH[c]) begin
            out_checks++;
            if (scan_out[c] !== (history[c][shifts - LENGTH[c]] ^ OUT_INVERT[c])) begin
              out_errors++;
              if (out_errors <= MAX_REPORT)
                $display("scan_out[%0d] %b after %0d shifts, expected %b", c, scan_out[c], shifts,
                         history[c][shifts - LENGTH[c]] ^ OUT_INVERT[c]);
            end
          end
        end
        // falling-edge registers move half a cycle later, so look before that
        if (n == LONGEST - 1)
          check_registers(shifts);
        #(DRIVE_AT - SAMPLE_AT);
      end
    end

    $display("%0d scan_out checks, %0d failed; %0d register checks, %0d failed", out_checks, out_errors,
             register_checks, register_errors);
    if (out_errors == 0 && register_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("scan chains differ from the chain list");
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
