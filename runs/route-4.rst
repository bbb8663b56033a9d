Route 4
=======

Route 4 was the first ``make signoff`` from a clean checkout (commit
``b0ac37e``), with ``--record`` and eight threads. It took the netlist of the
frozen RTL through the new power grid (M7 every 5.4 um, M8 every 10.8 um),
the shift hold repair after the clock tree and the hold ECO after routing.
The synthesis, placement and clock tree came out identical to route 3's, as
the flow repeats exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - Synthesis to placement
     - as route 3
     - 11 min
   * - Clock tree, with func repair
     - func setup +1.1 ps, hold +19.8 ps (placement parasitics)
     - 3.4 min
   * - Shift hold after the tree
     - shift hold -49.4 ps before, -16.0 ps after at the four ``vid`` port
       registers, 219 buffers; func unchanged
     - 4 min
   * - Global route
     - no overflow, M7 at 0.04% of its resources
     - 5.0 min
   * - Detailed route
     - 0 markers
     - 40.5 min
   * - Hold ECO on the extracted layout
     - func +15.7 ps setup, +1.1 ps hold; shift -15.0 ps, 8 endpoints; 4
       buffers and the block routed again to 0 markers; shift left at
       -11.0 ps at ``vid_eol``
     - 40 min
   * - Finish and GDS
     - func setup +16.3 ps, hold +5.1 ps (OpenROAD extraction)
     - 6 min

The sign-off command then passed 23 groups, among them ``slack`` in both
modes at every corner and ``ir`` on both rails, and failed five:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
   FAIL  lvs          6 of 7 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  routing      5 of 21 items passed
   FAIL  drc          2 of 8 items passed
   SIGNOFF FAIL daroca_isp (not signed off): 23 passed; failed: routing, drc, lvs, clocks, electrical; open: rtl

   routing  rules/Min_Area/M2 fail 21439 ... rules/Corner_Spacing/M3 fail 2699 ...
   drc      rule/V1.M2.EN.2 fail 33527 ... rule/M3.S.6 fail 2240 ... gds/wires fail 14 wires, vias or pins ... missing from the GDS
   clocks   slew/func/TT fail 60.798 ps (at most 60), u_pixel_unpack.out_data[10]$_SDFF_PP0_/CLK
   electrical  slew/func/SS fail 1 pins over; worst hold12186/Y 0.321 ns (at most 0.32)

Causes
------

Each failure came from the hold ECO after routing, which should not have run.

- The project's shift sessions freed ``scan_en`` from its case analysis, so
  that the registers behind the ICGs had a clock in OpenSTA. That also timed
  the D pins, which shift does not use, and the four ``vid`` port registers
  read -11 ps of hold from ``vid_ready``. The sign-off command, which keeps
  ``scan_en`` at 1 and reads the ICG without its falling-arc condition, passed
  shift hold on the same layout.
- That phantom miss made the ECO remove every signal wire and route the block
  again. Its detailed route reported 0 markers, but the sign-off routing
  check found 26,757 violations (minimum area on M2 to M6, corner spacing on
  M2 to M6) and the DRC deck 36,121 (V1 enclosure by M2, corner spacing on M2
  and M3), with 14 shapes of the database missing from the GDS. Why the
  router's own count disagrees was not found. The clock
  nets were rerouted too, and the clock pin of ``u_pixel_unpack.out_data[10]``
  rose from 57.3 ps to 60.8 ps of slew at TT, over the 60 ps limit, in both
  modes.
- The sessions did not apply the flow's dont-use list, so the repair used
  ``HB`` delay cells, which the platform bars. One of them
  (``hold12186``) drove 320.98 ps of slew at SS against its 320 ps limit.

Fix
---

Commit ``497ab31`` reads a Liberty copy without the ICG falling-arc
condition in every project session (``flow/gate_liberty.tcl``, which the
views use as well), keeps ``scan_en`` under the shift constraints' case
analysis, and applies the flow's dont-use list. On route 4's own databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Before the change
     - After the change
   * - clock tree, shift hold before and after repair
     - -49.4 ps, -16.0 ps (219 buffers)
     - -35.3 ps, +16.8 ps (167 buffers)
   * - clock tree, func setup and hold after the shift repair
     - +1.1 ps, +19.9 ps
     - +1.1 ps, +19.9 ps
   * - routed, before the ECO, worst shift hold
     - -15.0 ps (ECO and reroute)
     - +1.05 ps (no repair, no reroute)

The ECO's reroute itself is still the weak point: if a later layout needs
it, its detailed route must take the flow's settings, and it has not been
shown to give a layout that passes the routing check.

Route 5, stopped
----------------

Route 5 was ``make signoff`` from a clean checkout of commit ``497ab31``.
The shift repair after the tree now saw what sign-off sees:

.. code-block:: text

   mode hold: shift before repair    worst slack min -35.34
   mode hold: shift after repair, hold buffers | all 5144 | scan input 4826 | data input 28 | reset 2 | memory input 38 | ...
   mode hold: shift after repair     worst slack min 16.77
   mode hold: func before repair     worst slack max 1.05, worst slack min 19.93

After routing (0 router markers), the ECO's sessions on the extracted layout
read ``func`` setup +17.0 ps and hold +3.1 ps, and ``shift`` hold -2.73 ps at
``u_column_gain.sof_stages[1]/SI`` (from ``scan_in[9]``) and -1.13 ps at
``u_pixel_unpack.word_slots[206]/SI``, both at FF. The 20 ps margin after the
tree was not enough for the scan input ports, whose delay the placement
estimate puts too high. The ECO inserted 6 buffers and began to route the
block again, the step that broke route 4's layout, and the run was stopped
there, as it could not have finished in this state of the repository.

Two changes are left for the next run: a larger shift margin on the scan
input ports after the tree, so that no ECO is needed, and an ECO whose
reroute keeps the untouched wiring and is shown to pass the routing check.
