=====================================
rake_finger: the spine does not route
=====================================

Runs 10 and 13 of :doc:`table`, with the experiments that followed run 10.

Global routing of the partition (the database of run 9) did not converge.
After 30 extra iterations the router gave up the clock net's non-default
rule and started again, still with overflow, and we stopped the run. A
routing of the same database with five iterations and congestion allowed
gave the picture::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           57342         45017           78.51%             1 /  8 / 3485
    Metal3          110099         76695           69.66%             9 /  1 / 620
    Metal4          143136         77369           54.05%             1 / 10 / 15400
    Metal5          188756         67018           35.51%             5 /  1 / 270
    Total           499333        266099           53.29%            16 / 20 / 19775

The netlist of run 12 (RTL of af27276) gave the same picture with 16,521
overflow (Metal4 14,069, Metal2 2,172). Nearly all of it is vertical, on
Metal2 and Metal4, in two bands of rows:
y = 100 to 400 um (``user_state`` and ``walsh_a``) and y = 600 to 1,000 um
(``walsh_b`` and ``bank_even``). The router reports zero vertical capacity
over the SRAMs, since their obstructions and supply pins cover Metal4 in
strips 5.6 um apart, and Metal5 runs east-west. Every net between two logic
bands must therefore climb the east spine, which is 110 um wide beside the
512x64 and 256x64 macros. At the flow's adjustments that is about 285
vertical tracks (Metal2 at 35% and Metal4 at 85% of 229 tracks each).

We counted the nets of the placed partition by the bands of their pins:

========================  =====
bands joined              nets
========================  =====
south and middle          430
middle and north          359
south and north           70
all three                 6
========================  =====

So about 506 nets cross ``user_state`` and 435 cross ``bank_even``, on top
of the clock tree, against about 285 tracks. The placer's wirelength model
charges a net between bands only its vertical distance and not the detour to
the spine, so it splits logic cones freely across SRAM rows. 151 of the
middle-to-north nets are driven by unnamed gates, which are logic cones
split by an SRAM row. The worst named
groups are ``config_port.memory_data`` (59 nets south to middle),
``beamformer.walsh_chip`` (24), ``weight_update.product_store`` (21),
``adapt_bits`` (14) and ``pool.product`` (14).

The picture (run 12 after the tree, SRAMs grey, flops green, other cells
blue) shows the spine full of cells from top to bottom. Their own nets add
vertical demand right where the crossing nets need every track.

.. image:: rake_finger_cts.png

What we tried, each judged at global route:

==========================================================  ==================  =========================
change                                                      overflow            outcome
==========================================================  ==================  =========================
flow's adjustments (0.65, 0.5, 0.15, 0.15)                  19,775              baseline
region adjustment of 0.1 / 0.3 / 0.05 on the spine alone    23,164              the router's capacity
                                                                                accounting fell, dropped
adjustments 0.3, 0.3, 0.1, 0.1 and no clock NDR             13,100              still 8 a gcell over
netlist cut into the three bands (TritonPart) and fenced    not routed          placement diverged
                                                                                (GPL-0305)
the same cut, legalized into the fences from placement      --                  HPWL +93%, WNS -18 ns
greedy single-cell moves between bands from the placement   --                  924 to 920 crossings
spine beside the SRAMs kept free of cells (hard blockage)    12,146              placed WNS -1.57 ns
==========================================================  ==================  =========================

The partitioner found a cut of 390 nets, which would fit the spine, but it
ignored its fixed ports and its balance in one of two runs, and the global
placer diverges inside multi-box fences. Neither is a fix we can stand
behind, so the flow keeps the stock placement and stops here.

The spine needs roughly twice its tracks. Any of these would do, and each is
outside the flow: a wider partition (each 100 um of spine adds about 250
tracks), RTL that sends the slot-rate data across the spine over several
cycles as the architecture plans (``config_port.memory_data`` alone is 59
crossing nets), or a band assignment written into the RTL's hierarchy that the placer can
fence module by module. The partition was not detailed-routed, so it has no
GDS, final netlist or routed timing, and the top uses views written from the
clock-tree database of run 9.

Utilization (the project's figure) was 49.2% at placement and 54.2% after
the tree and repair, against 53%. 53% would need a height of 1,393 um at
placement and 1,468 um after the tree, with the width and the SRAMs kept.
