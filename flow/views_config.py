"""Print the layout folder or a mode's SDC files of a sign-off configuration, for make views."""
import argparse
import os
import sys
import tomllib


def load(path, seen):
    if path in seen:
        sys.exit(f"views_config: {path} is included twice")
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"views_config: cannot read {path}: {error}")
    include = config.get("include", [])
    parts = []
    for name in [include] if isinstance(include, str) else include:
        parts += load(name, seen)
    return parts + [config]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration, from the project's root")
    parser.add_argument("what", choices=["layout", "modes", "sdc"])
    parser.add_argument("mode", nargs="?", help="the mode whose SDC files to print")
    args = parser.parse_args()

    parts = load(args.config, set())
    defs = [part["files"]["def"] for part in parts if "def" in part.get("files", {})]
    modes = {}
    for part in parts:
        for mode in part.get("mode", []):
            if mode["name"] in modes:
                sys.exit(f"views_config: mode {mode['name']} is given twice in {args.config}")
            modes[mode["name"]] = mode.get("sdc", [])

    if args.what == "layout":
        if len(defs) != 1:
            sys.exit(f"views_config: {args.config} gives {len(defs)} final DEFs, not one")
        print(os.path.dirname(defs[0]))
    elif args.what == "modes":
        if not modes:
            sys.exit(f"views_config: {args.config} gives no mode")
        print(" ".join(modes))
    else:
        if args.mode not in modes:
            sys.exit(f"views_config: {args.config} has no mode {args.mode}")
        files = modes[args.mode]
        if not files or any("$" in name or "*" in name for name in files):
            sys.exit(f"views_config: mode {args.mode} of {args.config} needs plain SDC paths, not {files}")
        print(" ".join(files))


if __name__ == "__main__":
    main()
