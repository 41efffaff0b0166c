"""Components, rows, nets, sizes and pin directions read from DEF and LEF files."""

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
        section = None
        pending = []
        with open(path) as stream:
            for line in stream:
                text = line.strip()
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
                        self.read_connectivity("pins", stream, path)
                    elif nets and text.startswith("NETS "):
                        self.read_connectivity("nets", stream, path)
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
    # Each section is read on from the caller's stream up to its END line. A net's pins come
    # before its first '+'; the routing after it is skipped.
    def read_connectivity(self, section, stream, path):
        name = None
        open_pins = False
        for line in stream:
            text = line.strip()
            if text == f"END {section.upper()}":
                return
            if text.startswith("- "):
                name, _, text = text[2:].partition(" ")
                name = bare(name)
                open_pins = True
                if section == "nets":
                    self.nets[name] = []
            if section == "pins":
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                if direction:
                    self.ports[name] = direction.group(1)
                continue
            if open_pins:
                body, plus, _ = text.partition("+")
                if plus or body.endswith(";"):
                    open_pins = False
                self.nets[name].extend((bare(instance), pin) for instance, pin in CONNECTION.findall(body.rstrip(";")))
            if "+ USE " in text:
                self.net_use[name] = text.split("+ USE ", 1)[1].split()[0]
        raise ValueError(f"{path}: {section.upper()} section not closed")


class Lef:
    """Width and height in um of every macro and site, and the direction of every signal pin of the macros."""

    def __init__(self, paths):
        self.sizes = {}
        self.directions = {}      # macro: {pin: direction}
        for path in paths:
            if not os.path.isfile(path):
                raise FileNotFoundError(f"missing input {path}")
            name = None
            pins = None
            pin = None
            with open(path) as stream:
                for line in stream:
                    fields = line.split()
                    if len(fields) == 2 and fields[0] in ("MACRO", "SITE"):
                        name = fields[1]
                        if fields[0] == "MACRO":
                            pins = self.directions.setdefault(name, {})
                    elif pins is not None and len(fields) == 2 and fields[0] == "PIN":
                        pin = fields[1]
                    elif pin and len(fields) >= 2 and fields[0] == "DIRECTION":
                        pins[pin] = fields[1].rstrip(";")
                    elif pin and fields[:2] == ["END", pin]:
                        pin = None
                    elif name and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                        self.sizes[name] = (float(fields[1]), float(fields[3].rstrip(";")))
                    elif name and fields[:2] == ["END", name]:
                        name = None


def platform_lef(platform):
    return Lef([os.path.join(platform, "lef", name + ".lef") for name in PLATFORM_LEFS])


def bare(name):
    return name.replace("\\", "")
