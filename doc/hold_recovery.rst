Scan link hold recovery
=======================

Release 1.1 carries 5,613 hold buffers in the base layout, and 4,885 of them
sit on scan chain links. 4,582 of the 7,359 links (62.3%) have at least one.
A link is the scan input (``SI``) of a scan flip-flop, driven by the previous
register's ``QN`` or by a scan input port's buffer. The links are timed only in
``shift``, yet the buffers switch in ``func`` with every toggle of the register
that drives them. This plan takes them off while every target of the
specification stays met, and is the basis of release 1.2. The figures below
come from route 11, the run of record of release 1.1, and were read from its
final database with ``make figures`` and ``make link-hold`` and from its
sign-off power report.

Cause
-----

The func repair after the clock tree ran on ``constraints/flow.sdc`` with a
hold margin of 20 ps (``HOLD_SLACK_MARGIN``) and timed the links as well.
Those constraints left ``scan_en`` free for that purpose, but the library's
``SI`` hold check carries no condition on ``SE``, so the links are timed in
``func`` whatever ``scan_en`` is. A bare link between neighbours has about
19 ps of hold slack at FF (the median of route 11's links with their buffers
taken off is 18.8 ps on the placement estimate), so nearly every lightly
loaded link got a buffer, and most of those buffers buy margin, not a met
check. The shift repair that followed used the same 20 ps.

Route 11's hold buffers, by the pins that they end on:

.. list-table::
   :header-rows: 1

   * - Pin class
     - Buffers
     - Cell area (um2)
     - Power at ``workload`` (mW)
   * - Scan input only
     - 4,739
     - 345.5
     - 0.220
   * - Scan input and another class
     - 146
     - 10.6
     - 0.007
   * - Data input
     - 109
     - 7.9
     - 0.002
   * - Reset
     - 4
     - 0.3
     - 0.000
   * - Memory input
     - 56
     - 4.1
     - 0.015
   * - Output port
     - 0
     - 0
     - 0
   * - Other logic input only
     - 559
     - 40.8
     - 0.020
   * - All
     - 5,613
     - 409.2
     - 0.264

Every hold buffer is a ``BUFx2_ASAP7_75t_R`` (0.0729 um2). The power is the
sign-off power check's own per-instance figure at the SS corner with the
``workload`` activity. Of the 0.220 mW of the scan-only buffers, 0.156 mW is
internal, 0.060 mW switching and 0.005 mW leakage.

Change
------

The change is in the flow's constraints and hold repair only. The RTL stays
frozen at ``074af32``, and synthesis and its netlist stay as they are (43,720
cells, the same netlist as route 11's apart from source paths).

1. ``constraints/flow.sdc`` sets a hold false path to every ``SI`` pin, so
   the func repairs after the clock tree and after global routing no longer
   time the links. Holding ``scan_en`` at 0 would not be enough, because the
   library's ``SI`` hold check carries no condition on ``SE`` and the links
   stay timed in ``func``. It would also hide the scan enable tree from the
   flow's design repair, so the flow's constraints keep ``scan_en`` free as
   before (route 12 held it at 0 and left shift slews of up to 826 ps on that
   tree). The false path is true in ``func``, because every ``SE`` pin
   reaches ``scan_en`` through buffers only (``make scan-enable-check``) and
   no ``SI`` value is captured there. Sign-off reads
   ``constraints/func.sdc`` without it and still times the links in
   ``func``, on the same clock tree as in ``shift``, so the link slack at
   sign-off is nearly the same in both modes.
2. The shift repair after the clock tree runs in two sessions. The first
   repairs the links between registers only, with a margin of 12 ps and no
   net kept off, because a buffer in front of an ``SI`` pin delays no func
   path. Links between two clock branches (below different regional gates
   or trunk taps) get 18 ps, because routing moves one branch's arrival
   against another's. On route 29 three such links fell from +12 ps after
   the tree to -2.6 ps at sign-off, while 253 of the 7,363 links cross
   branches. A margin of 18 ps on every link put 3,168 buffers on scan
   inputs, against 751 at 12 ps, so it is kept to those links. The second repairs every other end with the flow's 20 ps, keeps off
   the nets with less than 150 ps of func setup slack as before, and takes
   the links from the scan input ports, which count 20 ps more as every input
   port does.
3. The func margin on data paths stays at 20 ps. On route 11 the worst func
   hold slack at FF of a data path (``D`` pin) was +14.2 ps at sign-off after
   the 20 ps repair target, and the +13.5 ps worst of the mode was a link, so
   no report shows that a smaller margin would hold.
4. The timing repair after global routing removes no buffer. No slew repair
   follows it, and on route 13 it removed one buffer and left a net of 137
   loads whose routed slew failed sign-off (357 ps at SS against 320 ps).
5. ECO 1 is applied unchanged. Its new links are still buffered where the
   placement estimate leaves them under 20 ps.

Link margin
-----------

The link margin comes from the correlation of link hold slack at FF in
``shift`` between the flow's placement estimate and sign-off's extraction,
both on route 11's final database. ``make link-hold`` writes the slack of
every link three ways (the estimate, the estimate with the link's hold
buffers taken off, and sign-off's extraction), and
``scripts/link_hold_compare.py`` gives the tables below. The change is
sign-off's slack less the estimate's. A link's source is a register on the
same clock leaf net, one on another leaf net, or another cell (the scan input
ports' buffers and three func buffers).

.. list-table::
   :header-rows: 1

   * - Source
     - Estimated slack (ps)
     - Links
     - Median change (ps)
     - 1st percentile (ps)
     - Worst (ps)
   * - same leaf
     - 19 to 22
     - 858
     - -0.14
     - -2.15
     - -5.43
   * - same leaf
     - 22 to 25
     - 658
     - -0.24
     - -2.74
     - -5.03
   * - same leaf
     - 25 to 30
     - 1,136
     - -0.37
     - -2.99
     - -5.30
   * - same leaf
     - 30 to 40
     - 2,397
     - -0.30
     - -3.26
     - -9.17
   * - same leaf
     - 40 and more
     - 70
     - -0.48
     - -12.52
     - -12.52
   * - other leaf
     - 19 to 22
     - 163
     - -0.19
     - -4.88
     - -5.87
   * - other leaf
     - 22 to 25
     - 337
     - -0.10
     - -6.80
     - -9.14
   * - other leaf
     - 25 to 30
     - 837
     - -0.15
     - -6.30
     - -8.85
   * - other leaf
     - 30 to 40
     - 857
     - -0.16
     - -7.26
     - -19.15
   * - other leaf
     - 40 and more
     - 27
     - -1.58
     - -10.33
     - -10.33
   * - other
     - 25 to 30
     - 1
     - -16.18
     - -16.18
     - -16.18
   * - other
     - 30 to 40
     - 4
     - -8.30
     - -16.44
     - -16.44
   * - other
     - 40 and more
     - 14
     - -14.87
     - -36.76
     - -36.76
   * - all
     - 19 to 22
     - 1,021
     - -0.15
     - -3.59
     - -5.87
   * - all
     - 22 to 25
     - 995
     - -0.21
     - -5.15
     - -9.14
   * - all
     - 25 to 30
     - 1,974
     - -0.32
     - -5.19
     - -16.18
   * - all
     - 30 to 40
     - 3,258
     - -0.29
     - -5.70
     - -19.15
   * - all
     - 40 and more
     - 111
     - -0.82
     - -31.63
     - -36.76

Links between registers on the same leaf lose little, at worst 5.4 ps near
the former 20 ps margin. Links across leaves lose more, because the clock
arrival of two leaves is estimated less well than that of one. Near the
margin they lose up to 9.1 ps, and one of the 2,221 lost 19.2 ps. A margin of
12 ps covers the worst loss near the margin with 3 ps to spare. After
routing, the shift and func sessions can swap the launching register from
LVT to RVT, which gains 6 to 8 ps at FF, so a link is lost only to a loss of
about 19 ps or more. That swap is barred where the register drives a net
with less than 150 ps of func setup slack. The links from the scan input
ports lost 7.5 to 36.8 ps, so they stay with the other ends at 20 ps plus
the ports' 20 ps.

With the buffers taken off, route 11's links fall under each margin as
follows.

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - Same leaf
     - Other leaf
     - Other
     - All
     - Share
   * - 0
     - 0
     - 102
     - 0
     - 102
     - 1.4%
   * - 5
     - 0
     - 170
     - 0
     - 170
     - 2.3%
   * - 8
     - 0
     - 285
     - 0
     - 285
     - 3.9%
   * - 10
     - 0
     - 383
     - 0
     - 383
     - 5.2%
   * - 12
     - 1
     - 581
     - 0
     - 582
     - 7.9%
   * - 15
     - 146
     - 1,078
     - 0
     - 1,224
     - 16.6%
   * - 20
     - 2,771
     - 1,774
     - 0
     - 4,545
     - 61.8%

Every link under 12 ps but one joins two leaves. The share at 12 ps (7.9%)
stays under the 10% bound, while 15 ps would not.

Expected result
---------------

The change was judged on a trial to the clock tree before any route
(*Runs*, trial 18b), where the func repair after the tree put 626 hold
buffers in, none of them on a link, against 4,973 on route 11. With the
12 ps link margin and the ports with the other ends, the links session
added 833 buffers on 616 links and the other session 421 more, 24 of them
on the links from the scan input ports. That makes 640 links with a buffer
(8.7%) and 1,880 hold buffers in all, against route 11's 5,438 at the same
stage. The cell area at
that stage was 6,380 um2 against 6,621 um2.

.. list-table::
   :header-rows: 1

   * - Figure (base)
     - Route 11
     - Expected
   * - Links with a hold buffer
     - 4,582 of 7,359 (62.3%)
     - about 640 (8.7%)
   * - Hold buffers on links
     - 4,885
     - about 860
   * - Hold buffers, all
     - 5,613
     - about 2,000
   * - Placed cells
     - 47,437
     - about 44,000
   * - Cell area (um2)
     - 6,647.6
     - about 6,405
   * - Power at ``workload`` (mW)
     - 72.00
     - about 71.85
   * - Link hold slack at FF after routing (ps)
     - +13.5 worst
     - about +3 worst, median about +20
   * - Hold slack at FF, ``func`` and ``shift`` (ps)
     - +13.5 and +3.2
     - about +3 in ``func`` on a link, +3 in ``shift``

The saving is about 3,600 buffers and 240 um2 of cell area, less than the
route 11 figures alone suggest, because the shift repair of the other ends
again adds about 420 buffers. Each buffer that goes saves about 43 nW at the
``workload`` activity (33 nW internal, 9 nW switching and 1 nW leakage),
since the link's own net still switches when the buffer is gone, so the block
saves about 0.15 mW. Its power stays dominated by the SRAM macros (63.2 mW of
72.0 mW). Placement utilization after the change is still above the 54.04%
starting figure, because the outline is fixed and the cells that go are
about 0.3% of the core.

The placed count falls further below the estimate of about 50,000 cells, with
the sizing parameter already at the top of its range. The design is neither
padded nor cut, and the measured count stands as the corrected plan.

Goals and checks
----------------

The expected figures are goals of the 1.0 GHz block's sign-off
configuration, rounded up slightly for the difference between the trial and
a whole run, with revision 2's cells included: ``cell_area_um2`` at most
6,430 um2 and ``power_mw`` at most 71.87 mW. The grade's goals are given in
*Speed grade at 1.1 GHz*. ``make figures`` counts the links
with a hold buffer on the final database and fails above 10% of links. Its
bad case puts a hold buffer in front of every link and must fail. A goal
that a run misses stays a listed miss with its figure and cause.

What can break, and the run or test that covers each case, is in the design
review table (*Design review*, rows H1 onwards).

Result
------

Route 13, the first whole run of the change, kept route 11's placement and
buffered 588 of 7,359 links (8.0%). Its base failed sign-off's slew check on
one net that the repair after global routing had joined, and ECO 1 did not
route. Route 14 mended both; its ECO missed shift hold at FF by 0.19 ps on
``vid_ready``, which ECO 1 now pads with one buffer.

Route 15 is release 1.2's run of record. Both configurations ended
``SIGNOFF OPEN`` with only the ``tool:`` rows open, and both goals passed.
Against the plan's expected figures (trial 18b at 12 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected
     - Route 15 base
     - Route 15 ECO 1
   * - Links with a hold buffer
     - 640 (8.7%)
     - 588 (8.0%)
     - 589 (8.0%)
   * - Hold buffers
     - about 1,880
     - 1,543
     - 1,544, and the ``vid_ready`` buffer
   * - Cell area
     - at most 6,420 um2 (goal)
     - 6,350.9 um2
     - 6,360.8 um2 (goal 6,430)
   * - Power in the workload
     - at most 71.86 mW (goal)
     - 71.81 mW
     - 71.81 mW (goal 71.87)
   * - Worst shift hold at FF after routing
     - above 0 with the routed swap
     - +0.03 ps (``vid_ready``)
     - +5.1 ps (a link)

The links set the func hold figure at every corner, as expected (+5.1 ps at
FF on both layouts). The run record *Release 1.2* gives the whole
before-and-after table and the worst paths.
