#!/usr/bin/env python3
import argparse
import re

STRETCH = 1.5                       # north-south, so the outline stands on its short side

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("record")
parser.add_argument("latency_log")
parser.add_argument("netlist")
parser.add_argument("folder")
arguments = parser.parse_args()

# DEF: the die and the rows are stretched north, which leaves the outline upright at 1.4 / 1.5 and the
# utilization at 45% / 1.5. The macros stay where they are.
def stretch_die(match):
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    return f"DIEAREA ( {x0} {y0} ) ( {x1} {round(y1 * STRETCH)} ) ;"


def stretch_row(match):
    return f"{match.group(1)}{round(int(match.group(2)) * STRETCH)}{match.group(3)}"


text = open(arguments.def_file).read()
text, dies = re.subn(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", stretch_die, text,
                     flags=re.M)
text, rows = re.subn(r"^(ROW\s+\S+\s+\S+\s+-?\d+\s+)(-?\d+)(\s)", stretch_row, text, flags=re.M)
if dies != 1 or rows == 0:
    raise SystemExit(f"{arguments.def_file}: {dies} die areas and {rows} rows")
open(f"{arguments.folder}/bad.def", "w").write(text)
print(f"DEF: die and {rows} rows stretched north by {STRETCH}")

# Record: a macro area a tenth short of the macros in the DEF.
text = open(arguments.record).read()
text, count = re.subn(r"^(macro_area\s+)([\d.]+)", lambda match: f"{match.group(1)}{float(match.group(2)) * 0.9:.3f}",
                      text, flags=re.M)
if count != 1:
    raise SystemExit(f"{arguments.record}: no macro_area")
open(f"{arguments.folder}/bad_floorplan.txt", "w").write(text)
print("record: macro area a tenth short")

# Latency log: the idle latency one cycle longer and the decision line gone.
text = open(arguments.latency_log).read()
text, idle = re.subn(r"^(latency: idle enqueue to deq_valid checked \d+ times, last )(\d+)",
                     lambda match: f"{match.group(1)}{int(match.group(2)) + 1}", text, flags=re.M)
text, decision = re.subn(r"^latency: decision to deq_valid checked for \d+ descriptors\n", "", text, flags=re.M)
if idle != 1 or decision != 1:
    raise SystemExit(f"{arguments.latency_log}: {idle} idle and {decision} decision lines")
open(f"{arguments.folder}/bad_latency.log", "w").write(text)
print("latency log: idle latency one cycle longer, decision line removed")

# Netlist: every cell instance three times over, under new names.
text = open(arguments.netlist).read()
instances = re.findall(r"^\s*(?!module\b|input\b|output\b|wire\b|assign\b)[A-Za-z_]\w*\s+(?:\\\S+\s|[A-Za-z_]\w*)\s*\(.*?\);",
                       text, flags=re.M | re.S)
copies = []
for copy in (1, 2):
    for instance in instances:
        copies.append(re.sub(r"^(\s*\w+\s+)\\?(\S+)", lambda match: f"{match.group(1)}\\copy{copy}/{match.group(2)} ",
                             instance, count=1))
end = text.rindex("endmodule")
text = text[:end] + "\n".join(copies) + "\n" + text[end:]
open(f"{arguments.folder}/bad_synth.v", "w").write(text)
print(f"netlist: {len(instances)} cells written three times")
