# Release 1.3 is laid out anew on release 1.2's outline, macro places, pin order and pin shapes.
# The start is release 1.2's routed DEF, rebuilt from its own commit by make signoff (start.mk)
# and held to run 016's by flow/start.sha256. Cells, placement, the clock tree and the wiring are
# new, so only the block's boundary is kept.

[frozen]
start = "build/start/src/build/route/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new implementation of the power-recovered RTL inside release 1.2's boundary, which chip integration already holds"
