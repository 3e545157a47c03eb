// ===========================================================================
// register_file.sv : host registers, record window and SRAM window
// ===========================================================================

module register_file
  import promontory_pkg::*;
#(
  localparam int RECORDS      = 8,
  localparam int SECTOR_BITS  = $clog2(SECTORS_MAX + 1),
  localparam int REPEAT_BITS  = $clog2(REPEATS_MAX + 1),
  localparam int CHAIN_BITS   = $clog2(CHAINS),
  localparam int RECORD_BITS  = $clog2(RECORDS),
  localparam int TAP_SELECT   = $clog2(LANES)
) (
  input  logic                      clk,
  input  logic                      compute_rst,
  input  logic                      scan_en,

  // Access from the handshake
  input  logic                      access_valid,
  input  logic [15:2]               access_address,
  input  logic                      access_write,
  input  logic [31:0]               access_write_data,
  output logic                      access_done,
  output logic                      access_error,
  output logic [31:0]               access_read_data,

  // Engine settings
  output logic                      run,
  output logic                      abort,
  output logic [CHAINS-1:0]         chain_mask,
  output logic [SECTOR_BITS-1:0]    sectors,
  output logic [REPEAT_BITS-1:0]    repeats,
  output logic [31:0]               threshold,

  // Engine status
  input  logic [1:0]                engine_state,
  input  logic [CHAINS-1:0]         joined,
  input  logic [CHAINS-1:0]         absorbed,
  input  logic                      set_dropped,
  input  logic                      set_missing,
  input  logic                      set_restarted,
  input  logic                      set_aborted,
  input  logic                      field_ranked,
  input  logic [3:0]                result_count,

  // Record window
  output logic [RECORD_BITS-1:0]    record_select,
  input  logic [63:0]               record_beat0,
  input  logic [63:0]               record_beat1,

  // SRAM window
  output logic                      sram_request,
  output logic [CHAIN_BITS-1:0]     sram_chain,
  output logic [SRAM_ADDRESS-1:0]   sram_word,
  output logic [TAP_SELECT-1:0]     sram_tap,
  input  logic                      sram_done,
  input  logic [31:0]               sram_data
);

  // ===========================================================================
  // Address map
  // ===========================================================================

  localparam logic [3:0] ID           = 4'h0;
  localparam logic [3:0] CONTROL      = 4'h1;
  localparam logic [3:0] STATUS       = 4'h2;
  localparam logic [3:0] CHAIN_MASK   = 4'h3;
  localparam logic [3:0] SECTORS      = 4'h4;
  localparam logic [3:0] REPEATS      = 4'h5;
  localparam logic [3:0] THRESHOLD    = 4'h6;
  localparam logic [3:0] RESULT_COUNT = 4'h7;
  localparam logic [3:0] FIELD_COUNT  = 4'h8;

  localparam logic [31:0] IDENTIFICATION = 32'h5043_4531;

  logic       sram_window;
  logic       record_window;
  logic       register_window;
  logic [3:0] index;
  logic       read_only;
  logic       out_of_range;
  logic       write_enable;

  assign sram_window     = access_address[15];
  assign record_window   = (access_address[15:7] == 9'd2);
  assign register_window = (access_address[15:6] == 10'd0) && (index <= FIELD_COUNT);
  assign index           = access_address[5:2];

  assign read_only = sram_window
                  || record_window
                  || (index == ID)
                  || (index == RESULT_COUNT)
                  || (index == FIELD_COUNT);

  // S and R are checked on the whole written word
  always_comb begin
    case (index)
      SECTORS: out_of_range = (access_write_data == '0) || (access_write_data > SECTORS_MAX);
      REPEATS: out_of_range = (access_write_data == '0) || (access_write_data > REPEATS_MAX);
      default: out_of_range = 1'b0;
    endcase
  end

  assign access_error = !(sram_window || record_window || register_window)
                     || (access_write && (read_only || out_of_range));

  // SRAM reads wait for the chain unit, everything else ends at once
  assign sram_request = access_valid && sram_window && !access_write;
  assign access_done  = !sram_request || sram_done;
  assign write_enable = access_valid && access_write && !access_error;

  assign sram_chain    = access_address[14:12];
  assign sram_word     = access_address[11:4];
  assign sram_tap      = access_address[3:2];
  assign record_select = access_address[6:4];

  // ===========================================================================
  // Settings
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (compute_rst) begin
      run        <= 1'b1;
      abort      <= 1'b0;
      chain_mask <= '1;
      sectors    <= SECTOR_BITS'(SECTORS_MAX);
      repeats    <= REPEAT_BITS'(1);
    end else begin
      abort <= write_enable && (index == CONTROL) && access_write_data[1];
      if (write_enable && (index == CONTROL)) begin
        run <= access_write_data[0];
      end
      if (write_enable && (index == CHAIN_MASK)) begin
        chain_mask <= access_write_data[CHAINS-1:0];
      end
      if (write_enable && (index == SECTORS)) begin
        sectors <= access_write_data[SECTOR_BITS-1:0];
      end
      if (write_enable && (index == REPEATS)) begin
        repeats <= access_write_data[REPEAT_BITS-1:0];
      end
    end
  end

  logic threshold_clk;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (compute_rst || (write_enable && (index == THRESHOLD))),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (compute_rst) begin
      threshold <= '1;
    end else begin
      threshold <= access_write_data;
    end
  end

  // ===========================================================================
  // Status and counters
  // ===========================================================================

  // Sticky flags: dropped, missing, restarted, aborted. A new event wins over a
  // clear in the same cycle, so that no event is lost.
  logic [3:0]        sticky;
  logic [3:0]        sticky_set;
  logic [3:0]        sticky_clear;
  logic [15:0]       field_count;
  logic [1:0]        status_state;
  logic [CHAINS-1:0] status_joined;
  logic [CHAINS-1:0] status_absorbed;

  assign sticky_set   = {set_aborted, set_restarted, set_missing, set_dropped};
  assign sticky_clear = (write_enable && (index == STATUS)) ? access_write_data[11:8] : 4'b0;

  always_ff @(posedge clk) begin
    if (compute_rst) begin
      sticky      <= '0;
      field_count <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      if (field_ranked) begin
        field_count <= field_count + 16'd1;
      end
    end
  end

  // The flags reach sticky a cycle after the state and chains that the same
  // event changes, so STATUS takes those a cycle late too
  always_ff @(posedge clk) begin
    if (compute_rst) begin
      status_state    <= '0;
      status_joined   <= '0;
      status_absorbed <= '0;
    end else begin
      status_state    <= engine_state;
      status_joined   <= joined;
      status_absorbed <= absorbed;
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0] register_data;
  logic [31:0] record_data;

  always_comb begin
    register_data = '0;
    case (index)
      ID:           register_data = IDENTIFICATION;
      CONTROL:      register_data[0] = run;
      STATUS:       register_data = {status_absorbed, status_joined, 4'b0, sticky, 6'b0, status_state};
      CHAIN_MASK:   register_data[CHAINS-1:0] = chain_mask;
      SECTORS:      register_data[SECTOR_BITS-1:0] = sectors;
      REPEATS:      register_data[REPEAT_BITS-1:0] = repeats;
      THRESHOLD:    register_data = threshold;
      RESULT_COUNT: register_data[3:0] = result_count;
      FIELD_COUNT:  register_data[15:0] = field_count;
      default:      register_data = '0;
    endcase
  end

  always_comb begin
    case (access_address[3:2])
      2'd0:    record_data = record_beat0[31:0];
      2'd1:    record_data = record_beat0[63:32];
      2'd2:    record_data = record_beat1[31:0];
      default: record_data = record_beat1[63:32];
    endcase
  end

  always_comb begin
    if (sram_window) begin
      access_read_data = sram_data;
    end else if (record_window) begin
      access_read_data = record_data;
    end else begin
      access_read_data = register_data;
    end
  end

endmodule
