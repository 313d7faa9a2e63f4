=======================================
Release 1.3: both levels laid out again
=======================================

Release 1.3 mends three RTL faults (the design review, rows 31.1 to 31.3)
and carries release 1.2's read handshake in ``rtl/``, so both levels are
built again from the RTL by make, in an empty working build on a new
machine. Run 153 is the partition, from the RTL of 4cf9fa2 (the layout's
inputs are the same at every later commit of this record). Runs 155 to
158 are placement trials of the partition. Run 154 is a trial of the top,
started before the partition was closed, with partition
views taken from run 153's detailed route (``VIEW_STAGE=route``) in a
build folder of its own. It judges the top's own logic and the new bridge,
and its database cannot be signed off, since the views are not the closed
partition's.

Partition, run 153
==================

Synthesis gives 17,958 cells, 16,430 of them logic (16,381 in release
1.1). Placement and the clock tree took under ten minutes. The stages then
read, at slow in ``func`` with propagated clocks:

==============================  ========  =======  ======
stage                           WNS (ns)  TNS      hold
==============================  ========  =======  ======
cts                             -0.415    -2.04    0.084
global route, before repair     -1.027    -25.73   -0.076
global route, after repair      -2.199    -20.31   0.036
route, extracted (eco_before)   -2.037    -15.26   0.015
eco round, repaired estimate    -0.224    -0.64    0.083
==============================  ========  =======  ======

The global route's second repair round made the worst path worse (-1.192
to -2.199 ns). All 33 failing endpoints after it are the despreader's sums
(``despreader.sum_re[0][5]`` worst), on paths from the bank read's
``data_odd`` select through its fanout tree, six wire buffers, the spine
gateway ``spine_out_48`` to band M, and two weak gates that drive long
wires::

     2    0.09    1.34    1.09    9.66 ^ _16129_/Y (sg13g2_o21ai_1)
     1    0.07    0.90    1.22   10.88 v _16130_/Y (sg13g2_nand2_1)

Release 1.1's worst path ran from ``codes.long_mask[31]`` to
``despreader.sum_re[1][5]`` at +0.042 ns, so the despreader's sums are
again the partition's limit, here placed further from their inputs.

The global route had no overflow, but the detailed route was slow to
converge: 16,234 violations after its first pass, 8,530 and 8,734 after
the first two optimization passes, then 49 for three passes of about ten
minutes each (Metal2 spacing and shorts, one window), and 0 after the 18th
pass, 1 h 55 min in all at six threads. The antenna round found five nets
and cleared them. The ECO round's own route started from 6,996 violations.

After its repair (222 cells new, resized or reconnected, 518 moved by the
legaliser, 1,383 nets routed again), the ECO round's global route had
small overflows in two spots, band M's east end beside the spine (x = 799
to 828 um, y = 612 to 655 um) and band S's west edge. Its detailed route
started from 6,996 violations and took about 1 h 40 min, with three
antenna rounds, and left 12 Metal2 violations, all at x = 789 to 797 um,
y = 614 to 637 um. On its own extraction the round then read::

  eco slow: setup worst slack -4.229 ns, tns -37.00 ns, hold worst slack 0.292 ns (propagated clocks)
  eco fast: setup worst slack 1.488 ns, tns 0.00 ns, hold worst slack 0.055 ns (propagated clocks)
  eco_timing_guard eco: FAIL on build/rake_finger/eco.timing.rpt

so the guard moved the database to ``eco.rejected.odb`` and make stopped
before the last round. The rerouted nets went round: on the worst path
(``despreader.half_delay`` to ``despreader.sum_im[0][5]``) an ``inv_1``
drives 0.15 pF, a ``nor2_1`` 0.12 pF and a repair ``buf_1`` 0.18 pF.

The cause is in the placement. The despreader's sum registers carry no
``src`` attribute in the netlist, so ``scripts/bands.py`` bands them by
vote, with their loads in band M, and their adders follow them there. The
placer put the adders at band M's east end beside the spine gateways
(``_16129_`` at 877, 696 um) that bring the bank data across from band N,
and the sum registers 700 um to the west (``despreader.sum_re[0][5]`` at
166, 688 um), near the beamformer that reads them. Every accumulate then
crosses band M twice, on the tracks that the spine's gateways already
crowd. Release 1.1's placement closed with the same banding (+0.042 ns),
and the flow's comments record run 121, whose placement spread the sums
across the spine the same way (-1.29 ns at global route). The mend, for
the next run, is to keep each sum register with its adder, for example by
banding the despreader's registers from their names where the netlist has
no ``src`` attribute, and to judge it at global route. Runs 155 and 156
below tried two such mends, and neither helped.

.. figure:: run153_rake_finger_route.png

   Run 153's partition after its detailed route (``scripts/layout_png.tcl``
   on ``route.odb``): five SRAMs, bands S, M and N, the spine on the east.
   The cells of the worst path are drawn in orange.

Top trial, run 154
==================

With the partition views of run 153's route, the top's stages from the
floorplan to its ECO round took about 35 minutes at eight threads. Setup
and hold at slow and fast on the top's own extraction:

==============================  ========  ======
stage                           WNS (ns)  hold
==============================  ========  ======
global route                    +0.199    0.103
route, extracted                +0.121    0.068
eco                             +0.147    0.070
==============================  ========  ======

The worst setup endpoint is ``u_finger3/rst_n`` (+0.121 ns after the
route), the core reset's fanout to the partitions, followed by the band's
sums (``band[3].u_band.sum_re[16]``, +0.146 ns). Release 1.1's top read
+0.378 ns at ``sb_ready`` on the closed partition's views. The top's
detailed route went from 23,274 violations to 0 in about 20 minutes.

Placement trials, runs 155 to 158
=================================

Each started from run 153's floorplan (run 156 from its synthesis, since
the bands are read there, and run 157 from its floorplan script) in a
build folder of its own, and was judged at global route against run 153:

=====  ============================================  ========  ========  ================
run    change                                        cts WNS   GRT WNS   outcome
=====  ============================================  ========  ========  ================
153    none                                          -0.415    -2.199    no overflow
155    each despreader sum register moved onto its   -1.366    -2.732    no overflow
       D pin's driver after global placement
156    the despreader banded in band N               -0.475    --        overflow 1 on
       (``instance despreader. N``)                                      Metal3, stopped
157    a placement blockage at 50% density over the  --        --        legaliser failed
       east 200 um of band M, at the floorplan                           (DPL-0036)
158    band M's east 200 um legalised again with a   -0.316    -1.737    no overflow
       site of padding each side, after global
       placement
=====  ============================================  ========  ========  ================

In run 155 the 57 sum registers sat beside their drivers, and the
despreader's sums stayed the worst endpoints, so the path into the sums
(the bank data from band N across the spine to the despread logic) is the
long part, not the distance from the logic to the register. Run 156 put
3,019 cells in band N (79% of its rows, against 53%), and the first global
route overflowed at band N beside ``bank_odd``'s read pins (x = 691 um,
y = 1,217 um), which stops the stage (GRT-0116). In run 157 the global
placer kept band M's east end at half density, but the legaliser took the
partial blockage for a full one and could not place 389 cells of the band
(DPL-0035 and DPL-0036 after global placement). Those three changes were
taken out again.

Run 158 pads the 1,762 cells of band M's east end by a site on each side
and legalises them again, which spreads them west
(``flow/rake_finger/global_place.tcl``, kept in the flow). It gains at
every stage to global route:

==========================  ========  ========
stage                       run 153   run 158
==========================  ========  ========
cts                         -0.415    -0.316
global route, unrepaired    -1.027    -0.735
first repair round          -1.192    -0.933
second repair round         -2.199    -1.737
==========================  ========  ========

Both runs lose most in the global route's second repair round, which makes
the worst path worse by 0.8 to 1.0 ns. Run 158 has not been routed.

Why the repair rounds lose
==========================

Run 158's global-route stage was run again from its clock-tree database
with the cells' places written down before and after each repair round's
legalisation (a diagnostic copy of ``flow/lib/global_route.tcl`` in a
scratch folder; same figures as run 158). The legaliser moved 276 cells by
more than 10 um after the first round and 228 after the second, up to
178 um, nearly all of them in band M's east 120 um (x = 780 to 900 um,
y = 600 to 790 um): the despreader's adders and the repair's buffers among
them, ``_16130_`` on the worst path from (897, 782) to (898, 605) um.
Band M's rows there held about 85% of cell area at the clock tree, 30 um
squares measured on ``cts.odb``, and every cell that repair sized up or
inserted pushed its neighbours far away. Band N's rows held about 60%.

Placement trials, runs 159 to 161
=================================

Each ran from the synthesis in a build folder of its own (the band table
is read there), with the other flow files of a17918f, and was judged at
global route:

=====  ==============================================  ========  ========  =======
run    change                                          cts WNS   GRT WNS   GRT TNS
=====  ==============================================  ========  ========  =======
158    none (the flow of a17918f)                      -0.316    -1.737    -21.58
159    band M 195 um and band N 110 um (from 215 and   -0.841    -1.193    -34.46
       90), the despreader banded in band N
       (``instance despreader. N``)
160    as 159, and the despreader's clock group        -0.471    -0.955    -20.46
       0.40 ns after the registers' target
161    as 159, and that group 0.80 ns late             -0.080    -0.418    -5.41
=====  ==============================================  ========  ========  =======

With 20 um moved from band M to band N, the despreader in band N leaves
band M at 68% of its rows and band N at 65% after global placement (73%
and 53% in run 158; run 156 had put the despreader in a 90 um band N at
79%). The repair rounds no longer lose: run 159 read -1.328 ns before
repair, -1.181 ns after the first round and -1.193 ns after the second,
with the legaliser's largest move 58 um. Its worst path is the long code:
``codes.long_mask[0]`` in band S, the long-code parity's ``xnor2_1`` gates
spread between x = 41 and 473 um with a wire buffer after each, the spine
gateway ``spine_out_31`` to band N, and the negation of the bank data into
``despreader.sum_re[0][4]`` at band N's west end, 4.2 ns from the register
to the spine and 3.8 ns from the spine to the sum.

The sums, the bank data registers and the Walsh chips form one clock group
(304 registers behind the despreader's gate), which the clock stage had
brought to the same target as every other group. Its sums take the long
code and the bank select late in the period, while its outputs have
margin: on placement estimates of run 161's global route the worst path
out of the group has 1.46 ns of slack (a Walsh chip into a scan lock-up
latch) and every other one at least 2.97 ns, and the paths into the bank
data registers from the banks 2.19 ns. ``clock_group_delay`` in
``flow/rake_finger/setup.tcl`` brings that group later by the given time
(``flow/lib/clock_balance.tcl``). At 0.80 ns the clock stage's first
balance round put ten buffers above the group (mean arrival 3.25 ns
before, 4.21 ns after, against a target of 3.69 ns plus 0.80 ns), and its
second round two more.
Hold at global route is +0.100 ns at slow and +0.022 ns at fast, where the
flow's repair margin is 0.08 ns, so the ECO rounds have a few hold
endpoints to finish.

The flow keeps run 161's changes. The working build's partition continues
from run 161's global route.

Partition, run 162
==================

Run 162 continues run 161's database in the working build with make, at
six threads. The detailed route took 2 h 57 min: 15,119 violations after
its first pass, 7,698 after the second optimization pass, 491, 125 and 96
after the next three, then a slow tail to 6 after the 24th and last
iteration. The antenna check found five nets, which took a diode each,
and the 8-iteration route after them left 11 Metal2 violations (8 shorts,
3 spacing) in two spots of band M, at (376.5, 651.7) um among the
beamformer's gates and at (798.1, 625.8) um beside the correlator's
``error_re[6]`` register, 15 um from where run 153's ECO route had left
its twelve. The ECO rounds route again over them.

At slow in ``func`` with propagated clocks, on the flow's extraction:

==============================  ========  =======  ===========  ===========
stage                           WNS (ns)  TNS      hold (slow)  hold (fast)
==============================  ========  =======  ===========  ===========
route (``eco_before``)          -0.487    -5.66    0.173        0.040
eco, clock balance              -0.248    -1.51    0.179        -0.004
eco, repaired (estimate)        +0.045    0.00     0.203        0.082
==============================  ========  =======  ===========  ===========

The worst path after the route is still the long code into the sums
(``codes.long_mask[0]`` to ``despreader.sum_re[3][5]``). The ECO round's
clock balance brings the register groups to their targets on the
extraction, the sums' group 0.80 ns late among them. Its first attempt
left ``bf_re[0]`` at -0.004 ns of hold at fast after repair: the output's
hold budget counts from the registers' mean clock arrival, which the sums'
group moves later, and ``repair_timing -hold`` added three buffers
elsewhere and none on that path. That attempt was stopped before its
route, ``flow/lib/eco.tcl`` now puts a ``buf_1`` in front of the port
buffer of each output still under the margin (40 outputs here), and the
round was started again; its figures are those of the table.

The round took 1 h 50 min, 1 h 12 min of it in its detailed route, whose
tail sat in the same spot beside ``error_re[6]``, and left four Metal2
violations at (795, 626.6) um. On its extraction the round read -0.448 ns
(TNS -3.87 ns) at slow and +0.059 ns of hold at fast, so the ECO timing
guard of that flow, which then asked every round for a non-negative slack,
moved its database aside and make stopped before the last round. The last
round was then run by hand on that database in a scratch folder: its repair
reached -0.062 ns on the estimate, and after its route -0.206 ns (TNS -0.74
ns), +0.083 ns of hold at fast, with the same four violations. Neither
database is kept for the release. The flow since keeps the guard's zero
limit for the last round, and asks the first round only to end no worse
than it began.

Top trial, run 163
==================

Views written from run 162's route (``VIEW_STAGE=route``) in a build
folder of its own gave the top a first global route that stopped on its
overflow (GRT-0116): six routing cells one track over, two on Metal3 and
four on Metal5, at x = 965 to 979 um and y = 28 to 201 um, where the
band's nets cross the trunk east of partition 0, the spot where runs 133
and 134 had overflowed. With the top's Metal3 adjustment at 0.15 in place
of 0.2 (85% of its tracks, ``flow/rake_top/route.tcl``) it routed without
overflow, at +0.205 ns setup and +0.117 ns hold at fast. Its detailed
route was stopped at the end of that session, unfinished, since its views
were not to be the closed partition's. It is not a sign-off database.

Partition, runs 164 and 165
===========================

Run 164 ran the partition from its synthesis in a build folder of its own,
with the despreader's clock group 1.20 ns late (cefbb06), at six threads.
At slow in ``func`` with propagated clocks on the flow's estimates, the
clock tree reads -0.022 ns (TNS -0.04 ns) and the global route -0.039 ns
(TNS -0.10 ns) after its repair, from -0.676 ns before it, with +0.048 ns
of hold at fast and no overflow. Its database was copied into the working
build, whose stage hashes matched, and routed there by make. After 51
minutes its detailed route was in its first stubborn-tiles iteration
with 54 violations, at the same clock gateway of band M as runs 153 and
162, and it was stopped.

Run 165 routed the same global route with the clock tree's non-default
rule relaxed on Metal1 and Metal2 (d5f594f, plan, Clock wires): no
violation after eight iterations, one antenna net left after the three
antenna rounds, 41 minutes in all. make then ran the ECO rounds, final,
the three timing views (one corner a session) and the GDS in the working
build. Sign-off of that database (``--record``) failed only its
electrical check: ``clkbuf_0_clock_spine_1_M``, the root of spine 1's tree
in band M, drove its 16 branch buffers itself, twice the kit's fanout
limit, as the tree builder had left it from the clock stage on. The first
ECO round now splits such nets (9e4063b), and make ran both rounds again
from the same route:

==============================  ========  =======  ===========  ===========  ===
stage                           WNS (ns)  TNS      hold (slow)  hold (fast)  DRC
==============================  ========  =======  ===========  ===========  ===
route (``eco_before``)          +0.038    0.00     0.146        0.046        0
eco, repaired (estimate)        +0.110    0.00     0.322        0.080        --
eco, after its route            +0.096    0.00     0.336        0.055        0
eco_last, repaired (estimate)   +0.191    0.00     0.336        0.081        --
eco_last, after its route       +0.186    0.00     0.336        0.070        0
==============================  ========  =======  ===========  ===========  ===

The first round split that one net into two groups of eight behind a
``buf_16`` each, rebalanced ten register groups, put hold buffers in front
of 17 output port buffers and changed 138 cells (297 more moved by the
legaliser), in 26 minutes, 7.5 of them in its detailed route. The last
round changed 21 cells in 15 minutes. Without the split the rounds had
ended at +0.077 and +0.161 ns, with +0.052 and +0.067 ns of hold at fast.
``make utilization`` reads 54.8% of 687,747 um2 with the spare cells
(54.2% without), 21,362 placed standard cells.

Top trial, run 166
==================

Views written from run 165's detailed route (``VIEW_STAGE=route``) in a
build folder of its own gave the top +0.269 ns setup and +0.087 ns hold at
fast at global route, without overflow. Its detailed route took 22
minutes and left no violation. On its extraction it read -0.185 ns (TNS
-3.26 ns), with 36 endpoints short, all in the bridge's ``read_data``
register, and its ECO round ended at +0.211 ns setup and +0.074 ns hold
at fast. It is not a sign-off database, and it was stopped there.

Top, run 167
============

make built the top in the working build on run 165's final views (the
views of the database with the clock fanout split), at eight threads,
from 09:28 to 10:13 UTC: 44 minutes from floorplan to GDS. At slow in
``func`` with propagated clocks:

==============================  ========  =======  ===========  ===========  ===
stage                           WNS (ns)  TNS      hold (slow)  hold (fast)  DRC
==============================  ========  =======  ===========  ===========  ===
global route, before repair     +0.007    0.00     0.233        -0.017       --
global route, after repair      +0.217    0.00     0.350        0.091        --
route (``eco_before``)          +0.014    0.00     0.262        0.036        --
eco, after its route            +0.177    0.00     0.302        0.050        0
==============================  ========  =======  ===========  ===========  ===

The global route had no overflow. The ECO round changed 16 cells (22 more
moved). The worst setup endpoint is ``band[3].u_band.sum_im[17]``, the
band's sum of the partitions' beamformed chips; the soft-bit FIFO's
``sb_data`` follows at +0.183 ns.

Sign-off and checks on runs 165 and 167
=======================================

``signoff run signoff/NAME.toml --record`` (make's ``signoff_run``) on the
working build's databases, and the project's checks:

- ``rake_finger`` (run 165's final database): SIGNOFF PASS, 29 passed.
  Setup +0.186 ns, hold +0.070 ns, 46.67 mW, 423,497 um2. The same
  database before the fanout split failed only ``electrical`` (fanout 16
  at ``clkbuf_0_clock_spine_1_M``).
- ``make ir-rake_finger`` at 1.25 times the partition's workload power
  (58.33 mW): 0.81 mV VDD, 1.38 mV VSS. Sign-off's own drop at the
  workload's power: 1.304 mV (VSS, south edge).
- Power-virus ECO of the partition on the boxes of 32c6d72: setup
  +0.226 ns, hold +0.069 ns after it. ``rake_finger_pv``: SIGNOFF PASS,
  30 passed, ``ir_drop_mv`` 0.602 against the goal of 1.19.
  ``make hot-spots-rake_finger``: all nine targets met (worst VDD 0.809 to
  0.640 mV, -20.9%; worst VSS 1.384 to 0.726 mV, -47.5%; band N's west end
  -32.4%, centre -21.4% and -20.1%, east end -27.8% and -16.7%, band S
  -22.3%, south edge VSS -68.6%).
- ``rake_top`` (run 167's final database): SIGNOFF PASS, 30 passed. Setup
  +0.176 ns, hold +0.050 ns, 221.98 mW over the virus period (208.4 to
  416.6 us) with each partition at its own 46.67 mW, 563,720 um2.
  Sign-off's own drop: 8.1 mV (VDD, at ``u_finger3``).
- ``make ir-rake_top`` at 1.25 times (277.48 mW): the top's own drop
  14.51 mV VDD at partition 3's feeds (3721.3, 500.0) um and 12.72 mV VSS
  at partition 0's (28.2, 344.0) um, the points of run 120's map, so the
  top's boxes stand; whole block 15.32 mV VDD and 14.10 mV VSS, against
  24 mV.
- ``make budgets`` (with ``flat-timing``): pass. Flat ``func`` setup
  +0.203 ns and hold +0.050 ns; every partition pin within its budget,
  setup margin +0.031 ns at ``u_finger3/rst_n``, hold +0.124 ns at
  ``u_finger2/cfg_rdata[10]``.
- ``make views-rake_finger`` (hand-off views from the partition's
  power-virus ECO database): written.

- ``rake_top_pv`` (the top's power-virus ECO on run 167): SIGNOFF PASS, 31
  passed. Setup +0.174 ns, hold +0.050 ns, ``ir_drop_mv`` 6.869 against
  the goal of 7.69. ``make hot-spots-rake_top``: all eight targets met
  (top worst VDD 14.51 to 12.75 mV, -12.2%; VSS 12.72 to 11.50 mV, -9.6%;
  whole block 15.32 to 13.39 mV VDD and 14.10 to 12.23 mV VSS; west end
  -10.3% and -9.6%, east end -12.2% and -8.7%).
- Hand-off views of both power-virus ECO databases: ``check_handoff``
  passes at both levels (11 views each), and ``views-correlate`` passes
  (294 groups within 20 ps, worst +15.5 ps at the partition's
  ``cfg_rdata[51]`` output at slow).

IR maps
=======

The drop maps of the virus run at 1.25 times its power, before and after
each level's power-virus ECO, as ``make hot-spots-rake_finger`` and
``make hot-spots-rake_top`` drew them (``scripts/ir/ir_drop.tcl``, copied
from ``build/checks/ir_*``). Partition, VDD and VSS before:

.. image:: release_1_3_ir_finger_vdd_before.png
.. image:: release_1_3_ir_finger_vss_before.png

and after:

.. image:: release_1_3_ir_finger_vdd_after.png
.. image:: release_1_3_ir_finger_vss_after.png

Top, the partitions counted at their own drop, VDD and VSS before:

.. image:: release_1_3_ir_top_vdd_before.png
.. image:: release_1_3_ir_top_vss_before.png

and after:

.. image:: release_1_3_ir_top_vdd_after.png
.. image:: release_1_3_ir_top_vss_after.png

Release runs
============

``signoff run signoff/NAME.toml --release --out build/release/NAME`` on the
same databases, the working tree at 1d824b6:

==================  ============  ========================================
configuration       verdict       mutants (all, control), coverage
==================  ============  ========================================
``rake_finger``     SIGNOFF PASS  27 of 30, 15 of 20; 100% and 99.66%
``rake_top``        SIGNOFF PASS  28 of 30, 18 of 20; 98.68% and 97.55%
``rake_finger_pv``  SIGNOFF PASS  27 of 30, 15 of 20; 100% and 99.66%
``rake_top_pv``     SIGNOFF PASS  28 of 30, 18 of 20; 98.68% and 97.55%
==================  ============  ========================================

Each release draw is the same as its ``--record`` draw. The partition's
survivors are mutants 19, 20, 27, 91, 93, 106, 108 and 109, and the
top's 12, 14, 96 and 99. None changes an output at its level's ports
under any input that the level can receive, so no test was added
(``release_1_3_mutants``).

``make -k own-checks`` on the same databases: every check passes (exit 0).

Release run 168
===============

``make -j2 THREADS=8 SIGNOFF_JOBS=6 release`` from a clean clone of
b9aa411 beside the lock folder, with an empty build folder and an empty
HOME, ran from 12:37:31 to 16:34:03 UTC on 2026-12-27 (3 h 57 min) and
exited 0. Release 1.3 is commit b9aa411.

make built both levels from the RTL: the partition's synthesis to its
power-virus ECO and views, then the top's floorplan to its power-virus
ECO. Every database from the synthesis on is byte for byte the working
build's of runs 165 and 167 (``route``, ``eco``, ``eco_last``, ``final``
and ``power_eco`` at both levels, checksums compared). The global route
database differs in 112 bytes, with the same reports, and the GDS files in
their time stamps. The layouts drawn from its power-virus ECO databases
(``run168_rake_finger.png``, ``run168_rake_top.png``) are those of runs
165 and 167, pixel for pixel.

===================  ===============================  ===============================
configuration        ``signoff run --record``         ``signoff run --release``
===================  ===============================  ===============================
``rake_finger``      SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed
``rake_top``         SIGNOFF PASS, 30 passed          SIGNOFF PASS, 31 passed
``rake_finger_pv``   SIGNOFF PASS, 30 passed          SIGNOFF PASS, 31 passed
``rake_top_pv``      SIGNOFF PASS, 31 passed          SIGNOFF PASS, 32 passed
===================  ===============================  ===============================

The ``--record`` runs wrote ``runs/signoff.csv`` with the figures that it
held, so the clone was left clean, and every figure is that of runs 165
and 167: partition setup +0.186 ns and hold +0.070 ns, top +0.176 and
+0.050 ns, 46.67 mW and 221.98 mW.

Mutants at the partition differ in one place. In the ``--release`` runs
of ``rake_finger`` and ``rake_finger_pv`` sign-off's prover showed
control mutant 91 equivalent ("Networks are equivalent", 12.3 s), so
16 of 20 control mutants are caught there (80%). In the ``--record``
runs, which ran beside the top's build, the same proof stopped after its
frame limit without a verdict under the prover's 20 s CPU limit, and 91
counts as a survivor (15 of 20, 75%). Everything else in the draws is as
before: 27 of 30 at the partition, and 28 of 30 and 18 of 20 at the top.

The own checks within it all pass:

==========================  =================================================================
check                       result
==========================  =================================================================
``fourstate``               17,194 passed, 0 failed
scan shift                  partition 4 chains, top 17 chains, every bit out intact
``NUM_MULT`` 5 and 12       pass
utilization                 54.8% with the spares, 54.2% without
reset domains               only ``u_core_reset_pclk.capture`` takes the core reset into
                            ``pclk`` logic
clocks                      pass at both levels, slow and fast
spares                      pass on both databases of each level; farthest register 106.9 um
                            (partition) and 109.2 um (top) from a cluster, limit 110 um
flat timing                 ``func`` setup +0.203 ns, hold +0.050 ns; across the partitions
                            +0.893 and +0.171 ns
budgets                     setup margin +0.031 ns (``u_finger3/rst_n``), hold +0.124 ns
                            (``u_finger2/cfg_rdata[10]``), 0 of 1,125 pins missing
IR, whole block             15.32 mV VDD and 14.10 mV VSS, after the top's ECO 13.39 and
                            12.23 mV
hot spots                   all nine partition targets and all eight top targets met
hand-off views              ``check_handoff`` PASS at both levels (11 views each);
                            ``views-correlate`` PASS, 294 groups within 20 ps, worst +15.5 ps
pin grid                    3,072 shapes off the 5 nm grid, all in the kit's SRAM cells
==========================  =================================================================

Not run within it: the configurations ``rake_finger_eco`` and
``rake_top_eco`` of release 1.2, which stay outside make.
