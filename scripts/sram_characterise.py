#!/usr/bin/env python3
"""Timing of the kit's OpenRAM SRAM macros at one corner, simulated with ngspice on the kit's own netlist.

    scripts/sram_characterise.py MACRO... --section SECTION --vdd VOLTS --temp CELSIUS --out CSV [options]

The two tables of the flow were made with
    scripts/sram_characterise.py sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 \
        --section ss --vdd 1.60 --temp 100 --period 16 --setup --setup-period 5 --setup-resolution 0.04 \
        --jobs 4 --out flow/sram_ss_100C_1v60.csv
    scripts/sram_characterise.py sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8 \
        --section tt --vdd 1.80 --temp 25 --period 10 --kit-grid --jobs 1 --out flow/sram_tt_025C_1v80.csv

For each macro it writes ngspice decks under the work folder, runs them (at most --jobs at once, each pinned with
taskset to --cores), measures the waveforms and writes one CSV row per arc, pin, edge and grid point. It stops with
an error if a simulation fails or a measurement cannot be made; it never writes a value that was not measured.

The netlist is the kit's, read where it lies, with three changes that the decks state in their header:
  * every transistor subcircuit of the kit (sky130_fd_pr__nfet_01v8 and the others) is written as one M device
    that uses a model card shared by all devices of the same kind, width and length; the card is the kit's card
    of the chosen section with its parameters substituted and the mismatch term (zero outside Monte Carlo) set to
    zero. Without this ngspice copies the model for each of the 140,000 to 270,000 transistors and spends most
    of an hour loading the netlist.
  * each bit cell holds an initialising switch from its node Q to ground or to the supply, closed until 0.5 ns and
    open (1e15 ohm) from 0.6 ns, which sets the array's contents without .ic lines. The transient starts from
    zero volts (uic) with the supply ramping up in 0.2 ns, and the first clock cycle only sets the registers.
  * with --netlist reduced (the default), the bit cells that are neither on a word line that the decks access nor
    in a column that they read are left out. They load only word lines that stay low and bit lines that are not
    read, through access transistors that are off. The replica column, the dummy rows and all periphery stay.

Measurements follow the kit Liberty's thresholds (read from its header): delays from the clock's 50 % point to the
output's 50 % point, transitions from 10 % to 90 %. An input "transition" of t ns is a linear ramp whose 10 % to
90 % time is t, so the whole ramp lasts t / 0.8.

Read arcs (one deck per macro and clock transition; the dout bits carry the loads in turn, so one deck covers
every load): both ports read in a second cycle a word whose bits all differ from the first cycle's. The outputs
come straight from the sense amplifiers, which the precharge resets while the clock is high, so the CSV holds
  clk_fall_to_dout, edge rise: a 1 appearing after the clock's falling edge (the Liberty's falling_edge arc);
  clk_rise_to_dout, edge fall: a 1 of the cycle before returning to 0 after the clock's rising edge.
A rising output is accepted only if the sense amplifier enable fired in the read and the whole word is right on
both ports just before the next rising edge; anything else stops the run.

Setup (--setup): the time from an input's 50 % point to the clock's 50 % point at which the input's register
(the macro registers every input on the rising clock) still takes the new value within 10 % (at least 20 ps) of
its clock-to-output delay with a large setup, every bit of a bus switching together and rising and falling
separately. A ternary search steps the offsets; the value written is the smallest offset at which a test that
started from the right register state passed, and spread_ns the distance down to the nearest such test that
failed. The decks chain the tests cycle after cycle, so a failed test spoils the next one of the same input;
those spoiled tests are not used, and where they were many the spread stays wide or "unbounded". A read deck then checks that a read with the addresses
switching at the found setup, at the slowest data transition, returns the right word.

    scripts/sram_characterise.py MACRO... --section tt --vdd 1.80 --temp 25 --period 10 --kit-grid --out CSV
runs the read arcs at the kit Liberty's own grid, for calibration.
"""
import argparse
import concurrent.futures
import hashlib
import math
import os
import re
import subprocess
import sys
import time

PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/sky130A"
KIT = PDK + "/libs.ref/sky130_sram_macros"
COMBINED = PDK + "/libs.tech/combined/sky130.lib.spice"
DEVICES = ["sky130_fd_pr__nfet_01v8", "sky130_fd_pr__pfet_01v8", "sky130_fd_pr__special_nfet_01v8",
           "sky130_fd_pr__special_nfet_latch", "sky130_fd_pr__special_pfet_latch"]
CELL = "sky130_fd_bd_sram__openram_dp_cell"
ROW_X, ROW_Y = 0b0101010, 0b1010101     # the two rows the decks access; every address bit differs
COLUMN = 1                              # the column select of both words


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# KIT FILES

def liberty_path(macro):
    return "%s/lib/%s_TT_1p8V_25C.lib" % (KIT, macro)


def liberty_thresholds(macro):
    text = open(liberty_path(macro)).read()
    values = {}
    for key in ("input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise",
                "output_threshold_pct_fall", "slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise",
                "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall"):
        m = re.search(r"\b%s\s*:\s*([\d.]+)" % key, text)
        if not m:
            fail("%s has no %s" % (liberty_path(macro), key))
        values[key] = float(m.group(1)) / 100
    if len({values["slew_lower_threshold_pct_rise"], values["slew_lower_threshold_pct_fall"]}) != 1 or \
            len({values["slew_upper_threshold_pct_rise"], values["slew_upper_threshold_pct_fall"]}) != 1:
        fail("rise and fall slew thresholds differ in the kit Liberty; not handled")
    return values


def liberty_grid(macro):
    text = open(liberty_path(macro)).read()
    m = re.search(r"lu_table_template\(CELL_TABLE\)\{(.*?)\}", text, re.S)
    index = {k: [float(x) for x in v.split(",")] for k, v in re.findall(r'(index_\d)\("([^"]*)"\)', m.group(1))}
    return index["index_1"], index["index_2"]


class Macro:
    def __init__(self, name):
        self.name = name
        self.path = "%s/spice/%s.spice" % (KIT, name)
        self.text = open(self.path).read()
        words = re.search(r"^\* Words: (\d+)", self.text, re.M)
        mux = re.search(r"^\* Column mux: (\d+):1", self.text, re.M)
        bits = re.search(r"^\* Data bits: (\d+)", self.text, re.M)
        if not (words and mux and bits):
            fail("%s: no Words, Data bits or Column mux line in the header" % self.path)
        self.words, self.mux, self.bits = int(words.group(1)), int(mux.group(1)), int(bits.group(1))
        self.rows = self.words // self.mux
        self.columns = self.bits * self.mux
        self.address_bits = int(math.log2(self.words))
        self.column_bits = int(math.log2(self.mux))
        ports = re.search(r"^\.SUBCKT %s (.*)$" % re.escape(name), self.text, re.M)
        self.ports = ports.group(1).split()
        array = re.search(r"^\.SUBCKT bitcell_array .*?^\.ENDS", self.text, re.M | re.S)
        cells = len(re.findall(r"^Xbit_r\d+_c\d+ .* %s$" % CELL, array.group(0), re.M)) if array else 0
        if cells != self.rows * self.columns:
            fail("%s: %d bit cells, expected %d" % (self.path, cells, self.rows * self.columns))

    def address(self, row):
        return (row << self.column_bits) | COLUMN

    def cell_column(self, bit):
        return bit * self.mux + COLUMN


# NETLIST

def joined_lines(path):
    """Lines of a SPICE file with continuation lines joined and comment lines dropped."""
    out = []
    with open(path) as source:
        for raw in source:
            stripped = raw.strip()
            if not stripped or stripped.startswith("*"):
                continue
            if stripped.startswith("+"):
                if out:
                    out[-1] += " " + stripped[1:]
                continue
            out.append(stripped)
    return out


def library_files(section):
    """Files that the combined library loads for one section, in load order."""
    files = []

    def walk(path):
        files.append(path)
        for line in joined_lines(path):
            m = re.match(r'\.include\s+"?([^"\s]+)"?', line, re.I)
            if m:
                walk(os.path.normpath(os.path.join(os.path.dirname(path), m.group(1))))

    inside = found = False
    for line in joined_lines(COMBINED):
        if re.match(r"\.lib\s+%s\s*$" % re.escape(section), line, re.I):
            inside = found = True
        elif re.match(r"\.endl", line, re.I):
            inside = False
        elif inside:
            m = re.match(r'\.include\s+"?([^"\s]+)"?', line, re.I)
            if m:
                walk(os.path.normpath(os.path.join(os.path.dirname(COMBINED), m.group(1))))
    if not found:
        fail("no section %s in %s" % (section, COMBINED))
    return files


def device_subckts(section):
    found = {}
    for path in library_files(section):
        body = name = None
        for line in joined_lines(path):
            m = re.match(r"\.subckt\s+(\S+)", line, re.I)
            if m and m.group(1) in DEVICES:
                body, name = [line], m.group(1)
                continue
            if body is not None:
                if re.match(r"\.ends", line, re.I):
                    found.setdefault(name, []).append((path, body))
                    body = None
                else:
                    body.append(line)
    for name in DEVICES:
        if len(found.get(name, [])) != 1:
            fail("subcircuit %s is defined %d times in section %s" % (name, len(found.get(name, [])), section))
    return {name: found[name][0] for name in DEVICES}


ASSIGN = re.compile(r"(\w+)\s*=\s*(\{[^{}]*\}|'[^']*'|[^\s{}=]+)")


def substitute(expr, params):
    for _ in range(20):
        new = re.sub(r"\b([A-Za-z_]\w*)\b(?!\s*\()",
                     lambda m: "(%s)" % params[m.group(1).lower()] if m.group(1).lower() in params else m.group(0),
                     expr)
        if new == expr:
            return new
        expr = new
    fail("parameter substitution does not end: " + expr)


def specialise(name, body, w, l, tag):
    """Shared model cards and the instance parameters of one device subcircuit at one width and length."""
    params = {k.lower(): v for k, v in ASSIGN.findall(" ".join(body[0].split()[2:]))}
    device, models = None, []
    for line in body[1:]:
        if line.lower().startswith(".param"):
            params.update({k.lower(): v for k, v in ASSIGN.findall(line[6:])})
        elif line.lower().startswith(".model"):
            models.append(line)
        elif line[0] in "mM" and device is None:
            device = line
        else:
            fail("%s holds an element that this script does not handle: %s" % (name, line[:60]))
    params["w"], params["l"] = repr(w), repr(l)
    params = {k: v.strip("{}'") for k, v in params.items()}

    def fill(text):
        text = text.replace("MC_MM_SWITCH*AGAUSS(0,1.0,1)", "0")
        return re.sub(r"\{([^{}]*)\}", lambda m: "{%s}" % substitute(m.group(1), params), text)

    tokens = device.split(None, 6)
    model_name, rest = tokens[5], tokens[6] if len(tokens) > 6 else ""
    new_model = "%s__%s" % (model_name, tag)
    cards = []
    for card in models:
        m = re.match(r"\.model\s+(\S+)\s+(\S+)(.*)$", card, re.I)
        if not (m.group(1) == model_name or m.group(1).startswith(model_name + ".")):
            fail("%s: model %s is not the device's model" % (name, m.group(1)))
        cards.append(".model %s %s%s" % (new_model + m.group(1)[len(model_name):], m.group(2), fill(m.group(3))))
    return new_model, fill(rest), cards


def flatten_devices(text, section):
    pattern = re.compile(r"^X(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(%s)\s+(.*)$" % "|".join(DEVICES))
    subckts = device_subckts(section)
    kinds, out = {}, []
    for line in text.split("\n"):
        m = pattern.match(line)
        if not m:
            out.append(line)
            continue
        values = {k.lower(): v for k, v in ASSIGN.findall(m.group(7))}
        if set(values) - {"w", "l", "m"}:
            fail("instance parameters not handled: " + line)
        key = (m.group(6), float(values["w"]), float(values["l"]))
        if key not in kinds:
            kinds[key] = specialise(key[0], subckts[key[0]][1], key[1], key[2], "k%d" % len(kinds))
        model, rest, _ = kinds[key]
        out.append("M%s %s %s %s %s %s %s m=%s" % (m.group(1), m.group(2), m.group(3), m.group(4), m.group(5),
                                                   model, rest, values.get("m", "1")))
    cards = []
    for key, (model, rest, models) in kinds.items():
        cards.append("* %s w=%g l=%g from %s" % (key[0], key[1], key[2], subckts[key[0]][0]))
        cards += models
    if re.search(r"^X\S*.*\b(%s)\b" % "|".join(DEVICES), "\n".join(out), re.M):
        fail("a device instance was left as a subcircuit")
    return "\n".join(out), "\n".join(cards)


def cell_variants(text):
    """Two copies of the bit cell with an initialising switch that holds Q at 0 or at the supply."""
    m = re.search(r"^\.SUBCKT %s (.*?)^\.ENDS.*?$" % CELL, text, re.M | re.S)
    if not m:
        fail("no subcircuit " + CELL)
    body = m.group(0)
    if not re.search(r"^\.SUBCKT %s BL0 BR0 BL1 BR1 WL0 WL1 VDD GND$" % CELL, body, re.M):
        fail("the bit cell's ports are not as expected")
    out = []
    for value, rail in ((0, "GND"), (1, "VDD")):
        variant = body.replace(".SUBCKT %s " % CELL, ".SUBCKT %s_i%d " % (CELL, value), 1)
        variant = re.sub(r"^\.ENDS.*$", "Sinit Q %s cell_init 0 cell_init_switch\n.ENDS" % rail, variant,
                         flags=re.M)
        out.append(variant)
    return "\n".join(out)


def prepare_netlist(macro, section, contents, keep, work):
    """The macro's netlist with shared device models, initialised cells and, if keep is given, only those cells.

    contents maps (row, column) to the bit a cell starts with (other cells start at 0); keep is a set of rows and
    a set of columns, or None for the whole array."""
    key = hashlib.sha1(repr((2, macro.name, section, sorted(contents.items()),
                             None if keep is None else (sorted(keep[0]), sorted(keep[1])))).encode()).hexdigest()[:12]
    path = "%s/netlists/%s_%s_%s.spice" % (work, macro.name, section, key)
    if os.path.exists(path):
        return path
    lines, inside, kept = [], False, 0
    for line in macro.text.split("\n"):
        if line.startswith(".SUBCKT bitcell_array "):
            inside = True
        elif inside and line.startswith(".ENDS"):
            inside = False
        m = re.match(r"^(Xbit_r(\d+)_c(\d+) .*) %s$" % CELL, line) if inside else None
        if m:
            row, column = int(m.group(2)), int(m.group(3))
            if keep is not None and row not in keep[0] and column not in keep[1]:
                continue
            line = "%s %s_i%d" % (m.group(1), CELL, contents.get((row, column), 0))
            kept += 1
        lines.append(line)
    text = re.sub(r"\[(\d+)\]", r"_\1", "\n".join(lines))
    text, cards = flatten_devices(text + "\n" + cell_variants(macro.text), section)
    header = ["* %s, from %s" % (macro.name, macro.path),
              "* transistors written as M devices on shared model cards of section %s (see the end)" % section,
              "* %d of %d bit cells kept%s" % (kept, macro.rows * macro.columns,
                                                "" if keep is None else ", rows %s and columns %s" % (
                                                    sorted(keep[0]), sorted(keep[1]))),
              "* each bit cell starts from an initialising switch on node Q, open from 0.6 ns",
              "* top-level net names a[i] are written a_i",
              ".global cell_init",
              ".model cell_init_switch sw vt=0.9 vh=0 ron=100 roff=1e15"]
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".tmp", "w") as out:
        out.write("\n".join(header) + "\n" + text + "\n" + cards + "\n")
    os.replace(path + ".tmp", path)
    return path


# DECKS

def node(port):
    return port.replace("[", "_").replace("]", "")


class Deck:
    """Inputs as lists of (time of the 50 % point, new level, transition); clocks as pulses."""

    def __init__(self, macro, vdd):
        self.macro, self.vdd = macro, vdd
        self.events = {p: [] for p in macro.ports if not p.startswith(("dout", "vccd", "vssd"))}
        self.start = {p: 0.0 for p in self.events}
        self.loads = {}
        self.extra = []

    def set(self, port, time_ns, level, transition):
        self.events[port].append((time_ns, level, transition))

    def bus(self, name, width, value, time_ns, transition, previous=None):
        for bit in range(width):
            new = (value >> bit) & 1
            if previous is None:
                self.start["%s[%d]" % (name, bit)] = new * self.vdd
            elif new != (previous >> bit) & 1:
                self.set("%s[%d]" % (name, bit), time_ns, new * self.vdd, transition)

    def pwl(self, port, end):
        points = [(0.0, self.start[port])]
        for t50, level, transition in sorted(self.events[port]):
            half = transition / 0.8 / 2
            if t50 - half <= points[-1][0]:
                fail("input %s changes twice within one ramp at %.3f ns" % (port, t50))
            points += [(t50 - half, points[-1][1]), (t50 + half, level)]
        points.append((max(end, points[-1][0]) + 1, points[-1][1]))
        return "PWL(" + " ".join("%.5fn %.4f" % p for p in points) + ")"

    def write(self, path, netlist, section, temp, end, saves, title, maxstep=0.1):
        lines = ["* " + title, "* written by scripts/sram_characterise.py",
                 ".lib %s %s" % (COMBINED, section), ".include %s" % netlist, ".temp %g" % temp,
                 ".options klu reltol=1e-3 abstol=1e-13 vntol=1e-6",
                 "Vvdd vdd 0 PWL(0 0 0.2n %g)" % self.vdd,
                 "Vinit cell_init 0 PWL(0 %g 0.5n %g 0.6n 0)" % (self.vdd, self.vdd),
                 "X1 " + " ".join("vdd" if p == "vccd1" else "0" if p == "vssd1" else node(p)
                                  for p in self.macro.ports) + " " + self.macro.name]
        lines += self.extra
        for port in self.events:
            lines.append("V%s %s 0 %s" % (node(port), node(port), self.pwl(port, end)))
        for port in self.macro.ports:
            if port.startswith("dout"):
                lines.append("C%s %s 0 %gp" % (node(port), node(port), self.loads.get(port, 0.0)))
        vectors = " ".join("v(%s)" % s for s in saves)
        lines += [".control", "set wr_singlescale", "set wr_vecnames", "save " + vectors,
                  "tran 5p %gn 0 %gn uic" % (end, maxstep), "wrdata %s %s" % (os.path.basename(path)[:-3] + ".wave", vectors),
                  "quit", ".endc", ".end"]
        text = "\n".join(lines) + "\n"
        if os.path.exists(path) and open(path).read() == text:
            return      # unchanged: a waveform newer than the deck is reused
        with open(path, "w") as out:
            out.write(text)


# RUNS

def run_deck(path, cores, end):
    folder, name = os.path.dirname(path), os.path.basename(path)
    wave = path[:-3] + ".wave"
    if os.path.exists(wave) and os.path.getmtime(wave) > os.path.getmtime(path):
        return read_wave(wave, end, path)
    with open(os.path.join(folder, ".spiceinit"), "w") as init:
        init.write("set ngbehavior=hsa\nset ng_nomodcheck\n")
    begin = time.time()
    with open(path[:-3] + ".log", "w") as log:
        result = subprocess.run(["taskset", "-c", cores, "ngspice", "-b", name], cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT)
    seconds = time.time() - begin
    log_text = open(path[:-3] + ".log", errors="replace").read()
    errors = [l for l in re.split(r"[\r\n]+", log_text.replace("Reference value", "\n"))
              if re.search(r"\berror\b|no such vector|singular|timestep too small|aborted", l, re.I)]
    if result.returncode != 0 or errors:
        fail("ngspice failed on %s (exit %d): %s" % (path, result.returncode, "; ".join(errors[:3])))
    print("  %s: %.0f s" % (name, seconds), flush=True)
    return read_wave(wave, end, path)


def read_wave(wave, end, deck):
    if not os.path.exists(wave):
        fail("ngspice wrote no waveform for " + deck)
    with open(wave) as source:
        names = source.readline().split()
        rows = [list(map(float, l.split())) for l in source if l.strip()]
    if not rows or any(len(r) != len(names) for r in rows):
        fail("the waveform of %s is empty or ragged" % deck)
    if rows[-1][0] < end * 1e-9 * 0.999:
        fail("the simulation of %s stopped at %.3f ns of %.3f" % (deck, rows[-1][0] * 1e9, end))
    columns = list(zip(*rows))
    data = {"time": [t * 1e9 for t in columns[0]]}
    for name, values in zip(names[1:], columns[1:]):
        data[re.sub(r"^v\((.*)\)$", r"\1", name).lower()] = values
    return data


def crossing(data, signal, level, begin, end, rising):
    """The first time in (begin, end) at which signal crosses level in the given direction, interpolated."""
    t, v = data["time"], data[signal]
    for k in range(1, len(t)):
        if t[k] <= begin or t[k - 1] >= end:
            continue
        a, b = v[k - 1] - level, v[k] - level
        if (rising and a < 0 <= b) or (not rising and a > 0 >= b):
            return t[k - 1] + (t[k] - t[k - 1]) * (-a) / (b - a)
    return None


def value_at(data, signal, when):
    t, v = data["time"], data[signal]
    for k in range(1, len(t)):
        if t[k] >= when:
            return v[k - 1] + (v[k] - v[k - 1]) * (when - t[k - 1]) / (t[k] - t[k - 1])
    fail("no waveform at %.3f ns" % when)


def word_at(data, port, bits, when, vdd):
    word = 0
    for bit in range(bits):
        level = value_at(data, "dout%d_%d" % (port, bit), when)
        if vdd * 0.2 < level < vdd * 0.8:
            return None
        word |= (level > vdd / 2) << bit
    return word


# READ ARCS

def pattern(bits, loads):
    """A word in which every output load sees both a 0 and a 1."""
    return sum((((bit // loads) % 2) << bit) for bit in range(bits))


def read_deck(macro, args, clock_transition, loads, folder, address_change=None):
    """Two read cycles on both ports: port 0 reads X then Y and port 1 reads Y then X.

    X holds the pattern A and Y holds ~A, so in the second cycle every output bit changes; the first cycle sets
    the registers and the outputs to a known state.
    address_change, if given, is (setup, transition): the addresses of the second cycle then change with that
    transition, their 50 % point that long before the clock's. Returns the deck path, its end time and what the
    measurement needs."""
    vdd, period = args.vdd, args.period
    mask = (1 << macro.bits) - 1
    a = pattern(macro.bits, len(loads))
    x, y = macro.address(ROW_X), macro.address(ROW_Y)
    contents = {}
    for bit in range(macro.bits):
        contents[(ROW_X, macro.cell_column(bit))] = (a >> bit) & 1
        contents[(ROW_Y, macro.cell_column(bit))] = (~a >> bit) & 1
    keep = None if args.netlist == "full" else ({ROW_X, ROW_Y}, {macro.cell_column(b) for b in range(macro.bits)})
    netlist = prepare_netlist(macro, args.section, contents, keep, args.work)
    deck = Deck(macro, vdd)
    first = 2.0
    rising = [first + k * period for k in range(3)]
    for clock in ("clk0", "clk1"):
        for k, edge in enumerate(rising):
            deck.set(clock, edge, vdd, clock_transition)
            if k < 2:
                deck.set(clock, edge + period / 2, 0.0, clock_transition)
    deck.start["csb0"] = deck.start["csb1"] = 0.0
    deck.start["web0"] = vdd
    sequence = {0: [x, y], 1: [y, x]}
    for port, addresses in sequence.items():
        deck.bus("addr%d" % port, macro.address_bits, addresses[0], 0, 0)
        setup, transition = address_change or (period / 4, 0.1)
        deck.bus("addr%d" % port, macro.address_bits, addresses[1], rising[1] - setup, transition, addresses[0])
    for bit in range(macro.bits):
        for port in (0, 1):
            deck.loads["dout%d[%d]" % (port, bit)] = loads[bit % len(loads)]
    end = rising[2] + 0.1 * period
    name = "%s/read_%s_%s_tc%g%s.sp" % (folder, macro.name, args.section, clock_transition,
                                        "" if address_change is None else "_addr%g_%g" % address_change)
    saves = ["clk0", "clk1", "x1.s_en0", "x1.s_en1"] + ["dout%d_%d" % (p, b) for p in (0, 1) for b in range(macro.bits)]
    deck.write(name, netlist, args.section, args.temp, end, saves,
               "read arcs of %s, section %s, %g V, %g C, clock transition %g ns, loads %s pF" % (
                   macro.name, args.section, vdd, args.temp, clock_transition, loads), args.maxstep)
    words = {0: [a, ~a & mask], 1: [~a & mask, a]}
    return name, end, dict(rising=rising, words=words, loads=loads, clock_transition=clock_transition)


def measure_read(macro, args, data, plan, thresholds):
    """Rows of the read arcs; see the module's text for what each arc is."""
    vdd, period, rising = args.vdd, args.period, plan["rising"]
    low, high = thresholds["slew_lower_threshold_pct_rise"] * vdd, thresholds["slew_upper_threshold_pct_rise"] * vdd
    mid_in, mid_out = thresholds["input_threshold_pct_fall"] * vdd, thresholds["output_threshold_pct_rise"] * vdd
    rows = []
    for port in (0, 1):
        clock = "clk%d" % port
        for cycle in (1,):
            fall_edge = crossing(data, clock, mid_in, rising[cycle], rising[cycle + 1], False)
            rise_edge = crossing(data, clock, mid_in, rising[cycle] - period / 4, rising[cycle] + period / 4, True)
            if fall_edge is None or rise_edge is None:
                fail("no clock edge found in cycle %d" % cycle)
            # the sense amplifier must fire in the read, and the word must be on dout before the next rising edge
            if crossing(data, "x1.s_en%d" % port, 0.9 * vdd, fall_edge, rising[cycle + 1], True) is None:
                fail("%s port %d cycle %d: the sense amplifier enable does not rise in the read" % (
                    macro.name, port, cycle))
            sample = rising[cycle + 1] - 0.02 * period
            got = word_at(data, port, macro.bits, sample, vdd)
            want = plan["words"][port][cycle]
            if got != want:
                fail("%s port %d cycle %d read %s, expected %08x" % (
                    macro.name, port, cycle, "an undecided level" if got is None else "%08x" % got, want))
            for bit in range(macro.bits):
                signal = "dout%d_%d" % (port, bit)
                load = plan["loads"][bit % len(plan["loads"])]
                new, old = (want >> bit) & 1, (plan["words"][port][cycle - 1] >> bit) & 1
                if new == 1:
                    t50 = crossing(data, signal, mid_out, rise_edge, rising[cycle + 1], True)
                    t_lo = crossing(data, signal, low, rise_edge, rising[cycle + 1], True)
                    t_hi = crossing(data, signal, high, rise_edge, rising[cycle + 1], True)
                    if None in (t50, t_lo, t_hi):
                        fail("%s %s cycle %d: no rising output edge" % (macro.name, signal, cycle))
                    if t50 < fall_edge:
                        fail("%s %s cycle %d: the output rises before the clock's falling edge" % (
                            macro.name, signal, cycle))
                    rows.append(("clk_fall_to_dout", clock, "dout%d" % port, "rise", "delay", load, bit, cycle,
                                 t50 - fall_edge))
                    rows.append(("clk_fall_to_dout", clock, "dout%d" % port, "rise", "transition", load, bit, cycle,
                                 t_hi - t_lo))
                if old == 1:
                    # a 1 read in the cycle before: where does the output fall?
                    t50 = crossing(data, signal, mid_out, rise_edge, rising[cycle + 1], False)
                    t_hi = crossing(data, signal, high, rise_edge, rising[cycle + 1], False)
                    t_lo = crossing(data, signal, low, rise_edge, rising[cycle + 1], False)
                    if None in (t50, t_lo, t_hi):
                        fail("%s %s cycle %d: no falling output edge" % (macro.name, signal, cycle))
                    after_fall = t50 > fall_edge
                    arc = "clk_fall_to_dout" if after_fall else "clk_rise_to_dout"
                    rows.append((arc, clock, "dout%d" % port, "fall", "delay", load, bit, cycle,
                                 t50 - (fall_edge if after_fall else rise_edge)))
                    rows.append((arc, clock, "dout%d" % port, "fall", "transition", load, bit, cycle, t_lo - t_hi))
    return rows


# SETUP

def setup_pins(macro):
    """Each constrained input: its bus or pin, width, related clock and the register output that takes it."""
    pins = [("addr0", macro.address_bits, "clk0", "x1.a0_%d"), ("addr1", macro.address_bits, "clk1", "x1.a1_%d"),
            ("din0", macro.bits, "clk0", "x1.bank_din0_%d"), ("wmask0", macro.bits // 8, "clk0", "x1.bank_wmask0_%d"),
            ("csb0", 1, "clk0", "x1.xcontrol0.cs_bar"), ("web0", 1, "clk0", "x1.xcontrol0.we_bar"),
            ("csb1", 1, "clk1", "x1.xcontrol1.cs_bar")]
    return [(name, width, clock, [probe % b if "%" in probe else probe for b in range(width)])
            for name, width, clock, probe in pins]


def setup_deck(macro, args, offsets, transitions, clock_transition, folder, tag):
    """Register-capture decks: in cycle 2k+1 every input rises, in cycle 2k+2 every input falls, each with
    transition transitions[k] and its 50 % point offsets[(pin, k, edge)] before the clock's 50 % point."""
    vdd, period = args.vdd, args.setup_period
    netlist = prepare_netlist(macro, args.section, {}, ({ROW_X, ROW_Y}, {macro.cell_column(b) for b in range(
        macro.bits)}) if args.netlist != "full" else None, args.work)
    deck = Deck(macro, vdd)
    cycles = 2 * len(transitions)
    rising = [2.0 + (k + 1) * period for k in range(cycles + 1)]
    for clock in ("clk0", "clk1"):
        deck.set(clock, rising[0] - period / 2, 0.0, clock_transition)
        for edge in rising:
            deck.set(clock, edge, vdd, clock_transition)
            deck.set(clock, edge + period / 2, 0.0, clock_transition)
    deck.start["clk0"] = deck.start["clk1"] = vdd
    tests = []
    for name, width, clock, probes in setup_pins(macro):
        for k, transition in enumerate(transitions):
            for step, edge in ((0, "rise"), (1, "fall")):
                cycle = 2 * k + step + 1
                offset = offsets[(name, k, edge)]
                level = vdd if edge == "rise" else 0.0
                ports = [name] if width == 1 else ["%s[%d]" % (name, b) for b in range(width)]
                for port in ports:
                    deck.set(port, rising[cycle] - offset, level, transition)
                tests.append((name, k, edge, cycle, clock, probes))
    end = rising[-1] + 0.5 * period
    path = "%s/setup_%s_%s_%s.sp" % (folder, macro.name, args.section, tag)
    saves = ["clk0", "clk1"] + [p for name, width, clock, probes in setup_pins(macro) for p in probes]
    deck.write(path, netlist, args.section, args.temp, end, saves,
               "register capture of the inputs of %s, section %s, %g V, %g C, clock transition %g ns" % (
                   macro.name, args.section, vdd, args.temp, clock_transition), args.maxstep)
    return path, end, dict(rising=rising, tests=tests)


def capture_times(data, plan, vdd):
    """Clock-to-register-output delay of the slowest bit of each test, or None if a bit did not take the value."""
    out = {}
    rising = plan["rising"]
    for name, k, edge, cycle, clock, probes in plan["tests"]:
        clock_edge = crossing(data, clock, vdd / 2, rising[cycle] - 1.0, rising[cycle] + 1.0, True)
        if clock_edge is None:
            fail("no clock edge in cycle %d" % cycle)
        # cs_bar and we_bar follow csb and web; the other registers follow their inputs
        worst = 0.0
        for probe in probes:
            t = crossing(data, probe.lower(), vdd / 2, clock_edge, rising[cycle] + 0.45 * (rising[1] - rising[0]),
                         edge == "rise")
            level = value_at(data, probe.lower(), rising[cycle] + 0.45 * (rising[1] - rising[0]))
            if t is None or (level > vdd / 2) != (edge == "rise"):
                worst = None
                break
            worst = max(worst, t - clock_edge)
        out[(name, k, edge)] = worst
    return out


def valid_tests(data, plan, vdd):
    """Whether each test started from the right register state: a failed test leaves its register at the old level,
    and the next cycle's test of the same input then shows no edge, whatever its offset."""
    out = {}
    for name, k, edge, cycle, clock, probes in plan["tests"]:
        before = plan["rising"][cycle] - 0.05
        out[(name, k, edge)] = all((value_at(data, p.lower(), before) > vdd / 2) == (edge == "fall") for p in probes)
    return out


def characterise_setup(macros, args, folder):
    """Setup of every input against the rising clock, by ternary search on the register capture.

    A test passes when every bit of the input's register takes the new value and its clock-to-output delay is
    at most 10 % (and at least 20 ps) longer than with the input at the upper end of --setup-bracket."""
    transitions = parse_list(args.data_transitions)
    clock_transition = float(args.setup_clock_transition)
    keys = {m.name: [(name, k, edge) for name, w, c, p in setup_pins(m) for k in range(len(transitions))
                     for edge in ("rise", "fall")] for m in macros}
    low, high = parse_list(args.setup_bracket)
    runs = []
    for macro in macros:
        for tag, value in (("hi", high), ("lo", low)):
            runs.append((macro, tag, {key: value for key in keys[macro.name]}))
    decks = [setup_deck(m, args, offs, transitions, clock_transition, folder, tag) for m, tag, offs in runs]
    waves = run_all([(d[0], d[1]) for d in decks], args)
    nominal, bracket, points = {}, {}, {}
    for (macro, tag, offs), deck, data in zip(runs, decks, waves):
        result = capture_times(data, deck[2], args.vdd)
        valid = valid_tests(data, deck[2], args.vdd)
        for key, delay in result.items():
            points.setdefault((macro.name, key), []).append((offs[key], valid[key], tag == "hi"))
        for key, delay in result.items():
            if tag == "hi":
                if delay is None:
                    fail("%s %s: the register does not take the input even %g ns before the clock" % (
                        macro.name, key, high))
                nominal[(macro.name, key)] = delay
            elif delay is not None and delay <= max(1.1 * nominal[(macro.name, key)],
                                                    nominal[(macro.name, key)] + 0.02):
                fail("%s %s: the register takes the input even %g ns after the clock" % (macro.name, key, -low))
            bracket[(macro.name, key)] = [low, high]
    rounds = 0
    while max(hi - lo for lo, hi in bracket.values()) > args.setup_resolution:
        rounds += 1
        runs = []
        for macro in macros:
            for third in (1, 2):
                offs = {}
                for key in keys[macro.name]:
                    lo, hi = bracket[(macro.name, key)]
                    offs[key] = lo + third * (hi - lo) / 3
                runs.append((macro, "r%d_%d" % (rounds, third), offs))
        decks = [setup_deck(m, args, offs, transitions, clock_transition, folder, tag) for m, tag, offs in runs]
        waves = run_all([(d[0], d[1]) for d in decks], args)
        passed = {}
        for (macro, tag, offs), deck, data in zip(runs, decks, waves):
            valid = valid_tests(data, deck[2], args.vdd)
            for key, delay in capture_times(data, deck[2], args.vdd).items():
                limit = max(1.1 * nominal[(macro.name, key)], nominal[(macro.name, key)] + 0.02)
                passed[(macro.name, key, tag[-1])] = (delay is not None and delay <= limit, offs[key])
                points[(macro.name, key)].append((offs[key], valid[key], delay is not None and delay <= limit))
        for macro in macros:
            for key in keys[macro.name]:
                ok1, p1 = passed[(macro.name, key, "1")]
                ok2, p2 = passed[(macro.name, key, "2")]
                lo, hi = bracket[(macro.name, key)]
                if ok1:
                    bracket[(macro.name, key)] = [lo, p1]
                    if not ok2:
                        fail("%s %s: passes at %.3f ns but fails at %.3f ns" % (macro.name, key, p1, p2))
                elif ok2:
                    bracket[(macro.name, key)] = [p1, p2]
                else:
                    bracket[(macro.name, key)] = [p2, hi]
        print("setup round %d: widest bracket %.3f ns" % (rounds, max(hi - lo for lo, hi in bracket.values())),
              flush=True)
    # check with real reads: the addresses of a read change at their setup (the larger of both ports and both
    # edges) with the slowest data transition, and the read must still return the right word
    checks = []
    for macro in macros:
        k = len(transitions) - 1
        offset = max(bracket[(macro.name, (name, k, edge))][1] for name in ("addr0", "addr1") for edge in ("rise", "fall"))
        path, end, plan = read_deck(macro, args, clock_transition, [0.01], folder, (offset, transitions[k]))
        checks.append((macro, path, end, plan, offset))
    waves = run_all([(c[1], c[2]) for c in checks], args)
    table = []
    for (macro, path, end, plan, offset), data in zip(checks, waves):
        measure_read(macro, args, data, plan, liberty_thresholds(macro.name))
        print("%s: reads right with the addresses %.3f ns before the clock at %g ns transition" % (
            macro.name, offset, transitions[-1]), flush=True)
        for name in ("addr0", "addr1"):
            table.append([macro.name, "read_check", "clk%s" % name[-1], name, "both", "read_right_at_setup",
                          "%g" % clock_transition, "%g" % transitions[-1], "0.01", "%.4f" % offset, "n/a", "1",
                          os.path.basename(path)])
    # The search above stepped on every test's result, but a test is only evidence if it started from the right
    # register state; the setup written is the smallest offset at which a valid test passed, and the spread is the
    # distance to the largest offset below it at which a valid test failed ("unbounded" if none did).
    for macro in macros:
        for name, k, edge in keys[macro.name]:
            found = points[(macro.name, (name, k, edge))]
            passes = [o for o, valid, ok in found if valid and ok]
            if not passes:
                fail("%s %s %s %g: no valid passing test" % (macro.name, name, edge, transitions[k]))
            setup = min(passes)
            if any(valid and not ok and o > setup for o, valid, ok in found):
                fail("%s %s %s %g: a valid test fails above a valid pass" % (macro.name, name, edge, transitions[k]))
            below = [o for o, valid, ok in found if valid and not ok]
            spread = "%.4f" % (setup - max(below)) if below else "unbounded"
            related = [c for n, w, c, p in setup_pins(macro) if n == name][0]
            table.append([macro.name, "setup_rising", related, name, edge, "setup", "%g" % clock_transition,
                          "%g" % transitions[k], "", "%.4f" % setup, spread,
                          str(sum(1 for o, valid, ok in found if valid)),
                          "setup_%s_%s_*.sp" % (macro.name, args.section)])
    return table


# MAIN

def parse_list(text):
    return [float(x) for x in text.split(",")]


def run_all(decks, args):
    """Runs (path, end) pairs, at most args.jobs at once; returns the waveforms in the same order."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_deck, path, args.cores, end) for path, end in decks]
        return [f.result() for f in futures]


def summarise(rows):
    """The worst (largest) value over bits and cycles of each arc, pin, edge and grid point, and its spread."""
    groups = {}
    for row in rows:
        groups.setdefault(row[:-3], []).append(row[-1])
    return {key: (max(values), max(values) - min(values), len(values)) for key, values in groups.items()}


def write_csv(path, table, args):
    header = ("macro,arc,related_pin,pin,edge,quantity,clock_transition_ns,input_transition_ns,load_pf,value_ns,"
              "spread_ns,samples,deck")
    with open(path + ".tmp", "w") as out:
        out.write("# generated by scripts/sram_characterise.py (section %s, %g V, %g C, %s netlist) with the arguments "
                  "%s; not to be edited\n" % (args.section, args.vdd, args.temp, args.netlist,
                                              " ".join(a for a in sys.argv[1:] if a != args.out and a != "--out")))
        out.write(header + "\n")
        for row in table:
            out.write(",".join(row) + "\n")
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("macros", nargs="+")
    parser.add_argument("--section", required=True, help="section of the combined model library: tt, ss, ...")
    parser.add_argument("--vdd", type=float, required=True)
    parser.add_argument("--temp", type=float, required=True)
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--work", default="/var/cache/gulbene_sram/work")
    parser.add_argument("--jobs", type=int, default=5)
    parser.add_argument("--cores", default="10-14")
    parser.add_argument("--netlist", choices=("reduced", "full"), default="reduced")
    parser.add_argument("--maxstep", type=float, default=0.1, help="largest time step of the transient, ns")
    parser.add_argument("--period", type=float, default=20.0, help="clock period of the decks, ns")
    parser.add_argument("--clock-transitions", default="0.05,0.1,0.25,0.5")
    parser.add_argument("--loads", default="0.002,0.005,0.01,0.025,0.05")
    parser.add_argument("--kit-grid", action="store_true", help="clock transitions and loads of the kit Liberty")
    parser.add_argument("--setup", action="store_true", help="also the setup of the inputs")
    parser.add_argument("--data-transitions", default="0.05,0.6,1.3")
    parser.add_argument("--setup-clock-transition", default="0.25")
    parser.add_argument("--setup-period", type=float, default=7.0, help="clock period of the setup decks, ns")
    parser.add_argument("--setup-resolution", type=float, default=0.02, help="ns")
    parser.add_argument("--setup-bracket", default="-1.2,1.8", help="offsets known to fail and to pass, ns")
    parser.add_argument("--no-read", action="store_true", help="only the setup")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    folder = "%s/%s_%gV_%gC_%s_T%g_step%g" % (args.work, args.section, args.vdd, args.temp, args.netlist,
                                              args.period, args.maxstep)
    os.makedirs(folder, exist_ok=True)
    table = []
    try:
        macros = [Macro(name) for name in args.macros]
        plans = []
        for macro in macros:
            thresholds = liberty_thresholds(macro.name)
            if args.kit_grid:
                transitions, loads = liberty_grid(macro.name)
            else:
                transitions, loads = parse_list(args.clock_transitions), parse_list(args.loads)
            for transition in ([] if args.no_read else transitions):
                path, end, plan = read_deck(macro, args, transition, loads, folder)
                plans.append((macro, thresholds, path, end, plan))
        print("%d read decks" % len(plans), flush=True)
        waves = run_all([(p[2], p[3]) for p in plans], args)
        for (macro, thresholds, path, end, plan), data in zip(plans, waves):
            rows = measure_read(macro, args, data, plan, thresholds)
            for key, (value, spread, count) in sorted(summarise(rows).items()):
                arc, related, pin, edge, quantity, load = key
                table.append([macro.name, arc, related, pin, edge, quantity, "%g" % plan["clock_transition"], "",
                              "%g" % load, "%.4f" % value, "%.4f" % spread, str(count), os.path.basename(path)])
        if args.setup:
            table += characterise_setup(macros, args, folder)
    except Failure as error:
        sys.exit("sram_characterise: " + str(error))
    write_csv(args.out, table, args)
    print("wrote %d rows to %s" % (len(table), args.out))


if __name__ == "__main__":
    main()
