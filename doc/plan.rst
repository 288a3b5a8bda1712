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

The outline is fixed, in the flow settings, and no change of the netlist moves it. It was derived
once at RTL freeze from the synthesized area of run 008, about 12,600 um\ :sup:`2` of cells and
macros, which at 52% needs a core of about 24,240 um\ :sup:`2`. The die is made exactly 4:1,
because the integrator places the die: a core of 282 rows of 0.27 um (76.14 um) and 5,880 sites
of 0.054 um (317.52 um) with the 2.16 um core margin on each side gives a die of 321.84 x 80.46 um (25,895 um\ :sup:`2`, within the specification's
25,940). That core is 24,176 um\ :sup:`2`, and the netlist of run 009 (7,266 um\ :sup:`2` of
cells and 5,404 um\ :sup:`2` of macros) starts at 52.4% of it.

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
buffers and deskew lanes along the strip within 350 ps. The power grid uses followpin rails,
straps over the macros that reach their M4 supply pins, and upper straps that feed the block.
