===============================================
Power-virus ECO: straps, vias and clock buffers
===============================================

The specification limits the static drop to 24 mV a rail at 1.25 times the
power-virus power, and asks that the hot spots of the virus run be cleared
by an ECO on the timing-closed database, with added straps and vias and
with the clock buffers that bunch at the SRAM clock pins spread out. The
ECO is a stage of its own after ``final`` (``make power-eco-LEVEL``), with
each level's hot spots, boxes and targets in ``flow/LEVEL/power_eco.tcl``.
It reads ``final.odb`` and writes ``power_eco.odb``, its DEF, netlist and
GDS, so ``make`` still builds the frozen database under it, and the
hand-off views are written from it. Each level has its own sign-off
configuration, ``signoff/LEVEL_pv.toml``, with the locked limits, a
``[frozen]`` table against the closed database and a goal on sign-off's
drop.

Drops below are the own IR check's (``make ir-LEVEL``) at 1.25 times the
workload's power that sign-off measured. The drop of a hot spot is the
largest drop of any cell terminal in its box; the whole block's is the
top's worst plus the partition's own. ``make hot-spots-LEVEL`` compares
the two runs against the targets, which were written into the stage's
settings from the closed database's run before the ECO ran.

The partition
=============

The closed database is run 61 (sign-off run 62). Its drop is small against
the limit and comes mostly from the via stacks between the Metal1 rails and
TopMetal1. It peaks where clock buffers stand together, since the clock
draws 15.2 of the partition's 36.5 mW.

==============  ====================  =====  ======  ===============================================
hot spot        box (um)              rail   drop    cause
==============  ====================  =====  ======  ===============================================
band_n_centre   420-700, 1157-1200    VDD    0.864   band N's tree and ``delaybuf_6_clk`` beside the
                                      VSS    0.921   bank SRAMs' clock pins, between SRAMs read
                                                     every cycle
band_n_east     680-810, 1138-1166    VDD    0.664   ``delaybuf_11_clk`` and the SRAM clock spine's
                                      VSS    0.748   input ``sram_clock_spine_in_5_N``
band_s          480-570, 100-140      VSS    1.049   ``clkload5``, a load cell of the tree in band S,
                                                     the partition's worst
south_clock     400-540, 10-40        VDD    0.732   ``sram_clock_root`` at the south edge
south_edge      0-470, y = 0          VSS    0.660   the die-edge VSS rail, whose stacks the grid
                                                     left out where they would meet the pins
==============  ====================  =====  ======  ===============================================

.. image:: power_virus_eco_finger_vdd_before.png
.. image:: power_virus_eco_finger_vss_before.png

The stage puts TopMetal1 straps halfway between the grid's own in each
band box, lengthened to the nearest Metal5 strap of their net over the
SRAMs (up to 150 um in band N, 260 and 330 um for band S and the south
edge), each with a stack down to every rail in the box. Signal wires in
the way of a stack, up to four nets and never a clock net, are routed
again. Clock buffers as strong as a ``buf_8`` within 10 um of a stronger
one move to a free site up to 30 um away. Run 75 added 23 straps, 91 rail
stacks and 494 vias (54 stacks in band N's centre, 10 at its east end, 19
in band S, 8 at the south edge's clock root; 23 rows had no room) and
moved 16 clock buffers; the router's checker found no marker before or
after.

Run 64, which the release run used, also put two-column stacks between the pins
on the south edge's VSS rail. Their Metal2 and Metal4 pads stood 0.23 um
from the top's wires where these turn into the partition's pins, outside
the abstract, and the top's ECO configuration failed DRC on two M2.b and
one M4.b there (run 72). Run 75 leaves that rail as the grid built it, and
its target stays in as a miss.

The top
=======

The closed top is run 67 (sign-off run 70). Its drop is a gradient from the
six taps at the channels, worst at the two ends of the die, in the end
partitions below mid height: 11.43 mV on ``VDD`` at partition 3's feeds
(x = 3,721 um) and 10.05 mV on ``VSS`` at partition 0's (x = 28 um). With
the partition's own drop on top, the whole block reads 12.29 mV on ``VDD``
and 11.15 mV on ``VSS``. The band's top row, which run 60 found fed only at
the channels, now reads 3.4 mV at most, since its grid is built after the
core's (:doc:`rake_finger_closure`).

.. image:: power_virus_eco_top_vdd_before.png
.. image:: power_virus_eco_top_vss_before.png

East-west current runs on TopMetal2 from the channel trunks. The stage
fills each 30 um gap of the TopMetal2 mesh with a strap of each rail at the
grid's width and spacing, joined to every TopMetal1 strap, trunk and
partition pin of its net below, up to the north edge's outermost straps, so
the north taps stay open to the chip. TopMetal2 carries no signal, so
nothing is rerouted. Run 68 added 68 straps and 5,604 TopVia2 arrays.

Results
=======

Drops at 1.25 times the workload's power, before on the closed databases
(the release run's own checks) and after on the ECO'd ones, with the
partition of run 75 (``make hot-spots-LEVEL``, run 77's power for the top):

==============  =====  ===========  ==========  ========  ============
spot            rail   before (mV)  after (mV)  change    target
==============  =====  ===========  ==========  ========  ============
worst           VDD    0.864        0.704       -18.5%    -8%
worst           VSS    1.049        0.853       -18.7%    -8%
band_n_centre   VDD    0.864        0.661       -23.5%    -8%
band_n_centre   VSS    0.921        0.665       -27.8%    -8%
band_n_east     VDD    0.664        0.583       -12.2%    -5%
band_n_east     VSS    0.748        0.668       -10.7%    -5%
band_s          VSS    1.049        0.853       -18.7%    -8%
south_clock     VDD    0.732        0.704       -3.8%     -5%, missed
south_edge      VSS    0.660        0.660       0.0%      -20%, missed
==============  =====  ===========  ==========  ========  ============

==============  =====  ===========  ==========  ========  ============
top spot        rail   before (mV)  after (mV)  change    target
==============  =====  ===========  ==========  ========  ============
top alone       VDD    11.432       10.055      -12.0%    -5%
top alone       VSS    10.051       9.095       -9.5%     -5%
whole block     VDD    12.290       10.800      -12.1%    -5%
whole block     VSS    11.150       9.950       -10.8%    -5%
west_end        VDD    11.047       9.918       -10.2%    -5%
west_end        VSS    10.051       9.095       -9.5%     -5%
east_end        VDD    11.432       10.055      -12.0%    -5%
east_end        VSS    9.846        8.999       -8.6%     -5%
==============  =====  ===========  ==========  ========  ============

.. image:: power_virus_eco_finger_vdd_after.png
.. image:: power_virus_eco_finger_vss_after.png
.. image:: power_virus_eco_top_vdd_after.png
.. image:: power_virus_eco_top_vss_after.png

Sign-off's own drop at the workload's power fell from 0.839 to 0.682 mV on
the partition (goal 0.77 mV) and from 6.38 to 5.42 mV on the top (goal
6.06 mV). The SRAM clock root at the partition's south edge missed its
target: its 8 new stacks left 4 rows without room, and the buffers there
found no free site. The south edge's VSS rail is as before.

Timing and sign-off after the ECO
=================================

=================================  =============================  =============================
                                   partition (run 76)             top (run 77)
=================================  =============================  =============================
setup, slow, both modes            +0.047 ns (closed: +0.051)     +0.569 ns (closed: +0.573)
hold, fast, both modes             +0.053 ns (closed: +0.051)     +0.062 ns (closed: +0.063)
frozen                             PASS, 6 of 6                   PASS, 7 of 7
verdict                            SIGNOFF PASS                   SIGNOFF PASS
=================================  =============================  =============================

The release run's first pass at these configurations (runs 71 and 72)
passed the partition and failed the top on DRC, at the partition's edge
stacks (above).

Not run
=======

* The flat timing check reads the closed databases, not the ECO'd ones;
  the ECO'd ones are timed by the sign-off runs above only.
* The partition's new TopMetal1 straps are no pins, so the top does not
  feed them directly.
