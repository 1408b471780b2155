// Four-state power sequences and BIST testbench

`timescale 1ns/10ps

module four_state_tb;

  // registers
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_IRQ = 12'h00C;
  localparam logic [11:0] A_IRQ_EN = 12'h010;
  localparam logic [11:0] A_DWELL_LEN = 12'h014;
  localparam logic [11:0] A_TRK_FRAME = 12'h018;
  localparam logic [11:0] A_WIN = 12'h01C;
  localparam logic [11:0] A_GAIN = 12'h028;
  localparam logic [11:0] A_STEER = 12'h030;
  localparam logic [11:0] A_RESULT = 12'h034;
  localparam logic [11:0] A_RESULT_PEAK = 12'h038;
  localparam logic [11:0] A_RESULT_TOTAL = 12'h03C;
  localparam logic [11:0] A_CENTROID = 12'h040;
  localparam logic [11:0] A_RO_DROP = 12'h044;
  localparam logic [11:0] A_CNT_OUT = 12'h048;
  localparam logic [11:0] A_CNT_TURN = 12'h04C;
  localparam logic [11:0] A_CNT_FOLD = 12'h050;
  localparam logic [11:0] A_BIST = 12'h058;
  localparam logic [11:0] A_BIST_RESULT = 12'h05C;

  localparam logic [31:0] MODE_ACQ = 32'h01;
  localparam logic [31:0] MODE_TRACK = 32'h02;
  localparam logic [31:0] RUN = 32'h04;
  localparam logic [31:0] LOOP = 32'h08;
  localparam logic [31:0] WIN_AUTO = 32'h10;

  localparam logic [31:0] ST_ACQ_ON = 32'h001;
  localparam logic [31:0] ST_DWELL = 32'h002;
  localparam logic [31:0] ST_LOCK = 32'h004;
  localparam logic [31:0] ST_TRACKING = 32'h008;
  localparam logic [31:0] ST_PWR_ERR = 32'h010;
  localparam logic [31:0] ST_BIST_BUSY = 32'h020;
  localparam logic [31:0] ST_CFG_PENDING = 32'h040;
  localparam logic [31:0] ST_TURNOVER = 32'h080;
  localparam logic [31:0] ST_PWR_REQ = 32'h100;
  localparam logic [31:0] ST_MASK = 32'h1FF;

  localparam logic [31:0] IRQ_DWELL = 32'h01;
  localparam logic [31:0] IRQ_FRAME = 32'h02;
  localparam logic [31:0] IRQ_PWR = 32'h04;
  localparam logic [31:0] IRQ_BIST = 32'h08;
  localparam logic [31:0] IRQ_ALL = 32'h1F;

  localparam logic [31:0] B_START = 32'h1;
  localparam logic [31:0] B_BUSY = 32'h2;
  localparam logic [31:0] B_DONE = 32'h4;
  localparam logic [31:0] B_REFUSED = 32'h8;
  localparam logic [31:0] B_FIELDS = 32'hF;

  // limits from the interface document
  localparam int TURNOVER_MAX = 1199;
  localparam int TRACK_LATENCY = 128;
  localparam int WAIT_MAX = 16;
  localparam int POWER_UP_MAX = 3000;
  localparam int PWR_TIMEOUT = 4096;
  localparam int LOSS_CYCLES = 16;
  localparam int BIST_LIMIT = 16384;
  localparam logic [31:0] GAIN_RESET = 32'h1040;
  localparam logic [31:0] WIN_RESET = 32'h0C0C;

  // bench timing, with the board's delays off the clock periods
  localparam real DRIVE_NS = 1.0;
  localparam real RAMP_NS = 1000.0;
  localparam real GOOD_NS = 503.3;
  localparam real GOOD_DROP_NS = 502.9;
  localparam real SUPPLY_HOLD_NS = 1000.0;
  localparam int START_WAIT_RO = 16;
  localparam int FRAME_WAIT = 200;
  localparam int TAIL_MIN = 100;
  localparam int DRAIN_CYCLES = 40;
  localparam int LOSS_DELAY = 40;
  localparam int OFF_CYCLES = 300;
  localparam int SHORT_DWELL = 64;
  localparam int BIST_DWELL = 512;
  localparam int BIST_EVENTS = 64;
  localparam int AFTER_BIST_EVENTS = 16;
  localparam int EV_MAX = 8192;
  localparam int WR_MAX = 256;
  localparam int RECORDS_MAX = 8;
  localparam int STUCK_BIT = 5;
  localparam int SPREAD_CYCLES = 8;
  localparam real WATCHDOG_NS = 400_000.0;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_ro = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ro_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        ev_valid = 1'b0;
  logic [31:0] ev_data = '0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        pwr_acq_good = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;

  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         steer_valid;
  wire  [15:0] steer_x;
  wire  [15:0] steer_y;
  wire         stat_dwell;
  wire         stat_frame;
  wire         stat_lock;
  wire         stat_acq_on;
  wire         stat_irq;
  wire         pwr_acq_req;
  wire  [19:0] scan_out;

  // The bench is the only master, and the slave is the only one on the bus
  assign hready = hreadyout;

  hawfinch dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .clk_ro(clk_ro),
    .ro_rst_n(ro_rst_n),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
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
    .steer_valid(steer_valid),
    .steer_x(steer_x),
    .steer_y(steer_y),
    .stat_dwell(stat_dwell),
    .stat_frame(stat_frame),
    .stat_lock(stat_lock),
    .stat_acq_on(stat_acq_on),
    .stat_irq(stat_irq),
    .pwr_acq_req(pwr_acq_req),
    .pwr_acq_good(pwr_acq_good),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "fs_top.vh"
  `include "fs_partitions.vh"
  `include "fs_clamps.vh"
  `include "fs_srams.vh"

  string run;
  string bad;
  string expect_file;
  string stuck_name;
  int stuck_sram;
  int dwell_len = 0;
  int trk_frame = 0;

  // reporting

  longint core_cycle = 0;

  task automatic fail(input string message);
    $display("four_state: FAIL at %0t, core cycle %0d: %s", $realtime, core_cycle, message);
    $fflush();
    $fatal(1, "four_state: stopped on the first failure");
  endtask

  task automatic note(input string message);
    $display("four_state: [%0t] %s", $realtime, message);
    $fflush();
  endtask

  // clocks with unrelated phases
  initial begin
    #0.7;
    forever #3.571 clk_core = ~clk_core;
  end

  initial begin
    #2.3;
    forever #5.0 clk_ro = ~clk_ro;
  end

  initial begin
    #4.1;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
  end

  // core cycles, dwell openings, frame closes and interrupt edges
  int dwell_opens = 0;
  int frames = 0;
  longint dwell_close_cycle = 0;
  longint frame_close_cycle = 0;
  longint irq_rise_cycle = 0;
  longint req_rise_cycle = 0;
  longint req_fall_cycle = 0;
  logic last_dwell = 1'b0;
  logic last_irq = 1'b0;
  logic last_req = 1'b0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (stat_dwell === 1'b1 && last_dwell === 1'b0) dwell_opens++;
    if (stat_dwell === 1'b0 && last_dwell === 1'b1) dwell_close_cycle = core_cycle;
    if (stat_frame === 1'b1) begin
      frames++;
      frame_close_cycle = core_cycle;
    end
    if (stat_irq === 1'b1 && last_irq === 1'b0) irq_rise_cycle = core_cycle;
    if (pwr_acq_req === 1'b1 && last_req === 1'b0) req_rise_cycle = core_cycle;
    if (pwr_acq_req === 1'b0 && last_req === 1'b1) req_fall_cycle = core_cycle;
    last_dwell = stat_dwell;
    last_irq = stat_irq;
    last_req = pwr_acq_req;
  end

  // ---------------------------------------------------------------------
  // unknown checks, each storage bit at the rising edges of its own clock, each output at those
  // of the clock that launches it

  localparam int CORE = 0;
  localparam int RO = 1;
  localparam int AHB = 2;
  localparam int STATE_BITS_MAX = CLK_CORE_STATE_BITS > CLK_RO_STATE_BITS ?
                                  (CLK_CORE_STATE_BITS > HCLK_STATE_BITS ? CLK_CORE_STATE_BITS : HCLK_STATE_BITS) :
                                  (CLK_RO_STATE_BITS > HCLK_STATE_BITS ? CLK_RO_STATE_BITS : HCLK_STATE_BITS);
  localparam int CORE_OUTPUT_BITS = 59;
  localparam int AHB_OUTPUT_BITS = 34;
  localparam int OUTPUT_BITS = CORE_OUTPUT_BITS + AHB_OUTPUT_BITS;

  logic checks_on = 1'b0;
  longint state_checks [3] = '{0, 0, 0};
  int unknown_storage [3] = '{0, 0, 0};
  int unknown_outputs [3] = '{0, 0, 0};
  bit named [3] = '{0, 0, 0};
  int unknown_cycles = 0;
  int unknown_storage_max = 0;
  int unknown_outputs_max = 0;

  function automatic string clock_name(input int clock);
    case (clock)
      CORE: return "clk_core";
      RO: return "clk_ro";
      default: return "hclk";
    endcase
  endfunction

  function automatic string state_name(input int clock, input int index);
    case (clock)
      CORE: return clk_core_state_name(index);
      RO: return clk_ro_state_name(index);
      default: return hclk_state_name(index);
    endcase
  endfunction

  function automatic logic [CORE_OUTPUT_BITS-1:0] core_outputs();
    return {steer_valid, steer_x, steer_y, stat_dwell, stat_frame, stat_lock, stat_acq_on, stat_irq, pwr_acq_req,
            scan_out};
  endfunction

  function automatic logic [AHB_OUTPUT_BITS-1:0] ahb_outputs();
    return {hreadyout, hresp, hrdata};
  endfunction

  function automatic string output_name(input int clock, input int index);
    if (clock == AHB) begin
      if (index < 32) return $sformatf("hrdata[%0d]", index);
      return index == 32 ? "hresp" : "hreadyout";
    end
    if (index < 20) return $sformatf("scan_out[%0d]", index);
    case (index)
      20: return "pwr_acq_req";
      21: return "stat_irq";
      22: return "stat_acq_on";
      23: return "stat_lock";
      24: return "stat_frame";
      25: return "stat_dwell";
      58: return "steer_valid";
      default: ;
    endcase
    if (index < 42) return $sformatf("steer_y[%0d]", index - 26);
    return $sformatf("steer_x[%0d]", index - 42);
  endfunction

  // Count the unknown bits of one clock's storage and outputs, naming the first few once
  task automatic count_unknowns(input int clock, input logic [STATE_BITS_MAX-1:0] state, input int state_bits,
                                input logic [CORE_OUTPUT_BITS-1:0] outputs, input int output_bits);
    int storage;
    int unknown;
    storage = 0;
    unknown = 0;
    for (int i = 0; i < state_bits; i++) begin
      if ($isunknown(state[i])) begin
        if (!named[clock] && storage < 10)
          $display("four_state: unknown in %s (%s)", state_name(clock, i), clock_name(clock));
        storage++;
      end
    end
    for (int i = 0; i < output_bits; i++) begin
      if ($isunknown(outputs[i])) begin
        if (!named[clock] && unknown < 10)
          $display("four_state: unknown on output %s (%s)", output_name(clock, i), clock_name(clock));
        unknown++;
      end
    end
    if (storage + unknown > 0) named[clock] = 1'b1;
    unknown_storage[clock] = storage;
    unknown_outputs[clock] = unknown;
  endtask

  always @(posedge clk_core) begin
    if (checks_on) begin
      logic [CLK_CORE_STATE_BITS-1:0] state;
      logic [CORE_OUTPUT_BITS-1:0] outputs;
      int storage;
      int unknown;
      state = clk_core_state();
      outputs = core_outputs();
      state_checks[CORE]++;
      if ($isunknown(state) || $isunknown(outputs) || unknown_storage[CORE] + unknown_outputs[CORE] > 0)
        count_unknowns(CORE, STATE_BITS_MAX'(state), CLK_CORE_STATE_BITS, outputs, CORE_OUTPUT_BITS);

      // Follow the spread for a few cycles from the first unknown, then fail
      storage = unknown_storage[CORE] + unknown_storage[RO] + unknown_storage[AHB];
      unknown = unknown_outputs[CORE] + unknown_outputs[AHB];
      if (unknown_cycles > 0 || storage + unknown > 0) begin
        $display("four_state: core cycle %0d: %0d of %0d top storage bits and %0d of %0d output bits unknown",
                 core_cycle, storage, TOP_STATE_BITS, unknown, OUTPUT_BITS);
        if (storage > unknown_storage_max) unknown_storage_max = storage;
        if (unknown > unknown_outputs_max) unknown_outputs_max = unknown;
        unknown_cycles++;
        if (unknown_cycles == SPREAD_CYCLES)
          fail($sformatf("unknowns reached %0d top storage bits and %0d outputs", unknown_storage_max,
                         unknown_outputs_max));
      end
    end
  end

  always @(posedge clk_ro) begin
    if (checks_on) begin
      logic [CLK_RO_STATE_BITS-1:0] state;
      state = clk_ro_state();
      state_checks[RO]++;
      if ($isunknown(state) || unknown_storage[RO] > 0)
        count_unknowns(RO, STATE_BITS_MAX'(state), CLK_RO_STATE_BITS, '0, 0);
    end
  end

  always @(posedge hclk) begin
    if (checks_on) begin
      logic [HCLK_STATE_BITS-1:0] state;
      logic [AHB_OUTPUT_BITS-1:0] outputs;
      state = hclk_state();
      outputs = ahb_outputs();
      state_checks[AHB]++;
      if ($isunknown(state) || $isunknown(outputs) || unknown_storage[AHB] + unknown_outputs[AHB] > 0)
        count_unknowns(AHB, STATE_BITS_MAX'(state), HCLK_STATE_BITS, CORE_OUTPUT_BITS'(outputs), AHB_OUTPUT_BITS);
    end
  end

  // ---------------------------------------------------------------------
  // power board: VDD_ACQ follows pwr_acq_req, power-good follows VDD_ACQ

  logic part_powered = 1'b0;
  bit supply_fault = 1'b0;
  int power_ups = 0;
  int power_downs = 0;

  task automatic power_off();
    partitions_off();
    part_powered = 1'b0;
    power_downs++;
  endtask

  // With supply_fault set, VDD_ACQ never reaches regulation and power-good stays low
  initial begin
    forever begin
      @(posedge clk_core);
      if (pwr_acq_req === 1'b1 && !part_powered && !supply_fault) begin
        #(RAMP_NS);
        partitions_on();
        part_powered = 1'b1;
        power_ups++;
        note("VDD_ACQ in regulation, partitions held in reset");
        #(GOOD_NS);
        if (pwr_acq_req === 1'b1) pwr_acq_good = 1'b1;
      end
      if (pwr_acq_req === 1'b0 && pwr_acq_good === 1'b1) begin
        #(GOOD_DROP_NS);
        pwr_acq_good = 1'b0;
      end
      if (part_powered && pwr_acq_good === 1'b0) begin
        #(SUPPLY_HOLD_NS);
        power_off();
        note("VDD_ACQ off, partition state and outputs unknown");
      end
    end
  end

  // ---------------------------------------------------------------------
  // AHB-Lite master, one single transfer at a time

  task automatic ahb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    int waits;
    @(posedge hclk);
    hsel <= #(DRIVE_NS) 1'b1;
    htrans <= #(DRIVE_NS) 2'b10;
    haddr <= #(DRIVE_NS) addr;
    hwrite <= #(DRIVE_NS) write;
    hsize <= #(DRIVE_NS) 3'd2;
    @(posedge hclk);
    if (hreadyout !== 1'b1) fail($sformatf("hreadyout low in the address phase at %03x", addr));
    hsel <= #(DRIVE_NS) 1'b0;
    htrans <= #(DRIVE_NS) 2'b00;
    hwdata <= #(DRIVE_NS) write ? wdata : 32'h0;
    waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      waits++;
      if (waits > WAIT_MAX + 2) fail($sformatf("%0d wait states at %03x", waits, addr));
      @(posedge hclk);
    end
    if (hresp !== 1'b0) fail($sformatf("ERROR response at %03x", addr));
    rdata = hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb(1'b1, addr, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb(1'b0, addr, 32'h0, data);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", what, addr, data, value, mask));
  endtask

  // ---------------------------------------------------------------------
  // case files and the model's records

  logic [63:0] ev_mem [0:EV_MAX-1];
  logic [63:0] wr_mem [0:WR_MAX-1];
  logic [31:0] ex_mem [0:8*RECORDS_MAX-1];

  function automatic logic [31:0] ex(input int record, input int word);
    return ex_mem[8 * record + word];
  endfunction

  function automatic logic lock_flag(input int record);
    logic [31:0] flags;
    flags = ex(record, 6);
    return flags[0];
  endfunction

  function automatic int segment_events(input int segment);
    int count;
    count = 0;
    for (int i = 0; i < EV_MAX; i++) begin
      if ($isunknown(ev_mem[i])) break;
      if (int'(ev_mem[i][63:56]) == segment) count += int'(ev_mem[i][55:48]) + 1;
    end
    return count;
  endfunction

  task automatic load_case(input string name, input string records_file, input int records, input int segments);
    for (int i = 0; i < EV_MAX; i++) ev_mem[i] = 'x;
    for (int i = 0; i < WR_MAX; i++) wr_mem[i] = 'x;
    for (int i = 0; i < 8 * RECORDS_MAX; i++) ex_mem[i] = 'x;
    $readmemh({"tests/cases/", name, "_events.hex"}, ev_mem);
    $readmemh({"tests/cases/", name, "_writes.hex"}, wr_mem);
    $readmemh(records_file, ex_mem, 0, 8 * records - 1);
    if ($isunknown(ex_mem[8 * records - 1])) fail($sformatf("%s holds fewer than %0d records", records_file, records));
    for (int segment = 0; segment < segments; segment++)
      if (segment_events(segment) == 0) fail($sformatf("no events for segment %0d of %s", segment, name));
  endtask

  // the case's setup writes, with the dwell and frame lengths kept for the waits
  task automatic apply_setup();
    for (int i = 0; i < WR_MAX; i++) begin
      if ($isunknown(wr_mem[i])) break;
      if (wr_mem[i][63:56] != 8'hFF) continue;
      ahb_write(wr_mem[i][43:32], wr_mem[i][31:0]);
      if (wr_mem[i][43:32] == A_DWELL_LEN) dwell_len = int'(wr_mem[i][23:0]);
      if (wr_mem[i][43:32] == A_TRK_FRAME) trk_frame = int'(wr_mem[i][23:0]);
    end
    if (dwell_len == 0) fail("the setup writes no DWELL_LEN");
  endtask

  // ---------------------------------------------------------------------
  // events

  logic sender_busy = 1'b0;

  task automatic drive_idle();
    @(posedge clk_ro);
    ev_valid <= #(DRIVE_NS) 1'b0;
  endtask

  task automatic send_segment(input int segment);
    repeat (START_WAIT_RO) @(posedge clk_ro);
    for (int i = 0; i < EV_MAX; i++) begin
      if ($isunknown(ev_mem[i])) break;
      if (int'(ev_mem[i][63:56]) != segment) continue;
      for (int copy = 0; copy <= int'(ev_mem[i][55:48]); copy++) begin
        repeat (int'(ev_mem[i][47:32])) drive_idle();
        @(posedge clk_ro);
        ev_valid <= #(DRIVE_NS) 1'b1;
        ev_data <= #(DRIVE_NS) ev_mem[i][31:0];
      end
    end
    drive_idle();
  endtask

  task automatic start_segment(input int segment);
    sender_busy = 1'b1;
    fork
      begin
        send_segment(segment);
        sender_busy = 1'b0;
      end
    join_none
  endtask

  // back-to-back events over the window and the rows below it, for the runs without a model
  task automatic send_burst(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_ro);
      ev_valid <= #(DRIVE_NS) 1'b1;
      ev_data <= #(DRIVE_NS) {5'(12 + i % 10), 5'(12 + (3 * i) % 8), 22'(1000 * i)};
    end
    drive_idle();
  endtask

  // ---------------------------------------------------------------------
  // waits

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_acq_on(input logic level, input int limit);
    for (int cycles = 0; stat_acq_on !== level; cycles++) begin
      if (cycles == limit) fail($sformatf("stat_acq_on not %b within %0d cycles", level, limit));
      @(posedge clk_core);
    end
  endtask

  task automatic wait_req(input logic level, input int limit);
    for (int cycles = 0; pwr_acq_req !== level; cycles++) begin
      if (cycles == limit) fail($sformatf("pwr_acq_req not %b within %0d cycles", level, limit));
      @(posedge clk_core);
    end
  endtask

  task automatic wait_dwell_low(input int limit);
    for (int cycles = 0; stat_dwell !== 1'b0; cycles++) begin
      if (cycles == limit) fail($sformatf("stat_dwell not low within %0d cycles", limit));
      @(posedge clk_core);
    end
  endtask

  task automatic wait_irq(input int limit);
    for (int cycles = 0; stat_irq !== 1'b1; cycles++) begin
      if (cycles == limit) fail($sformatf("stat_irq not high within %0d cycles", limit));
      @(posedge clk_core);
    end
  endtask

  int opens_used = 0;

  task automatic wait_dwell_open(input int limit);
    int cycles;
    cycles = 0;
    while (dwell_opens == opens_used) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) fail($sformatf("no dwell opened within %0d cycles", limit));
    end
    if (dwell_opens > opens_used + 1) fail("a dwell opened unseen");
    opens_used = dwell_opens;
  endtask

  int frames_used = 0;

  task automatic wait_frame(input int limit, input string what);
    int cycles;
    cycles = 0;
    while (frames == frames_used) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) fail($sformatf("%s: no frame closed within %0d cycles", what, limit));
    end
    if (frames > frames_used + 1) fail($sformatf("%s: a frame closed unseen", what));
    frames_used = frames;
  endtask

  // ---------------------------------------------------------------------
  // sequence steps

  task automatic reset_all();
    // hold every reset with the partitions off, then release each at its own phase
    wait_core(4);
    checks_on = 1'b1;
    wait_core(16);
    @(posedge clk_ro);
    #3.1 ro_rst_n = 1'b1;
    @(posedge clk_core);
    #1.7 core_rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= #(DRIVE_NS) 1'b1;
    // the core registers answer within 12 hclk cycles of hresetn rising after a reset of both
    // sides (interface specification, clocks and resets)
    repeat (12) @(posedge hclk);
    if ($isunknown(clk_core_state())) fail("unknown clk_core storage after reset");
    if ($isunknown(clk_ro_state())) fail("unknown clk_ro storage after reset");
    if ($isunknown(hclk_state())) fail("unknown hclk storage after reset");
    if ($isunknown(core_outputs()) || $isunknown(ahb_outputs())) fail("unknown output after reset");
    note($sformatf("reset: 0 of %0d top storage bits and 0 of %0d output bits unknown, partitions off: PASS",
                   TOP_STATE_BITS, OUTPUT_BITS));
    if (bad == "inputs_x") drive_unknown_inputs();
  endtask

  // one cycle of unknown ev_valid and hsel, which only the clk_ro and hclk checks see first
  task automatic drive_unknown_inputs();
    fork
      begin
        @(posedge clk_ro);
        ev_valid <= #(DRIVE_NS) 1'bx;
        @(posedge clk_ro);
        ev_valid <= #(DRIVE_NS) 1'b0;
      end
      begin
        @(posedge hclk);
        hsel <= #(DRIVE_NS) 1'bx;
        htrans <= #(DRIVE_NS) 2'b10;
        @(posedge hclk);
        hsel <= #(DRIVE_NS) 1'b0;
        htrans <= #(DRIVE_NS) 2'b00;
      end
    join
    note("ev_valid and hsel unknown for one cycle of their clocks");
  endtask

  function automatic int unknown_partition_outputs();
    return $countbits(partition_outputs(), 'x, 'z);
  endfunction

  // Every clamp closed and, while VDD_ACQ is still on, every partition in reset
  task automatic check_isolation(input string what);
    int open;
    int running;
    open = clamp_gates_not_closed();
    running = part_powered ? partitions_not_in_reset() : 0;
    if (open != 0 || running != 0)
      fail($sformatf("%s: %0d of %0d clamp gates not closed, %0d partitions out of reset", what, open, CLAMP_GATES,
                     running));
    if (part_powered) note($sformatf("%s: all %0d clamp gates closed and every partition in reset: PASS", what,
                                     CLAMP_GATES));
    else note($sformatf("%s: all %0d clamp gates closed, VDD_ACQ off: PASS", what, CLAMP_GATES));
  endtask

  // Power up from every partition output unknown, and find every bank word cleared once ACQ_ON rises
  task automatic power_up(input logic [31:0] ctrl, input string what);
    longint start;
    int unknown;
    int uncleared;
    start = core_cycle;
    unknown = unknown_partition_outputs();
    if (unknown != PART_OUTPUT_BITS)
      fail($sformatf("%s: %0d of %0d partition output bits unknown before power-up", what, unknown,
                     PART_OUTPUT_BITS));
    ahb_write(A_CTRL, ctrl);
    wait_req(1'b1, 64);
    wait_acq_on(1'b1, POWER_UP_MAX);
    uncleared = bank_words_not_zero();
    note($sformatf("%s: partitions on after %0d core cycles, from %0d unknown partition output bits",
                   what, core_cycle - start, unknown));
    if (uncleared != 0)
      fail($sformatf("%s: clear pass left %0d of %0d bank words not zero", what, uncleared, BANK_WORDS));
    note($sformatf("%s: clear pass left all %0d bank words zero: PASS", what, BANK_WORDS));
    expect_reg(A_STATUS, ST_ACQ_ON | ST_PWR_REQ, ST_MASK & ~ST_LOCK, {what, ": STATUS"});
  endtask

  // results, window and lock against the model's record
  task automatic check_record(input int record, input string what);
    expect_reg(A_RESULT, ex(record, 0), '1, what);
    expect_reg(A_RESULT_PEAK, ex(record, 1), '1, what);
    expect_reg(A_RESULT_TOTAL, ex(record, 2), '1, what);
    expect_reg(A_CENTROID, ex(record, 3), '1, what);
    expect_reg(A_STEER, ex(record, 4), '1, what);
    expect_reg(A_WIN, ex(record, 5), '1, what);
    if ({steer_y, steer_x} !== ex(record, 4))
      fail($sformatf("%s: steering ports %08x, expected %08x", what, {steer_y, steer_x}, ex(record, 4)));
    if (stat_lock !== lock_flag(record))
      fail($sformatf("%s: stat_lock %b, expected %b", what, stat_lock, lock_flag(record)));
    note($sformatf("%s: RESULT %0x PEAK %0d TOTAL %0d CENTROID %08x STEER %08x WIN %0x lock %0d match the model: PASS",
                   what, ex(record, 0), ex(record, 1), ex(record, 2), ex(record, 3), ex(record, 4), ex(record, 5),
                   lock_flag(record)));
  endtask

  logic [31:0] base_fold;
  logic [31:0] base_out;
  logic [31:0] base_turn;

  task automatic read_counts(output logic [31:0] fold, output logic [31:0] out, output logic [31:0] turn);
    ahb_read(A_CNT_FOLD, fold);
    ahb_read(A_CNT_OUT, out);
    ahb_read(A_CNT_TURN, turn);
  endtask

  // every event sent folded, counted in tracking or counted outside the window, none dropped
  task automatic check_counts(input int record, input int events, input string what);
    logic [31:0] fold;
    logic [31:0] out;
    logic [31:0] turn;
    read_counts(fold, out, turn);
    if (fold - base_fold !== ex(record, 7) || out - base_out !== events - ex(record, 7) || turn !== base_turn)
      fail($sformatf("%s: CNT_FOLD +%0d CNT_OUT +%0d CNT_TURN +%0d, expected +%0d +%0d +0", what,
                     fold - base_fold, out - base_out, turn - base_turn, ex(record, 7), events - ex(record, 7)));
    note($sformatf("%s: %0d events, %0d in the window: PASS", what, events, fold - base_fold));
    base_fold = fold;
    base_out = out;
    base_turn = turn;
  endtask

  // One dwell with a segment's events, which must end clear of the dwell's close. With last set,
  // CTRL.RUN is cleared in the dwell so that no other dwell follows.
  task automatic dwell_with_segment(input int segment, input bit last, input string what);
    longint opened;
    wait_dwell_open(dwell_len + TURNOVER_MAX + 100);
    opened = core_cycle;
    note($sformatf("%s: dwell open, sending segment %0d", what, segment));
    start_segment(segment);
    if (last) ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    wait (!sender_busy);
    if (stat_dwell !== 1'b1 || core_cycle - opened > dwell_len - TAIL_MIN)
      fail($sformatf("%s: segment %0d overran its dwell", what, segment));
    wait_dwell_low(dwell_len);
  endtask

  task automatic wait_turnover(input string what);
    wait_dwell_low(1 << 24);
    wait_irq(TURNOVER_MAX + 20);
    expect_reg(A_IRQ, IRQ_DWELL, '1, {what, ": IRQ after the turnover"});
    ahb_write(A_IRQ, IRQ_ALL);
  endtask

  // A dwell with one segment, compared with the model after its turnover
  task automatic model_dwell(input int record, input int segment, input string what);
    ahb_write(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO);
    dwell_with_segment(segment, 1'b1, what);
    wait_turnover(what);
    check_counts(record, segment_events(segment), what);
    check_record(record, what);
  endtask

  // Dwell open with its events in, to be ended by a mode write or a loss of power-good
  task automatic dwell_in_progress(input int segment, input string what);
    longint opened;
    ahb_write(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO);
    wait_dwell_open(dwell_len + 100);
    opened = core_cycle;
    note($sformatf("%s: dwell open, sending segment %0d", what, segment));
    start_segment(segment);
    wait (!sender_busy);
    wait_core(DRAIN_CYCLES);
    if (stat_dwell !== 1'b1 || core_cycle - opened > dwell_len - TAIL_MIN)
      fail($sformatf("%s: segment %0d left too little of its dwell", what, segment));
    note($sformatf("%s: segment %0d in after %0d of %0d dwell cycles", what, segment, core_cycle - opened,
                   dwell_len));
  endtask

  // ---------------------------------------------------------------------
  // power-good lost in a turnover

  task automatic run_turnover();
    longint lost;
    int unknown;
    int loss_cycles;
    load_case("power", expect_file, 4, 2);
    reset_all();
    apply_setup();
    ahb_write(A_IRQ_EN, IRQ_DWELL | IRQ_PWR | IRQ_BIST);
    power_up(MODE_ACQ | LOOP | WIN_AUTO, "first power-up");
    read_counts(base_fold, base_out, base_turn);

    // run dwell A, then dwell B with the events of segment 1
    ahb_write(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO);
    dwell_with_segment(0, 1'b0, "dwell A");
    check_counts(0, segment_events(0), "dwell A");
    fork
      dwell_with_segment(1, 1'b0, "dwell B");
      begin
        wait (stat_dwell === 1'b1);
        check_record(0, "dwell A");
        expect_reg(A_IRQ, IRQ_DWELL, '1, "dwell A: IRQ");
        ahb_write(A_IRQ, IRQ_ALL);
      end
    join

    // lose power-good in dwell B's turnover
    wait_core(LOSS_DELAY);
    expect_reg(A_STATUS, ST_TURNOVER, ST_TURNOVER | ST_DWELL, "dwell B: turnover running before the loss");
    lost = core_cycle;
    pwr_acq_good = 1'b0;
    note($sformatf("power-good lost %0d cycles into dwell B's turnover", lost - dwell_close_cycle));
    wait_acq_on(1'b0, LOSS_CYCLES);
    wait_req(1'b0, LOSS_CYCLES);
    loss_cycles = int'(core_cycle - lost);
    check_isolation("power-good loss");
    wait (!part_powered);
    if (bad == "clamp_open") begin
      open_clamps();
      note($sformatf("%0d clamp gates forced open", CLAMP_GATES));
    end
    unknown = unknown_partition_outputs();
    note($sformatf("power-good loss: stat_acq_on and pwr_acq_req low %0d cycles after it, %0d of %0d partition output bits unknown",
                   loss_cycles, unknown, PART_OUTPUT_BITS));
    if (unknown != PART_OUTPUT_BITS) fail("partition outputs known while VDD_ACQ is off");
    wait_core(OFF_CYCLES);
    if (stat_irq !== 1'b1) fail("stat_irq low after the power-good loss");
    expect_reg(A_IRQ, IRQ_PWR, '1, "power-good loss: IRQ without DWELL_DONE");
    expect_reg(A_STATUS, ST_PWR_ERR | (lock_flag(1) ? ST_LOCK : 0), ST_MASK, "power-good loss: STATUS");
    expect_reg(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO, '1, "power-good loss: CTRL left as written");
    check_record(1, "dwell B lost in turnover");
    check_counts(1, segment_events(1), "dwell B");
    if (pwr_acq_req !== 1'b0 || stat_dwell !== 1'b0) fail("activity after the power-good loss");
    note($sformatf("power-good loss: %0d cycles off with no unknown in the top: PASS", core_cycle - lost));
    ahb_write(A_IRQ, IRQ_ALL);

    // power up again with GAIN and WIN at reset values, and run a short empty dwell
    ahb_write(A_GAIN, GAIN_RESET);
    ahb_write(A_WIN, WIN_RESET);
    ahb_write(A_DWELL_LEN, SHORT_DWELL);
    power_up(MODE_ACQ | LOOP | WIN_AUTO, "power-up after the loss");
    ahb_write(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO);
    wait_dwell_open(SHORT_DWELL + 100);
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    wait_turnover("empty dwell");
    check_record(2, "empty dwell after the power-up");

    // send dwell A's events once more
    ahb_write(A_DWELL_LEN, dwell_len);
    ahb_write(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO);
    dwell_with_segment(0, 1'b1, "dwell A again");
    check_counts(3, segment_events(0), "dwell A again");
    wait_turnover("dwell A again");
    check_record(3, "dwell A again");
    if (power_ups != 2 || power_downs != 2) fail($sformatf("%0d power-ups and %0d power-downs", power_ups, power_downs));
    note("power-good loss in a turnover: PASS");
  endtask

  // ---------------------------------------------------------------------
  // power-down on entry to tracking, two frames and more with VDD_ACQ off, power-up

  task automatic run_track();
    longint written;
    longint acq_off;
    load_case("four_state_track", "tests/cases/four_state_track_expect.hex", 5, 4);
    reset_all();
    apply_setup();
    if (trk_frame == 0) fail("the setup writes no TRK_FRAME");
    ahb_write(A_IRQ_EN, IRQ_ALL);
    power_up(MODE_ACQ | LOOP | WIN_AUTO, "first power-up");
    read_counts(base_fold, base_out, base_turn);

    // Enter tracking in dwell A once its events are in. The dwell ends at once and its turnover
    // runs to the end before the partitions go off.
    dwell_in_progress(0, "dwell A");
    written = core_cycle;
    ahb_write(A_CTRL, MODE_TRACK | LOOP | WIN_AUTO);
    wait_dwell_low(64);
    if (dwell_close_cycle - written > 64 || dwell_opens != 1)
      fail("dwell A not ended by the entry to tracking");
    wait_acq_on(1'b0, TURNOVER_MAX + 100);
    acq_off = core_cycle;
    wait_req(1'b0, 8);
    note($sformatf("tracking entry: dwell A ended, stat_acq_on low %0d and pwr_acq_req low %0d cycles after the write",
                   acq_off - written, core_cycle - written));
    check_isolation("tracking entry");
    expect_reg(A_IRQ, IRQ_DWELL, '1, "tracking entry: IRQ after dwell A's turnover");
    ahb_write(A_IRQ, IRQ_ALL);
    expect_reg(A_STATUS, ST_TRACKING | (lock_flag(0) ? ST_LOCK : 0), ST_MASK, "tracking entry: STATUS");
    check_counts(0, segment_events(0), "dwell A");
    check_record(0, "dwell A ended by the tracking entry");

    // frame 1 carries no events and sees VDD_ACQ go off, frames 2 and 3 run with it off
    wait_frame(trk_frame + 64, "frame 1");
    if (part_powered) fail("VDD_ACQ still on when frame 1 closes");
    if (frame_close_cycle - req_fall_cycle < trk_frame || frame_close_cycle - req_fall_cycle > trk_frame + 4)
      fail($sformatf("frame 1 closed %0d cycles after pwr_acq_req fell", frame_close_cycle - req_fall_cycle));
    note($sformatf("frame 1 closed %0d cycles after pwr_acq_req fell, VDD_ACQ off", frame_close_cycle - req_fall_cycle));
    if (bad == "clamp_open") begin
      open_clamps();
      note($sformatf("%0d clamp gates forced open", CLAMP_GATES));
    end
    for (int frame = 1; frame <= 3; frame++) begin
      fork
        begin
          check_counts(frame, frame == 1 ? 0 : segment_events(frame - 1), $sformatf("frame %0d", frame));
          wait_irq(TRACK_LATENCY);
          if (irq_rise_cycle - frame_close_cycle > TRACK_LATENCY)
            fail($sformatf("frame %0d: loop step %0d cycles after the close", frame,
                           irq_rise_cycle - frame_close_cycle));
          check_record(frame, $sformatf("frame %0d", frame));
          expect_reg(A_IRQ, IRQ_FRAME, '1, $sformatf("frame %0d: IRQ", frame));
          ahb_write(A_IRQ, IRQ_ALL);
        end
        if (frame < 3) begin
          wait_core(FRAME_WAIT);
          start_segment(frame);
          wait (!sender_busy);
          if (core_cycle - frame_close_cycle > trk_frame - TAIL_MIN)
            fail($sformatf("segment %0d overran frame %0d", frame, frame + 1));
        end
      join
      if (part_powered || unknown_partition_outputs() != PART_OUTPUT_BITS)
        fail($sformatf("VDD_ACQ on in frame %0d", frame));
      if (frame < 3) wait_frame(trk_frame + 8, $sformatf("frame %0d", frame + 1));
    end
    note("tracking: 3 frames, the last 2 with VDD_ACQ off throughout: PASS");

    // leave tracking for acquisition and compare dwell B
    power_up(MODE_ACQ | LOOP | WIN_AUTO, "power-up from tracking");
    if (frames != 3) fail($sformatf("%0d frames closed, expected 3", frames));
    model_dwell(4, 3, "dwell B");
    if (power_ups != 2 || power_downs != 2) fail($sformatf("%0d power-ups and %0d power-downs", power_ups, power_downs));
    note("tracking power cycle: PASS");
  endtask

  // ---------------------------------------------------------------------
  // power-good lost in a dwell, recovery

  task automatic run_dwell();
    longint lost;
    int loss_cycles;
    load_case("four_state_dwell", "tests/cases/four_state_dwell_expect.hex", 2, 2);
    reset_all();
    apply_setup();
    ahb_write(A_IRQ_EN, IRQ_ALL);
    power_up(MODE_ACQ | LOOP | WIN_AUTO, "first power-up");
    read_counts(base_fold, base_out, base_turn);

    // lose power-good in dwell A
    dwell_in_progress(0, "dwell A");
    lost = core_cycle;
    pwr_acq_good = 1'b0;
    wait_acq_on(1'b0, LOSS_CYCLES);
    wait_req(1'b0, LOSS_CYCLES);
    wait_dwell_low(LOSS_CYCLES);
    loss_cycles = int'(core_cycle - lost);
    note($sformatf("power-good lost in dwell A: stat_dwell, stat_acq_on and pwr_acq_req low %0d cycles after it",
                   loss_cycles));
    check_isolation("power-good loss");
    wait (!part_powered);
    if (unknown_partition_outputs() != PART_OUTPUT_BITS) fail("partition outputs known while VDD_ACQ is off");

    // no retry until CTRL is written, no result, no DWELL_DONE
    wait_core(OFF_CYCLES);
    if (pwr_acq_req !== 1'b0 || stat_dwell !== 1'b0 || stat_irq !== 1'b1) fail("activity after the power-good loss");
    expect_reg(A_IRQ, IRQ_PWR, '1, "power-good loss: IRQ without DWELL_DONE");
    expect_reg(A_STATUS, ST_PWR_ERR, ST_MASK, "power-good loss: STATUS");
    expect_reg(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO, '1, "power-good loss: CTRL left as written");
    check_counts(0, segment_events(0), "dwell A");
    check_record(0, "dwell A lost");
    ahb_write(A_IRQ, IRQ_ALL);
    note($sformatf("power-good loss: %0d cycles off with no retry: PASS", core_cycle - lost));

    // recover, with the clear writes held off for the bad input, and compare dwell B
    if (bad == "clear_skipped") begin
      skip_clear_writes();
      note("clear writes held off in every bank");
    end
    power_up(MODE_ACQ | LOOP | WIN_AUTO, "recovery power-up");
    model_dwell(1, 1, "dwell B");
    if (power_ups != 2 || power_downs != 2) fail($sformatf("%0d power-ups and %0d power-downs", power_ups, power_downs));
    note("power-good loss in a dwell: PASS");
  endtask

  // ---------------------------------------------------------------------
  // power-good never comes, time-out, later power-up

  task automatic run_timeout();
    int waited;
    load_case("four_state_timeout", "tests/cases/four_state_timeout_expect.hex", 1, 1);
    reset_all();
    apply_setup();
    ahb_write(A_IRQ_EN, IRQ_ALL);
    read_counts(base_fold, base_out, base_turn);

    // request with VDD_ACQ failing to reach regulation
    supply_fault = 1'b1;
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    wait_req(1'b1, 64);
    note("power-up requested, VDD_ACQ held out of regulation");
    check_isolation("power-up request");
    if (bad == "clamp_open") begin
      open_clamps();
      note($sformatf("%0d clamp gates forced open", CLAMP_GATES));
    end
    wait_req(1'b0, PWR_TIMEOUT + 64);
    waited = int'(req_fall_cycle - req_rise_cycle);
    if (waited < PWR_TIMEOUT || waited > PWR_TIMEOUT + 2)
      fail($sformatf("pwr_acq_req fell %0d cycles after it rose, expected %0d", waited, PWR_TIMEOUT));
    note($sformatf("time-out: pwr_acq_req low %0d cycles after it rose", waited));
    check_isolation("time-out");

    // no retry until CTRL is written, mode left as written
    wait_core(OFF_CYCLES);
    if (pwr_acq_req !== 1'b0 || stat_acq_on !== 1'b0 || stat_irq !== 1'b1) fail("activity after the time-out");
    if (unknown_partition_outputs() != PART_OUTPUT_BITS) fail("partition outputs known without VDD_ACQ");
    expect_reg(A_IRQ, IRQ_PWR, '1, "time-out: IRQ");
    expect_reg(A_STATUS, ST_PWR_ERR | ST_CFG_PENDING, ST_MASK, "time-out: STATUS, the set not yet copied");
    expect_reg(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO, '1, "time-out: CTRL left as written");
    ahb_write(A_IRQ, IRQ_ALL);
    note($sformatf("time-out: %0d cycles with no retry: PASS", OFF_CYCLES));

    // power up once the supply works, and compare a dwell
    supply_fault = 1'b0;
    power_up(MODE_ACQ | LOOP | WIN_AUTO, "power-up after the time-out");
    model_dwell(0, 0, "dwell");
    if (power_ups != 1) fail($sformatf("%0d power-ups", power_ups));
    note("power-up time-out: PASS");
  endtask

  // ---------------------------------------------------------------------
  // memory BIST and its interlocks

  task automatic expect_bist(input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(A_BIST, data);
    if ((data & B_FIELDS) !== value)
      fail($sformatf("%s: BIST reads %01x, expected %01x", what, data[3:0], value[3:0]));
    note($sformatf("%s: BIST reads %01x: PASS", what, value[3:0]));
  endtask

  task automatic run_bist();
    logic [31:0] result;
    logic [31:0] drop;
    logic [31:0] fold;
    logic [31:0] out;
    logic [31:0] turn;
    longint start;
    int uncleared;
    string failing;
    reset_all();
    ahb_write(A_IRQ_EN, IRQ_DWELL | IRQ_BIST);

    // refused while VDD_ACQ is off
    if (part_powered) fail("VDD_ACQ on after reset");
    ahb_write(A_BIST, B_START);
    wait_core(40);
    expect_bist(B_REFUSED, "start with VDD_ACQ off");
    expect_reg(A_BIST_RESULT, 32'h0, '1, "start with VDD_ACQ off: BIST_RESULT");
    if (stat_irq !== 1'b0) fail("stat_irq high after a refused start");

    // refused while a dwell runs, which goes on to its turnover
    ahb_write(A_DWELL_LEN, BIST_DWELL);
    dwell_len = BIST_DWELL;
    power_up(MODE_ACQ, "power-up for BIST");
    ahb_write(A_CTRL, MODE_ACQ | RUN);
    wait_dwell_open(BIST_DWELL);
    ahb_write(A_BIST, B_START);
    expect_bist(B_REFUSED, "start in a dwell");
    expect_reg(A_STATUS, ST_ACQ_ON | ST_DWELL | ST_PWR_REQ, ST_MASK & ~ST_LOCK, "start in a dwell: STATUS");
    ahb_write(A_CTRL, MODE_ACQ);
    wait_turnover("dwell after the refused start");

    // taken with the partitions on and no dwell
    if (stuck_sram >= 0) begin
      force_stuck_bit(stuck_sram);
      note($sformatf("holding bit %0d of the read data of %s at 0", STUCK_BIT, sram_name(stuck_sram)));
    end
    ahb_read(A_RO_DROP, drop);
    read_counts(fold, out, turn);
    ahb_write(A_BIST, B_START);
    start = core_cycle;
    note("BIST started");
    expect_bist(B_BUSY, "start with the partitions on");
    expect_reg(A_STATUS, ST_BIST_BUSY, ST_BIST_BUSY, "BIST: STATUS");

    // readout events while the March test has the FIFO, which must all be dropped
    send_burst(BIST_EVENTS);

    // a second start is refused and the test goes on
    ahb_write(A_BIST, B_START);
    expect_bist(B_BUSY | B_REFUSED, "second start");

    // tracking entry waits for BIST
    ahb_write(A_CTRL, MODE_TRACK);
    wait_core(20);
    if (stat_acq_on !== 1'b1 || pwr_acq_req !== 1'b1) fail("tracking entry not deferred during BIST");
    note("tracking entry deferred during BIST: PASS");

    // done, banks cleared
    wait_irq(BIST_LIMIT + 4000);
    uncleared = bank_words_not_zero();
    note($sformatf("BIST done %0d cycles after the start", core_cycle - start));
    if (uncleared != 0) fail($sformatf("%0d of %0d bank words not zero after BIST", uncleared, BANK_WORDS));
    note($sformatf("all %0d bank words zero after BIST: PASS", BANK_WORDS));
    expect_bist(B_DONE | B_REFUSED, "BIST done");
    expect_reg(A_IRQ, IRQ_BIST, IRQ_DWELL | IRQ_BIST, "BIST done: IRQ");
    ahb_write(A_IRQ, IRQ_ALL);

    // the readout events went to RO_DROP alone
    begin
      logic [31:0] drop_after;
      logic [31:0] fold_after;
      logic [31:0] out_after;
      logic [31:0] turn_after;
      ahb_read(A_RO_DROP, drop_after);
      read_counts(fold_after, out_after, turn_after);
      if (drop_after - drop !== BIST_EVENTS || fold_after !== fold || out_after !== out || turn_after !== turn)
        fail($sformatf("events in BIST: RO_DROP +%0d CNT_FOLD +%0d CNT_OUT +%0d CNT_TURN +%0d, expected +%0d +0 +0 +0",
                       drop_after - drop, fold_after - fold, out_after - out, turn_after - turn, BIST_EVENTS));
      note($sformatf("%0d events in BIST: all counted in RO_DROP: PASS", BIST_EVENTS));

      // tracking follows, and the FIFO takes events again
      wait_acq_on(1'b0, TURNOVER_MAX);
      wait_req(1'b0, 8);
      expect_reg(A_STATUS, ST_TRACKING, ST_MASK & ~ST_LOCK, "tracking after BIST: STATUS");
      send_burst(AFTER_BIST_EVENTS);
      wait_core(100);
      ahb_read(A_RO_DROP, drop);
      read_counts(fold, out, turn);
      if (drop !== drop_after || (fold - fold_after) + (out - out_after) !== AFTER_BIST_EVENTS || turn !== turn_after)
        fail($sformatf("events after BIST: RO_DROP +%0d CNT_FOLD +%0d CNT_OUT +%0d CNT_TURN +%0d", drop - drop_after,
                       fold - fold_after, out - out_after, turn - turn_after));
      note($sformatf("tracking after BIST, %0d events counted: PASS", AFTER_BIST_EVENTS));
    end

    // judge each SRAM
    ahb_read(A_BIST_RESULT, result);
    note($sformatf("BIST_RESULT %08x", result));
    failing = "";
    for (int i = 0; i < SRAM_COUNT; i++) begin
      logic fails;
      fails = result[sram_result_bit(i)];
      $display("four_state: bist %s (BIST_RESULT bit %0d): %s", sram_name(i), sram_result_bit(i),
               fails === 1'b0 ? "PASS" : "FAIL");
      if (fails !== 1'b0) failing = {failing, " ", sram_name(i)};
    end
    if (failing == "") failing = " none";
    $display("four_state: bist failing SRAMs:%s", failing);
    if (result[23:20] !== 4'h0) fail($sformatf("partitions %04b not run", result[23:20]));
    if (result !== 32'h0) fail($sformatf("BIST_RESULT %08x", result));
    note($sformatf("bist: all %0d SRAMs pass: PASS", SRAM_COUNT));
  endtask

  // ---------------------------------------------------------------------
  // run selection

  initial begin
    $timeformat(-9, 1, " ns", 1);
    if (!$value$plusargs("run=%s", run)) run = "turnover";
    if (!$value$plusargs("bad=%s", bad)) bad = "none";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = "build/four_state/expect.hex";
    stuck_sram = -1;
    if ($value$plusargs("stuck_sram=%s", stuck_name))
      stuck_sram = (stuck_name == "fifo") ? SRAM_COUNT - 1 : stuck_name.atoi();
    if (stuck_sram >= SRAM_COUNT) fail($sformatf("no SRAM %0d", stuck_sram));
    if (!(bad == "none" || bad == "inputs_x" ||
          (bad == "clamp_open" && (run == "turnover" || run == "track" || run == "timeout")) ||
          (bad == "clear_skipped" && run == "dwell")))
      fail($sformatf("no bad input %s for run %s", bad, run));
    note($sformatf("run %s, bad %s, %0d top storage bits checked (%0d clk_core, %0d clk_ro, %0d hclk), %0d partition storage cells, %0d SRAMs",
                   run, bad, TOP_STATE_BITS, CLK_CORE_STATE_BITS, CLK_RO_STATE_BITS, HCLK_STATE_BITS, PART_STORAGE,
                   SRAM_COUNT));
    list_storage_exceptions();
    power_off();
    if (run == "turnover") run_turnover();
    else if (run == "track") run_track();
    else if (run == "dwell") run_dwell();
    else if (run == "timeout") run_timeout();
    else if (run == "bist") run_bist();
    else fail($sformatf("unknown run %s", run));
    $display("four_state: FIGURE core_cycles %0d", core_cycle);
    $display("four_state: FIGURE unknown_checks clk_core %0d clk_ro %0d hclk %0d", state_checks[CORE],
             state_checks[RO], state_checks[AHB]);
    $display("four_state: %s PASS", run);
    $finish;
  end

endmodule
