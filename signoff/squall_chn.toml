include = "signoff/squall_chn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/squall_chn/synth.v"
odb = "build/squall_chn/final.odb"
gds = "build/squall_chn/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "htrans[0]", "s_axis_tdata[0]", "s_axis_tdata[1]"]
reason = "AHB-Lite inputs that this slave does not need (it serves a burst as single transfers, ignores protection, and tells transfers from IDLE and BUSY by htrans[1] alone), and the two input sample bits below the guard bits, since the commutator stores each sample as x >>> 2"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.cross_request_reg", "u_cfg.cross_acknowledge_reg", "u_cfg.refresh_request_reg", "u_cfg.refresh_acknowledge_reg", "u_cfg.copy_void_reg", "mbist_start_req_reg", "mbist_start_ack_reg", "mbist_done_reg", "mbist_busy_reg"]
reason = "four-phase request and acknowledge of the AHB crossing and of the bank and D refresh, the void flag of the hclk copy, the MBIST start request and acknowledge, and MBIST done and busy into tck, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkrst.u_reset_sync.meta_reg", "u_clkrst.reset_sync_n_reg", "u_clkrst.u_alive_sync.meta_reg", "u_clkrst.alive_catch_reg"]
modes = ["func", "mbist"]
reason = "rst_n clears a two-flop synchronizer on clk and one on hclk at once, and each releases it two cycles after rst_n ends. The hclk one reaches the AHB slave only through a second two-flop synchronizer, and the void flag of the copy only while hresetn holds the slave in reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.cross_address[*]_reg", "u_cfg.cross_target[*]_reg", "u_cfg.cross_wdata[*]_reg", "u_cfg.cross_write_reg", "u_cfg.cross_high_reg", "u_cfg.u_core.is_table_reg"]
reason = "AHB request fields, held static while the request is high; the clk side takes them after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.response_rdata[*]_reg", "u_cfg.response_error_reg", "u_cfg.response_bank_reg", "u_cfg.response_delay[*]_reg", "u_cfg.refresh_bank_reg", "u_cfg.refresh_delay[*]_reg"]
reason = "read data, error flag, bank and D, held static while the acknowledge is high; the hclk side takes them after its acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from = ["mbist_mask[*]_reg"]
reason = "macro mask, held static while the MBIST start request is high; the clk side takes it after the request synchronizer"

[[crossing]]
scheme = "static"
from = ["mbist_pass[*]_reg", "mbist_fail_addr[*]_reg", "mbist_fail_macro[*]_reg"]
reason = "MBIST status, which has no reset and is static from the end of a run, which raises done, until the next start. rst_n clears done alone, and the TAP reads the status only while it sees done high through its synchronizer"

[[crossing]]
scheme = "static"
from = ["u_cfg.u_ahb.copy_a[*]_reg", "u_cfg.u_ahb.copy_b[*]_reg", "u_cfg.u_ahb.copy_pointer_reg"]
reason = "hclk copy of bank and D in two halves and the pointer that selects one, none with a reset. A half is written only by an access response or a refresh, and the pointer moves one hclk edge after the write. No write can happen from the fourth rising edge of hclk after rst_n falls until the clk side answers a new request or refresh, which it does only after it has sampled the copy, once, 12 clk cycles after its reset ends, so the copy is static from the fifth edge on and whenever it is sampled"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP and the shift-phase ring directly and is released with tms high, so the TAP stays in Test-Logic-Reset over the first tck edges after release"


# The kit's extra DRC rules take about 4.5 hours on this die. The whole sign-off run leaves them out, as a release
# of this size does; they run on the final GDS in a run of their own, make drc-extra, with this file's
# extra_rules set to true.
[decks]
extra_rules = false
