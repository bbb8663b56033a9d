Daroca-ISP integration guide
============================

Daroca-ISP is a hard block of 340.632 um by 273.240 um in ASAP7 that takes
one ARINC 818 camera link and sends corrected RGB video east at a 1.0 GHz
core clock. The enhanced-vision processor places two copies, one per camera
link. You place a copy as a macro with M1 to M8 closed over its whole area,
feed it on M9 and drive its three clock pins. The behaviour at the ports is
given in the *Daroca-ISP specification*, and the ports and registers are
listed in the *Daroca-ISP interface*.

Release 1.4 holds two layouts of the block, laid out by route 31: the
1.0 GHz block, revision 2 (``ID`` bits [15:8] read 2), and the 1.1 GHz
grade, revision 3 (they read 3). Both carry the repairs of release 1.4, which
the section *What release 1.4 changes for the chip* describes. The block is
**not signed off**. On both layouts the sign-off command passes every group
but ``rtl``, the equivalence check against the RTL, which pairs registers by
name and stays open as a fault of the check. Their ``equiv`` checks and the
gate-level bench runs on the final netlists stand in for it.

The 1.1 GHz grade
-----------------

The block also comes as a 1.1 GHz grade for a variant that runs the vision
pipeline faster. It is revision 3 with ``clk_core`` at 0.909 ns, in the same
outline, pin plan and pin order, so you place it in the same slot and with
the same supply and blockage rules as the 1.0 GHz block. Its ports and macros
are those of the 1.0 GHz block, its registers add the ``IDLE`` interrupt
(``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 10), and its layout is synthesized and
placed for the shorter period by the same flow, with 405 spare cells.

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
   * - Hand-off views (``make signoff-checks`` and ``make grade-checks``)
     - build/views_base
     - build/views_1100

On route 31 the grade's ``clk_core`` arrives at its sinks 252.4 to 313.4 ps
after the port at SS (61.0 ps of skew, mean arrival 254.9 ps) and 169.5 to
209.5 ps at FF (40.0 ps, mean 171.5 ps), against 253.4 to 327.4 ps and
169.8 to 227.3 ps for the 1.0 GHz block (means 256.0 ps and 172.5 ps). The
grade's LEF equals the 1.0 GHz block's byte for byte.

The video budgets still count from the mean ``clk_core`` arrival at the
registers, which the grade's views give at each corner. The link and APB
budgets, the shift mode and its budgets, and the test ports are unchanged.
The grade's clock tree is its own, so balance your ``clk_core`` source
against the grade's views, not the 1.0 GHz block's.

What release 1.4 changes for the chip
-------------------------------------

The ports, the pin plan, the outline, the supply pins, the constraint files
and the budgets are those of release 1.3. These behaviours at the ports
change, each given in the *Daroca-ISP specification* and the *Daroca-ISP
interface*:

* EOFs sent with positive running disparity (``0xBCB57575``,
  ``0xBCB5D5D5``) end FC frames as the other forms do.
* A write to ``MODE``, ``GEOMETRY``, ``THRESHOLD`` or ``LINK_TIMEOUT`` also
  needs the link side to have been seen to hold ``ENABLE`` at 0, so it ends
  with ``pslverr`` while ``clk_rx`` is stopped with the link side still
  enabled. Keep ``clk_rx`` running through ``rst_rx_n`` after power-up.
* After ``presetn`` those four registers read their reset values at once,
  and the core and the link side take them a few ``pclk`` cycles after the
  reset ends. ``ENABLE`` written to 1 before then reaches neither side until
  they have, so the first frame after it uses the reset values. No frame of
  the reset geometry starts while ``ENABLE`` is 0.
* A table access met by a core reset ends with ``pslverr``, or without it
  when the core completed the access before the reset or received it only
  after the reset. A read without ``pslverr`` returns the entry.
* In the 1.1 GHz grade, ``ID`` bits [15:8] read 3, and ``IRQ_STATUS`` and
  ``IRQ_ENABLE`` bit 10 carry the ``IDLE`` interrupt, since the grade is now
  revision 3.

Both layouts are new, so the timing figures of the views differ from
release 1.3's. The tables below give the 1.0 GHz block of route 31. The pin
plan is that of release 1.3, and the Liberty models have the arc and check
counts of releases 1.1 and 1.2 (547 in each func model and 1,686 in each
shift model).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Both layouts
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

In the LEF of both layouts each strap is a pin 1.6 um wide that runs north from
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

.. list-table:: Static IR drop and power, route 31
   :header-rows: 1

   * - Figure
     - 1.0 GHz block
     - 1.1 GHz grade
     - Limit
   * - Static drop on ``VDD`` at SS
     - 2.34% (14.7 mV)
     - 2.53% (15.9 mV)
     - 3%, passes
   * - Static drop on ``VSS`` at SS
     - 2.01% (12.6 mV)
     - 2.17% (13.7 mV)
     - 3%, passes
   * - Power in the sustained workload (bench run ``workload``, func, SS)
     - 71.74 mW
     - 76.13 mW
     -
   * - of which the 18 SRAM macros
     - 63.17 mW
     - 67.34 mW
     -
   * - of which the clock tree, the registers and the logic
     - 2.08, 4.05 and 2.43 mW
     - 2.24, 4.08 and 2.46 mW
     -
   * - leakage, included above
     - 2.65 mW
     - 2.67 mW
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
     - 1.000 ns (0.909 ns in the grade)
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

.. list-table:: Clock arrival, 1.0 GHz block, route 31
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, min to max
     - Skew
     - Mean arrival at the registers
   * - ``clk_core``
     - SS
     - 253.4 to 327.4 ps
     - 74.1 ps
     - 256.0 ps
   * - ``clk_core``
     - FF
     - 169.8 to 227.3 ps
     - 57.5 ps
     - 172.5 ps
   * - ``clk_rx``
     - SS
     - 206.9 to 267.0 ps
     - 60.0 ps
     - 241.1 ps
   * - ``clk_rx``
     - FF
     - 127.2 to 165.2 ps
     - 38.0 ps
     - 147.7 ps
   * - ``pclk``
     - SS
     - 267.8 to 283.8 ps
     - 16.0 ps
     - 255.9 ps
   * - ``pclk``
     - FF
     - 174.8 to 192.4 ps
     - 17.7 ps
     - 169.1 ps
   * - ``scan_clk``, shift
     - SS
     - 206.9 to 327.4 ps
     - 120.5 ps
     - 252.5 ps
   * - ``scan_clk``, shift
     - FF
     - 127.2 to 227.3 ps
     - 100.1 ps
     - 166.5 ps

The insertion and skew columns come from the project's clock report
(``make clock-report``). It takes the latest rising arrival from the clock
pin at every flip-flop and SRAM clock pin, with the constraints' late derate
of 5% on cells and nets. The mean arrival is the sign-off command's mean over
the flip-flops, which is the arrival that the port budgets count from. The
*Daroca-ISP clock regions* report, which ``make clock-report`` writes into
the runs folder, gives the same figures for every clock region of each clock,
in both modes at SS and FF.

The sign-off command counts its clock figures over the flip-flops alone and
without the derate, so its mean arrivals lie below the clock report's
minimum for the trees whose flip-flops sit close together (``pclk``). The
specification's budget of 350 ps insertion and 80 ps skew at SS is measured
as the clock report does, over the flip-flop and SRAM clock pins of
``clk_core`` in func, as its Clock tree section states.

What you balance
~~~~~~~~~~~~~~~~

In func you balance each clock only against the logic on its interface. The
video and APB budgets count from the mean arrival at the block's registers,
so treat the ``clk_core`` and ``pclk`` pins as clock sinks whose insertion
delay is that mean arrival (256.0 ps and 255.9 ps at SS on the 1.0 GHz block). The link budget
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
describes the crossings that a reset clears, under Resets. On the 1.0 GHz block the
removal checks of the synchronizers in shift pass at every corner, the
closest by 19.4 ps (``presetn`` at FF).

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
the 1.0 GHz block of route 31 and can change with the next run; the grade
has its own. The six flip-flops of the three reset synchronizers are on no chain, which
leaves 7,379 scan flip-flops of 7,385. An inverting chain presents the complement of the
shifted data at its ``scan_out``.

.. list-table:: Scan chains, 1.0 GHz block, route 31
   :header-rows: 1

   * - Chain
     - In, out
     - Domain
     - Length
     - Output
   * - 0 and 2
     - ``scan_in[0]``, ``[2]`` and ``scan_out[0]``, ``[2]``
     - ``clk_rx``
     - 438 each
     - true
   * - 1 and 3
     - ``scan_in[1]``, ``[3]`` and ``scan_out[1]``, ``[3]``
     - ``clk_rx``
     - 439 each
     - inverting
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``pclk``
     - 248
     - true
   * - 5 to 12 and 14
     - ``scan_in[5]`` to ``[12]`` and ``[14]``, the same ``scan_out``
     - ``clk_core``
     - 489 each
     - inverting
   * - 13 and 15
     - ``scan_in[13]``, ``[15]`` and ``scan_out[13]``, ``[15]``
     - ``clk_core``
     - 488 each
     - true

On the 1.0 GHz block, hold in shift passes at every corner, by +8.1 ps at
SS (a scan link in ``u_pixel_unpack``), +8.7 ps at TT and +6.4 ps at FF
(from ``u_pixel_unpack.out_flush`` to ``u_column_gain.flush_stages[0]``).
The worst port hold in shift is +61.9 ps at FF (``vid_data[21]``).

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
       sign-off and these constraints keep them. The flow's own
       constraints set a hold false path to the ``SI`` pins, so that its
       func repairs leave the links to the shift repair.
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
       macro, including the worst setup slack in func at SS (+14.2 ps on the 1.0 GHz block, from a defect-list bank)
     - the macros' timing views, which are typical only. The constraints add
       a 10% derate on the macro delays to cover this.
   * - Insertion delay and skew at the SRAM clock pins
     - the pin capacitance of the macros' abstract views
   * - Power (63.2 of the 71.74 mW on the 1.0 GHz block) and the static IR drop
     - the macros' Liberty and the specification's power per macro (2.5 mW
       for each 2048x39, 1.0 mW for each 256x32 and 1.5 mW for each 128x64)
   * - DRC and LVS of the block
     - the macro cells, which are empty in the block's GDS. The chip must
       supply their layouts.

Hand-off views
--------------

``make signoff-checks`` builds the views of the 1.0 GHz block's final
database into build/views_base, and ``make grade-checks`` those of the
grade's into build/views_1100. Each then reads its set back with ``make views-check``. Route 31 built both sets, and the check passed on each. None of
them is kept in the repository.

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
