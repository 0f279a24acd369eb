"""The spare group of flow/spare_group.txt: the spares as (cell, count), and the tie cells (TIELO holds the inputs)."""

import os

_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "spare_group.txt")


def _read():
    cells = []
    with open(_PATH) as handle:
        for line in handle:
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            if len(line) < 2 or not line[1].isdigit():
                raise SystemExit(f"spare_group.txt: unparsed line {' '.join(line)}")
            cells.append((line[0], int(line[1])))
    ties = [cell for cell, _ in cells if cell.startswith("TIE")]
    if not any(cell.startswith("TIELO") for cell in ties):
        raise SystemExit("spare_group.txt: a TIELO cell is needed to hold the inputs")
    return [(cell, count) for cell, count in cells if not cell.startswith("TIE")], ties


GROUP, TIES = _read()
