#!/usr/bin/env python3
"""Write a GDS again without header dates and print the SHA-256 of the copy."""

import hashlib
import sys

import klayout.db as db


def write_stable(source, target):
    layout = db.Layout()
    layout.read(source)

    # The dates in the library and structure headers are written as zero, so
    # two builds of one DEF give the same bytes. Every other option keeps the
    # default that the flow's merge wrote the source with.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(target, options)

    digest = hashlib.sha256()
    with open(target, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(argv):
    if len(argv) != 3:
        sys.stderr.write("usage: gds_stable.py IN.gds OUT.gds\n")
        return 2
    print(f"{write_stable(argv[1], argv[2])}  {argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
