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

The architecture plan's size estimate was corrected after trial synthesis
(architecture plan, section "Size after trial synthesis"): the planned 50,000
placed instances became about 120,000 standard cells at 15 taps, and the final
database of run N1 holds 121,834 placed cells. The requirements give such a
change the same review as the plan. It was not put to a separate review by
reviewers outside the work; the cases below were worked through against the
plan's budgets, and the run that covers each is named. This is listed as an
open item in the README.

The following table lists the cases worked for the size correction.

=====  =======================================  ==========  =============================================  =============================  ====================
ID     Failing case                             Severity    Fix or reason for none                         Test or run                    Result
=====  =======================================  ==========  =============================================  =============================  ====================
C1     Twice the planned cells in the planned   high        Outline frozen at RTL freeze for the measured  floorplan check (outline       pass, runs C23, N1:
       outline would not place or route                     netlist: die 273.78 x 182.52 um (49,970 um2)   rule) and sign-off layout      54.67% utilization,
                                                            under the die-area bound of 49,971 um2         and routing checks             0 overflow, 0 DRC
C2     Twice the standard-cell power doubles    medium      None needed: the drop is judged at SS with     sign-off drop at SS            pass, run N1: 0.70%
       the grid current                                     the measured power                                                            at 104.08 mW
                                                                                                                                          (estimate)
C3     A longer placement stretches the clock   medium      SRAM clock taps trimmed; skew and insertion    own clock tree check and       pass, runs C23, N1:
       tree and the lane capture paths                      judged at three corners                        lane timing check              skew 62.5 ps at SS,
                                                                                                                                          lane margin +71.4 ps
=====  =======================================  ==========  =============================================  =============================  ====================
