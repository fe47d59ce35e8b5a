import argparse
import os
import re
import sys
import traceback

SLVT_LIMIT = 0.25
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

parser = argparse.ArgumentParser(description="SLVT cells as a share of the standard cells of a layout")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()


def main():
    for path in [args.layout] + args.lef:
        if not os.path.isfile(path):
            print(f"slvt share: {path} is missing")
            return False

    from openroad import Design, Tech

    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.layout)
    block = design.getBlock()

    # every component of the DEF must have been read
    declared = None
    with open(args.layout) as layout:
        for line in layout:
            match = re.match(r"^COMPONENTS (\d+) ;", line)
            if match:
                declared = int(match[1])
                break
    read = len(block.getInsts())
    if declared != read:
        print(f"slvt share: {args.layout} declares {declared} components, {read} were read")
        return False

    # taps, fill and decap cells are left out of both counts
    counts = {}
    areas = {}
    physical = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() in PHYSICAL_ONLY:
            physical += 1
            continue
        name = master.getName()
        flavour = name.rsplit("_", 1)[-1] if "_ASAP7_75t_" in name else "other"
        counts[flavour] = counts.get(flavour, 0) + 1
        areas[flavour] = areas.get(flavour, 0) + master.getWidth() * master.getHeight()

    total = sum(counts.values())
    if total == 0:
        print(f"slvt share: {args.layout} has no standard cells")
        return False
    unknown = counts.get("other", 0)
    if unknown:
        print(f"slvt share: {unknown} standard cells of no known threshold flavour")
    total_area = sum(areas.values())
    for flavour, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("other", "other")):
        if flavour in counts:
            print(f"      {label:5s} {counts[flavour]:7d} cells {counts[flavour] / total:6.1%}, "
                  f"area {areas[flavour] / total_area:6.1%}")
    share = counts.get("SL", 0) / total
    passed = share <= SLVT_LIMIT and not unknown
    print(f"{'PASS' if passed else 'FAIL'}  SLVT {counts.get('SL', 0)} of {total} standard cells = {share:.1%} "
          f"(limit {SLVT_LIMIT:.0%}; {physical} tap, fill and decap cells aside)")
    return passed


try:
    passed = main()
except Exception:
    traceback.print_exc()
    passed = False
print(f"SLVT_SHARE {'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
