Top: first placement with the real top RTL
==========================================

Runs ``top-real`` and ``top-real-2`` placed the top RTL at 1,128 x 294 um with
the eight lanes as macros. The lane views came from a stand-in lane with the
real ports, because the real lane did not yet place, so every path into or out
of a lane is an estimate.

What the reports said
---------------------

* 24,025 synthesized cells, 39,897 after placement and repair, 7,660
  registers, 4.4% SLVT.
* Setup WNS -297.9 ps, TNS -47,656 ps at SS with ideal clocks. Hold -41.0 ps
  on ``report_data`` against the neighbours' clock at 650 ps while our own
  clock was ideal at 550 ps (``top-real``); from ``top-real-2`` the layout
  constraints leave that hold check to the sign-off runs, which load one
  corner at a time.
* Worst paths::

    g_column[1].u_spine_stage.reset_q -> u_clock_reset.linger_count[1]   -297.9 ps
    u_selection.score_full[2]        -> u_selection.picks[146]           -227.7 ps

Diagnosis
---------

The root-gate enable was a wide OR of signals from every spine stage, about
400 um of wire from column 1 to the head followed by ten gates. The selection
searched the least of eight 42-bit scores in one cycle (about 20 levels) and
then fanned out to 25 loads.

Fix that followed
-----------------

The busy signals are registered at their source and folded column by column
along the spine, with one more register in the head, and the linger count of
the root gate grows by that latency. The minimum search in the selection is
pipelined.
