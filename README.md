# Rake demodulator

This block is the reverse-link space-time rake demodulator of a four-antenna
CDMA base-station modem, in IHP SG13G2 at 117.9648 MHz (96 clocks per chip at
1.2288 Mcps). It keeps a 1,024-chip window of the four antennas' samples,
despreads 64 users at four delays each, combines the antennas with adaptive
complex weights, adds the fingers, decides each 64-ary Walsh symbol with a fast
Hadamard transform and sends six soft bits per symbol to the deinterleaver.
It is built as a partition, `rake_finger` (one finger for each of 64 users,
five SRAMs), placed four times under the top `rake_top`.

![Release 1.3's top (run 167) after its power-virus ECO: four partitions over the band, no cells under the channel trunks, drawn by scripts/layout_png.tcl from its database](runs/run167_rake_top.png)

![Release 1.3's partition (run 165) after its power-virus ECO: five SRAMs flush west, three logic bands, the spine on the east, drawn by scripts/layout_png.tcl from its database](runs/run165_rake_finger.png)

The specification is in `doc/`: `plan.rst` (the design, its arithmetic,
floorplan, clocking and the sizes derived), `interface.rst` (every port and
register, and the outcome wherever requests meet), `integration.rst` and
`design_review.rst`. The run records are in `runs/`.

## Status

**Release 1.3 passes sign-off at both levels**: SIGNOFF PASS on
`rake_finger`, `rake_top`, `rake_finger_pv` and `rake_top_pv`, with
`--record` and with `--release`, on the working build's databases of runs
165 and 167 at the files of 1d824b6 (`runs/release_1_3_layout.rst`). A
`make release` from a clean clone, which builds every stage again, has not
been run for it. It mends three RTL faults found after release 1.2
(`doc/design_review.rst`, rows 31.1 to 31.3): a register write with
`FIELDS` bit 2 set cancelled a user's code-state write-back, the first
slot after `rst_n` ran on the state that the last prefetch before the
reset had loaded, and the core reset reached the APB bridge's `pclk` state
machine asynchronously. The read handshake of release 1.2 is in `rtl/`,
and both levels are laid out again from the RTL. The top's sign-off power
is taken over its workload run's virus period, and the correlator's
`[[retimed]]` entry names two bits. The layout runs are in
`runs/release_1_3_layout.rst`; the figures below come from runs 165
(partition) and 167 (top) in the working build at the flow of 9e4063b,
with the power-virus goals and boxes of 32c6d72 and 1d824b6, and the commit that
records them.

| item | state |
|---|---|
| RTL mends and their runs | done. `finger_tb`'s `register_writeback` and `first_slot` fail on the earlier RTL (72 and 898 errors) and pass; `rake_tb`'s `reset_phase` runs at zero delay and passes on both bridges; `make reset-domains` fails on the earlier bridge (199 `pclk` registers) and passes. Both benches pass (partition 15 runs, top 12) |
| read handshake in `rtl/` | done. Its runs (`read_hold`, `read_write`, `read_burst`, `read_reset`, `read_update`, and the top's finger reads within `apb`) are in the design benches |
| the top's power window | done. `rake_top` and `rake_top_pv` take power from `virus_start_ns` to `virus_end_ns` (208.4 to 416.6 us of `rake_tb`'s workload run): 221.98 mW with each partition at its own 46.67 mW (run 167). The top's drop, its goal (7.69 mV, 5% under the closed 8.1 mV) and the whole-block drop are taken at that load; the hot spots stay at the die's two ends (below) |
| correlator equivalence entry | done. Two bits listed; the rtl check passes |
| partition layout | closed (run 165): setup +0.186 ns, hold +0.070 ns at fast, no router violation; `signoff run signoff/rake_finger.toml --record`: SIGNOFF PASS |
| partition power-virus ECO | done. Boxes drawn again on run 165's map (band M's spots are gone since band M moved; band N's west end and band S are new), all nine targets met (worst VDD 0.809 to 0.640 mV, VSS 1.384 to 0.726 mV); goal 1.19 mV, sign-off reads 0.602 mV; `rake_finger_pv --record`: SIGNOFF PASS |
| top layout | closed (run 167, on run 165's views): setup +0.177 ns, hold +0.050 ns at fast, no router violation; `signoff run signoff/rake_top.toml --record`: SIGNOFF PASS |
| flat timing and `make budgets` | pass: flat setup +0.203 ns and hold +0.050 ns in `func`; every partition pin within its budget (setup margin +0.031 ns at `u_finger3/rst_n`, hold +0.124 ns) |
| whole-block IR at 1.25 times the virus power | 15.32 mV VDD and 14.10 mV VSS before the top's power-virus ECO (limit 24 mV, `make ir-rake_top`) |
| top power-virus ECO | done. All eight top targets met (top worst VDD 14.51 to 12.75 mV, VSS 12.72 to 11.50 mV; whole block 13.39 and 12.23 mV after it); sign-off's drop 6.869 mV against the goal of 7.69; `rake_top_pv --record`: SIGNOFF PASS |
| `--release` runs | SIGNOFF PASS on all four configurations; mutants 27 of 30 and 15 of 20 at the partition, 28 of 30 and 18 of 20 at the top. Every survivor was traced and none changes an output at its level's ports (`runs/release_1_3_mutants.rst`) |
| hand-off views | written from both power-virus ECO databases; `views-check` passes (11 views each), `views-correlate` passes (294 groups within 20 ps, worst +15.5 ps) |
| own checks | `make -k own-checks` passes on these databases (four-state, scan shift at both levels, the multiplier benches, utilization, flat timing, reset domains, budgets, IR at both levels, clocks, pin grid, spares, the ECO timing guard) |
| `make release` from a clean clone | not run |

Release 1.3's layout differs from release 1.1's in three flow changes,
each with its reason in `doc/plan.rst`: the partition's bands (band M 20
um lower, band N 20 um taller, the despreader in band N) and the
despreader's clock group 1.20 ns late; clock wires with the layer's own
spacing on Metal1 and Metal2 in the detailed route (the partition's route
took 41 minutes without a violation, against 2 h 57 min with 11 left in
run 162); and the first ECO round splitting clock nets over the fanout
limit of 8 (the tree builder had left a root of 16). The first ECO round's
timing guard now asks a round that another follows only to gain.

**Release 1.2 is commit 8e88062**, the latest release whose release run
started from a clean clone.
It is release 1.1's layout with a metal-only ECO that holds `cfg_ready` low
until a read's data has returned: one spare `sg13g2_and2_1` of each
partition wired in and four nets routed again. Its release run (run 152:
`make release` from a clean clone of 8e88062 with an empty build folder
and an empty HOME, 06:56 to 10:20 UTC on 2026-12-26, exit 0) gives SIGNOFF
PASS on `rake_finger`, `rake_top`, `rake_finger_pv`, `rake_top_pv`,
`rake_finger_eco` and `rake_top_eco`, with `--record` and with
`--release`; every own check and both sets of hand-off views pass
(`runs/release_1_2_eco.rst`). Its ECO scripts and patches (`eco/`,
`scripts/eco/`, `flow/lib/metal_eco*.tcl`, the two `_eco` configurations)
stay in the tree outside make and CI, and run at commit 1fc0be6. At the
head `rake_top_eco` takes its power over the bench's virus period like
every top configuration; it has not been run so, since its databases are
release 1.1's and the bench of 1fc0be6 does not print that period.

**Release 1.1 is commit b92bfab**, signed off at both levels. Its release
run (run 150: `make release` from a clean clone of b92bfab beside the lock
folder, with an empty build folder and an empty HOME, from 00:58 to 03:59
UTC on 2026-12-26) gives SIGNOFF PASS on `rake_finger`, `rake_top`,
`rake_finger_pv` and `rake_top_pv`, both with `--record` and with
`--release`; every own check passes, and the hand-off views are written,
checked and correlated with the netlists. Release 1.0 (22aab2a) stays
buildable from its commit, and its known misses are listed below.

Release 1.1's first release run (run 98, `runs/release_1_1.rst`) failed on
the partition's control mutants at a release, on its utilization and on
two partition hot spots, and showed that the levels' port budgets did not
agree. The second attempt (`runs/release_1_1_levels.rst`,
`runs/partition_bench.rst`) mended those and what its release runs 127
(4b5874d) and 139 (d718ef5) then failed on. Release run 149 (413d265)
passed every verdict and check but the hand-off views, where the top's
timing views read the partition budgets, which the top's setup has turned
on in every top session since a9f3fb0; the hand-off session now leaves
them out (b92bfab). Run 150 built the same databases as run 149 byte for
byte. Figures in this section come from the runs named, each at the commit
that the run table gives:

| item | state |
|---|---|
| the partition judged by its own bench | done. `finger_tb` is the partition's design bench, with a `workload` run that is the partition's share of the power virus (47.7 mW against 40.0 mW for the busiest copy of the top's virus on the same database in run 116; 47.16 mW in run 149); at the release draw in run 149, 27 of 30 mutants and 16 of 20 in control in both partition configurations; coverage 100% and 99.7% |
| partition utilization | done. Tie cells shared (3,654 become 786): 55.0% with the spares counted, 54.4% without (`make utilization`, run 149), against 57.6% in run 98. The fanout trees keep their `buf_4` leaves |
| the levels' budgets | done. `make budgets` holds every partition pin to its budget on the flat timing (it failed run 98: `u_finger1/bf_re[1]` 6.98 ns against 5.09). Mended at the causes: the partition's outputs loaded as the top loads them, `bf_` at 70% outside, the top's flow timing the partitions' pins against their budgets, the top's boundary registers balanced to the partitions' mean clock arrival, and each partition output changing no earlier than 0.3 ns after its registers' mean arrival. Run 149: pass in both modes, setup margin +0.077 ns (`u_finger2/rst_n`), hold +0.092 ns (`u_finger1/cfg_wdata[21]`), 0 of 1,125 pins missing |
| partition hot spots | done. Boxes drawn again on run 143's map at the partition's virus power, targets set before the ECO (runs 144 to 147: half-pitch straps, then Metal5 bridges along band M's rails, since band M's spots sit at strong clock buffers with the drop in the stacks and the rail); run 149 meets all ten targets (worst VDD 0.721 to 0.647 mV, -10.3%; band M's spots -42.9% and -60.3%; south edge VSS -65.1%) |
| global-route report names | done, as the ECO stage names them |
| top clock-pin slew | done. Wide leaves go onto balanced `buf_8` chains, each register on a trunk net gets a `buf_8` of its own, and the leaf split counts the leaf's driver (abf7f55); run 149: 85.7 ps at typical, partition 72.0 ps, against 150 |
| top power-virus goal | set again before the ECO from run 120's closed database with every partition at its own virus power: sign-off's drop 8.25 mV, goal at most 7.83 mV; run 149: 6.92 mV after the ECO |
| sign-off | run 149: SIGNOFF PASS on `rake_finger`, `rake_top`, `rake_finger_pv` and `rake_top_pv`, with `--record` and with `--release` |
| hand-off views | done. Run 149 failed the top's timing views (above); mended in b92bfab. Release run 150: `check_handoff` passes at both levels (11 views each) and `views-correlate` passes (294 groups within 20 ps, worst +18.0 ps) |

Release run 150 (the same figures as runs 149 and 143 for the closed
databases and run 148's after the power-virus ECOs): partition setup +0.042 ns and
hold +0.050 ns (+0.074 and +0.049 after its power-virus ECO), 47.16 mW,
426,163 um2, 55.0% utilization; top setup +0.378 ns and hold +0.075 ns
(+0.372 and +0.075 after its ECO), 221.9 mW with each partition at 47.16
mW, 562,903 um2; flat setup +0.059 ns and hold +0.075 ns; whole-block drop
at 1.25 times the virus power 13.49 mV VDD and 12.30 mV VSS after the top's
power-virus ECO. `runs/signoff.csv` held these four runs' figures at
b92bfab and holds release 1.3's now.

Against release 1.0: partition setup +0.042 against +0.051 ns, and top
setup +0.378 against +0.573 ns. The partition's worst path runs from the
long-code mask into the despreader's sums (`codes.long_mask[31]` to
`despreader.sum_re[1][5]`), the sums on which run 109's trial also ended.
The top's is the soft-bit handshake's input `sb_ready` into the FIFO's
read logic (`sb_data[13]`), whose port budget leaves 55% of the period
inside. Flat hold is +0.075 against +0.050 ns. The whole-block drop after
the ECO is 13.49 against 10.80 mV on VDD: each partition is now taken at
its own bench's power (47.16 mW, against 36.7 mW for a copy under the top
bench's workload in run 100), and the top's sign-off power is 221.9 mW
against 177.8 mW there.

The table gives release 1.3's figures (runs 165 and 167 and their
sign-off and release runs, at the commit that records them) beside
release 1.1's and 1.2's (release runs 149 and 150, the same databases).

Cells. Sign-off's `synth_cells` counts every cell of the synthesized
netlist (17,958 in the partition, 16,510 at the top in release 1.3), and
its `logic_cells` leaves out synthesis's buffers and ties (16,430 and
15,289). The whole block holds 4 x 16,430 + 15,289 = 81,009 logic cells
(sign-off's `all_levels_cells`). Sign-off's `placed_cells` counts 22,974
in the partition and 24,424 at the top, so the whole block places
4 x 22,974 + 24,424 = 116,320 cells against about 82,000 in the plan,
because repair buffers, ties, spares and the clock tree come on top of the
logic.

| target | specification | release 1.3 | releases 1.1 and 1.2 (run 149) | source |
|---|---|---|---|---|
| core clock, setup | 8.4771 ns at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | partition +0.186 ns, after its power-virus ECO +0.226 ns; top +0.176 ns, after its ECO +0.174 ns; flat +0.203 ns | partition +0.042, top +0.378, flat +0.059 | runs 165, 167 |
| hold | 0 at every corner, 0.05 ns uncertainty | partition +0.070 ns, after its ECO +0.069 ns; top +0.050 ns, after its ECO +0.050 ns; flat +0.050 ns | +0.050, +0.075, flat +0.075 | runs 165, 167 |
| throughput | `symbol_cycles` at most 24,576 | 24,576 at both levels' benches | 24,576 | runs 165, 167 |
| cells per partition | 17,000 planned (34,000 limit) | 16,430 logic cells, 22,974 placed | 16,381, 23,106 | run 165 |
| cells at the top | 14,000 planned, restated as 15,400 | 15,289 logic cells, 24,424 placed | 15,213, 24,322 | run 167 |
| partition utilization | 53% at RTL freeze (53% +- 3) | 54.8% of the standard-cell area with the spares, 54.2% without | 55.0%, 54.4% | `make utilization` on run 165 |
| die | about 2:1, long east-west | 3,759.84 x 1,677.74 um, 2.24 : 1 | same | run 167 |
| channels | at most 40 um | 39.84 um | same | run 167 |
| static IR drop | 24 mV (2%) a rail at 1.25 times the virus power, whole block | whole block: VDD 15.32, VSS 14.10 mV, after the top's ECO 13.39 and 12.23 mV; partition alone at its own virus power: 0.81 and 1.38 mV, after its ECO 0.64 and 0.73 mV; sign-off at the workload's power: partition 1.304 mV, after its ECO 0.602 mV; top 8.10 mV, after its ECO 6.87 mV | whole block 15.35 and 14.31 mV, after the ECO 13.49 and 12.30 mV | `make ir-rake_top`, `hot-spots-*` |
| power | (the virus sets the IR figure) | partition 46.67 mW; top 221.98 mW over its virus period with each partition at 46.67 mW | 47.16 mW, 221.9 mW over the whole run | runs 165, 167 |
| routing, DRC, LVS | no overflow, DRC and LVS clean | no overflow, router marker, DRC, antenna or LVS fault at either level | same | release runs |
| clock-pin slew | 150 ps | partition 82.8 ps, top 96.3 ps (sign-off's `clock_slew_ps`) | 72, 86 ps | release runs |
| coverage | 90% of lines and branches | partition 100% and 99.66% (`finger_tb`), top 98.68% and 97.55% | 100% and 99.7%, 98.3% and 97.5% | release runs |
| mutants | 85% of 30, 70% of 20 in control | release draw: partition 90% and 75% by `finger_tb`; top 93% and 90% | 90% and 80%, 93% and 90% | release runs |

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
  and SRAM wrappers, and the changes after it that `doc/design_review.rst`
  lists with their runs (the read handshake and release 1.3's three mends).
- The self-checking top bench (`tb/rake_tb.sv`, twelve runs against the
  model), which signs off the top, and the partition bench
  (`tb/finger_tb.sv`, twelve runs at the partition's own ports, the first
  its share of the power virus), which signs off the partition. The unit bench
  judges the weight update's latency at `NUM_MULT` 5, 8 and 12
  (`tests/unit/finger/run.sh`).
- The flow from RTL to GDS at both levels, by `make`, with spare cells,
  shared tie cells, wire estimates fitted to the extraction, an ECO stage on
  the routed database's own extraction (the partition's with a last round),
  fill, GDS, the power-virus ECO and the hand-off views.
- Release 1.0, signed off at both levels.
- Release 1.1 (b92bfab), signed off at both levels by release run 150,
  with the hand-off views checked and correlated.
- Release 1.2 (8e88062), signed off by release run 152.
- Release run 149 (413d265): SIGNOFF PASS on `rake_finger`, `rake_top`,
  `rake_finger_pv` and `rake_top_pv`, with `--record` and with
  `--release`, and every own check passing (flat timing, budgets, clock
  checks, scan shift at both levels, the four-state run, the
  multiplier-count benches, utilization 55.0%, spares, static drop and
  both levels' hot spots).

Open:
- Release 1.3's layout and sign-off of both levels (Status).
- `rake_tb`'s `reset_phase` runs at zero delay; no gate-level run with the
  layout's delays asserts `rst_n` across a `pclk` period. The structural
  check `make reset-domains` stands in for it.
- Margins of release 1.1 against release 1.0: top setup +0.378 ns against +0.573 ns (the
  soft-bit handshake's input port, `sb_ready` to `sb_data[13]`, whose
  budget leaves 55% of the period to the FIFO's read logic); partition
  setup +0.042 ns against +0.051 ns (`codes.long_mask[31]` to
  `despreader.sum_re[1][5]`); flat hold +0.075 ns against +0.050 ns; the
  whole-block drop 13.49 mV against 10.80 mV after the ECO, with each
  partition at its own bench's power.
- The partition's ECO stage: its repairs are judged on estimates for the
  nets that they change, and its incremental route can take those nets far
  round in the dense bands (run 127: -0.590 ns after the route against
  +0.108 ns on the estimate). Keeping near-critical cells in place closed
  run 127's route (run 131); a route that still goes round would show only
  at sign-off.
- The partition's `scan_in` leaves the top 70%; global placement still
  sees the old 60%, which reproduces run 115's placement byte for byte
  (run 121 placed with 70% and stopped at -1.293 ns at global route).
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
| `make signoff` | both levels to GDS and through the power-virus ECO, `signoff run --record` on each level and each power-ECO configuration, then the own checks (about 70 minutes with `-j3` from routed databases) |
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
