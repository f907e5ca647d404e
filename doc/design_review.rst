Lucca-CMS design review
=======================

Before any design work the plan was reviewed against the requirements by
working concrete cases through it and recomputing its budgets. Only faults
that could be shown with a failing case were kept (R1 to R13). A second
reading of the corrected plan found five more (S1 to S5). Every fix below is
part of the design as the specification states it. Bench runs are named by
their ``+test`` argument. Every bench run named in the tables passes in the
sign-off bench of both levels, which CI runs at every landing, and the
Murphi models pass in ``make model``. Runs named lane-06 and cms-06 are the
first whole sign-off runs of the routed levels, and each run named here has
its own run record.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An elephant flow at 1,000,000 bytes crosses a clear. The first key of
       the new epoch reads before the last old-epoch write lands, takes that
       write from the window and starts the new epoch at 1,003,000 with heavy
       set. The bloom groups and the sketch also switched epochs at different
       times.
     - high
     - Every key carries the epoch of its issue rotation, window entries keep
       their tags, and the tag test applies to the merged count.
     - ``+test=epoch_clear``, sketch Murphi model
   * - R2
     - At full load the scrub never runs, and after 16 clears an untouched
       counter's tag is current again, so a new flow reports millions of
       bytes. At power-up one counter in 16 matches the tag.
     - high
     - A clear is held until a scrub pass makes its tag safe (rule corrected
       by S1), and a start-up pass zeroes the rows with keys refused.
     - ``+test=clear_hold``, ``+test=startup``
   * - R3
     - Lane 7 takes a key at quarter phase 3 and the next at phase 0 of the
       following rotation. Both want the same slot and the second is dropped,
       although each rotation held one key.
     - high
     - A key taken in rotation r is issued in r + 1, and only a second key in
       one rotation is dropped.
     - ``+test=ingress``
   * - R4
     - A flow on lane 2 reports new-flow on every one of its keys during the
       sweep and again after it, because none of them was inserted.
     - medium
     - None. Exact insertion would need a 4,096-bit swept map per group,
       about 30,000 cells. The window is specified and its keys are counted.
     - ``+test=sweep``
   * - R5
     - In core reset alone the parser sides kept taking keys and the AXI
       slave accepted an epoch write. AXI reset alone put the seeds back to
       their defaults in traffic, so a flow's next key went to other counters.
       A short lane reset let keys from before it report after it.
     - high
     - Core reset holds the parser sides and the AXI readies until one
       rotation after it. AXI reset clears only handshake state, seeds apply
       at a clear, and a lane reset flushes the lane's keys.
     - ``+test=resets``
   * - R6
     - A sync at count 8 reloaded a divider at count 2, which gave a 2.81 ns
       quarter period. The rotation jumped, a read landed on a write cycle and
       the forward missed. After scan shift the dividers held shifted values.
     - high
     - A misaligned sync is an align event. The slots go idle, keys in flight
       are dropped and counted, and the clocks hold low and restart together.
       The scan case is settled by S3.
     - ``+test=sync_align`` on the RTL, ``make sim-dividers`` on the routed netlists
   * - R7
     - A word with a 2-bit upset is read by two lookups two cycles apart. The
       first write-back re-encodes it, or the second takes it through the
       forward as good, so the damage becomes silent and is counted twice.
     - medium
     - The uncorrectable flag travels with the word and through the forward.
       The word merges as all ones, is rewritten, and is counted once.
     - ``+test=secded``
   * - R8
     - K + 2 CRCs need K + 2 polynomials and the list was one short. A reused
       polynomial makes two hashes differ by a constant.
     - medium
     - Six polynomials in a fixed order, of which the first K + 2 are used.
     - ``+test=seeds``
   * - R9
     - With the quarter clock created inside the lane, the lane's timing
       model gives the 145 key inputs no setup check and the 163 report
       outputs no clock-to-output arc, and 2,464 top paths are unconstrained.
     - high
     - The lane's divider drives ``pclk``, and the top wires it back into
       ``qclk``, which clocks the quarter registers.
     - lane timing views (lane-06), ``make flat-timing`` (cms-04)
   * - R10
     - A key dropped in the lane has no way to its counter, and a direct path
       would cross levels and ratios over about 510 um.
     - medium
     - A registered core-domain ``key_drop`` output, counted at the top in
       the core domain and crossed to the half clock locally.
     - ``+test=ingress``
   * - R11
     - M8 and M9 straps break the top's M7 limit and have no resistance in
       the platform. Without them the M5 macro grid and the M7 straps both run
       vertically and never meet, so the SRAMs are unfed.
     - high
     - Horizontal M6 straps in the top's area and over the macros join the
       M5 macro grid to the vertical M7 straps. The top is fed on M7 at the
       chip's M8 crossings.
     - ``signoff`` grid and ir at the top (cms-06), ``make check-layers``
   * - R12
     - Lanes 0 and 2 set different bits of one word four cycles apart. Lane
       0's write has left the pipeline before lane 2 merges, so lane 2's
       write-back erases lane 0's bit.
     - high
     - A write-history register, loaded with every write and compared at E3
       behind the E4 register.
     - ``+test=bloom_collide``, bloom Murphi model
   * - R13
     - At 4.5 mW a macro dissipates 1.33 W/mm2, which puts the top's drop
       over the SRAMs above a 2.0% share.
     - medium
     - Shares of 0.5% for the lane and 2.5% for the top, and feeds on M7 at
       the chip's M8 crossings at a derived pitch.
     - ``signoff`` ir at both levels (lane-06, cms-06), ``make check-ir-sum``
   * - S1
     - A scrub pass that began before the tag's last epoch ended was taken as
       the pass that made the tag safe. Its early writes still carried that
       tag, so the next clear into it made those counts current again.
     - high
     - A pass must both start and finish after the end of the epoch that last
       used the next tag (scrub age at most 14). The shortest sustained epoch
       at the rated mix becomes 8.4 ms.
     - ``+test=clear_hold``
   * - S2
     - The start-up pass only rewrote stale tags, so a counter whose power-up
       tag matched the current one kept its arbitrary count.
     - high
     - The start-up pass writes count 0 with the current tag at every
       address, whatever was read.
     - ``+test=startup``
   * - S3
     - The fall of ``test_mode`` was an align event, but its synchronizer is
       in a scan chain and can hold 0 after shift. The fall is then missed
       and the dividers stay out of step with each other.
     - high
     - Each divider is one flop decoded from the rotation count, so all nine
       agree from the second cycle after shift. The first sync after core
       reset realigns the count.
     - ``make sim-dividers``, after a sync and after scan shift
   * - S4
     - In core reset the AXI slave held only AWREADY and ARREADY low. A write
       data beat could be accepted and lost, and the next address would pair
       with the wrong data.
     - high
     - WREADY is held low with the address readies until one rotation after
       the reset, and an address or data beat accepted before it is kept.
     - ``+test=resets``
   * - S5
     - After a sweep the write-history register still held the last word
       written before it, and the first lookup to that word merged its old
       bits back.
     - medium
     - The history register and the E4 forward are invalidated when a sweep
       starts.
     - ``+test=sweep``, bloom Murphi model

Later findings
--------------

Later work that changes the architecture is reviewed in the same way, and its
findings are added here with the same columns (C1 to C9). Faults found while
building the design follow them (D1 to D14), each covered by the bench or
flow run that showed it. Where a later change answers a D row, the row names
the closure finding (E1 to E10) that holds the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Lane 2 takes keys at quarter phase 3 of rotation a and at phase 0 of
       rotations a + 1 to a + 6, each the first key of its rotation. The first
       is reported at quarter edge 4a + 25, after the seventh was captured at
       edge 4a + 24, so seven keys are in flight at once. ``key_store`` is
       sized for six because L was taken as five and a half rotations, so one
       key is lost or reported with another key's data.
     - high
     - ``key_store`` holds seven keys, the most that L = 22 lets a lane
       hold in flight.
     - ``+test=ingress``, a phase 3 key then six phase 0 keys
   * - C2
     - The BVALID of a THRESHOLD write rises at count 4 of rotation R0, and
       lane 5's key was issued at count 1 of R0. Its heavy flag is decided at
       count 10 of R0 + 3, while the specification applies the new value at a
       rotation start once the write has crossed into the core domain, which
       can be the start of R0 + 1. The key then uses the new threshold,
       although the interface promises the old one for keys issued before the
       BVALID. Both promises hold only if the new value is applied at the start
       of R0 + 4, R0 + 5 or R0 + 6.
     - medium
     - A new threshold is applied at exactly the fourth rotation start after
       its BVALID edge. Keys issued before that start use the old value, and
       keys issued from it on use the new one.
     - ``+test=seeds``, threshold part
   * - C3
     - Clear n takes effect at rotation start B and ends the last epoch with
       tag T. A scrub pass starts at address 0 in lane 1's idle slot of
       rotation B with the new tag, but lane 7's key issued in B - 1 still
       carries T and has row 0 index 0, so its write of its length with tag T
       lands after the scrub's. The pass began after clear n, so the scrub age
       is 14 before clear n + 15, which goes ahead into T and makes that count
       current again. Keys keep writing the old tag for one rotation after B,
       and the age rule does not cover those writes.
     - low
     - A scrub pass that starts in the first four rotations of an epoch
       counts as begun in the previous epoch, so its scrub age starts at 1,
       because old-tag writes land up to three rotations after the clear.
     - sketch Murphi model, ``+test=clear_hold``
   * - C4
     - With the epoch tag at 5, traffic stops and a clear moves the tag to 6,
       so the rows hold tag-5 counts and no tag-6 count, which meets the stated
       condition for ``rows_clean``. Software writes ``rows_clean`` just after
       a scrub pass has begun, and the age of 0 lets fifteen clears through
       within about 31 us while the scrub rewrites only about 16,000 of the 2M
       addresses. The fifteenth clear moves the tag to 5, and every tag-5
       counter the scrub has not reached reports its old count. The safe
       condition is that every nonzero count carries the current tag, as after
       the PHY has zeroed the rows.
     - medium
     - Software may write ``rows_clean`` only when every nonzero count in
       both rows carries the current tag, as after the PHY has zeroed the
       rows or right after a start-up pass.
     - ``+test=startup``
   * - C5
     - In the required four-state simulation ``rot`` and the divider flops
       start unknown, and sync pulses during core reset are ignored, so the
       half and quarter clocks stay unknown and make no edge for the whole
       reset. The half-domain registers apply the synchronized core reset only
       at half edges, so ``s_axi_awready``, ``s_axi_bvalid``, ``qdr0_rd_en``
       and the others are still unknown when the reset ends. The first sync
       after reset makes the clocks known at edge S + 19, but nothing resets
       these registers after that, so a single core reset fails the check that
       no control output is unknown.
     - medium
     - Sync pulses act as always during core reset. The reset sequence
       pulses ``sync`` at least 20 core cycles before ``core_rst_n`` is
       released, so the divided clocks are known and running while the reset
       acts.
     - ``make sim-four-state``, ``+test=resets``
      
   * - C6
     - Scan shift leaves a divider flop at 1, and ``test_mode`` falls while the
       test controller holds the clocks low. The divider's bypass mux then
       switches from the stopped clock to the flop's 1, so that half or quarter
       tree rises on no core edge while the other trees stay low. The required
       netlist simulation after scan shift shows this edge, and the registers
       on that tree take one capture that no test pattern expects. The reason
       given for a plain root mux does not hold for the divider muxes, because
       their functional input is a level that is not stopped.
     - medium
     - The nine divider flops are left out of the scan chains, and each
       one's input is forced to 0 while ``scan_en`` is 1. Every divided clock
       is then low when shift ends, and the fall of ``test_mode`` makes no
       edge.
     - ``make sim-dividers``, which checks that every clock port is low when
       ``test_mode`` falls
      
   * - C7
     - A misaligned sync with ``rot`` at 3 at edge S + 1 holds ``qdr0_clk`` and
       ``qdr1_clk`` low from S + 1 to S + 19, 18 core cycles where one is
       nominal. A read driven just before the hold is sampled at forwarded edge
       h + 12, which comes 17 core cycles late if the PHY returns its data a
       fixed time after the command. The plan does not state that the PHY
       accepts a stopped clock, and a scrub read in flight then writes back
       whatever word it sampled with the current tag, which the free outcome
       for issued keys does not cover.
     - medium
     - The PHY ports are clocked only by ``qdrN_clk`` and count the 12 half
       cycles of the return in its edges, so a held clock delays the return
       by the edges it misses. The integration notes require this of the
       PHY.
     - ``+test=sync_align``, whose row model counts ``qdrN_clk`` edges
      
   * - C8
     - A CTRL write of 0x5 (clear and ``rows_clean``) just after core reset,
       with the scrub age at 15, has no stated outcome. If the clear sees the
       age before ``rows_clean`` it is held for up to two scrub passes, and
       otherwise it takes effect at the next rotation start and the age reads
       1. When a scrub pass that started before a ``rows_clean`` write finishes
       after it, the interface also does not say whether the age keeps counting
       from 0 or becomes the clears since that pass began.
     - low
     - In one ``CTRL`` write, ``rows_clean`` acts before the clear. The age
       counts the clears since the later of the newest complete pass's start
       and the last ``rows_clean``, so a pass that spans a ``rows_clean``
       leaves the age as ``rows_clean`` set it.
     - ``+test=clear_hold``
   * - C9
     - A read of DROPPED whose address is accepted at the half edge before the
       core reset takes effect has its data taken while the counter is cleared.
       The interface keeps and completes a write accepted before the reset, but
       gives no rule for such a read. A bench cannot tell whether RVALID waits
       for the end of the hold or whether RDATA is the old count or 0.
     - low
     - Such a read or write completes after the hold, at the first rotation
       start at or after F + 16. A read returns the reset value, and RVALID
       or BVALID rises no earlier than that start.
     - ``+test=resets``
   * - D1
     - A divided clock is a flop output, so in a zero-delay simulation it
       rises after the core registers of the same edge have updated. A
       divided-clock register that reads such a core register then takes the
       new value, while silicon captures the old one.
     - high
     - Every core register read by a divided-clock register changes only on
       edges where that clock does not rise (the rule in *Lucca-CMS
       interface*, section Lane and top boundary).
     - every bench run, and the mutant harness, which runs the bench on the
       RTL as Yosys reads it
   * - D2
     - The seed term, written as a 128-step CRC shift, made synthesis run
       for over 40 minutes in ABC and placed at -1,232 ps, a chain of 55 XOR gates
       from ``u_axi_regs.seed_staged`` to ``u_epoch_ctrl.seed_term``.
     - high
     - The term is a constant matrix per polynomial, so it synthesizes as
       XOR trees.
     - run cms-02
   * - D3
     - The PHY enables and AXI readies were gated after their port registers
       by a core-clock copy of the reset, which left about 0.1 ns to the pin.
       Seven outputs placed at -290 ps.
     - high
     - The enables and readies leave from half-clock registers.
     - run cms-02, ``+test=resets``
   * - D4
     - After a misaligned sync, ``sketch_update`` issued lane 7 twice,
       because the held rotation count cannot be seen from a half edge.
     - high
     - ``sketch_update`` and ``epoch_ctrl`` follow the lead count
       ``rot_slot``.
     - ``+test=sync_align``
   * - D5
     - Lookups A and B set one bit of word 0 two cycles apart, and the clear
       is taken at the next read edge. If the forwards are invalidated when
       the clear is taken, A's word is dropped from the E4 register on the
       edge that loads it, and B returns old bit 0 although A set it.
     - medium
     - The E4 forward and the history register are invalidated when the
       sweep's zeroing starts, not when the clear is taken (see *Models*,
       section Decisions).
     - bloom Murphi model
   * - D6
     - Scan chains that step between the core and the quarter or half tree
       take the new bit when the later tree's capture follows the earlier
       tree's launch by more than the path, as a shift at 10 ns can.
     - high
     - A lockup latch on the launching flop's clock stands at every step
       between trees, and each chain runs its trees' flops together, so the
       lane's chains have two latches each and the top's two each.
     - the floorplan check's chain trace (CI, with a lane copy whose lockup
       is removed), ``make sim-scan-lane`` and ``make sim-scan-cms``
   * - D7
     - The tree builder cloned the top's half mux for 127 half registers by
       the west edge, and the clone came without the bypass input, so in
       scan shift those registers had no clock.
     - high
     - The bypass input is held off until the tree is built and then joined
       on every copy of the mux. The half clock is defined on every copy.
     - ``make sim-scan-cms`` on the routed top
   * - D8
     - A sync pulse within 31 edges of power-up, or of the end of scan
       shift, meets an align window left running by the unreset window
       registers and is ignored, so the divided clocks start at the wrong
       phase.
     - medium
     - None in the RTL. The interface asks for 32 core cycles before the
       first pulse.
     - ``make sim-dividers``, which found it and now sends its pulses 40 core
       edges after the clock starts
   * - D9
     - The quarter loop was taken as 135 to 150 ps at SS. The routed lane
       gives 197 ps from ``core_clk`` to ``pclk`` alone, so the quarter
       registers see the edge later than the core tree was built for.
     - medium
     - The loop was shortened to 130 ps at SS (divider on the pin, SLVT
       loop cells in one column, run lane-07), and the lane's SDCs carry the
       measured loop with the top's wire, 130 to 185 ps at SS and 70 to
       105 ps at FF, for sign-off and the flow alike (closure finding E2).
     - ``make clock-report-lane``, ``make flat-timing``, run lane-07
   * - D10
     - A lane reset that one quarter edge samples clears a captured key, and
       the lane then takes a second key of the same rotation, which the
       interface's parser-port text drops.
     - low
     - ``key_ingress`` changes (closure finding E10).
     - lane bench ``+test=short_reset``
   * - D11
     - The flow put a port buffer on each of the 2,480 parser ports beside
       its lane, where only M7 is free, and global routing overflowed on
       20,000 edges (cms-04). With the buffers taken out the top routed
       clean (cms-05), but sign-off wants a buffer at every port that
       switches, and hold repair in scan could not reach the lanes' key
       ports.
     - high
     - The port buffers stand in a band of rows between each lane and its
       die edge (closure finding E4). In run cms-08 every parser port has its
       buffer and global routing has no overflow.
     - run cms-08, ``signoff`` electrical (port buffers)
   * - D12
     - A lane's clock branch can only be delayed, and the lanes furthest
       from the root mux arrive 68 to 206 ps after the target that the
       lane's own insertion sets, which costs hold at their key ports in
       scan and setup into the lanes.
     - medium
     - Faster branches and a shorter lane tree (closure finding E2). The
       lanes' pins now come 332.9 to 431.8 ps after the clock pin at SS
       against a share of 350 ps, so the farthest lanes still miss (run
       cms-08).
     - ``make clock-report-cms``, runs cms-06 and cms-08
   * - D13
     - ``test_mode`` is held by case analysis in both modes, so the flow's
       repair never buffers it, and it reaches the eight lanes and both clock
       muxes with 2.4 ns of slew at SS.
     - medium
     - ``test_mode`` has a buffer tree of its own (closure finding E7).
     - ``signoff`` electrical, run cms-08
   * - D14
     - The half divider takes its clock at the root, ahead of the delayed
       register tree, while its next state comes from ``rot_slot`` on that
       tree, so the path loses the tree's whole insertion (-95 ps at SS after
       the tree).
     - medium
     - The divider takes its next level from a register clocked with it
       (closure finding E6).
     - ``signoff`` slack, ``make sim-dividers``

Review of the retimed boundary
------------------------------

The retiming of the lane boundary, the divider next-level registers, the
align window's clear and the scan-shift statement were reviewed in the same
way, from the requirements and the changed specification and interface
alone. The cases below are the review's, with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With every pulse in core reset starting a window, a chip that pulses
       ``sync`` once a rotation restarts the event every 16 cycles during
       reset. The count is held at 3 mod 4, so each pulse disagrees with it,
       the window never ends, and the divided clocks stay low for the whole
       reset, so the half registers never apply it.
     - high
     - Pulses inside an event are ignored in reset as out of it. The window
       is cleared once, in the first cycle of the internal core reset, which
       the reset sequence now enters with the clock running.
     - four-state simulation of both netlists, ``+test=resets``
   * - R2
     - A pulse sampled at the first or second edge of reset comes before the
       internal reset acts, so it can meet an arbitrary window and be lost.
       The reset sequence never asserted ``axi_aresetn``, which alone resets
       the AXI handshake. With the pulse 20 cycles before release only two
       known half edges fall in the reset.
     - medium
     - The sequence asserts ``axi_aresetn`` with ``core_rst_n`` at power-up
       and sends the pulse from the fourth edge of reset on. Two half edges
       are what the half side needs, so the 20 cycles stay.
     - four-state simulation, *Lucca-CMS integration notes*, reset sequence
   * - R3
     - After scan the next-level register still holds the count's last
       functional value, so the first functional edges give a quarter
       period of two core cycles (divider high at e1, low at e2, high at
       e3).
     - medium
     - The next-level registers' inputs are forced low while ``scan_en`` is
       1, as the dividers' are.
     - ``make sim-dividers`` (after scan shift)
   * - R4
     - The interface said the lane's registered copies have the timing of
       ``rot``, but the pin register of ``rot_slot`` leads ``rot`` by one
       cycle. A lane written to that sentence would load its requests on
       quarter edges.
     - medium
     - The boundary paragraph gives each register's timing.
     - lane bench ``+test=boundary``
   * - R5
     - In shift the forwarded clocks carry ``scan_clk``, so the PHYs and the
       AXI master run, ``qdrN_rd_data`` and the AXI inputs can change, and
       ``qdrN_wr_en`` carries shift data, which can write the rows. The
       statement that only ``scan_clk`` and ``scan_in`` change was wrong.
     - medium
     - The interface and the integration notes say that the PHYs must ignore
       their controller ports while ``test_mode`` is high, that the read data
       and AXI inputs are timed against ``scan_clk``, and that a start-up
       pass follows scan. Gating the enables with ``test_mode`` in the RTL
       is left open.
     - sign-off in the scan mode
   * - R6
     - The next-level registers sit on the dividers' early taps, so a clock
       report that counts them as core registers breaks the core skew limit,
       and the insertion budget was not split between the top and the lane.
     - medium
     - The divider and its next-level register are tree roots, not sinks, in
       the clock reports. The budget is written into the specification's
       clock trees section with the measured figures.
     - ``make clock-report-lane``, ``make clock-report-cms``
   * - R7
     - The path from the ``sync`` pin into the lead count is unstated. The
       count must react at edge ``S``, which leaves 938 - 420 - 30 = 488 ps
       for the pin's wire and the compare with 14.
     - low
     - Stated in the specification, and sign-off times the path. The
       placer put the lead count at the keep-out's east corner, about 130 um
       from the pin, and the path is the top's worst setup path at TT
       (+41.7 ps, run cms-08).
     - ``signoff`` slack
   * - R8
     - The specification put the clock spine 60 um west of the centre line,
       over a macro pair, and left ``axi_clk`` without the lead budget that
       ``qdrN_clk`` has.
     - low
     - The specification's clock trees section now gives the tree as built,
       with no spine. ``axi_clk`` and the PHY clocks leave through their
       port buffers from the half-tree leaf nearest their pins, with no lead
       and no separate budget.
     - ``signoff`` slack, with the QDR and AXI outputs met at every corner
       in run cms-08

Closure pass
------------

A reading of the design after its first whole sign-off run found the faults
below, each with the change that answers it and the run or test that shows
the result.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The top's clock report treated the lanes' clock pins as sinks of no
       domain, so a lane register's insertion (its branch at the top plus the
       lane's own tree, 668 to 870 ps at SS in cms-06) and the skew between
       top and lane registers of one domain were never reported.
     - high
     - ``make clock-report-cms CLOCK_STAGE=final`` is flat. It reads both
       levels' netlists and the joined SPEF, with every lane register as a
       sink of its domain. A copy with one lane flop clocked late must fail.
     - ``make clock-report-cms``, ``make clock-report-bad``
   * - E2
     - The insertion budget does not close as built. The farthest lane is
       about 530 um from the clock pin, and the lane spent 373 ps at SS on
       its own tree, 150 ps of it waiting for a 197 ps loop.
     - high
     - The lane's tree is 253 ps at SS (loop 130 ps, no delay chain, run
       lane-07). The top's branches are BUFx16f every 120 um with a buffer at
       each root, and the clock gates are copied into eight regions (run
       cms-07). The budget is written into the specification's clock trees
       section. It is still missed, with 661 ps of core insertion and 136 ps
       of core skew at SS across the hierarchy (run cms-08), while every
       cross-ratio pair is within 100 ps.
     - ``make clock-report-cms``, runs lane-07, cms-07, cms-08
   * - E3
     - The lane's hold repair ran with ``scan_en`` free and both corners in
       one session, and grew the lane from 6,247 logic cells to 11,932 on
       paths that no sign-off mode times.
     - medium
     - Both levels repair hold per sign-off mode and corner after a setup-only
       flow, and the lane's ``scan_en`` has a buffer tree. The lane places at
       10,551 cells (run lane-07).
     - run lane-07 (hold buffers by cause in its record)
   * - E4
     - The 2,480 parser ports had no port buffer, which sign-off's electrical
       check wants, because buffers beside the lanes overflowed global
       routing (run cms-04).
     - medium
     - The lanes stand 16 rows off the core edge, and each port's buffer
       stands in that band in line with its two pins, about 6.5 um of wire.
     - ``signoff`` electrical (port buffers)
   * - E5
     - ``qdr0_wr_data[5]`` left its register through 1.15 ns of repeaters.
       The scan flop's output inverter also fed a register mid-die, the
       placer pulled it there, and six registers were shared by both PHYs
       after synthesis merged equal ones.
     - high
     - The PHY port paths are found by query through buffers and inverters
       and placed beside their pins, the port registers are kept apart in
       the RTL, and an own check holds them within 20 um of the pin.
     - ``make check-phy-registers``, ``make check-phy-registers-bad``
   * - E6
     - ``sync_phase`` crossed the die into eight lanes in one core cycle
       (-106.8 ps at SS), and the half divider's next state came from the
       delayed register tree (-95 ps).
     - high
     - The lanes register ``rot_slot`` and ``sync_phase`` at their pins from
       a count two cycles ahead, and each divider takes its next level from a
       register on its own tap. The ``sync`` pin's own path to the lead count
       then went round the keep-out (-79.8 ps at SS, run cms-09). Moving the
       registers that ``sync`` reaches beside the pin after global placement
       made it worse (run cms-10) and was taken out. The ``sync`` pin now
       enters at the keep-out's east corner, where the placer put the lead
       count in runs cms-08 and cms-09.
     - lane bench ``+test=boundary``, ``signoff`` slack, ``make sim-dividers``
   * - E7
     - ``test_mode`` reached the lanes and clock muxes unbuffered (2.38 ns of
       slew), and nothing repaired slew after hold repair.
     - medium
     - ``test_mode`` has a buffer tree, and the hold stage ends with a slew
       and capacitance repair at SS.
     - ``signoff`` electrical
   * - E8
     - Flat scan hold was -657 ps at SS from the lanes' reset and key ports
       (run cms-06), which the lane's views hide.
     - medium
     - The interface and the integration notes state that the chip holds the
       resets high and sync and the key ports low in shift, and only then do
       the scan constraints fix them at those levels. The other shift paths
       are repaired in the hold stage's scan sessions.
     - ``make flat-timing`` (scan), ``signoff`` slack (scan)
   * - E9
     - The four-state run failed on the routed netlists, since the align
       window had no reset.
     - medium
     - The window is cleared in the first cycle of core reset, and the zero
       load of the count is kept apart from the count logic so that gates
       resolve it. The run then failed only on ``scan_out`` (runs cms-09 and
       cms-10), whose chain-end registers have no reset: each ``scan_out`` is
       now the AND of its chain's end and ``test_mode``, placed by the scan
       stitch on the port, and the floorplan check traces each chain through
       that gate to its port.
     - ``make sim-four-state-netlist``, ``check_floorplan.py`` chains
   * - E10
     - The lane bench's ``short_reset`` failed, since after a short lane
       reset the lane took a second key of the same rotation. Mutant 93
       survived.
     - medium
     - ``key_ingress`` remembers that the rotation took a key, and the run
       rejoins the sign-off runs. No bench check can tell mutant 93 from the
       design within the interface's rules. ``tests/mutant93/prove.sh``
       proves the two equal at the lane's request outputs in functional
       mode, by k-induction on the cone from ingress to the issue stage, one
       index bit a job (110 jobs, 990 s), and the same script shows a load
       at count 12 told apart at step 43.
     - lane bench ``+test=short_reset``, ``tests/mutant93/prove.sh``

Found in later runs
-------------------

Whole runs after the closure pass found the faults below. Each fix is
committed; the column on the right says what has run it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - With each lane ``scan_out`` gated by ``test_mode`` (E9), the lane's
       timing view, written with ``test_mode`` held low, had no arc on
       ``scan_out``: the top left ``scan_out[0]`` to ``[15]`` unconstrained
       in both modes and took them for asynchronous sources in func (run
       cms-12).
     - high
     - The view session takes the gates' test inputs as high, so each view
       keeps the chain end's clock-to-output arc through its gate; the view
       check fails a view without those arcs. Not yet run in a whole top
       build.
     - ``flow/lane/view_check.tcl`` (fails on cms-12's view), ``signoff``
       constrained and crossings
   * - F2
     - The ECO's repair sessions strip the wire from every net that their
       trials touch (21,305 of 56,505 signal nets after the first session of
       run cms-12), so the later sessions timed those nets with no load,
       left nets round the keep-out unbridged, and sign-off found 61 slew
       pins and -136.9 ps at SS where the setup session had ended at +13.6 ps
       and 7 pins.
     - high
     - The later sessions of a round read the first session's extraction of
       the routed database. On cms-12's databases the setup session then
       read what sign-off read (-136.9 ps, 61 slew pins) and bridged 31
       nets.
     - run cms-12's second ECO round, run by hand (run record)
   * - F3
     - Each ECO round's whole new route moved the wires of nets that no
       repair had touched, so every route brought back about -98 ps of
       setup at SS (run cms-11).
     - medium
     - The route keeps the global-route guides of every net whose pins they
       still cover (39,947 of 58,992 nets in cms-12's first round).
       Round 2's first session read hold -3.0 ps and 18 slew pins at FF on
       that route, where cms-11's whole new route gave -10.4 ps and 28.
     - run cms-12
   * - F4
     - In flat timing of scan shift, the SI pins of 144 registers a lane and
       one lockup latch a lane had no check (1,160 open endpoints, run
       cms-12). The script held each clock gate's SE at 0 so that the gate
       would pass the clock on its enable, but the ingress capture gate's
       enable is held at 0 by the parser key ports that the chip holds in
       shift, so that gate was closed and its registers, and the chain
       elements behind them, had no clock.
     - medium
     - The flat session takes each held enable of a gate that SE holds open
       off its net (SE, and ENA where the mode holds it), so the gate passes
       the clock as an open gate does, and it cuts D inputs of flops in
       shift, which OpenSTA still times. On cms-12's routed top the scan
       sessions then list 0 open endpoints, with 112 gate enables counted
       apart, and the lanes' worst shift hold is +13.1 ps at FF on SI. The
       PHY 1 output hold (-27.7 ps at SS, -31.0 ps at FF) is unchanged: the
       tester reference is the mean arrival of every scan register, which in
       the flat session includes every lane register.
     - ``make flat-timing`` (sessions on cms-12's sign-off outputs, and run
       cms-13's whole flat timing: 0 open endpoints in every session)
   * - F5
     - The rotation unit's window registers and ``rst_seen`` have no reset.
       A bounded model check of the top's rotation cone from an arbitrary
       power-up state, with core reset high at the first edge
       (``tests/mutant92/power_up.sh``), finds ``rot_lead`` jumping to 0
       with ``sync_phase_lead`` low at step 1, since ``rst_seen`` can power
       up high and the reset entry then never clears the window. Each such
       jump can give a lane one short quarter-clock phase while the chip is
       in reset.
     - low
     - In the RTL after release 1.0, not yet in a layout. A register
       (``window_opened``) marks a pulse since core reset ended, and the load
       of 0 goes ahead only in reset, in a window with a hold, or in one that
       such a pulse opened, so the leftover window of a power-up is skipped
       out of reset. In reset the load must go ahead, since the four-state
       netlist simulation needs it to make ``rot_lead`` known, and
       ``sync_phase_lead`` is raised with it, so the jump stays possible but
       the lanes see it inside an event. The counterexample had ``rst_seen``
       low at power-up, and the reset entry's clear does not stop a load on
       the same edge, so a reset of ``rst_seen`` alone would not have served.
       Gating the load with ``holding`` alone was tried first: it passed
       ``power_up.sh`` but failed ``prove.sh`` (the early unit went uncaught)
       and left every lane's ``pclk`` unknown in the four-state run of a
       synthesized netlist. From a start of zeros the new unit equals the old
       one at every output but ``sync_phase_lead`` (a bounded check of 80
       cycles and k-induction, not kept in the repository).
     - ``tests/mutant92/power_up.sh`` (fails at release 1.0, passes after
       it), ``prove.sh``, ``make sim-four-state``, the four-state run of the
       synthesized netlists, and the top's bench, mutants and coverage
   * - F6
     - Each ECO round's setup session ends near -35 ps at SS, and the next
       extraction of its route reads -117 to -120 ps, the figure that
       sign-off reads (run cms-13). The worst paths cross the keep-out on
       nets whose placement buffers stand on a straight line through it
       (``u_rotation.rot_lead[3]`` to ``u_lane4/rot_slot[3]``, and bloom
       group 0's ``fixed_uncorrectable`` to ``old_capture[6]``, whose
       capture registers sit east of the keep-out).
     - high
     - In part. The swap stage after the ECO (``flow/cms/vt_swap.tcl``)
       takes the data cells of the failing paths to SLVT on the routed
       database, which moves no wire, so its extraction stays exact: setup at
       SS went from -119.5 ps on 102 endpoints to -15.6 ps on 2 (run cms-14).
       The two left start at lead count registers whose SDFHx1 output is the
       slow stage, and need a stronger register, which moves cells (F9). The
       placement fix (wires estimated round the keep-out, each crossing
       register's logic kept on one side) is not made. Timing the session on
       a global route instead (F8) does not serve.
     - runs cms-13 and cms-14 (records)
   * - F7
     - ECO round 2's route (2,598 nets routed afresh, the rest inside their
       guides) came down to one short on M3 and one spacing on M4 and stayed
       there through 53 stubborn-tile iterations over more than two hours
       (run cms-13).
     - medium
     - In part. The ECO stage now runs one round by default, and the swap
       stage closes what a second round was for without a route. The stage
       still has no limit on the router's time when more rounds are asked
       for.
     - not covered
   * - F8
     - An ECO setup session timed on a fresh global route
       (``estimate_parasitics -global_routing``), so that the nets it makes
       have wires too, read setup -81.3 ps on 4 endpoints and no slew pin on
       cms-13's round-1 input, where the extraction of the same database read
       -117.1 ps and 187 slew pins (run cms-14). The global-route estimate is
       optimistic on this top, and its ``repair_design`` stopped with
       RSZ-0074.
     - medium
     - Not used: ``flow/cms/eco.tcl`` keeps the extraction, and the swap
       stage does the last setup repair on the routed wires.
     - run cms-14 (record)
   * - F9
     - A patch of the swapped top (two lead count registers to SDFHx4, eight
       buffers on slow wires, 15 nets' wires destroyed, incremental global
       route) did not route: each detailed-route iteration went over the
       whole die, three starts stopped on DRT-1231 on scan pins that no edit
       touched, and the third start stood at 755 violations after two
       iterations (run cms-14). Setup at SS therefore misses by 15.6 ps and
       11.6 ps on two lead count paths, and five pins stay over the slew
       limit.
     - high
     - Yes (run cms-15). The patch stage (``flow/cms/patch.tcl``) now only
       resizes and buffers, legalises with every other cell locked, and hands
       the database to the ECO stage's route session, which routes every wire
       again inside the kept global-route guides (47 to 58 minutes on twelve
       threads, no violation). The swaps then run again on the new route.
       A new route can lift a pin over the slew limit, so the stage runs in
       rounds while the last swaps leave a setup miss or a slew pin at SS:
       round 1 took setup from -15.6 ps to +13.8 ps and the slew pins from 5
       to 1, round 2 to +17.8 ps and none.
     - whole sign-off of the top (run cms-15)
   * - F10
     - The lane's timing views were optimistic on every input. OpenSTA's
       ``write_timing_model`` gives each input one scalar setup and hold
       value, worked out at the input slew of the view session (none, since
       the view leaves out the outside driver), and without the capturing
       register's own setup or hold time. ``core_rst``'s falling setup read
       91.3 ps at SS, where the lane's own timing of the same path reads
       113.3 ps at an ideal edge and about 142 ps at 89 ps, the slew that
       the routed top gives the pin of lane 7. The top's timing on the views
       read that path at +17.8 ps, flat timing at -30.3 ps (run cms-15). At
       the routed top, lane inputs see slews up to 146 ps.
     - high
     - In the flow (run lane-12), and in one top built to the route (run
       cms-17), whose tree stage met ``core_rst`` into the lanes at -81.8 ps
       and repaired it. No top on the new views has been signed off. Each view
       session now times every input from its own edge, against the clock
       of its arcs, at 0, 25, 50, 100 and 200 ps
       (``flow/lane/view_inputs.tcl``), and ``flow/lane/view_constraints.py``
       puts the values into the view as tables over the pin's slew. On
       cms-15's routed top at SS the view then reads ``core_rst`` of lane 7
       at -32.7 ps (flat -30.3 ps), and lane 4's ``rot_slot[3]`` and
       ``rot_slot[1]`` at -16.8 and -1.9 ps (flat +1.2 and +11.4 ps); the
       worst hold into a lane at FF moves from +22.8 to +18.6 ps. Release
       1.0 was built before this change, so its views and its top's
       sign-off carry the error, which the flat timing row shows.
     - ``make view-constraints-cases`` (a table with an arc left out is
       refused); the top's timing on the new views beside flat timing
       (run lane-12)
   * - F11
     - Two clock nets of the routed top run from a driver on the PLL
       keep-out's east edge to loads west of it, below its top, so the router
       takes them round over the keep-out at about twice the length of their
       pin box: ``net27866`` on the core register tree (132 x 16 um box,
       265 um of wire) and a half-tree net (145 x 7 um, 274 um). Their
       stages take 160.1 and 218.1 ps at FF, so ``u_core_reset_sync.stage1``
       is clocked at 544.9 ps where its worst launching register is clocked
       at 311.9 ps, and 115 half-clock registers at up to 541 ps. The tree
       and hold stages time clock wires on the straight Steiner length and
       did not show it. The ECO stage's clock leaf split looks only at nets
       that drive registers, and these drive buffers.
     - high
     - Partly fixed in the flow, not closed. Run cms-17 was stopped in its
       first ECO session, which was padding data paths at FF against these
       arrivals (hold -117.2 ps on 7,877 endpoints, cms-13: -41.2 ps). The
       tree stage now puts the tree's own buffers at the keep-out's corners
       on every clock wire that runs past both of them
       (``flow/cms/keepout_bridges.tcl``). At global route that took hold at
       FF from -125.7 to -44.2 ps and setup at SS from -192.2 to -139.3 ps
       (run cms-18, whose setup figure came from a session of two corners;
       with the SS corner alone it reads -73.7 ps), but the bridged branches
       still arrived about 140 ps after the earliest half register, since
       the tree was balanced before the bridges. The tree stage's set-up
       hook now holds the registers in the channel west of the keep-out off
       the tree and gives them a branch of their own from the root, which
       waits there for their domain's mean (run cms-19): the half
       registers' spread at FF fell from 145 to 87 ps and the core
       registers' from 199 to 114 ps at global route, while hold at FF
       there reads -70.6 ps on 256 endpoints, between the request sample
       gate's tree and a core branch east of the keep-out. That lateness
       comes from the register tree's root net, whose south-east loads take
       52 to 53 ps more on the global routes than on the tree stage's
       estimate; with a driver of its own for each load of the register
       tree's long upper nets its branches keep their tree-stage arrivals
       within 19 ps, and hold at FF at global route reads -51.0 ps
       on 97 endpoints and setup at SS -51.6 ps (run cms-21, not routed).
     - hold and clock-arrival probes on the routed and global-route
       databases of run cms-17 and the global-route databases of runs
       cms-18 to cms-21 (``flow/cms/probes/``)

Port cases after the closure pass
---------------------------------

Cases run at the block's ports against the RTL after release 1.0 found three
faults in the RTL (F12 to F14) and one in the divider simulation (F15). The
RTL mends were then reviewed from the requirements and the changed
specification and interface alone, and that review found F16 to F18. The
mend of F17, made as a functional ECO of the routed top, was reviewed in the
same way, with the interface and a sweep of the rotation and clocking RTL,
and that review found F20 and F21. The mend of F21 was reviewed in the same
way, with about 47,000 simulated trials of the top's RTL around stubbed lanes
and bloom groups, and that review found F22 and F23.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F12
     - THRESHOLD is written with 0 and, one rotation later, with 0xFFFFFFFF.
       Every key of the fourth rotation after the first write reports heavy
       0, because one wait counter was restarted by the second write, which
       then took the first write's rotation start with its own value. The
       same happens with two or three rotations between the writes.
     - medium
     - Each write enters a queue of four stages with its own value, and a
       rotation start moves every entry one stage on.
     - ``+test=seeds``
   * - F13
     - After a clear to tag 1, a core reset sampled low on 2 to 12 edges
       from count 1 spans no sample edge of the request stamp, which had no
       reset. The scrub's first slots after the reset rewrite counters with
       tag 1, so counter 0, written with 1,000 before the reset, becomes 0
       with tag 1, and a key of length 1 reports 1 where 1,001 is due.
     - medium
     - The stamp (tag, sweep and refusal) and lane 7's kept tag are reset
       with the core.
     - ``+test=resets``
   * - F14
     - Scan shift leaves the count at 1 mod 4. At the first functional edges
       each quarter clock rises while the half clock is low and stays high
       one core cycle (938 ps), so the parsers see a 2.81 ns cycle and the
       quarter registers capture on an edge where the core registers that
       they read change.
     - high
     - An arming flop in each lane, cleared in shift and set where
       ``rot_slot`` is 3 mod 4, holds the quarter divider's next level low
       until the count has passed 3 mod 4. The half divider's phases last
       one core cycle, so it has no such case.
     - ``+test=sync_align`` (four shifts that leave each count mod 4),
       ``make sim-dividers``
   * - F15
     - The divider simulation judged the clocks after scan only against each
       other, judged phase lengths only from edge S + 19 of the next pulse,
       and shifted 64 zeros, so every exit left the count at one value. F14
       passed it.
     - medium
     - From the first functional edge after scan, every quarter rise must
       come with a half rise and every phase must be nominal, and the
       shifts leave each count mod 4.
     - ``make sim-dividers`` on the RTL before F14's fix, which fails
   * - F16
     - After scan shift or at power-up, the rotation's window holds shifted
       or arbitrary bits. With its opened flag set and no hold, the window's
       load of 0 goes ahead up to 29 edges after the clock starts, from
       whatever the count holds. With the count at 1 mod 4 a quarter clock
       then has a low phase of one core cycle and rises without the half
       clock.
     - low
     - None yet. The reset sequence's pulse follows and realigns every
       clock, but a short phase before it is not timed. The specification
       states the case, and it is open in the project's list of open items.
     - none
   * - F17
     - A misaligned sync pulse holds the count, and ``core_rst_n`` is then
       sampled low on two edges. The half-clock copy of the reset rises and
       falls while the half clock is held, so no half edge sees it. The
       scrub walk goes on from where it stood, THRESHOLD keeps its written
       value while 0xFFFFFFFF is in force, and the PHY enables never fall.
       Three low samples fail in the same way.
     - medium
     - The half-clock copy of the reset falls only on an edge where
       ``rot`` becomes odd and was even before, which follows a half rise
       that has taken it, so it holds through the event. The mend is part
       of the functional ECO of the routed top (runs cms-25 and cms-26).
     - ``+test=resets`` of the ECO's bench, runs cms-25 and cms-26
   * - F18
     - The documents of the mends said that every quarter clock rises by the
       sixth edge after scan, which a shifted window that holds the count
       delays to edge 31, that the divided clocks are known in a four-state
       simulation from S + 19, where the quarter clocks are known from
       S + 21 and first rise at S + 23, and that the lanes' arming flops
       always agree, which they do only once the count has set them after
       power-up. They did not say which of two threshold writes due
       at one rotation start wins, and their rule on a threshold write
       dropped by a reset could be read to take in a write completed after
       the reset.
     - low
     - The interface, the specification and the integration notes state
       each case. The lane resets of the reset sequence are released at
       least 28 core cycles after the pulse, so that their synchronizers see
       two quarter edges in a four-state simulation too.
     - ``make sim-four-state``
   * - F19
     - The arming flop of F14 reads ``rot_slot[0]`` as well as
       ``rot_slot[1]`` on the early tap at the lane's pin, so the lane's view
       gives ``rot_slot[0]`` the setup that only ``rot_slot[1]`` had
       (182.1 ps at SS on lane 4). The top's path from ``rot_lead[0]`` to
       lane 4 runs round the PLL keep-out and launches at 568.5 ps against
       lane 4's pin clock at 318.0 ps, and after the ECO stage and its swaps
       it misses setup at SS by 42.1 ps (run cms-22). In the lane the same
       path is the worst, at +60.4 ps (run lane-15, lane-14: +102.7 ps on
       another path).
     - medium
     - The lane is not changed. The top's patch stage now sizes the buffers
       and inverters on each path under 20 ps: the path from
       ``rot_lead[0]`` to lane 4 takes stronger sizes on six of its
       repeaters, and in run cms-23's sign-off it meets setup at SS by
       39.6 ps (the top's worst path, from the core reset into lane 0, by
       24.0 ps). An arming flop set where ``rot_slot[1]`` is 1 (a
       count of 2 or 3 mod 4) needs no ``rot_slot[0]`` and, for a count that
       runs on, gives the same first rise at every scan exit (all 16 counts,
       and 192 align events after an exit, simulated with both rules). The
       same review found it worse than the present rule where a window left
       by shift loads the count (F16): in 36 of 2,048 exit states the window
       loads 0 from a count of 2 mod 4 within five edges, after the new flop
       is already set, and the first quarter rise comes without a half rise,
       also with the window's hold flag set, where the present rule has no
       fault. It waits for F16's mend, or for a flop that sets only where
       ``rot_slot[1]`` has been 1 on two edges (simulated, but it moves the
       first rise after an exit at 3 mod 4 from edge 3 to edge 7).
     - run cms-22's swap report at SS; the slack check of the top's
       sign-off
   * - F20
     - After scan shift or at power-up, before a core reset has cleared the
       window, the window's load of 0 (F16) can fall on an even count, so
       ``rot_slot`` is even on two edges in a row. A core reset sampled low
       on exactly those two edges never sets the half-clock copy, and the
       half-clock logic keeps its shifted state. A sweep of 252,000 exit
       and power-up states found 93 such resets with the mend of F17, and
       32,894 without it.
     - low
     - None yet. Mending F16 closes it, and so would a core flag that keeps
       a reset seen on an even edge until the next odd one (simulated by
       the review). The reset sequence of the integration notes holds the
       reset much longer, so it does not meet this case. It is open in the
       project's list of open items.
     - none
   * - F21
     - After the mend of F17, a reset of two or three low samples inside an
       align event ends in the core domain one or two edges before the
       first half edge takes it. A ``startup_done`` pulse that the event
       froze high is then taken again by ``epoch_ctrl``, so STATUS reads a
       scrub age of 0 where 15 is due. The stale ``scrub_pass_start`` and
       ``scrub_pass_done`` do no harm, and after a start-up pass the rows
       are clean, so no estimate is wrong.
     - low
     - ``epoch_ctrl`` ignores the three progress pulses while the half-clock
       copy of the reset is set. The AXI slave's half registers, which core
       registers cleared by the reset also read, act only through a request
       pulse, and the core copy of the request toggle gives its stale pulse
       while ``epoch_ctrl`` is still in reset, so they need no change. The
       mend is part of the functional ECO of run cms-26.
     - ``+test=startup`` of the ECO's bench, run cms-26
   * - F22
     - The specification said that a short reset inside an align event ends
       in the core domain one or two edges before the first half edge, and
       that the lanes' first keys after it meet half logic that has long
       been reset. A misaligned pulse at S, ``core_rst_n`` low on S + 12 and
       S + 13 (F = S + 15) and the chip's next pulse at S + 16 hold the half
       clock until S + 35, so ``epoch_ctrl`` runs 20 edges ahead of it, and
       the first rotation start at or after F + 16 is S + 35 itself.
     - low
     - The specification gives up to 20 edges, and says that the rotation
       start comes no earlier than the first half edge, since the event holds
       the count too. The mend of F21 follows the half-clock copy of the
       reset, not an edge count, and passed 2,156 such trials in the review.
     - the review's simulation
   * - F23
     - A pulse sampled at the last half rise before an align event's hold,
       AWVALID and WVALID of a THRESHOLD write raised after it, and
       ``core_rst_n`` low on the fifth and sixth edges after the pulse. The
       readies are half registers and stay high through the hold, and the
       first half rise after it (F + 3) takes both beats, although the
       interface held the readies low from F until the first rotation start
       at or after F + 16. The write is kept and completes after that start,
       as for a beat accepted before the reset.
     - low
     - The interface states that the second half rise after the reset takes
       effect can come after F, and that a beat can then be taken at the
       first half rise after the event. The readies are not gated with the
       half copy of the reset, because that core register would then drive
       the pins through a gate after the port registers with one core cycle
       to reach them.
     - none
