// Conditional-sum adder, sum modulo 2^WIDTH
//
// Every bit starts with its sum and carry for a carry-in of 0 and of 1, and
// each level joins pairs of blocks by letting the low block's two carries
// pick between the high block's two candidates. The carry path is then one
// 2:1 select a level, log2(WIDTH) levels in all. The structure follows
// "Conditional-Sum Adder in Verilog: Speculate-Both-Carries with Code",
// sections "How the conditional-sum adder works" and "Relationship to the
// carry-select adder", with the speculation carried down to single bits.
module kab_cond_sum_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  logic [SPAN-1:0] a_span;
  logic [SPAN-1:0] b_span;

  // candidates for carry-in 0 and 1, per level
  logic [LEVELS:0][SPAN-1:0]   sum0;
  logic [LEVELS-1:0][SPAN-1:0] sum1;
  logic [LEVELS-1:0][SPAN-1:0] carry0;
  logic [LEVELS-2:0][SPAN-1:0] carry1;

  assign a_span = SPAN'(a);
  assign b_span = SPAN'(b);

  // single bits
  assign sum0[0] = a_span ^ b_span;
  assign sum1[0] = ~(a_span ^ b_span);
  assign carry0[0] = a_span & b_span;
  assign carry1[0] = a_span | b_span;

  // Block b of a level holds bits b*2h to b*2h+2h-1, and its carries sit at
  // index b of the carry vectors. The last level has one block with a
  // carry-in of 0, so it needs no carry-in 1 sum, and no level needs the
  // carry-in 1 carries of the level below the last.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int HALF = 1 << (level - 1);
    localparam int BLOCKS = SPAN >> level;

    for (genvar block = 0; block < BLOCKS; block++) begin : g_block
      localparam int LOW = 2 * block;
      localparam int HIGH = 2 * block + 1;

      // carry-in 0
      assign sum0[level][LOW*HALF +: HALF] = sum0[level-1][LOW*HALF +: HALF];
      assign sum0[level][HIGH*HALF +: HALF] = carry0[level-1][LOW] ? sum1[level-1][HIGH*HALF +: HALF] : sum0[level-1][HIGH*HALF +: HALF];

      // carry-in 1 and the block carries
      if (level < LEVELS) begin : g_speculate
        assign sum1[level][LOW*HALF +: HALF] = sum1[level-1][LOW*HALF +: HALF];
        assign sum1[level][HIGH*HALF +: HALF] = carry1[level-1][LOW] ? sum1[level-1][HIGH*HALF +: HALF] : sum0[level-1][HIGH*HALF +: HALF];
        assign carry0[level][block] = carry0[level-1][LOW] ? carry1[level-1][HIGH] : carry0[level-1][HIGH];
      end
      if (level < LEVELS - 1) begin : g_carry1
        assign carry1[level][block] = carry1[level-1][LOW] ? carry1[level-1][HIGH] : carry0[level-1][HIGH];
      end
    end

    // unused carry slots
    if (level < LEVELS) begin : g_spare0
      assign carry0[level][SPAN-1:BLOCKS] = '0;
    end
    if (level < LEVELS - 1) begin : g_spare1
      assign carry1[level][SPAN-1:BLOCKS] = '0;
    end
  end

  assign sum = sum0[LEVELS][WIDTH-1:0];

endmodule
