# Rake demodulator

This block is the reverse-link space-time rake demodulator of a four-antenna
CDMA base-station modem, in IHP SG13G2 at 117.9648 MHz (96 clocks per chip at
1.2288 Mcps). It keeps a 1,024-chip window of the four antennas' samples,
despreads 64 users at four delays each, combines the antennas with adaptive
complex weights, adds the fingers, decides each 64-ary Walsh symbol with a fast
Hadamard transform and sends six soft bits per symbol to the deinterleaver.
It is built as a partition, `rake_finger` (one finger for each of 64 users,
five SRAMs), placed four times under the top `rake_top`.

![Release 1.3's top (release run 168) after its power-virus ECO: four partitions over the band, no cells under the channel trunks, drawn by scripts/layout_png.tcl from its database](runs/run168_rake_top.png)

![Release 1.3's partition (release run 168) after its power-virus ECO: five SRAMs flush west, three logic bands, the spine on the east, drawn by scripts/layout_png.tcl from its database](runs/run168_rake_finger.png)

The specification is in `doc/`: `plan.rst` (the design, its arithmetic,
floorplan, clocking and the sizes derived), `interface.rst` (every port and
register, and the outcome wherever requests meet), `integration.rst` and
`design_review.rst`. The run records are in `runs/`.

## Status

**Release 1.3's top GDS breaks the kit's antenna ratio on two nets that
sign-off does not see. The head mends them in the top's layout, and that
layout fails sign-off's clock port-skew check, so the head has no
signed-off top.** The kit's antenna deck, made strict so that a diode or a
driver counts only from the metal that joins it, reads
`u_finger2/smp_data[31]` at 613 and `u_finger0/dec_user[2]` at 258 on
Metal4, against 200, in release 1.3's top. Sign-off reads the partitions
at the top as abstracts, which carry no antenna values. `make
antenna-rake_top` runs that strict deck on the top's GDS, partitions and
SRAMs included, among the own checks.

The head's top holds a diode beside each partition input pin from global
placement on, and joins it again to the pin's net after every repair
(`flow/lib/pin_diodes.tcl`); its ECO round holds nets that are over the
fanout limit only by their diodes from `repair_design`. Built so in the
working build on release 1.3's partition (run 177, uncommitted flow at
the time, the same as this commit's), `make antenna-rake_top` passes on
its `final.gds` and `power_eco.gds`: no net over 220, three from 200 to
202 (`runs/run177_antenna_rake_top.txt`). Sign-off
of that top passed 29 checks and failed `clocks`: at slow, 13 of the 127
port registers of `clk` spread 0.545 ns against 0.5 ns, the latest
`u_fifo.ring_count[0]` (`runs/run177_rake_top_signoff.txt`); its
power-virus configuration fails the same item. Setup reads +0.265 ns and
hold +0.066 ns. The partition keeps release 1.3's layout; a trial with
diodes at its SRAM inputs (run 175) closed timing with room but left a
Metal2 short at its `cfg_rdata[41]` pin (`runs/edge_diodes.rst`).

**Release 1.3 is commit b9aa411, signed off at both levels.** Its release
run (run 168) is `make release` from a clean clone of b9aa411 beside the
lock folder, with an empty build folder and an empty HOME, from 12:37 to
16:34 UTC on 2026-12-27, exit status 0. It built both levels from the RTL
to GDS with their ECO rounds and power-virus ECOs, gave SIGNOFF PASS on
`rake_finger`, `rake_top`, `rake_finger_pv` and `rake_top_pv` with
`--record` and with `--release`, passed every own check, and wrote,
checked and correlated the hand-off views (`runs/release_1_3_layout.rst`,
Release run 168). The figures in this section are that run's, but for
the antenna figures and runs 169 to 172 above.

Release 1.3 mends three RTL faults of release 1.2 (`doc/design_review.rst`,
rows 31.1 to 31.3). A register write with `FIELDS` bit 2 set no longer
cancels a user's code-state write-back, the first slot after `rst_n` no
longer runs on the state that the last prefetch before the reset loaded,
and the core reset reaches the APB bridge's `pclk` state machine through
a synchronizer. The partition's read handshake, which release 1.2 added
by a metal-only ECO, is in the RTL. Both levels are laid out again from
the RTL with the outline, pins and budgets of release 1.1. The top's
sign-off power is taken over its workload run's virus period, as the
partition's is.

| target | specification | release 1.3 (run 168) | source |
|---|---|---|---|
| core clock, setup | 8.4771 ns at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | partition +0.186 ns, after its power-virus ECO +0.226 ns; top +0.176 ns, after its ECO +0.174 ns; flat +0.203 ns | sign-off, `make flat-timing` |
| hold | 0 at every corner, 0.05 ns uncertainty | partition +0.070 ns, after its ECO +0.069 ns; top +0.050 ns, after its ECO +0.050 ns; flat +0.050 ns | sign-off, `make flat-timing` |
| port budgets | every partition pin within its budget on the flat timing | setup margin +0.031 ns (`u_finger3/rst_n`), hold +0.124 ns (`u_finger2/cfg_rdata[10]`) | `make budgets` |
| throughput | `symbol_cycles` at most 24,576 | 24,576 at both levels' benches | sign-off |
| cells per partition | 17,000 planned (34,000 limit) | 16,430 logic cells, 22,974 placed | sign-off |
| cells at the top | 14,000 planned, restated as 15,400 | 15,289 logic cells, 24,424 placed | sign-off |
| partition utilization | 53% at RTL freeze (53% +- 3) | 54.8% of the standard-cell area with the spares, 54.2% without | `make utilization` |
| die | about 2:1, long east-west | 3,759.84 x 1,677.74 um, 2.24 : 1 | floorplan |
| channels | at most 40 um | 39.84 um | floorplan |
| static IR drop | 24 mV (2%) a rail at 1.25 times the virus power, whole block | VDD 15.32 mV and VSS 14.10 mV, after the top's power-virus ECO 13.39 and 12.23 mV | `make ir-rake_top`, `make hot-spots-rake_top` |
| power | (the virus sets the IR figure) | partition 46.67 mW; top 221.98 mW over its virus period with each partition at 46.67 mW | sign-off |
| routing, DRC, LVS | no overflow, DRC and LVS clean | no overflow, router marker, DRC, antenna or LVS fault at either level by sign-off; the kit's antenna deck made strict reads two nets of the top over the ratio (above) | sign-off; the strict deck as reported against 379e690 |
| clock-pin slew | 150 ps | partition 82.8 ps, top 96.3 ps | sign-off |
| coverage | 90% of lines and branches | partition 100% and 99.66% (`finger_tb`), top 98.68% and 97.55% (`rake_tb`) | sign-off |
| mutants | 85% of 30, 70% of 20 in control | release draw: partition 27 of 30 and 16 of 20, top 28 of 30 and 18 of 20 | sign-off |
| hand-off views | layout, abstract, netlist, timing models, parasitics and constraints of both levels | 11 views a level, each read back; the timing models' 294 port groups within 20 ps of the netlists, worst +15.5 ps | `make views-check`, `make views-correlate` |

Sign-off's `synth_cells` counts every cell of the synthesized netlist
(17,958 in the partition, 16,510 at the top), and its `logic_cells` leaves
out synthesis's buffers and ties. The whole block holds
4 x 16,430 + 15,289 = 81,009 logic cells. Repair buffers, ties, spares and
the clock tree come on top of the logic, so the whole block places
4 x 22,974 + 24,424 = 116,320 cells against about 82,000 in the plan.

Three flow changes since release 1.1 have their reasons in `doc/plan.rst`.
The partition's bands moved (band M 20 um lower, band N 20 um taller, the
despreader in band N) and the despreader's clock group is 1.20 ns late.
The detailed route gives clock wires the layer's own spacing on Metal1 and
Metal2. The first ECO round splits clock nets over the kit's fanout limit
of 8.

RTL freeze was declared at commit 58d1d57, with the partition outline of
900.00 x 1,415.40 um sized to 53.7% utilization on the frozen netlist's
placement (`doc/plan.rst`, RTL freeze). The RTL changes after it are
listed in `doc/design_review.rst`, each with its report and its runs.

### Earlier releases

Release 1.2 holds the three faults that release 1.3 mends, so it should
not be taken for a new design.

| release | commit | release run | record |
|---|---|---|---|
| 1.2 | 8e88062 | run 152 | `runs/release_1_2_eco.rst` |
| 1.1 | b92bfab | run 150 | `runs/release_1_1_levels.rst` |
| 1.0 | 22aab2a | run 68 | `runs/release_1_0.rst` |

Release 1.2 is release 1.1's layout with a metal-only ECO that holds
`cfg_ready` low until a read's data has returned. Its ECO scripts and
patches (`eco/`, `scripts/eco/`, `flow/lib/metal_eco*.tcl`, and the
configurations `rake_finger_eco` and `rake_top_eco`) stay in the tree
outside make and CI, and run at commit 1fc0be6. At the head `rake_top_eco`
takes its power over the bench's virus period like every top
configuration. It has not been run so, since the bench of 1fc0be6 prints
no virus period.

## What is closed and what is open

Closed:
- Specification, bit-exact reference model (`model/`) and the test inputs it
  generates (`tests/cases/`).
- RTL of both levels, frozen at 58d1d57, with full scan ports, clock gates
  and SRAM wrappers, and the changes after it that `doc/design_review.rst`
  lists with their runs.
- The self-checking top bench (`tb/rake_tb.sv`, twelve runs against the
  model), which signs off the top, and the partition bench
  (`tb/finger_tb.sv`, twelve runs at the partition's own ports, the first
  its share of the power virus), which signs off the partition. The unit
  bench judges the weight update's latency at `NUM_MULT` 5, 8 and 12
  (`tests/unit/finger/run.sh`).
- The flow from RTL to GDS at both levels, by `make`, with spare cells,
  shared tie cells, wire estimates fitted to the extraction, ECO rounds on
  the routed database's own extraction, fill, GDS, the power-virus ECO and
  the hand-off views.
- Release 1.3 (b9aa411), signed off at both levels by release run 168;
  its top's GDS has the two antenna faults that Status names.

Open:
- The head's top (run 177) fails sign-off's `clocks` check on the port
  skew of `clk` at slow (0.545 ns against 0.5), so no top of the head is
  signed off; release 1.3's top has the two antenna faults that Status
  names. `make antenna-rake_top` passes on run 177's `final.gds` and
  `power_eco.gds`.
- The SRAM inputs have no diode of their own; two SRAM input nets in
  every partition read 201 and 202 by the strict deck, which lets a ratio
  up to 220 stand. Run 175's trial left a router short at a south pin.
- `rake_tb`'s `reset_phase` run is at zero delay. No gate-level run with
  the layout's delays asserts `rst_n` across a `pclk` period, and the
  structural check `make reset-domains` stands in for it.
- The reset's port budget has little margin: `make budgets` reads +0.031
  ns at `u_finger3/rst_n`, and the top's power-virus ECO stage reads it at
  +0.016 ns on its own estimate.
- The partition's worst path (+0.186 ns) is the long-code parity chain
  from `codes.long_mask[0]` to the despreader's sums, which zig-zags across
  band S.
- The ECO rounds judge their repairs on estimates for the nets that they
  change, and the incremental route can take those nets far round in the
  dense bands. On the round's own extraction after its route, the first
  round's guard stops the build where the round ends worse than it began,
  and the last round's where any slack is negative.
- The partition's `scan_in` budget is 70% outside at the top, and the
  partition's global placement still sees the earlier 60%.
- The mutant survivors of release 1.3 were judged by port traces and
  reasoning, not by a proof (`runs/release_1_3_mutants.rst`). Sign-off's
  prover logged "not equivalent" for partition mutants 19 and 106 without
  naming the differing output. It proved partition mutant 91 equivalent
  in run 168's `--release` runs. In the `--record` runs its proof of 91
  stopped without a verdict under the prover's 20 s CPU limit, so 91
  counts there as a survivor (15 of 20 in control).
- The kit's SRAM layout has 3,072 Metal1 pin shapes 1 nm off the 5 nm grid,
  which a flat chip-level DRC with the kit's deck will report.
- `rake_top_eco` has not been run with its virus-period power window.
- The misses that concern an integrator are also in `doc/integration.rst`,
  under Known misses.

## Use

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest, as installed with the IHP SG13G2 kit under `$PDK_ROOT`
and the OpenROAD flow platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its checks, the early sign-off runs and the four-state check |
| `make gds-rake_finger`, `make flow-views`, `make gds-rake_top` | each level to GDS, and the partition's abstract and timing views that the top is built with |
| `make power-eco-rake_finger`, `make power-eco-rake_top` | the power-virus ECO on each closed database (`runs/power_virus_eco.rst`) |
| `make views`, `make views-check` | the hand-off views of both levels, below, and their check |
| `make signoff` | both levels to GDS and through the power-virus ECO, `signoff run --record` on each level and each power-ECO configuration, then the own checks (about 70 minutes with `-j3` from routed databases) |
| `make release` | `make signoff`'s four runs, then `signoff run --release` on each configuration, the own checks and the hand-off views with their check and correlation; fails unless all pass (release 1.3's run: see Status) |
| `make views-correlate`, `make spares-LEVEL` | the hand-off timing models against their netlists, and the spare cells on both final databases of a level (the latter among the own checks) |
| `make budgets` | the partition's port budgets held against the top's side of every boundary path, on the flat timing of both routed levels (among the own checks) |
| `make own-checks`, `make own-checks-fault` | the project's own checks, and each on a bad input |
| `make antenna-rake_top` | the antenna ratios of the top's `final.gds` and `power_eco.gds`, partitions and SRAMs included, by the kit's antenna deck made strict, where a diode counts only from the metal that joins it (among the own checks; 12 to 15 minutes each, `runs/edge_diodes.rst`) |
| `make eco-rake_finger`, `make eco-rake_top` | the ECO stage alone, from the routed database |
| `python3 model/make_cases.py --out tests/cases` | regenerates the test inputs |

Hand-off views, in `build/handoff/LEVEL/` for `rake_top` and `rake_finger`,
from the power-ECO'd databases:

| view | file | made by |
|---|---|---|
| layout | `LEVEL.gds` | the ECO'd GDS, cells and SRAMs merged (the top's holds the partition's) |
| abstract | `LEVEL.lef` | `write_abstract_lef`; the partition's obstruction opened at its pins |
| netlist | `LEVEL.v` | `write_verilog` |
| timing models | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` | `write_timing_model`, one corner a session, `func` constraints without a driving cell |
| parasitics | `LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef` | extraction, capacitance scaled 1.12, 1.0 and 0.88 |
| constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | `write_sdc` with the clock tree built; port delays count from a named register clock pin |

`build/` holds every result and can be a link to a cache folder; `make`
rebuilds everything from committed files.
