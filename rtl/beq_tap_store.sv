// Tap store: one 768-bit word per ONU across three single-port macros.
module beq_tap_store #(
  parameter int TAPS = 7
) (
  input  logic                clk,            // clk_quarter
  input  logic                enable,
  input  logic                write,
  input  logic [5:0]          address,
  input  logic [80*TAPS-1:0]  write_taps,
  input  logic [23:0]         write_time,
  input  logic [15:0]         write_mse,
  output logic [80*TAPS-1:0]  read_taps,
  output logic [23:0]         read_time
);

  localparam int USED = 80 * TAPS + 40;

  logic [767:0] write_word;
  logic [767:0] read_word;

  // WORD LAYOUT
  assign write_word = {{(768 - USED){1'b0}}, write_mse, write_time, write_taps};
  assign read_taps  = read_word[80*TAPS-1:0];
  assign read_time  = read_word[80*TAPS +: 24];

  // MACROS
  beq_tap_ram u_ram0 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_word[255:0]),
    .read_data  (read_word[255:0])
  );

  beq_tap_ram u_ram1 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_word[511:256]),
    .read_data  (read_word[511:256])
  );

  beq_tap_ram u_ram2 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_word[767:512]),
    .read_data  (read_word[767:512])
  );

endmodule
