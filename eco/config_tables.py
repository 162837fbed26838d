import argparse
import json
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def load(path):
    if not path.is_file():
        fail(f"no file {path}")
    try:
        return tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} cannot be read: {error}")


def leave_out(table, key, path):
    *parents, last = key.split(".")
    for parent in parents:
        table = table.get(parent, {})
        if not isinstance(table, dict):
            fail(f"{key} of {path} is not a table")
    table.pop(last, None)


def main():
    parser = argparse.ArgumentParser(description="the tables of a sign-off configuration and its included files "
                                                 "that a stage reads, as JSON without comments")
    parser.add_argument("config", type=Path)
    parser.add_argument("--leave-out", nargs="*", default=[], metavar="KEY",
                        help="keys that the stage does not read, dotted for a key inside a table")
    arguments = parser.parse_args()

    files = [arguments.config]
    tables = {}
    while files:
        path = files.pop(0)
        if str(path) in tables:
            continue
        content = load(path)
        included = content.get("include", [])
        files += [Path(name) for name in ([included] if isinstance(included, str) else included)]
        for key in arguments.leave_out:
            leave_out(content, key, path)
        tables[str(path)] = content
    print(json.dumps(tables, indent=1, sort_keys=True))


main()
