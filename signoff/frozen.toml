# Revision 4 is a metal-only change of release 1.6's routed block: every cell, fill included, in
# its place, and the same ports, pin shapes, pin order and outline, which release 1.6 kept from
# release 1.4. The start is release 1.6's routed DEF, rebuilt from its own commit by make signoff
# (start.mk) and held to runs 032 and 033 by flow/start.sha256. Only wires change.

[frozen]
start = "build/start/src/build/route/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change of release 1.6, which the chip's floorplan, wiring and base masks follow: spare gates take the change, and the base layers stay as they are"
