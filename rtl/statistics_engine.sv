// ===========================================================================
// statistics_engine.sv : per-sector power, energy, peak and SNR
// ===========================================================================

// Kept as its own module so that ABC maps each engine against its own
// longest path. Flattened into the top, its adders were mapped for area,
// and the square and energy adds missed the cycle by up to 10 ps placed.
(* keep_hierarchy *)
module statistics_engine
  import promontory_pkg::*;
#(
  parameter int SECTOR_BITS = 5
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          scan_start,
  input  logic [SECTOR_BITS-1:0]        scan_sector,
  input  logic [31:0]                   threshold,

  output logic                          read_request,
  output logic [SRAM_ADDRESS-1:0]       address,
  input  logic [SRAM_BITS-1:0]          read_word,

  output logic                          stat_valid,
  output logic [31:0]                   stat_peak,
  output logic [37:0]                   stat_energy,
  output logic [$clog2(RESPONSE_TAPS)-1:0] stat_strongest,
  output logic [$clog2(RESPONSE_TAPS)-1:0] stat_first,
  output logic signed [14:0]            stat_snr
);

  localparam int TAP_INDEX   = $clog2(RESPONSE_TAPS);
  localparam int LANE_BITS   = SRAM_BITS / (2 * LANES);
  localparam int LOG_BITS    = 14;

  // ===========================================================================
  // Word reads, one every four cycles
  // ===========================================================================

  logic                   issuing;
  logic [TAP_INDEX-1:0]   issue_tap;
  logic [SECTOR_BITS-1:0] sector;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing   <= 1'b0;
      issue_tap <= '0;
    end else if (scan_start) begin
      issuing   <= 1'b1;
      issue_tap <= '0;
    end else if (issuing) begin
      issuing   <= (issue_tap != TAP_INDEX'(RESPONSE_TAPS - 1));
      issue_tap <= issue_tap + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      sector <= scan_sector;
    end
  end

  assign read_request = issuing && (issue_tap[1:0] == 2'd0);
  assign address      = SRAM_ADDRESS'(sector * RESPONSE_WORDS + issue_tap[TAP_INDEX-1:2]);

  // ===========================================================================
  // Tap pipeline
  // ===========================================================================

  // A word requested at tap 4w is in read_word three cycles later, so the tap
  // index is delayed by three stages to pick its lane. Later stages follow it.
  localparam int SELECT_STAGE     = 3;
  localparam int ACCUMULATE_STAGE = 8;
  localparam int SNR_STAGES       = 4;

  logic [ACCUMULATE_STAGE:1]  stage_valid;
  logic [TAP_INDEX-1:0]       stage_tap [ACCUMULATE_STAGE:1];
  logic [SNR_STAGES:1]        snr_stage;
  logic                       active;
  logic [TAP_INDEX-1:0]       tap_index;
  logic                       first_tap;
  logic                       last_tap;

  assign tap_index = stage_tap[ACCUMULATE_STAGE];
  assign first_tap = (tap_index == '0);
  assign last_tap  = (tap_index == TAP_INDEX'(RESPONSE_TAPS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      snr_stage   <= '0;
      stat_valid  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[ACCUMULATE_STAGE-1:1], issuing};
      snr_stage   <= {snr_stage[SNR_STAGES-1:1], stage_valid[ACCUMULATE_STAGE] && last_tap};
      stat_valid  <= snr_stage[SNR_STAGES];
    end
  end

  assign active = issuing || (|stage_valid) || (|snr_stage);

  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    stage_tap[1] <= issue_tap;
    for (int s = 2; s <= ACCUMULATE_STAGE; s++) begin
      stage_tap[s] <= stage_tap[s-1];
    end
  end

  // Lane select
  logic [1:0]                   lane;
  logic signed [LANE_BITS-1:0]  tap_i;
  logic signed [LANE_BITS-1:0]  tap_q;

  assign lane = stage_tap[SELECT_STAGE][1:0];

  always_ff @(posedge datapath_clk) begin
    tap_i <= read_word[lane*2*LANE_BITS +: LANE_BITS];
    tap_q <= read_word[lane*2*LANE_BITS + LANE_BITS +: LANE_BITS];
  end

  // Magnitudes
  logic [LANE_BITS-1:0] magnitude_i;
  logic [LANE_BITS-1:0] magnitude_q;

  always_ff @(posedge datapath_clk) begin
    magnitude_i <= tap_i[LANE_BITS-1] ? LANE_BITS'(-tap_i) : tap_i;
    magnitude_q <= tap_q[LANE_BITS-1] ? LANE_BITS'(-tap_q) : tap_q;
  end

  // Squares in two cycles: the partial products of each magnitude are
  // registered, then added
  logic [LANE_BITS-1:0] high_i;
  logic [LANE_BITS-1:0] low_i;
  logic [11:0]          upper_cross_i;
  logic [11:0]          lower_cross_i;
  logic [LANE_BITS-1:0] high_q;
  logic [LANE_BITS-1:0] low_q;
  logic [11:0]          upper_cross_q;
  logic [11:0]          lower_cross_q;
  logic [LANE_BITS-1:0] high_i_next;
  logic [LANE_BITS-1:0] low_i_next;
  logic [11:0]          upper_cross_i_next;
  logic [11:0]          lower_cross_i_next;
  logic [LANE_BITS-1:0] high_q_next;
  logic [LANE_BITS-1:0] low_q_next;
  logic [11:0]          upper_cross_q_next;
  logic [11:0]          lower_cross_q_next;

  square_products u_products_i (
    .magnitude   (magnitude_i),
    .high_square (high_i_next),
    .low_square  (low_i_next),
    .upper_cross (upper_cross_i_next),
    .lower_cross (lower_cross_i_next)
  );

  square_products u_products_q (
    .magnitude   (magnitude_q),
    .high_square (high_q_next),
    .low_square  (low_q_next),
    .upper_cross (upper_cross_q_next),
    .lower_cross (lower_cross_q_next)
  );

  // Bit 1 of a square is always zero. It is given here as a constant,
  // because the products' own module hides that from the register.
  always_ff @(posedge datapath_clk) begin
    high_i        <= {high_i_next[LANE_BITS-1:2], 1'b0, high_i_next[0]};
    low_i         <= {low_i_next[LANE_BITS-1:2], 1'b0, low_i_next[0]};
    upper_cross_i <= upper_cross_i_next;
    lower_cross_i <= lower_cross_i_next;
    high_q        <= {high_q_next[LANE_BITS-1:2], 1'b0, high_q_next[0]};
    low_q         <= {low_q_next[LANE_BITS-1:2], 1'b0, low_q_next[0]};
    upper_cross_q <= upper_cross_q_next;
    lower_cross_q <= lower_cross_q_next;
  end

  logic [31:0] square_i;
  logic [31:0] square_q;
  logic [31:0] power;

  always_ff @(posedge datapath_clk) begin
    square_i <= {high_i, low_i} + (32'(upper_cross_i) << 13) + (32'(lower_cross_i) << 9);
    square_q <= {high_q, low_q} + (32'(upper_cross_q) << 13) + (32'(lower_cross_q) << 9);
  end

  always_ff @(posedge datapath_clk) begin
    power <= square_i + square_q;
  end

  // ===========================================================================
  // Accumulation over the sector
  // ===========================================================================

  logic [37:0]          energy;
  logic [31:0]          peak;
  logic [TAP_INDEX-1:0] strongest;
  logic                 found;
  logic [TAP_INDEX-1:0] arrival;
  logic [37:0]          energy_next;
  logic [31:0]          peak_next;
  logic [TAP_INDEX-1:0] strongest_next;
  logic                 found_next;
  logic [TAP_INDEX-1:0] arrival_next;
  logic                 accumulate;

  assign accumulate = stage_valid[ACCUMULATE_STAGE];

  sector_update #(
    .TAP_INDEX (TAP_INDEX)
  ) u_update (
    .first_tap      (first_tap),
    .tap_index      (tap_index),
    .power          (power),
    .threshold      (threshold),
    .energy         (energy),
    .peak           (peak),
    .strongest      (strongest),
    .found          (found),
    .arrival        (arrival),
    .energy_next    (energy_next),
    .peak_next      (peak_next),
    .strongest_next (strongest_next),
    .found_next     (found_next),
    .arrival_next   (arrival_next)
  );

  logic accumulate_clk;
  logic result_clk;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    energy    <= energy_next;
    peak      <= peak_next;
    strongest <= strongest_next;
    found     <= found_next;
    arrival   <= arrival_next;
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (accumulate && last_tap),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    stat_energy    <= energy_next;
    stat_peak      <= peak_next;
    stat_strongest <= strongest_next;
    stat_first     <= found_next ? arrival_next : strongest_next;
  end

  // ===========================================================================
  // SNR
  // ===========================================================================

  // One logarithm unit takes P in the first cycle and E - P in the second,
  // and gives each logarithm one cycle later. L(0) comes out as 0, which is
  // L(1), so max(x, 1) needs no logic.
  logic [37:0]         remainder;
  logic [37:0]         log_input;
  logic [LOG_BITS-1:0] log_output;
  logic [LOG_BITS-1:0] peak_log;
  logic [LOG_BITS-1:0] remainder_log;

  assign log_input = snr_stage[1] ? 38'(stat_peak) : remainder;

  logic log_clk;
  logic remainder_clk;
  logic peak_log_clk;
  logic remainder_log_clk;
  logic snr_clk;

  clock_gate u_log_gate (
    .clk         (clk),
    .enable      (snr_stage[1] || snr_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (snr_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  clock_gate u_peak_log_gate (
    .clk         (clk),
    .enable      (snr_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (peak_log_clk)
  );

  clock_gate u_remainder_log_gate (
    .clk         (clk),
    .enable      (snr_stage[3]),
    .test_enable (scan_en),
    .gated_clk   (remainder_log_clk)
  );

  clock_gate u_snr_gate (
    .clk         (clk),
    .enable      (snr_stage[4]),
    .test_enable (scan_en),
    .gated_clk   (snr_clk)
  );

  log2_linear #(
    .WIDTH (38)
  ) u_log (
    .clk   (log_clk),
    .value (log_input),
    .log   (log_output)
  );

  always_ff @(posedge remainder_clk) begin
    remainder <= stat_energy - 38'(stat_peak);
  end

  always_ff @(posedge peak_log_clk) begin
    peak_log <= log_output;
  end

  always_ff @(posedge remainder_log_clk) begin
    remainder_log <= log_output;
  end

  always_ff @(posedge snr_clk) begin
    stat_snr <= $signed({1'b0, peak_log}) - $signed({1'b0, remainder_log});
  end

endmodule
