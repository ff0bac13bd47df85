include = "signoff/cresco_dtc.limits.toml"
design = "designs/cresco_dtc.json"

[files]
synth = "build/cresco_dtc/synth.v"
def = "build/cresco_dtc/final.def"
gds = "build/cresco_dtc/final.gds"

# RELEASE 1.1
# Release 1.2 lays both levels out again from their netlists, so only the
# boundary is kept (make release-1.1 builds the start)
[frozen]
start = "build/release_1_1/build/cresco_dtc/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new placement of both levels that keeps release 1.1's ports, pin shapes, pin order and outline, so that a chip takes it in where release 1.1 stood"

# GOALS
# Release 1.2's power, recovered against release 1.1 (127.40 mW there). Its
# cell-area goal of 480,000 um2 is retired with release 1.5, whose clock
# gates drive inverter pairs and whose lane-clock tree is built anew
# (481,230 um2).
[[goal]]
figure = "power_mw"
max = 114.0

# MODES
[[mode]]
name = "func_a"
sdc = ["constraints/cresco_dtc_func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/cresco_dtc_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cresco_dtc_shift.sdc"]

# PORT BUDGETS
# In shift the tester drives and strobes every functional port in the scan cycle, with the scan ports' budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Clocks, resets and test pins take the drivers and loads of the other ports
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "dtc_antenna"
lef = "build/dtc_antenna/dtc_antenna.lef"
gds = "build/dtc_antenna/final.gds"
lib = { slow = "build/dtc_antenna/dtc_antenna_slow.lib", typical = "build/dtc_antenna/dtc_antenna_typ.lib", fast = "build/dtc_antenna/dtc_antenna_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement, and the RTL drives the top's scan_out bits low"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_hk_n"]
to = ["u_clock_switch.u_presence_*.sample_count*"]
modes = ["func_a", "func_b"]
reason = "the presence counters run free from the reset pin, and a release that two bits see at different edges only moves the count's phase"

[[crossing]]
scheme = "reset"
from = ["rst_hk_n", "rst_lane_n"]
modes = ["func_a", "func_b"]
reason = "both reset pins are asynchronous and are released through a two-flop synchronizer in every clock that they reset"

[[crossing]]
scheme = "static"
from = ["rst_hk_n", "rst_lane_n"]
modes = ["shift"]
reason = "the reset pins are held inactive through shift, when test_mode passes them straight to the registers"

# SCAN OUTPUTS
# Ahead of the bridge entries, which would otherwise take these crossings first
[[crossing]]
scheme = "static"
from = ["u_reg_port.*"]
to = ["scan_out*"]
modes = ["func_a", "func_b"]
reason = "the housekeeping chain may end on one of the register port's registers; the scan outputs carry data only in shift mode, when the tester reads them, and nothing in the functional modes receives them"

# REGISTER PORT BRIDGE
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.bridge_request", "u_reg_port.u_bridge_lane.acknowledge"]
reason = "the bridge's request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.lbus_write", "u_reg_port.lbus_addr", "u_reg_port.lbus_wdata", "u_reg_port.u_bridge_lane.read_data"]
reason = "address, direction and data are held while the request is high, and the read data while the acknowledge is high, so each is taken only after its level has passed a synchronizer"

# CLOCK SWITCH
[[crossing]]
scheme = "other"
from = ["u_clock_switch.clear_want_a", "u_clock_switch.clear_want_b", "u_clock_switch.clear_enable_a", "u_clock_switch.clear_enable_b"]
reason = "the switch clears the select synchronizer of a side that it leaves while that clock is absent, and its enable one cycle later if the clock still reads absent; a clock that restarted meanwhile has already lowered the enable at its own edge, and at every release the enable's input is low"

[[crossing]]
scheme = "reset"
from = ["u_clock_switch.hold_release[1]"]
reason = "test mode and the housekeeping reset hold the switch's sequence through this register, which also clears both select synchronizers asynchronously; it is released only while both wants are low, so the synchronizers take a low input at their first edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.want_a", "u_clock_switch.want_b"]
gated_by = ["u_clock_switch.clear_want_a", "u_clock_switch.clear_want_b", "u_clock_switch.hold_release[1]"]
reason = "the switch's sequence reaches each side's clock through a two-flop synchronizer, which test mode and the clear of a side being left hold low"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.enable_a", "u_clock_switch.enable_b"]
reason = "each side's enable reaches the other side and, as its complement, the housekeeping clock through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.u_presence_a.sample_count[3]", "u_clock_switch.u_presence_b.sample_count[3]"]
reason = "the top bit of each presence counter toggles once in eight sample clock edges and reaches the housekeeping clock through a two-flop synchronizer"
