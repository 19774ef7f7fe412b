#!/usr/bin/env python3
"""Withdrawn memory check"""

import gzip
import os
import re
import sys

# The memory release withdraws every 256x256 view
WITHDRAWN = re.compile(rb"[A-Za-z_0-9]*256x256[A-Za-z_0-9]*")


def read_bytes(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as stream:
        return stream.read()


def files_under(path):
    if os.path.isdir(path):
        for folder, _, names in os.walk(path):
            for name in sorted(names):
                yield os.path.join(folder, name)
    else:
        yield path


def main(paths):
    if not paths:
        print("usage: check_withdrawn.py FILE_OR_FOLDER...")
        return 2
    findings = 0
    checked = 0
    for top in paths:
        if not os.path.exists(top):
            print(f"withdrawn: {top} does not exist")
            return 1
        for path in files_under(top):
            checked += 1
            if WITHDRAWN.search(os.path.basename(path).encode()):
                print(f"withdrawn: file {path}")
                findings += 1
                continue
            names = sorted(set(WITHDRAWN.findall(read_bytes(path))))
            for name in names:
                print(f"withdrawn: {path} names {name.decode(errors='replace')}")
                findings += 1
    print(f"withdrawn: {checked} files checked, {findings} withdrawn shapes found")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
