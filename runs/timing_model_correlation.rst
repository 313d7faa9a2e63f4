====================================
Timing models against their netlists
====================================

The top is placed, repaired and signed off with the partition's timing
views (``build/rake_finger/views/``, ``flow/lib/views.tcl``), and the chip
gets a Liberty model of each level with the hand-off views
(``build/handoff/LEVEL/``, ``flow/lib/handoff.tcl``). Both are written by
OpenROAD's ``write_timing_model``, one corner a session. Run 57 found that
the partition's fast view asked about 0.19 ns less input hold than flat
timing, and the top's ECO has since covered that with 0.25 ns of hold
uncertainty on the paths into the partitions. This record finds the cause,
corrects the writer, and adds a check that holds every hand-off model to
its own netlist and SPEF.

All figures come from release 1.0's power-ECO'd databases
(``build/rake_finger/power_eco.odb`` and ``build/rake_top/power_eco.odb``,
from which release 1.0's hand-off views were written), read into a build
folder of our own.

Cause
=====

We timed the path into ``u_finger3`` at ``dec_user[3]`` (the port that run
57 called ``decision_user``) in plain sessions at fast, the view's hold arc
against the netlist with the hand-off SPEF.

=======================================================  =============  ===========
session                                                  hold, rise     hold, fall
=======================================================  =============  ===========
release 1.0 hand-off view (``rake_finger_fast.lib``)     1.1417 ns      1.1427 ns
the same session, SPEF read back before the model        1.2445 ns      1.2463 ns
netlist and SPEF in sta, 5% derates as in the SDC        1.3403 ns      1.3423 ns
flat, from the clock pin to the first buffer inside                     1.344 ns
=======================================================  =============  ===========

Two faults add up to the 0.20 ns.

The extraction never reached the timer. ``extract_parasitics`` writes its
result into the database, and OpenSTA sees it only once the SPEF is read.
In the view session ``report_parasitic_annotation`` gives the same answer
before and after the extraction::

    Found 26009 unannotated drivers.

and 169 after ``read_spef`` (drivers that load nothing). The models were
therefore timed with pin loads alone, and this port's hold came out
0.10 ns short at fast. The capacitance scaling itself is right: the flow
views, the hand-off and the flat check run the same extraction with the
same factors (12% up at slow, 12% down at fast).

``write_timing_model`` sets the session's derates aside while it times the
block (it swaps out the port delays, port loads, derating factors and clock
latencies). That is right for the delay arcs, which a parent derates with
its own factors, but no derate reaches a setup or hold arc, so every check
arc lost the 5% on the tree and on the data path, 0.10 ns more on this
port.

The other candidates were ruled out. Each corner is written in a session
of its own with only that corner's Liberty (the three models differ as
their corners should). No source latency is set, and the writer sets
clock latencies aside anyway. The check arcs hold the tree's insertion
delay to each register, as the netlist does. The missing driving cell on
``clk`` is not the cause, but it leaves a smaller difference (below).

Fix
===

Both view writers now read the SPEF back after the extraction, and write
the model through ``write_derated_timing_model``
(``scripts/handoff/timing_model.tcl``). That procedure keeps the model's
delay arcs and rewrites every setup and hold value from the session's own
derated paths, by the rule that ``write_timing_model`` uses: for each input
edge and clock edge, the largest of data delay less clock delay plus setup
margin, and of clock delay less data delay plus hold margin. It stops when
an arc of the model has no derated path or the other way round. With the
derates set to 1.0 the rewritten values equalled ``write_timing_model``'s
own on all 702 arcs of the fast partition model within 0.01 ps.

One more correction came out of the check below. For a ``set_max_delay
-ignore_clock_latency`` path (the top's ``rst_n`` and ``presetn``),
``write_timing_model`` still subtracts the tree, so a parent that applies
the same bound read those resets 1.65 ns (fast) to 3.85 ns (slow) too
early. Such a path's arc now keeps no clock delay. A parent that times the
resets as synchronous inputs instead sees them pessimistic by the top's
tree.

A hand-off corner session takes about 30 s, as before.

Correlation check
=================

``make views-correlate`` times each level at every corner twice in plain
sta: the hand-off netlist with its SPEF, and a wrapper that holds the
model cell with the same ports. Both sessions take the level's hand-off
``func`` SDC without port delays, drivers and uncertainty, give each
port a delay of 0 on the clock of its delay in that SDC, and keep the load
and the derates. For every port they record the worst setup and hold slack
per input edge and clock edge, and the latest and earliest output arrival
per output edge. The figure is the model's slack less the netlist's, so a
positive one is a model more optimistic than its netlist, and the check
fails when any port group (the bus name) differs by more than 20 ps, when
one side has an arc that the other lacks, or when a file, a parasitic or a
line is missing. ``make views-correlate-fault`` runs it with the partition's
slow Liberty renamed as the fast one and must fail, which it does (62
findings, ``bf_enable`` output -2554.6 ps at fast). The table goes to
``build/handoff/correlation.txt``.

Worst difference per port group, before (release 1.0's hand-off views)
and after the fix, in ps. The top's netlist is timed with the partition's
models of the same state.

===============  ==============  ===========  ============  ============  ===========
Level            Port group      Checked      Slow          Typical       Fast
===============  ==============  ===========  ============  ============  ===========
``rake_finger``  ``bf_enable``   outputs      +466 / +0.3   +292 / +0.5   +193 / +0.3
``rake_finger``  ``bf_im``       outputs      +562 / +1.8   +347 / +1.4   +225 / +1.5
``rake_finger``  ``bf_re``       outputs      +703 / +1.2   +428 / +1.2   +275 / +1.3
``rake_finger``  ``bf_valid``    outputs      +526 / +0.9   +332 / +0.9   +218 / +0.9
``rake_finger``  ``bf_window``   outputs      +488 / -0.1   +307 / +0.4   +204 / +0.3
``rake_finger``  ``cfg_addr``    setup, hold  +353 / 0.0    +248 / 0.0    +190 / 0.0
``rake_finger``  ``cfg_field``   setup, hold  +266 / 0.0    +193 / 0.0    +154 / 0.0
``rake_finger``  ``cfg_rdata``   outputs      +849 / +0.9   +510 / +0.8   +321 / +0.7
``rake_finger``  ``cfg_ready``   outputs      +295 / +0.2   +198 / +0.4   +144 / +0.2
``rake_finger``  ``cfg_rvalid``  outputs      +319 / +0.1   +212 / +0.2   +151 / +0.2
``rake_finger``  ``cfg_valid``   setup, hold  +387 / 0.0    +265 / 0.0    +199 / 0.0
``rake_finger``  ``cfg_wdata``   setup, hold  +444 / 0.0    +274 / 0.0    +206 / 0.0
``rake_finger``  ``cfg_write``   setup, hold  +350 / 0.0    +243 / 0.0    +184 / 0.0
``rake_finger``  ``dec_err_im``  setup, hold  +537 / 0.0    +272 / 0.0    +166 / 0.0
``rake_finger``  ``dec_err_re``  setup, hold  +661 / 0.0    +342 / 0.0    +168 / 0.0
``rake_finger``  ``dec_index``   setup, hold  +688 / 0.0    +357 / 0.0    +177 / 0.0
``rake_finger``  ``dec_user``    setup, hold  +504 / 0.0    +270 / 0.0    +200 / 0.0
``rake_finger``  ``dec_valid``   setup, hold  +260 / 0.0    +193 / 0.0    +153 / 0.0
``rake_finger``  ``rst_n``       setup, hold  +1052 / 0.0   +569 / 0.0    +312 / 0.0
``rake_finger``  ``scan_in``     setup, hold  +877 / 0.0    +536 / 0.0    +345 / 0.0
``rake_finger``  ``scan_out``    outputs      +881 / +0.5   +569 / +0.4   +400 / +0.4
``rake_finger``  ``seq_fill``    setup, hold  +376 / 0.0    +259 / 0.0    +196 / 0.0
``rake_finger``  ``seq_period``  setup, hold  +361 / 0.0    +252 / 0.0    +192 / 0.0
``rake_finger``  ``seq_start``   setup, hold  +368 / 0.0    +255 / 0.0    +193 / 0.0
``rake_finger``  ``seq_user``    setup, hold  +368 / 0.0    +250 / 0.0    +188 / 0.0
``rake_finger``  ``smp_addr``    setup, hold  +568 / 0.0    +311 / 0.0    +190 / 0.0
``rake_finger``  ``smp_bank``    setup, hold  +286 / 0.0    +206 / 0.0    +160 / 0.0
``rake_finger``  ``smp_data``    setup, hold  +659 / 0.0    +354 / 0.0    +193 / 0.0
``rake_finger``  ``smp_half``    setup, hold  +482 / 0.0    +259 / 0.0    +134 / 0.0
``rake_finger``  ``smp_valid``   setup, hold  +337 / 0.0    +239 / 0.0    +185 / 0.0
``rake_finger``  ``sts_update``  outputs      +324 / +0.1   +210 / +0.1   +144 / +0.1
``rake_top``     ``apb_addr``    setup, hold  +2026 / 0.0   +1159 / 0.0   +680 / 0.0
``rake_top``     ``apb_rdata``   outputs      +1320 / +1.3  +791 / +2.2   +479 / +2.2
``rake_top``     ``apb_ready``   outputs      +770 / +1.0   +479 / +1.4   +311 / +1.9
``rake_top``     ``apb_sel``     setup, hold  +1651 / 0.0   +937 / 0.0    +543 / 0.0
``rake_top``     ``apb_slverr``  outputs      +734 / +1.2   +463 / +1.6   +304 / +2.1
``rake_top``     ``apb_strb``    setup, hold  +1331 / 0.0   +734 / 0.0    +406 / 0.0
``rake_top``     ``apb_wdata``   setup, hold  +772 / 0.0    +431 / 0.0    +252 / 0.0
``rake_top``     ``apb_write``   setup, hold  +1434 / 0.0   +806 / 0.0    +476 / 0.0
``rake_top``     ``fe_data``     setup, hold  +721 / 0.0    +468 / 0.0    +328 / 0.0
``rake_top``     ``fe_ovf``      outputs      +869 / +0.4   +543 / +0.4   +358 / +0.4
``rake_top``     ``fe_phase``    setup, hold  +679 / 0.0    +445 / 0.0    +311 / 0.0
``rake_top``     ``fe_valid``    setup, hold  +685 / 0.0    +448 / 0.0    +313 / 0.0
``rake_top``     ``presetn``     setup        +594 / 0.0    +373 / 0.0    +254 / 0.0
``rake_top``     ``rst_n``       setup        +3851 / 0.0   +2430 / 0.0   +1650 / 0.0
``rake_top``     ``sb_data``     outputs      +865 / +0.7   +550 / +0.6   +369 / +0.6
``rake_top``     ``sb_ready``    setup, hold  +1082 / 0.0   +586 / 0.0    +326 / 0.0
``rake_top``     ``sb_valid``    outputs      +914 / +1.0   +571 / +0.8   +373 / +0.7
``rake_top``     ``scan_in``     setup, hold  +772 / 0.0    +529 / 0.0    +386 / 0.0
``rake_top``     ``scan_out``    outputs      +1743 / +1.7  +1047 / +1.7  +650 / +1.8
===============  ==============  ===========  ============  ============  ===========

The same, worst per quantity:

===============  =================  ============  ============  ===========
Level            Quantity           Slow          Typical       Fast
===============  =================  ============  ============  ===========
``rake_finger``  input setup        +1052 / 0.0   +569 / 0.0    +312 / 0.0
``rake_finger``  input hold         +877 / 0.0    +536 / 0.0    +345 / 0.0
``rake_finger``  output delay, max  +881 / +1.8   +569 / +1.4   +400 / +1.5
``rake_finger``  output delay, min  -797 / -1.6   -515 / -1.3   -362 / -1.3
``rake_top``     input setup        +3851 / 0.0   +2430 / 0.0   +1650 / 0.0
``rake_top``     input hold         +772 / 0.0    +529 / 0.0    +386 / 0.0
``rake_top``     output delay, max  +1743 / +1.7  +1047 / +2.2  +650 / +2.2
``rake_top``     output delay, min  -1577 / -1.5  -947 / -2.0   -588 / -2.0
===============  =================  ============  ============  ===========

After the fix the check arcs agree to 0.1 ps and the output arcs to
2.2 ps. The check arcs agree so closely because both sides run the same
timer on the same parasitics, so this shows that the Liberty, netlist and
SPEF of a hand-off agree, not that OpenSTA's derating is right. The output
arcs are table lookups of the driver at the port and differ by the
driver's own slew. ``write_timing_model`` writes one clock-to-output arc,
the latest, and the parent's early derate on it still lands within 2 ps
of the earliest netlist arrival, since each output here comes from one
register.

Against flat timing
===================

For the 352 checks into ``u_finger3`` at fast (hold and setup through each
input pin), we compared the top's netlist with the partition's model
against a flat session of both netlists and SPEF (the flat check's method,
on the hand-off netlists and SPEF).

=================  ===============================  ===============================  ==================
partition model    hold, model less flat (ps)       setup, model less flat (ps)      worst hold slack
=================  ===============================  ===============================  ==================
release 1.0        median +142.9, +24.7 to +315.1   median +58.8, -145.8 to +357.1   +0.292 ns
fixed              median -1.9, -59.6 to +92.0      median +0.3, -132.4 to +55.5     +0.127 ns
flat                                                                                 +0.129 ns
=================  ===============================  ===============================  ==================

The spread that is left is mostly the flat session's. OpenSTA keys
parasitics by the driver, and the partition's SPEF gives each port net a
network of its own, so in the flat netlist the top's driver never sees the
partition's side of a boundary net. On ``smp_data[25]`` the flat driver
loads 13 fF where the partition's own wire is 46.7 fF, and its delay is
84 ps short. The clock pin loses 47.7 fF the same way.

What still differs
==================

The models assume an ideal clock edge at the partition's ``clk`` pin (no
driver in the model session), and their arcs are scalars. The top delivers
0.048 to 0.053 ns of slew there at fast and 0.112 to 0.120 ns at slow, which
slows the partition's first clock buffer. On the netlist alone that moves
every register's clock 21.6 ps later at fast and 69 ps later at slow: the
model's input hold is optimistic and its clock-to-output pessimistic by
that much at fast, and at slow its clock-to-output is optimistic by 69 ps
for setup. The same holds for a data input's slew, which the model also
takes as ideal. The correlation check does not see this, because both of
its sessions use an ideal edge.

Not checked
===========

The ``shift`` mode has no model and was not correlated. The flow views of
the partition (``views.tcl``, from ``final.odb``) were written with the fix
at all three corners and the place-stage view at slow, but were not
correlated, since the check reads the hand-off's netlist and SDC. The
combinational input-to-output arcs and the clock-tree arcs of the models
were not compared. The top was not timed again with the fixed views, and
no ECO or sign-off run was made with them. The flat comparison covers
``u_finger3`` at fast only.
