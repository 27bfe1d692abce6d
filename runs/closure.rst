================================================================
Closure: rtl check, parasitics, frozen outline and weak checks
================================================================

.. sectnum::

Scope
=====

This record covers the runs that settled the items left open after the clean
build M1, and the clean build N1 of commit a10b5b6 that followed them. Every
run before N1 read the final database or the netlists of M1 (commit 49c5c0f),
whose stage inputs equal those of a10b5b6 up to the floorplan script.

rtl check
=========

What the check found
--------------------

The points list of M1's rtl check holds five kinds of entry, as the following
table gives. None of them is a counterexample, because the SAT stage wrote no
trace (``abc.cases`` holds only ``# DONE``) and the check leaves no start
state.

============================  =======  ===========================================
Entry                         Count    Examples
============================  =======  ===========================================
differs (random runs)         3        u_sequencer.change_pending, frequency_live,
                                       live_pending
unmatched registers           2,141    u_engine.u_hb3.entries, freq_value
unmatched macro inputs        256      u_sequencer.u_context_b.u_macro/wd_in
undecided                     153      u_engine.u_farrow.difference_1
only in one design            1,968    1,924 of the RTL, 44 of the netlist
============================  =======  ===========================================

1,880 of the 1,924 RTL registers without a partner have no flop of their
name in the synthesized netlist. Generic synthesis (``synth -flatten``, whose
opt_merge pass detects identical cells) merged them with registers that hold
the same value, or dropped them as constant or unread. The largest groups are
each engine unit's copy of the restore word (``context_restored``), the
network B half of ``u_sequencer.macro_write_data``, the HB1 delay samples and
the multiplier partial products. The other 44 have a flop of the same name in
the netlist, which the check did not pair with them: the 36 HB3 select
replicas and the sequencer's ``change_pending``, ``frequency_live``,
``live_pending`` and ``restore_take`` bits.

Network B's write data fails and network A's passes because of that merge.
In the RTL both halves of ``macro_write_data`` load ``ctx_save``. The
synthesized netlist keeps one flop per bit, named after the network A half,
and both macros' ``wd_in[k]`` are driven from ``macro_write_data[k]_reg``
through their own buffers (traced in the final database of M1). The check
pairs that flop with the RTL's network A bit, so network A's macro inputs
are matched, while the RTL's network B bits (``macro_write_data[256]`` to
``[511]``) have no partner and every macro input that they feed is left
unmatched. The scan chains run through these flops by location: 38 of them
are in chain 2, 202 in chain 3 and 16 in chain 4, interleaved with the
engine's save registers (``macro_write_data[0]_reg`` is followed by
``u_engine.agc_save[0]_reg`` in chain 4).

Replay in gate-level simulation (Q1)
------------------------------------

With no trace to replay, the final netlist of M1 and the RTL were simulated
side by side with the testbench's own stimulus, scan_en and test_mode at 0,
and the pins of both context macros, the three differing registers,
``freq_changed``, ``context_wake``, ``freq_value`` and every port compared
each core_clk cycle. The netlist ran on Verilator with the cell models of
``scripts/cell_models.tcl``. The comparison scripts are not in the
repository, because their only use was to cross-check the sign-off command's
rtl check. The following table gives the cycles compared in each testbench
run.

=====================  ===============  ==============  ================
Test                   Cycles compared  Writes A / B    Differing cycles
=====================  ===============  ==============  ================
workload               15,568           216 / 216       0
switching              34,758           2,034 / 1,992   0
registers              42,059           216 / 198       0
resets                 50,177           252 / 252       0
backpressure           75,818           612 / 630       0
eight other runs       293,453          n/a             0
=====================  ===============  ==============  ================

The comparison starts at the first cycle after core reset has passed the
reset synchronizer (cycle 56). ``freq_value`` has no reset and is compared
from its first load, the write data at each write. With both designs started
from equal register values, every signal matches from cycle 1 in all 13 runs.
The comparison was seen to fail on a netlist copy with the D pin of
``change_pending[0]_reg`` moved to its SI net (15,612 of 15,623 cycles
flagged in workload, where the bench itself passes). A simulation covers
only its stimulus: ``live_pending`` and ``freq_value`` change only in the
registers, resets and reset_timing runs.

Merged registers listed (R7, R8)
--------------------------------

The sign-off command takes registers that synthesis moved under
``[[retimed]]``, and then judges what they feed with its random runs where a
proof does not close. R7 listed every bus in the points list that has an
unpartnered RTL bit, the 44 named in both designs included. R8 listed only
the buses from which synthesis merged or removed bits, whole, since 73 of
their 94 buses keep some bits. Both ran ``signoff run --only rtl`` on M1's
final database with a copy of the configuration.

.. code-block:: text

   R7  PASS  rtl  7 of 7 items passed, 513 s
       pass registers: 20289 of 20381 registers' next states proved equal to the RTL
       note: not a full proof: 92 of 61888 compare points rest on 20000 random cycles
   R8  PASS  rtl  6 of 6 items passed, 471 s
       pass registers: 18938 of 18938 registers' next states proved equal to the RTL
       pass macros: 1174 of 1174 macro inputs proved equal to the RTL
       note: nothing fails under the pending row dalkey_ddc:rtl in signoff 1.6d:
             remove the row if its fault is mended

R8's list went into the sign-off configuration, and the tool row of the rtl
item was removed. The earlier reading of the fault, that the check's result
turns on the SI connections (runs R5 and R6 of the clean build record), is
therefore superseded: the unstitched netlist passed without the list, and the
stitched one needs it. Why stitching changes the pairing was not examined,
since that would be a test of the sign-off command. The list covers whole
buses, so the 44 registers named in both designs and the kept bits of the
listed buses are proved through the listed entries rather than paired by
name.

Parasitics (PX1)
================

The 64 drivers that the final SPEF leaves unannotated are bits 24 to 31 of
``rd_out`` of the eight backlog macros. The backlog stores 24-bit samples in
32-bit banks and reads back only the low 24 bits, so these nets hold the
macro pin alone: no load, no port and no wire in the final database. OpenRCX
lists them in the name map and writes no ``*D_NET`` for them. The SPEF holds
122,869 ``*D_NET`` entries for the database's 122,933 signal nets, exactly 64
fewer, and no net with more than one pin is without a wire. The SPEFs of the
droute and ECO stages and the sign-off command's own SS, TT and FF SPEFs give
the same 64. Nothing in the extraction needed a fix.

``scripts/sta_session.tcl`` now lists the unannotated drivers and stops the
session if any of them has a load. On M1's final SPEF it reports "64 drivers
not annotated, none with a load". On a copy with the ``*D_NET`` of the loaded
net ``u_backlog_a.u_bank_0.read_data[23]`` removed it stops with "1 of 65
unannotated drivers ... have loads".

Frozen outline (OL1)
====================

``flow/floorplan.tcl`` derived the die from the netlist's cell area, so a
later netlist change would have moved the outline given to chip integration.
It now builds the frozen outline directly: 660 rows of 0.27 um, a 267.30 x
178.20 um core and a 273.78 x 182.52 um die. A trial placement of one north
bank still confirms that the north macros sit flush with the core top, and
the derivation moves to the floorplan section of the specification. The
floorplan check has a new outline rule with the frozen values written out.

The floorplan stage, run on M1's synthesized netlist, gives a database that
differs from M1's in the order and names of its rows (the old script had
initialized the floorplan three times while it searched the row count), so
the tap and edge cells are named differently. The pdn and place stages on it
gave placed reports byte-identical to M1's, and every one of the 116,195
non-tap instances at the same place and orientation. The outline rule passed
there (46 of 46 rules), and failed on a copy whose die was widened by
0.54 um:

.. code-block:: text

   FAIL outline: die {0.000 0.000 274.320 182.520}, core {3.240 2.160 270.540 180.360}
                 (die {0.000 0.000 273.780 182.520}, core {3.240 2.160 270.540 180.360})

Weak checks
===========

Slice length (SL1)
------------------

The specification now counts a slice from the cycle after its switch
decision. The decision comes three cycles ahead of cycle 0 of the wavefront,
the active network takes backlog reads in counted cycles 22 to 1,023, and the
decision that ends a full slice follows when the count reaches 1,024. A full
slice therefore issues exactly 1,002 samples, and full slices start 1,025
cycles apart. A probe of the RTL in the backpressure run showed the same
timeline: decisions 1,025 cycles apart, reads from 23 to 1,024 cycles after
the decision, samples reaching the engine from 27 to 1,028.

This settles the count to the frozen RTL, so no RTL change followed. Note
that a reading of the 1,024-cycle slice from one switch marker to the next
would need the count to end one cycle earlier, which would change the frozen
netlist. The latency bound does not depend on it (worst latency 614.8 ns
against 2 us).

The model gives the count (``full_slice_samples``, with a model test), and
the bench now expects exactly that number of samples in the full slice of
network B, where it accepted at most 1,002. ``signoff run --only bench`` on
a10b5b6 passed 16 of 16 items (88 s) with "B issued 1002 samples". An RTL
copy whose slice count starts at 1 issues 1,001 and fails:

.. code-block:: text

   BENCH FAIL backpressure: full slice of B: B issued 1001 samples in one full slice
   while A was ready, expected 1002

AGC survivor (AG1)
------------------

``scripts/agc_mutant_equiv.sh`` (``make check-agc-mutant``) builds module
``agc`` and the survivor (``in_valid`` inverted in ``in_valid ||
quadrature_pending``) with Yosys, pairs them with equiv_make and proves by
temporal induction that every output port, the 184-bit saved context word
included, is equal for every input sequence. Both copies start from the same
arbitrary state, because most data registers have no reset. Five valid
registers, which the mutation does change, are left unpaired. An undecided
or failed proof exits non-zero. The following table gives the proof on the
survivor and on three mutations that change behaviour.

===============================================  =====  ==========================
Mutation                                         Time   Result
===============================================  =====  ==========================
survivor, line 218                               62 s   PASS, induction at depth 3
``quadrature_pending <= !in_valid``, line 201    13 s   FAIL, out_net at step 6
read pointer enable inverted, line 91            3 s    FAIL, context word at step 3
sed that changes no line                         1 s    FAIL
===============================================  =====  ==========================

DRC windows (DS1 to DS4)
------------------------

The drc check ran on M1's GDS with seeds 2 to 5, each with its own
``--out``. Each run checked 107 of the die's 532 windows and passed, with no
judged marker. The windows were identified by their clipped extent on the
lower layers. The following table gives the five draws.

=====  ========  =======================  ===================
Run    Seed      Time                     Judged markers
=====  ========  =======================  ===================
M1     default   1,233 s                  0
DS1    2         1,406 s                  0
DS2    3         1,427 s                  0
DS3    4         1,302 s                  0
DS4    5         1,331 s                  0
=====  ========  =======================  ===================

Together the five draws covered 309 distinct windows of 532 (58%). The other
223 windows were not checked by the deck. Each run also lists 57,874 to
60,210 stock markers in the 20 rules that stock blocks break too, which the
check does not judge.

Worst path
==========

The worst routed path of M1 (HB3 pre-sum, a ripple of 15 MAJ cells, capture
clock 51 ps ahead of launch) was not changed. No item above changes the
layout, and both fixes at the cause (the branch of those registers in the
clock tree, or the mapping of the adder) need a trial through routing of
their own, for which there was no time before the clean build. In N1 the worst
path again ends at an HB3 pre-sum register (``g_multiply[1].pre_sum_q[16]``),
with its capture clock 63 ps ahead of its launch clock and +1.5 ps of
margin.

Clean build N1
==============

N1 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
a10b5b6 beside the locked limits, with an empty build folder. It started at
12:21, and each stage ended as the following table gives (the dated copies of
the stage logs).

========= ==========  ==========================================================
Stage     Ended        Result
========= ==========  ==========================================================
synth     12:25        chip area 23,688 um2, M1's netlist byte for byte
floorplan 12:25        frozen outline, 660 rows, 51.76% of the core at the start
pdn       12:27        VDD and VSS connected (PSM-0040)
place     12:33        timing reports byte-identical to M1's
scan      12:34        chain list identical to M1's
cts       12:48        core_clk -1.2 ps setup, +8.8 ps hold; reports as M1's
groute    13:10        0 overflow, 965,988 um; reports as M1's
droute    14:45        33,314, 3,908, 2,868, 103, 4, 1, 1, 0 violations,
                       1 h 23 min, peak 41.9 GB; core_clk -8.1 ps setup,
                       -5.6 ps hold
eco       15:55        1 leaf clock buffer moved, 21 hold buffers; router
                       2,701, 353, 298, 0; core_clk +1.5 ps setup, +5.0 ps hold
final     16:06        Vt swap by slack, 668,332 fillers, 5,004 taps, GDS;
                       core_clk +1.5 ps setup at SS, +7.5 ps hold at FF
sign-off  16:57        SIGNOFF PASS after 2,900 s; own scripts all pass (C23)
========= ==========  ==========================================================

Up to global routing N1 repeats M1 exactly. The detailed router's first
iteration found 33,314 violations against M1's 33,328, because the tap and
edge cells, which the frozen floorplan names and orders differently, are
visited in another order. From there the route and the ECO round differ in
detail and converge as M1's did.

The sign-off command ran every check in the func and shift modes at SS, TT
and FF. Its verdict, from runs/excerpts/n1_signoff_summary.txt:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          6 of 6 items passed, 1648 s
   PASS  slack        39 of 39 items passed, 1426 s
   PASS  drc          3 of 3 items passed, 1445 s
   PASS  ir           2 of 2 items passed, 2220 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalkey_ddc: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

The following table compares the main figures of N1 with those of M1.

=================================  ==============  ==============
Figure                             M1              N1
=================================  ==============  ==============
verdict                            OPEN (rtl)      PASS
core_clk setup at SS               +2.6 ps         +1.5 ps
hold at FF                         +7.5 ps         +7.5 ps
power at SS (estimate)             104.09 mW       104.08 mW
IR drop, worse rail (estimate)     0.70%           0.70%
placed standard cells              121,830         121,834
wire length                        756,189 um      755,960 um
core_clk skew at SS                61.9 ps         62.5 ps
idle ratio at SS                   11.44%          11.43%
=================================  ==============  ==============

The project scripts ran beside the sign-off command (run C23) and every one
passed, the AGC mutant proof included. runs/excerpts/n1_own_checks_summary.txt
holds their tables. make exited with status 0. The sign-off phase took about
five minutes longer than M1's, since DRC, IR and routing ran beside the own
scripts' sessions.
