Hand-off views for each mode and corner
=======================================

The hand-off of both levels held one SPEF and one SDC. The SDC was the
functional mode's, written by the layout session at the end of routing.
That session had already loaded the flow's own constraints, so the written
file also carried the flow's exceptions: false paths from ``scan_en`` and
``scan_mode``, setup false paths from the scan inputs and to the scan
outputs, and the multicycle paths into the lanes' scan inputs. It had also
read both corners' libraries, so its input drivers named the slow library
and its port delays referred to a register chosen with both corners loaded.

We now write each mode's constraints in a timer session of its own for
each corner. The session reads that corner's libraries, the routed netlist
and the corner's SPEF, then the mode's SDC with the tree built, and writes
plain SDC. The reference register of each port budget is therefore the one
at the mean arrival of that corner, the top's partner clock gets that
corner's latency (650 ps at SS, 490 at TT, 380 at FF), and the drivers name
that corner's library. Sign-off times SS, TT and FF, so every level gets an
SDC for each of the three modes at each of the three corners.

The kit has one extraction deck, and sign-off extracts once and times every
corner with those parasitics. The hand-off does the same: the three SPEFs of
a level hold one extraction, and the corners differ in their cell, SRAM and
lane libraries alone. The via resistances are those of the database, which
are the kit's (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7).
The top's west trunk nets come out within 4% in capacitance and 1% in
resistance of sign-off's extraction in run ``top_full7``.

Runs
----

* ``handoff-1``: ``make lane-handoff top-handoff FLOW_THREADS=3
  STA_THREADS=3`` on copies of the final databases of lane-route-7 and
  top-route-11. It took 56 s for the lane and 26 s for the top. No
  synthesis or layout stage ran, and the lane's LEF and Liberty views came
  out byte for byte as before.
* ``handoff-check-1``: ``make handoff-check handoff-check-bad
  STA_THREADS=3``, 30.9 s for the twelve sessions of both levels and 1.8 s
  for the bad inputs.
* ``handoff-sta-1``: by hand, the top's set in OpenSTA 3.1.0 in func and
  shift at SS and FF, with its default delay calculator and with arnoldi
  and prima, to compare timers.
* ``sta-handoff-11``: ``make`` of the flat timing summaries ``func_SS`` and
  ``func_FF`` on the renamed SPEFs, 1 min 44 s. They repeat sta-handoff-10
  (setup -13.29 ps at SS, hold -10.03 ps at FF).

Each set alone
--------------

``make handoff-check`` reads the top's netlist, SPEF and SDC, the lane's
Liberty and the kit's cell and SRAM Liberty, in a fresh session for each
mode at SS and FF, and the lane's set in the same way without a lane
Liberty. No session found an unconstrained endpoint or a warning while
reading. Each level has 50 drivers without parasitics, all unused outputs
of adder cells (``CON``) and, in the lane, two unused ``SN``. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off check
     - Setup, sign-off
     - Hold, hand-off check
     - Hold, sign-off
   * - func SS
     - -13.29 (2 endpoints)
     - -6.1 (1 endpoint)
     - +54.38
     - +53.1
   * - func FF
     - +157.93
     - +135.7
     - +11.39
     - +2.9
   * - shift SS
     - +151.68
     - +148.5
     - +14.37
     - +14.8
   * - shift FF
     - +424.63
     - +418.2
     - +9.97
     - +2.9
   * - bist SS, FF
     - as func
     - as func
     - as func
     - as func

Sign-off's figures are those of ``top_full7``. The worst paths are the same
ones (``fwd_soft_wr_valid[6]`` at SS, ``report_ready`` to
``u_report_port.report_valid`` at FF). OpenSTA on the same files
(``handoff-sta-1``) read -9.54 ps of setup at SS and +11.41 ps of hold at
FF, so the hold difference is not the router's timer. With the arnoldi
delay calculator OpenSTA read +138.86 ps of setup and +7.66 ps of hold at
FF, and -8.77 ps of setup at SS, so the delay calculation of the long clock
and port nets moves these figures by several ps. At FF the capture
clock reaches ``u_report_port.report_valid`` 23 ps later in sign-off than
in either timer here, with each trunk stage about 6 ps slower, although the
trunk nets' parasitics agree within 4%. We have not traced the cause.
Until it is, the hand-off set reads hold at FF about 8.5 ps better than
sign-off, and an integrator should take sign-off's figure.

The lane's set gave +17.89 ps of setup at SS and +13.13 ps of hold at FF
in func and bist, and +21.13 and +9.75 ps of hold in shift at SS and FF,
against +24.3, +9.4, +22.1 and +9.1 ps in ``lane_full6``.

Bad inputs
----------

``make handoff-check-bad`` must see two failures, and it did::

    HANDOFF FAIL ipt_top func slow: missing file build/handoff/check_bad/no_lane_lib/ipt_lane/ipt_lane_slow.lib
    HANDOFF FAIL ipt_top func slow: 9777 unconstrained endpoints, the first report_data[0]

Not checked
-----------

* The typical corner is written but not timed by the check.
* The GDS files are copied from the flow. Read once by hand in KLayout
  (``handoff-gds-1``), the top's holds the ``ipt_lane`` cell (318 x 159 um,
  shapes on 35 layers) eight times, but no make target checks it.
* At SS the functional SDC of the top refers the core clock's port budgets
  to ``u_selection.g_pick[5].entry[0]``, where sign-off's session picked
  ``u_selection.metric_in_data[32]``, whose late clock arrival is 2.9 ps
  earlier, so the port budgets of the set are offset from sign-off's by
  that much. The cause was not traced.
* The power analysis now reads the typical SPEF and SDC, and has not been
  run on them.
