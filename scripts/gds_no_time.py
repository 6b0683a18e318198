"""Clear the modification and access times of a GDS file in place.

The stream format stamps the library and every structure with the time of
writing, so two builds of one layout differ only there. Each BGNLIB and
BGNSTR record keeps its length and gets twelve zero date fields.
"""

import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def clear_times(path):
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        position = 0
        cleared = 0
        while position + 4 <= len(data):
            length, kind = struct.unpack_from(">HH", data, position)
            if length < 4:
                if length == 0 and not any(data[position:]):
                    break
                raise SystemExit(f"gds_no_time: bad record length {length} at byte {position} of {path}")
            if kind in (BGNLIB, BGNSTR):
                if length != 28:
                    raise SystemExit(f"gds_no_time: date record of {length} bytes at byte {position} of {path}")
                data[position + 4:position + 28] = bytes(24)
                cleared += 1
            position += length
        if position > len(data):
            raise SystemExit(f"gds_no_time: {path} ends inside a record")
        if cleared == 0:
            raise SystemExit(f"gds_no_time: no library or structure record in {path}")
        stream.seek(0)
        stream.write(data)
    print(f"gds_no_time: {cleared} date records cleared in {path}")


if __name__ == "__main__":
    for name in sys.argv[1:]:
        clear_times(name)
