// Hawfinch-PAT top

module hawfinch
  import hawfinch_pkg::*;
(
  // core clock and reset
  input  logic        clk_core,
  input  logic        core_rst_n,

  // readout events
  input  logic        clk_ro,
  input  logic        ro_rst_n,
  input  logic        ev_valid,
  input  logic [31:0] ev_data,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // steering and status
  output logic        steer_valid,
  output logic [15:0] steer_x,
  output logic [15:0] steer_y,
  output logic        stat_dwell,
  output logic        stat_frame,
  output logic        stat_lock,
  output logic        stat_acq_on,
  output logic        stat_irq,

  // power control
  output logic        pwr_acq_req,
  input  logic        pwr_acq_good,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int PART_IN_BITS = 1 + PIXEL_BITS + TIME_BITS + 1 + 6 + 32 + 4;
  localparam int PART_OUT_BITS = 1 + HYP_BITS + 4 + SUM_BITS + TOTAL_BITS + 1 + 1 + COUNT_BITS + 1 + 1 + 4;

  // resets
  logic core_reset_n;
  logic ro_reset_n;

  // settings
  logic [1:0]                             ctrl_mode;
  logic                                   ctrl_run;
  logic                                   ctrl_loop;
  logic                                   ctrl_win_auto;
  logic                                   ctrl_write;
  logic [23:0]                            dwell_length;
  logic [23:0]                            frame_length;
  logic [4:0]                             win_x;
  logic [4:0]                             win_y;
  logic [7:0]                             gain_kp;
  logic [7:0]                             gain_ki;
  logic                                   gain_write;
  logic [COUNT_BITS-1:0]                  track_background;
  logic                                   count_clear;
  logic                                   bist_start_request;
  logic [SUM_BITS-1:0]                    threshold;
  logic [NUM_HYP_ALL-1:0][PERIOD_BITS-1:0] period;
  logic [NUM_HYP_ALL-1:0][RECIP_BITS-1:0]  recip;
  logic                                   cfg_pending;
  logic                                   cfg_copy_start;

  // event path
  logic                                   fifo_valid;
  logic [31:0]                            fifo_data;
  logic                                   fifo_pop;
  logic [15:0]                            ro_drop;
  logic                                   ro_drop_changed;
  logic                                   filter_hold;
  logic                                   track_counting;
  logic                                   event_fold;
  logic                                   event_track;
  logic [PIXEL_BITS-1:0]                  event_pixel;
  logic [TIME_BITS-1:0]                   event_time;
  logic [23:0]                            count_out;
  logic [23:0]                            count_turn;
  logic [23:0]                            count_fold;

  // power sequence
  logic                                   part_clock_on;
  logic                                   part_rst_n;
  logic                                   clamp_n;
  logic                                   part_ready;
  logic                                   init_request;
  logic                                   init_done;
  logic                                   stop_request;
  logic                                   power_abort;
  logic                                   bist_allowed;
  logic                                   tracking;
  logic                                   pwr_err;
  logic                                   pwr_err_event;
  logic                                   dwell_quiet;

  // dwell results, centroid and loop
  logic [9:0]                             result;
  logic [SUM_BITS-1:0]                    result_peak;
  logic [TOTAL_BITS-1:0]                  result_total;
  logic                                   result_miss;
  logic                                   dwell_done_event;
  logic                                   turnover;
  logic                                   centroid_start;
  logic [TOTAL_BITS-1:0]                  centroid_total;
  logic [SUM_BITS-1:0]                    centroid_peak;
  logic                                   background_ready;
  logic                                   analysis_abort;
  logic                                   frame_step;
  logic                                   dwell_row_valid;
  logic [8*COUNT_BITS-1:0]                dwell_row_counts;
  logic                                   track_row_valid;
  logic [8*COUNT_BITS-1:0]                track_row_counts;
  logic                                   centroid_done;
  logic                                   centroid_valid;
  logic [10:0]                            cx;
  logic [10:0]                            cy;
  logic                                   win_move;
  logic [4:0]                             win_x_next;
  logic [4:0]                             win_y_next;
  logic                                   loop_done;

  // memory BIST
  logic                                   bist_busy;
  logic                                   bist_done;
  logic                                   bist_refused;
  logic [NUM_HYP_ALL-1:0]                 bist_bank_fail;
  logic                                   bist_fifo_fail;
  logic [NUM_PART-1:0]                    bist_not_run;
  logic                                   bist_done_event;
  logic                                   bist_part_start;
  logic                                   bist_clear_request;
  logic                                   bist_clear_done;
  logic                                   fifo_hold;
  logic                                   fifo_held;
  logic                                   fifo_read_idle;
  logic                                   porta_clock_on;
  logic                                   porta_clock_state;
  logic                                   fifo_select;
  logic                                   a_bist_men;
  logic                                   a_bist_wen;
  logic [7:0]                             a_bist_addr;
  logic [31:0]                            a_bist_din;
  logic                                   b_bist_men;
  logic                                   b_bist_ren;
  logic [7:0]                             b_bist_addr;
  logic                                   bist_capture;
  logic [NUM_PART-1:0]                    bist_part_done;
  logic [NUM_PART-1:0]                    bist_part_busy;
  logic [NUM_PART*4-1:0]                  bist_part_fail;

  // partition inputs, open and held
  logic [NUM_PART-1:0]                    part_ev_valid;
  logic [NUM_PART-1:0][PIXEL_BITS-1:0]    part_ev_pixel;
  logic [NUM_PART-1:0][TIME_BITS-1:0]     part_ev_time;
  logic [NUM_PART-1:0]                    part_cfg_valid;
  logic [NUM_PART-1:0][5:0]               part_cfg_addr;
  logic [NUM_PART-1:0][31:0]              part_cfg_data;
  logic [NUM_PART-1:0]                    part_dw_end;
  logic [NUM_PART-1:0]                    part_dw_stream;
  logic [NUM_PART-1:0]                    part_dw_clear;
  logic [NUM_PART-1:0]                    part_bist_start;
  logic [NUM_PART-1:0]                    held_ev_valid;
  logic [NUM_PART-1:0][PIXEL_BITS-1:0]    held_ev_pixel;
  logic [NUM_PART-1:0][TIME_BITS-1:0]     held_ev_time;
  logic [NUM_PART-1:0]                    held_cfg_valid;
  logic [NUM_PART-1:0][5:0]               held_cfg_addr;
  logic [NUM_PART-1:0][31:0]              held_cfg_data;
  logic [NUM_PART-1:0]                    held_dw_end;
  logic [NUM_PART-1:0]                    held_dw_stream;
  logic [NUM_PART-1:0]                    held_dw_clear;
  logic [NUM_PART-1:0]                    held_bist_start;

  // partition outputs, raw and clamped
  logic [NUM_PART-1:0]                    raw_res_valid;
  logic [NUM_PART-1:0][HYP_BITS-1:0]      raw_res_hyp;
  logic [NUM_PART-1:0][3:0]               raw_res_slot;
  logic [NUM_PART-1:0][SUM_BITS-1:0]      raw_res_peak;
  logic [NUM_PART-1:0][TOTAL_BITS-1:0]    raw_res_total;
  logic [NUM_PART-1:0]                    raw_res_above;
  logic [NUM_PART-1:0]                    raw_res_pix_valid;
  logic [NUM_PART-1:0][COUNT_BITS-1:0]    raw_res_pix_count;
  logic [NUM_PART-1:0]                    raw_res_busy;
  logic [NUM_PART-1:0]                    raw_bist_done;
  logic [NUM_PART-1:0][3:0]               raw_bist_fail;
  logic [NUM_PART-1:0][3:0]               raw_scan_out;
  logic [NUM_PART-1:0]                    res_valid;
  logic [NUM_PART-1:0][HYP_BITS-1:0]      res_hyp;
  logic [NUM_PART-1:0][3:0]               res_slot;
  logic [NUM_PART-1:0][SUM_BITS-1:0]      res_peak;
  logic [NUM_PART-1:0][TOTAL_BITS-1:0]    res_total;
  logic [NUM_PART-1:0]                    res_above;
  logic [NUM_PART-1:0]                    res_pix_valid;
  logic [NUM_PART-1:0][COUNT_BITS-1:0]    res_pix_count;
  logic [NUM_PART-1:0]                    res_busy;
  logic [NUM_PART-1:0]                    res_bist_done;
  logic [NUM_PART-1:0][3:0]               res_bist_fail;
  logic [NUM_PART-1:0]                    part_clk;

  // Synchronize the resets
  rst_sync u_core_rst_sync (
    .clk(clk_core),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  rst_sync u_ro_rst_sync (
    .clk(clk_ro),
    .rst_n_in(ro_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ro_reset_n)
  );

  // Registers and AHB slave
  ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n),
    .ctrl_mode(ctrl_mode),
    .ctrl_run(ctrl_run),
    .ctrl_loop(ctrl_loop),
    .ctrl_win_auto(ctrl_win_auto),
    .ctrl_write(ctrl_write),
    .dwell_length(dwell_length),
    .frame_length(frame_length),
    .win_x(win_x),
    .win_y(win_y),
    .gain_kp(gain_kp),
    .gain_ki(gain_ki),
    .gain_write(gain_write),
    .track_background(track_background),
    .count_clear(count_clear),
    .bist_start_request(bist_start_request),
    .threshold(threshold),
    .period(period),
    .recip(recip),
    .cfg_pending(cfg_pending),
    .cfg_copy_start(cfg_copy_start),
    .win_move(win_move),
    .win_x_next(win_x_next),
    .win_y_next(win_y_next),
    .dwell_done_event(dwell_done_event),
    .frame_done_event(loop_done && frame_step),
    .pwr_err_event(pwr_err_event),
    .bist_done_event(bist_done_event),
    .ro_drop_changed(ro_drop_changed),
    .stat_irq(stat_irq),
    .status_acq_on(stat_acq_on),
    .status_dwell(stat_dwell),
    .status_lock(stat_lock),
    .status_tracking(tracking),
    .status_pwr_err(pwr_err),
    .status_bist_busy(bist_busy),
    .status_turnover(turnover),
    .status_pwr_req(pwr_acq_req),
    .steer_x(steer_x),
    .steer_y(steer_y),
    .result(result),
    .result_peak(result_peak),
    .result_total(result_total),
    .cx(cx),
    .cy(cy),
    .ro_drop(ro_drop),
    .count_out(count_out),
    .count_turn(count_turn),
    .count_fold(count_fold),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .bist_bank_fail(bist_bank_fail),
    .bist_fifo_fail(bist_fifo_fail),
    .bist_not_run(bist_not_run)
  );

  // Event FIFO
  ev_fifo u_ev_fifo (
    .clk_ro(clk_ro),
    .ro_rst_n(ro_reset_n),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .read_valid(fifo_valid),
    .read_data(fifo_data),
    .read_pop(fifo_pop),
    .ro_drop(ro_drop),
    .ro_drop_changed(ro_drop_changed),
    .bist_hold(fifo_hold),
    .bist_held(fifo_held),
    .read_idle(fifo_read_idle),
    .porta_clock_on(porta_clock_on),
    .porta_clock_state(porta_clock_state),
    .bist_select(fifo_select),
    .a_bist_men(a_bist_men),
    .a_bist_wen(a_bist_wen),
    .a_bist_addr(a_bist_addr),
    .a_bist_din(a_bist_din),
    .b_bist_men(b_bist_men),
    .b_bist_ren(b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .bist_capture(bist_capture)
  );

  // Window filter
  win_filter u_win_filter (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .read_valid(fifo_valid),
    .read_data(fifo_data),
    .read_pop(fifo_pop),
    .win_x(win_x),
    .win_y(win_y),
    .hold(filter_hold),
    .fold_enable(stat_dwell),
    .track_enable(track_counting),
    .count_clear(count_clear),
    .event_fold(event_fold),
    .event_track(event_track),
    .event_pixel(event_pixel),
    .event_time(event_time),
    .count_out(count_out),
    .count_turn(count_turn),
    .count_fold(count_fold)
  );

  // Partition interface and dwell sequencer
  fold_if u_fold_if (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .init_request(init_request),
    .init_done(init_done),
    .part_ready(part_ready),
    .stop_request(stop_request),
    .abort(power_abort),
    .quiet(dwell_quiet),
    .run(ctrl_run),
    .bist_busy(bist_busy),
    .clear_request(bist_clear_request),
    .clear_done(bist_clear_done),
    .dwell_length(dwell_length),
    .cfg_pending(cfg_pending),
    .cfg_copy_start(cfg_copy_start),
    .threshold(threshold),
    .period(period),
    .recip(recip),
    .event_fold(event_fold),
    .event_pixel(event_pixel),
    .event_time(event_time),
    .bist_start(bist_part_start),
    .part_ev_valid(part_ev_valid),
    .part_ev_pixel(part_ev_pixel),
    .part_ev_time(part_ev_time),
    .part_cfg_valid(part_cfg_valid),
    .part_cfg_addr(part_cfg_addr),
    .part_cfg_data(part_cfg_data),
    .part_dw_end(part_dw_end),
    .part_dw_stream(part_dw_stream),
    .part_dw_clear(part_dw_clear),
    .part_bist_start(part_bist_start),
    .part_res_valid(res_valid),
    .part_res_hyp(res_hyp),
    .part_res_slot(res_slot),
    .part_res_peak(res_peak),
    .part_res_total(res_total),
    .part_res_above(res_above),
    .part_res_pix_valid(res_pix_valid),
    .part_res_pix_count(res_pix_count),
    .part_res_busy(res_busy),
    .part_bist_done(res_bist_done),
    .part_bist_fail(res_bist_fail),
    .bist_part_done(bist_part_done),
    .bist_part_busy(bist_part_busy),
    .bist_part_fail(bist_part_fail),
    .result(result),
    .result_peak(result_peak),
    .result_total(result_total),
    .result_miss(result_miss),
    .dwell_done_event(dwell_done_event),
    .stat_dwell(stat_dwell),
    .turnover(turnover),
    .centroid_start(centroid_start),
    .centroid_total(centroid_total),
    .centroid_peak(centroid_peak),
    .background_ready(background_ready),
    .analysis_done(loop_done),
    .analysis_abort(analysis_abort),
    .row_valid(dwell_row_valid),
    .row_counts(dwell_row_counts)
  );

  // Mark a loop step as a frame's from its close, which may come just before tracking ends
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_step <= 1'b0;
    end else if (stat_frame) begin
      frame_step <= 1'b1;
    end else if (loop_done || power_abort || analysis_abort) begin
      frame_step <= 1'b0;
    end
  end

  // Tracking counters
  trk_count u_trk_count (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .enable(tracking),
    .frame_length(frame_length),
    .event_valid(event_track),
    .event_pixel(event_pixel),
    .counting(track_counting),
    .filter_hold(filter_hold),
    .stat_frame(stat_frame),
    .row_valid(track_row_valid),
    .row_counts(track_row_counts)
  );

  // Centroid
  centroid u_centroid (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .abort(power_abort || analysis_abort),
    .start_dwell(centroid_start),
    .dwell_total(centroid_total),
    .dwell_peak(centroid_peak),
    .start_track(stat_frame),
    .track_background(track_background),
    .background_ready(background_ready),
    .dwell_row_valid(dwell_row_valid),
    .dwell_row_counts(dwell_row_counts),
    .track_row_valid(track_row_valid),
    .track_row_counts(track_row_counts),
    .done(centroid_done),
    .valid(centroid_valid),
    .cx(cx),
    .cy(cy)
  );

  // Steering loop
  loop_ctl u_loop_ctl (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .abort(power_abort || analysis_abort),
    .centroid_done(centroid_done),
    .centroid_valid(centroid_valid),
    .cx(cx),
    .cy(cy),
    .result_miss(result_miss),
    .loop_enable(ctrl_loop),
    .win_auto(ctrl_win_auto),
    .kp(gain_kp),
    .ki(gain_ki),
    .gain_write(gain_write),
    .win_x(win_x),
    .win_y(win_y),
    .win_move(win_move),
    .win_x_next(win_x_next),
    .win_y_next(win_y_next),
    .steer_valid(steer_valid),
    .steer_x(steer_x),
    .steer_y(steer_y),
    .stat_lock(stat_lock),
    .done(loop_done)
  );

  // Power sequencer
  pwr_ctl u_pwr_ctl (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .pwr_acq_good(pwr_acq_good),
    .mode(ctrl_mode),
    .ctrl_write(ctrl_write),
    .dwell_quiet(dwell_quiet),
    .init_done(init_done),
    .bist_busy(bist_busy),
    .bist_request(bist_start_request),
    .pwr_acq_req(pwr_acq_req),
    .part_clock_on(part_clock_on),
    .part_rst_n(part_rst_n),
    .clamp_n(clamp_n),
    .part_ready(part_ready),
    .init_request(init_request),
    .stop_request(stop_request),
    .abort(power_abort),
    .bist_allowed(bist_allowed),
    .tracking(tracking),
    .stat_acq_on(stat_acq_on),
    .pwr_err(pwr_err),
    .pwr_err_event(pwr_err_event)
  );

  // Memory BIST
  mbist_ctl u_mbist_ctl (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .start_request(bist_start_request),
    .start_allowed(bist_allowed && !ctrl_run),
    .busy(bist_busy),
    .done(bist_done),
    .refused(bist_refused),
    .bank_fail(bist_bank_fail),
    .fifo_fail(bist_fifo_fail),
    .part_not_run(bist_not_run),
    .done_event(bist_done_event),
    .fifo_hold(fifo_hold),
    .fifo_held(fifo_held),
    .fifo_read_idle(fifo_read_idle),
    .porta_clock_on(porta_clock_on),
    .porta_clock_state(porta_clock_state),
    .fifo_select(fifo_select),
    .a_bist_men(a_bist_men),
    .a_bist_wen(a_bist_wen),
    .a_bist_addr(a_bist_addr),
    .a_bist_din(a_bist_din),
    .b_bist_men(b_bist_men),
    .b_bist_ren(b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .read_capture(bist_capture),
    .read_data(fifo_data),
    .part_start(bist_part_start),
    .part_done(bist_part_done),
    .part_busy(bist_part_busy),
    .part_fail(bist_part_fail),
    .clear_request(bist_clear_request),
    .clear_done(bist_clear_done)
  );

  // Clock gates, input holds and output clamps for each partition
  for (genvar part = 0; part < NUM_PART; part++) begin : g_part
    logic [PART_IN_BITS-1:0]  inputs_open;
    logic [PART_IN_BITS-1:0]  inputs_held;
    logic [PART_OUT_BITS-1:0] outputs_raw;
    logic [PART_OUT_BITS-1:0] outputs_clamped;

    clk_gate u_clock (
      .clk(clk_core),
      .enable(part_clock_on),
      .test_enable(scan_en),
      .gated_clk(part_clk[part])
    );

    assign inputs_open = {part_ev_valid[part], part_ev_pixel[part], part_ev_time[part], part_cfg_valid[part],
                          part_cfg_addr[part], part_cfg_data[part], part_dw_end[part], part_dw_stream[part],
                          part_dw_clear[part], part_bist_start[part]};

    iso_clamp #(.WIDTH(PART_IN_BITS)) u_hold (
      .clamp_n(clamp_n),
      .d(inputs_open),
      .q(inputs_held)
    );

    assign {held_ev_valid[part], held_ev_pixel[part], held_ev_time[part], held_cfg_valid[part],
            held_cfg_addr[part], held_cfg_data[part], held_dw_end[part], held_dw_stream[part],
            held_dw_clear[part], held_bist_start[part]} = inputs_held;

    assign outputs_raw = {raw_res_valid[part], raw_res_hyp[part], raw_res_slot[part], raw_res_peak[part],
                          raw_res_total[part], raw_res_above[part], raw_res_pix_valid[part],
                          raw_res_pix_count[part], raw_res_busy[part], raw_bist_done[part], raw_bist_fail[part]};

    iso_clamp #(.WIDTH(PART_OUT_BITS)) u_clamp (
      .clamp_n(clamp_n),
      .d(outputs_raw),
      .q(outputs_clamped)
    );

    assign {res_valid[part], res_hyp[part], res_slot[part], res_peak[part],
            res_total[part], res_above[part], res_pix_valid[part],
            res_pix_count[part], res_busy[part], res_bist_done[part], res_bist_fail[part]} = outputs_clamped;

    // Chains 4 + 4k + c leave partition k through its clamp
    iso_clamp #(.WIDTH(4)) u_scan_clamp (
      .clamp_n(clamp_n),
      .d(raw_scan_out[part]),
      .q(scan_out[4 + 4*part +: 4])
    );
  end

  // The flow stitches the top's own chains 0 to 3
  assign scan_out[3:0] = 4'b0000;

  // Fold partitions
  fold_part u_fold0 (
    .clk_core(part_clk[0]),
    .rst_n(part_rst_n),
    .ev_valid(held_ev_valid[0]),
    .ev_pixel(held_ev_pixel[0]),
    .ev_time(held_ev_time[0]),
    .cfg_valid(held_cfg_valid[0]),
    .cfg_addr(held_cfg_addr[0]),
    .cfg_data(held_cfg_data[0]),
    .dw_end(held_dw_end[0]),
    .dw_stream(held_dw_stream[0]),
    .dw_clear(held_dw_clear[0]),
    .res_valid(raw_res_valid[0]),
    .res_hyp(raw_res_hyp[0]),
    .res_slot(raw_res_slot[0]),
    .res_peak(raw_res_peak[0]),
    .res_total(raw_res_total[0]),
    .res_above(raw_res_above[0]),
    .res_pix_valid(raw_res_pix_valid[0]),
    .res_pix_count(raw_res_pix_count[0]),
    .res_busy(raw_res_busy[0]),
    .bist_start(held_bist_start[0]),
    .bist_done(raw_bist_done[0]),
    .bist_fail(raw_bist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4 + 4*0 +: 4]),
    .scan_out(raw_scan_out[0])
  );

  fold_part u_fold1 (
    .clk_core(part_clk[1]),
    .rst_n(part_rst_n),
    .ev_valid(held_ev_valid[1]),
    .ev_pixel(held_ev_pixel[1]),
    .ev_time(held_ev_time[1]),
    .cfg_valid(held_cfg_valid[1]),
    .cfg_addr(held_cfg_addr[1]),
    .cfg_data(held_cfg_data[1]),
    .dw_end(held_dw_end[1]),
    .dw_stream(held_dw_stream[1]),
    .dw_clear(held_dw_clear[1]),
    .res_valid(raw_res_valid[1]),
    .res_hyp(raw_res_hyp[1]),
    .res_slot(raw_res_slot[1]),
    .res_peak(raw_res_peak[1]),
    .res_total(raw_res_total[1]),
    .res_above(raw_res_above[1]),
    .res_pix_valid(raw_res_pix_valid[1]),
    .res_pix_count(raw_res_pix_count[1]),
    .res_busy(raw_res_busy[1]),
    .bist_start(held_bist_start[1]),
    .bist_done(raw_bist_done[1]),
    .bist_fail(raw_bist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4 + 4*1 +: 4]),
    .scan_out(raw_scan_out[1])
  );

  fold_part u_fold2 (
    .clk_core(part_clk[2]),
    .rst_n(part_rst_n),
    .ev_valid(held_ev_valid[2]),
    .ev_pixel(held_ev_pixel[2]),
    .ev_time(held_ev_time[2]),
    .cfg_valid(held_cfg_valid[2]),
    .cfg_addr(held_cfg_addr[2]),
    .cfg_data(held_cfg_data[2]),
    .dw_end(held_dw_end[2]),
    .dw_stream(held_dw_stream[2]),
    .dw_clear(held_dw_clear[2]),
    .res_valid(raw_res_valid[2]),
    .res_hyp(raw_res_hyp[2]),
    .res_slot(raw_res_slot[2]),
    .res_peak(raw_res_peak[2]),
    .res_total(raw_res_total[2]),
    .res_above(raw_res_above[2]),
    .res_pix_valid(raw_res_pix_valid[2]),
    .res_pix_count(raw_res_pix_count[2]),
    .res_busy(raw_res_busy[2]),
    .bist_start(held_bist_start[2]),
    .bist_done(raw_bist_done[2]),
    .bist_fail(raw_bist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4 + 4*2 +: 4]),
    .scan_out(raw_scan_out[2])
  );

  fold_part u_fold3 (
    .clk_core(part_clk[3]),
    .rst_n(part_rst_n),
    .ev_valid(held_ev_valid[3]),
    .ev_pixel(held_ev_pixel[3]),
    .ev_time(held_ev_time[3]),
    .cfg_valid(held_cfg_valid[3]),
    .cfg_addr(held_cfg_addr[3]),
    .cfg_data(held_cfg_data[3]),
    .dw_end(held_dw_end[3]),
    .dw_stream(held_dw_stream[3]),
    .dw_clear(held_dw_clear[3]),
    .res_valid(raw_res_valid[3]),
    .res_hyp(raw_res_hyp[3]),
    .res_slot(raw_res_slot[3]),
    .res_peak(raw_res_peak[3]),
    .res_total(raw_res_total[3]),
    .res_above(raw_res_above[3]),
    .res_pix_valid(raw_res_pix_valid[3]),
    .res_pix_count(raw_res_pix_count[3]),
    .res_busy(raw_res_busy[3]),
    .bist_start(held_bist_start[3]),
    .bist_done(raw_bist_done[3]),
    .bist_fail(raw_bist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4 + 4*3 +: 4]),
    .scan_out(raw_scan_out[3])
  );

endmodule
