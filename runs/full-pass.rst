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

Route 2
-------

Route 2 ran the flow of commit ``eea086f``, with the stacked macros 1.08 um
apart. Detailed routing ended with no marker after 37 minutes. Its sign-off
run was stopped before the end once route 3 had finished; until then it had
failed ``ir`` (the same grid as route 1), ``slack`` in ``shift`` and
``electrical`` (slew on a long net), and ``rtl`` as route 3 does.

Route 3
-------

Route 3 ran the flow of commit ``c1715bf``, which also straps M5 over every
macro. Its database is the run of record: ``make signoff-checks`` ran the
whole sign-off command with ``--record`` (runs/signoff.csv) and the own
checks on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - Clock tree and repair
     - setup +1.1 ps, hold +19.8 ps (placement parasitics, both corners);
       4,977 hold buffers
     - 3.8 min
   * - Global route
     - no overflow, 6.9% of the resources used; 177 more hold buffers
     - 4.4 min
   * - Detailed route
     - 13,424 markers after the first pass, none after the seventh
       (iteration 6)
     - 37.5 min
   * - Finish and GDS
     - 6_final.gds
     - 4.7 min

The sign-off command passed 26 groups, among them ``drc`` (no violation in
the deck), ``lvs``, ``routing`` (no marker), ``equiv``, ``gatesim``,
``crossings``, ``clocks``, ``electrical``, ``power``, ``bench``,
``coverage`` and ``mutants``, and failed three:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 8.1056 % (at most 3), 51.1 mV at u_cdc_fifo.u_ram_hi.u_macro (38.692, 35.616)
           fail drop/VSS: 6.1044 % (at most 3), 38.5 mV at u_cdc_fifo.u_ram_hi.u_macro (38.692, 35.232)
   FAIL  rtl          4 of 6 items passed
           fail registers: 1098 of 6799 registers' next states differ from the RTL
           fail macros: 13 of 1100 macro inputs differ from the RTL
   FAIL  slack        39 of 45 items passed
           fail removal/shift/SS: -0.041545 ns (at least 0), rst_core_n to u_reset_core.stage[1]$_DFF_PN0_/RESETN
           fail hold/shift/SS: -0.039257 ns (at least 0), scan_in[9] to u_column_gain.sof_stages[1]$_SDFF_PP0_/SI
           fail hold/shift/FF: -0.032739 ns (at least 0), scan_in[9] to u_column_gain.sof_stages[1]$_SDFF_PP0_/SI; 37 of 15460 endpoints miss

The M5 straps over the macros did not lower the drop, which rose from 7.23%
to 8.11%. The average drop over every VDD node is 20 mV (3.2%), so the grid
as a whole falls short, not only at the FIFO macro. The ``rtl`` check failed
on route 3 although route 1, whose synthesized netlist has the same checksum,
passed it with 7,374 of 7,407 registers proved, and ``equiv`` passes on route
3. Its cause is not found. Both, and the ``shift`` misses, are in
signoff/pending.

In ``func``, setup slack was +25.5 ps at SS, +207.6 ps at TT and +258.2 ps
at FF, and hold slack +31.2, +22.6 and +12.3 ps. The block has 46,952
placed cells (54.6% of the core with taps and macros) and drew 72.0 mW in
the workload, 63.2 mW of it in the macros.

The project's own checks in ``make signoff-checks`` all passed on route 3:
the scan shift simulation of the final netlist (16 chains, 7,359
flip-flops, and its broken-link case failed as it must), the four-state
reset check and its bad case, and these:

.. code-block:: text

   clock report: slow corner
   clock    region                                      sinks   min ps  mean ps   max ps  skew ps
   clk_core u_column_gain.u_gate_pipe.u_icg               536    292.9    301.8    336.9     44.0
   clk_core u_pixel_unpack.u_gate_pixel.u_icg              70    303.0    309.2    321.2     18.2
   clk_core ungated                                       295    274.8    293.1    330.2     55.4
   clk_core u_defect_fix.u_clock_gate.u_icg              1462    269.4    294.6    324.0     54.5
   clk_core u_pixel_unpack.u_gate_word.u_icg              384    291.3    293.9    296.3      5.1
   clk_core u_defect_fix.u_defect_list.u_clock_gate.u_icg      6    280.1    296.5    315.8     35.8
   clk_core u_column_gain.u_gate_table.u_icg                2    286.8    288.0    289.2      2.4
   clk_core u_video_out.u_gate_output.u_icg               380    283.3    286.3    289.7      6.3
   clk_core u_demosaic.u_clock_gate.u_icg                2262    262.0    274.3    290.3     28.4
   clk_core (all)                                        5397    262.0    286.3    336.9     75.0
   clk_rx   (all)                                        1755    225.2    275.7    285.3     60.1
   pclk     (all)                                         233    237.3    266.1    271.1     33.8
   clock report: fast corner
   clk_core (all)                                        5397    174.7    190.6    229.1     54.4
   figures: clk_core flip-flops behind a clock gate 5086 of 5379, 94.6% (at least 85%)
   figures: SLVT cells 410 of 46952, 0.9% (at most 32%), 1.2% of cell area
   figures: starting utilization 54.04% of 90441.0 um2 core (54% within 0.5)

The clock report reads the latest arrivals at SS, with the constraints'
derates, and holds ``clk_core`` within 350 ps of insertion and 80 ps of
skew. The sign-off command's own ``clock_skew_ns`` figure for the same
layout is 91.0 ps; it is not defined in the same way and has no limit in the
sign-off configuration, but it is over the specification's 80 ps by the
sign-off command's measure, and is listed as open in the README.
