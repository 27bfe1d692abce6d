# Dalkey-DDC

Dalkey-DDC is the time-shared receive channelizer of a dual-network handset
modem, in ASAP7 at 1.0 GHz. One processing engine (NCO and mixer, three
halfband decimators, a cubic Farrow resampler under a timing loop, and a gain
stage under an AGC loop) serves two networks' 245.76 Msps lanes in slices, and
swaps each network's state through its own 64x256 context SRAM in at most 24
cycles. The block is one flat level, `dalkey_ddc`, with 14 SRAM macros.

![Placed layout](doc/layout_placed.png)

The picture is the placed design of run P7 (`flow/place.tcl`, generated):
network A's macros along the north edge, network B's along the south edge,
lanes on the west, streams on the east.

## Status

Placement figures come from run P7 (commit 7744e2f, the best so far) and run
P8 (commit 6902ad9, the whole flow from a clean clone); function figures come
from run F6 (commit 6902ad9). The later backlog change of commit a5dfd3b has
passed the testbench but has not been placed by the project's flow.
runs/runs.rst lists every run. The
design is **not signed off**: no whole `signoff run` has been made, because the
flow ends at placement (no clock tree, routing or GDS yet). signoff/pending
lists every open item.

| Item | State |
|---|---|
| Specification, interface specification, integration notes, review record | written |
| Reference model and vectors | bit-exact model of one network, 15 model tests pass |
| RTL | every unit and all 14 macros at full size; HB1_TAPS 15 |
| Testbench | 10 runs, all pass in signoff's bench check; mutants and coverage pass |
| Constraints | func and shift modes; early sign-off passed on the P5 database |
| Flow | synthesis, scan flops, floorplan, power grid, placement; checks of the placed design |
| Placed timing | core_clk misses the -50 ps bar: WNS -63.4 ps, 35 endpoints (run P7); -89.5 ps, 569 endpoints from a clean clone (run P8) |
| Clock tree, routing, GDS, whole sign-off, own sign-off scripts | not started |
| Size | 116,895 placed instances against the planned 50,000 (see below) |

The design is about twice the planned size. The first synthesis, at
HB1_TAPS 23, gave 108,071 cells; the current RTL at HB1_TAPS 15, the accepted
length nearest the plan, gives 111,285 cells and 116,895 placed instances
(4,906 of them taps). Most of the excess is the halfband delay lines (about
7,000 context flops, each with its swap and shift multiplexers) and 40 pipelined
multipliers. No function was cut or padded to move the count.

## Targets and results

The following table gives each target of the specification against the
measured result and the run that made it.

| Target | Limit | Result | Run |
|---|---|---|---|
| core_clk placed setup at SS, ideal clock | WNS >= -50 ps before routing | -63.4 ps, TNS -0.65 ns, 35 endpoints (P7); -89.5 ps, TNS -14.9 ns (P8): **missed** | P7, P8 |
| fclk_a, fclk_b placed setup at SS | met | +72.9 ps, +76.7 ps | P7 |
| ctl_clk placed setup at SS | met | +4,008.9 ps | P7 |
| Hold at SS, ideal clock | met | +22.2 ps | P7 |
| Hold at FF | met | not run | |
| core_clk insertion and skew | <= 350 ps, <= 80 ps | not built | |
| fclk insertion, lane clock spread | <= 150 ps, <= 25 ps | not built | |
| Lane setup and hold per edge | reported | not measured | |
| Throughput, both lanes | >= 491 Msps | 491.52 Msps | F6 (bench workload) |
| Pin-to-stream latency | <= 2,000 ns | 614.8 ns | F6 (bench workload) |
| Context switch | <= 24 cycles | 24 cycles (SWITCH_TIME_MAX) | F6 (bench workload) |
| Idle standard-cell power | <= 15% of full load | not measured | |
| SLVT share of cells | <= 25% | 13.8% of standard cells | P7 |
| Outline | 1.5:1 rectangle, 52% start | die 267.30 x 178.20 um, core 260.82 x 173.88 um from 52%; 54% after placement | P7 |
| Static IR drop at SS | <= 2% per rail | not run | |
| Coverage | >= 90% lines and branches | 99.38% and 99.36% | F6 |
| Mutants | >= 85% of 30, >= 70% of 20 | 28 of 30, 20 of 20 (survivors in runs/runs.rst) | F6 |
| Floorplan rules | plan | 45 of 45 on P8 (35 of 45 on P7: north macros 36 nm over the core top, fixed in the floorplan script) | P7, P8 |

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
| scripts/ | placed-design and floorplan checks |
| signoff/ | sign-off configuration and the specification's locked limits |
| runs/ | run table and run records |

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
| `python3 model/make_cases.py` | regenerates the vector cases |
