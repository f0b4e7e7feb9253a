Datapath and loops, bit by bit
==============================

This page defines every arithmetic step of AGUNG-TCR exactly, so that the
reference model (``model/``) and the RTL give the same bits. P stands for
``tcr_pkg::LANE_SAMPLES``. All right shifts of signed values are arithmetic
(floor). ``sat(x, L)`` clamps x to the range -L to L-1. ``frac24(x)`` is
x modulo 2^24. Phases, steps and loop values are in units of 2^-24 of one
output sample, where an output sample is half a symbol.

Blocks and ticks
----------------

Each ADC word holds 2P samples and a frame flag. The lane splits it into two
blocks of P samples, first samples 0 to P-1 (block A, which carries the frame
flag) and then samples P to 2P-1 (block B). Sample 0 is the earliest and sits
in the lowest byte.

A lane advances by one block in each *tick*, the cycle in which its
registered ``ctl_advance`` is 1. Every register of the lane datapath and of
the timing loop updates only in tick cycles, on both sides of the partition
boundary, so the loop behaves as a circuit clocked by ticks and its delay is
fixed in blocks whatever the gaps between ticks. The top knows each lane's tick
cycle as its own advance decision delayed by two cycles (its output flop and
the lane's input flop).

In each tick the lane pops one block from its FIFO into a window and
samples its ``ctl_`` inputs. The values sampled in a tick belong to the block
popped in the previous tick, which is processed with the last sample of the
block before it and the first three samples of the block just popped. The top
writes a block's control values into its ``ctl_`` output registers in the
tick in which the lane pops that block, so the lane samples them in its next
tick. The control values therefore go out in block order, one set per tick.

Lane pipeline in ticks (tick 0 is the capture of the ``ctl_`` inputs):

===== ============================================================
tick  register stage
===== ============================================================
0     lane input registers (``ctl_phase``, ``ctl_count``,
      ``ctl_step``, ``ctl_parity``) and the sample window
1     first slot position and multiples of the ratio
2     tap bases and fractions (interpolator control register)
3     Farrow first product
4     interpolator output register
5     Gardner differences and mid samples
6     Gardner products
7     lane output registers (``smp_*``, ``ted_*``)
===== ============================================================

The results of the block whose ``ctl_`` values were captured at tick t are on
the lane's output ports after tick t+7, together.

Interpolator control
--------------------

The control values of one block are the phase phi (24 bits), the carry c (1
bit), the parity q (1 bit) and the ratio r (UQ1.15, 16 bits). The block has
``n = P - 1 + c`` outputs, numbered j = 1 to n.

::

    phi12 = phi >> 12
    p1    = (4096 - phi12) * r                  # units of 2^-27 input samples
    p(j)  = p1 + (j - 1) * (r << 12)
    b(j)  = p(j) >> 27                          # tap base, clamped to P
    mu(j) = (p(j) >> 19) & 255                  # 8-bit fraction

The reference model asserts ``b(j) <= P`` before the clamp for every output,
which is the held-window rule of the design review (R1).

The window w holds 3 + P + 1 samples: ``w[0]`` is the last sample of the
previous block, ``w[1..P]`` are the block's samples 0 to P-1, and
``w[P+1..P+3]`` are the first three samples of the next block. Output j
uses ``xm1 = w[b]``, ``x0 = w[b+1]``, ``x1 = w[b+2]``, ``x2 = w[b+3]``.

Farrow filter
-------------

Piecewise-parabolic interpolator with alpha = 1/2 (improved Gardner timing
recovery paper, section 2.1), all values signed::

    s2 = xm1 - x0 - x1 + x2                      # 2 v2, 10 bits
    s1 = -xm1 - x0 + 3 * x1 - x2                 # 2 v1, 11 bits
    t  = (s2 * mu) >> 8
    a  = t + s1
    y  = sat(x0 + ((a * mu) >> 9), 128)          # 8-bit output

Output j is on time when ``(j - 1 + q)`` is even, and a mid sample
otherwise. The on-time outputs of the block go to ``smp_data`` in order,
slot 0 in the lowest byte, and ``smp_count`` gives how many there are.

Gardner detector
----------------

Over the lane's whole output sequence y (all outputs of all blocks, in
order), each on-time output y(k) gives::

    g(k) = y(k-1) * (y(k) - y(k-2))              # 17 bits

where y(k-1) is the mid sample before it and y(k-2) the on-time sample before
that, from the previous block where needed (the lane keeps the last two
outputs of each block). ``ted_error`` is the sum of g(k) over the block's
on-time outputs, as a 20-bit signed value (``tcr_pkg::TED_W``).

Timing loop
-----------

The loop runs in lock-step ticks, indexed by block m. The lane errors of block
k are e0(k) to e3(k). ``f`` (NOM_STEP), the gains KP, KI, KD (signed 8-bit),
r0 (NOM_RATIO), the slope (RATE_SLOPE, signed 16-bit) and DRIFT_HOLD are
copied from the registers when acquisition ends (the seeds need f before m0)
and held for the whole tracking period. With the package shifts SP = 4, SI = 12, SD = 3 and
the limit L = 2^20::

    E(k)     = e0 + e1 + e2 + e3                 # 0 for k <= m0, and el(k) is 0 for k <= m0 too
    mean(k)  = E(k) >> 2
    pterm(k) = sat((KP * E(k)) >> SP, L)
    iinc(k)  = (KI * E(k)) >> SI
    I(k)     = sat(I(k-1) + iinc(k), L)          # I(m0) = 0
    u(k)     = sat(pterm(k) + I(k), L)
    dl(k)    = sat((KD * (el(k) - mean(k))) >> SD, L)   if k >= m0 + DRIFT_HOLD
             = 0                                          otherwise
    step0(k) = f + u(k)                          # NCO
    stepl(k) = f + u(k) + dl(k)                  # lane l

For k < m0 every u, dl and I is 0. The phase accumulators then run, for
m >= m0::

    sum      = phil(m) + stepl(m - 14)
    cl(m)    = sum >> 24                         # carry: the block has P outputs
    phil(m+1)= frac24(sum)
    ql(m+1)  = ql(m) xor (1 - cl(m))             # P - 1 is odd
    nco(m+1) = frac24(nco(m) + step0(m - 14))

The delay of 14 blocks comes from the register stages of the loop, counted in
ticks: lane output at tick 7, top input register 8, sum and mean 9, first
filter stage 10, second filter stage (the step registers) 11, accumulators 12,
``ctl_`` output registers 13 and the lane's input registers 14. Of these, 12
lie between the interpolator output register and the interpolator control
register (the loop latency that the specification limits to 14 cycles), and
the two Farrow stages make up the rest.

The ratio sent with block m is::

    rl(m) = r0 + ((I(m - 16) * slope) >> 24)     # I = 0 before m0

and is the same for all four lanes.

Acquisition and seeding
-----------------------

In acquisition each lane is advanced on its own as its blocks arrive, its
phase accumulator adds f alone, and its outputs are discarded. The top counts,
for each lane, the blocks completed since that lane's last frame marker
(``B(l)``, 11 bits, saturating). The marker block is index 0. Acquisition
ends when every lane has shown a marker since it began and
``max B - min B <= SKEW_LIMIT_BLOCKS`` (105 at P = 10). The reference lane
is the one with the smallest B (the lowest index among equals), and
``dB(l) = B(l) - B(ref)``. The counts are taken once the lanes are in
lock-step, after the ticks already issued have landed. A lane's words cross
into clk_core two blocks at a time, at the first clk_core edge after their
write, so its count trails the capture of its marker by between -1/16 and 1
block, widened by 2J/T at each end when every clk_adcN edge lies within J of
its lane's even grid (T is a block's time: 1,066.7 ps, or 969.7 ps at the
1,100 MHz grade). dB is the markers' skew at the block's pins (between the
clk_adcN edges that capture the marker words) in blocks to within
17/16 + 4J/T blocks, 1.14 blocks at J = 20 ps. The alignment follows from
the dB that SKEW reports. The scheduler then advances all lanes together.

The first tracking block m0 is the reference lane's block with marker index
``N_START`` (32). With ``K = (P - 1) * 2^24 + f``, each lane is seeded at
m0 with::

    D(l)      = dB(l) * K
    phil(m0)  = D(l) mod 2^24
    ql(m0)    = (D(l) >> 24) & 1
    sfirst(l) = ((D(l) >> 24) + ql(m0)) / 2      # symbol index of its first on-time sample
    nco(m0)   = 0

Lane l processes its block with marker index ``N_START + dB(l)`` at m0.
All four lanes then sample the same symbol instants, and symbol index s
means the same transmitted symbol in every lane.

Delay lines
-----------

From block m0 on, each lane's on-time samples get consecutive symbol indices
from ``sfirst(l)``. Symbol s goes to word ``s >> 3`` (ring address
``(s >> 3) mod 128``), slot ``s & 7`` (slot 0 in the lowest byte). A word
is written when its slot 7 is filled. Let C(l) be the index of the word
that lane l is filling. All four rings are read at one common word index R,
starting at ``Rstart = (max sfirst + 7) >> 3``. Word R is read when
``R + 2 <= C(l)`` for every lane, so a read never meets the write of the
same address. R is the index of the next word to be read. A read also waits
for the symbol stage, so it can come up to one word after ``R + 2 <= C(l)``
first holds. Five cycles pass from a ring read to the ``eq_valid`` of the
first word that holds its symbols: the SRAM read, the symbol buffer, two
derotator stages and the framer. No other data-path latency is specified. If ``C(l) - R > 126`` for any lane, the ring would overwrite
unread data, which is a loss of frame.

Symbol words
------------

Each read gives eight symbols per lane. Symbol i of polarization X is lane 0
(I) and lane 1 (Q) at slot i; Y is lane 2 and lane 3. The symbols leave in
index order, P/2 per polarization per word. At P = 10 five reads give
eight words, and the symbols of a read that do not fill a word wait for the
next read.

Phase estimator
---------------

The estimator uses symbol 0 of X and of Y of each word w. For z = I + jQ::

    a  = I*I - Q*Q ;  b = 2*I*Q                  # 17 bits
    a4 = a >> 4    ;  b4 = b >> 4
    c  = a4*a4 - b4*b4 ; d = 2*a4*b4             # z^4
    cs(w) = cX + cY ;  ds(w) = dX + dY
    Sc(w) = sum of cs over words w-15 to w ;  Sd likewise (zero before the first word)
    x0 = sat((-Sc(w)) >> 8, 32768) ;  y0 = sat((-Sd(w)) >> 8, 32768)

The minus sign removes the pi that the fourth power of a QPSK point carries,
so the derotated points stay on the diagonals.

CORDIC vectoring, 18-bit x and y, 16-bit angle z (2^16 is a full turn)::

    if x0 < 0:  x, y, z = -x0, -y0, 0x8000
    else:       x, y, z = x0, y0, 0
    for i in 0..11:
        if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A(i)
        else:      x, y, z = x - (y >> i), y + (x >> i), z - A(i)
    theta4 = z mod 2^16
    A(i) = round(atan(2^-i) * 2^16 / (2 pi))

Divide by four and unwrap, with Theta starting at 0::

    th    = theta4 >> 2    (as a signed 16-bit value)
    diff  = ((th - Theta) mod 2^14), read as signed 14-bit
    Theta = (Theta + diff) mod 2^16

Coefficients ``C = COS[Theta >> 8]`` and ``S = SIN[Theta >> 8]``, where
``COS[k] = round(511 cos(2 pi k / 256))`` and ``SIN`` likewise, rounding
half away from zero. ``rtl/tcr_phase_table.svh`` and the model take the
table from one generator.

The estimate of word w reaches the coefficient register 13 words later, so
word n is derotated by the coefficients of Theta(n - 13), and by C = 511,
S = 0 before that. The estimator's registers advance only when a word enters,
so this holds whatever the gaps between words. The estimator restarts from
zero at every m0.

Derotator and output
--------------------

For each of the P symbols of a word::

    Iout = sat((I*C + Q*S + 512) >> 10, 64)
    Qout = sat((Q*C - I*S + 512) >> 10, 64)

``eq_data`` holds X0 at bits 13:0, then X1 to X(P/2-1), then Y0 to
Y(P/2-1), each symbol with its 7-bit I above its 7-bit Q.
