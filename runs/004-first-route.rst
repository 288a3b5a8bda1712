004: first routed layout, DESKEW_DEPTH 25
=========================================

``make route`` on the RTL of commit 2c37328, with the macros snapped to the M4 tracks (run 003).
It took the design from synthesis to GDS in two attempts.

The first attempt routed without a violation, in five iterations, and then stopped at the fill:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are
   written as taper, without the rule's spacing, since the cuts under them have to be as wide as
   the metal, or the layer's table of widths lacks theirs.
   [INFO DRT-9922] 489 um of the wire of nets with a non-default rule are written as TAPER.
   [ERROR DPL-0050] No fillers found for LVTN.

The fill list named the RVT fillers only, and the rows under LVT and SLVT cells need fillers of
their own flavour, so the list now takes every flavour. The warning showed that the trunk's rule
of twice the width had been dropped on nearly all of its 490 um: the width table of M6 and M7
allows 32, 160, 288 nm and up, and the DRC deck forbids even multiples of 32 nm (M6.W.3). The
trunk rule is now 160 nm wide with 144 nm spacing, twice the spacing of wide wires, and only
1 um of it is tapered where it meets the pins.

The second attempt reached GDS. Timing is on the router's own extraction, and the clock figures
come from ``scripts/clock_tree`` (no derates):

.. code-block:: text

   corner   group           setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
   slow     core_clk             18.1          0.0        0       28.9          0.0        0
   fast     core_clk            203.5          0.0        0       11.8          0.0        0
   fast     rx_clk1             829.7          0.0        0        6.9          0.0        0

   mode   corner clock      sinks insertion   skew   slew
   func   slow   core_clk   11478     269.6   27.6   52.9
   func   slow   tx_clk       328     137.5   19.9   63.3
   func   fast   core_clk   11478     159.3   23.0   30.6

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow
     - none
   * - Router violations
     - 0
   * - Mean latency below the eight taps at SS, before and after sizing
     - 240 to 269 ps, 254 to 270 ps
   * - Slowest Gray bus bit at SS
     - 191.7 ps (elastic buffer 0 write pointer), spread up to 51.5 ps
   * - SLVT share, starting and final utilization
     - 1.7%, 52.0%, 59.0%

The weakest buffer left three taps up to 15 ps early. Not checked in this run: the shift mode,
whose hold the flow did not repair (run 005), and the sign-off command.
