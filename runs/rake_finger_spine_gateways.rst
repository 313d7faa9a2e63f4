============================================
rake_finger: bands and gateways on the spine
============================================

Runs 19 to 26 of :doc:`table`.

After run 13 two RTL changes took wide buses off the spine: the region tags
moved into band S beside the flags (303d144), and the weight load and the
correlator's lane operands moved into band M (05b4191, 2263e5f). A script
(``scripts/bands.py``) gives every register the band of its source file and
every gate the band of the registers that it feeds. On the synthesized
netlist 271 nets leave band S and 191 leave band N, against 506 and 435
before.

Fences could not hold the bands, since the global placer diverges in them
(GPL-0305, as in run 13). So global placement runs unfenced and the flow then
moves each cell into its band, keeping its x and its rank in y
(``flow/lib/bands.tcl``), with the spine beside the SRAMs blocked for cells.
That alone made global route worse (run 19)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           53295         39814           74.70%             1 /  6 / 3499
    Metal3          102172         80042           78.34%             7 /  1 / 4817
    Metal4          132477         69494           52.46%             2 /  7 / 6730
    Metal5          176086         88201           50.09%             6 /  1 / 4350
    Total           464030        277551           59.81%            16 / 15 / 19396

Almost none of it lay in the spine. Sorted by place, the overflow sat west of
the spine over the SRAMs, vertical, with zero capacity. The router's maze
search keeps close to each net's box, and a net between two bands whose pins
lie far west never sees the spine, so it crosses the SRAM row and overflows
there. The spine itself had room.

The fix is to bring every crossing to the spine. Each net that joins two
bands is cut at a buffer (``sg13g2_buf_4``) in rows at the east end of its
driver's band, which drives the spine to a buffer at the east end of each
other band. Only that short net crosses the SRAM rows, and its box is inside
the spine. Run 20 cut 389 nets, but overflow rose to 28,550, now horizontal
inside bands M and N, where each gateway net runs the band's length. Two
causes were found in the reports and both were fixed for run 22:

* the flow's adjustments of 0.65, 0.5, 0.15 and 0.15 leave Metal3 at half
  its tracks, and band N (56 um of rows) then had about 120 horizontal
  tracks for 190 gateway nets and its own logic. At 0.3, 0.25, 0.1 and 0.1
  the same database gave 11,499 (run 21).
* the cells that feed the gateways stayed where the first placement had put
  them. A second global placement with the gateways held draws them east,
  and the bands are projected again.

Band heights were also set from their placed area rather than the first
estimate, so that the bands are about equally full (S 330, M 210 and N 90
um in run 22, then S 325, M 215 and N 90 um). Run 22 routed with 145
overflow, all on six scan-chain nets that the stitching had taken across
bands after the cut. Those are now cut at the spine too.

Two more causes showed at the clock tree:

* the detailed placer failed on 298 cells after the tree (DPL-0036), since
  the partition's clock file still legalized with a padding of one site,
  which takes the bands over 95%. It now uses the level's padding (0 in the
  partition).
* the clock trees were built across bands and crossed the SRAM rows (run
  24, 673 overflow, all on ``clknet_*`` nets). Clock nets and the SRAM clock
  trunk are now cut at the spine before and after the tree (``sg13g2_buf_8``
  gateways), so each band's tree stays inside the band. Run 25 routed with
  no overflow.

Run 25's worst path after repair (-0.679 ns) carried 14 ``rebuffer`` buffers
in series, 1.6 ns, that the clock-tree stage's repair had left. The flow now
takes out such chains before global route (34 cells). Removing them after
global route crashed the router (signal 11 in ``GlobalRouter::removeNet``).
Run 26 then gave::

    Metal2          113115         68601           60.65%             0 /  0 /  0
    Metal3          157039         92735           59.05%             0 /  0 /  0
    Metal4          149222         35438           23.75%             0 /  0 /  0
    Metal5          195106         52231           26.77%             0 /  0 /  0
    Total           614482        249005           40.52%             0 /  0 /  0
    global_route slow: setup worst slack -0.488 ns, tns -2.63 ns, hold worst slack 0.039 ns
    global_route fast: setup worst slack 1.569 ns, tns 0.00 ns, hold worst slack 0.025 ns

==========================================  ========  ============  =============
run                                         overflow  setup (ns)    utilization
==========================================  ========  ============  =============
13, stock placement                         16,521    --            49.2%
19, bands projected                         19,396    -5.56 [1]     53.4%
20, gateways                                28,550    -4.98 [1]     --
21, gateways, adjustments 0.3 to 0.1        11,499    -5.60 [1]     --
22, second placement, band heights          145       -2.53 [1]     --
24, clock trees across bands                673       -1.01 [2]     --
26, clock gateways, no rebuffer chains      0         -0.488        53.7%
==========================================  ========  ============  =============

[1] Global-route parasitics before any timing repair. [2] After the tree.

The worst path of run 26 runs from ``correlator.index`` through the
correlator's ripple adder (23 gates) in band M. Before the bands the same
path met timing after the tree (run 12, +0.254 ns). The spine detour and the
skew between the band trees cost about 0.7 ns on it. Utilization is the
project's figure at placement, 369,300 um2 of cells in the 900 x 1,415.40 um
outline.

What was not done: only registers that keep a source attribute through
synthesis are seeded by their file (1,990 of 2,936). The others follow the
vote of their neighbours, so 112 of the despreader's 136 registers landed in
band M and the correlator's ``index`` in band S, and the worst path above
crosses the spine for that reason. Seeding by instance name as well would
keep every register in its file's band; it was not tried in this pass. The
gateway buffers add two cells to each of about 400 paths.
