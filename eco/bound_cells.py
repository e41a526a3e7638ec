"""Cells and flops of two synthesized netlists, and the difference."""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")


def read_modules(path):
    modules = {}
    text = open(path).read()
    for body in re.split(r"^module\s+", text, flags=re.M)[1:]:
        name = body.split(None, 1)[0].split("(")[0]
        body = body[: body.find("endmodule")]
        modules[name.lstrip("\\")] = Counter(
            kind.lstrip("\\") for kind, _ in INSTANCE.findall(body) if kind not in ("module", "input", "output", "wire"))
    return modules


def count(modules, name):
    cells = Counter()
    for kind, number in modules[name].items():
        if kind in modules:
            for leaf, leaf_number in count(modules, kind).items():
                cells[leaf] += number * leaf_number
        else:
            cells[kind] += number
    return cells


def totals(path, top):
    cells = count(read_modules(path), top)
    flops = sum(number for kind, number in cells.items() if FLOP.match(kind))
    return sum(cells.values()), flops


frozen_path, patched_path = sys.argv[1:3]
top = sys.argv[3] if len(sys.argv) > 3 else "woodchuck"
frozen = totals(frozen_path, top)
patched = totals(patched_path, top)
print(f"{'netlist':<10} {'cells':>7} {'flops':>6}")
print(f"{'frozen':<10} {frozen[0]:>7} {frozen[1]:>6}")
print(f"{'patched':<10} {patched[0]:>7} {patched[1]:>6}")
print(f"{'added':<10} {patched[0] - frozen[0]:>+7} {patched[1] - frozen[1]:>+6}")
