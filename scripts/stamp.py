#!/usr/bin/env python3

import hashlib
import pathlib
import sys


def main() -> int:
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP INPUT...", file=sys.stderr)
        return 2
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp.py: missing input {name}", file=sys.stderr)
            return 1
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
