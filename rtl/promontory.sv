// ===========================================================================
// promontory.sv : Promontory-CE top level
// ===========================================================================

module promontory
  import promontory_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [CHAINS*2*LANES*SAMPLE_BITS-1:0]  sample_data,
  input  logic [CHAINS-1:0]                      sample_valid,
  input  logic [CHAINS-1:0]                      sample_first,

  output logic [CHAINS*2*LANES*CORR_BITS-1:0]    corr_data,
  output logic [CHAINS-1:0]                      corr_valid,

  output logic [63:0]                            result_data,
  output logic                                   result_valid,
  input  logic                                   result_ready,

  input  logic                                   hclk,
  input  logic                                   hresetn,
  input  logic                                   hsel,
  input  logic [31:0]                            haddr,
  input  logic [1:0]                             htrans,
  input  logic                                   hwrite,
  input  logic [2:0]                             hsize,
  input  logic [2:0]                             hburst,
  input  logic [3:0]                             hprot,
  input  logic                                   hmastlock,
  input  logic [31:0]                            hwdata,
  input  logic                                   hready,
  output logic [31:0]                            hrdata,
  output logic                                   hreadyout,
  output logic                                   hresp,

  input  logic                                   scan_en,
  input  logic                                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]                 scan_out
);

  localparam int GROUP_BITS    = 2 * LANES * SAMPLE_BITS;
  localparam int CORR_GROUP    = 2 * LANES * CORR_BITS;
  localparam int RESPONSE_BITS = LANES * 2 * TAP_BITS;
  localparam int TAP_INDEX     = $clog2(RESPONSE_TAPS);
  localparam int SECTOR_BITS   = $clog2(SECTORS_MAX + 1);
  localparam int REPEAT_BITS   = $clog2(REPEATS_MAX + 1);
  localparam int TILE_SCAN     = TILE_SCAN_CHAINS;

  // ===========================================================================
  // Compute reset
  // ===========================================================================

  logic reset_synchronized;
  logic reset_released;
  logic reset_stage1;
  logic compute_reset_n;
  logic compute_rst;

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (reset_synchronized)
  );

  // Scan test drives the reset straight from the port
  assign reset_released = test_mode ? rst_n : reset_synchronized;

  // Two stages towards the tiles. The top's own logic takes the second, as
  // the tiles do, so that both leave reset in the same cycle.
  always_ff @(posedge clk) begin
    reset_stage1    <= reset_released;
    compute_reset_n <= reset_stage1;
  end

  assign compute_rst = ~compute_reset_n;

  // ===========================================================================
  // Corridor stages
  // ===========================================================================

  logic [GROUP_BITS-1:0]    tile_sample_data  [CHAINS];
  logic [CHAINS-1:0]        tile_sample_valid;
  logic [CHAINS-1:0]        tile_sample_first;
  logic [CORR_GROUP-1:0]    tile_corr_data    [CHAINS];
  logic [CHAINS-1:0]        tile_corr_valid;

  for (genvar c = 0; c < CHAINS; c++) begin : g_corridor

    // East column: the stage sits on the sample path
    if (c % 2 == 1) begin : g_sample_stage
      logic                  sample_clk;
      logic [GROUP_BITS-1:0] sample_register;
      logic                  valid_register;
      logic                  first_register;

      clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (sample_valid[c]),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
      );

      always_ff @(posedge sample_clk) begin
        sample_register <= sample_data[c*GROUP_BITS +: GROUP_BITS];
      end

      always_ff @(posedge clk) begin
        if (compute_rst) begin
          valid_register <= 1'b0;
          first_register <= 1'b0;
        end else begin
          valid_register <= sample_valid[c];
          first_register <= sample_first[c];
        end
      end

      assign tile_sample_data[c]  = sample_register;
      assign tile_sample_valid[c] = valid_register;
      assign tile_sample_first[c] = first_register;

      assign corr_data[c*CORR_GROUP +: CORR_GROUP] = tile_corr_data[c];
      assign corr_valid[c]                         = tile_corr_valid[c];

    // West column: the stage sits on the correlation path
    end else begin : g_return_stage
      logic                  corr_clk;
      logic [CORR_GROUP-1:0] corr_register;
      logic                  corr_valid_register;

      assign tile_sample_data[c]  = sample_data[c*GROUP_BITS +: GROUP_BITS];
      assign tile_sample_valid[c] = sample_valid[c];
      assign tile_sample_first[c] = sample_first[c];

      clock_gate u_corr_gate (
        .clk         (clk),
        .enable      (tile_corr_valid[c]),
        .test_enable (scan_en),
        .gated_clk   (corr_clk)
      );

      always_ff @(posedge corr_clk) begin
        corr_register <= tile_corr_data[c];
      end

      always_ff @(posedge clk) begin
        if (compute_rst) begin
          corr_valid_register <= 1'b0;
        end else begin
          corr_valid_register <= tile_corr_valid[c];
        end
      end

      assign corr_data[c*CORR_GROUP +: CORR_GROUP] = corr_register;
      assign corr_valid[c]                         = corr_valid_register;
    end
  end

  // ===========================================================================
  // Correlator tiles
  // ===========================================================================

  logic [WORD_SELECT-1:0]   response_select [CHAINS];
  logic [RESPONSE_BITS-1:0] response_data   [CHAINS];
  logic [CHAINS-1:0]        tile_response_done;
  logic [CHAINS-1:0]        tile_response_start;
  wire  [CHAINS-1:0]        response_done;
  wire  [CHAINS-1:0]        response_start;

  // Mark return: every chain's marks take one register at the tile side of
  // the long route to the engine, to meet 888 ps. An even chain's take a
  // second one, as an odd chain's samples take one ahead of its tile, so the
  // field control sees every chain's marks 12 cycles after their group is at
  // the west port.
  for (genvar c = 0; c < CHAINS; c++) begin : g_mark
    logic done_near;
    logic start_near;

    always_ff @(posedge clk) begin
      if (compute_rst) begin
        done_near  <= 1'b0;
        start_near <= 1'b0;
      end else begin
        done_near  <= tile_response_done[c];
        start_near <= tile_response_start[c];
      end
    end

    if (c % 2 == 0) begin : g_even
      logic done_mark;
      logic start_mark;

      always_ff @(posedge clk) begin
        if (compute_rst) begin
          done_mark  <= 1'b0;
          start_mark <= 1'b0;
        end else begin
          done_mark  <= done_near;
          start_mark <= start_near;
        end
      end

      assign response_done[c]  = done_mark;
      assign response_start[c] = start_mark;
    end else begin : g_odd
      assign response_done[c]  = done_near;
      assign response_start[c] = start_near;
    end
  end

  logic [CHAINS*TILE_SCAN-1:0] tile_scan_out;

  correlator_tile u_tile0 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .sample_data     (tile_sample_data[0]),
    .sample_valid    (tile_sample_valid[0]),
    .sample_first    (tile_sample_first[0]),
    .corr_data       (tile_corr_data[0]),
    .corr_valid      (tile_corr_valid[0]),
    .response_select (response_select[0]),
    .response_data   (response_data[0]),
    .response_done   (tile_response_done[0]),
    .response_start  (tile_response_start[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[0*TILE_SCAN +: TILE_SCAN]),
    .scan_out        (tile_scan_out[0*TILE_SCAN +: TILE_SCAN])
  );

  correlator_tile u_tile1 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .sample_data     (tile_sample_data[1]),
    .sample_valid    (tile_sample_valid[1]),
    .sample_first    (tile_sample_first[1]),
    .corr_data       (tile_corr_data[1]),
    .corr_valid      (tile_corr_valid[1]),
    .response_select (response_select[1]),
    .response_data   (response_data[1]),
    .response_done   (tile_response_done[1]),
    .response_start  (tile_response_start[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1*TILE_SCAN +: TILE_SCAN]),
    .scan_out        (tile_scan_out[1*TILE_SCAN +: TILE_SCAN])
  );

  correlator_tile u_tile2 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .sample_data     (tile_sample_data[2]),
    .sample_valid    (tile_sample_valid[2]),
    .sample_first    (tile_sample_first[2]),
    .corr_data       (tile_corr_data[2]),
    .corr_valid      (tile_corr_valid[2]),
    .response_select (response_select[2]),
    .response_data   (response_data[2]),
    .response_done   (tile_response_done[2]),
    .response_start  (tile_response_start[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[2*TILE_SCAN +: TILE_SCAN]),
    .scan_out        (tile_scan_out[2*TILE_SCAN +: TILE_SCAN])
  );

  correlator_tile u_tile3 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .sample_data     (tile_sample_data[3]),
    .sample_valid    (tile_sample_valid[3]),
    .sample_first    (tile_sample_first[3]),
    .corr_data       (tile_corr_data[3]),
    .corr_valid      (tile_corr_valid[3]),
    .response_select (response_select[3]),
    .response_data   (response_data[3]),
    .response_done   (tile_response_done[3]),
    .response_start  (tile_response_start[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3*TILE_SCAN +: TILE_SCAN]),
    .scan_out        (tile_scan_out[3*TILE_SCAN +: TILE_SCAN])
  );

  correlator_tile u_tile4 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .sample_data     (tile_sample_data[4]),
    .sample_valid    (tile_sample_valid[4]),
    .sample_first    (tile_sample_first[4]),
    .corr_data       (tile_corr_data[4]),
    .corr_valid      (tile_corr_valid[4]),
    .response_select (response_select[4]),
    .response_data   (response_data[4]),
    .response_done   (tile_response_done[4]),
    .response_start  (tile_response_start[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[4*TILE_SCAN +: TILE_SCAN]),
    .scan_out        (tile_scan_out[4*TILE_SCAN +: TILE_SCAN])
  );

  correlator_tile u_tile5 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .sample_data     (tile_sample_data[5]),
    .sample_valid    (tile_sample_valid[5]),
    .sample_first    (tile_sample_first[5]),
    .corr_data       (tile_corr_data[5]),
    .corr_valid      (tile_corr_valid[5]),
    .response_select (response_select[5]),
    .response_data   (response_data[5]),
    .response_done   (tile_response_done[5]),
    .response_start  (tile_response_start[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5*TILE_SCAN +: TILE_SCAN]),
    .scan_out        (tile_scan_out[5*TILE_SCAN +: TILE_SCAN])
  );

  correlator_tile u_tile6 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .sample_data     (tile_sample_data[6]),
    .sample_valid    (tile_sample_valid[6]),
    .sample_first    (tile_sample_first[6]),
    .corr_data       (tile_corr_data[6]),
    .corr_valid      (tile_corr_valid[6]),
    .response_select (response_select[6]),
    .response_data   (response_data[6]),
    .response_done   (tile_response_done[6]),
    .response_start  (tile_response_start[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[6*TILE_SCAN +: TILE_SCAN]),
    .scan_out        (tile_scan_out[6*TILE_SCAN +: TILE_SCAN])
  );

  correlator_tile u_tile7 (
    .clk             (clk),
    .rst_n           (compute_reset_n),
    .sample_data     (tile_sample_data[7]),
    .sample_valid    (tile_sample_valid[7]),
    .sample_first    (tile_sample_first[7]),
    .corr_data       (tile_corr_data[7]),
    .corr_valid      (tile_corr_valid[7]),
    .response_select (response_select[7]),
    .response_data   (response_data[7]),
    .response_done   (tile_response_done[7]),
    .response_start  (tile_response_start[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7*TILE_SCAN +: TILE_SCAN]),
    .scan_out        (tile_scan_out[7*TILE_SCAN +: TILE_SCAN])
  );

  // Tile chain ends take one register by their tile, so the route down to
  // the south-edge ports has a cycle of its own at 888 ps. While the chains
  // shift, it is one more bit of each tile chain.
  logic [CHAINS*TILE_SCAN-1:0] scan_out_stage;

  always_ff @(posedge clk) begin
    scan_out_stage <= tile_scan_out;
  end

  assign scan_out[CHAINS*TILE_SCAN-1:0] = scan_out_stage;

  // The top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:CHAINS*TILE_SCAN] = '0;

  // ===========================================================================
  // Chain units
  // ===========================================================================

  logic [CHAINS-1:0]                     store;
  logic [CHAINS-1:0][SECTOR_BITS-1:0]    store_sector;
  logic [CHAINS-1:0]                     store_first;
  logic [CHAINS-1:0]                     store_busy;
  logic [CHAINS-1:0]                     scan_start;
  logic [SECTOR_BITS-1:0]                scan_sector;
  logic [31:0]                           field_threshold;
  logic [CHAINS-1:0]                     stat_valid;
  logic [CHAINS-1:0][31:0]               stat_peak;
  logic [CHAINS-1:0][37:0]               stat_energy;
  logic [CHAINS-1:0][TAP_INDEX-1:0]      stat_strongest;
  logic [CHAINS-1:0][TAP_INDEX-1:0]      stat_first;
  logic [CHAINS-1:0][14:0]               stat_snr;
  logic [CHAINS-1:0]                     chain_read_request;
  logic [CHAINS-1:0]                     chain_read_done;
  logic [CHAINS-1:0][31:0]               chain_read_data;

  logic                                  sram_request;
  logic [$clog2(CHAINS)-1:0]             sram_chain;
  logic [SRAM_ADDRESS-1:0]               sram_word;
  logic [1:0]                            sram_tap;
  logic                                  sram_done;
  logic [31:0]                           sram_data;

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    localparam logic [$clog2(CHAINS)-1:0] CHAIN = c;

    assign chain_read_request[c] = sram_request && (sram_chain == CHAIN);

    chain_unit u_chain_unit (
      .clk             (clk),
      .rst             (compute_rst),
      .scan_en         (scan_en),
      .response_select (response_select[c]),
      .response_data   (response_data[c]),
      .store           (store[c]),
      .store_sector    (store_sector[c]),
      .store_first     (store_first[c]),
      .store_busy      (store_busy[c]),
      .scan_start      (scan_start[c]),
      .scan_sector     (scan_sector),
      .threshold       (field_threshold),
      .stat_valid      (stat_valid[c]),
      .stat_peak       (stat_peak[c]),
      .stat_energy     (stat_energy[c]),
      .stat_strongest  (stat_strongest[c]),
      .stat_first      (stat_first[c]),
      .stat_snr        (stat_snr[c]),
      .read_request    (chain_read_request[c]),
      .read_word       (sram_word),
      .read_tap        (sram_tap),
      .read_done       (chain_read_done[c]),
      .read_data       (chain_read_data[c])
    );
  end

  // SRAM read return, one register stage across the strip
  logic [31:0] read_return;

  always_comb begin
    read_return = '0;
    for (int c = 0; c < CHAINS; c++) begin
      read_return = read_return | (chain_read_data[c] & {32{chain_read_done[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (compute_rst) begin
      sram_done <= 1'b0;
      sram_data <= '0;
    end else begin
      sram_done <= |chain_read_done;
      if (|chain_read_done) begin
        sram_data <= read_return;
      end
    end
  end

  // ===========================================================================
  // Engine control
  // ===========================================================================

  logic                    run;
  logic                    abort;
  logic [CHAINS-1:0]       chain_mask;
  logic [SECTOR_BITS-1:0]  sectors;
  logic [REPEAT_BITS-1:0]  repeats;
  logic [31:0]             threshold;
  logic [1:0]              engine_state;
  logic [CHAINS-1:0]       joined;
  logic [CHAINS-1:0]       absorbed;
  logic                    set_dropped;
  logic                    set_missing;
  logic                    set_restarted;
  logic                    set_aborted;
  logic                    field_ranked;
  logic [3:0]              result_count;
  logic [2:0]              record_select;
  logic [63:0]             record_beat0;
  logic [63:0]             record_beat1;

  engine_control u_engine_control (
    .clk             (clk),
    .rst             (compute_rst),
    .scan_en         (scan_en),
    .run             (run),
    .abort           (abort),
    .chain_mask      (chain_mask),
    .sectors         (sectors),
    .repeats         (repeats),
    .threshold       (threshold),
    .engine_state    (engine_state),
    .joined          (joined),
    .absorbed        (absorbed),
    .set_dropped     (set_dropped),
    .set_missing     (set_missing),
    .set_restarted   (set_restarted),
    .set_aborted     (set_aborted),
    .field_ranked    (field_ranked),
    .result_count    (result_count),
    .record_select   (record_select),
    .record_beat0    (record_beat0),
    .record_beat1    (record_beat1),
    .response_start  (response_start),
    .response_done   (response_done),
    .store           (store),
    .store_sector    (store_sector),
    .store_first     (store_first),
    .store_busy      (store_busy),
    .scan_start      (scan_start),
    .scan_sector     (scan_sector),
    .field_threshold (field_threshold),
    .stat_valid      (stat_valid),
    .stat_peak       (stat_peak),
    .stat_energy     (stat_energy),
    .stat_strongest  (stat_strongest),
    .stat_first      (stat_first),
    .stat_snr        (stat_snr),
    .result_data     (result_data),
    .result_valid    (result_valid),
    .result_ready    (result_ready)
  );

  // ===========================================================================
  // Host interface
  // ===========================================================================

  host_interface u_host_interface (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hmastlock     (hmastlock),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .clk           (clk),
    .compute_rst   (compute_rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .run           (run),
    .abort         (abort),
    .chain_mask    (chain_mask),
    .sectors       (sectors),
    .repeats       (repeats),
    .threshold     (threshold),
    .engine_state  (engine_state),
    .joined        (joined),
    .absorbed      (absorbed),
    .set_dropped   (set_dropped),
    .set_missing   (set_missing),
    .set_restarted (set_restarted),
    .set_aborted   (set_aborted),
    .field_ranked  (field_ranked),
    .result_count  (result_count),
    .record_select (record_select),
    .record_beat0  (record_beat0),
    .record_beat1  (record_beat1),
    .sram_request  (sram_request),
    .sram_chain    (sram_chain),
    .sram_word     (sram_word),
    .sram_tap      (sram_tap),
    .sram_done     (sram_done),
    .sram_data     (sram_data)
  );

endmodule
