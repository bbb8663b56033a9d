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

<img src="runs/layout.png" alt="Routed block" width="480">

The picture shows release 1.2, drawn by `make pictures` from the ECO
database of route 15, the release's run of record.

## Targets and results

The figures are those of the ECO 1 layout (revision 2) in each release:
release 1.2's from route 15, release 1.1's from route 11. The base's figures
(revision 1) are in the [release notes](doc/release_notes.rst) and the run
record [Release 1.2](runs/release-1.2.rst).

| Target | Release 1.1 (route 11) | Release 1.2 (route 15) | Source |
|---|---|---|---|
| `clk_core` at 1.0 GHz, setup slack in `func` at every corner | +19.9 ps at SS, +206.3 ps at TT, +240.1 ps at FF | +20.6 ps at SS, +155.8 ps at TT, +193.2 ps at FF | sign-off |
| Hold slack in `func` at every corner | +31.9 ps at SS, +24.9 ps at TT, +13.5 ps at FF | +15.9 ps at SS, +10.7 ps at TT, +5.1 ps at FF | sign-off |
| Hold slack in `shift` at every corner | +13.4 ps at SS, +17.7 ps at TT, +2.9 ps at FF | +15.9 ps at SS, +10.7 ps at TT, +5.1 ps at FF | sign-off |
| Setup slack in `shift` | +4.58 ns at SS | +4.58 ns at SS | sign-off |
| `clk_core` insertion at most 350 ps, skew at most 80 ps, at SS | 263.9 to 335.9 ps and 72.0 ps | 265.2 to 331.2 ps and 66.1 ps (176.3 to 224.2 ps and 47.9 ps at FF) | `make clock-report` |
| Clock pin slew at most 60 ps (sign-off's bar) | 49.5 ps at TT | 48.6 ps at TT | sign-off |
| Slew at most 320 ps at every corner | 288.4 ps at SS | 291.1 ps at SS | sign-off |
| Static IR drop at most 3% per rail | 2.34% on VDD, 2.01% on VSS | 2.34% on VDD (14.7 mV), 2.01% on VSS | sign-off |
| Outline from a starting utilization of 54% at 1.25:1 | die 340.632 x 273.240 um | the same die, core 336.312 x 268.920 um, fixed in flow/outline.mk | sign-off |
| About 50,000 placed cells and 18 macros | 47,529 and 18 macros, 54.7% of the core | 43,460 and 18 macros, 54.3% of the core; the measured count is the corrected plan | sign-off |
| Scan-link hold buffers on at most 10% of links | 62.3% (4,583 of 7,362), not yet a target | 8.0% (589 of 7,362) | `make figures` |
| Cell area and power at most the recovery's goals (6,430 um2, 71.87 mW) | 6,657.5 um2, 72.00 mW | 6,360.8 um2, 71.81 mW | sign-off `goals` |
| At least 85% of `clk_core` flip-flops behind regional gates | 94.6% (5,086 of 5,379) | 94.6% (5,086 of 5,379) | `make figures` |
| SLVT at most 32% of cells | 0.9% (409 of 47,529) | 0.9% (409 of 43,460) | `make figures` |
| Throughput of at least 1.99 pixels per core cycle | 2.00 | 2.00 | bench `workload` |
| Routing, DRC and LVS | pass | pass | sign-off |
| Equivalence with the synthesized netlist | open, a fault of the check | open, a fault of the check | sign-off `equiv` |
| Equivalence with the RTL | open, a fault of the check | open, a fault of the check | sign-off `rtl` |
| Bench runs on the RTL and the final netlist | pass, twelve runs | pass, twelve runs | sign-off `bench`, `gatesim` |
| Mutants caught, at least 85% of 30 and 70% of 20 in control logic | 100% and 95.0% (19 of 20) | 100% and 95.0% (19 of 20) | sign-off |
| Line and branch coverage of at least 90% | 99.7% and 99.2% | 99.7% and 99.2% | sign-off |
| ECO 1: at most 100 cells added, none moved or removed, at most 600 nets rerouted | 92, 0, 0, 224 | 93, 0, 0, 239 | sign-off `frozen` |

Route 15 wrote its figures to runs/signoff.csv (`--record`) and its clock
regions to the [clock report of ECO 1](runs/eco-1-clock-regions.rst). Every
run is listed in [Runs](runs/runs.rst).

## Status

The block is at **revision 2**, made by ECO 1 on the routed base, and is
**not signed off**. Release 1.2 is commit `80c2fd6`, which records route 15;
release 1.1 (commit `f4e079e`, route 11) is the release before it. Route 15
is one `make signoff` from a clean checkout of commit `c092e05` on eight
threads, which builds the base (revision 1) from the frozen RTL, applies
ECO 1 to the base's routed database and runs the sign-off command and the own
checks on both layouts. It ended with exit 0 after 2 h 14 min.

| Configuration | Verdict (route 15) | Open rows |
|---|---|---|
| `signoff/daroca_isp.toml` (base, revision 1) | `SIGNOFF OPEN`, 28 groups passed | `rtl`, a fault of the check |
| `signoff/daroca_isp_eco1.toml` (ECO 1, revision 2) | `SIGNOFF OPEN`, 28 groups passed | `rtl` and `equiv`, faults of the check |

Release 1.2 takes most hold buffers off the scan chain links (the
[scan link hold recovery](doc/hold_recovery.rst)): 8.0% of links carry one,
against 62.3% in release 1.1, and the block has 4,069 fewer cells,
297 um2 less cell area and 0.19 mW less power in the workload. Timing in both
modes at every corner, the clock tree, IR drop, routing, DRC, LVS, the bench,
coverage and mutants are closed, both goals of the recovery passed, and every
own check passed on both layouts. The `rtl` and `equiv` rows stay open
because the equivalence checks themselves are at fault (signoff/pending), so
the release bar (`signoff run --release`) fails on both configurations. The
[release notes](doc/release_notes.rst) give the verdicts, the reasoning behind
the open rows, the thin margins and the other open items, and the run record
[Release 1.2](runs/release-1.2.rst) gives every run of this release, the
failed ones too.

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
either part fails `make ci`, and both failure paths were seen to fail once,
with a target that does not exist in each part. On a clean checkout of
commit `3e0c9d1` with an empty home folder it took 10 min 49 s beside a
sign-off run on four jobs (the commits after it change records and documents
only), on one of commit `f7cee7e` 10 min 12 s beside a detailed route on
eight threads, and on one of commit `63ba565` 11 min 26 s beside a whole
flow run. Run one after the other, the same checks had taken
21 min 36 s on a clean checkout of commit `e878c5c`, alone on this machine,
over the 20 minutes that CI aims at.

The RTL is frozen at commit `074af32`. Revision 2 exists only as the patches
in eco/, which `make` applies to a copy under build/eco1.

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
| `make pictures` | the routed picture of this README (runs/layout.png) and the placement by unit (runs/placement.png) from the final layout; for the release's pictures, with `FLOW_RESULTS` and `FLOW_REPORTS` set to the ECO's folders under build/flow |
| `make figures` | gated-flop share, SLVT share, scan-link hold buffer share and starting utilization |
| `make link-hold` | hold slack of every scan link in `shift` at FF, on the flow's estimate and on sign-off's extraction |
| `make power-sources` | the supply feed points for sign-off |
| `make early` | early sign-off on the placed database |
| `make cases` | regenerate the test cases from the reference model |
| `make -f tb/bench.mk` | the testbench without sign-off, with run times |

On this machine, with eight threads (`FLOW_CORES`), route 15's whole
`make signoff` took 2 h 14 min, 53 minutes of it in the base flow (route
11's took 3 h 28 min). Start no other sign-off run beside a whole
`make signoff` while a detailed route runs in it, because two of them beside
it exhaust the machine's 47 GB (route 10); route 15's release runs ran on
four jobs each once ECO 1's routing had ended.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module
and Python 3 with NumPy. `.ci/run` checks for them and installs what Debian
provides.

## Documents

- The [specification](doc/specification.rst) gives the behaviour at the
  ports, the arithmetic, resets, blanking and the pipeline.
- The [interface](doc/interface.rst) lists the ports and registers.
- The [design review](doc/design_review.rst) holds the review of the plan and
  the test or run that covers each finding.
- The [integration guide](doc/integration.rst) covers the pins, supplies,
  clocks, budgets, resets, scan, exceptions and views for the chip.
- The [release notes](doc/release_notes.rst) state what each release holds
  and what is open.
- [Functional ECO 1](doc/eco_1.rst) is the plan of ECO 1 with the derivation
  of its targets.
- The [scan link hold recovery](doc/hold_recovery.rst) is the plan that
  takes most hold buffers off the scan chain links.
