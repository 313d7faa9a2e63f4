# Sign-off of the partition after the power-virus ECO (make power-eco-rake_finger)
include = "signoff/rake_finger.limits.toml"
design = "designs/rake_finger.json"

[files]
synth = "build/rake_finger/synth.v"
odb = "build/rake_finger/power_eco.odb"
gds = "build/rake_finger/power_eco.gds"

# The ECO adds supply straps and vias, moves clock buffers to free sites,
# and routes again only the nets of the moved buffers and the nets that gave
# way to new stacks. Fill is placed again, so only fill cells come and go.
[frozen]
start = "build/rake_finger/final.odb"
keep = ["logic", "netlist", "ports", "pins", "pin_order", "outline"]
reason = "a supply ECO on the closed database: the logic, every connection, the ports and the pins stay as they were"

# Targets of the ECO, set before its run from the virus run (finger_tb's
# workload) on the closed database at 1.25 times its power (make
# ir-rake_finger on run 165). Each hot spot's drop must fall by the
# percentage that flow/rake_finger/power_eco.tcl gives with its box
# (hot_spot_targets), which make hot-spots-rake_finger judges: the worst drop
# 8% on each rail, band N's centre 8% on both rails, its west end 5% on VDD
# and its east end 5% on both, band S 5% on VDD, and the south edge's VSS
# rail 20%.
#
# Sign-off's own figure (ir_drop_mv, the worse of the two rails at the
# workload's power) must fall by 8% too: 1.304 mV on the closed database
# (run 165, the south edge's VSS rail), so at most 1.19 mV after the ECO.
[[goal]]
figure = "ir_drop_mv"
max = 1.19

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
