Lucca-CMS interface
===================

Lucca-CMS (``lucca_cms``) meets the chip at eight parser ports, two QDR-II+
controller ports and an AXI4-Lite slave, and each hardened lane
(``lucca_lane``) meets the top at a boundary of its own. Everything at these
ports is timed from ``core_clk`` and the clocks that the block divides from
it. The edges and outcomes below are exact unless a range is given, and a
testbench can be written from them alone.

Clocks and the rotation
-----------------------

``core_clk`` runs at 1,066 MHz (0.938 ns). The top keeps a rotation count
``rot`` from 0 to 15 that advances on every core edge. All divided clocks are
decoded from it by one flop each:

* ``half_clk`` (seen at ``axi_clk``, ``qdr0_clk`` and ``qdr1_clk``) is high
  while ``rot`` is even, so it rises on the edges where ``rot`` becomes even.
* Each lane's quarter clock (seen at ``laneN_pclk``) is high while ``rot``
  mod 4 is 0 or 1, so it rises on the edges where ``rot`` becomes 0, 4, 8
  and 12.

A quarter cycle is numbered by the rotation that holds it and its phase
``q`` (0 to 3). Quarter phase ``q`` of rotation ``r`` starts at the edge
where ``rot`` becomes ``4q`` in rotation ``r``.

Sync and align events
~~~~~~~~~~~~~~~~~~~~~

``sync`` is sampled on every core edge. A pulse sampled at edge ``S`` asks for
``rot`` to become 0 at edge ``S + 3``.

* If the free-running count already does that, nothing changes, so the chip
  may repeat the pulse.
* Otherwise the pulse starts an align event. From edge ``S + 1`` no new
  lookups are issued and every key captured by a lane and not yet reported
  is dropped (no report, one ``key_drop`` each, counted in ``DROPPED``). The
  count runs on until it next becomes a value of 3 mod 4 (at most four
  edges, so a count of 15 passes through 0 first), holds there, and becomes
  0 at edge ``S + 19``. The divided clocks therefore finish at most one normal
  period, stay low while the count holds, and all nine rise together at edge
  ``S + 19``. No phase is ever shorter than nominal.
* Table updates of keys that were already issued when the event began may or
  may not take place (the outcome is free). Keys captured from edge
  ``S + 19`` on are handled normally.

The dividers have no reset. Each divider takes its next level from a
register on its own clock tap, loaded from the top's count two cycles ahead
of ``rot``. The dividers and these registers are not in the scan chains, and
the inputs of both are forced to 0 while ``scan_en`` is 1, so every divided
clock is low when shift ends and none makes an edge when ``test_mode`` falls.
After scan shift the rotation count holds shifted data. The half divider
follows it from the first functional core edge. Each quarter divider also
waits for an arming flop that shift clears and that the count sets at 3 mod
4, so its first rise comes where ``rot`` becomes 0 mod 4, with a half rise,
and no first phase is short. At power-up the arming flops start arbitrary,
so the quarter clocks can disagree until the count first passes 3 mod 4. The
next sync pulse realigns the rotation to the chip.

Each pulse is high for one core cycle. A pulse sampled during an align
event (edges ``S + 1`` to ``S + 19``) is ignored both in and out of core
reset, so the chip may pulse ``sync`` as often as once a rotation. Because
``rot`` has no reset, the half clock is unknown in a four-state simulation
until edge ``S + 19`` of the first pulse. The quarter clocks, whose arming
flops also start unknown there, are known from ``S + 21`` and first rise at
``S + 23``.

The align window is cleared once, two core edges after the core reset takes
effect (the fourth edge that samples ``core_rst_n`` low where the reset is
that long), which ends any align event in progress, so a pulse sampled from
the second edge that samples ``core_rst_n`` low up to that edge may be lost.
The clear needs the internal reset to have been seen low first, so it takes
place when ``core_rst_n`` falls after at least three core edges have sampled
it high. Until then, at power-up and after scan shift, the window holds
arbitrary values and can look like an event in progress for up to 31 edges,
during which a pulse is ignored. The first pulse must therefore be sampled no
earlier than the fifth core edge that samples ``core_rst_n`` low after such a
fall, or at least 32 core cycles after ``core_clk`` starts and after
``scan_en`` falls. After a clear, the pulse brings the window and the divided
clocks to known values in a four-state simulation of the netlist as well as of
the RTL.

Scan shift
~~~~~~~~~~

In scan shift (``test_mode`` and ``scan_en`` high) the chip holds
``core_rst_n``, ``axi_aresetn`` and every ``laneN_rst_n`` high, and ``sync``
and every lane's ``laneN_key_valid``, ``laneN_key_data`` and
``laneN_key_len`` low, for the whole shift. The scan constraints fix these
ports at those levels, so no shift timing is given for them. A chip whose
parser keeps driving keys during shift must hold them itself, for example at
the parser's outputs. The PHYs' read data and the AXI inputs are timed
against ``scan_clk``.

During shift the forwarded clocks carry ``scan_clk``, and ``qdrN_wr_en``,
``qdrN_rd_en`` and the SRAMs' enables carry shift data. The PHYs must
therefore ignore their controller ports while ``test_mode`` is high, and the
rows and the bloom words hold arbitrary data after scan, so a start-up pass
is needed before traffic.

Resets
------

Each reset input is asynchronous and is synchronized by two flops in its own
domain before it is used. Each reset must be sampled low on at least two
edges of its own clock. A shorter pulse may or may not act.

========================  =============================================  ==========================================
Input                     Synchronized on                                Effect
========================  =============================================  ==========================================
``core_rst_n``            ``core_clk``                                   Core and half datapaths, every register
                                                                         behind the AXI slave, every lane's core
                                                                         side. Dividers and ``rot`` keep running.
``axi_aresetn``           half clock                                     AXI slave handshake state only. Seeds,
                                                                         threshold, control and counters survive.
``laneN_rst_n``           lane ``N``'s quarter clock                     Lane ``N``'s parser side only.
========================  =============================================  ==========================================

The internal core reset takes effect at the second core edge that samples
``core_rst_n`` low, and ends at the second core edge that samples
``core_rst_n`` high (edge ``F``). The half-clock logic sees it at its next
half edge on which the core copy is stable, so from the second rising edge of
the half clock at or after it takes effect (two or three core edges later
while the half clock runs) ``qdrN_rd_en`` and ``qdrN_wr_en`` are low and the
AXI slave's readies are low. Commands driven before then are normal commands
of keys already issued. The lanes take the core reset two core edges after it
takes effect, and a report due at a quarter edge up to then may still come
out. The core copy of the reset stays asserted until a half edge has taken it,
so a reset that begins and ends while an align event holds the half clock acts
at the first half edge after the event. After scan shift or at power-up, until
a core reset has cleared the align window, a reset sampled low on only two
edges can still pass unseen by the half-clock logic (*Lucca-CMS design
review*, item F20). Until the first rotation start at or after ``F + 16``:

* every lane behaves as in lane reset (keys ignored, no reports),
* the AXI slave holds ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` low.

A read or write address, or a write data beat, accepted before the core reset
began is kept. Its transfer completes after that rotation start, and its
``s_axi_rvalid`` or ``s_axi_bvalid`` rises no earlier than it. Such a read
returns the register's value at that rotation start, which is its reset
value. A beat accepted after the reset takes effect and before the readies
fall is kept like one accepted before the reset. Where an align event holds
the half clock through a short core reset, that second rising edge comes
after ``F``, so the readies can still take such a beat at the first half
rise after the event.

A lane reset takes effect at the second rising edge of the lane's quarter
clock that samples ``laneN_rst_n`` low. While it is in effect the lane
captures no key and reports nothing. Keys captured before it are not
reported, even after it ends. Their table updates may or may not take place,
and whether they count in ``DROPPED`` is free. A key is captured at the
first quarter edge whose synchronizer output is high again, which is the
second edge that samples ``laneN_rst_n`` high.

The AXI reset takes effect at the second rising edge of ``axi_clk`` that
samples ``axi_aresetn`` low, and ends at the second that samples it high. From
the next rising edge of ``axi_clk`` until it ends, the slave holds
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` low. A transfer whose response has not been accepted when it
takes effect is abandoned, and its write may or may not have taken place.
After it ends the slave accepts transfers again, unless the core reset holds
it.

Parser ports (one set per lane, quarter clock)
----------------------------------------------

=========================  =====  ======  =================================================
Port                       Dir    Bits    Meaning
=========================  =====  ======  =================================================
``laneN_pclk``             out    1       quarter clock forwarded to the parser
``laneN_rst_n``            in     1       lane reset, active low, asynchronous
``laneN_key_valid``        in     1       a key is present in this quarter cycle
``laneN_key_data``         in     128     flow key
``laneN_key_len``          in     16      packet length in bytes
``laneN_rpt_valid``        out    1       a report is present in this quarter cycle
``laneN_rpt_data``         out    128     the reported key
``laneN_rpt_estimate``     out    32      byte estimate after this key's update
``laneN_rpt_new_flow``     out    1       at least one bloom bit of the key was clear
``laneN_rpt_heavy``        out    1       estimate is at least the threshold
=========================  =====  ======  =================================================

The parser drives the key ports from the rising edge of ``laneN_pclk`` and
the lane captures them at the next rising edge. There is no ready. The lane
takes the first key captured in each rotation and issues it in the next
rotation. A second key captured in the same rotation is dropped (one
``key_drop`` pulse, counted in ``DROPPED``) and never reported.

A key captured at quarter edge ``k`` is reported from quarter edge
``k + L`` with ``L = 22``. The lane's report registers update at that edge,
so the parser sees ``rpt_valid`` high at edge ``k + 23``. Every key and lane
has the same ``L``. ``rpt_valid`` is high for exactly one quarter cycle per
key. While ``rpt_valid`` is low the other report outputs carry no meaning.

Table behaviour
---------------

Keys are ordered by issue rotation, then by lane number. The outcome of every
lookup equals applying the keys one at a time in that order:

Hashes
  Hash ``h`` (0 to K+1) is the CRC-32 of the 128 key bits, bit 127 first,
  unreflected, no final XOR, with polynomial ``h`` of the list 0x04C11DB7,
  0x1EDC6F41, 0x741B8CD7, 0x814141AB, 0xF4ACFB13, 0xA833982B, and with the
  start value ``SEEDh``. Hashes 0 to K-1 serve bloom groups 0 to K-1, hash K
  serves sketch row 0 and hash K+1 sketch row 1.

Bloom
  Group ``g`` holds 4,096 words of 32 bits. Index bits [16:5] of hash ``g``
  select the word and bits [4:0] the bit. The key reads the bit (its old
  bit) and sets it. ``rpt_new_flow`` is 1 when any of the K old bits was 0.

Sketch
  Row ``j`` holds 2M counters of a 32-bit count and a 4-bit tag. Index bits
  [20:0] of hash K+j select the counter. A counter whose tag is not the
  key's epoch tag counts as 0. The estimate is min(count0, count1) plus the
  key's length, saturating at 2^32 - 1. Each row writes max(count, estimate)
  with the key's tag. ``rpt_heavy`` is 1 when the estimate is at least the
  threshold. A new threshold is applied at exactly the fourth rotation start
  after the core edge at which its write's BVALID rises. Keys issued before
  that rotation start use the old value, and keys issued from it on use the
  new one. Of two writes that fall due at the same rotation start, the later
  is in force from it.

Epoch clear and bloom sweep
  A clear takes effect at a rotation start ``B``. Keys issued in rotations
  ``B`` to ``B + 128`` are in the sweep. Their K old bits read as 0, so
  ``rpt_new_flow`` is 1, and they set no bloom bit. Each is counted once in
  ``SWEEP_KEYS``. Their sketch update is normal. From rotation ``B`` the
  epoch tag is one more (mod 16) and the staged seeds are in force. A seed
  write whose BVALID comes at least one rotation before ``B`` is in force
  from ``B``, one whose BVALID comes at or after ``B`` waits for the next
  clear or start-up pass, and one in between may take either. The same seed
  rule holds for the rotation start at which a start-up pass begins.

Start-up pass
  Every sketch slot writes count 0 with the current tag at the next address,
  in both rows, whatever was read, for all 2M addresses (2M half cycles, 3.9
  ms). A bloom sweep starts with it, and it leaves the epoch tag unchanged.
  Keys issued in rotations ``P`` to ``P + 2^18`` are refused, where ``P`` is
  the rotation start at which the pass begins. They report estimate 0,
  ``rpt_new_flow`` 0 and ``rpt_heavy`` 0, touch neither table, and are
  counted in ``REFUSED``. A request that the pass holds takes effect at
  ``P + 2^18 + 1`` at the earliest.

Scrub
  Every sketch slot that carries no key rewrites one counter address in both
  rows with the tag of its rotation, as a key issued in it would (a stale
  count becomes 0). The scrub address walks 0 to 2^21 - 1 and wraps, and a
  pass starts at address 0. A slot of lane 6 or 7 whose scrub address would
  be 0 carries nothing, so every pass starts in a slot of lanes 0 to 5. Core
  reset sets the scrub address to 0, and after a start-up pass the walk goes
  on from address 0.

Hold of a clear
  A clear is allowed only when the scrub age is at most 14 (see Registers).
  A clear or a start-up request is also held while a bloom sweep or a
  start-up pass runs. While a clear is held, ``STATUS.clear_pending`` is 1.
  A request held by the sweep that began at ``B`` takes effect at ``B + 129``
  at the earliest.
  Keys refused by a start-up pass count only in ``REFUSED``, even in its
  sweep. A clear requested while another is held is merged with it, and so
  is a start-up request while another is held. When a clear and a start-up
  pass could begin at the same rotation start, which goes first is free.

Power-up
  The rows and the bloom words hold arbitrary data after power-up. Until a
  start-up pass has finished, keys report arbitrary estimates and flags, and
  ``CORRECTED`` and ``UNCORRECTABLE`` may count. When the PHY has zeroed the
  rows, ``rows_clean`` followed by a clear serves instead, and keys issued
  after that clear's sweep are handled exactly. ``qdrN_rd_en`` and
  ``qdrN_wr_en`` carry arbitrary values until the first core reset has acted,
  so rows count as zeroed only if the PHY zeroed them after that or ignored
  its port until then. A core reset stops a sweep or start-up pass in
  progress. Until the next start-up pass, the words and rows that it had not
  reached keep their contents.

SEC-DED
  A single-bit error in a bloom word is corrected and counted in
  ``CORRECTED``. A double-bit error is counted in ``UNCORRECTABLE`` and the
  word is taken as all ones, so its old bit reads 1, and it is written back
  as all ones with good check bits. An error is counted once, for a read
  whose data no forward replaces.

Lane and top boundary (core clock)
----------------------------------

===================  =========  =====================================================================
Lane port            Dir        Meaning
===================  =========  =====================================================================
``rot_slot[3:0]``    in         during core cycle ``t``, the value ``rot`` will have in cycle ``t + 2``
``sync_phase``       in         rises at edge ``S`` of an align event and falls at edge ``S + 18``, one
                                edge ahead of the top's own copy, and high for one cycle where the
                                count is loaded with 0 in core reset
``core_rst``         in         synchronized core reset, active high
``pclk``             out        the lane's quarter clock from its divider, bypassed in scan
``qclk``             in         the same clock as wired back by the top, clocks the quarter registers
``bl_req_*``         out        K bloom indices of the key, before the seed term
``sk_req_*``         out        two sketch indices and the length, before the seed term
``key_drop``         out        one-cycle pulse per dropped key
``bl_rsp_old``       in         the K old bits of the key
``sk_rsp_estimate``  in         the estimate
``sk_rsp_heavy``     in         the heavy flag
===================  =========  =====================================================================

The lane registers ``rot_slot`` and ``sync_phase`` at its pins, and the
divider's next level is a second pin register of ``rot_slot[1]``. Their top
ends leave registers too, so these paths carry nothing but wire between two
registers, and every lane sees the count and the event with the same
latency. In cycle ``t`` the pin register of ``rot_slot`` holds the value
``rot`` has in cycle ``t + 1``, as ``rot_slot`` did before the retiming, and
a second register gives the lane ``rot`` itself. The pin register of
``sync_phase`` rises at edge ``S + 1`` and falls at edge ``S + 19``, like the
top's own copy. The other ports keep their meaning.

The lane's request registers update only at the edge where ``rot`` becomes
1, and carry the key captured in the previous rotation (valid low when there
was none). The top samples them at the edge where ``rot`` becomes 2. The top
updates lane ``N``'s answer registers for the request of rotation ``R`` at the
edge where ``rot`` becomes 3 in rotation ``R + 4`` and holds them for a
rotation. The lane samples them at the edge where ``rot`` becomes 5.

A register of a divided clock never samples a core register that changes on
the same edge. In silicon it would take the old value, but in a zero-delay
simulation the divided clock rises after the core registers of that edge have
updated and would take the new one. Every core register read by a quarter
register therefore changes only on edges where ``rot`` becomes 1 mod 4, and
every core register read by a half-clock register changes only on odd edges,
or holds across the half edge at which it is read.

Registers (AXI4-Lite, half clock)
---------------------------------

The slave has a 12-bit byte address and 32-bit data, and takes one read and
one write at a time. Write address and data may come in either order. Every
response is OKAY. ``s_axi_wstrb`` is ignored, so every write sets a whole
register. The two low address bits are ignored, so an unaligned address
reaches the register of its word. Unmapped addresses read as 0 and ignore
writes.

======  ==============  ====  ==========  =======================================================
Offset  Name            Type  Reset       Fields
======  ==============  ====  ==========  =======================================================
0x000   CTRL            W     0           [0] clear, [1] startup, [2] rows_clean: write 1 to request
0x004   STATUS          R     \-          [0] clear_pending, [1] startup_busy, [2] sweep_busy,
                                          [7:4] epoch tag, [12:8] scrub age
0x008   THRESHOLD       RW    0xFFFFFFFF  heavy threshold (see Sketch above for when it
                                          is in force)
0x010   SEED0..SEED5    RW    0           staged seeds at 0x010 + 4h, in force from the next
                                          clear or start-up pass (SEEDh for h > K+1 reads 0)
0x040   CORRECTED       R     0           corrected SEC-DED words, saturating
0x044   UNCORRECTABLE   R     0           uncorrectable SEC-DED words, saturating
0x048   DROPPED         R     0           dropped keys, saturating
0x04C   SWEEP_KEYS      R     0           keys issued during a bloom sweep, saturating
0x050   REFUSED         R     0           keys refused during a start-up pass, saturating
======  ==============  ====  ==========  =======================================================

A clear request takes effect at the first rotation start after the core
edge at which its BVALID is first high, or later while it is held. After core
reset the epoch tag is 0, the seeds in force are 0 and the threshold in force
is 0xFFFFFFFF, and a threshold write whose BVALID rose before the reset
took effect and that is not yet in force is dropped. Each
``STATUS`` field is taken at the half edge at which RVALID rises.
``sweep_busy`` is 1 in rotations ``B`` to ``B + 128`` of a sweep.

The scrub age counts the clears since the later of the start of the newest
complete scrub pass and the last ``rows_clean``. It saturates at 15 and is
15 after core reset. A scrub pass that starts in the first four rotations of
an epoch (rotations ``B`` to ``B + 3`` of the clear at ``B``) counts as begun
in the previous epoch, so its age starts at 1, not 0. A pass that began
before a ``rows_clean`` and finishes after it leaves the age as
``rows_clean`` set it. A start-up pass sets the age to 0 when it finishes.

``rows_clean`` sets the scrub age to 0. Software may write it only when every
nonzero count in both rows carries the current tag, as after the PHY has
zeroed the rows or right after a start-up pass. In one ``CTRL`` write,
``rows_clean`` acts before ``clear``, so a write of 0x5 just after core reset
is not held by the age, and the clear leaves the age at 1.

``CTRL`` reads as 0, and writes to read-only registers are ignored. A write
sets its register no later than the edge at which its BVALID rises, so a read
whose address is accepted after that edge returns the new value, and one
accepted earlier may return either. Reading a counter does not clear it. The
counters clear only at core reset. Every counted event belongs to a key, and
it shows in its counter no later than 64 core cycles after quarter edge
``k + L`` of that key, whether or not the key is reported.

QDR-II+ controller ports (half clock, forwarded)
------------------------------------------------

Each row's port carries one read and one write command per half cycle. The
port is clocked by ``qdrN_clk`` alone, and its half edges are the rising
edges of that clock. ``qdrN_rd_data`` returns the row's word for a read
command exactly 12 half cycles after it, so a command driven from half edge
``h`` is answered by data sampled at half edge ``h + 12``. The 12 half
cycles are counted in edges and not in time, so an align event that holds
``qdrN_clk`` low delays the return by as many edges as the clock misses. A
write driven from edge ``h`` updates the row at edge ``h + 1``. A read and
a write driven from the same edge to one address return the old word. Word
bits [31:0] are the count and [35:32] the tag.
