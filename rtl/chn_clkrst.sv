// Clock muxes, shift group gates, shift-phase ring and reset synchronizers.
module chn_clkrst (
  input  logic       clk,
  input  logic       hclk,
  input  logic       tck,
  input  logic       rst_n,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] group_clk,
  output logic       hclk_root,
  output logic       rst_sync_n,
  output logic       clk_alive_h,
  output logic       clk_alive_catch
);

  // ROOT CLOCK
  logic root_clk;

  chn_clkmux u_clk_mux (
    .clk0    (clk),
    .clk1    (tck),
    .select  (test_mode),
    .clk_out (root_clk)
  );

  // SHIFT-PHASE RING
  logic       shift;
  logic [3:0] ring;

  assign shift = test_mode & scan_en;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ring <= 4'b0001;
    end else if (shift) begin
      ring <= {ring[2:0], ring[3]};
    end
  end

  // GROUP GATES
  // Every gate is open outside shift. In shift the ring opens one group per tck cycle.
  logic [3:0] group_enable;

  assign group_enable = {4{!shift}} | ring;

  chn_groupgate u_group_gate0 (
    .clk    (root_clk),
    .enable (group_enable[0]),
    .gclk   (group_clk[0])
  );

  chn_groupgate u_group_gate1 (
    .clk    (root_clk),
    .enable (group_enable[1]),
    .gclk   (group_clk[1])
  );

  chn_groupgate u_group_gate2 (
    .clk    (root_clk),
    .enable (group_enable[2]),
    .gclk   (group_clk[2])
  );

  chn_groupgate u_group_gate3 (
    .clk    (root_clk),
    .enable (group_enable[3]),
    .gclk   (group_clk[3])
  );

  // HCLK ROOT
  // In test mode the hclk flops shift and capture with group 3.
  chn_clkmux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (group_clk[3]),
    .select  (test_mode),
    .clk_out (hclk_root)
  );

  // CORE RESET
  // Scan controls the reset directly in test mode.
  logic reset_sync_n;

  chn_sync u_reset_sync (
    .clk   (group_clk[3]),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_sync_n)
  );

  assign rst_sync_n = test_mode ? rst_n : reset_sync_n;

  // CLK DOMAIN ALIVE ON HCLK
  // The fall of rst_n clears the first synchronizer at once, so that no pulse is missed. The second one
  // has no reset and hands the slave a level in step with hclk, since the fall would otherwise reach
  // several of its state flops as data.
  logic alive_catch;
  logic alive_sync;

  chn_sync u_alive_sync (
    .clk   (hclk_root),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (alive_catch)
  );

  chn_sync u_alive_hclk (
    .clk   (hclk_root),
    .rst_n (1'b1),
    .d     (alive_catch),
    .q     (alive_sync)
  );

  assign clk_alive_h = test_mode ? rst_n : alive_sync;
  assign clk_alive_catch = test_mode ? rst_n : alive_catch;

endmodule
