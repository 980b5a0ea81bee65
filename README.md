# Hickory-LCAL

Hickory-LCAL is the per-lane adaptive LLR calibration block of a 1.6T PAM4 optical DSP, in ASAP7 at 1.476 GHz.
Every clk_sym cycle it maps 72 seven-bit soft symbols from the slicer to two 6-bit LLRs each for the inner Hamming decoder.
It gathers histograms of soft codes and decoder corrections in 32 lanes and steps its piecewise-linear mapping tables so that predicted and measured flip rates agree.
The block is one flat level, `lcal`, with 36 register-file macros, four clocks (clk_sym, clk_half, clk_qtr, clk_ring) and two modes (func, shift).

<img src="doc/images/spare_cells.png" alt="Placed cells and macros of lcal, spare-cell islands highlighted" width="300">

The picture is the release 2.0 candidate layout of run X10 (185.4 x 222.2 um): four bands of eight histogram banks and one delay macro, slicer port flops along the west edge, LLR and mask port flops along the east edge, clock root and control in the south strip, and the 80 spare-cell islands highlighted.

## 1. Targets

Release 2.0's release run REL2.0 (`make signoff SIGNOFF_ARGS=--release` from a clean clone of commit `1cc5c27`, `runs/rel2_0_candidate.rst`) gives SIGNOFF PASS with 29 checks and 18 of 19 own checks, but its setup and hold margins are short of release 1.0's and its Liberty view test fails, so release 2.0 is not yet released.
Sign-off figures are REL2.0's; the clock figures are the flow's own check of the same layout (run X10, which REL2.0 rebuilt unchanged).

| Target (Hickory-LCAL requirements) | Limit | Release 1.0 (REL1) | Release 2.0 candidate (REL2.0, X10) |
|---|---|---|---|
| Symbols mapped per clk_sym cycle | 72 | 72 | 72 (bench `workload`) |
| Slicer pin to LLR pin | at most 6 clk_sym cycles | 5 | 5 |
| Setup, func, SS | positive; release 2.0 at least release 1.0's | +17.0 ps | +9.9 ps (sign-off; short of release 1.0) |
| Hold, FF, func / shift | positive; release 2.0 at least release 1.0's | +8.4 / +7.9 ps | +9.7 / +7.0 ps (sign-off; shift short of release 1.0) |
| Skew within each domain, SS | 60 ps | clk_sym 16.0, clk_half 27.8, clk_qtr 18.0, clk_ring 3.2 ps | clk_sym 20.4, clk_half 26.4, clk_qtr 15.1, clk_ring 4.1 ps (flow's clock check, spare flops reported apart) |
| Insertion delay clk_sym / clk_ring, SS | 380 ps | 318.7 / 145.3 ps | 340.2 / 161.3 ps |
| Insertion delay clk_half / clk_qtr, SS | 450 ps | 339.7 / 328.3 ps | 329.3 / 340.2 ps |
| Skew clk_sym to clk_half / clk_qtr at crossing registers | 60 ps | 17.7 / 21.3 ps | 26.0 / 13.8 ps |
| SLVT share | at most 35% | 12.80% | 13.65% of logic cells, 13.53% with the 1,120 spare cells (all LVT) |
| Static IR drop per rail | 2% | 0.94% (VSS) | 0.95% (VSS, 6.62 mV), VDD 0.82%; workload power 254.0 mW |
| Router violations (every router report) | none | 0 (route and trim reports; repair_hold_drc.rpt held 4 shorts, unread) | 0 in route_drc.rpt, repair_hold_drc.rpt and trim_port_hold_drc.rpt |
| DRC, LVS | none | DRC 0 judged, LVS 7 of 7 | DRC 3 of 3, LVS 7 of 7 (0 shorts, 0 opens) |
| Equivalence, structure, crossings | proved | 6 of 6, structure and crossings pass | equiv 6 of 6, rtl 7 of 7, structure 6 of 6, crossings 11 of 11, constrained 19 of 19 (93,960 timed endpoints) |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 98.5% / 97.0%; 28 of 30, 20 of 20 | 98.5% / 97.0%; 28 of 30, 20 of 20 |
| Footprint | release 1.0's die, rows, pins and pin order | - | equal (footprint check); LEF abstract equal to release 1.0's |
| Spare cells | every logic cell within 25 um of an island; 0.3 to 1% of logic cells | none | 80 islands, 1,120 cells, 0.94% of 118,653 logic cells; every logic cell within 25 um; utilisation at placement 66.28% with them, 65.91% without |

Macro timing and power rest on the register files' typical-only Liberty, derated 10%: those figures are estimates.

## 2. Releases

| Release | Tag | Commit | What changed | Signed off by |
|---|---|---|---|---|
| 1.0 | `v1.0` | `f67abfc` | first release | run REL1: `make signoff SIGNOFF_ARGS=--release`, SIGNOFF PASS |
| 1.1 | `v1.1` | `200a850` | DELAY resets to 20, as an ECO on release 1.0's routed database | run REL1.1: SIGNOFF PASS for `lcal_eco1` with `--release` |
| 2.0 | none yet | candidate `1cc5c27` | re-spin on release 1.0's footprint: DELAY's reset in the RTL, spare-cell islands, the hand-off faults of release 1.0 fixed | REL2.0 gives SIGNOFF PASS; not released (margins, Liberty view test) |

`doc/releases.rst` holds the targets, results, closed and open items of releases 1.0 and 1.1, and how to rebuild each from its tag.

## 3. Open items

- Release 2.0's margins are not yet those of release 1.0: REL2.0 gives setup +9.9 ps at SS against +17.0 ps, and hold +7.0 ps at FF in shift mode against +7.9 ps. The hold miss lies on slicer inputs, where the trim stage judges hold in func mode only. clk_sym's insertion is 340.2 ps against 318.7 ps, and clk_ring's 161.3 ps against 145.3 ps. The same clock-tree scripts rebuild release 1.0's tree on release 1.0's placement (run ISO), so the tree builder's clustering follows the placement that the islands change. Setup repair now aims at +20 ps at global and detailed route; the trials moved between +4.5 and +15.7 ps (`runs/x1_spare_cells.rst`).
- The spare flops are hung after the tree on the nearest leaf of their domain that is clocked within 10 ps of the domain's mean, or on the nearest leaf where none lies within 20 um. Their arrival is reported apart from the domains' skew (X10 at SS: clk_sym 120 flops at 322.2 to 338.8 ps, clk_half 34, clk_qtr 4, clk_ring 2, each within 15 ps of its domain's mean).
- The Liberty view test failed 6 of 16 port groups in REL2.0. With the divided-clock inputs counted as sign-off counts them it fails 3 on the same layout (`sync_pulse` setup and hold and `ring_out` setup, by 2.8 to 11.7 ps), which lie in the flow's extraction (run V2); the ports with the least slack, `slc_soft` and `llr_out`, agree within 1.75 ps. `signoff/pending` lists it.
- Sign-off's frozen check stops on a start DEF that holds only die, rows and pins (`start.v holds no cell`, again with sign-off 1.6d in run F1), so the footprint is proved by the project's own footprint check, which compares die, rows, every pin and the pin order along each edge with release 1.0's.
- `doc/slack_table.rst` is generated from the candidate layout over the flow's own parasitics, not sign-off's.
- A short `rst_n` pulse that no clk_ring edge samples resets the core alone; a read in flight is then answered with the last completed read's data (run T1). The Hickory-LCAL specification, section 7.4, states it; no bench run shows it.
- Release 1.0's other open items (`doc/releases.rst`) stay open: estimated macro views, design review finding D8 not visible at the ports, two equivalent surviving mutants, the IR-drop split not agreed.

## 4. Building

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures), Verilator, Yosys, KLayout, Tcl 8.6 and Python 3.11.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, the test command that CI runs through `.ci/run`: lock, model tests, vector check, lint, library lists, sign-off function group (bench, coverage, mutants) beside synthesis to GDS with the floorplan, density, router, spare-cell, footprint, routed-slack, SLVT and clock-tree checks, early sign-off, equivalence, four-state reset, scan flush and divider phase; ends with `N passed, M failed` |
| `make bench` | all 12 testbench runs on the RTL |
| `make final` | synthesis to GDS in `build/lcal` (about 9 minutes at 8 threads, 15 at the pinned 4) |
| `make signoff` | the flow, every own check and the whole sign-off; every check runs even when another fails, one summary line each; `SIGNOFF_ARGS=--release` for a release |
| `make views` | the hand-off views in `build/lcal/handoff`: GDS, DEF, LEF, netlist, routed database, SDC per mode, one SPEF for every corner, Liberty at SS, TT and FF for each mode |
| `make liberty-test` | the func models at SS and FF in a wrapper, against a sign-off run of the same layout (run V2) |
| `make slack_table` | `doc/slack_table.rst` from the final layout, with the exception table taken from the constraints as the timer holds them |
| `make pictures` | placement, routed, layout, clock and spare-cell pictures in the build's reports |
| `make footprint RELEASE_DEF=...` | `tests/cases/release_1_0_footprint.def` from the routed DEF of a build of tag `v1.0` |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a stage reruns only when the content of its inputs changes.

## 5. State

- Releases 1.0 and 1.1 are signed off (runs REL1 and REL1.1). Release 2.0's candidate `1cc5c27` gives SIGNOFF PASS in run REL2.0 and is not released.
- `signoff/pending` lists the Liberty view test.
- CI (`.ci/run` from a clean clone of `1cc5c27`, empty home, beside REL2.0): 25 passed, 0 failed, 892 s.
- RTL: DELAY's reset value of 20 (release 1.1's change) is the only change of `rtl/` since release 1.0's freeze at commit `2927873`.
- Sizing: H = 32, the size the requirements plan, with its 36 macros; flat synthesis gives 100,584 cells. The plan's rule (the H nearest 84,000 cells) would give H = 8; this is a deviation from the plan's rule (run S1).

Documents: `doc/specification.rst` (the plan of the block, with the floorplan and the spare-cell islands in section 9), `doc/interface.rst`, `doc/integration.rst` (views, clocks, resets, sync, ring, power, release 2.0), `doc/design_review.rst`, `doc/slack_table.rst`, `doc/releases.rst`; tools in `tools/README.rst`; runs in `runs/`.
