Lane: first synthesis and placement at full size
================================================

Runs ``lane-real-1``, ``lane-real-2`` and ``lane-trial`` took the first
complete lane RTL (MAC_COLUMNS = 6) through synthesis at SS and into the
plan's 262 x 132 um outline.

What the reports said
---------------------

* Synthesis gave 146,732 cells, then 139,882 after a first clean-up, with
  26,853 registers and 34,611 um2 of standard cells. The plan allows about
  6,800 um2 beside the SRAMs.
* Global placement stopped at the floorplan's density target::

    [ERROR GPL-0301] Utilization 135.6 % exceeds 100 %.

* On a trial outline of 262 x 330 um (not the plan's, run only to see placed
  paths) placement finished at -185.6 ps setup, hold +5.3 ps, 10.9% SLVT. The
  worst path ran from the tone FIFO's read pointer through its read decode
  into a 256-bit load enable with fan-outs of 24 and 21 in the cancel unit.

Diagnosis
---------

Of the 139,882 cells, the RLS array held about 99,000 (12,800 registers). Its
steps could share multipliers only within one issue window, because the lane
could space updates by any multiple of cycles, so each step kept its own
multipliers, and the two reciprocal units were fully pipelined although one
division per II cycles is needed. The state bank held 7,449 registers, as
planned for eight active and eight shadow states.

Fix that followed
-----------------

* The RLS array moves onto a fixed modulo schedule: the lane issues
  hypotheses only on a free-running grid of II cycles, so steps at different
  phases share multipliers and the reciprocals run iteratively.
* The tone FIFO output and the wide load enables in the lane are registered.
* The lane outline is sized from the synthesized area at the 62% utilisation
  target once the RLS array is rebuilt.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Std-cell area (um2)
     - Stage reached
     - WNS (ps)
   * - lane-real-1
     - 146,732
     - 26,556
     -
     - floorplan
     -
   * - lane-real-2
     - 139,882
     - 26,853
     - 34,611
     - floorplan (GPL-0301)
     -
   * - lane-trial (262 x 330)
     - 159,900 placed
     - 26,853
     -
     - detailed placement
     - -185.6
