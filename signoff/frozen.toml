# The 1.25 GHz grade is a new layout on release 1.4's die: the same ports, pin shapes, pin order
# and outline. The start is release 1.4's routed DEF, rebuilt from its own commit by make signoff
# (start.mk) and held to runs 023 and 024 by flow/start.sha256. Cells, wires and the clock tree
# are new.

[frozen]
start = "build/start/src/build/route/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a faster grade that drops into release 1.4's place on the chip: the same die, pins and pin order, which the chip's floorplan and wiring follow"
