# Hickory-LCAL

Hickory-LCAL is the per-lane adaptive LLR calibration block of a 1.6T PAM4 optical DSP, in ASAP7 at 1.476 GHz.
Every clk_sym cycle it maps 72 seven-bit soft symbols from the slicer to two 6-bit LLRs each for the inner Hamming decoder.
It gathers histograms of soft codes and decoder corrections in 32 lanes and steps its piecewise-linear mapping tables so that predicted and measured flip rates agree.
The block is one flat level, `lcal`, with 36 register-file macros, four clocks (clk_sym, clk_half, clk_qtr, clk_ring) and two modes (func, shift).

<img src="doc/images/spare_cells.png" alt="Placed cells and macros of lcal, spare-cell islands highlighted" width="300">

The picture is release 2.0's layout (run CT1, which release run REL2.0D rebuilt unchanged at tag `v2.0`; 185.4 x 222.2 um): four bands of eight histogram banks and one delay macro, slicer port flops along the west edge, LLR and mask port flops along the east edge, clock root and control in the south strip, and the 80 spare-cell islands highlighted.

## 1. Targets

Release 2.0 is signed off. Its release run REL2.0D (`make signoff SIGNOFF_ARGS=--release` from a clean clone of commit `2847bea`, tag `v2.0`, `runs/rel2_0d_release.rst`) gives SIGNOFF PASS (29 checks) and passes 19 of 19 own checks.
Sign-off figures are REL2.0D's; the clock figures are the flow's own clock check of the same layout.

| Target (Hickory-LCAL requirements) | Limit | Release 1.0 (REL1) | Release 2.0 (REL2.0D) |
|---|---|---|---|
| Symbols mapped per clk_sym cycle | 72 | 72 | 72 (bench `workload`) |
| Slicer pin to LLR pin | at most 6 clk_sym cycles | 5 | 5 |
| Setup, func, SS | positive; release 2.0 at least release 1.0's | +17.0 ps | +18.5 ps (slc_soft[183]) |
| Hold, FF, func / shift | positive; release 2.0 at least release 1.0's | +8.4 / +7.9 ps | +10.2 / +10.2 ps (a scan input of llr_out[792]) |
| Skew within each domain, SS | 60 ps | clk_sym 16.0, clk_half 27.8, clk_qtr 18.0, clk_ring 3.2 ps | clk_sym 22.5, clk_half 23.0, clk_qtr 18.7, clk_ring 2.0 ps (spare flops reported apart) |
| Insertion delay clk_sym / clk_ring, SS | 380 ps | 318.7 / 145.3 ps | 327.4 / 160.3 ps |
| Insertion delay clk_half / clk_qtr, SS | 450 ps | 339.7 / 328.3 ps | 336.3 / 338.1 ps |
| Skew clk_sym to clk_half / clk_qtr at crossing registers | 60 ps | 17.7 / 21.3 ps | 15.5 / 24.3 ps |
| SLVT share | at most 35% | 12.80% | 14.57% (flow's SLVT check) |
| Static IR drop per rail | 2% | 0.94% (VSS) | 0.95% (VSS, 6.63 mV), VDD 0.83% (5.78 mV); workload power 254.2 mW |
| Router violations (every router report) | none | 0 (route and trim reports; repair_hold_drc.rpt held 4 shorts, unread) | 0 in every router report |
| DRC, LVS | none | DRC 0 judged, LVS 7 of 7 | DRC 3 of 3, LVS 7 of 7 |
| Equivalence, structure, crossings | proved | 6 of 6, structure and crossings pass | equiv 6 of 6, rtl 7 of 7, structure 6 of 6, crossings 11 of 11, constrained 19 of 19 (93,960 timed endpoints) |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 98.5% / 97.0%; 28 of 30, 20 of 20 | 98.5% / 97.0%; 28 of 30, 20 of 20 |
| Footprint | release 1.0's die, rows, pins and pin order | - | equal (footprint check); LEF abstract equal to REL2.0C's, which REL2.0B's layout showed equal to release 1.0's |
| Liberty views against sign-off's port slacks | within 2 ps in each port group | - | 16 of 16 groups, worst 0.92 ps (`eq_in` setup, where the flow's timing stands in for sign-off's); views over sign-off's SPEF (run V3) |
| Spare cells | every logic cell within 25 um of an island; 0.3 to 1% of logic cells | none | 80 islands, 1,120 cells, 0.95% of 118,043 logic cells; every logic cell within 25 um; utilisation at placement 65.91% without them, spare cells 0.37% of the core |

Macro timing and power rest on the register files' typical-only Liberty, derated 10%: those figures are estimates.

## 2. Releases

| Release | Tag | Commit | What changed | Signed off by |
|---|---|---|---|---|
| 1.0 | `v1.0` | `f67abfc` | first release | run REL1: `make signoff SIGNOFF_ARGS=--release`, SIGNOFF PASS |
| 1.1 | `v1.1` | `200a850` | DELAY resets to 20, as an ECO on release 1.0's routed database | run REL1.1: SIGNOFF PASS for `lcal_eco1` with `--release` |
| 2.0 | `v2.0` | `2847bea` | re-spin on release 1.0's footprint: DELAY's reset in the RTL, spare-cell islands, the hand-off faults of release 1.0 fixed | run REL2.0D: `make signoff SIGNOFF_ARGS=--release`, SIGNOFF PASS, own checks 19 of 19 (REL2.0C of `a1ed9d2` passed too, with setup 0.8 ps short of release 1.0's, and is superseded) |

`doc/releases.rst` holds the targets, results, closed and open items of releases 1.0 and 1.1, and how to rebuild each from its tag.

## 3. Open items

- Insertion delay at SS is over release 1.0's for clk_sym (327.4 against 318.7 ps), clk_qtr (338.1 against 328.3 ps) and clk_ring (160.3 against 145.3 ps), and clk_sym's skew is 22.5 against 16.0 ps. The same clock-tree scripts rebuild release 1.0's tree on release 1.0's placement (run ISO), so the tree builder's trunk follows the placement that the islands change. Run CT1 removed one cause, a repeater under the clk_sym root (340.2 to 327.4 ps); clk_ring's tree was not changed.
- Sign-off's frozen check stops on a start DEF that holds only die, rows and pins (`start.v holds no cell`, again with sign-off 1.6d in run F1), so the footprint is proved by the project's own footprint check, which compares die, rows, every pin and the pin order along each edge with release 1.0's.
- The spare flops are hung after the tree on the nearest leaf of their domain that is clocked within 10 ps of the domain's mean, or on the nearest leaf where none lies within 20 um; their arrival is reported apart from the domains' skew.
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
| `make views` | the hand-off views in `build/lcal/handoff`: GDS, DEF, LEF, netlist, routed database, SDC per mode, one SPEF for every corner (sign-off's extraction, from a run of its parasitics check in `build/lcal/extraction`), Liberty at SS, TT and FF for each mode |
| `make liberty-test` | the func models at SS and FF in a wrapper, against a sign-off run of the same layout (run V2) |
| `make slack_table` | `doc/slack_table.rst` from the final layout, with the exception table taken from the constraints as the timer holds them |
| `make pictures` | placement, routed, layout, clock and spare-cell pictures in the build's reports |
| `make footprint RELEASE_DEF=...` | `tests/cases/release_1_0_footprint.def` from the routed DEF of a build of tag `v1.0` |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a stage reruns only when the content of its inputs changes.

## 5. State

- Releases 1.0, 1.1 and 2.0 are signed off (runs REL1, REL1.1 and REL2.0D). The figures of this README are REL2.0D's, of commit `2847bea`.
- `signoff/pending` is empty.
- The record (`runs/signoff.csv`) holds release 2.0's figures, written by `signoff run --record` with `--only size,placement` and `--only slack,power,routing` on the release 2.0 layout, since sign-off refuses `--record` together with `--release`.
- CI (`.ci/run` from a clean clone of `2847bea`, empty home, beside run REL2.0D): 25 passed, 0 failed, 539 s.
- RTL: DELAY's reset value of 20 (release 1.1's change) is the only change of `rtl/` since release 1.0's freeze at commit `2927873`.
- Sizing: H = 32, the size the requirements plan, with its 36 macros; flat synthesis gives 100,584 cells. The plan's rule (the H nearest 84,000 cells) would give H = 8; this is a deviation from the plan's rule (run S1).

Documents: `doc/specification.rst` (the plan of the block, with the floorplan and the spare-cell islands in section 9), `doc/interface.rst`, `doc/integration.rst` (views, clocks, resets, sync, ring, power, release 2.0), `doc/design_review.rst`, `doc/slack_table.rst`, `doc/releases.rst`; tools in `tools/README.rst`; runs in `runs/`.
