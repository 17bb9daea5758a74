Sign-off runs of the routed levels
==================================

Each level had a whole sign-off run in every mode (func, shift, bist) at
SS, TT and FF, with ``--record`` and two jobs: ``lane_full`` on the routed
lane (lane-route-4), which finished, and ``top_full`` on the routed top
(top-tap-1), which reads the lane's hand-off LEF, GDS and Liberty views and
was stopped before its DRC and mutant checks ended. Each run judges
against the pending list as it stood when the run started. Both started
before the list had its final rows, so some of their failures are rows to
be removed or added, and the list has since been mended as each run asked.
No whole run was repeated after that, so neither verdict below was
recomputed against the mended list.

Lane
----

.. code-block:: text

   SIGNOFF FAIL ipt_lane (not signed off): 22 passed; failed: routing, drc,
   clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record
   figures: synth_cells=92039 die_area_um2=50562 core_area_um2=49419
   cell_area_um2=18390 wire_length_um=1.0277e+06 power_mw=77.154
   period_ns=0.833 setup_slack_ns=0.014838 hold_slack_ns=-0.070968

Routing, DRC and clocks failed only on rows of the old list under which
nothing failed any more (``nothing fails under the pending row
ipt_lane:routing: remove the row``, and the same for ``drc`` and
``clocks``). These rows are gone. The two real misses are the scan inputs:

.. code-block:: text

   fail port_buffers: 8 ports meet logic with no buffer or pad between:
     scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 3 more
   fail hold/shift/SS: -0.070968 ns (at least 0), scan_in[0] to
     u_rls.u_numerator.g_unit[0].low_q[2][27]$_DFF_P_/SI; 8 of 48630 endpoints miss

The chains are stitched by location after the port buffers are placed, and
the stitch joins each ``scan_in`` straight to its first SI pin. Both are
listed as pending. Setup met at every corner (+14.8 ps at SS), and every
other check passed, among them equiv, rtl, lvs, grid, ir, power, crossings,
gatesim (24 of 24 runs on the synthesized and final netlists), coverage and
mutants. The DRC deck ran on 103 of the lane's 512 windows, as the command
chooses, and 53,626 markers in 12 rules that stock blocks also break were
not judged.

Top
---

The top's run reached no verdict. After 2 h 55 min every check had reported
but drc and mutants, and the DRC deck had read 288 of its 952 windows, so
at that pace the run would have taken some four hours more. It was
stopped, and its figures were not written to ``runs/signoff.csv``. What it
reported:

.. code-block:: text

   PASS  lock, size, design, structure, grid, placement, macros, lvs, power,
         routing, parasitics, corners, bench, coverage, rtl, constrained,
         exceptions, sdc, equiv
   PASS  crossings    12 of 12 items passed
   OPEN  electrical   18 of 19 items passed (port_buffers)
   OPEN  slack        45 of 54 items passed
   OPEN  clocks       21 of 33 items passed (port_skew)
   FAIL  ir           2 of 3 items passed: nothing fails under the pending
                      row ipt_top:ir: remove the row
   FAIL  gatesim      0 of 22 items passed (see below)

The row ``ipt_top:ir`` has been removed. The top's DRC and mutants in a
whole run are still to come; CI's function checks give the mutants (25 of
30).

The crossings check first listed 1,179 unlisted crossings (in a run stopped
before the RTL fix below). Two came from the design: the TAP formed each
lane's BIST request as an AND of two TAP-domain bits ahead of the core's
synchronisers. That request now leaves from flops of its own (commit
19b509a), and every crossing of the top is listed in
``signoff/ipt_top.toml`` with its scheme and reason. In ``top_full`` the
check passed, 12 of 12 items.

The gate-level runs failed, 0 of 22, at time 0 on the SRAM wrapper's
read-use assertion, whose flag has no reset and starts at random in those
runs. The bench now turns assertions off until the core reset has acted,
and a run of ``--only bench,gatesim`` (``top_gatesim``) passed 16 of 16
and 22 of 22.

Timing, from ``top_full``:

.. code-block:: text

   fail setup/func/SS: -0.202 ns (at least 0), u_clock_reset.core_reset$_DFFE_PP_/QN
     to u_clock_reset.linger_count[0]$_DFFE_PP_/D; 81 of 11161 endpoints miss, by 3.699 ns in all
   fail hold/func/FF: -0.061689 ns (at least 0), report_ready to
     u_report_port.report_valid$_DFF_P_/D; 1 of 11122 endpoints miss
   fail hold/shift/SS: -0.085562 ns (at least 0), scan_in[32] to
     u_soft_port.entry[0][9]$_DFFE_PP_/SI; 2 of 19045 endpoints miss
   fail port_skew/func/SS/core_clk: 0.22361 ns (at most 0.04165),
     u_tone_distributor.in_data[78]$_DFF_P_/CLK at 0.481, mean 0.7046;
     259 of 452 port registers over
   fail port_buffers: 5 ports meet logic with no buffer or pad between:
     scan_in[32], scan_in[33], tone_data[79], tone_data[81], tone_data[90]

The sign-off command's IR check passed the top, fed at the 189 bumps of
``signoff/ipt_top.bumps.toml``, while the project's own analysis (run
power-1, on the views before the last two RTL changes) reads 2.260% and
3.019% against 1.6%. Why the two differ was not looked into; the project's
figure stands as pending.

Top, whole run with a verdict
-----------------------------

``top_full2`` repeated the whole run on the same routed top (top-tap-1, with
the RTL of 19b509a and the bench fix above), with ``--record`` and ten jobs.
It took 1 h 29 min, of which the DRC deck took about 66 min over 952 windows, and
wrote the top's figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL ipt_top (not signed off): 23 passed; failed: ir, levels;
   open: mutants, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, faults, record
   figures: synth_cells=23930 power_mw=637.04 period_ns=0.833
   setup_slack_ns=-0.202 hold_slack_ns=-0.085562 bench_tone_cycles=47.99

What passed that ``top_full`` had not reached: drc (3 of 3), lvs, gatesim
(22 of 22), goals. Slack, clocks and electrical missed only as their pending
rows say (the figures above, unchanged). Mutants missed as listed (25 of 30,
85% needed). Two checks failed outright:

.. code-block:: text

   FAIL  ir      drop/VDD: 10.055 % (at most 1.6), 70.4 mV at g_lane[5].u_lane (866.16, 82.233)
                 drop/VSS: 10.308 % (at most 1.6), 72.2 mV at g_lane[2].u_lane (538.272, 267.003)
   FAIL  levels  ipt_lane: build/signoff/lane_full/report.json says FAIL

The IR check now counts each lane at its own run's power (77.2 mW), 637 mW
in all, where ``top_full`` had counted the top's cells alone (19.8 mW) and
passed. With one M8 and one M9 strap a net every 50 um, the straps between
the bumps and the lanes' middles drop 70 mV. The levels check reads the
lane's last whole run, which failed.

Not run or not judged: antenna rules, which the kit does not have; the
lane's DRC outside the sampled windows.

Second pass, lane
-----------------

``lane_full3`` ran every check on the lane of the second layout pass
(``lane-route-5``: scan input buffers, hold kept on the chain ports, SLVT
clock tree with a 60 ps slew aim), with ``--record`` and four jobs, in
1 h 11 min.

.. code-block:: text

   SIGNOFF FAIL ipt_lane (not signed off): 26 passed; failed: ir; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=92039 cell_area_um2=18232 power_mw=74.028
   period_ns=0.833 setup_slack_ns=0.031083 hold_slack_ns=0.005924
   fail drop/VSS: 0.86186 % (at most 0.8), 6.03 mV at clkbuf_leaf_60__024330_ (272.43, 127.44)

Slack (+31.1 ps setup, +5.9 ps hold), electrical, clocks (the TT clock slew
that the 75 ps aim had let reach 73 ps now passes), DRC, gatesim (24 of 24),
mutants and every other check passed. The VSS drop rose from 0.59% in
``lane_full`` to 0.862%, against the lane's 0.8%, at a leaf buffer of the new
tree; VDD reads 0.75%. It was added to the pending list after the run
started, so the run's verdict is FAIL rather than OPEN.

Second pass, top
----------------

``top_full3`` ran every check on the top of the second pass
(``top-route-7``, on the views of ``lane-route-5``), with ``--record`` and
eight jobs, in 1 h 32 min. A first start of it was killed by the kernel for
memory while ``lane_full3`` ran beside it, and was started again alone.

.. code-block:: text

   SIGNOFF FAIL ipt_top (not signed off): 24 passed; failed: drc; open:
   mutants, ir, slack, levels; not applicable: frozen, antenna, rebuilt,
   faults, record
   figures: synth_cells=25344 power_mw=384.72 period_ns=0.833
   setup_slack_ns=-0.075484 hold_slack_ns=0.003593 slot_us=241.87
   fail rule/M9.W.5: 216 of 'Max. width of M9 : 2000nm' at (582.49, 176.62)
     in ipt_top, (931.93, 176.62) in ipt_top, (264.25, 173.61) in ipt_top
     and 213 more; stock blocks have none

Against ``top_full2``, electrical (port buffers) and clocks (port skew) now
pass, hold passes at every corner, setup reads -75.5 ps at the report port
instead of -202 ps, and IR reads 1.707% and 2.038% instead of 10.06% and
10.31%, with each lane at 45.6 mW (power_mw 384.72 against 637.04). The DRC
deck found the second pass's 5.24 um M9 straps wider than the 2 um that the
deck allows; the technology LEF sets no width limit on M9, so layout did
not see it. That is a fault of the new grid, listed in the pending list with
its fix (M9 no wider than 2 um), which has not been laid out or measured
yet. The levels check found the lane's run failed and is open under its
pending row.
