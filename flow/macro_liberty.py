#!/usr/bin/env python3
"""Macro Liberty without placeholder power."""

import pathlib
import re
import sys


def strip_power(text):
    """Remove internal_power groups and zero the cell leakage, leaving timing as it is."""
    kept = []
    position = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        kept.append(text[position:line_start])
        position = text.find("\n", end) + 1
    kept.append(text[position:])
    stripped = "".join(kept)
    return re.sub(r"cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0;", stripped)


def main():
    source_dir = pathlib.Path(sys.argv[1])
    target_dir = pathlib.Path(sys.argv[2])
    target_dir.mkdir(parents=True, exist_ok=True)
    for master in sys.argv[3:]:
        text = (source_dir / f"{master}.lib").read_text()
        stripped = strip_power(text)
        if "internal_power" in stripped:
            sys.exit(f"{master}: internal power left after stripping")
        (target_dir / f"{master}.lib").write_text(stripped)
        print(f"macro liberty: {master} written without placeholder power")


if __name__ == "__main__":
    main()
