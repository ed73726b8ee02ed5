Moldavite-FFE interface
=======================

Moldavite-FFE equalizes one PAM4 receive lane. It takes a word of 64 ADC samples
on every valid core cycle and returns 64 Gray-coded decisions and 64 error signs six
cycles later. Firmware configures it through a request/acknowledge register port on
its own clock and reads back captured bursts from five SRAMs.

This note gives what is seen at the ports and registers of ``moldavite_ffe``. The
widths are those at ``NUM_TAPS`` = 9. The arithmetic, pipeline and floorplan are in
:doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``adc_data``
     - in
     - 448
     - ``clk``
     - 64 samples, 7-bit two's complement. Sample i is in bits ``[7i+6:7i]`` and sample 0 is the oldest
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - ``adc_data`` holds a word in this cycle
   * - ``dec_symbols``
     - out
     - 128
     - ``clk``
     - Symbol i in bits ``[2i+1:2i]``, Gray coded
   * - ``dec_err_sign``
     - out
     - 64
     - ``clk``
     - Error sign of symbol i in bit i
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - ``dec_symbols`` and ``dec_err_sign`` hold a word in this cycle
   * - ``cfg_clk``
     - in
     - 1
     -
     - Control clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - Control reset, active low, asserted asynchronously, released through a synchronizer
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - Transfer request
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - Byte address. Bits 1 and 0 are ignored
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Transfer acknowledge, high for one cycle a transfer
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid in the cycle in which ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 24
     -
     - One bit a scan chain
   * - ``scan_out``
     - out
     - 24
     -
     - One bit a scan chain

Every output is driven from a register. ``scan_out`` bits 16 to 23 are tied low in the
RTL and are connected by the scan step after placement.

Sample and decision streams
---------------------------

A word is taken in every cycle in which ``adc_valid`` is high. There is no back
pressure. A word presented in cycle c leaves on ``dec_symbols`` and ``dec_err_sign``
with ``dec_valid`` high in cycle c+6, for every word and every symbol. Bubbles (cycles
with ``adc_valid`` low) travel through the pipeline in the same way and appear as
cycles with ``dec_valid`` low. Words leave in order, each exactly once.

Output i of a word is

.. math::

   y_i = \mathrm{sat}_{10}\left(\left\lfloor \frac{\sum_{k=0}^{N-1} c_k\, x_{i-k} + 128}{256} \right\rfloor\right)

with ``N = NUM_TAPS``, 8-bit signed coefficients ``c_k`` and samples ``x_j`` of the
same word for j from 0 to 63. Samples with a negative index come from the previous
valid word (``x_{-1}`` is its sample 63). After a core reset the previous word reads
as all zeros. The 10-bit saturation never acts with these widths.

The symbol counts the thresholds that y exceeds, ``count = (y > t0) + (y > t1) + (y > t2)``
with signed 10-bit compares, so any order of the thresholds is allowed. The count
is sent in Gray code.

.. list-table::
   :header-rows: 1

   * - Count
     - Symbol bits [1:0]
   * - 0
     - 00
   * - 1
     - 01
   * - 2
     - 11
   * - 3
     - 10

The error sign is 1 when ``y < level[count]`` (signed), using the four levels.

Control port
------------

A transfer completes at the rising ``cfg_clk`` edge at which ``cfg_req`` and
``cfg_ack`` are both high. The requester raises ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` and holds all four until that edge. ``cfg_ack`` is high
for exactly one cycle a transfer and rises no earlier than the cycle after the one in
which ``cfg_req`` is first seen high. The requester may keep ``cfg_req`` high after a
completed transfer and present the next transfer in the following cycle, or drop it.
Read data on ``cfg_rdata`` is valid only in the acknowledge cycle.

The port answers every address. A transfer is delayed (``cfg_ack`` held low) only in
these cases:

* a write to a shadow register (``COEFF``, ``THRESHOLD``, ``LEVEL``) while
  ``STATUS.COMMIT_PENDING`` is set waits until it clears;
* a write to ``CAPTURE_READ`` while ``STATUS.READ_PENDING`` is set waits until it
  clears;
* a write to ``CAPTURE_STRIDE`` while ``STATUS.CAPTURE_PENDING`` is set waits until it
  clears (release 1.2).

A delayed write is acknowledged in the cycle after the first one in which its flag
reads 0. Every other transfer is acknowledged in the cycle after the one in which its
request is first presented. Firmware that may hold the core in reset reads ``STATUS`` before such a write, because
the pending operation completes only after the core reset ends.

Registers
---------

Addresses are byte offsets. Unlisted addresses read as zero and ignore writes. Bits
beyond a register's width read as zero.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CONFIG``
     - RO
     - ``NUM_TAPS``
     - [7:0] number of taps
   * - 0x004
     - ``CONTROL``
     - W1
     - reads 0
     - [0] ``COMMIT``, [1] ``CAPTURE_START``, [2] ``CLEAR_RESET_FLAG``. Writing 1 sets
       the matching pending flag in ``STATUS``. Writing 0 has no effect
   * - 0x008
     - ``STATUS``
     - RO
     - see below
     - [0] ``COMMIT_PENDING``, [1] ``CAPTURE_PENDING``, [2] ``CLEAR_PENDING``,
       [3] ``READ_PENDING``, [4] ``CORE_IN_RESET``, [5] ``CORE_RESET_FLAG``,
       [6] ``CAPTURE_BUSY``
   * - 0x00C
     - ``CAPTURE_READ``
     - RW
     - 0
     - [7:0] SRAM address, [10:8] SRAM number. A write starts a read into the holding
       register
   * - 0x010 to 0x01C
     - ``CAPTURE_DATA0`` to ``3``
     - RO
     - 0
     - Holding register bits [31:0], [63:32], [95:64], [127:96]
   * - 0x020
     - ``CAPTURE_STRIDE``
     - RW
     - 0
     - [7:0] ``STRIDE`` (S). A capture records every (S+1)-th valid word. Release 1.2;
       in release 1.1 the address reads zero and ignores writes
   * - 0x100 + 4k
     - ``COEFF[k]``
     - RW
     - none
     - [7:0] shadow coefficient of tap k, signed, for k below ``NUM_TAPS``
   * - 0x140 + 4i
     - ``THRESHOLD[i]``
     - RW
     - none
     - [9:0] shadow threshold i, signed, for i from 0 to 2
   * - 0x150 + 4i
     - ``LEVEL[i]``
     - RW
     - none
     - [9:0] shadow level i, signed, for i from 0 to 3

The shadow registers have no reset and read back what was last written. They are
undefined until firmware writes them.

The status bits are as follows. The pending flags are set by a ``CONTROL`` or
``CAPTURE_READ`` write and clear when the core has carried out the operation. They
reset to 0 with the control domain. ``COMMIT_PENDING``, ``CAPTURE_PENDING`` and
``CLEAR_PENDING`` clear within 12 ``cfg_clk`` cycles while the core is out of reset.
``READ_PENDING`` clears within 12 ``cfg_clk`` cycles of the first core cycle that is
out of reset, four ``cfg_clk`` cycles or more after the ``CAPTURE_READ`` acknowledge,
and free of capture writes to the addressed SRAM. ``CORE_RESET_FLAG`` and
``CAPTURE_BUSY`` are undefined until two ``cfg_clk`` cycles after the first ``clk``
edge with ``rst_n`` low.

* ``CORE_IN_RESET`` is the core's synchronized reset seen through a synchronizer. It
  reads 1 from two ``cfg_clk`` cycles after ``rst_n`` falls until two ``cfg_clk``
  cycles after the core leaves reset. A core reset that no ``cfg_clk`` edge samples
  may not show in it, and ``CORE_RESET_FLAG`` reports such a reset.
* ``CORE_RESET_FLAG`` is kept in the core domain. Every core reset sets it, and only a
  ``CLEAR_RESET_FLAG`` clears it, as Resets states. A control reset leaves it as it is.
  Firmware reads it through a synchronizer, so a core reset of the minimum length or
  longer is seen. When it is set, a core reset has returned the active configuration
  to zero since the flag was last cleared, and firmware commits again.
* ``CAPTURE_BUSY`` is 1 from the start of a capture until its last word is written to
  the SRAMs. It reads 0 after a core reset. It reads 1 no later than
  ``CAPTURE_PENDING`` reads 0, so firmware that waits for both to be 0 never ends its
  wait before the capture has run.

Commit
------

Coefficients, thresholds and levels are written to the shadow set and take effect
together when firmware writes ``CONTROL.COMMIT``. The write is acknowledged at once and
sets ``COMMIT_PENDING``. The core copies the whole shadow set in one core cycle.

The new coefficients and the new thresholds and levels apply from the same word
onwards. Every valid word is filtered and sliced with one configuration, either the
old one or the new one, and all words after the first new one use the new one. The
first word that uses the new configuration is one presented on ``adc_data`` after the
``COMMIT`` write that set ``COMMIT_PENDING`` was acknowledged. Which one it is depends
on the clock phase, so the exact word is not specified.

Shadow writes wait while ``COMMIT_PENDING`` is set, so the committed set is exactly the
one that was in the shadow registers when ``COMMIT`` was written.

Capture
-------

Writing ``CONTROL.CAPTURE_START`` sets ``CAPTURE_PENDING``. When the core takes the
request it records 256 valid words at SRAM addresses 0 to 255, in order, and sets
``CAPTURE_BUSY`` until the last one is written. With the stride S from
``CAPTURE_STRIDE``, the capture records the first valid word after its start and then
every (S+1)-th valid word, so address a holds valid word a(S+1) counted from the first
record, and the last record is valid word 255(S+1). Bubbles are neither recorded nor
counted. With S = 0 every valid word is recorded, which is the capture of release 1.1.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Bits [127:0] of the word at address a
   * - 0
     - ``adc_data[127:0]`` of the a-th captured word
   * - 1
     - ``adc_data[255:128]``
   * - 2
     - ``adc_data[383:256]``
   * - 3
     - [63:0] ``adc_data[447:384]``, [127:64] ``dec_err_sign[63:0]`` of the same word
   * - 4
     - ``dec_symbols[127:0]`` of the same word

The first captured word is one presented on ``adc_data`` after the ``CAPTURE_START``
write that set ``CAPTURE_PENDING`` was acknowledged. At every address all five SRAMs
hold one and the same word. A ``CAPTURE_START`` written while a capture runs and no
start is pending restarts it: the new capture writes from address 0 with the next words
and its own stride, and addresses written by the earlier one are overwritten as the new
one reaches them.

The stride of a capture is the value that ``CAPTURE_STRIDE`` held when
``CAPTURE_START`` was written, because a stride write waits while the start is pending.
A stride written during a capture applies from the next ``CAPTURE_START``. The register
is in the control domain and returns to zero with a control reset only.

Firmware reads a captured word by writing ``CAPTURE_READ`` with the SRAM number and
address. ``READ_PENDING`` is set at once. The core reads the SRAM in the first cycle in
which that SRAM is not written by a capture, and ``READ_PENDING`` clears once the word
is in ``CAPTURE_DATA0`` to ``CAPTURE_DATA3``. A read therefore waits at most until the
running capture ends, and a ``CAPTURE_START`` written meanwhile restarts the capture
and extends the wait. With S above 0 the SRAMs are free in the cycles of skipped words,
so reads during a capture wait at most one record of their group. SRAM numbers 5 to 7
load zero into the holding register. Reads of ``CAPTURE_DATA`` while ``READ_PENDING``
is set return the previous word.

Resets
------

Each domain has its own reset. No port accepts a transfer while the logic behind it
is in reset. The minimum length of each reset and their order at power-up are given in
:doc:`integration`.

Core reset alone (``rst_n``):

* ``dec_valid`` falls at the first rising ``clk`` edge after ``rst_n`` falls and stays
  low until words arrive after the reset.
* ``adc_valid`` is ignored from the fall of ``rst_n`` until the second rising ``clk``
  edge after ``rst_n`` rises. The word presented in the cycle that follows that edge
  is the first one accepted.
* The pipeline, the history (read as zeros by the first word), the active
  coefficients, thresholds and levels, and any running capture are cleared. The
  outputs of a zero configuration are symbol 00 and error sign 0.
* ``CORE_RESET_FLAG`` is set. The shadow set, the SRAM contents and the control port
  are not touched.
* A commit, capture start or capture read acknowledged at least four ``cfg_clk`` cycles
  before ``rst_n`` rises is answered in the first core cycle after the reset, so a set
  committed then applies from the first accepted word. One acknowledged later may be
  answered a few cycles after the reset, as if written just after it. A request that
  was in progress when the reset arrived is answered again after it. These operations
  are idempotent, so a repeat has the same result as one completion.
* A ``CLEAR_RESET_FLAG`` acknowledged before ``rst_n`` rises never clears the flag that
  the reset set. One acknowledged 25 ns or more after ``rst_n`` rises, with no clear
  pending from before and no core reset since, clears it, as does one written after
  ``STATUS`` has shown ``CORE_IN_RESET`` at 1 and then at 0. One acknowledged between
  these may or may not clear it.

Control reset alone (``cfg_rst_n``):

* ``cfg_ack`` is low from the fall of ``cfg_rst_n`` until the second rising ``cfg_clk``
  edge after it rises. A request present in the cycle that follows that edge is
  served.
* ``STATUS`` pending flags, ``CAPTURE_READ``, ``CAPTURE_STRIDE`` and ``CAPTURE_DATA``
  return to zero. An operation in progress may or may not complete in the core.
  Firmware repeats it. A capture start that the core takes while the control reset
  clears ``CAPTURE_STRIDE`` may use any stride.
* The shadow set, the active configuration, traffic, captures and
  ``CORE_RESET_FLAG`` are not touched.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Shadow write while a commit is pending, including while the core is in reset
     - The write waits until the commit completes
   * - ``COMMIT`` written while a commit is pending
     - No further effect. One commit of the shadow set completes
   * - ``CAPTURE_START`` or ``CLEAR_RESET_FLAG`` written while its pending flag is set
     - No further effect. One operation completes, and a capture's first word may
       precede the second write
   * - ``COMMIT`` written during a core reset
     - Acknowledged at once. The commit completes after the reset ends and applies as
       Resets states, unless a commit written before the reset is still pending. The two
       are then one commit, which follows the row Core reset during a commit
   * - Core reset during a commit
     - The commit completes after the reset, so the set is active when ``COMMIT_PENDING``
       clears. A reset that starts within two ``cfg_clk`` cycles before the flag clears
       can still return the set to zero after the acknowledge has left the core.
       ``CORE_RESET_FLAG`` is set in every case, and firmware commits again when it sees it
   * - Control reset during a commit
     - ``COMMIT_PENDING`` clears. The active set is either the old or the new set as a
       whole. Firmware commits again
   * - ``CAPTURE_START`` during a capture, with no start pending
     - The capture restarts from address 0
   * - ``CAPTURE_START`` during a capture, with a new stride written in between
     - The capture restarts from address 0 with the new stride on both the sample and
       the decision side. Addresses not yet reached keep the earlier capture's words.
       SRAMs 3 and 4 take each word four cycles after SRAMs 0 to 2, so the five agree
       at an address once its decision record is written
   * - ``CAPTURE_STRIDE`` written while a capture start is pending
     - The write waits until ``CAPTURE_PENDING`` clears, so the pending capture uses the
       earlier stride and the next one the new stride
   * - ``CAPTURE_STRIDE`` written during a capture
     - Acknowledged at once. The running capture keeps its stride
   * - ``CAPTURE_START`` and ``COMMIT`` pending together
     - Both complete. Their order is free, so the captured words may use either
       configuration for words before the commit takes effect
   * - Capture read during a capture
     - The read of SRAM 0 to 2 or 3 to 4 uses the first cycle with no capture write to
       that SRAM. With ``adc_valid`` always high it waits for the end of the capture at
       S = 0, and for the next skipped word at S above 0
   * - Capture read while the core is in reset
     - The read completes after the reset ends
   * - ``CAPTURE_READ`` written while a read is pending
     - The write waits until the pending read completes
   * - Core reset during a capture
     - The capture stops and ``CAPTURE_BUSY`` reads 0. Words already written stay.
       ``CAPTURE_STRIDE`` keeps its value, and the next capture uses it
   * - Control reset during a capture
     - The capture runs to its end with its stride. ``CAPTURE_STRIDE`` reads 0
   * - ``CLEAR_RESET_FLAG`` and a core reset together
     - The flag reports the reset. Which clears leave it set and which clear it is given
       under Resets, core reset alone

Scan
----

With ``scan_mode`` high both synchronized resets are held released and the
synchronizer flops are out of the chains. With ``scan_en`` high every clock gate is
open and every scan flop shifts. Chains 0 to 15 are the tiles' (tile t holds chains
2t and 2t+1), chains 16 to 22 hold the top's ``clk`` flops and chain 23 its
``cfg_clk`` flops. Shift runs at 100 MHz on both clocks.
