signoff-11: the own trunk, signed off
=====================================

``cts-19``, ``groute-19``, ``route-09``, ``eco-16`` and ``signoff-11`` are the
three-lane design on the placement of ``place-14`` with the clock tree stage
of commit 8b4e51f: the branches of ``signoff-10`` below a trunk of three
levels of the flow's own. ``make signoff SIGNOFF_ARGS=--record`` ran from
the saved route at 8 threads, with the clone's files dated in stage order
so that the own checks' make found every stage up to date. Its recorded
figures stayed in the clone.

The detailed route took 1,892 s at 16.2 GB with no violation, and the ECO
rounds 878 s and 899 s at 18.4 GB, both clean at their first attempt (88
cells added and 198 nets rerouted in round 1, 24 and 47 in round 2). The
staging pair's clocks came out 76.5 ps late at SS on their gate's first
delay stage and met their window one stage up, as in ``eco-15``.

.. code-block:: text

   FAIL  clocks       7 of 10 items passed
     fail port_skew/func/SS/clk: 0.094669 ns (at most 0.0588),
       u_sequencer/u_issue/issue_op[34]$_DFF_P_/CLK at 0.3907, mean 0.296;
       4 of 409 port registers over
     fail port_skew/func/TT/clk: 0.080155 ns ... 4 of 409 port registers over
     fail port_skew/func/FF/clk: 0.074168 ns ... 3 of 409 port registers over
   SIGNOFF FAIL annaba_fls (not signed off): 26 passed; failed: clocks

The four registers over the limit at SS are the heads of scan chains 2 to 5
(``issue_op[24]``, ``[5]``, ``[34]`` and ``[11]``, at 369.7 to 390.7 ps
against a mean of 296.0 ps), which the latest-first restitch puts on the
latest branch of their chain; no other port register is over. Commit
ec05273 takes every chain end from flops within 20 ps of the mean, and
its clock tree stage (``cts-20``) puts them within 16 ps.

==================================  ====================  ====================  ====================
Figure                              signoff-09            signoff-10            signoff-11
==================================  ====================  ====================  ====================
standard-cell power, mW             25.798                22.552                22.534
clock network, mW                   7.762                 4.451                 4.429
sequential, mW                      7.479                 7.486                 7.492
combinational, mW                   10.558                10.615                10.613
register clock arrival at SS, ps    382.8                 311.3                 296.0
register clock skew at SS, ps       not read              113.0                 142.5
clock slew at TT, ps                42.4                  42.2                  43.3
port skew at SS in func, ps         42.1                  69.8 (fail)           94.7 (fail)
setup at SS, TT, FF, ps             +5.8, +281.4, +356.5  +5.6, +327.7, +406.8  +10.6, +338.0, +401.4
hold at SS, TT, FF, ps              +10.5, +8.4, +5.0     +15.1, +12.6, +5.0    +11.1, +8.9, +5.1
hold buffers                        5,599                 7,127                 7,555
placed cells                        76,228                75,114                75,492
SLVT cells                          151                   not read              117 (0.16%)
IR drop, VDD                        0.959%                0.960%                0.960%
DRC stock markers                   45,896                43,907                44,158
==================================  ====================  ====================  ====================

Standard-cell power is 12.7% below release 1.1's and the register clock
arrival at SS is 296.0 ps, so both targets of release 1.2 are met on this
database, which still fails port skew and was built from a placement of
release 1.1 rather than from a clean checkout. Every other check passed.

Own checks
----------

The own checks ran beside the command. The scan flush of all eight chains
(with the kit's models of ICGx2 to ICGx5), the four-state reset simulation,
the view check and the abstract check at the top passed, and each failed its
broken input. The layout check failed item 2 and passed every other item:

.. code-block:: text

   u_staging/u_ram_hi     ss        335.6       80     -54.7       64     -51.3
   u_staging/u_ram_hi     ff        210.4       80     -33.3       64     -29.9
   FAIL  every macro clock at or before its earliest write-side register and
         at most 188 ps before its latest read data register, at ss and ff
         {u_staging/u_ram_hi ss write side -54.7 ps} {u_staging/u_ram_hi ff write side -33.3 ps}
   LAYOUT CHECK FAIL: items 2 failed

The clock tree stage had tapped the staging macros at the input of their
read-request gate, which sat behind two BUFx2 delay stages, and the ECO
stage moved u_ram_hi's own buffer one stage up, to the output of the first
delay stage: a BUFx2 at (17.2, 77.8) um driving 95 um of wire to the
macro's buffer at (9.7, 164.2) um. On the ECO's parasitics before that wire
was routed the macro came out 15.0 ps ahead of its write side; routed, it
came out 54.7 ps after it. The sign-off command's own macro check passed.
The clock tree stage now never taps a macro inside the delay stages, so its
tap is the trunk net ahead of them (commit ed41bae, ``cts-21``).
