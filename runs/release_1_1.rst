=====================================
Release 1.1: the release run (run 98)
=====================================

The release run is ``make release`` at commit 9af7b10, from a clean clone
with an empty build folder, in an empty environment but for the tools'
paths::

    git clone main REL/src; cd REL/src; ln -s REL/build build
    env -i PATH=... HOME=REL/home FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
      make -j3 THREADS=8 SIGNOFF_JOBS=8 release

from 22:48 UTC on 2026-12-24 to 03:09 UTC on 2026-12-25 (4 h 20 min),
at 8 threads a stage. Every stage of both levels ran, from synthesis to
the power-virus ECO and the hand-off views. ``make release`` exited with
an error: two ``--release`` verdicts failed, and two own checks (below).
The clone's checkout held no file that git did not know after the run.

Every database of the run but one is byte-identical to those of the working
checkout's build of the same flow (runs 83, 85, 90 and 92 of
``runs/release_1_1_main_build.rst``): the partition from synthesis to clock
tree and from detailed route to the ECO stage, final and power-virus ECO,
the partition's views, and the top from global placement to final and its
power-virus ECO, netlists and DEF included. The partition's global-route
database alone differs, in size by 44 bytes, with the same log and figures,
and the route that follows from it is identical. The top's run 85 had itself
repeated in run 87, so the top now repeats from committed files in three
builds (V7). Sign-off's ``--record`` wrote the same ``runs/signoff.csv`` as
runs 84, 86, 91 and 94.

Verdicts
========

Runs 99 to 102 are ``make release``'s four sign-off runs (``signoff run
--record``), and runs 103 to 106 its four ``signoff run --release`` runs,
one after another on the same databases. The run's own lines:

.. code-block:: text

    SIGNOFF PASS rake_finger: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rake_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS rake_finger_pv: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS rake_top_pv: 30 passed; not applicable: lock, rebuilt, faults, record
    == signoff --release rake_finger
    SIGNOFF PASS rake_finger: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    == signoff --release rake_top
    SIGNOFF PASS rake_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    == signoff --release rake_finger_pv
    SIGNOFF FAIL rake_finger_pv (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults
    == signoff --release rake_top_pv
    SIGNOFF FAIL rake_top_pv (not signed off): 30 passed; failed: levels; not applicable: lock, rebuilt, faults
    not released: rake_finger_pv
    not released: rake_top_pv

=========================  ============  ===========  ==============  =====
configuration              sign-off      run          ``--release``   run
=========================  ============  ===========  ==============  =====
``rake_finger``            SIGNOFF PASS  99           SIGNOFF PASS    103
``rake_top``               SIGNOFF PASS  100          SIGNOFF PASS    104
``rake_finger_pv``         SIGNOFF PASS  101          SIGNOFF FAIL    105
``rake_top_pv``            SIGNOFF PASS  102          SIGNOFF FAIL    106
=========================  ============  ===========  ==============  =====

The lock check is not applicable in these runs: the clean clone stood
where no lock folder lies beside it. ``signoff lock`` in the working
checkout of the same commit passes (``LOCK PASS``, 0 of 2 locked files
missing or changed), and both limits files of the clone are byte-identical
to the locked ones.

Six of the eight verdicts pass. Run 105 failed on the control mutants
alone: 13 of 20 caught by the top's bench, against 14, with mutant 90 left
a survivor. Run 103, twenty minutes earlier on the same RTL and bench,
proved the same mutant equivalent in 12.2 s and caught 14 of 20. In run
105 the prover's log for mutant 90 stops after its first step, about 7 s
after it started, with no verdict; its limit is 20 s of processor time.
Run 106 failed only on its levels check, which reads run 105's verdict.
The partition's ``--record`` run (99), which counts the partition's own
bench too, also left mutant 90 a survivor (15 of 20 there, against 14).
This is finding V1: the release verdict of the partition rests on one
prover decision, and ``make release`` of release 1.1 failed on it.

Run 108 judged the partition's power-virus configuration again with
``signoff run --release`` on the same databases after the release run,
from 03:14 to 03:23, with nothing else running on the machine: SIGNOFF
FAIL again on the control mutants alone, 13 of 20, mutant 90 again left a
survivor, its prover's log again stopping after the first step, 6 s after
it started. So the machine's load is not the whole cause. The top's
power-virus configuration was not judged again, since its levels check
reads that verdict; its run was stopped.

Figures
=======

Sign-off's figures of runs 99 to 102, against release 1.0's (runs 69,
70, 76 and 77):

=============================  ===============  ===============
figure                         release 1.0      release 1.1
=============================  ===============  ===============
partition setup, slow          +0.051 ns        +0.031 ns
partition hold, fast           +0.051 ns        +0.112 ns
partition cell area            429,801 um2      445,682 um2
partition wire                 1,856,400 um     1,925,200 um
partition clock-pin slew, typ  94 ps            121 ps
top setup, slow                +0.573 ns        +0.131 ns
top hold, fast                 +0.063 ns        +0.021 ns
top cell area                  565,735 um2      575,916 um2
top wire                       2,338,900 um     2,415,100 um
top clock-pin slew, typ        88 ps            104 ps
partition after its ECO        +0.047, +0.053   +0.030, +0.112
(setup, hold)
top after its ECO              +0.569, +0.062   +0.124, +0.018
(setup, hold)
power of one copy, workload    177.0 mW         177.8 mW
static drop, top, workload     6.38 mV          6.41 mV
=============================  ===============  ===============

Cells: sign-off's ``all_levels_cells`` is 80,737 (4 x 16,381 + 15,213
logic cells), and the block places 4 x 26,050 + 27,282 = 131,482 cells,
1,376 of them spares and their ties.

Own checks
==========

Within the same ``make release``, on the same databases::

    fourstate: 17194 passed, 0 failed
    scan-shift-rake_finger: 4 passed, 0 failed
    scan-shift-rake_top: 17 passed, 0 failed
    bench NUM_MULT=5: pass            bench NUM_MULT=12: pass
    utilization: FAIL, utilization 56.9% outside the frozen outline's 53% +- 3
    flat func slow: setup 0.024 ns (0 violating), hold 0.196 ns (0 violating), across partitions setup 0.483 ns, hold 0.401 ns, pass
    flat shift slow: setup 6.362 ns (0 violating), hold 0.283 ns (0 violating), across partitions setup 17.404 ns, hold 0.401 ns, pass
    flat func fast: setup 2.981 ns (0 violating), hold 0.021 ns (0 violating), across partitions setup 2.981 ns, hold 0.073 ns, pass
    flat shift fast: setup 7.402 ns (0 violating), hold 0.021 ns (0 violating), across partitions setup 18.742 ns, hold 0.073 ns, pass
    clocks-rake_finger: pass          clocks-rake_top: pass
    check_spares rake_finger: pass    (final and power-ECO'd databases; farthest register 102.5 um)
    check_spares rake_top: pass       (final and power-ECO'd databases)
    ir-rake_finger: pass              (own drop VDD 0.84 mV, VSS 0.81 mV; after the ECO 0.77 and 0.66 mV)
    ir-rake_top: pass                 (whole block VDD 12.34 mV, VSS 10.91 mV; after the ECO 10.87 and 9.80 mV)
    hot-spots-rake_finger: FAIL, 2 targets not met
    hot-spots-rake_top: pass
    check_handoff rake_finger: PASS, 11 views
    check_handoff rake_top: PASS, 11 views
    pin_grid: 3072 off the 5 nm grid in the kit's SRAM cells (RM_IHPSG13_1P_BLDRV), 0 elsewhere
    views-correlate: PASS, 294 groups within 20 ps, worst +2.9 ps (rake_top fast apb_slverr output_max)

The partition's hot spots after its power-virus ECO::

    spot            rail    before   after   change  target
    worst           VDD      0.836   0.770    -7.9%     -8%  FAIL
    worst           VSS      0.809   0.656   -18.9%     -8%  met
    band_n_centre   VDD      0.836   0.670   -19.9%     -8%  met
    band_n_centre   VSS      0.809   0.607   -25.0%     -8%  met
    band_n_east     VDD      0.602   0.534   -11.3%     -5%  met
    band_n_east     VSS      0.730   0.656   -10.1%     -5%  met
    band_s          VSS      0.576   0.531    -7.8%     -8%  FAIL
    south_clock     VDD      0.424   0.386    -9.0%     -5%  met
    south_edge      VSS      0.734   0.309   -57.9%    -20%  met

The top's eight targets are all met (whole block VDD -11.9%, VSS -10.2%,
against 5%). The pin-grid figure is a record, not a pass or fail.

The costs against release 1.0
=============================

Every margin is positive, and setup and hold are smaller than release
1.0's at both levels but the partition's hold. Each level's repair stops
once every path has 0.05 ns of setup margin (``repair_timing
-setup_margin 0.05`` after the tree, at global route and in the ECO
stage), so a release keeps what its placement gives above that, and
release 1.0's +0.573 ns at the top was not a target. What was read:

* Top setup, 0.44 ns. One endpoint, ``band[1].u_band.sum_re[15]``; the
  next has +0.457 ns. The path starts at ``u_finger1``'s ``bf_re[1]``,
  which the partition's slow view now gives 0.26 ns later than release
  1.0's (4.096 against 3.835 ns at its smallest load). In the partition
  the port register drives 43 fF and its output buffer, an
  ``sg13g2_buf_1``, 46 fF to the pin (4.757 ns from the clock edge in
  sign-off's timing of the partition, ``report_checks -to bf_re[1]`` on
  run 84's database). That port has 2.21 ns of slack against the
  partition's output budget, which leaves 60% of the period (5.09 ns)
  outside the partition, so nothing in the partition's flow asks for a
  faster output. At the top, the band's adder ends in an
  ``sg13g2_xnor2_1`` that drives 66 fF (0.84 ns, slew 0.86 ns) and a
  ``buf_4`` that drives 145 fF to the register (0.61 ns). The top's path
  from the pin to the register takes 5.85 ns, more than those 5.09 ns;
  sign-off does not judge whether the levels' budgets match. A tighter output budget on
  ``bf_*`` would make the partition's repair mend the port; it was not
  tried.
* Partition setup, 20 ps. The worst path runs from ``codes.long_mask[16]``
  across the spine into ``despreader.sum_im[2][5]``, in band M beside the
  spine, where the spare clusters and the fanout trees now stand and
  placement is densest. The ECO stage's repair, which keeps the kit's slew
  limits, stops at +0.094 ns on its estimate, and the route takes 63 ps
  of it (``runs/spare_cells.rst``, The ECO stage's route).
* Top hold, 42 ps. Sign-off's worst hold is in ``shift`` mode at fast,
  between ``band[3].u_band.dec_index_in[4]`` and ``band[2]``'s; hold
  repair stops at its own margin. In ``func`` mode at fast it is +0.021
  ns as well.
* Flat hold at fast, 29 ps: +0.021 ns in both modes. Its path was not
  read.
* Partition utilization, 1.4 points (below).

Partition utilization
=====================

``make utilization`` reads the placed partition at 56.9% of the area
beside the SRAMs without its spares, against 53% +- 3 at the frozen
outline, and release 1.0 placed 55.5%. The placed databases of release 1.0
and of this build, counted by ``scripts/cell_area_by_kind.tcl`` by the
name that each stage gives its cells and by master:

=================================  ==================  ==================
cells of the placed partition      release 1.0         release 1.1
=================================  ==================  ==================
buffer chains of placement's       1,657 (12,518 um2)  484 (3,883 um2)
trial repair (``place*``), mostly
``sg13g2_buf_1``
fanout trees rebuilt from them     --                  1,244 ``buf_4``
(``place_tree*``)                                      (18,057 um2)
spares and their ties              --                  256 (4,273 um2)
other repair buffers               1,125 (14,608 um2)  1,150 (15,125 um2)
synthesis's gates and flops        17,544 (327,926     17,544 (328,034
                                   um2)                um2)
tie cells                          3,661 (26,570 um2)  3,661 (26,570 um2)
all                                23,987 (381,621     24,339 (395,942
                                   um2)                um2)
=================================  ==================  ==================

The trees (``flow/lib/fanout.tcl``, since 802b02c) take a ``buf_4`` at
every node, and turned 145 chains of 1,173 buffers into trees of 1,244:
9,422 um2 more, about 1.4 points of the partition's free area. They were put in
because a chain of seven on ``despreader.half_delay`` put 3.5 ns on its
loads (run 81), and they took global route from -0.392 to -0.270 ns (run
82). A trial (run 107) built the partition of 9af7b10 again up to global
route, outside the release run at 4 threads, with one change to
``fanout_tree``: ``sg13g2_buf_2`` at the leaves, which drive the loads,
and ``buf_4`` above them. The trees fell from 18,057 to 11,884 um2, and
the placed partition to 56.0% without spares, still a hair outside the
window (``make utilization`` fails on it). Timing at global route held:
-0.246 ns against -0.270 ns (run 82's, the same stage of this release's
flow), hold +0.080 ns at fast. The change was not taken into release 1.1,
whose flow was fixed when its release run started, and the trial went no
further than global route.

A second trial (run 109, the same way, at 4 threads up to global route)
took ``sg13g2_buf_1`` at the leaves. The trees fell to 9,859 um2, the
placed partition to 55.8% without spares (56.4% with them), inside the
window, and ``make utilization`` passes on it. Global route gave -0.080 ns
at slow, hold +0.062 ns at fast and no overflow, better than run 82's
-0.270 ns; why the smaller leaves time better was not read. Its detailed
route and ECO stage were started after this record and are not part of
it. The change is for the next release, once the partition closes with
it.

Findings of the release review
==============================

* S, spare cells: in place at both levels, intact on both final and
  power-ECO'd databases of this run (``make spares-LEVEL``, which was seen
  to fail on a copy with one spare removed and on one with an input left
  open): 32 clusters, 224 spares and 32 ties in the partition, 44
  clusters, 308 spares and 44 ties at the top, every register within
  102.5 um and 106.5 um of a cluster. Their places, types and tie nets
  are in ``runs/spare_cells.rst`` and ``doc/integration.rst``.
* V1, control mutants at a release: not met. 13 of 20 with mutant 90
  counted as a survivor, against 15; the release run failed on it (run
  105), and so did a run by hand on the same databases (run 108). The survivors and why no traffic through the top's ports shows
  them are in ``runs/control_mutants.rst``.
* V2, timing models: met. Every hand-off model is within 2.9 ps of its
  netlist and SPEF (294 groups, both levels, three corners), and the top's
  hold uncertainty into the partitions is 0.08 ns, down from 0.25.
* V3, power-virus hot spots: both targets met (SRAM clock root -9.0%
  against 5%, south edge VSS -57.9% against 20%), and the top's DRC
  passes beside the new edge stacks (runs 102, 106). Two other partition
  targets miss by 0.1 and 0.2 points.
* V4, ``make release``: this run. It fails, on V1 and on the two own
  checks.
* V5, records: cell counts by both of sign-off's measures in the README;
  pin pitch 2.10 um on the west and east edges.
* V6, flow hygiene: no stray file in the clone after the run; one
  extraction procedure for both ECO stages; GDS streams follow content.
* V7, repeatability: the whole build repeats the working checkout's
  byte for byte (above).

Not run
=======

* No second ``make release``. The partition's power-virus configuration
  was judged again by hand on the same databases (run 108), which is not
  the release command, and the top's was not.
* The flat timing check reads the closed databases, not the power-ECO'd
  ones, which the sign-off runs time.
* The partition's hot-spot boxes were not drawn again around this
  database's worst drops.
* The trials of runs 107 and 109 were judged at global route; neither was
  routed within this record.
