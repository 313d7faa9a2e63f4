=====================================================
Partition closure: estimates that predict sign-off
=====================================================

Runs 41 to 47 of :doc:`table` are trials on the frozen netlist (the one of
runs 27 to 39), in a scratch folder, from the floorplan to global route.
They judge the flow's changes before the partition is built again from the
changed RTL. Starting point: run 39, the partition's sign-off after the ECO
stage, with setup -1.261 ns on the correlator's accumulator, recovery
-0.102 ns from ``rst_n``, hold -0.011 ns at ``bank_even`` ``A_DIN``, and
``B_DOUT`` of both Walsh buffers at 74 fF against 64 fF. Global route had
shown -0.488 ns where sign-off found -2.590 ns before the ECO stage.

What changed in the flow
========================

The fitted wire values (:doc:`rake_finger_eco`) now apply in every stage
from global placement on, through ``read_constraints``: Metal2 to Metal5 at
0.175, 0.197, 0.183 and 0.196 fF/um, and the single value of placement
estimates, for signal and clock nets, at 0.192 fF/um. With them the old
routed database's tree stage reads -1.558 ns where it had read +0.254 ns,
which is the size of the gap that the ECO stage had to close.

Placement repair works to a 0.75 ns slew bound and a 600 um wire length,
global-route repair to the slew bound alone. The clock stage brings every
group of registers to the SRAMs' latest clock pin plus 1.0 ns, as the ECO
stage did on the extraction before. The read registers of ``walsh_a`` and
``walsh_b`` are held in the first rows beside their read-data pins through
global placement. Pins are 0.20 um wide, the width of a Metal2 or Metal4
wire, and the partition's abstract keeps its obstruction down to the edge
beside each pin, so the top reaches a pin only in its own column. Global
route repairs twice, the second time on the routes of the first and with a
0.20 ns margin, before the diodes go in. The hold margin is 0.08 ns.

Trials
======

=====  =========================================================  ================================
run    change                                                     result
=====  =========================================================  ================================
41     all of the above with read registers at all five SRAMs,    global route did not converge
       the partition's own wires kept out of a 1.5 um strip        (125 extra iterations), stopped
       along the south edge, 400 um wire length
42     read registers at the Walsh buffers only                   582 overflow (GRT-0116), all in
                                                                   the bottom row of gcells
43     the strip moved from the partition to its abstract          -1.016 ns before repair; the
                                                                   repair's 283 repeaters on 266
                                                                   detoured nets then overflowed
                                                                   (GRT-0232)
44     600 um at placement, no length bound on global routes      -0.309 ns (+0.028 ns at repair)
45     a second repair round on the first round's routes          +0.003 ns after it, -0.139 ns
                                                                   once the diodes stood
46     the diodes between the two rounds                           EST-0104 in the second round
47     the diodes after the rounds, second round at 0.20 ns        -0.131 ns, TNS -0.38 ns, hold
                                                                   +0.014 ns (slow)
=====  =========================================================  ================================

Run 41's report of the congestion put the overflow in band N, where the bank
SRAMs' read registers, held beside both SRAMs' pins, filled the rows that
the pins' own wires need. Run 42's overflow was the strip's: the global
router counts a track as blocked in a whole gcell row when an obstruction
touches it.

In run 47 the tree stage reads -0.399 ns and global route -0.131 ns at slow
on ``beamformer.product_im_im[19]``, a 12 by 12 product of the multiplier
pool. The clock arrivals of the 2,943 registers at slow spread from 3.775
to 4.169 ns, with the SRAM clock pins 0.75 to 1.09 ns ahead of their mean,
and the worst launch-after-capture skew on the 99 worst register paths is
0.147 ns (0.48 ns on run 39's worst path). The correlator's accumulator
(-0.023 ns) and the weight update's sum (-1.016 ns before repair, met after
it) are the paths that the RTL changes after freeze split with a register.

The partition rebuilt
=====================

Run 48 is ``make THREADS=8 views`` from the RTL after the three changes of
the plan's section RTL freeze (the correlator's registered select, the
partition's reset retiming flop, the weight update's registered sum). Its
global route stopped with 167 overflow (GRT-0116), in band M between
``x`` = 400 and 500 um, among the nets of ``correlator.a_data`` and
``correlator.b_data``: the held read registers of the Walsh buffers fan out
to every accumulator, and from the whole width of the SRAMs their outputs
converged on the correlator. Run 49 holds a ``buf_2`` beside each of the 64
read-data pins instead and leaves the registers to the placer.

===================  =========  =========  ========  ========
run 49 at slow       placement  tree       global    repaired
                                           route     at global
                                                     route
===================  =========  =========  ========  ========
setup WNS (ns)       -3.001     -0.553     -1.339    +0.049
setup TNS (ns)       -16.67     -0.57      -18.37    0.00
hold (ns, fast)      --         +0.086     +0.009    +0.080
===================  =========  =========  ========  ========

Placement's slack is with ideal clocks and before any timing repair. Global
route ends without overflow (9 extra iterations) with 256 hold buffers, 29
of them on SRAM inputs. The registers' clock arrivals at slow spread from
3.622 to 4.053 ns, the SRAM clock pins 0.85 to 1.08 ns ahead of their mean,
and the worst launch-after-capture skew on the 100 worst register paths is
0.169 ns.

The top's changes at global route
=================================

Run 50 takes the top from the floorplan to global route with the flow of
a3227d3, against the partition's views of run 38, since the rebuilt
partition's views were not written yet. Synthesis had merged the ``cfg_``
registers of the two middle bands, and of the two outer ones, so one flop
drove the pins of fingers 0 and 3, 2.8 mm apart (898 fF in run 33). The
floorplan gives each partition its register back. A clock gate whose
registers lie in groups more than 250 um apart gets a copy for each further
group (the decision's gate had leaves 1.3 mm apart), the scan lockup
latches stand beside the flop that they follow, the tree stage repairs the
gates' enables that the tree builder moved, and the soft-bit FIFO is packed
at the east edge beside the ``sb_`` pins with ``buf_4`` trees on its wide
nets.

==============================  ================  ==================
at slow unless stated           runs 33 and 40    run 50, global
                                                  route
==============================  ================  ==================
setup WNS                       -0.286 ns         +0.647 ns
``sb_ready`` to ``sb_data``     -0.286 ns         +0.808 ns
hold at fast                    +0.079 ns         -0.015 ns
worst ``cfg_`` net              898 fF            163 fF
``u_post_gate`` GATE slew       4.107 ns          0.533 ns
clock pins over 150 ps (typ)    15 (322.8 ps)     0 (94 ps)
Liberty slew, cap, fanout       114, 138, 0       0, 0, 0
==============================  ================  ==================

Runs 33 and 40 are extracted; run 50 is estimated on global routes, and its
clock-pin slews at typical come from a script of the run, not from
sign-off. The hold miss is on two paths from the band into ``u_finger0``
``smp_data`` against the partition view's 1.02 ns hold time at fast. The
registers' clock arrivals at slow spread from 3.775 to 4.793 ns, the late
end being five lockup latches and the result registers behind the copied
gates. The top has not been routed with these changes.

After detailed route
====================

Extracted after run 49's detailed route (the ECO stage's ``eco_before``),
the worst path reads -0.468 ns against +0.049 ns at global route, a gap of
0.52 ns (2.1 ns before the fitted values). The 20 worst endpoints
(``scripts/slack_correlation.py`` on the stages' endpoint reports):

====================================  ======  ======  ======  =========
endpoint                              place   tree    global  extracted
                                                      route
====================================  ======  ======  ======  =========
beamformer.product_re_re[15]          -2.544  0.158   0.049   -0.468
beamformer.beat_re[15]                -0.838  -0.016  0.056   -0.431
codes.long_state[3]                   0.537   0.128   0.370   -0.391
beamformer.product_re_re[19]          -3.001  0.028   0.073   -0.343
beamformer.product_re_re[18]          -2.937  0.038   0.075   -0.330
despreader.sum_re[0][5]               0.213   0.234   0.161   -0.317
beamformer.product_re_re[17]          -2.790  0.102   0.145   -0.308
despreader.sum_re[1][5]               0.390   0.085   0.157   -0.287
despreader.sum_re[2][5]               0.138   0.219   0.165   -0.286
beamformer.product_im_re[19]          0.009   0.073   0.221   -0.284
====================================  ======  ======  ======  =========

(The first ten of twenty; placement is before timing repair, with ideal
clocks.) The ECO stage (run 51) changed 387 cells, moved 910 neighbours
with every other cell locked, and rerouted 2,348 nets; its repair estimated
+0.053 ns, and its own extraction after the route read -1.403 ns on
``pool.product[114]`` (38 endpoints), hold +0.035 ns at fast. Its first
antenna round had stopped with DRT-0352 on the guides that
``repair_antennas`` left after a global route with congestion allowed, so
the stage now runs without antenna rounds on the partition, and 17 antenna
nets remain. The stage made this database worse; why the rerouted nets come
out so much heavier than estimated was not analysed in this pass, and
``signoff run`` was not run on it.

Estimates fitted for resistance and each corner
===============================================

Run 49's gap lay on both sides of its worst paths. On
``codes.long_state[3]`` the capture clock came 0.43 ns earlier extracted
than at global route, and the data path 0.36 ns later. The tree's spine
nets carry a wide non-default rule, and the platform's resistance (2.5 ohm
a um on Metal2, against the extraction's 0.44) put up to four times their
real delay on them (``clock_spine_1``, 574 um of Metal2: 0.074 ns estimated,
0.019 ns extracted). The data paths lost what the estimate left out, since
the fitted capacitance was nominal while sign-off reads it 12% up at slow.

``scripts/fit_layer_rc.py`` now fits resistance too, per layer and per via,
against each net's extracted total. On run 51's routed partition (14,645
nets) every routing layer comes out at 0.44 ohm a um and every via at
20 ohm, the tech LEF's own figure (correlation 1.000). The platform gives
the wires 0.63 to 2.5 ohm a um and the vias 2 ohm. The flow's estimates
take those values at both levels, and each corner's capacitance is scaled
as sign-off reads it (1.12 at slow, 0.88 at fast). Re-estimated on run 49's
own global routes, its three worst paths read -0.376, -0.441 and -0.338 ns,
against -0.391, -0.468 and -0.317 ns extracted.

Run 52 rebuilds the partition with these values from the floorplan
(``make THREADS=8``, flow of fd66a40). The 20 worst endpoints, extracted
after detailed route:

===========================  ======  ======  ======  =========
Endpoint                      place    tree  global  extracted
===========================  ======  ======  ======  =========
``despreader.sum_re[3][5]``  -0.526   0.127   0.018      0.049
``despreader.sum_im[3][5]``  -0.640   0.053   0.068      0.163
``despreader.sum_im[2][2]``  -0.066   0.332   0.055      0.171
``despreader.sum_re[2][5]``  -0.839   0.102   0.055      0.173
``despreader.sum_im[1][4]``  -0.512   0.092   0.028      0.189
``despreader.sum_re[2][4]``  -0.640   0.248   0.082      0.195
``despreader.sum_re[0][4]``  -0.625   0.140   0.064      0.198
``despreader.sum_im[0][5]``  -0.697   0.082   0.023      0.200
``despreader.sum_im[2][3]``  -0.171   0.277   0.057      0.203
``despreader.sum_im[1][5]``  -0.528   0.085   0.064      0.204
``despreader.sum_re[1][3]``  -0.579   0.202  -0.009      0.207
``despreader.sum_re[1][5]``  -0.988  -0.007   0.109      0.208
``despreader.sum_im[2][5]``  -0.354   0.072   0.075      0.211
``codes.pn_i_state[1]``       1.385   0.720   0.240      0.224
``despreader.sum_re[3][4]``  -0.350   0.317   0.137      0.224
``despreader.sum_im[2][4]``  -0.325   0.095   0.042      0.232
``despreader.sum_re[0][5]``  -0.833   0.060  -0.009      0.236
``codes.long_state[39]``      0.934   0.403   0.236      0.246
``codes.long_state[7]``       1.024   0.254   0.254      0.258
``codes.pn_i_state[2]``       1.385   0.721   0.260      0.264
worst listed                 -0.988  -0.262  -0.009      0.049
===========================  ======  ======  ======  =========

(Slack in ns at slow; placement is before repair, with ideal clocks.)
Global route read -0.009 ns (TNS -0.02 ns, no overflow, 312 hold buffers)
and the extraction after detailed route +0.049 ns, so the estimate now
errs on the safe side by 0.03 to 0.06 ns on the worst paths, inside R1's
0.15 ns. Hold read -0.065 ns at slow and -0.030 ns at fast after route.
The ECO stage then balanced the clock groups on the extraction and
repaired hold, changing 180 cells, moving 426 neighbours and rerouting
1,157 nets. Its own extraction afterwards reads:

============================  ============  ===========
extracted, at slow             run 52,       run 55,
                               after route   after ECO
============================  ============  ===========
setup WNS                      +0.049 ns     +0.051 ns
setup TNS                      0.00 ns       0.00 ns
hold, slow                     -0.065 ns     +0.236 ns
hold, fast                     -0.030 ns     +0.082 ns
router markers                 0             0
antenna nets                   1             0
============================  ============  ===========

Run 52's ECO route left two nets over the antenna ratio (``spine_48`` at
227, ``sram_clock_trunk`` at 392), which sign-off's antenna check failed
(run 54; every other check of that run passed). The stage's antenna rounds
now place diodes with ``repair_antennas`` inside an incremental global
route and reroute only the nets that got one. Run 55 is the same stage with
those rounds: two rounds cleared both nets without DRT-0352, and the
timing is unchanged (the table's last column).

Sign-off
========

``signoff run signoff/rake_finger.toml --record -j 6`` on run 55 gives
SIGNOFF PASS with every check, DRC with its 862 KLayout rules among them
(run 56). Its timing equals the ECO stage's own extraction:

=================================  ===========================================================
item                               sign-off, run 56
=================================  ===========================================================
setup, slow, ``func``              +0.051 ns, ``codes.long_state[8]`` to ``despreader.sum_re[3][5]``
recovery, slow                     +1.460 ns, ``rst_n`` to ``cfg_rdata[7]``
hold, fast                         +0.051 ns, ``smp_data[29]`` to ``ports.sample_data[29]``
hold, typical                      +0.122 ns, ``codes.load_long[41]`` to ``codes.long_state[41]``
SRAM output load                   45.8 fF at most (64 fF limit)
router markers, DRC, antenna, LVS  0, 0, 0, clean
static IR drop (workload)          0.84 mV
=================================  ===========================================================

Run 54, the same check on run 52 before the antenna rounds, differed only
in the two antenna nets.

The top against the signed-off partition
========================================

Run 57 rebuilds the top against run 55's views with the fitted resistance
(global route +0.540 ns, no overflow once Metal3 keeps 75% of its capacity,
run 53). Extracted after its ECO stage it reads +0.636 ns and hold
+0.048 ns at fast, but flat timing of both levels finds hold -0.134 ns at
fast on 151 paths from the band into the partitions' port registers. On
``band[2].u_band.dec_user_in[3]`` to ``u_finger3/decision_user[3]`` the
partition's fast view asks for 1.14 ns of hold after its clock pin, while
the flat netlist needs about 1.33 ns. Run 59's ECO stage therefore repairs
the paths that a partition captures with 0.25 ns of hold uncertainty:
flat timing then gives +0.027 ns across the boundary, and -0.061 ns at
fast on 58 endpoints inside a level, which the flat check's report does
not name and which were not analysed in this pass.

``signoff run signoff/rake_top.toml --record`` on run 59 (run 60):

=====================  ===========================================================
check                  result
=====================  ===========================================================
slack                  pass: setup +0.625 ns (``sb_ready`` to ``u_fifo.ring_count[0]``), hold +0.053 ns at fast
electrical, routing    pass: no Liberty miss, no router marker
DRC, LVS, antenna      pass
levels                 pass, against run 56's partition
gatesim                fail: every run from seed 1 stops at 4 ns on the partition's ``decision_while_busy`` assertion
ir                     fail: VDD 1.046% (12.5 mV) against 1.0%
clocks                 open: one clock pin at 201.9 ps against 150 ps at typical
=====================  ===========================================================

The gate-level runs start ``rst_n`` at 0 at time 0. Where the simulator's
random start already held 0 there was no falling edge, so no asynchronous
reset acted before the first clock edge, and the partition's core, still on
its random start, met its own assertion. The bench now raises both resets
for 1 ps first; the gate-level runs then pass 20 of 20 (``--only gatesim``),
and bench, coverage and mutants pass again at both levels.

The drop lies along the band's top row, the VDD rail at y = 238.14 um from
the west edge to about x = 500 um. The band's TopMetal1 trunks under the
partitions end at y = 234.99 um, so that rail meets no trunk and is fed only
through the channel trunks, 940 um apart; every rail below it drops under
3.3 mV. The cure belongs in the top's power grid and was not built in this
pass.

Both levels from an empty build folder
======================================

Run 61 builds the partition again on a new machine from an empty build
folder, with the partition's flow unchanged since b13e1dc. Every stage
repeats run 55's figures (global route -0.009 ns, ECO +0.051 ns, hold
+0.082 ns at fast), and sign-off repeats run 56's (run 62, SIGNOFF PASS).

The top's drop
--------------

pdngen cut the band's TopMetal1 trunks about 10 um short of the
partitions when the partitions' macro grid was built in the same call, so
no trunk reached the band's top VDD rail, and it then trimmed each trunk
back to its last stack. The partitions' grid is now built in a second
call after the core's. On the floorplan the VDD trunks end at 238.77 um
with a stack on that rail (79 in all), and the TopVia2 arrays over the
partitions are the same 2,490 and 2,492 as before. A first try that only
dropped the partitions' 2 um halo changed nothing. Sign-off's ir check on
run 63::

    VDD.log:Worstcase IR drop: 6.38e-03 V
    VDD.log:Percentage drop  : 0.53 %
    VSS.log:Percentage drop  : 0.38 %

against 12.5 mV (1.046%) in run 60. The same change runs each tap behind
the other rail's edge strap out to the die edge through a gap in that
strap, so a chip feed on TopMetal2 reaches all twelve.

The top's clock pin
-------------------

Run 66 found the one slow clock pin again::

    fail slew/func/typ_1p20V_25C: 217.15 ps (at most 150), band[0].u_band.cfg_wdata_in[42]_u_finger2_register/CLK; 1 of 5176 pins over

The register hangs on ``clknet_5_24_0_clk_regs``, a net above the leaves,
851 um from its ``buf_16``, at the far end of a 0.83 kOhm run of wire in
sign-off's extraction. The ECO stage now moves a register clock pin that
stands more than 300 um from its driver on such a net to the nearest leaf
of the same tree with room under the fanout limit (run 67: 142 um, to
``clknet_leaf_214_clk_regs``). Leaves themselves reach up to 372 um with at
most 88 ps. ``signoff run --only clocks`` on run 67 then passes all 16
items.

Flat timing
-----------

The earlier -0.061 ns "inside a level" (run 59) and run 63's -0.034 ns at
fast are output hold checks on ``sb_data`` and two ``scan_out`` pins, not
register paths. In the flat netlist the sign-off helper takes the port
reference as the register nearest the mean of every register, the
partitions' included (``u_finger1/weight_update.weights[77]``), about
0.05 ns later than the top's own mean that sign-off uses with the
partitions as blocks. The flat check now judges the paths between
registers and macros, and reports the port paths against the flat
reference only. Run 63 flat, between registers: setup +0.051 ns, hold
+0.249 ns at slow and +0.048 ns at fast, both modes; across the partition
boundary +0.048 ns of hold at fast.

The release run
---------------

Release run 68 (:doc:`release_1_0`) gives SIGNOFF PASS on both levels:
the partition (run 69) with the figures of run 62, and the top (run 70) with
setup +0.573 ns, hold +0.063 ns at fast, a static drop of 0.53% and 88 ps
of clock-pin slew at worst. Its flat timing passes: +0.051 ns of setup and
+0.050 ns of hold between registers, the same hold across the partition
boundary.

Misses by class
===============

From run 39 for the partition and run 33 for the top, to the release run.
Each fix names the run that brought it and, where it closed a sign-off
check, the check's own line.

====================  ==========================  ==========================  ============================================
class                 partition, run 39 to run    top, run 33 to run 70       fix, and the tool's line
                      69
====================  ==========================  ==========================  ============================================
setup (slow)          -1.261 ns on 63 endpoints,  -0.286 ns on 13 endpoints,  fitted wire values from placement on, the
                      to +0.051 ns                to +0.573 ns                carry and sum paths split (runs 47 to 52),
                                                                              the soft-bit FIFO at the east pins (run 50);
                                                                              PASS slack 42 of 42 items passed
hold (fast)           -0.007 ns (typical -0.011   +0.079 ns, to +0.063 ns;    hold margin 0.08 ns; the top's paths into
                      ns), to +0.051 ns           flat -0.134 ns into the     the partitions repaired with 0.25 ns of
                                                  partitions (run 57), to     uncertainty (run 59)
                                                  +0.050 ns
recovery              -0.102 ns, to +1.460 ns     met                         the partition's reset retimed by a flop (the
                                                                              plan's RTL freeze section)
capacitance           ``B_DOUT`` 74.37 fF on 6    ``cfg_`` nets up to 898     a ``buf_2`` at each Walsh read-data pin (run
                      pins against 64 fF, to      fF, 138 pins over, to none  49), a ``cfg_`` register for each partition
                      45.8 fF                                                 (run 50); PASS electrical 19 of 19 items
                                                                              passed
slew                  passes                      114 pins, to none           placement repair to 0.75 ns and 600 um (run
                                                                              44)
clock slew (typical)  passes                      15 pins up to 322.8 ps, 1   the decision's gate cloned per cluster (run
                                                  pin at 217 ps (run 66), to  50), a far clock pin moved to a leaf (run
                                                  none (88 ps worst)          67); PASS clocks 16 of 16 items passed
router markers        6, to 0                     3 (run 31), 1 (run 32), to  pins 0.20 um wide and the abstract open at
                                                  0                           each pin (run 52); PASS routing 6 of 6 items
                                                                              passed
DRC M2.b              7, to 0                     41, to 0; 2 again in the    as for router markers; the partition power
                                                  ECO configuration (run 72)  ECO's edge stacks removed (run 75)
DRC M4.b              none                        3, to 0; 1 again in the     as for M2.b
                                                  ECO configuration (run 72)
off-grid pins         not reported (the SRAMs     12,288 inside the kit's     sign-off 1.6d judges the top with the
                      are the kit's black boxes)  SRAM cell, now inside the   partition as a black box; make pin-grid
                                                  partition's black box       finds none outside the kit's cells
LVS                   clean                       11 touches at the south     the abstract's obstruction open at each pin
                                                  pins, to clean              (run 52); PASS lvs 10 of 10 items passed
antenna               2 nets (run 54), to 0       none                        incremental antenna rounds (run 55)
static drop           0.877 mV, to 0.839 mV       1.046% on VDD (run 60), to  the partitions' grid built after the core's
                      (0.07%)                     0.53% (6.38 mV)             (run 63)
====================  ==========================  ==========================  ============================================
