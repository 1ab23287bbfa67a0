# ============================================================================
# cell_breakdown.py : placed cells of a routed level by kind
# ============================================================================
#
# Usage: python3 cell_breakdown.py DEF [--log STAGE=LOG ...]
#
# Cells are sorted by the names that the flow's own stages give them; what
# no stage renames is taken as synthesized logic. Fill cells are counted
# apart and left out of the total, as sign-off does. Each log given adds
# the buffers that its stage reports inserting.
import argparse
import re
import sys

KINDS = [
    ("fill", r"^FILLER"),
    ("taps and end caps", r"^(TAP_|TAPCELL|PHY_)"),
    ("clock trunks and tap buffers", r"^(trunk_core|trunk_test|tap_buffer_|select_)"),
    ("clock delay chains and pads", r"^(chain_|fabric_chain_|test_pad_)"),
    ("clock leaf trees", r"^clkbuf_"),
    ("hold buffers", r"^hold\d"),
    ("port buffers", r"^(input\d|output\d|.*_port_buffer$|scan_(in|out)_\d+_buffer$)"),
    ("setup and slew repair", r"^(rebuffer|split|load_slew|max_length|wire\d|max_cap|clone)"),
]


def components(path):
    """(name, master) of every component in a DEF."""
    text = open(path).read()
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = text.find("END COMPONENTS")
    if not start or end < 0:
        sys.exit(f"cell_breakdown: no COMPONENTS in {path}")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start.end():end], re.M):
        yield match.group(1).replace("\\", ""), match.group(2)


def kind_of(name, master):
    if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
        return "blocks and macros"
    for kind, pattern in KINDS:
        if re.search(pattern, name) or (kind in ("fill", "taps and end caps") and re.search(pattern, master)):
            return kind
    return "synthesized logic"


def stage_buffers(path):
    """Hold buffers and other buffers that a stage's log reports."""
    hold = other = 0
    for line in open(path, errors="replace"):
        match = re.search(r"Inserted (\d+) hold buffers", line)
        if match:
            hold += int(match.group(1))
            continue
        match = re.search(r"Inserted (\d+) (?:\S+ )?(?:input |output )?buffers", line)
        if match:
            other += int(match.group(1))
    return hold, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--log", action="append", default=[], help="STAGE=LOG")
    args = parser.parse_args()

    counts = {kind: 0 for kind, _ in KINDS}
    counts["blocks and macros"] = 0
    counts["synthesized logic"] = 0
    for name, master in components(args.def_file):
        counts[kind_of(name, master)] += 1

    placed = sum(count for kind, count in counts.items() if kind != "fill")
    cells = placed - counts["taps and end caps"] - counts["blocks and macros"]
    print(f"{'Kind':36s} {'Cells':>8s}")
    for kind, count in counts.items():
        if kind != "fill":
            print(f"{kind:36s} {count:8d}")
    print(f"{'placed, without fill':36s} {placed:8d}")
    print(f"{'standard cells, without taps':36s} {cells:8d}")
    print(f"{'fill':36s} {counts['fill']:8d}")

    if args.log:
        print()
        print(f"{'Stage':36s} {'Hold':>8s} {'Other':>8s}")
        for item in args.log:
            stage, path = item.split("=", 1)
            hold, other = stage_buffers(path)
            print(f"{stage:36s} {hold:8d} {other:8d}")


if __name__ == "__main__":
    main()
