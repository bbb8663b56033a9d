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
