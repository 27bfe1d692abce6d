# Dalkey-DDC

Dalkey-DDC is the time-shared receive channelizer of a dual-network handset
modem, in ASAP7 at 1.0 GHz. One processing engine (NCO and mixer, three
halfband decimators, a cubic Farrow resampler under a timing loop, and a gain
stage under an AGC loop) serves two networks' 245.76 Msps lanes in slices, and
swaps each network's state through its own 64x256 context SRAM in at most 24
cycles. The block is one flat level, `dalkey_ddc`, with 14 SRAM macros, on a
die of 273.78 x 182.52 um. The layout is release 1.0 with ECO 1, a patch of
the register port and the shift-mode constraints (section ECO 1).

![Routed layout](doc/layout_routed.png)

The picture is the routed design of run EC1, the ECO 1 stage, reduced by
`make readme-picture`. Network A's macros line the north edge and network
B's the south edge, with the lanes on the west, the streams on the east, and
the context buses of both networks crossing the die between the two context
macros.

## Targets and results

The following table gives each target of the specification against the
results of ECO 1: the sign-off run W4 on the final database and GDS of run
EC1, and the project's scripts of run C25 beside it (section ECO 1).
Release 1.0's figures (run REL1) are in the release record, and ECO 1 moved
none of them by more than 0.2 ps or 0.01%. The SRAM macros are the kit's
abstract fakeram models, whose timing and power views are typical only and
are read at every corner. Figures marked as estimates rest on those views:
the timing of paths that start or end at a macro, and the power and IR drop.
The sign-off command adds the specification's macro power (3 mW for each
256x32 macro, 5 mW for each of the others) to each macro's typical Liberty
power.

| Target | Limit | Result (W4, C25) | Check |
|---|---|---|---|
| Routed setup at SS, every mode | met | met: core_clk +1.6 ps at SS (HB3 pre-sum); paths at the macros are estimates | sign-off slack |
| Routed hold, every corner and mode | met | met: +7.5 ps at FF in func and shift; paths at the macros are estimates | sign-off slack |
| core_clk insertion and skew, every corner and mode | <= 350 ps, <= 80 ps | 313.5 ps; skew 62.8 ps at SS, 54.8 ps at TT, 50.5 ps at FF | project script: clock tree |
| fclk insertion, lane clock spread | <= 150 ps, <= 25 ps | fclk_a 109.4 ps, spread 9.8 ps; fclk_b 102.4 ps, spread 7.9 ps (SS, worst corner) | project script: clock tree |
| Lane setup and hold per edge | met | least margin +71.4 ps (lane_b rise setup at SS) | project script: lane timing |
| Clock slew at register clock pins, TT (sign-off command's limit) | <= 60 ps | 48.5 ps | sign-off clocks |
| Throughput, both lanes | >= 491 Msps | 491.52 Msps | sign-off bench (workload) |
| Pin-to-stream latency | <= 2,000 ns | 614.8 ns | sign-off bench (workload) |
| Context switch, issue to issue | <= 24 cycles | 24 cycles: SWITCH_TIME_MAX, and 44 switches measured on the issue stream (ST1) | sign-off bench (workload); project script: switch time |
| Full slice after a switch | exactly 1,002 samples | 1,002 samples | sign-off bench (backpressure) |
| Withdrawn request across a core reset | performed once, as the interface specification gives | 43 of 43 offsets | sign-off bench (withdrawn_reset) |
| Only synchronizer stages see a reset assert asynchronously | no other flop | 0 of 20 stages reach another flop | project script: reset synchronizers |
| Idle standard-cell power | <= 15% of full load | 11.44% at SS (3.891 against 34.021 mW), 8.32% at TT | project script: idle power |
| SLVT share of cells | <= 25% | 5.4% (6,558 of 121,914 standard cells) | project script: Vt mix |
| Outline | 1.5:1 rectangle from 52% starting utilization, frozen at RTL freeze | 273.78 x 182.52 um die, 660 rows; 54.68% utilization at the end | project script: floorplan |
| Power at SS, workload | estimate | estimate: 104.1 mW, of which 74.2 mW macros | sign-off power |
| Static IR drop at SS | <= 2% per rail | estimate: 0.70% (4.44 mV) on the worse rail, fed over the M9 pins | sign-off ir |
| DRC, LVS, routing rules | clean | clean (DRC on 107 sampled windows of 532) | sign-off drc, lvs, routing |
| Logic equivalence | final netlist equals the patched RTL and its synthesis | rtl 6 of 6, equiv 6 of 6 | sign-off rtl, equiv |
| Frozen layout | ports, pins, outline, clock tree; no start cell moved | 252 cells added, 172 removed and listed, none moved or resized, 714 nets rerouted | sign-off frozen, goals |
| Coverage | >= 90% lines and branches | 99.40% lines, 99.36% branches | sign-off coverage |
| Mutants | >= 85% of 30, >= 70% of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Floorplan and scan rules | plan | 54 of 54 on the final database | project script: floorplan |
| Scan shift, four-state reset | every chain flushes; no control output unknown | pass: 11 of 11 chains; four-state pass | project scripts: scan shift, four-state reset |

## Status

**ECO 1: SIGNOFF PASS.** Run W4 is `signoff run signoff/dalkey_ddc_eco1.toml
-j 8 --record` on the final database and GDS of run EC1, laid beside the
locked limits (33 min, peak 15.5 GB). It ran every check in the func and
shift modes at SS, TT and FF, and its verdict is "SIGNOFF PASS
dalkey_ddc_eco1: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record". The lock check compared the locked limits of both levels,
frozen compared the layout with the released final database, and record
wrote the level's figures to runs/signoff.csv. Every project script of the
level passed beside it (run C25, `make -k eco1-own-checks`). The figures of
this README come from W4 and C25 (runs/excerpts/w4_signoff_summary.txt and
w4_own_checks_summary.txt, run record "ECO 1"), on commit 22ad5b9.

These runs are separate commands of one build, made in this order: B1
(`make final THREADS=8`, the release rebuilt from its frozen sources into
an empty build folder, 3 h 33 min), EC1 (`make eco1 THREADS=8`, 50 min, the
ECO stage's peak 46.5 GB), then W4 and C25 side by side.

**`make signoff` of both levels: SIGNOFF PASS.** Run MS2 was `make signoff
THREADS=8` as one command from a fresh clone of commit cfb1aab, laid beside
the locked limits, with an empty build folder (run record "Both levels").
It rebuilt the release and ECO 1 with MS1's figures at every recorded step,
then ran the two sign-off runs one after the other, beside the own scripts
of both levels. The release's run ended on "SIGNOFF PASS dalkey_ddc: 29
passed" (W7) and ECO 1's on "SIGNOFF PASS dalkey_ddc_eco1: 30 passed" (W8),
each with record 21 of 21 and the figures of this README. Every own script
of both levels passed (C29, C30). The command took 4 h 11 min, with a peak
of 46.5 GB in ECO 1's stage, and exited with status 0
(runs/excerpts/ms2_signoff_summary.txt and ms2_own_checks_summary.txt).
Its DEF and netlist files of both levels are byte for byte those of the
earlier clean build MS1.

**Hand-off: ECO 1's package.** Run HE1 built the integration package on
W4's build. `make -j4 views THREADS=8`, on the work tree that became
commit 078ca62, wrote the LEF, both netlists and the six Liberty views from
ECO 1's final database with ECO 1's constraints (3 min). `make handoff
THREADS=8 HANDOFF_RUN=HE1` then packed them with that database's GDS, DEF
and SPEF, both SDC files, W4's sign-off report and the reports of the
project scripts of run C26 (`make -k eco1-own-checks` on the same database,
every script passing with C25's figures, 24 min). It printed "run HE1, commit
1b04f08e7781, tree clean" and "wrote build/dalkey_ddc_eco1/handoff: 56
files, 633M" (exit 0). The hand-off check passed 20 of 20 items on the
package, and it fails 14 of 20 on a copy that holds release 1.0's layout,
netlists, parasitics and constraints, as the earlier target packed them
(HC1). The integration notes describe this package.

**Release 1.0: SIGNOFF PASS** in run REL1 (section Release 1.0), and
again in MS1 and MS2 on clean rebuilds (29 checks, +1.5 ps setup, +7.5 ps
hold, record 21 of 21). The release's RTL fails the new reset
synchronizer check, and its shift constraints leave the gated registers
untimed for a timer that reads the kit's Liberty, which are two of the
faults that ECO 1 repairs.

What each closed item rests on:

- The rtl check proves the final netlist against the RTL. Synthesis merges
  registers that hold the same value and drops constant ones. The sign-off
  configurations list the buses that lost bits in this way under
  `[[retimed]]` (run R8, closure record). Before that list the check failed
  on every scan-stitched netlist. A gate-level replay of the final netlist of
  M1 against the RTL found no differing cycle at the failing points (Q1).
- ECO 1's changed registers were taken from the RTL difference and checked
  by equivalence: the unpatched database differs from the patched netlist at
  exactly the 76 listed registers, and the patched one at none (ET1, W4).
- The 64 unannotated drivers of the final SPEF are the unused upper read bits
  of the backlog macros, nets with no load and no wire (PX1). The project's
  timing sessions now stop on any unannotated driver with a load.
- The outline is frozen: the floorplan stage builds the 273.78 x 182.52 um die
  and 660 rows directly, its derivation stands in the specification's
  floorplan section, and the floorplan check fails on any other outline
  (OL1).
- The slice count is settled in the specification (a slice counts from the
  cycle after its switch decision) and in the model, and the bench expects
  exactly 1,002 samples in a full slice after a switch (SL1). This follows the
  frozen RTL.
- The context switch takes 24 cycles from the last outgoing sample's issue to
  the first incoming sample's issue. SWITCH_TIME_MAX reports it, and an own
  check measures it on the engine's issue stream and fails on a copy with
  the first incoming read one cycle late (ST1).
- The AGC mutant that survives the bench is proved equal to the design at
  every port and in its saved context word (AG1, `make check-agc-mutant`).
- The planned-size setting is read as the locked limits now state it:
  planned cells, 1.5 times that for synthesis (115,373 synthesised cells in
  W4, 107,909 buffers and ties aside), with about 120,000 placed.

**RTL freeze** is declared at commit 8da2ddc, the last change of `rtl/`.
ECO 1's RTL changes stand in its patch and leave `rtl/` as frozen.

Not signed off, and open:

- DRC has run on 107 of the 532 windows of ECO 1's GDS, one draw. On the
  release's GDS five draws covered 288 windows (DS5 to DS8).
- The worst routed path was left as it is, because a fix at its cause (the
  branch of those registers in the clock tree, or the mapping of the adder)
  needs a trial through routing of its own. In W4 it ends at
  `u_engine.u_hb3.g_multiply[1].pre_sum_q[16]` (HB3 pre-sum), with +1.6 ps
  of setup margin, where REL1 had +1.5 ps.
- The SRAM views are typical only, so macro-path timing, power, IR drop and
  the Liberty arcs through the macros are estimates.
- Full slices start 1,025 cycles apart, as the frozen RTL counts them. A
  1,024-cycle period from one switch decision to the next needs an RTL
  change. The architecture plan names that change as ECO 1, but the level
  `dalkey_ddc_eco1` holds the repairs of section ECO 1 instead, and the slice
  period stays as released.
- ECO 1's detailed route is incremental but not held: the router's first
  iteration passes over the whole block (46.5 GB at its peak, 48 min for the
  stage), and it rerouted 714 nets for 447 touched ones. The plan asked for
  only the changed nets to be routed with every other net held.
- The design holds about 122,000 standard cells against the 50,000 of the
  statement of work (section Size). No script checks that every macro input
  comes from a register within 20 um, and only the timing of those paths is
  judged (design review record, C8).
- The constraints source the sign-off command's `sdc.tcl` by its absolute
  path. The package holds a copy, and the integration notes say to repoint the
  line.
- On a clean checkout `make views` and `make handoff` stop with "run make
  signoff first", because the views do not make the final database a
  prerequisite, so that a hand-off with another thread count can't rebuild the
  flow.

## Release 1.0

Release 1.0 is commit ab67d48. Run REL1 made it from a fresh clone of that
commit beside the locked limits, on one build, with three commands
(release record):

| Command | Verdict as printed |
|---|---|
| `make signoff THREADS=8 SIGNOFF_ARGS=--record` | SIGNOFF PASS dalkey_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (4 h 44 min, exit 0) |
| `make handoff THREADS=8 HANDOFF_RUN=REL1` | run REL1, commit ab67d489a751, tree clean; wrote build/dalkey_ddc/handoff: 54 files, 632M (15 min, exit 0) |
| `signoff run signoff/dalkey_ddc.toml --release` | SIGNOFF PASS dalkey_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (44 min, exit 0; record compared 21 of 21, lock compared) |

Signed off: the block as the sign-off command judges it, every check of the
configuration in both modes at the three corners, with the lock compared.
The project scripts' targets (clock tree, lane timing, idle ratio, Vt mix,
floorplan and scan rules, scan shift, four-state reset) passed beside it,
and they are the project's own checks, not part of the sign-off verdict.

The items that were open at the release are listed in section Status as
they stand now. C1 of the design review record, the size setting that the
limits file's comment called a ceiling, is closed by the locked limits'
present wording.

## ECO 1

ECO 1 repairs three faults of release 1.0 as a functional patch of its
routed layout:

- A request that the register port had taken and the master then withdrew
  was lost when a core reset followed, and its acknowledge never came. The
  port now keeps an open request over a core reset and performs it after the
  reset ends.
- The acknowledge was withheld by the core reset synchronizer's
  asynchronous stage, so `busy`, `cfg_ack` and `cfg_rdata` could see the
  reset assert between clock edges. The registered reset withholds it now.
- The shift-mode constraints held `scan_en` at 1, and with SE at 1 the kit's
  clock gate passes no rising edge in OpenSTA, so a timer reading them left
  every register behind a root gate untimed (31,104 endpoints). They now hold
  SE at 1 on the scan flops and at 0 on the root gates.

The release's RTL, constraints and flow stay frozen, so `make` still
rebuilds release 1.0. The patch `eco/eco1/eco1.patch` is applied to a copy of
`rtl/`, `tb/` and `constraints/` under `build/dalkey_ddc_eco1/src`, the
patched RTL is synthesized with the release's script, and `eco/eco1/eco.tcl`
copies the fan-in cones of the 76 register inputs that the change reaches
into the released final database by register name. It sweeps the dead
gates, places the new cells with every other cell locked, repairs hold in
both modes, routes the touched nets, fills, and writes the database, DEF,
netlist, SPEF and GDS. `make views` and `make handoff` build the integration
views and package from them. The level has its own sign-off configuration,
`signoff/dalkey_ddc_eco1.toml`, with the released limits, a `[frozen]`
table against the released final database and goals on the size of the
change. The run record "ECO 1" gives the faults, the checks that showed
them and the runs.

## Size

The design is about twice the planned size. The first synthesis, at
HB1_TAPS 23, gave 108,071 cells; the RTL at HB1_TAPS 15, the accepted length
nearest the plan, gave 111,285 cells and 116,895 placed instances (P7). The
multiplier split of P10 added about 2,900 flops, and the release's final
database holds 121,834 standard cells, 5,004 taps and 14 macros (ECO 1's
holds 121,914 standard cells). Most of the excess is the
halfband delay lines (about 7,000 context flops, each with its swap and shift
multiplexers) and 40 pipelined multipliers. No function was cut or padded to
move the count.

## Documents

| Document | Content |
|---|---|
| Specification | block specification: arithmetic, context map, scheduling, floorplan, clocking (doc/) |
| Interface specification | ports, lane and stream timing, register port, register map, ordering, resets (doc/) |
| Integration notes | pins, port budgets, clocks, resets, power, scan, views and the hand-off package (doc/) |
| Design review record | review findings of the plan with their fixes and covering runs (doc/) |
| Implementation runs | table of every run that decided something, and the run records (runs/) |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, the benches of the own checks, and the behavioural models of the three SRAM macros |
| model/ | bit-exact reference model and the generators of coefficients, tables and vectors |
| tests/cases/ | vector cases written by the model (generated) |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the view writers |
| scripts/ | the project's own checks (placed design, floorplan and scan rules, clock tree, lane timing, Vt mix, scan shift, four-state reset, idle ratio, AGC mutant, reset synchronizers, switch time), the hand-off assembly and its check |
| eco/eco1/ | ECO 1: the patch of the RTL, bench and constraints, the ECO stage and its netlist reader, and the level's design description |
| signoff/ | sign-off configurations of both levels and the specification's locked limits |
| runs/ | run table and run records; runs/signoff.csv is written by `signoff run --record` |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, Python 3.11 with pytest, GNU patch for ECO 1's
sources, GNU time for the ECO stage's memory figure, ImageMagick for the
README picture, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. Make `build/` a link to a scratch folder
before large runs.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests; `signoff run --only lock,design,bench,mutants,coverage` on both levels; ECO 1's reset synchronizer and switch time checks; the flow through placement, the placed-design checks in both modes (the shift mode with ECO 1's constraints) and the floorplan check; and `signoff run --early` of both levels on the placed database |
| `make place` | synthesis, floorplan with scan flops, power grid and placement into `build/dalkey_ddc/` |
| `make check-placed`, `make check-floorplan` | the checks of the placed database |
| `make signoff` | the release's flow to GDS, ECO 1 on its final database, then `signoff run` on the release and on ECO 1 with every check, one after the other, beside the project's own scripts of the release and of ECO 1 (`make own-checks`, `make eco1-own-checks`), one after the other; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make eco1` | ECO 1's patched sources, their synthesis and the ECO stage on the release's final database, into `build/dalkey_ddc_eco1/` |
| `make eco1-own-checks` | the project's own scripts on ECO 1's layout and sources |
| `make check-reset-sync`, `make eco1-check-reset-sync` | the reset synchronizer check on the release's RTL (which fails it) or ECO 1's |
| `make check-switch-time` | the switch time measured on the engine's issue stream |
| `make views` | the views of ECO 1's routed block after `make signoff`: LEF abstract, netlists with and without physical-only cells, and Liberty for SS, TT and FF in the func and shift modes, with ECO 1's constraints |
| `make handoff HANDOFF_RUN=name` | the integration package of ECO 1 in `build/dalkey_ddc_eco1/handoff/`, with its manifest, checked against what the level signed off |
| `make check-handoff` | the hand-off check on a built package (`HANDOFF_DIR`, by default ECO 1's) |
| `make readme-picture` | the README's layout picture from ECO 1's image |
| `make check-agc-mutant` | the equivalence proof of the surviving AGC mutant |
| `make droute DROUTE_END_ITER=N` | detailed route that stops after iteration N (default 30), also used by the ECO round |
| `python3 model/make_cases.py` | regenerates the vector cases |
