#!/usr/bin/env python3
# Scan loads and expected lane reads for tests/scan_capture_tb.sv

import argparse
import math
import random
import re
import sys

ENTRIES = 32
ENTRY_WIDTH = 24
ADDRESS_WIDTH = 5
VALUE_MASK = (1 << ENTRY_WIDTH) - 1

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}


class PatternError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def register_of(instance):
    return re.sub(r"\$[^$]*$", "", instance)


# chain file
def read_chains(path):
    chains = {}
    current = None
    with open(path) as reader:
        for number, line in enumerate(reader, 1):
            if not line.strip():
                continue
            fields = line.split()
            if fields[0] == "chain":
                match = re.fullmatch(r"scan_in\[(\d+)\]", fields[3]) if len(fields) == 5 else None
                if match is None or not fields[1].isdigit() or not fields[2].isdigit():
                    raise PatternError(f"{path}:{number}: cannot read chain header: {line.strip()}")
                if int(match.group(1)) != int(fields[1]) or fields[4] != f"scan_out[{fields[1]}]":
                    raise PatternError(f"{path}:{number}: chain {fields[1]} is not on its own port pair")
                current = int(fields[1])
                if current in chains:
                    raise PatternError(f"{path}:{number}: chain {current} is listed twice")
                chains[current] = {"length": int(fields[2]), "flops": []}
            elif current is not None and len(fields) == 1 and line[0].isspace():
                chains[current]["flops"].append(plain(fields[0]))
            else:
                raise PatternError(f"{path}:{number}: cannot read: {line.strip()}")
    if not chains:
        raise PatternError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise PatternError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    for chain, data in chains.items():
        if len(data["flops"]) != data["length"]:
            raise PatternError(f"{path}: chain {chain} lists {len(data['flops'])} flops, its header {data['length']}")
    return [chains[c]["flops"] for c in range(len(chains))]


# netlist connections
def read_netlist(path):
    with open(path) as reader:
        text = reader.read()
    instances = {}
    drivers = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for item in text.split(";"):
        match = statement.match(item)
        if match is None or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: plain(net) for pin, net in connection.findall(match.group(3))}
        name = plain(match.group(2))
        instances[name] = (match.group(1), pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    if not instances:
        raise PatternError(f"{path}: no cell instances")
    return instances, drivers


# Walk back from a net through buffers and inverters to an undriven net (a
# port) or a flop's QN. The flop's own inversion is counted.
def trace(net, instances, drivers):
    inversions = 0
    for _ in range(256):
        if net not in drivers:
            return ("net", net, inversions)
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith(("BUF", "HB")) and pin == "Y":
            net = pins.get("A", "")
        elif cell.startswith("INV") and pin == "Y":
            inversions += 1
            net = pins.get("A", "")
        elif cell.startswith("SDFH") and pin == "QN":
            return ("flop", name, inversions + 1)
        else:
            raise PatternError(f"net {net} is driven by {cell} {name}, not by a buffer, inverter or scan flop")
    raise PatternError(f"net {net}: no source within 256 cells")


# Inversions from scan_in to each flop's stored value, and from there to
# scan_out, as counts of inverting cells and QN outputs on the path
def chain_polarity(chains, netlist):
    cells, drivers = netlist
    polarity = []
    for chain, flops in enumerate(chains):
        hops = []
        previous = ("net", f"scan_in[{chain}]")
        for flop in flops:
            if flop not in cells:
                raise PatternError(f"chain {chain}: {flop} is not in the netlist")
            cell, pins = cells[flop]
            if not cell.startswith("SDFH"):
                raise PatternError(f"chain {chain}: {flop} is a {cell}, not a scan flop")
            kind, source, inversions = trace(pins.get("SI", ""), cells, drivers)
            if (kind, source) != previous:
                raise PatternError(f"chain {chain}: SI of {flop} comes from {kind} {source}, "
                                   f"the chain file gives {previous[0]} {previous[1]}")
            hops.append(inversions)
            previous = ("flop", flop)
        kind, source, out_inversions = trace(f"scan_out[{chain}]", cells, drivers)
        if (kind, source) != previous:
            raise PatternError(f"chain {chain}: scan_out comes from {kind} {source}, "
                               f"the chain file ends with {previous[1]}")
        into = []
        total = 0
        for hop in hops:
            total += hop
            into.append(total)
        out = [total + out_inversions - into[q] for q in range(len(flops))]
        polarity.append({"in": into, "out": out, "total": total + out_inversions})
    return polarity


# slice_control_t field offsets, MSB first as declared
def control_fields(package_path, lanes):
    with open(package_path) as reader:
        text = reader.read()
    match = re.search(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*slice_control_t\s*;", text, re.S)
    if match is None:
        raise PatternError(f"{package_path}: no slice_control_t")
    fields = []
    for line in match.group(1).splitlines():
        line = re.sub(r"//.*", "", line).strip()
        if not line:
            continue
        member = re.fullmatch(r"logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*;", line)
        if member is None:
            raise PatternError(f"{package_path}: cannot read member '{line}' of slice_control_t")
        width = 1
        if member.group(1) is not None:
            high = evaluate(member.group(1), lanes)
            low = evaluate(member.group(2), lanes)
            width = high - low + 1
        fields.append((member.group(3), width))
    offsets = {}
    position = sum(width for _, width in fields)
    for name, width in fields:
        position -= width
        offsets[name] = (position, width)
    return offsets, sum(width for _, width in fields)


def evaluate(expression, lanes):
    expression = expression.replace("LANES", str(lanes))
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        raise PatternError(f"cannot evaluate '{expression}'")
    return int(eval(expression.replace("/", "//")))


# Scan state by register name. Every flop starts at 0.
class ScanState:
    def __init__(self, chains):
        self.instance = {}
        for flops in chains:
            for flop in flops:
                self.instance[register_of(flop)] = flop
        self.value = {}

    def has(self, register):
        return register in self.instance

    def set(self, register, bit):
        if register not in self.instance:
            raise PatternError(f"{register} is not in the chain file")
        self.value[self.instance[register]] = bit

    def set_word(self, register_format, value, width):
        for bit in range(width):
            self.set(register_format.format(bit), (value >> bit) & 1)

    def bit(self, flop):
        return self.value.get(flop, 0)


# Lane read address registers: one 5-bit register a lane, named
# lane_address[l][b] or flat lane_address[5l+b], or, as release 1.1 has it at
# L = 2 and 4, one shared register of the high bits with the lane number
# wired below
def address_registers(state, lanes):
    per_lane = {}
    shared = {}
    for register in state.instance:
        match = re.fullmatch(r"u_sequencer\.(?:\w+\.)?lane_address\[(\d+)\](?:\[(\d+)\])?", register)
        if match:
            if match.group(2) is None:
                index = int(match.group(1))
                lane, bit = divmod(index, ADDRESS_WIDTH)
            else:
                lane, bit = int(match.group(1)), int(match.group(2))
            per_lane[(lane, bit)] = register
            continue
        match = re.fullmatch(r"u_sequencer\.(?:\w+\.)?shared_address\[(\d+)\]", register)
        if match:
            shared[int(match.group(1))] = register
    if per_lane and shared:
        raise PatternError("the chain file holds both per-lane and shared lane address registers")
    if per_lane:
        lanes_found = sorted({lane for lane, _ in per_lane})
        if lanes_found != list(range(lanes)):
            raise PatternError(f"lane address registers for lanes {lanes_found}, expected 0 to {lanes - 1}")
        return "per_lane", per_lane
    if shared:
        low = int(math.log2(lanes)) if lanes & (lanes - 1) == 0 else None
        if low is None or sorted(shared) != list(range(low, ADDRESS_WIDTH)):
            raise PatternError(f"shared address bits {sorted(shared)} do not fit {lanes} lanes")
        return "shared", shared
    raise PatternError("no lane read address register in the chain file")


# Pattern addresses: for each lane, its addresses outside its own class,
# then those inside, each ordered by rotation and then by row, so that at
# L = 4 every pattern reads one row of four entries, rotated by 0 to 3
def lane_addresses(lanes, inside):
    patterns = []
    for lane in range(lanes):
        chosen = [a for a in range(ENTRIES) if (a % lanes == lane) == inside]
        chosen.sort(key=lambda a: ((a % lanes - lane) % lanes, a // lanes))
        patterns.append(chosen)
    count = max(len(chosen) for chosen in patterns)
    return [[patterns[lane][p % len(patterns[lane])] for lane in range(lanes)] for p in range(count)]


# Distinct entry values, none the complement of another, so that the
# complemented preload of x_operand is held by no entry
def entry_values(rng):
    values = []
    used = set()
    while len(values) < ENTRIES:
        value = rng.getrandbits(ENTRY_WIDTH)
        if value in used or (value ^ VALUE_MASK) in used:
            continue
        used.add(value)
        values.append(value)
    return values


def main():
    parser = argparse.ArgumentParser(description="Scan capture loads for the lane operand registers")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--package", required=True, help="tile_pkg.sv, for the slice control layout")
    parser.add_argument("--table", required=True, help="file written for the testbench")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    netlist = read_netlist(arguments.netlist)
    polarity = chain_polarity(chains, netlist)
    state = ScanState(chains)

    # lane count from the operand registers
    lane_numbers = set()
    for register in state.instance:
        match = re.fullmatch(r"g_lane\[(\d+)\]\.u_lane\.x_operand\[\d+\]", register)
        if match:
            lane_numbers.add(int(match.group(1)))
    lanes = len(lane_numbers)
    if lanes < 2:
        raise PatternError(f"{lanes} lanes with x_operand registers in the chain file")
    for lane in range(lanes):
        for bit in range(ENTRY_WIDTH):
            if not state.has(f"g_lane[{lane}].u_lane.x_operand[{bit}]"):
                raise PatternError(f"g_lane[{lane}].u_lane.x_operand[{bit}] is not in the chain file")

    # Flops hold their register's own value, QN its complement. The reset
    # pin register takes rst_n through buffers alone, which shows it.
    reset_flop = state.instance.get("reset_n_q")
    if reset_flop is None:
        raise PatternError("reset_n_q is not in the chain file")
    kind, source, inversions = trace(netlist[0][reset_flop][1].get("D", ""), netlist[0], netlist[1])
    if (kind, source, inversions % 2) != ("net", "rst_n", 0):
        raise PatternError(f"D of {reset_flop} comes from {kind} {source} with {inversions} inversions, "
                           "so the flops' polarity is not known")

    # control state for one capture into x_operand
    offsets, width = control_fields(arguments.package, lanes)
    control_bits = [r for r in state.instance if re.fullmatch(r"u_sequencer\.multiply_control\[\d+\]", r)]
    if len(control_bits) != width:
        raise PatternError(f"{len(control_bits)} multiply_control bits in the chain file, "
                           f"slice_control_t at L = {lanes} has {width}")
    for name in ("z", "first", "init"):
        if name not in offsets:
            raise PatternError(f"slice_control_t has no field {name}")
    control = (1 << offsets["z"][0]) | (((1 << lanes) - 1) << offsets["init"][0])
    if offsets["init"][1] != lanes:
        raise PatternError(f"slice_control_t.init is {offsets['init'][1]} bits wide at L = {lanes}")

    address_kind, address_bits = address_registers(state, lanes)

    # patterns
    rng = random.Random(arguments.seed)
    outside = lane_addresses(lanes, inside=False)
    inside = lane_addresses(lanes, inside=True)
    addresses = outside + inside
    first_set = [entry_values(rng) for _ in addresses]
    second_set = [[value ^ VALUE_MASK for value in values] for values in first_set]
    addresses = addresses + addresses
    tables = first_set + second_set

    cycles = max(len(flops) for flops in chains)
    with open(arguments.table, "w") as writer:
        writer.write(f"size {len(addresses)} {cycles} {lanes} {len(chains)}\n")
        for chain, flops in enumerate(chains):
            writer.write(f"chain {chain} {len(flops)} {polarity[chain]['total']}\n")

        # where each x_operand bit leaves the chain
        position = {}
        for chain, flops in enumerate(chains):
            for index, flop in enumerate(flops):
                position[flop] = (chain, index)
        for lane in range(lanes):
            for bit in range(ENTRY_WIDTH):
                chain, index = position[state.instance[f"g_lane[{lane}].u_lane.x_operand[{bit}]"]]
                length = len(chains[chain])
                writer.write(f"observe {lane} {bit} {chain} {length - 1 - index} "
                             f"{polarity[chain]['out'][index] % 2}\n")

        for pattern, (wanted, values) in enumerate(zip(addresses, tables)):
            state.value = {}
            state.set("reset_n_q", 1)
            state.set("u_sequencer.multiply_valid", 1)
            state.set_word("u_sequencer.multiply_control[{}]", control, width)
            for entry, value in enumerate(values):
                state.set_word(f"u_register_file.g_entry[{entry}].value[{{}}]", value, ENTRY_WIDTH)
            for lane in range(lanes):
                expected = values[wanted[lane]]
                state.set_word(f"g_lane[{lane}].u_lane.x_operand[{{}}]", expected ^ VALUE_MASK, ENTRY_WIDTH)
            if address_kind == "per_lane":
                for (lane, bit), register in address_bits.items():
                    state.set(register, (wanted[lane] >> bit) & 1)
            else:
                for bit, register in address_bits.items():
                    state.set(register, (wanted[0] >> bit) & 1)

            for lane in range(lanes):
                writer.write(f"read {pattern} {lane} {wanted[lane]}\n")
            for entry, value in enumerate(values):
                writer.write(f"entry {pattern} {entry} {value:06x}\n")

            # scan_in bits in shift order; flop q takes the bit of cycle cycles-1-q
            for chain, flops in enumerate(chains):
                bits = ["0"] * cycles
                for index, flop in enumerate(flops):
                    bits[cycles - 1 - index] = str(state.bit(flop) ^ (polarity[chain]["in"][index] % 2))
                writer.write(f"load {pattern} {chain} {''.join(bits)}\n")

    # summary
    print(f"lanes {lanes}, {len(chains)} chains of {min(map(len, chains))} to {cycles} flops, "
          f"{len(state.instance)} flops in all")
    print(f"chain inversions scan_in to scan_out: "
          f"{', '.join(str(p['total']) for p in polarity)} (flops hold their register's value, QN the complement)")
    if address_kind == "per_lane":
        missing = [(l, b) for l in range(lanes) for b in range(ADDRESS_WIDTH) if (l, b) not in address_bits]
        print(f"lane addresses: one register a lane, {len(address_bits)} bits "
              f"({address_bits[min(address_bits)]} and on)"
              + (f", no flop for lane and bit {missing}, so those bits are not loaded" if missing else ""))
    else:
        low = min(address_bits)
        register = re.sub(r"\[\d+\]$", "", address_bits[low])
        print(f"lane addresses: one shared register, {register}[{ADDRESS_WIDTH - 1}:{low}], "
              f"written with bits {ADDRESS_WIDTH - 1}:{low} of the address "
              f"wanted for lane 0; the other lanes' wanted addresses are not loaded, lane l's bits "
              f"{low - 1}:0 are wired to l")
    print(f"state: reset_n_q 1, multiply_valid 1, multiply_control z 1, first 0, init all {lanes} lanes, "
          f"32 entries, x_operand preloaded with the complement of its expected value, every other flop 0")
    print(f"patterns: {len(addresses)}, {len(outside)} with every lane outside its own class and "
          f"{len(inside)} inside it, each twice, the second time with every entry value complemented (seed "
          f"{arguments.seed})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PatternError, OSError) as error:
        print(f"ERROR {error}")
        sys.exit(1)
