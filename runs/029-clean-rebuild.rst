029: clean rebuild of the 1.25 GHz grade, with the record written
=================================================================

A fresh clone of commit 462658d with ``build/`` a link to a new, empty folder, and an empty
``HOME``: ``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff-views``. The build made
everything from the committed files: release 1.4 from its own commit as the frozen start (its
routed DEF hashed as ``flow/start.sha256`` says), the grade's layout, the hand-off views of both
grades, the sign-off at the fast grade, the project's checks, the scan and reset simulations and
the standard grade's partial run.

The routed DEF hashes as run 028's (898153237b81), and so does the synthesized netlist, so every
figure of run 028's layout holds for this one; its record gives the before-and-after table
against run 024 and the census by class.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  design       14 of 14 items passed, 202 s
   PASS  frozen       4 of 4 items passed, 268 s
   PASS  slack        42 of 42 items passed, 391 s
   PASS  lvs          7 of 7 items passed, 408 s
   PASS  equiv        6 of 6 items passed, 899 s
   PASS  bench        20 of 20 items passed, 1002 s
   PASS  coverage     3 of 3 items passed, 1138 s
   PASS  gatesim      24 of 24 items passed, 1193 s
   PASS  drc          3 of 3 items passed, 1214 s
   PASS  mutants      2 of 2 items passed, 1338 s
   PASS  power        8 of 8 items passed, 1635 s
   PASS  ir           2 of 2 items passed, 1737 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS totana_psx: 30 passed; not applicable: antenna, levels, faults, record

The goals include the six periods (0.8, 1.44 and 1.43957 ns), the power (51.68 mW against 62.7)
and the die area. Mutants: 26 of 30 over all modules (86.7%) and 16 of 20 in control logic (80%),
by the design's own bench alone. The record in ``runs/signoff.csv`` now holds the grade's figures:
setup +73.2 ps, hold +8.1 ps, 0.8 ns, 51.68 mW, 35,257 cells after synthesis, 323,930 um of wire,
training response 24.494 ns.

Project checks: Gray buses (21, worst 249.1 ps and 54.2 ps of spread), clock trees (insertion and
skew within 350 and 80 ps on every clock), SLVT 1.6% of 44,512 cells with a start of 52.7%, gate
enables, 16 scan chains flushed, and the four-state reset check 18 of 18.

The standard grade's partial run on the same layout (``make signoff-standard``,
``signoff/standard_grade.toml`` with its own ``--out``), 888.89, 1,600 and 1,599.52 ps:

.. code-block:: text

   PASS  design       14 of 14 items passed, 30 s
   PASS  slack        42 of 42 items passed, 250 s
   PASS  bench        20 of 20 items passed, 353 s
   PASS  clocks       40 of 40 items passed, 931 s
   PASS  sdc          27 of 27 items passed, 931 s
   SIGNOFF PARTIAL totana_psx (not signed off): 10 passed; not run: lock, coverage, mutants, ...

Setup +162.1 ps at SS (``s_axis_tdata[2]`` into ``u_ingress.head_data_q[2]``), +303.5 ps at FF;
hold +9.0 ps func and +8.1 ps shift at FF, the same paths as at the fast grade, since hold does not
depend on the period. The bench at the standard grade's clocks gives 5.000 and 5.001 beats per nine
cycles and a training response of 25.981 ns, against 25.904 ns on release 1.4 (the trainer's extra
cycle). The project's Gray bus, clock tree and gate enable checks at the standard constraints pass
(gate enables +213.9 ps at SS). It is a partial run by design: the database, drawing, power and
drop checks are the fast grade's run above, on the same layout.

``make handoff-views`` changed nothing in ``views/``: the LEF is release 1.4's and the models and
spare list those of commit 9f926e4.

Not run here: ``make handoff-checks``, which run 030 runs on the release commit.
