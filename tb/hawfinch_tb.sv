// Hawfinch-PAT top-level testbench

module hawfinch_tb;

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_IRQ = 12'h00C;
  localparam logic [11:0] A_IRQ_EN = 12'h010;
  localparam logic [11:0] A_DWELL_LEN = 12'h014;
  localparam logic [11:0] A_TRK_FRAME = 12'h018;
  localparam logic [11:0] A_WIN = 12'h01C;
  localparam logic [11:0] A_THRESHOLD = 12'h020;
  localparam logic [11:0] A_CFG_COMMIT = 12'h024;
  localparam logic [11:0] A_GAIN = 12'h028;
  localparam logic [11:0] A_TRK_BKG = 12'h02C;
  localparam logic [11:0] A_STEER = 12'h030;
  localparam logic [11:0] A_RESULT = 12'h034;
  localparam logic [11:0] A_RESULT_PEAK = 12'h038;
  localparam logic [11:0] A_RESULT_TOTAL = 12'h03C;
  localparam logic [11:0] A_CENTROID = 12'h040;
  localparam logic [11:0] A_RO_DROP = 12'h044;
  localparam logic [11:0] A_CNT_OUT = 12'h048;
  localparam logic [11:0] A_CNT_TURN = 12'h04C;
  localparam logic [11:0] A_CNT_FOLD = 12'h050;
  localparam logic [11:0] A_CNT_CLEAR = 12'h054;
  localparam logic [11:0] A_BIST = 12'h058;
  localparam logic [11:0] A_BIST_RESULT = 12'h05C;
  localparam logic [11:0] A_HYP = 12'h080;

  // CTRL fields
  localparam logic [31:0] MODE_ACQ = 32'h01;
  localparam logic [31:0] MODE_TRACK = 32'h02;
  localparam logic [31:0] RUN = 32'h04;
  localparam logic [31:0] LOOP = 32'h08;
  localparam logic [31:0] WIN_AUTO = 32'h10;

  // STATUS fields
  localparam logic [31:0] ST_ACQ_ON = 32'h001;
  localparam logic [31:0] ST_DWELL = 32'h002;
  localparam logic [31:0] ST_LOCK = 32'h004;
  localparam logic [31:0] ST_TRACKING = 32'h008;
  localparam logic [31:0] ST_PWR_ERR = 32'h010;
  localparam logic [31:0] ST_BIST_BUSY = 32'h020;
  localparam logic [31:0] ST_CFG_PENDING = 32'h040;
  localparam logic [31:0] ST_TURNOVER = 32'h080;
  localparam logic [31:0] ST_PWR_REQ = 32'h100;

  // IRQ fields
  localparam logic [31:0] IRQ_DWELL = 32'h01;
  localparam logic [31:0] IRQ_FRAME = 32'h02;
  localparam logic [31:0] IRQ_PWR = 32'h04;
  localparam logic [31:0] IRQ_BIST = 32'h08;
  localparam logic [31:0] IRQ_DROP = 32'h10;

  // BIST fields
  localparam logic [31:0] B_START = 32'h1;
  localparam logic [31:0] B_BUSY = 32'h2;
  localparam logic [31:0] B_DONE = 32'h4;
  localparam logic [31:0] B_REFUSED = 32'h8;

  // expected record flags, in word 6 of the eight a segment
  localparam int F_LOCK = 0;
  localparam int F_STEER = 1;
  localparam int F_RESULT = 2;
  localparam int F_COUNT = 4;
  localparam int F_ABORT = 5;
  localparam int F_AT_LEAST = 6;
  localparam int F_CUT = 7;

  // when a segment's writes go in
  localparam logic [7:0] AT_START = 8'h00;
  localparam logic [7:0] AT_MIDDLE = 8'h01;

  // limits from the specification
  localparam int TURNOVER_MAX = 1199;
  localparam int WAIT_MAX = 16;
  localparam int LATENCY_MAX = 128;
  localparam int SETTLE = 64;
  localparam int CLEAR_PASS = 256;
  localparam int PWR_TIMEOUT = 4096;
  localparam int BIST_LIMIT = 16384;
  localparam int MARCH_OPS = 10 * 256;
  localparam logic [31:0] FIFO_FAIL = 32'h10000;

  // Inputs change this long after a clock edge. Driven at the edge itself
  // they would reach the design's flops in that same edge in Verilator.
  localparam real DRIVE_NS = 1.0;
  localparam real HCLK_NS = 20.0;

  // bench sizes and margins
  localparam int EV_MAX = 8192;
  localparam int WR_MAX = 256;
  localparam int SEG_MAX = 64;
  localparam int PART_TWO = 64;
  localparam int START_WAIT_RO = 16;
  localparam int TAIL_MIN = 100;
  localparam int DRAIN = 60;

  // ports
  logic clk_core;
  logic core_rst_n;
  logic clk_ro;
  logic ro_rst_n;
  logic ev_valid;
  logic [31:0] ev_data;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire steer_valid;
  wire [15:0] steer_x;
  wire [15:0] steer_y;
  wire stat_dwell;
  wire stat_frame;
  wire stat_lock;
  wire stat_acq_on;
  wire stat_irq;
  wire pwr_acq_req;
  logic pwr_acq_good;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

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

  string test_name;
  logic trace_bus;
  real period_core;
  int num_hyp;
  int num_all;

  // reporting

  // Keep later reports from printing a pass. $finish takes effect only at the
  // end of the time step, and other processes may still report in it.
  logic failed = 1'b0;

  task automatic fail(input string msg);
    if (!failed) $display("BENCH FAIL %t %s: %s", $realtime, test_name, msg);
    failed = 1'b1;
    $finish;
  endtask

  task automatic note(input string msg);
    $display("[%t] %s: %s", $realtime, test_name, msg);
  endtask

  // Use a private generator, because gate simulation reseeds $urandom.
  logic [31:0] rnd_state;

  function automatic logic [31:0] rnd();
    logic [31:0] x;
    x = rnd_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rnd_state = x;
    return x;
  endfunction

  // clocks with unrelated phases
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_core)) period_core = 7.142;
    #0.7;
    forever #(period_core / 2.0) clk_core = ~clk_core;
  end

  // clk_ro can be held low, as a sensor that stops its readout clock
  logic ro_clock_stop = 1'b0;

  initial begin
    clk_ro = 1'b0;
    #2.3;
    forever #5.0 clk_ro = ro_clock_stop ? 1'b0 : ~clk_ro;
  end

  initial begin
    hclk = 1'b0;
    #4.1;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // watchdog
  initial begin
    #4_000_000;
    fail("watchdog: run did not finish in 4 ms");
  end

  // ---------------------------------------------------------------------
  // case files

  logic [63:0] ev_mem [0:EV_MAX-1];
  logic [63:0] wr_mem [0:WR_MAX-1];
  logic [31:0] ex_mem [0:8*SEG_MAX-1];
  logic [31:0] par_mem [0:3];
  int seg_first [0:2*SEG_MAX-1];
  int seg_end [0:2*SEG_MAX-1];
  int seg_events [0:2*SEG_MAX-1];
  int seg_count;

  task automatic load_cases(input string name, input bit with_events);
    for (int i = 0; i < EV_MAX; i++) ev_mem[i] = '1;
    for (int i = 0; i < WR_MAX; i++) wr_mem[i] = '1;
    for (int i = 0; i < 8 * SEG_MAX; i++) ex_mem[i] = '0;
    seg_count = 0;
    for (int s = 0; s < 2 * SEG_MAX; s++) begin
      seg_first[s] = 0;
      seg_end[s] = 0;
      seg_events[s] = 0;
    end
    $readmemh({"tests/cases/", name, "_writes.hex"}, wr_mem);
    if (!with_events) return;
    $readmemh({"tests/cases/", name, "_events.hex"}, ev_mem);
    $readmemh({"tests/cases/", name, "_expect.hex"}, ex_mem);

    // index the segments, a second part under PART_TWO + segment
    for (int i = 0; i < EV_MAX; i++) begin
      int seg;
      if (ev_mem[i][63:56] == 8'hFF) break;
      seg = int'(ev_mem[i][63:56]);
      if (seg >= 2 * SEG_MAX) fail($sformatf("segment %0d in %s_events.hex", seg, name));
      if (seg_end[seg] == 0) seg_first[seg] = i;
      seg_end[seg] = i + 1;
      seg_events[seg] += int'(ev_mem[i][55:48]) + 1;
      if (seg < PART_TWO) seg_count = seg + 1;
    end
  endtask

  function automatic logic [31:0] ex(input int seg, input int word);
    return ex_mem[8 * seg + word];
  endfunction

  function automatic logic ex_flag(input int seg, input int bit_index);
    logic [31:0] flags;
    flags = ex_mem[8 * seg + 6];
    return flags[bit_index];
  endfunction

  // ---------------------------------------------------------------------
  // core-side monitor

  longint core_cycle;
  logic checks_on;
  int core_reset_cycles;
  logic prev_dwell;
  logic prev_frame;
  logic prev_steer_valid;
  logic prev_acq_on;
  logic prev_req;
  logic prev_good;
  logic prev_lock;
  int lock_changes;
  logic [31:0] prev_steer;
  longint dwell_rise_cycle;
  longint dwell_fall_cycle;
  int dwell_rises;
  int dwell_rises_used;
  int frames_used;
  int last_dwell_len;
  int last_gap;
  int dwell_count;
  int exp_dwell_len;
  logic dwell_short_ok;
  int turn_pulses;
  longint frame_cycle;
  int frame_interval;
  int frame_count;
  int frame_pulses;
  int frame_latency;
  logic latency_armed;
  longint acq_on_rise_cycle;
  longint acq_on_fall_cycle;
  longint req_rise_cycle;
  longint req_fall_cycle;
  longint good_rise_cycle;
  longint steer_cycle;
  real core_edge_ns;

  // a core reset shorter than a clk_core cycle, which the edge samples below miss
  logic core_reset_pulse = 1'b0;
  always @(negedge core_rst_n) core_reset_pulse = 1'b1;

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    core_edge_ns = $realtime;

    // outputs known once reset has acted
    if (checks_on && $isunknown({steer_valid, steer_x, steer_y, stat_dwell, stat_frame, stat_lock,
                                 stat_acq_on, stat_irq, pwr_acq_req, scan_out}))
      fail("unknown value on a clk_core output");

    // status outputs are 0 in reset
    if (!core_rst_n || core_reset_pulse) core_reset_cycles = core_reset_cycles + 1;
    else core_reset_cycles = 0;
    core_reset_pulse = 1'b0;
    if (core_reset_cycles >= 2 &&
        {steer_valid, steer_x, steer_y, stat_dwell, stat_frame, stat_lock, stat_acq_on, stat_irq,
         pwr_acq_req} !== '0)
      fail("steering, status or pwr_acq_req not 0 in core reset");

    if (checks_on && core_rst_n) begin
      // port invariants
      if (stat_dwell && !stat_acq_on) fail("stat_dwell high without stat_acq_on");
      if (stat_acq_on && !pwr_acq_req && pwr_acq_good) fail("stat_acq_on high without pwr_acq_req");
      if (stat_frame && stat_acq_on) fail("stat_frame while the partitions are on");
      if (stat_frame && prev_frame) fail("stat_frame high for two cycles");
      if (steer_valid && prev_steer_valid) fail("steer_valid high for two cycles");
      if ({steer_y, steer_x} !== prev_steer && !steer_valid && core_reset_cycles == 0)
        fail($sformatf("steering word changed to %08x without steer_valid", {steer_y, steer_x}));

      // dwell open and close
      if (stat_dwell && !prev_dwell) begin
        last_gap = (dwell_count > 0) ? int'(core_cycle - dwell_fall_cycle) : 0;
        dwell_rise_cycle = core_cycle;
        dwell_rises = dwell_rises + 1;
      end
      if (!stat_dwell && prev_dwell) begin
        last_dwell_len = int'(core_cycle - dwell_rise_cycle);
        dwell_fall_cycle = core_cycle;
        dwell_count = dwell_count + 1;
        turn_pulses = 0;
        if (last_dwell_len != exp_dwell_len && !dwell_short_ok)
          fail($sformatf("dwell lasted %0d cycles, DWELL_LEN is %0d", last_dwell_len, exp_dwell_len));
      end

      // frame close and tracking latency
      if (stat_frame) begin
        if (frame_count > 0) frame_interval = int'(core_cycle - frame_cycle);
        frame_cycle = core_cycle;
        frame_count = frame_count + 1;
        frame_pulses = 0;
        frame_latency = -1;
        latency_armed = 1'b1;
      end
      if (steer_valid) begin
        steer_cycle = core_cycle;
        turn_pulses = turn_pulses + 1;
        frame_pulses = frame_pulses + 1;
        if (latency_armed) frame_latency = int'(core_cycle - frame_cycle);
        latency_armed = 1'b0;
      end

      // power sequence edges
      if (stat_acq_on && !prev_acq_on) acq_on_rise_cycle = core_cycle;
      if (!stat_acq_on && prev_acq_on) acq_on_fall_cycle = core_cycle;
      if (pwr_acq_req && !prev_req) req_rise_cycle = core_cycle;
      if (!pwr_acq_req && prev_req) req_fall_cycle = core_cycle;
      if (pwr_acq_good && !prev_good) good_rise_cycle = core_cycle;

      // stat_lock follows a result, so it changes at most once between closes
      if (stat_lock !== prev_lock) begin
        lock_changes = lock_changes + 1;
        if (lock_changes > 1) fail("stat_lock changed twice after one dwell or frame close");
      end
      if ((!stat_dwell && prev_dwell) || stat_frame) lock_changes = 0;
    end
    if (!core_rst_n) lock_changes = 0;

    prev_dwell = stat_dwell;
    prev_frame = stat_frame;
    prev_steer_valid = steer_valid;
    prev_acq_on = stat_acq_on;
    prev_req = pwr_acq_req;
    prev_good = pwr_acq_good;
    prev_steer = {steer_y, steer_x};
    prev_lock = stat_lock;
  end

  // ---------------------------------------------------------------------
  // readout-side monitor, counting events from the third edge after ro_rst_n rises

  longint offered;
  int ro_edges;

  always @(posedge clk_ro) begin
    if (!ro_rst_n) ro_edges = 0;
    else if (ro_edges < 3) ro_edges = ro_edges + 1;
    if (ev_valid && ro_rst_n && ro_edges >= 3) offered = offered + 1;
  end

  // ---------------------------------------------------------------------
  // AHB-side monitor

  int ahb_reset_cycles;

  always @(posedge hclk) begin
    if (checks_on && $isunknown({hreadyout, hresp, hrdata}))
      fail("unknown value on an AHB output");
    if (!hresetn) ahb_reset_cycles = ahb_reset_cycles + 1;
    else ahb_reset_cycles = 0;
    if (ahb_reset_cycles >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail("hreadyout low or hresp high in AHB reset");
  end

  // ---------------------------------------------------------------------
  // power board, answering pwr_acq_req and dropping power-good after it falls

  localparam real BOARD_ON_NS = 1503.3;

  logic board_answer;
  real board_on_ns;

  initial begin
    pwr_acq_good = 1'b0;
    board_answer = 1'b1;
    board_on_ns = BOARD_ON_NS;
    forever begin
      @(posedge clk_core);
      if (pwr_acq_req === 1'b1 && pwr_acq_good === 1'b0 && board_answer) begin
        #(board_on_ns);
        if (pwr_acq_req === 1'b1 && board_answer) pwr_acq_good = 1'b1;
      end
      if (pwr_acq_req === 1'b0 && pwr_acq_good === 1'b1) begin
        #(502.9);
        if (pwr_acq_req === 1'b0) pwr_acq_good = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // AHB-Lite master, NONSEQ single transfers back to back when queued together

  typedef struct packed {
    logic sel;
    logic write;
    logic [2:0] size;
    logic [11:0] addr;
    logic [31:0] data;
  } xfer_t;

  xfer_t bus_list [$];
  logic [31:0] bus_rdata [$];
  logic bus_error [$];
  int bus_waits [$];
  logic own_dphase;
  logic other_dphase;
  logic other_ready;
  int max_waits;

  assign hready = own_dphase ? hreadyout : (other_dphase ? other_ready : 1'b1);

  task automatic drive_address(input xfer_t x);
    hsel <= #(DRIVE_NS) x.sel;
    htrans <= #(DRIVE_NS) 2'b10;
    haddr <= #(DRIVE_NS) x.addr;
    hwrite <= #(DRIVE_NS) x.write;
    hsize <= #(DRIVE_NS) x.size;
  endtask

  task automatic drive_bus_idle();
    hsel <= #(DRIVE_NS) 1'b0;
    htrans <= #(DRIVE_NS) 2'b00;
    haddr <= #(DRIVE_NS) 12'(rnd());
    hwrite <= #(DRIVE_NS) 1'b0;
    hsize <= #(DRIVE_NS) 3'd2;
  endtask

  // run bus_list, from a rising hclk edge when aligned is set
  task automatic bus_engine(input bit aligned);
    int count;
    int next;
    int data;
    logic error_first;
    count = bus_list.size();
    bus_rdata = {};
    bus_error = {};
    bus_waits = {};
    for (int i = 0; i < count; i++) begin
      bus_rdata.push_back('0);
      bus_error.push_back(1'b0);
      bus_waits.push_back(0);
    end
    if (!aligned) @(posedge hclk);
    drive_address(bus_list[0]);
    next = 1;
    data = -1;
    error_first = 1'b0;
    while (1) begin
      @(posedge hclk);
      if (!hresetn) fail("AHB reset during a transfer");

      // take wait states, then OKAY or the two-cycle ERROR
      if (data >= 0 && bus_list[data].sel) begin
        if (!hreadyout) begin
          if (hresp) begin
            if (error_first) fail("ERROR response held low for more than one cycle");
            error_first = 1'b1;
          end else begin
            if (error_first) fail("ERROR response without its second cycle");
            bus_waits[data]++;
            if (bus_waits[data] > max_waits) max_waits = bus_waits[data];
            if (bus_waits[data] > WAIT_MAX)
              fail($sformatf("%0d wait states at %03x", bus_waits[data], bus_list[data].addr));
          end
          continue;
        end
        if (hresp !== error_first)
          fail(error_first ? "ERROR response ends with OKAY" : "ERROR response without its first cycle");
        bus_error[data] = error_first;
        bus_rdata[data] = hrdata;
        error_first = 1'b0;
      end

      // the pending address phase was taken at this edge
      data = next - 1;
      if (data >= count) begin
        own_dphase <= #(DRIVE_NS) 1'b0;
        break;
      end
      hwdata <= #(DRIVE_NS) bus_list[data].write ? bus_list[data].data : rnd();
      own_dphase <= #(DRIVE_NS) bus_list[data].sel;
      if (next < count) drive_address(bus_list[next]);
      else drive_bus_idle();
      next++;
    end
  endtask

  // Run every register operation, with its checks, in one server process.
  // Tasks are inlined at each call, and inlined bus code made the C++ too
  // large to compile, so a call only sets the request below and waits.
  localparam int OP_RAW = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_EXPECT = 3;
  localparam int OP_ERROR = 4;
  localparam int OP_LIST = 5;

  int op_kind;
  logic op_sel;
  logic op_write;
  logic [2:0] op_size;
  logic [11:0] op_addr;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  string op_what;
  logic op_aligned;
  logic op_pending;
  logic [31:0] op_rdata;
  logic op_error;
  int op_waits;

  // register shadows that the bench needs
  logic [31:0] ctrl_value;
  int exp_trk_frame;
  logic status_pwr_err;

  initial begin
    xfer_t x;
    op_pending = 1'b0;
    forever begin
      wait (op_pending === 1'b1);
      if (op_kind != OP_LIST) begin
        x.sel = op_sel;
        x.write = op_write;
        x.size = op_size;
        x.addr = op_addr;
        x.data = op_write ? op_data : rnd();
        bus_list = {x};
      end
      bus_engine(op_aligned);
      op_rdata = bus_rdata[0];
      op_error = bus_error[0];
      op_waits = bus_waits[0];
      if (trace_bus)
        foreach (bus_list[i])
          note($sformatf("bus %s %03x size %0d: %08x %s after %0d wait states",
                         bus_list[i].write ? "write" : "read", bus_list[i].addr, bus_list[i].size,
                         bus_list[i].write ? bus_list[i].data : bus_rdata[i],
                         bus_error[i] ? "ERROR" : "OKAY", bus_waits[i]));

      // check by kind
      if ((op_kind == OP_WRITE || op_kind == OP_READ || op_kind == OP_EXPECT) && op_error)
        fail($sformatf("%s: ERROR response at %03x", op_what, op_addr));
      if (op_kind == OP_WRITE) begin
        if (op_addr == A_CTRL) begin
          ctrl_value = op_data;
          status_pwr_err = 1'b0;
        end
        if (op_addr == A_DWELL_LEN) exp_dwell_len = (op_data[23:0] < 64) ? 64 : int'(op_data[23:0]);
        if (op_addr == A_TRK_FRAME) exp_trk_frame = (op_data[23:0] < 256) ? 256 : int'(op_data[23:0]);
      end
      if (op_kind == OP_EXPECT && (op_rdata & op_mask) !== (op_data & op_mask))
        fail($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x",
                       op_what, op_addr, op_rdata, op_data, op_mask));
      if ((op_kind == OP_READ || op_kind == OP_EXPECT) && op_addr == A_ID && op_waits != 0)
        fail($sformatf("ID read took %0d wait states", op_waits));
      if (op_kind == OP_ERROR && !op_error)
        fail($sformatf("%s: no ERROR response at %03x", op_what, op_addr));
      if (op_kind == OP_ERROR && op_waits != 0)
        fail($sformatf("%s: ERROR at %03x after %0d wait states", op_what, op_addr, op_waits));
      op_pending = 1'b0;
    end
  end

  task automatic reg_op(input int kind, input logic sel, input logic write, input logic [2:0] size,
                        input logic [11:0] addr, input logic [31:0] data, input logic [31:0] mask,
                        input string what);
    op_kind = kind;
    op_sel = sel;
    op_write = write;
    op_size = size;
    op_addr = addr;
    op_data = data;
    op_mask = mask;
    op_what = what;
    op_aligned = 1'b0;
    op_pending = 1'b1;
    wait (op_pending === 1'b0);
  endtask

  // hand bus_list to the server
  task automatic bus_run(input bit aligned);
    op_kind = OP_LIST;
    op_aligned = aligned;
    op_pending = 1'b1;
    wait (op_pending === 1'b0);
  endtask

  task automatic ahb_raw(input logic sel, input logic write, input logic [2:0] size,
                         input logic [11:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata, output logic error, output int waits);
    reg_op(OP_RAW, sel, write, size, addr, wdata, '0, "");
    rdata = op_rdata;
    error = op_error;
    waits = op_waits;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    reg_op(OP_WRITE, 1'b1, 1'b1, 3'd2, addr, data, '0, "write");
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    reg_op(OP_READ, 1'b1, 1'b0, 3'd2, addr, '0, '0, "read");
    data = op_rdata;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    reg_op(OP_EXPECT, 1'b1, 1'b0, 3'd2, addr, value, '1, what);
  endtask

  task automatic expect_masked(input logic [11:0] addr, input logic [31:0] value,
                               input logic [31:0] mask, input string what);
    reg_op(OP_EXPECT, 1'b1, 1'b0, 3'd2, addr, value, mask, what);
  endtask

  task automatic expect_error(input logic write, input logic [2:0] size, input logic [11:0] addr,
                              input string what);
    reg_op(OP_ERROR, 1'b1, write, size, addr, 32'hFFFF_FFFF, '0, what);
  endtask

  // ---------------------------------------------------------------------
  // event sender

  logic sender_busy;
  logic hold_events;
  logic traffic_stop;
  logic [21:0] traffic_tag;

  task automatic drive_idle();
    @(posedge clk_ro);
    ev_valid <= #(DRIVE_NS) 1'b0;
    ev_data <= #(DRIVE_NS) rnd();
  endtask

  task automatic drive_event(input logic [31:0] word);
    @(posedge clk_ro);
    while (hold_events) begin
      ev_valid <= #(DRIVE_NS) 1'b0;
      ev_data <= #(DRIVE_NS) rnd();
      @(posedge clk_ro);
    end
    ev_valid <= #(DRIVE_NS) 1'b1;
    ev_data <= #(DRIVE_NS) word;
  endtask

  function automatic logic [31:0] event_word(input int row, input int col, input logic [21:0] tag);
    return {row[4:0], col[4:0], tag};
  endfunction

  task automatic send_segment(input int seg);
    for (int i = seg_first[seg]; i < seg_end[seg]; i++) begin
      int copies;
      int gap;
      copies = int'(ev_mem[i][55:48]) + 1;
      gap = int'(ev_mem[i][47:32]);
      for (int c = 0; c < copies; c++) begin
        repeat (gap) drive_idle();
        drive_event(ev_mem[i][31:0]);
      end
    end
    drive_idle();
  endtask

  task automatic start_segment(input int seg);
    if (sender_busy) fail("event sender already busy");
    sender_busy = 1'b1;
    fork
      begin
        repeat (START_WAIT_RO) @(posedge clk_ro);
        send_segment(seg);
        sender_busy = 1'b0;
      end
    join_none
  endtask

  // Generated traffic until stopped. Kind 0 is the workload's beacon, pulsed in
  // slot 5 of a 1000-tick period over a background, and kind 1 a uniform mix
  // with in_pct percent in the window, both one event each clk_ro cycle. Kind 2
  // is one event every fourth cycle on the pixel at column win_x, row win_y.
  task automatic traffic(input int kind, input int in_pct, input int win_x, input int win_y);
    int phase;
    phase = 0;
    while (!traffic_stop) begin
      logic [31:0] r;
      int row;
      int col;
      int step;
      r = rnd();
      if (kind == 0 && phase >= 312 && phase < 375) begin
        row = win_y + 3 + int'(r[1:0] == 2'd0) - int'(r[3:2] == 2'd0) + int'(r[5:4] == 2'd3);
        col = win_x + 4 + int'(r[7:6] == 2'd0) - int'(r[9:8] == 2'd0) - int'(r[11:10] == 2'd3);
        step = 1 + int'(r[12]);
      end else if (kind == 0) begin
        row = win_y - 1 + int'(r[7:0] % 10);
        col = win_x - 1 + int'(r[15:8] % 10);
        step = 12 + int'(r[19:16]);
      end else if (kind == 2) begin
        row = win_y;
        col = win_x;
        step = 40;
        repeat (3) drive_idle();
      end else if (int'(r[7:0] % 100) < in_pct) begin
        row = win_y + int'(r[10:8]);
        col = win_x + int'(r[13:11]);
        step = 5 + int'(r[19:16] % 11);
      end else begin
        row = (win_y + 8 + int'(r[12:8] % 24)) % 32;
        col = int'(r[20:16]);
        step = 5 + int'(r[27:24] % 11);
      end
      traffic_tag = traffic_tag + 22'(step);
      phase = (phase + step) % 1000;
      drive_event(event_word(row, col, traffic_tag));
    end
    drive_idle();
  endtask

  task automatic start_traffic(input int kind, input int in_pct, input int win_x, input int win_y);
    if (sender_busy) fail("event sender already busy");
    sender_busy = 1'b1;
    traffic_stop = 1'b0;
    fork
      begin
        traffic(kind, in_pct, win_x, win_y);
        sender_busy = 1'b0;
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    wait (!sender_busy);
  endtask

  task automatic wait_sender();
    wait (!sender_busy);
  endtask

  // ---------------------------------------------------------------------
  // waits

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_dwell(input logic level, input int limit, input string what);
    int n;
    n = 0;
    while (stat_dwell !== level) begin
      @(posedge clk_core);
      n++;
      if (n > limit) fail($sformatf("stat_dwell not %0d within %0d cycles (%s)", level, limit, what));
    end
  endtask

  task automatic wait_acq_on(input logic level, input int limit, input string what);
    int n;
    n = 0;
    while (stat_acq_on !== level) begin
      @(posedge clk_core);
      n++;
      if (n > limit) fail($sformatf("stat_acq_on not %0d within %0d cycles (%s)", level, limit, what));
    end
  endtask

  task automatic wait_req(input logic level, input int limit, input string what);
    int n;
    n = 0;
    while (pwr_acq_req !== level) begin
      @(posedge clk_core);
      n++;
      if (n > limit) fail($sformatf("pwr_acq_req not %0d within %0d cycles (%s)", level, limit, what));
    end
  endtask

  // openings and frame closes are counted by the monitor and taken in order
  task automatic wait_frame(input int limit, input string what);
    int n;
    n = 0;
    @(negedge clk_core);
    while (frame_count == frames_used) begin
      @(negedge clk_core);
      n++;
      if (n > limit) fail($sformatf("no stat_frame within %0d cycles (%s)", limit, what));
    end
    if (frame_count > frames_used + 1) fail($sformatf("a frame closed unseen (%s)", what));
    frames_used = frame_count;
  endtask

  task automatic wait_dwell_open(input int limit, input bit check_gap, input string what);
    int n;
    n = 0;
    @(negedge clk_core);
    while (dwell_rises == dwell_rises_used) begin
      @(negedge clk_core);
      n++;
      if (n > limit) fail($sformatf("no dwell opened within %0d cycles (%s)", limit, what));
    end
    if (dwell_rises > dwell_rises_used + 1) fail($sformatf("a dwell opened unseen (%s)", what));
    dwell_rises_used = dwell_rises;
    if (check_gap && last_gap > TURNOVER_MAX)
      fail($sformatf("turnover took %0d cycles (%s)", last_gap, what));
  endtask

  // ---------------------------------------------------------------------
  // checks against the expected records

  logic [31:0] exp_fold;
  logic [31:0] exp_out;
  logic [31:0] exp_turn;

  task automatic read_counts(output logic [31:0] fold, output logic [31:0] out, output logic [31:0] turn);
    ahb_read(A_CNT_FOLD, fold);
    ahb_read(A_CNT_OUT, out);
    ahb_read(A_CNT_TURN, turn);
  endtask

  task automatic rebase_counts();
    read_counts(exp_fold, exp_out, exp_turn);
  endtask

  // after a segment's events have left the FIFO
  task automatic check_counts(input int seg);
    logic [31:0] fold;
    logic [31:0] out;
    logic [31:0] turn;
    int folded;
    int events;
    folded = int'(ex(seg, 7));
    events = seg_events[seg] + seg_events[PART_TWO + seg];
    wait_core(ex_flag(seg, F_AT_LEAST) ? 1000 : DRAIN);
    read_counts(fold, out, turn);
    if (ex_flag(seg, F_AT_LEAST)) begin
      if (int'(fold - exp_fold) < folded)
        fail($sformatf("segment %0d folded %0d events, needs at least %0d", seg, fold - exp_fold, folded));
      if (int'(fold - exp_fold) > exp_dwell_len / 2 + 1)
        fail($sformatf("segment %0d folded %0d events in a %0d-cycle dwell", seg, fold - exp_fold, exp_dwell_len));
      note($sformatf("segment %0d folded %0d events", seg, fold - exp_fold));
      exp_fold = fold;
    end else begin
      exp_fold = exp_fold + 32'(folded);
      exp_out = exp_out + 32'(events - folded);
    end
    if (fold !== exp_fold || out !== exp_out || turn !== exp_turn)
      fail($sformatf("segment %0d counts FOLD %0d OUT %0d TURN %0d, expected %0d %0d %0d",
                     seg, fold, out, turn, exp_fold, exp_out, exp_turn));
  endtask

  // steering and status ports once the segment's turnover or frame is over
  task automatic check_ports(input int seg, input int pulses);
    if (stat_lock !== ex_flag(seg, F_LOCK))
      fail($sformatf("segment %0d: stat_lock %0d, expected %0d", seg, stat_lock, ex_flag(seg, F_LOCK)));
    if ({steer_y, steer_x} !== ex(seg, 4))
      fail($sformatf("segment %0d: steering word %08x, expected %08x", seg, {steer_y, steer_x}, ex(seg, 4)));
    if (pulses != int'(ex_flag(seg, F_STEER)))
      fail($sformatf("segment %0d: %0d steer_valid pulses, expected %0d", seg, pulses, ex_flag(seg, F_STEER)));
  endtask

  task automatic check_regs(input int seg, input bit with_win = 1'b1);
    string what;
    what = $sformatf("segment %0d", seg);
    if (ex_flag(seg, F_RESULT) || ex_flag(seg, F_ABORT)) begin
      expect_reg(A_RESULT, ex(seg, 0), what);
      expect_reg(A_RESULT_PEAK, ex(seg, 1), what);
      expect_reg(A_RESULT_TOTAL, ex(seg, 2), what);
    end
    expect_reg(A_CENTROID, ex(seg, 3), what);
    expect_reg(A_STEER, ex(seg, 4), what);
    if (with_win) expect_reg(A_WIN, ex(seg, 5), what);
  endtask

  task automatic check_status(input logic [31:0] value, input string what);
    logic [31:0] mask;
    mask = 32'h1FF;
    expect_masked(A_STATUS, value | (status_pwr_err ? ST_PWR_ERR : 0), mask, what);
  endtask

  // the done bit of IRQ is set, clears by W1C, and stat_irq follows
  task automatic check_irq_done(input logic [31:0] done_bit, input string what);
    logic [31:0] irq;
    logic [31:0] enable;
    ahb_read(A_IRQ, irq);
    if ((irq & done_bit) == 0) fail($sformatf("%s: IRQ %02x lacks %02x", what, irq, done_bit));

    // A turnover must not set FRAME_DONE. The bench clears IRQ after every
    // frame it checks, so the bit here would come from the turnover.
    if (done_bit == IRQ_DWELL && (irq & IRQ_FRAME) != 0)
      fail($sformatf("%s: IRQ %02x has FRAME_DONE after a dwell turnover", what, irq));
    ahb_read(A_IRQ_EN, enable);
    if (stat_irq !== ((irq & enable) != 0)) fail($sformatf("%s: stat_irq %0d with IRQ %02x", what, stat_irq, irq));
    ahb_write(A_IRQ, 32'h0);
    expect_reg(A_IRQ, irq, {what, ", IRQ after writing 0"});
    ahb_write(A_IRQ, irq);
    expect_reg(A_IRQ, 32'h0, {what, ", IRQ after W1C"});
    wait_core(4);
    if (stat_irq !== 1'b0) fail($sformatf("%s: stat_irq high with IRQ clear", what));
  endtask

  // ---------------------------------------------------------------------
  // configuration and power

  task automatic apply_writes(input int seg, input logic [7:0] phase = AT_START);
    for (int i = 0; i < WR_MAX; i++) begin
      if (wr_mem[i][55:48] == 8'hFF) break;
      if (int'(wr_mem[i][63:56]) == seg && wr_mem[i][55:48] == phase)
        ahb_write(wr_mem[i][43:32], wr_mem[i][31:0]);
    end
  endtask

  function automatic bit has_write(input int seg, input logic [7:0] phase, input logic [11:0] addr,
                                   input bit any_addr);
    for (int i = 0; i < WR_MAX; i++) begin
      if (wr_mem[i][55:48] == 8'hFF) break;
      if (int'(wr_mem[i][63:56]) == seg && wr_mem[i][55:48] == phase && (any_addr || wr_mem[i][43:32] == addr))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // a segment that commits a new set leaves CFG_PENDING set until its turnover
  function automatic logic [31:0] pending_after(input int seg);
    return has_write(seg, AT_START, A_CFG_COMMIT, 1'b0) ? ST_CFG_PENDING : 32'h0;
  endfunction

  // Apply the writes that a segment makes after its first events. With F_CUT
  // they lower DWELL_LEN or TRK_FRAME below the cycles already run, and the
  // dwell or frame must close while the write is on its way through the
  // bridge. Otherwise it must still be open afterwards, to close at its new
  // length, which the monitor checks.
  logic frame_cut;

  task automatic mid_writes(input int seg, input bit in_frame, output bit closed);
    longint start;
    longint stop;
    longint ran;
    bit cut;
    string what;
    closed = 1'b0;
    if (!has_write(seg, AT_MIDDLE, '0, 1'b1)) return;
    what = $sformatf("segment %0d, %s", seg, in_frame ? "mid-frame" : "mid-dwell");
    cut = ex_flag(seg, F_CUT);
    @(negedge clk_core);
    ran = in_frame ? core_cycle - frame_cycle : core_cycle - dwell_rise_cycle;
    if (!in_frame) dwell_short_ok = cut;
    start = core_cycle;
    apply_writes(seg, AT_MIDDLE);
    @(negedge clk_core);
    stop = core_cycle;
    note($sformatf("%s writes after %0d cycles, over cycles %0d to %0d", what, ran, start, stop));

    // closed during the write, and not before it
    if (cut && in_frame) begin
      wait_frame(4, what);
      if (frame_cycle <= start || frame_cycle > stop)
        fail($sformatf("%s: frame closed in cycle %0d, the write ran from %0d to %0d", what, frame_cycle, start, stop));
      if (frame_interval < exp_trk_frame)
        fail($sformatf("%s: frame closed after %0d cycles, TRK_FRAME is now %0d", what, frame_interval, exp_trk_frame));
      note($sformatf("%s: frame closed after %0d cycles", what, frame_interval));
      frame_cut = 1'b1;
      closed = 1'b1;
    end else if (cut) begin
      wait_dwell(1'b0, 4, what);
      @(negedge clk_core);
      if (dwell_fall_cycle <= start || dwell_fall_cycle > stop)
        fail($sformatf("%s: dwell closed in cycle %0d, the write ran from %0d to %0d", what, dwell_fall_cycle, start, stop));
      if (last_dwell_len < exp_dwell_len)
        fail($sformatf("%s: dwell closed after %0d cycles, DWELL_LEN is now %0d", what, last_dwell_len, exp_dwell_len));
      note($sformatf("%s: dwell closed after %0d cycles", what, last_dwell_len));
      dwell_short_ok = 1'b0;
      closed = 1'b1;
    end else if (in_frame) begin
      if (frame_count != frames_used || core_cycle - frame_cycle + 8 >= exp_trk_frame)
        fail($sformatf("%s: frame not clearly short of its new length %0d after the write", what, exp_trk_frame));
    end else begin
      if (stat_dwell !== 1'b1 || core_cycle - dwell_rise_cycle + 8 >= exp_dwell_len)
        fail($sformatf("%s: dwell not clearly short of its new length %0d after the write", what, exp_dwell_len));
    end

    // a commit in mid-dwell waits for the turnover
    if (has_write(seg, AT_MIDDLE, A_CFG_COMMIT, 1'b0))
      check_status(ST_ACQ_ON | ST_DWELL | ST_PWR_REQ | ST_CFG_PENDING | (stat_lock ? ST_LOCK : 0),
                   {what, " CFG_COMMIT"});
  endtask

  task automatic apply_setup();
    apply_writes(255);
  endtask

  // request acquisition and check the power-up sequence
  task automatic start_acq(input logic [31:0] ctrl, input string what);
    longint good_cycle;
    ahb_write(A_CTRL, ctrl);
    wait_req(1'b1, 64, {what, ": power request"});
    wait (pwr_acq_good === 1'b1);
    wait_acq_on(1'b1, 3000, {what, ": power-up"});
    @(negedge clk_core);
    good_cycle = good_rise_cycle;
    if (acq_on_rise_cycle - good_cycle < SETTLE + CLEAR_PASS)
      fail($sformatf("%s: stat_acq_on %0d cycles after power-good, needs %0d settle and a clear pass",
                     what, acq_on_rise_cycle - good_cycle, SETTLE));
    note($sformatf("%s: partitions on, %0d cycles after power-good", what, acq_on_rise_cycle - good_cycle));
  endtask

  // power-down, stat_acq_on falling before the request
  task automatic check_power_down(input string what);
    wait_acq_on(1'b0, 3000, what);
    wait_req(1'b0, 64, what);
    @(negedge clk_core);
    if (req_fall_cycle < acq_on_fall_cycle) fail($sformatf("%s: pwr_acq_req fell before stat_acq_on", what));
    note($sformatf("%s: partitions off", what));
  endtask

  // ---------------------------------------------------------------------
  // model-compared dwells

  // start a segment in the dwell that has just opened, checking the previous one meanwhile
  task automatic open_segment(input int seg, input int prev);
    if (prev >= 0) begin
      check_ports(prev, turn_pulses);
      expect_reg(A_WIN, ex(prev, 5), $sformatf("segment %0d", prev));
    end
    apply_writes(seg);
    start_segment(seg);
    if (prev >= 0) begin
      check_regs(prev, 1'b0);
      check_status(ST_ACQ_ON | ST_DWELL | ST_PWR_REQ | (ex_flag(prev, F_LOCK) ? ST_LOCK : 0) |
                   pending_after(seg), $sformatf("segment %0d", prev));
      check_irq_done(IRQ_DWELL, $sformatf("segment %0d", prev));
    end
  endtask

  task automatic end_segment(input int seg);
    bit closed;
    bit counted;
    bit two_parts;
    counted = ex_flag(seg, F_COUNT) || ex_flag(seg, F_AT_LEAST);
    two_parts = seg_end[PART_TWO + seg] != 0;
    wait_sender();
    @(negedge clk_core);
    if (stat_dwell !== 1'b1 || int'(core_cycle - dwell_rise_cycle) > exp_dwell_len - TAIL_MIN)
      fail($sformatf("segment %0d overran its dwell", seg));
    if (counted && !two_parts) check_counts(seg);
    if (two_parts) wait_core(DRAIN);
    mid_writes(seg, 1'b0, closed);

    // second part after the writes
    if (two_parts) begin
      start_segment(PART_TWO + seg);
      wait_sender();
      @(negedge clk_core);
      if (stat_dwell !== 1'b1 || int'(core_cycle - dwell_rise_cycle) > exp_dwell_len - TAIL_MIN)
        fail($sformatf("segment %0d overran its dwell", seg));
      if (counted) check_counts(seg);
    end
  endtask

  // segments first to last, one dwell each, with CTRL.RUN set
  task automatic run_dwells(input int first, input int last, input int prev);
    for (int seg = first; seg <= last; seg++) begin
      wait_dwell_open(exp_dwell_len + TURNOVER_MAX + 4000, seg > first, $sformatf("segment %0d", seg));
      note($sformatf("dwell for segment %0d open", seg));
      open_segment(seg, seg == first ? prev : seg - 1);
      end_segment(seg);
    end
  endtask

  // check the last segment once the next dwell opens
  task automatic close_dwells(input int last);
    wait_dwell_open(exp_dwell_len + TURNOVER_MAX + 4, 1'b1, $sformatf("after segment %0d", last));
    check_ports(last, turn_pulses);
    check_regs(last);
    check_irq_done(IRQ_DWELL, $sformatf("segment %0d", last));
  endtask

  // wait out a turnover with no dwell after it
  task automatic finish_turnover(input int seg);
    wait_dwell(1'b0, exp_dwell_len + 4, $sformatf("segment %0d", seg));
    wait_core(TURNOVER_MAX + 100);
    if (stat_dwell !== 1'b0 || dwell_rises != dwell_rises_used)
      fail($sformatf("a dwell opened after segment %0d with CTRL.RUN clear", seg));
    check_ports(seg, turn_pulses);
    check_regs(seg);
  endtask

  // ---------------------------------------------------------------------
  // model-compared tracking frames

  int max_latency;

  // ports once the loop step of the frame has had its time
  task automatic frame_ports(input int seg);
    wait_core(LATENCY_MAX + 22);
    @(negedge clk_core);
    check_ports(seg, frame_pulses);
    if (ex_flag(seg, F_STEER)) begin
      if (frame_latency < 0 || frame_latency > LATENCY_MAX)
        fail($sformatf("segment %0d: steering %0d cycles after stat_frame", seg, frame_latency));
      if (frame_latency > max_latency) max_latency = frame_latency;
    end
  endtask

  task automatic frame_regs(input int seg);
    check_regs(seg);
    check_status(ST_TRACKING | (ex_flag(seg, F_LOCK) ? ST_LOCK : 0), $sformatf("segment %0d", seg));
    check_irq_done(IRQ_FRAME, $sformatf("segment %0d", seg));
  endtask

  // The first pulse closes the empty first segment, each later pulse one more.
  // the next segment's events wait for the loop step, which may move the window
  task automatic run_frames(input int first, input int last);
    bit closed;
    frame_cut = 1'b0;
    wait_frame(exp_trk_frame + 4000, "first frame");
    for (int seg = first; seg <= last; seg++) begin
      note($sformatf("frame for segment %0d closed", seg));
      @(negedge clk_core);
      if (seg > first && !frame_cut) begin
        if (seg == first + 1) note($sformatf("frames %0d cycles apart", frame_interval));
        if (frame_interval != exp_trk_frame)
          fail($sformatf("frames %0d cycles apart, TRK_FRAME is %0d", frame_interval, exp_trk_frame));
      end
      frame_cut = 1'b0;
      frame_ports(seg);
      if (seg < last) begin
        apply_writes(seg + 1);
        start_segment(seg + 1);
      end
      frame_regs(seg);
      if (seg < last) begin
        wait_sender();
        @(negedge clk_core);
        if (int'(core_cycle - frame_cycle) > exp_trk_frame - TAIL_MIN)
          fail($sformatf("segment %0d overran its frame", seg + 1));
        check_counts(seg + 1);
        mid_writes(seg + 1, 1'b1, closed);
        if (!closed) wait_frame(exp_trk_frame + 64, $sformatf("segment %0d", seg + 1));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // event accounting, every event offered counted exactly once

  longint offered_base;
  logic [31:0] drop_base;

  task automatic check_accounting(input string what);
    logic [31:0] drop;
    logic [31:0] fold;
    logic [31:0] out;
    logic [31:0] turn;
    longint sum;
    wait_sender();
    wait_core(700);
    ahb_read(A_RO_DROP, drop);
    read_counts(fold, out, turn);
    sum = longint'(drop - drop_base) + longint'(fold) + longint'(out) + longint'(turn);
    note($sformatf("%s: offered %0d, RO_DROP %0d, CNT_OUT %0d, CNT_TURN %0d, CNT_FOLD %0d",
                   what, offered - offered_base, drop - drop_base, out, turn, fold));
    if (sum != offered - offered_base)
      fail($sformatf("%s: %0d events offered, %0d accounted for", what, offered - offered_base, sum));
  endtask

  // ---------------------------------------------------------------------
  // reset and common start

  task automatic reset_all();
    core_rst_n = 1'b0;
    ro_rst_n = 1'b0;
    hresetn = 1'b0;
    wait_core(4);
    checks_on = 1'b1;
    wait_core(16);

    // release each reset at its own phase
    @(posedge clk_ro);
    #3.1 ro_rst_n = 1'b1;
    @(posedge clk_core);
    #1.7 core_rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= #(DRIVE_NS) 1'b1;

    // After a reset of both sides the core registers answer once the bridge's
    // core side has seen the bus side take note of the core's reset, within 12
    // hclk cycles of hresetn rising (interface specification, clocks and resets)
    repeat (12) @(posedge hclk);
  endtask

  task automatic init_bench();
    rnd_state = 32'h4857_2013;
    core_cycle = 0;
    checks_on = 1'b0;
    core_reset_cycles = 0;
    prev_dwell = 1'b0;
    prev_frame = 1'b0;
    prev_steer_valid = 1'b0;
    prev_acq_on = 1'b0;
    prev_req = 1'b0;
    prev_good = 1'b0;
    prev_steer = '0;
    prev_lock = 1'b0;
    lock_changes = 0;
    dwell_rise_cycle = 0;
    dwell_fall_cycle = 0;
    dwell_rises = 0;
    dwell_rises_used = 0;
    frames_used = 0;
    last_dwell_len = 0;
    last_gap = 0;
    dwell_count = 0;
    exp_dwell_len = 32'h1000;
    exp_trk_frame = 32'h1000;
    dwell_short_ok = 1'b0;
    turn_pulses = 0;
    frame_cycle = 0;
    frame_interval = 0;
    frame_count = 0;
    frame_pulses = 0;
    frame_latency = -1;
    latency_armed = 1'b0;
    acq_on_rise_cycle = 0;
    acq_on_fall_cycle = 0;
    req_rise_cycle = 0;
    req_fall_cycle = 0;
    good_rise_cycle = 0;
    steer_cycle = 0;
    offered = 0;
    ro_edges = 0;
    ahb_reset_cycles = 0;
    own_dphase = 1'b0;
    other_dphase = 1'b0;
    other_ready = 1'b1;
    max_waits = 0;
    ctrl_value = '0;
    board_answer = 1'b1;
    board_on_ns = BOARD_ON_NS;
    sender_busy = 1'b0;
    hold_events = 1'b0;
    traffic_stop = 1'b0;
    traffic_tag = 22'h3F_F000;
    exp_fold = '0;
    exp_out = '0;
    exp_turn = '0;
    status_pwr_err = 1'b0;
    max_latency = 0;
    offered_base = 0;
    drop_base = '0;
    ev_valid = 1'b0;
    ev_data = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < 4; i++) par_mem[i] = '0;
    $readmemh("tests/cases/params.hex", par_mem);
    num_hyp = int'(par_mem[0]);
    num_all = 4 * num_hyp;
    if (num_hyp < 2 || num_hyp > 4) fail($sformatf("NUM_HYP %0d in tests/cases/params.hex", num_hyp));
  endtask

  // configure from the case file and switch the partitions on with CTRL.RUN set
  task automatic start_dwells(input logic [31:0] ctrl, input string what);
    apply_setup();
    ahb_write(A_IRQ_EN, 32'h1F);
    check_status(ST_CFG_PENDING, {what, ": committed set pending"});
    start_acq(MODE_ACQ | ctrl, what);
    check_status(ST_ACQ_ON | ST_PWR_REQ, {what, ": partitions on"});
    ahb_write(A_CTRL, MODE_ACQ | RUN | ctrl);
  endtask

  // ---------------------------------------------------------------------
  // run workload

  task automatic run_workload();
    logic [31:0] fold_prev;
    logic [31:0] fold_now;
    logic [31:0] total;
    logic [31:0] result;
    logic [31:0] peak;
    logic [31:0] threshold;
    longint folded_sum;
    longint cycles_sum;
    int gap_max;
    int dwells;
    dwells = 6;
    folded_sum = 0;
    cycles_sum = 0;
    gap_max = 0;
    load_cases("workload", 1'b0);

    // start full-rate traffic
    start_traffic(0, 0, 12, 12);
    apply_setup();
    ahb_write(A_IRQ_EN, 32'h0F);
    ahb_read(A_THRESHOLD, threshold);
    start_acq(MODE_ACQ | LOOP | WIN_AUTO, "workload");
    ahb_write(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO);

    // count folds over each dwell from the turnovers either side
    wait_dwell_open(5000, 1'b0, "first dwell");
    wait_dwell(1'b0, exp_dwell_len + 4, "first dwell");
    ahb_read(A_CNT_FOLD, fold_prev);
    for (int d = 1; d <= dwells; d++) begin
      wait_dwell_open(exp_dwell_len + TURNOVER_MAX + 4, 1'b1, $sformatf("workload dwell %0d", d));
      if (last_gap > gap_max) gap_max = last_gap;

      // the last dwell's result, read while this dwell runs
      if (d > 1) begin
        ahb_read(A_RESULT, result);
        ahb_read(A_RESULT_PEAK, peak);
        ahb_read(A_RESULT_TOTAL, total);
        note($sformatf("workload dwell %0d: hypothesis %0d slot %0d peak %0d total %0d, turnover %0d cycles",
                       d - 1, result[3:0], result[7:4], peak, total, last_gap));
        if (!result[9] || int'(result[3:0]) >= num_all) fail($sformatf("workload: RESULT %08x", result));
        if (result[8] !== (peak >= threshold)) fail($sformatf("workload: RESULT %08x with peak %0d", result, peak));
        if (total !== fold_now - fold_prev)
          fail($sformatf("workload: RESULT_TOTAL %0d, dwell folded %0d", total, fold_now - fold_prev));
        if (!result[8] && stat_lock !== 1'b0) fail("workload: stat_lock high after a result below threshold");
        if (turn_pulses != int'(stat_lock))
          fail($sformatf("workload: %0d steer_valid pulses with stat_lock %0d", turn_pulses, stat_lock));
        fold_prev = fold_now;
      end
      if (d == dwells) break;

      // folds of this dwell, read in its turnover
      wait_dwell(1'b0, exp_dwell_len + 4, "workload");
      ahb_read(A_CNT_FOLD, fold_now);
      expect_masked(A_STATUS, ST_ACQ_ON | ST_TURNOVER | ST_PWR_REQ,
                    ST_ACQ_ON | ST_DWELL | ST_TRACKING | ST_TURNOVER | ST_PWR_REQ, "workload turnover");
      if (int'(fold_now - fold_prev) > exp_dwell_len / 2 + 1)
        fail($sformatf("%0d events folded in a %0d-cycle dwell", fold_now - fold_prev, exp_dwell_len));
      folded_sum += longint'(fold_now - fold_prev);
      cycles_sum += longint'(exp_dwell_len);
    end

    // stop and account
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    stop_traffic();
    finish_quiet();
    check_accounting("workload");
    $display("FIGURE fold_events_per_kcycle %0d", (folded_sum * 1000 + cycles_sum / 2) / cycles_sum);
    $display("FIGURE dwell_gap_cycles %0d", gap_max);
  endtask

  task automatic finish_quiet();
    wait_dwell(1'b0, exp_dwell_len + 4, "stop");
    wait_core(TURNOVER_MAX + 10);
  endtask

  // ---------------------------------------------------------------------
  // run dwell

  task automatic run_dwell_test();
    load_cases("dwell", 1'b1);
    start_dwells(LOOP | WIN_AUTO, "dwell");
    run_dwells(0, 6, -1);
    close_dwells(6);
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    finish_quiet();
    check_accounting("dwell");
  endtask

  // ---------------------------------------------------------------------
  // run track

  task automatic run_track();
    load_cases("track", 1'b1);
    apply_setup();
    ahb_write(A_IRQ_EN, 32'h1F);
    ahb_write(A_CTRL, MODE_TRACK | LOOP | WIN_AUTO);
    run_frames(0, 5);
    $display("FIGURE track_latency_cycles %0d", max_latency);

    // drive both steering words into their limits, one loop step a frame
    saturate_steering(6);
    window_sweep();
    check_accounting("track");
  endtask

  // Walk the window origin from 24 down to 0 and back up on both axes, one
  // step a frame, with four events on the corner pixel of the window that
  // pulls it: pixel 0 on the way down, pixel 63 on the way up.
  task automatic window_sweep();
    int x;
    int y;
    bit down;
    ahb_write(A_TRK_FRAME, 32'd400);
    ahb_write(A_WIN, 32'h1818);
    @(negedge clk_core);
    frames_used = frame_count;
    ahb_write(A_CTRL, MODE_TRACK | LOOP | WIN_AUTO);
    note("window sweep from 24 to 0 and back");
    x = 24;
    y = 24;
    for (int step = 0; step <= 50; step++) begin
      wait_frame(exp_trk_frame + 4000, $sformatf("window sweep step %0d", step));
      wait_core(LATENCY_MAX + 22);
      expect_reg(A_WIN, {19'h0, 5'(y), 3'h0, 5'(x)}, $sformatf("window sweep step %0d", step));
      if (step == 50) break;

      // send the pixel, then expect the move of the next loop step
      down = step < 25;
      for (int i = 0; i < 4; i++) begin
        traffic_tag = traffic_tag + 22'd13;
        drive_event(event_word(down ? y : y + 7, down ? x : x + 7, traffic_tag));
        drive_idle();
      end
      if (down) begin
        if (x > 0) x--;
        if (y > 0) y--;
      end else begin
        if (x < 24) x++;
        if (y < 24) y++;
      end
    end
    ahb_write(A_CTRL, 32'h0);
  endtask

  // Hold the window, set KP and KI to 255, and send one pixel at x 7, y 0 of
  // the window. Each frame then steps the loop with e = +896, -896, and each
  // steer_valid must carry the next of the expected words from record first on.
  task automatic saturate_steering(input int first);
    logic [31:0] win;
    int steps;
    int waited;
    win = ex(first - 1, 5);
    steps = 0;
    while (ex_flag(first + steps, F_STEER)) steps++;
    // shorten the frame just after a close
    wait_frame(exp_trk_frame + 64, "frame before the steering limits");
    ahb_write(A_TRK_FRAME, 32'd256);
    ahb_write(A_CTRL, MODE_TRACK | LOOP);
    ahb_write(A_GAIN, 32'hFFFF);
    start_traffic(2, 0, int'(win[4:0]) + 7, int'(win[12:8]));
    note($sformatf("saturating the loop over %0d steps", steps));
    for (int step = 0; step < steps; step++) begin
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
        if (waited > 4 * exp_trk_frame + 4096) fail($sformatf("no loop step %0d", step));
      end while (steer_valid !== 1'b1);
      if ({steer_y, steer_x} !== ex(first + step, 4))
        fail($sformatf("loop step %0d: steering word %08x, expected %08x", step, {steer_y, steer_x},
                       ex(first + step, 4)));
      wait_core(2);
      if (stat_lock !== 1'b1) fail($sformatf("loop step %0d: stat_lock low", step));
    end
    stop_traffic();
    note($sformatf("steering word %08x at the limits", {steer_y, steer_x}));
    expect_reg(A_CENTROID, ex(first + steps - 1, 3), "after the steering limits");
    expect_reg(A_STEER, ex(first + steps - 1, 4), "after the steering limits");
    expect_reg(A_WIN, win, "window held");
    ahb_write(A_CTRL, 32'h0);
  endtask

  // ---------------------------------------------------------------------
  // run power

  task automatic run_power();
    int high;
    load_cases("power", 1'b1);
    start_dwells(LOOP | WIN_AUTO, "power");
    run_dwells(0, 0, -1);

    // request power-down in mid-dwell
    wait_dwell_open(exp_dwell_len + TURNOVER_MAX + 4, 1'b1, "segment 1");
    open_segment(1, 0);
    end_segment(1);
    dwell_short_ok = 1'b1;
    ahb_write(A_CTRL, MODE_TRACK | RUN | LOOP | WIN_AUTO);
    wait_dwell(1'b0, 40, "dwell end on power-down");
    @(negedge clk_core);
    note($sformatf("dwell ended after %0d cycles on the power-down request", last_dwell_len));
    dwell_short_ok = 1'b0;
    check_power_down("power-down in mid-dwell");
    if (acq_on_fall_cycle - dwell_fall_cycle > TURNOVER_MAX)
      fail("turnover before power-down took too long");
    check_ports(1, turn_pulses);
    check_regs(1);

    // tracking with the partitions off
    run_frames(2, 4);

    // back to acquisition
    start_acq(MODE_ACQ | RUN | LOOP | WIN_AUTO, "power-up from tracking");
    run_dwells(5, 6, -1);

    // request power-down in mid-turnover
    wait_dwell(1'b0, exp_dwell_len + 4, "segment 6");
    wait_core(30);
    ahb_write(A_CTRL, LOOP | WIN_AUTO);
    check_power_down("power-down in mid-turnover");
    @(negedge clk_core);
    check_ports(6, turn_pulses);
    check_regs(6);
    wait_core(2000);
    if (stat_dwell !== 1'b0 || pwr_acq_req !== 1'b0 || stat_frame !== 1'b0) fail("activity in mode 0");

    // power-good time-out
    ahb_write(A_IRQ, 32'h1F);
    board_answer = 1'b0;
    ahb_write(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO);
    wait_req(1'b1, 64, "time-out request");
    wait_req(1'b0, PWR_TIMEOUT + 64, "time-out");
    @(negedge clk_core);
    high = int'(req_fall_cycle - req_rise_cycle);
    note($sformatf("power-good time-out: pwr_acq_req high for %0d cycles", high));
    if (high < PWR_TIMEOUT || high > PWR_TIMEOUT + 16)
      fail($sformatf("pwr_acq_req fell %0d cycles after the request, time-out is %0d", high, PWR_TIMEOUT));
    status_pwr_err = 1'b1;
    wait_core(8);
    expect_reg(A_IRQ, IRQ_PWR, "time-out");
    if (stat_irq !== 1'b1) fail("stat_irq low after the time-out");
    check_status(ex_flag(6, F_LOCK) ? ST_LOCK : 0, "time-out");
    expect_reg(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO, "time-out leaves the mode");
    wait_core(1000);
    if (pwr_acq_req !== 1'b0 || stat_acq_on !== 1'b0) fail("power sequence retried after the time-out");
    ahb_write(A_IRQ, IRQ_PWR);
    expect_reg(A_IRQ, 32'h0, "time-out W1C");
    wait_core(4);
    if (stat_irq !== 1'b0) fail("stat_irq high after W1C");

    // drop power-good in mid-turnover
    board_answer = 1'b1;
    start_acq(MODE_ACQ | RUN | LOOP | WIN_AUTO, "power-up after the time-out");
    run_dwells(7, 7, -1);
    wait_dwell(1'b0, exp_dwell_len + 4, "segment 7");
    wait_core(40);
    board_answer = 1'b0;
    #1.3 pwr_acq_good = 1'b0;
    wait_acq_on(1'b0, 16, "power-good loss");
    wait_req(1'b0, 16, "power-good loss");
    wait_core(4);
    if (stat_irq !== 1'b1) fail("stat_irq low after the power-good loss");
    wait_core(TURNOVER_MAX + 100);
    if (stat_dwell !== 1'b0) fail("a dwell opened after the power-good loss");
    if (turn_pulses != 0) fail("steer_valid after the power-good loss");
    check_ports(7, 0);
    check_regs(7);
    status_pwr_err = 1'b1;
    check_status(ex_flag(7, F_LOCK) ? ST_LOCK : 0, "power-good loss");
    expect_reg(A_IRQ, IRQ_PWR, "power-good loss, with no DWELL_DONE from the aborted turnover");
    expect_reg(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO, "power-good loss leaves the mode");
    if (pwr_acq_req !== 1'b0) fail("power sequence retried after the power-good loss");
    ahb_write(A_IRQ, 32'h1F);

    // write CTRL again and power up
    board_answer = 1'b1;
    start_acq(MODE_ACQ | RUN | LOOP | WIN_AUTO, "power-up after the loss");
    run_dwells(8, 8, -1);
    close_dwells(8);
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    finish_quiet();
    check_accounting("power");
  endtask

  // ---------------------------------------------------------------------
  // runs reset_ro, reset_core and reset_ahb

  task automatic run_reset_ro();
    logic [31:0] fold;
    logic [31:0] out;
    logic [31:0] turn;
    load_cases("reset_ro", 1'b1);
    start_dwells(LOOP | WIN_AUTO, "reset_ro");
    run_dwells(0, 0, -1);

    // send traffic through the reset
    wait_dwell_open(exp_dwell_len + TURNOVER_MAX + 4, 1'b1, "segment 1");
    open_segment(1, 0);
    repeat (400) @(posedge clk_ro);
    #4.2 ro_rst_n = 1'b0;
    note("ro_rst_n asserted in mid-traffic");
    repeat (40) @(posedge clk_ro);
    expect_reg(A_RO_DROP, 32'h0, "RO_DROP in readout reset");
    read_counts(fold, out, turn);
    @(posedge clk_ro);
    #3.3 ro_rst_n = 1'b1;
    offered_base = offered;
    drop_base = '0;
    note("ro_rst_n released, events on the next two edges are ignored");
    wait_sender();
    if (stat_dwell !== 1'b1) fail("dwell ended during the readout reset");

    // the dwell after the reset matches the model
    wait_core(DRAIN);
    rebase_counts();
    run_dwells(2, 2, -1);
    close_dwells(2);
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    finish_quiet();
    check_accounting_since(fold, out, turn, "reset_ro");
  endtask

  task automatic check_accounting_since(input logic [31:0] fold0, input logic [31:0] out0,
                                        input logic [31:0] turn0, input string what);
    logic [31:0] drop;
    logic [31:0] fold;
    logic [31:0] out;
    logic [31:0] turn;
    longint sum;
    wait_sender();
    wait_core(700);
    ahb_read(A_RO_DROP, drop);
    read_counts(fold, out, turn);
    sum = longint'(drop) + longint'(fold - fold0) + longint'(out - out0) + longint'(turn - turn0);
    note($sformatf("%s: offered %0d since the reset, RO_DROP %0d, CNT_OUT %0d, CNT_TURN %0d, CNT_FOLD %0d",
                   what, offered - offered_base, drop, out - out0, turn - turn0, fold - fold0));
    if (sum != offered - offered_base)
      fail($sformatf("%s: %0d events offered since the reset, %0d accounted for", what,
                     offered - offered_base, sum));
  endtask

  task automatic run_reset_core();
    logic [31:0] drop;
    logic [31:0] drop_again;
    load_cases("reset_core", 1'b1);
    start_dwells(LOOP | WIN_AUTO, "reset_core");
    run_dwells(0, 0, -1);

    // traffic through the reset, which falls in mid-turnover
    wait_dwell_open(exp_dwell_len + TURNOVER_MAX + 4, 1'b1, "segment 1");
    open_segment(1, 0);
    wait_dwell(1'b0, exp_dwell_len + 4, "segment 1");
    wait_core(100);
    ahb_read(A_RO_DROP, drop);
    wait_core(20);
    ahb_read(A_RO_DROP, drop_again);
    if (drop !== drop_again) fail("events dropped before the core reset");

    // no event on the four edges after the reset falls, so that every later one is counted
    @(posedge clk_ro);
    #3.0 hold_events = 1'b1;
    @(posedge clk_ro);
    #2.2 core_rst_n = 1'b0;
    note("core_rst_n asserted in mid-traffic and mid-turnover");
    repeat (4) @(posedge clk_ro);
    #3.0 offered_base = offered;
    hold_events = 1'b0;
    drop_base = drop;
    ctrl_value = '0;
    exp_dwell_len = 32'h1000;
    exp_trk_frame = 32'h1000;

    // core registers answer ERROR at once, ID still answers
    repeat (8) @(posedge hclk);
    expect_error(1'b0, 3'd2, A_CTRL, "read in core reset");
    expect_error(1'b1, 3'd2, A_WIN, "write in core reset");
    expect_reg(A_ID, 32'h4846_0001, "ID in core reset");
    repeat (40) @(posedge clk_core);

    // access in the first hclk cycle after the release, which still gets ERROR
    @(posedge hclk);
    #6.0 core_rst_n = 1'b1;
    note("core_rst_n released");
    expect_error(1'b0, 3'd2, A_DWELL_LEN, "first access after the core reset");
    wait_core(40);
    expect_reg(A_CTRL, 32'h0, "CTRL after the core reset");
    expect_reg(A_WIN, 32'h0C0C, "WIN after the core reset");
    expect_reg(A_STEER, 32'h0, "STEER after the core reset");
    check_status(32'h0, "after the core reset");

    // configure again
    wait_sender();
    exp_fold = '0;
    exp_out = '0;
    exp_turn = '0;
    check_accounting("core reset");
    rebase_counts();
    start_dwells(LOOP | WIN_AUTO, "after the core reset");
    run_dwells(2, 2, -1);
    close_dwells(2);
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    finish_quiet();
    check_accounting("reset_core");
    stale_write();
    ro_reset_stopped();
  endtask

  // ro_rst_n is asserted asynchronously, so it clears RO_DROP with clk_ro stopped;
  // the count comes from the events dropped during the core reset above
  task automatic ro_reset_stopped();
    logic [31:0] drop;
    ahb_read(A_RO_DROP, drop);
    if (drop == '0) fail("no dropped events before the readout reset with clk_ro stopped");
    @(negedge clk_ro);
    ro_clock_stop = 1'b1;
    #20.0 ro_rst_n = 1'b0;
    note($sformatf("ro_rst_n asserted with clk_ro stopped and RO_DROP %0d", drop));
    wait_core(20);
    expect_reg(A_RO_DROP, 32'h0, "RO_DROP in a readout reset with clk_ro stopped");
    #3.0 ro_rst_n = 1'b1;
    #20.0 ro_clock_stop = 1'b0;
    repeat (4) @(posedge clk_ro);
    expect_reg(A_RO_DROP, 32'h0, "RO_DROP after the readout reset with clk_ro stopped");
  endtask

  task automatic run_reset_ahb();
    logic [31:0] data;
    xfer_t x;
    load_cases("reset_ahb", 1'b1);
    start_dwells(LOOP | WIN_AUTO, "reset_ahb");
    run_dwells(0, 0, -1);
    wait_dwell_open(exp_dwell_len + TURNOVER_MAX + 4, 1'b1, "segment 1");
    open_segment(1, 0);

    // hresetn while a core read waits on the bridge
    @(posedge hclk);
    drive_address('{sel: 1'b1, write: 1'b0, size: 3'd2, addr: A_CNT_FOLD, data: 32'h0});
    @(posedge hclk);
    own_dphase <= #(DRIVE_NS) 1'b1;
    drive_bus_idle();
    @(posedge hclk);
    if (hreadyout !== 1'b0) note("core read finished before the AHB reset");
    hresetn <= #(DRIVE_NS) 1'b0;
    own_dphase <= #(DRIVE_NS) 1'b0;
    note("hresetn asserted with a core read in flight");
    repeat (4) @(posedge hclk);

    // release in step with hclk, with a transfer in the first cycle after
    hresetn <= #(DRIVE_NS) 1'b1;
    x = '{sel: 1'b1, write: 1'b1, size: 3'd2, addr: A_IRQ_EN, data: 32'h15};
    bus_list = {x};
    bus_run(1'b1);
    if (bus_error[0]) fail("ERROR for the first transfer after hresetn");
    note("hresetn released, first transfer taken");
    expect_reg(A_IRQ_EN, 32'h15, "IRQ_EN written in the first cycle after hresetn");
    expect_reg(A_DWELL_LEN, exp_dwell_len, "DWELL_LEN after the AHB reset");
    expect_reg(A_CTRL, ctrl_value, "CTRL after the AHB reset");
    ahb_write(A_IRQ_EN, 32'h1F);
    end_segment(1);

    // the dwell goes on and matches the model, as does the next
    run_dwells(2, 2, 1);
    close_dwells(2);
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    finish_quiet();
    check_accounting("reset_ahb");
    expect_reg(A_RO_DROP, 32'h0, "RO_DROP with no overflow");
  endtask

  // A short core reset falls while a write of WIN waits on the core side. The
  // interface specification says that such an access ends with ERROR and never
  // executes, so WIN must read its reset value after the reset.
  task automatic stale_write();
    logic [31:0] rdata;
    logic error;
    int waits;
    int cases;
    int misses;
    logic waiting;
    real widths [4] = '{2.0, 6.0, 12.0, 30.0};
    cases = 0;
    misses = 0;
    for (int w = 0; w < 4; w++) begin
      for (int step = 0; step < 24; step++) begin
        wait_core(20);
        @(posedge hclk);
        waiting = 1'b0;
        fork
          ahb_raw(1'b1, 1'b1, 3'd2, A_WIN, 32'h0505, rdata, error, waits);
          begin
            #(20.0 + 2.0 * step);
            waiting = own_dphase && !hreadyout && !hresp;
            core_rst_n = 1'b0;
            #(widths[w]);
            core_rst_n = 1'b1;
          end
        join
        wait_core(60);
        ahb_read(A_WIN, rdata);
        if (waiting) begin
          cases++;
          if (!error || rdata !== 32'h0C0C) begin
            misses++;
            note($sformatf("reset of %.1f ns at %.1f ns: write ends with %s, WIN reads %08x",
                           widths[w], 20.0 + 2.0 * step, error ? "ERROR" : "OKAY", rdata));
          end
        end
        if (rdata !== 32'h0C0C) ahb_write(A_WIN, 32'h0C0C);
      end
    end
    note($sformatf("%0d resets fell while the write waited on the core side", cases));
    if (cases == 0) fail("no reset fell while the write waited on the core side");
    if (misses != 0)
      fail($sformatf("%0d of %0d writes in flight in a core reset ended with OKAY or took effect", misses, cases));
  endtask

  // ---------------------------------------------------------------------
  // run ahb

  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] reset;
    logic [31:0] mask;
  } reg_t;

  reg_t rw_regs [$];
  reg_t ro_regs [$];

  task automatic build_register_lists();
    rw_regs = {};
    ro_regs = {};
    rw_regs.push_back('{A_CTRL, 32'h0, 32'h1C});
    rw_regs.push_back('{A_IRQ_EN, 32'h0, 32'h1F});
    rw_regs.push_back('{A_DWELL_LEN, 32'h1000, 32'hFF_FFFF});
    rw_regs.push_back('{A_TRK_FRAME, 32'h1000, 32'hFF_FFFF});
    rw_regs.push_back('{A_THRESHOLD, 32'h0, 32'h3F_FFFF});
    rw_regs.push_back('{A_GAIN, 32'h1040, 32'hFFFF});
    rw_regs.push_back('{A_TRK_BKG, 32'h0, 32'hFFFF});
    for (int h = 0; h < num_all; h++) begin
      rw_regs.push_back('{A_HYP + 12'(8 * h), 32'h0, 32'h3F_FFFF});
      rw_regs.push_back('{A_HYP + 12'(8 * h + 4), 32'h0, 32'h1F_FFFF});
    end
    ro_regs.push_back('{A_ID, 32'h4846_0001, 32'h0});
    ro_regs.push_back('{A_STATUS, 32'h0, 32'h0});
    ro_regs.push_back('{A_STEER, 32'h0, 32'h0});
    ro_regs.push_back('{A_RESULT, 32'h0, 32'h0});
    ro_regs.push_back('{A_RESULT_PEAK, 32'h0, 32'h0});
    ro_regs.push_back('{A_RESULT_TOTAL, 32'h0, 32'h0});
    ro_regs.push_back('{A_CENTROID, 32'h0, 32'h0});
    ro_regs.push_back('{A_RO_DROP, 32'h0, 32'h0});
    ro_regs.push_back('{A_CNT_OUT, 32'h0, 32'h0});
    ro_regs.push_back('{A_CNT_TURN, 32'h0, 32'h0});
    ro_regs.push_back('{A_CNT_FOLD, 32'h0, 32'h0});
    ro_regs.push_back('{A_BIST_RESULT, 32'h0, 32'h0});
  endtask

  function automatic logic [31:0] win_stored(input logic [31:0] data);
    logic [4:0] x;
    logic [4:0] y;
    x = (data[4:0] > 5'd24) ? 5'd24 : data[4:0];
    y = (data[12:8] > 5'd24) ? 5'd24 : data[12:8];
    return {19'h0, y, 3'h0, x};
  endfunction

  // write a pattern into every RW register, then read them all back
  task automatic rw_pass(input logic [31:0] seed, input string what);
    logic [31:0] pattern;
    foreach (rw_regs[i]) begin
      pattern = seed ^ (32'h0101_0101 * 32'(i + 1));
      if (rw_regs[i].addr == A_CTRL) pattern = pattern & ~32'h3;
      ahb_write(rw_regs[i].addr, pattern);
    end
    ahb_write(A_WIN, seed);
    foreach (rw_regs[i]) begin
      pattern = seed ^ (32'h0101_0101 * 32'(i + 1));
      expect_reg(rw_regs[i].addr, pattern & rw_regs[i].mask, what);
    end
    expect_reg(A_WIN, win_stored(seed), what);
  endtask

  task automatic send_burst(input int count, input logic in_window, input int gap);
    for (int i = 0; i < count; i++) begin
      logic [31:0] r;
      r = rnd();
      traffic_tag = traffic_tag + 22'd13;
      repeat (gap) drive_idle();
      if (in_window) drive_event(event_word(12 + int'(r[2:0]), 12 + int'(r[5:3]), traffic_tag));
      else drive_event(event_word(int'(r[4:0]), (20 + int'(r[9:5] % 12)) % 32, traffic_tag));
    end
    drive_idle();
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic error;
    int waits;
    logic [31:0] drop;
    build_register_lists();

    // reset values
    note("reset values");
    foreach (rw_regs[i]) expect_reg(rw_regs[i].addr, rw_regs[i].reset, "reset value");
    foreach (ro_regs[i]) expect_reg(ro_regs[i].addr, ro_regs[i].reset, "reset value");
    expect_reg(A_WIN, 32'h0C0C, "reset value");
    expect_reg(A_IRQ, 32'h0, "reset value");
    expect_reg(A_BIST, 32'h0, "reset value");
    ahb_raw(1'b1, 1'b0, 3'd2, A_ID, '0, data, error, waits);
    if (waits != 0) fail("ID read with wait states");

    // RW registers with two patterns, RO registers ignore writes
    note("register access types");
    rw_pass(32'hFFFF_FFFF, "all ones");
    rw_pass(32'h5A3C_9617, "pattern");
    rw_pass(32'h0000_1700, "pattern");
    foreach (ro_regs[i]) ahb_write(ro_regs[i].addr, 32'hFFFF_FFFF);
    foreach (ro_regs[i]) expect_reg(ro_regs[i].addr, ro_regs[i].reset, "RO register after a write");
    foreach (rw_regs[i]) ahb_write(rw_regs[i].addr, rw_regs[i].reset);
    ahb_write(A_WIN, 32'h0C0C);

    // illegal sizes and unmapped addresses get ERROR and change nothing
    note("ERROR responses");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1'b1, 3'(size), A_CTRL, "size");
      expect_error(1'b0, 3'(size), A_WIN, "size");
      expect_error(1'b0, 3'(size), A_ID, "size");
    end
    expect_error(1'b1, 3'd0, A_TRK_BKG, "size");
    expect_error(1'b1, 3'd2, 12'h060, "unmapped");
    expect_error(1'b0, 3'd2, 12'h07C, "unmapped");
    expect_error(1'b1, 3'd2, A_HYP + 12'(8 * num_all), "unmapped");
    expect_error(1'b0, 3'd2, A_HYP + 12'(8 * num_all + 4), "unmapped");
    expect_error(1'b1, 3'd2, 12'h81C, "unmapped");
    expect_error(1'b0, 3'd2, 12'hFFC, "unmapped");
    foreach (rw_regs[i]) expect_reg(rw_regs[i].addr, rw_regs[i].reset, "after ERROR writes");
    expect_reg(A_WIN, 32'h0C0C, "after ERROR writes");

    // back-to-back transfers, a write then a read of the same register among them
    note("back-to-back transfers");
    bus_list = {};
    bus_list.push_back('{1'b1, 1'b1, 3'd2, A_WIN, 32'h0000_0305});
    bus_list.push_back('{1'b1, 1'b0, 3'd2, A_WIN, 32'h0});
    bus_list.push_back('{1'b1, 1'b1, 3'd2, A_GAIN, 32'h0000_7711});
    bus_list.push_back('{1'b1, 1'b0, 3'd2, A_GAIN, 32'h0});
    bus_list.push_back('{1'b1, 1'b0, 3'd2, A_ID, 32'h0});
    bus_list.push_back('{1'b1, 1'b1, 3'd2, A_TRK_BKG, 32'h0000_0A0B});
    bus_list.push_back('{1'b1, 1'b0, 3'd2, A_ID, 32'h0});
    bus_list.push_back('{1'b1, 1'b0, 3'd2, A_TRK_BKG, 32'h0});
    bus_list.push_back('{1'b1, 1'b0, 3'd2, A_WIN, 32'h0});
    bus_run(1'b0);
    foreach (bus_error[i]) if (bus_error[i]) fail($sformatf("ERROR in back-to-back transfer %0d", i));
    if (bus_rdata[1] !== 32'h0305 || bus_rdata[3] !== 32'h7711 || bus_rdata[4] !== 32'h4846_0001 ||
        bus_rdata[6] !== 32'h4846_0001 || bus_rdata[7] !== 32'h0A0B || bus_rdata[8] !== 32'h0305)
      fail($sformatf("back-to-back reads %08x %08x %08x %08x %08x %08x", bus_rdata[1], bus_rdata[3],
                     bus_rdata[4], bus_rdata[6], bus_rdata[7], bus_rdata[8]));

    // hready low from another slave holds our address phase
    note("hready low from another slave");
    @(posedge hclk);
    drive_address('{1'b0, 1'b1, 3'd2, A_TRK_BKG, 32'h0});
    @(posedge hclk);
    other_dphase <= #(DRIVE_NS) 1'b1;
    other_ready <= #(DRIVE_NS) 1'b0;
    hwdata <= #(DRIVE_NS) 32'h0000_DEAD;
    drive_address('{1'b1, 1'b1, 3'd2, A_TRK_BKG, 32'h0});
    repeat (3) @(posedge hclk);
    other_ready <= #(DRIVE_NS) 1'b1;
    @(posedge hclk);
    other_dphase <= #(DRIVE_NS) 1'b0;
    own_dphase <= #(DRIVE_NS) 1'b1;
    hwdata <= #(DRIVE_NS) 32'h0000_0123;
    drive_bus_idle();
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > WAIT_MAX + 1) fail("no response after hready low");
    end while (hreadyout !== 1'b1);
    if (hresp !== 1'b0) fail("ERROR after hready low");
    own_dphase <= #(DRIVE_NS) 1'b0;
    expect_reg(A_TRK_BKG, 32'h0123, "write held by hready low");

    // a read held the same way
    @(posedge hclk);
    drive_address('{1'b0, 1'b0, 3'd2, A_GAIN, 32'h0});
    @(posedge hclk);
    other_dphase <= #(DRIVE_NS) 1'b1;
    other_ready <= #(DRIVE_NS) 1'b0;
    drive_address('{1'b1, 1'b0, 3'd2, A_GAIN, 32'h0});
    repeat (2) @(posedge hclk);
    other_ready <= #(DRIVE_NS) 1'b1;
    @(posedge hclk);
    other_dphase <= #(DRIVE_NS) 1'b0;
    own_dphase <= #(DRIVE_NS) 1'b1;
    drive_bus_idle();
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > WAIT_MAX + 1) fail("no response after hready low");
    end while (hreadyout !== 1'b1);
    if (hresp !== 1'b0 || hrdata !== 32'h7711) fail($sformatf("read after hready low gives %08x", hrdata));
    own_dphase <= #(DRIVE_NS) 1'b0;

    // ignore transfers with hsel low
    note("hsel low and IDLE");
    ahb_raw(1'b0, 1'b1, 3'd2, A_WIN, 32'h0000_1010, data, error, waits);
    ahb_raw(1'b0, 1'b1, 3'd2, A_CTRL, 32'h0000_001C, data, error, waits);
    expect_reg(A_WIN, 32'h0305, "write with hsel low");
    expect_reg(A_CTRL, 32'h0, "write with hsel low");

    // answer IDLE with a zero-wait OKAY
    @(posedge hclk);
    hsel <= #(DRIVE_NS) 1'b1;
    htrans <= #(DRIVE_NS) 2'b00;
    haddr <= #(DRIVE_NS) A_CTRL;
    hwrite <= #(DRIVE_NS) 1'b1;
    @(posedge hclk);
    own_dphase <= #(DRIVE_NS) 1'b1;
    hwdata <= #(DRIVE_NS) 32'h0000_001C;
    drive_bus_idle();
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("IDLE transfer not answered with a zero-wait OKAY");
    own_dphase <= #(DRIVE_NS) 1'b0;
    expect_reg(A_CTRL, 32'h0, "IDLE write");

    // counters in mode 0, then CNT_CLEAR
    note("counters and CNT_CLEAR");
    ahb_write(A_WIN, 32'h0C0C);
    send_burst(37, 1'b0, 1);
    send_burst(23, 1'b1, 2);
    wait_core(200);
    expect_reg(A_CNT_OUT, 32'd37, "out-of-window events in mode 0");
    expect_reg(A_CNT_TURN, 32'd23, "in-window events in mode 0");
    expect_reg(A_CNT_FOLD, 32'd0, "no folds in mode 0");
    check_accounting("mode 0");
    ahb_write(A_CNT_CLEAR, 32'h0);
    expect_reg(A_CNT_OUT, 32'd0, "CNT_CLEAR");
    expect_reg(A_CNT_TURN, 32'd0, "CNT_CLEAR");
    expect_reg(A_CNT_FOLD, 32'd0, "CNT_CLEAR");
    offered_base = offered;

    // overflow the FIFO with in-window events at the full readout rate
    note("FIFO overflow");
    ahb_write(A_IRQ_EN, IRQ_DROP);
    send_burst(1500, 1'b1, 0);
    check_accounting("overflow");
    ahb_read(A_RO_DROP, drop);
    if (drop == 0) fail("no drop with in-window events at the full readout rate");
    wait_core(4);
    if (stat_irq !== 1'b1) fail("stat_irq low with IRQ.RO_DROP set and enabled");
    check_irq_done(IRQ_DROP, "overflow");
    ahb_write(A_CNT_CLEAR, 32'h0);
    offered_base = offered;
    drop_base = drop;

    // frames in tracking from mode 0, W1C of FRAME_DONE
    note("FRAME_DONE");
    ahb_write(A_TRK_FRAME, 32'd100);
    ahb_write(A_IRQ_EN, 32'h0);
    ahb_write(A_CTRL, MODE_TRACK);
    wait_frame(2000, "first frame");
    wait_frame(300, "second frame");
    @(negedge clk_core);
    if (frame_interval != 256)
      fail($sformatf("frames %0d cycles apart, TRK_FRAME of 100 runs as 256", frame_interval));
    check_status(ST_TRACKING, "tracking");
    ahb_write(A_CTRL, 32'h0);
    wait_core(600);
    if (stat_irq !== 1'b0) fail("stat_irq high with IRQ_EN clear");
    ahb_write(A_IRQ_EN, IRQ_FRAME);
    wait_core(4);
    if (stat_irq !== 1'b1) fail("stat_irq low with IRQ.FRAME_DONE set and enabled");
    check_irq_done(IRQ_FRAME, "frames");
    check_status(32'h0, "mode 0");

    // CFG_COMMIT with the partitions off stays pending
    ahb_write(A_CFG_COMMIT, 32'h0);
    check_status(ST_CFG_PENDING, "CFG_COMMIT in mode 0");

    // core reset alone, with ERROR at once from core registers
    note("core reset");
    ahb_write(A_THRESHOLD, 32'h1234);
    @(posedge clk_core);
    #2.0 core_rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    expect_error(1'b0, 3'd2, A_THRESHOLD, "read in core reset");
    expect_error(1'b1, 3'd2, A_CTRL, "write in core reset");
    expect_error(1'b0, 3'd2, A_STATUS, "read in core reset");
    expect_reg(A_ID, 32'h4846_0001, "ID in core reset");

    // a core read in flight when the core reset falls ends, ERROR or OKAY
    @(posedge clk_core);
    #1.1 core_rst_n = 1'b1;
    wait_core(40);
    fork
      begin
        repeat (2) @(posedge hclk);
        #3.0 core_rst_n = 1'b0;
      end
    join_none
    ahb_raw(1'b1, 1'b0, 3'd2, A_GAIN, '0, data, error, waits);
    note($sformatf("read in flight at the core reset ends with %s after %0d wait states",
                   error ? "ERROR" : "OKAY", waits));
    if (!error && data !== 32'h1040) fail($sformatf("read in flight at the core reset gives %08x", data));
    wait_core(20);
    @(posedge clk_core);
    #1.9 core_rst_n = 1'b1;
    wait_core(40);
    ctrl_value = '0;
    expect_reg(A_THRESHOLD, 32'h0, "THRESHOLD after the core reset");
    expect_reg(A_GAIN, 32'h1040, "GAIN after the core reset");
    check_status(32'h0, "after the core reset");
    note($sformatf("largest wait count %0d", max_waits));
  endtask

  // ---------------------------------------------------------------------
  // run bist

  task automatic bist_start(input string what);
    ahb_write(A_BIST, B_START);
    note($sformatf("BIST started %s", what));
  endtask

  task automatic expect_refused(input string what);
    logic [31:0] data;
    bist_start(what);
    wait_core(40);
    ahb_read(A_BIST, data);
    if (data[3:0] !== B_REFUSED[3:0]) fail($sformatf("BIST %s reads %01x, expected refused", what, data[3:0]));
    expect_reg(A_BIST_RESULT, 32'h0, {"BIST_RESULT after a refused start ", what});
  endtask

  // poll until done, checking that tracking entry waits
  task automatic wait_bist(input string what, input bit refused = 1'b0, input logic [31:0] result = '0);
    logic [31:0] data;
    logic [31:0] status;
    longint start;
    start = core_cycle;
    do begin
      wait_core(100);
      ahb_read(A_STATUS, status);
      ahb_read(A_BIST, data);
      if ((data & B_BUSY) != 0 && (status & ST_BIST_BUSY) == 0) fail("BIST.BUSY without STATUS.BIST_BUSY");
      if ((data & B_BUSY) != 0 && (status & (ST_ACQ_ON | ST_PWR_REQ | ST_TRACKING)) != (ST_ACQ_ON | ST_PWR_REQ))
        fail($sformatf("partitions left acquisition while BIST runs (STATUS %03x)", status));
      if (((data & B_REFUSED) != 0) != refused) fail($sformatf("BIST %s reads %01x", what, data[3:0]));
      if (core_cycle - start > BIST_LIMIT + 4000) fail($sformatf("BIST %s did not finish", what));
    end while ((data & B_DONE) == 0);
    if ((data & B_BUSY) != 0) fail("BIST.DONE with BUSY");
    note($sformatf("BIST %s done, seen %0d cycles after the start", what, core_cycle - start));

    // a March C- of 10N on 256 words takes at least that many cycles
    if (core_cycle - start < MARCH_OPS)
      fail($sformatf("BIST %s done within %0d cycles, shorter than a March C- of 10N", what, core_cycle - start));
    expect_reg(A_BIST_RESULT, result, {"BIST_RESULT ", what});
  endtask

  task automatic run_bist();
    logic [31:0] drop0;
    logic [31:0] drop1;
    logic [31:0] data;
    logic [31:0] out0;
    load_cases("bist", 1'b1);
    apply_setup();
    ahb_write(A_IRQ_EN, IRQ_BIST);

    // refused in tracking
    ahb_write(A_CTRL, MODE_TRACK | LOOP | WIN_AUTO);
    wait_core(100);
    expect_refused("in tracking");

    // run BIST under readout traffic, with the FIFO filled first
    start_acq(MODE_ACQ | LOOP | WIN_AUTO, "bist");
    start_traffic(1, 90, 12, 12);
    wait_core(1500);
    ahb_read(A_RO_DROP, drop0);
    bist_start("under readout traffic");
    wait_core(20);
    ahb_read(A_BIST, data);
    if ((data & 32'hF) !== B_BUSY) fail($sformatf("BIST reads %01x after START, expected busy", data[3:0]));
    wait_bist("under readout traffic");
    check_irq_done(IRQ_BIST, "BIST");
    stop_traffic();
    ahb_read(A_RO_DROP, drop1);
    if (drop1 == drop0) fail("no events dropped while BIST ran under traffic");
    wait_core(700);
    rebase_counts();

    // run a dwell, then refuse a start in the next
    ahb_write(A_IRQ_EN, 32'h1F);
    ahb_write(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO);
    run_dwells(0, 0, -1);
    wait_dwell_open(exp_dwell_len + TURNOVER_MAX + 4, 1'b1, "segment 1");
    open_segment(1, 0);
    expect_refused("during a dwell");
    end_segment(1);
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    finish_turnover(1);

    // defer tracking entry until BIST ends, and refuse a second start meanwhile
    bist_start("before tracking entry");
    ahb_write(A_CTRL, MODE_TRACK | LOOP | WIN_AUTO);
    wait_core(20);
    if (stat_acq_on !== 1'b1) fail("tracking entry not deferred during BIST");
    bist_start("while BIST runs");
    expect_masked(A_BIST, B_BUSY | B_REFUSED, 32'hF, "second start while BIST runs");
    wait_bist("before tracking entry", 1'b1);
    check_power_down("tracking entry after BIST");
    wait_frame(exp_trk_frame + 4000, "frame after BIST");
    expect_refused("in tracking after BIST");

    // defer power-down to mode 0 the same way
    start_acq(MODE_ACQ | LOOP | WIN_AUTO, "power-up after tracking");
    bist_start("before power-down");
    ahb_write(A_CTRL, LOOP | WIN_AUTO);
    wait_core(20);
    if (stat_acq_on !== 1'b1) fail("power-down not deferred during BIST");
    wait_bist("before power-down");
    check_power_down("power-down after BIST");

    // Under in-window traffic alone, any word that BIST writes and the filter
    // reads as an event would be counted in CNT_OUT.
    start_acq(MODE_ACQ | LOOP | WIN_AUTO, "power-up for BIST under in-window traffic");
    start_traffic(1, 100, 12, 12);
    wait_core(1500);
    ahb_read(A_CNT_OUT, out0);
    bist_start("under in-window traffic");
    wait_bist("under in-window traffic");
    stop_traffic();
    wait_core(700);
    expect_reg(A_CNT_OUT, out0, "CNT_OUT after BIST under in-window traffic");

    // In test mode SRAM read data is gated to 0 where it enters a register, so
    // every bank and the FIFO must fail. Both resets and the clamp are then
    // taken from their pins, which hold the same levels here.
    @(negedge clk_core);
    test_mode = 1'b1;
    bist_start("in test mode");
    wait_bist("in test mode", 1'b0, FIFO_FAIL | ((32'h1 << num_all) - 1));
    @(negedge clk_core);
    test_mode = 1'b0;
    check_irq_done(IRQ_BIST, "BIST in test mode");
    bist_start("after test mode");
    wait_bist("after test mode");
    ahb_write(A_CTRL, LOOP | WIN_AUTO);
    check_power_down("power-down after BIST in test mode");

    // every event offered, including those in the FIFO when BIST started
    check_accounting("bist");
  endtask

  // ---------------------------------------------------------------------
  // run edges

  task automatic run_edges();
    logic [31:0] drop;
    load_cases("edges", 1'b1);
    start_dwells(LOOP | WIN_AUTO, "edges");
    run_dwells(0, 2, -1);
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    finish_turnover(2);

    // run dwells with DWELL_LEN 10, which run as 64 cycles with no events
    note("DWELL_LEN below the minimum");
    ahb_write(A_DWELL_LEN, 32'd10);
    ahb_write(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO);
    wait_dwell_open(TURNOVER_MAX + 4000, 1'b0, "short dwell");
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    finish_quiet();
    dwell_rises_used = dwell_rises;
    expect_reg(A_RESULT, 32'h200, "empty dwell");
    expect_reg(A_RESULT_PEAK, 32'h0, "empty dwell");
    expect_reg(A_RESULT_TOTAL, 32'h0, "empty dwell");
    if (stat_lock !== 1'b0) fail("stat_lock high after an empty dwell");

    // a long dwell at the full readout rate into one bank word
    note("saturation dwell");
    apply_writes(3);
    ahb_write(A_IRQ_EN, 32'h1F);
    ahb_write(A_IRQ, 32'h1F);
    ahb_write(A_CTRL, MODE_ACQ | RUN | LOOP | WIN_AUTO);
    wait_dwell_open(TURNOVER_MAX + 4000, 1'b0, "segment 3");
    note("saturation dwell open");
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    start_segment(3);
    end_segment(3);
    finish_turnover(3);
    ahb_read(A_RO_DROP, drop);
    if (drop == 0) fail("no FIFO overflow in the saturation dwell");
    expect_masked(A_IRQ, IRQ_DROP | IRQ_DWELL, IRQ_DROP | IRQ_DWELL, "after the saturation dwell");
    check_accounting("edges");
    track_saturation();
  endtask

  // One tracking frame with 5000 events on window pixel 63 and 65536 on pixel
  // 0, one more than its count holds, so that it must stop at 65535. Both go at
  // a rate the filter keeps up with, and nothing is dropped. The first frame
  // runs at 256 cycles, and the long one is written just after it closes.
  localparam int TRK_SAT_FRAME = 205_000;
  localparam int TRK_SAT_FLOOD = 65_536;
  localparam int TRK_SAT_SIDE = 5000;

  task automatic track_saturation();
    logic [31:0] drop;
    longint weight;
    int centre;
    note("tracking saturation frame");
    ahb_write(A_CNT_CLEAR, 32'h0);
    ahb_read(A_RO_DROP, drop);
    offered_base = offered;
    drop_base = drop;
    ahb_write(A_TRK_BKG, 32'h0);
    ahb_write(A_TRK_FRAME, 32'd256);
    ahb_write(A_WIN, 32'h0C0C);
    @(negedge clk_core);
    frames_used = frame_count;
    ahb_write(A_CTRL, MODE_TRACK);
    check_power_down("tracking entry for the saturation frame");
    wait_frame(exp_trk_frame + 4000, "first frame before the saturation frame");
    ahb_write(A_TRK_FRAME, 32'(TRK_SAT_FRAME));

    // send the side pixel, then the flood
    for (int i = 0; i < TRK_SAT_SIDE; i++) begin
      traffic_tag = traffic_tag + 22'd13;
      drive_event(event_word(12 + 7, 12 + 7, traffic_tag));
      drive_idle();
    end
    for (int i = 0; i < TRK_SAT_FLOOD; i++) begin
      traffic_tag = traffic_tag + 22'd7;
      drive_event(event_word(12, 12, traffic_tag));
      drive_idle();
    end
    @(negedge clk_core);
    if (frame_count != frames_used || int'(core_cycle - frame_cycle) > TRK_SAT_FRAME - 2000)
      fail("the saturation frame closed before its events had passed");

    // centroid of 65535 at (0, 0) and the side count at (7, 7)
    wait_frame(TRK_SAT_FRAME + 64, "saturation frame");
    wait_core(LATENCY_MAX + 22);
    weight = 65535 + TRK_SAT_SIDE;
    centre = int'((256 * 7 * longint'(TRK_SAT_SIDE)) / weight);
    expect_reg(A_CENTROID, {5'd0, 11'(centre), 5'd0, 11'(centre)}, "saturation frame");
    if (stat_lock !== 1'b1) fail("stat_lock low after the saturation frame");
    ahb_write(A_CTRL, 32'h0);
    check_accounting("tracking saturation");
    expect_reg(A_RO_DROP, drop, "RO_DROP after the saturation frame");
  endtask

  // ---------------------------------------------------------------------
  // run hypotheses

  task automatic run_hypotheses();
    load_cases("hypotheses", 1'b1);
    start_dwells(LOOP | WIN_AUTO, "hypotheses");
    run_dwells(0, seg_count - 1, -1);
    close_dwells(seg_count - 1);
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    finish_quiet();
    check_accounting("hypotheses");
  endtask

  // ---------------------------------------------------------------------
  // runs dwell_cut and commit_mid

  task automatic run_dwell_case(input string name);
    load_cases(name, 1'b1);
    start_dwells(LOOP | WIN_AUTO, name);
    run_dwells(0, seg_count - 1, -1);
    close_dwells(seg_count - 1);
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    finish_quiet();
    check_accounting(name);
  endtask

  // ---------------------------------------------------------------------
  // run frame_cut

  // A dwell below threshold, frames that lock, then a dwell above threshold,
  // through whose turnover stat_lock must stay high.
  task automatic run_frame_cut();
    load_cases("frame_cut", 1'b1);
    start_dwells(LOOP | WIN_AUTO, "frame_cut");
    run_dwells(0, 0, -1);
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    finish_turnover(0);

    // tracking
    ahb_write(A_CTRL, MODE_TRACK | LOOP | WIN_AUTO);
    check_power_down("tracking entry");
    run_frames(1, seg_count - 2);

    // back to acquisition
    start_acq(MODE_ACQ | RUN | LOOP | WIN_AUTO, "power-up from tracking");
    run_dwells(seg_count - 1, seg_count - 1, -1);
    close_dwells(seg_count - 1);
    ahb_write(A_CTRL, MODE_ACQ | LOOP | WIN_AUTO);
    finish_quiet();
    check_accounting("frame_cut");
  endtask

  // ---------------------------------------------------------------------
  // writes placed on a chosen clk_core cycle

  // The clocks run free and exactly periodic, so the bench knows which
  // clk_core edges fall before any later time. A write started at an hclk
  // edge E raises the bridge's request at E + 40 ns and takes effect a fixed
  // number of clk_core cycles after the last clk_core edge before that. The
  // count of that edge is the write's key, and two writes whose keys differ
  // by n take effect exactly n cycles apart.
  function automatic longint cycle_at(input real at_ns);
    return core_cycle + longint'($floor((at_ns - core_edge_ns) / period_core));
  endfunction

  function automatic longint write_key();
    return cycle_at($realtime + 2.0 * HCLK_NS);
  endfunction

  // Keys of hclk edges m cycles apart differ by the whole part of
  // m x 20 / 7.142 or one more, so about one span in three can never be had.
  function automatic bit span_reachable(input longint span);
    int middle;
    longint whole;
    middle = int'(real'(span) * period_core / HCLK_NS);
    for (int m = middle - 2; m <= middle + 2; m++) begin
      whole = longint'($floor(HCLK_NS * real'(m) / period_core));
      if (span == whole || span == whole + 1) return 1'b1;
    end
    return 1'b0;
  endfunction

  // an hclk edge that has a later one whose key is span more than its own
  task automatic wait_pair_edge(input longint span, output longint key);
    int middle;
    int tries;
    bit found;
    found = 1'b0;
    tries = 0;
    middle = int'(real'(span) * period_core / HCLK_NS);
    while (!found) begin
      @(posedge hclk);
      key = write_key();
      for (int m = middle - 2; m <= middle + 2; m++)
        if (cycle_at($realtime + HCLK_NS * real'(m + 2)) == key + span) found = 1'b1;
      tries++;
      if (tries > 500) fail($sformatf("no two hclk edges with keys %0d apart", span));
    end
  endtask

  // the first hclk edge whose key is at least key
  task automatic wait_write_key(input longint key, output longint got);
    do begin
      @(posedge hclk);
      got = write_key();
    end while (got < key);
  endtask

  // write from the hclk edge that the caller has just waited for
  task automatic write_now(input logic [11:0] addr, input logic [31:0] data, input string what);
    xfer_t x;
    x = '{sel: 1'b1, write: 1'b1, size: 3'd2, addr: addr, data: data};
    bus_list = {x};
    bus_run(1'b1);
    if (bus_error[0]) fail($sformatf("%s: ERROR response at %03x", what, addr));
    if (addr == A_CTRL) begin
      ctrl_value = data;
      status_pwr_err = 1'b0;
    end
  endtask

  // a short core reset between the steps of a sweep
  task automatic core_restart();
    @(posedge clk_core);
    #1.3 core_rst_n = 1'b0;
    wait_core(4);
    #1.9 core_rst_n = 1'b1;
    wait_core(24);
    repeat (6) @(posedge hclk);
    ctrl_value = '0;
    status_pwr_err = 1'b0;
    exp_dwell_len = 32'h1000;
    exp_trk_frame = 32'h1000;
  endtask

  // ---------------------------------------------------------------------
  // runs track_leave and track_leave_late

  // Tracking is entered from mode 0, and mode 0 is written again so that it
  // takes effect at a chosen cycle around the first frame close, one cycle
  // later in each step. Events on one window pixel give every frame a valid
  // centroid, so a frame that has closed must give its steering word within
  // 128 cycles of stat_frame and set IRQ.FRAME_DONE, whenever tracking ends.
  // An offset counts from the frame close to the key of the write of mode 0,
  // which reaches the mode register a few cycles after its key. Where no two
  // hclk edges give the span from the entry, the frame is made a cycle or two
  // longer.
  localparam int LEAVE_FRAME = 280;
  localparam int LEAVE_CLOSE_FIRST = -6;
  localparam int LEAVE_CLOSE_LAST = 9;
  localparam int LEAVE_LATE_FIRST = 5;
  localparam int LEAVE_LATE_LAST = 44;
  localparam int LEAVE_LATE_STEP = 3;

  task automatic run_track_leave(input int first, input int last, input int step);
    longint key;
    longint got;
    longint close;
    int lead;
    int longer;
    int frame;
    int closed;
    logic [31:0] irq;
    closed = 0;
    frame = LEAVE_FRAME;
    ahb_write(A_TRK_FRAME, 32'(LEAVE_FRAME));
    ahb_write(A_GAIN, 32'h2080);
    start_traffic(2, 0, 12 + 3, 12 + 2);

    // time the first frame close from the key of the write that enters tracking
    @(posedge hclk);
    key = write_key();
    write_now(A_CTRL, MODE_TRACK | LOOP, "tracking entry");
    wait_frame(LEAVE_FRAME + 100, "first frame");
    lead = int'(frame_cycle - key);
    wait_core(LATENCY_MAX + 22);
    if (frame_latency < 0) fail("no steering word for the first frame");
    ahb_write(A_CTRL, LOOP);
    ahb_write(A_IRQ, 32'h1F);
    note($sformatf("first frame closes %0d cycles after the key of the write that enters tracking", lead));

    for (int offset = first; offset <= last; offset += step) begin
      longer = 0;
      while (!span_reachable(lead + longer + offset)) longer++;
      if (frame != LEAVE_FRAME + longer) begin
        frame = LEAVE_FRAME + longer;
        ahb_write(A_TRK_FRAME, 32'(frame));
      end
      wait_pair_edge(lead + longer + offset, key);
      close = key + lead + longer;
      write_now(A_CTRL, MODE_TRACK | LOOP, "tracking entry");
      wait_write_key(close + offset, got);
      if (got != close + offset) fail($sformatf("no hclk edge for offset %0d", offset));
      write_now(A_CTRL, LOOP, "tracking exit");
      while (core_cycle < close + LATENCY_MAX + 8) @(negedge clk_core);

      // the frame that closed before tracking ended is finished
      if (frame_count != frames_used) begin
        if (frame_count != frames_used + 1 || frame_cycle != close)
          fail($sformatf("offset %0d: frame closed in cycle %0d, expected in cycle %0d", offset, frame_cycle, close));
        frames_used = frame_count;
        if (frame_latency < 0 || frame_latency > LATENCY_MAX)
          fail($sformatf("tracking left at offset %0d: no steer_valid within %0d cycles of stat_frame",
                         offset, LATENCY_MAX));
        ahb_read(A_IRQ, irq);
        if ((irq & IRQ_FRAME) == 0)
          fail($sformatf("tracking left at offset %0d: steering word after %0d cycles, but IRQ %02x lacks FRAME_DONE",
                         offset, frame_latency, irq));
        ahb_write(A_IRQ, irq);
        closed++;
      end
    end
    stop_traffic();
    note($sformatf("%0d of %0d frames closed before tracking ended, each with its steering word and FRAME_DONE",
                   closed, (last - first) / step + 1));
    if (closed == 0) fail("tracking always ended before the frame closed");
  endtask

  // ---------------------------------------------------------------------
  // run timeout_write

  // The power board never answers, and CTRL is written again so that the
  // write takes effect from a few cycles before to a few cycles after the
  // power-good time-out. Either the write comes first (PWR_ERR set and no
  // request until the next write) or it wins (PWR_ERR clear and a new
  // request), so the outcome changes once along the sweep. The time-out
  // falls 4096 cycles after the request, which rises in the cycle after the
  // first write, so the second write meets it at a key PWR_TIMEOUT + 1 on.
  localparam int TIMEOUT_SWEEP = 3;

  task automatic run_timeout_write();
    longint key;
    longint got;
    longint fall;
    logic [31:0] status;
    bit retried;
    int first_count;
    int won_count;
    first_count = 0;
    won_count = 0;
    board_answer = 1'b0;
    for (int span = PWR_TIMEOUT + 1 - TIMEOUT_SWEEP; span <= PWR_TIMEOUT + 1 + TIMEOUT_SWEEP; span++) begin
      if (!span_reachable(span)) begin
        note($sformatf("no two hclk edges give a second write %0d cycles on", span));
        continue;
      end
      wait_pair_edge(span, key);
      write_now(A_CTRL, MODE_ACQ, "request");
      wait_req(1'b1, 64, "request");
      wait_write_key(key + span, got);
      if (got != key + span) fail($sformatf("no hclk edge for a write %0d cycles on", span));
      // follow the time-out through the monitor, which also sees a request low for one cycle
      fall = req_fall_cycle;
      write_now(A_CTRL, MODE_ACQ, "write at the time-out");
      while (req_fall_cycle == fall) begin
        @(negedge clk_core);
        if (core_cycle > key + span + 64) fail("no time-out");
      end
      fall = req_fall_cycle;
      wait_core(40);
      ahb_read(A_STATUS, status);
      @(negedge clk_core);
      retried = req_rise_cycle > fall;
      note($sformatf("second write keyed %0d cycles after the first: PWR_ERR %0d, %s", span, status[4],
                     retried ? $sformatf("new request %0d cycles after the time-out", req_rise_cycle - fall)
                             : "no new request"));
      if (status[4] && retried)
        fail($sformatf("CTRL written %0d cycles after the request's write: PWR_ERR set while pwr_acq_req rose again",
                       span));
      if (!status[4] && !retried)
        fail($sformatf("CTRL written %0d cycles after the request's write: PWR_ERR clear and no new request", span));
      if (retried) won_count++;
      else if (won_count > 0) fail($sformatf("write %0d cycles on came first after an earlier write that won", span));
      else first_count++;
      core_restart();
    end
    if (first_count == 0 || won_count == 0) fail("the writes did not straddle the time-out");

    // A core reset that falls in the cycle after the time-out's edge, while
    // that edge's power error is still to reach IRQ, clears it with the rest
    // of the core: after the release neither IRQ.PWR_ERR nor STATUS.PWR_ERR
    // is set.
    write_now(A_CTRL, MODE_ACQ, "request before a reset at the time-out");
    wait_req(1'b1, 64, "request before a reset at the time-out");
    fall = core_cycle;
    do begin
      @(negedge clk_core);
      if (core_cycle > fall + PWR_TIMEOUT + 64) fail("no time-out before the reset");
    end while (pwr_acq_req !== 1'b0);
    core_rst_n = 1'b0;
    note("core_rst_n asserted half a cycle after the time-out's edge");
    wait_core(4);
    #1.9 core_rst_n = 1'b1;
    wait_core(24);
    repeat (6) @(posedge hclk);
    ctrl_value = '0;
    status_pwr_err = 1'b0;
    exp_dwell_len = 32'h1000;
    exp_trk_frame = 32'h1000;
    expect_reg(A_IRQ, 32'h0, "IRQ after a core reset in the cycle after the time-out");
    check_status(32'h0, "after a core reset in the cycle after the time-out");
  endtask

  // ---------------------------------------------------------------------
  // run power_redo

  // A power-down to tracking runs, mode 1 is written meanwhile, and the
  // board drops pwr_acq_good just after the edge at which pwr_acq_req falls.
  // The request that follows at once must wait for power-good and then power
  // up normally, with no error.
  task automatic run_power_redo();
    longint rise;
    int waited;
    logic [31:0] status;
    ahb_write(A_DWELL_LEN, 32'd2000);
    ahb_write(A_THRESHOLD, 32'h3F_FFFF);
    ahb_write(A_CFG_COMMIT, 32'h0);
    ahb_write(A_IRQ_EN, 32'h1F);
    start_acq(MODE_ACQ | LOOP, "first power-up");
    ahb_write(A_CTRL, MODE_ACQ | RUN | LOOP);
    wait_dwell_open(TURNOVER_MAX + 4000, 1'b0, "power_redo dwell");
    wait_core(200);

    // power-down to tracking, then mode 1 while it runs
    fork
      begin
        @(negedge pwr_acq_req);
        #0.4 pwr_acq_good = 1'b0;
      end
    join_none
    dwell_short_ok = 1'b1;
    ahb_write(A_CTRL, MODE_TRACK | LOOP);
    ahb_write(A_CTRL, MODE_ACQ | LOOP);
    if (stat_acq_on !== 1'b1) fail("power-down over before mode 1 was written");
    check_power_down("power-down with mode 1 pending");
    dwell_short_ok = 1'b0;

    // the next request waits for power-good
    wait_req(1'b1, 64, "request after the power-down");
    @(negedge clk_core);
    rise = req_rise_cycle;
    note($sformatf("new request %0d cycles after pwr_acq_req and pwr_acq_good fell", rise - req_fall_cycle));
    waited = 0;
    while (stat_acq_on !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (pwr_acq_req !== 1'b1) begin
        ahb_read(A_STATUS, status);
        fail($sformatf("pwr_acq_req fell %0d cycles after the request that followed the power-down, STATUS %03x",
                       req_fall_cycle - rise, status));
      end
      if (waited > PWR_TIMEOUT + 1000) fail("no power-up after the power-down");
    end
    @(negedge clk_core);
    note($sformatf("partitions on %0d cycles after the new request", acq_on_rise_cycle - rise));
    check_status(ST_ACQ_ON | ST_PWR_REQ, "power-up after the power-down");
    expect_masked(A_IRQ, 32'h0, IRQ_PWR, "power-up after the power-down");
    ahb_write(A_CTRL, 32'h0);
    check_power_down("power_redo end");
  endtask

  // ---------------------------------------------------------------------
  // run copy_commit

  // Set A is committed with the partitions off, set B goes into the shadow
  // registers, and CFG_COMMIT is written to take effect at a chosen cycle of
  // the power-up, one cycle later in each step across the configuration
  // copy. The first dwell must then give the model's result of one whole
  // set: set B when the power-up copied it, or set A when the commit came
  // too late and is still pending. Segment 0 of the case holds the dwell's
  // events and set B's result, segment 1 set A's result, and the writes of
  // segments 0 and 1 turn the shadow registers into set B and set A. An
  // offset counts from the first clk_core edge with pwr_acq_good high to the
  // key of CFG_COMMIT. Where no two hclk edges give the span from the write
  // of mode 1, the board answers a cycle or two later.
  localparam int COPY_FIRST = 67;
  localparam int COPY_AFTER = 4;

  task automatic run_copy_commit();
    longint key;
    longint got;
    longint good_cycle;
    int lead;
    int longer;
    int last;
    int seg;
    int copied;
    int late;
    string when;
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] peak;
    logic [31:0] total;
    load_cases("copy_commit", 1'b1);
    apply_setup();
    lead = -1;
    copied = 0;
    late = 0;
    last = COPY_FIRST + 2 * num_hyp + 2 + COPY_AFTER;

    // The first step times power-good from the key of the write of mode 1,
    // with its commit well before the copy.
    for (int offset = COPY_FIRST - 8; offset <= last; offset++) begin
      if (offset > COPY_FIRST - 8 && offset < COPY_FIRST) continue;
      apply_writes(1);
      ahb_write(A_CFG_COMMIT, 32'h0);
      apply_writes(0);
      longer = 0;
      if (lead < 0) begin
        @(posedge hclk);
        key = write_key();
      end else begin
        while (!span_reachable(lead + longer + offset)) longer++;
        board_on_ns = BOARD_ON_NS + period_core * real'(longer);
        wait_pair_edge(lead + longer + offset, key);
      end
      write_now(A_CTRL, MODE_ACQ, "power-up");
      wait (pwr_acq_good === 1'b1);
      @(posedge clk_core);
      @(negedge clk_core);
      good_cycle = good_rise_cycle;
      if (lead < 0) lead = int'(good_cycle - key);
      else if (good_cycle != key + lead + longer)
        fail($sformatf("power-good in cycle %0d, expected in cycle %0d", good_cycle, key + lead + longer));
      wait_write_key(good_cycle + offset, got);
      if (lead >= 0 && offset >= COPY_FIRST && got != good_cycle + offset)
        fail($sformatf("no hclk edge for offset %0d", offset));
      write_now(A_CFG_COMMIT, 32'h0, "commit during the power-up");
      wait_acq_on(1'b1, 3000, "copy_commit power-up");
      ahb_read(A_STATUS, status);
      seg = status[6] ? 1 : 0;

      // the first dwell, then off again
      ahb_write(A_CTRL, MODE_ACQ | RUN);
      wait_dwell_open(1000, 1'b0, "copy_commit dwell");
      start_segment(0);
      ahb_write(A_CTRL, MODE_ACQ);
      wait_sender();
      wait_dwell(1'b0, exp_dwell_len + 4, "copy_commit dwell");
      ahb_write(A_CTRL, 32'h0);
      check_power_down("copy_commit power-down");
      ahb_read(A_RESULT, result);
      ahb_read(A_RESULT_PEAK, peak);
      ahb_read(A_RESULT_TOTAL, total);
      when = seg ? "pending after the power-up, so set A expected" : "copied at the power-up, so set B expected";
      note($sformatf("CFG_COMMIT at offset %0d, %s: RESULT %03x, peak %0d, total %0d", int'(got - good_cycle),
                     when, result, peak, total));
      if (result !== ex(seg, 0) || peak !== ex(seg, 1) || total !== ex(seg, 2))
        fail({$sformatf("CFG_COMMIT at offset %0d, %s: first dwell gives RESULT %03x, peak %0d, total %0d, ",
                        int'(got - good_cycle), when, result, peak, total),
              $sformatf("where set B gives %03x, %0d, %0d and set A %03x, %0d, %0d",
                        ex(0, 0), ex(0, 1), ex(0, 2), ex(1, 0), ex(1, 1), ex(1, 2))});
      if (stat_lock !== ex_flag(seg, F_LOCK))
        fail($sformatf("CFG_COMMIT at offset %0d: stat_lock %0d after the first dwell", int'(got - good_cycle), stat_lock));
      wait (pwr_acq_good === 1'b0);

      // a commit that missed the copy leaves every later one pending too
      if (offset >= COPY_FIRST) begin
        if (seg == 1) late++;
        else if (late > 0) fail($sformatf("CFG_COMMIT at offset %0d copied after an earlier one that was not", offset));
        else copied++;
      end
    end

    // the steps cover the whole copy, which ends before the first late commit
    board_on_ns = BOARD_ON_NS;
    note($sformatf("%0d commits copied at the power-up, %0d left pending", copied, late));
    if (late == 0 || copied < 2 * num_hyp + 2) fail("the commits did not cover the configuration copy");
  endtask

  // ---------------------------------------------------------------------
  // run bist_power

  // Power-good is lost while BIST runs, and a power-up starts shortly before
  // the 16384-cycle partition time-out, so that its copy and clear pass run
  // when the time-out comes. BIST must still end with DONE, reporting every
  // partition as not run and no bank as failed. The loss is then repeated
  // with the partitions left off, and BIST must end at the time-out with the
  // bank clear left to the next power-up.
  localparam int BIST_LOSS_AFTER = 60;
  localparam int BIST_POWER_LEAD = 330;
  localparam int BIST_OFF_MARGIN = 600;
  localparam logic [31:0] ALL_NOT_RUN = 32'h00F0_0000;

  // start BIST with the partitions on and drop power-good soon after
  task automatic bist_lose_power(input string what, output longint start);
    start_acq(MODE_ACQ, what);
    bist_start("with the partitions on");
    start = core_cycle;
    wait_core(BIST_LOSS_AFTER);
    board_answer = 1'b0;
    #(DRIVE_NS) pwr_acq_good = 1'b0;
    wait_acq_on(1'b0, 16, "power-good loss during BIST");
    wait_req(1'b0, 16, "power-good loss during BIST");
    status_pwr_err = 1'b1;
    expect_masked(A_BIST, B_BUSY, 32'hF, "BIST after the power-good loss");
  endtask

  task automatic run_bist_power();
    longint start;
    logic [31:0] data;
    logic [31:0] result;
    ahb_write(A_IRQ_EN, IRQ_BIST | IRQ_PWR);
    bist_lose_power("first power-up", start);

    // power up so that the copy and clear pass meet the time-out
    wait_core(int'(start + BIST_LIMIT - BIST_POWER_LEAD - core_cycle));
    board_answer = 1'b1;
    start_acq(MODE_ACQ, "power-up before the BIST time-out");
    note($sformatf("power requested %0d cycles before the BIST time-out", start + BIST_LIMIT - req_rise_cycle));
    do begin
      wait_core(100);
      ahb_read(A_BIST, data);
      if (core_cycle - start > BIST_LIMIT + 3000)
        fail($sformatf("BIST reads %01x %0d cycles after START, with power-good lost during it and a power-up at the time-out",
                       data[3:0], core_cycle - start));
    end while (data[2] == 1'b0);
    if (data[3:0] !== B_DONE[3:0]) fail($sformatf("BIST reads %01x at its end", data[3:0]));
    ahb_read(A_BIST_RESULT, result);
    note($sformatf("BIST done %0d cycles after START, BIST_RESULT %08x", core_cycle - start, result));
    if ((result & ((32'h1 << num_all) - 1)) != 0 || $countones(result >> num_all) != 4)
      fail($sformatf("BIST_RESULT %08x, expected no bank failed and four partitions not run", result));
    check_irq_done(IRQ_BIST, "BIST with power-good lost");
    ahb_write(A_CTRL, 32'h0);
    check_power_down("bist_power end");

    // lose power-good again and leave the partitions off
    wait (pwr_acq_good === 1'b0);
    bist_lose_power("second power-up", start);
    do begin
      wait_core(100);
      ahb_read(A_BIST, data);
      if (core_cycle - start > BIST_LIMIT + BIST_OFF_MARGIN)
        fail($sformatf("BIST reads %01x %0d cycles after START, with power-good lost during it and no power-up",
                       data[3:0], core_cycle - start));
    end while (data[2] == 1'b0);
    note($sformatf("BIST done %0d cycles after START with the partitions off", core_cycle - start));
    if (core_cycle - start < BIST_LIMIT)
      fail($sformatf("BIST done %0d cycles after START, before the partition time-out", core_cycle - start));
    if (data[3:0] !== B_DONE[3:0]) fail($sformatf("BIST reads %01x at its end with the partitions off", data[3:0]));
    expect_reg(A_BIST_RESULT, ALL_NOT_RUN, "BIST_RESULT with the partitions off");
    check_status(32'h0, "BIST done with the partitions off");
    check_irq_done(IRQ_BIST, "BIST with the partitions off");

    // the next power-up takes its copy and clear pass as usual
    board_answer = 1'b1;
    start_acq(MODE_ACQ, "power-up after BIST with the partitions off");
    ahb_write(A_CTRL, 32'h0);
    check_power_down("bist_power end with the partitions off");
  endtask

  // ---------------------------------------------------------------------
  // run loop_abort

  // Dwells with a beacon and CTRL.LOOP set. The first turnover gives the
  // time from the dwell's close to its steering word. In each later step
  // pwr_acq_good falls a few cycles before the steering word of the next
  // turnover would come, so that the turnover ends without a result, and
  // after a new power-up the first dwell's steering word must match the
  // model, whose integrators never took the aborted step. The odd segments
  // of the case are the aborted dwells, the even ones the dwells after each
  // power-up.
  localparam int ABORT_STEPS = 3;
  localparam int ABORT_LEAD [ABORT_STEPS] = '{7, 9, 11};

  task automatic run_loop_abort();
    int delay;
    int seg;
    load_cases("loop_abort", 1'b1);
    start_dwells(LOOP, "first power-up");
    run_dwells(0, 0, -1);
    wait_dwell(1'b0, exp_dwell_len + 4, "segment 0");
    @(negedge clk_core);
    while (turn_pulses == 0) begin
      @(negedge clk_core);
      if (core_cycle - dwell_fall_cycle > TURNOVER_MAX) fail("no steering word in the first turnover");
    end
    delay = int'(steer_cycle - dwell_fall_cycle);
    note($sformatf("steering word %0d cycles after the dwell closed", delay));

    for (int step = 0; step < ABORT_STEPS; step++) begin
      seg = 2 * step + 1;

      // the dwell whose turnover loses power-good
      wait_dwell_open(exp_dwell_len + TURNOVER_MAX + 4, 1'b1, $sformatf("segment %0d", seg));
      open_segment(seg, seg - 1);
      end_segment(seg);
      wait_dwell(1'b0, exp_dwell_len + 4, $sformatf("segment %0d", seg));
      @(negedge clk_core);
      while (core_cycle < dwell_fall_cycle + delay - ABORT_LEAD[step]) @(negedge clk_core);
      @(posedge clk_core);
      board_answer = 1'b0;
      #(DRIVE_NS) pwr_acq_good = 1'b0;
      wait_acq_on(1'b0, 16, "power-good loss");
      wait_req(1'b0, 16, "power-good loss");
      wait_core(40);
      if (turn_pulses != 0)
        fail($sformatf("segment %0d: steering word with power-good lost %0d cycles before it", seg, ABORT_LEAD[step]));
      note($sformatf("segment %0d: power-good lost %0d cycles before the steering word", seg, ABORT_LEAD[step]));
      status_pwr_err = 1'b1;

      // power up again, and the next dwell steers from the integrators of before
      board_answer = 1'b1;
      start_acq(MODE_ACQ | RUN | LOOP, $sformatf("power-up after segment %0d", seg));
      run_dwells(seg + 1, seg + 1, -1);
    end
    close_dwells(2 * ABORT_STEPS);
    ahb_write(A_CTRL, MODE_ACQ | LOOP);
    finish_quiet();
  endtask

  // ---------------------------------------------------------------------
  // run read_reset

  // A read of TRK_BKG, and a core reset of 0.6 to 4 ns that asserts 40 to
  // 70 ns after the read's address phase, while the core side takes the read
  // and acknowledges it. The read must end with ERROR, or with OKAY and the
  // value that the register held.
  localparam int READ_RESET_WIDTHS = 4;
  localparam real READ_RESET_WIDTH [READ_RESET_WIDTHS] = '{0.6, 1.5, 2.5, 4.0};

  task automatic run_read_reset();
    xfer_t x;
    int cases;
    int misses;
    logic waiting;
    cases = 0;
    misses = 0;
    x = '{sel: 1'b1, write: 1'b0, size: 3'd2, addr: A_TRK_BKG, data: 32'h0};
    for (int w = 0; w < READ_RESET_WIDTHS; w++) begin
      for (int delay = 40; delay <= 70; delay += 3) begin
        ahb_write(A_TRK_BKG, 32'h4DC1);
        @(posedge hclk);
        waiting = 1'b0;
        bus_list = {x};
        fork
          bus_run(1'b1);
          begin
            #(HCLK_NS + real'(delay));
            waiting = own_dphase && !hreadyout;
            core_rst_n = 1'b0;
            #(READ_RESET_WIDTH[w]);
            core_rst_n = 1'b1;
          end
        join
        if (waiting) cases++;
        if (!bus_error[0] && bus_rdata[0] !== 32'h4DC1) begin
          misses++;
          note($sformatf("reset of %.1f ns %0d ns after the address phase: read ends with OKAY and %08x",
                         READ_RESET_WIDTH[w], delay, bus_rdata[0]));
        end
        wait_core(60);
        ctrl_value = '0;
      end
    end
    note($sformatf("%0d resets fell while the read waited on the core side", cases));
    if (cases == 0) fail("no reset fell while the read waited");
    if (misses != 0)
      fail($sformatf("%0d of %0d reads crossed by a short core reset ended with OKAY and a value TRK_BKG did not hold",
                     misses, cases));
  endtask

  // ---------------------------------------------------------------------
  // run bist_bank

  // One bank fails BIST, its read data held at 0 by a force that a bench
  // target outside the gate-level runs binds in. +fault_bank gives the bit
  // k x NUM_HYP + h of that bank, which BIST_RESULT must set alone among the
  // 4 x NUM_HYP bank bits.
  task automatic run_bist_bank();
    int bank;
    longint start;
    logic [31:0] data;
    logic [31:0] result;
    logic [31:0] banks;
    if (!$value$plusargs("fault_bank=%d", bank)) fail("bist_bank needs +fault_bank and the bank fault bound in");
    if (bank < 0 || bank >= num_all) fail($sformatf("+fault_bank=%0d with %0d banks", bank, num_all));
    ahb_write(A_IRQ_EN, IRQ_BIST);
    start_acq(MODE_ACQ, "power-up");
    bist_start($sformatf("with bank %0d failing", bank));
    start = core_cycle;
    do begin
      wait_core(200);
      ahb_read(A_BIST, data);
      if (core_cycle - start > BIST_LIMIT + 4000) fail("BIST did not finish");
    end while (data[2] == 1'b0);
    ahb_read(A_BIST_RESULT, result);
    banks = result & ((32'h1 << num_all) - 1);
    note($sformatf("BIST done, BIST_RESULT %08x", result));
    if (banks !== (32'h1 << bank))
      fail($sformatf("BIST_RESULT %08x gives bank bits %04x, expected bank %0d alone", result, banks, bank));
    ahb_write(A_CTRL, 32'h0);
    check_power_down("bist_bank end");
  endtask

  // ---------------------------------------------------------------------
  // main

  // Each test lives in its own process, which keeps each generated C++
  // function small enough to compile in reasonable time. The flags start
  // known because gate simulation fills uninitialised variables at random.
  logic run_go = 1'b0;
  logic run_done = 1'b0;
  string test_list [$];

  // split +test=a+b into the tests that one run takes in turn
  task automatic parse_tests(input string arg);
    int from;
    from = 0;
    for (int i = 0; i <= arg.len(); i++) begin
      if (i == arg.len() || arg[i] == "+") begin
        test_list.push_back(arg.substr(from, i - 1));
        from = i + 1;
      end
    end
  endtask

  initial begin
    string arg;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", arg)) arg = "workload";
    trace_bus = $test$plusargs("trace_bus");
    parse_tests(arg);
    foreach (test_list[i]) begin
      test_name = test_list[i];
      if (!(test_name inside {"workload", "dwell", "track", "power", "reset_ro", "reset_core", "reset_ahb",
                              "ahb", "bist", "edges", "hypotheses", "dwell_cut", "frame_cut", "commit_mid",
                              "track_leave", "track_leave_late", "timeout_write", "power_redo", "copy_commit",
                              "bist_power", "loop_abort", "read_reset", "bist_bank"}))
        fail($sformatf("unknown test %s", test_name));
    end

    // every test from its own reset, with the partitions' supply off
    foreach (test_list[i]) begin
      test_name = test_list[i];
      if (i > 0) begin
        core_rst_n = 1'b0;
        ro_rst_n = 1'b0;
        hresetn = 1'b0;
        wait (pwr_acq_good === 1'b0);
      end
      init_bench();
      note($sformatf("start, clk_core period %.3f ns, NUM_HYP %0d", period_core, num_hyp));
      reset_all();
      note("out of reset");
      run_done = 1'b0;
      run_go = 1'b1;
      wait (run_done === 1'b1);
      run_go = 1'b0;
      note($sformatf("done after %0d core cycles, largest wait count %0d", core_cycle, max_waits));
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "dwell") begin
      run_dwell_test();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "track") begin
      run_track();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "power") begin
      run_power();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "reset_ro") begin
      run_reset_ro();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "reset_ahb") begin
      run_reset_ahb();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "ahb") begin
      run_ahb();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "bist") begin
      run_bist();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "edges") begin
      run_edges();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "hypotheses") begin
      run_hypotheses();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "dwell_cut") begin
      run_dwell_case("dwell_cut");
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "frame_cut") begin
      run_frame_cut();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "commit_mid") begin
      run_dwell_case("commit_mid");
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "track_leave") begin
      run_track_leave(LEAVE_CLOSE_FIRST, LEAVE_CLOSE_LAST, 1);
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "track_leave_late") begin
      run_track_leave(LEAVE_LATE_FIRST, LEAVE_LATE_LAST, LEAVE_LATE_STEP);
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "timeout_write") begin
      run_timeout_write();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "power_redo") begin
      run_power_redo();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "copy_commit") begin
      run_copy_commit();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "bist_power") begin
      run_bist_power();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "loop_abort") begin
      run_loop_abort();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "read_reset") begin
      run_read_reset();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

  initial forever begin
    wait (run_go === 1'b1);
    if (test_name == "bist_bank") begin
      run_bist_bank();
      run_done = 1'b1;
    end
    wait (run_go === 1'b0);
  end

endmodule
