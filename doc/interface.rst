Oroblanco-MLSE interface
========================

This document gives what is seen at the ports of ``mlse_lane`` and in its
registers.
The function behind them is in the Oroblanco-MLSE specification.

Ports
-----

=======================  ===  ===========  ===================================
Port                     Dir  Clock        Meaning
=======================  ===  ===========  ===================================
``clk``                  in                core clock, 1.25 ns
``reg_clk``              in                register clock, 10 ns
``rst_n``                in   async        reset, active low
``smp_data[383:0]``      in   ``clk``      sample ``i`` in bits ``6i+5:6i``,
                                           ``i = 0`` first in time
``smp_valid``            in   ``clk``      a word; 0 in a gap or an idle
                                           cycle
``smp_burst_start``      in   ``clk``      first word of a burst, with
                                           ``smp_valid``
``smp_burst_end``        in   ``clk``      last word of a burst, with
                                           ``smp_valid``
``smp_onu[7:0]``         in   ``clk``      ONU of the burst, with
                                           ``smp_burst_start``
``dec_data[63:0]``       out  ``clk``      bit ``i``: decision for sample ``i``
``dec_valid``            out  ``clk``      decision word
``dec_burst_start``      out  ``clk``      decisions of a burst's first word
``dec_burst_end``        out  ``clk``      decisions of a burst's end word
``dec_onu[7:0]``         out  ``clk``      ONU, with ``dec_burst_start``
``rp_req``               in   ``reg_clk``  access request
``rp_we``                in   ``reg_clk``  write
``rp_addr[15:0]``        in   ``reg_clk``  word address
``rp_wdata[31:0]``       in   ``reg_clk``  write data
``rp_ack``               out  ``reg_clk``  access done, one cycle
``rp_rdata[31:0]``       out  ``reg_clk``  read data, with ``rp_ack``
``scan_en``              in                shift enable
``scan_in[39:0]``        in                chain inputs
``scan_out[39:0]``       out               chain outputs
=======================  ===  ===========  ===================================

``dec_onu`` is 0 when ``dec_burst_start`` is 0.
``smp_burst_start``, ``smp_burst_end`` and ``smp_onu`` are read only with
``smp_valid`` at 1.
``smp_burst_end`` and ``dec_burst_end`` are new since the RTL freeze (design
review R17, second plan review case 1): a burst may hold gaps, and its end
word ends it.
They change the plan's interface, whose sample port has a burst-start flag
and an ONU index only.

Bursts and gaps
---------------

A burst runs from a word with ``smp_burst_start`` to the word with
``smp_burst_end``; a one-word burst has both on one word.
Inside a burst ``smp_valid`` may be 0 in any cycle, a gap.
The cycles from a burst's end word to the next burst's first word are idle
cycles.
The input keeps these limits:

- at most ``MAX_GAP`` = 4 consecutive gap cycles between two words of a
  burst;
- at least 2 idle cycles between a burst's end word and the next start
  word;
- at least 128 words in a burst;
- every burst opens with its start word and closes with its end word, and
  no start word comes while a burst is open.

A source that never raises ``smp_burst_end`` breaks these limits:
``LONG_GAP`` sets at the fifth cycle after each burst's last word, and the
next start word sets ``SHORT_GAP``.

A breach sets a ``STATUS`` flag, and the decision port keeps its timing.
A breach involves the bursts that breach and every burst that starts or
ends within ``ISOLATION`` = 200 ``clk`` cycles of them.
The decisions and LMS updates of the bursts involved are not specified, and
neither are the kernels of their ONUs after it when one of the involved
bursts arms a write-back.

.. list-table::
   :header-rows: 1
   :widths: 40 40

   * - Breach
     - Bursts that breach
   * - fewer than 128 words (``SHORT_BURST`` when an end word closes the
       burst)
     - the short burst
   * - fewer than 2 idle cycles (``SHORT_GAP``)
     - the bursts before and after the idle cycles
   * - start word while a burst is open (``SHORT_GAP``)
     - the open burst, which ends without its end word, and the new one
   * - 5 or more consecutive gap cycles (``LONG_GAP``)
     - the burst with the run
   * - word outside a burst without ``smp_burst_start`` (``NO_START``)
     - the burst that the word opens

A burst opened without ``smp_burst_start``, or one that a start word cuts
off before its end word, makes no LMS write-back of its own, whatever
``CTRL.LMS_EN`` is.
Such a burst always breaches.
Its burst-switch read still takes the kernel of the ONU on ``smp_onu`` of
its first word for its decisions and counts in ``BSW``.

Decision port timing
--------------------

Every word that the lane takes gives one decision word ``LAT`` = 122
``clk`` cycles after the edge that loads it into the sample port register.
The lane takes every word with ``smp_valid`` at 1, save the words that
Reset names.

- ``dec_valid`` is ``smp_valid`` 122 cycles later on the words that the lane
  takes: it repeats the input's valid pattern, gaps included.
- ``dec_burst_start`` is ``smp_valid AND smp_burst_start`` 122 cycles
  later, with ``dec_onu`` from ``smp_onu``.
- ``dec_burst_end`` is ``smp_valid AND smp_burst_end`` 122 cycles later.
- ``dec_data`` is 0 when ``dec_valid`` is 0.

Reset
-----

``rst_n`` is asynchronous and active low.
A pulse that either clock domain samples resets both domains, whatever its
width; a pulse that neither samples has no effect.

- While the ``clk`` domain is in reset the lane takes no word, and
  ``dec_valid``, ``dec_burst_start`` and ``dec_burst_end`` are 0.
- A word taken before the reset whose decision word has not left by the
  edge at which the ``clk`` domain enters reset gives no decision word.
  For a pulse that ``clk`` samples, that edge is the third ``clk`` edge
  after ``rst_n`` falls.
- After a reset that both domains sample, the first word that the lane
  takes comes 12 to 31 ``clk`` cycles after ``rst_n`` rises; a word before
  it is not taken.
- A burst open at the reset ends there.
  Its later words open a burst without ``smp_burst_start``: ``NO_START``
  sets, and that burst makes no LMS write-back.
- The first burst after a reset sets no ``SHORT_GAP``.
- After a reset ``CTRL`` reads 0x00000201 (``LMS_EN`` 1, ``LMS_SHIFT`` 2),
  ``STATUS`` 0, ``LMS`` 0, and ``BSW`` 0 until the first burst switch.
- The kernel store keeps its contents.
  The read holding register is cleared, and kernel words staged before the
  reset are not specified, so software writes words 0 to 2 again.
- A register request made while either domain is in reset is served after
  both have left it.
- An access in flight when a reset begins is acknowledged either before
  the reset or after both domains have left it; in the second case it
  takes effect after the reset.

Register port
-------------

The register port is on ``reg_clk``.
A requester holds ``rp_req`` with stable ``rp_we``, ``rp_addr`` and
``rp_wdata`` until ``rp_ack`` is 1 for one ``reg_clk`` cycle; ``rp_rdata``
is valid with it and 0 after a write.
``rp_req`` at 1 in the cycle after ``rp_ack`` starts the next access.
Every access is acknowledged, unmapped addresses too.
Outside reset, ``rp_ack`` comes at most 8 ``reg_clk`` cycles after the first
edge that samples ``rp_req`` at 1.

Addresses count 32-bit words.

==============  ======  ====================================================
Address         Access  Contents
==============  ======  ====================================================
0x0000 ID       RO      0x4D4C5345
0x0001 CTRL     RW      [0] LMS_EN (reset 1), [12:8] LMS_SHIFT (reset 2)
0x0002 STATUS   RW1C    [0] SHORT_BURST, [1] SHORT_GAP, [2] NO_START,
                        [3] ERR_COUNT, [4] LONG_GAP
0x0003 BSW      RO      [7:0] LAST, [15:8] MAX (burst-switch cycles)
0x0004 LMS      RO      [15:0] UPDATES applied, [31:16] DROPPED (wrap)
0x1000-0x13FF   RW      kernel of ONU ``u``, word ``i`` at
                        ``0x1000 + 4u + i``: bits ``32i+31:32i``
==============  ======  ====================================================

Unmapped addresses read 0 and ignore writes.
Other ``CTRL`` bits read 0 and ignore writes.

STATUS flags.
Each flag is set by the lane and cleared by a write of 1 to its bit.

- ``SHORT_BURST``: an end word closes a burst of fewer than 128 words; a
  burst that a start word or a reset cuts sets none.
- ``SHORT_GAP``: fewer than 2 idle cycles between a burst's end word and
  the next burst's first word, start word or not, or a start word while a
  burst is open (the open burst ends without its end word).
- ``NO_START``: a word outside a burst without ``smp_burst_start``; it
  opens a burst, which makes no LMS write-back of its own.
- ``ERR_COUNT``: a burst's error count differs from its expected count at
  its write-back.
- ``LONG_GAP``: 5 or more consecutive gap cycles inside a burst; it sets
  at the fifth.
  It is new since the RTL freeze (design review R17).

STATUS bits 31:5 read 0.

A register shows an event at most 16 ``clk`` cycles after it: a ``STATUS``
flag after the word or gap cycle that sets it, ``BSW`` after the start
word, and ``STATUS.ERR_COUNT``, ``LMS.UPDATES`` and ``LMS.DROPPED`` after
the write-back's write.

Kernel writes.
A write to kernel word 0, 1 or 2 goes to the staging register.
A write to word 3 of ONU ``u`` commits the staged words and the written
word to ONU ``u`` as one 128-bit word.
One staging register serves every ONU: a word-3 write to ONU ``u`` commits
the words last written to words 0 to 2 of any ONU, and a commit leaves them
in the staging register.
A commit is in the kernel store when its ``rp_ack`` comes.
A kernel read never returns the staging register.

Kernel reads.
A read holding register keeps one copy of one ONU's kernel:

- A read of kernel word 0 of ONU ``u`` copies the whole 128-bit stored
  kernel into the read holding register, in the same kernel store access,
  and returns word 0.
- A read of word 1, 2 or 3 of ONU ``u`` returns that word of the held copy
  when the held copy is valid and is of ONU ``u``.
  Otherwise it returns the stored word.
- A register commit (write of word 3) to any ONU clears the held copy.
- A reset clears the held copy.
- An LMS write-back leaves the held copy as it is.
- Software reads a kernel in the order word 0, 1, 2, 3 to get one version.


Requests that meet
------------------

========================================  =====================================
Requests                                  Outcome
========================================  =====================================
Burst-switch read and LMS write-back on   The read goes first. The burst that
the kernel store in one cycle             read is stale if the write-back is
                                          to its ONU.
Burst-switch read between an LMS          The read is served. The write-back
write-back's read and write               completes, and the reading burst is
                                          stale if the ONU is the same.
Register access and LMS write-back        The write-back's read and write are
                                          atomic; the register access waits.
Register commit to an ONU whose burst is  The commit is stored. The burst's
between its switch read and its           update is dropped as stale and counted
write-back                                in ``LMS.DROPPED``.
Two LMS banks of one ONU                  Each write-back marks the other bank
                                          stale; the later one is dropped.
A STATUS flag sets in the cycle of a      The flag stays set.
write-1-to-clear of that flag
``CTRL`` written while a write-back is    The write-back uses ``LMS_SHIFT`` and
under way                                 ``LMS_EN`` as they were when it fired.
LMS write-back to ONU ``u`` between       The reads return the kernel as it
reads of word 0 and word 3 of ONU ``u``   was at the word-0 read.
A register access or an LMS write-back    Served as in any other cycle. Gaps
in a gap of a burst                       hold back only the burst's windows;
                                          the write-back fires 120 cycles
                                          after the end word.
Burst-switch read of an LMS bank whose    An armed write-back that has not
write-back is armed or under way          fired is cancelled. One under way
                                          reads its remaining sums and its
                                          ONU from the bank after the clear.
                                          Only a breach brings the read so
                                          early, and the bursts are then
                                          involved.
========================================  =====================================
