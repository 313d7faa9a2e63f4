==========================================
Antenna diodes at the edges of hard blocks
==========================================

Faults in release 1.3
=====================

The kit's antenna deck, made strict so that a diode or a driver counts
only from the metal layer that joins it to the gate, reads two nets of
release 1.3's top over the ratio of 200 in ``build/rake_top/final.gds``
and ``build/rake_top/power_eco.gds``, in the partitions' own metal:

=============================  ===================================  ==================
partition pin                  top net                              cumulative ratio
=============================  ===================================  ==================
``u_finger2/smp_data[31]``     ``band[2].u_band.smp_data[31]``      613 on Metal4
``u_finger0/dec_user[2]``      ``net11363``                         258 on Metal4
=============================  ===================================  ==================

These figures were reported against commit 379e690, whose layout is
release 1.3's. Release 1.3's databases were not built again here, so
they were not measured again. Sign-off's antenna check passed both
levels: it reads the top with the partitions as abstracts, which carry no
antenna values, and an SRAM's view leaves out its own wire.

Cause
=====

Both pins are partition inputs on the south edge. Release 1.3's top put a
diode 8 um south of each partition input pin, and one beside each top gate
that a partition output drives, before its global route. The repairs that
came after (the global route stage's rounds, and the ECO round's setup and
hold repair) put buffers on some of those nets. A new buffer takes the pin
or the gate onto a net of its own, and the diode can stay on the other
side. The pin then keeps a wire of the top's with no diode on it, over
the small gate of the partition's port buffer. This reading rests on the
counts of run 170 below, which show repairs leaving such places without a
diode; release 1.3's own database was not read.

Diodes put back after the repairs
=================================

The flow of commit c7d0e24 (``flow/lib/diodes.tcl``, since taken out of
the tree) put a ``sg13g2_antennanp`` at each place where a net crosses the
edge of a hard block or of the level, unless a diode of the same net stood
near:

* beside each input pin of a partition or an SRAM, 8 um outside the edge
  that the pin lies on;
* beside each gate that a partition's output drives;
* beside each gate that an input port of the level drives.

Clock, supply and tie nets were left out. The global route stage called it
before its repairs and again after them, and each ECO round after its
repairs, so that a net which a repair split from its diode got one. Each
call wrote how far each place stood from its net's nearest diode
(``build/LEVEL/STAGE.edge_diodes.txt``). The runs below tried it in the
partition (run 169) and at the top (runs 170 to 172).

Partition trial, run 169
========================

With these rules in the partition, run 169 put 569 diodes into it at
global route: 391 beside SRAM inputs and 178 beside the gates that its
input ports drive (its port buffers), and 26 more after the stage's
repairs. The rows beside the port buffers at the south edge are full, and
the legaliser set 128 of the 178 diodes there 20 um or more from their
gates (15 beyond 50 um), and 50 of those at SRAM inputs. At slow in ``func`` with propagated clocks, on the flow's
estimates:

==========================================  ========  =======  ===========
stage                                       WNS (ns)  TNS      hold (fast)
==========================================  ========  =======  ===========
global route, release 1.3's flow (run 164)  -0.039    -0.10    +0.048
global route with the diodes                -0.104    -0.20    +0.047
route, on its extraction (``eco_before``)   -0.011    -0.01    +0.034
first ECO round, after its route            -0.050    -0.15    +0.028
first ECO round, repair margin 0.15 ns      -0.012    -0.01    +0.039
==========================================  ========  =======  ===========

The first ECO round may end with a negative slack, but none worse than its
route's, so its guard refused both rounds and make stopped. In the first,
the path from ``codes.long_mask[0]`` to ``despreader.sum_re[0][5]`` kept
its data delays and lost in its clock arrivals once the clock balance's
buffers were routed. In the second, with the repair working to 0.15 ns,
the repair sized ``_20145_`` up to a ``nor2_2`` on the path from
``region_tags.region_user[10]`` to ``update_gate``'s enable: +0.41 ns on
its estimate, -0.012 ns after the route, where that gate's input and
output nets came out at 0.03 and 0.06 pF against the estimate's 0.02 and
0.04 pF. The partition therefore kept release 1.3's layout, which run
170 built again: its global route reads -0.039 ns, TNS -0.10 ns and
+0.048 ns of hold at fast, as run 164's did, and its sign-off gave the
figures of run 168.

Top, run 170
============

make built the top in the working build on the partition of run 170
(release 1.3's), with every call of ``flow/lib/diodes.tcl`` keeping its
diodes wherever the legaliser set them. The global route stage put in
1,239 diodes before its repairs (712 at partition inputs, 423 beside gates
that partition outputs drive, 104 beside gates that the top's input ports
drive) and 120 after them, 107 of those at partition inputs whose nets
its repairs had split from their diodes. The ECO round put in 58 more,
45 at partition inputs. Its ECO round ended at +0.195 ns setup and
+0.048 ns hold at fast on its extraction.

Sign-off (``--record``) failed two checks:

* electrical: slew over the kit's 2.507 ns limit at 50 pins at slow, up to
  5.736 ns, at diodes that the later calls had put in (``edge_diode_eco_7``,
  ``edge_diode_global_route_29``) and at the wire buffers of their nets.
  The legaliser had set those diodes tens of um from their places, and
  no repair saw their branches.
* antenna: ``band[0].u_band.smp_data[30]``, 357.85 on Metal3 at
  ``band[1].u_band.smp_data[30]``'s D pin, against 200.

``make antenna-rake_top``'s script on its ``final.gds`` (15 minutes at 3
threads) read seven nets at 200 or more:

=========================================================  ============  ========
gate                                                       ratio         verdict
=========================================================  ============  ========
``band[1].u_band.smp_data[30]``, D (top)                   359, Metal3   fails
``u_finger0``'s hold buffer behind ``dec_index[1]``        275, Metal4   fails
``u_finger3``'s hold buffer behind ``dec_index[1]``        211, Metal4   stands
``u_finger2``'s hold buffer behind ``dec_index[1]``        204, Metal4   stands
``u_finger0``'s hold buffer behind ``dec_err_re[11]``      202, Metal4   stands
an input of ``walsh_a.memory``, in every partition         202, Metal4   stands
an input of ``walsh_b.memory``, in every partition         201, Metal4   stands
=========================================================  ============  ========

The two SRAM nets read the same in the partition's own GDS (7 minutes),
and no other net of the partition reaches 200 there.

Top, run 171
============

With every diode of every call taken out where the legaliser had set it
more than 15 um from its place, the global route stage took out 429 of
its first 1,248 diodes and 493 of the 563 put in after its repairs, and
left 319 partition inputs without a diode of their own net. It was
stopped there.

Top, run 172
============

The flow of commit c7d0e24: the global route stage's first diodes stayed
where the legaliser set them, and the repairs that followed saw their
load; a diode put in after a repair was taken out again where the
legaliser set it more than 15 um from its place. The global route stage
put in 1,248 diodes before its repairs and 647 after them, of which it
took 599 out again. After the stage, 74 partition inputs had no diode of
their own net, 255 had their nearest one over 50 um off and 188 between
20 and 50 um. Its global route read +0.221 ns setup and +0.106 ns hold at
fast, without overflow. The ECO round put in 740 more and took 667 of
them out, and ended at +0.243 ns setup and +0.053 ns hold at fast on its
extraction. Sign-off (``--record``) of its top passed, 30 checks, with
setup +0.204 ns and hold +0.053 ns; its power-virus configurations were
not run. The strict deck on its ``final.gds`` (12 minutes at 3 threads,
``runs/run172_antenna_rake_top.txt``) read ten nets over 220, from 237 to
358, all at gates inside the partitions by their pins (y = 242 to 258
um), and six from 200 to 220: worse than release 1.3's two.

Release 1.3's top rebuilt, run 173
==================================

With the flow back to release 1.3's (commit 186832d), make built the top
again in the working build on run 170's partition: its ECO round ended at
+0.177 ns setup and +0.050 ns hold at fast, as run 167's did. ``make
antenna-rake_top`` failed on both of its GDS files with the same two nets
(``runs/run173_antenna_rake_top.txt``), which are the reported ones:

===================================================  ================  =============
gate                                                 this check        as reported
===================================================  ================  =============
``u_finger2``'s hold buffer behind ``smp_data[31]``  608, from Metal3  613 on Metal4
``u_finger0``'s hold buffer behind ``dec_user[2]``   253, from Metal4  258 on Metal4
===================================================  ================  =============

This check's figure is the net's highest cumulative ratio. The 5 between
its figures and the reported ones was not traced. Six more nets read from
200 to 220 and stand, among them the two SRAM inputs of every partition.

Where the head stands
=====================

None of these flows is kept: the head builds both levels as release 1.3
does, and ``make antenna-rake_top`` fails on its top. In every trial the
diodes for the partition pins stood where the band's full rows let the
legaliser put them, tens of um from the pins, and the repairs split nets
from them. What is left to try is room kept for them south of the pin
rows, in the top's floorplan, or a diode inside the partition beside each
gate that an input port drives, with a first ECO round that passes its
guard.

Check
=====

``make antenna-rake_top`` runs the kit's antenna deck, with the three edits
that make it strict applied at run time, on the top's ``final.gds`` and
``power_eco.gds``, with the partitions and SRAMs in them
(``scripts/antenna_strict.sh``, ``scripts/antenna_strict.py``). Markers
whose per-layer ratios are equal are taken as one net. A net fails above
a cumulative ratio of 220, a net from 200 to 220 is listed as standing,
and a marker of any other antenna rule fails. ``make antenna-fault`` runs
it on two inverters, one of whose inputs joins 100 um2 of Metal2 (ratio
414): the check fails and names that net alone.
