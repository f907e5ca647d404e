Lucca-CMS own checks
====================

Sign-off is the ``signoff`` command, run for the lane and for the top. A few
targets of *Lucca-CMS specification* are not measured by it, among them the
SLVT share, the sum of the two levels' static IR drops, the length of the
bloom read-to-write loop, the distance of the PHY port registers from their
pins and the phase of the nine divided clocks. The routing layers are
measured by it only on the final databases. Short scripts of our own hold the
design to these targets, and each comes with a damaged input that it must
reject.

Every check prints one line that starts with PASS or FAIL and gives its
figure, and exits non-zero on a failure. A check that cannot read its input,
meets a line it cannot parse or finds a figure missing fails.

=============  ===========================  ======================  =========================  =============================
Check          Target                       Input                   Command                    Bad input
=============  ===========================  ======================  =========================  =============================
SLVT share     at most 35% of cells         lane and top databases  ``make check-vt``          ``make check-vt-bad``
Routed layers  lane M1 to M6, top M1 to M7  lane and top databases  ``make check-layers``      ``make check-layers-bad``
                                            before the final one
IR drop sum    3% per rail                  both levels' sign-off   ``make check-ir-sum``      ``make check-ir-sum-bad``
                                            reports
Bloom loop     five core cycles, SRAM       the top's netlist       ``make check-bloom-loop``  ``make check-bloom-loop-bad``
               read included
PHY registers  20 um from register to pin   the placed top          ``make                     ``make
                                                                    check-phy-registers``      check-phy-registers-bad``
=============  ===========================  ======================  =========================  =============================

``make checks`` runs the five checks and ``make checks-bad`` runs the five
bad inputs (with ``check-ir-sum-fixture``, a good pair of reports). The bad
inputs are described in *Test cases*, section Inputs of the own checks. They
are applied to copies under ``build/checks``, where every log goes too. The
checks read the flow's outputs and do not rebuild them.

SLVT share
----------

``scripts/check_vt.py`` counts the standard cells of the lane's database and
of the top's, leaving out taps, fillers, decaps and end caps, and takes each
cell's threshold flavour from its name. The lanes and the SRAMs are not cells
of the top. Besides the two levels it gives the block as a whole, eight lanes
and the top's own cells. *Lucca-CMS specification*, section Timing targets,
states the limit as a share of the cells without saying whether by number or
by area, so the check takes both and fails when either is over 35% at any
level. A cell of no known flavour fails it.

The check reads the placed databases (``VT_STAGE = placed``) until the final
databases exist, and after that it is run as ``make check-vt VT_STAGE=final``.

Routed layers
-------------

*Lucca-CMS specification*, section Routing layers, puts the lane on M1 to M6
and the top on M1 to M7, supply included. Sign-off's routing check holds every
wire, via and pin of the final databases, signal and supply, to M6 in the lane
and M7 at the top, as the routing settings of each level's sign-off limits
state. Our own check therefore covers the databases before that. The floorplan
check (``scripts/check_floorplan.py``, run in CI on the placed lane) already
holds the pins and the supply wires to the top layer. Its routed-layers item
adds the special vias and the shapes on cut layers, which that count passes
over, so a via from M6 up to M7 on the lane's grid is caught before routing.

``make check-layers`` runs the floorplan check on both levels' databases
(``LAYERS_STAGE = placed`` by default) and judges only that item. The other
items of the floorplan check are not judged here.

IR drop sum
-----------

*Lucca-CMS specification*, section Power grid, shares the static IR limit of
3% per rail as 0.5% for the lane and 2.5% for the top, and sign-off's ``ir``
check holds each level to its share. The drops of the two levels add, so
``scripts/check_ir_sum.py`` adds them for each rail. It reads ``report.json``
of each level's whole sign-off run (``build/signoff/lucca_lane`` and
``build/signoff/lucca_cms``), takes the share and the drop in mV from the
``ir`` check's items ``drop/VDD`` and ``drop/VSS``, and checks that the
level's ``ir_drop_pct`` figure is the worst of its rails. The sum is judged as
a share of the supply, as sign-off gives it, because both levels are analysed
at the same corner.

The check fails when a level has no run, no ``ir`` check, no item for a rail,
an item that could not be measured, an item text that it cannot read, or no
``ir_drop_pct`` figure. Note that while both levels stay within their shares
the sum is within 3%, so the sum fails only together with a level's own
check, unless the shares are changed.

Bloom loop
----------

*Lucca-CMS specification*, section Bloom groups, gives the read-set-write loop
as five core cycles from the read address to the write address at the macro,
with the SRAM read included. The count meant is the number of core edges from
E0, where the macro samples the read address, to E5, where it samples the
write. The macro's read fills the first cycle, from E0 to E1, so in the
netlist four registers (E1 to E4) lie between its read data pins (``rd_out``)
and its write data pins (``wd_in``). The word address is carried by five
registers, from the register that presents the read address to the one that
presents the write address, and the write enable trails the read enable by
five registers. The specification fixes the loop at exactly five (reads on
even counts, writes on odd ones), so the check fails at four as well as at
six.

``scripts/check_bloom_loop.py`` reads the netlist and the kit's Liberty files
(pin directions, functions and which cells are flops). It finds every
``fakeram7_2048x39`` by its cell type and counts, for each macro:

==============  ============================================================  ========
Path            Count                                                         Expected
==============  ============================================================  ========
read data       fewest and most registers from any ``rd_out`` bit to each     4 + 1
                ``wd_in`` bit, plus one for the SRAM read
address         for each ``addr_in`` bit, the registers of the chain in       5
                which each register takes the previous one's value through
                buffers and inverters only, from one register that drives
                the pin to another
write enable    fewest and most registers from the registers that drive       5
                ``ce_in`` alone to ``we_in``
==============  ============================================================  ========

A register stage is a flop entered at its D pin. Clock, scan and reset pins
carry no data, a hardened lane or a macro ends a path, and a latch that feeds
the SRAM pins fails the check. The merge's forwarding loops would make the
most registers unbounded, so a path is cut where it comes back to a net
already on it. In the synthesized top the address chain of ``addr_in[0]`` runs
from ``issue_index[5]`` to ``encoded_word[0]``. If the word address ever
passed through other logic on its way, no chain would be found and the check
would fail. The default netlist is ``build/cms/synth.v`` (``BLOOM_NETLIST``).
The script reads the netlists that Yosys and OpenROAD write, and it passed on
one written from the placed top (``write_verilog`` of
``build/cms/placed.odb``), whose flops are scan flops with repair buffers
between them.

PHY registers
-------------

*Lucca-CMS specification*, section Placement, derives the 20 um by which a
PHY port's register, and every buffer and inverter between it and its pin,
may stand from the pin. ``scripts/check_phy_registers.py`` walks each
``qdrN_*`` port of the placed top through buffers and inverters to the
register at its end, and prints the farthest such cell of every port. A port
whose path reaches no placed register fails it, and a register shared by both
PHYs fails on its distance. Its bad input moves the register of
``qdr0_wr_data[5]`` to the east side of the die, and the check must name that
port. The database is the placed top (``PHY_REGISTERS_STAGE = placed``)
unless the stage is named. ``make signoff`` names the final stage, and on the
routed top of run cms-25 the worst is 12.2 um (``qdr1_rd_data[15]``), where
the placed top gives 10.4 um.

Divider simulation
------------------

*Lucca-CMS specification*, section Align events, has all nine dividers rise
on the same core edge after a sync, and again after scan shift. ``make
sim-dividers`` shows this in Icarus with the testbench ``sim/divider_tb.sv``,
which ``sim/simulate.py`` compiles and runs. The simulation reads the routed
netlists of both levels by default, the top's (``build/cms/final.v``) with
the routed lane's (``build/lane/final.v``) in all eight copies
(``CMS_NETLIST`` and ``LANE_NETLIST`` can name others, such as a netlist
written from the clock-tree database). The standard cells are zero-delay
models written from the kit's Liberty (``sim/cell_models.py``), and the SRAMs
are the kit's model with its specify block taken out.

No SDF is read and no routed delay is annotated. It is a zero-delay
functional check of the dividers, their next-level registers, the bypass
muxes and the rotation count as the netlists connect them. The timing of the
dividers (their input paths and the skew of the trees that they root) is
left to static timing, that is sign-off's slack check and the clock reports.

The testbench is compiled once and run three times, with every flop and latch
of the cell models starting at 0 (``+start_zeros``), at 1 (``+start_ones``)
and at a pseudo-random value from ``$urandom`` (``+start_random``). It does
not start from unknown values, because the gates keep the rotation unknown
from an unknown start. The four-state netlist simulation
(``make sim-four-state-netlist``) is the run that starts from unknown values.
Where the top is its RTL (``CMS_NETLIST=rtl``), whose registers would start
unknown whatever the cell models do, the testbench gives the registers of
``u_rotation`` that have no reset the same start (0, 1 or pseudo-random) at
time 0. An unknown count would keep the lanes' arming flops, which are set
only where the count is seen at 3 mod 4, unknown through the power-up hold.
The key ports are held at 0. The SRAM model's words and read register take
the same start as the flops, its read register holds in a cycle without a
read (the kit's model makes it unknown there), and every flop, latch or read
register that a clock edge of time 0 left unknown takes its start again at
1 ps. Without that, unknown data reached the scan chains from the ones and
random starts, and shifts of a few hundred cycles brought it into the count.

Each run goes through these steps:

===============  ========================================================  ==========================================
Step             What the testbench does                                   What it checks
===============  ========================================================  ==========================================
power-up sync    starts ``core_clk`` (0.938 ns) with ``core_rst_n``,       the eleven clock ports are low (or still
                 ``axi_aresetn`` and every lane reset low, sends one       unknown) at S + 18 and high at S + 19,
                 ``sync`` pulse sampled at core edge S = 41, and releases  then in their nominal phase for 32 edges
                 the resets 40 edges after it
aligned sync     a pulse on the running phase                              the same, with no change of phase
misaligned sync  a pulse for another phase                                 all low at S + 18 and high at S + 19
scan shift       four times, one for each value of the count mod 4:        every clock port follows ``scan_clk``
                 stops ``core_clk`` low, raises ``test_mode`` and          high and low in every cycle
                 ``scan_en``, and gives ``scan_clk`` cycles of 10 ns with
                 a pseudo-random ``scan_in``: at least 64, and then
                 until the top's lead count (``rot_lead`` in
                 ``u_rotation``) is at the value that the exit needs
leaving shift    stops ``scan_clk`` low after a shift edge and, with       every clock port is low just after
                 both clocks stopped low, drops ``test_mode`` and          ``test_mode`` falls
                 ``scan_en`` together; ``core_rst_n`` stays high
after shift      restarts ``core_clk`` and sends a pulse 40 edges later    from the first functional edge the ports
                                                                           are known and agree, every quarter rise
                                                                           comes on an edge where the three half
                                                                           ports rise, no phase is off nominal, and
                                                                           after the pulse they rise at S + 19 in
                                                                           nominal phase
===============  ========================================================  ==========================================

The eleven clock ports are ``qdr0_clk``, ``qdr1_clk`` and ``axi_clk``, which
show the half divider, and ``lane0_pclk`` to ``lane7_pclk``, which show the
eight quarter dividers. The testbench samples them 100 ps after every rising
core edge. From each rise at S + 19 on it also checks that every port is
known, that the three half ports agree and the eight quarter ports agree, and
that no high phase differs from nominal and no low phase is shorter, so the
hold of a misaligned pulse is allowed and a short phase is not. After each
scan exit it checks the same from the first functional core edge, through
the pulse, to the end of that step: a high phase of the half clock lasts one
core cycle and one of a quarter clock two, no low phase is shorter than
nominal, and every quarter rise comes on an edge where all three half ports
rise. The ports are low when ``test_mode`` falls, so the first functional
edge is judged against a low level, and the low phase that the stop makes is
not judged. Each port names its first fault of each kind, with the edge
counted from the first functional edge and the length in core cycles and ps.

The count left at the exit is read only to steer the shift and to name it in
the log; every check reads the clock ports. In the top's RTL the count
advances on every shift edge, so the shift length chooses it (64 to 67
cycles). A top netlist holds it in its scan chains, so there the shift runs at
least 64 cycles and then on until the pseudo-random data leave the count at
the value wanted. ``sim/simulate.py`` reads the count from the outputs of the
four flops that synthesis named after the bits of ``u_rotation.rot_lead`` (in
``divider_probe.svh``, which it writes beside the run). It refuses a netlist
without those flops, and the testbench fails when the probe does not read a
running count after the power-up pulse or when the four exits did not leave
all four values. The pulse after power-up and the one after each scan exit
come 40 core edges after the clock starts, which the rule of 32 cycles in
*Lucca-CMS interface*, section Sync and align events, allows. Each of the
three runs ends in a ``DIVIDER SIM PASS`` line, which gives the ports, the
seven sync pulses, the scan exits with the values of the count mod 4 that they
left, and the core edges run, or in a ``DIVIDER SIM FAIL`` line with the
number of failed checks. ``make sim-dividers`` then prints one ``RESULT PASS
sim-dividers`` or ``RESULT FAIL sim-dividers`` line.

On the lane of commit bde53a7, whose quarter divider followed the count from
the first functional edge, every run fails at the exit that leaves the count
at 1 mod 4: each quarter port rises on functional edge 2, where the half
clock does not, and stays high one core cycle (938 ps).

``make sim-dividers-bad`` runs the same three starts with lane 3 replaced by
a copy of the lane netlist whose quarter divider output is inverted
(``tests/cases/divider_inverted_start.sed``). It passes only when every run
fails with ``power-up sync: FAIL, lane3_pclk disagrees with lane0_pclk``.

Results
-------

The results are from the release build, run cms-16 with the lane of run
lane-13 (commit e5de2df). Its ``make signoff`` ran ``make checks
VT_STAGE=final LAYERS_STAGE=final BLOOM_NETLIST=build/cms/final.v``, so the
checks read the final databases and the routed top's netlist, except the PHY
register check, which read the placed top because that command leaves
``PHY_REGISTERS_STAGE`` at placed. All five checks passed. The release record
gives only the IR drop on VSS, so the other figures below are those of run
cms-15, whose databases run cms-16 repeats byte for byte, unless the table
names another run. Since the functional ECO of run cms-25, ``make signoff``
runs every check and simulation on the ECO's top (``build/eco``, with
``designs/lucca_cms_eco.json`` for the top's RTL), and the README gives that
run's figures.

=============  ==============================================  ========================
Check          Result                                          Figure from
=============  ==============================================  ========================
SLVT share     PASS, worst the lane at 18.6% of cells          cms-14
Routed layers  PASS on the final databases of both levels      cms-16
IR drop sum    PASS, 1.388% on VDD and 1.412% on VSS           cms-15, VSS also cms-16
Bloom loop     PASS, 5 core cycles in all 8 macros             cms-15
PHY registers  PASS on the placed top, worst 10.2 um           cms-15
=============  ==============================================  ========================

Run cms-15 recorded no SLVT share. The one given is run cms-14's, which ran
on the lane of run lane-11 (the database that run lane-13 repeats) and found
the lane the worst level.

``make checks-bad`` passed in runs cms-15 and cms-16. Every bad input was
rejected and ``check-ir-sum-fixture`` passed, but neither record gives their
figures. The bloom loop's bad inputs are edits of the synthesized netlist,
since the seds name its flop cells. Applied to the routed netlist, whose
flops are scan flops, they change nothing and the check passes, so ``make
signoff`` runs them on the synthesized one.

``make sim-dividers`` and ``make sim-dividers-bad`` passed in runs cms-15 and
cms-16, on the routed netlists of both levels, from all three starts.
Neither record quotes the simulation's lines.

The checks and the divider simulation have not been run on the RTL after
release 1.0, since no layout has been built from it.
