# Daroca-ISP

Daroca-ISP is an ARINC 818 Bayer video receiver for ASAP7 at a 1.0 GHz core
clock. It takes one camera link as four bonded lanes (128 data bits and 16
K-flags per cycle of the 159.375 MHz receive clock), deframes the Fibre
Channel frames and the ADVB container, and crosses the video payload into the
core clock through a two-clock FIFO. The core pipeline unpacks two 12-bit
pixels per cycle, applies a per-column gain and offset, replaces defective
pixels from a static list and an outlier test, and demosaics with
edge-directed green interpolation. It sends two 36-bit RGB pixels per cycle on
valid/ready. An APB4 slave loads the tables and configuration. The block is one
flat level, `daroca_isp`, with 18 SRAM macros, and the enhanced-vision
processor places two copies.

![Routed block](runs/layout.png)

![Placement by unit](runs/placement.png)

The pictures show the routed block of route 7, whose database route 8 repeats
exactly, and its cells coloured by unit:
the twelve line-buffer and gain-table macros in a row along the north edge as
facing pairs, the deframer (blue), FIFO (cyan), APB registers (purple),
unpacker (brown) and column gain (pink) in the west column, the defect stage
(red) below the gain tables, and the demosaic (green) and output (orange) at
the east end of the band, beside the video pins.

## Status

The design is **not signed off**. Route 8 is the run of record: one
`make signoff` from a clean checkout of commit `670d7d4`, started with
`build/` empty, on eight threads (runs/route-8.rst). Its final database has
the same SHA-256 as route 7's, so every layout figure repeats route 7's. The
sign-off command passed all 28 groups that it runs on this block, among them
routing, DRC and LVS, setup and hold in both modes at every corner, clocks,
electrical, the static IR drop on both rails, equivalence with the
synthesized netlist, the bench on the RTL and the final netlist, coverage and
mutants. Every own check passed. The verdict is `SIGNOFF OPEN`, not
`SIGNOFF PASS`, because the `rtl` group (equivalence with the RTL) stays open
as a fault of the check (signoff/pending). The commits after `670d7d4` change
documents, except `116b661`, which adds the bench case `cut_lines_wide`. With
it, sign-off's `bench` and `gatesim` groups passed on route 8's netlists
(`--only bench,gatesim`), and the CI on a clean checkout of `2091ca6` passed
with the same mutant and coverage figures.

Release 1.0 is commit `9792c37` (doc/release_notes.rst), from route 4.

The RTL is **frozen** at commit `074af32`. A later RTL change needs a reason
from a report, a review or a failing test. The outline is fixed in
flow/outline.mk: die 340.632 x 273.240 um (93,074 um2), core 336.312 x
268.920 um, from the starting utilization of 54% at 1.25:1.

| Target (the specification's) | Measured on route 8 | Source |
|---|---|---|
| `clk_core` setup slack in `func`, every corner | +19.7 ps at SS, +207.1 ps at TT, +240.1 ps at FF | sign-off |
| Hold slack in `func`, every corner | +32.2 ps at SS, +25.1 ps at TT, +13.5 ps at FF | sign-off |
| Setup and hold in `shift`, every corner | hold +11.1 ps at SS, +18.0 ps at TT, +3.2 ps at FF; removal +29.3 ps at FF; setup +4.59 ns at SS | sign-off |
| Static IR drop at most 3% per rail | 2.34% on VDD (14.8 mV), 2.01% on VSS (12.7 mV), at the FIFO macro | sign-off |
| `clk_core` insertion at most 350 ps, skew at most 80 ps, at SS | 264.1 to 335.7 ps, 71.6 ps (FF: 175.7 to 227.9 ps, 52.2 ps) | `make clock-report` |
| Clock pin slew at most 60 ps (sign-off's bar) | 49.5 ps at TT | sign-off |
| Slew at most 320 ps, every corner | 288.4 ps at SS | sign-off |
| Routing, DRC and LVS | pass: 0 router and 0 judged deck violations, the GDS matches the database | sign-off |
| At least 85% of `clk_core` flip-flops behind regional gates | 94.6% (5,086 of 5,379) | `make figures` |
| SLVT at most 32% of cells | 0.9% (409 of 47,437) | `make figures` |
| Starting utilization 54% at 1.25:1 | 54.04% | `make figures`, CI `make outline` |
| About 50,000 placed cells and 18 macros | 47,437 placed cells (43,720 synthesised) and 18 macros, 54.6% of the core | sign-off |
| Equivalence with the synthesized netlist | pass | sign-off `equiv` |
| Equivalence with the RTL | open, fault of the check (signoff/pending) | sign-off `rtl` |
| Throughput, at least 1.99 pixels per core cycle | 2.00 | bench `workload` |
| Bench runs on the RTL and the final netlist | pass | sign-off `bench`, `gatesim` |
| Mutants caught, at least 85% of 30 and 70% of 20 in control logic | 100% (30 of 30) and 95.0% (19 of 20) | sign-off |
| Line and branch coverage, at least 90% | 99.7% and 99.1% | sign-off |

Route 8's figures are in runs/signoff.csv (`--record`) and
runs/clock-regions.rst. The runs are listed in [runs/](runs/runs.rst).

### Closed

- Specification, interface, design review table and a bit-exact Python
  reference model with its self-test.
- Full-size RTL of every unit with all 18 macros and the project's own
  two-clock model of `fakeregfile_128x64`, frozen at commit `074af32`.
- Self-checking testbench of eleven runs against the reference model, the
  throughput figure, mutants and coverage above their bars, all in CI.
- A proof of the FIFO reset handshake (`make proof`, outside CI) and a
  four-state reset check in Icarus that is seen to fail on a design that is
  never reset.
- Constraints for `func` and `shift`, the clock-domain crossings, the
  inserted scan ports and the supply feed points in the sign-off
  configuration.
- The flow to GDS as one `make signoff`: macros on the M4 tracks, 16 scan
  chains stitched by location, the `clk_core` trunk with its regional taps
  balanced to the farthest one, the SRAM clock pins on their regions' trees,
  long leaf clock buffers moved to their registers, repair at both corners,
  hold repair in `shift` after the clock tree with 20 ps more margin on the
  input ports, a threshold-voltage swap ECO on the routed database that moves
  no cell and touches no wire, routing and the GDS (runs/shift-hold.rst,
  runs/route-6.rst). A stage is redone when the content of its inputs changes.
- Routing, DRC and LVS: the routed sessions write the database before the
  extraction, which drops the router's patches (the cause of route 4's
  failures), and pass on routes 6, 7 and 8.
- Hold and removal in `shift` pass at every corner on routes 4, 6, 7 and 8.
- Static IR drop: M7 straps every 5.4 um and M8 every 10.8 um, derived from
  the drop split by level (runs/ir-grid.rst); 2.34% and 2.01% on routes 7
  and 8.
- Clock pin slew (49.5 ps) and slew at SS (288.4 ps) on routes 7 and 8, after route
  6's misses (runs/route-6.rst).
- The clock budgets are defined in the specification (latest derated
  arrival at every flip-flop and SRAM clock pin of `clk_core` in `func` at
  SS). The sign-off command's own `clock_skew_ns` reads 95.6 ps on routes 7
  and 8.
  It is `scan_clk` in `shift` at SS across the flip-flops of all three trees,
  from `u_apb_regs.irq` at 217.9 ps to `u_column_gain.sol_stages[5]` at
  313.5 ps in the command's sink list.
- Own checks in `make signoff`, each with a failing case: the scan shift
  simulation of the final netlist, the scan enable reach (every SE pin to
  `scan_en` through buffers only), the clock report by region at SS and FF
  in both modes (runs/clock-regions.rst), the gated-flop share, the SLVT share
  and the starting utilization, the hand-off views and their read-back, and
  the four-state reset check. The clock report was seen to fail with a
  300 ps insertion limit; it has no failing case inside `make signoff`.
- Hand-off views (`make views`) and the integration guide
  (doc/integration.rst).

### Open

- Equivalence with the RTL (signoff/pending, a fault of the check). The
  check's result follows the order of the `clk_core` scan links, which are
  inert in `func`: route 3 relinked in route 1's order passed and route 1 in
  route 3's order failed. Version 1.6d of the command gave the same 1,098 of
  6,799 registers and 13 of 1,100 macro inputs on routes 4, 6, 7 and 8. `equiv`
  with the synthesized netlist, the gate-level bench runs and
  `make scan-enable-check` stand in. Until the check is mended the design
  cannot reach `SIGNOFF PASS`.
- Thin margins on routes 7 and 8: shift hold +3.2 ps at FF (`vid_ready` to
  `u_video_out.vid_eol`), `clk_core` insertion 335.7 of 350 ps and skew
  71.6 of 80 ps at SS, func setup +19.7 ps at SS. A change to the flow can
  move each of them.
- The release bar (`signoff run --release`) has not been run on route 8, as
  the `rtl` group is open and the bar allows nothing open.
- The sign-off DRC runs its deck on a draw of 196 of the die's 980 windows
  and does not judge the markers in 18 rules that stock blocks break too
  (180,851 on route 8). Two more draws on route 8's layout (`--only drc` with
  `--seed 2` and `--seed 3`) passed as well. No run has covered every
  window. LVS traces
  metal and vias to the cells' pins, as the kit has no LVS deck. Paths, power
  and IR drop through the SRAMs rest on typical-only models and are
  estimates.
- The deframer does not check the CRC of an FC frame whose EOF falls within
  four words of the next SOF, and two FC frames cut back to back can drop
  payload; both break Fibre Channel's own spacing rule and are listed in the
  specification.
- Of the three mutants that survived on route 7, two are now caught by new
  bench cases: the deframer's command-queue room (`rtl/link_payload_packer.sv`,
  line 47) by `cut_frames` in the `link_faults` run, and the unpacker's
  `ahead_moved` (`rtl/pixel_unpack.sv`, line 415) by `padded_rows` in the
  `link_stalls` run, which times each padded line. The third, a demosaic sum
  in the control draw (`rtl/demosaic.sv`, line 568), still survives. It only
  keeps one register from clearing at reset, and the next advance overwrites
  it with a pair that is never valid. A hash of `vid_valid`, the markers and
  `vid_data` in every core cycle was identical with and without it in all
  eleven runs. It looks equivalent at the ports, but that is not proved: the
  command's bounded check found no difference in seven frames and its deeper
  proof did not finish.
- In every bench run and in the variants tried, legal link streams filled at
  most three of the deframer's four command-queue entries. The new
  `cut_frames` case fills it only with several lines in a row cut by the next
  SOF, which breaks Fibre Channel's spacing rule. With 24-pixel lines
  such cuts also lose a LINE_START, which the specification's deframer section
  now states. The `cut_lines_wide` case in the `link_faults` run loses a
  LINE_START in three of its four hit frames and requires `OVERFLOW` with any
  damaged line, `LINE_ORDER` clear and the next frame exact. Because every
  hit also loses payload, a design that set `OVERFLOW` for lost payload only
  would still pass, and a lost FRAME_END is seen only through the frame shape
  and the exact frame after it.
- Padding moves one pair per cycle, but each change into or out of padding
  costs 4 to 8 cycles, so a frame of short rows comes out at 1.95 pixels per
  cycle (the specification's unpacker section). The throughput bar of 1.99
  applies to full rows and passes.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the sign-off command's lock, design,
bench, coverage and mutant checks, a four-state reset check in Icarus (and
the same check on a design that is never reset, which must fail), synthesis
and placement of the full design with the flow's own checks, the check that
the netlist still gives the fixed outline, early sign-off on the placed
database, and the floorplan check with its bad case. It took 14 min 30 s on a
clean checkout of commit `c0c407d` with an empty home folder and the default
thread counts, alone on the machine.

| Target | What it does |
|---|---|
| `make signoff` | the flow to GDS, the whole sign-off run and the own checks below |
| `make signoff-checks` | the whole sign-off run and the own checks on a finished layout |
| `make bench` | testbench runs on the RTL through sign-off |
| `make mutants`, `make coverage` | mutant and coverage checks |
| `make xcheck` | four-state check of the control outputs after reset |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages, database saved at each |
| `make check-place`, `make check-floorplan`, `make outline` | placement, floorplan and outline checks |
| `make scan-sim` | shifts a pattern through every scan chain of a database |
| `make scan-enable-check` | every scan enable pin reaches `scan_en` through buffers only |
| `make clock-report` | insertion and skew of every clock region at SS and FF, written to runs/clock-regions.rst |
| `make views`, `make views-check` | the hand-off views in build/views, and their read-back |
| `make pictures` | the two pictures of this README from the final layout |
| `make figures` | gated-flop share, SLVT share and starting utilization |
| `make power-sources` | the supply feed points for sign-off |
| `make early` | early sign-off on the placed database |
| `make cases` | regenerate the test cases from the reference model |
| `make -f tb/bench.mk` | the testbench without sign-off, with run times |

A flow run takes about 62 minutes on eight threads (`FLOW_CORES`), 36 of them
in detailed routing, and the whole sign-off run with the own checks after it
about 32 minutes more (route 8). The hold sessions after routing take
about 3.5 minutes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module
and Python 3 with NumPy. `.ci/run` checks for them and installs what Debian
provides.

## Documents

- [doc/specification.rst](doc/specification.rst): the behaviour at the ports,
  the arithmetic, resets, blanking and the pipeline.
- [doc/interface.rst](doc/interface.rst): ports and registers.
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and
  the test or run that covers each finding.
- [doc/integration.rst](doc/integration.rst): the integration guide for the
  chip: pins, supplies, clocks, budgets, resets, scan, exceptions and views.
- [doc/release_notes.rst](doc/release_notes.rst): what the release holds and
  what is open.
