Daroca-ISP release notes
========================

Release 1.1
-----------

Release 1.1 is commit ``f4e079e``, which records route 11: the block at revision 2, made by ECO 1
on the routed base of release 1.0's frozen RTL. Its run of record is route
11, one ``make signoff`` from a clean checkout of commit ``c772c08`` with
``--record`` and eight threads, started with ``build/`` empty. That run
builds the base (revision 1) from the frozen RTL and scripts, applies ECO 1
to the base's routed database, and runs the sign-off command and the own
checks on both layouts (runs/eco-1.rst). It ended with exit 0. The release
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
``tool:`` open (signoff/pending): ``rtl`` on both configurations, and
``equiv`` of ECO 1 against the resynthesized patched RTL. Every own check
passed on both layouts: the scan shift simulation, the scan enable reach,
the clock report, the figures, the hand-off views with their read-back, and
the four-state check, each with its bad case failing as it must. The
release bar, ``signoff run --release`` on each configuration, requires that
nothing be open and failed on both:

.. code-block:: text

   SIGNOFF FAIL daroca_isp (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL daroca_isp_eco1 (not signed off): 29 passed; failed: equiv, rtl; not applicable: antenna, levels, faults

The release runs were made on route 10's databases (one ``make signoff`` of
``2d2c2cf``, whose ECO sign-off run was killed for lack of memory while they
ran beside it). DEF files written from route 10's and route 11's final
databases are byte-identical, for the base and for ECO 1; route 9's
databases gave the same two verdicts.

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

Timing in both modes
~~~~~~~~~~~~~~~~~~~~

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
   * - Static IR drop, at most 3% per rail
     - 2.34% on VDD (14.8 mV), 2.01% on VSS (12.7 mV)
     - 2.34% on VDD, 2.01% on VSS
   * - Power in the workload
     - 72.0 mW
     - 72.0 mW

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

The release is the repository at its commit: the frozen RTL and its bench,
the ECO's patches and scripts in eco/, both sign-off configurations, the
documents, and the views that ``make views`` builds from the ECO's database
(GDS, LEF, Liberty for both modes at SS, TT and FF, netlists, SPEF and
stand-alone SDC), which ``make views-check`` reads back. The integration
guide gives the pins, budgets and clocks, which revision 2 leaves unchanged.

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
   * - Thin margins
     - shift hold +2.9 ps at FF (ECO 1), ``clk_core`` insertion 335.7
       of 350 ps and skew 71.6 of 80 ps at SS
     - a change to the flow can move them
   * - Sampled DRC, LVS of metal only, SRAM models
     - 196 of 980 windows a draw
     - the kit's deck and typical-only macro views; power, IR drop and
       macro paths are estimates
   * - Scan-link hold buffers
     - 4,580 of 7,343 links buffered
     - the 20 ps margin of the repair after the clock tree; recovering them
       is a later job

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
