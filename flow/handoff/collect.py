#!/usr/bin/env python3
"""Hand-off copies of a final layout"""

import argparse
import pathlib
import shutil
import sys

CORNERS = ("slow", "typical", "fast")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--final", required=True, help="final stage folder with 6_final.odb, .gds, .spef and .v")
    parser.add_argument("--views", help="the partition's LEF and Liberty views, copied as they are")
    parser.add_argument("--built-on", help="final database of the level that was closed on those views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    final = pathlib.Path(args.final)
    out = pathlib.Path(args.out)
    level = args.level

    # Name each copy and its source
    copies = {f"{level}.gds": final / "6_final.gds", f"{level}.v": final / "6_final.v"}
    # The kit has one set of extraction rules, so every corner gets the same extraction.
    for corner in CORNERS:
        copies[f"{level}_{corner}.spef"] = final / "6_final.spef"
    if args.views:
        views = pathlib.Path(args.views)
        copies[f"{level}.lef"] = views / f"{level}.lef"
        for corner in CORNERS:
            copies[f"{level}_{corner}.lib"] = views / f"{level}_{corner}.lib"

    # Refuse missing sources
    database = final / "6_final.odb"
    missing = [str(source) for source in [database, *copies.values()] if not source.is_file()]
    if missing:
        sys.exit("collect: missing " + ", ".join(missing))

    # Refuse views that are older than the layout they model, or newer than the layout built on them
    if args.views:
        stale = [name for name in copies if name.endswith((".lef", ".lib"))
                 and copies[name].stat().st_mtime < database.stat().st_mtime]
        if stale:
            sys.exit(f"collect: {', '.join(stale)} in {args.views} older than {database}; write the views again")
        if args.built_on:
            built_on = pathlib.Path(args.built_on)
            if not built_on.is_file():
                sys.exit(f"collect: missing {built_on}")
            later = [name for name in copies if name.endswith((".lef", ".lib"))
                     and copies[name].stat().st_mtime > built_on.stat().st_mtime]
            if later:
                sys.exit(f"collect: {', '.join(later)} in {args.views} newer than {built_on}, "
                         "so that layout was not closed on them")

    out.mkdir(parents=True, exist_ok=True)
    for name, source in copies.items():
        print(f"collect: {name} from {source}", flush=True)
        shutil.copyfile(source, out / name)


if __name__ == "__main__":
    main()
