// ===========================================================================
// reset_overlap_tb.sv : two compute resets around one hresetn pulse
// ===========================================================================

`timescale 1ns/1ps

module reset_overlap_tb;

  import promontory_bench_pkg::*;

  localparam real CLK_NS        = 0.888;
  localparam real HCLK_NS       = 2.5;
  localparam int  SERVED_AFTER  = 16;
  localparam int  TIME_LIMIT_NS = 200_000;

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
  localparam logic [31:0] ID_VALUE     = 32'h5043_4531;

  // ===========================================================================
  // Clocks, asynchronous to each other
  // ===========================================================================
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(0.37);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic          power_low   = 1'b1;
  logic          first_low   = 1'b0;
  logic          second_low  = 1'b0;
  logic          rst_n;
  logic          hresetn     = 1'b0;
  logic [639:0]  corr_data;
  logic [7:0]    corr_valid;
  logic [63:0]   result_data;
  logic          result_valid;
  logic          hsel;
  logic [31:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [2:0]    hburst;
  logic [3:0]    hprot;
  logic          hmastlock;
  logic [31:0]   hwdata;
  logic          hready;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;
  logic [promontory_pkg::SCAN_CHAINS-1:0] scan_out;

  // rst_n is low while either compute reset pulse is
  assign rst_n = !(power_low || first_low || second_low);

  promontory dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_data  ('0),
    .sample_valid ('0),
    .sample_first ('0),
    .corr_data    (corr_data),
    .corr_valid   (corr_valid),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (1'b1),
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  ahb_lite_master master (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // ===========================================================================
  // Bus operations, checked by the master
  // ===========================================================================
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0t: %s", $time, message);
  endfunction

  function automatic void bus_write(logic [31:0] address, logic [31:0] data, int expected, string what);
    master.queue(single(address, 1'b1, data, 3'd2, 1'b0, expected, 1'b0, '0, '1, 1'b1, what));
  endfunction

  function automatic void bus_expect(logic [31:0] address, logic [31:0] value, int expected, string what);
    master.queue(single(address, 1'b0, '0, 3'd2, 1'b0, expected, 1'b1, value, '1, 1'b1, what));
  endfunction

  function automatic void bus_capture(logic [31:0] address);
    master.queue(single(address, 1'b0, '0, 3'd2, 1'b0, OKAY, 1'b0, '0, '1, 1'b1, ""));
  endfunction

  task automatic bus_sync();
    wait (master.served == master.issued);
  endtask

  function automatic void expect_reset_registers(string what);
    bus_expect(ID, ID_VALUE, OKAY, what);
    bus_expect(CONTROL, 32'h1, OKAY, what);
    bus_expect(STATUS, 32'h0, OKAY, what);
    bus_expect(CHAIN_MASK, 32'hFF, OKAY, what);
    bus_expect(SECTORS, 32'(promontory_pkg::SECTORS_MAX), OKAY, what);
    bus_expect(REPEATS, 32'h1, OKAY, what);
    bus_expect(THRESHOLD, 32'hFFFF_FFFF, OKAY, what);
    bus_expect(RESULT_COUNT, 32'h0, OKAY, what);
    bus_expect(FIELD_COUNT, 32'h0, OKAY, what);
  endfunction

  // ===========================================================================
  // One overlap: rst_n, then hresetn, then rst_n again
  // ===========================================================================
  // Writes of CHAIN_MASK and THRESHOLD, each with its own value, and reads of
  // ID run across the resets. The first compute reset falls a chosen number
  // of clk cycles after the first address phase. The hresetn pulse lasts one
  // hclk cycle, and the second compute reset spans two clk edges, so both are
  // always taken (interface 9.1).
  localparam int ROUNDS = 4;

  int responses [4] = '{default: 0};

  function automatic logic [31:0] mask_value(int round);
    return 32'h10 + 32'(round);
  endfunction

  function automatic logic [31:0] threshold_value(int round);
    return 32'h0001_0000 + 32'(round);
  endfunction

  // Completion time of each operation, and the last fall of rst_n
  realtime completed [$];
  realtime reset_fall = 0;

  always @(master.served)
    completed.push_back($realtime);

  always @(negedge rst_n)
    reset_fall = $realtime;

  // A register read after the resets holds its reset value or the value of a
  // write answered OKAY after rst_n last fell. A refused or cut write, or one
  // completed before that reset, must leave no trace.
  function automatic void check_kept(string name, logic [31:0] value, logic [31:0] reset_value, int offset,
                                     int first_operation, string what);
    bit allowed;
    int operation;

    allowed = value == reset_value;
    for (int round = 0; round < ROUNDS; round++) begin
      operation = 3 * round + offset;
      if (master.captured_response[operation] == OKAY && completed[first_operation + operation] > reset_fall
          && value == ((offset == 0) ? mask_value(round) : threshold_value(round)))
        allowed = 1'b1;
    end
    if (!allowed)
      fail($sformatf("%s reads %h %s, a value that no write answered OKAY after the last rst_n wrote", name,
                     value, what));
  endfunction

  task automatic overlap(int start_offset, int first_cycles, int fabric_delay, int second_delay);
    string       what;
    realtime     released;
    logic [31:0] kept_mask;
    logic [31:0] kept_threshold;
    int          first_operation;

    what = $sformatf("with rst_n %0d cycles at +%0d, hresetn at +%0d and rst_n at +%0d clk cycles",
                     first_cycles, start_offset, fabric_delay, second_delay);

    // Settings that differ from their reset values
    bus_write(CONTROL, 32'h0, OKAY, what);
    bus_write(SECTORS, 32'd3, OKAY, what);
    bus_sync();

    master.captured_data.delete();
    master.captured_response.delete();
    first_operation = master.issued;
    for (int round = 0; round < ROUNDS; round++) begin
      bus_write(CHAIN_MASK, mask_value(round), ANY, what);
      bus_write(THRESHOLD, threshold_value(round), ANY, what);
      bus_expect(ID, ID_VALUE, ANY, what);
    end
    do
      @(posedge hclk);
    while (!(hsel && htrans[1]));
    #(0.2 + start_offset * CLK_NS);

    fork
      begin
        first_low = 1'b1;
        repeat (first_cycles) @(posedge clk);
        #(CLK_NS * 0.29);
        first_low = 1'b0;
      end
      begin
        #(fabric_delay * CLK_NS);
        @(negedge hclk);
        hresetn = 1'b0;
        fork
          begin
            @(negedge hclk);
            hresetn = 1'b1;
          end
          begin
            #(second_delay * CLK_NS + 0.13);
            second_low = 1'b1;
            repeat (2) @(posedge clk);
            #(CLK_NS * 0.29);
            second_low = 1'b0;
          end
        join
      end
    join
    released = $realtime;

    bus_sync();
    foreach (master.captured_response[k])
      responses[master.captured_response[k]]++;

    // Every transfer is served from the 16th hclk cycle after the last release
    while ($realtime - released < SERVED_AFTER * HCLK_NS)
      @(negedge hclk);
    bus_expect(ID, ID_VALUE, OKAY, {"after the resets ", what});
    bus_expect(CONTROL, 32'h1, OKAY, {"after the resets ", what});
    bus_expect(STATUS, 32'h0, OKAY, {"after the resets ", what});
    bus_expect(SECTORS, 32'(promontory_pkg::SECTORS_MAX), OKAY, {"after the resets ", what});
    bus_expect(REPEATS, 32'h1, OKAY, {"after the resets ", what});
    bus_expect(RESULT_COUNT, 32'h0, OKAY, {"after the resets ", what});
    bus_expect(FIELD_COUNT, 32'h0, OKAY, {"after the resets ", what});
    bus_capture(CHAIN_MASK);
    bus_capture(THRESHOLD);
    bus_sync();
    kept_mask      = master.captured_data[3 * ROUNDS + 7];
    kept_threshold = master.captured_data[3 * ROUNDS + 8];
    check_kept("CHAIN_MASK", kept_mask, 32'hFF, 0, first_operation, {"after the resets ", what});
    check_kept("THRESHOLD", kept_threshold, 32'hFFFF_FFFF, 1, first_operation, {"after the resets ", what});

    // The link works in step: a write, its read back and a read of ID
    bus_write(CHAIN_MASK, 32'h3C, OKAY, what);
    bus_expect(CHAIN_MASK, 32'h3C, OKAY, {"read back ", what});
    bus_expect(ID, ID_VALUE, OKAY, {"after the read back ", what});
    bus_sync();
  endtask

  // ===========================================================================
  // Sweep, ended by the first fault
  // ===========================================================================
  int overlaps = 0;

  task automatic finish();
    $display("NOTE overlaps %0d, transfers around them OKAY %0d, ERROR %0d, cut %0d, no response %0d", overlaps,
             responses[OKAY], responses[ERROR], responses[CUT], responses[TIMEOUT]);
    $display("NOTE longest wait %0d hclk cycles, end at %0t", master.longest_wait, $time);
    errors += master.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    master.timeout_cycles = 200;

    // Power-up: hresetn is released on a falling edge of hclk
    repeat (10) @(negedge hclk);
    hresetn = 1'b1;
    #(CLK_NS * 3.3);
    power_low = 1'b0;
    repeat (SERVED_AFTER) @(negedge hclk);
    expect_reset_registers("after power-up");
    bus_sync();

    for (int start_offset = 0; start_offset < 16; start_offset += 2) begin
      for (int first_cycles = 2; first_cycles <= 5; first_cycles += 3) begin
        for (int fabric_delay = 0; fabric_delay <= 4; fabric_delay += 2) begin
          for (int second_delay = 0; second_delay <= 5; second_delay += 2) begin
            overlap(start_offset, first_cycles, fabric_delay, second_delay);
            overlaps++;
            if (errors + master.errors > 0)
              finish();
          end
        end
      end
    end
    finish();
  end

  initial begin
    #(TIME_LIMIT_NS * 1ns);
    $display("BENCH FAIL: no end within %0d ns, %0d overlaps done", TIME_LIMIT_NS, overlaps);
    $finish;
  end

endmodule
