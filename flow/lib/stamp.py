#!/usr/bin/env python3
# ============================================================================
# stamp.py -- stage input stamp, rewritten on content change
# ============================================================================
"""Usage: stamp.py STAMP [NAME=VALUE ...] -- INPUT ...

STAMP lists the SHA-256 of every input and the given values. It is
rewritten only when one of them differs from the stamp on disk, so a
target that depends on STAMP is remade on content, never on dates alone.
"""

import hashlib
import json
import os
import sys


def load_cache(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError):
        return {}


# Hashes of large databases are kept by size, date and inode, so an
# unchanged file is read once.
def file_hash(path, cache):
    status = os.stat(path)
    key = [status.st_size, status.st_mtime_ns, status.st_ino]
    entry = cache.get(path)
    if entry and entry[:3] == key:
        return entry[3]
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    cache[path] = key + [digest.hexdigest()]
    return digest.hexdigest()


def main(argv):
    if len(argv) < 3 or "--" not in argv:
        sys.exit(__doc__)
    split = argv.index("--")
    stamp, values, inputs = argv[1], argv[2:split], argv[split + 1:]
    cache_path = os.path.join(os.path.dirname(stamp) or ".", ".hashes.json")
    cache = load_cache(cache_path)

    lines = ["value " + value for value in values]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("stamp: missing input " + " ".join(missing))
    for path in sorted(set(inputs)):
        lines.append(file_hash(path, cache) + "  " + path)
    text = "\n".join(lines) + "\n"

    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(cache_path + ".tmp", "w") as handle:
        json.dump(cache, handle)
    os.replace(cache_path + ".tmp", cache_path)

    try:
        with open(stamp) as handle:
            old = handle.read()
    except OSError:
        old = None
    if old == text:
        return
    if old is None:
        print(f"stamp {os.path.basename(stamp)}: new")
    else:
        before = set(old.splitlines())
        changed = [line.split("  ", 1)[-1] for line in lines if line not in before]
        print(f"stamp {os.path.basename(stamp)}: changed {' '.join(changed) or '(inputs removed)'}")
    with open(stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".tmp", stamp)


if __name__ == "__main__":
    main(sys.argv)
