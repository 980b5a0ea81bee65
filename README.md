# Hickory-LCAL

Hickory-LCAL is the per-lane adaptive LLR calibration block of a 1.6T PAM4 optical DSP, in ASAP7 at 1.476 GHz.
Every clk_sym cycle it maps 72 seven-bit soft symbols from the slicer to two 6-bit LLRs each for the inner Hamming decoder.
It gathers histograms of soft codes and decoder corrections in 32 lanes and steps its piecewise-linear mapping tables so that predicted and measured flip rates agree.
The block is one flat level, `lcal`, with 36 register-file macros, four clocks (clk_sym, clk_half, clk_qtr, clk_ring) and two modes (func, shift).

<img src="doc/images/spare_cells.png" alt="Placed cells and macros of lcal, spare-cell islands highlighted" width="300">

The picture is release 3.0's layout (run REL3.0, commit `c346ce7`; 185.4 x 222.2 um): four bands of eight histogram banks and one delay macro, slicer port flops along the west edge, LLR and mask port flops along the east edge, clock root and control in the south strip, and the 82 spare-cell islands highlighted.

## 1. Targets

Release 3.0 is signed off: run REL3.0 (`make signoff SIGNOFF_ARGS=--release` from a clean clone of commit `c346ce722c11e05990183d1387b32e75e89bfde6` beside the locked limits, `runs/rel3_0_release.rst`) gives SIGNOFF PASS (29 checks, lock and record included) and passes 19 of 19 own checks.
Release 3.0 is a re-spin from the RTL on release 1.0's footprint. It holds release 2.1's change (a freeze acknowledged before the first sync pulse, CONTROL bit 5) in the RTL, and fixes two faults of release 2.1: the LMS step now leaves LLR 0 (run B2), and the freeze pair passes a synchroniser before the first sync pulse (run B3).
Every figure below is from run REL3.0 (routed DEF SHA-256 `69e74f4ac8a1...`); release 2.0's are from run REL2.1D.

| Target (Hickory-LCAL requirements) | Limit | Release 3.0 (REL3.0) | Release 2.0 (REL2.1D) |
|---|---|---|---|
| Symbols mapped per clk_sym cycle | 72 | 72 (bench `workload`) | 72 |
| Slicer pin to LLR pin | at most 6 clk_sym cycles | 5 | 5 |
| Setup, func, SS / TT / FF | positive | +20.2 / +80.9 / +111.8 ps (slc_soft[446] at SS) | +18.5 / +77.0 / +108.6 ps |
| Hold, FF, func / shift | positive | +9.4 ps (slc_soft[410]) / +9.6 ps | +10.2 / +10.2 ps |
| Slack of each ordered pair of clk_sym, clk_half, clk_qtr, SS and FF | positive | every pair positive, least +9.6 ps (clk_sym to clk_sym, hold FF; `doc/slack_table.rst` on run REL3.0's parasitics) | every pair positive |
| Skew within each domain, SS | 60 ps | clk_sym 18.7, clk_half 25.9, clk_qtr 21.1, clk_ring 2.3 ps (flow's clock check; spare flops reported apart) | 22.5, 23.0, 18.7, 2.0 ps |
| Insertion delay clk_sym / clk_ring, SS | 380 ps | 293.6 / 157.3 ps | 327.4 / 160.3 ps |
| Insertion delay clk_half / clk_qtr, SS | 450 ps | 331.1 / 325.1 ps | 336.3 / 338.1 ps |
| Skew clk_sym to clk_half / clk_qtr at crossing registers, SS | 60 ps | 47.4 / 43.0 ps | 15.5 / 24.3 ps |
| SLVT share | at most 35% | 13.31% | 14.57% |
| Static IR drop per rail | 2% | 0.94% (VSS, 6.59 mV), VDD 0.82% (5.75 mV); 254.2 mW | 0.95% (VSS, 6.63 mV), VDD 0.83%; 254.2 mW |
| Router violations | none | 0 in every router report; sign-off routing 6 of 6 | 0 |
| DRC, LVS | none | DRC 3 of 3, LVS 7 of 7 | DRC 3 of 3, LVS 7 of 7 |
| Equivalence, structure, crossings | proved | equiv 6 of 6, rtl 7 of 7, structure 6 of 6, crossings 13 of 13 | equiv 6 of 6, rtl 7 of 7, structure 6 of 6, crossings 11 of 11 |
| Coverage, mutants | 90%; 85% and 70% | 98.49% / 97.07%; 28 of 30, 20 of 20 | 98.5% / 97.0%; 28 of 30, 20 of 20 |

Macro timing and power rest on the register files' typical-only Liberty, derated 10%: those figures are estimates.
The flow's clock check measures the skew and insertion targets; sign-off judges port skew and clock slew (22 of 22 items).

## 2. Releases

The repository carries no tags: check out a release by its commit id.

| Release | Commit | What changed | Signed off by |
|---|---|---|---|
| 1.0 | `f67abfc970b1316c89d4647328b0c4bb68750e81` | first release | run REL1: `make signoff SIGNOFF_ARGS=--release`, SIGNOFF PASS |
| 1.1 | `200a850b19e304f835fb840968f6fc627ee46402` | DELAY resets to 20, as an ECO on release 1.0's routed database | run REL1.1: SIGNOFF PASS for `lcal_eco1` with `--release` |
| 2.0 | `2847bea8cb3d7ded5b17abcd0ba49404f5d29e35` | re-spin on release 1.0's footprint: DELAY's reset in the RTL, spare-cell islands, the hand-off faults of release 1.0 fixed | run REL2.0D: SIGNOFF PASS, own checks 19 of 19 |
| 2.1 | `04fa507172f69d7631b03635b7fe14e1a3172775` | a freeze is acknowledged before the first sync pulse, CONTROL bit 5; metal-only ECO on release 2.0 | not signed off: run REL2.1D gives SIGNOFF FAIL for `lcal_eco2` on the equivalence check alone (`doc/releases.rst`, section 4) |
| 3.0 | `c346ce722c11e05990183d1387b32e75e89bfde6` | re-spin from the RTL on the same footprint: release 2.1's change in the RTL, the LMS step at LLR 0 and the freeze pair before the first sync pulse fixed | run REL3.0: SIGNOFF PASS, own checks 19 of 19 |

`doc/releases.rst` holds each release's rebuild steps by commit id, and the targets, results, closed and open items of each release.
The release 2.1 ECO's patch, scripts and sign-off configuration (`eco/`, `flow/eco*.tcl`, `flow/eco.mk`, `signoff/lcal_eco2.toml`) stay in the tree outside the build and CI; they run at commit `a01c2a4`, the last commit whose sources are release 2.0's.

## 3. Open items

- Skew between clk_sym and the divided clocks at crossing registers is 47.4 ps (clk_half) and 43.0 ps (clk_qtr) at SS, within the 60 ps limit but above release 2.0's 15.5 and 24.3 ps. The clock-tree stage built clk_sym's tree with 263 leaves (321 for release 2.1's RTL in run T2), and it can delay a divided domain to meet clk_sym but not the reverse (`runs/rel3_0_release.rst`, section 3).
- Hold at FF is +9.4 ps in sign-off against the flow's 10 ps margin (release 2.0: +10.2 ps).
- The reference model differs from the RTL at three ring-write edges that no bench run drives: a CONTROL write with bit 4 executed at the UPDATE entry edge raises `eq_upd_req` at that edge in the model and one clk_qtr edge later in the RTL; one executed at `A+2` is lost in the model and kept in the RTL; a WINDOW or DELAY write at the edge that takes the pending values is taken at once in the model and stays pending in the RTL. The interface description follows the RTL. Found by reading the model against the RTL, and for the first two by short runs of the model and of the sequencer alone; no bench run drives them.
- Release 2.1 stays not signed off (`doc/releases.rst`, section 4.2); release 3.0 replaces it.
- Sign-off's frozen check stops on a start DEF that holds only die, rows and pins (run F1), so the footprint against release 1.0 is proved by the project's own footprint check.
- The synchroniser's settling and the freeze flop's direct path are not simulated (run B3, section 4); the crossing entry for the direct path rests on its reason.
- Release 1.0's other open items (`doc/releases.rst`) stay open: estimated macro views, design review finding D8 not visible at the ports, two equivalent surviving mutants (survivors 14 and 31 in run REL3.0), the IR-drop split not agreed.

## 4. Building

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures), Verilator, Yosys, KLayout, Tcl 8.6 and Python 3.11.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, the test command that CI runs through `.ci/run`: lock, model tests, vector check, lint, library lists, sign-off function group (bench, coverage, mutants) beside synthesis to GDS with the floorplan, density, router, spare-cell, footprint, routed-slack, SLVT and clock-tree checks, early sign-off, equivalence, four-state reset, scan flush and divider phase; ends with `N passed, M failed` |
| `make bench` | the 12 testbench runs on the RTL |
| `make final` | synthesis to GDS in `build/lcal` (422 s at the pinned 4 threads in run REL3.0) |
| `make signoff` | the flow, every own check and the whole sign-off of `lcal`; every check runs even when another fails, one summary line each; `SIGNOFF_ARGS=--release` for a release |
| `make views` | the hand-off views of the final layout in `build/lcal/handoff` |
| `make liberty-test` | the func models at SS and FF in a wrapper, against a sign-off run of the same layout (run V2) |
| `make slack_table` | `doc/slack_table.rst` from the final layout, with the exception table taken from the constraints as the timer holds them |
| `make pictures` | placement, routed, layout, clock and spare-cell pictures in the build's reports |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a stage reruns only when the content of its inputs changes.

## 5. State

- Release 3.0 is signed off (run REL3.0). Release 2.0 is signed off (runs REL2.0D, REL2.1 and REL2.1D); release 2.1 is not.
- `signoff/pending` is empty.
- The record (`runs/signoff.csv`) holds release 2.0's figures for `lcal`; run REL3.0's figures lie within its 2% (record 18 of 18).
- RTL: `rtl/` is release 3.0's.
- Sizing: H = 32, the size the requirements plan, with its 36 macros; flat synthesis gives 100,936 cells for release 3.0 (run S1 for the choice of H).

Documents: `doc/specification.rst` (the plan of the block, with the floorplan and the spare-cell islands in section 9), `doc/interface.rst`, `doc/integration.rst` (views, clocks, resets, sync, ring, power, releases 2.0 to 3.0), `doc/design_review.rst`, `doc/slack_table.rst`, `doc/releases.rst`; tools in `tools/README.rst`; runs in `runs/`.
