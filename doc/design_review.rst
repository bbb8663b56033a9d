Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. Each finding below came with a
failing case worked through the plan, and the plan was fixed before the RTL
was written. A second reading of the plan against the requirements found four
more cases (R1 to R4), and writing the reference model showed a fifth (R5).
All are settled in the specification in the same way. Closing the layout of
routes 3 to 7 found eleven more (C1 to C11), which changed the flow, its
checks or the bench. The plan of ECO 1 (the *Functional ECO 1* document) got
the same review from a reviewer who saw only the requirements, the
specification and that plan, before the patch was made. Its ten findings (E1
to E10) changed the specification and the plan. The plan of the scan link
hold recovery (the *Scan link hold recovery* document) got the same review
from a reviewer who saw only the requirements and that plan, before its first
route. Its eight findings (H1 to H8) changed the flow and the plan. The plan
of the 1.1 GHz speed grade (the *Speed grade at 1.1 GHz* document) got the
same review from a reviewer who saw only the requirements, the architecture's
speed grade section, the limits and that plan, and read the flow's files to
check its facts, before the grade's first routing. Its fifteen findings
(S1 to S15) changed the grade's sign-off configuration, the flow and the
plan. The plan of the spare cells and ECO 2 (the *Spare cells and ECO 2*
document) got the same review from a reviewer who saw only the requirements
and that plan, read the specification, the register file and the flow's
files, and queried the grade's route 21 database, before the first run with
spares. Its twelve findings (M1 to M12) changed the specification, the
plan, the flow's checks and the spare placement.

Bench runs are named by their ``+test=`` argument (see the testbench). Flow
checks name the script or the sign-off check that covers them. Where a run or
check does not exist yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With the path disabled, advance is 0, so table macros behind the
       advance gate get no clock edge and an APB write is lost. At the first
       frame the unpacker has no pair, so its gate is off and it can never
       load a word.
     - high
     - The table macros sit behind a gate enabled by advance or a table
       access. The unpacker's word registers have their own word-load gate.
       Line buffers stay on their region's gate.
     - bench ``tables`` (every loaded entry read back, then a frame that
       depends on it), bench ``workload`` (video from reset)
   * - DR2
     - A registered ``vid_ready`` loses pair A when ready falls with A shown,
       and repeats a pair when it rises after a stall.
     - high
     - ``vid_ready`` acts in the same cycle on the port registers and the
       skid buffer's read side. Only the registered occupancy feeds advance.
     - bench ``sink`` (ready bursts of 1 to 8, random, long stalls, pair by
       pair)
   * - DR3
     - The centre's green rule at the neighbouring red and blue sites reads
       outside the 5 x 6 window.
     - medium
     - Neighbour greens use a rule that reaches one pixel. Six estimates per
       pair.
     - model self-test, bench ``borders`` (edges, corners, ramps, every Bayer
       phase, bit-exact)
   * - DR4
     - The kit's model of ``fakeregfile_128x64`` has single-port pins, unlike
       its LEF and Liberty, so the FIFO would not elaborate or would never
       cross clocks.
     - medium
     - The project's own two-clock model with the Liberty's pin names.
     - every bench run (both clocks running), sign-off ``macros`` and
       ``gatesim``
   * - DR5
     - Synchronous resets never reach gated registers, because every enable
       is 0 during reset.
     - high
     - Every regional enable register resets to 1.
     - bench ``resets`` and ``reset_sweep``; four-state Icarus run
       (``make xcheck``), which fails on a design that is never reset
   * - DR6
     - The link fills the FIFO while the core is held in reset, and the
       first frame is spliced from two parts.
     - high
     - Each side sees the other's reset through synchronizers, both pointers
       are cleared by a handshake, and the writer waits for the next start of
       frame.
     - bench ``resets`` (each reset alone in mid-traffic, held long, next
       frame whole, access in the first cycle after release)
   * - DR7
     - Padding in the deframer cannot keep the core in place: short blanking
       or a truncated FC frame displaces every later line.
     - high
     - The read side enforces the geometry. Lines carry their numbers in
       LINE_START markers, and the unpacker pads short lines and missing
       rows.
     - bench ``link_faults`` (short blanking, truncated FC frame, CRC error,
       long and short lines, overflow, next frame whole, status read)
   * - DR8
     - A geometry write just before a start of frame reaches the two sides at
       different frames.
     - medium
     - Configuration and tables can be written only while disabled and idle,
       otherwise ``pslverr``. Each side takes the configuration at its own
       start of frame.
     - bench ``registers``
   * - DR9
     - A scan clock multiplexer and the derate take the insertion delay over
       350 ps.
     - high
     - No clock multiplexer in the block. The trunk is budgeted at 297 ps,
       312 ps derated.
     - own clock report at SS and FF from the routed database
       (``make clock-report``): 336.9 ps at most at SS on route 3
   * - DR10
     - Gates tapped along one unbalanced trunk give about 140 ps of skew.
     - high
     - The trunk is balanced so that every regional gate sees the farthest
       tap's arrival.
     - own clock report: 75.0 ps across ``clk_core`` at SS on route 3 (the
       sign-off command's own skew figure reads 91.0 ps, see the README)
   * - DR11
     - Stock CTS puts the SRAM clock pins on their own tree, 150 ps early.
     - medium
     - SRAM clock pins are taken off before CTS and hung on their region's
       tree afterwards.
     - own clock report, SRAM clock pins by region, on route 3
   * - DR12
     - A double-width M6 trunk is not a legal M6 width.
     - medium
     - Single width with double spacing.
     - sign-off ``drc`` on the GDS of route 3
   * - DR13
     - The enable path loses about 110 ps of gate and subtree latency, not 70.
     - low
     - Budget corrected. About 800 ps remain.
     - sign-off gating slack in both modes
   * - DR14
     - Hold buffers on the fakeram inputs were left out of the cell count.
     - low
     - Estimate corrected to about 54,000 cells.
     - first synthesis and placement counts in runs/
   * - R1
     - The last FC frame of a frame is lost. With start tags only, the
       unpacker waits through the blanking, pads and flushes when the next
       frame starts, overflows the FIFO and damages every later frame.
     - high
     - The writer stores FRAME_END and FRAME_CUT markers, cuts a frame after
       ``LINK_TIMEOUT`` without its words, and a ``clk_rx`` reset cuts the
       frame on the core side. The flush then runs in the blanking.
     - bench ``link_faults`` and ``link_stalls`` (lost last FC frame,
       time-outs inside and between FC frames) and ``resets``
   * - R2
     - A LINE_START that meets a full FIFO is lost, so later rows shift by
       one, red and blue swap and the static list hits the wrong rows.
     - high
     - LINE_START markers carry the line number, a held marker survives a
       full FIFO, and the unpacker pads every row it skips.
     - bench ``link_stalls`` (a held FRAME_END replaced by the next
       FRAME_START while line starts are lost at a full FIFO)
   * - R3
     - The other domain's reset reaches running logic asynchronously, so
       copies of the advance decision can disagree and stages fall out of
       step.
     - high
     - Both edges of a foreign reset pass through ``sync_2ff``. A pointer is
       cleared only when both sides are halted, by a halt and cleared
       handshake.
     - SBY proof of the handshake (``make proof``), bench ``resets`` and
       ``reset_sweep``; sign-off ``crossings`` on route 3
   * - R4
     - After the link fails in mid-frame the path can never be disabled, so
       tables and geometry stay locked.
     - high
     - With the path disabled, the unpacker pads and flushes an open frame
       after 65,536 cycles without data. ``STATUS.IDLE`` means idle and having
       seen ``ENABLE`` at 0, and only then are tables and configuration
       unlocked.
     - bench ``disable``
   * - R5
     - Border mirroring about the edge row returns a pixel as its own
       same-colour neighbour in rows and columns 1 and N-2, so a hot pixel
       there is never flagged.
     - medium
     - Mirroring in whole 2 x 2 tiles, every outside coordinate moved by 4.
     - model self-test, bench ``borders``
   * - C1
     - Shift mode times paths that only ``scan_clk`` reaches: scan and reset
       inputs against the mean arrival of all three trees, and paths across
       the ``func`` domains. Route 3 read -41.5 ps of removal at
       ``rst_core_n`` and -39.3 ps of hold at ``scan_in[9]`` at SS.
     - high
     - Hold, recovery and removal are repaired in ``shift`` after the clock
       tree, and by an ECO after routing (C7), each mode in a session of its
       own, with no buffer or swap on a net within the bound of ``func``
       setup slack.
     - sign-off ``slack`` in both modes on routes 4, 6 and 7;
       runs/shift-hold.rst
   * - C2
     - With ``scan_en`` held at 1, the kit's ICG passes no clock edge in
       OpenSTA, so a project session in ``shift`` sees no clock at about
       5,100 gated registers and repairs nothing there.
     - high
     - The clock report frees ``scan_en``. The hold sessions and the views
       read a Liberty copy without the ICG's falling-arc condition, as
       sign-off does (C6).
     - ``make clock-report`` counts every sink of ``scan_clk`` in shift
   * - C3
     - M9 fed every 50 um with M7 every 43.2 um and M8 every 21.6 um left
       8.11% of static drop at the FIFO macros, and 3.2% on average.
     - high
     - M7 every 5.4 um and M8 every 10.8 um, derived from the drop split by
       level in the specification's power grid section.
     - sign-off ``ir`` on route 4; runs/ir-grid.rst
   * - C4
     - The budget of 80 ps of ``clk_core`` skew met two figures on route 3,
       75.0 ps from the project's report and 91.0 ps from the sign-off
       command. The second is ``scan_clk`` in shift across all three trees.
     - medium
     - The specification states the measure: latest derated arrival at every
       flip-flop and SRAM clock pin of ``clk_core`` in ``func`` at SS.
     - ``make clock-report`` on route 4
   * - C5
     - The fixed outline came from the freeze synthesis, but the
       specification still derived it from the first synthesis.
     - low
     - The floorplan section derives the outline from the freeze synthesis.
     - CI ``make outline-check`` and ``make outline-check-bad``
   * - C6
     - Freeing ``scan_en`` in the hold sessions also timed the D pins that
       shift does not use. Route 4 read -11 ps at the ``vid`` port registers,
       which sign-off passes, and its ECO rerouted the block for them.
     - high
     - The hold sessions keep ``scan_en`` at 1 with the Liberty copy of C2
       and repair with the flow's dont-use list.
     - route 5's sessions: shift -35.3 ps before and +16.8 ps after the
       repair on the tree (runs/route-4.rst)
   * - C7
     - The ECO's reroute on route 4 reported 0 router markers, but sign-off
       found 26,757 routing-rule and 36,121 deck violations in its layout.
     - high
     - The cause is the extraction in the routed sessions, which drops the
       router's patches from the database that they then wrote; route 5's
       layout failed the same way with no reroute. The first routed session
       now writes only the SPEF, and the ECO sessions read it and swap cells
       on short paths to a slower threshold flavour, whose LEF differs only in
       the implant layer (flow/vt_swap.tcl), in place of buffering and routing
       again.
     - swap trial on route 5's routed database (runs/shift-hold.rst); sign-off
       ``routing``, ``drc``, ``lvs`` and ``slack`` on route 6, whose layout
       passed each (runs/route-6.rst)
   * - C8
     - The project's hold sessions read the constraints before the
       parasitics, so the port budgets counted from another reference
       register than sign-off's: on route 5 the session read +0.73 ps of
       shift hold at a scan input where sign-off read -3.54 ps.
     - high
     - Parasitics first and again after the constraints, as sign-off reads
       them; input ports get 20 ps more hold margin after the tree.
     - the sessions on route 5's databases (runs/shift-hold.rst); sign-off
       ``slack`` on route 6, +2.4 ps of shift hold at FF
   * - C9
     - One clock pin of route 5 had 60.4 ps of slew at TT against 60 ps, at
       the far end of a 57 um clock net. Twice the width on M5 to M7 for such
       nets gave 68.5 ps on route 6: the global router keeps the clock layers
       for clock nets above the leaves only, and the leaf nets ran on M2 and
       M3 (9,280 um, against 47 um above M4).
     - medium
     - A leaf clock buffer whose registers lie over 40 um away moves to the
       centre of their bounding box (flow/clock_leaf.tcl), so that the long
       wire is the clock net to its input, on M5 to M7.
     - runs/route-6.rst; sign-off ``clocks`` on route 7, 49.5 ps at most
       (runs/route-7.rst)
   * - C10
     - One scan enable net of route 6 reached a clock gate's SE pin 86 um
       from its BUFx3 and read 324 ps of slew at SS against 320 ps; the
       repair after global routing fixes only nets over the limit.
     - medium
     - That repair alone gets a 10% slew margin (flow/route_margin.tcl).
     - runs/route-6.rst; sign-off ``electrical`` on route 7, 288.4 ps at
       most (runs/route-7.rst)
   * - C11
     - Two mutants survived the bench on route 7. One overestimates the
       deframer's command-queue room, so a full queue loses an entry, and
       the other makes the unpacker lose cycles while it pads. No case
       filled the queue, and none timed the padded lines.
     - medium
     - Two cases cut six or seven lines in a row by the next SOF
       and require ``OVERFLOW`` on any frame that lost payload, at 16 and
       24 pixels a line (``cut_frames``, ``cut_lines_wide``). Case
       ``padded_rows`` times each padded line with ``vid_ready`` high. The
       cases also showed that such cuts can lose a LINE_START and that each
       change into or out of padding costs 4 to 8 cycles, which the
       specification now states.
     - bench ``link_faults`` and ``link_stalls``; sign-off ``mutants`` on
       route 8, 30 of 30 caught (runs/route-8.rst)
   * - E1
     - EOF, 2 idles, SOF B, B cut by an idle, then 1 idle and SOF C. The
       specification checked only the first SOF after an EOF, while the
       interface and the plan's count (ordered sets since the last EOF) would
       flag C as well.
     - medium
     - Every SOF ends the count, so only the first SOF after an EOF is
       checked. The interface row and the plan say so.
     - bench ``spacing`` (case ``spacing_frames``) and the model's self-test
   * - E2
     - ``rst_rx_n`` released in mid-frame, then payload, EOF, idle and SOF in
       the first accepted cycle. One sentence left the first SOF after a
       reset unchecked, another let the EOF start a count, and the first
       accepted edge was not named.
     - medium
     - An SOF is checked only when an EOF has arrived since the reset. Link
       words are accepted from the third ``clk_rx`` edge after ``rst_rx_n``
       rises.
     - bench ``spacing`` (case ``spacing_resets``, SOF at the first to fourth
       edge after the reset)
   * - E3
     - A bad CRC, EOF, 3 idles, SOF. Which FC frame's CRC went unchecked, and
       at which distance, was open, so ``CRC_ERROR`` could not be predicted.
     - medium
     - The specification names the FC frame that the EOF ends and four words
       or fewer, says that its ``CRC_ERROR`` may stay clear, and repeats the
       exception in the CRC paragraph.
     - bench ``spacing`` (case ``spacing_frames``, CRC error before a short
       spacing)
   * - E4
     - ``FC_ERROR`` was to read 1 from an exact ``pclk`` edge across an
       asynchronous crossing, with no APB phase named.
     - medium
     - The time is a bound on a read transfer, with one edge of tolerance,
       and 300 ns in every case.
     - bench ``spacing`` (a read at the bound and one at 300 ns after each
       short spacing)
   * - E5
     - A spacing event queued behind an earlier event, then a reset 82 ns
       later, outside the 8-cycle windows of *Resets* but before the event
       arrives.
     - medium
     - The spacing section says that a reset of either domain before the
       event reaches ``IRQ_STATUS`` may lose it, or after an APB reset let it
       set the bit, as for every event.
     - none; the outcome is allowed both ways
   * - E6
     - Spacing of 6 or 7 and the reset cases expect no error, so they could
       not fail on revision 1 as the plan required.
     - medium
     - Only the cases that expect ``FC_ERROR`` and the ``ID`` read must fail
       on revision 1. Each no-error case is followed by a short spacing.
     - bench ``spacing`` on revision 1: 326 errors, ``ID`` in every run
   * - E7
     - Placing the patch removes filler cells, against a ``cells_removed``
       target of 0.
     - medium
     - Every filler that no new cell overlaps goes back with its name and
       place. The plan says how the fillers under the new cells are counted.
     - sign-off ``frozen`` and ``goals`` on ECO 1
   * - E8
     - "Cut by an SOF with fewer than two ordered sets before it" cannot
       happen under the FC frame rules, and its outcomes are only "can".
     - medium
     - None in ECO 1. The sentence describes revision 1's cut FC frames, and
       the bench checks those cases as before; its wording is left for a
       later revision of the specification.
     - bench ``link_faults`` (cases ``cut_frames``, ``cut_lines_wide``)
   * - E9
     - The ``ID`` reset value and the primitive row described only one
       revision.
     - low
     - ``ID`` reads ``0xDA18rr0n`` with the revision in the fields, and the
       primitive row says that revision 2 counts it.
     - bench, every run reads ``ID``
   * - E10
     - The plan held the base runs to 2.00 pixels per cycle, the
       specification to 1.99.
     - low
     - The plan gives the specification's bar and keeps 2.00 as the figure
       that revision 2 must not lose, since the patch adds no cycle.
     - bench ``workload``, 2.00
   * - H1
     - Holding ``scan_en`` at 0 does not take the links out of the func
       repairs. The library's ``SI`` hold check has no condition on ``SE``,
       and route 11's func sessions timed 7,343 ``SI`` ends with
       ``scan_en`` at 0, so the repair would buffer every link under 20 ps
       again.
     - high
     - The flow's constraints set a hold false path to every ``SI`` pin,
       with its reason. Sign-off and the views read the mode constraints
       without it.
     - trial 18b to the clock tree (626 func hold buffers, none on a link,
       against 4,973); ``make figures`` link share
   * - H2
     - The expected figures were biased. The bare timing left the removed
       buffer's input pin on the driving net (about 1.8 ps too optimistic),
       buffers shared with func logic come back, and the link net still
       switches once its buffer is gone.
     - medium
     - The bare timing takes the buffer's pin off the net. The expected
       figures and the goals come from the trial to the clock tree.
     - ``make link-hold``; sign-off ``goals``
   * - H3
     - The routed threshold-voltage swap cannot cover a link that loses its
       whole margin. Links across clock leaves lose up to 19.2 ps from the
       estimate to sign-off, a swap of the launching register gains only 6
       to 8 ps, and registers on func-critical nets may not be swapped.
     - medium
     - The link margin is 12 ps, not 10 ps, which covers the worst loss
       near the margin (9.1 ps) with the swap behind it, at a share of
       about 8%. A link that still fails after routing has no repair but
       the swap, and stays a listed risk.
     - sign-off hold at FF in both modes; ``make link-hold`` on the new base
   * - H4
     - The links from the scan input ports lost 7.5 to 36.8 ps from the
       estimate to sign-off, more than a 10 ps link margin plus the ports'
       20 ps.
     - medium
     - Port-fed links stay with the other ends at 20 ps plus the ports'
       20 ps.
     - sign-off shift hold at FF
   * - H5
     - The func hold figure at FF that the plan gave for data paths
       (+13.5 ps) is a link; the worst data path is +14.2 ps.
     - low
     - The plan gives both, and the release's figures name the link.
     - sign-off func hold at FF
   * - H6
     - One row of the correlation table did not reproduce from its data.
     - low
     - The tables are written by ``scripts/link_hold_compare.py`` from
       ``make link-hold``.
     - ``make link-hold``
   * - H7
     - The plan named review rows R1 onwards, which already exist.
     - low
     - The rows are H1 to H8.
     - this table
   * - H8
     - Two ECO 1 comments said that the new links get the margin of the
       base's links.
     - low
     - The comments say 20 ps, the ECO's own margin. Its behaviour is
       unchanged.
     - none needed
   * - S1
     - The grade's sign-off read ECO 1's design file, so the bench and the
       power run's workload would run at 1.0 ns against the grade's 0.909 ns
       constraints.
     - high
     - The grade reads a design file of its own with ``clk_core`` at
       0.909 ns (``make grade-design``).
     - ``make grade-bench``: 17 of 17 items, every run at 0.909 ns, 2.00
       pixels per cycle; the grade's sign-off ``power`` and ``ir``
   * - S2
     - The defect-list pointer addresses the banks whose reads set it, so a
       later pointer clock or an earlier SRAM clock only trades slack between
       the read (-67.7 ps on route 15 at 909 ps) and the address paths.
     - high
     - The plan treats both clock levers as one budget capped by the address
       paths' slack (over +100 ps on route 15) and plans the rest on delay.
     - ``scripts/grade_endpoints.tcl`` on the grade's layout, both paths of
       the loop; sign-off setup at SS
   * - S3
     - An earlier SRAM clock makes the SRAM inputs' hold easier, not harder,
       and costs their setup instead.
     - medium
     - The lever's cost and the hold table are corrected.
     - ``make figures`` (memory input class) and the macro input group at SS
   * - S4
     - ABC sees the defect-list chain without the SRAM's access, the wires or
       the derates, so synthesis at 909 ps cannot be counted on there.
     - medium
     - Synthesis is given no gain on that chain.
     - the grade's placement estimate by path group
   * - S5
     - Flip-flops and clock gates stay out of every repair, so hold is cut
       by useful skew and by the fixed 150 ps bar of the hold repairs, not
       by SLVT registers.
     - medium
     - The hold forecast names both. Useful skew goes in before the hold
       sessions after the tree, and its links count against the 10% share.
     - the grade's mode-hold logs, ``make figures`` (link share), sign-off
       hold at FF in both modes
   * - S6
     - The flag buffer step stops the flow (FLW 965, 969) if a new synthesis
       changes the gates in front of the four flag registers.
     - medium
     - The grade's clock tree stage is run early to show the step on the
       grade's netlist. Route 18's first try stopped there with FLW 965,
       since its placement had put a buffer on ``vid_ready`` in front of the
       flag gates, so the step now follows ``vid_ready`` through buffers.
     - the grade's ``4_2_shift_hold`` log line that names ``hold_flags``
       (routes 16 to 18)
   * - S7
     - The flow's flag buffer changes the base that ECO 1 starts from, so the
       base is no longer route 15's.
     - medium
     - Release 1.3 carries a new base layout, with its own run record and
       views, and the plan says so. ECO 1 on the new base adds no buffer of
       its own (its insertion log says so on the trial of the base).
     - the run of record of release 1.3, ECO 1's ``frozen`` figures
   * - S8
     - The grade's first sign-off run will fail ``rtl`` on the check's
       pairing fault, whose pending rows name the base and ECO 1 only.
     - medium
     - The plan expects it, and the grade gets rows of its own from the
       figures of its own run.
     - the grade's sign-off verdict in the run of record of release 1.3
       (route 21): ``rtl`` open on the grade's rows only
   * - S9
     - The goals on power and cell area were in the plan only.
     - low
     - ``power_mw`` at most 80.0 and ``cell_area_um2`` at most 6,700 are
       goals of the grade's configuration.
     - sign-off ``goals`` on the grade in the run of record of release 1.3
       (route 21: 6,425.7 um2, 76.24 mW, passed)
   * - S10
     - The leakage estimate took SLVT at ten times RVT and all of route 15's
       leakage as the cells'. SLVT leaks about 43 times RVT at SS, and 2.32
       of the 2.66 mW is the SRAMs'.
     - low
     - The power estimate is about 79 mW.
     - sign-off ``power`` on the grade
   * - S11
     - The SRAM's 239.8 ps already carries the 10% derate on its typical
       view (218 ps), and the plan derated it again.
     - low
     - The plan gives 218, 239.8 and 196 ps and marks SRAM figures as
       estimates.
     - none needed
   * - S12
     - The SLVT estimate counted the failing endpoints twice (265 for 209),
       and the SDC's 454.6 and 454.4 ps are not a rounding of 454.5 ps.
     - low
     - Counts and wording corrected.
     - none needed
   * - S13
     - The starting utilization check (54% within 0.5) leaves the grade's
       synthesized cells 6.5% of growth over route 15's.
     - low
     - The plan states the bound.
     - ``make figures`` on the grade in the run of record of release 1.3
       (route 21: starting utilization 54.06%)
   * - S14
     - Steps 2 and 3 of ``make signoff`` take about 45 minutes each, so the
       run takes about 3 hours.
     - low
     - The plan's times are corrected.
     - the wall time of the run of record of release 1.3 (route 21: 3 h
       2 min for the base, the grade and ECO 1)
   * - S15
     - ``scripts/grade_endpoints.tcl`` did not set propagated clocks itself
       on a SPEF.
     - low
     - It does now.
     - a rerun of the script
   * - M1
     - A patch that reads only register outputs and ports must rebuild the
       three address decodes, the transfer commit and the reset: mapped onto
       the spare kinds it came to 70 gates (23 NAND2, 26 NOR2, 18 INV, 3
       OAI22), where a cluster has 2 of each. The register file lies in the
       west column (x 17 to 28 um, y 103 to 136 um), not on the north edge.
     - high
     - The patch taps the layout's existing decode and select nets, found by
       query and proved by ``equiv``, where they exist, and the plan counts
       its cells against the clusters of the west column. The stage fails
       when a kind runs out.
     - route 24's ECO 2 stage log (25 cells from four clusters, 13 input
       nets found by simulation); sign-off ``equiv`` on route 24 proved
       every output and the patch's registers, with 33 CRC registers
       undecided (open)
   * - M2
     - The three new flip-flops are off the chains with ``SE`` low, so their
       ``D`` paths stay live in shift, where every input, ``presetn``
       included, has a minimum input delay of 0. The rebuilt reset passes
       ``presetn`` through in scan mode, one or two gates from a new ``D``.
     - high
     - The plan times shift too, and hold is mended with spare buffers on
       the routed estimate in both modes.
     - sign-off ``slack`` on route 24 (hold +5.8 ps at FF in both modes;
       the patch paths at least +48.8 ps)
   * - M3
     - Revision 3 had no bench patch, so ``make eco2-bench`` failed every run
       on the ``ID`` value. The design check allows no more than 12 bench
       runs.
     - high
     - The bench patch adds the revision-3 cases to the existing runs.
     - ``make grade-bench`` in the CI, the revision-3 bench at 0.909 ns
   * - M4
     - ``equiv`` and ``rtl`` failed on ECO 1 and fail on the grade for the
       check's pairing faults, and no check has yet seen 54 flip-flops with a
       tied clock and constant data.
     - high
     - The grade's first layout with spares gets the logic and timing
       checks before ECO 2 is signed off, and a tool row is added only for a
       fault that shows on the new configuration, with its own figures.
     - sign-off on the grade with spares (route 23: ``SIGNOFF OPEN`` on
       ``rtl`` only) and on ECO 2 (route 24: ``equiv`` undecided on 33 CRC
       registers, open)
   * - M5
     - A core reset of 4 ns keeps the idle report low for about 6 ns, less
       than a ``pclk`` period, so the synchronizer can miss it and the bit
       is not set, where the specification said it is.
     - medium
     - The specification gives the 20 ns bound and says that a shorter
       reset may pass unseen.
     - none yet: the revision-3 bench has no core reset shorter than
       20 ns
   * - M6
     - The register map gave ``IRQ_STATUS`` a reset value of 0 without
       saying that bit 10 sets after an APB reset; the table said the core's
       reset ends last when all three end together, where the APB reset
       does; the ``rst_rx_n`` row implied that the reset sets the bit.
     - medium
     - The specification and the interface are corrected.
     - the revision-3 bench's first-cycle reads after each reset
       (``resets`` run)
   * - M7
     - The plan did not name the ``pclk`` leaf. The ``irq_status`` registers
       are on two leaves of about 30 sinks, each a BUFx8 routed on M1 to
       M4, and a long branch to a cluster can break the 60 ps clock slew
       limit and delay the capture clock into the new registers.
     - medium
     - The stage picks, by query, the leaf nearest to the new flip-flops
       whose wiring stays below M6, and prints it.
     - sign-off ``clocks`` and ``electrical`` on route 24 (58.3 ps clock
       pin slew at TT), the clock report on route 24
   * - M8
     - The plan did not say how wiring is removed from a pin that leaves its
       net (tie nets, old next-state nets), which would short to the new net;
       cutting a tie net can leave other spares floating; held M6 wiring
       keeps its V5 pads; a DEF round trip can drop vias; and long new nets
       can break antenna rules with no diode to add.
     - medium
     - Nets that lose a pin are routed again whole below M6 in the scratch
       session; the tie net stays one net. ``make figures`` fails on an
       unused spare with an input off its tie cell.
     - ``lvs`` and ``frozen`` passed on route 24, ``make figures`` passed
       on route 24; ``routing`` and ``drc`` failed on 20 spacing misses of
       the ECO's wiring (open)
   * - M9
     - The flip-flops off the chains are unknown in capture, so faults on
       ``irq``'s OR and on the ``prdata[10]`` read path behind them are also
       lost to scan, and bit 10 holds what the test left until an APB reset.
     - medium
     - The plan and the specification say both.
     - none: no fault simulation was run on ECO 2
   * - M10
     - The scan enable check exempted every ``SE`` driven by a tie cell, so a
       chain flip-flop with a tied ``SE`` would pass.
     - low
     - Only the listed spares are exempt, and a second bad input ties a chain
       flip-flop's ``SE`` to a spare tie net.
     - ``make scan-enable-check-bad`` on route 23
   * - M11
     - The figures' spare check ignored orientation and the spares' inputs,
       and its sampling was fixed at every seventh row.
     - low
     - Orientation and the inputs of unused spares are checked, and the
       sampling follows the placement setting. Only a removed spare is a
       bad input of ``make figures-bad``.
     - ``make figures`` and ``make figures-bad`` on route 23
   * - M12
     - The plan's grid figures were those of a 48 um cell; the script makes
       8 x 6 seeds at 42.0 x 44.8 um. A cluster half that did not fit at its
       point was put at the start of its row.
     - low
     - Figures corrected; the script stops instead of moving a half.
     - route 23's placement log (27 clusters, none added or moved)
