# Hickory-LCAL

Hickory-LCAL is the per-lane adaptive LLR calibration block of a 1.6T PAM4 optical DSP, in ASAP7 at 1.476 GHz.
Every clk_sym cycle it maps 72 seven-bit soft symbols from the slicer to two 6-bit LLRs each for the inner Hamming decoder.
It gathers histograms of soft codes and decoder corrections in 32 lanes and steps its piecewise-linear mapping tables so that predicted and measured flip rates agree.
The block is one flat level, `lcal`, with 36 register-file macros, four clocks (clk_sym, clk_half, clk_qtr, clk_ring) and two modes (func, shift).

<img src="doc/images/spare_cells.png" alt="Placed cells and macros of lcal, spare-cell islands highlighted" width="300">

The picture is the release 2.0 candidate layout of run X10 (185.4 x 222.2 um): four bands of eight histogram banks and one delay macro, slicer port flops along the west edge, LLR and mask port flops along the east edge, clock root and control in the south strip, and the 80 spare-cell islands highlighted.

## 1. Targets

Release 2.0 is not signed off: its release run (REL2.0) has not been made.
The release 2.0 column holds the flow's own figures of the candidate layout, run X10 (`runs/x1_spare_cells.rst`), beside release 1.0's signed-off figures (run REL1).

| Target (Hickory-LCAL requirements) | Limit | Release 1.0 (REL1, sign-off) | Release 2.0 candidate (X10, flow's checks) |
|---|---|---|---|
| Symbols mapped per clk_sym cycle | 72 | 72 | 72 (bench `workload` on the release 2.0 RTL) |
| Slicer pin to LLR pin | at most 6 clk_sym cycles | 5 | 5 |
| Setup, func, SS | positive; release 2.0 at least release 1.0's | +17.0 ps | +11.0 ps (flow's routed timing; release 1.0's flow figure +15.9 ps) |
| Hold, FF, func / shift | positive; release 2.0 at least release 1.0's | +8.4 / +7.9 ps | +10.2 / +7.0 ps (flow; release 1.0's flow figures +10.0 / +10.0 ps) |
| Skew within each domain, SS | 60 ps | clk_sym 16.0, clk_half 27.8, clk_qtr 18.0, clk_ring 3.2 ps | clk_sym 20.4, clk_half 26.4, clk_qtr 15.1, clk_ring 4.1 ps (flow's clock check, spare flops reported apart) |
| Insertion delay clk_sym / clk_ring, SS | 380 ps | 318.7 / 145.3 ps | 340.2 / 161.3 ps |
| Insertion delay clk_half / clk_qtr, SS | 450 ps | 339.7 / 328.3 ps | 329.3 / 340.2 ps |
| Skew clk_sym to clk_half / clk_qtr at crossing registers | 60 ps | 17.7 / 21.3 ps | 26.0 / 13.8 ps |
| SLVT share | at most 35% | 12.80% | 13.65% of logic cells, 13.53% with the 1,120 spare cells (all LVT) |
| Static IR drop per rail | 2% | 0.94% (VSS) | not measured |
| Router violations (every router report) | none | 0 (route and trim reports; repair_hold_drc.rpt held 4 shorts, unread) | 0 in route_drc.rpt, repair_hold_drc.rpt and trim_port_hold_drc.rpt |
| DRC, LVS | none | DRC 0 judged, LVS 7 of 7 | not run |
| Equivalence, structure, crossings | proved | 6 of 6, structure and crossings pass | sign-off on X2's layout: equiv 6 of 6, rtl 7 of 7, structure 6 of 6, crossings 11 of 11, electrical 13 of 13, constrained and exceptions pass (93,960 timed endpoints, as release 1.0) |
| Footprint | release 1.0's die, rows, pins and pin order | - | equal (footprint check) |
| Spare cells | every logic cell within 25 um of an island; 0.3 to 1% of logic cells | none | 80 islands, 1,120 cells, 0.94% of 118,653 logic cells; every logic cell within 25 um; utilisation at placement 66.28% with them, 65.91% without |

Macro timing and power rest on the register files' typical-only Liberty, derated 10%: those figures are estimates.

## 2. Releases

| Release | Tag | Commit | What changed | Signed off by |
|---|---|---|---|---|
| 1.0 | `v1.0` | `f67abfc` | first release | run REL1: `make signoff SIGNOFF_ARGS=--release`, SIGNOFF PASS |
| 1.1 | `v1.1` | `200a850` | DELAY resets to 20, as an ECO on release 1.0's routed database | run REL1.1: SIGNOFF PASS for `lcal_eco1` with `--release` |
| 2.0 | none yet | this branch | re-spin on release 1.0's footprint: DELAY's reset in the RTL, spare-cell islands, the hand-off faults of release 1.0 fixed | not yet |

`doc/releases.rst` holds the targets, results, closed and open items of releases 1.0 and 1.1, and how to rebuild each from its tag.

## 3. Open items

- REL2.0, the whole `make signoff SIGNOFF_ARGS=--release` from a clean clone, has not run. No DRC, LVS, IR, power, coverage or mutant figure exists for release 2.0 yet.
- Release 2.0's margins are not yet those of release 1.0. In the flow's own timing of X10, setup at SS is +11.0 ps against release 1.0's +15.9 ps there (+17.0 ps at sign-off), and hold at FF in shift mode +7.0 ps against +10.0 ps (+7.9 ps at sign-off). clk_sym's insertion is 340.2 ps against 318.7 ps, and clk_ring's 161.3 ps against 145.3 ps. The same clock-tree scripts rebuild release 1.0's tree on release 1.0's placement (run ISO), so the tree builder's clustering follows the placement that the islands change. Setup repair now aims at +20 ps at global and detailed route; the trials moved between +4.5 and +15.7 ps (`runs/x1_spare_cells.rst`).
- The spare flops are hung after the tree on the nearest leaf of their domain that is clocked within 10 ps of the domain's mean, or on the nearest leaf where none lies within 20 um. Their arrival is reported apart from the domains' skew (X10 at SS: clk_sym 120 flops at 322.2 to 338.8 ps, clk_half 34, clk_qtr 4, clk_ring 2, each within 15 ps of its domain's mean).
- The Liberty view test (`make liberty-test`, run V1) passes 9 of 16 port groups within 2 ps of sign-off on release 1.0's layout. The divided-clock ports (`dec_flip`, `eq_*`) differ by up to 12.8 ps and `ring_out`, `llr_out` setup by up to 8.7 ps, which rests on the difference between the flow's extraction and sign-off's. It is not in CI or `make signoff` yet.
- Sign-off's frozen check stops on a start DEF that holds only die, rows and pins (`start.v holds no cell`), so the footprint is proved by the project's own footprint check, which compares die, rows, every pin and the pin order along each edge with release 1.0's.
- `doc/slack_table.rst` still holds release 1.0's figures; the exception table is now generated from the constraints as the timer holds them (run T1), and has not been regenerated on a release 2.0 layout.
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
| `make liberty-test` | the func models at SS and FF in a wrapper, against a sign-off run of the same layout (run V1) |
| `make slack_table` | `doc/slack_table.rst` from the final layout, with the exception table taken from the constraints as the timer holds them |
| `make pictures` | placement, routed, layout, clock and spare-cell pictures in the build's reports |
| `make footprint RELEASE_DEF=...` | `tests/cases/release_1_0_footprint.def` from the routed DEF of a build of tag `v1.0` |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a stage reruns only when the content of its inputs changes.

## 5. State

- Releases 1.0 and 1.1 are signed off (runs REL1 and REL1.1); release 2.0 is in progress on this branch.
- `signoff/pending` is empty.
- RTL: DELAY's reset value of 20 (release 1.1's change) is the only change of `rtl/` since release 1.0's freeze at commit `2927873`.
- Sizing: H = 32, the size the requirements plan, with its 36 macros; flat synthesis gives 100,584 cells. The plan's rule (the H nearest 84,000 cells) would give H = 8; this is a deviation from the plan's rule (run S1).

Documents: `doc/specification.rst` (the plan of the block, with the floorplan and the spare-cell islands in section 9), `doc/interface.rst`, `doc/integration.rst` (views, clocks, resets, sync, ring, power, release 2.0), `doc/design_review.rst`, `doc/slack_table.rst`, `doc/releases.rst`; tools in `tools/README.rst`; runs in `runs/`.
