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
