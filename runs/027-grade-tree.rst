027: release 1.4's RTL laid out at the 1.25 GHz grade, with one tree a clock
==========================================================================

The first layout at the grade's constraints (commits c28f68b and 1485f2f), still on release
1.4's RTL, to see how much of run 025's census the clock tree and the faster synthesis target
close before any RTL change. ``make route`` then ``make census``, 4 threads for the flow and 8
for the route, on a fresh build folder.

Period goals on release 1.4
---------------------------

The six period goals of ``signoff/totana_psx.toml`` were first run against release 1.4's own
build (runs 023 and 024) with release 1.4's configuration plus the goals, ``signoff run
signoff/totana_psx.toml --only slack,goals --out ...``. The slack check reports the periods
that the goals read, and every goal fails as it must:

.. code-block:: text

   fail period_core_clk_ns: 0.88889 (at most 0.8)
   fail period_tx_clk_ns: 1.6 (at most 1.44)
   fail period_rx_clk0_ns: 1.5995 (at most 1.4396)
   fail period_rx_clk1_ns: 1.5995 (at most 1.4396)
   fail period_rx_clk2_ns: 1.5995 (at most 1.4396)
   fail period_rx_clk3_ns: 1.5995 (at most 1.4396)
   figures: period_ns=0.88889 setup_slack_ns=0.040932 hold_slack_ns=0.00869

The other goals of that run have no figure in a slack-only run and end in errors, which is why
only these six lines are kept.

The clock tree
--------------

Release 1.4 built ``core_clk`` as a trunk of our own that ends in eight taps, with a tree below
each tap. The tree builder does not balance trees that it is handed as a list of nets against
each other, nor the registers behind a clock gate against the free ones, and the gates' own
delay then sat between the two. On release 1.4's tree database the registers' clock arrivals at
SS ran from 272.6 to 323.4 ps on placement estimates, and from 266.4 to 316.1 ps on the routed
database with its extraction, where the gated registers came latest.

Built from the port with no list of nets, the tree builder balances the registers behind each
gate itself and builds the nets behind the gates too. On release 1.4's placement (a trial
session, not a flow stage) that gave 235.1 to 259.6 ps. In this run's flow:

.. code-block:: text

   cts: 881 clock gates: ICGx4_ASAP7_75t_R 876 ICGx5_ASAP7_75t_R 5; 0 over 45 ps:
   cts: core_clk at 11551 registers from 244.7 to 278.5 ps, 5% to 95% 247.8 to 270.2 ps

The spread fell from about 50 ps to 34 ps, and the latest arrival from 316 ps to under 280 ps,
which also takes 5% of derate off a shorter path.

Result
------

.. code-block:: text

   Census of the fast grade on the routed database (ps)

   mode   corner check   failing        TNS    worst  listed
   func   slow   setup         0        0.0     22.4       2
   func   slow   hold          0        0.0     29.1       0
   func   fast   setup         0        0.0    170.5       0
   func   fast   hold          0        0.0     10.5       0
   shift  slow   setup         0        0.0    217.1       0
   shift  slow   hold          0        0.0     29.1       0
   shift  fast   setup         0        0.0    365.0       0
   shift  fast   hold          0        0.0     10.5       0

   Setup endpoints from 0 to +25 ps, functional mode at SS: 2 endpoints in 1 classes
   u_distributor -> u_distributor: 22.4, 16 (14), 245.5 / 206.6
     u_distributor.u_write.gray_q[6]$_DFFE_PP_/QN -> u_distributor.dist_drained$_DFF_P_/D

The standard grade's constraints on the same database give +111.3 ps of setup at SS. Global
routing ended with 3 tracks of overflow on 3 edges after repair, and detailed routing with 0
violations. The netlist has 42,799 instances (5.5% LVT, 2.9% SLVT).

Of run 025's twelve classes, none fails here. Synthesis at 800 ps rebuilt the deep counters and
compares with faster structures, and the tree took 15 to 20 ps of skew off every class. The
margin is thin, though: only two endpoints lie under +25 ps, but the worst path still has 14
levels of logic and a capture clock 39 ps ahead of its launch on derated arrivals. The RTL
changes of the plan go in as planned (run 028), so that the grade does not rest on synthesis
finding the same structures again.

Not run here: the sign-off command, the project's checks and the power and drop figures. The
database was replaced by run 028's; its census and logs are the record.
