Spare cells and ECO 2
=====================

These runs put the spare cells of the *Spare cells and ECO 2* document into
the 1.1 GHz grade and made ECO 2 on its routed database. Each grade trial
ran ``make grade`` in a work folder of its own on eight threads, starting
from route 21's synthesis and floorplan (both redone, since the flow's
settings changed, and equal to route 21's), and was signed off with
``make grade-checks`` on eight jobs.

Route 22: the first grade with spares
-------------------------------------

Route 22 (commit ``8de389c`` with the scripts then in the work tree) placed
27 clusters of 15 cells from the 8 x 6 seed grid, 405 cells in all, with
every sampled row point within 34.1 um of a cluster (34.4 um in ``make
figures``, which measures from the clusters' centres). Detailed placement
of the same global placement moved cells by the same amount with and
without the spares (total 11,157 um against 11,121 um, largest move
157.0 um in both). Timing held: func setup +25.5 ps at SS, +176.4 ps at TT
and +245.1 ps at FF, hold +5.0 ps at FF, and ``equiv`` passed with the
spares in. Three checks failed:

.. code-block:: text

   FAIL  grid         6 of 7 items passed
           fail pins: 702 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_11_aoi22_1/VDD, ...
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 80.389 ps (at most 60), u_apb_regs.link_timeout[5]$_SDFFE_PP0P_/CLK; 19 of 7368 pins over
   ERROR ir           0 of 1 items passed
   SIGNOFF FAIL daroca_isp_1100 (not signed off): 26 passed; failed: grid, ir, clocks; open: rtl

``global_connect`` leaves ``dont_touch`` cells alone, so the 351 spare
gates and tie cells, made ``dont_touch`` before the flow's connection
after detailed placement, kept their supply pins open. The spare script now
connects the supplies itself before it sets ``dont_touch``. The clock slew
miss was a ``pclk`` leaf: the tree builder gave ``clknet_leaf_0_pclk`` 23
registers from y = 113.9 to 188.2 um, and moving its buffer to their centre
left a reach of 43.1 um, over the 40 um bar of ``flow/clock_leaf.tcl``.
Route 21 had no such leaf (its longest, 32.9 um after the move), so the
spares changed the tree only by moving the placement a little. A leaf that
is still too long after the move is now split between its buffer and a copy,
cut along its longer side where the longer part is shortest. The base's
leaves all end under the bar after the move, so the base does not change.
Own checks on route 22 also showed that the clock report counted the 54
spare flip-flops' tied clock pins as unreached; it now counts a listed
spare's tied clock pin apart.

Route 23: the grade with spares
-------------------------------

Route 23 is route 22 with those fixes (commit ``16e7ced``). Its tree split
``clknet_leaf_0_pclk`` (22 registers within 18.1 um of the buffer, one
within 0.2 um of the copy) and the sign-off run passed every group but the
``rtl`` row of the check's fault:

.. code-block:: text

   SIGNOFF OPEN daroca_isp_1100 (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, levels, faults

=====================================  ==================  ==================
Figure                                 Route 21 (1.3)      Route 23 (spares)
=====================================  ==================  ==================
Func setup at SS / TT / FF (ps)        +26.6 / +168.4 /    +23.3 / +177.2 /
                                       +236.6              +245.3
Hold at FF, both modes (ps)            +5.0                +5.8
Shift setup at SS (ns)                 +4.49               +4.51
``clk_core`` at SS (ps), skew          259.7-311.8, 52.1   252.6-306.9, 54.3
``clk_core`` at FF (ps), skew          174.0-220.5, 46.4   173.9-215.4, 41.6
Placed cells                           44,050              44,318 (405 spare)
Cell area (um2)                        6,425.7             6,468.9
Power (mW), leakage (mW)               76.24, n/a          76.20, 2.68
IR drop                                2.53%               2.53%
Wire length (um)                       364,228             363,812
=====================================  ==================  ==================

The own checks on route 23 passed: scan shift of the 16 chains, scan
enable (54 spare ``SE`` pins tied low and counted apart, 7,374 others
reaching ``scan_en``), the clock report in both modes at SS and FF, the
figures (405 spares in 27 clusters, none in use, farthest row point
34.4 um, 94.6% of ``clk_core`` flip-flops gated, SLVT 1.2%), and the views
with their read-back, each bad input failing as it must, the new ones
included (a removed spare, a chain flip-flop's ``SE`` on a spare tie net).

The flow's shift session
------------------------

Route 21's post-route shift session printed ``worst slack max -5312.82``
after 14 flip-flop swaps. The swaps were made for hold at FF, and the
number was a stale OpenSTA total after ``replace_cell``: it pointed at the
open output of a tree builder's load cell (``clkload42``) on a swapped
register's leaf, and four such cells gave the TNS of -21,195 ps. A full
search in the same session gave +4,489.69 ps, against sign-off's
+4,489.03 ps. ``flow/mode_hold.tcl`` now searches the arrivals again before
its report after repair. Timed on route 21's database before the swaps,
with sign-off's parasitics one corner at a time, two of the 14 swaps were
needed (``u_defect_fix.u_pixel_even.cold_limit[1]`` into
``u_pixel_unpack.cfg_gain_en/SI`` at -3.80 ps, and
``u_line_window.fetched_column[0][0]`` into
``u_column_gain.g_lane[0].product_middle[4]/SI`` at -0.93 ps). The other
12 were between +0.87 and +4.95 ps, under the session's 5 ps margin. The
typical corner was not timed in that probe.

Route 24: ECO 2 on route 23
---------------------------

Route 24 ran ``make eco2`` on route 23's routed database with the ECO 2
scripts as they stood at 18:27 UTC (uncommitted then; the committed scripts
were changed after it, so this run is a trial, not a record of them), and
``make eco2-checks`` on eight jobs. The stage found its 13 input nets by
simulating the layout's 44,833 nets on 4,096 patterns, mapped the patch to
25 spares in ``spare_08``, ``spare_16``, ``spare_24`` and ``spare_25``,
routed 33 nets whole and gave 17 nets a new branch, all on M1 to M5:

.. code-block:: text

   eco: held layers unchanged, 7257 shapes on V5, M6, V6, M7, V7, M8, V8, M9 as before
   eco paths: func hold met at every patch endpoint
   eco paths: shift hold met at every patch endpoint
   SIGNOFF FAIL daroca_isp_1100_eco2 (not signed off): 25 passed; failed: gatesim, equiv, rtl, routing, drc, record

``frozen`` passed all 13 items: no cell added, removed, moved or resized,
and no change on V5 to M9. Timing, clocks, electrical, power, IR drop, LVS,
bench, coverage, mutants and the goals passed (50 nets rerouted against
55, 76.14 mW, 6,468.9 um2). Func setup is +23.3 ps at SS, +177.2 ps at TT
and +245.2 ps at FF, hold +5.8 ps at FF in both modes, shift setup
+4.51 ns, clock pin slew 58.3 ps at TT. The patch paths have at least
48.8 ps of hold at FF and 267 ps of setup at SS (``prdata[8]``).

What failed:

* ``routing`` and ``drc``: 20 router rule misses, all corner-to-corner or
  end-of-line spacing on M2 to M4 between a net that the ECO routed and a
  neighbour (``_16772_`` and ``net571`` on M2, ``net6291`` and ``net7092``
  on M3, ``eco2_net_24`` against two clock nets on M4, ...), 17 of them seen
  by the deck (M2.S.6, M3.S.6). The scratch session holds every other net
  as special wiring, and the router does not keep these spacing rules
  against special wires. Not fixed.
* ``gatesim``: the ``reset_sweep`` run with seed 3 fails on the resynthesized
  revision-3 netlist and on the final netlist alike (``markers wrong at
  row 0, pair 3 of 8 x 8``). A rerun outside sign-off showed the same
  failure on the revision-3 RTL and on revision 2's RTL and netlist under
  the revision-3 bench, so it is a race in ``apb_regs`` that every revision
  has: an APB reset resets ``GEOMETRY``, ``MODE`` and ``THRESHOLD`` at the
  edge at which ``CONTROL.ENABLE`` falls, while the core still sees
  ``ENABLE`` at 1 for two more ``clk_core`` edges, and a frame whose start
  waits in the FIFO starts in that gap with 1,920 x 1,080. The revision-3
  bench's four extra start-up accesses moved the sweep's random reset points
  by 90 ns onto that window. Resetting the configuration from the fourth
  ``pclk`` edge of the APB reset passed seeds 1 to 7 and 9 to 12 in RTL; it
  is an RTL change to every configuration register, not made. The same
  rerun found a bench race at seed 8 (a link SOF sent during the enabling
  write is taken as absent), on revisions 2 and 3 alike, outside sign-off's
  seeds 1 to 3; not fixed.
* ``equiv``: 33 registers of the deframer's CRC are undecided, as on ECO 1;
  every output, clock, reset and macro input and the other 7,345 registers
  were proved. The ECO touches no deframer net.
* ``rtl``: the check's pairing fault (1,146 of 6,421 registers, 13 of 1,100
  macro inputs); its pending rows were added after this run began.
* ``record``: no ``--record`` row yet.

The own checks on route 24 passed: scan shift of the 16 chains, scan
enable, the clock report in both modes at SS and FF, the figures (25 spares
in use) and the views with their read-back, each bad input failing as it
must. The clock report was written at commit ``2d62140`` while the ECO 2
scripts were not committed, so it is kept out of runs/.

Routes 25 and 26: the rule check on the splice
----------------------------------------------

Both runs are ``make eco2`` on route 23's database on eight threads, with
the stage's rule check of each splice and its keep-outs, and no sign-off
run. The first splice of each placed the same 25 spares and gave the same
check result: over the box of the new wiring and 2 um around it, the
router's rule check found 3,071 violations on the copy, 96 of them also on
route 23 and most of the rest between a net and the copy of its own wiring
that the stage keeps for undoing, and 26 new ones on touched nets, of the
kinds that route 24 left (corner spacing on M2 and M3, end of line on M4).

Route 25 (the scripts before commit ``0adb251``) routed again with 26
keep-outs and stopped with FLW 987. Four keep-outs on M2 covered the access
to a spare's pin, and the router left shorts against them (on
``spare_24_tie`` and ``eco2_net_43``).

.. code-block:: text

   [ERROR FLW-0987] eco: violations on nets routed whole, spare_24_tie, eco2_net_43, in .../eco2_route_drc.rpt

Route 26 drops a keep-out for good where the scratch router leaves
violations within 0.5 um of it. It dropped those four, routed with the other
21 and found 6 new violations on touched nets in its second check, two of
them at dropped keep-outs (next to the pins of ``spare_24_tie`` and
``eco2_net_43``) and four new corner spacings on M3. The run was set to two
checks, so it then took the splice with the fewest violations, and stopped
on an error in that step of the script (``lsort -stable``, an option that
Tcl lacks). Commit ``0adb251`` corrects it and runs four checks.

.. code-block:: text

   eco: check 1, the router's rule check over (17.2, 67.8) to (69.9, 206.6) um: 3071 violations, 96 of them also in the start database, 26 new on touched nets
   eco: check 2, the router's rule check over (17.2, 67.8) to (69.9, 206.6) um: 3051 violations, 96 of them also in the start database, 6 new on touched nets

Route 27: four checks
---------------------

Route 27 ran ``make eco2`` of commit ``0adb251`` on route 23's database on
three threads, beside the start of route 28, without a sign-off run. Its
first two checks repeated route 26's on eight threads, violation for
violation. The new violations on touched nets went from 26 to 6, 3 and 2:

.. code-block:: text

   eco: check 3, the router's rule check over (17.2, 67.8) to (69.9, 206.6) um: 3049 violations, 96 of them also in the start database, 3 new on touched nets
   eco: check 4, the router's rule check over (17.2, 67.8) to (69.9, 206.6) um: 3047 violations, 96 of them also in the start database, 2 new on touched nets
   eco: check 4, Corner Spacing on M2 at (23.9630, 70.3980) to (23.9660, 70.4160) um between clknet_leaf_55_clk_rx and eco2_net_43
   eco: check 4, Corner Spacing on M2 at (24.3230, 159.1200) to (24.3260, 159.1380) um between net6147 and spare_24_tie
   eco: warning, 2 violations on touched nets left after 4 checks; the splice of check 4 stays, its violations in .../eco2_rule_misses.rpt
   eco: held layers unchanged, 7257 shapes on V5, M6, V6, M7, V7, M8, V8, M9 as before

Both misses are at a spare's pin. ``eco2_net_43`` is driven by
``spare_08_aoi22_1/Y``, whose pin ends at x = 24.012 um under the held M2
wiring of the ``clk_rx`` leaf, so each M2 access at that end comes within
the corner spacing of the leaf's wire, and a keep-out there leaves the
router no access at all. The miss on ``spare_24_tie`` is of the same kind,
against ``net6147``. Moving these two connections to other spares, or
routing the neighbour again with them, are the fixes at hand; neither is
made. The stage touched 50 nets (34 routed whole, 16 with a new branch),
and its timing of the patch met hold at every patch endpoint in both modes
(at least 69.5 ps at FF) with 211.7 ps of setup at SS on ``prdata[10]``.
