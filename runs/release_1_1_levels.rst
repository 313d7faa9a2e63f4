===========================================================
Release 1.1, second attempt: ties, budgets and the rebuild
===========================================================

Release 1.1's first release run (run 98, ``runs/release_1_1.rst``) failed
on the partition's utilization, two of its hot spots and, at a release, on
one mutant that the prover settled only sometimes. It also showed that the
two levels' port budgets did not agree. This record covers the changes made
for a second release run and the working checkout's builds that tried them
(runs 110 to 121). All runs are at 8 threads unless noted, on the working
checkout's build folder or on a scratch folder named below.

Tie cells
=========

The floorplan gives every constant pin a tie cell of its own
(``repair_tie_fanout -separation 5``). Run 98's placed partition held
3,693 ties, 26,802 um2, more area than the fanout trees and the spares
together. What they drive, counted on that database:

=======================================  ======  ======================
loads                                    pins    ties
=======================================  ======  ======================
``RESET_B`` of flops without a reset     2,592   one ``sg13g2_tiehi``
                                                 each
SRAM BIST, mask and unused data pins     1,068   one each, both kinds
inputs of the spare cells                523     32, one per cluster
other                                    1       one
=======================================  ======  ======================

Synthesis maps every flop to a scan flop with a reset pin, so a flop
without a reset gets ``RESET_B`` tied high. None of these pins has timing,
and the kit limits a tie's fanout to 8 (its Liberty default). After the
chains are stitched, ``flow/lib/ties.tcl`` now bins the loads of each tie
master in squares of 30 um and gives each bin one tie per group of up to
eight loads, placed at the group's centre for the legaliser. The spares'
and the lockup latches' ties stay as they are. Bins of 20, 30, 40 and 60 um
on run 98's global placement gave 1,413, 786, 664 and 583 ties. At 30 um a
tie's net spans at most about eight rows, and larger bins save little more.

In the rebuild (run 115) the 3,654 ties of the floorplan became 786
(``FLW-0153``), and the partition places at 54.6% with its spares counted
(53.9% without them), inside 53% +- 3. ``make utilization`` now counts the
spares, as the target asks. Run 98 placed 57.6% with them.

Fanout trees
============

The fanout trees keep their ``buf_4`` leaves. With the ties shared they fit
the window, and run 98's ECO stage closed with them. The trial with
``buf_1`` leaves (run 109 and its continuation in a scratch folder) had
lost 0.24 ns in the ECO stage's route on ``despreader.sum_re[2][5]``. The
cause was read from that trial's databases: the ECO's legaliser moved
``_16386_``, a ``nand2_1`` on that path, from (45.6, 207.9) to (52.8,
181.4) um, 26.5 um further from its load, to make room for the clock
balance's buffers, and its net grew from 26 fF (before the ECO) to 65 fF
(after its route, slow SPEF). The stage judged its edits before the
legaliser moved anything, so its estimate (+0.136 ns) did not show the
loss (-0.105 ns after the route). The ECO stage now keeps every unchanged
cell whose output is within 0.1 ns of failing locked at every radius of
its legalisation, so that only cells with slack to spare make room.

Output loads
============

The partition's outputs were loaded with 10 fF, while the top loads them
with up to 132 fF of wire and pins. The constraints now load each output
group with the most that the top's wire and loads put on it over the four
copies in run 98 (pins and wire at slow, rounded up to 10 fF: ``cfg_rdata``
140, ``bf_im`` 120, ``bf_re`` 110, ``bf_enable`` and ``sts_update`` 80,
``cfg_rvalid`` 70, ``cfg_ready`` and ``bf_valid`` 60, ``bf_window`` 40,
``scan_out`` 30 fF), and both partition configurations hold them as the
ports' ``load_ff``. A first set (run 110) took the whole net's capacitance
at the pin, which counts the partition's own port wire too; it was replaced.

With the new loads, run 110's timing-driven global placement differed from
run 98's and split the pool's multiplier cones between two places 300 um
apart (``_19607_`` at x = 460.8 um and its load ``_19608_`` at 154.1 um),
-10.7 ns after global placement against -2.8 ns, -1.78 ns after the clock
tree against -0.15, and global route stopped on congestion after its first
repair (``GRT-0232``). Global placement alone now times the outputs at
10 fF, which gives run 98's placement exactly (``GPL-1013``, 12,470.37 um2
of timing-driven area in both), and repair from the next stage on sizes the
port buffers for the constraints' loads.

Budgets of the two levels
=========================

``make budgets`` (``scripts/check_budgets.sh`` and
``scripts/check_budgets.tcl``) holds every pin of every partition copy to
the partition's port budgets on the flat timing of both routed levels: the
time that the top's side takes from an output pin (to the latest arrival at
which every path from it still meets setup) or to an input pin, counted from
the copy's mean register clock arrival, in both modes, setup at slow and
hold at fast. A pin held by case analysis, one that carries the clock and
one whose far side loads nothing are listed as such. ``make budgets-fault``
cuts every budget to a tenth and must fail.

On run 98's databases it fails (scratch run in ``b3``):

==========  =====  ===========================================  ==========
mode        check  worst margin                                 pins that
                                                                miss
==========  =====  ===========================================  ==========
``func``    setup  -1.889 ns, ``u_finger1/bf_re[1]`` (6.979 ns  29 of 1,128
                   against 5.09)
``shift``   setup  +3.163 ns                                    0
``func``    hold   -0.258 ns, ``u_finger0/smp_data[23]``        363
``shift``   hold   -0.258 ns                                    363
==========  =====  ===========================================  ==========

A hand report of ``u_finger1/bf_re[1]`` gives the same figure: the pin's
latest allowed arrival is 5.522 ns, the copy's mean clock arrival 4.274 ns,
and 4.274 + 8.4771 - 0.25 - 5.522 = 6.979 ns. Of that, 5.858 ns is the data
path from the pin to ``band[1].u_band.sum_re[15]``, 0.397 ns the flop's
setup, and 0.724 ns the band flop's clock arriving before the partition's
registers. The hold misses have the same cause the other way: the band's
registers launch into the partitions up to 0.4 ns before the partitions'
registers see the clock, while every partition input assumes no change
before that. Flat hold there passes only because the partition's own hold
buffers cover it.

Three causes were fixed:

* The top's clock balance delayed the band's tree until the mean of all the
  top's registers met the partitions' insertion delay. The band's gated
  branches stand later than its boundary registers, so those took the clock
  early. ``flow/rake_top/clock.tcl`` now balances the 1,077 band registers
  on paths to and from the partitions' data pins to the partitions' mean
  register arrival, which the partition's views now give
  (``views/rake_finger_slow.arrival``, 3.420 ns after the pin at slow). The
  same step had put its delay cells on one of the clock net's two tree
  roots at a time, so half of them did nothing; each delay cell now takes
  both.
* The top's flow timed the partitions only by their views, so a pin that is
  early inside the partition hid a top path longer than its share.
  ``flow/rake_top/budgets.tcl``, which the top's SDC sources in the flow
  alone, times every partition pin at the edge of its budget as well.
* The band's combine adder behind ``bf_`` needs more than 60% of the period,
  while the partition's side of ``bf_`` is a port flop and its buffer (about
  1.2 ns). Those outputs now leave the top 70% (5.93 ns, 28 ns in
  ``shift``), in the partition's constraints and both configurations, which
  leaves the partition 2.29 ns after uncertainty.

Trials of the top's flow to global route, on run 98's partition views in a
scratch folder (``b3top``) at 4 threads:

=====  ==========================================  ========  ========  =======
run    top flow                                    clock     global    hold,
                                                   tree      route     fast
=====  ==========================================  ========  ========  =======
98     as released (no budgets in the flow)        +0.435    +0.203    +0.050
112    budgets in the flow                         -0.889    -0.290    +0.053
113    and the boundary registers balanced         -0.772    -0.194    +0.051
114    and ``bf_`` at 70%                          +0.099    +0.181    +0.051
=====  ==========================================  ========  ========  =======

In run 112 repair had strung up to 32 ``rebuffer`` cells on the band's
adder paths and failed on them, the trap the flow already clears before
global route. With the shares matched, run 114 needs none.

Flat timing fault
=================

``scripts/flat_timing.tcl`` reads the top's parasitics again after the SDC,
since OpenSTA times a port's load wrongly until then. That second read
replaced each boundary net's parasitics with the top's half alone, so
``u_finger1/bf_re[1]`` was timed with its pin load and none of its 47 fF
inside the partition. The partitions' parasitics are now read again after
it. On run 98's flat netlists at slow in ``func`` the setup across the
partitions is +0.065 ns, not the +0.483 ns that run 98's record gives, and
between registers +0.041 ns against +0.024. Both still pass, and the
release run's other flat figures are unchanged.

The partition rebuilt (run 115)
===============================

Run 115 is the partition of the working checkout rebuilt from its
floorplan with the shared ties, the measured loads and the ``bf_`` budget
(commits a9f3fb0 and 22e5d30), at 8 threads. The stage figures, setup at
slow and hold at fast:

===================  ==========  ==========  ==========
stage                run 98      run 111     run 115
===================  ==========  ==========  ==========
global placement     -2.797      -2.797      -2.797
placement            -1.873      -1.892      -1.892
clock tree           -0.150      -0.241      -0.067
global route         -0.270      -0.083      -0.554
ECO, before edits    -0.266      --          -0.366
ECO, estimate        +0.094      --          -0.027
ECO, after route     +0.031      --          -0.065
ECO's last round     --          --          +0.062, hold +0.078
===================  ==========  ==========  ==========

Run 111 had the first loads, which counted the partition's own port wire,
and was stopped at detailed route when they were replaced. Run 115's
global route is worse than run 98's on the despreader's sums across the
spine (-0.554 ns at ``despreader.sum_re[0][5]``): the launching register
group took the clock 0.54 ns after the capturing one, a skew that only the
ECO stage's clock balance reads on extracted wires. The ECO stage then
balanced nine register groups and came to -0.065 ns after its route, on
two endpoints (``pool.product[116]`` -0.065 ns, ``despreader.sum_im[0][4]``
-0.016 ns), with 137 cells on critical paths kept locked by its legaliser.

The ECO stage now has a last round for what its route leaves
(``eco_last``, the partition only). It starts from the first round's
database, skips the level's clock balance, repairs and routes
incrementally. Three things were needed:

* Without an incremental global route open, the round's repairs crashed in
  the global router on the routed database (signal 11 in
  ``getPinGridPositions`` during rebuffering, then in ``addDirtyNet`` during
  a pin swap with buffering skipped). The round now always routes
  incrementally.
* ``repair_timing`` stopped at +0.012 ns on its estimate, with or without
  buffering, and left ``fanout11057`` a ``buf_2`` driving 0.11 pF on
  ``pool.product[116]``'s path; its route then gave -0.028 ns. Sizing that
  buffer up by hand gave +0.22 ns on the same estimate. The round now sizes
  up, one step at a time, every buffer on a path within 0.1 ns of failing
  while the path gains and the worst slack holds (13 buffers in run 115).
* With that, the round ended at +0.062 ns at slow and +0.078 ns of hold at
  fast after its route, 42 instances changed and 83 moved by the
  legaliser.

The first round's database of run 115 was made before the stage took its
round name as a setting. The change leaves the first round's steps as they
were, so that database was kept rather than rebuilt, and ``make`` was told
so by stamping the stage's inputs again. The release run rebuilds it from
the committed script.

The partition's sign-off and power-virus ECO (runs 116 and 118)
===============================================================

``signoff run --record`` on run 115's databases (run 116): SIGNOFF PASS,
29 checks, lock check included. Setup +0.062 ns at slow, hold +0.052 ns at
fast, 47.67 mW on ``finger_tb``'s workload, 427,170 um2 of cells, 23,310
placed cells, clock-pin slew 75 ps at typical, coverage 100% and 99.7%,
mutants 27 of 30 and 15 of 20. Sign-off's drop at the workload's power is
1.466 mV, on the south edge's VSS rail.

``make ir-rake_finger`` at 1.25 times that power showed VDD worst along band
N's north rows from x = 400 um to the east edge (0.836 mV at x = 787 um)
and VSS along the south edge's rail from x = 150 to 650 um (1.630 mV at
x = 349 um). Band S and the SRAM clock root, hot spots on run 61's map,
stood at 0.50 and 0.53 mV. The boxes were drawn again on this map (band
N's east box widened to the east edge and the band's top, the south edge's
box to x = 650 um), the targets of band S and the clock root dropped, and
sign-off's goal set to at most 1.34 mV (8% under 1.466), all committed
before the ECO ran. After the ECO (run 118, SIGNOFF PASS, 30 checks):

=============  ====  ======  =====  ======  ======
spot           rail  before  after  change  target
=============  ====  ======  =====  ======  ======
worst          VDD   0.836   0.760  -9.1%   -8%
worst          VSS   1.630   0.789  -51.6%  -8%
band N centre  VDD   0.796   0.587  -26.3%  -8%
band N centre  VSS   0.734   0.661  -9.9%   -8%
band N east    VDD   0.836   0.677  -19.0%  -5%
band N east    VSS   0.839   0.757  -9.8%   -5%
south edge     VSS   1.630   0.789  -51.6%  -20%
=============  ====  ======  =====  ======  ======

Every target is met at the first attempt. Sign-off's drop after the ECO is
0.636 mV, setup +0.023 ns and hold +0.061 ns. ``make utilization``,
``scan-shift-rake_finger``, ``spares-rake_finger`` (farthest register
105.2 um from a cluster, against 110) and ``clocks-rake_finger`` pass on
the same databases.

The partition's workload against the top's copies, on run 115's final
database with sign-off's power check (scratch runs): ``finger_tb``
47.67 mW over its virus period, and the top's virus at ``u_finger0``
40.03 mW over its period 1. On run 98's database the same comparison gave
47.54 against 39.87 mW for the busiest copy (``runs/partition_bench.rst``).

The top against it (runs 117, 119 and 120)
===========================================

Run 117 is the top built against run 115's partition views with the
budgets in its flow, at 8 threads: setup +0.100 ns after the clock tree,
+0.225 ns at global route, +0.083 ns and hold +0.051 ns after the ECO
stage. Its sign-off (run 119) failed on hold at fast alone, -0.095 ns from
``band[0].u_band.cfg_wdata[43]_u_finger0_register`` into ``u_finger0``, 69
endpoints in both modes, and on clock-pin slew at typical (229.8 ps at
``band[3].u_band.dec_err_re_in[8]``, 2 of 5,174 pins). Its other figures:
setup +0.083 ns, 547,450 um2 of cells and 23,468 placed cells (27,282 in
run 98, the ties shared here too), 221.6 mW with every copy at the
partition's own virus power, and sign-off's drop 8.25 mV at that power
(6.41 mV in run 98). Flat timing on runs 115 and 117 failed the same way
(-0.086 ns, 52 endpoints), and ``make budgets`` found 371 partition inputs
under their hold budget at fast (-0.273 ns at ``u_finger0/cfg_wdata[34]``),
and four ``scan_in`` pins over their setup budget in ``func`` (-0.117 ns).

The band registers took the clock with the partitions' at slow, where the
clock step balances them, but 0.42 ns earlier at fast. The band's delay was
a chain of ``dlygate4sd1`` and ``buf_2`` cells, which keep 38% and 40% of
their slow delay at fast, while the partition's own delay chains are
``buf_16`` (50%) and its registers' mean arrival keeps 44% (3.496 and
1.539 ns). The band's delay is now built of ``buf_16`` cells too, up to 32
steps, and the top's flow holds every partition input to its hold budget
with the partitions' mean arrival at fast.

``scan_in`` is driven at the top by a lockup latch that opens on the falling
edge, so its data leaves half a period late and the top's side takes about
5.2 to 5.5 ns, more than the 60% that the partition gave it in ``func``.
The partition's constraints now give ``scan_in`` 70% outside in both modes,
as ``bf_``, and the top's flow times it so. That changes the partition's
constraints, so the partition is built again with it (run 121, in progress
when these figures were taken).

Run 120 is the top built again with the new delay cells against the same
partition views (run 115's, whose ``scan_in`` still had the 60% share).
Its stages up to global route read the 60% share for ``scan_in`` in the top's
flow too, and its global route ended at -0.443 ns on those paths alone; its
ECO stage read the 70% share. At fast the band's registers now take the clock
within 0.06 ns of the partitions' mean (1.892 ns against 1.951 ns for
``u_finger0`` at global route, 0.42 ns apart in run 117). Its ECO stage began
at -0.305 ns on the APB bridge's read data inside the top and ended at
+0.008 ns at slow and +0.042 ns of hold at fast after its route. Its
sign-off, flat timing and ``make budgets`` have not run.

Run 121 built the partition again with the 70% ``scan_in`` share, in a
folder of its own (``b4``). Its timing-driven global placement came out
different from run 115's (12,425.01 against 12,470.37 um2 of
``GPL-1013``), the clock tree at -0.449 ns and global route at -1.293 ns on
the despreader's sums across the spine, where repair's second round made it
worse (-0.516 ns after the first). It was stopped there. Global placement
now sees ``scan_in`` at 60%, as it sees the outputs at 10 fF, and a rerun of
that stage alone on run 115's power grid (folder ``b5``) wrote a database
byte-identical to run 115's global placement. The stages after it, which
work to the 70% share, have not been run with it. A build of the top's
GDS meant for run 120's sign-off started the partition's stages again in
the working checkout's build folder, since the partition's constraints had
changed, and stopped when ``flow/lib/global_place.tcl`` changed under it,
so that folder's partition now holds run 115's databases from placement
on and newer ones before it; the release run builds every stage afresh.


Run 122 rebuilds the partition in the working checkout's build folder with
the committed flow (8ffbeaa), from global placement on. Its global
placement is byte-identical to run 115's, and its clock tree gives run
115's figures (-0.067 ns setup at slow, +0.080 ns hold at fast); its
placement stage reports -2.094 ns against -1.892 ns because that report
times ``scan_in`` at 70% with ideal clocks. It stopped in global route
when the session ended, and was not resumed: the release run builds the
same stages from a clean clone at the same thread count.

The top's clock slew and power goal (runs 123 and 124)
======================================================

Run 123 is ``signoff run --only slack,clocks,power,ir`` on run 120's
databases (copies in a scratch folder, ``b6``, with run 115's partition
views). Slack passes in both modes: setup +0.008 ns at slow, on the APB
bridge's read data inside the top (``command_wdata[12]`` to
``u_bridge.read_data[7]``, 7.77 ns of logic and repeaters across the band),
and hold +0.043 ns at fast. Power 221.9 mW with each copy at the
partition's 47.67 mW. Clocks fail on clock-pin slew at typical, 3 of 5,174
pins over 150 ps, all read from sign-off's table:

* ``scan_lockup_30/GATE_N``, 221.4 ps. The tree builder left the latch on a
  trunk net (``clknet_5_24_0_clk_regs``, a ``buf_16`` driving six leaf
  buffers between x = 1,444 and 2,208 um), 520 um from its driver.
* ``band[3].u_band.dec_err_re_in[8]`` and ``dec_err_im_in[7]``, 217.9 and
  202.8 ps. Their leaf (``clknet_4_11__leaf_u_decision.post_clk``) spread
  over 1,010 um, and the clock step's split, which halves such a leaf once,
  left its near half 940 um across.

The top's clock step (``flow/rake_top/clock.tcl``) now moves each register
or latch that the tree builder leaves on a trunk net to the leaf below that
net with the nearest sink, and cuts a leaf wider than 500 um into clusters
of at most 300 um, each beyond 450 um of the leaf's driver on a chain of
``buf_8`` cells at most 450 um apart; every chain of a leaf has as many cells,
so its sinks keep one arrival. Run 124 ran the clock step alone with it on
run 120's placement (``b6``, 6 threads): ``scan_lockup_30`` moved to
``clknet_leaf_116_clk_regs`` (168 um from its nearest sink), the leaf went
into 3 clusters on chains of 3 ``buf_8`` (9 cells), and the step ended at
+0.105 ns setup at slow and +0.051 ns hold at fast on placement parasitics.
Clock slew after routing is judged by the release run.

Sign-off's drop on run 120 at the workload's power is 8.25 mV (VDD, at
``u_finger3``), and ``make ir-rake_top``'s map at 1.25 times that power
(277.4 mW) has its worst drops at the same ends as run 63's: 14.80 mV on VDD
at (3,721.3, 500.0) um and 12.95 mV on VSS at (28.2, 344.0) um, whole block
15.64 and 14.58 mV, inside the top's 24 mV. The top's hot-spot boxes and
their 5% targets therefore stand, and the power-virus configuration's goal
is set again, before the ECO runs, 5% under run 120's figure: at most
7.83 mV (it was 6.06 mV at the old partition power).

The levels' hold budget at the partition's outputs (runs 125 and 126)
=====================================================================

``make flat-timing`` and ``make budgets`` on run 120's databases (``b6``,
4 threads): flat timing passes in both modes (setup +0.008 ns at slow, hold
+0.054 ns at fast, across the partitions +0.958 and +0.060 ns), and the
budget check passes setup at slow (worst margin +0.140 ns at
``u_finger3/bf_im[1]``) but fails hold at fast in both modes: 57 partition
outputs short of their budget, worst ``u_finger1/cfg_rdata[55]`` by
0.184 ns, the rest of ``u_finger1``'s ``cfg_rdata``, ``bf_`` and
``scan_out`` and a few of ``u_finger2``'s. ``u_finger1``'s registers take
the clock 0.10 ns before ``u_finger0``'s at fast (1.887 against 1.988 ns),
and the band registers that take its read data stand up to 0.165 ns after
the band's mean (``band[1].u_band.read_data[37]``), while the partition's
budget let its outputs change at its registers' mean arrival. Their own
clock-to-output covered it, so flat hold passed.

Timing the outputs at their earliest budget in the top's flow was tried on
run 120's placement: a fixed input delay after the partition's clock pin
stands for its registers' mean at one corner only (1.54 ns after the pin at
fast, 3.50 ns at slow), so at slow it asked for 2 ns of hold delay, and the
clock step's repair added 1,744 hold buffers and ended at -1.508 ns setup.
Instead the partition now keeps its outputs at least 0.3 ns after its
registers' mean arrival (``set_output_delay -min -0.3`` on every output,
``output_ns`` from -0.3 in its configuration), and the top counts on that.
Run 126 ran the partition's clock step alone with it on run 122's placement
(``b7``, 6 threads): 287 hold buffers against 204, setup -0.067 ns and
hold +0.080 ns as before, 1,355 um2 more cells.

The same trial showed that ``flow/rake_top/budgets.tcl``, which the top's
constraints source at global scope, left its variables ``arrival`` and
``corner`` behind: ``make clocks-rake_top`` stopped on run 120 with "can't
set arrival: variable is array". The budgets now run inside a procedure of
their own, and the clock check passes on run 120 (port registers within
0.218 ns of the mean at slow and 0.165 ns at fast, limit 0.5 ns).

Release run 125 (``make release`` from a clean clone of a7c93eb, started
11:37 UTC) was stopped in the partition's route at 12:05 UTC, since it
carried neither fix.

Release run 127 and what it showed (runs 127 to 132)
====================================================

Release run 127 is ``make release`` from a clean clone of 4b5874d beside
the lock folder, at 8 threads, started 12:11 UTC. Its partition's stages up
to the clock tree gave run 126's databases byte for byte (global placement
and placement as run 122's). Its global route ended at -0.448 ns (run 115:
-0.554). The ECO stage's first round ended at -0.368 ns after its route
(estimate +0.039 ns), and the last round at -0.590 ns (estimate +0.108 ns)
on ``beamformer.product_im_re[17]``: the legaliser had moved ``_17452_``, a
``nand2_1`` on that path, by 11 um, and the incremental route took the nets
at its pins from 6 and 8 fF to 38 and 27 fF (routed SPEFs of both rounds
compared). The multiplier's cells on that path stand up to 200 um apart, so
their nets cross the densest band.

Sign-off verdicts of run 127, read while it went on:

==================  ============  ==========================================
configuration       verdict       failed
==================  ============  ==========================================
``rake_finger``     SIGNOFF FAIL  slack alone: setup -0.590 ns, 4 endpoints
``rake_top``        SIGNOFF FAIL  electrical (clock fanout 9 at two leaves)
                                  and levels (the partition's verdict)
``rake_finger_pv``  SIGNOFF FAIL  slack alone, as the closed database
==================  ============  ==========================================

The partition's other checks passed: hold +0.076 ns, 47.74 mW on
``finger_tb``'s workload, 429,006 um2 and 23,424 placed cells, clock-pin
slew 74.7 ps, mutants and coverage, sign-off's drop 1.679 mV before its
power-virus ECO and 0.657 mV after it (goal at most 1.34 mV). The top's
slack passes at +0.287 ns setup and +0.048 ns hold, clock-pin slew
100.2 ps (the clock step's leaf repair on its one wide leaf), 222.4 mW,
sign-off's drop 8.263 mV on its closed database. The two fanout misses are
the clock step's own doing: it had moved registers from trunk nets onto
the nearest leaf, and two of those leaves already held eight sinks.

The own checks were run by hand on run 127's databases (``b10``):
``make budgets`` passes in both modes, setup at slow (worst margin +0.117 ns
at ``u_finger3/rst_n``) and hold at fast (+0.068 ns at
``u_finger3/cfg_addr[0]``), so the levels' budgets now agree;
``make clocks-rake_top`` passes (port registers within 0.251 ns of the mean
at fast); flat timing fails on the partition's -0.590 ns alone (across the
partitions +0.825 ns setup and +0.149 ns hold).

What was tried on run 127's partition, at 8 threads (``b8``, ``b9``):

===  ==========================================================  ==========
run  trial                                                       setup (ns)
===  ==========================================================  ==========
128  last round again, cells within 0.5 ns of failing locked     -0.141
129  a third round after run 128                                 -2.369
130  as run 128, with a whole-block global route after the       -0.508
     incremental one
131  both rounds from the route, cells within 0.5 ns locked      +0.040,
                                                                 +0.095
===  ==========================================================  ==========

Run 129's route took a ``nor2_1`` net to 0.18 pF (2.29 ns of slew); more
rounds do not converge. In run 131 the first round locked 1,647 cells and
moved 336, and the last locked 1,769 and moved 74; sign-off's slack,
electrical and clock checks on its final database (``signoff run --only
slack,electrical,clocks``) pass at +0.095 ns setup and +0.085 ns hold. The
partition's ECO stage now keeps unchanged cells within 0.5 ns of failing
in place (``eco_lock_slack``; the top keeps 0.1 ns, which closed it).

The top's clock step now gives each register on a trunk net a ``buf_8`` of
its own beside it rather than moving it to a leaf. Only the tree builder's
levels above its leaves count as trunk nets (``clknet_*`` without ``leaf``):
taken as every net that drives a buffer, the rule caught 24 registers on
leaves. Its clock step on run 120's placement (run 132, ``b6``, 4 threads)
gives ``scan_lockup_30`` its buffer, splits the same leaf, and ends at
+0.105 ns setup and +0.051 ns hold, as run 124.

Run 127's fourth sign-off, ``rake_top_pv``, failed on the same clock fanout
and on the partition's verdict; its goals passed, sign-off's drop 7.01 mV
after the top's power-virus ECO against the goal of at most 7.83 mV, setup
+0.286 ns and hold +0.048 ns. The run was then stopped during its first
``--release`` sign-off, since its partition could not pass; its own checks
and hot spots did not run within it (budgets, clocks and flat timing were
run by hand, above).

Run 133: the working build with the mended flow
===============================================

The working checkout's build folder was seeded with run 127's databases up
to the partition's route (stages whose inputs the mended flow leaves as they
were) and run 131's ECO rounds and final database, and ``make`` was told so
by stamping those stages' inputs again. It then streamed the partition's
GDS, wrote its views, and began the top from global placement, since the
views changed.

``signoff run --record`` on the partition (run 133): SIGNOFF FAIL on antenna
alone, 28 checks passed: net ``spine_341`` breaks the Metal2 rule at
``spine_in_341_M/A`` (ratio 244.67 against 200). The last round's three
incremental antenna rounds each put a diode on that net and routed it
again, and the ratio stayed. Setup +0.095 ns, hold +0.085 ns, 47.70 mW,
428,910 um2, 23,430 placed cells, clock-pin slew 74.6 ps, sign-off's drop
1.678 mV. ``runs/signoff.csv`` was restored, since the run failed. Run
127's final database holds the same nine diodes on ``spine_341`` and the
same 237 um run of Metal2 into the gate, and passed; the nearest diode
stands 30 um north of the gate (the placement of the diodes was not
traced further), so whether it guards the Metal2 run depends on the layer
by which the route reaches it.

The top's clock step gave three trunk registers a buffer each and split four
leaves (14 ``buf_8``), and ended at +0.086 ns setup. Its global route then
stopped on congestion (``GRT-0116``): ten gcells one track over capacity on
Metal3 and Metal5, all at x = 921 to 936 um in the band, under partition
0's east edge beside the channel, where the band's registers of ``u_finger0``
and ``u_finger1`` and the decision unit's nets meet. Run 127's top, placed
against the earlier partition views, routed with none.

Two global-route trials on run 133's clock-tree database (7 threads, scratch
folders ``b11`` and ``b12``) did not mend it. Metal3 at 80% of its tracks in
place of 75% (run 134) left three gcells over: one on Metal5 and two on
Metal2 where the trunk leaves no vertical track (this record first said
one). Sixty rip-up iterations in place of thirty (run 135) ended without
overflow, but the stage's last timing after its diodes read a clock arrival
of 6.656 ns at ``band[1].u_band.read_data[42]`` (4.2 ns elsewhere), -0.704
ns setup and -1.971 ns hold, so a clock net had been sent far round; it was
not read further. Neither trial mended it.

Runs 136 to 138: run 133's two misses mended at their causes
=============================================================

The top's overflow. Run 133's ten gcells one track over stand in a column at
x = 921.6 to 936 um through the band's height. The channel east of partition
0 carries a TopMetal1 trunk pair there (VDD at x = 926.08 to 938.08 um, VSS
at 942.08 to 954.08 um), joined to every Metal1 rail of the band by a via
stack whose pads span the trunk's 11.7 um on Metal2 to Metal5 (read from run
133's power-grid database). No vertical track crosses a trunk, and each rail
takes one Metal3 and two Metal5 tracks there. A count of the nets whose pins
lie on both sides of a vertical line through the band (run 133's clock-tree
database; run 127's in brackets) gives 790 (767) at x = 880 um, 832 (848) at
925 um, 822 (828) at 945 um and 842 (820) at 990 um, so the crossing traffic
is about the same in both runs and near what the band's horizontal tracks
carry there (33 gcells of 26 tracks). Run 133 and run 127 both placed cells
under the trunk (62 to 73% and 52 to 84% of the rows in the 7.2 um bins from
x = 921.6 to 957.6 um), and the two overflows left at 80% Metal3 (run 134)
were vertical wires of such cells in gcells with no vertical track. The
floorplan now keeps cells out from under each trunk pair (a hard placement
blockage over the channel's centre +-15 um in the band), and Metal3 keeps
80% of its tracks. The top from its floorplan to global route with both,
seeded with run 133's partition and views (run 136, 8 threads), ends with no
overflow, and at +0.227 ns setup and +0.032 ns hold after its repair (run
127: +0.290 and +0.045 ns).

The partition's antenna net. The spine gateways stand in dense rows at the
band's edges, and the rows beside them are full, so the repair's diodes on
``spine_341`` were legalized 30 um and more from the gate. Diodes put
beside every receiving gateway at the start of global routing, on run
133's clock-tree database and legalized there, stood a median 41 um from
their gateways (not a numbered run: the stage's first steps alone, at 4
threads). Each signal gateway's slot now holds a ``sg13g2_antennanp``
abutting the gateway on the west, joined to a receiving gateway's input
(404 in all), in the row's orientation. Released with the gateways (run
137, from global placement to the clock tree at 4 threads on run 133's
synthesis), gateway and diode stood 0 um apart at the median after global
placement, 3.8 um after placement and 16.6 um after the clock tree (90th
percentile 43 um). Held in place while the gateways move (run 138), they
stand 0 um apart at the median after the clock tree, 7.6 um at the 90th
percentile and at most 64 um. Setup after the clock tree was -0.141 and
-0.148 ns against run 133's -0.067 ns, hold +0.088 and +0.086 ns at fast.
Whether the diodes clear the Metal2 ratio shows only after routing: the
release run (run 139) is the first to route them.

Run 139: the third release run, stopped on the partition's verdict
===================================================================

``make release`` from a clean clone of d718ef5 beside the lock folder, with
an empty build folder, 8 threads (``rel12/run.sh``), started 17:16:59 UTC
on 2026-12-25 and stopped by hand at 18:49:22 UTC, once the partition's
sign-off had failed two checks and the top was in detailed route.

The partition. Global route -0.407 ns setup (run 127: -0.448 ns), detailed
route without markers. Its ECO stage: -0.377 ns before, +0.059 ns on the
repair's estimates, -0.366 ns after its route; the last round: +0.135 ns
on the estimates, -0.380 ns after its route. Its three incremental antenna
rounds each left two or three spine nets over the ratio. ``signoff run``
on the closed database (stopped during its DRC check, so it gave no
verdict line): antenna and slack failed, 25 checks passed and two had
nothing to judge.

- antenna: ``spine_48`` on Metal2 at ``spine_in_48_M/A`` (ratio 227.42) and
  ``spine_115`` at ``spine_in_115_M/A`` (245.08), against 200. On
  ``spine_48`` the gateway's own diode stands at (826.08, 786.24) um, the
  gateway at (842.40, 790.02) um: the repairs after the second placement
  moved the gateway 15 um east and one row up from the slot where both were
  put, and six repair diodes stand 96 to 125 um away. The Metal2 ratio
  counts none of them, so the route joined them above Metal2. The diodes of
  d718ef5 do not mend the miss.
- slack: setup -0.380 ns at slow, one endpoint,
  ``decision_user[0]`` to ``update_gate.gate_cell/GATE``. The path crosses
  the spine twice (band N to M to S), and the clock gate takes the clock
  2.77 ns before the launching register (1.41 against 4.18 ns), as every
  gate near the root does. The worst branch runs through ``place8928``, a
  ``buf_1`` that drives eight loads and 0.11 pF with 0.67 ns of slew. In
  the last round the repair resized two gates and read +0.214 ns on this
  endpoint on its estimates for the changed nets; on the routed database's
  own extraction the branch came back to -0.380 ns. The same endpoint ended
  at +0.497 ns in run 127 and +0.157 ns in run 133.

The top, built against this partition: global route without overflow at
+0.212 ns setup and +0.050 ns hold (run 127: +0.290 and +0.045 ns), the
second database on which the trunks' blockage removes the overflow. Its
detailed route was stopped.

Runs 140 to 142: buf_8 gateways, and the top's hold repaired before routing
===========================================================================

The partition (run 140, working tree before 99ddf68 with comments that
differ only, 6 threads, from global placement on run 133's synthesis and
floorplan in scratch folder ``b14``). Each receiving spine gateway is a
``sg13g2_buf_8`` in a 7.2 um slot; none of the diodes of d718ef5 is left.
A first try with the gateways ``dont_touch`` stopped at once, since the
gateway cannot then be connected (ODB-0369). Utilization 55.0% with the
spares (run 133: 54.6%; d718ef5's diodes: 54.8%, run 138). After the clock
tree 406 receiving gateways are ``buf_8``s and one a ``buf_16``.

======================  ========  ==========  ========
stage                   run 127   run 139     run 140
======================  ========  ==========  ========
global route, setup     -0.448    -0.407      -0.374
route: antenna nets     33 to 2   29 to 2     9 to 0
ECO, before its route   -0.142    -0.377      -0.250
ECO, after its route    -0.368    -0.366      +0.008
last round, after       -0.590    -0.380      +0.042
hold at fast, last      +0.076    +0.083      +0.034
======================  ========  ==========  ========

Setup and hold in ns at slow and fast, from the stages' own timing on the
extraction; antenna nets as the route stage's first check and its last
round found them.

In run 140 the ECO's route left one antenna net, which its first
incremental round mended, and the last round left none. The clock gate's
enable (``update_gate.gate_cell/GATE``), which failed release run 139 at
-0.380 ns, ends at +0.207 ns.

The top. On run 136's route the ECO with the partition's incremental
antenna rounds (run 141, 4 threads) inserted the same 149 hold buffers and
rerouted 901 nets; its first detailed route ended at 21 markers after 64
iterations, and the first antenna round's reroute of 32 nets restarted at
1,651 markers. It was stopped. With the global route's repair holding 0.12
ns of hold margin (run 142, 6 threads, from run 136's clock-tree database
in scratch folder ``b15``), global route ends at +0.201 ns setup and +0.106
ns hold at fast without overflow, detailed route without markers, and the
ECO starts at -0.202 ns setup and +0.024 ns hold, inserts 22 hold buffers
and reroutes 185 nets.

Run 143: the working build with buf_8 gateways and the top's hold margin
=========================================================================

The working checkout's build folder was seeded with run 140's partition up
to its last ECO round. The stages that run 140 ran from the working tree of
99ddf68 differ from the commit only in comments of
``flow/lib/gateways.tcl``, so those two stages' input stamps were written
again and their results kept. ``make -j3 THREADS=8 SIGNOFF_JOBS=8 signoff``
of f552329 then built the partition's final database, views and
power-virus ECO and the top from synthesis, and signed off.

``rake_finger``: SIGNOFF PASS, 29 checks passed (setup +0.042 ns, hold
+0.050 ns, 47.16 mW, 426,163 um2).

The top: global route without overflow (+0.247 ns setup, +0.100 ns hold
at fast), detailed route without markers, its ECO starting at +0.036 ns
setup and +0.066 ns hold at fast with 25 nets to reroute, ending at +0.273
and +0.053 ns after two antenna nets were mended in one incremental
round. ``signoff run`` on ``rake_top`` failed clocks: clock-pin slew at
typical 199.47 ps against 150 on five ``decision_soft`` registers. The run
was stopped before its DRC and mutant checks ended; the other 24 checks
that had ended passed, setup +0.273 ns (``command_wdata[13]`` to
``u_bridge.read_data[7]``, the APB bridge's register read across the band,
as in run 120) and hold +0.053 ns at fast. The five registers stand within
50 um of one another, 1,200 um east of the ``buf_16`` that drives their
leaf (``clknet_4_10__leaf_u_decision.post_clk_1``); the clock step's leaf
split measured the sinks' spread alone, so it left that leaf whole. It now
counts the driver too (abf7f55), and the top was built again from its
clock tree.

The partition's two configurations were then signed off again by hand
(``signoff run ... --record``, as ``make signoff`` runs them), since the
stopped run had left the record file unwritten: ``rake_finger`` SIGNOFF
PASS, 29 checks passed (setup +0.042 ns, hold +0.050 ns, 47.16 mW, 426,163
um2), and ``rake_finger_pv`` SIGNOFF PASS, 30 checks passed (setup +0.065
ns, hold +0.051 ns, 47.18 mW).

The top built again from its clock tree with abf7f55's clock step: 18
leaves split with 82 buf_8 cells (10 and 59 before), six of them single
clusters far from their buffer
(``clknet_4_10__leaf_u_decision.post_clk_1`` among them, three ``buf_8``);
global route without overflow (+0.225 ns setup, +0.105 ns hold at fast);
its ECO starting at +0.056 ns setup and +0.074 ns hold with 40 nets to
reroute and ending at +0.322 and +0.072 ns. ``signoff run --record`` on
``rake_top``: SIGNOFF PASS, 30 checks passed: setup +0.378 ns (``sb_ready``
to ``sb_data[13]``: the soft-bit handshake's input port, whose budget
leaves 55% of the period to the FIFO's read logic), hold +0.075 ns, 221.9
mW with each partition counted at its own workload's 47.16 mW, 562,903 um2.

Own checks on this build (``make`` targets, run by hand once the top was
built): ``fourstate`` (17,194 cycles pass), ``scan-shift-rake_finger`` (4
chains) and ``scan-shift-rake_top`` (17 chains), ``bench-mult``,
``utilization`` (55.0% of the frozen outline less the SRAMs, with the
spares) and ``flat-timing`` (setup +0.059 ns at slow, hold +0.075 ns at
fast; across the partitions' ports +0.825 and +0.159 ns) pass, and so does
``hot-spots-rake_top``. ``hot-spots-rake_finger`` fails one of its seven
targets: the worst VDD drop of the partition's virus run, 0.721 mV before
and after the ECO against a target of 8% less, now stands in band M at
(463.2, 691.2) um, outside every box drawn on run 116's map, while every
boxed target is met (south edge VSS -65.1%). The boxes must be drawn again
on this map before the power-virus ECO. The views checks and the
``--release`` runs were not run.

Runs 144 to 147: the partition's hot spots drawn again on run 143's map
=======================================================================

Run 143's partition map (``make ir-rake_finger`` on its closed database, at
1.25 times ``finger_tb``'s workload power, 58.95 mW) puts the VDD worst
(0.721 mV) at strong clock buffers outside every box drawn on run 116's
map, and three more spots above 0.66 mV do the same. Each was read on the
map's per-layer values and the cells about it:

- band M, west: ``clkbuf_1_0_0_beam_clk_regs`` (``buf_16``) at (459, 694)
  um, with two ``buf_8`` balance buffers and spine 4's root ``buf_16`` within
  17 um; the rail section from x = 425 to 471 um carries 0.069 mW. The
  grid's stacks stand on that rail at both straps; at the one at x = 471 um
  TopMetal1 reads 0, Metal5 0.06 mV and Metal2 0.42 mV, and the rail at the
  buffer 0.72 mV, so the drop is in the stacks and the Metal1 rail;
- south of ``user_state``'s SRAM: ``clkbuf_3_7_0_clock_spine_1_S`` at (523,
  251) um, 0.708 mV;
- band M, east of ``walsh_b``'s SRAM: spine 3's root, five ``buf_16``\ s
  of its tree and its receiving gateway within 30 by 12 um (792 to 821, 780
  to 792 um), 0.172 mW on one strap pitch, 0.673 mV; there is no SRAM
  strap east of x = 780 um;
- band N, west (271 to 279, 1,162 to 1,170 um), 0.654 mV, left without a
  box, since the ECO took it to 0.647 mV, under the worst VDD target.

Boxes ``band_m_beam``, ``band_m_east`` and ``south_spine`` were added to
``flow/rake_finger/power_eco.tcl`` with their targets set before the first
ECO (VDD 8%, 5% and 8%; worst VDD and VSS 8% and every earlier target
unchanged). The power ECO ran on the working build's closed partition
(run 143's), and each attempt was judged by ``make hot-spots-rake_finger``
or, where the power table of the ECO'd database did not exist yet, by
``scripts/ir/ir_drop.sh`` with the virus run's table of the database before
(three filler names matched by hand; fillers draw nothing) and
``scripts/ir/hot_spots.py``:

=====  ==========================================  ===========  ===========  ===========  ==========
run    change                                      band_m_beam  band_m_east  south_spine  worst VDD
=====  ==========================================  ===========  ===========  ===========  ==========
144    half-pitch TopMetal1 straps and stacks      -5.1%        +1.6% [1]    -9.3%        -5.1%
145    and clock buffers spread in band M          -5.1%        +1.6%        -9.3%        -5.1%
146    and Metal5 bridges along band M's rails     -5.3%        -60.6%       -9.3%        -5.3%
147    bridges that stop short of a clock net;     -42.9%       -60.6%       -9.3%        -10.3%
       no spreading in band M
=====  ==========================================  ===========  ===========  ===========  ==========

[1] Run 144's ``band_m_east`` box lay west of the bunch (x = 760 to 790
um); from run 145 on it covers the bunch (785 to 825 um), with the same
target.

The half-pitch strap gives a stack 10 um from the west spot's buffer, but
the current still climbs through one stack and a few um of rail. Spreading
found no free site within 30 um for the west spot's ``buf_8``\ s and moved
the east spot's by under 10 um. A Metal5 bar of the grid's width (1.6 um)
along each rail, from one grid strap's Metal5 pad to the next, with a stack
from the rail every 4.8 um, parallels the rail and shares the current
among the stacks (``add_rail_bridges`` in ``flow/lib/power_eco.tcl``). In
run 146 the west spot's hottest rail (y = 691.74 um) was left without one,
since ``clknet_0_beam_clk_regs`` crosses its span on Metal5; from run 147
on a rail takes the longest bar from either strap that stays clear, here
x = 425.6 to 461.6 um. Run 147: 3 and 4 rails bridged with 12 and 45
stacks, 537 signal nets given up for stacks and routed again, no router
markers after; every target met (``south_edge`` VSS -65.1%, worst VSS
-52.7%), the worst VDD now band N's west spot at 0.647 mV.

Runs 144 to 147 ran the ECO at 8 threads on the working build; the
partition's stages from global placement to its last ECO round had run at
6 (run 140). From 413d265 each level's stages run at the count at which
its database closed (``THREADS_rake_finger`` 6, ``THREADS_rake_top`` 8), so
that a release run builds those databases again, and the working build's
power ECOs were run again at those counts before their sign-off.

Run 148: the working build's power-virus ECOs at 413d265
========================================================

Both levels' power-virus ECOs ran again on run 143's closed databases in
the working build, the partition's at 6 threads and the top's at 8, as
413d265 pins them, and both power-virus configurations were signed off
again (``signoff run --record``):

- ``rake_finger_pv``: SIGNOFF PASS, 30 checks passed; setup +0.074 ns,
  hold +0.049 ns, 47.19 mW; DRC, antenna and the router's checker pass
  with the Metal5 bridges.
- ``rake_top_pv``: SIGNOFF PASS, 31 checks passed; setup +0.372 ns, hold
  +0.075 ns, 222.06 mW.
- ``make hot-spots-rake_finger hot-spots-rake_top``: pass. The partition's
  ten targets are met (worst VDD 0.721 to 0.647 mV, -10.3%; ``band_m_beam``
  -42.9%, ``band_m_east`` -60.3%, ``south_spine`` -9.3%, ``south_edge`` VSS
  -65.1%), and so are the top's eight (whole-block drop at 1.25 times the
  virus power 15.35 to 13.49 mV on VDD and 14.31 to 12.30 mV on VSS).

The release run started from a clean clone of 413d265 at 23:12 UTC built
the partition's databases up to its detailed route byte for byte as the
working build's (``route.odb`` compared with ``cmp``; the global-route
databases differ in their bytes, with the same log and reports).
