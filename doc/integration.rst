Daroca-ISP integration guide
============================

Daroca-ISP is a hard block of 340.632 um by 273.240 um in ASAP7 that takes
one ARINC 818 camera link and sends corrected RGB video east at a 1.0 GHz
core clock. The enhanced-vision processor places two copies, one per camera
link. You place a copy as a macro with M1 to M8 closed over its whole area,
feed it on M9 and drive its three clock pins. The behaviour at the ports is
given in the *Daroca-ISP specification*, and the ports and registers are
listed in the *Daroca-ISP interface*.

Release 1.2 (route 15) and release 1.1 (route 11) are both revision 2; the
section *What release 1.2 changes for the chip* gives what differs.

Release 1.1 is revision 2 of the block (``ID`` bits [15:8] read 2), made by
ECO 1 on the routed base. Its run of record is route 11, one ``make signoff``
from a clean checkout of commit ``c772c08`` that builds the base, applies
ECO 1 and signs off both layouts (the run record *ECO 1* in the runs folder).
Tables marked "base" give the layout of revision 1, which routes 7 to 11
repeat with the same figures; the table under *What revision 2 changes for
the chip* gives every figure that ECO 1 moved. The block is **not signed off**. On its layout the sign-off command
passes ``routing``, ``drc``, ``lvs``, ``clocks`` and ``electrical``, setup and
hold in both modes at every corner, and the static IR drop. Two groups stay
open as faults of the check: ``rtl``, the equivalence check against the RTL,
which pairs registers differently with the order of the inert ``clk_core``
scan links, and ``equiv``, which pairs merged registers by the name that
synthesis kept and so cannot follow a synthesis of the patched RTL. The
base's equivalence checks, the ECO's frozen figures and the gate-level bench
runs on the final netlist stand in for them.

The 1.1 GHz grade
-----------------

The block also comes as a 1.1 GHz grade for a variant that runs the vision
pipeline faster. It is revision 2 with ``clk_core`` at 0.909 ns, in the same
outline, pin plan and pin order, so you place it in the same slot and with
the same supply and blockage rules as the 1.0 GHz block. Its RTL, registers,
ports and macros are those of revision 2, and its layout is a new one,
synthesized and placed for the shorter period by the same flow.

What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz block
     - 1.1 GHz grade
   * - ``clk_core`` period and setup uncertainty
     - 1.000 ns, 30 ps
     - 0.909 ns, 27.3 ps
   * - ``vid_ready`` input delay (45% of the period)
     - 450 ps
     - 409.05 ps
   * - ``vid_*`` output delay (50% of the period)
     - 500 ps
     - 454.5 ps
   * - Bounds of one ``clk_core`` period (``rst_core_n``, ``scan_in``,
       ``scan_out`` and the crossings into and out of ``clk_core``)
     - 1.000 ns
     - 0.909 ns
   * - Functional constraints
     - ``constraints/func.sdc``
     - ``constraints/func_1100.sdc``
   * - Hand-off views (``make views`` and ``make grade-checks``)
     - build/views
     - build/views_1100

The grade is part of release 1.3 (commit ``be2a3f2``), whose run of record
is route 21 of commit ``c35ca55`` (runs/grade-1100.rst). On route 21 the
grade's ``clk_core`` arrives at its sinks 259.7 to 311.8 ps after the port
at SS (mean 284.8 ps, 52.1 ps of skew) and 174.0 to 220.5 ps at FF (mean
189.2 ps), against 265.1 to 329.9 ps and 175.8 to 223.0 ps for route 21's
ECO 1 at 1.0 GHz; its LEF equals the 1.0 GHz block's byte for byte. The
comparison tables below are still those of release 1.2.

The video budgets still count from the mean ``clk_core`` arrival at the
registers, which the grade's views give at each corner. The link and APB
budgets, the shift mode and its budgets, and the test ports are unchanged.
The grade's clock tree is its own, so balance your ``clk_core`` source
against the grade's views, not the 1.0 GHz block's.

What release 1.2 changes for the chip
-------------------------------------

Release 1.2 is the same revision 2 on a new layout, route 15 of commit
``c092e05``: the scan chain links lost most of their hold buffers, as the
*Scan link hold recovery* document plans, and ECO 1 was applied again to the
new base, with one more buffer on ``vid_ready``. The RTL, the registers, the
ports and the constraint files are those of release 1.1. The table compares
the ECO's layout of both releases, from the views that ``make views`` wrote
from each (route 11 and route 15), their read-back, the clock report and
sign-off's figures.

.. list-table:: Release 1.1 against release 1.2, ECO 1's layout
   :header-rows: 1

   * - Item
     - Release 1.1 (route 11)
     - Release 1.2 (route 15)
   * - Pins (LEF)
     - 356 signal pins on M4 and M5, the supply pins on M9, M1 to M8
       obstructed
     - the same file, byte for byte
   * - Liberty models
     - 547 arcs and checks in each func model, 1,686 in each shift model
     - the same counts; the read-back (``make views-check``) passed
   * - Port budgets
     - the constraint files ``func.sdc`` and ``shift.sdc``
     - the same budgets; the files differ only in a comment
   * - Mean ``clk_core`` arrival that the video budgets count from, func
       (late, in the views' constraints)
     - 288.1 ps at SS, 191.9 ps at FF
     - 286.6 ps at SS, 190.7 ps at FF
   * - Mean ``pclk`` arrival that the APB budgets count from, func (late)
     - 262.0 ps at SS, 163.9 ps at FF
     - 260.3 ps at SS, 162.4 ps at FF
   * - Mean ``scan_clk`` arrival, shift (late)
     - 284.4 ps at SS, 187.4 ps at FF
     - 283.8 ps at SS, 185.2 ps at FF
   * - Worst port slack in func, setup at SS
     - +67.3 ps (``vid_ready``)
     - +76.4 ps (``vid_ready``)
   * - Worst port slack in shift, hold at FF
     - +2.9 ps (``vid_ready``)
     - +11.0 ps (``scan_in[12]``)
   * - ``clk_core`` insertion and skew, SS and FF
     - 263.9 to 335.9 ps, 72.0 ps; 175.7 to 228.0 ps, 52.4 ps
     - 265.2 to 331.2 ps, 66.1 ps; 176.3 to 224.2 ps, 47.9 ps
   * - ``clk_rx`` insertion and skew, SS and FF
     - 227.7 to 293.5 ps, 65.8 ps; 139.4 to 183.4 ps, 44.0 ps
     - 226.8 to 288.3 ps, 61.5 ps; 140.1 to 180.2 ps, 40.1 ps
   * - ``pclk`` insertion and skew, SS and FF
     - 231.2 to 267.7 ps, 36.5 ps; 146.0 to 168.1 ps, 22.1 ps
     - 230.3 to 265.7 ps, 35.4 ps; 145.3 to 166.5 ps, 21.1 ps
   * - Power in the workload (func, TT)
     - 72.00 mW (macros 63.18 mW, leakage 2.67 mW)
     - 71.81 mW (macros 63.18 mW, leakage 2.66 mW)
   * - Static IR drop, VDD and VSS
     - 2.34% and 2.01%
     - 2.34% and 2.01%
   * - Placed cells, cell area
     - 47,529, 6,657.5 um2
     - 43,460, 6,360.8 um2
   * - Cells in the netlist view (``daroca_isp.v``)
     - 47,547
     - 43,478

For the chip, nothing changes at the pins, in the budgets or in the clock
pins' places: the LEF is the same file, the Liberty models have the same
arcs and checks, and the constraint files set the same delays. The mean
arrivals that the budgets count from came 0.6 to 2.2 ps earlier, and the
``clk_core`` tree is 4.7 ps shorter at its latest sink, so a top that
balances its clocks to release 1.1's figures stays within a few picoseconds.
Across the 356 ports, ``scripts/views/port_slack_compare.py`` on the two sets
of views finds 68 to 121 port slacks per mode and corner that moved by more
than 10 ps, the largest by 40 to 60 ps (``prdata[26]``, ``scan_in[10]``,
``link_data[115]``). Of the moved slacks the smallest is ``vid_ready``'s
+14.9 ps of shift hold at FF, which rose by 12 ps behind ECO 1's added
buffer (it had the smallest margin of release 1.1, +2.9 ps), and the next is
+32.2 ps (``link_data[115]``, shift hold at FF). The
block's power falls by 0.19 mW a copy and its cell count by 4,069.

Except where this section gives a new figure, the tables below are those of
release 1.1 (route 11).

What revision 2 changes for the chip
------------------------------------

Revision 2 adds one cause of ``IRQ_STATUS.FC_ERROR``: an SOF that follows
the last EOF by fewer than 6 ordered sets, as the *Daroca-ISP specification*
describes under *Ordered-set spacing*. Software that reads ``ID`` can tell the
two netlists apart. Nothing else changes at the ports. ECO 1 added cells
next to the deframer and the APB registers without moving any cell of the
base, and the frozen check confirms that the ports, pin shapes, pin order,
outline and placement of every base cell are unchanged. The LEF that routes 9 and 11 wrote from the ECO's database is byte for byte the base's (356 signal pins, the supply pins and the obstructions). Its Liberty models keep every arc and check of the base's. The setup checks of ``paddr[2]`` to ``[15]`` against ``pclk`` rise by up to 125 ps at SS (70 ps at TT, 55 ps at FF), because the patch's ``ID`` decode follows them, and that of ``rst_rx_n`` against ``clk_rx`` by up to 32 ps, since the rebuilt reset feeds the new count; both stay inside their budgets, which sign-off's slack check passes in func at every corner. Other arcs moved by a few picoseconds where the ECO's routing touched their wires.
The budgets and constraints are the same files, and the clock report of the
ECO's layout reads ``clk_rx`` and ``pclk`` as on the base. Its ``clk_core``
figures moved by at most 0.4 ps, because the ECO's detailed routing also
touched wires near the new cells.

.. list-table:: Figures that ECO 1 moved, route 11 (as route 9)
   :header-rows: 1

   * - Figure
     - ECO 1
     - Base
   * - ``clk_core`` insertion and skew at SS
     - 263.9 to 335.9 ps, 72.0 ps
     - 264.1 to 335.7 ps, 71.6 ps
   * - ``clk_core`` insertion and skew at FF
     - 175.7 to 228.0 ps, 52.4 ps
     - 175.7 to 227.9 ps, 52.2 ps
   * - Setup in func at SS, TT, FF
     - +19.9, +206.3, +240.1 ps
     - +19.7, +207.1, +240.1 ps
   * - Hold in func at SS, TT, FF
     - +31.9, +24.9, +13.5 ps
     - +32.2, +25.1, +13.5 ps
   * - Hold in shift at SS, TT, FF
     - +13.4, +17.7, +2.9 ps
     - +11.1, +18.0, +3.2 ps
   * - Scan chain 0
     - 440 flip-flops, output true
     - 437 flip-flops, output inverting
   * - Placed cells
     - 47,529
     - 47,437

The static IR drop (2.34% and 2.01%), the power in the workload (72.0 mW),
the clock pin slew (49.5 ps) and the worst slew (288.4 ps) are the same on
both layouts.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
   * - Outline
     - 340.632 x 273.240 um (93,074 um2)
   * - Core
     - 336.312 x 268.920 um, 2.16 um inside the outline on every side
   * - Signal routing
     - M2 to M7, the clock tree on M5 to M7 above its leaves
   * - Signal pins
     - M4 on the west and east edges, M5 on the north and south edges
   * - Supply pins
     - ``VDD`` and ``VSS`` on M9

Pin positions are pin centres along the edge, measured from the south-west
corner of the outline in orientation R0. The order within each group is fixed
by the flow, and the positions follow from the fixed outline.

.. list-table:: Signal pins
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Position (um)
     - Pitch
   * - south
     - M5
     - ``clk_core``, ``rst_core_n``
     - 3.18 and 5.15
     -
   * - south
     - M5
     - ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``,
       ``scan_out[0]`` to ``scan_out[15]``, west to east
     - 18.88 to 329.77
     - about 9.4 um
   * - west
     - M4
     - ``link_data[0]`` to ``[63]``, ``link_kchar[0]`` to ``[7]``,
       ``clk_rx``, ``rst_rx_n``, ``link_valid``, ``link_kchar[8]`` to
       ``[15]``, ``link_data[64]`` to ``[127]``, south to north
     - 11.05 to 266.22 (``clk_rx`` at 136.86)
     - 1.75 um
   * - east
     - M4
     - ``vid_data[0]`` to ``[71]``, ``vid_ready``, ``vid_valid``,
       ``vid_sof``, ``vid_eof``, ``vid_sol``, ``vid_eol``, south to north
     - 6.78 to 99.85
     - 1.2 um
   * - north
     - M5
     - ``psel``, ``penable``, ``pwrite``, ``paddr[0]`` to ``[15]``,
       ``pstrb[0]`` to ``[3]``, ``pprot[0]`` to ``[2]``, ``pwdata[0]`` to
       ``[31]``, ``pclk``, ``presetn``, ``pready``, ``pslverr``, ``irq``,
       ``prdata[0]`` to ``[31]``, west to east
     - 4.33 to 32.36 (``pclk`` at 21.61)
     - about 0.3 um

The ``clk_core`` pin sits at the south-west corner, where the chip's PLL
output arrives. The insertion delays below are counted from this pin, so
keep the top-level net to it short. The video pins lie along the logic band
below the macro row, and the APB pins above the west column.

Supply pins
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps
     - Position of the strap centres (um from the west edge)
   * - ``VDD``
     - 6
     - 39.66, 89.66, 139.66, 189.66, 239.66, 289.66
   * - ``VSS``
     - 7
     - 14.66, 64.66, 114.66, 164.66, 214.66, 264.66, 314.66

In the LEF of both revisions each strap is a pin 1.6 um wide that runs north from
2.15 um to 271.09 um, the height of the core. Inside the block, M8 straps
(1.6 um every 10.8 um) and M7 straps (0.544 um every 5.4 um) carry the supply
down to the M5 and M6 straps and the M1 and M2 rails, as the *Daroca-ISP
specification* describes under Power grid.

Your grid connects to these pins, either by M9 straps laid in line with them
or by vias from the layer above M9. Feed every strap along its whole length.
The block's IR drop figures assume an ideal supply at a point every 50 um on
each strap (30 points on ``VDD``, 35 on ``VSS``), which stand for the chip's
bumps.

Supply drop and power
---------------------

.. list-table:: Static IR drop and power, base
   :header-rows: 1

   * - Figure
     - Base
     - Limit
   * - Static drop on ``VDD`` at SS
     - 2.34% (14.8 mV), worst at the FIFO macro ``u_cdc_fifo.u_ram_lo``
     - 3%, passes
   * - Static drop on ``VSS`` at SS
     - 2.01% (12.7 mV), at the same macro
     - 3%, passes
   * - Power in the sustained workload (bench run ``workload``, func, SS)
     - 72.00 mW
     -
   * - of which the 18 SRAM macros
     - 63.2 mW
     -
   * - of which the clock tree, the registers and the logic
     - 2.1 mW, 4.0 mW and 2.6 mW
     -
   * - leakage, included above
     - 2.7 mW
     -

The drop is the block's share, from the feed points on its M9 straps to its
cells. The drop of your grid from the bumps to those points adds to it.
Both layouts meet the specification's 3% on both rails, with the grid that the
*Daroca-ISP specification* derives under Power grid. The workload keeps the
pipeline moving two pixels per ``clk_core`` cycle, with ``clk_rx`` and
``pclk`` at their nominal periods.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``clk_core``
     - ``clk_core``, south-west corner
     - 1.000 ns
     - func
   * - ``clk_rx``
     - ``clk_rx``, west
     - 6.2745 ns (159.375 MHz)
     - func
   * - ``pclk``
     - ``pclk``, north
     - 10 ns
     - func
   * - ``scan_clk``
     - ``clk_core``, ``clk_rx`` and ``pclk`` together
     - 10 ns
     - shift

In func the three clocks are asynchronous to each other. In shift the chip's
clock controller delivers ``scan_clk`` on all three clock pins, and the block
has no clock multiplexer.

.. list-table:: Clock arrival, base
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, min to max
     - Skew
     - Mean arrival at the registers
   * - ``clk_core``
     - SS
     - 264.1 to 335.7 ps
     - 71.6 ps
     - 267.6 ps
   * - ``clk_core``
     - FF
     - 175.7 to 227.9 ps
     - 52.2 ps
     - 178.7 ps
   * - ``clk_rx``
     - SS
     - 227.7 to 293.5 ps
     - 65.8 ps
     - 265.7 ps
   * - ``clk_rx``
     - FF
     - 139.4 to 183.4 ps
     - 44.0 ps
     - 163.6 ps
   * - ``pclk``
     - SS
     - 231.2 to 267.7 ps
     - 36.5 ps
     - 246.0 ps
   * - ``pclk``
     - FF
     - 146.0 to 168.1 ps
     - 22.1 ps
     - 154.1 ps
   * - ``scan_clk``, shift
     - SS
     - 227.7 to 335.7 ps
     - 108.0 ps
     - 266.5 ps
   * - ``scan_clk``, shift
     - FF
     - 139.4 to 227.9 ps
     - 88.5 ps
     - 174.3 ps

The insertion and skew columns come from the project's clock report
(``make clock-report``). It takes the latest rising arrival from the clock
pin at every flip-flop and SRAM clock pin, with the constraints' late derate
of 5% on cells and nets. The mean arrival is the sign-off command's mean over
the flip-flops, which is the arrival that the port budgets count from. The
*Daroca-ISP clock regions* report, which ``make clock-report`` writes into
the runs folder, gives the same figures for every clock region of each clock,
in both modes at SS and FF.

The sign-off command counts its clock figures over the flip-flops alone.
For ``clk_core`` in func at SS its sink list spans 251.2 to 313.5 ps
(62.3 ps), where the clock report reads 264.1 to 335.7 ps (71.6 ps). An
SRAM clock pin sets the early end of the clock report (a demosaic line
buffer at 264.1 ps, with the earliest flip-flop at 270.9 ps), and the late
derate adds about 5% to every arrival. With the derate and the SRAM pins
left out, the clock report comes within 4 to 8 ps of the command's figure at
each flip-flop. The command's own skew figure on the base, 95.6 ps (95.7 ps on ECO 1), is
``scan_clk`` in shift at SS across all three clock pins, from
``u_apb_regs.irq`` at 217.9 ps to ``u_column_gain.sol_stages[5]`` at
313.5 ps. The specification's budget of 350 ps insertion and 80 ps skew at SS
is measured as the clock report does, over the flip-flop and SRAM clock pins
of ``clk_core`` in func, as its Clock tree section states.

What you balance
~~~~~~~~~~~~~~~~

In func you balance each clock only against the logic on its interface. The
video and APB budgets count from the mean arrival at the block's registers,
so treat the ``clk_core`` and ``pclk`` pins as clock sinks whose insertion
delay is that mean arrival (267.6 ps and 246.0 ps at SS). The link budget
counts from the ``clk_rx`` edge at the pin itself, so the link data must
arrive aligned with ``clk_rx`` at the pins.

In shift one ``scan_clk`` drives all three trees. Inside the block the roots
of ``clk_rx`` and ``pclk`` are delayed to the mean ``clk_core`` arrival, so
you must deliver ``scan_clk`` to the three pins at the same time. The
block's hold in shift is signed off with the three pins aligned, so any skew
that your tree adds between them comes out of the hold margin of the paths
between the func clock domains.

Port budgets
------------

A budget is the part of the path that lies outside the block, given as an
input or output delay. The block was closed against these budgets with every
input driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF.
A weaker driver or a larger load takes margin from the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget outside the block
     - Counted from
   * - ``link_data``, ``link_kchar``, ``link_valid``
     - func
     - 2.5 ns input delay, for setup and hold
     - the ``clk_rx`` edge at the ``clk_rx`` pin
   * - ``vid_data``, ``vid_sof``, ``vid_eof``, ``vid_sol``, ``vid_eol``,
       ``vid_valid``
     - func
     - 500 ps output delay, for setup and hold
     - the mean ``clk_core`` arrival at the registers
   * - ``vid_ready``
     - func
     - 450 ps input delay, for setup and hold
     - the mean ``clk_core`` arrival at the registers
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``,
       ``pprot``
     - func
     - 5.5 ns input delay, for setup and hold
     - the mean ``pclk`` arrival at the registers
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - func
     - 5.5 ns output delay, for setup and hold
     - the mean ``pclk`` arrival at the registers
   * - every port but the clocks
     - shift
     - 4.0 ns for setup, 0 for hold, in and out
     - the mean ``scan_clk`` arrival at the registers

The reset and scan ports have no budget in func. They are bounded by the
exceptions listed under Timing exceptions, and ``scan_mode`` and ``scan_en``
must be held at 0.

Resets
------

Each clock domain has an active-low reset. It is asserted asynchronously and
released through a two-stage synchronizer in its domain, so its clock must
run while the reset is low. In shift mode the synchronizers pass the ports
straight through.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Alone, it
   * - ``rst_core_n``
     - 4 ns, 4 cycles of ``clk_core``
     - clears the core pipeline, the unpacker and the output, empties the
       FIFO and holds ``vid_valid`` at 0. A frame in progress ends without
       ``vid_eof``. Registers and tables are kept.
   * - ``rst_rx_n``
     - 25.1 ns, 4 cycles of ``clk_rx``
     - returns the deframer to idle and empties the FIFO. The core pads and
       flushes the frame in progress, so the sink still sees all its lines.
   * - ``presetn``
     - 40 ns, 4 cycles of ``pclk``
     - returns every register to its reset value and clears
       ``CONTROL.ENABLE``, so the video path stops at the end of the frame.
       Tables are kept, and ``pready`` is 0 during the reset.

Overlapping resets each act as above. The *Daroca-ISP specification*
describes the crossings that a reset clears, under Resets. On the base the
removal checks of the three synchronizers in shift pass at every corner, the
closest by 29.3 ps (``rst_rx_n`` at FF).

Test modes and scan chains
--------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk_core``, ``clk_rx`` and ``pclk``, asynchronous
   * - shift
     - 1
     - 1
     - ``scan_clk`` at 10 ns on all three clock pins

The constraints cover these two modes only. In shift every flip-flop takes
its scan input, every clock gate is open and the reset synchronizers are
bypassed. The 16 chains never mix clock domains, and each one is named by
the clock pin that drives it in func. The flow stitches them by location
after placement, so the lengths and output polarities below belong to
the base and can change with the next run; ECO 1 adds its three flip-flops to chain 0. The six flip-flops of the three
reset synchronizers are on no chain, which leaves 7,359 scan flip-flops of
7,365. An inverting chain presents the complement of the shifted data at its
``scan_out``.

.. list-table:: Scan chains, base
   :header-rows: 1

   * - Chain
     - In, out
     - Domain
     - Length
     - Output
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_rx``
     - 437
     - inverting
   * - 1 to 3
     - ``scan_in[1]`` to ``[3]``, ``scan_out[1]`` to ``[3]``
     - ``clk_rx``
     - 438 each
     - true
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``pclk``
     - 231
     - inverting
   * - 5 to 12
     - ``scan_in[5]`` to ``[12]``, ``scan_out[5]`` to ``[12]``
     - ``clk_core``
     - 489 each
     - inverting
   * - 13
     - ``scan_in[13]``, ``scan_out[13]``
     - ``clk_core``
     - 488
     - true
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``clk_core``
     - 489
     - inverting
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_core``
     - 488
     - true

On the base, hold in shift passes at every corner. The worst slack is
+11.1 ps at SS and +18.0 ps at TT, from ``scan_in[0]`` to its first
flip-flop, and +3.2 ps at FF, from ``vid_ready`` to the ``vid_eol``
register. At FF the shift budget of 0 for hold at ``vid_ready`` therefore has
little margin behind it.

Timing exceptions
-----------------

These are all the exceptions of both modes. Every other path is timed as a
single-cycle path of its clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - func
     - ``scan_mode`` and ``scan_en`` held at 0 by case analysis
     - Function mode holds the scan multiplexers and the reset bypass on
       their functional inputs. The library's ``SI`` hold check has no
       condition on ``SE``, so the scan links stay timed in func, and
       sign-off and these constraints keep them. From commit ``63ba565``
       on, the flow's own constraints set a hold false path to the ``SI``
       pins, so that its func repairs leave the links to the shift repair.
       Release 1.1 was built before that change.
   * - func
     - maximum delay from ``rst_core_n`` of 1 ns, from ``rst_rx_n`` of
       6.2745 ns and from ``presetn`` of 10 ns, without clock latency
     - Each reset is asserted asynchronously and released through its
       synchronizer, so it is bounded to one period of its own clock.
   * - func
     - no hold check from the three reset ports
     - Asynchronous assertion has no hold requirement, and the release is
       synchronized.
   * - func
     - maximum delay of 1 ns from ``scan_in`` and to ``scan_out``, without
       clock latency
     - The scan ports carry no data while ``scan_en`` is 0, so each is
       bounded to one ``clk_core`` period like a static port.
   * - func
     - no hold check from ``scan_in`` or to ``scan_out``
     - Function mode has no hold requirement on the static scan ports.
   * - func
     - maximum delay of 1 ns from ``clk_rx`` and ``pclk`` to ``clk_core``,
       and from ``clk_core`` to ``clk_rx`` and ``pclk``, without clock
       latency
     - Every crossing goes through a two-flop synchronizer or carries data
       held stable behind one, so it is bounded to one period of the faster
       clock.
   * - func
     - maximum delay of 6.2745 ns between ``clk_rx`` and ``pclk`` in either
       direction, without clock latency
     - The same, with ``clk_rx`` the faster clock.
   * - func
     - no hold check between any two of the three clocks
     - The three clocks are asynchronous.
   * - shift
     - ``scan_mode`` and ``scan_en`` held at 1 by case analysis
     - Shift mode selects the scan input of every flip-flop, opens every
       clock gate and passes the resets straight through.

Placing two copies
------------------

You may place a copy in R0, MX, MY or R180. The rotated orientations are not
allowed, because they would turn the preferred routing directions of the
block and its M9 straps across yours. MX mirrors the pin plan north to south
and puts ``clk_core`` at the north-west corner. MY mirrors it east to west
(``clk_core`` at the south-east corner), and R180 does both (north-east). MY
and R180 also move the supply straps. Measured from the west edge of the
placed outline, they then lie at 50.97 um and every 50 um up to 300.97 um
for ``VDD``, and at 25.97 um and every 50 um up to 325.97 um for ``VSS``. R0
and MX keep the positions listed under Supply pins. The outline is a whole
number of placement sites (6,308 sites of 0.054 um by 1,012 rows of 0.27
um), so place each copy on your row grid.

The LEF obstructs M1 to M8 over the whole outline, because the block routes
its signals on M2 to M7 everywhere inside and its M8 carries supply straps
every 10.8 um. You must not route signals across the block below M9. On M9
the block's supply pins take 1.6 um of every 25 um, and the tracks between
them are free.

Every edge carries signal pins, reached from outside the outline on M4 (west
and east) or M5 (north and south). The outline already holds a margin of
2.16 um without cells on every side. Leave enough room between two copies,
and between a copy and any other block, for your router to reach the facing
pins. The densest group is the APB interface on the north edge, 95 pins
within 28 um. The two copies have no connection to each other, and the top
drives the clock, reset and test pins of each.

Estimated figures
-----------------

The 18 SRAM macros (``fakeram7_2048x39``, ``fakeram7_256x32`` and
``fakeregfile_128x64``) are the kit's abstract models. Some figures rest on
them and are therefore estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
   * - Setup and hold at SS and FF of every path that starts or ends at a
       macro, including the worst setup slack in func at SS on the base
       (+19.7 ps, from a defect-list bank)
     - the macros' timing views, which are typical only. The constraints add
       a 10% derate on the macro delays to cover this.
   * - Insertion delay and skew at the SRAM clock pins
     - the pin capacitance of the macros' abstract views
   * - Power (63.2 of the 72.00 mW on the base) and the static IR drop
     - the macros' Liberty and the specification's power per macro (2.5 mW
       for each 2048x39, 1.0 mW for each 256x32 and 1.5 mW for each 128x64)
   * - DRC and LVS of the block
     - the macro cells, which are empty in the block's GDS. The chip must
       supply their layouts.

Hand-off views
--------------

``make views`` builds the views from the ECO's final database into
build/views, and ``make views-check`` reads them back. Route 15 (release
1.2), like route 11 (release 1.1), built all 20 files from the ECO's
database and, for comparison, from the base's into build/views_base, and the
check passed on both sets. None of them is kept in
the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``daroca_isp.gds``, ``daroca_isp_gds.txt``
     - the routed block with the three macro cells empty, and a note of the
       macro layouts that the chip must supply (12 ``fakeram7_2048x39``,
       4 ``fakeram7_256x32``, 2 ``fakeregfile_128x64``)
   * - LEF
     - ``daroca_isp.lef``
     - the outline, 356 signal pins on M4 and M5, the supply pins on M9 and
       obstructions of M1 to M8 over the whole block
   * - Liberty
     - ``daroca_isp_func_SS.lib``, ``_TT``, ``_FF``, and the same for
       ``shift``
     - timing models, each written in a session with that corner alone and
       without the input driving cell, so that your own driver is not
       counted twice
   * - Netlists
     - ``daroca_isp.v``, ``daroca_isp_pg.v``
     - the final Verilog netlist without and with the physical-only cells
       and supplies
   * - SPEF
     - ``daroca_isp_SS.spef``, ``_TT``, ``_FF``
     - the sign-off command's extraction of the final layout (one set of RC
       rules, so the three files agree)
   * - SDC
     - ``daroca_isp_func_SS.sdc`` and the rest, for each mode and corner
     - stand-alone constraints, with the mean arrivals resolved to numbers
       at that corner and every exception with its reason

Use the ``shift`` models if you time shift at the top, since the chains may
run from one copy to the other and the func models have no hold checks on
``scan_in``. The Liberty models time only the paths from and to the ports,
so your top-level run leaves out the paths inside the block. Those are
covered by the block's sign-off.
