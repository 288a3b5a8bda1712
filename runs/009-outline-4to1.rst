009: fixed 4:1 outline; IR drop and slew miss
=============================================

``make signoff`` on commit f66c3c3: the CRC, ECC and scrambler functions in one package (no logic
change), the full adder kept out of synthesis, and the outline fixed in the flow settings at a
321.84 x 80.46 um die (4:1) around a 317.52 x 76.14 um core. The netlist starts at 52.4% of that
core. The router closed with no violations, but the sign-off command failed three checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 11 pins over; worst rebuffer3847/A 0.3356 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 3.0369 % (at most 3), 21.3 mV at clkbuf_0_clock_trunk_3_0 (42.93, 33.48)
   FAIL  record       17 of 18 items passed
         fail setup_slack_ns: 0.028726, recorded as 0.051649 (within 0.0178)
   SIGNOFF FAIL totana_psx (not signed off): 27 passed; failed: ir, electrical, record

The worst ground drop sits at a trunk buffer of the core clock in the west, between two M7
straps, where the M8 and M9 straps at a 21.6 um pitch feed each M7 strap at only four points over
the block's height. M8 and M9 carry no signals, so they now run at half that pitch: each M7 strap
is fed every 10.8 um, and the chip's grid gets twice the pins.

The eleven slew misses are all on one net, which drives several rebuffer inverters over a long
route. The router's estimate of that net was about 5% under the sign-off extraction, so repair at
global route now works to a 10% margin on slew and capacitance.

The setup slack fell from +51.6 to +28.7 ps. The worst path is now the ``m_axis_tready`` input
budget into the status unit, which the new outline and the adder change moved; it still meets.
The record check compares with ``runs/signoff.csv`` of run 008 and is renewed with the next clean
rebuild.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - Die
     - 316.008 x 82.08 um (3.85:1)
     - 321.84 x 80.46 um (4:1)
   * - Starting utilization
     - 52.0%
     - 52.4%
   * - Worst setup (func, SS), worst hold (FF)
     - +51.6 ps, +11.6 ps
     - +28.7 ps, +10.8 ps
   * - IR drop VDD, VSS
     - 2.83% worst
     - 2.61%, 3.04%
   * - Slew at SS
     - pass
     - 11 pins over, worst 336 ps

The project's checks did not run on this layout, because the rebuild for the fixes started
before they were reached.

.. image:: 009-routed.png
