# Hickory-LCAL

Hickory-LCAL is the per-lane adaptive LLR calibration block of a 1.6T PAM4 optical DSP, in ASAP7 at 1.476 GHz.
Every clk_sym cycle it maps 72 seven-bit soft symbols from the slicer to two 6-bit LLRs each for the inner Hamming decoder.
It gathers histograms of soft codes and decoder corrections in 32 lanes and steps its piecewise-linear mapping tables so that predicted and measured flip rates agree.
The block is one flat level, `lcal`, with 36 register-file macros and four clocks (clk_sym, clk_half, clk_qtr, clk_ring) in two modes (func, shift).

![Placement of lcal](doc/images/placement.png)

The picture is the detailed placement of commit `HEAD~0` at the time of writing (see section 3): four bands of nine macros (eight histogram banks and one delay macro), slicer port flops in the west strip, LLR and mask port flops in the east strip, control in the south strip.

## 1. Targets and results

Figures come from the runs named in each row; `runs/runs.rst` holds the table of runs.

| Target (Hickory-LCAL requirements) | Limit | Result | Run |
|---|---|---|---|
| Symbols mapped per clk_sym cycle | 72 | 72 | bench `workload`, sign-off function group |
| Slicer pin to LLR pin | at most 6 clk_sym cycles | 5 | bench `workload` |
| Setup, func, SS, placed, ideal clocks | within 5% of each period before routing | clk_sym -14.5 ps, clk_half -1.8 ps, clk_qtr +59.3 ps, clk_ring +5,044 ps | placement run P1 |
| Hold, func and shift, SS, placed | positive | +21.5 ps | placement run P1 |
| Setup, shift, SS, placed | positive | +3,707 ps | placement run P1 |
| SLVT share | at most 35% of cells | 11.47% | placement run P1 |
| Utilisation at start of placement | 63% | 63.8% (cells at scan flop area, taps, macros) | placement run P1 |
| Local density at placement | at most 70% per 10 um bin | 82.8% in the east port strip (open) | placement run P1 |
| Setup and hold after routing, SS and FF with OCV | positive | not routed yet (open) | |
| Skew, insertion delay | 60 ps; 380 / 450 ps | no clock tree yet (open) | |
| Static IR drop | 2% per rail | not run yet (open) | |
| Histogram read-modify-write with forwarding | one clk_half cycle | by design (read at edge k, write at k+1); timed at placement, clk_half -1.8 ps | placement run P1 |

The table of worst setup and hold slack for each ordered pair of clk_sym, clk_half and clk_qtr at both corners needs the routed layout and is not produced yet.

## 2. Building

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), the synthesis tool, the place-and-route tool, the simulator and the equivalence checker named in `tools/README.rst`, OpenROAD (pictures), Verilator, Yosys, KLayout and Python 3.11.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, model tests, vector check, lint, sign-off function group (bench on the RTL), synthesis, floorplan, scan and placement, floorplan checks, early sign-off, placed timing; ends with `N passed, M failed` |
| `make bench` | all testbench runs on the RTL |
| `make place` | synthesis to detailed placement in `build/lcal` (about 50 s at 4 threads) |
| `make signoff` | not yet: every stage to GDS and the whole sign-off (open) |

The test command that CI runs is `make ci` (through `.ci/run`).
`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a stage reruns only when the content of its inputs changes.

## 3. State

- Closed: specification, reference model with unit tests, full-size RTL of every unit at H = 32, testbench with 9 runs passing, sign-off function group (lock, design, bench) passing, synthesis, floorplan, scan swap and stitching, detailed placement within 5% of every period, early sign-off (constraints and taps) passing in both modes.
- Open: east-edge placement density (listed in `signoff/pending`), clock trees, routing, GDS, the full sign-off, IR drop, the slack table, equivalence, four-state and scan flush tests, mutants (25 of 30 caught against a bar of 26).
- Sizing: cells at each H tried, from flat synthesis of this RTL (run S1): H = 8: 82,524; H = 16: 89,578; H = 24: 96,770; H = 32: 102,820; H = 40: 109,331. The plan's rule (the H nearest 84,000 cells) would give H = 8. H stays at 32, the size the requirements plan, with its 36 macros: at 8 the block would lose 27 of its macros and sample 8 instead of 32 of every 144 symbols. The LMS engine (27,160 cells) and the phase tables (14,127) are above the plan's estimates of 12,000 and 6,000, which puts the block about 19,000 cells above the plan's 84,000. 102,820 cells fit the machine's limit of about 110,000 for one level.
- RTL freeze: not declared.

Documents: `doc/specification.rst` (the plan of the block), `doc/interface.rst`, `doc/integration.rst`, `doc/design_review.rst`; tools in `tools/README.rst`; runs in `runs/`.
