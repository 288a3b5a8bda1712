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
