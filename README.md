# Bateleur-LRP

Bateleur-LRP is the IEEE 802.15.4z LRP ranging receiver of a UWB anchor chip. Four receive
partitions (`lrp_rx`, one per antenna chain) integrate 1.12 GS/s energy samples, build a preamble
profile, find the first path and demodulate the keyed payload. The top (`lrp_top`) schedules the
pulses, combines the four antennas, checks the commitment prefix against the keystream, runs the
early-detect/late-commit test and releases one gated timestamp per frame. It holds 11 SRAMs in all
and is built for AEC-Q100 Grade 1 on IHP SG13G2 at 140 MHz with OpenROAD-flow-scripts.

![lrp_top of release 1.2](runs/pictures/lrp_top_release_1_2.png)

*lrp_top after routing, the ECO and the trunk stage, from the release 1.2 run
(runs/release_1_2.rst, commits e5d316f to 14d3d25), standard cells in blue, macros outlined, pins in red:
the four partitions along the north edge, the log and capture SRAMs at the west end by the
ring pins, the keystream SRAM by its pins, and each sample bus's row of repeaters below its
partition. The partition of the same run is runs/pictures/lrp_rx_release_1_2.png.*

Release 1.2 takes the workload power down by 56% in the partition and 57% for the block, at
the causes that the release 1.1 breakdown showed: clock trees of `sg13g2_buf_16` throughout
and registers clocked on every cycle while they loaded on few. The partition is signed off.
The top misses aged setup by 0.100 ns on one path group and is not signed off (What is open),
so releases 1.1 and 1.0 stay the signed-off ones.

## Targets and measured results

Release 1.2 run (runs/release_1_2.rst). The partition's figures are `signoff run` in `make -j2
signoff`, the top's its `signoff run --release` on the same databases, and the flat, trunk,
metal-only, IR-sum and scan rows the project's own checks run in that checkout on those
databases. Release 1.1's figures are in runs/release_1_1.rst and 1.0's in runs/final_run.rst.

| Target | Specification | Measured |
|---|---|---|
| Workload power | at least 30% below 1.1 (24.7 mW partition, 118.7 mW block) | lrp_rx 15.54 mW (-56.0%); block 73.34 mW (-56.8%), of it the top's own cells 11.19 mW |
| Main clock, aged slow library, setup | 7.14 ns, 5% OCV, 0.21 ns uncertainty | lrp_rx +0.259 ns (1.1: +0.314), lrp_top -0.100 ns on one path group (1.1: +0.148); flat -0.100 ns, the same path (1.1: +0.030) |
| Main clock, slow corner, setup | as above | lrp_rx +0.841 ns, lrp_top +0.315 ns |
| Hold at fast | closes at every corner, 50 ps uncertainty | lrp_rx +0.031 ns (1.1: +0.046), lrp_top +0.043 ns (1.1: +0.062); flat +0.031 ns at fast, inside the partitions (1.1: +0.051) |
| Clock skew through the hierarchy | 0.7 ns | flat 0.467 ns slow, 0.513 aged, 0.289 typical, 0.199 fast (1.1: 0.527 at aged; `make flat-checks`) |
| Clock slew | 150 ps at typical on register clock pins, 0.35 ns at every tree pin | lrp_rx 76.7 ps, lrp_top 58.9 ps; flat 0.208 ns worst at every tree pin, at aged |
| Clock trunks | Metal4 and Metal5, double width and spacing | no trunk wire below Metal4 or at single width on 1,280 partition and 688 top trunk nets |
| Metal-only trunk stage | no cell changed | passes at both levels |
| Static IR drop | 3% per rail over both levels | lrp_rx 0.019%, lrp_top 0.027%; sum at the partitions' supply pins 0.035% (VDD), 0.046% (VSS) (`make ir-sum`) |
| Scan | 4 chains per partition, 4 at the top, every clock gate on `scan_en` | all 20 chains flushed on both final netlists; 31 gates in each partition and 13 at the top take `scan_en` on their test enable |
| Latency, last sample word to gated timestamp | at most 12 cycles | 10 cycles (sign-off bench) |
| Throughput | 4 sample words per cycle | 4.0 (sign-off bench) |
| Outlines | 1:1.2 and 2:1 at 52%, frozen | as frozen; the gated partition starts at 51.44% of its frozen core (What is open) |
| DRC and LVS | kit decks, no waiver | pass at both levels |
| Coverage | 90% of lines and branches at each level | lrp_rx 100% / 99.5%, lrp_top 99.9% / 97.8% |
| Mutants | 85% of 30, 70% of 20 in control | lrp_rx 27 of 30, 17 of 20; lrp_top 30 of 30, 15 of 20 |
| Sign-off | SIGNOFF PASS at both levels | lrp_rx SIGNOFF PASS; lrp_top SIGNOFF FAIL on aged setup alone |

## Release 1.2

Release 1.2 is the run of runs/release_1_2.rst: `make -j2 signoff` in a fresh clone beside
the project with `build/` linked to an empty folder, started at e5d316f and continued in the
same checkout, from the stage that had stopped, at each fix up to 14d3d25 (runs/release_1_2.rst,
Run, says which stage ran at which commit), then `signoff run --release` at both levels in that checkout, beside the locked files, `make handoff`, `make handoff-readback`, and the project's own checks of `make signoff` beside the top's sign-off. `make timing-reports` and `make tree-reports` were not run on this run's databases, and the top's sign-off inside `make signoff` had not finished when these records were written, so runs/signoff.csv holds the partition's rows alone.

| Level | `signoff run` in `make -j2 signoff` | `signoff run --release` |
|---|---|---|
| lrp_rx | SIGNOFF PASS, 30 checks passing (runs/release_1_2_rx_signoff.txt) | SIGNOFF PASS, 30 checks passing, the lock check among them (runs/release_1_2_release_rx_signoff.txt) |
| lrp_top | still in its DRC when these records were written |  SIGNOFF FAIL: aged setup -0.100 ns on one path group, and the record check, since the top's rows were not yet recorded; every other check passing, the lock check among them (runs/release_1_2_release_top_signoff.txt) |

Workload power, `power_mw` of `signoff run` at the typical corner over the same `workload`
bench run as release 1.1 (runs/power_breakdown_1_1.rst and runs/power_breakdown_1_2.rst):

| Level | Release 1.1 | Release 1.2 | Change | Target |
|---|---|---|---|---|
| lrp_rx | 35.33 mW | 15.54 mW | -56.0% | at most 24.7 mW |
| lrp_top, with four partitions | 169.59 mW | 73.34 mW | -56.8% | at most 118.7 mW |
| lrp_top, its own cells | 28.26 mW | 11.19 mW | -60.4% | |

| lrp_rx by class, mW | Release 1.1 | Release 1.2 |
|---|---|---|
| Clock tree buffers | 19.14 (1,763 cells) | 6.69 (1,928 cells) |
| Clock gates | 0.68 (320) | 1.08 (484) |
| Registers, ungated | 12.51 (2,098) | 6.12 (986) |
| Registers, gated | 1.56 (2,560) | 0.57 (3,672) |
| Combinational | 1.12 | 0.75 |
| SRAMs | 0.32 | 0.32 |

| lrp_top's own cells by class, mW | Release 1.1 | Release 1.2 |
|---|---|---|
| Clock tree buffers | 16.45 (876 cells) | 5.57 (1,122 cells) |
| Clock gates | none | 0.43 (195) |
| Registers, ungated | 11.24 (2,552) | 4.57 (1,352) |
| Registers, gated | none | 0.10 (1,201) |
| Combinational | 0.58 | 0.53 |

What changed from 1.1:

- Clock trees from a buffer list at both levels: `sg13g2_buf_4` leaves, `sg13g2_buf_8` above
  and no dummy loads, where the tree builder had taken `sg13g2_buf_16` for every buffer. Trials
  of each size on the 1.1 placement chose it (runs/power_1_2.rst): 24.17 against 35.58 mW for
  the partition at the tree stage, skew at aged 0.218 against 0.250 ns, 65 ps of register clock
  slew at typical. `sg13g2_buf_2` leaves reached 223 ps against the 150 ps bar.
- 24 new clock gates, 11 in each partition and 13 at the top, each a `lib_clock_gate` in the
  RTL with `scan_en` on its test enable and the group's load condition as its enable
  (doc/specification.rst, Clocking). The locked bench and cases pass unchanged.
- The top clones its gates per leaf group too, keeps the partitions' `clk` pins off the tree
  builder's nets, and puts delay buffers ahead of whichever tree is early at aged, from the
  partition's mean register insertion that is now written beside its views. With the gates
  on the tree builder's macro tree beside the partition pins, the top's registers had sat at
  5.3 ns against 2.9 ns for the partitions'.
- The top puts an antenna diode beside every trunk sink whose net is longer than the Metal4
  run that its gate area allows, before the first route, so that the trunk stage stays
  metal-only with `sg13g2_buf_4` leaves.
- The ECO checks any marker left by the router again on the restored trunk wires and leaves a
  marker against a trunk to the trunk stage.
- `make tree-reports` (tree cells by size, insertion, skew and clock slew for every level
  and corner), `make power-breakdown`, and flow/scripts/stage_power.tcl, which estimates a
  clock-tree database's workload power from sign-off's gate-level activity.
- The floorplan check lists the gated partition's starting utilization of 51.44% at the
  frozen core in signoff/pending (see What is open).

Views: `make handoff` wrote every view of both levels from the run's databases and `make handoff-readback` passed 18 of 18 sessions. Since the top is not signed off, the views for chip integration stay release 1.1's.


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

The trunk stage is metal-only at both levels, but only the partition's cells are those of
1.0's flow inputs: the top was placed and routed again against the partition's 1.1 views, and
its ECO upsized 27 cells. runs/instances_1_1_vs_1_0.rst compares instances by master, location
and orientation. Release 1.0's databases were no longer on disk, so the comparison covers the
stages of the 1.1 run: the trunk stage changed no instance at either level, the partition's ECO
added 11 diodes and 2 buffers and upsized 7 cells, and the top's ECO upsized 30 cells and added
2 buffers and a diode. Against 1.0's records, the partition's cell area is the same
(534,491 um2) and the top's is 1,125 um2 smaller, so the top's instances differ from 1.0's
while the partition's may not; an instance-by-instance check against 1.0 needs a rebuild of
1.0 (below), which we have not run to its end.

To rebuild release 1.1: clone the repository, `git checkout a79fda1`, link `build/` to an
empty folder and run `make -j2 signoff` (about 3 hours on 15 cores). To rebuild release 1.0
the same with `git checkout f7f8171` (about 2.5 hours).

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

## RTL freeze

The RTL was frozen at commit 491cd9a with `NUM_BINS` = 80 (16,252 partition cells and 14,470 top
cells without ABC's buffers; partition die 934.08 x 1,122.66 um, top die 4,266.72 x 2,131.92 um;
derivation in `doc/specification.rst`, Floorplan). Three top RTL changes followed, each with its
reason from a routed run: the ring events registered in `top_cdc` with unit-local ready copies
and datapath resets removed (e672b0e), and the scheduler's frame end add split over two
evaluation steps (622b927), both for top-route-4's aged setup miss. The partition RTL is
unchanged.

## What is closed

- Specification, interface, integration notes and the review table in `doc/`; the model
  (`model/`) that writes the testbench's cases; full-size RTL of both levels and the
  self-checking testbench, ten runs passing, with the bench and cases equal to the lock.
- Both levels from synthesis to GDS by `make`, with the ECO and trunk stages, and `make
  signoff` with the project's own checks, each of which has self-tests that see it fail on
  bad inputs.
- Releases 1.0 and 1.1, signed off at both levels (below).
- Release 1.2's power recovery: the clock tree buffer list at both levels, 24 new clock
  gates, the top's tree delay derived from the partition's insertion, the trunk sink diodes
  and the ECO's marker check. The partition is signed off (SIGNOFF PASS in `make signoff` and
  at `--release`) at 15.54 mW against 35.33 mW in 1.1.
- The release 1.1 breakdown of power (runs/power_breakdown_1_1.rst), the tree and gate trials
  (runs/power_1_2.rst), the six max-fanout pins of the timing reports (runs/fanout_1_1.rst)
  and the comparison of 1.1's stages (runs/instances_1_1_vs_1_0.rst).

## What is open

- lrp_top misses aged setup by 0.100 ns on one path group, `u_scheduler.run_timestamp_base`
  to `u_timestamp.rng_timestamp`, the 40-bit timestamp add (runs/release_1_2.rst, Top ECO;
  listed in signoff/pending). The run registers sit behind a clock gate and are clocked
  0.26 ns after the ungated timestamp registers at aged, and the ECO's second round stopped on
  RSZ-0074. Every other check of the top passes. Taking `run_timestamp_base` off its gate or
  delaying the capture leaves are the fixes; either needs the top built again, which this
  session had no time left for. Release 1.2 is therefore not signed off at the top, and its
  block power of 73.34 mW is measured on that layout.
- The gated partition starts at 51.44% of its frozen core against the 52% from which the
  outline was derived at RTL freeze, since the clock gates took the gated registers' enable
  multiplexers out of the netlist. The outline and its goals stay frozen, and the floorplan
  check lists the figure in signoff/pending.
- The top's tree delay is derived at the clock-tree stage with estimated wires, and it
  measures the partitions' side once, before it delays the top's tree. In the release 1.2 run
  six delay buffers moved the port net's load and with it the partitions' arrival, so the top's
  registers ended 0.17 ns after the partitions' at aged (FLW-0963). Measuring both sides after
  every buffer is the fix for the next release.
- 1.1's instances were compared with 1.0's only through their records, since 1.0's databases
  were gone and its rebuild was stopped to leave the cores to the release 1.2 run.
- Mutant survivors are listed in runs/ci_mutants.rst.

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
| `tests/sram_reset.sh`, `tests/test_sram_reset.sh` | main reset between `clk` edges during log writes, capture writes and capture reads: fails when an input of the log's port A or of the capture macro changes between edges; the second runs it on `rtl/` and on two mutants with asynchronous clears |
| `make eco-LEVEL` | the post-route ECO stage, part of `make layout` |
| `make trunk-LEVEL` | the trunk stage on the ECO's result (trunks alone on Metal4 and Metal5, then the nets near them, slew and antenna rounds), part of `make layout` |
| `make metal-only-LEVEL` | the trunk stage's result against the ECO's: any cell, pin, net, port or floorplan change but fillers fails |
| `make prerequisites` | the tools, the kit and the Python modules that `make signoff` needs, checked before its first stage |
| `make clock-roots-LEVEL` | every register on its placement clock root |
| `make timing-reports`, `make handoff-readback` | timing at every level, mode and corner; read-back of the hand-off views |
| `make integration-figures` | every run figure of doc/integration.rst, from the build folder |
| `make tree-reports`, `make power-breakdown` | tree cells by size, insertion, skew and clock slew for every level and corner; sign-off's workload power by class, master, unit and register group |
| `openroad -exit flow/scripts/stage_power.tcl` | a placed or clock-tree database's workload power from sign-off's gate-level activity (runs/power_1_2.rst says how) |
| `make layer-rc-LEVEL SIGNOFF_OUT=DIR RUN_NAME=NAME` | refits a level's layer RC table to a sign-off extraction |

`build/` holds every result and is not committed.
