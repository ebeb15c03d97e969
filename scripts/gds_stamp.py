import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
# The writer stamps the library and each structure with the time of the run, so
# two builds of one layout differ. With fixed dates they give the same file.
FIXED_DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix_dates(data):
    data = bytearray(data)
    position = 0
    stamped = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut off at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"record of length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + len(FIXED_DATE):
                raise ValueError(f"date record of length {length} at byte {position}")
            data[position + 4:position + length] = FIXED_DATE
            stamped += 1
        position += length
        if record == ENDLIB:
            break
    else:
        raise ValueError("no ENDLIB record")
    return bytes(data), stamped


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_stamp.py FILE.gds")
    path = sys.argv[1]
    with open(path, "rb") as handle:
        data = handle.read()
    try:
        fixed, stamped = fix_dates(data)
    except ValueError as error:
        sys.exit(f"gds_stamp.py: {path}: {error}")
    if stamped == 0:
        sys.exit(f"gds_stamp.py: {path}: no library or structure record")
    with open(path, "wb") as handle:
        handle.write(fixed)
    print(f"{path}: {stamped} dates fixed")


if __name__ == "__main__":
    main()
