Alkanet-LECC specification
==========================

Alkanet-LECC is the link-ECC and write-retry data path of an eight-channel
LPDDR5X-8533 memory controller for an automotive ADAS SoC, built in ASAP7 at
1066.7 MHz. The SoC holds one instance. Its eight x16 channels together form
the chip's 128-bit memory interface.

Each channel is one hardened partition, ``lecc_chan``, placed eight times as
``u_chan0`` to ``u_chan7``. A partition encodes write bursts with a CRC-8 and a
link-ECC code per byte lane, checks and corrects read bursts, and tracks every
write that is still inside the device's error-report window. The top level,
``lecc_top``, holds the retry sequencers, the 24 retry SRAMs, the clock root
with its dividers, the reset synchronisers and the register port with the error
log. Every channel moves one 256-bit burst, read or write, every two clk_dfi
cycles.

The ports, their handshakes and the registers are given in the interface
specification. This document gives the structure and the cycle accounting
behind them.

Parameters
----------

The parameters are fixed in the package ``lecc_pkg`` and are never overridden
at instantiation.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Name
     - Value
     - Meaning
   * - ``CHANNELS``
     - 8
     - channel partitions
   * - ``WINDOW_DEPTH``
     - 44
     - tracker entries whose rows are held in the retry SRAMs (32 to 64 allowed)
   * - ``EXTRA_ENTRIES``
     - 8
     - further tracker entries, with rows held in partition flops
   * - ``ENTRIES``
     - 52
     - tracker ring size, ``WINDOW_DEPTH + EXTRA_ENTRIES``
   * - ``ADDR_W``
     - 28
     - burst address width
   * - ``FLAG_P``
     - 2
     - clk_dfi edges from sampling a write-error flag to its decision (P)
   * - ``WLAT_RESET``
     - 88
     - reset value of the flag latency L, ``2*WINDOW_DEPTH``
   * - ``WLAT_MIN``
     - 8
     - smallest accepted L
   * - ``READ_QUEUE``
     - 4
     - accepted reads waiting for their grant
   * - ``READ_OUTSTANDING``
     - 32
     - granted reads whose data has not returned, at most
   * - ``LOG_DEPTH``
     - 16
     - error log entries
   * - ``CHAINS_CHAN``, ``CHAINS_TOP``
     - 4, 4
     - scan chains per partition and of the top itself

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Unit
     - Level
     - Function
   * - Write path
     - ``lecc_chan``
     - request register, CRC-8 and ECC per lane, 2:1 gearbox into the DFI
       output register, retry rows
   * - Read path
     - ``lecc_chan``
     - syndromes, single-bit correction, error class and counters, 1:2
       gearbox into the controller clock
   * - Write-window tracker
     - ``lecc_chan``
     - ring of entries, write-error flag check, retirement, read compare and
       grants, outstanding-read address FIFO, rows of the extra entries
   * - Retry unit (``lecc_retry``, ``u_retry0`` to ``u_retry7``)
     - ``lecc_top``, one per channel
     - the channel's sequencer, retry buffer and event register, and its
       local copies of the resets, WLAT and the selected counter word
   * - Retry sequencer (``lecc_seq``)
     - in the retry unit
     - go-back-N replay rounds and the replay request channel
   * - Retry buffer (``lecc_rb_ram``)
     - in the retry unit, three SRAMs
     - rows of the first ``WINDOW_DEPTH`` entries of the channel
   * - Clock root
     - ``lecc_top``
     - scan clock mux, phase counter and the three root clock gates
   * - Reset synchronisers (``lecc_rst``)
     - ``lecc_top``
     - one per reset in its own clock domain, and the full-reset test for
       the phase load
   * - Register block and error log
     - ``lecc_top``
     - register port, WLAT, status, the 16-entry error log

The SRAM, clock gate, clock mux and synchroniser cells sit behind the wrappers
``lecc_rb_ram``, ``lecc_clk_gate``, ``lecc_clk_mux`` and ``lecc_sync``.

Burst format and link codes
---------------------------

A burst is BL16 on x16, 256 bits, carried on the DFI as two 128-bit words in
consecutive clk_dfi cycles. DQ[7:0] is byte lane 0 and DQ[15:8] is lane 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Bit mapping
   * - DFI word w (0 first)
     - carries beats 8w to 8w+7, and bit 16b+q is DQ bit q of beat 8w+b
   * - Controller data bit i
     - DFI word i/128, bit i mod 128
   * - Lane l vector, bit 8*beat+k
     - DQ bit 8l+k of that beat (beat 0 to 15, k 0 to 7)
   * - Write mask bit 2*beat+l
     - byte of lane l in that beat, 1 when written
   * - Lane l mask bit beat
     - ``wmask[2*beat + l]``
   * - Write sideband, word 0
     - [15:0] ``wmask[15:0]``, [23:16] ECC check bits of lane 0, [31:24] ECC
       check bits of lane 1
   * - Write sideband, word 1
     - [15:0] ``wmask[31:16]``, [23:16] CRC of lane 0, [31:24] CRC of lane 1
   * - Read check bits
     - 16 bits with word 0, [7:0] lane 0 and [15:8] lane 1

The read sideband carries only the 16 check bits, because the read path uses
nothing else.

The link ECC is a (136,128) single-error-correcting code per lane. The check
bits are the XOR of the check-matrix columns of the set data bits. The
syndrome of a read lane is the received check bits XOR the check bits
recomputed over the received data.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Syndrome
     - Class
     - Data
   * - zero
     - clean
     - unchanged
   * - equal to the column of data bit j
     - corrected
     - bit j inverted
   * - weight one (a check bit)
     - corrected
     - unchanged
   * - any other value
     - uncorrectable
     - unchanged

The check matrix has 128 distinct 8-bit data columns and unit columns for the
check bits. Column j is the j-th value of this list: all values of weight 3 in
ascending order, then all of weight 5 in ascending order, then the lowest 16 of
weight 4. The table is generated by ``scripts/gen_ecc_table.py`` into the
package ``lecc_ecc_pkg``, which the RTL, the reference model and the testbench
all read. The column values, in hexadecimal, are:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - j
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 07
     - 0B
     - 0D
     - 0E
     - 13
     - 15
     - 16
     - 19
   * - 8
     - 1A
     - 1C
     - 23
     - 25
     - 26
     - 29
     - 2A
     - 2C
   * - 16
     - 31
     - 32
     - 34
     - 38
     - 43
     - 45
     - 46
     - 49
   * - 24
     - 4A
     - 4C
     - 51
     - 52
     - 54
     - 58
     - 61
     - 62
   * - 32
     - 64
     - 68
     - 70
     - 83
     - 85
     - 86
     - 89
     - 8A
   * - 40
     - 8C
     - 91
     - 92
     - 94
     - 98
     - A1
     - A2
     - A4
   * - 48
     - A8
     - B0
     - C1
     - C2
     - C4
     - C8
     - D0
     - E0
   * - 56
     - 1F
     - 2F
     - 37
     - 3B
     - 3D
     - 3E
     - 4F
     - 57
   * - 64
     - 5B
     - 5D
     - 5E
     - 67
     - 6B
     - 6D
     - 6E
     - 73
   * - 72
     - 75
     - 76
     - 79
     - 7A
     - 7C
     - 8F
     - 97
     - 9B
   * - 80
     - 9D
     - 9E
     - A7
     - AB
     - AD
     - AE
     - B3
     - B5
   * - 88
     - B6
     - B9
     - BA
     - BC
     - C7
     - CB
     - CD
     - CE
   * - 96
     - D3
     - D5
     - D6
     - D9
     - DA
     - DC
     - E3
     - E5
   * - 104
     - E6
     - E9
     - EA
     - EC
     - F1
     - F2
     - F4
     - F8
   * - 112
     - 0F
     - 17
     - 1B
     - 1D
     - 1E
     - 27
     - 2B
     - 2D
   * - 120
     - 2E
     - 33
     - 35
     - 36
     - 39
     - 3A
     - 3C
     - 47

This is not the device standard's matrix, whose table is not available to the
project. A device encoding with the standard's matrix will give non-zero
syndromes against this one, so the item stays open until the standard's table
is typed into the generator (see Open items).

The write CRC is CRC-8 with polynomial x^8+x^2+x+1 (0x07), initial value 0, no
reflection and no final XOR. It runs over the lane's data bits 0 to 127 and
then its mask bits 0 to 15, one bit at a time, bit 0 first.

Write path
----------

Edges below are clk_dfi rising edges, counted from the clk_ctl edge c that
accepts the write request. Every clk_ctl edge is also a clk_dfi edge.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Stage
     - Work
   * - c
     - W0
     - request register, tracker entry e allocated at the ring's tail with
       the burst address
   * - c+2
     - W1
     - CRC and ECC check bits of both lanes, registered with data and mask
   * - c+3
     - gearbox
     - DFI output register takes word 0 with its sideband and raises
       ``dfi_wr_valid``, the burst's departure time t = c+3 is recorded, and
       retry row 2e is registered toward the top
   * - c+4
     - gearbox
     - DFI output register takes word 1 with its sideband, retry row 2e+1 is
       registered, and the top writes row 2e into the SRAMs
   * - c+5
     -
     - the top writes row 2e+1

The write latency of the block is therefore 3 clk_dfi edges from acceptance to
word 0 in the DFI output register. Rows of entries at or above
``WINDOW_DEPTH`` are written into partition flops instead of the SRAMs.

Read path
---------

Edges are counted from the clk_dfi edge d that samples word 0 of a read burst.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Edge
     - Stage
     - Work
   * - d
     - R0
     - word 0 and the 16 check bits
   * - d+1
     - R1
     - word 1
   * - d+2
     - R2
     - syndromes of both lanes
   * - d+3
     - R3
     - corrected data and the class of each lane
   * - d+4
     - counters
     - counter update from the R3 class, and the error event with the address
       popped from the outstanding-read FIFO
   * - d+4 or d+5
     - output
     - clk_ctl output register of the 1:2 gearbox, at the first clk_ctl edge
       after d+3

The read latency, from the edge that samples word 0 to the edge that launches
the corrected data toward the controller, is 4 clk_dfi cycles when d is a
clk_ctl edge and 5 otherwise, against the limit of 6. Counted from the start of
the DFI cycle that carries word 0, it is 5 or 6. The testbench reports the
worst case as ``FIGURE read_latency_cycles``.

Write-window tracker
--------------------

The tracker is a ring of ``ENTRIES`` entries in issue order, with head, check
and tail pointers. An entry holds the burst address and its state. Departures
leave the write path in issue order, and the tracker marks each one in a shift
line of 2 x ``WINDOW_DEPTH`` + P - 1 clk_dfi edges for its flag check. The line
is cleared when a round starts and when the ring is empty. The entry index is
also the burst's retry slot, so the rows of entry e stay in the retry buffer
until entry e is allocated again.

Flag check
~~~~~~~~~~

The PHY reports a write-link error for the burst whose word 0 left the DFI
output register L clk_dfi edges earlier. L is the WLAT register, from
``WLAT_MIN`` (8) to ``2*WINDOW_DEPTH`` (88, which is 82.5 ns). A high
``dfi_wr_err`` sampled at edge t+L flags the burst that departed at edge t. The
flag is sampled by an ungated flop, and the sample at any edge that follows no
departure by exactly L is ignored.

The check pointer marks the oldest departed entry whose flag is still to come.
Its decision is taken P = 2 edges after the sample. A clean decision advances
the check pointer. A flagged decision sends the entry to the sequencer and
freezes the check pointer until the sequencer starts a round. Flags for younger
entries that arrive while checking is frozen are ignored, because those entries
are replayed in any case.

Each retry unit registers WLAT again before its partition, so a partition sees
a new L one clk_dfi edge after the edge that raises the WLAT write's
``reg_ack``. This cannot affect a write, because a WLAT write is taken only
while every tracker is empty and every sequencer idle, and the earliest burst
accepted after it departs 3 edges after its acceptance.

Retirement
~~~~~~~~~~

The head entry retires, one per clk_dfi cycle, once the check pointer has
passed it. An entry therefore never retires before its flag decision. Once a
round starts at entry F, every entry from F to the tail is awaiting replay and
retires only after its replay has departed and its new flag decision was clean.
This holds for the unflagged entries of the round as well, so that a held read
of their address is not granted while the DRAM still holds the older value
that the round has just written again.

Ring size
~~~~~~~~~

Under full-rate writes an entry lives about L + 8 clk_dfi cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - clk_dfi cycles
   * - acceptance to departure
     - 3
   * - departure to flag sample
     - L
   * - flag sample to decision
     - P = 2
   * - decision to retirement
     - 1
   * - retirement to a request seeing the free entry through the registered
       ``ctl_req_ready``
     - up to 2
   * - lifetime
     - L + 8

At one write every two cycles, (L + 8)/2 entries are live, which is
``WINDOW_DEPTH + 4`` at the largest L, or (88 + 8)/2 = 48 at L = 88.
``ENTRIES`` is set to ``WINDOW_DEPTH + 8`` (52) so that full-rate writes never
wait for a free entry at any L, with four entries of margin.

Read compare and grants
~~~~~~~~~~~~~~~~~~~~~~~

A read accepted at clk_ctl edge c is compared at clk_dfi edge c+1 with every
valid entry, which covers every older write from its acceptance until its
retirement, including writes not yet departed and writes awaiting replay. A
read is never compared with a younger write. The compare of one address
against all entries resolves in one clk_dfi cycle, from the address register
to the wait-mask register. Each matching entry sets a bit of the read's wait
mask, and the bit clears when that entry retires.

Reads are granted in request order. The oldest ungranted read is granted when
its mask is empty, at most one per clk_ctl cycle and at the earliest at the
clk_ctl edge after its acceptance. A held read therefore also holds every later
read. At the grant, the read's address enters the outstanding-read FIFO, which
the read path pops once per returned burst in DFI return order.

Retry
-----

The sequencer of each channel runs go-back-N replay rounds.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - State
     - Action
     - Next
   * - IDLE
     - none
     - on a flag decision for entry F, to DRAIN with new requests held
   * - DRAIN
     - ``ctl_req_ready`` held low, accepted writes depart and their rows are
       written
     - on ``seq_drained``, to ROUND from F, with the tail T taken
   * - ROUND
     - for each entry e from F to T-1 in order: stage e, request its replay,
       and on acceptance send it with a new departure time
     - after T-1, to DRAIN for a round at G if a flag G was recorded, else
       to IDLE

A staged entry's two rows are read from the SRAMs, or from the partition flops
for entries at or above ``WINDOW_DEPTH``, and sent to the DFI unchanged, data
and sideband alike. Each replay is requested on the replay request channel with
the entry's address, and its word 0 leaves the DFI output register at the
normal write latency after the controller accepts the request. The tracker
re-issues the entry in place with the new departure time and checks its flag
again.

The first flag decision during a round, including one on a replayed burst, is
recorded. The current round completes, and a new round then starts at the
recorded entry. Because the tail is taken after the drain, a round covers every
write that was accepted before ``ctl_req_ready`` fell. Replaying every younger
burst in order means that a later write to the same address is never
overtaken. The first burst of every round is entered in the error log as a
write error.

The drain and the round follow these rules, which the pipeline model required
(see Protocol models):

* ``seq_drained`` is a register in the partition. It is true only once
  ``ctl_req_ready`` has fallen because of ``seq_hold``, and no accepted write
  is left in the write pipe, waiting to depart or waiting for its row write.
  Without the first condition, a write accepted on a ready that was still high
  from the last clk_ctl edge would depart after the round had started, out of
  issue order.
* Every round starts only after ``seq_drained``, including a round restarted
  after a flag during a round.
* The length of a round is fixed when it starts, as the count of entries from F
  up to the tail T, so the round ends after that many replays.
* Rows of entries at or above ``WINDOW_DEPTH`` are staged from the partition's
  flops with the same latency as rows read from the SRAMs.

Retry buffer
------------

Each channel's retry buffer is three 128 x 64 two-clock 1R1W SRAMs
(``fakeregfile_128x64``) side by side, forming 128 rows of 192 bits. Row 2e
holds word 0 and row 2e+1 word 1 of entry e, for e below ``WINDOW_DEPTH``, so
entries 0 to 43 use rows 0 to 87 and rows 88 to 127 are not used. The extra
entries keep the same two rows in flops in the partition, 8 x 2 x 188 bits in
all.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Row bits
     - Field
     - SRAM
   * - 63:0
     - ``data[63:0]``
     - first, bits 63:0
   * - 127:64
     - ``data[127:64]``
     - second, bits 63:0
   * - 159:128
     - ``side[31:0]``
     - third, bits 31:0
   * - 187:160
     - ``addr[27:0]``
     - third, bits 59:32
   * - 191:188
     - written 0, never read
     - third, bits 63:60

Because an entry is allocated again only after it retires, and it retires only
after its last replay has passed its flag decision, a replay always reads its
own burst.

Error counters and log
----------------------

Each partition counts corrected and uncorrectable lanes of read bursts, per
lane, in four saturating 16-bit counters. A read burst with a corrected or
uncorrectable lane raises one error event with the read's address. The
register block decodes ``reg_addr`` at the clk_reg edge that samples
``reg_req``, and the retry unit of the addressed channel captures the selected
32-bit counter word at that edge, beside its partition.

Each retry unit holds its channel's event register, which takes the read events
and the write error of each round. The log keeps a clk_reg copy of every event
register and selects from the copies, at most one event per clk_reg cycle,
round robin over the channels, into its 16 entries. The copy gives the
selection and the write into the entries a whole clk_reg cycle. With a clk_dfi
copy the selection had one clk_dfi period and missed setup by 115.2 ps at the
slow corner (lecc_top route 3). The copy of the channel taken at an edge is
cleared at that edge, because its event register is freed only two clk_dfi
edges later. The round-robin choice
rotates the requests so that the channel after the last one taken comes first,
and a priority encoder then picks the first full copy. The take goes back to the
retry unit through a clk_dfi register there, so that no logic follows the long
wire. The counters count every error, while the log records what it can take.
An error at the edge that clears a channel's counters is counted after the
clear.
The register view and the timing of takes and drops are in the interface
specification, sections Registers and Error log.

Throughput
----------

A channel accepts one request per clk_ctl cycle and moves one 256-bit burst
every two clk_dfi cycles, which is 256 bits in 1.875 ns, or 136.5 Gb/s. Full
rate holds for writes at any L, because of the ring size, and for reads whose
addresses match no entry. The testbench's sustained workload on all eight
channels reports the least channel as ``FIGURE channel_gbps``.

Replay rounds are slower than full rate. Each replayed burst is staged,
requested on clk_ctl and accepted before the next is staged, which takes about
12 to 16 clk_dfi cycles per burst. It is 12 when the controller accepts every
replay request at the first clk_ctl edge that sees ``ctl_rpl_valid`` high.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 32

   * - Clock
     - Source
     - Frequency
     - Relation
   * - ``clk_dfi``
     - PHY PLL, south pin
     - 1066.7 MHz
     - root
   * - ``clk_ctl``
     - divider in the top
     - 533.3 MHz
     - synchronous, edge-aligned
   * - ``clk_reg``
     - divider in the top
     - 266.7 MHz
     - synchronous, edge-aligned
   * - ``clk_scan``
     - test pin, west
     - 100 MHz
     - scan shift only

The three functional clocks are timed together as synchronous clocks, and every
path between them is timed at their own edges. Each multicycle exception has
its reason written in the constraints, and none is a false path.

Divider
~~~~~~~

The clock root stands at the foot of the band, over the channel between
``u_chan3`` and ``u_chan4`` where ``clk_dfi`` enters. It has the scan clock mux
(``scan_mode`` selects ``clk_scan``), then a 2-bit phase counter on the root
clock and three identical clock gates. The ``clk_ctl`` gate is enabled when
phase bit 0 is 1 and the ``clk_reg`` gate when the phase is 3. The
``clk_dfi`` gate is always enabled, so that the three roots leave the divider
through matched cells. ``clk_ctl`` thus rises on every clk_dfi edge at which
the phase goes from 1 to 2 or from 3 to 0, and ``clk_reg`` where it goes from 3
to 0. Each divided clock is high for one clk_dfi high phase
(468.75 ps) in its period, so ``clk_ctl`` has a duty cycle of 25% and
``clk_reg`` of 12.5%, and both rise with ``clk_dfi``. In shift mode the gates' test enable passes ``clk_scan`` to every branch.

The phase counter is never held, so ``clk_ctl`` and ``clk_reg`` run through
every reset. It is loaded with 0 only at the release of a full reset, on the
clk_dfi edge at which a third clk_dfi stage after the ``rst_dfi_n``
synchroniser releases, and only if ``rst_ctl_n`` and ``rst_reg_n``, taken
through clk_dfi synchronisers of their own, both still showed reset one edge
earlier. The test runs on clk_dfi alone because the divided clocks are what
the load restarts. Counting as edge 1 the first clk_dfi edge that samples
``rst_dfi_n`` high, the phase is loaded at edge 3. After the load, ``clk_ctl``
next rises at edge 5 and then at every second edge, and ``clk_reg`` next rises
at edge 7 and then at every fourth edge. The load can
only lengthen one cycle of each divided clock, never shorten one. A reset of
one domain alone leaves the phase as it was. After scan shift a full reset is
needed before traffic.

The port ``clk_phase`` gives the SoC the phase. Two registers on the
``clk_dfi`` tree take the counter's next value at every
edge (0 when the phase loads) and hold whether the next edge is a ``clk_ctl``
edge (bit 0) and a ``clk_reg`` edge (bit 1).

Distribution
~~~~~~~~~~~~

``clk_dfi`` enters at the south edge in the channel between ``u_chan3`` and
``u_chan4`` and runs up that channel, through repeaters at most 65 um apart,
to the root at the foot of the band over the same channel. The root's mux and
the three divider gates stand together there, fixed. Each divider gate drives
only the first cell of its trunk. The trunk is a binary tree of BUFx12f cells built by
``flow/lecc_top/clock_trunk.tcl`` from the partitions' pin positions: a cell
midway between the two halves at each branch point, a repeater halfway along
every arm longer than 65 um, and a leaf cell straight over each partition pin,
so that every pin sees the same stages and the same wire. The three trunks are
identical and stand in adjacent rows at the band's foot, and their nets carry a
rule of double spacing on M6 and M7. The tree builder and repair leave the
trunks alone. The band is divided into eight stretches, one over each
partition, split midway across the channels. Every top sink in a stretch hangs
on one buffer beside the trunk's leaf cell over that partition: on the leaf's
net for ``clk_dfi`` and ``clk_ctl``, beside the partition pin, and as the leaf's
only load for ``clk_reg``, which reaches no partition. A stretch without sinks
of a clock has no such buffer, and the ``clk_reg`` trunk then has no leaf
there. Each partition has its ``clk_dfi`` and
``clk_ctl`` pins at the centre of its north edge, with a clock gate on each
behind the pin.

A partition's gates are enabled while the channel is busy (tracker not empty,
a read queued or outstanding, or any pipeline stage valid), while its
sequencer is not idle, during a counter clear, while either channel reset input
is asserted, and for three clk_dfi edges after the last of these. The
``clk_ctl`` gate is also enabled while ``ctl_req_valid`` is high, so a request
wakes the channel at the edge that accepts it. The reset term comes straight
from the reset inputs, so a reset reaches every flop even when the channel is
idle or has powered up looking idle.

Inside a partition each clock pin drives its channel gate, placed in the row
under the pin, and one buffer for the clock's few free flops (the gate's
enable logic and the write-error sampler). Synthesis gates every group of four
or more flops that share an enable. Ahead of the tree each such gate is split
by location into leaf gates of at most 16 flops, copies with the same enable,
so that a leaf gate stands where a leaf buffer would and no tree grows below
it. The tree builder is given only the channel gates' outputs and the free
buffers' outputs. After the tree every clock driver whose sinks see more than
50 ps of slew at the slow corner gets a copy beside it, on the same inputs,
which takes the half of its sinks farthest from it, so that no sink moves to
another tree level. Then each branch at those outputs gets delay
stages until its mean register arrival at the slow corner meets the latest
branch of either clock, so that ``clk_dfi`` and ``clk_ctl`` reach their
registers at one insertion. The tree's cells are then held in place while
timing repair adds its buffers. In the first routed partitions the builder had
grown a tree of two or three levels below each of the 123 synthesis gates and
delayed every other branch to match, 319 ps (``clk_dfi``) and 355 ps
(``clk_ctl``) from the pins on average.

The top's own sinks are the SRAM clocks (one gate per channel for each SRAM
port), the retry units, the register block, the reset synchronisers and the
scan lock-up latches. The tree builder grows their trees from the sink buffers
and the SRAM gates. Clock drivers of these trees
get the partition's slew copies, and ``flow/lecc_top/clock_balance.tcl`` then
adds delay stages behind each sink buffer, and then at the head of each
register branch and SRAM gate below it, until each mean arrival at the slow
corner lies within 8 ps below the partitions' mean register arrival (the
partition pin's arrival plus the mean that the partition's timing view gives).
In route 4 a single tree from each divider gate served all the top's sinks
across the band, and single registers stood up to 73.8 ps from that mean.
They must lie within 50 ps of that mean, because the 188-bit retry buses and
the counter reads cross between them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Insertion delay segment, latest sink
     - Budget, ``clk_dfi`` (ps)
     - Budget, ``clk_ctl`` and ``clk_reg`` (ps)
     - ``clk_dfi`` (ps)
     - ``clk_ctl`` (ps)
     - ``clk_reg`` (ps)
   * - pin to root, with the mux
     - 115
     - 115
     - 111.7
     - 111.7
     - 111.7
   * - root gate
     - 25
     - 45
     - 22.8
     - 23.4
     - 38.0
   * - trunk along the band
     - 195
     - 210
     - 189.3
     - 200.4
     -
   * - inside a partition
     - 240
     - 240
     - 218.3
     - 239.8
     -
   * - reserve
     - 20
     - 104
     -
     -
     -
   * - total
     - 595
     - 714
     - 542.1
     - 575.3
     - 553.8
   * - top's sinks, below the divider gate
     - 435
     - 450
     - 388.0
     - 411.9
     - 404.1

The measured figures are the segment check's (``make own-checks``) at the slow
corner for the latest sink of each segment, on the release 1.3 rebuild, read on
2026-12-27. Its partition is complete, but its top was stopped after routing,
before the repair on the routed database. ``clk_reg`` reaches no partition, and
the top's sinks are held below their divider gate to the trunk and partition
budgets together. The release 1.3 run record gives only the partition segment
(218.3 ps for ``clk_dfi``, 239.7 ps for ``clk_ctl``) and the latest sinks
(532.6, 564.6 and 548.5 ps), which lie 5.3 to 10.7 ps under the rebuild's. Each
budget lies 2 to 10 ps above the rebuild's figure, except that both clocks
share the partition's 240 ps, and the rest of each cap is kept as a reserve.
Only the partition segment is checked, against 240 ps at both corners (152.1
and 162.7 ps at the fast corner in the rebuild). The first budget gave the pin
130 ps, the trunk 150 ps and a partition 200 ps. It was written against means,
while the cap binds the latest sink, and a partition's latest register stands
18 to 25 ps after its mean (199.9 ps for ``clk_dfi`` and 214.7 ps for
``clk_ctl`` in the rebuild).

The total stays under the limits of 595 ps for ``clk_dfi`` and 714 ps for the
divided clocks. Skew is at most 80 ps within a partition and 100 ps across the
hierarchy, including ``clk_dfi`` against the divided clocks at crossing flops.
The skew figures take the late arrival at every sink, at the slow and the fast
corner, while the trees are balanced on means at the slow corner, so a branch
whose spread is wide shows in the figures and not in the balance. The divider's
phase counter is clocked at the root, ahead of the trees, because its outputs
enable the divider gates there. It is part of the clock root and outside the
skew figures, and its paths are timed like every other.

Clock slew must not exceed 60 ps at any pin of a clock tree, and the trees are
built to meet that at the slow corner. The clock slew check of
``make own-checks`` (``scripts/clock_slew_check.tcl``) reads the larger of the
rising and falling slew at every pin of every net of each clock's tree, from
the clock pin to the sinks, flat through the top and the eight partitions. It
runs in both modes at the slow and at the fast corner and fails above 60 ps.
Both corners read the same extracted parasitics of each level. Sign-off reads
clock slew at the typical corner only (41.4 ps in the partition and 35.6 ps in
the top, release 1.3). On the release 1.3 rebuild, read on 2026-12-27 with
its finished top (the project's own checks of commit 1c96c0f), the check
fails at both corners.

.. list-table::
   :header-rows: 1
   :widths: 16 10 15 15 44

   * - Clock
     - Pins
     - Slow, worst (ps) / pins over
     - Fast, worst (ps) / pins over
     - Worst pin, slow
   * - ``clk_dfi``
     - 58,821
     - 73.7 / 17
     - 70.2 / 16
     - ``u_chan7/u_clock.u_gate_dfi.u_icg/CLK``
   * - ``clk_ctl``
     - 19,849
     - 92.9 / 25
     - 88.1 / 16
     - ``u_chan4/u_clock.u_gate_ctl.u_icg/CLK``
   * - ``clk_reg``
     - 1,810
     - 62.9 / 2
     - 48.4 / 0
     - ``clk_reg_trunk_0_0/A``
   * - ``clk_scan`` (shift)
     - 80,486
     - 92.9 / 46
     - 88.1 / 33
     - ``u_chan4/u_clock.u_gate_ctl.u_icg/CLK``

In every partition the nets from the two clock pins miss the limit at both
corners. Inside the partition the wire from the pin to the channel gate and
the free buffer has about 2 kOhm and 15 fF (``clk_dfi``) or 22 fF
(``clk_ctl``), and runs 95 um from the pin at the north edge. It turns about
20 ps and 28 ps at the trunk leaf's output into 69.6 to 92.9 ps at the slow
corner. This net is driven from the pin, so the partition's slew copies never
reach it. Read before the top's last repair, the other pins over the limit
were the leaf gate ``_42213__leaf14`` of every partition (``clk_ctl``) and
pins of the top's trunk heads. On the finished top two ``clk_reg`` pins
remain over at the slow corner (62.9 ps at ``clk_reg_trunk_0_0/A``). The
counter-clear ECO of release 1.4 leaves both
clock trees as they are, and the miss stands in ``signoff/pending``.

Resets
------

Each of ``rst_dfi_n``, ``rst_ctl_n`` and ``rst_reg_n`` is an active-low pin,
asserted and released asynchronously, and passes a two-flop synchroniser
(``lecc_sync``, plain flops without scan) in its own domain. Each retry unit
registers the synchronised ``clk_dfi`` and ``clk_ctl`` resets once more, in
their own clocks, and drives its partition and its own flops from these
copies, so that one flop per channel crosses the die. The channel's
``clk_dfi`` reset therefore follows its pin by three clk_dfi stages, and its
``clk_ctl`` reset follows its pin by three clk_ctl stages. For the phase load,
``lecc_rst`` also holds a third clk_dfi stage of the ``clk_dfi`` reset and
clk_dfi synchronisers of ``rst_ctl_n`` and ``rst_reg_n`` (``u_sync_ctl_dfi``
and ``u_sync_reg_dfi``). Both assertion and release are therefore synchronous,
and the internal resets reach every flop as ordinary timed paths. Functional
flops have synchronous reset only, because ASAP7 has no scan flop with an
asynchronous reset. In scan mode, ``scan_mode`` bypasses the synchronisers.

The partition's reset inputs are budgeted from the mean clock arrival
(``at_mean_arrival``), like its other ports, because the retry unit's reset
registers stand beside the partition on the same clock tree. Budgeted from the
ideal edge, every reset path took the whole insertion delay as hold padding
after the tree, and the clock-tree trial of the depth-64 partition inserted
8,248 hold buffers (run record lecc_chan: first clock tree and routing).

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Reset
     - Clears
     - Leaves
   * - ``rst_dfi_n`` or ``rst_ctl_n`` (channel reset, every channel)
     - all of each partition in both clocks, including its counters, and in
       each retry unit the sequencer, SRAM control and event register
     - register block, error log, WLAT, phase, SRAM contents
   * - ``rst_reg_n`` (register reset)
     - register block, error log, sticky status bits
     - WLAT, channels, phase
   * - all three together (full reset)
     - all of the above, WLAT to ``WLAT_RESET``, and the phase load at release
     - SRAM contents

The channel reset is the OR of the channel's ``clk_dfi`` and ``clk_ctl``
resets and drives the flops of both clocks, so a transfer between
``clk_ctl`` and ``clk_dfi`` is either complete before it or cleared on both
sides. WLAT is cleared only by a full reset, because a change of L under open
writes would lose flags. What the ports do during and after each reset is given
in the interface specification, section Resets at the ports.

Minimum lengths
~~~~~~~~~~~~~~~

Every flop in a reset's scope clears at the same edge, and the partition clock
gates pass that edge because their enable contains the reset. One edge of the
slowest clock in scope is therefore enough. An asynchronous pin edge can be seen
one cycle of the synchroniser's clock late, at assertion and at release alike,
so the internal reset can be one such cycle shorter than the pin. The minimum
lengths keep a factor of at least four over that need.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 18 20

   * - Pin
     - Slowest clock in scope
     - Need at the pin
     - Minimum
     - Margin
   * - ``rst_dfi_n``
     - ``clk_ctl``
     - 3 clk_dfi cycles
     - 16 clk_dfi cycles
     - 5.3
   * - ``rst_ctl_n``
     - ``clk_ctl``
     - 4 clk_dfi cycles
     - 16 clk_dfi cycles
     - 4
   * - ``rst_reg_n``
     - ``clk_reg``
     - 8 clk_dfi cycles
     - 32 clk_dfi cycles
     - 4
   * - full reset
     - ``clk_reg``
     - 8 clk_dfi cycles
     - 32 clk_dfi cycles, all three
     - 4

The release order of a full reset is given in the integration notes, section
Resets.

Floorplan
---------

The die is 475.200 x 237.600 um, a 2:1 rectangle. The eight partitions stand
side by side along the south edge in channel order from west to east, each
under the PHY byte slice of its channel. A strip of standard-cell rows, 2.16 um
tall, runs along the south core edge under the partitions and holds the PHY
port buffers, each straight under the partition pin that its net reaches. The
partitions stand on the strip, so their DFI pins lie 2.16 um above the south
core edge instead of on it. The strip is needed because every top port has a
buffer. In the top's first placement the PHY port buffers stood at the feet of
the channels, and the PHY nets detoured along the south margin and overflowed
global routing (run record lecc_top: first placement).

The partition origins snap to 0.432 um, the step that keeps the partition's
M3 and M5 tracks and its sites on the top's, so the channels between
partitions are 7.776 and 8.208 um wide alternately, against the limit of
10 um. The row of partitions leaves a west end of about 33 um and an east end
of about 4 um.

The north band, 49.68 um tall, holds the 24 SRAMs in eight groups of three,
each group upright above its own partition, and the clock root at the centre.
Each group reads from west to east: the SRAM of data bits 0 to 63 (mirrored),
the sideband and address SRAM, and the SRAM of data bits 64 to 127. Each data
SRAM faces the half of the partition's north-edge retry pins that it serves.
The controller port buffers stand in the rows over the SRAM groups, each under
its die pin. An SRAM is 8.36 x 33.6 um, so a group is 25.1 um wide, and the
SRAMs hang under the controller buffer rows and leave the lower part of the
band to the retry buses.

Over an SRAM only M6 runs east to west, because the SRAM blocks M1 to M4, so
the band's capacity along its length lies mostly under the SRAMs. With a band
of 41.04 um, about 800 nets crossed the band at its centre, where the register
block meets the retry units of all eight channels, and global route overflowed
there on M2, M4 and M6 (run record lecc_top: first routing pass). The band of
49.68 um leaves about 15 um of every layer under the SRAMs.

The register block and the error log are placed by the placer near the centre
of the band rather than at its west end, and only the register port's 85 nets
run along the band to the west edge. Held at the west end, the register block
drew the event, counter and L buses of all eight retry units along the band,
and the top's second placement ended with clk_reg at -89 ps and 348,921 gcells
of global-route overflow (run record lecc_top: port buffer strip, SRAM order,
register port and scan).

Partition and die size
~~~~~~~~~~~~~~~~~~~~~~

A partition's area is its cell area from synthesis, with every flop counted as
its scan flop, at 58% utilization. The die's height is the port buffer strip,
the partition, a band of at least 48 um and two core margins of 2.16 um,
rounded up to 2.16 um, the common step of the rows and the M2 to M7 tracks. The
die is twice as wide as it is tall, and the width that the partitions and
channels leave goes to the two ends. With channels of about 8 um and about
22 um for the ends and margins, a partition of width w gives a 2:1 die at a
height of about 4w - 9 um.

.. list-table::
   :header-rows: 1
   :widths: 24 18 30 28

   * - Quantity
     - Planning estimate
     - Value
     - Run
   * - partition cells
     - 26,000
     - 25,980 with clock gates
     - trial synthesis at depth 44 (see Window depth)
   * - partition cell area
     - 3,500 um2
     - 4,082 um2
     - the third placement of lecc_chan
   * - partition outline
     - 41 x 147 um
     - 47.520 x 181.440 um, 57.2% utilization at the start of placement
     - the third placement of lecc_chan
   * - top cells, own logic
     - 15,500
     - 12,821 at synthesis
     - run record lecc_top: depth-44 partition and the register block
       placed with the rest
   * - die outline
     - 400 x 200 um
     - 475.200 x 237.600 um
     - run record lecc_top: second routing pass

The kit's flops have no enable, so synthesis maps register enables to clock
gates (Yosys ``clockgate``). Without them the depth-64 partition came to 45,728
cells (run record lecc_chan: first synthesis and placement). The top's own
logic holds only the retry units, the register block with the log, the reset
synchronisers and the clock root. It stays below the planned 15,500 cells,
which was an estimate, and nothing is added to reach that figure.

Placement results
~~~~~~~~~~~~~~~~~

Setup slack is the worst at the slow corner, with placement parasitics and
ideal clocks, because no clock tree has been built on these placements.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - ``lecc_chan``
     - ``lecc_top``
   * - setup WNS, clk_dfi
     - +122.9 ps
     - +199.1 ps
   * - setup WNS, clk_ctl
     - +177.0 ps
     - +192.8 ps
   * - setup WNS, clk_reg
     -
     - -5.4 ps
   * - SLVT cells
     - 5.7%
     - 8.6% of those placed
   * - global-route overflow
     - not run
     - 1,671, of which 1,245 in the band
   * - run
     - the third placement of lecc_chan
     - run record lecc_top: depth-44 partition and the register block placed
       with the rest

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 56

   * - Level
     - Edge
     - Layer
     - Pins
   * - ``lecc_chan``
     - north
     - M5
     - controller ports, 578
   * - ``lecc_chan``
     - north, under its SRAM group
     - M3
     - retry buses, 384
   * - ``lecc_chan``
     - north, centre
     - M5
     - ``clk_dfi``, ``clk_ctl``
   * - ``lecc_chan``
     - west and east, upper part
     - M4
     - sequencer handshake, counters, events, WLAT, resets, scan
   * - ``lecc_chan``
     - south
     - M5
     - DFI ports and the write-error flag, 307
   * - ``lecc_top``
     - north
     - M5 and M7
     - controller ports, 4,864, and ``rst_ctl_n``
   * - ``lecc_top``
     - south
     - M5
     - DFI ports, ``clk_dfi`` (over the channel between ``u_chan3`` and
       ``u_chan4``), ``rst_dfi_n``
   * - ``lecc_top``
     - west
     - M4
     - register port, ``rst_reg_n``, ``clk_scan``, scan ports

A partition's north edge has 27.8 tracks per um on M3 (36 nm pitch) and 20.8
on M5 (48 nm pitch), about 1,320 and 990 at the width of 47.52 um. The 578
controller pins therefore need a pitch below two M5 tracks. The die's 4,865
north pins exceed the 4,770 two-track places of M5 over 457.9 um, so they use
M5 and M7. The retry buses stay off the side edges, because about 400 nets per
partition would fill the channels.

Partitions route on M1 to M6 with their supply pins on M6. The top routes up to
M7 and joins the partitions' M6 supply pins and the SRAMs from M7 straps.

Power
-----

The static IR-drop limit of 3% per rail is shared out as 1.5% at the top and
1.5% inside a partition, because the drops of the two levels add. Supply
enters from the SoC grid at feed points on M7, which are given to sign-off as
power sources.

Each SRAM is counted at 1.5 mW at full rate, 36 mW for the 24, whatever the
workload. The top's sign-off adds 1.5 mW to each SRAM instance as macro power
and reads a run-time copy of the kit's view, outside the repository, with its
internal energy and leakage set to zero (the kit's view gives about 5.9 mW at
full rate, 1.345 pJ per clock edge on two clock pins, plus leakage). Power and
IR figures that rest on this copy, which is a single typical view, are
estimates.

Scan
----

The design has full scan. Every flop except the reset synchronisers' and the
divider's two-bit phase counter is an ASAP7 ``SDFH*`` scan flop. The counter is
clocked at the root, 300 to 350 ps ahead of the balanced trees, so in a chain
its scan input would miss functional setup from any neighbour, and at a chain's
end it would put the scan port far off the port budget. In shift mode its
outputs only enable the divider gates, whose test enable overrides them. Chains are stitched by location inside each level,
four per partition and four of the top's own, with lock-up latches where a
chain crosses from one clock branch to another. The top connects each
partition's chains to its own ``scan_in`` and ``scan_out`` pins, 36 in all.
Shift runs on ``clk_scan`` at 100 MHz through the root mux and the test enable
of every clock gate. The modes are ``func`` and ``shift``.

Protocol models
---------------

The ordering and replay rules above are checked with two Rumur models, run by
``make model`` (``protocol/run.sh``) outside CI. The message model covers write
issue, flag decision, replay request, replay, read check, grant and
retirement, at three entries, two addresses and two reads, where a message
that a state does not expect is an error. The pipeline model covers the
tracker and sequencer cycle by cycle, with their tables and only the stalls and
bypasses stated here, at four entries (three SRAM slots and one overflow
entry). Both check ownership, data (no granted read sees a flagged write's data
before its replay has left), order and deadlock. Each counterexample becomes a
testbench case.

The script also runs five copies of the models, each with one rule broken, and
passes only if each fails with the expected error. The results below are from
one run of ``protocol/run.sh``, which took 52 s in all.

.. list-table::
   :header-rows: 1
   :widths: 40 20 12 28

   * - Model
     - States
     - Time
     - Result
   * - message model
     - 1,343,184
     - 17 s
     - pass
   * - pipeline model, L = 3
     - 105,669
     - 4 s
     - pass
   * - pipeline model, L = 4
     - 151,605
     - 5 s
     - pass
   * - retry slot shared by two entries, in each model
     -
     -
     - caught (ownership)
   * - controller ignores its read duty, message model
     -
     -
     - caught (read data)
   * - entries keep their first flag deadline after a round, pipeline model
     -
     -
     - caught (order)
   * - ``seq_drained`` before ``ctl_req_ready`` has fallen, pipeline model
       at L = 4
     -
     -
     - caught (departure order)

The message model leaves out all timing: the clock ratio, L, P, staging and the
SRAM write latency. The pipeline model leaves out ring sizes other than four
entries, values of L other than 3 and 4, the wrap of the departure times,
resets and changes of WLAT, the read data path and ``READ_OUTSTANDING``, and
flags on clean bursts, and it carries data as abstract tokens.

Window depth
------------

``WINDOW_DEPTH`` sets the partition size and the largest flag latency L, which
is ``2*WINDOW_DEPTH``. Any depth from 32 to 64 is allowed, and the one chosen is
the depth whose partition comes nearest the planned 26,000 cells. The
requirements plan for an error-report latency of 120 ns, which is depth 64, and
accept 60 ns, which is depth 32. Trial syntheses of the partition were run at
six depths with clock gates (ORFS with the LVT, RVT and SLVT libraries and Yosys
``clockgate``).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Depth
     - Cells
     - Largest L
   * - 32
     - 24,785
     - 64 cycles, 60 ns
   * - 40
     - 25,373
     - 80 cycles, 75 ns
   * - 44
     - 25,980
     - 88 cycles, 82.5 ns
   * - 48
     - 26,403
     - 96 cycles, 90 ns
   * - 56
     - 27,223
     - 112 cycles, 105 ns
   * - 64
     - 28,199
     - 128 cycles, 120 ns

Depth 44 comes nearest, so ``WINDOW_DEPTH`` is 44 and L runs from 8 to 88
clk_dfi cycles. Both ends of the allowed range are simulated by ``make
depths``. It runs ``tests/depth.sh``, which builds a run-time copy of the
package at ``WINDOW_DEPTH`` 32 and then 64 and runs ``test=replay_full`` at
L = 64 and L = 128, the largest L of each. The package in ``rtl/`` is left at
44.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - link-ECC check matrix
     - the project's own table is used, because the device standard's table
       is not available. It is replaced when the standard's table is typed
       into the generator.
   * - CRC bit order
     - the polynomial is the standard's, but the bit order above has not been
       checked against the device standard, for the same reason.
   * - congestion of the top
     - the global route of the placed top still overflows (see Placement
       results), so the band and channels are not yet free of overflow.
