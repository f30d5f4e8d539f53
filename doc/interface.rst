Annaba-FLS interface
====================

Annaba-FLS has one clock, one synchronous reset, two 128-bit AXI4-Stream
ports, a done interrupt and the scan ports. Every packet on either stream is
a whole number of 128-bit beats. This document gives everything that is seen
at the ports and in the registers. The arithmetic and the order of every
operation are given in the specification, which this document completes.

Ports
-----

============== ===== ===== ====== ===================================================
Port           Dir   Width Edge   Function
============== ===== ===== ====== ===================================================
clk            in    1     south  core clock, 1176 ps in functional mode
rst_n          in    1     south  synchronous reset, active low
s_axis_tdata   in    128   west   input beat
s_axis_tvalid  in    1     west   input beat valid
s_axis_tlast   in    1     west   last beat of an input packet
s_axis_tready  out   1     west   input beat accepted when high with tvalid
m_axis_tdata   out   128   east   output beat
m_axis_tvalid  out   1     east   output beat valid
m_axis_tlast   out   1     east   last beat of an output packet
m_axis_tready  in    1     east   output beat taken when high with tvalid
irq_done       out   1     south  done interrupt, level
scan_en        in    1     south  scan shift enable
scan_in        in    8     south  scan chain inputs
scan_out       out   8     south  scan chain outputs
============== ===== ===== ====== ===================================================

A beat transfers on a rising edge of ``clk`` at which both ``tvalid`` and
``tready`` are high. ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``,
``m_axis_tlast`` and ``irq_done`` come straight from registers. The block
never withdraws ``m_axis_tvalid`` or changes ``m_axis_tdata`` while a beat waits
for ``m_axis_tready``. ``scan_en`` must be low in functional operation.

Beat layout
-----------

A beat holds four 32-bit entries. Entry ``e`` (0 to 3) is
``tdata[32e+31:32e]``. Floating-point values are IEEE binary32 bit patterns.
Where a byte order matters (the frame check sequence), byte ``b`` of a beat
(0 to 15) is ``tdata[8b+7:8b]``, and bytes are taken in the order 0 to 15.

A header beat carries its packet type in ``tdata[7:0]``. Fields marked
reserved are ignored on input and zero on output.

Input packets
-------------

================ ====== ================= ==================================
Packet           Type   Beats             Taken in matrix state
================ ====== ================= ==================================
row              0x01   1 + 4 x blocks    assembling
gradient row     0x02   1 + 4 x blocks    assembling
window start     0x03   1                 any
solve            0x04   1                 assembling
marginalize      0x05   1                 assembling
prior read       0x06   1                 any
register write   0x10   1                 any
register read    0x11   1                 any
================ ====== ================= ==================================

Every accepted packet enters the staging memory and acts when the sequencer
takes it, in arrival order. A packet that is refused or dropped changes
nothing else.

Row and gradient row
~~~~~~~~~~~~~~~~~~~~

Header beat:

=========== ==============================================================
Bits        Field
=========== ==============================================================
7:0         type (0x01 row, 0x02 gradient row)
12:8        slot mask, bit ``s`` set when the row has a block for slot ``s``
31:13       reserved
63:32       residual ``r``
127:64      reserved
=========== ==============================================================

The data beats follow, four for each set bit of the slot mask, in ascending
slot order. State ``s`` (0 to 15) of a block is in beat ``s / 4`` of that
block, entry ``s mod 4``. State 15 of every keyframe is the pad state, and its
entry is read as +0 whatever it holds. A row adds ``J^T J`` to the
information matrix and ``J^T r`` to the gradient. A gradient row adds only
``J^T r`` to the gradient. The exact operation order is in the specification
(Assembly).

Window start
~~~~~~~~~~~~

Bits 7:0 are 0x03 and bits 10:8 give the keyframe count ``n`` of the new
window (1 to 5). The other bits are reserved.

Solve, marginalize and prior read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One beat each, with the type in bits 7:0 and the other bits reserved.

Register write and register read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are configuration packets of exactly one beat:

=========== ==============================================================
Bits        Field
=========== ==============================================================
7:0         type (0x10 write, 0x11 read)
15:8        register address
31:16       reserved
63:32       write value (reserved in a read)
95:64       reserved
127:96      frame check sequence
=========== ==============================================================

The frame check sequence is the CRC-32 of bytes 0 to 11 with the conventions
of IEEE 802.3, clause 3.2.9: generator polynomial 0x04C11DB7, each byte taken
least significant bit first, register preset to all ones, result
complemented, and the complemented register sent least significant byte
first. In a beat this means that entry 3 holds the complemented reflected
register as an ordinary 32-bit value. The block checks the packet by residue,
as described in "CRC Checking and the Residue", sections 2 and 3: it runs the
same register over all 16 bytes, check sequence included, and accepts the
packet when the register ends at the residue of these conventions (0xDEBB20E3
in the reflected register before complement). The reference model derives
this constant from the polynomial and the conventions.

Malformed and failing packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block drops a packet and counts it in these cases. Every beat of a
dropped packet is still accepted, up to and including the beat with
``s_axis_tlast``, so a malformed packet never stalls the input.

=============================================== ============== ==============
Case                                            Counter        Detected
=============================================== ============== ==============
configuration packet with a failing check       CONFIG_DROPS   at arrival
configuration packet longer than one beat       CONFIG_DROPS   at arrival
unknown type                                    FORMAT_DROPS   at arrival
``tlast`` before or after the length of a row   FORMAT_DROPS   at arrival
one-beat command longer than one beat           FORMAT_DROPS   at arrival
row with an empty slot mask                     FORMAT_DROPS   at arrival
window start with ``n`` of 0, 6 or 7            FORMAT_DROPS   when taken
row, solve or marginalize outside assembling    STATE_DROPS    when taken
row naming a slot outside the window            FORMAT_DROPS   when taken
=============================================== ============== ==============

A row that is outside assembling and also names a slot outside the window
counts once, in STATE_DROPS. A solve or marginalize refused for the matrix
state also sends a refused packet. A packet dropped at arrival never enters
staging, so the packets around it are unaffected.

The maximum packet length is 21 beats (a row with five blocks). Staging holds
128 beats, so a packet of legal length always fits. ``s_axis_tready`` falls
once staging's 128 beats and the input skid register's two are full. A row whose ``tlast``
has not come by the end of its length is found malformed at the next beat,
and its remaining beats are discarded through ``tlast``.

Output packets
--------------

Output packets leave in the order of the input packets that caused them.

================== ====== ======== ============================================
Packet             Type   Beats    Cause
================== ====== ======== ============================================
increment          0x81   21       solve
marginalize done   0x82   1        marginalize
register value     0x83   1        register read
prior              0x84   1 or 561 prior read
refused            0x85   1        solve or marginalize outside assembling
================== ====== ======== ============================================

Increment
~~~~~~~~~

Header beat:

=========== ==============================================================
Bits        Field
=========== ==============================================================
7:0         0x81
10:8        keyframe count ``n`` of the window
15:11       reserved
30:16       slot map, window position ``p`` in bits ``16+3p+2 : 16+3p``
31          reserved
63:32       solve cycle count (as SOLVE_CYCLES)
95:64       STATUS at the end of the solve, matrix state factored (2)
127:96      reserved
=========== ==============================================================

Beats 1 to 20 carry the increment ``x`` of the 80 window states in window
order: state ``i`` is in beat ``1 + i / 4``, entry ``i mod 4``. Window
position ``p`` holds states ``16p`` to ``16p + 15``. States of empty positions,
pad states and states with a failing pivot read +0.

Marginalize done
~~~~~~~~~~~~~~~~

One beat: bits 7:0 are 0x82, bits 10:8 the number of keyframes now held in
the prior (``n - 1``), bits 30:16 the new slot map, bits 63:32 the
marginalization cycle count (as MARG_CYCLES) and bits 95:64 STATUS after the
marginalization (matrix state none, prior valid, keyframe count 0 and ``n - 1``
keyframes held in the prior).

Register value
~~~~~~~~~~~~~~

One beat: bits 7:0 are 0x83, bits 15:8 the address, bit 16 set when the
address is not a register (the value then reads 0), bits 63:32 the value.

Prior
~~~~~

Header beat: bits 7:0 are 0x84, bit 8 is the prior valid flag, bits 11:9 the
number of keyframes held in the prior. Without a valid prior the packet is this
beat alone. With a valid prior, 560 beats follow, one prior word each, in the
order of the specification (Prior layout): the lower words of the ten tiles,
then the 16 gradient words.

Refused
~~~~~~~

One beat: bits 7:0 are 0x85, bits 15:8 the refused packet type, bits 63:32
STATUS.

Cycle counts
~~~~~~~~~~~~

The increment header and SOLVE_CYCLES carry the count of a solve, and the
marginalize done packet and MARG_CYCLES that of a marginalization. A count
runs from the cycle in which the sequencer issues the phase's first op to the
cycle in which the last increment word enters the output FIFO (solve) or the
last prior word is written and the slot map changes (marginalize), as the
specification derives (Phase counts). Packets queued in staging ahead of the
command are not counted.

The counts of a full five-keyframe window with every pivot passing are fixed
(specification, Throughput). Every other count depends on latencies that the
specification leaves to the implementation, so it is free within the limits
and the allowance below.

Only the counts depend on the lane count. A
block built with three lanes and one built with four send the same packets,
bit for bit, except for these counts.

Measured from the handshake of the command beat to the last beat of its
result packet, with the command's beat taken after the last beat of the output
of the packet just before it and the sink always ready, a phase takes at most
16 cycles more than its reported count. The allowance is the same at both lane
counts, because the count ends on the same event at both. The increment
header leaves before the increment words, so a sink that stalls during them
makes the port count exceed the reported count by more than this.

Registers
---------

Registers are 32 bits wide. A register write or read acts when the sequencer
takes it from staging, so it is ordered with every packet around it.

======= ============== ====== ========== ======================================
Address Name           Access Reset      Contents
======= ============== ====== ========== ======================================
0x00    ID             RO     0x464C5301 block identifier
0x01    PIVOT_FLOOR    RW     0x00000000 binary32 pivot floor
0x02    STATUS         RO     0          see below
0x03    IRQ            RW     0x00000100 bit 0 done pending (write 1 clears), bit 8 enable
0x04    CONFIG_DROPS   RO     0          failing configuration packets
0x05    STATE_DROPS    RO     0          packets refused for the matrix state
0x06    FORMAT_DROPS   RO     0          malformed packets
0x07    CLEAR          WO     0          bit 0 clears the pivot flag and failing state, bit 1 clears the three drop counters
0x08    SLOT_MAP       RO     0x00004688 slot of each window position, 3 bits each
0x09    SOLVE_CYCLES   RO     0          cycle count of the last solve
0x0A    MARG_CYCLES    RO     0          cycle count of the last marginalization
======= ============== ====== ========== ======================================

Any other address reads 0 with the unmapped bit set in the register value
packet, and a write to it or to a read-only register is ignored. The drop
counters are 16 bits wide, saturate at 0xFFFF and read zero-extended. CLEAR
reads 0. A drop counted in the cycle in which CLEAR acts is kept, counted
after the clear.

STATUS:

======= ===================================================================
Bits    Field
======= ===================================================================
1:0     matrix state: 0 none, 1 assembling, 2 factored
2       prior valid
3       pivot flag, sticky
10:4    first failing state (window state 0 to 79), valid when the flag is set
13:11   keyframe count ``n`` of the current window (0 after reset)
16:14   keyframes held in the prior
31:17   reserved
======= ===================================================================

CONFIG_DROPS counts at arrival, so a register read of it returns the count at
the time the read is taken, which can include packets that arrived after the
read. STATE_DROPS and FORMAT_DROPS count in stream order, except that the
cases detected at arrival count at arrival.

Interrupt
---------

The done pending bit is set when a solve or a marginalization ends, in the
cycle that its result packet is handed to the output. ``irq_done`` is the
registered AND of done pending and enable. It is high no later than the cycle
in which the last beat of the result packet is first offered on ``m_axis``,
and can rise earlier when the sink stalls. A register write of 1 to IRQ bit 0
clears done pending when the write is taken. A write queued behind a solve or
marginalize is taken after that phase ends, so it clears the bit that the
phase set.

Reset
-----

``rst_n`` is sampled by one register beside its pin and then pipelined to the
units. It must be held low for at least 8 consecutive clock cycles. While the
sampled reset is low, and for 4 cycles after it rises, ``s_axis_tready``,
``m_axis_tvalid`` and ``irq_done`` are low. After reset:

- the matrix state is none, the prior is invalid, the keyframe count is 0 and
  the slot map is the identity (position ``p`` holds slot ``p``),
- every register returns to its reset value and staging is empty,
- a packet that was partly accepted or partly sent is lost, and the first beat
  accepted after reset starts a new packet,
- the SRAM contents are kept but are never read before window start has
  written them.

An output packet cut by reset never gets its ``tlast``, so the sink must be
reset with the block, as the source must. Nothing at the ports depends on the
cycle within a transfer at which reset is asserted.

Ordering and shared resources
-----------------------------

- Packets act in arrival order. A register write that follows a solve in the
  input takes effect after that solve, and a register read returns the value
  after every earlier packet has acted.
- Output packets leave in the order of their causes. Dropped rows and dropped
  configuration packets cause no output.
- A window start ends any assembly in progress, and its effect on the matrix
  does not depend on the previous matrix state.
- Only one phase runs at a time, so no two commands meet on a bank word.
- When ``m_axis_tready`` stays low, the output fills and the sequencer stops
  at its next output word. Staging then fills and ``s_axis_tready`` falls. No
  packet is lost.

Procedures for the signal processor
-----------------------------------

A window is processed as: window start, the rows of every factor, then solve.
Gauss-Newton iterations repeat this at the new linearization point. The final
iteration ends with window start, rows and marginalize instead of solve. In
that iteration only the rows of factors that involve position 0 are sent,
because the prior keeps every factor that it is given and the next window
sends the others again. The marginalize done packet gives the new slot map. The next window uses ``n`` equal
to the keyframes held in the prior plus one, and rows for the new keyframe
name the slot that the map offers at position ``n - 1``.

The prior gradient is kept as it was formed at marginalization. When the
retained states move by a displacement ``d`` between marginalization and a
later window, the gradient must be moved to ``b - H d``. The signal processor
reads the prior once after each marginalization with a prior read, computes
``-H d`` for each window, and sends it after window start as a gradient row
with residual 1.0 and the correction as its entries.
