Second layout pass: scan ports, clock tree and the top's grid
=============================================================

The whole sign-off runs of the first routed pass (``lane_full``,
``top_full2``) left these misses: unbuffered scan inputs at both levels with
hold misses behind them in shift mode, three tone_data bits without a port
buffer, setup -202 ps at the clock unit, hold -61.7 ps at the report port at
FF, port registers spread 223.6 ps about their clock's mean, 796.6 ps of
insertion against 650, and 10% IR drop at the top once the lanes' power was
counted. We changed the flow for each, tried the top in five layout runs in
a build folder of its own (``top-trial-1`` to ``-5``, on the lane of
``lane-trial-1``) and judged each by ``signoff --only`` on that folder
(``-D build=...``) and by the flat timing and clock scripts.

Causes and changes
------------------

* Scan inputs. The chains were stitched from each ``scan_in`` straight to
  its first SI pin, after the port buffers were placed, and the layout
  constraints cut every path from ``scan_in``, so hold was never repaired
  there. The stitch now puts a buffer on each scan input pin, and the
  layout constraints cut only setup from ``scan_in`` and to ``scan_out``.
* Tone port buffers. Repair after the tree took out the input buffers of a
  few tone_data bits to win setup (``input444`` was in ``3_place.odb`` and
  gone from ``4_cts.odb``). The port buffers are kept from placement on.
* Clock unit. Its registers stood at the root, where the tree puts them,
  but its logic was placed with the head, 660 um west, so each of its paths
  crossed half the die and back. The unit now has a region at the root.
* Enable of the gate copies. ``root_open`` and ``reset_open`` form the
  enable of every gate copy along the trunk, and were clocked with the other
  registers, 300 to 450 ps after the gate copies. They now have a branch of
  their own, 80 ps ahead of the other registers.
* Lane tree. The lane's tree builder used RVT buffers (366 to 385 ps). With
  SLVT buffers it takes 235 to 266 ps, and its slew aim at SS is 60 ps,
  since 75 ps let 11 clock pins reach 73 ps at TT (``lane-trial-1``).
* Port registers. The tone port's input registers stood on the ungated
  branch, aimed at 650 ps, and the registers beside each clock gate came
  about 140 ps before those behind it (tone input registers against the
  skid buffer, the soft port's input word against its entries), because the
  tree builder does not balance a net against the gated nets below it. Every
  branch now takes one aim, and the registers beside the gates get delay
  chains of their own. The trunk's wires take twice the width and spacing.
* Partner hold. Layout times both corners with the partner clock's SS
  latency, so it repaired no partner hold. The layout constraints now give
  the tone and report inputs a minimum delay 70 ps before our mean arrival,
  which covers the partner's 380 ps at FF.
* Top grid. Sign-off now counts each lane at its own run's 77.2 mW and
  feeds it at the middle of each of its M6 pin straps. With one 1.6 um M8
  and M9 strap a net every 50 um that read 10%. M8 now has a 2 um strap a net
  every 6.24 um and M9 a 5.24 um strap every 12.48 um, and each bump feeds
  every crossing of its net under a 16 um pad. The top's configuration takes
  each lane at 45.6 mW for IR, its cells at full load plus the requirement's
  1.5 mW for each SRAM while enabled, where the lane's own run counts 33.7 mW
  of SRAM Liberty power.

Trials
------

.. list-table:: Sign-off figures of the trial tops (``--only`` runs)
   :header-rows: 1

   * - Run
     - Changes over the one before
     - Setup SS (ps)
     - Hold FF (ps)
     - Port skew
     - IR VDD / VSS (%)
   * - top_full2
     - (first pass)
     - -202.0
     - -61.7
     - 223.6 ps over
     - 10.06 / 10.31
   * - top-trial-1
     - scan and port buffers, clock unit region, SLVT lane tree, one aim,
       gated subtrees, grid 1.6 um every 12.48 um
     - -36.2 (enable to the far gate copy)
     - -5.0 (tone inputs)
     - pass
     - lanes not counted
   * - top-trial-2
     - enable branch at the gate copies, trunk rule, partner hold in layout
     - -11.7 (selection)
     - pass
     - pass
     - lanes not counted
   * - top-trial-3
     - SLVT delay cells
     - -5.5 (lane to spine)
     - -8.8 (136 tone inputs)
     - 41.9 ps, 3 registers over 41.7
     - 5.03 / 6.22 at 77.2 mW a lane
   * - top-trial-4
     - RVT delay cells again, enable 80 ps ahead, grid as above
     - -75.5 (report_ready)
     - pass
     - pass
     - 1.71 / 2.04 at 45.6 mW a lane
   * - top-trial-5
     - M7 strap every 5.4 um
     - flow WNS -56.0, 296 endpoints
     -
     -
     -

Trial 3's SLVT delay cells gave the tone inputs' hold misses at FF and put
the enable registers 420 ps ahead of the latest register, so trial 4 went
back to RVT delay cells and set the enable branch 80 ps ahead of the aim.
Trial 5's denser M7 took routing from the top's signals (296 failing
endpoints in the flow), so it was not kept. The final layout is trial 4's
flow on the lane of ``lane-route-5``.

In trial 4, ``report_ready`` to ``report_valid`` missed setup by 75.5 ps:
the head branch came 78 ps before the mean arrival at sign-off, although
the flow's estimate put every branch at one aim, and the partner-hold
buffers on that input then took the rest.

The whole run of the final layout (``top_full3``, run record "Sign-off runs
of the routed levels") then failed its DRC deck on the 5.24 um M9 straps:
the deck allows M9 2 um at most (M9.W.5, 216 markers), while the technology
LEF that layout reads sets no limit. The grid needs M9 straps of 2 um or
less, and its IR drop measured again.
