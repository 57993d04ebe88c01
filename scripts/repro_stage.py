#!/usr/bin/env python3
"""Run one flow stage again in an empty folder and compare what it writes.

The stage's command is taken from `make -n` in a clean clone of the given
commit. Its inputs under build/ are copied from an existing build folder
(that folder's stamp for the stage must match the clone's inputs, or the
comparison means nothing and the script stops). The stage is then run in the
clone, at the thread count that the flow pins, and each output is compared
by SHA-256 with the one in the existing build folder. Two fields hold the
time of writing and are compared with that time blanked: the *DATE line of
a SPEF, and the dates of the library and of each structure in a GDS. An
output equal only once those are blanked is reported as "dates"; any other
difference as DIFFERS, with the first differing lines of a text output.

Exit status: 0 when every output is byte-identical, 1 when any differs,
2 when the stage could not be run or compared.

usage: repro_stage.py --build DIR --work DIR --stage LEVEL/STAGE [--commit REV] [--repo DIR]
"""
import argparse
import difflib
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"repro_stage: {message}", file=sys.stderr)
    sys.exit(2)


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def undated(path):
    """The file's bytes with the time of writing blanked (SPEF, GDS)."""
    data = open(path, "rb").read()
    if path.endswith(".spef"):
        return re.sub(rb"(?m)^\*DATE .*$", b"*DATE", data, count=1)
    if path.endswith(".gds"):
        out = bytearray(data)
        at = 0
        while at + 4 <= len(out):
            size = int.from_bytes(out[at:at + 2], "big")
            kind = int.from_bytes(out[at + 2:at + 4], "big")
            if size < 4:
                fail(f"{path}: GDS record of length {size} at byte {at}")
            if kind in (0x0102, 0x0502):   # BGNLIB, BGNSTR: two dates
                out[at + 4:at + size] = bytes(size - 4)
            at += size
        if at != len(out):
            fail(f"{path}: GDS ends inside a record")
        return bytes(out)
    return data


def stage_command(clone, stage):
    """The stamp.py command line for build/<stage>.stamp, from make -n."""
    goal = "rfp-gds"   # every stage of both levels, the slice's views too
    text = subprocess.run(["make", "-n", "-C", clone, goal], capture_output=True,
                          text=True, check=False)
    if text.returncode != 0:
        fail(f"make -n {goal} failed: {text.stderr.strip()[:400]}")
    joined = text.stdout.replace("\\\n", " ")
    wanted = f"--stamp build/{stage}.stamp"
    lines = [line for line in joined.splitlines() if wanted in line]
    if len(lines) != 1:
        fail(f"expected one recipe with {wanted}, found {len(lines)}")
    return shlex.split(lines[0])


def listed(words, flag):
    """The words after a flag up to the next flag or the '--'."""
    if flag not in words:
        return []
    out = []
    for word in words[words.index(flag) + 1:]:
        if word.startswith("--"):
            break
        out.append(word)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="existing build folder to compare with")
    parser.add_argument("--work", required=True, help="empty folder for the clone and its build")
    parser.add_argument("--stage", required=True, help="LEVEL/STAGE, as in build/LEVEL/STAGE.stamp")
    parser.add_argument("--commit", default="HEAD")
    parser.add_argument("--repo", default=REPO, help="repository to clone (default: this one)")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    work = os.path.abspath(args.work)
    if os.path.exists(work):
        fail(f"{work} exists; give an empty folder")
    clone = os.path.join(work, "src")
    os.makedirs(os.path.join(work, "build"))
    subprocess.run(["git", "clone", "-q", args.repo, clone], check=True)
    subprocess.run(["git", "-C", clone, "checkout", "-q", args.commit], check=True)
    os.symlink(os.path.join(work, "build"), os.path.join(clone, "build"))

    words = stage_command(clone, args.stage)
    inputs = listed(words, "--inputs")
    outputs = listed(words, "--outputs")
    if not outputs:
        fail("the stage lists no outputs")
    for path in inputs:
        if path.startswith("build/"):
            source = os.path.join(build, path[len("build/"):])
            if not os.path.isfile(source):
                fail(f"input {path} is not in {build}")
            target = os.path.join(work, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)

    # the existing stamp must be the one that these inputs give
    stamp_word = listed(words, "--stamp")[0]
    old_stamp = os.path.join(build, stamp_word[len("build/"):])
    if not os.path.isfile(old_stamp):
        fail(f"no stamp {old_stamp} in the existing build")
    sys.path.insert(0, os.path.join(clone, "flow"))
    import stamp as stamp_module  # noqa: E402  (the clone's own digest)
    command = words[words.index("--") + 1:]
    cwd = os.getcwd()
    os.chdir(clone)
    wanted = stamp_module.digest(inputs, command)
    os.chdir(cwd)
    if open(old_stamp).read().strip() != wanted:
        fail(f"{old_stamp} does not match the inputs of commit {args.commit}: "
             "the existing outputs were not made from them")

    print(f"repro_stage: running {args.stage} in {clone}", flush=True)
    result = subprocess.run(words, cwd=clone)
    if result.returncode != 0:
        fail(f"stage {args.stage} failed (exit {result.returncode})")

    differ = 0
    for path in outputs:
        old = os.path.join(build, path[len("build/"):])
        new = os.path.join(work, path)
        if not os.path.isfile(old) or not os.path.isfile(new):
            fail(f"output {path} missing in {'old' if not os.path.isfile(old) else 'new'} build")
        same = sha256(old) == sha256(new)
        dates = not same and undated(old) == undated(new)
        verdict = "same   " if same else "dates  " if dates else "DIFFERS"
        print(f"{verdict} {path} {os.path.getsize(old)} {os.path.getsize(new)}")
        if not same and not dates:
            differ += 1
            if not re.search(r"\.(odb|gds|png)$", path):
                with open(old, errors="replace") as a, open(new, errors="replace") as b:
                    diff = list(difflib.unified_diff(a.readlines(), b.readlines(), "old", "new", n=0))
                print("".join(diff[:20]), end="")
    print(f"repro_stage: {args.stage}: {len(outputs) - differ} of {len(outputs)} outputs identical"
          " (byte for byte, or apart from the dates of writing)")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
