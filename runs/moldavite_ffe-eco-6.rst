moldavite_ffe ECO 6: the reset flag mend, its test, and a trial of its stages
=============================================================================

This record covers the reset flag mend (``eco/reset_flag``) on a new machine, where no
earlier build was left. It is a development record: the mend is not released, and its
ECO on the capture stride top, that top's sign-off and the release run are still to
come (``signoff/pending``, ``reset_flag_release``).

The fault and the test
----------------------

The core armed a flag clear in its first cycle out of reset with no clear request. A
clear acknowledged while ``rst_n`` was low and just before it rose, or just before a
short reset, was still crossing then, so it arrived after the core had armed and
cleared the flag that the reset set. The mend arms the clear 24 core cycles after the
reset instead (``doc/spec.rst``, Crossings).

The ``reset_flag`` run of the patched testbench sweeps, with ``adc_valid`` high in every
cycle, 25 rises of ``rst_n`` from 0.1 to 20.1 ns after a clear written during a reset,
11 more after a second clear written while the first one's handshake returns to zero,
49 short resets (0.3 to 4 ns, falling 0.1 to 10.1 ns after a clear), 37 short resets
after a second clear 0 to 4 ``cfg_clk`` cycles behind a first, and 40 clears that must
clear the flag: written as soon as ``CORE_IN_RESET`` reads 0, and acknowledged 23 to 29
ns after a 1 ns reset (checked from 25 ns on). Verilator runs, with signoff's build
flags and the project's clock gate model:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=reset_flag``
   * - release 1.2 (capture stride patches)
     - FAIL; 76 points report ``CORE_RESET_FLAG`` at 0 (case A to 4.6 ns, case B to
       3.5 ns, the second clear 3 cycles behind up to 8.5 ns)
   * - the mend (hold-off 24)
     - PASS, also at ``cfg_clk`` phases 0.91, 1.94, 3.17 and 4.41 ns
   * - hold-off 10
     - FAIL (second-clear points)
   * - hold-off 33 (6-bit count)
     - FAIL (the clear written as soon as ``CORE_IN_RESET`` reads 0)
   * - hold-off 12 or 31 (scratch copies), and 16 (sign-off's surviving mutant below)
     - PASS

::

   [181.370 ns] reset_flag ERROR case A, rst_n rising 0.10 ns after the clear: CORE_RESET_FLAG reads 0 after the reset

A probe of the core's clear request (not part of the bench) saw clears acknowledged
before ``rst_n`` rose arrive by the 12th core cycle out of reset and clears written
after ``CORE_IN_RESET`` read 1 and then 0 from the 33rd. Any hold-off from 12 to 32 thus
passes every test that keeps to the interface at the port clocks; 24 leaves room for a
third ``cfg_clk`` cycle of the acknowledge synchronizer and for metastable stages,
which RTL simulation does not show. A clear acknowledged 25.65 ns after a 1 ns reset
still cleared the flag with a hold-off of 31.

``make eco-check`` on the patched copy (both patch sets), in CI from a clean clone of
``286cf76``::

   PASS  bench        16 of 16 items passed, 532 s
   PASS  coverage     3 of 3 items passed, 542 s    (lines and branches 100.0%)
   PASS  mutants      2 of 2 items passed, 1157 s
         note: all: 96.7% by the design's own bench alone, which is what binds at a release
         note: survivor 31 (all): build/eco/reset_flag/rtl/moldavite_ffe.sv:407: bit 3 of the value after 'clear_wait <= '0;' inverted

The survivor starts the count at 8, a hold-off of 16, which lies inside the range
above: no test at the interface's clocks tells it from 24. It stays listed here and in
the README.

The ECO's stages, on release 1.2's rebuilt start
-------------------------------------------------

``make tile-route tile-views``, ``make -j 2 top-route eco-synth`` and ``make eco`` rebuilt
the tile, release 1.1's top and the capture stride ECO here. Every line they printed
matches ``release-1.2``'s (top ECO: ``setup WNS -15.0 ps, hold WNS -10.4 ps``, ``3138
cells added, 5390 nets``, swap ``hold WNS 4.0 ps``; capture stride: ``203 cells created
(28 registers)``, ``11 dead cells removed``, ``hold WNS -14.9 ps``, ``22 cells added``,
``347 nets routed, 5 violations left on 10 nets``, then 10 and 2 nets to no violation,
``setup WNS -3.1 ps, hold WNS 10.9 ps`` after the route, ``7 new loads of net9191
behind eco_capture_stride_iso_1`` and ``setup WNS 6.5 ps``). Its repair after the
route was still running when this record was written, so the reset flag ECO on it has
not run.

A trial of the reset flag stages on release 1.1's top
-----------------------------------------------------

So that the reset flag stages could be judged before the capture stride top was ready,
they ran as a trial on release 1.1's rebuilt top, with the reset flag RTL patch alone
(``ECO_NAME=reset_flag_trial``, 6 threads, beside the capture stride ECO). The
clear-armed cone of release 1.1 is the one in the capture stride top, so the patch
reads the same there::

   38689 cells in the start database, 28527 in the resynthesized netlist
   5 new endpoints, 1 changed, 2273 of the changed units proved unchanged
   round 0: 22 gates to copy, 5 nets reused, 0 of them not equal
   27 cells created (5 registers), 1 pins rewired
   2 dead cells removed
   chains lengthened: [('scan_in[17]', 2), ('scan_in[18]', 1), ('scan_in[19]', 2)]
   ECO repair at slow: setup WNS 10.0 ps, hold WNS 12.5 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: setup WNS 161.2 ps, hold WNS -3.8 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: 21 cells added
   ECO nets: 75 nets to route, 87 cells new, moved or resized (0 start cells moved)
   ECO route: 76 nets routed, 1 violations left on 2 nets
   ECO route: 2 nets routed, 0 violations left on 0 nets
   ECO repair at slow: setup WNS 10.0 ps, hold WNS 10.9 ps, 0 slew and 0 capacitance violations
   ECO repair at slow: 0 cells added
   ECO repair at fast: setup WNS 161.2 ps, hold WNS -1.2 ps, 0 slew and 0 capacitance violations
   ECO repair at fast: 5 cells added
   ECO nets: 10 nets to route, 10 cells new, moved or resized (0 start cells moved)
   ECO route: 10 nets routed, 0 violations left on 0 nets
   ECO repair at slow: setup WNS 10.0 ps, hold WNS 16.7 ps, 0 slew and 0 capacitance violations
   ECO repair at slow: 0 cells added

The route of the touched nets took two rounds to no violation. The repair after it
read the start's own worst path at SS (+10.0 ps, as ``release-1.2`` did on release
1.1's top), added 5 hold cells at FF, routed in one round, and the last round at SS
found nothing to repair. The trial added 27 + 21 + 5 = 53 cells (the goal allows 100)
and moved no start cell. Its finish (report and GDS) was running when this record was
written; no sign-off item or project check was run on the trial.

The two removed gates (``_393_``, ``_395_``, clear_armed's old next state) and the five
count registers are the ``[frozen]`` table's exceptions. The 21 hold cells at FF repair
start paths of release 1.1's top (``u_ram_3`` and ``u_ram_1`` write data, as the capture
stride's 22 did); on the capture stride top, whose ECO already repaired them, fewer are
expected.

Not run
-------

- The reset flag ECO on the capture stride top, and so the delivered top's checks,
  scan flush, views, power and sign-off.
- ``make signoff`` in a fresh worktree (the release run).
- Gate-level simulation of the mend outside sign-off.
