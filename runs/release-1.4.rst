Release 1.4
===========

Release 1.4 lays out both configurations from the RTL with the repairs of
five defects: the 1.0 GHz block from revision 2's sources and the 1.1 GHz
grade from revision 3's, each synthesized afresh, with no metal ECO. This
page records routes 28 to 31. Route 31 is the run of record.

Route 28: before the repairs
----------------------------

Route 28 was one ``make signoff`` of ``0adb251`` from a clean checkout, which
built the base (revision 1), ECO 1, the grade and ECO 2 to GDS, each with its
sign-off run. Its databases and reports were lost when the machine was
replaced, before its records were written; the row in the run table gives
the figures that were read from its reports before then. ECO 2 failed
``routing`` and ``drc`` on two M2 corner-spacing violations at spare cell
pins. It is the last run of the ECO stages (the scripts at ``39b2b1c``).

Route 29: the first layouts of the repairs
------------------------------------------

Route 29 laid out the 1.0 GHz block from revision 2 and the grade from
revision 3, both from the sources of ``3613dbb`` (repairs of the EOF forms,
the table response and the APB reset), with the sign-off of ``97b9bae``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz block
     - 1.1 GHz grade
   * - Worst func setup at SS, TT, FF
     - +16.5, +209.7, +249.3 ps
     - +26.2, +172.4, +239.0 ps
   * - Worst hold at FF
     - -2.6 ps in both modes (three scan links)
     - +5.9 ps
   * - Placed cells, utilization
     - 43,174, 54.3%
     - 44,168, 54.4%
   * - Cell area, power
     - 6,342.0 um2, 71.82 mW
     - 6,446.9 um2, 76.09 mW
   * - IR drop
     - not read
     - 2.52% on VDD, 2.17% on VSS
   * - Misses
     - ``slack`` (hold at FF)
     - ``clocks``: 14 clock pins at 63.6 ps of slew at TT (bar 60)

The 1.0 GHz block's ``rtl`` check paired all 7,427 registers and passed.
Its three hold misses were scan links between two clock branches, 253 of
the 7,363 links: routing moved one branch's arrival against the other's
after the flow had repaired them to their margin. The scripted hold ECO of
``7a59921`` (``make hold-eco``) placed 15 buffers on the routed database and
was stopped in detailed routing. The
grade's slew misses were clock pins of leaves whose pads stood off the
centre of their sinks.

On this RTL two more defects were found, both in the bench: ``ENABLE``
written in the first ``pclk`` cycle after an APB reset kept the old
configuration, and a core reset of a few ns could let the core answer a
table access a second time, changing the response while the APB side was
taking it. ``e0e6be9`` mends both, with the case in the ``resets`` run
(``d20ef27``) and the assertion ``table_response_held``, and changes the
flow for route 29's misses: clock pads at the centre of their sinks, and a
scan link hold margin after the tree of 18 ps. ``9e32d56`` keeps 18 ps for
links between clock branches only and gives the rest 12 ps, since 18 ps on
every link put 3,168 buffers on scan inputs where 12 ps put 751.

Route 30: the 1.0 GHz block of the repaired RTL
-----------------------------------------------

Route 30 laid out the 1.0 GHz block from revision 2 of ``e0e6be9``:
synthesis to placement with the flow of ``e0e6be9``, and from the clock tree
to GDS with the flow of ``9e32d56`` on eight threads (1 h 49 min, 1 h 14 min
of it in detailed routing, 23.0 GB at most). The sign-off run of
``75f5a96`` failed ``rtl`` alone; every other group passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 30, 1.0 GHz block
   * - Worst func setup at SS, TT, FF
     - +14.2, +156.9, +196.6 ps
   * - Worst hold at SS, TT, FF, both modes
     - +8.1, +8.7, +6.4 ps
   * - Worst shift setup at SS
     - +4.44 ns
   * - ``clk_core`` at SS (insertion, skew)
     - 253.4 to 327.4 ps, 74.1 ps (mean 275.8 ps)
   * - ``clk_core`` at FF
     - 169.8 to 227.3 ps, 57.5 ps
   * - Clock pin slew
     - 40.1 ps
   * - Placed cells, utilization, cell area
     - 43,206, 54.3%, 6,346.4 um2
   * - Power, IR drop on VDD
     - 71.74 mW, 2.34% (14.7 mV)
   * - Links with a hold buffer, hold buffers
     - 571 of 7,379 (7.7%), 1,534 (731 on scan inputs)
   * - Gated flip-flops, SLVT
     - 94.6% (5,086 of 5,379), 0.9% (391)
   * - Mutants, line and branch coverage
     - 96.7% and 90.0% in control logic, 99.7% and 99.2%
   * - Bench, gate-level bench
     - 17 of 17, 24 of 24 (twelve runs on each netlist), 2.00 pixels per
       cycle

The ``rtl`` check left 998 registers of the RTL and 967 of the netlist
without a partner (``u_demosaic.along_difference``,
``u_defect_fix.stage_eol`` and the FIFO's Gray pointers among them) and
failed 1,145 of 6,435 registers: 1,143 unpaired and 2 reported as differing
(the defect window's ``read_select[0]`` and ``write_buffers``), the figure
and the names that the grade's ``rtl`` row gives for route 21. It also
left 11 of 1,100 macro inputs unpaired and reported 2 as differing (the
defect window's ``we_in`` of lines 0 and 4). Route 29 paired every register
of the RTL before ``e0e6be9``; the pairing fault is the check's, and
``3cf1ad6`` lists it as a ``tool:`` row with the base's ``equiv``, the
gate-level runs and ``make scan-enable-check`` standing in.

The grade of route 30 reached its clock tree. Its detailed routing was
killed by the kernel for memory at 40% (it takes about 23 GB), while a
sign-off run on five jobs and a CI run shared the machine. It was started
again at ``3cf1ad6`` alone beside one sign-off run; its databases and
reports, and those of the 1.0 GHz block, were lost with the machine before
its results were read.

Route 31: the run of record
---------------------------

Route 31 is one ``make signoff SIGNOFF_FLAGS=--record`` of commit
``3cf1ad6`` in a clean clone of main, with ``build/`` empty, started at 22:27
UTC with eight threads (four for the part that runs beside another). It
built the 1.0 GHz block to GDS beside the grade's flow to its clock tree,
then routed the grade beside the 1.0 GHz sign-off run and own checks, then
ran the grade's sign-off and own checks. It ended with exit 0 after
5 h 50 min. The detailed routes took 1 h 36 min (1.0 GHz, at most 23.2 GB) and 1 h 39 min
(grade, 22.8 GB), and the memory in use on the machine peaked at
36,630 MiB. Every figure of the 1.0 GHz block equals route
30's, whose flow and sources were the same.

.. code-block:: text

   SIGNOFF OPEN daroca_isp (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF OPEN daroca_isp_1100 (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, levels, faults, record

Only ``rtl`` is open on each, by the ``tool:`` rows of signoff/pending. The
clone lay outside the project folder, so the ``lock`` group found no locked
limits to compare and reads not applicable. ``signoff lock`` in the project
folder passed (0 of 116 locked files changed) with the same limits files.
The crossing check passed on both with the waivers of ``3cf1ad6``, over 834
crossings each. It notes that it takes the ``static`` waiver's reason as
given.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz block
     - 1.1 GHz grade
   * - Worst func setup at SS, TT, FF
     - +14.2, +156.9, +196.6 ps
     - +29.6, +188.1, +247.2 ps
   * - Worst hold at SS, TT, FF, both modes
     - +8.1, +8.7, +6.4 ps
     - +28.6, +16.0, +6.1 ps
   * - Worst shift setup at SS
     - +4.44 ns
     - +4.31 ns
   * - ``clk_core`` at SS (insertion, skew)
     - 253.4 to 327.4 ps, 74.1 ps
     - 252.4 to 313.4 ps, 61.0 ps
   * - ``clk_core`` at FF
     - 169.8 to 227.3 ps, 57.5 ps
     - 169.5 to 209.5 ps, 40.0 ps
   * - Clock pin slew (bar 60 ps), worst slew at SS
     - 40.1 ps, 254.4 ps
     - 58.2 ps, 256.7 ps
   * - Placed cells, utilization, cell area
     - 43,206, 54.3%, 6,346.4 um2
     - 44,203 (405 spares), 54.5%, 6,476.1 um2
   * - Power (clock, registers, logic, macros, leakage)
     - 71.74 mW (2.08, 4.05, 2.43, 63.17, 2.65)
     - 76.13 mW (2.24, 4.08, 2.46, 67.34, 2.67)
   * - IR drop on VDD and VSS
     - 2.34% and 2.01%
     - 2.53% and 2.17%
   * - Links with a hold buffer, hold buffers
     - 571 of 7,379 (7.7%), 1,534
     - 527 of 7,382 (7.1%), 1,608
   * - Gated flip-flops, SLVT
     - 94.6% (5,086 of 5,379), 0.9% (391)
     - 94.6% (5,086 of 5,379), 1.1% (472)
   * - Wire length, router violations
     - 373,967 um, 0
     - 361,835 um, 0
   * - Mutants, line and branch coverage
     - 96.7% and 90.0% in control logic, 99.7% and 99.2%
     - 96.7% and 90.0% in control logic, 99.7% and 99.2%
   * - ``rtl`` (registers, macro inputs)
     - 1,145 of 6,435 and 13 of 1,100 fail
     - 1,145 of 6,438 and 13 of 1,100 fail

The ``rtl`` check left 998 registers of the RTL and 967 of the netlist
without a partner on the 1.0 GHz block, as on route 30, and 998 and 957 on
the grade, where it failed 1,145 of 6,438 registers (the demosaic
window's ``read_select[0]`` and ``write_buffers`` and the FIFO's
``read_available`` first among them) and 13 of 1,100 macro inputs. ``equiv`` passed on both, and
so did the twelve gate-level bench runs on each netlist.

Every own check passed on both layouts, each bad case failing as it must:
scan shift of the 16 chains, scan enable reach, the clock report in both
modes at SS and FF (runs/clock-regions.rst and
runs/grade-1100-clock-regions.rst), the figures, the views with their
read-back (547 arcs and checks in each func model and 1,686 in each shift
model on both), and the four-state check. On the grade the figures also
checked the 405 spare cells (27 clusters of 15, none in use, the farthest
row point 34.4 um from a cluster), and scan enable counted the 54 spare
flip-flops' tied SE pins apart.

The grade's clock pin slew, which failed at 63.6 ps on route 29, is 58.2 ps
(``u_apb_regs.prdata[19]`` at TT), under the bar of 60 ps.

.. image:: placement-spares.png
   :width: 480

The grade's placement of route 31 with its 27 spare clusters framed in
black, drawn by ``flow/place_image.py --spares`` from its final DEF.

Not run: ``signoff run --release`` on route 31's databases. Three mutants
survive on both configurations (22, 99 and 102, listed in the README), as
on route 30.
