// Configuration unit with the AHB-Lite slave on hclk and the register block on clk.
module chn_cfg (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_alive_h,
  input  logic        clk_alive_catch,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // Bursts are served as single transfers and protection is not checked.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        slot_go,
  input  logic [6:0]  slot_index,
  input  logic [3:0]  slot_block,
  input  logic [4:0]  table_ack,
  input  logic [31:0] table_rdata_cos_ana,
  input  logic [31:0] table_rdata_eq_coef,
  input  logic [31:0] table_rdata_route,
  input  logic [31:0] table_rdata_cos_syn,
  input  logic [31:0] table_rdata_latcoef,
  input  logic [4:0]  sat_event,
  input  logic        tag_event,
  input  logic        drop_event,
  input  logic        clear_busy,
  input  logic        mbist_busy,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic [15:0] bank_history,
  output logic [2:0]  regroup_delay,
  output logic [4:0]  table_request,
  output logic        table_write,
  output logic        table_high,
  output logic [8:0]  table_addr,
  output logic [31:0] table_wdata
);

  logic        cross_request;
  logic [3:0]  cross_target;
  logic [8:0]  cross_address;
  logic        cross_high;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        response_bank;
  logic [2:0]  response_delay;
  logic        refresh_request;
  logic        refresh_acknowledge;
  logic        refresh_bank;
  logic [2:0]  refresh_delay;
  logic        copy_bank;
  logic [2:0]  copy_delay;
  logic        copy_void;

  // HCLK SIDE
  chn_cfg_ahb u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .test_mode           (test_mode),
    .clk_alive_h         (clk_alive_h),
    .clk_alive_catch     (clk_alive_catch),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .cross_request       (cross_request),
    .cross_target        (cross_target),
    .cross_address       (cross_address),
    .cross_high          (cross_high),
    .cross_write         (cross_write),
    .cross_wdata         (cross_wdata),
    .cross_acknowledge   (cross_acknowledge),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .response_bank       (response_bank),
    .response_delay      (response_delay),
    .refresh_request     (refresh_request),
    .refresh_acknowledge (refresh_acknowledge),
    .refresh_bank        (refresh_bank),
    .refresh_delay       (refresh_delay),
    .copy_bank           (copy_bank),
    .copy_delay          (copy_delay),
    .copy_void           (copy_void)
  );

  // CLK SIDE
  chn_cfg_core u_core (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .cross_request       (cross_request),
    .cross_target        (cross_target),
    .cross_address       (cross_address),
    .cross_high          (cross_high),
    .cross_write         (cross_write),
    .cross_wdata         (cross_wdata),
    .cross_acknowledge   (cross_acknowledge),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .response_bank       (response_bank),
    .response_delay      (response_delay),
    .refresh_request     (refresh_request),
    .refresh_acknowledge (refresh_acknowledge),
    .refresh_bank        (refresh_bank),
    .refresh_delay       (refresh_delay),
    .copy_bank           (copy_bank),
    .copy_delay          (copy_delay),
    .copy_void           (copy_void),
    .slot_go             (slot_go),
    .slot_index          (slot_index),
    .slot_block          (slot_block),
    .table_ack           (table_ack),
    .table_rdata_cos_ana (table_rdata_cos_ana),
    .table_rdata_eq_coef (table_rdata_eq_coef),
    .table_rdata_route   (table_rdata_route),
    .table_rdata_cos_syn (table_rdata_cos_syn),
    .table_rdata_latcoef (table_rdata_latcoef),
    .sat_event           (sat_event),
    .tag_event           (tag_event),
    .drop_event          (drop_event),
    .clear_busy          (clear_busy),
    .mbist_busy          (mbist_busy),
    .bank_history        (bank_history),
    .regroup_delay       (regroup_delay),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_high          (table_high),
    .table_addr          (table_addr),
    .table_wdata         (table_wdata)
  );

endmodule
