Closure: flow timing that agrees with sign-off
==============================================

The layout of runs 05 and 06 passed sign-off, but the flow's own timing disagreed with sign-off's, the ECO
stage repaired on estimates, and hold was met with 8,280 buffers. This run rebuilds the layout with the flow
timed on its own extraction, a routed ECO stage, smaller hold margins taken from the measured difference, and
the SRAMs clocked ahead of their registers. It is one ``make signoff`` in a fresh clone of commit 81c7b8e with
``build/`` empty. The RTL is that of commit 3abf1e5.

The sign-off run ended ``SIGNOFF FAIL`` with 28 checks passed and one failed, ``record``, whose figures
were those of run 06. Every figure of the layout held its limit, and the own checks and the scan shift
simulation passed. The next whole run records the new figures.

::

    FAIL  record       32 of 33 items passed, 0 s
            fail cell_area_um2: 14418, recorded as 14890 (within 298)
    SIGNOFF FAIL rma_engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 8 passed, 0 failed
    scan_shift: PASS, 0 mismatches

.. image:: 07-closure.png

Flow against sign-off
---------------------

Three causes stood between the flow's timing and sign-off's. The -25.9 ps of hold at the routed stage, against
+10.4 ps at sign-off, was the first one alone.

==========================================  ===============================================  ===========================
Cause                                       Effect                                           Fix
==========================================  ===============================================  ===========================
An extraction reaches the router's timer    The routed stage and the ECO timed every net     ``time_routed`` writes the
only through a SPEF file, and the stages    without wires, and the final report was on       SPEF of each routed stage
called ``extract_parasitics`` alone         global-route estimates                           and reads it back
The FF libraries were found by a pattern,   Delays of the RVT simple gates at FF differed    Each group is read at the
which also took the kit's later release of  from those that sign-off reads                   platform's listed release
the RVT simple gates
With both corners in one session, each      An input path (``m_axi_bvalid`` to               Hold is repaired first at
port budget counts from one register        ``port_valid_q``) read 5.1 ps more hold slack    the fast corner alone, as
chosen for both corners, while sign-off     than at sign-off                                 sign-off times it
takes the one nearest each corner's mean
==========================================  ===============================================  ===========================

What remains is the extraction. The flow's extractor gives 15 to 25% more capacitance than sign-off's with the
same rules, and 2% less resistance, so the flow reads setup 5 to 12 ps worse and hold up to 1.2 ps better. The
ECO therefore keeps 2 ps of hold in hand and none of setup. Capacitance comes within 5% with a context depth
of one layer, but that is a setting chosen to match numbers, so the default is kept.

``make correlate`` compares sign-off's 20 worst endpoints with the flow's slack at the same endpoints, setup
at SS with both corners loaded and hold at FF alone. On the layout of run 06 (two-corner hold, the first two
fixes in place):

============  ========  ========  ==========  =========  =========
Check         Sign-off  Flow      Mean diff   Min diff   Max diff
============  ========  ========  ==========  =========  =========
Setup, SS     +100.6    +97.0     -4.4        -7.8       -1.7
Hold, FF      +10.4     +11.9     +0.9        -0.3       +1.5
============  ========  ========  ==========  =========  =========

On this layout, all three fixes in place:

============  ========  ========  ==========  =========  =========
Check         Sign-off  Flow      Mean diff   Min diff   Max diff
============  ========  ========  ==========  =========  =========
Setup, SS     +110.5    +102.6    -7.6        -11.9      -4.7
Hold, FF      +2.9      +4.0      +0.2        -0.5       +1.2
============  ========  ========  ==========  =========  =========

::

       C so fF   C flow  ratio  R so ohm    R flow  ratio  net
          4.45     4.99   1.12    1270.7    1251.6   0.99  clknet_leaf_12_clk
          2.61     3.25   1.25    1566.3    1528.8   0.98  clknet_leaf_187__022671_
          0.18     0.29   1.63     119.6     116.7   0.98  clknet_macro_u_completion_g_tag_table_1__u_tags_u_macro12003
          1.37     1.48   1.08     390.7     383.9   0.98  _009895_
          2.01     2.26   1.12     386.9     382.2   0.99  _063710_
      mean ratio over 8 clock and 12 signal nets: capacitance 1.228, resistance 0.978

ECO on routed parasitics
------------------------

Stage 10 now reads the routed database and its extraction, repairs hold at the fast corner alone, then setup,
hold, slew and capacitance at both corners, in rounds that legalize, route and extract again, and writes
``eco_hold.rpt`` and ``eco.rpt`` with the figures before and after. No input is chosen by file date. The
fast-corner pass was added after this run, at commit c9c556b, and left the layout unchanged. On this layout
both passes found nothing under their margins:

::

    figure           before      after
    setup_ps          102.6      102.6
    hold_ps             4.6        4.6
    slew                  0          0
    cells             82667      82667

To see the stage repair, it ran once on the same routed database with 8 ps of hold margin and 110 ps of setup
margin (not kept). Its first round added 2,317 cells, routed them with no violation and was kept: hold rose
from 4.6 to 8.3 ps and setup from 102.6 to 113.4 ps.

Hold at its cause
-----------------

Of the 8,280 hold buffers of run 05, 15 led to an SRAM input, 4,906 to scan inputs and 2,991 to flop data
inputs. The margins, 15 ps after the tree and 10 ps on the global routes, were set while the flow disagreed
with sign-off, and every short path had to meet them. The tree stage now keeps 3 ps, global routing repairs
only failing ends, the ECO keeps 2 ps, and hold repair may use the HB delay cells. Each SRAM's clock buffer
taps its branch higher up, behind one BUFx12f beside the tap so that the long wire does not load the tree,
until the macro leads the registers' mean by 40 ps at SS or the next level would be the clock gate.

==================================  ===================  ===================
Figure                              Run 06               Run 07
==================================  ===================  ===================
Hold cells                          8,280                2,597
Hold cells at SRAM inputs           9                    0
Placed cells                        88,594               82,656
Cell area (sign-off)                14,890 um2           14,418 um2
Standard-cell power, workload       56.8 mW              55.3 mW
==================================  ===================  ===================

Of the 2,597 hold cells, 1,805 lie on scan paths between neighbours in a chain, where the scan input sees only
the clock-to-output time against the skew between the two flops, and 749 follow an input port, whose minimum
delay of 0 ps at the mean arrival the port budgets fix.

SRAM paths, worst slack in ps (flow on its extraction; setup at SS, hold at FF; lead against the registers'
mean at SS, run 07 only):

=====================  =========  =========  =========  =========  =========  =========  ======
Macro                  In setup   In setup   Out setup  Out setup  In hold    In hold    Lead
                       run 06     run 07     run 06     run 07     run 06     run 07     run 07
=====================  =========  =========  =========  =========  =========  =========  ======
Counter bank 0         214.3      257.8      107.2      140.8      18.2       22.8       -10.5
Counter bank 1         259.9      261.6      97.2       132.1      23.4       22.6       -9.6
Counter bank 2         209.6      208.9      97.0       113.3      21.9       27.8       -8.7
Counter bank 3         206.2      201.3      115.5      146.3      18.5       28.7       -10.7
Tag table 0            548.9      505.1      134.3      153.2      17.8       19.4       -11.6
Tag table 1            547.4      503.4      124.5      146.1      11.9       22.2       -12.3
Get contexts           372.8      424.8      589.6      666.5      18.9       23.3       31.5
Descriptors, bank 0    236.4      240.0      408.4      487.4      24.9       71.6       31.5
Descriptors, bank 1    242.0      240.9      405.7      490.3      19.9       70.6       32.8
Descriptors, bank 2    226.3      214.4      470.3      598.2      22.8       79.7       62.1
Descriptors, bank 3    244.4      210.7      462.6      591.1      24.1       75.2       61.1
=====================  =========  =========  =========  =========  =========  =========  ======

The completion macros stop at their gate's output, which is the top of their branch, and still come about
10 ps after the mean. Their read paths gained 16 to 35 ps all the same, because the tree above their
registers no longer carries the macros' wires.

Worst routed paths
------------------

From sign-off's ``timing/func/SS/setup.rpt``, the worst setup path at SS in ``func``:

::

    Startpoint: u_request_path.u_payload_align.b_first_bytes_q[3]$_DFFE_PP_
    Endpoint: u_request_path.u_payload_align.c_plan_q[77]$_DFFE_PP_
         0.3022 ^ b_first_bytes_q[3]/CLK
         0.4428 v b_first_bytes_q[3]/QN (SDFHx1_ASAP7_75t_R)
         0.5871 v _079788_/Y (MAJx2_ASAP7_75t_L)   four MAJ stages, three FAx1 carries, then OR stages
         1.1290   data arrival time
         1.2395   data required time
         0.1105   slack (MET)

It is the burst plan of ``payload_align``, where the beat counts of a split request come from the length less
the first burst's bytes, less one, about 24 cells deep in LVT. The next ends are the free tag offer of ``completion`` (+114.4 ps), the counter
read and 40-bit add into ``result_word_q`` (+119.7 ps) and the queue flags of ``mem_master`` (+130.0 ps).
Setup is not the limit of this block. Where more margin is needed, the plan's add can take a carry-select
form, and the completion macros can be clocked ahead of their registers from a separate tap above the gate.

From ``timing/func/FF/hold.rpt``, the worst hold path at FF:

::

    Startpoint: m_axi_bvalid (input port clocked by core_clk)
    Endpoint: u_completion.port_valid_q$_SDFF_PP0_
         0.1506 ^ reference register clock (u_get_return.u_reply.skid_data_q[215]/CLK)
         0.1939 v port_valid_q/D           through input8190 (BUFx3), two AND2
         0.1772 ^ port_valid_q/CLK
         0.0080   clock uncertainty
         0.0057   library hold time
         0.0029   slack (MET)

An input with 0 ps of minimum delay, whose capturing register is clocked 27 ps after the reference register.
The next ends, at +4.5 to +6.7 ps, are the data input of a control register and scan paths between chain
neighbours. All were repaired to the flow's 2 ps. More hold margin costs cells: the trial ECO at 8 ps added 2,317. A top level that times the block
flat, or the integrator's own uncertainty, must allow for the thin hold slack of the input ports.

Before and after
----------------

=========================================  ==============  ==============
Figure                                     Run 06          Run 07
=========================================  ==============  ==============
Setup slack, SS, ``func``                  +100.6 ps       +110.5 ps
Setup slack, SS, ``shift``                 +927.5 ps       +927.0 ps
Hold slack, FF                             +10.4 ps        +2.9 ps
Hold slack, SS                             +33.8 ps        +20.7 ps
Clock skew                                 22.2 ps         25.4 ps
Port skew                                  8.8 ps          8.5 ps
Control clock mean against core, SS        -4.9 ps         +15.7 ps
Power at the workload                      78.8 mW         77.3 mW
IR drop at peak (sign-off)                 1.17%           1.25%
IR drop at 1.25 x peak (own check)         1.41%, 1.43%    1.51%, 1.51%
Idle power (own check)                     1.2%            1.2%
Utilization (sign-off)                     60.4%           59.1%
Router and DRC violations                  0, 0            0, 0
Wire length                                692 mm          685 mm
=========================================  ==============  ==============

Hold at FF fell from +10.4 to +2.9 ps, because the margins no longer pad every short path, which took 5,683
cells. Clock skew rose 3.2 ps with the SRAMs clocked ahead of their registers. The control tree now arrives
15.7 ps after the core tree at SS. Its delay buffers stop once the estimate comes within 12 ps of the core
mean, and in this tree the fifth buffer moved the estimate from 13.2 ps early to 11.7 ps late. A finer last
step (a BUFx2) was tried: it changed the tree enough that routed setup fell to +29 ps and hold cells rose to
5,049, so it was taken back. The IR drop rose by 0.08 points at peak and 0.1 at 1.25 times peak with the new
placement, and stays under half of each limit.

Not checked
-----------

The SRAM views are typical only, so every SRAM path and the macro power are estimates. The DRC deck ran on 82
of the die's 408 windows. The run was made before the clock gate watch joined the testbench, so its mutant
figures (93.3% and 95.0%) are those of the testbench alone.
