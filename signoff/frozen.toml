# Release 1.4 is a derivative on a smaller 4:1 outline: the same ports on the same edges in the
# same order, with new pin shapes, die and core. The start is release 1.3's routed DEF, rebuilt
# from its own commit by make signoff (start.mk) and held to runs 020 and 021 by
# flow/start.sha256, so only the port list and the pin order are kept.

[frozen]
start = "build/start/src/build/route/final.def"
keep = ["ports", "pin_order"]
reason = "a derivative outline for area recovery: the same ports on the same edges and in the same order, which the chip's wiring follows, on a new and smaller die with new pin shapes"
