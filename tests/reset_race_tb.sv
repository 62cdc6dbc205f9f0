`timescale 1ns/1ps
module reset_race_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real HCLK_PERIOD = 16.667;
  localparam real TCK_PERIOD = 50.0;
  localparam real RST_N_MINIMUM = 250.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real LEAD = 0.3;           // a racing reset edge comes this far ahead of the clock edge
  localparam real SPLIT_WINDOW = 0.4;   // hresetn this close to a clock edge races it
  localparam int CLEAR_CYCLES = 512;
  localparam int WAIT_LIMIT = 12;
  localparam int HANG_LIMIT = 60;
  localparam int POLL_LIMIT = 400;
  localparam int DETAIL_LIMIT = 10;
  localparam int LOAD_TRIALS = 480;
  localparam int CAPTURE_TRIALS = 4;

  // REGISTER MAP
  localparam logic [15:0] HSTATUS = 16'h0004;
  localparam logic [15:0] CTRL = 16'h0010;
  localparam logic [15:0] BANK = 16'h0014;
  localparam logic [15:0] SWAP = 16'h0018;
  localparam logic [15:0] STATUS = 16'h001C;

  // RESPONSES
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int MALFORMED = 2;
  localparam int HUNG = 3;

  // Slave states, numbered alike in both versions of chn_cfg_ahb
  localparam int READY = 0;
  localparam int CROSSING = 2;
  localparam int ERROR_FIRST = 3;
  localparam int ERROR_SECOND = 4;

  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] INSTR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTR_MBIST_STAT = 4'b1001;

  // CLOCKS
  logic clk = 0;
  logic hclk = 0;
  logic tck = 0;
  real hclk_shift = 0.0;
  realtime clk_edge = 0.0;

  initial begin
    #0.37;
    forever begin
      clk = 1;
      #4.167;
      clk = 0;
      #4.166;
    end
  end

  always @(posedge clk) clk_edge = $realtime;

  // A shift set between trials moves hclk against clk once.
  initial begin
    #3.1;
    forever begin
      hclk = 1;
      #8.334;
      hclk = 0;
      #8.333;
      if (hclk_shift > 0.0) begin
        #(hclk_shift);
        hclk_shift = 0.0;
      end
    end
  end

  initial begin
    #11.9;
    forever begin
      tck = 1;
      #(TCK_PERIOD / 2);
      tck = 0;
      #(TCK_PERIOD / 2);
    end
  end

  // DEVICE UNDER TEST
  logic rst_n = 1;
  logic hresetn = 1;
  logic trst_n = 1;
  logic test_mode = 0;
  logic hsel = 0;
  logic [15:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [31:0] hwdata = 0;
  wire  hreadyout;
  wire  hresp;
  wire  [31:0] hrdata;
  wire  tms;
  wire  tdi;
  wire  tdo;
  logic [15:0] s_axis_tdata = 0;
  logic [2:0] s_axis_tid = 0;
  logic s_axis_tvalid = 0;
  wire  s_axis_tready;
  wire  [15:0] m_axis_tdata;
  wire  [2:0] m_axis_tid;
  wire  m_axis_tvalid;
  wire  [7:0] scan_out;

  squall_chn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (3'd2),
    .hburst        (3'd0),
    .hprot         (4'd3),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  tap_driver u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // CHECKS
  string case_name = "";
  int failures = 0;
  int failed_trials = 0;
  bit trial_failed = 0;

  // Each kind of failure is counted, and its first occurrence is always shown.
  int kinds [string];

  function automatic void fail(string kind, string message);
    failures++;
    if (!trial_failed) failed_trials++;
    trial_failed = 1;
    if (failures <= DETAIL_LIMIT || !kinds.exists(kind)) $display("case %s: %s", case_name, message);
    if (kinds.exists(kind)) kinds[kind]++;
    else kinds[kind] = 1;
  endfunction

  function automatic string kind_counts();
    string text;
    text = "";
    foreach (kinds[kind]) begin
      if (text != "") text = {text, ", "};
      text = {text, $sformatf("%s %0d", kind, kinds[kind])};
    end
    return text;
  endfunction

  function automatic void start_trial();
    trial_failed = 0;
  endfunction

  function automatic void finish_case(int trials, string figures);
    if (failures == 0) $display("CASE %s PASS %0d trials%s", case_name.toupper(), trials, figures);
    else $display("CASE %s FAIL in %0d of %0d trials%s (%s)", case_name.toupper(), failed_trials, trials, figures, kind_counts());
  endfunction

  function automatic real random_time(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 100000)) / 100000.0;
  endfunction

  // AHB-LITE MASTER
  // One transfer from the next rising edge of hclk. The trace has one letter per cycle of the data phase:
  // w wait, e first ERROR cycle, E last ERROR cycle, o OKAY.
  int response;
  int waits;
  logic [31:0] rdata;
  realtime ended;
  string trace;
  bit acknowledged;    // the slave took an access response in the data phase

  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] wdata);
    bit first_error;
    bit taken;
    response = HUNG;
    waits = 0;
    trace = "";
    acknowledged = 0;
    first_error = 0;
    taken = 0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    for (int cycle = 0; cycle < HANG_LIMIT && !taken; cycle++) begin
      @(posedge hclk);
      taken = hreadyout;
    end
    #(DRIVE_DELAY);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = write ? wdata : 32'h0;
    if (!taken) begin
      trace = "address phase never taken";
      return;
    end

    for (int cycle = 0; cycle < HANG_LIMIT; cycle++) begin
      @(posedge hclk);
      if (dut.u_cfg.u_ahb.load_response) acknowledged = 1;
      if (hreadyout) begin
        ended = $realtime;
        rdata = hrdata;
        trace = {trace, hresp ? "E" : "o"};
        if (hresp) response = first_error ? ERROR : MALFORMED;
        else response = first_error ? MALFORMED : OKAY;
        break;
      end
      if (first_error) begin
        trace = {trace, hresp ? "e" : "w"};
        response = MALFORMED;
        break;
      end
      if (hresp) begin
        trace = {trace, "e"};
        first_error = 1;
      end else begin
        trace = {trace, "w"};
        waits++;
      end
    end
    #(DRIVE_DELAY);
  endtask

  task automatic wait_alive(output bit alive);
    alive = 0;
    for (int i = 0; i < 100 && !alive; i++) begin
      transfer(HSTATUS, 0, 32'h0);
      alive = response == OKAY && rdata[0];
    end
  endtask

  // INPUT STREAM
  // One sample due every 8 cycles while stream_on is set, beams 0 to 7 in turn. Clearing stream_on drops
  // what is due and starts the next stream at beam 0, as the tag check expects after rst_n.
  localparam int STREAM_BACKLOG = 4;

  bit stream_on = 0;

  initial begin
    int cycle;
    int due;
    cycle = 0;
    due = 0;
    forever begin
      @(posedge clk);
      if (s_axis_tvalid && s_axis_tready) begin
        due--;
        s_axis_tid = s_axis_tid + 3'd1;
        s_axis_tdata = s_axis_tdata + 16'd1021;
      end
      cycle++;
      if (!stream_on) begin
        due = 0;
        s_axis_tid = 3'd0;
      end else if (cycle % 8 == 0 && due < STREAM_BACKLOG) begin
        due++;
      end
      #(DRIVE_DELAY);
      s_axis_tvalid = stream_on && due > 0;
    end
  end

  // RESETS
  task automatic pulse_rst_n(input real length = RST_N_MINIMUM);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  // Released just after the second rising edge of hclk, as an AHB master releases it
  task automatic pulse_hresetn();
    hresetn = 0;
    repeat (2) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1;
    repeat (4) @(posedge hclk);
  endtask

  // Test mode bypasses the reset synchronizers, so rst_n reaches every flop. The three resets are then
  // released at their minimum lengths, trst_n with tms high.
  task automatic power_up();
    test_mode = 1;
    rst_n = 0;
    hresetn = 0;
    trst_n = 0;
    #1.0;
    test_mode = 0;
    fork
      begin
        #(RST_N_MINIMUM);
        rst_n = 1;
      end
      begin
        repeat (2) @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1;
      end
      begin
        @(posedge tck);
        #(TCK_PERIOD / 4);
        trst_n = 1;
      end
    join
    repeat (CLEAR_CYCLES + 64) @(posedge clk);
    u_tap.step(0);
  endtask

  // CTRL = delay and the given bank in use, kept through rst_n, which also ends the pending swap
  task automatic set_setting(input int delay, input bit bank, output bit done);
    bit alive;
    logic [31:0] value;
    done = 0;
    transfer(CTRL, 1, 32'(delay));
    if (response != OKAY) return;
    transfer(BANK, 0, 32'h0);
    if (response != OKAY) return;
    if (rdata[0] != bank) begin
      transfer(SWAP, 1, 32'h1);
      if (response != OKAY) return;
    end
    pulse_rst_n();
    wait_alive(alive);
    if (!alive) return;
    transfer(CTRL, 0, 32'h0);
    value = rdata;
    if (response != OKAY || value != 32'(delay)) return;
    transfer(BANK, 0, 32'h0);
    done = response == OKAY && rdata == {31'd0, bank};
  endtask

  // RST_N FALLING OVER A CROSSING ACCESS
  // The fall comes offset ns after the hclk edge that raised the request. At the next hclk edge the flops named
  // in split take the value that the slave computes with the clk domain still alive, the others what they
  // compute. late_acknowledge and late_alive let the first flop of the acknowledge and of the alive synchronizer
  // resolve to the value from before the fall.
  localparam int SPLIT_FLOPS = 6;
  localparam string SPLIT_NAMES [SPLIT_FLOPS] = '{"state[0]", "state[1]", "state[2]", "cross_request", "hreadyout", "hresp"};

  realtime fallen;
  realtime raced_edge;
  bit waiting;
  logic [2:0] old_state;
  logic old_request;

  function automatic string split_name(int split);
    string name;
    name = "";
    for (int flop = 0; flop < SPLIT_FLOPS; flop++) begin
      if (split[flop] && name != "") name = {name, " "};
      if (split[flop]) name = {name, SPLIT_NAMES[flop]};
    end
    if (name == "") name = "none";
    return name;
  endfunction

  task automatic split_flops(input int split);
    if (split[0]) dut.u_cfg.u_ahb.state[0] = old_state[0];
    if (split[1]) dut.u_cfg.u_ahb.state[1] = old_state[1];
    if (split[2]) dut.u_cfg.u_ahb.state[2] = old_state[2];
    if (split[3]) dut.u_cfg.u_ahb.cross_request = old_request;
    if (split[4]) dut.u_cfg.u_ahb.hreadyout = (old_state == 3'(READY)) || (old_state == 3'(ERROR_SECOND));
    if (split[5]) dut.u_cfg.u_ahb.hresp = (old_state == 3'(ERROR_FIRST)) || (old_state == 3'(ERROR_SECOND));
  endtask

  task automatic race_access(input real offset, input int split, input bit late_acknowledge, input bit late_alive,
                             output bit placed);
    realtime request_edge;
    logic acknowledge_before;
    placed = 0;
    waiting = 0;
    for (int cycle = 0; cycle < HANG_LIMIT && !placed; cycle++) begin
      @(posedge hclk);
      #0.01;
      placed = dut.u_cfg.u_ahb.cross_request && dut.u_cfg.u_ahb.state == 3'(CROSSING);
    end
    if (!placed) return;
    request_edge = $realtime - 0.01;
    #(request_edge + offset - 0.05 - $realtime);

    old_state = dut.u_cfg.u_ahb.state_next;
    old_request = dut.u_cfg.u_ahb.request_next;
    acknowledge_before = dut.u_cfg.u_core.cross_acknowledge;
    waiting = dut.u_cfg.u_ahb.state == 3'(CROSSING) && dut.u_cfg.u_ahb.cross_request && !dut.u_cfg.u_ahb.acknowledge_sync;
    #0.05;
    rst_n = 0;
    fallen = $realtime;

    @(posedge hclk);
    raced_edge = $realtime;
    #0.01;
    split_flops(split);
    if (late_acknowledge) dut.u_cfg.u_ahb.u_acknowledge_sync.meta = acknowledge_before;
`ifndef UNMENDED
    if (late_alive) dut.u_clkrst.u_alive_hclk.meta = 1'b1;
`endif
    #(RST_N_MINIMUM - ($realtime - fallen));
    rst_n = 1;
  endtask

  // After rst_n the next access that needs the clk domain completes within the crossing limit, and D is what the
  // raced access left.
  task automatic check_after_race(input string trial, input int expected_delay, input int old_delay, output bit clean);
    bit alive;
    int delay;
    clean = 1;
    wait_alive(alive);
    if (!alive) begin
      fail("clk domain not back", $sformatf("%s: HSTATUS.CLK_ALIVE did not rise after rst_n", trial));
      clean = 0;
      return;
    end
    transfer(CTRL, 0, 32'h0);
    delay = int'(dut.u_cfg.u_core.delay);
    if (response != OKAY || waits > WAIT_LIMIT) begin
      fail("next access late", $sformatf("%s: the next CTRL read after rst_n did not complete within %0d hclk cycles (%s, request %0d, state %0d)",
                     trial, WAIT_LIMIT, trace, dut.u_cfg.u_ahb.cross_request, dut.u_cfg.u_ahb.state));
      clean = 0;
    end else if (rdata != 32'(delay)) begin
      fail("CTRL read wrong", $sformatf("%s: CTRL reads %0d while the core holds D %0d", trial, rdata, delay));
      clean = 0;
    end
    if (delay != expected_delay) begin
      if (expected_delay == old_delay) fail("ERROR write took effect", $sformatf("%s: the write answered ERROR took effect after rst_n (D %0d, was %0d)", trial, delay, old_delay));
      else fail("kept write lost", $sformatf("%s: the write answered OKAY or acknowledged was lost (D %0d, expected %0d)", trial, delay, expected_delay));
      clean = 0;
    end
  endtask

  // The slave is brought back by hresetn after a trial that left it stuck.
  task automatic recover(output int delay, output bit alive);
    pulse_hresetn();
    wait_alive(alive);
    transfer(CTRL, 0, 32'h0);
    alive = alive && response == OKAY;
    delay = int'(dut.u_cfg.u_core.delay);
  endtask

  function automatic int next_delay(int delay);
    return (delay >= 7 || delay < 4) ? 4 : delay + 1;
  endfunction

  // CASE A: RST_N FALLS WHILE AN ACCESS WAITS ON THE CROSSING
  // A CTRL write waits in CROSSING with the request up and no acknowledge, and rst_n falls LEAD before the first or
  // the second hclk edge after the request rose. Every split of the six flops is tried, and on the mended RTL the
  // first flop of the alive synchronizer resolves either way at that edge.
  task automatic case_a();
    int trials;
    int delay_now;
    int delay_new;
    int resolutions;
    int expected;
    int error_responses;
    bit placed;
    bit clean;
    bit alive;
    string trial;
    trials = 0;
    error_responses = 0;
    resolutions = 1;
`ifndef UNMENDED
    resolutions = 2;
    $display("case a: the first flop of u_alive_hclk resolves either way at the raced edge");
`else
    $display("case a: SKIP metastability of u_alive_hclk.meta, which the unmended RTL does not have (--unmended)");
`endif
    power_up();
    transfer(CTRL, 1, 32'd3);
    delay_now = 3;
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      for (int split = 0; split < (1 << SPLIT_FLOPS); split++) begin
        for (int late = 0; late < resolutions; late++) begin
          trials++;
          start_trial();
          hclk_shift = random_time(0.0, 8.0);
          repeat (2) @(posedge hclk);
          delay_new = next_delay(delay_now);
          trial = $sformatf("trial %0d, edge %0d, split {%s}", trials, edge_index, split_name(split));
          if (late) trial = {trial, ", alive flag late"};
          fork
            transfer(CTRL, 1, 32'(delay_new));
            race_access(edge_index * HCLK_PERIOD - LEAD, split, 0, late, placed);
          join
          if (!placed || !waiting || raced_edge - fallen > LEAD + 0.002 || raced_edge - fallen < LEAD - 0.002) begin
            fail("not waiting", $sformatf("%s: the write was not waiting on the crossing %0.1f ns before the edge", trial, LEAD));
            recover(delay_now, alive);
            continue;
          end
          if (response == MALFORMED) fail("malformed ERROR", $sformatf("%s: the access ended with a malformed ERROR (%s)", trial, trace));
          if (response == HUNG) fail("hung", $sformatf("%s: the access hung (%s)", trial, trace));
          if (response == OKAY) fail("OKAY without acknowledge", $sformatf("%s: the access ended OKAY with no acknowledge back (%s)", trial, trace));
          if (response == ERROR) error_responses++;
          expected = (response == OKAY || acknowledged) ? delay_new : delay_now;
          check_after_race(trial, expected, delay_now, clean);
          if (!clean || response > ERROR) begin
            recover(delay_now, alive);
            if (!alive) begin
              fail("slave stuck", "the slave did not come back after hresetn");
              finish_case(trials, "");
              return;
            end
          end else begin
            delay_now = int'(dut.u_cfg.u_core.delay);
          end
        end
      end
    end
    finish_case(trials, $sformatf(", %0d writes ended with ERROR", error_responses));
  endtask

  // CASE B: HRESETN FALLS AROUND THE LOAD OF THE COPY
  // D = 5 and bank 1 are in use, rst_n is pulsed, and hresetn falls between SWEEP_BEFORE clk cycles before the
  // release and SWEEP_AFTER after it. A third of the trials put the fall within SPLIT_WINDOW of the load edge,
  // where a random part of the 20 flops loaded from the copy takes the copy from before the fall and the rest the
  // copy from after it. A third put it within SPLIT_WINDOW of one of the hclk edges from the last one before the
  // release to the third one after it, and the rest sweep it in even steps. hresetn low at an hclk edge while
  // rst_n is asserted or at one of the first two after the release must give the default, and a later fall the
  // old setting. A fall within SPLIT_WINDOW of the second edge may give either.
  localparam int LOAD_LIMIT = 40;
  localparam int SWEEP_BEFORE = 4;
  localparam int SWEEP_AFTER = 18;

  realtime hclk_edge = 0.0;

  always @(posedge hclk) hclk_edge = $realtime;

  function automatic real edge_distance(realtime moment, realtime last, real period);
    real phase;
    phase = (moment - last) - period * $floor((moment - last) / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  function automatic realtime next_clk_edge(realtime moment);
    return clk_edge + CLK_PERIOD * ($floor((moment - clk_edge) / CLK_PERIOD) + 1.0);
  endfunction

  function automatic realtime next_hclk_edge(realtime moment);
    return hclk_edge + HCLK_PERIOD * ($floor((moment - hclk_edge) / HCLK_PERIOD) + 1.0);
  endfunction

  function automatic realtime nearest_hclk_edge(realtime moment);
    return hclk_edge + HCLK_PERIOD * $floor((moment - hclk_edge) / HCLK_PERIOD + 0.5);
  endfunction

  // The first time from moment on that is at least clearance away from every clk and hclk edge
  function automatic realtime clear_of_edges(realtime moment, real clearance);
    realtime clear;
    clear = moment;
    while (edge_distance(clear, clk_edge, CLK_PERIOD) < clearance || edge_distance(clear, hclk_edge, HCLK_PERIOD) < clearance) begin
      clear += 0.05;
    end
    return clear;
  endfunction

  // LOAD EDGE
  // Taken from the design once per case: the clk edge after the rst_n release with load_copy 1 before it and 0
  // after it. The release stays clear of both clocks' edges, so the reset synchronizers take no part in a race.
  int load_edges;

  task automatic find_load_edge(output bit found);
    realtime released;
    logic load_before;
    bit alive;
    found = 0;
    rst_n = 0;
    released = clear_of_edges($realtime + RST_N_MINIMUM, 1.0);
    #(released - $realtime);
    rst_n = 1;
    load_before = dut.u_cfg.u_core.load_copy;
    for (int edge_index = 1; edge_index <= LOAD_LIMIT && !found; edge_index++) begin
      @(posedge clk);
      #0.01;
      if (load_before && !dut.u_cfg.u_core.load_copy) begin
        load_edges = edge_index;
        found = 1;
      end
      load_before = dut.u_cfg.u_core.load_copy;
    end
    wait_alive(alive);
    found = found && alive;
    if (found) $display("case %s: the copy is loaded at clk edge %0d after the rst_n release", case_name, load_edges);
  endtask

  // COPY LOAD AND VOID FLAG
  logic [3:0] copy_before;
  logic [3:0] copy_after;
  bit copy_sampled;
  int void_resolved;

  task automatic fall_hresetn(input realtime at);
    copy_sampled = 0;
    #(at - 0.01 - $realtime);
    copy_before = {dut.u_cfg.copy_bank, dut.u_cfg.copy_delay};
    #0.01;
    hresetn = 0;
    #0.005;
    copy_after = {dut.u_cfg.copy_bank, dut.u_cfg.copy_delay};
    copy_sampled = 1;
    repeat (2) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1;
  endtask

  task automatic split_load(input realtime load_edge, input realtime at, input bit near, output bit placed,
                            output logic [19:0] split);
    logic [3:0] other;
    logic [2:0] delay;
    logic [15:0] history;
    placed = 0;
    split = 20'h0;
    #(load_edge - 0.05 - $realtime);
    if (!dut.u_cfg.u_core.load_copy) return;
    @(posedge clk);
    if ($realtime - load_edge > 0.002 || load_edge - $realtime > 0.002) return;
    #0.02;
    wait (copy_sampled);
    #0.01;
    if (dut.u_cfg.u_core.load_copy) return;
    placed = 1;
    if (!near) return;

    // bit 0 current_bank, bits 3:1 delay, bits 19:4 bank_history
    split = 20'($urandom);
    other = (at < load_edge) ? copy_before : copy_after;
    delay = dut.u_cfg.u_core.delay;
    history = dut.u_cfg.u_core.bank_history;
    if (split[0] && copy_before[3] != copy_after[3]) dut.u_cfg.u_core.current_bank = other[3];
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (split[1 + bit_index] && copy_before[bit_index] != copy_after[bit_index]) delay[bit_index] = other[bit_index];
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (split[4 + bit_index] && copy_before[3] != copy_after[3]) history[bit_index] = other[3];
    end
    dut.u_cfg.u_core.delay = delay;
    dut.u_cfg.u_core.bank_history = history;
  endtask

  // The first flop of u_void_sync takes the old or the new flag at the first clk edge after the flag changes.
  task automatic resolve_void(input realtime last);
`ifndef UNMENDED
    logic previous;
    previous = dut.u_cfg.copy_void;
    while ($realtime < last) begin
      @(posedge clk);
      #0.01;
      if (dut.u_cfg.copy_void !== previous) begin
        if ($urandom_range(0, 1)) dut.u_cfg.u_core.u_void_sync.meta = previous;
        void_resolved++;
      end
      previous = dut.u_cfg.copy_void;
    end
`endif
  endtask

  // hresetn falling this close to an hclk edge meets the setup or hold of copy_void, which then takes what
  // hresetn on either side of the edge gives.
  task automatic resolve_edge(input realtime at, input realtime edge_time, output bit resolved);
`ifndef UNMENDED
    logic void_before;
    logic catch_before;
    logic other;
    resolved = 0;
    #(edge_time - 0.01 - $realtime);
    void_before = dut.u_cfg.u_ahb.copy_void;
    catch_before = dut.u_cfg.u_ahb.clk_alive_catch;
    #0.02;
    if (at < edge_time) other = void_before;
    else other = catch_before ? dut.u_cfg.u_ahb.copy_void : 1'b1;
    if (other !== dut.u_cfg.u_ahb.copy_void && $urandom_range(0, 1)) begin
      dut.u_cfg.u_ahb.copy_void = other;
      resolved = 1;
    end
`else
    resolved = 0;
`endif
  endtask

  task automatic case_b();
    int trials;
    int kind;
    int old_setting;
    int default_setting;
    int splits;
    int edge_falls;
    int edges_resolved;
    int edge_number;
    realtime released;
    realtime load_edge;
    realtime first_edge;
    realtime void_edge;
    realtime near_edge;
    realtime at;
    bit near_load;
    bit near_hclk;
    bit either;
    bit expect_default;
    bit placed;
    bit resolved;
    bit alive;
    bit done;
    bit found;
    logic [19:0] split;
    int delay;
    int bank;
    logic [15:0] history;
    string trial;
    trials = 0;
    old_setting = 0;
    default_setting = 0;
    splits = 0;
    edge_falls = 0;
    edges_resolved = 0;
    void_resolved = 0;
`ifndef UNMENDED
    $display("case b: the first flop of u_void_sync resolves either way after the void flag changes, and copy_void either way at an hclk edge that hresetn races");
`else
    $display("case b: SKIP metastability of u_void_sync.meta and copy_void, which the unmended RTL does not have (--unmended)");
`endif
    power_up();
    find_load_edge(found);
    if (!found) begin
      fail("load edge", $sformatf("load_copy did not fall within %0d clk edges of the rst_n release", LOAD_LIMIT));
      finish_case(0, "");
      return;
    end
    set_setting(5, 1, done);
    if (!done) begin
      fail("setup", "D = 5 and bank 1 could not be set up");
      finish_case(0, "");
      return;
    end
    for (int index = 0; index < LOAD_TRIALS; index++) begin
      trials++;
      start_trial();
      kind = index % 3;
      hclk_shift = random_time(0.0, 8.0);
      repeat (2) @(posedge hclk);
      #(random_time(0.0, HCLK_PERIOD));
      rst_n = 0;

      // HRESETN FALL
      released = clear_of_edges($realtime + RST_N_MINIMUM + random_time(0.0, CLK_PERIOD), 1.0);
      load_edge = next_clk_edge(released) + (load_edges - 1) * CLK_PERIOD;
      first_edge = next_hclk_edge(released);
      void_edge = first_edge + HCLK_PERIOD;
      if (kind == 0) begin
        at = load_edge + random_time(-SPLIT_WINDOW, SPLIT_WINDOW);
      end else if (kind == 1) begin
        at = first_edge + HCLK_PERIOD * ($urandom_range(0, 3) - 1.0) + random_time(-SPLIT_WINDOW, SPLIT_WINDOW);
      end else begin
        at = released + CLK_PERIOD * (-SWEEP_BEFORE + (SWEEP_BEFORE + SWEEP_AFTER) * (index / 3 + random_time(0.0, 1.0)) / (LOAD_TRIALS / 3));
      end
      at = clear_of_edges(at, 0.02);
      near_load = at - load_edge < SPLIT_WINDOW && load_edge - at < SPLIT_WINDOW;
      near_edge = nearest_hclk_edge(at);
      near_hclk = at - near_edge < SPLIT_WINDOW && near_edge - at < SPLIT_WINDOW;
      edge_number = int'((near_edge - first_edge) / HCLK_PERIOD) + 1;
      either = near_hclk && edge_number == 2;
      expect_default = next_hclk_edge(at) < void_edge + 0.01;
      trial = $sformatf("trial %0d, hresetn %0.3f ns after the rst_n release, %0.3f ns from the load edge", trials, at - released, at - load_edge);
      if (near_hclk) begin
        edge_falls++;
        trial = $sformatf("%s, %0.3f ns from hclk edge %0d of the release", trial, at - near_edge, edge_number);
      end
      fork
        begin
          #(released - $realtime);
          rst_n = 1;
        end
        fall_hresetn(at);
        split_load(load_edge, at, near_load, placed, split);
        resolve_void(load_edge + 0.5);
        if (near_hclk) resolve_edge(at, near_edge, resolved);
        else resolved = 0;
      join
      if (!placed) begin
        fail("load edge", $sformatf("%s: load_copy did not fall at clk edge %0d after the release", trial, load_edges));
        finish_case(trials, "");
        return;
      end
      if (near_load) begin
        splits++;
        trial = $sformatf("%s, split %05h", trial, split);
      end
      if (resolved) begin
        edges_resolved++;
        trial = {trial, ", copy_void resolved the other way"};
      end

      // FLOPS LOADED FROM THE COPY
      #0.01;
      delay = int'(dut.u_cfg.u_core.delay);
      bank = int'(dut.u_cfg.u_core.current_bank);
      history = dut.u_cfg.u_core.bank_history;
      if (delay < 2 || delay > 7) fail("D outside 2 to 7", $sformatf("%s: D = %0d outside 2 to 7", trial, delay));
      if (!(delay == 5 && bank == 1) && !(delay == 2 && bank == 0)) begin
        fail("neither setting", $sformatf("%s: D %0d with bank %0d is neither the old setting (5, bank 1) nor the default (2, bank 0)", trial, delay, bank));
      end else if (!either && expect_default && delay == 5) begin
        fail("old setting kept", $sformatf("%s: the old setting was kept although hresetn was low at an hclk edge of the void window", trial));
      end else if (!either && !expect_default && delay == 2) begin
        fail("default taken", $sformatf("%s: the default was taken although hresetn was first low after the second hclk edge of the release", trial));
      end
      if (history != {16{bank[0]}}) fail("bank_history torn", $sformatf("%s: bank_history %04h disagrees with current bank %0d", trial, history, bank));
      if (delay == 5 && bank == 1) old_setting++;
      if (delay == 2 && bank == 0) default_setting++;

      // REGISTERS
      repeat (4) @(posedge hclk);
      wait_alive(alive);
      transfer(CTRL, 0, 32'h0);
      if (response != OKAY || rdata != 32'(delay)) fail("CTRL read wrong", $sformatf("%s: CTRL reads %0d (response %0d) while the core holds D %0d", trial, rdata, response, delay));
      transfer(BANK, 0, 32'h0);
      if (response != OKAY || rdata[0] != bank[0]) fail("BANK read wrong", $sformatf("%s: BANK reads %0h (response %0d) while the core holds bank %0d", trial, rdata, response, bank));
      if (!(delay == 5 && bank == 1)) begin
        set_setting(5, 1, done);
        if (!done) begin
          fail("setup", $sformatf("%s: D = 5 and bank 1 could not be set again", trial));
          finish_case(trials, "");
          return;
        end
      end
    end
    finish_case(trials, $sformatf(": %0d with the old setting, %0d with the default, %0d split loads, %0d falls at an hclk edge (%0d resolved the other way), %0d void flag changes resolved either way",
                                  old_setting, default_setting, splits, edge_falls, edges_resolved, void_resolved));
  endtask

  // CASE D: RST_N ALONE AFTER A VOID FLAG OF THE RELEASE WINDOW
  // D = 5 and bank 1 are in use, rst_n is pulsed, hresetn is asserted offset hclk cycles after the release, and
  // a second rst_n alone follows gap hclk cycles after the hresetn release. The bank and D that the core runs with
  // are taken from the core just before the second rst_n, since a register read would write the copy and clear
  // the void flag. CTRL and BANK must read them after the second rst_n. When the second rst_n comes before the
  // first load, the core has run with neither, and the rule of case b gives the expected setting.
  localparam int STALE_OFFSETS = 4;
  localparam int STALE_GAPS = 11;
  localparam real STALE_RST_N = 300.0;

  task automatic watch_load(input realtime load_edge, output bit seen);
    seen = 0;
    #(load_edge - 0.05 - $realtime);
    if (!rst_n || !dut.u_cfg.u_core.load_copy) return;
    @(posedge clk);
    #0.01;
    seen = rst_n && !dut.u_cfg.u_core.load_copy && $realtime - load_edge < 0.012 && $realtime - load_edge > 0.008;
  endtask

  task automatic case_d();
    int trials;
    int ran_delay;
    int ran_bank;
    int read_delay;
    int read_bank;
    int expected_delay;
    int expected_bank;
    int after_load;
    int default_runs;
    realtime released;
    realtime load_edge;
    realtime second_fall;
    bit seen;
    bit alive;
    bit done;
    bit found;
    string trial;
    trials = 0;
    after_load = 0;
    default_runs = 0;
    void_resolved = 0;
    power_up();
    find_load_edge(found);
    if (!found) begin
      fail("load edge", $sformatf("load_copy did not fall within %0d clk edges of the rst_n release", LOAD_LIMIT));
      finish_case(0, "");
      return;
    end
    for (int offset = 0; offset < STALE_OFFSETS; offset++) begin
      for (int gap = 0; gap < STALE_GAPS; gap++) begin
        trials++;
        start_trial();
        trial = $sformatf("trial %0d, hresetn %0d hclk cycles after the rst_n release, rst_n %0d hclk cycles after the hresetn release", trials, offset, gap);
        set_setting(5, 1, done);
        if (!done) begin
          fail("setup", $sformatf("%s: D = 5 and bank 1 could not be set up", trial));
          finish_case(trials, "");
          return;
        end
        hclk_shift = random_time(0.0, 8.0);
        repeat (2) @(posedge hclk);
        #(random_time(0.0, HCLK_PERIOD));
        rst_n = 0;
        released = clear_of_edges($realtime + RST_N_MINIMUM, 1.0);
        load_edge = next_clk_edge(released) + (load_edges - 1) * CLK_PERIOD;
        fork
          begin
            #(released - $realtime);
            rst_n = 1;
            #(offset * HCLK_PERIOD);
            hresetn = 0;
            repeat (2) @(posedge hclk);
            #(DRIVE_DELAY);
            hresetn = 1;
            second_fall = clear_of_edges($realtime + gap * HCLK_PERIOD + 0.5, 0.5);
            #(second_fall - $realtime);
            ran_delay = int'(dut.u_cfg.u_core.delay);
            ran_bank = int'(dut.u_cfg.u_core.current_bank);
            rst_n = 0;
            #(STALE_RST_N);
            rst_n = 1;
          end
          watch_load(load_edge, seen);
          resolve_void(load_edge + 0.5);
        join
        if (seen != (second_fall > load_edge)) begin
          fail("load edge", $sformatf("%s: load_copy did not fall at clk edge %0d after the release", trial, load_edges));
          finish_case(trials, "");
          return;
        end
        if (seen) begin
          after_load++;
          expected_delay = ran_delay;
          expected_bank = ran_bank;
        end else begin
          expected_delay = offset < 2 ? 2 : 5;
          expected_bank = offset < 2 ? 0 : 1;
        end
        if (expected_delay == 2) default_runs++;

        wait_alive(alive);
        if (!alive) begin
          fail("clk domain not back", $sformatf("%s: HSTATUS.CLK_ALIVE did not rise after rst_n", trial));
          finish_case(trials, "");
          return;
        end
        transfer(CTRL, 0, 32'h0);
        read_delay = (response == OKAY) ? int'(rdata) : -1;
        transfer(BANK, 0, 32'h0);
        read_bank = (response == OKAY) ? int'(rdata[0]) : -1;
        if (read_delay != expected_delay || read_bank != expected_bank) begin
          if (seen) fail("setting lost", $sformatf("%s: CTRL %0d and BANK.CURRENT %0d after rst_n alone, while the core ran with D %0d and bank %0d",
                                 trial, read_delay, read_bank, expected_delay, expected_bank));
          else fail("setting lost", $sformatf("%s: CTRL %0d and BANK.CURRENT %0d after rst_n alone, while the first load was due D %0d and bank %0d",
                                 trial, read_delay, read_bank, expected_delay, expected_bank));
        end
      end
    end
    finish_case(trials, $sformatf(", %0d with the second rst_n after the first load, %0d expecting the default",
                                  after_load, default_runs));
  endtask

  // The unmended RTL has neither copy_write nor copy_void, and case e does not run on it.
`ifndef UNMENDED
  // CASE E: HRESETN AT AN EDGE THAT WRITES THE COPY
  // D = 3 and bank 0 are in use and in the copy. The copy then takes the new setting, from the response of a CTRL
  // write of 4 or of a SWAP, or from the refresh after an hresetn that abandoned such a write once the clk side had
  // performed it. hresetn falls LEAD before one edge of that write, stays low across the raced edge and the two
  // after it and is released DRIVE_DELAY after the second, and rst_n alone falls gap hclk cycles after the
  // release. At the raced edge each flop that loads there takes the value of the write or keeps its own, in every
  // split. The clk side holds the new setting from the write on, so after rst_n CTRL and BANK must read the old
  // or the new setting. At every gap before the refresh after this hresetn rewrites the copy, either is right;
  // once the copy has been rewritten before rst_n ends, only the new one, which the clk side holds.
  localparam int COPY_GAPS = 9;
  localparam real COPY_RST_N = 300.0;
  localparam int OLD_DELAY = 3;
  localparam int NEW_DELAY = 4;

  // Flops loaded at each edge of the write: the half not in use at W, the pointer at W+1. The void flag, which
  // clears at W+2, is 0 throughout, so that edge loads nothing.
`ifndef SINGLE_COPY
  localparam int COPY_EDGES = 2;
  localparam int COPY_FLOPS [COPY_EDGES] = '{4, 1};
`else
  localparam int COPY_EDGES = 1;
  localparam int COPY_FLOPS [COPY_EDGES] = '{4};
`endif

  logic [3:0] copy_written;   // what the flops of the raced edge take when the write goes ahead
  logic copy_pointer_before;  // the pointer before the raced edge
  logic [3:0] copy_setting;   // {bank, D} that the write carries
  bit copy_by_response;
  realtime copy_release;

  function automatic string copy_flop_name(int edge_index, int flop);
`ifndef SINGLE_COPY
    if (edge_index == 0) return $sformatf("%s[%0d]", copy_pointer_before ? "copy_a" : "copy_b", flop);
    return "copy_pointer";
`else
    return (flop == 3) ? "copy_bank" : $sformatf("copy_delay[%0d]", flop);
`endif
  endfunction

  function automatic string copy_split_name(int edge_index, int split);
    string name;
    name = "";
    for (int flop = 0; flop < COPY_FLOPS[edge_index]; flop++) begin
      if (split[flop] && name != "") name = {name, " "};
      if (split[flop]) name = {name, copy_flop_name(edge_index, flop)};
    end
    if (name == "") name = "none";
    return name;
  endfunction

  // Taken just before hresetn falls, while the write is still due at the raced edge
  task automatic sample_copy_write(input int edge_index, output bit due);
`ifndef SINGLE_COPY
    copy_pointer_before = dut.u_cfg.u_ahb.copy_pointer;
    if (edge_index == 0) begin
      due = dut.u_cfg.u_ahb.copy_write && !dut.u_cfg.u_ahb.copy_void;
      copy_written = copy_setting;
    end else begin
      due = dut.u_cfg.u_ahb.copy_moving;
      copy_written = {3'd0, !copy_pointer_before};
    end
`else
    due = dut.u_cfg.u_ahb.copy_write;
    copy_written = copy_setting;
`endif
  endtask

  // With hresetn low at the raced edge nothing loads, so the flops named in split are given the written value.
  task automatic split_copy(input int edge_index, input int split);
    logic [3:0] mask;
    mask = 4'(split);
`ifndef SINGLE_COPY
    if (edge_index == 0 && copy_pointer_before) begin
      dut.u_cfg.u_ahb.copy_a = (dut.u_cfg.u_ahb.copy_a & ~mask) | (copy_written & mask);
    end else if (edge_index == 0) begin
      dut.u_cfg.u_ahb.copy_b = (dut.u_cfg.u_ahb.copy_b & ~mask) | (copy_written & mask);
    end else if (split[0]) begin
      dut.u_cfg.u_ahb.copy_pointer = copy_written[0];
    end
`else
    if (mask[3]) dut.u_cfg.u_ahb.copy_bank = copy_written[3];
    dut.u_cfg.u_ahb.copy_delay = (dut.u_cfg.u_ahb.copy_delay & ~mask[2:0]) | (copy_written[2:0] & mask[2:0]);
`endif
  endtask

  task automatic race_copy(input int edge_index, input int split, output bit placed);
    realtime write_edge;
    bit found;
    bit due;
    placed = 0;
    found = 0;
    for (int cycle = 0; cycle < HANG_LIMIT && !found; cycle++) begin
      @(posedge hclk);
      #0.01;
      found = dut.u_cfg.u_ahb.copy_write;
    end
    if (!found) return;
    write_edge = $realtime - 0.01 + HCLK_PERIOD;
    copy_by_response = dut.u_cfg.u_ahb.load_response;
    copy_setting = copy_by_response ? {dut.u_cfg.u_ahb.response_bank, dut.u_cfg.u_ahb.response_delay}
                                    : {dut.u_cfg.u_ahb.refresh_bank, dut.u_cfg.u_ahb.refresh_delay};
    #(write_edge + edge_index * HCLK_PERIOD - LEAD - 0.05 - $realtime);
    sample_copy_write(edge_index, due);
    #0.05;
    hresetn = 0;
    fallen = $realtime;
    @(posedge hclk);
    raced_edge = $realtime;
    #0.01;
    split_copy(edge_index, split);
    repeat (2) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1;
    copy_release = $realtime;
    placed = due && raced_edge - fallen < LEAD + 0.002 && raced_edge - fallen > LEAD - 0.002;
  endtask

  // hresetn falls while the write waits in CROSSING after the clk side has performed it.
  task automatic abandon_write(input logic [3:0] new_setting, output bit placed);
    placed = 0;
    for (int cycle = 0; cycle < HANG_LIMIT && !placed; cycle++) begin
      @(posedge hclk);
      #0.01;
      placed = dut.u_cfg.u_ahb.state == 3'(CROSSING) && !dut.u_cfg.u_ahb.acknowledge_sync
             && {dut.u_cfg.u_core.current_bank, dut.u_cfg.u_core.delay} == new_setting;
    end
    if (!placed) return;
    #(DRIVE_DELAY - 0.01);
    hresetn = 0;
    repeat (2) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1;
  endtask

  // Copy writes up to the given time, and the first one's hclk edge counted from the hresetn release
  task automatic watch_copy_writes(input realtime last, output int writes, output int first_edge);
    writes = 0;
    first_edge = -1;
    forever begin
      @(posedge hclk);
      #0.01;
      if ($realtime > last) break;
      if (dut.u_cfg.u_ahb.copy_write) begin
        if (writes == 0) first_edge = int'(($realtime - 0.01 + HCLK_PERIOD - copy_release + DRIVE_DELAY) / HCLK_PERIOD);
        writes++;
      end
    end
  endtask

  int copy_trials;
  int copy_kind_trials [2];   // by response, by refresh
  int copy_old [2];
  int copy_new [2];
  int old_after_okay;
  int copy_rewritten;
  int refresh_first;
  int refresh_last;

  task automatic copy_trial(input bit by_refresh, input bit swap, input int edge_index, input int split, input int gap,
                            output bit stop);
    logic [3:0] old_setting;
    logic [3:0] new_setting;
    logic [3:0] clk_setting;
    logic [3:0] setting;
    logic [15:0] history;
    realtime second_fall;
    int writes;
    int write_edge;
    bit done;
    bit placed;
    bit alive;
    string trial;
    stop = 0;
    copy_trials++;
    copy_kind_trials[by_refresh]++;
    start_trial();
    old_setting = {1'b0, 3'(OLD_DELAY)};
    new_setting = swap ? {1'b1, 3'(OLD_DELAY)} : {1'b0, 3'(NEW_DELAY)};
    trial = $sformatf("trial %0d, %s of a %s write, edge W+%0d, split {%s}, rst_n %0d hclk cycles after the hresetn release",
                      copy_trials, by_refresh ? "refresh" : "response", swap ? "SWAP" : "CTRL", edge_index,
                      copy_split_name(edge_index, split), gap);

    // KNOWN SETTING
    pulse_hresetn();
    set_setting(OLD_DELAY, 0, done);
    repeat (4) @(posedge hclk);
    if (!done || {dut.u_cfg.copy_bank, dut.u_cfg.copy_delay} != old_setting || dut.u_cfg.copy_void) begin
      fail("setup", $sformatf("%s: D = %0d and bank 0 could not be set up in the core and the copy", trial, OLD_DELAY));
      stop = 1;
      return;
    end
    hclk_shift = random_time(0.0, 8.0);
    repeat (2) @(posedge hclk);

    // WRITE OF THE COPY AND HRESETN
    if (by_refresh) begin
      fork
        transfer(swap ? SWAP : CTRL, 1, swap ? 32'h1 : 32'(NEW_DELAY));
        abandon_write(new_setting, placed);
      join
      if (!placed || {dut.u_cfg.copy_bank, dut.u_cfg.copy_delay} != old_setting) begin
        fail("setup", $sformatf("%s: the write was not abandoned with the new setting in the core and the old one in the copy", trial));
        stop = 1;
        return;
      end
      race_copy(edge_index, split, placed);
    end else begin
      fork
        transfer(swap ? SWAP : CTRL, 1, swap ? 32'h1 : 32'(NEW_DELAY));
        race_copy(edge_index, split, placed);
      join
    end
    if (!placed || copy_by_response == by_refresh || copy_setting != new_setting) begin
      fail("setup", $sformatf("%s: hresetn did not fall %0.1f ns before the edge of a %s write of the new setting",
                              trial, LEAD, by_refresh ? "refresh" : "response"));
      stop = 1;
      return;
    end

    // RST_N ALONE
    second_fall = clear_of_edges(copy_release + gap * HCLK_PERIOD + 0.5, 0.5);
    fork
      begin
        #(second_fall - $realtime);
        clk_setting = {dut.u_cfg.u_core.current_bank, dut.u_cfg.u_core.delay};
        rst_n = 0;
        #(COPY_RST_N);
        rst_n = 1;
      end
      watch_copy_writes(second_fall + COPY_RST_N, writes, write_edge);
    join
    if (clk_setting != new_setting) begin
      fail("setup", $sformatf("%s: the core held D %0d with bank %0d before rst_n, not the new setting", trial, clk_setting[2:0], clk_setting[3]));
      stop = 1;
      return;
    end
    repeat (2) @(posedge clk);
    for (int cycle = 0; cycle < CLEAR_CYCLES + 64 && dut.clear_busy; cycle++) @(posedge clk);
    wait_alive(alive);
    if (dut.clear_busy || !alive) begin
      fail("clk domain not back", $sformatf("%s: the memory clear or HSTATUS.CLK_ALIVE did not end after rst_n", trial));
      stop = 1;
      return;
    end
    if (writes > 0) begin
      copy_rewritten++;
      if (write_edge < refresh_first) refresh_first = write_edge;
      if (write_edge > refresh_last) refresh_last = write_edge;
      trial = $sformatf("%s, copy rewritten at hclk edge %0d of the release", trial, write_edge);
    end

    // SETTING AFTER RST_N
    setting = {dut.u_cfg.u_core.current_bank, dut.u_cfg.u_core.delay};
    history = dut.u_cfg.u_core.bank_history;
    if (setting[2:0] < 3'd2) fail("D outside 2 to 7", $sformatf("%s: D = %0d outside 2 to 7", trial, setting[2:0]));
    if (setting != old_setting && setting != new_setting) begin
      fail("neither setting", $sformatf("%s: D %0d with bank %0d is neither the old setting (D %0d, bank %0d) nor the new one (D %0d, bank %0d)",
                                        trial, setting[2:0], setting[3], old_setting[2:0], old_setting[3], new_setting[2:0], new_setting[3]));
    end else if (writes > 0 && setting != clk_setting) begin
      fail("rewritten copy lost", $sformatf("%s: D %0d with bank %0d, although the copy had been rewritten with the core's D %0d and bank %0d",
                                            trial, setting[2:0], setting[3], clk_setting[2:0], clk_setting[3]));
    end
    if (setting == old_setting) copy_old[by_refresh]++;
    if (setting == new_setting) copy_new[by_refresh]++;
    if (setting == old_setting && !by_refresh && edge_index >= 1) old_after_okay++;
    if (history != {16{setting[3]}}) fail("bank_history torn", $sformatf("%s: bank_history %04h disagrees with bank %0d", trial, history, setting[3]));

    transfer(CTRL, 0, 32'h0);
    if (response != OKAY || rdata != 32'(setting[2:0])) begin
      fail("CTRL read wrong", $sformatf("%s: CTRL reads %0d (response %0d) while the core holds D %0d", trial, rdata, response, setting[2:0]));
    end
    transfer(BANK, 0, 32'h0);
    if (response != OKAY || rdata != {31'd0, setting[3]}) begin
      fail("BANK read wrong", $sformatf("%s: BANK reads %0h (response %0d) while the core holds bank %0d", trial, rdata, response, setting[3]));
    end
  endtask

  task automatic case_e();
    bit stop;
    copy_trials = 0;
    copy_kind_trials = '{0, 0};
    copy_old = '{0, 0};
    copy_new = '{0, 0};
    old_after_okay = 0;
    copy_rewritten = 0;
    refresh_first = 1000;
    refresh_last = -1;
`ifdef SINGLE_COPY
    $display("case e: SKIP edge W+1, which moves the pointer that the single-copy RTL does not have (--single-copy)");
`endif
    power_up();
    stop = 0;
    for (int by_refresh = 0; by_refresh < 2 && !stop; by_refresh++) begin
      for (int swap = 0; swap < 2 && !stop; swap++) begin
        for (int edge_index = 0; edge_index < COPY_EDGES && !stop; edge_index++) begin
          for (int split = 0; split < (1 << COPY_FLOPS[edge_index]) && !stop; split++) begin
            for (int gap = 0; gap < COPY_GAPS && !stop; gap++) begin
              copy_trial(by_refresh[0], swap[0], edge_index, split, gap, stop);
            end
          end
        end
      end
    end
    finish_case(copy_trials, $sformatf(": %0d at a response edge (%0d old, %0d new setting, %0d old with the response taken), %0d at a refresh edge (%0d old, %0d new), %0d with the copy rewritten before rst_n at hclk edge %0d to %0d of the release",
                                       copy_kind_trials[0], copy_old[0], copy_new[0], old_after_okay,
                                       copy_kind_trials[1], copy_old[1], copy_new[1], copy_rewritten, refresh_first, refresh_last));
  endtask
`endif

  // CASE C: RST_N FALLS AT THE CAPTURE OF MBIST_STAT
  // A run with a known failure completes, then rst_n falls LEAD before the tck edge of a Capture-DR of MBIST_STAT,
  // and each captured bit takes its value from before or from after the fall.
  logic [25:0] expected_status;

  task automatic mbist_run(output bit done);
    logic [3:0] instruction;
    logic [63:0] data_out;
    done = 0;
    u_tap.shift_ir(INSTR_MBIST_CTRL, instruction);
    u_tap.shift_dr(12, {52'h0, 1'b1, 11'h7FF}, data_out);
    u_tap.shift_ir(INSTR_MBIST_STAT, instruction);
    for (int poll = 0; poll < POLL_LIMIT && !done; poll++) begin
      u_tap.shift_dr(26, 64'h0, data_out);
      done = data_out[0];
    end
    done = done && data_out[25:0] == expected_status;
  endtask

  task automatic race_capture(input logic [25:0] split, output bit placed, output logic [25:0] status_before, output logic [25:0] status_after);
    logic [31:0] captured;
    placed = 0;
    for (int cycle = 0; cycle < 40 && !placed; cycle++) begin
      @(negedge tck);
      placed = dut.u_tap.state == CAPTURE_DR;
    end
    if (!placed) return;
    #(TCK_PERIOD / 2 - LEAD - 0.05);
    status_before = dut.u_tap.status;
    #0.05;
    rst_n = 0;
    fallen = $realtime;
    #0.1;
    status_after = dut.u_tap.status;
    @(posedge tck);
    #0.01;
    captured = dut.u_tap.dr_shift;
    captured[25:0] = (status_before & ~split) | (status_after & split);
    dut.u_tap.dr_shift = captured;
    #(RST_N_MINIMUM - ($realtime - fallen));
    rst_n = 1;
  endtask

  task automatic case_c();
    int fault_macro;
    int fault_address;
    int trials;
    int valid;
    bit done;
    bit placed;
    logic [25:0] split;
    logic [25:0] status_before;
    logic [25:0] status_after;
    logic [25:0] status;
    logic [63:0] data_out;
    string trial;
    fault_macro = 7;
    fault_address = 90;
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_address=%d", fault_address));
    expected_status = {9'(fault_address), 4'(fault_macro), 11'h7FF & ~(11'd1 << fault_macro), 1'b0, 1'b1};
    trials = 0;
    valid = 0;
    power_up();
    for (int index = 0; index < CAPTURE_TRIALS; index++) begin
      trials++;
      start_trial();
      mbist_run(done);
      if (!done) begin
        fail("MBIST run", $sformatf("trial %0d: the MBIST run did not end with status %07h", trials, expected_status));
        finish_case(trials, "");
        return;
      end
      split = 26'($urandom);
      fork
        u_tap.shift_dr(26, 64'h0, data_out);
        race_capture(split, placed, status_before, status_after);
      join
      trial = $sformatf("trial %0d, split %07h", trials, split);
      if (!placed) begin
        fail("no capture", $sformatf("%s: no Capture-DR of MBIST_STAT", trial));
        finish_case(trials, "");
        return;
      end
      status = data_out[25:0];
      if (status[0]) begin
        valid++;
        if (status != expected_status) begin
          fail("torn status", $sformatf("%s: a read with valid 1 shows pass %03h, macro %0d, address %0d, busy %0d, expected pass %03h, macro %0d, address %0d, busy 0",
                         trial, status[12:2], status[16:13], status[25:17], status[1], expected_status[12:2], fault_macro, fault_address));
        end
      end

      // The next read after rst_n shows valid 0 or the whole status.
      repeat (CLEAR_CYCLES + 64) @(posedge clk);
      u_tap.shift_dr(26, 64'h0, data_out);
      status = data_out[25:0];
      if (status[0] && status != expected_status) fail("torn status after rst_n", $sformatf("%s: the read after rst_n shows %07h with valid 1", trial, status));
    end
    if (u_tap.errors != 0) fail("TAP protocol", "TAP protocol errors");
    finish_case(trials, $sformatf(", %0d raced reads with valid 1", valid));
  endtask

  // CASE F: RST_N FALLS OVER A TABLE WRITE WHILE THE DATA PATH READS THE TABLE
  // Every table is loaded with known words and bank 0 is in use while the stream runs. A write to a word of
  // bank 1 meets rst_n 0.1 ns after an edge E of one of two kinds. At a pulse edge the write is registered and
  // slot_live is 1 with a phase at which the table is not read, so a phase cleared early would read it. At an
  // off edge the table is read while the write waits, so a slot_live or mod_valid_q cleared early would let
  // the write through. That flop is cleared LEAD before E, and just after E the wrapper's input registers take
  // the write decision from before or after the clear, and each address bit from either side, by split. After
  // rst_n every word of the table must read as loaded, except the written one, which reads the old or the new
  // value.
  localparam int ROUTE_TABLE = 0;
  localparam int COS_ANA_TABLE = 1;
  localparam int COS_SYN_TABLE = 2;
  localparam int EQ_COEF_TABLE = 3;
  localparam int TABLES = 4;
  localparam string TABLE_NAMES [TABLES] = '{"route", "cos_ana", "cos_syn", "eq_coef"};
  localparam logic [15:0] TABLE_BASES [TABLES] = '{16'h2800, 16'h1000, 16'h1400, 16'h2000};
  localparam int TABLE_REGISTERS [TABLES] = '{256, 256, 256, 512};
  localparam int ADDRESS_SPLITS = 6;
  localparam logic [7:0] ADDRESS_MASKS [ADDRESS_SPLITS] = '{8'h00, 8'hff, 8'h0f, 8'hf0, 8'h55, 8'haa};
  localparam string ADDRESS_SPLIT_NAMES [ADDRESS_SPLITS] = '{"all old", "all new", "low half new", "high half new", "even bits new", "odd bits new"};
  localparam logic [31:0] WRITE_PATTERN = 32'h0000_7e00;   // bits 14:9, kept by every table
  localparam int SAMPLE_READS = 16;
  localparam int TABLE_ATTEMPTS = 100;
  localparam int TABLE_WATCH = 120;
  localparam int STREAM_SLOTS = 16;
  localparam real TABLE_RST_N = 300.0;

  logic [31:0] table_model [TABLES][512];
  logic [10:0] inputs_old;    // {access, read, write, address} of the wrapper before the early clear
  logic [10:0] inputs_new;    // and just before E
  logic [10:0] inputs_split;
  logic [10:0] inputs_taken;
  int raced_response;

  // Loaded words are distinct within a table and between tables, and the low 9 bits give the register.
  function automatic logic [31:0] loaded_word(int table_index, int index);
    if (table_index == ROUTE_TABLE) return {16'd0, 7'(~index), 9'(index)};
    return {4'ha, 4'(table_index), 8'(index * 37), 7'd0, 9'(index)};
  endfunction

  function automatic int wrapper_address(int table_index, int index);
    return (table_index == EQ_COEF_TABLE) ? index / 2 : index;
  endfunction

  function automatic logic [10:0] wrapper_inputs(int table_index);
    logic read;
    logic write;
    logic [7:0] address;
    case (table_index)
      ROUTE_TABLE: begin
        read = dut.u_regroup.u_route.read;
        write = dut.u_regroup.u_route.write;
        address = dut.u_regroup.u_route.addr;
      end
      COS_ANA_TABLE: begin
        read = dut.u_ana_mod.u_cos_ana.read;
        write = dut.u_ana_mod.u_cos_ana.write;
        address = dut.u_ana_mod.u_cos_ana.addr;
      end
      COS_SYN_TABLE: begin
        read = dut.u_syn_mod.u_cos_syn.read;
        write = dut.u_syn_mod.u_cos_syn.write;
        address = dut.u_syn_mod.u_cos_syn.addr;
      end
      default: begin
        read = dut.u_eq.u_eq_coef.read;
        write = dut.u_eq.u_eq_coef.write;
        address = dut.u_eq.u_eq_coef.addr;
      end
    endcase
    return {read | write, read, write, address};
  endfunction

  function automatic logic [10:0] wrapper_registers(int table_index);
    case (table_index)
      ROUTE_TABLE: return {dut.u_regroup.u_route.access_q, dut.u_regroup.u_route.read_q, dut.u_regroup.u_route.write_q, dut.u_regroup.u_route.addr_q};
      COS_ANA_TABLE: return {dut.u_ana_mod.u_cos_ana.access_q, dut.u_ana_mod.u_cos_ana.read_q, dut.u_ana_mod.u_cos_ana.write_q, dut.u_ana_mod.u_cos_ana.addr_q};
      COS_SYN_TABLE: return {dut.u_syn_mod.u_cos_syn.access_q, dut.u_syn_mod.u_cos_syn.read_q, dut.u_syn_mod.u_cos_syn.write_q, dut.u_syn_mod.u_cos_syn.addr_q};
      default: return {dut.u_eq.u_eq_coef.access_q, dut.u_eq.u_eq_coef.read_q, dut.u_eq.u_eq_coef.write_q, dut.u_eq.u_eq_coef.addr_q};
    endcase
  endfunction

  task automatic set_wrapper_registers(input int table_index, input logic [10:0] value);
    case (table_index)
      ROUTE_TABLE: begin
        dut.u_regroup.u_route.access_q = value[10];
        dut.u_regroup.u_route.read_q = value[9];
        dut.u_regroup.u_route.write_q = value[8];
        dut.u_regroup.u_route.addr_q = value[7:0];
      end
      COS_ANA_TABLE: begin
        dut.u_ana_mod.u_cos_ana.access_q = value[10];
        dut.u_ana_mod.u_cos_ana.read_q = value[9];
        dut.u_ana_mod.u_cos_ana.write_q = value[8];
        dut.u_ana_mod.u_cos_ana.addr_q = value[7:0];
      end
      COS_SYN_TABLE: begin
        dut.u_syn_mod.u_cos_syn.access_q = value[10];
        dut.u_syn_mod.u_cos_syn.read_q = value[9];
        dut.u_syn_mod.u_cos_syn.write_q = value[8];
        dut.u_syn_mod.u_cos_syn.addr_q = value[7:0];
      end
      default: begin
        dut.u_eq.u_eq_coef.access_q = value[10];
        dut.u_eq.u_eq_coef.read_q = value[9];
        dut.u_eq.u_eq_coef.write_q = value[8];
        dut.u_eq.u_eq_coef.addr_q = value[7:0];
      end
    endcase
  endtask

  // The data path's read as the old RTL decodes it, from the flops that rst_n clears
  function automatic bit decoded_read(int table_index);
    case (table_index)
      ROUTE_TABLE: return dut.u_regroup.slot_live && dut.u_regroup.phase == 3'd0;
      COS_ANA_TABLE: return dut.u_ana_mod.slot_live && !dut.u_ana_mod.phase[0];
      COS_SYN_TABLE: return dut.u_syn_mod.slot_live && !dut.u_syn_mod.phase[0];
      default: return dut.u_eq.mod_valid_q;
    endcase
  endfunction

  function automatic bit slot_live(int table_index);
    case (table_index)
      ROUTE_TABLE: return dut.u_regroup.slot_live;
      COS_ANA_TABLE: return dut.u_ana_mod.slot_live;
      COS_SYN_TABLE: return dut.u_syn_mod.slot_live;
      default: return 1'b0;
    endcase
  endfunction

  // The write of the given register waits in the unit, free to start unless the data path reads.
  function automatic bit write_waiting(int table_index, int index);
    case (table_index)
      ROUTE_TABLE: return dut.u_regroup.table_request_q && dut.u_regroup.table_write_q && !dut.u_regroup.table_busy
                          && dut.u_regroup.table_addr_q == 8'(index);
      COS_ANA_TABLE: return dut.u_ana_mod.table_request_q && dut.u_ana_mod.table_write_q && !dut.u_ana_mod.table_busy
                            && dut.u_ana_mod.table_addr_q == 8'(index);
      COS_SYN_TABLE: return dut.u_syn_mod.table_request_q && dut.u_syn_mod.table_write_q && !dut.u_syn_mod.table_busy
                            && dut.u_syn_mod.table_addr_q == 8'(index);
      default: return dut.u_eq.table_request_q && dut.u_eq.table_write_q && !dut.u_eq.table_busy
                      && dut.u_eq.table_addr_q == 8'(index / 2) && dut.u_eq.table_high_q == index[0];
    endcase
  endfunction

  task automatic clear_early(input int table_index, input bit pulse);
    case (table_index)
      ROUTE_TABLE: if (pulse) dut.u_regroup.phase = 3'd0; else dut.u_regroup.slot_live = 1'b0;
      COS_ANA_TABLE: if (pulse) dut.u_ana_mod.phase = 3'd0; else dut.u_ana_mod.slot_live = 1'b0;
      COS_SYN_TABLE: if (pulse) dut.u_syn_mod.phase = 3'd0; else dut.u_syn_mod.slot_live = 1'b0;
      default: dut.u_eq.mod_valid_q = 1'b0;
    endcase
  endtask

  function automatic string edge_kind(bit pulse);
    if (pulse) return "pulse";
    return "off";
  endfunction

  function automatic string early_flop(int table_index, bit pulse);
    if (table_index == EQ_COEF_TABLE) return "mod_valid_q";
    return pulse ? "phase" : "slot_live";
  endfunction

  // Watches the clk edges while the write crosses. An edge of the wanted kind is raced, and a write that
  // starts at an edge of the other kind ends the watch unraced.
  task automatic race_table(input int table_index, input bit pulse, input int index, input bit decision_new,
                            input int address_split, output bit placed, output bit started, output bit on_time);
    realtime raced;
    logic [7:0] mask;
    bit wanted;
    placed = 0;
    started = 0;
    on_time = 0;
    mask = ADDRESS_MASKS[address_split];
    for (int cycle = 0; cycle < TABLE_WATCH && !placed && !started; cycle++) begin
      @(posedge clk);
      #(CLK_PERIOD - LEAD - 0.05);
      inputs_old = wrapper_inputs(table_index);
      if (pulse) begin
        wanted = inputs_old[8] && inputs_old[7:0] == 8'(wrapper_address(table_index, index)) && write_waiting(table_index, index)
                 && slot_live(table_index) && !decoded_read(table_index);
      end else begin
        wanted = write_waiting(table_index, index) && decoded_read(table_index);
      end
      if (!wanted) begin
        started = inputs_old[8] && write_waiting(table_index, index);
        continue;
      end

      // The early clear breaks on purpose the decode invariants that the units assert, so assertions are
      // off from the clear until rst_n ends.
      raced = $realtime + LEAD + 0.05;
      #0.05;
      $assertoff;
      clear_early(table_index, pulse);
      #(LEAD - 0.02);
      inputs_new = wrapper_inputs(table_index);
      @(posedge clk);
      placed = 1;
      on_time = $realtime - raced < 0.002 && raced - $realtime < 0.002;
      #0.01;
      inputs_split[10:8] = decision_new ? inputs_new[10:8] : inputs_old[10:8];
      inputs_split[7:0] = (inputs_old[7:0] & ~mask) | (inputs_new[7:0] & mask);
      set_wrapper_registers(table_index, inputs_split);
      #0.005;
      inputs_taken = wrapper_registers(table_index);
      #0.085;
      stream_on = 0;
      pulse_rst_n(TABLE_RST_N);
      $asserton;
    end
  endtask

  task automatic load_tables(output bit done);
    done = 1;
    for (int table_index = 0; table_index < TABLES && done; table_index++) begin
      for (int index = 0; index < TABLE_REGISTERS[table_index] && done; index++) begin
        table_model[table_index][index] = loaded_word(table_index, index);
        transfer(TABLE_BASES[table_index] + 16'(4 * index), 1, table_model[table_index][index]);
        done = response == OKAY;
      end
      for (int sample = 0; sample < SAMPLE_READS && done; sample++) begin
        int index;
        index = (sample * TABLE_REGISTERS[table_index] + $urandom_range(0, TABLE_REGISTERS[table_index] / SAMPLE_READS - 1)) / SAMPLE_READS;
        transfer(TABLE_BASES[table_index] + 16'(4 * index), 0, 32'h0);
        done = response == OKAY && rdata == table_model[table_index][index];
      end
    end
  endtask

  // Per table: trials, trials with the wrapper inputs changed by the early clear, written word old and new,
  // unraced writes before the raced one
  int table_trials [TABLES];
  int table_different [TABLES];
  int table_old [TABLES];
  int table_new [TABLES];
  int table_unraced [TABLES];
  int table_failed [TABLES];

  task automatic table_trial(input int table_index, input bit pulse, input bit decision_new, input int address_split,
                             output bit stop);
    string name;
    string trial;
    int index;
    int running_polls;
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int changed [$];
    bit placed;
    bit started;
    bit on_time;
    bit alive;
    stop = 0;
    name = TABLE_NAMES[table_index];
    table_trials[table_index]++;
    start_trial();
    index = TABLE_REGISTERS[table_index] / 2 + $urandom_range(0, TABLE_REGISTERS[table_index] / 2 - 1);
    address = TABLE_BASES[table_index] + 16'(4 * index);
    trial = $sformatf("trial %0d, %s word %0d, %s edge, %s cleared early, write decision %s, address %s", table_trials[table_index],
                      name, index, edge_kind(pulse), early_flop(table_index, pulse), decision_new ? "new" : "old",
                      ADDRESS_SPLIT_NAMES[address_split]);

    // STREAM ON BANK 0
    stream_on = 1;
    running_polls = 0;
    do begin
      transfer(STATUS, 0, 32'h0);
      running_polls++;
    end while ((response != OKAY || !rdata[5]) && running_polls < POLL_LIMIT);
    transfer(BANK, 0, 32'h0);
    if (running_polls >= POLL_LIMIT || response != OKAY || rdata[0]) begin
      fail("setup", $sformatf("%s: STATUS.RUNNING did not rise with bank 0 in use", trial));
      stream_on = 0;
      stop = 1;
      return;
    end
    repeat (STREAM_SLOTS * 8) @(posedge clk);

    // WRITE AND RACE
    placed = 0;
    for (int attempt = 0; attempt < TABLE_ATTEMPTS && !placed; attempt++) begin
      old_value = table_model[table_index][index];
      new_value = old_value ^ WRITE_PATTERN;
      hclk_shift = random_time(0.0, 8.0);
      repeat (2) @(posedge hclk);
      repeat ($urandom_range(0, 7)) @(posedge clk);
      fork
        transfer(address, 1, new_value);
        race_table(table_index, pulse, index, decision_new, address_split, placed, started, on_time);
      join
      if (!placed && response == OKAY) begin
        table_model[table_index][index] = new_value;
        table_unraced[table_index]++;
      end else if (!placed) begin
        fail("setup", $sformatf("%s: the unraced write ended with response %0d (%s)", trial, response, trace));
        stream_on = 0;
        stop = 1;
        return;
      end
    end
    if (!placed || !on_time) begin
      if (!placed) fail("not placed", $sformatf("%s: no %s edge within %0d writes", trial, edge_kind(pulse), TABLE_ATTEMPTS));
      else fail("not placed", $sformatf("%s: the raced clk edge did not come %0.1f ns after the early clear", trial, LEAD));
      stream_on = 0;
      stop = 1;
      return;
    end
    raced_response = response;
    if (inputs_old != inputs_new) table_different[table_index]++;
    if (inputs_taken != inputs_split) fail("split not taken", $sformatf("%s: the wrapper registers hold %03h, not the split %03h", trial, inputs_taken, inputs_split));
    trial = $sformatf("%s, wrapper inputs before %03h after %03h split %03h", trial, inputs_old, inputs_new, inputs_split);

    // MEMORY CLEAR
    repeat (2) @(posedge clk);
    for (int cycle = 0; cycle < CLEAR_CYCLES + 64 && dut.clear_busy; cycle++) @(posedge clk);
    wait_alive(alive);
    if (dut.clear_busy || !alive) begin
      fail("clk domain not back", $sformatf("%s: the memory clear or HSTATUS.CLK_ALIVE did not end after rst_n", trial));
      stop = 1;
      return;
    end

    // EVERY WORD OF THE TABLE
    for (int word = 0; word < TABLE_REGISTERS[table_index]; word++) begin
      transfer(TABLE_BASES[table_index] + 16'(4 * word), 0, 32'h0);
      if (response != OKAY) begin
        fail("read refused", $sformatf("%s: the read of word %0d ended with response %0d", trial, word, response));
        stop = 1;
        return;
      end
      if (word == index) begin
        if (rdata == old_value) table_old[table_index]++;
        else if (rdata == new_value) table_new[table_index]++;
        else fail($sformatf("%s written word torn", name), $sformatf("%s: the written word reads %08h, neither the old %08h nor the new %08h", trial, rdata, old_value, new_value));
        if (rdata == old_value && raced_response == OKAY) fail($sformatf("%s OKAY write lost", name), $sformatf("%s: the write ended OKAY and its word reads the old value", trial));
        if (rdata == new_value) table_model[table_index][index] = new_value;
        else if (rdata != old_value) changed.push_back(word);
      end else if (rdata != table_model[table_index][word]) begin
        fail($sformatf("%s other word changed", name), $sformatf("%s: word %0d (bank %0d) reads %08h, loaded %08h", trial, word,
                                                                 wrapper_address(table_index, word) / 128, rdata, table_model[table_index][word]));
        changed.push_back(word);
      end
    end
    if (trial_failed) table_failed[table_index]++;

    // REPAIR
    // The core has not run since rst_n, so both banks take writes.
    foreach (changed[k]) begin
      transfer(TABLE_BASES[table_index] + 16'(4 * changed[k]), 1, table_model[table_index][changed[k]]);
      if (response != OKAY) begin
        fail("setup", $sformatf("%s: word %0d could not be restored", trial, changed[k]));
        stop = 1;
        return;
      end
    end
  endtask

  task automatic case_f();
    int different;
    bit done;
    bit stop;
    string figures;
    table_trials = '{0, 0, 0, 0};
    table_different = '{0, 0, 0, 0};
    table_old = '{0, 0, 0, 0};
    table_new = '{0, 0, 0, 0};
    table_unraced = '{0, 0, 0, 0};
    table_failed = '{0, 0, 0, 0};
    power_up();
    transfer(BANK, 0, 32'h0);
    if (response != OKAY || rdata[0]) begin
      fail("setup", "bank 0 is not in use after power-up");
      finish_case(0, "");
      return;
    end
    load_tables(done);
    if (!done) begin
      fail("load", $sformatf("a table load or its sample read failed at %04h (response %0d, read %08h)", haddr, response, rdata));
      finish_case(0, "");
      return;
    end
    stop = 0;
    for (int table_index = 0; table_index < TABLES && !stop; table_index++) begin
      for (int pulse = 1; pulse >= 0 && !stop; pulse--) begin
        if (pulse && table_index == EQ_COEF_TABLE) continue;
        for (int decision_new = 0; decision_new < 2 && !stop; decision_new++) begin
          for (int address_split = 0; address_split < ADDRESS_SPLITS && !stop; address_split++) begin
            table_trial(table_index, pulse[0], decision_new[0], address_split, stop);
          end
        end
      end
    end
    different = 0;
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      different += table_different[table_index];
      $display("case f: table %s, %0d trials, %0d failed, %0d with old and new wrapper inputs different, written word old %0d new %0d, %0d unraced writes",
               TABLE_NAMES[table_index], table_trials[table_index], table_failed[table_index], table_different[table_index],
               table_old[table_index], table_new[table_index], table_unraced[table_index]);
    end
    figures = $sformatf(", %0d with old and new wrapper inputs different (0 when the select is a flop without reset)", different);
    finish_case(table_trials.sum(), figures);
  endtask

  // OKAY BOUND
  // rst_n falls over a CTRL write at offsets swept in sweep_step from the hclk edge that raised the request, and
  // LEAD before each of the first four hclk edges with the first flop of the acknowledge or alive synchronizer, or
  // both, resolving to the value from before the fall. A write is kept when its acknowledge reached the slave in
  // the data phase, and with clean sampling an access that has not ended 3 hclk cycles after rst_n falls must end
  // with ERROR.
  real sweep_step = 0.5;
  int bound_trials;
  int bound_delay;
  real clean_bound;
  real late_bound;
  int okay_after_fall;
  int error_kept;

  task automatic bound_trial(input real offset, input bit late_acknowledge, input bit late_alive, output bit stop);
    int delay_new;
    int expected;
    real after_fall;
    bit placed;
    bit clean;
    bit alive;
    string trial;
    stop = 0;
    bound_trials++;
    start_trial();
    hclk_shift = random_time(0.0, 8.0);
    repeat (2) @(posedge hclk);
    delay_new = next_delay(bound_delay);
    trial = $sformatf("trial %0d, fall %0.2f ns after the request", bound_trials, offset);
    if (late_acknowledge) trial = {trial, ", acknowledge late"};
    if (late_alive) trial = {trial, ", alive flag late"};
    fork
      transfer(CTRL, 1, 32'(delay_new));
      race_access(offset, 0, late_acknowledge, late_alive, placed);
    join
    if (!placed) begin
      fail("no request", $sformatf("%s: the request never rose", trial));
      stop = 1;
      return;
    end
    after_fall = ended - fallen;
    if (response == OKAY && after_fall > 0.0) okay_after_fall++;
    if (response == ERROR && acknowledged) error_kept++;
    if (response == MALFORMED || response == HUNG) fail("malformed ERROR", $sformatf("%s: the access ended badly (%s)", trial, trace));
    if (response == OKAY && (late_acknowledge || late_alive) && after_fall > late_bound) late_bound = after_fall;
    if (response == OKAY && !late_acknowledge && !late_alive) begin
      if (after_fall > clean_bound) clean_bound = after_fall;
      if (after_fall > 3 * HCLK_PERIOD) fail("late OKAY", $sformatf("%s: OKAY %0.3f ns after rst_n fell", trial, after_fall));
    end
    expected = (response == OKAY || acknowledged) ? delay_new : bound_delay;
    check_after_race(trial, expected, bound_delay, clean);
    if (!clean || response > ERROR) begin
      recover(bound_delay, alive);
      if (!alive) begin
        fail("slave stuck", "the slave did not come back after hresetn");
        stop = 1;
      end
    end else begin
      bound_delay = int'(dut.u_cfg.u_core.delay);
    end
  endtask

  function automatic void report_bound(real bound, string falls);
    if (bound < 0.0) $display("case bound: no OKAY ended after rst_n fell, %s", falls);
    else $display("case bound: latest OKAY end %0.3f ns after rst_n falls (%0.3f hclk cycles), %s", bound, bound / HCLK_PERIOD, falls);
  endfunction

  task automatic case_bound();
    int late_kinds;
    bit stop;
    bound_trials = 0;
    okay_after_fall = 0;
    error_kept = 0;
    clean_bound = -1.0e9;
    late_bound = -1.0e9;
    late_kinds = 4;
`ifdef UNMENDED
    late_kinds = 2;
    $display("case bound: SKIP late resolution of u_alive_hclk.meta, which the unmended RTL does not have (--unmended)");
`endif
    power_up();
    transfer(CTRL, 1, 32'd3);
    bound_delay = 3;
    stop = 0;
    for (real offset = 0.25; offset < 4 * HCLK_PERIOD && !stop; offset += sweep_step) begin
      bound_trial(offset, 0, 0, stop);
    end
    for (int edge_index = 1; edge_index <= 4 && !stop; edge_index++) begin
      for (int kind = 1; kind < late_kinds && !stop; kind++) begin
        bound_trial(edge_index * HCLK_PERIOD - LEAD, kind[0], kind[1], stop);
      end
    end
    report_bound(clean_bound, $sformatf("falls swept in %0.2f ns steps", sweep_step));
    report_bound(late_bound, $sformatf("falls %0.1f ns before an edge with late first flops", LEAD));
    finish_case(bound_trials, $sformatf(", %0d OKAY after the fall, %0d kept with ERROR", okay_after_fall, error_kept));
  endtask

  // RUN SELECTION AND WATCHDOG
  int seed = 1;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("sweep_step=%f", sweep_step));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("case %s, seed %0d", case_name, seed);
    case (case_name)
      "a": case_a();
      "b": case_b();
      "c": case_c();
      "d": case_d();
`ifndef UNMENDED
      "e": case_e();
`endif
      "f": case_f();
      "bound": case_bound();
      default: $display("CASE %s FAIL no such case", case_name.toupper());
    endcase
    $finish;
  end

  initial begin
    #20ms;
    $display("CASE %s FAIL watchdog", case_name.toupper());
    $finish;
  end

endmodule
