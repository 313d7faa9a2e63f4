# Rake demodulator

This block is the reverse-link space-time rake demodulator of a four-antenna
CDMA base-station modem, in IHP SG13G2 at 117.9648 MHz (96 clocks per chip at
1.2288 Mcps). It keeps a 1,024-chip window of the four antennas' samples,
despreads 64 users at four delays each, combines the antennas with adaptive
complex weights, adds the fingers, decides each 64-ary Walsh symbol with a fast
Hadamard transform and sends six soft bits per symbol to the deinterleaver.
It is built as a partition, `rake_finger` (one finger for each of 64 users,
five SRAMs), placed four times under the top `rake_top`.

![The routed top after its power-virus ECO, four partitions over the band, drawn from the hand-off GDS of run 77 (active, poly and Metal4)](runs/rake_top_gds.png)

![The routed partition: five SRAMs flush west, three logic bands, the spine on the east](runs/rake_finger_final.png)

The specification is in `doc/`: `plan.rst` (the design, its arithmetic,
floorplan, clocking and the sizes derived), `interface.rst` (every port and
register, and the outcome wherever requests meet), `integration.rst` and
`design_review.rst`. The run records are in `runs/`.

## Status

**Release 1.0 is commit 22aab2a and stays the signed-off release.** The
figures below are its own. Main after it holds the work toward release 1.1
(spare cells and the release review's findings), which is not closed.
Main's flow of d97d79c and 500b6b5, with spare cells at both levels, signs
off all four configurations in a build of the working checkout (runs 83
to 97): SIGNOFF PASS on `rake_finger` (run 84, setup +0.031 ns, hold
+0.112 ns), on `rake_top` built against it (run 86, setup +0.131 ns, hold
+0.021 ns), on the partition's power-virus configuration once its ECO
repairs antennas (run 91; run 89 had failed on one antenna ratio of
203.23 against 200) and on the top's (run 94), and with `signoff run
--release` on both levels (runs 95 and 96). The `--release` run of the
partition's power-virus configuration failed on the control mutants alone
(run 97, 13 of 20 with mutant 90 undecided), which is finding V1 as it
stands. `make release` from a clean clone has not been run. The README's
release-1.1 lines below come from that build, recorded in
`runs/release_1_1_main_build.rst`.

| item of release 1.1 | state on main |
|---|---|
| spare cells | in the flow at both levels (partition 32 clusters, 224 spares and 32 ties; top 44 clusters, 308 spares and 44 ties); intact on both final and power-ECO'd databases of runs 83 and 85, every register within 102.5 um (partition) and 106.5 um (top) of a cluster (`runs/spare_cells.rst`) |
| V1, control mutants at a release | 13 of 20 with mutant 90 counted as a survivor, against 15 asked; a first-access test after each reset added, and each survivor shown to change nothing the top's ports can see (`runs/control_mutants.rst`); on main's build the prover settled mutant 90 in run 95 (14 of 20, PASS) and not in run 97 (13, FAIL) |
| V2, timing models | cause found and the view writers fixed; on main's build every hand-off model is within 2.9 ps of its netlist and SPEF (294 groups, `make views-correlate` on runs 90 and 92); the top's hold uncertainty into the partitions is 0.08 ns, and flat hold across the partition boundary reads +0.073 ns at fast |
| V3, power-virus hot spots | both met on main's build (run 90: SRAM clock root -9.0% against 5%, south edge VSS -57.9% against 20%), and the top's DRC passes beside the new edge stacks (run 93), and every top target met (run 92); two other partition targets now miss by 0.1 and 0.2 points (worst VDD -7.9%, band S VSS -7.8%, against 8%) |
| V4, `make release` | in the Makefile; run in the working checkout's build folder (`--release` PASS on both levels, runs 95 and 96), not yet from a clean clone |
| V5, records | cell counts below; west and east pin pitch measured at 2.10 um (plan corrected); design review rows 21 and 22 given their state |
| V6, flow hygiene | one extraction procedure for both ECO stages, hashed with its script; GDS streams follow content; congestion report names held in a variable, and run 83's ECO stage left no stray file in the checkout (the ECO trials before the fix left such files); the global-route stage still names its reports the old way. The hand-off view check accepts the spare flops' unclocked clock pins, and only those |
| V7, top repeatability | cause found (FIFO packing ordered by handle address) and fixed; two builds of the top from d97d79c (runs 85 and 87) byte-identical at every stage from global placement to final |

Cell counts of release 1.0. Sign-off's `synth_cells` counts every cell of
the synthesized netlist (17,987 in the partition, 16,436 at the top), and
the logic-cell figure leaves out synthesis's buffers and ties (16,381 and
15,213). The whole block holds 4 x 17,987 + 16,436 = 88,384 synthesized
cells and 4 x 25,701 + 26,968 = 129,772 placed cells, against about 82,000
placed in the plan. Main's spares add 256 cells to each partition (224
spares, 32 ties) and 352 at the top (308 and 44).

### Release 1.0

**Release 1.0 is commit 22aab2a**, and both levels are signed off in it.
Its release run (run 68) is `make -j3 signoff` from a clean clone of
1642609, with a build folder that had started empty in the same session,
every stage built from committed files (runs 61 to 67): 1 h 08 min for the
four sign-off runs, the two power-virus ECOs and the own checks. Two of its
misses were then mended at their cause, which makes 22aab2a: the
partition's power ECO without its south-edge stacks (6a4f872) and a bench
run (22aab2a). Those were judged again on the same databases by hand, not
by a second `make signoff`. `runs/release_1_0.rst` has the run and each
verdict, `runs/signoff.csv` at 22aab2a the figures of runs 69, 70, 76 and
77 (on main it holds those that runs 84, 86, 91 and 94 wrote), and
`runs/table.rst` every run.

| configuration | release run 68 (1642609) | 22aab2a |
|---|---|---|
| `rake_finger` | SIGNOFF PASS (run 69) | same databases |
| `rake_top` | SIGNOFF PASS (run 70) | same databases |
| `rake_finger_pv`, the partition after its power-virus ECO | SIGNOFF PASS (run 71) | SIGNOFF PASS (run 76) |
| `rake_top_pv`, the top after its power-virus ECO | SIGNOFF FAIL (run 72): DRC, two M2.b and one M4.b where the top's wires meet the partition's new edge stacks | SIGNOFF PASS (run 77) |
| `signoff run --release`, partition | SIGNOFF FAIL (run 73): control mutants 65% (13 of 20) by the top's bench against 70% | SIGNOFF PASS (run 78) |
| `signoff run --release`, top | SIGNOFF FAIL (run 74), only on the partition's release verdict (levels) | SIGNOFF PASS (run 79) |

RTL freeze was declared at commit 58d1d57, with the partition outline of
900.00 x 1,415.40 um sized to 53.7% utilization on the frozen netlist's
placement (`doc/plan.rst`, RTL freeze). Three changes in the partition
followed it, each with a report as its reason and a review
(`doc/design_review.rst`): the correlator's accumulator and the weight
update's sum are split by a register, and the partition's reset is retimed
by one flop.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 8.4771 ns at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | partition +0.051 ns, top +0.573 ns (sign-off, both modes); flat +0.051 ns | runs 69, 70, 68 (`make flat-timing`) |
| hold | 0 at every corner, 0.05 ns uncertainty | partition +0.051 ns, top +0.063 ns at fast (sign-off); flat +0.050 ns at fast, across the partition boundary too | runs 69, 70, 68 |
| throughput | `symbol_cycles` at most 24,576 | 24,576 | bench `workload`, run 70 |
| cells per partition | 17,000 planned (34,000 limit) | 16,381 logic cells, 25,701 placed | run 69 |
| cells at the top | 14,000 planned, restated as 15,400 | 15,213 logic cells, 26,968 placed | run 70 |
| partition utilization | 53% at RTL freeze | 55.5% of the standard-cell area | run 68, `make utilization` |
| die | about 2:1, long east-west | 3,759.84 x 1,677.74 um, 2.24 : 1 | run 70 |
| channels | at most 40 um | 39.84 um | run 70 |
| static IR drop | 24 mV (2%) a rail at 1.25 times the virus power, whole block | before the power-virus ECO: VDD 12.29 mV, VSS 11.15 mV; after it: VDD 10.80 mV, VSS 9.95 mV; sign-off at the workload's power: partition 0.84 mV, top 6.38 mV (0.53%), after the ECO 0.68 and 5.42 mV | runs 68, 69, 70, 76, 77 |
| routing, DRC, LVS | no overflow, DRC and LVS clean | no overflow, router marker, DRC, antenna or LVS fault at either level | runs 69, 70 |
| clock-pin slew | 150 ps at typical | partition 94 ps, top 88 ps | runs 69, 70 |
| coverage | 90% of lines and branches | partition 100% and 99.7%, top 98.3% and 97.5% | runs 69, 70 |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 80%, by the top's bench alone 70% (runs 69, 78) or 65% (run 73); top 93% and 90% | runs 69, 70, 73, 78 |

## What is closed and what is open

Closed:
- Specification, bit-exact reference model (`model/`) and the test inputs it
  generates (`tests/cases/`).
- RTL of both levels, frozen at 58d1d57, with full scan ports, clock gates
  and SRAM wrappers.
- The self-checking top bench (`tb/rake_tb.sv`, eleven runs against the
  model) and the partition bench (`tb/finger_tb.sv`, four runs at the
  partition's own ports). The unit bench judges the weight update's latency
  at `NUM_MULT` 5, 8 and 12 (`tests/unit/finger/run.sh`).
- The flow from RTL to GDS at both levels, by `make`, with wire estimates
  fitted to the extraction, an ECO stage on the routed database's own
  extraction, fill, GDS, the power-virus ECO and the hand-off views.
- Both levels signed off: SIGNOFF PASS on `rake_finger` (run 69) and on
  `rake_top` built against it (run 70), every check run, DRC with its extra
  rules among them. `signoff/pending` is empty.
- Own checks of the release run, all passing but the partition's
  hot-spot targets (below):
  flat timing of both levels in both modes at slow and fast, scan shift
  through all 4 and 17 chains, the four-state run, utilization, static drop
  at both levels and the whole block, clock insertion and port-register skew,
  the pin grid, and the hand-off views' check.

Open:
- Main's build (runs 83 to 97) signs off all four configurations (runs
  84, 86, 91, 94), the partition's power-virus one on a power ECO run by
  hand after its antenna fix (run 90); the `--release` run of that
  configuration failed on mutant 90 (run 97), and `make release` from a
  clean clone has not been run; release 1.0 stands.
- Main's margins are smaller than release 1.0's: partition setup +0.031
  against +0.051 ns, top setup +0.131 against +0.573 ns (one endpoint),
  top hold +0.021 against +0.063 ns, flat setup +0.024 and hold +0.021 ns
  (`runs/release_1_1_main_build.rst`).
- The partition's placed utilization on main is 56.9% without spares,
  outside the frozen outline's 53% +- 3 (`make utilization` fails).
- Release 1.0's two partition hot spots (SRAM clock root -3.8% against
  -5%, south-edge VSS rail unchanged against -20%) stay in its hand-off;
  main's power ECO meets both on a copy of its database.
- The partition's control mutants at a release: 13 of 20 with mutant 90
  undecided, 14 when the prover settles it, against 14 needed; the issue's
  15 is not reachable through the top's ports.
- Release 1.0's timing views ask about 0.20 ns less input hold than the
  partition's netlist; main's writer is fixed, release 1.0's views are not.
- The kit's SRAM layout has 3,072 Metal1 pin shapes 1 nm off the 5 nm grid;
  a flat chip-level DRC with the kit's deck will report them.
- Every known miss, with its figure, is also in `doc/integration.rst`.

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
| `make signoff` | both levels to GDS and through the power-virus ECO, `signoff run --record` on each level and each ECO configuration, then the own checks (about 70 minutes with `-j3` from routed databases) |
| `make release` | `make signoff`'s four runs, then `signoff run --release` on each configuration, the own checks and the hand-off views with their check and correlation; fails unless all pass (not yet run) |
| `make views-correlate`, `make spares-LEVEL` | the hand-off timing models against their netlists, and the spare cells on both final databases of a level (the latter among the own checks) |
| `make own-checks`, `make own-checks-fault` | the project's own checks, and each on a bad input |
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
