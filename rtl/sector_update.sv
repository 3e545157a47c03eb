// ===========================================================================
// sector_update.sv : energy, peak and first-arrival update of one tap
// ===========================================================================

// Kept as its own module so that ABC maps the 38-bit energy add and the
// peak compare against their own longest path. Inside the engine they were
// relaxed to the depth of its longest stage.
(* keep_hierarchy *)
module sector_update #(
  parameter int TAP_INDEX = 6
) (
  input  logic                 first_tap,
  input  logic [TAP_INDEX-1:0] tap_index,
  input  logic [31:0]          power,
  input  logic [31:0]          threshold,
  input  logic [37:0]          energy,
  input  logic [31:0]          peak,
  input  logic [TAP_INDEX-1:0] strongest,
  input  logic                 found,
  input  logic [TAP_INDEX-1:0] arrival,
  output logic [37:0]          energy_next,
  output logic [31:0]          peak_next,
  output logic [TAP_INDEX-1:0] strongest_next,
  output logic                 found_next,
  output logic [TAP_INDEX-1:0] arrival_next
);

  always_comb begin
    if (first_tap) begin
      energy_next    = 38'(power);
      peak_next      = power;
      strongest_next = '0;
      found_next     = (power >= threshold);
      arrival_next   = '0;
    end else begin
      energy_next    = energy + 38'(power);
      peak_next      = peak;
      strongest_next = strongest;
      found_next     = found;
      arrival_next   = arrival;
      if (power > peak) begin
        peak_next      = power;
        strongest_next = tap_index;
      end
      if (!found && (power >= threshold)) begin
        found_next   = 1'b1;
        arrival_next = tap_index;
      end
    end
  end

endmodule
