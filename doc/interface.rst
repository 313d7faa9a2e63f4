==========================
Rake demodulator interface
==========================

The block has two levels. ``rake_top`` is what the modem sees: the sample bus
from the down-converter, the soft-bit link to the deinterleaver, APB4 for
software, and the test ports. ``rake_finger`` is the partition placed four
times inside it (``u_finger0`` to ``u_finger3``). This page gives every port
and register of both levels, and the outcome wherever two requests can meet on
one address or resource. Numbers that the testbench needs are given here once.

All values are two's complement unless a table says otherwise. A cycle is one
period of ``clk`` (8.4771 ns). Bit 0 is the least significant bit.

Time base
=========

The top counts ``clk`` cycles from cycle 0, which begins at the second ``clk``
edge after ``rst_n`` rises, the first cycle after the synchronized ``rst_n`` is
released. Everything in the block hangs off that one count.

=================  =======================  ======================================
unit               length                   index
=================  =======================  ======================================
chip period        96 cycles                chip ``c`` = cycle / 96
half window        48 cycles                half ``h`` = (cycle / 48) mod 2
slot               384 cycles (4 chips)     slot ``s`` = (cycle / 384) mod 64
symbol period      24,576 cycles            period ``P`` = cycle / 24,576
=================  =======================  ======================================

Slot ``s`` of every period serves user ``s``, so each of the 64 users is served
once per symbol period by all four fingers at once.

Top-level ports
===============

Front-end sample bus (``clk``, west edge)
-----------------------------------------

==============  ===  =====  ==========================================================
port            dir  width  meaning
==============  ===  =====  ==========================================================
``fe_valid``    in   1      a sample is on ``fe_data`` in this cycle
``fe_phase``    in   1      0 for the on-time sample of a chip, 1 for the half-chip one
``fe_data``     in   32     antenna ``a`` in bits ``8a+7:8a``: I in ``8a+3:8a``,
                            Q in ``8a+7:8a+4``, each 4-bit signed
``fe_ovf``      out  2      bit 0: sequence error, bit 1: full-scale sample,
                            each a one-cycle pulse
==============  ===  =====  ==========================================================

The front end delivers one sample with ``fe_phase`` = 0 in half window 0 of
every chip period and one with ``fe_phase`` = 1 in half window 1. Its exact
cycle inside the window is free. A sample belongs to the half window of the
cycle in which it is on the pins. The top pairs the two halves of chip ``c``
into one 64-bit chip word, with the on-time sample in bits 31:0 and the
half-chip sample in bits 63:32, and hands it to every finger. Errors are
handled as follows, so the chip count never slips:

=================================================================  ==========================  =============
case                                                               outcome                     ``fe_ovf[0]``
=================================================================  ==========================  =============
sample whose phase is not the current half window (early or late)  dropped                     pulses
second sample in one half window                                   dropped                     pulses
half window ends with no sample                                    that half is padded with 0  pulses
=================================================================  ==========================  =============

A wrong-phase sample in the last cycle of an empty half window is a drop and
a padding in the same cycle, and gives one pulse. ``fe_ovf[1]`` pulses for an
accepted sample with any 4-bit component equal to -8. Both pulses come two
cycles after their cause (the sample, or the last cycle of an empty half
window), and both set sticky bits in ``STATUS``. While the core is in reset,
``fe_valid`` is ignored and ``fe_ovf`` is low.

Soft-bit link (``clk``, east edge)
----------------------------------

=============  ===  =====  =================================================
port           dir  width  meaning
=============  ===  =====  =================================================
``sb_valid``   out  1      a result is on ``sb_data``
``sb_data``    out  54     bits 8j+7:8j soft bit j (j = 0 to 5, signed),
                           bits 53:48 the user
``sb_ready``   in   1      the deinterleaver takes the result in this cycle
=============  ===  =====  =================================================

A result moves when ``sb_valid`` and ``sb_ready`` are both high. With the
FIFO empty, a slot's result is on ``sb_data`` about 82 cycles after the last
``bf_`` beat of ``u_finger3``, and always within 768 cycles of it. ``sb_valid``
never falls and ``sb_data`` never changes until the result has moved. Results
leave in the order of their slots.

Results wait in a FIFO of four entries, the first of which is the ``sb_``
output register. The FIFO is judged full before the cycle's transfer, so a
result that finds four entries held is dropped even when ``sb_ready`` takes
the head in that cycle. A dropped result sets ``STATUS.SB_DROP`` and is
counted in ``SB_DROPS``. A result that arrives in the cycle in which the head
leaves, with nothing waiting behind it, appears on ``sb_`` one cycle later
than it would at an empty FIFO, so ``sb_valid`` is low for one cycle in
between. ``sb_valid`` is low while the core is in reset, ``rst_n`` empties the
FIFO, and ``sb_data`` is 0 after reset.

APB4 (``pclk``, south edge)
---------------------------

==================  ===  =====  =============================================
port                dir  width  meaning
==================  ===  =====  =============================================
``apb_addr``        in   12     byte address, bits 1:0 ignored
``apb_sel``         in   1
``apb_enable``      in   1
``apb_write``       in   1
``apb_wdata``       in   32
``apb_strb``        in   4      byte enables for writes to ``STAGE_LO``,
                                ``STAGE_HI``, ``CTRL`` and ``REF``, other
                                writes ignore them
``apb_prot``        in   3      not used by the block
``apb_rdata``       out  32
``apb_ready``       out  1
``apb_slverr``      out  1
==================  ===  =====  =============================================

``STAGE_LO`` and ``STAGE_HI`` sit in the ``pclk`` domain and complete without
wait states. Addresses that are not listed below are answered the same way,
and none of these accesses ever ends with ``apb_slverr``, even while the core
is in reset. Every other register is in the ``clk`` domain and is reached
through the bridge's request and acknowledge handshake. An access to one of
them, or a ``US_CMD`` write, has five or six wait states. A ``US_CMD`` read
waits for the finger's data (Finger access through ``US_CMD``).

Clocks, resets and test
-----------------------

===============  ===  =====  =====================================================
port             dir  width  meaning
===============  ===  =====  =====================================================
``clk``          in   1      core clock, 117.9648 MHz
``rst_n``        in   1      core reset, active low, asynchronous assert
``pclk``         in   1      APB clock, 50 MHz, asynchronous to ``clk``
``presetn``      in   1      APB reset, active low, asynchronous assert
``test_mode``    in   1      high in every test mode: reset synchronizers
                             bypassed, SRAMs disabled
``scan_en``      in   1      shift enable; also forces every clock gate on
``scan_in``      in   17     chain inputs
``scan_out``     out  17     chain outputs
===============  ===  =====  =====================================================

Top chain ``4i + n`` (0 to 15) runs from ``scan_in[4i+n]`` through a top flop
in the band, chain ``n`` of ``u_finger<i>``, a second band flop and a share of
the top's own ``clk`` flops to ``scan_out[4i+n]``. Chain 16 holds the APB
side's ``pclk`` flops alone, since no chain mixes the two clocks. The chains
are stitched after placement, so in the RTL ``scan_out`` is tied low.

Top registers
=============

Registers are 32 bits wide at word-aligned byte addresses. Reads of an address
not listed return 0 and writes to it are ignored. Bits outside the listed
fields read as 0. ``RW1C`` bits clear when 1 is written.

==========  ============  ======  =========  =================================================
address     name          access  domain     fields
==========  ============  ======  =========  =================================================
0x000       ``ID``        RO      ``clk``    0x5241_4B45
0x004       ``CTRL``      RW      ``clk``    [3:0] ``SB_SHIFT`` (reset 8), [7:4] ``ERR_SHIFT``
                                             (reset 8)
0x008       ``REF``       RW      ``clk``    [23:0] ``REF``, the reference amplitude R,
                                             signed (reset 0)
0x00C       ``STATUS``    RW1C    ``clk``    [0] ``SEQ_ERR``, [1] ``FULL_SCALE``,
                                             [2] ``SB_DROP``, all sticky
0x010       ``SB_DROPS``  RO      ``clk``    [15:0] results dropped, saturating at 0xFFFF
0x014       ``UPDATES``   RO      ``clk``    [15:0] weight updates written by all fingers,
                                             wrapping
0x018       ``TIME``      RO      ``clk``    [5:0] current slot, [7:6] current period mod 4,
                                             [8] three or more periods since ``rst_n``
0x020       ``STAGE_LO``  RW      ``pclk``   staging data [31:0]
0x024       ``STAGE_HI``  RW      ``pclk``   staging data [63:32]
0x028       ``US_CMD``    WO      ``clk``    a finger access; see below
==========  ============  ======  =========  =================================================

An event in the cycle of a write-1-to-clear keeps its ``STATUS`` bit set.
``UPDATES`` counts the ``sts_update`` pulses of the four fingers. All
``clk``-domain registers return to their reset values on ``rst_n``.
``STAGE_LO`` and ``STAGE_HI`` are cleared by ``presetn``.

After the transform, the decision forms a result in eight steps, one a cycle,
and each step uses the value that its register holds in that step's cycle.
Counted from the cycle A in which the result reaches the soft-bit FIFO (one
cycle before it shows on ``sb_`` at an empty FIFO), the steps are:

=====================  ==========================  ============================
cycle                  step                        reads
=====================  ==========================  ============================
A - 10 + j             soft bit j (j = 0 to 5)     ``SB_SHIFT``
A - 4                  error, real part            ``REF`` and ``ERR_SHIFT``
A - 3                  error, imaginary part       ``ERR_SHIFT``
=====================  ==========================  ============================

A ``CTRL`` or ``REF`` write whose new value first holds in one of cycles A - 9
to A - 3 therefore applies to part of that result only.

Finger access through ``US_CMD``
--------------------------------

Writing ``US_CMD`` performs one access to finger state with the staging data.

=========  ===========  ==============================================================
bits       field        meaning
=========  ===========  ==============================================================
[8:0]      ``ADDR``     finger address (see the finger map below)
[13:12]    ``FINGER``   the finger for a read, or for a write without ``BCAST``
[14]       ``BCAST``    write to all four fingers
[19:16]    ``FIELDS``   field mask of a user-state write: bit 0 weights, bit 1 delay,
                        bit 2 code states, bit 3 long-code mask
[31]       ``READ``     read instead of write
=========  ===========  ==============================================================

Other bits, and ``FIELDS`` and ``BCAST`` of a read, are ignored, as is
``FINGER`` of a broadcast write. The top sends one ``cfg_`` access per
``US_CMD`` write, as soon as every finger it targets shows ``cfg_ready``.

A write sends ``{STAGE_HI, STAGE_LO}`` and completes once the finger (or all
four) has accepted it into its posted-write FIFO. It is performed later, in
the order accepted. A read completes when the finger returns the word, which
is then in ``STAGE_LO`` and ``STAGE_HI``. A finger performs its accesses in
order and holds back the next one until a read's data has returned, so a read
returns every earlier write to the same finger, whether it addresses user
state or a finger register.

A ``US_CMD`` read has 9 to 10 wait states while the finger's user-state port
is free, whether the read before it went to the same finger or to another.
When the slot's own port cycles hold it back, a read takes up to 13.

``US_CMD`` reads as 0.

Finger map
----------

The finger holds four 64-bit words of user state for each user, at
``ADDR`` = 4u + w, and three registers.

==============  ==========  ================================================================
``ADDR``        name        content
==============  ==========  ================================================================
4u + 0          word 0      [11:0] w0 re, [23:12] w0 im, [35:24] w1 re, [47:36] w1 im,
                            [58:48] delay d in half-chips (0 to 1,024), [63:59] reserved
4u + 1          word 1      [11:0] w2 re, [23:12] w2 im, [35:24] w3 re, [47:36] w3 im,
                            [62:48] short PN I state, [63] reserved
4u + 2          word 2      [41:0] long-code state, [56:42] short PN Q state,
                            [63:57] reserved
4u + 3          word 3      [41:0] long-code mask, [63:42] reserved
0x100           ``ENABLE``  bit u enables user u (reset 0)
0x101           ``ADAPT``   bit u lets the weight update write user u (reset 0)
0x102           ``MU``      [4:0] the step size exponent m (reset 16), read back with 0
                            above bit 4
0x103 to 0x1FF  unused      read as 0, writes ignored
==============  ==========  ================================================================

A user-state write changes only the bits of the fields named in ``FIELDS``:

======  ================  ================  ================  ================
word    weights (bit 0)   delay (bit 1)     code (bit 2)      mask (bit 3)
======  ================  ================  ================  ================
0       [47:0]            [63:48]           none              none
1       [47:0]            none              [63:48]           none
2       none              none              [63:0]            none
3       none              none              none              [63:0]
======  ================  ================  ================  ================

Reserved bits belong to the field beside them and read back as written. The
code-state write-back writes only word 1 bits 62:48 and word 2 bits 56:0, and
the weight update only bits 47:0 of words 0 and 1, so neither changes a
reserved bit. Weights are complex 12-bit values with 512 meaning one.
``ENABLE``, ``ADAPT`` and ``MU`` are written whole and ignore ``FIELDS``.
``ENABLE``, ``ADAPT`` and ``MU`` are cleared or reset by ``rst_n``. The
user-state SRAM is not, so its contents survive a core reset.

The user-state SRAM is never initialized, and a word that was never written
reads as an undefined value. Software must therefore write every field of a
user's four words before it enables the user.

Where requests meet
-------------------

S is the cycle in which ``seq_start`` of u's slot is high at the finger's pin,
and a ``cfg_`` access is performed in the cycle given under Partition ports.

+------------------------------------------------+--------------------------------------------------------------+
| case                                           | outcome                                                      |
+================================================+==============================================================+
| a write to user u's weights or delay, or a     | every Walsh-buffer region tagged with u loses its tag, so a  |
| write that changes u's ``ENABLE`` or ``ADAPT`` | weight update computed from older state is never written. A  |
| bit, after u's slot took its state (S + 2)     | bitmap write that leaves u's bits as they were keeps u's     |
|                                                | tags, and a weight or delay write merged at S or S + 1       |
|                                                | clears no tag of that slot.                                  |
+------------------------------------------------+--------------------------------------------------------------+
| a weight write and the weight update for the   | the update writes only if the region's tag is still set in   |
| same user                                      | the cycle in which its first word's write is granted;        |
|                                                | otherwise software wins                                      |
+------------------------------------------------+--------------------------------------------------------------+
| the two word writes of one weight update       | no ``cfg_`` access is performed between them, so the update  |
|                                                | writes both words or neither (a core reset between them      |
|                                                | aside), and ``sts_update`` pulses once                       |
+------------------------------------------------+--------------------------------------------------------------+
| a code-state write (``FIELDS`` bit 2 to word 1 | the slot's code-state write-back is cancelled, so the        |
| or 2) to u performed after u's slot took its   | written states stand. ``FIELDS`` bit 2 cancels nothing in a  |
| state (S + 2)                                  | write to word 0 or 3, to ``ENABLE``, ``ADAPT`` or ``MU``, or |
|                                                | to an unused finger address.                                 |
+------------------------------------------------+--------------------------------------------------------------+
| u disabled at the write-back (S + 264)         | the code-state write-back is cancelled                       |
+------------------------------------------------+--------------------------------------------------------------+
| u enabled after its slot took its state        | the slot runs as for a disabled user (no tag, zero data) and |
| (S + 2)                                        | gets no code-state write-back                                |
+------------------------------------------------+--------------------------------------------------------------+
| a write to u between the prefetch of u's state | the write also lands in the prefetched copy, so the slot     |
| and S + 1 of u's slot                          | uses it. Code states written this way are stepped in the     |
|                                                | slot and written back.                                       |
+------------------------------------------------+--------------------------------------------------------------+
| a read of a word that the slot's write-back or | the read returns the whole word as it stands in the cycle of |
| the weight update is writing                   | the read, old or new; both orders can occur                  |
+------------------------------------------------+--------------------------------------------------------------+
| two writes to one finger                       | performed in the order accepted                              |
+------------------------------------------------+--------------------------------------------------------------+
| the weight update and a posted access want the | the update goes first                                        |
| user-state port in one cycle                   |                                                              |
+------------------------------------------------+--------------------------------------------------------------+
| a sample write and a despread read on one bank | the read goes first; the write waits at most one cycle,      |
|                                                | which the read schedule leaves free                          |
+------------------------------------------------+--------------------------------------------------------------+
| a decision for a region already being          | the new slot retags the region when it takes its state, so   |
| rewritten                                      | the decision finds no matching tag. A decision with no valid |
|                                                | tag is skipped and takes no port cycle.                      |
+------------------------------------------------+--------------------------------------------------------------+
| a decision while the finger's update of the    | not allowed (the top sends one decision a slot). A finger    |
| previous one is still running                  | ignores it, and its assertion ``decision_while_busy`` fails. |
+------------------------------------------------+--------------------------------------------------------------+
| a result with the soft-bit FIFO full           | dropped and counted; no decision is lost for the weight      |
|                                                | update, which follows ``dec_`` only                          |
+------------------------------------------------+--------------------------------------------------------------+

A user-state write clears u's tags when it carries the weights field to word 0
or 1, or the delay field to word 0, whatever value it writes.

Software disables a user before rewriting its code states and delay, and
enables it again afterwards. Weights may be written at any time.

Resets
------

==========================  ===============================================================
reset                       outcome
==========================  ===============================================================
``rst_n`` alone             The core restarts its time base at cycle 0 and forgets every
                            written chip, so no slot is valid until the window refills.
                            ``ENABLE``, ``ADAPT``, ``MU``, ``CTRL``, ``REF``, ``STATUS``,
                            the counters, the soft-bit FIFO and the region tags are cleared.
                            User state in SRAM survives. Accesses waiting in a finger's
                            posted-write FIFO are dropped, as is a finger read whose data
                            has not returned. A reset between the two word writes of a
                            code-state write-back or a weight update leaves the first word
                            written and the second not, which is accepted because software
                            reprograms its users after a core reset.

                            While the synchronized core reset is asserted, every APB access
                            to a ``clk``-domain register or ``US_CMD`` completes with
                            ``apb_slverr`` = 1 and changes nothing, while ``STAGE_LO`` and
                            ``STAGE_HI`` still work. The APB side takes the core reset
                            as data through a two-flop synchronizer in ``pclk``, so it sees
                            the reset assert and release two ``pclk`` edges after the core,
                            and sees the core leave reset last. ``rst_n`` must be held low
                            for at least 60 ns (three ``pclk`` periods). A ``clk``-domain
                            transfer whose ``apb_ready`` is already high when the core reset
                            asserts completes as presented, and so does one that the core
                            acknowledged before its reset asserted, up to two ``pclk`` edges
                            after ``rst_n`` falls. Every other ``clk``-domain transfer in
                            progress, or started in those two edges, completes with
                            ``apb_slverr`` = 1 and may or may not have been performed, so a
                            finger write that it carried can remain in the user-state SRAM.
                            The core does not
                            perform a request that was issued before or during its reset.
                            For three cycles after its reset it follows the request toggle
                            without acting on it.
``presetn`` alone           The bridge returns to idle and ``STAGE_LO`` and ``STAGE_HI``
                            clear. The core keeps demodulating, since ``presetn`` has no
                            effect in the ``clk`` domain. ``presetn`` touches neither the
                            request toggle, which is reset with the core, nor the held
                            address and data. A request already passed to the core is
                            performed whole, with its original address and data. A
                            ``US_CMD`` read cut off this way is still performed by the
                            finger, but its word never reaches ``STAGE_LO`` and
                            ``STAGE_HI``. The bridge holds ``apb_ready`` low on the next
                            ``clk``-domain access until the acknowledge of that request has
                            come back, so a new access never completes on a stale
                            acknowledge.

                            A transfer whose setup phase falls while the bridge is still
                            held by the synchronized ``presetn`` is taken up in its access
                            phase, with one or two more wait states, so a master that
                            starts in the first cycle after ``presetn`` is served.
==========================  ===============================================================

No port accepts a transfer while the logic behind it is in reset.

Partition ports
===============

Every partition port except ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and
the scan chains is registered inside the partition. Buses along the band are
registered once beside each partition. ``smp_`` and ``seq_`` run west to
east, so finger i sees them one cycle after finger i-1, and all four fingers
run the same schedule staggered by one cycle each. The top's combine chain
therefore adds them without further alignment. ``cfg_`` leaves the register
file under the middle partitions and reaches fingers 1 and 2 one cycle later
and fingers 0 and 3 two cycles later. ``dec_`` runs east to west, from the
decision beside finger 3.

=================  ===  =====  ===============================================================
port               dir  width  meaning
=================  ===  =====  ===============================================================
``clk``            in   1
``rst_n``          in   1      the top's synchronized core reset
``test_mode``      in   1
``scan_en``        in   1
``scan_in``        in   4
``scan_out``       out  4      tied low in the RTL
``smp_valid``      in   1      a sample beat
``smp_half``       in   1      0 for the on-time half, 1 for the half-chip half
``smp_bank``       in   1      chip ``c`` mod 2
``smp_addr``       in   9      (``c`` mod 1,024) / 2
``smp_data``       in   32     the sample, padded with 0 where missing
``seq_start``      in   1      first cycle of a slot, as seen by this finger
``seq_user``       in   6      the user of the slot that starts
``seq_period``     in   2      the slot's period P mod 4
``seq_fill``       in   2      min(P, 3), periods since ``rst_n``
``cfg_valid``      in   1      a finger access
``cfg_write``      in   1
``cfg_addr``       in   9      finger address
``cfg_field``      in   4      field mask of a user-state write
``cfg_wdata``      in   64
``cfg_ready``      out  1      the posted-write FIFO is empty and nothing is on its way in
``cfg_rvalid``     out  1      read data is on ``cfg_rdata`` for one cycle
``cfg_rdata``      out  64
``bf_valid``       out  1      one beat per Walsh chip, 64 per slot
``bf_re``          out  16     beamformed Walsh chip b(m), real
``bf_im``          out  16     imaginary
``bf_window``      out  1      every chip the slot read was written since ``rst_n``; low
                               for a disabled user
``bf_enable``      out  1      the user was enabled in this finger when the slot took its
                               state
``dec_valid``      in   1      a decision beat
``dec_user``       in   6
``dec_index``      in   6      the decided Walsh index k
``dec_err_re``     in   12     the scaled error e
``dec_err_im``     in   12
``sts_update``     out  1      one-cycle pulse for each weight update written
=================  ===  =====  ===============================================================

The top sends a half-0 beat before each half-1 beat of the same chip, at the end
of each half window. The finger writes the 64-bit chip word to ``bank_even``
(``smp_bank`` = 0) or ``bank_odd`` at ``smp_addr`` when the half-1 beat
arrives. The 64 ``bf_`` beats of a slot come at a fixed offset from
``seq_start``, four cycles apart, with ``bf_window`` and ``bf_enable``
constant through the slot. A disabled user sends zero data.

The table gives the timing at the partition's pins. S is the cycle in which
``seq_start`` is high at the pin.

===================================================  ========================================================
event                                                cycle
===================================================  ========================================================
``seq_start`` at finger i                            1 + i cycles after the first cycle of the slot on the
                                                     time base
``smp_`` beat at finger i                            2 + i cycles after the last cycle of its half window
``bf_window`` and ``bf_enable``                      from S + 4, constant through the slot
``bf_`` beat m (0 to 63)                             S + 21 + 4m, the last at S + 273
write of a ``cfg_`` access (user state or register)  3 cycles after ``cfg_valid``, with the port free
``cfg_rvalid`` of a read                             6 cycles after ``cfg_valid``, with the port free
``sts_update``                                       with the write of word 0, 102 cycles after ``dec_valid``
                                                     at ``NUM_MULT`` = 5 (90 at 8, 88 at 12), with the port
                                                     free. Word 1 is written in the next cycle that the slot
                                                     does not hold.
``cfg_ready`` around ``rst_n``                       low during the reset, high again in the second cycle
                                                     after it
===================================================  ========================================================

The slot's own user-state cycles can delay a ``cfg_`` access or a weight
update by up to six cycles. After ``rst_n`` the finger starts no slot until
the next ``seq_start``. The first slot after ``rst_n`` runs as for a disabled
user (``bf_enable`` and ``bf_window`` low, zero data, no tag and no
write-back), because its load registers hold no prefetched state. Note that
the half-1 beat of the last chip of a period reaches every finger in the same
cycle as ``seq_start`` of slot 0.

The top groups a slot's beats from its own copy of ``seq_start``, so every
``bf_`` beat of a slot must arrive after that slot's ``seq_start`` and before
the next one. It takes ``bf_window`` and ``bf_enable`` from the 64th beat. A
slot whose 64 beats do not all arrive gives no result and no decision, and the
next slot starts clean.

``cfg_ready`` is high only when the finger's three-entry FIFO is empty and its
input register is free, and a read holds it low until its data has returned.
``cfg_ready`` in cycle t shows the accesses sent up to cycle t - 2. After the
last cycle t in which it was high, at most three accesses may be sent from
cycle t - 1 on.
