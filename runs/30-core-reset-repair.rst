Releases 2.1 and 3.1, the core reset repair
===========================================

These are the record and release runs of both blocks after the core reset repair: release 2.1 of ``rma_engine``
on the release 2.0 layout and release 3.1 of ``rma_engine_far`` on the release 3.0 layout, each changed in metal
alone.

The fault
---------

The interface specification wants every listed core output low from the third ``clk`` edge after ``rst_n``
falls. On an idle engine ``m_axi_bready`` and ``m_axi_rready`` fell one edge later, on both blocks. The four root
clock gates took their enables from registers loaded a cycle ahead (``wake || core_rst``), so the ``completion``
and ``get_return`` gates, closed while the engine was idle, gave their registers, among them the B and R port
registers, their first edge under reset one cycle after the ungated registers. The same search found one more
late reset at a port: the error counters and log pointers under ``csr_core``'s wide gate clear one cycle behind
``rst`` by design, and the log's fill level reaches ``IRQ_STATUS`` bit 0 and ``irq``, so a read or a control edge
in that cycle saw the log from before the reset.

The repair (0b6c6b2) opens each root gate on ``enable_q || core_rst`` and holds ``log_not_empty`` low while
``clear_q`` is set. The metal revision moves to 0x03 on the engine and 0x02 on the derivative.

The testbench (94040c2) ends the ``core_reset`` run with ten pulses of ``rst_n`` alone, four on an idle engine and
six in mid-traffic with a B and an R beat offered, and checks the seven outputs at every falling ``clk`` edge,
``irq`` after the first control edge past the third ``clk`` edge, and an ``IRQ_STATUS`` read timed into each
pulse. On the RTL before the repair (b45aa28) the run fails on both blocks::

    ERROR [393] idle pulse 0: m_axi_rready high after rising edge 3 of clk from the fall of rst_n
    ERROR [393] idle pulse 0: m_axi_bready high after rising edge 3 of clk from the fall of rst_n
    ERROR [779] idle pulse 1: irq high after the ctrl_clk edge at rising edge 4 of clk from the fall of rst_n
    ERROR [788] idle pulse 1: IRQ_STATUS taken at rising edge 2 of clk reads 00000001, the log from before the core reset

On the repaired RTL all 13 runs of each block pass, and the two deliberate faults ``root_gate_reset`` and
``log_flag_reset`` in ``tests/cases/bench`` are each caught on both blocks. ``make bench-depth32`` passes all 13
runs with the engine's request queue at 32 entries.

The change in metal
-------------------

Each block's make rules rebuild its released base from its commit (791d11d and 7b59c9f) to the byte of the
released final DEF (MD5 9c46a717 and 64d203ca), compute the patch from the synthesis of the repaired RTL against
the base's netlist, and place it on spare cells in the metal stage. The patch script proved the patched layout
netlist against the new synthesis on 65,536 fresh patterns in both blocks before the metal stage ran.

==========================  ==========================================  ==========================================
Item                        ``rma_engine`` 2.1                          ``rma_engine_far`` 3.1
==========================  ==========================================  ==========================================
Points that differ          4 root gate enables, ``irq_q``,             The same, under ``u_engine``
                            ``rdata_q[0]``
Patch cells                 6 NAND2, 2 INV, 1 OAI21                     5 NAND2, 1 NOR2, 2 INV, 1 AOI21
Repeaters                   5 BUFx2                                     5 BUFx2
Revision bits moved         1 (0x02 to 0x03)                            2 (0x01 to 0x02)
Spares used                 14 of 3,410                                 14 of 3,410
Nets routed again           38                                          38
Flow setup at SS / hold     +25.3 / +8.6 ps                             +26.9 / +8.6 ps
Final DEF (MD5)             9a47e04d                                    8c33f0aa
==========================  ==========================================  ==========================================

Each gate enable is now a NAND2 of the synchronizer's output and the inverted registered enable, on a spare
beside the gate. The enable path now starts at the reset synchronizer: at sign-off it keeps +131 to +266 ps of
setup at SS on the engine, where the registered enables had more than +300 ps. The flow's figures are those of
the metal stage in the record runs' clones.

Sign-off
--------

A fresh clone of 94040c2 ran ``make signoff SIGNOFF_FLAGS=--record`` with ``build/`` empty for each block
(``DESIGN=rma_engine_far`` for the derivative). Each ended ``SIGNOFF PASS``, with ``[frozen]`` passing against the
base, then the own checks (10 of 10) and the scan shift simulation (no mismatch). The engine took 40 minutes and
the derivative 34. The engine's lines::

    PASS  frozen       9 of 9 items passed, 330 s
    PASS  mutants      2 of 2 items passed, 475 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 1000 s
    PASS  exceptions   3 of 3 items passed, 1936 s
    PASS  clocks       16 of 16 items passed, 1937 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS rma_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks: 10 passed, 0 failed
    scan_shift: PASS, 0 mismatches

The derivative's::

    PASS  frozen       9 of 9 items passed, 291 s
    PASS  mutants      2 of 2 items passed, 437 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 746 s
    PASS  exceptions   3 of 3 items passed, 1634 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS rma_engine_far: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks: 10 passed, 0 failed
    scan_shift: PASS, 0 mismatches

The derivative's draw of mutants changed with the RTL, and three survived its testbench: 6 and 91 and 100 of
release 3.0, and two new ones. Mutant 11 (bit 2 of the log fill sum in ``write_fits`` stuck at 0) changes only
sums of 20 and more, which the log never reaches, and a mutants-only run then proved it equivalent. Mutant 15
(``core_rst`` removed from the ``request_path`` gate's enable) shows at no port, since the request port stays
closed through the 256 cycles of clearing, so the gate watch now flags a root gate that is closed on a ``clk``
edge of a core reset, and the gate watch bench of sign-off runs the reset pulses (b161f49). The mutants-only
run of b161f49 caught mutant 15 there; the survivors of the testbench alone are 6, 91 and 100, as in release
3.0.

Fresh clones of 469725f, which adds both records and the gate watch run of b161f49, then ran ``make signoff
SIGNOFF_FLAGS=--release`` for each block with ``build/`` empty. Each built the same final DEF, byte for byte, and
ended ``SIGNOFF PASS`` with 30 checks passed and the record compared (35 of 35), the own checks 10 of 10 and the
scan shift simulation passing, in 31 minutes (engine) and 35 minutes (derivative). At the release bars the
testbench alone caught 28 of 30 mutants and 19 of 20 control mutants on the engine (survivors 3, 12 and 92, the
clock gate enables held at 1, which the gate watch bench catches), and 28 of 30 and 18 of 20 on the derivative
(survivors 6, 15, 91 and 100; the gate watch bench catches 15)::

    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS rma_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS rma_engine_far: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. image:: 30-release-2.1.png
   :width: 240

.. image:: 30-release-3.1.png
   :width: 240

The engine (left) and the derivative (right), with the spare groups in white and the used spares in red: the
four gate enables on the root gates south of the middle band, and the ``irq`` and ``IRQ_STATUS`` terms beside
the control registers in the north-east.

Before and after
----------------

==================================  ========================  ========================  ========================  ========================
Figure                              Release 2.0 (run 25)      Release 2.1               Release 3.0 (run 28)      Release 3.1
==================================  ========================  ========================  ========================  ========================
Setup at SS, ``func`` / ``shift``   +28.2 / +852.7 ps         +28.1 / +852.7 ps         +37.8 / +940.2 ps         +37.7 / +940.2 ps
Hold at FF / SS                     +5.2 / +15.9 ps           +5.4 / +16.4 ps           +7.3 / +12.0 ps           +7.3 / +10.8 ps
Clock skew / port skew              34.0 / 13.1 ps            34.0 / 13.1 ps            31.5 / 18.0 ps            31.5 / 17.9 ps
Power at the workload               63.25 mW                  63.26 mW                  61.35 mW                  61.35 mW
Sign-off IR at peak                 1.72%                     1.72%                     1.68%                     1.68%
Own IR at 1.25 x peak, VDD / VSS    2.73 / 1.76%              2.73 / 1.76%              1.86 / 2.60%              1.86 / 2.60%
Routed wire                         631,493 um                631,850 um                670,152 um                670,753 um
Cells placed / hold cells           73,315 / 1,286            73,315 / 1,286            75,845 / 1,353            75,845 / 1,353
Synthesized cells of the RTL        60,152                    59,847                    62,775                    62,688
==================================  ========================  ========================  ========================  ========================

The worst setup path at SS is unchanged on both blocks, from ``u_mem_master.read_slot_q`` into
``u_get_return.store_entry_q[11]``, and so is the engine's worst hold at FF, on an ``m_axi_rdata`` input. The
synthesized cell count is that of a new synthesis of the repaired RTL; the layout keeps the base's cells.

Sign-off's frozen check counts one cell added and one removed on the engine and two of each on the derivative,
no cell moved or resized and 38 nets rerouted on each. The component lists of the base and final DEF, names and
masters, are equal, and so are the instance lists of the netlists that the check wrote. The counts equal the
revision bits moved (1 and 2), so they are most likely the revision tie cells whose loads changed, but the
check's report does not name them, and this was not traced further.

Control clock tolerance
-----------------------

``make correlate`` and ``make crossing`` ran in each clone after its sign-off run, on the same layout:

::

    rma_engine, release 2.1
    check  from      to           flow  less  margin  path
    hold   core_clk  ctrl_clk     20.7   3.7    17.0  u_csr_core.data_q[76]$_DFFE_PP_/QN -> u_csr.descriptor_word_q[2][12]$_DFFE_PP_/D
    hold   ctrl_clk  core_clk     31.0   3.7    27.3  u_csr.descriptor_word_q[2][30]$_DFFE_PP_/QN -> u_csr_core.data_q[94]$_DFFE_PP_/D
    setup  core_clk  ctrl_clk     37.6   0.0    37.6  u_completion.clearing_q$_DFFE_PP_/QN -> u_csr.rdata_q[0]$_DFFE_PP_/D
    setup  ctrl_clk  core_clk    189.3   0.0   189.3  u_csr.command_toggle_q$_DFFE_PP_/QN -> u_csr_core.index_q[7]$_DFFE_PP_/D
    ctrl_clk may arrive at most 17.0 ps after clk and 27.3 ps before it at the pins

    rma_engine_far, release 3.1
    hold   core_clk  ctrl_clk     26.2   3.0    23.2  u_engine.u_csr_core.data_q[76]$_DFFE_PP_/QN -> u_engine.u_csr.descriptor_word_q[2][12]$_DFFE_PP_/D
    hold   ctrl_clk  core_clk     22.0   3.0    19.0  u_engine.u_csr.descriptor_word_q[2][13]$_DFFE_PP_/QN -> u_engine.u_csr_core.data_q[77]$_DFFE_PP_/D
    setup  core_clk  ctrl_clk    172.4   0.0   172.4  u_engine.u_csr_core.log_count_q[1]$_DFF_P_/QN -> u_engine.u_csr.irq_q$_DFF_P_/D
    setup  ctrl_clk  core_clk    170.4   0.0   170.4  u_engine.u_clock_reset.u_ctrl_reset.sync_q$_DFF_P_/QN -> u_engine.u_csr_core.enable_q$_DFF_P_/D
    ctrl_clk may arrive at most 23.2 ps after clk and 19.0 ps before it at the pins

The "less" column is the most that the flow read over sign-off for that check on the 20 worst endpoints of
sign-off (``correlation.rpt``). Release 1.2's figure of about 12 ps late and 14 ps early no longer applies. The
tightest setup crossing is the engine's +37.6 ps at 909 ps, from ``u_completion.clearing_q`` into the read data
register of ``STATUS``, and hold sets the limit each way on both blocks.

Hand-off views
--------------

``make views`` and ``make views-check`` ran in each record clone after the sign-off run: 7 of 7 checks passed on
each block, with the Liberty within 0.56 ps (engine) and 0.65 ps (derivative) of flat timing. The LEF and the bump
map equal those of releases 2.0 and 3.0 byte for byte (MD5 45c5cde1 and 08bfcdc1 on the engine, 35c32cba and
d8f6dce1 on the derivative). ``make hold-cells`` counted 1,286 and 1,353 delay cells, as on the bases, and
``make bump-currents`` gave the worst bumps of the bases (engine VDD 20.10 mA, VSS 15.39 mA; derivative VDD
15.81 mA, VSS 16.42 mA).

What went unchecked
-------------------

* The new test runs inside ``core_reset``, since the bench check of sign-off takes at most 12 runs; it can also
  be run alone as ``core_reset_ports``.
* ``make bench-depth32`` is not part of CI or sign-off.
* The mutants that survive the testbench alone are listed above. No test was added for 6, 91 and 100 of the
  derivative, and the engine's three and the derivative's 15 are caught by the gate watch bench alone.
* The SRAM macros have typical views only, and the DRC deck ran on a sample of windows, as in every release.
