Daroca-ISP release notes
========================

Release 1.4
-----------

Release 1.4 is commit ``9ddd245``, which records route 31. It lays out
both configurations from the RTL with the repairs of five defects, each
synthesized afresh and with no metal ECO: the 1.0 GHz block from revision
2's sources (rtl/ with ECO 1's patches) and the 1.1 GHz grade from revision
3's (ECO 2's patches as well, the ``IDLE`` interrupt), with 405 spare
cells. Its run of record is route 31, one ``make signoff`` from a clean
checkout of commit ``3cf1ad6`` with ``--record`` and eight threads,
started with ``build/`` empty. It ended with exit 0 after 5 h 50 min. The release commit adds only the
records and documents of that run. The block is **not signed off**.

.. code-block:: text

   SIGNOFF OPEN daroca_isp (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF OPEN daroca_isp_1100 (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, levels, faults, record

Both verdicts are ``SIGNOFF OPEN``, with only the ``rtl`` rows open, which
signoff/pending gives as a fault of the check (``tool:``). Every own check
passed on both layouts. ``signoff run --release`` was not run.

The repairs
~~~~~~~~~~~

Each changes the behaviour at the ports as the *Daroca-ISP specification*
and the *Daroca-ISP interface* now give it:

* EOFs sent with positive running disparity (``0xBCB57575``,
  ``0xBCB5D5D5``) end FC frames as the other forms do. Before, each such EOF
  cut its FC frame: ``FC_ERROR`` on good frames, no CRC check, and at the
  minimum vertical blanking the next frame overflowed the FIFO (``3613dbb``,
  bench run ``link_faults``).
* A table access met by a core reset ends with ``pslverr``, or without it
  when the core completed the access before the reset or received it only
  after the reset. A read without ``pslverr`` returns the entry. Before, a
  read could end without ``pslverr`` and with data 0 (``3613dbb``, bench
  run ``reset_sweep``), and after a core reset of a few ns the response
  could change while the APB side was taking it (``e0e6be9``, assertion
  ``table_response_held``).
* After ``presetn``, ``MODE``, ``GEOMETRY``, ``THRESHOLD`` and
  ``LINK_TIMEOUT`` read their reset values at once, and the core and the
  link side take them a few ``pclk`` cycles after the reset ends. No frame
  starts while ``ENABLE`` is 0, and ``ENABLE`` written before then reaches
  neither side until they have. Before, a frame of the reset geometry could
  start just after the reset (``3613dbb``, bench run ``resets``), and
  ``ENABLE`` written in the first cycles after it kept the old
  configuration (``e0e6be9``, bench run ``resets`` of ``d20ef27``).
* A write to those four registers needs both sides to have been seen to
  hold ``ENABLE`` at 0, so it ends with ``pslverr`` while ``clk_rx`` is
  stopped with the link side still enabled.

Release 1.3 has every defect above except ``ENABLE`` kept after an APB
reset, which only the RTL of ``3613dbb`` had. Its crossing check passed
under waiver reasons that its RTL contradicts (the table response held
until taken, the configuration registers written only while the path is
disabled and idle, and the resets reaching other domains only through
synchronizers). The waivers of release 1.4 give what its RTL does.

The flow places the clock pads of leaf nets at the centre of their sinks,
and repairs scan links after the clock tree to 12 ps of hold, or 18 ps for
links between clock branches (route 29's misses, runs/release-1.4.rst).

Figures
~~~~~~~

.. list-table:: Route 31 against release 1.3 (route 21, whose 1.0 GHz layout is ECO 1's)
   :header-rows: 1

   * - Figure
     - 1.0 GHz, 1.3
     - 1.0 GHz, 1.4
     - Grade, 1.3
     - Grade, 1.4
   * - Placed cells, cell area
     - 43,462, 6,361.0 um2
     - 43,206, 6,346.4 um2
     - 44,050, 6,425.7 um2
     - 44,203, 6,476.1 um2
   * - Power in the workload
     - 71.81 mW
     - 71.74 mW
     - 76.24 mW
     - 76.13 mW
   * - Worst func setup at SS, TT, FF
     - +21.3, +158.1, +195.9 ps
     - +14.2, +156.9, +196.6 ps
     - +26.6, +168.4, +236.6 ps
     - +29.6, +188.1, +247.2 ps
   * - Worst hold at FF, both modes
     - +4.9 ps
     - +6.4 ps
     - +5.0 ps
     - +6.1 ps
   * - ``clk_core`` at SS (insertion, skew)
     - 265.1 to 329.9 ps, 64.8 ps
     - 253.4 to 327.4 ps, 74.1 ps
     - 259.7 to 311.8 ps, 52.1 ps
     - 252.4 to 313.4 ps, 61.0 ps
   * - IR drop on VDD
     - 2.34%
     - 2.34%
     - 2.53%
     - 2.53%

The grade of release 1.4 carries 405 spare cells, which release 1.3's did
not. The run record *Release 1.4* in the runs folder has the full figures.

Release 1.3
-----------

Release 1.3 is commit ``be2a3f2``, which records route 21. It adds the
1.1 GHz grade (``signoff/daroca_isp_1100.toml``):
revision 2 with ``clk_core`` at 0.909 ns in the same outline, pin plan and
pin order, as the *Speed grade at 1.1 GHz* document plans. Its run of record
is route 21, one ``make signoff`` from a clean checkout of commit
``c35ca55`` with ``--record`` and eight threads, started with ``build/``
empty at 08:04 UTC; it ended with exit 0 after 3 h 2 min. The release commit
adds only the records and documents of that run. The block is **not signed
off**: the ``rtl`` and ``equiv`` rows stay open as faults of the check.

.. code-block:: text

   SIGNOFF OPEN daroca_isp (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN daroca_isp_1100 (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN daroca_isp_eco1 (not signed off): 28 passed; open: equiv, rtl; not applicable: antenna, levels, faults, record

``signoff run --release`` on route 21's databases:

.. code-block:: text

   SIGNOFF FAIL daroca_isp (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL daroca_isp_1100 (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL daroca_isp_eco1 (not signed off): 29 passed; failed: equiv, rtl; not applicable: antenna, levels, faults

They fail only on the rows that the run of record leaves open with
``tool:`` reasons (the grade's ``rtl``: 1,145 of 6,418 registers and 13 of
1,100 macro inputs). Every own check passed on all three layouts.

The grade against the 1.0 GHz block (route 21's grade against route 21's
ECO 1, from sign-off's figures, ``make figures`` and ``make clock-report``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1, 1.0 GHz
     - Grade, 1.1 GHz
   * - Placed cells, cell area
     - 43,462, 6,361.0 um2
     - 44,050, 6,425.7 um2
   * - SLVT cells
     - 409 (0.9%)
     - 592 (1.3%)
   * - Hold buffers (scan input, data input, reset, memory input, logic input)
     - 1,547 (706, 108, 4, 56, 688)
     - 1,787 (669, 148, 6, 64, 917)
   * - Links with a hold buffer
     - 589 of 7,362 (8.0%)
     - 571 of 7,362 (7.8%)
   * - Power at ``workload`` (clock, registers, combinational, macros, leakage)
     - 71.81 mW (2.13, 4.05, 2.45, 63.18, 2.66)
     - 76.24 mW (2.28, 4.09, 2.47, 67.40, 2.68)
   * - Wire length, global-route overflow
     - 377,980 um, 0
     - 364,228 um, 0
   * - Worst func setup at SS, TT, FF
     - +21.3, +158.1, +195.9 ps
     - +26.6, +168.4, +236.6 ps
   * - Worst hold at FF, func and shift
     - +4.9 and +4.9 ps
     - +5.0 and +5.0 ps
   * - ``clk_core`` at SS (insertion, skew)
     - 265.1 to 329.9 ps, 64.8 ps
     - 259.7 to 311.8 ps, 52.1 ps
   * - ``clk_core`` at FF
     - 175.8 to 223.0 ps, 47.2 ps
     - 174.0 to 220.5 ps, 46.4 ps
   * - IR drop
     - 2.34%
     - 2.53%

Route 15's ECO 1 (release 1.2) had 43,460 cells, 6,360.8 um2, 71.81 mW,
+20.6 ps of func setup at SS and 66.1 ps of ``clk_core`` skew. The grade's
LEF equals the base's byte for byte. Its hand-off views (GDS, LEF, Liberty
and SDC for both modes at each corner, netlist, SPEF) are written to
build/views_1100 by ``make grade-checks``, and its clock report by region is
runs/grade-1100-clock-regions.rst.

Release 1.2
-----------

Release 1.2 is commit ``80c2fd6``, which records route 15. It holds the block
at revision 2, as release 1.1 does, with the same frozen RTL (commit
``074af32``), synthesis settings and synthesized netlist (43,720 cells, and
the base's ``equiv`` passes). Its run of record is route 15, one
``make signoff`` from a clean checkout of commit ``c092e05`` with
``--record`` and eight threads, started with ``build/`` empty. It ended with
exit 0 after 2 h 14 min. The release commit adds only the records and documents of that
run. The block is **not signed off**: the ``rtl`` and ``equiv`` rows stay
open as faults of the check, as in release 1.1.

The change
~~~~~~~~~~

Release 1.2 takes most hold buffers off the scan chain links, as the *Scan
link hold recovery* document plans. The flow's constraints set a hold false
path to every ``SI`` pin, so the func hold repair after the clock tree no
longer times the links, and the links get a repair of their own in
``shift`` at a margin of 12 ps, derived from the flow-to-sign-off
correlation of link hold slack on route 11. Every other end keeps the 20 ps
margin. The timing repair after global routing removes no buffer, since on
route 13 a removed buffer left one net over the slew limit. Sign-off and
the views read the same ``func`` and ``shift`` constraints as release 1.1.

ECO 1 is the same patch, applied to the new base, with two changes that
route 14's reports gave a reason for (runs/release-1.2.rst). Its detailed
routing reads the pins of a DRT-1231 error from the router's output and
routes again without those nets' wires, and it puts one ``BUFx2`` on
``vid_ready`` in front of the four gate inputs that lead to the video frame
and line flag registers, whose shift hold at FF the ECO's three new
flip-flops had taken 0.2 ps below zero. The ECO adds 93 cells, against 92 in
release 1.1.

Run of record
~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF OPEN daroca_isp (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN daroca_isp_eco1 (not signed off): 28 passed; open: equiv, rtl; not applicable: antenna, levels, faults, record

Both verdicts are ``SIGNOFF OPEN``, with only rows that start with
``tool:`` open (signoff/pending): ``rtl`` on both configurations and
``equiv`` of ECO 1 against the resynthesized patched RTL. Every own check
passed on both layouts: the scan shift simulation, the scan enable reach,
the clock report, the figures (8.0% of scan links with a hold buffer on
each, against the bound of 10%), the hand-off views with their read-back,
and the four-state check, each bad case failing as it must. The ECO's
frozen figures are 93 cells added, none moved or removed and 239 nets routed
again, against at most 100, 0, 0 and 600. The base's database is that of
route 14 (byte-identical DEF), and runs/release-1.2.rst records routes 12 to
15, the trials and the times.

The release bar, ``signoff run --release`` on each configuration, allows
nothing open:

.. code-block:: text

   SIGNOFF FAIL daroca_isp (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL daroca_isp_eco1 (not signed off): 29 passed; failed: equiv, rtl; not applicable: antenna, levels, faults

Both ran on route 15's databases after its checks had begun, on four jobs
each, and fail only on the rows that the run of record leaves open.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

The table gives ECO 1's layout (revision 2) of both releases, from
sign-off's figures (runs/signoff.csv), ``make figures`` and the clock
report (runs/eco-1-clock-regions.rst). Route 15's base is in the run record
*Release 1.2*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (route 11)
     - Release 1.2 (route 15)
   * - Setup in ``func`` at SS, TT, FF
     - +19.9, +206.3, +240.1 ps
     - +20.6, +155.8, +193.2 ps
   * - Hold in ``func`` at SS, TT, FF
     - +31.9, +24.9, +13.5 ps
     - +15.9, +10.7, +5.1 ps
   * - Hold in ``shift`` at SS, TT, FF
     - +13.4, +17.7, +2.9 ps
     - +15.9, +10.7, +5.1 ps
   * - Setup in ``shift`` at SS
     - +4.58 ns
     - +4.58 ns
   * - ``clk_core`` insertion and skew at SS (at most 350 and 80 ps)
     - 263.9 to 335.9 ps, 72.0 ps
     - 265.2 to 331.2 ps, 66.1 ps
   * - ``clk_core`` insertion and skew at FF
     - 175.7 to 228.0 ps, 52.4 ps
     - 176.3 to 224.2 ps, 47.9 ps
   * - Clock pin slew at TT (at most 60 ps)
     - 49.5 ps
     - 48.6 ps
   * - Slew at SS (at most 320 ps)
     - 288.4 ps
     - 291.1 ps
   * - Static IR drop, VDD and VSS (at most 3%)
     - 2.34%, 2.01%
     - 2.34%, 2.01%
   * - Power in the workload (clock network, registers, combinational,
       macros)
     - 72.00 mW (2.138, 4.042, 2.641, 63.176)
     - 71.81 mW (2.135, 4.052, 2.450, 63.175)
   * - Placed cells and utilization
     - 47,529, 54.7%
     - 43,460, 54.3%
   * - Cell area
     - 6,657.5 um2
     - 6,360.8 um2
   * - Hold buffers, and scan links with one
     - 5,614; 4,583 of 7,362 (62.3%)
     - 1,544 and the ``vid_ready`` buffer; 589 of 7,362 (8.0%)
   * - Wire length
     - 379,637 um
     - 377,924 um
   * - ECO 1: cells added, moved, removed, nets rerouted
     - 92, 0, 0, 224
     - 93, 0, 0, 239
   * - Gated ``clk_core`` flip-flops, SLVT cells
     - 94.6%, 0.9%
     - 94.6%, 0.9%
   * - Routing, DRC, LVS, bench, mutants, coverage
     - pass
     - pass
   * - ``rtl`` and ``equiv``
     - open, faults of the check
     - open, faults of the check

Both goals of the recovery, on ``cell_area_um2`` and ``power_mw`` in each
configuration, passed. The base gave 6,350.9 um2 and 71.81 mW against 6,420 um2 and
71.86 mW, and ECO 1 6,360.8 um2 and 71.81 mW against 6,430 um2 and
71.87 mW.

Open items
~~~~~~~~~~

- The ``rtl`` rows of both configurations and the ECO's ``equiv`` row stay
  open as faults of the check. They were tried again on route 15 with the
  command's version 1.6d: the same 1,098 of 6,799 registers and 13 of
  1,100 macro inputs on the base, 1,072 of 6,803 and 11 of 1,100 on the ECO,
  and 429 of 7,371 registers in the ECO's ``equiv``. The arguments are under *Equivalence
  rows* in release 1.1 below.
- Hold in ``shift`` at FF is the thinnest margin: +5.1 ps on a scan link on ECO 1, and +0.03 ps on the
  base's ``vid_ready`` path to ``u_video_out.vid_sol``, which the base flow
  keeps off its repairs (the ECO pads it). The paths
  and what would be tried next are in the run record *Release 1.2*.
- The placed count, 43,460 on ECO 1, lies further below the estimate of about 50,000
  than release 1.1's 47,529, with the same RTL and the sizing parameter at the
  top of its range. Neither padding nor cut function closes the gap; the
  measured count is the corrected plan.
- Mutant 99 survives, as in release 1.1 (*Limits of the design and the
  bench*). Sign-off's DRC ran its deck on 196 of the die's 980 windows, a
  draw, and does not judge 181,108 markers on ECO 1 (181,055 on the base) in
  18 rules that stock blocks break too.
- The figures' hold buffer count takes the names that the flow and the ECO's
  scan-link step give, so the ECO's buffer on ``vid_ready``
  (``eco1_hold_flags``) is not in it: 1,544 counted, 1,545 in all.

Release 1.1
-----------

Release 1.1 is commit ``f4e079e``, which records route 11. It holds the block
at revision 2, made by ECO 1 on the routed base of release 1.0's frozen RTL.
Its run of record is route 11, one ``make signoff`` from a clean checkout of
commit ``c772c08`` with ``--record`` and eight threads, started with
``build/`` empty. That run builds the base (revision 1) from the frozen RTL
and scripts, applies ECO 1 to the base's routed database, and runs the
sign-off command and the own checks on both layouts (runs/eco-1.rst). It
ended with exit 0. Route 10's ECO release run finished beside it in its first
41 minutes, and nothing else ran on the machine after that. The release
commit adds only the records and documents of that run. It is **not signed
off**.

The change
~~~~~~~~~~

An SOF that follows the last EOF by fewer than 6 ordered sets sets
``IRQ_STATUS.FC_ERROR``, so an FC frame whose CRC went unchecked never passes
without a status bit, and ``ID`` bits [15:8] read 2 (the *Daroca-ISP
specification*, section *Ordered-set spacing*, and the *Daroca-ISP
interface*). Nothing else changes at the ports or in the registers. The
change was made as a script on the routed base: 91 patch cells and 1 hold
buffer placed next to the deframer's input stage and the APB response
registers, with every start cell locked, and only the touched nets routed
again.

Run of record
~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF OPEN daroca_isp (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN daroca_isp_eco1 (not signed off): 28 passed; open: equiv, rtl; not applicable: antenna, levels, faults, record

Both verdicts are ``SIGNOFF OPEN``, with only rows that start with
``tool:`` open (signoff/pending). These are ``rtl`` on both configurations
and ``equiv`` of ECO 1 against the resynthesized patched RTL. Every own check
passed on both layouts: the scan shift simulation, the scan enable reach,
the clock report, the figures, the hand-off views with their read-back, and
the four-state check. Every bad case among them failed as it must. The
release bar, ``signoff run --release`` on each configuration, requires that
nothing be open and failed on both:

.. code-block:: text

   SIGNOFF FAIL daroca_isp (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL daroca_isp_eco1 (not signed off): 29 passed; failed: equiv, rtl; not applicable: antenna, levels, faults

The release runs were made on route 10's databases, and route 9's databases
gave the same two verdicts. Route 9, of ``f7f9c04``, stopped at the ECO's
views, which commit ``2fa0ee4`` mended. Route 10, one ``make signoff`` of
``2d2c2cf``, had its ECO sign-off run killed by the kernel for lack of memory
while the two release runs ran beside it (runs/eco-1.rst).

Routes 8 to 11 gave the base the same figures, and routes 9 to 11 gave ECO 1
the same figures. DEF files written from the final databases of routes 9, 10
and 11 are byte-identical, for the base and for ECO 1, but the database files
themselves are not. The base's SHA-256 was ``9f44bdd2...`` on route 9 and
``35a5cb4a...`` on routes 8, 10 and 11, and routes 9 to 11 ran on this
machine. What repeats is the layout and its figures, not the file.

.. list-table:: Route 11 on eight threads (``FLOW_CORES``)
   :header-rows: 1

   * - Stage
     - Wall time
   * - Base flow, synthesis to GDS
     - 84 min, 49 of them in detailed routing (68 and 41 on route 10)
   * - ECO 1, from the patched copy to the GDS
     - 50 min, 36 of them in its insertion and routing
   * - Base sign-off and own checks, beside ECO 1
     - 70 min on four jobs
   * - ECO 1 sign-off and own checks
     - 53 min
   * - Whole ``make signoff``
     - 3 h 28 min

These are one machine's times, and another machine of the same kind took
longer for route 8's commit. You should start no other sign-off run beside a
whole ``make signoff``, because two of them beside it exhaust the machine's
47 GB (route 10).

ECO 1's frozen figures against its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target (*Functional ECO 1*)
     - Route 11
   * - ``cells_added``
     - at most 100
     - 92 (91 patch cells and 1 hold buffer)
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 600
     - 224

The ``[frozen]`` check keeps the ports, pin shapes, pin order, outline and
placement of the base and passed. It does not count the 125 filler cells
that gave way to the new cells, nor the 155 that fill the sites left.

Both layouts against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives route 11's figures for ECO 1 (revision 2) and the base
(revision 1), covering timing in both modes and the rest of the
specification's targets. You can find them in runs/signoff.csv
(``--record``, rows ``daroca_isp`` and ``daroca_isp_eco1``),
runs/clock-regions.rst for the base and runs/eco-1-clock-regions.rst for
ECO 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - Base
   * - Setup in ``func`` at SS, TT, FF
     - +19.9 ps at SS, +206.3 ps at TT, +240.1 ps at FF
     - +19.7 ps, +207.1 ps, +240.1 ps
   * - Hold in ``func`` at SS, TT, FF
     - +31.9 ps at SS, +24.9 ps at TT, +13.5 ps at FF
     - +32.2 ps, +25.1 ps, +13.5 ps
   * - Hold in ``shift`` at SS, TT, FF
     - +13.4 ps, +17.7 ps, +2.9 ps
     - +11.1 ps, +18.0 ps, +3.2 ps
   * - Setup in ``shift`` at SS
     - +4.58 ns
     - +4.59 ns
   * - ``clk_core`` insertion and skew at SS, at most 350 ps and 80 ps
     - 263.9 to 335.9 ps and 72.0 ps (175.7 to 228.0 ps and 52.4 ps at FF)
     - 264.1 to 335.7 ps and 71.6 ps
   * - Clock pin slew, at most 60 ps (sign-off's bar)
     - 49.5 ps at TT
     - 49.5 ps at TT
   * - Slew, at most 320 ps at every corner
     - 288.4 ps at SS
     - 288.4 ps at SS
   * - Static IR drop, at most 3% per rail
     - 2.34% on VDD (14.8 mV), 2.01% on VSS (12.7 mV)
     - 2.34% on VDD (14.8 mV), 2.01% on VSS (12.7 mV), at the FIFO macro
   * - Power in the workload
     - 72.0 mW
     - 72.0 mW
   * - Placed cells, about 50,000, and 18 macros
     - 47,529 and 18 macros, 54.7% of the core
     - 47,437 and 18 macros, 54.6% of the core
   * - Gated ``clk_core`` flip-flops, at least 85%
     - 94.6% (5,086 of 5,379)
     - 94.6% (5,086 of 5,379)
   * - SLVT cells, at most 32%
     - 0.9% (409 of 47,529)
     - 0.9% (409 of 47,437)
   * - Routing, DRC and LVS
     - pass
     - pass
   * - Equivalence with the synthesized netlist (``equiv``)
     - open, a fault of the check
     - pass
   * - Equivalence with the RTL (``rtl``)
     - open, a fault of the check
     - open, a fault of the check
   * - Throughput, at least 1.99 pixels per core cycle
     - 2.00
     - 2.00
   * - Bench runs on the RTL and the final netlist
     - pass, twelve runs
     - pass, eleven runs
   * - Mutants caught, at least 85% of 30 and 70% of 20 in control logic
     - 100% (30 of 30) and 95.0% (19 of 20)
     - 100% (30 of 30) and 95.0% (19 of 20)
   * - Line and branch coverage, at least 90%
     - 99.7% and 99.2%
     - 99.7% and 99.1%

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

The release is the repository at its commit: the frozen RTL and its bench,
the ECO's patches and scripts in eco/, both sign-off configurations, the
documents, and the views that ``make views`` builds from the ECO's database
(GDS, LEF, Liberty for both modes at SS, TT and FF, netlists, SPEF and
stand-alone SDC), which ``make views-check`` reads back. The integration
guide gives the pins, budgets and clocks, which revision 2 leaves unchanged.

.. list-table::
   :header-rows: 1

   * - Part
     - State
   * - Specification and model
     - The specification, the interface, the design review table and a
       bit-exact Python reference model with its self-test cover revision 1
       and, through the patches in eco/, revision 2.
   * - RTL
     - Every unit is written at full size with all 18 macros and the
       project's own two-clock model of ``fakeregfile_128x64``, frozen at
       commit ``074af32``.
   * - Testbench
     - Eleven self-checking runs against the reference model and a twelfth
       (``spacing``) for revision 2 pass, and the throughput figure, mutants
       and coverage are above their bars, all in CI for both revisions.
   * - ECO 1
     - The spacing check and revision field were specified and reviewed
       before the patch (design review rows E1 to E10). They exist as RTL,
       model and bench patches in eco/ and as a script on the base's routed
       database that places 91 patch cells and 1 hold buffer next to the
       registers they read, moves no base cell, stitches the three new
       flip-flops into chain 0 and routes only the touched nets. Its own
       sign-off configuration (signoff/daroca_isp_eco1.toml) holds the frozen
       table and the plan's targets (runs/eco-1.rst).
   * - Reset checks
     - A proof of the FIFO reset handshake (``make proof``, outside CI) and a
       four-state reset check in Icarus, which is seen to fail on a design
       that is never reset, cover both revisions.
   * - Constraints
     - ``func`` and ``shift``, the clock-domain crossings and the inserted
       scan ports are constrained, and the supply feed points are in the
       sign-off configuration.
   * - Flow
     - One ``make signoff`` runs the base to GDS and then ECO 1. The base
       flow places the macros on the M4 tracks, stitches 16 scan chains by
       location, balances the ``clk_core`` trunk and its regional taps to the
       farthest one, hangs the SRAM clock pins on their regions' trees, moves
       long leaf clock buffers to their registers and repairs at both
       corners. Hold in ``shift`` is repaired after the clock tree with
       20 ps more margin on the input ports. Routing is followed by a
       threshold-voltage swap ECO on the routed database, which moves no cell
       and touches no wire, and by the GDS (runs/shift-hold.rst,
       runs/route-6.rst). A base stage is redone when the content of its
       inputs changes.
   * - Routing, DRC and LVS
     - These pass on the base (routes 6 to 9) and on ECO 1. The routed
       sessions write the database before the extraction, which drops the
       router's patches (the cause of route 4's failures).
   * - Hold and removal in ``shift``
     - These pass at every corner on both layouts.
   * - Power grid
     - M7 straps every 5.4 um and M8 every 10.8 um keep the static IR drop
       within its bar, derived from the drop split by level
       (runs/ir-grid.rst).
   * - Own checks
     - ``make signoff`` runs them on both layouts: the scan shift simulation
       of the final netlist, the scan enable reach (every SE pin to
       ``scan_en`` through buffers only), the clock report by region at SS
       and FF in both modes, the gated-flop share, the SLVT share and the
       starting utilization, the hand-off views and their read-back, and the
       four-state reset check. Each has a failing case except the clock
       report, which was seen to fail with a 300 ps insertion limit but has
       no failing case inside ``make signoff``.
   * - Views
     - ``make views`` builds the hand-off views from the ECO's database, and
       the integration guide (doc/integration.rst) goes with them.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on route 11
     - Cause and next step
   * - ``rtl``, both configurations
     - 1,098 of 6,799 registers and 13 of 1,100 macro inputs (base), 1,072 of 6,803 registers and 11 of 1,100 macro inputs (ECO 1)
     - a fault of the check, whose result follows the order of the inert
       ``clk_core`` scan links (signoff/pending)
   * - ``equiv``, ECO 1
     - 429 of 7,371 registers (276 differing, 153 unmatched and 95 only in one netlist, all in the demosaic and the defect stage, and the deframer's 33 CRC registers undecided); the patch's own registers, the FC error register and ``prdata`` were proved
     - a fault of the check: it pairs merged registers by the name that
       synthesis kept, and the patched RTL's synthesis keeps other members
       of 375 groups of equal registers (runs/eco-1.rst)
   * - Release bar
     - ``rtl`` failed on both configurations, and ``equiv`` on ECO 1
     - the bar allows nothing open, so it passes only once the two rows
       above are mended
   * - Thin margins
     - shift hold +2.9 ps at FF on ECO 1 and +3.2 ps on the base
       (``vid_ready`` to ``u_video_out.vid_eol``), ``clk_core`` insertion
       335.7 of 350 ps and skew 71.6 of 80 ps at SS, ``func`` setup +19.7 ps
       at SS
     - a change to the flow can move them
   * - Sampled DRC, LVS of metal only, SRAM models
     - 196 of 980 windows a draw, with the markers of 18 rules that stock
       blocks break too left unjudged (180,851 on route 8 and on the base of
       routes 9 and 11, 181,239 on ECO 1 in routes 9 and 11)
     - the kit's deck and typical-only macro views; power, IR drop and
       macro paths are estimates. Two more draws on route 8's layout
       (``--only drc`` with ``--seed 2`` and ``--seed 3``) passed as well,
       but no run has covered every window. LVS traces metal and vias to the
       cells' pins, as the kit has no LVS deck.
   * - Scan-link hold buffers
     - 4,580 of 7,343 links buffered (about 62%)
     - the 20 ps margin of the func repair after the clock tree. A bare
       link has about 19 ps of hold slack at FF, just under that margin, and
       the library's ``SI`` hold check has no condition on ``SE``, so the
       func repair times the links whatever ``scan_en`` is. The flow after
       this release gives the links their own 12 ps repair in ``shift``
       only (the *Scan link hold recovery* document). Its first whole run,
       route 13, buffered 588 of 7,359 links (8.0%), but it is not a
       release: the base failed sign-off's slew check on one net and ECO 1
       did not route (runs/release-1.2.rst).
   * - ECO 1's new scan links
     - 1 hold buffer on the four new links, from the placement estimate
     - no repair runs after the ECO's routing, since it would refill every
       row under new names, so a miss there would need another round of the
       script

Equivalence rows
~~~~~~~~~~~~~~~~

The ``rtl`` check's result follows the order of the ``clk_core`` scan links,
which are inert in ``func``. Route 3 relinked in route 1's order passed, and
route 1 in route 3's order failed. The check's version 1.6d gave 1,098 of
6,799 registers and 13 of 1,100 macro inputs on the base, and 1,072 of 6,803
registers and 11 of 1,100 macro inputs on ECO 1. For the base, route 1 passed
both ``rtl`` and ``equiv`` on a synthesized netlist built from the same RTL,
synthesis settings and constraints as today's, so that netlist equals the RTL
(7,374 of 7,407 registers proved, the rest on the command's random runs).
Each later route's passing ``equiv`` carries this to its final netlist. With
the gate-level bench runs and ``make scan-enable-check``, that chain stands
in for ``rtl``. Until the check is mended the design cannot reach
``SIGNOFF PASS``.

ECO 1's ``equiv`` compares the final netlist with a fresh synthesis of the
patched RTL. Any register that the patch adds makes synthesis keep other
names for 375 of the equal registers that it merges (line-window rows, the
demosaic's outer sums), and the check pairs merged registers by the name
kept. It reports 429 of 7,371 registers on routes 9, 10 and 11 (276
differing, 153 unmatched and 95 only in one netlist, all in the demosaic and
the defect stage, and the deframer's 33 CRC registers undecided). The patch's
own registers, the FC error register and ``prdata`` were proved. The ``ID``
change alone and the unpatched RTL synthesized from another folder give the
base's 7,365 register names exactly (runs/eco-1.rst). For revision 2 nothing
proves the final netlist against the patched RTL. The base's ``equiv``, the
ECO's frozen figures (only added cells) and the gate-level bench runs on the
resynthesized and the final netlist, with the new ``spacing`` run, stand in.

Limits of the design and the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1 does not check the CRC of an FC frame whose EOF falls within four
words of the next SOF, and sets no status bit for it. Revision 2 sets
``FC_ERROR`` for every SOF that comes closer than Fibre Channel's 6 ordered
sets. In both revisions two FC frames cut back to back can drop payload,
which the *Daroca-ISP specification* lists under *Link input*.

Of the three mutants that survived on route 7, two are now caught by new
bench cases. The deframer's command-queue room (``rtl/link_payload_packer.sv``,
line 47) is caught by ``cut_frames`` in the ``link_faults`` run, and the
unpacker's ``ahead_moved`` (``rtl/pixel_unpack.sv``, line 415) by
``padded_rows`` in the ``link_stalls`` run, which times each padded line.
The third, a demosaic sum in the control draw (``rtl/demosaic.sv``, line
568), still survives. It only keeps one register from clearing at reset, and
the next advance overwrites it with a pair that is never valid. A hash of
``vid_valid``, the markers and ``vid_data`` in every core cycle was identical
with and without it in all eleven runs. It looks equivalent at the ports, but
that is not proved, because the command's bounded check found no difference
in seven frames and its deeper proof did not finish.

In every bench run and in the variants tried, legal link streams filled at
most three of the deframer's four command-queue entries. The ``cut_frames``
case fills it only with several lines in a row cut by the next SOF, which
breaks Fibre Channel's spacing rule. With 24-pixel lines such cuts also lose
a LINE_START, which the specification states under *Link input*. The
``cut_lines_wide`` case in the ``link_faults`` run loses a LINE_START in three
of its four hit frames and requires ``OVERFLOW`` with any damaged line,
``LINE_ORDER`` clear and the next frame exact. Because every hit also loses
payload, a design that set ``OVERFLOW`` for lost payload only would still
pass, and a lost FRAME_END is seen only through the frame shape and the exact
frame after it.

Padding moves one pair per cycle, but each change into or out of padding
costs 4 to 8 cycles. The throughput bar of 1.99 applies to full rows and
passes.

Release 1.0
-----------

Release 1.0 is commit ``9792c37``, the block as it stands after closure work
on the frozen RTL of commit ``074af32``. It is **not signed off**. Its run of
record is route 4, one ``make signoff`` from a clean checkout of commit
``b0ac37e``, and the figures below are that run's, recorded in
runs/signoff.csv. The release bar
of the sign-off command requires that nothing be open, and its run on route
4's layout (``signoff run signoff/daroca_isp.toml --release``) failed:

.. code-block:: text

   SIGNOFF FAIL daroca_isp (not signed off): 24 passed; failed: rtl, routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, levels, faults

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - State
   * - RTL, testbench, reference model
     - frozen RTL, eleven bench runs, coverage 99.7% of lines and 99.1% of
       branches, 93.3% of mutants caught (95.0% in control logic)
   * - Constraints
     - ``func`` and ``shift``, every exception with its reason
   * - Flow
     - synthesis to GDS in one ``make signoff``, with the shift hold repair
       after the clock tree and a hold ECO after routing
   * - Power grid
     - M7 every 5.4 um and M8 every 10.8 um, 2.34% of static drop on VDD and
       2.01% on VSS on route 4
   * - Views
     - ``make views``: GDS, LEF, Liberty for both modes at SS, TT and FF,
       netlists, SPEF and stand-alone SDC, read back by ``make views-check``
   * - Documents
     - the specification, the interface, the design review, the integration
       guide and the per-region clock report

Route 4 against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Route 4
   * - Setup in ``func`` at SS, TT, FF
     - +16.3 ps, +209.6 ps, +250.0 ps
   * - Hold in ``func`` at SS, TT, FF
     - +24.3 ps, +15.9 ps, +5.1 ps
   * - Hold in ``shift`` at SS, TT, FF
     - +20.1 ps, +15.0 ps, +1.1 ps
   * - Static IR drop, at most 3% per rail
     - 2.34% on VDD, 2.01% on VSS
   * - ``clk_core`` insertion and skew at SS, at most 350 ps and 80 ps
     - 338.4 ps and 72.8 ps
   * - Gated ``clk_core`` flip-flops, at least 85%
     - 94.6%
   * - SLVT cells, at most 32%
     - 0.9%
   * - Placed cells, about 50,000
     - 47,180, with 18 macros

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on route 4
     - Cause and next step
   * - ``routing``, ``drc``, ``lvs``
     - 26,757 router-rule and 36,121 deck violations, 14 shapes missing
       from the GDS
     - the hold ECO rerouted the block for a shift miss that sign-off does
       not see, and its reroute gives a layout that sign-off fails; commit
       ``497ab31`` removes that miss and commit ``c4d610a`` stops the routed
       sessions from repairing
   * - ``clocks``
     - 60.8 ps of clock pin slew at TT against 60 ps
     - the same reroute; 57.3 ps on route 3
   * - ``electrical``
     - 321 ps of slew against 320 ps at one delay cell
     - the ECO's repair used a delay cell that the flow bars; fixed in
       commit ``497ab31``
   * - ``rtl``
     - 1,098 of 6,799 registers and 13 of 1,100 macro inputs unpaired
     - a fault of the check, whose result follows the order of the inert
       ``clk_core`` scan links; listed in signoff/pending
   * - shift hold after routing, route 5
     - -2.7 ps and -1.1 ps at FF on two scan input links
     - route 5 (commit ``497ab31``) was stopped in the ECO's reroute; a
       larger shift margin on the scan input ports after the clock tree is
       the next step
