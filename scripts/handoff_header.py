#!/usr/bin/env python3
"""Copy a view, putting the project's own first line in place of the writer's."""
import sys

source, target, kind, text = sys.argv[1:5]
with open(source) as file:
    lines = file.read().split("\n")
if not lines or "generated-by" not in lines[0]:
    sys.exit(f"{source}: first line carries no writer's stamp")
mark = {"lef": "# {} ", "lib": "/* {} */"}[kind]
lines[0] = mark.format(text).rstrip()
with open(target, "w") as file:
    file.write("\n".join(lines))
