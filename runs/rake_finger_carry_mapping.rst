===================================
rake_finger: carry and multipliers
===================================

Runs 2 and 3 of :doc:`table`.

With the scan outputs fixed, the partition still missed by 1.64 ns after
placement (TNS -52.76 ns). The worst paths were the weight update's
difference and the multiplier pool's products::

    weight_update.difference[24]$_DFFE_PP_/D    7.89    9.53   -1.64 (VIOLATED)
    weight_update.difference[22]$_DFFE_PP_/D    7.85    8.85   -1.00 (VIOLATED)
    pool.product[191]$_DFF_P_/D                 7.86    8.62   -0.76 (VIOLATED)

Both paths end in a long row of alternating ``nand2_1`` and ``nand2_2``
cells, about 0.1 ns each. That is a ripple carry: Yosys's default mapping of
``$alu`` and ``$lcu``, which ABC's area script does not restructure. The
12 x 12 products also came from an array multiplier.

Synthesis now runs ``synth -booth`` with Yosys's own Kogge-Stone carry tree
(``-extra-map +/choices/kogge-stone.v``). The partition then placed with
7 ps to spare and 9% fewer cells, and the top gained as well.

=======================  ============  ============
figure                   run 2         run 3
=======================  ============  ============
WNS                      -1.640 ns     0.007 ns
TNS                      -52.76 ns     0.00 ns
cells after synthesis    21,273        18,929
without buffers, ties    19,708        17,336
utilization              54.7%         51.3%
=======================  ============  ============

The hold figure (-0.59 ns) is the SRAMs' input hold on ``A_DIN`` and
``A_BM`` with ideal clocks. The early SRAM clock branch, planned in the
partition's clock file, is meant to cover it. It was not built, since the
flow ends at placement.
