// ===========================================================================
// register_file_flags_tb.sv : STATUS flags set and cleared in one cycle
// ===========================================================================

`timescale 1ns/1ps

module register_file_flags_tb;

  localparam real         PERIOD_NS    = 0.888;
  localparam logic [15:2] STATUS       = 14'h0002;
  localparam logic [15:2] FIELD_COUNT  = 14'h0008;
  localparam int          TIME_LIMIT   = 100_000;

  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ===========================================================================
  // Unit under test
  // ===========================================================================
  logic        compute_rst       = 1'b1;
  logic        access_valid      = 1'b0;
  logic [15:2] access_address    = FIELD_COUNT;
  logic        access_write      = 1'b0;
  logic [31:0] access_write_data = '0;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;
  logic [3:0]  set_flags         = '0;

  register_file dut (
    .clk               (clk),
    .compute_rst       (compute_rst),
    .scan_en           (1'b0),
    .access_valid      (access_valid),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .run               (),
    .abort             (),
    .chain_mask        (),
    .sectors           (),
    .repeats           (),
    .threshold         (),
    .engine_state      (2'd0),
    .joined            ('0),
    .absorbed          ('0),
    .set_dropped       (set_flags[0]),
    .set_missing       (set_flags[1]),
    .set_restarted     (set_flags[2]),
    .set_aborted       (set_flags[3]),
    .field_ranked      (1'b0),
    .result_count      (4'd0),
    .record_select     (),
    .record_beat0      ('0),
    .record_beat1      ('0),
    .sram_request      (),
    .sram_chain        (),
    .sram_word         (),
    .sram_tap          (),
    .sram_done         (1'b0),
    .sram_data         ('0)
  );

  // ===========================================================================
  // Register access, one cycle each, driven on the falling edge
  // ===========================================================================
  int errors = 0;
  int cases  = 0;

  task automatic cycle(logic [3:0] set, bit write, logic [3:0] clear);
    @(negedge clk);
    set_flags         = set;
    access_valid      = write;
    access_address    = write ? STATUS : FIELD_COUNT;
    access_write      = write;
    access_write_data = {20'd0, clear, 8'd0};
    @(negedge clk);
    set_flags    = '0;
    access_valid = 1'b0;
    access_write = 1'b0;
  endtask

  task automatic expect_flags(logic [3:0] expected, string what);
    @(negedge clk);
    access_address = STATUS;
    #(PERIOD_NS / 8.0);
    if (access_read_data[11:8] !== expected) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %s: STATUS flags %b, expected %b", what, access_read_data[11:8], expected);
    end
    access_address = FIELD_COUNT;
  endtask

  // ===========================================================================
  // Every flag state, event and clear mask
  // ===========================================================================
  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    compute_rst = 1'b0;
    expect_flags(4'b0000, "after reset");

    for (int held = 0; held < 16; held++) begin
      for (int events = 0; events < 16; events++) begin
        for (int cleared = 0; cleared < 16; cleared++) begin
          cycle('0, 1'b1, 4'hF);
          cycle(4'(held), 1'b0, '0);
          expect_flags(4'(held), $sformatf("flags %b set", 4'(held)));
          cycle(4'(events), 1'b1, 4'(cleared));
          expect_flags((4'(held) & ~4'(cleared)) | 4'(events),
                       $sformatf("flags %b, event %b and clear %b in one cycle", 4'(held), 4'(events), 4'(cleared)));
          cases++;
        end
      end
    end

    $display("NOTE flag cases %0d", cases);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Every write here is legal, so an error response is a fault
  always @(posedge clk) begin
    if (access_valid && access_error) begin
      errors++;
      $display("ERROR write to STATUS answered with an error");
    end
  end

  initial begin
    #(TIME_LIMIT * 1ns);
    $display("BENCH FAIL: no end within %0d ns", TIME_LIMIT);
    $finish;
  end

endmodule
