==========================================================
Dalkey-DDC receive channelizer: integration notes
==========================================================

.. sectnum::

Placement in the modem
======================

Dalkey-DDC is placed beside the RF interface PHY, with its lane pins on the
west edge facing the PHY, its stream pins on the east edge facing the modem's
sample consumers and its register port on the north edge. The block is one
flat hard macro with its own core_clk tree and root clock gates.

Clocks
======

The following table gives what the chip must supply.

=========  ===========  ===============================================================
Clock      Frequency    Source and requirement
=========  ===========  ===============================================================
core_clk   1.0 GHz      modem PLL; enters on the south edge; no relation to the others
fclk_a     491.52 MHz   forwarded by the PHY with lane A; both edges carry data
fclk_b     491.52 MHz   forwarded by the PHY with lane B
ctl_clk    100 MHz      control clock of the register master
=========  ===========  ===============================================================

The lane data and frame pins must be routed with their forwarded clock so
that they are valid from 220 ps before to 220 ps after each edge at the
block's pins. In scan shift every clock is driven at 10 ns on its own port.

Resets
======

Each domain has its own active-low reset, which may be asserted at any time
and released asynchronously. The minimum lengths are 30 ns for core_rst_n
and ctl_rst_n and 10 ns for the lane resets. After core_rst_n the register
bank holds its reset values, so software must program each network again.

Power
=====

The block has one supply, VDD and VSS, on an M8 and M9 mesh. The static drop
limit of the block is 2% of 0.63 V at the slow corner. A chip-level drop adds
to it, so the chip's own grid budget must leave room for the block's share.
The standby target applies with both lanes stopped and core_clk running. The
root clock gates then close every gated branch, so the standby power is the
free branch, the tree above the gates and the leakage.

Synthesis maps the logic to LVT, RVT and SLVT cells, with LVT flops and SLVT
clock buffers. After the last timing repair, each cell that keeps 20 ps of
setup slack at SS and 5 ps of hold slack at FF is moved one flavour slower
(SLVT to LVT, LVT to RVT) in the same footprint, because leakage at SS is
several times that at TT. Synchronizer flops, the root gates, the lane
capture trees, the buffers that clock SRAMs alone and the buffers that drive
register clock pins keep their cells.

Scan
====

The block has 11 scan chains on scan_in[10:0] and scan_out[10:0]. Chains 0 to
7 are clocked by core_clk, chain 8 by fclk_a, chain 9 by fclk_b and chain 10
by ctl_clk. test_mode bypasses the reset synchronizers and scan_en enables
shift and opens the clock gates. Both must be held at 0 in function. Every
scan flop has an inverting output, so each chain inverts once per flop.

The following table gives the chain lengths of run P11.

=======  =========  ===========================
Chain    Clock      Flops
=======  =========  ===========================
0 to 3   core_clk   2,194 each
4 to 7   core_clk   2,193 each
8        fclk_a     264, falling-edge flops first
9        fclk_b     264, falling-edge flops first
10       ctl_clk    80
=======  =========  ===========================

Hand-off views
==============

The final stage of the flow (``make final``) writes the layout views into
``build/dalkey_ddc/final/``, and ``make views`` writes the abstract and timing
views of the routed block into ``build/dalkey_ddc/views/``. The following
table lists them.

==============================  =====================================================
View                            Content
==============================  =====================================================
final/dalkey_ddc.gds            layout of the block with the kit's cells as instances
final/dalkey_ddc.def            placed and routed database in DEF
final/dalkey_ddc.v              final Verilog netlist, without fill and tap cells
final/dalkey_ddc.spef           parasitics extracted from the final layout
views/dalkey_ddc.lef            LEF abstract: pins on M4 and M5, power pins on M9,
                                every occupied layer blocked over the die
views/dalkey_ddc_SS.lib         Liberty timing view at SS (0.63 V, 100 C), func mode
views/dalkey_ddc_TT.lib         Liberty timing view at TT, func mode
views/dalkey_ddc_FF.lib         Liberty timing view at FF, func mode
constraints/func.sdc            functional mode constraints
constraints/shift.sdc           scan shift constraints
==============================  =====================================================

Each Liberty view is written by ``write_timing_model`` in a session that
loads only its own corner, from the final netlist, its parasitics and the
func constraints. The SRAM macros have a typical view only, which the flow
reads at every corner, so the arcs of the Liberty views that pass through a
macro are estimates.
