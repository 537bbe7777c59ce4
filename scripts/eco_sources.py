#!/usr/bin/env python3
"""Copy the release sources and apply the ECO's patches to the copy.

usage: scripts/eco_sources.py OUT PATCH...

OUT receives design.json, rtl/ and tb/ with every patch applied in the order given, and the
copy's design.json names its files inside OUT, so that tools read the patched files from the
project's root.
"""
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    out = pathlib.Path(sys.argv[1])
    patches = sys.argv[2:]
    if not patches:
        sys.exit("eco_sources: no patch given")
    partial = out.with_name(out.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)
    partial.mkdir(parents=True)
    shutil.copy("design.json", partial / "design.json")
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, partial / folder)

    for patch in patches:
        with open(patch) as text:
            subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--quiet",
                            "-d", str(partial)], stdin=text, check=True)
        print(f"eco_sources: applied {patch}")

    # paths inside the copy
    design = json.loads((partial / "design.json").read_text())
    design["files"] = [f"{out}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
    design["model"] = f"{out}/{design['model']}"
    (partial / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    partial.rename(out)


if __name__ == "__main__":
    main()
