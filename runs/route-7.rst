Route 7
=======

Route 7 was the run of record until route 8 (runs/route-8.rst) repeated its
database. It is one ``make signoff`` from a clean checkout of
commit ``c736575``, with ``--record`` and eight threads, started with
``build/`` empty. It differs from route 6 in two flow steps, both from route
6's misses (runs/route-6.rst): the long leaf clock nets get their buffers moved
to their registers after the tree, and the repair after global routing has a
10% slew margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - Synthesis to placement
     - 43,720 cells synthesised, as route 6
     - 12 min
   * - Clock tree, leaf buffers, func repair
     - four leaf buffers moved (reach 57.8, 46.4, 41.2 and 40.2 um down to
       25.7, 17.0, 26.2 and 12.1 um); func setup +7.30 ps, hold +19.93 ps
       (placement parasitics)
     - 3.6 min
   * - Shift hold after the tree
     - 5,438 hold buffers (4,818 on scan inputs, 109 on data inputs, 4 on
       resets, 36 on memory inputs, 619 on logic inputs); shift hold +5.44 ps
     - 2.5 min
   * - Global route and its repair
     - no overflow; 27 nets over 90% of the slew limit repaired with 53
       buffers, 81 setup endpoints repaired
     - 6.5 min
   * - Detailed route
     - 0 markers
     - 45.4 min
   * - Routed sessions on the extracted layout
     - func setup +19.68 ps, hold +13.46 ps; shift hold +4.74 ps, 0 cells
       swapped
     - 4.4 min
   * - Finish and GDS
     - OpenROAD's final report and the GDS
     - 4.4 min
   * - Sign-off run
     - below
     - 28.5 min

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  rtl          4 of 6 items passed
        fail registers: 1098 of 6799 registers' next states differ from the RTL: ...
        fail macros: 13 of 1100 macro inputs differ from the RTL: ...
   SIGNOFF OPEN daroca_isp (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

Every group that the command runs on this block passed except ``rtl``, which
stays open as a fault of the check (signoff/pending): version 1.6d gave the
same 1,098 registers and 13 macro inputs as on routes 3, 4 and 6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 6
     - Route 7
   * - Clock pin slew at TT (at most 60 ps)
     - 68.5 ps, 7 pins over
     - 49.5 ps at ``u_pixel_unpack.column_before_last[7]``
   * - Worst slew at SS (at most 320 ps)
     - 324 ps at an SE pin
     - 288.4 ps
   * - ``clk_core`` setup in ``func`` at SS, TT, FF
     - +19.5, +206.9, +279.0 ps
     - +19.7, +207.1, +240.1 ps
   * - Hold in ``func`` at SS, TT, FF
     - +28.6, +20.3, +11.7 ps
     - +32.2, +25.1, +13.5 ps
   * - Hold in ``shift`` at SS, TT, FF
     - +15.6, +17.5, +2.4 ps
     - +11.1, +18.0, +3.2 ps
   * - Removal in ``shift`` at SS, TT, FF
     - +61.9, +41.2, +30.1 ps
     - +54.3, +39.3, +29.3 ps
   * - Static IR drop, VDD and VSS
     - 2.34%, 2.01%
     - 2.34% (14.8 mV), 2.01% (12.7 mV), at the FIFO macro
   * - Placed cells, utilization
     - 47,423, 54.6%
     - 47,437, 54.6%
   * - The command's ``clock_skew_ns``
     - 86.8 ps
     - 95.6 ps
   * - Power in the workload
     - 71.96 mW
     - 72.00 mW

The worst shift hold, +3.2 ps at FF, is the path from ``vid_ready`` to the D
pin of ``u_video_out.vid_eol``. The flow keeps that net for ``func`` setup,
so its shift repair adds no delay there, and the port's budget counts from
the mean arrival that sign-off takes.

Not run or not judged
---------------------

The command's DRC ran its deck on a sample of the die's windows (196 of 980)
and leaves 180,851 markers in 18 rules that stock blocks break too. Its LVS
traces metal and vias to the cells' pins, since the kit has no LVS deck, and
takes the three SRAM models as their LEF pins. Paths through the SRAMs rest
on typical-only timing views and are estimates, as are the SRAM shares of
power and IR drop.
