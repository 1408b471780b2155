// Scan testbench on the final netlists

`timescale 1ns/10ps

module scan_tb;

  localparam real HALF_PERIOD = 20.0;
  localparam real SAMPLE_LEAD = 5.0;
  localparam int PORT_CHAINS = 20;

  logic        clk_core = 1'b0;
  logic        clk_ro = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ro_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        ev_valid = 1'b0;
  logic [31:0] ev_data = '0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = '0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        pwr_acq_good = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [19:0] scan_in = '0;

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

  // Chain lengths, forces and cell checks traced from the netlists
  `include "scan_chains.svh"

  localparam int FLUSH_CYCLES = MAX_LENGTH + 4;
  localparam int RANDOM_FIRST = FLUSH_CYCLES;
  localparam int RANDOM_LAST = FLUSH_CYCLES + MAX_LENGTH - 1;
  localparam int TOTAL_CYCLES = FLUSH_CYCLES + 2 * MAX_LENGTH;

  string mode;
  string bad;
  int    seed;

  logic [19:0] stimulus [0:TOTAL_CYCLES-1];
  logic [19:0] response [0:TOTAL_CYCLES-1];

  // One shift cycle from a falling edge: apply, sample before the rise, then pulse every clock
  task automatic shift_cycle(input logic [19:0] bits, output logic [19:0] observed);
    scan_in = bits;
    #(HALF_PERIOD - SAMPLE_LEAD);
    observed = scan_out;
    #(SAMPLE_LEAD);
    clk_core = 1'b1;
    clk_ro = 1'b1;
    hclk = 1'b1;
    #(HALF_PERIOD);
    clk_core = 1'b0;
    clk_ro = 1'b0;
    hclk = 1'b0;
  endtask

  function automatic logic expected_bit(input int chain, input int cycle);
    int source;
    source = cycle - chain_length(chain);
    expected_bit = stimulus[source][chain] ^ chain_inverted(chain);
  endfunction

  // Find the delay at which the random stretch comes out, as the chain length seen in simulation
  function automatic int measured_length(input int chain);
    bit matched;
    measured_length = -1;
    for (int delay = 1; delay <= MAX_LENGTH + 4 && measured_length < 0; delay++) begin
      matched = 1'b1;
      for (int cycle = RANDOM_FIRST; cycle <= RANDOM_LAST && matched; cycle++) begin
        if (cycle + delay < TOTAL_CYCLES) begin
          if (response[cycle + delay][chain] !== (stimulus[cycle][chain] ^ chain_inverted(chain)))
            matched = 1'b0;
        end
      end
      if (matched)
        measured_length = delay;
    end
  endfunction

  task automatic run_shift;
    logic [19:0] observed;
    int flush_bits;
    int flush_good;
    int random_bits;
    int random_good;
    int first_miss;
    int length;
    int failed;

    // Build the stimulus: 0011 flush, a random stretch, then 0011 again to unload it
    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
      for (int chain = 0; chain < PORT_CHAINS; chain++) begin
        if (cycle >= RANDOM_FIRST && cycle <= RANDOM_LAST)
          stimulus[cycle][chain] = $random(seed);
        else
          stimulus[cycle][chain] = (cycle >> 1) & 1;
      end
    end

    if (bad == "stuck")
      stick_chain_flops();

    $display("shift: %0d cycles at %0.0f ns on %0d chains, longest %0d flops", TOTAL_CYCLES,
             2 * HALF_PERIOD, CHAIN_COUNT, MAX_LENGTH);
    $fflush();
    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
      shift_cycle(stimulus[cycle], observed);
      response[cycle] = observed;
      if (cycle % 500 == 499) begin
        $display("shift: cycle %0d of %0d", cycle + 1, TOTAL_CYCLES);
        $fflush();
      end
    end

    // Compare each output bit with the input bit that entered the chain its length before
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      flush_bits = 0;
      flush_good = 0;
      random_bits = 0;
      random_good = 0;
      first_miss = -1;
      for (int cycle = chain_length(chain); cycle < TOTAL_CYCLES; cycle++) begin
        if (cycle - chain_length(chain) >= RANDOM_FIRST && cycle - chain_length(chain) <= RANDOM_LAST) begin
          random_bits++;
          if (response[cycle][chain] === expected_bit(chain, cycle))
            random_good++;
          else if (first_miss < 0)
            first_miss = cycle;
        end else begin
          flush_bits++;
          if (response[cycle][chain] === expected_bit(chain, cycle))
            flush_good++;
          else if (first_miss < 0)
            first_miss = cycle;
        end
      end
      length = measured_length(chain);
      if (first_miss >= 0)
        $display("shift: chain %0d first miss at cycle %0d, expected %b, saw %b", chain, first_miss,
                 expected_bit(chain, first_miss), response[first_miss][chain]);
      if (flush_good == flush_bits && random_good == random_bits && random_bits == MAX_LENGTH
          && length == chain_length(chain)) begin
        $display("shift: chain %0d length %0d flush %0d/%0d random %0d/%0d PASS (measured length %0d)", chain,
                 chain_length(chain), flush_good, flush_bits, random_good, random_bits, length);
      end else begin
        failed++;
        $display("shift: chain %0d length %0d flush %0d/%0d random %0d/%0d FAIL (measured length %0d)", chain,
                 chain_length(chain), flush_good, flush_bits, random_good, random_bits, length);
      end
    end
    $display("shift: %0d of %0d chains failed", failed, CHAIN_COUNT);
  endtask

  // Count unknown bits on the top's outputs and name them
  task automatic count_unknown_outputs(output int unknown, output int total);
    logic [127:0] bits;
    string names [0:127];
    int count;
    count = 0;
    bits = '0;
    bits[count] = hreadyout;
    names[count++] = "hreadyout";
    bits[count] = hresp;
    names[count++] = "hresp";
    for (int index = 0; index < 32; index++) begin
      bits[count] = hrdata[index];
      names[count++] = $sformatf("hrdata[%0d]", index);
    end
    bits[count] = steer_valid;
    names[count++] = "steer_valid";
    for (int index = 0; index < 16; index++) begin
      bits[count] = steer_x[index];
      names[count++] = $sformatf("steer_x[%0d]", index);
      bits[count] = steer_y[index];
      names[count++] = $sformatf("steer_y[%0d]", index);
    end
    bits[count] = stat_dwell;
    names[count++] = "stat_dwell";
    bits[count] = stat_frame;
    names[count++] = "stat_frame";
    bits[count] = stat_lock;
    names[count++] = "stat_lock";
    bits[count] = stat_acq_on;
    names[count++] = "stat_acq_on";
    bits[count] = stat_irq;
    names[count++] = "stat_irq";
    bits[count] = pwr_acq_req;
    names[count++] = "pwr_acq_req";
    for (int index = 0; index < 20; index++) begin
      bits[count] = scan_out[index];
      names[count++] = $sformatf("scan_out[%0d]", index);
    end
    unknown = 0;
    for (int index = 0; index < count; index++) begin
      if ($isunknown(bits[index])) begin
        unknown++;
        $display("capture: unknown on output %s", names[index]);
      end
    end
    total = count;
  endtask

  task automatic pulse(input int clock);
    case (clock)
      0: clk_core = 1'b1;
      1: clk_ro = 1'b1;
      default: hclk = 1'b1;
    endcase
    #(HALF_PERIOD);
    clk_core = 1'b0;
    clk_ro = 1'b0;
    hclk = 1'b0;
    #(HALF_PERIOD);
  endtask

  task automatic run_capture;
    logic [19:0] observed;
    int unknown;
    int outputs;
    int total;

    // The partitions are off: power-good low and every partition output unknown
    pwr_acq_good = 1'b0;
    power_off_partitions();
    if (bad == "clamp_open")
      open_clamps();
    $display("capture: test_mode %b, pwr_acq_good %b, load %0d cycles", test_mode, pwr_acq_good, TOP_MAX_LENGTH);
    $fflush();

    // Load a random pattern
    for (int cycle = 0; cycle < TOP_MAX_LENGTH; cycle++) begin
      shift_cycle($random(seed), observed);
      if (cycle % 500 == 499) begin
        $display("capture: load cycle %0d of %0d", cycle + 1, TOP_MAX_LENGTH);
        $fflush();
      end
    end
    count_unknown_cells(unknown, 0);
    $display("capture: %0d of %0d top flops and latches unknown after load", unknown, TOP_CELL_COUNT);

    // One capture pulse on each clock in turn
    scan_en = 1'b0;
    #(HALF_PERIOD);
    pulse(0);
    pulse(1);
    pulse(2);
    $display("capture: pulsed clk_core, clk_ro and hclk once each with scan_en low");

    count_unknown_cells(unknown, 20);
    count_unknown_outputs(outputs, total);
    $display("capture: %0d of %0d top flops and latches unknown after capture", unknown, TOP_CELL_COUNT);
    $display("capture: %0d of %0d top output bits unknown after capture", outputs, total);
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "shift";
    if (!$value$plusargs("bad=%s", bad))
      bad = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (CHAIN_COUNT != PORT_CHAINS) begin
      $display("scan_tb: %0d chains traced, the ports carry %0d", CHAIN_COUNT, PORT_CHAINS);
      $finish;
    end

    // Shift starts with every clock low, in test mode with the resets released
    #(HALF_PERIOD);
    if (mode == "shift")
      run_shift();
    else if (mode == "capture")
      run_capture();
    else begin
      $display("scan_tb: unknown mode %s", mode);
      $finish;
    end
    $display("scan_tb: %s end", mode);
    $finish;
  end

endmodule
