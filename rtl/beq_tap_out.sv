// East port: a header and four filter words per result.
module beq_tap_out #(
  parameter int TAPS = 7
) (
  input  logic                clk,              // gated root branch
  input  logic                rst,              // rst_fast
  input  logic                rst_n,            // port, for the assertion
  input  logic                result_toggle,
  input  logic [79:0]         result_header,
  input  logic [7:0]          lost_count,
  input  logic [7:0]          missed_count,
  input  logic [7:0]          unmatched_count,
  input  logic [80*TAPS-1:0]  taps,
  output logic [179:0]        tap_data,
  output logic                tap_valid
);

  localparam int FILTER_BITS = 20 * TAPS;

  logic         port_reset;
  logic         result_copy;
  logic         request;
  logic [2:0]   word;
  logic [179:0] header_word;
  logic [179:0] filter_word;

  // WORDS
  assign header_word = {76'd0, unmatched_count, missed_count, lost_count, result_header};

  always_comb begin
    filter_word = '0;
    case (word)
      3'd1: filter_word[FILTER_BITS-1:0] = taps[0*FILTER_BITS +: FILTER_BITS];
      3'd2: filter_word[FILTER_BITS-1:0] = taps[1*FILTER_BITS +: FILTER_BITS];
      3'd3: filter_word[FILTER_BITS-1:0] = taps[2*FILTER_BITS +: FILTER_BITS];
      3'd4: filter_word[FILTER_BITS-1:0] = taps[3*FILTER_BITS +: FILTER_BITS];
      default: ;
    endcase
  end

  // PORT RESET
  // The port pin stops a result at the next edge, the synchronized reset
  // holds the port idle through the release.
  assign port_reset = rst | ~rst_n;

  // SEQUENCE
  // Word 5 is the idle cycle that separates two results.
  assign request = result_toggle ^ result_copy;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      result_copy <= 1'b0;
      word        <= 3'd0;
      tap_valid   <= 1'b0;
      tap_data    <= '0;
    end else if (word == 3'd0) begin
      tap_valid <= request;
      tap_data  <= request ? header_word : '0;
      if (request) begin
        result_copy <= result_toggle;
        word        <= 3'd1;
      end
    end else if (word == 3'd5) begin
      tap_valid <= 1'b0;
      tap_data  <= '0;
      word      <= 3'd0;
    end else begin
      tap_valid <= 1'b1;
      tap_data  <= filter_word;
      word      <= word + 3'd1;
    end
  end

endmodule
