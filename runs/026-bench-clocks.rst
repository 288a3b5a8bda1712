026: the testbench at any grade's clocks
========================================

The testbench took ``core_clk``'s period from ``+period_ns`` but held ``tx_clk`` and the recovered
clocks at 1.6 ns. At the 1.25 GHz grade (``core_clk`` 0.8 ns) the lanes then carry one beat every
two core cycles, and the workload measures 9 x 0.8 / 1.6 = 4.5 beats per nine cycles. The bench
now takes ``+tx_period_ns`` and ``+rx_period_ns`` (1.6 ns when absent), and every time that it
chooses itself scales with the clock that it waits on, while the specified 36 ns bounds stay
absolute (verification document, How the testbench works). No check was removed or loosened: at
faster clocks the scaled windows are tighter. Only ``tb/totana_psx_tb.sv`` changed, and the RTL is
release 1.4's.

Tests
-----

(a) Defaults. ``make bench-clocks`` (four-state simulator) and the sign-off command's bench
(Verilator, ``signoff run signoff/totana_psx.toml --only lock,design,bench,coverage,mutants
--out build/signoff-d026``) give run 024's verdicts and figures: 13 of 13 runs pass, 5.000 and
5.001 beats per nine cycles and 25.904 ns. The old and the new bench were also built side by
side in Verilator and run with a trace of every lane word, host beat and status record: all 13
traces are identical (448,842 lines), and the outputs differ only in the first line, which now
gives the lane periods.

.. code-block:: text

   pass  test=workload,seed=1  FIGURE tx_beats_per_9_cycles 5.000 FIGURE rx_beats_per_9_cycles 5.001
   pass  test=training,seed=1  FIGURE train_response_ns 25.904
   ...
   bench-clocks (+period_ns=0.88889): 13 passed, 0 failed

(b) The grade's clocks. ``make bench-clocks BENCH_CLOCKS="+tx_period_ns=1.44 +rx_period_ns=1.44
+period_ns=0.8"``: 13 of 13 pass, with the same figures per cycle. The training response is
23.161 ns, 0.894 times 25.904 ns rather than 0.9 times, and Verilator gives the same figures.

.. code-block:: text

   pass  test=workload,seed=1  FIGURE tx_beats_per_9_cycles 5.000 FIGURE rx_beats_per_9_cycles 5.001
   pass  test=training,seed=1  FIGURE train_response_ns 23.161
   ...
   bench-clocks (+tx_period_ns=1.44 +rx_period_ns=1.44 +period_ns=0.8): 13 passed, 0 failed

This checks the bench's own scaling. The RTL depends only on the order of clock edges, so with
every period scaled by exactly 0.9 (``+period_ns=0.800001``, since 0.8 is 0.9 x 0.88889 less 1 ps
in 1.1 million) a correct bench reproduces every traced line at 0.9 times the time. Ten of the 13
runs did so within 1 ps. The training run did not, because its 36 ns waits are specified and stay
absolute; with them scaled in a diagnostic copy it was an exact replica too. ``reset_rx`` and
``reset_all`` differ at ties of 1 ps rounding, where two edges 0 to 3 ps apart swap order. A time
that had been left unscaled would have shown as a different trace.

(c) The core at 0.8 ns with the lanes at 1.6 ns fails the workload's rate check, as it must, and
the other twelve runs pass:

.. code-block:: text

   FAIL  test=workload,seed=1
         21355.702 ns: ERROR transmit rate 4.5000 beats per 9 cycles
         21355.702 ns: ERROR receive rate 4.5006 beats per 9 cycles
   bench-clocks (+period_ns=0.8): 12 passed, 1 failed

(d) The other checks, with the new bench:

.. code-block:: text

   signoff run signoff/totana_psx.toml --only lock,design,bench,coverage,mutants --out build/signoff-d026
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  bench        20 of 20 items passed, 422 s
   PASS  coverage     3 of 3 items passed, 459 s   (lines 98.7%, branches 98.1%)
   PASS  mutants      2 of 2 items passed, 813 s   (90% of the draw, 85% of the control draw)
   signoff run signoff/totana_psx.toml --only gatesim --out build/signoff-g026
   PASS  gatesim      24 of 24 items passed, 528 s
   make unit                                        unit: 304 passed, 0 failed
   python3 model/gen_cases.py build/ci/cases; diff -r tests/cases build/ci/cases   (identical)

The six surviving mutants are those of release 1.3 and 1.4 (verification document, Mutants and
open weaknesses). The gate simulations ran on release 1.4's netlists (the synthesized one and the
routed one of runs 022 to 024). ``make unit`` covers the unit benches, which this change does not
touch, at eight seeds in both simulators.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 024
     - Defaults
     - Grade's clocks
   * - Runs passed (twelve and the extra)
     - 13
     - 13
     - 13
   * - Transmit beats per nine cycles
     - 5.000
     - 5.000
     - 5.000
   * - Return beats per nine cycles
     - 5.001
     - 5.001
     - 5.001
   * - Training response
     - 25.904 ns
     - 25.904 ns
     - 23.161 ns
   * - Simulation time of the twelve runs (sign-off command)
     - 2.77 s
     - 3.08 s
     - 3.6 s (Verilator, run by hand)

Not done here: the sign-off command was not run at the grade's clocks, since ``design.json`` stays at
the specification's clocks until the grade is built. The bench at the grade's clocks now runs in
``make ci`` (check ``bench_grade``).
