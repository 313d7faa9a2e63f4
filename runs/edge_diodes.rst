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

Diodes held beside the pins, runs 174 to 177
============================================

The head's flow (``flow/lib/pin_diodes.tcl``) gives the top a diode of its
own for each partition input pin other than the clock's, and keeps it on
that pin's net:

* The global placement stage sets a ``sg13g2_antennanp`` FIRM in the
  nearest row under each pin, outside the partition's halo, before the
  placer runs, so the band's cells cannot take those rows first. With the
  placement padding of one site kept between diodes, run 174 set 580 of
  the 712 in the row at y = 234.36 um and 132 in the row below, at most
  10.19 um from their pins' centres.
* The global route stage joins each diode to its pin's net, and joins it
  again to the net that then reaches the pin after each of its repairs.
  A repair that buffers such a net leaves the diode where it stands; only
  its net changes. In run 174, 103 diodes changed net after the first
  timing repair and one after the second; in run 177's ECO round, four.
  Every routed net that loses or gains a diode loses its wires and is
  routed again.
* Each stage writes where every diode stands and whether it is on its
  pin's net (``build/rake_top/STAGE.pin_diodes.txt``). After run 177's
  ECO round all 712 were on their pins' nets.

The diodes beside the gates that a partition output drives stay as in
release 1.3, put in at the start of the global route stage.

Run 174 built the top from the floorplan on, in the working build, on
run 170's partition (release 1.3's layout). Its global route read
+0.234 ns setup, +0.116 ns hold at fast and no overflow. Its detailed
route stood over 40 minutes in one of its iterations and ended without
markers. Its ECO round ended at -0.309 ns after its route
(``u_bridge.read_data[8]``), and its guard refused it. The round's
``repair_design`` had split ``place_tree_39_0``'s net, whose nine loads
against the kit's fanout limit of 8 included one diode of the route
stage's antenna repair: a ``sg13g2_buf_2`` took its eight gates, 352 to
1,030 um apart in x, and drove 0.30 pF once routed. The repair's estimate
had read +0.221 ns there. Sign-off counts a diode as capacitance and not
as fanout.

Run 176 ran the ECO round again with ``sg13g2_buf_1`` and ``sg13g2_buf_2``
kept out of the top's repairs, and ended at +0.055 ns. That setting was
not kept: in run 175's top (below) ``repair_design`` then split a net with
six route-stage diodes with a ``sg13g2_dlygate4sd3_1``, and the round
ended at -3.688 ns.

Run 177 ran the ECO round again with the head's rule: a net that is over
the fanout limit only by its diodes is held from the round's
``repair_design`` (``flow/lib/eco.tcl``; nine nets). It ended at
+0.054 ns setup and +0.055 ns hold at fast on its extraction, and its
guard passed it. Its power-virus ECO passed its guard too.

On run 177's top:

* ``make antenna-rake_top`` passes on ``final.gds`` and ``power_eco.gds``:
  no net over 220 in either, and
  three nets stand from 200 to 220, the two SRAM inputs of every
  partition (202 and 201) and one top net at 200 from Metal3
  (``runs/run177_antenna_rake_top.txt``). The two reported nets are not
  among them.
* Sign-off (``--record``) passes 29 checks and fails ``clocks``: the port
  registers of ``clk`` at slow spread 0.545 ns, against 0.5, from
  ``u_fifo.ring_count[0]`` at 4.765 ns against a mean of 4.22 ns; 13 of
  127 are over (``runs/run177_rake_top_signoff.txt``). Setup reads
  +0.265 ns and hold +0.066 ns. The power-virus configuration
  (``rake_top_pv``) passes 30 checks and fails the same item (0.546 ns).
  The FIFO's registers stand at the east
  edge by the ``sb_`` pins; why its clock branch came out later than in
  release 1.3 was not traced. runs/signoff.csv keeps release 1.3's
  figures.

Partition with SRAM input diodes, run 175
=========================================

In a second build folder, the partition took a held diode beside each
SRAM input pin as well (391, at most 14.47 um from their pins), and the
top was built on its views. The partition closed with room: +0.075 ns at
global route against run 164's -0.039 ns, its first ECO round +0.019 ns,
its last round +0.278 ns setup and +0.078 ns hold at fast. The strict
deck on its ``final.gds`` read no SRAM input over 200 and one net at 202,
a gate by the south edge (``runs/run175_antenna_rake_finger.txt``).
Its sign-off failed ``routing`` and ``lvs`` on one Metal2 short, between
the output pin ``cfg_rdata[41]`` and ``net3884`` at (265.44, 0.42) um,
which detailed route had left from the route stage on. The ``a21o_1``
that ``net3884`` reaches stands in the south row at x = 262.56 um, under
that pin
(``runs/run175_rake_finger_signoff.txt``). Its top's global route read
+0.160 ns and +0.060 ns, and its ECO round ran with run 176's setting
(above). The partition's flow therefore keeps release 1.3's layout, and
the SRAM inputs keep no diode of their own.

Where the head stands
=====================

The head builds the partition as release 1.3 does and the top with the
held pin diodes, as run 177 did. ``make antenna-rake_top`` passes on that
top, and sign-off fails it on the clock's port skew (above), so the head
has no signed-off top. Left open: the port skew of the FIFO's registers,
the diodes at the SRAM inputs (with a route that leaves no short at the
partition's south pins), and the 5 between this check's figures and the
reported ones.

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
