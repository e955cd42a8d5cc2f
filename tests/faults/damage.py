import os
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"{Path(sys.argv[0]).name}: {message}")


# The damage is written in place. Refuse where build/ is a link, as in a checkout, and any
# path outside the copy's own build/, because either would damage the layout that everyone reads.
def built_file(name):
    if Path("build").is_symlink():
        fail("build/ is a link to the shared build; run this only in a copy of the project")
    path = Path(name)
    if path.is_absolute() or path.parts[:1] != ("build",) or ".." in path.parts:
        fail(f"{name} is not a relative path under build/ of this copy")
    if not path.is_file():
        fail(f"nothing to damage, {name} does not exist")
    return path


# the block's layout folder, which the fault's build line names (build/flow, build/flow_compact)
def layout_file(name):
    if len(sys.argv) != 2:
        fail(f"give the layout folder that holds {name}, as the fault's build line names it")
    return built_file(Path(sys.argv[1]) / name)


def rewrite(path, lines):
    damaged = path.with_name(path.name + ".damaged")
    with damaged.open("w") as handle:
        handle.writelines(lines)
    os.replace(damaged, path)


def def_units(path):
    with path.open() as handle:
        for line in handle:
            tokens = line.split()
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(tokens[3])
            if tokens[:1] == ["COMPONENTS"]:
                break
    fail(f"{path} has no UNITS line")
