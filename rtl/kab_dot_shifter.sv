// Arithmetic right shift by one-hot selects of 0-3, 0-12 and 0-48 places
module kab_dot_shifter #(
  parameter int WIDTH = 40,
  parameter int COPIES = 1
) (
  input  logic [WIDTH-1:0]             value,
  input  logic [COPIES-1:0][2:0][3:0]  select,
  output logic [WIDTH-1:0]             shifted
);

  // Copy c of the selects drives the output bits of the c-th part of the word.
  localparam int SPAN = (WIDTH + COPIES - 1) / COPIES;

  logic [3:0][WIDTH-1:0] level;

  assign level[0] = value;

  // A level with no select bit set gives 0.
  for (genvar digit = 0; digit < 3; digit++) begin : g_digit
    localparam int STEP = 1 << (2 * digit);

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      logic [3:0] source;

      for (genvar choice = 0; choice < 4; choice++) begin : g_choice
        localparam int FROM = bit_index + choice * STEP;

        if (FROM < WIDTH) begin : g_inside
          assign source[choice] = level[digit][FROM];
        end else begin : g_sign
          assign source[choice] = level[digit][WIDTH-1];
        end
      end

      assign level[digit+1][bit_index] = |(source & select[bit_index / SPAN][digit]);
    end
  end

  assign shifted = level[3];

endmodule
