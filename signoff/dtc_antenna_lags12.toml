include = "signoff/dtc_antenna_lags12.limits.toml"
design = "designs/dtc_antenna_lags12.json"

[files]
synth = "build/dtc_antenna_lags12/synth.v"
def = "build/dtc_antenna_lags12/final.def"
gds = "build/dtc_antenna_lags12/final.gds"

# OUTLINE
# Frozen with the RTL: 1,436.16 x 748.44 um, the width rule W = 1.5 H + 313.5 um
# at 53% utilization of the first synthesis's area (plan, Floorplan of the derivative)
[[goal]]
figure = "die_area_um2"
max = 1074880

# MODES
[[mode]]
name = "func_a"
sdc = ["constraints/dtc_antenna_lags12_func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/dtc_antenna_lags12_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtc_antenna_lags12_shift.sdc"]

# PORT BUDGETS
# The top registers both ends of every partition port, so each side keeps half the period
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
# The coarse delay RAM, and the 256x64 that holds the 512-word dump store
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's coefficient table, for the top's bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement, and the RTL drives scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["load_data[14]", "load_data[15]", "rbus_wdata[3]", "rbus_wdata[7]"]
reason = "the load word carries at most 14 bits, and CORR_SHIFT, the partition's only writable register, takes bits 2:0 and 6:4 of the write data"
