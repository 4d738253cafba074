Helvite-CHEST interface
=======================

This document gives what is seen at the ports and registers of the block
(``chest``) and of its partition (``tracker``). Arithmetic, clocks and
resets are in the specification (*Helvite-CHEST specification*). Every
port is synchronous to ``clk`` unless listed otherwise, and a transfer
takes place on a rising edge where valid and ready are both high.

Both products have these ports. The 16-carrier build (``LANES`` = 1,
levels ``chest16`` and ``tracker16``) keeps every port width of the
32-carrier build except ``scan_in`` and ``scan_out`` of the top, and it
serves carriers 0 to 3 of each partition only. Where a port or register
behaves differently at one lane, its row says so.

Top ports
---------

.. list-table:: West edge, samples (budget 400 ps)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``smp_valid``
     - in
     - 1
     - the beat holds at least one valid lane
   * - ``smp_ready``
     - out
     - 1
     - the block takes the whole beat
   * - ``smp_data``
     - in
     - 192
     - lane ``p`` in bits ``48p+47..48p``: antenna ``a`` at ``24a+23..24a``
       of the lane, I in the low 12 bits and Q in the high 12 bits
   * - ``smp_lane_valid``
     - in
     - 4
     - lane ``p`` holds an RE
   * - ``smp_carrier``
     - in
     - 12
     - carrier of lane ``p`` in bits ``3p+2..3p`` (0 to 7, or 0 to 3 at one
       lane)
   * - ``smp_first``
     - in
     - 4
     - the RE of lane ``p`` is subcarrier 0 of a symbol
   * - ``smp_symbol``
     - in
     - 16
     - symbol number of lane ``p`` in bits ``4p+3..4p``, counted by the
       sender modulo 16

The REs of one carrier arrive in subcarrier order, 3276 to a symbol. The
block counts the subcarrier index from the first-RE flag. A beat with
``smp_valid`` high is held until ``smp_ready`` is high. A partition's skew
buffer takes one RE a cycle on its lane but issues at most 0.8 RE a cycle,
so carriers that arrive back to back at one RE a cycle lower ``smp_ready``
for part of each symbol. Lanes with ``smp_lane_valid`` low are ignored,
as are REs of carriers that are not admitted (see the specification) and,
at one lane, REs of carriers 4 to 7.
After a core reset, ``smp_ready`` and ``dmrs_ready`` stay low until a beat
is offered on either port or an apply is pending, and then rise within
three ``clk`` cycles.

.. list-table:: North edge, estimates (budget 450 ps)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``dmrs_valid``
     - in
     - 1
     - a beat is offered
   * - ``dmrs_ready``
     - out
     - 1
     - the beat is taken
   * - ``dmrs_data``
     - in
     - 128
     - group ``2k`` in bits 63..0, group ``2k+1`` in bits 127..64
   * - ``dmrs_part``
     - in
     - 2
     - partition
   * - ``dmrs_carrier``
     - in
     - 3
     - carrier within the partition. At one lane a beat for carriers 4 to 7
       is taken and dropped
   * - ``dmrs_pair``
     - in
     - 4
     - pair ``k`` (0 to 15)
   * - ``dmrs_last``
     - in
     - 1
     - last beat of the estimate (pair 15)

.. list-table:: East edge, LLRs (budget 500 ps)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``llr_valid``
     - out
     - 1
     - at least one lane holds an LLR word
   * - ``llr_ready``
     - in
     - 1
     - the decoder takes every valid lane of the beat
   * - ``llr_data``
     - out
     - 192
     - lane ``p`` in bits ``48p+47..48p``, six LLR bytes of one RE
   * - ``llr_lane_valid``
     - out
     - 4
     - lane ``p`` holds a word
   * - ``llr_tag_carrier``
     - out
     - 12
     - carrier of lane ``p`` in bits ``3p+2..3p``
   * - ``llr_tag_symbol``
     - out
     - 16
     - symbol number of lane ``p`` in bits ``4p+3..4p``
   * - ``llr_tag_subcarrier``
     - out
     - 48
     - subcarrier of lane ``p`` in bits ``12p+11..12p``

Each lane gives the LLRs of its partition in processing order: the REs of
one carrier in subcarrier order, carriers interleaved. The offered beat is
held while ``llr_ready`` is low. The decoder may hold ``llr_ready`` low for
any time. The block then stops issuing REs once the merge FIFOs fill, and
lowers ``smp_ready`` once the skew buffers fill. No LLR is lost.

.. list-table:: South edge, clocks, ring and test
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 983.04 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, low active, asynchronous to ``clk``
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, low active
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring bytes from the previous node (``ring_clk``, budget 4 ns)
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring bytes to the next node (``ring_clk``, budget 4 ns)
   * - ``scan_clk_top``, ``scan_clk_part0`` to ``scan_clk_part3``
     - in
     - 1 each
     - scan clocks, 100 MHz, staggered by 2 ns
   * - ``test_mode``
     - in
     - 1
     - selects the scan clocks and holds the reset synchronizers inactive
   * - ``scan_en``
     - in
     - 1
     - shift enable, switched late in the scan period (Helvite-CHEST
       specification, Scan enable timing)
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``4 x TRACKER_CHAINS + CHEST_CHAINS``: 72 at two lanes, 75 at one
     - scan chains, partition ``p`` on bits ``8p`` to ``8p+7``, the top's
       own chains last (bits 32 to 71, or 32 to 74 at one lane)

Register ring
-------------

The ring carries packets of three bytes, each byte with ``ring_in_valid``
high, in three consecutive ``ring_clk`` cycles: a hop count, a command
byte (bit 7 set for a write, bits 6..0 the address) and a data byte. A node
forwards every byte one cycle later. It takes the packet when it receives
a hop count of zero. It decrements the hop count as it forwards it, so a
packet that it takes leaves with 0xFF. For a write it loads the data byte
into the register. For a read it replaces the data byte with the register's
value. Idle cycles between packets are allowed, and a packet's bytes may
not be split. Writes to read-only or unlisted addresses do nothing, and
reads of unlisted addresses return 0. Bits that a register does not list
read 0, and writes to them are ignored.

.. list-table:: Registers (ring domain)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - r
     - 0xC5
     - block identifier
   * - 0x01
     - ``CONTROL``
     - rw
     - 0
     - bit 0 ``APPLY``: write 1 to load the shadows, reads 1 until done;
       bit 1 ``CLEAR``: with ``APPLY``, clears the status, and reads as
       last written
   * - 0x02
     - ``LLR_SHIFT``
     - rw
     - 0x0A
     - bits 4..0, right shift of the LLR terms
   * - 0x04 to 0x07
     - ``CARRIER_ENABLE0`` to ``3``
     - rw
     - 0
     - bit ``c`` enables carrier ``c`` of partition ``p`` (address 4+p). At
       one lane bits 3..0 only, and bits 7..4 read 0
   * - 0x08
     - ``STATUS``
     - r
     - 0
     - bits 3..0, sticky skew overflow of partition 0 to 3
   * - 0x10 to 0x16
     - ``STEP_THRESHOLD0`` to ``6``
     - rw
     - 16, 32, 48, 64, 96, 128, 192
     - Doppler thresholds of the step map
   * - 0x20 to 0x3F
     - ``DOPPLER0`` to ``31``
     - rw
     - 0
     - Doppler estimate of carrier ``8p + c``, unsigned, 20 Hz a step. At
       one lane only carriers ``c`` = 0 to 3 are held, and the others are
       unlisted addresses

The step code of a carrier is the number of thresholds that its Doppler
value reaches (``DOPPLER >= STEP_THRESHOLD``), 0 to 7. A higher code gives
a larger LMS step (``mu = 2^-(13 - step)``).

Registers other than ``ID``, ``CONTROL`` and ``STATUS`` act only through
their shadows, which an apply loads together. While ``APPLY`` reads 1,
writes are refused. An apply ends within 16 ``ring_clk`` cycles of its data
byte, unless a Doppler or threshold register was written in the 32
``ring_clk`` cycles before it (16 at one lane). It then first waits for the step map to
sweep all carriers. ``STATUS`` shows the core's status as of the last
status transfer (at most ten ``ring_clk`` cycles old).

Partition ports
---------------

``LANES`` (1 or 2) sets the antenna lanes. ``CARRIERS`` is 8 at two lanes
and 4 at one. The ports keep their widths in both builds, and at one lane
the carrier fields hold 0 to 3.

.. list-table:: tracker
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and the reset forwarded by the top (synchronous, low active)
   * - ``re_active``
     - in
     - 1
     - root clock gate enable from the top
   * - ``re_valid``
     - in
     - 1
     - an RE enters
   * - ``re_carrier``
     - in
     - 3
     - its carrier
   * - ``re_data``
     - in
     - 48
     - its samples, as one lane of ``smp_data``
   * - ``re_symbol``, ``re_subcarrier``
     - in
     - 4, 12
     - its tag
   * - ``est_valid``, ``est_ready``
     - in, out
     - 1, 1
     - estimate beat handshake
   * - ``est_carrier``, ``est_pair``, ``est_last``
     - in
     - 3, 4, 1
     - as ``dmrs_carrier``, ``dmrs_pair`` and ``dmrs_last``
   * - ``est_data``
     - in
     - 128
     - as ``dmrs_data``
   * - ``soft_valid``
     - out
     - 1
     - an LLR word leaves
   * - ``soft_carrier``, ``soft_symbol``, ``soft_subcarrier``
     - out
     - 3, 4, 12
     - its tag
   * - ``soft_data``
     - out
     - 48
     - six LLR bytes, held with the tag while ``soft_valid`` is low
   * - ``cfg_enable``
     - in
     - 8
     - carrier enables (shadow); a rising bit makes the carrier unseeded.
       Bits 7..4 are unused at one lane
   * - ``cfg_step``
     - in
     - 24
     - step code of carrier ``c`` in bits ``3c+2..3c``
   * - ``cfg_llr_shift``
     - in
     - 5
     - LLR shift
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TRACKER_CHAINS``, 8 in both builds
     - scan chains

The top sends REs of one carrier at least ten cycles apart, takes every
``soft_valid`` word (the merge credit covers it) and sends a beat on
``est_*`` only while ``est_ready`` is high. ``est_ready`` is low in reset
and while a reseed copy runs. ``soft_valid`` follows ``re_valid`` after a
fixed latency.

Where requests meet
-------------------

Each row gives two requests that can meet on one address, register or
resource, and what the block does. Where the outcome depends on a clock
crossing or on internal timing, the row says that the order is free and
gives the window in which either outcome may occur. Cycles are ``clk``
cycles unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - skew buffer read and write in one cycle
     - The read goes first, and the word waits in the write queue of eight
       words. A word is read only after its write has reached the memory, so
       a read never meets its own word in the queue.
   * - RE issue and credit return in one cycle, with no credit left
     - The returning credit is used in the same cycle, so the slot issues.
       The merge returns one credit for every LLR word that leaves its FIFO.
   * - release of a carrier and its slot in one cycle
     - The carrier issues from its next slot, ten cycles later.
   * - high watermark and release of the oldest symbol
     - The watermark wins. Every waiting carrier is released and the
       partition's overflow bit in ``STATUS`` is set.
   * - LLR word into a merge FIFO and a pop in one cycle
     - Both take place. A word that enters an empty FIFO leaves one cycle
       later at the earliest.
   * - ``llr_ready`` low and traffic
     - REs stop at the slot, samples stop at ``smp_ready``, and nothing is
       lost.
   * - estimate beat and a running reseed copy of any carrier of the
       partition
     - The beat waits (``est_ready`` low) until the copy ends. The top holds
       one beat at a time, so ``dmrs_ready`` stays low for every partition
       meanwhile. A copy takes about 33 cycles, and eight back to back take
       about 270.
   * - estimate write and copy read on the channel store
     - The copy reads first. Only a beat that the partition took in the
       cycle the copy started can be waiting, and its two writes follow the
       copy's last read.
   * - estimate beat for a partition whose clock is gated
     - The beat waits in the top until the partition's clock enable rises,
       one or two cycles later.
   * - beats of different carriers of one partition
     - The order is free. Each carrier's sequence is checked on its own, so
       sequences may interleave.
   * - commit of an estimate and pair 0 of a new one for the same carrier,
       in one cycle
     - Pair 0 is the newer. The committed estimate is withdrawn and never
       used.
   * - two estimates for one carrier before a symbol
     - The newest complete one is used. Pair 0 of a new one withdraws the
       older one if it reaches the partition before that one's reseed copy
       starts. The copy starts when the carrier's previous symbol enters
       group 30 (subcarrier 3240), or at the commit if that is later or the
       carrier has had no symbol since a core reset, and ends within 300
       cycles. A later pair 0 leaves the copied estimate to reseed the
       symbol.
   * - estimate commit and the symbol's first RE of that carrier
     - A commit at ``dmrs`` 512 or more cycles before the symbol's first RE
       is accepted at ``smp`` is used from that symbol. A commit after the
       symbol's first LLR has left ``llr`` is used from the next symbol. In
       between the order is free.
   * - reseed copy and the symbol's first RE of that carrier
     - If the RE enters the partition before the copy's group-0 entry has
       been written to the prefetch register, or in the same cycle, the copy
       is abandoned before it writes. The estimate stays pending and reseeds
       the next symbol. An RE one cycle later finds the copy landed and the
       symbol is reseeded.
   * - reseed copies of several carriers
     - One copy runs at a time, the lowest carrier number first. A copy
       starts only while no write-back is queued.
   * - copy write, write-back and prefetch on the tracked store
     - Copy writes go first, then write-backs, then prefetches. Every
       prefetch waits while a copy reads or writes, so a prefetch after a
       copy reads the copied entries. Write-backs wait while a copy writes.
   * - write-back and prefetch on the tracked store
     - The write-back goes first. The old channel waits in the carrier's
       prefetch register until it is written back, so the carrier's next
       prefetch cannot land over it. A prefetch of group ``g+1`` never reads
       an entry whose write-back is queued, because that group was last
       written back a symbol earlier.
   * - copy write and write-back of the copied carrier
     - The copy starts when the write-back queue is empty, and the
       write-back of the old symbol's group 30 is dropped.
   * - prefetch delayed by copies and the group change that needs it
     - Cannot meet. Eight copies and the queued write-backs take under 300
       cycles, and the shortest group (group 30, 36 REs) lasts at least 360.
       The partition asserts that no request of a carrier is left at its
       group change.
   * - channel update of an RE and the next RE of the same carrier
     - Cannot meet. The updated channel is written eight cycles after its RE
       entered, and REs of one carrier are at least ten cycles apart, which
       the partition asserts.
   * - ring write and apply in progress
     - The write is refused, a second write of ``APPLY`` included. Reads
       return the held values, and ``CONTROL.APPLY`` reads 1.
   * - apply and a recent write to a threshold or Doppler register
     - The request waits until the step map has swept all 32 carriers after
       the last such write (32 ``ring_clk`` cycles, or 16 carriers and 16
       cycles at one lane), so the shadows take the new step codes.
   * - apply and traffic
     - The shadows change in one cycle, between two REs of each partition.
       Each RE uses the step code and LLR shift that were in force when it
       entered the partition. A changed enable acts in the skew buffer at the
       carrier's next first-RE flag.
   * - apply that raises a carrier's enable while REs of that carrier still
       flow
     - The carrier is unseeded from the next cycle, so it gives zero LLRs
       until an estimate reseeds it. This happens only where the enable was
       lowered by an earlier apply while the carrier's symbol was still
       being admitted. An estimate pending for the carrier is kept.
   * - apply and a first-RE flag of the same carrier
     - The enable in force in the cycle after the flagged RE is taken at
       ``smp`` decides. The order against the port is free, because the
       apply crosses from ``ring_clk``.
   * - ``CLEAR`` and a new overflow in one cycle
     - The overflow is kept, so the bit reads 1 after the apply.
   * - ``STATUS`` read and a new overflow
     - The order is free. The read shows the status of the last status
       transfer, at most ten ``ring_clk`` cycles old.
   * - core reset and traffic
     - REs, LLRs and estimates in the block are dropped, among them a
       partial estimate sequence. ``smp_ready`` and ``dmrs_ready`` fall one
       cycle before the reset takes effect and rise after it ends.
       ``llr_valid`` falls when the core enters reset, at the third ``clk``
       edge after ``rst_n`` falls (the fourth where ``rst_n`` falls close to
       an edge), also when the offered beat was not taken. A beat taken up
       to that edge is delivered.
   * - core reset and an apply
     - An apply that is pending when the reset begins completes within 16
       ``ring_clk`` cycles after the reset ends (after the step map's sweep,
       where a Doppler or threshold write calls for it), with the held
       values, and ``APPLY`` reads 1 until then.
       An apply that completed before the reset is lost with the cleared
       shadows and must be repeated. Where the reset meets the acknowledge,
       either outcome may occur, and the shadows are never partly loaded.
   * - ring reset and an apply
     - The request falls. The shadows keep the set that the core loaded
       before the reset, or their earlier values if it loaded none. They
       never hold a mix. The ring registers return to their reset values.
   * - ring reset and ring traffic
     - Bytes that arrive while the node is in reset are dropped and not
       forwarded. A packet whose bytes straddle the end of the reset is
       misframed up to the next idle cycle and can be taken as another
       command. The previous node must send no packet from the assertion of
       ``ring_rst_n`` until three ``ring_clk`` cycles after its release.
   * - either reset and ``test_mode``
     - While ``test_mode`` is 1 the reset synchronizers hold their outputs
       inactive, so a reset asserted then acts only once ``test_mode`` is 0.
