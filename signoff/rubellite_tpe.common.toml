# Sign-off settings that the block, its metal-only ECO and the power-window runs share: modes,
# macros, scan, crossings and power sources.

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

# The 512x64 macro's Liberty gives its read-data pins a capacitance limit of 6.4e-14 in a library
# whose unit is the picofarad, the 0.064 pF of the other macros written in farads. No wire meets it.
[[timing.macro_pin]]
name = ["u_lin_*.u_macro/A_DOUT", "u_noise_*.u_macro/A_DOUT"]
reason = "Liberty max_capacitance of the 512x64 macro's A_DOUT is 6.4e-14 pF, the 0.064 pF of its siblings written in farads"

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
# The chip feeds each rail through five taps on the north edge and five on the south edge, on the
# TopMetal1 straps nearest to the middles of the die's five equal columns (die 2239.20 x 1493.10 um,
# straps from y 3.56 to 1489.54 um).
sources.VDD = [
    ["TopMetal1", 234.8, 1487.3], ["TopMetal1", 654.8, 1487.3], ["TopMetal1", 1134.8, 1487.3],
    ["TopMetal1", 1554.8, 1487.3], ["TopMetal1", 2034.8, 1487.3],
    ["TopMetal1", 234.8, 6.0], ["TopMetal1", 654.8, 6.0], ["TopMetal1", 1134.8, 6.0],
    ["TopMetal1", 1554.8, 6.0], ["TopMetal1", 2034.8, 6.0],
]
sources.VSS = [
    ["TopMetal1", 204.8, 1487.3], ["TopMetal1", 684.8, 1487.3], ["TopMetal1", 1104.8, 1487.3],
    ["TopMetal1", 1584.8, 1487.3], ["TopMetal1", 2004.8, 1487.3],
    ["TopMetal1", 204.8, 6.0], ["TopMetal1", 684.8, 6.0], ["TopMetal1", 1104.8, 6.0],
    ["TopMetal1", 1584.8, 6.0], ["TopMetal1", 2004.8, 6.0],
]
