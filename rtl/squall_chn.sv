// Squall-CHN filter-bank channelizer top level.
module squall_chn #(
  // The units are written for 16 subbands, the only size that the macro list serves.
  /* verilator lint_off UNUSEDPARAM */
  parameter int NUM_SUBBANDS = 16
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        tck,
  input  logic        trst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tid,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic [2:0]  m_axis_tid,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the flow.
  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
  logic [3:0] group_clk;
  logic       hclk_root;
  logic       core_rst_n;
  logic       clk_alive_h;
  logic       clk_alive_catch;

  chn_clkrst u_clkrst (
    .clk              (clk),
    .hclk             (hclk),
    .tck              (tck),
    .rst_n            (rst_n),
    .trst_n           (trst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .group_clk        (group_clk),
    .hclk_root        (hclk_root),
    .rst_sync_n       (core_rst_n),
    .clk_alive_h      (clk_alive_h),
    .clk_alive_catch  (clk_alive_catch)
  );

  // UNIT NETS
  logic        slot_go;
  logic [6:0]  slot_index;
  logic [3:0]  slot_block;
  logic        clear_run;
  logic [8:0]  clear_addr;
  logic        clear_busy;
  logic        com_valid;
  logic [7:0]  com_addr;
  logic        com_mask_high;
  logic [15:0] com_data;
  logic        tag_event;

  logic        ana_coef_bank;
  logic [4:0]  ana_coef_index;
  logic [31:0] ana_coef;
  logic        syn_coef_bank;
  logic [4:0]  syn_coef_index;
  logic [31:0] syn_coef;

  logic        lat_valid;
  logic [2:0]  lat_beam;
  logic [2:0]  lat_pair;
  logic [31:0] lat_data;

  logic        mod_valid;
  logic [2:0]  mod_beam;
  logic [3:0]  mod_subband;
  logic [3:0]  mod_block;
  logic [15:0] mod_data;

  logic        eq_valid;
  logic [2:0]  eq_beam;
  logic [3:0]  eq_subband;
  logic [3:0]  eq_block;
  logic [15:0] eq_data;

  logic        rg_valid;
  logic [2:0]  rg_beam;
  logic [3:0]  rg_subband;
  logic [15:0] rg_data;

  logic        mw_valid;
  logic [7:0]  mw_addr;
  logic [1:0]  mw_mask;
  logic [31:0] mw_data;

  logic        out_valid;
  logic [2:0]  out_beam;
  logic [15:0] out_data;
  logic        drop_event;

  // CONFIGURATION NETS
  logic [15:0] bank_history;
  logic [2:0]  regroup_delay;
  logic [4:0]  table_request;
  logic        table_write;
  logic        table_high;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;
  logic [4:0]  table_ack;
  logic [31:0] table_rdata_cos_ana;
  logic [31:0] table_rdata_eq_coef;
  logic [31:0] table_rdata_route;
  logic [31:0] table_rdata_cos_syn;
  logic [31:0] table_rdata_latcoef;
  logic [4:0]  sat_event;

  // MBIST NETS
  logic        mbist_start_req;
  logic        mbist_start_ack;
  logic [10:0] mbist_mask;
  logic        mbist_done;
  logic        mbist_busy;
  logic [10:0] mbist_pass;
  logic [3:0]  mbist_fail_macro;
  logic [8:0]  mbist_fail_addr;
  logic [10:0] bist_enable;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic        bist_port_b;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic [10:0] bist_fail;

  // GROUP 0
  chn_axis_in u_axis_in (
    .clk           (group_clk[0]),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .slot_go       (slot_go),
    .slot_index    (slot_index),
    .slot_block    (slot_block),
    .clear_run     (clear_run),
    .clear_addr    (clear_addr),
    .clear_busy    (clear_busy),
    .com_valid     (com_valid),
    .com_addr      (com_addr),
    .com_mask_high (com_mask_high),
    .com_data      (com_data),
    .tag_event     (tag_event)
  );

  chn_ana_lattice u_ana_lattice (
    .clk                 (group_clk[0]),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .slot_go             (slot_go),
    .slot_index          (slot_index),
    .slot_block          (slot_block),
    .clear_run           (clear_run),
    .clear_addr          (clear_addr),
    .com_valid           (com_valid),
    .com_addr            (com_addr),
    .com_mask_high       (com_mask_high),
    .com_data            (com_data),
    .bank_history        (bank_history),
    .ana_coef            (ana_coef),
    .bist_enable         (bist_enable),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_port_b         (bist_port_b),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_check          (bist_check),
    .bist_expect         (bist_expect),
    .ana_coef_bank       (ana_coef_bank),
    .ana_coef_index      (ana_coef_index),
    .lat_valid           (lat_valid),
    .lat_beam            (lat_beam),
    .lat_pair            (lat_pair),
    .lat_data            (lat_data),
    .sat_event           (sat_event[0]),
    .bist_fail_ana_work  (bist_fail[0]),
    .bist_fail_ana_state (bist_fail[1])
  );

  // GROUP 1
  chn_ana_mod u_ana_mod (
    .clk               (group_clk[1]),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .slot_go           (slot_go),
    .slot_index        (slot_index),
    .slot_block        (slot_block),
    .bank_history      (bank_history),
    .lat_valid         (lat_valid),
    .lat_beam          (lat_beam),
    .lat_pair          (lat_pair),
    .lat_data          (lat_data),
    .table_request     (table_request[0]),
    .table_write       (table_write),
    .table_high        (table_high),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .bist_enable       (bist_enable),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_port_b       (bist_port_b),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .mod_valid         (mod_valid),
    .mod_beam          (mod_beam),
    .mod_subband       (mod_subband),
    .mod_block         (mod_block),
    .mod_data          (mod_data),
    .sat_event         (sat_event[1]),
    .table_ack         (table_ack[0]),
    .table_rdata       (table_rdata_cos_ana),
    .bist_fail_cos_ana (bist_fail[2])
  );

  chn_eq u_eq (
    .clk                (group_clk[1]),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .slot_go            (slot_go),
    .slot_index         (slot_index),
    .slot_block         (slot_block),
    .clear_run          (clear_run),
    .clear_addr         (clear_addr),
    .bank_history       (bank_history),
    .mod_valid          (mod_valid),
    .mod_beam           (mod_beam),
    .mod_subband        (mod_subband),
    .mod_block          (mod_block),
    .mod_data           (mod_data),
    .table_request      (table_request[1]),
    .table_write        (table_write),
    .table_high         (table_high),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .bist_enable        (bist_enable),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_port_b        (bist_port_b),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .eq_valid           (eq_valid),
    .eq_beam            (eq_beam),
    .eq_subband         (eq_subband),
    .eq_block           (eq_block),
    .eq_data            (eq_data),
    .sat_event          (sat_event[2]),
    .table_ack          (table_ack[1]),
    .table_rdata        (table_rdata_eq_coef),
    .bist_fail_eq_coef  (bist_fail[3]),
    .bist_fail_eq_state (bist_fail[4])
  );

  // GROUP 2
  chn_regroup u_regroup (
    .clk               (group_clk[2]),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .slot_go           (slot_go),
    .slot_index        (slot_index),
    .slot_block        (slot_block),
    .clear_run         (clear_run),
    .clear_addr        (clear_addr),
    .bank_history      (bank_history),
    .regroup_delay     (regroup_delay),
    .eq_valid          (eq_valid),
    .eq_beam           (eq_beam),
    .eq_subband        (eq_subband),
    .eq_block          (eq_block),
    .eq_data           (eq_data),
    .table_request     (table_request[2]),
    .table_write       (table_write),
    .table_high        (table_high),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .bist_enable       (bist_enable),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_port_b       (bist_port_b),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .rg_valid          (rg_valid),
    .rg_beam           (rg_beam),
    .rg_subband        (rg_subband),
    .rg_data           (rg_data),
    .table_ack         (table_ack[2]),
    .table_rdata       (table_rdata_route),
    .bist_fail_rg_buf0 (bist_fail[5]),
    .bist_fail_rg_buf1 (bist_fail[6]),
    .bist_fail_route   (bist_fail[7])
  );

  chn_syn_mod u_syn_mod (
    .clk               (group_clk[2]),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .slot_go           (slot_go),
    .slot_index        (slot_index),
    .slot_block        (slot_block),
    .bank_history      (bank_history),
    .regroup_delay     (regroup_delay),
    .rg_valid          (rg_valid),
    .rg_beam           (rg_beam),
    .rg_subband        (rg_subband),
    .rg_data           (rg_data),
    .table_request     (table_request[3]),
    .table_write       (table_write),
    .table_high        (table_high),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .bist_enable       (bist_enable),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_port_b       (bist_port_b),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .mw_valid          (mw_valid),
    .mw_addr           (mw_addr),
    .mw_mask           (mw_mask),
    .mw_data           (mw_data),
    .sat_event         (sat_event[3]),
    .table_ack         (table_ack[3]),
    .table_rdata       (table_rdata_cos_syn),
    .bist_fail_cos_syn (bist_fail[8])
  );

  // Lattice coefficient bank 0 shifts with group 0 and bank 1 with group 3, which keeps every
  // group under 30% of the scan flops.
  chn_latcoef u_latcoef (
    .clk_bank0      (group_clk[0]),
    .clk_bank1      (group_clk[3]),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ana_coef_bank  (ana_coef_bank),
    .ana_coef_index (ana_coef_index),
    .syn_coef_bank  (syn_coef_bank),
    .syn_coef_index (syn_coef_index),
    .table_request  (table_request[4]),
    .table_write    (table_write),
    .table_high     (table_high),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .ana_coef       (ana_coef),
    .syn_coef       (syn_coef),
    .table_ack      (table_ack[4]),
    .table_rdata    (table_rdata_latcoef)
  );

  // GROUP 3
  chn_syn_lattice u_syn_lattice (
    .clk                 (group_clk[3]),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .slot_go             (slot_go),
    .slot_index          (slot_index),
    .slot_block          (slot_block),
    .clear_run           (clear_run),
    .clear_addr          (clear_addr),
    .bank_history        (bank_history),
    .regroup_delay       (regroup_delay),
    .mw_valid            (mw_valid),
    .mw_addr             (mw_addr),
    .mw_mask             (mw_mask),
    .mw_data             (mw_data),
    .syn_coef            (syn_coef),
    .bist_enable         (bist_enable),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_port_b         (bist_port_b),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_check          (bist_check),
    .bist_expect         (bist_expect),
    .syn_coef_bank       (syn_coef_bank),
    .syn_coef_index      (syn_coef_index),
    .out_valid           (out_valid),
    .out_beam            (out_beam),
    .out_data            (out_data),
    .sat_event           (sat_event[4]),
    .bist_fail_syn_state (bist_fail[9]),
    .bist_fail_syn_work  (bist_fail[10])
  );

  chn_axis_out u_axis_out (
    .clk           (group_clk[3]),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .out_valid     (out_valid),
    .out_beam      (out_beam),
    .out_data      (out_data),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tvalid (m_axis_tvalid),
    .drop_event    (drop_event)
  );

  chn_cfg u_cfg (
    .hclk                (hclk_root),
    .hresetn             (hresetn),
    .clk                 (group_clk[3]),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .clk_alive_h         (clk_alive_h),
    .clk_alive_catch     (clk_alive_catch),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hburst              (hburst),
    .hprot               (hprot),
    .hwdata              (hwdata),
    .hready              (hready),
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
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .bank_history        (bank_history),
    .regroup_delay       (regroup_delay),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_high          (table_high),
    .table_addr          (table_addr),
    .table_wdata         (table_wdata)
  );

  chn_mbist u_mbist (
    .clk              (group_clk[3]),
    .rst_n            (core_rst_n),
    .mbist_start_req  (mbist_start_req),
    .mbist_mask       (mbist_mask),
    .bist_fail        (bist_fail),
    .mbist_start_ack  (mbist_start_ack),
    .mbist_done       (mbist_done),
    .mbist_busy       (mbist_busy),
    .mbist_pass       (mbist_pass),
    .mbist_fail_macro (mbist_fail_macro),
    .mbist_fail_addr  (mbist_fail_addr),
    .bist_enable      (bist_enable),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_port_b      (bist_port_b),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect)
  );

  // TEST ACCESS PORT
  chn_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .mbist_start_ack  (mbist_start_ack),
    .mbist_done       (mbist_done),
    .mbist_busy       (mbist_busy),
    .mbist_pass       (mbist_pass),
    .mbist_fail_macro (mbist_fail_macro),
    .mbist_fail_addr  (mbist_fail_addr),
    .mbist_start_req  (mbist_start_req),
    .mbist_mask       (mbist_mask)
  );

endmodule
