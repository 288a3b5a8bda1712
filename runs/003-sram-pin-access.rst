003: first clock tree and routing, on the placement of run 001
==============================================================

The new stages (``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/detail_route.tcl``) were first
run by hand on the placed database of run 001 (depth 16), to judge the tree and global routing
before the flow was rebuilt at depth 25.

Clock tree
----------

The first tree cut the core into eight slices of equal width, one trunk tap each. The slices at
the ends held 448 and 475 registers and the middle ones up to 1,946, so the tree builder gave
them three or four levels, and the taps' trees ended between 82 and 113 ps. The SRAM clock pins,
hung straight on the nearest leaf net, loaded it with 25 fF each and slowed its 22 registers too
(83 ps of slew at ``u_body_mem.u_body_ram3/clk``). We changed three things: the registers are now
split by count at the median, so every tap drives 1/8 of them; each SRAM pin gets a buffer of its
own beside the nearest leaf buffer; and each tap buffer is sized to bring its trees' mean latency
to that of the latest tap.

Global routing
--------------

Global routing was judged on its own, as it takes two seconds. The layer adjustments were moved
until no gcell edge was over capacity:

.. list-table::
   :header-rows: 1

   * - Adjustments M2 to M7
     - Overflow
     - Where
   * - 0.45 0.35 0.25 0.20 0.20 0.20
     - 3 edges by 3 tracks
     - M6, over the west transmit FIFO macro (140, 14)
   * - 0.40 0.30 0.20 0.15 0.15 0.15
     - 10 edges by 10 tracks
     - M6, same place
   * - as above, 0.05 on M5 to M7 over every macro
     - 235 edges by 308 tracks
     - M6, all over the die
   * - 0.40 0.30 0.20 0.10 0.0 0.10
     - none
     -

The SRAMs block M1 to M4, so M6 is the only horizontal layer across the transmit FIFO pair, and
the nets between the two halves of the lanes crowd it there. M6 holds no pins, so it keeps its
full capacity. The region adjustment cut capacity everywhere instead of restoring it over the
macros, and was dropped.

Detailed routing
----------------

Detailed routing stopped before its first iteration:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_pattern_mem.u_pattern_ram0/rd_out[0] (fakeram_256x64).
   987 pins have none (fakeram7_128x64/addr_in[0] FN: 2, ... fakeram_256x64/we_in N: 3). 987 pins
   of blocks lie on no track of their layer (place_macro puts them on tracks), or fixed metal
   shuts them in.

The SRAM pins are M4 bars 24 nm tall, and the M4 tracks lie at 12 + 48k nm. The floorplan
snapped the macros to the row grid (270 nm), which put the ``fakeram`` pins between tracks; the
``fakeregfile`` pins happened to fall on them. The floorplan now snaps each macro's height down to
a multiple of 2.16 um, which is both 8 rows and 45 M4 tracks, so every pin lies on a track.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Registers per tap
     - 448 to 1,946
     - 1,279 each
   * - Spread of the taps' tree latency (CTS-0901)
     - 82 to 113 ps
     - 92 to 112 ps, evened out by the tap sizes
   * - Global route overflow
     - 3 edges
     - none
   * - Worst setup and hold at SS after repair on global routes
     - +20.3, +12.2 ps
     - +50.6, +11.6 ps
   * - SRAM pins without access
     - 987
     - none (run 004)

Not checked in this run: detailed routing (it never started), extraction and the fast corner.
