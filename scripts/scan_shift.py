#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write their lengths for the shift testbench."""
import argparse
import pathlib
import re
import sys

token_pattern = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{};,.:=#])
""", re.X)


class TraceError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    result = []
    while True:
        match = token_pattern.search(text, position)
        if not match:
            break
        skipped = text[position:match.start()]
        if skipped.strip() and not skipped.strip().startswith("`"):
            raise TraceError(f"cannot read '{skipped.strip()[:40]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value))
        position = match.end()
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            raise TraceError(f"{self.name}: {name} is not declared")
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None:
            raise TraceError("netlist ends early")
        if value is not None and item[1] != value:
            raise TraceError(f"expected '{value}', found '{item[1]}'")
        self.position += 1
        return item

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            raise TraceError(f"{module.name}: parameters are not expected in a netlist")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    self.declaration(module, value, ansi=True)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind is None:
                raise TraceError(f"{module.name} has no endmodule")
            if value in ("input", "output", "inout"):
                self.take()
                self.declaration(module, value)
            elif value in ("wire", "tri", "supply0", "supply1", "reg"):
                self.take()
                self.declaration(module, None)
            elif value == "assign":
                self.take()
                self.assign(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise TraceError(f"{module.name}: unexpected '{value}'")

    def declaration(self, module, direction, ansi=False):
        width = (None, None)
        while self.peek()[1] in ("wire", "logic", "reg", "signed"):
            self.take()
        if self.peek()[1] == "[":
            width = self.range_()
        while True:
            kind, value = self.take()
            module.widths[value] = width
            if direction:
                module.ports[value] = direction
            separator = self.peek()[1]
            if ansi and separator == ",":
                if self.peek(1)[1] in ("input", "output", "inout"):
                    self.take()
                    return
                self.take()
                continue
            if ansi:
                return
            self.take()
            if separator == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            size, digits = value.split("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                raise TraceError(f"{module.name}: constant {value} is not binary")
            width = int(size) if size else len(digits)
            return [f"'{digit}" for digit in digits.rjust(width, digits[0] if digits[0] in "xz" else "0")]
        if kind == "number":
            raise TraceError(f"{module.name}: bare number {value} in a connection")
        if kind != "name":
            raise TraceError(f"{module.name}: unexpected '{value}' in a connection")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take()[1])
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{value}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        if value in module.widths:
            return module.bits(value)
        return [value]

    def assign(self, module):
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise TraceError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
        module.assigns += list(zip(target, source))

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            raise TraceError(f"{module.name}: parameters on instance of {cell}")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_ports(path):
    """Port directions and widths of every module and primitive in a model file, by a light scan."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = {}
    for match in re.finditer(r"\b(module|primitive)\s+(\w+)(.*?)\bend\1\b", text, re.S):
        ports = {}
        for declaration in re.finditer(
                r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                r"\s*([\w\s,]+?)(?=[;)]|\binput\b|\boutput\b|\binout\b)", match.group(3)):
            width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else (None, None)
            for name in re.split(r"[\s,]+", declaration.group(5).strip()):
                if name and name not in ("wire", "logic", "reg"):
                    ports[name] = (declaration.group(1), width)
        found[match.group(2)] = ports
    return found


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.chains = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        if cell in self.cells:
            return self.cells[cell].get(pin, (None,))[0]
        raise TraceError(f"no model of {cell}")

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}

        def drive(bit, source):
            if bit.startswith("'"):
                return
            if bit in drivers:
                raise TraceError(f"{name}: {bit} has two drivers ({drivers[bit][1]} and {source[1]})")
            drivers[bit] = source

        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    drive(bit, ("port", port))
        for target, source in module.assigns:
            drive(target, ("assign", source))
        for cell, instance, pins in module.instances:
            for pin, bits in pins.items():
                if self.pin_direction(cell, pin) != "output":
                    continue
                if cell in self.modules:
                    port_bits = self.modules[cell].bits(pin)
                    if len(port_bits) != len(bits):
                        raise TraceError(f"{name}: {instance}.{pin} has {len(bits)} bits, not {len(port_bits)}")
                    for bit, port_bit in zip(bits, port_bits):
                        drive(bit, ("sub", instance, cell, port_bit, pins))
                else:
                    for bit in bits:
                        drive(bit, ("cell", instance, cell, pin, pins))
        self.drivers[name] = drivers
        return drivers

    def trace(self, name, bit):
        """Follow a scan output back to an input port: returns (input port bit, flops from input to output,
        inverting stages)."""
        key = (name, bit)
        if key in self.chains:
            return self.chains[key]
        drivers = self.driver_map(name)
        flops = []
        inversions = 0
        seen = set()
        current = bit
        while True:
            if current in seen:
                raise TraceError(f"{name}: the chain through {current} loops")
            seen.add(current)
            if current.startswith("'"):
                raise TraceError(f"{name}: the chain is tied to the constant {current[1:]} "
                                 f"after {len(flops)} flops from the output")
            source = drivers.get(current)
            if source is None:
                raise TraceError(f"{name}: {current} has no driver, after {len(flops)} flops from the output")
            kind = source[0]
            if kind == "port":
                break
            if kind == "assign":
                current = source[1]
                continue
            if kind == "sub":
                instance, cell, port_bit, pins = source[1:]
                start, inner, inner_inversions = self.trace(cell, port_bit)
                flops += [f"{instance}/{flop}" for flop in reversed(inner)]
                inversions += inner_inversions
                start_bits = self.modules[cell].bits(start.split("[")[0])
                current = pins[start.split("[")[0]][start_bits.index(start)]
                continue
            instance, cell, pin, pins = source[1:]

            def through(input_pin):
                bits = pins.get(input_pin)
                if not bits:
                    raise TraceError(f"{name}: {instance} ({cell}) has no {input_pin} connection")
                return bits[0]

            if re.match(r"SDF[HL]x", cell) and pin == "QN":
                flops.append(instance)
                inversions += 1
                current = through("SI")
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                current = through("A")
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                inversions += 1
                current = through("A")
            else:
                raise TraceError(f"{name}: the chain meets {instance} ({cell}, pin {pin}) "
                                 f"after {len(flops)} flops from the output")
        result = (current, list(reversed(flops)), inversions)
        self.chains[key] = result
        return result

    def scan_flops(self, name, prefix=""):
        module = self.modules[name]
        found = []
        for cell, instance, pins in module.instances:
            if cell in self.modules:
                found += self.scan_flops(cell, f"{prefix}{instance}/")
            elif re.match(r"SDF[HL]x", cell):
                found.append(prefix + instance)
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--max-length", type=int, default=1200)
    parser.add_argument("--package", required=True, help="chain lengths for the testbench, as a SystemVerilog package")
    parser.add_argument("--report", required=True, help="chain list, one flop a line")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlist:
            if not pathlib.Path(path).is_file():
                raise TraceError(f"no netlist {path}")
            for name, module in Parser(tokens(pathlib.Path(path).read_text())).modules().items():
                modules.setdefault(name, module)
        cells = {}
        for path in args.models:
            if not pathlib.Path(path).is_file():
                raise TraceError(f"no model file {path}")
            cells.update(read_ports(path))
        if args.top not in modules:
            raise TraceError(f"no module {args.top} in the netlists")
        design = Design(modules, cells)
        top = modules[args.top]
        if "scan_out" not in top.ports or "scan_in" not in top.ports:
            raise TraceError(f"{args.top} has no scan_in and scan_out ports")
        outputs = top.bits("scan_out")
        inputs = top.bits("scan_in")
        if len(outputs) != len(inputs):
            raise TraceError("scan_in and scan_out differ in width")
    except TraceError as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    failed = 0
    lengths = {}
    parities = {}
    lines = []
    on_chains = {}
    for output in reversed(outputs):
        bit = int(output[output.index("[") + 1:-1])
        try:
            start, flops, inversions = design.trace(args.top, output)
            if start != f"scan_in[{bit}]":
                raise TraceError(f"scan_out[{bit}] starts at {start}, not scan_in[{bit}]")
            if not flops:
                raise TraceError(f"scan_out[{bit}] reaches scan_in[{bit}] through no flop")
            if len(flops) > args.max_length:
                raise TraceError(f"scan_out[{bit}] has {len(flops)} flops, above {args.max_length}")
        except TraceError as error:
            failed += 1
            print(f"chain {bit:2d}  FAIL  {error}")
            continue
        lengths[bit] = len(flops)
        parities[bit] = inversions % 2
        for flop in flops:
            on_chains.setdefault(flop, []).append(bit)
        lines += [f"{bit} {position} {flop}" for position, flop in enumerate(flops)]
        print(f"chain {bit:2d}  {len(flops):5d} flops  {'inverting' if inversions % 2 else 'true'}")

    all_flops = design.scan_flops(args.top)
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    width = len(outputs)
    if failed:
        print(f"trace FAIL: {failed} of {width} chains broken")
        sys.exit(1)

    missing = [flop for flop in all_flops if flop not in on_chains]
    repeated = [flop for flop, bits in on_chains.items() if len(bits) > 1]
    for flop in missing[:10]:
        print(f"FAIL  scan flop {flop} is on no chain")
    for flop in repeated[:10]:
        print(f"FAIL  scan flop {flop} is on chains {on_chains[flop]}")
    if missing or repeated:
        print(f"trace FAIL: of {len(all_flops)} scan flops, {len(missing)} on no chain and {len(repeated)} on two")
        sys.exit(1)

    longest = max(lengths.values())
    package = [
        f"// written by scripts/scan_shift.py from {', '.join(args.netlist)}",
        f"`define SCAN_TOP {args.top}",
        *(["`define SCAN_BUS_DOMAIN"] if "bus_clk" in top.ports else []),
        "package scan_chains;",
        f"  localparam int SCAN_WIDTH = {width};",
        f"  localparam int SCAN_LONGEST = {longest};",
        "  localparam int SCAN_LENGTH [SCAN_WIDTH] = '{" + ", ".join(str(lengths[bit]) for bit in range(width)) + "};",
        "  localparam bit SCAN_INVERTS [SCAN_WIDTH] = '{" + ", ".join(str(parities[bit]) for bit in range(width)) + "};",
        "endpackage",
    ]
    pathlib.Path(args.package).write_text("\n".join(package) + "\n")
    print(f"trace: {width} chains, {len(all_flops)} scan flops, longest {longest}")


if __name__ == "__main__":
    main()
