Interferer identification at each type's ratio
==============================================

The identification cases used to run every type at 15 dB, below the ratio
at which the plan finds 64QAM and 256QAM of one rank told apart, so a miss
there said little about the selection. We gave each type the INR at which its next sparser hypothesis
errs by as much again as the true one, put those ratios in the interface
specification, and regenerated the eight cases at their ratios with weights
derived for each ratio. The cases still miss three types, so we tried three
other decision rules in the bit-accurate model over 48 seeds before touching
the RTL. None picks all eight types reliably, and the RTL is unchanged.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - identify-ratios-1
     - ``python3 model/derive_weights.py --identification``
     - ratios 0.0, 7.0, 13.2, 19.3 dB (rank 1) and 4.3, 7.0, 13.2, 19.3 dB
       (rank 2), and the weights for each ratio
   * - identify-trials-1
     - ``python3 model/identify_trials.py 48``
     - four rules over 24 held-out seeds at the ratios and 6 dB above
   * - bench-identify-1
     - ``signoff run signoff/ipt_lane.toml --only lock,design,bench`` and
       the same for ``ipt_top``, with the regenerated cases
     - lane bench 15 of 15 items, top bench 17 of 17 items
   * - mutants-identify-1
     - ``signoff run signoff/ipt_top.toml --only mutants`` and the same for
       ``ipt_lane``, with the regenerated cases
     - top 26 of 30 and 15 of 20 caught, lane 28 of 30 and 16 of 20, the
       same counts as in top_full7 and lane_full6

From identify-ratios-1::

    identification ratio per type (dB): [0.0, 7.0, 13.2, 19.3, 4.3, 7.0, 13.2, 19.3]
      19.3 dB: types [0, 1, 2, 3, 4, 7], margin 11.1, weights [0, 11, 138, 203, 101, 240, 240, 240]
            every type from this ratio down needs weights up to 348

From identify-trials-1::

    share of held-out seeds picked right per type, 0 dB above each ratio (types 0 to 7)
      least penalised error (the specification)            1.00 0.88 0.58 0.25 0.92 0.88 0.25 1.00   all eight in 0 of 24
      sparsest consistent, subband mean                    0.96 1.00 0.88 0.88 0.96 0.92 0.96 1.00   all eight in 15 of 24
      sparsest consistent, best PRB                        1.00 1.00 0.88 0.83 0.96 0.92 0.96 0.96   all eight in 13 of 24
      sparsest within a ratio of 256QAM rank 2, best PRB   0.96 1.00 0.79 0.83 0.92 0.92 0.71 0.96   all eight in 8 of 24

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Cases
     - Rule
     - Picks, types 0 to 7
     - Types right
   * - every type at 15 dB, 15 dB weights
     - least penalised error
     - 0 1 1 2 4 5 7 7
     - 5 of 8
   * - each type at its ratio, weights for the ratio
     - least penalised error
     - 0 0 1 3 4 7 6 7
     - 5 of 8
   * - each type at its ratio
     - sparsest consistent, subband mean or best PRB
     - 0 1 2 3 4 5 6 7
     - 8 of 8 on seeds that the thresholds were fitted on, and all eight
       in only 15 and 13 of 24 held-out seeds

Cause
-----

The rules that pick the sparsest hypothesis consistent with the configured
noise get all eight cases right, yet over the held-out seeds they miss a
type in 9 and 11 of 24, and 6 dB above the ratios they pick 64QAM rank 2 in
0.08 of the seeds. The thresholds cannot be set between the tails of
the true and the sparser hypotheses' errors in a 2-PRB subband, the 64QAM
and 256QAM rank-2 trackers err by more than twice the noise floor in 0.23
and 0.28 of the PRBs at their ratios, and above the ratios the trackers'
error grows with the signal. Taking a rule that happens to pass the eight
cases would have hidden that, so the selection keeps the least penalised
error and the row ``identify_types`` stays open with the figure of the
cases, 5 of 8.

Not checked
-----------

* The rules were tried in the model only, with thresholds fitted on 24
  other seeds. No rule was written in RTL.
* Subbands of more than 2 PRBs, and the first slot after a restart, were
  not tried with the new rules.
* Synthesis was not run again, because no RTL changed.
