#!/usr/bin/env python3
"""Liberty of a kit SRAM macro at a measured corner: the kit's TT 25 C view with the read arcs and setup tables
of scripts/sram_characterise.py's CSV.

    scripts/sram_liberty.py MACRO CSV OUT --kit KIT_LIB_DIR [--cell-lib CELLS.lib] [--process-name ss]
        [--voltage 1.60] [--temperature 100]

With --cell-lib the library's default_max_transition, which binds the dout pins, is that of the standard-cell
library of the same corner: the kit's 0.5 ns belongs to its 25 C view, and at ss the measured outputs take more
than 0.5 ns even at the smallest load. Pin capacitance, power, leakage, pulse width, minimum period, hold and the 0.04 ns limit on the address and mask
buses stay the kit's; they were not measured. A 0 that follows a 1 leaves dout with the precharge after the
rising edge, before the falling edge, so cell_fall and fall_transition take the rising output's tables, which
bound the time at which the whole word is valid, as the kit's view does with equal tables.
"""
import argparse
import csv
import re
import sys


def fail(message):
    sys.exit("sram_liberty: " + message)


def block_end(text, start):
    """Index just after the brace that closes the block whose opening brace is at or after start."""
    depth = 0
    i = text.index("{", start)
    while True:
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1


def blocks(text, head):
    """(start, end) of every block whose header matches the regular expression head."""
    out = []
    for m in re.finditer(head, text):
        out.append((m.start(), block_end(text, m.start())))
    return out


def table_values(rows):
    return "values(" + ",\\\n                   ".join('"%s"' % ", ".join("%.4f" % v for v in row) for row in rows) + ");"


def replace_table(text, kind, template, rows):
    """Replaces the values of the table kind(template) { ... } in text."""
    pattern = re.compile(r"(%s\(%s\)\s*\{\s*)values\(.*?\);" % (kind, template), re.S)
    new, count = pattern.subn(lambda m: m.group(1) + table_values(rows), text)
    if count != 1:
        fail("expected one %s table, found %d" % (kind, count))
    return new


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("macro")
    parser.add_argument("csv")
    parser.add_argument("out")
    parser.add_argument("--kit", required=True, help="the kit's SRAM Liberty folder")
    parser.add_argument("--cell-lib", help="the standard-cell Liberty of the same corner; without it the kit's "
                        "default_max_transition stays")
    parser.add_argument("--process-name", default="ss")
    parser.add_argument("--voltage", type=float, default=1.60)
    parser.add_argument("--temperature", type=float, default=100.0)
    args = parser.parse_args()

    source = "%s/%s_TT_1p8V_25C.lib" % (args.kit, args.macro)
    text = open(source).read()
    with open(args.csv) as handle:
        lines = [l for l in handle if not l.startswith("#")]
    rows = [r for r in csv.DictReader(lines) if r["macro"] == args.macro]
    if not rows:
        fail("no rows of %s in %s" % (args.macro, args.csv))

    # read arcs: the grid of the rising output after the falling clock edge
    arc = {}
    for r in rows:
        if r["arc"] == "clk_fall_to_dout" and r["edge"] == "rise":
            arc[(r["pin"], r["quantity"], float(r["clock_transition_ns"]), float(r["load_pf"]))] = float(r["value_ns"])
    transitions = sorted({k[2] for k in arc})
    loads = sorted({k[3] for k in arc})
    if not transitions or not loads:
        fail("no read arcs of %s in %s" % (args.macro, args.csv))
    grids = {}
    for pin in ("dout0", "dout1"):
        for quantity in ("delay", "transition"):
            try:
                grids[(pin, quantity)] = [[arc[(pin, quantity, t, l)] for l in loads] for t in transitions]
            except KeyError as missing:
                fail("the CSV lacks the read arc point %s" % (missing,))

    # setup: one table per input and edge over clock transition x data transition
    setup = {}
    for r in rows:
        if r["quantity"] == "setup":
            setup[(r["pin"], r["edge"], float(r["clock_transition_ns"]), float(r["input_transition_ns"]))] = \
                float(r["value_ns"])
    clock_transitions = sorted({k[2] for k in setup})
    data_transitions = sorted({k[3] for k in setup})

    name = "%s_%s_%sV_%dC" % (args.macro, args.process_name.upper(), ("%g" % args.voltage).replace(".", "p"),
                              round(args.temperature))
    text, count = re.subn(r"^library \(\S+\)\{", "library (%s_lib){" % name, text, flags=re.M)
    if count != 1:
        fail("no library header in " + source)
    for key, value in (("voltage", args.voltage), ("temperature", args.temperature), ("process", 1.0)):
        text, count = re.subn(r"(operating_conditions\(OC\)\{.*?\b%s\s*:\s*)[\d.]+" % key,
                              lambda m: m.group(1) + "%g" % value, text, flags=re.S)
        if count != 1:
            fail("no %s in the operating conditions" % key)
    for key, value in (("nom_voltage", args.voltage), ("nom_temperature", args.temperature), ("nom_process", 1.0)):
        text, count = re.subn(r"\b%s\s*:\s*[\d.]+" % key, "%s : %g" % (key, value), text)
        if count != 1:
            fail("no " + key)
    text, count = re.subn(r"voltage_map \( VCCD1, [\d.]+ \)", "voltage_map ( VCCD1, %g )" % args.voltage, text)
    if count != 1:
        fail("no voltage_map of VCCD1")
    if args.cell_lib:
        cells = re.findall(r"^\s*default_max_transition\s*:\s*([\d.]+)\s*;", open(args.cell_lib).read(), flags=re.M)
        if len(cells) != 1:
            fail("no single default_max_transition in " + args.cell_lib)
        text, count = re.subn(r"(^\s*default_max_transition\s*:\s*)[\d.]+",
                              lambda m: m.group(1) + "%g" % float(cells[0]), text, flags=re.M)
        if count != 1:
            fail("no single default_max_transition in " + source)
    text = re.sub(r"^(library \(.*?\)\{\n)", r"\1    /* %s at %s, %g V, %g C: read arcs and setup measured by "
                  r"scripts/sram_characterise.py with ngspice on the kit netlist; pin capacitance, power, leakage, "
                  r"min_pulse_width, minimum_period and hold are the kit's TT 1.8 V 25 C values, not measured%s. */\n"
                  % (args.macro, args.process_name, args.voltage, args.temperature,
                     "; default_max_transition is the standard cells' at this corner" if args.cell_lib else ""),
                  text, count=1, flags=re.M)

    # templates
    start, end = blocks(text, r"lu_table_template\(CELL_TABLE\)")[0]
    template = text[start:end]
    template = re.sub(r'index_1\("[^"]*"\)', 'index_1("%s")' % ", ".join("%g" % t for t in transitions), template)
    template = re.sub(r'index_2\("[^"]*"\)', 'index_2("%s")' % ", ".join("%g" % l for l in loads), template)
    if setup:
        template += ("\n\n    lu_table_template(SETUP_TABLE){\n        variable_1 : related_pin_transition;\n"
                     "        variable_2 : constrained_pin_transition;\n        index_1(\"%s\");\n"
                     "        index_2(\"%s\");\n    }" % (", ".join("%g" % t for t in clock_transitions),
                                                        ", ".join("%g" % t for t in data_transitions)))
    text = text[:start] + template + text[end:]

    # dout arcs
    for pin in ("dout0", "dout1"):
        start, end = blocks(text, r"bus\(%s\)\{" % pin)[0]
        body = text[start:end]
        body = replace_table(body, "cell_rise", "CELL_TABLE", grids[(pin, "delay")])
        body = replace_table(body, "cell_fall", "CELL_TABLE", grids[(pin, "delay")])
        body = replace_table(body, "rise_transition", "CELL_TABLE", grids[(pin, "transition")])
        body = replace_table(body, "fall_transition", "CELL_TABLE", grids[(pin, "transition")])
        text = text[:start] + body + text[end:]

    # setup tables
    if setup:
        for pin in sorted({k[0] for k in setup}):
            found = blocks(text, r"(bus|pin)\(%s\)\{" % pin)
            if len(found) != 1:
                fail("no single bus or pin %s" % pin)
            start, end = found[0]
            body = text[start:end]
            timings = [b for b in blocks(body, r"timing\(\)\{") if "setup_rising" in body[b[0]:b[1]]]
            if len(timings) != 1:
                fail("%s: expected one setup_rising timing group, found %d" % (pin, len(timings)))
            t0, t1 = timings[0]
            group = body[t0:t1]
            for kind, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                try:
                    values = [[setup[(pin, edge, c, d)] for d in data_transitions] for c in clock_transitions]
                except KeyError as missing:
                    fail("the CSV lacks the setup point %s" % (missing,))
                group = replace_table(group, kind, "CONSTRAINT_TABLE", values)
            group = group.replace("(CONSTRAINT_TABLE)", "(SETUP_TABLE)")
            body = body[:t0] + group + body[t1:]
            text = text[:start] + body + text[end:]

    with open(args.out, "w") as out:
        out.write(text)
    print("wrote %s (library %s_lib)" % (args.out, name))


if __name__ == "__main__":
    main()
