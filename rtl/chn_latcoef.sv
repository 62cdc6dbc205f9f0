// Lattice coefficient banks with two registered read ports and table access.
module chn_latcoef (
  input  logic        clk_bank0,
  input  logic        clk_bank1,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ana_coef_bank,
  input  logic [4:0]  ana_coef_index,
  input  logic        syn_coef_bank,
  input  logic [4:0]  syn_coef_index,
  input  logic        table_request,
  input  logic        table_write,
  // The high half select and the upper address bits belong to other tables.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        table_high,
  input  logic [8:0]  table_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] table_wdata,
  output logic [31:0] ana_coef,
  output logic [31:0] syn_coef,
  output logic        table_ack,
  output logic [31:0] table_rdata
);

  localparam int WORDS = 64;   // {bank, stage, pair}

  logic        request;
  logic        write;
  logic [5:0]  address;
  logic [31:0] write_data;
  logic        served;       // request answered, waiting for it to fall
  logic        start;
  logic        write_go;     // start & write of the next cycle
  logic [31:0] coefficient [WORDS];

  // TABLE ENTRY REGISTERS
  always_ff @(posedge clk_bank0 or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
    end else begin
      request <= table_request;
      write <= table_write;
    end
  end

  // write_go has no reset and equals start & write. It is decided one edge ahead from the same inputs, so
  // the word clock gates see one flop that rst_n does not clear: a write that rst_n meets loads its word whole
  // or not at all.
  always_ff @(posedge clk_bank0) begin
    address <= table_addr[5:0];
    write_data <= table_wdata;
    write_go <= table_request & table_write & ~(request & (served | start));
  end

  // TABLE ACCESS
  // The registers are always free, so every request is served in its first cycle.
  assign start = request & ~served;

  always_ff @(posedge clk_bank0 or negedge rst_n) begin
    if (!rst_n) begin
      served <= 1'b0;
      table_ack <= 1'b0;
    end else begin
      served <= request & (served | start);
      table_ack <= start;
    end
  end

  always_ff @(posedge clk_bank0) begin
    table_rdata <= coefficient[address];
  end

  // COEFFICIENT WORDS
  // One clock gate per word loads it from the write data register, so no word has a hold mux.
  for (genvar index = 0; index < WORDS; index++) begin : g_word
    logic        enable;
    logic        word_clock;
    logic [31:0] word;

    assign enable = write_go & (address == 6'(index));

    if (index < WORDS / 2) begin : g_bank0
      chn_clkgate u_gate (
        .clk     (clk_bank0),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (word_clock)
      );
    end else begin : g_bank1
      chn_clkgate u_gate (
        .clk     (clk_bank1),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (word_clock)
      );
    end

    always_ff @(posedge word_clock) begin
      word <= write_data;
    end

    assign coefficient[index] = word;
  end

  // READ PORTS
  always_ff @(posedge clk_bank0) begin
    ana_coef <= coefficient[{ana_coef_bank, ana_coef_index}];
    syn_coef <= coefficient[{syn_coef_bank, syn_coef_index}];
  end

  // ASSERTIONS
  one_answer_per_request: assert property (@(posedge clk_bank0) disable iff (!rst_n || test_mode)
    !(table_ack && start));

  write_decided_ahead: assert property (@(posedge clk_bank0) disable iff (!rst_n || test_mode)
    write_go == (start & write));

endmodule
