"""DEF sections as text"""

import re

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def escape(name):
    """Write a netlist name as DEF writes it."""
    return re.sub(r"([\[\]])", r"\\\1", name)


class Def:
    """A DEF file split into its lines, with the components and nets indexed."""

    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.section = {}
        for number, line in enumerate(self.lines):
            heading = re.match(r"^(COMPONENTS|SPECIALNETS|NETS|PINS) (\d+) ;", line)
            if heading:
                self.section[heading.group(1)] = [number, None]
            closing = re.match(r"^END (COMPONENTS|SPECIALNETS|NETS|PINS)$", line)
            if closing:
                self.section[closing.group(1)][1] = number
        for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
            if name not in self.section or self.section[name][1] is None:
                raise SystemExit(f"DEF {path} has no whole {name} section")

        # components and their places
        self.components = {}
        start, end = self.section["COMPONENTS"]
        for line in self.lines[start + 1:end]:
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, int(x), int(y), orient)

        # net entries, each from its dash to its semicolon
        self.nets = []
        start, end = self.section["NETS"]
        entry = None
        for line in self.lines[start + 1:end]:
            if entry is None:
                if not line.strip():
                    continue
                entry = [line]
            else:
                entry.append(line)
            if line.rstrip().endswith(";"):
                self.nets.append(NetEntry(entry))
                entry = None
        if entry is not None:
            raise SystemExit(f"DEF {path}: the last net has no end")
        self.net_index = {net.name: index for index, net in enumerate(self.nets)}

    def write(self, path, nets=None, special_extra=None):
        """Write the DEF with the nets given (all as they are by default) and more special nets."""
        nets = self.nets if nets is None else nets
        start, end = self.section["NETS"]
        special_start, special_end = self.section["SPECIALNETS"]
        special_extra = special_extra or []
        with open(path, "w") as out:
            for number, line in enumerate(self.lines):
                if number == special_start:
                    count = int(line.split()[1]) + len(special_extra)
                    out.write(f"SPECIALNETS {count} ;\n")
                elif number == special_end:
                    for text in special_extra:
                        out.write(text + "\n")
                    out.write(line + "\n")
                elif number == start:
                    out.write(f"NETS {len(nets)} ;\n")
                    for net in nets:
                        out.write("\n".join(net.lines) + "\n")
                elif start < number <= end - 1:
                    continue
                elif number == len(self.lines) - 1 and line == "":
                    continue
                else:
                    out.write(line + "\n")


class NetEntry:
    """One net of the NETS section: name, connections, attributes and wiring as text."""

    def __init__(self, lines):
        self.lines = lines
        text = " ".join(line.strip() for line in lines)
        match = re.match(r"- (\S+)(.*)$", text)
        self.name = match.group(1)
        rest = match.group(2).rstrip(";").strip()
        plus = rest.find("+ ")
        head = rest if plus < 0 else rest[:plus]
        self.attributes = "" if plus < 0 else rest[plus:]
        self.connections = [(inst, pin) for inst, pin in CONNECTION.findall(head)]

    @property
    def routed(self):
        return "+ ROUTED" in self.attributes or "+ FIXED" in self.attributes or "+ COVER" in self.attributes

    def use(self):
        match = re.search(r"\+ USE (\w+)", self.attributes)
        return match.group(1) if match else "SIGNAL"

    @staticmethod
    def unrouted(name, connections, use="SIGNAL"):
        """A net with its connections and no wire."""
        lines = [f"    - {name}"]
        for index in range(0, len(connections), 6):
            lines.append("      " + " ".join(f"( {inst} {pin} )" for inst, pin in connections[index:index + 6]))
        lines.append(f"      + USE {use} ;")
        return NetEntry(lines)
