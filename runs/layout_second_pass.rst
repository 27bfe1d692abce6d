==========================================================
Second pass: power grid, SRAM clock taps and the rtl check
==========================================================

.. sectnum::

Scope
=====

This record covers the runs that followed the first pass L1 and the sign-off
run W0 (record "Run L1"): the grid's via stacks, the SRAM clock
taps, the clock leaf buffers of the Vt swap, and the sign-off rtl check on
scan-stitched netlists. Each run below names its commit. A commit with a plus
sign is that commit's work tree with flow edits that the next commit holds.

Power grid
==========

Cause
-----

W0 found the rail via stacks of the grid in three judged DRC rules and in
the router's own check. The stacks joined every M2 rail to every M9 strap
with nine columns of cuts, as wide as the 1 um strap. Their M7 pads broke
the deck's 640 nm maximum width (M7.W.2, 5,256 markers in the sampled
windows), their V8 cuts the cut spacing (V8.S.1-2, 1,655), and on M3 they
walled off about 28% of the tracks, which left 17,119 M3 shorts after the
router's first iteration in L1. Commit 16ec04f keeps two columns in each
rail stack.

Run X1: detailed route on the new grid
--------------------------------------

X1 took the global route database of L1, removed its grid with
``pdngen -ripup`` and built it again from the flow/pdn.tcl of 16ec04f, then
ran flow/droute.tcl at 6 threads. Placement, clock trees and routing guides
are those of L1, so the run isolates the grid. The router's first iteration
compares as follows.

=============================  ==========  ==========
Figure                         L1          X1
=============================  ==========  ==========
Violations after iteration 0   67,838      46,317
M3 shorts after iteration 0    17,119      600
M3 spacing after iteration 0   4,336       406
Violations after iteration 1   21,128      3,879
M3 shorts after iteration 1    14,111      185
Time of iteration 1            37 min      32 min
Peak memory, iterations 0, 1   43.9 GB     41.2 GB
=============================  ==========  ==========

L1's figures after iteration 1 are from its full route at 8 threads, stopped
during iteration 3 (record "Run L1"). X1 was stopped during iteration 2
to free its memory for the next run, so it has no routed database.

Run D1: the deck on the placed design with the new grid
-------------------------------------------------------

D1 ran ``signoff run --only drc`` on a copy of the configuration whose
``files.odb`` is the placed database of build G1 (below, grid of 16ec04f)
and whose ``files.gds`` is that database streamed by flow/gds.py with its
signal-via check taken out, since a placed database has no signal vias. The
deck ran on 107 of the die's 532 windows. Two judged rules failed; 60,347
markers lay in 17 rules that stock blocks break too, which the check does
not judge.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1285 s
     fail rule/M7.W.2: 735 of 'Max. horizontal width of M7 : 640nm' at (127.44, 173.02) ...
     fail rule/M8.S.1: 248 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm' at (188.64, 60.50) ...

V8.S.1-2 and the M7.W.2 markers of the rail stacks are gone. The M7.W.2
markers left lie on the macros' stacks, which still had nine columns, and
the M8.S.1 markers between an M8 strap and the M8 pads of the rail stacks
next to it: the strap's centre stood 0.35 rows above a rail, 35 nm from the
pads.

Run D2: two windows of the corrected grid
-----------------------------------------

Commit 7eb3a8f centres each M8 strap half a row from the rails and gives the
macro stacks four columns. D2 built that grid on the floorplan database,
streamed it, and ran the deck of D1 in KLayout on two 20 x 20 um windows that
hold D1's first markers: (120, 160) to (140, 180) over the north macros and
(180, 50) to (200, 70) over rails and an M8 strap. Neither window has an
M7.W.2 or M8.S.1 marker. What each shows besides lies in the rule classes
that D1 does not judge, or on the window's edge, where the clip cuts shapes
(M4.W.1, V1.W.1).

SRAM clock taps
===============

Cause
-----

In L1 the SRAM clock pins arrived at 235.8 to 250.2 ps at SS and the latest
registers at 332.5 ps, so the core_clk skew through the root gates was
96.7 ps against 80 (C6). The taps aimed at a lead of 40 ps at FF, which the
placed estimate put at 51 to 65 ps at SS. In build G1 a target of 25 ps left
leads of 9.4 to 35.7 ps at FF, because a tap can only take a tree net, and
the nets stand a buffer level apart.

Run CT1: trimmed taps
---------------------

Commit 7eb3a8f aims at 22 ps at FF and trims each tap with BUFx2 delay
buffers, measured again after each round. CT1 ran that flow/cts.tcl on the
scan database of build G1 in a scratch folder at 2 threads. It added 22
delay buffers. After the branch balance, the leads are as follows.

=============================  ===============  ===============
SRAM group                     SS lead (ps)     FF lead (ps)
=============================  ===============  ===============
backlog banks, both networks   23.9 to 26.4     16.3 to 18.1
output buffers                 20.3 to 33.4     12.7 to 17.1
context macros                 38.5, 38.8       21.2, 21.5
=============================  ===============  ===============

With its estimated parasitics, the earliest SRAM pin (273.0 ps) and the
latest register (333.5 ps) are 60.5 ps apart at SS. Hold repair then added
3,716 buffers, against 3,443 in G1.

Clock slew at TT
================

W0 measured 83.7 ps of clock slew at TT, against 60 ps, on the 10 registers
of one read_a leaf. The leaf buffer was BUFx12_ASAP7_75t_L: the final stage's
Vt swap had moved it from SLVT, which its SS slew check of 220 ps allowed.
The swap has no TT view, so flow/power.tcl of 7eb3a8f leaves every buffer
that drives register clock pins at SLVT.

Sign-off rtl check on scan-stitched netlists
============================================

W0's rtl check failed on the final netlist: 2,144 of 19,444 registers differ
or could not be matched, 1,924 RTL registers and 44 replica flops of the
netlist have no partner, and 256 inputs of one context macro differ.
equiv of the same final netlist against the synthesized one passed, and T1's
rtl check on the placed netlist passed. Four runs of
``signoff run --only rtl`` on copies of the configuration, each with its own
``--out``, located the change.

====  ==========================================================  ====================================
Run   Database                                                    Result
====  ==========================================================  ====================================
R1    placed database of build G1 (7eb3a8f's synthesis)           PASS, 6 of 6 items, 300 s
R2    scan database of L1                                         FAIL, 2,112 of 19,445 registers;
                                                                  1,922 RTL registers and 42 replica
                                                                  flops without a partner
R3    R2's database with every SI pin moved back to its flop's D  PASS, 6 of 6 items, 302 s
R4    final database of L1 (W0's)                                 FAIL, as W0
====  ==========================================================  ====================================

R2 and R3 differ only in the SI pins, and the check compares with
``scan_en = 0``, under which no SI pin reaches a register. The floorplan
stage connects every SE pin to scan_en, and check_floorplan.tcl traces each
one back to the port through buffers alone (rule scan_flops). The check's
result therefore turns on connections that its own case analysis makes
irrelevant. This was kept open as a tool item of the sign-off configuration. In its
place stand equiv of the final netlist against the synthesized one, which the
whole sign-off run proves register by register, and the rtl proof of the
placed netlist, whose logic is the synthesized netlist's with SI on D (R1).

Build G1
========

G1 is ``make groute THREADS=8`` on the grid of 16ec04f and the tap target of
25 ps, from the synthesis and floorplan of L1. It stands in for L2 where a
figure of the global route is wanted before L2's own.

.. code-block:: text

   clock tree:   core_clk -1.2 ps at SS (6 endpoints), hold +9.8 ps at FF;
                 func setup 96, func hold 3443, shift hold 23 cells, 29 tree delay buffers
   global route: 0 overflow; M2 43.2%, M3 34.1%, M4 27.1% used; 966,427 um
                 core_clk -44.9 ps on 357 endpoints before repair, -1.4 ps on 10 after;
                 hold +10.0 ps; design area 26,007 um2, 55% utilization

L1's global route used 1,020,075 um with M2 at 44% and M3 at 40%, and its
congestion map showed a dark column under each M9 strap
(runs/excerpts/l1_groute_congestion.png). G1's map (runs/excerpts/g1_groute_congestion.png, written by flow/groute.tcl and resized) has none; its densest
region is the die centre, where the engine and the context buses of both
networks meet between the two context macros.

ECO stage
=========

Run E0: the ECO round up to its detailed route
----------------------------------------------

flow/eco.tcl had not yet run on a routed database. E0 ran it at 4 threads in a
scratch folder on L1's detailed-route database and SPEF (router stopped after
iteration 0), with the script cut before its detailed route. Every step ran:

.. code-block:: text

   routed, before the round: core_clk setup -15.2 ps (7 endpoints), hold -8.7 ps (7)
   RSZ-0042 Inserted 20 tie TIEHIx1_ASAP7_75t_L instances.
   RSZ-0042 Inserted 83 tie TIELOx1_ASAP7_75t_L instances.
   RSZ-0038 Inserted 89 buffers in 70 nets.            (repair_design, 70 slew violations)
   setup repair: -15.192 ps -> +0.319 ps, 12 cells resized
   hold repair, func: 33 buffers, -8.692 ps -> +5.009 ps; shift: 1 buffer
   240 cells legalized, none failed; nets touched by the round: 369, wires removed: 141
   design area 26,052 um2, 55% utilization

Its line "before the round: setup 698.80011 ps at SS" took the first path
group's worst path, not the worst of all; the script now sorts the paths by
slack first. The slacks of the repair steps come from the timer, which found
no parasitics for the new nets (EST-0027) and used none for them.

Build L2
========

L2 is the second pass, on the grid and taps of 7eb3a8f and the router bound
of 1510b91. It ran ``make groute THREADS=8`` and then ``make droute
THREADS=8`` in the build folder of L1. The changed settings file made every
stage from synthesis on run again; synthesis gave L1's netlist again, byte for
byte, and placement repeated P12 (core_clk 0.0 ps, 25,463 um2).

Clock trees
-----------

.. code-block:: text

   step         cells added
   func setup         95
   func hold        3716
   shift hold         23
   tree delay         28
   SRAM tap delay buffers: 22

   core_clk registers: 284.5 to 344.4 ps at SS, 166.9 to 219.6 ps at FF (estimate)
   SRAM leads: 17.6 to 38.3 ps at SS, 11.2 to 21.2 ps at FF
   core_clk setup -1.2 ps at SS (5 endpoints), hold +8.8 ps at FF

Global route
------------

.. code-block:: text

   0 overflow; M2 43.2%, M3 34.1%, M4 27.0%, M5 10.7%, M6 11.9%, M7 3.9% used
   total wirelength 965,988 um
   core_clk -39.4 ps on 348 endpoints before repair, -1.3 ps on 9 after
   hold +4.2 ps at FF; design area 26,027 um2, 55% utilization

Detailed route
--------------

The router converged: no violation was left after its tenth iteration (0 to 9),
1 h 13 min at 8 threads, with a peak of 41.1 GB. Its counts after each
iteration follow, with the elapsed time of each iteration's last progress
line in the log.

=========  ===========  ==========
Iteration  Violations   Time
=========  ===========  ==========
0          33,328       20 min 50 s
1          3,893        22 min 42 s
2          2,790        13 min 51 s
3          89           6 min 21 s
4          10           1 min 45 s
5          8            1 min 16 s
6          8            1 min 11 s
7          1            3 min 47 s
8          1            under 1 s
9          0            1 min 1 s
=========  ===========  ==========

check_antennas found no violation. The detailed route wire is 757,342 um:
M2 154,577, M3 245,876, M4 186,334, M5 78,816, M6 68,980 and M7 22,755 um.
Routed timing with the extracted SPEF, before the ECO round:

.. code-block:: text

   clock       setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
   core_clk         -9.1        -18.2        3       -5.6        -25.0        9
   fclk_a          104.9          0.0        0       10.9          0.0        0
   fclk_b           94.4          0.0        0       10.3          0.0        0
   ctl_clk        4121.4          0.0        0       10.0          0.0        0

ECO round
---------

``make gds THREADS=8`` then ran the ECO stage on the routed database:

.. code-block:: text

   before the round: setup -9.14202 ps at SS, hold -5.604683 ps at FF
   RSZ-0042 Inserted 20 tie TIEHIx1_ASAP7_75t_L instances.
   RSZ-0042 Inserted 83 tie TIELOx1_ASAP7_75t_L instances.
   RSZ-0038 Inserted 123 buffers in 79 nets.      (79 slew violations)
   RSZ-0051 Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
   RSZ-0032 Inserted 21 hold buffers.
   nets touched by the round: 363, wires removed: 114

Its detailed route started from 2,785 violations and left none after four
iterations (2,785, 328, 276, 0), in about 40 minutes. After extraction:

.. code-block:: text

   routed, after the round
   clock       setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
   core_clk         -0.0         -0.0        1        5.0          0.0        0
   fclk_a          104.9          0.0        0       10.9          0.0        0
   fclk_b           94.4          0.0        0       10.3          0.0        0
   ctl_clk        4120.3          0.0        0       10.0          0.0        0

Final stage, first run
----------------------

The final stage of 1510b91 (Vt swap, 668,342 fillers, views, extraction, GDS)
gave core_clk +2.6 ps of setup at SS and +7.5 ps of hold at FF, with no
failing endpoint in any clock. The swap moved 17,561 cells at its first step
and took the leakage at SS from 1.374 to 0.776 mW, with 5.4% SLVT cells. The
final extraction found 12 pins over the 320 ps max transition at SS, worst
347.5 ps at _169744_/B, on nets of the context bus driven by
u_sequencer.restore_data flops (SDFHx1, LVT). The flops kept their LVT. The
ECO round's repair_design had worked on the slew violations that it found
with the detailed route's parasitics; why these nets end over the limit (the
swap of their loads, or the new extraction) was not traced. A sign-off run started on this database was stopped before any
result, so that the final stage could run again with the slew repair below.

Final stage, second run
-----------------------

Commit eca9a7b adds two repairs to the final stage that keep every wire: a
setup repair before the swap and a slew repair after it (flow/power.tcl). The
first two attempts stopped in the timer (signal 11 in PathExpanded), because the
new code read paths after a later search had freed them; the script now reads
each path before the next search or swap. The run then gave:

.. code-block:: text

   power: setup repair round 0, 1 paths under 1.0 ps, 9 cells one flavour faster
   power: slew repair round 0, 39 drivers one flavour faster
   filler cells: 668342, taps: 5004, unfilled row area: 0.000 um2

   clock       setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
   core_clk          2.6          0.0        0        7.5          0.0        0
   fclk_a           81.3          0.0        0       11.8          0.0        0
   fclk_b           71.4          0.0        0       11.0          0.0        0
   ctl_clk        4018.3          0.0        0       13.5          0.0        0

   leakage at SS (mW) 1.3741 -> 0.7790; SLVT share 8.4% -> 5.4%

report_check_types lists no max transition, capacitance or fanout violator.
The query of R10 (design review) on this database counts 652 buffers in front
of the 1,160 SRAM inputs, at most 2 on one pin (L1: 524).

Sign-off run W1
===============

W1 ran ``signoff run signoff/dalkey_ddc.toml -j 10 --record`` on the final
database and GDS of L2, configuration and pending list of eca9a7b, while
``make -k own-checks THREADS=8`` ran beside it; ``make signoff`` runs the same
two commands one after the other. runs/excerpts/w1_signoff_summary.txt holds
its output, and runs/signoff.csv the figures that ``--record`` wrote.

.. code-block:: text

   SIGNOFF FAIL dalkey_ddc (not signed off): 21 passed; failed: routing, drc,
   lvs, slack, electrical, record; open: rtl, clocks; not applicable: frozen,
   antenna, rebuilt, levels, faults

Each of the six failures is the item ``pending/*``: "nothing fails under the
pending row ...: remove the row". The rows were W0's, and every rule item,
short, slack, slew and DRC rule of those checks passed in W1. The rows are
removed since. Figures of W1:

=================================  ==========================================
Check                              W1
=================================  ==========================================
slack, setup func SS               +2.63 ps (HB3 pre-sum, as in W0)
slack, hold FF, both modes         +7.53 ps
electrical                         13 of 14 items, pending row only
clocks                             26 of 28: slew at TT 78.6 ps against 60
                                   on 10 of 18,176 pins, both modes (open)
drc                                judged rules clean on 107 of 532 windows;
                                   59,073 markers in 19 rules that stock
                                   blocks break too
lvs                                no short or open traced in the GDS
routing                            6 of 7 items, pending row only
ir                                 0.68% on VDD (4.31 mV), 0.70% on VSS
                                   (4.44 mV) at SS
power                              104.1 mW, workload, func, SS
rtl                                as W0 (tool item, open)
goals                              491.52 Msps, 614.8 ns
coverage, mutants                  99.40% lines, 99.36% branches; 29 of 30,
                                   20 of 20 control
=================================  ==========================================

The leaf buffer of W1's clock slew failure, clkbuf_4_14__f_u_backlog_a.clk_read,
stood at (28.7, 136.1) um, 75.9 um from its ten registers near (70, 170) um.
It was an SLVT BUFx12 in W1, so the slew is the wire's. flow/eco.tcl now
moves each clock leaf buffer that stands more than 50 um from the centre of
its registers to that centre before the legalization of the round; on L2's
routed database that is this buffer alone. A first form of the rule, which
took every clock buffer more than 25 um from its loads, would also have moved
the trunk and branch roots that the clock tree stage places on purpose; it
was stopped before any change was kept.

Own scripts on the final database of L2
=======================================

Runs C12 to C20 of the run table. Every script passes but the idle ratio,
whose first run (C17) stopped in read_vcd: the window module's real-valued
bounds reached the trace, and OpenROAD's VCD reader does not take real
values. Keeping the whole window module out of the trace (C18) kept the
design out as well, so scripts/idle_power.sh now leaves out the lines of the
real declarations alone (C20).

ECO round E2 and final stage on 987e105
=======================================

E2 is the ECO stage of 987e105 on L2's detailed-route database
(``make eco THREADS=8``), then ``make gds THREADS=8``. A first start of it
was stopped after a few minutes, because a ``make check-idle-ratio`` launched
meanwhile found the ECO stage out of date and started a second ECO run in the
same folder; both were stopped, and the stage was started again alone. Its
log:

.. code-block:: text

   clock buffer clkbuf_4_14__f_u_backlog_a.clk_read moved 75.9 um to the centre of its 10 loads
   clock buffers moved: 1
   RSZ-0042 Inserted 20 tie TIEHIx1_ASAP7_75t_L instances.
   RSZ-0042 Inserted 83 tie TIELOx1_ASAP7_75t_L instances.
   RSZ-0038 Inserted 123 buffers in 79 nets.
   RSZ-0051 Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
   RSZ-0032 Inserted 21 hold buffers.
   nets touched by the round: 365, wires removed: 116
   router: 2,801, 324, 277, 0 violations after iterations 0 to 3
   routed, after the round: core_clk -0.5 ps setup (1 endpoint), +5.0 ps hold

The final stage then moved 9 cells of that one path one flavour faster and 39
slew drivers, as in L2's second final run, and gave core_clk +2.6 ps of setup
at SS and +7.5 ps of hold at FF, no max transition violator, leakage at SS
0.779 mW and 5.4% SLVT.
