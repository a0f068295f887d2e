#!/usr/bin/env python3
import pathlib
import sys
import tomllib


def load_modes(config_path):
    config = tomllib.loads(pathlib.Path(config_path).read_text())
    modes = {}
    for entry in config.get("mode", []):
        # vars are not set here, so a mode that has them fails instead of being written without them
        if "vars" in entry:
            raise SystemExit(f"modes.py: mode {entry['name']} of {config_path} sets vars")
        modes[entry["name"]] = entry["sdc"]
    if not modes:
        raise SystemExit(f"modes.py: {config_path} lists no mode")
    return modes


def main() -> int:
    if len(sys.argv) not in (2, 3):
        print("usage: modes.py CONFIG [MODE]", file=sys.stderr)
        return 2
    modes = load_modes(sys.argv[1])
    if len(sys.argv) == 2:
        print(" ".join(modes))
        return 0
    mode = sys.argv[2]
    if mode not in modes:
        print(f"modes.py: {sys.argv[1]} has no mode {mode}", file=sys.stderr)
        return 1
    print(" ".join(modes[mode]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
