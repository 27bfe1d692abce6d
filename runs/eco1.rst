================================================================
ECO 1: register port at a core reset and shift-mode constraints
================================================================

.. sectnum::

Scope
=====

This record covers ECO 1, three repairs of the signed-off block made as a
functional patch of release 1.0's routed layout, and the runs that showed
each fault, checked each repair and built the patched layout. The frozen
RTL, constraints and flow scripts of release 1.0 were left as they are, so
that ``make`` still rebuilds the release, and the changes stand in
``eco/eco1/``.

Faults
======

Withdrawn request lost at a core reset
--------------------------------------

The interface specification performs a request that is withdrawn after its
take, and holds an open request over a core reset. In the release's
``cfg_port`` a core reset cleared ``request_toggle``, ``busy`` and
``cfg_ack`` at the ctl end, and the request was taken again only while
``cfg_req`` was still high. A withdrawn request left nothing at either end,
so it was never performed and never acknowledged.

The bench run ``withdrawn_reset`` (run WR1) takes a write of BATCH_THRESHOLD
at edge E0, withdraws it 1 ns later and asserts ``core_rst_n`` for its
minimum of 30 ns at 43 offsets from E0 - 10 ns to E0 + 29.95 ns. On the
release's RTL every point failed:

.. code-block:: text

   withdrawn write, core reset at E0 - 10.00 ns: 0 acknowledge rises (first at none), high at 0 c...
   withdrawn write: 36 of 36 held over the reset, 6 of 6 cleared by it and 1 of 1 at E0 + 20 ns failed
   BENCH FAIL withdrawn_reset: 43 of 43 withdrawn writes across a core reset were lost or acknowledged wrongly

Acknowledge withheld by an asynchronous term
--------------------------------------------

``finish`` included ``!ctl_core_reset_early``, the synchronizer's second
stage, which ``core_rst_n`` sets asynchronously. When the pin fell within the
setup and hold window of the edge that brought a read's answer, ``busy``,
``cfg_ack`` and 32 ``cfg_rdata`` flops took a term that changed at that edge.
The specification allows only the synchronizer flops to see the
asynchronous assertion. The new script ``check_reset_sync.tcl`` walks from
every asynchronous stage through logic to the flops that it reaches. On the
release's RTL (run RS1):

.. code-block:: text

   VIOLATION u_cfg_port.u_core_reset_ctl.sync_second -> u_cfg_port.cfg_ack pin D (rtl/cfg_port.sv:73.3)
   VIOLATION u_cfg_port.u_core_reset_ctl.sync_second -> u_cfg_port.busy pin D (rtl/cfg_port.sv:73.3)
   VIOLATION u_cfg_port.u_core_reset_ctl.sync_second -> u_cfg_port.cfg_rdata pin D (rtl/cfg_port.sv:73.3)
   violations: 3
   FAIL check_reset_sync

Registers behind the root gates untimed in shift
------------------------------------------------

The release's ``shift.sdc`` held ``scan_en`` at 1. Each root gate is an
ICGx1_ASAP7_75t_L with SE on ``scan_en``, and with SE at 1 the kit's Liberty
leaves the gate no arc that passes a rising edge, so OpenSTA clocks no
register behind a gate. The sign-off command mends that Liberty condition in
its own copy and timed these registers, but a timer that reads the block's
constraints with the kit's views does not. ``check_placed.tcl`` now also
reads the shift constraints, with the kit's SS Liberty, on the placed
database (run SC1):

.. code-block:: text

   mode shift, constraints/shift.sdc
   FAIL check_setup: see .../check_setup_shift_ci.rpt
   Warning: There are 31104 unconstrained endpoints.

Repairs
=======

The patch ``eco/eco1/eco1.patch`` is applied by make to a copy of ``rtl/``,
``tb/`` and ``constraints/`` under ``build/dalkey_ddc_eco1/src``.

- ``busy`` is cleared only by a ctl reset or the acknowledge. During a core
  reset ``request_toggle`` is held at ``busy``, and the core end's copy is
  cleared, so the core performs an open request once its own reset ends,
  withdrawn or not. No flop was added.
- ``finish`` is withheld by the registered reset, ``ctl_core_reset``.
  ``reset_sync`` no longer brings out its asynchronous stage, so no other
  module can use it. A reset that falls in the last ctl_clk cycle before an
  acknowledge is registered at that edge, so the acknowledge still rises and
  the reset then clears the write. The interface specification states both
  outcomes, and the bench checks both.
- ``shift.sdc`` holds SE at 1 on every scan flop and at 0 on every root
  clock gate, with the gate's enable free, which times the same CLK to GCLK
  arc. ``scan_en`` itself reaches only SE pins and is left free, so no case
  analysis conflicts with the port.

On ECO 1's sources the same three checks pass: ``withdrawn_reset`` passes
all 43 points (run WR1), ``check_reset_sync.tcl`` finds no violation in the
20 stages of the 10 synchronizers (RS1), and the shift mode's check_setup
is clean (SC1).

The patch by cone
=================

No tool computes a functional patch, and two flat syntheses share register
names but not gate or net names. The patched RTL was synthesized with the
release's script, and ABC then restructured logic far from the change: of
36,610 register and macro inputs, 1,034 have a different cone of gates, with
a chip area of 23,541.6 against 23,688.3 um2. So the changed registers are
taken from the RTL difference, and the equivalence check proves the list.

``eco/eco1/eco.tcl`` copies the fan-in cone of each changed register's D pin
from the patched netlist into the released database, down to registers,
ports and ties, and connects the D pin to it. It then removes the gates that
no longer drive anything, places the new cells with every other cell
locked, repairs hold in both modes, routes the nets whose pins changed,
fills and writes the views.

Trial on the scan database
--------------------------

Run ET1 ran the patch on the release's scan database, before any clock tree
or routing, and stopped after legalization:

.. code-block:: text

   changed registers: 76 of 18198
   gates in the changed cones: 252
   cells added: 252, dead cells removed: 172
   Total Placement Failures:          0
   max displacement           12.9 u

The sign-off equivalence check then compared that database and the
unpatched one with the patched netlist:

=====================  ============================================================
Database               equiv
=====================  ============================================================
patched (ET1)          PASS, 6 of 6 items
unpatched              FAIL at exactly the 76 listed registers: cfg_ack, 32
                       cfg_rdata, busy, 8 hold_address, 32 hold_wdata, hold_write,
                       request_toggle
=====================  ============================================================

Other checks of the patched sources
-----------------------------------

Run EF1 ran ``signoff run signoff/dalkey_ddc_eco1.toml --only
lock,design,bench,mutants,coverage`` on the patched sources (6 min 18 s at
five threads). Lock, design and every one of the 11 bench runs passed,
coverage passed, and mutants passed both bars with the one survivor that
the release also has (the AGC term that run AG1 proves changes no output).
Run EE1 ran ``signoff run signoff/dalkey_ddc_eco1.toml --early`` on the
release's placed database. Its first try failed ``constrained`` with
``input_delay/shift: 1 inputs have no set_input_delay: scan_en``, since the
port is no longer held in shift. scan_en now has the budget of a core_clk
input, and the run passes lock, placement, constrained (19 of 19),
exceptions and sdc (25 of 25).

Run ST1 is the new own check of the switch time on the engine's issue
stream, which the design review's ECO findings asked for. It measured 44
switches of 24 cycles (after a full slice, an early slice end, a lane reset
and a core reset), and a copy with the first incoming read one cycle late
fails at 25, also when the register's offset is lowered so that
SWITCH_TIME_MAX reads 24.

Release rebuilt and the ECO stage
=================================

Run B1 rebuilt release 1.0 from this commit's frozen sources with ``make
final THREADS=8`` into an empty build folder (3 h 33 min, 11:17 to 14:50).
Its reports equal those of N1 and REL1 at every stage that the run table
records: global route -1.3 ps, the detailed route's violations 33,314,
3,908, 2,868, 103, 4, 1, 1, 0 to -8.1 ps and -5.6 ps, the repair round's
router 2,701, 353, 298, 0 to +1.5 ps and +5.0 ps, and the final stage +1.5 ps
setup at SS and +7.5 ps hold at FF with 668,332 fillers.

Run EC1 is ``make eco1 THREADS=8`` on B1's final database (14:50 to 15:40).
The ECO stage took 48 min with a peak of 46.5 GB (GNU time), and the GDS
2 min. Its log:

.. code-block:: text

   released, shift
   clock       setup WNS  failing   hold WNS  failing
   core_clk       5480.7        0        7.5        0
   changed registers: 76 of 18198
   gates in the changed cones: 252
   cells added: 252, dead cells removed: 172
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0033] No hold violations found.
   Total Placement Failures:          0
   nets touched by the patch: 447, wires removed: 193
   router violations: 0

The router's counts after each iteration were 1,932, 187, 160, 5 and 0. Its
first iteration passes over the whole block, so its time and memory are
those of the release's repair round and not of the 447 touched nets. The
timing of the flow's extraction, before and after the patch:

=========  =====================  =====================  ======================
Clock      Setup at SS (ps)       Hold at FF (ps)        Shift hold at FF (ps)
           before / after         before / after         before / after
=========  =====================  =====================  ======================
core_clk   +1.5 / +1.6            +7.5 / +7.5            +7.5 / +7.5
fclk_a     +81.3 / +81.3          +11.8 / +11.8          +11.8 / +11.8
fclk_b     +71.4 / +71.4          +11.0 / +11.0          +11.0 / +11.0
ctl_clk    +4,019.7 / +4,129.6    +13.4 / +11.0          +13.4 / +11.0
=========  =====================  =====================  ======================

With the repaired shift constraints every register behind a root gate is
timed, and the released layout already met hold in that mode, because the
clock-tree and repair stages had freed scan_en for their shift-mode hold
repair. No repair was needed.

The sign-off command's frozen check on EC1 against B1's final database
(``--only frozen``) passed 7 of 7 items, with the 172 removed cells listed
under ``except``: 252 cells added, 172 removed, none resized or moved, and
714 nets rerouted. The ECO level's goals bound these figures at about 10%
above them.

Sign-off
========

Run W4 is ``signoff run signoff/dalkey_ddc_eco1.toml -j 8 --record`` on
EC1's final database and GDS (33 min, peak 15.5 GB). Run C25 is ``make -k
eco1-own-checks`` beside it. From runs/excerpts/w4_signoff_summary.txt:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 388 s
   PASS  gatesim      22 of 22 items passed, 690 s
   PASS  slack        39 of 39 items passed, 922 s
   PASS  drc          3 of 3 items passed, 1107 s
   PASS  rtl          6 of 6 items passed, 1243 s
   PASS  routing      6 of 6 items passed, 1976 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS dalkey_ddc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The following table compares W4 with the release run.

=================================  =================  =================
Figure                             REL1 (release)     W4 (ECO 1)
=================================  =================  =================
setup slack at SS                  +1.5 ps            +1.6 ps
hold slack at FF                   +7.5 ps            +7.5 ps
shift-mode setup slack at SS       not recorded       +669.7 ps
power at SS (estimate)             104.08 mW          104.08 mW
IR drop (estimate)                 0.70%              0.70%
synthesised cells                  116,737            115,373
placed standard cells              121,834            121,914
wire length                        755,960 um         759,486 um
timed endpoints                    75,076             75,077
=================================  =================  =================

C25 passed every script of the level: scan shift (11 of 11 chains),
four-state reset, clock tree (core_clk 313.5 ps, skew 62.8 ps at SS), lane
timing (least margin +71.4 ps), idle ratio (11.44% at SS), Vt mix (5.4%
SLVT), floorplan and scan rules (54 of 54), reset synchronizers and switch
time (runs/excerpts/w4_own_checks_summary.txt).

CI ran in a clone of commit 0adb74f, with ``make -k ci`` beside W4 (13 min):
both levels' function checks, the reset synchronizer and switch time checks,
the placed-design checks in both modes and both early runs passed.

Hand-off
========

``make views`` and ``make handoff`` wrote release 1.0's views and package,
with the release's ``shift.sdc``, after ECO 1 had signed off. They now take
ECO 1's final database, GDS and SPEF, its patched constraints, its sign-off
report and its own scripts' reports. ``liberty.tcl`` no longer sets SE at 0
on the root gates itself, because ECO 1's ``shift.sdc`` does. The new
``check_handoff.py`` holds the package to what the level signed off before
it is moved into place.

Run C26 ran ``make -k eco1-own-checks THREADS=8`` again on EC1's database
to give the package its reports (24 min, every script passing with C25's
figures). Run HE1 then wrote the views (``make -j4 views THREADS=8``,
3 min, six Liberty sessions of one corner and mode each) and the package
(``make handoff THREADS=8 HANDOFF_RUN=HE1``, 6 s). From
runs/excerpts/he1_handoff_manifest.txt:

.. code-block:: text

   level      dalkey_ddc_eco1
   run        HE1
   commit     1b04f08e778126fa46e67bddf628eae27cf7faae
   tree       clean
   database   89d77dce61f4fb22...  build/dalkey_ddc_eco1/final/dalkey_ddc.odb
   signoff    SIGNOFF PASS

The views were written on the work tree that became commit 078ca62. Their
stamp, copied into the package, lists the hashes of ``views.tcl``,
``liberty.tcl`` and ``settings.tcl``, which 1b04f08 holds unchanged. In the
shift views scan_en, test_mode and the reset pins have no arc, because the
mode holds every pin that they reach. Every scan port has one.

The hand-off check passed 20 of 20 items on HE1's package. Run HC1 gave it a
copy of that package holding release 1.0's GDS, DEF, SPEF, netlists
(written by ``views.tcl`` from the release's final database, the same sizes
as in REL1's package), constraints, views stamp and manifest header, as the
earlier target packed them. It failed 14 of 20 items
(runs/excerpts/he1_hc1_check_handoff.txt):

.. code-block:: text

   FAIL gds: dalkey_ddc.gds 2e2bfb71f7f0, build/dalkey_ddc_eco1/final/dalkey_ddc.gds 24503ad246c7
   FAIL shift_scan_en: case analysis on the scan_en port: ['set_case_analysis 1 [get_ports scan_en]']
   FAIL netlist dalkey_ddc.v: 121848 logic cells against 121928 in build/dalkey_ddc_eco1/final/dalkey_ddc.v,
        252 missing ['eco1_cell_1', ...], 172 extra ['_182834_', ...], 0 of another cell []
   FAIL check_handoff

``func.sdc``, which ECO 1 does not change, passed, as did the items that
read only the sign-off report and the level's own files. The check does not
read the Liberty views themselves. It ties them to the signed-off database,
SPEF and constraints through their stamp only.

Not run or not checked
======================

- B1's GDS was not compared with REL1's. The release level's sign-off ran
  again in MS1 and MS2, on later clean rebuilds (record "Both levels").
- DRC judged 107 of the 532 windows of ECO 1's GDS. No other draw ran.
- The ECO stage's route is not held: its first iteration passes over the
  whole block, and 714 nets were rerouted for 447 touched ones.
- The points of ``withdrawn_reset`` before the take rely on the port taking
  a request at an edge at which ``core_rst_n`` has been low for less than a
  cycle, which the interface specification leaves open ("may not take").
  The group after the edge ahead of the acknowledge cannot tell a write that
  was performed and then cleared from one that was never performed, since
  both read the reset value.
