Alkanet-LECC interface
======================

``lecc_top`` has one controller port and one PHY port per channel, one register
port, and the clock, reset and test pins. Channel c occupies bits
``[c*W +: W]`` of each per-channel bus, where W is the width per channel.
Controller ports are on ``clk_ctl``, PHY ports on ``clk_dfi`` and register
ports on ``clk_reg``. Every output is driven from a register.

Edges are rising edges. Cycle accounting is in clk_dfi edges, and every
``clk_ctl`` and ``clk_reg`` edge is also a clk_dfi edge. A transfer on a
valid/ready pair happens at a clock edge where both are high. The burst and
sideband formats and the link codes are given in the specification, section
Burst format and link codes.

Ports
-----

Controller
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``ctl_req_valid``
     - in
     - 1
     - request valid
   * - ``ctl_req_ready``
     - out
     - 1
     - request accepted at this edge when valid is high
   * - ``ctl_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``ctl_req_addr``
     - in
     - 28
     - burst address
   * - ``ctl_req_wdata``
     - in
     - 256
     - write data, ignored for a read
   * - ``ctl_req_wmask``
     - in
     - 32
     - write mask, bit ``2*beat + lane``, 1 when the byte is written
   * - ``ctl_rd_grant``
     - out
     - 1
     - one-cycle pulse, the oldest ungranted read may be issued
   * - ``ctl_rsp_valid``
     - out
     - 1
     - one-cycle pulse, read data valid
   * - ``ctl_rsp_rdata``
     - out
     - 256
     - corrected read data
   * - ``ctl_rsp_err``
     - out
     - 1
     - 1 when a lane of the burst was uncorrectable
   * - ``ctl_rpl_valid``
     - out
     - 1
     - replay request valid
   * - ``ctl_rpl_ready``
     - in
     - 1
     - controller accepts the replay request
   * - ``ctl_rpl_addr``
     - out
     - 28
     - address of the replayed burst

PHY
~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``dfi_wr_valid``
     - out
     - 1
     - write word valid, two consecutive cycles per burst
   * - ``dfi_wr_data``
     - out
     - 128
     - write word
   * - ``dfi_wr_side``
     - out
     - 32
     - write sideband (mask, ECC check bits, CRC)
   * - ``dfi_rd_valid``
     - in
     - 1
     - read word valid, two consecutive cycles per burst
   * - ``dfi_rd_data``
     - in
     - 128
     - read word
   * - ``dfi_rd_check``
     - in
     - 16
     - ECC check bits, valid with word 0 and ignored with word 1
   * - ``dfi_wr_err``
     - in
     - 1
     - write-link error flag

Register
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - one-cycle request pulse
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - one-cycle acknowledge pulse
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``, 0 for a write

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_dfi``
     - in
     - 1
     - PHY clock, 1066.7 MHz
   * - ``clk_scan``
     - in
     - 1
     - scan shift clock, 100 MHz
   * - ``rst_dfi_n``
     - in
     - 1
     - ``clk_dfi`` domain reset, active low
   * - ``rst_ctl_n``
     - in
     - 1
     - ``clk_ctl`` domain reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - ``clk_reg`` domain reset, active low
   * - ``scan_mode``
     - in
     - 1
     - selects ``clk_scan`` and bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 36
     - chain inputs, bits 4c+3 to 4c for partition c, 35 to 32 for the top
   * - ``scan_out``
     - out
     - 36
     - chain outputs, same order
   * - ``clk_phase``
     - out
     - 2
     - phase of the divided clocks, on ``clk_dfi``

``clk_phase`` is launched at every clk_dfi edge. Bit 0 is high in each clk_dfi
cycle that ends on a rising edge of ``clk_ctl``, and bit 1 in each that ends on
a rising edge of ``clk_reg``, so bit 1 is high only with bit 0. Both bits
follow the divider through every reset, from the cycle after a phase load on.
The SoC samples them on ``clk_dfi`` and runs its own ``clk_ctl`` and
``clk_reg`` on the edges that they mark. In shift mode the two registers are
part of a scan chain.

Handshakes
----------

Write request
~~~~~~~~~~~~~

A request is held unchanged from the cycle in which ``ctl_req_valid`` rises
until it is accepted. ``ctl_req_ready`` does not depend on
``ctl_req_valid``. It is set at every clk_ctl edge, and it is low for the
following cycle only while the channel is in reset, while a replay is pending,
or when the tracker ring or the read queue will have no free place after that
edge. A read granted at that edge still counts as queued. A replay is pending
when ready is set at a clk_ctl edge from D+2, the second clk_dfi edge after the
flag decision D, up to a+2, where a accepts the last replay of a round that no
recorded flag follows. Ready set at D or D+1 is still high, and a write
accepted on it departs before the round and is replayed in it, in order.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - clk_dfi edge
     - Ports
     - Event
   * - c
     - ``ctl_req_*``
     - write accepted
   * - c+3
     - ``dfi_wr_valid``, ``dfi_wr_data``, ``dfi_wr_side``
     - word 0 launched
   * - c+4
     - same
     - word 1 launched
   * - c+3+L
     - ``dfi_wr_err``
     - flag sampled for this burst

The controller issues the write command so that the device takes the data
launched at c+3 and c+4. The PHY drives ``dfi_wr_err`` high in the cycle that
ends at c+3+L to report an error on this burst. The flag is ignored at every
edge that follows no departure by exactly L. The flag decision is taken at
D = c+5+L, two clk_dfi edges after the sample.

Read request, grant and response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - clk_dfi edge
     - Ports
     - Event
   * - c
     - ``ctl_req_*``
     - read accepted
   * - c+1
     -
     - compared with every older write in the tracker
   * - c+2 or later
     - ``ctl_rd_grant``
     - grant launched, high for one clk_ctl cycle
   * - d, d+1
     - ``dfi_rd_*``
     - word 0 with its check bits, then word 1, sampled
   * - d+4 or d+5
     - ``ctl_rsp_*``
     - response launched at the first clk_ctl edge after d+3, high for one
       clk_ctl cycle

Each grant releases the oldest ungranted read, so grants come in request order,
at most one per clk_ctl cycle. A read is not granted while an older write to the
same address is in the tracker. After the grant the controller issues the read
command. The PHY returns one burst for each granted read, in grant order, and
responses follow in the same order. ``ctl_rsp_valid`` has no ready, so the
controller takes every response. ``ctl_rsp_rdata`` and ``ctl_rsp_err`` hold
their last values between responses. Read bursts may follow each other every
two clk_dfi cycles. The controller keeps at most 32 granted reads whose data
has not returned, and the block does not check this.

Replay request
~~~~~~~~~~~~~~

A replay round sends a request for each replayed burst in order.
``ctl_rpl_valid`` is raised with ``ctl_rpl_addr`` and stays high, with the
address unchanged, until the controller raises ``ctl_rpl_ready``. At most one
replay request is outstanding per channel. The round's first
``ctl_rpl_valid`` rises 17, 18 or 19 clk_dfi edges after the flag decision, or
18 edges after the acceptance of the previous round's last replay when the
round follows a flag recorded during that round. While ``ctl_rpl_valid`` is low,
``ctl_rpl_addr`` holds the address of the last replay request. It has no reset,
so it is undefined until the first replay request after power-up.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - clk_dfi edge
     - Ports
     - Event
   * - a
     - ``ctl_rpl_*``
     - replay request accepted
   * - a+3
     - ``dfi_wr_*``
     - word 0 of the replayed burst launched
   * - a+4
     - same
     - word 1 launched
   * - a+3+L
     - ``dfi_wr_err``
     - flag sampled for the replayed burst

The controller issues a write command for the replay exactly as for a write
request accepted at edge a. The DFI words, data and sideband, are those of the
original burst. ``ctl_rpl_ready`` may stay low for any time, and the round
waits. The controller must not make a replay's acceptance wait for
``ctl_req_ready`` or for a read grant, because held reads can be waiting for
the round to end.

Register access
~~~~~~~~~~~~~~~

``reg_req`` is high for one clk_reg cycle with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and is sampled at clk_reg edge s. ``reg_ack`` is launched at
edge s+1, two cycles after the request cycle, for one clk_reg cycle, with
``reg_rdata``. A write takes effect at edge s+1, and a read returns the state
as it stands at edge s+1, before any update made at that edge, except for the
counters (see Counters). The next
``reg_req`` comes no earlier than the cycle after ``reg_ack``. Every request
is acknowledged, except while the register domain is in reset.

Registers
---------

Registers are 32 bits at byte addresses. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x4C454343
   * - 0x0004
     - WLAT
     - RW
     - [7:0] flag latency L in clk_dfi cycles, 88 after a full reset
   * - 0x0008
     - STATUS
     - RO, W1C
     - [0] wlat_refused (W1C), [1] log_lost (W1C), [8+c] busy of channel c
       (RO)
   * - 0x000C
     - LOG_COUNT
     - RO
     - [4:0] entries in the log, 0 to 16
   * - 0x0010
     - LOG_INFO
     - RO
     - head entry, [31] valid, [25:24] class, [18:16] channel, [6:0] tracker
       entry (0 for a read)
   * - 0x0014
     - LOG_ADDR
     - RO
     - [27:0] head entry's burst address
   * - 0x0018
     - LOG_POP
     - WO
     - any write removes the head entry, reads 0
   * - 0x0100 + 8c
     - CNT_CE(c)
     - RO, write clears
     - corrected lanes of channel c, [15:0] lane 0, [31:16] lane 1
   * - 0x0104 + 8c
     - CNT_UE(c)
     - RO, write clears
     - uncorrectable lanes of channel c, [15:0] lane 0, [31:16] lane 1
   * - any other
     -
     -
     - reads 0, writes ignored, acknowledged

Log classes are 1 for a read with a corrected lane and none uncorrectable, 2
for a read with an uncorrectable lane, and 3 for a write error (the first burst
of a replay round). LOG_INFO and LOG_ADDR read 0 when the log is empty, and
LOG_POP then has no effect. Writes to RO registers and RO fields are ignored.

Counters
~~~~~~~~

Each counter counts lanes, one per lane and burst, and saturates at 0xFFFF.
A counter read returns the count at the clk_reg edge that samples ``reg_req``,
so every increment at an earlier clk_dfi edge is included and none at that edge
or later. A write to CNT_CE(c) or CNT_UE(c) clears all four counters of
channel c at the second clk_dfi edge after the edge that samples the request.
An increment at that edge is counted after the clear, so each counter that
steps at that edge holds 1 after it and the others hold 0.

Busy and WLAT
~~~~~~~~~~~~~

Busy bit c is set at the clk_dfi edge after channel c accepts a write, and
cleared at the clk_dfi edge after its tracker has retired every write. A WLAT
write is taken when, at the edge that raises its ``reg_ack``, every busy bit is
clear, every sequencer is idle, and write data [7:0] lies from 8 to
``2*WINDOW_DEPTH`` (88). The new L applies to every write accepted at that edge
or later. Otherwise the write is ignored and STATUS[0] is set. WLAT is cleared
only by a full reset.

Error log
~~~~~~~~~

Each channel has an event register that holds one event. It takes the read
error events of its partition and the write error of each replay round. The log
takes at most one event per clk_reg cycle, round robin over the channels, and
keeps the events in the order taken. After a register reset, channel 0 comes
first. A read event enters at d+5, and a round's write error at the edge that
raises the round's first ``ctl_rpl_valid`` or one clk_dfi edge before it.

An event that enters its channel's event register at clk_dfi edge e is taken
into the log at the first clk_reg edge T at or after e+5, unless the round
robin takes another channel's event at T, in which case it waits for a later
clk_reg edge. The event register is free again 2 clk_dfi edges after the taking
edge, at T+2, so an event that arrives at T+1 finds it still full. An event
that refills the register at T+2 or T+3 is taken at T+8 at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - An event is dropped when
     - STATUS[1] is set at
   * - it finds its channel's event register full
     - the first clk_reg edge at least 2 clk_dfi edges after the drop (but
       see Resets at the ports for a channel reset)
   * - a read event and a write error of the same channel arrive at the same
       edge (the write error is kept)
     - the first clk_reg edge at least 2 clk_dfi edges after the drop (same)
   * - the log holds 16 entries when it is taken and no LOG_POP takes effect
       at that edge
     - the taking clk_reg edge

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Read of an address written by an older write that has not yet departed,
       or is inside its error window
     - The read is held, and every later read behind it, until every
       matching older write has retired. No grant is given while one is in
       the tracker.
   * - Read of an address whose write is in a replay round
     - The read is held until that write's replay has departed and its new
       flag decision was clean.
   * - Read of an address written by a younger write (W1(A), R(A), W2(A))
     - The read is compared with older writes only. The controller must not
       send W2 while R is ungranted, and must issue R before W2 once R is
       granted. The block does not check this, so the order of R and W2 at
       the device is then the controller's.
   * - Reads of addresses that match no write in the tracker
     - Granted in request order, one per clk_ctl cycle, at the earliest at
       the clk_ctl edge after acceptance.
   * - Flag for a burst that departed normally, no round pending
     - A round starts after the accepted writes have departed. It replays the
       flagged burst and every younger burst, in order.
   * - Flag on a burst younger than a flagged one, before or during the round
       that covers it
     - Ignored, because that burst is replayed in the round.
   * - Flag during a round, on a replayed burst
     - The first such flag is recorded. The current round completes, and a
       new round starts at the recorded burst.
   * - New write or read while a flag is pending or a round runs
     - Not accepted while a replay is pending (see Write request), because
       ``ctl_req_ready`` is low. A write accepted before ready fell, on a
       ready set at D or D+1 too, departs normally and is part of the round.
   * - Replay request and a read grant in the same cycle
     - Both are given. Reads whose addresses match no entry of the round keep
       being granted during the round.
   * - Counter read in the cycle of a counter update
     - The count as it stands at the edge that samples ``reg_req``, as
       given under Counters.
   * - Counter clear and counter update at one clk_dfi edge
     - The update is counted after the clear, as given under Counters.
   * - STATUS bit set and its W1C write at one edge
     - The bit stays set.
   * - Error event entering the log and LOG_POP at one edge
     - Both take effect.
   * - WLAT write and a write request in the same clk_reg cycle
     - The order is free. A request accepted at the edge that raises the WLAT
       write's ``reg_ack`` or later is checked with the new L. One accepted
       at an earlier clk_ctl edge and still in the tracker has set its busy
       bit in time to refuse the WLAT write.
   * - WLAT write while any channel is busy or a sequencer is not idle
     - Ignored, STATUS[0] set.
   * - Register access while the register domain is in reset
     - Not taken, no ``reg_ack``.
   * - Register access while the channels are in reset
     - Taken and acknowledged. Counters and busy bits read 0. The log and
       WLAT are unaffected.

Resets at the ports
-------------------

The scope and the minimum length of each reset are given in the
specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Reset
     - Ports while it is asserted
   * - channel reset (``rst_dfi_n`` or ``rst_ctl_n``)
     - ``ctl_req_ready``, ``ctl_rd_grant``, ``ctl_rsp_valid``,
       ``ctl_rpl_valid`` and ``dfi_wr_valid`` are low in every channel.
       ``dfi_rd_valid`` and ``dfi_wr_err`` are ignored from the edge at which
       the reset takes effect (at the latest the edge at which
       ``ctl_req_ready`` falls) until the release, and before that the PHY
       keeps to the read and flag rules
   * - register reset (``rst_reg_n``)
     - ``reg_req`` is ignored and ``reg_ack`` stays low

A channel reset discards every write in the tracker, every queued and
outstanding read, any replay round and each channel's event register. The log
keeps a clk_reg copy of each event register, which the channel reset does not
clear, so an event that its register held at a clk_reg edge before the reset
took effect can still be taken at the next clk_reg edge. A drop's setting of
STATUS[1] is discarded when the reset takes effect between the drop and 2
clk_dfi edges before the clk_reg edge that would set it. A burst
cut by the reset is not completed, and a raised ``ctl_rpl_valid`` falls without
acceptance. ``ctl_rsp_err`` is cleared and then holds 0 until the next
response. ``ctl_rsp_rdata`` has no reset, and it can take the data of a pending
response at the edge at which the reset takes effect. The controller and the
PHY must hold no read toward the block when the reset is released, because a
read burst that arrives after the release without a granted read is not
expected.

The table gives the edge at which ``ctl_req_ready`` falls and rises in each
channel, counting as edge 1 the first clk_dfi edge that samples the pin at its
new level. The channel resets pass three stages of their own clocks (see the
specification, section Resets), and ``ctl_req_ready`` changes at the next
clk_ctl edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - Falls at
     - Rises at
   * - ``rst_dfi_n`` alone
     - edge 4 or 5
     - edge 4 or 5
   * - ``rst_ctl_n`` alone
     - the fourth clk_ctl edge, edge 7 or 8
     - the fourth clk_ctl edge, edge 7 or 8
   * - ``rst_dfi_n`` and ``rst_ctl_n`` together
     - edge 4 or 5
     - edge 7 or 8
   * - full reset, all three released together
     - edge 4 or 5
     - edge 7 or 9

At the release of a full reset, clk_ctl rises at edges 1, 3, 5 and 7, or at
edges 2, 5, 7 and 9, because the phase load at edge 3 lengthens one clk_ctl
cycle in the second case. In every case ``ctl_req_ready`` is high at the latest
from the fourth clk_ctl edge after the later of ``rst_dfi_n`` and ``rst_ctl_n``
rises.

A full reset is released with ``rst_dfi_n`` first or with all three pins
together. The phase load takes ``rst_ctl_n`` and ``rst_reg_n`` through clk_dfi
synchronisers of its own (``u_sync_ctl_dfi`` and ``u_sync_reg_dfi`` in
``lecc_rst``), and it loads the phase only if both still show reset when the
clk_dfi reset is released. ``rst_ctl_n`` and ``rst_reg_n`` must therefore be
released no earlier than ``rst_dfi_n``. If either is released earlier, the
phase is not loaded and the divided clocks keep the phase they had.

A register reset clears the log and the sticky STATUS bits and leaves WLAT and
the channels as they are. While it is asserted the log takes no event, so
events wait in their channel's event register. An event that finds that
register full is dropped, and it sets STATUS[1] only if the clk_reg edge that
would set it (see Error log) falls after the register domain has left reset.

A ``reg_req`` sampled at the first or second clk_reg edge after ``rst_reg_n``
rises gets no ``reg_ack``, and one sampled at the fourth edge or later gets one.
At the third edge the outcome depends on the synchroniser.

Partition interface
-------------------

``lecc_chan`` is hardened once and placed eight times. It has the controller
ports ``ctl_req_*``, ``ctl_rd_grant`` and ``ctl_rsp_*`` and every PHY port of
one channel, with the names and widths above. The replay request channel
``ctl_rpl_*`` belongs to the top's sequencer. Its other ports connect to the
top.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_dfi``, ``clk_ctl``
     - in
     - 1
     - clocks from the top's divider, ``clk_scan`` in shift
   * - ``rst_dfi_n``, ``rst_ctl_n``
     - in
     - 1
     - channel resets from the channel's retry unit, active low, synchronous
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, stitched in the flow
   * - ``wlat``
     - in
     - 8
     - flag latency L from the retry unit's copy, static while the tracker is
       busy
   * - ``cnt_clear``
     - in
     - 1
     - one-cycle pulse, clears the four counters
   * - ``cnt_value``
     - out
     - 64
     - [15:0] corrected lane 0, [31:16] corrected lane 1, [47:32]
       uncorrectable lane 0, [63:48] uncorrectable lane 1
   * - ``busy``
     - out
     - 1
     - tracker not empty
   * - ``rb_wr_en``
     - out
     - 1
     - retry row write, taken by the top at the next clk_dfi edge
   * - ``rb_wr_row``
     - out
     - 7
     - row, 2 x entry + word
   * - ``rb_wr_data``
     - out
     - 188
     - row, [127:0] data, [159:128] sideband, [187:160] address
   * - ``rb_rd_data``
     - in
     - 188
     - row read from the retry buffer, same format
   * - ``seq_flag``
     - out
     - 1
     - pulse, a flag decision found an error
   * - ``seq_flag_entry``
     - out
     - 7
     - entry of that decision
   * - ``seq_drained``
     - out
     - 1
     - ``ctl_req_ready`` has fallen under ``seq_hold``, and no accepted write
       waits to depart or for its row write
   * - ``seq_tail``
     - out
     - 7
     - next entry to allocate, the end of a round
   * - ``seq_stage_addr``
     - out
     - 28
     - address of the staged burst
   * - ``seq_hold``
     - in
     - 1
     - level, accept no new request
   * - ``seq_round``
     - in
     - 1
     - pulse, start a round at ``seq_entry``
   * - ``seq_stage``
     - in
     - 1
     - pulse, stage entry ``seq_entry``
   * - ``seq_entry``
     - in
     - 7
     - entry for ``seq_round`` and ``seq_stage``
   * - ``seq_go``
     - in
     - 1
     - pulse, the controller accepted the replay request, the staged burst
       departs (see below)
   * - ``seq_idle``
     - in
     - 1
     - sequencer idle, for the channel clock gates
   * - ``ev_valid``
     - out
     - 1
     - pulse, a read burst had a corrected or uncorrectable lane
   * - ``ev_uncorrectable``
     - out
     - 1
     - 1 when a lane was uncorrectable
   * - ``ev_addr``
     - out
     - 28
     - the read's address

Every ``seq_*``, ``rb_*``, ``ev_*`` and ``cnt_*`` port and ``busy`` is on
``clk_dfi`` and registered at its source, except ``seq_go``. ``rb_wr_en`` is
high only for entries below ``WINDOW_DEPTH``, once for each word, with the DFI
output words.

A replay is staged before it is requested. Edges below are clk_dfi edges,
counted from the edge S that raises ``seq_stage`` in the retry unit.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - S
     - ``seq_stage`` rises with ``seq_entry`` = e, high over [S, S+1)
   * - S+1
     - the partition samples ``seq_stage`` (its edge s)
   * - S+2, S+3
     - the SRAMs are read at rows 2e and 2e+1
   * - S+3, S+4
     - the partition captures rows 2e and 2e+1 from ``rb_rd_data``, at s+2
       and s+3, and ``seq_stage_addr`` with row 2e
   * - S+6
     - the sequencer takes ``seq_stage_addr`` for the log and requests the
       replay, and ``ctl_rpl_valid`` rises with ``ctl_rpl_addr`` at the next
       clk_ctl edge

Entries at or above ``WINDOW_DEPTH`` are captured from the partition's own flops
at the same edges. ``seq_go`` is the AND of a clk_ctl register, set at the
edge a that accepts the replay request, and the clk_dfi phase bit, so it is
high for exactly the first clk_dfi cycle of the clk_ctl cycle that starts at a.
The partition samples it at a+1, and word 0 of the staged burst is in the DFI
output register at a+3, as for a write accepted at a.
