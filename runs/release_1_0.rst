=====================
Release 1.0 (run 68)
=====================

The release run is ``make signoff`` at commit 1642609. The build folder
had started empty at 23:23 UTC on 2026-12-23 on a new machine, which kept
none of the earlier builds, and ``make`` built both levels from committed
files in runs 61 to 67. The release run is then::

    git clone main /work/release; cd /work/release; ln -s CACHE build
    make -j3 THREADS=8 SIGNOFF_JOBS=8 signoff

from 01:55 to 03:03 UTC (1 h 08 min, 525% of a core on average). Every
stage before it found its inputs' hash unchanged and was not run again, but
for the GDS streams, which follow file dates and were redone, and the top's
power-virus ECO, which ran for the first time. The run's own lines:

.. code-block:: text

    SIGNOFF PASS rake_finger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS rake_finger_pv: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL rake_top_pv (not signed off): 30 passed; failed: drc; not applicable: rebuilt, faults, record
    fourstate: 17194 passed, 0 failed
    scan-shift-rake_finger: 4 passed, 0 failed
    flat func fast: setup 2.877 ns (0 violating), hold 0.050 ns (0 violating), across partitions setup 2.877 ns, hold 0.050 ns, pass
    flat-timing: pass
    clocks-rake_finger: pass
    clocks-rake_top: pass
    scan-shift-rake_top: 17 passed, 0 failed
    south_clock     VDD      0.732   0.704    -3.8%     -5%  FAIL
    hot-spots: FAIL, 1 targets not met
    hot-spots: pass
    not signed off: rake_top_pv

Runs 69 to 72 are its four sign-off runs. The figures that they recorded
are those of ``runs/signoff.csv`` at this release.

What followed
=============

Two misses of the release run were mended at their cause and judged again
on the same databases:

* The top's power-ECO configuration (run 72) failed DRC on two M2.b and
  one M4.b, 0.23 um below the partitions' south edge, where the partition's
  power ECO had put stacks between the pins, next to the top's wires into
  them. Commit 6a4f872 leaves that rail as the grid built it (run 75), and
  both ECO configurations then pass (runs 76 and 77). The edge rail's
  hot-spot target is now missed as well.
* ``signoff run --release`` (runs 73 and 74) failed on the partition's
  control mutants: 13 of 20 caught by the top's bench, since the partition's
  own bench does not count at a release, against 14. The top failed only on
  the partition's verdict. Commit 22aab2a adds the bench run ``adapt``,
  which checks that ``ADAPT`` selects the users each finger updates and
  that ``UPDATES`` counts the update pulses. It catches none of the
  survivors, and none of the remaining ones (92, 94, 104, 106, 107 and
  109) changes anything at the top's ports under the traffic that the top
  sends. With it, runs 78 and 79 give SIGNOFF PASS at both levels, with 14
  of 20 caught, because the prover now settled mutant 90 as equivalent
  and drew mutant 111 in its place, which the bench catches. The margin
  rests on that proof.

Release 1.0 is commit 22aab2a: the flow, RTL and bench of the release run
but for those two changes. Later commits change only records and documents.

=========================  ====================================  ===========
configuration              verdict                               run
=========================  ====================================  ===========
``rake_finger``            SIGNOFF PASS                          69
``rake_top``               SIGNOFF PASS                          70
``rake_finger_pv``         SIGNOFF PASS                          71, 76
``rake_top_pv``            SIGNOFF FAIL (DRC), then PASS         72, 77
``rake_finger --release``  SIGNOFF FAIL (mutants), then PASS     73, 78
``rake_top --release``     SIGNOFF FAIL (levels), then PASS      74, 79
=========================  ====================================  ===========

Every sign-off run's output is kept in ``runs/release_1_0_signoff.txt``.

Own checks
==========

All of the project's own checks passed in the release run but the
partition's hot-spot targets: the SRAM clock root at the south edge fell by
3.8% against 5%, and after run 75 the south edge's VSS rail is unchanged
against 20% (``runs/power_virus_eco.rst``). The hand-off views
(``make views``) were written from the ECO'd databases of runs 75 and 68
and pass ``make views-check``.

Not run
=======

* ``make signoff`` was not run again from a clean clone of 22aab2a. Its
  stages are those of the release run but for the partition's power ECO,
  whose sign-off runs 76 and 77 were started by hand, as were the
  ``--release`` runs.
* Flat timing reads the closed databases, not the ECO'd ones.
