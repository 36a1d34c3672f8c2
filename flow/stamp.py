import argparse
import hashlib
import os
import re

ENV_PATTERNS = (
    re.compile(r"env\((\w+)\)"),
    re.compile(r"environ(?:\.get)?[\[(]\s*[\"'](\w+)[\"']"),
    re.compile(r"getenv\(\s*[\"'](\w+)[\"']"),
)
SCRIPT_SUFFIXES = (".tcl", ".py", ".sh", ".sdc")

parser = argparse.ArgumentParser(description="Write a stage's input stamp when the content of its inputs changed.")
parser.add_argument("stamp")
parser.add_argument("--files", nargs="*", default=[])
parser.add_argument("--text", default="", help="the stage's command, with its own settings")
arguments = parser.parse_args()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


lines = [f"command {arguments.text}"]
names = set()
for path in sorted(set(arguments.files)):
    # An upstream file is missing only under make -n, before its stage has run.
    if not os.path.isfile(path):
        lines.append(f"file {path} missing")
        continue
    lines.append(f"file {path} {digest(path)}")
    if path.endswith(SCRIPT_SUFFIXES):
        with open(path, errors="replace") as file:
            text = file.read()
        for pattern in ENV_PATTERNS:
            names.update(pattern.findall(text))
names.update(re.findall(r"\b([A-Z][A-Z0-9_]+)=", arguments.text))

# Settings read by the scripts, as make exports them
for name in sorted(names):
    lines.append(f"setting {name}={os.environ.get(name, '<unset>')}")

content = "\n".join(lines) + "\n"


def read(path):
    if not os.path.isfile(path):
        return None
    with open(path) as file:
        return file.read()


# Each stage keeps, beside its stamp, the stamp that it was built from,
# dated as its output (the run macro of flow/Makefile). A stamp that comes
# back to that content, after make -n or a setting tried and undone, is
# dated before the output again, so that nothing is redone.
built = arguments.stamp + ".built"
if content != read(arguments.stamp):
    os.makedirs(os.path.dirname(arguments.stamp), exist_ok=True)
    with open(arguments.stamp, "w") as file:
        file.write(content)
    if content != read(built):
        print(f"stamp: {os.path.basename(arguments.stamp)} changed")
if content == read(built):
    built_time = os.stat(built).st_mtime
    os.utime(arguments.stamp, (built_time - 1, built_time - 1))
