# Reference-frame compressor (rfc_top)

The block compresses reference frames on their way to one 64-bit LPDDR5X-8533 interface of a data-center video
transcoder, and expands them on the way back. Four identical slices, one per x16 channel, code each 4x4 block of
8-bit samples into a fixed 64-bit segment (2:1), so motion compensation keeps random access, and return tagged
segments to their requesters in order as blocks. A spine between the slices holds the pin stations, a register
port on its own clock and a thermal and droop sensor (a black box) whose alarm stops new work in every slice. The
block is built in ASAP7 at 1066.7 MHz (937.5 ps), with 12 SRAMs in all, three in each slice.

![Routed block from its GDS (signal layers M1 to M7, the M8 and M9 straps faint)](runs/rfc_top_layout.png)

The full routed picture with every metal is `runs/rfc_top_routed.png`, the placed block (four slice abstracts around
the spine, the sensor in the middle) is `runs/rfc_top_placed.png`, and the routed slice is `runs/rfc_slice_routed.png`. The spine around ECO 1's new cells (red) is
`runs/eco1_spine.png`.

The specification, the interface and the review of the plan are in `doc/`. `runs/` keeps the run table and a
record of each run that decided something.

## Status

Release 1.2 is commit `e87230d`, with the ECO's flows of `c93603b`: release 1.1 with ECO 1, the over-temperature
hold (`doc/specification.rst`, ECO 1), which adds `TEMP_LIMIT` at 0x0010 and a registered over-temperature flag
that joins the droop alarm in every slice's `hold`. It is made as an ECO on the released top's final database
(`eco/`, `flow/eco/`, `flow/eco.mk`), with its own sign-off configuration (`signoff/rfc_top_eco1.toml`). The slices
and the release's RTL, bench and databases are unchanged.

Release run (`runs/release-03.rst`): `make -j 3 -k signoff SIGNOFF_FLAGS=--release` ran in a clean checkout of
`b053524` with an empty `build/` from 00:30 to 02:22 UTC. Both release levels rebuilt byte for byte as release 1.1
(slice DEF, top database) and give `SIGNOFF PASS` under `--release` (slice 29 checks, top 30), with the own scripts
and flat timing passing. The ECO's part stopped there at a missing prerequisite. After the fixes of `fc5e71b` to
`c93603b` (`runs/eco1-01.rst`), make rebuilt the ECO on that build from its synthesis to the GDS in 36 minutes,
and its own scripts and flat timing pass. `signoff run signoff/rfc_top_eco1.toml --record` gave `SIGNOFF PASS` (30
checks), and the run with `--release` on `e87230d` gives `SIGNOFF PASS` (31 checks, the record compared). `make
handoff` built both releases' views on that build and read each back.

Release 1.1 is commit `d16eda8` (`runs/release-02.rst`); its figures stand beside the ECO's below.
`signoff/pending` is absent. The figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C with OCV, ECO 1 (release 1.2) | 937.5 ps | top +5.9 ps (sign-off); flat +6.4 ps | release-03 (ECO on `25ccd13`) |
| Hold, SS and FF, ECO 1 (release 1.2) | no violation | top +3.7 ps at FF in both modes; flat +3.7 ps | release-03 |
| Over-temperature to last block entering a transform, ECO 1 | at most 4 cycles | 2 (RTL and both netlists) | bench, test=over_temperature |
| ECO 1 cells added, removed, moved | plan estimate 60 to 120 added, none moved | 360 added (goal 400), 215 removed, 0 moved, 0 resized | release-03, [frozen] check |
| ECO 1 nets rerouted | (own goal 4,000) | 3,156 | release-03 |
| Static IR drop, ECO 1 | 2% per rail (1.7% top) | VDD 1.43%, VSS 1.59%, VDD_SENSOR 0.83% | release-03 |
| Clock, SS 0.63 V 100 C with OCV | 937.5 ps | slice +12.1 ps; top +5.8 ps (sign-off on the slice's views) | release-02 (`d16eda8`) |
| Hold, SS and FF, 8 ps uncertainty | no violation | slice +3.5 ps (func and shift); top +3.8 ps at FF in both modes (sign-off) | release-02 (`d16eda8`) |
| Flat timing, both levels (own check) | no violation | setup +6.0 ps (func SS), hold +3.8 ps (FF, both modes) | release-02 (`make signoff` on `ee23497` and on `1393301`) |
| Write throughput, worst slice | 2 cycles per block | 2.000 (south channel at full rate and at one beat in two) | bench, test=workload |
| Read throughput, worst slice | 1 cycle per block | 1.000 | bench, test=workload |
| Read latency, uncontended, worst slice | at most 15 cycles | 10 | bench, test=latency |
| Alarm to last block entering a transform | at most 4 cycles | 2 | bench, test=alarm |
| Static IR drop | 2% per rail (0.3% slice, 1.7% top) | slice 0.241%; top VDD 1.43%, VSS 1.59%, VDD_SENSOR 0.83% | release-02 (`d16eda8`) |
| Slice cells (estimate) | about 26,000 | 32,400 at TRIAL_COUNT 3, the nearest value (35,192 at 6) | slice-size |
| Top cells, slices excluded (estimate) | about 14,000 | 15,307 after synthesis | top-place-01 |
| Slice utilization | 56% | 56.2% placed; 58.4% routed (34,080 cells, 900 hold buffers) | slice-place-02, slice-route-03 |
| Channel between slices | at most 10 um | 5.4 um | top-place-01 |
| Block aspect ratio | about 1.2:1 | 292.2 x 247.3 um, 1.18:1 | top-place-01 |
| SLVT share | at most 35% of cells | slice 3.5%, top 2.5% (final netlists) | slice-route-03, top-route-03 |
| Clock trees, SS (own figure) | - | slice 225 to 285 ps, 60.6 ps skew; top core_clk 348 to 382 ps, 34.5 ps skew over its 3,851 registers | slice-route-03, top-route-03 (`make clock-report`) |
| DRC and LVS | clean | both levels: DRC 0 beyond stock markers, LVS pass, 0 router markers | slice-route-03, top-route-03 |
| Scan | 8 chains per slice, 8 at top | shift simulation passes on both routed netlists: slice 8 chains of 926 to 927 flops, top 40 chains (32 through the slices, 8 of its own of 15 to 642 flops) | top-route-03 (`make scan-sim` on the final netlists) |
| Power on the workload | (no limit) | slice 31.2 mW; top 138.4 mW (slices 124.9, sensor 2.1 from its Liberty leakage, spine 11.4) | slice-route-03, top-route-03 |

The top's sign-off times the slices by their views. `make view-check` compares a view with the slice's netlist and
SPEF at eleven pins and the clock latency, and the views of this run agree within 0.9 ps. Two things no view carries
are covered by margins and by flat timing: the view's setup and hold values are scalars, so the input slew at a pin
does not reach them (up to 14.6 ps at SS with a BUFx2 in front of a long port wire), and it holds one clock to output
an arc, so the top's SDCs give the slice cell an early data derate of 0.85 (flat, hold out of the slices is +38 ps
at FF).

RTL freeze: the RTL in `rtl/` (unchanged since `f80d63d`) and the views in `views/` (since `918292b`) are frozen,
and every layout figure above comes from them. From now on the RTL changes only for a reason from a report, a review
or a failing test, recorded in `runs/`. CI runs the coverage check on both levels from this point. The bench
(`tb/rfc_top_tb.sv`) turns assertions off until the core reset has reached the slices: the sign-off's gate-level
runs of the top start from random state, and the slices' RTL assertions fired before any reset (`top-route-02`).

The mutant check of the sign-off command passes at both levels. One survivor stays in its count: the reset of
`forward_transform`'s valid pipeline (`coefficient_valid` in slice 2). Without it the bit loads `column_valid`,
which the reset has already cleared, so it differs only in the cycle after a reset edge. It then opens the trials'
payload gates for one extra cycle, and they reload registers that are rewritten before use, so no port shows it.
The sign-off's design check (`bench/inside`) rejects a bench that reaches inside the design, so its mutant run can't
see it. The project's own unit bench of the transform (`make transform-unit`, part of `make test`) drives blocks
and resets at random on the transform's own ports, checks the block assembly, the coefficients against the
specification's Hadamard transform, the valid pipeline in every cycle after a reset edge and the coefficient clock
gate, and is run again on a copy of the RTL without that reset, where it must fail and does (13 errors, all on
`coefficient_valid` after an edge in reset; `runs/transform-unit-01.rst`).

Closed: the specification and interface document, the model and its vectors, the full RTL of both levels, the
bench with its mutants and coverage, both levels to GDS with `SIGNOFF PASS`, the slice's views checked against its
netlist, flat timing across both levels, the clock reports and the scan shift simulations of both routed levels, the
four-state reset check, the bump map for the top's IR analysis, one `make signoff` end to end from a clean
checkout (release 1.1), and ECO 1 on the released top with `SIGNOFF PASS` of its own configuration, its own
scripts and flat timing (release 1.2).

Open:
- The sign-off's `slack` item judges the sensor's pulse width at `ref_clk` against the Liberty arc's stored 0, not
  against the 8 ns that the top's SDC states. It reads the width records of its own STA script, which take the
  arc's value, and in release-02 its pulse-width figure is the smallest of them, +0.399 ns at a spine flop. This is
  the command's behaviour. The sign-off's `min_pulse_width.rpt` and `runs/release-02-sensor.txt` stand in for it,
  and both give 9.995 ns against 8 ns (slack +1.995 ns at SS and FF). No sign-off item fails, so `signoff/pending`
  holds no row for it (`doc/sensor.rst`).
- The mutant survivor above stays a survivor in the sign-off's count; the unit bench that catches it runs outside
  the sign-off.
- The block's hand-off views drop the reset constraints, and their earliest clock to output lies up to 37 ps
  below flat timing, because a view holds only the latest (`doc/integration.rst`).
- The two `VDD_SENSOR` bumps of the bump map used for IR lie 12.5 um apart and about 14 um from their neighbours,
  on a 25 um array, so the chip's bump plan needs its own IR analysis (`doc/sensor.rst`).
- The scan ports have no pin station, and in flat timing the spine's side of their budget is over its share by up to
  726 ps in shift, with flat slack above 5.5 ns (`doc/partition.rst`).
- The flow scripts' repeated timing reports are procs now (`flow/common/reports.tcl`); their repeated stage
  openings and the finish, tree and route command sequences that change the database stay as plain commands, and
  the ECO's GDS rule and layout-picture boxes repeat the top's (`flow/eco.mk`, `scripts/eco_picture.tcl`).
- ECO 1 adds 360 cells where the plan estimated 60 to 120: the patch copies whole cones from the resynthesized
  netlist down to existing nets, and synthesis restructured the read multiplexer and the hold-off counter around the
  new terms. No smaller patch was tried (`runs/eco1-01.rst`).
- The ECO's routing reroutes the nets around the new cells as well as the changed ones (3,156 nets), since the
  router otherwise stopped on a released pin (DRT-1231); the cause inside the router was not found.
- ECO 1 was built in the release-03 build on later commits than the clean checkout, after its part had stopped
  at a missing prerequisite, so the release 1.2 run is not one `make signoff` from a clean checkout in one piece
  (`runs/release-03.rst`).
- After the ECO the clock report's `core_clk` insertion at SS is 6 to 7 ps above the release's, with the tree's
  buffers unchanged; the cause was not examined.
- The over-temperature test can't place a `TEMP_LIMIT` write and a new code at the same core edge with the clock
  phases it needs for the E4 read, so that case stands in the interface document only (`doc/design_review.rst`).
- The interface document's core reset edges, the drain window's edges at the pins, the bounds on reads held (136 at
  the slice's ports, 138 at the pins) and the write beat count (516) are derived from the RTL's stages and were
  checked by a probe simulation outside the repository. The testbench does not check them.

## Building and testing

The sign-off is the installed `signoff` command; only its `SIGNOFF PASS` counts as signed off. The project also
needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command, run by CI, is:

    make test

It runs the model's tests, the sensor-view check, `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the slice through global placement with its early sign-off, floorplan check and scan shift simulation, the
four-state reset check, the forward transform's unit bench, the top's synthesis with its early sign-off, and ECO 1's
patched sources with `signoff run --only lock,design,bench` of its configuration. It took 5.6 minutes on a clean clone
with an empty HOME (commit `65ea51c`, 14 steps passed), 6 beside the ECO's routing (commit `f30cde9`), 6 on an idle machine (commit
`ad14f7a`, 12 steps passed), 7.5 beside the
slice's routing (commit `a3179f4`), 13 on commit `1089af4`, 11 on an idle machine (commit `8a501ad`) and 16 while
the top's sign-off ran (commit `93950e8`).

Other targets:

| Target | What it builds |
|---|---|
| `make synth LEVEL=rfc_slice` | synthesized netlist of a level |
| `make slice-place` | slice through detailed placement |
| `make slice-abstract` | the placed slice's LEF and Liberty views for the top |
| `make slice-final` | slice clock tree, routing, fill and GDS (`build/rfc_slice/6_final.*`) |
| `make slice-views` | the routed slice's LEF and Liberty views |
| `make top-place` | top through detailed placement, on the routed slice's views |
| `make top-congestion` | global route of the placed top, for its congestion |
| `make top-cts`, `make top-route`, `make top-eco`, `make top-timing`, `make top-final` | the top's clock trees, routing, the ECO of the route's last markers, the timing ECO on extracted parasitics, fill, final views and GDS with the slices merged |
| `make bumps` | the feed points of the top's supplies for sign-off (`signoff/rfc_top.bumps.toml`, committed) |
| `make scan-sim` | scan shift simulation of both placed netlists (`SCAN_SLICE_NETLIST`, `SCAN_TOP_NETLIST` for others) |
| `make flat-timing` | flat timing of the top with its four slices, from both levels' sign-off netlists and SPEF, ports referenced as in the top's own session |
| `make view-check` | the routed slice's timing views against its netlist and SPEF, at SS and FF |
| `make clock-report` | insertion delay, skew and slew of each clock of a routed level |
| `make signoff` | both levels to GDS, sign-off of the slice and then the top, the project's own scripts (view check, flat timing, clock report, scan shift simulation, reset check, floorplan check, cell mix), and ECO 1 with its sign-off and own scripts |
| `make reset-xcheck` | four-state reset simulation of the RTL in Icarus |
| `make transform-unit` | unit bench of the forward transform in Icarus, on `rtl/` and on a copy without the reset of `coefficient_valid`, which it must fail |
| `make pictures` | the layout pictures in `runs/` |
| `make eco-sources`, `make eco-synth` | ECO 1's patched RTL and bench (`build/rfc_top_eco1/src`) and its synthesis |
| `make eco` | ECO 1 on the released top's final database: patch, placement, scan, clock, routing, timing, fill and GDS (`build/rfc_top_eco1/6_final.*`) |
| `make eco-checks`, `make eco-flat-timing`, `make eco-sensor-excerpt` | the own scripts on the ECO's database, flat timing and the sensor excerpt from its sign-off run |
| `make eco-frozen` | the [frozen] table of the ECO's sign-off from its patch stage (`signoff/rfc_top_eco1.frozen.toml`, committed) |
| `make handoff` | after `make signoff`, the hand-off views with a manifest, each read back: release 1.1 in `build/handoff/` and ECO 1 in `build/handoff/eco1/` (`make handoff $(make -s handoff-keep)` keeps the databases as they are); see `doc/integration.rst` |

`build/` holds every generated file and is never committed.
