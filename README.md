# Bateleur-LRP

Bateleur-LRP is the IEEE 802.15.4z LRP ranging receiver of a UWB anchor chip. Four receive
partitions (`lrp_rx`, one per antenna chain) integrate 1.12 GS/s energy samples, build a preamble
profile, find the first path and demodulate the keyed payload. The top (`lrp_top`) schedules the
pulses, combines the four antennas, checks the commitment prefix against the keystream, runs the
early-detect/late-commit test and releases one gated timestamp per frame. It holds 11 SRAMs in all
and is built for AEC-Q100 Grade 1 on IHP SG13G2 at 140 MHz with OpenROAD-flow-scripts.

![lrp_top after the trunk stage](runs/pictures/lrp_top_release_1_1.png)

*lrp_top after routing, the ECO and the trunk stage, from the release 1.1 run
(runs/release_1_1.rst, commit a79fda1), standard cells in blue, macros outlined, pins in red:
the four partitions along the north edge, the log and capture SRAMs at the west end by the
ring pins, the keystream SRAM by its pins, and each sample bus's row of repeaters below its
partition. The partition of the same run is
runs/pictures/lrp_rx_release_1_1.png; release 1.0's top is runs/pictures/lrp_top_route.png.*

Release 1.1 puts the clock trunks on Metal4 and Metal5 by a trunk stage after the ECO. One
`make -j2 signoff` of commit a79fda1 in a clean checkout with an empty `build/` gave SIGNOFF
PASS at both levels, with the trunk report and the metal-only check passing at both and every
own check passing (Release 1.1, below). Release 1.0 (f7f8171) stays buildable.

## Release 1.1

Release 1.1 is the run of runs/release_1_1.rst: one `make -j2 signoff` in a fresh clone of
commit a79fda1 with `build/` linked to an empty folder, in one invocation (2 h 51 min on 15
cores, exit 0), then `signoff run --release` at both levels, `make handoff`, `make
handoff-readback` (18 of 18 sessions passing), `make timing-reports` and `signoff run
--record` on its databases.

| Level | `signoff run` in `make -j2 signoff` | `signoff run --release` |
|---|---|---|
| lrp_rx | SIGNOFF PASS, 29 checks passing (runs/release_1_1_rx_signoff.txt) | SIGNOFF PASS, 29 checks passing (runs/release_1_1_release_rx_signoff.txt) |
| lrp_top | SIGNOFF PASS, 30 checks passing (runs/release_1_1_top_signoff.txt) | SIGNOFF PASS, 30 checks passing (runs/release_1_1_release_top_signoff.txt) |

What changed from 1.0:

- Trunk stage (`make trunk-LEVEL`, `flow/scripts/trunk_eco.tcl`), after the ECO in the chain of
  both levels. The trunks are routed alone with the router's layer range on Metal4 and Metal5,
  so every pin is reached by a via stack. Every other net is then routed again along the guides
  that the level's own global routing gave it, then any net over the slew limit or the antenna
  rule alone. The partition's `clk` port moves to Metal4 at the same place, and the top's stubs
  onto it are centred on the pin and widened to the rule. The misses of 1.0 by cause are in
  runs/trunk_causes.rst and every attempt in runs/trunk_layers.rst.
- Trunk report: 0 segments below Metal4 and 0 at single width on 897 partition and 302 top
  trunk nets (from 882 and 137 in 1.0).
- Metal-only check (`make metal-only-LEVEL`, part of `make signoff`): no cell, pin, net, port, row or macro changed
  at either level, so the check passes at both.
- The ECO gives every combinational cell on a path under 0.15 ns the next drive strength
  before its resizer runs (27 top cells, aged setup -0.008 ns to +0.180 ns at the ECO's extraction).
- The top's hand-off Liberty carries no clock tree paths, and its abstract leaves a TopMetal2
  lane free along every supply strap. The read-back checks both.
- The grade check compares every constraint, capacitance, limit and power value of the aged
  views with the kit's, and fails on any value that loosens it.
- `make signoff` checks its tools, the kit and its Python modules first (`make prerequisites`).

A first run at 224a600 signed off the partition but failed the top on aged setup (-0.093 ns)
and five Metal4 shorts at the widened stubs (runs/release_1_1.rst, First run). A second run
went through the partition at ac6e4e8 and the top, after a fix to the ECO, at a7330ea, with
the same figures as the release run (runs/release_1_1.rst, Second run).

To rebuild release 1.0: clone the repository, `git checkout f7f8171`, link `build/` to an empty
folder and run `make -j2 signoff` (about 2.5 hours on 15 cores).

## Release 1.0

Release 1.0 is the final run's layout at commit f7f8171 (runs/final_run.rst). Its hand-off
views have the two faults that release 1.1 corrects in the views' generator.

| Level | `signoff run` in `make -j2 signoff` | `signoff run --release` |
|---|---|---|
| lrp_rx | SIGNOFF PASS, 28 checks passing | SIGNOFF PASS, 29 checks passing (runs/final_release_rx_signoff.txt) |
| lrp_top | SIGNOFF PASS, 29 checks passing | SIGNOFF PASS, 30 checks passing (runs/final_release_top_signoff.txt) |

- Hand-off views: `make handoff` writes, under `build/handoff/LEVEL/`, the GDS, the abstract LEF,
  Liberty views at slow, aged, typical and fast with supply pins, a timing netlist and a layout
  netlist with every instance, SPEF at every corner and a self-contained SDC for each mode, from
  the eco variants. `make handoff-readback` loads each level's LEF and Liberty into OpenROAD and
  each netlist with its SDC, Liberty and SPEF into OpenSTA at every corner and mode; all 18
  sessions passed on the final run's views.
- Timing at every corner: `make timing-reports`; its summary for the final run is
  runs/final_timing_summary.rst.
- Known misses: the clock-trunk report (Metal2 and Metal3 segments of trunk nets more than 3 um
  from a pin), and the own checks and limits listed under What is open.

## Targets and measured results

Release 1.1 run (runs/release_1_1.rst, commit a79fda1), the figures that the trunk stage and
the ECO moved, by `signoff run` unless a row names another source:

| Target | Specification | Measured |
|---|---|---|
| Main clock, aged slow library, setup | 7.14 ns, 5% OCV, 0.21 ns uncertainty | lrp_rx +0.314 ns, lrp_top +0.148 ns; flat +0.030 ns |
| Hold | closes at every corner, 50 ps uncertainty | lrp_rx +0.046 ns, lrp_top +0.062 ns; flat +0.051 ns at fast |
| Clock trunks | Metal4 and Metal5, double width and spacing | no trunk wire below Metal4 or at single width on 897 partition and 302 top trunk nets (`make trunk-report-LEVEL`) |
| Metal-only trunk stage | no cell changed | passes at both levels (`make metal-only-LEVEL`) |
| Routing check | no router violation | passes at both levels |
| Clock skew through the hierarchy | 0.7 ns | flat 0.480 ns slow, 0.527 aged, 0.301 typical, 0.186 fast (`make flat-checks`) |
| Clock slew | 0.35 ns at every tree pin | flat 0.241 ns worst at aged |
| DRC and LVS | kit decks, no waiver | pass at both levels |
| Sign-off | SIGNOFF PASS at both levels | lrp_rx and lrp_top SIGNOFF PASS |

Release 1.0 figures follow. They are from the final run (runs/final_run.rst, f7f8171) by
`signoff run`, unless a row names another source. "Flat" figures are `make flat-checks` on both levels' sign-off netlists
and SPEFs (runs/final_flat.txt).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock, slow corner, setup | 7.14 ns, 5% OCV, 0.21 ns uncertainty | lrp_rx +0.895 ns, lrp_top +0.496 ns; flat +0.350 ns | final run |
| Main clock, aged slow library, setup | 7.14 ns, as above | lrp_rx +0.359 ns, lrp_top +0.053 ns; flat +0.053 ns | final run |
| Hold at fast | closes, 50 ps uncertainty | lrp_rx +0.054 ns, lrp_top +0.069 ns, flat +0.059 ns; hold passes at every corner | final run |
| Ring clock, scan shift | 20 MHz, 25 MHz | 50 ns and 40 ns in the constraints, both modes timed at every corner | final run |
| Scan and clock gating | 4 chains per partition, 4 at the top | all 20 chains flushed on both final netlists (`make scan-shift-LEVEL`); 320 partition clock gates with `scan_en` on the test enable | final run |
| Latency, last sample word to gated timestamp | at most 12 cycles | 10 cycles in every bench run | sign-off bench, final run |
| Throughput | 4 sample words per cycle | 4.0 | sign-off bench, final run |
| Partition outline | 1:1.2 at 52%, frozen | 934.08 x 1,122.66 um die, as frozen | final run |
| Top outline | 2:1 at 52%, frozen at 4,266.72 x 2,131.92 um | 4,266.72 x 2,131.92 um, as frozen | final run |
| Clock trunks | Metal4 and Metal5, double width and spacing | every trunk net has the rule and all its Metal4 and Metal5 wire is 0.4 um wide; 882 (partition, 458 nets) and 137 (top, 89 nets) Metal2 and Metal3 segments lie more than 3 um from a pin | final run, `make trunk-report-LEVEL` |
| Clock skew through the hierarchy | 0.7 ns | flat 0.457 ns slow, 0.502 aged, 0.294 typical, 0.186 fast; ring_clk 0.166 ns | final run, flat |
| Clock slew | 150 ps at typical on register clock pins, 0.35 ns at every tree pin | lrp_rx 93 ps, lrp_top 30 ps; flat at every tree pin 0.248 ns worst | final run |
| Data-net slew | 0.8 ns | no pin over at either level at any corner (worst 0.72 ns at aged, top) | final run |
| Clock roots | every register on its placement clock root | pass at both levels (`make clock-roots-LEVEL`) | final run |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide for over 50 um | pass, no TopMetal2 line wider than 4.8 um | final run |
| Static IR drop | 3% per rail over both levels | partition 0.041%, top 0.066%; sum at the partitions' supply pins 0.058% (VDD), 0.072% (VSS) | final run, `make ir-sum` |
| DRC and LVS | kit decks, no waiver | pass at both levels | final run |
| Partition cells | about 16,000 | 16,250 (sign-off size check, buffers and ties aside) | final run |
| Top cells | about 12,500 | 14,733 (sign-off size check, buffers and ties aside; not padded or cut) | final run |
| Coverage | 90% of lines and branches at each level | lrp_rx 100% / 99.49%, lrp_top 99.85% / 97.78% | final run |
| Mutants | 85% of 30, 70% of 20 in control | lrp_rx 28 of 30, 17 of 20; lrp_top 30 of 30, 15 of 20 | final run |
| Sign-off | SIGNOFF PASS at both levels | lrp_rx and lrp_top SIGNOFF PASS; excerpts in runs/final_rx_signoff.txt and runs/final_top_signoff.txt | final run |

## RTL freeze

The RTL was frozen at commit 491cd9a with `NUM_BINS` = 80 (16,252 partition cells and 14,470 top
cells without ABC's buffers; partition die 934.08 x 1,122.66 um, top die 4,266.72 x 2,131.92 um;
derivation in `doc/specification.rst`, Floorplan). Three top RTL changes followed, each with its
reason from a routed run: the ring events registered in `top_cdc` with unit-local ready copies
and datapath resets removed (e672b0e), and the scheduler's frame end add split over two
evaluation steps (622b927), both for top-route-4's aged setup miss. The partition RTL is
unchanged.

## What is closed

- Specification, interface, integration notes and the review table in `doc/`.
- Bit-exact reference model (`model/`) that writes the testbench's cases (`tests/cases/`);
  all 96 stuck-at-1 copies of the `lane_wins` terms are caught (runs/ci_mutants.rst).
- Full-size RTL of both levels (`rtl/`) and the self-checking testbench, ten runs passing.
- Both levels from synthesis to GDS by `make`, with repair on per-layer RC fitted to each level's
  sign-off extraction (`flow/scripts/rc_fit.py`, `flow/LEVEL/layer_rc.txt`), timing-driven
  placement, a timing repair after the design repair at global route, rebuffer runs removed,
  port buffers at their pins, stray tree sinks on register leaves of their own clock root, and a
  post-route ECO stage at sign-off's parasitics in the chain of both levels
  (`flow/scripts/eco.tcl`). The ECO buffers any gate pin that its antenna repair leaves in
  violation, runs a second round when its extraction still shows a miss, and fails on any
  antenna violation, open net or router marker it leaves.
- Release 1.0: SIGNOFF PASS at both levels in one `make -j2 signoff` from a clean checkout of
  f7f8171, and at both levels' `signoff run --release`.
- Setup and hold at every corner, data-net and clock slew, the clock skew through the hierarchy
  (0.527 ns at aged against 0.7 in the release 1.1 run) and flat timing across both levels.
- `make signoff` (`tests/signoff.sh`): `signoff run` at both levels, then the scan shift, the
  four-state reset check, the clock-root check, flat timing, skew through the hierarchy and clock
  slew (`make flat-checks`), the trunk report, TopMetal2 spacing and the IR-drop sum. Each own check
  has self-tests that see it fail on bad inputs.
- Hand-off views with a read-back of each (`make handoff`, `make handoff-readback`) and timing
  reports at every level, mode and corner (`make timing-reports`), from the release 1.1 run.
- Release 1.1: the trunk stage in the chain of both levels, the trunk report passing at both
  levels (no trunk wire below Metal4 or at single width), the metal-only check in `make
  signoff` (passing at both levels), both levels signed off with it (SIGNOFF PASS in one
  `make -j2 signoff` of a79fda1 from an empty `build/`, and PASS at `--release`), the ECO's upsizing ahead of its resizer, the top's
  hand-off Liberty without clock tree paths and its abstract with a TopMetal2 lane along every
  supply strap (both in the read-back), the grade check on every constraint, capacitance, limit
  and power value, the prerequisite check at the start of `make signoff`, and the
  integration notes (doc/integration.rst) with the release 1.1 run's figures.

## What is open

- Flat timing across both levels leaves +0.030 ns of setup at aged on the `ks_valid` input,
  against +0.200 ns for the same path in the top's sign-off: the flat session counts the input
  budgets from the mean clock arrival over the registers of both levels, sign-off over the
  top's own (doc/integration.rst, Open items).
- Mutant survivors are listed in runs/ci_mutants.rst; the top has 14,733 cells against an
  estimate of 12,500.

## Using it

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD (with its `sta`), KLayout with its Python module, Python 3 with pytest and numpy.

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs (`tests/ci.sh`), about 8 minutes on 15 cores |
| `tests/run_bench.sh [RUN ...]` | the testbench on the RTL with Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `make grade` | the aged views that sign-off reads, under `build/grade/` |
| `make layout` | both levels from synthesis to GDS, where a level has no GDS yet |
| `make place-LEVEL`, `make cts-LEVEL route-LEVEL final-LEVEL` | one level's stages |
| `make abstract-lrp_rx` | the partition's LEF and Liberty views, one session a corner |
| `make -j2 signoff` | `make prerequisites`, `make layout` with the ECO and trunk stages, then `signoff run` at both levels (the partition's beside the top's flow) and the project's own checks (`tests/signoff.sh`) |
| `make handoff` | GDS, LEF, Liberty and SPEF for every corner, timing and layout netlists and SDC per mode of both levels, under `build/handoff/` |
| `make handoff-lrp_top-views` | the top's abstract, Liberty and SPEF alone, under `build/handoff/lrp_top/` |
| `make flat-checks` | flat timing, skew through the hierarchy and clock-tree slew, from sign-off's netlists and SPEFs |
| `make trunk-report-LEVEL`, `make tm2-spacing`, `make ir-sum` | the trunk report, TopMetal2 wide-line spacing, the IR-drop sum |
| `make scan-shift-LEVEL`, `make xcheck` | scan flush through every chain, four-state reset check |
| `make eco-LEVEL` | the post-route ECO stage, part of `make layout` |
| `make trunk-LEVEL` | the trunk stage on the ECO's result (trunks alone on Metal4 and Metal5, then the nets near them, slew and antenna rounds), part of `make layout` |
| `make metal-only-LEVEL` | the trunk stage's result against the ECO's: any cell, pin, net, port or floorplan change but fillers fails |
| `make prerequisites` | the tools, the kit and the Python modules that `make signoff` needs, checked before its first stage |
| `make clock-roots-LEVEL` | every register on its placement clock root |
| `make timing-reports`, `make handoff-readback` | timing at every level, mode and corner; read-back of the hand-off views |
| `make integration-figures` | every run figure of doc/integration.rst, from the build folder |
| `make layer-rc-LEVEL SIGNOFF_OUT=DIR RUN_NAME=NAME` | refits a level's layer RC table to a sign-off extraction |

`build/` holds every result and is not committed.
