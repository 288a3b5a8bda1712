028: the 1.25 GHz grade's RTL laid out and signed off in full
=============================================================

The grade's RTL (commits 0e88432 to 192e770, one commit a census class) laid out with the tree of
run 027, on release 1.4's die and pins, then ``make census`` and ``make signoff`` on the same build
folder. This is the grade's first full sign-off, on a working tree whose RTL, constraints and flow
equal the commits named; runs 029 and 030 rebuild it from clean clones.

Census before and after
-----------------------

The twelve classes of run 025 (release 1.4 at the grade) are all gone. No endpoint of any clock
lies within 5% of its period, and the worst ``core_clk`` path is now a host input:

.. code-block:: text

   Census of the fast grade on the routed database (ps)

   mode   corner check   failing        TNS    worst  listed
   func   slow   setup         0        0.0     71.1       0
   func   slow   hold          0        0.0     30.3       0
   func   fast   setup         0        0.0    211.9       0
   func   fast   hold          0        0.0     11.3       0
   shift  slow   setup         0        0.0    218.7       0
   shift  slow   hold          0        0.0     30.3       0
   shift  fast   setup         0        0.0    365.1       0
   shift  fast   hold          0        0.0      9.6       1

At the standard grade's constraints the same database has +160.0 ps of setup at SS. On the
global-route database of the same build, on estimated wires (``make census
CENSUS_STAGE=2_global_route``), the fast grade read +64.3 ps at SS and +11.8 ps of hold at FF, with
no endpoint under +25 ps, so detailed routing started with timing met and 3 tracks of overflow.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Class of run 025
     - Run 025 (ps)
     - Run 028 (ps)
     - Change that took it
   * - ``u_ingress`` to ``u_ingress``
     - -53.3
     - over +40
     - split counters, registered wait flag
   * - ``u_deskew`` to ``u_deskew``
     - -49.6
     - over +40
     - registered occupancy flags
   * - ``u_expander`` to ``u_expander``
     - -48.2
     - over +40
     - CRC term a stage later, one-hot tail
   * - ``m_axis_tready`` to ``u_status``
     - -46.9
     - over +40
     - next state for both values of the port
   * - ``u_rx_check`` to ``u_rx_check``
     - -46.7
     - over +40
     - padding a step a cycle, decode at entry
   * - ``s_axis_tdata`` to ``u_ingress``
     - -44.7
     - +71.1 (the worst path)
     - ready and head type for both kinds of beat
   * - ``u_trainer`` to ``u_trainer``
     - -42.8
     - over +40
     - two-cycle feedback frame
   * - ``u_distributor`` to ``u_distributor``
     - -38.4
     - over +40
     - prefix-XOR decode, registered mark
   * - ``u_rx_check`` to ``u_deskew``
     - -26.9
     - over +40
     - flush register in each lane
   * - ``u_status`` to clock gates
     - -16.7
     - over +40
     - enables from the thermometer count
   * - ``u_ingress`` to clock gates
     - -12.6
     - over +40
     - two enables registered ahead
   * - ``u_rx_lane`` to ``u_rx_lane``
     - -1.9
     - over +40
     - the tree (run 027)

"Over +40" means that no endpoint of the class lies within 5% of the 800 ps period; the census
lists no path above that margin. The worst path at SS on the router's extraction is
``s_axis_tdata[121]`` into ``u_ingress.head_config_q`` (+71.1 ps), a port path whose 400 ps budget
leaves the block about 320 ps. At sign-off the worst is another bit of the same port: the report
names ``s_axis_tdata[2]`` into ``u_ingress.head_data_q[2]`` (+73.2 ps, ``setup/func/SS``; this
sentence was corrected after run 030, whose report gives the same endpoint).

Before and after
----------------

Run 024 is release 1.4 at the standard grade; run 028 is the grade's layout at the fast grade's
constraints. Setup and hold are the sign-off command's, on its own extraction; clocks are
``scripts/clock_tree``'s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 024
     - Run 028
   * - ``core_clk`` period
     - 888.89 ps
     - 800.0 ps
   * - Setup WNS / TNS, func SS
     - +40.9 ps / 0
     - +73.2 ps / 0
   * - Setup WNS, func TT / FF
     - +164.1 / +225.3 ps
     - +166.7 / +214.6 ps
   * - Setup WNS, shift SS / TT / FF
     - +417.9 / +516.4 / +566.6 ps
     - +221.8 / +317.4 / +366.5 ps
   * - Hold WNS, func SS / TT / FF
     - +25.3 / +18.8 / +8.7 ps
     - +30.3 / +19.4 / +9.0 ps
   * - Hold WNS, shift FF
     - +8.7 ps
     - +8.1 ps
   * - Setup at SS by clock, func (router's extraction): ``core_clk``, ``tx_clk``, ``rx_clk0`` to
       ``rx_clk3``
     - +35.6, +427.4, +494.0, +504.8, +513.8, +422.6 ps (standard grade)
     - +71.1, +289.2, +355.6, +310.3, +352.5, +225.9 ps (fast grade)
   * - Hold at SS by clock, func, in the same order
     - +25.2, +40.6, +45.2, +41.9, +38.6, +39.4 ps
     - +30.3, +47.2, +46.8, +45.6, +45.4, +45.6 ps
   * - Endpoints within 5% of the period, SS
     - 7 (``core_clk``)
     - 0
   * - ``core_clk`` insertion / skew, SS
     - 301.1 / 47.4 ps
     - 258.8 / 34.5 ps
   * - ``tx_clk`` insertion / skew, SS
     - 151.8 / 15.9 ps
     - 173.1 / 15.1 ps
   * - ``rx_clkN`` insertion / skew, SS
     - 128.1 to 144.2 / at most 15.3 ps
     - 128.6 to 163.2 / at most 13.3 ps
   * - Worst Gray bus, SS (largest spread)
     - 243.3 ps (75.7 ps)
     - 249.1 ps (54.2 ps)
   * - SLVT share
     - 1.5%
     - 1.6%
   * - Cells placed / registers / clock gates / spares
     - 41,503 / 13,082 / 957 / 348
     - 44,512 / 13,649 / 874 / 348
   * - Utilization at the start / routed
     - 51.6% / 60.3%
     - 52.7% / 62.5%
   * - Wire length
     - 313,123 um
     - 323,930 um
   * - Global route overflow after repair
     - 0 edges
     - 3 tracks on 3 edges
   * - Static IR drop VDD / VSS
     - 1.89% / 1.69%
     - 2.01% / 2.85%
   * - Power on the workload, TT
     - 47.32 mW
     - 51.68 mW
   * - of which SRAMs / clock / registers / logic / leakage
     - 27.65 / 7.15 / 8.55 / 3.98 / 1.31 mW
     - 28.91 / 7.63 / 10.31 / 4.83 / 1.31 mW
   * - Training response (bench)
     - 25.904 ns
     - 24.494 ns

The worst setup path of each clock at SS: on ``core_clk`` the host input ``s_axis_tdata[121]``
into ``u_ingress.head_config_q``, which spends the port's 400 ps budget outside the block; on
``tx_clk`` the lane enables ``u_ingress.lane_en_q`` into ``u_tx_lane.lane_en``, a crossing bounded at
500 ps; on each recovered clock a FIFO phase wire into its first synchronizer stage, bounded at
500 ps in the fast grade's constraints. None is a path of logic between registers of one clock. Detailed routing had no violations
despite the 3 tracks of overflow left after repair. The VSS drop now peaks under the root buffer
of ``core_clk``'s tree, which the new tree places near the strip's middle; it passes with 0.15
points to spare. The power rose with the 10% faster clocks and the 567 added registers, and lies
under the plan's estimate of 52.3 mW.

Sign-off excerpt
----------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 538 s
   PASS  bench        20 of 20 items passed, 887 s
   PASS  rtl          7 of 7 items passed, 993 s
   PASS  power        8 of 8 items passed, 1033 s
   FAIL  mutants      1 of 2 items passed, 1122 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  ir           2 of 2 items passed, 1131 s
   PASS  gatesim      24 of 24 items passed, 1243 s
   PASS  goals        12 of 12 items passed, 0 s
   FAIL  record       9 of 18 items passed, 0 s
   SIGNOFF FAIL totana_psx (not signed off): 28 passed; failed: mutants, rebuilt, record

``rebuilt`` failed because the committed models still were release 1.4's (renewed in commit
9f926e4), and ``record`` because the recorded figures are release 1.4's until a ``--record`` run
(run 029). The project's checks passed: Gray buses, clock trees, SLVT share and gate enables, 16
scan chains flushed, and the four-state reset check 18 of 18.

Mutants
-------

The draw moved with the RTL. Of 30 mutants over all modules, three survived the locked bench as
in release 1.4 (two of them the same as before), and two new ones sit in the changed RTL:

* ``status.sv``: ``!claimed_next`` inverted in ``credit_stall``. The unit benches ``status`` and
  ``host_stream`` catch it; the locked bench never stalls ``m_axis`` with an acknowledgement
  pending at that point.
* ``deskew.sv``: the write-without-read case of lane 3's ``below_depth`` flag stuck at 0. The unit
  bench ``deskew_d32`` (lane 3) catches it; the locked bench never fills a deskew store to its
  last words.
* ``fifo_phase.sv``: the reader's restart of elastic buffer 3 stuck at 0, caught in release 1.4
  by the lane fault run at seed 1. With the grade's RTL that run no longer overflows lane 3's
  buffer, so the restart is not exercised. The same run at seed 6 does, at both grades, and
  catches the mutant. The sign-off allows twelve runs at most, so the lane fault run takes seed 6
  in place of seed 1.

A sweep of every test at seeds 1 to 16 found no other run of the locked bench that catches the
first two. The sweep also found runs that fail without any mutant, listed under Weaknesses.

Weaknesses found
----------------

* ``reset_core`` fails at the grade's clocks at seed 2 on release 1.4's RTL and at seeds 3 and 10
  on the grade's, all where ``core_rst_n`` rises or falls exactly on a ``core_clk`` edge. At 0.8
  ns the bench's reset times land on the core clock's grid, and the bench and the design then
  count the edges after the pin differently in a zero-delay simulation. Seeds 1 to 24 pass at the
  standard grade's clocks.
* ``training`` at seed 14 fails in the sign-off's Verilator build at the grade's clocks and passes
  in the four-state simulator, on the same RTL. The core and transmit clocks have exactly
  coincident edges at 0.8 and 1.44 ns, which the standard grade's 0.88889 ns avoids; the failure
  has not been traced further.
* The sign-off's runs (seed 1, and seed 6 of the lane fault run) pass in both simulators at both
  grades.
* ``training`` fails at some seeds in Verilator at both grades and on both RTLs: release 1.4's at
  seeds 14, 15, 20 and 21 of 1 to 24 at the standard grade's clocks and 13 at the grade's, the
  grade's RTL at 11, 13, 19 and 22 and at 14 and 20 respectively. Most fail in the phase that
  changes BASE and LENGTH while playing, with a frame whose words are not the pattern expected.

Not run here: the hand-off checks and the standard grade's partial run, which runs 029 and 030
repeat on clean clones.
