Functional ECO 1
================

The 1.0 GHz block is laid out from revision 2's sources (the patches below
applied to a copy), so the metal-only change that this document plans is not
part of ``make signoff`` or ``make ci``. Its stages (``make eco1``,
``make eco1-checks``) last ran at commit ``39b2b1c``, on the revision 1
layout that that commit builds.

ECO 1 adds the ordered-set spacing check to the routed block and makes it
revision 2. The behaviour is given in the *Daroca-ISP specification*
(section *Link input*, *Ordered-set spacing*) and the *Daroca-ISP interface*
(``ID`` and ``IRQ_STATUS``). Revision 1 is the RTL in rtl/ without these
patches, and it is neither built nor delivered. This document is the plan that the
ECO follows and the source of its targets.

The change
----------

An SOF that follows the last EOF by fewer than 6 ordered sets sets
``IRQ_STATUS.FC_ERROR``, and ``ID`` bits [15:8] read 2. Nothing else changes
at the ports or in the registers.

In the RTL, a new module ``link_spacing_check`` inside ``link_word_align``
reads the classified words of the aligner's second input stage
(``current_valid``, ``current_ordered``, ``current_sof``, ``current_eof``).
It holds a 3-bit count of the ordered sets since the last EOF and walks the
four words of a cycle in order. An EOF sets the count to 0, another ordered
set adds 1 up to 6, and an SOF is checked against 6 and then sets the count
to 6. The count resets to 6, so no SOF is checked until an EOF arrives. Its output
joins the terms of the deframer's ``event_fc_error`` register, so the event
uses the existing crossing to ``pclk`` and the existing status bit. The
``ID_VALUE`` constant in ``apb_regs`` changes from revision 1 to 2.

These RTL changes, and the matching changes to the reference model and the
testbench, are patches in eco/ that ``make`` applies to a copy of the
sources under build/, and the files in rtl/ stay as they are.

The netlist patch
-----------------

No tool computes a functional patch, so the patch logic is written by hand
in eco/ and proved afterwards: the sign-off command compares the patched
layout's netlist with a fresh synthesis of the patched RTL (``equiv``) and
with the patched RTL itself (``rtl``).

The patch has four parts:

* The two domain resets, rebuilt as ``reset_sync`` drives them
  (``scan_mode ? ~rst_n : ~stage[1]``) from the synchronizer's last stage
  and the ports. Synthesis spread each reset select into cells of both
  polarities, so the layout has no single reset net to tap.
* The spacing check, instantiated from the patched RTL's own
  ``link_spacing_check``. Its inputs are the outputs of the existing
  ``current_*`` flip-flops, and its three count flip-flops are new.
* The FC error register's input. The frozen netlist computes the next state
  of ``event_fc_error`` on one net. The patch makes it
  ``next | (spacing_error & ~reset)``, because the register clears during
  reset whatever its terms are.
* The ``ID`` read. ``prdata`` loads ``read_value`` when a transfer starts
  (``psel & ~in_transfer``) and does not write, and a transfer to ``ID``
  raises no transfer error and starts no table access. So for
  ``id_read = psel & ~in_transfer & (paddr[15:2] == 0)``, bit 8's next state
  becomes ``next & ~id_read``, and bit 9's becomes
  ``next | (id_read & ~pwrite & ~reset)``. Every other bit keeps its cone.

Yosys maps the patch to the cells that the flow allows. With the regular
threshold for logic and the flow's flip-flop, it has 91 cells, 3 of them
flip-flops. The targets below were set from the first version of 82 cells,
which tapped a reset net; the rebuilt resets add 9 cells and stay within
them. The flip-flops are swapped for their scan twins, as the flow
does.

Placement, clocks and scan
--------------------------

Every start cell is locked. Each new cell is first put at the mean of the
pins that it connects to, which lies next to the aligner's input stage or
the APB response registers, and detailed placement then moves only the new
cells into free sites nearby. The block is at 54.6% utilization, so free
sites lie within a few microns everywhere in the core. The filler cells are
taken out for this step. Every filler that no new cell overlaps goes back
with its name and place, and the gaps around the new cells are filled again.
Fillers are physical-only cells without logic. If the frozen check counts the
few that give way, they are listed under its ``except`` with that reason.

The count flip-flops take the clock pin net of the ``current_eof``
flip-flops, so they hang on the same ``clk_rx`` leaf and see its insertion
delay. They are stitched into the nearest link of a ``clk_rx`` chain whose
two ends are deframer flip-flops, so that no synchronizer stage is split from
its partner, and take that link's scan enable net. The chain then has three
more flip-flops. The script writes the chain list with them, and the scan
shift simulation of the ECO's database reads that list, so it covers them.

Routing and repair
------------------

Global routing runs incrementally over the new nets and the nets whose pins
changed, and only their wires are destroyed before detailed routing. Where
the router stops on a pin without an access point (DRT-1231) on a net that
was not touched, that net's wires are destroyed too and the route is run
again; the pins are read from the router's printed output, since its error
holds only the code. The hold buffers of the new scan links go in before routing, from an
estimate at the new cells' places with the 20 ps margin of the flow's shift
repair after the clock tree. A repair after routing would refill every row
under new filler names, so the routed ECO is timed in both modes on the
extracted layout, and a miss there would need another round of this script.
The flow's finishing steps then write the ECO's final database and GDS.

The patch lies on ``clk_rx`` (6.27 ns) and ``pclk`` (10 ns) paths, so setup
is not at risk. Hold is: the new scan links need the same hold padding at
the fast corner that nearly every base link has.

The three new flip-flops also move the mean clock arrival that the port
budgets count from (``scan_clk``'s, in shift). On the base of release 1.2 that took the shift hold
at FF of ``vid_ready`` to the video frame and line flags from +0.03 ps to
-0.19 ps (route 14), so the script puts one buffer on ``vid_ready`` in front
of the four gate inputs that lead to those registers alone, which had more
than 70 ps of func setup at SS before it (over 76 ps after). Release 1.2's
ECO adds 93 cells.

Frozen figures and targets
--------------------------

The ECO's sign-off configuration starts its ``[frozen]`` check from the
base's final database and keeps ``ports``, ``pins``, ``pin_order``,
``outline`` and ``placement``. The targets, set before the first ECO run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - ``cells_added``
     - at most 100
     - the 82 patch cells and up to 18 hold buffers on the new scan links and
       inputs
   * - ``cells_moved``
     - 0
     - every start cell is locked
   * - ``cells_removed``
     - 0
     - the patch adds logic next to the old cones, which stay
   * - ``nets_rerouted``
     - at most 600
     - about 80 new nets, about 50 touched ones, and the neighbours that the
       detailed router rips up beside them; 1% of the block's nets

Tests
-----

A new bench run ``spacing`` covers spacing of 0 to 7 ordered sets with the
EOF and the SOF at each of the four word positions, an SOF in the EOF's
cycle, a ``link_valid`` gap inside the spacing, ``rst_rx_n`` between an EOF
and an SOF and an SOF in the first cycle after it ends, and the ``ID`` read.
Every case that expects ``FC_ERROR`` from the spacing, and the ``ID`` read,
must fail on revision 1 and pass on revision 2. The cases that expect no
error (spacing of 6 or 7, a reset between EOF and SOF) give the same result
on both revisions, so each is followed by a short spacing that shows the
check armed again. The eleven base runs must pass on revision 2. The
specification's throughput bar is 1.99 pixels per cycle, and revision 2 must
keep the 2.00 that revision 1 measured, since the patch adds no cycle to the
video path.
Mutants and coverage are measured on the patched RTL at the base's bars.
