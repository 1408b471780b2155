// AHB bridge unit testbench

`timescale 1ns/1ps

module bridge_tb;

  import sync_meta::*;

  // clocks, with core edges on odd picoseconds so that they never meet hclk edges
  localparam realtime HCLK_HALF = 10.0;
  localparam realtime CORE_HALF = 3.571;
  localparam realtime CORE_PHASE = 3.331;
  localparam realtime DRIVE = 1.0;

  // limits
  localparam int WAIT_MAX = 16;
  localparam int HANG_CYCLES = 64;
  localparam realtime SETTLE = 200.0;

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_DWELL_LEN = 12'h014;
  localparam logic [11:0] A_WIN = 12'h01C;
  localparam logic [11:0] A_TRK_BKG = 12'h02C;
  localparam logic [11:0] A_LAST = 12'h05C;
  localparam logic [11:0] A_HYP = 12'h080;
  localparam logic [11:0] A_HYP_END = A_HYP + 12'(8 * hawfinch_pkg::NUM_HYP_ALL);
  localparam logic [31:0] ID_VALUE = 32'h4846_0001;

  // responses
  localparam int R_NONE = 0;
  localparam int R_OKAY = 1;
  localparam int R_ERROR = 2;
  localparam int R_LOST = 3;
  localparam int R_UNSENT = 4;

  // scenarios
  localparam int S_SANITY = 0;
  localparam int S_READ_RESET = 1;
  localparam int S_WRITE_RESET = 2;
  localparam int S_BUS_RESET = 3;
  localparam int S_RANDOM = 4;
  localparam int S_COUNT = 5;

  function automatic string scenario_name(input int index);
    case (index)
      S_SANITY: return "sanity";
      S_READ_RESET: return "read_reset";
      S_WRITE_RESET: return "write_reset";
      S_BUS_RESET: return "bus_reset";
      default: return "random";
    endcase
  endfunction

  // ports
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic clk_core;
  logic core_reset_pin;
  wire core_rst_n;
  wire reg_request;
  wire reg_write;
  wire [11:0] reg_addr;
  wire [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // ---------------------------------------------------------------------
  // design

  rst_sync u_core_rst_sync (
    .clk(clk_core),
    .rst_n_in(core_reset_pin),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // A single slave, so its hreadyout is the bus's hready
  ahb_bridge dut (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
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

  initial begin
    hclk = 1'b0;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  initial begin
    clk_core = 1'b0;
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(CORE_HALF);
      clk_core = 1'b0;
      #(CORE_HALF);
    end
  end

  // ---------------------------------------------------------------------
  // bench state

  // kinds of check
  localparam int K_BUS = 0;
  localparam int K_WAITS = 1;
  localparam int K_DATA = 2;
  localparam int K_OKAY_LOST = 3;
  localparam int K_ERROR_EXEC = 4;
  localparam int K_LATE_EXEC = 5;
  localparam int K_FOREIGN = 6;
  localparam int K_HOLD = 7;
  localparam int K_DROPPED = 8;
  localparam int K_ILLEGAL = 9;
  localparam int K_COVER = 10;
  localparam int K_COUNT = 11;

  function automatic string check_name(input int index);
    case (index)
      K_BUS: return "bus protocol";
      K_WAITS: return "wait states";
      K_DATA: return "read data";
      K_OKAY_LOST: return "OKAY not executed";
      K_ERROR_EXEC: return "ERROR but executed";
      K_LATE_EXEC: return "executed after its core reset";
      K_FOREIGN: return "access not sent";
      K_HOLD: return "address or data moved while crossing";
      K_DROPPED: return "passed access lost";
      K_ILLEGAL: return "illegal access";
      default: return "coverage";
    endcase
  endfunction

  int by_check [S_COUNT][K_COUNT];

  int print_max;
  int scenario;
  string setting;
  string point;
  int failures [S_COUNT];
  int unsigned rnd_state;

  function automatic int unsigned rnd();
    rnd_state ^= rnd_state << 13;
    rnd_state ^= rnd_state >> 17;
    rnd_state ^= rnd_state << 5;
    return rnd_state;
  endfunction

  // Count a failed check, and print the first few of each kind in each scenario
  function automatic void fail_at(input int check, input realtime when, input string message);
    failures[scenario]++;
    by_check[scenario][check]++;
    if (by_check[scenario][check] <= print_max)
      $display("bridge_tb: FAIL %s [%s%s] at %0.3f ns: %s", scenario_name(scenario), setting, point, when,
               message);
  endfunction

  function automatic void fail(input int check, input string message);
    fail_at(check, $realtime, message);
  endfunction

  // ---------------------------------------------------------------------
  // transfers, as sent by the master and as executed by the core side

  localparam int XFER_MAX = 16384;
  logic x_write [XFER_MAX];
  logic [2:0] x_size [XFER_MAX];
  logic [11:0] x_addr [XFER_MAX];
  logic [31:0] x_wdata [XFER_MAX];
  bit x_core [XFER_MAX];
  int x_resp [XFER_MAX];
  logic [31:0] x_rdata [XFER_MAX];
  int x_waits [XFER_MAX];
  realtime x_issue [XFER_MAX];
  realtime x_done [XFER_MAX];
  int x_execs [XFER_MAX];
  realtime x_exec_at [XFER_MAX];
  logic [31:0] x_exec_value [XFER_MAX];
  bit x_passed [XFER_MAX];
  int xfer_count;
  int checked_upto;
  int write_serial;

  // the two newest core transfers whose address phase was taken
  int recent [2];

  function automatic string kind(input logic write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  function automatic bit mapped(input logic [11:0] addr);
    return addr <= A_LAST || (addr >= A_HYP && addr < A_HYP_END);
  endfunction

  function automatic int add_xfer(input logic write, input logic [2:0] size, input logic [11:0] addr,
                                  input logic [31:0] data);
    int id;
    id = xfer_count;
    if (id >= XFER_MAX) $fatal(1, "bridge_tb: more than %0d transfers", XFER_MAX);
    xfer_count++;
    x_write[id] = write;
    x_size[id] = size;
    x_addr[id] = addr;
    x_wdata[id] = data;
    x_core[id] = size == 3'd2 && addr[1:0] == 2'b00 && mapped(addr) && addr != A_ID;
    x_resp[id] = R_NONE;
    x_rdata[id] = '0;
    x_waits[id] = 0;
    x_issue[id] = -1.0;
    x_done[id] = -1.0;
    x_execs[id] = 0;
    x_exec_at[id] = -1.0;
    x_exec_value[id] = '0;
    x_passed[id] = 1'b0;
    return id;
  endfunction

  // Give every write its own data, so that an executed write names its transfer
  function automatic logic [31:0] fresh_data();
    write_serial++;
    return {4'hD, 12'(rnd()), 16'(write_serial)};
  endfunction

  function automatic int add_write(input logic [11:0] addr);
    return add_xfer(1'b1, 3'd2, addr, fresh_data());
  endfunction

  function automatic int add_read(input logic [11:0] addr);
    return add_xfer(1'b0, 3'd2, addr, '0);
  endfunction

  function automatic logic [11:0] random_core_addr();
    int span;
    int word;
    span = int'(A_LAST) / 4 + 1 + 2 * hawfinch_pkg::NUM_HYP_ALL;
    word = 1 + int'(rnd() % (span - 1));
    if (word < int'(A_LAST) / 4 + 1) return 12'(4 * word);
    return A_HYP + 12'(4 * (word - int'(A_LAST) / 4 - 1));
  endfunction

  function automatic int add_illegal();
    case (rnd() % 3)
      0: return add_xfer(rnd() % 2, 3'd1, random_core_addr(), fresh_data());
      1: return add_xfer(rnd() % 2, 3'd2, random_core_addr() | 12'h2, fresh_data());
      default: return add_xfer(rnd() % 2, 3'd2, (rnd() % 2) ? 12'h060 + 12'(4 * (rnd() % 8)) : A_HYP_END,
                               fresh_data());
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // register model on the core side, with reset values that are never 0

  logic [31:0] bank [64];
  logic [31:0] shadow [64];
  bit shadow_on;

  function automatic logic [31:0] reset_value(input int word);
    return 32'hC0DE_0000 | 32'(word << 2);
  endfunction

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 64; i++) bank[i] <= reset_value(i);
      reg_rdata <= '0;
    end else if (reg_request === 1'b1) begin
      core_executed(reg_write, reg_addr, reg_wdata, bank[reg_addr[7:2]]);
      reg_rdata <= bank[reg_addr[7:2]];
      if (reg_write) bank[reg_addr[7:2]] <= reg_wdata;
    end
  end

  // Match an access the core side executed to the transfer in flight
  task automatic core_executed(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                               input logic [31:0] value);
    int found;
    bit twice;
    found = -1;
    twice = 1'b0;
    if ((^{write, addr}) === 1'bx || (write && (^wdata) === 1'bx))
      fail(K_FOREIGN, "unknown reg_write, reg_addr or write data with reg_request");
    for (int k = 0; k < 2 && found < 0; k++) begin
      int id;
      id = recent[k];
      if (id >= 0 && x_write[id] === write && x_addr[id] === addr && (!write || x_wdata[id] === wdata)) begin
        if (x_execs[id] == 0) begin
          found = id;
        end else if (k == 0 && !twice) begin
          fail(K_FOREIGN, $sformatf("the %s of %03x executed twice, at %0.3f and %0.3f ns", kind(write), addr,
                                    x_exec_at[id], $realtime));
          twice = 1'b1;
        end
      end
    end
    if (found >= 0) begin
      x_execs[found]++;
      x_exec_at[found] = $realtime;
      x_exec_value[found] = value;
    end else if (twice) begin
    end else if (write) begin
      fail(K_FOREIGN, $sformatf("the core side executed a write of %08x to %03x that the master did not send",
                                wdata, addr));
    end else begin
      fail(K_FOREIGN, $sformatf("the core side executed a read of %03x that the master did not send", addr));
    end
  endtask

  // ---------------------------------------------------------------------
  // resets

  realtime core_reset_at [8192];
  int core_resets;
  int bus_resets;
  bit hreset_seen;

  always @(negedge core_reset_pin) begin
    core_reset_at[core_resets] = $realtime;
    core_resets++;
  end

  task automatic core_pulse(input realtime width);
    core_reset_pin = 1'b0;
    #(width);
    core_reset_pin = 1'b1;
  endtask

  // Assert hresetn at once and release it after an hclk edge, as the AHB system does
  task automatic bus_pulse(input int edges);
    hresetn = 1'b0;
    bus_resets++;
    repeat (edges) @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
  endtask

  // the first core reset asserted after the time given, or a negative value
  function automatic realtime reset_after(input realtime after);
    realtime found;
    found = -1.0;
    for (int i = core_resets - 1; i >= 0 && core_reset_at[i] > after; i--) found = core_reset_at[i];
    return found;
  endfunction

  // ---------------------------------------------------------------------
  // AHB-Lite master, NONSEQ single transfers, back to back within a call

  int data_phase_id = -1;
  int max_waits;

  always @(negedge hresetn) begin
    hreset_seen = 1'b1;
    if (data_phase_id >= 0 && x_core[data_phase_id])
      x_passed[data_phase_id] = dut.u_request_sync.sync_stage1 === 1'b1
                                || dut.u_request_sync.sync_stage2 === 1'b1;
  end

  task automatic drive_idle();
    hsel <= #(DRIVE) 1'b0;
    htrans <= #(DRIVE) 2'b00;
    haddr <= #(DRIVE) 12'(rnd());
    hwrite <= #(DRIVE) 1'b0;
    hsize <= #(DRIVE) 3'd2;
  endtask

  task automatic drive_address(input int id);
    hsel <= #(DRIVE) 1'b1;
    htrans <= #(DRIVE) 2'b10;
    haddr <= #(DRIVE) x_addr[id];
    hwrite <= #(DRIVE) x_write[id];
    hsize <= #(DRIVE) x_size[id];
  endtask

  // Take the response of the transfer in its data phase at this edge
  task automatic take_response(input int id, input bit error_first);
    x_done[id] = $realtime;
    x_rdata[id] = hrdata;
    if (hresp !== error_first && error_first) fail(K_BUS, "ERROR response ends with an OKAY cycle");
    if (hresp !== error_first && !error_first) fail(K_BUS, "ERROR response without its first cycle");
    x_resp[id] = error_first ? R_ERROR : R_OKAY;
    if (x_waits[id] > max_waits) max_waits = x_waits[id];
    if (x_waits[id] > WAIT_MAX)
      fail(K_WAITS, $sformatf("%0d wait states on the %s of %03x", x_waits[id], kind(x_write[id]), x_addr[id]));
    if (shadow_on && x_resp[id] == R_OKAY && x_core[id]) begin
      if (x_write[id]) shadow[x_addr[id][7:2]] = x_wdata[id];
      else if (hrdata !== shadow[x_addr[id][7:2]])
        fail(K_DATA, $sformatf("read of %03x gives %08x, last written %08x", x_addr[id], hrdata,
                               shadow[x_addr[id][7:2]]));
    end
  endtask

  // Run transfers first to last. A reset of the bus side loses the one in its data
  // phase and leaves the rest unsent.
  task automatic bus_run(input int first, input int last);
    int next;
    int address_id;
    int data;
    bit error_first;
    bit running;
    @(posedge hclk);
    while (hresetn !== 1'b1) @(posedge hclk);
    hreset_seen = 1'b0;
    drive_address(first);
    address_id = first;
    next = first + 1;
    data = -1;
    error_first = 1'b0;
    running = 1'b1;
    while (running) begin
      @(posedge hclk);

      // abandon the list on a bus reset
      if (hreset_seen || hresetn !== 1'b1) begin
        if (data >= 0) x_resp[data] = R_LOST;
        for (int id = (data >= 0 ? data + 1 : address_id); id <= last; id++) x_resp[id] = R_UNSENT;
        drive_idle();
        while (hresetn !== 1'b1) @(posedge hclk);
        running = 1'b0;

      // wait states, or the first cycle of ERROR
      end else if (data >= 0 && hreadyout !== 1'b1) begin
        if (hresp === 1'b1) begin
          if (error_first) fail(K_BUS, "ERROR response held low for a second cycle");
          error_first = 1'b1;
        end else begin
          if (error_first) fail(K_BUS, "ERROR response without its second cycle");
          x_waits[data]++;
          if (x_waits[data] > HANG_CYCLES) begin
            fail(K_BUS, $sformatf("no response to the %s of %03x after %0d cycles", kind(x_write[data]),
                                  x_addr[data], HANG_CYCLES));
            for (int id = data; id <= last; id++) x_resp[id] = R_UNSENT;
            drive_idle();
            running = 1'b0;
          end
        end

      // OKAY or the second cycle of ERROR, and the next address phase
      end else begin
        if (data >= 0) begin
          take_response(data, error_first);
          error_first = 1'b0;
          data = -1;
        end
        if (address_id < 0) begin
          running = 1'b0;
        end else begin
          data = address_id;
          x_issue[data] = $realtime;
          if (x_core[data]) begin
            recent[1] = recent[0];
            recent[0] = data;
          end
          data_phase_id = data;
          hwdata <= #(DRIVE) x_write[data] ? x_wdata[data] : 32'(rnd());
          if (next <= last) begin
            drive_address(next);
            address_id = next;
            next++;
          end else begin
            drive_idle();
            address_id = -1;
          end
        end
      end
    end
    data_phase_id = -1;
  endtask

  // ---------------------------------------------------------------------
  // checks at the AHB outputs

  int bus_reset_cycles;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) bus_reset_cycles = 0;
    else if (bus_reset_cycles < 4) bus_reset_cycles++;
    if (bus_reset_cycles >= 2 && (^{hreadyout, hresp, hrdata} === 1'bx))
      fail(K_BUS, "unknown value on an AHB output");
  end

  // ---------------------------------------------------------------------
  // Hold of the request's address and data while it crosses. The window opens
  // when the request rises and closes at the core side's acknowledge. A core
  // reset closes it without a check, and so does a request that has left the
  // bus side and its synchronizer without a core access, because the core
  // side then takes nothing.

  bit hold_watch;
  bit hold_moved;
  bit hold_taken;
  realtime hold_from;
  realtime hold_moved_at;
  logic [44:0] hold_value;
  logic [44:0] hold_moved_to;
  int hold_windows;

  always @(posedge dut.u_request_sync.d) begin
    if (!hold_watch) begin
      hold_watch = 1'b1;
      hold_moved = 1'b0;
      hold_taken = 1'b0;
      hold_from = $realtime;
      #0.001;
      hold_value = {dut.bus_addr, dut.bus_write, dut.bus_wdata};
    end
  end

  always @(dut.bus_addr or dut.bus_write or dut.bus_wdata) begin
    if (hold_watch && !hold_moved && $realtime > hold_from
        && {dut.bus_addr, dut.bus_write, dut.bus_wdata} !== hold_value) begin
      hold_moved = 1'b1;
      hold_moved_at = $realtime;
      hold_moved_to = {dut.bus_addr, dut.bus_write, dut.bus_wdata};
    end
  end

  always @(posedge dut.u_ack_sync.d) begin
    if (hold_watch) begin
      hold_watch = 1'b0;
      hold_windows++;
      if (hold_moved)
        fail(K_HOLD, $sformatf({"bus_addr, bus_write, bus_wdata went from %03x, %b, %08x to %03x, %b, %08x ",
                                "at %0.3f ns, while the request that rose at %0.3f ns was crossing"},
                               hold_value[44:33], hold_value[32], hold_value[31:0], hold_moved_to[44:33],
                               hold_moved_to[32], hold_moved_to[31:0], hold_moved_at, hold_from));
    end
  end

  always @(negedge core_rst_n) hold_watch = 1'b0;

  always @(negedge clk_core) begin
    if (reg_request === 1'b1) hold_taken = 1'b1;
    if (hold_watch && !hold_taken && dut.u_request_sync.d !== 1'b1 && dut.u_request_sync.sync_stage1 !== 1'b1
        && dut.u_request_sync.sync_stage2 !== 1'b1)
      hold_watch = 1'b0;
  end

  // ---------------------------------------------------------------------
  // request and core_down_h rising at one hclk edge

  int together;
  bit request_before;
  bit down_before;

  always @(posedge hclk) begin
    #(DRIVE / 2);
    if (dut.u_request_sync.d === 1'b1 && !request_before && dut.u_core_down_sync.q === 1'b1 && !down_before)
      together++;
    request_before = dut.u_request_sync.d === 1'b1;
    down_before = dut.u_core_down_sync.q === 1'b1;
  end

  // ---------------------------------------------------------------------
  // Judge every transfer since the last call, once nothing is in flight.
  // Executed before a core reset: OKAY with the true value, or ERROR.
  // Waiting at a core reset: ERROR, never executed. Lost to hresetn after its
  // request reached the core side: executed exactly as sent.

  task automatic judge_one(input int id);
    string what;
    realtime issue;
    realtime reset_at;
    what = $sformatf("%s of %03x", kind(x_write[id]), x_addr[id]);
    issue = x_issue[id];

    // ID and illegal accesses stay on the bus side
    if (x_resp[id] == R_UNSENT) begin
    end else if (x_resp[id] == R_NONE) begin
      fail_at(K_BUS, issue, $sformatf("the %s has no response", what));
    end else if (!x_core[id]) begin
      if (x_addr[id] == A_ID && x_size[id] == 3'd2 && !x_write[id]) begin
        if (x_resp[id] == R_OKAY && (x_rdata[id] !== ID_VALUE || x_waits[id] != 0))
          fail_at(K_DATA, issue, $sformatf("ID read gives %08x after %0d wait states", x_rdata[id], x_waits[id]));
        if (x_resp[id] == R_ERROR) fail_at(K_DATA, issue, "ID read ends with ERROR");
      end else if (x_resp[id] == R_OKAY) begin
        fail_at(K_ILLEGAL, issue, $sformatf("illegal %s (size %0d) ends with OKAY", what, x_size[id]));
      end

    // core accesses
    end else begin
      reset_at = reset_after(issue);
      if (x_execs[id] > 0 && reset_at >= 0.0 && reset_at < x_exec_at[id])
        fail_at(K_LATE_EXEC, issue, $sformatf("the %s executed at %0.3f ns, after the core reset at %0.3f ns",
                                              what, x_exec_at[id], reset_at));
      case (x_resp[id])
        R_OKAY: begin
          if (x_execs[id] == 0)
            fail_at(K_OKAY_LOST, issue, $sformatf("the %s ended OKAY at %0.3f ns but never executed", what,
                                                  x_done[id]));
          else if (!x_write[id] && x_rdata[id] !== x_exec_value[id])
            fail_at(K_DATA, issue, $sformatf("the %s ended OKAY with %08x, the register held %08x", what,
                                             x_rdata[id], x_exec_value[id]));
        end
        R_ERROR: begin
          if (x_execs[id] > 0) begin
            reset_at = reset_after(x_exec_at[id]);
            if (reset_at < 0.0 || reset_at > x_done[id])
              fail_at(K_ERROR_EXEC, issue, $sformatf("the %s ended with ERROR at %0.3f ns but executed at %0.3f ns",
                                                     what, x_done[id], x_exec_at[id]));
          end
        end
        R_LOST: begin
          if (x_passed[id] && x_execs[id] == 0)
            fail_at(K_DROPPED, issue, $sformatf("the %s had reached the core side at hresetn but never executed",
                                                what));
        end
        default: ;
      endcase
    end
  endtask

  task automatic judge();
    #(SETTLE);
    for (int id = checked_upto; id < xfer_count; id++) judge_one(id);
    checked_upto = xfer_count;
  endtask

  // Read until the bridge answers OKAY after a reset
  task automatic wait_up();
    bit up;
    up = 1'b0;
    for (int tries = 0; tries < 40 && !up; tries++) begin
      int id;
      id = add_read(A_WIN);
      bus_run(id, id);
      up = x_resp[id] == R_OKAY;
      if (!up) repeat (2) @(posedge hclk);
    end
    if (!up) fail(K_BUS, "the bridge still answers ERROR 40 reads after a reset");
  endtask

  // ---------------------------------------------------------------------
  // scenarios

  // Back-to-back reads and writes, illegal accesses and ID among them
  task automatic run_sanity(input int transfers);
    int done;
    int first;
    int start_count;
    start_count = xfer_count;
    max_waits = 0;
    shadow_on = 1'b1;
    for (int i = 0; i < 64; i++) shadow[i] = bank[i];
    done = 0;
    while (done < transfers) begin
      int length;
      length = 1 + int'(rnd() % 8);
      first = xfer_count;
      for (int k = 0; k < length; k++) begin
        case (rnd() % 16)
          0: void'(add_read(A_ID));
          1: void'(add_illegal());
          2, 3, 4, 5, 6, 7: void'(add_write(random_core_addr()));
          default: void'(add_read(random_core_addr()));
        endcase
      end
      bus_run(first, xfer_count - 1);
      for (int id = first; id < xfer_count; id++)
        if (x_core[id] && x_resp[id] != R_OKAY)
          fail(K_BUS, $sformatf("the %s of %03x ends with ERROR without a reset", kind(x_write[id]), x_addr[id]));
      done += length;
      repeat (rnd() % 3) @(posedge hclk);
    end
    judge();
    shadow_on = 1'b0;
    $display("bridge_tb: sanity [%s]: %0d transfers in bursts of 1 to 8, at most %0d wait states", setting,
             xfer_count - start_count, max_waits);
  endtask

  // a time from the address phase's edge E0, as text
  function automatic string after_e0(input realtime offset);
    if (offset < 0.0) return $sformatf("E0-%0.1f ns", -offset);
    return $sformatf("E0+%0.1f ns", offset);
  endfunction

  // the widths of short core resets, in turn
  function automatic realtime pulse_width(input int point_index);
    case (point_index % 4)
      0: return 0.6;
      1: return 1.3;
      2: return 2.5;
      default: return 4.0;
    endcase
  endfunction

  // One transfer with its address phase at E0, and a reset at E0 + offset
  localparam realtime LEAD = 60.0;

  task automatic core_reset_point(input int id, input realtime offset, input realtime width);
    realtime start;
    @(posedge hclk);
    start = $realtime;
    fork
      begin
        @(posedge hclk);
        bus_run(id, id);
      end
      begin
        #(LEAD + offset);
        core_pulse(width);
      end
    join
    if (x_issue[id] < start + LEAD - 0.001 || x_issue[id] > start + LEAD + 0.001)
      fail(K_BUS, $sformatf("address phase at %0.3f ns, planned at %0.3f ns", x_issue[id], start + LEAD));
  endtask

  // Short core resets across a read, sweeping the time after its address phase
  task automatic sweep_read(input realtime from, input realtime upto, input realtime step);
    int points;
    int failed;
    points = 0;
    failed = 0;
    for (realtime offset = from; offset <= upto; offset += step) begin
      int failures_before;
      int write_id;
      int read_id;
      realtime width;
      width = pulse_width(points);
      point = "";
      wait_up();
      write_id = add_xfer(1'b1, 3'd2, A_TRK_BKG, 32'(16'h4DC1 + points));
      bus_run(write_id, write_id);
      if (x_resp[write_id] != R_OKAY) fail(K_BUS, "write of TRK_BKG without a reset ends with ERROR");
      failures_before = failures[scenario];
      point = $sformatf(", reset at %s for %0.1f ns", after_e0(offset), width);
      read_id = add_read(A_TRK_BKG);
      core_reset_point(read_id, offset, width);
      judge();
      if (failures[scenario] != failures_before) failed++;
      points++;
    end
    point = "";
    $display("bridge_tb: read_reset [%s]: %0d of %0d resets after a read's address phase failed", setting, failed,
             points);
  endtask

  // Short core resets around a write, so that request and core_down_h can rise together
  task automatic sweep_write(input realtime from, input realtime upto, input realtime step);
    int points;
    int failed;
    int together_before;
    points = 0;
    failed = 0;
    together_before = together;
    for (realtime offset = from; offset <= upto; offset += step) begin
      int failures_before;
      int id;
      realtime width;
      width = pulse_width(points);
      point = "";
      wait_up();
      failures_before = failures[scenario];
      point = $sformatf(", reset at %s for %0.1f ns", after_e0(offset), width);
      id = add_write(A_WIN);
      core_reset_point(id, offset, width);
      judge();
      if (failures[scenario] != failures_before) failed++;
      points++;
    end
    point = "";
    $display("bridge_tb: write_reset [%s]: %0d of %0d resets around a write failed, %0d with %s",
             setting, failed, points, together - together_before, "request and core_down_h rising at one edge");
    if (together == together_before) fail(K_COVER, "request and core_down_h never rose at one hclk edge");
  endtask

  // hresetn asserted at a sweep of times after a write's address phase
  task automatic sweep_bus(input realtime from, input realtime upto, input realtime step);
    int points;
    int failed;
    int passed;
    int windows_before;
    points = 0;
    failed = 0;
    passed = 0;
    windows_before = hold_windows;
    for (realtime offset = from; offset <= upto; offset += step) begin
      int failures_before;
      int id;
      realtime start;
      point = "";
      wait_up();
      failures_before = failures[scenario];
      point = $sformatf(", hresetn at %s", after_e0(offset));
      id = add_write(A_DWELL_LEN);
      @(posedge hclk);
      start = $realtime;
      fork
        begin
          @(posedge hclk);
          bus_run(id, id);
        end
        begin
          #(LEAD + offset);
          bus_pulse(1 + points % 2);
        end
      join
      judge();
      if (x_passed[id]) passed++;
      if (failures[scenario] != failures_before) failed++;
      points++;
    end
    point = "";
    $display("bridge_tb: bus_reset [%s]: %0d of %0d hresetn pulses during a write failed, %0d %s, %0d %s",
             setting, failed, points, passed, "after its request reached the core side",
             hold_windows - windows_before, "hold windows checked");
    if (passed == 0) fail(K_COVER, "no hresetn pulse came after the request reached the core side");
  endtask

  // Random traffic under random short and long resets of both sides
  task automatic run_random(input int core_pulses, input int bus_pulses);
    bit stop;
    int bursts;
    int core_done;
    int bus_done;
    int first;
    stop = 1'b0;
    bursts = 0;
    core_done = 0;
    bus_done = 0;
    first = xfer_count;
    fork
      while (!stop) begin
        int length;
        int from;
        length = 1 + int'(rnd() % 4);
        from = xfer_count;
        for (int k = 0; k < length; k++) begin
          case (rnd() % 20)
            0: void'(add_read(A_ID));
            1: void'(add_illegal());
            2, 3, 4, 5, 6, 7, 8, 9, 10: void'(add_write(random_core_addr()));
            default: void'(add_read(random_core_addr()));
          endcase
        end
        bus_run(from, xfer_count - 1);
        #(real'(rnd() % 60));
        bursts++;
        if (bursts % 16 == 0) judge();
      end
      begin
        while (core_done < core_pulses || bus_done < bus_pulses) begin
          int pick;
          #(100.0 + real'(rnd() % 5000) / 10.0);
          pick = int'(rnd() % (core_pulses + bus_pulses));
          if ((pick < bus_pulses && bus_done < bus_pulses) || core_done >= core_pulses) begin
            bus_pulse(1 + int'(rnd() % 3));
            bus_done++;
          end else begin
            if (rnd() % 10 == 0) core_pulse(10.0 + real'(rnd() % 2000) / 10.0);
            else core_pulse(0.6 + real'(rnd() % 35) / 10.0);
            core_done++;
          end
        end
        stop = 1'b1;
      end
    join
    judge();
    $display("bridge_tb: random [%s]: %0d transfers under %0d core and %0d bus resets, %0d failed checks",
             setting, xfer_count - first, core_done, bus_done, failures[scenario]);
  endtask

  // ---------------------------------------------------------------------
  // main

  // the instance name of a synchronizer, without the bench's own levels
  function automatic string sync_name(input int index);
    string path;
    int dot;
    path = names[index];
    dot = -1;
    for (int i = 0; i < path.len(); i++) if (path[i] == ".") dot = i;
    return path.substr(dot + 1, path.len() - 1);
  endfunction

  // Take one synchronizer's first stage late at every change, or none
  function automatic void direct(input int late_index);
    settle_all();
    if (late_index >= 0) begin
      late[late_index] = 1'b1;
      setting = $sformatf("%s late", sync_name(late_index));
    end else begin
      setting = "zero delay";
    end
  endfunction

  function automatic void note_holds();
    for (int i = 0; i < count; i++) holds[i] = 0;
  endfunction

  function automatic int total_holds();
    int total;
    total = 0;
    for (int i = 0; i < count; i++) total += holds[i];
    return total;
  endfunction

  int seed_value;
  int total_failures;
  string failing;

  initial begin
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    if (!$value$plusargs("print=%d", print_max)) print_max = 3;
    rnd_state = 32'h9E37_79B9 ^ seed_value;
    seed(32'h2545_F491 ^ (seed_value * 32'h0001_0193));
    settle_all();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hresetn = 1'b0;
    core_reset_pin = 1'b0;
    recent[0] = -1;
    recent[1] = -1;
    scenario = S_SANITY;
    setting = "zero delay";
    point = "";
    #1;
    $display("bridge_tb: %0d synchronizers in the model, seed %0d", count, seed_value);
    for (int i = 0; i < count; i++) begin
      if (forced[i]) $display("bridge_tb:   %s, late at every change", names[i]);
      else $display("bridge_tb:   %s", names[i]);
    end
    if (count < 4) fail(K_COVER, "the metastability model of sync_2ff is not in use");

    // both resets, then the bus side first
    #(101.3);
    core_reset_pin = 1'b1;
    @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    wait_up();

    // back-to-back transfers without resets
    run_sanity(300);
    direct(-1);
    percent = 50;
    setting = "random first stages";
    note_holds();
    run_sanity(300);
    $display("bridge_tb: sanity [%s]: %0d late first stages", setting, total_holds());
    if (total_holds() == 0) fail(K_COVER, "the random model never took an input late");

    // read in flight at a short core reset
    scenario = S_READ_RESET;
    $display("bridge_tb: read_reset: core resets of 0.6 to 4 ns from E0-20 to E0+90 ns of a read of TRK_BKG");
    for (int late_index = -1; late_index < count; late_index++) begin
      direct(late_index);
      sweep_read(-20.0, 90.0, 1.5);
    end

    // write whose request meets the core's reset at the synchronizers
    scenario = S_WRITE_RESET;
    $display("bridge_tb: write_reset: core resets of 0.6 to 4 ns from E0-45 to E0+90 ns of a write of WIN");
    for (int late_index = -1; late_index < count; late_index++) begin
      direct(late_index);
      note_holds();
      sweep_write(-45.0, 90.0, 1.3);
      if (late_index >= 0 && holds[late_index] == 0)
        fail(K_COVER, $sformatf("%s was never late", sync_name(late_index)));
    end

    // hresetn while a write crosses
    scenario = S_BUS_RESET;
    $display("bridge_tb: bus_reset: hresetn from E0-5 to E0+95 ns of a write of DWELL_LEN");
    for (int late_index = -1; late_index < count; late_index++) begin
      direct(late_index);
      sweep_bus(-5.0, 95.0, 1.3);
    end

    // random first stages, random resets
    scenario = S_RANDOM;
    $display("bridge_tb: random: random traffic under 300 core and 60 bus resets, random first stages");
    direct(-1);
    percent = 50;
    setting = "random first stages";
    note_holds();
    run_random(300, 60);
    $display("bridge_tb: random [%s]: %0d late first stages", setting, total_holds());
    settle_all();

    // summary
    total_failures = 0;
    failing = "";
    for (int s = 0; s < S_COUNT; s++) begin
      string detail;
      detail = "";
      for (int k = 0; k < K_COUNT; k++) begin
        if (by_check[s][k] > 0) begin
          if (detail != "") detail = {detail, ", "};
          detail = {detail, $sformatf("%s %0d", check_name(k), by_check[s][k])};
        end
      end
      if (detail != "") detail = {" (", detail, ")"};
      $display("bridge_tb: %s: %0d failed checks%s", scenario_name(s), failures[s], detail);
      total_failures += failures[s];
      if (failures[s] > 0) begin
        if (failing != "") failing = {failing, ", "};
        failing = {failing, scenario_name(s)};
      end
    end
    if (total_failures == 0) $display("bridge_tb: PASS");
    else $display("bridge_tb: FAIL, %0d failed checks in %s", total_failures, failing);
    $finish;
  end

  // Stop a bench that hangs
  initial begin
    #(20_000_000.0);
    $display("bridge_tb: FAIL, time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule
