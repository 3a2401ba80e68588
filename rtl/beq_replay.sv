// Read side of the burst buffer: pointer crossings, replay reads and the sample delay line.
module beq_replay #(
  parameter int TAPS = 7
) (
  input  logic                 clk,              // clk_half
  input  logic                 rst,              // rst_half
  input  logic                 cap_reset,        // rst_cap, from the capture side
  input  logic [1:0]           publish_gray,
  input  logic [7:0]           lost_gray,
  input  logic [1:0]           release_count,    // from the sequencer
  output logic [1:0]           release_gray,
  output logic [1:0]           publish_count,
  output logic [7:0]           lost_count,
  output logic                 cap_reset_seen,
  input  logic                 pass_go_toggle,
  input  logic                 pass_bank,
  input  logic                 pass_first,
  input  logic                 pass_more,
  input  logic                 pass_done_toggle,
  output logic [3:0]           read_enable,
  output logic [6:0]           read_address,
  input  logic [255:0]         read_data,        // macro m at [64m+63:64m]
  output logic [16*TAPS-1:0]   line_x,
  output logic [16*TAPS-1:0]   line_y,
  output logic                 line_valid,
  output logic                 line_valid_next,  // line_valid after the next edge
  output logic                 line_counted,
  output logic                 line_first,
  output logic                 line_last
);

  localparam int SKIP = (TAPS - 1) / 2;

  logic [1:0]  publish_seen;
  logic [7:0]  lost_seen;
  logic        pointer_reset;
  logic [7:0]  lost_binary;
  logic        go_copy;
  logic        go_pending;
  logic        done_copy;
  logic        next_pass;
  logic        running;
  logic        read_now;
  logic [7:0]  symbol;
  logic        fetch_valid;
  logic [1:0]  fetch_macro;
  logic        fetch_counted;
  logic        fetch_first;
  logic        fetch_last;
  logic [63:0] fetch_word;

  // CAPTURE SIDE VIEW
  beq_sync #(
    .WIDTH (1)
  ) u_sync_cap_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (cap_reset),
    .q   (cap_reset_seen)
  );

  assign pointer_reset = rst | cap_reset_seen;

  beq_sync #(
    .WIDTH (2)
  ) u_sync_write_bank (
    .clk (clk),
    .rst (pointer_reset),
    .d   (publish_gray),
    .q   (publish_seen)
  );

  beq_sync #(
    .WIDTH (8)
  ) u_sync_drop (
    .clk (clk),
    .rst (pointer_reset),
    .d   (lost_gray),
    .q   (lost_seen)
  );

  // POINTER CONVERSION
  for (genvar i = 0; i < 8; i++) begin : gen_lost_binary
    assign lost_binary[i] = ^lost_seen[7:i];
  end

  always_ff @(posedge clk) begin
    if (pointer_reset) begin
      publish_count <= 2'd0;
      lost_count    <= 8'd0;
    end else begin
      publish_count <= {publish_seen[1], publish_seen[1] ^ publish_seen[0]};
      lost_count    <= lost_binary;
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_reset) begin
      release_gray <= 2'd0;
    end else begin
      release_gray <= {release_count[1], release_count[1] ^ release_count[0]};
    end
  end

  // PASS START
  // The go toggle starts the first pass of a burst. A later pass starts at
  // the first edge that sees the done toggle, while pass_more is set. The
  // sequencer sees the same toggle at most one edge later and sets mode and
  // step no later than the edge that registers the first line. The symbol
  // counter rests at zero between passes, so the first read goes out at the
  // starting edge.
  assign go_pending = pass_go_toggle ^ go_copy;
  assign next_pass  = (pass_done_toggle ^ done_copy) & pass_more;
  assign read_now   = running | go_pending | next_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_copy <= 1'b0;
    end else begin
      done_copy <= pass_done_toggle;
    end
  end

  // REPLAY ADDRESS
  always_ff @(posedge clk) begin
    if (rst) begin
      go_copy <= 1'b0;
      running <= 1'b0;
      symbol  <= 8'd0;
    end else begin
      go_copy <= pass_go_toggle;
      if (read_now) begin
        running <= (symbol != 8'd255);
        symbol  <= symbol + 8'd1;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_enable[m] = read_now & (symbol[1:0] == m[1:0]);
    end
  end

  assign read_address = {pass_bank, symbol[7:2]};

  // READ STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    fetch_macro   <= symbol[1:0];
    fetch_counted <= (symbol >= 8'(SKIP));
    fetch_first   <= (symbol == 8'd0);
    fetch_last    <= (symbol == 8'd255);
  end

  assign fetch_word = read_data[64*fetch_macro +: 64];

  // DELAY LINE
  // Position 0 takes sample 1 and position 1 sample 0 of the new symbol.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_x <= '0;
      line_y <= '0;
    end else if (fetch_valid) begin
      line_x <= {line_x[16*TAPS-33:0], fetch_word[15:0], fetch_word[47:32]};
      line_y <= {line_y[16*TAPS-33:0], fetch_word[31:16], fetch_word[63:48]};
    end else if (go_pending & pass_first) begin
      line_x <= '0;
      line_y <= '0;
    end
  end

  assign line_valid_next = fetch_valid & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid   <= 1'b0;
      line_counted <= 1'b0;
      line_first   <= 1'b0;
      line_last    <= 1'b0;
    end else begin
      line_valid   <= fetch_valid;
      line_counted <= fetch_valid & fetch_counted;
      line_first   <= fetch_valid & fetch_first;
      line_last    <= fetch_valid & fetch_last;
    end
  end

endmodule
