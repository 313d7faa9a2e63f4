===========================================
rake_top: clock tree against the partitions
===========================================

Runs 15 and 16 of :doc:`table`, with the partition views of run 12 (written from
its clock-tree database, one corner a session).

Each partition's flops see the clock 2.28 ns after its clock pin at slow
and 1.24 ns at fast, as its timing view gives it (``max_clock_tree_path``).
The view's shortest clock path, 0.83 ns, is the partition's SRAM branch, so
the longest stands for its flops. That is far more than the band's own
tree, so the four partition clock pins leave the clock net while the band's
tree is built, and then take the clock from a branch of their own, a
``buf_16`` by the clock pin and a ``buf_8`` under each partition. The band
tree's root then takes delay cells until the band's flops meet the
partitions' at slow::

    [INFO FLW-0045] partition insertion delay 2.276 ns at slow
    [INFO FLW-0042] band tree 0.647 ns short of the partitions' flops
    ...
    [INFO FLW-0042] band tree 0.011 ns short of the partitions' flops
    [INFO FLW-0043] u_finger1 flops 0.185 ns ahead of the band's

Clock arrival after repair, in ns:

==================  ==============  ==============
point               slow            fast
==================  ==============  ==============
band flops, mean    3.405           1.661
band flops, range   2.955 to 3.958  1.373 to 1.981
``u_finger0/clk``   1.109           0.760
``u_finger1/clk``   1.051           0.651
``u_finger2/clk``   1.074           0.671
``u_finger3/clk``   1.126           0.775
pclk flops, mean    1.131           0.639
==================  ==============  ==============

The partitions' flops therefore sit within 0.03 ns of the band's mean at
slow, but 0.2 to 0.3 ns after it at fast, because the delay cells in the
band's root scale less between corners than the partitions' trees. Hold
repair at fast put 26 of its 284 buffers on partition inputs::

    cts: 284 hold buffers, 26 of them on macro inputs
    cts slow: setup worst slack 0.676 ns, tns 0.00 ns, hold worst slack 0.183 ns (propagated clocks)
    cts fast: setup worst slack 2.148 ns, tns 0.00 ns, hold worst slack 0.050 ns (propagated clocks)

Balancing at both corners would need the band's root delay built from the
same buffers as the partitions' trees rather than delay cells. We left that
for the next pass. The band's utilization is 55.6% after the tree.

The first global route of the top stopped in pin access, since the
partition's bloated abstract covered its own pins and reached 0.63 um past
its south edge::

    [ERROR DRT-0073] No access point for u_finger0/bf_enable (rake_finger).

The views step now starts the obstruction on Metal2 and Metal4 at the top of
the pins. The top then routed globally with 4,132 overflow, mostly Metal3
(2,567) and Metal5 (1,030) in the band under the two western partitions,
with Metal4 at 15% use. Routing adjustments of 0.5, 0.3, 0.15 and 0.1 on
Metal2 to Metal5 (routing only, so the placement is unchanged) left 9 after
three iterations. With Metal2 at 0.4, since the channel trunks' via stacks
leave no Metal2 track under them, the full global route (run 16) ended with
no overflow. Setup read -0.080 ns at slow before repair and hold -0.216 ns
at slow, and after repair on global-route parasitics::

    global_route: 358 hold buffers, 26 of them on macro inputs
    global_route slow: setup worst slack 0.105 ns, tns 0.00 ns, hold worst slack 0.184 ns (propagated clocks)
    global_route fast: setup worst slack 2.113 ns, tns 0.00 ns, hold worst slack 0.052 ns (propagated clocks)

Antenna repair at global route first ran five rounds with jumpers, and its
third round was still rerouting after more than ten minutes, so we stopped
it. One round of diodes (139) left two nets over the ratio, which the
detailed-route stage repairs.

The router also warned of one net::

    [WARNING GRT-0281] Net scan_en has a large fanout of 4998 terminals.

``scan_en`` reaches every scan flop unbuffered at both levels (2,889 pins in
the partition), because ``repair_design`` takes it as constant under the
``func`` mode's case analysis. It breaks the fanout limit of 8 and must be
buffered as a tree in the placement stage, with the case analysis lifted
for that repair.

.. image:: rake_top_cts.png

Run 18 took the top through detailed route on that database. The router
went from about 3,500 markers in its first iteration to 20 by the fifth and
none at the 37th::

    [INFO DRT-0195] Start 37th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:25:34, elapsed time = 00:18:52, memory = 3423.76 (MB)

The antenna rounds after it, fill and the top's sign-off on the routed
database were still to run. Not checked: extracted timing, KLayout DRC and
LVS of the top, and any GDS, since the partition has none to merge.
