#!/usr/bin/env python3
# =============================================================================
# layout_digest.py : digests of a layout's files, GDS without its dates
# =============================================================================
"""Print a SHA-256 digest for each file, in the form of sha256sum.

A GDS file carries the time of its writing in its library and structure
records, so its digest is taken over the records with those dates blanked.

    layout_digest.py FILE...                 print the digests
    layout_digest.py --check RECORD          fail unless each file listed
                                             in RECORD has its digest
"""

import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        size, kind = struct.unpack(">HH", data[offset:offset + 4])
        if size < 4 or offset + size > len(data):
            sys.exit(f"layout_digest: {path}: bad record at byte {offset}")
        body = data[offset + 4:offset + size]
        digest.update(data[offset:offset + 4])
        digest.update(b"\0" * len(body) if kind in DATED else body)
        offset += size
        if kind == 0x0400:  # ENDLIB
            ended = True
            break
    if not ended:
        sys.exit(f"layout_digest: {path}: no end of library")
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main(argv):
    if len(argv) == 2 and argv[0] == "--check":
        failed = 0
        checked = 0
        with open(argv[1]) as handle:
            for line in handle:
                if not line.strip() or line.startswith("#"):
                    continue
                expected, path = line.split()
                try:
                    found = file_digest(path)
                except OSError as error:
                    sys.exit(f"layout_digest: {error}")
                verdict = "OK" if found == expected else "FAILED"
                failed += verdict == "FAILED"
                checked += 1
                print(f"{path}: {verdict}")
        if checked == 0:
            sys.exit(f"layout_digest: {argv[1]} lists no file")
        sys.exit(1 if failed else 0)
    if not argv:
        sys.exit(__doc__)
    for path in argv:
        print(f"{file_digest(path)}  {path}")


if __name__ == "__main__":
    main(sys.argv[1:])
