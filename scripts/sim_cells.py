#!/usr/bin/env python3
"""Write simulation models of the ASAP7 LVT and SLVT cells from the platform's RVT models.

Every platform file repeats the same user primitives, so each primitive is kept once.
"""
import argparse
import pathlib
import re
import sys

element = re.compile(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flavour", action="append", required=True, help="suffix letter(s), such as L or SL")
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+", help="the platform's RVT model files")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in args.models:
        text = pathlib.Path(path).read_text()
        found = 0
        for match in element.finditer(text):
            kind, name = match.group(1), match.group(2)
            found += 1
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, match.group(0))
        if not found:
            sys.exit(f"no module or primitive in {path}")
    if not modules:
        sys.exit("no RVT cell models found")

    lines = [f"// written by scripts/sim_cells.py from {', '.join(args.models)}", "`timescale 1ns/1ps", "`celldefine"]
    lines += primitives.values()
    for flavour in args.flavour:
        for name, body in modules.items():
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body))
    lines.append("`endcelldefine")
    pathlib.Path(args.output).write_text("\n\n".join(lines) + "\n")
    print(f"{len(modules)} cells in {len(args.flavour)} flavours, {len(primitives)} primitives: {args.output}")


if __name__ == "__main__":
    main()
