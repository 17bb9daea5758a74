Top: regions for the spine and head
===================================

After the root-gate enable and the selection search were pipelined in the
RTL (run ``top-topfix``), the top still placed at -471.7 ps. The failing
paths ran between the spine's tone-data registers of columns 2 and 3, into the
lanes' ``tone_data`` pins, and through a few selection counters, and they
moved from run to run.

Diagnosis
---------

The placer spread the top's logic along the whole 1.35 mm spine, so a spine
stage's registers often sat a column away from the lanes they feed, and head
logic drifted east of the head. A register-to-register hop that should span
one column spanned two.

Fix
---

A script run from the macro-placement hook gives each spine stage a region in
the middle of the spine under its own column's lane pins, and the head units
a region in the head column, with the decoder-clock logic at its south end.
Cells are found by module path and clock; a gate joins the unit that its
outputs reach. The regions steer global placement only and are released
before repair, because repair and legalisation pushed new buffers to the
region edges. Each core scan chain starts at the flop of its column nearest
the north lane's ``scan_out``. The lane-to-lane scan links of a column carry
data only in shift mode, so the layout constraints give them the shift
period.

.. list-table::
   :header-rows: 1

   * - Step added
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - none (old scripts)
     - -309.1
     - -41,961
     - 617
   * - regions, placer's own buffers kept
     - -839.7
     - -301,000
     - 2,045
   * - each gate follows its driver's unit
     - -527.3
     - -66,144
     - 719
   * - setup repair after resizing
     - -355.6
     - -16,021
     - 299
   * - regions released before repair
     - -355.6
     - -2,867
     - 16
   * - shift links at the shift period in the layout constraints
     - +18.6
     - 0
     - 0

The last 16 endpoints were the links from each north lane's ``scan_out`` to
the south lane's ``scan_in``, timed at 833 ps although they shift at 10 ns.
The lane views showed ``scan_out`` 432 ps from the clock with a 910 ps
transition, which the lane's port buffering must fix before the views are
final. Hold at placement is +8.5 ps. The figures rest on the lane's
placement views, so they are estimates.
