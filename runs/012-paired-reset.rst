012: first layout of the paired FIFO reset
===========================================

The first run of the FIFO reset change (each side resets on its own reset and on the partner's
pin, and the sides restart through the phase exchange), in the working checkout: ``make place``,
then ``make signoff``. It judged the change on the routed layout before the clean rebuild.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  slack        42 of 42 items passed
   FAIL  rtl          5 of 6 items passed
         fail registers: 5 of 13068 registers' next states differ from the RTL: u_rx_check.event_1[0..3], u_rx_check.overflow
   FAIL  exceptions   2 of 3 items passed
         fail reasons: 2 of 14 exceptions have no reason: set_max_delay at constraints/common.sdc:119, set_false_path at constraints/common.sdc:120
   FAIL  record       17 of 18 items passed
         fail excepted_endpoints: 1160, recorded as 1020
   figures: setup_slack_ns=0.070341 hold_slack_ns=0.007773 power_mw=83.182 synth_cells=47321

Three findings went into the next run. The ``rtl`` failure is this run's own: ``lane_overflow``
was made to rise and fall with the lane going down while the run was on, after synthesis. The
first stages' bound had moved into a loop over the capturing clocks, so that the synchronizers'
new clears keep their own clock's period and hold check, and the two commands in the loop
needed their reasons next to them. The excepted endpoints grew from 1020 to 1160 with the new
synchronizers and the ten new reset synchronizers, which the clean rebuild records.

The project checks on this layout, with the Gray bus check changed to follow each bit through
its clear gate and to time it by the crossings' bound:

.. code-block:: text

   gray_buses: 21 buses, limits 700 ps and 120 ps of spread, PASS
   (worst 239.4 ps, elastic buffer 1 write pointer; spread 93.5 ps, transmit FIFO write pointer)
   xcheck:     RTL 9 passed; netlist build/route/final.v 9 passed; 18 passed, 0 failed

The four-state reset simulation of the netlist passes for the first time. A copy of the Gray
bus check that names the transmit reader's own phase register as the launch of the writer's
phase bus passed too, because that register reaches the first stage through the clear on the
same clock; the check now keeps only paths in the crossings' group and fails that copy.

.. image:: 012-routed.png
