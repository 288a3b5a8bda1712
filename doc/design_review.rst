Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked concrete
cases through it. A second reading of the plan followed, and the model checks and unit tests of
the first RTL found more. Each row gives the failing case, its severity, what was done, and the
test or run that covers it. The run names are the testbench's ``+test`` runs (see the
verification document) and the unit benches in ``tests/unit/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reset of one side of a two-clock FIFO leaves the partner's pointer behind: after
       ``tx_rst_n`` alone the transmit side replays stale words, after ``core_rst_n`` alone it
       sees 91 words in a 64-entry FIFO.
     - serious
     - Both pointers restart together through a handshake (interface document, Resets). A stopped
       partner clock delays the release. Since release 1.1 both sides reset together (F6).
     - ``reset_core``, ``reset_tx``, ``reset_rx``, ``reset_all``; unit benches ``fifo3``,
       ``fifo6``, ``rx_lane``
   * - R2
     - A training fill cap of four words starves the lanes, since a freed slot takes up to
       10.9 ns to return.
     - serious
     - Cap of eight beats, counting training beats in the trainer and distributor.
     - ``training`` (no filler while playing, measured response); unit bench ``tx_path``
   * - R3
     - The deskew waits for every lane with no timed exit, and a destroyed marker pairs packets
       k and k+1.
     - serious
     - A window of ``DESKEW_DEPTH`` words, lane events for lost, mismatched and down lanes, a
       flush and a new hunt. Overflow crosses as a listed crossing.
     - ``lane_faults``; unit bench ``rx_check``
   * - R4
     - A host beat is accepted at the edge on which the logic behind the port resets.
     - serious
     - The handshake flops enter reset a cycle before the logic and leave it a cycle after.
     - every run (port assertions); ``reset_core``, ``reset_all``; unit bench ``primitives``
   * - R5
     - Status backpressure loses reports without a record and blocks acknowledgements.
     - moderate
     - Reports never wait; dropped ones are counted and the count travels with the next. Entries
       are kept for acknowledgements.
     - ``backpressure``; unit bench ``status``
   * - R6
     - A configuration packet overtakes packets still queued, and a lane enable changes
       mid-packet.
     - serious
     - Configuration waits until the traffic ahead has left the transmit FIFO and the transmit
       side has confirmed the new values, with a timed exit.
     - ``ordering``, ``registers``
   * - R7
     - Idle words inserted on the transmit side could not be scrambled.
     - moderate
     - The distributor writes scrambled idles itself; the transmit side only sends filler on
       underflow.
     - every run (idle words descrambled); ``workload`` (no underflow)
   * - R8
     - Sixteen words of deskew absorb only about 22 ns of skew.
     - moderate
     - Each lane holds ``DESKEW_DEPTH`` + 3 words.
     - ``lane_faults`` (skew of exactly the depth passes, one more is lost); unit benches
       ``rx_check_d8`` to ``rx_check_d32``
   * - R9
     - A template's body can be read before it is written.
     - moderate
     - A descriptor is written after its whole body, and only written descriptors are
       prefetched.
     - ``ordering``; unit bench ``ingress``
   * - R10
     - Host outputs seem unable to meet 400 ps after 350 ps of insertion delay.
     - not a fault
     - None: port budgets count from the mean clock arrival at the port registers.
     - sign-off timing, ``func`` mode, both corners

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A scrambled payload word equal to a marker (about once in 1.7 s at full rate) is taken
       as a marker inside a packet.
     - serious
     - The header carries the length, and each lane looks for markers only outside frames.
       A scrambled idle never equals a marker, because ALIGN replaces it.
     - ``workload``, ``rx_errors`` (templates whose payload leaves the scrambler as markers)
   * - S2
     - A hunt in mid-traffic pairs lane 3's packet 5 with lane 0's packet 6 and never recovers.
     - serious
     - Markers carry a 5-bit packet number, and lanes align only on equal numbers.
     - ``reset_rx`` (hunt with a lane ten words late)
   * - S3
     - A new template overwrites a body whose descriptor still waits, and the packet leaves
       with a valid CRC over the wrong payload.
     - serious
     - The body ring frees a template's beats only after its last play has read them; ingress
       holds a beat that finds no free place.
     - ``ordering``; unit benches ``ingress``, ``expander``
   * - S4
     - After a FIFO restart the partner resumes on a half-cleared pointer and sends up to 127
       stale words.
     - serious
     - The reader answers with the writer's pointer plus one, taken from a view that held two
       cycles, and the writer clears only after that answer. Since release 1.1 no pointer is an
       answer, and a pointer clears one cycle after its side's phase shows the stop (F6).
     - unit benches ``fifo3``, ``fifo6`` (per-bit wire skew); ``reset_*`` sweeps
   * - S5
     - An asynchronously asserted reset reaches synchronous-reset flops unsynchronized, so the
       port flop can miss the assertion by a cycle.
     - serious
     - Two plain flops follow each reset synchronizer, and every synchronous reset comes from
       them.
     - unit bench ``primitives``; ``reset_core``, ``reset_all``

Found since
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The planned FIFO restart handshake deadlocks when both sides reset together while one
       pointer is already zero and the partner clock is slow, as at power-up.
     - serious
     - The handshake with fixed roles above; all six resets overlap for 16 cycles of the
       slowest clock at power-up. Found by an exhaustive model of the protocol. Since release
       1.1 the paired reset and its exchange (F6).
     - unit benches ``fifo3``, ``fifo6``; ``reset_all``
   * - F2
     - The device answers a frame, the host sends STOP and START, and the stale answer steps the
       new run past the target.
     - moderate
     - Feedback is applied only when eq_seen matches the current settings. Found by the
       message model.
     - ``training``; unit bench ``trainer``; ``make model``
   * - F3
     - After a flush in back-to-back traffic with lanes several words apart, each new hunt
       starts just behind the leading lanes' marker, and mismatch events repeat without end.
     - serious
     - Until the first release after a flush, a frame whose number is behind another lane's is
       dropped, and a window that runs out drops only the frames held.
     - ``reset_rx``; unit bench ``rx_check``
   * - F4
     - Beats lost in a transmit FIFO restart leave the far end's descramblers behind until the
       next marker.
     - moderate
     - The first idle beat after a restart is ALIGN on every lane.
     - ``reset_tx``, ``reset_core``; unit bench ``tx_path``
   * - F5
     - A deskew word costs about 570 instances over the four lanes, not 450.
     - minor
     - ``DESKEW_DEPTH`` set to 25 from the measured count.
     - the plan's count table
   * - F6
     - After power-up the handshake registers of both FIFO kinds hold random values, so the
       four-state simulation of the netlist keeps ``m_axis_tvalid``, ``m_axis_tdata`` and the
       four transmit lanes unknown. The protocol settles from any start once all pins have been
       low for the specification's 16 cycles, but no simulation of gates can show it.
     - moderate
     - Fixed in release 1.1 by a reset rule of another kind. Five forms of a clear while both
       resets are seen were first modelled on the one-sided handshake, and each failed, because
       the two sides see the overlap of the resets at different times. Both sides of each FIFO
       now reset together, on their own reset and on the partner's pin through a reset
       synchronizer of their own clock, the reset clears every register of the crossing, and the
       sides restart through a writer-led exchange of two-wire phases in which no pointer value
       is an answer (interface document, Two-clock FIFO resets). The rule was model-checked
       before the RTL changed, and the RTL's default branch that mended an unknown state is
       gone.
     - ``make model`` (``fifo_restart`` five configurations; ``one_sided_restart`` keeps the
       failed clears); unit benches ``fifo3``, ``fifo6``, ``fifo3_overflow``, ``fifo_replay``,
       ``rx_lane``; ``make xcheck`` on the RTL and the routed netlist
   * - F7
     - Rule 4 of the FIFO reset rule said that a writer at phase 3 that has not run steps back
       when it sees the reader behind; the RTL and the model restart it when the reader shows 0
       or 1, and wait while it shows 2. Found by the unit bench written from the text.
     - minor
     - The text now gives the RTL's rule, which the model checked.
     - unit bench ``fifo_replay`` (scripted reader at 0, 1 and 2)
   * - F8
     - ``lane_overflow`` rose one core cycle after the lane went down and fell one cycle after it
       came up. Harmless for the lane event, which waits three cycles, but not what the text says.
     - minor
     - ``lane_overflow`` is now high exactly while the restart that the overflow caused lasts.
     - unit bench ``rx_lane``
   * - F9
     - The Gray bus check followed each first stage's fan-in through its new clear gate and so
       also found registers of the capturing clock; a bus listed with such a register as its
       launch passed.
     - moderate
     - Each bit keeps only a path that the crossings' bound times, and a wrong launch fails.
     - the check's bad-input run (verification document, Project checks)

Review of the FIFO reset rule
-----------------------------

The paired reset was reviewed again before release 1.1, from the interface document and the plan
alone, by a reader who had no part in it, with thirteen findings. The reader worked timelines by hand and with a small
exhaustive model of the rule as written, with pulses of any length, runts, stopped clocks, a 2:1
limit or any order of edges, and every crossing sample old or new. The text reviewed was the one
before F7, so rule 4 still told a writer at phase 3 that had not run to step back. Each row gives
what was done. Where the RTL already does what the finding asks, the row says how that was
checked.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A writer that reaches phase 3 on out-of-date views, while the reader falls back to 0, had
       no rule to leave 3 in the text, and both sides wait for ever. Reached with specified
       pulses when a lane clock stops during the pulse.
     - serious
     - The text was wrong, not the RTL (F7): a writer at 3 that has not run restarts on the
       reader at 0 or 1. From every state both sides can come to run.
     - ``make model`` liveness, all five configurations; ``fifo_replay`` scripted reader at 0
       and 1
   * - N2
     - A side leaving reset can step on phases from before the event (a frozen partner, the
       partner's walk down, a second stage sampled before a clock stopped), so "waits where it
       is" does not hold and the exchange has no fixed bound. Under a 2:1 limit some schedules
       repeat for ever.
     - moderate
     - Fixed in release 1.2 by rule 5: a side waits one cycle after every change of its phase,
       so it acts only on views sampled since. The model finds no cycle at any pattern of edges
       from 1:2 to 2:1, with resets, stops and power-up, and proves that both sides run within
       70 edges of the slower clock, which the text now states. Release 1.1's rule keeps its
       cycle in the model (``--no-settle``). The reader's proposed fix for release 1.1 (a writer
       that steps back, with equal latency on both reset paths) had cycles too.
     - ``make model`` (``--bound 70`` in every configuration from 1:2 to 2:1, ``--no-settle``
       fails as recorded); unit bench ``fifo_bound``
   * - N3
     - The partner-pin path was not defined: directly from the synchronizer the assertion lands
       anywhere in the cycle, and with two plain flops its latency differs from the domain's.
     - moderate
     - The RTL uses the same synchronizer for both, two flops with asynchronous clear and two
       plain flops, so both paths assert and release on the same edges and every flop of the
       side takes the reset on one edge. The text now says so.
     - ``rx_lane``, ``fifo3``: rule 1 window from the third edge after either pin falls
   * - N4
     - Whether a restart sets the view of the partner's phase to 3 decides whether the rule is
       safe.
     - moderate
     - The RTL's restart clears exactly what a reset clears, the views included; the text now
       says so. Keeping the views through a restart fails in the model (``--keep-views``).
     - ``make model``; ``fifo_replay`` (a restart that keeps the view fails it)
   * - N5
     - After ``tx_rst_n`` with ``tx_clk`` stopped, words from before the reset can reach the
       lanes when the clock returns.
     - moderate
     - Fixed in release 1.2. The text now says that every lane word is a beat of the current
       session, the filler or zero under every reset, and that no word read before a transmit or
       core reset leaves the lanes after the first ``tx_clk`` edge that follows the fall (Resets,
       Transmit lanes under resets). One hold flop switches the lanes after their output
       registers from that edge, and a core reset now also clears the read pipeline.
     - ``+test=reset_tx_stopped``, now in the sign-off runs; unit bench ``tx_lane``
   * - N6
     - A writer that catches a one-cycle phase 3 of a reader climbing on stale views can run,
       fill the buffer and overflow, and the reader later restarts on that overflow.
     - minor
     - Closed by a bound that the model checks. With ``--stale-check`` at two address bits the
       model counts the words that the writer writes while the reader is not at phase 3, in one
       session of the writer, and fails if the count reaches the buffer's depth of four; it
       finds at most one, so the exchange and not the depth limits them, and the elastic
       buffer's eight words are never filled by them. Three address bits do not fit the model's
       state.
     - ``make model`` (``--aw 2 --stale-check``)
   * - N7
     - The overflow report was defined by an internal name, with a vague end and no rule for an
       overflow that meets a reset.
     - minor
     - The text now names the lane event's field, says it holds until the core side runs again
       (a reset of the lane alone does not clear it, a core reset does), and that a reset of the
       core side in the same cycle as the overflow wins.
     - ``rx_lane``; ``lane_faults``
   * - N8
     - The phase-before-pointer order rests on a timing relation that nothing constrains.
     - minor
     - The 700 ps bound on every crossing keeps it: a phase wire arrives within 700 ps and a
       pointer bit changes at the earliest one sender period (889 ps) after the phase, which
       leaves 189 ps for skew and setup. The plan now states the relation, and
       ``scripts/gray_buses`` holds both buses to the bound.
     - ``scripts/gray_buses`` (worst 234.0 ps, run 013)
   * - N9
     - A pulse narrower than the clear pulse width of the synchronizer flops can be caught on
       one side only.
     - minor
     - The text now says so; the exchange then restarts the partner, which the model checks
       with the partner's reset removed (``--no-partner-reset`` passes).
     - ``make model``
   * - N10
     - The list of what a reset clears left out the "has run" state, the pending pointer clear
       and the overflow report.
     - minor
     - The text now lists every register of the rule with its reset value.
     - ``make xcheck``; the power-up model
   * - N11
     - Outside the rule: ``TX_LANE_EN`` and ``TX_UNDERFLOW`` under each reset alone. A transmit
       reset clears the underflow count, a jump of several bits on a Gray bus.
     - moderate
     - Fixed in release 1.2. A transmit reset takes the core's current ``TX_LANE_EN``, so the
       parity case does not arise. The count now clears with the transmit side's FIFO pointer, at
       read phase 0, and the core takes it only while its side of the FIFO runs, so it never
       samples the jump. The text gives its value after each reset alone and both (Transmitting).
     - unit benches ``tx_lane`` and ``ingress``; ``+test=underflow_resets``
   * - N12
     - Read as written, a pointer that powers up nonzero while the phase is at 0 to 2 is never
       cleared, since the clear was tied to leaving phase 3.
     - moderate
     - The RTL holds the pointer at zero in every cycle at phase 0, which every side passes
       before it can step up; the text now says so.
     - ``make xcheck`` (18 of 18, runs 013 and 014); the power-up model
   * - N13
     - A lane clock that is absent at power-up.
     - minor
     - The text now says that the lane side is set by its synchronizers when its clock first
       runs, and that the core side cannot run before, since it climbs only on phases that the
       lane side shows in order.
     - by reasoning; not modelled

Review of the release 1.2 restart rule
--------------------------------------

Rule 5 and the bound were reviewed from the interface document and the plan alone, by a reader
who had no part in them, with an exhaustive model of the rule as written: every pattern of edges
from 1:2 to 2:1, fixed or drifting, every crossing bit sampled old or new, resets and runts of any
length on either side at any edge, clocks stopped or absent, and power-up from arbitrary values.
It found no deadlock, no restart cycle and no word from an older session, and the bound held
(at most 63 edges of the slower clock from a pin release, 43 from a restart, 66 from a runt in
the middle of an exchange, counted as the reader defined it; 20 to 26 at the fixed ratios 9:5,
7:4 and 2:1). With rule 5 removed its model found the cycles, and with the step back removed a
deadlock. The findings are in the text.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan said that the reset clears the phase synchronizers. With phase 0 as their reset
       value the sides restart for ever under a steady 2:1 pattern.
     - moderate
     - The plan now says phase 3, as the interface document and the RTL do.
     - ``make model`` (``--views-at-0`` fails as recorded)
   * - P2
     - The figure of 46 edges for alternating clocks can be exceeded by a runt in the middle of
       an exchange (47, or 48 with metastability in the synchronizer's recovery).
     - minor
     - The text states only the bound of 70, which holds there (66).
     - ``make model``
   * - P3
     - A side whose clock was stopped while a pin pulsed runs two edges on what it held before
       its reset, which the text did not say.
     - minor
     - The text now says so, and that those words belong to the old session. The lanes are held
       from the first edge (N5).
     - unit benches ``fifo_bound`` (clock stopped during and after a reset) and ``tx_lane``
   * - P4
     - A reset of one cycle, from a runt, takes phase 2 only to 1, against "reset takes the
       phase to 0".
     - minor
     - The text now allows for it and says why it is safe.
     - ``make model`` (pins of any length)
   * - P5
     - Rule 5 said "sampled at or after" where the register waits one cycle and the first view
       after a reset is the reset value.
     - minor
     - Rule 5 now says what the register does.
     - ``make model``
   * - P6
     - The bound did not say how it is counted.
     - minor
     - Edges of whichever clock makes fewer, from the later pin rise or the restart edge, until
       both sides have run.
     - ``make model`` (``--bound``); unit bench ``fifo_bound``
   * - P7
     - "Both sides always reset together" against rule 1's runts caught on one side.
     - minor
     - Reworded.
     - none needed
   * - P8
     - The plan's reset synchronizer had two plain flops and used a third.
     - minor
     - The third serves only the port handshake; the plan now says so.
     - none needed
   * - P9
     - Rule 6 did not say which clock's cycle "the same cycle as the overflow" is.
     - minor
     - The core cycle in which the core side would act on the bit, or before.
     - unit bench ``rx_lane`` (a core reset in that cycle); earlier cycles are not tested
   * - P10
     - The register table and rule 5 disagreed on when "has run" and "settled" are set.
     - minor
     - The table now follows rule 5.
     - ``make model``
   * - P11
     - The interface document in the commit under review held two answers for the lanes under
       a core reset, one of them above the title.
     - moderate
     - Corrected.
     - none needed

Review of the release 1.3 clock gating
--------------------------------------

The Clock gating and Power sections of the plan were reviewed from the interface document and the
plan alone, by a reader who had not written them and did not read the RTL or the scripts, while
the first layouts were tried (runs 017 and 018) and before the layout that was signed off. It worked the gates through every reset alone and together with clocks running and
stopped, power-up from unknown state, shift and capture, mode changes, the SRAMs' held read data
and first access after idle, the transmit FIFO's two clocks, the enable timing and the tree, and
timed a test netlist of one gate and 32 scan flops on the kit's SS views. All of those cases held
except the nine below: none serious, two moderate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan said an enable has about one gate delay less than a D input. The larger ``DC``
       gates need about 115 ps of enable setup against 67 ps for ``ICGx4`` and ``ICGx5``, so an
       enable behind a ``DC`` gate on ``core_clk`` gets about 700 ps at SS, not 800 ps.
     - moderate
     - The plan gives the enable budget with the gate's own setup. The layout repairs the enable
       paths after the gates have their final sizes.
     - ``scripts/gate_enables`` in ``make signoff`` (run 019: +34.6 ps setup at SS, +66.7 ps hold
       at FF); sign-off slack
   * - G2
     - The gates are sized for slew after the first tree. A larger gate is faster but needs more
       setup, so an enable path closed before the tree can fail after it, when synthesis can no
       longer rebuild it.
     - moderate
     - The trees are built again and setup and hold are repaired after the sizing, before
       routing. A gate that its registers' spread would make slow is split by place instead of
       getting a tree behind it (run 018 showed such trees raise insertion and skew).
     - ``scripts/gate_enables``; sign-off slack
   * - G3
     - ``scan_en`` is held by case analysis in both modes, so its edges at the gates' and scan
       flops' SE pins are never timed (72 to 120 ps of SE setup at SS). An edge inside that window
       before a clock edge could give a bank a short pulse.
     - minor
     - As for the scan flops since release 1.0, ``scan_en`` must settle with the clocks stopped or
       at least one shift period before the next clock edge. The integration notes now say so.
     - none; a tester condition, stated in the integration notes (Test)
   * - G4
     - The plan said the layout times gated registers in ``shift`` "as the sign-off does" without
       showing that the sign-off reaches them with ``scan_en`` held high.
     - minor
     - The sign-off's ``shift`` timing reports paths that end at gated registers; its worst
       ``shift`` hold in run 019 runs from ``scan_in[9]`` to ``u_body_mem.wdata0_q[59]``, which sits
       behind a clock gate.
     - sign-off slack, ``shift`` mode (run 019 on)
   * - G5
     - The Power section's P3 assumed banks from four flops, the Clock gating section eight.
     - minor
     - Both say eight; P3's saving is restated as 12.8 mW.
     - the power tables after the release build
   * - G6
     - The rows charged each gate the power of ``ICGx1``, while the layout places ``ICGx4`` and
       larger, with larger clock pins.
     - minor
     - The plan says so, and the figures after the release come from the sign-off's power of the
       placed gates.
     - sign-off power; the power tables after the release build
   * - G7
     - P1 rests entirely on the SRAMs' typical-only views and their flat clock-pin energy, yet was
       presented as a saving like the others.
     - minor
     - P1, the sum and the margin are marked as estimates.
     - none needed
   * - G8
     - The sum row gave the block's power without saying it holds only on the sign-off's
       workload, where training is idle.
     - minor
     - Reworded; the integration notes give the power in training apart.
     - the training figure in the integration notes
   * - G9
     - The power tables show each deskew store as 23 words, where the plan sizes a lane at
       ``DESKEW_DEPTH`` + 3 = 28 words.
     - not a fault
     - The store and the queue in ``rx_check`` hold the 28 words together (five in the queue), as
       the deskew module says.
     - unit benches ``rx_check_d25``; bench ``lane_faults``

Review of the release 1.4 floorplan
-----------------------------------

The Floorplan section of the plan for the derivative outline was reviewed from the
specification, the architecture, the interface document, the limits and the plan alone, by a
reader who had not written it and read no RTL, script or database. The section then gave the
269-row outline of the first derivative layout. It worked through the area and the pin counts on
the new outline, the tracks that the body reads need through their pin channels and the band
below the macros, the reach of the ``core_clk`` tree to the four elastic buffers and deskew
lanes, the Gray bus lengths and the static drop in the denser core. Those held: the body reads
use 25 to 54% of the tracks at a channel's mouth and 19 to 46% in the band, the trunk's longest
reach is 182 um (191 um on release 1.3), every Gray bus stays inside its own FIFO's region, and
the drop was estimated at about 1.9% against 3%. The findings are below: none serious, five
moderate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Taking the descriptor macros as a third facing pair in the north-west group, the host pin
       row centred on ``core_clk`` would run 7 um over that group.
     - not a fault
     - The descriptor macros are stacked, so the group ends at 111.71 um and the host pins start
       at 126.0 um. The plan now gives every macro's place and the host pins' extent.
     - floorplan log and pin check in CI (run 022)
   * - D2
     - On the same reading, the corner between the north-west group and the transmit FIFO pair
       would close to 0.94 um, leaving about 45 tracks for some 220 nets.
     - not a fault
     - The opening is 29.0 um (111.71 to 140.67 um), stated in the plan.
     - global route without overflow (run 022)
   * - D3
     - On the same reading, the bundles of lanes 1 and 2 would be 0.29 um short of room at
       0.96 um.
     - not a fault
     - Each bundle has 67.9 um and keeps 0.96 um. The integration notes give each bundle's
       extent.
     - pin check in CI; the integration notes' pin table
   * - D4
     - At 269 rows the die width is 6,412.5 M5 pitches and 3,847.5 M9 pitches, so an engine
       stepped at the block's width along the chip has its pins and supply straps off the
       chip's tracks.
     - moderate
     - 270 rows: 308.88 x 77.22 um, whole M5 and M9 pitches across, 51.6% start.
     - floorplan check in CI; the hand-off LEF (run 022 on)
   * - D5
     - The plan stresses the unchanged pin order, but every physical fact of the abstract
       changes: die, pin places, ``core_clk`` place and the count of M9 supply straps.
     - moderate
     - The integration notes have a section on what changes for release 1.4, with the old and
       new extent of every pin group.
     - the integration notes
   * - D6
     - A comment in the specification's limits gives the die at freeze as 316.008 x 82.08 um,
       which is not 4:1, while the plan gives 321.84 x 80.46 um.
     - minor
     - Release 1.2's routed DEF, the frozen start of release 1.3, is 321.84 x 80.46 um. The
       limit itself (25,940 um\ :sup:`2`) holds on both. The comment is in a locked file and
       stayed as it was until the limits were issued again with 321.84 x 80.46 um, which closes
       the finding; no limit changed.
     - the sign-off's die area (every run); the lock check
   * - D7
     - The plan said each macro's top was snapped to the 2.16 um grid, which would not give the
       stated 32.40 um, and gave no place for the descriptor macros.
     - minor
     - The plan says the lower-left corner is snapped and gives every macro's place.
     - floorplan log
   * - D8
     - The host pitch was called three M5 tracks, which is 0.144 um, and the scan pitch could
       not be derived.
     - minor
     - Four M5 pitches (0.192 um), three at least, and the scan pitch derived from the height
       below the north macros.
     - pin check in CI
   * - D9
     - The basis and tolerance of the 52% start were not stated, and the placed block adds
       taps, spares and clones.
     - minor
     - The plan gives the basis (synthesized cells and macros over the core), the tolerance of
       one point, and the placed figure.
     - ``scripts/check_floorplan`` and ``scripts/slvt_share``, each seen to fail on release
       1.3's 47.4% (run 022)
   * - D10
     - The core clock paragraph gave no measured baseline for release 1.3's insertion and skew.
     - minor
     - The plan gives release 1.3's 308.2 ps and 40.7 ps at SS beside release 1.4's.
     - ``scripts/clock_tree`` (every run)

Review of the 1.25 GHz grade plan
---------------------------------

The plan's section Speed grade was reviewed from the plan, the interface document and the
specification's limits alone, by a reader who had not written it and read no RTL, test, run
record or database. The reader recomputed the budget of every class of the census at 800 ps
(773.3 ps after uncertainty, about 625 ps for logic between registers and 313 ps inside the block
for a host input), the crossings at the new periods with +/-300 ppm, the training response with
the added cycles (29.5 ns), the SLVT share and the power and drop estimates. The census arithmetic,
the rejection of register slices, the status unit's select on ``m_axis_tready``, the synchronizer
and restart figures and the power sum held. The findings are below: one serious, seven moderate.
The grade is not yet built, so most fixes stand in the plan until its layout and runs cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan said the deskew depth is set by 40 ns of lane skew, but 25 words absorb only
       36.0 ns at 1.44 ns a word. A device skewed by 38 ns works at the standard grade and is lost
       at the grade. The plan's 1,700 instances for three more words used the count before clock
       gating.
     - serious
     - The depth stays at 25 words, which the interface document, the ``ID`` register and the
       testbench give in words. The plan states the 36 ns, that more skew needs the standard
       grade, and the gated cost (about 440 instances a word). The grade's integration notes
       will give the window in ns.
     - plan, Speed grade and Deskew depth; the bench's lane fault runs at the grade's clocks
       (run 026)
   * - G2
     - The distributor's idle threshold was to move down by one word for a stale read pointer,
       which runs the lanes drier. With ``IDLE_LEVEL`` at 1 no idle beat would ever be made.
     - moderate
     - The decision stays exact: a prefix XOR decode and the write side's share of the compare
       registered, with no stale pointer.
     - plan; ``IDLE_LEVEL`` tests at 1 and 8 planned for the grade
   * - G3
     - A registered read pointer would lengthen the training cap's round trip from 6.8 to 7.4
       words.
     - minor
     - Falls away with G2: no pointer is delayed, and the cap's compare is unchanged.
     - plan
   * - G4
     - About 30 ps from the balance is more than 47.4 to 20 ps can give, since the paths' skews
       include up to 18 ps of derate; the gates' own delay stays. Gate enables were said to be
       timed like register inputs at 800 ps.
     - moderate
     - The plan gives 10 to 25 ps a class and 10 to 15 at the gates, sizes every RTL fix to close
       without the balance, balances at the registers behind each gate, and gives the enable's
       budget at the gate's clock pin (666 ps behind an ``ICGx4``).
     - plan; the grade's layout
   * - G5
     - The 7-level ``s_axis_tdata`` path into ``ready_q`` rested on the balance alone, which
       leaves it at about -7 to -17 ps once the capture's early derate is counted.
     - moderate
     - ``ready_q`` and ``head_config_q`` are computed for both kinds of beat from registers and
       selected with ``s_axis_tvalid``, the state and the type compare, about four levels.
     - plan; host stream test at every cycle of a configuration packet planned
   * - G6
     - The status queue's gate enables cannot come from the stage before: they follow the count,
       which follows the take, which is ``m_axis_tready``. The plan also said every other gate's
       enable already comes from a register, which the Clock gating section contradicts.
     - moderate
     - The status gates' enables join the two-way select on ``m_axis_tready`` (about 80
       registers behind it). Only the ingress gates take registered enables, and the wording on
       the other gates is corrected.
     - plan; census of the grade's layout
   * - G7
     - The bench was to run the recovered clocks at 1.44 ns while the constraints and goals use
       1.43957 ns, which would leave the +300 ppm end unexercised.
     - not a fault
     - The bench takes 1.44 ns as the nominal and adds each lane's own offset within +/-300 ppm,
       100 to 300 ppm fast in the workload, as it does at the standard grade. The plan says so.
     - run 026 (rate 5.001 beats per nine cycles at both grades)
   * - G8
     - The standard grade was to be timed only, so the changed RTL would never run at 1.125 GHz;
       no test was named for any RTL change; the period goals would fail in the standard grade's
       run by construction.
     - moderate
     - The standard grade's partial run has its own configuration (design file at the standard
       periods, no period goals) and runs the design, bench and timing checks. The plan names a
       test for each RTL change.
     - plan; the grade's sign-off
   * - G9
     - With the pointer changing 800 ps after the phase, a 700 ps phase wire leaves 100 ps for
       skew and setup, against 189 ps at the standard grade.
     - minor
     - The grade's constraints bound every crossing at 500 ps (the limit stays 700 ps); the worst
       bus measures 243.3 ps.
     - plan; the grade's Gray bus check
   * - G10
     - Host inputs cannot keep over 300 ps of setup slack (313 ps at most with no logic); the
       SLVT paragraph named long paths while short ones were likelier takers; the expander's
       ``beat_tail`` to ``pkt_data`` paths had no fix.
     - minor
     - 220 to 260 ps after hold repair; SLVT after the RTL changes goes on paths of 8 levels or
       more; ``beat_tail`` is kept as one-hot flags.
     - plan
   * - G11
     - The held feedback frame named only START and STOP as winning; a timer that expires in the
       hold cycle would fail training and drop a valid frame.
     - minor
     - The plan keeps the interface document's order: a ``TRAIN_MODE`` clear, STOP or START wins,
       and the timer does not expire while a frame is held.
     - plan; trainer unit test planned
   * - G12
     - The interface document and the limits' comment give only the standard grade's clocks,
       and the plan did not say how the limits' periods are read.
     - minor
     - The limits give each clock's longest period, which the grade meets; the interface
       document will give both grades' clocks and the window's time at each. The locked limits
       stay as they are.
     - plan, Specification
   * - G13
     - The counters' carry flag is exact only for one increment a cycle; ``RX_BAD`` has two
       sources.
     - minor
     - Each counter takes one registered pulse a cycle at most; the plan states it.
     - plan; counter unit test planned

Review of the grade's RTL changes
---------------------------------

The RTL changes of the 1.25 GHz grade were reviewed from the interface document, the plan's
section Speed grade and the diff against release 1.4 alone, by a reader who had written none of
them and read no test or run record. The reader looked for a cycle at the ports that the
interface document does not state and for an exit of the trainer's hold that the extra cycle
could lose, and ran each changed unit beside its release 1.4 version on random stimulus, compared
every cycle (status, ingress, deskew, distributor, expander and the receive check with its four
deskew lanes; 300,000 to 600,000 cycles a seed). Status, ingress, deskew and the distributor (with
``IDLE_LEVEL`` one cycle late) matched exactly. The expander's packets and the receive check's
records are the old ones one cycle later, with ``fb_valid``, ``in_ready`` and the credits in the
same cycle. The trainer was checked by reading only. Nothing serious was found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane events, the ``LANE_EVENTS`` count and the ``RX_BAD`` count of invalid feedback frames
       share the receive check's output pipe with the reports, so they too move one core cycle
       later, which the plan did not say. The order on ``m_axis`` of a lane event against a
       record of another source admitted a cycle apart can change.
     - moderate
     - The plan and the integration notes say that reports, lane events and those counts leave
       one core cycle later. The interface document gives no latency for any of them.
     - the review's side-by-side run; the padding bench (reports and events behind each other
       at every pad); the locked bench (run 028)
   * - R2
     - The first wording of the trainer's hold spoke of "the cycle between" a frame's arrival and
       its application, where there is none, so a bench written from it could test the wrong
       cycle.
     - minor
     - The Training section names both cycles: the one in which the frame reaches the trainer and
       the next, in which it would be applied.
     - the held-frame bench, which sweeps each event from three cycles before to three after
   * - R3
     - The Resets section still gave the standard grade's times for four and sixteen cycles
       while the new section Speed grades says every bound in ns holds at both grades.
     - minor
     - Both grades' times are given (3.2, 5.76 and 23.04 ns at the fast grade).
     - the interface document
   * - R4
     - "A new value takes effect one core cycle after the register changes" gave no reference
       point for ``IDLE_LEVEL``.
     - minor
     - The register table says that the idle decision uses the value held in the previous core
       cycle.
     - the distributor's side-by-side run; the idle level bench at 1 and 8
   * - R5
     - ``dsk_flush`` is now the receive check's decision for the next cycle, unregistered, and
       crosses the strip into each lane's flush register, a path no census had measured.
     - minor
     - None needed unless it fails: the grade's census (run 028) has no endpoint under +25 ps,
       this path included.
     - run 028

Review of the metal-only ECO plan and the bench repair
------------------------------------------------------

The plan's section Metal-only ECO with ``eco/idle_level.patch``, and the whole diff of the
testbench, the unit benches and the bench runs since release 1.5, were reviewed from the interface
document, the plan and the diffs alone, by a reader who had written none of them. The reader worked
the gate list through bit by bit on the registers' complements at all 64 values and all 16 register
numbers (it matches the patch), recomputed the distances and slacks from the survey and the
estimate, and ran wrong copies of the patched RTL against the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Nothing that the plan named compared the gates with the patch: the frozen, layer and timing
       checks do not see connectivity, so a spare NAND2 with one input left on its tie (values 32
       to 39 acting as 40 to 47, or 8 taken from 24 to 31, 40 to 47 and 56 to 63) would pass them.
     - serious
     - The plan names the ECO sign-off's ``rtl`` and ``equiv`` checks against the patched copy and
       its ``gatesim`` run of the bench on the netlist at revision 3 as the checks that catch it.
     - the ECO's own sign-off (not yet run); the unit entry ``idle_level9_63`` catches both wrong
       copies in RTL
   * - E2
     - The plan said release 1.5 has one erratum, where the interface document now gives three.
     - minor
     - The plan names the idle level as the first erratum and leaves the second out by name.
     - the plan
   * - E3
     - The timing table mixed a sign-off figure through ``idle_level_q[3]`` with an estimate of a
       path from ``idle_level_q[5]``, and did not add the estimated cost to the sign-off figures
       as the plan's own method says.
     - minor
     - The table gives both estimates, the sign-off figure and the sum for each endpoint:
       ``read_value_q[1]`` +85.0 ps, ``read_value_q[0]`` +103.9 ps at SS.
     - ``make eco-estimate`` (run 031)
   * - E4
     - The fallback moved the read-back gate "to the nearer group", but ``spare_g04_2`` is already
       the nearest.
     - minor
     - The fallback drives the longest new wire from a buffer of the same group, or takes the
       register number from the inverters beside its flops.
     - the plan
   * - E5
     - The ECO's sign-off named the fast grade only, where release 1.5 also had the standard
       grade's partial run.
     - minor
     - The plan adds the standard grade's partial run at revision 3.
     - ``make eco-seeds`` at both grades (run 031); the ECO's sign-off
   * - E6
     - The interface document said the revisions differ in the idle level alone, though ``ID``
       differs too.
     - minor
     - Reworded.
     - the registers run's exact ``ID`` check
   * - T1
     - The registers run's sweep probed no value with bit 3 set and bits 5:4 non-zero, or with bit
       5 set and bit 4 clear, and calibrated the beats already read at 16, so both wrong copies of
       E1 passed it at revision 3.
     - moderate
     - Values with those bits join the probed sweep.
     - the registers run at revision 3 fails on both wrong copies (run 031)
   * - T2
     - At revision 3 the transmit FIFO was never restarted while ``IDLE_LEVEL`` was below 8, so the
       first idle beat after a restart, ALIGN on every lane, was never checked at such a value.
     - moderate
     - The sweep restarts the FIFO with a ``tx_rst_n`` pulse at one value from 0 to 7, and the
       bench's ALIGN check judges the first idle beat.
     - the registers run at revision 3 (run 031)
   * - T3
     - The interface document said a configuration packet is taken only when a status entry is
       reserved, but the backpressure run requires the fifth packet to be taken with every entry
       full, as release 1.5 does, so a design built to the sentence would fail the bench.
     - moderate
     - The interface document now says that such a packet is taken and held, with
       ``s_axis_tready`` low, until an entry is free, and is applied only then.
     - the backpressure run
   * - T4
     - The skewed-lane stall drew lead and stop from 26 to 27 words, but a stopped clock loses up
       to half a word more, so the total reached 27.5 words, beyond the DESKEW_DEPTH + 2 that the
       interface document promises.
     - minor
     - The draw keeps the total at 27 words or less at the pins.
     - ``rx_errors`` (run 031)
   * - T5
     - The idle level unit bench accepted the largest level of the last four samples after a
       change, where the interface document allows only the previous cycle's value.
     - minor
     - The bench takes exactly one level for each idle beat, the one sampled three core edges
       before the beat reaches the write port: the decision's previous-cycle value and the two
       cycles from the decision to the port, found at the unit's ports since the document does
       not place the decision.
     - ``idle_level0`` to ``idle_level9_63`` (run 031)

The metal-only change was not made: revision 3 took the same patch into a new layout with three
further repairs (plan, Revision 3), so E1 to E6 bear on ``eco/`` at commit 9a9ca88 only, where
the ECO's own sign-off named in E1 was never run. T1 to T5 stand in the testbench of release 1.6.

Review of revision 3
--------------------

The RTL diff of revision 3 against release 1.5 (``ingress``, ``tx_lane``, ``distributor``) was
reviewed from the interface document and the plan alone, by a reader who had written none of it.
The reader worked the races between the new flags and the parser, the lane enable crossing under
both resets, and the timing of the new terms, and ran a copy of ``ingress`` in a bench of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Once the stuck count had run out, a command beat that waited only for the previous
       template's descriptor to be written was refused with cause 4, though both rings had room:
       two of four back-to-back templates in a simulation of the copy.
     - serious
     - A command beat is refused for room only while the descriptor ring is full.
     - ``ingress_room_stuck``; the ``ordering`` and ``reset_tx_stopped`` runs
   * - V2
     - After an odd number of accesses, a core reset while ``tx_clk`` is stopped clears the toggle
       but not the echo, and the next ``CTRL`` write saw its echo at once and was acknowledged
       without the timeout bit, though the transmit side had taken nothing. Revision 1 has it too.
     - moderate
     - An echo that differed from the toggle before the access confirms only after it has shown
       the old value (interface document, Ordering).
     - ``ingress_room_echo``
   * - V3
     - ``refuse_q`` is registered, so in the first cycle of a held packet it still carried the
       stuck count's expiry, and a template refused then set the packet's timeout bit.
     - minor
     - The timeout bit for a refused template needs the packet's own wait to have run out.
     - reasoning; not separable at the ports, since the expired wait sets the bit anyway
   * - V4
     - The refusal follows the state of the rings two cycles late, at entry and at exit.
     - minor
     - The interface document states the two cycles (Capacity and backpressure).
     - ``ingress_room_stuck``
   * - V5
     - The wait also stands still in the one cycle of the reservation, and the bound of
       ``DRAIN_TIMEOUT`` + 16 needs an empty status FIFO; a write of a ``DRAIN_TIMEOUT`` below the
       cycles already waited is always acknowledged with the timeout bit.
     - minor
     - The interface document states all three (Ordering).
     - ``ingress_room_wait``; the bench's bound on every timed-out acknowledgement
   * - V6
     - During a core reset the lanes' copy of the enables samples the core's register at every
       ``tx_clk`` edge, so at the edge at which the register changes a lane may switch one edge
       early, from a sample that may be metastable.
     - minor
     - The interface document allows either value at that edge (Transmit lanes under resets); the
       sample settles within the cycle as the lane hold does.
     - ``tx_lane_enables``; the ``reset_core`` run
   * - V7
     - A ``core_rst_n`` that rises as a stopped ``core_clk`` returns can leave the core's reset
       until after the transmit side's reset has ended, so the copy could keep the old enables.
     - minor
     - The interface document asks each reset pin to stay low for four rising edges of its running
       clock (Resets).
     - reasoning

The reader found the idle level, ``ID``, the refusal of a partly written body, the held flag, the
compare under a write of ``DRAIN_TIMEOUT`` and the timing of the new terms clean.

Review of revision 4
--------------------

The RTL diff of revision 4 against release 1.6 (``ingress``) was reviewed from the interface
document alone, by a reader who had written none of it. The reader worked the flips and echoes
under stopped clocks, both resets and clock ratios from 1:2 to 2:1, and ran the real ``ingress``
and ``tx_lane`` in a Verilator bench of its own, whose synchronizer model resolves a sample taken
within 25 ps of a change at random. Revision 4 passed 2,400 random seeds, 1,300 seeds that stop
``tx_clk`` with a flip inside the synchronizer and return it within 3 ns of an access, and a sweep
of the return time in 7 ps steps. Release 1.6 failed 283 of 300 random seeds with the cancelled
flips, and a copy that confirms with a flip still owed failed the acknowledgement check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The rule of the fourth ``tx_clk`` edge was stated for any value applied while ``tx_clk`` is
       stopped. An access applied just before the clock returns but toggled after it is confirmed
       normally, and reaches the lanes at the fifth edge or later (the sixth at a ratio of 554 to
       800 ps in one seed).
     - minor
     - The rule names values whose access was acknowledged with the timeout bit during the stop
       (interface document, Ordering).
     - the ``ordering`` run's stopped ``tx_clk`` case
   * - W2
     - Comments in ``ingress`` and the constraints called the enables held while the toggle
       crosses, which is not so after a timed-out access.
     - minor
     - The comments say that every change is followed by a flip, so a load that meets a change is
       followed by a clean one.
     - none needed

The reader found no way for two flips to cancel, no acknowledgement without the timeout bit before
the transmit side had taken the access's values, and the acknowledgements of the normal case
equal to release 1.6's cycle for cycle (100 seeds of 300 packets). Of 28,000 loads that met a
change of the enables, none was the last. Not covered by the review: a stopped ``core_clk``,
metastability inside the reset synchronizers, the four-state simulator, and the gate-level change,
which the sign-off's equivalence and RTL checks prove.
