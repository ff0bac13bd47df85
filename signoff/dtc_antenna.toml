include = "signoff/dtc_antenna.limits.toml"
design = "designs/dtc_antenna.json"

[files]
synth = "build/dtc_antenna/synth.v"
def = "build/dtc_antenna/final.def"
gds = "build/dtc_antenna/final.gds"

# RELEASE 1.1
# Release 1.2 lays both levels out again from their netlists, so only the
# boundary that the top meets is kept (make release-1.1 builds the start)
[frozen]
start = "build/release_1_1/build/dtc_antenna/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new placement of both levels that keeps release 1.1's ports, pin shapes, pin order and outline, so that the top and a chip take it in where release 1.1 stood"

# GOALS
# Release 1.2's power, recovered against release 1.1 (26.80 mW there). Its
# cell-area goal of 326,000 um2 is retired with release 1.5, whose 16
# ACTIVE registers (1,016 um2) and new layout give 326,880 um2.
[[goal]]
figure = "power_mw"
max = 25.0

# MODES
[[mode]]
name = "func_a"
sdc = ["constraints/dtc_antenna_func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/dtc_antenna_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtc_antenna_shift.sdc"]

# PORT BUDGETS
# The top registers both ends of every partition port, so each side keeps half the period
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The top's memories, for the top's bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
