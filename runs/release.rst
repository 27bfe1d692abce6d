==================================================
Release 1.0: release run REL1
==================================================

.. sectnum::

Scope
=====

This record covers the release run REL1 of commit ab67d48 and the DRC runs
DS5 to DS8 that ran beside it. REL1 is the three commands that the release
needs, on one build, from a fresh clone of ab67d48 laid beside the locked
limits with an empty build folder:

- ``make signoff THREADS=8 SIGNOFF_ARGS=--record``;
- ``make handoff THREADS=8 HANDOFF_RUN=REL1``;
- ``signoff run signoff/dalkey_ddc.toml --release`` with its own ``--out``.

The last two started together once the first had ended. Between a10b5b6, the
commit of N1, and ab67d48 the commits changed the shift-mode Liberty session,
the Makefile's picture and view targets, runs/signoff.csv as N1 wrote it, and
documents. No flow stage script, setting, constraint, RTL or testbench file
changed.

make signoff
============

The run started at 17:22. Each stage ended as the following table gives (the
dated copies of the stage logs).

========= ==========  ==========================================================
Stage     Ended        Result
========= ==========  ==========================================================
synth     17:26        N1's netlist byte for byte
floorplan 17:27        frozen outline, 660 rows; database byte-identical to N1's
pdn       17:29        VDD and VSS connected (PSM-0040)
place     17:35        timing reports byte-identical to N1's
scan      17:36        chain list identical to N1's
cts       17:51        every report byte-identical to N1's
groute    18:15        every report byte-identical to N1's
droute    19:54        33,314, 3,908, 2,868, 103, 4, 1, 1, 0 violations, as N1;
                       routed DEF and reports byte-identical to N1's
eco       20:54        every report byte-identical to N1's
final     21:10        DEF, netlist, timing report and picture byte-identical
                       to N1's; GDS equal to N1's apart from its date fields
sign-off  22:06        SIGNOFF PASS; own scripts all pass; make exit status 0
========= ==========  ==========================================================

REL1 rebuilt N1's design exactly. Of the 120 figures of the sign-off
report, 119 are equal to N1's, and the one that differs is the run time of
an RTL simulation (4.39 s against 4.30 s). The file runs/signoff.csv that
record wrote is equal to the committed one, so the work tree stayed clean.
The GDS was compared record by record with the date fields of its library
and structure headers blanked, and it is equal to N1's. The whole command
took 4 h 44 min, against N1's 4 h 35 min. DRC runs with six threads shared
the machine in its first hour (section `DRC windows (DS5 to DS8)`_).

The sign-off command ran every check in the func and shift modes at SS, TT
and FF. Its verdict, from runs/excerpts/rel1_signoff_summary.txt:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 1599 s
   PASS  drc          3 of 3 items passed, 1707 s
   PASS  rtl          6 of 6 items passed, 1899 s
   PASS  ir           2 of 2 items passed, 2211 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalkey_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project scripts ran beside it, and
runs/excerpts/rel1_own_checks_summary.txt holds their tables. Every one
passed, and their log equals C23's apart from the name of the work folder. The AGC mutant proof ended in "Induction step
proven".

make handoff
============

``make handoff THREADS=8 HANDOFF_RUN=REL1`` started at 22:06, beside the
release run, and ended at 22:21 with exit status 0. It wrote the views from
REL1's final database (the LEF, both netlists and the six Liberty views, one
corner and mode a session) and assembled the package in
``build/dalkey_ddc/handoff/``. It printed:

.. code-block:: text

   sign-off SIGNOFF PASS, 34 checks
   constraints constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl
   run REL1, commit ab67d489a751, tree clean
   floorplan          54 passed, 0 failed
   wrote build/dalkey_ddc/handoff: 54 files, 632M

Every own script's line in that summary read PASS.
runs/excerpts/rel1_handoff_manifest.txt holds the manifest's header and the
size of every file of the package. The package itself is built, not
committed.

Release bars
============

``signoff run signoff/dalkey_ddc.toml --release --out
/var/cache/dalkey_rel1_release`` ran on REL1's build from 22:06 to 22:50, with
exit status 0. It ran every check again with the release bars, and record
compared the run's figures with runs/signoff.csv. Its lines, from
runs/excerpts/rel1_release_summary.txt:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  rtl          6 of 6 items passed, 1235 s
   PASS  slack        39 of 39 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1490 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dalkey_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` the verdict is SIGNOFF PASS, so no check failed and
nothing was open. The faults check had nothing to judge, because the
configuration lists no fault of the project's own. The DRC draw of this run
added no window to the 288 of section `DRC windows (DS5 to DS8)`_.

DRC windows (DS5 to DS8)
========================

The drc check ran on N1's GDS with seeds 6 to 9, each with its own ``--out``
and three threads, beside the first stages of REL1 (runs DS5 to DS8). Each
run checked 107 of the die's 532 windows and passed, with no judged marker.
Two more draws, with seeds 10 and 11, were stopped unfinished before REL1's
detailed route, to keep its memory free, and gave no result. The following
table gives the draws on N1's GDS.

=====  ========  =======================  ===================
Run    Seed      Time                     Judged markers
=====  ========  =======================  ===================
N1     default   1,445 s                  0
DS5    6         1,788 s                  0
DS6    7         1,835 s                  0
DS7    8         1,913 s                  0
DS8    9         1,839 s                  0
=====  ========  =======================  ===================

Together these five draws covered 288 distinct windows of 532 (54%) on N1's
GDS, which REL1 wrote again (section `make signoff`_). With the five draws on M1's GDS (closure record, DRC
windows), whose routing differs in detail, 362 window positions were checked
on one of the two layouts, and 170 on neither.

Open items
==========

The open items of the release, each with its reason, are listed in the
README, section Release 1.0.
