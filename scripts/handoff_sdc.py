#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")


def resolve(argument, current, root):
    beside = BESIDE.match(argument)
    if beside:
        return current.parent / beside.group(1)
    if re.search(r"[\[\]$]", argument):
        sys.exit(f"handoff_sdc: {current}: cannot resolve 'source {argument}'")
    return root / argument


# The project's own sourced files are written in place of their source
# lines, so that the file reads the same outside the repository. The
# sign-off tool's helpers keep their line.
def inline(path, root):
    if not path.is_file():
        sys.exit(f"handoff_sdc: missing {path}")
    lines = []
    for line in path.read_text().splitlines():
        found = SOURCE.match(line)
        if found:
            target = resolve(found.group(1), path, root).resolve()
            if target.is_relative_to(root):
                name = target.relative_to(root)
                lines.append(f"# {name}")
                lines.extend(inline(target, root))
                lines.append(f"# end of {name}")
                continue
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="signoff/LEVEL.toml")
    parser.add_argument("level")
    parser.add_argument("out")
    arguments = parser.parse_args()

    root = Path.cwd().resolve()
    with open(arguments.config, "rb") as config:
        modes = tomllib.load(config).get("mode", [])
    if not modes:
        sys.exit(f"handoff_sdc: {arguments.config} has no mode")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode in modes:
        lines = []
        for sdc in mode["sdc"]:
            lines.extend(inline((root / sdc).resolve(), root))
        target = out / f"{arguments.level}_{mode['name']}.sdc"
        target.write_text("\n".join(lines) + "\n")
        print(f"{target.name}: {' '.join(mode['sdc'])}")


if __name__ == "__main__":
    main()
