Integration
===========

``rma_engine`` is a flat hard macro with its own power grid, fed from bumps directly above it. You connect two clocks, two resets, the scan ports and four bus interfaces, and you place the block so that each interface faces its neighbor. The die is 165.024 x 237.600 um (run 04). Ports, registers and the behavior of each reset at the ports are specified in the interface specification (``doc/interface.rst``). This document gives what you need at the boundary.

Clocks
------

============  =======  =======  ==================================================
Port          func     shift    Source
============  =======  =======  ==================================================
``clk``       1.0 GHz  100 MHz  Core clock
``ctrl_clk``  500 MHz  100 MHz  Divided 2:1 from the source of ``clk`` in ``func``
============  =======  =======  ==================================================

In ``func`` the rising edges of ``ctrl_clk`` must coincide with every other rising edge of ``clk`` at the block pins. It does not matter which of the two ``clk`` edges is chosen, because every transfer between the domains is a handshake that acts once whatever the phase. The block's constraints declare ``ctrl_clk`` as a generated clock of ``clk`` divided by two, and paths between the domains are timed as synchronous paths of one core period with the two trees balanced inside the block. Any skew between the two pins therefore comes off the slack of those paths, so you must deliver both clocks from one divider point with matched routes. In the routed block the mean arrivals of the two trees are 9.7 ps apart at SS and 2.4 ps at FF, and the worst hold slack of the block is +10.4 ps at FF (run 05). The slack of the crossing paths alone, which is what is left for that skew, is not yet reported (planned, sign-off run).

In ``shift`` the tester drives ``clk`` and ``ctrl_clk`` from one source at 10 ns, in phase, and the constraints declare ``ctrl_clk`` as an undivided generated clock of ``clk``.

Both clocks must run while their reset is asserted, because every register inside takes its reset synchronously.

Resets
------

==============  ======================  =============================================================
Port            Domain                  Connect
==============  ======================  =============================================================
``rst_n``       Core (``clk``)          Also to the reset of the host fabric behind ``m_axi_``
``ctrl_rst_n``  Control (``ctrl_clk``)  Also to the reset of the AXI4-Lite master driving ``s_axil_``
==============  ======================  =============================================================

Both resets are active low and asynchronous at the pin. Each passes a two-register synchronizer in its own domain, so it takes effect two or three cycles of its clock after the pin falls and ends two or three cycles after the pin rises. Hold a reset low for at least four cycles of its clock with the clock running. The pins are constrained to one period of their own clock from the pin to the first synchronizer stage.

Either reset may be asserted alone, at any time, and the other domain keeps running. The host fabric behind ``m_axi_`` must be reset with ``rst_n``, as AXI4 requires, so that no response to a transaction from before a core reset arrives after it. The AXI4-Lite master must be reset with ``ctrl_rst_n``.

After a core reset
~~~~~~~~~~~~~~~~~~

The engine clears every descriptor, counter, write tag and get context, which takes 256 cycles after the reset ends. Software must then:

1. poll ``STATUS`` until ``ready`` is 1 (core registers answer SLVERR until then),
2. register every window again, because every descriptor now reads as invalid,
3. read the error counters and counters afresh, because they restart from zero.

The control registers, ``IRQ_ENABLE`` among them, keep their values through a core reset. The transport layer may go on sending the rest of a packet it had started. The engine discards those beats, counts each in ``ERR_FRAME`` and starts again at the next beat with ``first`` set.

After a control reset
~~~~~~~~~~~~~~~~~~~~~

The control registers return to their reset values, so software must write ``IRQ_ENABLE``, ``DESC_INDEX`` and ``CNT_INDEX`` again and restart any descriptor write whose words it had begun. A core operation started before the control reset finishes in the core, and its answer is discarded. Traffic on the other interfaces goes on.

Scan
----

============  ===  =====  ==================================
Port          Dir  Width  Use
============  ===  =====  ==================================
``scan_en``   in   1      High in ``shift``, low in ``func``
``scan_in``   in   16     Chain inputs
``scan_out``  out  16     Chain outputs
============  ===  =====  ==================================

The block has two modes. In ``func`` you must hold ``scan_en`` low. In ``shift`` ``scan_en`` is high, every clock gate inside is held open, and the 16 chains shift at 100 MHz with both clocks running. Every register is in a chain, and the chains are about 1,360 cells long (21,710 flops and one lockup latch in 16 chains, run 04). Scan ports have 4.0 ns input and output budgets against the 10 ns shift clock.

The cells are SDFH flops, which invert from the scan input into their state. The chain description lists, for every chain, the ordered cells with the inversions before each, as the tester flow needs them to translate cell data into shift data. It is generated from the stitched netlist, and the scan shift simulation loaded and unloaded every chain through it without a mismatch (run 05).

Power and bumps
---------------

The supply nets are ``VDD`` and ``VSS``. The block routes signals on M1 to M7 and uses M8 and M9 for power only, so the top level must not route over the block. VDD and VSS bumps alternate at a 50 um pitch in both directions, centered on the outline, and land on the block's M9 straps. The bump map is written by the flow from the floorplan, 20 bumps on this die (run 02), and is handed over with the block.

The block is designed for a static drop of at most 3% per rail at 1.25 times peak power, measured from the bump to every cell. This is the whole limit at block level, so any drop in the package or in the bumps themselves must be budgeted above it. Peak power is about 80 mW, 57.5 mW of standard cells under the peak workload (run 05) and 22 mW of macros at the specification's fixed figures. The own IR check measured 1.41% on VDD and 1.43% on VSS at 1.25 times peak (run 05). The sign-off IR check measured 1.17% on the worst rail against 2.4% at peak (run 06), with the macros at the specification's figures.

Pins
----

=====  ===========================================================  =====  =========
Edge   Ports                                                        Pins   Layers
=====  ===========================================================  =====  =========
West   ``req_``, ``rsp_`` (transport layer)                         1,330  M4 and M6
East   ``m_axi_`` (host memory)                                     1,276  M4 and M6
North  ``s_axil_``, ``irq`` (configuration)                         99     M5 and M7
South  ``clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``, ``scan_``  37     M5 and M7
=====  ===========================================================  =====  =========

Every port is registered inside the block. The block is timed with these conditions at its boundary, counted from the mean clock arrival at the port registers:

====================  ============  ===========  ===========
Ports                 Clock         Delay (max)  Delay (min)
====================  ============  ===========  ===========
``req_``, ``rsp_``    ``clk``       400 ps       0 ps
``m_axi_``            ``clk``       500 ps       0 ps
``s_axil_``, ``irq``  ``ctrl_clk``  1.0 ns       0 ps
All (``shift``)       10 ns         4.0 ns       0 ps
====================  ============  ===========  ===========

Every input is assumed to be driven by ``BUFx4_ASAP7_75t_R``, and every output drives 10 fF. The neighbor on each edge must meet the other side of these budgets. The transport neighbor sits next to the west edge, and the host interface is reached across the die.

Hand-off views
--------------

===========  =======================================================================  =======
View         Content                                                                  Status
===========  =======================================================================  =======
GDS          Routed layout merged with the standard cells and macros                  Built (run 05)
LEF          Abstract with outline, pins on their edges and layers, and obstructions  Built (run 06 layout)
Liberty      Timing of the block at the SS, TT and FF corners                         Built (run 06 layout)
Netlist      Final Verilog netlist with scan chains stitched                          Built (run 05)
SPEF         Parasitics extracted from the routed layout, by corner                   Built (run 06 layout)
SDC          Constraints of the block by mode (``constraints/``)                      Written
Bump map     VDD and VSS bump sites on M9                                             Built (run 02)
IR report    Static drop at 1.25 times peak power                                     Built, 1.41% and 1.43% (run 05)
Scan chains  Ordered cells and inversions of every chain                              Built (run 05)
===========  =======================================================================  =======

``make views`` builds every view from a clean checkout and collects them in ``build/views``. Each corner's Liberty and SPEF are written in a session of their own, from constraints without the input drivers, so the timing model does not count a driver into its arcs. The views' parasitics come from the flow's own extraction, and sign-off extracts its own. The tools that run each step are listed in ``tools/README.rst``.
