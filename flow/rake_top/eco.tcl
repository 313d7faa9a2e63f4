# Top settings of the ECO stage (flow/lib/eco.tcl)

# Slew bound of the repairs
# The partition's ECO repairs to a slew of 0.75 ns. On the top of run 31 that
# bound found 1,211 nets over it and took 1,429 buffers; 2,295 cells moved
# and detailed route stalled at 762 markers after nine iterations (run 37).
# The top's paths had slack before it (-0.247 ns on one port path), so the
# top keeps the kit's limits, and repair_design mends only what breaks them
# (the band's cfg_ buses over 600 fF, run 33).
set eco_max_slew ""

# Global route of the changes
# The stage's global route of the whole block left congested guides here,
# which detailed route refused (DRT-0352, run 40); the top's changes are
# few (862 cells, 411 moved), and the incremental route served.
set eco_incremental_route 1

# Hold into the partitions
# At fast the partition's timing view asks its inputs for a hold time about
# 0.19 ns below what flat timing finds (run 57: +0.048 ns here, -0.134 ns
# flat on 151 paths into the partitions' port registers), so the paths that
# a partition captures are repaired with that much more uncertainty.
set_clock_uncertainty -hold 0.25 [get_pins u_finger*/clk]
