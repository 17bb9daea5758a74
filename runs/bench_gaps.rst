Bench gaps: decoder reset, BIST during a metric readout, 273 PRBs and the clock gates' scan enable
=================================================================================================

Four weaknesses of the verification were listed in the README. We closed
them in the top bench, the reference model and the scan-enable proof, and
one of them showed a fault in the RTL of both levels.

BIST during a metric readout
----------------------------

The new case ``bist_readout`` starts a BIST of lane 7 while the selection
reads the 1,092 metric beats of slot 160 (273 PRBs), stops it after the
next header, and then lets slot 162 through. The model gives slot 162's
report with lane 7 from initial state and lanes 0 to 6 carrying their
state. It runs in the top bench after ``soft_during_bist``, in the run
``+test=bist_soft +cases=soft_during_bist,bist_readout +bist_lanes=80``.

On the RTL of 17b5856 the run fails on slot 162's picks:

.. code-block:: text

   ERROR: 14739.519 ns: report beat 10 mismatch
     expected a00000140000028000005000000800000180000030000005
     got      a00000040000028000005000000800000180000030000005

The selection ended the readout of slot 160 when the BIST started. Lanes 4
to 6 were outside the BIST and kept their unread copies of slot 160, which
slot 162's readout then took. With all eight lanes under BIST the same case
passes, and with lanes 0 to 3 it fails as well (development runs of the
same case with other masks, not kept). An earlier form of the case,
in which slot 161 had data and its configuration reached the lanes before
the BIST, also showed the selection building slot 161's header during the
BIST, before any lane had swept the slot.

Making the selection wait for the BIST's end instead was tried and hung: the
first request after the BIST reached lane 0 just before its BIST end, which
cleared the lane's held requests. The cause is in the lane. Its BIST end
emptied both metric buffers and dropped held requests, which the top cannot
see, so the count of copies no longer matched the slots that the selection
reads.

Fix (640939e): the state store keeps its buffer flags, pointers, held
requests and readout through a BIST, and the selection no longer ends or
skips a readout at a BIST. Copies made before a BIST's end, or sent during
it, lose their content, which ``state_lost`` reports. The interface
specification says so in its memory BIST section. Both levels need a new
layout for this change, and none was made here.

The lane bench gets the case ``bist_copy`` in its BIST run (``+test=bist
+cases=identify_h5,bist_copy +bist_case=bist_copy``): the second slot is held
back and the first slot's copy is left unread until a BIST of the lane has
run. The lane must send that copy, whose content is not checked, to the first
request and the second slot's own copy, from initial state, to the next. On
the lane RTL of 17b5856 it fails with ``lane_busy is low while the copy of
slot 1 waits to be read``, and it passes on 640939e. The lane's twelve runs
took 4.87 s before this case (so_lane1) and 6.14 s with it (bench7, which
also ran the lane's mutants: 28 of 30 and 16 of 20, the same six survivors).

Decoder reset
-------------

The run ``+test=reset_dec`` now takes the case ``decoder_reset``. The reset
falls in symbols 2 to 13 of soft slot 30, once slot 30's header has left, and
the soft stream goes on at the newer soft slot 65. The model sees soft slot
30 end after two symbols, which gives the same picks wherever the reset
falls in the later symbols. Every report is compared with the model, picks
included, except ``short_slot`` and ``void_seen`` in the headers after the
first one built after the reset: there the tone stream runs ahead and the
newer soft slot voids four tone slots at times that the specification leaves
open. The RTL passes, and so does the RTL of 17b5856.

273 PRBs at 8 to 32 PRBs a subband
----------------------------------

The case ``reports_273_one_symbol`` has three 273-PRB slots at subband codes
1, 2 and 3, with two PRBs of data in every lane and one soft symbol a slot.
It is appended to the run ``+cases=reports_51,rank2_saturation``. The RTL
passes.

Bench time
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Twelve runs (s)
   * - bench6-base
     - 17b5856, through the sign-off command
     - 32.26
   * - bench6
     - 640939e, through the sign-off command
     - 36.08
   * - bench6-time, round 1
     - 17b5856, then 640939e, one run after another
     - 34.14, 36.69
   * - bench6-time, round 2
     - the same
     - 32.24, 34.91

The three changed runs add about 3.0 s in bench6 against bench6-base:
``bist_soft`` from 0.73 to 2.25 s, ``reports_51,rank2_saturation`` from 2.28
to 3.71 s and ``reset_dec`` from 0.60 to 0.63 s. One after another, the whole
bench grew by 2.55 and 2.67 s (bench6-time). The machine was shared, with a
load of about 13 on 15 cores, so twelve runs move by up to 2 s between
rounds. The last whole sign-off run, top_full7, measured 36.4 s for the old
bench, so the new one is expected at about 39 to 39.5 s there, within 40 s
but with little room.

Mutants
-------

The top's mutants (run mutants6, ``--only mutants -j 3`` on 640939e) catch
26 of 30 over all modules and 15 of 20 in control logic, against bars of 26
and 14. The draw and its nine survivors are those of top_full7, so the new
cases neither lost nor gained a mutant there. The lane's mutants (mutants6,
lane bench unchanged, lane RTL of 640939e) catch 28 of 30 and 16 of 20, with
the same six survivors as lane_full6.

Clock gates in the scan-enable proof
------------------------------------

``make scan-enable`` now traces every ICG cell's SE pin to ``scan_en`` as
well. On the hand-off netlists of lane-route-7 and top-route-11 it passes:

.. code-block:: text

   ipt_lane: 23049 scan flops, 790 clock gates, 0 lane pins, 1285 buffers met (632 inverting), longest path 16 cells
   ipt_top: 7891 scan flops, 19 clock gates, 8 lane pins, 616 buffers met (0 inverting), longest path 54 cells

``make scan-enable-bad`` gains a lane whose first clock gate takes SE from
its own enable, which fails as it must:

.. code-block:: text

   clone_10_u_bank_g_bank_0__g_hyp_0__g_word_0__u_gate_u_icg.SE (clock gate): net _091608_ is driven by AO21x2_ASAP7_75t_SL _161523_

Not checked
-----------

* The changed runs were also run in the simulator named in ``tools/``, and
  passed; the other nine were run only through the sign-off command.
* No new layout, gate-level simulation, coverage or equivalence run was made
  for the RTL change.
