#!/usr/bin/env python3
"""Patched copy of the frozen release's sources, with its cases compared to the release's."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# what the patch, the model and the testbench need, copied as released
COPIED = ["rtl", "model", "tb", "tests", "doc", "designs/sgm_top.json", "scripts/bench_files.py"]
CASE_ROOTS = ["tests/cases", "tests/illegal"]

# cases whose APB reads expect ID, so that only the ID words may change
ID_CASES = {"apb", "race", "reset_apb", "reset_both"}
ID_RELEASED = "53474d01"
ID_PATCHED = "53474d02"
DATA_DIGITS = 8


class PatchError(Exception):
    pass


def copy_sources(root, out):
    if out.exists():
        if out == root or root.is_relative_to(out):
            raise PatchError(f"{out} holds the repository, refusing to replace it")
        shutil.rmtree(out)
    for name in COPIED:
        source = root / name
        if not source.exists():
            raise PatchError(f"{source} is missing")
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy2(source, target)


def apply_patch(patch, out):
    # fuzz 0 turns a hunk that needs fuzz into a reject; an offset is refused
    # here as well, because the patch must fit the released files exactly
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
               "--reject-file=-", "-d", str(out), "-i", str(patch.resolve())]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (out / "patch.log").write_text(output)
    bad = [line for line in output.splitlines() if re.search(r"offset|fuzz|FAILED|reject|malformed|can't find", line, re.I)]
    if result.returncode != 0 or bad:
        raise PatchError("patch did not apply cleanly:\n" + "\n".join(bad or output.splitlines()[-5:]))
    patched = [line.split(" ", 2)[-1] for line in output.splitlines() if line.startswith("patching file ")]
    if not patched:
        raise PatchError("patch changed no file")
    return patched


def generate_cases(out):
    result = subprocess.run([sys.executable, str(out / "model" / "make_cases.py")], capture_output=True, text=True)
    (out / "make_cases.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise PatchError("make_cases.py failed:\n" + (result.stdout + result.stderr)[-2000:])


def compare_file(released, copy, id_case):
    """The number of ID words changed (0 for equal files), or a message that
    names the first line differing in any other way."""
    old = released.read_bytes()
    new = copy.read_bytes()
    if old == new:
        return 0
    old_lines = old.decode().splitlines(keepends=True)
    new_lines = new.decode().splitlines(keepends=True)
    changed = 0
    for number, (before, after) in enumerate(zip(old_lines, new_lines), 1):
        if before == after:
            continue
        word_before = before.rstrip("\n")
        word_after = after.rstrip("\n")
        if (id_case and word_before[-DATA_DIGITS:] == ID_RELEASED and word_after[-DATA_DIGITS:] == ID_PATCHED
                and word_before[:-DATA_DIGITS] == word_after[:-DATA_DIGITS] and before.endswith("\n") == after.endswith("\n")):
            changed += 1
            continue
        return f"{copy.name} line {number}: released {word_before!r}, copy {word_after!r}"
    if len(old_lines) != len(new_lines):
        return f"{copy.name}: released {len(old_lines)} lines, copy {len(new_lines)} lines"
    return changed


def compare_cases(released_root, copy_root):
    """One row per case folder (where, name, verdict, failed) and whether all passed."""
    rows = []
    for where in CASE_ROOTS:
        released = released_root / where
        copied = copy_root / where
        if not released.is_dir():
            rows.append((where, "-", f"FAIL: released folder {released} is missing", True))
            continue
        names = sorted(entry.name for entry in released.iterdir() if entry.is_dir())
        new = sorted(entry.name for entry in copied.iterdir() if entry.is_dir()) if copied.is_dir() else []
        if not names:
            rows.append((where, "-", f"FAIL: no case folder in {released}", True))
        for name in names:
            rows.append((where, name, *compare_case(released / name, copied / name, name in ID_CASES)))
        for name in sorted(set(new) - set(names)):
            rows.append((where, name, "new in the copy", False))
    return rows, not any(row[3] for row in rows)


def compare_case(released, copied, id_case):
    if not copied.is_dir():
        return "FAIL: missing from the copy", True
    released_files = sorted(path.name for path in released.iterdir())
    copied_files = sorted(path.name for path in copied.iterdir())
    if released_files != copied_files:
        return f"FAIL: files differ, released {released_files}, copy {copied_files}", True
    changed = 0
    for name in released_files:
        verdict = compare_file(released / name, copied / name, id_case)
        if isinstance(verdict, str):
            return f"FAIL: {verdict}", True
        changed += verdict
    if changed:
        return f"{changed} ID {'word' if changed == 1 else 'words'} changed", False
    return "identical", False


def write_report(path, rows, passed, header):
    width = max(len(f"{where}/{name}") for where, name, _, _ in rows) if rows else 10
    lines = header + [f"{f'{where}/{name}':{width}s}  {verdict}" for where, name, verdict, _ in rows]
    lines.append(f"case diff: {'pass' if passed else 'FAIL'}, {sum(1 for row in rows if row[3])} failed of {len(rows)}")
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def check_design(design_path, released_path, copy):
    """Problems of a design description that runs the patched copy: it must be
    the released one with its sources, bench, spec and model taken from the
    copy, and with the copy's runs, each reading the copy's cases."""
    design = json.loads(design_path.read_text())
    released = json.loads(released_path.read_text())
    runs = json.loads((copy / "designs" / "sgm_top.json").read_text())["bench"]["plusargs"]
    problems = []

    def moved(paths):
        return [f"{copy}/{path}" for path in paths]

    def expect(what, found, wanted):
        if found != wanted:
            problems.append(f"{what}: {found!r}, expected {wanted!r}")

    for key in sorted(set(design) | set(released)):
        if key not in ("files", "bench", "spec", "model"):
            expect(key, design.get(key), released.get(key))
    expect("files", design.get("files"), moved(released["files"]))
    expect("spec", design.get("spec"), f"{copy}/{released['spec']}")
    expect("model", design.get("model"), f"{copy}/{released['model']}")
    bench = design.get("bench", {})
    for key in sorted(set(bench) | set(released["bench"])):
        if key not in ("files", "data", "plusargs"):
            expect(f"bench {key}", bench.get(key), released["bench"].get(key))
    expect("bench files", bench.get("files"), moved(released["bench"]["files"]))
    expect("bench data", bench.get("data"), moved(released["bench"]["data"]))
    expect("bench plusargs", bench.get("plusargs"), [f"+cases={copy}/tests/cases {run}" for run in runs])

    paths = design.get("files", []) + bench.get("files", []) + bench.get("data", [])
    paths += [design.get("spec", ""), design.get("model", "")]
    for run in bench.get("plusargs", []):
        words = dict(word.lstrip("+").split("=", 1) for word in run.split() if "=" in word)
        paths.append(f"{words.get('cases', 'tests/cases')}/{words.get('test', '')}")
    problems += [f"missing: {path}" for path in paths if not Path(path).exists()]
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", type=Path, help="unified diff against the released files")
    parser.add_argument("--out", type=Path, help="folder for the patched copy, replaced if present")
    parser.add_argument("--root", type=Path, default=ROOT, help="repository root holding the release")
    parser.add_argument("--check-only", nargs=2, type=Path, metavar=("RELEASED", "COPY"),
                        help="only compare the cases of two repository roots")
    parser.add_argument("--report", type=Path, help="report file, COPY/case_diff.rpt unless given")
    parser.add_argument("--check-design", nargs=3, type=Path, metavar=("DESIGN", "RELEASED", "COPY"),
                        help="only check a design description of the copy against the released one;"
                             " paths are taken from the current folder")
    args = parser.parse_args()

    if args.check_design:
        design, released, copy = args.check_design
        try:
            problems = check_design(design, released, copy)
        except (OSError, ValueError, KeyError) as error:
            problems = [f"unreadable: {error}"]
        for problem in problems:
            print(f"{design}: {problem}")
        print(f"{design}: {'FAIL' if problems else 'pass'}, {len(problems)} problems")
        return 1 if problems else 0

    try:
        if args.check_only:
            released, copy = (path.resolve() for path in args.check_only)
            header = [f"released {released}", f"copy {copy}"]
        else:
            if not args.patch or not args.out:
                parser.error("--patch and --out are needed unless --check-only is given")
            released = args.root.resolve()
            copy = args.out.resolve()
            copy_sources(released, copy)
            patched = apply_patch(args.patch, copy)
            generate_cases(copy)
            header = [f"released {released}", f"copy {copy}", f"patch {args.patch.resolve()}",
                      f"patched files: {' '.join(patched)}"]
        rows, passed = compare_cases(released, copy)
        write_report(args.report or copy / "case_diff.rpt", rows, passed, header)
    except PatchError as error:
        print(f"eco_source: {error}", file=sys.stderr)
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
