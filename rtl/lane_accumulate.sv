// ===========================================================================
// lane_accumulate.sv : scaled saturating add of one response lane
// ===========================================================================

// Kept as its own module so that ABC maps it alone. Flattened into the top,
// whose mapping is dominated by fanout, ABC traded it back to a ripple
// carry. The lane's strip-side tap register is part of the module.
(* keep_hierarchy *)
module lane_accumulate #(
  parameter int TAP_BITS  = 17,
  parameter int LANE_BITS = 16
) (
  input  logic                       clk,
  input  logic signed [TAP_BITS-1:1]  tap_value,
  input  logic signed [LANE_BITS-1:0] previous,
  output logic signed [LANE_BITS-1:0] sum
);

  localparam logic signed [LANE_BITS:0] LANE_MAX = 2**(LANE_BITS-1) - 1;
  localparam logic signed [LANE_BITS:0] LANE_MIN = -(2**(LANE_BITS-1));

  logic signed [TAP_BITS-1:1]  tap_register;
  logic signed [LANE_BITS+1:0] scaled_sum;
  logic signed [LANE_BITS:0]   total;

  always_ff @(posedge clk) begin
    tap_register <= tap_value;
  end

  // (4 * previous + 2 + h) >>> 2 equals (2 * previous + 1 + (h >>> 1)) >>> 1
  // and takes one adder. Bit 0 of the tap never reaches the sum, so it is
  // not passed in and its registers are trimmed.
  assign scaled_sum = $signed({previous, 1'b1}) + (LANE_BITS+2)'(tap_register);
  assign total      = (LANE_BITS+1)'(scaled_sum >>> 1);

  assign sum = (total > LANE_MAX) ? LANE_MAX[LANE_BITS-1:0]
             : (total < LANE_MIN) ? LANE_MIN[LANE_BITS-1:0]
             : total[LANE_BITS-1:0];

endmodule
