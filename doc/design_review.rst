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
       The partition's own bench has its share of the virus
       (``finger_tb`` ``workload``), and the partition's power is taken
       over its 64 busy slots alone.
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

Review of the changes after RTL freeze
======================================

The three changes in the partition that followed sign-off run 39 (the
correlator's registered select, the partition's reset retiming flop and the
weight update's registered sum, see the plan, section RTL freeze) were
reviewed against the specification, each by someone who had no part in it,
with every port compared cycle by cycle against the RTL as frozen. Five
faults were shown, all in how the changes are checked, none in the function
at the ports.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - No bench run raises ``test_mode``, so the bypass of the retiming flop
       is the one branch of the partition that coverage leaves open
       (``rake_finger.sv`` line 70, 289 of 290 branches). The flop is a scan
       flop like any other (chain 1 in a trial placement). Without the
       bypass, every 0 that shifts through it clears the 276 flops on the
       core reset, and chains 1 to 3 come out with 391 to 420 of 799 bits
       wrong.
     - minor
     - Proposed: run ``make scan-shift-rake_finger`` on the partition
       rebuilt from the changed RTL before the change is taken as done. No
       RTL change.
     - ``make scan-shift-rake_finger`` on a netlist placed from the changed
       RTL passes on all four chains. On one placed from a copy without the
       bypass it fails on three. The committed build still holds the frozen
       netlist.
   * - 21
     - The retiming cannot be seen at the ports from any start in reset. A
       design with the core reset still on the pin (the bypass select stuck
       at 1) gives the same outputs in every bench run and passes the scan
       shift, so a mutant drawn on the flop or its select survives, and no
       port-level test can catch it.
     - minor
     - None in the RTL. Such a survivor is recorded with this reason, and
       the retiming is judged by its timing alone.
     - The bench's ``core_reset`` run now writes ``ADAPT`` and reads
       ``MU`` in every finger at the first ``pclk`` edge served after each
       core reset, and reads ``ENABLE``, ``ADAPT`` and ``MU`` back. A copy
       with the bypass select stuck at 1 passes every run with every
       partition output unchanged in every cycle, so the finding holds for
       the select. A copy whose ``reset_retimed`` is never reset fails
       ``core_reset`` on the ``ENABLE`` read-back, so a mutant on the flop
       itself would be caught (``runs/control_mutants.rst``). Release 1.0's sign-off of
       the partition (run 69) met every recovery check at both corners,
       the worst +1.460 ns from ``rst_n``. The paths from
       ``reset_retimed`` were not read out on their own. The present
       mutant draw holds no mutant there. At a release each level's
       mutants are judged by its design bench alone: the partition's by
       ``finger_tb``, the top's by ``rake_tb``
       (``runs/partition_bench.rst``). ``finger_tb`` keeps ``test_mode``
       low, so it cannot see the select either.
   * - 22
     - In ``shift`` the bypass gives the pin every reset flop again (107
       flops on the pin and 276 through the bypass in synthesis, against
       382 on the pin before). Yet the plan's sections Resets, Clocking and
       Port budgets, and the comments of the partition's SDC and sign-off
       configuration, still give the pin a tree to every flop without
       naming the mode, and the
       RTL freeze section says the pin's budget now holds for the port
       registers and the retiming flop only.
     - minor
     - Proposed: state the pin's loads per mode (port registers and the
       retiming flop in ``func``, every reset flop in ``shift``) in those
       places.
     - The ``signoff run`` clocks and slack checks in both modes on the
       routed partition pass in release 1.0 (run 69, both modes); the
       documents' wording was not changed.
   * - 23
     - The new assertion ``sum_before_write`` is never seen to fail. The
       unit runs' must-fail cases are the late and the second decision only,
       and the sign-off mutants check reads the RTL without assertions. In a
       copy of the RTL whose ``combine_finished`` compares
       ``shift_component`` with 6 instead of 7, the writes start one cycle
       early. The assertion then fires in the unit run at ``NUM_MULT`` = 8
       and in the ``update`` and ``reset`` runs of ``finger_tb``.
     - minor
     - Added: a must-fail case in ``tests/unit/finger/run.sh`` that
       builds that copy of ``finger_weight_update.sv`` in its own build
       folder and expects ``sum_before_write`` in the log. No RTL change.
     - A must-fail case of ``tests/unit/finger/run.sh``. It makes that copy
       with ``sed`` in its own build folder, fails if the substitution
       changes no line, and builds the unit bench on it at ``NUM_MULT`` 5, 8
       and 12. It passes only when ``sum_before_write`` fires in each run,
       and it did (``early write at NUM_MULT=8: sum_before_write fires as it
       must``). The unchanged RTL passes every unit run with the assertions
       on.
   * - 24
     - The same copy still writes the right weights, only one cycle early.
       Component 7 is in word 1, and the second write reads it after it has
       landed. With the assertion taken out, as the mutants check sees the
       RTL, the copy passes the unit run. That run prints ``sts_update`` 89
       cycles after ``dec_valid`` against 90 but does not compare the
       figure. The copy also passes the ``workload``, ``decode``,
       ``converge``, ``backpressure``, ``core_reset``, ``apb_reset`` and
       ``races`` runs of ``rake_tb``. Only the ``update`` and ``reset`` runs
       of ``finger_tb`` catch it (``sts_update pulses with no weight update
       due``), and they time the update at ``NUM_MULT`` = 5 alone. No test
       judges the interface's 90 and 88 cycles at 8 and 12.
     - minor
     - Added: the unit bench fails when ``sts_update`` does not come 102,
       90 or 88 cycles after ``dec_valid`` at ``NUM_MULT`` 5, 8 and 12 with
       the port free. Bench change only.
     - The unit bench now fails when ``sts_update`` does not come 102, 90
       or 88 cycles after ``dec_valid`` at ``NUM_MULT`` 5, 8 and 12 with the
       port free, or in the first free cycle after that when the slot holds
       the port. Its decisions are moved by -27 to +7 cycles, so that both
       cases occur. ``tests/unit/finger/run.sh`` passes on the RTL at all
       three values (``NUM_MULT 8: sts_update 90 to 96 cycles after
       dec_valid``, with 97 updates on a free port and 94 held). The row 23
       copy, built with the assertions and run on past them, fails at all
       three (``sts_update 89 cycles after dec_valid, expected 90`` at 8,
       101 at 5, 87 at 12). ``finger_tb`` ``update`` and ``reset`` still
       time the update at ``NUM_MULT`` = 5. ``finger_tb`` is now the
       partition's design bench, so these runs count at a release, where
       the partition's mutants are judged by it alone and the top's by
       ``rake_tb`` alone.

The ports behave as before. The RTL as frozen and the changed RTL were
simulated side by side, with every partition output compared in every
cycle. This was done under the four ``finger_tb`` runs (``access``,
``slots``, ``update``, ``reset``) with three seeds each, and under the nine
``rake_tb`` runs. No output differed, so ``cfg_ready``, ``bf_`` timing,
``sts_update`` and the read returns are unchanged. The same holds for a
``seq_start``, ``dec_`` beat and access in the first cycle after a reset,
and for the resets that ``reset`` and ``core_reset`` apply in mid-traffic.
The comparison fails when the flop is given a second stage. Then the
``reset`` run loses the slot that starts in the first cycle after a reset
(``bf_valid low where a beat is due``), as the plan says it would.

No reset ordering fault was found. With only idle inputs, every core
register with a reset stays at its reset value, so the cycle in which only
the port registers are out of reset changes nothing. The first beat that a
port register passes on reaches the core in the core's first cycle out of
reset, so no beat is lost or taken twice. ``rst_n`` clears the retiming flop
directly, so the core enters reset together with the port registers. That
assertion is not timed, as before.

The correlator's index is stable for as long as it is read.
``held_index`` is written only on acceptance, which needs the update idle,
and the update leaves idle in that cycle and returns only after its writes.
An added check saw no change of the index in any cycle in which the
correlator's pipeline was busy (910 cycles in ``update``, 11,570 in
``decode``). ``make bench-mult`` passes at ``NUM_MULT`` 5 and 12. On the
unplaced synthesized netlist at the slow corner, the select now reaches the
accumulators in 1.60 ns (2.13 ns from the index before). The registered
first-word clear, which also fans out to all 112 accumulator bits, takes
2.52 ns, so how much the routed path gains is still to be measured.

The four-state run, ``make fourstate``, passes on the changed RTL (17,194
checks, no unknown control output). ``subtract`` and ``first_word`` have no
reset and are read only with ``data_valid``. The crossings check takes an
input as asynchronous only when it has no input delay, a false path or a
maximum delay, or is named in a crossing. The partition's ``rst_n`` has its
40% input delay in both modes, so the check has nothing to judge at the
partition, now or before. Reset-domain crossings are left to the benches,
which the comparison above covers. Synthesis maps the bypass to one
``sg13g2_mux2_1`` whose select is ``test_mode``, so in ``shift`` the
shifting flop only toggles the deselected input. The sign-off ``bench``,
``coverage`` and ``mutants`` checks pass on the changed RTL (mutants 90% and
70%, with the draw moved by one mutant, now caught). The routed slack of
both changes, gate simulation and the equivalence checks were not run.

No fault was found in the weight update's sum stage. The update before and
after the change, with the rest of the partition's RTL the same on both
sides, was simulated side by side. Every partition output and every
user-state SRAM write was compared in every cycle, under the unit bench at
``NUM_MULT`` 5, 8 and 12 over six periods, the four ``finger_tb`` runs and
the ten ``rake_tb`` runs. Nothing differed, so the weights written, their
cycles and ``sts_update`` (102, 90 and 88 cycles after ``dec_valid``) are
as before. The comparison does catch the one-cycle-early copy of row 24.

An added check in the update counted the hazards in every one of those
runs. The first write was granted in the cycle after the last sum in every
update. No write was granted with a component in any stage, and no read
returned while a component was in any stage. The combine waits for both
read returns, and exactly two reads are issued, so a return cannot meet a
sum. Components reached the sum stage in order 0 to 7. Saturation gave 2047
and -2048 as specified, with the sums 2047, -2048, 2048 and -2049 each
reached in the unit reset run. The ``reset`` run of ``finger_tb`` resets
the core once with a sum in flight, and the update then writes nothing. A
decision is taken only while the update is idle, and the update returns to
idle only after its writes, so no decision can meet a sum. The assertion is
one cycle stricter than the hazard: the eight sums come in consecutive
cycles, so any early move to the writes overlaps them. Synthesis, timing,
gate simulation and equivalence of the new stage were not part of this
review.

Changes after release 1.1
=========================

Release 1.1 listed one functional miss: the partition bench's ``read_hold``
run failed on the RTL. The specification stands, so the RTL is brought to
it. Every case in which a read
meets another request was worked through the specification's tables, and
each case that no run covered got a run of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - A single read of user-state word 8 with the FIFO otherwise empty:
       the read leaves the FIFO when the port grants it, ``count`` falls to
       0 and ``cfg_ready`` rises three cycles before ``cfg_rvalid``, where
       the specification (Partition ports) holds it low until the data has
       returned. Order still held, since the finger keeps the next access
       back until the data returns.
     - medium
     - ``ready_next`` is also low while a read is on its way (``read_wait``),
       so ``cfg_ready`` rises in the cycle after ``cfg_rvalid``.
     - ``read_hold``, and four new runs that fail on the release 1.1 RTL
       and pass on the patch: ``read_write`` (a write to the same word
       queued behind a read), ``read_update`` (reads against the weight
       update's port cycles), ``read_burst`` (back-to-back reads) and
       ``read_reset`` (``rst_n`` at 11 points around a read). At the top,
       ``finger_reads`` reads every ordered pair of fingers through the APB
       bridge and bounds the wait states (9 to 10, at most 13 near the
       prefetch), within the ``apb`` run.
   * - 31.1
     - A write to ``ADAPT``, ``MU`` or an unused finger address with
       ``FIELDS`` bit 2 set, performed in user u's slot: the finger took it
       for a code-state write and cancelled u's write-back, so every later
       slot of u despread with codes 256 chips stale.
     - high
     - ``request_code`` excludes the finger registers and unused addresses
       (``head_addr[8]``), as ``state_clear`` beside it does.
     - ``register_writeback`` (``finger_tb``): ``ADAPT`` unchanged and
       ``MU`` with ``FIELDS`` 0100, and unused addresses 0x105 and 0x10A,
       each in a user's slot before its write-back; the user's words 1 and
       2 are read back against the model. Fails on the earlier RTL with 72
       errors.
   * - 31.2
     - The first slot after ``rst_n`` took its enable, codes, weights and
       delay from load registers that no prefetch had filled since the
       reset, so with ``ENABLE`` written at once it ran user 0 on the last
       prefetched user's state and wrote that state back into user 0.
     - medium (legal at the partition's ports, not produced by the top)
     - ``prefetch_valid`` moves into ``finger_slot_control``, set at the
       prefetch's end and cleared by the slot load and ``rst_n``, and gates
       the slot's enable, so such a slot runs as for a disabled user.
     - ``first_slot`` (``finger_tb``): ``rst_n`` after the prefetch of
       user 10 and of user 2, ``ENABLE`` written in cycle 1, slot 0 in
       cycle 3 and in cycle 4. Fails on the earlier RTL with 898 errors.
   * - 31.3
     - The bridge's ``pclk`` state machine read the core reset's ``pclk``
       copy, which asserted asynchronously, and the request and the
       acknowledge synchronizer were cleared by it too, so at a ``pclk``
       edge the wait branch could see ``idle_match`` before the reset and
       complete a pending access OKAY with stale data. A core reset also
       toggled the acknowledge.
     - medium
     - The ``pclk`` copy is a two-flop synchronizer of ``core_rst_n`` taken
       as data; it clears the request and the acknowledge synchronizer
       synchronously, and the acknowledge has no reset and is enabled only
       from flops that the core reset clears. ``rst_n`` must be held low
       for 60 ns.
     - ``make reset-domains``, a structural check of the synthesized top
       that no ``pclk`` register outside the core reset's domain takes it
       through its logic (fails on the earlier bridge at 199 registers,
       ``make reset-domains-fault``), and ``reset_phase`` (``rake_tb``):
       ``rst_n`` at ten offsets across a ``pclk`` period at every
       access-phase edge of pending register and ``US_CMD`` reads and
       writes. The run is at zero delay, so it passes on the earlier bridge
       too; no gate-level run with layout delays was made.
