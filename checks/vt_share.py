#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

NAME = "vt_share"
ROOT = Path(__file__).resolve().parent.parent
LIMIT = 28.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of one level")
    parser.add_argument("--level", choices=["bge_tile", "bge_engine"], default="bge_tile")
    parser.add_argument("--netlist", help="the level's netlist (default build/LEVEL/final.v)")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist) if arguments.netlist else ROOT / f"build/{arguments.level}/final.v"
    if not netlist.exists() or netlist.stat().st_size == 0:
        return f"{netlist} is missing or empty"
    text = netlist.read_text()
    if f"module {arguments.level}" not in text:
        return f"{netlist} holds no module {arguments.level}"

    # Fill, taps and decaps carry no logic. Macros (the tiles, the memories) are counted at their own level.
    flavours, excluded = Counter(), Counter()
    for master, _ in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        found = re.fullmatch(r"(\w+?)_ASAP7_75t_([A-Z]+)", master)
        if not found:
            excluded[master] += 1
        elif found.group(1).startswith(PHYSICAL):
            excluded[found.group(1).rstrip("x0123456789p")] += 1
        else:
            flavours[FLAVOURS.get(found.group(2), found.group(2))] += 1
    total = sum(flavours.values())
    if total == 0:
        return f"{netlist} holds no standard cell"

    print(f"{arguments.level}: {total} standard cells in {netlist}")
    for flavour in sorted(flavours):
        print(f"  {flavour:6} {flavours[flavour]:7}  {100.0 * flavours[flavour] / total:5.1f}%")
    for master, count in sorted(excluded.items()):
        print(f"  not counted: {count} x {master}")
    share = 100.0 * flavours["SLVT"] / total
    if share > LIMIT:
        return f"SLVT is {share:.1f}% of the cells of {arguments.level}, above {LIMIT:.0f}%"
    return None


if __name__ == "__main__":
    try:
        problem = main()
    except Exception as error:
        problem = f"{type(error).__name__}: {error}"
    if problem:
        print(f"FAIL {NAME}: {problem}")
        sys.exit(1)
    print(f"PASS {NAME}")
