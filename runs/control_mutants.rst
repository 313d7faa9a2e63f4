=========================================
rake_finger: control mutants at a release
=========================================

At a release the partition's mutants are judged by its design bench alone.
For ``rake_finger`` that is the top's bench (``tb/rake_tb.sv``, tested where
the partition stands, with the runs listed in ``designs/rake_finger.json``).
The partition's own bench, ``finger_tb``, counts only outside a release.
Release runs 73 and 78 caught 13 and 14 of the 20 control mutants against a
bar of 14. The only difference was mutant 90, which the prover settled as
equivalent in run 78 but not in run 73. Its proof took 13.2 s of a 20 s CPU
limit in run 78, and it was left undecided in two of the four runs below,
so the verdict moves with the machine's load.

``signoff run --release`` refuses ``--only``, so we judged that part alone
with ``--only mutants`` on a copy of ``signoff/rake_finger.toml`` without its
``[[extra_bench]]``, kept outside the repository. It drew the same mutants
as run 78, with the same verdicts on the control mutants.

The survivors
=============

No test at the top's ports catches any of them. Five change nothing at the
partition's ports under any inputs, and the other two need partition traffic
that the top never sends. We ran all eleven bench runs on the mutant build
with a trace of every partition output (``cfg_ready``, ``cfg_rvalid``,
``cfg_rdata``, ``bf_``, ``sts_update``) of all four copies, once for each
survivor. Each trace matched the unmutated one in every cycle of every run.
The same trace shows mutants 91, 93 and 111 within the first run tried.

=====  =======================================  ===========================================  ==============================================
no.    mutation                                 effect at the partition's ports              why the top's traffic cannot show it
=====  =======================================  ===========================================  ==============================================
90     ``op_valid`` left out of the update      none. ``op_valid`` is high only while the    nothing to show
       clock gate's enable (correlator          weight update is busy, and ``busy`` is in
       ``stage_active``)                        the same enable
92     ``arrive_read`` of the user-state port   none. The core reset lasts at least three    a reset with no clock edge needs
       not reset                                ``clk`` edges (two in the top's              ``test_mode``, and even then the stale
                                                synchronizer, one in the retiming flop),     arrival only reloads the slot's load
                                                and the first edge loads it from             registers, which the next prefetch rewrites
                                                ``op_read``, which the reset holds at 0      before any enabled slot
94     ``held_index`` loaded in every gated     the update correlates with the index on      the top holds ``dec_index`` from one slot's
       cycle but the accepting one              ``dec_index`` one cycle after the decision   decision until the next slot's transform,
                                                instead of the one with it. It differs       about 300 cycles later (``finger_tb``
                                                only when ``dec_index`` moves during the     run ``reset`` catches it)
                                                first 70 cycles of an update, and then the
                                                written weights differ
104    correlator ``stage_active`` inverted     none. The update clock also runs while       nothing to show
                                                idle, which reloads only the Walsh read
                                                registers and the add-or-subtract flops,
                                                which the next update rewrites before use
106    ``read_count`` of the bank read not      none. ``reading`` is reset, and the slot     nothing to show
       reset                                    load clears ``read_count`` before the
                                                next read
107    ``next_user`` loaded in every cycle      none. ``slot_user`` changes only with        nothing to show
       instead of at the slot load              ``seq_start``, and the slot load follows
                                                one cycle later. Before the first slot
                                                load after a reset no prefetch or forward
                                                reads ``next_user``
109    ``read_wait`` left out of the port's     an access queued behind a read is granted    the top's register file sends nothing to a
       request                                  before the read returns, and a second read   finger between a read and its ``cfg_rvalid``
                                                then replaces the data of the first on       (``finger_tb`` run ``access`` catches it)
                                                ``cfg_rdata``
=====  =======================================  ===========================================  ==============================================

Reset retiming
==============

The design review (row 21) holds that no port-level test sees the
partition's reset retiming flop. We added the first finger access after each
reset to the bench: in ``core_reset``, a ``US_CMD`` write of ``ADAPT`` and a
read of ``MU`` to every finger, each with its setup phase at the first
``pclk`` edge that may be served after the core's release, and each compared
with the same access repeated later (at most one wait state more). In
``apb_reset``, a finger read is the first transfer after a ``presetn``
pulse. On the RTL these pass. The wait-state check fails on a copy of the
config port that holds ``cfg_ready`` low for 64 cycles after reset (29
against 6 wait states), and the ``ADAPT`` and ``MU`` checks fail on one that
drops accesses for those cycles.

We then built the bench on three copies of ``rake_finger.sv``, outside the
repository:

==============================================  ===========================================
change                                          result over the eleven runs
==============================================  ===========================================
``core_rst_n = rst_n`` (bypass select stuck     all pass, and every partition output equals
at 1, or ``test_mode`` inverted in ``func``)    the RTL's in every cycle
``reset_retimed`` never reset                   ``core_reset`` fails: ``ENABLE`` reads
                                                ``ffffffffffffffff`` after the second core
                                                reset, and the band's alignment assertion
                                                fires at 699 ns
``reset_retimed`` stuck at 0                    ``core_reset`` and ``workload`` fail: no
                                                finger access completes, no result leaves
==============================================  ===========================================

The select cannot be seen because the port registers take ``rst_n`` from the
pin. In the first cycle after the release their control outputs are still 0,
so a core out of reset one cycle early keeps its reset state, and the first
access reaches it in the same cycle either way. The flop itself is seen, by
the register read-back after each reset.

Verdicts
========

======================================  ============  ==========================  =============
run (folder or table number)            bench         control mutants caught      with 90 as a
                                                                                  survivor
======================================  ============  ==========================  =============
73, release                             22aab2a       13 of 20                    13 of 20
78, release                             22aab2a       14 of 20 (90 equivalent)    13 of 20
``h_mut/base_rel``, ``--only mutants``  22aab2a       14 of 20 (90 equivalent)    13 of 20
``h_mut/rel_mut``, ``--only mutants``   first access  14 of 20 (90 equivalent)    13 of 20
95, release (main's build)              d97d79c       14 of 20 (90 equivalent)    13 of 20
97, release (main's build)              d97d79c       13 of 20                    13 of 20
103, release run of 1.1                 9af7b10       14 of 20 (90 equivalent)    13 of 20
105, release run of 1.1                 9af7b10       13 of 20                    13 of 20
108, the same again, machine idle       9af7b10       13 of 20                    13 of 20
======================================  ============  ==========================  =============

Runs 103 and 105 judged the same RTL with the same bench twenty minutes
apart, within one ``make release``. In run 105 the prover's log for
mutant 90 stops after its first step, about 7 s after it started, with no
verdict (its limit is 20 s of processor time); in run 103 it proved the
mutant equivalent in 12.2 s. The release run failed on it. Run 108
judged the power-virus configuration again on the same databases with
nothing else running on the machine, and its prover stopped in the same
way, 6 s after it started: 13 of 20. The verdict does not follow the
machine's load alone.

The same draw judged with ``finger_tb`` counted, as outside a release, and
with ``finger_tb`` as the design bench in place of the top's (a copy of
``designs/rake_finger.json``, again outside the repository). Mutant 90 was
left undecided in both, as in run 73:

==================================================  ==========================  =============
run folder                                          control mutants caught      all 30
==================================================  ==========================  =============
``h_mut/finger_ci``, top's bench and ``finger_tb``  15 of 20 (94, 109 added)    27 of 30
``h_mut/own_bench``, ``finger_tb`` alone            15 of 20                    26 of 30
==================================================  ==========================  =============

Folders are under ``/var/cache/isabelline-rake/``. The judgement took 215 s
and 231 s at ``-j 4``, the ``finger_tb`` one 123 s. With the new steps,
``--only lock,design,bench,coverage,mutants`` passes at both levels
(``h_mut/top_ci`` in 371 s, mutants 93% and 90%, ``h_mut/finger_ci`` in
372 s, mutants 90% and 75%). The steps add 6 us to ``core_reset``, which now
ends at 467 us, and nothing to the length of ``apb_reset``.

A third try gave the prover more time: the same judgement with
``patience = 3``, which multiplies every tool's time-out by three
(``h_mut/pat3``, 306 s at ``-j 3`` beside a place-and-route run), still
left mutant 90 undecided, 13 of 20. The setting was taken out again.

The bar of 15 of 20 with mutant 90 counted as a survivor is not met by the
top's bench, and no run through the top's ports can meet it. It is met when
``finger_tb`` is the partition's design bench, with 26 of 30 against the
other bar of 26.

Not checked: a full ``signoff run --release``, other mutant seeds, and
traffic with ``test_mode`` or ``scan_en`` high. The claims of no effect at
the ports for 90, 92, 104, 106 and 107 rest on the reasoning above and on
the eleven traced runs, not on a proof.
