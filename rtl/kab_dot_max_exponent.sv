// Largest exponent sum of a slice, with every pair compared at once
module kab_dot_max_exponent #(
  parameter int COUNT = 8
) (
  input  logic [COUNT-1:0][8:0] exponent,
  output logic [8:0]            maximum
);

  logic [COUNT-1:0] wins;
  logic [COUNT-1:0][8:0] picked;

  // One-hot winner: ties go to the lowest index, so exactly one bit is set.
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < COUNT; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && (exponent[i] > exponent[j]);
        end else if (j > i) begin
          wins[i] = wins[i] && (exponent[i] >= exponent[j]);
        end
      end
    end
  end

  // one-hot select
  always_comb begin
    maximum = 9'd0;
    for (int i = 0; i < COUNT; i++) begin
      picked[i] = wins[i] ? exponent[i] : 9'd0;
      maximum = maximum | picked[i];
    end
  end

endmodule
