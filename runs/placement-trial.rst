Trial placement at full size
============================

The first placements of the full RTL used the planned floorplan: the twelve
2048x39 macros in one north row as six facing pairs with 10 um pin channels,
the defect-list banks and FIFO macros in the band, pins on their planned sides,
and timing-driven global placement. Timing is read at the slow corner in mode
``func`` with the 5% derates, the 10% macro derate, 30 ps of uncertainty,
scan flip-flops and placement parasitics, with ideal clocks.

Synthesis script
----------------

Two runs of the same RTL snapshot (commit ``92056e9`` with the link-side
edits that followed it) differed only in Yosys's ``-noabc``:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - clk_core WNS
     - clk_core TNS
   * - ``-noabc``
     - 39,864
     - -141.8 ps
     - -14.6 ns
   * - ABC delay script
     - 40,041
     - -137.9 ps
     - -10.9 ns

The flow keeps ABC's delay script. Synthesis time was the same.

Causes
------

The worst 175 endpoints all started at three kinds of register. The largest
group started at the line window's row phase and row markers, which select
operands for hundreds of multiplexers in the demosaic's first stage through
300 to 400 ps of buffer tree before an adder::

    u_demosaic.u_line_window.out_row_phase/QN (SDFHx1_ASAP7_75t_L)      87.7
    place8815/Y (BUFx5_ASAP7_75t_R)     fanout 30                     211.3
    place8812/Y (BUFx5_ASAP7_75t_R)     fanout 53                     316.1
    place8810/Y (BUFx2_ASAP7_75t_R)     fanout 23                     446.8
    ... MAJx2 carry chain ...
    u_demosaic.along_difference[0][46]/D                             1083.4
    slack (VIOLATED)                                                 -141.8

The same pattern came from the defect window's end-of-line marker into the
median network (-64 ps), and smaller misses from the gain multiply (-67 ps),
the defect-list read data into its pointer (-56 ps) and the demosaic's
gradient sums (-138 ps).

The fix was made in the RTL: the selects are decoded a stage earlier and
registered in copies of 8 to 16 loads each, and the deep sums are split over
two stages. The results are in the run table.

The picture also showed the defect logic pulled into the upper west column
rather than under its line buffers, and the band under the middle macros
nearly empty. That was left alone, because the paths that failed were
fan-out and logic depth, not distance.

Later runs
----------

With the selects decoded early, the clean-checkout CI run of commit
``1a8dc45`` placed with a worst slack of -51.4 ps (TNS -0.55 ns), now from the
defect list's bank read data through a 12-bit compare into the list pointer::

    u_defect_fix.u_defect_list.u_bank1.u_macro/rd_out[16]                239.8
    ... eleven MAJx2 carry cells ...                                     668.6
    u_defect_fix.u_defect_list.pointer[7]/D                              993.0
    slack (VIOLATED)                                                     -51.4

The run of commit ``65c920c``, the first with the scan chains stitched after
global placement, read -135.7 ps on a different path: the unpacker's
``pair_next`` through the advance decode to the output region's enable
register at the east edge, about 300 um away, through five buffers on long
wires. That is the enable look-ahead risk of the plan, and it shows that the
advance net moves by tens of picoseconds between placements.

Reading ABC's longest path explained why the compares and adders of the core
were mapped as slow ripple chains: the link CRC step, written serially, was a
43-level XOR chain of 1,790 ps on ``clk_rx``, and ABC's delay script maps the
whole netlist against its longest path. Commit ``4a73d0f`` writes each CRC bit
as one XOR tree. A scratch placement with that change alone read -8.4 ps,
and the clean-checkout CI run of ``4a73d0f`` read -1.4 ps, with one failing
endpoint, on the core reset's fan-out into the gain stage:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Worst path
   * - ci-1a8dc45
     - -51.4 ps
     - -0.55 ns
     - defect-list bank to pointer
   * - ci-65c920c
     - -135.7 ps
     - -1.03 ns
     - advance decode to the output enable
   * - ci-4a73d0f
     - -1.4 ps
     - -1.4 ps
     - core reset to the gain stage

Still open: the advance decode needs a register stage nearer the east edge
(the output region's enable can follow a registered, slower busy flag instead
of ``advance_next``) before the tree and routing take their share.
