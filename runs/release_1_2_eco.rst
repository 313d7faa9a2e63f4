====================================================
Release 1.2: the metal-only ECO in the working build
====================================================

Run 151 is the metal-only ECO of the configuration port's read handshake
(the plan, section Release 1.2), built by make at 021c1f6 in the working
build, on release 1.1's databases as make rebuilds them (run 148's, byte
for byte those of release run 150), then signed off with ``--record`` on
``rake_finger_eco`` and ``rake_top_eco`` and judged by the ECO's own
checks. The release run of release 1.2 is not part of this record.

The patch
=========

``make eco-patch`` compared 10,488 register, macro and port inputs of the
patched synthesis with release 1.1's under 512 random states. Fourteen
correlator sum bits carry other names in the patched synthesis and were
paired by their next state first. One input differs::

  14 registers paired by next state: correlator.sum[1][0]$_DFFE_PP_=correlator.sum[0][14]$_DFFE_PP_ ...
  10488 register, macro and port inputs compared on 512 random states, 1 differ
  config_port.ready_next: 6 leaves: access_valid$_DFF_PN0_/Q config_port.count[0]$_DFF_PN0_/Q ...
  config_port.ready_next: 11 distinct functions in the released netlist over these leaves
  config_port.ready_next: 2 patches of 1 gate(s), first: sg13g2_and2_1 of _13383_ (_17757_/Y)
    and config_port.ready_next (_20472_/Y)

``_17757_`` is the ``NOR3`` of ``read_stage`` that the request logic already
uses, so the patch is one ``sg13g2_and2_1`` between the old ``ready_next``
and ``cfg_ready``'s D pin. The two patches differ only in which input takes
which net.

Spares and route
================

The stage tried the patch on the nearest free ``sg13g2_and2_1`` first,
with the four touched nets (the new output, the two nets that the gate
reads and the spare cluster's tie net) routed in a session of their own
from the DEF and every other net held. A route that leaves a violation
passes the spare over:

=====  ===================  ==================  ===================================================
trial  spare                at (um)             route
=====  ===================  ==================  ===================================================
1, 2   spare_s0_1_and2_1    (231.60, 66.15)     1 Metal2 spacing violation at the spare's input,
                                                against a held wire (``_06081_``), on either pin
3, 4   spare_s1_3_and2_1    (539.28, 153.09)    2 Metal2 shorts against a held wire
                                                (``adapt_bits[49]``)
5      spare_s2_2_and2_1    (460.08, 266.49)    clean: 1,119 um of wire and 70 vias on the four nets
=====  ===================  ==================  ===================================================

The spare taken lies 420 um from ``cfg_ready``'s flop by Manhattan
distance. The nearer spares would route only if neighbouring wires moved,
which the ECO does not allow.

Three ways of routing were tried before this one. A plain incremental
route on the database (``global_route -start_incremental``, then
``detailed_route``) took up every net of every window again (189 violations
after its first iteration) and was stopped. Holding the other nets as
special wires in the database's own session crashed the detailed router as
it wrote its results (signal 11 in ``updateDbAccessPoints``). Routed from
the DEF in a session of its own, the wires could not come back by
``read_def -incremental``, which reads no wiring (FLW-0161), so the stage
now writes each routed path into the database with ``dbWireEncoder``.

``runs/metal_eco_patch.png`` shows the patched region, x = 200 to 560 um
and y = -10 to 300 um, drawn by ``scripts/layout_png.tcl`` from
``build/eco/rake_finger/metal_eco.odb``: the spare, ``cfg_ready``'s flop
on the south edge and the two driving gates in orange, the three routed
signal nets in red.

Partition sign-off
==================

``signoff run signoff/rake_finger_eco.toml --record``: SIGNOFF PASS, 30
checks passed, among them ``frozen`` (7 of 7: base layers, placement,
ports, pins, pin order, outline and clock tree), ``equiv`` against the
patched synthesis, ``rtl``, ``bench`` (13 of 13, the ten runs of the
patched ``finger_tb`` among them), ``gatesim``, ``drc``, ``lvs`` and
``antenna``. The kinds that ``frozen`` keeps do not see the used spare,
which stays in its place at its size on the same base layers, so the table
needs no ``except`` entry. ``netlist`` and ``logic`` are not kept, since
the patch rewires cells by design; ``equiv`` judges the new connections
against the patched synthesis instead. The ECO's goals, set before its run, all hold:

===================  ======  ========
figure               goal    run 151
===================  ======  ========
cells_added          0       0
cells_removed        0       0
cells_moved          0       0
cells_resized        0       0
nets_rerouted        16      4
ir_drop_mv           1.34    0.563
===================  ======  ========

Against release 1.1, whose closed partition read +0.042 ns setup and
+0.050 ns hold before its power-virus ECO (``rake_finger``) and the figures
below after it (``rake_finger_pv``, run 148), the ECO's start:

=================================  ===========  =========
figure                             release 1.1  run 151
=================================  ===========  =========
setup, worst (slow, func)          +0.074 ns    +0.073 ns
hold, worst (fast)                 +0.049 ns    +0.049 ns
power at the workload              47.16 mW     47.20 mW
sign-off drop at the workload      0.56 mV      0.563 mV
=================================  ===========  =========

``scripts/eco/slack_moves.py`` compares every endpoint of the two runs in
both modes at the three corners. 72 endpoint checks moved by more than 10
ps, in these groups (each in ``func`` and ``shift``):

=============================================  ======  ======  =================  ===========
endpoints                                      check   corner  change             worst after
=============================================  ======  ======  =================  ===========
``cfg_ready`` D                                setup   slow    -1,857 ps          +4.849 ns
``cfg_ready`` D                                setup   typ     -1,077 ps          +6.262 ns
``cfg_ready`` D                                setup   fast    -640 ps            +7.037 ns
``cfg_ready`` D                                hold    all     +195 to +615 ps    +0.475 ns
``memory_wdata[44]``, ``weight_word[44]``      setup   slow    -24 ps             +0.566 ns
``memory_wdata[44]``, ``weight_word[44]``      setup   typ     -13 ps             +3.697 ns
``memory_write`` SCD                           both    slow    -19 and +14 ps     +0.794 ns
``adapt_bits[37]``                             setup   slow    -14 ps             +1.627 ns
``cfg_ready`` SCD                              both    slow    +11 and -10 ps     +0.546 ns
``cfg_rdata[45]`` D                            hold    slow    -11 ps             +0.784 ns
30 ``codes`` states, 2 ``chip_index`` bits     setup   slow    -10.5 to -10.7 ps  +1.603 ns
=============================================  ======  ======  =================  ===========

``cfg_ready``'s own path now runs through the spare and 840 um more wire.
The other setup paths start at the request logic, whose ``NOR3`` output
(``_13383_``) now also drives the spare 260 um away, so its edge is slower
by 10 to 25 ps. The hold moves are the new wires' coupling and the
scan-data pins that share those nets. No endpoint moved by more than 10 ps
in the worst group of release 1.1 (``codes.long_mask[31]`` to the
despreader's sums), and the worst setup and hold stand within 1 ps of
release 1.1's.

The partition's own checks: ``make eco-hot-spots-rake_finger`` meets every
hot-spot target of release 1.1 with the same figures as run 150 (worst VDD
0.721 to 0.647 mV, -10.3%; south edge VSS -65.1%), and the drop at 1.25
times the ECO's own workload power is 0.65 mV on VDD and 0.70 mV on VSS.
``make eco-spares`` passes with the used spare left out of the count (255
spares and ties in 32 clusters, the farthest register 102.9 um from a
cluster), and fails as it must with the used spare not listed and with an
unused spare listed (``make eco-spares-fault``). The ECO timing guard
passes on the stage's own report (setup +0.073 ns, hold +0.020 ns at fast
on its own extraction).

The top
=======

The patched partition's abstract is release 1.1's byte for byte. The
partition's timing views, written from the ECO's database, differ from
release 1.1's (which were written from the database before its power-virus
ECO) by the registers' mean clock arrival, 3.610 to 3.620 ns at slow, and
by at most 1.3 ps in any arc.

The first top of the ECO was release 1.1's top database copied unchanged.
Its sign-off passed every check but ``frozen``, which stopped before
comparing::

  ERROR frozen       0 of 1 items passed, 156 s
          error run: frozen.start is the final layout itself

A database that OpenROAD reads and writes again is byte for byte the same,
so the copy cannot be held to release 1.1's top. With the released top's
DEF as the start instead, eight of the nine kinds passed and outline failed
on the core, which a DEF holds only as its rows::

  fail outline: 1 changes: core (was 0.0 0.0 3759.84 241.92, is 0.0 0.0 3759.84 1674.54)

``make metal-eco-top`` now builds the top database again from release
1.1's top DEF around the patched partition's abstract, as a top takes a
changed partition, and gives it the core area that the top's floorplan
makes (the die cut to whole sites and rows, 3,759.84 x 1,674.54 um).
Held to release 1.1's top database, ``frozen`` passes all nine kinds
(logic, netlist, placement, base layers, ports, pins, pin order, outline,
clock tree) with 0 nets rerouted.

``signoff run signoff/rake_top_eco.toml --record`` on that database:
SIGNOFF PASS, 31 checks passed. ``frozen`` passes all nine kinds against
release 1.1's top, ``levels`` finds the patched partition's own PASS on the
same GDS, and ``bench`` passes 16 items, the top bench's twelve runs on
four patched partitions among them (``finger_reads`` the new one). The
goals, set before the run, all hold: no cell added, removed, moved or
resized, 0 nets rerouted, and sign-off's drop 6.92 mV against at most 7.83
mV. Setup +0.372 ns and hold +0.075 ns at 222.08 mW, as release 1.1's top
after its power-virus ECO (+0.372 and +0.075 ns at 221.9 mW).
``all_levels_cells`` reads 81,489: four times the patched synthesis's
16,569 logic cells and the top's 15,213. The partition was synthesized
again whole, and that count says nothing of the layout, in which no cell
changed.

The whole block's drop at 1.25 times the virus power, with each partition
copy at the ECO's own workload power (``make eco-hot-spots-rake_top``):
13.49 mV on VDD and 12.30 mV on VSS against the 24 mV limit, every hot-spot
target of the top's power-virus ECO met with release 1.1's figures (worst
VDD 14.628 to 12.843 mV, -12.2%).

``make eco-budgets`` on the flat timing of the top with the patched
partition: pass in both modes, setup margin +0.089 ns (``u_finger2/rst_n``),
hold margin +0.086 ns (``u_finger1/cfg_wdata[21]``), 0 of 1,125 pins
missing. Flat setup +0.073 ns and hold +0.075 ns (flat timing of both ECO
databases with both levels' extraction). ``make eco-handoff``:
``check_handoff`` passes at both levels (11 views each) and
``views-correlate`` passes, 294 groups within 20 ps, worst +18.0 ps
(``rake_finger`` slow, ``cfg_rdata[62]``).

Rebuilt by the way
==================

The ECO's views needed ``flow/lib/views.tcl`` to extract any routed stage,
not only ``final``. The views' hash changed with it, so the first ``make
metal-eco-top`` in the working build wrote release 1.1's partition views
again and rebuilt the top from its floorplan to ``final`` at 8 threads
before it was stopped in the power-virus ECO. Every rebuilt database
(floorplan, pdn, global_place, place, cts, global_route, route, eco,
final) and the partition's slow view are byte for byte those of release
run 150.

What was not run
================

Signoff refuses ``--release`` together with ``--only``, so
the patched partition's three mutant draws, each ``signoff run
signoff/rake_finger_eco.toml --only bench,coverage,mutants -j 6`` with an
out folder of its own, are the default draw: 27 of 30 in all three, 16, 15
and 16 of 20 in control (mutant 90 undecided in the second and counted as
a survivor), against bars of 27 and 15. The survivors are release 1.1's
(``runs/partition_bench.rst``). Coverage is 100% of lines and 99.66% of
branches in all three. The two-gate search of
``scripts/eco/find_patch.py`` has not met a patch that needs it.

Release run 152
===============

``make release`` from a clean clone of 8e88062 beside the lock folder,
with an empty build folder and an empty HOME, ran from 06:56 to 10:20 UTC
(3 h 24 min) and exited 0. Release 1.2 is commit 8e88062.

===================  =======================================  =========================================
configuration        ``--record``                             ``--release``
===================  =======================================  =========================================
``rake_finger``      SIGNOFF PASS, 29 passed                  SIGNOFF PASS, 30 passed
``rake_top``         SIGNOFF PASS, 30 passed                  SIGNOFF PASS, 31 passed
``rake_finger_pv``   SIGNOFF PASS, 30 passed                  SIGNOFF PASS, 31 passed
``rake_top_pv``      SIGNOFF PASS, 31 passed                  SIGNOFF PASS, 32 passed
``rake_finger_eco``  SIGNOFF PASS, 30 passed                  SIGNOFF PASS, 31 passed
``rake_top_eco``     SIGNOFF PASS, 31 passed                  SIGNOFF PASS, 32 passed
===================  =======================================  =========================================

At the release draw, the patched partition's bench catches 27 of 30
mutants and 16 of 20 in control (90% and 80%), and the top's with four
patched partitions 93% and 90%. Every own check passes: the four-state run, both scan-shift runs, the
bench at ``NUM_MULT`` 5 and 12, utilization, flat timing and budgets of
release 1.1 and of the ECO, the clocks, the pin grid, the spare checks
(the ECO's with its used spare left out), IR drop and every hot-spot
target of both levels for release 1.1 and for the ECO, and the hand-off
views of release 1.1's databases and of the ECO's, each checked
(``check_handoff`` PASS, 11 views a level) and correlated (294 groups
within 20 ps, worst +18.0 ps). The partition's databases from the
floorplan to the power-virus ECO and the top's from the floorplan to the
power-virus ECO are byte for byte those of release run 150, and the ECO's
partition and top databases those of run 151; its ``--record`` runs wrote
``runs/signoff.csv`` as run 151 had.
