==========================================================
Dalkey-DDC receive channelizer: design review record
==========================================================

.. sectnum::

Findings
========

The architecture plan was reviewed against the requirements before design
work started, and a second set of cases was raised later against the same
plan. Each finding below gives a failing case, its severity, the fix taken
into the specification, and the test or run that covers it. The result column
names the run that gave it (runs are listed in the run table). The buffer
count of R10 was taken by a short OpenROAD query of the final database of
run L2, which walks back from each SRAM input through buffers to its
driver. That query is not one of the project's scripts.

The following table lists the findings on the plan.

=====  =====================================  ========  ===========================================  ==============================  ====================
ID     Failing case                           Severity  Fix                                          Test or run                     Result
=====  =====================================  ========  ===========================================  ==============================  ====================
R1     Draining the outgoing network before   high      Switch as a wavefront behind a marker; each  bench runs workload (switch      pass, runs F7, N1
       the swap gave about 80 cycles per                word swapped at a fixed cycle; first         time from SWITCH_TIME_MAX)
       switch, against 24                               incoming sample at cycle 24                  and switching
R2     Loop feedback measured in cycles made  high      Every feedback register advances on its own  bench runs workload,            pass, runs F7, N1
       each network's output depend on the              network's sample valid; fixed delays of 16   decimation and switching,
       other network's traffic                          and 8 samples, shared with the model         bit-exact against the model
R3     Root gates closed during core reset,   high      All root gates forced open during core       bench run resets; four-state    pass, runs F7 and C1
       so gated flops kept power-up values              reset and two cycles after                   simulation (no unknown control
                                                                                                     output after reset)
R4     A reset of one domain alone corrupted  high      Each crossing reset as a unit, writes        bench run resets: each reset    pass, runs F7, N1
       the register handshake or a FIFO                 stopped in core reset, reader released       alone in mid-traffic and at
       pointer                                          after writer, minimum lengths stated         its minimum length
R5     First restore loaded never-saved       high      Context-valid bit per network, reset values  bench runs switching and        bench pass, runs F7, N1;
       macro contents                                   restored while clear                         resets; gate-level runs from    gate level pass on
                                                                                                     random start states             the synthesized and
                                                                                                                                     final netlists, run
                                                                                                                                     W1
R6     A frequency write to a switched-out    medium    Changed mark, register value substituted     bench run registers (writes     pass, runs F7, N1
       network was undone by the next                   at restore, change sample latched            while active and switched out)
       restore
R7     An odd sample stayed in the packer     medium    Stream reader takes a pending half word      bench run switching (odd        pass, runs F7, N1
       when the other lane stopped                      when no complete word is buffered            slice, then one lane stopped)
R8     Backlog writes lost while the read     medium    Each backlog port path has its own gate,     bench runs workload (no loss)   pass, runs F7, N1
       side gate was closed                             opened by a pending write or active read     and idle
R9     IR limit taken at 0.7 V instead of     medium    Drop judged at SS, 0.63 V: 12.6 mV           sign-off drop at SS             pass, run W1: 4.31 mV
       the 0.63 V of the target corner                                                                                               (0.68%) on VDD, 4.44 mV
                                                                                                                                     (0.70%) on VSS
R10    SRAM inputs miss hold at FF by 14 to   medium    SRAM clock pins tapped early (trimmed to     sign-off hold at FF, with the   pass, run W1: hold met
       25 ps                                            22 ps at FF in the placed estimate), room    hold cell count                 at FF in both modes;
                                                        for one hold cell per input                                                  652 buffers in front
                                                                                                                                     of 1,160 SRAM inputs,
                                                                                                                                     at most 2 on one pin
R11    North-band macros in R0 put their      medium    North band MX (R180 partner), south band R0  floorplan check in CI           pass, run P5
       control pins at the die edge                     (MY partner)
=====  =====================================  ========  ===========================================  ==============================  ====================

The following table lists the cases raised later against the plan. Each was
settled in the specification before the RTL was written.

=====  =======================================  ==========  =============================================  =============================  ====================
ID     Failing case                             Severity    Fix                                            Test or run                    Result
=====  =======================================  ==========  =============================================  =============================  ====================
S1     Two switches close together made a       high        Minimum slice of 64 cycles from each marker,   bench run switching            pass, runs F7, N1
       context macro read and write in one                  so a switch's last save is written before      (one-sample slices after
       cycle                                                the next switch's first restore                back-pressure)
S2     A lane reset or decimation change        high        The slice ends with a marker whose save        bench runs resets and          pass, runs F7, N1
       during a network's own slice was                     does not set the valid bit; reset values       registers
       undone by the next save                              load before its next sample
S3     No rule for one back-pressured           medium      A network needs 64 free output places to       bench run backpressure         pass, runs F7, N1
       stream                                               have work; a full backlog drops the newest
                                                            sample, with flag and count
S4     The programmed frequency was lost        medium      After any network reset the frequency field    bench run registers            pass, runs F7, N1
       after a lane reset or decimation                     is loaded from the register
       change
=====  =======================================  ==========  =============================================  =============================  ====================

Changes after the review
========================

The plan's size estimate was corrected after trial synthesis (architecture
plan, section "Size after trial synthesis"): the planned 50,000 placed
instances became about 120,000 standard cells at 15 taps. The corrected plan
was reviewed in the same way as the first, with only the requirements and
the plan, and its size-dependent budgets were recomputed from the plan's own
figures. Nine cases held on those figures: the die-area bound, the shape and
row count, macro area and power, pin pitch on every edge, the idle ratio,
the SLVT share, scan, the hold-cell count and the lane budgets. The following
table lists the findings, with the run that settles each.

=====  ========================================  ========  ==============================================  ==============================  ==============================
ID     Failing case                              Severity  Fix or reason for none                          Test or run                     Result
=====  ========================================  ========  ==============================================  ==============================  ==============================
C1     The plan's 120,000 placed cells exceed    high      None taken in the design. The requirements      sign-off size check             closed: the locked limits now
       the 100,000 that the limits file's                  call instance counts estimates, and the                                         give the setting as planned
       comment calls a ceiling                             sign-off command reads the setting as the                                       cells, 1.5 times that for
                                                           planned size, bounding synthesised cells,                                       synthesis, and about 120,000
                                                           buffers and ties aside, at 1.5 times it                                         placed; size passes in N1
                                                           (150,000)                                                                       with 109,230 synthesised cells
C2     At 0.156 um2 a cell, 120,000 cells fill   high      None needed: the outline was derived from the   floorplan check (utilization    pass, N1: 51.76% at the start,
       57.6% of the frozen core against the                cell area of the netlist at RTL freeze          rule, 51.7 to 55.0%)            54.67% at the end
       planned 52%                                         (15,923.6 um2 after scan swap, specification,
                                                           Floorplan), not from a count
C3     Standard-cell power scaled by 2.4 gives   high      None needed: the drop is judged on the          sign-off drop at SS             pass, N1: 0.70% at 104.08 mW
       164 mW and 261 mA, so a grid of 80 mOhm             measured power, and the grid was sized by IR                                    (29.9 mW standard cells,
       drops 3.3%                                          runs on the placed design                                                       estimate)
C4     About 7,000 context flops would be 28     high      None taken in the plan. The specification's     bench runs workload and         pass, N1: 24 cycles, 18 words
       words, over the 18 words and 24 cycles              context is 18 words of 256 bits per network     switching (switch time from
       of a switch                                         (Context switch), and the plan's count of       SWITCH_TIME_MAX)
                                                           7,000 flops was not reconciled with it
C5     15 taps gave 3,214 more cells than 23     medium    None needed: the 15-tap synthesis also carried  placement runs P1 to P8         explained in the run records
       taps                                                the replicated controls and the registered                                      of P1 to P8
                                                           scheduler
C6     The plan's regions end at x = 218 um in   medium    Regions scaled by the core width over 218 um    floorplan check (bands and pin  pass, runs C23, N1: 54 of 54
       a core 267.30 um wide                               (specification, Floorplan)                      sides)                          rules
C7     A 35 um context band, scaled to 42.9 um,  medium    Pin channel kept west of each context macro     floorplan check (pin channel    pass, runs C23, N1
       is narrower than a macro and its 15 um              and held to its planned density                 rules)
       pin channel
C8     The backlog band leaves channels of 3.28  medium    Channels blocked; the 20 um register distance   floorplan check (channel        channels pass, N1; macro-input
       um, too narrow for rows, so some macro              is not checked by any script, and the timing    rules); sign-off slack at the   timing met (estimate);
       inputs lie over 20 um from any row                  of every macro input is judged instead          macro pins                      distance not checked
C9     Stream outputs at SS keep 152.5 ps after  medium    Output logic placed in the east region beside   sign-off slack on the stream    pass, N1: +185.9 ps at SS
       the 450 ps budget and the launch                    the stream pins (specification, Floorplan)      outputs                         (m_axis_b_tvalid)
       insertion
C10    The plan gives no delay figure for a      n/a       Judged on the built tree                        project script: clock tree      pass, runs C23, N1: insertion
       core tree with 2.4 times the sinks                                                                                                  313.3 ps, skew 62.5 ps at SS
C11    The plan gives no run time or memory for  low       Recorded from the clean builds                  clean builds M1, N1             N1: 4 h 35 min, detailed route
       one flat run at this size                                                                                                           peak 41.9 GB
=====  ========================================  ========  ==============================================  ==============================  ==============================

ECO 1
=====

The architecture plan's section on ECO 1 was reviewed with only the
requirements, the plan and the sign-off command's documentation. That
section gives ECO 1 as 1,024-cycle slices. The level ``dalkey_ddc_eco1``
carries instead the repairs of the register port at a core reset and of the
shift-mode constraints (README, section ECO 1), and the slice period stays
as released. The findings on the ECO's method hold for either change. The
following table lists them, with the run that covers each.

=====  ========================================  ========  ==============================================  ==============================  ==============================
ID     Failing case                              Severity  Fix or reason for none                          Test or run                     Result
=====  ========================================  ========  ==============================================  ==============================  ==============================
E1     A bound on empty slots passes a           medium    The switch time is issue to issue, at most 24   own check: switch time, on the  pass, run ST1: 44 switches, all
       25-cycle switch, and SWITCH_TIME_MAX's              cycles, measured by an own check on the         engine's issue stream; shown    24 cycles; the late copy fails
       offset could hide one                               engine's issue stream after a full slice, an    to fail on a copy with the      at 25, also with the register's
                                                           early slice end, a lane reset and a core        first incoming read one cycle   offset lowered to read 24. No
                                                           reset. The bench cannot see the issue stream,   late                            goal holds it, since sign-off
                                                           so no sign-off goal holds the figure                                            reads no own-check figure
E2     The ECO's detailed route on the whole     high      The ECO stage removes only the touched nets'    ECO stage EC1: time and peak    open: the stage took 48 min
       routed block peaks near the release                 wires and routes incrementally, and make runs   memory by GNU time              with a peak of 46.5 GB, since
       route's 41.9 GB beside a sign-off run               it before either sign-off run. Other nets are                                   the router's first iteration
                                                           not held                                                                        passes over the whole block;
                                                                                                                                           no sign-off ran beside it
E3     Release flow, ECO stage and ECO sign-off  medium    Each part timed on one build; make signoff      runs B1, EC1 and W4; make       pass, MS2: make signoff of both
       lie on one critical path of six to                  runs one sign-off run at a time beside one      signoff MS1 and MS2 from a      levels as one command, 4 h 11 min,
       seven hours                                         make of own checks                              clean checkout                  exit 0: 3 h 11 min to ECO 1's GDS,
                                                                                                                                           then the two sign-off runs one after
                                                                                                                                           the other (60 min), both SIGNOFF
                                                                                                                                           PASS, beside the own scripts; peak
                                                                                                                                           46.5 GB in ECO 1's stage. MS1 ran
                                                                                                                                           out of memory in ECO 1's sign-off
                                                                                                                                           with both levels' runs at once
E4     Two flat syntheses share register names   medium    The changed registers are taken from the RTL    trial ET1 on the release's      pass: the unpatched database
       but not gate or net names                           difference and checked by sign-off              scan database; sign-off equiv   fails equiv at exactly the 76
                                                           equivalence; their cones are copied by          against the patched netlist     listed registers, the patched
                                                           register name, and dead gates are swept                                         one passes 6 of 6 (ET1); rtl
                                                                                                                                           and equiv 6 of 6 in W4
E5     A bound on rerouted nets from the edit    medium    Goals set from EC1's measured figures with      frozen check and goals of the   pass, W4: 252 added, 172
       count fails a correct ECO, because the              about 10% of margin, and no start cell moved    ECO level                       removed, 0 moved, 714 nets
       router also moves neighbours                                                                                                        rerouted for 447 touched
=====  ========================================  ========  ==============================================  ==============================  ==============================
