Integration notes
=================

``moldavite_ffe`` is one hardened block for one receive lane, and the chip places it
eight times. It contains eight instances of ``ffe_tile`` and five ``fakeram_256x128``
macros and needs nothing else from the chip but its clocks, resets, supplies and the
neighbors at its ports. The lane's behavior at its ports and registers is given in
:doc:`interface`, and its construction in :doc:`spec`.

Outline
-------

The block is a 2:1 rectangle of 201.744 by 403.488 um (81,401 um2), taller than wide,
with its origin at the lower left corner. The outline is fixed at floorplan and is the
same in every top run since ``moldavite_ffe-place-trial``. The figures below are from the
LEF of the hand-off views of ``moldavite_ffe-route-1``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 201.744 x 403.488 um
   * - Signal pins
     - 779: 449 west, 193 east, 137 south
   * - Supply pins
     - ``VDD`` and ``VSS``, on the M9 straps
   * - Signal layers
     - M1 to M7
   * - Inside
     - eight ``ffe_tile`` of 68.85 um square in two columns, five ``fakeram_256x128``
       in the south band

Hand-off views
--------------

``make views`` builds the views of each level from its routed database, into
``build/ffe_tile/views/`` and ``build/moldavite_ffe/views/``, and then checks that each
LEF's pins are the netlist's ports. They are generated files and are not committed.
For the top (the tile's are named alike):

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``moldavite_ffe.gds``, with the tiles merged in
   * - Abstract
     - ``moldavite_ffe.lef``
   * - Timing model, one session a corner
     - ``moldavite_ffe_slow.lib``, ``moldavite_ffe_typical.lib``, ``moldavite_ffe_fast.lib``
   * - Netlist
     - ``moldavite_ffe.v`` (no taps, fill or decap) and ``moldavite_ffe_physical.v``
       (every cell); the tiles' in ``ffe_tile.v``
   * - Parasitics
     - ``moldavite_ffe_slow.spef``, ``_typical`` and ``_fast`` (the kit has one set of
       extraction rules, so the three are the same extraction)
   * - Constraints
     - ``moldavite_ffe_func.sdc`` and ``moldavite_ffe_shift.sdc``

Each timing model gives an input's setup and hold as one figure, found with a sharp
edge at the pin, so it holds only for a fast edge. Every input of the views therefore
carries ``max_transition : 100`` (ps): the neighbor keeps the transition at each input
pin of the lane within 100 ps, and sign-off of the chip checks it there. Inside the
lane the same limit holds at each tile's pins (DR-20 in :doc:`design_review`).

The kit has no layout for ``fakeram_256x128``, so the five SRAM cells in the GDS are
empty placeholders of the LEF size. The README states whether the block
is signed off.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Scan shift
     - Notes
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - Core clock
   * - ``cfg_clk``
     - 200 MHz
     - 100 MHz
     - Asynchronous to ``clk``, no phase relation needed
   * - ``rst_n``
     - active low
     -
     - Asserted asynchronously for at least one ``clk`` period (1 ns), released inside
       after two ``clk`` edges
   * - ``cfg_rst_n``
     - active low
     -
     - Asserted asynchronously for at least one ``cfg_clk`` period (5 ns), released
       inside after two ``cfg_clk`` edges

The minimum low time covers the reset pulse width of the synchronizer flops
(``DFFASRHQNx1``), which at SS is 28.1 to 30.2 ps for a 5 ps edge and 161 ps for a
160 ps edge. A shorter pulse can leave a synchronizer cleared, not cleared or
metastable, and then reset only part of its domain.

At power-up both resets are asserted, and ``rst_n`` is released only after both clocks
have run for at least four ``cfg_clk`` cycles. The handshake registers reset
synchronously, so each keeps its power-up value until its own clock has run. After
power-up either reset may be asserted alone at any time, and what each does is stated
in :doc:`interface`. Each reset is released only by edges of its own clock.

The latest clock arrival at any flop, tile flops included, is at most 595 ps after the
``clk`` pin at SS with 5% OCV, and the skew over all core flops is at most 100 ps. The
neighbors balance their own clock trees to this insertion. The figure measured on flat
timing of the routed block is recorded in ``runs/``.

Clock insertion
~~~~~~~~~~~~~~~

The flat clock check times both routed netlists together with their extracted
parasitics, at SS with the 5% late derate. On the routed top of ``moldavite_ffe-eco-1``
(``moldavite_ffe-checks-1``) the clock arrives after the ``clk`` pin at:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - Top flops (4,820)
     - 413.8
     - 464.5
     - 496.7
   * - Tile flops (7,304)
     - 463.5
     - 477.2
     - 498.7
   * - SRAMs (5)
     - 468.6
     - 472.8
     - 478.5
   * - All 12,124
     - 413.8
     -
     - 498.7

The skew over all of them is 84.9 ps. The earliest pin is
``u_egress/out_err_sign[20]`` and the latest a T1 valid flop in ``u_tile_2``. Inside a
tile the latest flop is 203.7 ps after the tile's clock pin at SS (``ffe_tile-route-2``).

These figures are of ``moldavite_ffe-eco-1``. The figures to integrate against are
those of the release run ``release-1`` (equal to those of the earlier rebuild
``moldavite_ffe-clean-2``). Its flat check (``make
top-checks``, late arrivals with the SDC's 5% derate) gives, over all 12,124 clock pins
of ``clk``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest flop (ps)
     - Latest flop (ps)
     - Skew (ps)
   * - SS
     - 448.3 (a top flop)
     - 520.1 (``u_tile_2/t1_valid``)
     - 71.8
   * - FF
     - 290.8 (``u_ram_3/address_q[0]``)
     - 332.7 (``u_ram_1/write_data_q[72]``)
     - 41.9

The FF row comes from the same script run by hand with the FF libraries on the same
netlists and parasitics; ``make top-checks`` runs it at SS only. Sign-off's mean arrival
at the top's ``clk`` registers, from which the port budgets count, is 448.0 ps at SS,
346.3 ps at TT and 288.7 ps at FF, and every port register lies within 30.3, 21.5 and
18.6 ps of it at those corners (``cfg_clk``: 166.2, 127.8 and 106.2 ps, within 69.6,
54.2 and 45.5 ps).

Latency
-------

A word that enters on ``adc_data`` with ``adc_valid`` in cycle c leaves on
``dec_symbols`` and ``dec_err_sign`` with ``dec_valid`` in cycle c+6, for every word and
every symbol. The latency does not depend on the configuration, and the block never
stalls, so a bubble on ``adc_valid`` leaves as a bubble on ``dec_valid`` six
cycles later. The testbench's ``workload`` run measured 6 cycles and 64 symbols a cycle
(``runs/signoff.csv``, sign-off of ``ffe_tile-route-2``). The clock-recovery loop sees
these 6 cycles, against the 10 that the requirement allows.

Port timing
-----------

These are the delays outside the block that it is timed against, taken from
``signoff/moldavite_ffe.limits.toml``. They count from the mean clock arrival at the
block's port registers, so the neighbors time their own registers against that
arrival, not against the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, min and max
     - Output delay, min and max
   * - ``adc_data``, ``adc_valid``
     - func
     - 0 and 450 ps
     -
   * - ``dec_symbols``, ``dec_err_sign``, ``dec_valid``
     - func
     -
     - 0 and 500 ps
   * - ``cfg_*``
     - func
     - 0 and 2.0 ns
     - 0 and 2.0 ns
   * - ``scan_*``
     - func
     - 0 and 50% of the period
     - 0 and 50% of the period
   * - all ports
     - shift
     - 0 and 30% of the period
     - 0 and 30% of the period

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load. Every output
is driven from a register.

Placement of the ports
----------------------

Samples enter on the west edge and decisions and error signs leave on the east edge,
both in index order from north to south. The control port, both clocks, both resets and
the scan pins are on the south edge, with ``clk`` below the middle of the block. The
pin layers are given in :doc:`spec`. The ADC deserializer abuts the west edge, and the
clock-recovery and FEC neighbor takes the east edge.

Pin order
~~~~~~~~~

The order along each edge, from the LEF of the hand-off views of
``moldavite_ffe-route-1``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Span
     - Layers
   * - West
     - ``adc_data[0]`` at the north end to ``adc_data[447]``, about every 0.67 um, in
       four groups of 16 samples (112 bits), one for each tile row, with ``adc_valid``
       between the second and third at y = 246.972 um
     - y = 91.6 to 402.3 um
     - M4 and M6 in turn
   * - East
     - for each symbol i from 0 at the north end: ``dec_symbols[2i]``,
       ``dec_symbols[2i+1]``, ``dec_err_sign[i]``, about every 1.54 um, in four groups
       of 16 symbols, one for each tile row, with ``dec_valid`` between the second and
       third at y = 246.972 um
     - y = 92.8 to 401.1 um
     - M4 and M6 in turn
   * - South, west to east
     - ``scan_out[n]`` and ``scan_in[n]`` for n from 23 down to 0, ``scan_en``,
       ``scan_mode``, ``rst_n``, ``clk``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,
       ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``, each
       bus from bit 0
     - x = 81.3 to 133.5 um, ``clk`` at x = 100.86 um
     - M5 and M7 in turn

Power
-----

The block's grid ends on straps on M8 and M9, and the chip grid connects to the M9
straps. The block uses M1 to M7 for signals and nothing above M7 but its own straps.
The static IR drop inside the block is budgeted at 2.5% in the top grid and 0.5% in
the tiles, 3% per rail in all, with 5 mW assumed for each SRAM. The chip grid's own drop
comes on top of that.

The drop was analysed with the block fed from bumps over its M9 straps, 40 for each rail
(``scripts/bump_sources.py``). VDD bumps stand over every other VDD strap, from the
strap at x = 10.28 um, in rows 50 um apart from y = 25 um. VSS bumps stand over the VSS
strap 3.2 um west of each VDD column, in rows halfway between the VDD rows. Each bump is
a 16 um pad. The chip's bump map must feed the block at least this densely on each rail.

Power by mode
~~~~~~~~~~~~~

The function figures are the total power that sign-off's IR analysis reports,
computed at TT with the switching activity of the testbench's ``workload`` run, in which
``adc_valid`` is high in 425 cycles of 512. The shift figures come from a simulation of
the final netlists in which every chain shifts random data, timed at TT with the shift
SDC; they leave out the capture cycles and the SRAMs' planned 5 mW.

.. list-table::
   :header-rows: 1

   * - Mode
     - Scope
     - Power
     - Run
   * - Function
     - one tile, at the tile bench's workload
     - 10.94 mW
     - ``ffe_tile-bench-1``
   * - Function
     - whole block
     - 149.2 mW
     - sign-off of ``release-1``
   * - Shift, 100 MHz, chains shifting random data
     - one tile
     - 1.56 mW
     - ``release-1-rebuild`` (``make shift-power-tile``)
   * - Shift, 100 MHz, chains shifting random data
     - whole block (SRAMs by their Liberty only)
     - 19.27 mW
     - ``release-1-rebuild`` (``make shift-power-top``)

Sign-off's power of the whole block splits, in the same run, into the top's own cells
(22.59 mW) and the macro power (126.60 mW). The macro power holds the eight tiles at
their own run's 10.94 mW (87.51 mW), the five SRAMs by their Liberty (14.10 mW) and the
5 mW a macro that the IR analysis plans for each SRAM (25.00 mW).

IR drop
~~~~~~~

With the bump plan above, the static drop is:

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - ``VDD``
     - ``VSS``
     - Run
   * - Top grid
     - 2.5%
     - 1.52%
     - 1.73%
     - sign-off of ``release-1``
   * - Inside a tile
     - 0.5%
     - 0.247%
     - 0.22%
     - ``ffe_tile-route-2``
   * - Sum
     - 3%
     - 1.77%
     - 1.95%
     -

The top's analysis adds the planned 5 mW to each SRAM's Liberty power (2.82 mW), so
each SRAM draws about 7.8 mW there, more than the 5 mW that the requirement sets, and
the drop above is on the safe side. With VSS fed by 32
bumps instead of 40 the top's VSS drop was 2.52% (``moldavite_ffe-route-1``). The
earlier top of ``moldavite_ffe-eco-1`` read 2.24% and 2.35% with the same bump plan;
the difference was not analysed. The trial ``moldavite_ffe-eco-2`` read 1.56% and
1.73%, and the rebuilt top of ``moldavite_ffe-route-2`` 1.60% and 1.75%.

SRAM views
----------

The five capture SRAMs are the kit's ``fakeram_256x128``, which has a LEF and one
Liberty view at typical, and no layout or netlist.

- Timing at SS and FF uses the typical view, with the SRAM's own delays derated by 10%
  each way (``constraints/moldavite_ffe/func.sdc``). SRAM paths at SS and FF are
  therefore estimates.
- The GDS holds an empty cell of the LEF size for each SRAM. DRC and LVS treat them as
  black boxes by their LEF pins, so neither covers the inside of an SRAM.
- IR analysis takes 5 mW for each SRAM, which the requirement sets, so the drop near the
  SRAMs is an estimate.
- Simulation uses the project's overwrite model (``tb/models/fakeram_256x128.v``), not
  the kit's model.

The chip team must check the SRAM paths, power and layout again once the real memory
views are in.

Scan
----

There are 24 chains, each with one ``scan_in`` and one ``scan_out`` bit. Chains 0 to 15
belong to the tiles (tile t holds chains 2t and 2t+1), chains 16 to 22 to the top's
``clk`` flops and chain 23 to its ``cfg_clk`` flops. The scan step reports the length of
every chain.

.. list-table::
   :header-rows: 1

   * - Operation
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``cfg_clk`` 200 MHz
   * - Shift
     - 1
     - 1
     - both at 100 MHz

With ``scan_mode`` high both resets are held released inside and the synchronizer flops
are out of the chains. With ``scan_en`` high every clock gate is open.

Chain lengths
~~~~~~~~~~~~~

The lengths as the flow's stitching step reports them (``FLW-9104``, ``FLW-9105``), for
the tile in its own flow and for the top in the placement of ``moldavite_ffe-route-2``.
Each tile chain ends on one top ``clk`` flop of the read holding register beside its
``scan_out`` pin, so the top's chains 0 to 15 are one flop longer than the tile's own.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock
     - Run
   * - 0, 2, 4 to 14
     - 457 (456 in the tile, one top flop)
     - ``clk``
     - ``ffe_tile-route-2``, ``moldavite_ffe-route-2``
   * - 1, 3, 5 to 15
     - 458 (457 in the tile, one top flop)
     - ``clk``
     - ``ffe_tile-route-2``, ``moldavite_ffe-route-2``
   * - 16 to 21
     - 685
     - ``clk``
     - ``moldavite_ffe-route-2``
   * - 22
     - 684
     - ``clk``
     - ``moldavite_ffe-route-2``
   * - 23
     - 322
     - ``cfg_clk``
     - ``moldavite_ffe-route-2``

The longest chain shifts in 6.85 us at 100 MHz. The 26 synchronizer flops are on no
chain. The flush of all 24 chains passed with the earlier lengths on the routed top of
``moldavite_ffe-eco-1`` (``moldavite_ffe-scan-1``). On the first netlist of
``moldavite_ffe-route-2`` chains 16 to 23 passed, and the 16 tile chains failed because
the tiles' scan-out nets kept the ports' names, which the written netlist joined to the
ports. The flow now renames those nets. The flush simulates the kit's cell models
without delays, except a clock-to-output of 20 ps at every flop and latch: without it a
flop behind more clock gates than the flop before it took the new bit in the same shift,
and chain 21 of ``release-1.1f`` came out one shift early; with it all 24 chains of that
routed top pass (``moldavite_ffe-power-2``). The chains' real shift timing is sign-off's
shift mode.

Firmware sequences
------------------

Register names and fields are those of :doc:`interface`.

Configure and commit:

#. Write ``COEFF[k]`` for every k below the tap count in ``CONFIG``, ``THRESHOLD[0]`` to ``[2]`` and
   ``LEVEL[0]`` to ``[3]``. The thresholds may be in any order.
#. Write ``CONTROL.COMMIT``.
#. Poll ``STATUS`` until ``COMMIT_PENDING`` reads 0. The new set applies together to
   coefficients, thresholds and levels, from one word onwards.

A shadow write while a commit is pending is held by the port until the commit
completes, so firmware that may hold the core in reset reads ``STATUS`` before writing
the shadow set.

Capture and read back:

#. Write ``CONTROL.CAPTURE_START``.
#. Poll ``STATUS`` until ``CAPTURE_PENDING`` reads 0, and then until ``CAPTURE_BUSY``
   reads 0.
#. For each SRAM n from 0 to 4 and address a from 0 to 255, write ``CAPTURE_READ`` with
   n and a, poll until ``READ_PENDING`` reads 0, and read ``CAPTURE_DATA0`` to
   ``CAPTURE_DATA3``.
#. Rebuild each captured word from the five SRAM words at its address, as laid out in
   :doc:`interface`.

From release 1.2 a capture can span more than 256 words. Before the start, write
``CAPTURE_STRIDE`` with S from 0 to 255, and the capture records every (S+1)-th valid
word, 256 records over 255(S+1)+1 valid words, about 65,000 at S = 255. The stride is
taken when the start is taken, so firmware writes it before ``CAPTURE_START`` and may
change it for the next capture while one runs. A stride write while a start is pending
waits for the start, so the register always reads back the stride of the next capture.
Reads need not wait for ``CAPTURE_BUSY``: at S above 0 the SRAMs are free between
records, so a read of an address that the capture has passed returns its record.
Firmware that never writes the register (S = 0) sees release 1.1's capture. Release
1.1 reads 0x020 as zero.

After a core reset:

#. ``CORE_RESET_FLAG`` reads 1. The active set is zero, the shadow set is kept, and a
   running capture has stopped.
#. Poll ``STATUS`` until ``CORE_IN_RESET`` and ``CLEAR_PENDING`` both read 0, so that
   the clear below is one that clears the flag.
#. Write ``CONTROL.CLEAR_RESET_FLAG`` and poll until ``CLEAR_PENDING`` reads 0.
#. Write ``CONTROL.COMMIT`` and poll until ``COMMIT_PENDING`` reads 0.
#. Read ``CORE_RESET_FLAG``. If it reads 1, another core reset came in between, so
   repeat from the second step.
#. Start a new capture if one was running.

The flag is cleared before the commit, so a core reset after the clear always leaves
the flag set for the last step to see.

After a control reset:

#. The pending flags, ``CAPTURE_READ``, ``CAPTURE_STRIDE`` (release 1.2) and
   ``CAPTURE_DATA`` read 0. An operation that was in progress may or may not have
   completed.
#. Write the whole shadow set again, since a write sequence may have been cut short,
   then commit as above.
#. Repeat any capture start or capture read that was in progress, with
   ``CAPTURE_STRIDE`` written again first in release 1.2.

At power-up both sequences apply. The shadow set is undefined until firmware writes
it, and ``CORE_RESET_FLAG`` is set by the first core reset.

Open items
----------

Both levels give SIGNOFF PASS from one uninterrupted ``make signoff`` of the release
commit (``release-1``), and ``signoff run --release`` passes on both. ``signoff/pending``
lists what stays open, and ``doc/release.rst`` what limits the figures. For integration
these matter most:

- Release 1.1 (lower power) is cut at commit ``c16252c`` (``release-1.1k``), and
  release 1.2 (the capture stride, an ECO on release 1.1's top) at commit ``e861e7f``
  (``release-1.2``). Figures in these notes that name no run are release 1.0's. The
  views of release 1.2 are those of the ECO'd top, written by ``make eco-views`` at
  that commit into ``build/eco_capture_stride/flow/views/``.
- Release 1.3 (the reset flag mend, a second ECO on release 1.2's top) is cut at
  commit ``6965780`` (``release-1.3``). Its top is the one delivered, with views in
  ``build/eco_reset_flag/flow/views/``. Release 1.1's top and the capture stride top
  are built only as the starts of the ECOs and are not delivered.
- Every figure that involves the SRAMs rests on their typical-only, black-box views.
