Oroblanco-MLSE specification
============================

Oroblanco-MLSE is the upstream burst-mode equalizer lane of a 50G-PON OLT.
It takes 64 timing-recovered six-bit samples a cycle at 800 MHz and returns
64 hard decisions a cycle, 51.2 Gb/s against the 49.77 Gb/s line rate.
The detector is a maximum-likelihood sequence detector on a 4-state trellis
whose eight targets come from a pruned Volterra kernel of the burst's ONU.
An LMS unit refines each ONU's kernel from decision-directed errors.

The top level is ``mlse_lane``.
It holds the shared units and four copies of the partition ``mlse_part``
(``u_part0`` to ``u_part3``), each of which decodes 16 symbols a cycle with
ten radix-4 Viterbi engines.
The design is written in SystemVerilog and implemented in ASAP7 without the
SLVT mask.

Terms and number formats
------------------------

- A word is 64 samples, one clock cycle of the sample port.
- A symbol ``b(k)`` is a bit.
  Its level ``s(b)`` is +1 for a 1 and -1 for a 0.
- A sample ``x`` is a six-bit two's-complement integer (-32 to 31).
- A coefficient ``c[m]`` is a signed 16-bit integer in units of 1/1024 of a
  sample step.
- A target ``T[j]`` is a signed 8-bit integer in units of 1/4 of a sample
  step (six integer and two fraction bits).
- ``asr(v, n)`` is an arithmetic shift right, which rounds toward minus
  infinity.
  ``satN(v)`` clamps ``v`` to the range of a signed N-bit integer.
- ``bitlen(n)`` is the number of bits of the unsigned integer ``n``
  (``bitlen(1) = 1``, ``bitlen(448) = 9``).

Kernel and targets
------------------

A kernel is eight coefficients ``c[0]`` to ``c[7]``.
Coefficient ``c[m]`` multiplies the product of the levels of the symbols
that the bits of ``m`` select: bit 2 selects ``b(k)``, bit 1 ``b(k-1)`` and
bit 0 ``b(k-2)``.
``c[0]`` is the constant term, ``c[1]``, ``c[2]`` and ``c[4]`` are linear,
``c[3]``, ``c[5]`` and ``c[6]`` are second-order and ``c[7]`` is
third-order.
Higher powers vanish for binary symbols, so these eight terms are the whole
memory-three Volterra series.

The context of symbol ``k`` is ``j = 4 b(k) + 2 b(k-1) + b(k-2)``.
With ``phi(m, j) = (-1)^popcount(m AND NOT j)``, which is the product of the
levels that ``m`` selects, target ``j`` is::

    T[j] = sat8(asr(sum over m of c[m] * phi(m, j), 8))

``tgen`` computes the eight sums with a three-stage Walsh-Hadamard
butterfly (24 adders).
A kernel is stored as one 128-bit word with ``c[m]`` in bits
``16m+15:16m``.
``tgt_data`` carries ``T[j]`` in bits ``8j+7:8j``.

Bursts and windows
------------------

A burst runs from a start word to an end word.
Its first word has ``smp_burst_start`` at 1 and names the ONU on
``smp_onu``.
Its last word has ``smp_burst_end`` at 1.
A one-word burst has both flags on its one word.
``smp_burst_start``, ``smp_burst_end`` and ``smp_onu`` are read only with
``smp_valid`` at 1.

Inside a burst ``smp_valid`` may be 0 in any cycle.
A cycle inside a burst without a word is a gap.
The words of a burst are its valid words in input order.
Windows, errors, the LMS error count and decision words advance on valid
words only, so a gap changes no decision and no error.
A window, once started, sends its eight beats on consecutive cycles
whatever ``smp_valid`` is (see Partition interface).
The timing-recovery block emits a gap whenever its FIFO is empty: the line
delivers 777.7 M words/s against 800 M cycles/s, so about one cycle in 36
of a burst is a gap.

Between bursts, from the cycle after a burst's end word to the next
burst's first word, no burst is open.
These cycles are idle cycles.
A valid word outside a burst without ``smp_burst_start`` opens a burst all
the same and sets ``STATUS.NO_START``.
A start word while a burst is open ends the open burst without its end
word and opens a new one (see Limits on the input).
A reset ends an open burst (see Clocks and resets).

Let a burst have ``N`` words and samples ``y[0]`` to ``y[64N-1]``, the
samples of its valid words concatenated, and let ``z[0..63]`` be the word
in the sample port register in the cycle before the burst's first word
(zero if the lane was in reset then).
The word history shifts every cycle between bursts, so ``z`` is the word of
that cycle whether ``smp_valid`` was 1 or 0 in it.
The burst is cut into ``J = ceil(N/2)`` windows.
Window ``j`` has 160 samples, ``w[q]`` for ``q`` from 0 to 159:

- ``w[q] = z[48+q]`` for ``j = 0`` and ``q < 16`` (the lead-in of the first
  window);
- ``w[q] = y[128j-16+q]`` where ``0 <= 128j-16+q < 64N``;
- ``w[q] = 0`` where ``128j-16+q >= 64N`` (past the burst's end).

Samples 0 to 15 are the lead-in, 16 to 143 the useful symbols and 144 to 159
the tail.
The last window has ``U = 64N - 128(J-1)`` useful symbols: 64 when ``N`` is
odd (a short window), else 128.
Decision word ``i`` of the burst (``i`` from 0 to ``N-1``) holds the
decisions for useful symbols ``16 + 64 (i mod 2)`` to ``79 + 64 (i mod 2)``
of window ``floor(i/2)``; bit ``n`` of the word is the decision for sample
``n`` of input word ``i``.

Window ``j`` starts when the word after its second word, word ``2j+2`` of
the burst, is in the sample port register, since its tail comes from that
word.
The burst's last window has no such word: it starts 1 cycle after the end
word when the end word is its second word, and 2 cycles after it when the
end word is its first word (a short window).

One window counter runs across bursts: the lane's ``n``-th window after
reset goes to partition ``n mod 4``, and within a partition the ``r``-th
window goes to engine ``r mod 10``.

Engine
------

An engine decodes one window in 80 steps, one step a cycle.
Step ``m`` (0 to 79) takes symbols ``2m`` and ``2m+1`` of the window.
This section defines the result bit for bit; the pipeline that computes it
is the RTL's.

Branch metrics.
For symbol ``q`` and context ``j``::

    e = 4 w[q] - T[j]                       (signed, -255 to 252)
    bm(q, j) = min(31, (min(|e|, 63))^2 >> 6)

States.
The state after step ``m`` is ``2 b(2m+1) + b(2m)``.
A step goes from state ``p`` (bits ``p1 p0``) to state ``n`` (bits
``n1 n0``), and its branch metric, 0 to 62, is::

    bm2(p, n) = bm(2m, 4 n0 + p) + bm(2m+1, 2 n + p1)

Path metrics.
Path metrics ``PM[s]`` are 8-bit and wrap around.
All four are 0 before step 0.
In the first window of a burst they are set to 0 again before step 8.
The lead-in of that window comes from the cycle before the burst, when
``smp_data`` carries no burst, so it must not weigh on the burst's first
decisions.
From step 8 on, only samples 16 and later enter the branch metrics, so no
decision and no error of the first window depends on the lead-in.
The survivors are not cleared, since their lead-in bits leave before any
decision that is sent or used for an error.
For each new state ``n`` the four candidates are
``C[p] = (PM[p] + bm2(p, n)) mod 256``.
``lt(a, b)`` is true when ``(a - b) mod 256`` is 128 or more.
The candidates of one step lie within 124 of each other (the spread of the
path metrics after one radix-4 step is at most 62, plus one branch of at
most 62), so ``lt`` is the true order.
The winner is the candidate that no other candidate is below, and the
lowest ``p`` among equals: ``p`` wins when ``lt(C[p], C[q])`` for every
``q < p`` and not ``lt(C[q], C[p])`` for every ``q > p``.
The six compares of the ``C`` pairs run in parallel.
``PM'[n] = C[winner]``.

Survivors.
Each state has a 16-bit survivor ``R[s]``, oldest symbol in bit 15.
After step ``m``, ``R[s]`` holds ``b(2m-16)`` (bit 15) to ``b(2m-1)``
(bit 0).
All survivors are 0 before step 0.
A step sets ``R'[n] = {R[p][13:0], p0, p1}`` for the winner ``p``.

Best state and decisions.
The best state after step ``m`` is the state with the smallest path metric
by ``lt``, the lowest index among equals.
The decision pair of step ``m`` is ``D(m) = (R[best][15], R[best][14])``,
the decisions for symbols ``2m-16`` and ``2m-15``.
Useful symbols leave at steps 16 to 79.

End of burst.
In the last window of a burst the last useful symbol is ``16 + U - 1``,
taken at step ``mL = 7 + U/2`` (39 when ``U`` is 64, 71 when it is 128).
At step ``mL`` the engine copies the best state ``s*`` and its survivor into
an 18-bit flush register ``f[0..17] = (R[s*][15], ..., R[s*][0], s*[0],
s*[1])``, the decisions for symbols ``2mL-16`` to ``2mL+1``.
From step ``mL`` to ``mL+8`` the decision pair is
``D(mL+i) = (f[2i], f[2i+1])``.
The tail and the zero samples past the burst's end therefore have no effect
on any decision.
Decisions for symbols at or past ``16 + U`` are 0 and are not sent.

Errors.
An engine forms one error at each of steps 16, 26, 36, 46, 56, 66 and 76,
for symbol ``k = 2m - 16``, when ``k < 16 + U``.
A full window gives seven errors and a short window four.
With ``b(k)`` the first bit of ``D(m)`` and ``b(k-1)``, ``b(k-2)`` the
second and first bits of ``D(m-1)``::

    ctx = 4 b(k) + 2 b(k-1) + b(k-2)
    e   = 4 w[k] - T[ctx]                   (signed 9-bit)

The sample is the window's own, so the engine holds it for the full decision
latency: the survivor depth plus every pipeline stage ahead of the
decision.

LMS
---

The LMS keeps two banks, selected by burst id (``bid``, which toggles at
every burst).
A bank holds eight sums ``S[m]`` (28-bit), an error count ``n`` (20-bit),
the ONU, and a stale flag.
The burst-switch read of a burst clears its bank.
Each error of the burst adds ``e * phi(m, ctx)`` to ``S[m]``, and 1 to
``n``.
The errors of one cycle (up to four, one from each partition) are added
together first, and the sum saturates once, because they arrive in no
defined order.
The count saturates at ``2^20 - 1``, so a burst whose expected count
reaches ``2^20`` is never updated.
An error adds at most 255 to ``|S[m]|`` and a burst gives 3.5 errors a word,
so the 28-bit sums (``-2^27`` to ``2^27 - 1``) do not saturate in bursts of
up to 2^17 = 131,072 words.
A 125 us frame holds about 97,200 words.
Errors of two bursts overlap in time for up to about 100 cycles, so each
error carries its ``bid``.

Only a burst that opened with its start word and closed with its end word
arms a write-back.
A burst opened by a word without ``smp_burst_start`` (``NO_START``), or one
that a start word cuts off before its end word, makes no write-back of its
own, whatever ``CTRL.LMS_EN`` is.
Such a burst always breaches (see Limits on the input).
Its burst-switch read still happens: it reads the kernel of the ONU on
``smp_onu`` of its first word, which gives the targets for its decisions,
clears its bank and counts in ``BSW``.
The bank's sums stay until the bank's next burst-switch read clears it.

The write-back of a burst fires ``T_WB`` = 120 cycles after its end word
was in the sample port register.
By then every error of the burst has arrived (the last arrives at most 108
cycles after the end word: 2 cycles until the last window starts, 3 to the
partition, 100 inside it and 3 back).
Gaps inside the burst come before its end word, so they do not move the
write-back.
The LMS reads the kernel at the next edge and writes it 11 cycles after the
read, 132 cycles after the burst's end word.
A burst-switch read that clears a bank cancels that bank's armed write-back
that has not fired.
The write-back does not latch its bank.
It takes the outcome of the count check and the shift
``bitlen(n) + CTRL.LMS_SHIFT`` at its fire, sum ``S[m]`` in step ``m`` of
its run (the 8 cycles after the kernel read), and the ONU at its kernel read
and at its write.
In legal traffic the bank's next burst-switch read comes at least 134
cycles after the end word, after the write at 132 cycles.
A switch read that clears the bank between the fire and the write changes
the sums still to be read and the ONU that the write goes to.
Only a breach of the input limits brings it so early, and the bursts
around a breach are involved (see Limits on the input).
The expected count is ``n_exp = 7 floor(N/2) + 4 (N mod 2)``.
When ``CTRL.LMS_EN`` is 1, the bank is not stale and ``n = n_exp > 0``,
the LMS reads the ONU's kernel, adds::

    d[m] = asr(S[m] * 256, bitlen(n) + CTRL.LMS_SHIFT)
    c'[m] = sat16(c[m] + d[m])

and writes it back.
``bitlen(n)`` normalises the sums to the burst's length within a factor of
two, so the step size does not grow with the burst.
When ``n`` differs from ``n_exp`` the update is dropped and
``STATUS.ERR_COUNT`` is set, whatever ``CTRL.LMS_EN`` is.
When ``CTRL.LMS_EN`` is 1, ``n = n_exp`` and the bank is stale, the update
is dropped and counted in ``LMS.DROPPED``.
When ``CTRL.LMS_EN`` is 0, no kernel, counter or flag changes apart from
``ERR_COUNT``.
``LMS.UPDATES`` counts applied write-backs.

Stale rule.
A bank is stale when its ONU's kernel is written (by a register commit or
by another bank's write-back) after its burst-switch read and before its own
write-back.
A write marks the other bank stale two cycles after it, and a write-back
starts no earlier than one cycle after any kernel write, so no write slips
between the mark and the check.
So an update is never applied to a kernel that it was not measured against.
The read and write of a write-back are one atomic operation at the kernel
store: no register access comes between them.

Kernel store arbitration
------------------------

The kernel store is one single-port 256x128 macro.
Requests are served one a cycle in this order of priority:

1. the burst-switch read of a new burst;
2. the LMS write-back (read, then write 11 cycles later; a burst-switch
   read may come between them, and its bank is then stale);
3. a register access (a kernel word read, or a commit).

Burst switch
------------

The burst switch takes the new burst's ONU from the port register to a
loaded target set in every partition:

======  =====================================================
Edge    Action
======  =====================================================
0       port register loads ``smp_burst_start``, ``smp_onu``
1       kernel store read (address from ``ingest``)
2       kernel register loads the macro's output
3-5     ``tgen`` butterfly stages 1, 2 and 3 with shift and
        saturation
6       spine register at each partition loads ``tgt_*``
7       partition input register
8       target set ``tgt_bid`` loaded; ``tgt_ack`` register
9       spine return register
10      top acknowledge register (last of four)
======  =====================================================

The lane counts the edges from edge 0 to the edge that loads the last of the
four ``tgt_ack`` pulses and keeps the last value in ``BSW.LAST`` and the
largest in ``BSW.MAX``.
The requirement is at most 12, gaps in the burst's first cycles included.
The switch starts at the start word and runs on clock cycles, so gaps do
not delay it.
Each partition holds two target sets, indexed by ``bid``.
Each window carries its ``bid`` and its engine uses that set.
An engine starts a window late enough that a set loaded up to 4 cycles after
the window's first beat reaches the partition is used
(``PART_TGT_LAG`` in ``mlse_pkg``).
The first window of a burst therefore never decodes with old targets.
Gaps in the burst's first words delay its first window and not the switch,
so they only leave more time.

Limits on the input
-------------------

- Shortest burst: 128 words.
  Only valid words count; gaps do not.
  A target set and an LMS bank are reused two bursts later.
  The set of burst ``B`` is still read by its last window's engine up to
  105 cycles after the end word of ``B``, and its write-back fires
  120 cycles after it.
  With burst ``B+1`` at least 128 words and 2 idle cycles before and
  after it, burst ``B+2`` switches at least 134 cycles after the end word
  of ``B``.
- Shortest idle between bursts: 2 idle cycles between a burst's end word
  and the next start word.
  The last window of a burst starts on the word history's advances in the
  1 or 2 cycles after the end word, and the history shifts in every idle
  cycle, so with 2 idle cycles these advances come before the next burst's
  first word.
- Longest gap inside a burst: ``MAX_GAP`` = 4 consecutive gap cycles
  between two words of a burst.
  At the line rate about one cycle in 36 of a burst is a gap, mostly
  single.
  The fixed latency ``LAT`` holds two runs of ``MAX_GAP`` gaps inside one
  window (see Output), so each cycle of ``MAX_GAP`` costs 2 cycles of
  ``LAT``.
- A burst opens only with a start word, ends only with its end word, and
  no start word comes while a burst is open.
  A source that never raises ``smp_burst_end`` breaks these limits: the
  cycles after a burst's last word count as gaps and set ``LONG_GAP`` at
  the fifth, and the next start word sets ``SHORT_GAP``.

A breach of a limit sets a ``STATUS`` flag.
It involves the breaching burst and every burst that starts or ends within
``ISOLATION`` = 200 cycles of it.
The decisions and LMS updates of the bursts involved are not specified,
and neither are the kernels of their ONUs after it when one of the
involved bursts arms a write-back.
``ISOLATION`` covers the reuse of target sets and LMS banks two bursts
later: a short burst, or one that a start word cuts, lets the burst after
it reuse the set and bank of the burst before it while that burst's
windows, errors and write-back still run (design review R20).
The breaching bursts are these:

- A burst of fewer than 128 words breaches.
  An end word that closes such a burst sets ``STATUS.SHORT_BURST``; a burst
  that a start word or a reset cuts sets none.
- Fewer than 2 idle cycles between bursts set ``STATUS.SHORT_GAP``; both
  bursts around them breach.
- A start word while a burst is open ends the open burst without its end
  word and sets ``STATUS.SHORT_GAP``; both bursts breach, and the cut burst
  makes no write-back (see LMS).
- A run of 5 or more consecutive gap cycles inside a burst sets
  ``STATUS.LONG_GAP`` at the fifth gap cycle; that burst breaches.
- A valid word outside a burst without ``smp_burst_start`` sets
  ``STATUS.NO_START`` and opens a burst; that burst breaches, since no ONU
  names its kernel, and makes no write-back (see LMS).

The lane stays in step with its input: ``dec_valid``, ``dec_burst_start``,
``dec_burst_end`` and ``dec_onu`` keep their fixed latency.

Output
------

Every word that the lane takes gives one decision word ``LAT`` cycles
later, in input order (see Clocks and resets for the words that a reset
loses).
``LAT`` counts from the edge that loads the word into the sample port
register to the edge that loads its decisions into the ``dec_`` port
register.
``LAT`` is 122 cycles, gaps included.

- ``dec_valid`` is ``smp_valid`` delayed by ``LAT``: it repeats the input's
  valid pattern, gaps included.
- ``dec_burst_start`` is ``smp_valid AND smp_burst_start`` delayed by
  ``LAT``, and ``dec_onu`` is ``smp_onu`` on such a word, else 0.
- ``dec_burst_end`` is ``smp_valid AND smp_burst_end`` delayed by ``LAT``:
  1 on the decision word of a burst's end word, 0 otherwise.
- ``dec_data`` is 0 when ``dec_valid`` is 0.

The 122 cycles are:

- up to 10 cycles from the word of the port register to the start of its
  window ``j``: 2 cycles to word ``2j+2`` after the window's first word,
  and 8 for two runs of ``MAX_GAP`` gaps between them;
- 3 cycles from the window's start to a partition's ``win_start``;
- the partition's 100 cycles;
- 9 cycles for the spine return, the reorder buffer's write and read and
  the ``dec_`` register, with 3 cycles of margin.

At the freeze ``LAT`` was 112 cycles: 3 + 100 + 9, since a window then
started at its first word and the first term was 0.
The first term grew by 2 cycles, since a window now starts at word
``2j+2``, and by 8 for the gaps.
The other terms and the 3 cycles of margin are unchanged.

Every word leaves at exactly ``LAT``: words whose decisions are ready
earlier wait in the decision reorder buffer ``rob``, which is written by
word sequence number and read in order.

Clocks and resets
-----------------

``clk`` is the 800 MHz core clock and ``reg_clk`` the 100 MHz register
clock, asynchronous to it.
``rst_n`` is asynchronous and active low.
Every flip-flop resets synchronously, since the scan flops have no
asynchronous reset.

Reset bridge.
A reset that either domain sees resets both domains:

- Each domain samples ``rst_n`` through its own two-flop synchroniser
  (its own sighting).
- The ``clk`` domain enters reset at its own sighting and at the
  ``reg_clk`` domain's sighting, which reaches ``clk`` through a two-flop
  synchroniser.
- Once ``reg_clk`` has run during the reset, the ``clk`` domain stays in
  reset until both sightings have ended and the ``reg_clk`` domain has
  applied its reset at one edge, which reaches ``clk`` through a two-flop
  synchroniser.
- The ``reg_clk`` domain is in reset during its own sighting, one
  ``reg_clk`` cycle after it, and while the ``clk`` domain's reset, seen
  through a two-flop synchroniser in ``reg_clk``, is 1.
- The ``clk`` domain leaves reset first; the ``reg_clk`` domain leaves it
  at the third ``reg_clk`` edge after, 2 to 3 cycles later.
- A pulse that neither synchroniser samples has no effect.

At power-up, both clocks must run while ``rst_n`` is low, for at least 4
``reg_clk`` cycles.
What the lane does when ``rst_n`` rises before that is not specified.
A ``reg_clk`` flip-flop that has had no edge keeps its power-up value,
which no logic can tell from a value that a reset has set.

A reset of one clock domain alone does not occur: a pulse that one
synchroniser samples resets the other domain too, whatever its width.
A pulse that only the ``clk`` synchroniser samples within 4 ``reg_clk``
cycles after the ``clk`` domain leaves an earlier reset resets the ``clk``
domain again, and the ``reg_clk`` domain then leaves its earlier reset
between 4 ns before and 10 ns after the ``clk`` domain.
The register port's request and acknowledge toggles stay in step in that
case too, since the port takes no request before its readiness flag shows
the ``clk`` domain out of reset.

Release timing.
With no edge of one clock within a setup time of an edge of the other,
the first sample word that the lane takes after a reset is the one at the
fourth ``clk`` edge after a ``reg_clk`` edge ``E``:

- for a reset that ``reg_clk`` samples, ``E`` is the later of the second
  ``reg_clk`` edge after ``rst_n`` rises and the third ``reg_clk`` edge
  after the first one that samples ``rst_n`` low;
- for a pulse that only ``clk`` samples, ``E`` is the fourth ``reg_clk``
  edge after the ``clk`` domain enters reset, which it does at the third
  ``clk`` edge after ``rst_n`` falls.

A metastable sample adds up to one cycle of its synchroniser's clock.
After a reset that both domains sample, the edge of this rule is 12 to 31
``clk`` cycles after ``rst_n`` rises, and, but for the case below, a word
that arrives earlier is not taken.

After a pulse that comes during an earlier reset or up to 4 ``reg_clk``
cycles after the ``clk`` domain leaves it, the lane may take words from the
fourth ``clk`` edge after ``rst_n`` rises; a source sends none before the
edge of this rule.

While ``clk``'s domain is in reset no sample is taken and ``dec_valid`` is
0.
A word taken before a reset whose decision word has not left by the edge
at which the ``clk`` domain enters reset gives no decision word.
For a pulse that ``clk`` samples, that edge is the third ``clk`` edge after
``rst_n`` falls.
A burst open at a reset ends there.
Its later words, from the first word that the lane takes after the reset,
open a burst without ``smp_burst_start``: ``NO_START`` sets, and that burst
makes no write-back (see LMS).
The kernel store keeps its contents through a reset, since the memory has
no reset.
The register port's staging register has no reset either, so its words
are unknown until they are written.
Every other register returns to its reset value.
``BSW`` reads 0 until the first burst switch after reset, and the first
burst after reset sets no ``SHORT_GAP``.
A register request made while either domain is in reset is served after
both have left it.
The top drives each partition's ``rst_n`` from a register.

The register port crosses into ``clk`` as a toggle request through a
two-flop synchroniser, with address and data held in ``reg_clk`` registers
(a qualified crossing).
The acknowledge returns as a toggle through a two-flop synchroniser in
``reg_clk``, with the read data held in ``clk`` registers.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop.
A partition has eight chains (``scan_in[7:0]``, ``scan_out[7:0]``).
The top has eight chains of its own, seven on ``clk`` and one on
``reg_clk``, so no chain crosses domains.
The lane's ports carry all 40 chains: chains 0 to 7 are the top's, and
chains ``8p+8`` to ``8p+15`` are partition ``p``'s.
``scan_en`` selects shift.
The scan ports stand in the RTL and the flow stitches the chains by
placement.

Integrated clock gates stop idle engines, the LMS banks and register banks
that share an enable.
Each gate's test enable is ``scan_en``, so every flip-flop shifts.

Partition interface
-------------------

Every partition port is on ``clk``.
Each signal is registered at the partition's boundary, on both sides.

=======================  ===  ============================================
Port                     Dir  Meaning
=======================  ===  ============================================
``rst_n``                in   synchronous reset, active low
``scan_en``              in   shift enable
``scan_in[7:0]``         in   chain inputs
``scan_out[7:0]``        out  chain outputs
``win_valid``            in   a beat of a window
``win_start``            in   first beat of a window
``win_data[119:0]``      in   beat ``i`` carries window samples ``20i`` to
                              ``20i+19``; sample ``20i+n`` in bits
                              ``6n+5:6n``
``win_first``            in   first window of its burst, on the first
                              beat
``win_bid``              in   burst id, on the first beat
``win_tag[6:0]``         in   sequence number of the window's first
                              decision word, on the first beat
``win_last``             in   last window of its burst, on the last beat
``win_short``            in   the last window has 64 useful symbols, on
                              the last beat
``tgt_valid``            in   a target set, one cycle
``tgt_bid``              in   set to load
``tgt_data[63:0]``       in   ``T[j]`` in bits ``8j+7:8j``
``tgt_ack``              out  set loaded, one cycle, two cycles after
                              ``tgt_valid``
``pdec_slot``            in   one cycle in four; the partition's send slot
``pdec_valid``           out  a decision word; only in the cycle after
                              ``pdec_slot``
``pdec_data[63:0]``      out  decisions, bit ``n`` for useful symbol ``n``
                              of that half window
``pdec_tag[6:0]``        out  sequence number of the decision word
``perr_valid``           out  an error sample, at most one a cycle
``perr_e[8:0]``          out  error ``e``
``perr_ctx[2:0]``        out  decided context
``perr_bid``             out  burst id of the window
=======================  ===  ============================================

A window is eight beats in consecutive cycles.
Windows start at least 8 cycles apart at a partition in legal traffic.
A new ``win_start`` ends any window still in progress on the link.
The first decision word of a window has ``pdec_tag = win_tag`` and the
second ``win_tag + 1`` (mod 128); a short window sends only the first.
Both words and every error of a window leave within ``PART_DEC_LAT`` = 100
cycles of its ``win_start``.
A set loaded by ``tgt_valid`` in cycle ``t`` serves every window of that
``bid`` whose ``win_start`` came in cycle ``t - 4`` or later.

The plan's ``perr_last`` is replaced by the expected error count of the LMS,
because the errors of one burst come from four partitions in no fixed
order.

Inside the partition, window ``r`` goes to engine ``r mod 10``.
Engine ``e`` may send an error only in cycles where a free-running counter
modulo 10 equals ``e``, from a one-entry buffer.
An engine forms an error at most every 10 steps, so the buffer never
overflows and no error is lost.

Size
----

The requirements plan 23,000 cells a partition and 12,000 at the top
level, about 104,000 placed cells in the lane.
Sign-off's ``size`` check allows 1.5 times the plan in the synthesized
netlist, buffers and tie cells aside: 34,500 cells for ``mlse_part`` and
18,000 for ``mlse_lane``.
Both levels miss it, and each miss stands as a pending row of sign-off.

=========  ========  =======  ===========  =======  ======  ====================
Level      Planned   Bar      Synthesized  Placed   Flops   Largest units
=========  ========  =======  ===========  =======  ======  ====================
mlse_part  23,000    34,500   63,101       72,289   8,768   branch metrics
                                                            (2,618 cells an
                                                            engine), ACS (1,867)
mlse_lane  12,000    18,000   34,927       48,023   10,364  ``lms`` (8,868),
                                                            ``wdist`` (5,200)
lane       104,000            287,331      337,179
=========  ========  =======  ===========  =======  ======  ====================

The synthesized counts are those of ``make synth-part`` and
``make synth-lane`` with all cells; the lane's row counts four partitions
and the top level.
The placed counts come from the sign-off runs ``part-signoff-7`` and
``lane-signoff-9``.
The unit counts come from the first synthesis (commit ``22327d1``).

``N_ENG`` stays at 10, the smallest accepted count, since every further
engine adds cells.
The branch-metric units are large because each engine forms 16 errors, 16
saturated squares and 16 two-step sums a cycle, with a register stage after
each, to keep every stage outside the ACS within 14 gate levels.
``lms`` adds four errors a cycle into two banks of eight 28-bit sums.

Floorplan
---------

The outline follows from the partition row.
A partition is 103.248 um wide and 226.260 um high, sized from its
synthesized cell area with 20% growth for scan, the clock tree and repair,
plus its six memories, at 54% utilization.
The synthesis at the lead-in change (``a5600a5``) gave 8,435.6 um2, which
made the partition two rows taller than at the freeze (225.180 um); the
top level's outline did not change.
The top level's width is the keep-out and hub (a fifth of the width), four
partitions, three channels, the gap between the hub and ``u_part0``, and a
margin at the east edge, and its height is half the width.

==========================  ====================================
Item                        Size
==========================  ====================================
Die                         574.560 x 287.280 um (165,059.6 um2)
Keep-out, north-west        114.912 x 95.850 um (W/5 by H/3)
Partition ``mlse_part``     103.248 x 226.260 um, R0
Partition origins           x = 125.280, 238.896, 352.512,
                            466.128 um; y = 60.480 um
Channels                    10.368 um, placement blockages
Spine                       the full width east of the hub, 57.24 um
                            of rows below the partitions
Kernel store                west hub, mirrored so its pins face east
Reorder buffer              two memories at the east end of the spine
==========================  ====================================

The spine is twice the plan's 30 um because the partitions are 226 um high
and the die is twice as wide as it is high.
The keep-out holds no cells and no signal wires: it is a placement blockage
and a routing blockage on M1 to M7.
Only the M8 and M9 supply mesh crosses it.
Samples enter on the west edge below the keep-out, decisions leave on the
east edge, the register port is on the north edge east of the keep-out and
the scan ports are on the south edge.
Top-level signals cross the partitions on M7 only.

RTL freeze
----------

The RTL is frozen at commit ``22327d1``.
At the freeze every bench run passes, coverage is 99.0% of lines and 96.8%
of branches at the top level and 100% of both in the partition, and the
mutant bars are met at both levels (26 of 30, and 16 and 17 of 20 in
control logic).
The outline above is fixed with it.
After the freeze, an RTL change names its reason: a report, a review
finding or a failing test.

Changes after the freeze:

- ``fd43216``: the assertions in ``tgen`` and ``rob`` also wait for the
  reset input.
  Reason: the partition's gate-level runs from random starts failed on
  them before the reset had acted, since the synchroniser's flops start at
  random too.
  No logic changes.
- ``a5600a5``: the partition port ``win_first`` and the restart of the
  path metrics before step 8 of a burst's first window.
  Reason: review finding R16 (the lead-in of a burst's first window comes
  from the cycle before the burst).
- ``599aad3``: the read holding register of the register port, the reset
  bridge between the two clock domains, and an assertion in ``lms`` on
  errors that arrive after their bank's write-back.
  Reason: review findings R18, R14 and R19.
- ``370c3d6``: words with gaps inside a burst: the input port
  ``smp_burst_end`` and the output port ``dec_burst_end``; a burst runs
  from its start word to its end word, and windows, errors, the LMS count
  and decision words advance on valid words only; ``MAX_GAP`` = 4 and
  ``STATUS.LONG_GAP``; a start word while a burst is open sets
  ``STATUS.SHORT_GAP``; ``LAT`` grows from 112 to 122 cycles; the
  write-back stays ``T_WB`` = 120 cycles after the end word.
  The two ports change the plan's interface: the requirements name a
  burst-start flag and an ONU index on the sample port, and no end flag.
  Reason: review finding R17 (second plan review, case 1): the line
  delivers 777.7 M words/s against 800 M cycles/s, so about one cycle in 36
  of a burst has no word, and a cycle without a word ended the burst.
- ``bf8584b``: a burst arms an LMS write-back only if it opened with its
  start word and closed with its end word.
  Reason: review finding R21 (third plan review (gap specification),
  finding F2): the rest of a burst after a reset opens a burst without its
  start word, whose write-back wrote a kernel that no ONU's burst had
  measured.
