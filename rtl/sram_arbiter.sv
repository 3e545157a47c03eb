// ===========================================================================
// sram_arbiter.sv : fixed-priority port of one chain SRAM
// ===========================================================================

module sram_arbiter
  import promontory_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    store_read,
  input  logic                    store_write,
  input  logic                    store_clear,
  input  logic [SRAM_ADDRESS-1:0] store_address,
  input  logic [SRAM_BITS-1:0]    store_data,

  input  logic                    scan_read,
  input  logic [SRAM_ADDRESS-1:0] scan_address,

  input  logic                    host_request,
  input  logic [SRAM_ADDRESS-1:0] host_word,
  input  logic [1:0]              host_tap,
  output logic                    host_done,
  output logic [31:0]             host_data,

  output logic [SRAM_BITS-1:0]    read_word,

  output logic                    sram_enable,
  output logic                    sram_write,
  output logic [SRAM_ADDRESS-1:0] sram_address,
  output logic [SRAM_BITS-1:0]    sram_write_data,
  input  logic [SRAM_BITS-1:0]    sram_read_data
);

  // Grants: accumulation, then scan, then host reads
  logic store_grant;
  logic scan_grant;
  logic host_pending;
  logic host_grant;
  logic any_grant;

  logic host_issued;
  logic host_arriving;
  logic host_served;
  logic word_issued;
  logic word_arriving;
  logic [1:0] tap;

  assign store_grant  = store_read || store_write;
  assign scan_grant   = scan_read && !store_grant;
  assign host_pending = host_request && !host_served && !host_issued && !host_arriving;
  assign host_grant   = host_pending && !store_grant && !scan_read;
  assign any_grant    = store_grant || scan_read || host_pending;

  // Port controls, all from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= any_grant;
      sram_write  <= store_write;
    end
  end

  logic address_clk;
  logic data_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (any_grant),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (store_grant) begin
      sram_address <= store_address;
    end else if (scan_read) begin
      sram_address <= scan_address;
    end else begin
      sram_address <= host_word;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (store_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sram_write_data <= store_data;
  end

  // Read tracking: the macro output is valid only in the cycle after the access
  always_ff @(posedge clk) begin
    if (rst) begin
      word_issued   <= 1'b0;
      word_arriving <= 1'b0;
      host_issued   <= 1'b0;
      host_arriving <= 1'b0;
      host_served   <= 1'b0;
      host_done     <= 1'b0;
    end else begin
      word_issued   <= store_read || scan_grant;
      word_arriving <= word_issued;
      host_issued   <= host_grant;
      host_arriving <= host_issued;
      host_done     <= host_arriving;
      if (host_arriving) begin
        host_served <= 1'b1;
      end else if (!host_request) begin
        host_served <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_grant) begin
      tap <= host_tap;
    end
  end

  // Read data registers
  logic word_clk;
  logic host_clk;

  // A store of a first repetition clears the word, which then stays zero
  // for the whole store because that store reads nothing. No scan read can
  // arrive then, since a chain is scanned only once it has absorbed its
  // field.
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_arriving || store_clear),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (store_clear) begin
      read_word <= '0;
    end else begin
      read_word <= sram_read_data;
    end
  end

  clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_arriving),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_data <= sram_read_data[tap*32 +: 32];
  end

endmodule
