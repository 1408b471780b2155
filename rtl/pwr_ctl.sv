// Power sequencer

module pwr_ctl
  import hawfinch_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       pwr_acq_good,

  // control
  input  logic [1:0] mode,
  input  logic       ctrl_write,
  input  logic       dwell_quiet,
  input  logic       init_done,
  input  logic       bist_busy,
  input  logic       bist_request,

  // partitions
  output logic       pwr_acq_req,
  output logic       part_clock_on,
  output logic       part_rst_n,
  output logic       clamp_n,
  output logic       part_ready,

  // sequencing
  output logic       init_request,
  output logic       stop_request,
  output logic       abort,
  output logic       bist_allowed,
  output logic       tracking,

  // status
  output logic       stat_acq_on,
  output logic       pwr_err,
  output logic       pwr_err_event
);

  typedef enum logic [3:0] {
    OFF,
    REQUEST,
    SETTLE,
    CLOCK,
    RELEASE,
    OPEN,
    INIT,
    ON,
    DOWN,
    CLOSE,
    STOP,
    RESET
  } state_t;

  state_t      state;
  logic        good;
  logic        blocked;
  logic [11:0] timer;
  logic        clamp_open;
  logic        part_rst_n_reg;
  logic        want_on;
  logic        powered;

  // Synchronize power-good
  sync_2ff u_good_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pwr_acq_good),
    .q(good)
  );

  assign want_on = (mode == MODE_ACQ);

  // Partitions count as powered from the first sight of power-good
  assign powered = (state != OFF) && (state != REQUEST);

  // Sequence power, clock, reset and clamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      timer <= '0;
      blocked <= 1'b0;
      pwr_acq_req <= 1'b0;
      part_clock_on <= 1'b0;
      part_rst_n_reg <= 1'b0;
      clamp_open <= 1'b0;
      stat_acq_on <= 1'b0;
      init_request <= 1'b0;
      abort <= 1'b0;
      pwr_err <= 1'b0;
      pwr_err_event <= 1'b0;
    end else begin
      init_request <= 1'b0;
      abort <= 1'b0;
      pwr_err_event <= 1'b0;
      if (ctrl_write) begin
        blocked <= 1'b0;
        pwr_err <= 1'b0;
      end
      if (powered && !good) begin
        // Loss of power-good: clamp, reset and stop at once
        state <= OFF;
        pwr_acq_req <= 1'b0;
        part_clock_on <= 1'b0;
        part_rst_n_reg <= 1'b0;
        clamp_open <= 1'b0;
        stat_acq_on <= 1'b0;
        abort <= 1'b1;
        blocked <= !ctrl_write;
        pwr_err <= !ctrl_write;
        pwr_err_event <= 1'b1;
      end else begin
        case (state)
          OFF: begin
            if (want_on && !blocked && !ctrl_write) begin
              pwr_acq_req <= 1'b1;
              timer <= '0;
              state <= REQUEST;
            end
          end
          REQUEST: begin
            // Take power-good only once the synchronizer holds a value
            // sampled after the request, because the board may drop it
            // just as a power-down ends.
            if (good && (timer >= 12'd2)) begin
              timer <= '0;
              state <= SETTLE;
            end else if (timer == 12'(PWR_TIMEOUT_CYCLES - 1)) begin
              pwr_acq_req <= 1'b0;
              blocked <= !ctrl_write;
              pwr_err <= !ctrl_write;
              pwr_err_event <= 1'b1;
              state <= OFF;
            end else begin
              timer <= timer + 12'd1;
            end
          end
          SETTLE: begin
            if (timer == 12'(PWR_SETTLE_CYCLES - 1)) begin
              part_clock_on <= 1'b1;
              timer <= '0;
              state <= CLOCK;
            end else begin
              timer <= timer + 12'd1;
            end
          end
          CLOCK: begin
            // Run a few partition clocks in reset before the release
            if (timer == 12'd3) begin
              part_rst_n_reg <= 1'b1;
              state <= RELEASE;
            end else begin
              timer <= timer + 12'd1;
            end
          end
          RELEASE: begin
            clamp_open <= 1'b1;
            state <= OPEN;
          end
          OPEN: begin
            init_request <= 1'b1;
            state <= INIT;
          end
          INIT: begin
            if (init_done) begin
              stat_acq_on <= 1'b1;
              state <= ON;
            end
          end
          ON: begin
            if (!want_on && !bist_busy && !bist_request) begin
              state <= DOWN;
            end
          end
          DOWN: begin
            if (dwell_quiet) begin
              stat_acq_on <= 1'b0;
              clamp_open <= 1'b0;
              state <= CLOSE;
            end
          end
          CLOSE: begin
            part_clock_on <= 1'b0;
            state <= STOP;
          end
          STOP: begin
            part_rst_n_reg <= 1'b0;
            state <= RESET;
          end
          RESET: begin
            pwr_acq_req <= 1'b0;
            state <= OFF;
          end
          default: begin
            state <= OFF;
          end
        endcase
      end
    end
  end

  assign part_ready = clamp_open;
  assign stop_request = (state == DOWN);
  assign bist_allowed = (state == ON) && dwell_quiet;
  assign tracking = (state == OFF) && (mode >= MODE_TRACK);

  // Bound the partitions from test pins in test mode
  assign clamp_n = test_mode ? pwr_acq_good : clamp_open;
  assign part_rst_n = test_mode ? core_rst_n : part_rst_n_reg;

endmodule
