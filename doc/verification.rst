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

FIFO restart handshake model
----------------------------

``model/fifo_restart.cpp`` checks the two-clock FIFO restart handshake exhaustively, edge by edge as
``fifo_wr_ctrl`` and ``fifo_rd_ctrl`` build it, with the reset synchronizer of each side's own pin and of
the partner's pin. The two clocks step in any order, or with at most two edges of one between two of the
other, which covers every ratio from 1:2 to 2:1 (the design's clocks are 1.8:1 at most). A crossing bit
that changed at the sender's last edge may be sampled either way by the receiver's next edge, and a reset
pin released since a side's last edge may be sampled either way by its first synchronizer flop. Each pin
may fall once at any moment and rise at any moment after, so one-sided, overlapping, nested and staggered
resets are all covered, in every order. The model checks that no word is written over an unread one, no
slot is read without an unread word in it, the writer does not move before the reader resumes at zero,
and that from every state with both pins released both sides can run again. ``make model`` builds it
and runs three configurations:

.. list-table::
   :header-rows: 1
   :widths: 50 20 15 15

   * - Configuration (address bits, clocks, start)
     - Options
     - States
     - Result
   * - 1 address bit, ratio up to 2:1, running start
     - ``--aw 1 --ratio 2``
     - 7,064,786
     - pass, 33 s
   * - 1 address bit, clocks in any order
     - ``--aw 1 --ratio 0``
     - 5,526,679
     - pass, 33 s
   * - as the first, with the overflow restart of an elastic buffer
     - ``--overflow-restart``
     - 10,870,778
     - pass, 54 s
   * - 2 address bits, ratio up to 2:1, running start
     - ``--aw 2 --ratio 2``
     - 50,423,771
     - pass, 314 s and 7 GB, run outside ``make model``
   * - 1 address bit, power-up start from 64 random register sets, pins low for 15 edges of each clock
     - ``--powerup --powerup-edges 15 --any-powerup-state``
     - 9,423,489
     - pass, 41 s

The model was seen to fail on bad inputs. Without the two-cycle filter on the writer's pointer
(``--no-settle-filter``) it passes at one address bit but fails at two, with a 35-step trace in which the
reader answers from a half-changed pointer and later resumes while the writer has moved. With the
power-up reset held for only 6 edges of each clock, the random start fails the same way, so the
specification's 16 cycles of the slowest clock are needed. With ``--powerup`` alone it also checks that
every handshake register holds one value at the end of the power-up reset. The RTL as built fails that
check, since no handshake register has a reset, which is why the four-state simulation of the netlist
keeps the FIFO outputs unknown (see the design review, F6).

How the testbench works
-----------------------

The testbench drives the clocks as follows. ``core_clk`` takes its period from ``+period_ns`` (0.889 ns when
it is absent). ``tx_clk`` runs at 1.6 ns. Each recovered clock runs at 1.6 ns with its own offset between -300
and +300 ppm and a random phase. Edges are placed from an accumulated real time, so the offsets hold on
average although the simulator resolves 1 ps. A run is chosen with ``+test=NAME`` and ``+seed=N``, and the
seed sets every random choice of the run.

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
     - Two whole frames after STOP, done or failed; one after ``TRAIN_MODE`` is cleared
     - The stop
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
   * - Receive reports after a disturbance
     - 300 ns (1000 ns in the skewed-lane hunts)
     - The end of a reset, or the restart of a stopped lane; later frames must all be reported, unchanged

The figures are measured as follows. ``tx_beats_per_9_cycles`` counts packet beats (marker, header, payload and
CRC) at the transmit pins over 10,000 consecutive ``tx_clk`` cycles, scaled to nine core cycles. A full lane gives
5.000 at a core period of 0.88889 ns. ``rx_beats_per_9_cycles`` takes the frames whose START marker left the
slowest return lane inside a 15 us window. It adds the words of those that were reported with a good CRC and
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
       filler beat with an IDLE_LEVEL of 0. A configuration behind packets that cannot drain is acknowledged
       with the timeout bit after DRAIN_TIMEOUT, and so is one with nothing ahead of it while ``tx_clk`` is
       stopped, since the transmit side never confirms it.
     -
   * - ``+test=ordering``
     - ``TX_LANE_EN`` and ``TRAIN_MODE`` changed between back-to-back packets. Descriptors waiting behind a long
       packet while more templates fill both rings, with configuration packets among the templates that wait
       for the full descriptor ring. Templates written into the banks being played, with gaps
       on ``s_axis``.
     - R6, R9, case (c)
   * - ``+test=rx_errors``
     - The 49 cases of single header errors at every bit position, errors on all four lanes at once, double
       errors, unequal copies, a number that differs from the marker's, and payload and CRC errors, mixed with
       clean frames and marker patterns in payloads, at skews of up to 12 words.
     - case (a)
   * - ``+test=lane_faults``
     - A destroyed START marker on each lane, a lane that stops between frames and one that stops inside a
       frame, each giving lost events within the bound. An overflow, which no lane within its rate can reach,
       is forced by running one lane's clock at three times its rate, as a CDR fault would, and must give a
       lane-down event with the overflow mask. The frames after each fault are reported. A skew of exactly
       DESKEW_DEPTH words at -300 and +300 ppm passes, and one word more gives the lost-lane event.
       Twenty-four frames in which lanes stop inside the frame and resume, most with lane 3 alone running
       on: DESKEW_DEPTH words missed give no event and a clean report, DESKEW_DEPTH + 2.5 words give the
       lost event for exactly the stopped lanes.
     - R3, R8
   * - ``+test=backpressure``
     - ``m_axis_tready`` held low while 180 short frames return. The dropped count in the next report equals
       the reports lost, and ``DROPPED`` agrees. An acknowledgement is never dropped. Random backpressure
       follows.
     - R5
   * - ``+test=reset_core``
     - Sixteen core resets in mid-traffic, most at the minimum length, swept in 0.53 ns steps after a packet
       starts at the transmit pins. After each, registers read their reset values and packet numbers restart
       at 0.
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

The runs that test resets also check the first access after each reset: the host beat held on ``s_axis``,
a record taken with ``m_axis_tready`` held high, and a word on the return lane.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the testbench takes the following readings.

* After a core reset the lanes give no lane-down event, but the first hunt may report lost or mismatch events.
  These are accepted for 300 ns after the reset ends.
* During a transmit reset the lane pins are not checked. Packets held in the transmit FIFO at the reset may be
  lost, and the first packet after it may skip their numbers. Training frame numbers may jump there too.
* The ALIGN beat after a restart is required only where an idle beat comes before the first marker, because a
  marker loads the scramblers as well.
* Invalid feedback frames are counted in ``RX_BAD`` only while ``TRAIN_MODE`` is 1, since only then do feedback
  frames reach the trainer.
* ``TRAIN_CMD`` bits 31 to 16 are checked as a difference between two reads in one training session, and as
  zero right after a START while playing, with no feedback frame since.
* A template's packets take the ``TX_LANE_EN`` in force when the template was accepted, and a lane that is
  off drives zero for the whole packet. Only packets sent on all four lanes are looped back.

Running
-------

The sign-off command builds the testbench with Verilator and runs every entry of ``bench.plusargs`` in
``design.json``, adding ``+period_ns`` last. To run one test directly from the project's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module totana_psx_tb -Mdir build/tb/obj \
       tb/psx_tb_pkg.sv tb/totana_psx_tb.sv rtl/*.sv macros/*.v
   build/tb/obj/Vtotana_psx_tb +test=workload +seed=1 +period_ns=0.88889

Each failed check prints a line with ``ERROR``, and the run ends with one ``$error`` that gives their count.
Verilator stops at that ``$error``, so a failing run ends with its message instead of ``BENCH FAIL``.
``+shown_errors=N`` prints more than the first 60 failures, and ``+trace_from_ns=T1 +trace_to_ns=T2`` prints
the lane words, host beats and status records of a window. The four-state simulator runs the same files and
plusargs, and it can also start the design from a random state. Its command line is given in
``tools/README.rst``. A test that fails against the RTL and is kept open stands in ``signoff/pending`` with its reason.

Unit testbenches of the two-clock FIFO
--------------------------------------

The reset handshake of ``fifo_wr_ctrl`` and ``fifo_rd_ctrl`` has three unit benches in ``tests/unit``.
``make unit`` runs each at eight seeds in Verilator, from a random start, and in the four-state
simulator, from an unknown start. The three take about 25 s of the 2.5 minutes that ``make unit``
needs on four threads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bench
     - What it drives and checks
   * - ``fifo3``, ``fifo6`` (``fifo_ctrl_tb``, 3 and 6 address bits)
     - Free-running clocks at a random ratio, with a partner now and then ten times slower, and a
       random skew of up to 0.27 ns on every crossing bit, fixed for the run. First 400 random events:
       resets of either pin or both lasting 0.1 to 30 cycles of the slower clock, one-cycle pulses on
       the synchronized resets, a clock stopped during a reset or in mid-traffic, and power cycles
       with every handshake register random. Then 96 resets at the minimum length, four cycles of
       the pin's own clock, of the writer alone, the reader alone and both together. Each starts
       from the state that random traffic leaves and follows a push (a read for the reader alone) by
       0 to 3.75 cycles of the slower clock in quarter steps, so that the reset falls in every cycle
       of the pointer's crossing, at two clock ratios. Last, eight power-ups at the minimum of 16
       cycles of the slower clock, with every register random from the fall of the pins (the plain
       flops of the reset synchronizers included), and eight power-ups in the state that needs the
       reader's step back.
   * - ``fifo_replay`` (``fifo_replay_tb``, 2 address bits)
     - Both clocks and both pins move one step at a time, and for each change of a crossing bus the
       script names the bits that reach the other side only after its next edge. The first replay is
       the model's 35-step counterexample for a reader without the two-cycle view filter (a writer
       reset from a running start at pointer 3). With that filter removed, the bench's registers
       match the model's at every step (``+trace`` prints them in the model's format), and the RTL
       parts from it at step 19, where the filter refuses the half-cleared pointer. The second is
       a minimum writer reset at pointers 0, 3 and 6, after which the reader's flag reaches the
       writer one edge after its pointer bits at every reader edge, as a slow flag wire does when
       the reader's edge comes just before the writer's. Each replay goes on with random traffic
       and a drain.

Both benches check that no word is written over an unread word of the same writer run, no slot is read
without a word in it, no word of an earlier run is read, words come out in order, the fill stays within
the depth, no side transfers while it is not running, and both sides run again within 60 cycles of the
slower clock after every event. ``fifo_replay`` also checks that every word pushed in a writer run
that began after the last pin change is read, and that neither side stops running without a pin
change.

Mutants and open weaknesses
---------------------------

The sign-off command's mutant check passes (run 007 of ``runs/``), and its coverage check reaches
90% of lines and branches over the eleven runs. Seven mutants survived that draw. In run 010, on the
same draw (the refactor into a package moved only its numbering), 30 of 30 mutants over all modules
and 16 of 20 in control logic are caught, and coverage reaches 98.5% of lines and 98.2% of
branches. Three of the seven survivors are now caught:

* The echo comparison stuck in the logic of ``timeout_q`` in ``ingress.sv``, by the configuration that
  ``+test=registers`` sends while ``tx_clk`` is stopped.
* The spare configuration buffer's select stuck in ``ingress.sv``, by the check of ``s_axis_tready``
  after a configuration packet, which every run makes (``+test=rx_errors`` is the first to fail).
* Bit 18 of ``wait_start`` in ``rx_check.sv`` (bit 0 of lane 3's count) inverted, by the frames in
  ``+test=lane_faults`` in which lanes 0 to 2 miss DESKEW_DEPTH words while lane 3 runs on alone. Where
  the count's parity makes lane 3's window one word shorter, the mutant reports a lost event that must not
  come. The run catches it at seed 1 and at three of seeds 2 to 5.

The other four survive:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason
   * - ``fifo_rd_ctrl.sv``: the step-back condition inverted
     - Needs the power-up state in which the writer waits at zero with the reader's flag and
       pointer one in view, while the reader asks with pointer one, has no answer and sees the
       writer at zero. Every top-level run starts from a reset, so it cannot reach that state. The
       unit benches ``fifo3`` and ``fifo6`` now start from it eight times a run, and a copy with
       this change never restarts there, in all 32 runs.
   * - ``fifo_wr_ctrl.sv``: ``resumed_q`` inverted in lane 3's writer
     - The mutant resumes in the first cycle that the reader's pointer reads zero, instead of the
       second. In the top-level simulation every bit of a bus arrives at once, so the writer sees
       the reader's flag fall together with the zero and the mutant only resumes a cycle early.
       In ``fifo_replay`` the flag reaches the writer one edge after the zero. A copy with this
       change then asks again at every restart and never runs, at all 16 runs. The random skew
       of ``fifo3`` and ``fifo6`` catches it in 12 of 32 runs.
   * - ``rx_lane.sv``: a write of lane 1's buffer stuck
     - Not visible at the ports. The mutant writes while the buffer is full, and the word it
       overwrites is the oldest unread one only when the core side has stopped reading. The core side
       stops only when the lane's deskew store is full, so at least DESKEW_DEPTH + 3 words of the lane
       wait ahead of the overwritten word. The lane goes down about eight core cycles after the
       overflow, and the flush then discards every one of those words, since the release moves at most
       one word per cycle. In the forced overflow of ``+test=lane_faults`` the core side never stops,
       and the writer sees the buffer full only through the delay of its pointer view, when the slot it
       would overwrite has already been read. The unit bench ``rx_lane`` does see the overwritten word:
       its random overflows already caught a copy with this change at seven of eight seeds, and a sweep
       that resumes the reads at the moment of the overflow now catches it at all eight.
   * - ``deskew.sv``: lane 0's flush stuck in lane 3's send path
     - Equivalent at the ports. The flush bits of the four lanes are one signal, so the mutant only
       lets ``send`` rise in lane 3 during a flush. In those cycles the flush overrides every use of
       ``send`` (``out_valid`` is cleared, the credits are reloaded, the store does not move) except the
       load of ``out_word``. ``rx_check`` uses that word only in the cycle after ``out_valid`` was set,
       and ``out_valid`` rises only together with a new load of ``out_word`` by the same ``send``, so
       the word loaded during the flush is always replaced before it is used. The proof needs this
       invariant over several cycles, which is why the mutant check leaves it undecided.

Other weaknesses, found while the tests were written and not yet covered:

* The fill cap in training mode is asserted directly only in the unit bench ``tx_path``, on the beats
  counted at the transmit FIFO's memory ports, the beat being written and the word in the output register
  of the bench's own trainer. The top-level bench cannot see the FIFO and checks the cap only through the
  36 ns response and the rule of no filler or idle while playing.
* Between DESKEW_DEPTH and DESKEW_DEPTH + 2.5 missed words inside a frame the outcome is left open, so a
  window one word longer on one lane is caught only where the phases fall right.
* The receive figure is measured with the recovered clocks 100 to 300 ppm fast, because a lane slower than
  ``tx_clk`` cannot carry the full transmit rate back.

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
       where 8 are expected", exit 1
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
     - A reader with ``settled`` forced to 1: "writer stopped with no reset", "reader stopped with
       no reset" and "word 6 read where 5 was owed" in ``fifo_replay`` at all 16 runs, while
       ``fifo3`` and ``fifo6`` pass. The step-back condition inverted: "handshake did not finish
       (power-up that needs the step back)" in all 32 runs of ``fifo3`` and ``fifo6``.
       ``resumed_q`` inverted: "both sides not running 120 edges after the replay" in
       ``fifo_replay`` at all 16 runs
   * - The unit benches
     - Broken copies of each unit, among them a CRC that starts at 0, a scrambler not reseeded
       after a marker, a one-stage synchronizer, a writer that lowers its flag without the answer,
       a window one word late and feedback settings taken a cycle late: each was caught
