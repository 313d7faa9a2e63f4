=============
Design review
=============

The plan was reviewed twice against the requirements before design work
started. Each row below is a fault that a reviewer showed with a concrete
case, the fix now in the design, and the test or run that covers it. Test
names are the bench runs (``+test=NAME``); the flow runs are recorded in
``runs/``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - 64 users x 4 fingers x 4 words over APB at about 18 core cycles each,
       with ``cfg_`` limited to the end of the slot, takes about 112,000
       cycles against a 49,152-cycle power-virus run.
     - critical
     - 64-bit staging register, broadcast writes to all four fingers, posted
       writes performed in any cycle with the user-state port free.
     - ``workload``: all programming by broadcast inside period 0, with the
       cycles from the first to the last user-state write printed and
       checked.
   * - 2
     - After an odd number of transfers all toggles rest at 1. A core reset
       alone clears the acknowledge and the core replays the last write;
       an APB reset alone clears the request and the core performs a
       transfer nobody issued.
     - major
     - Core reset synchronized into ``pclk``; the core tracks the request
       during and just after its reset; the bridge answers ``apb_slverr``
       without toggling while the core is in reset; ``presetn`` leaves the
       request and the held address and data alone.
     - ``core_reset`` and ``apb_reset``: each reset alone in mid-transfer,
       with an access in the first cycle after it ends.
   * - 3
     - Phases 0, 1, 0, 0, 1 lose a half-chip. A finger that pairs samples
       itself writes every later chip one word low.
     - major
     - One time base at the top; samples paired by half window, missing
       halves padded, extra and early ones dropped, errors on ``fe_ovf`` and
       ``STATUS.SEQ_ERR``; bank and word address broadcast on ``smp_``.
     - ``sequence``: missing, doubled and early samples, then results
       checked against the model.
   * - 4
     - After a core reset the SRAM still enables stale users, and in gate
       simulation random contents enable unprogrammed fingers.
     - major
     - ``ENABLE`` and ``ADAPT`` in flops cleared by ``rst_n``; a slot is
       valid only if every chip it reads was written since reset
       (``bf_window``).
     - ``core_reset`` (no output until users are valid again); the four-state
       Icarus run, ``make fourstate`` (no unknown control output after reset).
   * - 5
     - With the three-period lag, a two-period virus run sees written
       samples only at the top of the delay range.
     - major
     - Virus delays at 1,024 half-chips, power taken over period 1 only.
     - ``workload``: 64 results in period 1, ``FIGURE symbol_cycles``.
   * - 6
     - A 0.7 ns early SRAM clock misses ``A_DIN`` hold (1.05 ns at slow).
     - major
     - SRAM clock about 1.0 ns early at the slow corner, bit masks on the
       sample and Walsh memories tied high.
     - Routed partition timing at both corners with no hold buffers on
       SRAM inputs (first routed run).
   * - 7
     - A clock gate closed from cycle 256 freezes Walsh chip 63 into the
       next slot.
     - major
     - Each gate follows its own stage's pipeline valid; the multiplier pool
       runs while either user needs it.
     - ``decode`` checks all 64 Walsh chips of every user through the
       results; the same run with ``NUM_MULT`` at 5 and 12
       (``make bench-mult``).
   * - 8
     - Sampling Q at its transitions loses 1.9 to 2.5 dB on every user.
     - major
     - Offset-QPSK despreading with one held word and 257 reads per slot.
     - ``decode`` at whole-chip and half-chip delays; model tests.
   * - 9
     - An update computed from slot 9 lands on weights that software wrote
       in slot 10.
     - major
     - Regions tagged at the slot start; a later weight, delay or flag write
       clears the tag; the update writes only on a tag still valid.
     - ``races``: weights and delay written between a slot and its update,
       then read back.
   * - 10
     - About 300,000 um2 of cells per partition at 53% makes the die about
       2.5 to 1.
     - major
     - Stack restated from the LEF heights; narrow spine; aspect 2.1 to 2.2.
     - The floorplan check in CI and the die figures in the README.
   * - 11
     - Top scan ports wired to partition pins miss the port-skew window in
       ``shift``.
     - major
     - Each partition chain is a segment of a top chain with a band flop at
       each end.
     - ``signoff run`` clocks check in ``shift`` (first routed run); the scan
       shift simulation of every chain, ``make scan-shift-rake_top``.
   * - 12
     - One registered ``dec_`` entry is overwritten by later decisions.
     - minor
     - The update starts as soon as its decision arrives.
     - The 768-cycle assertion in ``rake_finger`` in every run; ``converge``.
   * - 13
     - A TopMetal2 trunk crosses every TopMetal2 strap of the other rail.
     - minor
     - North-south trunks on TopMetal1, TopMetal2 horizontal only.
     - Top grid, routing and DRC checks (first routed run).
   * - 14
     - The stack did not fit its outline or the SRAMs.
     - minor
     - Stack restated from the LEF heights.
     - The floorplan script and its check in CI.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Taking I from the on-time sample and Q from the half-chip sample works
       only at zero carrier phase; at 90 degrees each component correlates
       at about half amplitude.
     - major
     - Full-complex despreading: on-time sample times the I chip plus the
       half-chip sample times -j and the Q chip.
     - Model test at 90 degrees; ``decode`` with rotated carriers.
   * - 16
     - The end-of-slot write-back overwrites code states that software wrote
       during the slot.
     - major
     - Write-back cancelled if the user is disabled or had a code-state
       write during its slot; writes between prefetch and slot start land in
       the prefetched copy.
     - ``races``: code-state write during the slot, then read back.
   * - 17
     - Full-word writes let a read-modify-write of the delay return stale
       code bits beside advanced ones.
     - major
     - Field masks on every user-state write, driving the SRAM bit mask; the
       write-back and the update write only their own fields.
     - ``apb``: a masked write changes only its field; ``races``.
   * - 18
     - A disabled finger either blocks every result of a three-path user or
       lets a user disabled everywhere send soft bits.
     - major
     - ``bf_enable`` beside ``bf_window``; a disabled finger sends zero and is
       left out of validity; no result without an enabled finger.
     - ``races`` and ``decode`` (fingers disabled per user).
   * - 19
     - An APB reset during an access clears the held address and data, or
       leaves the request high so the next access completes at once.
     - major
     - ``presetn`` clears neither the request nor the held address and data;
       after it the bridge waits for the acknowledge to match before a new
       access.
     - ``apb_reset``: write and read cut by ``presetn``.
