===========================
Top repeatability (run 80)
===========================

The clean-clone build of release 1.0's records (14847d2) repeated the
partition's run 69 exactly but not the top's run 70: setup +0.616 ns
against +0.573, cell area 566,740 against 565,735 um2, and flat hold at
fast +0.058 against +0.050 ns. Either a top stage read a file that its
hash leaves out, or a top stage did not repeat at a fixed thread count.

Run 80 settled it. We built the top again at 8 threads from a worktree
of 14847d2, against the same partition views that run 70's top was built
with (copied with their dates, so no partition stage ran), and compared
each stage with the databases and logs of runs 63 and 67.

=============  ==========================================================
stage          run 80 against runs 63 and 67
=============  ==========================================================
synthesis      netlist identical
floorplan      database identical
power grid     database identical
global place   log identical, database not: 390 cells placed elsewhere
place and on   every figure differs by a little
eco            slow setup +0.594 ns against +0.575, fast hold +0.048 against
               +0.055, area 5,660,936 against 5,661,175 um2 (the stage's
               own estimates)
=============  ==========================================================

Every cell that moved belongs to the soft-bit FIFO's packing box at the
east end (x from 3,500 um on). The top's own global-placement edit packs
the FIFO's cone into that box in the order of the cells' positions, and
where two cells share a position it keeps the order of the cone's list.
That list started from ``lsort -unique`` on OpenROAD's instance handles,
whose text holds a memory address, so the order of tied cells changed
from one session to the next. The partition's clock balance sorted its
branch inputs the same way and put its delay buffers beside the first
of them.

Both now order by instance name (``flow/rake_top/global_place.tcl``,
``flow/lib/clock_balance.tcl``). Two global placements of the top from
one power-grid database at 4 threads then gave byte-identical databases.

The same review found two inputs missing from the hashes: the ECO
stage's extraction script (``scripts/flat_extract.tcl``) and the GDS
streams, which followed file dates. Both now follow content. Neither
changed between the builds compared here, so neither explains run 70.

Not yet shown: two full builds of the top from one commit with the same
figures. The partition with spares has not closed (runs 81 and 82,
``runs/spare_cells.rst``), so no top was built against it, and the later
stages' repeatability at the top rests on the partition's (runs 61 and 69
repeated each other exactly) and on the reading above.
