#!/usr/bin/env python3
import argparse
import hashlib
import json
import posixpath
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LIST = ROOT / "tests/release_inputs.txt"

# RELEASE BUILDS
# The files that a flow configuration names, the scripts and records that
# those hooks source by their own location, and the RTL of the design JSON
# that it names are found from the configuration. The rest are listed here,
# a folder standing for the files that it holds at the release.
RELEASES = {
    "1.1": {"config": "flow/config.mk",
            "more": ["flow/constraints", "flow/platform", "flow/synth", "eco", "signoff/rigaudon_lta.toml",
                     "signoff/rigaudon_lta.design.toml", "signoff/rigaudon_lta_eco.toml",
                     "signoff/rigaudon_lta.limits.toml"]},
    "1.2": {"config": "flow/r12/config.mk",
            "more": ["flow/constraints", "flow/platform", "flow/synth", "flow/r12/flow.sdc",
                     "flow/r12/stage_margins.toml"]},
}

MAKE_REFERENCE = re.compile(r"\$\((\w+)\)((?:/[\w.+-]+)*)")
ASSIGNMENT = re.compile(r"^(export\s+)?(\w+)\s*(?::=|\?=|\+=|=)\s*(.*)$")
SCRIPT_REFERENCE = re.compile(r"\[file join \[file dirname \[info script\]\]((?:\s+[\w.+-]+)+)\s*\]")
SECTION = re.compile(r"^\[release (\S+)\]$")
SOURCE = re.compile(r"^# release (\S+) taken at ([0-9a-f]{40}) \((.*)\)$")


def git(*arguments):
    return subprocess.run(["git", *arguments], cwd=ROOT, check=True, capture_output=True, text=True).stdout


def blob_hash(data):
    return hashlib.sha1(b"blob %d\0" % len(data) + data).hexdigest()


# DERIVATION FROM A REVISION
def config_paths(text, name):
    # PROJECT_ROOT is worked out by make from the configuration's own place,
    # which is the repository's root for every release configuration.
    places = {"PROJECT_ROOT": ""}
    paths = []
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if re.match(r"^-?s?include\s", line):
            raise ValueError(f"{name} includes another makefile, which is not followed")
        assignment = ASSIGNMENT.match(line)
        value = assignment.group(3) if assignment else line
        resolved = []
        for variable, rest in MAKE_REFERENCE.findall(value):
            if variable not in places:
                continue
            path = posixpath.normpath(posixpath.join(places[variable], rest.lstrip("/")))
            if path == ".":
                path = ""
            if path.startswith(".."):
                raise ValueError(f"{name} names {path}, outside the repository")
            resolved.append(path)
        whole = MAKE_REFERENCE.fullmatch(value.strip())
        if assignment and whole and resolved:
            places[assignment.group(2)] = resolved[0]
            if not assignment.group(1):
                continue
        paths += [path for path in resolved if path and path.split("/")[0] != "build"]
    return paths


def release_files(release, revision):
    spec = RELEASES[release]
    tree = {}
    for line in git("ls-tree", "-r", "--full-tree", revision).splitlines():
        meta, name = line.split("\t", 1)
        tree[name] = meta.split()[2]
    files = {}

    def add(path, source):
        if path in tree:
            files[path] = tree[path]
            return
        held = [name for name in tree if name.startswith(path + "/")]
        if not held:
            raise ValueError(f"{source} names {path}, which {revision} does not hold")
        for name in held:
            files[name] = tree[name]

    def read(path):
        return git("cat-file", "blob", tree[path])

    config = spec["config"]
    add(config, "the release table")
    named = config_paths(read(config), config)
    for path in named:
        add(path, config)
    for path in spec["more"]:
        add(path, "the release table")

    # RTL of the design JSON
    designs = [path for path in named if path.endswith(".json")]
    if not designs:
        raise ValueError(f"{config} names no design JSON")
    for design in designs:
        entries = json.loads(read(design))
        if not entries.get("files"):
            raise ValueError(f"{design} lists no RTL file")
        for path in entries["files"] + (entries.get("inc") or []):
            add(posixpath.normpath(path), design)

    # Scripts and records that a hook reads beside itself
    pending = [path for path in files if path.endswith(".tcl")]
    while pending:
        script = pending.pop()
        for parts in SCRIPT_REFERENCE.findall(read(script)):
            path = posixpath.normpath(posixpath.join(posixpath.dirname(script), *parts.split()))
            if path not in files:
                add(path, script)
                if path.endswith(".tcl"):
                    pending.append(path)
    return files


# LIST FILE
def read_list(path):
    sources = {}
    parts = {}
    part = None
    for line in Path(path).read_text().splitlines():
        source = SOURCE.match(line)
        section = SECTION.match(line)
        if source:
            sources[source.group(1)] = (source.group(2), source.group(3))
        elif line.startswith("#") or not line.strip():
            continue
        elif section:
            part = parts.setdefault(section.group(1), {})
        else:
            digest, _, name = line.partition(" ")
            if part is None or not re.fullmatch(r"[0-9a-f]{40}", digest) or not name:
                raise ValueError(f"cannot read '{line}'")
            part[name] = digest
    return sources, parts


def write_list(path, sources, parts):
    lines = ["# Generated by tests/release_inputs.py --write-release: git blob of every file that the builds of",
             "# the releases read, each release's part taken from its own revision."]
    for release in sorted(parts):
        revision, subject = sources[release]
        lines.append(f"# release {release} taken at {revision} ({subject})")
    for release in sorted(parts):
        lines += ["", f"[release {release}]"]
        lines += [f"{digest} {name}" for name, digest in sorted(parts[release].items())]
    temporary = Path(str(path) + ".tmp")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(path)


def write(path, requests):
    sources, parts = read_list(path) if Path(path).exists() else ({}, {})
    for release, revision in requests:
        if release not in RELEASES:
            raise ValueError(f"release {release} is not in the release table")
        commit = git("rev-parse", "--verify", f"{revision}^{{commit}}").strip()
        subject = git("log", "-1", "--format=%s", commit).strip()
        if len(subject) > 60:
            subject = subject[:60].rsplit(" ", 1)[0] + " ..."
        parts[release] = release_files(release, commit)
        sources[release] = (commit, subject)

    # A file that two releases read must be the same in both, since release
    # 1.1's inputs never change.
    for release, files in parts.items():
        for other, other_files in parts.items():
            if other <= release:
                continue
            for name in sorted(set(files) & set(other_files)):
                if files[name] != other_files[name]:
                    raise ValueError(f"{name} differs between release {release} ({sources[release][0][:7]}) and "
                                     f"release {other} ({sources[other][0][:7]})")
    write_list(path, sources, parts)
    for release, _ in requests:
        revision, subject = sources[release]
        print(f"release_inputs: release {release}, {len(parts[release])} files from {revision[:7]} ({subject})")
    return 0


# CHECK OF THE WORK TREE
def check(path):
    try:
        sources, parts = read_list(path)
        for release in RELEASES:
            if not parts.get(release):
                raise ValueError(f"{path} has no files of release {release}")
            if release not in sources:
                raise ValueError(f"{path} does not say from which revision release {release} was taken")
    except (OSError, ValueError) as error:
        print(f"release_inputs: FAIL {error}")
        return 1

    failed = 0
    total = 0
    for release in sorted(parts):
        misses = 0
        for name, digest in sorted(parts[release].items()):
            file = ROOT / name
            if not file.is_file():
                print(f"missing: {name} (release {release})")
                misses += 1
            elif blob_hash(file.read_bytes()) != digest:
                print(f"changed: {name} (release {release})")
                misses += 1
        revision = sources[release][0][:7]
        count = len(parts[release])
        if misses:
            print(f"release_inputs: release {release} FAIL, {misses} of {count} files differ from {revision}")
        else:
            print(f"release_inputs: release {release} PASS, {count} files as at {revision}")
        failed += misses
        total += count
    print(f"release_inputs: {'FAIL' if failed else 'PASS'}, {failed} of {total} files differ")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write-release", nargs=2, action="append", metavar=("RELEASE", "REVISION"),
                        help="write a release's part of the list from a committed revision")
    parser.add_argument("--list", default=str(LIST))
    args = parser.parse_args()
    if args.write_release:
        try:
            return write(args.list, args.write_release)
        except (OSError, ValueError, subprocess.CalledProcessError) as error:
            detail = error.stderr.strip() if isinstance(error, subprocess.CalledProcessError) else error
            print(f"release_inputs: cannot write the list: {detail}")
            return 1
    return check(args.list)


if __name__ == "__main__":
    sys.exit(main())
