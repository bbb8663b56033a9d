Route 8
=======

Route 8 is the run of record: one ``make signoff`` from a clean checkout of
commit ``670d7d4``, with ``--record`` and eight threads, started with
``build/`` empty. The flow's inputs are those of route 7. The commit adds two
bench cases that catch two of route 7's three surviving mutants, and the run
also tries the ``rtl`` group again. On this machine the final database has
the same SHA-256 as route 7's (runs/clock-regions.rst), so the layout
repeated exactly at a fixed thread count. A ``make signoff --record`` of
commit ``a15635d`` on another machine of the same kind, eight threads and
``build/`` empty, gave the same runs/signoff.csv and the same clock report,
but a database with another SHA-256 (``9f44bdd2...``). What repeats across
machines is therefore the figures, not the file. The times below are this
machine's; that run took 2 h 19 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis to placement
     - 9 min
   * - Clock tree, func repair, shift hold
     - 5.5 min
   * - Global route and its repair
     - 4.3 min
   * - Detailed route, 0 markers
     - 36.3 min
   * - Routed sessions and the threshold swap, 0 cells swapped
     - 3.4 min
   * - Finish and GDS
     - 3.4 min
   * - Sign-off run and the own checks
     - 32 min

A clean checkout of the same commit ran ``.ci/run`` with an empty home folder
beside the first 16 minutes of this run and passed in 16 min 8 s.

Sign-off
--------

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 779 s
   OPEN  rtl          4 of 6 items passed, 1196 s
        fail registers: 1098 of 6799 registers' next states differ from the RTL: ...
        fail macros: 13 of 1100 macro inputs differ from the RTL: ...
   PASS  mutants      2 of 2 items passed, 1209 s
   SIGNOFF OPEN daroca_isp (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

Every figure that the command wrote to runs/signoff.csv equals route 7's, and
so do the slack, clock, electrical, IR and coverage items. The ``rtl`` group
gave the same 1,098 registers and 13 macro inputs with version 1.6d, so its
rows stay open as a fault of the check (signoff/pending). Every own check
passed, each bad case failed as it must, and the clock report equals route
7's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 7
     - Route 8
   * - Mutants caught, all and control logic
     - 93.3% (28 of 30), 95.0% (19 of 20)
     - 100% (30 of 30), 95.0% (19 of 20)
   * - Line and branch coverage
     - 99.7%, 99.1%
     - 99.7%, 99.1%
   * - Bench runs on the RTL and the final netlist
     - pass
     - pass, with the two new cases

The mutant that still survives (number 99, ``rtl/demosaic.sv`` line 568)
keeps ``site_across_sum`` from clearing at reset. The next advance overwrites
it with a pair whose valid flag is 0, and the output stage writes only valid
pairs. A hash of ``vid_valid``, the four markers and ``vid_data`` in every
core cycle was equal with and without the mutant in all eleven bench runs.
The command's bounded check found no differing output in seven frames, and
its deeper proof did not finish, so it stays counted as a survivor.

Commit ``116b661`` then added the bench case ``cut_lines_wide`` (24-pixel
lines cut back to back, which lose a LINE_START). Sign-off's ``bench`` and
``gatesim`` groups, run with ``--only`` on route 8's netlists from a checkout of
``2091ca6``, passed with it (22 of 22 gate-level items, the final netlist's
``link_faults`` runs 27.1 to 27.9 s beside the CI), and the CI on a clean checkout of ``2091ca6``
caught 30 of 30 and 19 of 20 mutants.

Not run or not judged
---------------------

As on route 7, the DRC deck ran on 196 of the die's 980 windows and does not
judge 180,851 markers in 18 rules that stock blocks break too. Two more draws
on this layout, ``signoff run --only drc`` with ``--seed 2`` and ``--seed 3``,
each on 196 windows, also passed (181,665 and 180,826 unjudged markers). The
draws overlap, and no run has covered every window. LVS traces
metal and vias to the cells' pins, paths, power and IR drop through the SRAMs
rest on typical-only models and are estimates, and the release bar
(``signoff run --release``) was not run, as ``rtl`` is open.
