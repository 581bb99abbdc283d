"""Flat netlist reader"""

import os
import re
import subprocess
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=\#])
""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
SPARE_PREFIX = "spare_"
SPARE_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+\\?(" + SPARE_PREFIX + r"\S+)\s*\(", re.MULTILINE)
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DLL|DHL|ICG)")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    """One module of a structural netlist, every pin connection split into bits."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def net(self, bit):
        """Return the net a bit ends on after assigns."""
        seen = 0
        while bit in self.aliases and seen < 64:
            bit = self.aliases[bit]
            seen += 1
        return bit


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Parser:

    def __init__(self, text):
        self.stream = list(tokens(COMMENTS.sub(" ", text)))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.stream[position] if position < len(self.stream) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("netlist ends early")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r} near token {self.index}")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def bits_of(self, netlist, name, high=None, low=None):
        if high is None:
            width = netlist.widths.get(name)
            if width is None:
                return [name]
            high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, netlist):
        """Return the bits of one connection, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take()[1])
                    self.take("]")
                    return self.bits_of(netlist, value, high, low)
                self.take("]")
                return [f"{value}[{high}]"]
            return self.bits_of(netlist, value)
        if value == ")":
            return []
        raise NetlistError(f"cannot read connection {value!r} near token {self.index}")

    def module(self):
        self.take("module")
        netlist = Netlist(self.take()[1])
        self.skip_statement()
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return netlist
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.take()
                width = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if width is not None:
                        netlist.widths[name] = width
                    if value in ("input", "output", "inout"):
                        netlist.ports[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.expression(netlist)
                self.take("=")
                right = self.expression(netlist)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
            elif kind in ("name", "escaped"):
                master = self.take()[1]
                if self.peek()[1] == "#":
                    self.take()
                    self.take("(")
                    depth = 1
                    while depth:
                        mark = self.take()[1]
                        depth += {"(": 1, ")": -1}.get(mark, 0)
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression(netlist)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                netlist.instances.append(Instance(name, master, pins))
            else:
                raise NetlistError(f"cannot read statement at {value!r} near token {self.index}")


def constant_bits(text):
    if "'" not in text:
        return [f"const:{text}"]
    size, value = text.split("'", 1)
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits.rjust(width, "0")[-width:]
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits).rjust(width, "0")[-width:]
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b").rjust(width, "0")[-width:]
    return [f"const:{bit}" for bit in bits]


def read_netlist(path, top=None):
    """Return the named module of a netlist file, or its last module."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"no netlist {path}")
    parser = Parser(path.read_text())
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] != "module":
            raise NetlistError(f"expected a module, found {parser.peek()[1]!r}")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    if top is None:
        return list(modules.values())[-1]
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    return modules[top]


def read_def_components(path):
    """Return (name, master) for every component of a DEF file."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"no DEF {path}")
    components = []
    inside = False
    expected = None
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                expected = int(words[1])
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                components.append((words[1].replace("\\", ""), words[2]))
    if expected is None:
        raise NetlistError(f"{path} has no COMPONENTS section")
    if len(components) != expected:
        raise NetlistError(f"{path} declares {expected} components and lists {len(components)}")
    return components


def read_lef_masters(paths):
    """Return {master: (class, {pin: direction})} from LEF files."""
    masters = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"no LEF {path}")
        master = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = ["", {}]
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[master][0] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[master][1][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return {name: (kind, pins) for name, (kind, pins) in masters.items()}


def kit_lefs(flow_home, memories=("fakeregfile_128x64", "fakeram7_64x256")):
    lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
    paths = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += [lef_dir / f"{memory}.lef" for memory in memories]
    return paths


def latest_def(layout):
    """The DEF of the last layout stage that exists."""
    for stage in ("final", "route", "cts", "place"):
        path = Path(layout) / f"{stage}.def"
        if path.is_file():
            return path
    raise NetlistError(f"no layout DEF in {layout}")


def write_netlist(def_file, out, flow_home, log=print):
    """Write the netlist of a layout DEF with OpenROAD, unless a newer one exists."""
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
    lefs = [lef_dir / "asap7_tech_1x_201209.lef"] + kit_lefs(flow_home)
    environment = dict(os.environ, NETLIST_LEFS=" ".join(str(lef) for lef in lefs), NETLIST_DEF=str(def_file),
                       NETLIST_OUT=str(out))
    if out.is_file() and out.stat().st_mtime > Path(def_file).stat().st_mtime:
        log(f"reusing {out}, newer than {def_file}")
        return out
    log(f"writing the netlist of {def_file}")
    script = Path(__file__).resolve().parent / "write_netlist.tcl"
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                            env=environment, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not out.is_file():
        raise NetlistError(f"the netlist was not written: {result.stdout[-400:]}{result.stderr[-400:]}")
    return out


def spare_note(cells):
    """Count, thresholds and flops of the spare cells among (name, master) pairs, as one phrase."""
    masters = Counter(master for name, master in cells if name.startswith(SPARE_PREFIX))
    if not masters:
        return "none"
    flavours = Counter()
    for master, count in masters.items():
        match = FLAVOUR.search(master)
        flavours[{"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else "other"] += count
    flops = sum(count for master, count in masters.items() if SEQUENTIAL.match(master))
    return (f"{sum(masters.values())} ("
            + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
            + f"), {flops or 'no'} flops, latches or clock gates among them")


def verilog_spares(path):
    """(name, master) of the spare cells of a netlist file, found by their names alone."""
    return [(name, master) for master, name in SPARE_INSTANCE.findall(Path(path).read_text())]
