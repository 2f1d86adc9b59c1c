include = "signoff/ctr.limits.toml"
design = "design.json"

[vars]
layout = "build/ctr"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_shift.sdc"]

# The flow platform's copy of this view limits every read-data pin to 0.064 fF,
# which no load meets; the kit's own views give 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Asynchronous reset inputs, each into its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core.cfg_ack", "u_ring.u_core.snapshot_request", "u_ring.u_regs.apply_request", "u_ring.u_regs.status_ack"]
reason = "Four-phase request and acknowledge of the configuration and status handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core.core_down", "u_ring.u_regs.ring_up", "u_ring.u_regs.u_core_down_sync.q"]
reason = "Each domain's reset state, seen by the other domain through a two-stage synchronizer, and the ring's view of the core reset returned to the core, which holds core_down until it arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.shadow_*"]
reason = "Configuration shadows, held from the apply until the acknowledge returns; the core loads them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core.snapshot_*"]
reason = "Status snapshot, held until the acknowledge falls; the ring copies it through a clock gate enabled by the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched by location after the first global placement"

# Clock, reset and test ports, and each mode's other outputs, take the same
# driver and load as the data ports.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Power from one tracked PN420 frame of the sustained workload
[power]
workload = "case=workload"
from_ns = "mark1_ns"
to_ns = "mark2_ns"
