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
`signoff/pending` or `tb/pending` with its figure.

## Targets and measured results

FIGURES_TABLE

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
