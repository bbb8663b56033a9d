Static drop and the power grid
==============================

Cause
-----

Route 3 failed the static drop limit of 3% on both rails, at the supply
terminal of the FIFO macro ``u_cdc_fifo.u_ram_hi`` near the south edge of the
core. The sign-off run of route 3 reported:

.. code-block:: text

   Total power      : 7.20e-02 W
   Supply voltage   : 6.30e-01 V
   Average IR drop  : 2.00e-02 V
   Worstcase IR drop: 5.11e-02 V
   Percentage drop  : 8.11 %

   drop/VDD  fail  8.1056 % (at most 3), 51.1 mV at u_cdc_fifo.u_ram_hi.u_macro (38.692, 35.616)
   drop/VSS  fail  6.1044 % (at most 3), 38.5 mV at u_cdc_fifo.u_ram_hi.u_macro (38.692, 35.232)

The drop was split by level from node voltages. The grid of the final
database was rebuilt with pdngen, fed at the 30 VDD and 35 VSS points of the
committed feed list, and loaded with the instance powers of the sign-off run.
analyze_power_grid then read 8.10% on VDD and 6.10% on VSS, against 8.11% and
6.10% at sign-off. write_pg_spice wrote the resistive network and stopped
before its sinks (``map::at``), so the sinks were added from each instance's
supply terminal, and ngspice solved the deck. That solve read 51.3 mV on VDD
and 38.7 mV on VSS, within 0.3 mV of sign-off. Each terminal's drop was
followed along the path of steepest rise to its feed point and booked to the
level of each step.

M9 has 0.4 ohm a square, so a 1.6 um strap loses 0.25 ohm per um. The feed
points lie 50 um apart on each strap and leave 34 um at both ends fed from one
side. With M7 every 43.2 um and M8 every 21.6 um, the worst VDD terminal drew
its current down 25 um of M9 below the last feed point, along M8 to the M7
strap at x = 14 um, and then 21 um sideways on M6 to the macro. On average M9
took half the drop, because each feed point reached M8 only at crossings
21.6 um apart. The macros draw 63 of the 72 mW, so the rails and their via
stacks from M5 carry about 17 to 30 mA of the 114 mA and were never the
problem.

Fix
---

M7 now has a VDD and a VSS strap of 0.544 um in every 5.4 um, and M8 has its
1.6 um straps every 10.8 um. Widths, the ``-cut_pitch`` settings, the macro
grid and the M9 straps are unchanged, and so are the feed points. pdngen gives
the same two PDN-0195 warnings as before (four V5 cuts of VSS removed at
y = 51.193 um). The sign-off ir group on the final database of route 3 with
this grid:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 1.48e-02 V
   Percentage drop  : 2.34 %
   Net              : VSS
   Worstcase IR drop: 1.27e-02 V

   drop/VDD  pass  2.3421 % (at most 3), 14.8 mV at u_cdc_fifo.u_ram_lo.u_macro (38.692, 70.272)
   drop/VSS  pass  2.01 % (at most 3), 12.7 mV at u_cdc_fifo.u_ram_lo.u_macro (38.692, 69.888)
   pending/drop/*  fail  nothing fails under the pending row daroca_isp:ir:drop/*: remove the row

.. list-table:: Drop by level (mV), worst terminal and average over load terminals
   :header-rows: 1

   * - Level
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - M9 and V8
     - 33.7 / 11.2
     - 9.4 / 3.7
     - 15.8 / 7.1
     - 0.4 / 1.8
   * - M8 and V7
     - 3.5 / 4.5
     - 0.2 / 0.8
     - 0.7 / 1.4
     - 2.1 / 0.5
   * - M7 and V6
     - 1.8 / 1.2
     - 0.2 / 0.5
     - 0.3 / 0.6
     - 3.2 / 0.7
   * - M6 and V5
     - 8.2 / 0.6
     - 1.8 / 0.7
     - 11.4 / 0.7
     - 4.3 / 0.3
   * - M5, the stacks to the rails and the macro pins
     - 4.0 / 2.4
     - 3.5 / 0.6
     - 10.5 / 2.0
     - 3.1 / 0.5
   * - rails
     - 0.0 / 1.6
     - 0.0 / 0.4
     - 0.0 / 1.3
     - 0.0 / 0.4
   * - total
     - 51.3 / 21.6
     - 15.1 / 6.7
     - 38.7 / 13.1
     - 13.2 / 4.4

After the change, every via level on VDD carries 118 to 143 mA in total, and
212 mA between M7 and M8, where some current passes back and forth. The
largest currents in one element are 8.1 mA in an M9 segment, 3.2 mA in an M8
segment and 1.2 mA in a V8 or V6 array.

Variants
--------

Each variant was built by pdngen on the final database of route 3 and solved
as above. The figures are the ngspice solve, which read 0.2 to 0.5 mV above
sign-off where both exist.

.. list-table:: Variants
   :header-rows: 1

   * - Variant
     - VDD worst
     - VSS worst
     - VDD average
   * - route 3 (M7 every 43.2 um, M8 every 21.6 um)
     - 8.14% (sign-off 8.11%)
     - 6.14% (sign-off 6.10%)
     - 21.6 mV
   * - M7 every 10.8 um
     - 5.53%
     - 4.41%
     - 15.7 mV
   * - M7 every 5.4 um
     - 4.85%
     - 3.87%
     - 14.5 mV
   * - M7 every 10.8 um, M8 every 10.8 um
     - 2.69%
     - 2.44%
     - 7.4 mV
   * - M7 every 5.4 um, M8 every 10.8 um (chosen)
     - 2.40% (sign-off 2.34%)
     - 2.09% (sign-off 2.01%)
     - 6.7 mV
   * - chosen, with M9 straps 3.2 um wide
     - 1.83%
     - 1.72%
     - 4.3 mV

Denser M7 alone left the feed points' spreading on M9 in place, and the
denser M8 removed it. M7 every 10.8 um with the denser M8 also passes, with
0.3 points of margin in place of 0.6, for 8% of the M7 resources in place of
19%. M7 held 0.06% of the demand, so the denser M7 was kept. Wider M9 straps keep the feed points and gain another
0.6 points, but no M9 wider than 1.6 um has been through the DRC deck.

On the placed database, analyze_power_grid read 7.85% on VDD with the grid of
route 3 and 2.27% with the chosen grid. The 5,709 instances that the clock
tree and the repairs add after placement are missing there, with 2.4 mW, so
the placed reading sits 0.07 to 0.26 points below sign-off.

Routing cost
------------

Global routing ran on the clock-tree database of route 3 with each grid, with
the flow's layer adjustment of 0.25 on M2 to M7. The grid of route 3 gave the
same derated resources as the flow's own run.

.. list-table:: Global routing, M5 to M7
   :header-rows: 1

   * - Grid
     - M5 resources, usage
     - M6 resources, usage
     - M7 resources, usage
     - Overflow
   * - route 3
     - 1,754,589, 4.42%
     - 1,513,856, 4.26%
     - 1,666,429, 0.09%
     - 0
   * - chosen
     - 1,754,589, 4.47%
     - 1,513,856, 4.22%
     - 1,355,604, 0.07%
     - 0
   * - M7 every 10.8 um, M8 every 10.8 um
     - 1,754,589, 4.47%
     - 1,513,856, 4.26%
     - 1,535,088, 0.06%
     - 0

Not checked
-----------

- The sign-off figure comes from the final database of route 3 with its grid
  replaced and its signal wiring kept, some of which now crosses the new M7
  straps. It is a reading of the grid, not of a layout. The new grid needs the
  flow from the floorplan, detailed routing and the full sign-off.
- DRC of the new V6 and V7 arrays and of the denser M7 was not run. The cut
  pitches and widths are the ones that passed on route 3.
- Timing is not expected to move, since M5 and M6 keep their resources, but it
  was not checked.
- Current density is not judged, and ASAP7 gives no limit.
- The pending row ``daroca_isp:ir:drop/*`` must be removed once a routed run
  passes, or the ir group fails on it.
