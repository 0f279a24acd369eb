Release 2.0, repeated on a second machine
=========================================

A fresh clone of commit 3832045, which holds the release 2.0 layout commit (791d11d) and its record, ran
``make signoff SIGNOFF_FLAGS=--release`` with ``build/`` empty on a second machine. It synthesized, laid out and
merged the block and ended ``SIGNOFF PASS`` with the record compared (33 of 33), then the own checks (10 of 10)
and the scan shift simulation (no mismatch), in 31 minutes. Every recorded figure equals run 25's: setup
+28.191 ps and hold +5.184 ps at 909 ps, 63.254 mW, 60,152 synthesized cells::

    PASS  mutants      2 of 2 items passed, 399 s
            note: survivor 3 (all): rtl/clock_reset.sv:40: u_clock_reset.enable_get_q stuck at 1
            note: survivor 11 (all): rtl/rma_engine.sv:183: u_clock_reset.wake_completion stuck at 1
            note: survivor 92 (control): rtl/rma_engine.sv:181: 'request_incoming || request_busy' stuck at 1, ...
    PASS  drc          3 of 3 items passed, 579 s
    PASS  ir           2 of 2 items passed, 620 s
    PASS  exceptions   3 of 3 items passed, 1541 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS rma_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks: 10 passed, 0 failed
    scan_shift: PASS, 0 mismatches

The lock check reads the locked files beside the project's folder, and the clone stood where there are none, so
the check was not applicable in this run (run 25 passed it). ``signoff lock`` in the working checkout of the same
commit passed: no locked file missing or changed, no pending row off the locked list.

``make views-check`` in the same clone wrote the views and passed its 7 checks, each bad case failing as it
must (largest difference between the models and flat timing 0.56 ps over SS and FF). The LEF and the bump map
have the MD5 sums of run 25 (45c5cde1463c89a5802b4dd26d2391de and 08bfcdc110c3a651e8a1dbf61aa7bad5). The final
DEF's MD5 is 9c46a717d7ced5e20a9331ab88b35aa6; run 25 recorded no sum for it, so the DEF was compared through the
figures only.

.. image:: 26-release-2.0-repeat.png
   :width: 240

The picture shows the layout of this run by unit, with the 3,410 spare cells in white and none used.

The continuous integration script ran in a clean clone of the same commit with an empty home folder on this
machine and passed 8 of 8 steps in 6 minutes.

What went unchecked
-------------------

* The hand-off views' power and IR reports were built but not compared with run 25's beyond the LEF and bump map.
* The items that run 25 lists as unchecked stand unchanged.
