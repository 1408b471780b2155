// Four-state power-cycle and BIST testbench

`timescale 1ns/10ps

module four_state_tb;

  // registers
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_IRQ = 12'h00C;
  localparam logic [11:0] A_IRQ_EN = 12'h010;
  localparam logic [11:0] A_DWELL_LEN = 12'h014;
  localparam logic [11:0] A_WIN = 12'h01C;
  localparam logic [11:0] A_GAIN = 12'h028;
  localparam logic [11:0] A_STEER = 12'h030;
  localparam logic [11:0] A_RESULT = 12'h034;
  localparam logic [11:0] A_RESULT_PEAK = 12'h038;
  localparam logic [11:0] A_RESULT_TOTAL = 12'h03C;
  localparam logic [11:0] A_CENTROID = 12'h040;
  localparam logic [11:0] A_CNT_OUT = 12'h048;
  localparam logic [11:0] A_CNT_TURN = 12'h04C;
  localparam logic [11:0] A_CNT_FOLD = 12'h050;
  localparam logic [11:0] A_BIST = 12'h058;
  localparam logic [11:0] A_BIST_RESULT = 12'h05C;

  localparam logic [31:0] MODE_ACQ = 32'h01;
  localparam logic [31:0] RUN = 32'h04;
  localparam logic [31:0] LOOP = 32'h08;
  localparam logic [31:0] WIN_AUTO = 32'h10;

  localparam logic [31:0] ST_ACQ_ON = 32'h001;
  localparam logic [31:0] ST_DWELL = 32'h002;
  localparam logic [31:0] ST_LOCK = 32'h004;
  localparam logic [31:0] ST_PWR_ERR = 32'h010;
  localparam logic [31:0] ST_TURNOVER = 32'h080;
  localparam logic [31:0] ST_PWR_REQ = 32'h100;
  localparam logic [31:0] ST_MASK = 32'h1FF;

  localparam logic [31:0] IRQ_DWELL = 32'h01;
  localparam logic [31:0] IRQ_PWR = 32'h04;
  localparam logic [31:0] IRQ_BIST = 32'h08;
  localparam logic [31:0] IRQ_ALL = 32'h1F;

  localparam logic [31:0] B_START = 32'h1;
  localparam logic [31:0] B_BUSY = 32'h2;
  localparam logic [31:0] B_DONE = 32'h4;
  localparam logic [31:0] B_REFUSED = 32'h8;

  // limits from the interface document
  localparam int TURNOVER_MAX = 1199;
  localparam int WAIT_MAX = 16;
  localparam int POWER_UP_MAX = 3000;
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
  localparam int TAIL_MIN = 100;
  localparam int LOSS_DELAY = 40;
  localparam int OFF_CYCLES = 300;
  localparam int SHORT_DWELL = 64;
  localparam int EV_MAX = 8192;
  localparam int WR_MAX = 256;
  localparam int RECORDS = 4;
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

  // core cycles and dwell openings
  int dwell_opens = 0;
  longint dwell_close_cycle = 0;
  logic last_dwell = 1'b0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (stat_dwell === 1'b1 && last_dwell === 1'b0) dwell_opens++;
    if (stat_dwell === 1'b0 && last_dwell === 1'b1) dwell_close_cycle = core_cycle;
    last_dwell = stat_dwell;
  end

  // ---------------------------------------------------------------------
  // unknown checks on every core cycle once reset has acted

  logic checks_on = 1'b0;
  longint state_checks = 0;

  localparam int OUTPUT_BITS = 93;

  function automatic logic [OUTPUT_BITS-1:0] top_outputs();
    return {hreadyout, hresp, hrdata, steer_valid, steer_x, steer_y, stat_dwell, stat_frame, stat_lock,
            stat_acq_on, stat_irq, pwr_acq_req, scan_out};
  endfunction

  function automatic string output_name(input int index);
    if (index < 20) return $sformatf("scan_out[%0d]", index);
    case (index)
      20: return "pwr_acq_req";
      21: return "stat_irq";
      22: return "stat_acq_on";
      23: return "stat_lock";
      24: return "stat_frame";
      25: return "stat_dwell";
      91: return "hresp";
      92: return "hreadyout";
      default: ;
    endcase
    if (index < 42) return $sformatf("steer_y[%0d]", index - 26);
    if (index < 58) return $sformatf("steer_x[%0d]", index - 42);
    if (index == 58) return "steer_valid";
    return $sformatf("hrdata[%0d]", index - 59);
  endfunction

  // Name the first unknowns, then follow their spread for a few cycles before failing
  int unknown_cycles = 0;
  int unknown_storage_max = 0;
  int unknown_outputs_max = 0;

  task automatic report_unknowns(input logic [TOP_STATE_BITS-1:0] state, input logic [OUTPUT_BITS-1:0] outputs,
                                 input bit names);
    int storage;
    int unknown_outputs;
    storage = 0;
    unknown_outputs = 0;
    for (int i = 0; i < TOP_STATE_BITS; i++) begin
      if ($isunknown(state[i])) begin
        if (names && storage < 10) $display("four_state: unknown in %s", top_state_name(i));
        storage++;
      end
    end
    for (int i = 0; i < OUTPUT_BITS; i++) begin
      if ($isunknown(outputs[i])) begin
        if (names && unknown_outputs < 10) $display("four_state: unknown on output %s", output_name(i));
        unknown_outputs++;
      end
    end
    $display("four_state: core cycle %0d: %0d of %0d top storage bits and %0d of %0d output bits unknown",
             core_cycle, storage, TOP_STATE_BITS, unknown_outputs, OUTPUT_BITS);
    if (storage > unknown_storage_max) unknown_storage_max = storage;
    if (unknown_outputs > unknown_outputs_max) unknown_outputs_max = unknown_outputs;
  endtask

  always @(negedge clk_core) begin
    if (checks_on) begin
      logic [TOP_STATE_BITS-1:0] state;
      logic [OUTPUT_BITS-1:0] outputs;
      state = top_state();
      outputs = top_outputs();
      state_checks++;
      if (unknown_cycles > 0 || $isunknown(state) || $isunknown(outputs)) begin
        report_unknowns(state, outputs, unknown_cycles == 0);
        unknown_cycles++;
        if (unknown_cycles == SPREAD_CYCLES)
          fail($sformatf("unknowns reached %0d top storage bits and %0d outputs", unknown_storage_max,
                         unknown_outputs_max));
      end
    end
  end

  // ---------------------------------------------------------------------
  // power board: VDD_ACQ follows pwr_acq_req, power-good follows VDD_ACQ

  logic part_powered = 1'b0;
  int power_ups = 0;
  int power_downs = 0;

  task automatic power_off();
    partitions_off();
    part_powered = 1'b0;
    power_downs++;
  endtask

  initial begin
    forever begin
      @(posedge clk_core);
      if (pwr_acq_req === 1'b1 && !part_powered) begin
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
  logic [31:0] ex_mem [0:8*RECORDS-1];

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

  task automatic load_cases();
    for (int i = 0; i < EV_MAX; i++) ev_mem[i] = 'x;
    for (int i = 0; i < WR_MAX; i++) wr_mem[i] = 'x;
    for (int i = 0; i < 8 * RECORDS; i++) ex_mem[i] = 'x;
    $readmemh("tests/cases/power_events.hex", ev_mem);
    $readmemh("tests/cases/power_writes.hex", wr_mem);
    $readmemh(expect_file, ex_mem);
    if ($isunknown(ex_mem[8 * RECORDS - 1])) fail($sformatf("%s holds fewer than %0d records", expect_file, RECORDS));
    if (segment_events(0) == 0 || segment_events(1) == 0) fail("no events for segments 0 and 1");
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
    wait_core(10);
    if ($isunknown(top_state()) || $isunknown(top_outputs())) fail("unknown after reset");
    note($sformatf("reset: 0 of %0d top storage bits and 0 of %0d output bits unknown, partitions off: PASS",
                   TOP_STATE_BITS, OUTPUT_BITS));
  endtask

  task automatic power_up(input logic [31:0] ctrl, input string what);
    longint start;
    int unknown;
    start = core_cycle;
    unknown = $countbits(partition_outputs(), 'x, 'z);
    if (unknown != PART_OUTPUT_BITS)
      fail($sformatf("%s: %0d of %0d partition output bits unknown before power-up", what, unknown,
                     PART_OUTPUT_BITS));
    ahb_write(A_CTRL, ctrl);
    wait_req(1'b1, 64);
    wait_acq_on(1'b1, POWER_UP_MAX);
    note($sformatf("%s: partitions on after %0d core cycles, from %0d unknown partition output bits",
                   what, core_cycle - start, unknown));
    expect_reg(A_STATUS, ST_ACQ_ON | ST_PWR_REQ, ST_MASK & ~ST_LOCK, {what, ": STATUS"});
  endtask

  // results, window and lock after a turnover, against the model's record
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

  // every event of the segment folded or counted outside the window, none dropped
  task automatic check_counts(input int record, input int segment, input string what);
    logic [31:0] fold;
    logic [31:0] out;
    logic [31:0] turn;
    int events;
    events = segment_events(segment);
    read_counts(fold, out, turn);
    if (fold - base_fold !== ex(record, 7) || out - base_out !== events - ex(record, 7) || turn !== base_turn)
      fail($sformatf("%s: CNT_FOLD +%0d CNT_OUT +%0d CNT_TURN +%0d, expected +%0d +%0d +0", what,
                     fold - base_fold, out - base_out, turn - base_turn, ex(record, 7), events - ex(record, 7)));
    note($sformatf("%s: %0d events, %0d folded: PASS", what, events, fold - base_fold));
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

  // ---------------------------------------------------------------------
  // power cycle

  task automatic run_power();
    longint lost;
    int unknown;
    int loss_cycles;
    load_cases();
    reset_all();

    // set up and power up
    for (int i = 0; i < WR_MAX; i++) begin
      if ($isunknown(wr_mem[i])) break;
      if (wr_mem[i][63:56] != 8'hFF) continue;
      ahb_write(wr_mem[i][43:32], wr_mem[i][31:0]);
      if (wr_mem[i][43:32] == A_DWELL_LEN) dwell_len = int'(wr_mem[i][23:0]);
    end
    if (dwell_len == 0) fail("the setup writes no DWELL_LEN");
    ahb_write(A_IRQ_EN, IRQ_DWELL | IRQ_PWR | IRQ_BIST);
    power_up(MODE_ACQ | LOOP | WIN_AUTO, "first power-up");
    read_counts(base_fold, base_out, base_turn);

    // run dwell A, then dwell B with the events of segment 1
    ahb_write(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO);
    dwell_with_segment(0, 1'b0, "dwell A");
    check_counts(0, 0, "dwell A");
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
    wait (!part_powered);
    if (bad == "clamp_open") begin
      open_clamps();
      note($sformatf("%0d clamp gates forced open", CLAMP_GATES));
    end
    unknown = $countbits(partition_outputs(), 'x, 'z);
    note($sformatf("power-good loss: stat_acq_on and pwr_acq_req low %0d cycles after it, %0d of %0d partition output bits unknown",
                   loss_cycles, unknown, PART_OUTPUT_BITS));
    if (unknown != PART_OUTPUT_BITS) fail("partition outputs known while VDD_ACQ is off");
    wait_core(OFF_CYCLES);
    if (stat_irq !== 1'b1) fail("stat_irq low after the power-good loss");
    expect_reg(A_IRQ, IRQ_PWR, '1, "power-good loss: IRQ without DWELL_DONE");
    expect_reg(A_STATUS, ST_PWR_ERR | (lock_flag(1) ? ST_LOCK : 0), ST_MASK, "power-good loss: STATUS");
    expect_reg(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO, '1, "power-good loss: CTRL left as written");
    check_record(1, "dwell B lost in turnover");
    check_counts(1, 1, "dwell B");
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
    check_counts(3, 0, "dwell A again");
    wait_turnover("dwell A again");
    check_record(3, "dwell A again");
    if (power_ups != 2 || power_downs != 2) fail($sformatf("%0d power-ups and %0d power-downs", power_ups, power_downs));
    note("power cycle: PASS");
  endtask

  // ---------------------------------------------------------------------
  // memory BIST

  task automatic run_bist();
    logic [31:0] data;
    logic [31:0] result;
    longint start;
    string failing;
    reset_all();
    ahb_write(A_IRQ_EN, IRQ_BIST);
    power_up(MODE_ACQ, "power-up for BIST");
    if (stuck_sram >= 0) begin
      force_stuck_bit(stuck_sram);
      note($sformatf("holding bit %0d of the read data of %s at 0", STUCK_BIT, sram_name(stuck_sram)));
    end

    // start and poll
    ahb_write(A_BIST, B_START);
    start = core_cycle;
    note("BIST started");
    do begin
      wait_core(500);
      ahb_read(A_BIST, data);
      if (data & B_REFUSED) fail("BIST refused");
      if (core_cycle - start > BIST_LIMIT + 4000) fail("BIST did not finish");
    end while (!(data & B_DONE));
    if (data & B_BUSY) fail("BIST.DONE with BUSY");
    ahb_read(A_BIST_RESULT, result);
    note($sformatf("BIST done within %0d cycles, BIST_RESULT %08x", core_cycle - start, result));
    if (stat_irq !== 1'b1) fail("stat_irq low after BIST");

    // judge each SRAM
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
    if (result[19:16] !== 4'h0) fail($sformatf("partitions %04b not run", result[19:16]));
    if (result !== 32'h0) fail($sformatf("BIST_RESULT %08x", result));
    note($sformatf("bist: all %0d SRAMs pass: PASS", SRAM_COUNT));
  endtask

  // ---------------------------------------------------------------------
  // run selection

  initial begin
    $timeformat(-9, 1, " ns", 1);
    if (!$value$plusargs("run=%s", run)) run = "power";
    if (!$value$plusargs("bad=%s", bad)) bad = "none";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = "build/four_state/expect.hex";
    stuck_sram = -1;
    if ($value$plusargs("stuck_sram=%s", stuck_name))
      stuck_sram = (stuck_name == "fifo") ? SRAM_COUNT - 1 : stuck_name.atoi();
    if (stuck_sram >= SRAM_COUNT) fail($sformatf("no SRAM %0d", stuck_sram));
    note($sformatf("run %s, bad %s, %0d top storage bits checked, %0d partition storage cells, %0d SRAMs",
                   run, bad, TOP_STATE_BITS, PART_STORAGE, SRAM_COUNT));
    list_storage_exceptions();
    power_off();
    if (run == "power") run_power();
    else if (run == "bist") run_bist();
    else fail($sformatf("unknown run %s", run));
    $display("four_state: FIGURE core_cycles %0d", core_cycle);
    $display("four_state: FIGURE unknown_checks %0d of %0d bits", state_checks, TOP_STATE_BITS + OUTPUT_BITS);
    $display("four_state: %s PASS", run);
    $finish;
  end

endmodule
