Daroca-ISP release notes
========================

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
