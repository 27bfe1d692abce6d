==========================================================
Dalkey-DDC receive channelizer: integration notes
==========================================================

.. sectnum::

Block
=====

Dalkey-DDC is one flat hard macro, ``dalkey_ddc``, of 273.78 x 182.52 um
(class BLOCK in its LEF). It is placed beside the RF interface PHY with its
lane pins on the west edge, its stream pins on the east edge facing the
sample consumers, its register port on the north edge, and core_clk, core
reset and the test pins on the south edge. Signals are routed on M2 to M7,
and the supply uses M8 and M9. The LEF blocks every layer that holds a shape
over the whole die, M1 to M9 included, and chip wiring meets the block at its
pins only and cannot cross it. The views describe the block in R0, in which
the pin sides above hold. The die is 5,070 sites of 0.054 um wide and 676 rows
of 0.27 um tall, and its origin must sit on both grids to keep the pins on
the M4 and M5 tracks.

The block is delivered as release 1.0 with ECO 1, which patches the
register port's control logic in the routed layout (252 cells added and 172
removed, no other cell moved) and replaces the shift-mode constraints. Its
pins, outline, clock tree, scan chains and functional constraints are those
of release 1.0.

Figures in this document come from the runs of ECO 1 on one build: the
sign-off run W4 on the final database and GDS of run EC1, the project's
check scripts of run C26 on the same database, and run HE1, ``make
handoff``, which wrote the views and the package. Figures that rest on the
typical-only SRAM views are marked as estimates and listed in section
`Estimates`_.

Pins
====

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. Each is 0.024 um wide and 0.084 um deep, at a pitch of 0.096 um.
Positions are pin centres from the lower left corner of the die, read from the
final database of M1. ECO 1 keeps every pin. Its sign-off frozen check (W4)
held the ports, pins and pin order to the release's final database, and the
pin section of the package's DEF is identical to the release's. Along the
west and east edges the pins are listed from south to north, along the north
and south edges from west to east. The order within a group was chosen by the
pin placer of the floorplan stage inside the region that the floorplan script
gives the group.

The following table gives the west edge. The two lane groups are kept
together and are 0.288 um apart.

==============  ========
Pin             y (um)
==============  ========
lane_b_rst_n    90.444
lane_b_frame    90.540
lane_b_data[0]  90.636
lane_b_data[1]  90.732
lane_b_data[2]  90.828
lane_b_data[3]  90.924
lane_b_data[4]  91.020
lane_b_data[5]  91.116
fclk_b          91.212
lane_a_rst_n    91.500
lane_a_frame    91.596
lane_a_data[0]  91.692
lane_a_data[1]  91.788
lane_a_data[2]  91.884
lane_a_data[3]  91.980
lane_a_data[4]  92.076
lane_a_data[5]  92.172
fclk_a          92.268
==============  ========

The east edge holds 68 pins without a gap, from y = 88.044 to 94.476 um.
The following table gives each run of pins by its first position, with
``[m:n]`` for consecutive bits in that order.

========  ==============================================================
From y    Pins in order
========  ==============================================================
88.044    m_axis_b_tdata[28], m_axis_b_tvalid, m_axis_b_tready,
          m_axis_b_tdata[9:3], m_axis_b_tdata[31:30], m_axis_b_tdata[2],
          m_axis_b_tdata[29], m_axis_b_tdata[0], m_axis_b_tdata[10:19],
          m_axis_b_tdata[1], m_axis_b_tdata[20:27]
91.308    m_axis_a_tdata bits 8, 20, 31, then m_axis_a_tready, then bits
          16, 26, 21, 18, 12, 27, 23, 13, 3, 29, 7, 24, then
          m_axis_a_tvalid, then bits 2, 14, 4, 1, 22, 25, 28, 30, 5, 9,
          11, 15, 17, 6, 19, 10, 0
========  ==============================================================

The north edge holds the 77 register port pins without a gap, from
x = 148.908 to 156.204 um, as the following table gives.

========  ==============================================================
From x    Pins in order
========  ==============================================================
148.908   cfg_wdata[12:10], cfg_wdata[0], cfg_req
149.388   cfg_rdata[9:3], cfg_rdata[31:30], cfg_rdata[2],
          cfg_rdata[29:20], cfg_rdata[1], cfg_rdata[19:10], cfg_rdata[0]
152.460   cfg_addr[7:0], cfg_ack
153.324   cfg_wdata[14:19], cfg_wdata[1], cfg_wdata[20:29], cfg_wdata[2],
          cfg_wdata[30:31], cfg_wdata[3:9], cfg_write, ctl_clk,
          ctl_rst_n, cfg_wdata[13]
========  ==============================================================

The south edge holds 26 pins without a gap, from x = 148.908 to
151.308 um, as the following table gives.

========  ==============================================================
From x    Pins in order
========  ==============================================================
148.908   scan_out[4], test_mode, scan_out[1], scan_out[8], scan_out[5],
          scan_out[7], scan_out[2], core_rst_n, scan_out[10],
          scan_out[3], scan_out[6], scan_out[9], scan_en, scan_out[0]
150.252   core_clk, scan_in[0], scan_in[10], scan_in[1:9]
========  ==============================================================

Clocks
======

The four clocks are asynchronous to each other, and the chip needs no phase
or frequency relation between them. The following table gives what the chip
must supply, as the constraints set it, and the mean clock arrival at the
block's registers in W4, against which the stream and register port budgets
count.

=========  ==========  ==========  ==========  =============================
Clock      Period,     Period,     Unc. s / h  Mean arrival at registers,
           func        shift       (ps)        SS / TT / FF (ps)
=========  ==========  ==========  ==========  =============================
core_clk   1.000 ns    10.0 ns     30 / 10     277.9 / 218.3 / 185.3
fclk_a     2.0345 ns   10.0 ns     40 / 10     91.1 / 76.7 / 69.7
fclk_b     2.0345 ns   10.0 ns     40 / 10     86.5 / 71.5 / 64.1
ctl_clk    10.0 ns     10.0 ns     300 / 10    116.6 / 88.5 / 73.6
=========  ==========  ==========  ==========  =============================

fclk_a and fclk_b are forwarded by the PHY with their lanes, and both edges
carry data, so the chip must route each lane's data and frame pins as one
group with its clock. The constraints assume a 50% duty cycle on every
clock. The clock tree script of C26 measured the block's trees at SS:
core_clk insertion 313.5 ps and skew 62.8 ps, fclk_a insertion 109.4 ps
with a spread of 9.8 ps at the capture flops, and fclk_b 102.4 ps with
7.9 ps.

Clock-domain crossings run only between core_clk and each of the other three
clocks, through two-flop synchronizers, Gray-coded FIFO pointers and
handshake toggles. In both modes they are bounded by
``set_max_delay 1000 -ignore_clock_latency`` in each direction and carry no
hold check. The chip must not time these clocks against each other.

Resets
======

Each domain has its own active-low reset pin. A reset may be asserted at any
time, and it is released inside the block through a two-stage synchronizer
and one more register, so the chip need not synchronize it. The following
table gives the domains that each reset reaches. What each reset clears and
its minimum length are given in the interface specification, section Resets.

============  ==================================
Pin           Synchronized into
============  ==================================
core_rst_n    core_clk, ctl_clk, fclk_a, fclk_b
ctl_rst_n     ctl_clk, core_clk
lane_a_rst_n  fclk_a, core_clk
lane_b_rst_n  fclk_b, core_clk
============  ==================================

The path from each reset pin to its synchronizers is bounded by
``set_max_delay 1000 -ignore_clock_latency`` without a hold check. W4 met
it with a recovery slack of +644.6 ps at SS (core_rst_n to the first stage
of the core reset synchronizer). In shift mode every reset pin must be held
high.

Port budgets
============

Each input is driven by a BUFx2_ASAP7_75t_L in the constraints, clocks
included, and each output drives 4.0 fF, in both modes. A chip that drives a
pin more weakly or loads an output more heavily must time those pins with the
Liberty views. The lane budgets
count from the forwarded clock at its pin. Every other budget counts from
the mean arrival of its clock at the block's registers (section `Clocks`_),
so the chip's clock at its own flops on these paths must be balanced to that
arrival. The Liberty views carry it as the clock insertion of each clock pin.
The following table gives the functional mode.

=================================  ===============  ==========  ==========
Ports                              Clock and edge   Input max   Output max
                                                    / min (ps)  / min (ps)
=================================  ===============  ==========  ==========
lane_a_data[5:0], lane_a_frame     fclk_a, both     797.3 /
                                   edges, at pin    220.0
lane_b_data[5:0], lane_b_frame     fclk_b, both     797.3 /
                                   edges, at pin    220.0
m_axis_a_tready, m_axis_b_tready   core_clk rise    450.0 / 0
m_axis_a_tdata, m_axis_a_tvalid,   core_clk rise                450.0 / 0
m_axis_b_tdata, m_axis_b_tvalid
cfg_req, cfg_write, cfg_addr,      ctl_clk rise     5000 / 0
cfg_wdata
cfg_ack, cfg_rdata                 ctl_clk rise                 5000 / 0
scan_in[7:0]                       core_clk rise    400.0 / 0
scan_in[8], scan_in[9]             fclk_a, fclk_b   813.8 / 0
                                   fall
scan_in[10]                        ctl_clk rise     4000 / 0
scan_out[7:0]                      core_clk rise                400.0 / 0
scan_out[8], scan_out[9]           fclk_a, fclk_b               813.8 / 0
                                   rise
scan_out[10]                       ctl_clk rise                 4000 / 0
=================================  ===============  ==========  ==========

The lane delays state the PHY's window: data and frame are valid from 220 ps
before to 220 ps after each edge, so each edge launches data that arrives at
most 797.3 ps (half a period less 220 ps) after it. The scan port budgets are
40% of the chain clock, and scan_in[8] and scan_in[9] count from the falling
edge because their chains start with falling-edge flops.

The following table gives the shift mode, in which every clock runs at
10.0 ns and every budget, the lanes' included, is 40% of the period and
counts from the mean arrival of its clock.

=================================  ===============  ==========  ==========
Ports                              Clock and edge   Input max   Output max
                                                    / min (ps)  / min (ps)
=================================  ===============  ==========  ==========
m_axis_a_tready, m_axis_b_tready,  core_clk rise    4000 / 0
scan_in[7:0]
m_axis_a_tdata, m_axis_a_tvalid,   core_clk rise                4000 / 0
m_axis_b_tdata, m_axis_b_tvalid,
scan_out[7:0]
lane_a_data[5:0], lane_a_frame     fclk_a rise      4000 / 0
lane_b_data[5:0], lane_b_frame     fclk_b rise      4000 / 0
scan_in[8], scan_in[9]             fclk_a, fclk_b   4000 / 0
                                   fall
scan_out[8], scan_out[9]           fclk_a, fclk_b               4000 / 0
                                   rise
cfg_req, cfg_write, cfg_addr,      ctl_clk rise     4000 / 0
cfg_wdata, scan_in[10]
cfg_ack, cfg_rdata, scan_out[10]   ctl_clk rise                 4000 / 0
=================================  ===============  ==========  ==========

The following table lists the exceptions and held values of both modes. Each
carries its reason in the constraints.

===================================================  ======  ======
Exception                                            func    shift
===================================================  ======  ======
test_mode and scan_en held at 0 (case analysis)      yes     no
test_mode held at 1, and SE at 1 on every scan flop  no      yes
(case analysis); scan_en itself free
SE at 0 on every root clock gate, its enable free    no      yes
(case analysis)
reset pins held at 1 (case analysis)                 no      yes
max delay 1000 ps without clock latency, and no      yes     no
hold check, from the four reset pins
max delay 1000 ps without clock latency, and no      yes     yes
hold check, between core_clk and each other clock
derates 0.95 early and 1.05 late on cells and nets   yes     yes
derates 0.90 early and 1.10 late on the SRAM macros  yes     yes
===================================================  ======  ======

In W4 the port budgets were met at SS, TT and FF in both modes. The least
output slack in the functional mode was +185.6 ps for setup at SS
(m_axis_b_tvalid) and +59.9 ps for hold at FF (scan_out[4]). The least lane
margin was +71.4 ps, for lane_b setup at the rising edge at SS (lane timing
script of C26).

Power
=====

The block has one supply, VDD and VSS. Its pins are the M9 straps of its
grid, 37 for each net, each 1.0 um wide and running north to south over the
core from about y = 2.1 to 180.4 um. Each net's straps are 7.2 um apart and
the two nets alternate, the first VDD strap spanning x = 4.54 to 5.54 um and
the first VSS strap x = 8.14 to 9.14 um. M8 carries the horizontal straps
below them.

The static drop limit of the block is 2% of the supply per rail. The sign-off
ir check of W4 gave the following drops, at 104.1 mW on the workload
testbench run at SS (0.63 V, 100 C) in the functional mode.

=====  =========  =======  ==================================
Rail   Drop (mV)  Drop     Worst place
=====  =========  =======  ==================================
VDD    4.32       0.68%    backlog B bank 1, (39.17, 23.33) um
VSS    4.44       0.70%    backlog B bank 3, (60.89, 22.94) um
=====  =========  =======  ==================================

The analysis held each of the 37 pin shapes of each net on M9 at an ideal
supply along its whole length, because the configuration names no other
sources. The chip grid must therefore bring the supply to every strap, and
its drop up to the straps adds to the block's. The block limit of 2% covers
the drop inside the block only, from the M9 straps to the cells, and W4
used 0.70% of it. A chip that feeds fewer points of the straps adds drop inside
the block that these figures do not include. At 104.1 mW and 0.63 V the
block draws about 165 mA (an estimate, as the power is).

The 104.1 mW is an estimate. It holds 74.2 mW of macro power, taken as
3 mW for each 256x32 macro and 5 mW for each 256x64 and 64x256 macro over
the typical Liberty power, and 29.9 mW of standard-cell power. The idle-power
script times the workload testbench run over its own window and gave
34.0 mW of standard-cell power at full load and 3.89 mW in standby (both
lanes stopped, core_clk running), an idle ratio of 11.44% against the limit
of 15% (C26).

Scan
====

The block has 11 scan chains on scan_in[10:0] and scan_out[10:0]. test_mode
replaces every reset synchronizer output by its pin, and scan_en selects the
scan input of every scan flop and opens every clock gate. Both must be held
at 0 in functional mode. Only the shift is timed. No mode times test_mode at
1 with scan_en at 0, and the capture cycle is therefore untimed.

The following table gives the chains, which ECO 1 keeps as the release's
scan stage stitched them (chain list of that stage, checked on ECO 1's
layout by the scan shift simulation of C26). Each scan flop feeds the next
through its inverting output, and a chain with an odd number of flops
inverts the data that passes through it.

=======  =========  =====================================  =========
Chain    Clock      Flops                                  Output
=======  =========  =====================================  =========
0 to 3   core_clk   2,194 each, rising edge                true
4 to 7   core_clk   2,193 each, rising edge                inverted
8        fclk_a     264: 7 falling-edge flops, then 257    true
                    rising-edge flops
9        fclk_b     264, as chain 8                        true
10       ctl_clk    80, rising edge                        true
=======  =========  =====================================  =========

Views and hand-off
==================

Views
-----

The ECO 1 stage (``make eco1``) writes the layout and parasitics of the
patched block into ``build/dalkey_ddc_eco1/final/``, and ``make views``
writes the abstract, netlist and timing views of that database into
``build/dalkey_ddc_eco1/views/``, with ECO 1's constraints. The following
table lists the views and how each is made.

=====================================  ============================================
View                                   Content and origin
=====================================  ============================================
final/dalkey_ddc.gds                   layout with the kit's cells as instances
final/dalkey_ddc.def                   placed and routed design
final/dalkey_ddc.spef                  parasitics extracted from the final layout
views/dalkey_ddc.lef                   LEF abstract by ``write_abstract_lef
                                       -bloat_occupied_layers``: the pins of
                                       section `Pins`_, the M9 supply pins and an
                                       obstruction over the die on every
                                       occupied layer
views/dalkey_ddc.v                     netlist without physical-only cells
                                       (filler, decap and tap cells)
views/dalkey_ddc_physical.v            netlist with every cell
views/dalkey_ddc_<corner>.lib          Liberty view of the func mode at SS
                                       (0.63 V, 100 C), TT (0.70 V, 25 C) or
                                       FF (0.77 V, 0 C)
views/dalkey_ddc_<corner>_shift.lib    Liberty view of the shift mode at the
                                       same corners
=====================================  ============================================

Each Liberty view is written by ``write_timing_model`` in a session that
loads only its own corner and reads the final database, the SPEF and the
mode's constraints with the propagated clock tree. The constraints' driving
cell is left out in that session, so that the input arcs hold no driver
delay and the parent times its own drivers. A view holds setup and hold arcs
at each input against its clock edges, clock-to-output arcs at each output,
and the clock insertion of each clock pin. In the func views the reset pins
have setup arcs against every clock that they reach, and test_mode and
scan_en have no arcs, since the mode holds them at 0. In the shift views the
reset pins and test_mode have no arcs, since the mode holds them. scan_en has
none either, because every SE pin that it reaches is held by the mode's case
analysis, so its input budget times no path inside the block. Every scan_in
and scan_out pin has an arc in every view.

Hand-off package
----------------

``make handoff HANDOFF_RUN=<run>`` builds the views if needed and collects
the package for chip integration into ``build/dalkey_ddc_eco1/handoff/``.
It takes ECO 1's final database and GDS, ECO 1's constraints, the report of
the level's sign-off run and the reports of its project scripts that ``make
signoff`` left. It stops without a package when an input is missing, older
than the final database, or changed since the sign-off run read it, and when
the package fails the hand-off check below. The following table gives the
package.

=============  ==============================================================
Folder         Content
=============  ==============================================================
layout         GDS and DEF
netlist        both netlists of section `Views`_
parasitics     SPEF
views          LEF, the six Liberty views, and sources.sha256, the hashes of
               the database, parasitics, constraints and scripts that the
               views were written from
constraints    func.sdc, shift.sdc, a copy of each file that they source, and
               variables.txt, the note of the Tcl variables that they read
reports        the sign-off summary with each check's status, the own
               scripts' reports and their summary, the timing session logs of
               every corner and mode, the power and scan reports
handoff/       MANIFEST.txt: level, run, commit, state of the work tree, hash
               of the final database, sign-off verdict, and the SHA-256 and
               size of every file of the package
=============  ==============================================================

Before the package is moved into place, ``scripts/check_handoff.py``
(``make check-handoff`` on a built package) compares it with what the level
signed off. The GDS, ``func.sdc`` and ``shift.sdc`` must have the hashes that
the sign-off report lists for the files it read, and the DEF and SPEF must
equal those of the level's final folder. Both netlists must hold exactly the
logic cells, by instance and cell name, of the netlist that the ECO stage
wrote with its database. ``shift.sdc`` must hold no case analysis on the
scan_en port and one on the SE pins of the root clock gates, and the views
must have been written from the signed-off database, SPEF and constraints.
The manifest must name the level, the run and the database that the report
lists, with SIGNOFF PASS.

The constraints source the sign-off command's ``sdc.tcl`` by its absolute
path, ``/opt/signoff/sdc.tcl``, for the mean-arrival reference
(``at_mean_arrival``). The package holds a copy in its constraints folder,
and the ``source`` line must point to that copy where the command is not
installed. They read one variable,
``::clock_tree_built``. Set to 1 after the clock tree, it propagates the
clocks and moves the budgets to the mean arrival. Unset, they time ideal
clocks, for use before the tree only. In HE1 the views took 3 min (six
Liberty sessions, four at a time), and the package was assembled and checked
in 6 s (56 files, 633 MB, with a clean work tree).

Estimates
=========

The SRAM macros are the kit's abstract models, whose timing and power views
are typical only and are read at every corner. The following figures rest on
those views and are estimates:

- the timing of every path that starts or ends at a macro, which the
  constraints derate by 10% early and late;
- the power of 104.1 mW and the macro power in it;
- the IR drop of section `Power`_, which follows from that power;
- any arc of the Liberty views whose path passes through a macro. A timing
  query on the final database of M1 (``report_checks`` through every macro
  pin, unconstrained paths included) found no path from a data input or to
  an output through a macro, so the port arcs of the views do not rest on
  the macro views.
