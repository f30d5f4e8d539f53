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
group ``m``, 0 to 19), with row ``4m + l`` in lane ``l``. Entry ``l`` of a word
is bits ``32l + 31 : 32l``. A tile is 64 words. A word of a diagonal tile with
``4m + 3 < j`` lies wholly above the diagonal and is never used. The others
are the lower words, 40 in each diagonal tile, 64 in each other tile, 904 in
all. In a lower word of a diagonal tile the lanes with row below the column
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
one column, fall in different banks, the lanes can stream through a row group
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
the schedule.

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
- lanes above the diagonal get +0.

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

``L(i, k)`` is written over column ``k`` in place. Lanes of column ``k`` with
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
updates with every lane passing its value unchanged, to copy the block.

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
lanes          fls_lane x 4       operand register and five-stage fused multiply-add
reciprocal     fls_recip          iterative, correctly rounded reciprocal of the pivot
row buffer     fls_row_buffer     two halves of 80 x 32 bits, row residuals, pivot and ``z`` registers
banks          fls_bank x 7       macro wrapper with the input and read data registers beside the pins
crossbar       fls_xbar           read crossbar to the lane operands and write crossbar to the banks
egress         fls_egress         16-beat output FIFO, output skid register, ``irq_done`` register
clock gate     fls_clock_gate     ICG wrapper, test enable from ``scan_en``
============== ================== ==============================================

``fls_pkg::LANES`` is 4. The datapath is worked out for one four-entry word a
cycle, and the RTL stops elaboration for any other value. Three lanes would
need a split word and two broadcast values a cycle, and five or six would need
two words a cycle from the banks.

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every phase is a stream of word operations (ops). One op can issue each
cycle. The cycles of an op issued at cycle 0 are:

===== ============================================ ===========================
Cycle Register                                     Place
===== ============================================ ===========================
0     bank input register (read address)           beside the macro pins
1     SRAM read                                    macro
2     bank read data register                      beside the macro pins
3     lane operand registers, after the read crossbar lane columns
4-8   five multiply-add stages, result in cycle 8  lane columns
9     bank input register (write), after the write crossbar beside the macro pins
10    SRAM write                                   macro
===== ============================================ ===========================

The bank input register serves both the read of cycle 0 and the write of
cycle 9, because the port does one or the other in a cycle. The sequencer's
own issue register sits one cycle before cycle 0.

A result of cycle 8 can also be captured into the row buffer, the pivot or
``z`` register, the lane's ``L`` register or the output FIFO. A value captured
from an op issued at cycle ``t`` can be used by an op issued at ``t + 6`` or
later.

Ops
~~~

==== ======================= ====================== ==================== ===================== ===============================
Op   Word read               a (broadcast)          b (per lane)         c (per lane)          Result
==== ======================= ====================== ==================== ===================== ===============================
WS   prior word or none      none                   none                 prior lanes, +0, 1.0  working word
AS   ``(m, j)``              ``v(j)``               ``v(4m + l)``        word lanes            ``fma``, written back
AG   gradient ``m``          row residual           ``v(4m + l)``        word lanes            ``fma``, written back
LD   ``(m, k + 1)``          none                   none                 word lanes            next half, ``d`` or ``z`` capture
S    none                    ``rho(k)``             cur half ``4m + l``  -0                    ``L`` word and ``L`` register
U    ``(m, j)``              cur half entry ``j``   ``L`` register       word lanes            ``fms``, written back; next half when ``j = k + 1``
G    gradient ``m``          ``z(k)``               ``L`` register       word lanes            ``fms``, written back; ``z`` capture
DS   gradient ``m``          ``rho`` per lane       word lanes           -0                    ``y`` into the row buffer
BS   four words, one a bank  ``x(4p + r)``          entry ``r`` of each  ``y(4n + l)``         ``fms`` into the row buffer
OUT  none or a prior word    none                   none                 row buffer or word    output FIFO
==== ======================= ====================== ==================== ===================== ===============================

Assembly adds one op, AL, once per row group of a row. It loads the lanes'
``L`` registers with ``v(4m + l)``, and the AS ops of that row group take
``b`` from there. The broadcast operands of U and AS come from one lane of the
row buffer's single read port, and BS takes ``x(4p + r)`` from the two ``z``
registers, which are idle in the back substitution. The values are those of
the table.

Lanes that an op does not update pass ``c`` and, where the word is written,
write it back unchanged.

Step order. Step ``k`` with first row group ``m0 = (k + 1) / 4`` issues
``S(m0)``, then for each row group ``m`` from ``m0`` to 19: ``S(m + 1)`` (while
``m + 1 <= 19``), ``U(m, j)`` for ``j`` from ``k + 1`` to ``min(4m + 3, 79)``,
and ``G(m)``. The lane's ``L`` register has two entries used by row group
parity, so ``S(m + 1)`` can run ahead of row group ``m``. The ``U(m, k + 1)``
results, which are final for step ``k``, are captured into the next half of
the row buffer as the unscaled pivot column of step ``k + 1`` (look-ahead),
and the first of them carries ``d(k + 1)`` to the reciprocal unit. ``G`` of
row group ``(k + 1) / 4`` carries ``z(k + 1)``. A skipped step instead issues
LD ops that read column ``k + 1`` and gradient word ``(k + 1) / 4``, and the
factor starts with the same LD ops for column 0. Halves alternate, so in step
``k`` the current half is half ``k mod 2``, and ``rho(k)`` is written into
entry ``k`` of it, which step ``k`` no longer needs.

After step 79, entry ``i`` of half ``i mod 2`` holds ``rho(i)``. The DS ops
replace it by ``y(i)`` in place, and the back substitution keeps ``x`` in the
same interleaved places.

Back substitution order. For row group block ``p`` from 19 down to 0, for
``r`` from 3 down to 0, for ``n`` from ``p`` down to 0 (leaving out ``n = p``
when ``r = 0``, which has no lane to update), op ``BS(p, r, n)``
reads word ``(p, 4n + l)`` for lane ``l`` from bank ``(p + l) mod 4`` and
computes, in lane ``l``, ``x(4n + l) = fms(x(4p + r), L(4p + r, 4n + l),
x(4n + l))`` when ``4n + l < 4p + r`` and both states are active and not
failed. This applies exactly the order of the solve above.

Issue rules
~~~~~~~~~~~

Each cycle the issue stage looks at the oldest op not yet issued (the head)
and the op after it.

1. The head issues when it is ready.
2. Otherwise the second op issues when it is ready and both are
   read-modify-write ops (WS, AS, AG, U, G) of the same step or row. Each
   entry is updated once in a step or row, so the swap cannot change a
   result.
3. Otherwise no op issues in that cycle.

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

Throughput
~~~~~~~~~~

When the sequencer takes a solve or marginalize out of staging, it waits
until the ops of earlier packets have left the pipeline. The phase is then
counted from the cycle in which its first op issues to 35 cycles after its
last BS op issues (solve), which is the cycle in which the last increment word
enters the output FIFO, or to 12 cycles after its last op issues
(marginalize), which is the cycle in which the last prior word is written and
the slot map changes. The count is reported in the result packet and in
SOLVE_CYCLES or MARG_CYCLES, so rows still queued ahead of a command do not
count. The increment header leaves before the increment words, so its count
assumes that the output FIFO accepts those words without a stall. The FIFO
holds 16 beats, more than the ops in flight, so this holds whenever the sink
takes one beat every cycle or so, and a stalled sink makes the reported count
smaller than the real one.

At four lanes and a full window the op counts follow from the step order.
The solve issues 23,060 S, U and G ops (steps of the 75 real states), 65 LD
ops (the start and the steps of the pads), 20 DS ops, 820 BS ops and 20 OUT
ops, 23,985 in all. The marginalization issues 21 LD ops and 10,852 S, U and
G ops. The remaining cycles are bubbles from the
issue rules, chiefly at the start of each step and in the short last steps of
the solve, where a step is shorter than the pivot's reciprocal latency. The
reference model's schedule counts each cycle with these rules, and its
figures are recorded in the run records. The targets are 28,000 cycles for a
solve and 12,000 for a marginalization, and they scale as 4 / LANES.

Reset
-----

``rst_n`` is sampled by one register beside its pin and pipelined by two more
stages to the units. Ingress and egress leave reset one cycle after the
other units, so that ``s_axis_tready``, ``m_axis_tvalid`` and ``irq_done`` stay
low for four cycles after the sampled reset rises. The minimum reset length is 8 cycles, which covers the
three stages, the deepest control pipeline (the ten cycles of the
read-modify-write pipeline are cleared by the valid bits, which all reset in
one cycle) and a margin. Reset clears every valid bit, pointer, state and
register, but not the SRAMs, and it leaves the prior invalid. The ports behave
as the interface document states.

Clocking and test
-----------------

One clock tree serves the flops, the clock gates and the nine macros. Every
register group with a load enable sits behind ``fls_clock_gate``, whose test
enable is ``scan_en``. The macros' clock pins are kept off the tree while it is
built and then joined to it one stage above the leaf net of their earliest
bank register, at the input of that register's clock gate or at the buffer
that drives its leaf net. A macro thus sees its clock one stage before its bank
registers, so the data at its inputs meets the 50 ps hold with that stage's
delay to spare, while setup at those inputs has hundreds of picoseconds to
spare. The block has no synchronizer because it has one clock and a
synchronous reset. Scan uses eight chains of equal length within 5%,
stitched by placement by the project's own script after the flops are swapped
to ``SDFH`` scan flops. The scan ports exist in the RTL with ``scan_out`` tied
low until the chains are stitched. While ``scan_en`` is high every macro
enable is held low.

Physical plan
-------------

The seven 256 x 128 macros (16.72 x 84 um each) stand in one row along the
north edge as mirrored pairs whose pin edges face a shared channel, with the
bank registers in the channels. The staging pair sits in the north-west
corner with its pins facing the ingress logic. The lanes and the row buffer
are placed by script in bit-ordered slice columns in the centre band south of
the macros, kept one channel width away from the bank pins. The input stream
pins are on the west edge, the output stream on the east edge, and the clock,
reset, interrupt and scan pins on the south edge.

The outline is fixed at RTL freeze. The frozen RTL synthesizes to 74,588
cells of 10,521.3 um2 and nine macros of 10,393.2 um2, and at 52% starting
utilization (synthesized cell and macro area over core area) on a 1.4 to 1
core this gives the outline below.

=======  ==========  ============  ==========
Outline  Width (um)  Height (um)  Area (um2)
=======  ==========  ============  ==========
Die      239.424     171.720      41,113.9
Core     237.222     169.560      40,223.4
=======  ==========  ============  ==========

The core margin is 1.08 um on every side. The die width is a multiple of three
M7 pitches (1,247 x 0.192 um), so that every third M7 track,
counted from the die origin, is left free across the block for the camera bus
that the top level routes overhead. Signals use M1 to M7. The power grid uses
M1 and M2 rails, M5 and M6 straps and M8 and M9 straps, with the M9 straps as
the supply pins. The static drop limit is 3% per rail, with 3 mW for each
256 x 128 macro and 1.5 mW for each staging macro.

RTL freeze
----------

The RTL is frozen at four lanes, with the outline above. A later change to the
RTL needs a reason from a sign-off report, a timing path, a review finding or a
failing test, and the run record that follows it names that reason. The
outline stays fixed through such changes, so their area shows as a change of
utilization.
