#!/usr/bin/env python3
import argparse
import sys
import tempfile
from pathlib import Path

RTL = Path(__file__).resolve().parent.parent / "rtl"

# an odn_ahb mutant runs beside the original in a miter, so it takes another
# name; the odn_mbist mutant is read in place of the original
RENAME = {
    "odn_ahb": ("module odn_ahb (", "module odn_ahb_mutant ("),
}

# each change must match exactly once in the source
MUTANTS = {
    "98": (
        "odn_ahb",
        [
            (
                "wire load_start = ~bus_reset & ~request & ~acknowledge_sync & (pending | load_needed_sync);",
                "wire load_start = ~request & ~acknowledge_sync & (pending | load_needed_sync);",
            ),
        ],
    ),
    "100": (
        "odn_ahb",
        [
            (
                "  if (load_start) begin\n"
                "    snapshot_schedule <= schedule;\n"
                "    snapshot_a_transposed <= a_transposed;\n",
                "  snapshot_a_transposed <= a_transposed;\n"
                "  if (load_start) begin\n"
                "    snapshot_schedule <= schedule;\n",
            ),
        ],
    ),
    "direct_choice": (
        "odn_mbist",
        [
            (
                "    all_banks <= control_sync[1];\n"
                "    bank <= control_sync[1] ? 3'd0 : control_sync[4:2];\n",
                "    all_banks <= ctrl_all;\n"
                "    bank <= ctrl_all ? 3'd0 : ctrl_bank;\n",
            ),
        ],
    ),
}


def mutate(text, name):
    module, changes = MUTANTS[name]
    source = RTL / f"{module}.v"
    if module in RENAME:
        changes = [RENAME[module]] + changes
    for old, new in changes:
        count = text.count(old)
        if count != 1:
            sys.exit(f"FAIL mutant {name}: expected text found {count} times in {source}:\n{old}")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("mutants", nargs="*", default=sorted(MUTANTS))
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.mutants:
        if name not in MUTANTS:
            sys.exit(f"FAIL no mutant {name}")
        module = MUTANTS[name][0]
        original = (RTL / f"{module}.v").read_text()
        # written under another name first, so that a run beside this one
        # never reads a partial file
        target = arguments.out / f"{module}_mutant_{name}.v"
        with tempfile.NamedTemporaryFile("w", dir=arguments.out, suffix=".partial", delete=False) as partial:
            partial.write(mutate(original, name))
        Path(partial.name).replace(target)
        print(f"mutant {name}: {target}")


if __name__ == "__main__":
    main()
