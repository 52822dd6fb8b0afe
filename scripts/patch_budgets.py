"""Hold the second revision's patch budgets against the timing of a routed base.

usage: patch_budgets.py SDC BUDGETS REPORT_JSON

SDC is eco/reentry_patch.sdc, BUDGETS the listing of scripts/patch_budgets.tcl (absolute latest arrival at
each input's base net, earliest required time at each output's base pins, at ss), and REPORT_JSON the
sign-off report of the same layout, whose mean core_clk arrival at ss turns both into times counted from the
clock at the registers, as the SDC counts them. It prints each input that the base delivers later than its
budget and each output that the base needs earlier. It is a report and judges nothing; it fails on a line of
either file that it cannot read.
"""
import fnmatch
import json
import re
import sys


def fail(message):
    print("ERROR: " + message)
    sys.exit(1)


def read_sdc(path):
    period, inputs, outputs, default = None, [], [], None
    text = open(path).read()
    arrivals = re.search(r"set drop_difference_arrival \{([^}]*)\}", text)
    bits = {}
    if arrivals:
        fields = arrivals.group(1).split()
        bits = {f"drop_difference_{fields[i]}": float(fields[i + 1]) for i in range(0, len(fields), 2)}
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith(("set_driving_cell", "set_load", "}")):
            continue
        if line.startswith("set drop_difference_arrival") or re.fullmatch(r"[0-9. ]+\}?", line):
            continue
        if line.startswith("foreach") or line.startswith("set_input_delay $arrival"):
            continue
        found = re.fullmatch(r"create_clock -name core_clk -period ([0-9.]+)", line)
        if found:
            period = float(found.group(1))
            continue
        found = re.fullmatch(r"set_(input|output)_delay ([0-9.]+) -clock core_clk (\[all_inputs\]|"
                             r"\[get_ports \{?([^}\]]*)\}?\])", line)
        if not found:
            fail(f"unparsed line in {path}: {line}")
        value = float(found.group(2))
        if found.group(3) == "[all_inputs]":
            default = value
        else:
            (inputs if found.group(1) == "input" else outputs).append((value, found.group(4).split()))
    if period is None or default is None:
        fail(f"{path} has no clock period or no default input delay")
    return period, default, bits, inputs, outputs


def budget(port, rules, fallback):
    value = fallback
    for delay, patterns in rules:
        if any(fnmatch.fnmatch(port, pattern) for pattern in patterns):
            value = delay
    return value


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[2])
    period, default, bits, input_rules, output_rules = read_sdc(sys.argv[1])
    try:
        mean = json.load(open(sys.argv[3]))["figures"]["clock_arrival_core_clk_func_ss_100C_1v60_ns"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no mean core_clk arrival at ss in {sys.argv[3]}: {error}")
    late, early, counts = [], [], {"input": 0, "output": 0}
    for line in open(sys.argv[2]).read().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in counts:
            fail(f"unparsed line in {sys.argv[2]}: {line}")
        kind, port, time = fields[0], fields[1], float(fields[2]) - mean
        counts[kind] += 1
        if kind == "input":
            allowed = bits.get(port, budget(port, input_rules, default))
            if time > allowed:
                late.append((time - allowed, port, allowed, time))
        else:
            delay = budget(port, output_rules, None)
            if delay is None:
                fail(f"output {port} has no output delay in {sys.argv[1]}")
            if time < period - delay:
                early.append((period - delay - time, port, period - delay, time))
    if not counts["input"] or not counts["output"]:
        fail(f"{sys.argv[2]} lists no inputs or no outputs")
    print(f"mean core_clk arrival at ss {mean:.3f} ns; times below are counted from it")
    print(f"inputs later than their budget: {len(late)} of {counts['input']}")
    for excess, port, allowed, time in sorted(late, reverse=True):
        print(f"  {port:22s} budget {allowed:6.3f}  base {time:6.3f}  later by {excess:.3f} ns")
    print(f"outputs needed earlier than their budget: {len(early)} of {counts['output']}")
    for shortfall, port, allowed, time in sorted(early, reverse=True):
        print(f"  {port:22s} budget {allowed:6.3f}  base {time:6.3f}  earlier by {shortfall:.3f} ns")


if __name__ == "__main__":
    main()
