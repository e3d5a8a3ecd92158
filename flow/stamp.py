#!/usr/bin/env python3
"""Content stamp of a stage's inputs."""
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP [--value TEXT | FILE]...")
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    words = iter(sys.argv[2:])
    for word in words:
        if word == "--value":
            digest.update(b"value\0" + next(words).encode() + b"\0")
            continue
        if not os.path.isfile(word):
            sys.exit(f"stamp.py: input {word} is missing")
        digest.update(b"file\0" + word.encode() + b"\0")
        with open(word, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"
    old = open(stamp).read() if os.path.exists(stamp) else ""
    # Rewrite only on a change, so that make redoes a stage after new content and never after a mere touch
    if text != old:
        with open(stamp, "w") as out:
            out.write(text)
        print(f"stamp.py: {os.path.basename(stamp)} changed")


if __name__ == "__main__":
    main()
