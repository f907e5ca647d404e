# Lucca-CMS

Lucca-CMS is the flow-counting block of our network telemetry chip. Eight lanes each take one 128-bit flow key per
rotation from a 50GbE port's parser, hash it, look it up in a partitioned bloom filter held in on-block SRAMs and in a
conservative-update count-min sketch held in two external QDR-II+ rows, and report the key with a 32-bit byte estimate,
a new-flow flag and a heavy-hitter flag at a fixed latency. The block runs at 1,066 MHz on ASAP7 and is built with
OpenROAD-flow-scripts and our own Tcl. The lane (`lucca_lane`) is hardened once and placed eight times in the top
(`lucca_cms`).

![Routed top level](doc/images/cms_routed.png)

![Routed lane](doc/images/lane_routed.png)

The routed top of run cms-26, the ECO of run cms-24's routed top (`make cms-image-routed`: lanes in
orange, SRAMs in red, the keep-out in grey, the top's cells in blue, M7 straps in green), and the routed lane of run
lane-07, the flow's own routing picture scaled down (`make lane-image`).

**Status: both levels of main give SIGNOFF PASS (runs lane-15 and cms-26), but our own checks still miss the core
clock's insertion and skew across the hierarchy, so the layout is not signed off as a whole.** Main carries three RTL
mends found at the block's ports after release 1.0: a threshold write lost when another followed within three
rotations, a stale epoch tag in the scrub after a short core reset, and a short quarter-clock phase after scan shift
when the count was 1 mod 4 (design review F12 to F14). Two more, for a core reset of two or three low samples inside
an align event, are a functional ECO of the routed top: the half-clock copy of the reset now holds until a half edge
has taken it (F17), and `epoch_ctrl` ignores the scrub progress pulses while that copy is set (F21). The patches in
`eco/` change a copy of `rtl/` and `tb/`, and `rtl/` stays as the layout that the ECO starts from was built.

- The lane is run lane-15, from `make signoff` on a clean clone at f0a0994: SIGNOFF PASS, 27 checks, setup +60.4 ps at
  SS, hold +10.4 ps at FF (signed off again at 852aef4 with the same figures).
- The top is run cms-26, the ECO (`make eco-final`, record in `runs/cms-26-eco-progress-gate.rst`) on run cms-24.
  Run cms-24 took the stages of the clean build of run cms-22 up to its threshold-voltage swaps, then the patch stage
  at 80946a5 (record in `runs/cms-23-patch-sizing.rst`), and gave SIGNOFF PASS at 552c9ba with setup +21.0 ps at SS
  and hold +0.3 ps at FF. The ECO edits its final database in three sessions (`flow/cms/eco_half_reset.tcl`,
  `eco_progress_gate.tcl` and `eco_scan_balance.tcl`: seven cells added, and two flops moved between scan chains so
  that the top's four are 1,841 flops each), then routes every wire again inside the kept global-route guides.
  `signoff run signoff/lucca_cms_eco.toml` gives SIGNOFF PASS with 30 checks: setup +21.1 ps at SS, hold +0.7 ps at
  FF, with seven cells added and none moved or removed.
- Flat timing across the hierarchy passes in every mode and corner (func setup +21.3 ps at SS, hold +0.7 ps at FF).
  The routed netlists pass the divider simulation with its four scan exits, the scan shift and the four-state runs.

Open, each in `signoff/pending` with its figure: the core clock's insertion and skew across the hierarchy (1,005.9 ps
and 458.2 ps at SS, from the registers behind one answer gate copy, whose tree branch crosses the PLL keep-out and
back) and with it the cross-ratio table, mutant 92's and 109's arguments, a fault found in the review of the mends
(F16), and one found in the review of the F17 mend: a two-sample core reset that a window load left by shift can still
hide from the half-clock logic (F20). The start-up run checks one case of F21 (a sync pulse at count 0 after the
pass's last rotation, two low samples), and the bench's model ends a start-up pass one rotation before the interface
does, which no run meets. The clear_hold run's last part, the end of a scrub pass with a key in every slot but lane
6's, after which the walk must wait at address 0, came after run cms-26's sign-off: it passes on the RTL and on the
ECO's RTL in CI's bench check, but the gate-level simulation of sign-off has not run it. The lane's arming flop reads
`rot_slot[0]` on the early tap of its clock (F19), which the top now meets by sizing; an arming flop set from
`rot_slot[1]` alone would take it off that tap, but a review found it worse than the present one where a window left
by shift loads the count, so it waits for the mend of F16.

## Release 1.0

Commit e5de2df, tag `v1.0`. Built from a clean checkout by `make signoff` in 6 h 6 min (runs lane-13 and cms-16,
record in `runs/release-1.0.rst`), which rebuilt both levels byte for byte as runs lane-11 and cms-15. Both levels'
`signoff run` give SIGNOFF PASS: the lane with 27 checks, the top with 29 (setup +17.8 ps at SS, hold +1.8 ps at FF,
no slew pin over 200 ps). It is not signed off, since our own checks miss four items: the clock tree's insertion and
skew across the hierarchy at SS (core 728.2 ps against 600, skews up to 155.9 ps against 100), flat timing (func
setup -30.3 ps at SS on the core reset into lane 7, and scan hold at the PHY 0 outputs), the rotation's power-up
from an arbitrary state (design review F5) and control mutant 92's argument. After it, its lane views were found
optimistic on every input (F10), and the three RTL faults above were found at its ports. The hand-off views of
`make handoff` come from that build.

## Targets and measured results

Figures come from the runs named, at the commit given. Run cms-16, the release build, repeats run cms-15's databases byte for byte, so cms-15's figures hold for release 1.0. For cms-09 that is the commit that recorded the run, whose ECO sessions were started by hand (see its run record). SRAM timing rests on the kit's typical-only
`fakeram7_2048x39` model and is an estimate. Tree-stage figures are on placement wires.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 533 Mkeys/s | 533.05 Mkeys/s | bench `test=workload`, function run of the top in CI, 16bc196, and the ECO's sign-off, cms-26 |
| Key-to-report latency | at most 24 quarter cycles | 22 for every key and lane | bench `test=workload`, function run of the top in CI, 16bc196, and the ECO's sign-off, cms-26 |
| Bench runs | all pass | lane 16 of 16, top 16 of 16, the ECO's top 16 of 16 | function runs of both levels in CI, 16bc196; the ECO's sign-off, cms-26 |
| Mutants caught | 26 of 30, 14 of 20 control | lane 30 and 19 (survivor 94), top 30 and 18 (survivors 92 and 109, one mutant set aside and redrawn), the ECO's top the same | function runs of both levels in CI, 16bc196; the ECO's sign-off, cms-26 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.3% and 98.3%, the ECO's top 99.6% and 98.7% | function runs of both levels in CI, 16bc196; the ECO's sign-off, cms-26 |
| Lane sign-off | SIGNOFF PASS | PASS, 27 checks, setup +60.4 ps, hold +10.4 ps (release: +102.7 and +10.0 ps) | lane-15, f0a0994, again at 852aef4 (release build lane-13, e5de2df) |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks, setup +21.1 ps at SS, hold +0.7 ps at FF, core port skew 36.3 ps against 46.9 ps, worst slew 194.3 ps, the ECO's frozen table and goals met (cms-24 before the ECO: PASS, 29 checks, +21.0 and +0.3 ps; release 1.0: PASS, 29 checks, setup +17.8 ps, hold +1.8 ps) | cms-26, b83815d (cms-24, 552c9ba; release build cms-16, e5de2df) |
| Insertion delay, lane alone (SS / FF) | 600 ps core, 710 ps divided | core 248.2 / 140.5 ps, quarter 324.4 / 184.4 ps | `make clock-report-lane CLOCK_STAGE=final`, lane-15, 1d8f194 |
| Insertion delay, whole block (SS / FF) | 600 ps core, 710 ps divided | core 1,005.9 / 662.1 ps at worst (mean 594.7 ps at SS), half 617.6 ps and quarter 690.8 ps at SS at worst, routed and flat; the late core registers sit behind the answer gate's copy 1, whose tree branch crosses the PLL keep-out and back | `make clock-report-cms`, cms-26, b83815d |
| Skew in each domain and across cross-ratio paths | at most 100 ps | core 458.2 / 324.7 ps (SS / FF), half 64.5 ps and quarter 48.5 ps at SS, half to core pairs -430.3 ps at SS | `make clock-report-cms`, cms-26, b83815d |
| Flat timing across the hierarchy | no violation | met in every mode and corner: func setup +21.3 ps at SS, hold +0.7 ps at FF, scan hold +0.7 ps at FF, no open endpoint; the cross-ratio table in `doc/cross_ratio.rst` fails on the skew of its pairs | `make flat-timing`, `make cross-ratio-table`, cms-26, b83815d |
| SLVT share | at most 35% | worst the lane, 17.5% of cells and 18.0% of area (routed) | `make check-vt`, lane-15 and cms-26, b83815d |
| Lane utilization | 56% | 55% placed, 67.8% routed with hold buffers | lane-07, d7134a5 |
| Channels between lanes | at most 12 um | 10.8 um | cms-08, 21dadab |
| Static IR drop | 3% per rail (0.5% lane, 2.5% top) | lane 0.19% (VDD) and 0.20% (VSS), top 1.15% and 1.24%, sum 1.35% on VDD and 1.44% on VSS | sign-off and `make check-ir-sum`, lane-15 and cms-26, b83815d |
| Bloom read-to-write loop | at most 5 core cycles | 5 in all 8 bloom macros, routed netlist | `make check-bloom-loop`, cms-26, b83815d |
| PHY port registers | within 20 um of their pins | 12.2 um at worst (`qdr1_rd_data[15]`), routed top | `make check-phy-registers PHY_REGISTERS_STAGE=final`, cms-26, b83815d |
| Scan chains | 2 a lane and 4 at the top, balanced, a lockup at every step between trees | all 20 chains shift through the routed top and lanes; the top's are 1,841 flops each and the lane's 939 and 938, with a lockup latch at every step between trees | `make sim-scan-cms`, `scripts/check_floorplan.py`, cms-26 and lane-15, b83815d |
| Dividers | all nine rise on one core edge after sync and after shift | from zero, one and random starts: all nine rise together at S + 19 after the power-up, an aligned and a misaligned pulse, and after four scan exits that leave the count at 0, 1, 2 and 3 mod 4 every port is known from the first functional edge, every quarter rise comes on an edge where the three half ports rise, every high phase is nominal and no low phase is short, through the next pulse; routed netlists, no delays annotated | `make sim-dividers`, cms-26 and lane-15, b83815d |
| Four-state run | no control output unknown after reset and sync | RTL (the ECO's) and routed netlists of both levels pass | `make sim-four-state`, `sim-four-state-netlist`, cms-26 and lane-15, b83815d |
| Die and lane | about twice as wide as tall | die 643.68 x 321.84 um, lane 114.048 x 24.03 um | cms-08, 37a499f; lane-07, d7134a5 |

## Documents

- `doc/specification.rst`: the design, its sizes and margins, floorplan, clocking and power plan.
- `doc/interface.rst`: ports, registers and every outcome where requests meet, enough to verify from.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: faults found in the plan and later, with their fixes and covering tests.
- `doc/checks.rst`: our own checks of the targets that sign-off does not measure.
- `doc/cross_ratio.rst`: the cross-ratio timing table from flat timing (generated by `make cross-ratio-table`).
- `runs/`: the table of runs and a short record of each run that decided something.
- `model/`: the Murphi models of the bloom loop and the sketch window, and the Python reference model.

## Building

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
`patch` for the ECO's sources, and rumur for `make model`. `build/` holds every output and is not part of the
repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks run at every landing (see below) |
| `make signoff` | Both levels from a clean checkout to GDS, the top's ECO of `eco/`, `signoff run` on the lane and on the ECO's top (`signoff/lucca_cms_eco.toml`) with `--record`, then every own check and simulation below on the ECO's top (outside CI, about seven hours: 6 h 6 min for the release build, runs lane-13 and cms-16, which had no ECO, and about 1 h 10 min for the ECO's stages in run cms-26; in run cms-13 the lane's sign-off took 30 minutes beside the top's build, the top 84 minutes to its first route with detailed routing on twelve threads, ECO round 1 about 65 (sessions 25, route 39), the swap stage 4 (run cms-14), each patch round about 55 (route 47 to 58, run cms-15), and the top's sign-off 60; a round that finds the last route clean ends the ECO stage, and `CMS_ECO_ROUNDS` in the environment sets the rounds, one by default. The stage has no limit on the router's time: cms-13's second round stalled there for over two hours and was stopped) |
| `make lane-synth`, `lane-floorplan`, `lane-place`, `lane-cts`, `lane-grt`, `lane-final`, `lane-views` | The lane's stages to GDS and its timing and LEF views |
| `make cms-synth`, `cms-floorplan`, `cms-place`, `cms-cts`, `cms-hold`, `cms-grt`, `cms-routed`, `cms-eco`, `cms-swap`, `cms-patch`, `cms-final` | The top's stages to GDS, with the lane's views and GDS. `cms-eco` is the ECO stage on the routed top: rounds (one by default, `CMS_ECO_ROUNDS` in the environment) of repair sessions (hold at FF in both modes, then setup, slew and hold at SS) on the extracted wires of the last route, each followed by a new route inside the old global-route guides of every net that the repairs left in place. `cms-swap` then swaps cells between the kit's threshold-voltage flavours on the routed database, which share one layout: data cells of failing setup paths and drivers of slow pins to SLVT at SS, back or to RVT for hold at FF in both modes, with the swaps listed in `build/cms/swap.list`. `cms-patch` then runs rounds (three at most, `CMS_PATCH_ROUNDS` in the environment) while the last swaps leave a setup miss or a slew pin at SS or a hold miss at FF: it mends hold misses with the ECO stage's delay buffers, resizes the registers that launch failing paths and the buffers and inverters on paths under 20 ps, gives slow nets and output ports a stronger driver or buffers, puts a delay buffer at each clock pin that `flow/cms/clock_delays.tcl` names, routes every wire again inside the kept guides and swaps again |
| `make eco-source`, `eco-synth`, `eco-routed`, `eco-swap`, `eco-final` | The functional ECO of the top in `build/eco`: the patches of `eco/` applied to a copy of `rtl/` and `tb/`, that copy synthesized as the top (the netlist that sign-off's equivalence check compares with), the netlist edits of `flow/cms/eco_half_reset.tcl`, `eco_progress_gate.tcl` and `eco_scan_balance.tcl` on the top's final database, the ECO stage's route session, the threshold-voltage swaps and the final views. About 1 h 10 min, most of it the route (run cms-26). `make cms-image-routed` draws the README's picture from the ECO's final database |
| `make checks`, `make checks-bad` | SLVT share, routed layers, the sum of the levels' IR drop and the bloom loop, and each on a bad input |
| `make clock-report-lane`, `clock-report-cms`, `clock-report-bad` | Insertion delay and skew per domain and across the cross-ratio pairs, at SS and FF |
| `make flat-timing`, `flat-spef-bad`, `cross-ratio-table` | Flat timing of the top with every lane copy on one joined SPEF a corner, both modes and corners, the merge refusing a net cut at a lane pin, and the table in `doc/cross_ratio.rst` |
| `make sim-scan-lane`, `sim-scan-cms`, `sim-dividers`, `sim-four-state` | Scan shift through every chain, the nine dividers after sync and after shift, and the four-state run, each with a `-bad` twin |
| `tests/mutant93/prove.sh`, `tests/mutant92/prove.sh`, `tests/mutant109/prove.sh` | Proofs by SymbiYosys for the surviving control mutants: 93 in the lane (its request outputs equal the design's, by k-induction, about 17 minutes), 92 at the top (the top drives every lane's rotation pins within the first proof's assumptions, from a start of zeros, a few seconds) and 109 at the top (every lane's clocking and the mutant's arming flop give equal outputs behind the rotation unit from starts of zeros and of ones, a few seconds), each with a wrong variant that must fail |
| `make model` | The protocol models and the reference model's vectors (outside CI, about 5 minutes) |
| `make handoff` | The views for chip integration in `build/handoff/` (the top's GDS with the lanes merged, the lane's LEF and Liberty, both netlists, SPEF, the SDC of both modes and the cross-ratio table) with a manifest of sizes, hashes and sources, refused when an input is missing or differs from what sign-off read |

Each stage keeps its database under `build/` and is redone only when the content of its inputs changes. Two trial
changes to the top's tree stage that the flow does not take stay in `runs/` as diffs, outside the build and CI:
`runs/cms-10t-clock-tree.diff` applies at 14047ba and `runs/cms-20-upper-net-split.diff` at 9f70120.

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` for both levels and for the ECO's top, the lane through global
placement, `signoff run --early` on the placed lane and on the top's synthesized netlist, and
`scripts/check_floorplan.py`, which holds the placed lane to the floorplan and scan targets (chains whole, balanced
and with a lockup latch at every step between clock trees) and must reject a bad configuration and a chain without
its lockup, and `make view-constraints-cases`, which writes the lane view's input checks into a small view and must
refuse two bad tables. It ends with a line of counts.

Sign-off is the machine's `signoff` command alone. Our own scripts measure only the targets that it does not
(listed in `doc/checks.rst`), and each is seen to fail on a bad input from `tests/cases/`.
