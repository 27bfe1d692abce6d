# Dalkey-DDC

Dalkey-DDC is the time-shared receive channelizer of a dual-network handset
modem, in ASAP7 at 1.0 GHz. One processing engine (NCO and mixer, three
halfband decimators, a cubic Farrow resampler under a timing loop, and a gain
stage under an AGC loop) serves two networks' 245.76 Msps lanes in slices, and
swaps each network's state through its own 64x256 context SRAM in at most 24
cycles. The block is one flat level, `dalkey_ddc`, with 14 SRAM macros.

![Routed layout](doc/layout_routed.png)

The picture is the routed design of the second pass L2 (written by
`flow/final.tcl`, resized to 1,000 pixels, power nets hidden): network A's
macros along the north edge, network B's along the south edge, lanes on the
west, streams on the east, and the context buses of both networks crossing
the die between the two context macros. doc/layout_placed.png is the placed
design of run P11.

## Status

The design is **not signed off**. Every check of the sign-off command passes
except rtl, which fails on the scan-stitched netlist through a fault of the
command and stays open as a tool item (below), so no run can yet give
SIGNOFF PASS.

`make signoff THREADS=8 SIGNOFF_ARGS=--record` ran as one command from a
clean checkout of commit 49c5c0f into an empty build folder (run M1, 4 h 16
min): every stage from synthesis to GDS, the ECO round included, then the
sign-off command with every check in the func and shift modes at SS, TT and
FF, and the project's own scripts beside it. Its verdict is **SIGNOFF
OPEN**: 26 checks pass, rtl is open on its tool row, and lock (the clone
stood outside the work folder), frozen, antenna, rebuilt, levels, faults and
record are N/A. Every own script passes. M1 rebuilt the design of the second
pass exactly: its netlist, scan chains, stage reports and router counts are
those of L2 and its ECO round E2, and detailed routing converged again to no
violation after ten iterations. runs/clean_build.rst is its record.

Open, and listed in signoff/pending:

- rtl, a tool item. The check fails with 2,144 of 19,444 registers on the
  final netlist, fails the same with every SE pin tied low (R5), and passes
  with every SI pin moved back to its flop's D (R6), although all three give
  every register the next state D. equiv of the final netlist against the
  synthesized one, the rtl proof of the final netlist with SI on D (R6) and
  the scan_flops rule of the floorplan check stand in.

Figures come from these runs (runs/runs.rst lists every run):

- M1: `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean checkout of
  49c5c0f; its layout is the layout of L2 with E2 (commits 7eb3a8f to
  987e105, runs/layout_second_pass.rst), whose stage figures the tables give;
- W1, W2 and W3, whole sign-off runs on the final databases of L2 and E2
  (W3 ran the lock check, which passed);
- the own scripts C12 to C21 on L2 and E2, and M1's own scripts;
- the hand-off views: `make views` on M1's final database (run V1).

**RTL freeze** is declared at commit 8da2ddc, the last RTL change (the
multiplier split of P10). From here on, every RTL change needs a reason from a
report, a review or a failing test, recorded in runs/. None was made since.
The frozen design uses a die of 273.78 x 182.52 um (49,970 um2, 1.5:1) around
a core of 267.30 x 178.20 um (47,633 um2, 660 rows), sized from 52% starting
utilization.

| Item | State |
|---|---|
| Specification, interface specification, integration notes, review record | written; every review row names a run with its result |
| Reference model and vectors | bit-exact model of one network, 15 model tests pass |
| RTL | every unit and all 14 macros at full size; HB1_TAPS 15; frozen at 8da2ddc |
| Testbench | 10 runs, 16 items, all pass in sign-off's bench check; coverage and mutants pass (W1, M1) |
| Constraints | func and shift modes, both before and after the clock tree |
| Flow | every stage from synthesis to GDS and the hand-off views in make, the ECO round on the routed database included; rebuilt from a clean checkout by `make signoff` (M1) |
| Routed timing | met: core_clk +2.6 ps setup at SS, +7.5 ps hold at FF (E2 and M1 final stage; W2, W3 and M1 slack) |
| Own sign-off scripts | every script passes on the final database of M1 (C22), as on E2 (C21) |
| Size | 121,830 standard cells, 5,004 taps and 14 macros in the final database of M1, against the planned 50,000 (see below) |

The design is about twice the planned size. The first synthesis, at
HB1_TAPS 23, gave 108,071 cells; the RTL at HB1_TAPS 15, the accepted length
nearest the plan, gave 111,285 cells and 116,895 placed instances (P7). The
multiplier split of P10 added about 2,900 flops, and P11 places 116,181
standard cells, 5,004 taps and 14 macros. Most of the excess is the halfband
delay lines (about 7,000 context flops, each with its swap and shift
multiplexers) and 40 pipelined multipliers. No function was cut or padded to
move the count.

## Targets and results

The following table gives each target of the specification against the
measured result and the run that made it. The SRAM macros are the kit's
abstract fakeram models, whose timing and power views are typical only and
are read at every corner. Figures marked as estimates rest on those views:
the timing of paths that start or end at a macro, and the power and IR drop.
The sign-off command adds the specification's macro power (3 mW for each
256x32 macro, 5 mW for each of the others) to each macro's typical Liberty
power, and the macros' share came to 74.2 mW of 104.1 mW in W3.

| Target | Limit | Result | Run |
|---|---|---|---|
| core_clk placed setup at SS, ideal clock | WNS >= -50 ps before routing | 0.0 ps, no failing endpoint | P12, L2 placement |
| Routed setup at SS, every mode | met | met: core_clk +2.6 ps (HB3 pre-sum); paths at the macros are estimates | W1, M1 |
| Routed hold, every corner and mode | met | met: +7.5 ps at FF; paths at the macros are estimates | W1, M1 |
| core_clk insertion and skew, every corner and mode | <= 350 ps, <= 80 ps | 312.8 ps; skew 61.9 ps at SS, 54.1 ps at TT, 50.0 ps at FF | C14, C22 |
| fclk insertion, lane clock spread | <= 150 ps, <= 25 ps | fclk_a 109.4 ps, spread 9.8 ps; fclk_b 102.4 ps, spread 7.9 ps (SS, worst corner) | C14, C22 |
| Lane setup and hold per edge | met | least margin +71.4 ps (lane_b rise setup at SS) | C15, C22 |
| Clock slew at register clock pins, TT | <= 60 ps | met after E2 (W1: 78.6 ps on 10 of 18,176 pins, one misplaced leaf buffer) | W2, M1 |
| Throughput, both lanes | >= 491 Msps | 491.52 Msps | W1, M1 (bench workload) |
| Pin-to-stream latency | <= 2,000 ns | 614.8 ns | W1, M1 (bench workload) |
| Context switch | <= 24 cycles | 24 cycles (SWITCH_TIME_MAX) | F7 (bench workload) |
| Idle standard-cell power | <= 15% of full load | 11.44% at SS (3.892 against 34.024 mW), 8.32% at TT | C20, C22 |
| SLVT share of cells | <= 25% | 5.4% of standard cells after the Vt swap | C16, C22 |
| Outline | 1.5:1 rectangle, 52% start | die 273.78 x 182.52 um, core 267.30 x 178.20 um (660 rows) from 52%; 54.67% at the end | P12, C19, C22 |
| Static IR drop at SS | <= 2% per rail | estimate: 0.68% on VDD, 0.70% on VSS (4.31 and 4.44 mV) at 104.1 mW, fed over the M9 pins | W1, M1 |
| DRC, LVS, routing rules | clean | clean (DRC on the 107 sampled windows) | W1, M1 |
| Coverage | >= 90% lines and branches | 99.40% lines, 99.36% branches | W1, M1 |
| Mutants | >= 85% of 30, >= 70% of 20 | 29 of 30, 20 of 20 | W1, M1 |
| Floorplan and scan rules | plan | 53 of 53 on the final database | C19, C22 |
| Four-state reset (R3) | no control output unknown | pass, stream valids watched from the third cycle of core reset | C13, C22 |

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | block specification: arithmetic, context map, scheduling, floorplan, clocking |
| doc/interface.rst | ports, lane and stream timing, register port, register map, ordering rules |
| doc/integration.rst | clocks, resets, power, scan and hand-off views for chip integration |
| doc/design_review.rst | review findings of the plan with their fixes and covering tests |
| runs/runs.rst | table of the implementation runs and their records |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench and the behavioural models of the three SRAM macros |
| model/ | bit-exact reference model and the generators of coefficients, tables and vectors |
| tests/cases/ | vector cases written by the model (generated) |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks: placed design, floorplan and scan rules, clock tree, lane timing, Vt mix, scan shift, four-state reset, idle ratio |
| signoff/ | sign-off configuration and the specification's locked limits |
| runs/ | run table and run records; runs/signoff.csv is written by `signoff run --record` (runs W1, W2 and M1) |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, Python 3.11 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Make `build/` a link to
a scratch folder before large runs.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the placed-design and floorplan checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan with scan flops, power grid and placement into `build/dalkey_ddc/` |
| `make check-placed`, `make check-floorplan` | the checks of the placed database |
| `make views` | the hand-off views of the routed block: LEF abstract and a Liberty view for SS, TT and FF (doc/integration.rst) |
| `make signoff` | the whole flow to GDS, `signoff run` with every check, and the project's own scripts (`make own-checks`); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make droute DROUTE_END_ITER=N` | detailed route that stops after iteration N (default 30; 0 for the router's first iteration only), also used by the ECO round |
| `python3 model/make_cases.py` | regenerates the vector cases |
