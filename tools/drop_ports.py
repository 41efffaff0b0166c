"""Copy a flat netlist with the named output ports turned into plain wires."""
import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()
for name in names:
    text, declared = re.subn(rf"\boutput\s+(\[[^\]]+\]\s*)?{re.escape(name)}\s*;", rf"wire \1{name};", text)
    if not declared:
        sys.exit(f"drop_ports: no output {name}")
    head = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    ports = [port.strip() for port in head[1].split(",") if port.strip() != name]
    text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
sys.stdout.write(text)
