Moldavite-FFE specification
===========================

Moldavite-FFE is the feed-forward equalizer of one 53.125 GBd PAM4 receive lane.
Every core cycle it can take a word of 64 ADC samples, filter each sample with an FIR,
slice the result into a Gray-coded symbol and an error sign, and pass both to the
clock-recovery and FEC neighbor six cycles later. A capture unit records bursts of
samples and decisions in five SRAMs for firmware adaptation. The lane is built in
ASAP7 at 1.0 GHz as eight instances of the hardened tile ``ffe_tile`` and the top
``moldavite_ffe``.

The filter has 9 taps (``NUM_TAPS`` in ``rtl/ffe_pkg.sv``), the planned value, which
the first synthesis may move within 7 to 11 to bring the tile nearest its size
estimate.

The RTL is frozen at commit ``40244ea`` (rtl/ as of 2026-12-20). Both levels were
placed, routed and signed off from it, and later work changed only constraints, flow
scripts, sign-off settings and documents. A later change to the RTL is made as an ECO,
with its patch applied to a copy, so that the frozen design still rebuilds.

Below, N stands for ``NUM_TAPS``. Figures that depend on it are given as formulas or in
the table of tap counts, and figures marked as planned were estimated at 9 taps and
are replaced from synthesis and placement. Ports, registers, firmware sequences and the
outcome of colliding requests are specified in :doc:`interface`.

Arithmetic
----------

Widths
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - Sample x
     - 7 bits
     - -64 to 63
   * - Negated sample -x (``mul_neg``)
     - 8 bits
     - -63 to 64
   * - Coefficient c
     - 8 bits
     - -128 to 127
   * - Booth digit d
     - 3-bit select
     - -2 to 2
   * - Partial-product row d·x
     - 9 bits
     - -128 to 128
   * - Product c·x
     -
     - -8,128 to 8,192
   * - Sum with rounding, y + 128
     - 18 bits
     - within ±(N·8,192 + 128)
   * - Output
     - 10 bits
     - within ±32·N

Booth recoding
~~~~~~~~~~~~~~

Each coefficient is recoded in radix 4 into four digits,
d\ :sub:`j` = c[2j] + c[2j-1] - 2·c[2j+1] for j = 0 to 3, with c[-1] = 0, so that
c = Σ d\ :sub:`j`·4\ :sup:`j`. A digit is held as a select code {negative, two, one}.

.. list-table::
   :header-rows: 1

   * - Digit
     - Select code
     - Row
   * - 0
     - 000
     - 0
   * - +1
     - 001
     - x
   * - +2
     - 010
     - 2x
   * - -1
     - 101
     - -x
   * - -2
     - 110
     - -2x

Codes 011, 100 and 111 are never produced. A zero digit has code 000 whichever bit
pattern gives it, so a zero row never selects -x.

Partial-product rows and the constant row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Output i has one row for each tap k and digit j, d\ :sub:`kj`·x\ :sub:`i-k` at weight
4\ :sup:`j`, so 4·N rows in all. The digits follow the modified Booth table of
*Research and Implementation of a 64-bit High-Performance Fused Multiply-Add Unit*,
section 1.1.2. The top supplies both x and -x, so every row is the
exact product as a 9-bit two's complement value, and no negation bit enters the tree.

The sign bit (bit 8) of every row is inverted instead of extended. Read as an unsigned
9-bit number, the row then equals d·x + 256, which lies between 128 and 384. Over all
rows this adds N·256·(1 + 4 + 16 + 64) = N·256·85. One constant row K removes that
bias and adds the rounding half 2\ :sup:`7` in the same step:

.. math::

   K = \left(2^7 - N \cdot 256 \cdot 85\right) \bmod 2^{18}

At 9 taps the bias is 195,840 and K = (128 - 195,840) mod 262,144 = 66,432. The tile
sums its rows and K modulo 2\ :sup:`18`, which gives S = (y + 128) mod 2\ :sup:`18`
for the exact FIR sum y. Since \|y + 128\| stays below 2\ :sup:`17` for up to 15 taps,
S read as an 18-bit two's complement number is exactly y + 128, and carries out of
bit 17 are dropped everywhere in the tree and the adder. Rounding therefore costs no
logic. The method is the simplified partial-product sign extension of *Research and
Implementation of a 64-bit High-Performance Fused Multiply-Add Unit*, chapter 3,
applied to rows that are already exact.

Output and range
~~~~~~~~~~~~~~~~

The output is bits 17 to 8 of S, which is ⌊(y + 128)/256⌋ as a 10-bit two's
complement number, the sum shifted right by 8 and rounded half up. The largest
product magnitude is 8,192 (c = -128, x = -64), so the output lies within ±32·N, which
is ±288 at 9 taps and ±352 at 11. That is inside the 10-bit range of -512 to 511, so the
saturation that the interface states can never act, and no logic implements it. The
model and the testbench still drive the extreme cases.

Tap count
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - N
     - Rows with K
     - K
     - Output within
     - Rows after each tree level
     - Tile samples
     - ``dig_sel`` bits
   * - 7
     - 29
     - 109,952
     - ±224
     - 15, 8, 4, 2
     - 14
     - 84
   * - 8
     - 33
     - 88,192
     - ±256
     - 17, 9, 5, 3, 2
     - 15
     - 96
   * - 9
     - 37
     - 66,432
     - ±288
     - 19, 10, 6, 4, 2
     - 16
     - 108
   * - 10
     - 41
     - 44,672
     - ±320
     - 21, 11, 6, 4, 2
     - 17
     - 120
   * - 11
     - 45
     - 22,912
     - ±352
     - 23, 12, 6, 4, 2
     - 18
     - 132

Reduction and final adder
~~~~~~~~~~~~~~~~~~~~~~~~~

Each tree level takes the rows in groups of four through 4:2 compressors, sends three
left-over rows through a 3:2 carry-save adder and passes one or two left-over rows on.
The last two rows go to a Kogge-Stone adder, and only bits 17 to 8 of its sum leave the
tile. Bits 7 to 0 only produce the carry into bit 8. The compressor follows *A Novel
Design of Vector Radix-8 Multiply-Accumulator*, section 4, and the adder *Automated HDL
Generation of Two's Complement Dadda Multiplier with Parallel Prefix Adders*, section
III-D.

Slicing
~~~~~~~

The slicing rule is given in :doc:`interface`. Each slicer compares y with the three
thresholds and the four levels at once, seven signed 10-bit compares. The threshold
count then selects the Gray code and one of the four level results, so the error sign
does not wait for the count.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Placed in
     - Logic ahead of it
     - Data clock gate enabled by
   * - 1
     - ``in``
     - west band
     - input pins
     - ``adc_valid``
   * - 2
     - ``mul``, history
     - spine
     - channel crossing, -x
     - ``in`` valid
   * - 3
     - T1
     - tile
     - input buffers, Booth select, first tree levels
     - ``mul_valid``
   * - 4
     - T2
     - tile
     - last tree levels, prefix adder
     - T1 valid
   * - 5
     - ``dec``
     - spine
     - slicer and error sign
     - T2 valid
   * - 6
     - ``out``
     - east band
     - channel crossing, output pins
     - ``dec`` valid

A word on ``adc_data`` in cycle c leaves on ``dec_symbols`` and ``dec_err_sign`` in
cycle c+6, for every word and symbol. The requirement allows 10 cycles. The pipeline
has no stall. Every slot moves one stage a cycle, and a bubble is a slot with its valid
low. The throughput is therefore 64 symbols a cycle at any tap count when
``adc_valid`` is high in every cycle. At 53.125 GBd it is high in about 425 cycles of
512.

Valid bits and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The valid bit of each stage is a plain flop clocked every cycle with a synchronous
reset. A valid behind the stage clock gate would hold a 1 through a bubble and send the
word before it twice. The data registers of a stage load through ``ffe_clock_gate``,
enabled by the valid of the stage before. Where a gated register has a synchronous
reset (the history), the synchronized reset is ORed into the gate enable, because
otherwise a reset during a pause in traffic would not reach it.

The history holds the last N-1 samples of the last valid word and loads together with
``mul``. It resets to zero, so the first word after a core reset reads zeros for the
samples before it. Other data registers have no reset.

Commit
~~~~~~

The core takes a commit at one clock edge, called E here, in the cycle in which it sees
the synchronized request. The shadow set is stable at E because shadow writes wait while
the commit is pending.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - E
     - The digit-select registers (every tile's copy) load the Booth codes of the shadow
       coefficients. The staged thresholds and levels load from the shadow set. The
       commit marker is set in stage 2.
   * - E+1
     - The marker moves to stage 3.
   * - E+2
     - The marker moves to stage 4, and the slicer thresholds and levels load from the
       staged registers.

A word that enters stage 2 at edge e is Booth-selected into T1 at e+1 with the digit
selects held after e, and sliced into ``dec`` at e+3 with the slicer values held after
e+2. Both are the new set exactly when e is E or later. Every word is therefore
filtered and sliced with one configuration, and the switch happens once, at the first
valid word that enters stage 2 at E or later.

The marker is clocked every cycle, not with the valid, so the slicer is loaded two
cycles after E even when no words arrive. The staged registers take their copy at E,
so shadow writes after the acknowledge cannot reach the slicer. Two commits are at
least two edges apart, which the four-phase handshake guarantees many times over. A
core reset returns the digit selects, the staged and slicer values and the marker to
zero.

Capture
~~~~~~~

The core takes a capture start at an edge S. A start marker is set in the stage-1
slot loaded at S and moves every cycle with the valid bits. The sample side counts the
valid slots from the marked one on as they enter stage 2, and writes their samples to
SRAMs 0 to 2. The decision side counts the valid slots from the marked one on as they
leave stage 5, and writes SRAMs 3 and 4. The 64 sample bits of SRAM 3 travel beside the
pipeline in gated registers of stages 2 to 5. Every SRAM is written through the input
registers of ``ffe_capture_ram``. Each side stops after 256 valid words, and
``CAPTURE_BUSY`` falls once the decision side has written its last word. Both sides
thus record the same words, which are the valid words loaded into stage 1 at S or
later. A new start restarts each side when the marker reaches it, and a core reset
stops both and clears the markers.

From release 1.2 the sample side decimates by the stride of ``CAPTURE_STRIDE``, and the
decision side follows it. The sample side copies the register at the edge that takes
the start, where it is stable because a stride write waits while the start is pending. It keeps that copy, a
skip count and a running flag, and its active flag now means that the next valid word
in its slot is a record. The flag is set one valid word ahead, so the SRAM write terms
are those of release 1.1 (``in_valid`` and the marker or the active flag), and no new
gate enters the write, address select and input gate paths, the top's slowest.

- On a record the skip count loads the stride copy, and the active flag is set if the
  copy is zero. The record at address 255 clears the running and active flags.
- On each skipped valid word of a running side the count steps down, and the active
  flag is set when it reaches zero.
- A marker on a bubble clears the skip count and sets the active flag, so the first
  valid word after it is the first record.

Each word that the sample side writes carries a record flag down the pipeline beside
its valid bit, and the flag in the dec slot is the decision side's active flag. The
decision side therefore writes exactly the words that the sample side wrote, in the
same order, whatever the stride and however starts and resets fall, and it needs no
stride copy of its own. ``CAPTURE_BUSY`` is held by the sample side's running flag and
by the record flags until the last decision record is written. A core reset clears the
stride copy, the skip count, the running flag and the record flags.

Firmware reads use the first cycle in which the addressed SRAM is not written. SRAMs 0
to 2 are written as words enter stage 2 and SRAMs 3 and 4 as words leave stage 5, so a
read of one group waits only for writes to that group. The read word is loaded into
the core's 128-bit read register in the cycle after the SRAM read, the only cycle in
which the SRAM output holds it.

The project keeps its own behavioral model of ``fakeram_256x128`` with plain overwrite
(``tb/models/fakeram_256x128.v``), used in every simulation. The model from the kit
ORs each write into the old word and drives X on ``rd_out`` when idle.

Tile stages
~~~~~~~~~~~

The tile has two stages. The parameter ``STAGE_CUT`` of ``ffe_compressor_tree`` is the
number of tree levels ahead of T1, 2 at 9 taps, where ten rows remain. Ten rows of 18
bits would take 180 flops an output, but columns that are constant or always zero are
removed by synthesis, so 104 flops an output (832 a tile) remain at 9 taps. The arrival estimates below use 100 to 150 ps a 4:2 level (130
taken), about 200 ps for the input buffers and Booth select and about 180 ps for the
prefix adder, all planned from the SS Liberty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Path
     - Planned arrival at SS
   * - T1
     - 200 ps input budget, 200 ps buffers and select, two levels of 130 ps
     - 660 ps
   * - T2
     - 60 ps clock to output, three levels of 130 ps, 180 ps adder
     - 630 ps

The requirement holds the worst arrivals of the stages within 120 ps of each other at
SS. A level is moved between stages with ``STAGE_CUT`` once placed arrivals are known,
and the arrivals are measured again whenever N changes. A third stage would only come in
if no restructuring brought every stage's worst arrival below 950 ps (5% of the period
short of it) at SS, since three stages would each be about half empty. The stage count
is two.

Floorplan
---------

Top
~~~

The top is a 2:1 rectangle, taller than wide. Tiles stand in two columns of four rows
on either side of a spine of about 40 um, between a west band and an east band of
12 um each. Plain channels of 10 um separate the rows, and no plain channel between
tiles is wider than 10 um. The south band of about 94 um holds the SRAMs, the capture
logic, the control port and the clock-domain crossings. A north margin of 4 um closes
the die. With a tile side T, the die is (2T + 64) by (4T + 128) um, which is 2:1 for
any T, for example 224 by 448 um at T = 80 um.

Every tile has all its signal pins and its clock pin on one edge. West-column tiles are
placed R0 with that edge facing east, and east-column tiles MY, so both columns face the
spine. The spine holds ``mul``, the history, the digit-select copies, the slicers and
``dec``, each row's part beside the two tiles it serves. Row r holds tiles 2r (west) and
2r+1 (east) and outputs 16r to 16r+15, and reads samples 16r-N+1 to 16r+15, so the
last N-1 samples of one row's range are read again by the row below. Every tile has its
own copy of the N+7 samples it reads, so a sample read by two rows has a copy in each. Row 0
reads samples -N+1 to -1 from the
history, which is loaded from row 3's samples and runs the height of the die in one
cycle.

Raw samples (112 bits a row) cross the west tile of their row in a horizontal corridor,
and decisions (48 bits a row) cross the east tile the same way. The top has only M7
over a tile, running north and south, so these buses stay out of the tiles.

.. list-table::
   :header-rows: 1

   * - Row
     - Tiles
     - Samples read
     - Corridor
   * - 0
     - 0, 1
     - -N+1 to 15
     - north margin
   * - 1
     - 2, 3
     - 17-N to 31
     - channel between rows 0 and 1
   * - 2
     - 4, 5
     - 33-N to 47
     - channel between rows 2 and 3
   * - 3
     - 6, 7
     - 49-N to 63
     - north edge of the south band

No channel carries two rows' buses, and the channel between rows 1 and 2 carries none.
A 10 um channel has about 270 tracks on M2, 200 on M4 and 150 on M6. The 4 um north
margin has about 250 on the three layers together, of which row 0 uses 112.

The five SRAMs (``fakeram_256x128``, 16.72 by 84 um, pins on M4 along one long edge)
stand upright in the south band in mirrored pairs, R0 and MY, whose pin edges face a
common logic channel of about 15 um. That channel holds the capture write registers
and the hold buffers at the SRAM pins. The fifth SRAM faces a channel of its own. The
SRAMs take about 129 um of the die width.

The multiple and digit-select registers have one copy for each tile, each behind its
own clock gate so that synthesis does not merge them, and each copy drives the pins of
one tile only. Placement puts every copy beside its tile. Should routing still show
more than 24 loads on a net driven by such a register, the register is split further
by a scripted step that keeps equivalence.

Tile
~~~~

The tile is square at 58% utilization. The first synthesis fixed its core side at
66.69 um and its die at 68.85 um (run ``ffe_tile-place-1``). Its pins are ordered along the spine edge by sample and
output index, on M4 and M6, with the clock pin at the middle of that edge.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - West
     - ``adc_data``, ``adc_valid``, in sample order from north to south
     - M4, M6
   * - East
     - ``dec_symbols``, ``dec_err_sign``, ``dec_valid``, in symbol order from north to
       south
     - M4, M6
   * - South
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_*``, ``scan_*``, with
       ``clk`` below the spine
     - M5, M7

The tile routes on M1 to M6 and the top on M1 to M7. M8 and M9 carry the top's power
grid, which reaches the tile grid through M7.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - Core
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - Control
     - ``cfg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns

Setup is timed at SS, 0.63 V, 100 C, and hold at SS and FF, with uncertainty of 30 ps
for setup and 10 ps for hold and a 5% OCV derate early and late, in both modes. The
clocks are propagated after clock tree synthesis.

Resets
~~~~~~

``rst_n`` resets the core domain and ``cfg_rst_n`` the control domain. Each is asserted
asynchronously at the pin and released through ``ffe_reset_sync`` two edges of its own
clock later. Every other flop resets synchronously or not at all, so every other flop
can be a scan flop. The tile's ``rst_n`` is the top's synchronized core reset.

The core reset clears the stage valids, the history, the digit selects, the staged and
slicer values, both markers, the capture counters and the core side of each handshake,
and sets the sticky core-reset flag. The control reset clears the port, the pending
flags, ``CAPTURE_READ`` and ``CAPTURE_DATA``. The shadow set has no reset, because the
core may be copying it when a control reset arrives. What each reset does at the ports
is given in :doc:`interface`.

Crossings
~~~~~~~~~

Commit, capture start, the flag clear and capture reads each cross from ``cfg_clk`` to
``clk`` through ``ffe_handshake``, a four-phase level handshake with ``ffe_sync`` on
request and acknowledge. The requester raises its request only while it sees the
acknowledge low, and every operation behind a request can be repeated without harm.
The request register rises one ``cfg_clk`` cycle after the acknowledge of the write that
sets the pending flag, or up to three while the previous handshake of the same kind
returns to zero, and then passes two synchronizer flops, up to three core cycles. A
pending request stays raised through a core reset, so a request acknowledged at least
four ``cfg_clk`` cycles (20 ns) before ``rst_n`` rises has crossed before the core
leaves reset, and the core answers it in its first cycle out of reset. An acknowledge
seen while the core-in-reset status is high is not accepted, and the request is answered
again after the reset.

The core does not act on a flag clear that reaches it in its first 24 cycles out of
reset. Such a clear completes without clearing the flag, so the flag keeps reporting the
reset. At 1.0 GHz and 200 MHz a clear acknowledged before ``rst_n`` rose reaches the
core by its 17th cycle out of reset (up to three ``cfg_clk`` cycles to the request
register and three core cycles through the synchronizer). One acknowledged 25 ns or
more after ``rst_n`` rose reaches it from the 28th cycle, because the request register
rises a ``cfg_clk`` cycle after the acknowledge and the core leaves reset at most 3 ns
after ``rst_n`` rises. One written after ``STATUS`` has shown ``CORE_IN_RESET`` at 1 and
then at 0 reaches it from the 26th, because that bit falls two ``cfg_clk`` cycles after
the core leaves reset and the ``STATUS`` read and the ``CONTROL`` write follow. The
hold-off of 24 cycles lies between these bounds.

The shadow set and the 128-bit read word are qualified data. The receiving side samples
them only after its synchronized request or acknowledge, and the sending side holds them
until the handshake completes. The core-in-reset status and the core-reset flag reach the
control domain through ``ffe_sync``.

Each crossing path has ``set_max_delay -ignore_clock_latency`` of 1.0 ns (one core
period) and no hold check. The bound keeps every path of a qualified word shorter than
the two synchronizer edges that its request or acknowledge needs, so the word has
settled when it is sampled.

Scan
~~~~

Full scan uses ASAP7 scan flops, swapped in after floorplan and stitched by placement.
Once the clock tree is built, the top's own chains are stitched again, one clock leaf
and one branch of the tree at a time, so that most shift hops stay on one leaf and need
no hold buffer. Chains never mix clocks. Every clock gate takes ``scan_en`` on its test enable, so
shift clocks every flop. ``scan_mode`` holds both synchronized resets released and
keeps the synchronizer flops out of the chains. Shift runs at 100 MHz on both clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
     - Planned length
   * - 0 to 15
     - tile t holds chains 2t and 2t+1
     - ``clk``
     - about 760
   * - 16 to 22
     - top core flops
     - ``clk``
     - about 700
   * - 23
     - top control flops
     - ``cfg_clk``
     - about 350

That makes 24 ``scan_in`` and 24 ``scan_out`` ports. Each tile chain ends on the top
flop nearest its ``scan_out`` pin, so that the wire from a north tile to the south edge
is timed from flop to flop. The scan step reports the final lengths, which
:doc:`integration` lists.

Budgets
-------

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - ``clk`` pin to a tile clock pin, at SS
     - 300 ps
   * - Tile clock pin to a tile flop, at SS
     - 220 ps
   * - Insertion to a tile flop
     - 520 ps
   * - Late arrival with 5% OCV
     - 546 ps
   * - Requirement on the late arrival to any flop
     - 595 ps
   * - Skew over every core flop, tiles included
     - 100 ps

The 49 ps left under the cap leave little room for useful skew. The top's flops are
balanced to the tiles' internal latency, which the tile's timing view gives, with one
exception: the groups that hold the sample port flops are balanced 20 ps early at SS,
since their clock wires along the west band shrink less towards FF than the other
groups' delay buffers, and the sample ports have no minimum input delay to meet hold
with. Their paths to the multiples have over 250 ps of setup to spare. Flat timing over both netlists is the judge, through the project's insertion and
skew script.

Tile ports
~~~~~~~~~~

Tile port delays count from the mean clock arrival at the tile's flops.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay
     - Left for the tile
   * - ``mul_valid``, ``mul_pos``, ``mul_neg``, ``dig_sel``
     - input 200 ps max, 20 ps min
     - 770 ps to T1 less setup
   * - ``eq_data``
     - output 550 ps max
     - 420 ps from T2
   * - ``scan_*``
     - as at the top
     -

The tile's buses are packed as below, with index 0 in the lowest bits. Tile sample s
is sample 8t + s - 8 of the word for tile t, where a negative index counts back into
the previous word, so samples 0 to 7 are the history of the tile's first output.

.. list-table::
   :header-rows: 1

   * - Port
     - Field
     - Bits
   * - ``mul_pos``
     - sample s, x as 7-bit two's complement
     - 7s + 6 to 7s, s = 0 to 15
   * - ``mul_neg``
     - sample s, -x as 8-bit two's complement
     - 8s + 7 to 8s, s = 0 to 15
   * - ``dig_sel``
     - digit j of tap k, code {negative, two, one}
     - 3(4k + j) + 2 to 3(4k + j)
   * - ``eq_data``
     - output i, which reads samples i + 8 - k for taps k = 0 to 8
     - 10i + 9 to 10i, i = 0 to 7

The input delay covers the ``mul`` and digit-select registers' clock to output and the
spine wiring. The minimum of 20 ps is a register next to the pin. The output delay
covers the spine wiring, the slicer and the setup of ``dec``.

Top ports
~~~~~~~~~

The top's port delays, drivers and loads are the specification's limits
(``signoff/moldavite_ffe.limits.toml``), listed with the clock requirements in
:doc:`integration`. They count from the mean clock arrival at the port registers.

IR drop, threshold voltage and fanout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Static IR drop, top grid
     - 2.5% of the supply
   * - Static IR drop, inside the tile
     - 0.5%
   * - Power of each SRAM for IR analysis
     - 5 mW
   * - SLVT cells, at each level
     - 25% at most
   * - Loads on a net from a digit-select or multiple register, after routing
     - 24 at most

The drops of the two levels add, and together they meet the 3% per rail of the
requirement. LVT cells are unrestricted.

The plan duplicates the multiple and digit-select registers after placement, one copy
near each tile that reads them. We write the copies in the RTL instead, one for each
tile behind its own clock gate (``ffe_multiples`` and ``ffe_coeff``), so that synthesis
keeps them apart and each register drives the pins of one tile only. No netlist step is
then needed, sign-off's equivalence check covers the copies with the rest of the RTL,
and the placer puts each copy beside the pins of its tile.

Cells
~~~~~

The counts below are the synthesized netlists of the frozen RTL (``40244ea``), as Yosys
counts them after ABC with the flow's settings (synthesis of ``40244ea``,
``moldavite_ffe-synth-1``, which repeats the tile's count of ``ffe_tile-synth-1``
exactly). Only standard cells are counted. The top's count leaves out the tiles and the
SRAMs, and neither level yet has the buffers, clock tree and hold repair that placement
and routing add. Each module's flops are its ``DFF`` cells, before the scan swap.

.. list-table:: Tile at 9 taps
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Flops
     - Contents
   * - ``ffe_pp_select``
     - 288
     - 10,944
     - 0
     - 36 Booth rows of 9 bits for each of 8 outputs
   * - ``ffe_compressor_tree``
     - 8
     - 10,952
     - 832
     - 4:2 levels and the T1 register, 104 bits an output
   * - ``ffe_prefix_adder``
     - 8
     - 688
     - 0
     - Kogge-Stone adder
   * - ``ffe_tile``, own cells
     - 1
     - 167
     - 81
     - T2 outputs (80 bits) and the stage valid
   * - ``ffe_clock_gate``
     - 16
     - 16
     - 0
     - T1 and T2 gates
   * - Total
     -
     - 22,767
     - 913
     - 2,751.4 um2

Of the tile's cells, 3,234 are buffers that ABC put on the digit and row fanout (2,880
in the row selects). The floorplan removes them before it sizes the core, which leaves
19,525 cells (``ffe_tile-synth-1``), and placement buffers those nets again by distance.

.. list-table:: Top, own cells
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Flops
     - Contents
   * - ``ffe_slicer``
     - 64
     - 13,812
     - 0
     - seven signed 10-bit compares, Gray code and error select
   * - ``ffe_multiples``
     - 1
     - 4,752
     - 1,848
     - history (56), -x of 72 samples, eight copies of 16 samples of x and -x (1,792,
       since -x and x share their lowest bit)
   * - ``ffe_capture``
     - 1
     - 2,847
     - 422
     - sample delay through stages 2 to 5 (256), read word (128), counters and markers
   * - ``ffe_coeff``
     - 1
     - 2,453
     - 1,006
     - Booth recode, eight digit-select copies (864), staged and active values (140),
       commit marker
   * - ``ffe_capture_ram``
     - 5
     - 1,390
     - 690
     - SRAM input registers, 138 bits each
   * - ``ffe_regs``
     - 1
     - 1,135
     - 318
     - control port, shadow set (142), ``CAPTURE_DATA`` (128)
   * - ``ffe_ingress``
     - 1
     - 899
     - 449
     - ``in`` register
   * - ``moldavite_ffe``, own cells
     - 1
     - 413
     - 198
     - ``dec`` registers (192), stage valids, core-reset flag
   * - ``ffe_egress``
     - 1
     - 387
     - 193
     - ``out`` register
   * - ``ffe_clock_gate``
     - 57
     - 57
     - 0
     -
   * - ``ffe_handshake``
     - 4
     - 44
     - 8
     -
   * - ``ffe_sync``
     - 11
     - 44
     - 22
     -
   * - ``ffe_reset_sync``
     - 2
     - 12
     - 4
     -
   * - Total
     -
     - 28,245
     - 5,158
     - 3,676.1 um2

Synthesis gave 36% more cells than the planned tile (16,700) and 41% more than the
planned top (20,000). The register bits were planned close to what synthesis kept, but
the cells for each bit of logic were not.

- Slicers, 13,812 against 5,800. The slicing rule compares every output with three
  thresholds and four levels at once, so the top holds 7 × 64 = 448 signed 10-bit
  compares. Each maps to about 30 cells (216 a slicer with the Gray code and the level
  select), where the plan allowed about 13. The count follows from the rule and does not
  depend on the tap count.
- Flop cells at the top. ``DFFHQx4`` is the library's only rising-edge flop with a true
  output, and the flow bars it, so every flop is a ``DFFHQNx1`` with an inverter on its
  output. Outside the slicers the top has 5,360 inverters for its 5,158 flops, and the
  plan counted none.
- Booth row selects, 10,944 against 5,200. A row takes 38 cells, three a bit for the
  choice among x, 2x, -x and -2x, plus an inverter and ten ``BUFx2`` on the digit
  fanout. The plan allowed two cells a bit and no buffers.
- Compressor trees, 10,120 cells of logic against 7,200. The full adders came out near the
  plan (265 an output, each a ``MAJx2`` and two XNOR cells, against 292). The plan did
  not count the other 470 cells an output: about 300 AND, OR and AO cells, 76 XOR
  cells beyond the full adders' own, 52 inverters and 44 buffers.
- Prefix adders, 688 against 1,400. Only bits 17 to 8 leave the tile, so bits 7 to 0
  reduce to the carry into bit 8.
- Tile input buffers, planned at 1,400 with the clock gates. Synthesis adds none, and
  placement buffers the inputs by distance (the routed tile holds 21,616 cells,
  ``ffe_tile-route-2``).
- Hold buffers at the SRAM pins, planned at 3,450 in the top. They are not synthesis
  cells. The routed top holds 8,626 repair buffers of every kind (``moldavite_ffe-route-1``).

With these rates the plan would have estimated the sizes below. They match the
measurement by construction, and they are kept so that a change of tap count or of the
slicing rule can be sized from them.

.. list-table::
   :header-rows: 1

   * - Level
     - Basis
     - Corrected plan
     - Measured
   * - Tile
     - 288 rows × 38, 8 trees × 1,265, 913 flops, 8 adders × 86, 102 gates and
       inverters at T2
     - 22,800
     - 22,767
   * - Top
     - 448 compares × 30 and 64 × 6 for the Gray code, 5,158 flops × 2,
       72 negations × 13, about 3,000 for the control port, capture control, clock gates
       and buffers
     - 28,100
     - 28,245

The requirement estimates 24,000 cells for the tile and 15,000 for the top. The tile
lies 1,233 below its estimate (``ffe_tile-taps-1`` chose 9 taps on that count). The top
is 88% over its estimate, and its slicers alone hold 13,812 cells. It stays 1,755 cells
under its locked ceiling of 30,000 (``signoff/moldavite_ffe.limits.toml``), and the tile
is far under its ceiling of 48,000.
