#!/usr/bin/env python3
import argparse
import re

from netlist import Netlist, escaped

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("bad_netlist")
parser.add_argument("ports", nargs="+")
arguments = parser.parse_args()

netlist = Netlist(arguments.netlist)

# The flop behind each named output loses its reset and holds its own output, so it keeps the unknown value
# that it starts with.
for port in arguments.ports:
    net = port
    while True:
        if net not in netlist.drivers:
            raise SystemExit(f"nothing drives {net} on the way back from {port}")
        driver, pin = netlist.drivers[net]
        if not re.match(r"sky130_fd_sc_hd__(clk)?(buf|inv)_", driver.cell):
            break
        net = driver.pins["A"]
    if pin != "Q" or not re.match(r"sky130_fd_sc_hd__sdf", driver.cell):
        raise SystemExit(f"{port} comes from {driver.cell} {driver.name}, not from a scan flop")

    pins = {"D": escaped(driver.pins["Q"])}
    pins.update({name: "1'b1" for name in ("RESET_B", "SET_B") if name in driver.pins})
    netlist = Netlist(text=netlist.connect(driver, pins))
    print(f"{port}: {driver.cell} {driver.name} holds its output, without reset or set")

open(arguments.bad_netlist, "w").write(netlist.text)
