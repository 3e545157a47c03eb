// ===========================================================================
// response_control_assertions.sv : response writes only in valid groups
// ===========================================================================

// A write in an idle cycle changes a response word that the top does not
// read until the word has been written again, so it shows at no port of the
// top.

module response_control_assertions (
  input logic clk,
  input logic rst_n,
  input logic group_valid,
  input logic started,
  input logic next_writes,
  input logic write
);

  bit armed        = 1'b0;
  int writes       = 0;
  int write_pauses = 0;

  // A pause is an idle cycle in which the next valid group would write
  always @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b1;
    if (armed && rst_n && write)
      writes <= writes + 1;
    if (armed && rst_n && !group_valid && next_writes && started)
      write_pauses <= write_pauses + 1;
  end

  assert property (@(posedge clk) armed && write |-> group_valid)
    else $error("response write: a response word was written in a cycle without a valid group");

  final begin
    $display("COVER sum response_writes %0d", writes);
    $display("COVER sum response_write_pauses %0d", write_pauses);
  end

endmodule

bind response_control response_control_assertions u_assertions (
  .clk         (clk),
  .rst_n       (rst_n),
  .group_valid (group_valid),
  .started     (started),
  .next_writes (next_writes),
  .write       (write)
);
