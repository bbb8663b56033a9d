Speed grade at 1.1 GHz
======================

The 1.1 GHz grade is revision 3 of the block (the function of ECO 1 and
ECO 2) with ``clk_core`` at 909 ps, so the core takes 2.2 Gpix/s at 1.99
pixels per cycle. It fits the same slot as the 1.0 GHz block: the outline,
pin plan, pin order and macro list are unchanged, and the RTL is the sources
in rtl/ with the RTL patches of ECO 1 and ECO 2 applied to a copy
(build/eco2/src). Synthesis runs afresh at the new period, and the grade is
laid out by the base's flow with the settings in ``flow/grade_1100.mk``. Its
sign-off configuration is ``signoff/daroca_isp_1100.toml`` with the locked
limits of the grade. It reads a design file of its own
(build/grade_1100/design.json, written by ``make grade-design``), equal to
that copy's but with ``clk_core`` at 0.909 ns, so the testbench and the power
run's workload run at the grade's clock.

The grade is laid out from revision 3's sources with its spare cells. This plan was written before the
grade's first flow run. Its figures come
from route 15, the run of record of release 1.2, whose ECO 1 layout was timed
again under the grade's constraints (``constraints/func_1100.sdc``) at SS on
sign-off's own extraction, with ``scripts/grade_endpoints.tcl``.

What changes
------------

Only the core clock and the figures that follow it change. The link and APB
clocks, their budgets, the shift mode, IR drop (3%), the top signal layer
(M7), the throughput goal and the outline goal are those of the 1.0 GHz block.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - ``clk_core`` period
     - 1000 ps
     - 909 ps
   * - Setup uncertainty (3%)
     - 30 ps
     - 27.3 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - ``vid_ready`` input budget (45%)
     - 450 ps
     - 409.05 ps
   * - ``vid_*`` output budget (50%)
     - 500 ps
     - 454.5 ps
   * - Macro power at ``workload``
     - specification
     - specification x 1.1
   * - Pixel rate at 1.99 pixels per cycle
     - 1.99 Gpix/s
     - 2.19 Gpix/s

The video budgets count from the mean ``clk_core`` arrival at the registers,
as at 1.0 GHz. In the SDC each ``-max`` lies up to 0.1 ps above the budget
and each ``-min`` up to 0.1 ps below it (409.1 and 409.0 ps in, 454.6 and
454.4 ps out), so both of sign-off's bounds hold whatever the rounding.

Budgets at SS
-------------

A register-to-register path keeps 881.7 ps after uncertainty, 88.3 ps less
than at 1.0 GHz, so every path that had less than 88.3 ps of setup slack on
route 15 must gain the difference. The other path groups lose less or more:

.. list-table::
   :header-rows: 1

   * - Path group
     - Budget lost against 1.0 GHz
     - Worst slack on route 15 at 1.0 GHz
     - Worst slack at 1.1 GHz
   * - Register to register
     - 88.3 ps
     - +44.2 ps
     - -44.1 ps
   * - Defect-list SRAM reads
     - 88.3 ps
     - +20.6 ps
     - -67.7 ps
   * - Line-buffer reads through the 5:1 select
     - 88.3 ps
     - +93.8 ps
     - +5.5 ps
   * - Register file reads (FIFO)
     - 88.3 ps
     - over +100 ps
     - +36.6 ps
   * - Macro inputs
     - 88.3 ps
     - over +100 ps
     - +37.0 ps
   * - ``vid_ready`` into the output stage
     - 47.4 ps
     - +76.4 ps
     - +29.0 ps
   * - ``vid_*`` outputs
     - 42.8 ps
     - over +100 ps
     - over +100 ps
   * - Regional clock gate enables
     - 88.3 ps
     - over +100 ps
     - over +100 ps

The four ``vid_ready`` flag paths into ``u_video_out`` (``vid_sol``,
``vid_eol``, ``vid_sof`` and ``vid_eof``) had +76.5 to +84.4 ps at 1.0 GHz and
come to about +30 to +37 ps. A gate enable loses the latency from the gate to
its flip-flops (60 ps at SS on the worst defect-list path, gate output to
flip-flop) on top of the period, and still has more than 100 ps left. The
defect-list read starts with the SRAM's access. The kit gives the SRAMs a
typical view only (218 ps from ``clk`` to ``rd_out``), so with the 10% macro
derate the read takes 239.8 ps late and 196 ps early at every corner. Every
figure that runs through an SRAM is therefore an estimate.

Endpoints that fail at 909 ps on route 15, at SS, by path group:

.. list-table::
   :header-rows: 1

   * - Path group
     - Failing endpoints
     - Worst slack
     - Endpoints under +30 ps
   * - Defect-list SRAM reads
     - 12
     - -67.7 ps
     - 12
   * - Register to register
     - 44
     - -44.1 ps
     - 183
   * - Line-buffer reads
     - 0
     - +5.5 ps
     - 5
   * - ``vid_ready``
     - 0
     - +29.0 ps
     - 9
   * - All others
     - 0
     - over +36 ps
     - 0

So 56 endpoints fail, and 209 (the 56 among them) have less than 30 ps, out
of about 7,400 registers. The work is concentrated in two places.

* The defect-list reads: the SRAM (``u_defect_list.u_bank2.u_macro``) is
  clocked at 318 ps, through its gate and its own buffer, while the pointer
  registers that capture the compare chain are clocked at 240 ps. The chain
  after ``rd_out`` is 14 cells and 619 ps (a carry-style compare of majority
  and AO21 gates into ``pointer``). The pointer also addresses the banks, so
  the read and the address paths form a loop over two cycles. A clock moved
  on either end only trades slack between them. The address inputs of the
  defect-list SRAMs have more than +100 ps at 909 ps, so the loop has about
  +30 ps to share.
* Register to register: the pixel unpacker's word count (-44.1 ps from
  ``u_pixel_unpack.column``) and the defect filter's second-minimum compare
  (-33.5 ps from ``u_line_window.mirror_right`` into ``u_pixel_even``).

Levers
------

Each lever is tried in this order, judged at synthesis and placement first
(worst slack by path group at SS on the estimate), then at the clock tree,
then after routing.

.. list-table::
   :header-rows: 1

   * - Lever
     - Expected gain
     - Cost
   * - Synthesis at 909 ps (``ABC_CLOCK_PERIOD_IN_PS``)
     - little on the defect-list chain, which ABC sees without the SRAM's
       access, wires or derates; some on register-to-register logic
     - 2 to 5% more cell area
   * - SLVT on data paths, by the timing repair after the tree
     - 15 to 25% of a swapped cell's delay, so 40 to 70 ps on a 600 ps chain
     - leakage about ten times RVT's for each swapped cell
   * - Sizing in the same repair
     - 10 to 20 ps on paths with long wires or high fanout
     - area and input capacitance
   * - Placement of the critical groups (defect-list logic beside its SRAMs)
     - 10 to 30 ps of wire on the ``rd_out`` nets
     - a placement run to judge
   * - A later clock to the capturing registers, within 80 ps of skew
     - up to the domain's spread left over (route 15: 66.1 ps of 80)
     - hold into the same registers (a leaf 50 ps later at SS is about 33 ps
       later at FF), and setup out of them
   * - The clock tree: the SRAM clock pins earlier
     - up to the address paths' slack on the defect-list reads (about 30 ps
       of the loop)
     - setup on the SRAM inputs (about 0.95 ps for each ps moved); their
       hold becomes easier

The two clock levers on the defect-list loop share one budget, so they are
used last and together, capped by the address paths' slack. Any useful skew
goes in after the tree and before the hold sessions.

The SLVT share counts SLVT cells against every placed cell, as
``make figures`` counts it (clock buffers included). On route 15 it is 0.9%
(409 of 43,460 cells, the clock buffers). The grade's repair swaps only cells
on failing paths. If every cell on the paths of the 209 endpoints under
+30 ps were swapped, about 3,000 cells would be SLVT, 7% of the cells, well
under the 32% bound. The kit's SLVT cells leak about 43 times as much as RVT
and 6.4 times as much as LVT at SS (NAND2xp5: 295, 2,067 and 13,188 pW).
Route 15's 2.66 mW of leakage is 2.32 mW from the 18 SRAMs and 0.34 mW from
the standard cells, so 3,000 more SLVT cells add about 0.1 mW.

The flow keeps SLVT out of synthesis and placement, as the base's flow does,
so that ABC does not map every cell to the fastest flavour. If the estimate
after the tree still misses by more than the repair can recover, SLVT is let
into placement's repair next.

Hold at FF
----------

Faster data cells shorten the hold side of the paths that they are on. The
flip-flops and clock gates stay out of every repair (``SDF*`` and ``ICG*``
are not used there), so a bare scan link (``QN`` to ``SI``) keeps its delay.
The scan links are at +5.1 ps at FF on route 15 and are repaired in shift
alone. Two things do cut hold at the grade. A clock moved later on a leaf
takes about two thirds of the move at FF off every path into that leaf,
links included, so useful skew must come before the hold sessions after the
tree and its links are counted against the 10% share (589 of 7,362 links on
route 15, so about 147 more may take a buffer). And the hold repairs keep off
every net with less than 150 ps of func setup (``MODE_CRITICAL_SLACK``), a
fixed bar that covers more nets at 909 ps. Func hold at FF was +5.1 ps. The
expected hold buffers, by the pins that they end on, against route 15's
ECO 1 layout:

.. list-table::
   :header-rows: 1

   * - Class
     - Route 15
     - Expected on the grade
   * - Scan input
     - 706
     - 700 to 800
   * - Data input
     - 108
     - 120 to 200
   * - Reset
     - 4
     - 4
   * - Memory input
     - 56
     - 40 to 60
   * - Logic input
     - 685
     - 700 to 900
   * - All
     - 1,544 (1,545 with ``eco1_hold_flags``)
     - 1,600 to 2,000

Memory inputs fall if the SRAM clock pins are moved earlier.

Power and IR drop
-----------------

Route 15's ECO 1 layout used 71.81 mW at ``workload`` (macros 63.18 mW,
clock 2.13, registers 4.05, combinational logic 2.45, with 2.66 mW of leakage
among them). At 1.1 GHz the macros take about 69.3 mW and the standard
cells' dynamic power about 9.1 mW. With 0.45 mW of standard cell leakage, the
grade is expected to use about 79 mW. IR drop scales with the current:
route 15 read 2.34%, so about 2.6% is expected against the 3% limit.

The grade's configuration sets goals on these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Route 15 (1.0 GHz)
   * - ``power_mw``
     - at most 80.0
     - 71.81
   * - ``cell_area_um2``
     - at most 6,700
     - 6,360.8

The starting utilization must stay at 54% within 0.5 over the fixed core
(``make figures``), so the grade's synthesized and scan-swapped cells may
take at most 6,680 um2 on the floorplan, 6.5% more than route 15's.

Changes to the base flow
------------------------

Two changes reach the base and the grade alike.

* The vid_ready flag paths get their hold buffer in the flow. The shift
  repair of the other ends puts one buffer (``hold_flags``) in front of the
  four gate inputs that lead from ``vid_ready`` to the flag registers alone
  (``flow/port_flags.tcl``). The base's shift hold at FF on ``vid_ready`` was
  +0.03 ps without it. ECO 1 then adds no buffer of its own, since its base
  already carries this one. The base layout is then no longer route 15's, so
  release 1.3 carries a new base layout with its own run record and views.
* Hold buffers are counted by what they are. OpenROAD's hold repair names its
  buffers ``hold<N>``, and every buffer that the project's own steps put in
  for hold carries the database property ``hold_buffer``. ``make figures``
  counts both.

Run time and machine
--------------------

``make signoff`` builds the two layouts in three steps, so that no
two detailed routes (about 23 GB each) run at once.

.. list-table::
   :header-rows: 1

      * - Step
     - Runs
     - Threads
   * - 1
     - the 1.0 GHz flow to GDS, beside the grade's flow to its clock tree
     - 8 and 4
   * - 2
     - the grade's routing, beside the 1.0 GHz sign-off and own checks
     - 8 and 4
   * - 3
     - the grade's sign-off and own checks
     - 8

The time of a whole run is recorded in *Runs*. The ``rtl`` check's pairing
fault shows on the grade as on the 1.0 GHz block, and signoff/pending lists
it for each with its figures.
