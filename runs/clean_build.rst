==========================================================
Clean build: make signoff from an empty checkout, rtl check
==========================================================

.. sectnum::

Scope
=====

This record covers the first run of ``make signoff`` as one command from a
clean checkout (M1), the whole sign-off run W3 on the final database of E2,
and two more runs of the sign-off rtl check on E2's final netlist (R5, R6).
Each run names its commit.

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

Runs R1 to R4 (runs/layout_second_pass.rst) showed that the rtl check fails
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
stitched ones (R2, R4, R5, W0 to W3). The item stays open in signoff/pending
as a tool item.

The scan-flop structure was also compared between the 2,122 failing scan
flops of W3 and the 16,034 passing ones, from E2's final netlist: every SE pin
of both groups reaches the scan_en port through buffers alone, and every SI
pin is driven by another scan flop's QN, directly or through one to four
buffers, in both groups. Nothing in the scan structure separates them.
