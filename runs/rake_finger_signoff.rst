===============================
rake_finger: first sign-off run
===============================

Run 11 of :doc:`table`: ``signoff run signoff/rake_finger.toml -j 5`` on
the checkout of run 9, with the partition stopped at global route (see
:doc:`rake_finger_spine_overflow`). It was repeated with ``-j 4`` on the RTL
of af27276 with the same verdict::

    SIGNOFF FAIL rake_finger (not signed off): 5 passed; failed: mutants, gatesim,
    equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
    power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
    constrained, exceptions, record; not applicable: frozen, rebuilt, levels,
    goals, faults

Passed were ``lock``, ``design``, ``size`` (16,601 of the 34,000 cells
planned), ``bench`` (12 runs, tested through the top's bench as
``rake_tb.dut.u_finger0`` to ``u_finger3``, with ``bench_symbol_cycles``
24,576) and ``coverage``.

==================  =====================================================================
check               cause
==================  =====================================================================
layout, timing,     no routed database: every one of these stops at
decks, logic        ``files.odb: there is no file build/rake_finger/final.odb``, because
                    global routing overflows the spine
gatesim             the final netlist is missing, and all nine runs on the synthesized
                    netlist stop at the assertion in ``finger_band.sv`` line 156
                    (``bf_valid == sum_valid_in``, in ``band[1]`` and, on the RTL of
                    af27276, ``band[2]``), from a random start of the flops
mutants             on 3d24e7f, ``test=decode`` failed with no mutant on (112
                    read-back errors, weight bits 47:12 read as 0, from the
                    part-select write in ``finger_weight_update.sv``). On af27276 the
                    bench catches 25 of 30 mutants (83.3%, at least 85%) and 12 of 20
                    in control logic (60%, at least 70%), for example
                    ``finger_walsh_write.sv`` line 67 stuck at 1
record              ``runs/signoff.csv`` has no row for the partition yet
==================  =====================================================================

The two bench failures are in the RTL or the bench, not in the layout, and
are left to their owners. Every failing check stands in ``signoff/pending``
with this cause.
