=================================
rake_finger: clock tree and SRAMs
=================================

Runs 8, 9 and 12 of :doc:`table`.

The partition's tree is built in two parts. The seven SRAM clock pins leave
the clock net before ``clock_tree_synthesis`` runs, so the tree builder
balances the 2,893 flops and latches alone (three gated branches and the free
one). The SRAMs then take the clock from a branch of their own, a
``buf_16`` by the clock pin and a ``buf_8`` in the logic band beside each
SRAM's pin row.

The flop tree came out deep, with a mean arrival of 2.23 ns at the slow
corner, so the bare SRAM branch led the flops by 1.30 to 1.64 ns (run 8).
That is more than the 1.0 ns we planned from the ``A_DIN`` hold, and the
excess only costs setup on the SRAM inputs. The clock file now puts delay
cells ahead of each SRAM's buffer until its lead is within 0.15 ns of 1.0 ns,
and it would delay the flop tree's root instead if the flops came too early::

    [INFO FLW-0043] user_state.memory leads the flops by 1.644 ns
    [INFO FLW-0043] user_state.memory leads the flops by 1.407 ns
    ...
    [INFO FLW-0043] user_state.memory leads the flops by 1.134 ns

Clock arrival after repair (run 9), in ns, with the lead against the flops'
mean arrival:

===================  ================  =========  ================  =========
pin                  slow arrival      lead       fast arrival      lead
===================  ================  =========  ================  =========
flops, mean          2.227             --         1.108             --
flops, range         1.955 to 2.537    --         0.907 to 1.402    --
``user_state``       1.084             1.143      0.474             0.635
``walsh_a`` A and B  1.133             1.095      0.543             0.565
``walsh_b`` A and B  1.128             1.100      0.581             0.526
``bank_even``        1.085             1.142      0.591             0.517
``bank_odd``         1.099             1.129      0.602             0.506
===================  ================  =========  ================  =========

After the SDC is read again at the mean arrival and timing is repaired at
both corners with a 0.05 ns hold margin, setup has 0.354 ns at slow and hold
0.053 ns at fast. Repair added 148 hold buffers and none of them drives an
SRAM pin, which is the target of the early branch::

    cts: 148 hold buffers, 0 of them on macro inputs
    cts slow: setup worst slack 0.354 ns, tns 0.00 ns, hold worst slack 0.261 ns (propagated clocks)
    cts fast: setup worst slack 1.566 ns, tns 0.00 ns, hold worst slack 0.053 ns (propagated clocks)

Run 12 repeated run 9 on the RTL of af27276, whose weight update writes one
component at a time (16,908 logic cells after synthesis). The SRAMs led the
flops by 1.10 to 1.16 ns at slow and 0.51 to 0.63 ns at fast, setup had
0.254 ns at slow and hold 0.053 ns at fast, and none of the 170 hold buffers
drives an SRAM pin.

The flops spread over 0.58 ns at slow. The gated branches are balanced
against the free one only coarsely, as the tree builder does.

Not checked here: the figures rest on placement parasitics, not extraction,
and the ``shift`` mode was not timed.
