#!/usr/bin/env python3
"""Finds the points of the re-entry change in the routed base netlist and writes the patch wrapper and its
connections for the ECO stage."""

import argparse
import collections
import random
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
VECTORS = 4096
MASK = (1 << VECTORS) - 1


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("dout")


def is_register(cell):
    return re.search(r"__(s?df|edf|dl|sdlclkp|dlclkp)|sram", cell) is not None


# NETLIST

def read_netlist(path):
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    with open(path) as source:
        text = source.read()
    for cell, name, body in INSTANCE.findall(text):
        name = plain(name)
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if is_output(pin):
                drivers[net] = (name, pin)
            elif net:
                loads[net].append((name, pin))
    return instances, drivers, loads


def read_functions(path):
    functions = {}
    cell = pin = None
    with open(path) as source:
        for line in source:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
            if match and cell:
                functions[cell][pin] = compile(python_expression(match.group(1)), cell, "eval")
    return functions


def python_expression(expression):
    text = expression.replace("!", "~").replace("+", "|").replace("*", "&")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: 'v["%s"]' % match.group(1), text)
    return re.sub(r"(\]|\))\s+(v\[|\(|~)", r"\1 & \2", text)


# CONES

def cone(instances, drivers, registers):
    cells = set()
    stack = [instances[name][1]["D"] for name in registers]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or is_register(instances[driver[0]][0]):
            continue
        cells.add(driver[0])
        for pin, inner in instances[driver[0]][1].items():
            if not is_output(pin):
                stack.append(inner)
    return cells


def evaluate(instances, drivers, cells, functions, values):
    order = []
    state = {}

    def visit(name):
        if state.get(name):
            return
        state[name] = 1
        cell, pins = instances[name]
        for pin, net in pins.items():
            driver = drivers.get(net)
            if not is_output(pin) and driver and driver[0] in cells:
                visit(driver[0])
        order.append(name)

    sys.setrecursionlimit(100000)
    for name in sorted(cells):
        visit(name)
    for name in order:
        cell, pins = instances[name]
        inputs = {pin: values.get(net, 0) for pin, net in pins.items() if not is_output(pin)}
        for pin, function in functions[cell].items():
            if pin in pins:
                values[pins[pin]] = eval(function, {"v": inputs}) & MASK


def pack(samples, bit):
    word = 0
    for index, sample in enumerate(samples):
        if (sample >> bit) & 1:
            word |= 1 << index
    return word


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--changed-netlist", required=True)
    arguments = parser.parse_args()

    instances, drivers, loads = read_netlist(arguments.netlist)
    functions = read_functions(arguments.liberty)

    def register(base, bit):
        stem = base if bit is None else f"{base}[{bit}]"
        names = [name for name in instances if name.startswith(f"{stem}$") and is_register(instances[name][0])]
        if len(names) != 1:
            sys.exit(f"ERROR: no single register {stem} in the netlist")
        return names[0]

    def q_net(base, bit):
        return instances[register(base, bit)][1]["Q"]

    law = [name for name in instances if re.match(r"u_codel_unit/law_(count|rate)\[\d+\]\$", name)]
    if len(law) != 26:
        sys.exit(f"ERROR: {len(law)} control-law registers found, 26 expected")
    others = [name for name in instances if name.startswith("u_codel_unit/") and name not in law
              and is_register(instances[name][0]) and "D" in instances[name][1]]
    law_cone = cone(instances, drivers, law)
    other_cone = cone(instances, drivers, others)
    exclusive = law_cone - other_cone

    # Random decision copies, with drop-next near 16 intervals before now in half of them
    random.seed(1)
    now = [random.getrandbits(21) for _ in range(VECTORS)]
    cycle = [(time << 7) | random.getrandbits(7) for time in now]
    interval = [random.choice([random.getrandbits(16), random.getrandbits(4) + 1, random.getrandbits(10)])
                for _ in range(VECTORS)]
    drop_next = [((now[i] - (interval[i] << 4) + random.randint(-3, 3)) if random.random() < 0.5
                  else random.getrandbits(21)) & 0x1FFFFF for i in range(VECTORS)]
    count = [random.choice([random.getrandbits(10), 0, 1, 2, 1023]) for _ in range(VECTORS)]
    dropping = [random.getrandbits(1) for _ in range(VECTORS)]
    word0 = [(dropping[i] << 31) | (count[i] << 21) | drop_next[i] for i in range(VECTORS)]

    known = {"u_codel_unit/copy_word0": word0, "u_slot_counter/cycle": cycle, "u_register_file/interval": interval}
    values = {}
    for net, (name, pin) in drivers.items():
        if is_register(instances[name][0]) and pin == "Q":
            match = re.match(r"(.*)\[(\d+)\]\$", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
            samples = known.get(base)
            values[net] = pack(samples, bit) if samples else random.getrandbits(VECTORS)
    codel_cone = law_cone | other_cone
    evaluate(instances, drivers, codel_cone, functions, values)

    def signal(samples, bit=0):
        return pack(samples, bit)

    word0_bits = {signal(word0, bit): bit for bit in range(21, 32)}
    inverted_word0_bits = {(~signal(word0, bit)) & MASK: bit for bit in range(21, 32)}

    # Pins of the exclusive cone that read dropping or count, directly or inverted
    rewired = collections.defaultdict(list)
    for name in sorted(exclusive):
        cell, pins = instances[name]
        for pin, net in sorted(pins.items()):
            if is_output(pin):
                continue
            driver = drivers.get(net)
            if driver and driver[0] in exclusive:
                continue
            value = values.get(net)
            if value in word0_bits:
                rewired[("true", word0_bits[value])].append((name, pin))
            elif value in inverted_word0_bits:
                rewired[("inverted", inverted_word0_bits[value])].append((name, pin))
            elif driver is None or not (is_register(instances[driver[0]][0]) or driver[0] in other_cone):
                sys.exit(f"ERROR: {name}/{pin} reads {net}, which is neither a register nor a decision-copy bit")
    if not any(kind == "true" and bit == 31 for kind, bit in rewired) and \
            not any(kind == "inverted" and bit == 31 for kind, bit in rewired):
        sys.exit("ERROR: the control-law logic does not read the dropping bit")

    # Nets that carry now minus drop-next, bits 4 to 20, in either polarity
    difference = [(now[i] - drop_next[i]) & 0x1FFFFF for i in range(VECTORS)]
    by_value = collections.defaultdict(list)
    for net in sorted(values):
        driver = drivers.get(net)
        if driver and driver[0] in codel_cone:
            by_value[values[net]].append(net)
    # A bit that no net carries is made in the patch from now, drop-next and the borrow into it.
    difference_nets = {}
    borrow_nets = {}
    for bit in range(4, 21):
        target = signal(difference, bit)
        low = (1 << bit) - 1
        borrow = signal([1 if (now[i] & low) < (drop_next[i] & low) else 0 for i in range(VECTORS)])
        if by_value.get(target):
            difference_nets[bit] = ("true", by_value[target][0])
        elif by_value.get((~target) & MASK):
            difference_nets[bit] = ("inverted", by_value[(~target) & MASK][0])
        elif by_value.get(borrow):
            borrow_nets[bit] = ("true", by_value[borrow][0])
        elif by_value.get((~borrow) & MASK):
            borrow_nets[bit] = ("inverted", by_value[(~borrow) & MASK][0])
        else:
            sys.exit(f"ERROR: no net carries bit {bit} of now minus drop-next, or the borrow into it")

    # The load enable of the control-law registers (phase P0), in either polarity
    # Of the nets that the control-law logic reads, the one with most loads in it is taken, since its driver
    # lies beside those registers.
    phase_zero = signal([1 if (value & 3) == 0 else 0 for value in cycle])
    law_inputs = sorted({net for name in law_cone for pin, net in instances[name][1].items() if not is_output(pin)})
    candidates = []
    for value, polarity in ((phase_zero, "true"), ((~phase_zero) & MASK, "inverted")):
        for net in law_inputs:
            if values.get(net) == value:
                local = sum(1 for name, _ in loads.get(net, []) if name in law_cone)
                candidates.append((-local, net, polarity))
    load_net = None
    if candidates:
        _, net, polarity = min(candidates)
        load_net = (polarity, net)
    if load_net is None:
        sys.exit("ERROR: no net decodes phase P0 in the CoDel logic")

    # The changed RTL adds no register: a register that synthesis of it has and the base lacks stops the ECO.
    changed, _, _ = read_netlist(arguments.changed_netlist)
    base_registers = {name.split("$")[0] for name in instances if is_register(instances[name][0])}
    added = [name for name in changed if is_register(changed[name][0]) and name.split("$")[0] not in base_registers]
    if added:
        sys.exit(f"ERROR: the changed netlist adds registers {sorted(added)}, which the ECO does not place")

    def d_net(base, bit):
        return instances[register(base, bit)][1]["D"]

    # Pins of the verdict's last-count field that read the copied field or the control-law count
    field_registers = [register("u_codel_unit/result_word1", 21 + bit) for bit in range(10)]
    field_others = [name for name in instances if name.startswith("u_codel_unit/") and name not in field_registers
                    and is_register(instances[name][0]) and "D" in instances[name][1]]
    field_cone = cone(instances, drivers, field_registers) - cone(instances, drivers, field_others)
    copied = {}
    for bit in range(10):
        value = values[q_net("u_codel_unit/copy_word1", 21 + bit)]
        copied[value] = ("true", bit)
        copied[(~value) & MASK] = ("inverted", bit)
    law_counts = {}
    for bit in range(10):
        value = values[q_net("u_codel_unit/law_count", bit)]
        law_counts[value] = ("true", bit)
        law_counts[(~value) & MASK] = ("inverted", bit)
    field_rewired = collections.defaultdict(list)
    ties = []
    for name in sorted(field_cone):
        cell, pins = instances[name]
        for pin, net in sorted(pins.items()):
            if is_output(pin):
                continue
            driver = drivers.get(net)
            if driver and driver[0] in field_cone:
                continue
            value = values.get(net)
            if value in copied:
                field_rewired[copied[value]].append((name, pin))
            elif value in law_counts:
                polarity, bit = law_counts[value]
                ties.append((name, pin, 1 if polarity == "true" else 0))
    if len({bit for _, bit in field_rewired}) != 10 or len({(name, pin) for name, pin, _ in ties}) < 10:
        sys.exit(f"ERROR: the verdict's last-count field reads {len(field_rewired)} copied bits and "
                 f"{len(ties)} control-law count pins, not all ten of each")

    # WRAPPER
    inputs = [("dropping", q_net("u_codel_unit/copy_word0", 31))]
    for bit in range(10):
        inputs.append((f"count_{bit}", q_net("u_codel_unit/copy_word0", 21 + bit)))
        inputs.append((f"delta_less_one_{bit}", q_net("u_codel_unit/copy_word1", 21 + bit)))
    inputs.append(("use_law", instances[register("u_codel_unit/law_used", None)][1]["D"]))
    for bit in range(16):
        inputs.append((f"interval_{bit}", q_net("u_register_file/interval", bit)))
    for bit, (polarity, net) in difference_nets.items():
        inputs.append((f"drop_difference_{bit}", net))
    for bit, (polarity, net) in borrow_nets.items():
        inputs.append((f"borrow_{bit}", net))
        inputs.append((f"now_{bit}", q_net("u_slot_counter/cycle", 7 + bit)))
        inputs.append((f"drop_next_{bit}", q_net("u_codel_unit/copy_word0", bit)))
    inputs.append(("load_signal", load_net[1]))
    for bit in range(10):
        inputs.append((f"law_count_in_{bit}", d_net("u_codel_unit/law_count", bit)))
    for bit in range(16):
        inputs.append((f"law_rate_in_{bit}", d_net("u_codel_unit/law_rate", bit)))
    outputs = []
    for (polarity, bit) in sorted(rewired):
        source = "table_dropping" if bit == 31 else f"table_count[{bit - 21}]"
        outputs.append((f"table_{'n' if polarity == 'inverted' else 'p'}_{bit}", polarity, source,
                        rewired[(polarity, bit)]))
    for kind, width in (("count", 10), ("rate", 16)):
        for bit in range(width):
            outputs.append((f"law_{kind}_out_{bit}", "true", f"law_{kind}_out[{bit}]",
                            [(register(f"u_codel_unit/law_{kind}", bit), "D")]))
    for (polarity, bit) in sorted(field_rewired):
        outputs.append((f"field_{'n' if polarity == 'inverted' else 'p'}_{bit}", polarity,
                        f"delta_less_one_next[{bit}]", field_rewired[(polarity, bit)]))

    def bus(name, width, low=0):
        return "{" + ", ".join(f"{name}_{bit}" for bit in reversed(range(low, width))) + "}"

    lines = ["// Generated by scripts/eco_reentry.py from the routed base netlist: the re-entry count with the",
             "// polarities of the base nets that it reads and drives.",
             "module reentry_eco ("]
    lines.append(",\n".join([f"  input  logic {name}" for name, _ in inputs] +
                            [f"  output logic {name}" for name, _, _, _ in outputs]))
    lines.append(");")
    lines.append("  logic        table_dropping;")
    lines.append("  logic [9:0]  table_count;")
    lines.append("  logic [9:0]  law_count_out;")
    lines.append("  logic [9:0]  delta_less_one_next;")
    lines.append("  logic [15:0] law_rate_out;")
    lines.append("  logic [20:4] drop_difference;")
    for bit, (polarity, net) in difference_nets.items():
        lines.append(f"  assign drop_difference[{bit}] = {'!' if polarity == 'inverted' else ''}drop_difference_{bit};")
    for bit, (polarity, net) in borrow_nets.items():
        lines.append(f"  assign drop_difference[{bit}] = now_{bit} ^ drop_next_{bit} ^ "
                     f"{'!' if polarity == 'inverted' else ''}borrow_{bit};")
    lines.append("  reentry_count u_reentry_count (")
    lines.append("    .dropping        (dropping),")
    lines.append(f"    .count           ({bus('count', 10)}),")
    lines.append(f"    .delta_less_one  ({bus('delta_less_one', 10)}),")
    lines.append("    .use_law         (use_law),")
    lines.append("    .drop_difference (drop_difference),")
    lines.append(f"    .interval        ({bus('interval', 16)}),")
    lines.append(f"    .load            ({'!' if load_net[0] == 'inverted' else ''}load_signal),")
    lines.append(f"    .law_count_in    ({bus('law_count_in', 10)}),")
    lines.append(f"    .law_rate_in     ({bus('law_rate_in', 16)}),")
    lines.append("    .table_dropping  (table_dropping),")
    lines.append("    .table_count     (table_count),")
    lines.append("    .law_count_out   (law_count_out),")
    lines.append("    .law_rate_out    (law_rate_out),")
    lines.append("    .delta_less_one_next (delta_less_one_next)")
    lines.append("  );")
    for name, polarity, source, _ in outputs:
        lines.append(f"  assign {name} = {'!' if polarity == 'inverted' else ''}{source};")
    lines.append("endmodule")
    with open(arguments.wrapper, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")

    # CONNECTIONS
    with open(arguments.connections, "w") as connections:
        connections.write("# Generated by scripts/eco_reentry.py: base nets of the patch inputs, the pins that its\n")
        connections.write("# outputs take over, and the register that the change adds.\n")
        connections.write("set eco_inputs {\n")
        for name, net in inputs:
            connections.write(f"    {name} {{{net}}}\n")
        connections.write("}\n")
        connections.write("set eco_outputs {\n")
        for name, _, _, pins in outputs:
            connections.write(f"    {name} {{{' '.join(f'{{{instance}}} {pin}' for instance, pin in pins)}}}\n")
        connections.write("}\n")
        connections.write("set eco_registers {}\n")
        connections.write("set eco_ties {\n")
        for name, pin, value in ties:
            connections.write(f"    {{{name}}} {pin} {value}\n")
        connections.write("}\n")

    pin_count = sum(len(pins) for _, _, _, pins in outputs)
    print(f"control-law cone {len(law_cone)} cells, {len(exclusive)} of them its own; {pin_count} pins on "
          f"{len(outputs)} patch outputs; drop difference bits 4 to 20: {len(difference_nets)} found "
          f"({sum(1 for polarity, _ in difference_nets.values() if polarity == 'inverted')} inverted), "
          f"{len(borrow_nets)} made from now, drop-next and the borrow {sorted(borrow_nets)}; "
          f"phase P0 on {load_net[1]} ({load_net[0]}); no added register")


if __name__ == "__main__":
    main()
