==========================================================
Run P1 to P5: placement of the first full-size netlist
==========================================================

Cause and fix
=============

The first full-size netlist (HB1_TAPS = 23) was carried through synthesis,
floorplan with scan flops, power grid and placement with ``make place`` at 8
threads. Timing is read at SS with ideal clocks, 5% derates and the
specification's uncertainties.

Run P1 missed core_clk by 711 ps. The worst paths started at one HB2 select
register and ran through 24 buffers in series, which ABC had strung along
the net. The floorplan stage now removes the ABC buffers before placement.

Run P2 missed by 921 ps, with the new engine RTL. Slew repair built the same
kind of chain (28 buffers on the HB3 delay-line enable) because flat synthesis
had merged the equal swap registers of HB1, HB2 and HB3, so one flop drove
about 1,500 enables spread over the engine:

.. code-block:: text

   u_engine.u_hb1.context_index[1]_reg/QN   98.0
   load_slew2508/Y (BUFx6f_ASAP7_75t_L)    145.9
   ...                                      (33 more buffers)
   u_engine.u_hb3.entries[232]_reg/D      1860.5   slack -920.9

Runs P3 to P5 set a fanout limit of 16 in the placement session and ran
``repair_timing``, which brought the miss to 257 to 283 ps. What remains is in
the RTL: shared HB2 and HB3 coefficient registers that drive whole multiplier
arrays, partial-product stages of about 750 ps, and a combinational path from
the output buffers' occupancy through the scheduler into the sequencer's
counters and the backlog bank registers (702 failing endpoints start at
``u_output_b.stored_words[0]``). These are being fixed in the RTL by
replicating the high-fanout registers and registering the scheduler's inputs.

Results
=======

The following table gives the figures of each run.

====  =====  ==========  ===========  =========  ============  ============
Run   Stage  WNS (ps)    TNS (ns)     Failing    Cells placed  Utilization
====  =====  ==========  ===========  =========  ============  ============
P1    place  -711.5      -798.1       3,263      not recorded  not recorded
P2    place  -920.9      -2,197.8     7,746      not recorded  53%
P3    place  -282.8      -355.0       2,979      not recorded  54%
P4    place  -257.3      -311.1       2,711      112,284       53%
P5    place  -272.8      -362.3       2,933      111,461       53.3%
====  =====  ==========  ===========  =========  ============  ============

The lane clocks passed in every run (fclk_a +78 to +102 ps, fclk_b +64 to
+132 ps) and ctl_clk passed by more than 4 ns. Worst hold at SS in P5 was
+22.7 ps at the SRAM write enables, with ideal clocks. P4 and P5 ran while the
engine RTL was being changed, so their figures differ by about 30 ps for that
reason alone.

Not run
=======

Clock tree, routing, FF-corner timing, IR drop, DRC and LVS were not run on
these databases.
