018: where the clock gates stand
================================

Two attempts on run 017's layout, built from the working tree before commit 84a70c0, which holds
the result.

A tree behind the slowest gates. The gates that stayed over the slew aim at the largest size got
their nets listed for the tree builder, so that it would buffer behind them. It did, but it did
not balance those branches against the rest: ``core_clk`` came out at 359.9 ps of insertion and
97.7 ps of skew at SS (earliest sink ``u_desc_mem.u_desc_ram1/clk``), and ``tx_clk`` at 90.9 ps
of skew. Dropped.

Why the gates were slow. The transmit FIFO's read registers, 32 behind ``clockgate$_4``, spread
over only 17 um after global placement, but their clock net spread over 96 um: the placer had
left the gate at x = 164 um, next to the ``tx_clk`` port, while its registers stood between 246
and 260 um. The same held for other gates whose enable or clock pulled them away. Every gate now
moves to the middle of its registers' clock pins right after the split (an SRAM's gate to the
macro's clock pin), and the split takes gates over 20 um instead of 30, so that no gate is sized
for a long net. Gates are sized for 45 ps of register slew at SS.

.. code-block:: text

   scan_stitch: 499 clock gates, 450 clones for registers spread over 20 um
   cts: 949 clock gates: ICGx4 658, ICGx5 165, ICGx5p33DC 54, ICGx6p67DC 22, ICGx8DC 50; 0 over 45 ps

   mode   corner clock      sinks gates  gated insertion   skew   slew
   func   slow   core_clk   11553   854   9492     308.2   40.7   82.2
   func   slow   tx_clk       341    14    152     158.3   21.8   53.5
   func   fast   core_clk   11553   854   9492     178.2   29.8   42.2
   clock_tree: limits 350 ps of insertion and 80 ps of skew per clock, PASS

No register or SRAM clock pin sees more than 60 ps at SS (the 82.2 ps is a tree buffer's pin).
Setup was +29.6 ps and hold +27.0 ps at SS and +10.4 ps at FF. The sign-off's power check gave
about 47.5 mW (instance sum 32.5 mW, gates 1.3 mW).

The same flow with the split at 30 um gave 626 gates, 129 of them ``ICGx8DC``, and eight gate
clock pins on ``rx_clk1`` at 76 ps at SS. Its power was not measured; run 017's layout, with as
many gates, drew 46.6 mW. We keep 20 um: about 0.8 mW for clock edges that keep clear of the
limit.

.. list-table::
   :header-rows: 1

   * - Layout
     - Gates
     - Setup SS (ps)
     - core_clk insertion / skew SS (ps)
     - Worst register clock slew SS (ps)
     - Power (mW)
   * - run 017, port registers free
     - 626
     - +32.8
     - 292.7 / 38.0
     - 99 (FIFO read registers)
     - 46.6
   * - tree behind slow gates
     - 626
     - +22.7
     - 359.9 / 97.7
     - 76
     - not run
   * - gates at their registers, split at 30 um
     - 626
     - +28.3
     - 292.6 / 30.6
     - 76 (gate clock pins)
     - not run
   * - gates at their registers, split at 20 um
     - 949
     - +29.6
     - 308.2 / 40.7
     - under 60
     - 47.5
