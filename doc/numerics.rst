Solver numerics
===============

The solver works in two's complement integers throughout. The reference model
(``model/``) follows this section operation by operation, and the RTL must
reproduce it bit for bit. The following notation is used.

* ``asr(x, s)`` is an arithmetic shift right by ``s`` (floor division by 2^s).
* ``rnd(x, s)`` is ``asr(x + 2^(s-1), s)``, rounding half up.
* ``sat(x, w)`` clamps ``x`` to the range of a ``w``-bit signed integer.
* ``mag(x)`` is ``x`` for ``x >= 0`` and ``~x`` (that is, ``-x - 1``) for ``x < 0``.
* ``bitlen(x)`` of a non-negative integer is the number of bits up to its most
  significant one (``bitlen(0) = 0``).
* A complex value is a pair (re, im). ``conj`` negates im.

Formats
-------

============================ =========== =============================================
Quantity                     Bits        Scale
============================ =========== =============================================
Input sample (re, im)        4 + 4       integer, -8 to 7
Accumulated coherency V      16 + 16     integer, saturating
V after block scaling        16 + 16     Q1.15
Model brightness B           16 (+16)    Q2.14
Jones matrix J, Z = B J^H    16 + 16     Q2.14
N and G accumulators         40 each     integer, LSB 2^-29
Normalized N, G              16 each     common scale
Reciprocal mantissa r        16          unsigned, about 2^31 / d
Weight W                     16 + 16     Q4.12, saturating
============================ =========== =============================================

Coherency
---------

For sampled vector ``x`` (signal ``x_e^a`` of element ``e`` and polarization
``a``), the product stored for pair ``(p, q)``, ``p < q``, and polarization pair
``(a, b)`` is ``x_p^a * conj(x_q^b)``::

    re = re(x_p^a) * re(x_q^b) + im(x_p^a) * im(x_q^b)
    im = im(x_p^a) * re(x_q^b) - re(x_p^a) * im(x_q^b)

The first sample of a subband in an integration writes the product. Each later
sample adds it to the stored word, and each component saturates at 16 bits
(``sat(old + product, 16)``). A saturation sets the subband's bit in
``SAT_MASK``.

Block scaling of V
------------------

Before subband ``s`` is solved, all 224 components of its 112 words are read.
With ``m`` the bitwise OR of ``mag(x)`` over them (15 bits), the subband
exponent is ``e = 15 - bitlen(m)`` (``e = 15`` when ``m = 0``), and every
component is used as ``x << e`` (exact, it fits 16 bits). ``V_pq[a][b]`` is the
scaled word of polarization pair ``(a, b)`` for ``p < q``, and
``V_pq[a][b] = conj(V_qp[b][a])`` for ``p > q``.

Solver state
------------

Each subband has a valid bit, cleared by core reset, by the end of BIST, by
``CTRL.restart`` and by a failed solve of that subband. A solve of a subband
whose bit is clear starts from identity (``J_p = diag(16384, 16384)``, all
imaginary parts 0). Otherwise it starts from the ``J`` stored in the Jones SRAM
by the last good solve.

``B = [[bxx, bxy], [conj(bxy), byy]]`` comes from ``B_XX``, ``B_YY`` and
``B_XY``.

One update of element p
-----------------------

For every ``q != p`` in ascending order, with ``J_q`` as it stands at that
moment (elements below ``p`` already updated in this sweep):

1. ``Z_q[i][k] = sat(rnd(S, 14), 16)`` per component, where ``S`` is the exact
   sum ``sum over m of B[i][m] * conj(J_q[k][m])``.
2. ``N[i][k] += sum over m of V_pq[i][m] * conj(Z_q[k][m])``, exact.
3. ``G[i][k] += 2 * sum over m of Z_q[i][m] * conj(Z_q[k][m])``, exact, for
   ``g00`` and ``g11`` (real) and ``g01`` (complex) only.

``N`` and ``G`` start at zero for each element and hold 40 bits, which the 7
terms cannot exceed.

Normalization. With ``m`` the OR of ``mag(v)`` over the twelve values (eight of
``N``, ``g00``, ``g11``, ``re(g01)``, ``im(g01)``) and ``k = bitlen(m) - 15``,
each value becomes ``asr(v, k)`` for ``k >= 0`` and ``v << -k`` otherwise. The
results ``n00 .. n11``, ``a = g00``, ``d = g11`` and ``c = g01`` fit 16 bits.
Because ``N`` and ``G`` share the shift, the solution does not depend on it.

Determinant. ``det = a * d - re(c)^2 - im(c)^2``, exact. The element fails
when ``det <= 0`` or ``det < FLOOR_G``.

Candidate. ``M = Nn * adj(Gn)`` with ``adj(Gn) = [[d, -c], [-conj(c), a]]``,
exact. With ``(r, L) = recip(det)``, each component of the candidate is
``sat(rnd(M * r, L + 1), 16)``.

Update. In sweep ``t`` (counted from 0 for each subband), ``J_new = J_cand``
for even ``t`` and ``J_new = asr(J_old + J_cand, 1)`` per component for odd
``t``. The change of the element is the largest ``|J_new - J_old|`` over its
eight components. ``J_p`` is replaced at once.

Reciprocal
----------

``recip(D)`` for ``0 < D < 2^40``:

1. ``L = bitlen(D)``, ``d = D >> (L - 16)`` for ``L >= 16``, else ``D << (16 - L)``,
   so ``2^15 <= d < 2^16``.
2. Seed ``r = T[(d >> 10) & 31]`` with ``T[i] = ((2^23 // (65 + 2i)) + 1) // 2``.
3. Two Newton-Raphson steps: ``e = 2^32 - d * r``, then
   ``r = min(65535, max(0, (r * e) >> 31))``.

The result satisfies ``1 / D ≈ r * 2^-(15 + L)``.

Sweeps and convergence
----------------------

A sweep updates elements 0 to 7 in order. After each sweep the solver stops
when the largest change of the sweep is below ``TOLERANCE``, or when
``MAX_ITER`` sweeps have run. A failed element ends the subband's solve at
once, and the sweep in which it failed counts in ``ITERATIONS``.

A saturation bit of ``SAT_MASK`` is set only where a sum was clamped. A sum
that lands exactly on a limit does not set it. ``FLOOR_J`` is compared with the
full width of ``q``, which can exceed 32 bits.

Jones check and weights
-----------------------

After the sweeps, ``det(J_p) = j00 * j11 - j01 * j10`` is formed for every
element, exact and complex, and reduced to ``dr = asr(re, 14)`` and
``di = asr(im, 14)``. With ``q = dr^2 + di^2``, the subband fails when any
element has ``q = 0`` or ``q < FLOOR_J``. All eight checks are made before the
first weight of the subband is sent, so a failed subband sends none.

For a good subband the valid bit is set, and each weight is ``W_p = inverse(J_p)``::

    P = adj(J_p) * (dr - i di)     with adj(J) = [[j11, -j01], [-j10, j00]]
    (r, L) = recip(q)
    W[i][k] = sat(rnd(P[i][k] * r, L + 3), 16)       per component, Q4.12

The solve works in place in the Jones SRAM. A subband whose valid bit is
clear first has identity written into its 16 words. A failed subband keeps its
old weights in the beamformer, sets its bit in ``FAIL_MASK``, and clears its
valid bit, so its next solve restarts from identity. Its words in the Jones
SRAM hold ``J`` as it stood when the failure was found.

Inversion latency
-----------------

``INV_CYCLES`` holds the largest number of clock cycles, over the updates of
the last solve, from the edge at which the last term of ``G_p`` is registered
into the accumulator to the edge at which the last component of the candidate
``J_p`` is registered. The limit is 28. After a solve in which no update formed
a candidate, because every element failed at the determinant, it reads 0.

Range of use
------------

The formats set the following limits, measured with the reference model
against a complex128 implementation of the same method.

* The weights are Q4.12, so an element more than about 8 times weaker in
  amplitude than the strongest element of its subband saturates its weight.
* ``J`` is Q2.14, so ``B`` must be normalized with its largest diagonal entry
  at 0.25 or more. At 0.1 the solution saturates and does not converge.
* Block scaling of ``V`` is not undone, so the weights of each subband are
  normalized to that subband's power within a factor of the square root of 2.
  The beam shape is unaffected.
* A solve that starts from identity needs ``MAX_ITER`` of 3 or more. With 2
  sweeps the first shrinks ``J`` and the second only averages it.
