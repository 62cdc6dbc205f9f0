`timescale 1ns/1ps
module squall_chn_tb;

  localparam real HCLK_PERIOD = 16.667;
  localparam real TCK_PERIOD = 50.0;
  localparam real RST_N_MINIMUM = 250.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int CLEAR_CYCLES = 512;

  localparam int OKAY = 0;
  localparam int ERROR = 1;

  // REGISTER MAP
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] HSTATUS = 16'h0004;
  localparam logic [15:0] CTRL = 16'h0010;
  localparam logic [15:0] BANK = 16'h0014;
  localparam logic [15:0] SWAP = 16'h0018;
  localparam logic [15:0] STATUS = 16'h001C;
  localparam logic [15:0] SAT_COUNT = 16'h0020;
  localparam logic [15:0] DROP_COUNT = 16'h0024;
  localparam logic [15:0] TAG_COUNT = 16'h0028;
  localparam logic [15:0] COS_ANA = 16'h1000;
  localparam logic [15:0] COS_SYN = 16'h1400;
  localparam logic [15:0] EQ_COEF = 16'h2000;
  localparam logic [15:0] ROUTE = 16'h2800;
  localparam logic [15:0] LATTICE = 16'h3000;
  localparam logic [31:0] ID_VALUE = 32'h5C4E_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h15C4_E001;
  localparam int STATUS_TAG = 1;
  localparam int STATUS_DROP = 2;
  localparam int STATUS_SAT = 4;
  localparam int STATUS_MBIST = 8;
  localparam int STATUS_CLEAR = 16;
  localparam int STATUS_RUNNING = 32;

  // CLOCKS
  real clk_period = 8.333;
  logic clk = 0;
  logic hclk = 0;
  logic tck = 0;
  bit clk_on = 1;
  bit hclk_on = 1;
  bit tck_on = 1;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    #0.37;
    forever begin
      clk = clk_on;
      #(high);
      clk = 0;
      #(clk_period - high);
    end
  end

  initial begin
    #3.1;
    forever begin
      hclk = hclk_on;
      #8.334;
      hclk = 0;
      #8.333;
    end
  end

  initial begin
    #11.9;
    forever begin
      tck = tck_on;
      #(TCK_PERIOD / 2);
      tck = 0;
      #(TCK_PERIOD / 2);
    end
  end

  // DEVICE UNDER TEST
  logic rst_n = 1;
  logic hresetn = 1;
  logic trst_n = 1;
  logic [15:0] s_axis_tdata = 0;
  logic [2:0] s_axis_tid = 0;
  logic s_axis_tvalid = 0;
  wire s_axis_tready;
  wire [15:0] m_axis_tdata;
  wire [2:0] m_axis_tid;
  wire m_axis_tvalid;
  logic m_axis_tready = 1;
  wire hsel;
  wire [15:0] haddr;
  wire [1:0] htrans;
  wire hwrite;
  wire [2:0] hsize;
  wire [2:0] hburst;
  wire [3:0] hprot;
  wire [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire tms;
  wire tdi;
  wire tdo;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  squall_chn dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tck(tck),
    .trst_n(trst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tid(s_axis_tid),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tid(m_axis_tid),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  tap_driver u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  chn_model_pkg::chn_model u_model = new();

  initial u_ahb.model = u_model;

  // FAILURES
  int errors = 0;
  int mismatches = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // TEST CASES
  string cases = "tests/cases";
  logic [31:0] cos_file [128];
  logic [31:0] lattice_a_file [32];
  logic [31:0] lattice_b_file [32];
  logic [31:0] eq_unity_file [256];
  logic [31:0] eq_ripple_file [256];
  logic [31:0] route_identity_file [128];
  logic [31:0] route_mix_file [128];
  logic [31:0] workload_in_file [3072];
  logic [31:0] workload_out_file [8192];
  logic [31:0] identity_out_file [8192];
  int workload_out_length = 0;
  int identity_out_length = 0;

  task automatic read_case(input string name, output bit found);
    int descriptor;
    string path;
    path = {cases, "/", name};
    descriptor = $fopen(path, "r");
    found = descriptor != 0;
    if (!found) fail($sformatf("test case %s is missing", path));
    else $fclose(descriptor);
  endtask

  task automatic read_cases();
    bit found;
    read_case("cos_dct4.hex", found);
    if (found) $readmemh({cases, "/cos_dct4.hex"}, cos_file);
    read_case("lattice_a.hex", found);
    if (found) $readmemh({cases, "/lattice_a.hex"}, lattice_a_file);
    read_case("lattice_b.hex", found);
    if (found) $readmemh({cases, "/lattice_b.hex"}, lattice_b_file);
    read_case("eq_unity.hex", found);
    if (found) $readmemh({cases, "/eq_unity.hex"}, eq_unity_file);
    read_case("eq_ripple.hex", found);
    if (found) $readmemh({cases, "/eq_ripple.hex"}, eq_ripple_file);
    read_case("route_identity.hex", found);
    if (found) $readmemh({cases, "/route_identity.hex"}, route_identity_file);
    read_case("route_mix.hex", found);
    if (found) $readmemh({cases, "/route_mix.hex"}, route_mix_file);
    read_case("workload_in.hex", found);
    if (found) $readmemh({cases, "/workload_in.hex"}, workload_in_file);
    foreach (workload_out_file[i]) workload_out_file[i] = '1;
    foreach (identity_out_file[i]) identity_out_file[i] = '1;
    read_case("workload_out.hex", found);
    if (found) $readmemh({cases, "/workload_out.hex"}, workload_out_file);
    read_case("identity_out.hex", found);
    if (found) $readmemh({cases, "/identity_out.hex"}, identity_out_file);
    while (workload_out_length < 8192 && workload_out_file[workload_out_length] <= 32'hFFFF) workload_out_length++;
    while (identity_out_length < 8192 && identity_out_file[identity_out_length] <= 32'hFFFF) identity_out_length++;
  endtask

  // CYCLE COUNT
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // EXPECTED CONFIGURATION
  int bank_now = 0;
  bit pending_now = 0;
  int swap_block = -1;
  int swap_delay = 2;

  // INPUT STREAM
  typedef struct packed {
    logic [2:0] tid;
    logic [15:0] data;
  } sample_t;

  sample_t source_queue [$];
  bit source_run = 0;
  int expected_beam = 0;
  int kept = 0;
  int tag_drops = 0;
  longint accept_cycle [$];
  int starved_edges = 0;
  bit interval_check = 0;
  int worst_interval = 0;

  function automatic void accept_sample(logic [2:0] tid, logic [15:0] data);
    if (source_queue.size() == 0) begin
      fail("input transfer with no sample offered");
      return;
    end
    void'(source_queue.pop_front());
    if (int'(tid) == expected_beam) begin
      if (interval_check && accept_cycle.size() >= 8) begin
        if (cycle - accept_cycle[accept_cycle.size() - 1] > worst_interval) worst_interval = int'(cycle - accept_cycle[accept_cycle.size() - 1]);
      end
      accept_cycle.push_back(cycle);
      u_model.push_sample($signed(data));
      kept++;
      expected_beam = (expected_beam + 1) % 8;
    end else begin
      tag_drops++;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (s_axis_tvalid && s_axis_tready && rst_n && !test_mode) accept_sample(s_axis_tid, s_axis_tdata);
      if (!s_axis_tvalid) starved_edges++;
      #(DRIVE_DELAY);
      if (source_run && source_queue.size() > 0) begin
        s_axis_tvalid = 1;
        s_axis_tid = source_queue[0].tid;
        s_axis_tdata = source_queue[0].data;
      end else begin
        s_axis_tvalid = 0;
      end
    end
  end

  int offered = 0;

  function automatic void offer(int count, int first, int gain_percent);
    int value;
    offered = first + count;
    for (int i = first; i < first + count; i++) begin
      value = $signed(workload_in_file[i % 3072][15:0]) * gain_percent / 100;
      if (value > 32767) value = 32767;
      if (value < -32768) value = -32768;
      source_queue.push_back('{tid: 3'(i % 8), data: 16'(value)});
    end
  endfunction

  // OUTPUT STREAM
  bit monitor_armed = 0;
  int outputs = 0;
  int next_slot = 0;
  longint grid_origin = -1;
  longint last_output_cycle = 0;
  int last_output_starved = 0;
  bit fifo_model = 0;
  int model_fifo [$];
  longint arrival_cycle = 0;
  int arrival_slot = 0;
  int model_drops = 0;
  longint gap_first [$];
  longint gap_last [$];
  int golden = 0;
  bit reconstruction_check = 0;
  int reconstruction_tolerance = 16;
  logic [7:0] reconstruction_beams = 8'hFF;
  int worst_reconstruction = 0;
  int real_outputs = 0;
  int all_outputs = 0;
  bit dump_outputs = 0;
  int unspecified_outputs = 0;

  function automatic void check_output(int slot, logic [2:0] tid, logic [15:0] data);
    int expected_value;
    int file_value;
    int error_value;
    bit specified;
    expected_value = u_model.expected(slot, specified);
    all_outputs++;
    if (dump_outputs) $display("OUTPUT %0d %0d %0d", slot, $signed(data), expected_value);
    if (int'(tid) != slot % 8) fail($sformatf("output slot %0d carries tag %0d", slot, tid));
    if (!specified) begin
      unspecified_outputs++;
      return;
    end
    if ($signed(data) != expected_value) begin
      mismatches++;
      if (mismatches <= 10) fail($sformatf("output slot %0d (block %0d beam %0d sample %0d) is %0d, scoreboard %0d%s", slot,
                                          (slot - 224 - 128 * u_model.delay) / 128, slot % 8, ((slot - 224 - 128 * u_model.delay) % 128) / 8,
                                          $signed(data), expected_value,
                                          u_model.delay_change_block < 0 ? "" : $sformatf(", D changed to %0d at frame %0d", u_model.delay, u_model.delay_change_block)));
    end
    if (expected_value != 0) real_outputs++;
    if (golden != 0) begin
      file_value = golden == 1 ? (slot < workload_out_length ? $signed(workload_out_file[slot][15:0]) : expected_value)
                               : (slot < identity_out_length ? $signed(identity_out_file[slot][15:0]) : expected_value);
      if ($signed(data) != file_value) begin
        mismatches++;
        if (mismatches <= 10) fail($sformatf("output slot %0d is %0d, test case file %0d", slot, $signed(data), file_value));
      end
      if (file_value != expected_value) begin
        mismatches++;
        if (mismatches <= 10) fail($sformatf("scoreboard %0d and test case file %0d disagree at slot %0d", expected_value, file_value, slot));
      end
    end
    if (reconstruction_check && reconstruction_beams[slot % 8] && slot >= 128 * (u_model.delay + 9) + 96) begin
      error_value = $signed(data) - u_model.reconstructed(slot);
      if (error_value < 0) error_value = -error_value;
      if (error_value > worst_reconstruction) worst_reconstruction = error_value;
      if (error_value > reconstruction_tolerance) fail($sformatf("output slot %0d misses the input by %0d", slot, error_value));
    end
  endfunction

  function automatic bit in_gap(longint clock_edge);
    for (int i = 0; i < gap_first.size(); i++) begin
      if (clock_edge >= gap_first[i] && clock_edge <= gap_last[i]) return 1;
    end
    return 0;
  endfunction

  // Scan leaves the output stage in any state, and the block may stream it out after test_mode
  // falls until rst_n is asserted, so the monitor waits for the next reset_all.
  always @(posedge test_mode) monitor_armed = 0;

  initial begin
    int slot;
    forever begin
      @(posedge clk);
      if (!rst_n && m_axis_tvalid && !test_mode) fail("m_axis_tvalid high while rst_n is asserted");
      if (rst_n && !test_mode && monitor_armed) begin
        if (fifo_model && grid_origin >= 0) begin

          // FIFO MODEL
          if (cycle == arrival_cycle && arrival_slot < kept) begin
            if (model_fifo.size() < 4) model_fifo.push_back(arrival_slot);
            else model_drops++;
            arrival_slot++;
            arrival_cycle += 8;
          end
          if (m_axis_tvalid != (model_fifo.size() > 0)) fail($sformatf("m_axis_tvalid is %0d at cycle %0d, the output FIFO model holds %0d", m_axis_tvalid, cycle, model_fifo.size()));
          if (m_axis_tvalid && m_axis_tready && model_fifo.size() > 0) begin
            slot = model_fifo.pop_front();
            check_output(slot, m_axis_tid, m_axis_tdata);
            outputs++;
          end
        end else if (m_axis_tvalid && m_axis_tready) begin

          // SLOT GRID
          if (grid_origin < 0) begin
            grid_origin = cycle;
            arrival_cycle = cycle + 8;
            arrival_slot = 1;
          end else begin
            if ((cycle - grid_origin) % 8 != 0) fail($sformatf("output at cycle %0d is off the slot grid", cycle));
            if (starved_edges == last_output_starved && cycle - last_output_cycle != 8) fail($sformatf("output spacing %0d cycles with no input gap", cycle - last_output_cycle));
          end
          last_output_cycle = cycle;
          last_output_starved = starved_edges;
          check_output(next_slot, m_axis_tid, m_axis_tdata);
          next_slot++;
          outputs++;
        end
      end
      #(DRIVE_DELAY);
      m_axis_tready = !in_gap(cycle);
    end
  end

  // RESET MONITOR
  int since_release = 0;
  bit ready_seen = 0;

  always @(posedge clk) begin
    if (monitor_armed && !test_mode) begin
      if (!rst_n) begin
        since_release <= 0;
        ready_seen <= 0;
        if (s_axis_tready) fail("s_axis_tready high while rst_n is asserted");
      end else begin
        since_release <= since_release + 1;
        if (s_axis_tready && !ready_seen) begin
          ready_seen <= 1;
          if (since_release < CLEAR_CYCLES) fail($sformatf("s_axis_tready rose %0d cycles after rst_n, during the memory clear", since_release));
        end
        if (!ready_seen && since_release == CLEAR_CYCLES + 40) fail("s_axis_tready did not rise after the memory clear");
      end
    end
  end

  // EPOCHS

  function automatic void new_epoch(int bank);
    source_queue.delete();
    expected_beam = 0;
    kept = 0;
    tag_drops = 0;
    accept_cycle.delete();
    worst_interval = 0;
    outputs = 0;
    next_slot = 0;
    grid_origin = -1;
    model_fifo.delete();
    model_drops = 0;
    gap_first.delete();
    gap_last.delete();
    golden = 0;
    pending_now = 0;
    swap_block = -1;
    u_model.restart(bank);
  endfunction

  // RESETS

  // rst_n alone, asserted now for the given time
  task automatic pulse_rst_n(input real length = RST_N_MINIMUM);
    rst_n = 0;
    new_epoch(bank_now);
    #(length);
    rst_n = 1;
  endtask

  // hresetn alone, asserted now, released just after the second rising edge of hclk
  task automatic pulse_hresetn();
    hresetn = 0;
    @(posedge hclk);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1;
  endtask

  // trst_n for one TCK cycle, released in the high phase with TMS high
  task automatic pulse_trst_n();
    @(posedge tck);
    #(TCK_PERIOD / 8);
    u_tap.tms = 1;
    trst_n = 0;
    @(posedge tck);
    #(TCK_PERIOD / 4);
    trst_n = 1;
  endtask

  task automatic wait_clk_alive();
    logic [31:0] value;
    int response;
    for (int i = 0; i < 200; i++) begin
      u_ahb.read(HSTATUS, value, response);
      if (response == OKAY && value[0]) return;
    end
    fail("HSTATUS.CLK_ALIVE did not rise");
  endtask

  // All three resets at their minimum lengths, overlapping
  task automatic reset_all();
    fork
      pulse_rst_n();
      pulse_hresetn();
      pulse_trst_n();
    join
    bank_now = 0;
    u_model.delay_next = 2;
    new_epoch(0);
    monitor_armed = 1;
    wait_clk_alive();
    u_tap.step(0);
  endtask

  // All three resets from a random start
  // The core reset net may start low, and then no falling edge reaches the flops whose gated
  // clocks stop in reset. Test mode bypasses the synchronizer, so rst_n falls on every flop, and
  // we leave test mode while all three resets are held.
  task automatic power_up();
    test_mode = 1;
    hresetn = 0;
    trst_n = 0;
    #0.05;
    rst_n = 0;
    #0.05;
    test_mode = 0;
    #0.05;
    reset_all();
  endtask

  task automatic power_on();
    read_cases();
    power_up();
  endtask

  // AHB HELPERS

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input int expected_response);
    u_ahb.write_expect(address, data, expected_response);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected_value, input logic [31:0] mask, input int expected_response);
    u_ahb.read_expect(address, expected_value, mask, expected_response);
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value);
    int response;
    u_ahb.read(address, value, response);
    if (response != OKAY) fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic read_table(input logic [15:0] address);
    u_ahb.read_table(address);
  endtask

  task automatic load_words(input logic [15:0] base, input logic [31:0] words [], input bit negate = 0);
    logic [31:0] word;
    for (int i = 0; i < words.size(); i++) begin
      word = words[i];
      if (negate) word = {16'(-$signed(word[31:16])), 16'(-$signed(word[15:0]))};
      write_expect(base + 16'(4 * i), word, OKAY);
    end
  endtask

  // One bank of every table, with cosine signs, equalizer, route and lattice by name
  task automatic load_bank(input int bank, input bit negate_analysis, input bit negate_synthesis, input string equalizer, input string routing, input string rotations);
    load_cosine(COS_ANA + 16'(512 * bank), negate_analysis);
    load_cosine(COS_SYN + 16'(512 * bank), negate_synthesis);
    load_equalizer(bank, equalizer);
    load_route(bank, routing);
    load_lattice(bank, rotations);
  endtask

  task automatic load_cosine(input logic [15:0] base, input bit negate);
    logic [31:0] words [];
    words = new[128];
    foreach (words[i]) words[i] = cos_file[i];
    load_words(base, words, negate);
  endtask

  task automatic load_route(input int bank, input string routing);
    logic [31:0] words [];
    words = new[128];
    foreach (words[i]) words[i] = routing == "mix" ? route_mix_file[i] : route_identity_file[i];
    load_words(ROUTE + 16'(512 * bank), words);
  endtask

  task automatic load_equalizer(input int bank, input string equalizer);
    logic [31:0] words [];
    words = new[256];
    for (int i = 0; i < 256; i++) begin
      if (equalizer == "ripple") words[i] = eq_ripple_file[i];
      else if (equalizer == "beam 6 tilted") words[i] = (i / 32 == 6 && i % 2 == 0) ? 32'h07D0_4000 : eq_unity_file[i];
      else if (equalizer == "loud") words[i] = i % 2 ? 32'h0 : (i < 128 ? 32'h0000_7FFF : 32'h0000_4000);
      else words[i] = eq_unity_file[i];
    end
    load_words(EQ_COEF + 16'(1024 * bank), words);
  endtask

  task automatic load_lattice(input int bank, input string rotations);
    logic [31:0] words [];
    words = new[32];
    foreach (words[i]) words[i] = rotations == "b" ? lattice_b_file[i] : lattice_a_file[i];
    load_words(LATTICE + 16'(128 * bank), words);
  endtask

  // A swap request, whose first block follows from the number of samples taken
  task automatic request_swap(input bit traffic);
    int response;
    int taken;
    u_ahb.write(SWAP, 32'h1, response);
    taken = kept;
    if (response != OKAY) begin
      fail($sformatf("swap request answered %0d", response));
      return;
    end
    if (traffic) begin
      if (taken % 128 < 10 || taken % 128 > 110) fail("bench rule: swap request too close to a block start");
      swap_block = taken / 128 + 1;
    end else begin
      swap_block = (taken + 127) / 128;
    end
    swap_delay = u_model.delay_next;
    u_model.schedule_swap(swap_block);
    bank_now ^= 1;
    pending_now = 1;
    $display("[%0t] swap requested after %0d samples, first block %0d", $realtime, taken, swap_block);
  endtask

  // BANK against the expected bank and the pending window
  task automatic check_bank();
    logic [31:0] value;
    int clear_slot;
    read_value(BANK, value);
    check(value[31:2] == 0, "BANK reserved bits set");
    check(value[0] == bank_now[0], $sformatf("BANK.CURRENT is %0d, expected %0d", value[0], bank_now));
    if (pending_now) begin
      clear_slot = 128 * (swap_block + swap_delay + 8);
      if (kept <= clear_slot) check(value[1], $sformatf("BANK.PENDING cleared early, %0d samples taken", kept));
      if (kept > clear_slot + 12) begin
        check(!value[1], $sformatf("BANK.PENDING still set, %0d samples taken", kept));
        pending_now = 0;
      end
    end else begin
      check(!value[1], "BANK.PENDING set with no swap");
    end
  endtask

  task automatic check_defaults();
    read_expect(ID, ID_VALUE, '1, OKAY);
    read_expect(CTRL, 32'd2, '1, OKAY);
    read_expect(BANK, 32'd0, '1, OKAY);
    read_expect(STATUS, 32'd0, ~32'(STATUS_CLEAR), OKAY);
    read_expect(SAT_COUNT, 32'd0, '1, OKAY);
    read_expect(DROP_COUNT, 32'd0, '1, OKAY);
    read_expect(TAG_COUNT, 32'd0, '1, OKAY);
  endtask

  task automatic check_idcode();
    logic [31:0] idcode;
    u_tap.read_idcode(idcode);
    check(idcode == IDCODE_VALUE, $sformatf("IDCODE is %h", idcode));
  endtask

  // TRAFFIC HELPERS

  task automatic wait_kept(input int count);
    longint limit;
    limit = cycle + 64 * (count - kept) + 2000;
    while (kept < count && cycle < limit) @(posedge clk);
    if (kept < count) fail($sformatf("input stalled at %0d samples, waiting for %0d", kept, count));
  endtask

  // Every taken sample has left as an output or a counted drop
  task automatic drain();
    longint limit;
    limit = cycle + 8 * source_queue.size() + 400;
    while ((source_queue.size() > 0 || outputs + model_drops < kept) && cycle < limit) @(posedge clk);
    repeat (16) @(posedge clk);
    check(outputs + model_drops == kept, $sformatf("%0d samples taken, %0d outputs and %0d drops", kept, outputs, model_drops));
  endtask

  function automatic real cycles_per_sample();
    int last;
    last = accept_cycle.size() - 1;
    if (last < 16) return 0.0;
    return real'(accept_cycle[last] - accept_cycle[8]) / real'(last - 8);
  endfunction

  task automatic check_counters(input int saturations, input int drops, input int tags);
    logic [31:0] value;
    read_value(SAT_COUNT, value);
    if (saturations == 0) check(value == 0, $sformatf("SAT_COUNT is %0d with no saturation in the scoreboard", value));
    else check(value >= 1 && value <= saturations, $sformatf("SAT_COUNT is %0d for %0d saturation events", value, saturations));
    read_expect(DROP_COUNT, drops, '1, OKAY);
    read_expect(TAG_COUNT, tags, '1, OKAY);
  endtask

  task automatic finish_run();
    errors += u_ahb.errors + u_tap.errors + u_model.rule_errors;
    $display("outputs checked %0d, nonzero %0d, mismatches %0d, worst AHB wait %0d hclk cycles", all_outputs, real_outputs, mismatches, u_ahb.worst_wait);
    if (errors == 0 && mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    real figure;
    power_on();
    check_defaults();
    load_bank(0, 0, 0, "ripple", "mix", "a");
    golden = 1;
    interval_check = 1;
    offer(3072, 0, 100);
    source_run = 1;
    drain();
    figure = cycles_per_sample();
    $display("FIGURE cycles_per_sample %0.3f", figure);
    check(figure == 8.0, $sformatf("%0.3f cycles per sample", figure));
    check(worst_interval == 8, $sformatf("worst input-to-input interval %0d cycles", worst_interval));
    check(u_model.sat_events == 0, $sformatf("scoreboard saw %0d saturations in the workload", u_model.sat_events));
    check_counters(u_model.sat_events, 0, 0);
    read_expect(STATUS, STATUS_RUNNING, '1, OKAY);
    check(outputs == 3072, $sformatf("%0d outputs", outputs));
    check(real_outputs >= 4 * 128, "fewer than four frames of filled output");
  endtask

  // RUN: BACKPRESSURE
  task automatic gap(input int slot, input int offset, input int length);
    gap_first.push_back(grid_origin + 8 * slot + offset);
    gap_last.push_back(grid_origin + 8 * slot + offset + length - 1);
  endtask

  task automatic run_backpressure();
    longint limit;
    power_on();
    load_bank(0, 0, 0, "unity", "identity", "a");
    golden = 2;
    reconstruction_check = 1;
    interval_check = 1;
    fifo_model = 1;
    offer(3072, 0, 100);
    source_run = 1;
    limit = cycle + 2000;
    while (grid_origin < 0 && cycle < limit) @(posedge clk);
    check(grid_origin >= 0, "no output after the memory clear");

    // SHORT GAPS
    gap(300, 0, 1);
    gap(340, -1, 3);
    gap(400, 2, 7);
    gap(500, 4, 24);
    gap(600, 4, 32);
    wait_kept(720);
    read_expect(DROP_COUNT, 0, '1, OKAY);
    read_expect(STATUS, STATUS_RUNNING, '1, OKAY);

    // LONG GAP
    gap(800, 4, 800);
    wait_kept(1000);
    check(model_drops == 96, $sformatf("output FIFO model dropped %0d samples", model_drops));
    read_expect(DROP_COUNT, model_drops, '1, OKAY);
    read_expect(STATUS, STATUS_RUNNING | STATUS_DROP, '1, OKAY);
    write_expect(DROP_COUNT, 0, OKAY);
    write_expect(STATUS, STATUS_DROP, OKAY);
    read_expect(DROP_COUNT, 0, '1, OKAY);
    read_expect(STATUS, STATUS_RUNNING, '1, OKAY);

    // GAP OF SIX SLOTS AND SCATTERED SHORT GAPS
    gap(1200, 4, 48);
    for (int i = 0; i < 40; i++) gap(1400 + 20 * i, $urandom_range(7), 1 + $urandom_range(6));
    drain();
    read_expect(DROP_COUNT, model_drops - 96, '1, OKAY);
    check(model_drops == 98, $sformatf("output FIFO model dropped %0d samples", model_drops));
    check(worst_interval == 8, $sformatf("input interval %0d cycles under output backpressure", worst_interval));
    check(real_outputs >= 4 * 128, "fewer than four frames of filled output");
    $display("worst reconstruction error %0d", worst_reconstruction);
  endtask

  // RUN: TAGS
  // Change of D while the core holds after slot 127
  task automatic delay_change_while_holding(input int delay);
    int frame;
    int unspecified_at_change;
    frame = kept / 128 + 2;
    offer(128 * frame - kept, kept, 160);
    source_run = 1;
    wait_kept(128 * frame);

    // CORE HOLDING AFTER SLOT 127
    repeat (100) @(posedge clk);
    unspecified_at_change = unspecified_outputs;
    write_expect(CTRL, delay, OKAY);
    read_expect(CTRL, delay, '1, OKAY);
    repeat (60) @(posedge clk);
    offer(128 * 10, offered, 160);
    wait_kept(128 * (frame + 10));
    check(unspecified_outputs - unspecified_at_change == 8 * 128 + 96,
          $sformatf("change of D at frame %0d: %0d outputs not specified, expected %0d", frame, unspecified_outputs - unspecified_at_change, 8 * 128 + 96));
  endtask

  // One sample offered so that the input takes it at the given clk edge, returning one edge ahead
  task automatic sample_at(input longint edge_cycle);
    while (cycle < edge_cycle - 1) @(posedge clk);
    if (cycle != edge_cycle - 1) fail($sformatf("bench rule: sample for cycle %0d placed late", edge_cycle));
    offer(1, offered, 160);
  endtask

  // Change of D performed while slot 127 runs, with slow input and slot 0 well after it
  // A sample taken at edge X starts its slot at the first slot edge from X + 2, and slot edges lie
  // SLOT_START cycles after the output grid. A write issued at the edge that takes sample 127,
  // 3 cycles ahead of its slot, reaches the clk side 4 to 6 cycles into the slot.
  localparam int SLOT_START = 7;

  task automatic delay_change_in_last_slot(input int delay);
    int frame;
    int unspecified_at_change;
    longint start;
    frame = kept / 128 + 1;
    offer(128 * frame - 16 - kept, kept, 160);
    source_run = 1;
    wait_kept(128 * frame - 16);

    // SLOW INPUT UP TO SLOT 127
    for (int i = 0; i < 15; i++) sample_at(cycle + 16);
    start = cycle + 16;
    start = start + (((grid_origin + SLOT_START - start) % 8) + 8) % 8;
    unspecified_at_change = unspecified_outputs;
    sample_at(start - 3);

    // WRITE IN SLOT 127
    @(posedge clk);
    write_expect(CTRL, delay, OKAY);
    check(kept == 128 * frame, $sformatf("bench rule: %0d samples taken before slot 0 of frame %0d", kept, frame));

    // SLOW INPUT FROM SLOT 0
    sample_at(start + 48);
    for (int i = 0; i < 7; i++) sample_at(cycle + 16);
    read_expect(CTRL, delay, '1, OKAY);

    // The output monitor takes an output gap with no input gap before it as an error, so the
    // full rate resumes only once the last slow slot has left.
    repeat (24) @(posedge clk);
    offer(128 * 10, offered, 160);
    wait_kept(128 * (frame + 10));
    check(unspecified_outputs - unspecified_at_change == 8 * 128 + 96,
          $sformatf("change of D at frame %0d: %0d outputs not specified, expected %0d", frame, unspecified_outputs - unspecified_at_change, 8 * 128 + 96));
  endtask

  task automatic run_tags();
    longint limit;
    power_on();
    load_bank(0, 0, 0, "loud", "identity", "a");

    // WRONG FIRST TAG
    source_queue.push_back('{tid: 3'd5, data: 16'h1234});
    offer(200, 0, 160);
    source_run = 1;
    wait_kept(100);
    check(tag_drops == 1, "first tag not dropped");
    read_expect(TAG_COUNT, 1, '1, OKAY);
    read_expect(STATUS, STATUS_RUNNING | STATUS_TAG, ~32'(STATUS_SAT), OKAY);
    write_expect(STATUS, 0, OKAY);
    read_expect(STATUS, STATUS_RUNNING | STATUS_TAG, ~32'(STATUS_SAT), OKAY);
    write_expect(STATUS, STATUS_TAG, OKAY);
    read_expect(STATUS, STATUS_RUNNING, ~32'(STATUS_SAT), OKAY);
    write_expect(TAG_COUNT, 0, OKAY);
    read_expect(TAG_COUNT, 0, '1, OKAY);

    // MISSING TAG
    offer(3, 200, 160);
    offer(197, 204, 160);
    wait_kept(300);
    check(tag_drops == 8, $sformatf("missing tag dropped %0d samples", tag_drops - 1));
    read_expect(TAG_COUNT, 7, '1, OKAY);

    // REPEATED TAG
    offer(4, 401, 160);
    offer(1, 404, 160);
    offer(195, 405, 160);
    wait_kept(500);
    check(tag_drops == 9, "repeated tag not dropped");
    read_expect(TAG_COUNT, 8, '1, OKAY);

    // FOREIGN TAGS IN A ROW
    offer(6, 600, 160);
    for (int i = 0; i < 5; i++) source_queue.push_back('{tid: 3'((i + 1) % 8), data: 16'(i)});
    offer(1800, 606, 160);

    // D CHANGED IN TRAFFIC, WITH THE OUTPUT OF THE NEXT EIGHT FRAMES NOT SPECIFIED
    wait_kept(128 * 5 + 40);
    write_expect(CTRL, 4, OKAY);
    check(kept % 128 > 30 && kept % 128 < 100, "bench rule: change of D too close to a block start");
    read_expect(CTRL, 4, '1, OKAY);
    drain();
    check(unspecified_outputs == 8 * 128 + 96, $sformatf("%0d outputs not specified", unspecified_outputs));
    check(tag_drops == 14, $sformatf("%0d tags dropped in all", tag_drops));
    check_counters(u_model.sat_events, 0, 13);
    check(u_model.sat_events > 0, "no saturation reached by the loud equalizer");
    read_expect(STATUS, STATUS_RUNNING | STATUS_TAG | STATUS_SAT, '1, OKAY);
    write_expect(STATUS, STATUS_SAT | STATUS_TAG, OKAY);
    read_expect(STATUS, STATUS_RUNNING, '1, OKAY);
    write_expect(SAT_COUNT, 0, OKAY);
    read_expect(SAT_COUNT, 0, '1, OKAY);
    check(real_outputs >= 2 * 128, "fewer than two frames of filled output");

    // D CHANGED AFTER SLOT 127 HAS STARTED
    delay_change_while_holding(2);
    delay_change_in_last_slot(3);
    drain();

    // TAG_COUNT STOPS AT 65535
    write_expect(TAG_COUNT, 0, OKAY);
    for (int i = 0; i < 65540; i++) source_queue.push_back('{tid: 3'(expected_beam + 1), data: 16'h0});
    limit = cycle + 70000;
    while (source_queue.size() > 0 && cycle < limit) @(posedge clk);
    repeat (20) @(posedge clk);
    check(source_queue.size() == 0, "wrong tags not taken at one per cycle");
    read_expect(TAG_COUNT, 65535, '1, OKAY);
  endtask

  // RUN: SWAP
  task automatic run_swap();
    int worst;
    power_on();
    load_bank(0, 0, 0, "unity", "identity", "a");

    // Bank 1 negates both cosine tables, tilts beam 6 in the equalizer and mutes one subband of beam 7,
    // so a unit on the wrong bank shows in the output while beams 0 to 5 still rebuild the input
    load_equalizer(1, "beam 6 tilted");
    load_route(1, "identity");
    write_expect(ROUTE + 16'(512 + 4 * 127), 32'h0000_0077, OKAY);
    write_expect(CTRL, 7, OKAY);
    reconstruction_check = 1;
    interval_check = 1;
    offer(2048, 0, 100);
    source_run = 1;

    // INACTIVE BANK DURING TRAFFIC
    u_ahb.worst_wait = 0;
    load_cosine(COS_ANA + 16'(512), 1);
    load_cosine(COS_SYN + 16'(512), 1);
    worst = u_ahb.worst_wait;
    $display("worst AHB wait while the cosine banks load during traffic: %0d hclk cycles", worst);
    check(worst <= 12, "cosine bank load waited longer than the interface allows");
    load_lattice(1, "b");
    for (int i = 0; i < 16; i++) read_table(COS_ANA + 16'(4 * i * 9));
    for (int i = 0; i < 64; i += 3) read_table(LATTICE + 16'(4 * i));
    wait_kept(128 * (kept / 128 + 1) + 40);
    check_bank();
    request_swap(1);
    check_bank();

    // Enough traffic for the pending window and seven blocks of the new bank at the output
    offer(128 * (swap_block + 16) - offered, offered, 100);

    // REQUESTS WHILE PENDING
    write_expect(SWAP, 32'h1, ERROR);
    write_expect(SWAP, 32'h0, ERROR);
    write_expect(COS_ANA + 16'(4 * 3), 32'h0, ERROR);
    write_expect(ROUTE + 16'(512 + 4), 32'h0, ERROR);
    write_expect(LATTICE + 16'(4 * 2), 32'h0, ERROR);
    write_expect(CTRL, 3, ERROR);
    read_expect(CTRL, 7, '1, OKAY);
    read_table(COS_ANA + 16'(4 * 3));
    read_table(ROUTE + 16'(512 + 4));
    reconstruction_beams = 8'h3F;
    while (pending_now && kept < 128 * (swap_block + 16) - 64) begin
      repeat (400) @(posedge clk);
      check_bank();
    end
    check(!pending_now, "swap still pending");
    drain();
    check_counters(u_model.sat_events, 0, 0);
    check(worst_interval == 8, $sformatf("input interval %0d cycles during table loads", worst_interval));
    check(u_ahb.worst_wait <= 12, "an access waited longer than the interface allows");
    check(real_outputs >= 6 * 128, "fewer than six frames of filled output");
    $display("worst reconstruction error %0d", worst_reconstruction);
  endtask

  // RUN: AHB ERRORS
  task automatic run_ahb_errors();
    logic [15:0] addresses [];
    logic [31:0] values [];
    logic [15:0] unmapped [14];
    int stalls;
    int bad;
    int response;
    logic [31:0] rdata;
    int waits;
    logic [31:0] pair_rdata [2];
    int pair_response [2];
    power_on();

    // ZERO-WAIT HCLK REGISTERS
    addresses = new[4];
    addresses = '{ID, HSTATUS, ID, HSTATUS};
    u_ahb.burst_read(addresses, values, stalls);
    check(stalls == 0, "hclk registers stalled");
    check(values[0] == ID_VALUE && values[2] == ID_VALUE, $sformatf("ID read %h", values[0]));
    check(values[1] == 32'h1 && values[3] == 32'h1, $sformatf("HSTATUS read %h", values[1]));
    u_ahb.transfer(ID, 0, 0, 3'd2, rdata, response, waits);
    check(response == OKAY && waits == 0 && rdata == ID_VALUE, "ID is not a zero-wait register");
    u_ahb.idle_busy(bad);
    check(bad == 0, "IDLE or BUSY not answered OKAY with no wait");

    // UNMAPPED, MISALIGNED AND SIZE
    unmapped = '{16'h0008, 16'h000C, 16'h002C, 16'h0100, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h2C00, 16'h2FFC, 16'h3100, 16'h3FFC, 16'h4000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 0, 0, ERROR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, ERROR);
    end
    read_expect(16'h0001, 0, 0, ERROR);
    write_expect(16'h0012, 32'h5, ERROR);
    write_expect(16'h1003, 32'h5, ERROR);
    read_expect(16'h2802, 0, 0, ERROR);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      u_ahb.transfer(CTRL, 1, 32'h6, 3'(size), rdata, response, waits);
      check(response == ERROR, $sformatf("write with HSIZE %0d answered %0d", size, response));
      u_ahb.transfer(ID, 0, 0, 3'(size), rdata, response, waits);
      check(response == ERROR, $sformatf("read with HSIZE %0d answered %0d", size, response));
    end
    read_expect(CTRL, 2, '1, OKAY);

    // READ-ONLY REGISTERS
    write_expect(ID, 32'h0, ERROR);
    write_expect(HSTATUS, 32'h0, ERROR);
    write_expect(BANK, 32'h3, ERROR);
    read_expect(ID, ID_VALUE, '1, OKAY);
    read_expect(BANK, 0, '1, OKAY);
    read_expect(SWAP, 0, '1, OKAY);

    // RG_DELAY RANGE
    write_expect(CTRL, 0, ERROR);
    write_expect(CTRL, 1, ERROR);
    read_expect(CTRL, 2, '1, OKAY);
    write_expect(CTRL, 32'hFFFF_FFF5, OKAY);
    read_expect(CTRL, 5, '1, OKAY);
    write_expect(CTRL, 7, OKAY);
    read_expect(CTRL, 7, '1, OKAY);
    write_expect(CTRL, 32'h8, ERROR);
    read_expect(CTRL, 7, '1, OKAY);
    write_expect(CTRL, 2, OKAY);

    // NOT TAKEN WHILE HREADY IS LOW
    u_ahb.write_while_hready_low(CTRL, 32'h4);
    read_expect(CTRL, 2, '1, OKAY);

    // PIPELINED AFTER A CROSSING
    // The second transfer's address phase overlaps the last data cycle of a crossing read, as an AHB-Lite master
    // issues it, so the slave takes it while the crossing's acknowledge is still high. An ID read must return ID
    // and leave hrdata holding it (the protocol monitor checks every cycle); a write must take effect.
    u_ahb.pipelined_pair('{CTRL, ID}, '{0, 0}, '{32'h0, 32'h0}, pair_rdata, pair_response);
    check(pair_response[0] == OKAY && pair_rdata[0] == 32'd2, $sformatf("pipelined CTRL read %h, %0d", pair_rdata[0], pair_response[0]));
    check(pair_response[1] == OKAY && pair_rdata[1] == ID_VALUE, $sformatf("pipelined ID read %h, %0d", pair_rdata[1], pair_response[1]));
    repeat (8) @(posedge hclk);
    check(hrdata == ID_VALUE, $sformatf("hrdata %h after a pipelined ID read and 8 idle cycles", hrdata));
    u_ahb.pipelined_pair('{CTRL, CTRL}, '{0, 1}, '{32'h0, 32'h5}, pair_rdata, pair_response);
    check(pair_response[0] == OKAY && pair_rdata[0] == 32'd2, $sformatf("pipelined CTRL read %h, %0d", pair_rdata[0], pair_response[0]));
    check(pair_response[1] == OKAY, $sformatf("pipelined CTRL write answered %0d", pair_response[1]));
    read_expect(CTRL, 5, '1, OKAY);
    write_expect(CTRL, 2, OKAY);
    read_expect(CTRL, 2, '1, OKAY);

    // BOTH BANKS BEFORE THE FIRST ACTIVE SLOT
    for (int bank = 0; bank < 2; bank++) begin
      write_expect(COS_ANA + 16'(512 * bank + 8), 32'h1111_0000 + bank, OKAY);
      write_expect(COS_SYN + 16'(512 * bank + 8), 32'h2222_0000 + bank, OKAY);
      write_expect(EQ_COEF + 16'(1024 * bank + 16), 32'h3333_0000 + bank, OKAY);
      write_expect(EQ_COEF + 16'(1024 * bank + 20), 32'h0000_4440 + bank, OKAY);
      write_expect(ROUTE + 16'(512 * bank + 8), 32'h0000_7F80 + bank, OKAY);
      write_expect(LATTICE + 16'(128 * bank + 8), 32'h5555_0000 + bank, OKAY);
    end
    for (int bank = 0; bank < 2; bank++) begin
      read_table(COS_ANA + 16'(512 * bank + 8));
      read_table(COS_SYN + 16'(512 * bank + 8));
      read_table(EQ_COEF + 16'(1024 * bank + 16));
      read_table(EQ_COEF + 16'(1024 * bank + 20));
      read_table(ROUTE + 16'(512 * bank + 8));
      read_table(LATTICE + 16'(128 * bank + 8));
    end

    // CLK DOMAIN IN RESET
    rst_n = 0;
    new_epoch(bank_now);
    repeat (4) @(posedge hclk);
    read_expect(HSTATUS, 0, '1, OKAY);
    u_ahb.transfer(ID, 0, 0, 3'd2, rdata, response, waits);
    check(response == OKAY && waits == 0 && rdata == ID_VALUE, "ID not served while rst_n is asserted");
    read_expect(CTRL, 0, 0, ERROR);
    write_expect(CTRL, 4, ERROR);
    read_expect(STATUS, 0, 0, ERROR);
    write_expect(SWAP, 1, ERROR);
    read_expect(COS_ANA, 0, 0, ERROR);
    write_expect(ROUTE + 16'(512 + 8), 32'h0, ERROR);
    write_expect(LATTICE, 32'h0, ERROR);
    #(RST_N_MINIMUM);
    rst_n = 1;
    wait_clk_alive();
    read_expect(CTRL, 2, '1, OKAY);
    read_table(ROUTE + 16'(512 + 8));

    // BANK IN USE ONCE AN ACTIVE SLOT HAS RUN
    read_expect(STATUS, 0, ~32'(STATUS_CLEAR), OKAY);
    source_queue.push_back('{tid: 3'd0, data: 16'h0});
    source_queue.push_back('{tid: 3'd3, data: 16'h0});
    source_run = 1;
    repeat (CLEAR_CYCLES + 100) @(posedge clk);
    read_expect(STATUS, STATUS_RUNNING | STATUS_TAG, '1, OKAY);
    read_expect(TAG_COUNT, 1, '1, OKAY);
    write_expect(STATUS, 32'hFFFF_FFFF, OKAY);
    read_expect(STATUS, STATUS_RUNNING, '1, OKAY);
    write_expect(TAG_COUNT, 32'h0, OKAY);
    read_expect(TAG_COUNT, 0, '1, OKAY);
    write_expect(SAT_COUNT, 32'h0, OKAY);
    write_expect(DROP_COUNT, 32'h0, OKAY);
    write_expect(COS_ANA + 16'(8), 32'h0, ERROR);
    write_expect(COS_SYN + 16'(8), 32'h0, ERROR);
    write_expect(EQ_COEF + 16'(16), 32'h0, ERROR);
    write_expect(EQ_COEF + 16'(20), 32'h0, ERROR);
    write_expect(ROUTE + 16'(8), 32'h0, ERROR);
    write_expect(LATTICE + 16'(8), 32'h0, ERROR);
    write_expect(COS_ANA + 16'(512 + 8), 32'h1111_1111, OKAY);
    write_expect(LATTICE + 16'(128 + 8), 32'h5555_1111, OKAY);
    for (int bank = 0; bank < 2; bank++) begin
      read_table(COS_ANA + 16'(512 * bank + 8));
      read_table(COS_SYN + 16'(512 * bank + 8));
      read_table(EQ_COEF + 16'(1024 * bank + 16));
      read_table(EQ_COEF + 16'(1024 * bank + 20));
      read_table(ROUTE + 16'(512 * bank + 8));
      read_table(LATTICE + 16'(128 * bank + 8));
    end

    // SWAP AND PENDING
    write_expect(SWAP, 32'h0, OKAY);
    read_expect(BANK, 0, '1, OKAY);
    write_expect(SWAP, 32'hFFFF_FFFF, OKAY);
    bank_now = 1;
    read_expect(BANK, 3, '1, OKAY);
    write_expect(SWAP, 32'h1, ERROR);
    write_expect(SWAP, 32'h0, ERROR);
    write_expect(CTRL, 32'h3, ERROR);
    write_expect(COS_ANA + 16'(8), 32'h0, ERROR);
    write_expect(COS_SYN + 16'(512 + 8), 32'h0, ERROR);
    write_expect(EQ_COEF + 16'(16), 32'h0, ERROR);
    write_expect(ROUTE + 16'(512 + 8), 32'h0, ERROR);
    write_expect(LATTICE + 16'(8), 32'h0, ERROR);
    read_expect(BANK, 3, '1, OKAY);
    read_expect(CTRL, 2, '1, OKAY);
    for (int bank = 0; bank < 2; bank++) begin
      read_table(COS_ANA + 16'(512 * bank + 8));
      read_table(ROUTE + 16'(512 * bank + 8));
      read_table(LATTICE + 16'(128 * bank + 8));
    end

    // RST_N CANCELS THE SWAP AND KEEPS THE BANK
    source_run = 0;
    pulse_rst_n();
    wait_clk_alive();
    read_expect(BANK, 1, '1, OKAY);
    write_expect(ROUTE + 16'(512 + 8), 32'h0000_8123, OKAY);
    source_queue.push_back('{tid: 3'd0, data: 16'h0});
    source_run = 1;
    repeat (CLEAR_CYCLES + 100) @(posedge clk);
    write_expect(ROUTE + 16'(512 + 12), 32'h0, ERROR);
    write_expect(ROUTE + 16'(12), 32'h0000_8001, OKAY);
    read_table(ROUTE + 16'(512 + 8));
    read_table(ROUTE + 16'(12));
  endtask

  // RUN: MBIST
  task automatic mbist_start(input logic [10:0] mask, output logic [11:0] captured);
    logic [3:0] instruction;
    logic [63:0] data_out;
    u_tap.shift_ir(4'b1000, instruction);
    u_tap.shift_dr(12, {52'h0, 1'b1, mask}, data_out);
    captured = data_out[11:0];
  endtask

  task automatic mbist_read(output logic [25:0] status);
    logic [3:0] instruction;
    logic [63:0] data_out;
    u_tap.shift_ir(4'b1001, instruction);
    u_tap.shift_dr(26, 64'h0, data_out);
    status = data_out[25:0];
  endtask

  task automatic mbist_poll(output logic [25:0] status);
    logic [3:0] instruction;
    logic [63:0] data_out;
    u_tap.shift_ir(4'b1001, instruction);
    for (int i = 0; i < 400; i++) begin
      u_tap.shift_dr(26, 64'h0, data_out);
      status = data_out[25:0];
      if (status[0]) return;
    end
    fail("MBIST did not finish");
  endtask

  // March C- on port A is six elements over 512 addresses, two of them with one access per address and four
  // with two, so no run can end sooner than this many clk cycles after its start: a port takes one access a
  // cycle. A run that starts from a later element than the first ends far sooner.
  localparam int MARCH_PORT_A_ACCESSES = 512 * (1 + 2 + 2 + 2 + 2 + 1);

  function automatic void check_run_length(realtime started, string run);
    realtime length;
    length = $realtime - started;
    $display("[%0t] MBIST %s ended at most %0.1f ns after its start", $realtime, run, length);
    check(length >= MARCH_PORT_A_ACCESSES * clk_period,
      $sformatf("MBIST %s ended %0.1f ns after its start, sooner than the %0d port A accesses of March C- (%0.1f ns)",
        run, length, MARCH_PORT_A_ACCESSES, MARCH_PORT_A_ACCESSES * clk_period));
  endfunction

  task automatic run_mbist();
    logic [11:0] captured;
    logic [25:0] status;
    logic [3:0] instruction;
    logic [63:0] data_out;
    realtime started;
    power_on();
    check_idcode();

    // BYPASS, THEN IDCODE AFTER FIVE TMS HIGH
    u_tap.shift_ir(4'b1111, instruction);
    check(instruction == 4'b0001, "instruction register capture");
    u_tap.shift_dr(8, 64'hA5, data_out);
    check(data_out[7:0] == 8'h4A, $sformatf("BYPASS shifted %h", data_out[7:0]));
    u_tap.shift_ir(4'b0110, instruction);
    u_tap.shift_dr(4, 64'h9, data_out);
    check(data_out[3:0] == 4'h2, "code 0110 does not select BYPASS");
    u_tap.reset_by_tms();
    u_tap.shift_dr(32, 64'h0, data_out);
    check(data_out[31:0] == IDCODE_VALUE, "IDCODE not selected by TMS reset");

    load_lattice(0, "a");
    write_expect(ROUTE + 16'(4), 32'h0000_8001, OKAY);

    // ALL ELEVEN MACROS
    mbist_start(11'h7FF, captured);
    started = $realtime;
    check(captured[11] == 0, "MBIST busy before the start");
    mbist_read(status);
    check(status[0] == 0 && status[1] == 1, $sformatf("MBIST status %h right after the start", status));
    read_expect(STATUS, STATUS_MBIST, ~32'(STATUS_CLEAR), OKAY);
    write_expect(COS_ANA, 32'h0, ERROR);
    read_expect(COS_SYN, 0, 0, ERROR);
    write_expect(EQ_COEF, 32'h0, ERROR);
    read_expect(EQ_COEF + 16'(4), 0, 0, ERROR);
    write_expect(ROUTE, 32'h0, ERROR);
    read_expect(ROUTE + 16'(4), 0, 0, ERROR);
    read_expect(CTRL, 2, '1, OKAY);

    // A second start while one runs is ignored
    mbist_start(11'h001, captured);
    check(captured == {1'b1, 11'h7FF}, $sformatf("MBIST_CTRL captured %h during the run", captured));
    mbist_poll(status);
    check(status[1] == 0, "MBIST busy when done");
    check(status[12:2] == 11'h7FF, $sformatf("MBIST pass flags %h", status[12:2]));
    check(status[25:13] == 0, $sformatf("MBIST failure fields %h", status[25:13]));
    check_run_length(started, "run on mask 7FF");
    read_expect(STATUS, 0, '1, OKAY);
    u_model.forget_memories(0);

    // PART OF THE MACROS
    // A second run with no reset between starts again from the first element, at its first address: words
    // written after the first run in two macros of the mask must not read as faults
    write_expect(ROUTE + 16'(4), 32'h0000_8001, OKAY);
    write_expect(COS_ANA + 16'(4), 32'h0001_2345, OKAY);
    mbist_start(11'h4A5, captured);
    started = $realtime;
    mbist_poll(status);
    check_run_length(started, "run on mask 4A5");
    check(status[12:2] == 11'h4A5, $sformatf("MBIST pass flags %h for mask 4A5", status[12:2]));
    check(status[25:13] == 0, $sformatf("MBIST failure fields %h", status[25:13]));

    // RESET, RELOAD, SHORT FUNCTIONAL CHECK
    pulse_rst_n();
    wait_clk_alive();
    load_cosine(COS_ANA, 0);
    load_cosine(COS_SYN, 0);
    load_equalizer(0, "unity");
    load_route(0, "identity");
    golden = 2;
    reconstruction_check = 1;
    offer(1700, 0, 100);
    source_run = 1;
    drain();
    check_counters(u_model.sat_events, 0, 0);
    check(real_outputs >= 128, "no filled output after MBIST");
  endtask

  // RUN: SHIFT
  task automatic run_shift();
    power_on();
    load_bank(0, 0, 0, "unity", "identity", "a");

    // RANDOM-PATTERN SHIFT
    @(negedge tck);
    test_mode = 1;
    scan_en = 1;
    repeat (400) begin
      @(negedge tck);
      scan_in = 8'($urandom);
    end

    // CAPTURE PULSE
    @(negedge tck);
    scan_en = 0;
    @(negedge tck);
    scan_en = 1;
    repeat (4) @(negedge tck);
    scan_en = 0;
    test_mode = 0;
    u_model.forget_memories(1);

    // LEAVE TEST MODE WITH ALL THREE RESETS
    #(TCK_PERIOD / 4);
    reset_all();
    check_defaults();
    check_idcode();
    load_bank(0, 0, 0, "unity", "identity", "a");
    golden = 2;
    reconstruction_check = 1;
    offer(1700, 0, 100);
    source_run = 1;
    drain();
    check_counters(u_model.sat_events, 0, 0);
    check(real_outputs >= 128, "no filled output after scan");

    // TEST MODE ENTERED FROM TRAFFIC
    shift_from_traffic(1);
    load_bank(0, 0, 0, "unity", "identity", "a");
    shift_from_traffic(0);
  endtask

  // Clock held low from its next falling edge
  task automatic stop_clk();
    @(negedge clk);
    clk_on = 0;
  endtask

  task automatic stop_hclk();
    @(negedge hclk);
    hclk_on = 0;
  endtask

  task automatic stop_tck();
    @(negedge tck);
    tck_on = 0;
  endtask

  // Test mode from traffic, with clk and hclk running or stopped
  // Scan leaves every flop arbitrary on a netlist, so nothing is judged during the shift, and
  // afterwards only what the three resets define.
  task automatic shift_from_traffic(input bit clocks_running);
    offer(640, offered, 100);
    source_run = 1;
    wait_kept(kept + 600);

    // ENTER
    source_run = 0;
    if (!clocks_running) begin
      fork
        stop_clk();
        stop_hclk();
      join
    end
    stop_tck();
    scan_en = 0;
    #(TCK_PERIOD / 4);
    test_mode = 1;
    u_tap.tms = 1;
    #(TCK_PERIOD / 4);
    trst_n = 0;
    #(TCK_PERIOD + DRIVE_DELAY);
    trst_n = 1;
    #(TCK_PERIOD / 4);

    // SHIFT
    scan_en = 1;
    tck_on = 1;
    repeat (240) begin
      @(negedge tck);
      scan_in = 8'($urandom);
    end
    stop_tck();
    scan_in = 0;
    u_model.forget_memories(1);

    // LEAVE
    rst_n = 0;
    hresetn = 0;
    trst_n = 0;
    #(TCK_PERIOD / 4);
    scan_en = 0;
    test_mode = 0;
    #(TCK_PERIOD / 4);
    clk_on = 1;
    hclk_on = 1;
    tck_on = 1;
    #(RST_N_MINIMUM);
    fork
      begin
        @(posedge hclk);
        #(DRIVE_DELAY);
        rst_n = 1;
        hresetn = 1;
      end
      begin
        @(posedge tck);
        #(TCK_PERIOD / 4);
        trst_n = 1;
      end
    join
    bank_now = 0;
    u_model.delay_next = 2;
    new_epoch(0);
    monitor_armed = 1;
    wait_clk_alive();
    u_tap.step(0);
    check_defaults();
    check_idcode();
  endtask

  // RUN: RESETS OF EACH DOMAIN ALONE AND TOGETHER
  task automatic tap_after_reset(input bit through_ir);
    bit bit_out;
    logic [3:0] captured;
    logic [63:0] data_out;
    if (through_ir) begin
      u_tap.clock(0, 0, bit_out);
      u_tap.clock(1, 0, bit_out);
      u_tap.clock(1, 0, bit_out);
      u_tap.clock(0, 0, bit_out);
      u_tap.clock(0, 0, bit_out);
      for (int i = 0; i < 4; i++) begin
        u_tap.clock(i == 3, i == 0, bit_out);
        captured[i] = bit_out;
      end
      check(captured == 4'b0001, $sformatf("Shift-IR after trst_n captured %b", captured));
      u_tap.step(1);
      u_tap.step(0);
      u_tap.shift_dr(32, 64'h0, data_out);
    end else begin
      u_tap.clock(0, 0, bit_out);
      u_tap.shift_dr(32, 64'h0, data_out);
    end
    check(data_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after trst_n is %h", data_out[31:0]));
  endtask

  // An access in the first hclk cycle after rst_n ends, which may still find the clk domain in reset
  task automatic first_access_after_rst_n(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int response;
    int waits;
    @(posedge rst_n);
    @(posedge hclk);
    #(DRIVE_DELAY);
    u_ahb.transfer_at_once(address, 1, data, rdata, response, waits);
    check(response == OKAY || response == ERROR, "first access after rst_n neither OKAY nor ERROR");
    $display("[%0t] first access after rst_n answered %0d", $realtime, response);
  endtask

  task automatic run_reset_core();
    int filled;
    logic [3:0] instruction;
    logic [31:0] rdata;
    int response;
    int waits;
    read_cases();

    // RANDOM START, ALL THREE TOGETHER AT THEIR MINIMUM LENGTHS
    power_up();
    check_defaults();
    check_idcode();

    // BANK 1, D = 3, SWAP PENDING
    // Bank 0 holds other rotations, so a history filled with bank 0 after rst_n would show
    load_bank(1, 0, 0, "ripple", "mix", "a");
    load_lattice(0, "b");
    write_expect(ROUTE + 16'(4 * 5), 32'h0000_8005, OKAY);
    write_expect(CTRL, 3, OKAY);
    request_swap(0);
    read_expect(BANK, 3, '1, OKAY);
    write_expect(CTRL, 4, ERROR);
    offer(4000, 0, 100);
    source_run = 1;

    // RST_N ALONE WHILE PENDING
    wait_kept(200);
    #($urandom_range(7) + 0.3);
    fork
      pulse_rst_n();
      first_access_after_rst_n(ROUTE + 16'(4 * 5), 32'h0000_8055);
    join
    wait_clk_alive();
    read_expect(BANK, 1, '1, OKAY);
    read_expect(CTRL, 3, '1, OKAY);
    read_expect(STATUS, STATUS_CLEAR, '1, OKAY);
    check_counters(0, 0, 0);
    for (int i = 0; i < 32; i++) begin
      read_table(LATTICE + 16'(4 * i));
      read_table(LATTICE + 16'(128 + 4 * i));
    end
    for (int i = 0; i < 128; i += 37) begin
      read_table(COS_ANA + 16'(512 + 4 * i));
      read_table(COS_SYN + 16'(512 + 4 * i));
      read_table(EQ_COEF + 16'(1024 + 8 * i));
      read_table(EQ_COEF + 16'(1024 + 8 * i + 4));
      read_table(ROUTE + 16'(512 + 4 * i));
    end
    read_table(ROUTE + 16'(4 * 5));

    // TRAFFIC AGAIN, THEN RST_N ALONE WITH FILLED OUTPUT
    reconstruction_check = 0;
    offer(1700, 0, 100);
    source_run = 1;
    wait_kept(1650);
    check(real_outputs > 64, "no filled output before the second rst_n");
    #($urandom_range(7) + 0.6);
    pulse_rst_n();
    wait_clk_alive();
    read_expect(BANK, 1, '1, OKAY);
    read_expect(CTRL, 3, '1, OKAY);

    // RESTART, WITH HRESETN AND TRST_N ALONE DURING TRAFFIC
    filled = real_outputs;
    offer(1700, 96, 100);
    source_run = 1;
    wait_kept(1000);
    #($urandom_range(15) + 0.2);
    pulse_hresetn();
    u_ahb.transfer_at_once(ROUTE + 16'(4 * 9), 1, 32'h0000_8099, rdata, response, waits);
    check(response == OKAY, $sformatf("write in the first cycle after hresetn answered %0d", response));
    u_ahb.transfer_at_once(ROUTE + 16'(4 * 9), 0, 0, rdata, response, waits);
    check(response == OKAY && rdata == 32'h0000_8099, $sformatf("read after hresetn answered %0d with %h", response, rdata));
    write_expect(ROUTE + 16'(512 + 4 * 9), 32'h0, ERROR);
    read_expect(BANK, 1, '1, OKAY);
    read_expect(CTRL, 3, '1, OKAY);
    read_expect(ID, ID_VALUE, '1, OKAY);
    u_tap.shift_ir(4'b1111, instruction);
    pulse_trst_n();
    read_expect(STATUS, STATUS_RUNNING, '1, OKAY);
    tap_after_reset(1);
    pulse_trst_n();
    tap_after_reset(0);
    drain();
    check(real_outputs - filled > 256, "too little filled output after the restart");
    check_counters(u_model.sat_events, 0, 0);

    // HRESETN ALONE, THEN RST_N ALONE WITH NO ACCESS BETWEEN
    // Neither reset alone changes BANK.CURRENT or CTRL, so the copy that rst_n restores from must
    // hold them again without the help of a crossing response.
    pulse_hresetn();
    repeat (24) @(posedge hclk);
    pulse_rst_n();
    wait_clk_alive();
    read_expect(BANK, 1, '1, OKAY);
    read_expect(CTRL, 3, '1, OKAY);

    // RST_N AND HRESETN TOGETHER IN TRAFFIC
    offer(300, kept, 100);
    wait_kept(kept + 200);
    fork
      pulse_rst_n();
      pulse_hresetn();
    join
    bank_now = 0;
    u_model.delay_next = 2;
    new_epoch(0);
    wait_clk_alive();
    read_expect(BANK, 0, '1, OKAY);
    read_expect(CTRL, 2, '1, OKAY);
  endtask

  // RUN: RESETS SWEPT OVER CROSSING TRANSFERS
  // rst_n swept in half clk cycles over one crossing write or read
  task automatic sweep_rst_n(input int step_count, input bit write);
    logic [31:0] rdata;
    int response;
    int waits;
    realtime asserted;
    realtime fourth_edge;
    realtime finished;
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] mask;
    logic [31:0] value;
    for (int step = 0; step < step_count; step++) begin
      address = ROUTE + 16'(512 + 4 * step);
      new_value = 32'h0000_A000 + step;
      void'(u_model.read_word(int'(address), old_value, mask));
      @(posedge hclk);
      #(DRIVE_DELAY);
      fork
        begin
          u_ahb.transfer_at_once(address, write, new_value, rdata, response, waits);
          finished = $realtime;
        end
        begin
          #(0.4 + step * clk_period / 2.0);
          asserted = $realtime;
          rst_n = 0;
          new_epoch(bank_now);
          repeat (4) @(posedge hclk);
          fourth_edge = $realtime;
          #(RST_N_MINIMUM - (fourth_edge - asserted));
          rst_n = 1;
        end
      join
      check(response == OKAY || response == ERROR, $sformatf("crossing access with rst_n at step %0d answered %0d", step, response));
      // An access ends at an hclk edge and returns DRIVE_DELAY later.
      if (finished - DRIVE_DELAY > fourth_edge + HCLK_PERIOD / 2.0) check(response == ERROR, $sformatf("access waiting on rst_n at step %0d answered OKAY", step));
      if (finished < asserted) check(response == OKAY, $sformatf("access finished before rst_n at step %0d answered %0d", step, response));
      if (!write && response == OKAY) check(rdata == old_value, $sformatf("read at step %0d gave %h, expected %h", step, rdata, old_value));
      wait_clk_alive();
      read_value(address, value);
      if (write && response == OKAY) begin
        check(value == new_value, $sformatf("write answered OKAY at step %0d not performed", step));
      end else if (write) begin
        check(value == old_value || value == new_value, $sformatf("write at step %0d left %h", step, value));
        if (value != old_value) u_model.write_word(int'(address), value);
      end else begin
        check(value == old_value, $sformatf("read at step %0d changed the word to %h", step, value));
      end
      read_expect(CTRL, u_model.delay_next, '1, OKAY);
    end
  endtask

  task automatic sweep_hresetn(input int step_count);
    logic [31:0] rdata;
    int response;
    int waits;
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] mask;
    logic [31:0] value;
    for (int step = 0; step < step_count; step++) begin
      address = ROUTE + 16'(512 + 4 * (64 + step));
      void'(u_model.read_word(int'(address), old_value, mask));
      @(posedge hclk);
      #(DRIVE_DELAY);
      fork
        u_ahb.transfer_at_once(address, 1, 32'h0000_B000 + step, rdata, response, waits);
        begin
          #(0.7 + step * HCLK_PERIOD / 2.0);
          pulse_hresetn();
        end
      join
      if (step % 2 == 0) begin
        u_ahb.transfer_at_once(ROUTE + 16'(512 + 4 * 120), 1, 32'h0000_C000 + step, rdata, response, waits);
        check(response == OKAY, $sformatf("write in the first cycle after hresetn at step %0d answered %0d", step, response));
        read_table(ROUTE + 16'(512 + 4 * 120));
      end else begin
        void'(u_model.read_word(int'(ROUTE + 16'(512 + 4 * 121)), value, mask));
        u_ahb.transfer_at_once(ROUTE + 16'(512 + 4 * 121), 0, 32'h0, rdata, response, waits);
        check(response == OKAY && rdata == value, $sformatf("read in the first cycle after hresetn at step %0d answered %0d with %h", step, response, rdata));
      end
      read_value(address, value);
      check(value == old_value || value == 32'h0000_B000 + step, $sformatf("abandoned write at step %0d left %h", step, value));
      if (value != old_value) u_model.write_word(int'(address), value);
    end
  endtask

  // trst_n swept over the MBIST start request, where a start that reached clk must run to the end on its mask
  task automatic sweep_trst_n(input int step_count);
    logic [3:0] instruction;
    logic [63:0] data_out;
    logic [25:0] status;
    logic [31:0] value;
    bit started;
    for (int step = 0; step < step_count; step++) begin
      u_tap.shift_ir(4'b1000, instruction);
      u_tap.shift_dr(12, {52'h0, 1'b1, 11'h001}, data_out, 1);
      @(negedge tck);
      #(1.0 + step * 6.25);
      trst_n = 0;
      u_tap.tms = 1;
      @(posedge tck);
      #(TCK_PERIOD / 4);
      trst_n = 1;
      tap_after_reset(step % 2);
      started = 0;
      for (int i = 0; i < 6; i++) begin
        read_value(STATUS, value);
        if (value & STATUS_MBIST) started = 1;
      end
      if (started) begin
        mbist_poll(status);
        check(status[12:2] == 11'h001 && status[25:13] == 0, $sformatf("MBIST started before trst_n at step %0d ended with status %07h", step, status));
      end
      $display("[%0t] trst_n %0.2f ns after Update-DR: MBIST %s", $realtime, 1.0 + step * 6.25, started ? "ran" : "lost");
    end
  endtask

  // All three resets held for the longest minimum length and released at one instant, as at power-on
  // The release comes just after a rising edge of hclk, and the access starts with it, so its
  // address phase is the first hclk cycle. CLK_ALIVE comes through two hclk flops, so in that cycle
  // the slave still sees the clk domain in reset.
  task automatic first_access_after_all_resets(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                                               input int expected_response, input logic [31:0] expected_rdata);
    logic [31:0] rdata;
    int response;
    int waits;
    @(posedge hclk);
    #(DRIVE_DELAY);
    u_tap.tms = 1;
    rst_n = 0;
    hresetn = 0;
    trst_n = 0;
    bank_now = 0;
    u_model.delay_next = 2;
    new_epoch(0);
    repeat (15) @(posedge hclk);
    #(DRIVE_DELAY);
    rst_n = 1;
    hresetn = 1;
    trst_n = 1;
    u_ahb.transfer_at_once(address, write, wdata, rdata, response, waits);
    $display("[%0t] %s of %h in the first hclk cycle after all three resets answered %0d after %0d waits",
             $realtime, write ? "write" : "read", address, response, waits);
    check(response == expected_response, $sformatf("%s of %h in the first cycle after all three resets answered %0d, expected %0d",
                                                   write ? "write" : "read", address, response, expected_response));
    if (expected_response == OKAY) check(waits == 0, $sformatf("hclk register %h waited %0d cycles after all three resets", address, waits));
    if (!write && expected_response == OKAY && response == OKAY) begin
      check(rdata == expected_rdata, $sformatf("read of %h in the first cycle after all three resets gave %h, expected %h", address, rdata, expected_rdata));
    end

    // NOTHING CHANGED ON THE CLK SIDE
    wait_clk_alive();
    read_expect(CTRL, 32'd2, '1, OKAY);
    read_expect(BANK, 32'd0, '1, OKAY);
    read_table(ROUTE + 16'(512 + 4 * 100));
  endtask

  task automatic release_all_together();
    first_access_after_all_resets(ID, 0, 32'h0, OKAY, ID_VALUE);
    first_access_after_all_resets(HSTATUS, 0, 32'h0, OKAY, 32'h0);
    first_access_after_all_resets(ID, 1, 32'h1234_5678, ERROR, 32'h0);
    read_expect(ID, ID_VALUE, '1, OKAY);
    first_access_after_all_resets(CTRL, 1, 32'd5, ERROR, 32'h0);
    first_access_after_all_resets(CTRL, 0, 32'h0, ERROR, 32'h0);
    first_access_after_all_resets(ROUTE + 16'(512 + 4 * 100), 1, 32'h0000_D064, ERROR, 32'h0);
    first_access_after_all_resets(ROUTE + 16'(512 + 4 * 100), 0, 32'h0, ERROR, 32'h0);

    // SLAVE AND TAP IN SERVICE AFTERWARDS
    write_expect(CTRL, 32'd4, OKAY);
    read_expect(CTRL, 32'd4, '1, OKAY);
    write_expect(ROUTE + 16'(512 + 4 * 100), 32'h0000_D064, OKAY);
    read_table(ROUTE + 16'(512 + 4 * 100));
    tap_after_reset(0);
  endtask

  // rst_n alone at each gap of whole hclk cycles after an hresetn release, with no access between
  task automatic rst_n_after_hresetn(input int last_gap);
    logic [31:0] delay_value;
    logic [31:0] bank_value;
    repeat (CLEAR_CYCLES + 40) @(posedge clk);
    read_expect(BANK, 1, '1, OKAY);
    read_expect(CTRL, 5, '1, OKAY);
    for (int gap = 0; gap <= last_gap; gap++) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      pulse_hresetn();
      #(gap * HCLK_PERIOD + 0.5);  // apart at gap 0
      pulse_rst_n(300.0);
      repeat (CLEAR_CYCLES + 40) @(posedge clk);
      read_value(CTRL, delay_value);
      check(delay_value == 5, $sformatf("reset after hresetn gap %0d: CTRL %0d, expected 5", gap, delay_value));
      read_value(BANK, bank_value);
      check(bank_value == 1, $sformatf("reset after hresetn gap %0d: BANK %0d, expected 1", gap, bank_value));

      // RESTORE FOR THE NEXT GAP
      if (delay_value != 5 || bank_value != 1) begin
        write_expect(CTRL, 5, OKAY);
        if (!bank_value[0]) write_expect(SWAP, 1, OKAY);
        pulse_rst_n(300.0);
        repeat (CLEAR_CYCLES + 40) @(posedge clk);
      end
    end
  endtask

  // rst_n alone, then one access to CTRL or BANK with its address phase at the fourth to the seventh hclk edge
  // after the release. CLK_ALIVE rises 4 to 5 hclk cycles after the release, so each access ends with ERROR
  // and changes nothing, or gives the kept setting, and the one at the seventh edge is OKAY.
  task automatic access_after_release(input logic [31:0] delay_kept, input logic [31:0] bank_kept);
    logic [31:0] rdata;
    logic [31:0] value;
    int response;
    int waits;
    for (int edge_number = 4; edge_number <= 7; edge_number++) begin
      for (int kind = 0; kind < 3; kind++) begin
        @(negedge clk);
        #(1.0 * kind);
        pulse_rst_n();
        repeat (edge_number - 1) @(posedge hclk);
        #(DRIVE_DELAY);
        case (kind)
          0: u_ahb.transfer_at_once(CTRL, 0, 32'h0, rdata, response, waits);
          1: u_ahb.transfer_at_once(BANK, 0, 32'h0, rdata, response, waits);
          default: u_ahb.transfer_at_once(CTRL, 1, 32'd3, rdata, response, waits);
        endcase
        check(response == OKAY || response == ERROR, $sformatf("access %0d at hclk edge %0d after the rst_n release answered %0d", kind, edge_number, response));
        if (edge_number == 7) check(response == OKAY, $sformatf("access %0d at hclk edge 7 after the rst_n release answered %0d", kind, response));
        if (response == OKAY && kind == 0) check(rdata == delay_kept, $sformatf("CTRL read at hclk edge %0d after the rst_n release gave %0d, kept %0d", edge_number, rdata, delay_kept));
        if (response == OKAY && kind == 1) check(rdata == bank_kept, $sformatf("BANK read at hclk edge %0d after the rst_n release gave %0d, kept %0d", edge_number, rdata, bank_kept));
        if (kind == 2) begin
          wait_clk_alive();
          read_value(CTRL, value);
          check(value == (response == OKAY ? 32'd3 : delay_kept), $sformatf("CTRL write at hclk edge %0d after the rst_n release answered %0d and left %0d", edge_number, response, value));
          if (value != delay_kept) write_expect(CTRL, delay_kept, OKAY);
        end
      end
    end
    wait_clk_alive();
    read_expect(CTRL, delay_kept, '1, OKAY);
    read_expect(BANK, bank_kept, '1, OKAY);
  endtask

  task automatic run_reset_sweep();
    power_on();
    for (int i = 0; i < 128; i++) write_expect(ROUTE + 16'(512 + 4 * i), 32'h0000_0100 + i, OKAY);

    // BANK 1 AND D = 5 HELD IN THE HCLK COPY
    write_expect(CTRL, 5, OKAY);
    request_swap(0);
    pulse_rst_n();
    wait_clk_alive();
    read_expect(BANK, 1, '1, OKAY);
    rst_n_after_hresetn(8);
    access_after_release(5, 1);
    pulse_hresetn();
    read_expect(STATUS, 0, ~32'(STATUS_CLEAR), OKAY);
    pulse_rst_n();
    wait_clk_alive();
    read_expect(BANK, 1, '1, OKAY);
    read_expect(CTRL, 5, '1, OKAY);
    pulse_hresetn();
    write_expect(CTRL, 6, OKAY);
    pulse_rst_n();
    wait_clk_alive();
    read_expect(CTRL, 6, '1, OKAY);
    read_expect(BANK, 1, '1, OKAY);

    sweep_rst_n(56, 1);
    sweep_rst_n(56, 0);
    sweep_hresetn(30);
    read_expect(BANK, 1, '1, OKAY);
    read_expect(CTRL, 6, '1, OKAY);
    for (int i = 0; i < 128; i += 7) read_table(ROUTE + 16'(512 + 4 * i));
    sweep_trst_n(8);
    release_all_together();
  endtask

  // RUN SELECTION AND WATCHDOG
  string test_name = "workload";
  int seed = 1;
  bit known_run = 0;

  // Each run sits in its own process to keep the generated code of each one small
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    dump_outputs = $test$plusargs("dump_outputs");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(1));
    $display("run %s, clk period %0.3f ns", test_name, clk_period);
    #0.01;
    if (!known_run) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "workload") begin
      known_run = 1;
      run_workload();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "backpressure") begin
      known_run = 1;
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "tags") begin
      known_run = 1;
      run_tags();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "swap") begin
      known_run = 1;
      run_swap();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "ahb_errors") begin
      known_run = 1;
      run_ahb_errors();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "mbist") begin
      known_run = 1;
      run_mbist();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "shift") begin
      known_run = 1;
      run_shift();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "reset_core") begin
      known_run = 1;
      run_reset_core();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "reset_sweep") begin
      known_run = 1;
      run_reset_sweep();
      finish_run();
    end
  end

  initial begin
    #2ms;
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
