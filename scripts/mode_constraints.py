import pathlib
import sys
import tomllib


def fail(message):
    print(f"mode_constraints: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: mode_constraints.py CONFIGURATION MODE")
configuration, mode = pathlib.Path(sys.argv[1]), sys.argv[2]
if not configuration.is_file():
    fail(f"no file {configuration}")
modes = tomllib.loads(configuration.read_text()).get("mode", [])
found = [entry for entry in modes if entry.get("name") == mode]
if len(found) != 1:
    fail(f"{configuration} has {len(found)} modes named {mode}")
files = found[0].get("sdc", [])
if isinstance(files, str):
    files = [files]
if not files:
    fail(f"mode {mode} of {configuration} names no SDC")
root = pathlib.Path(__file__).resolve().parent.parent
for name in files:
    if not (root / name).is_file():
        fail(f"mode {mode} names {name}, which does not exist")
print(" ".join(str(root / name) for name in files))
