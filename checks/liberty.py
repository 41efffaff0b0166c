"""Cell functions and pin directions read from Liberty files."""

import gzip
import json
import os
import re

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
QUOTED = re.compile(r'"[^"]*"')

# Groups below a cell that say what it does; timing and power tables are skipped.
KEPT = {"pin", "ff", "latch", "statetable"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_library(path):
    cells = {}
    stack = []
    with open_text(path) as stream:
        for line in stream:
            bare = QUOTED.sub('""', line)
            match = GROUP.match(line) if "{" in bare else None
            if match:
                kind, name = match.group(1), match.group(2).strip()
                parent = stack[-1][1] if stack else None
                target = None
                if kind == "cell" and len(stack) == 1:
                    target = {"pins": {}, "ff": [], "latch": [], "statetable": None, "icg": None}
                    cells[name] = target
                elif len(stack) == 2 and parent is not None and kind in KEPT:
                    if kind == "pin":
                        target = parent["pins"].setdefault(name, {})
                    elif kind == "statetable":
                        target = {"inputs": name}
                        parent["statetable"] = target
                    else:
                        target = {"vars": [part.strip() for part in name.split(",")]}
                        parent[kind].append(target)
                stack.append((kind, target))
                tail = bare[bare.index("{") + 1:]
                for _ in range(tail.count("{")):
                    stack.append(("inner", None))
                closes = tail.count("}")
            else:
                if stack and stack[-1][1] is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if stack[-1][0] == "cell":
                            if key == "clock_gating_integrated_cell":
                                stack[-1][1]["icg"] = value
                        else:
                            stack[-1][1][key] = value
                for _ in range(bare.count("{")):
                    stack.append(("inner", None))
                closes = bare.count("}")
            for _ in range(closes):
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                stack.pop()
    if stack:
        raise ValueError(f"{path}: unterminated group {stack[-1][0]}")
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def read_libraries(paths, cache=None):
    """Cells of every file, the first file winning; cached as JSON when a path is given."""
    if cache and os.path.exists(cache):
        with open(cache) as stream:
            stored = json.load(stream)
        if stored.get("paths") == list(paths):
            return stored["cells"]
    cells = {}
    for path in paths:
        for name, cell in read_library(path).items():
            cells.setdefault(name, cell)
    if cache:
        os.makedirs(os.path.dirname(cache) or ".", exist_ok=True)
        with open(cache, "w") as stream:
            json.dump({"paths": list(paths), "cells": cells}, stream)
    return cells


def output_pins(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]


def input_pins(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]


# LIBERTY EXPRESSIONS
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def to_verilog(expression):
    """Liberty boolean function to a Verilog expression; juxtaposition is AND."""
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {expression!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = token not in {"*", "&", "+", "|", "^", ")", "'"}
        if operand_start and previous_operand:
            out.append("&")
        if token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token == "'":
            # Postfix NOT applies to the operand just closed.
            if out and out[-1] == ")":
                depth = 0
                for index in range(len(out) - 1, -1, -1):
                    depth += out[index] == ")"
                    depth -= out[index] == "("
                    if depth == 0:
                        out.insert(index, "~")
                        break
            else:
                out.insert(len(out) - 1, "~")
        elif token in {"0", "1"}:
            out.append("1'b" + token)
        else:
            out.append(token)
        previous_operand = token not in {"*", "&", "+", "|", "^", "(", "!"}
    return " ".join(out)
