Release 1.2
===========

Release 1.2 takes most hold buffers off the scan chain links, as the *Scan
link hold recovery* document plans, with the RTL, synthesis and ECO 1
unchanged. This page records the trials to the clock tree that judged the
change and the run of record.

Trials to the clock tree
------------------------

Trial 18a held ``scan_en`` at 0 in the flow's constraints and nothing else.
The func repair after the tree still found 4,894 hold ends and put in 5,393
buffers, 4,977 of them on scan inputs, against 4,973 and 4,792 on route 11:

.. code-block:: text

   [INFO RSZ-0046] Found 4894 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5393 hold buffers.
   mode hold: shift before repair, hold buffers | all 5393 | scan input 4977 | ...

The library's ``SI`` hold check carries no condition on ``SE``, so case
analysis on ``scan_en`` leaves the links timed in ``func``. Sign-off times
them in ``func`` too, and route 11's worst func hold at FF (+13.5 ps) is a
link. The flow's constraints now set a hold false path to every ``SI`` pin,
which the design review found independently (finding H1). Sign-off and the
views keep reading ``constraints/func.sdc`` without it.

Trial 18b, with the false path, put 626 func hold buffers in after the tree,
none of them on a link. Its shift sessions were run twice on the same clock
tree database, with the link margin at 10 ps and with 12 ps and the port
links among the other ends (findings H3 and H4):

.. list-table::
   :header-rows: 1

   * - After the tree
     - Route 11
     - Trial 18b, 10 ps
     - Trial 18b, 12 ps
   * - Hold buffers from the func repair
     - 4,973
     - 626
     - 626
   * - Hold buffers after both shift sessions
     - 5,438
     - 1,638
     - 1,880
   * - Links with a hold buffer
     - not counted
     - 432 (5.9%)
     - 640 (8.7%)
   * - Placed cells
     - 47,207
     - 43,568
     - 43,810
   * - Cell area (um2)
     - 6,621.2
     - 6,362.6
     - 6,380.2
   * - Worst setup in ``func`` (estimate)
     - +7.3 ps
     - +10.8 ps
     - +10.8 ps
   * - Worst hold at FF, ``func`` and ``shift`` (estimate)
     - +19.9 and +5.4 ps
     - +10.0 and +10.0 ps
     - +10.6 and +10.6 ps

The 12 ps margin was kept for the run of record. The trial's figures set
the plan's expected result and the goals.

Route 12
--------

Route 12 was one ``make signoff`` of commit ``63ba565`` from a clean
checkout on eight threads, with ``--record``. Its flow held ``scan_en`` at 0
as well as setting the ``SI`` false path, as trial 18b had. The base flow
finished, and it was stopped during the base's sign-off run, once the timing
group had shown the fault below. ECO 1 had begun.

After routing, 14 links were under the routed session's 5 ps margin at FF
(worst +0.45 ps on OpenROAD's extraction), all of them across clock leaves.
The session swapped 15 launching registers from LVT to RVT, and every link
then had at least +5.16 ps:

.. code-block:: text

   vt swap: round 1, 14 endpoints under 5 ps, 14 cells to swap
   vt swap: round 2, 1 endpoints under 5 ps, 1 cells to swap
   mode hold: shift swapped 15 cells to a slower flavour

Sign-off's timing on the base gave +13.8 ps of func setup at SS and +5.2 ps
of hold at FF in both modes, on a link in each. ``make link-hold`` on that
database with sign-off's FF parasitics found no link under +5.16 ps, with
640 of the 7,359 links buffered. The session printed a worst setup of
-433.95 ps in ``shift`` after the swaps while every path group's report
stayed above +4,332 ps; a fresh session on the same database reads
+4,332.21 ps, so the printed figure was stale timing after the swaps.

The timing group failed on slew in both modes at every corner:

.. code-block:: text

   fail slew/func/SS: 25 pins over; worst scan_enable_buffer_1_12/A 0.8265 ns (at most 0.32), ...
   fail slew/func/TT: 122.34 ps (at most 60), u_apb_regs.frame_count[10]$_SDFF_PP0_/CLK; 59 of 7365 pins over

With ``scan_en`` held at 0, the scan enable tree is constant in the flow's
func timing, so design repair after placement fixed 73 nets against route
11's 80 and left that tree's slews at up to 826 ps. The held ``scan_en``
also changed the timing-driven placement, so the scan chains, the clock tree
and its clock pin slews differed from route 11's. Commit ``81dcd5e`` keeps
``scan_en`` free in the flow's constraints, as before, with the ``SI`` false
path. Placement then sees the same constraints as route 11's, because the
false path is read only once the scan flip-flops are in.

Route 13
--------

Route 13 was one ``make signoff`` of commit ``81dcd5e`` from a clean
checkout on eight threads, with ``--record``, started with ``build/`` empty.
Its placement and scan chains equal route 11's (the chain file is
byte-identical), so the change shows alone. The base was built and signed
off, and ECO 1 failed in its routing. The run was stopped once the ECO's
checks had started on a database that did not exist.

The base failed one group, and ``rtl`` stayed open as before:

.. code-block:: text

   SIGNOFF FAIL daroca_isp (not signed off): 27 passed; failed: electrical; open: rtl; not applicable: frozen, antenna, levels, faults, record
   fail slew/func/SS: 101 pins over; worst _52377_/C 0.3569 ns (at most 0.32), _52322_/C 0.3569 ns (at most 0.32)

The timing repair after global routing removed one buffer (``place5711``,
``[INFO RSZ-0059] Removed 1 buffers``) and joined its 56 loads to the
``BUFx5`` net ``net5711``, which then drove 137 loads. The slew repair runs
before that timing repair in the same step, so nothing repaired the net, and
its routed slew reached 357 ps at SS. On route 11 the same buffer stayed.
Commit ``f7cee7e`` sets ``SKIP_BUFFER_REMOVAL`` for that repair only. Rerun
from route 13's clock tree database, global routing then keeps ``place5711``
(``net5711`` drives 81 loads) and the repair ends at the same +1.9 ps on the
global-route estimate. A larger slew margin did not help: at 20% the repair
fixed 40 nets but not this one, which it had not yet joined.

Trial 18c routed that global-routing database in detail, without the routed
hold sessions, and ran sign-off's ``parasitics``, ``electrical`` and
``slack`` groups on it alone. ``electrical`` passed, so the slew failure is
gone. ``slack`` passed with little to spare: +20.4 ps of func setup at SS,
and at FF +0.2 ps of func hold on a link and +0.03 ps of shift hold on
``vid_ready`` to ``u_video_out.vid_sol``. The routed shift session, which the
trial left out, swaps launching registers for links like that one, but it
may not touch the ``vid_ready`` paths, so that margin is the next risk.

Every own check passed on the base: the scan shift simulation, the scan
enable reach, the clock report, the figures (588 of 7,359 links with a hold
buffer, 8.0%), the views with their read-back, and the four-state check,
each with its bad case failing as it must. Both goals passed (6,350.8 um2
and 71.81 mW).

ECO 1 stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_link_deframer.u_word_align.previous_data\[126\]$_SDFFE_PP0P_/SI does not have access point
   [ERROR FLW-0960] eco: detailed routing failed: DRT-1231

The pin belongs to a base link that the ECO does not touch, and no new cell
abuts its register. The router raised the error in its second optimization
pass, while it ripped up and rerouted nets around the patch. The ECO's retry
loop, which takes the wires off a net that the router names and routes again,
could not act, because the message that reaches the script holds only the
code, not the names. That loop had never run before, since routes 9 to 11
raised no such error. The cause of the lost access point is not found. The
ECO's insertion and routing, run again alone on route 13's base database at
the same eight threads, stopped with the same error on the same pin, so the
failure repeats. A third run, with the router's pin access computed again
just before the ECO's routing (a trial copy of the script, not committed),
started from the same 571 violations and stopped with the same error.

Before and after
~~~~~~~~~~~~~~~~

The base (revision 1) of route 11 and route 13, from sign-off's figures,
``make figures`` and ``make clock-report``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 11
     - Route 13
   * - Placed cells
     - 47,437
     - 43,366
   * - Hold buffers (scan input, data input, reset, memory input, other logic input)
     - 5,613 (4,885, 109, 4, 56, 714)
     - 1,543 (705, 108, 4, 56, 685)
   * - Links with a hold buffer
     - 4,582 of 7,359 (62.3%)
     - 588 of 7,359 (8.0%)
   * - Cell area (um2)
     - 6,647.6
     - 6,350.8
   * - Utilization
     - 54.65%
     - 54.32%
   * - Power at ``workload`` (mW)
     - 72.00
     - 71.81
   * - Clock network, registers, combinational, macros (mW)
     - 2.137, 4.042, 2.640, 63.176
     - 2.133, 4.052, 2.449, 63.177
   * - Leakage (mW)
     - 2.667
     - 2.662
   * - Wire length (um)
     - 377,457
     - 375,768
   * - Global routing overflow
     - 0 (7.12% of resources)
     - 0 (7.07% of resources)
   * - Setup in ``func`` at SS, TT, FF (ps)
     - +19.7, +207.1, +240.1
     - +22.3, +155.6, +193.2
   * - Hold in ``func`` at SS, TT, FF (ps)
     - +32.1, +25.1, +13.5
     - +16.8, +11.8, +5.0
   * - Hold in ``shift`` at SS, TT, FF (ps)
     - +11.1, +18.0, +3.2
     - +16.8, +11.8, +0.9
   * - Setup in ``shift`` at SS (ns)
     - +4.59
     - +4.62
   * - ``clk_core`` insertion and skew at SS (ps)
     - 264.1 to 335.7, 71.6
     - 265.2 to 328.5, 63.4
   * - ``clk_core`` insertion and skew at FF (ps)
     - 175.7 to 227.9, 52.2
     - 175.1 to 221.6, 46.5
   * - Static IR drop, VDD and VSS
     - 2.34%, 2.01%
     - 2.34%, 2.01%
   * - Slew
     - met (288.4 ps at SS)
     - 101 pins over 320 ps at SS, one net

The power fell by 0.18 mW, a little more than the plan's 0.15 mW, nearly
all of it in the combinational group. The cell area fell by 297 um2, more
than the plan's 240 um2. Route 13 kept route 11's placement, on which 588
links needed a buffer against trial 18b's 640, and its repairs after the
tree put in 1,415 hold buffers against the trial's 1,880. The links now set the func hold
figure at every corner, as the plan expected. After routing, 12 ends were
under the routed shift session's 5 ps margin. It swapped 8 launching
registers from LVT to RVT, which lifted 8 of them, and left 4 with no cell
that it may swap: the ``vid_ready`` paths below.

Worst paths
~~~~~~~~~~~

The five worst setup paths in ``func`` at SS (``scripts/worst_paths.py`` on
sign-off's report) all start at a defect-list bank macro:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Clock
     - Slack (ps)
     - Limited by
   * - ``u_defect_fix.u_defect_list.u_bank2.u_macro``
     - ``u_defect_fix.u_defect_list.pointer[3]``
     - ``clk_core``
     - +22.3
     - SRAM access (239.8 ps) and 14 cells
   * - ``u_defect_fix.u_defect_list.u_bank2.u_macro``
     - ``u_defect_fix.u_defect_list.pointer[5]``
     - ``clk_core``
     - +22.8
     - SRAM access and 14 cells
   * - ``u_defect_fix.u_defect_list.u_bank2.u_macro``
     - ``u_defect_fix.u_defect_list.pointer[9]``
     - ``clk_core``
     - +23.2
     - SRAM access and 15 cells
   * - ``u_defect_fix.u_defect_list.u_bank2.u_macro``
     - ``u_defect_fix.u_defect_list.pointer[8]``
     - ``clk_core``
     - +24.3
     - SRAM access and 14 cells
   * - ``u_defect_fix.u_defect_list.u_bank0.u_macro``
     - ``u_defect_fix.u_defect_list.pointer[0]``
     - ``clk_core``
     - +30.6
     - SRAM access and 14 cells

The same five led on route 11 (+19.7 to +33.5 ps). Each is the bank's
clock-to-output followed by the entry compare and the pointer update, with
no long wire. What would be tried next is a later clock to the pointer
registers' leaf, which the 63.4 ps of skew leaves room for, and then sizing
the compare chain; registering the macro output first needs an RTL change.

The worst hold paths in ``shift`` at FF:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Limited by
   * - ``vid_ready`` (input port)
     - ``u_video_out.vid_sol``
     - +0.9
     - three cells from the port, 0 ns budget
   * - ``vid_ready``
     - ``u_video_out.vid_eol``
     - +1.4
     - the same
   * - ``vid_ready``
     - ``u_video_out.vid_sof``
     - +2.9
     - the same
   * - ``vid_ready``
     - ``u_video_out.vid_eof``
     - +3.2
     - the same
   * - ``u_defect_fix.u_pixel_even.upper_outer[0][2]``
     - ``u_pixel_unpack.out_data[12]``
     - +5.0
     - a link across two clock regions, two hold buffers

The ``vid_ready`` paths hold the specification's port budget of 0 ns in
``shift`` and run through cells on func-critical nets, so neither shift
repair may buffer or swap them. They had +3.2 to +5.8 ps on route 11. What
would be tried next is an earlier clock to ``u_video_out``'s gate, whose
branch carries two balancing buffers (``clock_pad_43`` and ``clock_pad_0``)
that the 63.4 ps of skew at SS leaves room to shorten, or a hold buffer in
front of these four registers' input gates, which the shift repair may not
place today because the ``vid_ready`` net as a whole is on the
func-critical list. The link at +5.0 ps crosses from the ``u_defect_fix`` region to the
``u_pixel_unpack`` region through two hold buffers (read on route 15's
identical base); the routed swap is its repair.

Route 14
--------

Route 14 was one ``make signoff`` of commit ``9b5853a`` from a clean
checkout on eight threads, with ``--record``, started with ``build/`` empty.
That commit adds to route 13's the slew fix of ``f7cee7e`` and an ECO retry
loop that reads the pins of DRT-1231 from the router's printed output (the
router's error holds only the code). The whole run ended, with exit 2.

The base signed off as before, with its slew failure gone:

.. code-block:: text

   SIGNOFF OPEN daroca_isp (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

Its figures equal route 13's but for the slew, within 0.1 um2 of cell area
and 0.002 mW of power: 43,367 placed cells, 6,350.9 um2, 71.81 mW, func
setup +20.4 ps at SS, func hold +5.1 ps at FF and shift hold +0.03 ps at FF
on ``vid_ready`` to ``u_video_out.vid_sol``, as trial 18c had found. The
routed shift session swapped seven launching registers and found no cell
that it may swap for the four ``vid_ready`` ends. Every own check passed on
the base.

ECO 1 routed. Its first routing round stopped at once on another pin of a
base cell that the ECO does not touch, and the second round routed clean:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pixel_unpack.word_slots\[195\]$_SDFFE_PP0P_/SE does not have access point
   eco: routing again without the wires of net6808
   eco: routing again without the wires of net6702
   eco: detailed routing passed in round 2

``net6808`` is that pin's scan enable net. ``net6702``, a 104-pin net, was
taken from a router warning about large nets by a second pattern in the
loop, and routed again for nothing; commit ``c092e05`` drops that pattern.
The ECO's sign-off failed one item:

.. code-block:: text

   SIGNOFF FAIL daroca_isp_eco1 (not signed off): 27 passed; failed: slack; open: equiv, rtl; not applicable: antenna, levels, faults, record
   fail hold/shift/FF: -0.000188 ns (at least 0), vid_ready to u_video_out.vid_sol$_SDFFE_PP0P_/D; 1 of 15466 endpoints miss, by 0.000188 ns in all

The path's cells and wires are the base's. What moved is the reference of
the port's budget: the shift constraints count the ``vid_ready`` input
delay of 0 ns from the mean ``scan_clk`` arrival at the registers, and the
ECO's three new flip-flops and the rerouted nets move that mean. The
reference register's arrival at FF fell from 159.9 ps on the base to
159.7 ps on the ECO and the capture clock rose from 194.7 to 194.8 ps, so
the slack fell by 0.2 ps. The frozen check, the goals (6,360.8 um2, 71.81 mW) and
every own check passed on the ECO, with 589 of 7,362 links buffered (8.0%).

A session on the ECO's database with sign-off's SS extraction and the func
constraints gave the four flag registers that ``vid_ready`` reaches
(``vid_sol``, ``vid_eol``, ``vid_sof`` and ``vid_eof``) +71.3 to +79.1 ps of
setup at SS, against +20.6 ps for the design. Their port paths can take a
buffer, where the rest of the ``vid_ready`` net, which also feeds the video
data registers, is kept off the flow's repairs. Commit ``890fc30`` gives
ECO 1 one ``BUFx2`` on ``vid_ready`` in front of the four gate inputs that
lead to these registers alone. On route 14's base, with the ECO's placement
estimate, their shift hold went from 16.8 to 17.4 ps to 31.3 to 32.5 ps
(the estimate reads about 17 ps above sign-off here, so only the gain of
about 15 ps counts). The ECO then adds 93 cells.

A trial of the retry loop alone on route 13's base was stopped 11 minutes
in, before its routing had reached the error, once the base flow of route 14
was about to start its detailed routing: two detailed routes at once would
have taken more than the machine's 47 GB.

Route 15, the run of record
---------------------------

Route 15 was one ``make signoff`` of commit ``c092e05`` from a clean
checkout on eight threads, with ``--record``, started with ``build/`` empty
at 22:35 UTC. The base flow and its GDS took 55 minutes; its database is
route 14's (the DEF files are byte-identical). ECO 1's first routing round
stopped on the same ``SE`` pin as route 14's, and the second round routed
clean without the wires of that pin's net alone:

.. code-block:: text

   eco: 1 hold buffer on vid_ready in front of _67540_/B, _67548_/B, _67532_/B, _67556_/B; hold slack in shift at the estimate 17.3, 17.4, 16.8, 17.0 ps before, 32.5, 32.1, 31.3, 31.5 ps after
   [ERROR DRT-1231] Pin u_pixel_unpack.word_slots\[195\]$_SDFFE_PP0P_/SE does not have access point
   eco: routing again without the wires of net6808
   eco: detailed routing passed in round 2

Both sign-off runs ended with only ``tool:`` rows open:

.. code-block:: text

   SIGNOFF OPEN daroca_isp (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN daroca_isp_eco1 (not signed off): 28 passed; open: equiv, rtl; not applicable: antenna, levels, faults, record

The whole run ended at 00:49 UTC with no error after 2 h 14 min: the base
flow took 53 minutes (32 in detailed routing), ECO 1 36 minutes, the base's
sign-off and own checks beside it 45 minutes, and the ECO's sign-off and own
checks 35 minutes. Every own check passed on both layouts, each bad case
failing as it must: the scan shift simulation, the scan enable reach, the
clock report, the figures (8.0% of links buffered on each), the views with
their read-back, and the four-state check. The ECO's frozen figures are 93
cells added, none moved or removed and 239 nets routed again (at most 100,
0, 0 and 600), and both configurations' goals passed (6,350.9 and
6,360.8 um2 against 6,420 and 6,430; 71.81 mW against 71.86 and 71.87).
``make pictures`` with ``FLOW_RESULTS`` and ``FLOW_REPORTS`` set to the
ECO's folders drew runs/layout.png and runs/placement.png from this run's
ECO database.

The release bar, ``signoff run --release`` on each configuration, ran on
this run's databases, each on four jobs: the base's from the end of ECO 1's
routing, beside the base's last own checks and the ECO's sign-off run, and
the ECO's from the end of that run, beside the ECO's own checks.

.. code-block:: text

   SIGNOFF FAIL daroca_isp (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL daroca_isp_eco1 (not signed off): 29 passed; failed: equiv, rtl; not applicable: antenna, levels, faults

They took 36 and 40 minutes, and fail only on the rows that the run of
record leaves open with ``tool:`` reasons.

The ``rtl`` rows gave the same 1,098 of 6,799 registers and 13 of 1,100
macro inputs on the base, and 1,072 of 6,803 and 11 of 1,100 on the ECO, and
the ECO's ``equiv`` the same 429 of 7,371 registers, as on routes 9 to 14.
With the buffer, the four flag registers have +14.9 to +16.4 ps of shift
hold at FF and +76.5 to +84.4 ps of func setup at SS on sign-off's
extraction of the ECO (a session of their own with the project's
constraints), and the ECO's worst shift hold at FF is +5.1 ps on a link.

Before and after
~~~~~~~~~~~~~~~~

Release 1.1 is route 11 and release 1.2 is route 15, from sign-off's
figures, ``make figures`` and ``make clock-report``. Power is at the
``workload`` activity, at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 11 base
     - Route 15 base
     - Route 11 ECO 1
     - Route 15 ECO 1
   * - Placed cells
     - 47,437
     - 43,367
     - 47,529
     - 43,460
   * - Hold buffers (scan input, data input, reset, memory input, other logic input)
     - 5,613 (4,885, 109, 4, 56, 714)
     - 1,543 (705, 108, 4, 56, 685)
     - 5,614 (4,886, 109, 4, 56, 714)
     - 1,544 (706, 108, 4, 56, 685), and the ``vid_ready`` buffer
   * - Links with a hold buffer
     - 4,582 of 7,359 (62.3%)
     - 588 of 7,359 (8.0%)
     - 4,583 of 7,362 (62.3%)
     - 589 of 7,362 (8.0%)
   * - Cell area (um2)
     - 6,647.6
     - 6,350.9
     - 6,657.5
     - 6,360.8
   * - Utilization
     - 54.65%
     - 54.32%
     - 54.66%
     - 54.33%
   * - Power (mW)
     - 72.00
     - 71.81
     - 72.00
     - 71.81
   * - Clock network, registers, combinational, macros (mW)
     - 2.137, 4.042, 2.640, 63.176
     - 2.134, 4.052, 2.449, 63.175
     - 2.138, 4.042, 2.641, 63.176
     - 2.135, 4.052, 2.450, 63.175
   * - Leakage (mW)
     - 2.667
     - 2.663
     - 2.667
     - 2.663
   * - Wire length (um)
     - 377,457
     - 375,751
     - 379,637
     - 377,924
   * - Global routing overflow
     - 0
     - 0
     - 0 (incremental)
     - 0 (incremental)
   * - Setup in ``func`` at SS, TT, FF (ps)
     - +19.7, +207.1, +240.1
     - +20.4, +155.5, +193.0
     - +19.9, +206.3, +240.1
     - +20.6, +155.8, +193.2
   * - Hold in ``func`` at SS, TT, FF (ps)
     - +32.2, +25.1, +13.5
     - +16.2, +10.9, +5.1
     - +31.9, +24.9, +13.5
     - +15.9, +10.7, +5.1
   * - Hold in ``shift`` at SS, TT, FF (ps)
     - +11.1, +18.0, +3.2
     - +16.2, +10.9, +0.03
     - +13.4, +17.7, +2.9
     - +15.9, +10.7, +5.1
   * - Setup in ``shift`` at SS (ns)
     - +4.59
     - +4.62
     - +4.58
     - +4.58
   * - ``clk_core`` insertion and skew at SS (ps)
     - 264.1 to 335.7, 71.6
     - 265.4 to 330.9, 65.5
     - 263.9 to 335.9, 72.0
     - 265.2 to 331.2, 66.1
   * - ``clk_core`` insertion and skew at FF (ps)
     - 175.7 to 227.9, 52.2
     - 176.0 to 224.1, 48.0
     - 175.7 to 228.0, 52.4
     - 176.3 to 224.2, 47.9
   * - Static IR drop, VDD and VSS
     - 2.34%, 2.01%
     - 2.34%, 2.01%
     - 2.34%, 2.01%
     - 2.34%, 2.01%
   * - Worst slew at SS (at most 320 ps)
     - 288.4 ps
     - 273.6 ps
     - 288.4 ps
     - 291.1 ps
   * - Clock pin slew at TT (at most 60 ps)
     - 49.5 ps
     - 48.6 ps
     - 49.5 ps
     - 48.6 ps

The figures' count of hold buffers takes the names that the flow's repair
and the ECO's scan-link step give (``hold<N>``, ``eco1_hold_<N>``), so it
leaves out the ECO's buffer on ``vid_ready`` (``eco1_hold_flags``); with it
the ECO has 1,545. The shift hold of +0.03 ps at FF on the base is the
``vid_ready`` path to ``u_video_out.vid_sol``; revision 1 is not released,
and the base's sign-off passes it.

Worst paths of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The five worst setup paths in ``func`` at SS on route 15's ECO 1
(``scripts/worst_paths.py`` on sign-off's report) are the five of routes 11
and 13, from a defect-list bank macro to the list's pointer registers:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Clock
     - Slack (ps)
     - Limited by
   * - ``u_defect_fix.u_defect_list.u_bank2.u_macro``
     - ``u_defect_fix.u_defect_list.pointer[3]``
     - ``clk_core``
     - +20.6
     - SRAM access (239.8 ps) and 14 cells
   * - ``u_defect_fix.u_defect_list.u_bank2.u_macro``
     - ``u_defect_fix.u_defect_list.pointer[5]``
     - ``clk_core``
     - +21.2
     - SRAM access and 14 cells
   * - ``u_defect_fix.u_defect_list.u_bank2.u_macro``
     - ``u_defect_fix.u_defect_list.pointer[9]``
     - ``clk_core``
     - +21.5
     - SRAM access and 15 cells
   * - ``u_defect_fix.u_defect_list.u_bank2.u_macro``
     - ``u_defect_fix.u_defect_list.pointer[8]``
     - ``clk_core``
     - +22.3
     - SRAM access and 14 cells
   * - ``u_defect_fix.u_defect_list.u_bank0.u_macro``
     - ``u_defect_fix.u_defect_list.pointer[0]``
     - ``clk_core``
     - +34.8
     - SRAM access and 14 cells

On route 15's base the same five lead, at +20.4, +21.0, +21.3, +22.1 and
+34.7 ps. What would be tried next is unchanged from route 13: a later clock to the
pointer registers' leaf, within the 66.1 ps of skew at SS, then sizing the
compare chain; registering the macro output needs an RTL change.

The worst hold paths in ``shift`` at FF on route 15's ECO 1 are all scan
links; no port-fed path is among them any more:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Limited by
   * - ``u_defect_fix.u_pixel_even.upper_outer[0][2]``
     - ``u_pixel_unpack.out_data[12]``
     - +5.1
     - a link across two clock regions, two hold buffers
   * - ``u_defect_fix.u_pixel_odd.listed_3``
     - ``u_column_gain.sof_stages[5]``
     - +5.6
     - a link across two clock regions, three hold buffers
   * - ``u_defect_fix.u_pixel_even.second_middle[0][15]``
     - ``u_pixel_unpack.out_data[7]``
     - +5.7
     - a link across two clock regions, one hold buffer
   * - ``u_demosaic.site_half[0][11]``
     - ``u_demosaic.site_quarter[0][11]``
     - +5.7
     - a bare link between two leaves of one region
   * - ``u_demosaic.site_half[0][4]``
     - ``u_demosaic.site_quarter[0][4]``
     - +6.1
     - a bare link between two leaves of one region

All five are scan links. The routed shift session's threshold-voltage swap
keeps every link above its 5 ps margin on OpenROAD's extraction, and
sign-off reads these at +5.1 to +6.1 ps. What would be tried next is a
larger margin for that swap, which changes the launching register's flavour
and adds no cell. The four ``vid_ready`` paths, now at
+14.9 to +16.4 ps on the ECO, still have +0.03 to +2.2 ps on the base, whose
flow keeps the whole ``vid_ready`` net off its repairs: the buffer of ECO 1
belongs in the base flow too, as a repair of those four gate inputs alone.
On route 15's base the worst shift hold paths at FF are those four
(+0.03, +0.6, +2.0 and +2.2 ps) and then the link from
``u_defect_fix.u_pixel_even.upper_outer[0][2]`` at +5.1 ps.

