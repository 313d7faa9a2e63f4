=============================
rake_top: first placement
=============================

Runs 4 and 7 of :doc:`table`.

The top places the four partitions from their abstract and timing view,
written from the partition's placed database one corner a session. The
floorplan follows from the partition's outline (900 x 1450 um):

===============================  =========================================
item                             value
===============================  =========================================
die                              3759.84 x 1712.34 um (2.20 to 1)
band                             0 to 241.92 um (64 rows)
partitions                       x = 20.16, 960.00, 1899.84, 2839.68 um,
                                 y = 241.92 um, R0
channels                         39.84 um, three
north margin                     20.42 um
channel trunks (TopMetal1)       12 um a rail, VDD then VSS, in each channel
supply taps (TopMetal2)          three a rail north and three south, on the
                                 outermost strap over each channel's trunk
===============================  =========================================

The channel and the margins are 39.84 and 20.16 um, so every partition's
origin stays on the 0.48 um track grid and its Metal2 and Metal4 pins meet
the top's tracks. The band holds 14,800 to 15,000 logic cells at 49% of its
area, so it could be lower, but the die would then exceed 2.2 to 1.

The worst paths at the top are in the soft-bit FIFO and the decision's
difference, at 0.82 ns of slack (run 7). All 16 chains pass through their
partition chain and run on ``clk`` alone. The 207 flops on ``pclk`` are left
out of scan (see the pending list).

.. image:: rake_top_place.png

The partition as placed in run 6, with its SRAMs in grey and flops in green:

.. image:: rake_finger_place.png

Not checked: paths inside the partitions, which the top sees only through a
timing view written with ideal clocks.
