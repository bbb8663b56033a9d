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
route 3. Setup and hold are met in `func` at every corner, and DRC, LVS, the
equivalence checks and the clock budgets pass. The static IR drop and hold
and removal in `shift` fail, and are listed in signoff/pending with their
figures.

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
| `clk_core` insertion at most 350 ps, skew at most 80 ps | see runs/full-pass.rst | clock report of route 3 |
| At least 85% of `clk_core` flip-flops behind regional gates | see runs/full-pass.rst | `make figures` on route 3 |
| SLVT at most 32% of cells | see runs/full-pass.rst | `make figures` on route 3 |
| Starting utilization 54% at 1.25:1 | 54.02% from the synthesised area | CI, `make outline` |
| About 50,000 placed cells and 18 macros | see runs/full-pass.rst | sign-off run of route 3 |
| DRC, LVS, routing, equivalence | see runs/full-pass.rst | sign-off run of route 3 |
| Throughput, at least 1.99 pixels per core cycle | 2.00 | bench `workload` |
| Bench runs on the RTL | 11 of 11 pass | CI run of commit `7c0f552` |
| Mutants caught, at least 85% of 30 and 70% of 20 in control logic | see runs/full-pass.rst | sign-off run of route 3 |
| Line and branch coverage, at least 90% | 99.7% and 99.1% | sign-off run of route 1 |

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
  and the starting utilization, and the four-state reset check, each seen to
  fail on a bad input.

### Open

- Hold and removal in `shift` (signoff/pending). The flow repairs with the
  `func` constraints only, so the paths that only the one scan clock times
  are not repaired: the scan inputs to their first flip-flops, the reset
  ports to their synchronizers, and the APB request registers to the gain
  table's write data. A repair in `shift` after routing is the next step.
- Static IR drop (signoff/pending). The worst node is the FIFO macro's
  supply terminal, but the average drop over every VDD node is already 20 mV
  (3.2%), so the grid as a whole falls short of the limit. Straps of M5 over
  every macro (commit `c1715bf`) did not cure it (8.11% against 7.23%
  before). The sparse M7 set under the M8 straps is the first suspect; it has
  not been measured yet.
- `make signoff` has run in parts: the flow of route 3 through
  `make -f flow/flow.mk finish`, and `make signoff-checks` on its layout. It
  has not run as one command from a clean checkout.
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
database, and the floorplan check with its bad case. It took 31 minutes on a
clean checkout of commit `7c0f552`.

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
