Flat timing, clock insertion and layout figures after routing
=============================================================

The top was timed flat for the first time, with all eight routed lanes
inside it, and its clock tree was measured from the ``core_clk`` pin to
every flop and SRAM of the die. Run ``sta-handoff-1`` is ``make
layout-checks`` and ``make layout-checks-bad`` with ``STA_THREADS=4`` on the
hand-off views written on 2026-12-22 by the layout build of commit 19d7ef7
(with the working tree's uncommitted changes). Every figure below comes from
this run.

Each mode and corner is one session of the router's timer. It links the
top's routed netlist with the lane's netlist under each of the eight lane
instances, reads the top's SPEF and the lane's SPEF once per copy
(``read_spef -path``), and then the mode's constraints with propagated
clocks and 5% OCV. A session took about 50 s and 4.4 GB, and the whole of
``layout-checks`` 5.5 minutes.

Flat timing
-----------

No driver was left without parasitics and no endpoint without a check in
any session. The SI pins that ``check_setup`` lists outside shift mode (34
of 38) are cut by the constraints and timed in shift mode. All figures are
in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Failing
     - Hold WNS
     - Failing
     - Worst across the lane pins (setup, hold)
   * - func SS
     - -226.6
     - -7,704
     - 122
     - +9.6
     - 0
     - -33.2, +165.8
   * - func FF
     - +104.7
     - 0
     - 0
     - -66.2
     - 1
     - +370.4, +74.2
   * - shift SS
     - -3,258.0
     - -3,329
     - 2
     - -77.2
     - 1
     - +4,018.6, +67.3
   * - shift FF
     - -3,145.3
     - -3,145
     - 1
     - -66.2
     - 3
     - +5,503.8, +18.6
   * - bist SS
     - -226.6
     - -7,704
     - 122
     - +9.6
     - 0
     - -33.2, +165.8
   * - bist FF
     - +104.7
     - 0
     - 0
     - -66.2
     - 1
     - +370.4, +74.2

The BIST constraints are the functional ones, so both modes give the same
figures.

The worst setup miss at SS is the flow's -226.6 ps after routing (run record
"Clock trees and first routing of both levels"), where the flow counted 136
failing endpoints. It starts at the core reset register of the clock unit,
which sits at the root and is clocked late, and crosses the die through 21
buffers to column 0's stage gate, which is clocked 270 ps earlier::

    u_clock_reset.core_reset -> g_column[0].u_spine_stage.u_column_gate.u_icg/ENA   -226.6 ps
    launch clock 767.9 ps, capture clock 497.9 ps, 706 ps of buffered wire and logic
    u_clock_reset.core_reset -> u_clock_reset.u_core_reset_to_dec.meta/D            -71.0 ps
    against its 833 ps bound (set_max_delay -ignore_clock_latency)

The paths out of the lanes miss by up to 33.2 ps. They run from a lane's
output register through its port buffer, eleven hold buffers and six other
buffers of the top to the upstream metric registers of columns 1 and 2.

Three misses are new, because the flow times one corner pair in one session
and leaves the partner clock's hold and the shift mode to sign-off:

* ``report_ready`` to ``u_report_port.report_valid`` misses hold by 66.2 ps
  at FF. The register is clocked at 525 ps, while the partner's port delay
  counts from its 380 ps FF latency.
* ``tap_tdo`` misses setup by 3,258 ps at SS in shift mode. TDO leaves on the
  falling edge of ``tap_tck``, and the 8 ns output delay of the TAP does not
  fit into the 10 ns shift period. This is a constraint problem, not a wire.
* ``scan_in[32]`` drives ``u_soft_port.entry[0][37]/SI`` with no cell between
  them and misses hold in shift mode by 77.2 ps at SS and 53.6 ps at FF, and
  ``scan_out[32]`` misses hold by 8.5 ps at FF.

Clock insertion and skew
------------------------

Insertion is the late arrival (5% derate) of the rising ``core_clk`` edge
at each flop's clock pin and at each SRAM's ``clk``, flat at SS in the
functional mode. The pin column gives the arrival at the first cell that a
lane's clock pin drives, which is where the trunk, the delay chain, the gate
copy and the column tap end.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Pin (ps)
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - top registers
     - 6,525
     -
     - 508.6
     - 738.7
     - 786.3
     - 277.8
   * - lane 0
     - 23,049
     - 376.1
     - 701.3
     - 726.0
     - 770.7
     - 69.4
   * - lane 1
     - 23,049
     - 376.2
     - 701.4
     - 726.1
     - 770.8
     - 69.4
   * - lane 2
     - 23,049
     - 352.8
     - 678.0
     - 702.7
     - 747.4
     - 69.4
   * - lane 3
     - 23,049
     - 353.0
     - 678.3
     - 702.9
     - 747.6
     - 69.3
   * - lane 4
     - 23,049
     - 372.3
     - 697.6
     - 722.3
     - 767.0
     - 69.4
   * - lane 5
     - 23,049
     - 372.4
     - 697.6
     - 722.3
     - 767.0
     - 69.4
   * - lane 6
     - 23,049
     - 337.1
     - 662.2
     - 687.0
     - 731.7
     - 69.4
   * - lane 7
     - 23,049
     - 337.3
     - 662.5
     - 687.2
     - 731.9
     - 69.4
   * - SRAMs
     - 80
     -
     - 680.7
     - 720.7
     - 754.8
     - 74.1
   * - every flop
     - 190,917
     -
     - 508.6
     - 710.6
     - 786.3
     - 277.8

Timed alone from its own pin, the lane's tree reaches its flops at 361.1 to
427.7 ps (66.6 ps of skew) and its SRAMs at 376.8 to 411.7 ps.

The flat insertion is 786.3 ps against the 650 ps cap, at the column 0
spine registers. The lanes take 395 ps of it behind their pins, almost
twice their 200 ps budget. The lane pins are reached at 337 to 376 ps,
where the earlier run record gave 464 ps, and that accounts for most of the
difference from its estimate of about 860 ps. The skew of 277.8 ps comes from the tone
port's input registers (``u_tone_distributor.in_data``) at 508.6 ps against
the column 0 registers at 786.3 ps. Each lane's own tree spreads by 69.4 ps
against its share of 40 ps.

Layout figures
--------------

Utilisation counts cells, taps and macros over the core, without fill and
decap cells. Channels are measured between the lane columns (the first from
the end of the head's rows), and the spine gap from each lane's port edge
to the nearest spine row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - lane utilisation
     - 62% (61 to 63)
     - 66.0%
   * - top utilisation
     -
     - 87.5%
   * - channels west of columns 0 to 3
     - at most 12 um
     - 10.53, 10.32, 9.89 and 9.89 um
   * - spine gap, north and south lanes
     - at most 12 um
     - 0.54 and 0.57 um
   * - SLVT share, lane
     - at most 32%
     - 15.8% (18,288 of 115,459 cells)
   * - SLVT share, top
     - at most 32%
     - 25.2% (15,281 of 60,615 cells)

The lane's utilisation rose from 62.7% after placement to 66.0% with the
hold and repair buffers of routing (92,049 cells synthesized, 115,459 after
routing without taps, fill and decap). The flow's own report gives the same
66%.

Checks on bad inputs
--------------------

Each bad input failed the gate with the expected message, and
``layout-checks-bad`` passed as a whole.

.. list-table::
   :header-rows: 1

   * - Input
     - Failure seen
   * - lane 3 with a SPEF of its clock net alone
     - ``FAIL  flat_timing:func:SS:unannotated  124922``
   * - constraints with ``core_clk`` alone
     - ``FAIL  flat_timing:func:SS:unconstrained  204279``
   * - a summary with -32.9 ps setup and no pending row
     - ``FAIL  flat_timing:func:SS:setup_wns_ps``, passing once listed
   * - the lane's clock report with that SPEF
     - ``FAIL  clock_report:ipt_lane:unannotated  124925``
   * - a tree 52 ps over the cap at lane 5, 45 ps of skew in lane 2
     - ``FAIL  clock_report:ipt_top:lane5:insertion_max_ps``, ``lane2:skew_ps``
   * - a top with a 20 um channel, a lane at 73% utilisation
     - ``FAIL  layout_figures:ipt_top:channel_west_of_column2_um``,
       ``FAIL  layout_figures:ipt_lane:utilisation_pct  72.97``

Against ``signoff/pending`` as it stands, each of the three gates fails on
its misses above. We ran it once more with a copy of the pending list that holds
one row for each of ``flat_timing:func:SS``, ``flat_timing:func:FF``,
``flat_timing:bist:SS``, ``flat_timing:bist:FF``, ``flat_timing:shift:SS``,
``flat_timing:shift:FF``, ``clock_report:ipt_top``,
``clock_report:ipt_lane`` and ``layout_figures:ipt_lane``, and it passed
with every miss listed as open and no row left unused.

Not checked
-----------

* The typical corner and crosstalk were not timed.
* Skew is the spread of late arrivals over a group, not the difference
  between the launch and capture clocks of related registers.
* Every lane copy reads the same SPEF, since the lanes are one hard macro.
* The placed views (``STA_VIEWS=placed``) were not timed again in this run.
