========================================
Rake demodulator design plan
========================================

The block demodulates the reverse link of one sector of a four-antenna CDMA
base station. Each of 64 users sends 64-ary Walsh symbols spread by a long
code and a short PN pair in offset QPSK. The block keeps a 1,024-chip window
of the four antennas' samples, despreads each user at four delays (one finger
each), combines the antennas with complex weights, adds the fingers, decides
the Walsh symbol with a fast Hadamard transform, and sends six soft bits per
symbol to the deinterleaver. The decision comes back to the fingers, which
adapt their weights by least mean squares.

The block runs at 117.9648 MHz, 96 cycles per chip at 1.2288 Mcps. A Walsh
symbol is 256 chips, so one symbol period is 24,576 cycles, which we split
into 64 slots of 384 cycles, one per user. Each finger despreads one chip per
cycle, so it processes a user's whole symbol in the first 257 cycles of the
user's slot. Ports and registers are in the interface description. This page
gives the arithmetic and the schedule behind them, the sizes and margins that
follow, and the physical plan.

Datapath arithmetic
===================

Everything below is exact integer arithmetic. The reference model follows
this section line by line, and the testbench compares the RTL with it bit for
bit. ``x >>> n`` is an arithmetic shift right (rounding toward minus
infinity), and ``sat_n(x)`` limits x to the n-bit signed range.

Code generators
---------------

The three generators are Fibonacci shift registers. A register of n bits with
tap mask T steps as ``s = ((s << 1) | parity(s & T)) mod 2^n``.

===============  =====  ==================  ====================================
generator        bits   tap mask T          chip before each step
===============  =====  ==================  ====================================
long code        42     0x3DC83D9C540       ``parity(s & mask)``
short PN I       15     0x42E2              bit 14 of s
short PN Q       15     0x4F1C              bit 14 of s
===============  =====  ==================  ====================================

The masks follow the long-code polynomial x^42 + x^35 + x^33 + x^31 + x^27 +
x^26 + x^25 + x^22 + x^21 + x^19 + x^18 + x^17 + x^16 + x^10 + x^7 + x^6 +
x^5 + x^3 + x^2 + x + 1 and the short PN polynomials x^15 + x^13 + x^9 + x^8
+ x^7 + x^5 + 1 (I) and x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1
(Q). Both short generators have period 32,767; we do not insert the extra zero
of the 2^15 sequence. A code bit of 0 is the chip +1 and a bit of 1 is -1.

Each generator steps once per chip, 256 times per slot, starting from the
user's stored state. The states after 256 steps are written back at the end
of the slot, valid window or not, when the user was enabled as the slot took
its state, is still enabled at the write-back and had no code-state write
after the slot took its state. The stored states therefore belong to the
first chip of the user's next slot, unless software has written its own.

Window and delay
----------------

Chip ``c`` is written to ``bank_even`` or ``bank_odd`` (``c`` mod 2) at word
(``c`` mod 1,024) / 2. A user's slot in period P despreads the 256 chips that
start at chip 256(P-3) + D, where the delay d = 2D + h is in half-chips.

* h = 0: chip j of the slot takes its on-time sample from the low half of
  word c0 + j and its half-chip sample from the high half of the same word.
* h = 1: the on-time sample is the high half of word c0 + j and the half-chip
  sample is the low half of word c0 + j + 1. The slot reads 257 words.

The newest chip a slot may read is the last chip of period P-1, so D + h is
at most 512: d runs from 0 to 1,024. The oldest, chip 256(P-3), is still in
the 1,024-chip window. A slot is valid only when 256(P-3) + D is not below 0,
that is P at least 3, or P = 2 with D of 256 or more, or P = 1 with D = 512.
The finger computes this from ``seq_fill`` and the delay. A larger delay is
not allowed. The finger reads it modulo the window, which gives no useful
result, and the reference model refuses it.

A disabled user reads from chip 0 and reports ``bf_window`` low, so an
unprogrammed delay (unknown in a four-state simulation) never reaches
``bf_window`` or the bank schedule.

Despreading
-----------

For chip j of a slot, antenna a, on-time sample (I_on, Q_on), half-chip sample
(I_half, Q_half), long-code chip L and short chips cI and cQ:

    y_re = L * (cI * I_on + cQ * Q_half)

    y_im = L * (cI * Q_on - cQ * I_half)

This is the on-time sample times cI plus the half-chip sample times -j cQ, so
every carrier phase keeps its full amplitude. Four chips make one Walsh chip:
X_a(m) is the sum of y over chips 4m to 4m+3, for m = 0 to 63. Each component
lies in -64 to 64, so 8 bits hold it exactly and no saturation is needed.

Beamforming
-----------

With the user's weights w_a (12-bit complex) for this finger:

    b_re(m) = (sum over a of  w_re * X_re + w_im * X_im) >>> 6

    b_im(m) = (sum over a of  w_re * X_im - w_im * X_re) >>> 6

The sums before the shift stay within 2^20, so b fits 16 bits without
saturation. A disabled user gives b = 0.

Walsh-chip buffers
------------------

The slot's Walsh chips are written to region r = s mod 4 of ``walsh_a`` and
``walsh_b`` at word 64r + m. ``walsh_a`` holds {X_1 im, X_1 re, X_0 im, X_0
re}, 8 bits each with X_0 re in bits 7:0, and ``walsh_b`` antennas 2 and 3
alike. At the slot's start the region is tagged with the user and with
valid = enabled and adapt set and window valid.

Combining and decision
----------------------

The top adds the four fingers' b(m) into S(m) (18 bits) and forms

    F(k) = sum over m of (-1)^popcount(k & m) * S(m),   k = 0 to 63,

which needs 24 bits. A slot gives a result only when at least one finger was
enabled and every enabled finger reported a valid window. The decision k* is
the k with the largest Re F(k), the smallest k on a tie. Soft bit j (j = 0 to
5) is

    soft_j = sat_8((max of Re F(k) with bit j of k = 0
                    - max of Re F(k) with bit j of k = 1) >>> SB_SHIFT)

so a positive soft bit favours 0. The error against the reference amplitude R
is e = (R - Re F(k*)) - j Im F(k*), and the fingers receive

    dec_err = sat_12(e_re >>> ERR_SHIFT) + j sat_12(e_im >>> ERR_SHIFT).

Weight update
-------------

A finger that holds a region tagged with the decided user, with valid set,
correlates the stored Walsh chips with the decided Walsh function and updates
its weights:

    z_a = sum over m of (-1)^popcount(k* & m) * X_a(m)       (14 bits)

    zs_a = z_a >>> 2                                          (12 bits)

    d_re = zs_re * dec_err_re + zs_im * dec_err_im

    d_im = zs_im * dec_err_re - zs_re * dec_err_im

    w_a = sat_12(w_a + (d >>> MU)), per component

The error here is the 12-bit ``dec_err`` that the finger receives, after
``ERR_SHIFT`` and saturation, not e itself.

The update reads the user's words 0 and 1 as soon as its decision is
accepted, and adds to the weights stored then. It correlates the 64 region
words on port B of the Walsh buffers in 68 cycles, issues
ceil(16 / (``NUM_MULT`` - 4)) rounds of products on the pool lanes that the
beamformer leaves free, forms the eight weight components one a cycle and
writes both words with the weight field only. A write to the weights after
the update has read them clears the tag, so the update is dropped and the
written weights stand. The tag is checked when the first word's write is
granted and cleared after the update, so a region is used once.

Slot schedule
=============

S is the cycle in which ``seq_start`` is high at the finger's pin. The finger
registers every port, so it starts the slot one cycle later and takes the
slot's state from the load registers at S + 2.

============================================  ==================================
event                                         cycles
============================================  ==================================
state taken from the load registers           S + 2
user-state port held for the slot edge        S + 2 and S + 3
bank reads, one a cycle, alternating banks    S + 4 to S + 260 (257 reads)
Walsh-buffer writes on port A                 S + 13 + 4m, m = 0 to 63
code-state write-back                         S + 264 (word 1) and S + 265
                                              (word 2)
prefetch of the next user's four words        S + 281 to S + 284, port held to
                                              S + 286
weight update and posted ``cfg_`` accesses    any cycle that the slot does
                                              not hold, the update first
============================================  ==================================

The next user is the slot's user plus one, since the sequencer serves users in
order. A write to that user performed after the prefetch is merged into the
load registers, up to and including cycle S + 1 of its slot. The two held
cycles after the prefetch let the read data reach the load registers before a
merged write can land on them.

Since the banks alternate, each bank is idle every other cycle during the
reads and takes the sample writes then. A bank receives one chip word every
two chips (192 cycles), so a write waits at most one cycle.

Sizes and margins
=================

Cycle budget of a slot
----------------------

A slot is four chips of 96 cycles, 384 cycles. The finger despreads one chip
a cycle, so 256 reads cover the symbol, and one more is needed because a
half-chip delay takes the last Q sample from the word after the last chip.
The 257 reads take 67% of the slot. The write-back follows the reads at
S + 264, the last ``bf_`` beat leaves at S + 273 and the prefetch ends at
S + 286, so the slot's work is done 97 cycles before the next
``seq_start``. The user-state port is held for ten cycles a slot (two at the
slot edge, two for the write-back, six around the prefetch), so 374 cycles a
slot remain for posted accesses and weight updates.

Multipliers and size
--------------------

The beamformer forms four complex products per Walsh chip, 16 real products,
and a Walsh chip comes every four cycles, so it keeps four multipliers busy
all the time. The weight update needs 16 real products per user and there is
one user a slot, 16 products in 384 cycles. Five multipliers are therefore
the least that keeps full throughput. Lanes 0 to 3 of the pool belong to the
beamformer and the others to the update. The update runs while the
beamformer is busy, so it could rarely borrow lanes 0 to 3, and a fixed split
keeps the lane multiplexers small.

``NUM_MULT`` only changes how many rounds the update needs, and so the cycle
of its write. The beats, written weights and read-backs are the same for
every value from 5 to 12. Trial synthesis with the project's synthesis
script gave these sizes (logic cells, with buffers and ties left out):

============  ===========
``NUM_MULT``  logic cells
============  ===========
5             16,601
6             17,444
7             18,420
8             19,091
============  ===========

A lane costs about 830 cells, so the planned eight would spend about 2,500
cells on lanes that buy no throughput. We chose ``NUM_MULT`` = 5, the count
nearest the 17,000 cells planned per partition.

The top, synthesized by the flow's script with the partitions as black boxes,
comes to 15,415 logic cells (buffers and ties excluded) against the 14,000
first estimated, so we plan the top at 15,400 cells and the block at about
81,800 placed cells with four partitions of 16,600. The Booth multipliers and
Kogge-Stone carries that the partition needed to meet the clock account for
the rise; a plain mapping of the top gave 13,036 cells. Of the top's 4,986 flops, 2,508 are the
transform's delay lines and about 1,100 the band registers.

Decision loop
-------------

Slot s writes region s mod 4 of the Walsh buffers, and slot s + 4 retags
that region when it takes its state, 1,536 cycles later (S + 1,538). The
update for slot s must reach its first weight write before then. It takes at
most 108 cycles from its decision (102 with the port free, plus up to six
held cycles), so the decision must arrive by about S + 1,430, some 1,150
cycles after the last beat at S + 273. The requirement of 768 cycles sits
well inside that. Each finger checks it with the assertion ``decision_loop``,
which measures the age of a decision from the slot timer and so relies on
384-cycle slots served in user order.

The top uses 82 to 88 cycles of the 768, depending on the finger. Most of it
is the transform, which flushes for 68 cycles after the 64th beat, and the
rest is the decision pipeline and the band registers. The transform gets at
least 128 cycles between the last beat of one slot and the first of the next.

Programming time
----------------

Broadcast programming writes the 256 user-state words (64 users, four words
each) once for all four fingers. A word takes three APB transfers, two
staging writes of two ``pclk`` cycles each and the ``US_CMD`` write, which
takes two cycles and five or six wait states for the crossing. That is about
12 ``pclk`` cycles (240 ns) a word, so the whole load takes about 61 us. A
symbol period is 24,576 x 8.4771 ns = 208.3 us, so programming takes under a
third of one period, and the register and flag writes add only a few
transfers. A finger sees one ``cfg_`` access about every 28 cycles and
performs it within a few cycles, so its posted FIFO never backs up.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers, so the
clock tree's insertion delay is not part of them. Every port register sits
beside its pins.

=========================  ==============  ==============  ===============================
ports                      outside         inside          inside holds
=========================  ==============  ==============  ===============================
``fe_`` in and out         5.51 ns (65%)   2.97 ns         pin buffer and capture flop at
                                                           the west pins
``sb_`` in and out         3.81 ns (45%)   4.67 ns         soft-bit FIFO head register
``apb_`` in and out        8 ns            12 ns           bridge flops in ``pclk``
partition data ports       5.09 ns (60%)   3.39 ns         port flop beside the pin
partition ``bf_`` outputs  5.93 ns (70%)   2.54 ns         port flop and port buffer
partition ``scan_in``      5.93 ns (70%)   2.54 ns         first flop of each chain
partition ``rst_n``        3.39 ns (40%)   5.09 ns         port flops and retiming flop
partition ``scan_out``     2.12 ns (25%)   6.36 ns         lockup latch on the falling
                                                           edge
top ``scan_in/scan_out``   50%             50%             band flop at each chain end
=========================  ==============  ==============  ===============================

The sample bus is the tight one. The down-converter sits across the die with
no register between, so it takes 65% of the period, and 2.72 ns remain after
the 0.25 ns setup uncertainty. The capture flops therefore sit at the west
pins inside the band's height, with no logic before them, and ``fe_ovf``
leaves from flops beside its pins. ``sb_ready`` arrives at 45%, so it steers
only the FIFO's head register and the read side of its ring, never the
storage.

The partition boundary is registered on both sides. The top's band flop and
its wire to the pin get 60%, which leaves the partition about 3.1 ns from
pin to port flop after uncertainty. The beamformed chip on ``bf_`` is the
exception on the way out. It leaves its port flop through the port buffer
in about 1.2 ns, while the top adds it to the sum from the west in the
band's combine adder behind the pin, which took 5.86 ns of the top's side in
release 1.1's first release run. Those outputs leave the top 70%, and the
partition keeps 2.29 ns after uncertainty. ``scan_in`` gets the same split,
since the top drives each chain into a partition from a lockup latch that
opens on the falling edge. The reset is the other exception. In ``func`` it
reaches the 106 port flops and the retiming flop, and in ``shift``, where
the retiming flop is bypassed, every flop of the partition (about 380), so
the top keeps 40% and the partition's tree gets the rest. A
partition chain ends on a lockup latch that opens on the falling edge, so
its output leaves half a period late and the top keeps only 25% (10 ns in
``shift``) to the band flop that takes it.

Floorplan
=========

Partition
---------

The partition is 900.00 x 1,415.40 um. Its five SRAMs stand flush with the
west edge in one stack, with three logic bands between them, so every SRAM
faces the band that uses it. Each SRAM has all its signal pins on Metal2
along one edge, and the orientation decides which band that edge faces.

==================  ================================  ======  ===========
y range (um)        content                           orient  pins face
==================  ================================  ======  ===========
0 to 325.00         band S: port registers, slot
                    control, ``cfg_`` port and FIFO,
                    user-state control, user flags,
                    region tags, code generators,
                    weight-update arithmetic
325.00 to 443.78    ``user_state``                    R0      band S
448.78 to 585.75    ``walsh_a``                       MX      band M
585.75 to 780.75    band M: multiplier pool,
                    beamformer, LMS correlator,
                    weight load, Walsh-buffer ports
780.75 to 917.72    ``walsh_b``                       R0      band M
922.72 to 1,114.06  ``bank_even``                     MX      band N
1,114.06 to         band N: bank writes, read
1,224.06            addressing, despreader
1,224.06 to         ``bank_odd``, flush with the      R0      band N
1,415.40            north edge
==================  ================================  ======  ===========

==================  =================================  ================
instance            macro                              size (um)
==================  =================================  ================
``bank_even``,      RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34
``bank_odd``
``walsh_a``,        RM_IHPSG13_2P_256x32_c2_bm_bist    702.83 x 136.97
``walsh_b``
``user_state``      RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78
==================  =================================  ================

Each SRAM has a 5 um halo with no rows under it, so the placer cannot put
cells in the 5 um gaps between back-to-back macros. The SRAMs block Metal1 to
Metal4, and only Metal5 crosses them, east-west. A spine 115.52 um wide runs
along the east edge beside the stack and carries every net between the
bands. No cell is placed in it beside an SRAM, so its tracks are left to
those nets. Partition signals use Metal2 to Metal5.

The placer does not know that a net between two bands must climb the spine,
so the flow keeps each cell in its band and routes the crossings through
the spine itself. Each register takes the band of its source file
(``flow/rake_finger/bands.txt``) and each gate the band of the registers
that it feeds. After global placement every cell is moved into its band,
keeping its x and its rank in y. Every net that still joins two bands is
then cut at a buffer on the band's east end, which drives the spine to a
buffer at the east end of the other band, so only that short net crosses the
SRAM rows. A second placement with these gateways held draws their logic
east, and the cells are moved into their bands again. Clock nets and the
scan chains are cut the same way. About 390 signal nets cross, against
some 300 vertical tracks in the spine beside each SRAM pair.

Band heights follow the placed area of their logic, so that the three bands
are about equally full: after global placement S holds 198,400 um2 of cells
(71% of its rows), M 104,900 um2 (68%) and N 50,500 um2 (65%). N is taller
than its area asks, since its gateway nets run the length of the band.
Synthesis leaves the despreader's sum and Walsh-chip registers without a
source attribute, so ``bands.txt`` names the despreader by instance. It
sits in band N beside the bank data that it reads, and only its registered
Walsh chips cross to band M. In band M, with band N at 90 um, its logic
filled the band's east end, where the bank data came in from the spine,
and each repair round there moved cells by up to 180 um.

The width is the widest SRAM, 784.48 um, plus the spine, 900.00 um on the
0.48 um track grid. The height follows from the utilization of 53%, which we
measure as placed standard-cell area (taps, clock and repair cells included,
filler excluded) over the core area less the SRAM area. The sign-off
command's ``utilisation_pct`` counts the macros too and is not this figure.
The SRAMs cover 585,918 um2, and the stack holds 775.40 um of SRAM and two
5 um gaps, which leaves 630.00 um for the three bands (S 325, M 195 and N 110
um). The netlist frozen at RTL freeze placed 369,300 um2 of cells in this
outline, 53.7% of its free area (run 26).

Every port is on the south edge, on Metal2 and Metal4 in turn at a 1.92 um
pitch. ``clk`` and ``rst_n`` sit in the middle (x = 450 um), where the tree is
rooted. The ``smp_``, ``seq_`` and ``cfg_`` groups run west from them, and the
``bf_``, ``dec_``, ``sts_`` and test groups east, 12 um apart.

Top
---

The four partitions stand in a row along the north edge, all R0, at
y = 241.92 um and x = 20.16, 960.00, 1,899.84 and 2,839.68 um. Three channels
of 39.84 um lie between them, within the 40 um allowed, with margins of
20.16 um at the west and east ends. Both are multiples of 0.48 um, so every
partition origin stays on the track grid and its pins meet the top's tracks.
The channels and margins hold no rows and carry only power trunks and wires.
The band is 64 rows (241.92 um) along the whole south edge, under every
partition's pin edge, and a margin of 20.42 um lies above the partitions.

West to east, the band holds the sample capture at the west pins, the time
base, the APB bridge and register file under the middle partitions, one band
stage beside each partition (its port registers and the combine adder), and
the transform, decision, soft-bit FIFO and ``dec_`` source at the east end
beside the soft-bit pins. Buses along the band are registered beside each
partition. Top signals use Metal2 to TopMetal1, and TopMetal2 carries power
alone.

=====  ==========================================================  ==============
edge   pins                                                        layers
=====  ==========================================================  ==============
west   ``fe_valid``, ``fe_phase``, ``fe_data`` and ``fe_ovf``,     Metal3, Metal5
       centred in the band's height
east   ``sb_valid``, ``sb_ready`` and ``sb_data``, centred in      Metal3, Metal5
       the band's height
south  ``clk`` in the middle (x = 1,879.92 um), with ``pclk``,     Metal2, Metal4
       ``presetn`` and ``apb_`` to its west and ``rst_n``,
       ``test_mode`` and ``scan_en`` to its east
south  ``scan_in`` and ``scan_out`` of chains 4i to 4i + 3         Metal2, Metal4
       under partition i, about 560 um east of its west edge
=====  ==========================================================  ==============

Pins on the south edge are 1.92 um apart, and on the west and east edges 2.10 um, five tracks of the 0.42 um grid. The die is 2 x 20.16 + 4 x 900.00 + 3 x 39.84 =
3,759.84 um wide and 241.92 + 1,415.40 + 20.42 = 1,677.74 um tall, 2.24 to
1, long east-west.

The band height comes from the top's cells. Run 7 placed 444,773 um2 of top
cells in a band of 909,580 um2 (48.9%). A band of 59 rows would hold them at
53%, but the die would then be 2.22 to 1, further from the 2 to 1 asked for.

The placement figures below come from runs 26 and 28 of the run table (the
flow of e4d3619), placed with ideal clocks and timed with placement
parasitics at the slow corner, so the slacks are estimates. The partition's
slack is negative after placement, since the flow repairs timing only after
the tree.

=================================  ===================  ===================
figure                             ``rake_top``         ``rake_finger``
=================================  ===================  ===================
outline (um)                       3,759.84 x 1,677.74  900.00 x 1,415.40
placed cell area (um2)             458,400              369,320
utilization (band, partition)      50.4%                53.7%
setup WNS after placement (ns)     1.229                -1.625
=================================  ===================  ===================

Clocking
========

``clk`` is the core clock at 117.9648 MHz (8.4771 ns), 96 times the chip rate.
``pclk`` is the APB clock at 50 MHz (20 ns), asynchronous to ``clk``, and
clocks only the APB side of the bridge (207 flops). In ``shift`` the tester
runs both at 25 MHz (40 ns), still asynchronous. Setup and hold are timed at
the slow corner (1.08 V, 125 C) and hold also at the fast corner, with 5% OCV
on cells and nets, 0.25 ns setup and 0.05 ns hold uncertainty.

``clk`` enters at the middle of the south edge. The top's tree reaches the
band registers and the four partition clock pins. The partitions' pins take
the clock from a branch of their own, and the band's tree is delayed at its
root until the band registers on paths to and from the partitions see the
clock, on average, when the partitions' registers do (the partition's mean
arrival after its pin, which its views give). Balanced to the mean of all
the top's registers instead, as in release 1.1's first release run, those
band registers took the clock up to 0.72 ns before the partitions', which
cost the partitions' outputs that much of their share and broke the hold
budget of their inputs. Inside the partition the tree is rooted
at its clock pin in the middle of the south edge. The kit's fanout limit of 8
binds the tree too, so leaves take at most eight sinks, and root buffers stand
at most 100 um apart in the partition and 150 um at the top.

Inside the partition the flow brings each group of registers (those below
one delay chain or clock gate) to the SRAMs' latest clock pin plus the lead
described below, with one exception. The group that holds the bank data
registers, the despreader's sums and its Walsh chips (304 registers, below
the despreader's gate) is brought 1.20 ns later (``clock_group_delay`` in
``flow/rake_finger/setup.tcl``). The sums take the long code from band S's
code generator and the bank select from band N's read addressing, both late
in the period, through logic on both sides of the spine. The group's own
outputs keep their margin: on the global-route estimates of run 164 the
worst path out of it has 0.95 ns of slack (a Walsh chip into the scan
lock-up latch ``scan_lockup_15``), and every other one at least 4.35 ns.
Its inputs lose the same 1.20 ns on hold, which the hold repair covers. At
global route the worst setup slack was -1.193 ns with no delay (run 159),
-0.955 ns with 0.40 ns (run 160), -0.418 ns with 0.80 ns (run 161) and
-0.039 ns with 1.20 ns (run 164).

Port budgets count from the mean arrival of a clock at the level's own
registers (macros and clock gates left out), so every register that takes or
drives a port must see the clock near that mean. The limit at each corner is
the larger of 3% of the period and 0.5 ns, because both levels hold macros.
That is 0.5 ns for ``clk`` and 0.6 ns for ``pclk`` in ``func``, and 1.2 ns
for both in ``shift``. In the partition the reset is a port, and it reaches
107 flops in ``func`` and about 380 in ``shift``, so there the limit holds
much of the tree and not only the flops beside the pins.

The two levels' budgets must agree, which sign-off does not judge. The top's
flow therefore times every partition pin at the edge of its budget as well
as by the partition's view. An output pin leaves at the latest time that the
partition's budget allows, and an input pin must be reached by the latest
time that the partition's budget asks, so repair at the top works on a path
that is longer than its share even where the partition's own side is early.
``make budgets`` then holds every pin of every copy to its budget on the
flat timing of the routed levels, in both modes, setup at slow and hold at
fast.

For hold, every partition output changes no earlier than 0.3 ns after the
partition registers' mean clock arrival, and every partition input may
change as soon as that mean. The partition's repair keeps its outputs that
late; the top relies on it for the band registers that take them, whose
clock stands up to about 0.2 ns after a copy's mean at fast (``make
budgets`` on run 120 found 57 outputs short by up to 0.184 ns against a
budget of 0). One fixed input delay cannot stand for the partition's mean at
both corners in the top's flow, whose tree inside the partition takes 3.5 ns
at slow and 1.5 ns at fast, so the output side of hold is kept in the
partition rather than repaired at the top.

Clock wires
-----------

The tree builder's non-default rule doubles the spacing of clock wires on
every layer. The detailed route keeps it on Metal3 to Metal5, where the
clock's long wires run, and gives clock wires the layer's own width and
spacing on Metal1 and Metal2 (``flow/lib/route.tcl``), among the cells'
pins. Where large clock buffers stand together, as at band M's clock
gateway beside the spine, the doubled spacing on Metal2 left the router no
way to their pins: runs 153 and 162 spent the last 1.5 h of a 24-iteration
route there and still left Metal2 shorts between a clock net and its
neighbours. From the same global route, run 165 with the rule on Metal3 and
above only routed without a violation in 41 minutes, where run 164 with
the rule on every layer still had 54 after 51 minutes.

Early SRAM clock
----------------

The SRAMs need a long input hold, 1.05 ns on ``A_DIN`` and 0.85 ns on
``A_ADDR`` at the slow corner and 0.41 ns on ``A_DIN`` at the fast corner,
while a flop beside the pins gives only a few hundred picoseconds of
clock-to-output and wire. Placed with ideal clocks, ``A_DIN`` and ``A_BM``
missed hold by up to 0.59 ns (runs 2 to 6), and every such input would have
needed hold buffers in the crowded rows beside the SRAMs. So the SRAM clock
pins take their clock from a branch of their own that leaves the tree early
and arrives about 1.0 ns ahead of the flops at the slow corner. That turns
the 0.59 ns miss into about 0.4 ns of slack at slow, without hold buffers.

The read side gains the same 1.0 ns. The 512x64 banks give their data 6.4 to
6.6 ns after their clock at the slow corner (5.3 ns for the Walsh buffers and
5.2 ns for the user state), so with the early branch the bank data arrives
about 5.6 ns after the flops' edge. That leaves about 2.6 ns, less
uncertainty and OCV, for the short wire to the flop beside the pins, where
each data output is registered with no logic before it. The inputs give up
the 1.0 ns, and their path from a flop to the SRAM's earlier edge still has
about 7.5 ns, so input setup keeps several nanoseconds. The bit masks of the
banks and Walsh buffers are tied high, and only the user state drives its
mask, from the field masks.

These figures rest on placement with ideal clocks and are estimates. The
routed partition must show the lead and the hold slack at both corners.

Clock gates
-----------

Every gate is the kit's ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper,
with its test enable on ``scan_en`` so that shift opens it. Each follows its
own stage's pipeline valid, so no stage stops before its last Walsh chip has
left it. The synthesis script keeps the gate cell out of mapping, so these
six are the only gates.

=============  ===========================  ========================================
level          gated logic                  clock runs while
=============  ===========================  ========================================
partition      bank read, code generators,  the slot loads, reads, despreads or
               despreader, Walsh write      writes Walsh chips
partition      beamformer and multiplier    the beamformer holds a Walsh chip or
               pool                         the update uses its lanes
partition      LMS correlator and weight    the correlator or the update is busy
               update
top            transform butterflies        each transform step (64 beats and 68
                                            flush steps a slot)
top            decision maxima              transform outputs stream (64 cycles a
                                            slot)
top            soft-bit pipeline            10 cycles a slot
=============  ===========================  ========================================

The user-state load registers are never gated, because writes merged after
the prefetch can arrive at any time.

Clock-domain crossing
---------------------

The APB bridge is the only crossing. A register access is held in ``pclk``
registers and announced by a request toggle, which passes through a two-flop
synchronizer into ``clk``. The core copies the held access into its command
registers when it sees the toggle, performs it, puts any read word into a
``clk`` register and answers with an acknowledge toggle through a second
synchronizer. Held data is written one ``pclk`` cycle (20 ns) before the
request toggles, and read data one ``clk`` cycle (8.48 ns) before the
acknowledge toggles, and each stays put until the far side has used it.

The constraints bound every path below by ``set_max_delay 8
-ignore_clock_latency`` with ``set_false_path -hold``. A bound of 8 ns is
shorter than the smaller of the two windows, so every word has settled
before the toggle that announces it can be seen. Clock latency is left out
because the two trees are unrelated, and hold has no meaning between
asynchronous clocks. The asynchronous ``rst_n`` and ``presetn`` pins reach
only their synchronizers and are bounded by 8 ns in the same way.

=============================================  ===========================================
from                                           to
=============================================  ===========================================
``u_bridge.held_*`` (``pclk``)                 ``u_bridge.command_*`` (``clk``)
``u_bridge.request`` (``pclk``)                ``u_bridge.u_request_sync`` (``clk``)
``u_bridge.read_data`` (``clk``)               ``u_bridge.apb_rdata``, ``u_bridge.stage``
                                               (``pclk``)
``u_bridge.acknowledge`` (``clk``)             ``u_bridge.u_acknowledge_sync`` (``pclk``)
``u_core_reset.second`` (``clk``)              ``u_core_reset_pclk.capture`` (``pclk``)
=============================================  ===========================================

Resets
======

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. ``rst_n`` gives the core reset, which drives
every ``clk`` flop of the top that has a reset and the ``rst_n`` pin of every
partition. In the partition the port flops take that pin directly, and the rest of
the logic takes it through one retiming flop (see RTL freeze), which is
bypassed in ``shift``; the budget is split 40% to 60% in the partition's
favour for the ``shift`` case.

The core reset also feeds a plain two-flop synchronizer in ``pclk``, which
takes it as data, so the bridge sees it assert and release on ``pclk``
edges, two after the core. That copy clears the request toggle and the
acknowledge synchronizer on ``pclk`` and tells the bridge to answer with
``apb_slverr``. We give the core's acknowledge no reset and enable it only
from flops that the core reset clears, because a toggle at the reset could
reach ``pclk`` ahead of the reset and end a pending access as if it were
done. It is realigned to the request in the settle cycles after the reset.
A core reset shorter than three ``pclk`` periods could be missed by the
synchronizer or end before the request is cleared, so the integration notes
ask for 60 ns. ``presetn`` goes through a synchronizer of its own
to the bridge's state, the staging register and the APB outputs, and never
reaches the ``clk`` domain. This split keeps a reset of one domain from
replaying or inventing a transfer (Design review, finding 2). In
``test_mode`` each synchronizer passes its pin straight through, so the
tester drives the resets directly.

Data registers that are read only beside a valid bit have no reset. The
user-state SRAM is never reset, and the enable and adapt flags of the 64
users are flops, so ``rst_n`` alone stops every user. What each reset does at
the ports is given in the interface description, under Resets.

Scan
====

Scan is full scan with mux-D scan flops, put in at the floorplan and stitched
by location after global placement. Chains never mix ``clk`` and ``pclk``.

The partition has four chains on ``clk``, from ``scan_in[3:0]`` to
``scan_out[3:0]``, declared in its RTL and tied low there until they are
stitched. The flops are ordered in serpentine bands within each clock branch
and cut into four equal pieces. A lockup latch stands wherever a chain
changes clock branch and at each chain's end, since the next stage sits on
the top's tree, and the last latch stands by its ``scan_out`` pin so that it
drives a short wire. A synchronizer's two stages stay next to each other, so
no chain ends on a first stage.

The top has 17 chains. Chain 4i + n (0 to 15) runs from ``scan_in[4i+n]``
through a band flop beside partition i's ``scan_in[n]`` pin and a lockup
latch, through chain n of ``u_finger<i>``, then through a band flop beside
its ``scan_out[n]`` pin and a share of the top's ``clk`` flops to
``scan_out[4i+n]``. No top port path therefore ends on a partition pin, where
the partition's insertion delay would put it outside the port-skew window.
Chain 16 holds the 207 ``pclk`` flops of the APB side alone.

A partition has about 2,900 flops at ``NUM_MULT`` = 5, about 720 a chain, and
the top about 4,800 ``clk`` flops, about 300 a chain. A top chain thus holds
about 1,020 flops and shifts in about 41 us at 25 MHz. These counts come from
synthesis and are estimates.

In ``shift``, ``test_mode`` and ``scan_en`` are high and ``rst_n`` and
``presetn`` are held inactive. The reset synchronizers are bypassed, every
clock gate is open and the SRAMs are disabled. The SRAMs' BIST ports are tied
off, so the block gives no test access to its memories.

Power
=====

There are two rails. ``VDD`` also feeds each SRAM's ``VDD!`` and
``VDDARRAY!``, and ``VSS`` its ``VSS!``.

The partition grid has Metal1 followpins on the rows and TopMetal1 straps,
3.20 um wide at a 45.60 um pitch, that run the full height over the SRAMs
too. Those straps are the partition's supply pins. The SRAMs' supply pins run
upright on Metal4, so Metal5 straps at a 25 um pitch cross them, and each
SRAM's ``VDD!`` section (its 38 to 47 um next to the pins) gets a strap of
each rail, joined to TopMetal1 above. The partition uses no TopMetal2.

The top has Metal1 followpins in the band, with TopMetal1 straps there under
each partition in line with the partition's own, and a TopMetal1 trunk of
12 um a rail in each channel. Horizontal TopMetal2 straps, 6 um wide at a
48 um pitch, cover the whole die and join every TopMetal1 strap and trunk
below them and every partition's straps. North-south current runs on
TopMetal1 and east-west current on TopMetal2, so no strap crosses one of the
other rail on its own layer. Each rail has six TopMetal2 taps, three on the
north edge and three on the south, at the channels, each on its rail's
outermost strap where that strap crosses the channel's trunk. At each edge
one rail's strap lies further out, so the other rail's taps there run out to
the die edge through a gap in that strap, and a chip feed on TopMetal2
reaches every tap. The band's straps end at the partitions with a stack on
the band's top rail. The partitions' own grid is built after the core's,
since pdngen cut the band's straps about 10 um short of the partitions when
both were built in one call (run 60 dropped 1.046% on that rail).

The requirement is a static drop of 24 mV (2%) per rail at 1.25 times the
power-virus power, on the whole block with the partition grids joined. The
sign-off command judges each level at the workload's own power, and static
drop scales with current, so the limit there is 2% / 1.25 = 1.6% (19.2 mV).
A cell inside a partition sees the top's drop to the partition's straps plus
the partition's own, so the two levels share the 1.6%. We give the top 1.0%
(12 mV) and the partition 0.6% (7.2 mV). The top carries the current of all
four partitions from taps at the die's edges, while a partition spreads only
its own current from straps that run over all of it. Hot spots that the
virus run shows are cleared by an ECO on the timing-closed database, with
added straps and vias and spread clock buffers.

RTL freeze
==========

The RTL was frozen at commit 58d1d57. At the freeze the partition's RTL had
last changed at 2263e5f, which sets up the weight update's lane operands in
the correlator so that the 112-bit correlation no longer crosses the spine,
and the top's at 58d1d57, which makes the band's schedule assertion wait for
the reset so that gate simulation from a random start can pass. The
partition outline of 900.00 x 1,415.40 um was sized on the frozen netlist's
placement, where 369,300 um2 of cells fill 53.7% of the core less the SRAMs
(run 26 of the run table). The floorplan check now fails outside 53% +- 3.
From freeze on, an RTL change needs a reason from a report, a review finding
or a failing test, and CI runs coverage with its other sign-off checks.

Since the freeze the partition's RTL has taken three changes. The first two
are for violations of the routed partition in sign-off run 39. The third is
for the worst path of a trial global route of the frozen partition, timed
before repair with each layer's wire capacitance fitted to extraction.

=====================  ======================================================
change                 reason (slow corner, ``func``)
=====================  ======================================================
correlator select      run 39, setup -1.261 ns from ``correlator.index[5]``
                       to ``correlator.scaled[95]`` (``sum[7][13]``)
partition reset        run 39, recovery -0.102 ns from ``rst_n`` to
                       ``weight_update.difference_valid``
weight update sum      trial global route, setup -1.016 ns from
                       ``weight_update.shifted[0]`` to
                       ``weight_update.weights[52]``, with 90 of the
                       ``weights`` bits among 218 failing endpoints
=====================  ======================================================

The correlator's worst path ran from the held Walsh index through two spine
buffers, the parity that picks add or subtract, and a fanout tree to all
eight accumulators, before the 14-bit add. The correlator now registers the
select one cycle ahead from ``arrive_word``, together with the first word's
clear, and folds the sign into the adder's carry in. The weight update holds
the index from the decision's acceptance until it writes its weights, so
taking it one cycle earlier gives the same sums. The correlation still takes
68 cycles, and no latency in the interface description changes.

The reset pin reached every flop of the partition through a tree that had
60% of the period. Now only the port registers take the pin, and every other
flop with a reset takes a copy that one flop releases a cycle later. So the
partition logic behind the port registers leaves reset one cycle later than
before, and its tree starts at a register with a whole period. The port
registers still hold their reset values in that cycle, so the logic sees the
same inputs as before and every port behaves as before. For example
``cfg_ready`` still rises in the second cycle after the reset, and a
``seq_start`` in the first cycle after it still starts a slot. The top's
two-stage synchronizer was not reused for this, because a second stage would
keep the logic in reset in the cycle in which a port register passes on a
beat taken in the first cycle after the reset, and the beat would be lost. In
``test_mode`` the flop is bypassed, as in the top's synchronizers, so the
tester still drives every reset from the pin. The top is unchanged. What
Resets and Port budgets say of the partition's reset pin now holds for the
port registers and the retiming flop only.

The weight update formed each new component as the 26-bit sum of the old
component and the shifted correlation, saturated it to 12 bits and wrote it
into the held weights, all in one cycle. In the trial route that took 8.1 ns
of the period. The sum is now registered, and the saturation and the write
follow one cycle later. The state machine already took a cycle after the last
component to move to the writes, and the last sum is written in that cycle,
so the writes start in the same cycle as before and read every new component.
``sts_update`` still comes 102 cycles after ``dec_valid`` at ``NUM_MULT`` = 5.
Synthesized alone and timed without wires at the slow corner, the old stage
took 3.60 ns, and the new ones take 3.41 ns for the sum and 1.66 ns for the
saturation and write. ABC maps the sum alone onto slower cells than it used
inside the old stage, and the trial's cells were about twice as slow under
their wires before repair, so these figures only rank the stages.

All three changes went through layout in release 1.0 and again in release
1.1, and the partition closes with them (setup +0.051 ns in release 1.0's
sign-off run 69, +0.031 ns in release 1.1's run 99).

Release 1.1
===========

Release 1.1 changes no RTL. It adds spare cells at both levels after global
placement (the integration notes, Spare cells): 224 spares and 32 ties in
the partition, 4,273 um2, and 308 spares and 44 ties at the top. The
partition's placement also rebuilds the trial repair's buffer chains as
fanout trees of ``sg13g2_buf_4``, which take 9,422 um2 more than the
chains did. The outline is unchanged, and the partition now places 56.9%
of its free area without the spares, outside the 53% +- 3 of the freeze;
``runs/release_1_1.rst`` gives the count by kind of cell and two trials
with smaller leaves: ``buf_2`` (56.0%) and ``buf_1`` (55.8%, inside the
window, and -0.080 ns at global route), judged at global route only.

Release 1.1's second attempt keeps the outline and the RTL. Tie cells
serve up to eight constant pins in each 30 um square (3,654 ties become
786), which brings the partition to 55.0% of its free area with the
spares (release run 149). The partition's outputs are loaded as the top
loads them and each changes no earlier than 0.3 ns after its registers'
mean clock arrival, ``bf_`` outputs leave the top 70% of the period, and
the top's flow times the partitions' pins against those budgets, which
``make budgets`` judges on the flat timing. The spine's receiving gateways
are ``sg13g2_buf_8``, whose gate area keeps the spine's long wires within
the antenna ratio. At the top, no cells stand under the channels' supply
trunks in the band. The power-virus ECO adds Metal5 bars along band M's
rails at two clusters of strong clock buffers. Each level's stages run at
a pinned thread count (6 for the partition, 8 for the top), at which its
databases are built again byte for byte.
Release 1.1 is commit b92bfab, signed off by its release run (run 150).

Release 1.2
===========

Release 1.2 (commit 8e88062) brought the partition's read handshake to the
interface description: ``ready_next`` is also low while a read is on its
way (``read_wait``), so ``cfg_ready`` stays low until the cycle after the
read's ``cfg_rvalid``. It went into release 1.1's layout as a metal-only
ECO, one spare ``sg13g2_and2_1`` in each partition and four nets routed
again (``runs/release_1_2_eco.rst``). The change is in ``rtl/`` since
release 1.3, so the patches of ``eco/``, ``eco/eco.mk``, the patch search
(``scripts/eco/find_patch.py``), the metal-only stages
(``flow/lib/metal_eco.tcl``, ``metal_eco_route.tcl`` and
``metal_eco_top.tcl``) and the configurations ``rake_finger_eco`` and
``rake_top_eco`` stand outside make and CI. They run at commit 1fc0be6,
on release 1.1's RTL.

Every ECO stage of the flow (``eco``, ``eco_last`` and ``power_eco``) ends
with ``scripts/eco_timing_guard.py`` on its own timing report, taken on
extraction after its route, and a negative slack fails its make target.
The partition's first round, which ``eco_last`` follows, may leave a
negative setup slack, but none worse in worst or total slack than before
its edits, and no negative hold slack (``--before``).
The stage hashes hold each level's thread count.

Release 1.3
===========

Release 1.3 mends three RTL faults found after release 1.2 (the design
review, rows 31.1 to 31.3) and lays both levels out again from the RTL,
which now holds release 1.2's read handshake. A write to ``ENABLE``,
``ADAPT``, ``MU`` or an unused finger address no longer counts as a
code-state write, since ``request_code`` leaves out the finger registers.
The slot's enable is gated by ``prefetch_valid``, which the prefetch sets
and the slot load and ``rst_n`` clear, so the first slot after ``rst_n``
runs as for a disabled user. The APB bridge sees the core reset only
through its ``pclk`` synchronizer (Resets above).

The top's sign-off power is now taken over the virus period of
``rake_tb``'s workload run, its second symbol period, as the partition's
is over ``finger_tb``'s. The top's drop, its power-virus goal and hot
spots and the whole-block drop rest on that load.
