include = "signoff/ctr.limits.toml"
design = "design.json"

[files]
synth = "build/ctr/synth.v"
def = "build/ctr/final.def"
gds = "build/ctr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Asynchronous reset inputs, each into its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched by location after the first global placement"
