Lane: placed timing of the RLS array
====================================

At 318 x 159 um the lane placed at -110.4 ps (run ``lane-318-1``), with all
260 failing endpoints in the RLS array::

    u_rls.u_numerator.g_unit[0].low_q[0][7] -> u_rls.u_numerator.result[62]   -110.45 ps
    FAx1 CI->SN 163.5 ps, ... OAI21 -> result, arrival 876 ps, required 766 ps

Diagnosis
---------

Each folded unit multiplied and accumulated in one cycle: the partial
products went through chains of the kit's full adder (163 ps a stage at SS)
and a carry-propagate add before the result register. The shift-and-clamp of
the scaling units followed their multiply in the same cycle, and each
reciprocal cycle chained three restoring steps. A synthesis with the full
adder barred reached -63.3 ps (``lane-318-fa``), but that is a setting and
cost 1,600 um2, so it was not adopted.

Fix
---

The units keep their sums in carry-save form and add them in the next cycle;
the scaling units pick their operands a cycle ahead; each reciprocal cycle
forms its three bits from seven parallel trial subtractions. The extra cycle
came from running the Gram squares on two units, so the latency at
MAC_COLUMNS = 6 stays 44, the recursion bound. The array stays bit-exact on
all 10,385 model vectors at C = 3 to 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-318-1
     - lane-318-2
   * - lane WNS (ps)
     - -110.4
     - -44.6
   * - lane TNS (ps)
     - -3,809
     - -444
   * - failing endpoints
     - 260 (all RLS)
     - 43 (25 RLS, worst -23.1 ps)
   * - synthesized cells
     - 87,353
     - 91,267
   * - utilisation
     - 61.1%
     - 62.5%

The worst path moved outside the RLS array, to the soft store's SRAM
address (``u_sequencer.lag[2]`` through the read and write arbitration to
``addr_in``, -44.6 ps), and to the tone FIFO head load (-36.8 ps).
