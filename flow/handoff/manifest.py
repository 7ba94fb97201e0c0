#!/usr/bin/env python3
# =============================================================================
# manifest.py : size and SHA-256 of each hand-off file
# =============================================================================

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off folder.")
    parser.add_argument("--dir", required=True, help="folder of one level and revision")
    parser.add_argument("--files", nargs="+", required=True, help="the files that the folder must hold")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [name for name in args.files
               if not os.path.isfile(os.path.join(args.dir, name))
               or os.path.getsize(os.path.join(args.dir, name)) == 0]
    if missing:
        print(f"manifest: missing or empty in {args.dir}: {' '.join(missing)}", file=sys.stderr)
        return 1

    width = max(len(name) for name in args.files)
    rows = [f"{'file':<{width}}  {'bytes':>11}  sha256"]
    for name in sorted(args.files):
        path = os.path.join(args.dir, name)
        rows.append(f"{name:<{width}}  {os.path.getsize(path):>11}  {digest(path)}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(rows) + "\n")
    print(f"manifest: {len(args.files)} files in {args.dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
