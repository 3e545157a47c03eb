// ===========================================================================
// lane_accumulate.sv : scaled saturating add of one response lane
// ===========================================================================

// Kept as its own module so that ABC maps it alone, against its own delay
// target. Flattened into the top, whose mapping is dominated by fanout,
// ABC traded it back to a ripple carry.
(* keep_hierarchy *)
module lane_accumulate #(
  parameter int TAP_BITS  = 17,
  parameter int LANE_BITS = 16
) (
  input  logic signed [TAP_BITS-1:0]  tap_value,
  input  logic signed [LANE_BITS-1:0] previous,
  output logic signed [LANE_BITS-1:0] sum
);

  localparam logic signed [LANE_BITS:0] LANE_MAX = 2**(LANE_BITS-1) - 1;
  localparam logic signed [LANE_BITS:0] LANE_MIN = -(2**(LANE_BITS-1));

  logic signed [LANE_BITS+2:0] scaled_sum;
  logic signed [LANE_BITS:0]   total;

  // (4 * previous + 2 + h) >>> 2 equals previous + ((h + 2) >>> 2) and
  // takes one adder
  assign scaled_sum = $signed({previous, 2'b10}) + (LANE_BITS+3)'(tap_value);
  assign total      = (LANE_BITS+1)'(scaled_sum >>> 2);

  assign sum = (total > LANE_MAX) ? LANE_MAX[LANE_BITS-1:0]
             : (total < LANE_MIN) ? LANE_MIN[LANE_BITS-1:0]
             : total[LANE_BITS-1:0];

endmodule
