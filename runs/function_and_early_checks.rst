Function checks and early sign-off in CI
========================================

Run ``ci-final``: ``make ci`` in a fresh clone at 12 threads. Its function
checks ran ``signoff run --only lock,design,bench,mutants`` at both levels,
and its early checks ``signoff run --early`` on each placed DEF. The lock
check reads as not applicable in a clone with no lock beside it; it passes
in the working checkout (``LOCK PASS``, 2 of 2 locked files equal).

Function checks::

    ipt_lane  PASS  design   14 of 14 items passed
              PASS  bench    15 of 15 items passed
              OPEN  mutants  25 of 30 caught (83.3%, 85% needed), control 75% (70% needed)
    ipt_top   PASS  design   14 of 14 items passed
              PASS  bench    16 of 16 items passed, FIGURE tone_cycles 47.99
              OPEN  mutants  18 of 30 caught (60.0%), control 75%

The top's twelve runs took 39.4 s of simulation by sign-off's count
(``rtl_simulation_s``), against a budget of 40 s; the lane's took 5.9 s.

Early sign-off on the placed layouts::

    ipt_lane  PASS  placement    2 of 2 items passed
              PASS  exceptions   3 of 3 items passed
              PASS  constrained  26 of 26 items passed
              PASS  sdc          29 of 29 items passed
              SIGNOFF PARTIAL
    ipt_top   PASS  placement    2 of 2 items passed
              PASS  constrained  26 of 26 items passed
              PASS  exceptions   3 of 3 items passed
              PASS  sdc          31 of 31 items passed
              SIGNOFF PARTIAL

Both placed netlists were proved equal to the RTL (the top with its lanes as
black boxes), the floorplan and scan check passed 18 of 18 items on the lane
and 15 of 15 on the top, and the slack gate passed with the lane's -32.9 ps
listed as pending. The mutant survivors are named in the pending list; the
top's mostly sit in lane copies other than lane 0.
