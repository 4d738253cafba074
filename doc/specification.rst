Helvite-CHEST specification
===========================

Helvite-CHEST is a decision-directed uplink channel tracker for a
high-speed-rail baseband accelerator. It serves 32 carriers of 100 MHz at
30 kHz subcarrier spacing, each with two receive antennas. For every
resource element (RE) it combines the two antennas against the tracked
channel, slices the result to 64QAM, returns six max-log LLRs and then
moves the channel one LMS step towards the decision. The channel of each
carrier starts from a DMRS-interpolated estimate written by the estimator
and is tracked between estimates, so that the channel of a fast train stays
usable between DMRS symbols.

The block is built in ASAP7 at 983.04 MHz (1017.25 ps) at the SS corner
(0.63 V, 100 C). It is split into four identical hardened partitions
(``tracker``, instances ``u_tracker0`` to ``u_tracker3``) of eight carriers
each and a top (``chest``) that holds the shared logic. Ports, registers and
the ordering rules are in the interface document (*Helvite-CHEST interface*).

The same sources give a second product. Built with one antenna lane
(``LANES`` = 1) the block serves 16 carriers, four to a partition, as the
levels ``tracker16`` and ``chest16``, whose modules are ``tracker`` and
``chest`` as in the 32-carrier build. The 16-carrier build keeps the
clocks, modes, port budgets and layers of the 32-carrier one. Where its
memories, chains and budgets differ, the sections below give both, and its
size, floorplan and grid are derived in The 16-carrier build.

Carriers and resource elements
------------------------------

- A carrier has 273 PRBs, so 3276 subcarriers per symbol. We call a run of
  9 PRBs (108 subcarriers) a group. A symbol has 31 groups, and group 30 has
  3 PRBs (36 subcarriers). Subcarrier ``s`` is in group ``floor(s / 108)``.
- Lane ``p`` of the sample input carries the carriers of partition ``p``.
  The carrier index of a lane is 0 to 7 (0 to 3 at one lane) and the global
  carrier number is ``8p + c``.
- An RE holds two antennas of 12-bit I and Q samples. It travels through
  the block with a 16-bit tag made of its 4-bit symbol number and its
  12-bit subcarrier index.
- Each partition takes at most one RE a cycle. The read side of the skew
  buffer gives each carrier one slot in ten cycles (slots 0 to 7 for
  carriers 0 to 7, slots 8 and 9 empty), so a partition takes at most
  0.8 RE a cycle. Full load is 0.7465 RE a cycle per partition (eight
  carriers of 3276 REs at 28,000 symbols a second), or 2.986 RE a cycle for
  the block.
- At one lane the read side gives each of carriers 0 to 3 one two-cycle
  slot in ten cycles (slot 4 empty), so a partition takes at most 0.4 RE a
  cycle. Full load is then 0.3733 RE a cycle per partition, or 1.493 RE a
  cycle for the block.

Data flow
---------

Samples enter on the west edge, one lane per partition. The top's skew
buffer for lane ``p`` keeps one FIFO per carrier in a 256x128 SRAM
(carrier ``c`` owns words ``32c`` to ``32c+31``), or in a 128x128 SRAM at
one lane. Two REs of a carrier form
one 128-bit word, the first RE in the low half. Because the macro has no
write mask, a pairing register per carrier holds the first RE of a word,
and a write queue of eight words lets reads take the SRAM first. The
lane's room falls once more than six words wait. Every partition's reads
come in bursts of eight, and ``smp_ready`` is the AND of the four lanes'
room, so the queue must also cover partitions whose symbols start at any
offset from one another.

Admission. A carrier's REs are admitted, or stop being admitted, only at
its first-RE flag. After a core reset, and after an apply that enables a
carrier that is not being admitted, REs are discarded up to the carrier's
next first-RE flag. An apply that disables a carrier lets the symbol in
progress finish and stops admission at the next first-RE flag. Every
admitted symbol therefore holds an even number of REs (3276), and pairing
never crosses a symbol.

Release. A carrier whose FIFO holds the first RE of a symbol at its head,
and has not yet been released for it, waits. The waiting carriers are
released as follows.

- When every enabled carrier of the partition waits, the carriers whose
  head symbol is the oldest are released. A symbol number ``a`` is older
  than ``b`` when ``(b - a) mod 16`` is 1 to 7.
- When any carrier's FIFO holds 24 words or more (the high watermark),
  every waiting carrier is released, and if any was waiting, the
  partition's sticky skew-overflow status bit is set.
- A released carrier issues REs in its slots until the last RE of the
  symbol (subcarrier 3275) has been issued, and then waits again.

A carrier whose fiber delay puts it one symbol behind the others is
released alone for that symbol (its head is older). Unless the others'
traffic pauses meanwhile, their FIFOs reach the high watermark, which
releases them and sets the overflow bit, so the carrier joins them only at
the first symbol that they all wait for. A slot issues an RE only when the
LLR merge holds a credit for the partition, so the partition pipeline
never stalls.

Estimates enter on the north edge as 128-bit beats, two 64-bit channel
entries each (groups ``2k`` and ``2k+1`` for pair ``k``). The top sends
each beat to the partition that the beat names. LLRs leave each partition
with their tag and are merged onto the east output, lane ``p`` from
partition ``p``, through one FIFO of 16 entries per lane.

The tracking recurrence
-----------------------

The channel ``H`` of one antenna is a complex number with 16-bit signed I
and Q parts in units of 1/16 of a sample step. A 64-bit channel entry holds
antenna 0 in bits 31..0 and antenna 1 in bits 63..32, each with I in the
low 16 bits and Q in the high 16 bits. The same format is used by the
estimate beats, the channel store and the tracked store.

For an RE with samples ``y_a`` (antenna ``a`` = 0, 1) and channel ``h_a``
of its carrier and group, all sums below are exact.

.. list-table:: Combine, slicer and LLRs
   :header-rows: 1

   * - quantity
     - definition
   * - ``zI``
     - ``sum over a of (hI_a * yI_a + hQ_a * yQ_a)``
   * - ``zQ``
     - ``sum over a of (hI_a * yQ_a - hQ_a * yI_a)``
   * - ``p``
     - ``floor(sum over a of (hI_a^2 + hQ_a^2) / 16)``
   * - level ``x_d`` (``d`` = I, Q)
     - ``2 n - 7``, where ``n`` counts the thresholds ``-6p, -4p, -2p, 0,
       2p, 4p, 6p`` that ``z_d`` reaches (``z_d >= t``)
   * - ``l0_d``
     - ``z_d``
   * - ``l1_d``
     - ``4p - |z_d|``
   * - ``l2_d``
     - ``2p - ||z_d| - 4p|``
   * - LLR byte
     - ``l >>> shift`` (arithmetic, rounding down), saturated to -127..127

The six LLR bytes of an RE are, from bits 7..0 upwards, ``l0_I``, ``l0_Q``,
``l1_I``, ``l1_Q``, ``l2_I`` and ``l2_Q`` (bits b0 to b5 of the 64QAM Gray
mapping of TS 38.211, section 5.1.5). A positive LLR favours a 0 bit.
``shift`` is the ring register ``LLR_SHIFT``.

The update then moves each antenna's channel towards the decision
``x = xI + j xQ``, with ``k = 13 - step`` and ``step`` the carrier's 3-bit
step code.

.. list-table:: LMS update, per antenna
   :header-rows: 1

   * - quantity
     - definition
   * - ``rI``, ``rQ``
     - ``hI*xI - hQ*xQ``, ``hI*xQ + hQ*xI``
   * - ``eI``, ``eQ``
     - ``16*yI - rI``, ``16*yQ - rQ``
   * - ``gI``, ``gQ``
     - ``eI*xI + eQ*xQ``, ``eQ*xI - eI*xQ``
   * - ``dI``, ``dQ``
     - ``(g + 2^(k-1)) >>> k``
   * - new ``hI``, ``hQ``
     - ``h + d``, saturated to -32768..32767

The LLRs of an RE use the channel before its own update, and the next RE
of the same carrier and group uses the updated channel.

Seeding. After a core reset, and after an apply that enables a carrier,
the carrier is unseeded. An unseeded carrier gives zero LLRs and leaves
the stores alone. A symbol is reseeded when an estimate for its carrier was
committed before the symbol's first RE entered the partition and no earlier
symbol has used that estimate. Such a symbol takes every group from that
estimate, and the carrier is seeded from then on. Otherwise group ``g`` of a
symbol starts from the channel that group ``g`` of the carrier's previous
symbol ended with. When several estimates qualify, the newest is used.

Pipeline
--------

A carrier's slot comes every ten cycles and the top never sends two REs of
one carrier closer than that (an assertion in the partition checks it).
The channel of each carrier's current group is kept in an eight-entry state
register file indexed by the RE's carrier, so a gated or idle partition
loses nothing.

.. list-table:: Partition pipeline at two lanes
   :header-rows: 1

   * - stage
     - work
   * - 0
     - state file read (or the prefetched channel at a group change), RE
       registered
   * - 1-2
     - the four products of ``conj(h) y`` and ``|h|^2`` per lane, lane sum
   * - 3
     - slicer compares and LLR terms
   * - 4-5
     - ``h x`` and the error per antenna (shifts and adds, ``x`` is odd
       and at most 7)
   * - 6-7
     - ``e conj(x)``, rounding shift and saturated add
   * - 8-9
     - state file write, margin

The LLR terms leave the loop after stage 3, are shifted and saturated in
two more stages and leave the partition registered.

At one lane (``LANES`` = 1) the two antennas of an RE pass the lane in two
cycles and a partition serves carriers 0 to 3 in five two-cycle slots (four
carriers and one empty). The block then serves 16 carriers, and the
32-carrier throughput holds only at two lanes. The recurrence still closes
in ten cycles.

Stage registers. A data register of the pipeline loads only when the stage
that feeds it holds an RE, and keeps its element in the empty slots of a
round and in gaps. This covers the stage 0 and delay-line fields, the
combine's products, squares and sums, the slicer's decision and LLR terms,
the update's error, gradient and step registers, and the LLR shift and
output registers. At one lane the registers that take the two antennas in
turn load in both cycles of the RE. The valids load in every cycle and
carry the reset. Synthesis turns every enable of eight bits
or more into a clock gate, so the clocks of these registers and the tree
leaves behind their gates stop in empty cycles. We do this to cut the
standard-cell power at the workload, where these registers would otherwise
be clocked in every empty slot.

The state file write and the LLR output read these registers only together
with their valid. ``soft_carrier``, ``soft_symbol``, ``soft_subcarrier``
and ``soft_data`` keep the last word while ``soft_valid`` is low. In the top, the RE and LLR
channel registers, the skew buffer's lane register and its fetch tags load
on their valids in the same way, and the merge FIFO takes a word only with
``soft_valid``, so the values at the top's ports do not change.

Prefetch and write-back. A per-carrier register holds the channel of the
group that follows the current one. When a carrier's RE enters a new group,
stage 0 takes the prefetched channel, the old channel joins the write-back
queue for the tracked store, and the prefetch of the following group is
issued (group 0 of the next symbol after group 30). Group changes of all
eight carriers can fall into one round. The 16 accesses that they need
drain long before the next change, which is at least 36 REs away.

Reseed by copy. The reseed decision for a carrier is taken when its
group-0 prefetch is issued, and again when an estimate is committed while
the carrier waits between the group-0 prefetch and the symbol's first RE.
At the decision the carrier's 31 channel-store entries are copied to its
tracked store, group 0 first into the prefetch register, and every read of
that symbol then comes from the tracked store. Estimate beats for the
partition are held (``est_ready`` low) while a copy runs, so a new estimate
cannot overwrite entries that are still being copied. Write-backs of the
carrier's old symbol that are still to come are dropped. If the symbol's
first RE enters before the group-0 entry of the copy has arrived, the copy
is abandoned before it writes, and the estimate stays pending for the next
symbol.

Estimate acceptance. A carrier's pairs are sent in order, 0 to 15, with
the last flag on pair 15. Pair 0 starts a new estimate and withdraws any
reseed of that carrier whose copy has not started. A beat that does not
continue the carrier's current sequence is dropped and ends the sequence
without a commit. After a reset a carrier's beats are dropped until its
pair 0 arrives. The last beat of a complete sequence commits the estimate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - build
     - wrapper
     - macros
     - count
     - address
     - accesses
   * - skew buffer
     - 32 carriers
     - ``sram_256x128``
     - one fakeram_256x128
     - 4, top
     - carrier x 32 + word
     - writes up to 0.5 a cycle, reads up to 0.4
   * - skew buffer
     - 16 carriers
     - ``sram_128x128``
     - two fakeram7_128x64 at one address, low and high 64 bits
     - 4, top (8 macros)
     - carrier x 32 + word
     - writes up to 0.5 a cycle, reads up to 0.2
   * - channel store
     - 32 carriers
     - ``sram_256x64``
     - one fakeram_256x64
     - 1 per partition
     - carrier x 32 + group
     - estimate writes, copy reads
   * - channel store
     - 16 carriers
     - ``sram_128x64``
     - one fakeram7_128x64
     - 1 per partition
     - carrier x 32 + group
     - estimate writes, copy reads
   * - tracked store
     - 32 carriers
     - ``sram_256x64``
     - one fakeram_256x64
     - 1 per partition
     - carrier x 32 + group
     - prefetches, write-backs, copy writes
   * - tracked store
     - 16 carriers
     - ``sram_128x64``
     - one fakeram7_128x64
     - 1 per partition
     - carrier x 32 + group
     - prefetches, write-backs, copy writes

The 32-carrier build has 12 macros and the 16-carrier build 16: eight at
the top, two for each skew buffer, and two in each partition. The
fakeram7_128x64 is 16.72 x 21.6 um with 7 address bits. The units take
their wrapper from ``LANES`` in a generate branch. Every file list names
all four wrappers and all three SRAM models, in both builds, because the
simulator elaborates the branches that are not taken. The kit's Verilog
for the fakeram7_128x64 is an empty stub, so the project has its own
model of it, written from the macro's view.

Every macro is single-port with a 218 ps clock-to-output and a typical-only
Liberty view. No store is read and written in one cycle. Timing through
the macros carries a 10% derate, and figures that rest on their views are
estimates.

Each macro is clocked through a clock gate in its wrapper, enabled by the
macro's chip enable, and the two macros of a ``sram_128x128`` have a gate
each. The macros' views charge their clock energy on every
edge whether or not the chip enable is set, and the stores are idle in most
cycles. Between accesses the read data holds the last word read. Every
store uses its read data only in the cycle after a read. In the skew
buffer the RE output and the second-half register follow a registered read
issue, and in the partition the copy's landing follows a channel-store
read and the prefetch entry a tracked-store read.

Tracked-store arbitration, highest first: copy writes, write-backs,
prefetch reads. A prefetch of a carrier under copy waits for the copy to
end. Channel-store arbitration: copy reads, then estimate writes.

Size
----

The first synthesis (run record R01) gave 18,500 cells for a partition and
30,000 for the top's own logic, 104,000 in all with four partitions, at
two lanes. The plan's estimate was 26,000 and 14,000. The top is larger
because its registers dominate it: 4,600 in the LLR merge FIFOs and 1,600
in each skew buffer. One lane gives 72,000 cells in all, so two lanes stay
nearest to the planned 118,000 instances as well as being the only build
that carries 32 carriers.

.. list-table:: Cells, planned and measured
   :header-rows: 1

   * - level
     - planned
     - 32 carriers, after synthesis (R31)
     - 32 carriers, routed (R31)
     - 16 carriers, after synthesis (R31)
     - 16 carriers, routed (R31)
   * - partition (each)
     - 26,000
     - 18,054
     - 20,308
     - 12,498
     - 14,300
   * - top, own logic
     - 14,000
     - 32,245
     - 41,144
     - 24,966
     - 31,931
   * - all levels
     - 118,000
     - 104,461
     - 122,376
     - 74,958
     - 89,131

The routed counts include the spare cells. The sign-off limit on each
level's cells is twice its planned size in the 32-carrier build. The
16-carrier limits are 25,000 cells for the partition and 46,000 for the
top.

Floorplan
---------

The die holds the synthesized cells of all levels and the macros of its
build (12 at two lanes, 16 at one) at a starting utilization of 54%, as a
rectangle of 1.6:1. Each unit of the
top is given a strip round the partition array, sized at the same 54%:

- a west column for the four skew buffers, their macros stacked two high
  and mirrored so that their pins face the array, and the sample pins (at
  one lane each skew buffer's two macros are stacked in its place, the
  first by name on top, two halos apart),
- an east column for the LLR merge and the LLR pins,
- a north strip for the estimate distribution and the estimate pins,
- a south strip for the ring, the step map, the clocking and the test
  pins.

Strips are at least 12 um wide. The partitions take the rest of the die,
in a 2x2 array with 10 um channels and a 4 um gap to the strips, all in
R0: P0 north-west, P1 south-west, P2 north-east and P3 south-east. The
plan solves for the die so that each partition also gets its cells and two
macros at 54%. The figures of the 32-carrier synthesis of release 1.6
are:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 319.0 x 199.3 um (1.60:1, 63,570 um2, R31)
   * - partition
     - 96.2 x 76.7 um
   * - west column
     - 86.3 um
   * - channels
     - 10 um

A partition takes REs on its west edge, estimates on its north edge and
returns LLRs on its east edge. Its clock pin sits in the middle of its
south edge, beside the configuration and test pins. Its two macros sit
along its north edge, the channel store west of three tenths of its width
and the tracked store east of seven tenths, pins facing each other across
the copy and prefetch logic. The east partitions' REs and
the west partitions' LLRs cross the central channel, and each lane has one
register stage on the RE path and one on the LLR path in the top.

Partitions route to M6 and have their supply pins on M6 straps. The top
routes signals up to M7 and carries its grid on M7 to M9.

Bumps and power grid
--------------------

The block is fed from one bump array at 50 um pitch. The floorplan places
one bump in each 50 um square that the die holds, rounded, so the
32-carrier die of 319.0 x 199.3 um carries 6 x 4 bumps, centred, with the
first at (34.5, 24.6) um and nearest centres 50 um apart. VDD and VSS alternate as a
checkerboard (VDD where row plus column is even), so each rail has 12 bumps
and neither loses a row. Same-rail bumps then sit 70.7 um apart on the
diagonal, and each serves about 5,000 um2 of the die. The pads are 16 um
square. The floorplan writes the array and, for the sign-off drop
analysis, feed points at 4 um steps along every M9 strap of the bump's net
under its pad. The floorplan check fails on any two bumps closer than the
pitch, on neighbours of one rail and on a feed point under no pad of its
net.

We size the grid from the current that it carries. The figures here are
those of the 32-carrier build. The workload power is
111.1 mW at TT (run record R07), so one rail carries 159 mA at workload and
198 mA at 1.25 times that. Each bump carries 16.5 mA at 1.25 times full
load on average, and up to about 19 mA where it serves a die corner. Each
partition takes 32.5 mA (18.2 mW at workload). In shift, a partition's own
window is the largest load on its pins. The propagated bound of run record
R05 was 33.5 mW at SS, about 59 mA at TT, and the partition's pins are
sized for that bound.

The top's share of the drop at 1.25 times full load is 2.25% (15.8 mV of
0.7 V), which we split by path:

.. list-table::
   :header-rows: 1

   * - path
     - share
     - layers
   * - bump to the point above the load
     - 1.1%
     - M9, M8 and the V8 arrays
   * - down to the partitions' pins and the top's M6
     - 0.15%
     - M7, V6 and V7
   * - the top's own cells
     - 1.0%
     - M1 to M6

M8 and M9 carry no signals. Current spreads from a bump over M9 in y and
over M8 in x, so each direction sees one layer at 0.401 ohm a square
divided by its coverage for the rail. The coverage is set near the most
that the deck allows. Straps may be at most 2 um wide, and straps of
both rails side by side need 1 um between them, so single straps reach
about 33% of a layer for each rail. We use 1.6 um straps at a pitch of
5.4 um for each rail, VDD and VSS 2.7 um apart with 1.1 um between them,
30% for each rail and 1.34 ohm a square. Each pad lies over three straps
of its own net.

A disk model (a bump's 5,000 um2 share loaded evenly and fed at its
centre) gives 0.158 I Rs, or 4.4 mV at 1.25 times full load. It
understates the worst points, because the die corners lie 81 to 87 um
from the nearest bump of their rail and a pad feeds only three straps. A
solve of the strap mesh with the real pad geometry gives 8 to 11 mV at the
corners at 1.25 times full load (1.2% to 1.6%), and 6 to 7 mV inside. The
sign-off analysis of the routed top at workload (run record R07) gives
1.64% on VDD and 1.36% on VSS, worst at the partitions' nodes, against the
top's 1.8%. More bumps do not fit, since a seventh column would put the
pads 0.6 um from the die edges.

M7 keeps 0.544 um straps at 10.8 um for each rail, because the top routes
signals on it. Current enters each M7 strap from an M8 strap every 5.4 um,
so it runs at most 2.7 um along M7 (2 ohm) before it leaves on M6, about
0.6 mV at 1.25 times full load. Each partition's M6 supply straps (14 a
rail) are crossed by 9 M7 straps of each rail, so each partition has 126
connections a rail, each a V6 array of 28 cuts at 8.2 ohm. At the 59 mA
shift bound this drops 0.1 mV.

Below M7 the top's cells are fed by M5 and M6 straps at a 5.4 um pitch,
one VDD and one VSS strap side by side in each pitch. Where the
partitions cut the M6 straps, short M6 stubs in the channels tie the M5
straps to M7. The partitions keep their own straps at a 2.7 um pitch.

The offset of the top's M5 straps from the core's west edge is computed
from where the channels lie. For each channel between two partition
columns, the flow counts the straps of each rail that lie inside it with
at least 1 um from each strap's edge to each partition's halo (1.08 um).
The offset is the least one, in steps of 0.1 um over one pitch, that gives
every such channel as many straps of each rail as any offset gives it.
In the 32-carrier floorplan the central channel is 10 um wide, 7.86 um of
it outside the halos, and the rule gives 5.2 um in release 1.6 (R31),
which puts two straps of each rail in it. The M6 straps keep a fixed
offset of 0.513 um.

The own summary check counts the M5 straps of each rail in each channel
between partition columns and the M6 straps in each channel between
partition rows. It fails where a channel holds fewer straps of a rail
than fit with 1 um to each halo. The offset was set by hand up to release
1.3. At 0.3 um the VSS strap beside P0 fell at the edge of P0's halo and
the grid left it out, so the channel's VSS ran on one strap, and the
top's worst drop at workload and in the top's shift window sat at the
channel's north mouth (run record R21). On that layout the check gives::

    FAIL straps: u_tracker0-u_tracker1 M6 VSS 1 VDD 1 of 1, u_tracker0-u_tracker2 M5 VSS 1 VDD 2 of 2, u_tracker1-u_tracker3 M5 VSS 1 VDD 2 of 2, u_tracker2-u_tracker3 M6 VSS 1 VDD 1 of 1 (planned: as many as fit with 1.0 um to each 1.08 um halo)

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - waveform
     - modes
   * - ``clk``
     - 1.01725 ns
     - rising at 0
     - func
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - rising at 0
     - func
   * - ``scan_clk_top``
     - 10 ns
     - rising at 0 ns
     - shift, capture
   * - ``scan_clk_part0`` to ``scan_clk_part3``
     - 10 ns
     - rising at 2, 4, 6 and 8 ns
     - shift, capture

The modes are ``func``, ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) and
``capture`` (``test_mode`` = 1, ``scan_en`` = 0). A ``clock_mux`` in the
top's ``chest_clocking`` selects the staggered scan clock for each
partition and for the top's own tree when ``test_mode`` is 1. The ring's
flops take ``scan_clk_top`` in test modes. At the partition the only clock
is ``clk`` in every mode.

Each level has a root clock gate at its clock entry. The top computes one
registered enable for each partition (``re_active``). It is raised when an
RE of the partition is released or an estimate beat for it is accepted, and
held for 512 cycles after the last of them, which covers the pipeline to
stage 9, the write-back queue, the prefetches and up to eight copies. It is
also raised for 512 cycles after an apply. The partition's gate enable is
``re_active`` or its own reset. The top's own gate enable is any traffic
or held enable, its reset, or a pending ring request. Reset and crossing
synchronizers sit on the ungated clock. Below the root gates, each SRAM
macro has a gate of its own on its chip enable (see Memories), and
synthesis turns every register enable of eight bits or more into a gate,
one gate for up to 128 bits of an enable, with a buffer tree behind it.
Gates that served 13 to 15 bits each put 699 gates on the top's ungated
tree, all clocked in every cycle (R14). The test
enable of every gate is ``scan_en``, so gates are open in shift and work
normally in capture.

Every pin of a clock network, from the port through its buffers, gates and
muxes to the clock pins of flops, latches and macros, is held to 60 ps at
every corner and in every mode. The limit is set at SS, where edges are
slowest. Sign-off allows 60 ps at the clock pins at TT, and our clock edges
are 1.37 times slower at SS (46.8 against 34.2 ps at the slowest clock
pin of the partition), so that limit alone would allow 82 ps at SS. A slow edge
also lengthens every stage that it drives. At SS a BUFx4 (LVT, 11.5 fF)
takes a quarter of a picosecond longer for each picosecond of input slew
(43 ps at 20 ps, 58 ps at 80 ps), and a flop's clock-to-output grows by
0.18 ps for each. Against sharp edges of 20 ps, edges at a limit ``s``
add ``(s - 20) / 4`` to each of the ten stages from the top's root gate to
its deepest flops, of which the 5% derates make a tenth into early and late
spread, and up to ``0.18 (s - 20)`` to the flops' clock-to-output. That is
``0.43 (s - 20)`` in all, 17 ps at 60 ps, a little over half of the 30 ps
skew limit, where 82 ps would take 27 ps.

The tree is built tighter than the limit. The builder aims the flops'
clock pins at four fifths of 48 ps on estimated wires, because routing
raised the slowest edge at the flops by a quarter over its estimate (46.1
to 57.7 ps, R18). The builder does not hold the pins inside the tree, so
every buffer of the tree takes the next size until no pin of its net is
slower than 43 ps on estimated wires, which these nets keep within a few
picoseconds when routed (51.6 against 53.0 ps, R18).

In the test modes the ring's flops and the top's core flops take the same
scan clock and meet on the crossing paths, so the ring's tree is delayed
at its root by a chain of buffers. It is brought to 50 ps short of the
core tree's mean arrival on estimated wires, since routing shortens the
wire-bound core tree more than the cell-bound chain, and the ring's
flops are the top's latest in shift. Matched on estimates
alone, the ring ended up 39 ps late at SS and set the least shift-edge
separation (R18).

The top's tree drives each partition's clock pin early by the partition's
own insertion delay. The tree builder balances the pin against the latest
register behind it, which the partition's model gives as its largest
insertion delay, and that left the partitions' registers 22 ps ahead of
the top's on average (R19). Each partition's clock pin therefore gets
buffers until the pin's arrival plus the middle of the model's least and
largest insertion delays comes within 10 ps of the mean arrival at the
top's registers. Paths between the levels then see no skew of the tree's
making, and port budgets, which count from the top's registers, hold for
the partitions' registers too. The buffers follow the clock selects, so
the partitions' scan clocks move with them.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
is synchronized by ``reset_sync`` (two stages) on the ungated clock of its
domain, and all flops behind them reset synchronously, because no ASAP7
scan flop has an asynchronous reset. ``test_mode`` holds the synchronizer
outputs inactive. The top forwards a registered reset to each partition.

- A core reset alone clears the skew buffers' pointers, the pipelines, the
  merge FIFOs and credits, the shadow registers and the status. Every
  carrier becomes unseeded, pending estimates are dropped and REs are
  discarded up to each carrier's next first-RE flag. The ring registers
  keep their values, and an apply is needed to load the shadows again.
- A ring reset alone returns the ring registers to their reset values and
  ends any apply in progress. The core keeps its shadows and traffic runs
  on.
- While a domain is in reset no port of it accepts a transfer.
  ``smp_ready`` and ``dmrs_ready`` fall one cycle before the logic behind
  them enters reset and rise only after it has left it. ``llr_valid`` is
  low, and ``ring_out_valid`` is low during a ring reset.

Minimum lengths. ``rst_n`` must stay low for at least 64 ``clk`` cycles.
That covers the two synchronizer stages, the forwarding register, the
partition pipelines and three ``ring_clk`` cycles, in which the ring side
of the apply handshake sees the core's acknowledge fall. ``ring_rst_n``
must stay low for at least 4 ``ring_clk`` cycles, which covers its
synchronizer and lets the core see the request fall. Both may be asserted
at any time and in any order.

Configuration and status crossing
---------------------------------

Ring registers live in the ``ring_clk`` domain. Writing 1 to
``CONTROL.APPLY`` raises a level request, synchronized into ``clk`` by
``sync_bits``. The core then loads every shadow register from the held
ring registers and raises an acknowledge, synchronized back, after which
the request falls. The ring registers stay unchanged while the request is
high (writes are refused and read back unchanged). Loading is idempotent,
so a request seen again after a core reset only repeats it. Status crosses
back the same way, through a free-running request and acknowledge: the core
holds a status snapshot while the acknowledge is high and the ring side
copies it then.

Test
----

Full scan. Chains stay inside their level, hold at most 400 flops each and
lie within 5% of each other over the whole block. The partition's scan
ports are declared in its RTL (outputs tied low until stitching), and the
top's ``scan_in`` and ``scan_out`` buses carry the partitions' chains and
its own. No chain ends on a synchronizer's first stage.

The package sets the chain counts, and the flow reads them from it at the
build's lane count. Each partition has 8 chains in both builds. The top
has 40 chains at two lanes and 43 at one, so the scan bus is 72 bits wide
in the 32-carrier build and 75 bits in the 16-carrier build. With the top
held at 40 chains, the one-lane chains would lie 7.6% apart.

Chains are stitched gate by gate. A step from one clock gate's flops to
another's is timed over two branches of the tree that part near its root,
and the 5% derates on those branches ate most of the step's hold margin,
so in R17 hold repair put a delay cell on nearly every such step (5,642 at
the top, R18). The flops are walked one gate at a time, gates in vertical
bands across the die, and the walk is cut into chains of equal length.
Each chain climbs through every other gate of its share and comes back
through the rest, so that both of its ends lie in its lowest gates. Chains
that hold the bottom of a band end near the scan ports on the south edge;
a chain cut from the middle of a band ends up to about 150 um above it,
and sign-off and the flat check time those port paths. The ring's flops follow the first core flop of the chains that
pass nearest to them, so that no scan port meets them.

Each SRAM wrapper holds its macro's chip enable low while ``scan_en`` is
high. The enables follow functional flops, so without this any macro
could read or write in every shift cycle (2.0 mW of a
partition's shift window in run record R05). In capture the macros work as
in function.

The shift-window power comes from a gate-level simulation of shift on the
routed netlists with the chains stitched, in shift mode on the five scan
clocks, with each level's routed delays at SS. It runs once with every
chain loaded with an alternating pattern, so that every flop toggles in
each shift cycle, and once for each of three seeded random fills. The
toggles of every net are counted in the 2 ns window of each shift edge
(the top's from 0 to 2 ns of the 10 ns period, P0's from 2 to 4 ns and so
on), and each window's power is the energy switched in it over 2 ns, with
the cells' internal power and leakage from the power analysis. In each
window each level takes the fill that gives it the most power. The SRAM
models start from defined words and hold their outputs between reads, so
that no net behind them stays unknown.

With delays, a shifting partition switches about half as many nets again
as without (glitches), and no toggle of an edge spills into the next
window. The figure that propagates an activity of 1.0 from every flop
through the logic is printed beside it. It is not a bound, because in the
top's window it counts the partitions as leaking only, and four fills do
not prove a worst case.

Scan enable timing
~~~~~~~~~~~~~~~~~~

``scan_en`` switches between shift and capture with the scan clocks
running, late in the scan period: after the edges of all four partitions
and before the top's next edge. The tester drives it from the edge of
``scan_clk_top``, and the new value reaches the block's pin 8.2 to 8.9 ns
after that edge, counted from its mean arrival at the top's registers
(0.52 ns at SS and 0.30 ns at FF in run record R22, so about 0.50 to
1.42 ns after the edge of ``scan_clk_part3`` at the pins). Every level takes it at its next edge: the
top at the next ``scan_clk_top`` edge, and partitions 0 to 3 at their edges
of the next period. A capture cycle is therefore the same period at every
level, in the same staggered order as a shift cycle, and the memories are
enabled exactly in the capture cycle.

Both test modes time ``scan_en`` with this window, at SS and FF and for
both of its edges, to every scan multiplexer select, clock-gate test enable
and SRAM enable gate of both levels. A multicycle path of 2 from
``scan_en`` to the partitions' clocks moves their setup check to the edge
of the next period, which is the edge that takes the change, and leaves the
hold check at the edge of the same period, which comes before the window
and must not take it. Shift is timed this way too rather than with
``scan_en`` held at 1. Held at 1 by case analysis, the kit's clock gates
pass only the falling clock edge in STA, because their rising arc gives way
to the conditional arc that the constant enables, and no flop behind a gate
would be timed in shift. Timed as switching, shift also covers the
functional paths on the scan clocks, which capture times anyway.

The window's bounds come from its two tightest ends:

- Setup at the top. The top's flops take the new value at the next
  ``scan_clk_top`` edge, less the top's ``scan_en`` tree, 30 ps of
  uncertainty and the flops' setup.
- Hold at partition 3. Its flops are clocked 8 ns after the top's edge,
  through the top's mux and the partition's tree, and the new value must
  arrive after that edge plus the hold uncertainty, or the partition would
  take it a period early.

Driving ``scan_en`` early in the period instead would let the partitions
take a change in the same period and the top one period later, so the
levels would capture in different periods. Stopping the clocks to switch
it is not needed.

At the partition the only clock is ``clk``. Its test-mode constraints allow
``scan_en`` to arrive up to 8 ns after the partition's clock edge, because
the top passes it to partition 0 about 7.5 ns after that partition's edge
(6 ns of stagger, the window and the top's tree), and no earlier than that
edge, which partition 3 sees about 0.5 ns before the change.

Budgets
-------

- Port budgets, in func mode from the mean clock arrival at the top's own
  registers: samples 400 ps, estimates 450 ps, LLRs 500 ps, ring 4 ns,
  applied to the ports of an interface in both directions. Flat timing of
  the hierarchy keeps that reference, and the partitions' registers do not
  count toward it (run record R24).
- ``scan_en`` in shift and capture: 8.2 to 8.9 ns after the edge of
  ``scan_clk_top`` at the top's registers, and 0 to 8 ns after the
  partition's clock edge (Scan enable timing).
- Uncertainty 30 ps for setup and 8 ps for hold on every clock, 5% OCV,
  SS and FF, every mode. SLVT at most 32% of cells over all levels.
- Hold is repaired to what sign-off needs, with no margin of the flow's
  own stacked on the 8 ps. Before detailed routing, repair mends only the
  ends that miss on estimated wires. The ECO stage then brings every end
  that is under 2 ps on extracted wires to 6 ps. Margins of 10 ps at the
  tree and 5 ps on global routes, with the padding of ends that met them
  narrowly, had put hold cells on 5,223 ends at the top that met hold
  without them once routed (R18).
- In shift, adjacent edges (top to P0 up to P3, and P3 to the next top
  edge) must stay at least 1.6 ns apart at the flops, measured with 5% OCV.
  Of the 2 ns spacing, 0.4 ns may be closed, which leaves about 0.3 ns for
  the difference of mean insertion delays.
- Static IR drop at most 3% per rail at 1.25 times the sustained full-load
  power with 2.0 mW per SRAM macro. Drop is linear in current, so at
  workload power the hierarchy may drop 2.4%. In the 32-carrier build the
  top gets 1.8% and each partition 0.6%. In the 16-carrier build the top
  gets 2.0% and each partition 0.4% (The 16-carrier build). The same 3%
  holds in each 2 ns shift window, at the
  energy switched in that window over its length, measured flat.
- Idle standard-cell power (clock running, no samples or estimates) at
  most 15% of full-load standard-cell power, from the routed netlists.
- Throughput: the sustained workload prints ``FIGURE re_per_kcycle N``, the
  REs leaving the LLR port per 1000 core cycles from the first to the last
  output, which must reach 2980, or 1490 in the 16-carrier build.

Spare cells
-----------

Every level carries groups of spare cells in its base layers, so that a
late fix can be made in metal alone. A spare is an unused cell whose
inputs are tied low by its group's tie cell and whose outputs are open.
Spares are named ``spare_gNNN_<kind>`` after their group, the tie cell is
``spare_gNNN_tie`` and its net ``spare_gNNN_lo``.

Group contents. A group holds what a change of this design needs, taken
from the cells that the routed netlists of release 1.4 (R25) use most. All
spares are RVT, the threshold of most of the logic.

.. list-table:: One spare group
   :header-rows: 1

   * - kind
     - cell
     - count
     - reason
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 1 each
     - any function of a few inputs
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - 1 each
     - an enable or clear added to an existing term in one cell
   * - ``inv``
     - INVx1
     - 2
     - the most used cell of both levels, and the inversions of a patch
   * - ``buf``
     - BUFx2
     - 1
     - drives a spare's net beyond 19 um (see Reach)
   * - ``clkbuf``
     - BUFx6f
     - 1
     - splits a slow clock net, the size the tree uses most
   * - ``hold1``, ``hold2``
     - HB1xp67, HB2xp67
     - 2 and 1
     - hold repair, which takes most of the cells that layout adds
   * - ``mux``
     - AO22x1
     - 1
     - a two-input mux with the group's inverter, since the kit has no mux
       cell and synthesis maps a mux to AO22
   * - ``xor``
     - XOR2x2
     - 1
     - parity and compare
   * - ``flop``
     - SDFHx1
     - 1
     - a register, as a scan flop so that a change that uses it can stitch
       it into a chain
   * - ``gate``
     - ICGx2
     - 1
     - a clock gate of the size of ``clock_gate``
   * - ``tie``
     - TIELOx1
     - 1
     - holds every input of the group low

A group is 16 cells and 1.88 um2. The logic kinds and the tie cell are
dont_touch. The flop and the clock gate are dont_touch only while a repair
stage runs, since a dont_touch flop stops the tree builder. Their clock
pins are tied low, so no tree reaches them, and the scan stitch, the clock
stages and the threshold recovery leave every ``spare_*`` cell out by
name. No spare is in a scan chain, so the chain rules count the design's
flops only.

Reach. A spare serves the row area within 25 um of its group, measured
along x plus y as a route runs. An ECO net may add about 30 ps at SS,
which is the setup slack that the 32-carrier top keeps in release 1.4
(30.5 ps). Behind an x1 RVT spare a routed net adds 6.4 ps per fF of the
inverter's table and 0.17 fF and 32 ohm per um of the kit's signal wire,
which is 30 ps at 25 um. At that length the x1 output reaches 73 ps of
transition at SS against the 60 ps limit, so a spare that drives more than
19 um needs the group's BUFx2 (40 ps at 25 um) in front of its load.

Grid. The groups are placed after global placement at points found from
the layout, never at typed coordinates, and legalized with the design.

- Row area is every row outside the macros' and partitions' halos. A group
  goes only where its footprint lies in row area outside the placement
  blockages (the half-density strips at the macros' pins).
- Dense areas get groups first, on a staggered lattice at the reach over a
  factor (2 in the partition, 1.414 at the top). They are the control logic
  (the partition's update loop; the top's ring, step map and merge) and
  the places where release 1.4's thinnest hold ends lie: a 10 um band
  inside the partition's edges, where its ports are, and at the top the
  skew buffers and a 10 um band round each partition. Of the 48 ends under
  10 ps of hold at FF at the 32-carrier top in R25, 25 lay in the skew
  buffers at their macros' pins, 11 in the merge, 5 at the partitions'
  pins, 4 in the ring and 3 at the top's own registers. In the 16-carrier
  top 48 of 64 lay in the skew buffers. A partition had only 3 (2 in the
  16-carrier build).
- Groups are then added where each brings the most row area within the
  reach, until all of it is within the reach. Row area that no free place
  reaches takes a group inside a pin strip.

Count. The partitions' spares come to about 1.3% of their routed cells.
The top's row area is strips round the partitions and macros, and the
reach alone takes about 45 groups there, so its spares come to about 2.7%
of its routed cells, and about 1.7% of its cell area.

.. list-table:: Spare groups by level (release 1.6, R31)
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - share of routed cells
   * - ``tracker``
     - 17
     - 272
     - 1.34% of 20,308
   * - ``chest``
     - 69
     - 1,104
     - 2.68% of 41,144
   * - ``tracker16``
     - 12
     - 192
     - 1.34% of 14,300
   * - ``chest16``
     - 52
     - 832
     - 2.61% of 31,931

The spares do not enter the die's derivation, and utilization rises by
the spares' area, which the floorplan check reports.

Placement and checks. Each spare is put on the free site nearest its
place in its group and fixed (FIRM) before the design is legalized, so the
design's cells move off it and a group stays within 2.6 um. A group inside
a pin strip is legalized with the design and fixed after, since a fixed
cell may not stand under a blockage. After placement the flow records each
spare's master, place and orientation, and every later stage ends with a
check that each spare still matches the record, that every input of an
unused spare is on its group's tie net driven by the tie cell alone, and
that no output is connected.

The 16-carrier build
--------------------

The 16-carrier build is the block built with ``CHEST_LANES`` = 1. Its
levels are ``tracker16`` and ``chest16``, and their modules keep the names
``tracker`` and ``chest``. It keeps the clocks, modes, port budgets,
uncertainties and routing layers of the 32-carrier build, and each port
keeps its width except ``scan_in`` and ``scan_out`` (Test). Sign-off
charges 2.0 mW to each of its macros, as in the 32-carrier build. These
figures set the two builds apart:

.. list-table::
   :header-rows: 1

   * - figure
     - 32 carriers
     - 16 carriers
   * - macros
     - 12 (fakeram_256x128, fakeram_256x64)
     - 16 (fakeram7_128x64)
   * - sign-off limit on cells, partition and top
     - 52,000 and 28,000
     - 25,000 and 46,000
   * - drop at workload, partition and top
     - 0.6% and 1.8%
     - 0.4% and 2.0%
   * - throughput
     - 2980 REs per 1000 cycles
     - 1490 REs per 1000 cycles
   * - scan chains, partition and top
     - 8 and 40
     - 8 and 43

Its size, floorplan and grid are derived from its own synthesis and power,
in the same way as the 32-carrier figures, before its floorplan is frozen.

Size and outline. The first synthesis of the 16-carrier build (run record
R23) gives 12,498 cells for a partition and 22,573 for the top's own logic.
The die holds the cells of all levels and the 16 macros at a starting
utilization of 54%, as a rectangle of 1.6:1, which gives 260.1 x 162.5 um
(42,271 um2). The top's units take their strips as in Floorplan, at least
12 um wide, and the partitions take what is left, in the same 2x2 array
with 10 um channels and a 4 um gap to the strips. Each partition must then
hold its cells and its two macros at 54% too, which gives 79.2 x 58.3 um
for a partition and 57.5 um for the west column. At the first floorplan the
derived outline becomes the die goal of the 16-carrier top's sign-off
configuration, within 2% (41,425 to 43,116 um2). With the skew queue of
release 1.6 the same derivation gives 262.2 x 164.2 um (43,047 um2, R31),
inside the goal.

Skew macros. Each skew buffer holds two macros at one address, the low
64 bits of each word in one and the high 64 bits in the other. The two are
stacked in the buffer's place in the west column, two halos apart, with
their pins facing the array, so the column holds eight macros.

Bumps. The floorplan places the bumps by the rule of Bumps and power grid,
one bump in each 50 um square that the die holds, rounded. At 1.6:1 this
gives 5 x 3 bumps for a die of 31,640 to 47,265 um2, which is the planned
array. As a checkerboard, one rail has 8 bumps and the other 7.

Drop split. The 32-carrier mesh was sized for 16.5 mA a bump at 1.25
times full load. The 16-carrier block takes 71.7 mW at workload at TT
(run record R23), 102 mA a rail, so a bump of the seven-bump rail carries
18.3 mA on average at 1.25 times full load, and the eight skew macros at
the ends of the west column draw their current from the one bump of that
rail in the column's middle. The 32-carrier split does not hold. The
partitions of the 32-carrier build dropped 0.15% in run record R22 and
0.32% in R13 against their 0.6%, and a partition of the 16-carrier build
serves half the carriers. The drop at workload is therefore split as 2.0%
for the top and 0.4% for each partition, which keeps the hierarchy at
2.4% at workload and 3% at 1.25 times full load. The top's share at 1.25
times full load is 2.5% (17.5 mV of 0.7 V).

Grid and bump phase. We derived both from the first layout's power with
the top's own drop session at 1.25 times full load (run record R23). The
mesh already covers 30% of M8 and M9 for each rail, against the 33% that
the deck allows, so a finer pitch has nothing to give and the pitch stays
5.4 um. With the array centred (first bump at (30.0, 31.3) um) and VDD
on the even squares, VSS dropped 14.4 mV at the north-west skew macros
and VDD 8.1 mV, and sign-off's drop at workload was 2.17% on VSS against
the 2.0% limit. Swapping the rails of the checkerboard gives VSS the
west corners and moves the same shortage to VDD, so VDD keeps the even
squares. Moving the array in x by whole mesh pitches keeps every pad over
three straps of its net:

.. list-table:: Top's own drop at 1.25 times full load, SS
   :header-rows: 1

   * - array moved in x
     - VDD
     - VSS
   * - 0
     - 8.09 mV
     - 14.43 mV
   * - 5.4 um west
     - 7.88 mV
     - 13.52 mV
   * - 10.8 um west
     - 7.87 mV
     - 12.61 mV
   * - 16.2 um west
     - 8.18 mV
     - 11.76 mV

Three pitches west is the most that leaves the west pads inside the die
(5.8 um from its edge), so the array moves 16.2 um west. In release 1.6 (R31) its first bump
sits at (14.9, 32.1) um, sign-off's drop at workload is VDD 1.16% and
VSS 1.89%, and the rule of Bumps and power grid gives an M5 offset of
0.3 um.

Views. The 16-carrier hand-off views carry the suffix 16 in their file
names (``tracker16.lef``, ``chest16_slow.lib``, ``chest16.v``) and in the
library names of every Liberty view. Their cells keep the names
``tracker`` and ``chest``.
