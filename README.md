# Rake demodulator

This block is the reverse-link space-time rake demodulator of a four-antenna
CDMA base-station modem, in IHP SG13G2 at 117.9648 MHz (96 clocks per chip at
1.2288 Mcps). It keeps a 1,024-chip window of the four antennas' samples,
despreads 64 users at four delays each, combines the antennas with adaptive
complex weights, adds the fingers, decides each 64-ary Walsh symbol with a fast
Hadamard transform and sends six soft bits per symbol to the deinterleaver.
It is built as a partition, `rake_finger` (one finger for each of 64 users,
five SRAMs), placed four times under the top `rake_top`.

![The routed partition: five SRAMs flush west, three logic bands, the spine on the east](runs/rake_finger_final.png)

The specification is in `doc/`: `plan.rst` (the design, its arithmetic,
floorplan, clocking and the sizes derived), `interface.rst` (every port and
register, and the outcome wherever requests meet), `integration.rst` and
`design_review.rst`. The run records are in `runs/`.

## Status

RTL freeze was declared at commit 58d1d57, with the partition outline of
900.00 x 1,415.40 um sized to 53.7% utilization on the frozen netlist's
placement (`doc/plan.rst`, RTL freeze). Three changes in the partition
followed it, each with a report as its reason and a review
(`doc/design_review.rst`): the correlator's accumulator and the weight
update's sum are split by a register, and the partition's reset is retimed
by one flop. Both levels are routed to GDS by `make`, and the sign-off
command has run in full on both. The block is **not signed off**. Every
check that still fails stands in `signoff/pending` with its figure and
cause.

The flow now estimates wires with values fitted to the extraction from
global placement on, and the partition rebuilt from the changed RTL (run
49, flow of 67f6887) meets setup and hold at global route (+0.049 ns,
`runs/rake_finger_closure.rst`). Extracted after detailed route it reads
-0.468 ns (hold -0.094 ns), and after the ECO stage -1.403 ns on the
multiplier pool's products (38 endpoints, hold +0.035 ns at fast): the
stage's reroute of 2,348 nets lost 1.4 ns against its own +0.053 ns
estimate, so it made this database worse. `signoff run` has not been run on
run 49; the partition of record for sign-off is still run 39.
The top of record is still run 33 (flow of e725041, built against run 27's
partition); its changes of this pass were judged at global route only (run
50, +0.647 ns).

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 8.4771 ns at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | partition -1.261 ns after the ECO stage (63 endpoints, TNS -14.45 ns; -2.590 ns in run 29), recovery -0.102 ns; top -0.286 ns (13 endpoints, `sb_ready` to `sb_data`), extracted | runs 39, 33 |
| hold | 0 at every corner, 0.05 ns uncertainty | partition -0.011 ns at typical, -0.007 ns at fast (2 endpoints at an SRAM input); top met (+0.079 ns) | runs 39, 33 |
| throughput | `symbol_cycles` at most 24,576 | 24,576 | bench `workload` |
| cells per partition | 17,000 planned (34,000 limit) | 16,715 logic cells at `NUM_MULT` = 5 | synthesis of 2263e5f |
| cells at the top | 14,000 planned, restated as 15,400 | 15,213 logic cells | synthesis of 58d1d57 |
| partition utilization | 53% at RTL freeze | 53.7% in 900.00 x 1,415.40 um | run 26, `make utilization` |
| die | about 2:1, long east-west | 3,759.84 x 1,677.74 um, 2.24 : 1 | run 28 |
| channels | at most 40 um | 39.84 um | run 28 |
| static IR drop | 24 mV (2%) at 1.25x virus power | 10.55 mV (0.88%) worst over the whole block, top 9.79 mV plus partition 0.98 mV, at 1.25 times the workload's power (215 mW in all) | `make ir-rake_top` on the databases of runs 27 and 28, with the power of runs 29 and 30 |
| routing, DRC | no overflow, DRC and LVS clean | partition: 6 router markers (4 at its south pins, 2 on `clock_spine_1`) and 7 M2.b at its south pins, LVS clean; top: one router marker, 41 M2.b and 3 M4.b at the partitions' south pins, 12,288 off-grid markers inside the kit's SRAM cells (a `tool:` row), LVS open at 11 partition pins | runs 39, 33 |
| coverage | 90% of lines and branches | partition 100% and 100% with both benches (99.1% and 99.0% by the top's bench alone); top passes | run 29, `make test` |
| mutants | 85% of 30, 70% of 20 in control | partition 27 of 30 and 16 of 20 with both benches, 14 of 20 (70%) in control by the top's bench alone, which binds at a release; top passes | changed RTL, `signoff run --only mutants` |

## What is closed and what is open

Closed:
- Specification, bit-exact reference model (`model/`) and the test inputs it
  generates (`tests/cases/`).
- RTL of both levels, frozen at 58d1d57, with full scan ports, clock gates
  and SRAM wrappers.
- The self-checking top bench (`tb/rake_tb.sv`, ten runs against the model,
  the APB protocol run `apb_protocol` among them)
  and the partition bench (`tb/finger_tb.sv`, four runs at the partition's
  own ports). Lock, design, bench, coverage and mutants pass at both levels.
- The flow from RTL to GDS at both levels, by `make`: the partition's logic
  in three bands with every net between bands cut at gateway buffers on the
  spine (`runs/rake_finger_spine_gateways.rst`), clock trees, repair, global
  and detailed route, antennas, an ECO stage on the routed database's own
  extraction (`runs/rake_finger_eco.rst`), fill, GDS, and the partition's
  views, one corner a session.
- Equivalence and the RTL comparison pass at both levels: the partitions'
  `scan_in` pins, rewired by the chains, are held at 0 as `scan_en` is, and
  the correlator's `sum` registers, which synthesis renames, are listed as
  such.
- Own checks, each shown failing on a bad input: the four-state Icarus run,
  scan shift through every chain (4 in the partition, 17 at the top), the
  decode run at `NUM_MULT` 5 and 12, utilization (53.7%), clock insertion
  delay and port-register skew (partition 0.425 ns from the mean at slow
  against 0.5 ns), the static IR drop with its maps
  (`runs/ir_rake_top_vdd.png`) and the top's pin grid apart from the kit's
  SRAM cells (`make pin-grid`, standing in for sign-off's off-grid item).
  All pass on the routed databases of runs 27 and 28 but flat timing across
  the hierarchy, which fails on the partition's own paths (setup -2.587 ns,
  hold -0.115 ns before the ECO stage); every path that crosses a partition
  boundary has positive slack (setup +0.244 ns, hold +0.032 ns). The own
  checks were not run again on the ECO'd partition.

Open (every sign-off miss is a row in `signoff/pending`):
- Partition: run 49 (flow of 7feab3d) reaches +0.049 ns at global route but
  -0.468 ns extracted after detailed route, and -1.403 ns after the ECO
  stage, on `pool.product` and `beamformer.product_re_re` (12 by 12
  products). The ECO stage's incremental route still loses more than its
  repair gains; 17 antenna nets remain after its route (its antenna rounds
  are off, DRT-0352). Not yet judged by `signoff run`; run 39's figures stand
  in the pending rows.
- The estimate-to-extraction gap is 0.52 ns on the worst path of run 49
  (0.15 ns aimed at), table in `runs/rake_finger_closure.rst`.
- The top has not been rebuilt against the new partition; its changes of
  this pass are judged at global route only (run 50). Its pending rows
  (slack, electrical, clocks, LVS, routing, M2.b, M4.b) hold run 33's
  figures with what run 50 shows.
- The off-grid Metal1 pin shapes inside the kit's SRAM cells stay a `tool:`
  row: the partition GDS keeps the kit's cells under their own names, and
  the kit's own SRAM GDS files hold the shapes.
- Control mutants by the top's bench alone are at 70%, exactly the release
  bar; the six survivors are unreachable from the top's ports.

## Use

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest, as installed with the IHP SG13G2 kit under `$PDK_ROOT`
and the OpenROAD flow platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its checks, the early sign-off runs and the four-state check |
| `make gds-rake_finger`, `make views`, `make gds-rake_top` | each level to GDS, and the partition's abstract and timing views |
| `make signoff` | both levels to GDS, `signoff run --record` on each, then the own checks (hours) |
| `make own-checks`, `make own-checks-fault` | the project's own checks, and each on a bad input |
| `make eco-rake_finger`, `make eco-rake_top` | the ECO stage alone, from the routed database |
| `python3 model/make_cases.py --out tests/cases` | regenerates the test inputs |

`build/` holds every result and can be a link to a cache folder; `make`
rebuilds everything from committed files.
