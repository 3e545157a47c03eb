// ===========================================================================
// field_control.sv : one chain's field membership and subfield count
// ===========================================================================

module field_control #(
  parameter int SECTOR_BITS = 5,
  parameter int REPEAT_BITS = 6
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   response_start,
  input  logic                   response_done,

  input  logic                   member,
  input  logic                   idle,
  input  logic                   absorbing,
  input  logic                   run,
  input  logic                   join_window,
  input  logic                   drop_window,
  input  logic                   restart_window,
  input  logic                   field_absorbed,
  input  logic                   field_rejected,
  input  logic                   field_opening,
  input  logic                   abort_now,
  input  logic [SECTOR_BITS-1:0] sectors,
  input  logic [REPEAT_BITS-1:0] repeats,

  output logic                   opens,
  output logic                   joins,
  output logic                   restarts,
  output logic                   leaves,
  output logic                   drops,
  output logic                   rejects,
  output logic                   absorbed_now,
  output logic                   joined,
  output logic                   absorbed,

  output logic                   store,
  output logic [SECTOR_BITS-1:0] store_sector,
  output logic                   store_first
);

  logic [SECTOR_BITS-1:0] sector;
  logic [REPEAT_BITS-1:0] repetition;
  logic                   last_repetition;
  logic                   last_subfield;
  logic                   counts;
  logic                   restarted;

  // Subfield accounting
  assign counts          = response_done && absorbing && joined && !absorbed;
  assign last_repetition = (repetition == repeats - 1'b1);
  assign last_subfield   = last_repetition && (sector == sectors - 1'b1);

  // A done and a start in one cycle come from older and newer groups, so the
  // done is taken first
  assign absorbed_now = absorbed || (counts && last_subfield);

  // Start rules. Once any joined chain has absorbed, a start on a chain still
  // absorbing belongs to a field that the absorbed chain drops, so the chain
  // leaves rather than restart.
  always_comb begin
    opens    = 1'b0;
    joins    = 1'b0;
    restarts = 1'b0;
    leaves   = 1'b0;
    drops    = 1'b0;
    rejects  = 1'b0;
    if (response_start && member) begin
      if (idle) begin
        if (drop_window) begin
          drops = 1'b1;
        end else if (run) begin
          opens = 1'b1;
        end
      end else if (absorbing) begin
        if (absorbed_now) begin
          drops   = 1'b1;
          rejects = 1'b1;
        end else if (joined && field_absorbed) begin
          leaves = 1'b1;
          drops  = 1'b1;
        end else if (joined) begin
          restarts = 1'b1;
        end else if (join_window) begin
          joins = 1'b1;
        end else begin
          drops = 1'b1;
        end
      end else begin
        drops = 1'b1;
      end
    end

    // A restart that an absorbed chain's dropped start follows took that
    // chain's next field
    if (restarted && restart_window && field_rejected) begin
      leaves = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restarted <= 1'b0;
    end else begin
      restarted <= restarts || (restarted && restart_window);
    end
  end

  // Membership
  always_ff @(posedge clk) begin
    if (rst || abort_now) begin
      joined   <= 1'b0;
      absorbed <= 1'b0;
    end else if (field_opening) begin
      joined   <= opens;
      absorbed <= 1'b0;
    end else begin
      if (joins) begin
        joined <= 1'b1;
      end
      if (leaves) begin
        joined <= 1'b0;
      end
      if (counts && last_subfield) begin
        absorbed <= 1'b1;
      end
    end
  end

  // Subfield k is sector k div R, repetition k mod R
  always_ff @(posedge clk) begin
    if (rst) begin
      sector     <= '0;
      repetition <= '0;
    end else if (opens || joins || restarts) begin
      sector     <= '0;
      repetition <= '0;
    end else if (counts) begin
      if (last_repetition) begin
        sector     <= sector + 1'b1;
        repetition <= '0;
      end else begin
        repetition <= repetition + 1'b1;
      end
    end
  end

  // Store request, one cycle after the tile's done
  always_ff @(posedge clk) begin
    if (rst) begin
      store        <= 1'b0;
      store_sector <= '0;
      store_first  <= 1'b0;
    end else begin
      store <= counts && !abort_now;
      if (counts) begin
        store_sector <= sector;
        store_first  <= (repetition == '0);
      end
    end
  end

endmodule
