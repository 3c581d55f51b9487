# Clear the dates of a GDS stream

import sys

BGNLIB = 0x01
BGNSTR = 0x05


def clear_dates(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    cleared = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_dates: {path} ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_dates: {path} has a record of length {length} at byte {position}")
        kind = data[position + 2]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_dates: {path} has a date record of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if kind == 0x04:
            break
    if cleared == 0:
        sys.exit(f"gds_dates: {path} has no library or structure header")
    with open(path, "wb") as stream:
        stream.write(data)
    print(f"gds_dates: cleared {cleared} headers of {path}")


# Write a GDS that depends on its content only, so that a stream of the
# same layout keeps the hash that sign-off recorded
for path in sys.argv[1:]:
    clear_dates(path)
