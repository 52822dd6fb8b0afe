#!/usr/bin/env python3
import argparse
import re

from netlist import Netlist, escaped, plain

CUT_CHAIN = 2
INVERTED_CHAIN = 5
LONGER_CHAIN = 6

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("report")
parser.add_argument("bad_netlist")
parser.add_argument("bad_report")
arguments = parser.parse_args()

firsts = {}
counts = {}
lines = open(arguments.report).read().splitlines()
for line in lines:
    match = re.match(r"chain (\d+) clock \S+ flops (\d+) .* first (\S+) last", line)
    if match:
        counts[int(match.group(1))] = int(match.group(2))
        firsts[int(match.group(1))] = plain(match.group(3))

netlist = Netlist(arguments.netlist)

# A cut chain: the middle flop of one chain takes its scan data from a constant.
cut = netlist.chain(firsts[CUT_CHAIN])
if len(cut) != counts[CUT_CHAIN]:
    raise SystemExit(f"chain {CUT_CHAIN} walks {len(cut)} flops, the report gives {counts[CUT_CHAIN]}")
middle = cut[len(cut) // 2]
netlist.text = netlist.connect(middle, {"SCD": "1'b0"})
print(f"chain {CUT_CHAIN}: {len(cut)} flops, cut before {middle.name}")

# An inverted chain: an inverter is placed in front of the middle flop of another chain. The netlist is read
# again, since the cut moved every later instance in the text.
netlist = Netlist(text=netlist.text)
inverted = netlist.chain(firsts[INVERTED_CHAIN])
if len(inverted) != counts[INVERTED_CHAIN]:
    raise SystemExit(f"chain {INVERTED_CHAIN} walks {len(inverted)} flops, the report gives {counts[INVERTED_CHAIN]}")
middle = inverted[len(inverted) // 2]
source = middle.pins["SCD"]
text = netlist.connect(middle, {"SCD": "bad_scan_inverted"})
end = text.rindex("endmodule")
text = (text[:end] + f" wire bad_scan_inverted;\n sky130_fd_sc_hd__inv_1 bad_scan_inverter (.A({escaped(source)}),\n"
        "    .Y(bad_scan_inverted));\n" + text[end:])
open(arguments.bad_netlist, "w").write(text)
print(f"chain {INVERTED_CHAIN}: {len(inverted)} flops, inverted before {middle.name}")

# A report that gives one chain a flop more than it holds.
with open(arguments.bad_report, "w") as report:
    for line in lines:
        match = re.match(rf"(chain {LONGER_CHAIN} clock \S+ flops )(\d+)(.*)", line)
        if match:
            line = f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}"
            print(f"chain {LONGER_CHAIN}: reported with {int(match.group(2)) + 1} flops")
        report.write(line + "\n")
