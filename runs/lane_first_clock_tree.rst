Lane: first clock tree trial
============================

Run ``lane-cts-1`` took the ci-final lane placement through the stock tree
step with the project's post-tree hook (re-read constraints, repair,
detailed placement), to see what the tree does before a tree script of the
plan's is written. Nothing of this run is used further.

What the reports said
---------------------

* The tree builder reported latency 379.2 to 412.6 ps and a skew of 33.3 ps
  at the registers; the flow's own figure, which counts the 184 clock gates
  and the SRAM clock pins, was 419.8 ps of setup skew.
* After the hook's repair: setup WNS -578.4 ps, TNS -17,527 ps; hold WNS
  -405.0 ps, TNS -160,186 ps, with 4,191 hold buffers and utilisation
  64.4%. Repair stopped with ``RSZ-0064`` (hold not repaired within margin).
* Worst setup path::

    reset_held_n -> u_rls.u_u_k.g_chain.g_hop[1].u_gate.u_icg/ENA   -578.36 ps
    clock at reset_held_n 402 ps (ungated branch, 10 buffers deep)
    clock at the gate 1,095 ps (lane gate at the pin, 5 buffers)
    a 1,141 ps transition on the reset net at the last gate

* Worst hold path: every input port, for example ``tone_data[255]`` to
  ``tone_data_q[255]``, -405.0 ps: the input delay counted from an ideal
  clock while the register's clock arrives 400 ps late.

Diagnosis
---------

* The reset term that every clock gate ORs into its enable reaches 184 gate
  enables from one register, and the tree builder put that register 140 ps
  later than the gated branch it feeds. The reset needs a short tree of its
  own, registered near each group of gates, on the branch it gates.
* The input and output delays after the tree must count from the mean clock
  arrival at the port registers (``at_mean_arrival`` with the tree built);
  this run kept the ideal reference, so every port path showed the whole
  insertion delay as a hold miss.
* The ungated branch (wake-up logic, input registers, reset) and the gated
  branch behind the lane gate were balanced coarsely, as the closing notes
  warn for gated trees.

Fix that follows
----------------

Not done in this round: the plan's tree (lane gate at ``clk``, a balanced
ungated branch, the 200 ps lane tree), a registered reset distribution to
the clock gates, and the port delays re-read against the built tree.
