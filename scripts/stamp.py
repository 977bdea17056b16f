#!/usr/bin/env python3
# ============================================================================
# stamp.py  Content stamps that decide whether a stage reruns
# ============================================================================
"""stamp.py check|write STAMP [--out FILE..] [--text WORD..] -- INPUT..

check exits 0 when STAMP holds the digest of the inputs and every output
exists, and 1 otherwise. write stores the digest after a stage has run.
"""

import hashlib
import os
import sys


def digest(inputs, texts):
    total = hashlib.sha256()
    for text in texts:
        total.update(b"text\0" + text.encode() + b"\0")
    for path in inputs:
        total.update(b"file\0" + path.encode() + b"\0")
        if not os.path.isfile(path):
            total.update(b"missing\0")
            continue
        part = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                part.update(block)
        total.update(part.digest())
    return total.hexdigest()


def parse(words):
    outputs, texts, inputs = [], [], []
    target = None
    for position, word in enumerate(words):
        if word == "--":
            inputs = words[position + 1:]
            break
        if word == "--out":
            target = outputs
        elif word == "--text":
            target = texts
        elif target is None:
            sys.exit(f"stamp.py: unexpected word {word}")
        else:
            target.append(word)
    return outputs, texts, inputs


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("check", "write"):
        sys.exit(__doc__)
    action, stamp = sys.argv[1], sys.argv[2]
    outputs, texts, inputs = parse(sys.argv[3:])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stamp.py: missing input {missing[0]}")
    value = digest(inputs, texts)
    if action == "write":
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
        return 0
    try:
        with open(stamp) as handle:
            stored = handle.read().strip()
    except OSError:
        return 1
    if stored != value or not all(os.path.exists(path) for path in outputs):
        return 1
    print(f"{stamp}: up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
