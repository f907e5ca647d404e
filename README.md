# Lucca-CMS

Lucca-CMS is the flow-counting block of our network telemetry chip. Eight lanes each take one 128-bit flow key per
rotation from a 50GbE port's parser, hash it, look it up in a partitioned bloom filter held in on-block SRAMs and in a
conservative-update count-min sketch held in two external QDR-II+ rows, and report the key with a 32-bit byte estimate,
a new-flow flag and a heavy-hitter flag at a fixed latency. The block runs at 1,066 MHz on ASAP7 and is built with
OpenROAD-flow-scripts and our own Tcl. The lane (`lucca_lane`) is hardened once and placed eight times in the top
(`lucca_cms`).

![Routed top level](doc/images/cms_routed.png)

![Routed lane](doc/images/lane_routed.png)

The routed top of run cms-06 (`make cms-image-routed`: lanes in orange, SRAMs in red, the keep-out in grey, the top's
cells in blue, M7 straps in green), and the routed lane of run lane-06, the flow's own routing picture scaled down
(`make lane-image`).

**Status: first full pass, not signed off.** Both levels are routed to GDS and have been through a whole
`signoff run` in both modes at SS, TT and FF. The lane passes (SIGNOFF PASS, runs lane-06 and cms-06). The top's run is
SIGNOFF OPEN: 26 checks pass, and slack, clocks and electrical fail and stand open (run cms-06): its clock tree still misses the insertion and skew targets, the
lanes furthest from the root take their clock late, the parser ports have no port buffer, and `test_mode` is
unbuffered. Every open item stands in `signoff/pending` with its figure. The RTL is frozen at ec1a58d (run record
rtl-01): a later RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

Figures come from the runs named, at the commit given. SRAM timing rests on the kit's typical-only
`fakeram7_2048x39` model and is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 533 Mkeys/s | 533.05 Mkeys/s | bench `test=workload`, lane-06, 084e3ec |
| Key-to-report latency | at most 24 quarter cycles | 22 for every key and lane | bench `test=workload`, lane-06, 084e3ec |
| Bench runs | all pass | lane 16 of 16, top 12 of 12 | rtl-01, ec1a58d |
| Mutants caught | 26 of 30, 14 of 20 control | lane 30 and 19, top 30 and 19 | cms-06, 37063ac |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 98.9% and 97.8% | rtl-01, ec1a58d |
| Lane sign-off | SIGNOFF PASS | PASS, 26 checks, setup +32.2 ps, hold +5.1 ps | lane-06, 084e3ec |
| Top sign-off | SIGNOFF PASS | OPEN, 26 checks pass; slack, clocks and electrical open, setup -220.5 ps, hold -105.1 ps (scan) | cms-06, 37063ac |
| Insertion delay, lane (SS / FF) | 600 ps core, 710 ps divided | core 373 / 217 ps, quarter 446 / 242 ps | lane-06, 084e3ec |
| Insertion delay, top (SS / FF) | 600 ps core, 710 ps divided | core 759 / 497 ps, half 693 / 412 ps, routed | cms-06, 0c378b6 |
| Skew in each domain and across cross-ratio paths | at most 100 ps | lane 22 ps in a domain, 90 ps across; top 186 ps in the core domain, 171 ps across | lane-06, 084e3ec; cms-06, 0c378b6 |
| Flat timing across the hierarchy | no violation | func setup -220.5 ps (SS), hold -28.6 ps (FF); core to half setup -75.1 ps, half to core skew -118.2 ps (SS) | `make flat-timing`, cms-06, 74745f5 |
| SLVT share | at most 35% | lane 14.9%, top 5.9% of cells (routed) | `make check-vt`, cms-06, 0c378b6 |
| Lane utilization | 56% | 55.4% placed, 71.9% routed with hold buffers | lane-06, 084e3ec |
| Channels between lanes | at most 12 um | 10.8 um | cms-06, 0c378b6 |
| Static IR drop | 3% per rail (0.5% lane, 2.5% top) | lane 0.18%, top 0.98%, sum 1.13% on VDD | `make check-ir-sum`, cms-06, 37063ac |
| Bloom read-to-write loop | at most 5 core cycles | 5 in all 8 bloom macros | `make check-bloom-loop`, cms-06, 0c378b6 |
| Scan chains | 2 a lane and 4 at the top, balanced, a lockup at every step between trees | 20 chains of 935 to 1,804 flops shift through the routed top, 2 lockups a chain | `make sim-scan-cms`, cms-06, 0c378b6 |
| Dividers | all nine rise on one core edge after sync and after shift | all nine together, from zero, one and random starts, routed top | `make sim-dividers`, cms-06, 0c378b6 |
| Four-state run | no control output unknown after reset and sync | RTL of both levels passes; the routed netlists keep an unknown align window | `make sim-four-state`, cms-06, 0c378b6 |
| Die and lane | about twice as wide as tall | die 643.68 x 321.84 um, lane 114.048 x 24.03 um | cms-06, 0c378b6 |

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
