#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_fixed_stamps.py
# Zeroes the time stamps of a GDS file
# ----------------------------------------------------------------------------

import argparse
import os
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# Modification and access time, six 2-byte integers each
STAMP_BYTES = 24


class Unreadable(Exception):
    pass


# Zeroes the stamps of the library and of every structure in place and
# returns how many records were changed. Every other byte is kept. A read
# and rewrite by the layout editor, with its own time stamps turned off,
# would also zero them, but it reorders structures and elements, so that a
# second pass gives other bytes again.
def zero_stamps(data):
    offset = 0
    changed = 0
    first = True
    while True:
        if offset + 4 > len(data):
            raise Unreadable(f"no ENDLIB record, file ends at byte {len(data)}")
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            raise Unreadable(f"record of length {length} at byte {offset}")
        if first and record != HEADER:
            raise Unreadable("first record is not HEADER")
        first = False
        if record in (BGNLIB, BGNSTR):
            if length != 4 + STAMP_BYTES:
                raise Unreadable(f"time stamp record of length {length} at byte {offset}")
            data[offset + 4:offset + length] = bytes(STAMP_BYTES)
            changed += 1
        offset += length
        if record == ENDLIB:
            break
    if any(data[offset:]):
        raise Unreadable(f"data after ENDLIB at byte {offset}")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input", help="GDS as streamed")
    parser.add_argument("output", help="GDS with zero time stamps, may be the input")
    arguments = parser.parse_args()

    with open(arguments.input, "rb") as handle:
        data = bytearray(handle.read())
    try:
        changed = zero_stamps(data)
    except Unreadable as error:
        print(f"{arguments.input}: {error}", file=sys.stderr)
        return 1

    # Written beside the output and renamed, so that a failed run leaves no
    # half-written file where the input was
    partial = f"{arguments.output}.part"
    with open(partial, "wb") as handle:
        handle.write(data)
    os.replace(partial, arguments.output)
    print(f"{arguments.output}: {changed} time stamp records zeroed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
