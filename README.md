# Reference-frame compressor (rfc_top)

The block compresses reference frames on their way to one 64-bit LPDDR5X-8533 interface of a data-center video
transcoder, and expands them on the way back. Four identical slices, one per x16 channel, code each 4x4 block of
8-bit samples into a fixed 64-bit segment (2:1), so motion compensation keeps random access, and return tagged
segments to their requesters in order as blocks. A spine between the slices holds the pin stations, a register
port on its own clock and a thermal and droop sensor (a black box) whose alarm stops new work in every slice. The
block is built in ASAP7 at 1066.7 MHz (937.5 ps), with 12 SRAMs in all, three in each slice.

![Placed block: four slice abstracts around the spine, the sensor in the middle](runs/rfc_top_placed.png)

The specification, the interface and the review of the plan are in `doc/`. `runs/` keeps the run table and a
record of each run that decided something.

## Status

The block is **not signed off**. Both levels are synthesized at full size and placed on the designed floorplan, and
the self-checking bench passes on the RTL with the mutant check. The slice has been routed once, with a clean DRC
and setup met at every corner, and its full `signoff run` fails on hold (-2.9 ps at FF, -24.7 ps in shift), clock
slew, static IR drop, one router marker and a missing port buffer; `signoff/pending` lists each with its figure and
`runs/slice-route-01.rst` gives the causes. The top has no clock tree or routing yet. Layout figures come from
commits `63cfcb2` (slice placement), `ea3449e` (slice routing) and `c231521` (top), bench figures from `231f9e3`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C with OCV | 937.5 ps | slice routed: setup +14.9 ps (sign-off, extracted); top +8.0 ps after placement (ideal clocks) | slice-route-01, top-place-01 |
| Write throughput, worst slice | 2 cycles per block | 2.000 (south channel at full rate and at one beat in two) | bench, test=workload |
| Read throughput, worst slice | 1 cycle per block | 1.000 | bench, test=workload |
| Read latency, uncontended, worst slice | at most 15 cycles | 10 | bench, test=latency |
| Alarm to last block entering a transform | at most 4 cycles | 2 | bench, test=alarm |
| Slice cells (estimate) | about 26,000 | 32,400 at TRIAL_COUNT 3, the nearest value (35,192 at 6) | slice-size |
| Top cells, slices excluded (estimate) | about 14,000 | 15,307 | top-place-01 |
| Slice utilization | 56% | 56.2% placed (cells, taps and SRAMs over the core); 60.5% after the tree and 1,900 hold buffers | slice-place-02, slice-route-01 |
| Channel between slices | at most 10 um | 5.4 um | top-place-01 |
| Block aspect ratio | about 1.2:1 | 292.2 x 247.3 um, 1.18:1 | top-place-01 |
| SLVT share | at most 35% of cells | slice 3.3%, top 5.8% | slice-place-02, top-place-01 |
| Static IR drop | 2% per rail (0.3% slice, 1.7% top) | slice 0.78% VDD, 0.64% VSS (miss); top not run | slice-route-01 |
| Hold, SS and FF, 8 ps uncertainty | no violation | slice -2.9 ps at FF in func, -24.7 ps in shift (miss); top not routed | slice-route-01 |
| Slice DRC and LVS | clean | DRC 0 beyond stock markers, LVS pass, 1 router spacing marker | slice-route-01 |
| Scan | 8 chains per slice, 8 at top | slice 8 chains of 926 to 927 flops; top 8 chains (6 core, 1 register port, 1 sensor clock); shift simulation passes through all 40 | slice-place-02, top-place-01 |

The mutant check of the sign-off command passes at both levels (top: 29 of 30 and 20 of 20 in control logic at the
default draw). One survivor stays listed: the reset of `forward_transform`'s valid pipeline only opens clock gates of
registers that are reloaded before use, so no port shows it. RTL assertions are not guarded against a simulation that
starts from random state before the first reset; the sign-off runs start from reset.

Closed: the specification and interface document, the model and its vectors, the full RTL of both levels, the
bench (twelve runs) on the RTL with its mutants, synthesis, floorplan, power grid, scan insertion and placement of
both levels, the scan shift simulation and the four-state reset check.

Open: the slice's sign-off misses in `signoff/pending` (fixes for two of them are in the scripts and not rerun
yet), clock tree, routing, GDS and full sign-off of the top, flat timing across the levels, and RTL freeze. The
top's global route before its tree has no overflow (`runs/top-congestion-01.rst`).

## Building and testing

The sign-off is the installed `signoff` command; only its `SIGNOFF PASS` counts as signed off. The project also
needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command, run by CI, is:

    make test

It runs the model's tests, the sensor-view check, `signoff run --only lock,design,bench,mutants` on both levels,
the slice through global placement with its early sign-off, floorplan check and scan shift simulation, the
four-state reset check, and the top's synthesis with its early sign-off. It takes about 15 minutes on 15 cores.
Other targets:

| Target | What it builds |
|---|---|
| `make synth LEVEL=rfc_slice` | synthesized netlist of a level |
| `make slice-place` | slice through detailed placement |
| `make slice-abstract` | the placed slice's LEF and Liberty views for the top |
| `make slice-final` | slice clock tree, routing, fill and GDS (`build/rfc_slice/6_final.*`) |
| `make slice-views` | the routed slice's LEF and Liberty views |
| `make top-place` | top through detailed placement |
| `make top-congestion` | global route of the placed top, for its congestion |
| `make scan-sim` | scan shift simulation of both placed netlists |
| `make reset-xcheck` | four-state reset simulation of the RTL in Icarus |
| `make pictures` | the layout pictures in `runs/` |

`build/` holds every generated file and is never committed.
