Route 6
=======

Route 6 was one ``make signoff`` from a clean checkout of commit ``c5e96c8``,
with ``--record`` and eight threads, started with ``build/`` empty. It carried
the four changes that route 5 left to do (runs/shift-hold.rst): the routed
hold sessions read the parasitics before and after the constraints, as
sign-off does; input ports get 20 ps more hold margin in ``shift`` after the
tree; the routed ECO swaps threshold flavours and neither buffers nor routes
again; and clock nets that reach a register over 40 um away get a width rule
on M5 to M7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - Synthesis to placement
     - 43,720 cells synthesised, as routes 3 to 5
     - 12 min
   * - Clock tree, func repair
     - func setup +1.05 ps, hold +19.93 ps (placement parasitics)
     - 3.1 min
   * - Shift hold after the tree, input ports at 40 ps of margin
     - 474 buffers; all 5,451 hold buffers: 4,832 on scan inputs, 107 on data
       inputs, 4 on resets, 38 on memory inputs, 621 on logic inputs; shift
       hold +4.97 ps after
     - 2.3 min
   * - Global route
     - no overflow; 16 slew repairs, 62 setup endpoints repaired
     - 5.0 min
   * - Detailed route
     - 0 markers
     - 45.0 min
   * - Routed sessions on the extracted layout
     - func setup +19.48 ps, hold +11.67 ps; shift hold +3.86 ps at the
       ``vid_eol`` D pin, 0 cells swapped
     - 4.5 min
   * - Finish and GDS
     - OpenROAD's final report and the GDS
     - 4.5 min
   * - Sign-off run and own checks
     - below
     - 49 min

Sign-off
--------

The sign-off command (version 1.6d) passed 23 groups, ``slack`` among them in
both modes at every corner, and ``ir``, ``equiv``, ``gatesim``, ``macros``
and ``crossings``:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_column_gain.u_gate_pipe.u_icg/SE 0.324 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 68.504 ps (at most 60), u_pixel_unpack.out_data[10]$_SDFF_PP0_/CLK; 7 of 7365 pins over
   FAIL  lvs          7 of 8 items passed
        fail pending/gds/wires: nothing fails under the pending row daroca_isp:lvs:gds/wires: remove the row
   FAIL  routing      6 of 7 items passed
        fail pending/rules/*: nothing fails under the pending row daroca_isp:routing:rules/*: remove the row
   FAIL  drc          3 of 4 items passed
        fail pending/*: nothing fails under the pending row daroca_isp:drc:*: remove the row
   OPEN  rtl          4 of 6 items passed
        fail registers: 1098 of 6799 registers' next states differ from the RTL: ...
   SIGNOFF FAIL daroca_isp (not signed off): 23 passed; failed: routing, drc, lvs; open: rtl, clocks, electrical

``routing``, ``drc`` and ``lvs`` failed only on the rows that route 4 had left
in signoff/pending: the layout itself passed all three, so keeping the
router's patches (the database written before the extraction, commit
``e582fa1``) cured route 4's and route 5's failures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 6
   * - ``clk_core`` setup in ``func`` at SS, TT, FF
     - +19.5, +206.9, +279.0 ps
   * - Hold in ``func`` at SS, TT, FF
     - +28.6, +20.3, +11.7 ps
   * - Hold in ``shift`` at SS, TT, FF
     - +15.6, +17.5, +2.4 ps (FF: ``vid_ready`` to ``u_video_out.vid_eol``)
   * - Removal in ``shift`` at SS, TT, FF
     - +61.9, +41.2, +30.1 ps (``rst_rx_n``)
   * - Static IR drop
     - 2.34% on VDD (14.8 mV), 2.01% on VSS, at the FIFO macro
   * - Placed cells, utilization
     - 47,423, 54.6%
   * - Clock pin slew at TT
     - 68.5 ps, 7 of 7,365 pins over 60 ps, all on one net
   * - The command's ``clock_skew_ns``
     - 86.8 ps
   * - ``clk_core`` insertion and skew, func at SS (``make clock-report``)
     - 264.2 to 329.7 ps, 65.6 ps

The own checks all passed: the scan shift simulation of the 16 chains, the
scan enable reach, the clock report in both modes at both corners, the
figures, the views and the four-state reset check, each with its failing
case.

Causes of the two misses
------------------------

**Clock pin slew.** The seven pins over 60 ps are the ten-register net
``clknet_3_0_0_u_pixel_unpack.pixel_clk``. Its BUFx12f stood at (47.0,
67.8) um, 30 um from its registers at x 15.7 to 50.8 and y 39.2 to 54.8 um;
the net ran 32.9 um on M2, 45.7 um on M3, 5.9 um on M4 and 0.1 um on M5, and
the driver's own slew was 11.1 ps, so the wire's resistance set the 68.5 ps.
Over the whole layout the leaf clock nets (285, those that drive register
clock pins) had 4,232 um on M2, 5,048 um on M3, 230 um on M4 and 47 um above,
and the 182 clock nets above them 4,424 um on M5 to M7. The global router
keeps the clock's layer range (M5 to M7) for clock nets above the leaves
only, so the width rule on M5 to M7 of route 6 reached no leaf net. The net
read 60.4 ps on route 5 without the rule and 68.5 ps with it.

**Slew at one SE pin.** The scan enable net ``net6870``, a BUFx3 at (56.6,
84.0) um driving 27 registers beside it and the SE pin of
``u_column_gain.u_gate_pipe.u_icg`` at (29.3, 142.3) um, 86 um away, read
324 ps at that pin at SS against the Liberty limit of 320 ps. The repair
after global routing fixes a net only over the limit, and its estimate left
this one under it.

Fix for the next run
--------------------

Commit ``c736575``:

- ``flow/clock_leaf.tcl``, in place of the width rule: a leaf clock net of a
  tree buffer whose registers lie over 40 um from the driver gets the buffer,
  and the tree builder's dummy loads on it, moved to the centre of the
  registers' bounding box, and the placement legalized. The wire to the
  buffer's input is a clock net above the leaves and is routed on M5 to M7.
  On route 6's placement four nets moved, 57.8 um down to 25.7 um at the
  worst (the pixel unpacker's), 46.4 to 17.0, 41.2 to 26.2 and 40.2 to 12.1;
  two nets with other loads were kept (``clknet_1_1__leaf_pclk``, 62.6 um,
  and ``clock_ungated_net_1``, 48.9 um, whose pins were under 50 ps on
  route 6). The tree stage's func setup went from +1.05 to +7.30 ps, hold
  stayed at +19.93 ps, and shift hold after the tree went from +4.97 to
  +5.44 ps.
- ``flow/route_margin.tcl`` gives the repair after global routing, and no
  earlier one, a 10% slew margin. On route 6's tree it repaired 27 nets with
  53 buffers in place of 16 with 26, and ``net6870``'s clock gate pin now
  hangs on a BUFx16f of its own. Global routing stayed free of overflow.
- The route 4 rows for ``routing``, ``drc`` and ``lvs`` leave
  signoff/pending, and so do its ``clocks`` and ``electrical`` rows, which
  the fix is meant to close.

The ``rtl`` rows stay: the command's version 1.6d gave the same 1,098 of
6,799 registers and 13 of 1,100 macro inputs on route 6 as on routes 3 and 4.
