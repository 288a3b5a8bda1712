Totana-PSX design plan
======================

Totana-PSX is one port engine of a display and camera interface tester. It takes packet
templates, training patterns and configuration packets from the tester fabric on a 128-bit
AXI4-Stream, expands the templates into packets on four 32-bit transmit lanes, and checks what
the device under test sends back on four return lanes, each on its own recovered clock. In
training mode it plays equalization patterns and adapts them to the device's feedback. The block
is built flat in ASAP7 as one level, ``totana_psx``, at 1.125 GHz at the SS corner (0.63 V,
100 C), with ten SRAM macros. The ports, registers and formats are specified in the interface
document; this plan covers how the block is built and sized.

We build it flat because the whole block lays out in minutes and signs off within the machine's
memory, and because a hierarchy would add a second clock tree and flat timing to the risk that
already binds us, the core clock tree across the strip.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 22 16 20

   * - Clock
     - Period
     - Source
     - Pin
     - Reset
   * - ``core_clk``
     - 888.89 ps
     - chip PLL
     - mid-north
     - ``core_rst_n``
   * - ``tx_clk``
     - 1600 ps
     - PHY transmit PLL
     - mid-south
     - ``tx_rst_n``
   * - ``rx_clk0`` to ``rx_clk3``
     - 1599.52 ps
     - each lane's CDR
     - lane bundle
     - ``rx_rst_n0`` to ``rx_rst_n3``

The recovered clocks run at 625 MHz +/-300 ppm, so we time them at the fast end, 1.59952 ns. All
six clocks are asynchronous to one another. In the ``func`` mode each clock runs at its own rate
with ``scan_mode`` and ``scan_en`` low. In the ``shift`` mode all six clock pins run at 200 MHz
with both scan inputs high. Each of the 16 scan chains holds flops of one clock only (11 on
``core_clk``, one on ``tx_clk``, one on each recovered clock), so no lockup latch is needed.

The timing targets are the specification's: setup uncertainty of 3% of each period (26.7 ps on
``core_clk``, 48 ps on the 625 MHz clocks, 150 ps in ``shift``), 8 ps of hold uncertainty, 5%
on-chip variation on cells and wires and 10% on the SRAMs, which have typical views only. Each
tree is held to 350 ps of insertion delay and 80 ps of skew at both corners.

Resets
~~~~~~

Each reset pin asserts asynchronously and is released through a two-flop synchronizer with an
asynchronous clear. Plain flops follow it, and every synchronous reset of the domain comes
from the second one; a third serves only the port handshake below. The assertion therefore reaches ordinary flops only through a synchronous
path, and every flop of the domain enters and leaves reset in the same cycle. The handshake flop
of each host port takes a reset that starts one cycle before the domain's and ends one cycle
after it (the OR of the first and third plain flops), so that no beat is accepted or offered in
a cycle in which the logic behind the port is in reset.

Each pin must stay low for four cycles of its own clock. Nothing in the design needs more: the
two sides of each two-clock FIFO also watch each other's reset pin through a reset synchronizer
of their own clock, whose asynchronous clear catches a pulse of any length.

Two-clock FIFOs
~~~~~~~~~~~~~~~

The transmit FIFO (64 beats, written on ``core_clk`` and read on ``tx_clk``) and the four elastic
buffers (8 words, written on ``rx_clkN`` and read on ``core_clk``) share one pointer scheme:
Gray pointers of one bit more than the address, each launched from a flop and taken through a
two-flop synchronizer next to the FIFO. Both sides reset together, each on its own reset and on
the other side's pin, and the reset sets every register of the crossing, the synchronizer
stages included (the phase stages to phase 3, the rest to zero), so the power-up reset defines
them all. The sides then restart through an
exchange of two-wire Gray phases in which the writer leads and the reader follows one step
behind (interface document, Two-clock FIFO resets); no pointer value is an answer. A side acts
only on a view of the other side's phase that was sampled after its own latest change, which
costs one flop a side and one cycle a step, and which bounds the restart: both sides run within
70 cycles of the slower clock for any pattern of edges from 1:2 to 2:1. Ten reset
synchronizers serve the partner pins: ``core_rst_n`` on ``tx_clk`` and on each ``rx_clkN``,
``tx_rst_n`` and each ``rx_rst_nN`` on ``core_clk``. The exchange and its bound are checked edge
by edge, with every bit of the crossing buses sampled either way while it changes, in the FIFO
restart model (``model/fifo_restart.cpp``).

The transmit underflow count crosses like a pointer, and it clears with the transmit side's FIFO
pointer, so the core side, which takes it only while its side of the FIFO runs, never samples
the clear. The lanes are switched to filler after their output registers by one hold flop that
samples the asynchronous stage of the transmit side's two reset synchronizers, so no word read
before a reset leaves the lanes once ``tx_clk`` has seen the fall (interface document,
Transmit lanes under resets).

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Crossing
     - From
     - To
     - Scheme
   * - Elastic buffer write pointer x4
     - ``rx_clkN``
     - core
     - Gray bus, two-flop synchronizer
   * - Elastic buffer read pointer x4
     - core
     - ``rx_clkN``
     - Gray bus, two-flop synchronizer
   * - Elastic buffer words x4
     - ``rx_clkN``
     - core
     - held words, qualified by the write pointer
   * - Transmit FIFO write pointer
     - core
     - tx
     - Gray bus
   * - Transmit FIFO read pointer
     - tx
     - core
     - Gray bus
   * - Transmit FIFO words
     - core
     - tx
     - held in the macro, qualified by the write pointer
   * - Restart phase of each FIFO side
     - each
     - partner
     - Gray bus (2 bits), two-flop synchronizer set to phase 3 by the side's reset
   * - Elastic buffer overflow x4
     - ``rx_clkN``
     - core
     - two-flop synchronizer
   * - ``TX_LANE_EN``
     - core
     - tx
     - held data, qualified by a synchronized toggle, with its echo back
   * - Underflow count
     - tx
     - core
     - Gray bus (8 bits, saturating)
   * - Resets
     - pins
     - each domain, and each FIFO's partner domain
     - reset synchronizer

Each Gray bus must reach its first synchronizer within 700 ps of its launch flop, with at most
120 ps of spread across its bits. The same bound keeps a FIFO side's phase ahead of its pointer:
the pointer changes at the earliest one sender period after the phase, at least 889 ps, so a
phase wire within 700 ps arrives before any pointer bit with 189 ps to spare for skew and setup. Every other crossing is bounded by the same 700 ps, so that no
word arrives later than the pointer that qualifies it. All synchronizers of a FIFO are placed
next to that FIFO, so no bus crosses the strip.

Data flow and units
-------------------

The transmit path runs from ``ingress`` through the ``expander`` and ``distributor`` into the
transmit FIFO and ``tx_lane``. The receive path runs from each ``rx_lane`` through its
``deskew`` lane into ``rx_check``. The ``trainer`` sits between ``rx_check`` and the
``distributor``, and ``status`` gathers records for the host.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Unit
     - Clock
     - Job
   * - ``ingress``
     - core
     - Parses host packets, writes the template rings and the pattern memory, arbitrates each
       single-port memory, holds the 16 registers and orders configuration with the traffic.
   * - ``status``
     - core
     - Queues 64-bit records toward ``m_axis``, keeps entries for acknowledgements and counts
       what it drops.
   * - ``expander``
     - core
     - Prefetches descriptors, reads bodies, builds the header with its ECC and appends the CRC.
   * - ``distributor``
     - core
     - Scrambles each lane, writes idle words between frames and writes the transmit FIFO.
   * - ``tx_lane``
     - tx
     - Reads the transmit FIFO every cycle and registers the lanes at the pins.
   * - ``rx_lane`` x4
     - rx and core
     - Input register and elastic buffer of one return lane.
   * - ``deskew`` x4
     - core
     - Frames one lane, descrambles it and buffers it for alignment.
   * - ``rx_check``
     - core
     - Aligns the lanes, checks headers and CRC, reports, and passes feedback to the trainer.
   * - ``trainer``
     - core
     - Plays patterns, adapts them to feedback and times out every wait.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Instances
     - Macro
     - Organization
     - Use
   * - ``u_desc_ram0``, ``u_desc_ram1``
     - ``fakeram7_128x64``
     - 128 x 128 bits
     - descriptor ring
   * - ``u_body_ram0`` to ``u_body_ram3``
     - ``fakeram_256x64``
     - two banks of 256 x 128 bits
     - body ring, even and odd beats
   * - ``u_pattern_ram0``, ``u_pattern_ram1``
     - ``fakeram_256x64``
     - 256 x 128 bits
     - training patterns
   * - ``u_tx_fifo0``, ``u_tx_fifo1``
     - ``fakeregfile_64x64``
     - 64 x 128 bits
     - transmit FIFO, lanes 0-1 and 2-3

Every macro sits behind a wrapper that registers its inputs and its outputs next to it, so a read
takes three cycles. The kit ships no usable models of these three macros, so we wrote
behavioural models from their LEF and Liberty pins (``macros/``). Their timing views are typical
only, so every figure that rests on them is an estimate, and they are derated by 10%.

The body ring interleaves beats across the two banks. The expander reads at most five beats in
nine cycles, so each bank is busy at most five cycles in eighteen, and host writes use the rest.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Each lane carries one word per ``tx_clk`` cycle, so four lanes carry one 128-bit beat every
1.6 ns, that is 1.6 / 0.8889 = 1.8 core cycles, or five beats in nine core cycles. A packet of B
payload beats takes B + 3 beats, all of which count. The lanes are therefore full only if packets
follow each other with no idle beat between them, so the expander prefetches the next descriptor
during the current packet and has priority over host writes.

Deskew depth
~~~~~~~~~~~~

``DESKEW_DEPTH`` is the lane skew that the deskew absorbs, in words. Each lane holds
``DESKEW_DEPTH`` + 3 words, because the synchronizer phase between lanes and the lockstep release
cost up to three words beyond the skew. The plan started at 16 words (25.6 ns of skew) and allowed
8 to 32 after the first synthesis, with the depth chosen to bring the block nearest 50,000
instances after scan insertion. Each word of depth costs about 570 instances over the four lanes,
more than the 450 first estimated.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``DESKEW_DEPTH``
     - Instances after scan insertion
     - Skew absorbed
   * - 16
     - 44,507
     - 25.6 ns
   * - 25
     - 49,639
     - 40.0 ns
   * - 26
     - 50,572
     - 41.6 ns

We build with 25. The counts come from the netlist after scan stitching
(``scripts/count_cells``), macros included and taps and end caps left out, on the RTL of the
commit that set the depth.

The planned size is now 35,992 instances after scan insertion, the count of release 1.3 (same
tool and rules). Clock gates replaced about 13,000 enable multiplexers, one in front of every
register that loads only on an enable, so the same RTL at depth 25 fell from 49,639 to 35,992
instances. That is a change of implementation, not of function, so ``DESKEW_DEPTH`` stays at 25:
it is set by the 40 ns of lane skew that the deskew absorbs at the standard grade's 1.6 ns a word,
and no report has given a functional reason to change it. Release 1.4 counts 36,075 (run 022), the 83 more being clock
gate clones and buffers of its own placement. The design is neither padded nor cut to reach a
count.

Transmit FIFO fill in training mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot freed by the transmit side returns to the distributor through both pointer synchronizers
in up to 10.9 ns, or 6.8 words. The fill is therefore capped at eight beats, counting training
beats still in the trainer and distributor: fewer would starve the lanes, more would lengthen the
training response.

Training response
~~~~~~~~~~~~~~~~~

A feedback word at the pins of the latest lane must leave the transmit pins as the first adapted
training word within 36 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time (ns)
   * - Input register and elastic buffer write, two ``rx_clk`` cycles
     - 3.2
   * - Write pointer synchronizer, up to three core cycles
     - 2.7
   * - Buffer read, deskew, alignment, feedback decode, adapt and distributor, eleven core
       cycles
     - 9.8
   * - Transmit FIFO write and its pointer register, two core cycles
     - 1.8
   * - Seven beats ahead drain while the write pointer crosses (4.8 ns), the longer counts
     - 11.2
   * - FIFO read and output register, two ``tx_clk`` cycles
     - 3.2
   * - Total
     - 31.9

The testbench measures the response with the clocks at random phases and reports the worst case:
25.9 ns in run 008.

Floorplan
---------

The block is a strip with an aspect ratio of 4:1, long side east to west, between the PHY to the
south and the tester fabric to the north. The macros take 5,403 um\ :sup:`2`. At 52% starting
utilization with about 7,700 um\ :sup:`2` of cells, the core needs about 25,200 um\ :sup:`2`,
that is about 320 x 80 um.

Release 1.4 is a derivative on a smaller outline, sized for the gated netlist of release 1.3.
Clock gates took about 13,000 enable multiplexers out of that netlist, so release 1.2's core of
24,176 um\ :sup:`2` started it at only 47.4%. The new outline is derived once from release
1.3's synthesized netlist, as ``scripts/slvt_share`` counts the start: 6,059.5 um\ :sup:`2` of
cells and 5,403.9 um\ :sup:`2` of macros, 11,463.4 um\ :sup:`2` in all, which at 52% needs a
core of 22,045 um\ :sup:`2`.

The core is a whole number of rows (0.27 um) and sites (0.054 um), with the same 2.16 um margin
on each side, and the die must be exactly 4:1. A core of n rows and m sites gives a die of
(0.054 m + 4.32) x (0.27 n + 4.32) um, so 4:1 holds exactly when m = 20 n + 240. The start is
then 52.4% at 268 rows, 52.0% at 269 and 51.6% at 270. We take 270 rows, because with an even
n the die width is a whole number of M5 and M9 pitches (0.048 and 0.080 um), so that engines
stepped along the chip at the block's width keep their pins and supply straps on the chip's
tracks. At 269 rows the width would be 6,412.5 M5 pitches. The core is then 5,640 sites by
270 rows, 304.56 x 72.90 um = 22,202.4 um\ :sup:`2`, and the netlist starts at
11,463.4 / 22,202.4 = 51.6% of it. The die is 308.88 x 77.22 um, 23,851.7 um\ :sup:`2`, which is
2,043.5 um\ :sup:`2` (7.9%) less than release 1.2's 321.84 x 80.46 um and within the
specification's 25,940 um\ :sup:`2`. The numbers stand in the flow settings, and the outline is
frozen for this derivative.

The starting utilization counts the synthesized netlist only. The placed block adds tap cells,
spare cells, the scan flops' larger area, clock gate clones and repair buffers, so it starts
legal placement at about 59% of the core (run 022).

The outline of releases 1.0 to 1.3 came from the synthesized area of run 008 (about
12,600 um\ :sup:`2` of cells and macros with the enable multiplexers), and release 1.4 keeps their
floorplan. The same queries place the same regions on the smaller core, only closer together: the
body pairs and descriptor macros flush with the north-west corner, the pattern pair flush with
the north-east corner, and the transmit FIFO pair centred on the south edge. Each macro's origin
is snapped down to the 2.16 um grid of rows and M4 tracks, so the body and pattern macros now
stand at y = 32.40 um (release 1.3: 34.56 um), and the band below them for the ``expander``, the
wrapper registers and the lane logic is 29.2 um high inside the halos, against 31.3 um before. The pin
channels between facing macros stay 10.8 um wide, which holds the wrapper registers and the
escape routing of about 140 pins a side, and the body reads leave each channel at its south end
into that band.

.. list-table:: Macros on the release 1.4 outline (lower-left corners on the 2.16 um grid)
   :header-rows: 1
   :widths: 28 12 30 30

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - ``u_body_ram0`` to ``u_body_ram3``
     - MY, R0, MY, R0
     - 2.16, 29.70, 48.55, 76.09
     - 32.40 to 74.40
   * - ``u_desc_ram0``, ``u_desc_ram1``
     - MY
     - 94.99 to 111.71
     - 51.84 to 73.44, 28.08 to 49.68
   * - ``u_pattern_ram0``, ``u_pattern_ram1``
     - MY, R0
     - 262.49, 289.98
     - 32.40 to 74.40
   * - ``u_tx_fifo0``, ``u_tx_fifo1``
     - MY, R0
     - 140.67, 159.84
     - 2.16 to 30.16

The descriptor macros stand one above the other, flush with the top of the body macros' band,
with their pins on the east edge toward the centre. Between them and the transmit FIFO pair the
core stays open for 29.0 um in x, where the ``expander``'s data passes to the ``distributor``.
The host pins run from x = 126.0 um to 167.5 um, clear of both macro groups (the descriptor halo
ends at 112.8 um and the pattern halo starts at 261.4 um).

.. list-table:: Pins on the release 1.4 outline
   :header-rows: 1
   :widths: 16 34 25 25

   * - Edge
     - Pins
     - Pitch
     - Release 1.3
   * - North
     - Host streams on M5, centred on ``core_clk``
     - 0.192 um
     - 0.192 um
   * - South
     - Lane bundles on M5, ``tx_clk`` and ``tx_rst_n`` mid-south
     - 0.96 um
     - 0.96 um
   * - West
     - ``scan_en``, ``scan_mode`` and ``scan_in`` on M4, below the body macros
     - 1.60 um on average, each pin on an M4 track
     - 1.776 um
   * - East
     - ``scan_out`` on M4, below the pattern macros
     - 1.60 um on average, each pin on an M4 track
     - 1.776 um

The rule is unchanged. Host pins stand four M5 pitches apart (0.192 um) between the north macros,
and never closer than three (0.144 um). Each lane bundle is spread over a quarter of the south
edge outside the FIFO macros at no more than 0.96 um. The scan pins share the height below the
north macros, 28.74 um inside the halos, at no more than 1.92 um, which gives 28.74 / 18 =
1.60 um on the west edge. The host and lane pitches stay where they were, because their rooms
still exceed what the rule asks for, and the bundles only move closer to the centre. The pin order
(``constraints/pin_order.txt``) is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - North edge, centre
     - Host pins, ``core_clk`` entry, ``ingress``, ``status``
   * - North band, west of centre
     - Descriptor and body macros with their pins facing a logic channel, the ``expander``
       below them
   * - North band, east of centre
     - Pattern macros, the ``trainer`` below them
   * - South edge, centre
     - ``tx_clk`` entry, the transmit FIFO macros, ``distributor``, ``tx_lane``, ``rx_check``
   * - South edge, along the strip
     - Each lane's bundle, with its ``rx_lane`` and ``deskew`` lane directly above it and its
       transmit output registers

Lane bundles sit on the south edge in the PHY's lane order, lane 0 at the west end, and the pin
order file records it for the integrator. Macros keep R0 or MY, so their M4 pins stay on a
vertical edge facing the logic that they serve. Signal routing uses M1 to M7.

The core clock is the known risk: a single tree from mid-north must reach all four elastic
buffers and deskew lanes along the strip within 350 ps. On the smaller outline the strip is 14 um
shorter, so the trunk's ends come closer to ``core_clk``, but the same registers and gates sit in
a band 2 um lower and the trees below the taps are denser. Release 1.3's tree had 308.2 ps of
insertion and 40.7 ps of skew at SS (run 020), against the limits of 350 ps and 80 ps.

The power grid uses followpin rails on M1 and M2, straps on M5 and M6 every 5.4 um, M7 straps
every 21.6 um, and M8 and M9 straps every 10.8 um, with denser M5 straps over the macros that
reach their M4 supply pins. The pitches are the ones that took release 1.2's static drop under
3%, and the grid is generated afresh on the new core, so every strap count follows the outline
(the M9 straps, which carry the block pins, go from 29 for VDD and 30 for VSS to 28 and 29). The same current now
flows in a core 8% smaller through one strap fewer on each net, so the drop was expected a little
above release 1.3's 1.67%. It is 1.89% on VDD and 1.69% on VSS (run 022), against 3%.

Clock gating
------------

Release 1.3 gates the clock of every SRAM and of most registers with the kit's integrated clock
gate (``ICGx*``), a latch on the enable that is open while the clock is low and an AND with the
clock. A gated register or macro sees a rising edge only in a cycle in which its enable was high
at the end of the low phase before it, so it draws no clock power while it holds.

The gates come from two places:

============================  =====================================================  ==========================
Gate                          Enable                                                 Made by
============================  =====================================================  ==========================
SRAM clock pins (12 gates)    the macro's registered request (``req_q``), and for    ``clock_gate`` in each
                              the transmit FIFO the registered write enable on       memory wrapper
                              ``core_clk`` and the registered read enable on
                              ``tx_clk``
Register banks                the bank's load condition (``rst`` or its enable),     synthesis, from banks of
                              as synthesis finds it in the RTL                       at least 8 bits
============================  =====================================================  ==========================

Each memory macro has a gate of its own, so that the gate sits at the macro's clock pin. The
enable is the same flop that drives the macro's chip enable, so the macro sees exactly the edges
in which it reads or writes, and its read data stays at the last read while its clock is off.
The wrapper's output register loads only one cycle after a read, so nothing downstream sees the
difference. The wrapper's input registers load only with a request, which holds the macro's
address and data pins still between accesses.

Synthesis turns every register enable of at least 8 bits into a gate that drives at most 32
flops. A register with a synchronous reset loads on ``rst`` as well as on its enable, so the
reset holds its gate open and every gated register still sees the clock edges that reset it.
Registers without an enable (those that load every cycle) stay on the free clock, and so do the
registers on port paths (the host input and output registers of ``ingress`` and ``status`` and
the transmit lane registers), because the port budgets count from the mean clock arrival at
those registers and a mix of gated and free ones would spread it.

Test enable
~~~~~~~~~~~

Every gate takes ``scan_en`` as its test enable. While the chains shift, ``scan_en`` is high and
every gate passes every edge, so each flop shifts and each SRAM is clocked as before. During
capture (``scan_en`` low) the gates follow their functional enables, so the enable logic itself
is tested by the capture cycle. ``scan_mode`` stays unread. Synthesis ties the test enable of the
gates it makes low, and the scan stage of the layout joins them to ``scan_en`` and its buffer
tree.

Gates in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~

A gate drives its registers directly, with no tree behind it, in place of a leaf buffer. Its clock
pin is a sink of the tree below a ``core_clk`` tap (or of a lane clock's tree), and the tree
builder balances the time behind each gate against the free registers. After global placement,
a gate whose registers are spread over more than 20 um (half the perimeter of their box) is
split, each part gets a copy of the gate, and every gate moves to the middle of its registers'
clock pins, an SRAM's gate to the macro's pin. The placer tends to leave a gate near its clock
port: one stood 80 um from the transmit FIFO's read registers that it drives, which saw 87 ps of
clock slew at TT. After the first tree each gate is sized, from ``ICGx4`` up to ``ICGx8DC``, until
its registers' clock slew is at most 45 ps at SS, and the trees are then built again on the final
sizes. A small tree behind the slowest gates was tried and dropped: the builder did not balance
it, and ``core_clk`` came out at 360 ps of insertion and 98 ps of skew.

Legal placement can move a register far from where global placement had it, out from over a
macro into the next pin channel, so the split and the move are made once more on legal places
before the tree. On the first layout of release 1.4 a clone whose registers had been split
between two channels stood 25.8 um from them, and its tap's tree set every tap's latency: the
``core_clk`` insertion was 338.4 ps at SS, and 301.1 ps with the second split (run 022).

We chose the 20 um split over 30 um from two layouts: at 30 um there are 626 gates, but 129 of
them need ``ICGx8DC`` and eight gate clock pins on ``rx_clk1`` saw 76 ps at SS; at 20 um there are
949 gates, mostly ``ICGx4``, and no clock pin sees more than 60 ps at SS. The block then draws
47.4 mW on the workload, against 46.6 mW for the first layout with 626 gates (runs 017 and 018).

Timing of the enables
~~~~~~~~~~~~~~~~~~~~~

The enable must settle before the rising edge at the gate's clock pin (the gate's setup check)
and hold until it (the latch closes on that edge). The gate's clock pin sits one gate delay
before its registers, and the gate's own setup is longer than a flop's: at SS about 67 ps for
``ICGx4`` and ``ICGx5`` against 58 to 65 ps for the scan flops, and about 115 ps for the larger
``DC`` sizes. An enable on ``core_clk`` therefore has about 888.9 - 26.7 - 40 - 67 = 755 ps from
its launch, or about 700 ps behind a ``DC`` gate, where a register's D input has about 800 ps.
Synthesis times the enables against its own estimate of the gate, and the layout repairs setup
and hold after the gates have their final sizes, so the enable paths are repaired like every
other path. Both checks are timed in both modes at SS and FF by the layout's timer and by the
sign-off, and each run record gives the worst enable slack.

The kit's Liberty views condition the gate's falling clock arc on ``ENA | SE``. The open-source
timer then disables the gate's default arc wherever that is held at 1, so with ``scan_en`` held
high in ``shift`` mode no rising edge would pass any gate and every gated register would go
untimed. The layout and the project's timing scripts therefore read copies of the sequential views
without that one condition (``scripts/gate_liberty``), so that they time the gated registers in
``shift`` as the sign-off does.

Power
-----

Release 1.2 (run 016, commit f822f23) draws 83.6 mW at TT on the sign-off's workload. The
sign-off sums the power of every instance of the routed netlist, with extracted parasitics and
the activity of a simulation of that netlist, to 68.6 mW, and adds the specification's 1.5 mW
for each of the ten SRAMs. The figure and the target below both include those 15 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Almost all of it is spent on clock edges. The SRAMs draw 33.7 mW of internal power, and their
Liberty views charge 1.345 pJ for both edges of every clock pin whether the macro is accessed or
not. A single-port macro therefore costs 3.0 mW on ``core_clk`` even when it is idle, and a
transmit FIFO macro costs 4.7 mW on its two clocks. The register clock pins take 16.7 mW and the
clock tree 9.0 mW, of which 4.2 mW is the switching of the leaf nets at the register clock pins.
Together that is 59.4 mW, or 87% of the instance sum. The data itself costs only 1.9 mW in the
registers and 5.8 mW in the combinational logic. Leakage is 1.3 mW, and all but 0.02 mW of it
comes from the SRAM views.

Most of the register clock power sits in a few wide banks that seldom load. The status queue
(``u_status.entry_q``), the four deskew stores, the expander's output store and the trainer's
queue hold 5,508 flops and take 9.2 mW of clock power, yet each of their words loads in less than
9% of the cycles. Among the units, ``u_rx_check`` (3.6 mW), ``u_expander`` (3.4 mW) and the four
deskew lanes (6.4 mW together) lead, and the trainer draws 1.2 mW although it does nothing in
this workload.

What the workload exercises
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload is the testbench's run ``+test=workload +seed=1`` at the core period of 0.88889 ns,
21.1 us of sustained packet traffic each way. After one bring-up the host streams templates, the
transmit lanes carry 5.000 beats in nine core cycles and the return lanes 5.001. The sign-off
configuration sets no power window, so the sign-off takes the whole run, and our activity table
takes the whole run after the last reset is released (48.9 ns). The body SRAMs are accessed in
35% of the core cycles (12% writes), the descriptor SRAMs in 2%, and the transmit FIFO is written
in 56% of the core cycles and read in 99.8% of the ``tx_clk`` cycles.

Training never runs. The pattern SRAMs see no access, the trainer's registers hold still, and the
configuration registers load only at bring-up. The 83.6 mW are therefore the power of the block
while it moves packets and must not be read as its power in training, when the pattern SRAMs are
read (in 38% of the core cycles of the testbench's training run) and the trainer runs.

Gating plan
~~~~~~~~~~~

Release 1.3 recovers power with clock gates, in four steps named P1 to P4 so that commits and
run records can cite them. The savings come from the tables at the end of this section, at TT on
the same workload, and each already pays for its own clock gates. The kit's ``ICGx1`` clocked at
1.125 GHz and driving 32 flops draws 1.19 uW with its enable high and 0.78 uW with it low at TT
(the timer's power report on a small test netlist), so we count 1.06 fJ per cycle for each
gate.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Row
     - Change
     - Expected saving (mW)
   * - P1
     - Each SRAM clock pin gets its own kit clock gate in the memory wrapper, enabled by that
       macro's access flop, with ``scan_en`` as the test enable. The transmit FIFO macros gate
       both their write clock (core) and their read clock (tx).
     - 22.5
   * - P2
     - The wrappers' address, write data and write enable registers load only with an access
       instead of in every cycle.
     - 0.8
   * - P3
     - Register banks with an enable get clock gates inferred by synthesis, for banks of at
       least eight flops, each gate driving at most 32 flops directly with no tree behind it.
       The registers on port paths stay free (Clock gating below).
     - 12.8
   * - P4
     - The banks listed below, which load in nearly every cycle but whose value is used only
       with a valid, would get an enable in the RTL. Not done, see below.
     - 0.25
   * - Sum
     - P1 to P3: on the sign-off's workload the block would draw about 47.2 mW.
     - 36.4

P1 gives 7.8 mW on the body SRAMs, 5.9 mW on the descriptor SRAMs, 6.1 mW on the pattern SRAMs
and 2.7 mW on the transmit FIFO, almost all of it on the write clock, because the read side
reads in every ``tx_clk`` cycle. An SRAM's internal power is almost all clock-pin energy, so
each saving is close to its idle share. The pattern SRAMs save their 6.1 mW only while training
is off. P1 rests entirely on the SRAMs' typical-only views and their flat clock-pin energy, so
it is an estimate, and so are the sum and the margin below.

P2 saves little, because its registers hold only 681 flops, but in release 1.2 the pattern and
descriptor write data registers clock in every cycle for SRAMs that are almost never written.
The saving is the table of the SRAM wrappers' registers summed over the address, write data and
write enable registers.

For P3 we take a minimum of eight flops. An ``ICGx1`` costs about as much as the clock pin of one
flop (1.21 fJ per cycle), but the gates that the layout places are larger (``ICGx4`` and up, for
the clock slew of up to 32 registers), draw up to 3.8 times that, and each adds a 2 to 6 fF clock
pin to the tree. The width table shows what the minimum decides. Banks of one flop would save
0.009 mW of their 0.083 mW, and banks of two or three 0.068 mW of 0.104 mW. From four flops up
every class saves more than half of its clock power, and the 149 banks would need 510 gates;
from eight flops up they need 67 gates fewer and give up 0.25 mW, which the larger gates would
eat anyway. Seven banks carry 8.8 mW of the 13.1 mW. These are the status queue, the four deskew
stores, the expander's output store and the trainer's queue.

The P4 banks are the ones without an enable that load a new value in nearly every cycle, while
the logic that reads them uses the value only when a valid is high. The valid's share of high
cycles comes from the sign-off's activity. Together they would save 0.25 mW, under 0.5% of the
block, so P4 was left out: P1 to P3 meet the target with a wide margin, and an RTL change after
freeze would need its own tests for a gain below the figures' own uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 30 10 12

   * - Bank
     - Flops
     - Loads
     - Read only with
     - Valid high
     - Saving (mW)
   * - ``u_rx_check.arrive_word``
     - 136
     - 90.7%
     - ``arrive_valid`` of its lane
     - 53%
     - 0.10
   * - ``u_expander.beat_body``
     - 128
     - 88.1%
     - ``beat_valid``
     - 53%
     - 0.10
   * - ``u_expander.beat_term``
     - 16
     - 82.4%
     - ``beat_valid`` on a payload beat
     - 53%
     - 0.01
   * - ``u_rx_check.event_1``, ``event_2``, ``event_3``
     - 30
     - 85.2%
     - ``event_valid_1`` to ``event_valid_3``
     - 0%
     - 0.05

Other banks also load in nearly every cycle, but their values are used in every cycle. These are
the return lanes' pin registers, which the elastic buffers write at every ``rx_clkN`` edge, the
transmit lanes' output registers, the pointer synchronizers, and ``u_rx_check.arrivals``, which
the deskew window compares in every cycle. A second group has no enable either and is read only
with a valid, but its values change less often. ``u_distributor.txf_wdata`` (128 flops, read
with a FIFO write in 55% of the cycles) and the status input registers ``rx_data_q``,
``trn_data_q`` and ``host_data_q`` (176 flops, valid in at most 2% of the cycles) would save
another 0.38 mW with an enable.

Every saving is an upper bound. A load in our activity table is an edge at which the bank takes a
new value, and an enable can also be high in an edge where the value stays the same. The gates'
enable logic and the rebuilt clock tree are not counted either.

Target
~~~~~~

On the sign-off's workload ``power_mw`` must be at most 62.7 mW, 25% below release 1.2's
83.6 mW. Both figures include the 15 mW that the specification adds for the SRAMs. That asks
for 20.9 mW. P1 alone is expected to give 22.5 mW, which leaves a margin of only 1.6 mW against
bounds that are optimistic, so P3 is part of the plan and P1 with P3 give 35.3 mW. The target
is the block's own on this workload and stands as a goal on ``power_mw`` in the sign-off
configuration.

Leakage
~~~~~~~

The sign-off reports leakage at TT. At SS the standard cells leak 9.4 times as much, but the
SRAM views dominate and are typical only, so their 1.289 mW stands at both corners and the SS
total is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Corner
     - Standard cells (mW)
     - SRAMs (mW)
     - Total (mW)
   * - TT, the sign-off's figure
     - 0.019
     - 1.289
     - 1.308
   * - SS
     - 0.176
     - 1.289
     - 1.465

We computed the SS figure with OpenSTA's ``sta`` on the routed netlist of run 016. It read the
kit's SS Liberty of the AO, INVBUF, OA, SEQ and SIMPLE cells in the RVT, LVT and SLVT flavours
and the three SRAM views, took the sign-off's activity, and reported with ``report_power``. The
activity matters a little because a cell's leakage depends on the state of its inputs, and
without it the cells give 0.166 mW. The same script at TT gives 1.308 mW, the sign-off's figure.

Release 1.3 on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 draws 47.4 mW on the same workload (run 020), 43% below release 1.2 and 15.3 mW
under the target. Release 1.4, the same netlist on the smaller outline, draws 47.3 mW (run 023),
every class within 0.15 mW of release 1.3's. The SRAMs, the register clock pins and the clock tree all fell, the first two
by far:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class, instance power at TT (mW)
     - Release 1.2 (run 016)
     - Release 1.3 (run 020)
     - Saved
     - Row
   * - SRAMs
     - 35.19
     - 12.64
     - 22.55
     - P1
   * - Register clock pins
     - 16.69
     - 5.31
     - 11.38
     - P2, P3
   * - Clock tree, with the 949 clock gates (1.34 mW)
     - 9.01
     - 7.29
     - 1.72
     - P1, P3
   * - Register data
     - 1.87
     - 3.23
     - -1.36
     - P3
   * - Combinational logic
     - 5.80
     - 3.98
     - 1.82
     - P3
   * - Sum over the instances
     - 68.55
     - 32.45
     - 36.10
     -
   * - ``power_mw``, with the 15 mW for the SRAMs
     - 83.55
     - 47.45
     - 36.10
     -

P1 came out as planned (22.6 mW against 22.5): a body SRAM now draws 1.2 mW, a descriptor SRAM
0.2 mW, a pattern SRAM 0.13 mW (its leakage), and a transmit FIFO macro 3.6 mW, since its read
side still reads in every ``tx_clk`` cycle. P2 and P3 together took 11.4 mW off the register
clock pins, against 13.6 mW planned, because the registers on port paths stayed free and the
larger gates cost more than ``ICGx1``. The register data line grew because the split between a
flop's clock and data power (the tables' method) charges a gated flop's internal power in the
cycles with an edge to its data; the sum over the registers fell from 18.56 to 8.54 mW. The
combinational logic fell with the 13,000 enable multiplexers that the gates replaced. The 348
spare cells draw 0.09 mW, the leakage of their tie cells and the clock pins of their flops.

Leakage barely moved: 1.306 mW at TT and 1.451 mW at SS (standard cells 0.017 and 0.162 mW),
against 1.308 and 1.465 mW, with the SRAM views' 1.289 mW in both. ``scripts/corner_leakage.tcl``
gives both corners from the routed netlist and the sign-off's activity.

In the testbench's training run (``signoff/training_power.toml`` on the layout of run 020) the
block draws 41.0 mW. That run brings the block up, plays patterns and answers feedback, so it is
a mix of phases and not the power of sustained training.

Tables
~~~~~~

The tables are generated by ``scripts/power_tables`` from the sign-off output of run 016 and the
activity table that ``scripts/workload_activity`` writes from a Verilator trace of the RTL of
f822f23 in the workload run.

.. include:: power_tables.rst

The same tables for release 1.3 come from the sign-off output of run 020 and a trace of its RTL,
with the kit's cell models for the gates.

.. include:: power_tables_release_1_3.rst

Speed grade
-----------

The block's next grade serves testers of faster devices. It runs every clock 10% faster, keeps
the 9:5 ratio between the core and the lanes, and is laid out again on release 1.4's die, ports
and pin shapes. Because all six clocks scale by the same factor, the order of clock edges in any
run is that of the standard grade, and every figure that the specification gives in cycles or
words is unchanged. This section plans the grade from release 1.4's routed database, and its
last subsection, As built, says where the build went another way.

Clocks and targets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - Standard grade
     - 1.25 GHz grade
     - Setup uncertainty
   * - ``core_clk``
     - 888.89 ps (1.125 GHz)
     - 800.0 ps (1.25 GHz)
     - 26.7 ps
   * - ``tx_clk``
     - 1600.0 ps (625 MHz)
     - 1440.0 ps (694.44 MHz)
     - 48 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - 1599.52 ps
     - 1439.57 ps (694.44 MHz + 300 ppm)
     - 48 ps

The uncertainties stay at the limits' floors, which lie above 3% of the new periods (24.0 ps and
43.2 ps). Everything else stays as the standard grade has it: 8 ps of hold uncertainty, 5% on-chip
variation (10% on the SRAMs), the port budgets (400 ps in and out on the host streams, 640 ps on
the transmit lanes out and on the return lanes in), 700 ps on the reset pins and on every Gray
pointer bus with 120 ps of spread, 80 ps of skew and 350 ps of insertion on every clock, SLVT at
most 35% of the cells, static drop at most 3% a rail with each SRAM taken at 1.5 mW, power at
most 62.7 mW at TT on the workload run at the grade's clocks, the die area goal, release 1.4's
pins, a start within one point of 52%, and scan shift at 200 MHz on every clock pin.

Some figures of this plan are fixed in words and so shrink in time. ``DESKEW_DEPTH`` stays at
25 words, which absorb 36.0 ns of lane skew at 1.44 ns a word instead of 40.0 ns. The interface
document specifies the window in words, the ``ID`` register reports it, and the testbench checks
it in words, so the grade changes none of them. A device whose lanes are skewed by more than 36 ns
(26 words) is lost at the grade and needs the standard grade. Keeping 40 ns would take 28 words,
about 1,300 more instances at the gated netlist's 440 or so a word, and the testbench's depth
with them. The grade's integration notes give its window in ns.

The timeouts and the FIFO restart bound, which are counted in cycles, are 10% shorter in time. The transmit FIFO's training cap of eight beats is unchanged, because the
pointer round trip that sets it is 6.8 words at both grades. The training response, whose budget
above is 31.9 ns, takes 28.7 ns at the grade, 29.5 ns with the trainer's extra cycle below, and
the testbench measures 23.3 ns there on release 1.4's RTL (run 026), against 36 ns. At the
standard grade the extra cycle takes the budget to 32.8 ns.

Census of release 1.4 at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make census`` times release 1.4's routed database with the router's extraction at both
grades, in both modes, at SS and FF, one corner a session. At the standard grade it reproduces
the final report (+35.6 ps of setup at SS). At the grade (run 025):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Mode and corner
     - Setup failing
     - Setup TNS, worst
     - Hold failing
     - Hold worst
   * - ``func`` SS
     - 151 endpoints
     - -3,996 ps, -53.3 ps
     - 0
     - +25.2 ps
   * - ``func`` FF
     - 0
     - 0, +133.7 ps
     - 0
     - +7.5 ps
   * - ``shift`` SS and FF
     - 0
     - 0, +412.4 ps
     - 0
     - +7.5 ps

Every failure is a ``core_clk`` path at SS. The lane clocks keep at least +342.7 ps, the
crossings +412.4 ps against their 700 ps bounds, and the shift mode is untouched because its
periods do not change. Another 153 endpoints lie between 0 and +25 ps. Hold does not depend on
the period, and its 36 endpoints under +10 ps at FF are all ``s_axis_tdata`` and ``s_axis_tkeep``
bits into ingress registers, which pass no logic.

The failing endpoints fall into twelve classes by launching and capturing unit. Logic levels
count cells other than buffers and inverters on each class's paths, and the clock columns give
the arrival at the launching and capturing register of the worst path, counted from the ideal
edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 9 10 13 34

   * - Launch to capture
     - Ends
     - Worst (ps)
     - Logic levels
     - Clock launch / capture (ps)
     - Paths
   * - ``u_ingress`` to ``u_ingress``
     - 15
     - -53.3
     - 12 to 21
     - 301.2 / 254.7
     - The 32-bit counters ``rx_good_q``, ``rx_bad_q`` and ``tx_packets_q`` into themselves, and
       ``drain_timeout_q`` through the wait compare into ``cfg_q``
   * - ``u_deskew`` to ``u_deskew``
     - 2
     - -49.6
     - 9 to 13
     - 276.1 / 236.1
     - ``stored`` and ``word_valid`` into ``in_ready``
   * - ``u_expander`` to ``u_expander``
     - 21
     - -48.2
     - 10 to 12
     - 295.6 / 255.0
     - ``slot_bank`` and ``slot_tail`` through the body select and the CRC data rows into
       ``beat_term``, and ``beat_tail`` into ``pkt_data``
   * - ``m_axis_tready`` to ``u_status``
     - 67
     - -46.9
     - 6 to 11
     - 295.2 / 242.1
     - The record take into ``out_data_q`` (64), ``count_q`` and ``credit_q``
   * - ``u_rx_check`` to ``u_rx_check``
     - 18
     - -46.7
     - 8 to 11
     - 297.0 / 252.2
     - ``beat`` through two padding steps into ``check`` (13), and the queue's frame decode into
       ``dsk_flush``, ``slip_ready`` and ``fb_valid``
   * - ``s_axis_tdata`` to ``u_ingress``
     - 2
     - -44.7
     - 5 to 7
     - 295.2 / 242.8
     - The packet type into ``ready_q`` and ``head_config_q``
   * - ``u_trainer`` to ``u_trainer``
     - 18
     - -42.8
     - 10 to 13
     - 286.6 / 247.3
     - ``eq_q`` through the adaptation into ``eq_q``, ``out_high_q`` and ``rec_eq_q``
   * - ``u_distributor`` to ``u_distributor``
     - 1
     - -38.4
     - 18
     - 284.3 / 241.7
     - The synchronized read pointer (``stage2_q``) through Gray decode and fill compare into
       ``idle_ok``
   * - ``u_rx_check`` to ``u_deskew``
     - 1
     - -26.9
     - 12
     - 281.3 / 240.2
     - ``dsk_flush`` across the strip into a lane's ``in_ready``
   * - ``u_status`` to clock gates
     - 3
     - -16.7
     - 6 to 7
     - 286.3 / 214.5
     - ``count_q`` into the enables of the status queue's gates
   * - ``u_ingress`` to clock gates
     - 2
     - -12.6
     - 9
     - 293.6 / 215.1
     - ``beats_left_q`` into the enables of the ingress gates
   * - ``u_rx_lane`` to ``u_rx_lane``
     - 1
     - -1.9
     - 11
     - 276.6 / 236.2
     - The FIFO phase (``phase_q``) into ``settled_q``

Two causes run through the table. Every failing path captures on a register whose clock arrives
38 to 65 ps before its launching register's, 40 to 53 ps in the median of each class, and 72 to
78 ps at a clock gate, whose clock pin sits ahead of its own delay. That is ``core_clk``'s 47.4 ps
of skew (run 024, sign-off extraction), taken in the worst direction and widened by the 5%
derate on the clock paths, and it costs each class about as much as it misses by. On top of it, a few places put 10 to 21
levels of logic in one cycle: a ripple-like 32-bit increment, a two-step CRC adjustment, and a
select or compare ahead of a wide XOR tree. Two host inputs reach logic before their first
register (integration notes, Timing at the boundary). ``m_axis_tready`` passes eleven logic
cells into the credit count, and ``s_axis_tdata`` seven into ``ready_q``. Their capturing
registers are clocked 52 ps before the mean arrival that the port budget counts from, so the
400 ps budget loses that much inside the block.

Fixes by class
~~~~~~~~~~~~~~

Each class is fixed at its cause, in this order: RTL where the logic is deep, the clock tree
where a capture clock arrives early, and cell choice last. Every RTL fix is sized to close its
class with the skew as it is today, so that the balance below is margin and not a condition.

RTL. None of these changes alters what any port sees, the throughput or the training response,
except where stated.

* The 32-bit counters of ``u_ingress`` become two 16-bit halves. A registered flag, set when the
  low half's next value is all ones, lets the high half count on the next pulse, so every read
  still returns the exact count. Each counter takes one registered pulse a cycle at most, which
  makes the flag exact. Each increment is then about 10 levels.
* ``drain_timeout_q`` against the wait count becomes a registered compare of the count's next
  value, so ``cfg_q`` sees one flag.
* ``in_ready`` of each deskew lane comes from two registered occupancy flags (below the depth,
  and below the depth less one) selected by the take, instead of an add and compare.
* The expander forms ``beat_term`` a stage later, from the registered body beat, and keeps the
  last beat's byte count (``beat_tail``) as one-hot flags, so that each row of the CRC unwinding is
  an OR of flags instead of a 4-bit decode ahead of ``pkt_data``. The CRC state update stays a
  one-cycle loop over the state alone, as the specification fixes it. Packets leave one core
  cycle later, which changes neither their order nor the rate.
* ``u_rx_check`` applies the received CRC's padding steps one a cycle (8, then 4, then 2 and 1
  bytes), so receive reports come one core cycle later, inside the 120 ns that the testbench
  allows. Lane events and the counts of invalid feedback frames share that pipe and move with
  them. The frame decode that sets ``dsk_flush``, ``slip_ready`` and ``fb_valid`` moves to the
  queue's entry, where each word is decoded once as it is written.
* ``u_status`` computes its next state for both values of ``m_axis_tready`` from registers alone,
  the enables of its clock gates included, and the port selects between them. The port then
  reaches one multiplexer level and a buffer tree to about 80 registers. No register slice is put
  on either host stream. On ``s_axis`` a slice would accept a beat in the cycle after a
  configuration packet, where the interface document requires ``s_axis_tready`` low, and on
  ``m_axis`` its output register would still need ``m_axis_tready``, or it would hold a
  seventeenth record outside the credit count, which reserves the last entry for an
  acknowledgement.
* ``u_ingress`` computes ``ready_q`` and ``head_config_q`` for a configuration beat and for any
  other beat from registers, and selects with ``s_axis_tvalid``, its state and the compare of
  ``s_axis_tdata[127:120]`` with the configuration type. That is about four levels from the port,
  and ``s_axis_tready`` still falls in the cycle after a configuration packet is taken.
* The trainer takes a feedback frame in two cycles. The first registers the frame's compare with
  ``eq_q`` and each lane's stepped setting, saturated at ``EQ_MAX`` and zero, and the second
  applies them. The events keep the interface document's order over the held frame: a clear of
  ``TRAIN_MODE``, a STOP or a START in the second cycle wins over it, as over a frame in the same
  cycle today, and the feedback timer does not expire while a frame is held, since a frame applied
  in the cycle in which the timer expires wins. A feedback frame takes two lane words on each lane
  (its marker and one word), at least three core cycles, so a second frame cannot arrive while one
  is held. This adds one core cycle (0.8 ns) to the training response.
* The distributor keeps its idle decision exact. The Gray decode of the synchronized read
  pointer becomes a prefix XOR, and the write side's share of the compare (the write pointer less
  ``IDLE_LEVEL``) is registered from the write pointer's next value, so ``stage2_q`` passes only
  the decode and one compare. The training cap's compare is unchanged.
* ``dsk_flush`` is registered once per lane, beside each deskew.
* The enables of the ingress clock gates come straight from registers that hold each enable one
  cycle ahead, computed from the previous cycle's state. The other gates take the load condition
  as synthesis finds it in the RTL (Clock gating). Apart from the status and ingress gates, every
  enable keeps more than +25 ps at the grade (run 025).

Every change gets a test before the layout: the counters across 0xFFFF (unit bench of the
ingress), ``in_ready`` at every occupancy and take (deskew), the CRC beat for every byte count
(expander, against the model), the padding steps for every pad (receive check), the trainer's
held frame against START, STOP, a ``TRAIN_MODE`` clear and an expiring timer in the hold cycle
(trainer), ``IDLE_LEVEL`` at 1 and 8 in the workload (idle beats and no underflow), and both host
streams at every cycle of a configuration packet under random ``m_axis_tready``. The top-level
testbench runs at both grades' clocks on the changed RTL.

Clock tree. The ``core_clk`` tree is balanced to 20 ps of skew at SS instead of 47.4 ps, by
delaying the early branches to the latest one after the tree is built and before timing repair.
The balance is taken at the registers behind each gate, not at the gates' own clock pins, which
lead their registers by the gate's delay. The latest arrival, 301 ps today, stays under 350 ps.
The paths' skews include up to 18 ps of derate on the clock paths, which the balance does not
remove, so it gives back 10 to 25 ps a class and 10 to 15 ps at the gates, and the host input
registers move to the mean arrival that their budgets count from. Their hold at FF, now +7.5 ps,
falls by the same move to about -22 ps, so hold repair will add delay cells on those 36 input
paths after their fan-out points. They pass no logic and keep about 220 to 260 ps of setup slack
at the grade after that.

Cell choice. Repair then swaps the cells of any path still short to LVT and SLVT and sizes them.
The 1,680 cells on today's paths under +25 ps, 298 of them SLVT already, bound what it may touch.
Even if all were swapped, SLVT would be 5% of about 42,000 cells, against the limit of 35%. After
the RTL changes the short host input and gate enable paths have ample slack, so SLVT goes on the
remaining register paths of 8 levels or more, whose hold slack is hundreds of ps, and more SLVT
does not threaten hold at FF.

Power, drop and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 draws 47.32 mW on the workload (run 024): the specification's 15 mW for the SRAMs,
1.31 mW of leakage at TT, and 31.01 mW of internal and switching power. At the grade every clock
runs 1/0.9 times as fast with the same activity per cycle, so the dynamic part becomes 34.46 mW.
The RTL changes add about 300 registers, most of them loading every cycle, and the balance adds
delay buffers, which we allow 1.5 mW. SLVT cells leak about 5 nW each at TT, so even 2,000 more
add 0.01 mW. The estimate is 52.3 mW against 62.7 mW. It rests on the SRAMs' typical views, as
every SRAM figure here does.

The static drop was 1.89% (VDD) and 1.69% (VSS) in run 024. If every current of the block rose by
1/0.9 and the allowance above came on top, the drop would reach 2.2% and 1.9%. The SRAMs' 1.5 mW
each does not change, so the true figure lies below, against 3%.

The crossings keep the specification's bounds, and the grade's constraints tighten them. A FIFO
side's phase must reach the partner before any pointer bit that it precedes, and the pointer
changes at the earliest one sender period after the phase: 800 ps on ``core_clk``, so a phase
wire within 700 ps would leave only 100 ps for skew and setup. The grade's constraints therefore
bound every crossing at 500 ps, which leaves 300 ps, and the worst Gray bus measures 243.3 ps
with 75.7 ps of spread (run 024). At +/-300 ppm the recovered clocks stay between 1439.57 and
1440.43 ps. The elastic buffer words settle for two core cycles (1.6 ns) before they are read,
and the synchronizers' first stages get about 740 ps to resolve on ``core_clk`` instead of 830 ps.
The FIFO restart bound of 70 cycles of the slower clock holds for any ratio from 1:2 to 2:1, which
the grade keeps, and is 100.8 ns at 1.44 ns. A clock gate's enable is checked at the gate's own
clock pin, which leads its registers by the gate's delay (about 40 ps): the enable has 800 - 26.7
- 40 - 67 = 666 ps behind an ``ICGx4`` gate.

Specification
~~~~~~~~~~~~~

The limits give each clock's longest period, so the grade's periods meet them as they stand, and
the grade's own goals (below) hold the shorter ones. When the grade is built, the interface
document gives the clocks of both grades and the deskew window in words with its time at each
grade (40.0 and 36.0 ns). The testbench sets its lane clocks from plusargs (verification
document, How the testbench works): the recovered clocks take 1.44 ns as their nominal period and
each lane its own offset within +/-300 ppm, so the workload's lanes run at 100 to 300 ppm fast and
the design check sees 1.43957 ns within its 1%.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

* The periods of both grades stand in one file of the constraints, which each mode's SDC reads
  with the grade's name. The layout and the hand-off views are built at the 1.25 GHz grade.
* ``signoff/totana_psx.toml`` gets goals on ``period_core_clk_ns`` (at most 0.8),
  ``period_tx_clk_ns`` (1.44) and ``period_rx_clk0_ns`` to ``period_rx_clk3_ns`` (1.43957). Each is
  first seen failing on release 1.4's build, where the report gives 0.88889, 1.6 and 1.59952.
* ``design.json`` takes the grade's periods, and every bench run adds ``+tx_period_ns=1.44
  +rx_period_ns=1.44``, so that the sign-off's design check sees each clock at its period and its
  power check runs the workload at the grade's clocks.
* The standard grade is judged on the same routed database by a partial sign-off run with its
  own ``--out`` and a configuration of its own: a design file at the standard periods, the
  standard grade's constraints and no period goals, and only the design, bench and timing checks.
  The bench thus runs on the changed RTL at both grades.
* ``[frozen]`` compares the layout with release 1.4's routed DEF and keeps ports, pins, pin order
  and outline.

As built
~~~~~~~~

The grade was built in two layouts. Run 027 laid out release 1.4's RTL at the grade's
constraints, and run 028 the changed RTL, both on a fresh build folder.

Clock tree. The balance came from the tree builder rather than from delays added after it.
Release 1.4's own trunk ended in eight taps, and the tree builder balances neither the trees that
it is handed as a list of nets against each other nor the registers behind a gate against the
free ones. Built from each clock's port with no list, it does both, and builds the nets behind
the gates too. ``core_clk`` then reaches its registers between 244.7 and 278.5 ps at SS on
placement estimates (run 027), against 272.6 to 323.4 ps for release 1.4's tree, so the latest
arrival fell by about 40 ps and the spread from about 50 ps to 34 ps. With release 1.4's RTL
that alone met 800 ps, with +22.4 ps at SS on the router's extraction. The RTL changes then
gave +71.1 ps (run 028). The skew after routing is 34.5 ps at SS on the sign-off's extraction, not
the 20 ps aimed at: the tree builder's bound of 15 ps holds on its own estimates, and routing and
the derates add the rest. With every class closed by 71 ps or more, no delay was added after the
tree to narrow it further, and no ECO was needed after routing. No cells were swapped to SLVT for the grade beyond what repair chose
(1.6% of the cells).

RTL. Each change keeps to its class and its test, with these differences from the list above:

* The deskew needs three registered flags, not two, to keep ``in_ready`` exact: a count below
  the depth, below it less one and below it less two, picked by the framing word, the take and
  the read.
* ``dsk_flush`` is the receive check's decision for the next cycle, and each lane registers it
  beside its deskew, so the flush keeps its cycle. A second register would have changed which
  words a flush drops.
* The status queue's count is a thermometer of 16 bits, so that each admission limit and each
  gate enable reads one bit. ``m_axis_tready`` reaches 86 registers through one select.
* The drain wait flag is set in the cycle in which the count reaches the timeout less one,
  with an equality test that has no carry chain, and held until the next restart. It equals the
  old compare in every cycle in which the wait is read.
* Of the ingress gates, those of the pattern bank and the body write pointer take enables from
  flags registered a cycle ahead. The descriptor and write pointer banks load on the head beat's
  own check, which cannot be known a cycle ahead, so their enables stay in logic, at 6 to 7
  levels instead of 9.
* The distributor reads the synchronized read pointer through a new port of the FIFO write
  control, and a new ``IDLE_LEVEL`` reaches the idle mark one core cycle late. The interface
  document says so, and the host cannot see it, because the acknowledgement of the write leaves
  several cycles later.
* The expander keeps eight slots in flight instead of seven and its output store grows from six
  to seven entries, so that one beat a cycle still moves. Under backpressure it may read a body
  and free its space one slot earlier than before.
* The trainer's first cycle has 9 levels of logic, the compare with ``EQ_MAX``.

The RTL changes added 567 registers (13,082 to 13,649 after synthesis), about twice the plan's
300, most of them in the expander's extra stage and store entry.

Revision 3
----------

Revision 3 (release 1.6) mends three rules of the interface document that revision 1 broke at its
ports, and takes the idle level repair that was planned as a metal-only change of release 1.5, in
one new layout on release 1.4's outline, pins and pin order (interface document, Revisions).

RTL
~~~

* ``distributor``: the idle decision takes the level with bit 3 set while bits 5:4 are 0, so that
  ``IDLE_LEVEL`` 0 to 7 act as 8 to 15.
* ``ingress``: ``ID`` reads version 3 (version 2 is not used).
* ``tx_lane``: the lanes' copy of ``TX_LANE_EN`` and its echo are loaded at every ``tx_clk`` edge
  while the core's reset is seen there, as they already were under the transmit reset. A core
  reset clears the update toggle, so after an even number of updates the toggle and the echo
  agreed and the copy kept the old enables. A value that the core changes in the last cycles of
  that reset is taken again when its toggle arrives, since the echo then differs.
* ``ingress``, the held configuration packet: a flag marks the packet from the cycle after its
  command beat is taken until it leaves the head, and one count runs while the flag is set,
  through the time behind the packets ahead of it, the drain and the echo. It stands still while
  the packet waits for a status entry. Revision 1 restarted the count at the parser and again for
  the echo, and compared it for equality one cycle ahead, which a write of ``DRAIN_TIMEOUT``
  within the wait could skip. The count now stops at all ones and a registered compare
  (count >= ``DRAIN_TIMEOUT``) is sticky, so the old or the new value bounds such a wait.
* ``ingress``, the template that waits for room: a second count runs while the rings cannot drain
  (``TRAIN_MODE`` 1, or the transmit FIFO's write side not running), with the same compare. A
  registered flag takes the held packet's expiry while a packet is held and this count's expiry
  otherwise. With the flag set, a command beat that finds the descriptor ring full, or a body beat
  that finds the body ring full, is refused like a malformed packet, with host error cause 4: the
  write pointer returns to the template's start and the parser discards through ``tlast``.

Synthesis gives 35,299 cells and 13,668 registers, against 35,257 and 13,649 for release 1.5: 19
registers more (the held flag, the second count, its expiry and the refusal flag) and 42 cells,
since the equality compare that went saved about as many gates as the new logic took.

Why a new layout
~~~~~~~~~~~~~~~~

The idle level and ``ID`` alone fit seven spare gates. The waits need 19 new registers and two
16-bit compares beside the parser, and a second 16-bit counter. The 348 spares are 68 scan flops
and 280 small gates in 28 groups spread over the die, and an incrementer and a magnitude compare of
16 bits built from NAND2, NOR2 and AOI22 take well over a hundred gates, gathered from most of
the groups onto paths of 800 ps. The block was therefore synthesized and laid out again from the
same scripts and settings as release 1.5. The metal change planned for the idle level alone stays
in ``eco/`` and ``flow/eco_*.tcl``; it is not part of the build, and it runs at commit 9a9ca88 on
release 1.5's routed database (README).

As built
~~~~~~~~

The layout came from the same scripts and settings as release 1.5, with one change: on the new
placement a spare group found no free site for its ``tx_clk`` flop within 12 rows and 10 um of its
point beside the transmit FIFO, so a group now takes sites within 24 rows and 20 um (run 032). On
the sign-off's extraction (run 032) setup has +66.0 ps at SS and hold +9.0 ps at FF, against +73.2
and +8.1 ps for release 1.5. The worst setup path is still a host input of the configuration type
byte, through the compare that prepares the next ``s_axis_tready`` and the head's configuration
flag, and the new logic is not on it: ``refuse_q`` and both counts end in registers, and only
their registered flags meet ``body_full`` and ``desc_full`` in ``pop``. The layout has 980 clock
gates (874 in release 1.5), the 348 spares, a routed utilization of 62.7% with 2.8% of its
44,815 cells SLVT (1.6% in release 1.5), and 52.36 mW on the workload at TT.

Revision 4
----------

Revision 4 (release 1.7) mends one rule of the interface document that revisions 1 and 3 broke at
their ports: the lane enables after configuration packets that time out while ``tx_clk`` is stopped
(interface document, Revisions). It is a metal-only change of release 1.6's routed block.

RTL
~~~

* ``ingress``: the update toggle flips only when the synchronized echo equals it. Otherwise the
  flip is owed, in the register that held the stale echo flag (now ``flip_owed_q``), and made as
  soon as the echo arrives, whatever the configuration state machine is doing. The transmit side
  then takes the enables once more, after the last access. An access is confirmed only when the
  echo equals the toggle and no flip is owed. With the echo equal to the toggle when an access
  reaches ``CFG_TOGGLE``, which is the normal case, the timing is that of revision 3.
* ``ingress``: ``ID`` reads version 4.

A change of ``TX_LANE_EN`` that lands within a few core cycles of a transmit-side reload could be
taken half old and half new. It is always taken again: a reload whose echo reaches the core before
``CFG_TOGGLE`` happened before the register changed, and one whose echo comes later leaves the flip
owed, so the next flip follows it.

Synthesis of revision 4 gives 35,279 cells against 35,277 for revision 3 in the synthesis report,
and the same registers, with ``echo_stale_q`` renamed ``flip_owed_q``. The metal-only change below
keeps release 1.6's cells, where the flop keeps its old name, and the sign-off's equivalence check
matches it to the renamed one.

Metal-only change
~~~~~~~~~~~~~~~~~

The new next-state logic of ``toggle_q`` and ``flip_owed_q`` and the three low bits of the
read-back fit 16 spare gates. With E the net of release 1.6 that is high in ``CFG_TOGGLE`` or in
reset, and ``differ`` its compare of the echo with the toggle:

* want = ``flip_owed_q`` | E;
* ``flip_owed_q`` next = !rst & want & differ;
* ``toggle_q`` next = !rst & (``toggle_q`` ^ (want & !differ));
* select = (``head_data_q[107:104]`` == 15); read-back bits 0 and 1 are cleared and bit 2 is set
  while select is high, so ``ID`` reads 0x5053xx04.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Spare group
     - Gates taken
     - Function
   * - ``spare_g03_3``
     - 2 NAND2, 2 NOR2, 2 INV, AOI22
     - want, the owed flip and the flip, 11 um from the configuration registers
   * - ``spare_g03_2``
     - NOR2
     - the toggle's next state with the reset
   * - ``spare_g04_3``
     - 2 NOR2, NAND2, INV
     - select, beside ``head_data_q[107:104]``
   * - ``spare_g04_2``
     - 2 NOR2, NAND2, INV
     - the three read-back bits, 18 um from ``read_value_q``

Bits 0 and 2 take the read value ahead of its last inverter, to keep the read-back path as short
as before. The two old next-state gates and those two inverters are left without load, and stay in
place with open outputs. Every net whose pins changed (33) loses its wires and is routed again by
incremental global and detailed routing (``flow/eco.tcl``), and the cells, fill included, keep
their places, which the sign-off's frozen check holds to release 1.6's routed DEF.

As built
~~~~~~~~

On the sign-off's extraction (run 034) setup has +66.5 ps at SS and hold +9.0 ps at FF, against
+66.0 and +9.0 ps for release 1.6, on the same worst paths. The read-back path through the new
gates has +60.5 ps on the flow's extraction, as much as release 1.6 left on its worst path, and
the sign-off's frozen check finds no change of the base layers, ports, pins, pin order or outline
against release 1.6's routed DEF. The power (52.36 mW), IR drop, clock trees and 980 clock gates
are release 1.6's, and 332 spare gates and flops remain for later changes.
