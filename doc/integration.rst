Integration notes
=================

``moldavite_ffe`` is one hardened block for one receive lane, and the chip places it
eight times. It contains eight instances of ``ffe_tile`` and five ``fakeram_256x128``
macros and needs nothing else from the chip but its clocks, resets, supplies and the
neighbors at its ports. The lane's behavior at its ports and registers is given in
:doc:`interface`, and its construction in :doc:`spec`.

Hand-off views
--------------

``make views`` builds the views from the routed databases of both levels into
``build/views/``. They are generated files and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``moldavite_ffe.gds``, with the tiles merged in
   * - Abstract
     - ``moldavite_ffe.lef``
   * - Timing model
     - ``moldavite_ffe_ss.lib``, ``moldavite_ffe_tt.lib``, ``moldavite_ffe_ff.lib``
   * - Netlist
     - ``moldavite_ffe.v`` and ``ffe_tile.v``, after scan stitching
   * - Parasitics
     - ``moldavite_ffe.spef`` and ``ffe_tile.spef``
   * - Constraints
     - ``moldavite_ffe_func.sdc`` and ``moldavite_ffe_shift.sdc``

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
     - Asserted asynchronously, of any length, released inside after two ``clk``
       edges
   * - ``cfg_rst_n``
     - active low
     -
     - Asserted asynchronously, of any length, released inside after two ``cfg_clk``
       edges

The two resets need no order. Either may be asserted alone at any time, and what each
does is stated in :doc:`interface`. Each reset is released only by edges of its own
clock.

The latest clock arrival at any flop, tile flops included, is at most 595 ps after the
``clk`` pin at SS with 5% OCV, and the skew over all core flops is at most 100 ps. The
neighbors balance their own clock trees to this insertion. The figure measured on flat
timing of the routed block is recorded in ``runs/``.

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

After a core reset:

#. ``CORE_RESET_FLAG`` reads 1. The active set is zero, the shadow set is kept, and a
   running capture has stopped.
#. Write ``CONTROL.CLEAR_RESET_FLAG`` and poll until ``CLEAR_PENDING`` reads 0.
#. Write ``CONTROL.COMMIT`` and poll until ``COMMIT_PENDING`` reads 0.
#. Read ``CORE_RESET_FLAG``. If it reads 1, another core reset came in between, so
   repeat from the second step.
#. Start a new capture if one was running.

The flag is cleared before the commit, so a core reset after the clear always leaves
the flag set for the last step to see.

After a control reset:

#. The pending flags, ``CAPTURE_READ`` and ``CAPTURE_DATA`` read 0. An operation that
   was in progress may or may not have completed.
#. Write the whole shadow set again, since a write sequence may have been cut short,
   then commit as above.
#. Repeat any capture start or capture read that was in progress.

At power-up both sequences apply. The shadow set is undefined until firmware writes
it, and ``CORE_RESET_FLAG`` is set by the first core reset.
