Annaba-FLS specification
========================

Annaba-FLS is the back end of the fixed-lag smoother in the visual-inertial
navigation of the drone flight SoC. The vector DSP evaluates the IMU
preintegration, visual and rangefinder factors at the current linearization
point, with landmarks already eliminated, and streams whitened Jacobian rows
with their residuals into the block. The block builds the information matrix
and gradient of a five-keyframe window, adds the prior, factors the matrix as
LDLT, solves for the state increment and, at the end of each window,
marginalizes the oldest keyframe into a dense prior for the next one.

It is one flat block in ASAP7 with one clock (``clk``, 850 MHz, period
1176 ps), a synchronous reset, about 52,000 placed cells and nine SRAM macros.
At three lanes the planned size is the synthesis of the second freeze, 67,254
cells (synth-04), against the requirements' estimate of about 52,000.
The ports, packets and registers are in the interface document. This
specification gives the data layout, the arithmetic in its exact order, the
phases, the micro-architecture and the physical plan. The reference model in
``model/`` implements it and is the oracle for every test.

Data layout
-----------

States and slots
~~~~~~~~~~~~~~~~

The window has five positions, 0 (oldest) to 4. Each holds one keyframe of 15
states and one pad state, so window state ``i`` (0 to 79) belongs to position
``i / 16`` as its local state ``i mod 16``. Local state 15 is the pad.

The DSP names keyframes by slot (0 to 4). The slot map gives the slot held at
each position. After reset position ``p`` holds slot ``p``. A marginalization
retires the slot at position 0 and moves every other slot down by one
position, and the retired slot goes to position 4, where the next keyframe
takes it. The matrix itself is always kept in window order, oldest first, so
no tile moves and no phase reads a tile transposed.

A window start gives the keyframe count ``n`` (1 to 5). Positions 0 to
``n - 1`` are occupied and the others are empty. A state is active when its
position is occupied and it is not a pad. Inactive states (pads and every
state of an empty position) have a unit diagonal and zero off-diagonal
entries and gradient, are never touched by assembly, are never pivot-tested,
and have a zero increment.

Matrix, tiles and words
~~~~~~~~~~~~~~~~~~~~~~~

The information matrix ``A`` is symmetric and only its lower triangle is
kept, as 15 tiles of 16 x 16 entries: tile ``(P, Q)`` with ``0 <= Q <= P <= 4``
covers rows ``16P`` to ``16P + 15`` and columns ``16Q`` to ``16Q + 15``. A
128-bit word holds four entries of one column, rows ``4m`` to ``4m + 3`` (row
group ``m``, 0 to 19), with row ``4m + l`` in entry ``l``. Entry ``l`` of a word
is bits ``32l + 31 : 32l``. A tile is 64 words. A word of a diagonal tile with
``4m + 3 < j`` lies wholly above the diagonal and is never used. The others
are the lower words, 40 in each diagonal tile, 64 in each other tile, 840 in
all. In a lower word of a diagonal tile the entries with row below the column
always hold +0.

The gradient ``g`` is treated as column 80: its word ``m`` holds ``g(4m)`` to
``g(4m + 3)``.

Bank map
~~~~~~~~

The working matrix and gradient live in four working banks W0 to W3, one
``fakeram_256x128`` each. A word of row group ``m`` and column ``j`` (the
gradient as ``j = 80``) lives in bank ``(m + j) mod 4``. Inside tile
``(P, Q)``, with tile number ``t = P (P + 1) / 2 + Q``, the word of tile
column ``c = j mod 16`` is at address ``16 t + c`` of its bank (each bank holds
exactly one word of each tile column). Gradient word ``m`` is at address
``240 + m / 4`` of bank ``m mod 4``. Addresses 245 to 255 are unused.

Because consecutive columns of one row group, and consecutive row groups of
one column, fall in different banks, the op streams can run through a row group
or a column without meeting a bank twice in four cycles. The back
substitution uses the same property to read four words of one row group and
four consecutive columns in one cycle, one from each bank.

Prior layout
~~~~~~~~~~~~

The prior covers positions 0 to 3 of the next window (the four retained
keyframes): ten tiles and four gradient segments. Its lower words are
numbered in this order: tiles by ``t = P (P + 1) / 2 + Q`` for
``0 <= Q <= P <= 3``, within a tile by column ``c`` and then row group, lower
words only, then the 16 gradient words. This gives 544 matrix words and 560
words in all. Prior word ``w`` lives in prior bank ``P(w mod 3)`` at address
``w / 3``.

Arithmetic
----------

All values are IEEE binary32. Each lane computes a fused multiply-add with one
rounding, round to nearest even. In this document:

- ``fma(a, b, c)`` is ``c + a b`` rounded once,
- ``fms(a, b, c)`` is ``c - a b`` rounded once (``fma(-a, b, c)``),
- ``mul(a, b)`` is ``fma(a, b, -0)``, the correctly rounded product with its
  IEEE sign,
- ``recip(d)`` is ``1 / d`` correctly rounded to nearest even.

Subnormal inputs are read as zeros of the same sign. A result is first rounded
with an unbounded exponent range, and if its magnitude is then below 2^-126 it
becomes a zero with the sign of the exact result. Overflow gives an infinity.
The sign of an exact zero sum follows IEEE 754 for round to nearest. Every
NaN result is the canonical quiet NaN 0x7FC00000. ``recip`` of a zero gives an
infinity of its sign, and of an infinity a zero.

A lane can also pass its ``c`` operand unchanged, bit for bit, or give +0 or
+1.0. These are selections, not arithmetic. Because every entry is updated by
exactly one operation in each step or row, and the order of those operations
is fixed below, results are bit-exact against the reference model whatever
the schedule and the lane count (Accumulation order).

Phases
------

The sequencer takes packets out of staging in arrival order and runs one
phase at a time. It keeps the matrix state (none, assembling, factored). Rows,
gradient rows, solve and marginalize are taken only while assembling, and are
otherwise dropped and counted. A solve or marginalize refused this way sends a
refused packet. After reset the state is none, so no bank word is read before
a window start has written it.

Window start
~~~~~~~~~~~~

A window start with count ``n`` writes every lower word of the working matrix
and all 20 gradient words. A position ``p`` takes its values from the prior
when the prior is valid and ``p`` is below both ``n`` and the number of
keyframes ``q`` held in the prior. For rows ``i`` and columns ``j``:

- if ``i`` and ``j`` are active and both positions take the prior, ``A(i, j)``
  is the prior entry, otherwise it is +0,
- an inactive ``i`` gets ``A(i, i) = 1.0``,
- ``g(i)`` is the prior gradient entry when ``i`` is active and its position
  takes the prior, otherwise +0,
- entries above the diagonal get +0.

The matrix state becomes assembling and the keyframe count becomes ``n``. The
pivot flag is not touched.

Assembly
~~~~~~~~

A row names blocks by slot. Each named slot must be at a position below ``n``,
or the row is dropped and counted. The row gives the 80-entry vector ``v``:
``v(i)`` is the row's entry for local state ``i mod 16`` of the block whose
slot is at position ``i / 16``, and +0 for pads and positions the row does
not name. With residual ``r``, a row updates, for every active ``i >= j`` whose
positions it names:

- ``A(i, j) = fma(v(j), v(i), A(i, j))``,
- ``g(i) = fma(r, v(i), g(i))``.

A gradient row makes only the gradient update. Rows act in arrival order, and
within a row each entry is updated once. Entries of inactive rows and columns
are left unchanged.

Factor step
~~~~~~~~~~~

The factor is made of elimination steps ``k = 0, 1, ...`` on the matrix with
the gradient as an extra column. Step ``k`` works as follows.

1. An inactive ``k`` is skipped with no pivot test.
2. The pivot ``d = A(k, k)`` passes when it is finite, greater than zero and
   ``d >= PIVOT_FLOOR``. A NaN floor fails every pivot. A failing pivot sets
   the pivot flag and, when the flag was clear, records ``k`` as the first
   failing state. The state is then failed, and the step is skipped.
3. Otherwise ``rho(k) = recip(d)``, and for every active ``i > k``:

   - ``L(i, k) = mul(A(i, k), rho(k))``,
   - ``A(i, j) = fms(A(j, k), L(i, k), A(i, j))`` for every active ``j`` with
     ``k < j <= i``,
   - ``g(i) = fms(z(k), L(i, k), g(i))``, where ``z(k)`` is ``g(k)`` as it
     stands at step ``k``.

``L(i, k)`` is written over column ``k`` in place. Entries of column ``k`` with
rows up to ``k``, and of inactive rows, hold +0. A skipped step writes
nothing, and its column of ``L`` is never read.

Solve
~~~~~

The solve runs steps 0 to 79, which leaves ``z = g`` as the forward solution
of ``L z = g`` and ``rho`` as the inverse of ``D``. Then:

1. ``y(i) = mul(z(i), rho(i))`` for every active, not failed ``i``.
2. Back substitution, for ``i`` from 79 down to 0: ``x(i) = y(i)``, then for
   ``k`` from 79 down to ``i + 1``, over active, not failed ``k`` only,
   ``x(i) = fms(x(k), L(k, i), x(i))``.
3. ``x(i) = +0`` for every inactive or failed ``i``.

The increment packet then carries ``x``. The matrix state becomes factored,
because ``L`` has overwritten ``A``, so a new window start is needed before
more rows, a solve or a marginalize.

Marginalize
~~~~~~~~~~~

The marginalization runs steps 0 to 14, the real states of position 0. The
trailing block (positions 1 to 4) and its gradient are then the Schur
complement, which becomes the prior over positions 0 to 3 of the next
window. Step 14 writes its results for columns 16 to 79 and for gradient
words 4 to 19 into the prior banks rather than the working banks, so the
prior needs no separate copy. If state 14 fails, step 14 still runs its
updates with every entry passing its value unchanged, to copy the block.

Prior entries of an inactive row or column are written as +0. The prior then
holds ``q = n - 1`` keyframes and is valid, the slot map shifts as described
above, the matrix state becomes none and the keyframe count 0. The
marginalize done packet carries the new slot map.

The prior gradient is kept as formed. The DSP moves it to a new
linearization point with a gradient row, as the interface document
describes.

Prior read, registers and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A prior read sends the 560 prior words in prior order, or only its header
when the prior is invalid. Register writes and reads act in stream order.
Every output packet is formed by the sequencer in the order of the packets
that caused it.

Micro-architecture
------------------

Units
~~~~~

============== ================== ==============================================
Unit           Module             Role
============== ================== ==============================================
ingress        fls_ingress        input skid register, packet checks, CRC-32 residue (fls_crc32), staging writes, CONFIG_DROPS and arrival FORMAT_DROPS
staging        fls_staging        128 x 128-bit two-port store from two fakeregfile_128x64 macros
configuration  fls_config         registers, counters, interrupt
sequencer      fls_sequencer      packet intake from staging, matrix state, slot map, op streams of every phase, issue, hazard table, pivot test, cycle counters
assembler      fls_assembler      row intake into the row buffer and the assembly op stream
split-word     fls_lane_feed      hands the four entries of each op to the lanes, holds the spilled entries, the held results and the per-row ``L`` register, and gathers the result word
lanes          fls_lane x LANES   operand register and four-stage fused multiply-add
reciprocal     fls_recip          iterative, correctly rounded reciprocal of the pivot
row buffer     fls_row_buffer     two halves of 80 x 32 bits written a word at a time, reciprocal store, row residuals, pivot and ``z`` registers
banks          fls_bank x 7       macro wrapper with the input and read data registers beside the pins
crossbar       fls_xbar           read crossbar to the op operands and write crossbar to the banks
egress         fls_egress         16-beat output FIFO, output skid register, ``irq_done`` register
clock gate     fls_clock_gate     ICG wrapper, test enable from ``scan_en``
============== ================== ==============================================

``fls_pkg::LANES`` is 3. When the macro ``FLS_LANES`` is defined, LANES takes
its value instead, so a four-lane build is made with ``+define+FLS_LANES=4``
or ``-DFLS_LANES=4``. ``annaba_fls`` stops elaboration for any value other than
3 or 4. A bank word holds four entries at either count, and five or six lanes
would need two words a cycle from the banks.

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every phase is a stream of word operations (ops). At most one op issues in a
cycle, and at three lanes at most three in any four consecutive cycles. The
cycles of an op issued at cycle 0 are:

====== ===================== ==================================================================================
Cycle  Place                 Register
====== ===================== ==================================================================================
0      beside the macro pins bank input register (read address)
1      macro                 SRAM read
2      beside the macro pins bank read data register, followed by the read crossbar and the split-word select
3      lane columns          lane operand registers of the entries that find a lane (all four at four lanes)
4      lane columns          lane operand registers of the spilled entries (three lanes only)
4 to 7 lane columns          four multiply-add stages of an entry that started in cycle 3
5 to 8 lane columns          four multiply-add stages of a spilled entry
8      split-word stage      held results of the cycle-3 entries, gathered with the spilled results into the word
9      beside the macro pins bank input register (write), after the write crossbar
10     macro                 SRAM write
====== ===================== ==================================================================================

The bank input register serves both the read of cycle 0 and the write of
cycle 9, because the port does one or the other in a cycle. The sequencer's
own issue register sits one cycle before cycle 0. The read crossbar forms the
op's operands in cycle 2 from the bank read data registers, and the lanes'
operand registers follow it. A lane's result register holds its result four
cycles after its operand register was loaded.

The result word is complete in cycle 8 whichever cycle its entries started
in, so every stage after cycle 2 has the same timing at three and four lanes.
At four lanes position ``p`` always goes to lane ``p`` in cycle 3 and its result
is held one cycle, as at three lanes. The multiply-add has four stages at both
counts, because the split-word cycle takes the place of the fifth stage that
the lane had at the first freeze.

The result word of cycle 8 goes to the write crossbar and can also be captured
into the row buffer, the pivot or ``z`` register, the per-row ``L`` register or
the output FIFO. A value captured from an op issued at cycle ``t`` can be used by
an op issued at ``t + 6`` or later, which reads it through the bypass in its
cycle 2.

Split-word stage
~~~~~~~~~~~~~~~~

The split-word stage (``fls_lane_feed``, instance ``u_lane_feed``) sits between
the read crossbar and the lanes, which stay at the top level as
``g_lane[i].u_lane``. Each of the four entry positions of an op carries its own
``a``, ``b``, ``c`` and mode through the stage. A broadcast operand is the case
of four equal ``a`` values, while a DS op takes a reciprocal of its own in each
position and a BS op an entry of a different word.

============== ============ ======= ==============================================
Signal         Width        Cycle   Meaning
============== ============ ======= ==============================================
op_valid       1            2       the op's operands are present
op_mode        4 x 2        2       mode of each position (multiply-add, pass ``c`` or zero)
op_negate      1            2       the op computes ``c - a b``
op_a           4 x 32       2       ``a`` of each position
op_b           4 x 32       2       ``b`` of each position
op_c           4 x 32       2       ``c`` of each position
lane_valid     LANES        2 or 3  lane ``i`` loads its operand register
lane_mode      LANES x 2    2 or 3  mode of the entry that lane ``i`` takes
lane_negate    LANES        2 or 3  sign of its product
lane_a, _b, _c LANES x 32   2 or 3  its operands, into the lane's operand register
lane_result    LANES x 32   7 or 8  result register of lane ``i``
result         4 x 32       8       result word of the op
============== ============ ======= ==============================================

At three lanes the lanes take, in each cycle, the spilled entries of the
previous op first, from lane 0 upward, and then the positions of the op in its
cycle 3, in position order. Positions that find no lane are held in the stage
and start in the next cycle, which is cycle 4 of their op. The results of the
entries that started in cycle 3 are held for one cycle, so the whole word is
gathered in cycle 8. Three ops A, B and C issued in cycles 0, 1 and 2 fill the
lanes as below (``A0`` is position 0 of A).

===== ====== ====== ======
Cycle Lane 0 Lane 1 Lane 2
===== ====== ====== ======
3     A0     A1     A2
4     A3     B0     B1
5     B2     B3     C0
6     C1     C2     C3
===== ====== ====== ======

An op that issues in cycle 4 then finds all three lanes free in its cycle 3.
In a run of consecutive issue cycles each op finds one lane fewer than the op
before it, so the ``r``-th op of the run spills ``r`` entries. The issue rule
allows at most three ops in any four consecutive cycles, which is the same as
forbidding a run of four, so a spill never exceeds three entries, all of them
from the previous op, and they always fit in the next cycle. Every entry
therefore starts in cycle 3 or 4 of its op, and every word reaches the write
crossbar in cycle 9. Twelve entries fill three lanes in four cycles, so the
rule costs no lane cycle. At four lanes no entry spills and the rule does not
apply.

The stage also holds the per-row ``L`` register of the factor, two words used
by row group parity. It is loaded from the result word of an S op (and of an
AL op in assembly) and gives the ``b`` operand of the U, G and AS ops.

Row buffer
~~~~~~~~~~

The row buffer has two halves of 80 entries, used in turn: the current and the
next row in assembly, and the current and the next unscaled pivot column in
the factor. Every write to a half is a whole word of four entries (a row load,
a look-ahead capture or a word of ``y`` or ``x``), and each word of each half has
a clock gate of its own, 40 in all. The entries of a captured word above the
diagonal are written with the +0 that they hold. A write of one entry into a
half would overwrite its live neighbours in a word-gated half, so the
reciprocals, which arrive one at a time, are kept in words that the factor
has finished with. The four reciprocals of row group ``w`` form one word,
kept in word ``w - 1`` of half 1, and those of row group 0 in a register of
their own (read as word 31). A collect register holds the reciprocals of the
group so far, and each arrival rewrites the whole word. The write waits one
cycle while a row load or a capture uses half 1.

This store needs no words of its own, because a word is finished with before
its reciprocals arrive. A capture of column ``c`` writes words ``c / 4`` and
up, and ``rho(4w)`` arrives only after the first capture of column ``4w``, so
from then on no op reads or writes word ``w - 1`` of either half in the
factor. The only capture into half 1 still to come in a step is the rest of
the reciprocal's own column, whose last write lands at least 14 cycles before
the next reciprocal arrives. A dedicated store of 80 entries would cost about
2,560 more registers and a second read select.

Ops
~~~

==== ======================= ====================== ==================== ===================== ===============================
Op   Word read               a                      b (position l)       c (position l)        Result
==== ======================= ====================== ==================== ===================== ===============================
WS   prior word or none      none                   none                 prior entry, +0, 1.0  working word
AS   ``(m, j)``              ``v(j)``               ``v(4m + l)``        word entry            ``fma``, written back
AG   gradient ``m``          row residual           ``v(4m + l)``        word entry            ``fma``, written back
LD   ``(m, k + 1)``          none                   none                 word entry            next half, ``d`` or ``z`` capture
S    none                    ``rho(k)``             cur half ``4m + l``  -0                    ``L`` word and ``L`` register
U    ``(m, j)``              cur half entry ``j``   ``L`` register       word entry            ``fms``, written back; next half when ``j = k + 1``
G    gradient ``m``          ``z(k)``               ``L`` register       word entry            ``fms``, written back; ``z`` capture
DS   gradient ``m``          ``rho(4m + l)``        word entry           -0                    ``y`` into the row buffer
BS   four words, one a bank  ``x(4p + r)``          entry ``r`` of each  ``y(4n + l)``         ``fms`` into the row buffer
OUT  none or a prior word    none                   none                 row buffer or word    output FIFO
==== ======================= ====================== ==================== ===================== ===============================

Every op but DS gives the same ``a`` to its four positions. Assembly adds one
op, AL, once per row group of a row. It loads the per-row ``L`` register with
``v(4m + l)``, and the AS ops of that row group take ``b`` from there. The
broadcast operands of U and AS come from one entry of the row buffer's read
port, a DS op reads its four reciprocals as one word of half 1 (or the row
group 0 register),
and BS takes ``x(4p + r)`` from the two ``z`` registers, which are idle in the
back substitution. The values are those of the table.

Positions that an op does not update pass ``c`` and, where the word is written,
write it back unchanged.

Step order. Step ``k`` with first row group ``m0 = (k + 1) / 4`` issues
``S(m0)``, then for each row group ``m`` from ``m0`` to 19: ``S(m + 1)`` (while
``m + 1 <= 19``), ``U(m, j)`` for ``j`` from ``k + 1`` to ``min(4m + 3, 79)``,
and ``G(m)``. The per-row ``L`` register holds two words used by row group
parity, so ``S(m + 1)`` can run ahead of row group ``m``. The ``U(m, k + 1)``
results, which are final for step ``k``, are captured into the next half of
the row buffer as the unscaled pivot column of step ``k + 1`` (look-ahead),
and the first of them carries ``d(k + 1)`` to the reciprocal unit. ``G`` of
row group ``(k + 1) / 4`` carries ``z(k + 1)``. A skipped step instead issues
LD ops that read column ``k + 1`` and gradient word ``(k + 1) / 4``, and the
factor starts with the same LD ops for column 0. Halves alternate, so in step
``k`` the current half is half ``k mod 2``.

After step 79 the reciprocal words hold ``rho(i)`` for every state whose step
ran. The DS op of row group ``m`` writes ``y(4m)`` to ``y(4m + 3)`` as word ``m`` of
half 0, and the back substitution keeps ``x`` in the same words, each BS op
writing its result word whole.

Back substitution order. For row group block ``p`` from 19 down to 0, for
``r`` from 3 down to 0, for ``n`` from ``p`` down to 0 (leaving out ``n = p``
when ``r = 0``, which has no entry to update), op ``BS(p, r, n)``
reads word ``(p, 4n + l)`` for position ``l`` from bank ``(p + l) mod 4`` and
computes, in position ``l``, ``x(4n + l) = fms(x(4p + r), L(4p + r, 4n + l),
x(4n + l))`` when ``4n + l < 4p + r`` and both states are active and not
failed. This applies exactly the order of the solve above.

Issue rules
~~~~~~~~~~~

Each cycle the issue stage looks at the oldest op not yet issued (the head)
and the op after it.

1. At three lanes no op issues in cycle ``t`` when three ops issued in cycles
   ``t - 3`` to ``t - 1`` (the issue rule of the split-word stage). It applies
   to every kind of op, and not at four lanes.
2. Otherwise the head issues when it is ready.
3. Otherwise the second op issues when it is ready and both are
   read-modify-write ops (WS, AS, AG, U, G) of the same step or row. Each
   entry is updated once in a step or row, so the swap cannot change a
   result.
4. Otherwise no op issues in that cycle.

An op is ready when:

- no bank that it reads is written by the op issued 9 cycles earlier (both
  would use the macro port in the same cycle),
- no word that it reads is written by an op issued in the 9 cycles before it
  (the ten-entry hazard table of addresses in flight),
- the first op of a step whose pivot is tested issues at least 20 cycles
  after the op that captured the pivot, whether the pivot passes or not,
  because the pivot test and the reciprocal start from the captured value,
- every captured value that it uses was captured by an op issued at least 6
  cycles earlier, and ``rho(k)`` is in its register,
- for an OUT op, the output FIFO has room for it and every op in flight.

The hazard table stalls any read that meets a pending write, so correctness
never rests on the schedule. With the bank map above the rule that swaps two
ops removes nearly every bank conflict.

Accumulation order
~~~~~~~~~~~~~~~~~~

An entry is updated by the ops on its word, in the position of its entry, and
its updates follow the op order at both lane counts. The split-word stage
changes only the cycle in which an entry enters a lane, never the op, the
position or the operands. The result word is complete in cycle 8 at both
counts, so the capture-to-use delay and the hazard table keep their meaning,
and the second op of the issue window is taken only within a step or row,
where each entry is updated once. The results therefore do not depend on
LANES, and one reference model is bit-exact at three and at four lanes.

Phase counts
~~~~~~~~~~~~

When the sequencer takes a solve or marginalize out of staging, it waits
until the ops of earlier packets have left the pipeline. The phase is then
counted from the cycle in which its first op issues to the cycle of its end
event, which is the cycle in which the last increment word enters the output
FIFO (solve) or the cycle in which the last prior word is written and the slot
map changes (marginalize). The count is reported in the result packet and in
SOLVE_CYCLES or MARG_CYCLES, so rows still queued ahead of a command do not
count.

The end event follows the phase's last op at a distance (the tail) that depends
on the lane count. The last BS op, ``BS(0, 1, 0)``, gives ``x(0)`` to ``x(3)``,
which ``OUT(0)`` reads, so ``OUT(0)`` issues 6 cycles after it. No op issues
between the two, because an OUT op is never taken ahead of the head, so the
issue rule finds no recent issue at ``OUT(0)``. At four lanes the other 19 OUT
ops follow one a cycle. At three lanes the issue rule lets ``OUT(i)`` issue
``i + floor(i / 3)`` cycles after ``OUT(0)``, so ``OUT(19)`` issues 25 cycles
after it. The last increment word enters the FIFO 10 cycles after its OUT op
issues.

========== ==================== ================== ================ ==========
Lanes      Last BS to OUT(0)    OUT(0) to OUT(19)  OUT(19) to FIFO  Solve tail
========== ==================== ================== ================ ==========
4          6                    19                 10               35
3          6                    25                 10               41
========== ==================== ================== ================ ==========

The last op of a marginalization writes its prior word in its cycle 10 and the
slot map changes two cycles later, so the marginalization ends 12 cycles after
its last op issues at both counts.

The increment header leaves before the increment words, so the sequencer
forms its count when the last BS op issues, as the count at that op plus the
solve tail of its lane count. It equals the cycle of the event whenever the
output FIFO takes the 20 words without a stall. The FIFO holds 16 beats, more
than the ops in flight, so this holds whenever the sink takes one beat every
cycle or so, and a stalled sink makes the reported count smaller than the real
one.

Throughput
~~~~~~~~~~

For a full window the op counts follow from the step order and do not depend
on LANES. The solve issues 23,060 S, U and G ops (steps of the 75 real
states), 65 LD ops (the start and the steps of the pads), 20 DS ops, 820 BS
ops and 20 OUT ops, 23,985 in all. The marginalization issues 21 LD ops and
10,852 S, U and G ops, 10,873 in all. A cycle before the last op's issue in
which no op issues is a bubble, so a count is its op cycles and bubbles plus
the tail after the last op less one cycle: 9 for the solve (10 from the last
OUT op to the FIFO) and 11 for the marginalization.

The limits are 28,000 cycles for a solve and 12,000 for a marginalization at
four lanes, and they scale as 4 / LANES, so at three lanes a solve may take
37,333 cycles and a marginalization 16,000. At three lanes the issue rule
takes the fourth cycle of every run of three issues, so the 23,985 ops of a
solve need at least 31,980 cycles. Bubbles of other causes already leave some
of those gaps, and the gaps in turn clear most bank conflicts. The schedule
model gives these figures for a full five-keyframe window:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cycles
     - Solve, 4 lanes
     - Solve, 3 lanes
     - Marginalize, 4 lanes
     - Marginalize, 3 lanes
   * - op cycles
     - 23,985
     - 23,985
     - 10,873
     - 10,873
   * - issue rule bubbles
     - 0
     - 7,868
     - 0
     - 3,608
   * - ``L`` register bubbles
     - 242
     - 245
     - 46
     - 47
   * - back substitution bubbles
     - 335
     - 332
     - 0
     - 0
   * - bank bubbles
     - 243
     - 70
     - 70
     - 15
   * - reciprocal bubbles
     - 113
     - 95
     - 0
     - 0
   * - tail less one
     - 9
     - 9
     - 11
     - 11
   * - count
     - 24,927
     - 32,604
     - 11,000
     - 14,554
   * - limit
     - 28,000
     - 37,333
     - 12,000
     - 16,000
   * - margin
     - 11.0%
     - 12.7%
     - 8.3%
     - 9.0%

A bubble is counted against the first rule that it meets. An ``L`` register
bubble waits for an S op's word, a back substitution bubble for an ``x`` value,
a bank bubble for the macro port that the op issued 9 cycles earlier writes,
and a reciprocal bubble for ``rho(k)``. A cycle is an issue rule bubble only
when an op was ready in it. Only the full-window figures of this table are
fixed. The count of any other window depends on latencies that this
specification leaves open (the reciprocal's among them), so it is free within
the limit and the port allowance of the interface document (Cycle counts). The
block reports these full-window counts exactly at both lane counts, as the
largest counts of the workload case, and the testbench masks the counts in
every other comparison with a model case.

Reset
-----

``rst_n`` is sampled by one register beside its pin and pipelined by two more
stages to the units, whose resets therefore act from the fourth edge that
samples ``rst_n`` low. The pin also clears the ``s_axis_tready``,
``m_axis_tvalid`` and ``irq_done`` registers directly, so these outputs are low
from the first such edge and no beat is taken or handed over while the units
behind them enter reset. Ingress and egress leave reset one cycle after the
other units, so that the three outputs stay low for four cycles after the
sampled reset rises. The minimum reset length
is 8 cycles, which covers the three stages, the deepest control pipeline (the
ten cycles of the read-modify-write pipeline, the split-word stage included,
are cleared by the valid bits, which all reset in one cycle) and a margin.
Reset clears every valid bit, pointer, state and register, but not the SRAMs,
and it leaves the prior invalid. The ports behave as the interface document
states.

Clocking and test
-----------------

One clock tree serves the flops, the clock gates and the nine macros. Every
register group with a load enable sits behind ``fls_clock_gate``, whose test
enable is ``scan_en``. Every register is two cells below the trunk: a branch
cell and a leaf buffer.

=======  ==========================  ==============================================
Level    Cells                       Placement and size
=======  ==========================  ==============================================
root     BUFx12f                     at the ``clk`` pin, so that the port's driving
                                     cell sees one input pin and no wire
trunk    BUFx8 to BUFx24, in three   the branch cells split in four at the medians
         levels                      twice over (193 at three lanes), each buffer at
                                     the centre of its part and sized from its load
branch   clock gate ICGx1 to ICGx5,  the gate at the centre of its leaves; the
         or BUFx2 to BUFx6f for      ungated leaves are grouped four at most within
         ungated leaves              60 um behind a buffer in a gate's place
leaf     BUFx4f, BUFx6f, BUFx8 or    one for each cluster of at most 28 registers
         BUFx12f                     within 40 um (half-perimeter), at its centre
=======  ==========================  ==============================================

Clusters are found by halving a group at the median of its longer side until
each part is small enough. A load is estimated from the pins (0.5 fF for a
register clock pin, the Liberty input capacitance for the others) and 0.2 fF
per um over 0.6 s sqrt(n) + s of wire for n pins spread over a half-perimeter
of s um. At TT with 30 ps at the input, BUFx4f reaches 41 ps of output slew
at 20 fF, BUFx6f 55 ps at 40 fF, BUFx8 46 ps at 40 fF and BUFx12f 47 ps at
60 fF, so leaves are sized BUFx4f up to 20 fF, BUFx6f up to 30 fF, BUFx8 up to
40 fF and BUFx12f above, and every leaf under one gate takes the largest size
that any of them needs. A gate is sized from its leaves' pins and wire: ICGx1
up to 7 fF, ICGx2 up to 14 fF, ICGx3 up to 20 fF, ICGx4 up to 26 fF and ICGx5
above. The five sizes share the function, the pins and the 2.27 fF clock
input, so a resized gate is the same gate to every check. A stand-in buffer is
BUFx2 up to 6 fF, BUFx3 up to 10 fF, BUFx4f up to 16 fF and BUFx6f above.

Every branch cell is three trunk buffers below the root. The tree builder's
H-tree over the same 193 branch cells was five levels deep, with 240 um of
wire to the average cell, and it left the register mean 12 ps later on
placement estimates (``cts-study-01``). A trunk buffer is BUFx8 up to 40 fF,
BUFx12f up to 60 fF, BUFx16f up to 80 fF and BUFx24 above. The trunk is
balanced by its equal depth alone, and a branch below a large gate (a row
buffer word of 128 registers in five or six leaves) arrives about 100 ps
after its trunk tap at SS, while an ungated branch takes about 60 ps. Once
the tree is built, each branch whose
registers arrive on average more than 15 ps before the arrival that 35% of
the registers reach gets BUFx2 stages ahead of its branch cell, one for each
25 ps or part of it. No other delay is added. In release 1.1 the tree builder
gave each gate a branch of BUFx12f down to 15 registers a leaf and matched the
ungated registers to those branches with delay buffers, which put every
register 345.7 to 429.1 ps after the pin at SS. The structure above puts
them 258.0 to 380.1 ps after the pin at SS, 297.0 ps on average, at three
lanes (signoff-13), and 259.4 to 374.4 ps, 301.4 ps on average, at four
(fls4-signoff-05).

The macros' clock pins are kept off the tree while it is built and then
joined to it one stage above the leaf net of their earliest write-side bank
register (address, enables and write data): on the trunk net that feeds
that register's clock gate, or the buffer that stands in for one, since nets
below either and nets inside the BUFx2 delay stages ahead of either never
qualify. Each macro gets a BUFx12f of its own beside its pins, because
its 25 fF clock pin would slow any branch cell. A macro thus sees its clock at
least a branch before its write-side registers, so the data at its inputs
meets the 50 ps hold with that branch's delay to spare, while setup at those
inputs has hundreds of picoseconds to spare.

The read data registers must clock within about 188 ps of their macro's clock
pin at SS, the time that the macro's read hold leaves (an estimate, because
the SRAM view is typical only and carries a 10% derate). A single clock gate
for a word of 128 registers along the 84 um pin edge needs a three-level
branch below it, which arrived 361 ps after the macro in the first pass. The
read data registers of the banks and of the staging pair therefore have no
load enable and load in every cycle, which gives the same contents because a
macro holds its read output between reads. They hang on ungated branches, a
branch below the macro's tap.

The block has no synchronizer because it has one clock and a synchronous
reset. Scan uses eight chains of equal length within 5%, stitched by
placement by the project's own script after the flops are swapped to ``SDFH``
scan flops. The scan ports exist in the RTL with ``scan_out`` tied low until
the chains are stitched. While ``scan_en`` is high every macro enable is held
low.

Physical plan
-------------

The seven 256 x 128 macros (16.72 x 84 um each) stand in one row along the
north edge as mirrored pairs whose pin edges face a shared channel, with the
bank registers in the channels. The staging pair sits in the north-west
corner with its pins facing the ingress logic. The input stream pins are on
the west edge, the output stream on the east edge, and the clock, reset,
interrupt and scan pins on the south edge.

The lanes, the split-word stage and the row buffer are placed by script in
bit-ordered slice columns in the centre band south of the macros, kept one
channel width away from the bank pins. The script gives a site to every
operand, pipeline and result register of the lanes and of the split-word
stage and to every data register of the row buffer (entries, reciprocal
words, read, residual and ``z`` registers), and to nothing else. Their few
control registers (valid bits, spill counts, the reciprocal
word's pending state) are left to the placer. The first global
route overflowed in two columns at x = 115 um, where the row buffer's columns
and 80 of its clock gates stood packed under the working banks, so the row
buffer's bits interleave with the three lanes' bits in columns spread across
the whole macro row: seven slices from west to east, one for each entry
position of the row buffer (with the split-word stage's registers of that
position) between the three lane slices. Under the working banks alone the
sited registers would fill 44% of the band before any lane logic. The row
buffer's read select and its clock gates are left to the placer beside the
columns. The layout check counts the
sited registers of each unit.

The outline is fixed at RTL freeze, at 52% starting utilization (synthesized
cell and macro area over core area) on a 1.4 to 1 core of whole sites and
rows. The three-lane RTL synthesized to 67,269 cells of 9,679.4 um2 (cell
area as the floorplan reads it from the LEF) and nine macros of
10,393.2 um2 (synth-03), which gives the outline below. The frozen RTL
differs from that synthesis only by the read data registers' clock gates:
it has 67,254 cells (synth-04) and a starting utilization of 51.99% on this
outline. Synthesis that keeps every state register's RTL encoding, as the
flow has done since, gives 66,776 cells of 9,607.5 um2 and 51.81% (synth-05),
and the RTL of commit 070afdc 66,892 cells of 9,635.9 um2 and 51.89%
(synth-06).

==============================  ==========  ============  ==========
Outline of the second freeze    Width (um)  Height (um)   Area (um2)
==============================  ==========  ============  ==========
Die                             234.816     168.210       39,498.4
Core                            232.470     166.050       38,601.6
==============================  ==========  ============  ==========

The core is 4,305 sites by 615 rows, with a margin of 1.08 um on the west,
south and north sides and 1.266 um on the east. The die width is a multiple
of three M7 pitches (1,223 x 0.192 um), so that every third M7 track, counted
from the die origin, is left free across the block for the camera bus that
the top level routes overhead. The macro row needs 184.8 um, so each bank
channel and the east end get 9.5 um more than the 10 um minimum. The first
freeze, at four lanes, had a die of 239.424 x 171.720 um (41,113.9 um2).

Signals use M1 to M7. The power grid uses M1 and M2 rails, M5 and M6 straps
and M8 and M9 straps, with the M9 straps as the supply pins. The static drop
limit is 3% per rail, with 3 mW for each 256 x 128 macro and 1.5 mW for each
staging macro.

RTL freeze
----------

The RTL was first frozen at four lanes. The three-lane revision reopened that
freeze for the lane count, the split-word stage, the row buffer's writes, the
phase counts and the read data registers, and the RTL was frozen again at
three lanes at commit e94981d, with the outline above. After a freeze a
change to the RTL needs a reason from a sign-off report, a timing path, a
review finding or a failing test, and the run record that follows it names
that reason. One such change followed, at commit 070afdc, for a failing
reset test (bench-03). The outline stays fixed through such changes, so their area
shows as a change of utilization.
