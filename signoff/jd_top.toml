include = "signoff/jd_top.limits.toml"
design = "design.json"

[vars]
variant = "base"                   # the flow variant: signoff run ... -D variant=NAME

[files]
synth = "build/flow/results/ihp-sg13g2/jd_top/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jd_top/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jd_top/$variant/6_final.gds"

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
