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
processor places two copies. It comes in two speed grades, 1.0 GHz and
1.1 GHz. The 1.1 GHz grade (`signoff/daroca_isp_1100.toml`) is RTL revision 2
with `clk_core` at 909 ps and video budgets of 409.05 ps in and 454.5 ps out,
in the same outline and pin plan. The RTL is frozen at commit `074af32`, and
revision 2 exists only as the patches in eco/, which `make` applies to a copy
under build/eco1.

<img src="runs/layout.png" alt="Routed block" width="480">

The picture shows release 1.2, drawn by `make pictures` from the ECO
database of route 15; release 1.3 has not redrawn it.

## Targets and results

The figures of the base (revision 1) and of release 1.1 (route 11) are in
the [release notes](doc/release_notes.rst) and the run record
[Release 1.2](runs/release-1.2.rst). The grade's figures come from route 21,
release 1.3's run of record (one `make signoff` of commit `c35ca55`), recorded
in [Speed grade at 1.1 GHz](runs/grade-1100.rst).

| Target | 1.0 GHz, release 1.2 (route 15, ECO 1 layout) | 1.1 GHz grade, release 1.3 (route 21) | Source |
|---|---|---|---|
| `clk_core` setup slack in `func` at every corner (1.0 GHz or 909 ps) | +20.6 ps at SS, +155.8 ps at TT, +193.2 ps at FF | +26.6 ps at SS, +168.4 ps at TT, +236.6 ps at FF | sign-off |
| Hold slack in `func` and `shift` at every corner | +15.9 ps at SS, +10.7 ps at TT, +5.1 ps at FF, in both modes | +6.6 ps at SS, +6.4 ps at TT, +5.0 ps at FF, in both modes | sign-off |
| Setup slack in `shift` | +4.58 ns at SS | +4.49 ns at SS | sign-off |
| `clk_core` insertion at most 350 ps, skew at most 80 ps, at SS | 265.2 to 331.2 ps and 66.1 ps (176.3 to 224.2 ps and 47.9 ps at FF) | 259.7 to 311.8 ps and 52.1 ps (174.0 to 220.5 ps and 46.4 ps at FF) | `make clock-report` |
| Slew at most 320 ps at every corner, at most 60 ps on clock pins (sign-off's bar) | 291.1 ps at SS, 48.6 ps on clock pins at TT | pass; 47.1 ps on clock pins | sign-off |
| Static IR drop at most 3% per rail | 2.34% on VDD (14.7 mV), 2.01% on VSS | 2.53% (15.9 mV) | sign-off |
| Outline from a starting utilization of 54% at 1.25:1, about 50,000 placed cells and 18 macros | die 340.632 x 273.240 um, core 336.312 x 268.920 um (flow/outline.mk), 43,460 cells and 18 macros at 54.3% of the core (the measured count is the corrected plan) | the same die, 44,050 cells and 18 macros at 54.4%; LEF equal to the base's byte for byte | sign-off |
| Scan-link hold buffers on at most 10% of links | 8.0% (589 of 7,362) | 7.8% (571 of 7,362) | `make figures` |
| Cell area and power at most the goals (6,430 um2 and 71.87 mW at 1.0 GHz, 6,700 um2 and 80.0 mW for the grade) | 6,360.8 um2, 71.81 mW | 6,425.7 um2, 76.24 mW | sign-off `goals` |
| At least 85% of `clk_core` flip-flops behind regional gates, SLVT at most 32% of cells | 94.6% (5,086 of 5,379) and 0.9% (409 of 43,460) | 94.6% and 1.3% (592 of 44,050) | `make figures` |
| Throughput of at least 1.99 pixels per core cycle | 2.00 | 2.00 at 0.909 ns | bench `workload` |
| Routing, DRC and LVS | pass | pass | sign-off |
| Equivalence with the synthesized netlist and with the RTL | open, a fault of the check | `equiv` passed; `rtl` open, a fault of the check | sign-off `equiv`, `rtl` |
| Bench runs on the RTL and the final netlist | pass, twelve runs | pass, twelve runs at 0.909 ns | sign-off `bench`, `gatesim` |
| Mutants caught, at least 85% of 30 and 70% of 20 in control logic, line and branch coverage of at least 90% | 100% and 95.0% (19 of 20), 99.7% and 99.2% | 100% and 95.0%, 99.7% and 99.2% | sign-off |
| ECO 1: at most 100 cells added, none moved or removed, at most 600 nets rerouted | 93, 0, 0, 239 | not applicable | sign-off `frozen` |

Route 15's figures are in runs/signoff.csv and its
[clock report of ECO 1](runs/eco-1-clock-regions.rst).

## Status

The block is at **revision 2** and is **not signed off**. Release 1.3 adds
the 1.1 GHz grade beside the 1.0 GHz block. Release 1.3 is commit `be2a3f2`,
which records route 21. Its run of record, route 21, is
one `make signoff` from a clean checkout of commit `c35ca55` on eight
threads, started with `build/` empty; it built the base, the grade and ECO 1,
ran the sign-off command and the own checks on each, and ended with exit 0
after 3 h 2 min. The release commit adds only that run's records and
documents. Release 1.2 is commit `80c2fd6` (route 15).

| Configuration | Verdict (route 21) | Open rows | `--release` on route 21's databases |
|---|---|---|---|
| `signoff/daroca_isp.toml` (base, revision 1) | `SIGNOFF OPEN`, 28 groups passed | `rtl`, a fault of the check | `SIGNOFF FAIL`, 29 passed; failed: `rtl` |
| `signoff/daroca_isp_eco1.toml` (ECO 1, revision 2) | `SIGNOFF OPEN`, 28 groups passed | `rtl` and `equiv`, faults of the check | `SIGNOFF FAIL`, 29 passed; failed: `equiv`, `rtl` |
| `signoff/daroca_isp_1100.toml` (1.1 GHz grade) | `SIGNOFF OPEN`, 28 groups passed | `rtl`, a fault of the check | `SIGNOFF FAIL`, 29 passed; failed: `rtl` |

Every own check passed on all three layouts: scan shift, scan enable, the
clock report by region at SS and FF, the figures, the views with their
read-back and the four-state check, each bad case failing as it must. The
`rtl` and `equiv` rows stay open because the equivalence checks themselves
are at fault (signoff/pending), so the release bar fails on those rows only.
The base's and ECO 1's figures in route 21 equal route 19's; the 1.0 GHz
column above is still route 15's. The integration guide's tables have not
been updated with route 21's views.

### Work toward release 1.4

Release 1.4 is not made yet. Since release 1.3 the grade's flow places
spare cells (*Spare cells and ECO 2*), and revision 3, the `IDLE`
interrupt of ECO 2, is in the specification, the interface and the
patches in eco/, with its bench passing in the CI (`make eco2-bench`). The
figures below come from trials recorded in
[Spare cells and ECO 2](runs/spare-cells.rst), not from a run of record.

| Configuration | Trial | Verdict | What is open |
|---|---|---|---|
| `signoff/daroca_isp_1100.toml`, grade with 405 spare cells | route 23 (commit `16e7ced`) | `SIGNOFF OPEN`, 29 groups passed | `rtl`, a fault of the check; every own check passed |
| `signoff/daroca_isp_1100_eco2.toml`, ECO 2 (revision 3) | route 24 (ECO 2 scripts before their commit) | `SIGNOFF FAIL`, 25 groups passed | 20 spacing misses of the ECO's routing (`routing`, `drc`), one gate-level bench run (`reset_sweep`, seed 3) on both netlists, 33 undecided CRC registers (`equiv`), `rtl`, no `--record` row |

ECO 2's `frozen` check passed on route 24 with the held layers (V5 to M9)
unchanged and no cell added, moved, removed or resized.

<img src="runs/placement-spares.png" alt="Placement of route 23 with the spare clusters framed" width="480">

Route 23's placement with its 27 spare clusters framed in black, drawn by
`flow/place_image.py --spares` from route 23's final DEF.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command's checks of the sources
for the base and ECO 1 and the four-state reset check, and beside them, on
four flow threads, synthesis and placement with the outline, early sign-off
and floorplan checks (log in build/ci_layout.log). A failure in either part
fails `make ci`.

| Target | What it does |
|---|---|
| `make signoff` | the base, ECO 1 and the 1.1 GHz grade to GDS, with the sign-off run and the own checks on each |
| `make signoff-checks`, `make eco1-checks` | the sign-off run and the own checks on the finished base or ECO 1 layout |
| `make grade` | the 1.1 GHz grade to GDS, with flow/grade_1100.mk, in build/flow_1100 |
| `make grade-checks` | the grade's sign-off run and the own checks on its layout |
| `make eco1` | ECO 1 on the routed base, to GDS |
| `make bench`, `make eco1-bench` | lock, design and bench of the RTL or ECO 1's patched RTL |
| `make mutants`, `make coverage` | mutant and coverage checks |
| `make xcheck` | four-state check of the control outputs after reset |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages, database saved at each |
| `make clock-report`, `make figures` | clock insertion and skew by region, and the shares of gated flops, SLVT and link hold buffers |
| `make pictures` | runs/layout.png and runs/placement.png (set `FLOW_RESULTS` and `FLOW_REPORTS` to the ECO's folders under build/flow) |

Run times of `make signoff` and `make ci` are recorded in [Runs](runs/runs.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module
and Python 3 with NumPy. `.ci/run` checks for them and installs what Debian
provides.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Integration guide](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Functional ECO 1](doc/eco_1.rst)
- [Scan link hold recovery](doc/hold_recovery.rst)
- [Speed grade at 1.1 GHz](doc/speed_grade.rst)
- [Spare cells and ECO 2](doc/eco_2.rst)
- [Release notes](doc/release_notes.rst)
- [Runs](runs/runs.rst), every run of the flow
