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
figure with the spares beside it.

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
route two to three times longer than estimated, all in band M, where the
despreader sits beside the spine and two rows of spare clusters now stand.

The ECO stage's route
=====================

Five trials on run 82's routed database (outside the flow's build folder,
8 threads, not in the run table) found the cause and the fix:

==================================  ==========  =============  =============================
trial                               changed     slow setup     outcome
==================================  ==========  =============  =============================
run 82: slew bound 0.75 ns, whole   195 + 482   -0.882 ns      routed
block route, level's adjustments
slew bound, incremental route       195 + 482   --             175 nets unrouted (FLW-0062)
(nets destroyed after it)
slew bound, incremental, level's    195 + 482   --             14 nets unrouted, 24 shorts
adjustments (destroyed while open)
slew bound, incremental, tracks'    195 + 482   -1.989 ns      routed, no marker
own capacity
kit's slew limits, incremental      54 + 181    -0.733 ns      routed, no marker
kit's slew limits, whole block      54 + 181    +0.031 ns      routed, no marker
==================================  ==========  =============  =============================

(changed: cells new, resized or reconnected, plus cells that the legaliser
moved.) What the trials showed:

* The clock balance alone takes setup from -0.266 to +0.094 ns on the
  extraction. The stage's slew bound of 0.75 ns then buffered 91 nets, and
  the global routes of the changed nets beside the spine in band M, where
  placement is densest (86% in the 100 um square east of x = 800 um at
  y = 750 um), went round by up to 600 um: the worst path's NAND2
  ``_17003_`` and the repair's ``rebuffer10864`` each drove 0.19 pF. With
  the kit's limits, as the top has, the stage changes 54 cells in place of
  195.
* The incremental route routes only the nets that it sees created,
  reconnected or moved while it is open. Wires destroyed after it kept only
  their old guides, and the 14 nets that the clock balance creates before
  it opened got none: both left nets unrouted. It now opens ahead of the
  level's edits and the wires go while it is open (the top's ECO routes so;
  a trial on release 1.0's top routed with no marker, +0.570 ns).
* With the level's adjustments the incremental route found no room in the
  channel over ``walsh_a.memory``'s pins and sent the tie net of its
  ``B_DIN[23]`` across the SRAM on Metal4, shorted to the SRAM's supply
  pins. The ECO's global route now counts the tracks as they stand (0.15
  kept on Metal2).
* On the partition the incremental route still sent the changed nets
  further round the spine than the whole-block route did, so the partition
  keeps the whole-block route.

The stage as committed (d97d79c) is the last row. Run 83 of the run table
is that stage and every later one of the partition on run 82's route
(``runs/release_1_1_main_build.rst``).

In the release run
==================

The release run of release 1.1 (run 98, ``runs/release_1_1.rst``) built
both levels with their spares from a clean clone, and ``make
spares-rake_finger spares-rake_top`` within it passed on the final and the
power-ECO'd database of each level::

    logic cells 25883 with spares, 25627 without (256 spare cells and ties in 32 clusters, 0.99%)
    registers 2976 (spare flops 32 left out), farthest from a cluster beamformer.weights\[95\]$_DFFE_PP_ at (731.3, 689.9) um, 102.5 um from m0_4 (limit 110 um)
    check_spares rake_finger: pass
    logic cells 25952 with spares, 25600 without (352 spare cells and ties in 44 clusters, 1.36%)
    registers 5175 (spare flops 44 left out), farthest from a cluster u_transform.u_stage0.line_re\[19\]\[2\]$_DFF_P_ at (3433.2, 1.9) um, 106.5 um from t0_20 (limit 110 um)
    check_spares rake_top: pass

The lines are those of the final databases; the power-ECO'd ones give the
same counts.

Sign-off counts them among the placed cells: 26,050 in the partition and
27,282 at the top (runs 99 and 100).
