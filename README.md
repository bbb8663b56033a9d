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

The picture shows release 1.1 and was drawn from route 9's ECO database, whose DEF is byte-identical to that of route 11, the release's run of record.

## Targets and results

The figures are those of route 11 on the layout of release 1.1, which is
revision 2 with ECO 1. The base's figures (revision 1) are given in the
[release notes](doc/release_notes.rst).

| Target | Release 1.1 (route 11) | Source |
|---|---|---|
| `clk_core` at 1.0 GHz, setup slack in `func` at every corner | +19.9 ps at SS, +206.3 ps at TT, +240.1 ps at FF | sign-off |
| Hold slack in `func` at every corner | +31.9 ps at SS, +24.9 ps at TT, +13.5 ps at FF | sign-off |
| Hold slack in `shift` at every corner | +13.4 ps at SS, +17.7 ps at TT, +2.9 ps at FF | sign-off |
| Setup slack in `shift` | +4.58 ns at SS | sign-off |
| `clk_core` insertion at most 350 ps, skew at most 80 ps, at SS | 263.9 to 335.9 ps and 72.0 ps (175.7 to 228.0 ps and 52.4 ps at FF) | `make clock-report` |
| Clock pin slew at most 60 ps (sign-off's bar) | 49.5 ps at TT | sign-off |
| Slew at most 320 ps at every corner | 288.4 ps at SS | sign-off |
| Static IR drop at most 3% per rail | 2.34% on VDD (14.8 mV), 2.01% on VSS (12.7 mV) | sign-off |
| Outline from a starting utilization of 54% at 1.25:1 | die 340.632 x 273.240 um (93,074 um2), core 336.312 x 268.920 um, fixed in flow/outline.mk | sign-off |
| About 50,000 placed cells and 18 macros | 47,529 placed cells and 18 macros, 54.7% of the core | sign-off |
| At least 85% of `clk_core` flip-flops behind regional gates | 94.6% (5,086 of 5,379) | `make figures` |
| SLVT at most 32% of cells | 0.9% (409 of 47,529) | `make figures` |
| Power in the workload (the grid is sized for about 72 mW) | 72.0 mW | sign-off |
| Throughput of at least 1.99 pixels per core cycle | 2.00 | bench `workload` |
| Routing, DRC and LVS | pass | sign-off |
| Equivalence with the synthesized netlist | open, a fault of the check (signoff/pending) | sign-off `equiv` |
| Equivalence with the RTL | open, a fault of the check (signoff/pending) | sign-off `rtl` |
| Bench runs on the RTL and the final netlist | pass, twelve runs | sign-off `bench`, `gatesim` |
| Mutants caught, at least 85% of 30 and 70% of 20 in control logic | 100% (30 of 30) and 95.0% (19 of 20) | sign-off |
| Line and branch coverage of at least 90% | 99.7% and 99.2% | sign-off |
| ECO 1 (the *Functional ECO 1* plan): at most 100 cells added, none moved or removed, at most 600 nets rerouted | 92 added, 0 moved, 0 removed, 224 nets rerouted | sign-off `frozen`, `goals` |

Route 11 wrote its figures to runs/signoff.csv (`--record`) and its clock
regions to the [clock report of ECO 1](runs/eco-1-clock-regions.rst). Every
run is listed in [Runs](runs/runs.rst).

## Status

The block is at **revision 2**, made by ECO 1 on the routed base, and is
**not signed off**. Release 1.1 is commit `f4e079e`. Its run of record is
route 11, one `make signoff` from a clean checkout of commit `c772c08` on
eight threads, which builds the base (revision 1) from the frozen RTL, applies
ECO 1 to the base's routed database and runs the sign-off command and the own
checks on both layouts. It ended with exit 0.

| Configuration | Verdict | Open rows |
|---|---|---|
| `signoff/daroca_isp.toml` (base, revision 1) | `SIGNOFF OPEN`, 28 groups passed | `rtl`, a fault of the check |
| `signoff/daroca_isp_eco1.toml` (ECO 1, revision 2) | `SIGNOFF OPEN`, 28 groups passed | `rtl` and `equiv`, faults of the check |

Timing in both modes at every corner, the clock tree, IR drop, routing, DRC,
LVS, the bench, coverage and mutants are closed, and every own check passed
on both layouts. The `rtl` and `equiv` rows stay open because the
equivalence checks themselves are at fault (signoff/pending). Until they are
mended the design cannot reach `SIGNOFF PASS`, and the release bar
(`signoff run --release`) fails on both configurations because it allows
nothing open. The
[release notes](doc/release_notes.rst) give the reasoning behind the open
rows, the thin margins, the limits of the checks and the other open items.

Main has moved on from release 1.1. From commit `63ba565` the flow gives the
scan chain links a hold repair of their own in `shift` (the
[scan link hold recovery](doc/hold_recovery.rst)). Its first whole run,
route 13 of commit `81dcd5e`, cut the base's hold buffers from 5,613 to
1,543 (588 of 7,359 links buffered, 8.0%), its placed cells from 47,437 to
43,366, its cell area from 6,647.6 to 6,350.8 um2 and its power from 72.00
to 71.81 mW, with setup and hold met in both modes at every corner. It is not
a release. The base failed sign-off's slew check on one net (357 ps at SS
against 320 ps), and ECO 1 did not route on the new base
([release 1.2 record](runs/release-1.2.rst)). Commit `f7cee7e` mends the
slew: route 13's clock tree routed again with it passes sign-off's slew
check, though with only +0.03 ps of shift hold at FF on `vid_ready`. No whole
`make signoff` of main has passed since release 1.1.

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
commit `f7cee7e` with an empty home folder it took 10 min 12 s beside a
detailed route on eight threads, and on one of commit `63ba565` 11 min 26 s
beside a whole flow run. Run one after the other, the same checks had taken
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
| `make pictures` | the routed picture of this README (runs/layout.png) and the placement by unit (runs/placement.png) from the final layout |
| `make figures` | gated-flop share, SLVT share, scan-link hold buffer share and starting utilization |
| `make link-hold` | hold slack of every scan link in `shift` at FF, on the flow's estimate and on sign-off's extraction |
| `make power-sources` | the supply feed points for sign-off |
| `make early` | early sign-off on the placed database |
| `make cases` | regenerate the test cases from the reference model |
| `make -f tb/bench.mk` | the testbench without sign-off, with run times |

On this machine, with eight threads (`FLOW_CORES`), route 11's whole
`make signoff` took 3 h 28 min, 84 minutes of it in the base flow. Another
machine of the same kind took longer for route 8's commit. Start no other
sign-off run beside a whole `make signoff`, because two of them beside it
exhaust the machine's 47 GB (route 10).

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
