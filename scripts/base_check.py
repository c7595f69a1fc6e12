#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# base_check.py
# Rebuilt base layouts against recorded digests
# -----------------------------------------------------------------------------

import argparse
import hashlib
import sys
import time
from pathlib import Path

# GDS record types whose payload is a pair of dates
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


class DigestError(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    """SHA-256 of a GDS stream with the dates of its library and structure
    headers set to zero, since the writer stamps the time of writing there."""
    data = memoryview(Path(path).read_bytes())
    digest = hashlib.sha256()
    size = len(data)
    position = 0
    written = 0
    ended = False
    while position < size:
        if position + 4 > size:
            raise DigestError(f"{path}: record header cut off at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or position + length > size:
            raise DigestError(f"{path}: bad record length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            digest.update(data[written:position + 4])
            digest.update(bytes(length - 4))
            written = position + length
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise DigestError(f"{path}: no ENDLIB record")

    # Only zero padding may follow the library's end
    if any(data[position:]):
        raise DigestError(f"{path}: data after ENDLIB")
    digest.update(data[written:position])
    return digest.hexdigest()


METHODS = {"file": file_digest, "gds-undated": gds_digest}

# Final layouts of both levels after their ECO stage, from the build folder
LAYOUTS = (("orc_top/eco/final.odb", "file"),
           ("orc_cal/eco/final.odb", "file"),
           ("orc_top/eco/final.def", "file"),
           ("orc_cal/eco/final.def", "file"),
           ("orc_top/eco/final.gds", "gds-undated"),
           ("orc_cal/eco/final.gds", "gds-undated"))


def read_digests(path):
    """Rows of the digest table: (file, method, sha256)."""
    rows = []
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["file", "method", "sha256"]:
                raise DigestError(f"{path}:{number}: unexpected header {header}")
            continue
        if len(fields) != 3 or fields[1] not in METHODS or len(fields[2]) != 64:
            raise DigestError(f"{path}:{number}: cannot read '{line}'")
        rows.append(tuple(fields))
    if not rows:
        raise DigestError(f"{path}: no digests")
    return rows


def parse_arguments():
    parser = argparse.ArgumentParser(description="Checks the rebuilt base layouts against their digests.")
    parser.add_argument("--build", required=True, help="build folder that the table's paths start from")
    parser.add_argument("--digests", help="table of file, method and SHA-256 to check against")
    parser.add_argument("--report", help="report of the check")
    parser.add_argument("--record", help="write the table of the build's final layouts here instead")
    args = parser.parse_args()
    if args.record and (args.digests or args.report):
        parser.error("--record takes neither --digests nor --report")
    if not args.record and not (args.digests and args.report):
        parser.error("--digests and --report are needed to check")
    return args


def record(build, target):
    """Writes the table of the build's final layouts. A table is written
    only when every layout could be read."""
    lines = ["file\tmethod\tsha256"]
    failures = 0
    for name, method in LAYOUTS:
        path = build / name
        try:
            if not path.is_file():
                raise DigestError(f"{path}: missing")
            lines.append(f"{name}\t{method}\t{METHODS[method](path)}")
        except (DigestError, OSError) as error:
            print(f"FAIL {name} {method}: {error}")
            failures += 1
    if failures:
        sys.exit(f"base record: FAIL, {failures} of {len(LAYOUTS)} layouts unreadable, no table written")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    print(f"base record: {len(LAYOUTS)} digests written to {target}")


def main():
    args = parse_arguments()
    build = Path(args.build)
    if args.record:
        record(build, args.record)
        return
    try:
        rows = read_digests(args.digests)
    except (DigestError, OSError) as error:
        sys.exit(f"base check: FAIL, {error}")

    lines = []
    failures = 0
    start = time.monotonic()
    for name, method, expected in rows:
        path = build / name
        try:
            if not path.is_file():
                raise DigestError(f"{path}: missing")
            found = METHODS[method](path)
        except (DigestError, OSError) as error:
            lines.append(f"FAIL {name} {method}: {error}")
            failures += 1
            continue
        if found == expected:
            lines.append(f"pass {name} {method} {found}")
        else:
            lines.append(f"FAIL {name} {method} {found}, base {expected}")
            failures += 1
    seconds = time.monotonic() - start

    verdict = "FAIL" if failures else "PASS"
    summary = (f"base check: {verdict}, {len(rows) - failures} of {len(rows)} digests "
               f"equal the base's ({seconds:.1f} s)")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    unchecked = "not checked: netlists, parasitics, spare maps and the layouts before the ECO stage"
    report.write_text(f"build folder  {build}\ndigests       {args.digests}\n\n" + "\n".join(lines)
                      + f"\n{unchecked}\n{summary}\n")
    print("\n".join(lines))
    print(summary)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
