# Rake demodulator

This block is the reverse-link space-time rake demodulator of a four-antenna
CDMA base-station modem, in IHP SG13G2 at 117.9648 MHz (96 clocks per chip at
1.2288 Mcps). It keeps a 1,024-chip window of the four antennas' samples,
despreads 64 users at four delays each, combines the antennas with adaptive
complex weights, adds the fingers, decides each 64-ary Walsh symbol with a fast
Hadamard transform and sends six soft bits per symbol to the deinterleaver.
It is built as a partition, `rake_finger` (one finger for each of 64 users,
five SRAMs), placed four times under the top `rake_top`.

![The partition after its clock tree: five SRAMs flush west, three logic bands, the spine on the east](runs/rake_finger_cts.png)

The specification is in `doc/`: `plan.rst` (the design, its arithmetic,
floorplan, clocking and the sizes derived), `interface.rst` (every port and
register, and the outcome wherever requests meet), `integration.rst` and
`design_review.rst`. The run records are in `runs/`.

## Status

Figures come from the runs named in the last column, whose commits
`runs/table.rst` gives, from synthesis of commit b283220 (the last RTL
change), and from `make test` on commit 066be76 (the bench as it stands).
The block is **not signed off**. Neither level has been routed to GDS, so the
sign-off command has judged the function checks (lock, design, bench,
coverage, size, mutants) and the early constraint checks, and every layout,
timing and deck check stands open in `signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 8.4771 ns at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | partition +0.254 ns after its tree; top +0.105 ns at global route after repair | runs 12, 16 (no extraction) |
| hold | 0 at slow and fast, 0.05 ns uncertainty | partition +0.053 ns after its tree; top +0.052 ns at global route after repair | runs 12, 16 |
| throughput | `symbol_cycles` at most 24,576 | 24,576 | bench `workload` |
| cells per partition | 17,000 planned | 16,908 logic cells at `NUM_MULT` = 5 | flow synthesis of b283220, the last RTL change |
| cells at the top | 14,000 planned, restated as 15,400 | 15,415 logic cells | flow synthesis of b283220, the last RTL change |
| partition utilization | 53% at RTL freeze | 49.2% in the 900 x 1,450 um outline (before the tree) | `make utilization` |
| die | about 2:1, long east-west | 3,759.84 x 1,712.34 um, 2.20 : 1 | run 7 |
| channels | at most 40 um | 39.84 um | run 7 |
| static IR drop | 24 mV (2%) at 1.25x virus power | not measured | |
| routing | no overflow, DRC and LVS clean | partition: global route overflows the east spine (16,521); top: no overflow, detailed route with no router marker, no fill or GDS yet | runs 13, 16, 18 |
| mutants | 85% of 30, 70% of 20 in control | top 27 of 30 and 18 of 20; partition 26 of 30 and 12 of 20 | `make test` |

## What is closed and what is open

Closed:
- Specification, bit-exact reference model (`model/`) and the test inputs it
  generates (`tests/cases/`).
- RTL of both levels, with full scan ports, clock gates and SRAM wrappers.
- The self-checking bench (`tb/rake_tb.sv`), nine runs against the model;
  `signoff run --only lock,design,bench,mutants` passes at the top and is
  open at the partition (control mutants).
- Constraints by mode, the Tcl flow through clock trees at both levels and
  global route at the top, the floorplan and scan-target check, and the early
  sign-off runs.
- Own checks: a four-state Icarus run, scan shift simulation of every chain,
  the decode run at `NUM_MULT` 5 and 12, and the utilization figure, each
  shown failing on a bad input.

Open (every sign-off miss is a row in `signoff/pending`):
- Routing of the partition: the east spine lacks vertical tracks for the
  roughly 500 nets between logic bands that each SRAM pair forces into it
  (run 13). The plan's answer, sending slot-rate data such as the weights
  across the spine over several cycles, or a wider spine, is the next step.
  Until then there is no GDS, hand-off view from a routed block, extracted
  timing, power, IR drop, DRC or LVS.
- `scan_en` reaches every scan flop unbuffered at both levels (fanout far over
  the limit of 8), since repair treats it as constant under case analysis.
- Gate simulation of the partition (an assertion evaluated before reset), the
  partition's control mutants, flat timing across the hierarchy, the IR-drop
  maps before and after the ECO, and the RTL freeze with the 53% outline.

## Use

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest, as installed with the IHP SG13G2 kit under `$PDK_ROOT`
and the OpenROAD flow platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's tests, `signoff run --only lock,design,bench,mutants` at both levels, the partition through global placement with its checks, the early sign-off runs and the four-state check |
| `make` | both levels placed and the partition's views |
| `make own-checks`, `make own-checks-fault` | the project's own checks, and each on a bad input |
| `python3 model/make_cases.py --out tests/cases` | regenerates the test inputs |

`build/` holds every result and can be a link to a cache folder; `make`
rebuilds everything from committed files.
