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

The pictures show the routed block of release 1.1 (with ECO 1) and its
cells coloured by unit, drawn from route 9's ECO database, whose DEF is
byte-identical to that of route 11, the run of record:
the twelve line-buffer and gain-table macros in a row along the north edge as
facing pairs, the deframer (blue), FIFO (cyan), APB registers (purple),
unpacker (brown) and column gain (pink) in the west column, the defect stage
(red) below the gain tables, and the demosaic (green) and output (orange) at
the east end of the band, beside the video pins.

## Status

The block is at **revision 2**, made by ECO 1 on the routed base, and is
**not signed off**. Release 1.1 is commit `f4e079e` (doc/release_notes.rst), which records route 11; the commit after it only names it.
Its run of record is route 11: one `make signoff` from a clean checkout of
commit `c772c08`, started with `build/` empty, on eight threads; route 10's ECO
release run finished beside it in its first 41 minutes, and nothing else
ran on the machine after that. It builds the
base (revision 1) from the frozen RTL and scripts, applies ECO 1 to the
base's routed database as a script (eco/, the *Functional ECO 1* document),
and runs the sign-off command and the own checks on both layouts
(runs/eco-1.rst). It ended with exit 0. The commit after `c772c08` that
records it changes documents and records only.

| Configuration | Verdict | Open rows |
|---|---|---|
| `signoff/daroca_isp.toml` (base, revision 1) | `SIGNOFF OPEN`, 28 groups passed | `rtl`, a fault of the check |
| `signoff/daroca_isp_eco1.toml` (ECO 1, revision 2) | `SIGNOFF OPEN`, 28 groups passed | `rtl` and `equiv`, faults of the check |

Every own check passed on both layouts: the scan shift simulation, the scan
enable reach, the clock report, the figures, the hand-off views with their
read-back, and the four-state check, each with its bad case failing as it
must. The release bar (`signoff run --release`) fails on both, since it
allows nothing open (doc/release_notes.rst). Route 9, of `f7f9c04`, and
route 10, of `2d2c2cf`, came before it: route 9 stopped at the ECO's views
(mended by `2fa0ee4`), and route 10's ECO sign-off run was killed by the
kernel for lack of memory, with two release runs beside it
(runs/eco-1.rst).

The RTL is **frozen** at commit `074af32`; revision 2 exists only as the
patches in eco/, which `make` applies to a copy under build/eco1. The outline
is fixed in flow/outline.mk: die 340.632 x 273.240 um (93,074 um2), core
336.312 x 268.920 um, from the starting utilization of 54% at 1.25:1.

| Target (the specification's) | Release 1.1, ECO 1 (route 11) | Base, revision 1 (route 11) | Source |
|---|---|---|---|
| `clk_core` setup slack in `func`, every corner | +19.9 ps at SS, +206.3 ps at TT, +240.1 ps at FF | +19.7 ps at SS, +207.1 ps at TT, +240.1 ps at FF | sign-off |
| Hold slack in `func`, every corner | +31.9 ps at SS, +24.9 ps at TT, +13.5 ps at FF | +32.2 ps at SS, +25.1 ps at TT, +13.5 ps at FF | sign-off |
| Setup and hold in `shift`, every corner | hold +13.4 ps at SS, +17.7 ps at TT, +2.9 ps at FF; setup +4.58 ns at SS | hold +11.1 ps at SS, +18.0 ps at TT, +3.2 ps at FF; setup +4.59 ns at SS | sign-off |
| Static IR drop at most 3% per rail | 2.34% on VDD (14.8 mV), 2.01% on VSS (12.7 mV) | 2.34% on VDD (14.8 mV), 2.01% on VSS (12.7 mV), at the FIFO macro | sign-off |
| `clk_core` insertion at most 350 ps, skew at most 80 ps, at SS | 263.9 to 335.9 ps, 72.0 ps (FF: 175.7 to 228.0 ps, 52.4 ps) | 264.1 to 335.7 ps, 71.6 ps | `make clock-report` |
| Clock pin slew at most 60 ps (sign-off's bar) | 49.5 ps at TT | 49.5 ps at TT | sign-off |
| Slew at most 320 ps, every corner | 288.4 ps at SS | 288.4 ps at SS | sign-off |
| Routing, DRC and LVS | pass | pass | sign-off |
| At least 85% of `clk_core` flip-flops behind regional gates | 94.6% (5,086 of 5,379) | 94.6% (5,086 of 5,379) | `make figures` |
| SLVT at most 32% of cells | 0.9% (409 of 47,529) | 0.9% (409 of 47,437) | `make figures` |
| About 50,000 placed cells and 18 macros | 47,529 placed cells and 18 macros, 54.7% of the core | 47,437 placed cells and 18 macros, 54.6% of the core | sign-off |
| ECO targets: at most 100 cells added, none moved or removed, at most 600 nets rerouted | 92 added, 0 moved, 0 removed, 224 nets rerouted | | sign-off `frozen`, `goals` |
| Equivalence with the synthesized netlist | open, fault of the check (signoff/pending) | pass | sign-off `equiv` |
| Equivalence with the RTL | open, fault of the check (signoff/pending) | open, fault of the check | sign-off `rtl` |
| Throughput, at least 1.99 pixels per core cycle | 2.00 | 2.00 | bench `workload` |
| Bench runs on the RTL and the final netlist | pass, twelve runs | pass, eleven runs | sign-off `bench`, `gatesim` |
| Mutants caught, at least 85% of 30 and 70% of 20 in control logic | 100% (30 of 30) and 95.0% (19 of 20) | 100% (30 of 30) and 95.0% (19 of 20) | sign-off |
| Line and branch coverage, at least 90% | 99.7% and 99.2% | 99.7% and 99.1% | sign-off |

Route 11's figures are in runs/signoff.csv (`--record`, rows `daroca_isp`
and `daroca_isp_eco1`), runs/clock-regions.rst (base) and
runs/eco-1-clock-regions.rst (ECO 1). Routes 8 to 11 gave the base the same
figures, and routes 9 to 11 gave ECO 1 the same figures. DEF files written
from the final databases of routes 9, 10 and 11 are byte-identical, for the
base and for ECO 1, but the database files themselves are not: the base's
SHA-256 was `9f44bdd2...` on route 9 and `35a5cb4a...` on routes 8, 10 and
11; routes 9 to 11 ran on this machine. What repeats is the layout and its
figures, not the file. The runs are listed in [runs/](runs/runs.rst).

### Closed

- Specification, interface, design review table and a bit-exact Python
  reference model with its self-test, for revision 1 and, through the
  patches in eco/, revision 2.
- Full-size RTL of every unit with all 18 macros and the project's own
  two-clock model of `fakeregfile_128x64`, frozen at commit `074af32`.
- Self-checking testbench of eleven runs against the reference model, and a
  twelfth (`spacing`) for revision 2, the throughput figure, mutants and
  coverage above their bars, all in CI for both revisions.
- ECO 1 (revision 2): the spacing check and revision field, specified and
  reviewed before the patch (design review rows E1 to E10), as RTL, model and
  bench patches in eco/ and a script on the base's routed database that
  places 91 patch cells and 1 hold buffer next to the registers they read,
  moves no base cell, stitches the three new flip-flops into chain 0 and
  routes only the touched nets. Its own sign-off configuration
  (signoff/daroca_isp_eco1.toml) holds the frozen table and the plan's
  targets (runs/eco-1.rst).
- A proof of the FIFO reset handshake (`make proof`, outside CI) and a
  four-state reset check in Icarus that is seen to fail on a design that is
  never reset, on both revisions.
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
  runs/route-6.rst), then ECO 1. A base stage is redone when the content of
  its inputs changes.
- Routing, DRC and LVS on the base (routes 6 to 9) and on ECO 1: the routed
  sessions write the database before the extraction, which drops the
  router's patches (the cause of route 4's failures).
- Hold and removal in `shift` pass at every corner on both layouts.
- Static IR drop: M7 straps every 5.4 um and M8 every 10.8 um, derived from
  the drop split by level (runs/ir-grid.rst).
- Own checks in `make signoff`, each with a failing case, on both layouts:
  the scan shift simulation of the final netlist, the scan enable reach
  (every SE pin to `scan_en` through buffers only), the clock report by
  region at SS and FF in both modes, the gated-flop share, the SLVT share
  and the starting utilization, the hand-off views and their read-back, and
  the four-state reset check. The clock report was seen to fail with a
  300 ps insertion limit; it has no failing case inside `make signoff`.
- Hand-off views from the ECO's database (`make views`) and the integration
  guide (doc/integration.rst).

### Open

- Equivalence with the RTL on both layouts (signoff/pending, a fault of the
  check). The check's result follows the order of the `clk_core` scan links,
  which are inert in `func`: route 3 relinked in route 1's order passed and
  route 1 in route 3's order failed. Version 1.6d gave 1,098 of 6,799 registers and 13 of 1,100 macro inputs on the base
  and 1,072 of 6,803 registers and 11 of 1,100 macro inputs on ECO 1. For the base, route 1 passed both `rtl` and `equiv`
  on a synthesized netlist built from the same RTL, synthesis settings and
  constraints as today's, so that netlist equals the RTL (7,374 of 7,407
  registers proved, the rest on the command's random runs), and each later
  route's passing `equiv` carries this to its final netlist. With the
  gate-level bench runs and `make scan-enable-check`, that chain stands in.
  Until the check is mended the design cannot reach `SIGNOFF PASS`.
- Equivalence of ECO 1 with the resynthesized patched RTL (signoff/pending,
  a fault of the check). Any register that the patch adds makes synthesis
  keep other names for 375 of the equal registers that it merges (line-window rows, the
  demosaic's outer sums), and the check pairs merged registers by the name
  kept: 429 of 7,371 registers on routes 9, 10 and 11 (276 differing, 153 unmatched and 95 only in one netlist, all in the demosaic and the defect stage, and the deframer's 33 CRC registers undecided); the patch's own registers, the FC error register and `prdata` were proved. The `ID` change alone and the unpatched RTL
  synthesized from another folder give the base's 7,365 register names
  exactly (runs/eco-1.rst). For revision 2 nothing proves the final netlist
  against the patched RTL: the base's `equiv`, the ECO's frozen figures
  (only added cells) and the gate-level bench runs on the resynthesized and
  the final netlist, with the new `spacing` run, stand in.
- Thin margins on both layouts: shift hold +2.9 ps at FF on ECO 1 and
  +3.2 ps on the base (`vid_ready` to `u_video_out.vid_eol`), `clk_core`
  insertion 335.7 of 350 ps and skew 71.6 of 80 ps at SS, func setup
  +19.7 ps at SS. A change to the flow can move each of them.
- The release bar (`signoff run --release`) fails on both configurations, as
  it allows nothing open: `SIGNOFF FAIL daroca_isp (not signed off): 29 passed; failed: rtl` on the base and `SIGNOFF FAIL daroca_isp_eco1 (not signed off): 29 passed; failed: equiv, rtl` on ECO 1. Both were run on route 10's databases, whose DEF files are byte-identical to route 11's; route 9's gave the same verdicts.
- The sign-off DRC runs its deck on a draw of 196 of the die's 980 windows
  and does not judge the markers in 18 rules that stock blocks break too
  (180,851 on route 8 and on the base of routes 9 and 11, 181,239 on ECO 1 in routes 9 and 11).
  Two more draws on route 8's layout (`--only drc` with `--seed 2` and
  `--seed 3`) passed as well. No run has covered every
  window. LVS traces
  metal and vias to the cells' pins, as the kit has no LVS deck. Paths, power
  and IR drop through the SRAMs rest on typical-only models and are
  estimates.
- Revision 1 does not check the CRC of an FC frame whose EOF falls within
  four words of the next SOF, and sets no status bit for it; revision 2 sets
  `FC_ERROR` for every SOF that comes closer than Fibre Channel's 6 ordered
  sets. In both revisions two FC frames cut back to back can drop payload,
  which the specification lists.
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
- About 62% of the scan chain links (4,580 of 7,343) carry a hold buffer.
  A bare link has about 19 ps of hold slack at FF, just under the 20 ps
  margin of the func repair after the clock tree, which sees the links with
  `scan_en` free. With one chain's buffers taken out only 7 of its 294
  buffered links missed hold (runs/eco-1.rst). Recovering those cells is
  left for later.
- ECO 1's hold buffers on its new scan links come from an estimate before
  routing. No repair runs after the ECO's routing, since it would refill
  every row under new names; a miss there would need another round of the
  script.

## Using the repository

The test command, which CI runs, is

    make ci

It runs two parts side by side. The sources' part runs the reference
model's self-test, the sign-off command's lock, design, bench, coverage and
mutant checks, the same command's lock, design and bench checks of ECO 1 on
the patched RTL, and a four-state reset check in Icarus (and the same check
on a design that is never reset, which must fail). The layout's part, on four
flow threads with its log in build/ci_layout.log (printed at the end),
synthesizes and places the full design with the flow's own checks, checks
that the netlist still gives the fixed outline, runs early sign-off on the
placed database and the floorplan check with its bad case. A failure in
either part fails `make ci`; both failure paths were seen to fail once, with
a target that does not exist in each part. On a clean checkout of
commit `84a95a1` with an empty home folder, alone on this machine, it took
14 min 32 s, and on one of the tree of commit `c772c08` (README aside) 13 min
43 s beside a run of the flow on eight threads, at a lower priority. Run one after the other, the same checks had taken 21 min
36 s on a clean checkout of commit `e878c5c`, alone on this machine, over
the 20 minutes that CI aims at.

| Target | What it does |
|---|---|
| `make signoff` | the base flow to GDS, ECO 1 on its routed database, the whole sign-off run and the own checks below on both |
| `make signoff-checks`, `make eco1-checks` | the whole sign-off run and the own checks on the finished base or ECO 1 layout |
| `make eco1` | ECO 1: the patched copy under build/eco1, synthesis of the patched RTL, the patch on the routed base, its timing in both modes and the GDS |
| `make eco1-bench` | lock, design and bench of ECO 1 on the patched RTL |
| `make bench` | testbench runs on the RTL through sign-off |
| `make mutants`, `make coverage` | mutant and coverage checks |
| `make xcheck` | four-state check of the control outputs after reset |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages, database saved at each |
| `make check-place`, `make check-floorplan`, `make outline` | placement, floorplan and outline checks |
| `make scan-sim` | shifts a pattern through every scan chain of a database |
| `make scan-enable-check` | every scan enable pin reaches `scan_en` through buffers only |
| `make clock-report` | insertion and skew of every clock region at SS and FF, written to runs/clock-regions.rst |
| `make views`, `make views-check` | the hand-off views of the ECO's database in build/views, and their read-back |
| `make pictures` | the two pictures of this README from the final layout |
| `make figures` | gated-flop share, SLVT share and starting utilization |
| `make power-sources` | the supply feed points for sign-off |
| `make early` | early sign-off on the placed database |
| `make cases` | regenerate the test cases from the reference model |
| `make -f tb/bench.mk` | the testbench without sign-off, with run times |

On this machine, with eight threads (`FLOW_CORES`), the base flow took
84 minutes in route 11, 49 of them in detailed routing (68 and 41 in route
10). ECO 1 then took 50 minutes (36 in its insertion and routing, most of it
the router's first pass over the whole block), beside the base's sign-off
and own checks, which took 70 minutes on four jobs, and the ECO's sign-off
and own checks 53 minutes more: 3 h 28 min in all. These are one machine's
times; another machine of the same kind took longer for route 8's commit.
Two sign-off runs beside a whole `make signoff` exhaust the machine's 47 GB
(route 10).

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
- [doc/eco_1.rst](doc/eco_1.rst): the plan of ECO 1 and the derivation of its
  targets.
