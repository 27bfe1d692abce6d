=======================================================================
Both levels: make signoff from a clean checkout (MK1, MS1, MS2)
=======================================================================

.. sectnum::

Scope
=====

This record covers runs of commits fca27fe, 1ee7477 and cfb1aab:

- MK1, the stage stamps of the Makefile read by several makes at once, with
  the stamp rule of commit 11a9e15 and with that of fca27fe;
- MS1, ``make signoff THREADS=8`` as one command in a fresh clone of
  fca27fe, laid beside the locked limits, with an empty build folder: the
  release's flow to GDS, ECO 1 on its final database, the sign-off command
  on both levels and the project's own scripts of both levels;
- W6, ``signoff run signoff/dalkey_ddc_eco1.toml -j 8`` on MS1's build, in
  the same clone at 1ee7477;
- MS2, ``make signoff THREADS=8`` as one command in a fresh clone of
  cfb1aab, laid beside the locked limits, with an empty build folder: the
  recipe of 1ee7477 from start to end.

Between 11a9e15 and 1ee7477 only the Makefile changed: its stamp rule and
the recipe of ``make signoff``. Between 1ee7477 and cfb1aab only documents
and report excerpts changed. No flow stage script, setting, constraint,
RTL, testbench, patch or sign-off configuration changed, and the content of
every stamp is the same as before.

How make signoff runs the checks
================================

Once the release's GDS and ECO 1's GDS are built, the recipe of ``make
signoff`` (commit 1ee7477) runs two chains side by side:

- ``signoff run signoff/dalkey_ddc.toml -j 7``, then ``signoff run
  signoff/dalkey_ddc_eco1.toml -j 7``;
- ``make -k own-checks``, then ``make -k eco1-own-checks``.

A sign-off run of this block peaks near 16 GB (W4: 15.5 GB), so one runs at
a time, beside one make of own checks. This is the pairing of REL1 and of W4
with C25. The makes of the own checks are started with ``-o`` for the
release's final database, ECO 1's final database and ECO 1's patched
sources, so they take these as built and read no stage stamp. A stage's
stamp writes its new hashes to a file of its own (``mktemp``) and renames it
over the stamp in one step, so makes that read one stamp at once share no
file.

Stamps read at once (MK1)
=========================

MK1 copied the Makefile of 11a9e15 and that of fca27fe into a clone and ran
the stamp of the synthesis stage in a scratch build folder, four makes at
once, 100 times for each file. The loop:

.. code-block:: bash

   b=/tmp/mkrace/build/dalkey_ddc
   make -s -f $mf BUILD=$b $b/synth/inputs.sha          # first stamp
   for i in $(seq 100); do
     for j in 1 2 3 4; do make -s -f $mf BUILD=$b $b/synth/inputs.sha > out$j 2>&1 & done
     for j in 1 2 3 4; do wait -n || fail=$((fail+1)); done
     changed=$((changed + $(cat out? | grep -c "inputs changed")))
     test -s $b/synth/inputs.sha || { gone=$((gone+1)); make -s -f $mf BUILD=$b $b/synth/inputs.sha; }
   done

No input changed during the loop, so every make should have found the stamp
unchanged. The results of two passes:

==============  ===============  ========================  ========================
Stamp rule      Makes failed     False "inputs changed"    Rounds that deleted
                (of 400)                                   the stamp
==============  ===============  ========================  ========================
11a9e15         229; 209         58; 73                    not counted; 40
fca27fe         0; 0             0; 0                      0; 0
==============  ===============  ========================  ========================

With the rule of 11a9e15 the failing makes printed ``mv: cannot stat
'.../synth/inputs.sha.new': No such file or directory``. A false "inputs
changed" gives the stamp a new date, so a make that prints it also runs the
stage again. ``make -n`` with the ``-o`` options of the recipe lists only
the check commands for ``check-vt-mix``, ``eco1-check-vt-mix`` and
``eco1-check-reset-sync``, and no stamp.

Clean build of both levels (MS1)
================================

MS1 ran in a fresh clone of fca27fe at a folder beside the locked limits,
whose ``build/`` was a link to an empty folder. It started at 07:40:53.
Each stage ended as the following table gives (the dated copies of the stage
logs).

========= ==========  ==========================================================
Stage     Ended        Result
========= ==========  ==========================================================
synth     07:43        chip area 23,688 um2
floorplan 07:43        frozen outline, 660 rows
pdn       07:44        VDD and VSS connected (PSM-0040)
place     07:48        core_clk 0.0 ps, 25,463 um2, 53% utilization
scan      07:49        11 chains, 18,156 scan flops
cts       07:58        core_clk -1.2 ps setup, +8.8 ps hold
groute    08:11        core_clk -1.3 ps setup, +4.2 ps hold, as B1
droute    09:13        33,314, 3,908, 2,868, 103, 4, 1, 1, 0 violations, as
                       N1, REL1 and B1; core_clk -8.1 ps, -5.6 ps
eco       09:53        router 2,701, 353, 298, 0; core_clk +1.5 ps setup,
                       +5.0 ps hold, as B1
final     10:03        668,332 fillers; core_clk +1.5 ps setup at SS, +7.5 ps
                       hold at FF, as B1; GDS
eco1      10:51        76 changed registers, 252 cells added, 172 removed,
                       447 nets touched; router 1,932, 187, 160, 5, 0;
                       core_clk +1.6 ps setup, +7.5 ps hold, as EC1; 45 min,
                       peak 46.1 GB (GNU time); GDS
sign-off  11:26        release: SIGNOFF PASS; ECO 1: killed, no verdict; own
                       scripts of both levels all pass; make exit status 2
========= ==========  ==========================================================

MS1 ran the recipe of fca27fe, in which the two sign-off runs and the two
makes of own checks all ran at once. The release level's run (W5) ended on
"SIGNOFF PASS dalkey_ddc: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults" (runs/excerpts/ms1_signoff_summary.txt), with lock 2 of 2, slack 39 of 39, drc 3 of 3, rtl
6 of 6 and record 21 of 21 (its figures within the bars of
runs/signoff.csv). Its figures: setup slack +1.526 ps, hold slack +7.533 ps,
104.08 mW, 116,737 synthesised cells, 755,960 um of wire, as REL1.

ECO 1's run passed 28 checks, up to and including ir (1,543 s), and then the
kernel's OOM killer ended its process (12.0 GB resident, kernel log at
11:20), with both sign-off runs and the own checks on the machine's 47 GB.
Its log has no verdict line, and make exited with status 2. The recipe of
1ee7477 runs one sign-off at a time for this reason. MS1 did not rebuild
ECO 1's level on a stamp: no stage ran under the sign-off runs, and the
makes of the own checks printed no stamp error.

Every own script of both levels passed (C27 for the release, with REL1's
figures, and C28 for ECO 1, with C25's; runs/excerpts/ms1_own_checks_summary.txt):
scan shift 11 of 11 chains, four-state reset,
clock tree (ECO 1: core_clk 313.5 ps, skew 62.8 ps at SS), lane timing,
idle ratio (ECO 1: 11.44% at SS, 8.32% at TT; release: 11.43%), Vt mix
(5.4% SLVT),
floorplan and scan rules 54 of 54, the AGC mutant proof ("Induction step
proven: SUCCESS!" at length 3), reset synchronizers (ECO 1: 10 instances,
0 violations) and switch time (24 cycles). The lines "Induction step failed.
Incrementing induction length." come from that proof as it lengthens its
induction, and are not failures.

The whole command took 3 h 45 min 53 s, with a peak of 46.1 GB in ECO 1's
stage.

ECO 1's sign-off on MS1's build (W6)
====================================

W6 is ``signoff run signoff/dalkey_ddc_eco1.toml -j 8`` on MS1's build at
commit 1ee7477, started at 14:15, alone on the machine apart from CI.

It ended at 14:49 after 33 min 15 s, with a peak of 16.5 GB (GNU time) and
exit status 0, on "SIGNOFF PASS dalkey_ddc_eco1: 30 passed; not applicable:
antenna, rebuilt, levels, faults" (runs/excerpts/w6_signoff_summary.txt).
Frozen passed 7 of 7 against MS1's release database, goals 7 of 7, slack 39
of 39, rtl and equiv 6 of 6, routing 6 of 6, and record 21 of 21 against
runs/signoff.csv. Its figures equal W4's: setup slack +1.618 ps, hold slack
+7.533 ps, 104.08 mW, 115,373 synthesised cells, 759,486 um of wire.

So on one clean build both levels have a SIGNOFF PASS: the release in MS1
(W5) and ECO 1 in W6. Only W6 ran outside ``make signoff``.

Both levels in one command (MS2)
================================

MS2 ran ``make signoff THREADS=8`` in a fresh clone of cfb1aab at a folder
beside the locked limits, whose ``build/`` was a link to an empty folder,
under GNU time. Nothing else ran on the machine. It started at 15:58:46.
Each stage ended as the following table gives (the dated copies of the
stage logs, made as each stage ends, and the dates of the check logs).

========= ==========  ==========================================================
Stage     Ended        Result
========= ==========  ==========================================================
synth     16:01        chip area 23,688 um2
floorplan 16:01
pdn       16:02
place     16:06        25,463 um2, 53% utilization
scan      16:07
cts       16:16
groute    16:30
droute    17:31        33,314, 3,908, 2,868, 103, 4, 1, 1, 0 violations, as
                       MS1
eco       18:12        router 2,701, 353, 298, 0; core_clk +1.5 ps setup,
                       +5.0 ps hold, as MS1
final     18:21        668,332 fillers; core_clk +1.5 ps setup at SS, +7.5 ps
                       hold at FF, as MS1; GDS at 18:21:59
eco1      19:09        76 of 18,198 registers changed, 252 cells added, 172
                       removed, 447 nets touched; router 1,932, 187, 160, 5,
                       0; core_clk +1.6 ps setup, +7.5 ps hold, as MS1 and
                       EC1; 44 min 43 s, peak 46.5 GB (GNU time); GDS at
                       19:09:28
sign-off  20:09        release: SIGNOFF PASS (W7, 19:40); ECO 1: SIGNOFF
                       PASS (W8, 20:09); own scripts of both levels all pass
                       (C29, C30); make exit status 0
========= ==========  ==========================================================

The two sign-off runs ran one after the other, beside the two makes of own
scripts, one after the other (runs/excerpts/ms2_signoff_summary.txt):

- W7, the release level, ended at 19:40 on "SIGNOFF PASS dalkey_ddc: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults", with
  lock 2 of 2, slack 39 of 39, drc 3 of 3, rtl 6 of 6, routing 6 of 6 and
  record 21 of 21 against runs/signoff.csv. Its figures equal MS1's (W5) and
  REL1's: setup slack +1.526 ps, hold slack +7.533 ps, 104.08 mW, 116,737
  synthesised cells, 755,960 um of wire.
- W8, ECO 1's level, ended at 20:09 on "SIGNOFF PASS dalkey_ddc_eco1: 30
  passed; not applicable: antenna, rebuilt, levels, faults", with frozen 7
  of 7 against MS2's release database, goals 7 of 7, slack 39 of 39, rtl and
  equiv 6 of 6, routing 6 of 6 and record 21 of 21. Its figures equal W6's
  and W4's: setup slack +1.618 ps, hold slack +7.533 ps, 104.08 mW, 115,373
  synthesised cells, 759,486 um of wire.
- C29 and C30, the own scripts of the release and of ECO 1: every one passed.
  Their pass lines and figures are the same, line for line, as MS1's (C27
  and C28; runs/excerpts/ms2_own_checks_summary.txt).

No stage ran again under the sign-off runs, and make printed no stamp error.
The whole command took 4 h 11 min 4 s, with a peak of 46.5 GB (GNU time, in
ECO 1's stage), and exited with status 0.

MS2's DEF and netlist files of both levels are byte for byte those of MS1.
The SPEF files differ only in their ``*DATE`` line. The GDS files differ in
the dates of the library and structure headers; read record by record with
those date fields left out (a short script outside the repository), MS2's
GDS files equal MS1's.

MS2 took 25 min longer than MS1 (3 h 46 min). Its stages took 3 h 11 min to
ECO 1's GDS, as MS1's did; the two sign-off runs in sequence took 60 min,
where MS1 ran them at once.

Not run
=======

- The release level's ``--release`` bars on the builds of MS1 and MS2.
