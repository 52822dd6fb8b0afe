"""Split the gap in clock arrivals between two parasitic sources into the stages of the clock trees.

usage: clock_stages.py BOUND_NS REFERENCE_DIR CANDIDATE_DIR LABEL

Each directory holds clock_nets.txt from scripts/correlate.tcl (every pin of the clock nets with its rising
arrival, and each net's wire and pin capacitance) and arrivals.txt (the arrival at every core_clk register).
For each net the gap of its driver's output less the gap of the same cell's input is the cell stage, and the
gap of each load less that of the driver is the wire stage. The registers' gaps are also given with their mean
taken off, which is what a single scale of the estimate could at best reach. It prints figures and judges
nothing; it fails on a missing file, an unparsed line or pin lists that differ.
"""
import statistics
import sys


def fail(message):
    print("ERROR: " + message)
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(str(error))


def clock_nets(folder):
    path = f"{folder}/clock_nets.txt"
    arrival, nets, capacitance = {}, {}, {}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "pin" and fields[2] in ("driver", "load"):
            _, net, role, pin, time = fields
            arrival[pin] = float(time)
            nets.setdefault(net, {"driver": [], "load": []})[role].append(pin)
        elif len(fields) == 4 and fields[0] == "net":
            capacitance[fields[1]] = (float(fields[2]), float(fields[3]))
        else:
            fail(f"unparsed line in {path}: {line}")
    if not arrival:
        fail(f"no pins in {path}")
    return arrival, nets, capacitance


def registers(folder):
    path = f"{folder}/arrivals.txt"
    times = {}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) != 2:
            fail(f"unparsed line in {path}: {line}")
        times[fields[0]] = float(fields[1])
    if not times:
        fail(f"no arrivals in {path}")
    return times


def quantile(values, share):
    ordered = sorted(values)
    return ordered[int(share * (len(ordered) - 1))]


def spread(values):
    return (f"mean {statistics.mean(values):+.4f}, std {statistics.pstdev(values):.4f}, "
            f"from {min(values):+.4f} to {max(values):+.4f} ns")


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[2])
    bound = float(sys.argv[1])
    reference, candidate, label = sys.argv[2:]
    reference_arrival, nets, reference_cap = clock_nets(reference)
    candidate_arrival, candidate_nets, candidate_cap = clock_nets(candidate)
    if set(reference_arrival) != set(candidate_arrival) or set(nets) != set(candidate_nets):
        fail("the two sources list different clock pins or nets")
    gap = {pin: candidate_arrival[pin] - reference_arrival[pin] for pin in reference_arrival}

    input_of = {}
    for pins in nets.values():
        for pin in pins["load"]:
            input_of.setdefault(pin.rsplit("/", 1)[0], pin)
    cell_gaps, wire_gaps = [], []
    for pins in nets.values():
        if len(pins["driver"]) != 1:
            continue
        driver = pins["driver"][0]
        wire_gaps += [gap[pin] - gap[driver] for pin in pins["load"]]
        upstream = input_of.get(driver.rsplit("/", 1)[0])
        if upstream is not None:
            cell_gaps.append(gap[driver] - gap[upstream])
    if not cell_gaps or not wire_gaps:
        fail("no stages found in the clock nets")

    wire_ratio, total_ratio = [], []
    for net, (wire, pins) in reference_cap.items():
        if net not in candidate_cap:
            fail(f"net {net} has no capacitance in {candidate}")
        if wire >= 0.002:
            wire_ratio.append(candidate_cap[net][0] / wire)
            total_ratio.append(sum(candidate_cap[net]) / (wire + pins))

    reference_times = registers(reference)
    candidate_times = registers(candidate)
    if set(reference_times) != set(candidate_times):
        fail("the two sources list different registers")
    register_gaps = [candidate_times[pin] - reference_times[pin] for pin in reference_times]
    mean = statistics.mean(register_gaps)
    print(f"{label}: clock stages against the reference")
    print(f"  cell stages ({len(cell_gaps)}): {spread(cell_gaps)}")
    print(f"  wire stages ({len(wire_gaps)}): {spread(wire_gaps)}")
    print(f"  wire capacitance of {len(wire_ratio)} nets of 2 fF or more, candidate over reference: median "
          f"{quantile(wire_ratio, 0.5):.3f}, 10% {quantile(wire_ratio, 0.1):.3f}, 90% {quantile(wire_ratio, 0.9):.3f}")
    print(f"  wire and pin capacitance: median {quantile(total_ratio, 0.5):.3f}, 10% {quantile(total_ratio, 0.1):.3f}, "
          f"90% {quantile(total_ratio, 0.9):.3f}")
    print(f"  registers ({len(register_gaps)}): {spread(register_gaps)}; within {bound} ns "
          f"{sum(abs(g) <= bound for g in register_gaps)}, with the mean taken off "
          f"{sum(abs(g - mean) <= bound for g in register_gaps)}")


if __name__ == "__main__":
    main()
