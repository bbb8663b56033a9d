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

The picture shows the routed block of route 3: the twelve line-buffer and
gain-table macros in a row along the north edge as facing pairs, the logic
band below them with the defect-list banks and the FIFO macros, the link, FIFO
and APB logic in the west column, and the M7 to M9 supply mesh over all.

## Status

The design is **not signed off**. The whole flow runs to GDS, and the
sign-off command has run every group in both modes on the routed layout of
route 3. Setup and hold are met in `func` at every corner, and DRC, LVS,
the equivalence with the synthesized netlist and the project's clock budgets
pass. The static IR drop, hold and removal in `shift`, and the equivalence
with the RTL fail, and are listed in signoff/pending with their figures.

The RTL is **frozen** at commit `074af32`. A later RTL change needs a reason
from a report, a review or a failing test. The outline is fixed in
flow/outline.mk: die 340.632 x 273.240 um (93,074 um2), core 336.312 x
268.920 um, from the starting utilization of 54% at 1.25:1.

| Target (the specification's) | Measured | Run |
|---|---|---|
| `clk_core` setup slack in `func`, every corner | +25.5 ps at SS, +207.6 ps at TT, +258.2 ps at FF | sign-off run of route 3 |
| Hold slack in `func`, every corner | +31.2 ps at SS, +22.6 ps at TT, +12.3 ps at FF | sign-off run of route 3 |
| Hold and removal in `shift` | **fail**: removal -41.5 ps at SS (`rst_core_n` to the core reset synchronizer), hold -39.3 ps at SS (`scan_in[9]` to its first scan flip-flop), 37 endpoints at FF | sign-off run of route 3 |
| Static IR drop at most 3% per rail | **fail**: 8.11% on VDD, 6.10% on VSS, at the FIFO macro | sign-off run of route 3 |
| `clk_core` insertion at most 350 ps, skew at most 80 ps, at SS | 262.0 to 336.9 ps, 75.0 ps by the project's clock report (FF: 174.7 to 229.1 ps); the sign-off command's own skew figure is 91.0 ps | `make clock-report` and sign-off run of route 3 |
| At least 85% of `clk_core` flip-flops behind regional gates | 94.6% (5,086 of 5,379) | `make figures` on route 3 |
| SLVT at most 32% of cells | 0.9% (410 of 46,952) | `make figures` on route 3 |
| Starting utilization 54% at 1.25:1 | 54.02% from the synthesised area | CI, `make outline` |
| About 50,000 placed cells and 18 macros | 46,952 placed cells (43,720 synthesised) and 18 macros, 54.6% of the core | sign-off run of route 3 |
| DRC, LVS, routing markers, equivalence with the synthesized netlist | pass, pass, 0, pass | sign-off run of route 3 |
| Equivalence with the RTL (`rtl`) | **fail**: 1,098 of 6,799 registers and 13 of 1,100 macro inputs differ; route 1, from the same synthesized netlist, passed | sign-off run of route 3 |
| Throughput, at least 1.99 pixels per core cycle | 2.00 | bench `workload`, sign-off run of route 3 |
| Bench runs on the RTL and on the final netlist | 11 of 11 pass, and the gate-level runs pass | sign-off run of route 3 |
| Mutants caught, at least 85% of 30 and 70% of 20 in control logic | 93.3% and 95.0% | sign-off run of route 3 |
| Line and branch coverage, at least 90% | 99.7% and 99.1% | sign-off run of route 3 |

Route 3 is the netlist of commit `074af32` through the flow of commit
`c1715bf`. Its figures are recorded in runs/signoff.csv, and the runs are
described in [runs/](runs/runs.rst).

### Closed

- Specification, interface, design review table and a bit-exact Python
  reference model with its self-test.
- Full-size RTL of every unit with all 18 macros and the project's own
  two-clock model of `fakeregfile_128x64`, frozen at commit `074af32`.
- Self-checking testbench of eleven runs against the reference model, the
  throughput figure, mutants and coverage above their bars, all in CI. The
  unpacker lock-up after a short last row, padded by a LINE_START while
  FRAME_END or the next frame's start arrives, was found by a unit-level
  simulation of an earlier unpacker. The unpacker of commit `1a8dc45` and
  later does not hang there, and the bench run `link_stalls` covers the case.
- A proof of the FIFO reset handshake (`make proof`, outside CI) and a
  four-state reset check in Icarus that is seen to fail on a design that is
  never reset.
- Constraints for `func` and `shift`, the clock-domain crossings, the
  inserted scan ports and the supply feed points in the sign-off
  configuration.
- The flow to GDS: macros on the M4 tracks, 16 scan chains stitched by
  location, the `clk_core` trunk with its regional taps balanced to the
  farthest one, the SRAM clock pins hung on their regions' trees, repair at
  both corners, routing without markers, and the GDS. A stage is redone when
  the content of its inputs changes.
- Own checks in `make signoff`: the scan shift simulation of the final
  netlist, the clock report at SS and FF, the gated-flop share, the SLVT share
  and the starting utilization, and the four-state reset check. The scan
  shift simulation, the figures and the four-state check have failing cases
  of their own in `make signoff`. The clock report was seen to fail on the
  unrouted database of route 3 and, on its routed database, with the budgets
  set to 300 ps and 60 ps; it has no failing case in `make signoff`.

### Open

- Hold and removal in `shift` (signoff/pending). The flow repairs with the
  `func` constraints only, so the paths that only the one scan clock times
  are not repaired: the scan inputs to their first flip-flops, the reset
  ports to their synchronizers, and paths across the `func` clock domains
  (FIFO Gray pointers, event handshakes, APB request registers to the gain
  tables). A repair in `shift` after routing is the next step.
- Static IR drop (signoff/pending). The worst node is the FIFO macro's
  supply terminal, but the average drop over every VDD node is already 20 mV
  (3.2%), so the grid as a whole falls short of the limit. Straps of M5 over
  every macro (commit `c1715bf`) did not cure it (8.11% against 7.23%
  before). The sparse M7 set under the M8 straps is the first suspect; it has
  not been measured yet.
- `make signoff` has run in parts: route 3 took the synthesis results of
  route 1 (the same RTL and synthesis settings), ran `make -f flow/flow.mk
  finish` from the floorplan on, and `make signoff-checks` ran on its
  layout. It has not run as one command from a clean checkout.
- Equivalence with the RTL (signoff/pending). The `rtl` check failed on
  route 3 although route 1, whose synthesized netlist has the same checksum,
  passed it, and `equiv` proves route 3 equal to that netlist. By that
  reasoning route 3 matches the RTL, but the check's disagreement is not
  explained yet, and the check stays open.
- Clock skew. The project's clock report reads 75.0 ps across `clk_core` at
  SS, within the 80 ps budget, but the sign-off command's own skew figure
  for the same layout is 91.0 ps. The two are not defined in the same way,
  and which one the budget means is not settled.
- The clock-path slew is not limited in the SDC, so no own slew check runs;
  the sign-off command's clock slew check passes on route 3.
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
database, and the floorplan check with its bad case. It took about 25 minutes on a
clean checkout of commit `e2121dd`, with an empty home folder.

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
| `make clock-report` | insertion and skew of every clock region at SS and FF |
| `make figures` | gated-flop share, SLVT share and starting utilization |
| `make power-sources` | the supply feed points for sign-off |
| `make early` | early sign-off on the placed database |
| `make cases` | regenerate the test cases from the reference model |
| `make -f tb/bench.mk` | the testbench without sign-off, with run times |

A flow run takes about 75 minutes on eight threads (`FLOW_CORES`), half of it
in detailed routing, and a whole sign-off run about 40 minutes more.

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
