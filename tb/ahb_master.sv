`timescale 1ns/1ps
module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;
  localparam int HUNG = 3;
  localparam real DRIVE_DELAY = 1.0;
  localparam int WAIT_LIMIT = 12;

  // Holds the bus HREADY low as another slave's wait state would
  bit hold_hready = 0;
  int worst_wait = 0;
  int accesses = 0;
  int errors = 0;

  assign hready = hold_hready ? 1'b0 : hreadyout;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 4'b0011;
    hwdata = 0;
  end

  function automatic void fail(string message);
    errors++;
    $error("ahb: %s", message);
  endfunction

  task automatic drive_idle();
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hburst = 0;
  endtask

  // One transfer, started now (just after a rising edge), ended at the edge that completes it
  task automatic transfer_now(input logic [15:0] address, input bit write, input logic [31:0] wdata, input logic [2:0] size,
                              output logic [31:0] rdata, output int response, output int waits);
    bit first_error;
    response = HUNG;
    waits = 0;
    rdata = 'x;
    first_error = 0;

    // ADDRESS PHASE
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = 0;
    hprot = 4'($urandom);
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        #(DRIVE_DELAY);
        drive_idle();
        response = ABANDONED;
        return;
      end
    end while (!hready);
    #(DRIVE_DELAY);

    // DATA PHASE
    drive_idle();
    hwdata = write ? wdata : 32'h0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        #(DRIVE_DELAY);
        response = ABANDONED;
        return;
      end
      if (hreadyout) begin
        rdata = hrdata;
        response = hresp ? ERROR : OKAY;
        if (hresp && !first_error) fail($sformatf("ERROR at %h without its first cycle", address));
        if (!hresp && first_error) fail($sformatf("OKAY at %h after an ERROR first cycle", address));
        break;
      end
      if (first_error && hresp) fail($sformatf("ERROR at %h longer than two cycles", address));
      if (first_error && !hresp) fail($sformatf("ERROR first cycle at %h not followed by its second", address));
      if (hresp) first_error = 1;
      else waits++;
      if (waits > 4 * WAIT_LIMIT) begin
        fail($sformatf("access at %h hangs", address));
        response = HUNG;
        break;
      end
    end
    #(DRIVE_DELAY);
    accesses++;
    if (waits > worst_wait) worst_wait = waits;
    if (waits > WAIT_LIMIT) fail($sformatf("access at %h waited %0d hclk cycles", address, waits));
  endtask

  // COMMAND SERVER
  // Callers queue transfers and one process runs and checks them, so each call site stays small
  localparam int ANY = -1;

  typedef struct {
    logic [15:0] address;
    bit write;
    logic [31:0] data;
    logic [2:0] size;
    bit now;
    int expected_response;
    bit against_model;
    logic [31:0] expected_data;
    logic [31:0] mask;
    int ticket;
  } command_t;

  chn_model_pkg::chn_model model;
  command_t commands [$];
  int issued = 0;
  event queued;
  event done;
  int completed = 0;
  logic [31:0] last_data;
  int last_response;
  int last_waits;

  task automatic access(input logic [15:0] address, input bit write, input logic [31:0] wdata, input logic [2:0] size, input bit now,
                        input int expected_response, input bit against_model, input logic [31:0] expected_data, input logic [31:0] mask);
    int ticket;
    issued++;
    ticket = issued;
    commands.push_back('{address: address, write: write, data: wdata, size: size, now: now, expected_response: expected_response,
                         against_model: against_model, expected_data: expected_data, mask: mask, ticket: ticket});
    -> queued;
    while (completed < ticket) @(done);
  endtask

  function automatic void judge(command_t command, logic [31:0] rdata, int response);
    logic [31:0] expected_data;
    logic [31:0] mask;
    expected_data = command.expected_data;
    mask = command.mask;
    if (command.against_model) begin
      if (!model.read_word(int'(command.address), expected_data, mask)) fail($sformatf("bench rule: table word %h read before it was written", command.address));
    end
    if (command.expected_response != ANY && response != command.expected_response) begin
      fail($sformatf("%s of %h answered %0d, expected %0d", command.write ? "write" : "read", command.address, response, command.expected_response));
    end else if (!command.write && response == OKAY && ((rdata ^ expected_data) & mask) != 0) begin
      fail($sformatf("read of %h gave %h, expected %h", command.address, rdata, expected_data));
    end
    if (command.write && response == OKAY && command.size == 3'd2) begin
      if (model.is_table(int'(command.address))) model.write_word(int'(command.address), command.data);
      if (command.address == 16'h0010) model.delay_next = int'(command.data[2:0]);
    end
  endfunction

  initial begin
    command_t command;
    logic [31:0] rdata;
    int response;
    int waits;
    forever begin
      while (commands.size() == 0) @(queued);
      command = commands.pop_front();
      if (!command.now) begin
        @(posedge hclk);
        #(DRIVE_DELAY);
      end
      transfer_now(command.address, command.write, command.data, command.size, rdata, response, waits);
      judge(command, rdata, response);
      last_data = rdata;
      last_response = response;
      last_waits = waits;
      completed = command.ticket;
      -> done;
    end
  end

  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] wdata, input logic [2:0] size,
                          output logic [31:0] rdata, output int response, output int waits);
    access(address, write, wdata, size, 0, ANY, 0, 0, 0);
    rdata = last_data;
    response = last_response;
    waits = last_waits;
  endtask

  // Transfer whose address phase starts at once, for the first cycle after a reset
  task automatic transfer_at_once(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                                  output logic [31:0] rdata, output int response, output int waits);
    access(address, write, wdata, 3'd2, 1, ANY, 0, 0, 0);
    rdata = last_data;
    response = last_response;
    waits = last_waits;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output int response);
    access(address, 1, data, 3'd2, 0, ANY, 0, 0, 0);
    response = last_response;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output int response);
    access(address, 0, 32'h0, 3'd2, 0, ANY, 0, 0, 0);
    data = last_data;
    response = last_response;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input int expected_response);
    access(address, 1, data, 3'd2, 0, expected_response, 0, 0, 0);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected_data, input logic [31:0] mask, input int expected_response);
    access(address, 0, 32'h0, 3'd2, 0, expected_response, 0, expected_data, mask);
  endtask

  // Table word read back against the scoreboard's copy
  task automatic read_table(input logic [15:0] address);
    access(address, 0, 32'h0, 3'd2, 0, OKAY, 1, 0, 0);
  endtask

  // Back-to-back reads of zero-wait registers as an INCR burst
  task automatic burst_read(input logic [15:0] address [], output logic [31:0] data [], output int stalls);
    int count;
    count = address.size();
    data = new[count];
    stalls = 0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hburst = 3'b001;
    for (int i = 0; i <= count; i++) begin
      if (i < count) begin
        hsel = 1;
        haddr = address[i];
        htrans = (i == 0) ? 2'b10 : 2'b11;
        hwrite = 0;
        hsize = 3'd2;
      end else begin
        drive_idle();
      end
      @(posedge hclk);
      if (i > 0) begin
        if (!hreadyout || hresp) stalls++;
        data[i - 1] = hrdata;
      end
      #(DRIVE_DELAY);
    end
    drive_idle();
    hburst = 0;
  endtask

  // Two single transfers pipelined as an AHB-Lite master issues them: the second address phase is driven during the
  // first data phase and is taken in the cycle in which the first completes
  task automatic pipelined_pair(input logic [15:0] address [2], input bit write [2], input logic [31:0] wdata [2],
                                output logic [31:0] rdata [2], output int response [2]);
    int waits;
    rdata = '{32'hx, 32'hx};
    response = '{HUNG, HUNG};
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1;
    haddr = address[0];
    htrans = 2'b10;
    hwrite = write[0];
    hsize = 3'd2;
    hburst = 0;
    do @(posedge hclk); while (!hready);
    #(DRIVE_DELAY);
    for (int i = 0; i < 2; i++) begin
      // data phase of transfer i, with the address phase of transfer i + 1 beside it
      hwdata = write[i] ? wdata[i] : 32'h0;
      if (i == 0) begin
        haddr = address[1];
        htrans = 2'b10;
        hwrite = write[1];
      end else begin
        drive_idle();
      end
      waits = 0;
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          #(DRIVE_DELAY);
          drive_idle();
          response[i] = ABANDONED;
          return;
        end
        if (hreadyout) begin
          rdata[i] = hrdata;
          response[i] = hresp ? ERROR : OKAY;
          break;
        end
        if (!hresp) waits++;
        if (waits > WAIT_LIMIT) begin
          fail($sformatf("pipelined access at %h waited %0d hclk cycles", address[i], waits));
          break;
        end
      end
      #(DRIVE_DELAY);
      accesses++;
    end
    drive_idle();
  endtask

  // IDLE and BUSY with HSEL high get OKAY with no wait
  task automatic idle_busy(output int bad);
    bad = 0;
    for (int kind = 0; kind < 2; kind++) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      hsel = 1;
      haddr = 16'h0010;
      htrans = (kind == 1) ? 2'b01 : 2'b00;
      hwrite = 1;
      hwdata = 32'h7;
      @(posedge hclk);
      #(DRIVE_DELAY);
      drive_idle();
      @(posedge hclk);
      if (!hreadyout || hresp) bad++;
    end
    #(DRIVE_DELAY);
  endtask

  // A transfer presented while HREADY is low must not be taken
  task automatic write_while_hready_low(input logic [15:0] address, input logic [31:0] data);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hold_hready = 1;
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1;
    hsize = 3'd2;
    @(posedge hclk);
    #(DRIVE_DELAY);
    drive_idle();
    hwdata = data;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hold_hready = 0;
  endtask

  // PROTOCOL MONITOR
  bit data_phase = 0;
  bit armed = 0;

  // Scan scrambles the slave's state, so after test mode the monitor waits for the next hresetn
  always @(posedge hresetn) if (!test_mode) armed <= 1;
  always @(posedge test_mode) armed <= 0;

  always @(posedge hclk) begin
    if (!hresetn || !armed || test_mode) begin
      data_phase <= 0;
    end else begin
      if (!data_phase && !hold_hready && (!hreadyout || hresp)) fail("slave not ready or in ERROR without a transfer");
      if (hready && hsel && htrans[1]) data_phase <= 1;
      else if (hreadyout) data_phase <= 0;
    end
  end

  // hrdata holds between accesses and through wait states (Interface, AHB-Lite): it may change only in a cycle of
  // a data phase that ends the access, with hreadyout high or in the first ERROR cycle
  logic [31:0] last_hrdata = 0;
  bit last_sampled = 0;

  always @(posedge hclk) begin
    if (!hresetn || !armed || test_mode) begin
      last_sampled <= 0;
    end else begin
      if (last_sampled && hrdata !== last_hrdata) begin
        if (!data_phase) fail($sformatf("hrdata changed outside a data phase, from %08h to %08h", last_hrdata, hrdata));
        else if (!hreadyout && !hresp) fail($sformatf("hrdata changed in a wait state, from %08h to %08h", last_hrdata, hrdata));
      end
      last_hrdata <= hrdata;
      last_sampled <= 1;
    end
  end

endmodule
