// ===========================================================================
// response_store.sv : response readout and saturating accumulation
// ===========================================================================

module response_store
  import promontory_pkg::*;
#(
  parameter int SECTOR_BITS = 5
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          store,
  input  logic [SECTOR_BITS-1:0]        store_sector,
  input  logic                          store_first,
  output logic                          busy,

  output logic [WORD_SELECT-1:0]        response_select,
  input  logic [LANES*2*TAP_BITS-1:0]   response_data,

  output logic                          read_request,
  output logic                          write_request,
  output logic                          clear_request,
  output logic [SRAM_ADDRESS-1:0]       address,
  output logic [SRAM_BITS-1:0]          write_data,
  input  logic [SRAM_BITS-1:0]          stored_word
);

  // Word w is read from the SRAM at step 2w + 2 and written back at step
  // 2w + 5, so reads take the even steps and writes the odd ones. The tile
  // returns word w four steps after its select is set at step 2w.
  localparam int READ_FIRST  = 2;
  localparam int WRITE_FIRST = 5;
  localparam int READ_LAST   = READ_FIRST + 2 * (RESPONSE_WORDS - 1);
  localparam int WRITE_LAST  = WRITE_FIRST + 2 * (RESPONSE_WORDS - 1);
  localparam int STEP_BITS  = $clog2(WRITE_LAST + 1);
  localparam int LANE_BITS  = SRAM_BITS / (2 * LANES);

  logic [STEP_BITS-1:0]   step;
  logic [SECTOR_BITS-1:0] sector;
  logic                   first;
  logic                   active;

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step   <= '0;
    end else if (store) begin
      active <= 1'b1;
      step   <= '0;
    end else if (active) begin
      active <= (step != STEP_BITS'(WRITE_LAST));
      step   <= step + 1'b1;
    end
  end

  // Busy ends one step before the last write request, because a scan started
  // then reads the SRAM two cycles later, after that request
  assign busy = active && (step < STEP_BITS'(WRITE_LAST - 1));

  always_ff @(posedge clk) begin
    if (store) begin
      sector <= store_sector;
      first  <= store_first;
    end
  end

  // SRAM requests
  logic [STEP_BITS-1:0]   write_step;
  logic [WORD_SELECT-1:0] read_word;
  logic [WORD_SELECT-1:0] write_word;
  logic [WORD_SELECT-1:0] word;

  assign write_step = step - STEP_BITS'(WRITE_FIRST);
  assign read_word  = WORD_SELECT'((step - STEP_BITS'(READ_FIRST)) >> 1);
  assign write_word = WORD_SELECT'(write_step >> 1);

  // The first repetition writes without reading. The arbiter clears its read
  // word when such a store starts, so the adders add zero to the first
  // repetition, and no flag with a fanout of 128 stands in front of them.
  assign read_request  = active && !step[0] && (step >= STEP_BITS'(READ_FIRST)) && (step <= STEP_BITS'(READ_LAST)) && !first;
  assign clear_request = store && store_first;
  assign write_request = active && step[0] && (step >= STEP_BITS'(WRITE_FIRST));
  assign word          = step[0] ? write_word : read_word;
  assign address       = SRAM_ADDRESS'(sector * RESPONSE_WORDS + word);

  // Tile readout: the select of word w is set at the end of step 2w, the
  // tile registers it and its word, and the word is registered at the tile
  // side at the end of step 2w + 3 and here at the end of step 2w + 4, ready
  // for the sum at step 2w + 5. Word 0 is selected three or more cycles
  // after the tile's done pulse, when every word is final.
  always_ff @(posedge clk) begin
    if (rst) begin
      response_select <= '0;
    end else if (active && !step[0] && (step < STEP_BITS'(2 * RESPONSE_WORDS))) begin
      response_select <= WORD_SELECT'(step >> 1);
    end
  end

  // Tile side stage. The route to the strip is up to 300 um, so the word
  // takes a register fed only by the tile pin, which the placer keeps by the
  // tile. Its gate is enabled by a registered copy of active, one step late,
  // to keep the long route off the gate's enable.
  logic                         readout_enable;
  logic                         readout_clk;
  logic [LANES*2*TAP_BITS-1:0]  readout_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_enable <= 1'b0;
    end else begin
      readout_enable <= active;
    end
  end

  clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_enable),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    readout_word <= response_data;
  end

  // Strip side stage, registered in each lane's adder
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // Scale by 1/4 with half-up rounding, then add with saturation
  for (genvar lane = 0; lane < 2 * LANES; lane++) begin : g_lane
    localparam int TAP       = lane / 2;
    localparam int COMPONENT = lane % 2;

    lane_accumulate #(
      .TAP_BITS  (TAP_BITS),
      .LANE_BITS (LANE_BITS)
    ) u_accumulate (
      .clk       (response_clk),
      .tap_value (readout_word[TAP*2*TAP_BITS + COMPONENT*TAP_BITS + 1 +: TAP_BITS - 1]),
      .previous  (stored_word[TAP*2*LANE_BITS + COMPONENT*LANE_BITS +: LANE_BITS]),
      .sum       (write_data[TAP*2*LANE_BITS + COMPONENT*LANE_BITS +: LANE_BITS])
    );
  end

endmodule
