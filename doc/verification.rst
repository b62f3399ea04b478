Verification
============

The lane is checked against a bit-accurate model of the specification.
The model decodes every burst as the lane does, keeps the kernel store and
the LMS, answers the register port and writes the testbench's vectors.

Model
-----

The model is the Python package ``mlse_model`` in ``model/``.
It needs Python 3.11 and numpy.
It implements the specification at ``N_ENG`` = 10 bit for bit: the kernel
and targets, bursts framed by their start and end words with gaps inside,
the windows of a burst, the engine with its flush and errors, the LMS with
its stale rule, the register map with the kernel read holding register,
and resets through the reset bridge.

.. list-table::
   :header-rows: 1
   :widths: 15 60

   * - Module
     - Contents
   * - ``arith``
     - ``asr``, ``sat``, ``bitlen`` and ``phi``
   * - ``kernel``
     - targets by the Walsh-Hadamard butterfly, kernel words, the LMS step
   * - ``engine``
     - branch metrics, ACS, survivors, flush and errors of one window
   * - ``burst``
     - windows of a burst and its decision words
   * - ``channel``
     - the ONU channels
   * - ``regmap``
     - registers and the kernel store as the register port sees them
   * - ``timing``
     - timing assumptions and margins
   * - ``lane``
     - burst sequencing, events in time order, stale rule, register port
   * - ``scenario``
     - builder of a test's stimulus lines and register schedule
   * - ``cases``
     - the bench tests
   * - ``vectors``
     - writer and reader of the case files

The engine is written per step and per state, as the specification states
it, and decodes about 460 words a second
(``python3 model/gen_vectors.py --measure-ber 2000``: 16,000 words in
35 s).

Channel
~~~~~~~

Each ONU has its own memory-three Volterra channel.
A noiseless sample is the sum over ``m`` of ``c[m] * phi(m, j) / 1024`` in
sample steps, with ``j`` the context of the symbol and ``c`` the channel's
kernel in ``model/mlse_model/channel.py``.
Gaussian noise of 3.0 sample steps (standard deviation) is added, and the
sum is rounded half up and clamped to -32 to 31, which stands for the
receiver's limiter.
The true kernel is therefore the channel's own and is exactly
representable.

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - Term
     - Range over the eight ONUs
   * - main tap ``c[4]``, ``b(k)``
     - 12.0 to 14.0 sample steps
   * - first post-cursor ``c[2]``, ``b(k-1)``
     - 4.0 to 6.5 steps (31 to 48% of the main tap)
   * - second post-cursor ``c[1]``, ``b(k-2)``
     - 1.0 to 2.5 steps
   * - second-order ``c[3]``, ``c[5]``, ``c[6]``
     - -3.0 to 1.0 steps
   * - third-order ``c[7]``, constant ``c[0]``
     - -1.0 to 1.0 steps

The channels have no pre-cursor.
The kernel spans ``b(k)`` to ``b(k-2)`` only, so a pre-cursor term would
have no coefficient, and the last useful symbol of a burst is decided
without a later sample.
The two bits before a burst are 0, and gap samples are noise of 3.0 steps
around 0.

With the true kernels the model measures 225 bit errors in 1,024,000 bits
(220 ppm), 2,000 words on each of the eight ONUs.
You repeat the measurement with
``python3 model/gen_vectors.py --measure-ber 2000``.

Timing assumptions
~~~~~~~~~~~~~~~~~~

The model counts clock edges on the stimulus scale: the word of line ``c``
is in the sample port register at edge ``c + 1``.

.. list-table::
   :header-rows: 1
   :widths: 45 35

   * - Event
     - Edge
   * - burst-switch read, first word on line ``c0``
     - ``c0 + 2``
   * - write-back fires, end word on line ``cL``
     - ``cL + 121`` (``T_WB`` after the port register)
   * - ``SHORT_BURST``, end word on line ``cL``
     - ``cL + 2``
   * - ``SHORT_GAP`` and ``NO_START``, first word on line ``c0``
     - ``c0 + 1``
   * - ``LONG_GAP``, fifth gap cycle of a run on line ``g``
     - ``g + 1``
   * - decision word of the word on line ``c``
     - ``c + 1 + LAT``, ``LAT`` = 122
   * - write-back writes the kernel
     - 2 after it fires
   * - register transaction with ``at_cycle`` ``A`` takes effect
     - between ``A + 20`` and ``A + 120``
   * - next transaction of the queue starts
     - at most 64 after the previous one
   * - transaction issued within 32 cycles after ``rst_n`` rises
     - starts 32 after the rise
   * - first word taken after ``rst_n`` rises on line ``k0``
     - line ``k0 + 2``
   * - reset pulse on line ``p`` that one domain samples
     - the ``clk`` domain in reset on some lines of ``p`` to ``p + 63``,
       out of reset from ``p + 64``
   * - transaction issued from line ``p`` of such a pulse on
     - starts 32 after ``p + 64``

Within one cycle the model applies a reset, then a burst switch, a
write-back, a STATUS flag and a register transaction.
It applies the reset of a pulse on the pulse's line.
It applies a transaction 70 cycles after its start.

The interval from ``A + 20`` to ``A + 120`` is the model's bound, not a
measurement.
A probe of ``u_regport`` beside the bench under Icarus Verilog 13 measures
the RTL in ``r1_true_kernel``, ``r6_stale`` and ``regs`` with the bench's
``reg_clk`` phase (10 ns period, first rising edge at 3.3 ns).
A transaction that waits for neither a reset nor the previous transaction
starts in the ``clk`` domain 8 to 15 cycles after ``A``.
A kernel access that finds the store free reaches it about 10 to 14
cycles after ``A``, before the model's interval begins.
The model keeps its margins of 150 cycles regardless, so a kernel access
stays at least 140 cycles from the events it must not meet.

Margins
~~~~~~~

No outcome of a test may depend on where in its interval an event falls.
The model raises ``ModelError`` when a test breaks one of these rules:

- A kernel commit keeps 150 cycles from every burst switch and write-back
  of the same ONU.
- A kernel read keeps 150 cycles from every write-back of its ONU.
  A read of word 0 keeps it whatever its mask, since it fills the read
  holding register.
  A read of word 1, 2 or 3 that the held copy answers keeps no margin.
- A CTRL write keeps 150 cycles from every write-back.
- A STATUS access keeps 40 cycles from every flag that can change the bits
  it checks or clears.
  An LMS read keeps 40 cycles from every write-back, and a BSW read that
  checks ``LAST`` or ``MAX`` 40 cycles from every burst switch.
- A write-back write keeps 8 cycles from every burst switch of the same
  ONU (legal traffic keeps 12).
- A write-back keeps 16 cycles from a reset.
  No transaction is issued in reset or runs into one.
- A write-back keeps 16 cycles from the 64 hold lines of a reset pulse
  that one domain samples: before them it stands, after them it is lost.
  No hold line carries a word, and a burst ends at least 3 lines before
  the pulse.
  A transaction may be issued from the pulse's line on; none runs into it.
- A burst that breaks the input limits keeps 200 lines (``ISOLATION``)
  from every legal burst, and ``CTRL.LMS_EN`` is 0 at its write-back.
  A burst without ``smp_burst_start`` and a burst that a start word cuts
  make no write-back, so ``CTRL.LMS_EN`` may be 1 at the time it would
  fire.
- Every burst reads a kernel that has been written, so no unknown value
  enters the lane.

Each margin is counted from the ends of the transaction's interval.
A commit that races a write-back on purpose (test ``r6_stale``) falls
inside the burst, with the margin on both sides, so the burst is stale
for certain.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model takes these points as given where the specification is silent:

- The kernel store keeps its contents through a reset, because the macro
  has no reset.
  CTRL, STATUS, BSW and LMS are reset.
  The staging register has no reset, so its words are unknown until they
  are written (the specification, Clocks and resets).
- BSW reads 0 until the first burst switch after a reset.
  The model does not predict ``LAST`` and ``MAX``, so a test checks only
  bits 31:16 after a switch.
- With ``CTRL.LMS_EN`` at 0 a write-back changes no kernel, counter or
  flag.
- The decisions of a burst that breaks the input limits, and of the burst
  before a short idle, are not specified, and their words are DONT_CARE.
  A burst with a run of 5 or more gap cycles breaks them, and so do both
  bursts around a start word that comes while a burst is open, and a burst
  without ``smp_burst_start``.
  Its first word keeps ``dec_burst_start`` at 0.
  ``STATUS.ERR_COUNT`` and ``LMS.DROPPED`` are not predicted after the
  write-back of such a burst.
  A burst without ``smp_burst_start`` and a burst that a start word cuts
  make no write-back of their own (the specification, LMS), so they leave
  both predicted.
- A burst that a start word cuts sets no ``SHORT_BURST`` (the interface,
  STATUS flags).
  The model does not predict the flag when that burst is shorter than 128
  words.
- ``smp_burst_start``, ``smp_burst_end`` and ``smp_onu`` on a line without
  a word are not read.
- A burst still open at a reset is cut by it.
  A burst open at a reset pulse's hold or at the END line is a test error.
- The first burst after a reset may start on the first line taken.
  It is legal, sets no flag, and its lead-in ``z`` is zero.
- In a burst cut by a reset, a window whose samples were all taken keeps
  its decisions as a full window, and the words of later windows are
  DONT_CARE.
  The update of a burst cut by a reset is lost.
- The epoch of a decision word counts the resets after the opening one.
  The reset that opens the stimulus on line 0 is not counted.
  A reset pulse that one domain samples counts as a reset.
- The read holding register follows the transactions in their order: a
  read of kernel word 0 takes the stored kernel, and a read of word 1, 2
  or 3 of the same ONU returns the held word; a commit to any ONU and a
  reset clear it, and an LMS write-back leaves it as it is.
- A reset pulse that either domain samples resets both domains: the lane
  then behaves as after a reset of 24 lines, and its words in flight and
  the update of their burst are lost.
  A pulse that neither domain samples has no effect.

Vectors
-------

You generate the vectors with ``python3 model/gen_vectors.py``.
It writes ``tests/cases/NAME.stim.hex``, ``NAME.dec.hex``, ``NAME.reg.hex``
and ``NAME.meta.hex`` for each test and prints one line a test with its
cycles, words, bursts, bit error rate and limit, kernel updates,
transactions and run time.
Each file starts with the line
``// generated by model/gen_vectors.py: do not edit``, which ``$readmemh``
skips.
To change a test, you edit ``model/mlse_model/cases.py`` and generate the
files again.

.. list-table::
   :header-rows: 1
   :widths: 25 55

   * - Option
     - Effect
   * - ``--only NAME ...``
     - generates the tests named
   * - ``--latency N``
     - writes ``N`` as the expected ``LAT`` in every meta file; the
       default is the specification's 122, and 0 leaves the bench to take
       the latency of the first word
   * - ``--out DIR``
     - writes to ``DIR`` instead of ``tests/cases``
   * - ``--measure-ber WORDS``
     - measures each channel's bit error rate with its true kernel instead
       (``--noise`` sets the noise)

File format
~~~~~~~~~~~

Every file holds fixed-width hex records, one a line, most significant
field first.
The stimulus, decision and register files end with a line whose END flag
is set.

.. list-table::
   :header-rows: 1
   :widths: 12 12 56

   * - File
     - Bits
     - Fields
   * - ``stim``
     - 400
     - [399] END, [398] ``rst_n``, [397] ``smp_valid``,
       [396] ``smp_burst_start``, [395] ``smp_burst_end``, [394] HOLD,
       [393:392] PULSE,
       [391:384] ``smp_onu``, [383:0] ``smp_data``; line ``k`` is driven
       after edge ``k``
   * - ``dec``
     - 160
     - [159] END, [158] DONT_CARE, [157] ``dec_burst_end``,
       [156] ``dec_burst_start``,
       [155:152] epoch, [151:144] ``dec_onu``, [143:128] 0,
       [127:64] expected ``dec_data``, [63:0] sent bits (0 where unknown)
   * - ``reg``
     - 160
     - [159] END, [158] FIGURE_BSW, [157] AFTER_PULSE, [156] write,
       [155:124] ``at_cycle``, [123:108] address, [107:76] write data,
       [75:44] expected read data, [43:12] mask, [11:0] 0
   * - ``meta``
     - 128
     - [127:96] bit error limit in ppm (``0xFFFFFFFF`` off),
       [95:64] workload: 1 for the sustained workload, 2 for the
       line-rate test, else 0; [63:32] expected ``LAT`` (0 not checked),
       [31:0] 0

Reset pulses
~~~~~~~~~~~~

The bench places a reset pulse itself, from the reg_clk phase and the clk
period, on the line whose PULSE field is not 0.

.. list-table::
   :header-rows: 1
   :widths: 10 60

   * - PULSE
     - Pulse
   * - 1
     - 5 ns low, centred between two ``reg_clk`` rising edges; ``clk``
       samples it on four edges and ``reg_clk`` on none
   * - 2
     - 0.6 ns low around a ``reg_clk`` rising edge and between two ``clk``
       rising edges; ``reg_clk`` samples it and ``clk`` does not
   * - 3
     - 0.3 ns low between a ``clk`` rising edge and the falling edge after
       it, off every ``reg_clk`` edge; neither domain samples it

A pulse of kind 1 or 2 opens 64 HOLD lines.
On a HOLD line ``rst_n`` stays high, the line carries no word, and the
bench takes the line as a reset line: it starts a new epoch on the first
one, drops the words in flight and does not judge the decision port.
A decision word after the hold with no word taken since fails the run.
A transaction with AFTER_PULSE starts in the first ``reg_clk`` cycle after
the pulse has ended, and its ``at_cycle`` is the pulse's line.
The bench fails a pulse of kind 1 or 2 while a register transaction is
pending, a pulse that does not fit between the edges it must avoid, and a
run that places fewer pulses than the stimulus holds.

Tests
~~~~~

Every test opens with 24 lines (30 ns) of reset and loads the kernels of
its ONUs through the register port, 64 cycles a transaction.
Its bursts of ONU channels follow, with noise samples in the gaps.
After the last write-back of an ONU it reads that ONU's kernel with full
masks, and at the end it reads STATUS.
The bit error limit is 3 times the model's rate on the test's own data,
rounded up, and at least 200 ppm.
The table holds the figures that
``python3 model/gen_vectors.py --out DIR`` prints; the files it writes are
identical to ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 17 39 8 8 8 8 8

   * - Test
     - Contents
     - Cycles
     - Words
     - Trans.
     - BER (ppm)
     - Limit (ppm)
   * - ``workload``
     - ONUs 5, 42 and 130 at 2-word gaps, with the 1024-word burst of the
       throughput figure; BSW read with FIGURE_BSW
     - 3,815
     - 2,430
     - 27
     - 251
     - 753
   * - ``r1_true_kernel``
     - ten bursts of ONUs 17 and 99 from their true kernels; gaps of 119
       and 130 lines, so that a burst-switch read meets the read and then
       the write of a write-back; a commit of ONU 77 inside the first
       write-back
     - 3,138
     - 1,713
     - 21
     - 228
     - 685
   * - ``r2_back_to_back``
     - ten bursts of ONUs 0 and 201 at 2-word gaps, 128 to 257 words, odd
       and even
     - 2,856
     - 1,676
     - 17
     - 205
     - 616
   * - ``r4_two_onus``
     - eight alternating bursts of ONUs 42 and 130 from detuned kernels
     - 2,554
     - 1,324
     - 17
     - 354
     - 1,063
   * - ``r5_residues``
     - a reset after the preload, a 129-word burst on the first line taken,
       then bursts of odd and even length
     - 2,407
     - 1,035
     - 17
     - 211
     - 635
   * - ``r6_stale``
     - two bursts of ONU 5 two words apart (the second is stale), then a
       commit in mid-burst (the burst is stale, the commit stands); LMS
       counters; a kernel whose targets saturate, a reset, and a 521-word
       burst at 16 steps of noise with a commit in mid-burst
     - 3,578
     - 1,571
     - 28
     - 312
     - 938
   * - ``r7_short_long``
     - a 128-word and a 1,999-word burst of ONU 201 from a detuned kernel
       with ``LMS_SHIFT`` 0, each followed by a kernel read; ONU 77 written
       with 0x7FFF and then with 0x8000 in every coefficient and read back
     - 3,559
     - 2,127
     - 31
     - 984
     - 2,954
   * - ``regs``
     - reset values, CTRL fields, unmapped addresses, staging and commit
       (also across ONUs), STATUS flags from a 5-word burst, a 1-word gap
       and a burst without ``smp_burst_start``, write-1-to-clear
     - 3,724
     - 648
     - 49
     - 241
     - 724
   * - ``reset``
     - ``rst_n`` low for 24 cycles (30 ns) 300 words into a burst, a burst
       on the first line taken, reset values and an access right after the
       reset
     - 2,283
     - 901
     - 23
     - 191
     - 574
   * - ``lms_reads``
     - ONUs 17 and 130 from detuned kernels at 2-word gaps: a 129-word
       burst followed by the other ONU's burst, then bursts of 128, 130
       and 129 words, and both kernels and the LMS counters read back;
       a word-0 read of ONU 17 in mid-burst, words 1 to 3 of ONU 130
       without a word-0 read, the write-back of ONU 17, words 1 to 3 of
       ONU 17 from the held copy, then words 0 to 3 again; words 1 to 3
       after a commit to ONU 77 and after a reset
     - 6,375
     - 2,932
     - 51
     - 533
     - 1,599
   * - ``pulse_clk``
     - CTRL at ``LMS_SHIFT`` 3, ``SHORT_BURST`` set, and a commit of ONU 5
       as the last of 11 accesses; a burst of ONU 5 whose update refines
       that kernel, with a pulse of kind 3 in mid-burst; a pulse of kind 1
       while the words of ONU 42 are in flight; CTRL, STATUS and LMS read
       from the first ``reg_clk`` cycle after it, then the kernel of
       ONU 5; bursts of both ONUs after it
     - 3,647
     - 764
     - 28
     - 247
     - 742
   * - ``pulse_reg``
     - as ``pulse_clk``, with a pulse of kind 2
     - 3,647
     - 764
     - 28
     - 288
     - 865
   * - ``gaps_line_rate``
     - ONUs 0, 99 and 201, two from detuned kernels: eight bursts of 128 to
       600 words at 2-cycle gaps between bursts, each at the line rate with
       gap runs of 1 to 4 cycles at random positions (one cycle in 36);
       random ``smp_burst_start``, ``smp_burst_end`` and ``smp_onu`` on
       every line without a word; the figure of decisions per valid input
       word
     - 4,007
     - 2,145
     - 26
     - 248
     - 744
   * - ``gaps_edges``
     - ONUs 17 and 130 from detuned kernels: a gap in the first word's cycle
       of every burst and in the cycle before the end word; two and three
       runs of 4 inside one window; the shortest burst with 10 gap cycles in
       the burst switch's cycles 1 to 12; a run of 4 before each of 20
       words; the write-back of a burst in runs of gaps of the next; a
       commit of ONU 77, kernel reads of ONU 130 and a STATUS read while
       every word follows a run of 4; a start word 2 cycles after an end
       word; BSW read with FIGURE_BSW
     - 3,919
     - 1,109
     - 32
     - 352
     - 1,057
   * - ``gaps_limits``
     - ONUs 0 and 255 with the LMS off: runs of exactly 4 set no flag; a
       run of 5 in mid-burst and a run of 6 before the end word set
       ``LONG_GAP``; a start word while a burst is open sets ``SHORT_GAP``;
       a one-word burst sets ``SHORT_BURST``; write-1-to-clear; then the
       LMS on and legal bursts with gaps
     - 4,410
     - 1,135
     - 32
     - 394
     - 1,181
   * - ``reset_no_start``
     - ONUs 99 and 0 from detuned kernels: a reset after 300 words of a
       burst of ONU 99 at the line rate; the rest, 1,000 words at the line
       rate, opens a burst without ``smp_burst_start`` whose first word
       names ONU 0, with ``CTRL.LMS_EN`` at 1; CTRL, both kernels, LMS and
       STATUS read after the time of its write-back; a legal burst of ONU 99
       200 lines later, its kernel and LMS read back
     - 4,071
     - 1,500
     - 25
     - 251
     - 754

The sixteen tests hold 57,990 stimulus cycles and 23,774 decision words
(6.9 MB of files).
The stimulus of every burst ends with ``smp_burst_end`` on its last word,
save the bursts that a reset cuts in ``reset`` and ``reset_no_start`` and
the burst that a start word cuts in ``gaps_limits``.

Bench runs
~~~~~~~~~~

The lane bench ``tb/mlse_lane_tb.sv`` runs the tests that ``+test=NAME``
names, or several in turn with ``+test=NAME,NAME`` (up to four).
Each test opens with its reset lines, so the lane starts it from reset;
the bench checks each test as it ends and prints ``BENCH PASS`` after the
last.
Sign-off allows twelve runs, and the sixteen tests need four runs of two.

For every decision word the bench checks ``dec_data`` (unless DONT_CARE),
``dec_burst_start``, ``dec_burst_end``, ``dec_onu``, the epoch and a
latency of exactly the meta file's ``LAT``, 122 cycles; ``dec_valid``
therefore repeats the input's valid pattern, gaps included.
In every cycle without ``dec_valid`` it requires ``dec_data``,
``dec_burst_start`` and ``dec_burst_end`` at 0.

It prints these figures:

- ``FIGURE decisions_per_cycle``: in the sustained workload (workload 1
  in the meta file), 64 times the words of its longest burst over the
  cycles from its first to its last decision word; bursts without gaps,
  so it measures the lane's capacity, 64.
- ``FIGURE decisions_per_word``: in the line-rate test (workload 2), 64
  times the decision words over the valid input words of the test.
- ``FIGURE burst_switch_cycles``: ``BSW.MAX`` from a read with FIGURE_BSW,
  which must hold 1 <= ``LAST`` <= ``MAX`` <= 12.
- ``FIGURE cycles`` and ``FIGURE ber_ppm`` over the tests of the run.

Test runs
---------

You run the model's tests with ``python3 -m pytest -q model/tests``.
They need pytest (``python3 -m pip install pytest``).
They check targets from hand-computed kernels, branch metrics at the
saturation edges, the modulo compare and the tie rule, error-free decoding
and the flush on noiseless channels, the LMS normalisation and saturation,
the stale rule, the register staging and commit, the read holding
register, reset pulses and their holds, and the margin rules.
They also check the properties of the bench tests on the model:

- In ``r1_true_kernel`` every written-back coefficient stays within 256
  (one target step, 1/4 sample step) of the true kernel.
  The largest distance in the test is 86.
- In ``r1_true_kernel`` one switch read meets the read and one the write
  of a write-back, and the commit of ONU 77 reaches the store inside the
  first write-back's lock.
- In ``r7_short_long`` the largest distance to the true kernel falls from
  2,500 to 678 after the short burst and to 173 after the long one, and no
  coefficient saturates.
- In ``r7_short_long`` every word of ONU 77 reads back 0x7FFF7FFF and then
  0x80008000.
- In ``r6_stale`` the first burst after the reset reads targets of 127 and
  -128, and the interval of its commit lies inside it, more than 150
  cycles from its switch and from its write-back.
- In every test each reset lasts at least 24 lines.
- In ``lms_reads`` the first eight bursts are at 2-word gaps, of 129,
  128, 130, 129, 128, 130, 129 and 129 words, and each applies its update
  with all its errors counted.
  The kernels read back after them are the model's, and ``UPDATES`` is 8.
- In ``lms_reads`` the write-back of ONU 17 lands more than 150 cycles
  after the interval of the word-0 read and more than 150 cycles before
  the interval of the reads of the held copy.
  Those reads return the kernel before the write-back, which differs from
  the kernel after it in words 1, 2 and 3.
  The reads after a commit and after a reset return the kernel after the
  write-back of their burst, which differs from the kernel before it in
  words 1, 2 and 3.
- In ``pulse_clk`` and ``pulse_reg`` the pulse follows an odd number of
  accesses, the last a commit to ONU 5, and CTRL holds a value other than
  its reset value.
  The refined kernel differs from the committed one in all four words, the
  update of ONU 42 is lost, and the access after the pulse is the first
  one, a read of CTRL.

- A burst's first window decides the same for lead-in samples of -32, 0
  and 31, while a window without the restart at step 8 decides
  differently for the same lead-ins (``test_first_window_ignores_lead_in``).

- In ``gaps_line_rate`` 2,145 words fill their bursts' cycles at
  777.7/800 of the clock within 0.002, in gap runs of 1 to 4 cycles, every
  burst has gaps, lines without a word carry start and end flags, and every
  burst applies its update with ``STATUS`` at 0.
- In ``gaps_edges`` every burst has a gap in its first word's cycle, the
  shortest burst has 10 gap cycles among cycles 1 to 12, the fire, read
  and write of a write-back fall on gap lines of the next burst, and at
  least nine register accesses take effect while every word follows a run
  of 4.
- In ``gaps_limits`` the STATUS reads expect 0, ``LONG_GAP``, 0,
  ``LONG_GAP``, ``SHORT_GAP``, 0, ``SHORT_BURST`` and 0 in turn, the words
  of exactly the limit-breaking bursts are DONT_CARE, and the one-word
  burst's word carries both ``dec_burst_start`` and ``dec_burst_end``.
- In ``reset_no_start`` the reset cuts a burst with gaps, and its rest, a
  burst with gaps without ``smp_burst_start`` that names the other ONU,
  makes no write-back.
  ``CTRL`` reads its reset value (``LMS_EN`` 1) after the time of the
  write-back's write, both kernels read back as preloaded, ``LMS`` reads 0
  and ``STATUS`` ``NO_START``, all with full masks.
  A legal burst more than 200 lines later applies its update, and
  ``UPDATES`` reads 1 (``test_reset_no_start_writes_no_kernel``).

The rules of bursts with gaps each have a test:

- ``test_pause_inside_a_burst_keeps_one_burst``: a 256-word burst with an
  empty cycle after word 36 is one burst and decodes without error on a
  noiseless channel.
  It stood as a strict expected failure for review finding R17 until the
  model took gaps.
- ``test_gaps_change_no_decision``: one 300-word burst laid with and
  without gaps (line-rate runs, a run of 4 before every word, runs through
  the burst switch, gaps at the first and last words) gives the same
  decisions, errors, count and written-back kernel, and ``STATUS`` 0.
- ``test_burst_ends_at_its_end_word``: the gap between bursts counts from
  the end word; ``dec_burst_start`` and ``dec_burst_end`` mark the first
  and the end word.
- ``test_lead_in_is_the_line_before_the_start_word``.
- ``test_run_of_four_gaps_is_legal`` and
  ``test_run_of_five_gaps_sets_long_gap``, with
  ``test_long_gap_needs_lms_off``.
- ``test_start_word_in_open_burst_sets_short_gap`` and
  ``test_short_burst_without_end_word_leaves_short_burst_open``.
- ``test_word_outside_a_burst_without_start_sets_no_start``.
- ``test_no_start_burst_makes_no_write_back``,
  ``test_cut_burst_makes_no_write_back`` and
  ``test_cutting_burst_still_needs_lms_off``: with ``CTRL.LMS_EN`` at 1 a
  burst without its start word and a burst that a start word cuts change
  no kernel, counter or ``ERR_COUNT``; the cutting burst has a write-back
  and needs the LMS off.
- ``test_flags_without_a_word_are_not_read``.
- ``test_burst_open_at_the_end_is_refused`` and
  ``test_one_word_burst_has_both_flags``.
- ``test_line_rate_gaps_fill_one_cycle_in_36``.

Finally they parse every case file back and generate every test again in
memory, and fail when a file differs from the generator's output.
Run ``gen_vectors.py`` after every change to the model.

.. list-table::
   :header-rows: 1
   :widths: 45 20 15

   * - Run
     - Result
     - Time
   * - ``python3 model/gen_vectors.py --out DIR``
     - 16 tests written, identical to ``tests/cases``
     - 86 s
   * - ``python3 -m pytest -q model/tests``
     - 140 passed
     - 115 s
   * - ``python3 model/gen_vectors.py --measure-ber 2000``
     - 220 ppm
     - 35 s

Partition unit bench
--------------------

``make check-part-unit`` drives ``mlse_part`` at its own ports
(``tb/unit/part_tb.sv``) with 300 windows from ``tb/unit/part_vectors.py``.
The windows come in bursts of 1 to 12, with a random lag of the target
set, random gaps and random descriptor bits on the beats where they mean
nothing; a burst's first window carries ``win_first``.
Every decision word and error is compared with the model's.
A run gives 580 words and 2,040 errors, all matched.
A copy of the RTL whose engines ignore ``win_first`` fails with 65
mismatches.

Coverage
--------

Coverage counts the RTL lines and branches that all bench runs together
reach.
The bar is 90% of each.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 8

   * - Run
     - Lines
     - Branches
     - Time
   * - ``signoff run -j 4 signoff/mlse_lane.toml -D
       power_sources=build/exp_d2/no_power_sources.toml --only
       lock,design,bench,coverage,mutants --out build/exp_d2/signoff_fn``
     - 99.06% (949 of 958)
     - 97.13% (339 of 349)
     - 97 s
   * - ``signoff run signoff/mlse_part.toml --only coverage
       --out build/signoff/verif_part_cov -j 4``
     - 100% (326 of 326)
     - 100% (106 of 106)
     - 831 s (in run part-signoff-5)

Two tests reach points for coverage:

- ``r6_stale`` loads a kernel whose targets saturate at 127 and -128, so
  ``tgen`` saturates both ways.
- ``r1_true_kernel`` meets the first three rows of the table "Requests
  that meet" in the Oroblanco-MLSE interface.
  After a gap of 119 lines a switch read falls in the cycle of the
  write-back read of the burst before (``lms`` waits in ``WB_READ``).
  After a gap of 130 lines it falls in the cycle of the write
  (``lms`` waits in ``WB_WRITE``).
  A commit of ONU 77 falls in the lock of the first write-back
  (``regport`` waits in ``EX_COMMIT``).

The commit reaches the store 14 cycles after its ``at_cycle`` with the
bench's ``reg_clk`` phase.
A change of the bench's register timing moves it out of the lock without
a failure, and coverage then lists ``rtl/regport.sv:253`` again.

No point is excluded.
These points stay unreached:

- ``rtl/lms.sv:201`` and ``202``: saturation of an LMS sum.
  Sums do not saturate in bursts of up to 2^17 = 131,072 words.
- ``rtl/lms.sv:207``: saturation of the error count, at 2^20 - 1 errors,
  a burst of about 300,000 words.
- ``rtl/lms.sv:316`` and ``317``: a bank that turns stale while its
  write-back waits in ``WB_READ``.
  It needs a write of the bank's ONU in the cycle before the fire; the
  model's margin rules keep commits 150 cycles from the write-backs of
  their ONU.
- ``rtl/lms.sv:319``: a second blocked cycle in ``WB_READ``.
  It needs a kernel write in the cycle before the fire and a switch read
  in the cycle after it, or switch reads in consecutive cycles.
- ``rtl/lms.sv:403`` and ``406``: saturation of a new coefficient.
  A step moves each coefficient by 0.5 to 1 times its distance to the
  kernel that fits the burst, which lies within 16 bits.
- ``rtl/regport.sv:258``: the default arm of ``ex_state``.
  ``ex_state`` leaves reset as ``EX_IDLE`` and takes only its five codes,
  so no input reaches it.
  An exclusion by text would also drop the default arm of ``rq_state``
  (line 130), which ``RQ_ACK`` reaches: both lines read ``default: begin``.

Mutants
-------

The mutant check inverts or fixes one bit of the RTL at a time and counts
the mutants that make a bench run fail.
The bars are 26 of 30 mutants drawn over all modules and 14 of 20 in
control logic.
The partition's mutants lie in ``u_part0``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 8

   * - Run
     - All modules
     - Control logic
     - Time
   * - ``signoff run -j 4 signoff/mlse_lane.toml -D
       power_sources=build/exp_d2/no_power_sources.toml --only
       lock,design,bench,coverage,mutants --out build/exp_d2/signoff_fn``
     - 27 of 30
     - 14 of 20
     - 877 s
   * - ``signoff run signoff/mlse_part.toml --only mutants
       --out build/signoff/verif_part_mut -j 8``
     - 27 of 30; 2 more proved equivalent, 1 set aside
     - 17 of 20
     - 2,250 s (in run part-signoff-5)

Kills
~~~~~

With the nine tests as first written the lane's bench caught 23 of 30 and
13 of 20, and the partition's 26 of 30 and 16 of 20.
These additions catch the others:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Caught by
   * - lane 1
     - ``kstore.wr_lms`` stuck at 1: a commit does not mark stale the
       bank that wrote back last
     - ``r6_stale``: a commit in the first burst after a reset, when that
       burst and the last write-back both use bank 0
   * - lane 7
     - ``eng_bmu``: bit 2 of a two-step metric lost in one compare of
       partition 2, engine 7
     - ``r6_stale``: the burst after the reset at 16 steps of noise
   * - lane 24
     - kernel store write data bit 77 stuck at 1; it is bit 13 of
       ``c[4]``, which every channel's main tap sets
     - ``r7_short_long``: ONU 77 written with 0x7FFF and with 0x8000 in
       every coefficient and read back
   * - lane 92
     - ``wdist``: every window of partition 0 marked last, so its tail is
       zeroed and its decisions flushed at step 71
     - ``r6_stale``: noise
   * - lane 97
     - ``engine``: ``pending_short`` stuck at 0 in partition 0, engine 5
     - ``r6_stale``: 521 words, whose short last window 260 goes to that
       engine; seven errors in place of four set ``ERR_COUNT``
   * - lane 106
     - ``tgen``: acknowledges gathered only while no switch runs, so
       ``BSW`` stays 0
     - ``workload``: the bench requires 1 <= ``LAST`` <= ``MAX`` <= 12 on
       its ``FIGURE_BSW`` read
   * - partition 96
     - ``engine``: ``back_last`` stuck at 1 in engine 6
     - ``r6_stale``: noise

The noisy burst decodes at 16 sample steps of noise, far below the
operating point, so that path metrics tie often and the tie rule, the
flush and the compares decide many symbols.
Its bits stay out of the bit error rate of ``r6_stale``.
Its 261 windows give every engine six or seven noisy windows.

Survivors
~~~~~~~~~

Lane (the run in the table above, 27 of 30 and 14 of 20):

- 9: ``tgen.bsw_count`` stops at 253 in place of 255.
  A switch completes within 12 cycles and a new one restarts the count.
- 13: the test enable of one engine's pipeline clock gate inverted, so
  the pipeline clock runs in idle cycles.
  Path metrics restart at step 0, survivors refill by step 8 and the flush
  register and error buffer load only under their enables, so no output
  changes.
  The proof did not finish on the lane.
- 18: ``reg_seen_d`` stuck at 0 in the reset bridge.
  It changes ``reg_rst`` only after a pulse that ``reg_clk`` samples at
  one edge alone.
  Number the ``reg_clk`` edges from E0, the edge that samples the pulse;
  they are 10 ns apart and ``clk``'s are 1.25 ns apart.

  - ``reg_seen`` is 1 from E1 to E2, and ``reg_rst`` is 1 from E2.
  - ``rst`` follows ``reg_seen`` through ``u_reg_seen_to_clk`` within
    three ``clk`` edges, 3.75 ns after E1, so ``u_rst_to_reg_clk`` samples
    it at E2 and holds ``reg_rst`` at 1 from E4.
  - The RTL holds ``reg_rst`` at 1 from E3 to E4 through ``reg_seen_d``;
    the mutant drops it, so the register port's flops leave reset for the
    one edge E4.
    Their readiness synchroniser was cleared at E3, so ``clk_ready`` is 0
    at E4 and no request is taken; ``rp_ack`` and ``rp_rdata`` load 0, and
    the acknowledge synchroniser loads the ``clk`` domain's toggle, which
    ``rst`` cleared from E1 + 3.75 ns to E3 + 3.75 ns.
  - At E5 ``reg_rst`` resets every ``reg_clk`` flop again, so the state
    equals the RTL's from E5, and both leave reset at E6.
    ``reg_rst_done`` is 0 for one cycle after E4, when ``rst`` has
    already fallen, and ``rst`` stays 0.
  - After a sighting of two or more edges, or while ``rst`` is 1,
    ``u_rst_to_reg_clk`` holds ``reg_rst`` and ``reg_seen_d`` changes
    nothing.

  The mutant is therefore equivalent at the lane's ports while three
  ``clk`` periods are shorter than one ``reg_clk`` period; only
  ``reg_rst`` shows it.
  The bench may not reach inside the design, and the netlists that the
  mutant and gate-level runs simulate have no net named ``rst``.
- 94: ``part_link.active`` resets to 1.
  After a reset the first beat at a partition is a ``win_start``, which
  sets it anyway.
- 96: the load condition of ``pending_first`` inverted in partition 0,
  engine 0, so the register loads ``win_first`` in every cycle but the
  launch.

  - The engine is launched in the cycle ``L`` in which the partition's
    input register holds a window's first beat.
    ``wait_count`` starts at ``START_DELAY - LAUNCH_DELAY - 2`` = 5, so
    ``go`` comes in cycle ``L + 6``, and ``front_first`` takes
    ``pending_first`` at its end.
    The RTL gives it ``win_first`` of cycle ``L``, the mutant that of
    cycle ``L + 5``, the window's sixth beat.
  - The partition registers ``win_first`` only with a beat, and a window's
    eight beats come on consecutive cycles.
    Each link of ``wdist`` changes ``first_q`` only at a window's first
    beat.
  - ``ingest`` starts windows at least 2 cycles apart, since a start needs
    ``odd`` at 1 and clears it, and ``win_count`` gives each link every
    fourth window, so windows start at least 8 cycles apart at a link,
    whatever the input.
  - Cycles ``L`` to ``L + 7`` therefore hold one window's ``win_first``,
    and no output changes.
    A reset clears ``armed``, so no ``go`` follows a launch across it.

  The premise lies at the partitions' ports inside the lane, which the
  bench may not reach.
- 98: ``pending_short`` inverted, its hold path included, so the flag
  toggles every cycle between the window's close and the decision stage.
  The distance is fixed, and the decision stage takes the true value.
- 105: ``ks_lock`` without ``WB_WRITE``.
  In ``WB_WRITE`` the LMS requests the store, which blocks register grants
  already.
- 107: ``tgt_valid_q`` stuck at 1 in partition 1.
  The set of ``tgt_bid_q`` reloads its own data every cycle, and the early
  acknowledge does not end a switch measurement before the other three.
- 109: ``final_beat`` stuck at 1 in ``last_q`` of ``wdist``'s link 3, so
  ``win_last`` at partition 3 repeats the link's last flag in every cycle
  instead of on the window's last beat alone.
  The partition registers ``win_last`` only with a beat, and an engine
  takes it only with ``win_close``, on the window's eighth beat, where
  ``final_beat`` is 1 anyway.

Mutant 27, one carry of the carry-save compare in partition 3, engine 1,
fails the run ``regs,gaps_limits``.

Partition (run part-signoff-5, 27 of 30 and 17 of 20):

- 11: ``tgt_ack`` inverted.
  The lane's switch measurement waits for the other three partitions.
- 13: ``back_last`` stuck at 1 in ``short_window``.
  ``back_short`` is 1 only on a short last window, where ``back_last`` is 1.
- 23: ``back_tag[2]`` inverted, its hold path included.
  The bit toggles at a fixed distance from its load and reads true when
  the word leaves.
- 91: ``busy`` with ``front_run`` inverted in engine 2.
  The pipeline clock runs in idle cycles and skips the first cycle of a
  window, whose samples and phase the front already holds a cycle early.
- 92: the odd read enable of store pair 2 stuck at 1.
  The extra reads change the macro's output only after the engine's
  staging register has taken it.
- 102: ``flush_use`` without ``stage_valid[4]`` in engine 5.
  The decision-stage step counter rests past the flush range while idle.

These reasons are analysis of the RTL, not proofs; ``mutants/mutants.csv``
in each run's folder lists every mutant and its verdict.

Four-state check
----------------

``make check-fourstate`` runs ``flow/scripts/fourstate.sh``.
It builds the lane RTL, the memory models and the bench with Icarus
Verilog 13 (``iverilog -g2012 -gsupported-assertions``) and runs the
``reset`` test, with a reset in mid-burst and register reads right after
it.
The ICG cells use the kit's model ``asap7sc7p5t_SEQ_RVT_TT_220101.v``,
read in place from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``.
Memory contents and registers without reset start unknown.

The check fails on:

- an unknown ``dec_valid``, ``dec_burst_start``, ``dec_burst_end`` or
  ``rp_ack`` once the bench judges outputs, or an unknown bit in a compare
  of ``dec_data``, ``dec_onu``, ``dec_burst_start``, ``dec_burst_end`` or
  ``rp_rdata``, by the bench's own checks;
- an unknown ``dec_onu`` or ``dec_data`` in any of those cycles, or an
  unknown ``rp_rdata`` with ``rp_ack``, by a probe beside the bench;
- a ``BENCH FAIL``, error or failed assertion line, no ``BENCH PASS`` as
  the last line, a run over 600 s, a missing tool or kit model, or an
  Icarus older than 13.

The bench compares ``dec_data``, ``dec_onu``, ``dec_burst_start``,
``dec_burst_end`` and ``rp_rdata`` with ``!==``, so under Icarus an unknown
bit fails the bench.
It does not compare ``dec_data`` of a DONT_CARE word or ``rp_rdata``
outside the mask; the probe covers those bits.
A build of the bench without the probe, with ``lms_dropped`` left without
reset, fails the ``reset`` test at the LMS read after the reset:
"mismatch cycle 1320 register transaction 9 at 0004: expected 00000000
mask ffffffff, got xxxx0000".
With the probe the check stops at the same read, at cycle 1318.

Icarus leaves out the RTL's two concurrent assertions (``merge_onehot``
in ``rob``, ``bsw_bound`` in ``tgen``); the Verilator bench runs them.
Icarus 13 reports ``$isunknown`` of a known concatenation wider than 64
bits as 1, so the probe tests each signal alone.

``make check-fourstate-selftest`` copies ``rtl/`` to
``build/verif/fourstate_bad/`` twice and removes one reset with ``sed``
in each copy: ``valid_line`` in ``out_delay.sv`` and ``lms_dropped`` in
``lms.sv``.
Each copy must fail the check with an unknown bit.

.. list-table::
   :header-rows: 1
   :widths: 30 55 10

   * - Run
     - Result
     - Time
   * - ``OUT_DIR=DIR bash flow/scripts/fourstate.sh`` (the script of
       ``make check-fourstate``)
     - PASS: 778 words checked, 123 skipped at 1 reset, 23 register
       transactions, no unknown bit
     - 70 s
   * - ``make check-fourstate-selftest BUILD=DIR``
     - PASS: ``valid_line`` fails with "BENCH FAIL cycle 38: dec_burst_end,
       dec_valid or dec_burst_start unknown"; ``lms_dropped`` fails with
       "BENCH FAIL cycle 1318: unknown bit on the register port: rdata
       xxxx0000"
     - 49 s

Scan shift
----------

The scan shift test traces every chain of a level's netlist and shifts a
random pattern through all chains at once in simulation.
The sign-off tool does not trace chains; this test does.
It is ``flow/scripts/scan_shift.py``, run by ``flow/mk/scan.mk``.

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - Target
     - Checks
   * - ``make check-scan-part``
     - the eight chains of ``mlse_part``
   * - ``make check-scan-lane``
     - the 40 chains of ``mlse_lane``, with the four partitions
   * - ``make check-scan-selftest``
     - that the check fails on broken chains and names them

Netlist
~~~~~~~

OpenROAD's ``write_verilog`` writes the netlist of the level's database
into ``build/scan/LEVEL/`` at every run, so the netlist always matches the
database.
The databases are ``build/mlse_part/3_place.odb`` and
``build/mlse_lane/3_place.odb`` by default.
``SCAN_PART_ODB`` and ``SCAN_LANE_ODB`` name a later stage's database, and
``SCAN_PART_LIST`` and ``SCAN_LANE_LIST`` its chain list.

Trace
~~~~~

The trace starts at each ``scan_out[i]`` and walks back to a scan input:

- through buffers and inverters, counting the inverters;
- through a scan flop from its output to the net on its ``SI`` pin;
- in the lane, through a partition instance from its ``scan_out[k]`` to
  its ``scan_in[k]``, adding the length and inversions of the partition's
  chain ``k`` as traced in the partition's netlist.

A scan flop is a Liberty cell whose next state with ``SE`` at 1 is ``SI``
or its complement, whatever ``D`` holds.
``SDFHx1_ASAP7_75t_L`` has only ``QN``, so each stage inverts.
A chain's length is its number of flops, the shift in cycles.
Its parity is the number of inversions modulo 2, flops and inverters
together.

The trace fails a chain that:

- starts at any port other than ``scan_in[i]``;
- reaches a logic cell, a tie cell, an open pin, an undriven net or a loop;
- holds a flop that shifts on the falling edge, whose clock is inverted or
  comes from no port through repeaters and clock gates, or whose ``SE``
  does not come from ``scan_en``;
- mixes clocks;
- differs from the flow's chain list (``reports/scan_chains.txt``) in its
  flop count, its first or last flop, or its clock.

In the lane, chains 0 to 7 are the top's and stand in the lane's chain
list.
Chain ``8p+8+i`` must pass through chain ``i`` of partition ``p``
(``u_part0`` to ``u_part3``) and hold no flop of the top.

The trace also reports design errors: a scan flop in no chain, a flop or
latch without scan, a clock gate whose ``SE`` is not ``scan_en``, and a net
with two drivers.

Simulation
~~~~~~~~~~

- Cells: Yosys ``read_liberty`` models every cell of the platform's TT
  Liberty, RVT and LVT.
  Yosys cannot model the state table of ``ICGx*_ASAP7_75t_*``, so the test
  writes a hand model: a latch, transparent while ``CLK`` is low, holds
  ``ENA | SE``, and ``GCLK = CLK & latch``.
  Cells without connections, the tap cells, are empty modules.
- Memories: the models in ``tb/models/``.
- Simulator: Verilator with ``--binary --timing``, ``-j`` set by
  ``THREADS`` (4 by default), C++ without optimisation.
- Bench: ``scan_en`` at 1, every clock at 10 ns in phase (``clk`` and
  ``reg_clk``), every other input random in every cycle, ``rst_n``
  included, and every register random at the start.
  The shift therefore works from any functional state.
- Pattern: random bits for each chain over ``2 L + 256`` cycles, ``L``
  being the longest chain.
- Comparison: ``scan_out[i]`` in cycle ``c + L(i)`` equals ``scan_in[i]``
  in cycle ``c``, inverted when the chain's parity is odd, for every
  ``c`` whose cycle ``c + L(i)`` lies within the run.
  A chain passes when every compared bit matches and its trace has no
  error.
- Diagnosis: the output of a failing chain is searched for the scan input,
  the delay and the polarity that it repeats.

The test prints each chain's length, inversions, clock and result, then
its trace errors, then ``N passed, N failed``.
It exits with 1 on a failed chain or a design error and with 2 on an
unreadable input, a Verilator failure or a simulation that stops early.

Lane
~~~~

In the lane bench the partitions are their netlists by default.
``SCAN_LANE_PARTS=shift`` replaces each partition with eight shift
registers of the traced lengths and parities, on the traced clock.
Such a register loads zeros while ``scan_en`` is 0, so a lost ``scan_en``
at a partition still fails.
With the netlists the bench also shifts through the partitions' own cells
and clock gates; the shift models check the lane's stitching only.
On a placed lane of 37,620 instances with 7,606 scan flops, the bench with
the partitions as netlists builds in 313 s with 3.5 GB on 4 threads and
runs in 4.3 s; with the shift models it builds in 55 s.

Self-test
~~~~~~~~~

``make check-scan-selftest`` edits a copy of the partition's netlist:

- it swaps the ``SI`` connections of the middle flops of chains 2 and 5;
- it cuts the ``SI`` connection of the middle flop of chain 7.

The check must fail, name chains 2, 5 and 7 in both the trace and the
shift, pass chains 0, 1, 3, 4 and 6, and end with ``5 passed, 3 failed``.
A netlist cut short after 100,000 bytes must fail as unreadable.

Limits
~~~~~~

- The cell models have no delay, so the test checks the order and
  polarity of each chain, not its hold timing.
- The test checks the shift only; capture with ``scan_en`` at 0 is not
  simulated.
- A falling-edge scan flop in a chain is a trace error, since the bench
  counts the shift in rising edges.

Results
~~~~~~~

The partition's placed database holds 8,717 scan flops in eight chains of
1,089 or 1,090 flops.
No chain holds an inverter, so each chain's parity is its length modulo 2.
7,942 of the flops take their clock from one of the 48 clock gates.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Run
     - Result
     - Time
   * - ``make check-scan-part``
     - 8 passed, 0 failed; 1,346 or 1,347 bits compared a chain
     - 111 s (build 99 s, run 0.4 s)
   * - ``make check-scan-selftest``
     - PASS: chains 2, 5 and 7 fail in trace and shift, the other five
       pass; the truncated netlist fails
     - 131 s
