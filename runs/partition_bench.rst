===============================================
rake_finger: the partition's own bench signs it
===============================================

The partition is now judged by its own bench. ``designs/rake_finger.json``
names ``finger_tb`` as its bench, with no instance and five runs
(``workload``, ``access``, ``slots``, ``update``, ``reset``), and the
``[[extra_bench]]`` entries are gone from ``signoff/rake_finger.toml`` and
``signoff/rake_finger_pv.toml``. The top keeps ``rake_tb`` as its design
bench. At a release only the design bench counts, so coverage, mutants and
the partition's power now come from ``finger_tb`` at the partition and from
``rake_tb`` at the top. The partition's control mutant bar then no longer
rests on the prover settling mutant 90 (finding V1,
``runs/control_mutants.rst``).

All runs below are scratch runs under ``/var/cache/isabelline-rake/b1``,
from the working checkout at 562958a with these files changed, at
``-j 4``. Gate simulation and power use release 1.1's databases (run 98),
through copies of the two configurations whose ``[files]`` and SDC point at
that run's build and sources.

The workload run
================

``+test=workload`` is the partition's share of the power virus. A lead-in
programs all 64 users, every delay at 1,024 half-chips, sets ``ADAPT`` and
``MU`` (8) and fills the window, while eight slots (users 56 to 63, period
0, fill 0) run ahead of the virus period. The first of them has no
prefetched state, so ``ENABLE`` is written only after it has started. The
virus period is then 64 slots, users 0 to 63 in order at period 1 and fill
1, so every slot reads chips 0 to 256 with a valid window, as in the top's
virus. Each user is enabled and adapting, and a decision for the slot's own
user at S + 290 gives one weight update a slot, the most that the four
region tags allow.

The activity is chosen for the most toggling that real traffic can give:

* Samples come one chip every four cycles, half 1 right behind half 0. That
  is the fastest pace that is safe whatever the read schedule, since the
  chip word may wait one cycle for its bank and the next on-time half must
  not overwrite it before the bank has taken it. In the virus period the
  writes go to chips 258 to 1,023, outside what the slots read.
* Chips come in groups of four as a, b, ~a, ~b, each with its half-chip
  sample the inverse of its on-time one, so each bank's data pins and the
  sample bus swing in full.
* Users come in pairs whose four words are inverses (delay aside), so the
  load registers swing from one slot to the next.
* The user-state port is kept busy by ``cfg_`` bursts of three: writes of
  the long-code mask that leave it as it is, to a pair of users whose masks
  are inverses, and in every other burst a read that walks all 256 words.
  The port performed 10,546 accesses in the 27,658 cycles of traffic
  (1,758 reads), about as fast as ``cfg_ready`` lets them in.

Every beat, flag, update pulse, read and ``cfg_ready`` is checked against
the bench's reference model, as in the other runs. The run then reads
back the weights of all 64 users and fails unless all 64 slots of the
period sent their last beat and 64 updates were written. These checks fail
on mutants 12 (``0 of the virus period's 64 slots sent their last beat``),
26 (``0 weight updates in the virus period, 64 due``) and 20
(``symbol_cycles 60855 exceeds 24576``). The run lasts 29,234 cycles
against the 49,152 allowed, and the watchdog stops it at 49,152. It
prints::

    FIGURE symbol_cycles 24576
    FIGURE virus_start_ns 34950.6
    FIGURE virus_end_ns 243283.8
    FIGURE cycles 29234

``symbol_cycles`` is 64 times the mean interval between the last beats of
successive slots. Both partition configurations take power from this run
over the virus period alone (``[power]``, ``from_ns = "virus_start_ns"``,
``to_ns = "virus_end_ns"``).

The first version of the run drove random data on every input whose valid
was low, as the other runs do. It drew 49.44 mW and put a new VDD hot spot
of 0.803 mV on ``spine_out_296``, the spine buffer of
``ports.sample_data[25]``, on both the closed and the ECO database, above
the power-virus configuration's goal of 0.77 mV. The top holds
``smp_data`` between beats, so that current comes from no real load. The
workload now holds its idle inputs, which gives 47.54 mW and 0.654 mV on
the ECO database.

Power
=====

All on release 1.1's ``final.odb`` of the partition, ``--only power``:

=================================  ==========  ========================  ====================
bench and run                      power (mW)  window                    scratch run
=================================  ==========  ========================  ====================
``finger_tb`` ``workload``         47.54       virus period              ``b1/f_power``
``rake_tb`` at ``dut.u_finger0``   36.68       whole run                 ``b1/power_top0``
``rake_tb`` at ``dut.u_finger1``   36.68       whole run                 ``b1/power_top1``
``rake_tb`` at ``dut.u_finger2``   36.68       whole run                 ``b1/power_top2``
``rake_tb`` at ``dut.u_finger3``   36.68       whole run                 ``b1/power_top3``
``rake_tb`` at ``dut.u_finger0``   39.87       from 208,300 ns           ``b1/power_top0_window``
``rake_tb`` at ``dut.u_finger1``   39.87       from 208,300 ns           ``b1/power_top1_window``
``rake_tb`` at ``dut.u_finger2``   39.87       from 208,300 ns           ``b1/power_top2_window``
``rake_tb`` at ``dut.u_finger3``   39.86       from 208,300 ns           ``b1/power_top3_window``
=================================  ==========  ========================  ====================

The command is ``signoff run CONFIG --only power -j 4 -v --out FOLDER``,
with CONFIG ``b1/cfg/rake_finger.toml`` for the first row and
``b1/cfg/rake_finger_topN.toml`` (whole run, as ``designs/rake_finger.json``
had it) or ``b1/cfg/rake_finger_topN_window.toml`` (the plan's period 1)
for the others. Each ``topN`` configuration is the old bench with its
instance changed. The partition's run draws 19% more than the busiest copy
over the same window and 30% more than over the whole run: macros 12.60
against 8.39 mW, combinational 6.94 against 4.23 mW, sequential 12.32
against 11.66 mW, clock tree 15.68 against 15.59 mW.

Static drop at that power (``--only power,ir``), worse rail:

==========================  =====================  ===================  ==========
database                    old workload (run 98)  ``finger_tb``        scratch run
==========================  =====================  ===================  ==========
``final.odb``               0.669 mV               1.25 mV (VSS)        ``b1/f_power``
``power_eco.odb``           0.616 mV               0.654 mV (VSS)       ``b1/f_pv``
==========================  =====================  ===================  ==========

On the closed database the virus now finds the south edge's VSS rail
(1.25 mV at ``ANTENNA_32``, y = 0), which the ECO's south-edge stacks
clear. The power-virus configuration's goal of at most 0.77 mV holds at
0.654 mV.

Mutants, coverage and gate simulation
=====================================

``signoff run --release`` refuses ``--only``, and the draw does not depend
on ``--release`` (release 1.1's runs 103 and 105 drew these same mutants).
With no extra bench left, ``--only mutants`` judges exactly what a release
judges. We judged it four times on ``signoff/rake_finger.toml``:

====================================  ============  ===============================  ==============
scratch run                           all 30        control 20                       bench
====================================  ============  ===============================  ==============
``b1/so_cov_mut``                     27            15 (90 undecided)                first version
``b1/f_mut1``                         27            16 (90, 110 proved, 111 caught)  final
``b1/f_mut2``                         27            16 (90, 110 proved, 111 caught)  final
``b1/f_mut3``                         27            16 (90, 110 proved, 111 caught)  final
====================================  ============  ===============================  ==============

The command is ``signoff run signoff/rake_finger.toml --only mutants -j 4
-v --out FOLDER``. With every mutant that any of the four left undecided
counted as a survivor, 27 of 30 and 15 of 20 are caught, against bars of
26 and 14. The prover settled mutant 90 in 12.0 to 13.4 s of its 20 s limit
in the last three and stopped after 5 s in the first.

Mutant 11 (``pending_valid`` held for one cycle only) is caught by
``workload``: a sample write that waits behind a read is lost, and the
virus period reads chips 2 to 257, which the lead-in writes while the lead
slots read. The first miss is ``beat 54/41 where 89/-162 is due`` at
cycle 4147. The survivors change nothing at the partition's ports:

=====  =================================================  ==================================================
no.    mutation                                           why no port-level test sees it
=====  =================================================  ==================================================
19     update clock gate's ``SCE`` stuck at 1             every flop behind that gate has its own enable or
                                                          is reloaded before use, as for 104
                                                          (``runs/control_mutants.rst``)
21,    the access read left out of the user-state         the term drives only ``access_return``, which
28     port's ``op_read``                                 only the config port's ``memory_return_order``
                                                          assertion reads; read data and ``cfg_rvalid``
                                                          come from the config port's own read stages, and
                                                          an access is never granted beside a prefetch or
                                                          an update read
90,    see ``runs/control_mutants.rst``                   as recorded there
92,
104,
106,
107
=====  =================================================  ==================================================

Coverage with ``finger_tb`` alone (``b1/f_bench``, ``--only
design,bench,coverage``): lines 100% (669 of 669), branches 99.66% (293 of
294; only the ``test_mode`` bypass of the reset retiming flop,
``rake_finger.sv`` line 70). The five runs take 0.19 s of simulation
together. Gate simulation (``b1/f_gatesim`` on ``final.odb`` with ``--only
gatesim``, and ``b1/f_pv`` on ``power_eco.odb``): every run passes on the
synthesized and the final netlist, from three random starts and from all
ones. The bench no longer checks ``scan_out``, which is tied low in the RTL
alone and driven by the stitched chains in the final netlist.

Not run or still open
=====================

* No full ``signoff run`` of either configuration, so ``record`` will fail
  until ``runs/signoff.csv`` is written again: ``bench_cycles`` moves from
  49,138 to 29,234, ``power_mw`` from 36.68 to 47.54 and ``ir_drop_mv``
  with it.
* At the top each copy of the partition counts with its own run's power,
  which rises from 36.68 to 47.54 mW, so the top's power and drop move too.
  On release 1.1's top databases, with ``macro_mw.rake_finger`` set in
  copies of the top's configurations (``--only power,ir``), the top draws
  221.2 mW against 177.8 mW:

  ==================  ==================  ==================  ========================
  database            old partition run   ``finger_tb``       scratch runs
  ==================  ==================  ==================  ========================
  ``final.odb``       6.41 mV (run 98)    8.23 mV             ``b1/top_new``
  ``power_eco.odb``   5.44 mV             6.98 mV             ``b1/top_pv_old``,
                                                              ``b1/top_pv_new``
  ==================  ==================  ==================  ========================

  The ECO still lowers the top's drop by 15%, but
  ``signoff/rake_top_pv.toml``'s goal of at most 6.06 mV, set from the old
  partition power, fails at 6.98 mV. Both stay inside the top's 1.0%
  (12 mV). ``make hot-spots-rake_finger``, ``make ir-rake_finger`` and their
  top-level counterparts were not run with the new workload.
* The bench's ``read_hold`` run fails on the RTL: ``cfg_ready`` rises three
  cycles before a read's data returns, where the interface says that a read
  holds ``cfg_ready`` low until then. It is not among the sign-off runs.
  ``busy`` and ``forward_update`` send decisions that the top never sends
  and stop on the partition's ``decision_while_busy`` and
  ``decision_loop`` assertions, as they must.
* Other mutant seeds, and traffic with ``test_mode`` or ``scan_en`` high.
