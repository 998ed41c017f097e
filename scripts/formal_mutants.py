#!/usr/bin/env python3
import argparse
import sys
import tempfile
from pathlib import Path

SOURCE = Path(__file__).resolve().parent.parent / "rtl" / "odn_ahb.v"

RENAME = ("module odn_ahb (", "module odn_ahb_mutant (")

# each change must match exactly once in the source
MUTANTS = {
    "98": [
        (
            "wire load_start = ~bus_reset & ~request & ~acknowledge_sync & (pending | load_needed_sync);",
            "wire load_start = ~request & ~acknowledge_sync & (pending | load_needed_sync);",
        ),
    ],
    "100": [
        (
            "  if (load_start) begin\n"
            "    snapshot_schedule <= schedule;\n"
            "    snapshot_a_transposed <= a_transposed;\n",
            "  snapshot_a_transposed <= a_transposed;\n"
            "  if (load_start) begin\n"
            "    snapshot_schedule <= schedule;\n",
        ),
    ],
}


def mutate(text, number):
    for old, new in [RENAME] + MUTANTS[number]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"FAIL mutant {number}: expected text found {count} times in {SOURCE}:\n{old}")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("mutants", nargs="*", default=sorted(MUTANTS))
    arguments = parser.parse_args()

    original = SOURCE.read_text()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for number in arguments.mutants:
        if number not in MUTANTS:
            sys.exit(f"FAIL no mutant {number}")
        # written under another name first, so that a run beside this one
        # never reads a partial file
        target = arguments.out / f"odn_ahb_mutant_{number}.v"
        with tempfile.NamedTemporaryFile("w", dir=arguments.out, suffix=".partial", delete=False) as partial:
            partial.write(mutate(original, number))
        Path(partial.name).replace(target)
        print(f"mutant {number}: {target}")


if __name__ == "__main__":
    main()
