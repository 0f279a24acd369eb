Release bars on releases 1.4 and 1.3
====================================

These runs apply sign-off's release bars (``--release``) to the layouts of releases 1.4 and 1.3, which their
release runs (runs 20 and 18) had judged at the plain bars. At a release the extra benches count for neither
coverage nor mutants, so the clock gate watch and the counter carry run drop out of both, and nothing may stand
open. Both ran on a machine that had replaced the one of runs 18 to 20, with the same tool versions
(``tools/README.rst``), and each ran from a fresh clone with ``build/`` empty.

Release 1.4
-----------

A fresh clone of commit 6c1de50, the last commit of release 1.4, ran
``make signoff SIGNOFF_FLAGS=--release``. The make rules extracted commit 08b645f into ``build/base/tree`` and
built the release 1.3 layout there, then the patch, the metal stage and the GDS merge, and ran the whole
sign-off with the record compared, the own checks and the scan shift simulation. The base layout came out
byte for byte as the one built in the release 1.3 clone below, and every figure matched the record of run 20.
Sign-off ended ``SIGNOFF PASS`` with 30 checks passed, the record 33 of 33, and ``[frozen]`` 9 of 9. The own
checks passed 10 of 10 and the shift simulation passed. The whole run took 76 minutes, 61 of them in sign-off,
against 39 in run 20 on the earlier machine. The exception check ended last, after 60 minutes.

::

    PASS  coverage     3 of 3 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 504 s
            note: survivor 3 (all): rtl/clock_reset.sv:40: u_clock_reset.enable_get_q stuck at 1
            note: survivor 11 (all): rtl/rma_engine.sv:183: u_clock_reset.wake_completion stuck at 1
            note: survivor 92 (control): rtl/rma_engine.sv:181: 'request_incoming || request_busy' stuck at 1, ...
    PASS  slack        36 of 36 items passed, 714 s
    PASS  frozen       9 of 9 items passed, 776 s
    PASS  drc          3 of 3 items passed, 1714 s
    PASS  exceptions   3 of 3 items passed, 3625 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS rma_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: 10 passed, 0 failed
    scan_shift: PASS, 0 mismatches

=================================  ==================  ==================  ==========
Figure                             Plain bars, run 20  Release bars        Bar
=================================  ==================  ==================  ==========
Lines covered                      not recorded        100% (943 of 943)   90%
Branches covered                   not recorded        99.5% (428 of 430)  90%
Mutants caught, all                30 of 30            28 of 30 (93.3%)    85%
Mutants caught, control logic      not recorded        19 of 20 (95%)      70%
Setup at SS / hold at FF           +53.8 / +6.8 ps     +53.8 / +6.8 ps
Frozen: cells added, removed       3, 3                3, 3
Frozen: resized, moved, rerouted   0, 0, 46            0, 0, 46
=================================  ==================  ==================  ==========

The three survivors hold a clock gate enable of ``clock_reset`` at 1. The registers behind those gates then take
every clock edge, which costs power but changes no value that a port shows, so the testbench alone can't catch
them. The extra benches catch them (30 of 30 at the plain bars in run 20, and 20 of 20 in control logic in run 18),
and at a release they do not count.

Sign-off counts three cells added and three removed by name. The instance lists of the two layouts, which the
frozen check writes, differ in one name: the spare flop ``spare_g05_06_SDFHx1_0`` stands at the same place as
``u_csr_core.overflow_q$_DFFE_PP_``. No cell changed type or place.

The layout picture of this run is byte for byte that of run 20:

.. image:: 20-release-1.4.png
   :width: 240

Release 1.3
-----------

A fresh clone of commit 8a9fedb, which is release 1.3's commit 08b645f with the figures of run 18 in
``runs/signoff.csv``, built the layout with ``make gds`` and then ran ``make signoff SIGNOFF_FLAGS=--release``
on that build. Its ``final.def`` is byte for byte the base that the release 1.4 clone built, and its layout
picture that of run 18. This is the plain run with the record compared that release 1.3 lacked, now at the
release bars. Sign-off ended ``SIGNOFF PASS`` with 29 checks passed and the record 33 of 33 (setup at SS
+54.4 ps, hold at FF +6.8 ps, as run 18). The own checks passed 8 of 8 and the shift simulation passed. Sign-off
took 64 minutes, again mostly in the exception check.

::

    PASS  coverage     3 of 3 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 595 s
            note: survivor 3 (all): rtl/clock_reset.sv:40: u_clock_reset.enable_get_q stuck at 1
            note: survivor 11 (all): rtl/rma_engine.sv:182: u_clock_reset.wake_completion stuck at 1
            note: survivor 92 (control): rtl/rma_engine.sv:180: 'request_incoming || request_busy' stuck at 1, ...
    PASS  slack        36 of 36 items passed, 789 s
    PASS  exceptions   3 of 3 items passed, 3826 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS rma_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    idle_power: PASS, idle 1.7% of full load (0.64 of 38.13 mW), limit 15%
    ir_peak: VDD: worst drop 18.10 mV, 2.59% of 0.7 V
    own checks: 8 passed, 0 failed
    scan_shift: PASS, 0 mismatches

Coverage is 100% of 936 lines and 99.5% of 426 branches. The testbench alone catches 28 of 30 mutants and 19
of 20 in control logic, the same three clock gate enables surviving as in release 1.4.

What went unchecked
-------------------

* The hand-off views were not built again. The layouts are those of runs 18 and 20, whose views were built and
  read back there.
* As before: the DRC deck on a part of the windows, empty SRAM abstracts in the GDS, and typical-only SRAM views.
