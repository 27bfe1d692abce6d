==========================================================
Runs P6 to P8: replicated controls and a second repair
==========================================================

Cause and fix
=============

Runs P1 to P5 showed single registers that drove whole delay lines and
multiplier arrays, and a path from the output buffers' occupancy through the
scheduler. For P6 the RTL was changed at those causes: every control register
now drives at most about 32 loads, through copies named ``*replica*`` that the
synthesis script keeps apart, the scheduler takes registered room and
not-empty terms, and every backlog bank read port feeds its own register.
HB1_TAPS was set to 15 at the same time (specification, Halfband decimators).

P6 missed core_clk by 84.1 ps with 814 failing endpoints. The repair log
showed that ``repair_timing`` had reached -68 ps and that legalization gave
back about 16 ps. For P7 the placement script repairs timing a second time on
the legal placement and legalizes the moved cells again:

.. code-block:: text

   Iter  | Resized | Inserted |    WNS   |   EnTNS   | Viol
      0* |       0 |        0 |  -84.139 | -26328.3  |  815
   final |    2945 |      794 |  -62.126 |   -611.2  |   20

P7 was run with ``openroad -exit flow/place.tcl`` on the P6 power-grid
database, because the control-path RTL in the work tree had changed since P6
was synthesized; the script was the committed one apart from a second,
lower-resolution picture that was dropped afterwards.

What remains is the multiplier partial-product stage of HB2 and HB3, whose
first register stage holds about 35 gate levels in SLVT cells (the excerpt
``excerpts/p7_worst_setup_path.txt``). Closing the last 13 ps needs that stage
split again in the RTL, with the unit's positions kept.

Results
=======

The following table compares the runs.

====  ==========  =========  ========  ==============  ===========  =====
Run   WNS (ps)    TNS (ns)   Failing   Instances       Utilization  SLVT
====  ==========  =========  ========  ==============  ===========  =====
P5    -272.8      -362.3     2,933     116,367         53.3%        9.3%
P6    -84.1       -26.2      814       not recorded    53%          n/a
P7    -63.4       -0.65      35        116,895         54%          13.8%
P8    -89.5       -14.9      569       not recorded    54%          n/a
====  ==========  =========  ========  ==============  ===========  =====

Instances count standard cells, 4,906 taps and 14 macros. The lane clocks
passed in P7 (fclk_a +72.9 ps, fclk_b +76.7 ps), ctl_clk by 4.0 ns, and the
worst hold at SS with ideal clocks was +22.2 ps. The bar for this stage,
-50 ps at SS before routing, is missed by 13.4 ps.

Run P8
======

The floorplan check on the P7 database failed 10 of its 45 items: with 646
rows, ``place_macro`` snapped the north-band macros 36 nm above the core top,
and the channel checks that depend on the band edge failed with them. The
floorplan script now takes the nearest even row count for which a trial
placement lands flush (644 rows). P8 is the whole flow, ``make place``, from a
clean clone of commit 6902ad9, as CI runs it. It missed core_clk by 89.5 ps
(569 endpoints), 26 ps worse than P7. The second repair ended at -87.8 ps on
the Farrow Horner stage (``a1_value`` to ``a0_partial_high``) and the HB3
partial products, the same class of path as in P7. The difference comes from
the smaller core and the changed control RTL, and was not analysed further.
On P8 the floorplan check passed 45 of 45 items and the placed-design check
of CI passed. The backlog change of commit a5dfd3b came after P8 and has not been placed
by the project's flow.

Not run
=======

Clock tree, routing, FF-corner timing, IR drop, DRC and LVS were not run on
these databases.
