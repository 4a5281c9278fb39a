Alkanet-LECC design review
==========================

The plan was reviewed before design work against the requirements, and a
second review of the plan followed. Rows DR-1 to DR-10 come from the first and
rows SR-1 to SR-6 from the second. Row PM-1 is a hazard that the pipeline
model found in the design. Rows CR-1 to CR-10 come from a review of the
redesigned clock distribution, made against the requirements and the
specification alone. Each failing case is stated against the plan or the
design as it stood, and each fix is the one now in the specification. Checks
marked not yet run are planned and have no result, and a check marked open
has been run and does not yet pass.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Under full-rate writes at L = 128, the burst 64 places younger rewrote
       a slot before the older burst's flag was decided, so a replay could
       send the wrong data and a read could be granted too early.
     - serious
     - An entry retires only after its flag decision at L + P. The entry is
       the retry slot, so its rows are rewritten only after it retires, and
       eight extra entries keep full-rate writes from waiting.
     - pipeline model, test=replay_full (largest L under full-rate writes,
       depth 44), make depths (the same at depths 32 and 64)
   * - DR-2
     - A read of the address of a write accepted one cycle earlier was
       accepted before the compare finished, and no port stopped the
       controller from issuing it.
     - serious
     - Reads are accepted at once and released by a registered read grant in
       request order.
     - test=raw, test=workload
   * - DR-3
     - A replayed burst reached the DFI with no write command, because the
       controller issues every command.
     - serious
     - A replay request channel per channel. The data follows at the normal
       write latency, after the accepted writes have departed.
     - test=replay, message model
   * - DR-4
     - A clk_dfi reset alone held the phase counter, so the divided clocks
       stopped or ran fast under live traffic, and after release the phase
       could be one clk_dfi cycle off the controller's.
     - serious
     - The phase counter is never held and is loaded only at the timed
       release of a full reset. A reset of one domain keeps the phase, and a
       full reset follows scan shift.
     - test=reset_alone, test=reset_min, test=shift
   * - DR-5
     - About 400 retry nets per partition came down into the 8 um channels,
       beyond their free tracks, and side pins on M4 could not be reached
       from M7.
     - serious
     - Both retry buses are on the partition's north edge on M3, under its
       own SRAM group.
     - top global route after the clock tree (make top-route): no overflow
       with the 48 um band (run record lecc_top: route 3); 916 with the
       41 um band (lecc_top: first routing pass)
   * - DR-6
     - The top's SRAM and sequencer clocks arrived about 155 ps before the
       partition registers that share the retry buses with them, against the
       100 ps skew limit.
     - serious
     - The top's sinks are balanced to the partitions' mean register arrival,
       from their timing views, within 50 ps.
     - top clock arrivals across the hierarchy (make own-checks): missed in
       release 1.5's whole run of f40a5c9 and 7ca1a73, the top's registers
       up to 54.4 ps from the partitions' mean at the slow corner, listed in
       signoff/pending
   * - DR-7
     - A clean burst from a device that uses the standard's check matrix
       gives a non-zero syndrome under any other matrix, so good data is
       altered or called uncorrectable.
     - serious
     - One generated table is read by the RTL, the reference model and the
       testbench. The specification states it and lists it as open, and the
       integration notes say so.
     - test=ecc, open item
   * - DR-8
     - The controller pins of a partition did not fit the two-track places
       of M5 on its north edge, nor the die's 4,865 north pins the 4,166
       places of M5.
     - minor
     - Partition controller pins at one-track pitch, retry pins on M3, and
       die pins on M5 and M7.
     - floorplan check in CI
   * - DR-9
     - The kit's SRAM view draws about 5.9 mW at full rate, four times the
       1.5 mW that the IR budget assumes.
     - minor
     - The top's sign-off adds 1.5 mW to each SRAM as macro power and reads
       a run-time copy of the view with no power of its own. Power and IR
       figures that rest on it are marked as estimates.
     - top sign-off power and IR drop of release 1.5: 125.92 mW, drop
       0.89% (VDD) and 0.76% (VSS), estimates (whole run of f40a5c9 and
       7ca1a73)
   * - DR-10
     - A corrected read error reached the log with no address, because the
       read path carries none.
     - minor
     - A FIFO of outstanding read addresses in the partition, popped in DFI
       return order.
     - test=ecc, test=registers
   * - SR-1
     - With about 68 live entries for 64 slots, writes drained after a flag
       overwrote the flagged burst's slot before its replay.
     - serious
     - Rows are held per tracker entry, the eight extra entries in partition
       flops, so an entry's rows are reused only after it retires.
     - pipeline model, test=replay_full, make depths
   * - SR-2
     - A younger unflagged write to the flagged address retired while its
       replay waited for the controller, so a held read returned the older
       value that the round had just written again.
     - serious
     - Every entry of a round waits for its replay and its new flag decision
       before it retires.
     - pipeline model, message model, test=replay_late
   * - SR-3
     - For W1(A), R(A), W2(A), the held read was either released onto W2's
       unchecked data or held indefinitely by repeated writes to A.
     - serious
     - Reads are compared with older writes only. The controller holds W2
       until R is granted and issues R first.
     - message model, test=raw
   * - SR-4
     - An asynchronously asserted reset reached synchronous-reset flops at
       different edges beside a live domain that reads them.
     - serious
     - Each reset is asserted and released through its synchroniser, and the
       internal reset is timed to every flop.
     - test=reset_alone, test=reset_min, partition timing at placement
       (reset inputs timed), top timing not yet run
   * - SR-5
     - A channel's closed clock gates kept the synchronous reset from its
       flops when the channel was idle or powered up looking idle.
     - serious
     - The reset inputs force both partition gates open, through an enable
       term taken straight from the reset inputs.
     - test=reset_min, test=shift
   * - SR-6
     - A register reset alone returned L to its reset value under open
       writes, so flags were checked at the wrong departure and lost.
     - serious
     - WLAT is cleared only by a full reset and changes only while every
       tracker is empty and every sequencer idle.
     - test=reset_alone, test=reset_min, test=registers
   * - PM-1
     - After a flag decision, a write accepted on a ``ctl_req_ready`` still
       high from the last clk_ctl edge departed after the round had started,
       out of issue order, when ``seq_drained`` had been reported before
       ready fell. It shows only when L + P + 3 is odd.
     - serious
     - ``seq_drained`` is registered and true only once ``ctl_req_ready`` has
       fallen because of the hold and the write pipe and row writes are
       clear. Every round, a restarted one too, starts only after it.
     - pipeline model, test=flags
   * - CR-1
     - The divider's phase counter is clocked at the root, about 350 ps ahead
       of every balanced ``clk_dfi`` sink, so the phase-load path from the
       reset registers and the counter's scan neighbours cross that skew.
     - high
     - No change to the structure: the counter's outputs enable the divider
       gates at the root and must meet their gating check there. The counter
       is part of the clock root and outside the skew figures, its paths are
       timed in both modes, and it stays out of the scan chains like the reset
       synchronisers. In mid-chain behind a lock-up latch its scan input
       missed functional setup by 225 ps, and at a chain's end it put the scan
       port 0.5 ns off the port budget.
     - sign-off slack in func and shift, ``make scan-flush``
   * - CR-2
     - The trees are balanced on means, while the 80 ps and 100 ps targets
       bound extremes, so two branches with equal means and wide spreads, or
       a top tree at the edge of its 50 ps window, pass the balance and miss
       the target.
     - high
     - The skew figures take the late arrival at every sink at the slow and
       the fast corner (within each partition, across the hierarchy, the top's
       registers and SRAMs against the partitions' mean, crossing flops), and
       a miss stands in the open items.
     - ``make own-checks`` on the final databases
   * - CR-3
     - The top has no port for ``clk_ctl``, ``clk_reg`` or the phase, so the
       SoC cannot tell which ``clk_dfi`` edge is a ``clk_ctl`` edge, and the
       top's timing view carries no arc at the ``ctl_`` and ``reg_`` ports.
     - high
     - The phase is fixed by the full reset, which the SoC sequences (the
       Divider section and the integration notes give the edges), and the
       top's constraints time those ports against the divided clocks at their
       mean arrival. The top's timing view is written with the divided clocks
       deleted, so those ports get arcs related to ``clk_dfi``, and the
       integration notes give the SoC's multicycles and their reason. The
       arcs leave out the derates, like every arc of the view.
     - ``make alignment`` on the final netlists, hand-off read-back (input
       constraints and model arcs of ``lecc_top``)
   * - CR-4
     - If the tracker allocated at the request's clk_ctl edge on clk_dfi
       flops, the first write to an idle channel would meet a closed
       ``clk_dfi`` gate.
     - high, if so
     - Not a fault: the request opens the ``clk_ctl`` gate at the edge that
       accepts it, and the ``clk_dfi`` gate opens from W0's valid before any
       ``clk_dfi`` stage of the write path or the tracker takes the burst.
     - every bench test starts from idle channels with closed gates
       (test=workload, test=reset_min)
   * - CR-5
     - The budget table mixed means with the cap, which binds the latest
       sink, and had no row for the top's own sinks or the delay stages.
     - medium
     - The segment check splits the insertion at the latest sink of each
       clock at both corners, and the budget table gives worst-sink figures.
     - ``make own-checks`` (segment check)
   * - CR-6
     - Partition ports are budgeted at the partition's mean arrival, so the
       top's window of 50 ps and its spread fall on the top's hold repair in
       the band.
     - medium
     - No change: the top repairs hold at both corners after the tree and
       after global route, and flat timing times every boundary path.
     - sign-off slack of the top, ``make own-checks`` (flat timing)
   * - CR-7
     - The balance is made at the slow corner only, and the top's delay
       cells shrink faster than the trunk's wire toward the fast corner.
     - medium
     - The skew and hold figures are read at both corners.
     - ``make own-checks`` at the slow and fast corners, sign-off slack
   * - CR-8
     - The specification did not state the 60 ps clock slew limit, the slew
       step ran once, and the ``clk_scan`` leg from the west pin to the root
       mux was not designed.
     - medium
     - The limit is stated. Each level reports the clock drivers still over
       its slew target after the copies, and sign-off reads the slew at every
       clock pin in both modes.
     - sign-off clocks (slew in func and shift)
   * - CR-9
     - A leaf gate copied from a synthesis gate with its test enable tied low
       would stop shift for its flops, and a gate whose enable left out a
       flop's synchronous reset would keep the reset from it.
     - medium
     - Every input of the synthesis gate, the test enable too, is copied to
       each leaf gate. The gates' enables come from synthesis, whose netlist
       is proven equal to the RTL with the gates in it.
     - sign-off equiv and gate-level runs, ``make scan-flush`` on the final
       netlists
   * - CR-10
     - The Divider section placed the root at the band's centre, the clock
       pins' layers were not given, and the divided clocks' waveforms were not
       stated.
     - low
     - Corrected in the specification.
     - the specification's Divider, Distribution and Pins and layers sections
