#!/usr/bin/env python3
"""Write the constraints of one mode as a sign-off configuration gives them."""
import pathlib
import sys
import tomllib


def modes(config, seen=()):
    path = pathlib.Path(config)
    if path in seen:
        return []
    with path.open("rb") as file:
        data = tomllib.load(file)
    found = list(data.get("mode", []))
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found += modes(name, seen + (path,))
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: views_sdc.py CONFIG MODE OUT")
    config, name, out = sys.argv[1:]
    matching = [mode for mode in modes(config) if mode["name"] == name]
    if len(matching) != 1:
        sys.exit(f"{config} has {len(matching)} modes named {name}")
    mode = matching[0]

    # The mode's variables come first, for the Tcl and the environment alike.
    text = ""
    for variable, value in mode.get("vars", {}).items():
        text += f"set {variable} {{{value}}}\nset ::env({variable}) {{{value}}}\n"
    for sdc in mode["sdc"]:
        if not pathlib.Path(sdc).is_file():
            sys.exit(f"{config}: the SDC {sdc} of mode {name} does not exist")
        text += pathlib.Path(sdc).read_text()

    # An unchanged file keeps its date, so the views made from it are not made again.
    target = pathlib.Path(out)
    if not target.exists() or target.read_text() != text:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)


if __name__ == "__main__":
    main()
