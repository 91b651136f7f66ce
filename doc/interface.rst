Interface
=========

Bathurst-XTR is seen through five interfaces: four word buses from the
front end, the export bus to the capture neighbor, the AHB-Lite register
port, the clock and reset pins, and the test pins. This page gives what is
seen at each of them and at every register, and is the reference for the
testbench and the reference model. Bit numbering is little-endian, and a
field written ``[a:b]`` holds its most significant bit at ``a``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - 120 MHz core clock (8.333 ns). In the shift mode, the 25 MHz test clock.
   * - ``rx_wclk``
     - in
     -
     - 53.125 MHz word clock of the front end, asynchronous to ``clk_core``.
   * - ``hclk``
     - in
     -
     - 50 MHz AHB-Lite clock, asynchronous to ``clk_core``.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Resets the ``clk_core``, ``clk_port`` and
       ``clk_stat`` domains and both dividers.
   * - ``rx_rst_n``
     - in
     - async
     - Word clock reset, active low. Resets the write side of the four word FIFOs.
   * - ``hresetn``
     - in
     - async
     - AHB reset, active low. Resets the AHB-Lite slave and the ``hclk`` side
       of its bridge.
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs.
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite slave outputs.
   * - ``irq``
     - out
     - ``hclk``
     - Interrupt, active high, level.
   * - ``ln0_valid`` .. ``ln3_valid``
     - in
     - ``rx_wclk``
     - A word is present on link *i* in this cycle.
   * - ``ln0_err`` .. ``ln3_err``
     - in
     - ``rx_wclk``
     - The front end found a code violation or disparity error in this word.
   * - ``ln0_k[3:0]`` .. ``ln3_k[3:0]``
     - in
     - ``rx_wclk``
     - K flag of each byte of the word (bit 3 for ``data[31:24]``).
   * - ``ln0_data[31:0]`` .. ``ln3_data[31:0]``
     - in
     - ``rx_wclk``
     - Decoded word. ``data[31:24]`` is the first byte on the wire.
   * - ``exp_clk``
     - out
     -
     - ``clk_stat`` forwarded with the export bus (33.332 ns).
   * - ``exp_valid``, ``exp_first``, ``exp_last``, ``exp_data[63:0]``
     - out
     - ``exp_clk``
     - Export beat, its framing and its data.
   * - ``exp_ready``
     - in
     - ``exp_clk``
     - The capture neighbor accepts the beat.
   * - ``test_mode``
     - in
     - static
     - 0 in the functional mode. 1 selects ``clk_core`` for every clock and
       takes each reset straight from its pin.
   * - ``scan_en``
     - in
     - ``clk_core``
     - Scan shift enable. Also holds every SRAM disabled and opens every clock gate.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk_core``
     - Scan chains. Chains 0 to 11 run through the partitions (three for each
       link, in link order), 12 and 13 through the ``clk_core`` domain, 14
       through ``clk_stat`` and 15 through ``hclk``.

Every input except ``test_mode`` is sampled only at the rising edge of its
clock, and every output changes only after the rising edge of its clock,
except that a reset sets the outputs of its domain to their reset values at
once. All four word buses are timed by the one ``rx_wclk``, so the front end
delivers them on that clock.

Link partition ports
--------------------

Each ``bxtr_link`` instance has the ports below. The word bus is on its
south edge, and every other port sits in one group at the east end of its
north edge.

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_port``, ``rx_wclk``
     - in
     -
     - Partition clocks (in the shift mode both are ``clk_core``).
   * - ``rst_n``
     - in
     - ``clk_port``
     - Port reset, asserted asynchronously and released on ``clk_port`` by the top.
   * - ``rx_rst_n``
     - in
     - ``rx_wclk``
     - Word clock reset, asserted asynchronously and released on ``rx_wclk`` by the top.
   * - ``wd_valid``, ``wd_err``, ``wd_k[3:0]``, ``wd_data[31:0]``
     - in
     - ``rx_wclk``
     - Word bus, wired to ``ln``\ *i*\ ``_*``.
   * - ``dq_toggle``, ``dq_first``, ``dq_more``, ``dq_data[63:0]``
     - out
     - ``clk_port``
     - Descriptor beats to the top (see Handoff).
   * - ``dq_pop_toggle``
     - in
     - ``clk_core``
     - Credit return of the top, inverted at each take of this link.
   * - ``cfg_toggle``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - ``clk_core``
     - Configuration request of the top.
   * - ``cfg_ack_toggle``, ``cfg_rdata[31:0]``
     - out
     - ``clk_port``
     - Configuration answer.
   * - ``evt_irq``
     - out
     - ``clk_port``
     - An enabled link event is set.
   * - ``test_mode``, ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     -
     - Test pins. Chains 0 and 1 hold the ``clk_port`` flops, chain 2 the
       ``rx_wclk`` flops.

Handoff
~~~~~~~

The partition sends each descriptor to the top in two 64-bit beats on
``clk_port``, and the top keeps up to two descriptors of each link in its
slots until the engine takes them. The clocks are related and every path
between the two sides is timed in one ``clk_core`` period, so no
synchronizer is used and neither side needs the divider phase. The outputs
of the partition are registers.

- A beat is sent by inverting ``dq_toggle``, with its ``dq_data`` and
  ``dq_first``. The first beat carries descriptor bits ``[127:64]`` with
  ``dq_first`` = 1, and the second follows at the next ``clk_port`` edge with
  bits ``[63:0]`` and ``dq_first`` = 0. ``dq_data`` and ``dq_first`` change
  only with a beat.
- The partition starts a descriptor only while it holds a credit. It holds 2
  after reset, spends one with each first beat and gets one back each time
  it sees ``dq_pop_toggle`` invert.
- The top registers ``dq_toggle``, ``dq_first``, ``dq_more`` and ``dq_data``
  at every ``clk_core`` edge and writes a beat into the link's slots at the
  next edge when the registered toggle has changed. A descriptor is offered
  from the cycle that begins at the edge writing its second beat into the
  slot.
- The top inverts ``dq_pop_toggle`` when the engine takes a descriptor of
  the link. Takes of one link are at least 4 ``clk_core`` cycles apart, the
  shortest service time of the engine, so each level of the toggle lasts two
  ``clk_port`` edges and the partition sees every inversion.
- ``dq_more`` is 1 while the partition holds a descriptor that it has not
  sent in full: in its queue, in its prefetch register or on its way there,
  or with only the first beat sent. It rises at the edge of a descriptor's
  second queue write and falls with the second beat of the last one.

A descriptor whose link holds a credit is sent at fixed edges. Counted in
``clk_port`` edges from the edge *e* that ends its EOF cycle, the cycle whose
count is its timestamp:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Step
   * - *e*
     - first queue write (descriptor bits ``[127:64]``)
   * - *e* + 1
     - second queue write, ``dq_more`` rises
   * - *e* + 2 to *e* + 4
     - fetch of both halves into the prefetch register
   * - *e* + 5
     - first beat
   * - *e* + 6
     - second beat
   * - *e* + 7
     - second beat written into the slot (two ``clk_core`` edges after *e* + 6)

The fetch of the next descriptor starts with a first beat, so a link that
holds credits sends a descriptor every 3 ``clk_port`` cycles. Frames of one
link end at least 9 ``clk_port`` cycles apart, so a descriptor with a credit
never waits for the one before it.

After reset both toggles are 0, the partition holds 2 credits and the slots
are empty. ``rst_n`` resets both sides at once and discards every descriptor
in the queues, the prefetch registers, on the beat buses and in the slots.
The top leaves reset first, because the port reset is released on
``clk_port`` once the dividers run again, and a partition sends no beat
before a whole frame has passed its word FIFO after its own release.

Configuration port
~~~~~~~~~~~~~~~~~~

The top sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and then inverts
``cfg_toggle``, and holds all four until ``cfg_ack_toggle`` equals
``cfg_toggle``. The partition registers ``cfg_toggle`` at every
``clk_port`` edge and performs the access once, at the edge after the one
that first registers the inverted toggle, inverting ``cfg_ack_toggle`` with
``cfg_rdata`` valid at that edge. ``cfg_rdata`` holds until the next access.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Domain
   * - ``clk_core``
     - pin
     - 8.333
     - arbiter, context engine, register file, AHB bridge core side
   * - ``clk_port``
     - ``clk_core`` / 2
     - 16.666
     - the four partitions
   * - ``clk_stat``
     - ``clk_core`` / 4
     - 33.332
     - statistics engine, export buffer
   * - ``exp_clk``
     - ``clk_stat`` at the pin
     - 33.332
     - export port reference
   * - ``rx_wclk``
     - pin
     - 18.823
     - write side of the word FIFOs
   * - ``hclk``
     - pin
     - 20.0
     - AHB-Lite slave

The rising edges of ``clk_port`` and ``clk_stat`` coincide with rising
edges of ``clk_core``, and every rising edge of ``clk_stat`` is a rising
edge of ``clk_port``. Both dividers count a 2-bit state ``c`` on
``clk_core`` (0, 1, 2, 3, 0, ...), with ``clk_port`` high for ``c`` = 0 and 2
and ``clk_stat`` high for ``c`` = 0 and 1. A reset of the dividers takes
effect when ``c`` reaches 3, where both clocks are low, and holds ``c`` at 3.
After ``rst_n`` rises, ``c`` leaves 3 at the fifth rising ``clk_core``
edge, so both clocks first rise together at that edge, without a shortened
phase, after every reset.

In the shift mode (``test_mode`` = 1) ``clk_port``, ``clk_stat``,
``rx_wclk`` and ``hclk`` are all ``clk_core`` and ``clk_core`` runs at
25 MHz (40 ns).

Resets
------

Each reset pin is asserted asynchronously and released synchronously in
each domain that it resets, through a two-stage synchronizer. With
``test_mode`` = 1 every domain takes its reset straight from its pin.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Reset
     - Minimum low
     - Effect of this reset alone
   * - ``rst_n``
     - 16 ``clk_core`` cycles
     - Resets the dividers, arbiter, context engine, register file,
       partitions (except the write side of the word FIFOs), statistics
       engine and export buffer. The word FIFOs are cleared on both sides
       and words that arrive meanwhile are discarded. Every descriptor in a
       queue, on a beat bus or in the top's slots is discarded, and the
       handoff restarts with two credits and empty slots. An export record that
       was being sent is abandoned: ``exp_valid`` falls and the next beat
       after reset is the first beat of a new record. AHB-Lite transfers
       that reach the bridge while the core is in reset end with an ERROR
       response, and a transfer waiting in the bridge when ``rst_n`` falls
       ends with ERROR too. After release the context engine writes all 512
       table entries and the statistics engine clears all 512 records;
       ``STATUS.INIT_DONE`` then rises and the arbiter starts.
   * - ``rx_rst_n``
     - 8 ``rx_wclk`` cycles
     - Clears the four word FIFOs on both sides. Words presented while it
       is low are discarded. A frame that was being delimited is abandoned
       and counted in ``DELIM_ERRORS``. Queued descriptors, the table and
       the statistics are kept.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Resets the AHB-Lite slave and the ``hclk`` side of the bridge.
       ``hreadyout`` is 1 and ``hresp`` OKAY during reset. A write that had
       reached the core side when ``hresetn`` fell either takes effect or
       does not; which one is free. The register file keeps its contents.

A reset ends in its domain at the second rising clock edge after its pin
rises, when the synchronizer releases. The first transfer on a port after
that is accepted normally: an AHB-Lite transfer whose address phase is at
the third ``hclk`` edge after ``hresetn`` rises, a word at the third
``rx_wclk`` edge after ``rx_rst_n`` rises, and an export beat in the first
``clk_stat`` cycle in which ``exp_valid`` is 1. At the first two edges the
port still behaves as in reset: an AHB-Lite transfer gets ``hreadyout`` 1
and OKAY with no effect, and a word is discarded, so the bus master and the
front end must start no later than the third edge. After ``rst_n`` the
word FIFOs discard words until the release has crossed into ``rx_wclk``,
which takes up to five ``rx_wclk`` edges after ``rst_n`` rises (the
``clk_core`` and ``clk_port`` synchronizers, then the write side's own), and AHB-Lite transfers end with ERROR until
the release has crossed into ``hclk`` (about 2 ``clk_core`` and 3 ``hclk``
cycles).

Word bus
--------

A word is taken at each rising edge of ``rx_wclk`` at which ``ln``\ *i*\
``_valid`` is 1. ``ln``\ *i*\ ``_err`` marks a word that the front end could
not decode. The words enter a 16-word FIFO, which is read on ``clk_port``
at up to one word a cycle. The read side is 1.13 times faster than the
write side, and while the read side is in reset the write side discards
words, so the FIFO can fill only if ``clk_port`` runs slower than the word
rate. If a word arrives while the FIFO is full it is discarded, the next
word that is written carries a loss flag, and the frame in progress is
abandoned.

Ordered sets
~~~~~~~~~~~~

An ordered set is a word with ``k`` = ``1000`` and ``data[31:24]`` =
``0xBC`` (K28.5). The delimiter decodes the following ones; any other
ordered set between frames is ignored. Data words outside a frame are
ignored.

.. list-table::
   :header-rows: 1

   * - Ordered set
     - ``data[23:0]``
   * - SOF (any class)
     - ``0xB5`` followed by two equal bytes, which are one of ``0x55``,
       ``0x35``, ``0x56``, ``0x36``, ``0x57``, ``0x37``, ``0x58``, ``0x17``
   * - EOFt
     - ``0x957575`` or ``0xB57575``
   * - EOFn
     - ``0x95D5D5`` or ``0xB5D5D5``
   * - EOFa
     - ``0x95F5F5`` or ``0xB5F5F5``
   * - EOFni
     - ``0x8AD5D5`` or ``0xAAD5D5``

Frames
~~~~~~

A frame is the words between an SOF and the next EOF, all with ``k`` =
``0000``: six header words, the payload and the CRC word. Its length is
the number of those words, at least 7 and saturating at 1023. The header
words are, in order, ``R_CTL | D_ID``, ``CS_CTL | S_ID``, ``TYPE | F_CTL``,
``SEQ_ID | DF_CTL | SEQ_CNT``, ``OX_ID | RX_ID`` and ``Parameter``, each
with its first field in ``data[31:24]`` or ``data[31:16]``.

The CRC is the CRC-32 of Fibre Channel, which is the IEEE 802.3 CRC
(polynomial ``0x04C11DB7``, initial value all ones), over the header and
payload bytes in transmission order. Each byte is taken least significant
bit first, so the bits of a word pass in the order ``data[24]`` to
``data[31]``, ``data[16]`` to ``data[23]``, ``data[8]`` to ``data[15]`` and
``data[0]`` to ``data[7]``. The CRC word carries the complemented
remainder, low-order byte first, in ``data[31:24]``. For example, the frame
with header words ``0x06010203``, ``0x00040506``, ``0x08290000``,
``0x01000000``, ``0x1234FFFF`` and ``0x00000000`` and one payload word
``0x00000000`` has the CRC word ``0x07F0E36D``.

A frame is abandoned, not queued, and counted in ``DELIM_ERRORS`` when a
word with ``k`` other than ``0000`` that is not an EOF (a second SOF
included) arrives inside it, when it ends with fewer than 7 words, when a
word inside it carries the loss flag, or when ``rx_rst_n`` or ``rst_n``
clears the FIFO inside it. An SOF that arrives inside a frame also starts
a new frame.

Every frame that is not abandoned is counted in ``FRAMES`` and given a kind,
taken from the first row that applies:

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Condition
   * - INVALID
     - 6
     - a word of the frame or its EOF had ``err`` = 1, the EOF is EOFni, or
       the length exceeds 535 words
   * - ABORTED
     - 5
     - the EOF is EOFa
   * - CRC
     - 4
     - the CRC word is wrong
   * - ABTS
     - 2
     - ``R_CTL`` = ``0x81``
   * - END
     - 1
     - ``F_CTL`` bit 19 (End_Sequence) is 1, or the EOF is EOFt
   * - DATA
     - 0
     - any other frame

Codes 3 and 7 are never produced.

Filters
~~~~~~~

The partition has ``FILTERS`` header filters (6 in this design). Filter *f*
has a 192-bit value and a 192-bit mask over the six header words, with
header word 0 in bits ``[191:160]`` and word 5 in bits ``[31:0]``. It matches
when ``(header & mask) == (value & mask)``. A frame is queued when
``LINK_CTRL.ENABLE`` is 1 and either no filter is enabled or an enabled
filter matches. Otherwise it is counted in ``FILTERED``.

Descriptor
~~~~~~~~~~

Each queued frame becomes one 128-bit descriptor. The exchange key is
oriented by ``F_CTL`` bit 23 (Exchange Context), so both directions of an
exchange carry the same key.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - ``[127:104]``
     - ORIG_ID
     - ``S_ID`` if DIR is 0, else ``D_ID``
   * - ``[103:80]``
     - RESP_ID
     - ``D_ID`` if DIR is 0, else ``S_ID``
   * - ``[79:64]``
     - OX_ID
     - ``OX_ID``
   * - ``[63:56]``
     - SEQ_ID
     - ``SEQ_ID``
   * - ``[55:40]``
     - SEQ_CNT
     - ``SEQ_CNT``
   * - ``[39:30]``
     - LENGTH
     - frame length in words
   * - ``[29:14]``
     - TIMESTAMP
     - ``clk_port`` cycle count at the EOF, 16 bits
   * - ``[13:6]``
     - HASH
     - CRC-8 of the key ``[127:64]`` (polynomial ``0x07``, initial value 0,
       bit 127 first)
   * - ``[5]``
     - DIR
     - ``F_CTL`` bit 23: 0 if sent by the originator, 1 if by the responder
   * - ``[4]``
     - FIRST_SEQ
     - ``F_CTL`` bit 21 (First_Sequence)
   * - ``[3]``
     - LAST_SEQ
     - ``F_CTL`` bit 20 (Last_Sequence)
   * - ``[2:0]``
     - KIND
     - frame kind

Each timestamp counter reads 0 in the ``clk_port`` cycle in which the port
reset is released and counts up at every later ``clk_port`` edge, so the
four agree within one ``clk_port`` cycle. The queue holds 128 descriptors
beyond the prefetch register and the two that hold credits. A descriptor
that finds it full is dropped and counted in ``QUEUE_DROPS``.

Exchange tracking
-----------------

Arbitration
~~~~~~~~~~~

The arbiter compares the head slot of each link and serves the one with the
oldest timestamp, comparing two stamps *a* and *b* as *a* older when
``(b - a) mod 2^16`` lies in 1 to 32767, and taking the lower link number on
equal stamps. After a take that leaves a link's slots empty, it waits while
that link still has a descriptor on its way, which is while the registered
``dq_more`` of the link is 1 or its first beat has been written without the
second. The second condition holds from the edge that writes the first beat
up to the edge that writes the second, which is the edge from which the
descriptor is offered, so no cycle falls between the two. The wait ends
when the link offers again or neither holds. A take
with a second descriptor in the slots behind it needs no wait, so a
backlogged link is served back to back. Nothing is presented in the cycle
after a take.

Descriptors of different links are served in timestamp order whenever their
stamps differ. A descriptor whose link holds a credit is offered exactly 7
``clk_port`` cycles after its timestamp on every link (see Handoff), so
the latency has no spread. A descriptor that waits for a credit lies behind
an older descriptor of its link, which is in the slots or on its way, and
its ``dq_more`` is already registered at the top. Until it is offered, its
link therefore either offers an older head or holds the arbiter. A take can
empty the slots before the top has registered the ``dq_more`` of a new
descriptor, but that descriptor then has its credit back before its first
beat and keeps the fixed latency. The only difference left between links is
the one cycle by which their timestamp counters may differ, so equal stamps
may be served in either order. Those of one link are always served in queue
order.

The timestamps are taken after the word FIFO, whose crossing delay differs
between links by a few ``clk_port`` cycles. A reply ends at least one
minimum-size frame (10.2 ``clk_port`` cycles) after the frame that it
answers, so it is stamped later and served after it.

Exchanges
~~~~~~~~~

An exchange is identified by its key (ORIG_ID, RESP_ID, OX_ID) and its
link pair (links 0 and 1 form pair 0, links 2 and 3 pair 1). The context
engine keeps up to 512 exchanges open. A sequence is identified by its
sender (DIR) and SEQ_ID. Each served descriptor is handled as follows.

1. KIND CRC, ABORTED or INVALID: if the exchange is open, its ERRORED
   statistic counts the frame and nothing else changes. Otherwise the
   descriptor is only counted in ``RETIRED``.
2. The exchange is not open: it is opened, with the frame's DIR, SEQ_ID
   and SEQ_CNT + 1 as its expected count, and counted in ``OPENED``. Its
   record starts with this frame. If no table entry is free it is not
   opened, and the descriptor is counted in ``UNTRACKED`` and sets
   ``EVENT.UNTRACKED``.
3. The exchange is open and (DIR, SEQ_ID) differs from the current
   sequence, or the current sequence has ended: a new sequence starts,
   with SEQ_CNT + 1 expected, and SEQUENCES counts it.
4. The same sequence continues. If SEQ_CNT equals the expected count, the
   expected count is incremented. If it is ahead by *n* (``(SEQ_CNT -
   expected) mod 2^16`` in 1 to 32767), LOST counts *n*, ``LOST_FRAMES``
   counts one event, ``EVENT.LOST`` is set and SEQ_CNT + 1 is expected.
   Otherwise the frame is out of order: OUT_OF_ORDER counts it,
   ``OUT_OF_ORDER`` counts it, ``EVENT.OUT_OF_ORDER`` is set and the
   expected count is kept.
5. KIND ABTS skips steps 3 and 4, and aborts the exchange. KIND END ends
   the current sequence; with LAST_SEQ = 1 it also closes the exchange.

A frame that opens an exchange also ends its sequence or closes it if its
kind says so. Every served descriptor is counted in ``RETIRED``. A closed,
aborted or timed-out exchange is no longer open, and its record is
exported. A later frame with the same key opens a new exchange.

An open exchange that has seen no frame other than of kind CRC, ABORTED or
INVALID for more than ``TIMEOUT`` ticks is retired as timed out when the
table sweep reaches it. With the engine idle, the sweep visits every entry
within 4,096 ``clk_core`` cycles, so with ``TICK`` of 4,096 or more an
exchange is retired within ``TIMEOUT`` + 2 ticks of its last frame of
another kind. The age is kept modulo 256 ticks, so ``TIMEOUT`` must be
below 128.

Statistics record
~~~~~~~~~~~~~~~~~

Each open exchange has a 128-bit record. Counts saturate at their largest
value.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - S0
     - ``[31:0]``
     - FRAMES: frames of the exchange, errored ones included
   * - S1
     - ``[31:0]``
     - WORDS: sum of their LENGTH
   * - S2
     - ``[31:16]``
     - LOST: frames missing by SEQ_CNT
   * - S2
     - ``[15:0]``
     - OUT_OF_ORDER: frames out of order
   * - S3
     - ``[31:16]``
     - FIRST_TS: TIMESTAMP of the opening frame
   * - S3
     - ``[15:8]``
     - ERRORED: frames of kind CRC, ABORTED or INVALID
   * - S3
     - ``[7:0]``
     - SEQUENCES: sequences started, the opening one included

Export
------

A record is sent as four 64-bit beats. A beat is transferred at a rising
edge of ``exp_clk`` at which ``exp_valid`` and ``exp_ready`` are both 1.
``exp_valid`` stays 1, and ``exp_data``, ``exp_first`` and ``exp_last``
hold, until the beat is transferred.

.. list-table::
   :header-rows: 1

   * - Beat
     - Framing
     - ``exp_data``
   * - 0
     - ``exp_first`` = 1
     - ``[63:40]`` ORIG_ID, ``[39:16]`` RESP_ID, ``[15:0]`` OX_ID
   * - 1
     -
     - ``[63:62]`` END (1 close, 2 abort, 3 time-out), ``[61]`` pair,
       ``[60:52]`` table entry, ``[51:36]`` TIMESTAMP of the closing frame (0
       for a time-out), ``[35:0]`` 0
   * - 2
     -
     - ``[63:32]`` S0, ``[31:0]`` S1
   * - 3
     - ``exp_last`` = 1
     - ``[63:32]`` S2, ``[31:0]`` S3

The table entry is the exchange's place in the table; no two open
exchanges share one, and its value otherwise depends on the table's
history. Records leave in the order in which their exchanges ended. The
export buffer holds four records. When it is full, an ended exchange's
record is dropped, counted in ``EXPORT_DROPS`` and sets
``EVENT.EXPORT_DROP``, and tracking goes on. With ``exp_ready`` held at 1
the port sends one record every four ``clk_stat`` cycles (16 ``clk_core``
cycles, 7.5 million records a second). Minimum-size frames on four links
end an exchange at most every 8.47 ``clk_core`` cycles when each exchange
is a single frame, so such traffic fills the buffer and records are then
dropped.

Registers
---------

Registers are 32 bits wide, at word addresses, and take only word
transfers (``hsize`` = 2). A transfer of another size ends with an ERROR
response and has no effect. A read of an unused address returns 0 and a
write to it is ignored, both with an OKAY response. A write to a read-only
register or field is ignored, with an OKAY response. Fields not listed read
as 0. Counters are 32 bits, wrap, and are cleared by ``rst_n`` only. Every
transfer inserts wait states while it crosses into ``clk_core`` and back.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - ``0x42585452``
   * - 0x0004
     - CTRL
     - RW
     - ``[0]`` SWEEP_EN: the table sweep retires timed-out exchanges
       (reset 1)
   * - 0x0008
     - STATUS
     - RO
     - ``[0]`` INIT_DONE, ``[1]`` EXPORT_FULL

       ``[15:8]`` number of export records buffered, each from the end of its
       exchange until its last beat is transferred

       ``[25:16]`` OPEN: exchanges open
   * - 0x000C
     - EVENT
     - W1C
     - ``[0]`` LOST, ``[1]`` OUT_OF_ORDER, ``[2]`` ABORT, ``[3]`` TIMEOUT,
       ``[4]`` UNTRACKED, ``[5]`` EXPORT_DROP, ``[11:8]`` LINK: ``evt_irq`` of
       each partition (read only)
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - ``[5:0]`` enable of EVENT ``[5:0]``, ``[11:8]`` enable of EVENT.LINK
       (reset 0)
   * - 0x0014
     - TICK
     - RW
     - ``[23:0]`` ``clk_core`` cycles per time-out tick; 0 stops the tick
       (reset 120,000, 1 ms)
   * - 0x0018
     - TIMEOUT
     - RW
     - ``[6:0]`` time-out in ticks; 0 turns the time-out off (reset 100)
   * - 0x0020
     - RETIRED
     - RO
     - descriptors served
   * - 0x0024
     - WAIT_CYCLES
     - RO
     - ``clk_core`` cycles in which at least one descriptor is offered or
       being served
   * - 0x0028
     - UNTRACKED
     - RO
     - descriptors of exchanges that found no free entry
   * - 0x002C
     - OPENED
     - RO
     - exchanges opened
   * - 0x0030
     - CLOSED
     - RO
     - exchanges closed
   * - 0x0034
     - ABORTED
     - RO
     - exchanges aborted
   * - 0x0038
     - TIMED_OUT
     - RO
     - exchanges timed out
   * - 0x003C
     - EXPORTED
     - RO
     - records whose last beat was transferred
   * - 0x0040
     - EXPORT_DROPS
     - RO
     - records dropped at a full export buffer
   * - 0x0044
     - LOST_FRAMES
     - RO
     - frames ahead of their expected SEQ_CNT
   * - 0x0048
     - OUT_OF_ORDER
     - RO
     - frames behind their expected SEQ_CNT
   * - 0x004C
     - ERRORED
     - RO
     - errored frames of open exchanges
   * - 0x1000 + 0x400 × *i*
     - link *i*
     - 
     - the partition's registers below, at ``0x1000 + 0x400 × i + 4 × a``

``irq`` is 1 while ``EVENT & IRQ_ENABLE`` is not 0. The mean service time
``WAIT_CYCLES / RETIRED`` over a sustained workload is the figure
``retire_cycles``.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Word *a*
     - Name
     - Access
     - Fields
   * - 0x00
     - LINK_CTRL
     - RW
     - ``[0]`` ENABLE (reset 1), ``[8+f]`` enable of filter *f* (reset 0)
   * - 0x01
     - LINK_STATUS
     - RO
     - ``[7:0]`` descriptors of the link that the engine has not taken: in
       the queue, the prefetch register, on the beat bus and in the top's
       slots. A descriptor counts from the cycle after its last word is
       written until the pop toggle that takes it has crossed into
       ``clk_port``, up to three ``clk_port`` cycles after the top takes it
   * - 0x02
     - LINK_EVENT
     - W1C
     - ``[0]`` CRC, ``[1]`` DELIM, ``[2]`` QUEUE_DROP, ``[3]`` WORD_LOSS, ``[4]``
       WORD_ERROR
   * - 0x03
     - LINK_EVENT_ENABLE
     - RW
     - enables of LINK_EVENT ``[4:0]``; ``evt_irq`` is 1 while an enabled
       event is set (reset 0)
   * - 0x04
     - FRAMES
     - RO
     - frames delimited
   * - 0x05
     - QUEUED
     - RO
     - descriptors written to the queue
   * - 0x06
     - FILTERED
     - RO
     - frames not queued by LINK_CTRL
   * - 0x07
     - CRC_ERRORS
     - RO
     - frames of kind CRC
   * - 0x08
     - DELIM_ERRORS
     - RO
     - frames abandoned
   * - 0x09
     - QUEUE_DROPS
     - RO
     - descriptors dropped at a full queue
   * - 0x0A
     - WORD_ERRORS
     - RO
     - words with ``err`` = 1
   * - 0x10 + 16 × *f* + *w*
     - FILTER_VALUE
     - RW
     - filter *f* value, header word *w* (0 to 5), reset 0
   * - 0x18 + 16 × *f* + *w*
     - FILTER_MASK
     - RW
     - filter *f* mask, header word *w* (0 to 5), reset 0

Events and their order
----------------------

Every event bit is set by hardware and cleared by writing 1. When a set and
a clear of one bit fall in the same cycle, the set wins and the bit stays
1. Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Resource
     - Outcome
   * - Queue SRAMs
     - A descriptor is written in two beats and becomes visible only after
       the second, so a read never meets a write on one address. A write
       and a read of different slots in one cycle both complete.
   * - Table port
     - One access a cycle. A read takes the port before a queued write;
       every read sees every earlier write, through the write-back bypass
       while the write is still held or has not yet reached the SRAM.
       Descriptors are handled one at a time in service order. A sweep
       operation runs only while no descriptor is in the engine, and no
       descriptor is taken until its writes are in the write-back queue.
   * - Statistics ports
     - One event a ``clk_stat`` cycle. A record that is still being
       written is read through the bypass, so two events of one exchange in
       consecutive cycles both count.
   * - Event status bits
     - Set wins over a simultaneous clear.
   * - Counters
     - A counter incremented and read in one cycle returns the value before
       the increment.
   * - AHB bridge
     - One transfer at a time, in bus order. A write is complete before
       the next transfer's address phase is accepted.
   * - Export buffer
     - An ended record and a beat transfer in one cycle both take effect. A
       record that finds the buffer full is dropped.
