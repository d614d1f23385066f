#!/usr/bin/env python3
import argparse
import os
import re
import sys

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
MACROS = {"fakeram_256x64"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def module_text(path, name):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^\s*module\s+{name}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} holds no module {name}")
    return match.group(1)


# flavour counts of the logic cells of one module, with its blocks by name
def count(path, name, blocks):
    flavours = {"R": 0, "L": 0, "SL": 0}
    found = {}
    unknown = set()
    for master, _ in INSTANCE.findall(module_text(path, name)):
        if master in KEYWORDS or PHYSICAL.match(master):
            continue
        cell = CELL.match(master)
        if cell:
            flavours[cell.group(1)] += 1
        elif master in blocks or master in MACROS:
            found[master] = found.get(master, 0) + 1
        else:
            unknown.add(master)
    if unknown:
        fail(f"{path}: instances of unknown masters {sorted(unknown)[:5]}")
    if not sum(flavours.values()):
        fail(f"{path}: no standard cells found in {name}")
    return flavours, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True, help="netlist of llr_port")
    parser.add_argument("--tile", required=True, help="netlist of llr_tile, the partitions as blocks")
    args = parser.parse_args()
    limit = float(os.environ.get("VT_SLVT_LIMIT", "32"))
    failures = 0

    def row(label, flavours):
        nonlocal failures
        cells = sum(flavours.values())
        share = 100.0 * flavours["SL"] / cells
        verdict = "ok" if share <= limit else "MISS"
        failures += verdict != "ok"
        print(f"  {label:34s} {cells:8d} {flavours['R']:8d} {flavours['L']:8d} {flavours['SL']:8d} {share:6.1f}%  {verdict}")

    print(f"SLVT share of logic cells, fill and tap cells left out, limit {limit:.1f}%")
    print(f"  {'level':34s} {'cells':>8s} {'RVT':>8s} {'LVT':>8s} {'SLVT':>8s} {'SLVT %':>7s}")
    port, _ = count(args.port, "llr_port", set())
    row("partition llr_port", port)

    top, blocks = count(args.tile, "llr_tile", {"llr_port"})
    copies = blocks.get("llr_port", 0)
    if copies != 4 or blocks.get("fakeram_256x64", 0) != 16:
        fail(f"{args.tile}: {copies} partitions and {blocks.get('fakeram_256x64', 0)} SRAMs, expected 4 and 16")
    row("tile top logic", top)
    row("whole tile, 4 partitions and top", {vt: copies * port[vt] + top[vt] for vt in port})

    if failures:
        print(f"FAIL: SLVT share above {limit:.1f}% at {failures} of 3 levels")
        sys.exit(1)
    print("PASS: SLVT share at every level")


if __name__ == "__main__":
    main()
