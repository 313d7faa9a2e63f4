============================
rake_top: first sign-off run
============================

Run 17 of :doc:`table`: ``signoff run signoff/rake_top.toml -j 4`` with
``--only`` naming every check but ``drc``, on the RTL of af27276, while the
top's global route of run 16 was still repairing antennas. ``drc`` was left
out because it is the longest check and there is no GDS for it to read. The
verdict::

    SIGNOFF FAIL rake_top (not signed off): 7 passed; failed: gatesim, equiv,
    rtl, structure, crossings, placement, macros, grid, routing, antenna, power,
    ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
    exceptions, levels, record; not applicable: frozen, rebuilt, faults; not
    run: drc

Passed were ``lock``, ``design``, ``size``, ``coverage``, ``bench`` (13
runs, ``bench_symbol_cycles`` 24,576 against at most 24,576, so the goal
passed too) and ``mutants``, whose survivors include
``finger_walsh_write.sv`` line 71, ``finger_bank_read.sv`` line 62 and
``apb_bridge.sv`` line 235.

==================================  ============================================================
check                               cause
==================================  ============================================================
layout, timing, logic, ``levels``   no routed database: each stops at ``files.odb: there is no
                                    file build/rake_top/final.odb``, because this pass ended the
                                    top at global route
gatesim                             nine of ten items pass, all nine runs on the synthesized
                                    netlist; the final netlist does not exist
record                              ``runs/signoff.csv`` has no row for the top yet
==================================  ============================================================

Every failing check stands in ``signoff/pending`` with this cause.
