# Rake demodulator

This block is the reverse-link space-time rake demodulator of a four-antenna
CDMA base-station modem, in IHP SG13G2 at 117.9648 MHz (96 clocks per chip at
1.2288 Mcps). It keeps a 1,024-chip window of the four antennas' samples,
despreads 64 users at four delays each, combines the antennas with adaptive
complex weights, adds the fingers, decides each 64-ary Walsh symbol with a fast
Hadamard transform and sends six soft bits per symbol to the deinterleaver.
It is built as a partition, `rake_finger` (one finger for each of 64 users,
five SRAMs), placed four times under the top `rake_top`.

![The top placed: four partitions along the north, the band along the south](runs/rake_top_place.png)

The specification is in `doc/`: `plan.rst` (the design, its arithmetic,
floorplan, clocking and the sizes derived), `interface.rst` (every port and
register, and the outcome wherever requests meet), `integration.rst` and
`design_review.rst`. The run records are in `runs/`.

## Status

The figures below come from commit `FIGURE_COMMIT` unless a row names a run.
The block is **not signed off**: no level has been routed to GDS yet, so the
sign-off command has judged only the function and constraint checks.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 8.4771 ns at slow, 1.08 V 125 C, 5% OCV | placed: +0.449 ns partition, +0.819 ns top; after the partition's tree +0.354 ns setup, +0.053 ns hold | runs 6, 7, 9 (ideal or built clocks, no extraction) |
| throughput | `symbol_cycles` at most 24,576 | 24,576 | bench `workload` |
| cells per partition | 17,000 planned | 16,601 logic cells at `NUM_MULT` = 5 | trial synthesis, `runs/` |
| cells at the top | 14,000 planned | 15,415 logic cells | synthesis of commit `FIGURE_COMMIT` |
| partition utilization | 53% at RTL freeze | 49.2% of 718,820 um2 in the 900 x 1,450 um outline | `make utilization` |
| die aspect | about 2:1, east-west | 3,759.84 x 1,712.34 um, 2.20 : 1 | run 7 |
| channels | at most 40 um | 39.84 um | run 7 |
| static IR drop | 24 mV (2%) at 1.25x virus power | not measured | |
| routing, DRC, LVS | clean | not reached: the partition's global route overflows in the spine | run 10 |

## What is closed and what is open

Closed:
- Specification, bit-exact reference model (`model/`) and the test inputs it
  generates (`tests/cases/`).
- RTL of both levels, with full scan ports, clock gates and SRAM wrappers.
- The self-checking bench (`tb/rake_tb.sv`), nine runs against the model;
  `signoff run --only lock,design,bench` passes at both levels.
- Constraints by mode, the Tcl flow through placement at both levels, the
  floorplan and scan-target check, and the early sign-off runs.
- Own checks: a four-state Icarus run, scan shift simulation of every chain,
  the decode run at `NUM_MULT` 5 and 12, and the utilization figure, each
  shown failing on a bad input.

Open (the pending list is `signoff/pending`):
- Routing of the partition: the east spine lacks vertical tracks for the nets
  between the logic bands (run 10). Nothing is routed, so GDS, hand-off views
  from a routed block, extracted timing, power, IR drop, DRC and LVS are open.
- The RTL is not frozen; the outline follows from 53% at freeze.
- Flat timing across the hierarchy has no script yet.
- The IR-drop maps of the power-virus run, before and after the ECO.

## Use

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest, as installed with the IHP SG13G2 kit under `$PDK_ROOT`
and the OpenROAD flow platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's tests, `signoff run --only lock,design,bench,mutants` at both levels, the partition through global placement with its checks, and the early sign-off runs |
| `make` | both levels placed and the partition's views |
| `make own-checks`, `make own-checks-fault` | the project's own checks, and each on a bad input |
| `python3 model/make_cases.py --out tests/cases` | regenerates the test inputs |

`build/` holds every result and can be a link to a cache folder; `make`
rebuilds everything from committed files.
