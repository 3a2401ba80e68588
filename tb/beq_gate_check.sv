`timescale 1fs / 1fs

// COUNTS
package beq_gate_check_pkg;

  int fir_checks    = 0;
  int error_checks  = 0;
  int update_checks = 0;
  int mismatches    = 0;

endpackage

module beq_gate_check #(
  parameter string UNIT = "fir"
) (
  input logic clk,          // the gate's own clock
  input logic registered,   // enable term as the gate now sees it
  input logic expected,     // the unregistered term it replaced
  input logic reset         // domain reset of the gate's clock
);

  import beq_gate_check_pkg::*;

  // ARMING
  // Registers start unknown, and the registered term has no reset. Checks
  // start at the first edge with both terms known, or at the first release of
  // the domain reset if that comes first, and from then on an unknown term is
  // a mismatch.
  logic known;
  bit   reset_seen = 1'b0;  // reset high at an earlier edge
  bit   armed = 1'b0;       // checking since an earlier edge
  bit   check_now;
  int   skipped = 0;        // edges before the first check
  int   changes = 0;        // checked edges at which the unregistered term moved
  logic last_expected;

  assign known = !$isunknown({registered, expected});
  assign check_now = armed | known | (reset_seen & (reset === 1'b0));

  always @(posedge clk) begin
    if (!armed && $sampled(check_now))
      $display("gate check %s: first check at %0.3f ns after %0d edges", UNIT, real'($time) / 1.0e6,
               skipped);
    if (!$sampled(check_now))
      skipped++;
    if (armed && $sampled(expected) !== last_expected)
      changes++;
    last_expected <= $sampled(expected);
    reset_seen <= reset_seen | ($sampled(reset) === 1'b1);
    armed <= armed | $sampled(check_now);
  end

  // CHECK
  string run_name;

  initial begin
    if (!$value$plusargs("test=%s", run_name))
      run_name = "?";
  end

  task automatic count();
    case (UNIT)
      "fir":    fir_checks++;
      "error":  error_checks++;
      "update": update_checks++;
      default:  ;
    endcase
  endtask

  // The pass action runs on vacuous passes too, so it counts only armed edges.
  enable_matches: assert property (@(posedge clk) check_now |-> known && registered == expected) begin
    if ($sampled(check_now))
      count();
  end else begin
    mismatches++;
    $fatal(1, "GATE ENABLE MISMATCH %s at %0.3f ns in run %s: registered %b, unregistered %b, reset %b",
           UNIT, real'($time) / 1.0e6, run_name, $sampled(registered), $sampled(expected),
           $sampled(reset));
  end

  // ACTIVITY
  final
    $display("gate check %s: the unregistered term changed at %0d checked edges", UNIT, changes);

endmodule

// VERDICT
module beq_gate_check_report;

  import beq_gate_check_pkg::*;

  final begin
    if (mismatches == 0 && fir_checks > 0 && error_checks > 0 && update_checks > 0)
      $display("GATE ENABLE CHECK PASS: %0d fir, %0d error, %0d update checks", fir_checks,
               error_checks, update_checks);
    else
      $display("GATE ENABLE CHECK FAIL: %0d mismatches, %0d fir, %0d error, %0d update checks",
               mismatches, fir_checks, error_checks, update_checks);
  end

endmodule

// BINDINGS
bind beq_fir_array beq_gate_check #(
  .UNIT ("fir")
) gate_check (
  .clk        (clk_fast),
  .registered (lanes_open),
  .expected   (line_valid | flags_second[0] | flags_third[0]),
  .reset      (rst_fast)
);

bind beq_error beq_gate_check #(
  .UNIT ("error")
) gate_check (
  .clk        (clk_half),
  .registered (load_toggle_half),
  .expected   (load_toggle),
  .reset      (rst_half)
);

bind beq_tap_update beq_gate_check #(
  .UNIT ("update")
) gate_check (
  .clk        (clk_half),
  .registered (load_toggle_half),
  .expected   (load_toggle),
  .reset      (rst_half)
);

bind dogfish_beq beq_gate_check_report gate_check_report ();
