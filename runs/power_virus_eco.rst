==================================================================
Power-virus ECO: straps, vias and spread clock buffers (trial)
==================================================================

The specification limits the static drop to 24 mV a rail at 1.25 times the
power-virus power, and asks that the hot spots of the virus run be cleared
by an ECO on the timing-closed database, with added straps and vias and
with the clock buffers that bunch at the SRAM clock pins spread out. The
ECO is a stage of its own after ``final`` (``make power-eco-LEVEL``,
``flow/lib/power_eco.tcl``, with each level's hot spots in
``flow/LEVEL/power_eco.tcl``). It reads ``final.odb`` and writes
``power_eco.odb``, its DEF, netlist and GDS, so ``make`` still builds the
frozen database under it. Each level has its own sign-off configuration,
``signoff/LEVEL_pv.toml``.

When the stage was written neither level had a timing-closed database, so
it was tried on stand-ins in a scratch folder: the partition of run 51
(after its ECO stage, setup -1.403 ns at slow, not timing-closed) with the
power that sign-off's power check measured on it (36.54 mW), and the top of
run 28, built against run 27's partition, with run 30's power table. Every
figure below comes from those stand-ins. The stage has not run on a closed
database yet.

Drops are the own IR check's (``scripts/ir/ir_drop.sh``, as ``make
ir-LEVEL`` runs it) at 1.25 times the workload's power. The drop of a hot
spot is the largest drop of any cell terminal inside its box, and the
whole block's is the top's worst plus the partition's own.

Hot spots
=========

The partition's drop is small against its share of the limit (0.72 mV at
most, against 24 mV), and it comes mostly from the via stacks between the
Metal1 rails and TopMetal1 (20 ohm a cut on Via1 to Via4). It peaks where
clock buffers stand together, since the clock draws 40% of the partition's
power. Band N, between the two sample banks, is the densest band
(60 mW/mm2 at 1.25 times the virus power, against about 40 in bands M and
S).

==============  ===================  =====  =======  ====================================
hot spot        box (um)             rail   drop     cause
==============  ===================  =====  =======  ====================================
band_m          460-612, 668-722     VDD    0.725    band M's clock roots between the two
                                     VSS    0.759    Walsh buffers (``clkbuf_0_clock_spine_3_M_regs``,
                                                     ``clkbuf_regs_3_clk``, the beam tree's
                                                     roots, the balance buffers): 5 clock
                                                     cells draw 0.114 of 0.156 mW in a
                                                     50 x 24 um box
band_n_centre   420-532, 1157-1196   VDD    0.683    band N's tree and ``delaybuf_25`` to
                                                     ``_27`` beside the banks' clock pins
                                                     (x = 386 um)
band_n_west     186-254, 1164-1196   VSS    0.687    eight buffers of the band N tree's
                                                     third level, 0.267 of 0.300 mW
band_n_east     680-790, 1138-1166   VDD    0.673    the ``delaybuf_8`` to ``_14`` chain
                                     VSS    0.701    of buf_16 in one row, 0.180 of 0.200 mW
band_n_spine    790-900, 1138-1166   VSS    0.701    spine gateways and clock spine buffers
south_edge      0-470, y = 0         VSS    0.762    the die-edge VSS rail, whose stacks the
                                                     grid left out where they would meet the
                                                     pins (fed at x = 6.4 and 462.4 um only)
==============  ===================  =====  =======  ====================================

.. image:: power_virus_eco_finger_vdd_before.png
.. image:: power_virus_eco_finger_vss_before.png

At the top the drop is a gradient from the six taps at the channels. It
is worst at the two ends, in the end partitions below mid height, and along
the band's top row, whose VDD rail (y = 238.14 um) has no stack outside the
channels, because the band's VDD straps stop at 231.21 um. The sample
capture at the west pins sits at the end of that rail. Sign-off's ir check
of run 60's top fails on the same rail (1.046% against 1.0%).

=====================  =====  ===================  ===================
hot spot               rail   drop (mV)            place (um)
=====================  =====  ===================  ===================
east_end               VDD    9.91 (worst)         (3721, 308)
west_end               VSS    9.78 (worst)         (28, 392)
band_top_rail          VDD    9.87                 (18, 238)
middle partitions      VDD    9.13                 (2781, 644)
=====================  =====  ===================  ===================

.. image:: power_virus_eco_top_vdd_before.png
.. image:: power_virus_eco_top_vss_before.png

The ECO
=======

In the partition, each band box gets TopMetal1 straps halfway between the
grid's own, of the same width (3.20 um), lengthened to the nearest Metal5
strap of their net over the SRAMs on either side of the band and joined to
it with the grid's own TopVia1 array (16 straps). Under them, each rail in
the box gets a stack made of the grid's own via arrays with 8, 4 or 2 cut
columns. Its pads keep 0.25 um from every supply shape, pin and macro.
Signal wires in the way, up to four nets a stack and never a clock net,
lose their wires and are routed again. A first trial that gave up no wire
found room for 4 stacks on 588 rows of bands N and M and left the worst
drop at 0.71 mV. The south edge gets two-column stacks between the pins,
with the strap lengthened to 0.63 um below the die as in the grid's own
stacks there.

========================  ======  ====================
box                       stacks  rows without room
========================  ======  ====================
band_m                    31      14
band_n_centre             12      8
band_n_west               7       2
band_n_east               9       5
south_edge                6       3
========================  ======  ====================

Clock buffers as strong as a buf_8 that stand within 10 um of a stronger
one, in the same or the next row, move to a free site up to 30 um away that
is clear of all the others. Every other cell stays locked. Only 8 of 22
found such a site (1 in band M, 1, 2 and 4 in band N), since those bands
are full of clock buffers. The nets of the moved buffers (14) and of the
stacks (152) were routed again, incrementally. The spine beside band N has
no Metal5 strap to feed a new strap from, and got nothing.

At the top, a pair of TopMetal2 straps at the grid's 6 um width and
spacing fills each 30 um gap of the mesh over the whole die (68 straps,
5,528 TopVia2 arrays to every TopMetal1 strap, trunk and partition pin
below them). Over the two ends alone a trial took the worst drop to
9.38 mV and left the middle partitions within 0.15 mV of it. TopMetal2
carries no signal, so these straps meet nothing. The band's VDD straps are
lengthened to 238.77 um, 2.52 um short of the partitions' obstruction, with
a stack on the top rail (71 stacks, 5 without room, 43 nets routed again).

Results
=======

The targets are those of the two configurations, written after the
stand-ins' runs before the ECO and before the ECO's own run, from the
trials above.

=========================  =====  ======  =====  ======  ======
partition                  rail   before  after  change  target
=========================  =====  ======  =====  ======  ======
worst                      VDD    0.725   0.638  -12%    -10%
worst                      VSS    0.762   0.611  -20%    -10%
band_m                     VDD    0.725   0.631  -13%    -10%
band_m                     VSS    0.759   0.465  -39%    -10%
band_n_centre              VDD    0.683   0.638  -7%     -5%
band_n_west                VSS    0.687   0.596  -13%    -10%
band_n_east                VDD    0.673   0.617  -8%     -8%
band_n_east                VSS    0.701   0.599  -15%    -8%
band_n_spine (untreated)   VSS    0.701   0.611  -13%    none
south_edge                 VSS    0.762   0.360  -53%    -30%
sign-off ``ir_drop_mv``    both   0.75    0.511  -32%    0.67
=========================  =====  ======  =====  ======  ======

=========================  =====  ======  =====  ======  ======
top                        rail   before  after  change  target
=========================  =====  ======  =====  ======  ======
worst, top alone           VDD    9.91    9.07   -8%     -5%
worst, top alone           VSS    9.78    8.86   -9%     -5%
whole block                VDD    10.63   9.71   -9%     -5%
whole block                VSS    10.54   9.47   -10%    -5%
west_end                   VDD    9.85    9.04   -8%     -5%
west_end                   VSS    9.78    8.86   -9%     -5%
east_end                   VDD    9.91    9.07   -8%     -5%
east_end                   VSS    9.67    8.80   -9%     -5%
band_top_rail              VDD    9.87    4.05   -59%    -30%
=========================  =====  ======  =====  ======  ======

The partition's figures are at the power that sign-off measured on the
ECO'd database (36.55 mW). The top's after-run reuses run 30's power table,
since the ECO changes no cell there and fill comes back under the same
names. Sign-off's ``ir_drop_mv`` at the workload's own power is 0.58 and
0.75 mV before, 0.511 and 0.488 mV after (VDD and VSS).

.. image:: power_virus_eco_finger_vdd_after.png
.. image:: power_virus_eco_finger_vss_after.png
.. image:: power_virus_eco_top_vdd_after.png
.. image:: power_virus_eco_top_vss_after.png

Timing, extracted in fresh sessions as the ECO stage does it, ``func``
only:

=========================  =================  =================
                           before             after
=========================  =================  =================
partition setup, slow      -1.403 ns, TNS     -1.397 ns, TNS
                           -17.98 ns          -18.13 ns
partition hold, slow/fast  +0.161 / +0.010    +0.159 / +0.009
top setup, slow            -0.073 ns          -0.081 ns
top hold, slow/fast        +0.175 / +0.057    +0.182 / +0.053
=========================  =================  =================

The clock reaches the SRAM clock pins within 3 ps of where it did, so the
SRAMs' lead over the registers holds. The partition's misses are the
stand-in's own (run 51). The top stand-in is timed against run 51's
partition views, not the views it was built with.

Sign-off of the stand-ins, with copies of the two configurations whose
paths point at the scratch folder (``--only``, so the goal on
``die_area_um2``, which the placement check measures, errs)::

    PASS  grid         7 of 7 items passed, 23 s
    PASS  frozen       6 of 6 items passed, 158 s
    FAIL  routing      4 of 6 items passed, 400 s
            fail shorts: 1 shorts: cfg_rdata[33] to net3886 on Metal2 at 250.080 0.685 um
    PASS  power        3 of 3 items passed, 484 s
    PASS  ir           2 of 2 items passed, 617 s
    PASS  drc          3 of 3 items passed, 651 s
    FAIL  antenna      0 of 1 items passed, 18 s
            fail nets: 17 nets break an antenna rule: net562 on Metal4 at walsh_a.memory/B_BIST_DIN[22] ...
    SIGNOFF FAIL rake_finger_pv (not signed off): 5 passed; failed: routing, antenna, goals

    PASS  antenna      1 of 1 items passed, 21 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  frozen       7 of 7 items passed, 45 s
    PASS  routing      6 of 6 items passed, 107 s
    SIGNOFF PARTIAL rake_top_pv (not signed off): 4 passed

The short at the south pins and the 17 antenna nets are run 51's own,
unchanged by the ECO. The frozen check counts no cell added, removed or
resized, 7 cells moved and 304 nets rerouted in the partition, and no cell
moved and 106 nets rerouted at the top. Its nets include every net whose
wires the router touched, more than the 166 and 43 that the stage unrouted.
The router's checker counts 2 markers before and after on the partition,
and none on the top.

What failed
===========

The first full runs checked the router's markers in the stage's own
session before the ECO. The router then kept the design data that it had
read there, routed the rerouted nets as if the new stacks were not there,
and the stage counted 2 markers after it. Sign-off found 138 (91 shorts of
new stacks with signal nets, M2.b, M4.b and M5.b, V2.b). The check now runs
in a fresh session on each saved database, and on that database it counts
138 markers against 2 and fails. The same run showed 34 M3.d markers: a
two-cut stack left a Metal3 pad of 0.140 um2 against 0.144 um2, and its
Metal3 enclosure along the rail is now doubled.

Not run
=======

* The stage has not run on a timing-closed database, and the
  configurations' ``ir_drop_mv`` bounds come from the stand-ins: they must
  be set again from the closed databases' own runs before the ECO.
* Timing of the ``shift`` mode, sign-off's slack check and the flat timing
  check were not run on the ECO'd databases.
* The top's sign-off power, ir and lvs checks were not run, nor the
  partition's lvs. The top stand-in holds run 27's partition abstract, not
  run 51's, and the partition's views were not written again from its
  ECO'd database.
* The partition's new TopMetal1 straps are no pins, so the top does not
  feed them directly.

Commands (scratch folder ``build/pvh``, 4 threads)::

    signoff run COPY_OF_rake_finger.toml --only power,ir --out build/pvh/so_ir_before -j 2
    scripts/ir/ir_drop.sh rake_finger build/pvh/rake_finger/final.odb build/pvh/so/power/instances.tsv build/pvh/ir_before
    scripts/ir/ir_drop.sh rake_top build/pvh/rake_top/final.odb RUN30_TABLE build/pvh/ir_top_before \
      build/pvh/so/power/instances.tsv build/pvh/ir_before/summary.txt
    make power-eco-rake_finger BUILD=build/pvh THREADS=4 -o build/pvh/rake_finger/final.odb
    signoff run COPY_OF_rake_finger_pv.toml --only power,ir,frozen,grid,routing,drc,antenna,goals --out build/pvh/so_pv -j 4
    make ir-power-eco-rake_finger BUILD=build/pvh IR_POWER_ECO_rake_finger=build/pvh/so_pv/power/instances.tsv
    make power-eco-rake_top BUILD=build/pvh THREADS=4 -o build/pvh/rake_top/final.odb \
      -o build/pvh/rake_finger/final.odb -o build/pvh/rake_finger/power_eco.odb
    make ir-power-eco-rake_top BUILD=build/pvh IR_POWER_ECO_rake_top=RUN30_TABLE \
      IR_POWER_ECO_rake_finger=build/pvh/so_pv/power/instances.tsv
    signoff run COPY_OF_rake_top_pv.toml --only frozen,grid,routing,antenna --out build/pvh/so_top_pv -j 4

The maps are written by ``scripts/ir/ir_drop.py``.
