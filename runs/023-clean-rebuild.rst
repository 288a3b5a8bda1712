023: release 1.4 clean rebuild
==============================

A fresh clone of commit d7dbec1 with ``build/`` a link to a new empty folder:
``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff-views``. The make routed release 1.3
from its commit as the start (its routed DEF hashed as runs 020 and 021), laid out release 1.4
from synthesis and ran the sign-off command, the project checks and both simulations of the final
netlist, in 31 minutes.

.. code-block:: text

   start: build/start/src/build/route/final.def is release 1.3's
   scan_swap: 499 clock gates, 487 of them joined to scan_en
   scan_stitch: 499 clock gates, 447 clones for registers spread over 20 um
   place_detail: 946 clock gates, 11 clones for registers spread over 20 um
   cts: mean latency below each tap after balancing: 283.7 286.2 284.4 282.8 285.3 285.7 286.8 285.6 ps
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS totana_psx: 29 passed; not applicable: lock, antenna, levels, faults, record
   gray_buses: 21 buses, limits 700 ps and 120 ps of spread, PASS
   clock_tree: limits 350 ps of insertion and 80 ps of skew per clock, PASS
   slvt_share: SLVT 1.5% of 41503 cells, start 51.6%, PASS
   gate_enables: PASS
   scan shift: 16 passed, 0 failed
   xcheck:     18 passed, 0 failed

The routed DEF and the final netlist are byte for byte those of run 022, so every figure equals
that run's (power_mw 47.323, setup +40.9 ps, hold +8.7 ps, die 23,851.7 um2), and
``make handoff-views`` left ``views/`` unchanged: the views committed from run 022 are the ones
that this build makes. ``runs/signoff.csv`` now holds release 1.4's figures. The clone stood
outside the project's folder, so the lock check had nothing to compare; the release rebuild runs
it.

The clock trees (``scripts/clock_tree``, with the gated sinks and the SRAM clock pins):

.. code-block:: text

   mode   corner clock      sinks gates  gated insertion   skew   slew
   func   slow   core_clk   11553   868   9492     301.1   47.4   63.9
   func   slow   tx_clk       341    16    152     151.8   15.9   56.8
   func   slow   rx_clk1      317    18    256     144.2   13.8   61.1
   func   fast   core_clk   11553   868   9492     172.9   29.7   50.7
   func   fast   tx_clk       341    16    152      89.5   15.2   46.4

``make ci`` on a fresh clone of 0b62ac4 (run 022's record on top of this commit) with an empty
``HOME`` passed 7 of 7 in 13.8 minutes. Not run on this build: ``make unit`` and ``make model``
(the RTL and the models are release 1.3's, unchanged) beyond what ``make ci`` runs.
