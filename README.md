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

![Run 143's top after its power-virus ECO in the working build, with no cells under the channel trunks in the band, drawn by scripts/layout_png.tcl from its database](runs/run143_rake_top.png)

![Run 143's partition after its power-virus ECO in the working build, with buf_8 receiving gateways on the spine, drawn by scripts/layout_png.tcl from its database](runs/run143_rake_finger.png)

![Release 1.1's partition after its power-virus ECO: five SRAMs flush west, three logic bands, the spine on the east, from run 90's database, which the release run built again byte for byte](runs/release_1_1_rake_finger.png)

The specification is in `doc/`: `plan.rst` (the design, its arithmetic,
floorplan, clocking and the sizes derived), `interface.rst` (every port and
register, and the outcome wherever requests meet), `integration.rst` and
`design_review.rst`. The run records are in `runs/`.

## Status

**Release 1.0 (22aab2a) stays the signed-off release. Release 1.1 is not
closed.** Its first release run (run 98, `make release` from a clean clone
of 9af7b10, `runs/release_1_1.rst`) failed on the partition's control
mutants at a release, on the partition's utilization and on two partition
hot spots, and showed that the levels' port budgets did not agree. The
second attempt (`runs/release_1_1_levels.rst`, `runs/partition_bench.rst`)
had its release run on 2026-12-25 (run 127, from a clean clone of 4b5874d),
which failed on the partition's setup and the top's clock fanout. The
working checkout carries the mends of both, and of what the working build
with them (run 133) then showed: a partition antenna net and the top's
global-route overflow (runs 136 to 138). Release run 139 (`make release`
from a clean clone of d718ef5, started 17:17 UTC on 2026-12-25) was stopped
once the partition's sign-off failed antenna (two more spine nets, the
diodes of d718ef5 left behind by their gateways) and setup (-0.380 ns at a
clock gate's enable, after the ECO's route); its top routed globally without
overflow. Receiving spine gateways are now `buf_8`s, for their gate area,
and the top repairs hold at global route with 0.12 ns of margin and routes
its ECO's antenna rounds incrementally (runs 140 to 142). The working build
with them (run 143: the working checkout's build, by `make` and by hand the
commands that `make signoff` runs, the partition seeded from run 140, the top built again after abf7f55 mended a
clock leaf) signs off all four configurations (SIGNOFF PASS on
`rake_finger`, `rake_finger_pv`, `rake_top` and `rake_top_pv`; figures in
the table below). `make signoff`'s own checks failed on one partition
hot-spot target (the worst VDD drop, in band M outside every box); the
boxes were drawn again on run 143's map, and with Metal5 bridges along band
M's rails every target is met (run 148, at 413d265, whose power-virus
sign-offs also pass). A release run of 413d265 started at 23:12 UTC on
2026-12-25 (run 149). Figures in this section come from the
runs named, each at the commit that the run table gives:

| item | state in the working checkout's build |
|---|---|
| the partition judged by its own bench | done. `finger_tb` is the partition's design bench, with a `workload` run that is the partition's share of the power virus (47.7 mW, against 40.0 mW for the busiest copy of the top's virus on the same database); mutants 27 of 30 and 15 of 20 with mutant 90 counted as a survivor, 16 of 20 in three runs of the release draw; coverage 100% and 99.7% |
| partition utilization | done. Tie cells shared (3,654 become 786): 54.6% with the spares counted (`make utilization`, run 115), against 57.6% in run 98; 55.0% with the `buf_8` receiving gateways (run 143). The fanout trees keep their `buf_4` leaves |
| the levels' budgets | `make budgets` holds every partition pin to its budget on the flat timing. On run 98 it fails (`u_finger1/bf_re[1]` 6.98 ns against 5.09). Fixed at the causes: the partition's outputs loaded as the top loads them, `bf_` at 70% outside, the top's flow timing the partitions' pins against their budgets, the top's boundary registers balanced to the partitions' mean clock arrival with the partitions' own delay cell. The top built before the last of these (run 117) still missed the hold budget of the partition inputs at fast (flat hold -0.086 ns, sign-off hold -0.095 ns, run 119). Built again with it (run 120), its band registers take the clock within 0.06 ns of the partitions' at fast, and its ECO stage ends at +0.008 ns setup and +0.042 ns hold; sign-off's slack check on it passes (+0.008 and +0.043 ns, run 123); `make budgets` has not run on it |
| partition hot spots | boxes drawn again on run 143's map at the partition's virus power, targets set before the ECO (runs 144 to 147: half-pitch straps, then Metal5 bridges along band M's rails, since band M's spots sit at strong clock buffers with the drop in the stack and the rail); every target met in run 148 (worst VDD 0.721 to 0.647 mV, -10.3%; band M's spots -42.9% and -60.3%; south edge VSS -65.1%; `make hot-spots-rake_finger`) |
| global-route report names | done, as the ECO stage names them |
| top clock-pin slew | run 120 missed 150 ps at 3 pins (a lockup latch left on a trunk net, 221.4 ps; two registers on a leaf 940 um wide; run 123). With the clock step's leaf chains, release run 127's top passes at 100.2 ps; its move of trunk registers onto leaves broke the fanout limit there, so each now gets a `buf_8` of its own (run 132). Run 143's first top missed at 199.47 ps on five registers 1,200 um from their leaf's buffer, which the split did not count; it now counts the driver (abf7f55) |
| top power-virus goal | set again before the ECO from run 120's closed database with every partition at its own virus power: sign-off's drop 8.25 mV, goal at most 7.83 mV; the top's hot spots still lie in its end boxes |
| sign-off | Release run 127 (4b5874d) failed `rake_finger` and `rake_finger_pv` on setup (-0.590 ns) and `rake_top` on clock fanout; release run 139 (d718ef5) failed `rake_finger` on antenna (two spine nets) and setup (-0.380 ns) and was stopped (`runs/release_1_1_levels.rst`). The working build of run 143 (f552329 with abf7f55's clock step for the top): `rake_finger` SIGNOFF PASS (setup +0.042 ns, hold +0.050 ns, 47.16 mW) and `rake_finger_pv` SIGNOFF PASS (setup +0.065 ns, hold +0.051 ns); its first top failed clock slew alone among the checks that ended, and the top built again with the mended clock step is `rake_top` SIGNOFF PASS (setup +0.378 ns, hold +0.075 ns, 221.9 mW with each partition at its own 47.16 mW); and `rake_top_pv` SIGNOFF PASS (setup +0.372 ns, hold +0.075 ns; whole-block drop at 1.25 times the virus power 13.56 mV VDD and 12.30 mV VSS after the ECO, 15.35 and 14.31 before, against 24). Flat timing passes (setup +0.059 ns, hold +0.075 ns), and so do scan shift at both levels, the four-state run, the multiplier-count benches, utilization (55.0%) and the top's hot spots; `make budgets`, `make clocks-rake_finger` and `make clocks-rake_top` pass on it (setup margin +0.077 ns, hold +0.092 ns). The power-virus ECOs run again at 413d265 with the partition's Metal5 bridges (run 148): `rake_finger_pv` SIGNOFF PASS (setup +0.074 ns, hold +0.049 ns), `rake_top_pv` SIGNOFF PASS (setup +0.372 ns, hold +0.075 ns; whole-block drop 13.49 and 12.30 mV after the ECO), both levels' hot spots pass. No `--release` run |
| levels' hold budget | `make budgets` on run 120 found 57 partition outputs up to 0.184 ns short of hold at fast against a budget of 0. Every partition output now changes no earlier than 0.3 ns after its registers' mean arrival, which the partition's repair keeps; on release run 127's databases `make budgets` passes in both modes (setup margin +0.117 ns, hold +0.068 ns) and `make clocks-rake_top` passes |

Run 143's working build with run 148's power-virus ECOs, all four
configurations SIGNOFF PASS: partition setup +0.042 ns and hold +0.050 ns
(+0.074 and +0.049 after its power-virus ECO), 47.16 mW, 426,163 um2,
55.0% utilization; top setup +0.378 ns and hold +0.075 ns (+0.372 and
+0.075 after its ECO), 221.9 mW with each partition at 47.16 mW, 562,903
um2; flat setup +0.059 ns and hold +0.075 ns; whole-block drop 13.49 mV VDD
and 12.30 mV VSS after the top's power-virus ECO. `runs/signoff.csv` holds
run 143's `rake_finger` and `rake_top` figures and run 148's
`rake_finger_pv` and `rake_top_pv`.

The figures below are release 1.1's first release run's (run 98) unless
the partition's column names runs 116 and 118; they are not yet brought
to run 143.

Cells. Sign-off's `synth_cells` counts every cell of the synthesized
netlist (17,987 in the partition, 16,436 at the top), and its
`logic_cells` leaves out synthesis's buffers and ties (16,381 and 15,213).
The whole block holds 4 x 16,381 + 15,213 = 80,737 logic cells (sign-off's
`all_levels_cells`). The partition now places 23,310 cells (run 116,
256 spares and ties among them) against 26,050 in run 98, because the ties
are shared; the top of run 98 placed 27,282. The whole block then places
4 x 23,310 + 27,282 = 120,522 cells against about 82,000 in the plan, the
top's figure from run 98 until its rebuild is signed off.

| target | specification | release 1.1 | release 1.0 | source (release 1.1) |
|---|---|---|---|---|
| core clock, setup | 8.4771 ns at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | partition +0.062 ns, after its power-virus ECO +0.023 ns; top +0.131 ns (run 98) | +0.051, +0.573 | runs 116, 118, 100 |
| hold | 0 at every corner, 0.05 ns uncertainty | partition +0.052 ns, after its ECO +0.061 ns; top +0.021 ns (run 98) | +0.051, +0.063 | runs 116, 118, 100 |
| throughput | `symbol_cycles` at most 24,576 | 24,576 at both levels' benches | 24,576 | runs 116, 100 |
| cells per partition | 17,000 planned (34,000 limit) | 16,381 logic cells, 23,310 placed (256 spares and ties among them) | 16,381, 25,701 | run 116 |
| cells at the top | 14,000 planned, restated as 15,400 | 15,213 logic cells, 27,282 placed (run 98) | 15,213, 26,968 | run 100 |
| partition utilization | 53% at RTL freeze (53% +- 3) | 54.6% of the standard-cell area with the spares, 53.9% without | 55.5% | run 115, `make utilization` |
| die | about 2:1, long east-west | 3,759.84 x 1,677.74 um, 2.24 : 1 | same | run 100 |
| channels | at most 40 um | 39.84 um | same | run 100 |
| static IR drop | 24 mV (2%) a rail at 1.25 times the virus power, whole block | partition alone at its own virus power: 0.84 and 1.63 mV before its ECO, 0.76 and 0.79 mV after; sign-off at the workload's power: partition 1.47 mV, after the ECO 0.64 mV; whole block of run 98: VDD 12.34, VSS 10.91 mV, after the ECO 10.87 and 9.80 mV | 12.29 and 11.15 mV; after 10.80 and 9.95 mV | runs 116, 118, 98 |
| routing, DRC, LVS | no overflow, DRC and LVS clean | no overflow, router marker, DRC, antenna or LVS fault in the partition's runs | same | runs 116, 118 |
| clock-pin slew | 150 ps at typical | partition 75 ps, top 104 ps (run 98) | 94, 88 ps | runs 116, 100 |
| coverage | 90% of lines and branches | partition 100% and 99.7% (`finger_tb`), top 98.3% and 97.5% | same | runs 116, 100 |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 75% by `finger_tb` (80% when mutant 90 is proved); top 93% and 90% | same | runs 116, 100 |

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
  model), which signs off the top, and the partition bench
  (`tb/finger_tb.sv`, five runs at the partition's own ports, the first its
  share of the power virus), which signs off the partition. The unit bench
  judges the weight update's latency at `NUM_MULT` 5, 8 and 12
  (`tests/unit/finger/run.sh`).
- The flow from RTL to GDS at both levels, by `make`, with spare cells,
  shared tie cells, wire estimates fitted to the extraction, an ECO stage on
  the routed database's own extraction (the partition's with a last round),
  fill, GDS, the power-virus ECO and the hand-off views.
- Release 1.0, signed off at both levels.
- In the working checkout's build (run 143, at f552329 for the partition
  and abf7f55 for the top): SIGNOFF PASS on `rake_finger`,
  `rake_finger_pv`, `rake_top` and `rake_top_pv`, with flat timing, scan
  shift at both levels, the four-state run, the multiplier-count benches,
  utilization (55.0%), the budgets, the clock checks and the top's hot
  spots passing, and with run 148's power-virus ECOs (413d265) both
  power-virus configurations and the partition's hot spots passing; not a
  release run, and the views checks and `--release` runs were not run on
  it.

Open:
- Release 1.1: the second attempt's release run (run 127, 4b5874d) failed
  on the partition's setup (-0.590 ns) and on the top's clock fanout, whose
  causes are now mended in the flow (above). Release run 139 (d718ef5)
  failed on the partition's antenna and setup (below) and was stopped;
  release 1.0 stays the signed-off release until a release run passes.
- Top setup: +0.378 ns in run 143's sign-off against +0.573 ns in release
  1.0; its worst path is the soft-bit handshake's input port (`sb_ready` to
  `sb_data[13]`, whose budget leaves 55% of the period to the FIFO's read
  logic). Partition setup +0.042 ns against +0.051 ns; flat hold +0.075 ns
  against +0.050 ns.
- The partition's antenna misses on spine nets (run 133, release run 139)
  and its setup miss in release run 139 (-0.380 ns at `update_gate`'s
  enable) are mended in the working build (run 143 passes both), not yet
  in a release run.
- The partition's ECO stage: its repairs are judged on estimates for the
  nets that they change, and its incremental route can take those nets far
  round in the dense bands (run 127: -0.590 ns after the route against
  +0.108 ns on the estimate). Keeping near-critical cells in place closed
  run 127's route (run 131); a route that still goes round would show only
  at sign-off.
- The partition's `scan_in` leaves the top 70%; global placement still
  sees the old 60%, which reproduces run 115's placement byte for byte
  (run 121 placed with 70% and stopped at -1.293 ns at global route).
- The partition bench's `read_hold` run fails on the RTL: `cfg_ready` rises
  three cycles before a read's data returns, against the interface
  specification (Partition ports). The finger holds the next access back
  until the data returns, so order is kept. It is listed in
  `signoff/pending` and is not among the design bench's runs.
- Flat timing had read only the top's half of each boundary net's
  parasitics; run 98's flat setup across the partitions was +0.065 ns, not
  +0.483 ns as recorded then (`runs/release_1_1_levels.rst`).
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
| `make budgets` | the partition's port budgets held against the top's side of every boundary path, on the flat timing of both routed levels (among the own checks) |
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
