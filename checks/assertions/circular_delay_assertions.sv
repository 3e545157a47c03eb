// ===========================================================================
// circular_delay_assertions.sv : row clock rules of the circular delay
// ===========================================================================

// A row clock may rise only at a rising edge of clk at which load selects
// that row. Neither rule can be seen at the tile's ports, because a row
// written half a cycle early or in an idle cycle is overwritten before it is
// read. The checks start at the first rising edge of clk in reset, since the
// rows have no reset and their gates start from random latch values.

module circular_delay_assertions #(
  parameter int ROWS         = 8,
  parameter int POINTER_BITS = 3
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    scan_en,
  input logic                    load,
  input logic [POINTER_BITS-1:0] pointer,
  input logic [ROWS-1:0]         row_clk
);

  bit armed            = 1'b0;
  int row_edges [ROWS] = '{default: 0};
  int idle_cycles      = 0;

  always @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b1;
    if (armed && rst_n && !load)
      idle_cycles <= idle_cycles + 1;
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    always @(posedge row_clk[row]) begin
      if (armed && !scan_en) begin
        row_edges[row] <= row_edges[row] + 1;
        assert (clk)
          else $error("row clock edge: row %0d of %0d clocked while clk is low", row, ROWS);
        assert (load && pointer == POINTER_BITS'(row))
          else $error("row clock enable: row %0d of %0d clocked with load %b and pointer %0d", row, ROWS, load,
                      pointer);
      end
    end
  end

  final begin
    $display("COVER sum row_clock_edges %0d", row_edges.sum());
    $display("COVER sum delay_idle_cycles %0d", idle_cycles);
  end

endmodule

bind circular_delay circular_delay_assertions #(
  .ROWS         (ROWS),
  .POINTER_BITS (POINTER_BITS)
) u_assertions (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (load),
  .pointer (pointer),
  .row_clk (row_clk)
);
