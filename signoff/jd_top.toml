include = "signoff/jd_top.limits.toml"
design = "design.json"

# clk_cfg is clk_core divided by two from the same source outside, with
# rising edges aligned (specification, Clocks): the SDC times every path
# between them, and none carries a synchronizer.
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
variant = "base"                   # the flow variant; the ECO runs inside its route step

[files]
synth = "build/flow/results/ihp-sg13g2/jd_top/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jd_top/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jd_top/$variant/6_final.gds"

# DRC runs the kit's main rules without its extra ones, as the release bars
# run them for a block of over 10,000 cells; with the extra rules drc took
# two hours of a sign-off run (runs 008 and 009).
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"


[[mode]]
name = "func"
sdc = ["constraints/jd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jd_top.sdc"]

# The reset ports are asynchronous. Each reaches only the first stage of its
# two-flop synchronizer (rtl/jd_reset_sync.v) in func; in shift, scan_mode
# passes it straight through the bypass mux.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage1"]
modes = ["func"]
reason = "asynchronous reset port into the two-flop synchronizer of clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rst_cfg.stage1"]
modes = ["func"]
reason = "asynchronous reset port into the two-flop synchronizer of clk_cfg"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (2'b00) or SLVERR (2'b10) only, so bit 0 of both responses is always 0 (interface, AXI4-Lite transfers)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb"]
reason = "the two lower address bits and the write strobes are ignored, and no writable field lies above bit 15 (interface, AXI4-Lite transfers and Register map)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[coverage.exclude]]
module = "jd_solver"
text = ["if (issue_prime) begin", "fetch_last_place = issue_prime", "fetch_word = (word_index"]
reason = "prime_pending is set and fetch_held is selected only at LANES = 4, so neither can be reached at the built LANES = 2; the fetch_word line also holds the fetch_high and fetch_low arms that every factor fetch takes"

[[coverage.exclude]]
module = "jd_solver"
text = ["default: begin"]
reason = "state is written with the fourteen codes IDLE to PREPARE_WAIT only and the reset sets IDLE, so codes 14 and 15 never occur"

[[coverage.exclude]]
module = "jd_solver"
text = ["end else if (level_re_0 > 27'sd32767) begin"]
reason = "a diagonal's level is Re T0 (a 16-bit value) less a sum of squared magnitudes, so it never exceeds 32767; the line's else arm is the ordinary diagonal of every row"
