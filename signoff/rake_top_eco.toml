# Sign-off of the top with the partition after its metal-only ECO (make
# metal-eco-top): release 1.1's top built again around the patched
# partition's abstract, with the patched partition's GDS.
include = "signoff/rake_top.limits.toml"
design = "designs/rake_top_eco.json"

# The build folder, as make's BUILD
[vars]
build = "build"

[files]
synth = "$build/rake_top/synth.v"
odb = "$build/eco/rake_top/metal_eco.odb"
gds = "$build/eco/rake_top/metal_eco.gds"

[frozen]
start = "$build/rake_top/power_eco.odb"
keep = ["logic", "netlist", "placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the top is built again from release 1.1's layout around the patched partition's abstract, and nothing of its own may change"

# Targets of the ECO, set before its run: nothing at the top changes, and
# release 1.1's drop at the workload's power holds (run 150).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "ir_drop_mv"
max = 7.83

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The partition after the metal-only ECO, with the timing views and
# abstract written from its database, and its own sign-off run
[[macro]]
name = "rake_finger"
lef = "$build/eco/rake_finger/views/rake_finger.lef"
gds = "$build/eco/rake_finger/metal_eco.gds"
lib = { slow = "$build/eco/rake_finger/views/rake_finger_slow.lib", typical = "$build/eco/rake_finger/views/rake_finger_typ.lib", fast = "$build/eco/rake_finger/views/rake_finger_fast.lib" }
report = "$build/signoff/rake_finger_eco/report.json"

[[mode]]
name = "func"
sdc = ["constraints/rake_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rake_top.sdc"]
vars = { MODE = "shift" }

# Power over the virus period of the bench's workload run, as in rake_top
[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Drivers and loads for every port, and the budgets of the ports that the
# specification leaves to the implementation: each scan chain starts and ends
# on a band flop, so the tester and the band share the period.
# In shift the functional ports keep the budgets they have in func.
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 5.51]
output_ns = [0.0, 5.51]

[[timing.port]]
name = "sb_*"
modes = ["shift"]
input_ns = [0.0, 3.81]
output_ns = [0.0, 3.81]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, "u_finger*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops go in at the floorplan and the chains are stitched after global placement; the stitching rewires each partition's scan_in from the RTL's constant to a band flop, and the partition reads scan_in only through its scan muxes, with scan_en held at 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches after each chain's first band flop and where a chain changes clock branch"

# The bridge takes a transfer in its setup phase on apb_sel and ends it with
# apb_ready, registers are word-aligned, and the block has no protection
# levels, so these APB inputs are not read.
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable", "apb_prot"]
reason = "access taken in the setup phase on apb_sel; word-aligned registers (address bits 1:0 ignored); apb_prot not used by the block"

# Clock-domain crossings between pclk and clk, all through the APB bridge,
# and the two reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge", "u_bridge.request"]
reason = "request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first", "u_core_reset.second"]
reason = "asynchronous assertion, synchronous release of the core reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first", "u_apb_reset.second"]
reason = "asynchronous assertion, synchronous release of the APB reset"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second"]
reason = "the core reset, seen in pclk, asserts with the core and releases after it"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_strobe", "u_bridge.held_address", "u_bridge.held_stage", "u_bridge.held_wdata"]
reason = "held one pclk cycle before the request toggles and taken in clk only after the request synchronizer shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data"]
reason = "written one clk cycle before the acknowledge toggles and taken in pclk only after the acknowledge synchronizer shows it"
