#!/usr/bin/env python3
# ============================================================================
# scan_chains.py -- scan chain lengths and inversions of a netlist
# ============================================================================

import argparse
import re
import sys

# Output pins of the kit's cells and of its SRAM macros
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

REGISTER      = re.compile(r"^(SDF|DFF)")
SCAN_REGISTER = re.compile(r"^SDF")
BUFFER        = re.compile(r"^(BUF|HB)")
INVERTER      = re.compile(r"^(INV|CKINV)")

TOKEN         = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATION   = re.compile(r"^(input|output|inout|wire)\b(.*)$", re.S)
RANGE         = re.compile(r"^\s*\[\s*(\d+)\s*:\s*(\d+)\s*\](.*)$", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        self.chains = None


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def bits_of(module, name):
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["open"] * int(width)
    number = int(digits, base)
    return [f"constant{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]


# Bits of a connection, most significant first
def expression_bits(module, tokens):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
        elif "'" in token:
            bits.extend(constant_bits(token))
            position += 1
        else:
            name = token[1:] if token.startswith("\\") else token
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                close = tokens.index("]", position)
                select = tokens[position + 2:close]
                if ":" in select:
                    high, low = int(select[0]), int(select[2])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                else:
                    bits.append(f"{name}[{select[0]}]")
                position = close + 1
            else:
                bits.extend(bits_of(module, name))
                position += 1
    return bits


def read_declaration(module, keyword, text):
    match = RANGE.match(text)
    if match:
        span = (int(match.group(1)), int(match.group(2)))
        text = match.group(3)
    else:
        span = None
    for name in text.split(","):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        if not name:
            continue
        if span:
            module.ranges[name] = span
        if keyword != "wire":
            module.directions[name] = keyword


def read_instance(module, tokens):
    cell, name = tokens[0], tokens[1]
    name = name[1:] if name.startswith("\\") else name
    pins = {}
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] != ".":
            position += 1
            continue
        pin = tokens[position + 1]
        depth = 0
        start = position + 3
        end = start
        while depth > 0 or tokens[end] != ")":
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        pins[pin] = expression_bits(module, tokens[start:end])
        position = end + 1
    module.instances[name] = (cell, pins)


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for body in re.split(r"\bendmodule\b", text):
            statements = body.split(";")
            header = re.search(r"\bmodule\s+(\\\S+|\w+)", statements[0])
            if not header:
                continue
            module = Module(header.group(1).lstrip("\\"))
            instances = []
            for statement in statements[1:]:
                statement = statement.strip()
                declaration = DECLARATION.match(statement)
                if declaration:
                    read_declaration(module, declaration.group(1), declaration.group(2))
                elif statement.startswith("assign"):
                    left, right = statement[len("assign"):].split("=", 1)
                    left_bits = expression_bits(module, TOKEN.findall(left))
                    right_bits = expression_bits(module, TOKEN.findall(right))
                    module.aliases.update(zip(left_bits, right_bits))
                elif statement:
                    instances.append(TOKEN.findall(statement))
            for tokens in instances:
                read_instance(module, tokens)
            modules[module.name] = module
    return modules


def pin_bits(modules, cell, pin, width):
    if cell in modules:
        block = modules[cell]
        return bits_of(block, pin), block.directions.get(pin) == "output"
    names = [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
    return names, pin in OUTPUT_PINS


def index_drivers(modules):
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                names, is_output = pin_bits(modules, cell, pin, len(nets))
                if is_output:
                    for pin_bit, net in zip(names, nets):
                        module.drivers[net] = (name, pin_bit)


# ----------------------------------------------------------------------------
# Chain tracing, from each scan output back to its scan input
# ----------------------------------------------------------------------------
def trace_chain(modules, module, index):
    net = f"scan_out[{index}]"
    length = 0
    inversions = 0
    registers = []
    seen = set()
    while True:
        while net in module.aliases:
            net = module.aliases[net]
        if net in seen:
            raise ValueError(f"loop at {net}")
        seen.add(net)
        if net == f"scan_in[{index}]":
            return length, inversions % 2, registers
        if net == "open":
            raise ValueError(f"left open, {length} registers from the output")
        if net.startswith("constant"):
            raise ValueError(f"tied to {net[-1]}, {length} registers from the output")
        if net not in module.drivers:
            raise ValueError(f"net {net} has no driver, {length} registers from the output")
        name, pin = module.drivers[net]
        cell, pins = module.instances[name]
        if SCAN_REGISTER.match(cell):
            length += 1
            inversions += pin == "QN"
            registers.append(name)
            net = single_pin(pins, "SI", name)
        elif BUFFER.match(cell):
            net = single_pin(pins, "A", name)
        elif INVERTER.match(cell):
            inversions += 1
            net = single_pin(pins, "A", name)
        elif cell in modules and pin.startswith("scan_out["):
            block = chains_of(modules, modules[cell])
            chain = int(pin[len("scan_out["):-1])
            if block[chain][0] is None:
                raise ValueError(f"passes through broken chain {chain} of {name}")
            block_length, block_inversion, block_registers = block[chain]
            length += block_length
            inversions += block_inversion
            registers.extend(f"{name}/{register}" for register in block_registers)
            net = dict(zip(bits_of(modules[cell], "scan_in"), pins["scan_in"]))[f"scan_in[{chain}]"]
        else:
            raise ValueError(f"driven by {cell} {name} pin {pin}, {length} registers from the output")


def single_pin(pins, pin, name):
    if pin not in pins or len(pins[pin]) != 1:
        raise ValueError(f"{name} has no connection on {pin}")
    return pins[pin][0]


def chains_of(modules, module):
    if module.chains is None:
        count = len(bits_of(module, "scan_out"))
        module.chains = []
        for index in range(count):
            try:
                module.chains.append(trace_chain(modules, module, index))
            except ValueError as error:
                module.chains.append((None, None, str(error)))
    return module.chains


def registers_of(modules, module, prefix=""):
    names = []
    for name, (cell, _) in module.instances.items():
        if REGISTER.match(cell):
            names.append(prefix + name)
        elif cell in modules:
            names.extend(registers_of(modules, modules[cell], f"{prefix}{name}/"))
    return names


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist")
    parser.add_argument("netlists", nargs="+", help="the top's netlist and those of its blocks")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--table", required=True, help="output: chain, length, inversion")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"FAIL: no module {arguments.top} in {' '.join(arguments.netlists)}")
    index_drivers(modules)
    top = modules[arguments.top]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        sys.exit(f"FAIL: {arguments.top} has no scan_in and scan_out buses")

    chains = chains_of(modules, top)
    failures = 0
    on_chain = []
    lines = ["# chain length inverted"]
    for index, (length, inverted, detail) in enumerate(chains):
        if length is None:
            print(f"chain {index}: broken, {detail}")
            failures += 1
            continue
        print(f"chain {index}: {length} registers, {'inverting' if inverted else 'not inverting'}")
        lines.append(f"{index} {length} {inverted}")
        on_chain.extend(detail)

    # Registers on no chain or on two
    registers = registers_of(modules, top)
    off_chain = sorted(set(registers) - set(on_chain))
    repeated = len(on_chain) - len(set(on_chain))
    if off_chain:
        print(f"{len(off_chain)} registers on no complete chain, first {off_chain[0]}")
        failures += 1
    if repeated:
        print(f"{repeated} registers on two chains")
        failures += 1

    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")

    scan_in_width = len(bits_of(top, "scan_in"))
    verdict = "PASS" if failures == 0 and scan_in_width == len(chains) else "FAIL"
    print(f"{verdict}: {arguments.top}, {len(chains)} scan outputs, {scan_in_width} scan inputs, "
          f"{len(set(on_chain))} of {len(registers)} registers on the chains")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
