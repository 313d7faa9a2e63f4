=====================================
rake_finger: the end of each chain
=====================================

Runs 1, 5 and 6 of :doc:`table`.

The first full-size placement of the partition missed setup by 2.72 ns, and
the four worst endpoints were the scan outputs::

    scan_out[3] (output)                    3.14    5.86   -2.72 (VIOLATED)
    scan_out[2] (output)                    3.14    5.67   -2.52 (VIOLATED)

    Startpoint: scan_lockup_15 (negative level-sensitive latch clocked by clk)
      4.239   clock clk (fall edge)
      4.584 ^ scan_lockup_15/Q (sg13g2_dllrq_1)
      5.238 ^ scan_out_buffer_17/X (sg13g2_buf_2)
      5.859 ^ scan_out[3] (out)

Each chain ends on a lockup latch, because the band flop that takes it at
the top sits on another clock branch. The latch opens on the falling edge, so
its output leaves half a period late. The constraints gave the scan outputs
the same 60% of the period outside as the registered data ports, which leaves
nothing for a path that starts at 4.24 ns.

The scan outputs now keep 25% of the period outside (2.12 ns in ``func``,
10 ns in ``shift``), which is what the band flop at the top needs, and the
partition's configuration states that budget. The next run (run 2) had no
port among its failing endpoints.

With the pipelined RTL of b93f076 (run 5) the scan outputs came back as the
worst endpoints, at 0.25 ns of slack: the terminal latch was placed by the
chain's last flop, often at the north end, and drove the 1.4 mm wire to the
south edge itself (1.5 ns of slew at the pin). The latch is now placed by its
output pin, so repair buffers the wire ahead of it, where the path has half a
period to spare.

=====  ==========  ============================  ==========
run    WNS (ns)    worst endpoint                change
=====  ==========  ============================  ==========
1      -2.718      scan_out[3]                   none
5      0.249       scan_out[3]                   25% budget
6      0.449       memory_addr[4]                latch by pin
=====  ==========  ============================  ==========

Not checked: the ``shift`` mode was timed only by the early sign-off run,
without parasitics.
