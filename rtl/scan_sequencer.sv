// ===========================================================================
// scan_sequencer.sv : sector-by-sector start of the statistics scan
// ===========================================================================

module scan_sequencer
  import promontory_pkg::*;
#(
  parameter int SECTOR_BITS = 5
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   begin_scan,
  input  logic                   abort_now,
  input  logic [SECTOR_BITS-1:0] sectors,

  output logic                   scan_start,
  output logic [SECTOR_BITS-1:0] scan_sector
);

  localparam int TAP_INDEX = $clog2(RESPONSE_TAPS);

  logic                 scanning;
  logic [TAP_INDEX-1:0] tap;

  // One sector every W cycles, back to back
  always_ff @(posedge clk) begin
    if (rst || abort_now) begin
      scanning    <= 1'b0;
      tap         <= '0;
      scan_start  <= 1'b0;
      scan_sector <= '0;
    end else if (begin_scan) begin
      scanning    <= 1'b1;
      tap         <= '0;
      scan_start  <= 1'b1;
      scan_sector <= '0;
    end else if (scanning) begin
      scan_start <= 1'b0;
      if (tap == TAP_INDEX'(RESPONSE_TAPS - 1)) begin
        tap <= '0;
        if (scan_sector == sectors - 1'b1) begin
          scanning <= 1'b0;
        end else begin
          scan_start  <= 1'b1;
          scan_sector <= scan_sector + 1'b1;
        end
      end else begin
        tap <= tap + 1'b1;
      end
    end
  end

endmodule
