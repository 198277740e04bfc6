#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_view.py    GDS hand-off view without write dates
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

# Record types that carry two dates (modified and accessed), six 2-byte
# fields each. Every other record is copied unchanged.
BGNLIB = 0x0102
BGNSTR = 0x0502
DATED = (BGNLIB, BGNSTR)
DATE_BYTES = 24
ENDLIB = 0x0400


class StreamError(Exception):
    pass


def clear_dates(data):
    """Return the stream with every library and structure date set to zero,
    and the number of dated records."""
    output = bytearray(data)
    position = 0
    dated = 0
    ended = False
    while position < len(output):
        if position + 4 > len(output):
            raise StreamError(f"record header cut short at byte {position}")
        length = int.from_bytes(output[position:position + 2], "big")
        kind = int.from_bytes(output[position + 2:position + 4], "big")
        if length < 4 or length % 2 or position + length > len(output):
            raise StreamError(f"record of length {length} at byte {position}")
        if kind in DATED:
            if length != 4 + DATE_BYTES:
                raise StreamError(f"dated record of length {length} at byte {position}")
            output[position + 4:position + length] = bytes(DATE_BYTES)
            dated += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise StreamError("no end of library record")
    if any(output[position:]):
        raise StreamError(f"data after the end of library at byte {position}")
    if not dated:
        raise StreamError("no library or structure record")
    return bytes(output), dated


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS stream with its write dates set to zero.")
    parser.add_argument("--input", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    try:
        data, dated = clear_dates(args.input.read_bytes())
    except (OSError, StreamError) as error:
        print(f"gds view: {args.input}: {error}", file=sys.stderr)
        return 1

    temporary = args.output.with_name(args.output.name + ".tmp")
    temporary.write_bytes(data)
    temporary.replace(args.output)
    print(f"gds view: {dated} dated records cleared, {len(data)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
