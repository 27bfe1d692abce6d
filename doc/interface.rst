==========================================================
Dalkey-DDC receive channelizer: interface specification
==========================================================

.. sectnum::

Ports
=====

The block has the following ports. Their budgets in each mode are given in
the integration notes, section Port budgets.

======================  ===  =====  ========  =====  ==========================================
Port                    Dir  Width  Clock     Side   Function
======================  ===  =====  ========  =====  ==========================================
core_clk                in   1      n/a       south  engine clock, 1.0 GHz
core_rst_n              in   1      async     south  core reset, active low
fclk_a                  in   1      n/a       west   lane A forwarded clock, 491.52 MHz
lane_a_data             in   6      fclk_a    west   lane A data, both edges
lane_a_frame            in   1      fclk_a    west   lane A frame bit, both edges
lane_a_rst_n            in   1      async     west   lane A reset, active low
fclk_b                  in   1      n/a       west   lane B forwarded clock
lane_b_data             in   6      fclk_b    west   lane B data, both edges
lane_b_frame            in   1      fclk_b    west   lane B frame bit
lane_b_rst_n            in   1      async     west   lane B reset, active low
m_axis_a_tdata          out  32     core_clk  east   network A sample, Q in 31:16, I in 15:0
m_axis_a_tvalid         out  1      core_clk  east   network A sample offered
m_axis_a_tready         in   1      core_clk  east   network A sample taken
m_axis_b_tdata          out  32     core_clk  east   network B sample
m_axis_b_tvalid         out  1      core_clk  east   network B sample offered
m_axis_b_tready         in   1      core_clk  east   network B sample taken
ctl_clk                 in   1      n/a       north  register port clock, 100 MHz
ctl_rst_n               in   1      async     north  register port reset, active low
cfg_req                 in   1      ctl_clk   north  request
cfg_write               in   1      ctl_clk   north  1 for a write, 0 for a read
cfg_addr                in   8      ctl_clk   north  register address
cfg_wdata               in   32     ctl_clk   north  write data
cfg_ack                 out  1      ctl_clk   north  acknowledge
cfg_rdata               out  32     ctl_clk   north  read data
test_mode               in   1      static    south  test mode, 0 in functional mode
scan_en                 in   1      static    south  scan shift enable, 0 in functional mode
scan_in                 in   11     each      south  scan chain inputs
scan_out                out  11     each      south  scan chain outputs, low until stitched
======================  ===  =====  ========  =====  ==========================================

Lanes
=====

Each lane carries one network's samples as described in the specification
(section Lane capture). Data and frame are valid from 220 ps before to 220 ps
after each rising and falling edge of the forwarded clock, measured at the
pins. The spread of the forwarded clock's arrival at one lane's capture flops
is at most 25 ps. A lane may stop its clock and restart it between samples.
The deserializer passes a sample on at the rising edge after its edge 3, and
the FIFO takes it at the following rising edge, so before the PHY stops the
clock it must send at least two more full clock cycles after the last edge of
its last sample, with the frame bit low. A sample sent without them is held
until the clock restarts, and the 2 us latency bound does not apply to it.

After a lane's reset (``lane_a_rst_n`` or ``lane_b_rst_n``) or ``core_rst_n``
is released, and after its forwarded clock restarts following a lane reset
given while the clock was stopped, the lane takes every sample whose edge 0 is
the fourth rising edge of its clock or later. An earlier sample may be lost.

Streams
=======

Each network's stream is an AXI4-Stream master without TLAST, TKEEP or
TUSER. A sample is offered with tvalid high and stays unchanged until it is
taken in a cycle with tready high. Samples leave in the order in which the
network's input samples arrived. Because the reset is synchronized, tvalid falls within three
core_clk cycles of the assertion of ``core_rst_n`` and stays low until the reset
has ended, and a sample offered before that may still be taken. From power-up
until ``core_rst_n`` has been asserted for three cycles, tvalid and tdata hold
no defined value. As usual for AXI4-Stream, tdata is defined only while tvalid
is high.

Register port
=============

Protocol
--------

The port is a four-phase request/acknowledge interface, sampled on the rising
edge of ctl_clk:

1. The master drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. It holds them until ``cfg_ack`` is high.
2. The block performs the access in core_clk and raises ``cfg_ack``. For a
   read, ``cfg_rdata`` holds the value from the cycle in which ``cfg_ack``
   rises until the next read is acknowledged. A write has taken effect in the
   register bank before ``cfg_ack`` rises.
3. The master lowers ``cfg_req``. The block lowers ``cfg_ack`` at the first
   edge that samples ``cfg_req`` low, and the next request may start in the
   cycle after ``cfg_ack`` is seen low.

The request is taken at the first edge that samples ``cfg_req`` high while
``cfg_ack`` is low, and ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are
captured at that edge. An edge at which ``core_rst_n`` or ``ctl_rst_n`` is
low, or one before the fourth rising edge of ctl_clk after its release (the
fifth, if the release meets an edge), may not take a request. A request may
be withdrawn only after it has been taken, so one raised in that time must
stay raised until ``cfg_ack`` rises. With core_clk at 1.0 GHz, ``cfg_ack``
rises at the third ctl_clk edge after the one that takes the request. With
core_clk stopped, the request waits, ``cfg_ack`` low, until the clock runs
again (``+test=registers``).
``cfg_ack`` and ``cfg_rdata`` are zero after either reset.

A request is open from the edge that takes it to the edge at which
``cfg_ack`` rises. The port holds one request at a time, and the bank
performs requests in the order in which the master issues them. A request
is either a read or a write, and a write leaves ``cfg_rdata`` unchanged. A
request that is withdrawn after it has been taken but before ``cfg_ack``
rises is still performed, and ``cfg_ack`` is then high for one cycle. Every
request is acknowledged, a write to a read-only register or an unmapped
address included. No read has a side effect.

Register map
------------

Addresses are word addresses. An unmapped address reads as zero and ignores
writes, and bits outside a register's fields read as zero and are ignored on
a write. Access RO is read-only, RW read and write, and WC read-only with
any write clearing every field. The read/write registers and STATUS are reset
by ``core_rst_n`` alone, and the read-only counts of a network also follow its
network resets (section `Resets`_). The following table lists the common
registers.

=======  ===============  ======  ==========  ====================================================
Addr     Name             Access  Reset       Function
=======  ===============  ======  ==========  ====================================================
0x00     ID               RO      0x44444301  block identifier
0x01     BATCH_THRESHOLD  RW      256         [10:0] backlog fill that makes a waiting network
                                              ready, used as 1 when 0 and as 1024 above 1024
0x02     SWITCH_COUNT     RO      0           switches to the other network and restarts after a
                                              network reset in its own slice, wrapping. The
                                              first service after core reset is not counted
0x03     SWITCH_TIME_MAX  RO      0           [7:0] longest switch, in cycles from cycle 0 of the
                                              switch to the first incoming sample's issue
0x04     CONTEXT_VALID    RO      0           [0] network A, [1] network B
=======  ===============  ======  ==========  ====================================================

Each network has the following registers, at offsets from base 0x10 for
network A and 0x20 for network B.

======  ==================  ======  ========  ==================================================
Offset  Name                Access  Reset     Function
======  ==================  ======  ========  ==================================================
0x0     NCO_FREQ            RW      0         frequency word F
0x1     DECIMATION          RW      0         [1:0] 0 for 2, 1 for 4, 2 or 3 for 8
0x2     TIMING_INTERVAL     RW      0x400000  [23:0] TNOM, 2 integer and 22 fraction bits
0x3     TIMING_GAINS        RW      0x100A    [4:0] KP, [12:8] KI
0x4     AGC_TARGET          RW      0x0400    [15:0] TARGET
0x5     AGC_GAINS           RW      0x0406    [4:0] KA, [12:8] KG
0x6     STATUS              WC      0         [0] backlog overflow, [1] framing error,
                                              [31:16] dropped samples, saturating at
                                              65,535
0x7     FREQ_CHANGE_SAMPLE  RO      0         sample at which the last frequency write took
                                              effect; set to 0 by a network reset
0x8     SAMPLE_COUNT        RO      0         samples issued since the network's last reset,
                                              wrapping
0x9     RESET_SAMPLE_COUNT  RO      0         samples issued before the last lane reset or
                                              decimation change took effect
0xA     BACKLOG_LEVEL       RO      0         [10:0] samples waiting in the backlog
======  ==================  ======  ========  ==================================================

A write to DECIMATION that changes the field resets the network, as a lane
reset does for its engine state, but the samples in its backlog are kept and
are processed from the reset state. A change from 2 to 3 or back is a change,
although both select decimation 8. A write of the value already held does
nothing.

A read returns the value that the register holds in the core_clk cycle in
which the access is performed. SAMPLE_COUNT and SWITCH_COUNT count each
issue or switch one cycle after it, so a read can miss the one of the cycle
before. After an NCO_FREQ write, FREQ_CHANGE_SAMPLE keeps its previous value
until the sample at which the write takes effect is issued.

Resets
======

Each reset may be asserted at any time and is released through a
synchronizer in each domain that it clears. The following table gives what
each reset alone clears and keeps. A reset shorter than its minimum has no
defined effect.

============  ==================================  ==================================  =======
Reset         Clears                              Keeps                               Minimum
============  ==================================  ==================================  =======
core_rst_n    every register to its reset value,  lane capture and deserializer,      30 ns
              backlogs, engine, context-valid     whose samples are discarded at
              bits, output buffers with their     the FIFO while the core is in
              samples, both FIFOs, both ends of   reset
              the register handshake, so
              ``cfg_ack`` and ``cfg_rdata`` go
              to 0
ctl_rst_n     both ends of the register           every register and all traffic      30 ns
              handshake, so ``cfg_ack`` and
              ``cfg_rdata`` go to 0
lane_a_rst_n  lane A capture, deserializer, FIFO  every register but those named,     10 ns
              and backlog A with its samples,     STATUS included; the samples of
              network A's context-valid bit,      network A already issued, which
              SAMPLE_COUNT and                    leave on the stream; network B
              FREQ_CHANGE_SAMPLE; loads
              RESET_SAMPLE_COUNT
lane_b_rst_n  as lane_a_rst_n for network B       as lane_a_rst_n for network A       10 ns
============  ==================================  ==================================  =======

While a reset is asserted, no port accepts a transfer from the logic behind
it:

- core reset: the streams stop as section `Streams`_ gives. The ctl end of
  the register port registers the reset at the first rising edge of ctl_clk
  after ``core_rst_n`` falls, or at the next one if the fall meets that
  edge, and ``cfg_ack`` stays low from the following edge until the reset
  ends. A request that is still open at the registering edge, withdrawn or
  not, and a request raised during the reset, are held and performed on the
  reset registers after the reset ends, each with one acknowledge. A request
  acknowledged at the registering edge or before it was performed before the
  reset, which clears its result with every other register. An acknowledge
  that is high at the registering edge is withdrawn, and a request still
  raised then is performed again;
- ctl reset: no request is taken, and a request that was open is dropped
  without an acknowledge. The core may already have performed it, so a
  dropped write may have taken effect. A write raised again leaves the same
  register values, except that a repeated STATUS write also clears the
  events recorded in between and a repeated NCO_FREQ write sets
  FREQ_CHANGE_SAMPLE again;
- lane reset: the lane's samples are discarded, and the network restarts from
  its reset state with the next sample. A lane reset given while its
  forwarded clock is stopped clears the core side at once and the lane side
  at the first edges after the clock restarts.

A request raised in the first ctl_clk cycle after a core or ctl reset ends,
and held until ``cfg_ack`` rises, is performed (section `Protocol`_). The
first read after a core reset returns the reset values.
``+test=resets`` applies each reset alone in traffic, and
``+test=reset_timing`` applies every reset at its minimum length, alone,
together and staggered, at offsets across a register transfer and across a
lane sample.

Back-pressure and overflow
==========================

A stream held with tready low keeps its sample and its order. Its network's
output buffer takes the results that follow, and when fewer than 64 places
are free the network has no work, so its slice ends and the engine serves
the other network. The held network's lane keeps filling its backlog, which
holds 1,024 samples and fills from empty in 4.17 us at the full lane rate.
When the backlog is full, each sample arriving from the lane is
discarded, the overflow flag is set and the dropped-sample count rises by
one. The older samples are kept and leave in order once the stream moves.
The other network loses no sample (``+test=backpressure``). The 2 us
latency bound applies to both networks, to a sample that reaches the pins at
least 4.3 us after back-pressure on either stream ended (specification,
section Latency and load).

The lane FIFO of 8 samples fills only while the core is in reset or core_clk
is stopped. A sample that finds it full is discarded without being counted.

Ordering
========

Where two requests can meet on one register or resource, the outcome is as
follows.

====================================  ==========================================================
Requests that meet                    Outcome
====================================  ==========================================================
write of STATUS against an overflow   the event wins: the flag stays set, and the dropped count
or framing error in the same cycle    restarts at 1 for an overflow in that cycle
read against a hardware update        the read shows the value before or after the update,
of a read-only register               depending on the core cycle of the access; the order is
                                      free
write of TIMING_INTERVAL, gains or    takes effect at a sample that depends on the traffic;
AGC target against the engine         the order is free, so a test that needs exact results
                                      writes them while the network's lane is paused and its
                                      backlog is empty
write of TIMING_GAINS or AGC_GAINS    each field takes effect at a sample of its own, and the
against the engine                    order of the two fields is free
write of BATCH_THRESHOLD against      used by the scheduler two core_clk cycles after the write;
the scheduler                         the order against its decisions is free
write of NCO_FREQ against a switch    takes effect at the sample given in FREQ_CHANGE_SAMPLE
                                      (specification, section Frequency changes); a write of
                                      the value already held also sets FREQ_CHANGE_SAMPLE
two writes of NCO_FREQ with no        the last one is used, at one sample
sample of the network between them
write of DECIMATION against traffic   the network is reset at the write; samples issued before
                                      it complete with the old state and RESET_SAMPLE_COUNT
                                      holds their number
write for one network against the     no effect on the other network
other network's traffic
back-pressure against a slice end     the held network's slice ends (section `Back-pressure and
                                      overflow`_)
lane reset against its own slice      the slice ends with a switch marker, and the network
                                      restarts from its reset state with the next sample
lane reset against output in flight   samples already issued complete and leave on the stream
core reset against an open request    the request is performed after the reset ends, unless
                                      ``cfg_ack`` rises at the edge that registers the reset
                                      (section `Resets`_)
ctl reset against an open request     the request is dropped, and the core may already have
                                      performed it
====================================  ==========================================================
