# Hickory-LCAL

Hickory-LCAL is the per-lane adaptive LLR calibration block of a 1.6T PAM4 optical DSP, in ASAP7 at 1.476 GHz.
Every clk_sym cycle it maps 72 seven-bit soft symbols from the slicer to two 6-bit LLRs each for the inner Hamming decoder.
It gathers histograms of soft codes and decoder corrections in 32 lanes and steps its piecewise-linear mapping tables so that predicted and measured flip rates agree.
The block is one flat level, `lcal`, with 36 register-file macros, four clocks (clk_sym, clk_half, clk_qtr, clk_ring) and two modes (func, shift).

<img src="doc/images/routed.png" alt="Routed layout of lcal" width="300">

The picture is the routed layout of commit `7a6748e`: 185 x 222 um, four bands of eight histogram banks and one delay macro, slicer port flops along the west edge, LLR and mask port flops along the east edge, clock root and control in the south strip.
`doc/images/clock_tree.png` shows the clock nets.

## 1. Targets and results

Figures come from the whole sign-off run W2 on the layout of commit `7a6748e` unless a row names another run; `runs/runs.rst` holds the table of runs and `runs/signoff.csv` the recorded figures.

**SIGNOFF PASS** in run W2 (`signoff run signoff/lcal.toml -j 4 --record`, 28 checks passed, 3,112 s on this machine).

| Target (Hickory-LCAL requirements) | Limit | Result |
|---|---|---|
| Symbols mapped per clk_sym cycle | 72 | 72 (bench `workload`) |
| Slicer pin to LLR pin | at most 6 clk_sym cycles | 5 |
| Setup, func and shift, SS / TT / FF, 5% OCV | positive | +3.8 / +68.5 / +105.1 ps (func); shift +4,454 ps at SS |
| Hold, func and shift, SS / TT / FF | positive | +25.3 / +15.4 / +9.6 ps |
| Every ordered pair of clk_sym, clk_half, clk_qtr at SS and FF | positive | least: clk_sym to clk_sym, setup +3.7 ps at SS, hold +9.6 ps at FF (`doc/slack_table.rst`) |
| Histogram read-modify-write with forwarding | one clk_half cycle | read at edge k, write at k+1; clk_half paths +133.6 ps setup at SS |
| Skew within each domain | 60 ps | clk_sym 24.0, clk_half 29.8, clk_qtr 26.1, clk_ring 2.7 ps (flow's clock check, SS, derated) |
| Skew clk_sym to each divided clock at crossing registers | 60 ps | 15.6 ps to clk_half, 15.6 ps to clk_qtr |
| Insertion delay, clk_sym and clk_ring | 380 ps | 370.6 ps, 164.9 ps (latest sink, SS, 5% derate) |
| Insertion delay, clk_half and clk_qtr | 450 ps | 378.0 ps, 373.3 ps |
| Port registers around their clock's mean | 30 ps (sign-off's clocks check) | 15.9 ps (sign-off's port skew) |
| SLVT share | at most 35% of cells | 11.1% |
| Static IR drop per rail | 2% | 0.93% (6.5 mV), workload power 252.4 mW of which macros 195.4 mW |
| Utilisation at start of placement | 63% | 63.8% (cells at scan flop area, taps, macros) |
| Local density at placement | at most 70% per 10 um bin | 67.1% |
| Router violations, DRC, LVS | none | 0, 0 (81,880 markers of rules that stock blocks also break, not judged), LVS 7 of 7 |
| Equivalence of the final netlist with the RTL | proved | sign-off equiv and rtl pass; the project's own proof passes in 48 s |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 98.5% lines, 97.0% branches; 28 of 30 and 20 of 20 |

Die 185.81 x 222.75 um (41,390 um2), core 183.65 x 220.59 um, 101,343 synthesised cells, 124,411 placed cells, 36 macros, 912,255 um of signal wire.
Macro timing and power rest on the register files' typical-only Liberty, derated 10%: those figures are estimates.

The slack table of every ordered pair of clk_sym, clk_half and clk_qtr at SS and FF is `doc/slack_table.rst`.

## 2. Building

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures), Verilator, Yosys, KLayout, Tcl 8.6 and Python 3.11.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, the test command that CI runs through `.ci/run`: lock, model tests, vector check, lint, sign-off function group (bench, coverage, mutants), synthesis to GDS, floorplan, density, SLVT, router and routed-slack checks, early sign-off, equivalence, four-state reset and scan flush; ends with `N passed, M failed` |
| `make bench` | all 11 testbench runs on the RTL |
| `make final` | synthesis to GDS in `build/lcal` (about 4.5 minutes at 8 threads) |
| `make signoff` | the whole flow from a clean checkout, the whole sign-off and the project's own checks |
| `make slack_table` | `doc/slack_table.rst` from the final layout |
| `make views` | the hand-off views in `build/lcal/handoff`: GDS, DEF, LEF, netlist, both modes' SDC, Liberty and SPEF at SS and FF |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a stage reruns only when the content of its inputs changes.

## 3. State

- Signed off: run W2 gives SIGNOFF PASS on the layout of commit `7a6748e`; `signoff/pending` is empty. Later commits change documents, the Makefile's `signoff` target and tool notes only.
- CI (`make ci` from a clean clone): 19 steps passed, 0 failed, in about 20 minutes, through synthesis, routing, GDS, equivalence, four-state reset and scan flush.
- RTL freeze: commit `aa09198` is the last RTL change. A later RTL change needs a reason from a report, a review or a failing test.
- Sizing: cells at each H tried, from flat synthesis (run S1): H = 8: 82,524; H = 16: 89,578; H = 24: 96,770; H = 32: 102,820; H = 40: 109,331. The plan's rule (the H nearest 84,000 cells) would give H = 8. H stays at 32, the size the requirements plan, with its 36 macros: at 8 the block would lose 27 macros and sample 8 instead of 32 of every 144 symbols. The LMS engine (27,160 cells) and the phase tables (14,127) exceed the plan's estimates of 12,000 and 6,000. This is a deviation from the plan's rule.
- Open: clk_sym insertion is 370.6 ps, within the 380 ps limit by 9.4 ps; the west port paths have 3.8 ps of setup margin at SS; the macros' views are typical only.
- Weaknesses: design review finding D8 (a stale forward across windows) cannot show at the ports with sign-based LMS steps, so no bench run shows it; it rests on the lane's structure and its unit test. Two shadow-table byte selects are caught only by adaptation runs, not by a seed run. Two mutants survive as equivalent (runs/m2_mutant_tests.rst).

Documents: `doc/specification.rst` (the plan of the block), `doc/interface.rst`, `doc/integration.rst`, `doc/design_review.rst`, `doc/slack_table.rst`; tools in `tools/README.rst`; runs in `runs/`.
