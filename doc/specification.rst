==========================================================
Dalkey-DDC receive channelizer: specification
==========================================================

.. sectnum::

Design
======

Dalkey-DDC is the receive channelizer of a dual-network handset modem. It
serves two networks, A and B, with one processing engine. Each network's
samples arrive on a double data rate lane from the RF interface PHY, wait in
that network's input backlog, and are processed in slices by the shared
engine: NCO and complex mixer, three halfband decimators, a cubic Farrow
resampler under a timing loop, and a gain stage under an AGC loop. The
context sequencer swaps the engine state between the networks through one
64x256 SRAM per network. Each network's results leave on its own AXI4-Stream
port through two 256x64 output buffers. A request/acknowledge register port
configures the block.

The block is one flat level named ``dalkey_ddc`` in ASAP7, clocked at 1.0 GHz,
with 14 SRAM macros. The plan estimated about 50,000 placed instances, and the
routed database holds about 122,000 standard cells, most of them in the
halfband delay lines and the pipelined multipliers. Both lanes at full rate
load the engine to 49%.

The following table lists the units in data-flow order.

=====================  ============================  =========  ==========================================
Unit                   Modules                       Instances  Function
=====================  ============================  =========  ==========================================
Lane capture           ``lane_rx``, ``cdc_fifo``     2          DDR capture, deserializer, 8-entry FIFO
Input backlog          ``backlog``                   2          1,024 samples in four 256x32 banks
NCO and mixer          ``nco``, ``mixer``            1          32-bit phase, 12 x 16 complex multiply
Halfband decimators    ``halfband``                  3          HB1, HB2, HB3, decimation 2, 4 or 8
Resampler and timing   ``farrow``, ``timing_loop``   1          cubic Farrow, Gardner detector, PI loop
Gain and AGC           ``agc``                       1          complex gain, power estimate, AGC loop
Context sequencer      ``context_sequencer``         1          slices, switches, one 64x256 per network
Output buffer          ``output_buffer``             2          two 256x64, AXI4-Stream master
Register port          ``cfg_port``, ``cfg_regs``    1          request/acknowledge port, register bank
=====================  ============================  =========  ==========================================

Every SRAM, clock gate and synchronizer is instantiated through a wrapper:
``sram_256x32``, ``sram_256x64``, ``sram_64x256``, ``clock_gate``,
``sync_cell`` and ``reset_sync``.

Clocks, resets and modes
========================

Clocks
------

The block has four clock domains, all asynchronous to each other. The
following table gives the functional figures.

=========  ========  =====================  ===========  ================================================
Clock      Port      Period                 Unc. s / h   Tree
=========  ========  =====================  ===========  ================================================
core_clk   core_clk  1.000 ns               30 / 10 ps   balanced, root-level gates, insertion <= 350 ps,
                                                         skew <= 80 ps
fclk_a     fclk_a    2.0345 ns, both edges  40 / 10 ps   private tree at the west edge, insertion <= 150
                                                         ps, spread <= 25 ps at the capture flops
fclk_b     fclk_b    as fclk_a              40 / 10 ps   as fclk_a
ctl_clk    ctl_clk   10.0 ns                300 / 10 ps  small tree near the north edge
=========  ========  =====================  ===========  ================================================

Modes
-----

There are two modes, ``func`` and ``shift``. In ``func`` the inputs
``test_mode`` and ``scan_en`` are held at 0. In ``shift`` ``test_mode`` is
held at 1, every scan flop's SE pin at 1 and the reset pins high, and each of
the four clocks is defined on its own port at 10.0 ns. The root clock gates
pass the clock in ``shift``, but the kit's ICG gives the timer no rising-edge
arc while its SE pin is at 1, so the constraints hold the gates' SE pins at 0
with their enables free, which times the same clock arc. ``scan_en`` reaches
only SE pins and is left free. Every port is then timed at 40% of its clock
period, and the clock-domain crossings keep their functional bound.

Resets
------

Each domain has its own active-low reset. Each reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, then registered once more before it fans out, so every other flop sees
it assert and release synchronously. Only the synchronizer flops have an
asynchronous reset. In ``test_mode`` each synchronizer output is replaced by
its port.

A crossing is reset as a unit. Each end of the register port handshake and of
each lane FIFO also takes the reset of the other end, synchronized into its
own clock, and holds its toggles and pointers cleared while either reset is
asserted. The FIFO reader is released only after the writer. The ctl end of
the register port keeps an open request over a core reset. Its busy flag is
cleared only by a ctl reset or the acknowledge, and during a core reset its
request toggle is held at the busy flag. The core end's copy of the toggle is
cleared, so the core performs the request once its own reset ends.

The following table gives the effect of each reset applied alone and its
minimum length. A reset shorter than its minimum has no defined effect.

============  ===========================================  ==============================  =======
Reset         Cleared                                      Seen by the other domains       Minimum
============  ===========================================  ==============================  =======
core_rst_n    backlogs, engine, sequencer, context-valid   lanes discard samples, the      30 ns
              bits, output buffers, register bank to its   register port holds cfg_ack
              reset values, core ends of both FIFOs and    low and completes an open
              of the register handshake                    request after release
ctl_rst_n     ctl end of the register port and the core    nothing else, and an open       30 ns
              end of its handshake                         request is dropped
lane_a_rst_n  lane A capture, deserializer, FIFO,          network B runs on, and network  10 ns
              backlog A, network A's context-valid bit     A restarts from its reset
              and sample count                             state with the next sample
lane_b_rst_n  as lane_a_rst_n for network B                as lane_a_rst_n                 10 ns
============  ===========================================  ==============================  =======

The minimum of ``core_rst_n`` and ``ctl_rst_n`` is three cycles of ctl_clk,
the slowest clock that they clear. A lane reset clears fclk and core_clk
logic, so its minimum is three fclk cycles rounded up. A lane reset given while
its forwarded clock is stopped clears the core side at once and the lane side
at the first edges after the clock restarts.

While ``core_rst_n`` is asserted and for two cycles after its release, every
root clock gate is open, so every gated flop sees the reset. No port accepts a
transfer while the logic behind it is in reset: ``m_axis_*_tvalid`` is low,
``cfg_ack`` stays low and lane samples are discarded.

Number formats and arithmetic
=============================

This section defines the processing of one network exactly. The reference
model implements it, and the RTL must match the model bit for bit on each
network's stream, whatever the other network does.

Notation
--------

All values are two's complement integers unless marked unsigned. The
following table gives the notation.

==================  ======================================================
Expression          Meaning
==================  ======================================================
``a >>> s``         arithmetic right shift (floor of a / 2^s)
``rnd_s(a)``        ``(a + 2^(s-1)) >>> s``, rounding half up
``sat_n(a)``        a limited to the signed n-bit range
``clamp(a, l, h)``  a limited to [l, h]
==================  ======================================================

Input samples
-------------

A lane sample holds a 12-bit I and a 12-bit Q value. The samples of one
network are numbered n = 0, 1, 2 and so on from its last network reset (core
reset, lane reset or a decimation change).

NCO
---

The phase is a 32-bit unsigned accumulator with ``phi[0] = 0``. Sample n is
mixed with ``phi[n]``, and ``phi[n+1] = (phi[n] + F[n]) mod 2^32``, where
``F[n]`` is the frequency word in effect for sample n (section
`Frequency changes`_).

Sine and cosine come from a quarter-wave table of 256 entries:

``S[i] = floor(32767 * sin(2 * pi * (2i + 1) / 2048) + 0.5)``, i = 0 to 255.

With quadrant ``q = phi[31:30]`` and index ``i = phi[29:22]``, ``sin(phi)`` is
``S[i]``, ``S[255-i]``, ``-S[i]`` and ``-S[255-i]`` for q = 0, 1, 2 and 3.
``cos(phi)`` is ``sin(phi + 2^30)``. Both are 16-bit signed values.

Mixer
-----

With ``c = cos(phi[n])`` and ``s = sin(phi[n])``:

``yI = rnd_12(xI * c + xQ * s)``

``yQ = rnd_12(xQ * c - xI * s)``

The products are 28 bits and the sums 29 bits. The results always fit 16
bits, because ``|c|`` and ``|s|`` are at most 32767, so no saturation is
applied.

Halfband decimators
-------------------

Each halfband filter has N taps, N of the form 4k+3, with integer
coefficients ``h[j]``, j = 0 to N-1, at a scale of 2^17. The center tap
``h[(N-1)/2]`` is 2^16, the other even-offset taps are zero, and the taps
at offset ``+-(2m-1)`` from the center equal ``c[m]`` for m = 1 to (N+1)/4.

The coefficients are ``c[m] = round(2^17 * (-1)^(m-1) / (pi * (2m-1)) * w)``,
rounding half away from zero, with w the Kaiser window of length N and
beta 6.0 taken at offset 2m-1 from the center. The values are listed in the
coefficient table (section `Coefficient table`_).

The I and Q channels are filtered alike. The input samples of a filter are
numbered k = 0, 1, 2 from the network reset, with ``x[k] = 0`` for k < 0. An
output is made on every odd input, so output m is made at input k = 2m+1:

``y[m] = sat_16(rnd_17(sum over j of h[j] * x[2m+1-j]))``

The filter lengths are set by parameter. HB1_TAPS may be 15 to 31. It was
planned at 23 and set to 15, the shortest accepted length, after the first
synthesis came out at about twice the planned size (run record "Run P1 to P5:
placement of the first full-size netlist"). Throughput does not depend on it.
The following table gives the length, input rate and multipliers of each
filter.

=======  ==========================  ====================  ===================
Filter   Taps                        Input rate            Multipliers
=======  ==========================  ====================  ===================
HB1      ``HB1_TAPS``, 15            up to 1 per cycle     (N+1)/4 per channel
HB2      31                          up to 1 per 2 cycles  4 per channel
HB3      47                          up to 1 per 4 cycles  3 per channel
=======  ==========================  ====================  ===================

A network's decimation selects the filters in use. A filter out of use keeps
its reset state. The decimation is a property of the network and is set by
its DECIMATION register (interface specification, section Register map). The
following table gives the filters in use for each decimation.

===========  =============  =============================
Decimation   Field value    Filters
===========  =============  =============================
2            0              HB1
4            1              HB1, HB2
8            2 or 3         HB1, HB2, HB3
===========  =============  =============================

Farrow resampler
----------------

The resampler input is the last filter's output ``u[k]``, with ``u[k] = 0``
for k < 0. An interval counter c (unsigned, 2 integer and 22 fraction bits)
starts at ``3 * 2^22``. On every input k the counter first drops by one,
``c = c - 2^22``. If then ``c < 2^22`` an output j is made between ``u[k-2]``
and ``u[k-1]`` with the fraction ``mu = c[21:6]`` (16 bits, unsigned), and
the counter advances by the interval, ``c = c + T[j]``. Because T is at least
1.0, an input gives at most one output.

With ``pm = u[k-3]``, ``p0 = u[k-2]``, ``p1 = u[k-1]`` and ``p2 = u[k]``, per
channel:

=====================================================  ==========
Step                                                   Width
=====================================================  ==========
``d3 = (p2 - pm) + 3 * (p0 - p1)``                     19 bits
``d2 = p1 + pm - 2 * p0``                              19 bits
``d1 = 6 * p1 - 2 * pm - 3 * p0 - p2``                 20 bits
``a2 = 3 * d2 + rnd_16(mu * d3)``                      21 bits
``a1 = d1 + rnd_16(mu * a2)``                          22 bits
``a0 = 6 * p0 + rnd_16(mu * a1)``                      23 bits
``v = sat_16(rnd_18(a0 * 43691))``                     16 bits
=====================================================  ==========

This is the cubic Lagrange interpolator in Horner form, scaled by 6, and
43691 is ``round(2^18 / 6)``. With ``mu = 0`` the output equals ``p0``.

Timing loop
-----------

The outputs of the resampler are numbered j = 0, 1, 2, with ``v[j] = 0`` for
j < 0. A Gardner detector gives an error on every odd output:

``e[j] = sat_16(rnd_16(vI[j-1] * (vI[j-2] - vI[j]) + vQ[j-1] * (vQ[j-2] - vQ[j])))``
for odd j, and ``e[j] = 0`` for even j.

The loop uses each error 16 outputs later, ``g[j] = e[j-16]``, with
``g[j] = 0`` for j < 16. The PI filter and interval are:

``acc[j] = sat_32(acc[j-1] + (g[j] >>> KI))``, with ``acc[-1] = 0``

``T[j+1] = clamp(TNOM - ((g[j] >>> KP) + acc[j]), 2^22, 2^23 - 1)``

``T[0] = clamp(TNOM, 2^22, 2^23 - 1)``

T[0] takes the TNOM written before the network's first sample after its reset
is issued. A write made after that sample has reached the resampler does not
change T[0], and one made in between may or may not.

TNOM is the nominal interval (unsigned, 2 integer and 22 fraction bits), and
KP and KI are shifts from 0 to 31, all from the network's registers. Because
each error is used a fixed number of outputs later, the loop does not depend
on when the outputs were made.

Gain and AGC
------------

The gain G is unsigned with 4 integer and 12 fraction bits, from 1 to 65535,
and starts at 4096 (1.0). For output j:

``z[j] = sat_16(rnd_12(v[j] * G[j]))`` for I and Q

``q[j] = zI[j]^2 + zQ[j]^2`` (unsigned, 32 bits)

``P[j] = P[j-1] + ((q[j] - P[j-1]) >>> KA)``, with ``P[-1] = 0``

``a[j] = sat_16(TARGET - (P[j] >> 16))``

``G[j+1] = clamp(G[j] + (a[j-8] >>> KG), 1, 65535)``, with ``a[j] = 0`` for
j < 0

TARGET (16 bits, unsigned), KA and KG come from the network's registers. As in
the timing loop, each AGC error is used a fixed number of samples (8) later.

The output sample ``z[j]`` leaves on the network's stream with Q in bits 31:16
and I in bits 15:0.

Frequency changes
-----------------

A write to a network's frequency register takes effect at one sample of that
network, ``n_c``, which is latched in the network's FREQ_CHANGE_SAMPLE
register. ``F[n]`` is the old value for ``n < n_c`` and the new value from
``n_c`` on. If the network is being served when the write lands, ``n_c`` is the
first sample of that network issued after the write. If it is switched out,
``n_c`` is the first sample after its next restore. After a network reset the
frequency is the register value, with ``n_c = 0``. A test that needs a known
``n_c`` writes while the network's lane is paused and its backlog is empty.

Units
=====

Lane capture
------------

A sample is sent over four consecutive edges of the forwarded clock, starting
with a rising edge. The frame bit is high on the first edge of a sample and
low on the other three. The following table gives the bits carried on each
edge.

=====  =======  ===============  =====
Edge   Clock    lane_x_data      frame
=====  =======  ===============  =====
0      rising   I[11:6]          1
1      falling  I[5:0]           0
2      rising   Q[11:6]          0
3      falling  Q[5:0]           0
=====  =======  ===============  =====

Capture flops on both edges take the data and frame pins within 15 um of the
pins. A rising edge with the frame bit high starts a sample, and a partial
sample is then discarded. A new frame before edge 3 of a sample sets the
network's framing-error flag. A frame bit seen on a falling edge also sets the
flag, but it leaves the sample in progress, which is kept. A lane with
its frame bit low carries no samples. Each complete sample is written into an
8-entry Gray-pointer FIFO, read in core_clk. The core side reads the FIFO
faster than a lane can fill it, so it fills only while the core is in reset
or its clock is stopped. A sample that finds it full is discarded.

Input backlog
-------------

Each network's backlog holds 1,024 samples in four 256x32 banks, interleaved
by sample index: bank ``n[1:0]``, address ``n[9:2]``, with I in bits 11:0 and
Q in bits 23:12. A write that meets a read of the same bank waits one cycle in
a holding register. When the backlog is full, the sample arriving from the
FIFO is discarded, the network's overflow flag is set and its dropped-sample
count rises by one. The older samples are kept.

Engine and context sequencer
----------------------------

In each cycle the sequencer issues one sample of the active network or none.
Each sample carries its network tag and its network's decimation through the
engine. The following table gives each unit's pipeline position, as cycles
after the sample leaves the issue register.

==================  ========  =================  ==================
Unit                Input at  State last used    Output at
==================  ========  =================  ==================
NCO and mixer       0         2                  8
HB1                 8         10                 16
HB2 (or bypass)     16        18                 26
HB3 (or bypass)     26        30                 38
Farrow and timing   38        57                 50
AGC                 50        61                 54
Output buffer       54        55                 stream
==================  ========  =================  ==================

A bypassed filter delays the sample by its latency, and the positions
therefore do not depend on the decimation.

Slices and scheduling
---------------------

A network has work when its backlog is not empty and its output buffer has
room for 64 samples. Both terms are registers in their units, and the room
is seen one cycle late. When the room term falls, at most 31 samples of the
network are in flight (about 60 cycles of issues at decimation 2 or more),
which leaves at least 32 places free. A waiting network is ready when it has work and either
its backlog holds at least BATCH_THRESHOLD samples (default 256) or its
waiting time has reached 512 cycles. The waiting time counts from the first
sample written while the network is not served, or from its switch-out if its
backlog was not empty then.

The active network is served for a slice of at most 1,024 counted cycles. The
slice ends when the active network has no work or reaches 1,024 cycles, and a switch
then follows if the other network is ready. If the other network is not ready,
the active network stays active and a new slice starts.

A slice is counted from the cycle after its switch decision. The decision is
taken three cycles ahead of cycle 0 of the wavefront, because a backlog read
takes four cycles to issue a sample. The active network can take a backlog
read in counted cycles 22 to 1,023, one a cycle while it has work. The
decision that ends a full slice is taken in the next cycle, when the count
reaches 1,024, and is not counted itself. A full slice after a switch
therefore issues exactly 1,002 samples, and full slices start 1,025 cycles
apart. When the other network is not ready at the end of a slice, there is no
decision and no wavefront. The active network's reads then go on without a
gap, and a slice holds up to 1,024 samples.

A slice lasts at least
64 cycles from its switch marker, counting empty slots, so that one switch's
last save is written before the next switch's first restore is read. When
neither network has work, the engine clock gate closes once the pipeline has
drained.

Context switch
--------------

Only state that carries from one sample to the next is context. It fills 18
words of 256 bits per network. A switch is a wavefront behind a marker that
takes no issue slot of its own. The outgoing network's last sample is issued
in cycle 0 of the wavefront at the latest, and the last sample of a full slice
is issued exactly then. Each word is swapped at a fixed cycle, after the last
outgoing sample has finished with that state and before the first incoming
sample needs it. The first incoming sample is issued at cycle 24, so after a
full slice a switch takes 24 cycles from issue to issue, the count that
SWITCH_TIME_MAX reports. At the swap cycle the unit loads the restored word
and captures its old contents for the save.

The restore of word w is read from the incoming network's macro five cycles
before its swap cycle, and its save is written to the outgoing network's
macro three cycles after. A macro therefore sees at most one access a cycle.
The following table gives the swap, read and write cycle of each word.

==========  ========================  ======  ========  ========
Word        Unit                      Swap    Read      Write
==========  ========================  ======  ========  ========
0           NCO                       12      7         15
1 to 4      HB1                       13-16   8-11      16-19
5 to 8      HB2                       20-23   15-18     23-26
9 to 14     HB3                       32-37   27-32     35-40
15          Farrow and timing         58      53        61
16          timing error queue        59      54        62
17          AGC                       63      58        66
==========  ========================  ======  ========  ========

The following table gives the layout of each word, least significant bit
first. Unlisted bits are zero. A delay-line entry is 32 bits, with Q in the
upper half, and entry 0 is the most recent input.

======  =====================================================================
Word    Fields
======  =====================================================================
0       [31:0] phase, [63:32] frequency
1-4     HB1 entries e = 0 to N-2 at word 1 + e/8, bits 32*(e mod 8);
        decimation phase at word 4 bit 255
5-8     HB2, as HB1; phase at word 8 bit 255
9-14    HB3, entries 0 to 45; phase at word 14 bit 255
15      [31:0] u[k-1], [63:32] u[k-2], [95:64] u[k-3], [119:96] c,
        [143:120] T, [175:144] acc, [207:176] v[j-1], [239:208] v[j-2],
        [240] Gardner strobe, [245:241] error read pointer,
        [250:246] error write pointer
16      timing error queue, 16 entries of 16 bits, entry i at bits 16*i
17      [15:0] G, [47:16] P, [175:48] AGC error queue of 8 entries of 16
        bits, [179:176] read pointer, [183:180] write pointer
======  =====================================================================

The sequencer keeps a context-valid bit per network. Core reset, the
network's lane reset and a change of its decimation clear the bit, and a
complete 18-word save sets it. While it is clear, a restore loads reset
values through a mux at the macro-side register, at no cost in cycles. The
reset values are zero except c = ``3 * 2^22``, T = ``clamp(TNOM)``,
G = 4096, the timing error write pointer 16, the AGC error write pointer 8,
and the frequency, which is the register value.

When a network is reset by its lane reset or a decimation change while it is
being served, its slice ends at once with a switch marker, that save does not
set its context-valid bit, and reset values are loaded before its next sample,
also when the other network is idle. After any network reset the frequency
field is loaded from the register.

A write of a network's frequency marks it as changed. The next restore of
that network takes the register value in place of the saved field and clears
the mark. A write for the active network loads the live NCO at its next
sample.

Output buffer
-------------

Each network's output buffer holds 1,024 samples in two 256x64 macros, two
samples a word. The packer holds the first sample of a word until its pair
arrives. The stream reader takes a pending half word from the packer whenever
no complete word is buffered, so no sample waits for the next slice. The
stream follows AXI4-Stream: data is offered with tvalid and held until the
cycle in which tready is also high.

The reader fetches ahead of the stream. Behind a held stream, up to 10
samples therefore wait outside the 1,024 places: four words in the reader and
one sample each in the skid and stream registers. They must be counted when
the margin of 32 free places is checked at the ports.

Register port
-------------

The register port is a four-phase request/acknowledge interface in ctl_clk.
The request is passed to core_clk by a toggle handshake, and the registers
sit in core_clk. The protocol and the register map are given in the
interface specification.

Latency and load
================

One lane delivers a sample every two fclk cycles, 4.069 ns, so both lanes
give 491.52 Msps against the engine's 1,000 Msps, a load of 49%. A slice of
one network drains its backlog at one sample a cycle while it fills at 0.246
a cycle. The latency of an output is measured from edge 0 of the input
sample that completes it to the cycle in which the stream takes it.

Without back-pressure, a waiting network becomes ready after at most 512
cycles, when it holds about 126 samples. The active network then drains its
own backlog in about 170 cycles, the switch takes 24 cycles, and the engine
and output buffer add about 60 cycles. The worst pin-to-stream latency is
therefore about 800 ns, below the 2 us limit, and a backlog holds at most
about 300 of its 1,024 samples. The workload testbench run measured a worst latency
of 614.8 ns (run N1).

After back-pressure both backlogs may be full, and full slices of 1,002
samples every 1,025 cycles, while the two lanes add about 504 in that time,
clear the 2,048 samples in about 4.1 slices. With up to 64 cycles for a held
output buffer to regain room, both backlogs are back at their normal level,
and the output buffers empty, about 4.3 us after the streams move again.

Floorplan
=========

The die is a rectangle 1.5 times as wide as it is tall, with a starting
utilization of 52% (cells, taps and macros over the core). The outline was
sized at RTL freeze and is now fixed, and a later netlist change does not move
it. Data flows from west to east. Network A's macros line the north edge and
network B's the south edge, mirrored about the horizontal center line.

The following table gives the regions on a plan 218 um wide. The floorplan
stage scales each plan edge by the core width over 218 um (1.2261) and adds
the 3.24 um core margin, which puts the region edges at x = 3.24, 21.63,
70.68, 113.59, 156.51, 211.68 and 270.54 um on the die. The register port
pins and the south-edge pins stand at plan x 119 to 125 um, at the east end of
the context macro column (integration notes, section Pins).

=====================  ================  ============================  =================
Region                 North band (A)    Middle band                   South band (B)
=====================  ================  ============================  =================
West, x 0 to 15 um     backlog A write   lane capture A (upper) and    backlog B write
                                         B (lower), fclk trees
x 15 to 55 um          four 256x32       NCO and mixer                 four 256x32
x 55 to 90 um          logic             HB1                           logic
x 90 to 125 um         64x256 context    sequencer, root clock gates,  64x256 context
                                         HB2, HB3
x 125 to 170 um        register port     Farrow, timing loop, AGC      core_clk and scan
                       logic, cfg pins                                 pins below
East, x 170 to 218 um  two 256x64        output logic, stream pins     two 256x64
=====================  ================  ============================  =================

The following table derives the frozen outline from the netlist at RTL
freeze (run M1). Taps stand every 25 um in each row, with one at each end,
counted here on full rows. The floorplan stage removes the rows under the
macros, which leaves 5,004 taps in the placed design.
The even row count nearest the area is 662, and 660 is the nearest count at
which a north macro, snapped to the pin tracks, lands flush with the core top.

==================================  ==================
Quantity                            Value
==================================  ==================
Standard cells after scan swap      15,923.6 um2
Macros (14)                         8,730.1 um2
Taps (about 8,400)                  245.4 um2
Core at 52%                         47,883 um2
Rows of 0.27 um                     660
Core                                267.30 x 178.20 um
Core to die margin                  3.24 um (x), 2.16 um (y)
Die                                 273.78 x 182.52 um
Die area                            49,970.3 um2
==================================  ==================

Every macro has its pins on one vertical edge. North-band macros are placed
MX, with R180 for a facing partner, and south-band macros R0, with MY for a
facing partner, so that every macro's control pins face the middle band.
Macros sit flush with the core edge. Signals route on M2 to M7, and M8 and M9
carry the power mesh. The M2 rails join the M9 straps by via stacks of two
cut columns, so that a stack leaves the M3 tracks under its strap open, and
the macros' M4 supply stripes join them by stacks of four columns. Each M8
strap is centred half a row from the rails on either side of it.

Clocking
========

The core tree starts at ``core_clk`` on the south edge and runs to the die
center, where the root-level clock gates sit. The following table lists the
gates and their enables.

=========================  ===============================================
Gate                       Opened by
=========================  ===============================================
engine                     a sample or marker in the engine
context                    a switch in progress
backlog A port, B port     a pending write or an active read
backlog A read, B read     the network being served
output A, output B         a sample in flight to, or held in, the buffer
=========================  ===============================================

The sequencer, the register bank and the FIFO read sides stay on the free
branch. Each gate enable comes from a wake-term register beside the gate,
with at most one gate level of decode. Each lane's capture flops sit within
about 15 um of their clock pin on a one- or two-buffer tree.

Scan
====

Scan is full, with 11 chains. Chains 0 to 7 are in core_clk and balanced to
within one flop, chain 8 is in fclk_a, chain 9 in fclk_b and chain 10 in
ctl_clk. In the lane chains the falling-edge flops come first. Clock gates
take ``scan_en`` on their test-enable pin. No chain ends on the first stage of
a synchronizer. The scan ports are in the RTL with the outputs driven low
until the flow stitches the chains.

Coefficient table
=================

.. include:: coefficients.rst
