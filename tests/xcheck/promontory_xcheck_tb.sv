// ===========================================================================
// promontory_xcheck_tb.sv : unknown-value check of the top's control outputs
// ===========================================================================

`timescale 1ns / 1ps

module promontory_xcheck_tb;

  import promontory_pkg::*;

  localparam real CLK_PERIOD       = 0.888;
  localparam real HCLK_PERIOD      = 2.5;
  localparam int  GROUP_BITS       = 2 * LANES * SAMPLE_BITS;
  localparam int  CORR_GROUP_BITS  = 2 * LANES * CORR_BITS;
  localparam int  SUBFIELD_GROUPS  = 160;
  localparam int  RECORDS          = 8;

  // Reset lengths in cycles of each clock, overlapping
  localparam int  RESET_CYCLES     = 20;
  localparam int  BUS_RESET_CYCLES = 6;

  // From the 8th clk edge after rst_n falls the compute outputs hold their
  // reset values
  localparam int  RESET_SETTLED    = 8;

  // The field runs with the register reset values, S = 21 and R = 1
  localparam int                FIELD_SUBFIELDS = SECTORS_MAX;
  localparam int                GAP_EVERY       = 50;
  localparam logic [CHAINS-1:0] JOINED          = 8'h0F;
  localparam logic [CHAINS-1:0] LATE            = 8'hF0;
  localparam int                LATE_GROUP      = 40;
  localparam int                EXPECTED_BEATS  = 2 * RECORDS;

  localparam int  IDLE_CYCLES      = 300;
  localparam int  TAIL_CYCLES      = 200;
  localparam int  RANKING_LIMIT    = 3000;
  localparam int  TRANSFER_LIMIT   = 64;
  localparam int  STATUS_INTERVAL  = 150;
  localparam real TIME_LIMIT       = 12000 * CLK_PERIOD;

  // Register map
  localparam logic [31:0] ID           = 32'h0000;
  localparam logic [31:0] CONTROL      = 32'h0004;
  localparam logic [31:0] STATUS       = 32'h0008;
  localparam logic [31:0] CHAIN_MASK   = 32'h000C;
  localparam logic [31:0] SECTORS      = 32'h0010;
  localparam logic [31:0] REPEATS      = 32'h0014;
  localparam logic [31:0] THRESHOLD    = 32'h0018;
  localparam logic [31:0] RESULT_COUNT = 32'h001C;
  localparam logic [31:0] FIELD_COUNT  = 32'h0020;
  localparam logic [31:0] UNMAPPED     = 32'h0040;
  localparam logic [31:0] RECORD_ZERO  = 32'h0100;
  localparam logic [31:0] SRAM_WINDOW  = 32'h8000;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  // Every input starts unknown
  logic                           rst_n;
  logic [CHAINS*GROUP_BITS-1:0]   sample_data;
  logic [CHAINS-1:0]              sample_valid;
  logic [CHAINS-1:0]              sample_first;
  logic [CHAINS*CORR_GROUP_BITS-1:0] corr_data;
  logic [CHAINS-1:0]              corr_valid;
  logic [63:0]                    result_data;
  logic                           result_valid;
  logic                           result_ready;
  logic                           hresetn;
  logic                           hsel;
  logic [31:0]                    haddr;
  logic [1:0]                     htrans;
  logic                           hwrite;
  logic [2:0]                     hsize;
  logic [2:0]                     hburst;
  logic [3:0]                     hprot;
  logic                           hmastlock;
  logic [31:0]                    hwdata;
  logic                           hready;
  logic [31:0]                    hrdata;
  logic                           hreadyout;
  logic                           hresp;
  logic                           scan_en;
  logic                           test_mode;
  logic [SCAN_CHAINS-1:0]         scan_in;
  logic [SCAN_CHAINS-1:0]         scan_out;

  // A single-slave bus returns the slave's own hreadyout in a data phase
  logic data_phase;
  logic read_phase;
  logic hready_idle;

  assign hready = data_phase ? hreadyout : hready_idle;

  promontory u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .corr_data    (corr_data),
    .corr_valid   (corr_valid),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Unknown-value checks
  // ===========================================================================

  int    failures        = 0;
  int    cycle           = 0;
  int    hcycle          = 0;
  int    release_cycle   = 0;
  int    bus_release     = 0;
  bit    compute_checked = 1'b0;
  bit    bus_checked     = 1'b0;
  string reported [$];

  // Every sample with an unknown bit counts as a miss. The first miss of
  // each output in reset and after it is printed.
  task automatic expect_known(
    input string                  name,
    input logic [SCAN_CHAINS-1:0] value,
    input int                     width,
    input bit                     released,
    input string                  moment
  );
    string bits;
    string key;
    bit    seen;
    if ($isunknown(value)) begin
      failures++;
      key  = {name, (released) ? " released" : " in reset"};
      seen = 1'b0;
      foreach (reported[r]) begin
        if (reported[r] == key) begin
          seen = 1'b1;
        end
      end
      if (!seen) begin
        reported.push_back(key);
        bits = "";
        for (int b = width - 1; b >= 0; b--) begin
          bits = {bits, $sformatf("%b", value[b])};
        end
        $display("XCHECK FAIL promontory: %s is %0d'b%s at %s, %0.3f ns", name, width, bits, moment, $realtime);
      end
    end
  endtask

  function automatic string clk_moment();
    if (rst_n === 1'b1) begin
      return $sformatf("clk cycle %0d, edge %0d after rst_n rose", cycle, cycle - release_cycle);
    end
    return $sformatf("clk cycle %0d, rst_n low", cycle);
  endfunction

  function automatic string hclk_moment();
    if (hresetn === 1'b1) begin
      return $sformatf("hclk cycle %0d, edge %0d after hresetn rose", hcycle, hcycle - bus_release);
    end
    return $sformatf("hclk cycle %0d, hresetn low", hcycle);
  endfunction

  // Compute outputs, sampled at each clk edge
  int                beats     = 0;
  logic [CHAINS-1:0] corr_seen = '0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      release_cycle = cycle;
    end
    if (compute_checked) begin
      expect_known("scan_out", scan_out, SCAN_CHAINS, rst_n === 1'b1, clk_moment());
      expect_known("corr_valid", corr_valid, CHAINS, rst_n === 1'b1, clk_moment());
      expect_known("result_valid", result_valid, 1, rst_n === 1'b1, clk_moment());
    end
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      beats++;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (corr_valid[c] === 1'b1) begin
        corr_seen[c] = 1'b1;
      end
    end
  end

  // AHB-Lite outputs, sampled at each hclk edge. Read data are checked in
  // every cycle of a read data phase, wait states and ERROR included, which
  // is stricter than AHB-Lite needs.
  int reads_checked = 0;
  int wait_states   = 0;
  int errors        = 0;

  always @(posedge hclk) begin
    hcycle++;
    if (hresetn !== 1'b1) begin
      bus_release = hcycle;
    end
    if (bus_checked) begin
      expect_known("hreadyout", hreadyout, 1, hresetn === 1'b1, hclk_moment());
      expect_known("hresp", hresp, 1, hresetn === 1'b1, hclk_moment());
      if (data_phase === 1'b1 && read_phase === 1'b1) begin
        expect_known("hrdata", hrdata, 32, hresetn === 1'b1, hclk_moment());
        if (hreadyout === 1'b1 && hresp === 1'b0) begin
          reads_checked++;
        end
      end
      if (data_phase === 1'b1 && hreadyout === 1'b0) begin
        wait_states++;
      end
    end
  end

  // ===========================================================================
  // Bus master
  // ===========================================================================

  // hwdata stays unknown throughout, so only writes that must be refused
  // whatever their data are made
  task automatic bus_transfer(input logic [31:0] address, input logic write_access);
    int waited;
    hsel   <= 1'b1;
    htrans <= 2'b10;
    haddr  <= address;
    hwrite <= write_access;
    hsize  <= 3'b010;
    @(posedge hclk);
    hsel       <= 1'b0;
    htrans     <= 2'b00;
    haddr      <= 'x;
    hwrite     <= 'x;
    hsize      <= 'x;
    data_phase <= 1'b1;
    read_phase <= !write_access;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < TRANSFER_LIMIT);
    if (hreadyout !== 1'b1) begin
      failures++;
      $display("XCHECK FAIL promontory: transfer to 0x%08h not finished after %0d hclk cycles",
               address, TRANSFER_LIMIT);
    end else if (hresp === 1'b1) begin
      errors++;
    end
    $display("bus   %s 0x%08h  %s  hrdata %h  hclk cycle %0d", write_access ? "write" : "read ",
             address, (hresp === 1'b1) ? "ERROR" : "OKAY ", hrdata, hcycle);
    data_phase <= 1'b0;
    read_phase <= 1'b0;
  endtask

  // Selected with htrans IDLE: a zero-wait OKAY
  task automatic bus_idle_select();
    hsel   <= 1'b1;
    htrans <= 2'b00;
    @(posedge hclk);
    hsel       <= 1'b0;
    data_phase <= 1'b1;
    read_phase <= 1'b0;
    @(posedge hclk);
    data_phase <= 1'b0;
  endtask

  bit compute_released = 1'b0;
  bit field_done       = 1'b0;
  bit bus_done         = 1'b0;

  initial begin : fabric_side
    wait (rst_n === 1'b0);
    hresetn = 1'b0;
    @(posedge hclk);
    bus_checked <= 1'b1;
    repeat (BUS_RESET_CYCLES / 2) @(posedge hclk);
    hsel        <= 1'b0;
    htrans      <= 2'b00;
    hready_idle <= 1'b1;
    data_phase  <= 1'b0;
    read_phase  <= 1'b0;
    repeat (BUS_RESET_CYCLES - 1 - BUS_RESET_CYCLES / 2) @(posedge hclk);

    // Release with a transfer in its first cycle, while the compute domain
    // is still in reset
    hresetn <= 1'b1;
    bus_transfer(ID, 1'b0);

    // Around the compute release
    wait (compute_released);
    bus_transfer(STATUS, 1'b0);
    repeat (20) @(posedge hclk);

    // Registers and refused transfers
    bus_transfer(ID, 1'b0);
    bus_transfer(CONTROL, 1'b0);
    bus_transfer(STATUS, 1'b0);
    bus_transfer(CHAIN_MASK, 1'b0);
    bus_transfer(SECTORS, 1'b0);
    bus_transfer(REPEATS, 1'b0);
    bus_transfer(THRESHOLD, 1'b0);
    bus_transfer(RESULT_COUNT, 1'b0);
    bus_transfer(FIELD_COUNT, 1'b0);
    bus_transfer(ID, 1'b1);
    bus_transfer(UNMAPPED, 1'b0);
    bus_idle_select();

    // Status while the field runs
    while (!field_done) begin
      repeat (STATUS_INTERVAL) @(posedge hclk);
      bus_transfer(STATUS, 1'b0);
    end

    // Results, and SRAM chain 3 word 5 tap 2, which the field wrote. Words
    // not yet written are undefined after power-up.
    bus_transfer(RESULT_COUNT, 1'b0);
    bus_transfer(FIELD_COUNT, 1'b0);
    for (int offset = 0; offset < 16; offset += 4) begin
      bus_transfer(RECORD_ZERO + offset, 1'b0);
    end
    bus_transfer(SRAM_WINDOW + 32'h1000 * 3 + 16 * 5 + 4 * 2, 1'b0);
    bus_transfer(STATUS, 1'b0);
    repeat (10) @(posedge hclk);
    bus_done = 1'b1;
  end

  // ===========================================================================
  // Compute reset and sample streams
  // ===========================================================================

  initial begin : compute_side
    // Both resets are asserted before the first edge of either clock. An
    // edge with an unknown reset would let the simulator take the else
    // branch and hide a flop that has no reset.
    #(CLK_PERIOD / 8.0);
    rst_n     = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    repeat (RESET_SETTLED) @(posedge clk);
    compute_checked <= 1'b1;
    repeat (RESET_CYCLES / 2 - RESET_SETTLED) @(posedge clk);
    sample_valid <= '0;
    sample_first <= '0;
    result_ready <= 1'b0;
    repeat (RESET_CYCLES - RESET_CYCLES / 2) @(posedge clk);
    #(CLK_PERIOD / 3.0);
    rst_n = 1'b1;
    @(posedge clk);
    compute_released = 1'b1;

    // Idle, with known controls and unknown data
    repeat (IDLE_CYCLES) @(posedge clk);

    // One field at the reset settings. Chains 0 to 3 open it with known
    // samples. Chains 4 to 7 carry unknown samples and start late, so their
    // starts are dropped.
    for (int group = 0; group < FIELD_SUBFIELDS * SUBFIELD_GROUPS; group++) begin
      if (group % GAP_EVERY == GAP_EVERY - 1) begin
        sample_valid <= '0;
        sample_first <= '0;
        sample_data  <= 'x;
        @(posedge clk);
      end
      sample_valid <= '1;
      sample_first <= (group == 0) ? JOINED : (group == LATE_GROUP) ? LATE : '0;
      for (int c = 0; c < CHAINS; c++) begin
        sample_data[c*GROUP_BITS +: GROUP_BITS] <= JOINED[c] ? {$urandom, $urandom} : 'x;
      end
      @(posedge clk);
    end
    sample_valid <= '0;
    sample_first <= '0;
    sample_data  <= 'x;

    // Ranking and the result stream
    for (int waited = 0; waited < RANKING_LIMIT && beats < EXPECTED_BEATS; waited++) begin
      @(posedge clk);
    end
    repeat (TAIL_CYCLES) @(posedge clk);
    field_done = 1'b1;

    wait (bus_done);
    repeat (20) @(posedge clk);

    // Verdict
    if (beats != EXPECTED_BEATS) begin
      failures++;
      $display("XCHECK FAIL promontory: %0d result beats transferred, %0d expected", beats, EXPECTED_BEATS);
    end
    if (corr_seen != '1) begin
      failures++;
      $display("XCHECK FAIL promontory: corr_valid never high on chains %b", ~corr_seen);
    end
    if (reads_checked == 0 || wait_states == 0 || errors == 0) begin
      failures++;
      $display("XCHECK FAIL promontory: bus coverage, %0d reads, %0d wait states, %0d errors",
               reads_checked, wait_states, errors);
    end
    if (failures == 0) begin
      $display("XCHECK PASS promontory: %0d clk and %0d hclk cycles checked after release, %0d beats, %0d reads",
               cycle - release_cycle, hcycle - bus_release, beats, reads_checked);
      $finish;
    end else begin
      $fatal(1, "XCHECK FAIL promontory: %0d misses", failures);
    end
  end

  // Backpressure on the result stream once the compute domain is released
  always @(posedge clk) begin
    if (compute_released) begin
      result_ready <= ($urandom_range(2, 0) != 0);
    end
  end

  // ===========================================================================
  // Time limit
  // ===========================================================================

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "XCHECK FAIL promontory: time limit at clk cycle %0d", cycle);
  end

endmodule
