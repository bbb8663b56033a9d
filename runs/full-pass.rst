First full pass to GDS
======================

The first full passes took the netlist of commit ``074af32`` (43,720
synthesised cells, 7,359 scan flip-flops, 18 macros) through the clock tree,
routing, the GDS and a whole run of the sign-off command in both modes. The
outline is the fixed one, 340.632 x 273.240 um (93,074 um2), with a core of
336.312 x 268.920 um at a starting utilization of 54.0%. Every run used eight
threads. Timing figures are the sign-off command's, from extracted
parasitics, unless a line says otherwise.

Route 1
-------

Route 1 ran the flow of commit ``e98fe27``, with the macros put on the M4
tracks by ``place_macro`` and the chain links repaired for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - Placement
     - ``clk_core`` setup slack +19.3 ps at SS with ideal clocks
     - 4 min
   * - Clock tree and repair
     - setup +8.2 ps, hold +19.7 ps (placement parasitics, both corners);
       4,953 hold buffers, most of them on the scan chain links
     - 3.6 min
   * - Global route
     - no overflow, 6.9% of the resources used; 180 more hold buffers
     - 4.9 min
   * - Detailed route
     - 14,010 markers after the first pass, 2 left after 64 iterations
     - 47.5 min
   * - Finish and GDS
     - 6_final.gds
     - 4 min

The two markers that the router left are M4 spacing errors at the lowest
read-data pin of the upper defect-list banks, whose pin lies 48 nm above the
abutting lower bank's obstruction. The stacked macros now keep 1.08 um apart
(commit ``eea086f``).

The whole sign-off run of route 1 passed 24 groups and failed these:

.. list-table::
   :header-rows: 1

   * - Group
     - Figure
     - Cause
   * - routing
     - 2 M4 spacing markers
     - abutting defect-list banks, fixed in the flow since
   * - ir
     - 7.23% on VDD, 5.39% on VSS, at the FIFO macro's pins (limit 3%)
     - the core's M5 straps stop at the macro halo, so the FIFO macro was
       fed by two straps at its edges; the macro grid now straps M5 over
       every macro (commit ``c1715bf``)
   * - slack
     - removal -55.2 ps in ``shift`` at SS, from ``rst_core_n`` to the core
       reset synchronizer; hold -23.6 ps at SS from ``scan_in[7]`` to its
       first scan flip-flop, and -19.5 ps at FF from the APB request
       registers to the gain table's write data
     - these paths are timed only in ``shift``, where one scan clock drives
       every domain, and the flow repairs with the ``func`` constraints
   * - clocks
     - 65.3 ps of clock slew at TT at 14 register clock pins of the defect
       line window (limit 60 ps)
     - leaf nets of the tree below the defect stage's gate
   * - electrical
     - 0.344 ns of slew at SS on 2 data pins and 0.322 ns at their driver
       (limit 0.32 ns)
     - one INVx1 (``_44572_``) drives the net to both pins over a routed
       wire longer than the repair's estimate
   * - record
     - no row in runs/signoff.csv
     - written by the run of record

In ``func``, setup slack was +14.9 ps at SS, +161.0 ps at TT and +231.2 ps
at FF, and hold slack +18.1, +17.8 and +8.7 ps. The clock report
(``make clock-report``) read a ``clk_core`` insertion of 247.7 to 313.9 ps
at SS (66.3 ps of skew) and 167.1 to 216.4 ps at FF over 5,397 flip-flop and
SRAM clock pins, within the 350 ps and 80 ps budgets. ``make figures`` read
94.6% of the ``clk_core`` flip-flops behind regional gates, 0.8% SLVT cells
(395 of 46,869) and a starting utilization of 54.04%. Power was 71.9 mW in
the workload, 63.2 mW of it in the macros.
