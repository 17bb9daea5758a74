Top: the head's own copy of the core reset
==========================================

The first routed top (run top-route-6, reproduced unchanged as the first
build of the later session) missed setup at SS by 226.6 ps. Its two worst
paths started at the same register, ``u_clock_reset.core_reset``, which sits
with the clock unit at the clock root in the middle of the die:

.. code-block:: text

   Startpoint: u_clock_reset.core_reset$_DFFE_PP_
   Endpoint: g_column[0].u_spine_stage.u_column_gate.u_icg
                                  -226.59   slack (VIOLATED)
   Startpoint: u_clock_reset.core_reset$_DFFE_PP_
   Endpoint: u_clock_reset.u_core_reset_to_dec.meta$_DFF_P_
                                   -70.99   slack (VIOLATED)

The first path crosses half the die through 17 repeaters to the enable of
column 0's gate, whose clock comes about 330 ps before the registers'. The
second is the crossing of the same reset to the decoder clock, whose
synchroniser sits at the head's south end, against an 833 ps bound. Every
unit of the head also took its synchronous reset straight from that register.

Fix
---

The reset is registered once more at the head (``head_reset_q`` in
``ipt_top``). The head's units, column 0's gate and the decoder-clock crossing
take that copy. A first trial moved only the gate and the crossing, and the
selection's pick registers then missed by 55.9 ps on their reset from the
root. Moving the units as well made the top bench's state-flag assertion in
the selection fail at power-up in all twelve runs: the root gate opened on
the clock unit's reset one cycle before the head's copy arrived, so the
selection was clocked once with its state unset. The root gate now opens for
a reset one cycle late, on a register of the clock unit beside it, and the
bench passes again (sign-off run with ``--only lock,design,bench``, 16 of 16
items). The lanes leave reset up to six cycles after the clock unit, within
the eight cycles that the head waits before it accepts a beat.

Results
-------

Flow figures at SS after routing (6_finish), each from a build of the top
against the same routed lane:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Crossing to the decoder clock (ps)
   * - top-route-6
     - before
     - -226.6
     - -8.1
     - 136
     - -71.0
   * - top-reset-1 (trial)
     - gate and crossing only
     - -173.5
     - -9.8
     - 266
     - +118.6
   * - top-reset-2 (trial)
     - head copy for every head unit
     - -252.5
     - -5.9
     - 121
     - at least +69.8, the worst bounded path then being ``core_rst_n``'s
       own synchroniser

The new worst path in top-reset-2 runs from ``linger_count[0]`` of the clock
unit out across the head and back to the root gate. The clock unit's
registers are anchored to the head region for placement while the clock
tree hangs them on the root's branch, so their logic is pulled both ways.
That is a placement matter and is left to closure, with the rest of the
top's setup misses, which follow the gate copies being clocked 300 to 450 ps
ahead of the registers they feed.

Not checked in these trials: hold at FF, and the sign-off timing, which the
sign-off run records give.
