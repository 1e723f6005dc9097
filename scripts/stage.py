"""Run an ECO stage only when the content of its inputs has changed.

Each stage records the hash of its inputs, chained with the recorded hash
of the stage before it, so a stage is redone when its own inputs or those of
any earlier stage change, whatever the dates of a fresh checkout.
"""

import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time


def content_hash(previous, patterns):
    digest = hashlib.sha256(previous.encode())
    for pattern in patterns:
        paths = sorted(path for path in glob.glob(pattern, recursive=True) if os.path.isfile(path))
        if not paths:
            sys.exit(f"stage: {pattern} matches no file")
        for path in paths:
            digest.update(path.encode())
            with open(path, "rb") as stream:
                digest.update(hashlib.sha256(stream.read()).digest())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder that holds the stage hashes")
    parser.add_argument("stage", help="name of this stage")
    parser.add_argument("--after", help="stage whose hash this one extends")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--results", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("stage: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    previous = ""
    if args.after:
        after_file = os.path.join(args.folder, args.after + ".hash")
        if not os.path.exists(after_file):
            sys.exit(f"stage: {args.stage} needs {args.after}, which has not run")
        with open(after_file) as stream:
            previous = stream.read().strip()
    wanted = content_hash(previous, args.inputs)

    hash_file = os.path.join(args.folder, args.stage + ".hash")
    present = all(os.path.exists(path) for path in args.results)
    if present and os.path.exists(hash_file):
        with open(hash_file) as stream:
            if stream.read().strip() == wanted:
                print(f"stage {args.stage}: inputs unchanged, kept")
                return

    os.makedirs(args.folder, exist_ok=True)
    if os.path.exists(hash_file):
        os.remove(hash_file)
    start = time.time()
    status = subprocess.call(command)
    seconds = time.time() - start
    with open(os.path.join(args.folder, "times.txt"), "a") as stream:
        stream.write(f"{args.stage} {seconds:.0f} s, exit {status}\n")
    print(f"stage {args.stage}: {seconds:.0f} s")
    if status != 0:
        sys.exit(f"stage {args.stage} failed")
    missing = [path for path in args.results if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.stage}: no {' '.join(missing)}")
    with open(hash_file, "w") as stream:
        stream.write(wanted + "\n")


if __name__ == "__main__":
    main()
