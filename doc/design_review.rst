Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below keeps its failing case, the fix that the
specification adopted, and the test or run that covers it. Testbench runs are
named by their plusargs (``test=NAME``), and run records are in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Step 0 needed column 0 unscaled and scaled (79 entries each) while the
       look-ahead captured column 1, so 237 live entries met an 80-entry row
       buffer.
     - high
     - Row-group order with the ``L`` word as the per-lane operand and the
       unscaled pivot column as the broadcast. Two 80-entry halves (current
       and next column). The S ops scale the column during the step.
     - ``test=workload`` and ``test=pivots`` (solve and marginalize bit-exact
       with the look-ahead)
   * - R2
     - Counting from the command's last beat, twelve queued two-keyframe rows
       added 1,824 cycles and the marginalization read 13,326 against 12,000.
     - high
     - Each phase is counted from taking its command out of staging and the
       count is reported in the result packet and a register.
     - ``test=staging`` (staging full ahead of every command) and
       ``test=workload`` (reported against port counts)
   * - R3
     - A marginalize after a solve eliminated on ``L`` and ``D``. For
       H = [[4, 2], [2, 3]] the Schur complement 2 became 1.9375 and stayed in
       the prior until reset.
     - high
     - Matrix state (none, assembling, factored). Rows, solve and marginalize
       are taken only while assembling, and otherwise dropped, counted and
       answered with a refused packet.
     - ``test=refused`` and the model's self-test (the 2 x 2 case)
   * - R4
     - With rows for slots 0 and 1 only, pivot 32 was 0 and every increment
       came out NaN. Subnormal and NaN pivots did the same or set no flag.
     - high
     - Inactive states (pads and empty positions) get a unit diagonal and
       are skipped. A pivot passes only when finite, positive and at least
       the floor, so zero, subnormal, negative and NaN pivots fail. A failing
       state is skipped and its increment is +0.
     - ``test=pivots``
   * - R5
     - A pivot floor write acted in ingress about 5,000 cycles before a queued
       factor, and a status read overtook an earlier increment.
     - medium
     - Every packet passes through staging and acts when taken. A
       configuration packet enters staging only after its check sequence
       passes. Output packets leave in command order.
     - ``test=config`` (writes and reads right after a solve at several
       gaps, and a failing check sequence between rows)
   * - R6
     - With the word address mod 4 as the bank, the marginalization stalled
       517 to 546 cycles and read 12,019 against 12,000.
     - medium
     - Bank ``(m + j) mod 4`` and a two-op issue window. The schedule model
       counts every bubble.
     - ``model/schedule.py`` figures in ``runs/`` and ``test=workload``
       (reported counts equal to the model's)
   * - R7
     - One word a cycle cannot feed five or six lanes, and three lanes need
       two broadcast values a cycle.
     - medium
     - The datapath is built for four lanes and the RTL rejects other values.
       First synthesis gives the lane's cells and the projection for 3 to 6
       lanes.
     - first synthesis run record
   * - R8
     - With ``c`` always a bank word, the back solve needed at least 1,640
       cycles against 1,100.
     - medium
     - The back substitution reads four ``L`` words a cycle, one per bank,
       and keeps ``x`` in the row buffer: 820 BS ops.
     - ``model/schedule.py`` and ``test=workload``
   * - R9
     - A reset during beat 3 of a 9-beat row made ingress take beat 4 as a
       header and read unwritten bank words.
     - medium
     - After reset the matrix state is none, so rows and commands are
       dropped until a window start. A partial packet is lost and the first
       beat after reset starts a new one. Minimum reset length 8 cycles.
     - ``test=reset_mid`` and ``test=reset_min``
   * - R10
     - The kit's ``fakeram_256x128`` model ORs writes, and its
       ``fakeregfile_128x64`` model has single-port pins.
     - low
     - The project's own models of both macros, named under ``[[macro]]``
       and used by every simulation.
     - ``tests/unit/mem`` (write, second write, read of one address)

Noted without a failing case
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Answer
     - Covered by
   * - About 1,300 macro inputs need 50 ps of hold at every corner.
     - Each macro clock pin is joined to the tree a stage above its earliest
       bank register, so no hold buffer sits at a macro input. The banks'
       read registers then miss hold by up to 166 ps, because their gated
       tree arrives later. R13 below answers that miss.
     - ``runs/cts_01.rst``, ``runs/signoff_01.rst``
   * - Reserved M7 tracks counted from the die origin.
     - Die width a multiple of 0.192 um, every third track taken out of the
       grid and blocked for the detailed router. No routed M7 shape lies on a
       reserved track.
     - floorplan check in CI, layout check on the routed database
   * - The scan swap widens flops.
     - The slice script places the flops after the swap.
     - placement run record
   * - Chain-end flops become port registers through ``scan_out``.
     - In ``func`` every register is a port register through ``scan_en``,
       and the port skew rule fails at 218 ps against 58.8 ps. In ``shift``
       the 410 port registers pass.
     - ``runs/signoff_01.rst``
   * - The prior gradient is not moved to a new linearization point.
     - See the second review, case 1.
     - ``test=prior``
   * - Static IR drop needs logic power.
     - 78.1 mW on the workload at TT gives 0.96% on VDD and 1.01% on VSS,
       an estimate because the macro power is the stated figure.
     - ``runs/signoff_01.rst``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A retained state with prior H = 4 and b = 4 kept returning an
       increment of 1 after the DSP had moved it by 1, because the block
       reloaded the stale prior gradient and nothing could change it.
     - high
     - A prior read gives the DSP the prior, and a gradient row adds its
       correction ``-H d`` after window start. The interface document gives
       the procedure.
     - ``test=prior``
   * - 2
     - A row with J0 = NaN made L10 = NaN x 0 and spread NaN to every later
       state, and a marginalize wrote it into the prior.
     - high
     - A failing state's step is skipped (no updates), its ``L`` column is
       never read, and the back substitution leaves out its terms.
     - ``test=pivots``
   * - 3
     - Unit diagonals of empty slots entered the prior and later acted as a
       measurement of 1 on a new keyframe, halving its increment.
     - high
     - The prior stores +0 in every row and column of an inactive state, and
       window start applies unit diagonals only to the states inactive then.
     - ``test=prior``
   * - 4
     - A 140-beat configuration packet filled staging before its check
       sequence arrived and hung the input until reset.
     - medium
     - Configuration packets are exactly one beat. A longer one is dropped
       with its beats through ``tlast`` and counted.
     - ``test=config`` and ``tests/unit/io``
   * - 5
     - With a floor of 100, every pad pivot of 1.0 failed, so the flag and
       first failing state always pointed at state 15.
     - medium
     - Pads and states of empty positions are exempt from the pivot test.
     - ``test=pivots``

Revision 2: three lanes
-----------------------

The first synthesis put three lanes nearest the planned size (R7), so the
plan was revised for three lanes with a split-word stage between the read
crossbar and the lanes. The revision was reviewed in the same way, against
the revised plan and the four-lane specification and run records, with the
four-lane schedule model run under the three-lane issue rule.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - In step 5 the first row group is 1, and ``U(1, 6)`` captures rows 6
       and 7 of column 6 into entries 6 and 7 of half 0 while entry 4 of
       half 0 still holds ``rho(4)``. With one clock gate for entries 4 to 7,
       entry 4 is loaded with +0, so ``y(4) = 0`` and ``x(4)`` is wrong.
       Writing ``rho(5)`` into entry 5 of half 1 would likewise overwrite
       ``A(6, 5)`` and ``A(7, 5)``, broadcast operands of the rest of step 5.
     - high
     - The reciprocals leave the entries of the pivot column: each row
       group's four form one word, written whole into a word of half 1 that
       the factor has finished with (row group 0 in a register of its own).
       Every write to a half is then a whole word, with one clock gate for
       each word of each half (40).
     - ``test=rowbuf_live`` (bit-exact solves of the full window and of
       one- and two-keyframe windows, with an assertion that no half entry
       changes outside a write of its word)
   * - R12
     - ``DS(0)`` computes ``y(l) = z(l) x rho(l)`` for ``l`` from 0 to 3. In
       its first lane cycle the lanes take positions 0, 1 and 2, and one
       ``a`` per op gives them all ``rho(0)``. In the next cycle position 3
       of ``DS(0)`` and positions 0 and 1 of ``DS(1)`` need three more
       values, so every increment is wrong. BS takes one word per position
       from four banks and fails in the same way.
     - medium
     - Each position carries its own ``a``, ``b`` and ``c`` through the
       split-word stage, and a broadcast is the case of four equal ``a``
       values.
     - ``test=workload`` and ``test=split`` at three lanes (DS and BS ops
       split across lane cycles)
   * - R13
     - In signoff-01 the clock pin of W3 saw the edge at 308.6 ps, its read
       data reached the register at 504.9 ps and the register clocked at
       670.1 ps, so a read register may clock at most about 188 ps after
       its macro. The 361 ps lay in the three-level branch below the gate,
       so moving the gate's input up one stage leaves about 100 ps missing
       on all 896 read data bits. Delaying the macro's pin instead leaves
       about 1,250 macro inputs some 15 ps short of the 50 ps hold at FF.
     - high
     - The macro's pin stays one stage ahead of its write-side registers,
       and the read registers hang on leaves at the pin's depth, on gates
       split along the pin edge or without a load enable.
     - hold at SS, TT and FF on the routed database, and the layout check's
       macro clock item bounding both sides, which must fail on the
       route-01 database (a later closure run)
   * - R14
     - The solve count ended 35 cycles after the last BS op (6 to the first
       OUT op, 19 more at one a cycle, 10 to the FIFO). Under the three-lane
       issue rule the 20 OUT ops take 26 cycles, so the last word enters the
       FIFO 41 cycles after the last BS op. A fixed 35 would report 6 cycles
       short and widen the difference between the port and reported counts
       from 15 to about 21 cycles.
     - low
     - Each phase's count ends on its event, and the specification derives
       the tail for each lane count (41 cycles for the solve at three lanes,
       35 at four, 12 for the marginalization at both).
     - ``test=workload`` (port count against reported count, 14 to 15
       cycles at both lane counts; with the tail held at 35 in a broken
       copy the difference became 20 and the run failed)
   * - R15
     - At four lanes each lane's ``L`` register sat in ``fls_lane`` and had
       a site. The split-word stage moves the per-row operand into
       ``fls_lane_feed`` as two 128-bit words and adds the spilled operands
       and the held results, about 600 registers, which the placer would
       place freely. They would pass the 2 um rule only because they had no
       site.
     - low
     - The slice script gives every operand, pipeline and result register of
       the split-word stage a site in the same bit columns, and the layout
       check counts them.
     - the layout check's slice item with the count of sited registers per
       unit (placement run place-04)

The split-word assertion, that every entry starts in a lane by its cycle 4
and every word reaches the write crossbar in its cycle 9, is bound into the
block in every run of ``make bench-assertions`` and in the four-lane run
``make bench-lanes4``, both part of ``make ci``. It reaches inside the design,
so the sign-off command's own bench runs, which also run on the netlists,
leave it out. ``test=issue_limit`` drives the issue rule to its limit of three
ops in four cycles.

The revision's other parts were checked without a failing case: the spill
bound, the ten-cycle table, the bank turnaround and the hazard table, the
six-cycle capture-to-use rule and the look-ahead pivot, the throughput at
three lanes, the accumulation order, ``scan_en`` held at 0 in ``func``, and the
three-lane outline of about 232 x 166 um, which holds the 185 um macro row.
No failure of the four-stage multiply-add was shown, but no lane path slack
is recorded yet, so the three-lane synthesis and placement must show it.

Four-lane derivative
--------------------

The four-lane derivative ``annaba_fls4`` builds the frozen RTL at the planned
four lanes as a design of its own beside the released three-lane block. Its
plan was reviewed in the same way, and the findings below were fixed in it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The twelve runs of the design file read the three-lane cases, and the
       bench compares each reported count with its case file. At four lanes
       the workload reports 24,927 cycles against the file's 32,604, and every
       other run replays at least one model case, so all twelve would fail.
     - high
     - The model writes all seven cases at four lanes into
       ``tests/cases/lanes4``. The derivative's design file ``design4.json``
       defines ``FLS_LANES`` as 4 for the design and the bench, and each of
       its twelve runs names that folder.
     - ``signoff run signoff/annaba_fls4.toml --only design,bench,mutants,coverage``
       in ``make ci`` (twelve runs bit-exact with ``FIGURE lanes 4``, 24,927
       and 11,000 cycles), and ``make bench-assertions4``. The four-lane
       build against the three-lane cases fails on its counts.
   * - R17
     - A full build takes about five hours and up to 34 GB at eight threads,
       so two designs in a row take ten to twelve hours, and side by side
       about 66 GB exceed the machine's 47 GB.
     - high
     - Each design has its own build folder and ``make signoff
       DESIGN=NAME``, and a build resumes from its saved stages in a later
       run of the same checkout. The two designs never overlap in detailed
       routing or the ECO stage.
     - each design's ``make signoff`` from a clean checkout, recorded with
       the stages that it spanned (``fls4-signoff-01`` ran from an empty
       build folder to sign-off without a break; ``fls4-signoff-02``
       resumed from its saved global route and passed every check on its
       figures; ``signoff-09`` resumed the three-lane build from its saved
       global route and passed), with no detailed route or ECO
       stage of one design beside those of the other
   * - R18
     - The slice stage looked up the spill registers, which four lanes do not
       build, and its column rule would give 8 columns to position slices of
       about 21.5 um while the lanes kept 16. The floorplan and layout checks
       parsed the outline out of the floorplan script.
     - medium
     - Each design's settings file (``flow/designs/``) holds its lane count,
       design file, outline and slice columns, and the stages and checks read
       it. The slice stage builds both lane counts and gives every slice the
       same column count.
     - the three-lane synthesis and databases through the clock tree equal
       release 1.0's build byte for byte (``place-13``, ``cts-15``), and the
       derivative's placement (``fls4-place-01``)
   * - R19
     - Under W0 to W3 alone the four-lane band's 7,876 sited flops would cover
       44% and its own cells 96% of the area.
     - medium
     - The band spans the whole macro row as released. Eight slices of 16
       columns need 186.6 um against the row's 183.8 um, so the band runs
       2.82 um past the last bank.
     - the band density of the placed database (38.2 to 39.0% of each
       position slice) and its global route with no overflow
       (``fls4-place-01``)
   * - R20
     - The three-lane lock holds the frozen die, so the project's copy and
       its release run had to be renewed. The plan's first four-lane outline
       came from an estimate 1,400 cells too high for the split-word stage.
     - medium
     - The lock is copied again and the release run repeated (release
       1.0.1). The derivative's outline is fixed from its first synthesis.
     - the lock check of both designs, and the derivative's synthesis record
       (``fls4-synth-01``: 72,218 cells, die 237.696 x 170.370 um)

The revision's other parts were checked without a failing case: the macro
row, the pin edges, the throughput at four lanes, eight chains of about 1,925
flops, the IR drop, the lanes' multiply stage with the unused SLVT share, the
broadcast span, the macro clock windows and hold margins, reset and modes,
the ``FLS_LANES`` define through synthesis and the design file, and the cell
ceiling of the limits.

Clock plan of release 1.2
-------------------------

The clock plan of the specification's clocking section was reviewed before
its first build, with the requirements and the plan of the revision alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The first sizing rules missed the 60 ps clock slew at TT. A leaf of 28
       registers over 44 um (50.7 fF) took BUFx8 at 56 to 58 ps before the
       wire's resistance, ICGx1 at its 8 fF limit gave 62 ps, ICGx5 had no
       limit, and one BUFx2 in a gate's place could drive a bank's 128 read
       registers (26 to 54 fF, 98 to 205 ps).
     - high
     - Leaves over 40 fF take BUFx12f and span at most 40 um. ICGx1 up to
       7 fF and ICGx2 up to 14 fF. Ungated leaves are grouped four at most
       behind a stand-in buffer sized from its load like a gate. A gate is
       never cloned, because a copy adds a latch that the RTL does not have
       and that the equivalence check would compare.
     - the sign-off command's register clock slew at TT (``signoff-10``;
       41.5 ps in ``signoff-12`` and 40.1 ps in ``fls4-signoff-04``)
   * - R22
     - The plan's budget of 35 ps for an ungated branch is below BUFx2's own
       delay at SS, and its register mean of about 270 ps came out at 316 to
       326 ps from the Liberty tables.
     - high
     - The insertion delay is measured at every stage and judged against the
       300 ps target on the sign-off's figure. The balance step adds delay
       only up to the arrival that 35% of the registers reach.
     - the sign-off's clock arrival at SS: 311.3 ps in ``signoff-10``
       with the tree builder's trunk; ``cts-19``'s own trunk gives 297.6 ps
       on placement estimates; 295.5 ps in ``signoff-12`` and 290.6 ps in
       ``fls4-signoff-04``
   * - R23
     - An ungated port register one BUFx2 and a BUFx4f below the trunk
       arrives 64 ps before the mean at SS, past the 58.8 ps port skew limit.
     - high
     - Early branches get BUFx2 stages ahead of their branch cell, one for
       each 25 ps that they lie more than 15 ps before the goal. The scan
       chains' first and last flops, which are port registers too, are
       taken from flops within 20 ps of the mean.
     - port skew in both modes at SS, TT and FF: ``signoff-10`` failed it
       late, at two chain heads 70 ps after the mean, before the chain ends
       were chosen; ``cts-20`` and ``fls4-cts-06`` have every chain end
       within 16 ps of the mean, and ``signoff-12`` and ``fls4-signoff-04``
       pass it (29.1 ps and 30.7 ps at SS in ``func``)
   * - R24
     - Leaves of different sizes under one gate (28 registers at 50 fF on
       BUFx8 beside 14 at 21 fF on BUFx6f) differ by 27 to 39 ps at SS, which
       would take the lanes' multiply stage from +8.2 ps to -19 to -31 ps.
     - high
     - Every leaf under one gate takes the size of its largest, and a gate's
       registers are halved into parts of equal count.
     - setup at SS in ``func`` (``signoff-10``), the lane stages among its
       worst paths; +7.9 ps in ``signoff-12`` and +7.2 ps in
       ``fls4-signoff-04``, both on the lanes' multiply stage
   * - R25
     - With an ungated write-side register, a tap one stage above its leaf
       is the stand-in's output, a BUFx2 that the macro's 25 fF pin would
       slow, and the write side then clocks with the macro. The ECO stage's
       5 ps write lag leaves the macro inputs' 50 ps hold to the hold repair.
     - medium
     - Nets below a stand-in never qualify as taps, like nets below a gate,
       nor do nets inside the BUFx2 delay stages ahead of either, and each
       macro gets its own BUFx12f in the clock tree stage, which the ECO
       stage moves along the tree. The hold at the macro inputs is repaired
       with the rest, as in release 1.1.
     - the layout check's macro clock windows, which ``signoff-11`` failed
       for one staging macro tapped inside its gate's delay stages (-54.7 ps
       at SS), and hold at FF in both modes; ``cts-17`` without the macros'
       buffers had a macro clock at 681 ps and -338 ps of hold before
       repair; ``signoff-12`` and ``fls4-signoff-04`` meet every window (least
       write lag +14.9 ps and +9.0 ps at FF)
   * - R26
     - Moving late branches one trunk stage up leaves about 30 ps either way
       and loads trunk nets that the tree builder had balanced. Scan hops
       from an early branch to a late one need two or three hold buffers at
       FF.
     - medium
     - The step is dropped: in the clock study, three passes moved 121, 92
       and 112 branches and took the mean from 299.6 to 337.5 ps on
       placement estimates. The chains are stitched again leaf by leaf,
       latest arrival first, and hold is repaired in both modes.
     - the clock study (``cts-study-01``), shift hold at FF (``signoff-10``)
       and the scan flush of all eight chains (passing in ``signoff-12`` and
       ``fls4-signoff-04``)

The plan's other cases were worked without a failing case: read register
hold at FF, the gated write side at the macro inputs, on-chip variation on the
shorter tree, the test enable in ``shift``, and the power estimate, in which
about 3.1 mW of register clock pins stays whatever the structure.
