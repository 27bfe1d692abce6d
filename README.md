# Dalkey-DDC

Dalkey-DDC is the time-shared receive channelizer of a dual-network handset
modem, in ASAP7 at 1.0 GHz. One processing engine (NCO and mixer, three
halfband decimators, a cubic Farrow resampler under a timing loop, and a gain
stage under an AGC loop) serves two networks' 245.76 Msps lanes in slices, and
swaps each network's state through its own 64x256 context SRAM in at most 24
cycles. The block is one flat level, `dalkey_ddc`, with 14 SRAM macros, on a
die of 273.78 x 182.52 um.

![Routed layout](doc/layout_routed.png)

The picture is the routed design of run REL1, the release run, written by
the final stage and reduced by `make readme-picture`. Network A's macros line the north edge and
network B's the south edge, with the lanes on the west, the streams on the
east, and the context buses of both networks crossing the die between the two
context macros.

## Targets and results

The following table gives each target of the specification against the
result of run REL1, `make signoff` from a clean checkout of ab67d48, the
release commit (section Release 1.0). The SRAM macros are the kit's abstract fakeram models, whose timing
and power views are typical only and are read at every corner. Figures
marked as estimates rest on those views: the timing of paths that start or
end at a macro, and the power and IR drop. The sign-off command adds the
specification's macro power (3 mW for each 256x32 macro, 5 mW for each of the
others) to each macro's typical Liberty power.

| Target | Limit | Result (REL1) | Check |
|---|---|---|---|
| Routed setup at SS, every mode | met | met: core_clk +1.5 ps at SS (HB3 pre-sum); paths at the macros are estimates | sign-off slack |
| Routed hold, every corner and mode | met | met: +7.5 ps at FF; paths at the macros are estimates | sign-off slack |
| core_clk insertion and skew, every corner and mode | <= 350 ps, <= 80 ps | 313.3 ps; skew 62.5 ps at SS, 54.7 ps at TT, 50.5 ps at FF | project script: clock tree |
| fclk insertion, lane clock spread | <= 150 ps, <= 25 ps | fclk_a 109.4 ps, spread 9.8 ps; fclk_b 102.4 ps, spread 7.9 ps (SS, worst corner) | project script: clock tree |
| Lane setup and hold per edge | met | least margin +71.4 ps (lane_b rise setup at SS) | project script: lane timing |
| Clock slew at register clock pins, TT (sign-off command's limit) | <= 60 ps | 48.5 ps | sign-off clocks |
| Throughput, both lanes | >= 491 Msps | 491.52 Msps | sign-off bench (workload) |
| Pin-to-stream latency | <= 2,000 ns | 614.8 ns | sign-off bench (workload) |
| Context switch | <= 24 cycles | 24 cycles (SWITCH_TIME_MAX) | sign-off bench (workload) |
| Full slice after a switch | exactly 1,002 samples | 1,002 samples | sign-off bench (backpressure) |
| Idle standard-cell power | <= 15% of full load | 11.43% at SS (3.888 against 34.017 mW), 8.31% at TT | project script: idle power |
| SLVT share of cells | <= 25% | 5.4% (6,540 of 121,834 standard cells) after the Vt swap | project script: Vt mix |
| Outline | 1.5:1 rectangle from 52% starting utilization, frozen at RTL freeze | 273.78 x 182.52 um die, 660 rows; 54.67% utilization at the end | project script: floorplan |
| Power at SS, workload | estimate | estimate: 104.1 mW, of which 74.2 mW macros | sign-off power |
| Static IR drop at SS | <= 2% per rail | estimate: 0.70% (4.44 mV) on the worse rail, fed over the M9 pins | sign-off ir |
| DRC, LVS, routing rules | clean | clean (DRC on the 107 sampled windows; 288 of 532 windows with four more draws) | sign-off drc, lvs, routing |
| Logic equivalence | final netlist equals RTL and synthesis | rtl 6 of 6, equiv 6 of 6 | sign-off rtl, equiv |
| Coverage | >= 90% lines and branches | 99.40% lines, 99.36% branches | sign-off coverage |
| Mutants | >= 85% of 30, >= 70% of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Floorplan and scan rules | plan | 54 of 54 on the final database | project script: floorplan |
| Scan shift, four-state reset | every chain flushes; no control output unknown | pass: 11 of 11 chains; four-state pass | project scripts: scan shift, four-state reset |

## Status

**SIGNOFF PASS.** Run REL1, the release run, is `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a clean checkout of commit ab67d48, laid beside
the locked limits, with an empty build folder (4 h 44 min). Every stage from
synthesis to GDS ran, the ECO round included, then the sign-off command with
every check in the func and shift modes at SS, TT and FF. Its verdict is
"SIGNOFF PASS dalkey_ddc: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record". The lock check compared the locked limits and passed,
and record wrote the run's figures to runs/signoff.csv. Every project script
ran beside it and passed, the AGC mutant proof included. The figures of this
README come from REL1 (runs/excerpts/rel1_signoff_summary.txt and
rel1_own_checks_summary.txt, release record). REL1 rebuilt the design of N1
(a10b5b6) exactly: the same netlist, routed DEF and figures, and a GDS equal
to N1's apart from its dates.

What each closed item rests on:

- The rtl check proves the final netlist against the RTL. Synthesis merges
  registers that hold the same value and drops constant ones. The sign-off
  configuration lists the buses that lost bits in this way under
  `[[retimed]]` (run R8, closure record). Before that list the check failed
  on every scan-stitched netlist. A gate-level replay of the final netlist of
  M1 against the RTL found no differing cycle at the failing points (Q1).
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
  the first incoming sample's issue, as SWITCH_TIME_MAX reports (REL1). The
  specification's context-switch text gives the same count and follows the
  frozen RTL.
- The AGC mutant that survives the bench is proved equal to the design at
  every port and in its saved context word (AG1, `make check-agc-mutant`).
- DRC samples 107 of the 532 windows a run. On the GDS of N1, which REL1
  wrote again, four more seeds found no marker, and the five draws covered
  288 windows (DS5 to DS8, release record). Four seeds on M1's GDS, whose
  routing differs in detail, found none either (DS1 to DS4).

**RTL freeze** is declared at commit 8da2ddc, the last RTL change (the
multiplier split of P10). None was made since.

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

Not signed off, and open:

- DRC has not run on 244 of the 532 windows of the released GDS. A run of the
  check draws 107 windows, and five draws on this GDS covered 288 (DS5 to
  DS8).
- The worst routed path was left as it is, because a fix at its cause (the
  branch of those registers in the clock tree, or the mapping of the adder)
  needs a trial through routing of its own. In REL1 it ends at
  `u_engine.u_hb3.g_multiply[1].pre_sum_q[16]` (HB3 pre-sum), whose capture
  clock arrives 63 ps ahead of its launch clock (237.5 against 300.5 ps), with
  +1.5 ps of setup margin.
- The SRAM views are typical only, so macro-path timing, power, IR drop and
  the Liberty arcs through the macros are estimates.
- Full slices start 1,025 cycles apart, as the frozen RTL counts them. A
  1,024-cycle period from one switch decision to the next would need an RTL
  change.
- The design holds about 122,000 standard cells against the planned 50,000
  (section Size). The review of the size correction (design review record,
  section "Changes after the review") left two findings open. The placed
  design holds 121,834 cells, above the 100,000 that the limits file's comment
  calls a ceiling, while the sign-off command reads that setting as the
  planned size and bounds synthesised cells, buffers and ties aside, at
  150,000 (109,230 in REL1) (C1). No script checks that every macro input
  comes from a register within 20 um, and only the timing of those paths is
  judged (C8). That review was written after the release commit.
- The constraints source the sign-off command's `sdc.tcl` by its absolute
  path. The package holds a copy, and the integration notes say to repoint the
  line.
- On a clean checkout `make views` and `make handoff` stop with "run make
  signoff first", because the views do not make the final database a
  prerequisite, so that a hand-off with another thread count can't rebuild the
  flow.

Later commits add the release run's record, excerpts and figures, the
integration notes' figures from it, and the review of the size correction in
the design review record. They change no stage input and no check.

## Size

The design is about twice the planned size. The first synthesis, at
HB1_TAPS 23, gave 108,071 cells; the RTL at HB1_TAPS 15, the accepted length
nearest the plan, gave 111,285 cells and 116,895 placed instances (P7). The
multiplier split of P10 added about 2,900 flops, and the final database holds
121,834 standard cells, 5,004 taps and 14 macros. Most of the excess is the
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
| tb/ | top-level testbench and the behavioural models of the three SRAM macros |
| model/ | bit-exact reference model and the generators of coefficients, tables and vectors |
| tests/cases/ | vector cases written by the model (generated) |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the view writers |
| scripts/ | the project's own checks (placed design, floorplan and scan rules, clock tree, lane timing, Vt mix, scan shift, four-state reset, idle ratio, AGC mutant) and the hand-off assembly |
| signoff/ | sign-off configuration and the specification's locked limits |
| runs/ | run table and run records; runs/signoff.csv is written by `signoff run --record` |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, Python 3.11 with pytest, ImageMagick for the
README picture, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. Make `build/` a link to a scratch folder
before large runs.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the placed-design and floorplan checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan with scan flops, power grid and placement into `build/dalkey_ddc/` |
| `make check-placed`, `make check-floorplan` | the checks of the placed database |
| `make signoff` | the whole flow to GDS, `signoff run` with every check, and the project's own scripts (`make own-checks`); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make views` | the views of the routed block after `make signoff`: LEF abstract, netlists with and without physical-only cells, and Liberty for SS, TT and FF in the func and shift modes |
| `make handoff HANDOFF_RUN=name` | the integration package in `build/dalkey_ddc/handoff/`, with its manifest |
| `make readme-picture` | the README's layout picture from the final stage's image |
| `make check-agc-mutant` | the equivalence proof of the surviving AGC mutant |
| `make droute DROUTE_END_ITER=N` | detailed route that stops after iteration N (default 30), also used by the ECO round |
| `python3 model/make_cases.py` | regenerates the vector cases |
