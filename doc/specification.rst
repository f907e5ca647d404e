Lucca-CMS specification
=======================

Lucca-CMS counts flows for the eight 50GbE ports of our network telemetry
chip. Each port's parser hands its lane a 128-bit flow key and the packet
length. The lane hashes the key and asks two shared tables about it. A
partitioned bloom filter in eight SRAMs says whether the flow has been seen in
this epoch, and a conservative-update count-min sketch in two external
QDR-II+ rows says how many bytes it has sent. The answers come back to the
lane, which reports the key with a 32-bit estimate, a new-flow flag and a
heavy-hitter flag, 22 quarter cycles after it took the key.

The block is built on ASAP7 at 1,066 MHz with OpenROAD-flow-scripts. What is
seen at its ports and registers is fixed in *Lucca-CMS interface*, which the
testbench is written from.

Levels and units
----------------

We harden the lane once and place it eight times. Everything else is flat at
the top.

==============  ==============  =============  =============  =====================================================
Level           Module          First plan     Placed, K = 4  Units
==============  ==============  =============  =============  =====================================================
lane (x 8)      ``lucca_lane``  24,000 each    7,135 each     ``lane_clocking``, ``key_ingress``, ``flow_hash``,
                                                              ``key_store``, ``lane_issue``, ``report_egress``
top             ``lucca_cms``   19,000 own     23,814 own     ``cms_clocking``, ``cms_rotation``, ``bloom_group``
                                                              (x K), ``sketch_port`` (x 2), ``sketch_update``,
                                                              ``epoch_ctrl``, ``axi_regs``, ``sram_2048x39``
                                                              (x 2K)
==============  ==============  =============  =============  =====================================================

The first plan's total was 8 x 24,000 + 19,000 = 211,000 placed cells and six
SRAMs. The design places at 8 x 7,135 + 23,814 = 80,894 cells before the
clock tree, with eight SRAMs (see Sizing at the first synthesis). Routed,
with the clock trees, the port buffers and the hold buffers, the block has
145,906 cells, 10,551 in each lane (run lane-07) and 61,498 at the top (run
cms-08). Most of the growth is hold buffers, 3,032 in the lane (run lane-07)
and 23,369 at the top (run cms-08, see Hold repair). SRAMs, clock gates,
clock muxes and synchronizers sit behind the wrappers ``sram_2048x39``
(around ``fakeram7_2048x39``), ``clock_gate``, ``clock_mux``, ``sync_2ff``
and ``reset_sync``.

The sizing parameter is ``BLOOM_HASHES`` (K) in ``lucca_pkg``. It was planned
at 3, is accepted from 2 to 4, and is set to 4. Each lane computes K + 2 CRCs
and the top has K bloom groups of two macros, so K = 4 gives six CRCs, four
bloom groups and eight SRAMs in four mirrored pairs. Throughput does not
depend on K. At the first synthesis we count cells, project the placed count
from the growth measured through placement, and set K to the value whose
projected total is nearest 211,000. If the design is still off with K set, the
planned sizes in this document are corrected. Nothing is padded or cut to
reach them. Because the floorplan scripts find the macros by query, they
follow K.

Sizing at the first synthesis
-----------------------------

The lane was synthesized and placed first at K = 3, then again at K = 4, and
the top's own logic was placed at K = 4 with the lane's views. The placed
counts are before the clock tree.

=========================================  ================  ================  =================
Figure                                     K = 3             K = 4             Run
=========================================  ================  ================  =================
lane, synthesized                          5,965 cells       6,470 cells       lane-02, lane-05
lane, placed                               6,620 cells       7,135 cells       lane-03, lane-05
lane outline at 56% of its core (um)       114.048 x 22.41   114.048 x 24.03   lane-02, lane-05
lane SLVT share                            23.1%             26.7%             lane-03, lane-05
top's own logic, generic Yosys synthesis                     22,550 cells
top's own logic, placed                                      23,814 cells      cms-02
top SLVT share                                               6.5%              cms-02
projected total                            about 75,000      80,894
=========================================  ================  ================  =================

The top's figure is from the last of the three placements of run cms-02. The
projected total at K = 4 is 8 x 7,135 + 23,814 = 80,894 cells. Both totals
are well under the planned 211,000, at 36% and 38% of it, so K = 4 is the
value nearest the plan and ``lucca_pkg`` sets it. With K = 4 each lane
computes all six polynomials, four for the bloom groups and then the two
sketch rows on CRC-32/AUTOSAR (0xF4ACFB13) and CRC-32D (0xA833982B). The
planned sizes in this document are corrected to the measured ones, and
nothing was padded or cut.

The limits files carry a planned cell count for each level, 14,000 for the
lane and 38,000 for the top. Sign-off's size check counts the logic cells of
the synthesized netlist, buffers and ties aside, and fails only above one and
a half times the planned count (21,000 and 57,000). The lane has 6,247 such
cells (run lane-07) and the top 24,616 of its own (run cms-08), so both pass
with room. The figures bound growth and are not size targets.

Rotation and slots
------------------

A rotation is 16 core cycles, which is eight half cycles or four quarter
cycles. The top keeps a rotation count ``rot`` from 0 to 15, and all divided
clocks are decoded from it (see Clocks and modes). Each lane has a fixed
share of each shared resource in each rotation. Banks therefore cannot
conflict, and nothing needs arbitration.

=====  ====  =======  ===================  ==========================
Count  Half  Quarter  Bloom access (each   Sketch slot (both rows)
                      group)
=====  ====  =======  ===================  ==========================
0      high  high     read, lane 0         lane 0
1      low   high     write, lane 6        lane 0
2      high  low      read, lane 1         lane 1
3      low   low      write, lane 7        lane 1
4      high  high     read, lane 2         lane 2
5      low   high     write, lane 0        lane 2
6      high  low      read, lane 3         lane 3
7      low   low      write, lane 1        lane 3
8      high  high     read, lane 4         lane 4
9      low   high     write, lane 2        lane 4
10     high  low      read, lane 5         lane 5
11     low   low      write, lane 3        lane 5
12     high  high     read, lane 6         lane 6
13     low   high     write, lane 4        lane 6
14     high  low      read, lane 7         lane 7
15     low   low      write, lane 5        lane 7
=====  ====  =======  ===================  ==========================

Lane n reads each bloom group in cycle 2n of the group's count and writes the
word back five cycles later, at an odd count (the writes at counts 1 and 3
belong to lanes 6 and 7 of the previous rotation). Because reads fall on even
counts and writes on odd ones, a single-port macro does not see both in one
cycle. One index bit picks the macro, and the other macro of the group is idle
in that cycle. In the sketch, lane n owns half cycle n of both rows.

Eight keys every 16 core cycles of 0.938 ns give 8 / 15.0 ns = 533 Mkeys/s,
one key per two core cycles. Eight 50GbE ports at 80-byte packets (100 bytes
on the wire with preamble and gap) send 500 Mpackets/s, so at the rated mix
about one slot in 16 (6.25%) is idle.

The table gives the order of the slots. Each unit keeps that order at a
fixed offset from ``rot``, and a key issued in rotation R passes these edges
(a value of 16 or more is that value less 16 in rotation R + 1):

=================================================  ==============================
Event                                              Edge at which ``rot`` becomes
=================================================  ==============================
lane's request registers load                      1 of R
top samples the requests                           2 of R
macros sample lane n's bloom read address (E0)     4 + 2n
lane n's sketch command leaves ``sketch_update``   6 + 2n
top's answer registers load                        3 of R + 4
lane samples its answers                           5 of R + 4
=================================================  ==============================

The bloom groups keep their own count, three behind ``rot``, and the bloom
column of the table is in that count. Lane n's sketch command leaves n + 2
half edges after the top samples the requests.

Lane pipeline
-------------

``lane_clocking`` registers ``rot_slot`` and ``sync_phase`` at the lane's pins
and holds the quarter divider, its next-level register and the scan bypass
mux. The top sends both signals one cycle early. The registered copies then
have the timing of the top's copies, and no path from a top register crosses
the die into lane logic in one cycle. The divider output leaves on ``pclk``,
and the top wires that net to the parser and back into ``qclk``, which clocks
the lane's quarter registers.

``key_ingress`` captures the key ports on ``qclk``, keeps the first key of
each rotation and moves it into the core domain. A second key in the same
rotation is dropped with a one-cycle ``key_drop`` pulse in the core domain,
even when a short lane reset has flushed the first one.

``flow_hash`` computes K + 2 CRC-32s over the 128 key bits from a zero
start, each with its own polynomial in the order of ``lucca_pkg``. Hash h
(0 to K - 1) serves bloom group h, and hashes K and K + 1 serve sketch rows
0 and 1. A bloom index is the low 17 bits of its CRC (12-bit word, 5-bit bit)
and a sketch index the low 21 bits. We use a different polynomial for each
hash because one polynomial with several seeds gives hashes that differ only
by a constant, and two keys that collide in one of them would then collide in
all. A CRC is linear, so the CRC from start value ``SEEDh`` is the unseeded
CRC XOR the CRC of 128 zero bits from ``SEEDh``. The top XORs that term in
after its slot mux, so no seed wires reach the lanes.

``key_store`` keeps the key and length of every key in flight, seven at
most, in the holding register, a ring of five entries and the join register.
A key stays until ``k + 22``, and a key captured at phase 3 can be
followed by a key at phase 0 of each of the next six rotations, the last of
them captured at ``k + 21``. ``lane_issue`` loads the request registers at
count 1. ``report_egress`` joins the K old bits and the sketch answer, moves
them to the quarter domain and reports at the fixed latency.

Latency
~~~~~~~

The latency L counts quarter edges from the edge ``k`` that captures the key
to the edge at which the report registers update. The worst key is one
captured at phase 0, at count 0 of rotation r:

==================================================  ==================
Step                                                Core cycles after
                                                    capture
==================================================  ==================
capture at count 0 of r                             0
request registers at count 1 of R = r + 1           17
top samples the request at count 2 of R             18
answers in the top's registers at count 3 of R + 4  83
lane samples the answers at count 5 of R + 4        85
next quarter edge, count 8 of R + 4                 88
==================================================  ==================

The report registers are quarter registers, and the first quarter edge after
the lane has sampled its answers is count 8. That gives 88 core cycles, which
is L = 22 quarter cycles, against the specification's limit of 24. A key
captured at a later phase gets its answers sooner, and ``key_store`` holds it
until ``k + 22``, so every key and lane has the same L. Seen from the parser,
which drives the key one quarter edge before ``k`` and samples the report one
edge after ``k + 22``, the round trip is 24 quarter cycles.

A key captured at phase 3 (count 12) must reach the request registers at
count 1 of the next rotation, five core cycles later. The crossing into the
core domain and the hash therefore fit in five core cycles. The first plan's
budget of 20 quarter cycles let each lane issue in its own slot. With one
request count and one answer count for all lanes, the latency is 22.

Bloom groups
------------

Each group holds 128 Kbit as 4,096 words of 32 data bits and 7 SEC-DED check
bits, in two 2048x39 macros. Index bits [16:5] select the word, and one of
them selects the macro. A lookup reads its word, sets its bit and writes the
word back. The read-set-write loop is five core cycles from the read address
to the write address at the macro, which meets the specification's limit of
five with the SRAM read included.

====  =========================================================================
Edge  Stage
====  =========================================================================
E0    macro samples the read address (lane slot, after the seed term)
E1    read data registered beside the macro
E2    syndrome and single-bit correction
E3    forward compare and merge against the two older lookups, then set the
      bit and record the old bit
E4    check bits encoded
E5    macro samples the write
====  =========================================================================

A lookup read at E0 cannot see the writes of the lookups read at E0 - 2 and
E0 - 4, because those land at E0 + 3 and E0 + 1. Older lookups have written
before E0. At the moment of its merge the newer of the two sits in the E4
register, and the older has already left the pipeline with its write. A
write-history register (word, address, valid) is loaded with every write and
compared at E3 behind the E4 register, and the newer match wins. For
example, lanes 0, 1 and 2 all hit word W with different bits. Lane 2's read
at count 4 misses both older writes. At its merge, lane 1's word (which
already merged lane 0's) is in the E4 register and is taken. Had lane 1 hit
another word, lane 0's write would be taken from the history register.

The loop-carried path is one core cycle, from the E4 register through the
compare and merge into the E3 register. It runs beside macros 166.6 um tall,
so each group's stages are placed up the channel between its two macros in
loop order (see Floorplan).

A word with an uncorrectable error carries a flag down the pipeline and
through the forward. It merges as all ones, so it can only give false
positives, and it is written back with good check bits. Errors are counted
once, for reads whose data no forward replaces. A single-bit error is
corrected and the corrected word is written back. The old bit goes to the
lane, which sets ``rpt_new_flow`` when any of its K old bits was 0.

When a sweep starts, the history register and the E4 forward are
invalidated. Without that, the first lookup after the sweep that matched the
history register would merge the last word written before it and bring old
bits back.

Sketch
------

Each row holds 2M counters behind a PHY controller port on the half clock. A
36-bit word holds a 32-bit count and a 4-bit epoch tag. ``sketch_port`` 0 at
the west edge and 1 at the east edge hold only the port registers and one
register hop toward the centre in each direction. ``sketch_update`` sits
beside the macro cluster and does the rest in the half domain.

For each key, each row merges the newest write still in flight to the same
address from its window. A count, read or forwarded, whose tag is not the
key's own tag then counts as 0. The estimate is min(count0, count1) plus the
length, saturating at 2^32 - 1. Each row writes max(count, estimate) with the
key's tag, and the heavy flag is estimate >= threshold. The merge, min, add
and max of one key fit in one half cycle, so back-to-back keys to one counter
are exact. Window entries keep their own tags, so a count written in the old
epoch reads as 0 for a key of the new one even when it comes from the window.

Window depth
~~~~~~~~~~~~

Take a key whose read command is registered in ``sketch_update`` at half edge
``t``. Its operation then passes these half edges:

==========  ==========================================================
Half edge   Event
==========  ==========================================================
t + 1       hop register toward the PHY
t + 2       port register, command driven to the PHY
t + 14      port register samples the read data (12 half cycles)
t + 15      hop register toward the centre
t + 16      read-data register beside the merge
t + 17      merge, estimate and write command registered
t + 19      write driven to the PHY, row updated at t + 20
==========  ==========================================================

A later read registered at ``t + 17`` is driven from ``t + 19``, the same
edge as the write, and gets the old word. A read registered at ``t + 18``
gets the new one. So the window must hold the writes of the 17 newer
operations. In general

   W = P + h_out + h_in + m

with P = 12 the PHY's read return, h_out the registers between the update's
command register and the pin (2), h_in those between the port's sampling
register and the merge (2), and m the update stages ending in the write
register (1). The two registers of h_in are the hop register and a local
read-data register beside the merge, so the window is W = 12 + 2 + 2 + 1 = 17
deep. The first plan estimated about 19.

W is also bounded by the answer timing. The plan registered lane 7's command
at count 14 of rotation R + 1, 30 core cycles after the start of R, with its
estimate ready 2W core cycles later. The answer register loads at count 3 of
R + 4, 67 core cycles after the start of R, and needs the estimate at least
one core cycle earlier, so 30 + 2W <= 66 and W <= 18. In the RTL lane 7's
command leaves ``sketch_update`` at count 4 of R + 1, twelve core cycles
earlier than in the plan, which only adds margin. The window of 17 is within
the bound of 18.

Epochs
------

A clear request takes effect at a rotation start B (the first after the
request's BVALID edge, or later while it is held). From B the epoch tag is
one more, mod 16, and the staged seeds are in force. Every key is stamped
with the epoch of its issue rotation, and both tables use that stamp, so a
key sees one epoch in the bloom groups and in the sketch. Old counts then read
as zero without a sweep of the rows, because their tag is no longer the
key's.

Seed writes are staged and applied at the next clear or start-up pass,
because a hash that changes inside an epoch would lose counts and mark old
flows new.

A new threshold is applied at the fourth rotation start after the
core edge at which its write's BVALID rises. Keys issued before that rotation
start use the old value, and keys issued from it on use the new one. The
value crosses into the core domain and waits for that rotation start. A key
meets the threshold in the update up to three rotations after its issue, so
the update keeps the old value until the first key issued at that rotation
start reaches the compare.

Scrub
~~~~~

Every sketch slot that carries no key carries a scrub operation, an update
with length 0 and the tag of its rotation. It rewrites one address in both
rows, so a stale count becomes 0 with the current tag. The scrub address
walks 0 to 2^21 - 1 and wraps, and a pass starts at address 0. Slots of lanes
6 and 7 skip address 0 (see *Lucca-CMS interface*, section Table behaviour),
because they issue after the next rotation start, and a pass start must reach
the epoch control ahead of a clear that changes the tag of later slots. The
scrub goes through the window like a key.

Hold of a clear
~~~~~~~~~~~~~~~

A 4-bit tag aliases after 16 clears. A counter untouched for 16 epochs would
carry the current tag again and report its old count. A clear into the next
tag is therefore allowed only when a complete scrub pass has both started and
finished since the end of the epoch that last used that tag. Until then the
clear is held and ``STATUS.clear_pending`` is 1. The scrub age in ``STATUS``
counts the clears since the later of the start of the newest complete pass
and the last ``rows_clean``, and a clear may go ahead when it is at most 14.

Keys issued before a clear still carry the old tag, and their writes land up
to three rotations after the clear's rotation start B. A scrub pass that
starts in rotations B to B + 3 can therefore be overtaken by an old-tag
write to an address it has already rewritten. Such a pass counts as begun
in the previous epoch, so its scrub age starts at 1, not 0.

A pass that merely finished within the last 15 epochs is not enough. Such a
pass may have been under way when the tag's last epoch ended, and its early
writes, which still carried that tag, could be made current again by a later
clear.

At the rated mix 6.25% of the 533 million slots per second are idle, so a
pass of 2^21 idle slots takes

   D = 2^21 / (0.0625 x 533 M/s) = 63 ms.

Passes run back to back. The 15 epochs between the end of the tag's last
epoch and the next clear must hold a complete pass, and in the worst phase a
pass has just begun when that window opens, so the next one ends 2D later.
Clears at a steady period T are not held when 15 T >= 2D, which gives

   T_min = 2D / 15 = 8.4 ms

at the rated mix. That is twice the first plan's 4.2 ms (D / 15). With no
traffic every slot scrubs, D = 2^21 x 1.876 ns = 3.9 ms and T_min = 0.52 ms.
At full load no slot is idle, the scrub stops and clears wait.

Start-up pass
~~~~~~~~~~~~~

After power-up the rows hold arbitrary data, and one counter in 16 would
carry the current tag. Software zeroes them with a start-up pass. Every
sketch slot then writes count 0 with the current tag at the next address in
both rows, whatever was read, for all 2^21 addresses (2^21 half cycles,
3.9 ms). The write is unconditional so that no old count survives because its
tag happened to match. A bloom sweep starts with the pass. Keys issued while
it runs are refused (estimate 0, both flags 0, neither table touched) and
counted. When the pass finishes the scrub age is 0.

``CTRL.rows_clean`` sets the scrub age to 0 without a pass. Software may
write it only when every nonzero count in both rows carries the current tag,
as after the PHY has zeroed the rows or right after a start-up pass. A count
with any other tag would become current again within the next 15 clears,
which the age of 0 lets through. In one ``CTRL`` write, ``rows_clean`` acts
before ``clear``. A scrub pass that began before a ``rows_clean`` and
finishes after it leaves the age as ``rows_clean`` set it.

Bloom sweep
~~~~~~~~~~~

The bloom groups have no tags, so every clear sweeps them. The sweep waits
for the write of the last lookup issued before B (read at count 14 of B, write
five cycles later), which is six cycles after that read, and then writes
zeros through both macros of every group in 2,048 cycles. The sweep
takes 2,054 core cycles (1.93 us), and the keys of 129 rotations, B to
B + 128, fall in it (2,064 core cycles, 1.94 us).

A lookup in the sweep reads as all zeros and writes nothing, so its key
reports new-flow set and is not inserted, and it is counted in
``SWEEP_KEYS``. A flow seen in that window reports new-flow again after it.
Exact insertion during the sweep would need a 4,096-bit swept map per group,
about 30,000 cells at the top, so we keep the window and count the keys in
it.

Configuration
-------------

``axi_regs`` is an AXI4-Lite slave on the half clock with one read and one
write outstanding. It holds the staged seeds and threshold, epoch control and
status, and the counters of corrected and uncorrectable SEC-DED words,
dropped keys, keys in a sweep and refused keys. The active copies of the
seeds and threshold live in the core and half datapaths. The ``key_drop``
pulses are counted in the core domain at the top and the counts cross to the
half clock inside ``axi_regs``. The register map is in *Lucca-CMS
interface*, section Registers.

Resets
------

Each reset input is asynchronous, synchronized by two flops in its own domain
and applied synchronously, because ASAP7 scan flops have no asynchronous
reset. No reset stops a clock, since the dividers and the rotation count are
never reset.

===============  =====================================================================
Reset            What it does alone
===============  =====================================================================
``core_rst_n``   Resets the core and half datapaths, all registers behind the AXI
                 slave and the core side of each lane. While it is asserted and for
                 about one rotation after (edges in *Lucca-CMS interface*, section
                 Resets), the parser side of each lane behaves as in lane reset and
                 the AXI slave holds AWREADY, WREADY and ARREADY low. An
                 address or data beat accepted before the reset is kept, and its read
                 or write completes after that rotation. A read then returns the
                 reset value. The PHY ports issue no command.
``axi_aresetn``  Resets only the AXI slave's handshake state. Seeds, threshold,
                 control and counters survive, so traffic goes on with the same
                 hashes.
``laneN_rst_n``  Resets one lane's parser side. The lane ignores keys, flushes the keys
                 in flight so that no report of a key taken before the reset comes out
                 after it, and leaves its slots idle. The other lanes are untouched.
===============  =====================================================================

The PHY enables (``qdrN_rd_en``, ``qdrN_wr_en``) and the AXI readies leave
from half-clock registers, so they fall at the second rising edge of the half
clock at or after the core reset takes effect, and keep their values while an
align event or the power-up window holds the half clock. The core register
that carries the reset to the half clock changes only on edges where ``rot``
becomes odd, so no half edge reads it as it changes, and once set it falls
only on such an edge before which ``rot`` was even, which in running order
follows a half rise. A reset of two or three low samples inside an align
event therefore acts at the first half edge after the event instead of
passing unseen.

Such a reset ends in the core domain before that first half edge, while the
half registers still hold their values from before it. It ends one or two
edges earlier for a reset inside one event, and up to 20 where a pulse sampled
after the window clear starts another event. ``epoch_ctrl`` therefore ignores
the scrub progress pulses of ``sketch_update`` (``startup_done``,
``scrub_pass_start`` and ``scrub_pass_done``) while the half copy of the reset
is set, so that a pulse frozen high by the event does not finish a start-up
pass after the reset. The other half registers that reach core registers
cleared by the reset are those of the AXI slave (the request toggle and kind,
the staged seeds and threshold), and they act only through a request pulse.
The core copy of the toggle leaves reset one edge before ``epoch_ctrl`` does,
so a stale toggle gives its pulse while ``epoch_ctrl`` is still in reset, and
the half edge that later clears the toggle clears the request kind with it, so
that change makes no request either. The answers to the lanes pass through
registers without a reset, and the lanes take no key before the first rotation
start at or after ``F + 16``. An event holds the count as well as the half
clock, so that rotation start comes no earlier than the first half edge after
the reset, and every key taken from it meets half logic that has been reset.

The core reset holds WREADY as well as the address readies, because a data
beat accepted alone during the reset would otherwise be lost and the next
write address would pair with the wrong data. The edges at which each reset
takes effect and ends are given in *Lucca-CMS interface*, section Resets.

Align events
------------

A sync pulse asks for ``rot`` to become 0 three core edges later. If the
count already does that, nothing changes, so the chip may repeat the pulse.
Otherwise it starts an align event. The slots go idle, the bloom loop drains
and the keys in flight are dropped and counted. The count runs on to its next
value of 3 mod 4, holds there, and becomes 0 sixteen edges after the
requested edge. All divided clocks are low while the count holds. No phase is
therefore shorter than nominal, and all nine dividers rise together.

The event logic times its edges from the pulse, not from ``rot``, and loads
``rot`` with 0 at the end of the window after every pulse, aligned or not. For
an aligned pulse that load changes nothing. Out of core reset, a window with
no hold that no pulse has opened since the reset ended is skipped, so once a
core reset has cleared the window the count cannot jump outside an event.
Before that, at power-up and after scan shift, a window left with its opened
flag set still loads the count once, up to 29 edges after the clock starts,
and can give a divided clock one short phase (*Lucca-CMS design review*,
item F16). In core reset the load always goes ahead, because the four-state
netlist simulation needs it to make the count known, and ``sync_phase`` is
raised for that cycle so that the lanes see it as an event. Pulses inside an
event are ignored both in and out of core reset, so a chip that pulses once a
rotation cannot keep an event running, and the clocks stopped, through a
reset. The window is cleared once, two core edges after the core reset takes
effect (see *Lucca-CMS interface*, section Sync and align events), and not for
the rest of the reset, since a longer clear would cut short the
event of the pulse that the reset sequence sends. In a four-state simulation,
where ``rot`` starts unknown because it has no reset, the first pulse after
that clear makes the count known. The load of 0 is kept apart from the count
logic in synthesis, because folded into it the upper bits of the count came
out as functions of themselves and stayed unknown in the netlist.

The reset sequence sends that pulse while ``core_rst_n`` is still low (see
*Lucca-CMS integration notes*, section Leaving reset). The half and quarter
clocks are then known and running while the reset acts, and the half and
quarter registers, which apply the reset at their own edges, come out of it
known.

Each of the nine dividers is a single flop fed by one gate from a next-level
flop clocked with it (on the same buffer at the top, one buffer later in the
lane, see Clock trees), which is loaded from the top's count two cycles ahead
of ``rot`` (``rot_lead``, seen on ``rot_slot`` at the lanes). The half clock
is high on even counts and each quarter clock is high on counts 0 and 1 mod 4.
Besides the lanes' arming flops, which agree once the count has passed 3 mod
4 after power-up, a
divider holds no state of its own, so the dividers cannot disagree with each
other. After scan shift the count holds shifted data, and the sync pulse of
the reset sequence realigns the rotation to the chip. The half divider follows
the count from the first functional edge. A quarter divider that did the same
would rise at once on a count of 1 mod 4 and make a high phase of one core
cycle, so in each lane an arming flop, cleared in shift and set where
``rot_slot`` is 3 mod 4, holds the quarter divider's next level low until the
count has passed 3 mod 4. Its first rise then comes with a half rise. No align
event depends on seeing ``test_mode`` fall.

The nine divider flops, their next-level flops and the lanes' arming flops
are not scan flops and are left out of the scan chains on purpose. The inputs
of each of them are forced to 0 while ``scan_en`` is 1. All divided clocks are
then low when shift ends, and no stale next level makes a short phase after
it. When ``test_mode`` then falls, each bypass mux moves from a stopped low
clock to a low divider, and no divided tree sees an edge. A divider loaded
with shifted data could hold 1 and raise its tree alone at that moment, which
would give its registers a capture that no pattern expects.

Clocks and modes
----------------

=====================================  ==========================================  ===========  ================================
SDC clock                              Source                                      Period (ns)  Domain
=====================================  ==========================================  ===========  ================================
``core_clk``                           top port, south edge beside the keep-out    0.938        lanes' core logic, bloom groups,
                                                                                                rotation, SRAMs
``half_clk``                           divider flop in ``cms_clocking``            1.876        AXI slave, sketch
``qdr0_clk``, ``qdr1_clk``,            forwarded ``half_clk`` on output ports      1.876        PHY ports, AXI master
``axi_clk``
``quarter_clk`` (lane, on ``qclk``),   divider flop in each ``lane_clocking``      3.752        key ingress, report egress
``quarter_clk0`` to ``quarter_clk7``
(top)
``pclk`` (lane), ``lane0_pclk`` to     forwarded quarter clock                     3.752        parser
``lane7_pclk`` (top)
``scan_clk``                           top port                                    10.0         mode ``scan`` only
=====================================  ==========================================  ===========  ================================

The modes are ``func`` and ``scan`` (shift, with ``test_mode`` and
``scan_en`` at 1). In ``scan`` a clock mux at the root selects ``scan_clk``,
every divider is bypassed by its own mux, and each lane sees the scan clock
on ``core_clk``. Because ``test_mode`` changes only while the test controller
holds both clocks stopped low, the root mux is a plain mux cell. So are the
divider bypass muxes, whose functional inputs are then low as well (see
Align events). Each lane has two scan chains and the top four, each with its
own port pair (20 in all). Each ``scan_out`` is the AND of its chain's last
register and ``test_mode``, so it is low in ``func`` and carries the chain in
``scan``. The chain's last register holds data with no reset, and without the
gate ``scan_out`` stayed unknown after reset until that register was first
written (runs cms-09 and cms-10). Clock gates come from the ``clock_gate``
wrapper, and ``scan_en`` holds them open during shift.

The core, half and quarter clocks are one synchronous family. Every
cross-ratio path is timed as one core cycle, and none has a multicycle
exception.

=======================  ==========  ======================================================
Crossing                 Level       Paths
=======================  ==========  ======================================================
core to half             top         sampled requests into ``sketch_update``, epoch stamp
                                     and threshold, status and counts into ``axi_regs``
half to core             top         sketch answers into the answer registers, scrub
                                     progress into ``epoch_ctrl``, register requests
quarter to core          lane        ``key_ingress``, the port reset
core to quarter          lane        ``report_egress``
=======================  ==========  ======================================================

No crossing spans a level. The lane's parser ports are timed against its
``qclk`` port, because OpenSTA's timing model writes arcs only to clocks on
ports.

Timing targets
~~~~~~~~~~~~~~

Timing is signed off at SS, 0.63 V, 100 C with OCV, and hold also at FF.

==============================================  =========================================
Item                                            Limit
==============================================  =========================================
setup uncertainty                               30 ps core, 55 ps half, 110 ps quarter
hold uncertainty                                8 ps
key inputs, report outputs                      1.7 ns in, 1.5 ns out (quarter)
AXI4-Lite                                       840 ps each way (half)
``sync``                                        420 ps in (core)
PHY ports, against ``qdrN_clk`` at the pin      out 840 ps max and 60 ps min, in 900 ps
                                                max and 150 ps min
insertion delay                                 600 ps core, 710 ps divided clocks
skew                                            100 ps in each domain and across every
                                                cross-ratio path
SLVT share                                      at most 35% of cells
bloom read-to-write loop                        at most 5 core cycles
key-to-report latency                           at most 24 quarter cycles
==============================================  =========================================

Floorplan
---------

The die is 643.68 x 321.84 um (run cms-02, unchanged in run cms-08). The
chip's core PLL takes a hard placement and routing blockage at x 257.5 to
386.2 um, y 0 to 80.5 um, a fifth of the width by a quarter of the height, in
the middle of the south edge.

Lane outline
~~~~~~~~~~~~

The lane is a strip 114.048 um long, and its height is set by its placed
cells at 56% utilization of the core. The first cut came from the planned
24,000 cells at an assumed average placed ASAP7 cell of 0.112 um2 (a mix of
two-input gates at 0.04 to 0.13 um2 and scan flops at 0.37 um2). They would
take 2,688 um2, an outline of 4,800 um2 at 56%, which over 114 um is 42 um
or 155 rows. The first synthesis replaced that estimate. At K = 4 the lane
places at 7,135 cells and 1,365 um2 (run lane-05), which at 56% needs
2,438 um2 of core.

==========================  ===================  ===================
Figure                      First cut            Placed, K = 4
==========================  ===================  ===================
cells                       24,000 (planned)     7,135
cell area                   2,688 um2            1,365 um2
core                        4,800 um2            111.888 x 21.87 um,
                                                 81 rows
outline                     114 x 42 um          114.048 x 24.03 um
==========================  ===================  ===================

The outline adds a margin of 1.08 um on every side of the core. The
utilization is taken over the core, as the flow reports it, and the
floorplan check holds the placed lane to 56% +- 3%. The hold buffers then
raise the routed lane to 67.8% (run lane-07), which still routes with no
violation.

Die outline
~~~~~~~~~~~

The south edge sets the width. On each side of the keep-out, which takes a
fifth of the width, there are two lanes, the 10.8 um channel between them and
16.2 um of pin room beside the keep-out, 2 x 114.048 + 10.8 + 16.2 =
255.1 um. With the core's margin of 2.16 um at each die edge these fill
0.4 W, so W = (2 x 2.16 + 2 x 255.1) / 0.8 = 643.1 um, rounded up to a
1.08 um step, 643.68 um.

The height is W / 2 = 321.84 um. Above the keep-out, the upright macros are
166.6 um tall and stand 10.8 um above it, from y 91.3 to 257.9. Each lane
stands 16 rows (4.32 um) off the core's edge, and that band holds the parser
ports' buffers. The north lanes take y 291.33 to 315.36, which leaves
33.4 um between the cluster and the north lanes for the top's routing. The
stack above the keep-out is the core margin, the port band, a north lane,
21.6 um of routing room and the macros with their 10.8 um gap, 2.16 + 4.32 +
24.03 + 21.6 + 166.6 + 10.8 = 229.5 um. It would fit in three quarters of a
height of 306.0 um, so the height is set by W / 2.

The north edge holds four lanes and three channels in 4 x 114.048 + 3 x 10.8
= 488.6 um, centred, from x 77.6 to 566.2. The top's own cells take far less
area than the middle band (61,498 cells and 7,675 um2 routed in run cms-08,
under 4% of the core), which leaves room for the repeaters of the long wires
and the clock branches.

Placement
~~~~~~~~~

==============================  ==========================================================================
Object                          Place
==============================  ==========================================================================
lanes 0 to 3                    north edge, x 77.6 to 566.2, y 291.33 to 315.36
lanes 4 and 5                   south edge, x 2.16 to 241.1, y 6.48 to 30.51, mirrored about the x axis
lanes 6 and 7                   south edge, x 402.6 to 641.5, y 6.48 to 30.51, mirrored about the x axis
parser port buffers             the four rows of the 16-row band nearest the core edge, each in line
                                with its die pin and lane pin, in turn over the four rows
bloom macros                    four pairs centred over the keep-out, x 176.3 to 467.4, y 91.3 to 257.9,
                                10.8 um between pairs
PHY port registers              beside their pins at the west and east core edges, with the inverter and
                                port buffer of each path in one row
``sketch_port`` 0 and 1         the rest of each port but its hop registers in four columns beside its
                                pins, at mid height
clock root                      the root mux, the half mux and the half divider beside the ``core_clk``
                                pin, at the keep-out's west corner
==============================  ==========================================================================

The objects in the table are placed by the flow's scripts. Everything else
is left to the placer. In the routed top of run cms-08 it put ``axi_regs``
south-east of the keep-out beside the AXI pins, with the rotation's lead
count at the keep-out's east corner (about x 387, y 37 um), ``epoch_ctrl``
just above the keep-out, and most of ``sketch_update`` among and around the
macro pairs, with a fifth of it south-east of the keep-out.

The parser pins of each lane face its die edge, and its core-side pins are
centred on its inner edge. Channels between lanes are 10.8 um, within the
specification's maximum of 12 um. Each parser port runs from its die pin to
its buffer in the band and on to its lane pin, about 6.5 um in all, so the
buffers cost no routing in the channels, where they overflowed global routing
when they stood beside the lanes (run cms-04). In run cms-08 every parser port
has its buffer and global routing has no overflow.

Each PHY port's register is placed beside its pin, with the inverter that a
scan flop's QN output needs and the port buffer between them. The placement
hook finds these paths by query through buffers and inverters, removes all
other buffers on them, and stops when one register drives the ports of both
PHYs, since such a register cannot stand beside both pins. The RTL keeps each
PHY's port registers apart for that reason. ``make check-phy-registers`` holds
the register and every buffer and inverter on that path within 20 um of the
pin on the placed top. The limit comes from the wire delay at SS. The output
budget is 1,876 - 840 - 55 = 981 ps for clock-to-output, the inverter, the
port buffer and the wire, far more than they take, since the forwarded clock
trails the port registers' clock (see Clock trees). The bits of a port must
reach the PHY together, so the wire gets at most 30 ps, about a third of the
93.8 ps by which sign-off lets the port registers' clocks spread. The weakest
driver on that wire is an INVx1, which at SS adds 6.4 ps per fF, and M4 has
0.189 fF and 20.3 ohm per um. A wire of L um then adds about
1.21 L + 0.0019 L² ps, which reaches 30 ps at L = 24 um, and the check takes
20 um between cell and pin centres.

Each pair of macros is mirrored (MY and R0) so both pin columns face a 24 um
channel between them, which holds that group's pipeline. The macro's pins
are on M4 along one edge, read data in the lower 68 um, write data from 70
to 138 um and address and controls above. The group's stages are therefore
placed up the channel in loop order. E1 and E2 sit low beside the read data,
E3 and E4 above them, and the write data and address registers at the
heights of their pins. A pair is 64.7 um wide, so the four pairs and their
three gaps span 291 um.

Pins
~~~~

The top has 2,868 signal pins (K does not change them).

========  =======  ==========================================================================
Edge      Pins     Contents
========  =======  ==========================================================================
north     1,240    lanes 0 to 3, 310 each (key 145, report 163, ``pclk``, ``rst_n``), on M5,
                   each group in front of its lane
south     1,240    lanes 4 to 7 in the same way, split around the keep-out
south     5        west window beside the keep-out: ``core_clk``, ``core_rst_n``,
                   ``scan_clk``, ``test_mode``, ``scan_en``
south     109      east window beside the keep-out: ``sync`` at its west end, by the
                   keep-out's east corner, then the AXI4-Lite pins
west      137      PHY 0 port (117) at mid height, and scan ports 0 to 3, 8 to 11, 16 and 17
                   below it (``scan_in`` and ``scan_out`` each), on M4
east      137      PHY 1 port (117) at mid height, and scan ports 4 to 7, 12 to 15, 18 and 19
                   below it, on M4
========  =======  ==========================================================================

Each lane's two chains end on the die side nearest the lane (ports 2n and
2n + 1 for lane n), and the top's four chains (ports 16 to 19) are split
between the two sides.

A lane has 311 pins on its outer edge and 179 on its inner edge at K = 4, all
on M5. On the outer edge the keys take the west half, the reports the east
half, and ``port_rst_n``, ``qclk`` and ``pclk`` sit together in the middle.
The inner edge holds one group, four tracks apart (34 um), with the requests
west and the answers east, and ``core_clk`` takes its middle place, right
under ``qclk`` and ``pclk``. The divider and the cells from it to ``pclk``
then stand in one short column between the two edges (run lane-07).

Routing layers
~~~~~~~~~~~~~~

Lanes route on M1 to M6 and the top on M1 to M7, supply included. Over a lane
the top has only M7, which runs vertically, so the top crosses a lane north to
south and otherwise routes in the channels and the middle band. The macros
block M1 to M4, so the top crosses the cluster on M5 to M7.

Clock trees
-----------

The core clock enters at its pin on the south edge, just west of the
keep-out, and passes the root clock mux, which selects ``scan_clk`` in shift.
The root mux and the half mux are AO22x2 cells and the clock gates ICGx1
cells, too weak to drive a tree's root wire, so each drives its tree through
a BUFx12 at its output. From the root mux the tree builder spans the top's
register tree with BUFx12 alone and a repeater every 100 um. What lies far
from the centre, or would load the tree unevenly, is held off it and joined
by the clock-tree hook afterwards:

* each lane's ``core_clk`` pin, on a branch of its own,
* the registers within 60 um of the west and east core edges, on a local
  tree and a branch for each side and clock (in run cms-08 only half
  registers, the PHY port registers and their neighbours in the sketch ports,
  152 on each side),
* the registers in the channel west of the keep-out, within 60 um of its
  west edge and below its top, on a local tree and a branch for each clock
  (in run cms-19 the core reset synchronizer's first stage and 132 half
  registers of ``sketch_update``), since the tree builder fed them from the
  keep-out's east side and the router took those wires round over its top
  (design review F11),
* each SRAM, on a buffer of its own beside its clock pin, fed from the net
  above the nearest leaf, because its pin loads 25 fF and slowed a shared
  leaf past the clock slew limit (run cms-06),
* each lockup latch, on the leaf of the flop that launches into it,
* the port buffers of ``qdr0_clk``, ``qdr1_clk`` and ``axi_clk``, each on the
  half-tree leaf nearest its pin.

After the tree builder, each net of the core register tree that drives only
the tree's buffers and spans more than 100 um (half perimeter) gets a copy of
its driver for each load after the first, beside it on the same input. On
the global routes the register tree's root net reached its nearest loads
52 to 53 ps later than on the tree stage's placement estimate, which the
tree is balanced on, and with a wire of its own for each load the register
tree's branches moved by -1 to +19 ps between the two estimates instead of
+11 to +89 ps (runs cms-19 and cms-21, design review F11).

Each of the two clock gates (request sample and lane answers) is copied into
eight regions, two rows of four with equal register counts, so that no gated
subtree spans the die. In run cms-08 the copies clock 1,014 and 296
registers.

A branch is a chain of BUFx16f, one every 120 um along an L-shaped route from
its root, lifted 10 um above the keep-out where it would cross it, with a
buffer at the root so that the branches that share a root share only a short
wire. The lanes' branches leave the root mux through a buffer of their own,
ahead of anything that delays the register tree, and the edge groups leave
the output of the half mux. A branch that arrives early waits at its root,
not at its end, and the latest branch sets the rest. An edge group aims at
the mean arrival of its domain's registers, and a lane's pin at the core
mean less the lane's own insertion (238 ps, the mean in the routed lane of
run lane-07). At the tree stage of run cms-08 the lanes' pins came 375.7 to
410.6 ps after the clock pin, for 383.1 ps wanted, with lane 3 last on a
branch of five buffers.

Nine divider flops (one half, eight quarter) root nine trees. A register on a
cross-ratio path must land within 100 ps of its partner at both corners.
Because a divided leaf carries the divider's clock-to-output on top of the
core path, each divider is clocked ahead of the core leaves it trades with.
The divided clocks' larger insertion limit (710 ps against 600 ps) leaves
room for that. The pairs are balanced with like structure (the same buffer
types and wire layers) and not with delay cells alone, because delay cells
and wires scale differently from SS to FF. Each divider's next level is held
by a register clocked with it, and the clock reports count that register with
the divider as part of the tree's root, not as a register of the core domain.

At the top, the hook looks for the net of the core tree whose arrival leads
the mean core register by as much as the mean half register trails the
divider's clock pin, one buffer earlier still, and hangs the half divider and
its next-level register on one buffer of their own on that net. Where even the
root comes more than 20 ps too late, the divider takes the root and the
register tree waits behind a chain of the tree's own buffers. In run cms-08
the root was 22.5 ps too late, so the divider sits at the root and the
register tree is delayed by two buffers.

In the lane, the divider takes ``core_clk`` at the pin, ahead of the core
tree, and its next-level register one BUFx12 later. The cells from the
divider to ``pclk`` are SLVT cells in one column, with a BUFx4f port buffer.
The quarter tree after ``qclk`` has three stages: a BUFx16f at ``qclk``, the
two clock gates as ICGx4 cells (and one buffer for the ungated registers),
and BUFx12 leaves of twenty registers.

The ``sync`` pin feeds the lead count directly, since the count must react at
the edge that samples the pulse. That path has 938 - 420 - 30 = 488 ps for
the pin's wire and the compare with 14. The pin therefore enters at the
keep-out's east corner, where the placer puts the lead count (runs cms-08 and
cms-09), so that the wire does not round the keep-out. From a pin at the west
corner, about 130 um away, the wire went round the keep-out and was the top's
only setup miss after three ECO rounds (-79.8 ps at SS, run cms-09). Moving
the registers that ``sync`` reaches beside the pin, with the logic that only
they read, does not serve (run cms-10). The rest of their fan-out, the
divider's next-state logic among it, stays where the placer put it. The short
path from the pin takes hold buffers at FF, because the registers there are
clocked well after the reference register of the pin's input delay, and the
lead count moves further from the north lanes, so setup at SS misses on
``sync`` and on the lead count's paths to the lanes.

In each lane the path runs from the divider to ``pclk``, through the top's
wire and back into ``qclk``, and on into the quarter tree. The lane's SDCs
carry this loop's latency with the top's wire, 130 to 185 ps at SS and 70 to
105 ps at FF, as measured on the routed lane of run lane-07. Flat timing
checks it, and the lane's timing view must show setup arcs on ``key_*``
against ``qclk`` before the top floorplan is made.

The PHY ports are timed against ``qdrN_clk`` at its pin, with output delays of
840 ps max and 60 ps min and input delays of 900 ps max and 150 ps min. The
timer subtracts a minimum output delay from the hold requirement, so the 60 ps
lets the data change up to 60 ps, less the 8 ps of hold uncertainty, before
the clock edge at the pin. It does not ask the data to trail the clock, and
the flow builds no lead of ``qdrN_clk`` over the port registers' clock. Each
forwarded clock leaves through its port buffer from the half-tree leaf nearest
its pin, which for the PHY clocks is a leaf of the edge group that also clocks
the port registers, so ``qdrN_clk`` trails their clock by about its port
buffer. Setup is not at risk, because the outputs keep
1,876 - 840 - 55 = 981 ps and the inputs 921 ps for clock-to-output, wires
and setup time. In the routed top the QDR outputs keep +787.6 ps of setup at
SS and +81.9 ps of hold at FF (run cms-08).

Insertion budget
~~~~~~~~~~~~~~~~

The insertion limits hold for every register of the block, the lanes'
included, so each path from the ``core_clk`` pin is shared out between the
top and the lane. The measured figures below come from the flat clock report
of the routed top of run cms-08, with the routed lane of run lane-07 in every
copy, unless the table names another source.

======================================================  ============  ==========================================
Part of the path (SS)                                   Budget        Measured
======================================================  ============  ==========================================
``core_clk`` pin to the root mux output                 50 ps         41.6 ps (cms-07, tree stage)
``core_clk`` pin to each lane's ``core_clk`` pin        350 ps        332.9 to 431.8 ps (cms-08)
lane ``core_clk`` pin to its core registers             250 ps        192.4 to 238.4 ps (cms-08), 222 to 253 ps
                                                                      in the lane alone (lane-07)
lane ``core_clk`` pin to ``pclk`` and back to ``qclk``  130 + 40 ps   149.5 to 156.6 ps (cms-08), 130 ps to
                                                                      ``pclk`` in the lane alone (lane-07)
``qclk`` to the quarter registers                       180 ps        78.8 to 125.1 ps (cms-08)
``core_clk`` pin to the top's core registers            600 ps        SRAM clock pins 599.2 to 643.0 ps (cms-08),
                                                                      mean 566.7 ps (cms-08 sign-off), 573 to
                                                                      694 ps at the tree stage (cms-08 record)
======================================================  ============  ==========================================

A lane's core registers then see at most 50 + 300 + 250 = 600 ps, its
quarter registers 50 + 300 + 130 + 40 + 180 = 700 ps, and a core/quarter pair
inside a lane differs by the loop, the wire and the quarter tree less the
core tree, at most 100 ps.

In the routed top of run cms-08 the budget does not close for the core clock.
The lanes' branches take up to 81.8 ps more than their share, lane 3's most,
since it is about 530 um from the pin and its branch needs five BUFx16f
stages. The lanes' own trees take less than their share inside the top, so the
core insertion misses at lanes 2, 3 and 5, whose latest registers see 624.3,
661.3 and 602.5 ps, and at the SRAM clock pins. The report does not list the
top's own flops separately. The core skew is 136.1 ps, from lane 0's earliest
register (525.3 ps) to lane 3's latest, and the half skew 119.1 ps, inside
``sketch_update``. The quarter clocks meet their limit, lane 3's latest at
709.5 ps against 710, and every cross-ratio pair is within 100 ps, at most
82.7 ps (all in run cms-08).

At FF the routed tree gives about two thirds of the SS figures (core
insertion 440.0 against 661.3 ps, run cms-08). That is well inside the
insertion limits, so FF binds only the skews, and there the core skew misses
again (110.9 ps) while the half skew passes (92.5 ps, run cms-08).

The release build's top (run cms-15, which run cms-16 repeats byte for byte)
misses by more, because its patch rounds routed the clock nets again. Its
flat clock report gives, at SS, core insertion 728.2 ps, core skew 155.9 ps,
half skew 131.7 ps, quarter clocks 0, 1, 2 and 5 at 711.9 to 736.0 ps and
core to half pairs 114.8 ps. At FF the half skew is 108.4 ps and the rest
passes (core insertion 461.2 ps, core skew 99.7 ps). The core insertion and
the skews stand as open items of the top. Three attempts have missed them:
the branches of BUFx12 in run cms-06, the BUFx16f branches with the gate
copies and the shorter lane tree in run cms-08, and the tree stage of run
cms-10t, judged on placement wires and not kept in the flow.

Hold repair
~~~~~~~~~~~

After the clock tree the flow's stock sessions repair setup only, and its
repair at global routing is skipped at the top. Hold is repaired in a
separate stage (``flow/common/hold.tcl``), one mode and one corner per
session, with the sign-off constraints and case analysis. In a session of
both corners a divided or forwarded clock took the slow corner's latency at
the fast corner too, and ``scan_en`` was free in the functional mode, so
repair there chased misses that no single corner shows and buffered paths
that no sign-off mode times (runs cms-04 and lane-06). The scan sessions
leave ``scan_en`` free as well and time the shift and capture paths
together. With ``scan_en`` held at 1 the timer passes no edge through the
clock gates, and the registers behind them would go untimed in the session
while sign-off times them (194 hold misses in scan at FF, run cms-08). Each
session may add a bounded share of new buffers and leaves a margin above
zero.

=====  ==================================================  ===========  ======
Level  Sessions, in order                                  New buffers  Margin
=====  ==================================================  ===========  ======
lane   func FF, scan FF, func SS, scan SS                  40%          15 ps
top    func FF twice, scan FF, func SS, then slew,         20%          15 ps
       capacitance and fanout repair at SS
=====  ==================================================  ===========  ======

The lane's margin covers the few picoseconds by which hold inside a block
reads worse when the top is timed flat. Its bound is 40% because the first
func FF session stopped at 20% with -18 ps left (run lane-07). The lane signs
off with +10.0 ps of hold at FF (run lane-13, the release build).

At the top the func FF session runs twice, since the first stops on its bound
at -62.4 ps on shift paths between neighbouring registers on different
branches of the core tree, and a second on its database mends them (run
cms-08). The slew session follows because hold buffers lengthen long data
wires (206 pins over 200 ps at SS in run cms-06).

The top's margin is 15 ps, as in the lane, and hold on the routed wires is
mended after the route (see Closure on the routed top). A larger margin costs
setup. The FF sessions pad paths whose setup at SS they cannot see, and each
picosecond padded at FF costs about two at SS. A margin of 40 ps, taken
because the worst hold at FF fell by 42 ps from the hold stage (+14.9 ps) to
sign-off (-26.9 ps) in run cms-06, added 23,369 buffers and left setup at SS
at -106.1 ps on 140 endpoints (run cms-08). With the scan sessions timing the
capture paths as well, 40 ps took setup at SS to -362.1 ps on a half-to-core
path through 23 hold buffers, where 15 ps gave -178.1 ps on the same database
(run cms-10). In run cms-13 the stage took hold at FF from -74.1 to +14.9 ps
in func and from -66.0 to +14.9 ps in scan, the top grew from 59,877 to
68,915 cells, and setup at SS was left at -73.5 ps.

Closure on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~

The hold stage pads data paths at FF without seeing setup at SS, and routing
stretches wires past what placement estimated, most of all round the
keep-out. The routed top therefore still misses setup and slew. Three stages
mend it on the routed database, in this order: the ECO stage
(``flow/cms/eco.tcl``, ``make cms-eco``), the threshold-voltage swap stage
(``flow/cms/vt_swap.tcl``, ``make cms-swap``) and the patch stage
(``flow/cms/patch.tcl``, ``make cms-patch``). ``make cms-final`` runs all
three. Each timing session loads one mode and one corner, as sign-off times
them, and reads the extracted routed wires.

The ECO stage runs three repair sessions: hold in func at FF, hold in scan at
FF, and setup, slew and hold in func at SS. The first session extracts the
routed wires with the platform's rules, and the later two read that
extraction, because a session strips the wire from each net that its trials
touch. The SS session splits slow clock leaf nets, bridges nets that round
the keep-out with a buffer at each corner, and twins clock buffers with more
than 24 loads. It repairs setup with 20 ps of margin by sizing,
threshold-voltage swaps and pin swaps alone, then slew and capacitance with
margins of 15% and 10%. All three sessions repair hold to 25 ps. A route
session then routes all signal nets again on twelve threads. A net keeps its
old global-route guides where they still cover its pins, since a whole new
global route moved untouched wires and brought back the misses that the
sessions had mended (run cms-11). The stage can run in rounds, but runs one
by default. The second round's route in run cms-13 came down to two
violations and stayed there for over two hours (*Lucca-CMS design review*,
section Found in later runs, F7), and the swap stage mends what a second
round was for without a new route.

The swap stage works without moving a cell or a wire. The LVT, RVT and SLVT
flavours of an ASAP7 cell share one layout but for the threshold implant.
A swap therefore leaves each pin and wire where the route put it, and the
one extraction that the stage makes first stays exact for all its later
sessions. At SS in func it swaps to SLVT the data cells of each path with
less than 15 ps of setup slack and the driver of each pin and output port
within 10 ps of the 200 ps slew limit, in passes until a pass swaps nothing.
Clock gates, lockup latches and cells that carry a clock keep their flavour,
to leave the tree as the clock checks passed it. At FF, in func and then in
scan, it takes back the swaps on any path with less than 10 ps of hold slack
and moves to RVT the data cells of a path that misses hold with no swap on
it. A last session reports at SS in func.

The patch stage mends the rest with cells that move, in rounds of three steps
(three rounds at most). First it resizes each register that launches a failing
setup path to the SDFHx4 of its flavour and puts an SLVT BUFx6f halfway along
the wire to each data pin within 5 ps of the slew limit. These cells are
legalised with all other cells locked. The ECO stage's route session then
routes every wire again inside the kept guides, and the swap stage runs again
on the new route. A new route moves wires, and one round may not be enough.
Round 1 of run cms-15 left one pin at 206.4 ps that had been under 195 ps
before its route. A round starts only while the last swaps leave a setup miss
or a slew pin at SS. Pins that are only inside the patch's margin start none,
because a round for them would route the whole top again for nothing. The
final database takes the last round's swapped database.

The patch stage routes every wire again because an incremental route of the
changed nets alone, with the other wires in place, did not converge on the
database of run cms-14 (*Lucca-CMS design review*, section Found in later
runs, F9). Each iteration of its detailed route went over the whole die and
took about 15 minutes on twelve threads. It stopped three times on DRT-1231 at
scan pins that no edit had touched, and its third start still had 755
violations after two iterations. The whole route inside the kept guides took
58 and 47 minutes in the two rounds of run cms-15, with no violation.

The table follows the routed top of run cms-13 through the three stages. The
first row is the sign-off of run cms-13, which the swap stage's extraction
matched before its first swap. The other rows are the stages' own figures.
Their extraction gave the same figures as sign-off on the database of run
cms-14, and the rows of run cms-15 are not sign-off figures.

========================  ======  ===================================  ================  ===============  ===============
Stage                     Run     What it changes                      Setup at SS       Hold at FF       Slew pins at SS
========================  ======  ===================================  ================  ===============  ===============
ECO, round 1              cms-13  repair sessions at FF and SS, whole  -119.5 ps on 102  -2.7 ps          23
                                  route inside the kept guides         endpoints
swaps                     cms-14  487 cells to SLVT, 3 to RVT          -15.6 ps on 2     +1.2 ps          5
                                                                       endpoints
patch round 1 and swaps   cms-15  2 lead count registers from SDFHx1   +13.8 ps          +0.3 ps          1 (206.4 ps)
                                  to SDFHx4, 8 buffers on slow wires,
                                  route of 58 minutes with no
                                  violation, 14 more cells to SLVT
patch round 2 and swaps   cms-15  2 buffers, route of 47 minutes with  +17.8 ps          +1.8 ps in       none
                                  no violation, 1 more cell to SLVT                      func, +10.8 ps
                                                                                         in scan
========================  ======  ===================================  ================  ===============  ===============

Power grid
----------

The supply stays within each level's layers, so the lane's grid ends on M6
and the top's on M7.

============  ======================================================================
Level         Grid
============  ======================================================================
lane          ASAP7 rails on M1 and M2, straps on M5 (vertical) and M6 (horizontal),
              supply pins on M6
top           ASAP7 rails on M1 and M2 and vertical M5 straps in its own area,
              horizontal M6 straps there and over the macros (whose obstruction
              ends at M4), vertical M7 straps over everything, joining the lanes'
              M6 pins, and a vertical M5 macro grid that reaches the SRAMs' M4
              supply stripes and joins the M6 straps
============  ======================================================================

M5 and M7 both run vertically and never meet, so the macro grid reaches the
top's supply through M6. The top is fed on its M7 straps where the chip's M8
grid crosses them, not at every strap.

The static IR limit is 3% per rail, 18.9 mV at 0.63 V. The drops of the two
levels add, so the limit is shared as 0.5% (3.15 mV) for the lane and 2.5%
(15.75 mV) for the top. Each SRAM counts 4.5 mW, which over its 3,387 um2 is
1.33 W/mm2 or 2.1 A/mm2 at 0.63 V. Until the workload run gives the logic's
own power we take that density everywhere.

Feed pitch
~~~~~~~~~~

The top's M6 straps are 0.288 um wide with a strap of each net every 5.4 um,
and its M7 straps 0.544 um wide with a strap of each net every 10.8 um. With
the platform's layer resistance of about 0.4 ohm per square, each net's M6
acts as a sheet of 0.4 x 5.4 / 0.288 = 7.5 ohm per square and its M7 as one
of 0.4 x 10.8 / 0.544 = 7.9 ohm per square. Current flows on M6 to the
nearest fed M7 strap and on M7 to the nearest M8 crossing. With feeds p apart
in both directions the first-order drop is

   V = J (R6 + R7) p^2 / 8

and with J = 2.1 uA/um2 and R6 + R7 = 15.4 ohm that is 4.1 uV x p^2 for p in
um. The top's 15.75 mV allows p up to 62 um. We ask the chip for M8 straps
at most 50 um apart over the block and feed every 50 um along them. That
gives about 10.1 mV (1.6%) and leaves margin for the vias and the macro grid,
which this estimate leaves out.

The lane's grid is fed where the top's M7 straps cross its M6 pins, a feed of
each net every 10.8 um. The same estimate gives about 0.1 mV in the M1 and M2
rails between M5 straps, 0.16 mV in the M5 straps and 0.23 mV in the M6
straps, about 0.5 mV in all, a sixth of the lane's share. Both estimates are
replaced by ``signoff ir`` at each level, and a script of our own adds the two
drops and checks the sum against 3%. In the release build the sum is 1.388%
on VDD and 1.412% on VSS (run cms-15 with the lane of run lane-11, which runs
cms-16 and lane-13 repeat byte for byte). *Lucca-CMS integration notes*,
section Power, gives each level's drop.

Verification
------------

The reference model and this specification come before the RTL. The top's
testbench drives the top with its eight lanes and checks every report, counter
and PHY command against the reference model. It has a QDR-II+ row model whose
12 half-cycle return is counted in ``qdrN_clk`` edges, eight parser drivers
and an AXI master. The twelve runs below are those of the top as its ECO
leaves it (the patches in ``eco/``), and pass in the bench check of run
cms-26's sign-off, except the clear_hold run's pass end with lane 6 alone
idle, which came after it. That part passes in the bench check of ``signoff
run --only bench`` on the RTL, on the ECO's RTL (as CI runs both) and on the
RTL of release 1.0, and fails when the walk's wait at address 0 is narrowed to
lane 7's slot; no gate-level simulation has run it. The short core resets
inside an align event in the resets run fail on the RTL before the ECO, the
one at the end of the start-up pass in the startup run fails on run cms-25's
RTL, which has the F17 mend alone, and every other run passed on the RTL of
release 1.0 in the release build's sign-off (run cms-16). The lane has a
separate testbench for its boundary with the top, its resets and the short
lane reset (``boundary``, ``resets`` and ``short_reset``).

=================  =============================================================================
Run                What it checks
=================  =============================================================================
workload           sustained traffic on all lanes at the rated mix, every report against the
                   model, prints the throughput and latency figures and gives the activity for
                   power
bloom_collide      lookups to one word at offsets of 2 and 4 cycles, through the E4 register and
                   the history register
sketch_window      back-to-back keys to one counter from several lanes, window forwarding
sweep              flags during and after a sweep, ``SWEEP_KEYS``, the history register after
                   a sweep
epoch_clear        an elephant flow across a clear, epoch stamps in both tables
clear_hold         back-to-back clears at full load, the hold and its release, scrub age, and
                   the end of a pass with a key in every slot but lane 6's, after which the
                   walk waits at address 0 and no slot scrubs
startup            the start-up pass over rows with matching tags, refused keys, ``rows_clean``,
                   and a core reset of two low samples inside an align event at the pass's end
seeds              hash vectors of every polynomial with seeds, seeds applied at a clear,
                   threshold writes against the keys issued on each side of the switch
ingress            keys at every phase, back to back across rotation edges, a second key in one
                   rotation, ``DROPPED``
resets             each reset alone in mid-traffic and an access in the first cycle after it ends,
                   and core resets of two and three low samples inside an align event at every
                   count of the sync pulse: the scrub walk, THRESHOLD, the seeds and the counters
                   after them
sync_align         aligned and misaligned sync pulses, the first pulse after scan shift
secded             single and double errors through the SRAM model on a word in flight
=================  =============================================================================

A full scrub or start-up pass is 2^21 half cycles, about 4.2 million core
cycles, which dominates the testbench run time. Only the startup and
clear_hold runs wait for one, and the startup run for two.

The sync_align run is an RTL run. The dividers are simulated on the routed
netlists by a separate testbench (``make sim-dividers``), which checks that
all nine rise on the same core edge after each sync and again after leaving
scan shift, and that no divided clock has an edge when ``test_mode`` falls.
It is a zero-delay simulation, and *Lucca-CMS own checks*, section Divider
simulation, describes what it runs. Our own scripts add a scan shift
simulation through every chain, a short four-state simulation of the reset
sequence in which no control output is unknown after reset, flat timing
across the hierarchy, the sum of the two IR drops, and the cross-ratio table
(worst setup and hold at both corners, launch-to-capture skew).

Two small Murphi models run under ``make model`` before the bloom and sketch
RTL. One covers the bloom loop with its two forwarding sources, the history
register and the sweep. The other covers the sketch window against the
fixed-latency return, with epoch stamps across a clear. Each counterexample
becomes a test in the testbench. Sign-off is the ``signoff`` command for the
lane and the top.
