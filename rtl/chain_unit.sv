// ===========================================================================
// chain_unit.sv : one chain's accumulation, SRAM and statistics
// ===========================================================================

module chain_unit
  import promontory_pkg::*;
#(
  parameter int SECTOR_BITS = $clog2(SECTORS_MAX + 1),
  parameter int TAP_INDEX   = $clog2(RESPONSE_TAPS)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  output logic [WORD_SELECT-1:0]      response_select,
  input  logic [LANES*2*TAP_BITS-1:0] response_data,

  input  logic                        store,
  input  logic [SECTOR_BITS-1:0]      store_sector,
  input  logic                        store_first,
  output logic                        store_busy,

  input  logic                        scan_start,
  input  logic [SECTOR_BITS-1:0]      scan_sector,
  input  logic [31:0]                 threshold,
  output logic                        stat_valid,
  output logic [31:0]                 stat_peak,
  output logic [37:0]                 stat_energy,
  output logic [TAP_INDEX-1:0]        stat_strongest,
  output logic [TAP_INDEX-1:0]        stat_first,
  output logic [14:0]                 stat_snr,

  input  logic                        read_request,
  input  logic [SRAM_ADDRESS-1:0]     read_word,
  input  logic [1:0]                  read_tap,
  output logic                        read_done,
  output logic [31:0]                 read_data
);

  logic                    store_read;
  logic                    store_write;
  logic                    store_clear;
  logic [SRAM_ADDRESS-1:0] store_address;
  logic [SRAM_BITS-1:0]    store_data;
  logic                    scan_read;
  logic [SRAM_ADDRESS-1:0] scan_address;
  logic [SRAM_BITS-1:0]    word;

  logic                    sram_enable;
  logic                    sram_write;
  logic [SRAM_ADDRESS-1:0] sram_address;
  logic [SRAM_BITS-1:0]    sram_write_data;
  logic [SRAM_BITS-1:0]    sram_read_data;

  response_store #(
    .SECTOR_BITS (SECTOR_BITS)
  ) u_response_store (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .store           (store),
    .store_sector    (store_sector),
    .store_first     (store_first),
    .busy            (store_busy),
    .response_select (response_select),
    .response_data   (response_data),
    .read_request    (store_read),
    .write_request   (store_write),
    .clear_request   (store_clear),
    .address         (store_address),
    .write_data      (store_data),
    .stored_word     (word)
  );

  statistics_engine #(
    .SECTOR_BITS (SECTOR_BITS)
  ) u_statistics_engine (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .scan_start     (scan_start),
    .scan_sector    (scan_sector),
    .threshold      (threshold),
    .read_request   (scan_read),
    .address        (scan_address),
    .read_word      (word),
    .stat_valid     (stat_valid),
    .stat_peak      (stat_peak),
    .stat_energy    (stat_energy),
    .stat_strongest (stat_strongest),
    .stat_first     (stat_first),
    .stat_snr       (stat_snr)
  );

  sram_arbiter u_sram_arbiter (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .store_read      (store_read),
    .store_write     (store_write),
    .store_clear     (store_clear),
    .store_address   (store_address),
    .store_data      (store_data),
    .scan_read       (scan_read),
    .scan_address    (scan_address),
    .host_request    (read_request),
    .host_word       (read_word),
    .host_tap        (read_tap),
    .host_done       (read_done),
    .host_data       (read_data),
    .read_word       (word),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data)
  );

  chain_sram u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

endmodule
