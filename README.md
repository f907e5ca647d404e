# Lucca-CMS

Lucca-CMS is the flow-counting block of our network telemetry chip. Eight lanes each take one 128-bit flow key per
rotation from a 50GbE port's parser, hash it, look it up in a partitioned bloom filter held in on-block SRAMs and in a
conservative-update count-min sketch held in two external QDR-II+ rows, and report the key with a 32-bit byte estimate,
a new-flow flag and a heavy-hitter flag at a fixed latency. The block runs at 1,066 MHz on ASAP7 and is built with
OpenROAD-flow-scripts and our own Tcl. The lane (`lucca_lane`) is hardened once and placed eight times in the top
(`lucca_cms`).

![Placed top level](doc/images/cms_placed.png)

**Status: not signed off.** This is the trial netlist: both levels are synthesized at full size and placed on the
designed floorplan. Clock trees, routing, GDS and the sign-off runs are the next work. Every open item stands in
`signoff/pending` with its figure.

## Targets and measured results

Figures come from the runs named, at the commit given. Placed timing is with ideal clocks and placement parasitics,
so it is a trial figure, not sign-off. SRAM timing rests on the kit's typical-only `fakeram7_2048x39` model and is an
estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 533 Mkeys/s | 533.05 Mkeys/s | bench `test=workload`, 4008ef0 |
| Key-to-report latency | at most 24 quarter cycles | 22 for every key and lane | bench `test=workload`, 4008ef0 |
| Bench runs | all pass | 12 of 12, both levels | CI trial, 40ab2d8 |
| Mutants caught | 26 of 30, 14 of 20 control | lane 28 and 19, top 29 and 18 | CI trial, 40ab2d8 |
| Placed setup WNS, lane, SS | at least -47 ps (trial) | +142.4 ps | lane-05, ec2db9c |
| Placed setup WNS, top, SS | at least -47 ps (trial) | +0.6 ps (TNS 0, hold +39.8 ps before the tree) | cms-03, 2b68f67 |
| SLVT share | at most 35% | lane 26.7%, top 5.3% | lane-05, cms-03 |
| Lane utilization | 56% | 56% of the core (114.048 x 24.03 um) | lane-05 |
| Channels between lanes | at most 12 um | 10.8 um | cms-03 |
| Die | about twice as wide as tall | 643.68 x 321.84 um, keep-out 128.74 x 80.46 um | cms-03 |
| Placed cells | 211,000 planned | 94,570 before the tree (8 x 7,135 + 37,490 with repair buffers), K = 4 | sizing-01, cms-03 |
| Lane timing view | setup arcs on `key_*` against `qclk` | 145 of 145 inputs | lane-04 |
| Bloom read-to-write loop | at most 5 core cycles | 5 by construction, checked by the bench and the bloom model | `test=bloom_collide`, `make model` |
| Insertion delay, skew | 600 / 710 ps, 100 ps | not measured, no clock tree yet | open |
| Static IR drop | 3% per rail (0.5% lane, 2.5% top) | not measured, no routed grid yet | open |
| Setup and hold at SS and FF, both modes | no violation | not run | open |
| Sign-off | SIGNOFF PASS at both levels | not run | open |

## Documents

- `doc/specification.rst`: the design, its sizes and margins, floorplan, clocking and power plan.
- `doc/interface.rst`: ports, registers and every outcome where requests meet, enough to verify from.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: faults found in the plan and later, with their fixes and covering tests.
- `runs/`: the table of runs and a short record of each run that decided something.
- `model/`: the Murphi models of the bloom loop and the sketch window, and the Python reference model.

## Building

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off command), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, and rumur for `make model`. `build/` holds every output and is not part of the repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks run at every landing (see below) |
| `make lane-synth`, `lane-floorplan`, `lane-place`, `lane-views` | The lane through placement and its timing and LEF views |
| `make cms-synth`, `cms-floorplan`, `cms-place` | The top through placement, with the lane's views |
| `make model` | The protocol models and the reference model's vectors (outside CI, about 5 minutes) |

Each stage keeps its database under `build/` and is redone only when the content of its inputs changes.

`make ci` runs `signoff run --only lock,design,bench,mutants` for both levels, the lane through global placement,
`signoff run --early` on the placed lane and on the top's synthesized netlist, and `scripts/check_floorplan.py`, which
holds the placed lane to the floorplan and scan targets and must reject a bad configuration. It ends with a line of
counts.
