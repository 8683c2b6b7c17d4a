Kieserite-CGRA interface
========================

Kieserite-CGRA is a loop accelerator with twelve processing elements (PEs) in a 2 x 6 mesh, 8 KB of banked local memory and two stream feeders. You program it over one AXI4-Stream input that carries both data and configuration packets, and you read results and status over one AXI4-Stream output. This document gives everything that is visible at the ports and in the programmable state, so that you can write a program or a testbench from it.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - core
     - core clock, 166.7 MHz (6.0 ns)
   * - ``rst_n``
     - in
     - 1
     - core
     - core reset, active low, asserted asynchronously
   * - ``fabric_clk``
     - in
     - 1
     - fabric
     - stream clock, 100 MHz, asynchronous to ``clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - fabric reset, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - in
     - 32
     - fabric
     - input stream word
   * - ``s_axis_tuser``
     - in
     - 1
     - fabric
     - 1 on the first word of a configuration packet, 0 on a data packet
   * - ``s_axis_tlast``
     - in
     - 1
     - fabric
     - last word of a packet
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - fabric
     - handshake
   * - ``m_axis_tdata``
     - out
     - 32
     - fabric
     - output stream word
   * - ``m_axis_tuser``
     - out
     - 1
     - fabric
     - 1 on every word of a status packet, 0 on a data packet
   * - ``m_axis_tlast``
     - out
     - 1
     - fabric
     - last word of a packet
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - fabric
     - handshake
   * - ``irq_done``
     - out
     - 1
     - fabric
     - level, high while a kernel completion is not acknowledged or a command error is set (see `Interrupt`_)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - 0 in functional mode; both 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7, 7
     - shift
     - bits 3:0 are the chains through the tiles, bits 5:4 the top's core-clock chains, bit 6 its fabric-clock chain

A transfer on either stream takes place on a rising edge of ``fabric_clk`` where ``tvalid`` and ``tready`` are both high. Both streams follow AXI4-Stream: once ``m_axis_tvalid`` is high it stays high, with the same word, until the word is taken.

Clocks and resets
-----------------

Every PE, the banks, the crossbar, the feeders, the packet parser and the kernel controller run on ``clk``. Only the stream side of the two FIFOs, the output register of ``m_axis`` and the interrupt output run on ``fabric_clk``. Each clock can run at any frequency up to its rated one; the cycle counts in these documents hold at the rated frequencies.

Each reset is asserted asynchronously. The fabric reset takes effect at once and is released through a two-stage synchronizer. The core reset is taken in on ``clk`` edges: any low pulse on ``rst_n`` puts the core domain into reset at the second ``clk`` edge after the fall, and the domain leaves reset at the third ``clk`` edge after the rise. Every SRAM is held idle from the edge at which the domain enters reset until the edge at which it leaves: a write that reaches an SRAM at the entry edge or earlier completes whole, a write that would reach it later is not made, and no other word changes. The output FIFO takes no word from that edge either: a word pushed at the entry edge or earlier stays in its own entry, a push due later is not made, and no other entry changes. Each reset is also carried into the other domain through a two-stage synchronizer, so that the other domain sees it asserted and released on its own clock edges and never in the middle of a cycle. What a reset of one domain alone does is given in `Reset of one domain`_.

After both resets have been released, ``s_axis_tready`` stays low for 8 more ``fabric_clk`` cycles after the synchronizers have seen the later release, which is 8 to 16 cycles after the release at the pins. The first transfer can take place in the first cycle in which ``s_axis_tready`` is high.

Programming model
-----------------

A program for the array is a *kernel*: the context words of all twelve PEs, the loop parameters of every PE and load-store unit, an initiation interval (II) and a run length in core cycles. The accelerator holds two kernel slots (0 and 1). You fill a slot with configuration packets, then send a START packet for it. The kernel controller queues the slot, waits until the array is idle, copies the slot's context words into the tiles (the *load*, which the 16 KB design skips where the tiles already hold them, see `Resident kernels`_), runs the kernel for its run length, waits 8 cycles for the pipelines to drain, sends a status packet on ``m_axis`` and raises ``irq_done``. It then takes the next queued slot, if any.

While one slot runs you can fill the other one and queue it, because the contexts of a slot stay in its own context banks and its loop parameters in its own parameter registers in the tiles until the loader installs them.

Data moves between the stream and the local memory through the feeders. A FEED_IN packet arms the ingress feeder with an address pattern, and the words of the next data packets are written to memory along that pattern. A FEED_OUT packet makes the egress feeder read memory along a pattern and send the words as one data packet on ``m_axis``.

Input stream packets
--------------------

Every packet on ``s_axis`` ends with ``tlast``. The value of ``s_axis_tuser`` on the first word sets the packet's kind: 1 for a configuration packet, 0 for a data packet. ``tuser`` on later words is ignored. The stream side marks the first word of every packet in the ingress FIFO, and the packet parser starts a packet only on a marked word.

A data packet goes to the ingress feeder. If a pattern is armed, each word is written to the next address of the pattern. The pattern ends when its last address has been written or when the word with ``tlast`` arrives, whichever comes first, and the feeder is then disarmed. Words that arrive while no pattern is armed, including the rest of a packet that is longer than its pattern, are discarded and counted in the discard counter.

A configuration packet starts with a header word whose bits 31:28 hold the command. The length of every command is fixed by the header. A packet is executed only when its last word carries ``tlast``. If ``tlast`` comes early, or a marked word arrives before the packet is complete, the partial packet is discarded and the framing error is set; a marked word then starts the next packet. If the last word has no ``tlast``, the packet is discarded, the framing error is set, and the words after it are discarded up to and including the next ``tlast``, or up to the next marked word, which starts a packet. A marked word inside a data packet ends that packet, sets the framing error and starts the next packet; the ingress pattern stays armed. An unmarked word that arrives while the parser waits for a header (for example the tail of a packet that a reset cut off) is discarded and sets the framing error.

The parser handles one packet at a time, in stream order. A packet takes effect only after every word of the data packets before it has been written to memory.

.. list-table:: Configuration commands
   :header-rows: 1

   * - Code
     - Command
     - Header fields
     - Words after the header
   * - 0x1
     - CTX_WRITE
     - [24] slot, [20:12] count - 1, [8:0] first word address
     - count (1 to 512) context bank words
   * - 0x2
     - PARAM_WRITE
     - [24] slot, [18:16] tile, [12:8] count - 1, [5:0] first parameter index
     - count (1 to 32) words, value in [15:0]
   * - 0x3
     - KERNEL_SETUP
     - [24] slot, [19:16] II - 1
     - 1 word, [19:0] run length in core cycles (1 to 1,048,575)
   * - 0x4
     - START
     - [24] slot, [17] store page and [16] load page (see `Two pages of local memory`_)
     - none
   * - 0x5
     - IRQ_ACK
     - [7:0] completion number
     - none
   * - 0x6
     - FEED_IN
     - [16] page, [10:0] base word address
     - 3 pattern words
   * - 0x7
     - FEED_OUT
     - [16] page, [10:0] base word address
     - 3 pattern words
   * - 0x8
     - STATUS_REQ
     - none
     - none
   * - 0x9
     - CLEAR
     - none
     - none

Header bits not named above must be 0 and are ignored. Payload bits not named are ignored. A header with any other code is discarded with the bad-command error, together with the rest of its packet.

CTX_WRITE writes consecutive words of the slot's context banks (512 words of 32 bits, see `Context bank layout`_), each as it arrives; the word address wraps from 511 to 0. Its header marks the slot as not loaded, and its correct completion marks it loaded again, so a slot whose last CTX_WRITE was cut short cannot be started.

PARAM_WRITE writes consecutive loop parameters of one tile for one slot (see `Parameter registers`_). Indices above 19, and tiles 6 and 7, are ignored. The values travel to the tile over the configuration chain, so the packet completes a few cycles later than other packets; the order of packets is kept.

KERNEL_SETUP sets the slot's II and run length. After core reset both slots have an II of 1 and a run length of 0; a kernel with a run length of 0 issues nothing and goes straight to its drain cycles and status packet.

START queues the slot. The kernel runs exactly its run length in core cycles, then drains.

IRQ_ACK acknowledges all completions up to the given number (see `Interrupt`_).

CLEAR clears the sticky error flags, the dropped-request count, the feeder wait counter and the discard counter.

CTX_WRITE, PARAM_WRITE, KERNEL_SETUP and START for a slot that is queued or running are discarded and set the slot-busy error. START for a slot that is not loaded is discarded and sets the not-loaded error. Where both apply, only the slot-busy error is set. Whether a packet discarded with the framing error also sets the slot-busy or feeder-busy error is free. A slot becomes free when its status packet has been queued.

Address patterns
----------------

The feeders and the load-store units generate addresses with the same three-level nested loop. A pattern has a base address, three strides and three counts. Counts are stored as the number of iterations minus one. The address starts at the base. After each access, the innermost level that has not reached its count advances, the levels below it restart from zero, and the stride of the advancing level is added to the address:

.. code-block:: text

   if i0 < count0:   i0 += 1;                    addr += stride0
   elif i1 < count1: i0 = 0; i1 += 1;            addr += stride1
   elif i2 < count2: i0 = 0; i1 = 0; i2 += 1;    addr += stride2
   else:             i0 = i1 = i2 = 0;           addr = base     (pattern complete)

Strides are two's complement and addresses wrap within their width. The stride of a level is therefore the jump from the last address of the inner loop to the first address of the next iteration, not the distance between loop origins. A pattern has (count0 + 1)(count1 + 1)(count2 + 1) accesses. A feeder pattern ends when it completes. A load-store unit's pattern starts again from the base.

Feeder patterns address 32-bit words with 11 bits. The three pattern words of FEED_IN and FEED_OUT are:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 10:0
     - Bits 21:11
   * - 1
     - stride0
     - stride1
   * - 2
     - stride2
     - count0
   * - 3
     - count1
     - count2

A FEED_IN that arrives while the ingress pattern is armed, or a FEED_OUT while the egress feeder still has reads to issue or words to send, is discarded and sets the feeder-busy error. The egress feeder sends its pattern as one data packet, with ``tlast`` on the last word.

Output stream packets
---------------------

``m_axis`` carries data packets from the egress feeder (``tuser`` = 0) and status packets (``tuser`` = 1 on every word). Packets are never interleaved. When both are ready at a packet boundary, the status packet goes first.

A status packet has three words and is sent after every kernel completion and in answer to STATUS_REQ.

.. list-table:: Status packet
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - [31:28]
     - 0xA
   * - 0
     - [24]
     - slot of the completed kernel (0 for STATUS_REQ)
   * - 0
     - [26:25]
     - store page and load page of the completed kernel (0 for STATUS_REQ, and always 0 in the 8 KB design)
   * - 0
     - [23:16]
     - completion number: that of this completion, or the latest one for STATUS_REQ
   * - 0
     - [8]
     - 1 for an answer to STATUS_REQ, 0 for a completion
   * - 1
     - [0]
     - conflict: a tile request lost in the crossbar and was dropped (sticky)
   * - 1
     - [3:1]
     - bank of the first dropped request
   * - 1
     - [6:4]
     - requester (tile index) of the first dropped request
   * - 1
     - [8]
     - framing error (sticky)
   * - 1
     - [9]
     - bad-command error (sticky)
   * - 1
     - [10]
     - slot-busy error (sticky)
   * - 1
     - [11]
     - feeder-busy error (sticky)
   * - 1
     - [12]
     - not-loaded error (sticky)
   * - 1
     - [13]
     - clash: a load met a store of the cycle before in one load-store unit and was dropped (sticky)
   * - 1
     - [18:16]
     - tile index of the first clash
   * - 1
     - [31:24]
     - dropped-request count: tile requests dropped since core reset or CLEAR, by conflicts and clashes (saturating at 255)
   * - 2
     - [15:0]
     - feeder wait counter: cycles in which a feeder request lost in the crossbar and waited (saturating)
   * - 2
     - [31:16]
     - discard counter: data words discarded with no pattern armed (saturating)

Bits not named are 0. The bank and requester fields hold their value from the first dropped request until CLEAR, and the clash tile field from the first clash until CLEAR.

The dropped-request count tells you how many samples a kernel lost, where the flags tell you only that one was lost. Every tile request that loses in the crossbar adds one, and every load that a clash drops in a load-store unit adds one. Feeder waits are not counted. A store that carries a clash bit and also loses its bank adds two, one for the dropped load and one for itself. One cycle adds at most 11: the lowest tile on a bank is always served, so at most five of the six tile requests lose in the crossbar, and all six load-store units can clash in the same cycle. The count stops at 255 and stays there until CLEAR or core reset.

A drop is counted one clock edge after the edge that sets its flag: a crossbar drop at the end of the cycle after the crossbar cycle, and the clash of a store in cycle t at the end of cycle t + 3 (see `Load-store unit`_). Each status word takes the flags and counters in the core cycle in which it enters the output FIFO, so a packet reports the values of that cycle and not those of the completion. The next kernel can run while a completion's packet waits for room in the output FIFO, so that packet can also show the next kernel's drops. CLEAR takes effect on the count one cycle after it clears the conflict and clash flags, and sets it to the number of drops in the cycle in which it cleared those two flags, so that, as with the flags, no drop goes unreported. Core reset clears the count, and fabric reset leaves it unchanged.

Interrupt
---------

The kernel controller counts completions in an 8-bit completion number, which is 0 after core reset, so the first completion carries number 1. It keeps the last acknowledged number, also 0 after reset. IRQ_ACK with number n sets the acknowledged number to n. A completion is counted when its status packet is queued, so ``irq_done`` can rise while that packet waits to enter a full output FIFO.

``irq_done`` is high while either of these holds:

- the completion number differs from the acknowledged number, so the interrupt stays high when a later kernel completes before the acknowledge of an earlier one arrives, and falls only when you acknowledge the latest completion;
- any of the five sticky command errors of status word 1 is set: framing (bit 8), bad-command (bit 9), slot-busy (bit 10), feeder-busy (bit 11) or not-loaded (bit 12).

The conflict and clash flags do not raise the interrupt, because they are reported in the status packet of the kernel's completion, which interrupts already. IRQ_ACK never clears an error. CLEAR clears the error flags, so it lowers the interrupt unless a completion is still unacknowledged. Core reset clears the completion numbers and the flags, and so lowers the interrupt.

The interrupt is a core-domain level register, passed through a two-stage synchronizer into the fabric domain. The level register takes the completion numbers and the error flags one ``clk`` edge after they change: an error flag set at edge t raises the level at edge t + 1, and a completion counted at edge t raises it at t + 1 as well. ``irq_done`` rises at the second rising edge of ``fabric_clk`` after the level rises, and falls in the same way. From the ``clk`` edge that sets an error flag to ``irq_done``, the delay is one ``clk`` cycle plus one to two ``fabric_clk`` cycles (16.0 to 26.0 ns at 166.7 and 100 MHz), and one ``fabric_clk`` cycle more where the first synchronizer stage resolves late.

Every command error comes from a packet on ``s_axis``, so only the driver that sends packets can cause one. A driver must handle an interrupt as follows, and send no other packet between the STATUS_REQ and the CLEAR:

1. Send STATUS_REQ and read the status packet.
2. If a completion number is new, acknowledge it with IRQ_ACK.
3. If any of bits 8 to 12 of status word 1 is set, handle the error and send CLEAR. An error that is not cleared keeps ``irq_done`` high.
4. Send STATUS_REQ again and read its answer. If ``irq_done`` is still high after that answer has arrived, a new completion has arrived, and you start again at step 1.

CLEAR erases every error flag that is set when it executes. An error caused by a packet sent between the STATUS_REQ and the CLEAR is therefore lost, and that is why step 3 must follow step 1 with no packet in between. Neither IRQ_ACK nor CLEAR sends an answer, and ``irq_done`` falls only some cycles after they execute, so a driver that samples ``irq_done`` straight after sending them can see it still high. Step 4 waits for an answer that leaves the output FIFO after both have executed.

Local memory
------------

The local memory has eight banks of 256 x 32 bits (8 KB). Banks are interleaved on the word address.

.. list-table::
   :header-rows: 1

   * - Requester
     - Address
     - Bank
     - Row
     - Half
   * - load-store unit
     - 12-bit halfword address h
     - h[3:1]
     - h[11:4]
     - h[0] (0 = bits 15:0)
   * - feeder
     - 11-bit word address w
     - w[2:0]
     - w[10:3]
     - whole word

Halfword h is half h[0] of word h >> 1.

The crossbar has eight requesters: 0 to 5 are the load-store units of tiles 0 to 5, 6 is the ingress feeder and 7 the egress feeder. In each core cycle every bank serves at most one request. Where several requests meet on one bank in one cycle, the lowest requester index is served. A tile request that loses is dropped: a dropped store writes nothing, and a dropped load returns zero. Each dropped tile request sets the conflict flag, and the first one also records its bank and requester; where several are dropped in that first cycle, the one with the lowest requester index is recorded. A feeder request that loses waits and tries again in the next cycle. Every cycle in which at least one feeder waits adds one to the feeder wait counter, which sets no flag. A schedule must place its accesses so that no two tile requests meet on one bank; the flag tells you when one did.

The outcome of requests to one address is fixed by the order in which they reach the bank:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - store (context cycle t), then load of the same address from any tile (context cycle t + 2 or later)
     - the load returns the stored value
   * - store and load of one bank in one crossbar cycle (different tiles, store at t and load at t + 1)
     - the lower tile index is served, the other is dropped and flagged
   * - store at t and load at t + 1 in one load-store unit
     - they meet in the request register: the store is issued, the load is dropped, returns zero and sets the clash flag (see `Load-store unit`_)
   * - feeder write and tile load of one bank in one cycle
     - the tile is served and reads the old value, the feeder writes in a later cycle
   * - two feeders on one bank
     - the ingress feeder is served, the egress feeder waits
   * - ingress feeder words and later packets
     - every word of a data packet is written before a later packet takes effect
   * - egress feeder reads and a running kernel's stores
     - the order is free; read results only after the kernel's completion
   * - egress feeder reads and the writes of a later FEED_IN to the same words
     - the order is free; send the FEED_IN after the FEED_OUT's packet has arrived

The context banks are four more 256 x 32 memories: banks 0 and 1 hold slot 0, banks 2 and 3 slot 1. Only CTX_WRITE writes them and only the loader reads them.

Two pages of local memory
-------------------------

The 16 KB derivative (``kieserite_16k``) has two pages of local memory, each with eight banks of 256 x 32 bits, laid out and addressed exactly as the 8 KB memory above. Bank b of page 0 and bank b of page 1 are separate SRAMs that share crossbar port b. Everything else in this document holds for the derivative unchanged: the ports, the tiles, the pipeline and the load-to-use of five cycles, the commands, the patterns and the status packet, except where this section says otherwise. Release 1.4's design (``kieserite``) has one page, ignores the page bits below and must be given 0 in them.

The page count is chosen when the design is built. A program written for the 8 KB design has 0 in every page bit, so it runs in page 0 of the derivative with the same results.

Page bits
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Packet
     - Bit
     - Meaning
   * - START header
     - [16]
     - load page: the page that every tile load of this kernel reads
   * - START header
     - [17]
     - store page: the page that every tile store of this kernel writes
   * - FEED_IN header
     - [16]
     - the page that the ingress pattern writes
   * - FEED_OUT header
     - [16]
     - the page that the egress pattern reads
   * - status word 0
     - [25]
     - load page of the completed kernel (0 in an answer to STATUS_REQ)
   * - status word 0
     - [26]
     - store page of the completed kernel (0 in an answer to STATUS_REQ)

The pages of a START travel with the queued slot and take effect when the kernel controller takes that slot, before the load of its contexts. They stay in force until the next kernel is taken, so no request of a kernel changes page while it is in flight. After core reset both pages are 0. A FEED_IN or FEED_OUT that is discarded with the feeder-busy error leaves the armed pattern and its page unchanged.

Addresses within a page
~~~~~~~~~~~~~~~~~~~~~~~

A tile addresses its halfwords with 12 bits and a feeder its words with 11 bits, as in the 8 KB design, and both wrap within the page that they use. The bank, row and half of an access are those of the table in `Local memory`_, and the page selects which of the two SRAMs of that bank is accessed. A tile request that writes goes to the kernel's store page, and one that reads goes to its load page. A kernel can therefore read 8 KB from one page and write 8 KB into the other, and a loop over more than 4,096 halfwords reads its first samples again.

Only the SRAM that a granted request addresses is enabled in a cycle. The SRAMs of the other page, and every bank that no request reaches, stay disabled.

Crossbar and ordering
~~~~~~~~~~~~~~~~~~~~~

Arbitration is by bank index, whatever the page. In each core cycle crossbar port b serves at most one request, to either page, and conflicts, drops, waits, the conflict flag, the clash flag and both counters follow `Local memory`_ exactly. Two requests to bank b on different pages in one cycle therefore meet, as two requests to bank b did in the 8 KB design, and the bank field of the status packet gives the bank index without the page.

The outcome of requests to one address, with the page as part of the address:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - store (context cycle t), then load of the same address from any tile (context cycle t + 2 or later), load page equal to store page
     - the load returns the stored value
   * - load page different from store page
     - a kernel's loads never read what its own stores wrote
   * - store and load, or two requests of any kind, on bank b of either page in one crossbar cycle
     - as for one bank in `Local memory`_: the lower requester is served, a tile request that loses is dropped and flagged, a feeder waits
   * - ingress feeder writes to page p and a running kernel's loads from page p
     - the order is free; fill a page before a kernel reads it
   * - egress feeder reads from page p and a running kernel's stores to page p
     - the order is free; read results only after the kernel's completion
   * - egress feeder reads from page p and a queued kernel whose store page is p
     - the kernel is not taken while the egress feeder still has reads to issue on page p, so its stores never overwrite a word that FEED_OUT has not yet read
   * - feeder and kernel on different pages
     - no ordering is needed, apart from the bank arbitration above

The egress feeder still has reads to issue from the FEED_OUT that armed it until the crossbar has granted the last read of its pattern. A stalled ``m_axis`` keeps the feeder from issuing once its read buffer is full, so it also holds a queued kernel back. The kernel controller checks this only while it is idle with a slot queued. A FEED_OUT that arrives after a kernel has been taken is not ordered against that kernel. Input and result buffers that share a page are the program's to keep apart.

Double buffering
~~~~~~~~~~~~~~~~

The pages are meant for double buffering. While a kernel reads and writes page 0, FEED_IN fills page 1 with the next block and FEED_OUT drains page 1's results of the block before. The next START names page 1 for both its load and its store page, and can be queued at once: it is taken when the running kernel has drained and the egress feeder has issued every read of page 1. The sequence is then repeated with the pages exchanged.

The kernel is the slowest part of this loop. A block of R samples and R results is R / 2 words each way, which FEED_IN and FEED_OUT move beside the kernel in about R / 2 x 10.0 / 6.0 = 0.83 R core cycles each at one word per ``fabric_clk`` cycle. Each kernel takes its run length R in core cycles, 19 cycles of the kernel controller (the cycle that takes the slot, the start, the 16 cycles after the STOP beat and the status request), and the load of its contexts where it needs one (see `Resident kernels`_). Where every START is queued ahead, N blocks of the 12-tap FIR, which completes one output per kernel cycle once its pipeline is full, give 12 x M / C multiplies per core cycle, where M is the number of outputs of all blocks and C the number of core cycles from the first START to the last completion.

The testbench runs N = 4 blocks of R = 960 samples with 941 complete outputs each (M = 3,764), with the same kernel written into both slots. C is expected to be the sum of the kernels' times:

.. list-table::
   :header-rows: 1

   * - Design
     - Loads
     - Expected C (core cycles)
     - Expected ``pingpong_mul_per_cycle``
   * - ``kieserite_16k``
     - the first START only, 579 cycles, since both slots become resident
     - 4 x (960 + 19) + 579 = 4,495
     - 12 x 3,764 / 4,495 = 10.05
   * - ``kieserite_16k`` of release 1.6
     - every START, 1,248 cycles
     - 4 x (960 + 19 + 1,248) = 8,908
     - 5.07

The measured C also holds the few cycles that the first START spends in the ingress FIFO and that the last status packet spends in the egress FIFO. The run fails where C exceeds the expected value by more than 5%.

Resident kernels
----------------

The 16 KB design (``kieserite_16k``) skips the load of a slot whose contexts the tiles already hold, and loads the others in about half the time of the 8 KB design. Programs need no change, and every result, status packet and error is the same as in the 8 KB design. Only the time from a START to its completion is shorter.

The kernel controller keeps a resident bit for each slot. A set bit means that the tiles' context stores hold exactly the 480 context words of that slot. When the controller takes a queued slot whose bit is set, it skips the load and goes straight to the start, which selects the slot's parameter set and II in every tile as after a load. PARAM_WRITE and KERNEL_SETUP between two runs of a resident slot therefore take effect exactly as they do after a load. A resident START with a run length of 0 issues nothing and goes straight to its drain cycles and status packet.

.. list-table:: Resident bits
   :header-rows: 1

   * - Event
     - Effect on the resident bits
   * - core reset
     - both bits cleared
   * - a load begins (the controller takes a slot whose bit is clear)
     - both bits cleared
   * - the load of slot s completes
     - bit s set; bit s' of the other slot set where the comparison below passed
   * - CTX_WRITE header for slot s accepted (not discarded with the slot-busy error)
     - bit s cleared, in the same cycle in which the slot is marked not loaded; this wins over a load that completes in that cycle
   * - CTX_WRITE, PARAM_WRITE or KERNEL_SETUP discarded with the slot-busy error
     - none
   * - fabric reset
     - none

While the loader copies slot s, it also reads the other slot s' at the same word address and compares the two words in all 32 bits. The comparison passes when all of these hold:

- all 480 words of s' equal those of s;
- s' is loaded (see Configuration commands) in every cycle from the first cycle of the load to the cycle of its last chain beat, so a CTX_WRITE of s' that is in progress when the load begins, or whose header is accepted during the load, fails it;
- no comparison read of s' yielded to a write of a CTX_WRITE. The context banks are single-port, so a write of slot s' to the macro that the comparison reads in that cycle goes first and the comparison counts as a mismatch.

The comparison is how the specification's double-buffering recipe benefits: you write the same kernel into both slots and alternate them, and the first load makes both slots resident. Where the two slots hold different kernels, every START loads.

The loader reads the five words of the next entry pair while the six beats of the current pair leave on the configuration chain, one beat per core cycle, so a load takes 6 cycles a pair and 3 more for the first pair's reads, 579 core cycles in all. A word of the next pair is read as soon as the last beat that uses its place in the pair register has left. The 8 KB design reads a pair and then sends it, 13 cycles a pair or 1,248 cycles. The chain beats of PARAM_WRITE go ahead of the loader's beats, so a PARAM_WRITE for the other slot during a load, and the packets behind it on ``s_axis``, are not held until the load ends. Each parameter beat that goes ahead can delay the load by one cycle.

.. list-table:: Core cycles of one kernel, taken by the controller in cycle a
   :header-rows: 1

   * - Case
     - START beat leaves the controller
     - Status request, for run length R
   * - resident slot
     - a + 1
     - a + R + 18
   * - load in ``kieserite_16k``
     - a + 580
     - a + R + 597
   * - load in the 8 KB designs
     - a + 1,249
     - a + R + 1,266
   * - run length 0, resident slot
     - none
     - a + 18
   * - run length 0, with a load
     - none
     - a + load + 18

The controller is idle again in the cycle after the status request is taken, and it takes the next queued slot in that cycle, so kernels that follow each other without a load start R + 19 cycles apart.

Shift mode leaves every register undefined, the resident bits among them. You must apply a core reset after shift mode, before the design is used again.

The array
---------

PE (r, c) is row r (0 north, 1 south) of tile c (0 west, 5 east). PE (0, c) is the tile's load-store PE. Every PE has five incoming links, each a 16-bit word and a predicate bit, from its neighbors:

.. list-table::
   :header-rows: 1

   * - Link
     - From
   * - W
     - PE (r, c - 1)
   * - E
     - PE (r, c + 1)
   * - V
     - PE (1 - r, c)
   * - DW
     - PE (1 - r, c - 1)
   * - DE
     - PE (1 - r, c + 1)

Links from outside the array (west of tile 0, east of tile 5) read zero.

Each PE has an ALU register, a multiply register and a route register, each a word and a predicate bit, a four-entry register file whose entries also hold a predicate bit, and a 16-entry context store of 77-bit entries. A tile-level context counter steps through entries 0 to II - 1. In every kernel cycle a PE executes one context entry: it reads its operands at the start of the cycle and writes its registers at the end. A value that one PE writes in cycle t is therefore an operand at every neighbor in cycle t + 1, also across a tile edge.

Each outgoing link carries one of the three registers, chosen per link by the context entry that the PE executes in that cycle.

Context word
~~~~~~~~~~~~

A context word has 80 bits. Bits 79:77 are reserved, must be 0 and are not stored. The load and store fields are used only by row 0 PEs.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``alu_op``
     - ALU operation
   * - 8:5
     - ``alu_a``
     - ALU operand A source
   * - 12:9
     - ``alu_b``
     - ALU operand B source
   * - 15:13
     - ``alu_psrc``
     - ALU predicate source
   * - 16
     - ``alu_pneg``
     - invert the ALU predicate
   * - 18:17
     - ``mul_op``
     - 0 none, 1 Q15, 2 integer low half, 3 none
   * - 22:19
     - ``mul_a``
     - multiply operand A source
   * - 26:23
     - ``mul_b``
     - multiply operand B source
   * - 29:27
     - ``mul_psrc``
     - multiply predicate source
   * - 30
     - ``mul_pneg``
     - invert the multiply predicate
   * - 31
     - ``rf_we``
     - write the register file
   * - 33:32
     - ``rf_idx``
     - register file entry
   * - 35:34
     - ``rf_src``
     - 0 ALU register, 1 multiply register, 2 route register, 3 no write
   * - 36
     - ``rf_pred``
     - 1: the register file write is suppressed when the ALU predicate is false
   * - 40:37
     - ``route_src``
     - operand source captured by the route register; 15 keeps its value
   * - 42:41
     - ``out_w``
     - register on the outgoing W link: 0 ALU, 1 multiply, 2 route, 3 zero
   * - 44:43
     - ``out_e``
     - same, E link
   * - 46:45
     - ``out_v``
     - same, V link
   * - 48:47
     - ``out_dw``
     - same, DW link
   * - 50:49
     - ``out_de``
     - same, DE link
   * - 66:51
     - ``imm``
     - 16-bit immediate
   * - 67
     - ``ld_en``
     - issue a load (row 0)
   * - 68
     - ``st_en``
     - issue a store (row 0)
   * - 72:69
     - ``st_src``
     - store data source (row 0)
   * - 75:73
     - ``st_psrc``
     - store predicate source (row 0)
   * - 76
     - ``st_pneg``
     - invert the store predicate (row 0)

The outgoing link directions are named from the sender: the W output of PE (r, c) is the E input of PE (r, c - 1), the V output is the V input of PE (1 - r, c), the DW output is the DE input of PE (1 - r, c - 1), and the DE output is the DW input of PE (1 - r, c + 1).

.. list-table:: Operand sources
   :header-rows: 1

   * - Code
     - Source
     - Predicate bit
   * - 0
     - zero
     - 0
   * - 1 to 5
     - W, E, V, DW, DE link
     - as carried
   * - 6 to 9
     - register file entry 0 to 3
     - as stored
   * - 10
     - immediate
     - immediate is not zero
   * - 11
     - ALU register
     - its predicate bit
   * - 12
     - multiply register
     - its predicate bit
   * - 13
     - route register
     - its predicate bit
   * - 14
     - load data register (zero in row 1)
     - word is not zero
   * - 15
     - zero (for ``route_src``: keep)
     - 0

.. list-table:: Predicate sources
   :header-rows: 1

   * - Code
     - Source
   * - 0
     - constant 1 (with the invert bit set: constant 0, which makes the operation a no-op)
   * - 1 to 5
     - predicate bit of the W, E, V, DW, DE link
   * - 6
     - predicate bit of the ALU register
   * - 7
     - predicate bit of the route register

The effective predicate p of an operation is its source XOR its invert bit. When p is 0, the operation writes nothing. The exception is ``sel``, which always writes and uses p to choose.

ALU operations
~~~~~~~~~~~~~~

Words are 16-bit two's complement. ``sat`` clamps a result to -32768 to 32767. The result r goes to the ALU register with predicate bit q. Unless the table says otherwise, q is 1 when r is not zero.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Result
   * - 0
     - ``nop``
     - no write
   * - 1
     - ``add``
     - sat(a + b)
   * - 2
     - ``sub``
     - sat(a - b)
   * - 3
     - ``and``
     - a & b
   * - 4
     - ``or``
     - a | b
   * - 5
     - ``xor``
     - a ^ b
   * - 6
     - ``shl``
     - a << b[3:0]
   * - 7
     - ``shr``
     - a >> b[3:0], zeros shifted in
   * - 8
     - ``sra``
     - a >> b[3:0], sign shifted in
   * - 9
     - ``min``
     - signed minimum
   * - 10
     - ``max``
     - signed maximum
   * - 11
     - ``mov``
     - a, with q = predicate bit of a
   * - 12
     - ``sel``
     - p ? a : b, with q = predicate bit of the chosen operand; always written
   * - 13
     - ``ceq``
     - r = q = (a == b)
   * - 14
     - ``cne``
     - r = q = (a != b)
   * - 15
     - ``clt``
     - r = q = (a < b), signed
   * - 16
     - ``cle``
     - r = q = (a <= b), signed
   * - 17
     - ``cltu``
     - r = q = (a < b), unsigned
   * - 18
     - ``cleu``
     - r = q = (a <= b), unsigned
   * - 19
     - ``iter``
     - nested iterator, see below
   * - 20
     - ``racc``
     - resetting accumulator, see below
   * - 21
     - ``leap``
     - leaping index, see below
   * - 22 to 31
     - reserved
     - no write

Loop-nest operations
~~~~~~~~~~~~~~~~~~~~

The loop-nest operations follow the iterator and accumulator operators of *Scaling Kernel Speedup to Application-Level Performance with CGRAs: Stream Programs* (Special Operators and Architecture Extension sections). Each PE has three parameters, alpha, rho and omega, taken from the running slot's parameter registers, a 16-bit down counter D and a first flag F. At kernel start D is 0 and F is 1. The wrap condition w is D == 0.

Every time a loop-nest operation executes with p = 1, D is reloaded with rho - 1 if w, else decremented, and F is cleared. The results are, with a and b the operands:

.. list-table::
   :header-rows: 1

   * - Operation
     - Result
     - Typical use
   * - ``iter``
     - F ? alpha : (w ? (b == omega ? alpha : sat(b + a)) : b)
     - b = ALU register, a = step: alpha, alpha + a, ... omega, each held rho executions
   * - ``racc``
     - sat((w ? alpha : b) + a)
     - b = ALU register: a sum that restarts from alpha every rho executions
   * - ``leap``
     - sat(b + (w ? alpha : a))
     - b = ALU register: an index that adds alpha in place of a every rho executions

A PE has one down counter, so a kernel should use loop-nest operations in one context entry of a PE. A rho of 0 acts as 65,536. An operation that executes once per iteration (one context entry at II) steps the counter once per iteration.

Multiply
~~~~~~~~

The multiplier takes operands in cycle t and writes the multiply register at the end of cycle t + 1, so the result is an operand in cycle t + 2. It accepts a new multiply every cycle. The predicate is evaluated in cycle t. Q15 gives sat((a * b + 2^14) >> 15), so -1.0 x -1.0 (0x8000 x 0x8000) gives 0x7FFF. The integer low half gives bits 15:0 of the 32-bit product. q is 1 when the result is not zero.

Register file and route register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file write takes the value (word and predicate bit) that the chosen register holds at the start of the cycle. With ``rf_pred`` set, it is suppressed when the effective ALU predicate p of the same entry is 0. The route register captures its source's word and predicate bit every cycle unless ``route_src`` is 15; it is not predicated.

Load-store unit
~~~~~~~~~~~~~~~

The load-store PE of each tile has a load address generator and a store address generator, each with its own pattern (`Address patterns`_) over 12-bit halfword addresses. Each generator steps once for every load (store) that the context issues, whether or not the request is served or suppressed, so the addresses keep pace with the iterations.

A load issued in kernel cycle t fills the tile's request register at the end of cycle t - 1, because its address does not depend on an operand. The data reaches the load data register at the end of cycle t + 4 and is an operand from cycle t + 5 on, until the next load of that PE returns. This load-to-use of five cycles is the same for every tile.

A store issued in cycle t takes its data from ``st_src`` in cycle t and fills the request register at the end of cycle t. With a false store predicate the request is sent as not valid, so nothing is written. A store in cycle t and a load in cycle t + 1 both need the request register at the end of cycle t. The store is then issued, and the load is dropped: its data register gets zero five cycles later. A store takes the request register whenever ``st_en`` is set, also when its predicate is false. A schedule must not place a load right after a store in the same PE.

Such a clash is flagged. The request register then carries the clash bit beside the store, also when the store's predicate is false, and the top sets the clash flag in the status (word 1 bit 13). The first clash after core reset or CLEAR also records its tile index (word 1 bits 18:16); where several tiles clash in that first cycle, the lowest tile index is recorded. The clash bit reaches the top request register at the end of cycle t + 1 and the flag is set at the end of cycle t + 2, well ahead of the status packet of that kernel. Loads are not predicated, so every load (``ld_en`` set) in cycle t + 1 clashes with a store in cycle t. A store with ``st_en`` clear takes no slot and causes no clash. CLEAR and core reset clear the flag and the tile field.

Stores write one halfword. Loads return one halfword.

.. list-table:: Request timing of a load in kernel cycle t
   :header-rows: 1

   * - End of cycle
     - Register written
   * - t - 1
     - tile request register
   * - t
     - top request register, after the feedthroughs of the tiles to the west
   * - t + 1
     - SRAM inputs, through the crossbar
   * - t + 2
     - bank read register
   * - t + 3
     - return register at the top, after the return multiplexer
   * - t + 4
     - tile load data register, after the feedthroughs

A store in cycle t writes its bank at the end of cycle t + 2.

Parameter registers
~~~~~~~~~~~~~~~~~~~

Every tile holds one set of loop parameters for each slot. PARAM_WRITE writes them, and a running kernel reads the set of its own slot, so you can write the other slot's parameters while a kernel runs. Core reset clears them.

.. list-table:: Parameter indices of one tile
   :header-rows: 1

   * - Index
     - Parameter
     - Bits used
   * - 0, 1, 2
     - alpha, rho, omega of PE (0, c)
     - 15:0
   * - 3, 4, 5
     - alpha, rho, omega of PE (1, c)
     - 15:0
   * - 6
     - load base
     - 11:0
   * - 7, 8, 9
     - load stride0, stride1, stride2
     - 11:0
   * - 10, 11, 12
     - load count0, count1, count2
     - 11:0
   * - 13
     - store base
     - 11:0
   * - 14, 15, 16
     - store stride0, stride1, stride2
     - 11:0
   * - 17, 18, 19
     - store count0, count1, count2
     - 11:0

Context bank layout
~~~~~~~~~~~~~~~~~~~

A slot holds 480 words of context. The context entries of PE number n = 2c + r (tile c, row r) start at word 40n. Entries e and e + 1 (e even) form a 160-bit pair stored in five consecutive words from word 40n + 5(e / 2), least significant word first, with entry e in bits 79:0 and entry e + 1 in bits 159:80. Words 480 to 511 are not read.

Kernel execution
----------------

When the kernel controller takes a queued slot it installs the slot's 192 context entries into the tiles over the configuration chain, selects the slot's parameter set and II in every tile, and starts all tiles in the same core cycle. At the start every PE clears its ALU, multiply and route registers, register file, multiply pipeline and load data register, sets D to 0 and F to 1, and resets both address generators to their base. Kernel cycle 0 executes context entry 0. After exactly the run length in cycles, all tiles stop issuing in the same cycle. Loads and multiplies in flight complete during the 8 drain cycles. The registers then keep their values until the next kernel starts.

A load in kernel cycle 0 fills the request register at the start edge. No load or store is issued after the last kernel cycle.

Run lengths that are not a multiple of II are allowed. A kernel with a run length of R cycles and II of P executes entries 0 to P - 1 in turn, R times in all.

Reset of one domain
-------------------

Core reset (``rst_n``) alone:

- resets all core-domain state: tiles, kernel controller, slots (not loaded, not queued), KERNEL_SETUP values, parameter registers, feeders, packet parser, error flags, counters and completion numbers. The context banks keep their contents, but both slots are not loaded and, in the 16 KB design, not resident. The data banks keep their contents too.
- clears both pointers of both FIFOs. The fabric side sees the reset through its synchronizer and clears its pointers on a ``fabric_clk`` edge, so no word stored before the reset is read again.
- drives ``s_axis_tready`` low, at the latest from the fifth ``fabric_clk`` edge after ``rst_n`` falls, until 8 to 16 ``fabric_clk`` cycles after the release at the pin. A transfer is possible in the first cycle after that.
- keeps the word that ``m_axis`` offers until it is taken, and the words of the output FIFO that the fabric side reads before it sees the reset are the packet's own words, in order. If the packet it belongs to was still open (its ``tlast`` word not yet taken), the output then sends one closing word, 0xFFFFFFFF with ``tuser`` = 1 and ``tlast`` = 1, so that the receiver sees the packet end and can tell that it was cut short. No new word is offered until the core reset has been released.
- lowers ``irq_done``, because both completion numbers return to 0 and the error flags are cleared.

Fabric reset (``fabric_rst_n``) alone:

- resets the fabric side of both FIFOs, the ``m_axis`` output register (``m_axis_tvalid`` low) and the ``irq_done`` synchronizer. The stream master and slave are expected to share this reset. ``irq_done`` falls as soon as ``fabric_rst_n`` is asserted, with no clock edge. The core-domain interrupt level is kept, so where a completion is unacknowledged or an error flag is set, ``irq_done`` rises again at the fourth rising edge of ``fabric_clk`` after ``fabric_rst_n`` is released (two edges for the reset synchronizer and two for the interrupt's), or at the fifth where the release falls close to an edge.
- clears both pointers of both FIFOs. The core side sees the reset through its synchronizer and clears its pointers on a ``clk`` edge.
- resets the packet parser, so a packet that was being received is discarded without setting an error. A packet that was already complete and executing finishes.
- keeps all other core-domain state. A running kernel runs on. A feeder or status packet that was being sent continues into the FIFO after the reset, and the output side discards those words until the first word of a new packet, so ``m_axis`` always starts with a whole packet.
- drives ``s_axis_tready`` low until 8 to 16 ``fabric_clk`` cycles after the release at the pin.

In either case the side of each FIFO that is not in reset learns of the reset through a two-stage synchronizer, stops on its own clock edge and clears its pointers. The pointers cross through three synchronizer stages, so the pointer jump of a reset never arrives ahead of the reset itself. A side that leaves reset starts transfers only after the other side has seen it go down and come back up, so that even a reset of one or two cycles clears both pointers before the next transfer. The FIFO storage itself has no reset.

Tile ports
----------

The tile (``kieserite_tile``) is one hardened block used six times. It has no tile number: every copy takes its own request from slot 0 of its request port and passes the other slots on, shifted by one.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Direction
     - Width
     - Content
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - in
     - 1 each
     - ``rst_n`` is already synchronized at the top
   * - ``mesh_w_in``, ``mesh_w_out``
     - west
     - in, out
     - 68
     - four links of 17 bits to and from tile c - 1
   * - ``mesh_e_in``, ``mesh_e_out``
     - east
     - in, out
     - 68
     - four links of 17 bits to and from tile c + 1
   * - ``lsu_req_w_out``
     - west
     - out
     - 186
     - six request slots; slot 0 is this tile's, slot k + 1 repeats ``lsu_req_e_in`` slot k
   * - ``lsu_req_e_in``
     - east
     - in
     - 155
     - five request slots of the tiles to the east
   * - ``lsu_rsp_w_in``
     - west
     - in
     - 96
     - six load data slots of 16 bits; slot 0 is this tile's
   * - ``lsu_rsp_e_out``
     - east
     - out
     - 80
     - slot k repeats ``lsu_rsp_w_in`` slot k + 1
   * - ``cfg_w_in``, ``cfg_e_out``
     - west, east
     - in, out
     - 46
     - configuration chain, one register stage per tile
   * - ``scan_in``, ``scan_out``
     - west, east
     - in, out
     - 4
     - scan chains, running east through the tiles
   * - ``scan_ret_e_in``, ``scan_ret_w_out``
     - east, west
     - in, out
     - 4
     - return path of the chains from the east end

Slot k of a port occupies bits 31k + 30 to 31k (requests) or 16k + 15 to 16k (load data). A request slot is {clash [30], valid [29], write [28], halfword address [27:16], write data [15:0]}. The clash bit is set only together with a store's slot (see `Load-store unit`_).

.. list-table:: Mesh port bits
   :header-rows: 1

   * - Bits
     - ``mesh_e_out`` of tile c
     - arrives at ``mesh_w_in`` of tile c + 1 as
   * - 16:0
     - E output of PE (0, c)
     - W link of PE (0, c + 1)
   * - 33:17
     - E output of PE (1, c)
     - W link of PE (1, c + 1)
   * - 50:34
     - DE output of PE (0, c)
     - DW link of PE (1, c + 1)
   * - 67:51
     - DE output of PE (1, c)
     - DW link of PE (0, c + 1)

.. list-table::
   :header-rows: 1

   * - Bits
     - ``mesh_w_out`` of tile c
     - arrives at ``mesh_e_in`` of tile c - 1 as
   * - 16:0
     - W output of PE (0, c)
     - E link of PE (0, c - 1)
   * - 33:17
     - W output of PE (1, c)
     - E link of PE (1, c - 1)
   * - 50:34
     - DW output of PE (0, c)
     - DE link of PE (1, c - 1)
   * - 67:51
     - DW output of PE (1, c)
     - DE link of PE (0, c - 1)

A link's 17 bits are the word in bits 15:0 and the predicate bit in bit 16. ``mesh_e_out`` of tile c connects straight to ``mesh_w_in`` of tile c + 1, and ``mesh_w_out`` of tile c + 1 to ``mesh_e_in`` of tile c.

At the top, ``mesh_w_in`` of tile 0, and ``mesh_e_in`` and ``lsu_req_e_in`` of tile 5, are tied to zero. ``scan_out`` of tile 5 is connected to its own ``scan_ret_e_in``.

Configuration chain
~~~~~~~~~~~~~~~~~~~

A chain beat has 46 bits: valid [45], kind [44:42], hop [41:39], address [38:32] and data [31:0]. The top drives tile 0, and each tile registers the beat once and passes it east.

An addressed beat (kinds 0 to 3) is taken by the tile that receives it with hop = 0 and is not passed on. A tile passes any other addressed beat east with hop - 1. A broadcast beat (kinds 4 and 5) is acted on by every tile and passed east with its countdown field decreased by one.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Address
     - Data
     - Effect
   * - 0
     - CTX_LO
     - unused
     - bits 31:0 of an entry
     - staging register bits 31:0
   * - 1
     - CTX_MID
     - unused
     - bits 63:32 of an entry
     - staging register bits 63:32
   * - 2
     - CTX_HI
     - [4] row, [3:0] entry
     - [12:0] bits 76:64 of the entry
     - writes the entry from the staging register and the data
   * - 3
     - PARAM
     - [6] slot, [5:0] index
     - [15:0] value
     - writes a parameter register
   * - 4
     - START
     - unused
     - [3:0] II - 1, [4] slot, [15:8] countdown
     - starts the kernel
   * - 5
     - STOP
     - unused
     - [15:8] countdown
     - stops issue
   * - 6, 7
     - reserved
     - unused
     - unused
     - none

A tile loads the countdown that it receives into a counter and decrements it every cycle; the start or stop takes effect at the clock edge that ends the cycle in which the counter is 1. Since each tile receives the beat one cycle after its west neighbor and with a countdown one lower, all six tiles start and stop at the same edge. The top sends a countdown of 8.

Changes in release 1.1
----------------------

Release 1.1 adds the dropped-request count in status word 1 bits 31:24 (see `Output stream packets`_). These bits read 0 in release 1.0, so software that ignores them works with both releases. CLEAR and core reset clear the count. No other field, port, pin or timing changes, and the tiles are those of release 1.0.

Changes in release 1.3
----------------------

Release 1.3 raises ``irq_done`` while any of the five sticky command errors is set (framing, bad-command, slot-busy, feeder-busy and not-loaded), as well as while a completion is unacknowledged (see `Interrupt`_). In release 1.2 a START for a slot that is not loaded, queued or running was discarded with only a sticky flag and no completion, so a driver that waited for the interrupt waited for ever. A driver written for release 1.2 must now send CLEAR after an error, or ``irq_done`` stays high. No other field, port, pin or cycle changes, and the tiles are those of release 1.2.

Changes in release 1.6
----------------------

Release 1.6 adds the 16 KB derivative (``kieserite_16k``) with the page bits of `Two pages of local memory`_. The page bits are free in earlier releases and must be 0 there, so a program for release 1.4 runs unchanged in page 0 of the derivative. Release 1.4's design is unchanged, and the derivative uses its tiles.

Changes in release 1.7
----------------------

Release 1.7 mends two faults in all three designs. A CTX_WRITE whose header carries ``tlast`` now marks its slot not loaded (and not resident), as every other cut CTX_WRITE does, so a START of that slot is discarded with the not-loaded error instead of running the slot's old kernel. The core reset now takes effect at the second ``clk`` edge after ``rst_n`` falls and ends at the third after it rises (see `Clocks and resets`_), and ``s_axis_tready`` falls up to two fabric cycles later than before. The reset's clears could still reach the SRAM inputs after the edge that follows the entry edge, so a write next to the assertion could land at a wrong row; release 1.8 mends that.

In the 16 KB design (``kieserite_16k``), release 1.7 adds the resident bits and the pipelined loader of `Resident kernels`_. A START of a resident slot costs its run length and 19 cycles, a load 579 cycles instead of 1,248, and parameter beats go ahead of the loader's beats. Programs written for release 1.6 give the same results, status packets and errors, only sooner. You must now apply a core reset after shift mode. The ports, pin order, packets, pages and the tiles are release 1.6's.

Changes in release 1.8
----------------------

Release 1.8 holds every SRAM idle from the edge at which the core domain enters reset until the edge at which it leaves, in all three designs (see `Clocks and resets`_), so the data and context banks keep every word that no completed write addresses. A write that reaches an SRAM at the entry edge or earlier completes whole. No port, pin, packet, cycle count or error changes, and the tiles are those of releases 1.4 and 1.5.

Changes in release 1.9
----------------------

Release 1.9 holds the output FIFO's push low from the edge at which the core domain enters reset until the edge at which it leaves, in all three designs (see `Clocks and resets`_), so a push due after the entry edge no longer writes the FIFO's first entry over a word that ``m_axis`` has still to deliver. The words that ``m_axis`` delivers before the closing word of a packet cut by a core reset are the packet's own, in order. No port, pin, packet, cycle count or error changes, and the tiles are those of releases 1.4 and 1.5.
