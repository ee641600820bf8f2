=======================
Liard-CSM Design Review
=======================

.. sectnum::
   :suffix: .


The architecture of Liard-CSM was reviewed before design work. Each finding
was shown with a concrete failing case, and the architecture was corrected
before any RTL was written. No requirement was eased. A second review of
the plan found six further cases, which were also fixed in the design. This
document keeps the result. The status column says whether the covering
test or run has been run; "passes" means that the named runs passed on the
RTL of the commit that last changed this table, and the unit benches are
those under tb/unit.


Architecture Review
===================

The findings of the architecture review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 24 18 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - APB transfer overlapping a core reset
     - ``rst_core_n`` falls just after a ``pclk`` edge during a partition
       write. The synchronized reset level reaches the APB side one or two
       edges late, a further transfer is accepted, the waiting one is never
       acknowledged, and after the reset the core sees the stale request
       and performs a write that was answered with an error.
     - high
     - A ``pclk``-side core-in-reset flag, set at once by ``rst_core_n``
       and released from the core's synchronized reset, clears the request
       and ends the waiting transfer with PSLVERR within 3 wait states. The
       core starts an access only on a request edge seen after its own
       reset.
     - core_reset run (reset in every APB phase, first access after the
       reset performed exactly once)
     - passes: core_reset run and the APB unit bench (core reset at 130 offsets per seed, 4 seeds)
   * - APB reset during a crossed transfer loses the next write
     - A read of partition 3 is crossed, ``presetn`` pulses, the
       acknowledge synchronizer resets to idle, a new write is accepted,
       and the core's late acknowledge of the old read completes the
       write, which is never performed.
     - high
     - The core's acknowledge is a busy level, and the APB side's copy
       resets to busy. The request fields are not cleared by ``presetn``,
       and a new transfer waits for the core to be idle.
     - apb_reset run (reset in mid-transfer to each region, then a write
       and a read-back in the first clock after it)
     - passes: apb_reset run and the APB unit bench
   * - Window energy wrong for good after a reset
     - Core reset clears the energy register but not the history SRAMs,
       so for 128 slots the update subtracts samples that were never
       added, leaving a permanent offset, and the four-state simulation
       keeps the energy unknown.
     - high
     - A fill counter, cleared by reset and by enable, makes unwritten
       samples read as zero, and detection stays off until 128 new samples
       are in.
     - core_reset run (strong signal, reset, weak signal, energy and
       detections against the model), four-state reset simulation
     - passes: core_reset run (energy and detections against the model) and the four-state reset simulation of both final netlists (project-checks-18)
   * - Colliding SSB timings dropped on every burst
     - Two synchronized sites give PSS peaks 2 to 3 samples apart. One
       cell holds the capture, the other is dropped on every burst because
       the timing relation is fixed, and a second cell with the same NID2
       is never detected.
     - high
     - Detections within 4 samples and of one hypothesis share the capture.
       Each SSB index keeps the latest timing, the timing span and the
       member peaks (NID2 and rank in the window) of its last capture that
       ran to its end, and a detection's turn is its distance behind that
       timing in cyclic timing order; a detection that was one of those
       peaks and lies within 4 samples of every timing of that capture has
       turn 0. A detection whose turn exceeds the priority of the gathering
       group or of the capture at its SSB index replaces that group or
       abandons that capture. Equal priorities never pre-empt. N timings that
       collide in every burst at one SSB index are captured in turn, each
       at least once in every N bursts, for any N and at every SSB index
       independently, a timing within 4 samples of a shared capture that
       it cannot join, or of two timings that cannot share one, included.
     - collisions run (cells 2 samples apart, a shared pair and a cell
       96 samples (50 us) later captured in turn over two rounds in one
       burst, two cells with the same NID2, three cells 9 samples apart
       over six bursts), turns run (two timings at each of 8 SSB indices
       over 4 bursts, three at each of 4 indices over 8 bursts), beside
       run (three timings at one index, 411, 414 and 418 on partition 0
       and 3154, 3158 and 3159 on partition 1, over 6 bursts), chain run
       (four timings at one index, 1234, 1237, 1240 and 1252 on partition
       0 and 3154, 3158, 3160 and 3170 on partition 1, over 8 bursts), SSS
       unit bench (pre-emption in each capture phase, 96-sample pair over
       three bursts, three and six timings at one index, two at each of 8
       indices, three at each of 4 indices, nine at one index in two
       windows over 18 bursts, three timings at one index with the outer
       two 5 to 8 samples apart in 18 scenes over 6 bursts, four timings
       whose first three form a chain in 32 scenes over 8 bursts)
     - passes: collisions, turns, beside and chain runs (top-signoff-21)
       and the SSS unit bench (15,985 checks). The chain run and the unit
       bench's chain scenes fail on the RTL of 3b1bd47, which gave turn 0
       to any timing within 4 samples of the served group
       (chain-tests-1); the beside run and scenes fail on the RTL of
       7d186fe (beside-tests-1); the turns run and the unit bench's scenes
       at several indices fail on the RTL of 72b4b46 (turns-tests-1). A
       served timing that moves by more than 4 samples between bursts
       counts as a new timing, a served peak that changes rank when
       another peak of its NID2 passes it is not known as served, and the
       14-bit timer's wrap is not simulated within one index.
   * - Cells sharing a capture get the same SS-RSRP
     - Cells at -80 and -90 dBm share a capture. RSRP taken as the power
       of the 127 SSS subcarriers is their sum, so the weaker cell reads
       10.4 dB high.
     - high
     - Each cell's SS-RSRP comes from its own SSS correlation, coherent
       over 16-subcarrier segments and summed in power. The members of a
       capture are searched strongest first, and each resolved cell's SSS
       is subtracted before the next is scored; without that, a cell
       10 dB below another of a different NID2 lost its NID1 to the
       stronger cell's cross-correlation.
     - collisions run (two cells 10 dB and 1 sample apart sharing a
       capture, RSRP equal to the model's integer SSS path); SSS unit bench
       (10, 6 and 3 dB pairs, RSRP within 0.1 dB of the model)
     - passes: collisions run and the SSS unit bench
   * - SSS not corrected for the detected frequency offset
     - Hypotheses are 7.5 kHz apart and a subcarrier is 15 kHz. A cell at
       +7.5 kHz loses 3.9 dB of SSS, and with 5 hypotheses a cell at
       +15 kHz lands one bin over and its NID1 cannot be resolved.
     - high
     - The capture is derotated by the detected hypothesis on the FFT's
       multiplier before the FFT, leaving at most 3.75 kHz.
     - hypotheses run (cells at each hypothesis centre and midway
       between hypotheses, resolved with the right PCI)
     - passes: hypotheses run (one hypothesis: cells at 0, +-3.75 and +-7.5 kHz) and the SSS unit bench at NUM_HYP 1 and 3
   * - Gain writes lost and loop state unset
     - Software writes G mid-burst and the close overwrites it. At
       power-up the loop runs on random SRAM contents and can send a gain
       word near 16. The single-port loop-state SRAM cannot serve the
       accesses of back-to-back bursts before the next open.
     - medium
     - Gain and parameters live in slice registers. Parameters and a
       preset go through shadow registers applied at a burst open. A loop
       enable per carrier, cleared by reset, holds the word at zero. The
       loop-state SRAM only receives records for software.
     - loop_params run (write mid-burst and in the clock of an update, a
       preset, the first update after enable)
     - passes: loop_params run and the loop unit bench
   * - Report words lost under backpressure
     - With a registered ready at both ends, the partition keeps sending
       for two clocks after the slice's FIFO fills, losing or repeating
       two words whenever the queue backs up.
     - medium
     - Credit flow control on the partition link and on every chain link.
     - queue_full run (queue filled by the cell drain of all four
       partitions, each holding more words on credits than the chain
       between it and the queue can take, every record once, in order
       per partition)
     - passes: queue_full run and the report unit bench
   * - Legal strobe bursts shorten the slot to 48 clocks
     - Strobes 3 clocks apart are legal, so 16 of them bring two decimated
       samples 48 clocks apart, and work planned for 60 clocks overruns.
     - medium
     - Every resource's work for one slot fits in 48 clocks. The SSS copy
       uses only free history cycles.
     - hypotheses run (strobes at the minimum spacing, no overrun,
       SLOT_HWM exactly 48, 40 strobes one clock apart counted as 40
       spacing errors)
     - passes: hypotheses run at the minimum spacing (SLOT_HWM 48) and the detection unit bench
   * - Power grid straps parallel to the rails
     - In the kit Metal1 and Metal5 are both horizontal, so Metal5 straps
       meet only the rail beneath them and about 19 of 20 rows are
       unconnected.
     - high
     - Rails are tied by via stacks to vertical TopMetal1 straps. Metal5
       is used only as the SRAM macro grid, and TopMetal2 at the top.
     - grid check and static IR drop at both levels, current-density
       script
     - not yet run: the grid check, the IR drop and the current-density script need a routed database
   * - Cell budget confuses synthesized and placed cells
     - The unit estimates add up to 21,550 synthesized cells at three
       hypotheses, while 18,000 is a placed count and placement adds about
       15%. A slice with its own multiply-add is about 2,700 cells, so the
       top is near 16,000.
     - medium
     - ``NUM_HYP`` is set from the placed count, the top is re-estimated,
       and the outline grows in both directions if needed to keep 52% and
       4.5 to 1.
     - cell counts at first synthesis and first placement, recorded in
       ``runs/``
     - done: counts in runs/ (band-synth-1, band-place-1 to 5, top-place-6)
   * - SRAM hold and read timing understated
     - Data and mask pins need 1.05 ns of hold at the slow corner, which
       is about 420 to 840 unbudgeted delay cells per partition, and the
       512x32 macro's clock to output is 6.4 to 6.7 ns, not 5.15 ns.
     - medium
     - Each SRAM is clocked about 0.7 ns early as planned skew, the delay
       cells that remain are budgeted, and every SRAM's read data is
       registered at its pins.
     - placed and routed timing at both corners, with the SRAM clock
       arrivals reported
     - run, partly met: band-route-9 clocks the partition's SRAMs 0.512 to 0.703 ns early at the slow corner after routing and repair, three of four short of 0.7 ns, and top-route-10 the strip's SRAMs 0.683 and 0.737 ns early; routed timing at every corner passes sign-off's slack check (band-signoff-10, top-signoff-13)
   * - SSS copy deadline misstated
     - A symbol starting at S is overwritten at S + 256, so the copy
       window is S + 127 to S + 255, and at 48-clock slots the copy takes
       3 slots.
     - low
     - The deadline and the limit on the peak decision are stated in the
       specification.
     - peak_window run (a detection decided at the latest allowed slot
       still resolves its cell)
     - passes: peak_window run (decision at the latest slot) and the SSS unit bench (decision at peak + 128)
   * - Partition clock and reset pins on the north edge
     - The port list put ``clk_core`` and ``rst_n`` with the band inputs,
       but the clock trunk and reset synchronizers are in the south strip
       and the top cannot route over a partition.
     - low
     - Both pins are on the south edge, above the logic column.
     - floorplan check in CI (pin sides)
     - passes: floorplan check in CI (pin sides) on both placed levels


Second Review
=============

The cases found in the second review of the plan are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 24 18 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SSS symbol ends before the RSSI sum is armed
     - The peak comes early in a long peak window, so the decision comes
       after the SSS symbol has started. The RSSI sum cannot be armed at
       the symbol's first sample and measures the wrong samples, or the
       symbol is gone before the measurement knows where it is.
     - high
     - The peak window is limited to 120 samples and the detections leave
       within 4 slots of its end, so the decision comes at most 124
       samples after the peak, 23 samples before the SSS symbol starts.
     - peak_window run (peak early in a 120-sample window, decided at the
       latest allowed slot)
     - passes: peak_window run and the detection unit bench (windows of 1 and 120)
   * - Shared capture reads a cell low
     - A cell that shares a capture at a timing offset of 4 samples sees a
       phase ramp across the subcarriers and reads 3.9 dB low in SS-RSRP.
       A detection at a different frequency hypothesis keeps a large
       residual offset after the capture's derotation.
     - high
     - The phase ramp of each detection's offset is removed before its SSS
       correlation, and only detections of the same hypothesis share a
       capture.
     - collisions run (cells sharing a capture 1, 2 and 3 samples apart)
       and hypotheses run
     - passes: collisions run and the SSS unit bench
   * - Two cells with the same NID2 resolve to one PCI
     - Two cells with the same NID2 in one capture both pick the NID1 of
       the stronger one, so the weaker cell is reported under the wrong
       PCI.
     - high
     - Each detection is scored at its own timing, and an NID1 already
       assigned in the capture for the same NID2 is excluded.
     - collisions run (two cells with the same NID2 in one capture)
     - passes: collisions run and the SSS unit bench
   * - Core-in-reset flag reaches APB response logic asynchronously
     - The flag rises with ``rst_core_n`` at any time relative to
       ``pclk`` and feeds the response logic directly, so PREADY and
       PSLVERR can go metastable or answer a transfer inconsistently.
     - high
     - The flag drives only the clear of the request flop. The response
       logic uses a copy synchronized by two ``pclk`` flops, and the core's
       acknowledge resets to busy.
     - core_reset run and the clock-domain crossing check
     - passes: core_reset run and the APB unit bench; the crossing check is not yet run
   * - Burst open during loop setup
     - Software writes the loop parameters one by one, and a burst open in
       between either loses the preset or loads a mixed set, for example
       a new Gmin above the old Gmax.
     - medium
     - A commit bit per carrier. The whole shadow set is copied at the
       first open after the commit, and never without one.
     - loop_params run (open in the middle of a setup and in the clock of
       a write)
     - passes: loop_params run and the loop unit bench
   * - APB byte strobes lost on the way to the partitions
     - The configuration chain carries no strobes, so a byte write to a
       partition or slice register overwrites the other three bytes.
     - medium
     - ``cfg_strb[3:0]`` on the chain and on the partition port, applied in
       the partition and slice registers.
     - registers run (byte writes to core, slice and partition registers,
       SSS_THRESHOLD, BURST_CTRL and the WC fields among them)
     - passes: registers run, the APB unit bench (all 16 strobe patterns)
       and the partition register unit bench (WC fields)


Implementation Findings
=======================

Cases found after the reviews, while the design was built and measured,
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 24 18 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Register ranges above 9,599
     - TIMER_PHASE and the BURST_CTRL offset hold up to 16,383, but the
       interface gave only writes of 0 to 9,599. A write of 9,600 to 16,383
       had no stated outcome, so software and the bench could not know
       whether the timer wraps, stops or runs at a period of 16,384.
     - low
     - The outcome is specified as the RTL gives it (Liard-CSM Interface
       Specification, Section 4.5). The timer passes once from the written
       value up to 16,383 and then runs at its period of 9,600 samples, an
       offset above 9,599 opens no burst while the timer is in range, and
       a detection in the pass takes its timer less 9,600. The RTL is
       unchanged, since the timer always recovers within one pass.
     - timer unit bench (9,600, 12,992 and 16,383 in each field) and the
       detection unit bench's run at phase 16,100
     - passes: timer and detection unit benches; the timer bench failed
       once, as it must, on a planted wrap at 9,599 or above
   * - SRAM clock lead taken from the plan
     - The tree's taps aim at a lead of 0.70 ns, a plan estimate. The
       routed partition clocks three of its four SRAMs 0.512 to 0.558 ns
       early, and no figure showed whether a read or write path needs
       more.
     - low
     - The window of leads within which every SRAM path meets setup and
       hold at both corners is derived from the routed timing
       (Liard-CSM Specification, Section 5.2). Every routed lead lies inside its
       window, the closest 0.099 ns above its lower edge, so the flow is
       unchanged.
     - sram-lead-1 (``scripts/sram_lead.sh`` on band-route-9 and
       top-route-10)
     - run, met: all six SRAMs inside their windows; the script stopped
       with exit 2 on a missing SPEF, a stale SPEF and a wrong database,
       and failed with exit 1 on a planted hold uncertainty of 0.30 ns

   * - Clock faults mended by a top-only step
     - The shared tree stage repeated long clock wires with sg13g2_buf_2,
       and the eco and hold stages set the partition feeds at the slow
       corner only; a step of the top's own after the setup rounds sized
       the repeaters and set both corners. The top's clock gates sat
       -0.21 to +0.31 ns from the register mean after a second top-only
       step.
     - medium
     - The tree stage bars sg13g2_buf_1 and sg13g2_buf_2 while it repeats
       clock wires, and corrects clock gates that lead or lag, since the
       tree builder's own balance left them -0.32 to +0.48 ns off
       (cts-trial-1). The eco and hold stages set the feeds at both
       corners. Both top-only steps are removed.
     - band-route-10, top-route-11, band-signoff-11, top-signoff-14
     - run; figures in clock-flow-1
   * - Top timing views counted the clock port's driver
     - The top's constraints set an sg13g2_buf_2 driving cell on every
       input, clock ports included, also when its abstract was written, so
       the views' clock latency and arcs counted that drive (clk_core's
       slow mean 5.942 against 5.596 ns).
     - medium
     - The top's constraints leave driving cells out when the abstract is
       written, as the partition's do.
     - ``make handoff-check`` (handoff-check-1, handoff-check-2)
     - run; figures in handoff-check-2
   * - Port buffer left driving a routed wire beyond its limits
     - On top-route-11 the eco stage's port buffer for apb_prdata[25], an
       sg13g2_buf_1 placed 576 um from its port, drove 759.4 fF of routed
       wire, with 4.752 ns of slew at the slow corner. The eco stage
       repairs capacitance and slew before its new nets are routed, and
       no later stage repaired them.
     - medium
     - The hold stage and each setup round run repair_design, with 5%
       margins on capacitance and slew, on their own extracted wires
       before timing repair.
     - sign-off's electrical check at both levels (release-1-0)
     - run: top-electrical-1 finds no pin over its limits at the top;
       release-1-0 gives both levels' electrical verdicts
   * - Top timing views characterised at an ideal port edge
     - The top's Liberty views differ from its netlist by more than
       0.030 ns at 449 port checks at the slow corner. Their arcs are
       scalar, written at an ideal edge on each port, while the hand-off
       SDC drives each input through an sg13g2_buf_2 into long port wires.
     - medium
     - Not fixed. Written at the SDC's port slews, the same netlist's view
       leaves 131 such checks (liberty-slew-trial-1), mostly output hold.
     - ``make handoff-check``, ``scripts/liberty_slew_trial.sh``
     - open; listed in the integration notes


Verification Findings
=====================

Findings against the testbench itself, each with the run that showed it,
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 24 18 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Crowd round moved to a passing NCO phase
     - A second crowd round after the queue fill read PCI 915 0.032 dB
       below the double-precision model, outside the bench's 0.02 dB,
       with no fault in the design. The run was moved to the phase of 752
       strobes, where it passed, and the bench grouped expected cells by
       their peaks, so a window ending inside the crowd was scored wrongly
       (sss-rounding-1).
     - medium
     - The model's integer SSS path, which the design's SS-RSRP must
       equal; 0.05 dB to double precision, derived from the roundings, as
       the accuracy bound; expected cells from the detection chain; the
       failing round played again (sss-bitexact-1).
     - queue_full run (second crowd round at 352 strobes) and run
       crowd_phases (all 64 phases, ``tb/unit/run_crowd.sh``)
     - passes: queue_full run, 64 of 64 phases
   * - Timer-wrap mutant out of the top bench's reach
     - Sign-off's mutants check kept the PSS detector's timer_sum bit 4
       mutant as a survivor, since liard_csm_tb wrote TIMER_PHASE only
       within 0 to 9,599, where the wrap's subtraction gives values off
       every SSB position.
     - low
     - The workload run writes partition 1's TIMER_PHASE 9,600 higher in
       both rounds, so its detections take their timing through the
       subtraction, and the registers run reads TIMER_PHASE after a wrap
       at 16,383; the model follows the specified wrap (timer-pass-1).
     - workload and registers runs; band-mutants-12 and band-mutants-13
     - run: the mutant is caught by the workload run; the check still
       reads 25 of 30, since the proof of another survivor did not end
   * - Pre-emption mutant of the new intake out of the bench's reach
     - Sign-off's mutants check drew sss_detector's priority comparison
       stuck at 1, so that any closed group abandons a busy capture, and
       no run had a group wait for a busy capture of equal priority.
     - low
     - The hypotheses run's first round on partition 2 mixes in a second
       cell 185 samples after the first at SSB_TOLERANCE 255 and
       PEAK_WINDOW 120, so that the second group closes after the first
       capture's RSSI and waits for it; both cells must be reported and
       DROPS must not rise.
     - hypotheses run; band-signoff-13
     - passes: the mutant fails the hypotheses run (7 errors) on the
       intake of d57b542, where band-signoff-13 caught it, and on the
       turn intake, with the comparison of sss_detector's pre-emption
       held at 1 in a scratch copy (band-signoff-14 did not draw it)
   * - Pin swaps left open nets after a setup round
     - The reroute after a repair took only the nets of added, resized or
       moved cells, so a net that a pin swap moved between the inputs of
       an unchanged cell kept its old wire: 76 open nets on band-route-12.
     - high
     - ``flow/reroute.tcl`` reroutes every net that gained or lost a pin
       of a cell that kept its master and place.
     - lvs and parasitics checks of sign-off; a swapped nand2 on the hold
       database of band-route-12 (relayout-1)
     - passes: band-signoff-14 and top-signoff-17 lvs and parasitics
