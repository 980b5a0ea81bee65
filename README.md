# Hickory-LCAL

Hickory-LCAL is the per-lane adaptive LLR calibration block of a 1.6T PAM4 optical DSP, in ASAP7 at 1.476 GHz.
Every clk_sym cycle it maps 72 seven-bit soft symbols from the slicer to two 6-bit LLRs each for the inner Hamming decoder.
It gathers histograms of soft codes and decoder corrections in 32 lanes and steps its piecewise-linear mapping tables so that predicted and measured flip rates agree.
The block is one flat level, `lcal`, with 36 register-file macros, four clocks (clk_sym, clk_half, clk_qtr, clk_ring) and two modes (func, shift).
Releases 1.0 (tag `v1.0`) and 1.1 (tag `v1.1`), their targets, results, closed and open items and how to rebuild each are in `doc/releases.rst`.

<img src="doc/images/layout.png" alt="Routed layout of lcal, M2 to M4 and the macros" width="300">

The picture is the routed layout of release 1.0 (layout inputs of commit `1d5e129`), drawn with M2 to M4 and the macros only: 185.4 x 222.2 um, four bands of eight histogram banks and one delay macro, slicer port flops along the west edge, LLR and mask port flops along the east edge, clock root and control in the south strip.
`doc/images/routed.png` shows the same layout with the whole supply grid, `doc/images/clock_tree.png` the clock nets.

## 4. Building

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures), Verilator, Yosys, KLayout, Tcl 8.6 and Python 3.11.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, the test command that CI runs through `.ci/run`: lock, model tests, vector check, lint, sign-off function group (bench, coverage, mutants), synthesis to GDS, floorplan, density, router, routed-slack, SLVT and clock-tree checks, early sign-off, equivalence, four-state reset, scan flush and divider phase; then the ECO, the function group of `lcal_eco1` (lock, design, bench), the ECO's router and routed-slack checks and its two proofs; the source checks run beside the flow and early sign-off beside routing; ends with `N passed, M failed` |
| `make bench` | all 12 testbench runs on the RTL |
| `make final` | synthesis to GDS of release 1.0 in `build/lcal` (about 12 minutes at the pinned 4 threads) |
| `make eco` | release 1.1 in `build/eco1`: the patch in `eco/` applied to a copy of the sources, its resynthesis for the proofs, and the ECO script on the release 1.0 database (rebuilt first if missing) |
| `make eco-checks` | the own checks of the ECO's layout: router, routed slack at SS and FF in both modes, clock trees, SLVT share, proof against the release 1.1 RTL, difference proof against release 1.0, four-state reset, scan flush, divider phase |
| `make signoff` | for each configuration (`lcal`, then `lcal_eco1`): the flow or the ECO, every own check and the whole sign-off; each runs even when another fails, one summary line each and one line per configuration; `SIGNOFF_ARGS=--release` for a release, `SIGNOFF_NAMES=lcal_eco1` for one configuration |
| `make slack_table` | `doc/slack_table.rst` from the final layout |
| `make views` | the hand-off views of release 1.0 in `build/lcal/handoff` and of release 1.1 in `build/eco1/handoff`: GDS, DEF, LEF, netlist, routed database, SDC per mode, SPEF at SS, TT and FF, Liberty at SS, TT and FF for each mode (18 files each), then the comparison of the two sets |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a stage reruns only when the content of its inputs changes.

## 5. State

- Release 1.0: run REL1 gives SIGNOFF PASS with `--release` at commit `f67abfc` (tag `v1.0`). `make final` still rebuilds that layout: the routed DEF is the same file in three rebuilds, and in runs RC1 (commit `82b5bec`) and RC2 (clean clone of `200a850`) its record check passed 14 of 14 items.
- Release 1.1: run REL1.1 gives SIGNOFF PASS for `lcal_eco1` with `--release` at commit `200a850` (tag `v1.1`, clean clone), with 16 of 16 own checks.
- `signoff/pending` is empty.
- CI (`.ci/run` from a clean clone of commit `3e0db3a`, empty home, nothing else on the machine): 28 steps passed, 0 failed, in 1,539 s, within the 30-minute aim; the six ECO steps took 390 s. With the steps in series (commit `200a850`) it took 2,868 s alone. Nothing was moved out of CI (`runs/rel1_1_release.rst`, section 4).
- RTL freeze: commit `2927873` is the last change of `rtl/`; release 1.1 changes the RTL only through `eco/delay_reset_20.patch`.
- Sizing: cells at each H tried, from flat synthesis (run S1): H = 8: 82,524; H = 16: 89,578; H = 24: 96,770; H = 32: 102,820; H = 40: 109,331. The plan's rule (the H nearest 84,000 cells) would give H = 8. H stays at 32, the size the requirements plan, with its 36 macros: at 8 the block would lose 27 macros and sample 8 instead of 32 of every 144 symbols. The LMS engine (27,160 cells) and the phase tables (14,127) exceed the plan's estimates of 12,000 and 6,000. This is a deviation from the plan's rule.

Documents: `doc/specification.rst` (the plan of the block), `doc/interface.rst`, `doc/integration.rst` (views, clocks, resets, sync, ring, power), `doc/design_review.rst`, `doc/slack_table.rst`; tools in `tools/README.rst`; runs in `runs/`.
