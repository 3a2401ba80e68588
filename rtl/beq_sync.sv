// Two-flop synchronizer for signals that enter this clock domain.
module beq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  // FIRST STAGE
  // Kept free of reset logic so that the flop which can go metastable drives
  // nothing but the second stage.
  always_ff @(posedge clk) begin
    stage1 <= d;
  end

  // SECOND STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      q <= '0;
    end else begin
      q <= stage1;
    end
  end

endmodule
