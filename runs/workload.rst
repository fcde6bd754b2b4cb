Power of the workload
=====================

The static drop target is set at 1.25 times the functional peak: every channel noisy, every lane busy, the buffers
writing. The workload run of the first signed-off layout added noise of about 4 counts to the high gain and 2 to the
low gain, so most ADC bits stayed still, and sign-off took its power over the whole run, 19.53 mW.

Cause
-----

Two things held the figure down. The noise was small, and the run spends about nine tenths of its time after the
stimulus, reading registers and the trace over SPI with the ADC clock stopped. The power over the whole run is
therefore mostly that of an idle core.

Fix
---

- The workload case (``model/gen_cases.py``, ``case_workload``) drives noise over the full range of all six channels.
  A data bit changes between two samples 47% of the time before the quiet tail. Pulses show by saturating the high
  gain, so threshold, time-over-threshold and shape triggers all fire, segments fill and are released, and the SPI
  reads run during the stimulus. The checks against the model and the ``FIGURE cycles_per_vector`` line stay
  (2.9376 cycles per vector).
- Sign-off's ``[power]`` window runs from ``stimulus_start_ns`` to ``stimulus_end_ns``, which the bench prints.

Both cases were run through sign-off's ``power`` check at the typical corner on the layout of ``208e4cf``, each with
``--only power`` and a configuration that differed only in the case and the window:

.. list-table::
   :header-rows: 1

   * - workload
     - over the stimulus
     - over the whole run
   * - old case (noise of 4 and 2 counts)
     - 41.60 mW
     - 19.53 mW
   * - new case (full-range noise)
     - 44.12 mW
     - 19.50 mW

The new case over the stimulus is the higher one and is the sign-off workload. Most of its power is the flip-flops'
clock pins (about 24 mW) and the clock tree (7.9 mW), so full-range noise adds only 2.5 mW to the old case's
stimulus. At 44.12 mW the drop on that layout was 4.57 mV (0.38%) on VDD and 0.27% on VSS, against the 1.6% that the
workload's power is allowed. The whole sign-off run on the new grid gives the recorded figures (``signoff.rst``).
