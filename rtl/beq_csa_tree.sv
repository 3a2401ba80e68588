// Carry-save compressor of radix-4 Booth partial products over three clk_fast stages.
module beq_csa_tree #(
  parameter int PRODUCTS      = 28,
  parameter int SUM_WIDTH     = 22,
  parameter int DROP          = 8,
  parameter int STAGE1_LEVELS = 4,         // after the partial products
  parameter int STAGE3_LEVELS = 2          // before the carry-propagate add
) (
  input  logic                      clk,
  input  logic [44*PRODUCTS-1:0]    partial,  // row of digit d, product p at [11*(d*PRODUCTS+p) +: 11]
  input  logic [4*PRODUCTS-1:0]     negate,   // carry-in of digit d, product p at [d*PRODUCTS+p]
  output logic [SUM_WIDTH-DROP-1:0] sum
);

  // Digit d of a product is an 11-bit row at column 2d. Its top bit arrives
  // inverted, and the -2^(2d+10) that this leaves behind is summed over all
  // rows into SIGN_CONSTANT, which enters with the final add.

  localparam int ROW_WIDTH = 11;
  localparam int MAX_LEVELS = 32;

  // HEAP SHAPE
  // Every level reduces each column with full adders on groups of three and a
  // half adder on a remainder of two, until no column is higher than two.

  function automatic int column_height(int level, int column);
    int height [SUM_WIDTH];
    int next [SUM_WIDTH];
    int carries;
    int full_adders;
    int half_adders;
    int result;
    for (int c = 0; c < SUM_WIDTH; c++) begin
      height[c] = 0;
      for (int digit = 0; digit < 4; digit++) begin
        if (c >= 2 * digit && c < 2 * digit + ROW_WIDTH) begin
          height[c] = height[c] + PRODUCTS;
        end
        if (c == 2 * digit) begin
          height[c] = height[c] + PRODUCTS;
        end
      end
    end
    for (int l = 0; l < level; l++) begin
      carries = 0;
      for (int c = 0; c < SUM_WIDTH; c++) begin
        full_adders = height[c] / 3;
        half_adders = (height[c] % 3 == 2) ? 1 : 0;
        next[c] = height[c] - 2 * full_adders - half_adders + carries;
        carries = full_adders + half_adders;
      end
      height = next;
    end
    result = 0;
    for (int c = 0; c < SUM_WIDTH; c++) begin
      if (c == column) begin
        result = height[c];
      end
    end
    return result;
  endfunction

  function automatic int column_base(int level, int column);
    int base;
    base = 0;
    for (int c = 0; c < column; c++) begin
      base = base + column_height(level, c);
    end
    return base;
  endfunction

  function automatic int highest_column(int level);
    int highest;
    highest = 0;
    for (int c = 0; c < SUM_WIDTH; c++) begin
      if (column_height(level, c) > highest) begin
        highest = column_height(level, c);
      end
    end
    return highest;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (highest_column(level) > 2 && level < MAX_LEVELS) begin
      level = level + 1;
    end
    return level;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] sign_constant();
    logic [SUM_WIDTH-1:0] constant;
    constant = '0;
    for (int digit = 0; digit < 4; digit++) begin
      constant = constant - SUM_WIDTH'(PRODUCTS) * (SUM_WIDTH'(1) << (2 * digit + ROW_WIDTH - 1));
    end
    return constant;
  endfunction

  localparam int LEVELS = level_count();
  localparam int STAGE2_START = STAGE1_LEVELS;
  localparam int STAGE3_START = LEVELS - STAGE3_LEVELS;
  localparam logic [SUM_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // LEVELS
  // Level l reads its heap from the counters of level l-1, through a register
  // where a clk_fast stage ends.
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    logic [column_base(level, SUM_WIDTH)-1:0] heap;

    // INPUT ROWS
    if (level == 0) begin : gen_rows
      for (genvar column = 0; column < SUM_WIDTH; column++) begin : gen_column
        localparam int BASE = column_base(0, column);
        localparam int FIRST_DIGIT = (column >= ROW_WIDTH) ? (column - ROW_WIDTH + 2) / 2 : 0;
        for (genvar digit = 0; digit < 4; digit++) begin : gen_digit
          localparam int BIT = column - 2 * digit;
          if (BIT >= 0 && BIT < ROW_WIDTH) begin : gen_row_bit
            localparam int SLOT = BASE + PRODUCTS * (digit - FIRST_DIGIT);
            for (genvar product = 0; product < PRODUCTS; product++) begin : gen_product
              if (BIT == ROW_WIDTH - 1) begin : gen_top
                assign heap[SLOT + product] = ~partial[ROW_WIDTH * (digit * PRODUCTS + product) + BIT];
              end else begin : gen_body
                assign heap[SLOT + product] = partial[ROW_WIDTH * (digit * PRODUCTS + product) + BIT];
              end
            end
          end
          if (BIT == 0) begin : gen_negate
            localparam int SLOT = BASE + column_height(0, column) - PRODUCTS;
            for (genvar product = 0; product < PRODUCTS; product++) begin : gen_product
              assign heap[SLOT + product] = negate[digit * PRODUCTS + product];
            end
          end
        end
      end
    end else if (level == STAGE2_START || level == STAGE3_START) begin : gen_register
      always_ff @(posedge clk) begin
        heap <= gen_level[level - 1].gen_reduce.next;
      end
    end else begin : gen_wire
      assign heap = gen_level[level - 1].gen_reduce.next;
    end

    // COUNTERS
    if (level < LEVELS) begin : gen_reduce
      logic [column_base(level + 1, SUM_WIDTH)-1:0] next;

      for (genvar column = 0; column < SUM_WIDTH; column++) begin : gen_column
        localparam int HEIGHT = column_height(level, column);
        localparam int FULL = HEIGHT / 3;
        localparam int HALF = (HEIGHT % 3 == 2) ? 1 : 0;
        localparam int PASS = HEIGHT - 3 * FULL - 2 * HALF;
        localparam int BASE = column_base(level, column);
        localparam int NEXT_BASE = column_base(level + 1, column);
        localparam bit UPPER = column + 1 < SUM_WIDTH;
        localparam int UPPER_HEIGHT = UPPER ? column_height(level, column + 1) : 0;
        localparam int UPPER_KEEP = UPPER_HEIGHT - 2 * (UPPER_HEIGHT / 3) - ((UPPER_HEIGHT % 3 == 2) ? 1 : 0);
        localparam int CARRY_BASE = UPPER ? column_base(level + 1, column + 1) + UPPER_KEEP : 0;

        for (genvar index = 0; index < FULL; index++) begin : gen_full
          logic a;
          logic b;
          logic c;
          assign a = heap[BASE + 3 * index];
          assign b = heap[BASE + 3 * index + 1];
          assign c = heap[BASE + 3 * index + 2];
          assign next[NEXT_BASE + index] = a ^ b ^ c;
          if (UPPER) begin : gen_carry
            assign next[CARRY_BASE + index] = (a & b) | (a & c) | (b & c);
          end
        end

        if (HALF == 1) begin : gen_half
          logic a;
          logic b;
          assign a = heap[BASE + 3 * FULL];
          assign b = heap[BASE + 3 * FULL + 1];
          assign next[NEXT_BASE + FULL] = a ^ b;
          if (UPPER) begin : gen_carry
            assign next[CARRY_BASE + FULL] = a & b;
          end
        end

        for (genvar index = 0; index < PASS; index++) begin : gen_pass
          assign next[NEXT_BASE + FULL + HALF + index] = heap[BASE + 3 * FULL + 2 * HALF + index];
        end
      end
    end
  end

  // FINAL ADD
  logic [SUM_WIDTH-1:0] row_first;
  logic [SUM_WIDTH-1:0] row_second;

  for (genvar column = 0; column < SUM_WIDTH; column++) begin : gen_final
    localparam int HEIGHT = column_height(LEVELS, column);
    localparam int BASE = column_base(LEVELS, column);
    if (HEIGHT >= 1) begin : gen_first
      assign row_first[column] = gen_level[LEVELS].heap[BASE];
    end else begin : gen_first_empty
      assign row_first[column] = 1'b0;
    end
    if (HEIGHT >= 2) begin : gen_second
      assign row_second[column] = gen_level[LEVELS].heap[BASE + 1];
    end else begin : gen_second_empty
      assign row_second[column] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    sum <= (SUM_WIDTH-DROP)'((row_first + row_second + SIGN_CONSTANT) >> DROP);
  end

endmodule
