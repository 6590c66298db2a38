#!/usr/bin/env python3
"""Patched copy of the sources for a functional ECO.

Copies the RTL, the bench, the reference model and the SRAM models into a
folder of the build, applies each patch of eco/ to that copy with patch -p1,
and writes a design file for the copy whose paths name the patched files.
The sources of the release stay as they are.

    scripts/eco_sources.py --out build/eco/src --patch eco/rtl.patch --patch eco/tb.patch

Patches apply in the order given, so a later one may find its hunks moved
(an offset), but never changed (no fuzz). patch's own output is printed.
With --unless-same the copy is left as it is when the content of its inputs
(the design file, the copied folders and the patches) has not changed since
it was written, so that it can be called each time make reads the Makefile.
"""
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys


def fail(message):
    sys.exit(f"eco_sources: FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--copy", action="append", default=["rtl", "tb", "models", "tests"])
    parser.add_argument("--unless-same", action="store_true")
    arguments = parser.parse_args()

    out = arguments.out
    digest = hashlib.sha256()
    inputs = [arguments.design] + arguments.patch
    for folder in arguments.copy:
        for root, folders, files in os.walk(folder):
            folders.sort()
            inputs += [os.path.join(root, name) for name in sorted(files)]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"no file {path}")
        digest.update(path.encode() + b"\0" + open(path, "rb").read() + b"\0")
    stamp = os.path.join(out, "inputs.sha256")
    if arguments.unless_same and os.path.isfile(stamp) and open(stamp).read().strip() == digest.hexdigest():
        return
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for folder in arguments.copy:
        if not os.path.isdir(folder):
            fail(f"no folder {folder}")
        shutil.copytree(folder, os.path.join(out, folder))
    for patch in arguments.patch:
        if not os.path.isfile(patch):
            fail(f"no patch {patch}")
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-F0", "-d", out, "-i",
                                 os.path.abspath(patch)], capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "fuzz" in result.stdout:
            sys.stderr.write(result.stderr)
            fail(f"{patch} does not apply cleanly")
        print(f"eco_sources: applied {patch}")

    design = json.load(open(arguments.design))
    prefix = os.path.normpath(out)

    def moved(path):
        first = path.split("/", 1)[0]
        return os.path.join(prefix, path) if first in arguments.copy else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design.get("bench", {})
    bench["files"] = [moved(path) for path in bench.get("files", [])]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    if "model" in design:
        design["model"] = moved(design["model"])
    # A patch of the bench may add runs: eco/bench.json lists the plusargs of the patched bench.
    plusargs = os.path.join(os.path.dirname(arguments.patch[0]) if arguments.patch else "eco", "bench.json")
    if os.path.isfile(plusargs):
        bench["plusargs"] = json.load(open(plusargs))["plusargs"]
    with open(os.path.join(out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    print(f"eco_sources: wrote {os.path.join(out, 'design.json')}")


if __name__ == "__main__":
    main()
