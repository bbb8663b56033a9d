Spare cells and ECO 2
=====================

The grade is laid out from revision 3's sources (the RTL patches of ECO 1 and
ECO 2 applied to a copy), with its spare cells, so the metal-only change that
this document plans is not part of ``make signoff`` or ``make ci``. Its
stages (``make eco2``, ``make eco2-checks``) last ran at commit ``39b2b1c``,
on the revision 2 grade that that commit builds.

The 1.1 GHz grade is the layout that goes to tape-out next, so its flow
places spare cells, and its first field change, ECO 2, is made in the metal
masks alone by rewiring some of them. ECO 2 makes revision 3 of the grade,
which adds the ``IDLE`` interrupt described in the *Daroca-ISP
specification*, section *Revision 3: the IDLE interrupt*. The 1.0 GHz block
carries no spares. This document is the plan that
the spares and the ECO follow and the source of their targets.

Spare cells
-----------

The spares are placed by ``flow/spare_cells.tcl`` at the end of global
placement, after the scan chains are stitched, so they join no chain. The
script reads the rows of the placed database, which exist only outside the
macros and their halos, and samples a point every 2 um along every seventh
row (1.89 um apart). Cluster seeds lie on a square grid over the core, 48 um
apart in the settings. Each seed moves to its nearest row point, and a seed
with no row point within half a pitch, over a macro, is dropped. Clusters
are then added at the row point farthest from every cluster until all row
points lie within 35 um of one. On this core the 48 um setting gives 8 x 6
seeds 42.0 x 44.8 um apart, whose cells have a half-diagonal of 30.8 um, so
a row point is farther than that only where its seed moved off a macro, and
no cluster needs to be added.

Every cluster holds the same cells, on two neighbouring rows around its
point:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Leakage at SS (nW)
   * - ``SDFHx1_ASAP7_75t_L``, the design's scan flip-flop
     - 2
     - 0.729
     - 25.3
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.175
     - 1.0
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.175
     - 1.4
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.087
     - 0.7
   * - ``AOI22x1_ASAP7_75t_R``
     - 2
     - 0.292
     - 2.3
   * - ``OAI22x1_ASAP7_75t_R``
     - 2
     - 0.292
     - 2.4
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 0.175
     - 1.5
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 0.073
     - 0.9
   * - ``TIELOx1_ASAP7_75t_R``, which ties every input
     - 1
     - 0.044
     - 0.0
   * - Cluster
     - 15
     - 2.04
     - 35.6

Leakage is the mean of the Liberty states. The gates are RVT because no
path through them is fast, and the flip-flops are the LVT scan flop that the
design uses everywhere, so that a spare can take any register's place.

On route 21's global placement the script made 27 clusters from the 8 x 6
grid and left every row point within 34.1 um of a cluster. That is 405
cells, 55.1 um2 and about 1.0 uW of leakage at SS: 0.9% of the grade's
44,050 cells and of its 6,426 um2 of cell area, and 0.001% of its 76 mW. The
grade's run of record gives the spare figures of the delivered layout.

Every input of a cluster, the flip-flops' ``CLK``, ``SE``, ``SI`` and ``D``
included, is on the cluster's tie net, and every output is open, so the
spares have no timing path and no clock. Their placement is ``LOCKED``, and
the gates, the tie cells and the tie nets are ``dont_touch``, so the tree,
the repairs, hold buffering and fill leave them in place. The flip-flops
are not ``dont_touch``, because the tree builder stops on a ``dont_touch``
flip-flop. ``make figures`` checks each spare against the list that
placement wrote (``spare_cells.txt``), prints the count by kind and by
cluster and the largest distance from a row point to its nearest cluster,
and fails on a spare that was removed, resized or moved. The spare
flip-flops are on no clock, so they are not among the ``clk_core``
flip-flops of the clock gating figure. The scan enable check counts their
tied-low ``SE`` pins apart.

The change
----------

Revision 3 sets ``IRQ_STATUS`` bit 10 when ``STATUS.IDLE`` rises in the
``pclk`` domain, enables it onto ``irq`` with ``IRQ_ENABLE`` bit 10, and
reads 3 in ``ID`` bits [15:8]. In the RTL (eco/eco2_rtl.patch, applied after
ECO 1's patch), ``apb_regs`` gets one register with the previous value of
``status_idle``, and ``irq_status`` and ``irq_enable`` grow to 11 bits. The
event is ``status_idle & ~previous``. It uses the existing write-one-to-clear
and read paths, and crosses no clock domain, because ``status_idle`` is
already a ``pclk`` signal. The model and bench patches sit beside the RTL
patch.

The netlist patch
-----------------

No tool computes a functional patch, so the patch is written by hand
(eco/eco2_patch.sv) and proved afterwards: the sign-off command compares the
patched layout with a fresh synthesis of the revision-3 RTL (``equiv``). The
patch reads nets that the grade's layout already has and drives the next
state of three existing registers:

* The layout's own nets of the APB reset (both polarities), ``STATUS.IDLE``
  (both polarities), the transfer start, ``pwrite``, ``pwdata[10]``, the
  ``ID`` and ``IRQ_STATUS`` word decodes, the two halves of the
  ``IRQ_ENABLE`` compare, the byte-1 clear of ``IRQ_STATUS`` and the load of
  ``IRQ_ENABLE``. The ECO stage finds each by simulating every net of the
  layout on 4,096 random patterns from the registers and ports and matching
  the patch input's function, so no gate name of the netlist is written in
  the script. Reading these nets, rather than rebuilding the decodes from the
  ports, keeps the patch at 25 cells instead of about 70.
* Three flip-flops: the previous value of ``STATUS.IDLE``, ``IRQ_STATUS``
  bit 10 and ``IRQ_ENABLE`` bit 10, each with its reset, write and clear
  terms in its ``D`` logic.
* The next state of ``irq``, ``prdata[10]`` and ``prdata[8]``. As in ECO 1,
  the existing next-state net of each register becomes an input of the
  patch, and the patch drives the register's ``D``: ``irq`` gains
  ``status & enable``, ``prdata[10]`` gains the two new bits on reads of
  their registers, and ``prdata[8]`` reads 1 on ``ID``. An OR into an
  existing net is an AOI22 with both A pins on that net, and an inverter.

The patch is mapped by hand onto the spare kinds (ABC took 28 to 30 gates
for the same function): 3 ``SDFHx1``, 6 AOI22, 8 NOR2, 7 inverters and one
NAND2. ``SDFHx1`` has only ``QN``, which the mapping absorbs. Each patch
cell takes a spare of its kind from the cluster nearest to the place its
connections give, and a few exchanges between spares of one kind shorten
the estimated wiring. The ``apb_regs`` registers lie in the west column of
the core (x 17 to 28 um, y 103 to 136 um), so the patch draws on the four
clusters there (``spare_08``, ``spare_16``, ``spare_24`` and ``spare_25``),
and a cell goes to a farther cluster only where the nearer ones have no spare
of its kind left; the stage prints each choice with its reason and fails if
a kind runs out.

Clock and scan
--------------

Each of the three flip-flops joins the ``pclk`` tree as a sink of the leaf
net nearest to it whose wiring stays below M6, chosen by query, with a new
branch on M1 to M5 from the nearest clock pin of that leaf. The clock slew
and hold checks judge the branch. The flip-flops stay out of the scan
chains. Their ``SE`` and ``SI`` pins stay on the tie net, so scan can
neither load nor observe them. The stuck-at faults of the logic that feeds
only them are lost to scan test, and so are faults on the paths that they
feed (``irq``'s OR and the ``prdata[10]`` read path), since they are unknown
in capture. After scan testing they hold what the test left until an APB
reset. The scan enable check lists their tied ``SE`` pins. The scan shift
check covers the chains, which keep the grade's order, and the functional
bench runs on the ECO's netlist cover the new logic. No fault simulation
was run to count the faults lost.

Routing and masks
-----------------

A metal-only change keeps every cell of the grade in its place, fill
included (``base_layers`` in the ``[frozen]`` check), and ECO 2 also keeps
every wire and via from V5 up (V5, M6, V6, M7, V7, M8, V8 and M9), so that
only the masks from M1 to M5 and their vias (V0 to V4) change. The nets
that the ECO touches are:

* the tie nets of the clusters it draws on, which lose pins;
* the nets that the patch reads (register outputs, the ports' nets, and the
  old next-state nets), which gain a pin;
* the old next-state nets of ``irq``, ``prdata[10]`` and ``prdata[8]``,
  which lose their register's ``D`` pin;
* the ``pclk`` leaf net, which gains three sinks;
* the patch's own nets.

The stage routes only these. The router moves neighbouring wires and clock
trunks when it routes a database in place, so the stage routes in a scratch
session from the DEF in which every other net is special wiring, with M5 as
the top layer, and splices the new wiring back. A net that loses a pin is
routed again whole, so no wire is left on a pin that is now another net's,
and a tie net stays one net. A net whose present wiring reaches M6 or above
keeps that wiring and gets a branch. Held M6 wiring keeps its V5 pads, which
the new M5 wiring must avoid, and long new nets are judged by the antenna
check, since the ECO can add no diode. The ECO's sign-off configuration
``daroca_isp_1100_eco2`` checks the held layers (``[frozen]``, ``layers``)
against the grade's routed database.

Against special wiring the router keeps its width and spacing rules but not
all of the corner-to-corner and end-of-line rules: route 24's splice left 20
such misses on M2 to M4 between new wiring and held neighbours (M2.S.6 and
M3.S.6 in the deck). The stage therefore runs the router's own rule check
(``drt::check_drc``) over the spliced wiring with a 2 um margin, takes the
violations that a touched net is part of, undoes the splice (the nets that
gain a branch get their wiring back from a copy), and routes again in the
scratch session with a keep-out of 0.05 um around each violation on its
layer, for at most four rounds. A keep-out that the router cannot route
around (it covers the access to a pin, and the scratch session reports
violations within 0.5 um of it) is dropped for good and that round is routed
again without it. If violations on touched nets remain after the last
round, or no new keep-out can be added, the splice with the fewest stays, and
the stage lists them in ``eco2_rule_misses.rpt`` and in its log for the
sign-off command's ``routing`` and ``drc`` groups to judge; they are not
waived.

Timing
------

Every patch path is in the ``pclk`` domain (10 ns), so setup has several
nanoseconds to spare whatever the spares' distance. Hold at FF is the
concern on the short paths, in func (the previous-value register into the
event logic) and in shift, where the new flip-flops capture with ``SE`` low
and every input, ``presetn`` included, has a minimum input delay of 0. A
spare buffer is added where the routed estimate leaves less than the flow's
margin in either mode. The new sinks move the mean ``pclk`` arrival by a few
picoseconds at most, which the APB port budgets of 5.5 ns absorb.

Targets
-------

ECO 2 closes at the grade's locked limits in both modes and at every
corner, with the own checks (scan shift, scan enable, clock report by
region at SS and FF, figures, views and read-back, four-state) on its
layout. Its goals are the grade's power and cell area (80 mW and
6,700 um2), no cell added, moved or removed, and a small number of rerouted
nets (the touched nets above). If three different, well-founded attempts
cannot keep M6 and above unchanged, the ECO may change them, and the miss
is listed with the layers that changed and why.
