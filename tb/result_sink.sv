// ===========================================================================
// result_sink.sv : result-stream sink with random backpressure
// ===========================================================================

module result_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  int          cycle,
  input  logic        checking,
  input  logic [63:0] result_data,
  input  logic        result_valid,
  output logic        result_ready
);

  int          ready_percent = 100;
  int          errors        = 0;
  logic [63:0] beats [$];
  int          beat_cycles [$];
  int          stream_starts [$];
  int          longest_stall = 0;

  bit          reset_seen  = 1'b0;
  bit          armed       = 1'b0;
  bit          stream_open = 1'b0;
  int          stall       = 0;

  initial result_ready = 1'b1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR result stream at cycle %0d: %s", cycle, message);
  endfunction

  // A reset of the compute domain forgets the open stream
  function automatic void restart();
    stream_open = 1'b0;
  endfunction

  // A beat offered and not taken stays, unchanged, until taken
  assert property (@(posedge clk) disable iff (!checking)
                   result_valid && !result_ready |=> result_valid && $stable(result_data))
    else fail($sformatf("beat %h withdrawn or changed to %h before it was taken", $past(result_data),
                        result_valid ? result_data : 64'h0));

  // Nothing is recorded until the first reset has been released, because the
  // stream is undefined before it. rst_n is sampled here, not checking, which
  // the bench sets on the same edge.
  always @(posedge clk) begin
    if (!rst_n)
      reset_seen = 1'b1;
    else if (reset_seen)
      armed = 1'b1;

    if (armed) begin
      if (!checking) begin
        stall = 0;
      end else if (result_valid && !stream_open) begin
        stream_open = 1'b1;
        stream_starts.push_back(cycle);
      end

      if (result_valid && result_ready) begin
        beats.push_back(result_data);
        beat_cycles.push_back(cycle);
        if (result_data[62] && result_data[63])
          stream_open = 1'b0;
      end

      stall = (result_valid && !result_ready) ? stall + 1 : 0;
      if (stall > longest_stall)
        longest_stall = stall;
    end
  end

  // Ready changes on the falling edge
  always @(negedge clk)
    result_ready = $urandom_range(0, 99) < ready_percent;

endmodule
