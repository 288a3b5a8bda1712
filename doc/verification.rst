Verification
============

Totana-PSX is verified by one self-checking testbench, ``totana_psx_tb`` in ``tb/totana_psx_tb.sv``, and a
reference model in Python. Both were written from the interface specification (``doc/interface.rst``) and see
the design only at its ports. The testbench instantiates ``totana_psx`` as ``dut`` with its default
``DESKEW_DEPTH`` of 25, uses a timescale of 1ns/1ps, and needs neither DPI nor file writes. Every run ends with
``BENCH PASS`` or ``BENCH FAIL``. Each failed check prints an ``ERROR`` line, and a failing run ends with
``$error``.

Reference model
---------------

``model/psx_model.py`` holds the lane format as the specification gives it: the CRC-16 (CCITT-FALSE), the
extended Hamming code of the header with its decoder, the per-lane scrambler, the markers, the packet words of a
template for any packet number, the receive check of a frame and the status records. ``model/test_model.py``
checks it against known values: the CRC check value 0x29B1 of ``123456789``, correction of a single error at
each of the 30 header bit positions, detection of every double error, and the continuity of the scrambler across
words. Run it with ``python3 model/test_model.py``.

``model/gen_cases.py`` writes the test cases into ``tests/cases/``. They are committed together with the
generator and must be written again whenever the model changes (``python3 model/gen_cases.py``).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``template_index.hex``
     - One line per template: offsets into the other files, CRC, length, tag and kind
   * - ``templates.hex``
     - Body beats of the 56 templates, 1 to 1024 bytes
   * - ``lane_words.hex``
     - Transmitted payload and CRC beats of each template, scrambled, lanes 3 to 0
   * - ``headers.hex``
     - Transmitted header beat of each template for each of the 32 packet numbers
   * - ``reports.hex``
     - Receive report of each template as sent
   * - ``rx_errors.hex``
     - 49 receive cases with header and payload bit errors, and the report that each must give
   * - ``patterns.hex``
     - 256 training pattern words
   * - ``keystream.hex``
     - First 72 scrambler words of each lane, which the testbench compares with its own scrambler

Templates 24 to 27 carry payload words that leave the scrambler as marker patterns, and templates 37 and 38
carry all-zero and all-ones payloads. Every template has its own tag, so a report can be traced to its template.
The reset runs leave templates 24 to 27 out, because after a flush the hunt may take their payload words for
markers and report a frame that was never sent.

FIFO restart model
------------------

``model/fifo_restart.cpp`` checks the reset rule of the two-clock FIFOs exhaustively, edge by edge as
``fifo_wr_ctrl``, ``fifo_rd_ctrl`` and ``fifo_phase`` build it, with each side's reset synchronizers of
its own pin and of the partner's pin. A crossing bit that changed at the sender's last edge may be
sampled either way by the receiver's next edge, and a reset pin released since a side's last edge may be
sampled either way by its first synchronizer flop. Each pin may fall once at any moment and rise at any
moment after, with no minimum length, so one-sided, overlapping, nested and staggered resets of every
length are covered, in every order of assertion and release. Every word read must be the one written at
the reader's pointer since the reader's last clear, and all words read between two clears of the reader
must come from one generation of the writer (the words it wrote between two of its own clears). From
every state with both pins released and both clocks running, both sides must be able to run again. With
``--powerup`` the registers start at random values with both pins low, and every register of the
crossing, synchronizer stages included, must hold one value at the end of the power-up reset.
With ``--cycle-check`` the model also asks that no schedule of the clocks keeps the sides
restarting for ever: it peels the states in which the sides restart from the exit backwards, and
whatever is left lies on a cycle or leads into one. Without cycles the peeling order is a
topological order, so the model then counts the most edges of each clock on any way from a
restarting state to both sides running, which ``--bound N`` holds to N edges of the slower clock
(taken as the lesser of the two counts). With ``--stale-check`` it counts the words that the writer
writes while the reader is not at phase 3, in one session of the writer, and fails if they reach
the buffer's depth. ``make model`` runs seven configurations (each pin falling once), all with the
wait of rule 5:

.. list-table::
   :header-rows: 1
   :widths: 44 30 13 13

   * - Configuration
     - Options
     - States
     - Bound (edges)
   * - Clocks at any pattern from 1:2 to 2:1, running start, 1 address bit
     - ``--ratio 2 --bound 70``
     - 3,883,557
     - 69
   * - Clocks alternating
     - ``--ratio 1 --bound 46``
     - 788,044
     - 46
   * - Clocks in any order, which includes either clock stopped for any time (liveness only)
     - ``--ratio 0``
     - 5,454,629
     - -
   * - 1:2 to 2:1, and each clock may stop once for any time
     - ``--ratio 2 --stops 1 --bound 70``
     - 77,102,086
     - 69
   * - 1:2 to 2:1, power-up from 64 random register sets
     - ``--ratio 2 --powerup --bound 70``
     - 7,145,453
     - 69
   * - 1:2 to 2:1, with the elastic buffer's overflow restart
     - ``--ratio 2 --overflow-restart --bound 70``
     - 55,669,465
     - 69
   * - 1:2 to 2:1, 2 address bits, words written into a stale session
     - ``--aw 2 --ratio 2 --stale-check --bound 70``
     - 29,528,335
     - 69

The whole set took 21 minutes. Every configuration finds no cycle, and the bound of 70 edges of the
slower clock that the interface document states holds with one to spare (69 writer edges and 70
reader edges at most). The count is an upper bound: on any way out the slower clock makes no more
edges than either count. At two address bits the writer writes at most one word into a stale
session, against the four that the model's buffer holds, so the exchange and not the depth limits
them (design review N6). Two falls of each pin (``--resets 2``, 119,221,765 states) also pass with
the same bound, outside ``make model``. A pulse that clears only one flop of a synchronizer, and
metastability as a synchronizer leaves reset, are not modelled here; the review's own model of the
rule as written covered them and counted at most 66 edges (design review, Review of the release 1.2
restart rule).

``make model`` also runs three configurations that must fail with a given message, so each check is
seen to fail on a bad input. Release 1.1's rule, without the wait of rule 5 (``--no-settle``), still
restarts for ever: 4,352 of 3,076,264 restarting states lie on or lead into cycles, and the cycle
that the model prints repeats after seven writer and four reader edges, the core side stepping up
on views one round old. Phase views reset to phase 0 instead of 3 (``--views-at-0``) also cycle.
``--bound 68`` fails, since the proved bound is 69.

Each part of the rule was taken out once, at any order of edges (``--ratio 0``) and at up to 2:1
with the cycle check (``--ratio 2 --cycle-check``). Without the step back below phase 3
(``--no-step-back``) 13,357 and 1,939 states never run again, and with views reset to phase 0
(``--views-at-0``) 212,074 states cycle at up to 2:1. Four parts are no longer needed by these
checks once the sides wait after each change: the pointer clear one edge after the phase
(``--early-pointer``), the clear of the views at a restart (``--keep-views``), the reset from the
partner's pin (``--no-partner-reset``, whose bound is 68) and the step from phase 2 through 1 in
reset (``--two-wire-reset``). Release 1.1 needed the first two. All four are kept: the RTL is
unchanged there, the partner reset clears both sides at once on any pin, and the walk through
phase 1 keeps a half-changed phase from showing phase 3 for an edge.

``model/one_sided_restart.cpp`` keeps release 1.0's one-sided handshake and the power-up clears that
were tried on it (design review, F6). ``make model`` still runs it: it passes from a running start, and
its power-up check fails as recorded.

How the testbench works
-----------------------

The testbench drives the clocks as follows. ``core_clk`` takes its period from ``+period_ns`` (0.889 ns when
it is absent), ``tx_clk`` from ``+tx_period_ns`` and the recovered clocks from ``+rx_period_ns`` (1.6 ns for
both when absent). Each recovered clock runs at that nominal period with its own offset between -300 and
+300 ppm and a random phase. Edges are placed from an accumulated real time, so the offsets hold on average
although the simulator resolves 1 ps. A run is chosen with ``+test=NAME`` and ``+seed=N``, and the seed sets
every random choice of the run. ``+revision=N`` gives the revision whose rules the checks expect (interface
document, Revisions): 4 by default, 3 for release 1.6, or 1 for releases 1.0 to 1.5. ``ID`` must
carry the revision in its version field, and any other N ends the run with an error.

Every time that the testbench chooses itself is written for the standard grade's clocks (0.88889 ns and
1.6 ns) and scales with the clock that it waits on: phases, random delays, settling waits, the slack of the
lost-lane windows, the report latency, the recovery after a disturbance and the minimum reset lengths,
which the interface document gives as four cycles of each pin's own clock. Power-up waits and the watchdog
follow the slowest clock. Waits in cycles or words follow their clock by themselves. Only the specified
times stay absolute: the 36 ns of the training response, of the first word with ``EQ_INIT`` and of the
frames with the old BASE and LENGTH. When all three periods are scaled by the same factor, the edges
come in the same order as at the standard clocks, so every run gives the same verdict and the same
figures per cycle. At 0.8, 1.44 and 1.44 ns (the 1.25 GHz grade) the workload measures 5.000 and 5.001
beats per nine cycles, as at the standard clocks, and the training response is 23.161 ns, 0.894 times
25.904 ns, since the training run's absolute 36 ns waits do not scale (run 026).

The host driver sends templates, pattern packets, configuration packets and malformed packets on
``s_axis``. It keeps ``s_axis_tvalid`` high through a core reset, so that the first beat after the reset is taken
in the first cycle that ``s_axis_tready`` allows. The status side drives ``m_axis_tready`` high, low or at a
random duty, and sorts each record by type into the checks below.

The transmit monitor reads the four lanes in every ``tx_clk`` cycle. It descrambles every word with a
scrambler of its own and follows the frames. Packets must arrive in the order in which their templates were
accepted, numbered from 0 after each core reset, with the header, payload and CRC words of the model, on exactly
the lanes that ``TX_LANE_EN`` gave when the template was accepted. Training frames must carry the pattern
memory's words at BASE and up, with the equalization settings that the trainer must be using. An idle word must
descramble to zero, and an ALIGN word may appear only where the scrambled idle would have been a marker. After a
reset, and when a lane is enabled again, the monitor takes up the scrambler from the first idle word, because
the register holds the last 31 bits that it made.

A device model drives the return lanes. In loopback it returns every packet that left the transmit lanes
whole on all four lanes, with each lane delayed by its own skew in words, and fills the gaps with random words
that are no START or FEEDBACK marker (ALIGN and TRAIN words among them). Because each lane runs on its own clock,
the number of idle words between frames differs between lanes, which the specification allows. It can also send
frames of its own: templates with the header and payload errors of ``rx_errors.hex``, frames with a destroyed
START marker, and frames held back on one lane by an exact number of words. In training it answers with
feedback frames, each word carrying the setting that the lane showed and a request.

Checks in every run
-------------------

* Every transmit lane word, as described above, and no unknown value on any output once its domain has left
  reset.
* Every status record: acknowledgements in order, with tag, register, write and timeout bits and the value after
  the access; receive reports against the frames that the device sent; lane events against the faults that the
  run injects; training events against the trainer's model; host errors against the malformed packets sent.
* ``m_axis_tvalid`` stays high with unchanged data until the record is taken, and ``m_axis_tlast`` is high on
  every record.
* ``s_axis_tready`` is low at the first ``core_clk`` edge after a configuration packet is taken, because
  the packet is still held then.
* ``s_axis_tready`` and ``m_axis_tvalid`` are low from the third ``core_clk`` edge after ``core_rst_n`` falls
  until the sixth edge after it rises. A beat that moves at the first two edges after the fall is cleared with
  the rest, so the host driver gives up that packet. The driver presents a beat taken later in the reset again,
  so that a fault there shows once and does not also misalign the packets after it.
* After a restart of the transmit FIFO (a reset of either side, and power-up), an idle beat that comes before
  any marker is ALIGN on every enabled lane.
* The dropped count in a report, lane event or host error is zero, except in runs that hold ``m_axis_tready``
  low. There the count must equal the number of frames whose reports are missing.
* The bounded responses in the table below.

Bounds
------

Every wait in the design has a timed exit, so the testbench asserts a bound on each instead of waiting for
progress.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Response
     - Bound
     - Measured from
   * - Acknowledgement of a configuration packet (``m_axis_tready`` high)
     - 48 core cycles
     - The later of the packet's first cycle on ``s_axis`` and the last beat of the packets ahead of it at the
       transmit pins
   * - Packets ahead of a configuration packet
     - 3 ``tx_clk`` cycles
     - Its acknowledgement, by which they must have left the pins
   * - Adapted training word at the transmit pins
     - 36 ns
     - The feedback word at the pins of the latest return lane
   * - Trainer timeout event
     - FEEDBACK_TIMEOUT - 2 to FEEDBACK_TIMEOUT + 48 core cycles
     - The START, the last applied feedback frame or the last timeout
   * - Training frames after the trainer stops
     - 1 + ceil(7/F) TRAIN markers after STOP, done or failed, ceil(7/F) after ``TRAIN_MODE`` is cleared,
       F the beats of the shortest frame that may be on its way (two and one for frames of 8 beats or more)
     - The stopped record or the acknowledgement, whichever leaves first (done: the feedback word at the pins)
   * - Lost-lane event after a missing marker
     - DESKEW_DEPTH + 1 words + 40 ns
     - The first lane's marker at its pins
   * - Lost-lane event after a lane stops inside a frame
     - DESKEW_DEPTH + 2 words + 40 ns
     - The stop of the lane's clock
   * - Lanes that miss words inside a frame and resume
     - No event after DESKEW_DEPTH words missed, the lost event after DESKEW_DEPTH + 2.5
     - Words of the lane that runs on, at the pins
   * - First word with EQ_INIT after START while playing
     - 36 ns
     - The acknowledgement of the START
   * - Frames with the old BASE and LENGTH after a write while playing
     - TRAIN marker less than 36 ns after the acknowledgement
     - The acknowledgement of the write
   * - Acknowledgement with the timeout bit
     - DRAIN_TIMEOUT - 2 to DRAIN_TIMEOUT + 96 core cycles
     - The packet's first cycle on ``s_axis``
   * - Acknowledgement with the timeout bit, from revision 3 on
     - DRAIN_TIMEOUT to DRAIN_TIMEOUT + 16 core cycles
     - The edge at which ``s_axis`` took the packet
   * - First template refused in training mode
     - From DRAIN_TIMEOUT core cycles, to 48 core cycles after the later of DRAIN_TIMEOUT and the
       command beat of the first template that finds no room
     - The take of the ``CTRL`` write that starts training mode, and its acknowledgement
   * - Template that finds no room once the rings have long been unable to drain
     - 48 core cycles
     - Its last beat on ``s_axis``
   * - Lanes taking ``TX_LANE_EN``'s reset value after a core reset
     - The third ``tx_clk`` edge, or the second after the third ``core_clk`` edge, whichever is
       later; the earlier enables up to the second ``tx_clk`` edge and before the third
       ``core_clk`` edge, unless a transmit reset is already in force
     - The fall of ``core_rst_n``
   * - Lanes taking a ``TX_LANE_EN`` acknowledged while ``tx_clk`` was stopped (revision 4)
     - The fourth rising ``tx_clk`` edge, with either setting allowed before it
     - The return of ``tx_clk``
   * - Receive reports after a disturbance
     - 300 ns (1000 ns in the skewed-lane hunts)
     - The end of a reset, or the restart of a stopped lane; later frames must all be reported, unchanged

For a write of ``DRAIN_TIMEOUT`` both bounds on a timed-out acknowledgement take the smaller of the
old and the new value at their low end and the larger at their high end.
The bounds in ns other than the 36 ns ones are given at the standard grade's clocks and scale with
the clock that they wait on: the 40 ns and the report latency with ``core_clk``, the 300 ns and 1000 ns
of recovery with the recovered clocks.

The figures are measured as follows. ``tx_beats_per_9_cycles`` counts packet beats (marker, header, payload and
CRC) at the transmit pins over 10,000 consecutive ``tx_clk`` cycles, scaled to nine core cycles. A full lane gives
5.000 when ``tx_clk``'s period is 1.8 core periods (0.88889 and 1.6 ns, or 0.8 and 1.44 ns), and 4.5 with the
core at 0.8 ns and the lanes at 1.6 ns, which fails the rate check. ``rx_beats_per_9_cycles`` takes the frames
whose START marker left the slowest return lane inside a window of 15 us at the standard clocks. It adds the words of those that were reported with a good CRC and
good headers, and divides by the time between the first and the last marker on that lane. In the workload the
recovered clocks run between 100 and 300 ppm fast, so that a device can offer a full lane. A lane slower than
``tx_clk`` could not carry the transmit rate back. ``train_response_ns`` is the worst response over the handshake
run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Plusargs
     - What it checks
     - Review findings
   * - ``+test=workload``
     - Back-to-back templates from 1 to 1024 bytes, with repeats, looped back at full rate. Prints the
       transmit and receive figures (each at least 5.0). ``TX_UNDERFLOW`` and ``DROPPED`` read zero, and the
       counters agree with what was seen. Marker patterns in payloads arrive intact. This run gives the
       activity for power.
     - R7, case (a)
   * - ``+test=training``
     - START ignored while ``TRAIN_MODE`` is 0. The handshake over 48 feedback frames with increase, decrease,
       hold and done requests, settings held at 0 and EQ_MAX, invalid frames counted in ``RX_BAD``, and frames
       whose eq_seen is not the current setting left unapplied. No filler and no idle beat while playing.
       Prints ``train_response_ns`` (at most 36). Timeouts up to MAX_TIMEOUTS, the last one reported as failed,
       a MAX_TIMEOUTS of zero, the count cleared by an applied frame, STOP and done at a frame boundary,
       clearing ``TRAIN_MODE``, and feedback while stopped. START while playing, after a timeout and with
       the settings away from EQ_INIT: the frames go on, the change to EQ_INIT comes in one beat within
       the bound, and ``TRAIN_CMD`` reads zero counts. ``TRAIN_CMD`` with both bits set, while playing
       and while idle. Eight writes of BASE and LENGTH while playing, with frames of 2 to 257 beats,
       each frame whole with the old or the new values. A pattern packet whose 256th beat has no
       tlast, then frames of 256 words that play every address.
     - R2
   * - ``+test=registers``
     - Reset values of all sixteen registers, writes and reads of each, read-only registers and reserved bits.
       Malformed host packets (unknown type, tlast early and late, wrong tkeep, a configuration without tlast,
       a pattern packet without beats and one whose 256th beat has no tlast) give host errors and change
       nothing else. ``TX_UNDERFLOW`` counts every
       filler beat with an IDLE_LEVEL of 0 (at revision 1). ``ID`` against the revision, and the
       ``IDLE_LEVEL`` sweep of Revisions and the idle level, above. A configuration behind packets that cannot drain is acknowledged
       with the timeout bit after DRAIN_TIMEOUT, and so is one with nothing ahead of it while ``tx_clk`` is
       stopped, since the transmit side never confirms it.
     -
   * - ``+test=ordering``
     - ``TX_LANE_EN`` and ``TRAIN_MODE`` changed between back-to-back packets. Descriptors waiting behind a long
       packet while more templates fill both rings, with configuration packets among the templates that wait
       for the full descriptor ring. Templates written into the banks being played, with gaps
       on ``s_axis``. Throughout, ``s_axis_tready`` must be low while a configuration packet waits
       for a packet accepted ahead of it that has not begun at the pins. From revision 3 on, templates
       that wait for room in training mode, past the descriptor ring and past the body ring (Lane
       enables, refused templates and held packets, below). At revision 4, a ``CTRL`` write among one
       to four configuration packets while ``tx_clk`` is stopped (Lane enables applied while tx_clk
       is stopped, below).
     - R6, R9, case (c)
   * - ``+test=rx_errors``
     - The 49 cases of single header errors at every bit position, errors on all four lanes at once, double
       errors, unequal copies, a number that differs from the marker's, and payload and CRC errors, mixed with
       clean frames and marker patterns in payloads, at skews of up to 12 words. Then each lane in turn
       3 to 6 words ahead while the other three stop inside a frame, 26 to 27 words of lead and stop
       together at the pins, which fills its deskew store to the last word with nothing read and must give the
       normal report and no event; and each lane 10 to 15 words ahead of the others with 60 short
       frames and gaps of one to three words, which refills its queue in the receive check before
       each release.
     - case (a)
   * - ``+test=lane_faults``
     - A destroyed START marker on each lane, a lane that stops between frames and one that stops inside a
       frame, each giving lost events within the bound. An overflow, which no lane within its rate can reach,
       is forced on each of the four lanes in turn by running its clock at three times its rate, as a CDR
       fault would, and must give a lane-down event with that lane's overflow mask, so every elastic buffer
       restarts at every seed. The frames after each fault are reported. A skew of exactly
       DESKEW_DEPTH words at -300 and +300 ppm passes, and one word more gives the lost-lane event.
       Twenty-four frames in which lanes stop inside the frame and resume, most with lane 3 alone running
       on: DESKEW_DEPTH words missed give no event and a clean report, DESKEW_DEPTH + 2.5 words give the
       lost event for exactly the stopped lanes.
     - R3, R8
   * - ``+test=backpressure``
     - ``m_axis_tready`` held low while 180 short frames return. The dropped count in the next report equals
       the reports lost, and ``DROPPED`` agrees. An acknowledgement is never dropped. Random backpressure
       follows. Then, with ``m_axis`` stalled, twelve reports fill the status queue to their limit,
       four configuration packets take the entries left, each within the acknowledgement bound of the
       one before, and a sixth is not taken while all sixteen entries are full.
     - R5
   * - ``+test=reset_core``
     - Sixteen core resets in mid-traffic, most at the minimum length, swept in 0.53 ns steps after a packet
       starts at the transmit pins. After each, registers read their reset values and packet numbers restart
       at 0. From revision 3 on the run begins with three core resets with lane 2 switched off, after
       which every lane must send again (below).
     - R1, R4, case (e)
   * - ``+test=reset_tx``
     - Twenty transmit resets in mid-traffic, swept in 0.61 ns steps, then resets while training frames play.
       The lanes resume with whole frames and no stale words.
     - R1, R2, case (d)
   * - ``+test=reset_rx``
     - Sixteen return-lane resets, each lane alone, swept in 0.53 ns steps across a marker, with the next marker
       reaching the lane in its first cycle out of reset. A lane whose clock stops during its reset stays down
       until the clock returns and then resumes cleanly, with one lane-down event and no other. Hunts after four
       resets of a lane that runs about ten words late, with twenty-word packets back to back, at four phases
       across a packet.
     - R1, R3, case (b), case (d)
   * - ``+test=reset_all``
     - All six resets together at their minimum lengths, from random states in mid-traffic, ten times.
     - R1, R4, case (e)
   * - ``+test=reset_tx_stopped``
     - ``tx_clk`` stopped, ``tx_rst_n`` pulsed while it is stopped, and the clock restarted, four times.
       The lanes must not change while the clock is stopped, and must carry only the filler (zero on a
       lane that may be disabled) until the restarted FIFO's ALIGN beat. From revision 3 on, the body
       ring filled while the transmit side is held in reset with ``tx_clk`` stopped, and two held
       configuration packets there, one of them a write of ``DRAIN_TIMEOUT`` (below).
     - N5
   * - ``+test=underflow_resets`` (extra bench, not counted at a release)
     - Underflows made with ``IDLE_LEVEL`` 0, one case saturated at 255, then ``TX_UNDERFLOW`` read
       through a transmit reset alone (held while the FIFO restarts, also with ``tx_clk`` stopped
       after the pin rises, and 0 once it runs), a core reset alone (0), and both in either order.
     - N11

The runs that test resets also check the first access after each reset: the host beat held on ``s_axis``,
a record taken with ``m_axis_tready`` held high, and a word on the return lane. In every run the transmit
monitor holds each lane to the filler (zero where it may be disabled) from the first ``tx_clk`` edge after
``tx_rst_n`` or ``core_rst_n`` falls to the fourth edge after the later pin rises.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the testbench takes the following readings.

* The first hunt after a core reset may report lost or mismatch events, and these are accepted for 300 ns
  after the reset ends.
* ``TRAIN_CMD`` bits 31 to 16 are checked as a difference between two reads in one training session, and as
  zero right after a START while playing, with no feedback frame since. The specification does not say whether
  a START from idle, done or failed clears the count.

Running
-------

The sign-off command builds the testbench with Verilator and runs every entry of ``bench.plusargs`` in
``design.json``, adding ``+period_ns`` last. To run one test directly from the project's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module totana_psx_tb -Mdir build/tb/obj \
       tb/psx_tb_pkg.sv tb/totana_psx_tb.sv rtl/*.sv macros/*.v
   build/tb/obj/Vtotana_psx_tb +test=workload +seed=1 +period_ns=0.88889

The lane clocks are given with ``+tx_period_ns`` and ``+rx_period_ns`` before ``+period_ns``: the fast
grade's runs in ``design.json`` carry ``+tx_period_ns=1.44 +rx_period_ns=1.44`` and get ``+period_ns=0.8``,
and the standard grade's (``signoff/standard_design.json``) carry none and get ``+period_ns=0.88889``.
``make bench-clocks`` runs the twelve runs and the extra one of a configuration (``BENCH_CONFIG``, the
fast grade's by default) in the four-state simulator with ``BENCH_CLOCKS`` added last (``+period_ns=0.8`` by
default), and fails if any run fails. ``make ci`` runs it at both grades.

Each failed check prints a line with ``ERROR``, and the run ends with one ``$error`` that gives their count.
Verilator stops at that ``$error``, so a failing run ends with its message instead of ``BENCH FAIL``.
``+shown_errors=N`` prints more than the first 60 failures, and ``+trace_from_ns=T1 +trace_to_ns=T2`` prints
the lane words, host beats and status records of a window. The four-state simulator runs the same files and
plusargs, and it can also start the design from a random state. Its command line is given in
``tools/README.rst``. A test that fails against the RTL and is kept open stands in ``signoff/pending`` with its reason.

Seed regression
---------------

``make seeds`` runs every top-level run, the twelve of ``design.json`` and the extra one, at seeds
1 to 24, at both grades' clocks, in Verilator and in the four-state simulator: 1,248 runs. It builds
the Verilator model once, runs ``SEED_JOBS`` runs at a time pinned to ``SEED_CPUS``, each with a
time limit, and prints one line a run (test, seed, grade, simulator, wall time and the first error
line of a failure) and a total. A run passes only when it exits 0 and ends in ``BENCH PASS``; a
missing simulator, a failed build, a time-out or an unreadable log fails. ``SEEDS``,
``SEED_GRADES``, ``SEED_SIMULATORS`` and ``SEED_TESTS`` pick a slice, and ``make ci`` runs seeds 2
and 3 of every run (104 runs, about two and a half minutes on four CPUs, with the Verilator model
compiled at ``-O0``).

On release 1.5 with its signed-off testbench the regression failed 16 of 1,248 runs, all in
``training`` and ``reset_core`` (run 031). With the repairs below it passed 1,248 of 1,248, and so
did the same regression on release 1.5's RTL with the idle level patch at ``+revision=3``
(``make eco-seeds`` at commit 9a9ca88, run 031). On release 1.6's RTL with its testbench at
revision 3, seeds 1 to 8 passed 416 of 416 runs at both grades in both simulators (run 033); seeds 9
to 24 were not run on release 1.6. On revision 4 with the testbench at revision 4 the whole
regression passes, 1,248 of 1,248 runs: 416 at seeds 1 to 8 in 16 minutes and 832 at seeds 9 to 24
in 17 minutes, four runs at a time (run 034).

Repairs after release 1.5
-------------------------

The testbench was repaired after release 1.5 was signed off. No check was removed and no bound
widened: the rates, the 36 ns training response, the reset times and the predictions hold at both
grades' clocks as before. Each change, with the fault that it fixes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Fault and the run that showed it
   * - Every ``TRAIN_PATTERN`` value that a write replaced stays a candidate for the frames until
       36 ns after the acknowledgement of that write
     - When a second write was taken while a frame with the first write's values was still on
       the pins, the bench forgot the first values, and a frame that legally carried them failed:
       ``training`` seed 11 at the standard grade in both simulators, "training frame 26 word 0
       (address 224)" and 59 more, and seeds 13, 19 (standard) and 14, 24 (fast) alike
   * - Frames after a STOP or a clear of ``TRAIN_MODE`` are counted from the stopped record or the
       acknowledgement, whichever leaves first, with 1 + ceil(7/F) frames after a STOP and
       ceil(7/F) after a clear for the shortest frame F that may be on its way (interface
       document, Training)
     - The bench counted from the moment it handed the STOP over, about four core cycles before
       the design applies it, and allowed one frame where frames of six beats can put two
       between the trainer and the pins: ``training`` seed 22 at the standard grade, "training
       frame 18 starts after the trainer stopped", and seed 20 at the fast grade after a clear
   * - Every reset pin changes at least 20 ps away from the edges of all six clocks
     - A pin that changes on an edge may be taken at that edge or the next, and the bench
       predicted one of them. It checked only the pin's own clock, by 3 ps, and missed an edge
       that rounded onto the same picosecond (``core_rst_n`` rose at 19441.155 ns on the edge due
       at 19441.1549 ns): ``reset_core`` seeds 3 and 10 at the fast grade and 18 at the standard
       grade, "unexpected host error record 5301000000000000", and seed 2 at the fast grade on
       release 1.4's RTL, "s_axis_tready is 1 while core_rst_n is low (core_rst_n fell at
       19701.056 ns ...)". All four pass with the change, release 1.4's in the four-state
       simulator
   * - The lane fault run overflows each of the four elastic buffers in turn and requires each
       lane-down event with its own overflow mask; the run is back on seed 1
     - One lane, drawn by the seed, overflowed, so a buffer's restart was exercised only at some
       seeds: the restart of elastic buffer 3 stuck at 0 survived seed 1 (run 028). It now fails
       at seed 1 at both grades ("no receive report for frame 69")
   * - New stimulus: ``s_axis_tready`` watched in ``ordering`` while a configuration packet waits,
       each lane's deskew store and receive check queue filled in ``rx_errors``, and the status
       queue filled with ``m_axis`` stalled in ``backpressure`` (the table of runs, above)
     - Four mutants of release 1.5's changed RTL survived the top-level bench (run 030), because no
       run reached those states. Each now fails its run at seeds 1 to 8 at both grades (Mutants
       and open weaknesses)
   * - ``+revision=N`` (1 by default then, 3 for the metal change); ``ID`` is checked exactly against
       it, and the registers run sweeps ``IDLE_LEVEL`` (Revisions, below)
     - New checks of the erratum's fix. At revision 1 the sweep takes 8, 16 and 63, so release
       1.5 passes its sign-off runs
   * - ``underflow_resets`` makes its underflows at revision 3 by stopping ``core_clk`` while the
       write side waits at the level behind a stopped ``tx_clk``; the training bound takes the
       level that ``IDLE_LEVEL`` gives at the revision
     - At revision 3 no ``IDLE_LEVEL`` runs the FIFO dry, so ``IDLE_LEVEL`` 0 gave no underflow
   * - After a review: 32 and 40 join the sweep, one value below 8 restarts the FIFO at revision
       3, the skewed-lane stall keeps lead and stop at 27 words or less at the pins, counting the
       half word that a stopped clock may lose, and the idle level unit bench takes exactly one
       level for each idle beat instead of the largest of four
     - Wrong copies of the patched RTL passed the sweep, no restart was checked below 8, the stall
       reached 27.5 words where the interface document promises 27, and the unit bench allowed
       more lag than the document (design review, T1, T2, T4 and T5)
   * - The registers run's watchdog is 80 us of simulated time instead of 40 us
     - The sweep takes the run to about 29 us at revision 3; every run stays under 1 s of wall time
       in Verilator

Revisions and the idle level
----------------------------

The registers run writes ``IDLE_LEVEL`` with random upper bits and reads it back exactly, at 8, 16,
32, 40 and 63 and, at revision 3, at 0 to 7 too, in a random order. 32 and 40 set bits 5 and 4
with and without bit 3, so a wrong bit 3 for the upper values shows (a copy with bit 3 made as
``L3 | ~L4`` fails "IDLE_LEVEL 32: FIFO topped up to 40 beats with the reads stopped, 32 expected",
one with ``~|L[5:4]`` fails at 40). At each value it stops ``tx_clk``,
sends a packet short enough to leave the FIFO at 63 beats or fewer, and counts the idle beats ahead
of the packet's START when the clock returns: less the beats already read at the stop (measured at
the reset value 16), they must equal the level that the value gives. At 63 no packet fits and that
probe is left out. It then sends packets at full rate and with gaps from none to longer than the
FIFO takes to drain: idle beats must come between them, and no filler may leave and
``TX_UNDERFLOW`` may not count. At revision 3 one value from 0 to 7, drawn by the seed, also
restarts the transmit FIFO with a ``tx_rst_n`` pulse of the minimum length, and the first beat
after the restart must be an idle beat, ALIGN on every lane.

Run with ``+revision=3`` on release 1.5's RTL, at seed 1 at the fast grade in the four-state
simulator, the registers run fails with 25 errors, as it should: ``ID`` ("ID reads 50531901,
expected 50531903 at revision 3", and every acknowledgement of register 15), the top-up at each of
0 to 7 ("IDLE_LEVEL 7: FIFO topped up to 7 beats with the reads stopped, 15 expected"), filler
between packets at 0 to 4 ("IDLE_LEVEL 4: 134 underflow filler beats between packets"), "IDLE_LEVEL
0: no idle beat between packets" and "IDLE_LEVEL 0 with no packets: 63 underflow filler beats". At
5 to 7 release 1.5 never ran dry in any run, so those values fail on the top-up alone. The same
holds at the standard grade and at seeds 1 to 8 in both simulators. On release 1.6 every run
passes at ``+revision=3`` (Seed regression, above).

Lane enables, refused templates and held packets
------------------------------------------------

Revision 3 changes three more rows of the revisions table (interface document, Revisions). After a
core reset the lanes follow the reset value of ``TX_LANE_EN``, a template that waits for room in
the rings is refused with a host error of cause 4, and a held configuration packet's wait is one
count from its take. Each row has cases of its own inside an existing run. They run from revision 3
on, since these rows are errata at revision 1, where the run prints a note that leaves them out.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Case and run
     - Input
     - Checks
   * - Lane enables after a core reset, at the start of ``reset_core``
     - ``CTRL`` written to 0xB0 (lane 2 off) and one more configuration packet, so that the count
       since the last core reset is even. About 300 idle cycles, then ``core_rst_n`` low for four
       cycles, a read of ``CTRL`` once the FIFO runs again, and a template of 1 to 200 bytes. Three
       times: with both clocks running, with ``core_clk`` stopped low inside the reset after fewer
       than three of its edges, and with ``tx_clk`` stopped under ``tx_rst_n``.
     - Counting the ``tx_clk`` edges after the fall, the lanes keep their earlier enables (filler on
       lanes 0, 1 and 3, zero on lane 2) where Transmit lanes under resets says so, and every lane
       sends the filler from the edge that it gives until the restarted FIFO's first beat, which is
       ALIGN or START on all four lanes. No lane drives zero from then to the end of the packet.
   * - Ring full in training mode, ``ordering``
     - ``DRAIN_TIMEOUT`` of 200 to 1500, ``CTRL`` 0xF1, then 140 templates of 1 to 16 bytes back to
       back, more than the 128 descriptors hold. Then ``CTRL`` 0xF0 and one more template.
     - ``s_axis`` takes every beat. The host errors, each cause 4 with type byte 0x01, tell how many
       templates entered. At least 128 enter, none is refused before 129 have begun, and the ones that
       entered are the first, which leave in order once training mode ends. The first refusal comes
       within the bound of the table above.
   * - Body ring full in training mode, ``ordering``
     - ``DRAIN_TIMEOUT`` 1000, ``CTRL`` 0xF1, eight templates of 1024 bytes (the 512 places of the
       body ring), one of 1 to 16 bytes, a configuration packet writing ``CTRL`` 0xF0, and one more
       template.
     - The short template is refused with a host error, and the packet is acknowledged with the
       timeout bit within the bound. The eight and the template behind leave in order.
   * - Body ring full in a transmit reset, ``reset_tx_stopped``
     - ``tx_rst_n`` low with ``tx_clk`` stopped, ``DRAIN_TIMEOUT`` of 200 to 1500, the same eight and
       short templates, and a write of ``SCRATCH``. After the acknowledgement one more short template,
       and once the FIFO runs again a last one.
     - As in training mode, and ``SCRATCH`` holds the value written. The template sent after the
       acknowledgement finds no room while the rings still cannot drain and is refused within 48
       cycles. No packet may be skipped after the reset.
   * - Held configuration packet in a transmit reset, ``reset_tx_stopped``
     - ``tx_rst_n`` low with ``tx_clk`` stopped, ``DRAIN_TIMEOUT`` of 100 to 2000, one to three
       templates and a configuration packet, twice. The second packet writes ``DRAIN_TIMEOUT`` with a
       new value from 100 to 2000.
     - The acknowledgement has the timeout bit and leaves within ``DRAIN_TIMEOUT`` + 16 core cycles
       of the packet's take, the larger of the two values for the write.

From revision 3 on the ``DRAIN_TIMEOUT`` + 16 bound holds for every timed-out acknowledgement in every run,
the registers run's and ``underflow_resets``'s among them. It is measured from the edge at which
``s_axis`` took the packet, and is checked while ``m_axis_tready`` is steadily high, so that no wait
for a status entry stands the count still.

Where the interface document leaves a choice, these cases read it as follows.

* A template with a held configuration packet behind it is refused by that packet's count only. The
  rings' own count applies while no packet is held (Capacity and backpressure, "with no configuration
  packet held"), so the packet's acknowledgement has the timeout bit.
* The refusal once the rings' count has run out, "at once" in the document, is given no latency, so
  the testbench allows 48 core cycles.
* A few descriptors may wait beyond the 128 of the ring, so the number that enters in training mode
  is taken from the host errors rather than fixed.
* A held packet that writes ``DRAIN_TIMEOUT`` may be bounded by either value (Bounds, above), as
  the document allows.

On release 1.5's RTL every case fails, at seeds 1 and 2, both grades and both simulators (24 of 24
runs fail):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Release 1.5 (seed 1, fast grade, four-state simulator)
   * - Lane enables
     - "core reset with lane 2 off: 0f0f0f0f 0f0f0f0f 00000000 0f0f0f0f launched at tx_clk edge 4, where
       every lane sends the filler from edge 4", the ALIGN beat "5ca1c600 5ca1c600 00000000 5ca1c600",
       and "lane 2 sends zero while enabled" until the read of ``CTRL`` switches lane 2 on. The same
       with ``core_clk`` stopped. With ``tx_clk`` stopped under ``tx_rst_n`` the transmit reset takes
       the core's value, and release 1.5 behaves as release 1.6 there.
   * - Ring full in training mode
     - "s_axis holds 16 beats 1348 core cycles into training mode, DRAIN_TIMEOUT 740: no template
       refused", after 264 beats. A core reset clears the stream, so that the next case runs.
   * - Body ring full in training mode
     - "no acknowledgement of tag 11 within DRAIN_TIMEOUT + 16 = 1016 core cycles of its take", and
       none later
   * - Held configuration packet
     - "timed-out acknowledgement of tag 1 2048.0 core cycles after its take, DRAIN_TIMEOUT + 16 is
       1034", twice ``DRAIN_TIMEOUT`` (1018) and 12 cycles. The write of ``DRAIN_TIMEOUT`` from 1209
       to 822 is acknowledged after 2043 cycles, the old value and the new one.
   * - Body ring full in a transmit reset
     - No acknowledgement within ``DRAIN_TIMEOUT`` + 16 (1149 cycles), the short template sent once
       the transmit side runs, and the acknowledgement 3367 cycles after the take

On release 1.6's RTL every case passes at seeds 1 and 2, both grades and both simulators (run 033
lists the seed regression). At seed 1 at the fast grade in the four-state simulator:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Release 1.6
   * - Lane enables
     - Every lane sends the filler from ``tx_clk`` edge 3 with both clocks running (the document
       allows 3 to 4), from edge 32 with ``core_clk`` stopped (32 to 33), and from the first edge
       after ``tx_clk`` returns under ``tx_rst_n`` (1 to 3). The ALIGN beat and the packet leave on
       all four lanes.
   * - Ring full in training mode
     - 131 templates enter and 9 are refused, the first 732 core cycles after the acknowledgement
       that began training mode (``DRAIN_TIMEOUT`` 740)
   * - Body ring full in training mode
     - The short template is refused 1,007 core cycles after the configuration packet is taken, and
       the packet is acknowledged with the timeout bit after 1,015 (``DRAIN_TIMEOUT`` 1000)
   * - Held configuration packet
     - Acknowledged with the timeout bit after ``DRAIN_TIMEOUT`` + 12 core cycles (1,030 for 1,018).
       A write of ``DRAIN_TIMEOUT`` from 682 to 1,664 is bounded by the old value (694 cycles), and
       so is one from 390 to 1,221 at seed 2.
   * - Body ring full in a transmit reset
     - Acknowledged with the timeout bit after ``DRAIN_TIMEOUT`` + 15 (1,215 for 1,200), and the
       template sent after it refused 5 core cycles after its last beat

These cases leave the following open:

* The lane enable case switches lane 2 off alone (``CTRL`` 0xB0), and stops ``core_clk`` only before
  its third edge inside the reset. The ratios from 1:2 to 2:1 are covered by the unit benches
  ``tx_lane_enables`` and ``tx_lane_enables_stop``, not at the top level.
* ``DRAIN_TIMEOUT`` is drawn at random, so a fault that shows only at some values, as the refusal of
  templates with room did before it was fixed, shows only at some seeds.
* The refusal's time is checked in the training mode case alone; the two body ring cases are judged
  by the acknowledgement, and the bench's own allowance of 48 cycles bounds the refusal "at once".
* The ``DRAIN_TIMEOUT`` + 16 bound is checked only while ``m_axis_tready`` has stayed high, and a
  write of ``DRAIN_TIMEOUT`` passes when either value bounds it.
* A confirmation by a stale echo (interface document, Ordering) has no top-level case, because the
  transmit side's echo cannot be held apart from the lanes at the ports; the unit bench
  ``ingress_room_echo`` checks it.
* The lanes are sampled once a cycle, so a metastable sample of the enables is not simulated.
* In the sign-off's coverage (runs 033 and 034) three branches of ``ingress`` are not reached: a
  refused body beat that is not the template's last, and the two counts at all ones.

Lane enables applied while tx_clk is stopped
--------------------------------------------

Revision 4 differs from revision 3 in one behaviour. The transmit side takes ``TX_LANE_EN`` when it
sees the core's update toggle change, and on release 1.6 every configuration packet flips that
toggle. With ``tx_clk`` stopped and the resets high, an even number of packets leaves the toggle
where the transmit side last saw it, so the lanes keep the enables from before the stop, though
``CTRL`` reads the new value, until the next configuration packet. On revision 4 a value of
``TX_LANE_EN`` whose access was acknowledged with the timeout bit while ``tx_clk`` was stopped is
on the lanes from the fourth rising ``tx_clk`` edge after the clock returns, whatever the number of
packets, and a lane may show either setting before that edge (interface document, Ordering).

The case runs at the end of ``ordering`` at revision 4. At revisions 1 and 3 the run prints a note
that leaves it out.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Case and run
     - Input
     - Checks
   * - Lane enables applied while ``tx_clk`` is stopped, ``ordering``
     - ``DRAIN_TIMEOUT`` 220 and ``CTRL`` 0xF0, with nothing queued. ``tx_clk`` stops with both
       resets high, and one to four configuration packets follow, each once the one before has
       been acknowledged. One of them, at a random place, writes ``CTRL`` with a ``TX_LANE_EN``
       from 0001 to 1110 and ``TRAIN_MODE`` 0. The others read ``IDLE_LEVEL``,
       ``TRAIN_PATTERN``, ``TRAIN_TIMER``, ``EQ_LIMITS``, ``DRAIN_TIMEOUT`` or ``SCRATCH``, or
       write ``SCRATCH``. The clock returns 5 to 200 ns after the last acknowledgement, and a
       template of 1 to 300 bytes is sent after 20 to 200 of its cycles. ``CTRL`` and
       ``DRAIN_TIMEOUT`` are then written back with the clock running.
     - Every acknowledgement has the timeout bit and leaves within ``DRAIN_TIMEOUT`` to
       ``DRAIN_TIMEOUT`` + 16 core cycles of the take. The transmit monitor holds the lanes to the
       new enables from the word launched at the fourth rising edge after the return: zero on a
       disabled lane, idle, filler or frame words on an enabled one, and the template's marker and
       header on the enabled lanes alone. The case prints the edge from which the lanes follow, and
       fails when it is later than the fourth.

The number of packets is 1 + (seed mod 4), so seeds 1, 3, 5 and 7 give the even counts at both
grades and in both simulators. The other choices come from the random state, which differs
between grades and simulators. A lane at the wrong setting is reported once for each setting of
``TX_LANE_EN`` rather than at every idle word, so that the errors after it stay among the first 60
printed.

On revision 4's RTL every ``ordering`` run at seeds 1 to 8 passes at both grades in both
simulators (32 of 32), and in every run the lanes follow from edge 4, the bound itself. On release
1.6's RTL with ``+revision=4`` the case fails at seeds 1, 3, 5 and 7 (16 of 32 runs) and passes at
seeds 2, 4, 6 and 8, where the count is odd. At seed 1 at the fast grade in the four-state
simulator, with ``TX_LANE_EN`` 0100 written among two packets, the first errors are:

* "lane 0 sends f011ccd1 while TX_LANE_EN clears it", and the same for lanes 1 and 3, at the fifth
  rising edge after the return, which judges the word launched at the fourth
* "TX_LANE_EN 0100 written among 2 configuration packets while tx_clk was stopped: the lanes do not
  follow CTRL in 121 tx_clk edges after the clock returned"
* "packet 0 starts on lanes 1111, TX_LANE_EN gives 0100", then "packet 0 (template 55) beat 1:
  seen c2b3087e 92b30873 82b3087a f2b30875, expected 00000000 00000000 82b3087a 00000000", the
  header beat on all four lanes, lane 0's among them

The packet check then loses the frame, so the payload is reported as idle words that are wrong, and
``TX_PACKETS`` reads one more packet than the lanes showed whole.

This case leaves the following open:

* Before the fourth edge each lane may show either setting on its own, so lanes that change at
  different edges, or change back and forth, pass as long as they have settled by that edge.
* One ``CTRL`` write is made per stop, and the packets are sent one at a time. Two ``CTRL`` writes
  in one stop, a packet held behind another while the clock is stopped, and a stop under
  ``tx_rst_n`` are not run.
* The template is sent at least 20 cycles after the return, so no frame crosses the change of the
  enables. The erratum of all revisions allows no frame on its way while ``tx_clk`` stops.
* The monitor applies the fourth-edge rule to every ``CTRL`` write acknowledged while ``tx_clk`` is
  stopped, at any revision, but only this case makes one.

Unit testbenches of the two-clock FIFO
--------------------------------------

The reset rule of ``fifo_wr_ctrl``, ``fifo_rd_ctrl`` and ``fifo_phase`` has six unit benches in
``tests/unit``, written from the interface document. ``make unit`` runs each at eight seeds in
Verilator, from a random start, and in the four-state simulator, from an unknown start. Each side's
reset is driven as the block drives it: its own reset synchronizer OR a synchronizer, on the same
clock, of the partner's pin.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bench
     - What it drives and checks
   * - ``fifo3``, ``fifo6`` (``fifo_ctrl_tb``, 3 and 6 address bits), ``fifo3_overflow``
       (``OVERFLOW`` set)
     - Free-running clocks at random ratios up to 2:1, a random skew on every crossing bit and
       random pushes and pops. A power-up at exactly 16 cycles of the slower clock, after which
       no output of either side may be unknown. Then 300 random events: each pin alone and both,
       at the minimum length and longer, clocks stopped during, after and between resets, pulses
       while a clock is stopped, and overflows. Then 192 resets swept across the crossing of a
       pointer update (minimum and longer, three pin choices, two ratios) and 112 minimum resets
       swept through an exchange. The overflow bench also checks that the bit is set only while
       the writer runs full, that no push is taken after it, that the reader pulses once and
       that both sides come back running and empty.
   * - ``fifo_replay`` (``fifo_replay_tb``, 2 address bits)
     - Explicit edges and a reference of each side written from the rules, compared with the
       phases and running outputs after every edge: a normal restart (phase pairs 0/0, 1/0, 1/1,
       2/1, 2/2, 3/2, 3/3), restarts by each pin and both with 0 to 4 words queued, the writer's
       reset seen 0 to 10 writer edges late, each phase change of the exchange arriving one edge
       late in turn, 150 random orders of late bits, the reader clock stopped while the writer
       resets and the reverse, and step-back scripts against a scripted partner.
   * - ``fifo_bound``, ``fifo_bound_overflow`` (``fifo_bound_tb``, 3 address bits)
     - The restart time against the bound of the interface document: from the later pin rise,
       or from the edge of an overflow restart, until both sides run, in cycles of the slower
       clock with stopped time taken out. Ratios 1:1, 9:5, 7:4 and 2:1 with either side faster,
       the slower clock at +300 and -300 ppm, 32 evenly spread start phases and 4 random ones
       for each case, each crossing bit within 700 ps. Cases: each pin alone, both with either
       released last, each clock stopped while a pin is low and 0 to 40 cycles after the
       release, the overflow restart and the power-up. After every trial the data must flow in
       order with no word from before the reset.
   * - ``rx_lane`` (``rx_lane_tb``)
     - The lane with random overflows and resets: ``lane_overflow`` is high only while the lane
       is down and stays high until it is up, a stalled core raises it within 40 lane cycles, and
       ``rx_rst_n`` alone and ``core_rst_n`` alone each take the lane down with no word held at
       the reset read afterwards.

The benches check that every word read is the next word written since both sides last restarted,
in order and once, that both sides run again and a full drain comes out after every event, that the
exchange ends within eight crossings of three cycles of the slower clock (about 21 cycles were
seen; the text's bound is 70), that no pointer changes before its side's phase has left 3, and that no side restarts
without a reset or an overflow. ``fifo3``, ``fifo6``, ``fifo3_overflow`` and ``rx_lane`` also hold
each side to rule 1 after every pin fall: from the third edge of its own clock after either pin
falls until the fourth after it rises, the side's phase must step to 0 (from 2 through 1), it must
not run, and its views of the partner must hold their reset values (about 1,000 to 4,000 such
edges a run). Each bench was seen to fail on a bad input, on a copy: the
partner's reset removed from both sides (``fifo3``: both sides not restarted by a pulse while a
clock is stopped), a wrong next word in the scoreboard, the two phase wires crossed (the exchange
never ends), a reference that steps the reader on the writer's own phase (``fifo_replay``, step 48
of the first case), the restart expected 1 us late (``rx_lane``), and a wait of 16 cycles in
place of rule 5's one (``fifo_bound``: 72.68 cycles against the bound). ``core_rst_n`` held high at
one lane is not caught by ``rx_lane``, because the lane side then restarts through the exchange
alone and nothing changes at the lane's ports.

The largest restart times that ``fifo_bound`` measured over both simulators and eight seeds, in
cycles of the slower clock (bound 70):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ratio, faster side
     - Pins, any order
     - Clock stopped in a reset
     - Clock stopped after
     - Overflow restart
   * - 1:1
     - 24.00
     - 38.99
     - 24.25
     - 23.35
   * - 9:5, writer / reader
     - 18.41 / 21.00
     - 18.89 / 21.00
     - 18.43 / 21.00
     - 18.19 / 20.39
   * - 7:4, writer / reader
     - 18.65 / 21.00
     - 20.01 / 20.89
     - 18.72 / 21.25
     - 18.52 / 20.41
   * - 2:1, writer / reader
     - 18.36 / 20.95
     - 18.51 / 20.00
     - 18.26 / 20.83
     - 17.36 / 20.34

The 38.99 comes from a writer clock that was stopped while the reader's pin was low: when it
returned, the writer stepped on its second edge, before the reset that it had caught took effect,
and the reader's answer cost a round of steps back and a restart. The bench does not tell release
1.1's rule from release 1.2's: run on release 1.1's RTL it passes with the same figures, since
fixed ratios with random wire delays do not reach the 7:4 cycle. The absence of cycles and the
bound under unlucky edge patterns rest on the FIFO restart model.

Unit testbenches of the transmit lanes
--------------------------------------

``tx_lane`` (``tx_lane_tb``) builds ``tx_lane`` with the transmit FIFO's write side as the
distributor builds it, the FIFO's memory and ``tx_underflow_sync``. It runs 55 cases three times at
random phases and 60 random ones: each of ``tx_rst_n`` and ``core_rst_n`` alone and both in every
order and overlap, with ``tx_clk`` running, stopped inside the pulse, stopped across it, stopped
from before the fall to after the rise, and stopped from before the fall to before the rise. The
underflow count before each reset is zero, partial or saturated, and each bit of the Gray count
reaches the core side with its own skew of up to 700 ps. At every edge each lane must carry a
beat of the current session, the filler or zero on a disabled lane, with no beat written before
the reset after the first edge that follows the fall, and the lanes must return to beats once the
FIFO runs. The count as the core takes it must never move by more than one step, and
``TX_UNDERFLOW`` must hold through a transmit reset alone and read 0 once the FIFO runs, and read 0
after a core reset. On release 1.1's RTL it fails at every seed (for example "old beat: beat 99
of session 179 at edge 5"). Before the core reset also cleared the read pipeline it found that
defect: an old beat at the fifth edge after a stopped ``tx_clk`` returned from a core reset.
``tx_path`` and ``ingress`` were brought to the new text: the pins are held from the first edge
after either pin falls to the fifth after the later rise, and the count is taken only while the
writer runs. Two weaknesses remain: a one-stage synchronizer in ``tx_underflow_sync`` behaves the
same in simulation, and a release of the lane hold one edge late is not seen, because the cleared
pipeline sends filler itself at that edge. ``ingress`` runs the same stimulus at every seed in the
four-state simulator.

Unit testbenches of the gated memories
--------------------------------------

From release 1.3 each SRAM's clock pin passes a kit clock gate in its memory wrapper (plan, Clock
gating). ``mem`` (``mem_tb``) builds the four wrappers with the kit's cell model of the gate and
counts the rising edges at all twelve macro clock pins. In functional mode a pin must see exactly
one edge in each cycle with an access of its macro and none in any other, and with the test
enable high it must see every edge. Each of 40 rounds ends with a read on every port and an idle
stretch of 64 to 319 cycles, through which the read data must hold, and the first access after it
alternates between a read of another address and a write with its read-back, on each bank and
both sides of the transmit FIFO. Random traffic with gaps of 1 to 16 cycles runs against a
reference memory, and the FIFO's read clock is drawn again from 0.3 to 1.5 ns in each stretch.
``primitives`` holds ``clock_gate`` to a reference latch every 2 ps through 3,000 phases, with
enable changes inside both phases and next to the edges, the test enable, and an unknown enable at
the start that must give a known output from the first full low phase after it is driven.

Each check failed on a broken copy of the RTL: a gate with its enable tied high (an edge in an
idle cycle), a gate with its test enable tied low, input registers or output data that stop after
an idle stretch, FIFO address registers that stop, input registers loaded a cycle late, a FIFO
read gate on the write clock, a gate without its latch, and a gate with its test enable unused.
A latch that never leaves an unknown value is seen only by the four-state simulator.

``make unit`` passed 304 of 304 runs (19 benches, both simulators, eight seeds) on release 1.3's
RTL. The benches see no gate delay; the hold between a gated clock and the macro's inputs is left
to timing.

Unit testbenches of the grade's RTL changes
-------------------------------------------

Each RTL change of the 1.25 GHz grade (plan, Speed grade) has a bench of its own, written from the
interface document and the plan through the units' ports, before the layout. They pass on
release 1.4's RTL, where the change keeps behaviour, and on the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Bench
     - What it checks
     - Planted fault in the changed RTL and the first failure
   * - ``ingress_count``
     - TX_PACKETS, RX_GOOD and RX_BAD across 0xFFFF with a pulse every cycle, gaps of 1, 2 and at
       random, a pulse right after the wrap, and a core reset at each count from four before the
       wrap to three after; every read against an exact count. The drain wait at timeouts 0, 1,
       2, random and 0xFFFF, and ``s_axis_tready`` exactly around each configuration packet.
     - RX_GOOD's carry flag set one count late: "register 9 read 00000000 in cycle 788123,
       expected 00010000"
   * - ``host_stream``
     - The whole block with configuration, pattern, malformed and template packets at random
       gaps and six ``m_axis_tready`` patterns: ``s_axis_tready`` low in the cycle after a
       configuration packet and never low otherwise in phases without templates, every record
       once, in order and exact, AXI4-Stream holds, and the credit rule with ``m_axis`` stalled.
     - The credit computed as if ``m_axis_tready`` were high: "26 packets taken with m_axis
       stalled, expected 25"
   * - ``idle_level0`` to ``idle_level8``, ``idle_level9_63``
     - The transmit path at every ``IDLE_LEVEL`` from 0 to 63 against revision 3, where 0 to 7 act
       as 8 to 15 (interface document, Revisions): every beat written is the next packet beat or
       an idle or ALIGN beat between packets, an idle beat only below the level, exactly the level
       held with the reads stopped (the FIFO kept at 63 beats or fewer), and no filler on the
       lanes.
     - The idle mark one word high: "FIFO holds 7 beats with the reads stopped at IDLE_LEVEL 8"
   * - ``deskew_d8``, ``_d25``, ``_d32``
     - One deskew lane against an occupancy model: ``in_ready`` and the outputs every cycle, each
       occupancy from empty to full with and without a take, a store write and a read, and a
       flush at every occupancy.
     - The flag for a count below the depth less one compared one lower: "flush in its own
       cycle: cycle 62: out_valid 1, expected 0"
   * - ``expander_crc``
     - Every byte count of the last body beat (1 to 16) with every kind and six data patterns,
       every beat and CRC word against the reference package, no bubble inside a packet.
     - The one-hot tail flag of 5 bytes put in the row of 6: "beat 15892 (last beat of 6
       bytes): got ...0dca1, expected ...089dc"
   * - ``rx_pad``, ``rx_pad_d8``
     - Every pad from 0 to 15 bytes, clean and with a flipped data, CRC or last byte, through the
       receive check and four deskew lanes; every report, count and lane event against a
       reference, with a report followed by an event at every pad.
     - The 4-byte step skipped for a pad of 6 bytes: "record 12 is 21d3bf1400000000, expected
       21d3bf1c00000000"
   * - ``trainer_hold``
     - START, STOP, a ``TRAIN_MODE`` clear and an expiring timer at every offset from three
       cycles before to three after a feedback frame, for frames that step up, down, hold, finish
       or are stale, at EQ 0 and ``EQ_MAX``; then 20,000 random cycles against the model.
     - A held frame applied after STOP: "EVENT_START at offset -3 ... EQ_STATE 00000000,
       expected 00010000" (the first of its mismatches)

On release 1.5's RTL (revision 1) the entries ``idle_level0`` to ``idle_level7`` fail, as they
should: the level there is the value itself, so the FIFO is topped up to fewer beats than revision
3 asks, and from 0 to 4 the lanes also send filler between packets. They are listed misses
(``UNIT_MISSES``) at ``UNIT_REVISION=1``, which ``make unit`` counts apart and which fail the target
if one ever passes. ``ingress``, ``ingress_count`` and ``tx_path`` take the revision too: ``ID`` reads the
revision as its version, the held configuration packet has one wait from revision 3 on (below), and
since no value of ``IDLE_LEVEL`` runs the FIFO dry from revision 3 on, ``tx_path`` saturates the
underflow count there by stopping ``core_clk`` while the write side waits behind a stopped
``tx_clk``.

``tx_stop_full`` is the idle level bench with frame beats filling all 64 slots of the FIFO behind
a stopped ``tx_clk``. It fails on every revision ("pins ..., expected ... after tx_clk stopped with
64 beats in the FIFO") and stays in as a listed miss of ``make unit`` at every revision: the
slot whose beat is still due is overwritten (interface document, Revisions, the erratum of all
revisions).

Release 1.7 is revision 4, and ``make unit`` runs at ``UNIT_REVISION=4`` unless told otherwise,
with ``tx_stop_full`` its only listed miss. Release 1.6's RTL runs with ``UNIT_REVISION=3``, where
``ingress_toggle_owed`` is listed too, and release 1.5's with ``UNIT_REVISION=1``, where revision
1's errata are listed misses: ``idle_level0`` to ``idle_level7``, ``tx_stop_full`` and the seven
entries of the table below. ``ingress_count`` times the held packet's wait from revision 3 on as one
count from the cycle after the take, which stands still in the reservation cycle, and requires
every timed-out acknowledgement within ``DRAIN_TIMEOUT`` + 16 cycles of the take, by the old or the
new value where the access writes it. From revision 3 on the drain's timeout
also ends the echo wait, so that acknowledgement can leave before its echo, and ``ingress`` now
stops the echo for its echo timeout only once the transmit side has answered the toggle before.
Otherwise the next access finds its own toggle already echoed.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Bench
     - What it checks
     - First failure on release 1.5's RTL (seed 1, four-state simulator)
   * - ``ingress_room_held``
     - A template whose last body beat finds the body ring full, with a configuration packet held
       behind it and a pattern, a template and a read behind that. The rings cannot drain because
       the expander is held, in training mode, or with the writer stopped half a wait before the
       packet, so that the count of the stuck rings would run out first. The host error (cause
       4, type 0x01) leaves ``DRAIN_TIMEOUT`` to ``DRAIN_TIMEOUT`` + 8 cycles after the packet is
       taken, the packet's acknowledgement has the timeout bit and leaves within
       ``DRAIN_TIMEOUT`` + 16 cycles, also where it writes ``DRAIN_TIMEOUT`` lower or higher, and
       the packets behind follow in order. Every descriptor and body beat played is checked
       against the model, so nothing of the refused template is sent and its places are reused,
       and a full ring of 512 beats is taken at the end.
     - "round 0 (expander held), refusal: 0 records, expected 1"
   * - ``ingress_room_stuck``
     - Templates that find no room in the body or the descriptor ring with no configuration packet
       held, in training mode and with the writer stopped. The first is refused ``DRAIN_TIMEOUT``
       cycles after the rings stopped draining, or as soon as it finds no room if that count has
       already run out, and the next one at once. None is refused while the rings can drain (the
       expander held for twice the timeout), and templates that fit, sent back to back, are all
       taken.
     - "round 0 (training mode, body ring), refusal: 0 records, expected 1"
   * - ``ingress_room_wait``
     - The held packet's wait behind a pattern beat that the trainer's reads hold: no drain, a
       late drain with no echo, a drain and an echo in time, a lower and a higher
       ``DRAIN_TIMEOUT`` written by the packet itself, and a wait for a status entry longer than
       the timeout, which is not counted.
     - "round 0 (kind 1, DRAIN_TIMEOUT 113): acknowledged 209 cycles after the take, bound 129"
   * - ``ingress_room_echo``
     - Accesses whose echo already differs from the toggle. Two or three accesses time out on a
       frozen echo, so the second starts with the echo of the first still missing, and a core
       reset with the echo frozen at 1 after an odd number of accesses (as with ``tx_clk``
       stopped) is followed by a ``CTRL`` write. The echo is then released during the drain,
       within its delay after the toggle flips, well after the flip, or not at all, and each
       round ends with accesses whose echo follows 3 to 15 cycles late. An acknowledgement
       without the timeout bit must come after the echo has shown the toggle's old value and
       then the new one, and within 8 cycles of that where it comes well before the wait runs
       out. Without such an echo the access is acknowledged with the timeout bit
       ``DRAIN_TIMEOUT`` to ``DRAIN_TIMEOUT`` + 16 cycles after the take. From revision 4 on the
       toggle may flip only when the echo equalled it in the three cycles before (checked in every
       ``ingress_room`` entry), the early and late releases wait for the flip or 40 cycles after
       the take, whichever comes first, and the old and new values are judged from the latest flip.
     - On the RTL before the stale echo fix: "round 0 (timed out, released early), frozen access
       2: acknowledged without the timeout bit 9 cycles after the take, before the echo had shown
       0 and then 1"
   * - ``ingress_toggle_owed``
     - One to four accesses time out on a frozen echo, as with ``tx_clk`` stopped (even and odd
       counts, at least one a ``CTRL`` write of new enables), then the echo is released after a
       random delay. Other rounds release it inside the second access's wait, or reset the core
       with the echo frozen at 1 and write ``CTRL``. The transmit model takes ``TX_LANE_EN`` at
       each new echo, as ``tx_lane`` does. Within 48 cycles of the release the model must hold the
       last ``TX_LANE_EN`` written, having taken it twice where a flip was owed and once
       otherwise, the echo must equal the toggle, and a ``CTRL`` and a ``SCRATCH`` write after it
       must be confirmed.
     - On release 1.6's RTL (seed 3, Verilator): "round 1 (even count): transmit side holds lane
       enables e 48 cycles after the release, TX_LANE_EN written d"
   * - ``tx_lane_enables``, ``tx_lane_enables_stop``
     - ``tx_lane`` across core resets after one to four updates of ``TX_LANE_EN``, at ``tx_clk`` to
       ``core_clk`` ratios of 1:2, 2:3, 1:1, 3:2 and 2:1 and at random ones between, with
       ``core_clk`` running or stopped inside the reset with its pin low. The core's register
       and toggle return to their reset values with the core's reset. Each lane keeps its enable
       until the first ``tx_clk`` edge after the third ``core_clk`` edge, all four lanes send
       from the edge that the interface document gives (Transmit lanes under resets) and carry
       beats after the reset, and a transmit reset alone changes no enable.
     - "reset enables: lanes 0001 send at tx_clk edge 4 after the fall, 2 after the third
       core_clk edge, tx_clk period 1.778 ns, all four expected"

Release 1.5's RTL fails ``ingress_room_echo`` with the same message as the RTL before the stale
echo fix, because neither holds back an echo that differed from the toggle before the access.
Release 1.6's RTL passes ``ingress_room_echo`` and fails ``ingress_toggle_owed`` in 16 of 16 runs
at seeds 1 to 8 in both simulators. Two copies of revision 4's ``ingress``, one that flips the
toggle whatever the echo and one that drops the owed flip, fail both entries in 32 of 32 runs
("toggle flipped to 1 in cycle K on an echo that differed from it", and "took the lane enables 1
times after the release, expected 2").

These entries leave the following open. The check of the enables alone does not catch a dropped
owed flip, since the model takes the live register when the late echo arrives; the count of takes
and the acknowledgement checks catch it. The count of two takes after a release reads the
interface document's "the transmit side then takes the values once more" strictly. The per-cycle
check of the flips holds for this bench's echo, which only moves toward the toggle, and is not a
property of the port. At revision 4 every early and late release of ``ingress_room_echo`` falls
into the owed case, so its timeouts come only from the frozen accesses, a release before the
access's toggle step happens in about 5% of the rounds, and the two cycles in which the echo lands
at the toggle step are not aimed at. The new entry was not run at ``UNIT_REVISION=1``.

At the first ``tx_clk`` edge after the third ``core_clk`` edge the bench takes either enable, as
the interface document allows, because the register crosses as held data. In simulation the lanes
already show the reset value there in 33 to 40 of the 40 core resets of every run. Each check was
also seen to fail on a planted fault: the write pointer left where
the refusal found it, the stuck count deciding with a packet held, the stuck count counting only
in training mode or never cleared, the wait counting through the reservation, the compare 12
cycles late (``ingress_count``, "timed out 21 cycles after the take, bound 16"), the stale echo
never cleared once seen at the old value (``ingress_room_echo``, "echo confirmed 16 cycles after
the take, acknowledged 193 cycles after it with timeout bit 1"), and the lanes switched to all
four at the first edge after the fall.


The unit benches ``ingress`` and ``ingress_count``, ``trainer`` and ``trainer_hold``, and
``rx_check`` and ``rx_pad`` share their port declarations and the instance of the unit under
test through ``ingress_ports.svh``, ``trainer_ports.svh`` and ``rx_check_ports.svh``. Every run
log of these six benches was the same before and after at eight seeds in both simulators, and
each still fails on a fault planted in a copy of its unit. ``deskew_tb`` and ``host_stream_tb``
copy no other bench's ports.

RX_BAD's two sources are joined into one pulse inside the receive check, so the ingress bench can
only drive that pulse back to back; that the two never share a cycle rests on the receive check's
single output pipe, which the review's side-by-side run of the receive check covered (design
review, R1). The 32-bit wrap at 0xFFFFFFFF is not reached in simulation. The trainer bench keeps
feedback frames at least three cycles apart and does not test closer frames, which the trainer's
assertion guards.

Mutants and open weaknesses
---------------------------

The sign-off command's mutant check draws its mutants from the design as it stands, so the draw
changed with the FIFO reset of release 1.1 and again with release 1.2. On run 015 it catches 29
of 30 mutants over all modules and 17 of 20 in control logic, and coverage reaches 98.7% of lines
and 98.1% of branches. The uncovered lines include the step back of
``fifo_phase.sv``, which no top-level run reaches, since every run starts from a reset of both
sides; ``fifo_replay`` steps through it. Four mutants survive the top-level draw of run 015
(release 1.1's draw also had ``desc_mem.sv``'s ``read_q`` stuck at 1, equivalent at its only use,
which the new draw does not take):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason
   * - ``reset_sync.sv``: lane 0's synchronizer of ``core_rst_n`` on ``rx_clk0`` stuck released
     - The lane side then restarts through the exchange, when it sees the core side leave phase 3,
       a few cycles later than through the reset, and nothing changes at the ports. The unit bench
       ``rx_lane`` checks rule 1 of the reset section edge by edge and catches a copy with the
       lane side deaf to ``core_rst_n`` at all 16 runs.
   * - ``rx_lane.sv``: lane 1's core-side reset of the elastic buffer stuck at 0
     - The same at the ports: the core side restarts when it sees the lane side stop. ``rx_lane``
       catches a copy with this change at all 16 runs ("core side not in reset at edge 3").
   * - ``rx_lane.sv``: a write of lane 1's buffer stuck
     - Not visible at the ports. The mutant writes while the buffer is full, and the word it
       overwrites is the oldest unread one only when the core side has stopped reading. The core side
       stops only when the lane's deskew store is full, so at least DESKEW_DEPTH + 3 words of the lane
       wait ahead of the overwritten word, and the flush after the overflow discards every one of
       them. The unit bench ``rx_lane`` sees the overwritten word: a copy with this change fails
       all 16 runs ("word 656 after 646 with the lane up in between").
   * - ``deskew.sv``: lane 0's flush stuck in lane 3's send path
     - Equivalent at the ports. The flush bits of the four lanes are one signal, so the mutant only
       lets ``send`` rise in lane 3 during a flush. In those cycles the flush overrides every use of
       ``send`` (``out_valid`` is cleared, the credits are reloaded, the store does not move) except the
       load of ``out_word``. ``rx_check`` uses that word only in the cycle after ``out_valid`` was set,
       and ``out_valid`` rises only together with a new load of ``out_word`` by the same ``send``, so
       the word loaded during the flush is always replaced before it is used.

Release 1.3 changed the memory wrappers and added ``clock_gate.sv``, so the draw moved again. On
the release 1.3 RTL the top-level bench catches 27 of 30 mutants over all modules and 17 of 20 in
control logic, coverage stays at the bars, and six mutants survive. Three are rows two to four of
the table above, and the descriptor memory's ``read_q`` stuck at 1, equivalent at its only use,
is back in the draw. The other two are new to the draw, and a unit bench catches each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason
   * - ``clock_gate.sv``: the clock pin of the transmit FIFO's first write gate inverted
     - The macro then writes on the falling edge of ``core_clk`` instead of the rising one. Its
       inputs come from flops of the rising edge and hold for the whole cycle, and the read side
       reads on another clock much later, so in a simulation without delays nothing changes at
       the ports. ``mem`` counts the edges at every macro clock pin and catches a copy with this
       change at all four runs of two seeds ("u_tx_fifo0 wclk: 1 clock edges in a cycle without an
       access").
   * - ``reset_sync.sv``: lane 0's synchronizer of ``core_rst_n`` on ``rx_clk0`` stuck released
       (stage two, where the table above has the whole synchronizer)
     - As above. ``rx_lane`` catches a copy with this change at all four runs of two seeds ("lane
       side not in reset at edge 4 after core_rst_n fell").

Release 1.5's RTL changes moved the draw once more (run 028). With the sign-off's runs as they
were, the top-level bench caught 25 of 30 mutants over all modules, under the bar of 26. One of
the survivors, the reader's restart of elastic buffer 3 stuck at 0 in ``fifo_phase.sv``, was
caught in release 1.4 by the lane fault run at seed 1: with the grade's RTL that run no longer
drove lane 3's buffer to overflow. Release 1.5 was signed off with the lane fault run at seed 6,
which caught it, and with 26 of 30 over all modules (86.7%) and 16 of 20 in control logic (80%)
against bars of 85% and 70%: eight survivors, four in each draw, four of them in the changed RTL
(``status.sv``'s credit with ``m_axis`` stalled, lane 3's deskew flag for the store's last words,
lane 1's fifth queue entry in the receive check, and ``ingress.sv``'s type select for a spare
beat), which only unit benches caught.

The repaired testbench reaches those states at the top level (Repairs after release 1.5): the
lane fault run overflows every buffer and is back on seed 1, ``backpressure`` stalls ``m_axis``
with the status queue full, ``rx_errors`` fills each lane's deskew store and receive check queue,
and ``ordering`` checks ``s_axis_tready`` while a configuration packet waits. On release 1.5's
RTL, in a partial sign-off run of the design, bench, coverage and mutant checks with its own
output folder (run 031), it catches 28 of 30 mutants over all modules (93.3%) and 18 of 20 in
control logic (90%), with coverage at 98.4% of lines and 98.2% of branches. The four new
survivors fail their runs: the credit mutant in ``backpressure`` ("configuration tag 4 held 48 core
cycles with m_axis stalled and 12 records queued"), the deskew and queue mutants in ``rx_errors``
(a receive report that differs from the frame sent, for example "receive report 25f8bff4...,
expected 25f8bffc..."), and the type select in ``ordering`` ("s_axis_tready is 1 while
configuration tag 0 waits for packet serial 0") and ``backpressure``. Each is caught at seeds 1 to
8 at both grades.

Four mutants survive, all four of them release 1.4's and argued in the tables above: two of the
draw over all modules and two of the control draw.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor (run 031)
     - Reason
   * - 16: ``reset_sync.sv``, stage two of lane 0's synchronizer of ``core_rst_n`` on ``rx_clk0``
       stuck released
     - The lane side then restarts through the exchange a few cycles after the core side, instead
       of with it. That can move which of lane 0's words that arrive across a core reset are kept,
       but the interface document leaves frames in flight across a reset open (Receiving, Resets),
       so no check follows from it. ``rx_lane`` checks rule 1 edge by edge and catches it.
   * - 18: ``clock_gate.sv``, the clock pin of the transmit FIFO's first write gate inverted
     - The macro writes half a cycle early with the same inputs, into a slot that the read side
       cannot reach until the write pointer shows it, so no port changes in any run. ``mem`` catches
       it.
   * - 90 (control): ``rx_lane.sv``, a write of lane 1's buffer while full
     - Not visible at the ports: the overwritten words all lie behind the deskew store's full
       contents, and the flush after the overflow discards every one of them. ``rx_lane`` catches
       it.
   * - 91 (control): ``rx_lane.sv``, lane 1's core-side reset of the elastic buffer stuck at 0
     - As 16, on the core side: it restarts through the exchange when the lane side stops.
       ``rx_lane`` catches it.

On release 1.6's RTL with every run of its testbench, the extra one included (a partial sign-off
of the design, bench, coverage, mutants and gatesim checks on the layout of run 032), the draw gives
the same figures, 28 of 30 (93.3%) and 18 of 20 in control logic (90%), with the same four
survivors, 16, 18, 90 and 91, and coverage of 98.4% of lines and 97.8% of branches. At the release
bars of run 033 only the design's own runs count, and mutant 17 survives as well: bit 5 of the
core's copy of ``TX_UNDERFLOW`` stuck at 0 in ``tx_underflow_sync.sv``. No design run makes 32
underflows at revision 3, where no ``IDLE_LEVEL`` runs the FIFO dry, and the extra run
``underflow_resets``, which saturates the count by stopping ``core_clk``, catches it. That gives
27 of 30 (90%) and 18 of 20 (90%), with coverage of 98.3% of lines and 97.7% of branches.
Revision 4's sign-off gives the same figures (run 034): 28 of 30 with the extra run and 27 of 30
at the release bars, 18 of 20 in control logic, the same survivors (16, 17, 18, 90 and 91, where 17
falls to the extra run), and 98.3% of lines and 97.7% of branches by the design's own runs.

Other weaknesses, found while the tests were written and not yet covered:

* The fill cap in training mode is asserted directly only in the unit bench ``tx_path``, on the beats
  counted at the transmit FIFO's memory ports, the beat being written and the word in the output register
  of the bench's own trainer. The top-level bench cannot see the FIFO and checks the cap only through the
  36 ns response and the rule of no filler or idle while playing.
* Between DESKEW_DEPTH and DESKEW_DEPTH + 2.5 missed words inside a frame the outcome is left open, so a
  window one word longer on one lane is caught only where the phases fall right.
* The receive figure is measured with the recovered clocks 100 to 300 ppm fast, because a lane slower than
  ``tx_clk`` cannot carry the full transmit rate back.
* The trainer takes a second feedback frame in the cycle in which one is held as if the first had
  not been applied. The receive check cannot release two frames in consecutive cycles, and an
  assertion in the RTL checks it in simulation; no bench drives frames closer than three cycles.
* Frames after a STOP or a clear of ``TRAIN_MODE`` are counted from the stopped record or the
  acknowledgement, which leave about four core cycles after the trainer applies the command, so a
  marker that leaves in those cycles is not counted. The cycle of application cannot be seen at the
  ports, and the interface document gives the bound from the record.
* Frames after done are counted from the feedback word at the pins, well before the trainer applies
  it, which is stricter than the interface document. In training seeds 1 to 6 that used the whole
  allowance of two frames of 13 beats, so a run with shorter frames at done could fail on a design
  that keeps the document.
* In ``reset_rx`` a pulse on a return lane at +300 ppm can come out up to 1.9 ps shorter than four
  cycles of its clock, with a probability of about 6e-5 a draw.
* The stall of ``rx_errors`` keeps lead and stop at 26 to 27 words together at the pins. At 28 the
  leading lane's elastic buffer can overflow (interface document, Revisions, erratum of skewed
  lanes), one word from the stimulus, and at 24.5 to 25.5 the deskew mutant of lane 3 escaped at
  seeds 4 and 6, so the catch of that mutant and of the receive check's queue mutant rests on the
  alignment.
* The backpressure run holds each configuration packet with ``m_axis`` stalled to the 48 cycles of
  the acknowledgement bound, which the interface document gives for a free port; it gives no figure
  for the stalled case.
* The ordering run's hold check covers a configuration packet only until the last packet ahead of
  it begins at the pins, not its whole hold.
* The same seed gives different stimulus in Verilator and in the four-state simulator, where a
  recovered clock's edge meets a ``core_clk`` edge.
* The idle level unit bench takes for each idle beat the level sampled three core edges before the
  beat reaches the FIFO's write port. The interface document gives the cycle only relative to the
  idle decision, which the ports do not show, so the three edges were found at the unit's ports:
  two or four fail on both revisions, three never did in about 210,000 idle beats over six seeds.
  The exact edge is met only a few times a seed, in ``idle_level9_63``.
* ``IDLE_LEVEL`` 63 has no top-up probe in the registers run, since no packet fits behind a stopped
  ``tx_clk``, and the restart below 8 takes one value a run.
* ``make_underflows`` of ``+test=underflow_resets`` stops ``core_clk`` at revision 3, which the
  interface document allows only while no beat is on its way into the FIFO's memory (Revisions); it
  stops the clock after the write side has waited at the level behind a stopped ``tx_clk``.

Project checks and their failure cases
--------------------------------------

Each check that the project writes was run once on a bad input and seen to fail:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Bad input and result
   * - ``model/test_model.py``
     - The CRC check value changed to 0x29B2 in a copy: the self-test fails (10673 != 10674)
   * - ``scripts/check_floorplan``
     - A DEF with ``u_pattern_ram1`` turned to S (R180): "FAIL ... turned S", exit 1
   * - ``scripts/gray_buses``
     - One bit of the underflow count's first stage renamed in a copy of the DEF: "bits [0..6]
       where 8 are expected", exit 1. A copy that names the reader's phase register as the launch
       of the transmit FIFO's writer phase bus, which reaches the first stage through its clear
       on the same clock: "bits [0, 1] are not launched from u_tx_lane.u_read.u_phase.phase_q",
       exit 1
   * - ``scripts/clock_tree``
     - Three trunk buffers swapped to ``HB1xp67``: skew 193.3 ps and insertion 444.8 ps at SS,
       exit 1; a clock-path transition limit of 45 ps added to a copy of the constraints fails on
       core_clk and tx_clk pins
   * - ``scripts/slvt_share``
     - 20,000 RVT cells turned to SLVT in a copy: 39.1%, exit 1
   * - ``scripts/scan_shift``
     - Two SI nets swapped, one SI tied off, three SI nets rotated, two scan outputs swapped, and a
       chain list one flop short: each fails the chains concerned
   * - ``scripts/xcheck_reset``
     - A netlist copy with the reset of ``u_ingress.head_valid_q`` tied off, and an RTL copy with
       that reset removed: ``s_axis_tready`` unknown from 31.08 ns
   * - ``scripts/gate_enables``
     - Release 1.2's routed block, which has no clock gate: "no clock gate enable was timed",
       exit 2
   * - ``scripts/gate_liberty``
     - A platform folder without the sequential views: "... is missing", exit 1
   * - ``scripts/spare_list``
     - A DEF with one spare NAND2's input disconnected: "spare_g04_0_nand2_1/B is open", exit 1;
       also an output on the tie net, a missing or unplaced spare, no spares, a flop clock cut off
       its port, and a missing file
   * - ``scripts/layout_marks``
     - A gate group on a layout with no clock gate: "no placed cell has a master that matches
       ICGx*", exit 1
   * - ``scripts/power_tables``
     - A missing ``instances.tsv``, a row reading ``nan``, a report without ``power_mw``, a missing
       activity file and a bad activity header: each exits 1 and writes nothing
   * - ``scripts/workload_activity``
     - A missing source file: exit 1
   * - ``scripts/check_tools``
     - A PATH without the tool folder: every missing command is named, exit 1
   * - ``scripts/check_handoff_sdc``
     - A copy of the functional hand-off constraints with ``s_axis_tvalid`` renamed
       ``s_axis_valid``: "get_ports s_axis_valid matches nothing" at SS and FF, exit 1
   * - ``scripts/check_abstract``
     - A copy of the abstract with ``core_clk`` on M6 and the M3 obstruction taken out: "core_clk
       is on M6, not on M5" and "M3 is open over 25937.937 um2", exit 1. The abstract as written,
       before M9 is opened: all 30 supply straps "lie under an obstruction"
   * - ``scripts/check_models``
     - A copy of the SS model with one setup table of ``rx_lane2_data[7]`` raised by 20 ps:
       return lane 2 "+19.99", exit 1. A hand-off folder without the FF model, and an SS model
       with the colon taken out of one line ("syntax error"): "the comparison could not run", exit 2
   * - The testbench's training and window checks
     - Broken copies of the RTL: a START ignored while playing ("no word with EQ_INIT 36.0 ns after the
       acknowledgement of START"), a START taken with both bits set (training event 4 where 5 was
       due), BASE read again for every word (training frame 13 word 8), and a pattern packet's 256th
       beat written without tlast (training frame 29 word 55, the address left unwritten). The
       mutant of lane 3's window: "unexpected lane event" in ``+test=lane_faults``
   * - The fill cap in ``tx_path`` and the overflow sweep in ``rx_lane``
     - A distributor with a training limit one higher: "training beats 7 in the FIFO + 1 + 1 over 8".
       A buffer that is written while full: "word 11788 after 11779 with the lane up in between"
   * - The FIFO unit benches
     - See the unit bench section above. Also copies of ``rx_lane.sv`` with the core side's reset
       tied off and with the lane side deaf to ``core_rst_n``: "core side not in reset at edge 3"
       and "lane side not in reset at edge 3 after core_rst_n fell" at all 16 runs of ``rx_lane``
       each; copies of ``fifo_phase.sv`` in which the writer at phase 3 steps back instead of
       restarting, and in which a restart leaves the view of the partner: ``fifo_replay`` fails at
       all 6 runs of each; a reset synchronizer one edge late and one releasing one edge early:
       ``rx_lane`` fails at all 16 runs of each
   * - The unit benches
     - Broken copies of each unit, among them a CRC that starts at 0, a scrambler not reseeded
       after a marker, a one-stage synchronizer, a writer that lowers its flag without the answer,
       a window one word late and feedback settings taken a cycle late: each was caught
