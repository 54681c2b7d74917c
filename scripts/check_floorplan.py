#!/usr/bin/env python3
"""Hold a placed slice and the slice flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.04
CHAINS = 8
TOP_LAYER = 6
PIN_LAYERS = {"M4", "M6"}
MACROS = {"fakeram_256x64": 2, "fakeregfile_128x64": 1}

# Facts of the database, one record a line, from an OpenROAD session
DUMP = r"""
source flow/common/scan.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "DBU [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts "CORE [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts "INST [$inst getName] [$master getName] [$master isBlock] [$master getType] [$inst getOrient] \
[$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  puts "ROW [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts "LEGAL [expr {![catch {check_placement}]}]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts "PIN [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        puts "SUPPLY [$net getName] [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts "KEEPOUT [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  set members {}
  set clocks {}
  while {$net ne "NULL" && [llength $members] < 100000} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
        lappend members [$flop getName]
        lappend clocks [scan_clock_port [$flop findITerm CLK]]
        set next [[$flop findITerm QN] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }

  # From the last flop to scan_out, through port buffers at most
  set reached 0
  for {set hop 0} {$hop < 4 && $net ne "NULL" && !$reached} {incr hop} {
    foreach out [$net getBTerms] {
      if {[$out getName] eq "scan_out\[$bit\]"} {
        set reached 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
        set next [[$cell findITerm Y] getNet]
      }
    }
    set net $next
  }
  puts "CHAIN $bit [llength $members] $reached [lsort -unique $clocks] [lindex $members end]"
}
"""


def facts(database):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", script.name],
            env={**os.environ, "CHECK_DB": str(database)}, capture_output=True, text=True, timeout=900)
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        raise SystemExit(f"openroad failed on {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    records = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in {"DBU", "DIE", "CORE", "INST", "ROW", "LEGAL", "PIN", "SUPPLY", "KEEPOUT", "CHAIN"}:
            records.setdefault(words[0], []).append(words[1:])
    return records


def flow_settings(flow):
    """The slice flow's own settings, read from its scripts."""
    floorplan = (flow / "slice" / "floorplan.tcl").read_text()
    global_place = (flow / "slice" / "global_place.tcl").read_text()
    settings = {}
    found = re.search(r"^set utilization ([\d.]+)", floorplan, re.M)
    settings["utilization"] = float(found.group(1)) if found else None
    found = re.search(r"^set halo_x ([\d.]+)", floorplan, re.M)
    settings["halo_x"] = float(found.group(1)) if found else None
    found = re.search(r"^set halo_y ([\d.]+)", floorplan, re.M)
    settings["halo_y"] = float(found.group(1)) if found else None
    found = re.search(r"set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)", global_place)
    settings["layers"] = tuple(int(v) for v in found.groups()) if found else None
    found = re.search(r"^set chains \{(\w+) \{([\d ]+)\}\}", global_place, re.M)
    settings["chains"] = (found.group(1), found.group(2).split()) if found else None
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(records, settings):
    faults = []
    dbu = int(records["DBU"][0][0])
    core = [int(v) for v in records["CORE"][0]]
    die = [int(v) for v in records["DIE"][0]]
    insts = [dict(name=r[0], master=r[1], block=r[2] == "1", kind=r[3], orient=r[4], status=r[5],
                  box=[int(v) for v in r[6:10]]) for r in records.get("INST", [])]

    # Flow settings against the targets
    if settings["utilization"] != UTILIZATION:
        faults.append(f"flow sizes the core for {settings['utilization']} utilization, not {UTILIZATION}")
    if settings["layers"] is None or max(settings["layers"]) > TOP_LAYER:
        faults.append(f"flow routes on {settings['layers']}, above M{TOP_LAYER}")
    if settings["chains"] is None or len(settings["chains"][1]) != CHAINS:
        faults.append(f"flow stitches {settings['chains']}, not {CHAINS} chains")

    # Utilization: cells, taps and macros over the core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum((i["box"][2] - i["box"][0]) * (i["box"][3] - i["box"][1]) for i in insts)
    utilization = used / core_area
    print(f"utilization {100 * utilization:.1f}%")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {100 * utilization:.1f}% is not within "
                      f"{100 * UTILIZATION_TOLERANCE:.0f} points of {100 * UTILIZATION:.0f}%")

    # Macros: count, fixed, orientation turning their pins east, flush with the core
    macros = [i for i in insts if i["block"]]
    for master, count in MACROS.items():
        placed = [m for m in macros if m["master"] == master]
        if len(placed) != count:
            faults.append(f"{len(placed)} {master}, expected {count}")
    for macro in macros:
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{macro['name']} is {macro['status']}, not fixed")
        if macro["orient"] != "MY":
            faults.append(f"{macro['name']} is {macro['orient']}, not MY")
        if macro["master"] == "fakeram_256x64" and macro["box"][0] != core[0]:
            faults.append(f"{macro['name']} is not flush with the core's west edge")
        if macro["master"] == "fakeregfile_128x64" and core[3] - macro["box"][3] > 0.048 * dbu:
            faults.append(f"{macro['name']} is not flush with the core's north edge")

    # Keep-outs: no row within a macro's halo, and once cells are legal, no cell there
    halo_x = round((settings["halo_x"] or 0) * dbu)
    halo_y = round((settings["halo_y"] or 0) * dbu)
    rows = [[int(v) for v in r] for r in records.get("ROW", [])]
    legal = records.get("LEGAL", [["0"]])[0][0] == "1"
    for macro in macros:
        box = macro["box"]
        keep_out = [box[0] - halo_x + 1, box[1] - halo_y + 1, box[2] + halo_x - 1, box[3] + halo_y - 1]
        if any(overlaps(row, keep_out) for row in rows):
            faults.append(f"rows run within the halo of {macro['name']}")
        inside = [i["name"] for i in insts if legal and not i["block"] and overlaps(i["box"], keep_out)]
        if inside:
            faults.append(f"{len(inside)} cells in the keep-out of {macro['name']}: {inside[:5]}")

    # Pins: every one on the spine edge, on M4 or M6
    for name, layer, *box in records.get("PIN", []):
        box = [int(v) for v in box]
        if box[2] != die[2]:
            faults.append(f"pin {name} is not on the east edge")
        if layer not in PIN_LAYERS:
            faults.append(f"pin {name} is on {layer}")

    # Routing layers: supply on M6 and below
    for net, layer in records.get("SUPPLY", []):
        if int(layer[1:]) > TOP_LAYER:
            faults.append(f"{net} has supply wiring on {layer}")
            break

    # Scan: every scan flop on exactly one chain, from scan_in to scan_out on one clock
    chains = records.get("CHAIN", [])
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} chains, expected {CHAINS}")
    scan_flops = sum(1 for i in insts if i["master"].startswith("SDFH"))
    chained = 0
    lengths = []
    for bit, length, reached, *rest in chains:
        clocks, last = rest[:-1], rest[-1] if rest else ""
        chained += int(length)
        lengths.append(int(length))
        if reached != "1":
            faults.append(f"chain {bit} does not reach scan_out[{bit}]")
        if clocks != ["core_clk"]:
            faults.append(f"chain {bit} runs on {clocks}")
        if "first_stage" in last:
            faults.append(f"chain {bit} ends on a synchronizer's first stage")
    if chained != scan_flops:
        faults.append(f"{chained} flops on chains, {scan_flops} scan flops placed")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)}")
    plain = [i["name"] for i in insts if re.match(r"DFF", i["master"])]
    if plain:
        faults.append(f"{len(plain)} flops without scan: {plain[:5]}")
    print(f"{len(chains)} chains, {chained} scan flops, {len(lengths) and min(lengths)} to {max(lengths, default=0)} a chain")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="placed slice, e.g. build/rfc_slice/3_global.odb")
    parser.add_argument("--flow", type=Path, default=Path("flow"), help="folder of the flow scripts")
    args = parser.parse_args()
    if not args.database.exists():
        print(f"FAIL no database {args.database}")
        return 1
    faults = check(facts(args.database), flow_settings(args.flow))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"slice floorplan: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
