"""Copy a GDS stream with its library and structure dates set to one fixed date.

The writer stamps BGNLIB and BGNSTR with the time of writing, so two streams
of one layout differ. With the dates fixed, the checksum identifies the
layout. Every other record is copied byte for byte.
"""

import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
# 1 January 2000, 00:00:00, as modification and access time
FIXED = struct.pack(">12H", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source, "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    stamped = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_dates: {args.source} ends inside a record header")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_dates: bad record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + len(FIXED):
                sys.exit(f"gds_dates: date record of length {length} at byte {position}")
            data[position + 4:position + length] = FIXED
            stamped += 1
        position += length
        if kind == 0x0400:  # ENDLIB
            ended = True
            break
    if not ended:
        sys.exit(f"gds_dates: {args.source} has no end of library")
    if stamped == 0:
        sys.exit(f"gds_dates: no library or structure record in {args.source}")
    with open(args.target, "wb") as stream:
        stream.write(data)
    print(f"gds_dates: {stamped} dates fixed in {args.target}")


if __name__ == "__main__":
    main()
