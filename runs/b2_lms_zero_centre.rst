B2: LMS steps at a zero centre
==============================

An entry at offset 0, slope 0 was never stepped again.
The step of the Hickory-LCAL specification, section 6.2, scaled both steps by ``sgn(acc(4))`` and ``sgn(acc(12))`` of the unstepped entry, and both are 0 there.
So ``d_lo = d_hi = 0`` and ``sgn(d_hi - d_lo) = 0`` whatever the error, and only a reset or a seed write moved the entry.
The LMS steps onto that entry by itself: from offset ``+-G``, slope 0, a segment that sees more flips than it predicts steps its offset to 0.
The same zero dropped the lower half's error wherever ``acc(4) = 0``, and the upper half's wherever ``acc(12) = 0``.

1. Fix
------

- Where ``acc(4)`` or ``acc(12)`` is 0, the step takes the segment's Gray sign as its direction: MSB negative in segments 0 to 3, positive in 4 to 7; LSB negative in segments 0, 1, 6 and 7, positive in 2 to 5 (specification, section 6.2).
- That is the sign of ``acc(4)`` and ``acc(12)`` in the default table (model unit test ``test_gray_signs``, all 16 bit and segment pairs).
- ``rtl/lcal_lms_channel.v`` holds the Gray sign of the held segment in one flop per channel (16 flops in all), beside the held entry.
- At a zero centre with more flips than predicted, the offset steps against the Gray sign. More than half of the decisions of that segment are then wrong, so its LLRs change sign.

2. Tests
--------

Model unit tests, each seen to fail on the model before the fix:

=====================================  ===========================================  =====================================
Test                                   Case                                         Before the fix
=====================================  ===========================================  =====================================
``test_zero_centre_fewer_flips``       (0, 0), F = 0, G = 1 and 3                   ``(0, 0) != (-1, 0)``
``test_zero_centre_more_flips``        (0, 0), F = count                            ``(0, 0) != (1, 0)``
``test_zero_lower_centre_keeps_error`` (-8, 8): acc(4) = 0, acc(12) = +64, G = 2    ``(-8, 8) != (-10, 10)``
``test_zero_upper_centre_keeps_error`` (-24, 8): acc(4) = -64, acc(12) = 0          ``(-24, 8) != (-24, 6)``
``test_gray_signs``                    Gray sign against the default table          no such function
=====================================  ===========================================  =====================================

Bench run ``seeds`` ends with a part after a full reset (from cycle 11,615):

- Phase 0 MSB segments 0 to 7 are seeded at offset 1, slope 0 (0x300 to 0x30F), then CONTROL = 0x0023, WINDOW = 1, DELAY = 20 and a sync pulse.
- Window 1: the decoder returns no frame, so every mask bit is 1 and the offsets step from 1 to 0.
- Windows 2 to 5: NOISE 4 keeps every code inside its level, so no bit flips. The offsets step away from 0 to -1, -2, -3, -4 in segments 0 to 3 and +1 to +4 in segments 4 to 7.
- After each window's load a freeze holds FLUSH while the ring reads the shadow and active entries.
- The generator fails if the model reads (0, 0) after any of windows 2 to 5, or other than the typed offsets after window 5.
- The whole ``seeds`` run moved from NOISE 6 to NOISE 4, since NOISE is set once per vector file.

3. Results
----------

On the working copy of commit ``e07f203`` (the sources of release 3.0), simulator at one thread:

===========================================================  ======================================================
Check                                                        Result
===========================================================  ======================================================
``make model-test``                                          50 tests pass
``make vectors-check``                                       12 files equal the model
``make bench``                                               12 passed, 0 failed; ``seeds`` 1.7 s, 119,037 cycles
Bench, release 2.1's ``lcal_lms.v`` and ``lcal_lms_channel.v``  ``seeds`` fails (462,227 errors), ``quiet`` fails (22,715)
===========================================================  ======================================================

With release 2.1's LMS files, ``seeds`` has no error before cycle 11,615, so every error lies in the new part.
The first is the readback after window 2:

.. code-block:: text

   ERROR ring cycle 2453 (cycle 36224): reply data to 0x300 expected vld 1 0xffff, seen vld 1 0x0000

``quiet`` fails because its seeded zero centres now step.

4. Not covered
--------------

- The part's window 1 flips every mask bit of every phase, since the bench has no narrower control of the decoder's mask. The model predicts the other phases' steps, and the RTL matches them.
- No RTL mutant of the new flop or its select was run outside sign-off's mutant check.
