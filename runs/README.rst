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
   * - lane-route-6
     - lane
     - GDS
     - +17.8
     - 0
     - -1.3
     - 744
     - 0
     - 32,386 (design area with the SRAMs)
     - third pass: M5 straps every 2.7 um a net; 8 threads
   * - top-route-8
     - top
     - GDS
     - -77.5
     - -1,495
     - -8.1
     - 36
     - 0
     - 411,466 (design area with the lanes)
     - third pass on lane-route-6: M8 and M9 at 2 um every 6.25 um, M7 at 10.944 um straddling each lane's middle, lane columns at one pitch; 8 threads
   * - lane-route-7
     - lane
     - GDS
     - +17.9
     - 0
     - +9.8
     - 744
     - 0
     - 32,539 (design area with the SRAMs)
     - lane-route-6 with the hold ECO on the routed lane (``flow/common/hold_eco.tcl``): 2,324 cells new or resized, worst hold -1.29 ps before with extracted wires; 8 threads
   * - top-route-9
     - top
     - GDS
     - -78.4
     - -1,377
     - -5.7
     - 25
     - 0
     - 411,559 (design area with the lanes)
     - top-route-8's flow on lane-route-7, synthesis and layout again from the new views; 8 threads
   * - top-trial-6
     - top
     - GDS
     - -83.2
     - -5,939
     -
     -
     - 0
     -
     - top-route-8 with a spacing-only rule on the trunk; mean register arrival 647.7 ps (from 679.5), not taken
   * - top-route-10
     - top
     - GDS
     - -4.4
     - -4.4
     - -24.1
     - 25
     - 0
     - 411,559 (design area with the lanes)
     - top-route-9 rebuilt on a new machine (same database), then the setup ECO by threshold voltage (``flow/ipt_top/port_eco.tcl``): 305 cells to SLVT; both misses at the fast corner, where the flow's one session keeps the partner clock's slow latency; +120.0 ps at the slow corner; 8 threads
   * - top-route-11
     - top
     - GDS
     - -13.3
     - -21.7
     - -24.0
     - 821
     - 0
     - 411,559 (design area with the lanes)
     - top-route-10 with delay chains beside clock gates at 40 ps a buffer rounded down and CKINV pairs followed (dec_clk now balanced), and the ECO's hold margin at 16 ps: 369 cells to SLVT; setup at column 0's fwd_soft_wr_valid[6], hold at report_valid against the flow's stand-in for the partner clock; 8 threads
   * - top-tree-1 to top-tree-9
     - top
     - GDS
     - -108.3 to +5.1
     -
     -
     -
     - 0
     -
     - trials of the rebuilt tree in a build folder of their own, top-tree-9 on lane-route-8; setup is the top's own after the setup ECO (run record "Clock closure"); 8 threads
   * - lane-route-8
     - lane
     - GDS
     - +13.7
     - 0
     - +9.4
     - 593
     - 0
     - 32,429 (design area with the SRAMs)
     - the RTL of the BIST readout fix (640939e), synthesis and layout again; 92,052 synthesized cells; lane tree 230.9 to 304.8 ps; 8 threads
   * - top-route-12
     - top
     - GDS
     - +140.3
     - -23.6
     - -6.0
     - 61
     - 0
     - 411,340 (design area with the lanes)
     - on lane-route-8's views: trunk halves branch at a middle node to each column, the enable on its own repeaters, registers aimed at the lanes' mean, register-level gates SLVT ICGx4, the TAP reset's synchroniser in the head; setup ECO swapped 760 cells; TNS is the flow's fast-corner setup against the partner clock at its slow latency, and hold its stand-in for the partner; 8 threads
   * - lane-route-9
     - lane
     - GDS
     - +13.67
     -
     - +9.40
     -
     - 0
     - 32,437 (design area with the SRAMs)
     - lane-route-8 with its wire-bound clock leaves split after routing (5 leaves, far-end slew at SS 68.7 to 42.1 ps at worst), then the hold ECO (2,170 new or resized cells); from here on WNS and hold are the flow's per-corner report (setup at SS, hold at SS and FF, run record "Fifth layout pass"); 8 threads
   * - top-route-13
     - top
     - GDS
     - -6.62
     -
     -
     -
     - 0
     -
     - on lane-route-9's views; the root-gate enable to column 3's gate misses setup behind seven repair buffers; 8 threads
   * - top-route-14
     - top
     - GDS
     - -5.49
     -
     - +6.10
     -
     - 0
     -
     - the enable's nets dont_touch; report_valid misses setup behind hold buffers set against an offset 26 ps too strict; 8 threads
   * - top-route-15
     - top
     - GDS
     - +5.07
     -
     - +8.28
     -
     - 0
     -
     - partner hold offsets from the reference register's own fast arrival; port ECO swapped 991 cells; flat hold at SS -5.18 ps on report outputs; 8 threads
   * - top-route-16
     - top
     - GDS
     - +5.07
     -
     - +8.28
     -
     - 0
     - 411,323 (design area with the lanes)
     - top-route-15 with output paths slowed by threshold voltage in the port ECO (65 cells, output hold at SS +8.05 ps); release 1.0's top; 8 threads
   * - lane-route-10
     - lane
     - GDS
     - +12.63
     -
     - +9.89
     -
     - 0
     - 32,246 (design area with the SRAMs)
     - the repaired RTL (run record "RTL repairs after release 1.0"), from synthesis with lane-route-9's flow; 2 leaves split after routing, hold ECO 2,138 new or resized cells; 8 threads
   * - top-route-17
     - top
     - GDS
     - +5.03
     -
     - +10.96
     -
     - 0
     - 411,673 (design area with the lanes)
     - the repaired RTL on lane-route-10's views, from synthesis; the TAP's 62 registers reset asynchronously and stay off the chains; port ECO 287 cells swapped, then one hold buffer taken out of a shift link (-19.85 to +12.60 ps at SS at the functional period, run record "RTL repairs after release 1.0"); 8 threads
   * - top-route-18
     - top
     - GDS
     - -1.18
     -
     - +8.05
     -
     - 0
     -
     - top-route-17 without the core side's copy of the TAP reset, from synthesis; after the port ECO report_ready to report_valid misses setup at SS and hold at FF against the partner offset together (-1.18 and -0.13 ps); 8 threads
   * - top-route-19
     - top
     - GDS
     - +5.02
     -
     - +8.05
     -
     - 0
     - 411,274 (design area with the lanes)
     - top-route-18 with the port ECO's hold window step: report_valid's hold buffers to SLVT and two SLVT buffers in front of it (setup +16.22 ps at SS, hold +2.68 ps at FF against the partner); 8 threads
   * - top-route-20
     - top
     - GDS
     - -0.41
     -
     - -3.56
     -
     - 0
     -
     - top-route-19 from the clock tree, with a repeater of its own for column 0's branch beside the western middle one; column 1 now shares the middle repeater's net with the head's wire, 650.5 ps of insertion at lanes 2 and 3 (run record "Clock insertion at the western columns"); slack is the port ECO's last figure, report_valid missing setup and hold together; 8 threads
   * - top-route-21
     - top
     - GDS
     - +5.07
     -
     - +8.34
     -
     - 0
     - 411,277 (design area with the lanes)
     - top-route-19 from the clock tree, with a repeater of its own for the head's branch beside the western middle one; insertion 648.4 ps flat at SS; the port ECO met its margin in its first round; 8 threads
   * - lane-route-11
     - lane
     - GDS
     - -4.95
     -
     - +9.78
     -
     - 0
     -
     - the RTL of 3a7f639 (run record "BIST while the lanes hold tones"), from synthesis with lane-route-10's flow; state store capture register to a state SRAM's write data misses setup at SS, before the hold ECO too; 8 threads
   * - top-route-22
     - top
     - GDS
     - +5.15
     -
     - +11.79
     -
     - 0
     -
     - the RTL of 3a7f639 on lane-route-11's views, from synthesis; not timed flat; 8 threads
   * - lane-route-12
     - lane
     - GDS
     - +14.14
     -
     - +9.78
     -
     - 0
     -
     - lane-route-11 from the clock tree with the routed ECO's setup step (threshold voltage and size within the footprint, margin 10 ps) ahead of the hold repair; 8 threads
   * - top-route-23
     - top
     - GDS
     - +5.03
     -
     - +10.73
     -
     - 0
     -
     - on lane-route-12, from synthesis; flat at SS report_valid misses its budget against the core clock by 56.61 ps, because the mean-arrival reference register is a lane flop, which shares only the root with the head's branch (the flow's own reference shares the head's branch, +7.89 ps), and lane 0's adder half_q[1][36] misses by 3.34 ps; 8 threads
   * - lane-route-13
     - lane
     - GDS
     - +24.61
     -
     - +9.78
     -
     - 0
     -
     - lane-route-12 with the ECO's setup margin at 25 ps; 8 threads
   * - top-route-24
     - top
     - GDS
     - +6.59
     -
     - +10.33
     -
     - 0
     -
     - on lane-route-13, from synthesis; flat at SS report_valid +64.99 ps (the reference register again in the top), lane 0's adder still -3.34 ps: flat, with the top's clock in front of the lane, the derated windows of the adder's inputs overlap and the timer adds their switching together (MAJx2 26.09 alone, 39.34 ps flat), which the lane's own timing (+40.25 ps on that path) does not see; 8 threads
   * - lane-route-14
     - lane
     - GDS
     - +39.34
     -
     - +9.78
     -
     - 0
     -
     - lane-route-13 with the ECO's setup margin at 40 ps, 1,919 new or resized cells in the ECO; the adder path stays at 40.25 ps alone; 8 threads
   * - top-route-25
     - top
     - GDS
     - +5.00
     -
     - +10.48
     -
     - 0
     -
     - on lane-route-14, from synthesis; flat at SS lane 0's adder -3.35 ps, the only miss; 8 threads
   * - lane-route-15
     - lane
     - GDS
     - +42.80
     -
     - +9.76
     -
     - 0
     -
     - lane-route-14 with the ECO's setup margin at 50 ps (reached 42.80 ps), 2,540 new or resized cells; 8 threads
   * - top-route-26
     - top
     - GDS
     - -18.50
     -
     - +11.63
     -
     - 0
     -
     - on lane-route-15, from synthesis; the lane's adder passes flat, but the port ECO ends at -18.50 ps on tone_ready from core_started, and three clock gate enables, whose nets are kept from repair, miss by 7.27 to 16.52 ps; 8 threads
   * - lane-route-16
     - lane
     - GDS
     - +42.39
     -
     - +9.78
     -
     - 0
     - 32,536 (design area with the SRAMs)
     - lane-route-15 with the ECO's setup margin at 45 ps; the final lane; 8 threads
   * - top-route-27
     - top
     - GDS
     - +5.14
     -
     - +10.49
     -
     - 0
     -
     - on lane-route-16, from synthesis; the port ECO met its margin in its first round; flat at SS setup +1.47 ps, hold +5.94 ps SS and +7.12 ps FF, insertion 642.1 ps, skew 92.3 ps; the final top; 8 threads
   * - lane-route-17, top-route-28
     - both
     - GDS
     - +42.80, +5.20
     -
     -
     -
     - 0
     -
     - as lane-route-16 and top-route-27 with the ECO's setup margin at 55 ps, in a second clone beside them; flat setup +5.2 ps at SS, hold +4.28 ps at FF, but insertion 649.6 ps against the 650 ps cap; not adopted; 8 threads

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
* "Second layout pass: scan ports, clock tree and the top's grid"
* "Third layout pass: the top's grid and the lane's M5 straps"
* "Hand-off views for each mode and corner"
* "Bench gaps: decoder reset, BIST during a metric readout, 273 PRBs and the clock gates' scan enable"
* "Interferer identification at each type's ratio"
* "Clock closure: the tree rebuilt to the insertion cap"
* "Fifth layout pass: clock leaves, the enable's nets, partner offsets and output hold"
* "RTL repairs after release 1.0: the TAP reset, PRB state across a BIST and the read check under reset"
* "Clock insertion at the western columns"
* "BIST while the lanes hold tones"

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
   * - exp5_lane_ir, exp5_top_ir
     - ``signoff run ... -D build=... --only ir`` at each level
     - lane-route-6 and top-route-8 in their build folder
   * - bench5
     - ``signoff run signoff/ipt_top.toml --only lock,design,bench,mutants -j 4``
     - the RTL and top bench of 36e5354
   * - sta-handoff-8
     - ``make layout-checks`` (flat timing, then ``clock-report
       layout-figures`` after its failure)
     - hand-off views of lane-route-6 and top-route-8, and again
       (sta-handoff-9) of lane-route-7 and top-route-9
   * - gatesim-8
     - ``make gatesim``
     - hand-off netlists of lane-route-6 and top-route-8
   * - lane_full4, top_full4
     - ``signoff run ... -j 4 --record`` (lane), ``-j 6`` (top), every
       check; both ended unfinished when their machine stopped
     - lane-route-7, top-route-9
   * - lane_full5, top_full5
     - the same runs on the layouts rebuilt on a new machine; both were
       stopped, the top's after its slack check (OPEN, 52 of 54 items), the
       lane's with it after 2,346 s, when every check it had finished had
       passed
     - lane-route-7 and top-route-9, rebuilt
   * - exp_timing2
     - ``signoff run signoff/ipt_top.toml --only timing -j 3`` in a build
       folder of its own
     - top-route-10 there (the same database as in the main build)
   * - gatesim-10
     - ``make gatesim gatesim-bad``
     - hand-off netlists of lane-route-7 and top-route-10
   * - lane_full6
     - ``signoff run signoff/ipt_lane.toml -j 4 --record``, every check
     - lane-route-7
   * - top_full6
     - ``signoff run signoff/ipt_top.toml -j 6 --record``, every check;
       stopped after its clocks check failed on port skew, with slack, LVS
       and mutants passed
     - top-route-10 on lane-route-7
   * - exp_timing3, exp_timing4
     - ``signoff run signoff/ipt_top.toml --only timing -j 4`` in a build
       folder of its own
     - the tree of top-route-11 with the ECO's hold margin at 8 ps, then
       at 16 ps (top-route-11 itself)
   * - top_full7
     - ``signoff run signoff/ipt_top.toml -j 6 --record``, every check
     - top-route-11 on lane-route-7
   * - sta-handoff-10, gatesim-11
     - ``make layout-checks``, then ``make gatesim gatesim-bad``
     - hand-off views of lane-route-7 and top-route-11
   * - handoff-1, handoff-check-1, sta-handoff-11
     - ``make lane-handoff top-handoff``, ``make handoff-check
       handoff-check-bad``, flat ``func`` at SS and FF on the renamed SPEF
     - copies of lane-route-7 and top-route-11
   * - slack-12
     - ``signoff run ... --only slack,electrical -j 4`` at each level
     - lane-route-8, top-route-12
   * - sta-handoff-12
     - ``make clock-report flat-timing layout-figures``
     - hand-off views of lane-route-8 and top-route-12
   * - handoff-check-2
     - ``make handoff-check handoff-check-bad``
     - hand-off views of lane-route-8 and top-route-12
   * - power-6
     - ``make power power-ir THREADS=4``: the three workloads' activity,
       power at TT and static IR drop
     - hand-off views of lane-route-8 and top-route-12
   * - gatesim-12
     - ``make gatesim gatesim-bad``
     - hand-off netlists of lane-route-8 and top-route-12
   * - lane_full7
     - ``signoff run signoff/ipt_lane.toml -j 3 --record``, every check
     - lane-route-8
   * - top_full8
     - ``signoff run signoff/ipt_top.toml -j 3 --record``, every check; a
       first start with the lane's run beside it was stopped by the
       machine running out of memory after its crossings check, and the
       second ended with its session while its DRC check ran, with no
       verdict written
     - top-route-12 on lane-route-8
   * - lane_q1
     - ``signoff run signoff/ipt_lane.toml --only slack,electrical,clocks -j 4``
     - lane-route-9
   * - top_q1
     - ``signoff run signoff/ipt_top.toml --only slack,electrical,clocks -j 4``
     - top-route-15
   * - top_q2
     - ``signoff run signoff/ipt_top.toml --only slack,electrical -j 4``
     - top-route-16
   * - sta-handoff-15
     - ``make layout-checks vt-share floorplan-check`` (stopped at flat
       timing's failure)
     - hand-off views of lane-route-9 and top-route-15
   * - sta-handoff-16
     - ``make -k layout-checks vt-share floorplan-check``
     - hand-off views of lane-route-9 and top-route-16
   * - power-7, gatesim-13
     - the closing run's ``make power power-ir power-bad`` and ``make
       gatesim gatesim-bad``
     - hand-off views of lane-route-9 and top-route-16 in the closing run's
       clone
   * - ci-final-2
     - ``.ci/run`` in a fresh clone at c78332e with an empty HOME: every
       step passed, function 883 s, flow 631 s, early 293 s, floorplan
       79 s, gate 38 s, equivalence 67 s (33 minutes)
     - layouts built in that clone
   * - ci-final-3
     - the same at f4f221e, beside the top's release run at the lowest
       priority: every step passed, function 971 s, flow 678 s, early
       317 s, floorplan 88 s, gate 39 s, equivalence 71 s
     - layouts built in that clone
   * - signoff-close
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at 28bc504
       with an empty build folder: both layouts from synthesis, the lane's
       sign-off (``-j 4``) beside the project's checks, then the top's
       (``-j 8``). A first start at 0e5a3b0 with ``--release --record``
       ended each sign-off at once (the command compares a release with the
       record and refuses to write it in the same run); its checks were
       stopped and the run started again
     - lane-route-9 and top-route-16, rebuilt in that clone
   * - release-lane
     - ``signoff run signoff/ipt_lane.toml --release -j 4`` in a second
       fresh clone at 28bc504, beside the closing run
     - lane-route-9, rebuilt in that clone
   * - release-top
     - ``signoff run signoff/ipt_top.toml --release -j 10`` in the same clone
       brought to 45b5918, which adds the top's record and changes no
       source: SIGNOFF PASS (30 passed, its record check 19 of 19; ended 04:18 UTC)
     - top-route-16, rebuilt in that clone at 28bc504
   * - fn-lane-1, fn-top-1
     - ``signoff run ... --only lock,design,bench,coverage,mutants -j 6``
       with the three RTL repairs and their extra benches: the lane passes
       (mutants 2 of 2 items), the top catches 24 of 30 in the draw over
       all modules and 15 of 20 in control logic
     - the RTL of e558aff
   * - fn-top-2
     - the same at the top, with the top's BIST state bench and without the
       core side's copy of the TAP reset: 25 of 30 and 15 of 20
     - the RTL of 2e1a64a
   * - fn-top-3
     - ``signoff run signoff/ipt_top.toml --only mutants`` with
       ``patience = 6`` in the top's configuration: 25 of 30, the check's
       own proofs still given 20 s of CPU each; the setting was taken out
     - the RTL of 2e1a64a
   * - signoff-repair
     - in the working checkout, with the sources as committed at e3351c3
       (later commits change documents and records only) and the layouts
       of lane-route-10 and top-route-19:
       ``signoff run signoff/ipt_lane.toml -j 4 --record`` beside the
       project checks of ``make signoff`` run one by one (gatesim-14,
       sta-handoff-17, power-8, the floorplan check, the flow gate, the
       scan-enable proof, the hand-off check, the pictures and the mutant
       proofs, each with its bad case; all 17 passed), then ``signoff run
       signoff/ipt_top.toml -j 8 --record``. The lane's gave SIGNOFF PASS
       (28 passed, 6 not applicable), the top's SIGNOFF OPEN (28 passed, the
       mutant check open on its pending row at 25 of 30, 5 not
       applicable; its DRC took 6,980 s)
     - lane-route-10 and top-route-19
   * - ci-repair
     - ``.ci/run`` in a fresh clone at e3351c3 with an empty HOME, beside
       the top's sign-off at the lowest priority: every step passed,
       function 1,216 s, flow 749 s, early 407 s, floorplan 111 s, gate
       165 s, equivalence 61 s
     - layouts built in that clone
   * - signoff-tree
     - ``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at
       050e6f8 (later commits change documents and records only): the top
       laid out again from its clock tree (top-route-21), the lane's
       sign-off beside the project checks (gatesim-15, sta-handoff-18,
       power-9, the floorplan check, the flow gate, the scan-enable proof,
       the hand-off check and the pictures, each with its bad case; all 15
       passed), then the top's. The lane's gave SIGNOFF PASS (28 passed, 6
       not applicable), the top's SIGNOFF OPEN (28 passed, the mutant check
       open on its pending row at 25 of 30 as before, 5 not applicable; its
       DRC took 5,221 s)
     - lane-route-10 and top-route-21
   * - ci-tree
     - ``.ci/run`` in a fresh clone at 050e6f8 with an empty HOME, at the
       lowest priority beside signoff-tree: every step passed, function
       1,123 s, flow 572 s, early 295 s, floorplan 64 s, gate 137 s (the
       module proofs of mutant survivors included), equivalence 46 s
     - layouts built in that clone
   * - bist-probe-1
     - the two BIST state benches built in the simulator with the lane RTL
       of 2e1a64a and of 3a7f639, and with 2e1a64a's sequencer beside
       3a7f639's soft store, run with the plusargs of the run record "BIST
       while the lanes hold tones"
     - RTL
   * - fn-lane-2, fn-top-4
     - ``signoff run ... --only lock,design,bench,coverage,mutants -j 3``
       with the RTL and benches of 3a7f639: the lane passes (bench 15 of
       15, coverage 7 of 7, mutants 2 of 2), the top passes its bench (17
       of 17) and coverage and catches 25 of 30 in the draw over all
       modules (the same five survivors as fn-top-2) and 15 of 20 in
       control logic
     - the RTL of 3a7f639
   * - signoff-busy
     - ``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at
       8ac427d (later commits change documents and records only), on the
       layouts already built there: the lane's sign-off beside the project
       checks (gatesim-16, sta-handoff-19, power-10, the floorplan check,
       the flow gate, the scan-enable proof, the hand-off check and the
       pictures, each with its bad case; all 15 passed), then the top's.
       The lane's gave SIGNOFF PASS (28 passed, 6 not applicable, setup
       +47.6 ps, hold +9.2 ps, mutants 28 of 30 and 16 of 20), the top's
       SIGNOFF PASS too (29 passed, 5 not applicable, setup +22.1 ps, hold
       +10.0 ps, mutants 26 of 30 and 15 of 20, IR 1.241 / 1.297%, DRC clean
       on 952 windows, which took about 95 minutes)
     - lane-route-16 and top-route-27
   * - ci-busy
     - ``.ci/run`` in a fresh clone at 8ac427d with an empty HOME, at the
       lowest priority beside signoff-busy: every step passed, function
       1,188 s, flow 637 s, early 344 s, floorplan 91 s, gate 165 s (the
       module proofs of mutant survivors included), equivalence 67 s; 41
       minutes in all
     - layouts built in that clone
