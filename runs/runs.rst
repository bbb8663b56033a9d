Runs
====

Each row is one run of the flow on the full design, at the slow corner in
mode ``func``, with placement parasitics and ideal clocks up to placement and
the sign-off command's extracted timing for routed runs. Setup figures are for ``clk_core``. Runs whose record decided
something have a page of their own. runs/signoff.csv holds the figures of
the run of record, written by the sign-off command's ``--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells / utilization
     - Record
   * - place-noabc
     - ``92056e9`` and link-side edits
     - placement
     - -141.8 ps
     - -14.6 ns
     - not run
     - not run
     - not run
     - 39,864 synthesised
     - :doc:`placement-trial`
   * - place-abc
     - the same
     - placement
     - -137.9 ps
     - -10.9 ns
     - not run
     - not run
     - not run
     - 40,041 synthesised
     - :doc:`placement-trial`
   * - place-flow
     - ``61a87fa`` and the first timing edits
     - placement
     - -68.1 ps
     - -3.5 ns
     - not run
     - not run
     - not run
     - 41,421 synthesised, 45,577 placed, 54.14%
     - :doc:`first-synthesis`
   * - ci-1a8dc45
     - ``1a8dc45``
     - placement (CI on a clean checkout)
     - -51.4 ps
     - -0.55 ns
     - not run
     - not run
     - not run
     - 40,031 placed, 5,635 taps, 54.0%
     - :doc:`placement-trial`
   * - ci-65c920c
     - ``65c920c`` (scan chains stitched)
     - placement (CI on a clean checkout)
     - -135.7 ps
     - -1.03 ns
     - not run
     - not run
     - not run
     - 54.0%
     - :doc:`placement-trial`
   * - ci-4a73d0f
     - ``4a73d0f`` (scan chains stitched, CRC as XOR trees)
     - placement (CI on a clean checkout)
     - -1.4 ps
     - -1.4 ps
     - not run
     - not run
     - not run
     - 43,885 synthesised, 41,398 placed, 5,647 taps, 54.0%
     - :doc:`placement-trial`
   * - route-1
     - ``074af32``, flow of ``e98fe27``
     - GDS and a whole sign-off run
     - +14.9 ps
     - 0
     - +8.7 ps in ``func`` (FF), -55.2 ps removal in ``shift``
     - 0
     - 2 router markers, 0 in the GDS deck
     - 46,869 placed, 54.6%
     - :doc:`full-pass`
   * - route-2
     - ``074af32``, flow of ``eea086f``
     - GDS, sign-off run stopped
     - not read
     - not read
     - not read
     - 0
     - 0 router markers
     - not read
     - :doc:`full-pass`
   * - route-3
     - ``074af32``, flow of ``c1715bf``
     - GDS and the whole sign-off run
     - +25.5 ps
     - 0
     - +12.3 ps in ``func`` (FF), -41.5 ps removal in ``shift``
     - 0
     - 0 router markers, 0 in the GDS deck
     - 46,952 placed, 54.6%
     - :doc:`full-pass`
   * - grid-trial
     - route 3's final database with the grid of ``b3397a8``
     - the sign-off ``ir`` group only
     - not run
     - not run
     - not run
     - 0 at global route on route 3's tree
     - not run
     - route 3's
     - :doc:`ir-grid`
   * - eco-trial
     - route 3's routed database, shift hold ECO with a 60 ps bound
     - full reroute, OpenROAD extraction
     - -52.7 ps
     - not read
     - +4.9 ps in ``func``, +1.2 ps in ``shift``
     - 0
     - 0 router markers
     - 5,283 hold buffers
     - :doc:`shift-hold`
   * - route-4
     - ``074af32``, flow of ``b0ac37e``, one ``make signoff`` from a clean
       checkout
     - GDS, the whole sign-off run of record (runs/signoff.csv) and the own
       checks
     - +16.3 ps
     - 0
     - +5.1 ps in ``func`` (FF), +1.1 ps in ``shift`` (FF)
     - 0
     - 26,757 sign-off routing and 36,121 deck violations after the ECO's
       reroute
     - 47,180 placed, 54.6%
     - :doc:`route-4`
   * - route-5
     - ``074af32``, flow of ``497ab31``, ``make signoff`` from a clean
       checkout
     - routed, stopped in the ECO's reroute
     - +17.0 ps (OpenROAD extraction)
     - 0
     - +3.1 ps in ``func``, -2.7 ps in ``shift`` (FF)
     - 0
     - 0 router markers before the ECO
     - 5,319 hold buffers
     - :doc:`route-4`
   * - margin-trial
     - route 5's tree (``4_1_cts.odb``), shift repair with 30 and 40 ps of
       margin in place of 20
     - the tree stage's shift session only
     - not run
     - not run
     - +16.8 ps in ``shift`` (FF) at 30 ps, held by the nets kept for
       ``func``; not reached at 40 ps
     - not run
     - not run
     - 10,450 hold buffers at 30 ps (5,473 added); at 40 ps the repair
       stopped at its buffer limit (RSZ-0060) after adding 10,483; 5,144 at
       20 ps
     - :doc:`shift-hold`
   * - swap-trial
     - route 5's routed database, the threshold-voltage swap of ``578a11a``
     - both routed sessions, OpenROAD extraction
     - +17.0 ps
     - 0
     - +5.8 ps in ``func``, +0.7 ps in ``shift`` (FF); sign-off read
       -3.5 ps in ``shift``, from another reference register
     - 0
     - no wire changed; sign-off's routing check and the GDS comparison
       failed on the router's patches, dropped by the extraction
     - six cells swapped, 5,319 hold buffers
     - :doc:`shift-hold`
   * - route-6
     - ``074af32``, flow of ``c5e96c8``, one ``make signoff`` from a clean
       checkout
     - GDS, the whole sign-off run and the own checks
     - +19.5 ps
     - 0
     - +11.7 ps in ``func`` (FF), +2.4 ps in ``shift`` (FF)
     - 0
     - 0 router markers; sign-off's routing, deck and GDS checks passed the
       layout
     - 47,423 placed, 54.6%
     - :doc:`route-6`
   * - route-7
     - ``074af32``, flow of ``c736575``, one ``make signoff`` from a clean
       checkout
     - GDS, the whole sign-off run and the own checks
     - +19.7 ps
     - 0
     - +13.5 ps in ``func`` (FF), +3.2 ps in ``shift`` (FF)
     - 0
     - 0 router markers; sign-off's routing, DRC and LVS passed
     - 47,437 placed, 54.6%
     - :doc:`route-7`
   * - route-8
     - ``074af32``, flow of ``c736575``, bench of ``670d7d4``, one
       ``make signoff`` from a clean checkout
     - GDS, the whole sign-off run of record (runs/signoff.csv) and the own
       checks; the database repeats route 7's exactly
     - +19.7 ps
     - 0
     - +13.5 ps in ``func`` (FF), +3.2 ps in ``shift`` (FF)
     - 0
     - 0 router markers; sign-off's routing, DRC and LVS passed
     - 47,437 placed, 54.6%
     - :doc:`route-8`
   * - route-9
     - ``074af32``, flow of ``c736575``, one ``make signoff`` of
       ``f7f9c04`` from a clean checkout
     - the base's GDS, its whole sign-off run of record and the own checks;
       figures equal route 8's
     - +19.7 ps
     - 0
     - +13.5 ps in ``func`` (FF), +3.2 ps in ``shift`` (FF)
     - 0
     - 0 router markers; sign-off's routing, DRC and LVS passed
     - 47,437 placed, 54.6%
     - :doc:`eco-1`
   * - eco-1 first layout
     - revision 2 by eco/ of ``bd6ca25``, on the base of ``a15635d``
     - ECO GDS and a sign-off run
     - +19.9 ps
     - 0
     - +13.5 ps in ``func`` (FF), +2.7 ps in ``shift`` (FF)
     - 0
     - 0 router markers; placement, LVS and DRC failed on overlapping
       fillers, ``ID`` read revision 0
     - 47,520 placed, 54.7%
     - :doc:`eco-1`
   * - eco-1, route 9
     - revision 2 by eco/ of ``f7f9c04``, in route 9
     - ECO GDS, its whole sign-off run of record and the own checks
     - +19.9 ps
     - 0
     - +13.5 ps in ``func`` (FF), +2.9 ps in ``shift`` (FF)
     - 0
     - 0 router markers; sign-off's routing, DRC and LVS passed
     - 47,529 placed, 54.7%
     - :doc:`eco-1`
   * - route-10
     - ``074af32``, flow of ``c736575``, one ``make signoff`` of
       ``2d2c2cf`` from a clean checkout
     - the base's GDS, its whole sign-off run and the own checks; figures
       equal route 9's
     - +19.7 ps
     - 0
     - +13.5 ps in ``func`` (FF), +3.2 ps in ``shift`` (FF)
     - 0
     - 0 router markers; sign-off's routing, DRC and LVS passed
     - 47,437 placed, 54.6%
     - :doc:`eco-1`
   * - eco-1, route 10
     - revision 2 by eco/ of ``2d2c2cf``, in route 10
     - ECO GDS; its sign-off run was killed for lack of memory, with two
       release runs beside it, and its views failed for want of that run
     - not judged in the run (the release run beside it: +19.9 ps)
     - not judged
     - not judged in the run
     - 0
     - 0 router markers; the release run's routing, DRC and LVS passed
     - 47,529 placed, 54.7%
     - :doc:`eco-1`
   * - route-11
     - ``074af32``, flow of ``c736575``, one ``make signoff`` of
       ``c772c08`` from a clean checkout
     - the base's GDS, its whole sign-off run of record and the own checks;
       figures equal route 9's
     - +19.7 ps
     - 0
     - +13.5 ps in ``func`` (FF), +3.2 ps in ``shift`` (FF)
     - 0
     - 0 router markers; sign-off's routing, DRC and LVS passed
     - 47,437 placed, 54.6%
     - :doc:`eco-1`
   * - eco-1, route 11
     - revision 2 by eco/ of ``c772c08``, in route 11
     - ECO GDS, its whole sign-off run of record and the own checks
     - +19.9 ps
     - 0
     - +13.5 ps in ``func`` (FF), +2.9 ps in ``shift`` (FF)
     - 0
     - 0 router markers; sign-off's routing, DRC and LVS passed
     - 47,529 placed, 54.7%
     - :doc:`eco-1`
   * - trial-18a
     - ``074af32``, flow with ``scan_en`` held at 0 in its constraints
     - clock tree
     - +10.8 ps
     - 0
     - +19.7 ps in ``func`` after the repair (estimate)
     - not run
     - not run
     - 5,393 func hold buffers, 4,977 of them on links
     - :doc:`release-1.2`
   * - route-16
     - ``074af32`` with ECO 1's patch, the 1.1 GHz grade, flow of
       ``0bdb05f`` by hand
     - the grade to GDS, flow timing only
     - -139.4 ps on the flow's extraction (line-buffer read through a
       buffer at the core's edge)
     - not read
     - +6.7 ps ``func``, +5.6 ps ``shift`` (FF, flow)
     - not read
     - not run
     - 43,938 synthesized
     - :doc:`grade-1100`
   * - route-17
     - the same, with buffers moved back to their nets
     - the grade to GDS, its sign-off run and own checks
     - +8.8 ps
     - 0
     - -5.5 ps in ``shift`` at FF (``scan_in[4]``)
     - 0
     - routing, DRC and LVS passed
     - 43,647, 8.4% of links buffered
     - :doc:`grade-1100`
   * - route-18
     - the same, with the grade's margins (``719e3d2``)
     - the grade to GDS, its sign-off run and own checks
     - +25.6 ps
     - 0
     - +6.2 ps (FF, both modes)
     - 0
     - routing, DRC and LVS passed; one pin over the slew limit; 85.0 ps
       of ``clk_core`` skew at SS
     - 44,287, 8.4% of links buffered
     - :doc:`grade-1100`
   * - route-19
     - ``074af32``, the base and ECO 1 with the flag buffer, by hand
     - the base and ECO 1 to GDS, both sign-off runs and own checks
     - +21.1 ps (base)
     - 0
     - +5.1 ps (FF, both modes, base)
     - not read
     - routing, DRC and LVS passed on both; OPEN on the tool rows only
     - base 43,370, ECO 43,462; 8.0% of links buffered
     - :doc:`grade-1100`
   * - route-20
     - ``074af32`` with ECO 1's patch, the grade with inner clock buffers
       moved and a 30% slew margin after global routing (``c35ca55``),
       from route 18's placement
     - the grade to GDS; sign-off's timing, electrical, clock, power and
       IR groups, the clock report and the figures
     - +26.6 ps
     - 0
     - +5.0 ps (FF, both modes)
     - 0
     - not run; slew, clock and IR groups passed; 52.1 ps of ``clk_core``
       skew at SS
     - 44,050, 7.8% of links buffered
     - :doc:`grade-1100`
   * - route-21
     - ``074af32`` (and ECO 1's patch), the run of record of release 1.3
       (``c35ca55``)
     - the base, the grade and ECO 1 to GDS, three sign-off runs and own
       checks
     - +21.1 ps (base), +26.6 ps (grade, 909 ps)
     - 0
     - +5.1 ps (base), +5.0 ps (grade) (FF, both modes)
     - 0
     - routing, DRC and LVS passed on all three; OPEN on the tool rows only
     - base 43,370, grade 44,050, ECO 43,462
     - :doc:`grade-1100`
   * - route-22
     - ``074af32`` with ECO 1's patch, the grade with spare cells
       (``8de389c`` and the spare scripts then in the work tree)
     - the grade to GDS, its sign-off run and own checks
     - +25.5 ps
     - 0
     - +5.0 ps (FF, both modes)
     - 0
     - routing, DRC and LVS passed; spares' supplies open (``grid``,
       ``ir``); one ``pclk`` leaf over the 60 ps clock slew bar (80.4 ps)
     - 44,332 with 405 spares, 7.7% of links buffered
     - :doc:`spare-cells`
   * - route-23
     - ``074af32`` with ECO 1's patch, the grade with spare cells
       (``16e7ced``)
     - the grade to GDS, its sign-off run and own checks
     - +23.3 ps
     - 0
     - +5.8 ps (FF, both modes)
     - 0
     - routing, DRC and LVS passed; OPEN on the tool row only; every own
       check passed
     - 44,318 with 405 spares
     - :doc:`spare-cells`
   * - route-24
     - revision 3, ECO 2 on route 23 with the ECO 2 scripts of 18:27 UTC
       (before their commit)
     - ECO 2 to GDS, its sign-off run and own checks
     - +23.3 ps
     - 0
     - +5.8 ps (FF, both modes)
     - 0
     - LVS passed, ``frozen`` passed with V5 to M9 unchanged; 20 spacing
       misses in ``routing`` and ``drc``; one ``gatesim`` run failed
     - 44,318, 25 spares in use
     - :doc:`spare-cells`
   * - route-25
     - revision 3, ECO 2 on route 23 with the rule check and keep-outs
       (before ``0adb251``)
     - ECO 2's splice, check and second routing; stopped with FLW 987
     - not timed
     - not timed
     - not timed
     - 0
     - 26 new router violations on touched nets at the first check
     - 44,318, 25 spares in use
     - :doc:`spare-cells`
   * - route-26
     - revision 3, ECO 2 on route 23, keep-outs dropped at pins, two checks
       (before ``0adb251``)
     - ECO 2's second check; stopped on a script error
     - not timed
     - not timed
     - not timed
     - 0
     - 26, then 6 new router violations on touched nets
     - 44,318, 25 spares in use
     - :doc:`spare-cells`
   * - route-27
     - revision 3, ECO 2 of ``0adb251`` on route 23, three threads
     - ECO 2 to GDS, without sign-off
     - +211.7 ps on the patch paths (SS)
     - not read
     - +69.5 ps on the patch paths (FF)
     - 0
     - 26, 6, 3, then 2 new router violations on touched nets
     - 44,318, 25 spares in use
     - :doc:`spare-cells`
   * - route-28
     - revisions 1 to 3 before the repairs; one ``make signoff`` of
       ``0adb251`` from a clean checkout
     - the base, ECO 1, the grade and ECO 2 to GDS, each with its sign-off
       run; its records did not land, because the machine was replaced
       first, and these figures come from the session's reading of its
       reports
     - +21.1 ps (base), +21.3 ps (ECO 1), +23.3 ps (grade)
     - 0
     - ECO 1 +4.9 ps, grade +5.8 ps (FF)
     - 0
     - ECO 2 failed ``routing`` and ``drc`` on two M2 corner-spacing
       violations at spare cell pins; the rest passed
     - base 43,370, ECO 1 43,462, grade 44,318 (405 spares)
     - none
   * - route-29
     - revision 2 (1.0 GHz) and revision 3 (grade) of ``3613dbb``, with the
       repairs of the EOF forms, the table response and the APB reset;
       sign-off of ``97b9bae``
     - both configurations to GDS, both sign-off runs and own checks; the 1.0 GHz
       hold ECO placed 15 buffers and was stopped in detailed routing;
       superseded by route 30 before release
     - +16.5 ps (1.0 GHz), +26.2 ps (grade)
     - 0
     - 1.0 GHz -2.6 ps at FF in both modes (three scan links); grade
       +5.9 ps (FF)
     - 0
     - 0 router markers; routing, DRC and LVS passed on both; the grade
       failed ``clocks`` on 14 clock pins at 63.6 ps of slew at TT (bar 60)
     - 1.0 GHz 43,174, 54.3%; grade 44,168, 54.4%
     - :doc:`release-1.4`
   * - route-30
     - revision 2 of ``e0e6be9`` (all five repairs); flow of ``e0e6be9`` to
       placement and of ``9e32d56`` from the clock tree; sign-off of
       ``75f5a96``
     - the 1.0 GHz block to GDS with its sign-off run; the grade to its
       clock tree, its detailed routing killed for memory at 40%; its
       databases were lost with the machine
     - +14.2 ps (1.0 GHz)
     - 0
     - +6.4 ps in both modes (FF)
     - not read
     - routing, DRC and LVS passed; sign-off failed ``rtl`` alone
     - 43,206, 54.3%; 571 of 7,379 links buffered (7.7%)
     - :doc:`release-1.4`
   * - route-31
     - revision 2 (1.0 GHz) and revision 3 (grade) of ``3cf1ad6``; one
       ``make signoff`` of ``3cf1ad6`` from a clean checkout, the run of
       record of release 1.4
     - both configurations to GDS, both sign-off runs and own checks
     - +14.2 ps (1.0 GHz), +29.6 ps (grade)
     - 0
     - 1.0 GHz +6.4 ps, grade +6.1 ps, in both modes (FF)
     - 0
     - 0 router violations; routing, DRC and LVS passed on both; ``SIGNOFF OPEN`` on ``rtl`` alone
     - 1.0 GHz 43,206, 54.3%; grade 44,203, 54.5%
     - :doc:`release-1.4`
   * - trial-18b
     - ``074af32``, flow with the ``SI`` hold false path, links at 10 ps,
       then at 12 ps with the port links among the other ends
     - clock tree
     - +10.8 ps
     - 0
     - +10.6 ps in ``func`` and ``shift`` (FF, estimate)
     - not run
     - not run
     - 43,810 placed, 640 of 7,359 links buffered (8.7%)
     - :doc:`release-1.2`
   * - route-12
     - ``074af32``, one ``make signoff`` of ``63ba565`` from a clean
       checkout, with ``scan_en`` held at 0 in the flow
     - the base's GDS and part of its sign-off run, stopped
     - +13.8 ps
     - 0
     - +5.2 ps in ``func`` and ``shift`` (FF)
     - 0
     - not judged; slew failed on the scan enable tree (826 ps) and on 59
       clock pins (122 ps)
     - 640 of 7,359 links buffered
     - :doc:`release-1.2`
   * - route-13
     - ``074af32``, one ``make signoff`` of ``81dcd5e`` from a clean
       checkout
     - the base's GDS, its whole sign-off run and the own checks; ECO 1
       failed in routing (DRT-1231)
     - +22.3 ps
     - 0
     - +5.0 ps in ``func`` (FF), +0.9 ps in ``shift`` (FF)
     - 0
     - 0 router markers; sign-off's routing, DRC and LVS passed; slew failed
       on one net (357 ps)
     - 43,366 placed, 54.3%, 588 of 7,359 links buffered (8.0%)
     - :doc:`release-1.2`
   * - trial-18c
     - ``074af32``, route 13's clock tree database, global and detailed
       routing with ``f7cee7e``, without the routed hold sessions
     - detailed routing, then sign-off's ``parasitics``, ``electrical`` and
       ``slack`` groups only
     - +20.4 ps
     - 0
     - +0.2 ps in ``func`` (FF, a link), +0.03 ps in ``shift`` (FF,
       ``vid_ready``)
     - 0
     - not run; ``electrical`` passed
     - not counted
     - :doc:`release-1.2`
   * - trial-19a
     - ``074af32``, ECO 1 of ``9b5853a`` alone on route 13's base
     - ECO 1's first routing round, stopped after 11 minutes for memory
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not counted
     - :doc:`release-1.2`
   * - route-14
     - ``074af32``, one ``make signoff`` of ``9b5853a`` from a clean
       checkout
     - the base and ECO 1 to GDS, both sign-off runs and the own checks
     - +20.4 ps (base), +20.6 ps (ECO)
     - 0
     - base +0.03 ps, ECO -0.19 ps in ``shift`` (FF, ``vid_ready``)
     - 0
     - 0 router markers; routing, DRC and LVS passed on both
     - base 43,367, ECO 43,459; 588 of 7,359 and 589 of 7,362 links
       buffered (8.0%)
     - :doc:`release-1.2`
   * - route-15
     - ``074af32``, one ``make signoff`` of ``c092e05`` from a clean
       checkout; the run of record of release 1.2 (commit ``80c2fd6``)
     - the base and ECO 1 to GDS, both sign-off runs and the own checks,
       then both release runs
     - +20.4 ps (base), +20.6 ps (ECO)
     - 0
     - base +0.03 ps, ECO +5.1 ps in ``shift`` (FF)
     - 0
     - 0 router markers; routing, DRC and LVS passed on both
     - base 43,367, ECO 43,460, 54.3%; 588 of 7,359 and 589 of 7,362 links
       buffered (8.0%)
     - :doc:`release-1.2`

Run times and CI
----------------

With eight threads (``FLOW_CORES``), route 15's whole ``make signoff``
took 2 h 14 min, 53 minutes of it in the base flow, on an earlier machine of
the same kind (15 cores, 47 GB). Route
11's took 3 h 28 min. Start no other sign-off run beside a whole
``make signoff`` while a detailed route runs in it, because two of them
beside it exhaust the machine's 47 GB (route 10). A detailed route takes
about 23 GB: route 30's grade routing was killed for memory beside a
sign-off run on five jobs and a CI run. Route 15's release runs
ran on four jobs each once ECO 1's routing had ended. Route 31's whole ``make signoff`` of both configurations took 5 h 50 min with eight threads on this machine.

``make ci`` runs its two parts side by side. Its times:

.. list-table::
   :header-rows: 1

   * - Commit
     - Conditions
     - Time
   * - ``ebe68ef``
     - clean checkout with an empty home folder, alone on the machine (the
       commits after it change records and documents only)
     - 24 min 14 s
   * - ``3cf1ad6``
     - CI's own run of ``.ci/run`` when the commit landed
     - 23 min 48 s
   * - ``75f5a96``
     - CI's own run of ``.ci/run`` when the commit landed
     - 21 min 34 s
   * - ``75f5a96``
     - clean checkout with an empty home folder, ``SIGNOFF_CORES=2`` at
       the lowest priority, beside a sign-off run on five jobs and the
       grade's detailed routing on eight threads (which the kernel then
       killed for memory)
     - 27 min 52 s
   * - ``a0da7ff``
     - clean checkout with an empty home folder, beside the end of the
       grade's own checks (the commits after it change records and
       documents only)
     - 10 min 17 s
   * - ``0bdb05f``
     - clean checkout with an empty home folder, beside a detailed route on
       eight threads
     - 11 min 6 s
   * - ``3e0c9d1``
     - clean checkout with an empty home folder, beside a sign-off run on
       four jobs (the commits after it change records and documents only)
     - 10 min 49 s
   * - ``f7cee7e``
     - clean checkout, beside a detailed route on eight threads
     - 10 min 12 s
   * - ``63ba565``
     - clean checkout, beside a whole flow run
     - 11 min 26 s
   * - ``e878c5c``
     - clean checkout, alone on this machine, with the same checks run one
       after the other
     - 21 min 36 s, over the 20 minutes that CI aims at

Both failure paths of ``make ci`` were seen to fail once, with a target that
does not exist in each part.
