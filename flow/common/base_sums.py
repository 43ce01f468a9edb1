"""Checksums of a frozen base layout: record them, or refuse a rebuilt base that differs.

A GDS header carries the time it was written, so a GDS is compared by a copy written without time stamps.
"""

import argparse
import hashlib
import os
import sys
import tempfile

import klayout.db as db


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_sum(path):
    layout = db.Layout()
    layout.read(path)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "layout.gds")
        layout.write(copy, options)
        return file_sum(copy)


def layout_sums(def_path, gds_path):
    return {"def": file_sum(def_path), "gds": gds_sum(gds_path)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["record", "check"])
    parser.add_argument("sums", help="file of recorded sums")
    parser.add_argument("level")
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    parser.add_argument("--release", default="")
    args = parser.parse_args()

    for path in (args.def_path, args.gds_path):
        if not os.path.isfile(path):
            print(f"BASE {args.level} FAIL: {path} is missing")
            return 1
    sums = layout_sums(args.def_path, args.gds_path)

    # Lines: level, kind, sum
    recorded = {}
    head = []
    if os.path.isfile(args.sums):
        for line in open(args.sums):
            if line.startswith("#") or not line.strip():
                head.append(line)
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("def", "gds"):
                print(f"BASE {args.level} FAIL: cannot read the line '{line.strip()}' of {args.sums}")
                return 1
            recorded[(fields[0], fields[1])] = fields[2]

    if args.action == "record":
        for kind, value in sums.items():
            recorded[(args.level, kind)] = value
        if not head:
            head = [f"# Checksums of the final DEF and GDS (geometry, written without time stamps) of {args.release}.\n",
                    "# Written by flow/common/base_sums.py record; the ECO stage refuses a rebuilt base that differs.\n"]
        with open(args.sums, "w") as stream:
            stream.writelines(head)
            for (level, kind) in sorted(recorded):
                stream.write(f"{level} {kind} {recorded[(level, kind)]}\n")
        print(f"BASE {args.level} recorded: def {sums['def']}, gds {sums['gds']}")
        return 0

    differ = []
    for kind, value in sums.items():
        if (args.level, kind) not in recorded:
            print(f"BASE {args.level} FAIL: {args.sums} records no {kind} sum for {args.level}")
            return 1
        if recorded[(args.level, kind)] != value:
            differ.append(f"{kind} {value} against {recorded[(args.level, kind)]}")
    if differ:
        print(f"BASE {args.level} REFUSED: the rebuilt base differs from the recorded one: " + "; ".join(differ))
        return 1
    print(f"BASE {args.level} PASS: DEF and GDS equal the recorded base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
