# Sign-off of the top after the power-virus ECO (make power-eco-rake_top)
include = "signoff/rake_top.limits.toml"
design = "designs/rake_top.json"

# The build folder, as make's BUILD
[vars]
build = "build"

[files]
synth = "$build/rake_top/synth.v"
odb = "$build/rake_top/power_eco.odb"
gds = "$build/rake_top/power_eco.gds"

# The ECO adds supply straps and vias, and routes again only the nets that
# gave way to new stacks. Fill is placed again, so only fill cells come and go.
[frozen]
start = "$build/rake_top/final.odb"
keep = ["logic", "netlist", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a supply ECO on the closed database: the logic, every connection, the clock tree, the ports and the pins stay as they were"

# Targets of the ECO, set before its run from the virus run on the closed
# databases at 1.25 times its power, the top's power taken over its virus
# period (make ir-rake_top on run 167, each partition at its own
# workload's power from finger_tb). Each drop must fall by the percentage
# that flow/rake_top/power_eco.tcl gives (hot_spot_targets), which make
# hot-spots-rake_top judges: 5% on each rail for the top's worst, the whole
# block's worst and each end of the die.
#
# Sign-off's own figure (ir_drop_mv, at the workload's power over the same
# period) must fall by 5% too: 8.1 mV on the closed databases of runs 165
# and 167 (sign-off's ir check, VDD at u_finger3), so at most 7.69 mV.
[[goal]]
figure = "ir_drop_mv"
max = 7.69

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The partition's ECO'd layout. Its abstract is unchanged by the ECO (no
# pin moves, and its obstruction covers TopMetal1 whole); its timing views
# are those of its closed database, which the ECO's moved clock buffers
# shift by a few ps (see its own configuration).
[[macro]]
name = "rake_finger"
lef = "$build/rake_finger/views/rake_finger.lef"
gds = "$build/rake_finger/power_eco.gds"
lib = { slow = "$build/rake_finger/views/rake_finger_slow.lib", typical = "$build/rake_finger/views/rake_finger_typ.lib", fast = "$build/rake_finger/views/rake_finger_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rake_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rake_top.sdc"]
vars = { MODE = "shift" }

# Power over the virus period of the bench's workload run, its second symbol
# period, with every user and finger busy. The first period holds the reset,
# the programming and the window fill.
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
gated_by = ["u_core_reset_pclk.q"]
reason = "request and acknowledge toggles, each through a two-flop synchronizer, the acknowledge synchronizer cleared on pclk by the pclk copy of the core reset"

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
scheme = "synchroniser"
from = ["u_core_reset.second"]
to = ["u_core_reset_pclk.capture"]
reason = "the core reset taken into pclk as data by a plain two-flop synchronizer, so the bridge sees it assert and release on pclk edges"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_strobe", "u_bridge.held_address", "u_bridge.held_stage", "u_bridge.held_wdata"]
reason = "held one pclk cycle before the request toggles and taken in clk only after the request synchronizer shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data"]
reason = "written one clk cycle before the acknowledge toggles and taken in pclk only after the acknowledge synchronizer shows it"
