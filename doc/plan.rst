Surgut-QRU plan
===============

Surgut-QRU is one QR tracker slice of the G.fast vectoring chip. It keeps
the unitary factor Q and the upper-triangular factor R of 64 tone groups
of an eight-port line set, and applies each rank-one correction (u, v)
from the channel estimator with the Givens update, so that
Q'*R' = Q*R + u*v^H. The chip never refactorizes. The block is one flat
level, ``qru``, in IHP SG13G2 for 115 MHz at the slow corner
(1.08 V, 125 C), with eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs. The
ports, messages and registers are given in the Surgut-QRU interface note.

Storage
-------

Bank k (k = 0 to 7) is one SRAM and holds line k of every group at
address ``group*8 + word``. Words 0 to 3 are row k of R (columns 0 to 7)
and words 4 to 7 are column k of Q (rows 0 to 7). Entries below the
diagonal of R are zero in every bank between operations.

A rotation of lines k and k+1 works on the R words from floor(k/2) up,
which are the only ones that can be non-zero, and on all four Q words.
It therefore takes 16 - 2*floor(k/2) entry pairs, and a sweep of seven
rotations takes 94 pairs.

Arithmetic
----------

Entries are complex with 16-bit parts and 14 fraction bits (1.0 is
0x4000). We use these rules throughout:

- Products are exact. Sums of products are exact until the one rounding
  step of each result.
- Rounding is to nearest with ties toward plus infinity:
  ``round(x, n) = (x + 2^(n-1)) >> n`` with an arithmetic shift. A shift
  by zero or a negative amount is an exact left shift.
- Saturation clamps each part to -32768 to 32767 and counts the entry once
  in ``SATURATIONS`` if either part was clamped.

The row operator acts on R words, with x in line k and y in line k+1:

    x' = sat(round(c*x + s*y, 14))
    y' = sat(round(c*y - conj(s)*x, 14))

The column operator acts on Q words, because Q' = Q*G^H:

    x' = sat(round(c*x + conj(s)*y, 14))
    y' = sat(round(c*y - s*x, 14))

Here c is real, from 0 to 0x4000, and s is complex.

The projection gives w = Q^H*u, one entry for each line k:

    w_k = sat(round(sum over i of conj(Q[i][k])*u_i, 14))

with the eight products summed exactly before the one rounding.

The correction adds alpha*v^H to row 0 after the first sweep, where alpha
is the kept entry of the first sweep's angle 0:

    H[0][j] = sat(R1[0][j] + round(alpha*conj(v_j), 14))

R1 is row 0 as the first sweep left it. The product is rounded but not
clamped, so only the sum saturates.

Angle unit
~~~~~~~~~~

From the pair (a, b) whose entry b is to be zeroed, the angle unit gives
c = abs(a)/r, s = (a/abs(a))*conj(b)/r and the kept entry
k = r*a/abs(a), with r = sqrt(abs(a)^2 + abs(b)^2). The rotation then
takes (a, b) to (k, 0). The special cases are fixed as follows:

- b = 0 (this includes r = 0): c = 0x4000, s = 0 and k = a exactly, so an
  update with u = 0 leaves Q and R unchanged.
- a = 0 and b not 0: c = 0, s = conj(b)/abs(b) and k = abs(b), real.

The unit works in integers. It first shifts both inputs left by a common
amount so that the largest part has its top bit at bit 14. It then takes
reciprocal square roots of abs(a)^2 and of r^2 from one table with linear
interpolation, forms the unit phasor of a and conj(b)/r with 16 fraction
bits, and multiplies them. The procedure below is normative, and the RTL
matches it bit for bit. ``>>`` is an arithmetic shift and ``rnd(x, n)``
is ``round(x, n)`` above.

.. code-block:: python

    TABLE[i] = round(2^20 / sqrt(i))        for i = 64 .. 256

    def invsqrt(x):                         # x > 0
        e = bitlen(x) - 32
        if e is odd: e = e + 1
        m = x >> e if e >= 0 else x << -e   # 2^30 <= m < 2^32
        i = m >> 24
        f = (m >> 12) & 0xFFF
        g = TABLE[i] - (((TABLE[i] - TABLE[i+1]) * f + 2048) >> 12)
        return g, e, m >> 16                # 1/sqrt(x) ~ g * 2^(-32 - e/2)

    def angle(a, b):
        if b == 0: return 0x4000, 0, a
        L = max(0, 15 - bitlen(max(|ar|, |ai|, |br|, |bi|)))
        ar, ai, br, bi = ar << L, ai << L, br << L, bi << L
        p = ar^2 + ai^2
        n = p + br^2 + bi^2
        gn, en, mn = invsqrt(n)
        yr = rnd(br * gn, 16 + en/2)        # conj(b)/r, 16 fraction bits
        yi = rnd(-bi * gn, 16 + en/2)
        r4 = rnd(mn * gn, 14 - en/2)        # r, 2 fraction bits
        if p == 0:
            c = 0
            er, ei = 2^16, 0
        else:
            gp, ep, mp = invsqrt(p)
            er = rnd(ar * gp, 16 + ep/2)    # a/abs(a), 16 fraction bits
            ei = rnd(ai * gp, 16 + ep/2)
            c = min(0x4000, rnd(((mp * gp) >> 16) * gn, 18 + (en - ep)/2))
        s = (rnd(er*yr - ei*yi, 18), rnd(er*yi + ei*yr, 18))
        k = (sat(rnd(er * r4, 18 + L)), sat(rnd(ei * r4, 18 + L)))
        return c, s, k

For every pair with b not 0, c is within 2.03 LSB of abs(a)/r,
abs(s - exact) is at most 2.02 LSB, and c^2 + abs(s)^2 is within 4.42 LSB
of 1.0; b = 0 is exact. These are bounds derived from the procedure's
truncations, not the largest errors of a sample. Each reciprocal square
root depends only on the top 20 bits of its mantissa, so each error is
bounded under every such value with the range of the exact value there
and the largest rounding of each step, over every pair of values for
abs(a)^2 and r^2 where c can be close to 1.0. The bound in c is nearly
reached where abs(a) is much larger than abs(b): a = -5797 - 5790j with
b = -3j gives c = 16382 against 16383.999, and c^2 + abs(s)^2 4.00 LSB
below 1.0. The program is in the run record ``angle-bound`` (Runs). The
reference model in ``model/`` holds the same procedure.

Accuracy
~~~~~~~~

These figures are the largest of one sample, the model's test of random
updates (``tests/test_model.py``): random factors and the tests' random
corrections inside the scaling bound, 200 updates on 5 groups. The last
column gives the test's limits. They are not bounds: random factors with
random corrections pass them too, seldom. A run of 350,000 streams of 40
random corrections on random factors just loaded, with u of any norm
from 0.0002 to 1 (run record ``accuracy-random``), found at most 8.3,
24.9, 49.8 and 71.5 LSB in the four figures, in table order, and 8.3,
19.6, 26.0 and 51.6 LSB within 20 updates of the load; 1.3% of its
streams passed 48 LSB in abs(Q^H Q - I) within 40 updates. One update on
random factors just loaded, with u of norm 0.001, reached 7.96 LSB
against a floating-point update. The search's table below gives the
largest errors found on other loads and corrections. An LSB is 2^-14,
and each figure is the largest magnitude of any entry.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit in the model's tests
   * - Q'R' of the integer update against Q'R' of a floating-point Givens
       update of the same Q, R, u and v
     - 4.5 LSB
     - 6 LSB
   * - one update, abs(Q'R' - (QR + uv^H))
     - 13.6 LSB
     - 20 LSB
   * - accumulated, abs(Q'R' - A) against a floating-point track
     - 23.0 LSB
     - 32 LSB
   * - abs(Q^H Q - I)
     - 32.5 LSB
     - 48 LSB

R stays exactly upper triangular and every stored word below the diagonal
stays exactly zero.

Q drifts from unitary as updates of one group add up, and the drift grows
almost linearly with their number. We measure it with
``PYTHONPATH=model python3 -m qru_model.drift``, which runs 1,000 updates
of one group for each of the seeds 20 to 27 and takes about two minutes.
The earlier figures of 30, 130 and 287 LSB came from a run whose script is
not in the repository. Seed 20 of this script gives 41, 129 and 286 LSB.

On random corrections the cause is a bias in the angle unit. A rotation
multiplies the squared norms of the two Q columns it acts on by c^2 +
abs(s)^2, and over the angles of an update this is 1.0 + 0.056 LSB on
average. With 14 rotations an update, the mean of diag(Q^H Q) grows by
about 0.2 LSB an update, and the uneven growth of neighbouring columns
spreads into the entries off the diagonal. The other candidates add no
bias of note.

- The rounding of the rotator's outputs changes the two squared norms by
  -0.005 LSB a rotation, against +0.113 LSB from c and s. Ties occur in 17
  of 179,200 rounded parts.
- The clamp of c at 0x4000 never acts on the angles of an update.
- The kept entry does not act on Q. Its magnitude is 0.04 LSB low on
  average, which goes into R.

The bias is the small remainder of three larger ones of opposite sign. We
split it by running the angle procedure on the 5,600 angles of 400 updates
(seed 20) with one step as built and every other step exact.

.. list-table::
   :header-rows: 1

   * - step as built
     - mean c^2 + abs(s)^2 - 1, normative angle
     - the same, unbiased angle
   * - table and its interpolation
     - +0.337 LSB
     - -0.029 LSB
   * - truncation of the mantissa, ``m >> 16``
     - -0.157 LSB
     - 0.000 LSB
   * - truncation of abs(a), ``(mp*gp) >> 16``
     - -0.116 LSB
     - -0.001 LSB
   * - rounding of a/abs(a), conj(b)/r, c and s
     - -0.001 LSB
     - -0.001 LSB
   * - clamp of c at 0x4000
     - 0.000 LSB
     - 0.000 LSB
   * - all steps as built
     - +0.056 LSB
     - -0.032 LSB

The chord of the interpolation lies above the convex 1/sqrt, so both
gains come out high, and c and s with them. The two truncations lower c
alone. This is why removing the interpolation bias alone made the drift
faster, not slower. The truncations' -0.27 LSB are then left, and Q
shrinks instead of growing.

The candidate fix is the model's switch
``Slice(angle=arith.unbiased_angle)``, off by default. It lowers each
table entry by the mean chord error, 2^16/i^2.5 + 64/i^1.5, where the
second term covers the truncated interpolation fraction. It also rounds
instead of truncating at ``m >> 16`` and ``(mp*gp) >> 16``. In the RTL
this would be a new table and two rounding constants, with one more bit
for mp. The RTL is frozen, so the chip keeps the normative angle, and the
model keeps it by default, bit-exact to the RTL.

The drift over seeds 20 to 27 is given below as the mean of the eight
seeds, with the worst seed in brackets, in LSB.

.. list-table::
   :header-rows: 1

   * - figure and angle
     - 100 updates
     - 400 updates
     - 1,000 updates
   * - abs(Q^H Q - I), normative
     - 44 (54)
     - 124 (151)
     - 312 (419)
   * - abs(Q^H Q - I), unbiased table only
     - 124 (138)
     - 431 (459)
     - 1,011 (1,083)
   * - abs(Q^H Q - I), rounding only
     - 123 (135)
     - 499 (523)
     - 1,367 (1,683)
   * - abs(Q^H Q - I), unbiased
     - 27 (35)
     - 64 (89)
     - 100 (135)
   * - mean of diag(Q^H Q) - 1, normative
     - +25 (+32)
     - +95 (+124)
     - +249 (+299)
   * - mean of diag(Q^H Q) - 1, unbiased
     - -7 (-19)
     - -29 (-51)
     - -45 (-80)
   * - abs(Q'R' - A), normative
     - 28 (40)
     - 74 (91)
     - 163 (186)
   * - abs(Q'R' - A), unbiased
     - 25 (29)
     - 55 (64)
     - 90 (123)

With the fix the drift of Q grows close to the square root of the count,
as rounding noise does. A small bias is left. For the 91% of angles whose
inputs are 64 LSB or more, the fix centres c^2 + abs(s)^2 on 1.0 within
0.001 LSB, but the angles on inputs under 64 LSB keep -0.36 LSB. These are
first-sweep angles on the rounding noise of w, which a correction along a
column of A leaves below that column.

Corrections along a column of A make the errors grow faster than random
corrections do, most where the factors hold exact zeros (Q = I or a
signed permutation, R diagonal) and where successive corrections fall on
one column. With Q = I, w = Q^H u is zero above the line of that column,
so after the first rotation each first-sweep rotation takes (0, k) with
the same real k, and the procedure gives the same s for each. For some k
that s is 16385, 1 LSB above 1.0 and within the angle unit's bound. The
content of that line passes through every rotation of both sweeps, so the
errors add with one sign instead of averaging out. Two examples:

- Q = I, R = I and one correction u = (-7245 - 4412j) e_7 with v = 0:
  every angle has c = 0, and the six first-sweep rotations after the
  first all take (0, 8483) and give s = 16385. Q'[7][7] = 16394 + 2j and
  R'[7][7] = 16394 - 2j, so abs(Q^H Q - I), abs(Q'R' - A) and the error
  against a floating-point update are each 20.0 LSB after this one update.
- Q = I, R = 0.5 I and twenty equal corrections u = (-6010 - 6010j) e_7
  with every v_j = -61 - 19j: abs(Q^H Q - I) passes 48 LSB at update 8
  and reaches 178.7 LSB, and abs(Q'R' - A) passes 32 LSB at update 9 and
  reaches 111.9 LSB.

The search's table below gives the largest errors that a search found
within n updates of a load. It drew 500 streams of 20 updates for each of nine
kinds of load and four kinds of correction. The loads are random
factors; Q = I or a signed permutation with R diagonal, its entries equal
or not; Q = I with R triangular; random Q with R diagonal; Q made of one
to three Givens rotations; and Q within 10^-4.5 to 10^-1.5 of I. The
corrections are the tests' random ones, and corrections along a column
of A drawn afresh, on one column, or repeated. The search then climbed
streams of corrections along a column towards each figure, changing one
correction at a time and keeping each change that did not lower the
figure: 2,032 climbs of 1,000 steps, and the best seven of each figure
and count again over 10,000 steps, twice each. No drawn stream saturated
an entry, and no climb kept a change that did. These are errors found,
not bounds. The second climbs raised the largest found by 5 to 24% in
abs(Q^H Q - I), by 7 to 69% in abs(Q'R' - A) and by up to 179% in one
update, so larger errors exist.

.. list-table::
   :header-rows: 1

   * - within n updates of a load
     - abs(Q^H Q - I)
     - abs(Q'R' - A)
     - one update, abs(Q'R' - (QR + uv^H))
     - one update against a floating-point Givens update
   * - 1
     - 31.4 LSB
     - 28.8 LSB
     - 28.8 LSB
     - 28.8 LSB
   * - 2
     - 48.5 LSB
     - 40.7 LSB
     - 28.8 LSB
     - 28.8 LSB
   * - 3
     - 68.9 LSB
     - 46.8 LSB
     - 28.8 LSB
     - 28.8 LSB
   * - 5
     - 76.1 LSB
     - 68.2 LSB
     - 28.8 LSB
     - 28.8 LSB
   * - 10
     - 135.2 LSB
     - 112.3 LSB
     - 80.0 LSB
     - 28.8 LSB
   * - 20
     - 234.0 LSB
     - 257.0 LSB
     - 232.8 LSB
     - 28.8 LSB

In the search's sample, the tests' random corrections on random factors
stayed within every limit of the first table for 20 updates, though rarer
cases pass its first and last figures within 20 updates (above). On the
other loads they stayed within its limits on abs(Q^H Q - I),
abs(Q'R' - A) and one update against QR + uv^H, but reached 10.7 LSB
against a floating-point update. The one-update error against QR + uv^H grows with
the drift, since it counts (Q Q^H - I) u v^H.

The only bound derived is on Q. A rotation adds c^2 + abs(s)^2 - 1 to
the two diagonal entries of Q^H Q - I on its columns, mixes the rest by a
matrix of norm at most sqrt(c^2 + abs(s)^2), and adds the rounding of its
16 entries, each part within 0.5 LSB. From the angle unit's bound on
c^2 + abs(s)^2, one update therefore raises the matrix 2-norm of
Q^H Q - I, which is at least the magnitude of each entry, by at most
145 LSB from a norm of at most 500 LSB. This is far above any error
found, and no bound was derived for the product. The run record
``accuracy-search`` (Runs) holds the scripts, their output and the
derivation.

So no reload interval longer than one update holds the first table's
limits on abs(Q^H Q - I) and abs(Q'R' - A) for every load and correction,
and one update can pass its one-update limits. The estimator must reload
a group's factors

- at least every 20 updates of that group, and
- before the group's next correction, once its check of an update's
  factors finds abs(Q^H Q - I) or abs(Q'R' - A) beyond the first table's
  limits. The check takes Q' and R' from the update's words on the
  ``pre_`` port, and A from the estimator's own floating-point track.

Every group's factors are then within those two limits, except the
factors of an update after which the check calls for a reload. The rule
was run in closed loop on the search's 20,256 streams, 40 updates each,
with the quantized floating-point QR of A loaded wherever it called for a
reload (run record ``accuracy-rule``). The factors of such an update
reached at most 65.6 LSB in abs(Q^H Q - I) and 69.4 LSB in
abs(Q'R' - A), and the rule reloaded once in 19.0 updates (once in 15.2
on the climbed streams). The first table's one-update figures have no
check, and the search's table gives the largest found for them.

Update
------

An update of group g computes, with A = Q*R:

1. The projection w = Q^H*u.
2. The first sweep, rotations k = 6 down to 0. Rotation k takes its angle
   from (w_k, k_(k+1)), where k_(k+1) is the kept entry of the previous
   angle and k_7 = w_7, and applies it to lines k and k+1. R becomes upper
   Hessenberg, and the kept entry of angle 0 is alpha.
3. The correction, H[0][j] as above.
4. The second sweep, rotations k = 0 up to 6. Rotation k takes its angle
   from (H[k][k], H[k+1][k]) as the previous rotation left them, applies
   it to lines k and k+1, and writes H[k+1][k] as an exact zero.

Entries of R that a first-sweep rotation needs, but that no earlier
rotation of the sweep produced, are fed as zero words instead of being
read. All of them are below the diagonal and zero in the bank.

Cycle budget
~~~~~~~~~~~~

The rotator takes one entry pair per cycle in the two sweeps, and two
complex products per cycle in the projection and the correction. The
schedule below is what the sequencer runs; the cycles are rotator input
cycles at steady state, with back-to-back updates of different groups.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - projection, lines in the order 0, 1, 2, 7, 6, 5, 4, 3
     - 32
   * - first sweep, rotations 6 to 1
     - 78
   * - correction, eight complex products, between rotations 1 and 0
     - 4
   * - first sweep, rotation 0, with the products added to row 0 as it
       leaves the rotator
     - 16
   * - second sweep
     - 94
   * - waits for second-sweep angles, 2 before rotation 5 and 1 before
       rotation 6
     - 3
   * - fill and drain not hidden behind the next update
     - 0
   * - total
     - 227, against 256

The first-sweep angle chain (seven angles of 8 cycles) runs under the
projection and the early rotations. The projection order puts lines 7 and
6 early enough for angle 6, and late enough that the previous update,
which writes banks 6 and 7 last, has finished with them. The scoreboard is
therefore static: every read of a bank comes after the previous update's
last write to it, for the same group as for any other, and an assertion in
the RTL checks that no bank sees a read and a write in one cycle. Each bank
is read on one parity of cycles and written on the other, because the loop
is an odd number of cycles. A rotation reads one line from its bank and
takes the other from the previous rotation through the forwarding buffer,
except first-sweep rotation 6, which reads both banks 6 and 7. Odd
second-sweep rotations write the zeroed word of line k+1 into the bank
they read.

Read-rotate-write loop
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - E1
     - SRAM samples the read address
   * - E2
     - read data in the bank port register, with nothing between A_DOUT
       and it
   * - E3
     - rotator input register, after a full cycle on the read bus
   * - E4, E5
     - multiplier stages
   * - E6
     - combine, round and saturate, first pair of the word
   * - E7
     - word assembled in the write register beside the rotator, second
       pair; forwarded to the next rotation from here
   * - E8
     - SRAM samples the write, after a full cycle on the write bus

A word goes from its read to its write in 7 cycles, against the limit of
8. The spare cycle is kept for a register on the write bus. If it is
added, rotation 6 would write on the cycles of its own reads, and the
sequencer would then delay rotation 6's last read by one cycle.

The rotator has exactly ten multipliers (``MULTIPLIERS`` = 10). c*x and
c*y take two each and the two complex products three each. Five
multipliers would need four cycles for a word pair and a 9-cycle loop,
which the loop limit does not allow, so the parameter takes no other
value.

Unit contracts
--------------

Every unit runs on ``core_clk`` except the register file's AXI4-Lite side.
Internal resets are active low, asserted and released at a clock edge.
Control registers are reset; datapath registers are not.

The package ``qru_pkg`` holds the shared constants and codes. In the
tables "edge n" is the rising edge at which inputs are sampled.

``qru_angle`` accepts a pair on an edge at least 8 cycles after the
previous pair, which an assertion checks, and gives its result as
registers updated 8 edges later (``ANGLE_LATENCY`` = 8). The results hold
until the next one, and ``out_saturated`` is high only with
``out_valid``. The unit runs the procedure on three shared multipliers,
because the sequencer asks for angles at least 10 cycles apart.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - function
   * - ``in_valid``, ``in_a``, ``in_b``
     - 1, 32, 32
     - pair (a, b), sampled at edge n
   * - ``out_valid``, ``out_c``, ``out_s``, ``out_kept``
     - 1, 16, 32, 32
     - result, valid after edge n+8
   * - ``out_saturated``
     - 1
     - the kept entry was clamped

``qru_rotator`` accepts one operation on any edge and gives its result
after edge n+3 (``ROTATOR_LATENCY`` = 3).

.. list-table::
   :header-rows: 1

   * - port
     - width
     - function
   * - ``in_valid``, ``in_mode``
     - 1, 2
     - ``MODE_ROW``, ``MODE_COLUMN``, ``MODE_PROJECT``, ``MODE_CORRECT``
   * - ``in_x``, ``in_y``
     - 32 each
     - line k and line k+1 entries, or the two Q entries of a projection
       word, or the two v entries of a correction
   * - ``in_c``, ``in_s``
     - 16, 32
     - the angle; ``in_s`` carries alpha in the correction
   * - ``in_u0``, ``in_u1``
     - 32 each
     - the two u entries that meet the projection word
   * - ``in_first``, ``in_last``
     - 1 each
     - first and last word of a projection sum
   * - ``out_valid``, ``out_x``, ``out_y``
     - 1, 36, 36
     - results with 18-bit parts; saturated to 16 bits, sign extended,
       except in the correction, where they are rounded products
   * - ``out_saturated``
     - 2
     - number of entries clamped in this result

In ``MODE_PROJECT`` the rotator adds conj(x)*u0 + conj(y)*u1 to an
accumulator that ``in_first`` clears, and gives ``out_valid`` and w_k in
``out_x`` only for the word with ``in_last``. In ``MODE_CORRECT`` it gives
alpha*conj(x) and alpha*conj(y).

``qru_input`` parses the ``est_`` port, fills two correction buffers in
turn and offers operations to the sequencer in arrival order.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``op_valid``, ``op_load``, ``op_group``, ``op_buffer``
     - out
     - head operation; a correction is offered once its eight words are in
       buffer ``op_buffer``, a load as soon as its header is taken
   * - ``op_take``
     - in
     - one-cycle pulse: the sequencer starts the head operation
   * - ``op_release``, ``op_release_buffer``
     - in
     - one-cycle pulse: the correction buffer is free again
   * - ``uv_buffer``, ``uv_word``, ``uv_data``
     - in, in, out
     - read port: word 0 to 3 is u, 4 to 7 is v, data in the same cycle
   * - ``load_valid``, ``load_index``, ``load_data``
     - out
     - load body word and its index 0 to 63, after ``op_take`` of a load
   * - ``load_abort``
     - out
     - one-cycle pulse: the load was abandoned
   * - ``load_ready``
     - in
     - the core takes a load word in every cycle with ``load_valid``
       while this is high
   * - ``ev_dropped_words``, ``ev_bad_header``
     - out
     - event counts for this cycle

``qru_output`` queues up to 64 words with their addresses for the ``pre_``
port. It takes up to two words a cycle on ``push0`` and ``push1`` and
reports ``count``, the number of words it holds. ``pre_ready`` enters a
register first. The sequencer starts an operation only when the queue
has room for all the words of that operation and of those still in
flight.

``qru_regfile`` holds the registers on ``cfg_clk`` and the event
accumulators on ``core_clk``. It gives ``hold`` as a level and ``step`` as
a ``cfg_clk`` register that is high for one ``cfg_clk`` cycle; the core
takes ``step`` only in a cycle with ``cfg_phase`` high, so it acts once.
Events arrive as counts per core cycle (``ev_update``, ``ev_load``,
``ev_dropped_correction``, ``ev_dropped_words``, ``ev_bad_header``,
``ev_saturations``), are added to held counts, and the counts are moved
into the counters at each ``cfg_clk`` edge. ``busy``, ``output_pending``
and the 64 loaded bits come straight from the core.

``qru_clock`` holds the divider, the clock gate that makes ``cfg_clk``,
``cfg_phase`` and the two reset synchronisers, with their bypass in test
mode.

``qru_sequencer``, ``qru_xbar`` and the eight ``qru_bank`` instances form
the core. The sequencer runs the schedule above, keeps the scoreboard and
the loaded map, and drives bank addresses. The crossbar carries the even
and odd read and write buses, the forwarding buffer, the zero-word feed,
the correction add, the load path and the output taps. Each ``qru_bank``
holds a ``qru_sram`` around the SRAM, with A_DLY tied to 1 and the BIST
inputs held off, and the registers that face the SRAM pins.

Clocks, resets and modes
------------------------

``core_clk`` comes from port ``clk`` at 8.696 ns. ``cfg_clk`` is made in
``u_clock`` by a clock gate whose enable is a toggle register, so it has
edges 1, 2 and 5 of ``core_clk`` and a period of 17.392 ns. The toggle
register's output is ``cfg_phase``. Paths between the two clocks are
synchronous and timed as ordinary paths.

``rst_n`` and ``axi_aresetn`` each pass through a two-stage synchroniser
on ``core_clk``. The synchronisers assert and release each domain's
internal reset at a clock edge, so ports, SRAM pins and crossing
registers change only at edges. The configuration reset is released in a
cycle with ``cfg_phase`` high. The divider toggle is cleared while both
synchronised resets are asserted, so a reset of one domain alone leaves
``cfg_clk`` running. Each reset must be held for 8 ``clk`` cycles: two
for the synchroniser, one for the phase alignment of the configuration
reset, and the rest as margin for the estimator and AXI4-Lite masters,
which see the ready outputs fall within three cycles.

Modes:

- ``func``: ``core_clk`` at 8.696 ns and ``cfg_clk`` at 17.392 ns, with
  ``scan_en`` and ``test_mode`` at 0.
- ``shift``: ``clk`` at 50 ns (20 MHz) with ``scan_en`` and ``test_mode``
  at 1. Every clock gate is open, the divider's gate passes ``clk``, and
  the reset ports bypass the synchronisers.

Full scan uses eight chains (``scan_in[7:0]``, ``scan_out[7:0]``),
balanced and stitched by placement along the strip. The scan ports stand
in the RTL with the outputs tied low and are rewired by the flow. The
SRAMs are not scanned.

Size
----

The planned size is 75,000 cells at synthesis. The first estimate was
32,000 cells, and the first synthesis of the full-size design, with
``MULTIPLIERS`` at 10, gave 74,375 cells (64,944 without ABC's buffers).
Ten multipliers are the only legal value, because fewer would break the
rotator's 8-cycle loop, so the planned size follows the synthesis and the
design is neither padded nor cut to meet the estimate. Three units hold
most of the cells. The counts are from the placed database of run place-3
(75,084 cells):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - share
   * - rotator (ten multipliers and the adders)
     - 30,248
     - 40%
   * - output queue (64 entries of 5,039 flops and the read multiplexer)
     - 14,469
     - 19%
   * - angle unit (three shared multipliers)
     - 14,034
     - 19%
   * - crossbar, input, register file, sequencer and bank ports
     - 16,333
     - 22%

Floorplan
---------

The die is a strip with an aspect ratio of 3.5:1 between the estimator on
the north long edge and the precoder on the south long edge. The control
port, the clock and the test ports enter on the west short edge.

We size the core from the utilisation target of 52%, defined as the area
of the routed design's standard cells (after scan, clock tree and repair,
without fill) plus the eight SRAMs, over the core area:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - eight SRAMs, 784.48 x 191.34 um each
     - 1.201 mm2
   * - standard cells at synthesis, estimate
     - 0.75 mm2
   * - growth through scan, clock tree and repair, about one third
     - 0.25 mm2
   * - total at 52%
     - 4.23 mm2 of core

A 3.5:1 core of 4.23 mm2 is about 3,850 um by 1,100 um.

At RTL freeze the outline is derived again from the first full pass, and
then fixed. That pass's routed standard cells, after scan, tree, the
SRAM-pin antenna cells and without fill, cover 1,680,753 um2:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - eight SRAMs
     - 1,200,819 um2
   * - routed standard cells of the first full pass
     - 1,680,753 um2
   * - total at 52%
     - 5,541,485 um2 of core

At 3.5:1 on the row and site grid this is a core of 4405.92 um by 1258.74
um (333 rows), in a die of 4426.08 um by 1281.42 um. The flow takes the
routed cell area as ``CELL_AREA`` and sizes the core from it. The first
pass ran on the earlier outline of 4128.00 um by 1179.36 um, which its cells
filled to 59%.

.. code-block:: text

                     north edge: est_ pins over the corridor
     +------------+------------+----------+------------+------------+
     | bank 0 R0  | bank 2 R0  |  input   | bank 4 R0  | bank 6 R0  |
     +------------+------------+          +------------+------------+
     | ports 0      ports 2      rotator    ports 4      ports 6    |
    W| regfile                   angle                              |
     | ports 1      ports 3      sequencer  ports 5      ports 7    |
     +------------+------------+          +------------+------------+
     | bank 1 MX  | bank 3 MX  |  output  | bank 5 MX  | bank 7 MX  |
     +------------+------------+----------+------------+------------+
                     south edge: pre_ pins under the corridor

- The even banks form the north row, flush with the core's north edge, in
  orientation R0, so their pins on the lower edge face the band. The odd
  banks form the south row in MX, flush with the south edge.
- The corridor between banks 2/3 and 4/5 runs the full height and is at
  least 250 um wide. It carries the path from input to output and leaves a
  column free of SRAMs for the chip's reserved Metal4 tracks.
- The rotator and the angle unit spread from the corridor into the band,
  so the farthest SRAM pin is up to 2.4 mm from the rotator's registers.
- Each bank port lies along its SRAM's pin edge, inside the reach of the
  30 um halo. The register file sits at the west end of the band.

With a core height of 1,100 um the two SRAM rows and their halos leave a
band of about 660 um for the logic.

Manufacturability rules
-----------------------

A flow script applies the chip's rules from the installed kit at build
time. They only remove layers, tracks or sites, so the kit's DRC and LVS
decks apply unchanged.

- Clock nets from the root down to the level above the leaf buffers route
  on Metal4 and Metal5, apart from pin access.
- One site of padding sits left and right of every flop, clock gate and
  cell with five or more signal pins. The padded masters are listed from
  the Liberty by query, and the padding is set before every legalisation.
- Every fourth Metal4 track outside the SRAMs and their halos stays free
  for the chip's routes between the two neighbours.
- TopMetal2 belongs to the chip, so signals and the grid use Metal1 to
  TopMetal1.

Three reports on the final layout show the result: no clock trunk segment
off Metal4 and Metal5 apart from pin access, no block shape on a reserved
track, and padding on every listed cell. The LEF abstract leaves the
reserved tracks free of obstruction.

Power grid
----------

- Metal1 followpins on every row.
- TopMetal1 vertical straps, which are the block's supply pins.
- Metal5 horizontal straps over each SRAM, joining its VDD!, VDDARRAY! and
  VSS! pins on Metal4.
- Via stacks are placed so that their Metal4 shapes miss the reserved
  tracks. Nothing is drawn on TopMetal2.

The static IR drop limit is 3% of the supply on each rail. The analysis is
fed at the crossings of the chip's TopMetal2 straps with the block's
TopMetal1 straps, at the pitches given in the integration notes, section
Power.

Clock structure
---------------

From the west pin an unloaded feed on Metal5 runs to the centre of the
band, where the tree splits into balanced west and east spines on Metal5
with Metal4 taps. Every clock net above the leaf buffers is on Metal4 and
Metal5. Leaf clusters hold at most 8 sinks, which is the kit's fanout
limit. The SRAM clock pins hang on the register tree. Skew within
``core_clk`` must be at most 0.6 ns.

The flow builds this structure as follows:

- The tree builder starts its tree at the centre of the sinks, which in
  the strip is the centre of the band, and its first branch splits the
  strip into a west and an east half. The feed from the ``clk`` pin to that
  root carries no load.
- The router's clock layer range is Metal4 to Metal5. It does not hold
  the trunk there on the routed layout: in run full-2 the own rule report
  found 6,328 trunk shapes on Metal2 and Metal3 beyond pin access, on the
  2,817 nets that drive only buffers, inverters or clock gates, so the
  trunk needs per-net layer limits or its own routing ahead of the
  signals. This is open.
- Sinks are clustered by 8 within 60 um, and the tree has buffers every
  100 um.
- The tree builder balances each clock gate's input against the free
  registers. Where that leaves the gate's registers late by a chain of
  delay buffers, the flow shortens the chain until they meet the median
  arrival of all registers.
- Each SRAM clock pin gets its own buffer beside the pin. That buffer is
  driven from the nearest register-tree net one level above the leaf
  buffers, so the SRAMs sit at the depth of the registers.
- After the tree, setup is repaired at the slow corner and hold at the fast
  corner, each in an analysis session with that corner alone. With both
  corners loaded, the timer gives ``cfg_clk`` the slow latency up to its
  gate at the fast corner as well.
- The ECO on the routed database runs in rounds, each in a session with
  one corner loaded and the wires extracted at that corner's capacitance
  scale (1.12 times the kit's nominal at slow, 0.88 at fast, as sign-off
  takes them). Nets that a round changes are timed on placement wires
  until they are routed again. The rounds are: electrical limits and
  setup at the slow corner; the clock balance, electrical limits and setup
  again at the slow corner; then the hold round at the slow corner, with
  electrical limits and setup again, hold at both corners and delay cells
  at the input ports. The SRAMs' input hold, which
  global route shows missed at the slow corner (third pass: -0.164 ns at
  bank 5's ``A_DIN``), met at every corner once the wires were extracted,
  and missed again after the clock balance (run full-4: -0.134 ns at slow
  and -0.127 ns at fast at bank 2's ``A_DIN``).
- The hold round repairs the fast corner's hold at the slow corner, so
  that it needs one detailed route. A session of its own at the fast
  corner lists, in each mode, the endpoints under 0.05 ns of hold slack
  there (hold views). The round at slow raises the hold uncertainty of
  each listed endpoint's capture clock pin by what the repair at slow must
  add for fast to reach 0.04 ns, taking a buffer's delay at fast as half
  its delay at slow, and puts it back after the repair.
- In scan shift every input port is timed against the mean arrival of
  ``core_clk``, while the register file's registers are on ``cfg_clk``,
  later by the divider's gate; their hold from the AXI inputs, and the
  removal of their reset, then miss at the fast corner (run full-4, in our
  own timing of its layout: up to -0.13 ns from ``axi_arvalid`` and
  ``axi_awaddr``). Each AXI input and ``rst_n`` that the design reads
  therefore gets a delay cell between the port and its input buffer, in
  the hold round. In the functional mode these ports have 7 ns outside on
  ``cfg_clk`` (the resets a bound of one period), so the delay costs no
  setup there.
- The clock balance works on extracted wires. Extracted, the output
  queue's 64 gated entry trees arrive up to 0.4 ns after the register tree
  (run full-3e: register arrivals from 3.06 to 3.93 ns at slow, 0.88 ns
  of skew), which the tree builder, balancing on placement wires, did not
  see. Each group of register clock pins more than 0.45 ns before the
  latest arrival gets buffers in series at the highest short net (at most
  150 um) where the branch below can take the delay without passing the
  latest arrival.

Timing budgets
--------------

The budgets are at the slow corner, with 8.436 ns of the 8.696 ns period
left after the setup uncertainty of 0.26 ns.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - SRAM read to the bank port register
     - 6.5 ns access, about 1.5 ns for wire and setup
   * - read bus and write bus along the strip
     - one cycle each, up to 2.4 mm with repeaters
   * - SRAM input hold
     - A_ADDR needs 0.7 to 0.85 ns and A_DIN 0.9 to 1.05 ns even at the
       slow corner, so each bank port carries delay cells on those pins
   * - rotator stage
     - partial products and reduction, then carry-propagate add, then
       combine and round
   * - ``est_`` inputs and ``est_ready``
     - 3.5 ns outside, registers in ``u_input`` near the north pins
   * - ``pre_`` outputs and ``pre_ready``
     - 4.3 ns outside, registers near the south pins, ``pre_ready`` into a
       skid register
   * - AXI4-Lite and ``cfg_irq``
     - 7.0 ns outside of 17.392 ns, about 10 ns inside
   * - ``cfg_phase``
     - 7.0 ns outside on ``core_clk``, which leaves 1.4 ns from the mean
       clock arrival for the register and the output buffer at the west
       edge

Port budgets count from the mean clock arrival at the registers. There are
no multicycle paths. The reset inputs are bounded by ``set_max_delay`` with
the hold check removed, because they enter synchronisers. The block is one
flat level, so sign-off's timing is already flat timing.

Hand-off views
--------------

The chip takes the block as a LEF abstract, Liberty models at the slow and
fast corners, the final netlist, SPEF at each corner and the SDC of each
mode, all built from the final layout by ``make views``. Two own checks
hold them to the layout:

- the abstract matches the layout in size, in each pin's net, layer and
  shapes, and in its obstructions, which cover all block metal but leave
  each reserved Metal4 track free by 0.24 um on either side of its wire
  (the kit's spacing to a wide shape), or by 0.21 um beside an
  obstruction that runs under 1 um along it (the kit's minimum spacing);
- each Liberty model matches the block's own timing at its corner, within
  0.01 ns on every port's setup, hold and clock-to-output figure.
