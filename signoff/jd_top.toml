include = "signoff/jd_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/jd_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jd_top/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jd_top/base/6_final.gds"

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
