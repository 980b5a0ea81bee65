# Hickory-LCAL

Hickory-LCAL is the per-lane adaptive LLR calibration block of a 1.6T PAM4 optical DSP, in ASAP7 at 1.476 GHz.
Every clk_sym cycle it maps 72 seven-bit soft symbols from the slicer to two 6-bit LLRs each for the inner Hamming decoder.
It gathers histograms of soft codes and decoder corrections in 32 lanes and steps its piecewise-linear mapping tables so that predicted and measured flip rates agree.
The block is one flat level, `lcal`, with 36 register-file macros, four clocks (clk_sym, clk_half, clk_qtr, clk_ring) and two modes (func, shift).

<img src="doc/images/spare_cells.png" alt="Placed cells and macros of lcal, spare-cell islands highlighted" width="300">

The picture is release 2.0's layout (run CT1, which release runs REL2.0D, REL2.1 and REL2.1D rebuilt unchanged from commit `2847bea` and later commits; 185.4 x 222.2 um): four bands of eight histogram banks and one delay macro, slicer port flops along the west edge, LLR and mask port flops along the east edge, clock root and control in the south strip, and the 80 spare-cell islands highlighted.

## 1. Targets

Release 2.0 is signed off: run REL2.0D (`make signoff SIGNOFF_ARGS=--release` from a clean clone of commit `2847bea8cb3d7ded5b17abcd0ba49404f5d29e35`, `runs/rel2_0d_release.rst`) gives SIGNOFF PASS (29 checks) and passes 19 of 19 own checks.
Release 2.1 is a metal-only ECO of release 2.0 that acknowledges a freeze before the first sync pulse, with CONTROL bit 5 to turn that off (`doc/interface.rst`, sections 5.2 and 8). It is not signed off: in run REL2.1D (`make signoff SIGNOFF_ARGS=--release` from a clean clone of commit `7f9a404`, which differs from the release commit `04fa507` in documents only, `runs/rel2_1d_release.rst`) its sign-off gives SIGNOFF FAIL on the equivalence check alone, which leaves 209 registers of the LMS engine undecided (section 3), and release 2.0 gives SIGNOFF PASS again. Every own check passes but the project's own ECO equivalence proof, which is undecided for the same cause. Both columns below are from run REL2.1; run REL2.1D built the same routed DEFs and gives the same sign-off figures.

| Target (Hickory-LCAL requirements) | Limit | Release 2.0 (REL2.1) | Release 2.1 (REL2.1) |
|---|---|---|---|
| Symbols mapped per clk_sym cycle | 72 | 72 (bench `workload`) | 72 |
| Slicer pin to LLR pin | at most 6 clk_sym cycles | 5 | 5 |
| Setup, func, SS | positive; release 2.1 within 1 ps of release 2.0 or better | +18.5 ps (slc_soft[183]) | +20.1 ps (slc_soft[183]) |
| Hold, FF, func / shift | positive; release 2.1 within 1 ps of release 2.0 | +10.2 / +10.2 ps (a scan input of llr_out[792]) | +10.2 / +10.2 ps |
| Skew within each domain, SS | 60 ps | clk_sym 22.5, clk_half 23.0, clk_qtr 18.7, clk_ring 2.0 ps (spare flops reported apart) | the same (flow's clock check) |
| Insertion delay clk_sym / clk_ring, SS | 380 ps | 327.4 / 160.3 ps | the same |
| Insertion delay clk_half / clk_qtr, SS | 450 ps | 336.3 / 338.1 ps | the same |
| Skew clk_sym to clk_half / clk_qtr at crossing registers | 60 ps | 15.5 / 24.3 ps | 15.2 / 24.0 ps (the spare flop of CONTROL bit 5 is now a crossing register) |
| SLVT share | at most 35% | 14.57% | 14.57% |
| Static IR drop per rail | 2% | 0.95% (VSS, 6.63 mV), VDD 0.83%; 254.2 mW | 0.95% (VSS, 6.63 mV), VDD 0.83% (5.78 mV); 254.2 mW |
| Router violations | none | 0 in every router report | 0 (release reports and the ECO's check of the whole block) |
| DRC, LVS | none | DRC 3 of 3, LVS 7 of 7 | DRC 3 of 3, LVS 7 of 7 |
| Equivalence, structure, crossings | proved | equiv 6 of 6, rtl 7 of 7, structure 6 of 6, crossings 11 of 11 | equiv 5 of 6 (209 registers undecided; 345 in run E2), rtl 7 of 7, structure 6 of 6, crossings 11 of 11, frozen 15 of 15 |
| Coverage, mutants | 90%; 85% and 70% | 98.5% / 97.0%; 28 of 30, 20 of 20 | 98.5% / 97.0%; 28 of 30, 20 of 20 |

The ECO's own targets (sign-off's frozen check against release 2.0's routed layout, and the project's ECO checks):

| Target | Limit | Release 2.1 |
|---|---|---|
| Cells added, removed, moved, resized (fill included) | 0 | 0, 0, 0, 0 (frozen check) |
| Ports, pins, pin order, outline, clock tree, placement, base layers | unchanged | unchanged (frozen check, 15 of 15 items) |
| Layers V5 to M9 | unchanged | unchanged (frozen check); M6 and M7 held by routing the ECO's nets on M2 to M5 |
| Nets rerouted | at most 22 | 22 (the nets whose pins changed); every other net keeps release 2.0's wiring (`make eco-held-nets`) |
| Spare cells used | from the islands | 9 cells of islands spare_010, spare_067 and spare_072 (`make eco-spare-cells`) |
| Masks changed | metal and via only | M2 to M5, V1 to V4 (`eco/freeze_ack_masks.txt`) |
| Difference from release 2.0 | exactly the changed registers | the acknowledge, reply data bit 5 and the spare flop of CONTROL bit 5 (`runs/e2_difference_proof.rst`) |
| Bench on release 2.0's RTL | must fail | fails in `freeze` and `reset` on mismatches (`runs/e2_bench_on_release_2_0.rst`) |
| Flops not scan-tested | stated | 1 of 17,267 (the spare flop of CONTROL bit 5) |

Macro timing and power rest on the register files' typical-only Liberty, derated 10%: those figures are estimates.

## 2. Releases

The repository carries no tags: check out a release by its commit id.

| Release | Commit | What changed | Signed off by |
|---|---|---|---|
| 1.0 | `f67abfc970b1316c89d4647328b0c4bb68750e81` | first release | run REL1: `make signoff SIGNOFF_ARGS=--release`, SIGNOFF PASS |
| 1.1 | `200a850b19e304f835fb840968f6fc627ee46402` | DELAY resets to 20, as an ECO on release 1.0's routed database | run REL1.1: SIGNOFF PASS for `lcal_eco1` with `--release` |
| 2.0 | `2847bea8cb3d7ded5b17abcd0ba49404f5d29e35` | re-spin on release 1.0's footprint: DELAY's reset in the RTL, spare-cell islands, the hand-off faults of release 1.0 fixed | run REL2.0D: SIGNOFF PASS, own checks 19 of 19 |
| 2.1 | `04fa507172f69d7631b03635b7fe14e1a3172775` | a freeze is acknowledged before the first sync pulse, CONTROL bit 5; metal-only ECO on release 2.0 | not signed off: run REL2.1D gives SIGNOFF PASS for `lcal` and SIGNOFF FAIL for `lcal_eco2` on the equivalence check alone (section 3); own checks pass but the project's own ECO equivalence proof |

`doc/releases.rst` holds each release's rebuild steps by commit id, and the targets, results, closed and open items of releases 1.0 and 1.1.

## 3. Open items

- Release 2.1, sign-off's equivalence check: 209 of 17,262 registers' next states are undecided, the sums of 6 of the LMS engine's 16 channels (run E3). The ECO's netlist keeps release 2.0's mapping of the LMS engine. A plain resynthesis of the patched RTL mapped it anew and left 345 undecided (run E2); the resynthesis is now built on release 2.0's operator choices, which 500 of 506 operators follow, and the six that do not are these sums. Their inputs come from table logic that the resynthesis maps anew, and arrive 21 to 47 ps earlier than in release 2.0's synthesis, so the synthesis takes them as changed operators (run E4). Sign-off with `patience = 4` left the same 209 (2,623 s), and the equivalence tool with registers paired by name and both syntheses' stages as hints left 88 points undecided (1,500 s). Sign-off's RTL check passes 7 of 7 on the same netlist, the difference proof shows the ECO's netlist equal to release 2.0's in every register but the three changed ones, and release 2.0's equivalence check proved those sums. The project's own proof against the release 2.1 RTL ends undecided too. `signoff/pending` lists both.
- Run REL2.1D did not compare the locked limits: its clone stood where no locked limits lie beside it, so sign-off took the lock check as not applicable. `--only lock` passes for both configurations on the same files (`runs/rel2_1d_release.rst`, section 2).
- Insertion delay at SS is over release 1.0's for clk_sym (327.4 against 318.7 ps), clk_qtr (338.1 against 328.3 ps) and clk_ring (160.3 against 145.3 ps), and clk_sym's skew is 22.5 against 16.0 ps (release 2.0, run ISO and CT1).
- Sign-off's frozen check stops on a start DEF that holds only die, rows and pins (run F1), so release 2.0's footprint against release 1.0 is proved by the project's own footprint check.
- The spare flop of CONTROL bit 5 is on no scan chain (1 of 17,267 flops not scan-tested).
- The release 2.1 bench drives the core-only reset in all four divider phases since run E5, after the release commit; release 2.1's commit drives it in one (`runs/e5_core_reset_phases.rst`).
- Release 1.0's other open items (`doc/releases.rst`) stay open: estimated macro views, design review finding D8 not visible at the ports, two equivalent surviving mutants, the IR-drop split not agreed.

## 4. Building

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures), Verilator, Yosys, KLayout, Tcl 8.6 and Python 3.11.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, the test command that CI runs through `.ci/run`: lock, model tests, vector check, lint, library lists, sign-off function group (bench, coverage, mutants) beside synthesis to GDS with the floorplan, density, router, spare-cell, footprint, routed-slack, SLVT and clock-tree checks, early sign-off, equivalence, four-state reset, scan flush and divider phase; then the release 2.1 ECO with its router, held-net, spare-cell and routed-slack checks, its bench on release 2.0's RTL and its sign-off bench; ends with `N passed, M failed` |
| `make bench` | the 12 testbench runs of release 2.0 on the RTL |
| `make final` | release 2.0, synthesis to GDS in `build/lcal` (about 15 minutes at the pinned 4 threads) |
| `make eco` | release 2.1 in `build/eco2`: the patch `eco/freeze_ack.patch` applied to a copy of the sources, its resynthesis on release 2.0's operator choices, and the ECO on release 2.0's routed database (36 s) |
| `make eco-checks` | the ECO's own checks: router, held nets, spare cells, masks, slack, clock trees, SLVT, difference proof, equivalence, four-state reset, scan flush, divider phase |
| `make eco-bench`, `make eco-bench-release` | the release 2.1 bench on its RTL, and on release 2.0's RTL, where it must fail |
| `make signoff` | release 2.0's flow, the ECO, every own check and the whole sign-off of `lcal` and `lcal_eco2`; every check runs even when another fails, one summary line each; `SIGNOFF_ARGS=--release` for a release |
| `make views` | the hand-off views of both releases, release 2.0's in `build/lcal/handoff` and release 2.1's with its mask list in `build/eco2/handoff`, and a check that the LEF holds the same pins and text, the SDC views are equal and the Liberty models differ only in their figures (run REL2.1C) |
| `make liberty-test` | the func models at SS and FF in a wrapper, against a sign-off run of the same layout (run V2) |
| `make slack_table` | `doc/slack_table.rst` from the final layout, with the exception table taken from the constraints as the timer holds them |
| `make pictures` | placement, routed, layout, clock and spare-cell pictures in the build's reports |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a stage reruns only when the content of its inputs changes.

## 5. State

- Release 2.0 is signed off (runs REL2.0D, REL2.1 and REL2.1D). Release 2.1 is not: sign-off's equivalence check is open (section 3); its other checks pass in run REL2.1D.
- `signoff/pending` lists the equivalence check of `lcal_eco2` (section 3).
- The record (`runs/signoff.csv`) holds release 2.0's figures and release 2.1's, the latter from `signoff run signoff/lcal_eco2.toml --record` on the ECO's layout (run E2).
- RTL: `rtl/` is release 2.0's; release 2.1's change is the patch `eco/freeze_ack.patch` (RTL, model and bench), which make applies to a copy.
- Sizing: H = 32, the size the requirements plan, with its 36 macros; flat synthesis gives 100,407 cells for release 2.0 (run S1 for the choice of H).

Documents: `doc/specification.rst` (the plan of the block, with the floorplan and the spare-cell islands in section 9), `doc/interface.rst`, `doc/integration.rst` (views, clocks, resets, sync, ring, power, releases 2.0 and 2.1), `doc/design_review.rst`, `doc/slack_table.rst`, `doc/releases.rst`; tools in `tools/README.rst`; runs in `runs/`.
