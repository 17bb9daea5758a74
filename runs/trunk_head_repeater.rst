Clock insertion at the western columns
======================================

The layouts of the repaired RTL (lane-route-10, top-route-19) read 654.6 ps
of insertion at SS flat, against the specification's 650 ps, at lanes 0 and
1 (sta-handoff-17). Both lanes' latest registers lie 286.4 ps after the lane
pin, as in every other column, so the excess came from the top's trunk: the
clock reached column 0's lane pins at 367.6 ps, 9 ps after column 1's and
17 ps after column 3's.

A timing report of each column's trunk path on the routed top showed the
cause. The western middle repeater drove three wires: to column 1, to
column 0 and to the head's branch, whose first repeater stands 5 um from
column 0's. The wires to column 0 and to the head ran together for 165 um,
so the middle repeater's net carried 59.8 fF against 51.8 fF on the eastern
one, and the wire to column 0 took 42.5 ps against 35.4 ps to column 1 and
32.4 ps to column 3.

Two ECOs on the routed lane had been tried before and dropped (run record
"RTL repairs after release 1.0" and ``signoff/pending`` at 06a00cd): the
next larger drive for every lane tree buffer over 60 ps of slew (latest
lane register 332.8 ps after the pin, later than before), and twins of such
buffers among their far loads (415.1 ps).

Trials on the top
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Change
     - Result
   * - trunk-eco-1
     - a repeater of its own for column 0's branch beside the middle one,
       added on the routed top, with the three changed nets routed again
       incrementally under the trunk's rule of twice the spacing
     - the router found no straight M6 track with that spacing and wove
       the nets over M4, M6 and M7; column 0's pins at 500 ps (by the
       router's extraction). Not kept
   * - trunk-eco-2
     - the same without the spacing rule on the three nets
     - mostly on M6, but the net's capacitance doubled (25 to 48 fF on the
       first stage) and column 0's pins came at 443 ps. Not kept
   * - top-route-20
     - column 0's own repeater built with the tree, so that the trunk is
       routed with the rest
     - column 0 at 351.8 ps, but column 1 now shared its net with the
       head's wire and came at 364.1 ps: 650.5 ps of insertion at lanes 2
       and 3
   * - top-route-21
     - the head's branch takes the repeater of its own, and both western
       columns share the middle one, as the eastern columns do
     - 648.4 ps, kept

Routed ECOs on the trunk are ruled out: once the signal nets are routed the
spine has no M6 track with free neighbours, and without the spacing the
coupling costs more than the shorter wire saves. The change therefore goes
into the tree as built (``flow/ipt_top/clock_tree.tcl``), ahead of routing.

Result
------

Flat at SS in the functional mode (``make clock-report`` on the hand-off
views of lane-route-10 and top-route-21):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - top-route-19
     - top-route-21
   * - lane pins, columns 0 to 3
     - 367.6, 358.4, 352.9, 350.2
     - 361.8, 361.8, 350.7, 348.7
   * - insertion, lanes 0 and 1
     - 653.8, 654.6
     - 648.1, 648.3
   * - insertion, lanes 2 and 3
     - 644.7, 644.9
     - 648.4, 647.8
   * - insertion, all registers
     - 654.6
     - 648.4
   * - skew, all registers
     - 94.1
     - 89.5
   * - the top's registers
     - 583.0 to 634.1
     - 576.4 to 630.7

The top's registers are aimed at the latest lane pin plus the lanes' mean
tree, which the tree's estimate put at 445.9 ps for column 0 (445.7 before),
so the top's own registers moved little. The port ECO met its setup margin
in its first round (setup +5.07 ps at SS and hold +9.25 ps at FF into our
own clocks) and needed no hold window step. Flat timing on the hand-off
views gives setup +5.07 ps at SS and hold +9.15 ps at FF and +19.27 ps at
SS in every mode (layout checks of top-route-21).

The margin to the cap is 1.6 ps. The western columns' pins lie 13 ps after
the eastern ones. The first western repeater's net also carries the head's
repeater and runs 200 um against 175 um in the east, and its wire takes
33.9 ps against 26.8 ps at SS (the router's extraction of the routed top);
the western middle repeater drives 54.1 fF against 52.6 fF. The lanes' own
trees stay at 286 ps from pin to latest register.

Sign-off
--------

One ``make signoff`` on lane-route-10 and the top built again from its tree
(run signoff-tree) gave the same top as top-route-21 and passed every
project check. From the sign-off logs:

.. code-block:: text

    SIGNOFF PASS ipt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  slack        63 of 63 items passed, 264 s
    PASS  clocks       33 of 33 items passed, 942 s
    PASS  ir           2 of 2 items passed, 1267 s
    OPEN  mutants      1 of 2 items passed, 2242 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 5221 s
    SIGNOFF OPEN ipt_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures: setup +5.19 ps at SS, hold +7.87 ps at FF in shift mode,
port skew at most 45.1 ps, clock slew 42.0 ps at TT, IR drop 1.252%. The
mutant check drew the same 30 and the same five survived.
