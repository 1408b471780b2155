// Dwell sequencer

module dwell_seq
  import hawfinch_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // power sequence
  input  logic                init_request,
  output logic                init_done,
  input  logic                part_ready,
  input  logic                stop_request,
  input  logic                abort,
  output logic                quiet,

  // control
  input  logic                run,
  input  logic                bist_busy,
  input  logic                clear_request,
  output logic                clear_done,
  input  logic [23:0]         dwell_length,

  // configuration copy
  input  logic                cfg_pending,
  output logic                cfg_copy_start,
  output logic                cfg_copy_valid,
  output logic [3:0]          cfg_copy_index,

  // partition commands and status
  input  logic [NUM_PART-1:0] part_busy,
  output logic                cmd_end,
  output logic [NUM_PART-1:0] cmd_stream,
  output logic [NUM_PART-1:0] cmd_clear,

  // results
  output logic                reports_clear,
  output logic                pick_start,
  input  logic                pick_done,
  input  logic [1:0]          best_part,
  input  logic                best_above,
  output logic                result_write,
  output logic                result_miss,
  output logic                collect_enable,
  input  logic                pixels_complete,

  // centroid and loop
  output logic                centroid_start,
  input  logic                background_ready,
  input  logic                analysis_done,
  output logic                analysis_abort,

  // status
  output logic                stat_dwell,
  output logic                turnover,
  output logic                dwell_done_event
);

  localparam int DWELL_MIN = 64;
  localparam logic [3:0] CFG_LAST = 4'(2 * NUM_HYP);

  typedef enum logic [3:0] {
    IDLE,
    INIT_COPY,
    INIT_CLEAR,
    READY,
    CLEAR,
    DWELL,
    END_GAP,
    REPORT,
    PICK,
    BACKGROUND,
    STREAM,
    SETTLE,
    COPY,
    INIT_FLUSH,
    COPY_FLUSH
  } state_t;

  state_t              state;
  logic [23:0]         dwell_timer;
  logic [23:0]         dwell_last;
  logic [NUM_PART-1:0] step_active;
  logic [NUM_PART-1:0] busy_seen;
  logic [NUM_PART-1:0] step_issue;
  logic [NUM_PART-1:0] winner;
  logic                steps_idle;
  logic                analysis_busy;
  logic                open_dwell;
  logic                clear_pending;
  logic                clear_wanted;

  assign dwell_last = (dwell_length < 24'(DWELL_MIN)) ? 24'(DWELL_MIN - 1) : dwell_length - 24'd1;
  assign steps_idle = (step_active == '0);
  assign open_dwell = run && !stop_request && !bist_busy;
  assign winner = NUM_PART'(1) << best_part;
  assign step_issue = cmd_clear | cmd_stream | {NUM_PART{cmd_end}};

  // Watch each partition's step, done once busy has risen and fallen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= '0;
      busy_seen <= '0;
    end else if (abort) begin
      step_active <= '0;
      busy_seen <= '0;
    end else begin
      for (int part = 0; part < NUM_PART; part++) begin
        if (step_issue[part]) begin
          step_active[part] <= 1'b1;
          busy_seen[part] <= 1'b0;
        end else if (step_active[part]) begin
          if (part_busy[part]) begin
            busy_seen[part] <= 1'b1;
          end else if (busy_seen[part]) begin
            step_active[part] <= 1'b0;
            busy_seen[part] <= 1'b0;
          end
        end
      end
    end
  end

  // BIST asks for the bank clear for one cycle, which can meet a power-up's
  // copy or a loss in the middle of a clear pass, so the request is held
  // until it is answered.
  assign clear_wanted = clear_request || clear_pending;

  // Track the centroid and loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analysis_busy <= 1'b0;
    end else if (abort || analysis_abort || analysis_done) begin
      analysis_busy <= 1'b0;
    end else if (centroid_start) begin
      analysis_busy <= 1'b1;
    end
  end

  // Sequence dwells and turnovers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      dwell_timer <= '0;
      init_done <= 1'b0;
      clear_done <= 1'b0;
      cfg_copy_start <= 1'b0;
      cfg_copy_valid <= 1'b0;
      cfg_copy_index <= '0;
      cmd_end <= 1'b0;
      cmd_stream <= '0;
      cmd_clear <= '0;
      reports_clear <= 1'b0;
      pick_start <= 1'b0;
      result_write <= 1'b0;
      result_miss <= 1'b0;
      collect_enable <= 1'b0;
      centroid_start <= 1'b0;
      analysis_abort <= 1'b0;
      stat_dwell <= 1'b0;
      turnover <= 1'b0;
      dwell_done_event <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      if (clear_request) begin
        clear_pending <= 1'b1;
      end
      init_done <= 1'b0;
      clear_done <= 1'b0;
      cfg_copy_start <= 1'b0;
      cmd_end <= 1'b0;
      cmd_stream <= '0;
      cmd_clear <= '0;
      reports_clear <= 1'b0;
      pick_start <= 1'b0;
      result_write <= 1'b0;
      result_miss <= 1'b0;
      centroid_start <= 1'b0;
      analysis_abort <= 1'b0;
      dwell_done_event <= 1'b0;
      if (abort) begin
        // Power-good lost: drop the dwell and any partial reports
        state <= IDLE;
        cfg_copy_valid <= 1'b0;
        collect_enable <= 1'b0;
        reports_clear <= 1'b1;
        analysis_abort <= 1'b1;
        stat_dwell <= 1'b0;
        turnover <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (clear_wanted) begin
              clear_done <= 1'b1;
              clear_pending <= 1'b0;
            end
            if (init_request) begin
              cfg_copy_start <= 1'b1;
              cfg_copy_valid <= 1'b1;
              cfg_copy_index <= '0;
              state <= INIT_COPY;
            end
          end
          INIT_COPY: begin
            if (cfg_copy_index != CFG_LAST) begin
              cfg_copy_index <= cfg_copy_index + 4'd1;
            end else if (cfg_pending) begin
              cfg_copy_start <= 1'b1;
              cfg_copy_index <= '0;
            end else begin
              cfg_copy_valid <= 1'b0;
              state <= INIT_FLUSH;
            end
          end
          INIT_FLUSH: begin
            // The last word is in the copy's register stage
            cmd_clear <= '1;
            state <= INIT_CLEAR;
          end
          INIT_CLEAR: begin
            if (steps_idle && (step_issue == '0)) begin
              init_done <= 1'b1;
              if (clear_wanted) begin
                clear_done <= 1'b1;
                clear_pending <= 1'b0;
              end
              state <= READY;
            end
          end
          READY: begin
            if (!part_ready) begin
              state <= IDLE;
            end else if (clear_wanted) begin
              cmd_clear <= '1;
              state <= CLEAR;
            end else if (open_dwell) begin
              dwell_timer <= '0;
              stat_dwell <= 1'b1;
              state <= DWELL;
            end
          end
          CLEAR: begin
            if (steps_idle && (step_issue == '0)) begin
              clear_done <= 1'b1;
              clear_pending <= 1'b0;
              state <= READY;
            end
          end
          DWELL: begin
            if ((dwell_timer >= dwell_last) || stop_request) begin
              stat_dwell <= 1'b0;
              turnover <= 1'b1;
              state <= END_GAP;
            end else begin
              dwell_timer <= dwell_timer + 24'd1;
            end
          end
          END_GAP: begin
            // One cycle apart, so the last folded event reaches the
            // partitions before the end command
            cmd_end <= 1'b1;
            reports_clear <= 1'b1;
            state <= REPORT;
          end
          REPORT: begin
            if (steps_idle && !cmd_end) begin
              pick_start <= 1'b1;
              state <= PICK;
            end
          end
          PICK: begin
            if (pick_done) begin
              result_write <= 1'b1;
              if (best_above) begin
                cmd_clear <= ~winner;
                centroid_start <= 1'b1;
                state <= BACKGROUND;
              end else begin
                cmd_clear <= '1;
                result_miss <= 1'b1;
                state <= SETTLE;
              end
            end
          end
          BACKGROUND: begin
            if (background_ready) begin
              cmd_stream <= winner;
              collect_enable <= 1'b1;
              state <= STREAM;
            end
          end
          STREAM: begin
            if (!step_active[best_part] && (cmd_stream == '0)) begin
              collect_enable <= 1'b0;
              cmd_clear <= winner;
              analysis_abort <= !pixels_complete;
              state <= SETTLE;
            end
          end
          SETTLE: begin
            if (steps_idle && (step_issue == '0) && !analysis_busy && !centroid_start) begin
              if (cfg_pending) begin
                cfg_copy_start <= 1'b1;
                cfg_copy_valid <= 1'b1;
                cfg_copy_index <= '0;
                state <= COPY;
              end else begin
                dwell_done_event <= 1'b1;
                turnover <= 1'b0;
                dwell_timer <= '0;
                stat_dwell <= open_dwell;
                if (open_dwell) begin
                  state <= DWELL;
                end else begin
                  state <= READY;
                end
              end
            end
          end
          COPY: begin
            if (cfg_copy_index != CFG_LAST) begin
              cfg_copy_index <= cfg_copy_index + 4'd1;
            end else if (cfg_pending) begin
              // A commit during the copy sends the whole set again
              cfg_copy_start <= 1'b1;
              cfg_copy_index <= '0;
            end else begin
              cfg_copy_valid <= 1'b0;
              state <= COPY_FLUSH;
            end
          end
          COPY_FLUSH: begin
            // The last word is in the copy's register stage
            dwell_done_event <= 1'b1;
            turnover <= 1'b0;
            dwell_timer <= '0;
            stat_dwell <= open_dwell;
            if (open_dwell) begin
              state <= DWELL;
            end else begin
              state <= READY;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign quiet = (state == READY) || (state == IDLE);

endmodule
