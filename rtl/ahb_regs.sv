// Register bank

module ahb_regs
  import hawfinch_pkg::*;
(
  // AHB-Lite
  input  logic                                  hclk,
  input  logic                                  hresetn,
  input  logic                                  hsel,
  input  logic [11:0]                           haddr,
  input  logic [1:0]                            htrans,
  input  logic                                  hwrite,
  input  logic [2:0]                            hsize,
  input  logic [31:0]                           hwdata,
  input  logic                                  hready,
  output logic                                  hreadyout,
  output logic                                  hresp,
  output logic [31:0]                           hrdata,

  input  logic                                  clk_core,
  input  logic                                  core_rst_n,

  // settings
  output logic [1:0]                            ctrl_mode,
  output logic                                  ctrl_run,
  output logic                                  ctrl_loop,
  output logic                                  ctrl_win_auto,
  output logic                                  ctrl_write,
  output logic [23:0]                           dwell_length,
  output logic [23:0]                           frame_length,
  output logic [4:0]                            win_x,
  output logic [4:0]                            win_y,
  output logic [7:0]                            gain_kp,
  output logic [7:0]                            gain_ki,
  output logic                                  gain_write,
  output logic [COUNT_BITS-1:0]                 track_background,
  output logic                                  count_clear,
  output logic                                  bist_start_request,

  // committed configuration
  output logic [SUM_BITS-1:0]                   threshold,
  output logic [NUM_HYP_ALL-1:0][PERIOD_BITS-1:0] period,
  output logic [NUM_HYP_ALL-1:0][RECIP_BITS-1:0]  recip,
  output logic                                  cfg_pending,
  input  logic                                  cfg_copy_start,

  // window move by the loop
  input  logic                                  win_move,
  input  logic [4:0]                            win_x_next,
  input  logic [4:0]                            win_y_next,

  // interrupts
  input  logic                                  dwell_done_event,
  input  logic                                  frame_done_event,
  input  logic                                  pwr_err_event,
  input  logic                                  bist_done_event,
  input  logic                                  ro_drop_changed,
  output logic                                  stat_irq,

  // status
  input  logic                                  status_acq_on,
  input  logic                                  status_dwell,
  input  logic                                  status_lock,
  input  logic                                  status_tracking,
  input  logic                                  status_pwr_err,
  input  logic                                  status_bist_busy,
  input  logic                                  status_turnover,
  input  logic                                  status_pwr_req,

  // read-only registers
  input  logic [15:0]                           steer_x,
  input  logic [15:0]                           steer_y,
  input  logic [9:0]                            result,
  input  logic [SUM_BITS-1:0]                   result_peak,
  input  logic [TOTAL_BITS-1:0]                 result_total,
  input  logic [10:0]                           cx,
  input  logic [10:0]                           cy,
  input  logic [15:0]                           ro_drop,
  input  logic [23:0]                           count_out,
  input  logic [23:0]                           count_turn,
  input  logic [23:0]                           count_fold,
  input  logic                                  bist_done,
  input  logic                                  bist_refused,
  input  logic [NUM_HYP_ALL-1:0]                bist_bank_fail,
  input  logic                                  bist_fifo_fail,
  input  logic [NUM_PART-1:0]                   bist_not_run
);

  localparam logic [4:0] WIN_LAST = 5'(WIN_MAX);

  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        write_strobe;
  logic        hyp_space;
  logic [3:0]  hyp_index;

  logic [4:0]  irq;
  logic [4:0]  irq_en;
  logic [4:0]  irq_set;
  logic [SUM_BITS-1:0]    shadow_threshold;
  logic [PERIOD_BITS-1:0] shadow_period [NUM_HYP_ALL];
  logic [RECIP_BITS-1:0]  shadow_recip [NUM_HYP_ALL];

  // Cross from the bus
  ahb_bridge u_bridge (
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
    .core_rst_n(core_rst_n),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  assign write_strobe = reg_request && reg_write;
  assign hyp_space = (reg_addr[11:7] == REG_HYP_BASE[11:7]);
  assign hyp_index = reg_addr[6:3];

  function automatic logic [4:0] limit_origin(input logic [4:0] origin);
    return (origin > WIN_LAST) ? WIN_LAST : origin;
  endfunction

  // Write the settings
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_mode <= MODE_OFF;
      ctrl_run <= 1'b0;
      ctrl_loop <= 1'b0;
      ctrl_win_auto <= 1'b0;
      irq_en <= '0;
      dwell_length <= 24'h001000;
      frame_length <= 24'h001000;
      win_x <= 5'd12;
      win_y <= 5'd12;
      gain_kp <= 8'h40;
      gain_ki <= 8'h10;
      track_background <= '0;
      shadow_threshold <= '0;
    end else begin
      if (write_strobe && (reg_addr == REG_CTRL)) begin
        ctrl_mode <= reg_wdata[1:0];
        ctrl_run <= reg_wdata[2];
        ctrl_loop <= reg_wdata[3];
        ctrl_win_auto <= reg_wdata[4];
      end
      if (write_strobe && (reg_addr == REG_IRQ_EN)) begin
        irq_en <= reg_wdata[4:0];
      end
      if (write_strobe && (reg_addr == REG_DWELL_LEN)) begin
        dwell_length <= reg_wdata[23:0];
      end
      if (write_strobe && (reg_addr == REG_TRK_FRAME)) begin
        frame_length <= reg_wdata[23:0];
      end
      if (write_strobe && (reg_addr == REG_WIN)) begin
        win_x <= limit_origin(reg_wdata[4:0]);
        win_y <= limit_origin(reg_wdata[12:8]);
      end else if (win_move) begin
        win_x <= win_x_next;
        win_y <= win_y_next;
      end
      if (write_strobe && (reg_addr == REG_THRESHOLD)) begin
        shadow_threshold <= reg_wdata[SUM_BITS-1:0];
      end
      if (write_strobe && (reg_addr == REG_GAIN)) begin
        gain_kp <= reg_wdata[7:0];
        gain_ki <= reg_wdata[15:8];
      end
      if (write_strobe && (reg_addr == REG_TRK_BKG)) begin
        track_background <= reg_wdata[COUNT_BITS-1:0];
      end
    end
  end

  // Write the shadow periods and reciprocals
  for (genvar hyp = 0; hyp < NUM_HYP_ALL; hyp++) begin : g_shadow
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        shadow_period[hyp] <= '0;
        shadow_recip[hyp] <= '0;
      end else if (write_strobe && hyp_space && (hyp_index == 4'(hyp))) begin
        if (reg_addr[2]) begin
          shadow_recip[hyp] <= reg_wdata[RECIP_BITS-1:0];
        end else begin
          shadow_period[hyp] <= reg_wdata[PERIOD_BITS-1:0];
        end
      end
    end
  end

  // Commit the shadow set
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      threshold <= '0;
      period <= '0;
      recip <= '0;
      cfg_pending <= 1'b0;
    end else if (write_strobe && (reg_addr == REG_CFG_COMMIT)) begin
      threshold <= shadow_threshold;
      for (int hyp = 0; hyp < NUM_HYP_ALL; hyp++) begin
        period[hyp] <= shadow_period[hyp];
        recip[hyp] <= shadow_recip[hyp];
      end
      cfg_pending <= 1'b1;
    end else if (cfg_copy_start) begin
      cfg_pending <= 1'b0;
    end
  end

  // Pulse the write actions
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_write <= 1'b0;
      gain_write <= 1'b0;
      count_clear <= 1'b0;
      bist_start_request <= 1'b0;
    end else begin
      ctrl_write <= write_strobe && (reg_addr == REG_CTRL);
      gain_write <= write_strobe && (reg_addr == REG_GAIN);
      count_clear <= write_strobe && (reg_addr == REG_CNT_CLEAR);
      bist_start_request <= write_strobe && (reg_addr == REG_BIST) && reg_wdata[0];
    end
  end

  // Collect interrupts, a write of 1 clears and wins
  assign irq_set = {ro_drop_changed, bist_done_event, pwr_err_event, frame_done_event, dwell_done_event};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq <= '0;
      stat_irq <= 1'b0;
    end else begin
      if (write_strobe && (reg_addr == REG_IRQ)) begin
        irq <= (irq | irq_set) & ~reg_wdata[4:0];
      end else begin
        irq <= irq | irq_set;
      end
      stat_irq <= |(irq & irq_en);
    end
  end

  // Read back
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_rdata <= '0;
    end else if (reg_request) begin
      reg_rdata <= '0;
      if (hyp_space) begin
        for (int hyp = 0; hyp < NUM_HYP_ALL; hyp++) begin
          if (hyp_index == 4'(hyp)) begin
            reg_rdata <= reg_addr[2] ? 32'(shadow_recip[hyp]) : 32'(shadow_period[hyp]);
          end
        end
      end else begin
        case (reg_addr)
          REG_CTRL: reg_rdata <= {27'd0, ctrl_win_auto, ctrl_loop, ctrl_run, ctrl_mode};
          REG_STATUS: reg_rdata <= {23'd0, status_pwr_req, status_turnover, cfg_pending, status_bist_busy,
                                    status_pwr_err, status_tracking, status_lock, status_dwell, status_acq_on};
          REG_IRQ: reg_rdata <= {27'd0, irq};
          REG_IRQ_EN: reg_rdata <= {27'd0, irq_en};
          REG_DWELL_LEN: reg_rdata <= {8'd0, dwell_length};
          REG_TRK_FRAME: reg_rdata <= {8'd0, frame_length};
          REG_WIN: reg_rdata <= {19'd0, win_y, 3'd0, win_x};
          REG_THRESHOLD: reg_rdata <= 32'(shadow_threshold);
          REG_GAIN: reg_rdata <= {16'd0, gain_ki, gain_kp};
          REG_TRK_BKG: reg_rdata <= 32'(track_background);
          REG_STEER: reg_rdata <= {steer_y, steer_x};
          REG_RESULT: reg_rdata <= 32'(result);
          REG_RESULT_PEAK: reg_rdata <= 32'(result_peak);
          REG_RESULT_TOTAL: reg_rdata <= 32'(result_total);
          REG_CENTROID: reg_rdata <= {5'd0, cy, 5'd0, cx};
          REG_RO_DROP: reg_rdata <= 32'(ro_drop);
          REG_CNT_OUT: reg_rdata <= 32'(count_out);
          REG_CNT_TURN: reg_rdata <= 32'(count_turn);
          REG_CNT_FOLD: reg_rdata <= 32'(count_fold);
          REG_BIST: reg_rdata <= {28'd0, bist_refused, bist_done, status_bist_busy, 1'b0};
          REG_BIST_RESULT: reg_rdata <= {8'd0, bist_not_run, 3'd0, bist_fifo_fail, 16'(bist_bank_fail)};
          default: reg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
