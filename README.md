# Rake demodulator

This block is the reverse-link space-time rake demodulator of a four-antenna
CDMA base-station modem, in IHP SG13G2 at 117.9648 MHz (96 clocks per chip at
1.2288 Mcps). It keeps a 1,024-chip window of the four antennas' samples,
despreads 64 users at four delays each, combines the antennas with adaptive
complex weights, adds the fingers, decides each 64-ary Walsh symbol with a fast
Hadamard transform and sends six soft bits per symbol to the deinterleaver.
It is built as a partition, `rake_finger` (one finger for each of 64 users,
five SRAMs), placed four times under the top `rake_top`.

![Release 1.1's top after its power-virus ECO, four partitions over the band, drawn by scripts/layout_png.tcl from run 92's database, which the release run (run 98) built again byte for byte](runs/release_1_1_rake_top.png)

![Release 1.1's partition after its power-virus ECO: five SRAMs flush west, three logic bands, the spine on the east, from run 90's database, which the release run built again byte for byte](runs/release_1_1_rake_finger.png)

The specification is in `doc/`: `plan.rst` (the design, its arithmetic,
floorplan, clocking and the sizes derived), `interface.rst` (every port and
register, and the outcome wherever requests meet), `integration.rst` and
`design_review.rst`. The run records are in `runs/`.

## Status

**Release 1.0 (22aab2a) stays the signed-off release. Release 1.1 is not
closed.** Its release run (run 98) is `make release` at commit 9af7b10, from
a clean clone with an empty build folder, every stage built from committed
files (4 h 20 min). SIGNOFF PASS on `rake_finger`, `rake_top`,
`rake_finger_pv` and `rake_top_pv` (runs 99 to 102), and with `signoff run
--release` on `rake_finger` and `rake_top` (runs 103 and 104), and SIGNOFF
FAIL with `--release` on the two power-virus configurations (runs 105 and
106), the partition's on its control mutants alone (13 of 20, mutant 90 left
undecided, finding V1) and the top's on its levels check alone, which reads
the partition's verdict. Judged again by hand on the same databases with
nothing else running, the partition's configuration failed the same way (run
108). `make release` also fails on two own checks (utilization and the
partition's hot spots, below). The figures below are that run's, recorded in
`runs/release_1_1.rst`; `runs/signoff.csv` holds those that runs 99 to 102
wrote, identical to those of the working checkout's build of the same flow.

| item of release 1.1 | state in the release run of 9af7b10 |
|---|---|
| spare cells | at both levels (partition 32 clusters, 224 spares and 32 ties; top 44 clusters, 308 spares and 44 ties, about 1.4% and 2.0% of the logic cells); intact on both final and power-ECO'd databases of the release run, every register within 102.5 um (partition) and 106.5 um (top) of a cluster (`runs/spare_cells.rst`, `doc/integration.rst`) |
| V1, control mutants at a release | a listed miss: 13 of 20 with mutant 90 counted as a survivor, against 15 asked. The top's bench now makes the first access after each reset; each survivor is shown to change nothing that the top's ports can see (`runs/control_mutants.rst`). The verdict still rests on the prover settling mutant 90 (14 of 20): it did in run 103 and not in runs 105 and 108, so the release run failed |
| V2, timing models | the view writers fixed; every hand-off model within 2.9 ps of its netlist and SPEF (294 groups, the release run's `make views-correlate`); the extra 0.25 ns of hold uncertainty into the partitions taken out (0.08 ns remain, for the clock slew at the partition's pin); flat hold across the partition boundary +0.073 ns at fast |
| V3, power-virus hot spots | both met (SRAM clock root -9.0% against 5%, south edge VSS -57.9% against 20%), the top's DRC clean beside the new edge stacks; two other partition targets miss by 0.1 and 0.2 points (worst VDD -7.9%, band S VSS -7.8%, against 8%) |
| V4, `make release` | in the Makefile and run from a clean clone (run 98): it fails, on V1 and on two own checks |
| V5, records | cell counts below; west and east pin pitch measured at 2.10 um (plan and integration notes corrected); design review rows 21 and 22 given their state |
| V6, flow hygiene | one extraction procedure for both ECO stages; GDS streams follow content; the ECO stage's congestion report has its own file and the release run left no stray file in the checkout; the global-route stage still names its reports the old way |
| V7, top repeatability | cause found (FIFO packing ordered by handle address) and fixed; two builds of the top from one commit byte-identical at every stage (runs 85 and 87), and the release run built from a clean clone the same databases, byte for byte, as the working checkout's build (runs 83 to 94) |

Cells. Sign-off's `synth_cells` counts every cell of the synthesized
netlist (17,987 in the partition, 16,436 at the top), and its
`logic_cells` leaves out synthesis's buffers and ties (16,381 and 15,213).
The whole block holds 4 x 16,381 + 15,213 = 80,737 logic cells (sign-off's
`all_levels_cells`), 4 x 17,987 + 16,436 = 88,384 synthesized cells, and
4 x 26,050 + 27,282 = 131,482 placed cells, against about 82,000 placed
in the plan. The spares and their ties are among the placed cells: 256 in
each partition and 352 at the top, 1,376 in the whole block; without them
the block places 130,106.

| target | specification | release 1.1 | release 1.0 | source (release 1.1) |
|---|---|---|---|---|
| core clock, setup | 8.4771 ns at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | partition +0.031 ns, top +0.131 ns (sign-off, both modes); flat +0.024 ns | +0.051, +0.573; flat +0.051 ns | runs 99, 100, 98 |
| hold | 0 at every corner, 0.05 ns uncertainty | partition +0.112 ns, top +0.021 ns at fast (sign-off); flat +0.021 ns at fast, +0.073 ns across the partition boundary | +0.051, +0.063; flat +0.050 ns | runs 99, 100, 98 |
| throughput | `symbol_cycles` at most 24,576 | 24,576 | 24,576 | bench `workload`, run 100 |
| cells per partition | 17,000 planned (34,000 limit) | 16,381 logic cells, 26,050 placed (256 spares and ties among them) | 16,381, 25,701 | run 99 |
| cells at the top | 14,000 planned, restated as 15,400 | 15,213 logic cells, 27,282 placed (352 spares and ties among them) | 15,213, 26,968 | run 100 |
| partition utilization | 53% at RTL freeze (53% +- 3) | 56.9% of the standard-cell area without spares, 57.6% with them: a miss | 55.5% | run 98, `make utilization` |
| die | about 2:1, long east-west | 3,759.84 x 1,677.74 um, 2.24 : 1 | same | run 100 |
| channels | at most 40 um | 39.84 um | same | run 100 |
| static IR drop | 24 mV (2%) a rail at 1.25 times the virus power, whole block | before the power-virus ECO: VDD 12.34 mV, VSS 10.91 mV; after it: VDD 10.87 mV, VSS 9.80 mV; sign-off at the workload's power: partition 0.67 mV, top 6.41 mV (0.53%), after the ECO 0.62 and 5.44 mV | 12.29 and 11.15 mV; after 10.80 and 9.95 mV | runs 98 to 102 |
| routing, DRC, LVS | no overflow, DRC and LVS clean | no overflow, router marker, DRC, antenna or LVS fault at either level | same | runs 99 to 102 |
| clock-pin slew | 150 ps at typical | partition 121 ps, top 104 ps | 94, 88 ps | runs 99, 100 |
| coverage | 90% of lines and branches | partition 100% and 99.7%, top 98.3% and 97.5% | same | runs 99, 100 |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 80%, by the top's bench alone at a release 70% (mutant 90 proved) or 65%; top 93% and 90% | same | runs 99, 100, 103, 105 |

RTL freeze was declared at commit 58d1d57, with the partition outline of
900.00 x 1,415.40 um sized to 53.7% utilization on the frozen netlist's
placement (`doc/plan.rst`, RTL freeze). Three changes in the partition
followed it, each with a report as its reason and a review
(`doc/design_review.rst`): the correlator's accumulator and the weight
update's sum are split by a register, and the partition's reset is retimed
by one flop. Release 1.1 changes no RTL.

### Release 1.0

**Release 1.0 is commit 22aab2a**, and both levels are signed off in it.
Its release run (run 68) is `make -j3 signoff` from a clean clone of
1642609. Two of its misses were then mended at their cause, which makes
22aab2a, and judged again on the same databases by hand (runs 76 to 79).
`runs/release_1_0.rst` has the run and each verdict, and `runs/signoff.csv`
at 22aab2a the figures of runs 69, 70, 76 and 77. Release 1.0 stays
buildable from its commit. Its known misses that release 1.1 mends: the
partition's fast view asked 0.20 ns less input hold than its netlist, and
two partition hot spots were not cleared.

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
- The flow from RTL to GDS at both levels, by `make`, with spare cells,
  wire estimates fitted to the extraction, an ECO stage on the routed
  database's own extraction, fill, GDS, the power-virus ECO and the hand-off
  views.
- In release 1.1's release run (run 98): SIGNOFF PASS on all four
  configurations, and with `--release` on both levels before the
  power-virus ECO. `signoff/pending` is empty.
- Own checks of the release run, all passing but two (below): flat timing
  of both levels in both modes at slow and fast, scan shift through all 4
  and 17 chains, the four-state run, static drop at both levels and the
  whole block, clock insertion and port-register skew, the pin grid, the
  spares at both levels, the hand-off views' check and their correlation.

Open:
- Release 1.1: `make release` fails on the `--release` runs of the two
  power-virus configurations (V1, below) and on two own checks; release
  1.0 stays the signed-off release.
- The partition's placed utilization is 56.9% without spares, outside the
  frozen outline's 53% +- 3 (`make utilization` fails, so `make release`
  exits with an error). Placement's fanout trees take a `buf_4` at each
  node (1,244 buffers, 18,057 um2) where release 1.0's chains of mostly
  `buf_1` held 12,518 um2; the spares add 4,273 um2 more. A trial with
  `buf_1` at the trees' leaves places 55.8% and gives -0.080 ns at global
  route (run 109), not yet routed or taken into the flow.
- Two partition hot-spot targets miss by 0.1 and 0.2 points (worst VDD
  -7.9%, band S VSS -7.8%, against 8%; `make hot-spots-rake_finger`
  fails). Their boxes date from run 61's database.
- Margins are smaller than release 1.0's: partition setup +0.031 against
  +0.051 ns, top setup +0.131 against +0.573 ns, top hold +0.021 against
  +0.063 ns, flat setup +0.024 and hold +0.021 ns. Causes in
  `runs/release_1_1.rst`.
- The partition's control mutants at a release: 13 of 20 with mutant 90
  undecided, 14 when the prover settles it, against 14 needed; the issue's
  15 is not reachable through the top's ports (V1).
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
| `make release` | `make signoff`'s four runs, then `signoff run --release` on each configuration, the own checks and the hand-off views with their check and correlation; fails unless all pass (release 1.1's run: see Status) |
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
