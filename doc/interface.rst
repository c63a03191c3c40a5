Moshiro-VXU interface
=====================

Moshiro-VXU takes decoded vector operations on ``op_*``, reports each
operation's outcome on ``cpl_*`` in program order, takes load data on ``ld_*``
and sends store data on ``st_*``. A 32-bit AHB-Lite slave on the fabric clock
carries configuration, error counters and error injection, and raises ``irq``.
This note gives everything that is seen at the ports and registers. The
pipeline behind them is in the specification (``doc/specification.rst``).

We use ``LANES`` for the lane count (4) and ``ELEMENTS`` for the elements of
one vector register, ``8 * LANES`` (32). Element ``e`` lives in lane
``e % LANES`` at slot ``e / LANES``.

Ports
-----

All core ports are sampled and driven on the rising edge of ``clk``. The AHB
ports and ``irq`` belong to ``hclk``.

==================  =====  ========  ==========================================
Port                Dir    Width     Use
==================  =====  ========  ==========================================
``clk``             in     1         core clock, 137 MHz
``rst_n``           in     1         core reset, active low, asynchronous
``hclk``            in     1         fabric clock, 50 MHz, asynchronous to clk
``hresetn``         in     1         fabric reset, active low (see Resets)
``op_valid``        in     1         operation offered
``op_ready``        out    1         operation accepted when both are high
``op_data``         in     64        operation, see Operation encoding
``cpl_valid``       out    1         completion offered
``cpl_ready``       in     1         completion taken when both are high
``cpl_status``      out    32        completion status, see Completion status
``ld_valid``        in     1         load beat offered
``ld_ready``        out    1         load beat taken when both are high
``ld_data``         in     128       load beat, lane 0 in bits 31..0; with
                                     three lanes, bits 127..96 are ignored
``st_valid``        out    1         store beat offered
``st_ready``        in     1         store beat taken when both are high
``st_data``         out    128       store beat, lane 0 in bits 31..0; with
                                     three lanes, bits 127..96 are zero
``ahb_hsel``        in     1         slave select
``ahb_haddr``       in     32        address, bits 11..0 decoded
``ahb_htrans``      in     2         transfer type
``ahb_hwrite``      in     1         write
``ahb_hsize``       in     3         size, only word (2) is legal
``ahb_hburst``      in     3         ignored
``ahb_hprot``       in     4         ignored
``ahb_hwdata``      in     32        write data
``ahb_hready``      in     1         previous transfer done on the bus
``ahb_hreadyout``   out    1         this slave's transfer done
``ahb_hrdata``      out    32        read data
``ahb_hresp``       out    1         0 OKAY, 1 ERROR
``irq``             out    1         interrupt, active high, level
``scan_en``         in     1         scan shift enable
``test_mode``       in     1         test mode, holds clock gates open
``scan_in``         in     8         scan chain inputs
``scan_out``        out    8         scan chain outputs
==================  =====  ========  ==========================================

``scan_en`` and ``test_mode`` must be low in functional operation. Scan
chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``.

All four core interfaces use the usual valid/ready rule: a transfer happens
on a rising edge of ``clk`` where valid and ready are both high. A source
never withdraws valid or changes its data before the transfer. ``op_ready``,
``ld_ready``, ``cpl_valid``, ``cpl_status``, ``st_valid`` and ``st_data`` come
straight from registers. Ready may be high while valid is low.

Operation encoding
------------------

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
3:0        opcode      see below
4          imm         shift amount from ``scalar[4:0]`` instead of ``vb``
9:5        vd          destination register
14:10      va          first source register (store: the stored register)
19:15      vb          second source register
35:20      scalar      16-bit signed scalar of ``vmac``
43:36      id          copied to the completion status
63:44      reserved    must be zero
=========  ==========  ====================================================

Each operation works element by element over all ``ELEMENTS`` elements.
``a`` and ``b`` are the elements of ``va`` and ``vb`` as 32-bit words, and
``s`` is the shift amount, ``b[4:0]`` or ``scalar[4:0]`` with ``imm``.

======  ========  ==========================================================
Code    Name      Result element
======  ========  ==========================================================
0       vadd      ``a + b``, modulo 2^32
1       vsub      ``a - b``, modulo 2^32
2       vand      ``a & b``
3       vor       ``a | b``
4       vxor      ``a ^ b``
5       vsll      ``a << s``
6       vsrl      ``a >> s``, zeros shifted in
7       vsra      ``a >> s``, sign bit shifted in
8       vrol      ``a`` rotated left by ``s``
9       vmov      ``a``
10      vmulq     ``q15(0, a[15:0] * b[15:0])``
11      vmac      ``q15(a, b[15:0] * scalar)``
12      vld       next eight load beats, see Loads and stores
13      vst       ``va`` sent as eight store beats
14, 15  illegal   no effect, completes with status ILLEGAL
======  ========  ==========================================================

``q15(acc, p)`` takes the exact signed product ``p`` of two signed 16-bit
numbers, rounds it to Q15 as ``r = (p + 2^14) >> 15`` (arithmetic shift),
adds the signed 32-bit accumulator, ``t = acc + r`` (exact), and saturates
``t`` to the range -32768 to 32767. The result is sign-extended to 32 bits.
``vmulq`` of -32768 by -32768 therefore gives 32767. The fields that an
operation does not use are ignored. An operation with a reserved bit set
completes with status ILLEGAL like codes 14 and 15.

Completion status
-----------------

Every accepted operation gives exactly one completion, in the order the
operations were accepted.

=======  ==========  =====================================================
Bits     Field       Meaning
=======  ==========  =====================================================
7:0      id          the operation's ``id``
10:8     code        0 OK, 1 RETRY_LIMIT, 2 RF_UNCORRECTABLE,
                     3 STORE_UNCORRECTABLE, 4 ILLEGAL
15:11    element     first element not committed (codes 1 and 2), or
                     ``LANES * slot`` of the first uncorrectable beat
                     (code 3); 0 otherwise
19:16    retries     reissues made for this operation, 0 to 15
23:20    beats       store beats sent (``vst``), 0 to 8; 0 for others
31:24    reserved    zero
=======  ==========  =====================================================

* OK: every element was committed, or every beat of a store was sent.
* RETRY_LIMIT: a mismatch was found after ``RETRY_LIMIT`` reissues.
  Elements before ``element`` were committed, the others were not.
* RF_UNCORRECTABLE: a source word read from the register file had an
  uncorrectable error in the second pass. Nothing from ``element`` on was
  committed and no reissue was made.
* STORE_UNCORRECTABLE: all eight beats were sent, and at least one was read
  from the result buffer with an uncorrectable error while it waited to be
  sent. Its data on ``st_data`` are not reliable.
* ILLEGAL: nothing was done.

Loads and stores
----------------

A beat carries one slot: element ``LANES * slot + lane`` in bits
``32 * lane + 31`` to ``32 * lane``. A ``vld`` takes exactly eight beats, slot
0 first, and a ``vst`` sends up to eight, slot 0 first. Beats are taken and
sent in operation order. Load beats may arrive before their ``vld`` is
accepted; the unit takes them when it needs them. A beat is never taken
twice, whatever the unit retries.

A store whose completion reports fewer than eight beats (codes 1 and 2)
ends early. The unit sends no beat of a later store before that completion
has been taken on ``cpl_*``. A receiver that counts beats therefore starts a
new store at the first beat after a completion whose ``beats`` is below
eight. A store completes only after its last beat has been taken on
``st_*``; an operation that follows a store may complete after it only.

A ``vld`` whose completion is not OK has still taken all eight beats.

Register map
------------

The slave decodes ``ahb_haddr[11:0]``. Registers are 32 bits wide and
word-aligned. Registers marked *core* live in the ``clk`` domain and are read
through a handshake, so their reads take wait states.

========  ===============  ======  ============  ===============================
Offset    Name             Access  Reset         Fields
========  ===============  ======  ============  ===============================
0x000     ID               RO      0x5658_0400   31:16 0x5658, 15:8 LANES,
                                                 7:0 revision 0
0x004     CTRL             RW      0x0000_0031   0 ENABLE, 7:4 RETRY_LIMIT,
                                                 8 CLEAR (write only)
0x008     STATUS           RO      see text      0 CFG_BUSY, 1 CORE_RESET
0x00C     IRQ_ENABLE       RW      0             0 FAIL, 1 UNCORRECTABLE,
                                                 2 CORRECTED
0x010     IRQ_STATUS       W1C     0             as IRQ_ENABLE
0x020     INJ_CTRL         RW      0             0 ARM, 1 REPEAT,
                                                 4:2 TARGET, 5 PASS,
                                                 7:6 LANE, 10:8 SLOT
0x024     INJ_DATA         RW      0             31:0 data bits to invert
0x028     INJ_CHECK        RW      0             6:0 check bits to invert
0x040     MISMATCHES       core    0             15:0 count
0x044     RETRIES          core    0             15:0 count
0x048     FAILURES         core    0             15:0 count
0x04C     RF_CORRECTED     core    0             15:0 count
0x050     RF_UNCORRECTED   core    0             15:0 count
0x054     RB_CORRECTED     core    0             15:0 count
0x058     RB_UNCORRECTED   core    0             15:0 count
0x05C     COMPLETIONS      core    0             15:0 count
0x060     INJECTIONS       core    0             15:0 count
0x064     LAST_ERROR       core    0             31 VALID, 26:24 code,
                                                 20:16 element, 12:8 tag,
                                                 7:0 id
========  ===============  ======  ============  ===============================

Other offsets read as zero and ignore writes. Reserved bits read as zero.
Writes to read-only and core registers are ignored with a zero-wait OKAY
response, also while STATUS.CORE_RESET is 1.

* ENABLE: while 0, ``op_ready`` stays low. Operations already accepted
  complete.
* RETRY_LIMIT: reissues allowed per operation, 0 to 15. With 0 the first
  mismatch fails the operation.
* CLEAR: writing 1 clears every core counter and LAST_ERROR once the new
  configuration reaches the core. It reads as 0.
* CFG_BUSY: a configuration transfer to the core is pending or under way.
  A new configuration is in use by the core once CFG_BUSY reads 0.
* CORE_RESET: the core domain is in reset, as seen on ``hclk`` through a
  two-stage synchronizer. It is set up to two ``hclk`` cycles after
  ``rst_n`` falls, or after ``hresetn`` is released while ``rst_n`` is low.
  It is cleared up to two ``hclk`` cycles after the fourth rising edge of
  ``clk`` after ``rst_n`` rises (the fifth when the rise is close to an edge).
* IRQ_STATUS bits are set by events in the core and cleared by writing 1.
  ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. FAIL is
  set by a completion with code 1, 2 or 3. UNCORRECTABLE and CORRECTED are
  set by every event that the RF and RB counters count, also once a counter
  has saturated.
* Counters count up to 0xFFFF and stay there. MISMATCHES counts compares
  that found at least one mismatching, unmasked element (one per compared
  slot). A compare that fails only on an uncorrectable register file
  operand is not counted in it. RETRIES counts reissues, FAILURES counts
  completions with codes 1 to 3, and COMPLETIONS counts every completion.
  COMPLETIONS, FAILURES, LAST_ERROR and IRQ_STATUS.FAIL take a completion
  when it is taken on ``cpl_*``. RF_CORRECTED and RF_UNCORRECTED count the
  clock cycles in which at least one register file word read for a slot that
  is not squashed was corrected or found uncorrectable, wholly masked slots
  of a reissue included. An operand that the operation does not use is not
  read. RB_CORRECTED and RB_UNCORRECTED do the same for result buffer words
  read for a compare, a load operand or a store beat. INJECTIONS counts
  applied injections.
* LAST_ERROR records the latest completion with code 1, 2 or 3: the code,
  the element, the result buffer tag and the id.

Only word transfers are legal. A transfer with ``ahb_hsize`` other than 2
gets an ERROR response and has no effect. A read of a core register while
STATUS.CORE_RESET is 1 ends at once with an ERROR response. A read that is
already waiting when ``rst_n`` falls ends as given under Requests that meet.
Every ERROR response takes the usual two cycles
(``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high). Reads and
writes of the other registers take no wait state. ``ahb_hburst`` and
``ahb_hprot`` are ignored; each beat of a burst is an ordinary transfer, and
BUSY and IDLE transfers get a zero-wait OKAY response.

A write to CTRL or INJ_CTRL starts a configuration transfer carrying CTRL,
the INJ registers and a CLEAR or ARM request made by that write. A write to
INJ_DATA or INJ_CHECK takes effect with the next CTRL or INJ_CTRL write.
Writes to CTRL or INJ_CTRL made while a transfer is under way are sent by
one further transfer when it ends.

Error injection
---------------

Error injection inverts chosen bits at one place in the core, so that
compare, reissue, retry limit and ECC can be exercised from the ports.
Writing INJ_CTRL with ARM set arms the injector with that register's fields
once the configuration reaches the core. It then acts on the next event
that matches TARGET, LANE, SLOT and, for target 0, PASS. With REPEAT 0 it
disarms after that event, and a later write with ARM set arms it again.
With REPEAT 1 it acts on every matching event until a write clears ARM.

======  ====================  ================================================
TARGET  Event                 Inverted bits
======  ====================  ================================================
0       a lane's result       INJ_DATA, in the 32-bit result that physical
                              lane LANE computes for slot SLOT in pass
                              PASS + 1, before it is encoded. A load's first
                              pass computes no result, so it is no event
                              of target 0.
1       register file write   INJ_DATA and INJ_CHECK, in the code word
                              committed to lane LANE's register file (both
                              copies) for slot SLOT
2       result buffer write   INJ_DATA and INJ_CHECK, in the code word that
                              a first pass or a load beat writes to lane
                              LANE's result buffer for slot SLOT
3       store beat read       INJ_DATA and INJ_CHECK, in lane LANE's word of
                              store beat SLOT as read from the result buffer
                              for the store port, before it is corrected
4       load beat encoder     INJ_CHECK, in the second of the two encoders
                              of lane LANE that check a load beat for slot
                              SLOT before it is written
======  ====================  ================================================

In the second pass, physical lane ``L`` computes the element of lane
``(L - 1) mod LANES``, so target 0 with PASS 1 and LANE ``L`` spoils element
``LANES * SLOT + (L - 1) mod LANES``. Only events of slots that are issued
and not squashed or masked count as matches. Targets 1 and 2 act on words
that are really written. TARGET 5 to 7, and a LANE of ``LANES`` or more,
match no event.

Resets
------

``rst_n`` is asynchronous. It is synchronized to ``clk`` inside the unit,
and the core leaves reset on the third rising edge of ``clk`` after
``rst_n`` rises (the fourth when the rise is close to an edge). ``ld_ready``
rises on the next edge, and ``op_ready`` only once the first configuration
transfer has arrived, as described below.
``hresetn`` is asserted asynchronously and released synchronously to ``hclk``,
as AMBA buses release it, so an AHB transfer may start in the first
``hclk`` cycle after its release. Each reset can be asserted alone.

=========  =======================================================================
Reset      Effect
=========  =======================================================================
rst_n      Clears the sequencer, the lanes' pipelines, the load/store unit, the
           completion queue, the counters and LAST_ERROR, the injector and the core
           side of every crossing. Operations not yet completed are lost, and the
           register file may hold a partly written instruction. ``op_ready``,
           ``ld_ready``, ``cpl_valid`` and ``st_valid`` are low while it is low. The
           register file and the result buffer keep their contents.
hresetn    Returns the AHB slave and every AHB register to its reset value,
           clears IRQ_STATUS and ``irq`` and the fabric side of every crossing.
           ``ahb_hreadyout`` is high and ``ahb_hresp`` low while it is low. The core
           keeps running with the configuration it holds.
=========  =======================================================================

A configuration transfer starts whenever either domain leaves reset. After
``rst_n`` the core holds no configuration, and ``op_ready`` stays low until
the first transfer has arrived. After ``hresetn`` the transfer carries the
reset values of CTRL and the INJ registers to the core, which uses them from
then on.

The minimum length of each reset, alone or with the other, is 100 ns (five
``hclk`` periods, 13.7 ``clk`` periods). Both clocks must run during a
reset. This covers the two-stage synchronizers on both sides of every
crossing and the longest handshake that a reset must clear.

Requests that meet
------------------

* Operations, loads, stores and completions keep program order; no two of
  them compete for one resource that the ports can see.
* An AHB write to CTRL or INJ_CTRL that arrives while a transfer is under
  way is sent by one further transfer. The core takes every transfer whole;
  it never mixes the fields of two writes.
* A counter that counts in the same cycle in which CLEAR takes effect is
  cleared; that count is lost.
* An injection armed while a matching event is in flight acts on the first
  matching event after the configuration arrives.
* IRQ_STATUS: an event that sets a bit in the cycle in which software
  clears it leaves the bit set.
* A core register read that is waiting when ``rst_n`` falls starts its ERROR
  response within three ``hclk`` cycles. If the core's answer has already
  reached ``hclk``, the read ends OKAY instead, with the value read before
  the reset. ``hresetn`` falling while a read waits abandons it; the core
  side drops the request.
