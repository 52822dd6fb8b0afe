import re
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def plain(name):
    """A name without the escapes of Verilog or DEF."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def escaped(name):
    """A name as Verilog writes it."""
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else f"\\{name} "


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = plain(name)
        self.pins = {pin: plain(net) for pin, net in pins}
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path=None, text=None):
        if text is None:
            with open(path) as source:
                text = source.read()
        self.text = text
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            instance = Instance(cell, name, PIN.findall(body), match.start(), match.end())
            self.instances[instance.name] = instance
            for pin, net in instance.pins.items():
                if pin in ("Q", "Q_N", "X", "Y", "GCLK"):
                    self.drivers[net] = (instance, pin)
                elif net:
                    self.loads[net].append((instance, pin))

    def chain(self, first):
        """The flops of a scan chain from its first flop, through the buffers and inverters between them."""
        flops = [self.instances[first]]
        while True:
            nets = [flops[-1].pins["Q"]]
            following = None
            while nets and following is None:
                net = nets.pop()
                for instance, pin in self.loads[net]:
                    if pin == "SCD":
                        following = instance
                    elif re.match(r"sky130_fd_sc_hd__(clk)?buf_", instance.cell):
                        nets.append(instance.pins["X"])
                    elif re.match(r"sky130_fd_sc_hd__(clk)?inv_", instance.cell):
                        nets.append(instance.pins["Y"])
            if following is None:
                return flops
            flops.append(following)

    def connect(self, instance, pins):
        """Returns the text with pins of one instance moved to other nets."""
        body = self.text[instance.start:instance.end]
        for pin, net in pins.items():
            pattern = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)" % pin)
            if len(pattern.findall(body)) != 1:
                raise SystemExit(f"{instance.name} has no single pin {pin}")
            body = pattern.sub(lambda match: f".{pin}({net})", body)
        return self.text[:instance.start] + body + self.text[instance.end:]
