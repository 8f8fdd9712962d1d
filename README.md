# Bateleur-LRP

Bateleur-LRP is the IEEE 802.15.4z LRP ranging receiver of a UWB anchor chip. Four receive
partitions (`lrp_rx`, one per antenna chain) integrate 1.12 GS/s energy samples, build a preamble
profile, find the first path and demodulate the keyed payload. The top (`lrp_top`) schedules the
pulses, combines the four antennas, checks the commitment prefix against the keystream, runs the
early-detect/late-commit test and releases one gated timestamp per frame. It holds 11 SRAMs in all
and is built for AEC-Q100 Grade 1 on IHP SG13G2 at 140 MHz with OpenROAD-flow-scripts.

![lrp_top after routing](runs/pictures/lrp_top_route.png)

*lrp_top after detailed routing (run top-route-4 in runs/runs.rst, flow of c749865 and 6902536, RTL of
491cd9a): the four partitions along the north edge as macros, the log and capture SRAMs at the west
end by the ring pins, the keystream SRAM by its pins, the sample buses running north from the south
edge. The routed partition is in runs/pictures/lrp_rx_route.png.*

The design is **not signed off**. Both levels are taken from synthesis to GDS by `make` (runs
rx-route-3 and top-route-4 in runs/runs.rst). `signoff run` has run in full at both levels and the
project's own checks have run on those layouts. The partition misses only the data-net slew limit
(12 pins at slow, 28 at aged, worst 0.96 ns) and the trunk report's pin-access distance. The top
misses setup at the aged corner in one scheduler path, hold into port B of the log RAM, the slew of
one output, and the skew limit through the hierarchy. Every miss stands in `signoff/pending` with
its figure, and the open items are listed below.

## Targets and measured results

Partition figures are from rx-route-3 (flow of ce4dbd9, partition RTL unchanged since 2cbbc10) and top figures from
top-route-4 (flow of c749865 and 6902536, same RTL), both by `signoff run` unless a row says otherwise. "Flat"
figures are `make flat-checks` on both levels' sign-off netlists and SPEFs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slow corner, setup | 7.14 ns, 5% OCV, 0.21 ns uncertainty | lrp_rx +0.624 ns, lrp_top +0.068 ns; flat +0.058 ns | rx-route-3, top-route-4 |
| Main clock, aged slow library, setup | 7.14 ns, as above | lrp_rx +0.048 ns; lrp_top -0.603 ns (8 endpoints, `u_ring_reset_sync.q` into `u_scheduler.late_diff`); flat -0.603 ns (14 endpoints) | rx-route-3, top-route-4 |
| Hold at fast | closes, 50 ps uncertainty | lrp_rx +0.011 ns; lrp_top -0.125 ns (7 endpoints, `log_address` into port B of `u_log_ram`, -0.184 ns at slow); flat the same | rx-route-3, top-route-4 |
| Ring clock, scan shift | 20 MHz, 25 MHz | 50 ns and 40 ns in the constraints, both modes timed at every corner | rx-route-3, top-route-4 |
| Scan and clock gating | 4 chains per partition, 4 at the top | partition 4 chains of 1,164 to 1,165 flops; top 4 own chains and 16 passed through; all 20 flushed on the final netlists (`make scan-shift-LEVEL STAGE_DB=6_final.odb`); 320 partition clock gates with `scan_en` on the test enable | rx-route-3, top-route-4 |
| Port budgets | 3.2 / 3.6 ns in, 2.9 / 3.6 ns out, 20 ns ring | in the constraints (`constraints/`), checked by sign-off's port items | rx-route-3, top-route-4 |
| Latency, last sample word to gated timestamp | at most 12 cycles | 10 cycles in every run | bench, CI run of a88c364 |
| Throughput | 4 sample words per cycle | 4.0 | bench run `workload` |
| Partition outline | 1:1.2 at 52% | 934.08 x 1,122.66 um die (1.2019), 51.94% | rx-route-3 floorplan |
| Top outline | 2:1 at 52% | 4,266.72 x 2,131.92 um die (2.0013), 52.04% | top-route-4 floorplan |
| Channels between partitions | at most 50 um | 49.92 um | top-route-4 |
| Pins | wide buses south in the AFE and security engine order, ring west | as specified; the partition is checked by `tests/check_floorplan.py` in CI | rx-route-3, top-route-4 |
| Layers | partition signals Metal1 to Metal5, grid Metal5 and TopMetal1; top up to TopMetal1, TopMetal2 for power | as specified; sign-off routing and grid checks pass at both levels | rx-route-3, top-route-4 |
| Clock trunks | Metal4 and Metal5, double width and spacing | every trunk net has the rule (892 in the partition, 280 at the top); Metal4 and Metal5 trunk wire all at 0.4 um; 854 (partition) and 99 (top) Metal2 and Metal3 stubs lie more than 3 um from a pin | rx-route-3, top-route-4 (`make trunk-report-LEVEL`) |
| Clock skew through the hierarchy | 0.7 ns | flat 0.810 ns slow, 0.887 aged, 0.521 typical, 0.346 fast; `u_log_ram/A_CLK` is the earliest pin | top-route-4, flat |
| Clock slew | 150 ps at typical on register clock pins, 0.35 ns at every tree pin | lrp_rx 87 ps, lrp_top within 150 ps (151 ps in top-route-3); flat at every tree pin 0.267 ns worst (aged), pass | rx-route-3, top-route-4, flat |
| Data-net slew | 0.8 ns | lrp_rx 12 pins over at slow (0.89 ns), 28 at aged (0.96 ns); lrp_top 5 at slow, 8 at aged (`rng_reason[4]`, 1.03 ns) | rx-route-3, top-route-4 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide for over 50 um | no TopMetal2 line is wider than 4.8 um; pass | top-route-4 (`make tm2-spacing`) |
| Static IR drop | 3% per rail over both levels | partition 0.035% (0.42 mV), top 0.045% (0.54 mV); sum at the partitions' supply pins 0.056% (VDD) and 0.067% (VSS), `make ir-sum` pass | rx-route-3, top-route-4 |
| DRC and LVS | kit decks, no waiver | partition 0 DRC, LVS pass; top 0 DRC (58 minutes for the deck), LVS pass | rx-route-3, top-route-4 |
| Partition cells | about 16,000 | 16,252 at NUM_BINS 80, without ABC's buffers | RTL freeze |
| Top cells | about 12,500 | 14,470 without ABC's buffers (16% over; not padded or cut) | RTL freeze |
| Coverage | 90% of lines and branches at each level | lrp_rx 100% / 99.5%, lrp_top 99.9% / 97.7%; in CI | CI |
| Mutants | 85% of 30, 70% of 20 in control | lrp_top 30 of 30, 16 of 20; lrp_rx 28 of 30, 17 of 20 | top-route-4, rx-route-3 |
| Sign-off | SIGNOFF PASS at both levels | lrp_rx SIGNOFF OPEN (slew); lrp_top SIGNOFF FAIL on slack, electrical and levels, 27 checks passing; excerpts in runs/rx_route_3_signoff.txt and runs/top_route_4_signoff.txt | rx-route-3, top-route-4 |

## RTL freeze

The RTL is frozen at commit 491cd9a with `NUM_BINS` = 80. Synthesis gives 16,252 partition cells
and 14,470 top cells, both without ABC's buffers. At 52% starting utilization the partition die is
934.08 x 1,122.66 um (1,048,654 um2) and the top die 4,266.72 x 2,131.92 um (9,096,306 um2). The
derivation is in `doc/specification.rst` (Floorplan). Later RTL changes need a reason from a
report, a review finding or a failing test.

## What is closed

- Specification, interface, integration notes and the review table in `doc/`.
- Bit-exact reference model (`model/`) that writes the testbench's cases (`tests/cases/`).
- Full-size RTL of both levels (`rtl/`), NUM_BINS 80, frozen at 491cd9a.
- Self-checking top-level testbench (`tb/`): ten runs, all passing, with the latency and throughput
  figures; the RTL also passes at NUM_BINS 32 and 96 (`tests/run_bins.sh`).
- Constraints by level and mode (`constraints/`), the Grade 1 derivation (`flow/grade/`), and the
  sign-off configurations with the locked limits (`signoff/`).
- Synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing, fill and GDS at
  both levels from `make`, with repair at sign-off's parasitics (`flow/scripts/corner_rc.tcl`),
  clock gate clones by placement in the partition (`flow/scripts/gate_split.tcl`), the partition
  trunk and SRAM clock balancing at the top (`flow/lrp_top/post_cts.tcl`), and the partition views
  written from the routed database, one session a corner.
- The partition's sign-off: every check passes except the data-net slew limit (runs/rx_route_3.rst,
  runs/rx_route_3_signoff.txt). DRC and LVS are clean, and so are the M5.b markers of rx-route-1.
- `make signoff` (`tests/signoff.sh`): `signoff run` at both levels, then the scan shift through
  every chain of both final netlists, the four-state reset check, flat timing, skew through the
  hierarchy and clock slew at every tree pin (`make flat-checks`), the trunk report, TopMetal2
  spacing and the IR-drop sum. Each own check has self-tests that see it fail on bad inputs
  (`tests/test_layout_checks.py` in CI, `tests/test_hier_checks.py` in `make signoff`).
- Hand-off views from `make handoff`: GDS, LEF, netlist and SDC of both levels, and Liberty and an
  extracted SPEF for every corner, each corner written in a session of its own.
- Coverage at both levels in CI, with no exclusion.

## What is open

Every item stands in `signoff/pending` with its figure.

- lrp_rx: 12 pins over the 0.8 ns data-net slew limit at slow and 28 at aged. The post-route
  repair stage (`make eco-lrp_rx`, `flow/scripts/eco.tcl`) clears most of them but left 87 clock nets
  open and 174 Min_Area markers in its first run, so it is not in the chain (runs/rx_route_3.rst).
- lrp_top, aged setup: -0.603 ns on 8 endpoints, from the synchronised ring reset into the 37-bit
  add of `u_scheduler.late_diff` at evaluation step 18. Splitting the add over two steps needs an
  RTL change after the freeze, with its reason from top-route-4.
- lrp_top, hold into port B of `u_log_ram` (-0.184 ns at slow, -0.125 ns at fast) and the slew of
  `rng_reason[4]` (1.03 ns at aged). The repair after global routing, which would treat both,
  stopped on GRT-0232 in its incremental routes and is skipped at the top (runs/top_route_4.rst).
- Skew through the hierarchy: 0.810 ns at slow and 0.887 ns at aged against 0.7 ns. The log RAM's
  clock pin, delayed by six buffers to the registers' mean at the tree stage, arrives earliest
  after routing.
- Trunk report: every trunk net carries the double-width rule, but Metal2 and Metal3 stubs of up to
  48 um between gate clones or buffers and their neighbours exceed the 3 um pin-access distance
  (854 in the partition, 99 at the top).
- The top's `levels` item is open because the partition's own sign-off is OPEN.
- `make signoff` has not been run end to end in one invocation. Each of its steps was run on the
  landed databases (the sign-off runs, `make flat-checks`, the scan shifts, `make xcheck`, the trunk
  report, TopMetal2 spacing and the IR-drop sum).
- The top has 14,470 cells against an estimate of 12,500.
- Mutant survivors: in the last sign-off runs the partition caught 28 of 30 and 17 of 20 in
  control logic, the top 30 of 30 and 16 of 20. The known survivors and their reasons are in
  runs/ci_mutants.rst; 55 stuck-at-1 terms of `lane_wins` are not caught by the noise-lane cases.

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
| `make signoff` | `make layout`, then `signoff run` at both levels and the project's own checks (`tests/signoff.sh`) |
| `make handoff` | GDS, LEF, Liberty and SPEF for every corner, netlist and SDC of both levels, under `build/handoff/` |
| `make flat-checks` | flat timing, skew through the hierarchy and clock-tree slew, from sign-off's netlists and SPEFs |
| `make trunk-report-LEVEL`, `make tm2-spacing`, `make ir-sum` | the trunk report, TopMetal2 wide-line spacing, the IR-drop sum |
| `make scan-shift-LEVEL`, `make xcheck` | scan flush through every chain, four-state reset check |
| `make eco-lrp_rx` | the post-route repair stage (not yet in the chain, see Open) |

`build/` holds every result and is not committed.
