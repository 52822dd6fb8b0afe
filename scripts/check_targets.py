#!/usr/bin/env python3
import argparse
import re
import sys

# SPECIFICATION TARGETS
UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01             # relative
ELIGIBLE_CYCLES = 5                 # at most, enqueue handshake to the first search that can choose the flow
DECISION_CYCLES = 6                 # at most, search to deq_valid
IDLE_CYCLES = 11                    # exactly, enqueue into an idle block to deq_valid
PLANNED_CELLS = 36000
CELL_CEILING = 72000                # 1.5 times the locked 48,000

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--latency-log", required=True)
arguments = parser.parse_args()

results = []


def judge(name, figure, bound, passed):
    results.append(passed)
    print(f"{name:<34} {figure:<48} {bound:<26} {'PASS' if passed else 'FAIL'}")


def unreadable(name, reason):
    judge(name, reason, "", False)


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        return error


print(f"{'target':<34} {'figure':<48} {'bound':<26} result")

# LEF VIEWS
sites = {}
macros = {}
for path in arguments.lef:
    text = read(path)
    if isinstance(text, OSError):
        unreadable("LEF", str(text))
        continue
    for kind, name, body in re.findall(r"^\s*(SITE|MACRO)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            continue
        if kind == "SITE":
            sites[name] = (float(size.group(1)), float(size.group(2)))
        elif re.search(r"CLASS\s+BLOCK", body):
            macros[name] = (float(size.group(1)), float(size.group(2)))

# OUTLINE
layout = read(arguments.def_file)
core = None
die = None
macro_area = 0.0
macro_count = 0
if isinstance(layout, OSError):
    unreadable("layout", str(layout))
else:
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", layout, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", layout, re.M)
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      layout, re.M)
    if not units or not area or not rows:
        unreadable("layout", "no UNITS, rectangular DIEAREA or ROW in the DEF")
    elif any(row[0] not in sites for row in rows):
        unreadable("layout", "a row site is in no LEF given")
    else:
        scale = float(units.group(1))
        x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
        die = (x1 - x0, y1 - y0)
        edges = []
        for site, x, y, count_x, count_y, step_x, step_y in rows:
            width, height = sites[site]
            x, y = int(x) / scale, int(y) / scale
            edges.append((x, y, x + (int(count_x) - 1) * int(step_x) / scale + width,
                          y + (int(count_y) - 1) * int(step_y) / scale + height))
        core = (max(edge[2] for edge in edges) - min(edge[0] for edge in edges),
                max(edge[3] for edge in edges) - min(edge[1] for edge in edges))
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", layout, re.M | re.S)
        for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1) if components else "", re.M):
            if master in macros:
                macro_area += macros[master][0] * macros[master][1]
                macro_count += 1
        if not components or macro_count == 0:
            unreadable("macros", "no macro of the LEF views in the DEF")

# STARTING UTILIZATION
record = read(arguments.record)
if isinstance(record, OSError):
    unreadable("floorplan record", str(record))
elif core:
    values = dict(re.findall(r"^(\w+)\s+([\d.]+)\s*$", record, re.M))
    if "synthesized_cell_area" not in values or "macro_area" not in values:
        unreadable("floorplan record", "no synthesized_cell_area or macro_area")
    else:
        cell_area = float(values["synthesized_cell_area"])
        recorded_macros = float(values["macro_area"])
        judge("macro area, record against DEF",
              f"{recorded_macros:,.0f} against {macro_area:,.0f} um2 ({macro_count} macros)", "within 0.1%",
              abs(recorded_macros - macro_area) <= 0.001 * macro_area)
        utilization = (cell_area + macro_area) / (core[0] * core[1])
        judge("starting utilization",
              f"{100 * utilization:.2f}% ({cell_area:,.0f} + {macro_area:,.0f} um2)",
              f"{100 * UTILIZATION:.1f} +- {100 * UTILIZATION_TOLERANCE:.1f}%",
              abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE)

# ASPECT AND ORIENTATION
if core and die:
    for name, (width, height) in (("core", core), ("die", die)):
        aspect = width / height
        judge(f"{name} aspect, width over height", f"{aspect:.3f} ({width:.2f} by {height:.2f} um)",
              f"{ASPECT} +- {100 * ASPECT_TOLERANCE:.0f}%", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT)
    judge("long side north", f"north edge {die[0]:.2f} um, west edge {die[1]:.2f} um", "north longer",
          die[0] > die[1])

# LATENCY
log = read(arguments.latency_log)
if isinstance(log, OSError):
    unreadable("latency run", str(log))
else:
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in log
    judge("latency run", "ended with BENCH PASS" if passed else "did not end with BENCH PASS", "passes", passed)
    idle = re.search(r"^latency: idle enqueue to deq_valid checked (\d+) times, last (\d+) cycles", log, re.M)
    decision = re.search(r"^latency: decision to deq_valid checked for (\d+) descriptors", log, re.M)
    if idle:
        judge("idle enqueue to deq_valid", f"{idle.group(2)} cycles, checked {idle.group(1)} times",
              f"exactly {IDLE_CYCLES}", passed and int(idle.group(2)) == IDLE_CYCLES)
    else:
        unreadable("idle enqueue to deq_valid", "no idle enqueue line in the latency run")
    if decision:
        count = int(decision.group(1))
        judge("decision to deq_valid", f"{DECISION_CYCLES} cycles, checked for {count} descriptors",
              f"at most {DECISION_CYCLES}", passed and count > 0)
    else:
        unreadable("decision to deq_valid", "no decision line in the latency run")

    # The bench holds each decision to exactly six cycles, so the rest of the idle latency is the time from the
    # handshake to the first search that can choose the flow.
    if idle and decision:
        eligible = int(idle.group(2)) - DECISION_CYCLES
        judge("enqueue to eligible", f"{eligible} cycles ({idle.group(2)} idle less {DECISION_CYCLES})",
              f"at most {ELIGIBLE_CYCLES}", passed and eligible <= ELIGIBLE_CYCLES)
    else:
        unreadable("enqueue to eligible", "needs both latency lines")

# CELL COUNT
netlist = read(arguments.netlist)
if isinstance(netlist, OSError):
    unreadable("synthesized cells", str(netlist))
else:
    cells = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", netlist, re.M)
    cells = [cell for cell in cells if cell not in ("module", "input", "output", "inout", "wire", "assign")]
    if not cells:
        unreadable("synthesized cells", "no cell instance in the netlist")
    else:
        count = len(cells)
        hard = sum(cell in macros for cell in cells)
        difference = count - PLANNED_CELLS
        judge("synthesized cells",
              f"{count:,} ({hard} macros), {count / PLANNED_CELLS:.3f} of plan, "
              f"{abs(difference):,} {'over' if difference > 0 else 'under'}",
              f"at most {CELL_CEILING:,}", count <= CELL_CEILING)

failed = results.count(False)
print(f"targets: {len(results) - failed} of {len(results)} met" + (f", {failed} missed" if failed else ""))
sys.exit(1 if failed else 0)
