Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below has a failing case, the fix that the specification now
carries, and the test or run that shows the fix.
A finding stays open until that test or run passes in this repository.
R17 comes from the second plan review, case 1.
R20 to R28 come from the third plan review (gap specification), findings F1
to F9 in that order.
In their cases, cycle ``t`` is the edge that loads the sample port register,
and "end" is the end word's cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Shown by
     - State
   * - R1
     - The branch metrics and two-step sums are registered ahead of the
       ACS, so a decision leaves 10 cycles after its sample enters the
       engine. A 16-symbol sample delay pairs decision ``s`` with sample
       ``s+4``, and each write-back pulls the non-constant coefficients
       toward zero.
     - high
     - The engine holds each error sample for the full decision latency
       (survivor depth plus every pipeline stage).
     - Bench run ``r1_true_kernel``: the LMS starts from the channel's
       kernel, every written-back kernel equals the model's, and the model
       keeps it within the stated tolerance.
     - shown
   * - R2
     - A window rotation that restarts at every burst sends 17 of 65
       windows of a 130-word burst to ``u_part0``; at the shortest gap its
       backlog grows 4 cycles a burst and the output latency drifts.
     - high
     - One window counter runs across bursts; window ``n`` goes to
       partition ``n mod 4``.
     - Bench run ``r2_back_to_back``: odd and even burst lengths at the
       shortest gap, output latency checked on every word.
     - shown
   * - R3
     - At 12 engines a partition needs 24 samples a cycle, and a 120-bit
       window bus carries 20.
     - medium
     - ``win_data`` carries ``2 N_ENG`` samples a cycle. The RTL supports
       ``N_ENG`` = 10 only, so the bus is 120 bits.
     - Bench run ``workload``: ``FIGURE decisions_per_cycle``.
     - shown at N_ENG = 10
   * - R4
     - With one bank of gradient sums, the errors of two bursts at the
       shortest gap overlap for about 60 cycles and mix.
     - high
     - Two banks selected by ``bid``; each error carries its ``bid``.
     - Bench run ``r4_two_onus``: alternating ONUs, every written-back
       kernel equal to the model's.
     - shown
   * - R5
     - A last window with 64 useful symbols reads store words that it never
       wrote, and X reaches the kernel through the LMS.
     - high
     - ``wdist`` sends every beat of the last window with zero samples past
       the burst; the engine flushes from the best state at the last symbol
       and masks decisions and errors past it.
     - Bench run ``r5_residues`` from reset; gate-level simulation from
       random starts.
     - shown, RTL and the partition's gate-level runs
   * - R6
     - Two bursts of one ONU two words apart both read kernel ``K0``, and
       both write-backs add an estimate of ``K* - K0``. A register commit
       between the LMS read and write is overwritten.
     - high
     - The write-back is atomic at the kernel store, and a burst whose
       ONU's kernel is written after its switch read is stale and its
       update is dropped.
     - Bench run ``r6_stale``: stored kernels and LMS counters read back
       and equal to the model's.
     - shown
   * - R7
     - A step size set for 128-word bursts gives a 10,000-word burst 78
       times the gain; the coefficients saturate.
     - medium
     - The sums are shifted right by the bit length of the error count
       before the step size applies.
     - Bench run ``r7_short_long``: a short and a long burst converge with
       no coefficient saturated.
     - shown
   * - R8
     - In a 336 x 168 um die the keep-out and hub take 67.2 um of width,
       and four 64 um partitions with channels do not fit in the rest.
     - high
     - The outline follows from the partition row,
       ``W = W/5 + 4w + 3c + margin``.
     - The floorplan check of outline, keep-out, channels and margins, and
       the top-level layout picture.
     - shown
   * - R9
     - Each level judged alone at 3% lets the drop from bump to a
       partition cell reach 6%.
     - high
     - 2.5% at the top level and 0.5% inside a partition; sources at the
       M9 points under each 16 um bump pad.
     - Sign-off ``ir`` at both levels.
     - shown in the partition (0.25%); top level open
   * - R10
     - Scan flops, hold buffers at macro pins and growth to routing take 23,000
       cells to 57 to 64% in 8,500 um2.
     - medium
     - The partition is first sized at about 9,500 um2, and the outline is
       fixed at RTL freeze from the measured area.
     - The utilization check on the routed partition, 54%.
     - shown (51.32% routed)
   * - R11
     - A plain eight-word history in ``wdist`` and hold buffers bring the
       top to about 13,500 cells, over its 12,000 estimate.
     - low
     - ``wdist`` keeps only the samples still to be dealt. The top level
       still holds more cells than the requirements' 12,000, and its miss
       of the size check is a pending row (the specification, Size).
     - Sign-off's ``size`` check on the synthesized netlist.
     - open
   * - R12
     - The first synthesis gives 62,873 cells a partition, 2.7 times the
       plan; the 66 x 144 um partition and the 360 x 180 um outline cannot
       hold them at 54%.
     - high
     - The partition is sized from its synthesized area (103.248 x
       225.180 um) and the outline follows from the row (574.560 x
       287.280 um). The cell count stays over the requirements' 23,000,
       and its miss of the size check is a pending row (the specification,
       Size).
     - ``make synth-part``, the floorplan checks of both levels and
       sign-off's ``size`` check.
     - open
   * - R13
     - The LMS normalisation and saturation take 11 cycles, so a write-back
       written two cycles after its read misses timing.
     - low
     - The specification puts the write 11 cycles after the read, 132
       cycles after the burst's last word, still before the bank is reused
       at 134 cycles.
     - Bench runs ``r1_true_kernel`` and ``r6_stale``.
     - shown
   * - R14
     - A reset shorter than three ``reg_clk`` cycles can miss the register
       domain. A 5 ns pulse between two ``reg_clk`` edges resets the
       ``clk`` domain alone: it clears its copy of the request toggle,
       repeats the last register access, and the acknowledge toggle can
       give a false ``rp_ack``.
     - medium
     - A reset that either domain's synchroniser sees resets both. The
       ``clk`` domain leaves reset only after the ``reg_clk`` domain has
       applied its reset, and the ``reg_clk`` domain leaves it 2 to 3
       cycles after the ``clk`` domain. No minimum pulse width applies.
     - Bench runs ``reset``, ``pulse_clk`` and ``pulse_reg``: a pulse that
       only ``clk`` samples and one that only ``reg_clk`` samples, each
       after a register write; no access is repeated or acknowledged
       twice, and the registers read their reset values.
     - shown
   * - R15
     - The bench compared decision and read data with two-state
       operators, so an unknown bit passed under Icarus.
     - medium
     - Four-state compares; a probe in the four-state check watches the
       data outputs too.
     - ``make check-fourstate-selftest``.
     - shown
   * - R16
     - A burst's first window takes its 16-sample lead-in from the cycle
       before the burst, where ``smp_valid`` is 0 and the data is
       undefined. Lead-in samples that favour one state leave the others
       up to 62 behind, and the burst's first decisions then depend on
       that data.
     - medium
     - The partition port ``win_first`` marks a burst's first window, and
       its engine sets the path metrics to 0 again before step 8.
     - Model test ``test_first_window_ignores_lead_in``; the partition
       unit bench drives ``win_first`` and fails without the restart (65
       mismatches); every lane bench case compares the first windows.
     - shown
   * - R17
     - The 49.77 Gb/s line delivers 777.7 M words/s against 800 M cycles/s,
       so about one cycle in 36 of a burst has no word. A cycle with
       ``smp_valid`` at 0 ends the burst: in a 256-word burst the lane
       flushes after about 36 words, and the rest arrives as a second
       burst without ``smp_burst_start``, at a gap of 1 cycle that
       breaks the input limits. To avoid pauses, timing recovery would
       have to hold back about 2.8% of each burst, some 2,700 words for
       125 us.
     - high
     - A burst runs from its start word to the word with the new input
       ``smp_burst_end``, and ``smp_valid`` may be 0 in any cycle inside
       it. Windows, errors, the LMS count and decision words advance on
       valid words only: the word history shifts on words inside a burst
       and every cycle between bursts, and each link has a beat buffer.
       At most 4 consecutive gap cycles (``MAX_GAP``); a run of 5 sets
       ``STATUS.LONG_GAP``, and a start word while a burst is open sets
       ``SHORT_GAP``. ``LAT`` grows from 112 to 122 cycles, and the new
       output ``dec_burst_end`` marks the end word's decisions.
     - Model tests ``test_pause_inside_a_burst_keeps_one_burst`` (no longer
       an expected failure), ``test_gaps_change_no_decision`` and the other
       gap rules; bench runs ``gaps_line_rate`` (gaps at random positions,
       one cycle in 36, ``FIGURE decisions_per_word`` 64.00),
       ``gaps_edges`` and ``gaps_limits``, every word's decisions and every
       written-back kernel against the model, latency 122 on every word.
     - shown
   * - R18
     - A kernel is read as four 32-bit words. An LMS write-back between
       them returns four old and four new coefficients.
     - medium
     - A read of word 0 copies the whole kernel into a read holding
       register; words 1 to 3 of the same ONU come from the copy until a
       register commit or a reset clears it. An LMS write-back leaves the
       copy.
     - Bench run ``lms_reads``: kernel reads in word order around
       write-backs, each kernel equal to the model's at its word-0 read.
     - shown
   * - R19
     - An error that reaches an LMS bank after its write-back has fired is
       lost to its burst or added to the next burst's sums, and no check
       sees it.
     - low
     - A simulation assertion in ``lms`` fails on an error for a bank from
       the cycle of its fire to its next burst-switch read. It adds no
       synthesised logic.
     - Every bench run with the assertion in place; a write-back timer of
       60 cycles instead of ``T_WB`` = 120 fails it.
     - shown
   * - R20
     - A short or cut-off burst lets the burst after it reuse the target
       set and LMS bank of the burst before it. Burst ``B`` has 128 words
       at cycles 0 to 127, ``B+1`` is one word at 130 and ``B+2`` starts at
       133. ``B+2``'s switch read clears bank ``bid(B)`` at 134 and loads
       set ``bid(B)`` at 141, while ``B``'s windows decode until 232 and its
       errors arrive until 235. ``B+2``'s count gains them, and ``B``'s
       write-back at 247 fires on a bank that names ``B+2``'s ONU. A start
       word that cuts ``B+1`` after 10 words does the same. ``B`` and
       ``B+2`` keep every limit, yet the text specified them.
     - high
     - A breach involves the breaching bursts and every burst that starts
       or ends within ``ISOLATION`` = 200 cycles of them; their decisions,
       their LMS updates and the kernels of their ONUs after it are not
       specified. A switch read that clears a bank cancels the bank's armed
       write-back. Both documents state it.
     - The specification's limits on the input and LMS, the interface's
       bursts and gaps; model test
       ``test_limit_breaking_burst_away_from_legal_traffic`` (the model
       refuses a legal burst within 200 lines of a breach).
     - shown
   * - R21
     - After a reset in mid-burst the rest of the burst opens a burst
       without ``smp_burst_start``. ``B`` is ONU 7 with 2,000 words at the
       line rate, and ``rst_n`` pulses at cycle 300. The lane takes words
       again 12 to 31 cycles after ``rst_n`` rises, and the rest of ``B``
       opens a ``NO_START`` burst of about 1,600 words, with
       ``CTRL.LMS_EN`` at its reset value 1. Its write-back 120 cycles after
       the end word rewrites the kernel of the ONU that its bank names
       (ONU 0 when ``smp_onu`` is 0) and counts in ``LMS.UPDATES``; later
       legal bursts of that ONU decode with that kernel.
     - high
     - RTL ``bf8584b``: a burst arms a write-back only if it opened with its
       start word and closed with its end word. A ``NO_START`` burst and a
       burst that a start word cuts change no kernel, ``LMS.UPDATES``,
       ``LMS.DROPPED`` or ``STATUS.ERR_COUNT``; the switch read still gives
       the targets for the burst's decisions. The model makes no write-back
       for them, whatever ``CTRL.LMS_EN`` is.
     - Bench test ``reset_no_start`` (run ``+test=reset,reset_no_start``):
       ONU 99 at the line rate, cut by a reset after 300 words; the rest,
       1,000 words with gaps, names ONU 0 on ``smp_onu``; both kernels read
       back unchanged, ``LMS`` 0 and ``STATUS``
       ``NO_START`` after the time of the write; the RTL before ``bf8584b``
       fails it ("register transaction 13 at 1000: expected 06fa00d4,
       got 068c019e"). Model tests
       ``test_no_start_burst_makes_no_write_back``,
       ``test_cut_burst_makes_no_write_back`` and
       ``test_reset_no_start_writes_no_kernel``.
     - shown
   * - R22
     - "Windows, beats, errors ... advance on valid words only" contradicts
       the partition link. A start word at 0 with words at 0, 1 and 2
       starts window 0 at 2; with gaps at 4 to 7, beats that waited for
       words would take 12 cycles, against eight beats in consecutive
       cycles at the link and no term for them in ``LAT``.
     - medium
     - "Beats" leaves the sentence. A window, once started, sends its eight
       beats on consecutive cycles whatever ``smp_valid`` is, from the
       link's beat buffer.
     - The specification's bursts and windows; bench runs with
       ``gaps_edges`` and ``gaps_line_rate`` at latency 122 on every word.
     - shown
   * - R23
     - The interface expected a decision word for every word with
       ``smp_valid`` at 1, where the specification loses the words in
       flight at a reset and the words before the first word taken. It
       left out the reset values of ``BSW`` and ``STATUS``, the first burst
       after a reset without ``SHORT_GAP``, and which bursts each breach
       involves.
     - medium
     - The interface has a Reset section with these rules, and "every word
       that the lane takes" in the decision port timing; its bursts and
       gaps name the bursts of each breach.
     - The interface's reset, bursts and gaps, and decision port timing;
       bench runs ``reset``, ``reset_no_start``, ``pulse_clk`` and
       ``pulse_reg`` (words dropped at the reset, reset values read back).
     - shown
   * - R24
     - The end flag is an input that the requirements do not list. A
       source that ties ``smp_burst_end`` to 0 makes every burst a breach:
       ``LONG_GAP`` at the fifth cycle after its last word and
       ``SHORT_GAP`` at the next start word.
     - medium
     - The end flag stays. The specification's RTL freeze records
       ``smp_burst_end`` and ``dec_burst_end`` as a change of the plan's
       interface (reason R17), and its limits on the input state that a
       source that never raises ``smp_burst_end`` breaks them.
     - The specification's RTL freeze and limits on the input; model test
       ``test_run_of_five_gaps_sets_long_gap``; bench test
       ``gaps_limits`` (a run of 6 before the end word sets
       ``LONG_GAP``).
     - shown; the requirement change is recorded for agreement
   * - R25
     - ``LAT`` grew from 112 to 122 cycles, but the gaps account for 8
       cycles; without gaps the listed budget gives 114, not 112.
     - low
     - The specification's output states the old budget, 3 + 100 + 9,
       with a first term of 0, since a window then started at its first
       word. The term grew by 2 (the start at word ``2j+2``) and by 8 (the
       gaps); the margin stays 3 cycles.
     - The specification's output; every bench run checks latency 122 on
       every word.
     - shown
   * - R26
     - A bank clear can meet a write-back under way. ``B`` ends at 0,
       ``B+1`` has 128 words at 3 to 130 and ``B+2``'s start word comes at
       131 (``SHORT_GAP``). ``B+2``'s switch read clears bank ``bid(B)`` at
       132, while ``B``'s write-back read its kernel at 121 and writes at
       132 to 133.
     - low
     - The write-back does not latch its bank: ``lms`` takes the count
       check and the shift at the fire, sum ``S[m]`` in step ``m`` of its run and the
       ONU at its kernel read and write. The specification states this and
       its limit: only a breach brings a clear before the write, and R20's
       rule then involves ``B``.
     - The specification's LMS and the interface's requests that meet.
     - shown
   * - R27
     - The LMS sums can saturate before the stated burst length. With
       ``c[0]`` = 32,767, the other coefficients 0 and every sample -32,
       every error is -255, and a burst of 2^18 words gives
       ``S[0]`` = -233,963,520 against the 28-bit range of
       +-134,217,728; the sums saturate after 150,384 words.
     - low
     - The bound is 2^17 = 131,072 words (``SUM_W`` = 28 in ``lms``; at
       most 255 an error and 3.5 errors a word). A 125 us frame holds about 97,200
       words, so no change is needed.
     - The specification's LMS and the verification's coverage notes.
     - shown
   * - R28
     - "Gap" means a cycle without a word inside a burst, yet the limits
       spoke of gaps between bursts. ``dec_burst_end`` was described as the
       decisions of a burst's last word, which a burst cut by a start word
       has without the flag.
     - low
     - Cycles between bursts are idle cycles in both documents.
       ``dec_burst_end`` marks the decisions of an end word.
     - The specification's bursts and windows and limits on the input; the
       interface's ports and bursts and gaps.
     - shown
