# Bateleur-LRP

Bateleur-LRP is the IEEE 802.15.4z LRP ranging receiver of a UWB anchor chip. Four receive
partitions (`lrp_rx`, one per antenna chain) integrate 1.12 GS/s energy samples, build a preamble
profile, find the first path and demodulate the keyed payload. The top (`lrp_top`) schedules the
pulses, combines the four antennas, checks the commitment prefix against the keystream, runs the
early-detect/late-commit test and releases one gated timestamp per frame. It holds 11 SRAMs in all
and is built for AEC-Q100 Grade 1 on IHP SG13G2 at 140 MHz with OpenROAD-flow-scripts.

![lrp_top after routing](runs/pictures/lrp_top_route.png)

*lrp_top after routing and the ECO stage, from the final run (runs/final_run.rst, commit
f7f8171): the four partitions along the north edge as macros, the log and capture SRAMs at the
west end by the ring pins, the keystream SRAM by its pins, the sample buses running north from
the south edge. The routed partition of the same run is in runs/pictures/lrp_rx_route.png.*

Both levels are **signed off**. One `make -j2 signoff` from a fresh clone of f7f8171, with
`build/` linked to an empty folder, gave SIGNOFF PASS at `lrp_rx` (28 checks passing) and at
`lrp_top` (29 checks passing, its `levels` item on the partition among them), and recorded both
in runs/signoff.csv. Every own check passed except the clock-trunk report, which stands in
`signoff/pending` with its figures and three recorded attempts (runs/trunk_layers.rst), so the
make target itself ended non-zero.

## Release 1.0

Release 1.0 is the final run's layout at commit f7f8171 (runs/final_run.rst). The records
committed after it change no flow input.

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

Figures are from the final run (runs/final_run.rst, f7f8171) by `signoff run`, unless a row
names another source. "Flat" figures are `make flat-checks` on both levels' sign-off netlists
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
- SIGNOFF PASS at both levels in one `make -j2 signoff` from a clean checkout, with
  runs/signoff.csv recorded from it, and the partition's `signoff run --release`.
- Setup and hold at every corner, data-net and clock slew, the clock skew through the hierarchy
  (0.502 ns at aged against 0.7) and flat timing across both levels.
- `make signoff` (`tests/signoff.sh`): `signoff run` at both levels, then the scan shift, the
  four-state reset check, the clock-root check, flat timing, skew through the hierarchy and clock
  slew (`make flat-checks`), the trunk report, TopMetal2 spacing and the IR-drop sum. Each own check
  has self-tests that see it fail on bad inputs.
- Hand-off views with a read-back of each (`make handoff`, `make handoff-readback`) and timing
  reports at every level, mode and corner (`make timing-reports`), from the final run.

## What is open

- Trunk report (in `signoff/pending`): every trunk net carries the double-width rule, but 882
  Metal2 and Metal3 segments on 458 partition nets and 137 on 89 top nets lie more than 3 um from
  a pin of their net (final run). Three approaches are recorded in runs/trunk_layers.rst. Most
  misses are on nets of three or more pins where the trunk arrives on Metal4 and the last microns
  drop to Metal3 inside a 7.2 um gcell, below what the global router's guides can steer.
- The top's aged setup closes with +0.053 ns, inside the 0.1 ns that the repair aims for after
  routing. The preview run of the same flow before the tree fix read +0.123 ns.
- The top's hand-off Liberty gives `clk` a `min_clock_tree_path` of 1.995 ns (the log SRAM's
  port A) and a `max_clock_tree_path` of 0.923 ns (up to `u_rx3/clk`, without the partition's
  own insertion) at slow, so neither is the block's insertion delay; doc/integration.rst gives
  the arrival to balance to. The grade check does not compare setup, hold or capacitance tables
  with the kit.
- The top's abstract obstructs TopMetal2 from x = 0, so the 10.08 um between the west die edge
  and the west ends of the supply straps is covered and a chip router reaches only the straps'
  east ends (doc/integration.rst).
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
| `make -j2 signoff` | `make layout` with the ECO stages, then `signoff run` at both levels (the partition's beside the top's flow) and the project's own checks (`tests/signoff.sh`) |
| `make handoff` | GDS, LEF, Liberty and SPEF for every corner, timing and layout netlists and SDC per mode of both levels, under `build/handoff/` |
| `make flat-checks` | flat timing, skew through the hierarchy and clock-tree slew, from sign-off's netlists and SPEFs |
| `make trunk-report-LEVEL`, `make tm2-spacing`, `make ir-sum` | the trunk report, TopMetal2 wide-line spacing, the IR-drop sum |
| `make scan-shift-LEVEL`, `make xcheck` | scan flush through every chain, four-state reset check |
| `make eco-LEVEL` | the post-route ECO stage, part of `make layout` |
| `make clock-roots-LEVEL` | every register on its placement clock root |
| `make timing-reports`, `make handoff-readback` | timing at every level, mode and corner; read-back of the hand-off views |
| `make integration-figures` | every run figure of doc/integration.rst, from the build folder |
| `make layer-rc-LEVEL SIGNOFF_OUT=DIR RUN_NAME=NAME` | refits a level's layer RC table to a sign-off extraction |

`build/` holds every result and is not committed.
