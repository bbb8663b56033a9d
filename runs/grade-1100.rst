Speed grade at 1.1 GHz
======================

These runs build the 1.1 GHz grade (the *Speed grade at 1.1 GHz* document)
with ``make -f flow/flow.mk`` and the grade's settings (``FLOW_GRADE=1100``,
work folder build/flow_1100, eight threads). Timing in this record is the
flow's own at the stage named, at SS in ``func`` unless a corner is given, and
the endpoint groups come from ``scripts/grade_endpoints.tcl``.

Route 16: the period alone
--------------------------

Route 16 ran the flow files of commit ``0bdb05f``: synthesis at 909 ps and
no other change from the base's flow.

Synthesis gave 43,938 cells against the base's 43,738 at 1.0 GHz, so ABC
changed little. On the placement estimate with ideal clocks only the
defect-list reads failed (12 endpoints, worst -68.8 ps into
``u_defect_list.pointer[8]``). Every register path had at least +2.6 ps.

The repair after the tree recovered them with 34 threshold-voltage swaps and
one upsize::

    0* | ... | -124.844 | ... | u_defect_fix.u_clock_gate.u_icg/ENA
    final | 2 | 35 | 2 | 0 | 3 | -0.0% | 1.184 | ... | 0 |

It ended at +1.11 ps after the tree and +1.37 ps after global routing. The
flag registers' hold buffer went on the grade's netlist as on the base's
(``_69110_/B``, ``_69121_/B``, ``_68659_/B``, ``_69129_/B``).

After detailed routing the flow's extraction read -139.4 ps at SS and
-29.7 ps at FF, on ten line-buffer reads of ``u_demosaic.u_line_window``::

    u_demosaic.u_line_window.u_line3.u_macro/rd_out[0] (fakeram7_2048x39)  239.8  515.5
    place6592/Y (BUFx3_ASAP7_75t_R)                                         538.3 1053.8
    ...
    -139.4   slack (VIOLATED)

``place6592``, a buffer that timing-driven global placement had put on the
read net, stood at the core's lower edge (y = 5.4 um), 266 um from its
macro pin and 90 um from its five loads, and it was already there after
global placement. The same placement left 464 buffers more than 40 um from
every other pin of their nets (route 15's ECO 1 layout had 449), most of
them on long macro nets. At 1.0 GHz the line-buffer reads had +93.8 ps on
route 15, so such detours passed there.

The grade now moves every buffer that lies more than 40 um from every other
pin of its nets to the centre of those pins before legalization
(``flow/buffer_reach.tcl``, ``PLACE_BUFFER_REACH`` in the grade's settings
only). On route 16's placement that moved 380 buffers, ``place6592`` to
(289.8, 183.2) um, halfway between its macro pin and its loads.

Hold after routing was +6.7 ps in ``func`` and +5.6 ps in ``shift`` at FF,
after six threshold-voltage swaps in ``shift``.

Route 17: buffers back to their nets
------------------------------------

Route 17 ran route 16's flow with ``flow/buffer_reach.tcl`` (380 buffers
moved before legalization). The repair after the tree ended at +0.61 ps
(42 threshold-voltage swaps, one upsize), and after routing the flow's
extraction read +8.8 ps of setup at SS on the defect-list pointer. Then
``make grade`` and ``make grade-checks`` ran on eight jobs, the first whole
sign-off run of the grade::

    SIGNOFF FAIL daroca_isp_1100 (not signed off): 27 passed; failed: rtl, slack, record;
      not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``func``
     - +8.8 / +172.1 / +232.2 ps
     - +15.4 / +16.7 / +2.5 ps
   * - ``shift``
     - +4.41 / +4.81 / +5.02 ns
     - +10.5 / +0.7 / -5.5 ps

Every path met but one: in ``shift`` at FF, ``scan_in[4]`` into the scan
input of ``u_apb_regs.geometry_width[10]``, the first register of its chain,
missed hold by 5.5 ps. The port counts its budget from the mean
``scan_clk`` arrival (0 ns), and this register sits on the ``pclk`` tree,
whose branch is padded to the trunk's latest tap. The shift repair after the
tree had counted input ports 20 ps early, and the swap after routing had
nothing left to slow (``scan_in_buffer_4`` was already RVT). The grade now
counts input ports 40 ps early (``HOLD_PORT_MARGIN``). Its repairs after the
tree and after global routing aim 15 ps above the period
(``SETUP_SLACK_MARGIN``), since +0.6 ps after the tree is too thin to rely on
after routing.

``rtl`` failed on the check's register pairing, as on the base and ECO 1
(1,147 of 6,418 registers, 13 of 1,100 macro inputs), so the grade has
pending rows of its own. ``equiv`` passed. ``record`` failed because
runs/signoff.csv has no row for the grade yet.

Route 17's figures: 43,647 placed cells, 6,380.1 um2 of cell area, SLVT on
456 cells (1.0%, 47 of them data cells), 76.11 mW at ``workload`` (macros
67.40, clock 2.20, registers 4.09, combinational logic 2.42, leakage 2.66),
2.53% of IR drop, 361,803 um of wire. ``clk_core`` spanned 252.3 to 307.0 ps
at SS (54.7 ps of skew) and 167.3 to 212.7 ps at FF (45.5 ps). Hold buffers:
1,507 (scan input 690, data input 69, reset 4, memory input 59, logic input
696), and 615 of 7,362 links (8.4%) carry one. Scan shift and the scan
enable check passed.

Two own checks failed for reasons of the checks' own inputs. The scan shift
simulation read the placed database, not the final one, since the grade's
checks did not name it. The views' constraint writer could not carry the
grade's constraint file, which then read a period from a variable and sourced
``func.sdc``. The grade's file is now a plain constraint file written from
``func.sdc`` by ``scripts/grade_sdc.py``, with only the grade's figures
changed, and ``func.sdc`` is again release 1.2's file byte for byte.

Route 18: the grade's margins
-----------------------------

Route 18 ran the flow of commit ``719e3d2`` with the grade's margins, on four
threads up to the tree and eight after it, as ``make signoff`` runs the
grade. Its first try stopped in the shift repair after the tree (FLW 965),
because its placement had put ``place7649`` on ``vid_ready`` in front of the
flag gates; the flag step now follows ``vid_ready`` through buffers and put
``hold_flags`` on the same four gate inputs as route 17. The repair after the
tree ended at +14.9 ps with 67 threshold-voltage swaps and four upsizes. Then
``make grade`` and ``make grade-checks`` ran on eight jobs::

    SIGNOFF FAIL daroca_isp_1100 (not signed off): 27 passed; failed: electrical, record; open: rtl;
      not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``func``
     - +25.6 / +174.1 / +241.1 ps
     - +7.7 / +9.1 / +6.2 ps
   * - ``shift``
     - +4.52 / +4.86 / +5.05 ns
     - +7.7 / +9.1 / +6.2 ps

Setup and hold now pass in both modes at every corner, and ``rtl`` is open
on the grade's own rows. Two targets are missed:

* ``electrical``: one pin is over the 320 ps slew limit, the input of
  ``place6096`` (BUFx6f), 373.7 ps at SS. The buffer drives a line-buffer
  macro's ``we_in``, and ``flow/buffer_reach.tcl`` had moved it from 71 um
  beside its driver (``place6097``, BUFx3) towards the centre of its nets,
  which lies over a macro, so legalization put it 53 um lower and the BUFx3
  now drives 164 um. No slew repair runs between that move and the tree.
  The next step is a slew repair after the legalized move, in the grade's
  placement.
* ``make clock-report``: ``clk_core`` spans 242.2 to 327.2 ps at SS, 85.0 ps
  of skew against 80 (168.8 to 237.3 ps and 68.4 ps at FF). The spread is
  inside the ``u_defect_fix`` region (256.1 to 327.2 ps) and the
  ``u_demosaic`` region (242.2 to 296.8 ps); route 17 had 54.7 ps over the
  whole domain. The 330 latest sinks (over 310 ps) are 248 flip-flops of
  ``u_defect_fix.u_pixel_odd``, 80 of ``u_defect_fix.u_line_window`` and two
  of ``u_pixel_even``, all behind one regional gate; the earliest is one
  line-window SRAM clock pin of ``u_demosaic``. In that subtree the tree's
  upper buffers stand in one column at x = 29.4 um: ``clkbuf_2_1__f``
  (BUFx12f) drives 11 leaf buffers at x = 77 to 100 um and y = 81 to
  100 um from (29.4, 155.8) um, and the farthest leaf
  (``clkbuf_leaf_30``) takes 97.1 ps at SS against about 25 ps for a leaf
  near its driver. Route 17's tree of the same region had no such level.
  The next step is to move the tree's inner buffers to their loads after
  legalization, as ``flow/clock_leaf.tcl`` does for the leaves.

``record`` fails until the run of record writes the grade's row.

Route 18's figures: 44,287 placed cells, 6,427.2 um2 of cell area, SLVT on
522 cells (1.2%), 76.24 mW at ``workload`` (macros 67.40, clock 2.28,
registers 4.09, combinational logic 2.47, leakage 2.67), 2.53% of IR drop,
364,074 um of wire and no global-route overflow. Hold buffers: 2,133 (scan
input 791, data input 200, reset 7, memory input 48, logic input 1,093), and
622 of 7,362 links (8.4%) carry one. The extra 40 ps on input ports put
about 600 more buffers on port paths in ``shift``. Scan shift, the scan
enable check, the figures, the views with their read-back and the
four-state check passed, each bad case failing as it must; of the own checks
only the clock report failed. The grade's LEF (``make views`` on route 18,
as on route 17) equals release 1.2's ECO 1 LEF byte for byte, so its pins,
pin order and outline are those of the slot.

Route 19: the base and ECO 1 with the flag buffer
-------------------------------------------------

Route 19 built the 1.0 GHz base by hand with the flow of commit
``719e3d2``, whose flag step and ``func.sdc`` it still ran in their earlier
forms (the flag gates hang on the port's net itself in the base, and the
constraints are the same figures), on eight threads. ECO 1 followed on it, and then the sign-off run and the own checks
of both (``make signoff-checks`` and ``make eco1-checks`` on four jobs
each). The
shift repair after the tree put ``hold_flags`` on the same four gate inputs
that ECO 1 buffered on route 15 (``_67540_/B``, ``_67548_/B``, ``_67532_/B``,
``_67556_/B``), and ECO 1 added none::

    eco: the base has the hold buffer hold_flags on vid_ready in front of the four flag gate inputs, so the ECO adds none

ECO 1's routing met no DRT-1231 this time and routed in its first round.

The base::

    SIGNOFF OPEN daroca_isp (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, levels, faults

Its worst slacks were +21.1 ps of setup at SS and +5.1 ps of hold at FF in
both modes (route 15's base had +0.03 ps of shift hold at FF on
``vid_ready``). It has 43,370 placed cells, 6,351.1 um2 of cell area,
71.81 mW and 2.34% of IR drop, and its LEF is route 15's base LEF byte for
byte. ``make figures`` counted 1,546 hold buffers, ``hold_flags`` among them.
Every own check passed, each bad case failing as it must.

ECO 1 on the route 19 base::

    SIGNOFF OPEN daroca_isp_eco1 (not signed off): 29 passed; open: equiv, rtl; not applicable: antenna, levels, faults

Its slack, ``frozen`` and goals passed: 92 cells added, none moved or
removed, 237 nets rerouted, 43,462 placed cells, 6,361.0 um2, 71.81 mW.
``clk_core`` spanned 265.1 to 329.9 ps at SS (64.8 ps of skew), and
``make figures`` counted 1,547 hold buffers, ``hold_flags`` among them, with
589 of 7,362 links (8.0%) buffered. The ``rtl`` and ``equiv`` rows kept
route 15's figures (1,072 of 6,803 and 429 of 7,371 registers).

Route 20: inner clock buffers and the slew margin
-------------------------------------------------

Commit ``c35ca55`` adds two grade settings for route 18's two misses
(``flow/grade_1100.mk``):

* ``CLOCK_INNER_REACH = 40`` (``flow/clock_inner.tcl``): a tree buffer that
  drives only tree buffers, with one of them over 40 um away, moves to the
  nearest room to its loads' centre, the buffers nearest the leaves first,
  ahead of the branch balance. The base leaves it unset.
* ``ROUTE_SLEW_MARGIN = 30`` for the slew repair after global routing
  (the base keeps 10). Route 18's ``place6096`` input read 261.8 ps on the
  placement estimate and 373.7 ps extracted: its driver's net runs 97 um
  upright on M3 along the core's left channel and 52 um on M4 under the
  macros (the route in route 18's DEF). At 30% the repair's bar is 224 ps.

A third change was written and dropped before any run: keeping a
``buffer_reach`` buffer in place when its nets' centre lies over a macro.
On route 18's placement that kept 139 of 369 buffers where the placer left
them, the kind of far buffer (``place6592``) that cost route 16 139 ps.

Route 20 started from route 18's placement (its synthesis, floorplan and
placement databases, stamped again for the new settings, which no stage
before the tree reads), so that only the two settings differ. It ran the
tree on four threads and routing on eight, as ``make signoff`` does, in a
work folder of its own (``build/flow_1100t``). The tree step moved 17 inner
buffers, among them ``clkbuf_2_1__f_u_defect_fix.gated_clk``::

    clock: clkbuf_2_1__f_u_defect_fix.gated_clk reaches a load 144.6 um away, moved to its loads' centre, 20.9 um now
    clock: 17 inner buffers moved, 0 kept

The tree step's estimate of ``clk_core`` went from 282.4 to 349.7 ps
(route 18) to 289.6 to 342.4 ps, and the ``u_defect_fix`` region's spread
from 60.3 to 36.3 ps. The repair after global routing found 72 slew
misses at the 30% margin (24 at 10% on route 18) and put 145 buffers on 70
nets; its timing repair ended at +15.1 ps against the 15 ps margin.

Sign-off's groups that judge the layout's timing and supply
(``--only corners,parasitics,slack,clocks,electrical,power,ir,goals`` on
three jobs) passed, but for ``goals``, which has no size or bench figures
in such a run::

    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed

Setup at SS, TT and FF: +26.6, +168.4 and +236.6 ps in ``func``; hold at
FF +5.0 ps in both modes; 76.24 mW; 2.53% IR drop; clock slew 47.1 ps.
``make clock-report`` passed at both corners: ``clk_core`` 259.7 to
311.8 ps at SS, 52.1 ps of skew (174.0 to 220.5 ps and 46.4 ps at FF),
with the ``u_defect_fix`` region now both the earliest and the latest.
``make figures`` passed: 44,050 placed cells, SLVT on 592 (1.3%), 94.6% of
``clk_core`` flip-flops gated, 1,787 hold buffers (scan input 669, data
input 148, reset 6, memory input 64, logic input 917), 571 of 7,362 links
(7.8%) buffered.

The post-route shift session of the flow reported ``worst slack max
-5312.82`` after it swapped 14 launching flip-flops from LVT to RVT, where
sign-off's extraction of the same database gave +4,489.0 ps of shift setup
at SS; the flow's figure was not looked into further.

Route 21, the run of record of release 1.3
------------------------------------------

Route 21 was one ``make signoff`` of commit ``c35ca55`` from a clean
checkout with ``--record`` and eight threads (the grade's tree on four),
started with ``build/`` empty at 08:04 UTC. It ended with exit 0 after
3 h 2 min: the base's GDS at 08:53, the grade's tree at 08:56 and its GDS at
09:34, ECO 1's GDS at 10:11, and the last own checks at 11:05. The grade's
DEF equals route 20's byte for byte, and the base's and ECO 1's figures equal
route 19's.

.. code-block:: text

   SIGNOFF OPEN daroca_isp (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN daroca_isp_1100 (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN daroca_isp_eco1 (not signed off): 28 passed; open: equiv, rtl; not applicable: antenna, levels, faults, record

Every own check passed on the three layouts, each bad case failing as it
must. The grade's ``rtl`` row failed 1,145 of 6,418 registers and 13 of
1,100 macro inputs (the check's pairing fault, signoff/pending). The grade's
figures are those of route 20 above; its cell area is 6,425.7 um2, wire
364,228 um, 44,050 cells at 54.4%.

The five worst func setup paths at SS (``scripts/worst_paths.py`` on
sign-off's report):

==========================================  ==================================================  ===========  ==================
Startpoint                                  Endpoint                                            Slack (ps)   Limited by
==========================================  ==================================================  ===========  ==================
``u_pixel_unpack.cfg_hot[0]``               ``u_defect_fix.u_pixel_even.hot_limit[11]``          +26.6        wire (128.9 ps launch stage)
``u_defect_fix.u_defect_list.u_bank2``      ``u_defect_fix.u_defect_list.pointer[9]``            +27.9        SRAM access (239.8 ps)
``u_defect_fix.u_defect_list.u_bank2``      ``u_defect_fix.u_defect_list.pointer[5]``            +30.3        SRAM access
``u_defect_fix.u_defect_list.u_bank2``      ``u_defect_fix.u_defect_list.pointer[3]``            +30.4        SRAM access
``u_demosaic.x_value[0][12]``               ``u_demosaic.laplacian_negative[1][0]``              +30.6        wire (70.3 ps launch stage)
==========================================  ==================================================  ===========  ==================

The first is a configuration register driving a long wire into the defect
test; next would be a register copy near its loads. The defect-list reads
are the plan's loop (review row S2); next would be an earlier bank clock
within the address paths' slack. The worst hold at FF, the same three
paths in ``func`` and ``shift`` (+5.0, +5.0 and +5.8 ps), are scan links
from ``u_defect_fix.u_pixel_even`` registers straight into
``u_pixel_unpack`` registers with no cell between; they sit at the routed
session's 5 ps margin, and next would be a larger margin for links in the
post-route session.

What is open
------------

Nothing of the grade's own targets is open after route 21. The ``rtl``
rows stay open on the check's fault. The integration guide's tables and the
layout picture still show release 1.2.
