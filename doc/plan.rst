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
user's slot. Ports and registers are in the interface description; this page
gives the arithmetic and the schedule behind them.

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
user's stored state. For an enabled user the states after 256 steps are
written back at the end of the slot, valid window or not, so the stored
states always belong to the first chip of the user's next slot.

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
not allowed; the finger reads it modulo the window, which gives no useful
result.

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

    d_re = zs_re * e_re + zs_im * e_im

    d_im = zs_im * e_re - zs_re * e_im

    w_a = sat_12(w_a + (d >>> MU)), per component

The weights read for the update are those stored when the update reads them.
The new weights are written to words 0 and 1 with the weight field only, and
only if the tag is still valid in the cycle of the write. The tag is then
cleared, so a region is used once.

Slot schedule
=============

t is the cycle within a slot as the finger sees it, 0 at ``seq_start``.

=================  ==========================================================
cycles             finger activity
=================  ==========================================================
0 to 256           one bank read per cycle, alternating banks; despreading
about 4 to 270     Walsh chips into the buffers, beamforming, ``bf_`` beats
after 256          code-state write-back for the slot's user
late in the slot   prefetch of the next user's four words
any free cycle     posted ``cfg_`` accesses, weight-update reads and writes
=================  ==========================================================

Since the banks alternate, each bank is idle every other cycle during the
reads and takes the sample writes then.

The top's decision for a slot reaches the fingers well within the 768 cycles
that the four-region Walsh buffer allows after the slot's last ``bf_`` beat.
