#!/usr/bin/env python3
"""GDSII content hash"""

import argparse
import hashlib
import struct
import sys

# Record types whose payload is a pair of dates (modification and access)
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
END_LIBRARY = 0x0400


def read_records(data, path):
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} runs past the file end")
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == END_LIBRARY:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description="Hash a GDSII file with its date fields cleared.")
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()

    for path in arguments.gds:
        with open(path, "rb") as stream:
            data = stream.read()
        content = hashlib.sha256()
        dates = set()
        records = 0
        for offset, kind, record in read_records(data, path):
            records += 1
            if kind in DATED_RECORDS:
                if len(record) != 28:
                    raise ValueError(f"{path}: {DATED_RECORDS[kind]} at byte {offset} holds {len(record) - 4} bytes, not 24")
                stamp = struct.unpack(">12h", record[4:])
                dates.add("%04d-%02d-%02d %02d:%02d:%02d" % stamp[:6])
                dates.add("%04d-%02d-%02d %02d:%02d:%02d" % stamp[6:])
                record = record[:4] + bytes(24)
            content.update(record)
        print(f"{path}: {records} records, file sha256 {hashlib.sha256(data).hexdigest()}, "
              f"content sha256 without dates {content.hexdigest()}, dates {', '.join(sorted(dates))}")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print(f"gds_content_hash: {error}", file=sys.stderr)
        sys.exit(1)
