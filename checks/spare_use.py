"""Spare cells that a change has put to use, and the clock of every spare flip-flop."""

import re

import layout

SPARE = re.compile(r"spare_([a-z]+\d*)_(\d+)_([a-z]+\d*)_(\d+)$")
REPEATER = re.compile(r"(BUF|INV|HB)")


class Connections:
    """Every pin on its net, from a DEF or a netlist, with each net's driver and loads."""

    def __init__(self, instances, ports, directions):
        self.instances = instances       # name: (master, {pin: net})
        self.directions = directions     # master: {pin: INPUT or OUTPUT}
        self.drivers = {}
        self.loads = {}
        unknown = sorted({master for master, pins in instances.values() if pins and master not in directions})
        if unknown:
            raise ValueError(f"no pin directions for {', '.join(unknown[:5])}")
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, net) in ports.items():
            if direction == "INPUT":
                self.drivers[net] = ("PIN", port)
            elif direction == "OUTPUT":
                self.loads.setdefault(net, []).append(("PIN", port))

    @classmethod
    def from_def(cls, design, directions):
        instances = {layout.bare(name): (master, {}) for name, (master, _) in design.components.items()}
        ports = {}
        for net, pins in design.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    if pin not in design.ports:
                        raise ValueError(f"net {net} names the unknown port {pin}")
                    ports[pin] = (design.ports[pin], net)
                elif instance in instances:
                    instances[instance][1][pin] = net
                else:
                    raise ValueError(f"net {net} names the unknown instance {instance}")
        return cls(instances, ports, directions)

    @classmethod
    def from_netlist(cls, design, directions):
        instances = {name: (master, {pin: design.find(net) for pin, net in pins.items()})
                     for name, (master, pins) in design.instances.items()}
        ports = {port: (kind.upper(), design.find(port)) for port, kind in design.ports.items()}
        return cls(instances, ports, directions)

    def pins_of(self, master, direction):
        return [pin for pin, kind in self.directions.get(master, {}).items() if kind == direction]

    # Loads of a flop's QN beyond the scan path. An SI pin, a scan_out port, and a buffer,
    # inverter or hold cell whose own loads are all on the path do not count.
    def functional_loads(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.loads.get(net, []):
            if instance == "PIN":
                if not pin.startswith("scan_out["):
                    found.append((instance, pin))
                continue
            master, pins = self.instances[instance]
            if pin == "SI" and "SE" in pins:
                continue
            outputs = self.pins_of(master, "OUTPUT")
            if REPEATER.match(master) and not SPARE.match(instance) and len(outputs) == 1 and outputs[0] in pins:
                if not self.functional_loads(pins[outputs[0]], seen):
                    continue
            found.append((instance, pin))
        return found

    def clock_of(self, instance, pin="CLK"):
        """The clock port whose tree reaches the pin, through buffers, inverters and clock gates."""
        net = self.instances[instance][1].get(pin)
        for _ in range(256):
            driver = self.drivers.get(net) if net is not None else None
            if driver is None:
                return None
            name, driver_pin = driver
            if name == "PIN":
                return driver_pin
            master, pins = self.instances[name]
            inputs = [pin for pin in self.pins_of(master, "INPUT") if pin in pins]
            if master.startswith("ICG"):
                net = pins.get("CLK")
            elif len(inputs) == 1:
                net = pins[inputs[0]]
            else:
                return None
        return None


def read_layout(path, platform):
    """A DEF with its nets, and its connections."""
    design = layout.Def(path, nets=True)
    return design, Connections.from_def(design, layout.platform_lef(platform).directions)


def tie_net(name):
    match = SPARE.match(name)
    return f"spare_{match.group(1)}_{match.group(2)}_tie" if match else None


def is_flop(master):
    return master.startswith("SDF")


# USED SPARES
# A gate is used once an input has left its cluster's tie net or its output drives a load. A
# spare flop has only D on the tie net, and its QN always drives the next SI of its chain, so
# only loads beyond the scan path count for it. A tie cell is used when its net reaches a cell
# other than a spare.
def used_spares(connections):
    used = {}
    for name, (master, pins) in connections.instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        tie = tie_net(name)
        reasons = []
        outputs = connections.pins_of(master, "OUTPUT")
        if master.startswith("TIE"):
            for pin in outputs:
                others = [load for load in connections.loads.get(pins.get(pin), []) if not SPARE.match(load[0])]
                if others:
                    reasons.append(f"{pin} reaches {describe(others)}")
        else:
            tied = ["D"] if is_flop(master) else connections.pins_of(master, "INPUT")
            for pin in tied:
                if pins.get(pin) != tie:
                    reasons.append(f"{pin} on {pins.get(pin) or 'no net'}")
            for pin in outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                if is_flop(master):
                    loads = connections.functional_loads(net)
                else:
                    loads = connections.loads.get(net, [])
                if loads:
                    reasons.append(f"{pin} drives {describe(loads)}")
        if reasons:
            used[name] = ", ".join(reasons)
    return used


def describe(loads):
    instance, pin = loads[0]
    first = f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"
    return first + (f" and {len(loads) - 1} more" if len(loads) > 1 else "")


def flop_roles(connections):
    """Unused spare flip-flops, sorted, and the clock of each spare flip-flop in use."""
    used = used_spares(connections)
    unused = []
    in_use = {}
    for name, (master, _) in sorted(connections.instances.items()):
        if not SPARE.match(name) or not is_flop(master):
            continue
        if name in used:
            in_use[name] = connections.clock_of(name)
        else:
            unused.append(name)
    return unused, in_use


def in_use_summary(in_use, failed, where):
    if not in_use:
        return "no spare flip-flop in use"
    counts = {}
    for clock in in_use.values():
        counts[str(clock)] = counts.get(str(clock), 0) + 1
    clocks = ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items()))
    return f"{len(in_use) - len(failed)} of {len(in_use)} spare flip-flops in use ({clocks}) {where}"
