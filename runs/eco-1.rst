ECO 1
=====

ECO 1 adds the ordered-set spacing check and makes the block revision 2, as
a script on the base's routed database (the *Functional ECO 1* document has
the plan). Its runs used the base database of commit ``a15635d``'s flow,
rebuilt on this machine, whose figures equal route 8's. Each ECO run was one
``make eco1`` stage or one sign-off run on eight threads.

First layout
------------

The first layout inserted 82 patch cells and 1 hold buffer into the routed
base and routed 125 nets again. The frozen figures met every target
(83 cells added, none moved or removed, 201 nets rerouted), and routing,
slack in both modes, clocks, electrical and crossings passed. Four groups
failed, from two faults of the script:

.. code-block:: text

   FAIL  placement  fail legal: check_placement: overlap (134444): FILLER_0_1000 (FILLER_ASAP7_75t_L) overlaps ECO1_FILLER_0_1000 ...
   FAIL  lvs        fail shorts: 102999 shorts: the inside of ECO1_FILLER_0_1875 to the inside of FILLER_0_1875 ...
   FAIL  drc        fail rule/ACTIVE.S.2A: 5 ... fail rule/LIG.LISD.S.9A: 88 ... at (8.23, 88.63) ...
   FAIL  gatesim    fail final/test=registers: BENCH FAIL: ID reads 0xda180004, not 0xda18020n

The script put back the 134,444 fillers that no new cell covered and then
ran the placer's filler step, which did not see them and filled every row
again. The overlapping tilings also broke the DRC deck where they differed
(two DECAP cells of another width in row 320 at 7.5 um, for example). The
script now fills only the sites of the 104 removed fillers that the new
cells leave free, widest filler first, and ``check_placement`` finds nothing.

``ID`` read revision 0 because bit 9 never set. The script took the first
load of the APB synchronizer's last stage past its buffers as the reset, and
synthesis drives both a reset (an ``OA21``) and an inverted copy (an
``OAI21``) from that stage, in an order that differs between domains. The
patch now rebuilds each reset from the synchronizer's last stage and the
ports as ``reset_sync`` does, which adds 9 cells (91 in all).

Scan links and hold
-------------------

The plan expected each new scan link to need a hold buffer, since about
two thirds of the base's links carry one. A timing session on the base's
routed database (mode ``shift``, FF, the flow's extracted parasitics,
commit ``a15635d``'s flow) shows why they are there. Every scan flip-flop is
an ``SDFHx1_ASAP7_75t_L``, whose ``SI`` needs 7.0 ps of hold at FF against
36.7 to 38.2 ps of clock-to-``QN``. A bare link between neighbours on one
leaf therefore has about 19 ps of slack (clock-to-``QN`` of 34.5 ps after the
0.95 derate, less the 8 ps of uncertainty, 7 ps of hold and under 1 ps of
skew). The func repair after the clock tree, which sees the links because
``scan_en`` is free there, asks for 20 ps, so it buffers every link whose
``QN`` load is light. Buffered links have a median ``QN`` load of 2.0 fF and
32.7 ps of clock-to-output, unbuffered ones 3.6 fF and 37.2 ps.

.. list-table:: Links of chain 5 at FF in ``shift`` (ps)
   :header-rows: 1

   * - Link
     - Buffers
     - Clock leaves
     - Skew
     - Clock to ``QN``
     - Buffer
     - ``SI`` hold
     - Slack
     - Slack less buffer
   * - 148
     - 1
     - same
     - 0.1
     - 32.3
     - 15.1
     - 7.0
     - 32.4
     - 17.3
   * - 17
     - 1
     - different
     - 8.2
     - 35.9
     - 17.1
     - 7.1
     - 30.0
     - 12.9
   * - 66
     - 1
     - different trees
     - 31.4
     - 41.7
     - 20.2
     - 5.3
     - 18.0
     - -2.2
   * - 476
     - 0
     - same
     - -0.3
     - 36.0
     -
     - 6.6
     - 21.8
     -
   * - 179
     - 0
     - same
     - 5.8
     - 36.0
     -
     - 6.6
     - 15.7
     -

With chain 5's 315 buffers taken out in memory on the clock tree database
(placement parasitics, nothing written), only 7 of its 294 buffered links
went below 0 ps, all between different gated trees with 18 to 34 ps of skew.
So most of the buffers buy margin, not a met check: with a 5 ps margin 16
links of that chain would need one. Recovering them is left for later. In
all chains 4,580 of the 7,343 links carry at least one buffer, and the
worst link has 13.5 ps at FF. This was measured on one chain link by link
and on the others by their worst slack and buffer count only.

The ECO's own links were timed the same way before routing, from the
placement estimate at the new cells' places with the 20 ps margin: one of
the four links got a ``BUFx2_ASAP7_75t_R``, and the routed ECO timed in
``shift`` at +4.69 ps of hold against the base's +4.74 ps (OpenROAD's
extraction).

Equivalence with the resynthesized RTL
--------------------------------------

On the first layout ``equiv`` against a fresh synthesis of the patched RTL
failed on 430 of 7,371 registers, ``u_apb_regs.prdata[9]`` (the reset fault
above) among them. The rest are not the patch's:

.. code-block:: text

   277 differs registers    u_demosaic.g_beyond[0], u_demosaic.g_centre[0], ...
   153 unmatched registers  u_defect_fix.u_pixel_even.first_1[2][0], ...
    95 only in ...
    33 undecided registers  (the deframer's CRC)

Synthesis merges equal registers (the rows of both line windows that hold
the same pixels, the demosaic's outer sums) and keeps one name per group.
Four syntheses on this machine, with the flow's settings, compared by the
names of their flip-flops with the base's 7,365:

.. list-table::
   :header-rows: 1

   * - RTL synthesized
     - Flip-flops
     - Names that differ from the base's
   * - the unpatched RTL, from another folder
     - 7,365
     - 0
   * - the ``ID`` change alone
     - 7,365
     - 0
   * - the spacing check alone, as its own module
     - 7,368
     - 753 lines of difference: 375 base names gone, 378 new
   * - the spacing check alone, written into ``link_word_align``
     - 7,368
     - the same 753

So any register that the patch adds makes synthesis keep other members of
the same groups (``window[0][144]`` to ``[287]`` for ``window[2][0]`` to
``[143]`` in the defect line window, for example). The check pairs merged
registers by the name kept, reports the groups as unmatched and what they
feed as differing, and cannot decide the CRC registers whose cones then
differ in structure. This is listed as a fault of the check
(signoff/pending). The base's ``equiv``, which pairs the routed base with its
own synthesis, the ECO's frozen figures (only added cells), and the
gate-level bench runs on both the resynthesized netlist and the ECO's final
netlist stand in for it.

Route 9
-------

Route 9 is one ``make signoff`` from a clean checkout of commit ``f7f9c04``,
with ``--record`` and eight threads, started with ``build/`` empty. The base
came out with route 8's figures and the SHA-256 ``9f44bdd2...`` of the
development build on this machine. ECO 1 then inserted 91 patch cells and 1
hold buffer (one of the four new scan links estimated at 24.7 to 28.5 ps
after it), and routed 137 nets again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Base flow, synthesis to GDS
     - 81 min, 44 of them in detailed routing
   * - Patched copy, synthesis of the patched RTL, patch logic
     - about 8 min
   * - Insertion, placement and routing (one session)
     - 32 min, 13 in the router's first pass over the whole block
   * - Timing in both modes and finishing
     - about 12 min
   * - Base sign-off and own checks, beside the ECO
     - about 50 min, four jobs
   * - ECO sign-off and own checks
     - 45 min

.. code-block:: text

   SIGNOFF OPEN daroca_isp (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN daroca_isp_eco1 (not signed off): 28 passed; open: equiv, rtl; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
   * - Setup in ``func`` at SS, TT, FF
     - +19.7, +207.1, +240.1 ps
     - +19.9 ps at SS, +206.3 ps at TT, +240.1 ps at FF
   * - Hold in ``func`` at SS, TT, FF
     - +32.2, +25.1, +13.5 ps
     - +31.9 ps at SS, +24.9 ps at TT, +13.5 ps at FF
   * - Hold in ``shift`` at SS, TT, FF
     - +11.1, +18.0, +3.2 ps
     - +13.4 ps, +17.7 ps, +2.9 ps
   * - Static IR drop, VDD and VSS
     - 2.34%, 2.01%
     - 2.34% on VDD (14.8 mV), 2.01% on VSS (12.7 mV)
   * - Power in the workload
     - 72.0 mW
     - 72.0 mW
   * - Placed cells
     - 47,437
     - 47,529
   * - Frozen figures (added, moved, removed, nets rerouted)
     - not applicable
     - 92, 0, 0, 224
   * - Mutants (all, control), coverage (lines, branches)
     - 100%, 95.0%; 99.7%, 99.1%
     - 100%, 95.0%; 99.7%, 99.2%

Every own check passed on the base. On ECO 1 the scan shift simulation (16
chains, chain 0 with 440 flip-flops), the scan enable reach (7,373 SE pins),
the clock report, the figures and the four-state check passed, each with its
bad case failing as it must. The views stopped at their parasitics step:

.. code-block:: text

   views: FAIL the sign-off run in build/signoff_runs/eco1 read another database than build/flow/results/asap7/daroca_isp/eco1/6_final.odb: ['build/flow/results/asap7/daroca_isp/base/6_final.odb', 'build/flow/results/asap7/daroca_isp/eco1/6_final.odb']

The script checks that the sign-off run read the views' database and no
other, and the ECO's run also reads the base's database as its frozen start,
so route 9's ``make signoff`` ended with exit 2. Commit ``2fa0ee4`` names the
start to the script, which leaves it out of that check and still fails
without it. The views, their read-back and its bad case then passed from a
checkout of ``2fa0ee4`` on route 9's ECO database. No whole ``make signoff``
has run with that commit.

The ECO's clock report is runs/eco-1-clock-regions.rst. It reads ``clk_core`` at 263.9 to 335.9 ps with 72.0 ps of skew at SS, against the base's 264.1 to 335.7 ps and 71.6 ps, and ``clk_rx`` and ``pclk`` as on the base.
The LEF that route 9 wrote from the ECO's database is byte for byte the base's (356 signal pins, the supply pins and the obstructions). Its Liberty models keep every arc and check of the base's. The setup checks of ``paddr[2]`` to ``[15]`` against ``pclk`` rise by up to 125 ps at SS (70 ps at TT, 55 ps at FF), because the patch's ``ID`` decode follows them, and that of ``rst_rx_n`` against ``clk_rx`` by up to 32 ps, since the rebuilt reset feeds the new count; both stay inside their budgets, which sign-off's slack check passes in func at every corner. Other arcs moved by a few picoseconds where the ECO's routing touched their wires.

Route 10
--------

Route 10 is one ``make signoff`` from a clean checkout of commit
``2d2c2cf``, which has the views' fix, with ``--record`` and eight threads,
started with ``build/`` empty at 07:56 UTC. It ended with exit 2 at 10:31,
and not because of the design.

- The base: flow to GDS in 68 minutes (41 in detailed routing), then its
  sign-off run and every own check passed (``SIGNOFF OPEN daroca_isp (not
  signed off): 28 passed; open: rtl``, with the same 1,098 of 6,799
  registers). runs/signoff.csv came out unchanged.
- ECO 1: the patched copy, synthesis, insertion, routing, timing and
  finishing took 47 minutes (32 in the insertion session) and again placed
  91 patch cells and 1 hold buffer and routed 137 nets.
- The ECO's sign-off run stopped after its ``frozen`` group with
  ``Killed``; the kernel's log reads ``Out of memory: Killed process 27985
  (python3) ... anon-rss:10846148kB``. Two ``signoff run --release`` runs,
  one on each of route 10's databases, had been started beside it, and
  each sign-off run holds 9 to 11 GB. The views then found no sign-off
  report (``views: FAIL no sign-off report build/signoff_runs/eco1/report.json``)
  and failed with their read-back; the scan shift simulation, scan enable
  reach, clock report, figures and four-state check of the ECO passed with
  their bad cases.

The cause is the load beside the run, not the scripts: no sign-off run may
share the machine with a run of record. The release runs went on to their
verdicts (under route 11). DEF files written from route 9's and route 10's final
databases are byte-identical for the base and for ECO 1, while the .odb
files' SHA-256 differ (base ``9f44bdd2...`` on route 9 and the development
build, ``35a5cb4a...`` on route 10 and on route 8): the layout repeats, the
file does not, even on one machine. The GDS files differ as well.

Route 11, run of record
-----------------------

Route 11 is one ``make signoff`` from a clean checkout of commit
``c772c08`` (route 10's scripts, with CI's two parts side by side), with
``--record`` and eight threads, started with ``build/`` empty at 10:58 UTC.
Route 10's ECO release run, on three jobs, finished beside it in its first
41 minutes; nothing else ran on the machine after that. It ended with exit
0 at 14:26 UTC, after 3 h 28 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Base flow, synthesis to GDS
     - 84 min, 49 of them in detailed routing
   * - Patched copy, synthesis of the patched RTL, patch logic
     - about 7 min
   * - Insertion, placement and routing (one session)
     - 36 min
   * - Timing in both modes and finishing
     - about 7 min
   * - Base sign-off and own checks, beside the ECO
     - 70 min, four jobs
   * - ECO sign-off and own checks
     - 53 min

.. code-block:: text

   SIGNOFF OPEN daroca_isp (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN daroca_isp_eco1 (not signed off): 28 passed; open: equiv, rtl; not applicable: antenna, levels, faults, record

The base and ECO 1 came out with route 9's figures, and the DEF files
written from route 11's final databases are byte-identical to route 9's and
route 10's. The LEF of its ECO views is byte for byte the base's. ECO 1 again inserted 91 patch cells and 1 hold buffer (the same
four new scan links, estimated at 24.7 to 28.5 ps), and routed 137 nets
again. runs/signoff.csv came out unchanged, and both clock reports changed only in the commit and the database's SHA-256. The figures of route 9's table
above stand for route 11. Every own check passed on both layouts, each with
its bad case failing as it must: the scan shift simulation (16 chains;
chain 0 with 440 flip-flops on ECO 1), the scan enable reach (7,370 SE pins
on the base, 7,373 on ECO 1), the clock report, the figures, the views
with their read-back and its bad case, and the four-state check.

The release bars ran on route 10's databases, beside route 10 and the start
of route 11, and failed on both as ``rtl`` (and for the ECO ``equiv``) are
open, with the same figures as the runs of record:

.. code-block:: text

   SIGNOFF FAIL daroca_isp (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL daroca_isp_eco1 (not signed off): 29 passed; failed: equiv, rtl; not applicable: antenna, levels, faults

Not run or not judged
---------------------

As on the base, the DRC deck ran on 196 of the die's 980 windows, LVS traces
metal and vias to the cells' pins, and paths, power and IR drop through the
SRAMs rest on typical-only models. No repair ran after the ECO's routing;
its timing was judged in both modes from OpenROAD's extraction and then by
the sign-off command. The release bars failed on both configurations, as
``rtl`` (and for the ECO ``equiv``) are open.
