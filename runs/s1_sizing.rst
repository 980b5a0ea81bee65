S1: sizing by trial synthesis
=============================

The synthesis script ran flat on the RTL of commit ``8405eed`` with the top parameter ``H`` overridden in a trial copy (2 threads each, SS libraries, registers kept).

.. list-table::
   :header-rows: 1

   * - H
     - Cells
     - Registers
     - Area (um2, macros included)
     - Macros
   * - 8
     - 82,524
     - 15,021
     - 14,354
     - 9
   * - 16
     - 89,578
     - 15,781
     - 17,636
     - 18
   * - 24
     - 96,770
     - 16,541
     - 20,869
     - 27
   * - 32
     - 102,820
     - 17,261
     - 24,028
     - 36
   * - 40
     - 109,331
     - 18,021
     - 27,287
     - 45

- The plan's rule takes the H whose count is nearest 84,000, which is H = 8.
- H stays at 32, the value the requirements plan, with 36 macros. H = 8 keeps 9 macros and samples 8 instead of 32 of every 144 symbols, which cuts the function that the histogram exists for.
- The excess over 84,000 comes from two units above their estimates: the LMS engine (27,160 cells against 12,000, sixteen 26 x 16-bit multiply-accumulates) and the phase tables (14,127 against 6,000, of which about 4,300 are output inverters of flops that have only an inverted output).
- 102,820 cells lie within the 110,000 that one level fits on this machine.
- Cells per unit at H = 32 (borders kept): mapper x72 34,632, LMS 27,160, lanes x32 17,691, tables x8 14,127, port flops 4,687, sampler 3,325, control 2,731, delay line 1,628, ring 252, clock generation 96.
