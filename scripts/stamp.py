#!/usr/bin/env python3
"""Rewrite a stage key only when the content of the stage's inputs changes.

usage: stamp.py KEY FILE.. [-- WORD..]

make rebuilds a stage when its key is newer than its result, so a stage
whose inputs were remade with the same content, or only touched, is kept.
"""
import hashlib
import pathlib
import sys


def main(argv):
    key = pathlib.Path(argv[1])
    words = argv[2:]
    settings = []
    if "--" in words:
        at = words.index("--")
        words, settings = words[:at], words[at + 1:]
    digest = hashlib.sha256()
    for name in words:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} is missing")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for word in settings:
        digest.update(b"setting\0" + word.encode() + b"\0")
    text = digest.hexdigest() + "\n"
    if key.is_file() and key.read_text() == text:
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
