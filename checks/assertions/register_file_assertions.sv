// ===========================================================================
// register_file_assertions.sv : sticky STATUS flags against set and clear
// ===========================================================================

// The clearing write crosses from hclk, so the cycle in which it meets an
// event cannot be placed from the ports. The cover count shows whether a
// run met the case at all.

module register_file_assertions (
  input logic       clk,
  input logic       compute_rst,
  input logic [3:0] sticky,
  input logic [3:0] sticky_set,
  input logic [3:0] sticky_clear
);

  bit armed         = 1'b0;
  int set_and_clear = 0;

  always @(posedge clk) begin
    if (compute_rst)
      armed <= 1'b1;
    if (armed && !compute_rst && |(sticky_set & sticky_clear))
      set_and_clear <= set_and_clear + 1;
  end

  // An event wins over a clear in the same cycle, and a clear alone clears
  for (genvar flag = 0; flag < 4; flag++) begin : g_flag
    assert property (@(posedge clk) armed && !compute_rst && sticky_set[flag] |=> sticky[flag])
      else $error("flag set: STATUS bit %0d lost an event (clear %b in the same cycle)", flag + 8,
                  $past(sticky_clear[flag]));
    assert property (@(posedge clk) armed && !compute_rst && sticky_clear[flag] && !sticky_set[flag]
                     |=> !sticky[flag])
      else $error("flag clear: STATUS bit %0d stayed set after a clear", flag + 8);
  end

  final
    $display("COVER sum flag_set_with_clear %0d", set_and_clear);

endmodule

bind register_file register_file_assertions u_assertions (
  .clk          (clk),
  .compute_rst  (compute_rst),
  .sticky       (sticky),
  .sticky_set   (sticky_set),
  .sticky_clear (sticky_clear)
);
