============================================================
Clean build: make signoff from an empty checkout, rtl check
============================================================

.. sectnum::

Scope
=====

This record covers the first run of ``make signoff`` as one command from a
clean checkout (M1), the whole sign-off run W3 on the final database of E2,
and two more runs of the sign-off rtl check on E2's final netlist (R5, R6).
Each run names its commit.

Clean build M1
==============

M1 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 49c5c0f, whose ``build/`` did not exist: every stage from synthesis to
GDS, the ECO round included, then the sign-off command with every check and,
beside it, the project's own scripts. It started at 05:57 and each stage
ended as follows (the dated copies of the stage logs).

========= ==========  ==========================================================
Stage     Ended        Result
========= ==========  ==========================================================
synth     06:02        chip area 23,688 um2, the netlist of L2 byte for byte
floorplan 06:02
pdn       06:04        VDD and VSS connected (PSM-0040)
place     06:11        timing report identical to L2's
scan      06:12        chain list identical to L2's
cts       06:29        core_clk -1.2 ps setup, +8.8 ps hold; reports identical
groute    06:56        0 overflow, 965,988 um; guides identical to L2's
droute    08:28        33,328, 3,893, 2,790, 89, 10, 8, 8, 1, 1, 0 violations,
                       1 h 19 min, peak 40.9 GB; timing report identical
eco       09:20        1 leaf clock buffer moved, 103 ties, 123 slew buffers,
                       5 resized, 21 hold buffers; router 2,801, 324, 277, 0;
                       core_clk -0.5 ps setup, +5.0 ps hold; as E2
final     09:32        Vt swap, 668,342 fillers, GDS; core_clk +2.6 ps setup at
                       SS, +7.5 ps hold at FF; final netlist identical to E2's
sign-off  10:13        SIGNOFF OPEN after 2,353 s; own scripts all pass
========= ==========  ==========================================================

The sign-off command ran every check in the func and shift modes at SS, TT
and FF. Its verdict, from runs/excerpts/m1_signoff_summary.txt:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 1361 s
   PASS  slack        39 of 39 items passed, 1294 s
   PASS  clocks       28 of 28 items passed, 1692 s
   PASS  routing      6 of 6 items passed, 2353 s
   N/A   lock         (the lock folder was not found beside the clone, so nothing was compared)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dalkey_ddc (not signed off): 26 passed; open: rtl; not applicable:
     lock, frozen, antenna, rebuilt, levels, faults, record

The lock check found nothing to compare because the clone stood outside the
project's work folder; W3 ran it on the same locked limits and it passed. The
figures that record wrote equal those of W2 in runs/signoff.csv, so the file
did not change. rtl was then the pending tool item, with the same 2,144
registers and 256 macro inputs as W2 and W3.

The own scripts ran beside the sign-off command (run C22), and every one
passed: scan shift through all 11 chains, the four-state reset, clock tree
(core_clk insertion 312.8 ps and skew 61.9 ps at SS), lane timing (least
margin +71.4 ps, lane_b rise setup at SS), idle ratio (11.44% at SS, 8.32% at
TT), Vt mix (5.4% SLVT) and the 53 floorplan and scan rules.
runs/excerpts/m1_own_checks_summary.txt holds their tables. The exit status
of the make command itself was not kept: the sign-off command ended on
SIGNOFF OPEN, which exits 0, and every own script printed its pass line.

After M1, ``make -j3 views THREADS=8`` on 06076e9 in the same folder (run V1,
2 min 25 s) found every stage up to date and wrote the LEF abstract and the
Liberty views at SS, TT and FF.

Sign-off run W3
===============

W3 is the sign-off command on the final database and GDS of E2 (the same
inputs as W2), started by the ``make signoff`` recipe of 49c5c0f in the build
folder of L2. It was started by ``make -n signoff``: GNU make runs a recipe
line that names ``$(MAKE)`` even under ``-n``, so the sign-off command ran in
full, and the own checks' sub-make, which inherits ``-n``, only printed its
commands. W3 is therefore a sign-off run without own scripts. Its report.json, in
summary:

.. code-block:: text

   signoff 1.6d, SIGNOFF OPEN; 28 checks pass, 1 open, 5 N/A
   pass: lock design bench coverage mutants gatesim size equiv structure
         crossings placement macros grid routing power ir drc lvs corners
         parasitics slack clocks electrical sdc constrained exceptions
         goals record
   open: rtl (tool row), 2144 of 19444 registers, 256 of 1174 macro inputs
   n/a:  frozen antenna rebuilt levels faults
   figures: setup +2.568 ps (func SS), hold +7.533 ps (FF), power 104.09 mW,
            IR 0.70%, drc_violations 0 on 107 of 532 windows,
            router_violations 0, 121,830 placed cells, utilisation 54.67%

W3 repeats W2 check by check; record passes because runs/signoff.csv holds
W2's figures, which W3 reproduces.

Sign-off rtl check, runs R5 and R6
==================================

Runs R1 to R4 (record "Second pass") showed that the rtl check fails
on scan-stitched netlists and passes on the same netlist with every SI pin
moved back to its flop's D. R5 and R6 ask whether the case analysis of
``scan_en`` has a part in it. Both edit a copy of E2's final database and run
``signoff run --only rtl`` on a copy of the configuration whose ``files.odb``
names the copy, each with its own ``--out``, on commit 49c5c0f.

- R5: every SE pin of the 18,156 scan flops is moved onto the output of one
  added TIELOx1 cell; SI stays stitched. Every register's next state is then
  its D by construction, whatever the check's case analysis does.
- R6: every SI pin is moved onto its flop's D net; SE stays on scan_en.
  Every register's next state is again its D under ``scan_en = 0``.

.. code-block:: tcl

   # R5; R6 is the same loop with "[$inst findITerm SI] connect" to the D net
   set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] probe_se_tie]
   set net [odb::dbNet_create $block probe_se_zero]
   [$tie findITerm L] connect $net
   foreach inst [$block getInsts] {
       if {[string match SDF* [[$inst getMaster] getName]]} {
           set se [$inst findITerm SE]; $se disconnect; $se connect $net
       }
   }

====  ===========================================  ======================================
Run   Netlist                                      Result
====  ===========================================  ======================================
W3    E2 final, as routed                          open (fail on the tool row), 2,144 of
                                                   19,444 registers, 256 macro inputs
R5    E2 final, SE on a tie-low cell, SI stitched  FAIL, 4 of 6 items, 494 s: the same
                                                   2,144 registers and 256 macro inputs
R6    E2 final, SI on D, SE on scan_en             PASS, 6 of 6 items, 364 s
====  ===========================================  ======================================

The check's own lines in R5:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 494 s
     fail registers: 2144 of 19444 registers' next states differ from the RTL:
       u_sequencer.change_pending, u_sequencer.frequency_live,
       u_sequencer.live_pending, context_wake, freq_value[0] and 2139 more
     fail macros: 256 of 1174 macro inputs differ from the RTL:
       u_sequencer.u_context_b.u_macro/wd_in[0] ... and 251 more
     note: 1924 registers of the RTL have no partner:
       u_engine.u_hb1.g_multiply[3].partial_i[0][11] ... and 1919 more
     note: 44 registers of the final netlist have no partner:
       u_engine.u_hb3.g_select[0].g_operand[0].g_copy.select_replica[0] ...

R5 and R6 give every register the same next-state function, yet one fails
and the other passes, so the case analysis of ``scan_en`` has no part in the
failure: the result turns on which nets the SI pins load. Of the 1,924 RTL
registers without a partner, 1,880 have no flop of that name in the
synthesized netlist either (synthesis merged or removed them); the other 44
are the HB3 select replicas, which both netlists name. The check pairs such
registers in the netlists whose SI pins sit on D (R1, R3, R6) and not in the
stitched ones (R2, R4, R5, W0 to W3). The item stayed open as a tool item
until run R8 of the closure record listed the merged registers.

The scan-flop structure was also compared between the 2,122 failing scan
flops of W3 and the 16,034 passing ones, from E2's final netlist: every SE pin
of both groups reaches the scan_en port through buffers alone, and every SI
pin is driven by another scan flop's QN, directly or through one to four
buffers, in both groups. Nothing in the scan structure separates them.
