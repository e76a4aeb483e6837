// H3 hash of a flow key for one sketch row
module jcp_h3_hash #(
  // Q[0] in the top word, so the constant reads in table order
  parameter logic [287:0] MATRIX = '0
) (
  input  logic [31:0] key,
  output logic [8:0]  hash
);

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      hash[j] = ^(key & MATRIX[32*(8-j) +: 32]);
    end
  end

endmodule
