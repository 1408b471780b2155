// Partition interface

module fold_if
  import hawfinch_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // power sequence
  input  logic                                  init_request,
  output logic                                  init_done,
  input  logic                                  part_ready,
  input  logic                                  stop_request,
  input  logic                                  abort,
  output logic                                  quiet,

  // control
  input  logic                                  run,
  input  logic                                  bist_busy,
  input  logic                                  clear_request,
  output logic                                  clear_done,
  input  logic [23:0]                           dwell_length,
  input  logic                                  cfg_pending,
  output logic                                  cfg_copy_start,
  input  logic [SUM_BITS-1:0]                   threshold,
  input  logic [NUM_HYP_ALL-1:0][PERIOD_BITS-1:0] period,
  input  logic [NUM_HYP_ALL-1:0][RECIP_BITS-1:0]  recip,

  // events and BIST start
  input  logic                                  event_fold,
  input  logic [PIXEL_BITS-1:0]                 event_pixel,
  input  logic [TIME_BITS-1:0]                  event_time,
  input  logic                                  bist_start,

  // partition inputs, ahead of the hold
  output logic [NUM_PART-1:0]                   part_ev_valid,
  output logic [NUM_PART-1:0][PIXEL_BITS-1:0]   part_ev_pixel,
  output logic [NUM_PART-1:0][TIME_BITS-1:0]    part_ev_time,
  output logic [NUM_PART-1:0]                   part_cfg_valid,
  output logic [NUM_PART-1:0][5:0]              part_cfg_addr,
  output logic [NUM_PART-1:0][31:0]             part_cfg_data,
  output logic [NUM_PART-1:0]                   part_dw_end,
  output logic [NUM_PART-1:0]                   part_dw_stream,
  output logic [NUM_PART-1:0]                   part_dw_clear,
  output logic [NUM_PART-1:0]                   part_bist_start,

  // partition outputs, behind the clamp
  input  logic [NUM_PART-1:0]                   part_res_valid,
  input  logic [NUM_PART-1:0][HYP_BITS-1:0]     part_res_hyp,
  input  logic [NUM_PART-1:0][3:0]              part_res_slot,
  input  logic [NUM_PART-1:0][SUM_BITS-1:0]     part_res_peak,
  input  logic [NUM_PART-1:0][TOTAL_BITS-1:0]   part_res_total,
  input  logic [NUM_PART-1:0]                   part_res_above,
  input  logic [NUM_PART-1:0]                   part_res_pix_valid,
  input  logic [NUM_PART-1:0][COUNT_BITS-1:0]   part_res_pix_count,
  input  logic [NUM_PART-1:0]                   part_res_busy,
  input  logic [NUM_PART-1:0]                   part_bist_done,
  input  logic [NUM_PART-1:0][3:0]              part_bist_fail,

  // registered partition status for BIST
  output logic [NUM_PART-1:0]                   bist_part_done,
  output logic [NUM_PART-1:0]                   bist_part_busy,
  output logic [NUM_PART*4-1:0]                 bist_part_fail,

  // results
  output logic [9:0]                            result,
  output logic [SUM_BITS-1:0]                   result_peak,
  output logic [TOTAL_BITS-1:0]                 result_total,
  output logic                                  result_miss,
  output logic                                  dwell_done_event,
  output logic                                  stat_dwell,
  output logic                                  turnover,

  // centroid and loop
  output logic                                  centroid_start,
  output logic [TOTAL_BITS-1:0]                 centroid_total,
  output logic [SUM_BITS-1:0]                   centroid_peak,
  input  logic                                  background_ready,
  input  logic                                  analysis_done,
  output logic                                  analysis_abort,
  output logic                                  row_valid,
  output logic [8*COUNT_BITS-1:0]               row_counts
);

  logic                  cfg_copy_valid;
  logic [3:0]            cfg_copy_index;
  logic [5:0]            cfg_copy_addr;
  logic                  cfg_stage_valid;
  logic [5:0]            cfg_stage_addr;
  logic                  cmd_end;
  logic [NUM_PART-1:0]   cmd_stream;
  logic [NUM_PART-1:0]   cmd_clear;
  logic                  reports_clear;
  logic                  pick_start;
  logic                  pick_done;
  logic                  result_write;
  logic                  collect_enable;
  logic                  pixels_complete;

  logic [NUM_PART-1:0]   busy_q;
  logic [NUM_PART-1:0]   pix_valid_q;
  logic [COUNT_BITS-1:0] pix_count_q [NUM_PART];

  logic [NUM_PART-1:0]   report_seen;
  logic [HYP_BITS-1:0]   report_hyp [NUM_PART];
  logic [3:0]            report_slot [NUM_PART];
  logic [SUM_BITS-1:0]   report_peak [NUM_PART];
  logic [TOTAL_BITS-1:0] report_total [NUM_PART];
  logic [NUM_PART-1:0]   report_above;

  logic                  pair_stage;
  logic [1:0]            pair_found;
  logic [1:0]            pair_index [2];
  logic [SUM_BITS-1:0]   pair_peak [2];
  logic                  best_stage;
  logic                  best_found;
  logic [1:0]            best_part;
  logic                  best_above;

  logic [COUNT_BITS-1:0] row_buffer [8];
  logic [6:0]            pixel_total;
  logic                  pixel_valid;
  logic [COUNT_BITS-1:0] pixel_count;

  // Sequence dwells
  dwell_seq u_dwell_seq (
    .clk(clk),
    .rst_n(rst_n),
    .init_request(init_request),
    .init_done(init_done),
    .part_ready(part_ready),
    .stop_request(stop_request),
    .abort(abort),
    .quiet(quiet),
    .run(run),
    .bist_busy(bist_busy),
    .clear_request(clear_request),
    .clear_done(clear_done),
    .dwell_length(dwell_length),
    .cfg_pending(cfg_pending),
    .cfg_copy_start(cfg_copy_start),
    .cfg_copy_valid(cfg_copy_valid),
    .cfg_copy_index(cfg_copy_index),
    .part_busy(busy_q),
    .cmd_end(cmd_end),
    .cmd_stream(cmd_stream),
    .cmd_clear(cmd_clear),
    .reports_clear(reports_clear),
    .pick_start(pick_start),
    .pick_done(pick_done),
    .best_part(best_part),
    .best_above(best_above),
    .result_write(result_write),
    .result_miss(result_miss),
    .collect_enable(collect_enable),
    .pixels_complete(pixels_complete),
    .centroid_start(centroid_start),
    .background_ready(background_ready),
    .analysis_done(analysis_done),
    .analysis_abort(analysis_abort),
    .stat_dwell(stat_dwell),
    .turnover(turnover),
    .dwell_done_event(dwell_done_event)
  );

  // Map the copy index to a configuration address
  assign cfg_copy_addr = (cfg_copy_index == '0) ? CFG_THRESHOLD : 6'(cfg_copy_index) + 6'd1;

  // The copy takes one register stage near the configuration registers
  // before the partitions' input registers, since the word multiplexer and
  // the run from the band to each partition's pins did not fit in one cycle
  // (top run 06: -1.332 ns from cfg_copy_index to part_cfg_data at slow).
  // The sequencer waits a cycle after the last word for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_stage_valid <= 1'b0;
      cfg_stage_addr <= '0;
    end else begin
      cfg_stage_valid <= cfg_copy_valid;
      cfg_stage_addr <= cfg_copy_addr;
    end
  end

  // Broadcast, one register set per partition
  for (genvar part = 0; part < NUM_PART; part++) begin : g_part
    logic [31:0] cfg_word;
    logic [31:0] cfg_stage_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_stage_word <= '0;
      end else begin
        cfg_stage_word <= cfg_word;
      end
    end

    always_comb begin
      cfg_word = 32'(threshold);
      for (int hyp = 0; hyp < NUM_HYP; hyp++) begin
        if (cfg_copy_index == 4'(1 + 2 * hyp)) begin
          cfg_word = 32'(period[part * NUM_HYP + hyp]);
        end
        if (cfg_copy_index == 4'(2 + 2 * hyp)) begin
          cfg_word = 32'(recip[part * NUM_HYP + hyp]);
        end
      end
    end

    // Keep the copies apart: synthesis would merge registers with the same
    // inputs, and each copy is placed at its own partition's pins.
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_ev_valid[part] <= 1'b0;
        part_ev_pixel[part] <= '0;
        part_ev_time[part] <= '0;
        part_cfg_valid[part] <= 1'b0;
        part_cfg_addr[part] <= '0;
        part_cfg_data[part] <= '0;
        part_dw_end[part] <= 1'b0;
        part_dw_stream[part] <= 1'b0;
        part_dw_clear[part] <= 1'b0;
        part_bist_start[part] <= 1'b0;
      end else begin
        part_ev_valid[part] <= event_fold;
        part_ev_pixel[part] <= event_pixel;
        part_ev_time[part] <= event_time;
        part_cfg_valid[part] <= cfg_stage_valid;
        part_cfg_addr[part] <= cfg_stage_addr;
        part_cfg_data[part] <= cfg_stage_word;
        part_dw_end[part] <= cmd_end;
        part_dw_stream[part] <= cmd_stream[part];
        part_dw_clear[part] <= cmd_clear[part];
        part_bist_start[part] <= bist_start;
      end
    end

    // Register the clamped status and stream
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_q[part] <= 1'b0;
        pix_valid_q[part] <= 1'b0;
        pix_count_q[part] <= '0;
        bist_part_done[part] <= 1'b0;
        bist_part_fail[part*4 +: 4] <= '0;
      end else begin
        busy_q[part] <= part_res_busy[part];
        pix_valid_q[part] <= part_res_pix_valid[part];
        pix_count_q[part] <= part_res_pix_count[part];
        bist_part_done[part] <= part_bist_done[part];
        bist_part_fail[part*4 +: 4] <= part_bist_fail[part];
      end
    end

    // Keep each partition's report
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        report_seen[part] <= 1'b0;
        report_hyp[part] <= '0;
        report_slot[part] <= '0;
        report_peak[part] <= '0;
        report_total[part] <= '0;
        report_above[part] <= 1'b0;
      end else if (reports_clear) begin
        report_seen[part] <= 1'b0;
      end else if (part_res_valid[part]) begin
        report_seen[part] <= 1'b1;
        report_hyp[part] <= part_res_hyp[part];
        report_slot[part] <= part_res_slot[part];
        report_peak[part] <= part_res_peak[part];
        report_total[part] <= part_res_total[part];
        report_above[part] <= part_res_above[part];
      end
    end
  end

  // Pick the best of the partition winners, the lower index on a tie
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_stage <= 1'b0;
      pair_found <= '0;
      pair_index[0] <= '0;
      pair_index[1] <= '0;
      pair_peak[0] <= '0;
      pair_peak[1] <= '0;
      best_stage <= 1'b0;
      best_found <= 1'b0;
      best_part <= '0;
    end else begin
      pair_stage <= pick_start;
      best_stage <= pair_stage;
      for (int pair = 0; pair < 2; pair++) begin
        pair_found[pair] <= report_seen[2*pair] || report_seen[2*pair + 1];
        if (report_seen[2*pair + 1] && (!report_seen[2*pair] || (report_peak[2*pair + 1] > report_peak[2*pair]))) begin
          pair_index[pair] <= 2'(2*pair + 1);
          pair_peak[pair] <= report_peak[2*pair + 1];
        end else begin
          pair_index[pair] <= 2'(2*pair);
          pair_peak[pair] <= report_peak[2*pair];
        end
      end
      if (pair_stage) begin
        best_found <= pair_found[0] || pair_found[1];
        if (pair_found[1] && (!pair_found[0] || (pair_peak[1] > pair_peak[0]))) begin
          best_part <= pair_index[1];
        end else begin
          best_part <= pair_index[0];
        end
      end
    end
  end

  assign pick_done = best_stage;
  assign best_above = best_found && report_above[best_part];

  assign centroid_total = report_total[best_part];
  assign centroid_peak = report_peak[best_part];

  // Store the dwell result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      result_peak <= '0;
      result_total <= '0;
    end else if (result_write) begin
      result[3:0] <= 4'(best_part) * 4'(NUM_HYP) + 4'(report_hyp[best_part]);
      result[7:4] <= report_slot[best_part];
      result[8] <= best_above;
      result[9] <= 1'b1;
      result_peak <= report_peak[best_part];
      result_total <= report_total[best_part];
    end
  end

  // Collect the winner's counts into rows of eight
  assign pixel_valid = collect_enable && pix_valid_q[best_part] && (pixel_total != 7'd64);
  assign pixel_count = pix_count_q[best_part];
  assign pixels_complete = (pixel_total == 7'd64);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_total <= '0;
      row_valid <= 1'b0;
      for (int column = 0; column < 8; column++) begin
        row_buffer[column] <= '0;
      end
    end else begin
      row_valid <= pixel_valid && (pixel_total[2:0] == 3'd7);
      if (!collect_enable) begin
        pixel_total <= '0;
      end else if (pixel_valid) begin
        pixel_total <= pixel_total + 7'd1;
        for (int column = 0; column < 7; column++) begin
          row_buffer[column] <= row_buffer[column + 1];
        end
        row_buffer[7] <= pixel_count;
      end
    end
  end

  assign bist_part_busy = busy_q;

  for (genvar column = 0; column < 8; column++) begin : g_row
    assign row_counts[column*COUNT_BITS +: COUNT_BITS] = row_buffer[column];
  end

endmodule
