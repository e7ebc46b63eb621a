Arithmetic
==========

The datapath works in block floating point. Every stream carries complex
points of ``W`` bits per part (``FFT_WIDTH``, 13 to 16), two's complement,
and every pass of a tile has one exponent, so that a point stands for
``mantissa * 2**e`` in fixed units. The exponents are integers formed from
shifts that are known before the data they apply to arrives. The reference
model in ``model/fncc_model`` is bit exact and is the authority wherever this
chapter leaves a detail open. The pipelined FFT and its quantization noise
follow the thesis "Contribution à la définition, à l'optimisation et à
l'implantation d'IP de traitement du signal et des données en temps réel sur
des cibles programmables" (Y. Ouerhani, 2012), sections 2.4.3, 2.5 and 2.6.4,
and the row-column transform and the correlation follow its sections 5.3.1
and 5.3.2.

Operators
---------

The whole chapter uses five integer operators. Every intermediate result is
exact until one of them is applied.

================== ============================================================
Operator           Definition
================== ============================================================
``rs(x, b)``       ``floor((x + 2**(b-1)) / 2**b)`` for ``b > 0`` (round half
                   up), and ``x * 2**(-b)`` for ``b <= 0``
``halve(x)``       ``floor(x / 2)`` with the dropped bit ORed into the new least
                   significant bit
``wrap(x)``        ``x`` reduced to ``W`` bits two's complement
``norm(U, k)``     ``max(0, k - bitlength(U))``
``cl(n)``          ``bitlength(n - 1)`` for ``n >= 1``, 0 for ``n = 0``
================== ============================================================

``halve`` costs one OR gate and has no mean error, which matters because the
DC bins of dark tiles carry nearly all of their energy. Products are rounded
with ``rs``, whose half constant enters the partial product array.

A norm shift is found from the OR, over a block, of the magnitude code
``x XOR (x >> (W-1))`` of both parts of every point. The block is then
shifted left by ``s = norm(U, W-2)``, which leaves every part in
``[-2**(W-2), 2**(W-2))`` and the complex magnitude below ``2**(W-1)``. This
guard bit keeps every rotation inside the word.

Tile loader
-----------

Each pixel ``p`` becomes ``q = p - 128`` and enters the row engine as

- ``re = q * 2**(W-9)``
- ``im = rs(q * q, 16 - W)``

so that a point stands for ``z = q + j*q*q/128`` in pixel units under the
exponent ``9 - W``. Both parts stay within ``[-2**(W-2), 2**(W-2)]``. A tile
is streamed as 32 transforms (rows ``y``) of 32 points (``x``).

Template loader
---------------

The loader counts the mask bits ``n``. A template with ``n`` below
``MASK_MIN.min`` is refused and its spectra are never stored. Its row
forward pass still runs while the beats arrive, before ``n`` is known, and
its output is dropped. Otherwise the value ``t`` of a pixel is taken as zero
where its mask bit ``m`` is clear, and the point is

- ``re = t * 2**(W-10)``
- ``im = m * 2**(W-6)``

which stands for ``t + j*16*m`` in template units under the exponent
``10 - W``. A set mask bit weighs 16 template units so that the peaks of
``T`` and ``M`` are of similar size and share the word evenly. Rows and
columns 16 to 31 are zero.

FFT engine
----------

``sdf_fft32`` computes a 32-point DIF transform with radix-2^3 twiddle
placement. Inputs are in natural order and outputs in bit-reversed order:
the point at position ``p`` of a transform is bin ``k = rev5(p)``. A pass is
given three controls, which are held over the pass.

============== ===============================================================
Control        Effect
============== ===============================================================
``in_shift``   every input part is shifted left by ``in_shift`` and wrapped
``in_halve``   every butterfly output goes through ``halve``, else it is exact
``in_inverse`` real and imaginary parts are swapped at input and output
============== ===============================================================

The swap turns the forward transform into the inverse transform without the
``1/32``, so an inverse pass uses the same twiddles and order.

Five butterfly stages follow one another. Stage ``i`` pairs position ``p``
(``a``) with ``p + L`` (``b``), gives ``a + r*b`` at ``p`` and ``a - r*b`` at
``p + L``, and ``r`` is either 1 or ``-j``. A rotation by ``-j`` is a swap
of ``b`` and a change between add and subtract, never a negation.

===== ==== ============================= =======================================
Stage L    ``r = -j`` on ``b`` when      Rotation after the stage
===== ==== ============================= =======================================
1     16   never                         none
2     8    ``p[4]``                      ``W8`` on ``p[4] & p[2]``
3     4    ``p[3]``                      twiddle ``W32**e(p)``, ``e != 0``
4     2    never                         none
5     1    ``p[1]``                      none
===== ==== ============================= =======================================

Here ``p[i]`` is bit ``i`` of the position in the transform, taken at the
point where the rotation is applied, and ``e(p) = (p mod 4) * rev3(p div 4)``.
The W8 rotation is the twiddle entry ``e = 4``. A twiddle with ``e = 0``
leaves the point unchanged. The others take the point ``x + j*y`` to
``re = rs(x*C - y*S, W-1)`` and ``im = rs(x*S + y*C, W-1)``, where ``C`` and
``S`` are the 16-bit values

- ``C16(e) = floor(cos(2*pi*e/32) * 2**15 + 0.5)``
- ``S16(e) = floor(-sin(2*pi*e/32) * 2**15 + 0.5)``

rounded by ``16 - W`` bits to nearest with ties away from zero. The table
is then symmetric, so the W8 rotation needs a single constant for both of
its products. A halving pass divides the transform by 32 and raises the
exponent by 5. A pass without halving keeps it.

Every butterfly sum or difference is formed in ``W+1`` bits. With halving it
always fits after ``halve``. Without halving, and after a shift or a
rotation, a result that does not fit ``W`` bits is wrapped and the point is
marked. A mark is carried with every value through the delay lines and is
ORed into each result that the value enters, so ``out_overflow`` is set on
exactly the output points that depend on a wrapped value.

Pass schedule and exponents
---------------------------

The shifts below are found by the ``norm`` rule. ``s_c`` is found over the
1,024 points written by the row forward pass, ``s_t`` over the 1,024 points
written by the template row inverse pass, and ``s_Z`` over the column
forward output of the tile with bin ``(0, 0)`` left out. ``s_g`` is found
over the 1,024 points written by the template row forward pass.

========================== ======== ======= ======= ============ =========================
Pass                       Engine   Inverse Halving ``in_shift`` Exponent of the output
========================== ======== ======= ======= ============ =========================
template row forward       row      0       1       0            ``15 - W``
template column forward    column   0       1       ``s_g``      ``e_G = 20 - W - s_g``
tile row forward           row      0       1       0            ``14 - W``
tile column forward        column   0       1       ``s_c``      ``e_Z = 19 - W - s_c``
mask row inverse           row      1       0       0            ``e_Z + e_M + b_M``
mask column inverse        column   1       0       0            ``e_Z + e_M + b_M``
template row inverse       row      1       1       0            ``e_Z + e_T + b_T + 5``
template column inverse    column   1       1       ``s_t``      ``e_Z + e_T + b_T + 10 - s_t``
========================== ======== ======= ======= ============ =========================

The mask passes must not halve. On a dark tile at 16 bits, ten halvings of
the single DC bin leave about 430 counts for ``S1``, and one count then
moves ``S1**2`` by twice the whole energy. Without halving ``S1`` keeps
about 13,800 counts, and the product shift ``b_M`` is set from the number of mask pixels so that
no sum of ``n`` pixels can leave the word. The column inverse mask pass
therefore takes ``in_shift = 0`` and ignores the shift that the transpose
buffer forms.

The row inverse passes take transform ``kx`` with points ``ky = 0`` to 31 in
natural order. The column inverse passes run only transforms ``y = 0`` to
15, and an output point with ``bin < 16`` is the new offset ``dy = y``,
``dx = bin``.

Template splitter
-----------------

The column forward output of a template is ``G(ky, kx)`` under ``e_G``. For
every bin ``k`` the splitter reads ``G(k)`` and ``H = G(-k)``, with ``-k``
taken modulo 32 in both axes, and forms the four parts in ``W+1`` bits:

========== =================================
Stored     Value before scaling
========== =================================
conj(T).re ``G.re + H.re``
conj(T).im ``H.im - G.im``
conj(M).re ``G.im + H.im``
conj(M).im ``G.re - H.re``
========== =================================

Each part is stored as a 16-bit value after ``u = max(0, W - 15)``
applications of ``halve``. Both parts of ``conj(T)`` at bin ``(0, 0)`` are
written as zero, because the template's rounded mean would otherwise bring
the tile's mean into ``c``. The stored exponents are ``e_T = e_G + u - 1``
and ``e_M = e_T - 4``. The splitter also gives ``s_T = norm(U, 14)`` over
both parts of the stored ``conj(T)``.

Spectrum multiplier
-------------------

The multiplier forms the exact product of the map spectrum ``Z`` (``W``
bits) and a stored conjugate spectrum ``X`` (16 bits) with three real
multipliers, and gives the row engine

- ``re = wrap(rs(Z.re*X.re - Z.im*X.im, b))``
- ``im = wrap(rs(Z.re*X.im + Z.im*X.re, b))``

A product part that does not fit ``W`` bits marks the tile as overflowed.
The shift ``b`` is fixed over a pass:

============== ==========================================================
Pass           Product shift
============== ==========================================================
mask           ``b_M = cl(n) + 19 - W - e_Z - e_M``
template       ``b_T = 15 - s_Z - s_T``
============== ==========================================================

``b_M`` depends only on ``s_c``, the template and ``n``, so it is known
when the column forward pass starts, as the streamed mask pass requires.
``b_T`` is the normalized product of two guarded operands, and it can be
negative (a left shift).

Normalizer
----------

The mask column inverse output ``O`` holds the local sums of the new offset
in pixel units under ``e_L = cl(n) + 9 - W``:

- ``S1 = O.re * 2**e_L`` is the sum of ``q`` under the mask
- ``S2 = 128 * O.im * 2**e_L`` is the sum of ``q*q`` under the mask

The energy mantissa is

``E = min(65535, max(0, rs(n * O.im * 2**(W-2-cl(n)) - O.re**2, 2*W - 20)))``

with ``eE = 2*cl(n) - 2``, so that ``E * 2**eE`` is
``n*sum(p*p) - sum(p)**2`` in pixel units squared times pixel count. ``eE``
depends only on ``n`` and is the same for every tile of a region.

``c`` is the real part of the template column inverse output, sign-extended
to 16 bits, with ``ec = e_Z + e_T + b_T - s_t``. ``c * 2**ec`` is
``sum(t * (p - pbar))`` over the mask in template units times pixel units,
where ``pbar`` is the mean of the whole tile. For a template that sums to
zero over its mask this is ``sum(t*p)``.

A tile is overflowed when any point of its six passes leaves an engine with
``out_overflow`` set, or when a product of its mask or template pass wraps.
The shifts above are set from bounds that hold for any pixels and any
accepted template that sums to zero over its mask, so with such a template
an overflow flag points to a fault rather than to unusual data. Other
templates can overflow. At ``FFT_WIDTH`` 13, a one-pixel mask whose value is
255 or -256 overflows on about 1% of tiles whose pixels are each 0 or 255.

Word-length analysis
--------------------

The width was chosen by running the model against float64 on three kinds of
tile of uncorrelated noise, with 20 random tiles of each kind for every
``W``. A flat tile has pixels of mean 128 and sigma 20, a dark tile mean 20
and sigma 5, and a half-shadowed tile is dark in its left half and flat in
its right half. The template is a 16 x 16 cut at a random offset of the same
tile, with its mean removed and its rounding residue taken off its largest
pixels so that it sums to zero, and the mask is full (``n = 256``). E rms is
the relative error of ``E`` over the 256 offsets of every tile, E max its
largest value, and c rms the error of ``c`` relative to ``c`` at the true
offset. Ranked first counts the tiles whose best scored offset, with the
reset value of FLOOR, is the offset the template was cut from. The rows
marked halving rerun the mask passes with halving at every stage, as first
planned.

Both tables are printed by ``python3 model/wordlength.py`` (seed 2024, 20
trials).

=========== ===== == ======== ======== ======== ============ ========
Mask passes Tile  W  E rms    E max    c rms    Ranked first Overflow
=========== ===== == ======== ======== ======== ============ ========
full        flat  13 0.053    0.241    0.0028   20 of 20     0
full        flat  14 0.034    0.133    0.0014   20 of 20     0
full        flat  15 0.021    0.090    0.0007   20 of 20     0
full        flat  16 0.012    0.061    0.0004   20 of 20     0
full        dark  13 0.991    4.121    0.0146   14 of 20     0
full        dark  14 0.841    3.531    0.0074   17 of 20     0
full        dark  15 0.539    2.049    0.0037   20 of 20     0
full        dark  16 0.329    1.175    0.0019   20 of 20     0
full        half  13 0.336    4.488    0.1697   6 of 20      0
full        half  14 0.274    3.786    0.0694   15 of 20     0
full        half  15 0.172    1.957    0.0317   13 of 20     0
full        half  16 0.104    1.131    0.0150   20 of 20     0
halving     flat  13 0.578    2.417    0.0028   13 of 20     0
halving     flat  14 0.306    1.696    0.0014   20 of 20     0
halving     flat  15 0.151    0.613    0.0007   20 of 20     0
halving     flat  16 0.072    0.244    0.0004   20 of 20     0
halving     dark  13 39.426   143.929  0.0146   13 of 20     0
halving     dark  14 20.379   92.575   0.0074   13 of 20     0
halving     dark  15 16.915   91.575   0.0037   8 of 20      0
halving     dark  16 13.795   76.108   0.0019   11 of 20     0
halving     half  13 0.644    4.387    0.1697   8 of 20      0
halving     half  14 0.893    30.021   0.0694   8 of 20      0
halving     half  15 3.353    61.034   0.0317   11 of 20     0
halving     half  16 2.210    31.658   0.0150   15 of 20     0
=========== ===== == ======== ======== ======== ============ ========

On these uncorrelated tiles ``W = 16`` is the only width that ranks the true
offset first on all of them, so ``FFT_WIDTH`` must be 16. The flat tile
ranks correctly at every width. At 15 bits seven of the 20 half-shadowed
tiles miss, and six of those lose their peak to an offset with ``dx = 0``,
whose window lies wholly in the dark half and whose ``E`` comes out far too
small.

Terrain is correlated, and on dark terrain 16 bits do not always suffice.
The model was also run on 100 regions of 3 x 3 tiles on maps of 64 x 64
pixels. A dark map has a texture of white noise smoothed by a 3 x 3 box
(gain 2.2) plus 0.4 of unsmoothed noise and six Gaussian blobs of radius 3
to 12 pixels, scaled to mean 20 and sigma 5. A flat map has mean 128 and
sigma 20, and a half-shadowed map is dark in the left half of every 32-pixel
band. Each region's template is a 16 x 16 cut from its map with a full mask,
prepared as above, and FLOOR keeps its reset value. On dark maps the region
record's first peak is the true offset in 69 of 100 regions at 16 bits (7,
11 and 16 at 13, 14 and 15 bits), and the tile that holds it gives it as its
best offset in 85 of 100. Half-shadowed maps give 80 of 100 at 16 bits and
flat maps 100 of 100, while exact arithmetic ranks the true offset first in
every region of all three. Most misses lie far from the true offset, where a
window of moderate correlation whose ``E`` comes out far too small outranks
the exact match.

The energy of a dark tile is the hard case, because ``S1**2`` is about 470
times ``E``. With halving mask passes the DC bin is divided by 1,024 and
the rms error of ``E`` is 14 to 39 times ``E`` itself. Without halving it
falls to 33% at 16 bits. The second table splits what remains on the dark
tile: Model is the bit-exact result, Float passes runs both mask passes in
float64 on the same product stream, and Exact product also forms the mask
product in float64 from the stored spectra.

== ======== ============ =============
W  Model    Float passes Exact product
== ======== ============ =============
13 1.209    1.309        0.634
14 0.811    0.829        0.312
15 0.560    0.515        0.156
16 0.332    0.297        0.068
== ======== ============ =============

Most of the error therefore comes from rounding the mask product to ``W``
bits. Every bin is rounded at the step that the tile's DC bin sets, and the
errors of some 300 nonzero bins add up in each local sum.

Model functions
---------------

The package is imported with ``model`` on the Python path. Streams are
``numpy.int64`` arrays in stream order. Arrays of offsets are indexed
``[dy, dx]`` and spectra ``[ky, kx]``.

============================================================= =====================================================
Function                                                      Result
============================================================= =====================================================
``tile_loader(pixels, width)``                                ``(re, im)``, 1,024 points, rows in order
``template_loader(template, mask, width, mask_min)``          ``(re, im, n)``, or ``None`` when refused
``fft_pass(re, im, width, inverse, halving, shift)``          ``(out_re, out_im, out_bin, out_overflow)``
``norm_shift(re, im, target)``                                ``norm`` over both parts, ``target`` is ``W-2`` or 14
``transpose(record, transforms)``                             column engine input ``(re, im)`` from a row pass
``template_splitter(g_re, g_im, width)``                      ``(conj_t_re, conj_t_im, conj_m_re, conj_m_im, u)``
``spectrum_multiplier(z_re, z_im, x_re, x_im, shift, width)`` ``(re, im, wrapped)``
``mask_product_shift(state, exp_z)``                          ``b_M``
``template_product_shift(state, shift_z)``                    ``b_T``
``normalizer_energy(s1, s2, count, width)``                   ``E`` mantissas from ``O.re`` and ``O.im``
``template_state(template, mask, mask_min, width)``           ``TemplateState``, or ``None`` when refused
``run_tile(pixels, state, mask_halving=False)``               ``TileResult``
============================================================= =====================================================

``TemplateState`` holds ``count`` (``n``), the stored spectra ``conj_t_re``,
``conj_t_im``, ``conj_m_re`` and ``conj_m_im`` (32 x 32), ``shift_t``
(``s_T``), ``exp_t``, ``exp_m`` and the two template ``passes``.

``mask_halving`` reruns the mask passes with halving for the word-length
analysis only, and forms ``E`` in floating point. ``TileResult`` holds ``c`` and ``energy`` (16 x 16 mantissas), ``ec``,
``ee``, ``overflow``, the spectrum ``spectrum_re`` and ``spectrum_im``,
``shift_z``, ``mask_product_shift``, ``template_product_shift`` and the six
``passes`` in the order of the schedule table.

Each pass is a ``PassRecord`` with ``name``, ``inverse``, ``halving``,
``shift``, the input stream ``in_re`` and ``in_im``, the output stream
``out_re``, ``out_im``, ``out_bin`` and ``out_overflow``, and the exponents
``exp_in`` and ``exp_out``. The input of the mask and template row inverse
passes is the multiplier's product stream.

Scores and peaks
----------------

The peak picker works on the 16-bit mantissas ``c`` (signed) and ``E``
(unsigned) of a tile, with the tile's exponents ``ec`` and ``eE``.

An offset is scored when ``c > 0`` and ``E > T``, where the tile's
threshold ``T`` is formed once from FLOOR and ``eE``:

- ``T = FLOOR >> eE`` for ``eE >= 0``,
- ``T = FLOOR << -eE`` for ``eE < 0``,
- ``T`` is then limited to ``2**16``, which no ``E`` can exceed.

Because ``E`` is an integer, ``E > T`` is the same test as
``E * 2**eE > FLOOR``.

Score key
~~~~~~~~~

Offsets are ranked by a 16-bit score key, a fixed-point ``log2`` of
``c**2/E``, rather than by the exact score. For an integer ``x`` from 1 to
``2**16 - 1`` with its leading one at bit ``p``, ``m`` is the eight bits
below the leading one (bits 14:7 of ``x << (15 - p)``), and

- ``L(x) = 1024*p + LOG[m]``, with ``LOG[m] = round(1024 * log2(1 + (m + 0.5)/256))``,
- ``key = 2*L(c) - L(E)``, signed.

No entry of ``LOG`` lies within 0.001 of a rounding tie, so any
double-precision ``log2`` gives the same 256 values, which run from 3 to
1023. ``L(x)/1024`` is within 0.0033 of ``log2(x)``, so two keys order their
scores correctly whenever the scores differ by more than 0.7%. Closer scores
can give equal keys or, rarely, the opposite order.

Within a tile the exponents are common. A scored offset ``n`` replaces the
running best ``b`` when ``key_n > key_b``, or when the keys are equal and
``16*dy + dx`` of ``n`` is lower. The order in which the offsets arrive
therefore does not change the result.

Sub-pixel fit
~~~~~~~~~~~~~

With ``k-``, ``k0`` and ``k+`` the keys of the lower neighbour, the best
offset and the upper neighbour on an axis, the fraction in 1/128 pixel is

- ``num = k+ - k-`` and ``den = 2*k0 - k- - k+``,
- ``q = floor(128 * |num| / den)``,
- ``f = min((q + 1) >> 1, 64)`` with the sign of ``num``,
- ``f = 0`` when ``den = 0``.

Since the keys are logarithms, this is the vertex of a parabola through the
log scores (a Gaussian fit of the peak), rounded to the nearest 1/128 pixel,
halves away from zero. The best offset has the largest key of the three, so
``|num| <= den`` and ``q`` never exceeds 128, and ``den`` is zero only when
the three keys are equal. An axis gets no fit (``f = 0`` and its ``no_fit``
flag set) when either neighbour lies outside 0 to 15 or is not scored.

The neighbours' keys are formed by the same unit as the stream's keys, and
``q`` by a restoring divider that gives one quotient bit a cycle, 8 steps
with an 18-bit remainder.

Region list
~~~~~~~~~~~

Peaks of different tiles carry different exponents. The rank of a peak is
``r = key + 1024*(2*ec - eE)``, which is ``1024 * log2`` of its score with
the exponents applied, to within the error of the key. A new peak ranks
above a listed peak when its rank is greater.

The list holds at most four peaks, best first. A new peak is placed below
every listed peak that it does not rank above, so of equal ranks the peak
already in the list stays ahead, and a peak pushed past the fourth place is
dropped. A tile that is empty or overflowed enters no list.

====================================================== ==========================================
Model function (``fncc_model.picker``)                 Result
====================================================== ==========================================
``score_key(c, E)``                                    the score key of a scored offset
``pick_tile(c, E, ec, eE, overflow, floor)``           tile result: flags, ``dy``, ``dx``, ``fy``,
                                                       ``fx``, ``c``, ``E``, ``ec``, ``eE``
``region_update(peaks, result, tile_x, tile_y)``       the list after the tile
``pack_tile_record(result, tile_x, tile_y, region)``   the two beats of the tile record
``pack_region_record(peaks, region, tiles)``           the nine beats of the region record
====================================================== ==========================================

``c`` and ``E`` are indexed ``[dy][dx]``. An empty or overflowed result has
every field after its flags set to zero.
