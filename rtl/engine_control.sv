// ===========================================================================
// engine_control.sv : field control, scan, ranking and result stream
// ===========================================================================

module engine_control
  import promontory_pkg::*;
#(
  parameter int SECTOR_BITS = $clog2(SECTORS_MAX + 1),
  parameter int REPEAT_BITS = $clog2(REPEATS_MAX + 1),
  parameter int TAP_INDEX   = $clog2(RESPONSE_TAPS)
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic                              run,
  input  logic                              abort,
  input  logic [CHAINS-1:0]                 chain_mask,
  input  logic [SECTOR_BITS-1:0]            sectors,
  input  logic [REPEAT_BITS-1:0]            repeats,
  input  logic [31:0]                       threshold,
  output logic [1:0]                        engine_state,
  output logic [CHAINS-1:0]                 joined,
  output logic [CHAINS-1:0]                 absorbed,
  output logic                              set_dropped,
  output logic                              set_missing,
  output logic                              set_restarted,
  output logic                              set_aborted,
  output logic                              field_ranked,
  output logic [3:0]                        result_count,
  input  logic [2:0]                        record_select,
  output logic [63:0]                       record_beat0,
  output logic [63:0]                       record_beat1,

  input  logic [CHAINS-1:0]                 response_start,
  input  logic [CHAINS-1:0]                 response_done,

  output logic [CHAINS-1:0]                 store,
  output logic [CHAINS-1:0][SECTOR_BITS-1:0] store_sector,
  output logic [CHAINS-1:0]                 store_first,
  input  logic [CHAINS-1:0]                 store_busy,
  output logic [CHAINS-1:0]                 scan_start,
  output logic [SECTOR_BITS-1:0]            scan_sector,
  output logic [31:0]                       field_threshold,
  input  logic [CHAINS-1:0]                 stat_valid,
  input  logic [CHAINS-1:0][31:0]           stat_peak,
  input  logic [CHAINS-1:0][37:0]           stat_energy,
  input  logic [CHAINS-1:0][TAP_INDEX-1:0]  stat_strongest,
  input  logic [CHAINS-1:0][TAP_INDEX-1:0]  stat_first,
  input  logic [CHAINS-1:0][14:0]           stat_snr,

  output logic [63:0]                       result_data,
  output logic                              result_valid,
  input  logic                              result_ready
);

  localparam int WINDOW_CYCLES = 16;
  localparam int WINDOW_BITS   = $clog2(WINDOW_CYCLES + 1);
  localparam int RECORDS       = 8;

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    ABSORBING = 2'd1,
    SCANNING  = 2'd2,
    STREAMING = 2'd3
  } state_t;

  state_t                 state;
  logic [CHAINS-1:0]      field_mask;
  logic [SECTOR_BITS-1:0] field_sectors;
  logic [REPEAT_BITS-1:0] field_repeats;
  logic [WINDOW_BITS-1:0] join_count;
  logic [WINDOW_BITS-1:0] drop_count;
  logic [WINDOW_BITS-1:0] restart_count;
  logic                   abort_pending;

  logic                   idle;
  logic                   absorbing;
  logic                   join_window;
  logic                   drop_window;
  logic                   restart_window;
  logic                   field_absorbed;
  logic                   field_rejected;
  logic                   abort_now;
  logic                   field_opening;
  logic                   begin_scan;
  logic                   sorted;
  logic                   ranked;
  logic                   streamed;

  logic [CHAINS-1:0]      member;
  logic [CHAINS-1:0]      opens;
  logic [CHAINS-1:0]      joins;
  logic [CHAINS-1:0]      restarts;
  logic [CHAINS-1:0]      leaves;
  logic [CHAINS-1:0]      drops;
  logic [CHAINS-1:0]      rejects;
  logic [CHAINS-1:0]      absorbed_now;

  assign idle          = (state == IDLE);
  assign absorbing     = (state == ABSORBING);
  assign join_window   = (join_count != '0);
  assign drop_window   = (drop_count != '0);
  assign restart_window = (restart_count != '0);
  assign field_absorbed = (absorbed_now != '0);
  assign field_rejected = (rejects != '0);
  assign abort_now     = abort && (absorbing || (state == SCANNING));
  assign field_opening = |opens;
  assign member        = idle ? chain_mask : field_mask;
  assign engine_state  = state;
  assign ranked        = (state == SCANNING) && sorted && !abort;

  // ===========================================================================
  // Field control of each chain
  // ===========================================================================

  for (genvar c = 0; c < CHAINS; c++) begin : g_field
    field_control #(
      .SECTOR_BITS (SECTOR_BITS),
      .REPEAT_BITS (REPEAT_BITS)
    ) u_field_control (
      .clk            (clk),
      .rst            (rst),
      .response_start (response_start[c]),
      .response_done  (response_done[c]),
      .member         (member[c]),
      .idle           (idle),
      .absorbing      (absorbing),
      .run            (run),
      .join_window    (join_window),
      .drop_window    (drop_window),
      .restart_window (restart_window),
      .field_absorbed (field_absorbed),
      .field_rejected (field_rejected),
      .field_opening  (field_opening),
      .abort_now      (abort_now),
      .sectors        (field_sectors),
      .repeats        (field_repeats),
      .opens          (opens[c]),
      .joins          (joins[c]),
      .restarts       (restarts[c]),
      .leaves         (leaves[c]),
      .drops          (drops[c]),
      .rejects        (rejects[c]),
      .absorbed_now   (absorbed_now[c]),
      .joined         (joined[c]),
      .absorbed       (absorbed[c]),
      .store          (store[c]),
      .store_sector   (store_sector[c]),
      .store_first    (store_first[c])
    );
  end

  // Every joined chain absorbed and its last accumulation written
  assign begin_scan = absorbing && !join_window && !abort
                    && ((joined & ~absorbed) == '0) && (store == '0) && (store_busy == '0);

  // ===========================================================================
  // Engine state
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      abort_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (field_opening) begin
            state <= ABSORBING;
          end
        end
        ABSORBING: begin
          if (abort) begin
            state <= IDLE;
          end else if (begin_scan) begin
            state <= SCANNING;
          end
        end
        SCANNING: begin
          if (abort) begin
            state <= IDLE;
          end else if (ranked) begin
            state <= STREAMING;
          end
        end
        default: begin
          if (abort) begin
            abort_pending <= 1'b1;
          end
          if (streamed) begin
            state         <= IDLE;
            abort_pending <= 1'b0;
          end
        end
      endcase
    end
  end

  // Field settings, latched when the field opens
  always_ff @(posedge clk) begin
    if (rst) begin
      field_mask      <= '0;
      field_sectors   <= SECTOR_BITS'(1);
      field_repeats   <= REPEAT_BITS'(1);
      field_threshold <= '0;
    end else if (field_opening) begin
      field_mask      <= chain_mask;
      field_sectors   <= sectors;
      field_repeats   <= repeats;
      field_threshold <= threshold;
    end
  end

  // Join, drop and restart windows
  always_ff @(posedge clk) begin
    if (rst || abort_now) begin
      join_count <= '0;
    end else if (field_opening) begin
      join_count <= WINDOW_BITS'(WINDOW_CYCLES);
    end else if (join_window) begin
      join_count <= join_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
    end else if (drops != '0) begin
      drop_count <= WINDOW_BITS'(WINDOW_CYCLES);
    end else if (drop_window) begin
      drop_count <= drop_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_count <= '0;
    end else if (restarts != '0) begin
      restart_count <= WINDOW_BITS'(WINDOW_CYCLES);
    end else if (restart_window) begin
      restart_count <= restart_count - 1'b1;
    end
  end

  // Status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      set_dropped   <= 1'b0;
      set_missing   <= 1'b0;
      set_restarted <= 1'b0;
      set_aborted   <= 1'b0;
      field_ranked  <= 1'b0;
    end else begin
      set_dropped   <= (drops != '0);
      set_missing   <= !abort_now && ((leaves != '0)
                       || ((join_count == WINDOW_BITS'(1)) && ((field_mask & ~(joined | joins)) != '0)));
      set_restarted <= (restarts != '0);
      set_aborted   <= abort_now || ((state == STREAMING) && streamed && (abort_pending || abort));
      field_ranked  <= ranked;
    end
  end

  // ===========================================================================
  // Scan, ranking and result stream
  // ===========================================================================

  logic scan_pulse;
  logic statistics_ready;

  scan_sequencer #(
    .SECTOR_BITS (SECTOR_BITS)
  ) u_scan_sequencer (
    .clk         (clk),
    .rst         (rst),
    .begin_scan  (begin_scan),
    .abort_now   (abort_now),
    .sectors     (field_sectors),
    .scan_start  (scan_pulse),
    .scan_sector (scan_sector)
  );

  assign scan_start = joined & {CHAINS{scan_pulse}};

  // Joined chains scan in step, so any one of them marks the sector
  assign statistics_ready = (state == SCANNING) && ((stat_valid & joined) != '0);

  logic [2:0]  stream_select;
  logic [63:0] stream_beat0;
  logic [63:0] stream_beat1;

  candidate_sorter #(
    .SECTOR_BITS (SECTOR_BITS),
    .TAP_INDEX   (TAP_INDEX),
    .RECORDS     (RECORDS)
  ) u_candidate_sorter (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .clear          (begin_scan || abort_now),
    .sectors        (field_sectors),
    .joined         (joined),
    .stat_valid     (statistics_ready),
    .stat_peak      (stat_peak),
    .stat_energy    (stat_energy),
    .stat_strongest (stat_strongest),
    .stat_first     (stat_first),
    .stat_snr       (stat_snr),
    .done           (sorted),
    .count          (result_count),
    .host_select    (record_select),
    .host_beat0     (record_beat0),
    .host_beat1     (record_beat1),
    .stream_select  (stream_select),
    .stream_beat0   (stream_beat0),
    .stream_beat1   (stream_beat1)
  );

  result_stream #(
    .RECORDS (RECORDS)
  ) u_result_stream (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .begin_stream  (ranked),
    .count         (result_count),
    .record_select (stream_select),
    .record_beat0  (stream_beat0),
    .record_beat1  (stream_beat1),
    .result_data   (result_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .done          (streamed)
  );

endmodule
