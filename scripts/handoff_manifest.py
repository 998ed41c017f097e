#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

CORNERS = {"slow": "slow (SS)", "typical": "typical (TT)", "fast": "fast (FF)"}
EMPTY_CELL = re.compile(r"LEF Cell '(\S+)' ignored\. Matches GDS_ALLOW_EMPTY")
MERGED_GDS = re.compile(r"^\t(\S+\.gds)$", re.M)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    path = Path(os.path.abspath(path))
    root = Path(os.path.abspath(Path.cwd()))
    return str(path.relative_to(root)) if path.is_relative_to(root) else str(path)


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    clean = subprocess.run(["git", "diff", "--quiet", "HEAD"]).returncode == 0
    return head.stdout.strip() + ("" if clean else " with uncommitted changes")


def written(path):
    return datetime.fromtimestamp(Path(path).stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


# the view and the corner or mode, from the file's name
def describe(level, name):
    rest = name[len(level):]
    if rest == ".gds":
        return "layout (GDS)", ""
    if rest == ".lef":
        return "abstract (LEF)", ""
    if rest == "_lvs.v":
        return "netlist for LVS, physical cells and supply pins kept", ""
    if rest == ".v":
        return "netlist for simulation, no physical cells", ""
    stem, _, extension = rest.lstrip("_").rpartition(".")
    if extension == "lib" and stem in CORNERS:
        return "timing model (Liberty)", CORNERS[stem]
    if extension == "spef" and stem in CORNERS:
        return "parasitics (SPEF)", CORNERS[stem]
    if extension == "sdc" and stem:
        return "constraints (SDC)", f"{stem} mode"
    sys.exit(f"handoff_manifest: {level}/{name} is no hand-off view")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DATABASE", "MERGE_LOG", "PARASITICS"))
    arguments = parser.parse_args()
    handoff = Path(arguments.handoff)

    lines = [
        "Hand-off views",
        "==============",
        "",
        f"Written by scripts/handoff_manifest.py (make handoff) on "
        f"{datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M UTC')} from commit {commit()}.",
        "",
        "Each level's views are made from its routed database below. The Liberty models and the LEF "
        "abstracts are written from that database and its 6_final.spef, each Liberty corner in a "
        "session of its own with the functional mode's constraints and no driving cells. The SPEF "
        "files are copied from the sign-off extraction at each corner. The top's GDS and abstract "
        "were made with the tile's abstract and GDS listed here, and its models with the tile "
        "models of the flow, which leave the tile's scan enable free.",
        "",
    ]

    # layout merged into each GDS, and the cells that stay abstracts in it
    for name, database, merge_log, parasitics in arguments.level:
        log = Path(merge_log).read_text()
        merged = [Path(gds).name for gds in MERGED_GDS.findall(log)]
        merged = ", ".join(merged[:-1]) + " and " + merged[-1] if len(merged) > 1 else "".join(merged)
        empty = ", ".join(EMPTY_CELL.findall(log)) or "none"
        lines += [
            f"The {name} GDS is merged with {merged}. "
            f"Cells with no layout of their own stay abstracts in it: {empty}.",
            "",
        ]

    lines += [
        "The SDC files are the sign-off modes, with the project's own sourced files written in. "
        "They still source the sign-off tool's sdc.tcl, and they propagate the clocks only when "
        "::clock_tree_built is set.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - level",
        "     - database",
        "     - bytes",
        "     - written",
        "     - sha256",
        "     - parasitics",
    ]
    for name, database, merge_log, parasitics in arguments.level:
        lines += [
            f"   * - {name}",
            f"     - {shown(database)}",
            f"     - {Path(database).stat().st_size:,}",
            f"     - {written(database)}",
            f"     - {sha256(database)}",
            f"     - {shown(parasitics)}",
        ]

    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - level",
        "     - view",
        "     - corner or mode",
        "     - bytes",
        "     - sha256",
    ]
    for name, *_ in arguments.level:
        files = sorted((handoff / name).iterdir())
        if not files:
            sys.exit(f"handoff_manifest: {handoff / name} is empty")
        for path in files:
            view, condition = describe(name, path.name)
            lines += [
                f"   * - {name}/{path.name}",
                f"     - {name}",
                f"     - {view}",
                f"     - {condition}".rstrip(),
                f"     - {path.stat().st_size:,}",
                f"     - {sha256(path)}",
            ]

    (handoff / "MANIFEST.rst").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
