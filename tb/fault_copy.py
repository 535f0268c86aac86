#!/usr/bin/env python3
"""Copies rtl/ and tb/ into a build folder with every fault of tests/cases/bench_faults.tsv
behind tms_fault::id, which the run selects with +fault=N (1 is the first
line). A \\n in a field stands for a line break. Prints one line per fault: number, run and the text its
log must hold."""
import os
import sys

out = sys.argv[1]
faults = [[field.replace("\\n", "\n") for field in line.rstrip("\n").split("\t")]
          for line in open("tests/cases/bench_faults.tsv") if line.strip()]
texts = {}
for folder in ("rtl", "tb"):
    os.makedirs(os.path.join(out, folder), exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".sv"):
            texts[f"{folder}/{name}"] = open(os.path.join(folder, name)).read()

for number, (name, path, context, before, after, run, expected) in enumerate(faults, 1):
    text = texts[path]
    if text.count(context) != 1 or context.count(before) != 1:
        sys.exit(f"fault {name}: its context or text is not found once in {path}")
    changed = context.replace(before, f"((tms_fault::id == {number}) ? ({after}) : ({before}))")
    texts[path] = text.replace(context, changed)
    print(number, run, expected)

for path, text in texts.items():
    open(os.path.join(out, path), "w").write(text)
with open(os.path.join(out, "tms_fault.sv"), "w") as package:
    package.write("package tms_fault;\n"
                  "  function automatic int selected();\n"
                  "    int value;\n"
                  "    value = 0;\n"
                  "    void'($value$plusargs(\"fault=%d\", value));\n"
                  "    return value;\n"
                  "  endfunction\n"
                  "  int id = selected();\n"
                  "endpackage\n")
