#!/usr/bin/env python3
import argparse
import csv
import random
import re
import sys
from pathlib import Path

PERIOD_NS = 10


def top_ports(netlist, top):
    text = Path(netlist).read_text()
    module = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if not module:
        sys.exit(f"{netlist}: no module {top}")
    body = text[module.end():text.index("endmodule", module.end())]
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", body, re.M):
        ports.append((direction, width, name))
    if not ports:
        sys.exit(f"{netlist}: module {top} declares no ports")
    return ports


def read_chains(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no chains")
    for row in rows:
        try:
            row["flops"] = int(row["flops"])
        except (KeyError, ValueError):
            sys.exit(f"{path}: unreadable row {row}")
        if row["flops"] < 1:
            sys.exit(f"{path}: chain {row['scan_in']} holds no flop")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first, then its partitions")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = top_ports(args.netlist[0], args.top)
    chains = read_chains(args.chains)

    # every chain port of the netlist is in the list, and the reverse
    names = {name for _, _, name in ports}
    listed = {row["scan_in"] for row in chains} | {row["scan_out"] for row in chains}
    scan_ports = {name for name in names if re.fullmatch(r"scan_(in|out)\d+", name)}
    if scan_ports != listed:
        sys.exit(f"chain ports not in the list: {sorted(scan_ports - listed)}; listed but not ports: {sorted(listed - scan_ports)}")
    if "scan_en" not in names:
        sys.exit(f"{args.netlist[0]}: no scan_en port")
    clocks = sorted({row["clock"] for row in chains})
    missing = [clock for clock in clocks if clock not in names]
    if missing:
        sys.exit(f"chain clocks that are not ports: {missing}")

    # The kit ships cell models for one threshold voltage; the others have the same function.
    files = []
    for index, netlist in enumerate(args.netlist):
        text = Path(netlist).read_text()
        text = re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", text)
        copy = out / f"netlist{index}.v"
        copy.write_text(text)
        files.append(copy.resolve())

    # Each flop holds its input and drives it inverted, so a chain of n flops inverts n times.
    rng = random.Random(args.seed)
    cycles = max(row["flops"] for row in chains) + args.margin
    lines = ["`timescale 1ns/1ps", "module tb;"]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("")
    for index, row in enumerate(chains):
        pattern = "".join(rng.choice("01") for _ in range(cycles))
        lines.append(f"  localparam bit [{cycles - 1}:0] pattern{index} = {cycles}'b{pattern[::-1]};")
    lines.append(f"  int errors [{len(chains)}];")
    lines.append(f"  int checked [{len(chains)}];")
    lines.append("  int passed;")
    lines.append("")
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"    {name} = '0;")
    lines.append("    scan_en = 1'b1;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for index, row in enumerate(chains):
        lines.append(f"      {row['scan_in']} = pattern{index}[cycle];")
    lines.append(f"      #{PERIOD_NS // 2};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{PERIOD_NS // 2};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    for index, row in enumerate(chains):
        length = row["flops"]
        inversion = length % 2
        lines.append(f"      if (cycle + 1 >= {length}) begin")
        lines.append(f"        checked[{index}]++;")
        lines.append(f"        if ({row['scan_out']} !== (pattern{index}[cycle + 1 - {length}] ^ 1'b{inversion})) begin")
        lines.append(f"          if (errors[{index}] < 3)")
        lines.append(f"            $display(\"mismatch {row['scan_out']} at shift %0d: %b, expected %b\", cycle + 1, {row['scan_out']}, pattern{index}[cycle + 1 - {length}] ^ 1'b{inversion});")
        lines.append(f"          errors[{index}]++;")
        lines.append("        end")
        lines.append("      end")
    lines.append("    end")
    lines.append("    passed = 0;")
    for index, row in enumerate(chains):
        label = f"{row['scan_in']} to {row['scan_out']} ({row['clock']}, {row['flops']} flops)"
        lines.append(f"    if (errors[{index}] == 0 && checked[{index}] > 0) passed++;")
        lines.append(f"    $display(\"chain {label}: %0d bits checked, %0d wrong\", checked[{index}], errors[{index}]);")
    lines.append(f"    $display(\"scan shift: %0d of {len(chains)} chains passed\", passed);")
    lines.append(f"    if (passed != {len(chains)}) $error(\"scan shift failed\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (out / "tb.sv").write_text("\n".join(lines) + "\n")

    with open(out / "files.f", "w") as file_list:
        for model in args.model:
            file_list.write(f"{Path(model).resolve()}\n")
        for netlist in files:
            file_list.write(f"{netlist}\n")
        file_list.write(f"{(out / 'tb.sv').resolve()}\n")
    print(f"{out / 'tb.sv'}: {len(chains)} chains, {cycles} shift cycles, clocks {' '.join(clocks)}")


if __name__ == "__main__":
    main()
