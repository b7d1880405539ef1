.. ===========================================================================
.. specification.rst
.. ETAWAH-ICIC block specification
.. ===========================================================================

================================================
ETAWAH-ICIC inter-carrier interference canceller
================================================

1 Design
========

The block ``icic`` cancels the Doppler leakage between neighbouring carriers
of an ISDB-T receiver in 4K mode (2,809 active carriers). Two dies each hold
one copy. Each copy forwards its own FFT output over a chip-to-chip link when
the link is enabled. The copy configured as master also receives the
partner's carriers as branch B, windows and tracks both branches, and solves
ten complex taps per carrier over both branches and the neighbours k-2 to
k+2. The copy configured as slave forwards its carriers and keeps its
canceller idle: a slave symbol reaches neither the windows nor the trackers,
and its trailer reports windows 0.

The block is one flat level on IHP SG13G2 at 108 MHz with twelve SRAM macros.
Port names, word formats, registers and ordering rules are given in the
interface specification (ETAWAH-ICIC interface specification). This document
defines the function bit-exactly, the pipeline, memories, clocks, modes, the
floorplan and the power plan.

1.1 Notation
------------

All arithmetic is on two's complement integers. ``sat16(x)`` limits x to
[-32768, 32767] and ``sat32(x)`` to [-2^31, 2^31-1]. ``x >> s`` is an
arithmetic shift right (floor). ``rnd(x, s)`` is ``(x + 2^(s-1)) >> s`` for
s >= 1, computed without overflow. ``bitlen(x)`` of an unsigned x is the
number of bits up to and including its highest set bit (0 for x = 0).
Complex values have a real and an imaginary part of the stated width, and
``conj`` negates the imaginary part (with ``sat16`` where the part is 16
bits). A complex product ``a*b`` is ``(a.re*b.re - a.im*b.im,
a.re*b.im + a.im*b.re)``, exact. Carrier positions outside 0 to NCAR-1 read
as zero wherever a neighbour is taken.

2 Units and pipeline
====================

The table below lists the units. Each is one module in one file, and the
instance names are fixed because the floorplan scripts find them by name.

=============  ==========================  ================  =======================================================
Unit           Instance                    Clock             Function
=============  ==========================  ================  =======================================================
ingest         u_ingest                    clk_core          Parses car_in, feeds branch A and the transmitter
cfg_regs       u_cfg                       clk_core          Registers, counters, symbol contexts
lnk_rx         u_lnk_rx                    lnk_rx_clk, core  Capture, alignment, RX FIFO, CRC check, pairing
lnk_tx         u_lnk_tx                    core and divided  CRC, TX FIFO, serializer, lanes, forwarded clock
window         u_window_a, u_window_b      clk_core          Five-tap cosine-sum convolution, symbol store writes
tracker        u_tracker_a, u_tracker_b    clk_core          Gain and slope per carrier, coefficient store
solver         u_solver                    clk_core          Setup, MRC taps, P passes on NUM_MACS CMAC units
cmac           u_solver.u_cmac[i]          clk_core          One complex multiply-accumulate unit
equalizer      u_eq                        clk_core          Applies the ten taps, reliability
out_port       u_out                       clk_core          Headers, carriers, trailers and read-back on car_out
=============  ==========================  ================  =======================================================

A carrier k of local symbol s enters on car_in and goes to window A, tracker
A and, when the link is enabled, the transmitter. Window A writes its result
Y_A[k] into the symbol store of branch A. Tracker A updates the gain G and
slope S of carrier k in the coefficient store of branch A. The partner's
carriers arrive over the link and go through window B and tracker B in the
same way. The solver reads the coefficients of both branches, forms MRC taps
and refines them in P passes. The equalizer reads the ten windowed samples
Y_A[k-2..k+2] and Y_B[k-2..k+2], applies the taps and sends the carrier to
out_port.

Settings that change per symbol are captured into a symbol context when
ingest accepts the symbol header, and every unit works on symbol s with
context s. The contexts sit in four slots of u_cfg, addressed by a two-bit
sequence number that counts accepted headers.

3 Arithmetic
============

3.1 Window
----------

Branch b uses window w(s) for symbol s, one of four cosine-sum windows
applied as a five-tap convolution across carriers. X[k] is the 14-bit input
carrier (real and imaginary parts alike)::

    Y[k] = sat16(rnd(c0*X[k] + c1*(X[k-1] + X[k+1]) + c2*(X[k-2] + X[k+2]), 12))

The coefficients are Q14. The leakage factor lambda enters the solver.

==  ===========  ======  ======  ====  ======
w   Window       c0      c1      c2    lambda
==  ===========  ======  ======  ====  ======
0   rectangular  16384   0       0     2608
1   Hamming      8847    -3768   0     1638
2   Hann         8192    -4096   0     1311
3   Blackman     6881    -4096   655   983
==  ===========  ======  ======  ====  ======

Windows 1 to 3 confine the leakage of a fast-changing channel, but they
attenuate the carriers near the symbol edges, so even exact taps reach
only about 14, 8 and 5 dB on a channel without Doppler. The threshold
reset values therefore keep the rectangular window except at high slope.
The window of a symbol is the context's override when ``win_ovr_en`` is
set. Otherwise it follows the slope metric m of the branch's previous
completed symbol (section 3.2): 0 if m < THR1, else 1 if m < THR2, else 2 if
m < THR3, else 3. A symbol whose history count h (section 5.3) is 0 takes
m = 0. The tracker of the branch makes this choice when it starts the
symbol and keeps it in ``win_sel[s]`` for the window, the solver and the
trailer.

3.2 Tracker
-----------

The tracker of branch b reads the unwindowed carriers of the symbol in
order. For a pilot carrier (pilot flag set) the measured gain is::

    M[k] = sat16(4 * X[k])       polarity 0
    M[k] = sat16(-4 * X[k])      polarity 1

A hold register keeps the most recent pilot measurement of the current
symbol. Carrier k has a measurement Mh[k] if some pilot j <= k of the
symbol has been seen, and Mh[k] is then M[j] of the latest such j. The hold
is empty at the start of each symbol.

The history count h of the branch (0, 1 or 2, section 5) is taken at the
start of the symbol. With G and S the stored values of the previous symbol,
the new values G' and S' are:

======  ===============================  =====================================
h       Carrier with Mh                  Carrier without Mh
======  ===============================  =====================================
0       G' = Mh, S' = 0                  G' = 0, S' = 0
1       G' = Mh, S' = sat16(Mh - G)      G' = sat16(G + S), S' = S
2       see below                        G' = sat16(G + S), S' = S
======  ===============================  =====================================

For h = 2 with a measurement, with a = ALPHA and b = BETA of the context::

    P  = sat16(G + S)
    e  = Mh - P                      (17 bits)
    G' = sat16(P + (e >> a))
    S' = sat16(S + (e >> b))

With h = 0 the stored values are not read, so the unknown contents after
reset never reach the result. The slope metric of the symbol is the sum,
over its pilot carriers, of ``|S'.re| + |S'.im|`` (32 bits, saturating),
and ``m = min(65535, sum >> 8)``.

3.3 Solver setup
----------------

The solver models each windowed sample as a sum over three transmitted
carriers, ``Y[b,i] = a[b,i,-1]*x[i-1] + a[b,i,0]*x[i] + a[b,i,+1]*x[i+1]``.
The coefficients hold the window's own spreading of the gains (c0 and c1 of
the window w_b that branch b uses in this symbol) and the first-order
Doppler leakage q of the slope, reduced by the window's lambda and turned
by -j as a linear gain change within the symbol leaks through the DFT. The
window's c2 term is left out of the model. With ``g[b,i] = G[b,i]``, the
noise term ``sigma2 = NOISE << 8`` (unsigned), and each part taken
separately::

    v[b,i]    = (lambda(w_b) * S[b,i]) >> 14
    q[b,i]    = (v[b,i].im, -v[b,i].re)
    a[b,i,0]  = (c0(w_b) * g[b,i]) >> 14
    a[b,i,+1] = ((c1(w_b) * g[b,i+1]) >> 14) + q[b,i]
    a[b,i,-1] = ((c1(w_b) * g[b,i-1]) >> 14) - q[b,i]

g is zero at positions outside 0 to NCAR-1, and every a of such a position
is zero. a[b,i,0] is 16 bits a part, so conj limits an imaginary part of
-32768 to 32767. a[b,i,+1] and a[b,i,-1] are 15 bits a part, since c1 of at
most 4,096 and lambda of at most 2,608 in magnitude keep each part within
8,192 + 5,216 = 13,408. Each branch has its own normal equations, whose
entries follow exactly::

    D[b,i] = |a[b,i,-1]|^2 + |a[b,i,0]|^2 + |a[b,i,+1]|^2
    E[b,i] = conj(a[b,i-1,0]) * a[b,i,-1] + conj(a[b,i-1,+1]) * a[b,i,0]
    F[b,i] = conj(a[b,i-2,+1]) * a[b,i,-1]

E[b,i] is the entry R_b(i-1, i) and F[b,i] the entry R_b(i-2, i). For
carrier k each branch has its own step exponent::

    L_b     = bitlen(max over i = k-2..k+2 of D[b,i] + sigma2)
    e_b     = L_b + 1
    s_b     = max(e_b - 14, 0)
    e_eff_b = s_b + 14

The ten taps of carrier k are numbered t = 5*b + (m + 2) for branch b
(A = 0, B = 1) and neighbour m = -2..2. The pass matrix T has 38 entries,
all Q14 and 16 bits a part, built with ``-(v >> s_b)`` taken part by part
and limited by sat16:

==============================  ===============================================
Entry                           Value
==============================  ===============================================
T(t, t)                         sat16(16384 - ((D[b,k+m] + sigma2) >> s_b)), im 0
T(t, t+1), m' = m + 1           -(E[b,k+m+1] >> s_b)
T(t, t-1), m' = m - 1           -(conj(E[b,k+m]) >> s_b)
T(t, t+2), m' = m + 2           -(F[b,k+m+2] >> s_b)
T(t, t-2), m' = m - 2           -(conj(F[b,k+m]) >> s_b)
==============================  ===============================================

Row t holds the columns of its own branch with ``|m' - m| <= 2`` in rising
m'. Rows have 3, 4, 5, 4 and 3 entries for m = -2..2, 19 per branch and 38
in all. The offset vector uses the MRC weight beta_b of each branch, with
den, L and r of section 3.4, and ``sh(x, n)`` meaning ``x << n`` for n >= 0
and ``x >> -n`` for n < 0::

    beta_b    = min(32767, (|a[b,k,0]|^2 * r) >> L)
    p[b, 0]   = conj(a[b,k,0])
    p[b, -1]  = conj(a[b,k-1,+1])
    p[b, +1]  = conj(a[b,k+1,-1])
    p[b, +-2] = 0
    c[t]      = sat16(sh(p[t] * beta_b, 10 - e_eff_b))     (each part)

For each branch this is a Richardson step
``w_b' = w_b - mu_b*(R_b*w_b - beta_b*p_b*2^25)``, with mu_b = 2^-e_eff_b
and beta_b in Q15. R_b is the exact Gram matrix of the branch's five-sample
model plus sigma2 on its diagonal, so it is positive definite for NOISE of
1 or more. A row sum of
``|R_b|`` is at most about 2.7 times its diagonal for the Hann window, so mu_b
times the largest eigenvalue of R_b stays below 1.4, and the passes
converge. Each branch's fixed point cancels its own leakage towards the
target beta_b*x. The weights beta_A + beta_B are close to 1 and combine
the branches as the MRC taps do, and the fixed point stays within a few
LSB of the MRC taps when there is no leakage.

3.4 MRC taps
------------

The starting taps of carrier k are zero except the centre tap of each
branch. Taps are scaled so that a tap of 2^25/a carries a unit carrier::

    den  = |a[A,k,0]|^2 + |a[B,k,0]|^2 + sigma2      (unsigned)
    L    = bitlen(den)
    d16  = (den << (34 - L)) >> 18                    (16 bits, top bit set)
    r    = min(floor(2^31 / d16), 65535)
    sh   = L - 10
    w[b,0] = sat16(rnd(conj(a[b,k,0]) * r, sh))       sh > 0
    w[b,0] = sat16((conj(a[b,k,0]) * r) << -sh)       sh <= 0

For den = 0 every tap and both weights are zero. The scale keeps the taps
within 16 bits down to ``|a[b,k,0]|`` = 1,024.

3.5 Passes
----------

A pass computes new taps from the taps of the previous pass, row by row::

    acc = c[t] << 14
    for each column j of row t, in row order:
        acc = sat32(acc + T(t, j) * w[j])             (each part)
    w'[t] = sat16(rnd(acc, 14))

The context's pass count P (0 to the pass maximum) sets how many passes
run. P = 0 leaves the MRC taps.

3.6 Equalizer and reliability
-----------------------------

The output carrier accumulates the ten products in tap order::

    acc = 0
    for t = 0..9:  acc = sat32(acc + w[t] * Y[b, k+m])   (each part)
    out = sat16(rnd(acc, 13))
    rel = min(255, (|g[A,k]|^2 + |g[B,k]|^2) >> 20)

3.7 Local-only carriers
-----------------------

A carrier is local-only when its symbol does not use the remote branch
(section 5), or from the carrier at which the solver gives up the remote
branch to the end of the symbol. For a local-only carrier every g[B,i],
q[B,i] and Y[B,i] is zero, hence every a[B,i,d] and beta_B, so that the B
taps stay zero and no unknown store contents reach the output.

4 Pass schedule
===============

Each CMAC unit holds one carrier at a time and runs its P passes back to
back. Carrier k goes to unit k mod NUM_MACS, and the units start their
carriers in turn. A unit takes one product per cycle, so its accumulator,
a 32-bit complex add with saturation, closes in one cycle. Rows run in tap
order within a pass, and every row of pass p+1 reads taps of pass p only,
so the unit holds two tap sets when the pass maximum is above 1. With a
pass maximum of 1 the only pass reads the MRC taps, and the unit holds a
single tap set, which the RTL builds from NUM_MACS. A row reads taps of
its own branch only, and the last of them that row 0 of pass p+1 needs
(tap 2, the end of row 2) is written 26 cycles before that row starts,
less the unit's pipeline latency. The unit therefore never waits between
passes. A unit loads its next carrier only after the equalizer has taken
the final taps of the previous one.

With M = NUM_MACS and P passes, and one cycle for a unit to load its next
carrier, the array needs (38*P + 1)/M cycles per carrier. The pass maximum
is the largest P with ``P*38*2809/M + 1500 <= 56133``, where 1,500 cycles
cover the pipeline fill and drain of a symbol. With carriers at the rate of
the shortest guard interval and car_out ready, a symbol of 2,809 carriers
must leave car_out within 56,133 cycles of its first carrier there, to
which a wait for the remote branch (section 5.2) may add up to 2,500
cycles, and in either case within 59,133 cycles of the acceptance of its
first carrier on car_in. Both figures count to the acceptance of its last
carrier on car_out. The table
gives the steady state for a symbol of 2,809 carriers, from the schedule
model (model/schedule.py).

==========  =========  ==================
NUM_MACS    P max      Cycles per carrier
==========  =========  ==================
3           1          13.0
9           4          17.0
10          5          19.1
14          7          19.1
==========  =========  ==================

The setup (section 3.3) takes at most 16 cycles per carrier. Where
(38*P + 1)/M is shorter, the setup sets the rate, which stays within the
19.98 cycles per carrier of the shortest guard interval.

The first full synthesis (NUM_MACS = 10) gave 11,724 cells a CMAC unit and
74,770 for the rest of the block, so three units come nearest the
estimate of 110,000 cells, and the block is built with NUM_MACS = 3. Its
pass maximum is 1, the array needs 13.0 cycles per carrier, and the setup
sets the rate at 16 cycles per carrier, 44,944 cycles for a symbol of
2,809 carriers.

5 Remote branch
===============

5.1 Pairing
-----------

Local and remote symbols are paired by the symbol index in their headers.
The receiver decides each remote symbol start when it reaches the head of
the RX FIFO. It compares the start's index with the local master symbols
with link_en set that ingest has accepted, the solver has not finished and
no other remote symbol has taken, and with the newest local index, which is
that of the last local symbol start of either role accepted since rst_n,
however many earlier symbols are still in flight. Indices compare modulo
2^16, and an index is newer than another when it is 1 to 32,767 ahead of
it. The table gives the outcome, with the rows taken in order.

=================================================  ==========================================
Remote symbol start                                Outcome
=================================================  ==========================================
Index of such a local symbol                       Paired with it, or with the oldest of two
                                                   such symbols of that index
No local symbol start accepted since rst_n         Held in the RX FIFO
Index newer than the newest local index by 1       Held in the RX FIFO
Any other index                                    Discarded with its words
=================================================  ==========================================

A held start is decided again whenever the local symbols change. A start
held one ahead meets a local symbol start of its own index, which pairs it
or discards it, or one beyond it, which discards it. The RX FIFO therefore
waits for at most one local symbol start with a new index, about one
symbol period while car_in carries symbols, and never for a local index
that is further ahead. After a reset of this die the first local symbol
start decides a start that arrived before it. A lead of one symbol is
enough because the partner's symbols run at the same rate, and a remote
symbol of 2,809 carriers held for longer than the receiver takes to fill
loses words, so a larger lead could not pair whole symbols.

The receiver holds at most 258 remote words that pairing has not yet
taken. The RX FIFO holds 256 of them. The read side fetches ahead, so one
more word waits in the macro's read output and one in the head register,
where a held start waits for its decision. A word that arrives while all
258 are held is dropped and counted in LINK_DROPS (bench run pairing,
run bench_rx_capacity_1). The partner has no flow control, and the words
of a held symbol keep coming at the carrier rate.

A discarded start and the words of its symbol are dropped without a count
in LINK_DROPS. A slave discards every remote symbol, and counting their
words would saturate LINK_DROPS within a few symbols. Remote words outside
a symbol and remote carriers beyond the local NCAR are dropped and
counted. The CRC check covers every carrier word of the remote symbol,
those beyond the local NCAR included. A paired remote symbol whose CRC
word or a new remote symbol start arrives before its NCAR carriers is
incomplete, and the zero carriers that complete it for branch B (section
8.2) are never used as remote data.

Remote carrier k of a paired symbol s is written into the stores of branch
B once the equalizer has read carrier k+3 of symbol s-1, the rule of the
local branch, and the solver has finished symbol s-1. Once the solver is
on s, a car_out stall therefore never leaves branch B short of branch A.
The history count of branch B that tracker B uses for s is the one left by
the end of symbol s-1.

5.2 Use and deadline
--------------------

Symbol s uses the remote branch when its context has master and link_en set
and the history count of branch B is 2 when the solver starts s. The solver
starts s only after the end of s-1, so that this count includes the outcome
of s-1's remote symbol. Carrier k of such a symbol waits until remote
carriers up to min(k+4, NCAR-1) are in the stores of branch B when window B
of the symbol is the Blackman window (window 3), and up to min(k+3, NCAR-1)
for every other window. a[B,k+2,+1] reads G[B,k+3], and Y_B[k+2] takes
X_B[k+4] through c2. The symbol's end waits for the remote CRC result. The
solver gives up the remote branch of the symbol when, while it waits for
remote data, the stores of branch A hold 125 or more carriers of the symbol
beyond those of branch B (about 2,500 cycles at the shortest-guard carrier
rate), when a single wait has lasted 2,500 cycles, or at once when the
paired remote symbol has ended incomplete (section 5.1) before the carrier
it waits for. A cycle in which the receiver holds a remote carrier back
until the equalizer has read the carriers of the previous symbol that it
replaces (section 5.1) is not counted in a wait. A car_out stall, not the
link, then holds branch B, and with window 3 branch B needs one carrier
more than branch A holds. The carrier it was waiting for and every later
carrier of the symbol are then local-only, and the receiver drops the rest
of that remote symbol. The remote branch may therefore trail the local
branch by about 2,500 cycles in all, however the waits fall, and a steady
remote lag below that costs nothing: the solver, which needs 19.1 cycles
per carrier, only idles until each remote carrier arrives. A symbol that does not use the
remote branch never waits for remote carriers. Its end waits, by the same
single-wait limit, for the CRC result of a remote symbol that is paired
with it and already streaming, so that the history count can rise. A wait
that runs out gives up the remote branch.

5.3 History count
-----------------

Each branch has a history count h of 0, 1 or 2. The count of branch A is
cleared by rst_n and by a symbol whose role or NCAR differs from the
previous symbol's, a slave symbol that never reaches tracker A included,
and rises by one (up to 2) when tracker A completes a symbol. The second
rule keeps a symbol that grows NCAR from reading coefficient store
positions that the previous symbol never wrote. The count of branch B is
cleared by rst_n, by lnk_rx_rst_n (section 7), by a CRC failure of a paired
symbol, by a symbol that ends without a complete paired remote symbol, by a
give-up and by a symbol whose role or NCAR differs from the previous
symbol's. It rises by one (up to 2) at the end of a symbol whose paired
remote symbol was complete, passed its CRC and was not given up. The STATUS
register shows each count at 2 as "history valid" (bits 0 and 1), and bit 0
reads 0 at the latest when the trailer of a symbol that cleared the count
of branch A has left car_out.

5.4 Recovery after a reset
--------------------------

A reset of either die needs no lnk_rx_rst_n. The word that the reset die's
transmitter cut short is dropped by the partner's framing (interface
specification, section 5.4). At the master the remote symbol in progress
is given up within the remote deadline of section 5.2, or is ended
incomplete by the next remote symbol start, and clears the history count
of branch B. When the master itself is reset, rst_n clears the count.
Let s be the first symbol that both dies forward after the reset die's
link has started again. The table gives the first symbol that uses branch
B again, provided that s and the symbols after it arrive complete, pass
their CRC and meet the remote deadline.

=============  ======================================================  ===========
Die reset      Remote symbol s                                         Branch B
=============  ======================================================  ===========
Slave          Paired with local symbol s, held at most until its      s+2
               local start
Master         Paired with local symbol s, held at most until its      s+2
               local start
Master         Lost to a full RX FIFO because it arrived ahead of      s+3
               local symbol s, while a remote start from before s
               waited for the master's first local symbol start for
               longer than the receiver takes to fill (258 remote
               words, about 5,200 cycles)
=============  ======================================================  ===========

Symbols s and s+1 raise the count to 2, so s+2 uses branch B, as the third
symbol after a start-up does. In the last case symbol s+1 is the first
paired one.

6 Memories
==========

The twelve macros are kit macros behind one wrapper module per macro type,
with the macro instance ``u_macro`` inside. All BIST pins are tied inactive
and A_DLY and B_DLY are tied to 1. Every read path is registered at the
macro.

=================  ================================  =====  =============================  ============================================
Store              Macro                             Count  Instances                      Contents
=================  ================================  =====  =============================  ============================================
Symbol store       RM_IHPSG13_1P_1024x64_c2_bm_bist  4      u_sym_a0, u_sym_a1,            Y[2w] and Y[2w+1] in word w, word w in
                                                            u_sym_b0, u_sym_b1             macro w mod 2 at address w div 2
Coefficient store  RM_IHPSG13_1P_1024x64_c2_bm_bist  6      u_gs_a0..2, u_gs_b0..2         G.re, G.im, S.re, S.im of carrier k in macro
                                                                                           k mod 3 at address k div 3
RX FIFO            RM_IHPSG13_2P_256x32_c2_bm_bist   1      u_rxfifo_ram                   Link words, written on lnk_rx_clk
TX FIFO            RM_IHPSG13_2P_256x32_c2_bm_bist   1      u_txfifo_ram                   Link words, read on the TX lane clock
=================  ================================  =====  =============================  ============================================

A 64-bit word holds its four 16-bit fields from bit 63 down in the order
given. The equalizer reads a symbol store word in the cycles the window
leaves free.

6.1 Coefficient store timing
----------------------------

Every input of a coefficient macro comes straight from a port register of
its tracker (``port_men_q``, ``port_wen_q``, ``port_ren_q``,
``port_addr_q`` and ``port_din_q``, one set per macro), and the layout
places these registers beside the macro pins. Three macros of one branch
let the tracker read one carrier and write another in the same cycle, so
it takes one carrier a cycle. The solver reads the same macros in the
cycles the tracker leaves free.

The table gives the steps of carrier k, taken from the stream in cycle T.

=====  ==================================================================
Cycle  Step
=====  ==================================================================
T+1    Read of G and S decided (stage 1), skipped for h = 0
T+2    Read at the macro pins
T+4    Stored word in the capture register, update (stage 4)
T+5    Position reported, with the window choice at a first carrier, and
       write decided (stage 5)
T+6    Write at the macro pins, or up to two cycles later
=====  ==================================================================

The write reaches its macro four cycles after the read. After a gap in a
burst it can meet the read of carrier k+3 in the same macro, and at a
symbol start the read of a new symbol's carrier. The read goes first and
the write waits in a late slot of one entry until its macro is free, which
takes at most two cycles. The window choice of a symbol is made at its
first carrier's stage 4 from the metric with the carrier then in stage 5
added, so that a symbol that follows the one before without a gap still
sees its last pilot.

7 Clocks, resets and modes
==========================

=============  ==============================  =========  =========================================
Clock          Source                          Period     Notes
=============  ==============================  =========  =========================================
clk_core       port clk_core                   9.259 ns   Main clock, 108 MHz
lnk_rx_clk     port lnk_rx_clk                 37.037 ns  Forwarded by the partner, both edges used
lnk_tx_clk     toggle register, port           37.037 ns  clk_core / 4, forwarded with the lanes
lnk_tx_clk_*   divider and mux in u_lnk_tx     18.518 ns  Lane clock, clk_core / 2
=============  ==============================  =========  =========================================

``rst_n`` resets the whole block. It is asserted asynchronously everywhere
except in the transmitter's clock divider and forwarded-clock register, and
released through a reset synchronizer in each clock domain. In the
transmitter the synchronized reset reaches the lane registers at a rising
edge of the lane clock, which sends a low beat in place of the rest of the
word on the lanes. The sequence then lets a high phase of lnk_tx_clk finish,
stops lnk_tx_clk low, and only then clears the divider, so that the partner
never receives a short pulse.

The transmitter also stops when MODE bit 1 is clear and nothing is left to
send. The divider then stops only after a park, a rising edge of the lane
clock at which the lane side found no word, no trailing pair and MODE bit
1 clear in its own copies, and sent a low beat. The clk_core side decides
the stop from the same copies, so the lane side never starts a pair that
the divider then cuts, and a late edge of the transmitter's clock gate
falls where lnk_tx_clk is already low. The park also clears the count of
idle pairs, so that the next start sends two again. Both stops keep the
phase rule of the interface specification, section 5.1.

``lnk_rx_rst_n`` resets the receiver alone. In the lnk_rx_clk domain it
clears the capture, alignment and FIFO write logic asynchronously. In
clk_core it acts as a synchronous flush, asserted and released through a
two-flop synchronizer: the read side of the RX FIFO is emptied, a remote
symbol in progress is given up, and the history count of branch B is
cleared, whatever the state of the clock gates. A low level of three
clk_core cycles, the shortest that the interface specification allows
(section 5.2), gives a flush of at least two. The solver takes the give-up
in whatever step of a carrier the flush finds it while it reads branch B,
so the carrier in progress and every later carrier of the symbol are
local-only. The synchronized write pointer passes one more flop than the
flush, so the flush always arrives first. The local branch keeps running. A
reset of either die needs no lnk_rx_rst_n (section 5.4).

Neither reset lets a port accept a transfer while the logic behind it is in
reset: car_in_ready is low during rst_n and for four cycles after its
release (the reset synchronizer's two and two of ingest), and link words
received during lnk_rx_rst_n are dropped. The first word is taken at the
fifth rising edge after the release. In test mode, where the synchronizer
passes rst_n, car_in_ready is low for two cycles after the release.

=====  ================================================  =====================================
Mode   Held                                              Clocks
=====  ================================================  =====================================
func   test_mode = 0, scan_en = 0                        All of the above
shift  test_mode = 1, scan_en = 1, rst_n = 1,            clk_core at 40 ns reaches every flop
       lnk_rx_rst_n = 1
=====  ================================================  =====================================

In test mode a clock mux selects clk_core for the lnk_rx_clk domain and for
the lane clock, every clock gate is held open by its test enable, and every
reset synchronizer passes its reset pin, so that shifting through the
synchronizer flops never resets a domain. Every flop is on one of 16 scan
chains, and no chain ends on a synchronizer's first stage.

The chains are stitched by place after the first global placement. The
ten flops that capture the receiver's lanes and frame on the falling edge
of lnk_rx_clk take the falling edge of clk_core in test mode. They head
one chain, so that the edge changes once along it, from falling to
rising, and the rising-edge flop after them captures half a shift cycle
after they launch. The chains need no lockup latch, and shift setup is a
real slack on every chain.

During shift the tester holds every functional input static, so the shift
constraints hold them by case analysis and time only the scan ports
against their budgets. Every output keeps its budget of 0 to 10 ns, and
with it its hold check. The layout repairs shift hold together with func
hold at the fast corner, in one round on the extracted wires that ends
with func setup, so that no round of shift alone runs after the last func
timing. Hold is repaired to the sign-off margin, except at the SRAM
inputs, which keep 0.1 ns more at the fast corner.

8 Internal interfaces
=====================

8.1 Sequence numbers and progress
---------------------------------

Every accepted symbol start gets the next two-bit sequence number s and a
context slot of that number in u_cfg (``ctx_q[s]``, ``ctx_valid[s]``).
Ingest takes a slot only while it and the slot after it are free, so at
most three symbols are held at once, and out_port frees a slot after the
symbol's trailer and read-back words. With all four slots in use, a
skipped slave symbol could let a producer report the same two-bit number
as the symbol still in the equalizer. The index of a symbol start reaches
u_cfg on reg_wdata together with ctx_push. Every unit takes the symbols in
sequence order, a slave symbol included (which the solver and the
equalizer skip in one cycle).

A producer of stored data reports its progress as ``prog_seq`` and
``prog_pos``: every symbol before prog_seq is finished, and positions 0 to
prog_pos-1 of symbol prog_seq are written and can be read. A finished
producer moves to the next number with prog_pos = 0. The equalizer reports
``eq_seq`` and ``eq_pos`` the same way for the carriers it has sent.

A producer may write carrier k of symbol s into a store only when
``s == eq_seq``, when ``s == eq_seq + 1`` and ``eq_pos >= k + 4``, or when
``s == eq_seq - 1`` (a given-up remote symbol completed with zero carriers
after the equalizer has moved on, whose positions nothing reads). A
finished producer moves its prog_seq into the next slot only once that
slot's context is valid, so a producer is never more than two symbols
ahead of the equalizer and the two-bit numbers cannot alias. Ingest
applies the write rule to branch A and lnk_rx to branch B, so the windows
and trackers need no check of their own.

8.2 Streams
-----------

A branch stream (``*_valid``, ``*_ready``, ``*_data``, ``*_pos``,
``*_seq``) carries carriers 0 to NCAR-1 of symbol s in order, with the
context taken from ``ctx_q[s]``. Branch A's window and tracker take each
carrier in the same cycle (the ready of the stream is the AND of both).
Lnk_rx sends branch B the same way, completing a given-up or incomplete
remote symbol with zero carriers, so that the window and tracker of branch
B always see whole symbols.

8.3 Read services
-----------------

The window and the tracker own their macros and serve reads for the
equalizer and the solver. A read request (``rd_req``) is taken in a cycle
with ``rd_ack`` high. The owner's own accesses come first, so the reader
retries until acknowledged.

The window takes a word number (``rd_word``) and gives its data with
``rd_valid`` exactly two cycles after the acknowledge. The tracker takes
the macro and the address of position j (``rd_bank`` = j mod 3 and
``rd_addr`` = j div 3), which the solver counts beside its position, so
that no arithmetic on the position lies before the acknowledge. The request
passes the port registers (section 6.1), and its data comes with
``rd_valid`` exactly three cycles after the acknowledge.

The tracker reports a position before its write has reached the macro. A
write that has not yet gone keeps its macro busy, so a read that the
report allows always returns the new word.

8.4 Clock gates
---------------

The coarse clock gates take enables that u_cfg registers on clk_core from
each unit's ``wake`` output. A unit raises wake while it holds work or
state that is not idle. u_cfg opens a gate while its unit is awake, while
the reader of its stores is awake (the trackers for the solver, the windows
for the equalizer), while any context slot of a master symbol is valid, and
during rst_n. The receiver's core side is also open while MODE bit 1 is
set, and the transmitter while its own wake is high. A unit on a gated
clock ANDs every ready or acknowledge that it gives to another unit with
its ``clk_en`` input, which is the enable of the current cycle, so that no
transfer is taken in a cycle without a clock edge.

Behind the coarse gates, the wide register banks that load seldom have
bank gates of their own inside their unit, each through the cell_clock_gate
wrapper with test_mode as its test enable. Each bank keeps its load enable,
and the gate's enable covers every load, so the function is the same with
the gate held open (test_mode = 1). A gate's enable comes from registers
through at most a short decode. Where the load enable itself waits on
longer logic, the gate takes a wider enable from registers, as given in
the table below.

=======================================  ==========  =====================================
Gate                                     Registers   Enable
=======================================  ==========  =====================================
``u_cmac[i].u_bank_cg_operands``         804         setup result valid and unit i next
``u_cmac[i].u_bank_cg_taps``             320         write-back of a tap row
``u_solver.u_bank_cg_tap_w``             320         a unit result ready, or a P = 0 carrier
``u_solver.u_bank_cg_fetch_a``, ``_b``   64 each     read data of branch A or B
``u_solver.u_setup.u_bank_cg_history``   2,428       window shift at the end of a step
``u_tracker_*.u_bank_cg_st1``            46          carrier taken
``u_tracker_*.u_bank_cg_hold``           32          pilot in stage 1
``u_tracker_*.u_bank_cg_late``           76          write in stage 5
=======================================  ==========  =====================================

Register counts are bits of the RTL at NUM_MACS = 3. With two tap sets
the tap gate drives 640 registers.

8.5 Remote control
------------------

The solver reports ``sol_seq`` (the symbol it is on, as a progress number),
a pulse ``sol_end`` with ``sol_end_seq`` when a symbol's end is complete
and the history count is updated, and a pulse ``giveup`` with
``giveup_seq``. Lnk_rx reports ``rb_paired`` with ``rb_seq`` while a remote
symbol is paired with local symbol rb_seq and streaming, and a pulse
``rb_done`` with ``rb_crc_ok`` and ``rb_complete`` when that remote symbol
has ended (its CRC word taken, or given up and completed with zero
carriers). The solver keeps the history count of branch B and gives it to
tracker B on ``hist_b``.

9 Floorplan
===========

The die is a rectangle of 3,200 x 2,000 um (6.400 mm2, aspect 1.60) with a
10 um core inset, so the core is 3,180 x 1,980 um. Its long south edge faces
the die edge at the link pads. The outline goals are a die area of at most
6,500,000 um2 and an aspect ratio of 1.59 to 1.61. Section 11.2 derives the
outline from the placed cell area.

9.1 Macro placement
-------------------

Each branch keeps its five 1024x64 macros in a column on its own side,
branch A at the west edge and branch B at the east edge, next to its window
and tracker. A macro's pins lie on its bottom edge in R0 and on its top edge
in MX. No macro is rotated by 90 degrees, because the Metal4 supply pins of
every macro must cross the Metal5 straps of the grid. The table gives the
order of each column from the south edge of the core.

=====  ========  ========  ======  ========  ==============================================
Order  Branch A  Branch B  Orient  Pin edge  Space below the macro
=====  ========  ========  ======  ========  ==============================================
1      u_sym_a0  u_sym_b0  MX      north     None, the macro stands on the core's south edge
2      u_sym_a1  u_sym_b1  R0      south     Pair channel shared with the macro of order 1
3      u_gs_a0   u_gs_b0   MX      north     The side halos of the macros of orders 2 and 3
4      u_gs_a1   u_gs_b1   R0      south     Pair channel shared with the macro of order 3
5      u_gs_a2   u_gs_b2   R0      south     Single channel, and the macro stands at the
                                             core's north edge
=====  ========  ========  ======  ========  ==============================================

A pair channel lies between two pin edges that face each other, and a
single channel serves one pin edge. The pair channels are 102.02 um deep
once the macros are snapped to the row grid, as in release 1.2, and the
single channel takes what the core height leaves. The three coefficient
stores of a branch thus face two neighbouring channels.

The core holds 523 rows, 1,976.94 um. The table gives the column from the
south edge of the core.

===============================================  ===========
Item                                             Height (um)
===============================================  ===========
Five 1024x64 macros, 336.46 um each              1,682.30
Two pair channels                                204.04
Side halos of the macros of orders 2 and 3       22.64
Single channel                                   64.22
Above the macro of order 5, up to the last row   3.74
Core rows                                        1,976.94
===============================================  ===========

The flow asks for a single channel of 65 um, which the row grid makes
64.22 um. The single channel carries the 141 bus nets of one macro (64
read data, 64 write data, 10 address and three enable nets). At the 3.8
horizontal tracks per micron of depth that run floorplan_columns estimates
after the global router's reserve and the Metal5 straps, it offers about
245 tracks, so its bus takes about 58% of the mouth. Its depth holds the
25 um pin keep-out, the four register rows of section 6.1 (15.12 um) and
the 10 um side halo of the macro below, and leaves 14 um of rows. A pair
channel carries 282 bus nets on about 390 tracks, the same as in release
1.2. Run floorplan_columns saw a 97 um pair channel overflow, so the
height that the smaller die takes comes from the single channel, which
was 79.34 um deep in release 1.2.

The two 256x32 FIFOs stand on the south edge in MX, with their pins to the
north and the link gap of 184.69 um between them. The TX FIFO
(u_txfifo_ram), which takes branch A's carriers, stands west of the gap,
and the RX FIFO (u_rxfifo_ram), which feeds branch B, east of it. Their
side halos meet those of the columns. The registers that capture and
launch the link lanes, their port buffers and the receive clock mux are
fenced at the foot of the gap, in a region 40 um high between the FIFOs'
side halos. At the gap of 184.69 um that region is 164.69 um wide
(6,588 um2). In release 1.2 it held 62 cells of 2,248 um2, so it stays
about a third full, and the 20 lane, clock and frame pins of the link fit
in the 124.69 um that the 30 um pin clearance leaves. The north edge between the two columns
holds no macro and is kept for the clock, reset and scan pins and for the
root clock gates of section 10. The rest of the logic is placed in the
band between the columns.

Halos are 10 um on macro edges without pins and 25 um on pin edges, and no
cell stands in them. A soft placement blockage covers every pin channel, so
that global placement keeps logic out of it. Only the read capture and port
registers, which are fixed beside the macro pins (section 6.1), and repair
buffers stand in a channel.

A pair channel carries the buses of two macros, which are 64 read data,
64 write data, 10 address and three enable nets each, 282 nets in all. Its
horizontal layers are Metal3 and Metal5. The estimate of run
floorplan_columns gives about 370 horizontal tracks at the mouth of a
97 um pair channel, after the global router's reserve and the Metal5
straps, so the buses alone take about three quarters of the mouth. The
built pair channels are about 102 um deep and give a few tracks more. A
mouth therefore leaves little room for logic, and the channels are kept
free of it.

9.2 Utilization
---------------

Utilization is the placed netlist's standard-cell area, scan flops
included and before the clock tree and repair, over the core area less
the macros and their halos, as a flow's core utilization is set. The core
area is that of the standard-cell rows, and the soft blockages over the pin
channels count as free core. The target is 62% within 1 point. The density
after the clock tree and repair is reported beside it.

The spare cells of section 12 are placed cells and count in the
utilization, and their area is reported apart. The floorplan check judges
the target on every die. Release 1.2 kept the die of release 1.1.1, which
its smaller netlist filled to 59.5%, and that layout fails the check.

The table gives the areas of the built floorplan, measured on the placed
netlist with scan and spares (run layout_2).

==========================================  ============
Item                                        Area (um2)
==========================================  ============
Core rows, 3,179.52 x 1,976.94 um           6,285,720
Ten 1024x64 macros (784.48 x 336.46 um)     2,639,461
Two 256x32 macros (702.83 x 136.97 um)      192,533
Halos inside the core                       324,830
Core less macros and halos                  3,128,896
Standard cells, spares included             1,953,242
Spare cells                                 33,460
Utilization                                 62.4%
Density after the tree and repair           63.0%
==========================================  ============

9.3 Pins and layers
-------------------

Pins follow the sides of the interface specification, section 1. The table
gives the region of each group on its side.

=====  ==========================================  ==================================================
Side   Pins                                        Region
=====  ==========================================  ==================================================
North  scan_in[0..5], scan_out[0..5]               West third of the edge between the columns
North  clk_core, rst_n, lnk_rx_rst_n, test_mode,   Middle third
       scan_en, scan_in[6..10], scan_out[6..10]
North  scan_in[11..15], scan_out[11..15]           East third
West   car_in_data, car_in_valid, car_in_ready     Mouth of the pair channel of u_sym_a0 and u_sym_a1
East   car_out_data, car_out_rel, car_out_hdr,     Mouth of the pair channel of u_sym_b0 and u_sym_b1
       car_out_valid, car_out_ready
South  lnk_tx_clk, lnk_tx_d, lnk_tx_frame          West half of the link gap
South  lnk_rx_clk, lnk_rx_d, lnk_rx_frame          East half of the link gap
=====  ==========================================  ==================================================

The north and south pins stand at least 30 um clear of the macros beside
them, and the west and east pins 12 um clear of the macros that bound their
channel. Each scan port takes the third nearest its chain, because the
chains run in slabs from west to east. The carrier ports enter next to the
window and the equalizer, and the channels of the coefficient stores,
which carry the buses of the trackers and the solver, stay free of ports.
The north and south pins are on Metal2 and the west and east pins on
Metal3. Signals use Metal1 to Metal5, and Metal5 is the only signal layer
over the macros.

Each group keeps its pins together and in a fixed order. On the north
edge the pins run from west to east as scan_in[0], scan_out[0], scan_in[1]
and so on, with the controls in the middle third between chains 7 and 8
in the order rst_n, lnk_rx_rst_n, test_mode, clk_core and scan_en, so that
clk_core stands near the middle of the edge above the root clock gates.
The carrier ports run from south to north in bit order, data first, then
the reliability, header and handshake ports. Each link group runs from
west to east as d[0] to d[3], the forwarded clock, d[4] to d[7] and the
frame, so that the clock stands in the middle of its nine lanes. The die
of release 1.3 is smaller than that of release 1.2, so the pins stand
elsewhere, and a chip floorplan made for release 1.2 must be changed (the
integration notes list every pin's place in both releases).

The grid has Metal1 rails, Metal5 straps over every macro (crossing its
Metal4 supply pins) and across the core, TopMetal1 vertical and TopMetal2
horizontal straps, fed from TopMetal2 straps at the west and east edges.
Static IR drop is at most 2.5% per rail.

10 Clock tree and power
=======================

The clk_core root is at the north centre. Eight coarse clock gates sit near
the root: one each for the solver, the equalizer, each window, each tracker,
the transmitter and the core side of the receiver. Their enables come
straight from registers of u_cfg on ordinary leaf clocks. Such an enable
loses the difference between leaf and root insertion (about 2 ns) and
still has about 7 ns for clock-to-output, up to 2 mm of buffered wire and
the gate's setup. The bank gates of section 8.4 stand among their own
registers below the coarse gates, so their enables lose only the insertion
below the gate. No other clock gates are inferred.

The macro clock pins are taken from a higher level of the clk_core tree
than the flops, so that they are clocked ahead of the registers. At the
slow corner the clock-to-output of the 1024x64 macro is 7.27 to 7.44 ns of
the 9.259 ns period, so its capture flops stand within 100 um of the macro
pins, and the offset serves both the read path and the macros' input hold
(up to 1.05 ns at the slow corner). The offset window in the table below is
derived from this slow-corner macro timing and therefore applies at the
slow corner only. At the typical and fast corners the offset scales with
cell delay (about 0.50 ns was measured at the fast corner on the previous
layout, run checks_1), and it is not judged against the window. There,
sign-off's setup and hold checks to and from every macro pin at every
corner judge it. The project's clock check reports the offset at both the
slow and the fast corner and judges the window at the slow corner only.
The offset is measured apart from the register skew.

The table gives the targets of the clock tree and of idle power.

===============================  ==============================================================
Target                           Value
===============================  ==============================================================
clk_core register skew           0.6 ns
clk_core insertion               3.0 ns
Macro clock offset, slow corner  0.8 to 1.5 ns ahead of the mean register arrival
lnk_rx_clk insertion             3.5 ns
Idle standard-cell power         15% of full load at most
===============================  ==============================================================

Idle means no carriers, the link disabled and lnk_rx_clk stopped. With no
symbol in flight every datapath gate is closed, so only ingest, u_cfg,
out_port, the reset synchronizer and the tree up to the gates stay clocked.

10.1 Clock tree plan
--------------------

The clk_core tree is built to a skew target of 0.45 ns. The register skew
limit is 0.6 ns at the slow corner, and the target keeps 0.15 ns of it for
what the tree builder cannot see: routed clock wires in place of its
estimates and the slow corner's 5% derates on the branches that two
registers do not share. The port-register rule holds the registers on
port paths within 0.5 ns of their mean arrival, which any tree within the
target meets.

Skew and the derates are paid in register setup. A register path loses
the lateness of its launch clock against its capture clock, less the
credit for the clock path that both share. On the worst 200 register
paths at the slow corner this costs 0.12 ns on average and 0.21 ns at
most (run clock_tree_2), about the 0.2 ns that the first layout of release
1.2 lost to the longer tree of this plan (run layout_1). The timing round
aims its setup repair at 0.85 ns, so that cost is paid in repair cells and
not out of the register target of 0.79 ns. Skew costs hold margin only
between registers on different leaves, and short paths mostly join
registers of one cluster, so the hold repair pays little for it. The
spare skew between this target and the 0.3 ns of release 1.1.1, whose
tree measured 0.153 ns, is spent on fewer and smaller buffers.

Every clock gate is an sg13g2_slgcp_1, the kit's only clock gate with a
test enable. A gate level costs the gate, 0.17 to 0.29 ns at the slow
corner, and the buffer that the tree builder puts at the root of the gated
net, 0.15 to 0.25 ns, where an ungated branch has one trunk buffer. A bank
register passes a coarse gate and a bank gate, so the branches below the
bank gates are the latest of the tree and the rest is padded to them.
Each bank gate stands at the mean place of its registers, which gave an
earlier tree than the corner of their box nearest the root, their median
place or a place beside the coarse gates (run clock_tree_2).

The tree builder also puts its root cell at the root of every gated net
and sizes the upper levels of those subtrees with it. With a size-16 root
cell, release 1.2's tree had 25 size-16 buffers below the root, and 137
cells and three levels more than with a size-8 root cell on the same
placement. The tree is therefore built with a size-8 root cell, and the
buffer at the clk_core pin is made size 16 once the tree is built. Every
register path shares that buffer, so the change moves no skew.

The trunks of the gated subtrees cross up to 2 mm of the core, and a
size-16 repeater drives such a trunk with less delay than a size-8 one.
Allowed among the trunk cells, size-16 repeaters took the latest register
0.22 ns earlier on the same placement, more than the 0.1 ns by which the
tree builder's result moves between placements of equal merit, and left
320 fewer tree cells (run clock_tree_2). The plan therefore allows them
in the trunk, while no gated net starts with one. The table gives the
plan.

The repeaters trade insertion against power by an amount that depends on
the tree's sinks. On release 1.3's placement they lowered the insertion
from 2.916 to 2.683 ns and the tree's power from 21.013 to 20.327 mW, and
the standard cells' from 54.954 to 54.201 mW (run layout_3). With the
spare flops on the nearest bank gate they lowered the insertion by only
0.056 ns and raised the tree's power by 0.885 mW and the standard cells'
by 0.893 mW (runs p1 and p2 of run layout_2). The tree builder may use
them at every level, where the plan allows them only on long trunks, and
confining them to named trunks is left to the next full layout.

=========================  ===================  ===============================================================
Item                       Value                Reason
=========================  ===================  ===============================================================
Sinks per leaf cluster     8                    The kit's fanout limit of 8, which sign-off applies to clocks
Cluster diameter           60 um                Eight flops hold 1,600 um2 of logic, 56 um across the diagonal
Leaf buffer                sg13g2_buf_2         Least power, clock slew within the 150 ps limit at typ
Trunk buffers              sg13g2_buf_2 to _16  Size 16 only as repeaters on long trunks
Tree builder's root cell   sg13g2_buf_8         It also roots each gated net
Root buffer                sg13g2_buf_16        At the north clk_core pin, set once the tree is built
Skew target                0.45 ns              As derived above
Macro clock pins           1.1 ns ahead         Section 10, within the window of 0.8 to 1.5 ns
Coarse gates               at the root          Section 10
Bank gates                 at their registers   Each gated bank is one subtree below its gate
=========================  ===================  ===============================================================

The nine lane flops of the transmitter and the inverter of the
forwarded-clock toggle take their clock from one trunk buffer, which drives
two equal leaf buffers of five sinks each, since ten sinks exceed the
fanout limit. Lanes and forwarded clock then share their path down to the
last stage. The lanes' setup slack at the partner is (10.259 ns less the
latest lane arrival) less 0.28 ns, and their hold slack (the earliest
arrival less 8.259 ns) less 0.05 ns, so lanes that arrive together near
9.14 ns balance the two.

10.2 Receive clock tree
-----------------------

lnk_rx_clk enters at the south edge and reaches the receive clock mux
inside the link fence. Below the mux it has 80 sinks: nine rising-edge and
nine falling-edge capture flops in the fence, 61 write-side flops 30 to
500 um east of it, and the RX FIFO's write clock. A lane's margin is the
receive window of 1.2 ns less the time by which the latest clock at a
capture flop follows the earliest data there, both counted from their
pins. The lanes' data paths take 0.10 to 0.12 ns at the slow corner, so
the capture flops' clock insertion decides the margin, and each capture
flop hangs one cell below the mux. The write side has the rest of the
37.037 ns period for its paths and takes a trunk of its own. The tree is
built before the clk_core tree and held, so that neither the tree builder
nor the repairs rebuild or resize it. The table gives the plan.

=========================  ===================================  ==========================================================
Item                       Value                                Reason
=========================  ===================================  ==========================================================
Root                       receive clock mux, sg13g2_mux2_2     A root buffer at the pin cost 0.14 ns at the slow corner
Rising capture leaves      two sg13g2_buf_4, five and four      Nine flops exceed the fanout limit of 8
Falling capture leaves     two sg13g2_inv_4, five and four      Each edge is one cell below the mux
Capture leaf places        in the link fence at their flops     Short leaf wires
Write-side trunk           one sg13g2_buf_8 beside the mux      The long wire to the write side stays off the mux output
Write-side leaves          sg13g2_buf_4, eight flops each       The fanout limit, each leaf's flops in one narrow strip
Write-side hub             one sg13g2_buf_8 at the far leaves   At most eight loads on the trunk and the hub
RX FIFO write clock        on the hub                           One stage ahead of its registers, for hold at its inputs
=========================  ===================================  ==========================================================

The worst receive lane margin must be at least 0.40 ns at the slow corner
and at least 0.79 ns at the fast corner. In test mode the mux passes
clk_core to every sink of this tree. Its clk_core input stays open while
the clk_core tree is built, because the held tree below it otherwise made
that tree deeper, and then joins the nearest clk_core leaf buffer with
room.

11 RTL freeze and outline
=========================

11.1 RTL freeze
---------------

The RTL is frozen at commit 08fc8e2, after the whole sign-off run and the
project's checks on the routed design called for no further change of
function. From then on an RTL change needs a reason from a report, a
review finding or a failing test.

Two changes were made after the freeze (commit 42b6143), both for timing,
and neither changes the function. In the placement run the worst path
before repair (-3.885 ns) went from the solver's position through a
division by three in the tracker's read service to a coefficient macro's
enable, so the solver now counts the macro and address of its position
(section 8.3). In the sign-off run after the ECO the worst setup paths
(+1.7 ps) ended at the A_DIN pins of the coefficient macros, so every
coefficient macro input now comes from a port register beside the macro
(section 6.1). The solver's reads of the coefficient stores take one cycle
more, and a coefficient write reaches its macro three cycles later than
before.

The model tests (105 pass, 3 expected failures), the bench (all 12 runs
pass), coverage (98.1% of lines and 97.2% of branches) and the
equivalence check of the synthesized netlist (equivalent) were run again
on the changed RTL. The table gives the figures that the changes could
move. The standard cells grow by 2.3% in synthesis.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Workload symbol_cycles                 56,096      56,096
Workload latency_cycles                56,368      56,370
Synthesized cells                      112,555     113,514
Synthesized standard-cell area (um2)   1,665,971   1,705,011
=====================================  ==========  ==========

The mutants check of sign-off catches 27 of 30 drawn mutants against a
target of 26, and 19 of the 20 control mutants against 14 (run
make_signoff_4), since the bench checks the reply order, the ready timing
after a zero fill and test mode at the ports (interface specification,
sections 2.2, 5.3 and 6). The four survivors change no output, and each is
proved so on its unit (runs mutant_proofs_1 and mutant_proofs_2). Mutant
8 alters the reply queue's pick beyond entry 0, which never acts, because
the queue stays sorted so that the oldest entry is eligible whenever any
entry is. Mutant 10 removes the reset of the context slots, which are
always written before they are read. Mutant 12 alters the window's output
clamp, which no 14-bit input reaches. Control mutant 96 holds the tap
write-back buffer select of u_cmac[0] at 0. With three CMAC units the pass
maximum is 1, so every pass writes buffer 0 and this mutant changes
nothing in this build. With a wider array it would be seen.

Release 1.1 changes the function of the link after review cases R28 and
R29 (sections 5 and 7, interface specification section 5), and the
solver's give-up at a receiver flush after R30 (section 7). The change
touches the transmitter, the receiver and the solver's fetch control, and
adds no register, port or memory. It is a patch of the frozen sources of
release 1.0.1, carried into their routed layout by a functional ECO (run
eco_function_2, arranged with its patches and its own sign-off
configuration in run eco_function_3). Release 1.1.1 changes no RTL. Its
patch extends the testbench and the model (run bench_rx_capacity_1).

After release 1.1.1 two changes cut registers and clock power without
changing the function (run clock_gating_1). The units of an array whose
pass maximum is 1 keep one tap set (section 4), which takes 969 registers
out of the block at NUM_MACS = 3, and the wide register banks that load
seldom got bank gates (section 8.4). Their reasons are the second tap set
of each unit in the synthesized netlist, 320 flops that were never written
or read, and the power report of the hand-off views, in which registers
and the clock tree take 76.3 of the 85.6 mW at full load. The site of control mutant 96 no
longer exists. The mutants check then catches 26 of 30 drawn mutants and
all 20 control mutants. Survivors 8, 10 and 12 are those above. Survivor
32 inverts bit 4 of tracker B's position in the window's
``tracker_ready`` (u_window_b). It can release the first carrier of a
symbol up to two cycles before the tracker's report, and a proof shows
that it still filters every carrier with its own symbol's window while the
link receiver keeps its pace (run mutant_proofs_4). That the earlier store
write never reaches the ports rests on the bench runs, and the receiver's
pace with stopped clocks is not proved.

11.2 Outline
------------

The outline is sized from the standard-cell area of the placed netlist,
scan flops included, and the area of the spare cells of section 12, with
the macros and their halos counted as section 9.2 counts them. Release
1.2's netlist placed 1,919,782 um2 of cells, and the spares add 33,460
um2, so 1,953,242 um2 at 62% need 3,150,390 um2 of free core. The macros
and their halos take 3,156,824 um2 of the core rows on any die on which
the columns of section 9.1 fit, so the rows need about 6,307,000 um2.

The die keeps the aspect of 1.60 and the 10 um core inset. The die of
3,200 x 2,000 um gives rows of 3,179.52 x 1,976.94 um (523 rows) and
3,128,896 um2 of free core, which the cells fill to 62.4%, within the
target of 62 +- 1%. The next die of the same aspect with one more row
(3,208 x 2,005 um) would read 61.9%, which is no better within the target,
and adds 32,040 um2. The die of 6.400 mm2 is thus 96,360
um2 smaller than release 1.2's, whose netlist filled 59.5% of it without
spares.

The column of section 9.1 fixes the core height that the macros need
with channels that route: five macros, two pair channels of 102.02 um,
the side halos between the macros of orders 2 and 3, and a single channel
of at least the 40 um that the pin keep-out and the register rows of
section 6.1 take. The 523-row core leaves that channel 64.22 um. The
width fixes the link gap between the FIFOs at 184.69 um, which section 9.1
shows is enough for the link's fence and pins.

The first floorplan of release 1.0 placed four coefficient macros in a
north row 4 x 784.48 + 3 x 40 = 3,258 um wide. That row fixed the core
width at 3,260 um, so the utilization was 56.7% (run place_num_macs_3),
and it split each branch's coefficient stores between the row and the
band edge. The columns of section 9.1 have no such row, and the core
follows the cell area.

12 Spare cells
==============

The layout carries spare cells so that a later change can be made in
metal and vias alone, with every base-layer shape unchanged. Each spare is
a placed standard cell whose inputs are tied through tie cells and whose
output drives nothing, and the spares stand in groups of a fixed mix.
Dense groups sit where release 1.1's functional change landed, in the
link units and at the solver's fetch control, and grid groups cover the
logic band between the macro columns. The synthesized netlist holds no
spare. The spares count in the utilization of section 9.2, and their
area and power are reported apart.

12.1 Mix and amount
-------------------

Release 1.1's change (runs eco_function_1 and eco_function_2) touched the
transmitter, the receiver and the solver's fetch control. Its copied cones
were led by o21ai, inv, nand2 and a22oi cells, which made 88 of its 179
cells, but the RTL change itself needs about a dozen gates in the link
units and about six at the fetch control. Its repair added 21 hold buffers
on u_lnk_tx.frame_q alone, for a worst miss of 0.244 ns, and five load and
slew buffers. The dense groups hold two such changes, as the table shows.

=========================================  ====================  ===========================
Need                                       Two changes of 1.1's  Held by the dense groups
=========================================  ====================  ===========================
Logic gates in the link units              about 24              78 in six groups
Logic gates at the fetch control           about 12              39 in three groups
Load and slew buffers                      10                    18 buf_1 and 9 buf_4
Hold delay at the transmitter, fast        twice 0.244 ns        12 delay cells, 2.9 to 3.2 ns
Flip-flops                                 none                  9
=========================================  ====================  ===========================

A delay cell (sg13g2_dlygate4sd3_1) delays 0.24 to 0.27 ns at the fast
corner, about five times a buf_1, so two cover the worst miss of release
1.1. The duals of the leading kinds (nor2, a21oi) come in equal numbers,
since a cone written by hand may need either polarity, and a mux and an
XOR serve selects and compares. The table gives the mix of each group.

=====  ====================  =====  =====
Kind   Cell                  Dense  Grid
=====  ====================  =====  =====
inv    sg13g2_inv_1          2      1
nand2  sg13g2_nand2_1        2      1
nor2   sg13g2_nor2_1         2      1
o21ai  sg13g2_o21ai_1        2      1
a21oi  sg13g2_a21oi_1        2      1
a22oi  sg13g2_a22oi_1        1      1
mux2   sg13g2_mux2_1         1      1
xor2   sg13g2_xor2_1         1      1
buf    sg13g2_buf_1          2      1
buf4   sg13g2_buf_4          1      1
delay  sg13g2_dlygate4sd3_1  4      1
flop   sg13g2_sdfrbpq_1      1      1
tielo  sg13g2_tielo          5      3
tiehi  sg13g2_tiehi          1      1
=====  ====================  =====  =====

12.2 Places
-----------

Three dense groups stand at the transmitter's cells, three at the
receiver's and three at the solver's fetch-state registers (fetch_q,
gave_up_q, giveup_q), each at the mean place of a third of its unit's
cells. Grid groups stand on a square grid over the band between the
column keep-outs. The pitch is the largest that keeps every point of the
band within 150 um of route length (Manhattan distance) of a group, and
grid points in a macro, a keep-out, a pin channel or the link fence are
left out. Every register of the band then has a group within 150 um. The
SRAM capture and port registers in the pin channels have none, since no
spare stands in a channel. Each group stands in one row on the nearest
run of free sites to its place.

12.3 Connections
----------------

Every input of a spare gate is tied low through the group's own tie
cells, at most eight inputs to a tie cell. The spare flop is the scan flop
of the block's flops. Its data input is tied low and its reset high, its
scan enable is scan_en, and the scan stitch puts it on a chain like any
flop, so that its output drives only the next scan data input. It takes
its clock from the net of the nearest register that a unit clock gate of
section 10 drives, and a dense group looks among its own unit's
registers first, so that the spare flops stop with their unit at idle. No
clock gate is made for spares, and no spare flop is on lnk_rx_clk, on a
falling edge or behind a bank gate.

12.4 Flow rules
---------------

The spares are made after the first global placement and before the scan
chains are stitched, each fixed in place. Spare gates and tie cells are
set dont_touch when made, and spare flops once the clock tree is built,
because the tree builder cannot connect a dont_touch flop. No repair
uses, moves or resizes a spare. A check compares every spare of the final
layout with its state when it was made: master, place and orientation,
tied inputs, open gate outputs, and flop outputs that reach only the
chain.

A metal-only change can use the spares' gates and flops and the routing
of the nets that it cuts and adds. It cannot add a flop on lnk_rx_clk, on
a falling edge or behind a bank gate, and a change at an SRAM's capture
registers must route up to 930 um to the nearest group.

13 Counter clear
================

The error counters CRC_ERRORS, MISSED, LINK_DROPS, HDR_ERRORS and
READ_DROPS saturate at 65,535 and clear only with rst_n, which also
clears the symbol pipeline, the histories and the link. The firmware
must be able to read each counter's count over an interval without rst_n
and without disturbing reception. The clear is planned as a change in
metal alone on release 1.3's layout, so the rule is chosen by the spare
cells that can make it (run eco_count_1).

13.1 Rules compared
-------------------

Each rule reaches the 80 counter flops. The netlist of release 1.3 has
the write strobe (is_write) and each counter's address decode as nets, but
none that combines them, and no reset leaf net serves only the counters.
The table gives the cells of each rule after that reuse.

==================================  =====================================  ==================================================
Rule                                Cells                                  Hazards
==================================  =====================================  ==================================================
A write to a counter's address      5 nand2, 10 buffers, 80 clear gates    An event in the clear's cycle is lost. None in
clears that counter (through D)     in 156 spare cells, no flop            test, shift or reset, since D is unused in shift
One write clears all five           as above with 12 buffers               As above, and one interval for all five
(through D)
One write clears all five           1 flop, decode, test and reset gates,  The flop needs a clk_core leaf net and its reset,
(through RESET_B)                   12 buffers, 80 RESET_B pins moved      test mode must block it, new recovery and removal
                                                                           paths, and a reset made from data
A read clears the counter           as the first row, on reg_rd            A read changes state, so no read can be repeated
==================================  =====================================  ==================================================

A clear through the reset pins needs the fewest cells, but its flop must
leave its gated unit clock for a clk_core leaf, and the counters' reset
would come from a data register as well as from rst_n. The clears
through D need no flop and leave the reset and the scan paths as they
are. The spare groups within 670 um of the counters, the reach that the
worst counter end's slack allows, hold 19 mux2 and enough gate pairs for
the 80 clear gates, and the longest detour is 363 um.

13.2 Rule
---------

A write to CRC_ERRORS, MISSED, LINK_DROPS, HDR_ERRORS or READ_DROPS clears
that counter in the cycle after the write is carried out (interface
specification, section 6), whatever the written value. An event in the
cycle of the clear is lost, so the counter reads 0 after it. The firmware
reads a counter and then writes its address, and the count of the next
interval starts there. Events between the read and the write are not
counted in either interval. Writes to the other read-only and unused
addresses stay ignored, and headers of an unknown type are never writes, so
they clear nothing.

In the logic each counter flop's D input is ANDed with the inverse of its
clear, which is is_write and the counter's address. The clear adds no
flop, reset or clock, so scan shift and the reset crossing rules are
unchanged, and only the D ends' setup and hold need timing again. The
clear is not in release 1.3, whose counters clear only with rst_n.
Release 1.3.1 made it in metal and vias on release 1.3's routed layout,
and release 1.4 holds it in its RTL and layout. In release 1.3.1 it took
159 spare cells of 20 groups. Two existing drivers would have gone
over the fanout limit of 8, so the write strobe reaches the five decode
gates through a spare buffer, and the address decode of CRC_ERRORS, whose
net already drives 8 loads, is copied on a spare NOR2 from its own inputs.
The new wires keep one free track from every clock wire on Metal2 to
Metal5, except beside the change's own cells on Metal2: on the next track
their coupling made the clock nets switch 0.24 pF more, 0.037 mW, which
put sign-off's power over its target. Four of the new nets end at a gate
after a long Metal4 run, and a jumper to Metal5 keeps each within the
antenna ratio.
