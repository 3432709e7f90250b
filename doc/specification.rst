Musca-CQI specification
=======================

Musca-CQI is the channel quality engine of a 5G handset modem. For every
rank-1 and rank-2 precoder of a four-port Type I single-panel codebook it
models a maximum-likelihood receiver on each of 256 tones, turns the result
into mutual information (MI) per subband, maps that to an effective SINR and
reports the best rank, PMI and subband CQI. It runs at 1,105.92 MHz (904.2 ps)
on ASAP7 and is built as sixteen copies of one hardened tile, ``musca_tile``,
under a control top, ``musca_top``, which holds the eight SRAMs.

The ports, registers and transfer rules are in *Musca-CQI interface*. This
document covers the data flow, the arithmetic that the reference model fixes
bit for bit, the link between top and tiles, the memories, clocks, resets,
floorplan and power plan.

A report from start to finish
-----------------------------

Channel estimates for one report arrive as 1,024 beats of 96 bits. A beat holds
the four port samples of one receive antenna, and four beats make a tone. The
ingress assembles a tone into a 384-bit word and writes it into the fill bank
of the estimate store. When beat 1,023 arrives with ``est_last`` the bank is
marked full and the ingress moves on to the other bank.

A report runs as four passes over a full bank. In each pass every tile
evaluates one of the 64 hypotheses, so sixteen tiles cover them all in four
passes. At the start of a pass the sequencer sends a pass word down the link,
which gives each tile its hypothesis and the noise scales. It then reads one
tone every ``TP`` cycles, forms the channel Gram matrix ``R = H^H H`` and sends
it down the link as a tone word.

Each tile forms ``G = W^H R W`` for its precoder, evaluates 112 scaled
symbol-pair distances per tone in its pair-metric lanes, folds them into a
log-sum-exp per modulation in its Jacobian-log accumulators, and adds the
resulting per-tone MI over the 16 tones of a subband. At the end of a subband
it puts a 32-bit result onto the link, and the top's collector writes it into
the result store.

During the next pass, the selector reads the finished pass's results, sums MI
over the band, and keeps the best hypothesis. After the last pass it maps the
winner's MI to SINR through the curve store, lowers each SINR by the CQI
back-off, turns it into CQI with the thresholds, and hands five words to the
report formatter.

``LANES`` (package ``musca_pkg``, 3 to 6) is the number of pair-metric lanes a
tile, and it is 6. A tone takes ``TP = ceil(112 / LANES)`` = 19 cycles, so a
report takes ``4 x 256 x TP`` = 19,456 cycles of tone issue. The pass word sits
in the idle gap before a pass's first tone, so it costs no cycles. The channel
Gram unit must therefore deliver one tone's ``R`` at least every 19 cycles.
Its schedule, under Channel Gram unit below, takes 16.

``LANES`` was chosen to bring the tile nearest to its planned 23,000 cells. The
counts are in the section `Size`_.

Number formats
--------------

All values are two's complement integers unless called unsigned. ``>>`` is an
arithmetic shift (floor division by a power of two). ``sat_N(x)`` clamps to the
signed N-bit range, ``clamp(lo, hi, x)`` to ``[lo, hi]``. Nothing else rounds
except where stated.

Estimates
  A sample is 12-bit I and 12-bit Q. Beat ``b`` of tone ``t`` (beat number
  ``4t + b``) holds receive antenna ``b``. Port ``p`` of that antenna sits in
  bits ``[24p+23:24p]`` of the beat, with I in the low 12 bits. The tone word
  holds beat ``b`` in bits ``[96b+95:96b]``.

Channel Gram matrix
  ``R[p][q] = sum over r of conj(H[r][p]) * H[r][q]``, computed exactly, so
  ``Re = sum(Hi_p*Hi_q + Hq_p*Hq_q)`` and ``Im = sum(Hi_p*Hq_q - Hq_p*Hi_q)``
  (``Hi``, ``Hq`` the I and Q parts). Each of the 16 real values is then
  ``sat_18((x + 128) >> 8)``. They go onto the link in this order, value ``v``
  in gram bits ``[18v+17:18v]``: ``R00, R11, R22, R33``, then
  ``Re, Im`` of ``R01, R02, R03, R12, R13, R23``.

Channel Gram unit
  The unit has two complex multiply-accumulate units, A and B, each with four
  12 x 12 real multipliers. A complex term ``conj(H[r][p]) * H[r][q]`` takes
  all four (``Hi_p*Hi_q``, ``Hq_p*Hq_q``, ``Hi_p*Hq_q``, ``Hq_p*Hi_q``). A
  diagonal term ``Hi_p*Hi_p + Hq_p*Hq_p`` is real and needs only two, so in
  slots 0 and 1 unit A forms two diagonal terms at once. The first goes
  through the real path, and the second (``Hi_q*Hi_q + Hq_q*Hq_q``) through
  the imaginary path, whose subtractor then adds. Each product is 24 bits
  signed and each sum 27 bits signed, starting from the rounding constant
  128. A diagonal sum can reach ``2^25 + 128``, which ``sat_18`` clamps to
  131,071, so both paths must keep the full width and the upper clamp. A term sums the four receive antennas in
  four consecutive cycles, one antenna a cycle, so a tone runs as four slots
  of four cycles:

  ====  ======================  =========
  slot  unit A                  unit B
  ====  ======================  =========
  0     ``R00`` and ``R11``     ``R02``
  1     ``R22`` and ``R33``     ``R03``
  2     ``R01``                 ``R12``
  3     ``R13``                 ``R23``
  ====  ======================  =========

  The four slots take 16 cycles, within ``TP`` = 19, which leaves three idle
  cycles a tone. Operands are registered, the partial products and the product take a stage
  each, and the sum a third, so the values of a slot are complete five cycles
  after its last operand cycle and a tone is done 21 cycles after its start.
  A new tone may start 19 cycles after the last, while the previous tone's
  last slot is still in the pipeline, because every stage carries its own
  slot and antenna number. Each slot's values go into registers of their own,
  behind a clock gate that opens for one cycle, and the sequencer sends the
  tone word once slot 3 is written.

Precoders
  Hypothesis ``h`` is rank 1 for ``h < 32`` and rank 2 otherwise; ``i = h mod
  32`` is its PMI. Every precoder entry is an eighth root of unity
  ``exp(j*pi*k/4)``, written below by its exponent ``k`` (mod 8).

  * Rank 1: ``l = i >> 2`` (0 to 7), ``n = i & 3``. Column 1 has exponents
    ``[0, l, 2n, 2n + l]``.
  * Rank 2: ``l = i >> 2``, ``o = (i >> 1) & 1``, ``n = i & 1``,
    ``l2 = l + 4o``. Column 1 has ``[0, l, 2n, 2n + l]`` and column 2
    ``[0, l2, 2n + 4, 2n + 4 + l2]``.

  This is the codebook with N1 = 2, N2 = 1, O1 = 4, with the ``1/sqrt(4)`` and
  ``1/sqrt(8)`` normalisations applied as the shifts below.

Codebook Gram matrix
  For columns ``c`` and ``d`` with exponents ``kc`` and ``kd``::

      U_cd = sum over p, q of C[(kd[q] - kc[p]) mod 8] * R[p][q]

  with ``R[q][p] = conj(R[p][q])``, the diagonal real, and the rotation table
  ``C`` scaled by 256 (``s = 181``, the rounded ``256/sqrt(2)``):

  ===  ====  ====  ====  =====  =====  =====  =====  ====
  t    0     1     2     3      4      5      6      7
  ===  ====  ====  ====  =====  =====  =====  =====  ====
  Re   256   181   0     -181   -256   -181   0      181
  Im   0     181   256   181    0      -181   -256   -181
  ===  ====  ====  ====  =====  =====  =====  =====  ====

  ``U`` is computed exactly as a complex integer. Then:

  * Rank 1: ``g = sat_18((Re U_11 + 512) >> 10)``; the lanes get
    ``G11 = G22 = g`` and ``G12 = 0``.
  * Rank 2: ``G11 = sat_18((Re U_11 + 1024) >> 11)``, ``G22`` likewise from
    ``U_22``, ``G12r`` and ``G12i`` likewise from the real and imaginary parts
    of ``U_12``.

Pair terms
  Each tone has 112 terms: 16 for QPSK (``m = 0``), 32 for 16QAM (``m = 1``)
  and 64 for 64QAM (``m = 2``), numbered ``k`` from 0 within a modulation and
  ``t`` from 0 to 111 across the tone (QPSK 0 to 15, 16QAM 16 to 47, 64QAM 48
  to 111). A term stands for a symbol difference ``(D1, D2)`` on the two
  layers, in units of the minimum distance. With ``A`` the list of
  squared magnitudes of the difference alphabet::

      A = [1, 1, 2, 2, 4, 4, 5, 5, 5, 5, 8, 8, 9, 9, 10, 10]

  a modulation uses the first ``n/4`` entries (4, 8 and 16). For term ``k``,
  ``a = A[k mod (n/4)]`` and ``z = k div (n/4)`` (0 to 3) give the
  coefficients ``(c11, c22, c12r, c12i)``:

  ===  =========================  ====================
  z    difference                 coefficients
  ===  =========================  ====================
  0    ``(D, 0)``                 ``(a, 0, 0, 0)``
  1    ``(0, D)``                 ``(0, a, 0, 0)``
  2    ``(D, D)``                 ``(a, a, 2a, 0)``
  3    ``(D, jD)``                ``(a, a, 0, -2a)``
  ===  =========================  ====================

Pair metric
  The quadratic form and the scaled distance of term ``k`` of modulation
  ``m`` are::

      q = clamp(0, 2^24 - 1, c11*G11 + c22*G22 + c12r*G12r + c12i*G12i)
      e = min(4095, (q * N[m]) >> 20)

  ``N[m]`` is the unsigned 16-bit noise scale of the modulation, from the pass
  word. ``e`` is unsigned with six fraction bits: the term's weight is
  ``2^(-e/64)``.

Jacobian logarithm
  Sums of weights are kept as ``-64 * log2(sum)``, 14-bit signed. Two such
  values combine as::

      minstar(x, y) = min(x, y) - CT[(|x - y|) >> 3]   if |x - y| < 512
                      min(x, y)                         otherwise

  ``CT[i] = floor(64 * log2(1 + 2^(-(8i + 4)/64)) + 0.5)`` for ``i`` from 0
  to 63, as the model computes it in double precision::

      62 58 55 51 48 45 42 39 36 34 31 29 27 25 23 21
      20 18 17 16 14 13 12 11 10 10  9  8  8  7  6  6
       5  5  5  4  4  4  3  3  3  2  2  2  2  2  2  1
       1  1  1  1  1  1  1  1  1  1  1  1  0  0  0  0

Accumulation order
  Term ``t`` of a tone goes to lane ``t mod LANES`` in cycle ``t div LANES``.
  Each lane keeps one accumulator for each modulation. The first term of a
  modulation that reaches a lane loads it; every later one is folded in as
  ``acc = minstar(acc, e)``, in the order of ``t``. Because ``minstar`` rounds,
  the result depends on ``LANES`` and on this order, and the model takes
  ``LANES`` as a parameter.

Per-tone MI
  For each modulation, the lanes' accumulators are folded into the self term
  in lane order::

      T = minstar(...minstar(minstar(0, L[0]), L[1])..., L[LANES-1])

  ``T`` is ``-64 log2(1 + sum of weights)``. With ``B`` the bits of the
  modulation (2, 4, 6), the MI of the tone per layer, unsigned with six
  fraction bits, is::

      MI = clamp(0, 64*B, 64*B + T)

  The same ``B`` serves both ranks. A modulation has at least ``2^B`` terms
  (16 for QPSK, 32 for 16QAM and 64 for 64QAM), so with no signal (every
  weight 1) the MI of either rank is 0, and with a clean channel it is
  ``B``.

Subband sums and the result
  Subband ``s`` holds tones ``16s`` to ``16s + 15``. The tile adds the 16
  per-tone MI values of each modulation (``S[m]``, at most 6,144) and packs::

      result[9:0]   = S[0] >> 2
      result[20:10] = S[1] >> 2
      result[31:21] = S[2] >> 2

Selection
  For each hypothesis ``h`` and modulation ``m``, ``W[m](h)`` is the sum of the
  packed field ``m`` over the 16 subbands (at most 24,576). The hypothesis's
  modulation ``m*(h)`` is the ``m`` with the largest ``W``, the lowest on a
  tie, and its rate is ``rank(h) * W[m*(h)](h)`` (16 bits). Among the
  hypotheses enabled in the mask, the one with the highest rate wins, the
  lowest ``h`` on a tie. If the mask enables none, the report says so and
  carries zeros.

SINR and CQI
  For a value ``v`` of modulation ``m``, ``idx = min(511, v >> sh[m])`` with
  ``sh = (0, 1, 2)``. The curve word at address ``64m + (idx >> 3)`` holds
  eight signed 8-bit SINR values in half-dB steps, entry ``e`` in bits
  ``[8e+7:8e]``, and ``idx & 7`` picks the entry. The CQI is the number of
  thresholds ``k = 1 to 15`` with ``sat_8(SINR - BACKOFF) >= THR[k]``
  (signed), where ``BACKOFF`` is the signed back-off in ``CQI_BACKOFF``
  [7:0], also in half-dB steps. A positive back-off lowers the CQI. With the
  reset thresholds (``THR[k] = 8k - 16``) an SINR of 40 (20 dB) gives CQI 7,
  and a back-off of 6 (3 dB) brings it to 6. The saturation matters only at
  the ends of the range: an SINR of 120 with a back-off of -10 gives 127,
  where a plain 8-bit difference would wrap to -126 and give CQI 0.

  A subband's CQI uses ``v`` = the winner's packed field ``m*`` for that
  subband. The wideband CQI uses ``v = W[m*] >> 4``. The selector reads the
  curve store 17 times a report, subbands 0 to 15 then wideband, and not at
  all when no hypothesis is enabled, so such a report does not depend on the
  back-off.

  In the selector the SINR register feeds a 9-bit subtractor and the
  saturation, and their result is registered before the fifteen threshold
  compares. The subtractor is kept out of the curve read stage, where the
  SRAM's clock-to-output takes most of the cycle. Each CQI therefore comes one
  cycle later than in release 1.0, and a report with an enabled hypothesis
  reaches the formatter one cycle later. The report words and their order are
  unchanged.

  Release 1.0 had no back-off and counted ``SINR >= THR[k]``. With
  ``CQI_BACKOFF`` at 0 the two rules agree, so every report of release 1.1
  then equals release 1.0's bit for bit.

Digest
  The report's digest is the sum, modulo 2^32, of the 1,024 32-bit results of
  the report, taken as unsigned. It lets a user check that the whole result
  store was as the model expects, not only the winner.

Hypotheses and passes
  In pass ``p`` the tile at position ``t`` evaluates::

      h(p, t) = 32 * ((t + p) & 1) + 8p + (t >> 1)

  so every tile changes rank at every pass boundary, and each pass holds eight
  rank-1 and eight rank-2 hypotheses.

The link
--------

The link is one 351-bit bus that snakes from the top's head register through
tiles 0 to 15 and back into the top's tail register. Each tile has exactly one
register on every link bit, from ``link_in`` on its west edge to ``link_out``
on its east edge.

=========  ===========  ==============================================
field      bits         meaning
=========  ===========  ==============================================
gram       [287:0]      tone word: 16 values of R; pass word: see below
tone       [295:288]    tone index of a tone word, else 0
kind       [298:296]    0 idle, 1 pass word, 2 tone word, 3 last tone
                        of a pass; 4 to 7 are not sent and read as idle
position   [302:299]    the receiving tile's position; forwarded plus one
wake       [303]        open the tile's clock gate
res_valid  [304]        the slot carries a result
res_owner  [308:305]    position of the tile that owns the slot
res_hyp    [314:309]    hypothesis of the result
res_sub    [318:315]    subband of the result
res_sums   [350:319]    the 32-bit result
=========  ===========  ==============================================

Pass word
  gram ``[6t+5:6t]`` is the hypothesis of position ``t``, ``[111:96]``,
  ``[127:112]`` and ``[143:128]`` the noise scales ``N[0]``, ``N[1]`` and
  ``N[2]``, and ``[145:144]`` the pass number. Other bits are 0.

The head register sends position 0, so a tile takes the position field of the
word it receives as its own. A tile forwards every field unchanged except
position (plus one, modulo 16) and the result slot.

Result slots
  The head register tags every cycle's slot with ``res_owner`` equal to a
  free-running four-bit count and ``res_valid`` 0. A tile may fill only an
  empty slot that it owns, so no two tiles ever meet on a slot. A tile finishes
  one result every 16 tones (304 cycles at six lanes) and meets a slot of its
  own every 16 cycles. It holds up to two results, oldest first.

Sequencing
  Tone words of a pass are exactly ``TP`` cycles apart, and a pass follows the
  one before without a gap while a full bank waits. The pass word goes out
  ``TP / 2`` cycles (rounded down) before the pass's first tone word. The pass
  word loads a next-hypothesis register and the next noise scales in the
  tile. The hypothesis becomes current when tone 0 of the new pass enters the
  codebook Gram unit, and then travels with ``G`` to the lanes and with the
  sums to the result. The noise scales become current when tone 0 reaches the
  lanes. Both are needed because the last tone of one pass is still in the
  lanes when the first tone of the next enters the Gram unit, and the noise
  scales can differ between two reports.

Wake
  The top raises wake at least three cycles ahead of the first word of a
  report, and lowers it once every result of the report has been collected and
  no further report has started. Each tile's root clock gate is enabled by the
  wake bit (registered on an ungated flop), by the tile's reset and by
  ``scan_en``. Only the wake register and the gate's enable stay ungated, so
  wake can pass through a sleeping tile. A sleeping tile keeps its link
  register, whose kind is idle and result slot empty, because the last words
  before wake fell were idle.

Timing
  The top has one register on every link bit at the east turnaround, between
  tile 7 and tile 8 (``u_turn``), with kind and result-valid reset like a
  tile's. The broadcast therefore reaches the last tile 17 cycles after the
  head register, and a result from tile 0 reaches the tail register 17 cycles
  after it leaves tile 0, within the bound of 18. The turn from tile 7's east
  edge down to tile 8's (row B is rotated, so its ``link_in`` also faces east)
  runs up to about 180 um for the bits near the top of the tile. Each tile
  spends about 370 ps from its clock pin to ``link_out`` and takes about 450 ps
  of setup on ``link_in``, most of it the hold guard, so a bare hop leaves
  about 85 ps of wire, which an 8 um channel fits and the turn does not. The
  register splits the turn into two hops of at most about 90 um.

Memories
--------

==============  ===============  =====  =============================================
instance        macro            count  use
==============  ===============  =====  =============================================
u_est_ram[0:5]  fakeram_256x128  6      estimates, bank 0 = 0 to 2, bank 1 = 3 to 5
u_result_ram    fakeram_256x128  1      64 hypotheses x 16 subbands x 32 bits
u_curve_ram     fakeram_256x64   1      MI-to-SINR curves, from the register port
==============  ===============  =====  =============================================

All are single-ported with a registered read and no write mask, each behind its
own wrapper. Read data is used only in the cycle after a read. From release
1.4 each wrapper also holds a clock gate, which clocks its macro only in the
cycles of an access (see `Release 1.4: SRAM clock gates`_).

Estimate store
  The ingress writes tone ``t`` of the fill bank at address ``t`` after its
  fourth beat: SRAM ``3b + j`` takes bits ``[128j+127:128j]`` of the tone word
  of bank ``b``. The channel Gram unit reads the three SRAMs of the full bank
  at one address. The ingress never writes a bank that is full or in use, so
  reads and writes never meet on one SRAM. A bank is released when its last
  tone has been read in the report's last pass.

Result store
  Word ``64p + 4s + (t >> 2)`` holds subband ``s`` of pass ``p`` for the
  tiles at positions ``4(t >> 2)`` to ``4(t >> 2) + 3``, position ``t`` in
  bits ``[32(t & 3)+31:32(t & 3)]``. The pass of a result is
  ``(res_hyp & 31) >> 3``. Results arrive in slot order, which need not follow
  position order, so the collector keeps one staging word with four lane
  flags for each of the four words of a subband, and writes a word only when
  all four lanes have arrived. A collector write and a selector read that meet
  in one cycle are ordered with the write first, and the read goes a cycle
  later.

  The store holds one report. Report ``n+1``'s pass-0 results overwrite report
  ``n``'s pass-0 words about 390 cycles after report ``n+1`` starts, so the
  selector reads pass ``p``'s 64 words once all have been written, which is
  during pass ``p + 1`` when reports follow each other (pass 3 during the next
  report's pass 0), and after the last results arrive when no report follows. It then reads the 16
  words of that pass's best hypothesis again when it beats the running best,
  and keeps their values in registers.

Curve store
  Written over the register port as two 32-bit halves: the low half is staged
  in ``CURVE_LO`` and the word is written with the high half. The selector
  reads it 17 times a report. A curve write that meets a selector read phase
  waits until the phase ends (at most 17 cycles) and never waits longer.

Configuration shadows
---------------------

The noise scales, hypothesis mask, CQI thresholds and CQI back-off are
shadowed twice. The first copy is taken in the sequencer when it sends a
report's first pass word, and the noise scales in every pass word of the
report come from it. The second copy, in the selector, takes the mask,
thresholds and back-off from the first in the cycle after the selector begins
the report (when the report's pass-0 results are complete), and serves its
selection to the end. Neither copy has an enable. Each loads only through its
unit's shadow clock gate, which opens for one cycle a report.

A write during a report therefore applies from the next report whose first
pass word is sent after the write. A write performed at the edge that takes
the first copy is not in it. Take a back-off written while the selector reads
the curve store for report ``N``. Report ``N`` keeps the second copy taken
when its selection began. When report ``N+1`` had already started (its bank
was full and the formatter empty at the end of ``N``'s last pass), its first
pass word went out before those reads, so the write applies from report
``N+2``. When the report stream is held, ``N``'s curve reads and ``N+1``'s
first pass both wait for the formatter to empty, and ``N+1``'s first pass
word goes out during the reads, at the 16th ``clk`` edge after the edge that
takes report ``N-1``'s last word. The write applies from ``N+1`` if it is
performed before that edge and from ``N+2`` otherwise. When ``N+1`` starts
after the reads, the write applies from ``N+1``.

Release 1.0 shadowed the noise scales, mask and thresholds in the same way,
and had no back-off.

Clocks, resets and modes
------------------------

=======  =======  ==========================================  =====================================
clock    port     period                                      domain
=======  =======  ==========================================  =====================================
clk      clk      904.2 ps (1,105.92 MHz, 9 x 122.88 MHz)     everything but the register port side
clk_cfg  clk_cfg  4,069 ps (245.76 MHz), asynchronous to clk  request capture and acknowledge
=======  =======  ==========================================  =====================================

Two modes are signed off. In ``func`` both clocks run at speed and
``scan_en`` is 0 by case analysis. In ``shift`` both run at 10 ns and
``scan_en`` is 1. Transition test uses launch-on-capture, so its capture paths
are the ones ``func`` times. No chain mixes the two clocks, so no lockup latch
is needed.

Both resets are active low and synchronous to their own clock, because ASAP7
scan flops have no asynchronous reset. The top registers ``rst_n`` at the port
and sends it to the tiles through three more register stages (the tile
registers it once more), so ``rst_n`` must be held low for at least six
cycles. Every clock gate is open while its domain is in reset. The SRAM clock
gates of release 1.4 are the exception (see `Release 1.4: SRAM clock gates`_).
``est_ready`` and ``rpt_valid`` are registers that take the raw ``rst_n`` as their own
synchronous reset, so both are low from the first edge at which ``rst_n`` is
sampled low, one edge before the registered reset acts on the rest of the
domain. A combinational AND with the port would leave a port-to-port path that
the two port budgets cannot fit. What each reset alone does to work in flight is in the
interface description.

Floorplan
---------

The tile is 1.5:1 tall and sized for 58% utilisation on the routed tile. Its
core starts at 1.2 times the synthesized cell area (scan, hold guards, the
tree and repair add about a fifth) and is corrected once after the first
placement. ``link_in`` lies on the west edge and ``link_out`` on the east edge
on M4, bit ``i`` of both on the same track, spread along the edge. ``clk``,
``rst_n`` and the scan ports sit at the middle of the south edge on M5, next
to the root clock gate. The tile routes on M1 to M5 and its supply pins are
M5 straps.

The top is a west control column, a north band and a tile array of two rows
of eight with 8 um channels. Row A (north) is in R0 and flows west to east; row B (south)
is rotated 180 degrees, so it flows east to west and its south-edge pins also
face the middle channel, where the clock, reset and scan distribution run. The
link enters tile 0 at the west end of row A, turns at the east end through
the turnaround register, and leaves tile 15 at the west end of row B, next to the head and
tail registers. The control column holds the ingress at the west edge, the
estimate banks two SRAMs high with their pin edges facing logic channels, the
Gram unit and sequencer next to the array, and the result store, curve store,
selector, register block and formatter in the north-west and the north band,
near their ports. The
top routes on M1 to M7, its grid runs M6 over the tiles' M5 straps, and M7
carries its supply pins.

Outlines
--------

Both outlines are frozen with the six-lane RTL and held as goals on the die
area in the sign-off configuration. The tile's core is sized from 1.2 times
its synthesized cell area at 58% utilization and corrected once by 1.04 after
the first placement, at 1.5:1 tall. The top's width is set by the SRAM
column, the array and the turn strip, and its height by the two tile rows,
the middle channel and a north band that brings the die into the 2.85 to
3.15 slot that the chip floorplan gives the block, as the floorplan document
derives.

=========  ===================  ===================  ===========  ======
level      die (um)             core (um)            die (um2)    aspect
=========  ===================  ===================  ===========  ======
tile       61.236 x 90.72       59.076 x 88.56       5,555.3      1.48:1
top        657.126 x 212.22     654.966 x 210.06     139,455.3    3.10:1
=========  ===================  ===================  ===========  ======

Clock tree and power
--------------------

The top's tree runs from ``clk`` on the north edge above the middle of the
array, with sixteen leaves in the middle channel at the tiles' clock pins and
a balanced branch for the control column. At SS, insertion is at most 245 ps
to a tile pin and 350 ps inside a tile, 595 ps in all to any tile flop, with
80 ps of skew inside a tile and 100 ps across the hierarchy. The top's own
flops are balanced to the tiles' arrival, since the head and tail registers
talk to tiles 0 and 15. SRAM clock pins hang on the register tree.

Idle standard-cell power must be at most 15% of full load, which the tile's
root gate and the top's unit gates provide. The static IR budget of 2% per
rail is split as 0.5% for the tile and 1.5% for the top, since their drops
add; every SRAM is taken at 3 mW. SLVT is held to 32% of cells at each level.

Scan
----

Every flop is a scan flop. Each tile has two balanced chains. The top has 17
chains: chain ``k`` (0 to 15) runs through tile ``k``'s two chains and then a
share of the top's ``clk`` flops; chain 16 holds the ``clk_cfg`` flops. Clock
gates take ``scan_en`` on their test enable. No chain ends on a synchronizer
stage. A chain hop between tiles has the link's hold hazard in ``shift`` and
gets the same guard.

Release 1.1 adds 34 flops of the top to chain 13 (see `Release 1.1`_).

Size
----

The tile was first synthesized at four lanes (SS corner, registers kept, scan
flops swapped in after synthesis one for one) to 14,854 cells, and at five
lanes to 16,770, well under the first plan's 23,000. A lane costs about 1,300
cells, so six lanes, the top of the range, bring the tile nearest to that
plan. They need a tone every 19 cycles, which the channel Gram unit provides
with the schedule above. A report then takes ``4 x 256 x 19`` = 19,456 cycles
of tone issue, and ``report_cycles x lanes`` is about 116,800 against the goal
of 118,000.

The synthesis of the six-lane RTL gives these counts:

=========================  ======
unit                       cells
=========================  ======
codebook Gram unit         5,453
pair-metric lanes (6)      7,441
Jacobian-log accumulators  3,166
subband sums               412
tile control               543
link stage                 434
root gate and glue         634
tile                       18,083
=========================  ======

The top's own logic synthesizes to 16,601 cells with the tile as a black box,
of which the channel Gram unit takes 6,714, the selector 3,371, the sequencer
1,092 and the register block 1,079. The planned size is this measured design:
18,083 cells a tile, 16,601 in the top and 305,929 in all. The first
plan's 384,000 counted 23,000 a tile and 16,000 in the top, and the tile is
smaller because its lanes reduce to shifts and adds
ahead of one noise product, and because the first plan counted some 4,000
cells of clock, scan and hold cells that come with the layout.

Release 1.1
-----------

Release 1.1 adds the CQI back-off (``CQI_BACKOFF``, under SINR and CQI) as a
functional ECO on release 1.0's routed top. The tiles are not touched, and
release 1.0's RTL and scripts stay as they are, so that make still rebuilds
release 1.0's database. The change is a patch on a copy of the RTL, and a
scripted stage copies the changed registers' fan-in cones into the routed
top and removes the gates that no longer drive anything. The logic sits in
the register block, the sequencer and the selector, in the north-west of the
control column, and adds 34 registers:

==============  =====  ===========================================  ============================
unit            flops  content                                      clock
==============  =====  ===========================================  ============================
register block  8      ``CQI_BACKOFF``                              register block gate
register block  1      access select of address 0x7                 ``clk``, ungated
sequencer       8      first copy of the back-off                   sequencer shadow gate
selector        8      second copy of the back-off                  selector shadow gate
selector        9      saturated SINR and its valid bit             selector gate
==============  =====  ===========================================  ============================

Each new register hangs on a clock leaf of the gate in its row, so the clock
tree keeps its buffers, and a copy on any other leaf would load every cycle
and break the shadows. The new registers are scan flops, stitched into chain
13, the ``clk`` chain nearest them, after a flop of the top that is no
synchronizer stage. New cells go into free sites beside the logic they join,
every other cell keeps its place, and only the changed nets are routed again.
Ports, pins and outline are unchanged. No spare cells are placed, because
every cell must serve the function, so the next change will again be a
functional ECO.

Release 1.2: the 1,228.8 MHz grade
----------------------------------

Release 1.2 adds a speed grade, ``g1229``: release 1.1's function
implemented again with ``clk`` at 813.8 ps (1,228.8 MHz, ten times the
carrier rate), for a chip that needs the same engine in the same place of its
floorplan. A report still takes 19,474 cycles, so it takes 15.85 us in place
of 17.61 us. The tile is built from ``rtl/`` as released and the top from
the patched copy that ``make eco-source`` writes, so the grade carries the
CQI back-off. No RTL changes.

What the grade keeps: the function and every cycle count, the register port
at 245.76 MHz, scan shift at 100 MHz, 27 ps of setup and 8 ps of hold
uncertainty, the top's port budgets as the same shares of the period, both
outlines, every signal pin on its edge, layer and track (the top's placed
from release 1.1's abstract), the supply pins, the SRAMs' places, the tile
array and its channels, the insertion and skew limits of the clock tree, the
IR shares and the SLVT ceiling.

What it changes:

* ``clk`` is 813.8 ps in both grade configurations, ``musca_tile_g1229``
  and ``musca_top_g1229``, and in their design files, so that every bench
  run, the power workload and the project's own checks see the grade's
  clock.
* The tile's link and reset budgets are taken again from the measured hop
  (``link_in`` -30 / 340 ps, ``link_out`` 0 / 490 ps, ``rst_n`` 0 / 380 ps;
  *Tile constraints*, section The 1,228.8 MHz grade). The capturing tile no
  longer builds 70 ps of hold guard for the hop; the top builds the guards of
  its own registers that face a tile.
* Synthesis, sizing, placement and the clock trees are done again for the
  new period: the tile has 21,928 cells with 15.5% SLVT (release 1.1: 9.7%),
  the top's register tree is built with no skew on purpose and a placement
  density of 0.70.
* The tile's Liberty views are new (``views/musca_tile_g1229``), since its
  arcs and budgets changed; its LEF pins and outline are release 1.1's.
* Power rises with the clock: 255.1 mW for the top on the TT workload at
  813.8 ps against release 1.1's 231.8 mW at 904.2 ps (+10.0%), and the
  tile's own 12.1 mW against 10.9 mW. The top's static drop rises from 1.20%
  to 1.33% of its 1.5% share, and the tile's is 0.29% of its 0.5%.

Release 1.3: power recovery at 1,105.92 MHz
-------------------------------------------

Release 1.3 is release 1.1's function implemented again with ``clk`` at
904.2 ps for less power: the low-power build, configurations
``musca_tile_lp`` and ``musca_top_lp`` (``GRADE=lp``). The tile is built
from ``rtl/`` as released and the top from the patched copy that ``make
eco-source`` writes. No RTL or testbench changes.

What it keeps: the function and every cycle count, the clock, the register
port, scan shift, uncertainty, the top's port budgets, the top's outline,
signal and supply pins, pin order, SRAM places and channel width, the
insertion and skew limits, the IR shares, the SLVT ceiling, the idle power
limit and the power measurement (the same workloads, seeds, load windows,
corner and SRAM figures).

What it changes:

* Clock gates inferred by synthesis. Every load enable shared by at least
  four register bits becomes a kit clock gate (ICGx1 in RVT, as the RTL's
  own gates), with at most 32 bits behind one gate: 66 gates for 1,307 of
  the tile's 2,719 register bits, in the Gram unit, the accumulators, the
  subband sums and the control. They sit behind the root gate, which stays
  where it is; the lanes and the link stage load in every cycle and have
  none. Each gate's test enable is ``scan_en``, so shift clocks every
  register, and the tile's tree is built through the gates. The placed
  netlist is proved equal to the RTL with synthesis's hints for the gates.
* The reset rule for clock gates, restated: every clock gate is open while
  its domain is in reset, and a register with a synchronous reset that gets
  a gate of its own keeps that reset in the gate's enable, so that every
  reset register is clocked while its domain is in reset. In this release
  synthesis gave none of the tile's 503 reset registers a gate of its own:
  they stand behind the root gate alone, which the tile's reset holds open.
* The tile's tree takes leaf groups of up to 64 registers within 100 um, a
  skew limit of 60 ps of the 80 ps cap, and no buffer larger than BUFx8:
  65 buffers on seven levels, where release 1.1's settings built 109 on
  eight through the new gates (release 1.1's tree without them: 176 on
  seven).
* The tile's link and reset budgets, derived at 904.2 ps from the measured
  hop: ``link_in`` -30 / 420 ps, ``link_out`` 0 / 500 ps, ``rst_n`` 0 /
  380 ps (*Tile constraints*, section The low-power build).
* Power recovery after the tree, and placement at a density of 0.75.
* The tile's outline. The levers took the routed utilization to 54.0% in
  release 1.1's outline, under the band of 55% to 61%, so the tile has a new
  outline at 58% and 1.5:1: 59.562 x 88.29 um (release 1.1: 61.236 x
  90.72 um), the link pins five M4 tracks apart on matched tracks as before,
  the same ports in the same order. The top keeps its outline, pins and
  channel width; the array is packed from the control column, and the
  13.4 um that the tiles freed stay empty at the east end.

Power, release 1.1 in brackets: the tile 8.997 mW on its own workload
(10.896 mW, -17.4%); sixteen tiles 221.8 mW in the top's workload by the
flat idle power check (250.3 mW, -11.4%); the top 201.1 mW on the TT
workload (231.8 mW, -13.2%), with its own cells at 8.29 mW (8.57 mW). The
power tables by group and unit are in ``runs/musca_lp.rst``.

Release 1.4: SRAM clock gates
-----------------------------

Release 1.4 puts a clock gate in front of each of the eight SRAM macros, as a
power ECO on release 1.3's routed top (configuration ``musca_top_lp_eco``).
The kit's SRAM model charges 1.345 pJ on every rising and every falling clock
edge, whatever ``ce_in`` holds, so each macro draws about 2 x 1.345 pJ x
1.10592 GHz = 2.98 mW of clock power, although its chip enable is high in a
few percent of the cycles at most. The change is a patch of the two wrappers and the top, applied to a second copy of
the RTL made from the patched copy that releases 1.1 to 1.3 build from. That
copy, ``rtl/`` and release 1.1's patches stay as they are, so make still
rebuilds release 1.3's database.

What it keeps: the function, every cycle count and port, the clock, the
register port, the tile and its views, the top's outline, pins, pin order and
SRAM places, the place of every cell other than the gates, and the clock tree
above each SRAM.

What it changes:

* Each SRAM wrapper (``musca_sram_256x128``, ``musca_sram_256x64``) has one
  ``musca_clock_gate``, ``u_gate``, between its ``clk`` and the macro's clock
  pin. The gate's enable is the wrapper's ``ce``, which also drives the
  macro's ``ce_in``, and its test enable is a new wrapper input ``scan_en``,
  wired from the top's ``scan_en`` port. A macro is therefore clocked exactly
  in the cycles in which ``ce`` is high, which are the cycles in which it
  already sampled ``ce_in`` high, so every read and write behaves as before.
* In the layout the gate (ICGx8DC_ASAP7_75t_SL) takes the place of the
  SRAM's own BUFx12f beside a leaf of the register tree and drives the same
  wire into the macro's clock pin, so the tree above it does not change. Its
  enable is the buffered copy of ``ce`` nearest to it, which carries the
  same value as the copy at ``ce_in``. No other cell moves,
  and only the clock, enable and ``scan_en`` nets that change, and any that
  the ECO's timing repair changes, are routed again.
* The specification's reset rule for clock gates is restated, with the SRAM
  gates as its exception (under Reset below).

The wrapper's ports:

===========  =========  ========================================================
port         direction  use
===========  =========  ========================================================
``clk``      in         ``clk``, into the gate
``scan_en``  in         new in release 1.4, the gate's test enable
``ce``       in         chip enable, the macro's ``ce_in`` and the gate's enable
``we``       in         write, with ``ce``
``addr``     in         word address
``wdata``    in         write data
``rdata``    out        read data, registered in the macro
===========  =========  ========================================================

Readers of the SRAMs
  Nothing that reads ``rdata`` changes. We checked every wrapper instance in
  the RTL that releases 1.1 to 1.3 build from, to find which unit loads its
  read data and on which strobe. Each reader loads read data on its read
  strobe registered once, that is in the cycle after the read, and that
  registered strobe is cleared by the reset. No other logic reads the SRAMs,
  and the register port writes the curve store but cannot read it back.

  .. list-table::
     :header-rows: 1

     * - SRAMs
       - reader
       - read strobe (the access's ``ce``)
       - registered once as
       - register loaded
       - in reset
     * - ``u_est_ram[0:5]``
       - channel Gram unit (``u_gram``)
       - the sequencer's ``read_valid`` (``est_read``), for the three SRAMs
         of ``read_bank``
       - ``gram_load`` in the sequencer, with the bank in ``load_bank``
       - ``tone_word``, the 384 bits of bank ``load_bank``, through
         ``u_hold_gate``
       - loads in every cycle
     * - ``u_result_ram``
       - selector (``u_selector``)
       - ``result_read``, in states ``SCAN`` and ``REREAD`` and not in a
         cycle of a collector write
       - ``scan_data`` or ``reread_data``
       - ``read_word``, 128 bits
       - does not load
     * - ``u_curve_ram``
       - selector (``u_selector``)
       - ``curve_read``, the state ``CURVE``
       - ``entry_valid``
       - ``sinr``, the byte that the registered ``entry`` picks
       - does not load

  The Gram unit is the one reader that also loads during reset. Its hold
  gate is enabled by ``load`` or by the reset, as every clock gate with
  registers behind it, so ``tone_word`` takes whatever the estimate SRAMs
  show in every cycle of reset. ``tone_word`` has no reset and nothing reads
  it before the next load, because ``gram_start`` follows ``gram_load`` by
  one cycle and the Gram unit starts a tone only on ``gram_start``. The
  selector's strobes are cleared once the reset acts, so it loads nothing
  in reset.

Read data between accesses
  The kit's SRAM model drives ``rd_out`` to X on every clock edge without
  ``ce_in``. In releases 1.0 to 1.3 the macro saw such an edge in every idle
  cycle, so a reader that used read data later than the cycle after its read
  took X in simulation, and that X marked the late use. With the gate the
  macro sees no edge without ``ce``, so ``rd_out`` holds the word of its last
  access until the next one, and that mark is gone. The readers do not
  change, so we record this here and test nothing new for it. In reset the
  Gram unit now loads the word of the last access before the reset, where it
  loaded X before.

Reset
  The rule for clock gates, restated for release 1.4: every clock gate with
  registers behind it is open while its domain is in reset, and a register
  with a synchronous reset that has a gate of its own keeps that reset in the
  gate's enable. The SRAM gates are the exception. The macros have no reset,
  and ``ce`` is low throughout reset (from the first edge at which the
  registered reset acts), because the ingress's and the collector's write
  strobes, the sequencer's ``read_valid`` and the selector's states are reset
  registers and the register block's curve write is qualified by the reset.
  So the SRAM gates stay shut in reset, and their enable has no reset term.
  An access whose strobe was set before that edge still takes place at it,
  as in release 1.3. The first access after
  a reset ends opens the gate in the same cycle as ``ce``, since the gate's
  latch follows ``ce`` in the low phase of every cycle and passes the edge at
  which the macro samples ``ce_in``.

Scan
  In shift ``scan_en`` holds every gate open through its test enable, so the
  SRAMs see the shift clock as in release 1.3. In capture ``scan_en`` is 0,
  and a macro is clocked only with ``ce``, as in function. The ECO adds no
  flop, so the chains are release 1.3's.

Power
  The saving is an estimate, because it rests on the kit's SRAM model, which
  charges every clock edge the same and has a typical view only:

  ================================================  ===========  =================================
  figure, TT workload                               release 1.3  release 1.4
  ================================================  ===========  =================================
  top, with each SRAM at 3 mW besides its Liberty   201.1 mW     177.7 mW (goal: at most
                                                                 181.0 mW), an estimate
  SRAMs by the kit's Liberty                        24.9 mW      1.7 mW, an estimate
  the top's own cells                               8.29 mW      8.09 mW, the gates included
  ================================================  ===========  =================================

  In release 1.3 the eight macros' clock power was 8 x 2.98 = 23.8 mW,
  nearly all of the SRAMs' internal power. With the gates it follows each macro's
  share of cycles with ``ce`` high in the workload's load window: 5.20% for
  each SRAM of estimate bank 0, 1.08% for bank 1, 2.88% for the result store
  and 0.087% for the curve store (run record *Release 1.4: SRAM clock gates
  on release 1.3's top*, section Before the ECO). About 0.65 mW of clock
  power remains, and sign-off measured 0.656 mW. Release 1.4's figure is
  measured as release 1.3's was, with the same workload, seed, load window,
  corner and tiles.
  The specification's 3 mW a macro for power and IR drop stays. A gate held
  open changes no output at the ports, only this power.

Release 1.5: the compact top
----------------------------

Release 1.5 (configuration ``musca_top_compact``) is release 1.4's design in
a smaller outline, for a smaller slot of the chip floorplan. Releases 1.3 and
1.4 keep release 1.1's outline around the low-power tile, which leaves 13.4 um
free at the east end and 4.86 um in the north band. Release 1.5 derives its
outline from the low-power tile by the floorplan's own rules, 643.734 x
207.36 um (*Floorplan of musca_top*, section The compact outline of release
1.5), and builds the top again from release 1.4's RTL, so that the SRAM clock
gates are in the netlist from synthesis and the clock tree is built with
them.

What it keeps: the RTL (release 1.4's twice-patched copy and its synthesis),
so the function, every cycle count, the ports and their order, the register
port, the SRAM clock gates and their reset and scan behaviour; the clock and
its constraints (904.2 ps, the low-power grade's); the tile, which is release
1.3's with its views; the places of the SRAMs and tiles and the channel
width.

What it changes: the outline and the pins that move with it (the estimate
stream on the west edge 4.896 um down, the north pins onto the new north
edge, ``clk`` and ``scan_en`` above the middle of the array), and everything
inside the top, which is placed, clocked and routed anew. Each SRAM gate
stands where the tree puts the SRAM's BUFx12f in releases 1.0 to 1.3 and
drives the macro's clock pin directly. The scan chains follow the new
placement, with the same count and ports.

Power on the TT workload is 178.0 mW against a goal of at most 180.0 mW
(release 1.4: 177.7 mW), measured as in release 1.4 and an estimate for the
same reason. The top's own cells draw 0.27 mW more, in the deeper register
tree and the column's repair buffers of the new layout.
