// ===========================================================================
// field_control_assertions.sv : joins only on chains outside the field
// ===========================================================================

// A join on a chain that is already joined sets nothing new and resets
// counters that no longer count once the chain has absorbed, so it shows at
// no port of the top.

module field_control_assertions (
  input logic clk,
  input logic rst,
  input logic response_start,
  input logic absorbing,
  input logic joins,
  input logic joined,
  input logic absorbed_now
);

  bit armed            = 1'b0;
  int absorbed_starts  = 0;

  // A start on a chain that has absorbed while the field is still open
  always @(posedge clk) begin
    if (rst)
      armed <= 1'b1;
    if (armed && !rst && response_start && absorbing && absorbed_now)
      absorbed_starts <= absorbed_starts + 1;
  end

  assert property (@(posedge clk) armed && !rst && joins |-> !joined)
    else $error("field join: a chain joined a field that it had already joined");

  final
    $display("COVER sum absorbed_starts %0d", absorbed_starts);

endmodule

bind field_control field_control_assertions u_assertions (
  .clk            (clk),
  .rst            (rst),
  .response_start (response_start),
  .absorbing      (absorbing),
  .joins          (joins),
  .joined         (joined),
  .absorbed_now   (absorbed_now)
);
