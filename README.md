# Reference-frame compressor (rfc_top)

The block compresses reference frames on their way to one 64-bit LPDDR5X-8533 interface of a data-center video
transcoder, and expands them on the way back. Four identical slices, one per x16 channel, code each 4x4 block of
8-bit samples into a fixed 64-bit segment (2:1), so motion compensation keeps random access, and return tagged
segments to their requesters in order as blocks. A spine between the slices holds the pin stations, a register
port on its own clock and a thermal and droop sensor (a black box) whose alarm stops new work in every slice. The
block is built in ASAP7 at 1066.7 MHz (937.5 ps), with 12 SRAMs in all, three in each slice.

![Routed block from its GDS (M1 to M9, the M8 and M9 grid on top)](runs/rfc_top_routed.png)

The placed block (four slice abstracts around the spine, the sensor in the middle) is in `runs/rfc_top_placed.png`,
and the routed slice, from its GDS, in `runs/rfc_slice_routed.png`.

The specification, the interface and the review of the plan are in `doc/`. `runs/` keeps the run table and a
record of each run that decided something.

## Status

Both levels are signed off by the sign-off command. The slice's whole `signoff run` gives `SIGNOFF PASS` (28
checks) on commit `572f30c` (`runs/slice-route-02.rst`). The top's whole `signoff run signoff/rfc_top.toml --record`
on the database that commit `08d0c16` builds gives `SIGNOFF PASS` (29 checks), with no router marker, DRC and LVS
clean, in both modes (`runs/top-route-02.rst`). The figures are in `runs/signoff.csv`. The project's own flat timing
across both levels still misses hold into slice 1 and setup on port paths (below, and in `signoff/pending` as the
project's own rows). RTL freeze is declared below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C with OCV | 937.5 ps | slice +14.4 ps; top +6.1 ps (sign-off, extracted, views of the slice) | slice-route-02, top-route-02 (`08d0c16`) |
| Hold, SS and FF, 8 ps uncertainty | no violation | slice +5.7 ps (func and shift); top +5.6 ps at FF in both modes (sign-off) | slice-route-02, top-route-02 (`08d0c16`) |
| Flat timing, both levels (own check) | no violation | func SS setup -72.7 ps (port paths, see below); hold into slice 1 -15.9 ps at FF (both modes) | top-route-02 (`make flat-timing`, `08d0c16`) |
| Write throughput, worst slice | 2 cycles per block | 2.000 (south channel at full rate and at one beat in two) | bench, test=workload |
| Read throughput, worst slice | 1 cycle per block | 1.000 | bench, test=workload |
| Read latency, uncontended, worst slice | at most 15 cycles | 10 | bench, test=latency |
| Alarm to last block entering a transform | at most 4 cycles | 2 | bench, test=alarm |
| Static IR drop | 2% per rail (0.3% slice, 1.7% top) | slice 0.241%; top VDD 1.43%, VSS 1.59%, VDD_SENSOR 1.65% | slice-route-02, top-route-02 (`08d0c16`) |
| Slice cells (estimate) | about 26,000 | 32,400 at TRIAL_COUNT 3, the nearest value (35,192 at 6) | slice-size |
| Top cells, slices excluded (estimate) | about 14,000 | 15,307 after synthesis | top-place-01 |
| Slice utilization | 56% | 56.2% placed; 59.7% routed (36,358 cells, 3,179 hold buffers) | slice-place-02, slice-route-02 |
| Channel between slices | at most 10 um | 5.4 um | top-place-01 |
| Block aspect ratio | about 1.2:1 | 292.2 x 247.3 um, 1.18:1 | top-place-01 |
| SLVT share | at most 35% of cells | slice 3.3%, top 5.8% (placed) | slice-place-02, top-place-01 |
| Clock trees, SS (own figure) | - | slice 225 to 286 ps, 61 ps skew; top core_clk 350 to 403 ps, 52.5 ps skew over its 3,851 registers | slice-route-02, top-route-02 (`make clock-report`) |
| DRC and LVS | clean | both levels: DRC 0 beyond stock markers, LVS pass, 0 router markers | slice-route-02, top-route-02 |
| Scan | 8 chains per slice, 8 at top | shift simulation passes on both routed netlists: slice 8 chains of 926 to 927 flops, top 40 chains (32 through the slices, 8 of its own of 15 to 642 flops) | top-route-02 (`make scan-sim` on the final netlists) |
| Power on the workload | (no limit) | slice 31.2 mW; top 140.3 mW (slices 124.9, sensor 4.2, spine 11.2) | slice-route-02, top-route-02 |

Flat timing (`make flat-timing`, the sign-off netlists and SPEF of both levels in one sta session a mode and corner)
shows two things that the top's sign-off, which times the slices by their views, does not:

- Setup of the port paths reads up to 72.7 ps worse: the port budgets are taken from the mean clock arrival of the
  level's registers, and flat that mean takes in the slices' registers, which arrive 60 to 80 ps after the spine's.
  Paths across the slices' edges meet setup flat except two SI pins in slice 2 (-5.8 and -2.6 ps at SS).
- Hold from the spine into slice 1 misses by up to 15.9 ps at FF (func and shift), where the top's own timing of
  the routed database found no slice input under 35 ps. The slice's FF view asks 51 to 59 ps of hold at such a
  pin, and flat the slice's clock reaches the flop some 145 ps after the pin. `flow/slice/abstract.tcl` extracts
  parasitics before it writes each view but never reads them into the timer (no `read_spef`), so the views most
  likely leave out the slice's wires: their clock tree path is 177 to 198 ps at SS, against 225 to 286 ps in the
  slice's clock report, and the top's tree was balanced to them. Rewriting the views with the SPEF read, then the
  top's tree on them, is the next step; it was found by reading the script, and not yet run.

RTL freeze: the RTL in `rtl/` (unchanged since `f80d63d`) and the views in `views/` (since `918292b`) are frozen,
and every layout figure above comes from them. From now on the RTL changes only for a reason from a report, a review
or a failing test, recorded in `runs/`. CI runs the coverage check on both levels from this point. The bench
(`tb/rfc_top_tb.sv`) now turns assertions off until the core reset has reached the slices: the sign-off's gate-level
runs of the top start from random state, and the slices' RTL assertions fired before any reset (`top-route-02`).

The mutant check of the sign-off command passes at both levels. One survivor stays listed: the reset of
`forward_transform`'s valid pipeline only opens clock gates of registers that are reloaded before use, so no port
shows it. RTL assertions are not guarded against a simulation that starts from random state before the first reset;
the bench starts them after the reset instead.

Closed: the specification and interface document, the model and its vectors, the full RTL of both levels, the
bench (twelve runs) with its mutants and coverage, both levels to GDS with `SIGNOFF PASS`, flat timing run, the
clock reports and the scan shift simulations of both routed levels, the four-state reset check, and the bump map for
the top's IR analysis.

Open:
- Flat hold into the slices (-15.9 ps at FF) and the slices' views written without their parasitics (above).
- The sensor's power is counted twice: its Liberty view has 2.1 mW of leakage and the sign-off adds the 2.1 mW of
  `power.macro_mw`, so the top's 140.3 mW is 2.1 mW high.
- The flow scripts of the two levels repeat some report and repair blocks (found by the repository's duplicate
  check); they are left as plain command sequences.

## Building and testing

The sign-off is the installed `signoff` command; only its `SIGNOFF PASS` counts as signed off. The project also
needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command, run by CI, is:

    make test

It runs the model's tests, the sensor-view check, `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the slice through global placement with its early sign-off, floorplan check and scan shift simulation, the
four-state reset check, and the top's synthesis with its early sign-off. It took 9 minutes on a clean clone with
an empty HOME on an idle machine (commit `9429ae6`), and 18 while the top's sign-off ran (commit `572f30c`).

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
| `make flat-timing` | flat timing of the top with its four slices, from both levels' sign-off netlists and SPEF |
| `make clock-report` | insertion delay, skew and slew of each clock of a routed level |
| `make signoff` | both levels to GDS, sign-off of the slice and then the top, and the project's own scripts |
| `make reset-xcheck` | four-state reset simulation of the RTL in Icarus |
| `make pictures` | the layout pictures in `runs/` |

`build/` holds every generated file and is never committed.
