fls4-release-03: the derivative's die goal
==========================================

The locked limits of ``annaba_fls4`` now hold a goal on the die area, at most
40,497 um2 against the fixed outline of 237.696 x 170.370 um
(40,496.3 um2). With the limits copied again, ``signoff run --only lock``
passes for both designs (3 of 3 items each), and the release run on the
database of ``fls4-signoff-02`` from the checkout at commit 8b3dd24, with
the locked limits beside it, passes every check.

.. code-block:: text

   signoff run signoff/annaba_fls4.toml --release -j 6
   PASS  goals        3 of 3 items passed, 0 s
     solve_cycles_at_4_lanes  24927 (at most 28000)
     marg_cycles_at_4_lanes   11000 (at most 12000)
     die_area_um2             40496 (at most 40497)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS annaba_fls4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The database and its figures are those of ``fls4-signoff-02``
(``fls4_03.rst``); nothing was rebuilt.
