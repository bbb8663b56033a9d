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
that sign-off's routing check and the DRC deck fail, so the routed sessions
now only report until its cause is found.
