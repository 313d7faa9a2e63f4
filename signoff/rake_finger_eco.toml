# Sign-off of the partition after the metal-only ECO on release 1.1 (make
# metal-eco): the patched RTL of eco/, built from spare cells and routed on
# the released database after its power-virus ECO
include = "signoff/rake_finger.limits.toml"
design = "designs/rake_finger_eco.json"

[files]
synth = "build/eco/rake_finger/synth.v"
odb = "build/eco/rake_finger/metal_eco.odb"
gds = "build/eco/rake_finger/metal_eco.gds"

# Only wires change. The spares that the patch uses are rewired, and so is
# the cell whose output the patch replaces.
[frozen]
start = "build/rake_finger/power_eco.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only ECO on the released database: every cell stays in place at its size, and the clock tree, ports and pins stay as they were"

# Targets of the ECO, set before its run. No cell is added, removed, moved or
# resized. The patch adds one term to one register's next state, which the
# spares can build in at most four gates: their nets, the nets that they
# read and the one that they drive, and the spare clusters' tie nets that
# the used inputs leave give at most 16 nets to route.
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
max = 16

# Release 1.1's drop at the workload's power (run 150), kept by the ECO
[[goal]]
figure = "ir_drop_mv"
max = 1.34

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rake_finger.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rake_finger.sdc"]
vars = { MODE = "shift" }

# Port budgets of the registered boundary: the top's band flop and wire take
# 60% of the period, and 70% behind the beamformed chip's outputs, which feed
# the top's combine adder, and ahead of scan_in, which the top's lockup
# latches drive from the falling edge; the reset's tree here gets 60%, and
# the chains' own lockup latches leave 25% to the top's band flop.
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 3.39]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.12]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.09]
output_ns = [0.0, 5.09]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bf_*"
modes = ["func"]
output_ns = [0.0, 5.93]

[[timing.port]]
name = "bf_*"
modes = ["shift"]
output_ns = [0.0, 28.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.93]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 28.0]

# Outputs carry the top's measured load (constraints, boundary drive and load).
[[timing.port]]
name = "cfg_ready"
load_ff = 60

[[timing.port]]
name = "cfg_rvalid"
load_ff = 70

[[timing.port]]
name = "cfg_rdata*"
load_ff = 140

[[timing.port]]
name = "bf_valid"
load_ff = 60

[[timing.port]]
name = "bf_re*"
load_ff = 110

[[timing.port]]
name = "bf_im*"
load_ff = 120

[[timing.port]]
name = "bf_window"
load_ff = 40

[[timing.port]]
name = "bf_enable"
load_ff = 80

[[timing.port]]
name = "sts_update"
load_ff = 80

[[timing.port]]
name = "scan_out*"
load_ff = 30

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops go in at the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock branch and at each chain's end"

# Power over the virus period of the bench's workload run: 64 slots with
# every user enabled and adapting, after the lead-in that programs them.
[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Synthesis packs the correlator's eight sums into two 56-bit words. The
# netlist's sum[1][1:0] then holds the RTL's sum[4][1:0], and the RTL's
# sum[1][1:0] is named sum[0][15:14], so pairing by name compares the wrong
# bits. With these two listed, every other correlator register is paired
# and proved equal to the RTL, sum[1][13:2] (named scaled[72] to
# scaled[83]) among them.
[[retimed]]
registers = ["correlator.sum[1][0]", "correlator.sum[1][1]"]
reason = "synthesis packs the sums into two words, which gives the RTL's sum[4][1:0] the netlist names sum[1][1:0] and the RTL's sum[1][1:0] the names sum[0][15:14]"
