=============================
Spare cells (runs 81 and 82)
=============================

Both levels now get spare cells after global placement
(``flow/lib/spares.tcl``, the rows of clusters in each level's settings),
as ``doc/integration.rst`` describes under Spare cells. This record covers
the partition's two builds with them. The top has not been built with its
spares yet, so its 44 clusters (308 spare cells) are settings only, tried
on a scratch placement where every register lay within 103.9 um of a
cluster.

Spares on the partition
=======================

Run 82's final database holds every spare, each on its tie net, with no
output in use and ``dont_touch`` kept on the gates and ties. The check's
full report is ``runs/spare_cells_run82_rake_finger.txt``::

    logic cells 25921 with spares, 25665 without (256 spare cells and ties in 32 clusters, 0.99%)
    registers 2976 (spare flops 32 left out), farthest from a cluster beamformer.weights\[95\]$_DFFE_PP_ at (731.3, 689.9) um, 102.5 um from m0_4 (limit 110 um)
    check_spares rake_finger: pass

The 224 spares are 1.4% of synthesis's 16,381 logic cells. The check fails
on a copy with ``spare_s1_2_nand2_1`` removed and on one with
``spare_s1_2_mux2_1/S`` left open (``make spares-fault``, tried on a
scratch placement). The power-virus ECO stage has not run on run 82, so the
check has not yet seen that database.

The spares take 4,273 um2, which lifts the partition's utilization from
55.5% to 56.1% of the area beside the SRAMs. The floorplan check judges
the frozen outline's 53% +- 3 on the design's own cells and gives the
figure with the spares be  side it.

Timing
======

Neither build closed. Run 81 reached global route at -0.392 ns and the ECO
stage ended at -1.002 ns, on a chain of seven buffers that the
timing-driven placement's trial repair had built on
``despreader.half_delay``'s 48 loads. The ECO's repair sized three of them
up and met on its estimate (+0.208 ns), but the incremental route doubled
the capacitance of those nets (0.06 to 0.16 pF), and the path lost 1.2 ns.

Run 82 rebuilt every such chain of three or more buffers as a tree in the
placement stage (``flow/lib/fanout.tcl``: 145 chains, 1,173 buffers into
1,244), which took global route to -0.270 ns. The ECO again met on its
estimate (+0.109 ns) and lost it on the routes: the worst path runs from
``codes.long_mask[8]`` across the spine into ``despreader.sum_im[2][4]``,
and the NAND2 ``_17003_`` that the repair had changed drives 0.16 pF with
0.77 ns of slew after the ECO's route.

=========================  ==============  ==============  ==============
figure                     release 1.0     run 81          run 82
=========================  ==============  ==============  ==============
global route, slow         -0.009 ns       -0.392 ns       -0.270 ns
ECO estimate, slow         --              +0.208 ns       +0.109 ns
ECO stage end, slow        +0.051 ns       -1.002 ns       -0.882 ns
ECO stage end, fast hold   +0.082 ns       +0.074 ns       +0.111 ns
=========================  ==============  ==============  ==============

Both times the nets that the ECO's repair touched came back from its
incremental route two to three times longer than estimated, all in band
M, where the despreader sits and two rows of spare clusters now stand.
On the partition the ECO unroutes the nets of every changed or moved cell
(1,321 in run 82: 195 cells new, resized or reconnected, 482 moved by the
legaliser) and routes them with a global route of the whole block that
counts every kept wire as a blockage. In run 82 that route ended with
congestion (GRT-0115), which is the likeliest source of the detours; band
M's extra tie nets may add to it. Neither has been confirmed, and nothing
after the ECO stage was run on either build.

A trial on run 82's routed database (outside the flow, not in the run
table) routed the ECO's changes by an incremental global route instead, as
the top does. It unrouted only 175 nets and met on its estimate again
(+0.109 ns), but stopped after its three antenna rounds with nets left
unrouted (FLW-0062), so it gave no routed timing. The nets of the 482
cells that the legaliser moved are the likely gap.
