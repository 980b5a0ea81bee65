M2: tests for the surviving mutants
===================================

Sign-off's coverage and mutant checks on commit ``4f6a702`` with the runs of that time left five survivors over all modules (25 of 30 caught, bar 26).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run caught it
     - Run that catches it now
   * - ``lcal_lms_channel.v:165``, error sign bit stuck at 1
     - at NOISE 6 every half-segment gets samples, so an error of 0 never occurs
     - ``quiet`` (NOISE 2 leaves the half-segments between levels empty)
   * - ``lcal_lms_channel.v:183``, centre sum bit stuck at 0
     - the sign of the upper centre LLR flips only where it lies near 0
     - ``quiet`` (seeded entries put the centre LLR at -2 to +2)
   * - ``lcal_ctrl.v:380``, DELAY clamp constant 64 read as 72
     - no run wrote a DELAY from 65 to 72
     - ``delay`` (writes 70 and 65 against a decoder latency of 64)
   * - ``lcal_lms_channel.v:96``, product bit 0 stuck at 0
     - equivalent: the offset term is zero in bits 1:0, so the bit only lowers an odd sum, and an odd sum never changes the rounded LLR
     - none
   * - ``lcal_delay.v:67``, reset value of the bypass select
     - equivalent: the select matters only while the delay line's output is invalid
     - none

After (commit ``bba74a4``, ``signoff run --only coverage,mutants``): 28 of 30 over all modules, 2 proved equivalent by the check and the 2 above left as survivors; 20 of 20 in control logic; coverage 98.5% of lines and 97.0% of branches.
The ``seeds`` run was added when an edit of ``lcal_ctrl`` moved the control draw onto a seed-address match of phase 5 that only a write to that field shows.
Two byte selects of the shadow tables (phase 7 byte 0, and byte 0 of phases 0 to 5) are still caught only by adaptation runs, not by a seed run; this is listed as a weakness.
