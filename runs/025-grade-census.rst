025: release 1.4 timed at the 1.25 GHz grade's clocks
=====================================================

No new layout. ``make census`` (commit 09ce93a) read release 1.4's routed database, the one of
runs 022 to 024 (DEF d1d9b067), with the router's extraction, and timed it at the standard grade
and at the 1.25 GHz grade (``core_clk`` 800 ps, ``tx_clk`` 1440 ps, recovered clocks 1439.57
ps), in both modes at SS and FF, one corner a session. The grade's constraints are the mode's own
with the six periods put into the ``create_clock`` lines, and the census stops unless each line
is found exactly once. It also listed the logic between every signal port and its first or last
register. The plan's section Speed grade is written from these figures.

At the standard grade the census gives the final report's figures: +35.6 ps of setup at SS and
no path under +25 ps. The fast-corner hold reads +7.5 ps in a session of its own, against +10.7
ps in the final report, which loads both corners in one session, and +8.7 ps at sign-off.

.. code-block:: text

   Census of the fast grade on the routed database (ps)

   mode   corner check   failing        TNS    worst  listed
   func   slow   setup       151    -3996.1    -53.3     304
   func   slow   hold          0        0.0     25.2       0
   func   fast   setup         0        0.0    133.7       0
   func   fast   hold          0        0.0      7.5      36
   shift  slow   setup         0        0.0    412.4       0
   shift  slow   hold          0        0.0     25.2       0
   shift  fast   setup         0        0.0    564.3       0
   shift  fast   hold          0        0.0      7.5      36

   Failing setup endpoints, functional mode at SS: 151 endpoints in 12 classes
   launch unit            capture unit            ends   worst      TNS   logic early  bal.  late
   u_ingress              u_ingress                 15   -53.3   -388.8  12-21     15     0     0
   g_lane[*].u_deskew     g_lane[*].u_deskew         2   -49.6    -57.3   9-13      2     0     0
   u_expander             u_expander                21   -48.2   -442.0  10-12     21     0     0
   port m_axis_tready     u_status                  67   -46.9  -2346.6   6-11     67     0     0
   u_rx_check             u_rx_check                18   -46.7   -295.1   8-11     18     0     0
   port s_axis_tdata      u_ingress                  2   -44.7    -46.4   5-7       2     0     0
   u_trainer              u_trainer                 18   -42.8   -296.7  10-13     18     0     0
   u_distributor          u_distributor              1   -38.4    -38.4  18-18      1     0     0
   u_rx_check             g_lane[*].u_deskew         1   -26.9    -26.9  12-12      1     0     0
   u_status               top                        3   -16.7    -31.2   6-7       3     0     0
   u_ingress              top                        2   -12.6    -24.9   9-9       2     0     0
   g_lane[*].u_rx_lane    g_lane[*].u_rx_lane        1    -1.9     -1.9  11-11      1     0     0

"Early" counts paths whose capture clock arrives more than 20 ps before the launch clock. All 151
do, by 38 to 65 ps. The worst path of the worst class, with its clocks:

.. code-block:: text

   u_ingress -> u_ingress: -53.3, 21 (21), 301.2 / 254.7
     u_ingress.rx_good_q[3]$_DFFE_PP_/QN -> u_ingress.rx_good_q[31]$_DFFE_PP_/D
     logic levels: 11-15 3, 16-20 10, >20 2
     capture minus launch arrival: median -46.2, range -49.8 to -43.3
   port m_axis_tready -> u_status: -46.9, 12 (11), 295.2 / 242.1
     m_axis_tready -> u_status.credit_q$_DFF_P_/D

Another 153 endpoints lie between 0 and +25 ps, in the same units. The hold paths under +10 ps
at FF are 29 ``s_axis_tdata`` and 7 ``s_axis_tkeep`` bits into ingress registers.

Ports
-----

.. code-block:: text

   port             dir   ports   ends  logic    cells  deepest path
   m_axis_tready    inp       1     75     11       12  m_axis_tready -> u_status.credit_q$_DFF_P_/D
   s_axis_tdata     inp     128    280      7       10  s_axis_tdata[120] -> u_ingress.ready_q$_DFF_P_/D
   s_axis_tkeep     inp      16     32      2        4  s_axis_tkeep[0] -> u_ingress.head_keep_q[0]$_DFFE_PP_/D
   s_axis_tlast     inp       1      3      3        4  s_axis_tlast -> u_ingress.head_last_q$_DFFE_PP_/D
   s_axis_tvalid    inp       1      4      3        5  s_axis_tvalid -> u_ingress.ready_q$_DFF_P_/D
   rx_lane0_data    inp      32     32      0        3  rx_lane0_data[0] -> g_lane[0].u_rx_lane.rx_data_q[0]$_DFF_P_/D
   m_axis_tdata     out      64     64      0        2  u_status.out_data_q[0]$_DFFE_PP_/QN -> m_axis_tdata[0]
   m_axis_tlast     out       1      0     -1        0  tied by TIEHIx1_ASAP7_75t_L
   tx_lane0_data    out      32     32      2        7  u_tx_lane.lane_hold$_DFF_P_/QN -> tx_lane0_data[0]

"logic" leaves out buffers, inverters and hold delay cells. The integration notes had said that
every host and lane port is registered at the boundary. They now give this table (Timing at the
boundary), and the plan says what the grade does about the two deep inputs.

Checks of the census
--------------------

``scripts/grade_census`` was seen to stop on bad input: a JSON report cut short ("is not a
timer report"), a line of a group file that it cannot read ("unread line"), and a missing
session ("is missing"). Each exits with status 1.

What was not done: no layout, no sign-off run, and no timing on the sign-off command's
extraction at the grade. The figures are on the router's extraction, which reads 5.3 ps worse
than sign-off's at SS on this database (+35.6 against +40.9 ps).
