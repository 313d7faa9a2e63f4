====================================================
Release 1.1 work: both levels built with spare cells
====================================================

Runs 83 to 91 build main's flow of d97d79c (the ECO stage of
``runs/spare_cells.rst``, The ECO stage's route) at both levels with their
spare cells, in the build folder of the working checkout, 8 threads a
stage: ``make -j2 THREADS=8 SIGNOFF_JOBS=8 release``, started at 18:45 UTC
on 2026-12-24. The partition's stages up to detailed route are run 82's
(their inputs' hashes unchanged since then); every later stage of the
partition and every stage of the top ran in this build. This is not the
release run, which starts from a clean clone with an empty build folder.
The target was stopped during its last ``--release`` run (below), and the
own checks, hot spots and hand-off views were run by hand on the same
databases.

The release run of release 1.1 (run 98, ``runs/release_1_1.rst``) later
built these databases again from a clean clone, byte for byte at every
stage of both levels but one: the partition's global-route database
differs by 44 bytes, with the same log and figures, and the route that
follows from it is identical.

Sign-off
========

====================  =====  ==================  ===================================================
configuration         run    verdict             note
====================  =====  ==================  ===================================================
``rake_finger``       84     SIGNOFF PASS        29 checks passed
``rake_top``          86     SIGNOFF PASS        30 checks passed, levels among them
``rake_finger_pv``    89     SIGNOFF FAIL        antenna: ``net10261`` at ``fanout10097/A``, Metal4
                                                 ratio 203.23 against 200, left by the power-virus
                                                 ECO's route of the ripped nets
``rake_top_pv``       93     SIGNOFF FAIL        levels alone, on run 89's verdict; DRC passed with
                                                 the partition's new south-edge stacks
``rake_finger_pv``    91     SIGNOFF PASS        the power ECO with antenna rounds (run 90)
``rake_top_pv``       94     SIGNOFF PASS        31 checks passed, levels and DRC among them
``rake_finger``,      95     SIGNOFF PASS        ``signoff run --release``; control mutants 14 of 20
``--release``                                    (mutant 90 proved this time)
``rake_top``,         96     SIGNOFF PASS        ``signoff run --release``
``--release``
``rake_finger_pv``,   97     SIGNOFF FAIL        mutants alone: 13 of 20 control mutants, mutant 90
``--release``                                    undecided (run 91 ran beside it)
====================  =====  ==================  ===================================================

The partition's power-virus ECO did not repair antennas after routing its
ripped and moved nets again. It now takes up to three rounds that route
only the nets that get a diode, as the ECO stage does
(``flow/lib/antenna_rounds.tcl``, 500b6b5); one round cleared the net.
That commit moved the rounds' procedure out of the ECO stage's file,
which changes that stage's hash, so ``make`` would have built the ECO
stage and the whole top again. Run 90 is the power ECO of 500b6b5 run
outside the build folder on run 83's final database (comments aside, the
committed files), its results copied into the build folder, its GDS
streamed and the top's power-ECO GDS streamed again by ``make`` with
those databases held (``-o``); runs 91 and 94 are ``signoff run
--record`` by hand on them, both SIGNOFF PASS. ``make release`` carried on meanwhile, and its
``--release`` run of the partition's power-virus configuration (run 97)
read the new GDS. It failed on the control mutants alone, with mutant 90
left undecided while run 91 shared the machine: run 95 had proved the
same mutant equivalent an hour earlier on the partition's own databases.
This is the release review's finding V1 as it stands
(``runs/control_mutants.rst``). ``make release`` was then stopped during
its ``--release`` run of the top's power-virus configuration, before its
own checks: with the ECO stage's hash changed, those would have built the
partition's ECO stage and the top again. The own checks, views, view check
and correlation below were run by hand with the databases held.

Hot spots of the partition's power-virus ECO (run 90, ``make
hot-spots-rake_finger`` with the databases held)::

    spot            rail    before   after   change  target
    worst           VDD      0.836   0.770    -7.9%     -8%  FAIL
    worst           VSS      0.809   0.656   -18.9%     -8%  met
    band_n_centre   VDD      0.836   0.670   -19.9%     -8%  met
    band_n_centre   VSS      0.809   0.607   -25.0%     -8%  met
    band_n_east     VDD      0.602   0.534   -11.3%     -5%  met
    band_n_east     VSS      0.730   0.656   -10.1%     -5%  met
    band_s          VSS      0.576   0.531    -7.8%     -8%  FAIL
    south_clock     VDD      0.424   0.386    -9.0%     -5%  met
    south_edge      VSS      0.734   0.309   -57.9%    -20%  met

The two targets that release 1.0 missed are met on a main build: the SRAM
clock root (``south_clock``) -9.0% against 5%, the south edge's VSS rail
-57.9% against 20%, and the top's DRC passes beside the new edge stacks
(run 93). Two others now fall short by 0.1 and 0.2 points: the worst VDD
drop (-7.9% against 8%) and band S's VSS (-7.8% against 8%). Their boxes
were drawn around run 61's worst drops; on this database they were not
read again.

Figures against release 1.0
===========================

Sign-off's figures (``runs/signoff.csv`` holds those of runs 84 and 86,
and run 89's for the partition's power-virus configuration):

=============================  ===============  ===============
figure                         release 1.0      runs 84 and 86
=============================  ===============  ===============
partition setup, slow          +0.051 ns        +0.031 ns
partition hold                 +0.051 ns        +0.112 ns
partition cell area            429,801 um2      445,682 um2
partition wire                 1,856,400 um     1,925,200 um
top setup, slow                +0.573 ns        +0.131 ns
top hold                       +0.063 ns        +0.021 ns
top cell area                  565,735 um2      575,916 um2
top wire                       2,338,900 um     2,415,100 um
flat setup, slow               +0.051 ns        +0.024 ns
flat hold, fast                +0.050 ns        +0.021 ns
=============================  ===============  ===============

Every margin stays positive, and setup and hold are smaller than release
1.0's at both levels but the partition's hold. The costs and their causes,
as far as they were read:

* Partition setup, 20 ps: the worst path runs from ``codes.long_mask[16]``
  across the spine into ``despreader.sum_im[2][5]``, in band M beside the
  spine, where the spare clusters and the fanout trees of run 82 now stand
  and placement is densest. The ECO stage's repair, without the slow-slew
  bound, stops at +0.094 ns on its estimate.
* Top setup, 0.44 ns: one endpoint, ``band[1].u_band.sum_re[15]``, whose
  last net (an ``xnor2_1`` through a ``buf_4``, 0.22 pF together) reaches
  the register far from its adder; the next endpoint has +0.383 ns. Its
  cause was not traced further.
* Top hold, 42 ps: sign-off's worst hold is in shift mode between
  ``band[3].u_band.dec_index_in[4]`` and ``band[2]``'s, at fast. The flow's
  own timing at the ECO stage read -0.031 ns at fast on the ``sb_data``
  outputs, whose hold budget counts from a register clock pin: the ECO
  moved one far register clock pin off ``clknet_5_24_0_clk_regs``, and the
  incremental route of that net made ``clkbuf_leaf_21_clk_regs`` 0.08 ns
  later than the estimate. Release 1.0's flat timing read -0.034 ns on
  the same ports (run 63, a known miss in ``doc/integration.rst``).
  Sign-off, which times the ports against its own budgets, does not see
  that miss.
* Flat hold at fast, 29 ps: +0.021 ns in both modes; its path was not
  read.
* Cell area: the spares (4,273 um2 in the partition) and placement's repair.

Own checks
==========

Run by hand on runs 83 and 85's databases (``make scan-shift-rake_finger
scan-shift-rake_top clocks-rake_finger clocks-rake_top spares-rake_finger
spares-rake_top pin-grid utilization flat-timing ir-rake_finger
ir-rake_top``)::

    scan-shift-rake_finger: 4 passed, 0 failed
    scan-shift-rake_top: 17 passed, 0 failed
    clocks-rake_finger: pass        clocks-rake_top: pass
    check_spares rake_finger: pass  (final and power_eco, 256 spares and ties, farthest register 102.5 um)
    check_spares rake_top: pass     (final and power_eco, 352 spares and ties, farthest register 106.5 um)
    pin_grid: 3072 off the 5 nm grid in the kit's SRAM cells, 0 elsewhere
    utilization: FAIL, utilization 56.9% outside the frozen outline's 53% +- 3
    flat func slow: setup 0.024 ns, hold 0.196 ns, pass
    flat func fast: setup 2.981 ns, hold 0.021 ns, pass
    flat shift fast: setup 7.402 ns, hold 0.021 ns, pass
    ir-rake_finger: pass (VDD 0.84 mV, VSS 0.81 mV own)
    ir-rake_top: pass (whole block VDD 12.34 mV, VSS 10.91 mV)

Also run: ``make bench-mult`` (the decode run at ``NUM_MULT`` 5 and 12:
pass), and the four-state run in CI's clean clone of 500b6b5 (17,194
checks passed). Hand-off views of runs 90 and 92's power-ECO'd databases
(``make views views-check views-correlate``)::

    check_handoff rake_finger: PASS, 11 views
    check_handoff rake_top: PASS, 11 views
    views-correlate: PASS, 294 groups within 20 ps, worst +2.9 ps
      (rake_top fast apb_slverr output_max)

The view check first failed on both levels: plain STA's read-back of each
hand-off SDC warned of 32 and 44 unclocked register pins, the spare flops'
clock pins, which are tied low. The check now lets that warning stand only
when it lists a pin that is not a spare flop's ``CLK``; a copy of the
partition's read-back log with one spare's pin renamed to a functional
register's fails it.

The utilization check reads the placed partition at 56.9% of the area
beside the SRAMs without the spares (57.6% with them), against the frozen
outline's 53% +- 3; release 1.0 placed 55.5%. The placed standard cells
grew by about 9,600 um2; the fanout trees that placement now builds are
part of it, and the rest was not broken down. The top's hot spots after its
power-virus ECO (run 92, ``make hot-spots-rake_top`` with the databases
held) all meet their targets: whole block VDD 12.34 to 10.87 mV (-11.9%),
VSS 10.91 to 9.80 mV (-10.2%), against 5%.

Repeating the top
=================

Run 87 built the top a second time from the same commit and the same
partition views, in a build folder of its own, from synthesis to the
final stage, while run 85 shared the machine with sign-off runs. Every
database of the two builds is byte-identical: global placement, placement,
clock tree, global route, route, ECO and final, and so are the final DEF
and netlist. The top now repeats from committed files.

Pictures
========

.. figure:: release_1_1_rake_finger.png

   The partition after its power-virus ECO (run 90's database): SRAMs in
   grey, the three logic bands, the spine on the east. Drawn by
   ``scripts/layout_png.tcl`` (``DATABASE=build/rake_finger/power_eco.odb
   PICTURE_WIDTH=400``).

.. figure:: release_1_1_rake_top.png

   The top after its power-virus ECO (run 92's database): four partitions
   over the band. Drawn by ``scripts/layout_png.tcl``
   (``DATABASE=build/rake_top/power_eco.odb PICTURE_WIDTH=760``).
