// Preamble capture port and the write side of the burst buffer.
module beq_capture (
  input  logic         clk,             // capture clock
  input  logic         rst,             // rst_cap
  input  logic         cap_rst_n,       // port, for the assertion
  input  logic         scan_en,
  input  logic         read_reset,      // rst_half, from the read side
  input  logic [255:0] cap_data,
  input  logic         cap_valid,
  input  logic         cap_start,
  input  logic [1:0]   release_gray,    // from the read side
  output logic [1:0]   publish_gray,
  output logic [7:0]   lost_gray,
  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [255:0] write_data
);

  localparam int POINTER_HOLD = 3;

  logic [255:0]            port_data;
  logic                    port_valid;
  logic                    port_start;
  logic                    read_reset_seen;
  logic [1:0]              release_seen;
  logic [POINTER_HOLD-1:0] reset_age;
  logic                    port_reset;
  logic                    pointer_reset;
  logic                    capturing;
  logic [5:0]              beat;
  logic [1:0]              publish_count;
  logic [1:0]              release_count;
  logic [1:0]              occupancy;
  logic                    bank_free;
  logic                    start_beat;
  logic                    accept_start;
  logic                    lose_preamble;
  logic                    next_beat;
  logic                    write_now;
  logic [5:0]              write_beat;
  logic                    last_beat;
  logic [1:0]              publish_next;
  logic [7:0]              lost_count;
  logic [7:0]              lost_next;
  logic                    write_gate_enable;
  logic                    write_clk;

  // PORT REGISTERS
  // Never gated and never reset, so the first beat of a preamble is always
  // held when the write stage decides to take it.
  always_ff @(posedge clk) begin
    port_data  <= cap_data;
    port_valid <= cap_valid;
    port_start <= cap_start;
  end

  // READ SIDE VIEW
  beq_sync #(
    .WIDTH (1)
  ) u_sync_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (read_reset),
    .q   (read_reset_seen)
  );

  beq_sync #(
    .WIDTH (2)
  ) u_sync_read_bank (
    .clk (clk),
    .rst (port_reset),
    .d   (release_gray),
    .q   (release_seen)
  );

  // RESETS
  // The port stops at the first edge with cap_rst_n low, since the pin is
  // timed to this clock. The publish pointer and lost count are cleared
  // only after rst_cap has been high for POINTER_HOLD cycles, so the read
  // side has seen the reset before their Gray codes jump to zero.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[POINTER_HOLD-2:0], rst};
  end

  assign port_reset    = rst | ~cap_rst_n | read_reset_seen;
  assign pointer_reset = (rst & reset_age[POINTER_HOLD-1]) | read_reset_seen;

  // BANK STATE
  assign publish_count = {publish_gray[1], publish_gray[1] ^ publish_gray[0]};
  assign release_count = {release_seen[1], release_seen[1] ^ release_seen[0]};
  assign occupancy     = publish_count - release_count;
  assign bank_free     = (occupancy < 2'd2);

  // BEAT DECISION
  assign start_beat    = port_valid & port_start & ~port_reset;
  assign accept_start  = start_beat & (capturing | bank_free);
  assign lose_preamble = start_beat & (capturing | ~bank_free);
  assign next_beat     = port_valid & ~port_start & capturing & ~port_reset;
  assign write_now     = accept_start | next_beat;
  assign write_beat    = accept_start ? 6'd0 : beat;
  assign last_beat     = next_beat & (beat == 6'd63);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      capturing <= 1'b0;
      beat      <= 6'd0;
    end else if (write_now) begin
      capturing <= ~last_beat;
      beat      <= write_beat + 6'd1;
    end
  end

  // PUBLISH POINTER
  // The pointer moves as the last beat enters the write stage. The macro
  // write lands one capture cycle later, well before the read side can
  // synchronize the pointer and pair the bank.
  assign publish_next = publish_count + 2'd1;

  always_ff @(posedge clk) begin
    if (pointer_reset) begin
      publish_gray <= 2'd0;
    end else if (last_beat) begin
      publish_gray <= {publish_next[1], publish_next[1] ^ publish_next[0]};
    end
  end

  // LOST PREAMBLE COUNT
  for (genvar i = 0; i < 8; i++) begin : gen_lost_binary
    assign lost_count[i] = ^lost_gray[7:i];
  end

  assign lost_next = lost_count + 8'd1;

  always_ff @(posedge clk) begin
    if (pointer_reset) begin
      lost_gray <= 8'd0;
    end else if (lose_preamble) begin
      lost_gray <= lost_next ^ (lost_next >> 1);
    end
  end

  // WRITE STAGE
  // The gate stays open one edge after the last write to clear the enable.
  assign write_gate_enable = write_now | write_enable | port_reset;

  beq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (port_reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_now;
    end
  end

  always_ff @(posedge write_clk) begin
    write_address <= {publish_count[0], write_beat};
    write_data    <= port_data;
  end

endmodule
