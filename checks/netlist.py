"""A flat structural Verilog netlist as written by OpenROAD's write_verilog."""

import re

PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(),{}]+)\s*\)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$", re.S)


def bare(name):
    return name.strip().lstrip("\\").replace("\\", "")


class Netlist:
    def __init__(self, path, top):
        with open(path) as stream:
            text = stream.read()
        match = re.search(r"^module\s+" + re.escape(top) + r"\b.*?^endmodule", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path}: no module {top}")
        body = match.group(0)
        body = body[body.index(";") + 1:body.rindex("endmodule")]

        self.ports = {}
        self.instances = {}
        aliases = []
        for statement in self.statements(body):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind = declaration.group(1)
                if kind == "wire":
                    continue
                names = [bare(name) for name in declaration.group(5).split(",")]
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                    else:
                        self.ports[name] = kind
                continue
            assign = ASSIGN.match(statement)
            if assign:
                aliases.append((bare(assign.group(1)), bare(assign.group(2))))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError(f"{path}: cannot read statement: {statement.strip()[:120]}")
            master, name, connections = instance.groups()
            pins = {pin: bare(net) for pin, net in PIN.findall(connections)}
            self.instances[bare(name)] = (bare(master), pins)

        self.parent = {}
        for left, right in aliases:
            self.join(left, right)

    @staticmethod
    def statements(body):
        # Escaped names end at white space and may hold any other character.
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if char == ";":
                yield "".join(current)
                current = []
            else:
                current.append(char)
            index += 1
        if "".join(current).strip():
            raise ValueError("netlist ends inside a statement")

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right
