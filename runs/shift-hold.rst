Hold and removal in shift
=========================

Route 3 met hold in ``func`` at every corner but failed it in ``shift``. The
sign-off run of route 3 read these misses:

.. code-block:: text

   slack  min  removal  -0.041545  u_reset_core.stage[1]$_DFF_PN0_/RESETN   rst_core_n       (SS)
   slack  min  hold     -0.039257  u_column_gain.sof_stages[1]$_SDFF_PP0_/SI  scan_in[9]   (SS)
   slack  min  hold     -0.032739  u_column_gain.sof_stages[1]$_SDFF_PP0_/SI  scan_in[9]   (FF)
   slack  min  hold     -0.027381  u_column_gain.u_table_even.u_macro/wd_in[23]  u_apb_regs.request_wdata[27]  (FF)

Cause
-----

The flow repaired hold with the ``func`` constraints only (constraints/flow.sdc
with ``scan_en`` free, so that chain links were covered). Three kinds of path
are timed by ``scan_clk`` alone, because in ``shift`` one clock drives all
three trees: the scan and reset inputs, whose budget counts from the mean
``scan_clk`` arrival while the core registers sit up to 90 ps later, and the
paths across the ``func`` clock domains (FIFO Gray pointers, event handshakes,
APB request registers to the gain tables' write data), which are
asynchronous in ``func``.

Fix
---

flow/mode_hold.tcl repairs hold, recovery and removal in one mode, in an
OpenROAD session of its own. The clock tree stage now ends with three such
sessions on the placed tree: ``func`` lists the nets with less than 150 ps of
setup slack, ``shift`` repairs with a 20 ps margin and puts no buffer on
those nets, and ``func`` reports again. After routing the same sequence runs
on the extracted layout as an ECO with a 5 ps margin and the same bound, and
routes the block again only where a repair was made. Four things had to be
found on the way, each on route 3's clock tree database (``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Session
     - Shift hold before, after
     - Hold buffers added
     - ``func`` setup after
     - Finding
   * - ``shift`` alone, platform clock wire estimate
     - -108.4, +19.6 ps
     - 524
     - -262.5 ps
     - The platform estimates clock wires at 51 ohm/um, so the trunk read
       435 ps where sign-off reads 276 ps. The session now uses the clock
       step's M5 and M6 estimate.
   * - ``shift``, clock wires on M5 and M6
     - -49.4, +20.0 ps
     - 166
     - -93.0 ps
     - A 122 ps delay cell went on ``vid_ready`` ahead of its input buffer.
       A repair in one mode can't see the other mode's setup.
   * - ``shift``, nets under 150 ps of ``func`` setup slack kept off
     - -49.4, +20.0 ps
     - 166
     - +1.1 ps (unchanged)
     - With ``scan_en`` held at 1 the kit's ICG passes no clock edge in
       OpenSTA, so about 5,100 gated registers had no clock in the session.
   * - ``shift`` with ``scan_en`` free and untimed, nets kept off as above
     - -49.4, -16.0 ps
     - 219
     - +1.1 ps (unchanged)
     - The four ``vid_sof``, ``vid_eof``, ``vid_sol``, ``vid_eol`` port
       registers stay at -16 ps, since every net to them is within 150 ps
       of ``func`` setup. Sign-off read +2 to +5 ps there on route 3.

Hold buffers by the pin they end on, on route 3's tree before and after the
last session:

.. list-table::
   :header-rows: 1

   * - Ends on
     - Before
     - After
   * - scan input (chain link)
     - 4,803
     - 4,824
   * - data input
     - 10
     - 11
   * - reset
     - 0
     - 2
   * - memory input
     - 27
     - 33
   * - logic ahead of a register
     - 273
     - 463
   * - all
     - 4,977
     - 5,196

The shift repair adds 21 buffers on chain links and the rest on paths into
logic, so restitching the chains within each clock region would save little,
and the chains stay as they are.

The session on route 3's routed database, with the layout extracted by
OpenROAD's RCX, read ``func`` setup +25.45 ps and hold +12.27 ps, where the
sign-off command read +25.5 ps and +12.3 ps, and ``shift`` hold -47.5 ps. An
ECO that rerouted only the nets of new and moved cells, after an incremental
global route, lost the connections of untouched nets (``checkConnectivity
break``, about 5,760 guides with unvisited pins) and the detailed router then
crashed, so the ECO now removes every signal wire and routes the block again
from a new global route.

That ECO, run on route 3's routed database with a bound of 60 ps, found 137
shift endpoints under the 5 ps margin, added 129 hold buffers and routed the
block again to no router marker in seven passes. Shift hold rose from -47.5 ps
to +1.2 ps, but ``func`` setup fell from +25.5 ps to -52.7 ps at
``vid_sol``: the four ``vid`` port registers had +79 ps of ``func`` setup,
above the bound, and +2 to +5 ps of shift hold, under the margin, and a delay
cell that gains a few picoseconds at FF costs about 80 ps at SS. The ECO now
uses the 150 ps bound of the clock tree stage.

Routes 4 and 5 (see their record) showed that this reroute gives a layout
that sign-off's routing check and the DRC deck fail, and its cause is not
found. Commit ``578a11a`` therefore replaces it with an ECO that moves no cell
and touches no wire.

Threshold-voltage swap after routing
------------------------------------

Every ASAP7 cell comes in SLVT, LVT and RVT flavours, and the kit's three LEF
libraries give all 212 cells of each flavour the same size, pins and
blockages: the macros differ only in the threshold implant layer (compared
line by line with the suffix and the implant layer names set aside). Swapping
a cell to a slower flavour adds delay on a hold path and leaves the routed
layout, its extraction and its GDS valid. flow/vt_swap.tcl walks back from
each endpoint under the margin through the net drivers (through the input with
the least hold slack at a cell with several inputs) to a port or a register,
and swaps the path's logic one step slower, or the launching register when the
path has no other cell to swap. It leaves alone any cell with an output under
150 ps of setup slack in its session's mode, or on a net that the ``func``
session lists as critical. The hold buffers are RVT already.

The trial ran on route 5's routed database (``5_2_route.odb`` of the clean
checkout of ``497ab31``), extracted by RCX, at four threads:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - Swaps
     - After
   * - ``shift``
     - hold -2.73 ps at FF (``u_column_gain.sof_stages[1]/SI`` from
       ``scan_in[9]``), -1.15 ps at SS; six endpoints under 5 ps
     - six: ``scan_in_buffer_3``, ``_7``, ``_8``, ``_9`` (BUFx2 LVT to RVT),
       the launching registers ``u_defect_fix.u_pixel_odd.pixel_4[6]`` and
       ``u_defect_fix.stage_flush[2]`` (SDFHx1 LVT to RVT)
     - hold +0.73 ps at FF, +9.97 ps at SS; two endpoints stay under 5 ps
       with no cell left to swap
   * - ``func``
     - setup +17.00 ps, hold +5.82 ps
     - none
     - unchanged

The worst endpoint, ``sof_stages[1]``, is fed from the scan input port through
an RVT hold buffer, the port buffer and 27 ps of wire, so +0.73 ps is all that
the swap can reach there. Across the 13,038 shift endpoints under 60 ps at FF
after routing, hold read a median of 0.2 ps worse than the tree stage's
estimate after the shift repair, with a tail of a few endpoints 26 to 35 ps
worse; a larger margin after the tree would have had to cover that tail
everywhere (5,473 more buffers at 30 ps; at 40 ps the repair stopped at its
buffer limit after 10,483), so the margin stays at 20 ps and the swap mends
the tail.

Sign-off's reading of the swap trial
------------------------------------

The trial's database, finished and read by the sign-off command (a run of
route 5's checkout in its own folder, not a run of record), gave:

* ``slack``: shift hold at FF -3.54 ps at ``sof_stages[1]``, where the session
  read +0.73 ps. The constraints' port budgets count from the register whose
  clock arrival is nearest the mean, picked as the constraints are read.
  Sign-off reads the parasitics first and picks ``u_demosaic.cross_sum[3]``
  (164.0 ps at FF); the session read the constraints first and counted from a
  register at 168.2 ps. Commit ``e582fa1`` loads the parasitics before the
  constraints and again after, as sign-off does; the session then reads
  -4.54 ps before the swaps and -1.07 ps after.
* ``routing``: 21,526 minimum-area markers on M2, 1,315 on M3 and corner
  spacing on M2 to M6; ``lvs`` and ``drc``: 13 M2 shapes of the database
  missing from the GDS. No cell had moved and no wire had been rerouted. The
  sign-off command's layout help says that extract_parasitics drops the
  router's patches: the routed sessions extracted the layout and then wrote
  their database. Route 4's failures of these groups, put down to the ECO's
  reroute, have the same signature. Since ``e582fa1`` the first routed
  session extracts and writes only the SPEF and the list of critical nets,
  the ECO sessions read that SPEF, and a session that extracted refuses to
  write a database.
* ``clocks``: 60.4 ps of clock pin slew at TT at
  ``u_pixel_unpack.out_data[10]``, 44 um from its driver on a clock net that
  reaches registers 57 um away. Commit ``7154806`` gave the six clock nets
  of this tree that reach a register more than 40 um away twice the width on
  M5 to M7. Route 6 showed that this missed the cause (the leaf nets route
  on M2 and M3) and read 68.5 ps; commit ``c736575`` moves the leaf buffers
  instead (runs/route-6.rst).
* ``electrical``, ``ir``, ``equiv``, ``gatesim`` and the other groups that it
  reached passed; ``drc`` was stopped.

Port margin after the tree
--------------------------

The port paths are the ones that the swaps cannot mend: ``sof_stages[1]`` has
an RVT hold buffer and the port buffer, already swapped, and nothing else. Its
hold counts from the reference register, whose arrival routing moves
independently of the far register's, so the shift repair after the tree now
counts every input port 20 ps early (``HOLD_PORT_MARGIN``, on top of the 20 ps
margin) and a session of its own then reports shift with the true budget. On
route 5's tree (``4_1_cts.odb``) this added 474 hold buffers in place of 167
(data inputs 107, logic 621, scan links 4,832, resets 4, memory inputs 38),
with shift hold at +4.97 ps (the four ``vid`` port registers, whose nets are
kept for ``func``) and ``func`` unchanged at +1.05 ps setup and +19.93 ps hold
with the placement estimate.
