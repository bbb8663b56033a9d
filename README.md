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

![Placed block](runs/placement.png)

The picture shows the placed block: the twelve line-buffer and gain-table
macros in a row along the north edge as facing pairs, the logic band below
them, and the link, FIFO and APB logic in the west column.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints, the
scan chains and the flow through global placement are in place and checked in
CI. The clock tree, routing, GDS and a whole sign-off run are not done yet,
and the RTL is not frozen.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Placed `clk_core` setup slack, slow corner, `func` (trial target: within 50 ps of the 1.0 ns period) | -1.4 ps, TNS -1.4 ps | CI run of commit `4a73d0f` |
| Throughput, at least 1.99 pixels per core cycle | 2.00 | bench `workload` in CI run of commit `4a73d0f` |
| Bench runs on the RTL | 11 of 11 pass | CI run of commit `4a73d0f` |
| Mutants caught, at least 85% of 30 and 70% of 20 in control logic | 96.7% and 90.0% | CI run of commit `4a73d0f` |
| Line and branch coverage, at least 90% | 99.7% and 99.0% | coverage run of commit `1a8dc45`; the CI run of `4a73d0f` passes the same check |
| Starting utilization 54% at 1.25:1 | 54.0%, die 340.69 x 273.51 um | CI run of commit `4a73d0f` |
| About 50,000 placed cells and 18 macros | 41,398 cells, 5,647 taps, 18 macros (placement, before the clock tree) | CI run of commit `4a73d0f` |
| 16 scan chains, none mixing domains | 16 chains stitched, each shifts a pattern through in simulation | scan shift run on the placed database (not in CI) |
| SLVT at most 32% of cells | 0 of 47,063 placed cells and taps (SLVT is held back until the clock tree) | CI run of commit `4a73d0f` |
| Setup and hold closed on every clock in both modes | not measured (no clock tree or routed layout yet) | |
| `clk_core` insertion at most 350 ps, skew at most 80 ps | not measured (tree not built) | |
| At least 85% of `clk_core` flip-flops behind regional gates | not measured by a script yet | |
| Static IR drop at most 3% per rail | not run | |
| DRC, LVS and the rest of sign-off | not run | |

Figures are from commit `4a73d0f` unless the row says otherwise. The
runs are recorded in [runs/](runs/runs.rst).

### Closed

- Specification, interface, design review table and a bit-exact Python
  reference model with its self-test.
- Full-size RTL of every unit with all 18 macros and the project's own
  two-clock model of `fakeregfile_128x64`.
- Self-checking testbench of eleven runs against the reference model, the
  throughput figure, mutants and coverage above their bars.
- A proof of the FIFO reset handshake (`make proof`, outside CI) and a
  four-state reset check in Icarus that is seen to fail on a design that is
  never reset.
- Constraints for `func` and `shift`, the flow through placement on the planned
  floorplan with the flow's own checks, early sign-off, and the floorplan check
  with its bad case, all in CI.
- 16 scan chains stitched by location, with a shift simulation that fails on a
  broken link.
- `GRAD_DIRS` set to 4 from the first synthesis (runs/first-synthesis.rst).
- The unpacker lock-up after a short last row, padded by a LINE_START while
  FRAME_END or the next frame's start arrives, was found by a unit-level
  simulation of an earlier unpacker. The unpacker of commit `1a8dc45` and
  later does not hang there. The bench run `link_stalls` covers the case
  (`last_row_end`, `last_row_start`), and with the earlier unpacker it stops
  with a frame still owed.

### Open

- The placed slack of -1.4 ps leaves no margin for the tree and routing. The
  advance decode from the unpacker to the output region's enable at the east
  edge moved by about 130 ps between placements (runs/placement-trial.rst) and
  needs a register stage nearer its loads.
- The clock tree (balanced trunk, SRAM clock pins on their regions' trees),
  routing, GDS and a whole sign-off run in both modes. The tree scripts and the
  clock report exist but have not reached a routed layout.
- Own checks still to write: the share of gated flip-flops, the SLVT share on
  the final layout, and `make signoff` as a whole.
- RTL freeze, after the first whole sign-off run.
- The deframer does not check the CRC of an FC frame whose EOF falls within
  four words of the next SOF, and two FC frames cut back to back can drop
  payload; both break Fibre Channel's own spacing rule and are listed in the
  specification.
- One mutant of the draw (the deframer's command-queue room) survives, because
  only back-to-back cut FC frames reach it.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the sign-off command's lock, design,
bench and mutant checks, a four-state reset check in Icarus (and the same
check on a design that is never reset, which must fail), synthesis and
placement of the full design with the flow's own checks, early sign-off on
the placed database, and the floorplan check with its bad case. It took
21 minutes on a clean checkout of commit `4a73d0f`.

| Target | What it does |
|---|---|
| `make bench` | testbench runs on the RTL through sign-off |
| `make mutants`, `make coverage` | mutant and coverage checks |
| `make xcheck` | four-state check of the control outputs after reset |
| `make synth`, `make floorplan`, `make place` | flow stages, database saved at each |
| `make check-place`, `make check-floorplan` | placement and floorplan checks |
| `make early` | early sign-off on the placed database |
| `make cases` | regenerate the test cases from the reference model |
| `make -f tb/bench.mk` | the testbench without sign-off, with run times |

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
