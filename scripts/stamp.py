#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes.

usage: stamp.py STAMP [--value TEXT]... FILE...

Make rules depend on the stamp instead of the inputs, so a stage is redone
when an input's content changes and never for a new date alone.
"""

import hashlib
import sys
from pathlib import Path


def digest(values, files):
    hasher = hashlib.sha256()
    for value in values:
        hasher.update(b"value\0" + value.encode() + b"\0")
    for name in files:
        path = Path(name)
        hasher.update(b"file\0" + name.encode() + b"\0")
        if path.is_file():
            hasher.update(path.read_bytes())
        else:
            hasher.update(b"missing\0")
    return hasher.hexdigest()


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = Path(argv[1])
    values = []
    files = []
    words = iter(argv[2:])
    for word in words:
        if word == "--value":
            values.append(next(words, ""))
        else:
            files.append(word)
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        sys.exit(f"stamp.py: missing input {missing[0]}")
    text = digest(values, files) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
