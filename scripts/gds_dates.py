#!/usr/bin/env python3
"""Set the creation and modification dates of a GDS library and its cells to zero, in place."""
import argparse
import struct
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    args = parser.parse_args()
    try:
        data = bytearray(open(args.gds, "rb").read())
    except OSError as error:
        sys.exit(f"gds_dates: {error}")
    at = 0
    dated = 0
    ended = False
    while at < len(data):
        if at + 4 > len(data):
            sys.exit(f"gds_dates: {args.gds}: record header cut off at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            sys.exit(f"gds_dates: {args.gds}: record of {length} bytes at byte {at} runs past the end")
        if kind in DATED:
            if length != 28:
                sys.exit(f"gds_dates: {args.gds}: {DATED[kind]} of {length} bytes at byte {at}")
            data[at + 4:at + 28] = bytes(24)
            dated += 1
        at += length
        if kind == 0x0400:
            ended = True
            break
    if not ended or dated == 0:
        sys.exit(f"gds_dates: {args.gds}: no ENDLIB record or no dated record")
    with open(args.gds, "r+b") as out:
        out.write(data)
    print(f"gds_dates: {dated} dates set to zero in {args.gds}")


if __name__ == "__main__":
    main()
