Release 2.0 from the parameterized RTL
======================================

This run checks that the engine keeps release 2.0's function and layout after the RTL took its sizes as
parameters and the flow became one flow for two blocks (release 3.0). A fresh clone of commit 8b53804, the
documented state of release 3.0, ran ``make signoff SIGNOFF_FLAGS=--release`` with ``build/`` empty, building the
engine, its default design. Every check passed but the record: the testbench of release 3.0 prints two figures
that release 2.0's record lacks (the fence release with the whole tag space on one counter and a one-counter
stream on bank 0). ``signoff run signoff/rma_engine.toml --record --only bench`` in that clone wrote them, with the
latency run's 836 puts per 1,000 cycles where the former window read 825 (commit 7ff3d0a). A fresh clone of
7ff3d0a then ran the release again.

* The engine's synthesized netlist from the parameterized RTL equals release 2.0's byte for byte (MD5
  ea56f815a3fef9ce651786c90d6db642, as the netlist built from commit 2d0aa70), so the two are equivalent with
  no proof needed. ``make ci-equivalence`` proves the placed netlist equal to the new RTL in CI.
* Its final DEF equals release 2.0's byte for byte (MD5 9c46a717d7ced5e20a9331ab88b35aa6, as runs 25 and 26):
  the netlist is the same and every tool command of the engine's flow is the same, since what the derivative
  needs (its instance prefix, pin ranges, slew limit of the ECO, tag path class) is read from the derivative's
  settings or only reports.

The second release run ended ``SIGNOFF PASS`` with 29 checks passed and the record compared (35 of 35), the own
checks 10 of 10 and the scan shift simulation passing, in 31 minutes, with every figure of release 2.0 (setup
+28.2 ps at SS, hold +5.2 ps at FF, 63.26 mW at the workload, 60,152 synthesized cells). At the release bars the
testbench alone caught 28 of 30 and 19 of 20 mutants, with the three survivors of release 2.0 (the clock gate
enables held at 1)::

    PASS  mutants      2 of 2 items passed, 531 s
    PASS  ir           2 of 2 items passed, 601 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS rma_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 10 passed, 0 failed
    scan_shift: PASS, 0 mismatches

What went unchecked
-------------------

* The engine's hand-off views were not written again; they follow from the same final DEF.
* The engine's record now holds the figures of the testbench of release 3.0, written by a bench-only
  recording; the other figures are release 2.0's (run 25).
