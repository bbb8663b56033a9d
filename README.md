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

The pictures show the routed block of route 4 and its cells coloured by unit:
the twelve line-buffer and gain-table macros in a row along the north edge as
facing pairs, the deframer (blue), FIFO (cyan), APB registers (purple),
unpacker (brown) and column gain (pink) in the west column, the defect stage
(red) below the gain tables, and the demosaic (green) and output (orange) at
the east end of the band, beside the video pins.

## Status

Release 1.0 is commit `9792c37` (doc/release_notes.rst). The design is
**not signed off**. Route 4 is the run of record: one
`make signoff` from a clean checkout of commit `b0ac37e`. The sign-off
command passed 23 groups, among them setup and hold in both modes at every
corner, the static IR drop on both rails, equivalence with the synthesized
netlist, the bench on the RTL and the final netlist, coverage and mutants,
and every own check passed, the clock budgets among them. It failed `routing`, `drc`, `lvs` and `clocks`, from
the hold ECO after routing, which rerouted the block for a shift hold miss
that sign-off does not see, and `electrical`, from a delay cell that the
project's shift repair took against the flow's cell list (runs/route-4.rst). The
`rtl` check stays open as a fault of the check (signoff/pending). Commit
`497ab31` removes the phantom miss; route 5 from it still needed the ECO for
two scan input links and was stopped in its reroute.

The RTL is **frozen** at commit `074af32`. A later RTL change needs a reason
from a report, a review or a failing test. The outline is fixed in
flow/outline.mk: die 340.632 x 273.240 um (93,074 um2), core 336.312 x
268.920 um, from the starting utilization of 54% at 1.25:1.

| Target (the specification's) | Measured on route 4 | Source |
|---|---|---|
| `clk_core` setup slack in `func`, every corner | +16.3 ps at SS, +209.6 ps at TT, +250.0 ps at FF | sign-off |
| Hold slack in `func`, every corner | +24.3 ps at SS, +15.9 ps at TT, +5.1 ps at FF | sign-off |
| Setup and hold in `shift`, every corner | hold +20.1 ps at SS, +15.0 ps at TT, +1.1 ps at FF; setup +4.57 ns at SS | sign-off |
| Static IR drop at most 3% per rail | 2.34% on VDD (14.8 mV), 2.01% on VSS, at the FIFO macro | sign-off |
| `clk_core` insertion at most 350 ps, skew at most 80 ps, at SS | 265.6 to 338.4 ps, 72.8 ps (FF: see runs/clock-regions.rst) | `make clock-report` |
| Clock pin slew at most 60 ps (sign-off's bar) | **fail**: 60.8 ps at TT at `u_pixel_unpack.out_data[10]` after the ECO's reroute (57.3 ps on route 3) | sign-off |
| Routing and DRC | **fail**: 26,757 router-rule and 36,121 deck violations after the ECO's reroute (0 and 0 on route 3) | sign-off |
| LVS | **fail**: 14 database shapes missing from the GDS after the ECO's reroute | sign-off |
| Slew at SS | **fail**: 321 ps against 320 ps at one HB delay cell of the project's shift repair | sign-off |
| At least 85% of `clk_core` flip-flops behind regional gates | 94.6% (5,086 of 5,379) | `make figures` |
| SLVT at most 32% of cells | 0.9% (408 of 47,180) | `make figures` |
| Starting utilization 54% at 1.25:1 | 54.04% | `make figures`, CI `make outline` |
| About 50,000 placed cells and 18 macros | 47,180 placed cells (43,720 synthesised) and 18 macros, 54.6% of the core | sign-off |
| Equivalence with the synthesized netlist | pass | sign-off `equiv` |
| Equivalence with the RTL | open, fault of the check (signoff/pending) | sign-off `rtl` |
| Throughput, at least 1.99 pixels per core cycle | 2.00 | bench `workload` |
| Bench runs on the RTL and the final netlist | pass | sign-off `bench`, `gatesim` |
| Mutants caught, at least 85% of 30 and 70% of 20 in control logic | 93.3% and 95.0% | sign-off |
| Line and branch coverage, at least 90% | 99.7% and 99.1% | sign-off |

Route 4's figures are in runs/signoff.csv (`--record`) and its record is
runs/route-4.rst. The runs are listed in [runs/](runs/runs.rst).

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
  repair at both corners, hold repair in `shift` after the clock tree
  (runs/shift-hold.rst), routing and the GDS. A stage is redone when the
  content of its inputs changes.
- Static IR drop: M7 straps every 5.4 um and M8 every 10.8 um, derived from
  the drop split by level (runs/ir-grid.rst); 2.34% and 2.01% on route 4.
- Hold and removal in `shift` pass at every corner on route 4.
- The clock budgets are defined in the specification (latest derated
  arrival at every flip-flop and SRAM clock pin of `clk_core` in `func` at
  SS). The sign-off command's own `clock_skew_ns` is `scan_clk` in `shift`
  at SS across all three trees: 91.0 ps on route 3 and 94.7 ps on route 4.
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

- Route 4's layout fails `routing`, `drc`, `lvs`, `clocks` (60.8 ps of
  clock slew at TT) and `electrical` (one delay cell at 321 ps of slew), each
  listed in signoff/pending. The first four come from the hold ECO after
  routing, and the fifth from a delay cell of the shift repair. The ECO ran
  for a phantom shift miss: the project's shift sessions freed
  `scan_en` to clock the gated registers and so timed D pins that shift does
  not use. Commit `497ab31` reads the ICG Liberty as sign-off does, keeps
  `scan_en` at 1 and repairs with the flow's cells. Route 5, from that
  commit, met the tree's shift repair (+16.8 ps) but after routing missed
  shift hold by 2.7 ps and 1.1 ps on two scan input links at FF, so the ECO
  started to reroute, and the run was stopped (runs/route-4.rst). These
  misses have had one fix so far, not the three different attempts after
  which a miss may stand as listed.
- The ECO's reroute itself gave a layout that the router called clean and
  sign-off did not (runs/route-4.rst). The routed sessions therefore only
  report now (`HOLD_ECO_REPAIR = 0` in flow/flow.mk, after route 5), so a
  routed hold miss reaches sign-off as a miss. The next run needs a larger
  shift margin on the scan input ports after the tree, or an ECO that keeps
  the untouched wiring. `make signoff` at this commit has not been run.
- Equivalence with the RTL (signoff/pending, a fault of the check). The
  check's result follows the order of the `clk_core` scan links, which are
  inert in `func`: route 3 relinked in route 1's order passed and route 1 in
  route 3's order failed. `equiv` with the synthesized netlist, the
  gate-level bench runs and `make scan-enable-check` stand in.
- The release bar (`signoff run --release`) on route 4 failed on `rtl`,
  `routing`, `drc`, `lvs`, `clocks` and `electrical`, with 24 groups passed
  (doc/release_notes.rst).
- The clock pin slew of `u_pixel_unpack.out_data[10]` sat at 57.3 ps on
  route 3, without the ECO, against the 60 ps bar, so that leaf of the
  unpacker's tree has little room even when the ECO does not run.
- The deframer does not check the CRC of an FC frame whose EOF falls within
  four words of the next SOF, and two FC frames cut back to back can drop
  payload; both break Fibre Channel's own spacing rule and are listed in the
  specification. One mutant of the draw (the deframer's command-queue room)
  survives, because only back-to-back cut FC frames reach it.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the sign-off command's lock, design,
bench, coverage and mutant checks, a four-state reset check in Icarus (and
the same check on a design that is never reset, which must fail), synthesis
and placement of the full design with the flow's own checks, the check that
the netlist still gives the fixed outline, early sign-off on the placed
database, and the floorplan check with its bad case. It took 19 min 46 s on a
clean checkout of commit `b0ac37e` with an empty home folder, beside a flow
run on eight threads, and 1,035 s at the landing of commit `11b16ee`.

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

A flow run takes about 70 minutes on eight threads (`FLOW_CORES`), 40 of them
in detailed routing, and the whole sign-off run and own checks about 60
minutes more (route 4). The hold sessions after routing take about 10
minutes and only report for now.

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
