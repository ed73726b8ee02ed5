ffe_tile bench 1: the tile's own bench and its full sign-off
==============================================================

The tile's sign-off used the top bench (``tb/moldavite_ffe_tb.sv``) with the tile as
``dut.u_tile_0``. Four of its nine control mutants survived there, all holding
``t1_valid`` at 1, since the top loads ``eq_data`` only on a valid word. The new bench
``tb/ffe_tile_tb.sv`` drives the tile at its own ports and checks ``eq_data`` against
its own model in every cycle, hold cycles included. It was written from the
specification by an engineer who did not write the tile RTL. Its ten runs take 0.64 s
of simulation together.

The layout is that of ``ffe_tile-route-2``, unchanged. Only the bench and the design
file's bench entry changed, so the full run was repeated on the same database:
``signoff run signoff/ffe_tile.toml -j 6 --record --out build/signoff-tile-full``
(15 minutes).

Result
------

::

   SIGNOFF PASS ffe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ffe_tile-route-2`` (top bench)
     - This run (tile bench)
   * - Control mutants caught
     - 5 of 9
     - 9 of 9
   * - Mutants caught, overall draw
     - 30 of 30
     - 30 of 30
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Bench cycles of the workload run
     - 3,402
     - 3,078
   * - Power at the workload (mW)
     - 9.95
     - 10.94
   * - Setup at SS, hold at FF (ps)
     - +88.3, +18.0
     - +88.3, +18.0

The workload run repeats the top's valid pattern, 425 valid words in every 512
cycles, with random samples and coefficients, then a stretch at full rate. Its
activity is a little higher than the top bench gave the tile, hence the power.

Seen to fail
------------

On a copy of the tile with the T2 clock-gate enable tied high, the runs ``reset``,
both ``reset_random`` runs and ``mixed`` with seed 5 fail, for example
``reset ERROR cycle 15: eq_data output 0 is 4, expected -23``. The workload, bubble,
digit and extreme runs pass on that copy, which is why the top bench could not see
it. On a copy without the rounding half in the constant row, every run fails.

Open points
-----------

- ``eq_data`` is checked from the first word that reaches T2 after the first reset.
  T2 has no reset, so its value is open until then.
- The ``digits`` run drives any legal code on each digit independently. Such sets
  can reach sums that no 8-bit coefficient gives, which keeps the arithmetic exact
  but goes beyond what the top can send.
- Scan shift is not exercised here (``scan_en`` is held low); ``make
  scan-flush-tile`` covers the chains.
