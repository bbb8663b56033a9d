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

It comes in two configurations, each laid out on its own in the same outline
and pin plan:

| Configuration | Sources | Core clock | Sign-off configuration |
|---|---|---|---|
| 1.0 GHz block | revision 2: rtl/ with the patches eco/eco1_rtl.patch, eco1_model.patch and eco1_bench.patch, which `make` applies to a copy under build/eco1 | `clk_core` 1.0 ns | `signoff/daroca_isp.toml` |
| 1.1 GHz grade | revision 3: the same with eco/eco2_rtl.patch, eco2_model.patch and eco2_bench.patch as well (the `IDLE` interrupt), under build/eco2, and 405 spare cells | `clk_core` 909 ps, video budgets of 409.05 ps in and 454.5 ps out | `signoff/daroca_isp_1100.toml` |

Both layouts come from the sources of commit `3cf1ad6`, whose RTL
has the repairs of the five defects listed under *Status*. Their run of
record is route 31 (below).

<img src="runs/layout.png" alt="Routed 1.0 GHz block" width="480">

The routed 1.0 GHz block of route 31, drawn by `make pictures` from its
final database.

## Targets and results

Every figure comes from route 31, the run of record: one `make signoff` of
commit `3cf1ad6` from a clean checkout (runs/signoff.csv, the run
record [Release 1.4](runs/release-1.4.rst) and the clock reports
[1.0 GHz](runs/clock-regions.rst) and [1.1 GHz](runs/grade-1100-clock-regions.rst)).

| Target | 1.0 GHz block | 1.1 GHz grade | Source |
|---|---|---|---|
| `clk_core` setup slack in `func` at every corner (1.0 ns or 909 ps) | +14.2 ps at SS, +156.9 ps at TT, +196.6 ps at FF | +29.6 ps at SS, +188.1 ps at TT, +247.2 ps at FF | sign-off |
| Hold slack in `func` and `shift` at every corner | +8.1 ps at SS, +8.7 ps at TT, +6.4 ps at FF, in both modes | +28.6 ps at SS, +16.0 ps at TT, +6.1 ps at FF, in both modes | sign-off |
| Setup slack in `shift` | +4.44 ns at SS | +4.31 ns at SS | sign-off |
| `clk_core` insertion at most 350 ps, skew at most 80 ps, at SS | 253.4 to 327.4 ps and 74.1 ps (169.8 to 227.3 ps and 57.5 ps at FF) | 252.4 to 313.4 ps and 61.0 ps (169.5 to 209.5 ps and 40.0 ps at FF) | `make clock-report` |
| Slew at most 320 ps at every corner, at most 60 ps on clock pins (sign-off's bar) | 254.4 ps at SS, 40.1 ps on clock pins at TT | 256.7 ps at SS, 58.2 ps on clock pins at TT | sign-off |
| Static IR drop at most 3% per rail | 2.34% on VDD (14.7 mV), 2.01% on VSS (12.6 mV) | 2.53% on VDD (15.9 mV), 2.17% on VSS (13.7 mV) | sign-off |
| Outline from a starting utilization of 54% at 1.25:1, about 50,000 placed cells and 18 macros | die 340.632 x 273.240 um, core 336.312 x 268.920 um (flow/outline.mk), 43,206 cells and 18 macros at 54.3% of the core (the measured count is the corrected plan) | the same die, 44,203 cells (405 spares) and 18 macros at 54.5% | sign-off |
| Scan-link hold buffers on at most 10% of links | 7.7% (571 of 7,379) | 7.1% (527 of 7,382) | `make figures` |
| Cell area and power at most the goals (6,430 um2 and 71.87 mW at 1.0 GHz, 6,700 um2 and 80.0 mW for the grade) | 6,346.4 um2, 71.74 mW | 6,476.1 um2, 76.13 mW | sign-off `goals` |
| At least 85% of `clk_core` flip-flops behind regional gates, SLVT at most 32% of cells | 94.6% (5,086 of 5,379) and 0.9% (391 of 43,206) | 94.6% (5,086 of 5,379) and 1.1% (472 of 44,203) | `make figures` |
| Throughput of at least 1.99 pixels per core cycle | 2.00 | 2.00 at 0.909 ns | bench `workload` |
| Routing, DRC and LVS | pass, 0 router violations | pass, 0 router violations | sign-off |
| Clock-domain crossings | pass, 834 crossings | pass, 834 crossings | sign-off `crossings` |
| Equivalence with the synthesized netlist and with the RTL | `equiv` passed, `rtl` open as a fault of the check (1,145 of 6,435 registers, 13 of 1,100 macro inputs) | `equiv` passed, `rtl` open as a fault of the check (1,145 of 6,438 registers, 13 of 1,100 macro inputs) | sign-off `equiv`, `rtl` |
| Bench runs on the RTL and the final netlist | 17 of 17 on the RTL, 24 of 24 at gate level (twelve runs on each netlist) | 17 of 17 on the RTL, 24 of 24 at gate level, at 0.909 ns | sign-off `bench`, `gatesim` |
| Mutants caught, at least 85% of 30 and 70% of 20 in control logic, line and branch coverage of at least 90% | 96.7% and 90.0% (18 of 20), 99.7% and 99.2% | 96.7% and 90.0% (18 of 20), 99.7% and 99.2% | sign-off |

## Status

The block is **not signed off**. Release 1.4 is commit `9ddd245`, which
records route 31. Both configurations end `SIGNOFF OPEN` in route 31, with only the
`rtl` check open. Its rows in signoff/pending give it as a fault of the
check (`tool:`). Every other group passed, the crossing check among them,
with waivers whose reasons state what this RTL does.

| Configuration | Verdict of route 31 | Open rows |
|---|---|---|
| `signoff/daroca_isp.toml` (1.0 GHz, revision 2) | `SIGNOFF OPEN`, 27 groups passed | `rtl`, a fault of the check |
| `signoff/daroca_isp_1100.toml` (1.1 GHz, revision 3) | `SIGNOFF OPEN`, 27 groups passed | `rtl`, a fault of the check |

Every own check passed on both layouts, each bad case failing as it must:
scan shift of the 16 chains, scan enable reach, the clock report in both
modes at SS and FF, the figures, the views with their read-back, and the
four-state check. On the grade the figures also checked the 405 spare cells
(27 clusters, the farthest row point 34.4 um from one). The sign-off runs
ran in a clean clone outside the project folder, so their `lock` group
found no locked limits to compare and reads not applicable. `signoff lock`
in the project folder passed (0 of 116 locked files changed) with the
limits files of `3cf1ad6`. `signoff run --release` was not run on route
31's databases.

Both layouts carry the repairs of these defects, each with the test that
fails on the RTL before its commit:

| # | Defect | Mended in | Test |
|---|---|---|---|
| 1 | EOFs sent with positive running disparity (`0xBCB57575`, `0xBCB5D5D5`) ended no FC frame: `FC_ERROR` on good frames, and at minimum blanking the next frame overflowed | `3613dbb` | bench run `link_faults` |
| 2 | A table read met by a core reset could end without `pslverr` and with data 0 | `3613dbb` | bench run `reset_sweep` |
| 3 | An APB reset just after an SOFi3 could start a frame of the reset geometry (1920 x 1080) | `3613dbb` | bench run `resets` |
| 4 | `ENABLE` written in the first cycles after an APB reset kept the old configuration | `e0e6be9` | bench run `resets` (`d20ef27`) |
| 5 | After a core reset of a few ns the table response could change while the APB side took it | `e0e6be9` | assertion `table_response_held`, which fires in `reset_sweep` on the RTL before it |

Release 1.3 (commit `be2a3f2`) has defects 1, 2, 3 and 5 of this list.

Misses and known weaknesses:

- `rtl` stays open on both layouts. The check pairs the RTL's registers
  with the final netlist's by name. On the 1.0 GHz block it left 998
  registers of the RTL and 967 of the netlist without a partner and failed
  1,145 of 6,435 registers and 13 of 1,100 macro inputs. On the grade it
  left 998 and 957 without a partner and failed 1,145 of 6,438 registers and
  13 of 1,100 macro inputs. The `equiv` check, the gate-level bench runs and
  `make scan-enable-check` stand in.
- Three mutants survive the bench on both configurations: the `rx_events`
  acknowledge synchronizer's second stage held at 0 in the condition that
  clears `request` (event_handshake.sv, line 53), and the demosaic's
  `site_across_sum` and `laplacian` registers held at 1 (demosaic.sv, lines
  568 and 434). The mutant check passes with them, and no test was added for
  them in this release.
- The assertion `table_response_held` runs in simulation only (RTL and
  gate-level bench), with no formal proof.
- The crossing check takes the reason of the `static` waiver of `MODE`,
  `GEOMETRY`, `THRESHOLD` and `LINK_TIMEOUT` as given and does not verify
  it. The bench's `resets` and `reset_sweep` runs exercise it.
- The case of `ENABLE` written after an APB reset covers the first `pclk`
  cycle after six resets at different clock phases, not every cycle and
  phase.
- A bench race was seen at commit `2d62140` outside sign-off's seeds 1 to 3
  (at seed 8 a link SOF sent during the enabling write is taken as absent,
  on revisions 2 and 3). It has not been run again since.
- `make views` in the top folder reads ECO 1's database, because
  eco/eco1.mk sets the views' source. The views of the two layouts come from
  `make signoff-checks` and `make grade-checks`.

The metal ECO stages stay in the tree but are not part of `make signoff` or
`make ci`. ECO 1 and ECO 2 on routed databases (eco/eco1.mk, eco/eco2.mk,
`make eco1`, `make eco2`) last ran at commit `39b2b1c`, whose flow and ECO
files route 28 ran from `0adb251`. Run them from a checkout of that commit,
since on this tree their start layouts already hold their revisions. The
scan link hold ECO (`make hold-eco`, flow/hold_eco.tcl) runs at commit
`7a59921`, where its one run, on route 29, was stopped in detailed routing
before any result. `make sources` still applies the RTL patches of ECO 1
and ECO 2 to build revisions 2 and 3.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command's checks of the sources
of both configurations (lock, design, bench, coverage and mutants of
revision 2; lock, design and bench of revision 3 at 909 ps) and the
four-state reset check, and beside them, on four flow threads, synthesis and
placement with the outline, early sign-off and floorplan checks (log in
build/ci_layout.log). A failure in either part fails `make ci`.

| Target | What it does |
|---|---|
| `make signoff` | both configurations to GDS, with the sign-off run and the own checks on each (add `SIGNOFF_FLAGS=--record` for a run of record) |
| `make signoff-checks`, `make grade-checks` | the sign-off run and the own checks on the finished 1.0 GHz or 1.1 GHz layout |
| `make grade` | the 1.1 GHz grade to GDS, with flow/grade_1100.mk, in build/flow_1100 |
| `make bench`, `make grade-bench` | lock, design and bench of revision 2, or of revision 3 at 909 ps |
| `make mutants`, `make coverage` | mutant and coverage checks |
| `make xcheck` | four-state check of the control outputs after reset |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages of the 1.0 GHz block, database saved at each |
| `make clock-report`, `make figures` | clock insertion and skew by region, and the shares of gated flops, SLVT and link hold buffers |
| `make pictures` | runs/layout.png and runs/placement.png |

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
