# CLOCK WIRES
# Clock nets run on M4 to M6. The platform's wire values stand for M2, about 2.7 times the
# resistance of M5, so the tree would be built too shallow and too slow.
set_wire_rc -clock -layer M5
