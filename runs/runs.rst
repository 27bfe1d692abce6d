==========================================================
Dalkey-DDC receive channelizer: implementation runs
==========================================================

.. sectnum::

Runs
====

The following table lists every implementation run that decided something.
Timing is at SS with ideal clocks, 5% derates and the specification's
uncertainties. Overflow and DRC need a routed design, so they are "n/a"
before routing, as are figures that a run did not record. Area is the
placed design area that OpenROAD reports, macros included. The records give the cause and fix of each group.

====  ==========  ======  =========  ========  =========  ======  ========  ===============  ======================================
Run   Commit      Stage   WNS (ps)   TNS (ns)  Hold (ps)  Ovfl    DRC       Area (um2)       Note
====  ==========  ======  =========  ========  =========  ======  ========  ===============  ======================================
P1    before      place   -711.5     -798.1    n/a        n/a     n/a       n/a              ABC buffer chains
      c725fa6
P2    c725fa6     place   -920.9     -2,197.8  n/a        n/a     n/a       23,950 design    merged swap registers, slew chains
P3    c725fa6     place   -282.8     -355.0    n/a        n/a     n/a       24,392 design    fanout limit and repair_timing
P4    c725fa6     place   -257.3     -311.1    n/a        n/a     n/a       24,310 design    engine RTL changing during the run
P5    c725fa6     place   -272.8     -362.3    +22.7      n/a     n/a       n/a              engine RTL changing during the run
P6    7744e2f     place   -84.1      -26.2     n/a        n/a     n/a       n/a              replicated controls, HB1_TAPS 15
P7    7744e2f     place   -63.4      -0.65     +22.2      n/a     n/a       24,424 design    second repair after legalization
P8    6902ad9     place   -89.5      -14.9     n/a        n/a     n/a       24,417 design    clean clone, 644 rows, flush macros
P9    e26311b     place   -58.0      -1.57     +22.6      n/a     n/a       24,543 design    backlog write index registered
P10   8da2ddc+    place   0.0        0.0       +22.3      n/a     n/a       25,463 design    multipliers in chunks of 4 to 6 bits
P11   41785af     place   0.0        0.0       +22.3      n/a     n/a       25,463 design    as P10, make place, 8 threads
P12   968a565     place   0.0        0.0       +22.3      n/a     n/a       25,463 design    P11 rebuilt from an empty build
L1    968a565     cts     -1.2       -0.003    +9.8       n/a     n/a       n/a              clock trees on the P12 build
L1    968a565     groute  -2.6       -0.019    +9.3       0       n/a       26,038 design    after repair at global route
L1    6b81dbb     droute  -15.2      -0.040    -8.7       0       67,838    26,038 design    router stopped after iteration 0
L1    e77b1c0     final   -7.1       -0.026    +4.2       0       67,838    26,038 design    Vt swap and filler, no ECO round
G1    16ec04f     groute  -1.4       -0.007    +10.0      0       n/a       26,007 design    two-column rail stacks, taps at 25 ps
L2    7eb3a8f     cts     -1.2       -0.003    +8.8       n/a     n/a       n/a              SRAM taps trimmed to 22 ps at FF
L2    7eb3a8f     groute  -1.3       -0.003    +4.2       0       n/a       26,027 design    after repair at global route
L2    1510b91     droute  -9.1       -0.018    -5.6       0       0         26,027 design    router converged after 10 iterations
L2    d49b470     eco     -0.0       -0.000    +5.0       0       0         26,042 design    ties, slew, setup and hold repair
L2    eca9a7b     final   +2.6       0.0       +7.5       0       0         26,042 design    setup and slew repair around Vt swap
E2    987e105     eco     -0.5       n/a       +5.0       0       0         26,042 design    ECO round again, leaf buffer moved
E2    987e105     final   +2.6       0.0       +7.5       0       0         26,042 design    final stage on E2, judged by W2, W3
M1    49c5c0f     final   +2.6       0.0       +7.5       0       0         26,042 design    make signoff from a clean checkout
N1    a10b5b6     droute  -8.1       -0.016    -5.6       0       0         n/a              frozen outline, router converged in 8
N1    a10b5b6     eco     +1.5       0.0       +5.0       0       0         n/a              21 hold buffers, router 2,701 to 0
N1    a10b5b6     final   +1.5       0.0       +7.5       0       0         26,042 design    make signoff, clean checkout, by lock
REL1  ab67d48     final   +1.5       0.0       +7.5       0       0         26,042 design    release run, N1's design byte for byte
B1    be084a5     droute  -8.1       -0.016    -5.6       0       0         n/a              release rebuilt to final, as N1
B1    be084a5     eco     +1.5       0.0       +5.0       0       0         n/a              as N1, router 2,701 to 0
B1    be084a5     final   +1.5       0.0       +7.5       0       0         26,042 design    as N1; start of ECO 1
EC1   0adb74f     eco1    +1.6       0.0       +7.5       0       0         26,047 design    ECO 1 patch, router 1,932 to 0
MS1   fca27fe     final   +1.5       0.0       +7.5       0       0         26,042 design    make signoff, clean checkout, as B1
MS1   fca27fe     eco1    +1.6       0.0       +7.5       0       0         26,047 design    as EC1, router 1,932 to 0
MS2   cfb1aab     final   +1.5       0.0       +7.5       0       0         26,042 design    make signoff, clean checkout, as MS1
MS2   cfb1aab     eco1    +1.6       0.0       +7.5       0       0         26,047 design    as MS1, router 1,932 to 0
====  ==========  ======  =========  ========  =========  ======  ========  ===============  ======================================

A commit with a plus sign means the run used that commit's work tree with
flow edits that a later commit added. The record of the run names them.

From L1 on, hold is at FF with routed parasitics, and DRC is the router's
marker count. Runs X1, D1, D2, CT1, R1 to R6, E0 and V1 changed no placed or
routed figure, and their results stand in the records of section Records.

The function runs of the sign-off command are listed below. F1 to F3 ran
``signoff run --only lock,design,bench`` (F2 also coverage and mutants).

====  ==========  =========================================================
Run   Commit      Result
====  ==========  =========================================================
F1    c725fa6     bench 14 of 16: lane_clock and switching failed
F2    7fb55a8     bench 16 of 16; coverage 99.32% lines and branches;
                  mutants 29 of 30 overall, 19 of 20 control
F3    7744e2f     bench 16 of 16, HB1_TAPS 15
F4    fca6f71     bench 16 of 16; mutants 29 of 30 overall, 19 of 20
                  control (upper interval clamp now caught); run on the
                  work tree with uncommitted control-path edits
F5    6902ad9     bench 16 of 16
F6    6902ad9     bench 16 of 16; coverage 99.38% lines, 99.36% branches;
                  mutants 28 of 30 overall, 20 of 20 control
F7    41785af     bench 16 of 16; coverage 99.40% lines, 99.36% branches;
                  mutants 29 of 30 overall, 20 of 20 control (the
                  sequencer's B slice-end term is now caught)
SL1   a10b5b6     bench 16 of 16 with the full slice of B checked for
                  exactly 1,002 samples; an RTL copy whose slice count
                  starts at 1 fails with 1,001
AG1   a10b5b6     ``scripts/agc_mutant_equiv.sh``: the AGC survivor is
                  proved equal to the design at every port and in the
                  saved context word (induction at depth 3, 62 s); two
                  mutations that change behaviour fail
WR1   10ce41a     bench run withdrawn_reset (43 core-reset offsets around
                  a withdrawn write): 43 of 43 fail on the release's RTL
                  (no acknowledge, the write lost), all pass on ECO 1's
EF1   10ce41a     ECO 1 level: lock, design, bench 17 of 17; coverage
                  99.40% lines, 99.36% branches; mutants 29 of 30 overall,
                  20 of 20 control (the AGC survivor of AG1); 6 min 18 s
====  ==========  =========================================================

The trial runs of the sign-off command on a database before routing are
listed below. Each used a copy of the configuration with ``files.odb`` set to
the named database, so the final netlist that the checks read is that
database's netlist.

====  ==========  =========================================================
Run   Commit      Result
====  ==========  =========================================================
T1    968a565     ``--only size,gatesim,equiv,rtl,structure,crossings`` on
                  the placed database of P12: size, equiv, rtl and gatesim
                  (20 of 20, synthesized and placed netlists, three random
                  starts and all ones) pass; structure fails on the 11
                  scan ports, which are stitched only in the scan stage;
                  crossings fails 5 of 8 items, because the synchroniser
                  entries named the RTL signals rather than the registers
                  of the netlist and the shift-mode reset entry matched
                  nothing (shift mode is not searched)
T2    c8188e3     ``--only crossings`` on the same database with the
                  entries renamed and the shift-mode entry removed: 8 of 8
====  ==========  =========================================================

The runs below read the final database of M1 and settled the items left
open after it (the closure record).

====  ==========  =========================================================
Run   Commit      Result
====  ==========  =========================================================
R7    49c5c0f+    ``--only rtl`` with every bus of the points list that has
                  an unpartnered RTL bit under ``[[retimed]]``: pass, 92
                  compare points on random runs
R8    49c5c0f+    ``--only rtl`` with the buses from which synthesis merged
                  or removed 1,880 bits under ``[[retimed]]``: pass, 18,938
                  of 18,938 registers and 1,174 of 1,174 macro inputs
                  proved; the list went into the configuration
Q1    49c5c0f     gate-level replay of the final netlist against the RTL
                  at the points of the rtl check, 13 testbench runs: no
                  differing cycle
PX1   49c5c0f     the 64 unannotated drivers of the final SPEF are the
                  unused upper read bits of the backlog macros, nets with
                  no load and no wire
OL1   a10b5b6     floorplan, pdn and place stages with the frozen outline
                  on M1's netlist: placed reports byte-identical to M1's,
                  every non-tap instance in place; the outline rule fails
                  on a die widened by 0.54 um
DS1   49c5c0f     ``--only drc --seed 2``: 107 windows, pass, no judged
                  marker (1,406 s)
DS2   49c5c0f     ``--only drc --seed 3``: as DS1 (1,427 s)
DS3   49c5c0f     ``--only drc --seed 4``: as DS1 (1,302 s)
DS4   49c5c0f     ``--only drc --seed 5``: as DS1 (1,331 s); M1 and DS1 to DS4
                  together covered 309 of the 532 windows
H1    a10b5b6+    ``make handoff`` on a copy of M1's build, with the
                  shift-mode clock-gate setting of flow/liberty.tcl: every
                  view written in 13 min 27 s, then the assembly stopped on
                  "changed since sign-off: tb/dalkey_ddc_tb.sv", since M1's
                  sign-off read the earlier testbench; with that file
                  restored in the copy, 53 files (632 MB) in 3 s
DS5   a10b5b6     ``--only drc --seed 6 -j 3`` on N1's GDS: 107 windows,
                  pass, no judged marker (1,788 s)
DS6   a10b5b6     ``--only drc --seed 7 -j 3``: as DS5 (1,835 s)
DS7   a10b5b6     ``--only drc --seed 8 -j 3``: as DS5 (1,913 s)
DS8   a10b5b6     ``--only drc --seed 9 -j 3``: as DS5 (1,839 s); N1 and DS5
                  to DS8 together covered 288 of the 532 windows of N1's
                  GDS, which REL1 wrote again (release record)
RS1   10ce41a     ``check_reset_sync.tcl``: the release's RTL fails (the
                  core reset synchronizer's second stage reaches busy,
                  cfg_ack and cfg_rdata), ECO 1's passes (20 stages of 10
                  synchronizers, no violation)
SC1   20d9d38     ``check_placed.tcl`` in the shift mode on the release's
                  placed database with the kit's SS Liberty: 31,104
                  unconstrained endpoints with the release's shift
                  constraints, check_setup clean with ECO 1's
ET1   10ce41a     ECO 1's patch on the release's scan database, stopped
                  after legalization: 252 cells added, 172 removed;
                  sign-off equiv against the patched netlist passes 6 of
                  6, and the unpatched database fails it at exactly the
                  76 changed registers
EE1   20d9d38     ``signoff run --early`` of the ECO 1 level on the
                  release's placed database: lock, placement,
                  constrained, exceptions and sdc pass (the first try
                  failed on scan_en without an input delay in shift)
ST1   0e54dca     ``scripts/switch_time.sh``: 44 switches of 24 cycles on
                  the engine's issue stream; a copy with the first
                  incoming read one cycle late fails at 25
====  ==========  =========================================================

The whole runs of the sign-off command are listed below.

====  ==========  =========================================================
Run   Commit      Result
====  ==========  =========================================================
MS2   cfb1aab     ``make signoff THREADS=8`` on a clean checkout beside
                  the locked limits (4 h 11 min, exit 0): the release
                  level's run W7 SIGNOFF PASS, 29 checks, and ECO 1's run
                  W8 SIGNOFF PASS, 30 checks, one after the other, record
                  21 of 21 each, MS1's and W6's figures (record "Both
                  levels")
W6    1ee7477     ``signoff run signoff/dalkey_ddc_eco1.toml -j 8`` on
                  MS1's build (33 min, peak 16.5 GB): SIGNOFF PASS, 30
                  checks pass, record 21 of 21, W4's figures (record
                  "Both levels")
MS1   fca27fe     ``make signoff THREADS=8`` on a clean checkout beside
                  the locked limits (3 h 46 min, exit 2): the release
                  level's run W5 SIGNOFF PASS, 29 checks, record 21 of 21;
                  ECO 1's run killed for lack of memory after 28 passing
                  checks, no verdict (record "Both levels")
W4    22ad5b9     ECO 1 level: ``signoff run signoff/dalkey_ddc_eco1.toml
                  -j 8 --record`` on EC1's final database and GDS (33
                  min): SIGNOFF PASS, 29 checks pass, frozen against the
                  released database, record wrote its 19 figures
REL1  ab67d48     the release run: ``make signoff THREADS=8
                  SIGNOFF_ARGS=--record`` on a clean checkout beside the
                  locked limits (4 h 44 min): SIGNOFF PASS, 28 checks pass,
                  N1's design and figures byte for byte; then ``make
                  handoff`` and ``signoff run --release`` on its build
                  (release record)
N1    a10b5b6     ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
                  clean checkout beside the locked limits, every stage
                  rebuilt (4 h 35 min): SIGNOFF PASS, 28 checks pass, lock
                  compared and passed, rtl proved with the merged registers
                  listed, record wrote its 19 figures (closure record)
M1    49c5c0f     ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
                  clean checkout into an empty build folder, every stage
                  rebuilt: SIGNOFF OPEN, 26 checks pass, rtl open as a tool
                  item, lock N/A outside the work folder, record wrote its
                  19 figures (unchanged) (record "Clean build")
W3    49c5c0f     the sign-off command of ``make signoff`` on the final
                  database and GDS of E2, without the own scripts: SIGNOFF
                  OPEN, 28 checks pass, rtl open as a tool item, 5 N/A
                  (record "Clean build")
W2    987e105     the same command on the final database and GDS of E2:
                  SIGNOFF OPEN, 27 checks pass (clocks 28 of 28, slack,
                  electrical, routing, drc, lvs, ir, power, macros, goals,
                  gatesim, equiv and the function checks); rtl open as a
                  tool item; record N/A, its figures written
W1    eca9a7b     ``signoff run signoff/dalkey_ddc.toml -j 10 --record`` on
                  the final database and GDS of L2: SIGNOFF FAIL; 21 checks
                  pass, among them drc, lvs, routing, slack, electrical,
                  ir (0.68% VDD, 0.70% VSS) and power (104.1 mW); rtl
                  (tool item) and clocks (slew 78.6 ps at TT on 10 pins)
                  are open; routing, drc, lvs, slack, electrical and record
                  fail only on pending rows under which nothing failed any
                  more (record "Second pass")
W0    e77b1c0     every check on the final database and GDS of L1, from a
                  copy of the configuration of c8188e3 pointed at the
                  scratch build: SIGNOFF FAIL, 21 checks pass, 5 are
                  N/A, and rtl, routing, drc, lvs, slack, clocks,
                  electrical and record fail (record "Run L1")
====  ==========  =========================================================

The runs of the project's own sign-off scripts are listed below.

====  ==========  =========================================================
Run   Commit      Result
====  ==========  =========================================================
C1    41785af     ``make check-four-state``: every root gate enable is 1
                  during core reset, and no control output, stream valid
                  or gate enable is unknown in the 1 us after release
C2    c8188e3     ``make check-four-state``: pass, as C1
C3    c8188e3     four-state check on a bad input (RTL copy whose
                  ``cfg_ack`` keeps its value in reset): fails with
                  "1 signals wrong", exit 1
C4    c8188e3     floorplan and scan check on the scan-stitched database
                  of this build with a bad chain list (five flops moved
                  from chain 1 to chain 0): fails chain_balance (2,189 to
                  2,199 flops) and chain_links, 51 of 53 rules pass
C5    c8188e3+    four-state check with stream valids watched from the
                  third core cycle of core reset: pass on the design;
                  fails on the RTL copy whose ``m_axis_tvalid`` keeps its
                  value in reset ("stream valids are x x during core
                  reset")
C6    e77b1c0     ``check_clock_tree.tcl`` on the final database of L1,
                  every corner and mode: core_clk insertion 332.5 ps at SS
                  (pass); core_clk skew 96.7 ps at SS (fail, limit 80),
                  77.6 ps at TT and 76.4 ps at FF, the SRAM clock pins at
                  235.8 to 250.2 ps against registers up to 332.5 ps at SS;
                  fclk_a 113.9 ps, spread 10.5 ps; fclk_b 104.4 ps, spread
                  8.0 ps (pass); clock slew N/A, since the SDC sets no
                  maximum transition on clock paths
C7    e77b1c0     ``check_lane_timing.tcl``, SS, TT and FF in func mode:
                  every lane, edge, setup and hold met, the least margin
                  +78.1 ps (lane_a rise setup at SS)
C8    e77b1c0     ``check_vt_mix.tcl``: SLVT 6,123 of 121,480 standard
                  cells (5.0%), LVT 4.5%, RVT 90.4% (pass)
C9    e77b1c0     ``check_floorplan.tcl`` with the chains: 53 of 53; the
                  first try on this database failed the two pin channel
                  rules at 99.8%, because it counted filler cells, which
                  the check now leaves out
C10   e77b1c0     ``scan_shift.sh``: every chain flushed with all clocks
                  and with each chain's clock alone, 11 of 11 pass
C11   e77b1c0     ``idle_power.sh`` with the final SPEF: idle 3.609 mW
                  against workload 33.286 mW at SS, 10.84% (pass, limit
                  15%); 3.319 against 40.727 mW at TT, 8.15%; every pin
                  annotated from both runs
C12   eca9a7b     ``scan_shift.sh`` on the final database of L2: 11 of 11
C13   eca9a7b     ``four_state_reset.sh``: pass
C14   eca9a7b     ``check_clock_tree.tcl``, every corner and mode: core_clk
                  insertion 312.8 ps, skew 61.9 ps at SS (54.1 TT, 50.0
                  FF), SRAM clock pins 250.9 to 274.9 ps at SS; fclk_a
                  109.4 ps, spread 9.8 ps; fclk_b 102.4 ps, spread 7.9 ps
                  (pass)
C15   eca9a7b     ``check_lane_timing.tcl``: every lane, edge, setup and
                  hold met, least margin +71.4 ps (lane_b rise setup, SS)
C16   eca9a7b     ``check_vt_mix.tcl``: SLVT 6,551 of 121,830 standard cells
                  (5.4%), LVT 4.0%, RVT 90.6% (pass)
C17   eca9a7b     ``idle_power.sh``: failed with no power figure, since
                  OpenROAD's read_vcd stopped on the real-valued window
                  bounds that the trace now held ("stoll"); see C18 and C20
C18   eca9a7b+    ``idle_power.sh`` with tracing off in the whole window
                  module: the trace held none of the design's signals (VCD
                  of 4 KB against 26 MB in C17); stopped before its power
                  sessions ended
C19   eca9a7b     ``check_floorplan.tcl`` with the chains: 53 of 53,
                  utilization 54.67%
C20   eca9a7b+    ``idle_power.sh`` with tracing off on the window
                  module's real declarations alone: idle 3.892 mW
                  against workload 34.024 mW at SS, 11.44% (pass, limit
                  15%); 3.421 against 41.129 mW at TT, 8.32%; every pin
                  annotated from both runs
C21   987e105     ``make -k own-checks THREADS=8`` on the final database of
                  E2, beside W2: scan shift, four-state, clock tree (skew
                  61.9 ps at SS, insertion 312.8 ps) and lane timing (least
                  +71.4 ps), idle ratio (11.44% at SS, 8.32% at TT), Vt
                  mix (5.4% SLVT) and floorplan and scan (53 of 53) pass
C22   49c5c0f     the own scripts of M1, beside its sign-off command: all
                  pass with C21's figures (record "Clean build")
C23   a10b5b6     the own scripts of N1, beside its sign-off command: all
                  pass (skew 62.5 ps at SS, insertion 313.3 ps, lane least
                  +71.4 ps, idle 11.43% at SS and 8.31% at TT, 5.4% SLVT,
                  floorplan and scan 54 of 54, AGC mutant proof)
C24   ab67d48     the own scripts of REL1, beside its sign-off command: all
                  pass, log equal to C23's apart from the work folder
C25   22ad5b9     the own scripts of the ECO 1 level (``make -k
                  eco1-own-checks``), beside W4: all pass
C26   0755fd6     ``make -k eco1-own-checks THREADS=8`` on the same
                  database for the hand-off package (24 min): all pass,
                  log equal to C25's apart from times and one line of the
                  scan bench build
====  ==========  =========================================================

The hand-off runs of ECO 1 are listed below.

====  ==========  =========================================================
Run   Commit      Result
====  ==========  =========================================================
HE1   1b04f08     ``make -j4 views THREADS=8`` (3 min, on the work tree
                  that became 078ca62), then ``make handoff THREADS=8
                  HANDOFF_RUN=HE1`` (6 s): ECO 1's package, 56 files,
                  633 MB, tree clean; hand-off check 20 of 20
HC1   1b04f08     ``make check-handoff`` on a copy of HE1's package with
                  release 1.0's GDS, DEF, SPEF, netlists, constraints,
                  views stamp and manifest header: fails 14 of 20 items
MK1   fca27fe     four makes on one stage stamp at once, 100 times, with
                  the stamp rule of 11a9e15 (229 and 209 of 400 makes
                  fail, ``mv: cannot stat``) and of fca27fe (none fails)
C27   fca27fe     ``make -k own-checks`` within MS1: every script passes,
                  with REL1's figures
C28   fca27fe     ``make -k eco1-own-checks`` within MS1: every script
                  passes, with C25's figures
C29   cfb1aab     ``make -k own-checks`` within MS2: every script passes,
                  with C27's pass lines and figures
C30   cfb1aab     ``make -k eco1-own-checks`` within MS2: every script
                  passes, with C28's pass lines and figures
====  ==========  =========================================================

Runs C12 to C17 and C19 ran as ``make -k own-checks THREADS=8`` beside W1.
Runs C6 to C11 read the final database of L1 in the scratch build
(``build/trial0/final``) with the commands of the make targets of the same
names, given that database, its SPEF and the chain list of the scan stage.

Run C3 also showed a weakness of the four-state check as it stood. The RTL
copy with the stream's ``m_axis_tvalid`` left out of reset, rather than
``cfg_ack``, passed, because with ``m_axis_tready`` high the register takes a
known value on the first edge after release, and the check started at
release. The interface specification defines tvalid from the third cycle of
core reset, so the check now also watches both stream valids from that cycle
until release. Run C5 is the check with that addition, on the work tree of
c8188e3 with the testbench change of the next commit.

Records
=======

The following table gives each run record and the runs that it covers.

=========================================  =============================================
Record                                     Runs
=========================================  =============================================
Run P1 to P5: placement of the first       P1 to P5, first full-size netlist, HB1_TAPS 23
full-size netlist
Runs P6 to P8: replicated controls and a   P6 to P8, replicated controls, registered
second repair                              scheduler, HB1_TAPS 15
Runs P9 to P11: multipliers in short       P9 to P11, multipliers in short chunks
chunks
Run L1: first pass from placement to GDS   P12, L1 and W0, first pass from placement to
                                           GDS and the first whole sign-off run
Second pass                                X1, D1, D2, CT1, R1 to R4, G1, E0, L2 and W1:
                                           grid, SRAM taps, rtl check, second pass
Clean build                                M1, C22, V1, W3, R5 and R6: make signoff from
                                           a clean checkout, rtl check on the final
                                           netlist
Closure                                    R7, R8, Q1, PX1, OL1, SL1, AG1, DS1 to DS4, N1:
                                           rtl check, parasitics, frozen outline, weak
                                           checks, clean build of the closure
Release 1.0: release run REL1              REL1, C24, DS5 to DS8: the release run and
                                           the DRC draws on its GDS
ECO 1: register port at a core reset and   WR1, RS1, SC1, ET1, EF1, EE1, ST1, B1, EC1,
shift-mode constraints                     W4, C25, C26, HE1, HC1: faults, repairs, the
                                           patch by cone, its sign-off and hand-off
Both levels: make signoff from a clean      MK1, MS1, W6, C27, C28, MS2, C29, C30: stage
checkout (MK1, MS1, MS2)                   stamps read at once, make signoff of both
                                           levels
=========================================  =============================================

Surviving mutants
=================

Run F6 left two survivors, both above the bars. The AGC survivor
(``agc.sv``, ``in_valid`` inverted in ``in_valid || quadrature_pending``,
survivor 8 in F6 and 7 in F7) changes no port and no saved context. Run AG1
proves it: the mutant equals the design at every output of ``agc`` for every
input sequence from a common start state. No test can catch it, and it stays
listed.

The sequencer survivor of F6 (``context_sequencer.sv``, the network B term of
the slice-end request) shows only when network B is served for a full slice
while A is ready. The backpressure run does that, and since SL1 it checks that
B issues exactly the 1,002 samples of a full slice as the specification now
counts it, from the cycle after the switch decision. F7 confirmed the catch
with the earlier bound of at most 1,002 samples (20 of 20 control mutants).
