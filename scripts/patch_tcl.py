#!/usr/bin/env python3
"""Write a JSON patch as a Tcl dict, for layout scripts that read no JSON.

Objects become dicts and arrays lists; every string is quoted with braces.

    patch_tcl.py patch.json patch.tcl
"""

import json
import sys


def tcl(value):
    """One Tcl word for a JSON value."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(str(key))} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, (int, float)):
        return repr(value)
    text = str(value)
    if any(c in text for c in "{}\\\n"):
        sys.exit(f"patch_tcl: a string that braces cannot hold: {text!r}")
    return "{" + text + "}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: patch_tcl.py patch.json patch.tcl")
    with open(sys.argv[1]) as handle:
        patch = json.load(handle)
    if not isinstance(patch, dict):
        sys.exit("patch_tcl: the patch is not an object")
    with open(sys.argv[2], "w") as handle:
        handle.write(tcl(patch)[1:-1] + "\n")
    print(f"patch_tcl: {sys.argv[2]} written")


if __name__ == "__main__":
    main()
