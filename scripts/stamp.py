#!/usr/bin/env python3
"""Input stamp for make."""

import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT... [-- WORD...]")
    stamp = pathlib.Path(sys.argv[1])
    arguments = sys.argv[2:]
    words = []
    if "--" in arguments:
        split = arguments.index("--")
        words = arguments[split + 1:]
        arguments = arguments[:split]

    # Hash each input's name and content, then the settings
    digest = hashlib.sha256()
    for name in arguments:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        digest.update(name.encode() + b"\0")
        digest.update(path.read_bytes())
    for word in words:
        digest.update(b"\1" + word.encode())
    value = digest.hexdigest() + "\n"

    # Rewrite only on a change, so that make sees a new date only then
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp.py: {stamp} changed")


if __name__ == "__main__":
    main()
