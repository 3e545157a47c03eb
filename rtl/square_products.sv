// ===========================================================================
// square_products.sv : partial products of one tap square
// ===========================================================================

// Kept as its own module so that ABC maps the products alone, against
// their own longest path. With m = 256 h + l, the square is 65536 h^2 +
// 512 h l + l^2, and h l is formed as two 8 by 4 products, because one
// 8 by 8 product did not fit the cycle on the placed top.
(* keep_hierarchy *)
module square_products (
  input  logic [15:0] magnitude,
  output logic [15:0] high_square,
  output logic [15:0] low_square,
  output logic [11:0] upper_cross,
  output logic [11:0] lower_cross
);

  // Folded square: a_i at bit 2i, and a_i a_j at bit i + j + 1 for i < j
  function automatic logic [15:0] square(input logic [7:0] value);
    logic [15:0] total;
    logic [7:0]  row;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total[2*i] = value[i];
    end
    for (int i = 0; i < 7; i++) begin
      row   = {8{value[i]}} & (value >> (i + 1));
      total = total + (16'(row) << (2 * i + 2));
    end
    return total;
  endfunction

  logic [7:0] high;
  logic [7:0] low;

  assign high = magnitude[15:8];
  assign low  = magnitude[7:0];

  assign high_square = square(high);
  assign low_square  = square(low);
  assign upper_cross = high * low[7:4];
  assign lower_cross = high * low[3:0];

endmodule
