"""Components, rows and sizes read from DEF and LEF files."""

import os
import re

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

PLATFORM_LEFS = ["asap7_tech_1x_201209", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a", "asap7sc7p5t_28_R_1x_220121a",
                 "fakeram7_256x256", "fakeram7_64x256"]


class Def:
    def __init__(self, path, nets=False):
        if not os.path.isfile(path):
            raise FileNotFoundError(f"missing input {path}")
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}           # port: direction
        self.nets = {}            # net: [(instance or PIN, pin)]
        self.net_use = {}
        self.current = None
        self.open = False
        section = None
        pending = []
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                if section in ("pins", "nets"):
                    section = self.read_connectivity(section, text)
                    continue
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                        if len(numbers) != 4:
                            raise ValueError(f"{path}: die area is not a rectangle: {text}")
                        self.die = numbers
                    elif text.startswith("ROW "):
                        fields = text.split()
                        x, y = int(fields[3]), int(fields[4])
                        count_x, count_y = int(fields[7]), int(fields[9])
                        step_x, step_y = int(fields[11]), int(fields[12])
                        self.rows.append((fields[2], x, y, count_x, count_y, step_x, step_y))
                    elif text.startswith("COMPONENTS "):
                        section = "components"
                    elif nets and text.startswith("PINS "):
                        section = "pins"
                    elif nets and text.startswith("NETS "):
                        section = "nets"
                    continue
                if text.startswith("END COMPONENTS"):
                    section = None
                    if pending:
                        raise ValueError(f"{path}: component without its ';'")
                    continue
                pending.append(text)
                if text.endswith(";"):
                    statement = " ".join(pending)[:-1].strip()
                    pending = []
                    match = COMPONENT.match(statement)
                    if not match:
                        raise ValueError(f"{path}: cannot read component: {statement[:120]}")
                    name, master, rest = match.groups()
                    placement = PLACEMENT.search(rest)
                    location = None
                    if placement:
                        location = (int(placement.group(2)), int(placement.group(3)), placement.group(4))
                    self.components[name] = (master, location)
        if self.units is None or self.die is None:
            raise ValueError(f"{path}: no units or die area")
        if section is not None:
            raise ValueError(f"{path}: {section.upper()} section not closed")
        if nets and not self.nets:
            raise ValueError(f"{path}: no NETS section")

    # PINS AND NETS
    # A net's pins come before its first '+'; the routing after it is skipped.
    def read_connectivity(self, section, text):
        if text == f"END {section.upper()}":
            return None
        if text.startswith("- "):
            name, _, text = text[2:].partition(" ")
            self.current = bare(name)
            self.open = True
            if section == "nets":
                self.nets[self.current] = []
        if section == "pins":
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
            if direction:
                self.ports[self.current] = direction.group(1)
            return section
        if self.open:
            body, plus, _ = text.partition("+")
            if plus or body.endswith(";"):
                self.open = False
            self.nets[self.current].extend((bare(instance), pin) for instance, pin in
                                           CONNECTION.findall(body.rstrip(";")))
        if "+ USE " in text:
            self.net_use[self.current] = text.split("+ USE ", 1)[1].split()[0]
        return section


def read_sizes(paths):
    """Width and height in um of every macro and site of the LEF files."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"missing input {path}")
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 2 and fields[0] in ("MACRO", "SITE"):
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
                elif macro and fields[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_directions(paths):
    """Direction of every signal pin of the LEF files' macros."""
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"missing input {path}")
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 2 and fields[0] == "MACRO":
                    macro = directions.setdefault(fields[1], {})
                elif macro is not None and len(fields) == 2 and fields[0] == "PIN":
                    pin = fields[1]
                elif pin and len(fields) >= 2 and fields[0] == "DIRECTION":
                    macro[pin] = fields[1].rstrip(";")
                elif pin and fields[:2] == ["END", pin]:
                    pin = None
    return directions


def platform_directions(platform):
    return read_directions([os.path.join(platform, "lef", name + ".lef") for name in PLATFORM_LEFS[1:]])


def platform_sizes(platform):
    return read_sizes([os.path.join(platform, "lef", name + ".lef") for name in PLATFORM_LEFS])


def bare(name):
    return name.replace("\\", "")
