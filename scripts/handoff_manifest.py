# ===========================================================================
# handoff_manifest.py : size and checksum of every hand-off view
# ===========================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# Views that each level must carry, by file name within its folder
REQUIRED = {
    "hist_chan": ["hist_chan.gds", "hist_chan.lef", "hist_chan.v",
                  "hist_chan_slow.lib", "hist_chan_typ.lib", "hist_chan_fast.lib",
                  "hist_chan_slow_1p08V_125C.spef", "hist_chan_typ_1p20V_25C.spef",
                  "hist_chan_fast_1p32V_m40C.spef",
                  "hist_chan.sdc", "hist_chan_shift.sdc", "hist_chan_budget.tcl"],
    "hist_top": ["hist_top.gds", "hist_top.lef", "hist_top.v",
                 "hist_top_slow.lib", "hist_top_typ.lib", "hist_top_fast.lib",
                 "hist_top_slow_1p08V_125C.spef", "hist_top_typ_1p20V_25C.spef",
                 "hist_top_fast_1p32V_m40C.spef",
                 "hist_top.sdc", "hist_top_shift.sdc"],
}


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--layout-commit", default="",
                        help="commit that the layouts were built from, if not this checkout's")
    args = parser.parse_args()

    failures = []
    rows = []
    for level, names in REQUIRED.items():
        for name in names:
            path = args.folder / level / name
            if not path.is_file() or path.stat().st_size == 0:
                failures.append(f"missing or empty view {path}")
                continue
            rows.append((f"{level}/{name}", path.stat().st_size, checksum(path)))
    extra = sorted(str(path.relative_to(args.folder)) for path in args.folder.glob("*/*")
                   if str(path.relative_to(args.folder)) not in {row[0] for row in rows}
                   and path.parent.name in REQUIRED)
    for name in extra:
        failures.append(f"view not in the list: {name}")

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    manifest = args.folder / "MANIFEST.tsv"
    with open(manifest, "w") as output:
        output.write(f"# commit\t{commit}{' with local changes' if changed else ''}\n")
        output.write(f"# layout commit\t{args.layout_commit or commit}\n")
        output.write("file\tbytes\tsha256\n")
        for name, size, digest in rows:
            output.write(f"{name}\t{size}\t{digest}\n")
    print(f"{manifest}: {len(rows)} views, commit {commit[:10]}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("handoff_manifest: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
