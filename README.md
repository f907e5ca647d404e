# Lucca-CMS

Lucca-CMS is the flow-counting block of our network telemetry chip. Eight lanes each take one 128-bit flow key per
rotation from a 50GbE port's parser, hash it, look it up in a partitioned bloom filter held in on-block SRAMs and in a
conservative-update count-min sketch held in two external QDR-II+ rows, and report the key with a 32-bit byte estimate,
a new-flow flag and a heavy-hitter flag at a fixed latency. The block runs at 1,066 MHz on ASAP7 and is built with
OpenROAD-flow-scripts and our own Tcl. The lane (`lucca_lane`) is hardened once and placed eight times in the top
(`lucca_cms`).

![Routed top level](doc/images/cms_routed.png)

![Routed lane](doc/images/lane_routed.png)

The routed top of run cms-08 (`make cms-image-routed`: lanes in orange, SRAMs in red, the keep-out in grey, the top's
cells in blue, M7 straps in green), and the routed lane of run lane-07, the flow's own routing picture scaled down
(`make lane-image`).

**Status: closure pass, not signed off.** The lane, rebuilt with the retimed boundary, a hold stage in the sign-off
modes and a shorter clock tree, passes its whole `signoff run` (SIGNOFF PASS, run lane-07). The top was rebuilt and
routed clean with the parser port buffers in a band of rows before each lane, the PHY port registers beside their
pins, a buffered `test_mode`, faster clock branches and copied clock gates (run cms-08). Its partial sign-off run
(timing, logic and placement; DRC, LVS, routing, IR, power and gate-level simulation not run) passes 11 checks and leaves
slack, clocks and electrical open: setup -106.1 ps at SS on paths that the hold stage padded, hold within 20 ps, clock
pin slew behind the clock gate copies, and 135 long wires over 200 ps of slew. Measured across the hierarchy, the core
clock reaches its registers in 661 ps at SS against 600, with 136 ps of skew, while every cross-ratio pair is within
100 ps. Every open item stands in `signoff/pending` with its figure.

## Targets and measured results

Figures come from the runs named, at the commit given. SRAM timing rests on the kit's typical-only
`fakeram7_2048x39` model and is an estimate. Tree-stage figures are on placement wires.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 533 Mkeys/s | 533.05 Mkeys/s | bench `test=workload`, lane-07, d7134a5 |
| Key-to-report latency | at most 24 quarter cycles | 22 for every key and lane | bench `test=workload`, lane-07, d7134a5 |
| Bench runs | all pass | lane 16 of 16, top 16 of 16 | function runs of both levels, d7134a5 |
| Mutants caught | 26 of 30, 14 of 20 control | lane 30 and 19, top 30 and 19 | function runs of both levels, d7134a5 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.2% and 98.2% | function runs of both levels, d7134a5 |
| Lane sign-off | SIGNOFF PASS | PASS, 27 checks, setup +99.0 ps, hold +11.0 ps | lane-07, d7134a5 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PARTIAL: 11 pass; slack, clocks and electrical open, setup -106.1 ps (SS), hold -17.0 ps (SS) and -19.3 ps (scan, FF); DRC, LVS, routing, IR and power not run | cms-08, 37a499f |
| Insertion delay, lane alone (SS / FF) | 600 ps core, 710 ps divided | core 253 / 144 ps, quarter 323 / 185 ps | `make clock-report-lane`, lane-07, d7134a5 |
| Insertion delay, whole block (SS / FF) | 600 ps core, 710 ps divided | core 661.3 / 440.0 ps, half 645.4 / 412.6 ps, quarter 709.5 / 464.5 ps at worst, routed and flat | `make clock-report-cms`, cms-08, 37a499f |
| Skew in each domain and across cross-ratio paths | at most 100 ps | core 136.1 / 110.9 ps and half 119.1 / 92.5 ps (SS / FF); every cross-ratio pair within 82.7 ps | `make clock-report-cms`, cms-08, 37a499f |
| Flat timing across the hierarchy | no violation | func setup -106.1 ps and hold -17.0 ps (SS), hold -4.8 ps (FF); half to core setup -101.6 ps (SS) in `doc/cross_ratio.rst` | `make flat-timing`, cms-08, 37a499f |
| SLVT share | at most 35% | worst the lane, 18.6% of cells and 19.3% of area (routed) | `make check-vt`, cms-08, 37a499f |
| Lane utilization | 56% | 55% placed, 67.8% routed with hold buffers | lane-07, d7134a5 |
| Channels between lanes | at most 12 um | 10.8 um | cms-08, 21dadab |
| Static IR drop | 3% per rail (0.5% lane, 2.5% top) | lane 0.19% (lane-07), top 0.98% (cms-06) | sign-off, lane-07, d7134a5; `make check-ir-sum`, cms-06, 37063ac (not run on cms-08) |
| Bloom read-to-write loop | at most 5 core cycles | 5 in all 8 bloom macros, routed netlist | `make check-bloom-loop`, cms-08, 37a499f |
| PHY port registers | within 20 um of their pins | 10.7 um at worst | `make check-phy-registers`, cms-08, 37a499f |
| Scan chains | 2 a lane and 4 at the top, balanced, a lockup at every step between trees | all 20 chains shift through the routed top and lanes | `make sim-scan-cms`, cms-08, 37a499f |
| Dividers | all nine rise on one core edge after sync and after shift | all nine together, from zero, one and random starts, routed netlists | `make sim-dividers`, cms-08, 37a499f |
| Four-state run | no control output unknown after reset and sync | RTL passes; routed netlists fail only on `scan_out`, whose chain-end registers have no reset | `make sim-four-state`, `sim-four-state-netlist`, cms-08, 37a499f |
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

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off command), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, and rumur for `make model`. `build/` holds every output and is not part of the repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks run at every landing (see below) |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on each, then every own check and simulation below (outside CI, about three and a half hours: the lane 30 minutes and the top 100 to GDS, their sign-off runs 10 and 45) |
| `make lane-synth`, `lane-floorplan`, `lane-place`, `lane-cts`, `lane-grt`, `lane-final`, `lane-views` | The lane's stages to GDS and its timing and LEF views |
| `make cms-synth`, `cms-floorplan`, `cms-place`, `cms-cts`, `cms-grt`, `cms-final` | The top's stages to GDS, with the lane's views and GDS |
| `make checks`, `make checks-bad` | SLVT share, routed layers, the sum of the levels' IR drop and the bloom loop, and each on a bad input |
| `make clock-report-lane`, `clock-report-cms`, `clock-report-bad` | Insertion delay and skew per domain and across the cross-ratio pairs, at SS and FF |
| `make flat-timing`, `flat-spef-bad`, `cross-ratio-table` | Flat timing of the top with every lane copy on one joined SPEF a corner, both modes and corners, the merge refusing a net cut at a lane pin, and the table in `doc/cross_ratio.rst` |
| `make sim-scan-lane`, `sim-scan-cms`, `sim-dividers`, `sim-four-state` | Scan shift through every chain, the nine dividers after sync and after shift, and the four-state run, each with a `-bad` twin |
| `make model` | The protocol models and the reference model's vectors (outside CI, about 5 minutes) |
| `make handoff` | The views for chip integration in `build/handoff/` (the top's GDS with the lanes merged, the lane's LEF and Liberty, both netlists, SPEF, the SDC of both modes and the cross-ratio table) with a manifest of sizes, hashes and sources, refused when an input is missing or differs from what sign-off read |

Each stage keeps its database under `build/` and is redone only when the content of its inputs changes.

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` for both levels, the lane through global
placement, `signoff run --early` on the placed lane and on the top's synthesized netlist, and
`scripts/check_floorplan.py`, which holds the placed lane to the floorplan and scan targets (chains whole, balanced
and with a lockup latch at every step between clock trees) and must reject a bad configuration and a chain without
its lockup. It ends with a line of counts.

Sign-off is the machine's `signoff` command alone. Our own scripts measure only the targets that it does not
(listed in `doc/checks.rst`), and each is seen to fail on a bad input from `tests/cases/`.
