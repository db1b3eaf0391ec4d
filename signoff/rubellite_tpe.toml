# Sign-off configuration of Rubellite-TPE (flat block). The locked limits come from the specification.
include = "signoff/rubellite_tpe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/rubellite_tpe.v"
def = "build/flow/place/place.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan chains are stitched in the layout flow; the RTL has the ports with scan_out tied low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# rst_n enters through the two-stage synchronizer, which samples both assertion and release.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from the chip, sampled by tpe_reset_sync on assertion and release"

# In scan mode the synchronizer is bypassed, so the tester drives reset directly.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer so that the tester controls reset"

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
