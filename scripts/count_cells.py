"""Count the cells of a flat netlist by kind and threshold voltage."""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def kind(cell):
    if cell.startswith("fakeregfile") or cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def main(path):
    text = open(path).read()
    kinds = collections.Counter()
    vts = collections.Counter()
    for cell, _ in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        group = kind(cell)
        kinds[group] += 1
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if match and group != "physical":
            vts[match.group(1)] += 1
    cells = sum(count for group, count in kinds.items() if group not in ("physical", "macro"))
    logic_cells = cells - kinds["buffer"] - kinds["tie"]
    print(f"cells {cells}")
    print(f"logic_cells {logic_cells}")
    for group in ("flop", "clock_gate", "buffer", "tie", "logic", "macro"):
        print(f"{group} {kinds[group]}")
    total = sum(vts.values()) or 1
    for vt in ("L", "R", "SL"):
        print(f"vt_{vt} {vts[vt]} {100.0 * vts[vt] / total:.1f}%")


if __name__ == "__main__":
    main(sys.argv[1])
