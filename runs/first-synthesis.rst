First synthesis and the choice of GRAD_DIRS
===========================================

The full-size RTL was synthesised flat with the project flow (Yosys with
``read_slang``, ASAP7 LVT and RVT, ABC's delay script, flip-flops mapped to
``DFFHQN``) on the RTL of commit ``92056e9`` with the link-side changes that
followed it. Every unit is at its planned size and all 18 macros are
instantiated.

.. list-table:: Flat synthesis
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, macros and ties included
     - 41,421
   * - Flip-flops
     - 6,638
   * - Cell area, before scan
     - 5,373 um2
   * - Scan flip-flop area added
     - 484 um2
   * - Macro area
     - 42,610 um2

Flat synthesis gives generated cells no unit name, so the split by unit below
comes from each unit synthesised alone with the same libraries at the slow
corner, without buffering, and from the flip-flop names in the flat netlist.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells alone
     - Flip-flops in the flat netlist
     - Plan
   * - ``demosaic`` (GRAD_DIRS 4 / 3 / 2)
     - 9,547 / 8,944 / 8,262
     - 1,687
     - 20,000
   * - ``defect_fix`` with its list and window
     - 7,130
     - 1,394
     - 12,000
   * - ``link_deframer``
     - 7,007
     - 1,565
     - 6,000
   * - ``pixel_unpack``
     - 4,121
     - 602
     - 1,500
   * - ``column_gain``
     - 2,805
     - 498
     - 2,500
   * - ``video_out`` and ``pipe_control``
     - 2,104
     - 392
     - 2,500
   * - ``apb_regs``
     - 1,651
     - 302
     - 3,000
   * - ``cdc_fifo``
     - 842
     - 224
     - 1,200

The logic is smaller than the plan's estimate, mostly in the demosaic, whose
six green estimates share their adders between the two pixels of a pair.
The placed design held 45,577 components, taps and placement buffers
included, so the clock tree, hold buffers and repair are expected to bring it
near 50,000. Fewer gradient directions would only move the count further
from the plan, so ``GRAD_DIRS`` stays at 4.
