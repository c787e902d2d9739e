#!/usr/bin/env python3
"""Compare each release's final DEF and GDS in the build with the SHA-256 recorded at its sign-off."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fingerprints", help="lines of release, file and SHA-256")
    options = parser.parse_args()

    failed = 0
    checked = 0
    for number, line in enumerate(Path(options.fingerprints).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or len(words[2]) != 64:
            print(f"fingerprints: FAIL line {number} of {options.fingerprints} is not release, file and SHA-256")
            return 1
        release, name, want = words
        path = Path(name)
        if not path.is_file():
            print(f"fingerprints: FAIL release {release}: {name} is missing")
            failed += 1
            continue
        digest = hashlib.sha256()
        with path.open("rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        have = digest.hexdigest()
        checked += 1
        if have == want:
            print(f"fingerprints: release {release}: {name} as signed off")
        else:
            print(f"fingerprints: FAIL release {release}: {name} is {have}, signed off as {want}")
            failed += 1
    if checked == 0 and failed == 0:
        print(f"CHECK fingerprints: FAIL {options.fingerprints} lists no file")
        return 1
    if failed:
        print(f"CHECK fingerprints: FAIL {failed} files differ from their release or are missing")
        return 1
    print(f"CHECK fingerprints: PASS {checked} files equal their releases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
