# Bateleur-LRP

Bateleur-LRP is the IEEE 802.15.4z LRP ranging receiver of a UWB anchor chip. Four receive
partitions (`lrp_rx`, one per antenna chain) integrate 1.12 GS/s energy samples, build a preamble
profile, find the first path and demodulate the keyed payload. The top (`lrp_top`) schedules the
pulses, combines the four antennas, checks the commitment prefix against the keystream, runs the
early-detect/late-commit test and releases one gated timestamp per frame. It holds 11 SRAMs in all
and is built for AEC-Q100 Grade 1 on IHP SG13G2 at 140 MHz with OpenROAD-flow-scripts.

![lrp_top of release 1.3](runs/pictures/lrp_top_release_1_3.png)

*lrp_top after routing, the ECO and the trunk stage, from the release 1.3 run
(runs/release_1_3.rst, commits 7cf52c1 to 81eeba1), standard cells in blue, macros outlined, pins in red:
the four partitions along the north edge, the log and capture SRAMs at the west end by the
ring pins, the keystream SRAM by its pins, and each sample bus's row of repeaters below its
partition. The partition of the same run is runs/pictures/lrp_rx_release_1_3.png.*

Release 1.3 is release 1.2's power recovery with three fixes to the top: a main reset that
meets a write of the result log or the capture no longer moves their SRAMs' inputs between
`clk` edges, the run timestamp base is back on the free clock (release 1.2's aged setup miss),
and the top's tree delay measures both sides after every buffer. Both levels are signed off (SIGNOFF PASS in `make -j2 signoff` and at `--release`). Of the project's own checks, flat timing misses aged setup by 0.045 ns on one boundary endpoint (What is open); every other passes.

## Targets and measured results

Release 1.3 run (runs/release_1_3.rst). The `signoff run` figures are those of `make -j2
signoff`, and the flat, trunk, metal-only, IR-sum and scan rows the project's own checks in
that run. Release 1.2's figures are in runs/release_1_2.rst, 1.1's in runs/release_1_1.rst
and 1.0's in runs/final_run.rst.

| Target | Specification | Measured |
|---|---|---|
| Workload power | at least 30% below 1.1 (24.7 mW partition, 118.7 mW block) | lrp_rx 15.54 mW (-56.0%); block 73.69 mW (-56.5%), of it the top's own cells 11.54 mW |
| Main clock, aged slow library, setup | 7.14 ns, 5% OCV, 0.21 ns uncertainty | lrp_rx +0.259 ns, lrp_top +0.128 ns (1.2: -0.100, 1.1: +0.148); flat -0.045 ns on one endpoint, `u_scheduler.cfg_fp_margin[1]` to `u_rx3/u_input.fp_margin[1]` (1.2: -0.100, 1.1: +0.030) |
| Main clock, slow corner, setup | as above | lrp_rx +0.841 ns, lrp_top +0.424 ns |
| Hold at fast | closes at every corner, 50 ps uncertainty | lrp_rx +0.031 ns, lrp_top +0.093 ns (1.2: +0.043); flat +0.031 ns at fast (1.2: +0.031) |
| Clock skew through the hierarchy | 0.7 ns | flat 0.510, 0.555, 0.335 and 0.232 ns at slow, aged, typical and fast (1.2: 0.513 at aged; `make flat-checks`) |
| Clock slew | 150 ps at typical on register clock pins, 0.35 ns at every tree pin | lrp_rx 76.7 ps, lrp_top 60.0 ps; flat 0.205 ns worst at every tree pin |
| Clock trunks | Metal4 and Metal5, double width and spacing | no trunk wire below Metal4 or at single width on 1,280 partition and 704 top trunk nets; one Metal3 pin-access segment, the diode link (3.19 um) |
| Metal-only trunk stage | no cell changed | passes at both levels |
| Static IR drop | 3% per rail over both levels | lrp_rx 0.019%, lrp_top 0.041%; sum at the partitions' supply pins 0.035% (VDD), 0.043% (VSS) (`make ir-sum`) |
| Scan | 4 chains per partition, 4 at the top, every clock gate on `scan_en` | all 20 chains flushed on both final netlists; 31 gates in each partition and 14 at the top take `scan_en` on their test enable |
| Main reset against the log and capture SRAMs | a write is done at its own address or not at all | every input of the log's port A and of the capture macro changes only at `clk` edges across 21 resets between edges (`tests/test_sram_reset.sh`) |
| Latency, last sample word to gated timestamp | at most 12 cycles | 10 cycles (sign-off bench) |
| Throughput | 4 sample words per cycle | 4.0 (sign-off bench) |
| Outlines | 1:1.2 and 2:1 at 52%, frozen | as frozen; the gated partition starts at 51.44% of its frozen core (What is open) |
| DRC and LVS | kit decks, no waiver | pass at both levels, the top with the kit's extra rules in `make signoff` |
| Coverage | 90% of lines and branches at each level | lrp_rx 100% / 99.5%, lrp_top 99.9% / 97.8% |
| Mutants | 85% of 30, 70% of 20 in control | lrp_rx 27 of 30, 17 of 20; lrp_top 29 of 30, 15 of 20 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, in `make -j2 signoff` and at `--release` |

## Release 1.3

Release 1.3 is the run of runs/release_1_3.rst: `make -j2 signoff` in a fresh clone beside
the project with `build/` linked to an empty folder. The partition's flow started at 7cf52c1
and went on in the same checkout, whose partition inputs did not change, and the top was
built from synthesis at 8f40ba7. The top's trunk stage stopped on one antenna pin; after the
fix at 81eeba1 its finish phase was run again in that checkout from the antenna rounds'
database, and a second `make -j2 signoff` there signed off both levels. That second `make -j2 signoff` exits 1 on one own check, flat timing (What is open). Then `signoff run --release` at both levels in that checkout, beside the locked files, `make handoff`, `make handoff-readback` (18 of 18 sessions passing) and `make power-breakdown` (runs/power_breakdown_1_3.rst). `make timing-reports` and `make tree-reports` were not run on this run's databases.

| Level | `signoff run` in `make -j2 signoff` | `signoff run --release` |
|---|---|---|
| lrp_rx | SIGNOFF PASS, 30 checks passing (runs/release_1_3_rx_signoff.txt) | SIGNOFF PASS, 30 checks passing, the lock check among them (runs/release_1_3_release_rx_signoff.txt) |
| lrp_top | SIGNOFF PASS, 30 checks passing, its figures recorded in runs/signoff.csv (runs/release_1_3_top_signoff.txt) | SIGNOFF PASS, 31 checks passing, the lock and record checks among them (runs/release_1_3_release_top_signoff.txt); a first `--release`, run beside `make signoff` before the top's rows were recorded, failed the record check alone (runs/release_1_3_first_release_top_signoff.txt) |

| Workload power, `power_mw` of `signoff run` | Release 1.1 | Release 1.2 | Release 1.3 | Target |
|---|---|---|---|---|
| lrp_rx | 35.33 mW | 15.54 mW | 15.54 mW | at most 24.7 mW |
| lrp_top, with four partitions | 169.59 mW | 73.34 mW | 73.69 mW | at most 118.7 mW |
| lrp_top, its own cells | 28.26 mW | 11.19 mW | 11.54 mW | |

What changed from 1.2:

- Main reset against the SRAMs that keep their content. `writing`, `write_pointer` and
  `result_count` of the result log, and `ram_read`, `ram_write` and `ram_address` of the
  profile capture, clear synchronously on the main reset, and the log word is registered in
  the cycle before its write, behind a new clock gate. Every input of the log's port A and of
  the capture macro then changes only at `clk` edges, so a write that the reset meets is done
  at its own address or not at all. Ports, ring registers, latency and throughput are
  unchanged, and the locked bench and cases pass. `tests/test_sram_reset.sh` (in CI) drops
  the reset between edges during log writes, capture writes and capture reads; it fails on
  release 1.2's RTL and on two mutants.
- `run_timestamp_base` loads on the free clock with an enable, like the timestamp registers
  that its 40-bit add feeds, which release 1.2 missed at aged by 0.100 ns.
- The top's tree delay measures the top and the partition side after every buffer (FLW-0964):
  five buffers left the top's registers 0.042 ns before the partitions' at aged, where
  release 1.2 ended 0.17 ns after them.
- The trunk stage's finish phase joins a trunk gate that is over the antenna rule to its
  diode's via stack with a Metal3 segment of the trunk rule (flow/scripts/trunk_links.tcl):
  the trunk router had joined one sink's stack to its diode's on Metal5 alone, so its 212 um
  Metal4 run had no diode while Metal4 is made (ratio 272 against 200).
- The interface gives the times across the clock crossing as bounds, and says how `ks_ready`
  behaves after an underrun, that a main reset clears `rng_*`, and that `LOG_DATA` is read at
  the `LOG_ADDR` write and held.

Every ECO and metal step of the 1.3 layout runs inside `make`; no script of an earlier
release was retired. Views: `make handoff` wrote every view of both levels from the run's databases and `make handoff-readback` passed 18 of 18 sessions; release 1.3's views are the ones for chip integration (doc/integration.rst says which figures are 1.3's).

## Release 1.2

Release 1.2 is the run of runs/release_1_2.rst: `make -j2 signoff` in a fresh clone beside
the project with `build/` linked to an empty folder, started at e5d316f and continued in the
same checkout, from the stage that had stopped, at each fix up to 14d3d25 (runs/release_1_2.rst,
Run, says which stage ran at which commit), then `signoff run --release` at both levels in that checkout, beside the locked files, `make handoff`, `make handoff-readback`, and the project's own checks of `make signoff` beside the top's sign-off. `make timing-reports` and `make tree-reports` were not run on this run's databases, and the top's sign-off inside `make signoff` had not finished when these records were written, so runs/signoff.csv holds the partition's rows alone.

The top was not signed off in release 1.2: it missed aged setup by 0.100 ns on
`u_scheduler.run_timestamp_base` to `u_timestamp.rng_timestamp`, which release 1.3 fixes.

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

Views: `make handoff` wrote every view of both levels from the run's databases and `make handoff-readback` passed 18 of 18 sessions. Since the top was not signed off, release 1.2's views were not handed off.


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
evaluation steps (622b927), both for top-route-4's aged setup miss. Release 1.2 added clock
gates at both levels, each answering a row of the release 1.1 power breakdown
(runs/power_1_2.rst), and release 1.3 mended the top's result log and capture against the
main reset and put the run timestamp base back on the free clock (Release 1.3).

## What is closed

- Specification, interface, integration notes and the review table in `doc/`; the model
  (`model/`) that writes the testbench's cases; full-size RTL of both levels and the
  self-checking testbench, ten runs passing, with the bench and cases equal to the lock.
- Both levels from synthesis to GDS by `make`, with the ECO and trunk stages, and `make
  signoff` with the project's own checks, each of which has self-tests that see it fail on
  bad inputs.
- Releases 1.0 and 1.1 signed off at both levels, and release 1.3 signed off at both levels, in `make -j2 signoff` and at `--release` (below).
- Release 1.2's power recovery: the clock tree buffer list at both levels, 25 RTL clock
  gates in all (11 new in each partition, 14 at the top with release 1.3's log word gate),
  the top's tree delay derived from the partition's insertion, the trunk sink diodes and the
  ECO's marker check, at 15.54 mW per partition against 35.33 mW in 1.1.
- The main reset against the log and capture SRAMs (review row H11), the top's aged setup
  (R12-1), the tree delay's measure (R12-2) and the trunk gate over the antenna rule (R13-1).
- The interface's bounds across the clock crossing, `ks_ready` after an underrun, `rng_*`
  after a main reset and `LOG_DATA` held.
- A `CAP_ADDR` write clears `CAP_READY` (review row R13-2): the directed run `capture_reset`
  reads `STATUS` after a main reset that meets a capture write, and right after capture
  writes, and `tests/test_directed.sh` (in CI) sees it fail with the clear taken out of
  `top_ring_node.sv`. The RTL did not change.
- The release 1.1 breakdown of power (runs/power_breakdown_1_1.rst), the tree and gate trials
  (runs/power_1_2.rst), the six max-fanout pins of the timing reports (runs/fanout_1_1.rst)
  and the comparison of 1.1's stages (runs/instances_1_1_vs_1_0.rst).

## What is open

- Flat timing (`make flat-checks`, part of `make signoff`) misses aged setup by 0.045 ns on
  one endpoint, `u_scheduler.cfg_fp_margin[1]` to `u_rx3/u_input.fp_margin[1]`, a top-to-partition
  configuration path; the other six bits of that bus have +0.195 ns or more. Sign-off, which
  times the top against the partition's views, passes it (+0.128 ns worst at aged). The
  cause of the 0.17 ns between the view and flat timing on that bit was not analysed, and no
  ECO was run for it. Release 1.2 read -0.100 ns flat.
- The gated partition starts at 51.44% of its frozen core against the 52% from which the
  outline was derived at RTL freeze, since the clock gates took the gated registers' enable
  multiplexers out of the netlist. The outline and its goals stay frozen, and the floorplan
  check lists the figure in signoff/pending.
- The top's tree delay is derived at the clock-tree stage with estimated wires; the routed
  figures are those of `make flat-checks`.
- The trunk stage's diode link (flow/scripts/trunk_links.tcl) has no self-test of its own. Its
  marker check was seen to read new markers once, on a first form of the link as a Metal4
  segment, which crossed two other nets' Metal4 wires (runs/release_1_3.rst). A trunk gate
  over the rule without a diode of its net in the same row still fails the stage.
- Port B of the log macro is driven from the ring domain, and a ring reset during a
  `LOG_ADDR` read can change its inputs between `ring_clk` edges. Port B only reads, so the
  log's content is not at stake; this was not simulated.
- 1.1's instances were compared with 1.0's only through their records, since 1.0's databases
  were gone.
- Mutant survivors are listed in runs/ci_mutants.rst, with one new in release 1.3's draw of
  the top that no test answers, since the bench and cases are locked.

## Using it

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD (with its `sta`), KLayout with its Python module, Python 3 with pytest and numpy.

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs (`tests/ci.sh`), 7 to 11 minutes on 15 cores |
| `tests/run_bench.sh [RUN ...]` | the testbench on the RTL with Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` and the directed runs in `tests/directed/` from the model |
| `tests/test_directed.sh` | the directed runs of `tests/directed/` with the bench on `rtl/`, each of which must pass, and on one-line mutants, each of which must fail with its error: `capture_reset` fails when a `CAP_ADDR` write leaves `CAP_READY` set |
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
