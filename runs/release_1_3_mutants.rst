==============================
Release 1.3: surviving mutants
==============================

Release 1.3's sign-off drew 50 mutants at each level, the same draw in
the ``--record`` and ``--release`` runs of each configuration. The partition's design
bench (``tb/finger_tb.sv``, the twelve runs in
``designs/rake_finger.json``) caught 27 of 30 and 15 of 20 control
mutants, and the top's (``tb/rake_tb.sv``, the twelve runs in
``designs/rake_top.json``) caught 28 of 30 and 18 of 20. Both levels
pass their bars, and the prover replaced no mutant at either level. This
record takes the twelve survivors, eight at the partition and four at
the top, one at a time and asks whether any input that the level can
receive at its ports makes an output differ.

None does, so no test was added and neither bench changed. Eight of the
survivors change a clock enable, a load condition or a reset in a way
that other logic already covers, and every value that differs is
overwritten before anything reads it. Two change a signal that only an
assertion reads. One is a counter that still reaches the two values it
is compared with in the same cycles, and one is a read enable whose
extra reads nobody takes. Five of them are the mutations that the record
of the control mutants at an earlier release judged under other numbers
(its 90, 92, 104, 106 and 107). Its reasoning still holds on this RTL,
with one change for 93 (its 92): the partition's design bench is now
``finger_tb``, so the reset reaches the partition at its own pin and not
through the top's synchronizer.

How we checked
==============

First we ran sign-off's own mutant benches (``bench0/obj/bench`` in each
level's ``mutants/`` folder, with ``+signoff_mutant=N`` and sign-off's
own seed and all-ones start) from a checkout of this commit, whose bench
and RTL sources they were built from. Every run of every survivor passes,
and so does every run with no mutant on (number 150): 108 of 108 runs at
the partition and 60 of 60 at the top.

Then we wrote each mutation by hand into a copy of ``rtl/``, each behind
a ``+mutant=N`` plusarg, and the top's three single-instance mutations
behind a check of the instance's path (``u_finger0.bank_read``,
``u_finger3.bank_odd`` and ``u_finger3.weight_update``). Mutants 20 and 27
are one edit, since both drop the same product term from ``op_read``. We
built both benches (Verilator, ``--binary --timing -DFUNCTIONAL``, the
kit's SRAM and cell models) on the copy and on this commit's RTL, with a
copy of each bench that prints every port output in every cycle:
``cfg_ready``, ``cfg_rvalid``, ``cfg_rdata``, ``bf_``, ``sts_update`` at
the partition, and at the top ``sb_valid``, ``sb_data``, ``fe_ovf``,
``apb_rdata``, ``apb_ready``, ``apb_slverr`` as well as the same
partition outputs of all four fingers. Each mutant's trace was compared
with the unmutated one line by line. We did this three times: from
registers and memories at zero, and, in builds without assertions
(``--no-assert``), from all ones (``+verilator+rand+reset+1``, as
sign-off starts its mutants) and from random values
(``+verilator+rand+reset+2``, seed 5). The assertions had to go for the
last two, because the partition's assertions look at its retimed core
reset, which holds its start value until the first clock edge.

==========================================  ============  =======================================
bench and runs                              cycles        result for every survivor
==========================================  ============  =======================================
``finger_tb``, the twelve listed runs,      100,549       every run passes, every trace equals
each from zeros, ones and random values                   the unmutated one in every cycle
``finger_tb``, ``busy`` and                 18,983        stop on an assertion as on the
``forward_update``, from zeros                            unmutated RTL, traces equal up to there
``rake_tb``, the twelve listed runs,        550,974       every run passes, every trace equals
each from zeros, ones and random values                   the unmutated one in every cycle
==========================================  ============  =======================================

Cycles are counted from zero-initialised runs, in ``clk`` cycles.

To see that the comparison can fail, we added one mutant that a bench
should catch (number 900, the weight update's read left out of
``op_read``, so its reads never return). Its trace departs from the
unmutated one in four of the partition's listed runs and in eight of the
top's, and each of those runs fails, on an assertion or on the bench's
own checks. The runs ``busy`` and ``forward_update`` are in the bench but
not in the partition's run list. Both stop on an assertion
(``decision_while_busy`` and ``decision_loop``) on the unmutated RTL too,
so their traces were compared only up to that point.

For mutant 96 we also measured the weight update's timing on the
unmutated partition, with a probe in a copy of the bench. Over the 87
updates of the runs ``workload``, ``update``, ``reset`` and
``read_update``, the second weight read returned at most 5 cycles after
the decision was taken, and the last product came 86 cycles after it at
the earliest.

The survivors
=============

P is the partition's draw, T the top's.

=======  ==========================================  ==============================================  ==============================================
no.      mutation                                    effect at the ports                             why no test at the ports can show it
=======  ==========================================  ==============================================  ==============================================
P 19     the update clock gate's ``SCE`` held at 1,  none. Every register on that clock except the   nothing to show
         so ``update_clk`` runs in every cycle       correlator's Walsh read registers and its
                                                     add-or-subtract and first-word flops loads
                                                     under a condition (``accept``, ``start``,
                                                     ``read_return``, ``product_valid``, the
                                                     combine stages) that holds only in cycles in
                                                     which the RTL's gate is open too.
                                                     Those three are reloaded in idle cycles, but
                                                     the sums read them only under ``data_valid``,
                                                     and the cycle before each such read has the
                                                     gate open in the RTL as well
P 20,    the finger-read term of ``op_read`` stuck   none. The term only marks a finger read for     nothing to show. ``access_return`` feeds only
P 27     at 0 (two places in the mutated netlist)    ``access_return``. The config port takes its    the ``memory_return_order`` assertion, which
                                                     read data by its own ``read_stage`` count, and  mutants and synthesis leave out
                                                     the read's owner is ``OWNER_ACCESS``, so
                                                     neither a load word nor ``update_return`` can
                                                     follow from it
P 91     ``op_valid`` left out of the correlator's   none. ``op_valid`` is high only while the       nothing to show
         ``stage_active``                            update is busy, and ``busy`` is in the same
                                                     gate enable
P 93     ``arrive_read`` not reset                   none. The core leaves reset through the         a reset with no clock edge in it needs
                                                     retiming flop, so the first ``clk`` edge after  ``test_mode`` high, which holds every SRAM
                                                     ``rst_n`` rises still has the core in reset,    disabled. Even then the stale arrival only
                                                     and that edge loads ``arrive_read`` from        loads the next slot's load registers, and
                                                     ``op_read``, which the reset holds at 0         ``ENABLE`` is 0 after the reset, so the next
                                                                                                     prefetch rewrites them before any enabled slot
P 106    the correlator's ``stage_active``           none. The gate enable becomes ``busy |          nothing to show
         inverted                                    accept | ~stage_active``, which is high in
                                                     every cycle because the correlator runs only
                                                     while the update is busy. This is mutant 19's
                                                     free-running clock
P 108    the bank read's ``read_count`` not reset    none. ``reading`` is reset, and the slot load   nothing to show
                                                     clears ``read_count`` before the next read.
                                                     ``op_first`` takes it in every cycle, but
                                                     ``chip_valid`` reads ``data_first`` only under
                                                     ``data_valid``
P 109    ``next_user`` loaded in every cycle         none. ``slot_user`` changes only with           nothing to show
         instead of at the slot load                 ``start``, and the slot load follows one cycle
                                                     later. Before the first slot load after a
                                                     reset neither a prefetch nor a forward reads
                                                     ``next_user``
T 12     bit 7 of ``read_count + 1`` inverted in     none. The count runs 0, 129, 2, 131, ...,       nothing to show. The mutant is equivalent, but
         finger 0                                    255, 384, 257, ... and is 256 after exactly     a proof has to follow the count through 256
                                                     256 increments, as in the RTL, and 0 nowhere    cycles
                                                     in between. ``read_count`` is read only by
                                                     the compares with 0 and with 256, so
                                                     ``op_first`` and the end of the read come in
                                                     the same cycles
T 14     finger 3's odd bank gets ``A_REN`` high     none. With ``A_REN`` high the SRAM model        nothing to show
         during its writes                           passes a written word to ``A_DOUT``. A bank is
                                                     written only in cycles in which it is not
                                                     read, its output register is selected only in
                                                     the data cycle of its own read, and the word
                                                     of that read is registered before the next
                                                     operation can change ``A_DOUT``. Outside a
                                                     read the despreader's sums take the word, but
                                                     only ``sum_valid`` passes it on
T 96     finger 3's ``products_ready`` not held,     none. ``products_ready`` becomes a one-cycle    nothing to show. The weight reads have
         so it is high for one cycle after the last  pulse, and ``MULTIPLY`` leaves on it when both  priority over finger accesses and wait at most
         product                                     weight reads have returned. They always have    six reserved port cycles in a row (the prefetch),
                                                     (5 cycles against 86 in the probe above), and   while the products take the 64-word
                                                     nothing else reads ``products_ready``           correlation and 16 pool rounds
T 99     the bridge's ``command_wdata`` loaded from  none. ``held_wdata`` is loaded on ``pclk``      nothing to show in simulation. In silicon the
         ``held_wdata`` in every ``clk`` cycle       only when no command is pending in the core,    mutant adds an unsynchronized path from
         instead of at ``take``                      so it holds its value from the request until    ``pclk`` flops, which the clock-domain
                                                     the core's acknowledge. The register file       crossing check is there to find
                                                     reads ``command_wdata`` only from
                                                     ``command_valid`` until ``command_done``, and
                                                     the middle bands' ``cfg_`` fields reach a
                                                     finger only with ``cfg_select``
=======  ==========================================  ==============================================  ==============================================

For 19 and 106 sign-off's prover logged "Networks are not equivalent" in
frame 0. We did not find which output of its miter differed. The
partition's outputs do not, in any traced cycle, and the reasoning above
leaves no cycle in which they could.

What was not run
================

The scratch benches, hand-written mutants and traces stayed outside the
repository.

Not run: a ``signoff run`` on the hand-written mutants, other mutant
seeds, gate-level benches, the prover on the hand-written mutants, and
any traffic with ``test_mode`` or ``scan_en`` high. The claims of no
effect rest on the reasoning in the table and on the traced runs, not on
a proof. The hand-written mutants follow the edits in sign-off's
``mutated.v``. For 96 that mattered: its description reads as
``products_ready`` never being set, but the netlist masks the register's
hold term (``products_ready & ~on[96]``) and leaves the set term alone,
which is the mutation judged above.
