Layout runs
===========

Every run is at SS (0.63 V, 100 C). Up to the clock tree, WNS, TNS and hold
are the flow's detailed-placement figures in ps, with wires estimated from
placement and ideal clocks. From the clock tree on they are the flow's
figures after routing (6_finish), with extracted wires and propagated
clocks; overflow is the global router's last count and DRC the detailed
router's. Area is the standard-cell area in um2 without the SRAMs or lanes;
utilisation counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Note
   * - lane-real-2
     - lane
     - floorplan
     -
     -
     -
     -
     -
     - 34,611 (synthesis)
     - 262 x 132 um; placement stops at 135.6% (GPL-0301)
   * - lane-trial
     - lane
     - detailed placement
     - -185.6
     - -52,628
     - +5.3
     -
     -
     -
     - 262 x 330 um trial outline, only to see paths
   * - top-real
     - top
     - detailed placement
     - -297.9
     - -47,656
     - -41.0
     -
     -
     -
     - 1,128 x 294 um, views of a stand-in lane
   * - lane-318-1
     - lane
     - detailed placement
     - -110.4
     - -3,809
     - +3.8
     -
     -
     - 16,127
     - 318 x 159 um, 61.1%, 10.8% SLVT; 260 failing endpoints, all in the
       RLS array
   * - lane-318-fa
     - lane
     - detailed placement
     - -63.3
     - -1,369
     - +3.0
     -
     -
     - 17,684
     - the same RTL with the FAx1 full adder barred in synthesis, 64.3%; not
       adopted, because placed timing is to come from the RTL and floorplan
   * - top-topfix
     - top
     - detailed placement
     - -471.7
     - -12,606
     -
     -
     -
     -
     - pipelined root-gate enable and selection; spine registers spread
       along the spine
   * - top-regions
     - top
     - detailed placement
     - +18.6
     - 0
     - +8.5
     -
     -
     - 5,517
     - 1,355 x 350 um, regions per spine stage and head, lane views of
       lane-318-1; shift links at the shift period
   * - lane-318-2
     - lane
     - detailed placement
     - -44.6
     - -444
     - +0.6
     -
     -
     - 16,853
     - carry-save RLS units, 62.5%; 43 failing endpoints, worst in the soft
       store's SRAM address

   * - lane-318-3
     - lane
     - detailed placement
     - -43.0
     - -866
     -
     -
     -
     -
     - soft store SRAM pins from flops, registered symbol flags; worst
       endpoints now in the second reciprocal and the state bank's issue
       multiplexer
   * - ci-final
     - lane
     - detailed placement
     - -32.9
     - -401
     - +4.3
     -
     -
     - 16,948
     - one-hot bank select, port registers and buffers on the pins; 62.7%,
       9.1% SLVT, 92,049 synthesized cells; 40 failing endpoints, worst
       ``u_state.readout_cycle`` to the ``metric_data`` port register
   * - ci-final
     - top
     - detailed placement
     - +25.5
     - 0
     - +8.2
     -
     -
     - 5,505
     - lane views of ci-final's lane; 4.2% SLVT, 25,373 synthesized cells

   * - lane-cts-1
     - lane
     - clock tree (trial)
     - -578.4
     - -17,527
     - -405.0
     -
     -
     -
     - stock tree step on ci-final's lane; reset fan-out to 184 clock gate
       enables and port delays against an ideal clock; not used further
   * - lane-route-4
     - lane
     - GDS
     - +10.3
     - 0
     - +8.7
     - 1,059
     - 0
     - 32,612 (design area with the SRAMs)
     - leaf clusters of 40, gate copies; tree 366 to 385 ps; 6,994 hold
       buffers, 115,459 cells, 66%; rebuilt unchanged in the later session
   * - top-route-6
     - top
     - GDS
     - -226.6
     - -8,100
     - +12.0
     -
     - 0
     -
     - the plan's trunk from a mid-die pin, gate copies at the branch ends;
       136 failing endpoints
   * - top-reset-2
     - top
     - GDS
     - -252.5
     - -5,934
     - +10.9
     - 469
     - 0
     - 412,457 (design area with the lanes)
     - the head's own reset copy; 121 failing endpoints, worst in the
       clock unit; 64,567 cells
   * - top-tap-1
     - top
     - GDS
     - -195.0
     - -3,654
     - +9.2
     - 1,003
     - 0
     - 412,399 (design area with the lanes)
     - the TAP's BIST request from flops of its own (RTL freeze); 126
       failing endpoints, worst from the clock unit's root_open to a gate
       copy's enable
   * - lane-trial-1
     - lane
     - GDS
     - +12.1
     - 0
     - met
     - 
     - 0
     - 
     - SLVT tree buffers, scan input buffers (second pass); 75 ps slew aim, 11 clock pins at 73 ps at TT
   * - top-trial-1
     - top
     - GDS
     - -45.5
     - -165
     - met
     - 
     - 0
     - 
     - second pass, first try: port buffers kept, clock unit region, one aim, gated subtrees, M8/M9 every 12.48 um; worst root_open to a gate copy
   * - top-trial-2
     - top
     - GDS
     - -20.4
     - -261
     - 172 misses
     - 
     - 0
     - 
     - enable branch at the gate copies, trunk rule, partner hold in layout
   * - top-trial-3
     - top
     - GDS
     - -18.6
     - -135
     - 259 misses
     - 
     - 0
     - 
     - SLVT delay cells; dropped (hold at FF, skew)
   * - top-trial-4
     - top
     - GDS
     - -91.7
     - -1,159
     - -4.4
     - 1,764
     - 0
     -
     - RVT delay cells again, enable branch 80 ps ahead, M8 2 um every 6.24 um and M9 5.24 um every 12.48 um; the same figures as top-route-7
   * - top-trial-5
     - top
     - GDS
     - -56.0
     - -5,740
     - 236 misses
     - 
     - 0
     - 
     - M7 strap every 5.4 um; dropped (routing)
   * - lane-route-5
     - lane
     - GDS
     - +22.8
     - 0
     - +5.8
     - 1,551
     - 0
     - 32,454 (design area with the SRAMs)
     - second pass: scan input buffers, SLVT tree at a 60 ps slew aim; tree 235 to 266 ps
   * - top-route-7
     - top
     - GDS
     - -91.7
     - -1,159
     - -4.4
     - 1,764
     - 0
     - 411,611 (design area with the lanes)
     - second pass as top-trial-4 (same layout), on lane-route-5; worst report_ready to report_valid, where layout times the partner clock at its SS latency at both corners

The ci-final rows come from ``make ci`` in a fresh clone of the repository
at 12 threads, whose placed netlists were also proved equal to the RTL.

Records of the runs that decided something:

* "Lane: first synthesis and placement at full size"
* "Top: first placement with the real top RTL"
* "Top: regions for the spine and head"
* "Lane: placed timing of the RLS array"
* "Lane: first clock tree trial"
* "Function checks and early sign-off in CI"
* "Clock trees and first routing of both levels"
* "Top: the head's own copy of the core reset"
* "Flat timing, clock insertion and layout figures after routing"
* "Power and static IR drop of the first routed views"
* "Sign-off runs of the routed levels"

Check runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - On
   * - lane_full
     - ``signoff run signoff/ipt_lane.toml -j 2 --record``, every check
     - the routed lane of 19d7ef7 (unchanged since)
   * - top_full
     - ``signoff run signoff/ipt_top.toml -j 2 --record``, every check
     - top-tap-1
   * - top_gatesim
     - ``signoff run signoff/ipt_top.toml --only bench,gatesim``, after the
       bench's assertion fix
     - top-tap-1
   * - top_slack
     - ``signoff run signoff/ipt_top.toml --only slack,clocks,electrical``
     - top-reset-2
   * - sta-handoff-1, -2, -3
     - ``make layout-checks layout-checks-bad``
     - hand-off views of top-route-6, top-reset-2 and top-tap-1
   * - gatesim-2, gatesim-3
     - ``make gatesim gatesim-bad``
     - hand-off netlists of lane-route-4 with top-reset-2, then top-tap-1
   * - power-1
     - ``make power power-ir power-bad``
     - hand-off views of lane-route-4 and top-route-6
   * - bench-3
     - ``signoff run --only lock,design,bench,mutants`` at both levels
     - the RTL and benches of 5d747ab
   * - top_full2
     - ``signoff run signoff/ipt_top.toml -j 10 --record``, every check
     - top-tap-1
   * - exp_top, exp_top2, exp_top3, exp_top4
     - ``signoff run signoff/ipt_top.toml -D build=... --only`` slack,
       electrical, clocks, and power and ir from exp_top2 on
     - top-trial-1 to -4
   * - exp3_ir
     - the same ``--only power,ir`` with each lane at 77.2 mW
     - top-trial-3
   * - lane_full3
     - ``signoff run signoff/ipt_lane.toml -j 4 --record``, every check
     - lane-route-5
   * - top_full3
     - ``signoff run signoff/ipt_top.toml -j 8 --record``, every check
     - top-route-7
   * - sta-handoff-7
     - ``make layout-checks`` and ``vt-share``
     - hand-off views of lane-route-5 and top-route-7
   * - gatesim-7
     - ``make gatesim gatesim-bad``
     - hand-off netlists of lane-route-5 and top-route-7
   * - bench4
     - ``signoff run --only lock,design,bench,mutants`` at both levels
     - the RTL and benches of 6144d7c
   * - power-4
     - ``make power-ir`` (stopped when the lane's views changed), then the
       IR script on copies of the views
     - hand-off views of lane-route-4 and top-tap-1
