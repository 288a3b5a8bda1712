005: hold on the scan inputs, and the flow timed in both modes
==============================================================

``signoff run --only slack,electrical`` on the layout of run 004 failed hold in shift mode at
every corner:

.. code-block:: text

   FAIL  slack        39 of 42 items passed, 257 s
         fail hold/shift/SS: -0.04291 ns (at least 0), scan_in[0] to u_expander.store[3][8]$_DFFE_PP_/SI;
              13 of 26605 endpoints miss, by 0.416 ns in all
         fail hold/shift/FF: -0.03189 ns (at least 0), scan_in[0] to u_expander.store[3][8]$_DFFE_PP_/SI

The stages after the tree read only the functional constraints, which cut ``scan_in`` off and hold
``scan_en`` at 0, so no scan path was ever timed for hold. In shift mode a ``scan_in`` port
counts from the mean arrival of its clock, and its first flop sits up to 40 ps later in the tree.
The stages now read both modes (``read_mode_constraints`` in ``flow/settings.tcl``): the
functional constraints time the scenes ``slow`` and ``fast``, and the shift constraints two more,
so that repair sees all four. On the global routes of run 004 this found 13 endpoints at -35.8 ps
and mended them with 63 buffers and 46 resized cells.

In the same run the tap sizes took in the hold buffers (``HB1xp67`` to ``HB4xp67``, in each
flavour), which give a tap up to about 40 ps more, with a bound that no tap ends more than 3 ps
after the latest one. The mean latency below the taps now lies within 5.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - Sign-off hold, shift, SS
     - -42.9 ps, 13 endpoints
     - met
   * - Sign-off setup and hold, worst of all modes and corners
     - +26.8 ps, -42.9 ps
     - +36.2 ps, +10.1 ps
   * - Flow setup at SS, hold at FF (func)
     - +18.1 ps, +6.9 ps
     - +31.5 ps, +9.9 ps
   * - Mean latency below the taps at SS
     - 254 to 270 ps
     - 264.1 to 269.5 ps
   * - Router violations, global route overflow
     - 0, none
     - 0, none

``signoff run --only slack,electrical,clocks`` then passed all three checks (42, 13 and 40 items).
Not checked in this run: everything else in the sign-off command (run 006).
