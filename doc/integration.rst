==================================
Rake demodulator integration notes
==================================

``rake_top`` is the reverse-link space-time rake demodulator of one sector,
and the modem places three of them. Each copy is a hard block with four
``rake_finger`` partitions in a row along its north edge and a band of top
logic along its south edge. It has a core clock, an APB clock, one supply
domain with two rails and no pads. Samples come in on the west edge, soft
bits leave on the east edge, and APB, clocks, resets and scan are on the
south edge. Every port and register is specified in the interface
description, and the reasons behind the sizes here are in the design plan.

These notes describe release 1.3, commit b9aa411. Its release run (run
168, ``make release`` from a clean clone of b9aa411 with an empty build
folder, from 12:37 to 16:34 UTC on 2026-12-27) built both levels from the
RTL to GDS and gives SIGNOFF PASS on the partition and the top, before and
after the power-virus ECO, with ``--record`` and with ``signoff run
--release``. Every own check passes, and the hand-off views are written,
checked and correlated. The figures under Figures are that run's, what
changed since earlier releases is under Changes from earlier releases,
and every open point is under Known misses, each with the run that gave
it.

Release 1.3's top GDS breaks the kit's antenna ratio on two nets, inside
partitions, where sign-off's antenna check does not look (Known misses).
The head of the repository builds the partition as release 1.3 does and
holds a diode beside each partition input pin at the top. Its top (run
177) passes the strict antenna check of its ``final.gds`` and
``power_eco.gds`` (``make antenna-rake_top``) and fails sign-off on the clock's port skew, so the
head has no signed-off top (Known misses).

Releases 1.0 (commit 22aab2a), 1.1 (b92bfab) and 1.2 (8e88062) stay
buildable from their commits. Release 1.2 holds the three faults that
release 1.3 mends (Changes from earlier releases), so its views should not
be used for a new design.

Outline and layers
==================

The outline is a rectangle of 3,759.84 x 1,677.74 um (2.24 to 1), long
east-west, with its origin at the lower left and the core equal to the die.
The partitions stand at y = 241.92 um and x = 20.16, 960.00, 1,899.84 and
2,839.68 um, all R0, with channels of 39.84 um between them. The band is the
strip from y = 0 to 241.92 um under them.

Signals are routed on Metal1 to TopMetal1, and a TopMetal2 power mesh of
east-west straps covers the whole outline. TopMetal2 is the kit's top metal,
so no wire of the chip can cross a copy, and chip routing goes around it.

Pins
====

The block has 220 signal pins, all 0.20 um wide and 1 um deep at the die
edge. Each row alternates between its two layers, starting with the first
one listed. The positions below are the pin centres as the floorplan script
places them: south pins on the 0.48 um track grid, west and east pins on the
0.42 um grid, which makes their pitch 2.10 um rather than 1.92 um.

=====  =======================================================  =====  ==============  ==========================
edge   pins, in order of position                               count  layers          position (um)
=====  =======================================================  =====  ==============  ==========================
west   ``fe_valid``, ``fe_phase``, ``fe_data[0]`` to ``[31]``,  36     Metal3, Metal5  y = 86.52 to 160.02
       ``fe_ovf[0]``, ``fe_ovf[1]``, south to north
east   ``sb_valid``, ``sb_ready``, ``sb_data[0]`` to ``[53]``,  56     Metal3, Metal5  y = 67.20 to 182.70
       south to north
south  ``scan_in[4i+n]`` and ``scan_out[4i+n]`` in pairs,       8 x 4  Metal2, Metal4  from x = 580.32, 1,520.16,
       n = 0 to 3, under partition i, west to east                                     2,460.00 and 3,399.84,
                                                                                       13.44 um long each
south  ``scan_in[16]``, ``scan_out[16]``, west to east          2      Metal2, Metal4  x = 1,681.44 and 1,683.36
south  ``pclk``, ``presetn``, ``apb_sel``, ``apb_enable``,      90     Metal2, Metal4  x = 1,697.28 to 1,868.16
       ``apb_write``, ``apb_prot``, ``apb_strb``,
       ``apb_addr``, ``apb_wdata``, ``apb_ready``,
       ``apb_slverr``, ``apb_rdata``, west to east, buses
       from bit 0 up
south  ``clk``                                                  1      Metal2          x = 1,880.16
south  ``rst_n``, ``test_mode``, ``scan_en``                    3      Metal2, Metal4  x = 1,892.16 to 1,896.00
=====  =======================================================  =====  ==============  ==========================

Every data port has its register beside its pins in the band. Sign-off
assumed a ``sg13g2_buf_4`` driving each input and 10 fF on each output, so a
long chip wire should get a buffer near the pin.

The soft-bit link holds four results. One result comes per slot (3.26 us),
so the deinterleaver can hold ``sb_ready`` low for about four slots (13 us)
before a result is dropped and counted in ``SB_DROPS``.

Supplies
========

``VDD`` and ``VSS`` are always on. Each SRAM's ``VDD!`` and ``VDDARRAY!`` are
joined to ``VDD`` inside the block, and ``VSS!`` to ``VSS``. The chip feeds
the block only at its taps. Each rail has six, on TopMetal2, three at the
north edge and three at the south edge, in line with the three channels. A
tap is 12 um wide and covers its rail's outermost strap at that edge. At
each edge one rail's strap lies further out (``VSS`` at the south, ``VDD``
at the north), so the other rail's taps there run from the die edge to
their strap through a gap in it, and a chip feed on TopMetal2 reaches all
twelve from outside. The exact rectangles are in the abstract.

=======  ===================  ==========================================
rail     edges                tap centres, x (um)
=======  ===================  ==========================================
``VDD``  north, south         932.08, 1,871.92, 2,811.76
``VSS``  north, south         948.08, 1,887.92, 2,827.76
=======  ===================  ==========================================

The middle south taps span x = 1,866 to 1,894 um, around ``clk`` and over
the last APB and first control pins, so the chip's TopMetal2 feeds to them
pass above the wires that reach those pins.

The specification limits the block's static drop to 24 mV (2%) on each rail
at 1.25 times the power-virus power, measured from the taps, with the
partitions' grids joined. The chip's own grid is not part of that budget.
The slow corner is timed at 1.08 V at the cells, with no allowance for drop,
and the drops on ``VDD`` and ``VSS`` add. The cells therefore keep 1.08 V only if
the taps hold at least 1.08 + 2 x 0.024 = 1.128 V between ``VDD`` and ``VSS``
at that load. From the kit's nominal 1.20 V, the chip's regulation and its
grid together may take 72 mV at the taps, counting both rails. We ask the
chip to budget against the limit rather than against the measured drop.

Clocks and resets
=================

==============  =========================  ================  ===================================
port            ``func``                   ``shift``         notes
==============  =========================  ================  ===================================
``clk``         117.9648 MHz (8.4771 ns)   25 MHz (40 ns)    core clock, 96 times the chip rate
``pclk``        50 MHz (20 ns)             25 MHz (40 ns)    APB clock, asynchronous to ``clk``
``rst_n``       asynchronous, active low   held high         core reset
``presetn``     asynchronous, active low   held high         APB reset
``test_mode``   held low                   held high         bypasses the reset synchronizers,
                                                             disables the SRAMs
``scan_en``     held low                   held high         shift enable, opens every clock gate
==============  =========================  ================  ===================================

The two clocks are never related, in either mode. Each reset takes effect at
once when asserted and is released through a two-flop synchronizer in its own
domain, so its clock must run for the release. The core reset also reaches
the APB side as data, through a two-flop synchronizer in ``pclk`` that
follows the core two ``pclk`` edges later as the reset asserts and as it
releases. ``rst_n`` must therefore be held low for at least 60 ns (three
``pclk`` periods), so that the APB side sees every core reset while the core
is still in it.

Either reset can be asserted or released alone at any time and in any order.
No port accepts a transfer while the logic behind it is in reset. While the
core is in reset, samples are ignored, ``sb_valid`` and ``fe_ovf`` stay low,
and every APB access to a ``clk``-domain register ends with ``apb_slverr``.
What each reset clears is given in the interface description, under Resets.

In a gate-level simulation of the chip, both resets must fall after time 0.
A reset that starts at 0 gives the simulator no edge, so the flops keep their
random start and the partitions' own assertions stop the run. The block's
testbench drops both resets at 1 ps for that reason.

Start-up and programming
========================

A start-up from power-on runs as follows:

#. Run both clocks, and assert ``rst_n`` and ``presetn`` in either order.
#. Release both. The core leaves reset two ``clk`` edges after ``rst_n``
   rises, and the APB side sees that two ``pclk`` edges later.
#. Read ``ID`` until it returns 0x5241_4B45 without ``apb_slverr``.
#. Write ``CTRL`` and ``REF``, and ``MU`` in each finger.
#. Write all four user-state words of every user in every finger with all
   four ``FIELDS`` bits set, by broadcast where the fingers share a value.
   The user-state SRAM is never initialized, so no field may be left out.
   A user whose first enabled period is E gets the code states of system
   chip 256(E - 3).
#. Write ``ADAPT`` in each finger.
#. Read ``TIME`` until its slot field reads 63 in period E - 1, then write
   ``ENABLE`` in each finger. Every user then starts in period E.

A broadcast load of all 256 words takes about 61 us, under a third of a
symbol period (the design plan, Programming time). Slot 63 is chosen because
no user's slot begins between the enable and the start of period E. It lasts
3.26 us, which leaves room for the four ``ENABLE`` writes (about 1 us) and the
``TIME`` read. No slot is valid until the sample window has filled, up to
three symbol periods (625 us) after the core leaves reset, and ``TIME`` bit 8
shows when they have passed.

A core reset keeps the user state in the SRAMs but clears ``ENABLE``,
``ADAPT`` and ``MU``, so software programs every finger again after it. To
move a running user to a new path, clear its ``ENABLE`` bit in that finger,
write its delay and code states, and set the bit again as in the last step.

Port budgets
============

Input and output delays count from the mean clock arrival at the block's own
port registers, not from its clock pin. A chip path that drives ``fe_data``
must therefore reach the pin within 5.51 ns of the clock edge at those
registers, and the difference between the chip's clock at its launch flop
and the block's insertion delay counts against it. Every minimum delay is 0,
so data from the chip must not change at a pin before the clock edge has
reached the port registers.

=================================  ===================  ===========  ===============
ports                              input and output     against      modes
                                   delay, maximum
=================================  ===================  ===========  ===============
``fe_valid``, ``fe_phase``,        5.51 ns (65%)        ``clk``      both
``fe_data``, ``fe_ovf``
``sb_valid``, ``sb_data``,         3.81 ns (45%)        ``clk``      both
``sb_ready``
``apb_*``                          8 ns                 ``pclk``     both
``scan_in[15:0]``,                 50% of the period    ``clk``      both
``scan_out[15:0]``                 (4.24 ns, 20 ns)
``scan_in[16]``, ``scan_out[16]``  50% of the period    ``pclk``     both
                                   (10 ns, 20 ns)
``rst_n``, ``presetn``             asynchronous, 8 ns   own clock    ``func``
                                   to the synchronizer
=================================  ===================  ===========  ===============

Timing uses 0.25 ns of setup and 0.05 ns of hold uncertainty on every
clock, and a 5% derate on cells and nets, early and late. The sample bus is
the tight one, because the down-converter drives it from across the die with
no register between. ``test_mode`` and ``scan_en`` are constant in each mode and carry no
budget.

Hand-off views
==============

``make views`` writes the views of both levels into ``build/handoff/LEVEL/``
from the databases after the power-virus ECO, and ``make views-check``
checks that each is present, that each Liberty view is at its own corner and
that the SDC files read back in plain STA. The chip places ``rake_top``
only. The ``rake_finger`` views serve a hierarchical or flat analysis of the
block.

========================  ====================================================
file                      content
========================  ====================================================
``LEVEL.gds``             full layout, standard cells and SRAMs included
``LEVEL.lef``             abstract: outline, pins, supply taps, obstructions
``LEVEL_slow.lib``        timing model at the slow corner
``LEVEL_typ.lib``         timing model at the typical corner
``LEVEL_fast.lib``        timing model at the fast corner
``LEVEL.v``               netlist
``LEVEL_CORNER.spef``     extracted parasitics, one file per corner
``LEVEL_func.sdc``,       constraints of each mode, every value resolved
``LEVEL_shift.sdc``
========================  ====================================================

========  ===========================  ===========================
corner    standard cells               SRAMs
========  ===========================  ===========================
slow      1.08 V, 125 C                1.08 V, 125 C
typ       1.20 V, 25 C                 1.20 V, 25 C
fast      1.32 V, -40 C                1.32 V, -55 C
========  ===========================  ===========================

The kit characterises its SRAMs at -55 C for the fast corner and its cells at
-40 C, and the fast view pairs the two. The kit's extraction rules hold one
nominal model, so each corner's parasitics take its capacitance 12% up at
slow and 12% down at fast, as sign-off's timing reads it. Each Liberty view is
written in a session with its own corner loaded, so that it carries no other
corner's clock-to-output. It is written from the ``func`` constraints
without their driving cell, whose delay would otherwise be added to every
arc. Its arcs count from the clock pin, so the block's own insertion delay
is inside them. The SDC files are written with all three corners loaded, so
each port budget refers to the register nearest the mean clock arrival at
every corner.

The timing model leaves out the following:

* The ``shift`` mode. The models hold ``func`` only, so scan timing at chip
  level needs the netlist, the SPEF and the ``shift`` constraints.
* The paths inside the block, the ``clk`` to ``pclk`` crossing and the
  resets' paths to their synchronizers. These are bounded and checked inside
  the block, so the chip can drive either reset from any domain.
* Nothing at the inputs. Each model was timed against its own netlist and
  SPEF at its corner, port group by port group (input setup and hold,
  output delay, minimum and maximum). In release run 168 the worst of the
  294 groups differs by 15.5 ps (the partition's ``cfg_rdata`` outputs at
  slow), the worst of ``rake_top``'s by 5.2 ps, and no input group by as
  much as 0.1 ps (``make views-correlate``). No extra hold uncertainty is
  needed on chip paths into the block. The top's own ECO repairs the paths that a partition captures
  with 0.03 ns more hold uncertainty, for the clock slew at the
  partition's pin, which the partition's views take as ideal.

A flat analysis from the netlists and SPEF will find the SRAM clock pins
inside each partition about 1.0 ns ahead of the flops at the slow corner.
They take the clock from a branch of their own on purpose, to cover the
SRAMs' long input hold, so a chip-level tree or ECO must not balance them
with the flops.

Three copies on the chip
========================

We expect the three copies to stand one above another with their long edges
facing, all in R0. The three sample buses then arrive from the west and the
three soft-bit links leave to the east, and every copy has its pins and taps
at the same x. Every gap between copies holds the upper copy's 128 south
pins and the taps of both copies, so the chip routes APB, clocks, resets and
scan there and feeds six taps a rail, three from each copy.

Each copy is a block of its own:

* Its ``clk`` pin sits in the middle of its south edge. The chip's tree
  should reach the three pins with the same latency, using the insertion
  delay from the views, so that each sample bus keeps its 5.51 ns.
* Its APB port is a separate slave with a 12-bit byte address. ``ID`` reads
  the same in every copy.
* It has its own 17 scan chains, 51 for the three copies.
* Its drop limit is measured from its own taps. The power of one copy in the
  virus run is in Figures, and the three copies draw three times that.

Verification
============

Each level is signed off on its own bench. The top's bench (``rake_tb``)
runs the whole block, with all four partitions as RTL, against the bit-exact
model, and its ``workload`` run is the power virus. The partition's bench
(``finger_tb``) drives one partition at its own ports, and its ``workload``
run is the partition's share of the virus, with all 64 users busy in every
slot. The partition's coverage, mutants and power come from ``finger_tb``,
the top's from ``rake_tb``. The partition's virus draws more than any copy
does in the top's virus (47.5 against 39.9 mW on release 1.1's first
database, ``runs/partition_bench.rst``), so the top counts every copy at
the partition's figure, and the whole block's drop takes it too.

Scan
====

The block has 17 mux-D scan chains. Chains 0 to 15 are on ``clk``, and chain
4i + n runs through chain n of partition i with a band flop at each end.
Chain 16 holds the APB side's ``pclk`` flops alone. In ``shift``,
``test_mode`` and ``scan_en`` are high, both resets are held high and both
clocks run at 25 MHz. The SRAMs' BIST ports are tied off inside their
wrappers, so the block gives no test access to its memories.

Spare cells
===========

Both levels carry spare cells for a metal-only change after tapeout. They
are added after global placement in clusters of seven, and every register of
the level lies within 106.9 um (partition) or 109.2 um (top) of a cluster
(release run 168, limit 110 um).
Each cluster has one tie cell (``sg13g2_tielo``) whose net ties every input
of the cluster's spares low, and every output is left open. The gates, the
tie cell and its net are ``dont_touch``, so no repair, legalisation or ECO
takes them. The flops are left free because a ``dont_touch`` flop stops the
clock tree builder, and their clock pins are tied low, so the tree never
reaches them.

The clusters come in three kinds, taken in turn along each row of clusters
so that neighbours differ:

====  ===================================================================
kind  cells (``sg13g2_`` left out)
====  ===================================================================
a     ``inv_2``, ``buf_2``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``mux2_1``, ``sdfrbpq_1``
b     ``inv_4``, ``buf_4``, ``and2_1``, ``or2_1``, ``xor2_1``, ``o21ai_1``, ``sdfrbpq_1``
c     ``inv_2``, ``buf_2``, ``nand2_1``, ``nor2_1``, ``xnor2_1``, ``mux2_1``, ``sdfrbpq_1``
====  ===================================================================

===========  ===================================================  ========  ===========
level        rows of clusters (centre y, count)                   clusters  spare cells
===========  ===================================================  ========  ===========
partition    band S: 50 um (6), 160 um (6), 275 um (5); band M:   32        224
             640 um (5), 745 um (5); band N: 1,179 um (5)
top          the band: 58 um (22), 176 um (22)                    44        308
===========  ===================================================  ========  ===========

The clusters of a row are spread evenly over the level's width. The
partition's spine holds no register between the SRAMs, and the east cluster
of each row serves the spine's cells in the bands. A spare is named
``spare_CLUSTER_CELL`` (for example ``spare_s1_2_nand2_1``), its cluster's
tie cell ``spare_CLUSTER_tie`` and the tie net ``spare_CLUSTER_low``. The
place of every cluster in release 1.3 is in
``runs/release_1_3_spares_rake_finger.txt`` and
``runs/release_1_3_spares_rake_top.txt``.

A metal-only change takes the spares that it needs from the clusters
nearest its logic: it disconnects their inputs from the tie net, connects
them and their outputs to the changed nets, and routes those nets again
with every other net held. On the flow's databases that is an incremental
global route with the touched nets' wires destroyed, then detailed route.
``make spares-LEVEL`` counts the spares on both final databases of a level
and fails if one is missing, moved off its master, unplaced, has an input
off its tie net or an output in use, or has lost ``dont_touch``. It has no
list of spares in use yet, so after a change it fails on each spare taken,
which the change's record must then name.

Figures
=======

The figures come from release run 168 (``make release`` from a clean clone
of b9aa411 with an empty build folder, ``runs/release_1_3_layout.rst``):
its sign-off runs of the partition and the top before and after the
power-virus ECO, and the own checks that ran within it.

==============================  ====================================================
figure                          value
==============================  ====================================================
setup slack, slow, both modes   partition +0.186 ns, top +0.176 ns
hold slack, fast, both modes    partition +0.070 ns, top +0.050 ns
setup and hold after the        partition +0.226 and +0.069 ns, top +0.174 and
power-virus ECO                 +0.050 ns
flat timing between registers,  setup +0.203 ns, hold +0.050 ns at fast; across the
both levels                     partition boundary, setup +0.893 ns and hold +0.171
                                ns
port budgets of the partition   every pin within its budget: setup margin +0.031 ns,
on the flat timing              hold +0.124 ns
static drop, sign-off,          partition 1.304 mV (VSS), top 8.1 mV (0.67%, VDD);
workload power                  after the power-virus ECO 0.602 and 6.869 mV
static drop, whole block, 1.25  VDD 15.32 mV, VSS 14.10 mV; after the power-virus
times the virus power           ECO 13.39 and 12.23 mV
power of one copy, sign-off,    221.98 mW over the virus period of the top's
workload                        workload run (each partition 46.67 mW, by its own
                                bench)
clock-pin slew at typical,      partition 82.8 ps, top 96.3 ps
worst
router markers, DRC, antenna,   none at either level by sign-off, which reads the
LVS                             partitions at the top as abstracts; the kit's
                                antenna deck made strict reads two nets of the top
                                over the ratio (Known misses)
cells, whole block (four        81,009 logic cells by sign-off's count (4 x 16,430 +
partitions and the top)         15,289); 4 x 22,974 + 24,424 = 116,320 placed,
                                spares and their ties included
spare cells                     partition 224 and 32 ties, top 308 and 44 ties
scan load time                  at most 1,070 shift clocks (chain 12), 42.8 us at
                                25 MHz, by the shift clocks of ``make
                                scan-shift-rake_top``
==============================  ====================================================

Changes from earlier releases
=============================

Release 1.3 changes the RTL at three points and is laid out again at both
levels from the RTL, with the outline, pins, floorplan and budgets of
release 1.1:

* A write to ``ENABLE``, ``ADAPT``, ``MU`` or an unused finger address
  with ``FIELDS`` bit 2 set no longer cancels the code-state write-back of
  the user whose slot is running. In release 1.2 a broadcast write of
  ``ADAPT`` with ``FIELDS`` = 0xF that landed in user u's slot left u
  despreading with stale codes until software wrote u's states again.
* At a partition's ports, the first slot after ``rst_n`` runs as for a
  disabled user. In release 1.2 it ran on the state that the last prefetch
  before the reset had loaded. The top never enables a user that early,
  so nothing changes at the chip's ports.
* The APB side sees the core reset two ``pclk`` edges after the core, as
  it asserts and as it releases, and ``rst_n`` must be held low for at
  least 60 ns (Clocks and resets). In release 1.2 the core reset reached
  the APB bridge's ``pclk`` state machine asynchronously. A ``clk``-domain
  transfer that the core acknowledged just before its reset can still
  complete normally.

The top's sign-off power, its drop and the whole-block drop are taken over
the virus period of the top's workload run, as the partition's are. The
new layout moves every cell and wire, so the views of release 1.3 replace
those of release 1.2 as a whole. The spare cells stand in clusters as
before, and none is in use.

Release 1.2 was release 1.1's layout with a metal-only ECO, and release 1.3
keeps its change in the RTL. In release 1.1 a partition raised
``cfg_ready`` three cycles before a read's data returned. The interface
description holds it low until then: after a read, ``cfg_ready`` stays low
until the cycle after the read's ``cfg_rvalid``. Accesses were already
performed in order, and the register file already waited for the read's
data, so nothing changes at the chip's ports. A block-level testbench that
drives ``cfg_`` itself must wait for ``cfg_ready`` after a read.

Release 1.1 changed the following against release 1.0:

* Spare cells at both levels (Spare cells, above). They add 256 cells to
  each partition and 352 to the top, and 4,273 um2 to the partition.
* Timing models. Release 1.0's partition fast view asked about 0.20 ns
  less input hold than its netlist and SPEF (1.14 against 1.34 ns into
  ``dec_user[3]`` of ``u_finger3``): its writer timed the model without the
  extraction and dropped the derates from the check arcs. The views since
  release 1.1 are written from the extraction with the derates, and agree
  with the netlists (Hand-off views). A chip that used release 1.0's views
  with 0.25 ns more hold uncertainty into the block needs it no longer.
* Pins. The west and east pins stand on the 0.42 um grid, 2.10 um apart,
  as measured on the database. Release 1.0's notes gave 1.92 um.

Known misses
============

``signoff/pending`` lists no item, and the rows below stand outside
sign-off.

==========================  ==================================  ========  ========================================
miss                        figure                              run       state
==========================  ==================================  ========  ========================================
antenna ratio in the top's   two nets over the ratio of 200:     168 to    Sign-off reads the partitions at the top
GDS                         ``u_finger2/smp_data[31]`` 613      177       as abstracts without antenna values, and
                            and ``u_finger0/dec_user[2]``                 passed. The head's top holds a diode by
                            258, on Metal4, in release 1.3                each partition input pin; run 177's
                                                                          ``final.gds`` reads no net over 220 by
                                                                          ``make antenna-rake_top``
                                                                          (``runs/edge_diodes.rst``). Release 1.3
                                                                          keeps the faults.
port skew at the head's     ``clk`` at slow: 0.545 ns           177       Sign-off fails ``clocks`` on run 177's
top                         against 0.5, 13 of 127 port                   top; the latest is
                            registers over                                ``u_fifo.ring_count[0]``. Not traced;
                                                                          open.
reset budget margin         ``u_finger3/rst_n`` setup margin    168       Within its budget, with the least
                            +0.031 ns against its budget                  margin of the partition pins. The
                                                                          top's power-virus ECO stage reads
                                                                          +0.016 ns on its own estimate.
partition setup margin      +0.186 ns from                      168       The long-code parity chain of ``xnor2_1``
                            ``codes.long_mask[0]`` to the                 gates zig-zags across band S on its way
                            despreader's sums                             to the sums. It closes at every corner
                                                                          in both modes.
core reset at gate level    no run                              --        ``rake_tb``'s ``reset_phase`` asserts
                                                                          ``rst_n`` across a ``pclk`` period at
                                                                          zero delay only. No gate-level run with
                                                                          the layout's delays does. The
                                                                          structural check ``make reset-domains``
                                                                          stands in: on the top's netlist it
                                                                          fails where the core reset reaches a
                                                                          ``pclk`` register other than its
                                                                          synchronizer's first stage.
mutant survivors            partition 3 of 30 and 4 of 20,      168       Each survivor was traced at its level's
                            top 2 of 30 and 2 of 20, at the               ports and none changes an output
                            release draw                                  (``runs/release_1_3_mutants.rst``).
                                                                          The claims rest on traces and
                                                                          reasoning, not a proof.
off-grid Metal1 pin shapes  3,072 pin shapes of the kit's SRAM  149       In the kit's own layout. Sign-off judges
                            cell ``RM_IHPSG13_1P_BLDRV`` 1 nm             the top with the partitions as black
                            off the 5 nm grid                             boxes, so a flat chip-level DRC with the
                                                                          kit's deck will report them.
==========================  ==================================  ========  ========================================
