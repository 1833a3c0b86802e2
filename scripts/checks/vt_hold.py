# Threshold-voltage mix and hold-buffer area of each level

import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import Tally

SLVT_LIMIT = 0.25
HOLD_LIMIT = 0.08
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def counted(master):
    """A logic cell: not a macro or partition, not fill, decap or a tap."""
    if master.isBlock() or master.getType() in PHYSICAL_TYPES:
        return False
    return PHYSICAL_NAMES.match(master.getName()) is None


def measure(level, path, hold_pattern, tally):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        tally.check(False, f"{level}: a design in {path}")
        return
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"vt_hold: {level} from {path}", flush=True)

    # Sort the logic cells by flavour and pick out the hold buffers
    cells = 0
    area = 0.0
    flavours = {"SL": [0, 0.0], "L": [0, 0.0], "R": [0, 0.0]}
    unknown = []
    hold_count = 0
    hold_area = 0.0
    hold_masters = {}
    left_out = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not counted(master):
            kind = "macro or partition" if master.isBlock() else master.getType()
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        size = master.getWidth() * master.getHeight() / dbu / dbu
        cells += 1
        area += size
        match = FLAVOUR.search(master.getName())
        if match:
            flavours[match.group(1)][0] += 1
            flavours[match.group(1)][1] += size
        else:
            unknown.append(master.getName())
        if hold_pattern.match(inst.getName()):
            hold_count += 1
            hold_area += size
            hold_masters[master.getName()] = hold_masters.get(master.getName(), 0) + 1

    print(f"info  {level}: {cells} logic cells, {area:.1f} um2; left out: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())), flush=True)
    for flavour, (count, size) in flavours.items():
        print(f"info  {level}: {flavour:<2} {count:6d} cells {100.0 * count / max(cells, 1):5.1f}%"
              f"  {size:8.1f} um2 {100.0 * size / max(area, 1e-9):5.1f}%", flush=True)
    tally.check(cells > 0 and not unknown,
                f"{level}: every logic cell has a known flavour ({len(unknown)} without"
                f"{': ' + unknown[0] if unknown else ''})")

    share = flavours["SL"][0] / max(cells, 1)
    tally.check(cells > 0 and share <= SLVT_LIMIT,
                f"{level}: SLVT {flavours['SL'][0]} of {cells} cells, {share:.1%} (limit {SLVT_LIMIT:.0%})")

    if hold_count == 0:
        print(f"info  {level}: no instance matches {hold_pattern.pattern}", flush=True)
    masters = ", ".join(f"{count} {name}" for name, count in sorted(hold_masters.items()))
    hold_share = hold_area / max(area, 1e-9)
    tally.check(cells > 0 and hold_share < HOLD_LIMIT,
                f"{level}: hold buffers {hold_count} ({masters or 'none'}), {hold_area:.1f} um2,"
                f" {hold_share:.2%} of cell area (limit under {HOLD_LIMIT:.0%})")


def main():
    parser = argparse.ArgumentParser(description="SLVT share and hold-buffer area per level.")
    parser.add_argument("databases", nargs="+", metavar="LEVEL=ODB")
    parser.add_argument("--hold-pattern", default=r"^(hold_?\d+|eco_hold_\S+)$",
                        help="instance names of the hold buffers: repair_timing names them hold<N>, and the"
                             " post-route repair eco_hold_<N> (first round) or eco_hold_r2_<N> (second)")
    args = parser.parse_args()

    tally = Tally()
    hold_pattern = re.compile(args.hold_pattern)
    for pair in args.databases:
        level, _, path = pair.partition("=")
        if not Path(path).is_file():
            tally.check(False, f"{level}: database {path} present")
            continue
        measure(level, Path(path), hold_pattern, tally)

    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
