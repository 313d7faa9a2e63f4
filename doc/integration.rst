==================================
Rake demodulator integration notes
==================================

``rake_top`` is the reverse-link space-time rake demodulator of one sector, and
the modem places three of them. Each is a hard block of 3,759.84 x 1,677.74 um
(run 28 of the run table), long east-west, with its four
``rake_finger`` partitions along the north edge and a band of top logic along
the south edge. It has one core clock, one APB clock, one supply domain with
two rails, and no pads. Samples come in on the west edge, soft bits leave on
the east edge, and APB, clocks, resets and scan are on the south edge. Ports,
registers and their behaviour are in the interface description, and the
reasons behind the figures here are in the design plan.

Placement and supplies
======================

The block routes its signals up to TopMetal1 and uses TopMetal2 for its power
mesh, which covers the whole die, so chip-level routing must not cross it on
TopMetal2. ``VDD`` and ``VSS`` are always on. Each SRAM's ``VDD!`` and
``VDDARRAY!`` are joined to ``VDD`` inside the block, and ``VSS!`` to ``VSS``.

Each rail has six taps on TopMetal2, 12 um wide, three on the north edge and
three on the south edge, at the channels between the partitions. Every tap
sits on its rail's outermost TopMetal2 strap.

=======  ============  ============================================
rail     edges         tap centres, x (um)
=======  ============  ============================================
``VDD``  north, south  932.08, 1,871.92, 2,811.76
``VSS``  north, south  948.08, 1,887.92, 2,827.76
=======  ============  ============================================

The block's static drop limit is 24 mV (2%) per rail at 1.25 times the
power-virus power, measured from these taps. The chip grid's own drop to the
taps comes on top of it and must be budgeted at chip level.

Pins
====

Pins are 1.92 um apart, on alternating layers.

======  ==================================================  ======  ==============  ==================================
edge    pins                                                count   layers          position
======  ==================================================  ======  ==============  ==================================
west    ``fe_valid``, ``fe_phase``, ``fe_data[31:0]``,      36      Metal3, Metal5  centred in the band,
        ``fe_ovf[1:0]``                                                             y = 86 to 154 um
east    ``sb_valid``, ``sb_ready``, ``sb_data[53:0]``       56      Metal3, Metal5  centred in the band,
                                                                                    y = 67 to 173 um
south   ``clk``                                             1       Metal2          x = 1,879.92 um, the die's middle
south   ``pclk``, ``presetn``, ``apb_*``                    90      Metal2, Metal4  west of ``clk``, x = 1,697 to
                                                                                    1,868 um
south   ``rst_n``, ``test_mode``, ``scan_en``               3       Metal2, Metal4  just east of ``clk``
south   ``scan_in`` and ``scan_out`` of chains 4i to        8 each  Metal2, Metal4  x = 580, 1,520, 2,460 and 3,400 um
        4i + 3                                                                      for i = 0 to 3
======  ==================================================  ======  ==============  ==================================

The ``fe_`` bus has the tightest budget of the block (65% of the period
outside), because the down-converter drives it across the die with no register
between. Its capture flops sit at the west pins, so the chip-level wire from
the down-converter's flops to these pins must fit inside 5.51 ns from the mean
clock arrival, and the same holds for ``fe_ovf`` on its way back.

Results wait in a FIFO of four entries behind the soft-bit link. If the
deinterleaver holds ``sb_ready`` low for longer than four slots (about 13 us),
later results are dropped and counted in ``SB_DROPS``, while the weight
updates go on.

Clocks and resets
=================

==============  =================================  ==============================================
port            in ``func``                        notes
==============  =================================  ==============================================
``clk``         117.9648 MHz (8.4771 ns)           core clock, 96 times the chip rate
``pclk``        50 MHz (20 ns)                     APB clock, asynchronous to ``clk``
``rst_n``       asynchronous, active low           released inside through a two-flop synchronizer
``presetn``     asynchronous, active low           released inside through a two-flop synchronizer
==============  =================================  ==============================================

In ``shift`` both clocks run at 25 MHz (40 ns) from the tester. Nothing needs
``clk`` and ``pclk`` to be related, and either reset can be pulled alone at
any time. The port budgets count from the mean clock arrival at the block's
port registers.

=================================  ==========================  =================
ports                              input and output delay      against
=================================  ==========================  =================
``fe_valid``, ``fe_phase``,        5.51 ns                     ``clk``
``fe_data``, ``fe_ovf``
``sb_valid``, ``sb_data``,         3.81 ns                     ``clk``
``sb_ready``
``apb_*``                          8 ns                        ``pclk``
``scan_in``, ``scan_out``          50% of the period           ``clk``
=================================  ==========================  =================

Reset and start-up
------------------

#. Run both clocks and assert ``rst_n`` and ``presetn``, in any order. Each
   takes effect at once.
#. Release both. The core leaves reset two ``clk`` edges after ``rst_n``
   rises, and the APB side sees that two ``pclk`` edges later. Until then
   every access to a ``clk``-domain register ends with ``apb_slverr``.
#. Read ``ID`` until it returns 0x5241_4B45 without ``apb_slverr``.
#. The time base starts at cycle 0 in the first cycle after the core's
   release. No slot is valid until the sample window has filled, which takes
   up to three symbol periods (625 us) depending on the delays. ``TIME`` bit 8
   shows when three periods have passed.

A core reset leaves the user state in the SRAMs but clears ``ENABLE``,
``ADAPT`` and ``MU``, so software programs every finger again after it.

Programming
-----------

Every finger write is a ``STAGE_LO`` write, a ``STAGE_HI`` write and a
``US_CMD`` write, about 280 ns in all. A broadcast write reaches all four
fingers at once, so a full load of 256 user-state words takes about 72 us,
about a third of a symbol period (208.3 us).

#. Write ``CTRL`` and ``REF``, and ``MU`` in each finger.
#. For every user and finger, write the four user-state words with all four
   ``FIELDS`` bits set, by broadcast where the fingers share a value. The
   user-state SRAM is never initialized, so no field may be left out. The
   code states are those of the first chip that the user's first enabled slot
   will despread, chip 256(E - 3) + D for period E, where D is the whole-chip
   part of the delay.
#. Write ``ADAPT`` in each finger.
#. Read ``TIME`` until its slot field reads 63, then write ``ENABLE`` in each
   finger. Every user then starts in period E, the next one. Slot 63 is used
   because no user's slot can pass between the enable and period E, and user
   63, enabled inside its own slot, gets no code-state write-back. The slot
   lasts 3.26 us, which leaves room for the four per-finger writes (about
   1.1 us) and the ``TIME`` read.

To move a running user to a new path, clear its ``ENABLE`` bit in that
finger, write its delay and code states, and set the bit again as in the last
step. ``ENABLE`` and ``ADAPT`` are written whole, so software keeps a copy of
each. Weights can be written at any time, and a weight update that was
computed from the older weights is then dropped.

Scan
====

The block has 17 mux-D scan chains. Chains 0 to 15 are on ``clk`` and each
runs through one partition chain, with a band flop at each end of it. Chain 16
holds the APB side's ``pclk`` flops alone. During shift, ``test_mode`` and
``scan_en`` are high, ``rst_n`` and ``presetn`` are held high, and both clocks
run at 25 MHz. ``test_mode`` bypasses the reset synchronizers, opens every
clock gate with ``scan_en`` and disables the SRAMs. From synthesis counts,
chains 0 to 15 hold about 1,020 flops each and chain 16 about 210, so a load
takes about 41 us.

The SRAMs' BIST ports are tied off inside their wrappers, so the block gives
no test access to its memories.

Timing views
============

The hand-off holds the GDS, a LEF abstract, Liberty models at the slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast corners, the netlist, SPEF
and the constraints of both modes (``func`` and ``shift``). At the fast corner
the kit characterises the standard cells at -40 C and the SRAMs at -55 C, and
the fast view pairs the two. Each Liberty view is written in a session with
one corner loaded, so that it carries no other corner's clock-to-output, and
without the clock's driving cell, whose delay would otherwise be added to
every arc. Views written from the routed block count their arcs from the
clock pins, so the block's own insertion delay is inside them.

Inside each partition the SRAM clock pins are fed from a branch of their own
that arrives about 1.0 ns ahead of the flops at the slow corner. That lead
covers the SRAMs' input hold (1.05 ns on ``A_DIN`` at slow) without hold
buffers and gives the read path its margin. A flat chip-level analysis will
show the SRAM clock pins early by that amount. A chip-level tree or ECO must
not balance them with the flops.

Not yet signed off
==================

The block is not signed off. The run table in ``runs/`` and the README give
the current status; every sign-off miss is a row in ``signoff/pending``. At
this writing:

* The partition is signed off (run 56, on run 55's database): setup
  +0.051 ns at slow, hold +0.051 ns at fast, no DRC, LVS, antenna or router
  fault. Its south-edge pins are 0.20 um wide, and its abstract keeps the
  obstruction beside each pin down to the edge, so a top reaches each pin
  only in its own column.
* Its fast timing view asks about 0.19 ns less hold at its inputs than flat
  timing finds (run 57). The top's ECO stage repairs paths into the
  partitions with 0.25 ns of hold uncertainty for that reason; an
  integrator timing against the view should keep the same margin.
* The top (run 60) passes slack, DRC, LVS and the electrical checks, and
  misses the static drop on VDD (1.046% against 1.0%) along the band's top
  row, whose rail the band's TopMetal1 trunks do not reach; one clock pin
  has 202 ps of slew at typical against 150 ps. Flat timing misses hold by
  0.061 ns at fast on 58 endpoints inside a level.
* The committed constraints take the mean clock arrival from the sign-off
  tool's helper script (``at_mean_arrival``), so the SDC for hand-off must be
  written with those values resolved.
