# Rake demodulator

This block is the reverse-link space-time rake demodulator of a four-antenna
CDMA base-station modem, in IHP SG13G2 at 117.9648 MHz (96 clocks per chip at
1.2288 Mcps). It keeps a 1,024-chip window of the four antennas' samples,
despreads 64 users at four delays each, combines the antennas with adaptive
complex weights, adds the fingers, decides each 64-ary Walsh symbol with a fast
Hadamard transform and sends six soft bits per symbol to the deinterleaver.
It is built as a partition, `rake_finger` (one finger for each of 64 users,
five SRAMs), placed four times under the top `rake_top`.

![The routed top: four partitions over the band, drawn from the GDS (active, poly and Metal4)](runs/rake_top_gds.png)

![The routed partition: five SRAMs flush west, three logic bands, the spine on the east](runs/rake_finger_final.png)

The specification is in `doc/`: `plan.rst` (the design, its arithmetic,
floorplan, clocking and the sizes derived), `interface.rst` (every port and
register, and the outcome wherever requests meet), `integration.rst` and
`design_review.rst`. The run records are in `runs/`.

## Status

The figures below come from runs 52 to 60 (flows of fd66a40 to f1814c4,
`runs/table.rst`), on the databases that `make` builds from commit f1814c4.

RTL freeze was declared at commit 58d1d57, with the partition outline of
900.00 x 1,415.40 um sized to 53.7% utilization on the frozen netlist's
placement (`doc/plan.rst`, RTL freeze). Three changes in the partition
followed it, each with a report as its reason and a review
(`doc/design_review.rst`): the correlator's accumulator and the weight
update's sum are split by a register, and the partition's reset is retimed
by one flop.

**The partition `rake_finger` is signed off**: `signoff run
signoff/rake_finger.toml --record` gives SIGNOFF PASS on run 55's database
and GDS (run 56, flow of b13e1dc), with every check, DRC with its extra
rules among them. The flow now estimates wires with the resistance and
capacitance fitted to the extraction, scaled per corner as sign-off reads
them, so global route predicted the routed slack within 0.06 ns
(`runs/rake_finger_closure.rst`).

**The top `rake_top` is not signed off.** It was rebuilt against run 55's
views (runs 57 and 59, flow of f1814c4). Its sign-off run of record (run 60,
on run 59) passed 27 checks, DRC, LVS, slack, electrical, routing, antenna
and levels among them, and gives SIGNOFF FAIL on two: the gate-level runs
from seed 1 (a bench fault, fixed since: 20 of 20 pass with the bench of
b95b353, run separately) and the static drop on VDD (1.046% against
1.0%, along the band's top row, whose rail the band's trunks do not reach).
Its clock check stays open on one pin.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 8.4771 ns at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | partition +0.051 ns, top +0.625 ns (sign-off, both modes) | runs 56, 60 |
| hold | 0 at every corner, 0.05 ns uncertainty | partition +0.051 ns at fast; top +0.053 ns at fast by sign-off; flat timing -0.061 ns at fast on 58 endpoints within a level (+0.027 ns across the partition boundary) | runs 56, 60, `make flat-timing` |
| throughput | `symbol_cycles` at most 24,576 | 24,576 | bench `workload` |
| cells per partition | 17,000 planned (34,000 limit) | 16,381 logic cells, 25,697 placed | run 56 |
| cells at the top | 14,000 planned, restated as 15,400 | 15,213 logic cells | synthesis of 58d1d57 |
| partition utilization | 53% at RTL freeze | 55.5% of the standard-cell area | run 55, `make utilization` |
| die | about 2:1, long east-west | 3,759.84 x 1,677.74 um, 2.24 : 1 | run 59 |
| channels | at most 40 um | 39.84 um | run 59 |
| static IR drop | 24 mV (2%) at 1.25x virus power | partition 0.84 mV by sign-off and 1.05 mV by `make ir-rake_finger`; top 12.5 mV (1.046%, over sign-off's 1.0%) on the band's top row, every other row under 3.3 mV | runs 56, 60 |
| routing, DRC | no overflow, DRC and LVS clean | no router marker, DRC, antenna or LVS fault at either level | runs 56, 60 |
| coverage | 90% of lines and branches | partition 100% and 99.7% | run 56 |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 75% in control | run 56 |

## What is closed and what is open

Closed:
- Specification, bit-exact reference model (`model/`) and the test inputs it
  generates (`tests/cases/`).
- RTL of both levels, frozen at 58d1d57, with full scan ports, clock gates
  and SRAM wrappers.
- The self-checking top bench (`tb/rake_tb.sv`, ten runs against the model,
  the APB protocol run `apb_protocol` among them)
  and the partition bench (`tb/finger_tb.sv`, four runs at the partition's
  own ports). The unit bench judges the weight update's latency at
  `NUM_MULT` 5, 8 and 12 (`tests/unit/finger/run.sh`).
- The flow from RTL to GDS at both levels, by `make`, with wire estimates
  fitted to the extraction (`scripts/fit_layer_rc.py`), an ECO stage on the
  routed database's own extraction, fill, GDS and the partition's views, one
  corner a session.
- The partition: SIGNOFF PASS (run 56, with the bench of b13e1dc; bench,
  coverage and mutants pass again at both levels with the bench of b95b353).
- The off-grid Metal1 pin shapes inside the kit's SRAM cells, a `tool:` row
  before: sign-off 1.6d judges the top's DRC with the partition as a black
  box, and nothing fails there any more, so the row is gone; `make pin-grid`
  still finds them only inside the kit's SRAM cells.
- Own checks on runs 55 and 59: scan shift through all 4 and 17 chains,
  utilization, the partition's static drop, clock insertion and
  port-register skew at both levels, and the top's pin grid outside the
  kit's SRAM cells pass.

Open (every sign-off miss is a row in `signoff/pending`):
- Top: the static drop on the band's top row (1.046%): the band's
  TopMetal1 trunks under the partitions end at y = 234.99 um and leave the
  VDD rail at 238.14 um fed only from the channel trunks; one clock pin at
  202 ps against 150 ps at typical; a full `signoff run` with the bench of
  b95b353 (its gate-level runs pass alone).
- Flat timing (`make flat-timing`) fails at fast: -0.061 ns on 58 endpoints
  inside a level. Paths across the partition boundary pass (+0.027 ns) since
  the top's ECO repairs them with 0.19 ns more hold, by which the
  partition's fast view underrates flat timing's hold at its inputs; the
  view itself is not corrected.
- Issue 10 (power-virus ECO, hand-off views, release) is in progress.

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
| `make signoff` | both levels to GDS, `signoff run --record` on each, then the own checks (hours) |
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
