Layout runs
===========

Every run is at SS (0.63 V, 100 C) with wires estimated from placement and
ideal clocks, since no level has a clock tree yet. WNS, TNS and hold are the
flow's detailed-placement figures in ps, from the layout constraints (the
functional constraints with ``scan_en`` left free). No run has been routed,
so there is no overflow or router DRC figure yet. Area is the standard-cell
area in um2 without the SRAMs or lanes; utilisation counts cells, taps and
macros over the core.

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

The ci-final rows come from ``make ci`` in a fresh clone of the repository
at 12 threads, whose placed netlists were also proved equal to the RTL.

Records of the runs that decided something:

* "Lane: first synthesis and placement at full size"
* "Top: first placement with the real top RTL"
* "Top: regions for the spine and head"
* "Lane: placed timing of the RLS array"
* "Lane: first clock tree trial"
* "Function checks and early sign-off in CI"
