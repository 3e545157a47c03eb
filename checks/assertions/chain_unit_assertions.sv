// ===========================================================================
// chain_unit_assertions.sv : no SRAM word lands in a first-repetition store
// ===========================================================================

// The arbiter clears its read word when a first-repetition store starts, and
// the adders take that word as zero for the whole store. A scan read whose
// word lands during the store would replace the zero. The cover figures give
// the closest scan read on either side of a first store in the run.

module chain_unit_assertions
  import promontory_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic                 store_active,
  input logic                 store_first,
  input logic                 scan_read,
  input logic                 word_arriving,
  input logic [SRAM_BITS-1:0] read_word
);

  bit   armed = 1'b0;
  logic first_store;

  assign first_store = store_active && store_first;

  always @(posedge clk) begin
    if (rst)
      armed <= 1'b1;
  end

  assert property (@(posedge clk) armed && !rst && first_store |-> !word_arriving)
    else $error("first store read: an SRAM word landed during a first-repetition store");

  assert property (@(posedge clk) armed && !rst && first_store |-> read_word == '0)
    else $error("first store word: the read word is not zero during a first-repetition store");

  // Cover: first stores, scan reads, and the closest scan read request on
  // either side of a first store, in cycles from its last or to its first cycle
  int   cycle        = 0;
  int   first_stores = 0;
  int   scan_reads   = 0;
  int   store_cycle  = -1;
  int   scan_cycle   = -1;
  int   scan_after   = -1;
  int   scan_before  = -1;
  logic was_first    = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst || !armed) begin
      store_cycle <= -1;
      scan_cycle  <= -1;
      was_first   <= 1'b0;
    end else begin
      was_first <= first_store;
      if (first_store) begin
        store_cycle <= cycle;
        if (!was_first) begin
          first_stores <= first_stores + 1;
          if (scan_cycle >= 0 && (scan_before < 0 || cycle - scan_cycle < scan_before))
            scan_before <= cycle - scan_cycle;
        end
      end
      if (scan_read) begin
        scan_cycle <= cycle;
        scan_reads <= scan_reads + 1;
        if (store_cycle >= 0 && (scan_after < 0 || cycle - store_cycle < scan_after))
          scan_after <= cycle - store_cycle;
      end
    end
  end

  final begin
    $display("COVER sum first_stores %0d", first_stores);
    $display("COVER sum scan_reads %0d", scan_reads);
    $display("COVER min scan_read_after_first_store %0d", scan_after);
    $display("COVER min scan_read_before_first_store %0d", scan_before);
  end

endmodule

bind chain_unit chain_unit_assertions u_assertions (
  .clk           (clk),
  .rst           (rst),
  .store_active  (u_response_store.active),
  .store_first   (u_response_store.first),
  .scan_read     (scan_read),
  .word_arriving (u_sram_arbiter.word_arriving),
  .read_word     (word)
);
